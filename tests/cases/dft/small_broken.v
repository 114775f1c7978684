module almere_pum (clk,
    pclk,
    rst_n,
    presetn,
    scan_en,
    test_mode,
    tower_in_valid,
    scan_in,
    scan_out,
    tower_in_data,
    tower_out_data,
    tower_out_first);
 input clk;
 input pclk;
 input rst_n;
 input presetn;
 input scan_en;
 input test_mode;
 input tower_in_valid;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input [1:0] tower_in_data;
 output [0:0] tower_out_data;
 output tower_out_first;

 wire gated_clk;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire d1;
 wire d3;
 wire high;
 wire a_bar;
 wire always_one;
 wire spare_out;
 wire chain_link;
 wire mode_n;

 ICGx1_ASAP7_75t_R u_gate (.CLK(clk),
    .ENA(tower_in_valid),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R u_first (.CLK(clk),
    .D(tower_in_data[0]),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(q0));
 AND2x2_ASAP7_75t_R u_and (.A(q0),
    .B(tower_in_data[1]),
    .Y(d1));
 SDFHx1_ASAP7_75t_R u_gated (.CLK(gated_clk),
    .D(d1),
    .SE(scan_en),
    .SI(q0),
    .QN(q1));
 INVx1_ASAP7_75t_R u_link (.A(q1),
    .Y(chain_link));
 SDFHx1_ASAP7_75t_R u_last (.CLK(gated_clk),
    .D(q1),
    .SE(scan_en),
    .SI(chain_link),
    .QN(q2));
 BUFx2_ASAP7_75t_R u_out (.A(q2),
    .Y(scan_out[0]));
 TIEHIx1_ASAP7_75t_R u_tie (.H(high));
 INVx1_ASAP7_75t_R u_invert (.A(q3),
    .Y(a_bar));
 OR2x2_ASAP7_75t_R u_redundant (.A(q3),
    .B(rst_n),
    .Y(always_one));
 AND2x2_ASAP7_75t_R u_mask (.A(always_one),
    .B(q2),
    .Y(tower_out_data[0]));
 NAND2xp5_ASAP7_75t_R u_apb (.A(high),
    .B(rst_n),
    .Y(d3));
 SDFHx1_ASAP7_75t_R u_pclk (.CLK(pclk),
    .D(d3),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(q3));
 BUFx2_ASAP7_75t_R u_out1 (.A(q3),
    .Y(scan_out[1]));
 INVx1_ASAP7_75t_R u_spare (.A(high),
    .Y(spare_out));
 INVx1_ASAP7_75t_R u_mode (.A(test_mode),
    .Y(mode_n));
 AND2x2_ASAP7_75t_R u_mode_and (.A(mode_n),
    .B(q1),
    .Y(tower_out_first));
endmodule
