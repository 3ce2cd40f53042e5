// Read-return capture: west-edge flops, staging SRAMs and the per-entry arrival state.
module dru_capture (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         ports_open,
  input  logic         scan_en,

  // L2 READ RETURN
  input  logic         l2_rret_valid,
  output logic         l2_rret_ready,
  input  logic [7:0]   l2_rret_tag,
  input  logic [511:0] l2_rret_data,
  input  logic         l2_rret_error,

  // REQUESTS ON THE PORT
  input  logic         request_fire,
  input  logic [7:0]   request_tag,

  // STATUS LINE LOADS
  output logic [511:0] capture_data,
  output logic         capture_error,
  output logic         source_load,
  output logic [1:0]   dest_load,

  // DROPPED RETURNS
  output logic         dropped,
  output logic [7:0]   dropped_tag,

  // STAGING STATE
  output logic [63:0]  pair_ready,
  output logic [63:0]  pair_error,
  input  logic [6:0]   release_pointer,
  input  logic         release_pair,

  // STAGING READ
  input  logic         read_pending,
  input  logic         read_request,
  input  logic [6:0]   read_entry,
  output logic         read_grant,
  input  logic         window_request,
  output logic         window_grant,
  output logic [511:0] read_data
);

  logic [7:0]   capture_tag;
  logic         capture_valid;
  logic         ready_at_edge;
  logic         returned;
  logic         hold_valid;
  logic [7:0]   hold_tag;
  logic         hold_store;
  logic         staging_write;

  // WEST EDGE FLOPS
  // Data, tag and error load at every edge with no enable and no reset, because the return
  // leaves too little of the cycle for a fanned-out enable ahead of them.
  always_ff @(posedge core_clk) begin
    capture_tag <= l2_rret_tag;
    capture_data <= l2_rret_data;
    capture_error <= l2_rret_error;
  end

  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      capture_valid <= 1'b0;
      ready_at_edge <= 1'b0;
      l2_rret_ready <= 1'b0;
    end else begin
      capture_valid <= l2_rret_valid;
      ready_at_edge <= l2_rret_ready;
      l2_rret_ready <= ports_open;
    end
  end

  assign returned = capture_valid & ready_at_edge;

  // REQUEST RECORD
  // Requests are counted a cycle after they leave, to keep l2_rreq_ready off the counters. The
  // earliest return of a request is captured at the edge that counts it, so the count is in
  // place by the time the return is decoded.
  logic       request_sent;
  logic [7:0] request_sent_tag;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_sent <= 1'b0;
    end else begin
      request_sent <= request_fire;
    end
  end

  always_ff @(posedge core_clk) begin
    request_sent_tag <= request_tag;
  end

  // TAG DECODE
  // Source lines are requested in ring order, so an entry waits for data when it lies between
  // the released and the requested entries and has not yet arrived.
  logic [127:0] arrived;
  logic [7:0]   request_pointer;
  logic [7:0]   release_entry;
  logic [7:0]   requested;
  logic [6:0]   tag_offset;
  logic         source_awaited;
  logic [1:0]   dest_awaited;
  logic         staging_hit;

  assign release_entry = {release_pointer, 1'b0};
  assign requested = request_pointer - release_entry;
  assign tag_offset = capture_tag[6:0] - release_entry[6:0];
  assign staging_hit = returned & !capture_tag[7] & ({1'b0, tag_offset} < requested) & !arrived[capture_tag[6:0]];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_pointer <= 8'd0;
    end else if (request_sent & !request_sent_tag[7]) begin
      request_pointer <= request_pointer + 8'd1;
    end
  end
  assign source_load = returned & (capture_tag == 8'd252) & source_awaited;
  assign dest_load[0] = returned & (capture_tag == 8'd254) & dest_awaited[0];
  assign dest_load[1] = returned & (capture_tag == 8'd255) & dest_awaited[1];
  assign dropped = returned & !staging_hit & !source_load & !(|dest_load);
  assign dropped_tag = capture_tag;

  // ENTRY STATE
  // Each group of 16 entries and their 8 pairs has a clock gate, opened by a return with a tag
  // in the group or by the release of one of its pairs. The gate takes the registered return,
  // not the tag decode, to keep the enable short.
  for (genvar g = 0; g < 8; g++) begin : g_group
    logic        group_clk;
    logic [15:0] group_arrived;
    logic [7:0]  group_error;

    dru_clock_gate u_group_gate (
      .clk         (core_clk),
      .enable      (!rst_n | (returned & (capture_tag[6:4] == 3'(g))) | (release_pair & (release_pointer[5:3] == 3'(g)))),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    for (genvar i = 0; i < 16; i++) begin : g_entry
      always_ff @(posedge group_clk) begin
        if (!rst_n) begin
          group_arrived[i] <= 1'b0;
        end else if (staging_hit & (capture_tag[6:0] == 7'(16 * g + i))) begin
          group_arrived[i] <= 1'b1;
        end else if (release_pair & (release_pointer[5:0] == 6'(8 * g + i / 2))) begin
          group_arrived[i] <= 1'b0;
        end
      end
    end

    for (genvar j = 0; j < 8; j++) begin : g_pair
      always_ff @(posedge group_clk) begin
        if (!rst_n) begin
          group_error[j] <= 1'b0;
        end else if (staging_hit & (capture_tag[6:1] == 6'(8 * g + j)) & capture_error) begin
          group_error[j] <= 1'b1;
        end else if (release_pair & (release_pointer[5:0] == 6'(8 * g + j))) begin
          group_error[j] <= 1'b0;
        end
      end
    end

    assign arrived[16*g +: 16] = group_arrived;
    assign pair_error[8*g +: 8] = group_error;
  end

  // A pair is not ready while one of its lines waits in the hold.
  for (genvar p = 0; p < 64; p++) begin : g_pair
    assign pair_ready[p] = arrived[2*p] & arrived[2*p+1]
                         & !(hold_valid & !hold_tag[7] & (hold_tag[6:1] == p));
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      source_awaited <= 1'b0;
      dest_awaited <= 2'b00;
    end else begin
      if (request_sent & (request_sent_tag == 8'd252)) begin
        source_awaited <= 1'b1;
      end else if (source_load) begin
        source_awaited <= 1'b0;
      end
      for (int b = 0; b < 2; b++) begin
        if (request_sent & (request_sent_tag == 8'(254 + b))) begin
          dest_awaited[b] <= 1'b1;
        end else if (dest_load[b]) begin
          dest_awaited[b] <= 1'b0;
        end
      end
    end
  end

  // HELD RETURN
  // A return that meets a pending dispatch read, or a line already held, waits here, so a
  // dispatch read loses staging only to a second return while a line is held. The register
  // loads on an enable from flops alone, and a return that writes nothing leaves it empty.
  logic [511:0] hold_data;
  logic         hold_load;
  logic         hold_clk;

  assign hold_load = returned & (hold_valid | read_pending);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= (hold_load & staging_write) | (hold_valid & !hold_store);
    end
  end

  dru_clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_tag <= capture_tag;
    hold_data <= capture_data;
  end

  // STAGING SRAMS
  // The source status line is kept in entry 252, which no source tile uses. A held line is
  // written first, and a new return in the same cycle takes its place. Dispatch reads come
  // next and send a new return to the hold, then direct writes, then the reads of the fetch.
  // The address and enable are chosen from flops and the pending read, not from the tag
  // decode or the late read request. A return written directly that writes nothing still
  // holds the SRAM for its cycle.
  logic       direct_write;
  logic [7:0] staging_address;

  assign staging_write = staging_hit | source_load;
  assign hold_store = hold_valid & (returned | !read_pending);
  assign direct_write = returned & !hold_valid & !read_pending;
  assign read_grant = read_request & !(hold_valid & returned);
  assign window_grant = window_request & !returned & !read_pending & !hold_valid;

  always_comb begin
    if (hold_store) begin
      staging_address = hold_tag;
    end else if (direct_write) begin
      staging_address = capture_tag;
    end else if (read_pending) begin
      staging_address = {1'b0, read_entry};
    end else begin
      staging_address = 8'd252;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_staging
    dru_sram_256x128 u_staging (
      .clk   (core_clk),
      .ce    (returned | read_pending | window_request | hold_valid),
      .we    (hold_store | (direct_write & staging_write)),
      .addr  (staging_address),
      .wdata (hold_valid ? hold_data[128*k +: 128] : capture_data[128*k +: 128]),
      .rdata (read_data[128*k +: 128])
    );
  end

  // INVARIANTS
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(request_sent & !request_sent_tag[7] & (request_sent_tag[6:0] != request_pointer[6:0])));
      assert (!(request_sent & !request_sent_tag[7] & arrived[request_sent_tag[6:0]]));
    end
  end

endmodule
