module unit_cell (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire median_q;
  wire inverted;

  DFFHQNx1_ASAP7_75t_R \u_median.median[0]$_DFF_P_  (
    .CLK(clk),
    .D(data_in),
    .QN(median_q)
  );
  INVx1_ASAP7_75t_R \u_median._1_  (
    .A(median_q),
    .Y(inverted)
  );
  // a cell that no Liberty file given holds
  INVx1_ASAP7_75t_X \u_median._2_  (
    .A(inverted),
    .Y(data_out)
  );
endmodule
