// A register-to-register path through three RVT buffers, for the threshold
// swap's test (tests/flow/threshold_swap.tcl).
module threshold_swap (input clk, input d, output q);
  wire q0, b0, b1, b2;
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(q0));
  BUFx2_ASAP7_75t_R buf0 (.A(q0), .Y(b0));
  BUFx2_ASAP7_75t_R buf1 (.A(b0), .Y(b1));
  BUFx2_ASAP7_75t_R buf2 (.A(b1), .Y(b2));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(b2), .QN(q));
endmodule
