// Drives the refit miter's clock, which toggles at every solver step, and leaves every other input open.
module refit_clock;

  reg core_clk = 1'b0;

  always @($global_clock) begin
    core_clk <= !core_clk;
  end

  refit_miter u_miter (
    .core_clk (core_clk)
  );

endmodule
