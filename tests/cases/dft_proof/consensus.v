module consensus (a, b, c, hold, enable, scan_en, clk, pclk, y, q);
 input a;
 input b;
 input c;
 input hold;
 input enable;
 input scan_en;
 input clk;
 input pclk;
 output y;
 output q;

 wire a_n;
 wire ab;
 wire a_n_c;
 wire bc;
 wire f;
 wire gated_clk;
 wire q_n;
 wire latch_q;

 INVx1_ASAP7_75t_R u_a_n (.A(a), .Y(a_n));
 AND2x2_ASAP7_75t_R u_ab (.A(a), .B(b), .Y(ab));
 AND2x2_ASAP7_75t_R u_a_n_c (.A(a_n), .B(c), .Y(a_n_c));
 AND2x2_ASAP7_75t_R u_bc (.A(b), .B(c), .Y(bc));
 OR3x1_ASAP7_75t_R u_f (.A(ab), .B(a_n_c), .C(bc), .Y(f));
 BUFx2_ASAP7_75t_R u_y (.A(f), .Y(y));
 ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R u_flop (.CLK(gated_clk), .D(f), .SE(scan_en), .SI(a), .QN(q_n));
 INVx1_ASAP7_75t_R u_q (.A(q_n), .Y(q));
 DHLx1_ASAP7_75t_R u_latch (.CLK(clk), .D(hold), .Q(latch_q));
endmodule
