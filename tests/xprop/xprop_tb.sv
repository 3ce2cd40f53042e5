// Runs a netlist from power-up through reset and idle cycles and flags unknown control outputs.
`timescale 1ns/1ps

module xprop_tb;

  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 64;
  localparam realtime CORE_HALF = 0.4445ns;
  localparam realtime FABRIC_HALF = 1.0ns;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  bit   core_checking = 1'b0;
  bit   fabric_checking = 1'b0;
  bit   reporting = 1'b0;
  int   unknown = 0;
  int   samples = 0;

  // DESIGN
  // Every input is held at a known idle value, so only missing resets can
  // leave a control output unknown.
`ifdef TOP
  localparam int CHAINS = 4 * `LANES + 13;

  wire              l2_rreq_valid;
  wire              l2_rret_ready;
  wire              l2_wr_valid;
  wire              cmd_ready;
  wire              cmd_done;
  wire              cmd_done_error;
  wire              ahb_hreadyout;
  wire              ahb_hresp;
  wire [CHAINS-1:0] scan_out;

  dru_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .l2_rreq_valid (l2_rreq_valid),
    .l2_rreq_ready (1'b1),
    .l2_rreq_addr  (),
    .l2_rreq_tag   (),
    .l2_rret_valid (1'b0),
    .l2_rret_ready (l2_rret_ready),
    .l2_rret_tag   (8'd0),
    .l2_rret_data  (512'd0),
    .l2_rret_error (1'b0),
    .l2_wr_valid   (l2_wr_valid),
    .l2_wr_ready   (1'b1),
    .l2_wr_addr    (),
    .l2_wr_data    (),
    .cmd_valid     (1'b0),
    .cmd_ready     (cmd_ready),
    .cmd_data      (64'd0),
    .cmd_done      (cmd_done),
    .cmd_done_error(cmd_done_error),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       ({CHAINS{1'b0}}),
    .scan_out      (scan_out)
  );

  task automatic check_core();
    check("l2_rreq_valid", l2_rreq_valid);
    check("l2_rret_ready", l2_rret_ready);
    check("l2_wr_valid", l2_wr_valid);
    check("cmd_ready", cmd_ready);
    check("cmd_done", cmd_done);
    check("cmd_done_error", cmd_done_error);
    for (int chain = 0; chain < CHAINS; chain++)
      check($sformatf("scan_out[%0d]", chain), scan_out[chain]);
  endtask

  task automatic check_fabric();
    check("ahb_hreadyout", ahb_hreadyout);
    check("ahb_hresp", ahb_hresp);
  endtask
`else
  wire       feed_out_valid;
  wire       ret_out_valid;
  wire       ret_out_credit;
  wire [3:0] scan_out;

  dru_lane dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (1'b0),
    .scan_in           (4'd0),
    .scan_out          (scan_out),
    .feed_in_valid     (1'b0),
    .feed_in_kind      (2'd0),
    .feed_in_hop       (4'd0),
    .feed_in_last      (1'b0),
    .feed_in_first     (1'b0),
    .feed_in_mode      (2'd0),
    .feed_in_data      (256'd0),
    .feed_out_valid    (feed_out_valid),
    .feed_out_kind     (),
    .feed_out_hop      (),
    .feed_out_last     (),
    .feed_out_first    (),
    .feed_out_mode     (),
    .feed_out_data     (),
    .ret_in_valid      (1'b0),
    .ret_in_kind       (1'b0),
    .ret_in_index      (3'd0),
    .ret_in_hop        (4'd0),
    .ret_in_credit     (1'b0),
    .ret_in_credit_hop (4'd0),
    .ret_in_data       (256'd0),
    .ret_out_valid     (ret_out_valid),
    .ret_out_kind      (),
    .ret_out_index     (),
    .ret_out_hop       (),
    .ret_out_credit    (ret_out_credit),
    .ret_out_credit_hop(),
    .ret_out_data      ()
  );

  task automatic check_core();
    check("feed_out_valid", feed_out_valid);
    check("ret_out_valid", ret_out_valid);
    check("ret_out_credit", ret_out_credit);
    for (int chain = 0; chain < 4; chain++)
      check($sformatf("scan_out[%0d]", chain), scan_out[chain]);
  endtask

  task automatic check_fabric();
  endtask
`endif

  // CHECKS
  // Outputs are sampled at falling edges, half a cycle after the flops behind
  // them have switched.
  task automatic check(string name, logic value);
    samples++;
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown++;
      if (reporting && unknown <= 20)
        $display("%t: %s is %b", $realtime, name, value);
    end
  endtask

  always @(negedge core_clk)
    if (core_checking)
      check_core();

  always @(negedge fabric_clk)
    if (fabric_checking)
      check_fabric();

  // The flops start unknown, so most outputs are unknown before the first
  // clock edge. That count shows the simulation is four-state.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #(CORE_HALF / 2);
    check_core();
    check_fabric();
    $display("%0d of %0d control outputs unknown at power-up", unknown, samples);
    unknown = 0;
    samples = 0;
    reporting = 1'b1;
  end

  // CLOCKS AND RESETS
  // Each reset is held for its cycles from power-up and released after a
  // falling edge, as the reset controller delivers it synchronized. Checking
  // starts at the falling edge after the first rising edge that samples the
  // reset high.
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(FABRIC_HALF) fabric_clk = ~fabric_clk;

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    core_checking = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge fabric_clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    @(posedge fabric_clk);
    fabric_checking = 1'b1;
  end

  initial begin
    wait (core_checking && fabric_checking);
    repeat (IDLE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    $display("%0d of %0d samples of the control outputs unknown after reset", unknown, samples);
    if (unknown != 0)
      $fatal(1);
    $finish;
  end

endmodule
