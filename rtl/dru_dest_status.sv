// Destination status: two line buffers that collect tile codes and write each line back once.
module dru_dest_status (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [31:0]  cfg_dst_status_base,

  // FETCH REQUESTS
  input  logic         allocate,
  input  logic         reopen,
  input  logic         close,
  input  logic         tile_add,
  input  logic         buffer,
  input  logic [16:0]  new_line,
  input  logic [1:0]   owner_slot,

  // COMMAND COMPLETION
  input  logic         complete,
  input  logic [1:0]   complete_slot,

  // LINE LOAD FROM THE READ RETURN
  input  logic [1:0]   load,
  input  logic [511:0] load_data,
  input  logic         load_error,

  // TILE RETIRE
  input  logic         retire,
  input  logic         retire_buffer,
  input  logic         retire_merge,
  input  logic [7:0]   retire_low,
  input  logic [1:0]   retire_code,

  // WRITE-BACK
  output logic [1:0]   write_request,
  output logic [63:0]  write_address,
  output logic [1023:0] write_data,
  input  logic [1:0]   write_taken,
  input  logic [1:0]   write_accepted,

  // STATE
  output logic [1:0]   valid,
  output logic [33:0]  line,
  output logic [1:0]   owed,
  output logic [3:0]   owners,
  output logic [1:0]   loaded,
  output logic [1:0]   poisoned,
  output logic [3:0]   slot_owed,
  output logic         poison_event,
  output logic [1:0]   poison_slot
);

  logic [1:0] owner [2];
  logic [1:0] owed_by_slot [4];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic         open;
    logic         dirty;
    logic         sent;
    logic [7:0]   pending;
    logic [511:0] codes;
    logic         select;
    logic         merge;
    logic         drained;
    logic         drained_seen;
    logic         quiet_done;
    logic         gated_clk;
    logic [511:0] merged;
    logic         release_line;

    assign select = (buffer == b[0]);
    assign merge = retire & (retire_buffer == b[0]) & retire_merge;
    assign drained = owed[b] & !open & (pending == 8'd0) & loaded[b];
    assign quiet_done = drained & (poisoned[b] | !dirty);
    assign release_line = complete & (complete_slot == owner[b]) & !owed[b] & !(reopen & select);

    // A written line is kept for the next command only while the block owns it without a break,
    // that is until its last owner completes. Software may change the line after that.
    //
    // A buffer owes its line to the owning command from the moment it is opened. The debt is
    // settled by the accepted write-back, or at once when nothing was merged or the line was
    // read with an ECC error, which is never written back.
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        valid[b] <= 1'b0;
        open <= 1'b0;
        owed[b] <= 1'b0;
        loaded[b] <= 1'b0;
        poisoned[b] <= 1'b0;
        dirty <= 1'b0;
        sent <= 1'b0;
        pending <= 8'd0;
      end else begin
        if (allocate & select) begin
          valid[b] <= 1'b1;
          loaded[b] <= 1'b0;
          poisoned[b] <= 1'b0;
          dirty <= 1'b0;
        end else if (load[b]) begin
          loaded[b] <= 1'b1;
          poisoned[b] <= load_error;
        end else if (release_line) begin
          valid[b] <= 1'b0;
        end
        if ((allocate | reopen) & select) begin
          open <= 1'b1;
          owed[b] <= 1'b1;
        end else if (close & select) begin
          open <= 1'b0;
        end else if (quiet_done | (write_accepted[b] & sent)) begin
          owed[b] <= 1'b0;
          dirty <= 1'b0;
          sent <= 1'b0;
          if (poisoned[b]) begin
            valid[b] <= 1'b0;
          end
        end else if (write_taken[b]) begin
          sent <= 1'b1;
        end
        if (merge) begin
          dirty <= 1'b1;
        end
        pending <= pending
                 + {7'd0, tile_add & select}
                 - {7'd0, retire & (retire_buffer == b[0])};
      end
    end

    always_ff @(posedge core_clk) begin
      if (allocate & select) begin
        line[17*b +: 17] <= new_line;
      end
      if ((allocate | reopen) & select) begin
        owner[b] <= owner_slot;
      end
    end

    // CODE MERGE
    for (genvar t = 0; t < 256; t++) begin : g_code
      assign merged[2*t +: 2] = (retire_low == t) ? retire_code : codes[2*t +: 2];
    end

    dru_clock_gate u_codes_gate (
      .clk         (core_clk),
      .enable      (load[b] | merge),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      codes <= load[b] ? load_data : merged;
    end

    // Once drained, a buffer stays drained until its debt is settled, and settling clears dirty
    // and sent. The write request can therefore use the flag from the cycle before.
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        drained_seen <= 1'b0;
      end else begin
        drained_seen <= drained;
      end
    end

    assign write_request[b] = drained_seen & dirty & !poisoned[b] & !sent;
    // The address is registered, because it feeds the write port select. The line changes only
    // when the buffer is loaded, long before its write-back. It loads while the buffer is
    // drained, which covers the cycle before every write request.
    logic [31:0] address_sum;
    logic        address_clk;

    dru_lane_adder #(
      .WIDTH (32)
    ) u_address_adder (
      .a        (cfg_dst_status_base),
      .b        ({15'd0, line[17*b +: 17]}),
      .carry_in (1'b0),
      .total    (address_sum)
    );

    dru_clock_gate u_address_gate (
      .clk         (core_clk),
      .enable      (drained),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      write_address[32*b +: 32] <= address_sum;
    end
    assign write_data[512*b +: 512] = codes;

    for (genvar k = 0; k < 4; k++) begin : g_slot
      assign owed_by_slot[k][b] = owed[b] & (owner[b] == k[1:0]);
    end
  end

  assign owners = {owner[1], owner[0]};

  for (genvar k = 0; k < 4; k++) begin : g_owed
    assign slot_owed[k] = |owed_by_slot[k];
  end

  // ECC ON A STATUS LINE
  assign poison_event = (load[0] | load[1]) & load_error;
  assign poison_slot = load[0] ? owner[0] : owner[1];

  // INVARIANTS
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(retire & retire_merge & !loaded[retire_buffer]));
      assert (!((allocate | reopen) & owed[buffer]));
    end
  end

endmodule
