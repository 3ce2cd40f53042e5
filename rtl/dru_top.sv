// Kaikoura-DRU multisample depth resolve unit: intake, fetch, staging, lanes, packer and registers.
module dru_top #(
  parameter int LANES = 10
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  fabric_clk,
  input  logic                  fabric_rst_n,

  // L2 READ REQUEST
  output logic                  l2_rreq_valid,
  input  logic                  l2_rreq_ready,
  output logic [31:0]           l2_rreq_addr,
  output logic [7:0]            l2_rreq_tag,

  // L2 READ RETURN
  input  logic                  l2_rret_valid,
  output logic                  l2_rret_ready,
  input  logic [7:0]            l2_rret_tag,
  input  logic [511:0]          l2_rret_data,
  input  logic                  l2_rret_error,

  // L2 WRITE
  output logic                  l2_wr_valid,
  input  logic                  l2_wr_ready,
  output logic [31:0]           l2_wr_addr,
  output logic [511:0]          l2_wr_data,

  // RESOLVE COMMAND
  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  logic [63:0]           cmd_data,
  output logic                  cmd_done,
  output logic                  cmd_done_error,

  // AHB-LITE SLAVE
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,

  // SCAN
  input  logic                  scan_en,
  input  logic [4*LANES+12:0]   scan_in,
  output logic [4*LANES+12:0]   scan_out
);

  localparam int POSITIONS = LANES / 2;
  localparam int SLOTS = 4 * POSITIONS + 4;
  localparam int SLOT_BITS = $clog2(SLOTS);

  // RESET STAGING
  // Port flops take core_rst_n directly, the logic of the top this registered copy, and each
  // lane one more flop of its own. The ports-open pair holds every ready and valid output low
  // until the edge E2 after the release.
  logic       logic_rst_n;
  logic [1:0] open_chain;
  logic       ports_open;

  always_ff @(posedge core_clk) begin
    logic_rst_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      open_chain <= 2'b00;
    end else begin
      open_chain <= {open_chain[0], 1'b1};
    end
  end

  assign ports_open = open_chain[1];

  // CONTROL REGISTERS
  logic [31:0] cfg_src_base;
  logic [31:0] cfg_src_status_base;
  logic [31:0] cfg_dst_base;
  logic [31:0] cfg_dst_status_base;
  logic [11:0] cfg_pitch;
  logic        cfg_valid;
  logic        cfg_pending;
  logic        cfg_clear_errors;
  logic        core_idle;
  logic [3:0]  stat_errors;
  logic [23:0] stat_ecc_tile;
  logic [7:0]  stat_dropped_tag;
  logic [7:0]  stat_dropped_count;
  logic [31:0] stat_tiles_done;
  logic [15:0] stat_commands_done;
  logic [7:0]  stat_last_tag;

  dru_regs u_regs (
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (fabric_rst_n),
    .core_clk            (core_clk),
    .core_rst_n          (logic_rst_n),
    .scan_en             (scan_en),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .cfg_src_base        (cfg_src_base),
    .cfg_src_status_base (cfg_src_status_base),
    .cfg_dst_base        (cfg_dst_base),
    .cfg_dst_status_base (cfg_dst_status_base),
    .cfg_pitch           (cfg_pitch),
    .cfg_valid           (cfg_valid),
    .cfg_pending         (cfg_pending),
    .cfg_clear_errors    (cfg_clear_errors),
    .core_idle           (core_idle),
    .stat_errors         (stat_errors),
    .stat_ecc_tile       (stat_ecc_tile),
    .stat_dropped_tag    (stat_dropped_tag),
    .stat_dropped_count  (stat_dropped_count),
    .stat_tiles_done     (stat_tiles_done),
    .stat_commands_done  (stat_commands_done),
    .stat_last_tag       (stat_last_tag)
  );

  // COMMAND INTAKE
  logic [255:0] slot_words;
  logic [3:0]   slot_waiting;
  logic         tile_add;
  logic [1:0]   tile_add_slot;
  logic         tile_retire;
  logic [1:0]   tile_retire_slot;
  logic         fetch_finish;
  logic [1:0]   fetch_finish_slot;
  logic [3:0]   fetch_error;
  logic [3:0]   retire_error;
  logic [3:0]   poison_error;
  logic [3:0]   slot_owed;
  logic [7:0]   done_tag;
  logic         complete;
  logic [1:0]   complete_slot;

  dru_command u_command (
    .core_clk          (core_clk),
    .rst_n             (logic_rst_n),
    .port_rst_n        (core_rst_n),
    .ports_open        (ports_open),
    .scan_en           (scan_en),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_data          (cmd_data),
    .cmd_done          (cmd_done),
    .cmd_done_error    (cmd_done_error),
    .cfg_valid         (cfg_valid),
    .cfg_pending       (cfg_pending),
    .core_idle         (core_idle),
    .slot_words        (slot_words),
    .slot_waiting      (slot_waiting),
    .tile_add          (tile_add),
    .tile_add_slot     (tile_add_slot),
    .tile_retire       (tile_retire),
    .tile_retire_slot  (tile_retire_slot),
    .fetch_finish      (fetch_finish),
    .fetch_finish_slot (fetch_finish_slot),
    .error_set         (fetch_error | retire_error | poison_error),
    .status_owed       (slot_owed),
    .complete          (complete),
    .complete_slot     (complete_slot),
    .done_tag          (done_tag)
  );

  // TILE FETCH
  logic [1:0]   dest_valid;
  logic [33:0]  dest_line;
  logic [1:0]   dest_owed;
  logic [3:0]   dest_owners;
  logic [1:0]   dest_loaded;
  logic [1:0]   dest_poisoned;
  logic         dest_allocate;
  logic         dest_reopen;
  logic         dest_close;
  logic         dest_tile_add;
  logic         dest_buffer;
  logic [16:0]  dest_new_line;
  logic [1:0]   dest_owner;
  logic [6:0]   release_pointer;
  logic [6:0]   allocate_pointer;
  logic         descriptor_room;
  logic         descriptor_write;
  logic [5:0]   descriptor_pair;
  logic         descriptor_compressed;
  logic [7:0]   descriptor_low;
  logic         descriptor_buffer;
  logic         log_reserved;
  logic         log_command;
  logic         log_fetch_ecc;
  logic [23:0]  log_fetch_ecc_tile;
  logic [511:0] capture_data;
  logic         capture_error;
  logic         source_load;
  logic [1:0]   dest_load;
  logic         window_request;
  logic         window_grant;
  logic [511:0] read_data;

  dru_fetch u_fetch (
    .core_clk              (core_clk),
    .rst_n                 (logic_rst_n),
    .port_rst_n            (core_rst_n),
    .ports_open            (ports_open),
    .scan_en               (scan_en),
    .cfg_src_base          (cfg_src_base),
    .cfg_src_status_base   (cfg_src_status_base),
    .cfg_dst_status_base   (cfg_dst_status_base),
    .cfg_pitch             (cfg_pitch),
    .slot_words            (slot_words),
    .slot_waiting          (slot_waiting),
    .tile_add              (tile_add),
    .tile_add_slot         (tile_add_slot),
    .fetch_finish          (fetch_finish),
    .fetch_finish_slot     (fetch_finish_slot),
    .error_set             (fetch_error),
    .l2_rreq_valid         (l2_rreq_valid),
    .l2_rreq_ready         (l2_rreq_ready),
    .l2_rreq_addr          (l2_rreq_addr),
    .l2_rreq_tag           (l2_rreq_tag),
    .source_load           (source_load),
    .capture_error         (capture_error),
    .window_request        (window_request),
    .window_grant          (window_grant),
    .read_data             (read_data),
    .dest_valid            (dest_valid),
    .dest_line             (dest_line),
    .dest_owed             (dest_owed),
    .dest_allocate         (dest_allocate),
    .dest_reopen           (dest_reopen),
    .dest_close            (dest_close),
    .dest_tile_add         (dest_tile_add),
    .dest_buffer           (dest_buffer),
    .dest_new_line         (dest_new_line),
    .dest_owner            (dest_owner),
    .release_pointer       (release_pointer),
    .descriptor_room       (descriptor_room),
    .allocate_pointer      (allocate_pointer),
    .descriptor_write      (descriptor_write),
    .descriptor_pair       (descriptor_pair),
    .descriptor_compressed (descriptor_compressed),
    .descriptor_low        (descriptor_low),
    .descriptor_buffer     (descriptor_buffer),
    .log_reserved          (log_reserved),
    .log_command           (log_command),
    .log_ecc               (log_fetch_ecc),
    .log_ecc_tile          (log_fetch_ecc_tile)
  );

  // READ-RETURN CAPTURE
  logic         dropped;
  logic [7:0]   dropped_tag;
  logic [63:0]  pair_ready;
  logic [63:0]  pair_error;
  logic         release_step;
  logic         read_pending;
  logic         read_request;
  logic [6:0]   read_entry;
  logic         read_grant;

  dru_capture u_capture (
    .core_clk      (core_clk),
    .rst_n         (logic_rst_n),
    .port_rst_n    (core_rst_n),
    .ports_open    (ports_open),
    .scan_en       (scan_en),
    .l2_rret_valid (l2_rret_valid),
    .l2_rret_ready (l2_rret_ready),
    .l2_rret_tag   (l2_rret_tag),
    .l2_rret_data  (l2_rret_data),
    .l2_rret_error (l2_rret_error),
    .request_fire  (l2_rreq_valid & l2_rreq_ready),
    .request_tag   (l2_rreq_tag),
    .capture_data  (capture_data),
    .capture_error (capture_error),
    .source_load   (source_load),
    .dest_load     (dest_load),
    .dropped       (dropped),
    .dropped_tag   (dropped_tag),
    .pair_ready    (pair_ready),
    .pair_error    (pair_error),
    .release_pointer (release_pointer),
    .release_pair  (release_step),
    .read_pending  (read_pending),
    .read_request  (read_request),
    .read_entry    (read_entry),
    .read_grant    (read_grant),
    .window_request (window_request),
    .window_grant  (window_grant),
    .read_data     (read_data)
  );

  // DESTINATION STATUS
  logic [1:0]    status_write_request;
  logic [63:0]   status_write_address;
  logic [1023:0] status_write_data;
  logic [3:0]    write_taken;
  logic [3:0]    write_accepted;
  logic          write_accepted_last;
  logic          dest_retire;
  logic          dest_retire_buffer;
  logic          dest_merge;
  logic [7:0]    dest_low;
  logic [1:0]    dest_code;
  logic          poison_event;
  logic [1:0]    poison_slot;

  dru_dest_status u_dest_status (
    .core_clk            (core_clk),
    .rst_n               (logic_rst_n),
    .scan_en             (scan_en),
    .cfg_dst_status_base (cfg_dst_status_base),
    .allocate            (dest_allocate),
    .reopen              (dest_reopen),
    .close               (dest_close),
    .tile_add            (dest_tile_add),
    .buffer              (dest_buffer),
    .new_line            (dest_new_line),
    .owner_slot          (dest_owner),
    .complete            (complete),
    .complete_slot       (complete_slot),
    .load                (dest_load),
    .load_data           (capture_data),
    .load_error          (capture_error),
    .retire              (dest_retire),
    .retire_buffer       (dest_retire_buffer),
    .retire_merge        (dest_merge),
    .retire_low          (dest_low),
    .retire_code         (dest_code),
    .write_request       (status_write_request),
    .write_address       (status_write_address),
    .write_data          (status_write_data),
    .write_taken         (write_taken[3:2]),
    .write_accepted      (write_accepted[3:2]),
    .valid               (dest_valid),
    .line                (dest_line),
    .owed                (dest_owed),
    .owners              (dest_owners),
    .loaded              (dest_loaded),
    .poisoned            (dest_poisoned),
    .slot_owed           (slot_owed),
    .poison_event        (poison_event),
    .poison_slot         (poison_slot)
  );

  always_comb begin
    poison_error = 4'd0;
    poison_error[poison_slot] = poison_event;
  end

  // DISPATCH
  logic [LANES-1:0]       lane_ready;
  logic [LANES-1:0]       credit_ok;
  logic [1:0]             has_free;
  logic [2*SLOT_BITS-1:0] free_slot;
  logic [1:0]             row_allocate;
  logic [1:0]             row_error_update;
  logic [SLOT_BITS-1:0]   tile_slot;
  logic [1:0]             row_credit_take;
  logic [2:0]             lane_position;
  logic [7:0]             tile_low;
  logic                   tile_buffer;
  logic                   tile_error;
  logic [1:0]             flit_valid;
  logic [1:0]             flit_kind;
  logic [3:0]             flit_hop;
  logic                   flit_first;
  logic                   flit_last;
  logic [1:0]             flit_mode;
  logic [255:0]           flit_data;
  logic [1:0]             meta_write;
  logic [7:0]             meta_backlog;
  logic [15:0]            meta_address;
  logic [127:0]           meta_data;

  dru_dispatch #(
    .LANES     (LANES),
    .SLOT_BITS (SLOT_BITS)
  ) u_dispatch (
    .core_clk              (core_clk),
    .rst_n                 (logic_rst_n),
    .scan_en               (scan_en),
    .descriptor_write      (descriptor_write),
    .descriptor_pair       (descriptor_pair),
    .descriptor_compressed (descriptor_compressed),
    .descriptor_low        (descriptor_low),
    .descriptor_buffer     (descriptor_buffer),
    .allocate_pointer      (allocate_pointer),
    .release_pointer       (release_pointer),
    .release_step          (release_step),
    .descriptor_room       (descriptor_room),
    .pair_ready            (pair_ready),
    .pair_error            (pair_error),
    .read_pending          (read_pending),
    .read_request          (read_request),
    .read_entry            (read_entry),
    .read_grant            (read_grant),
    .read_data             (read_data),
    .slot_words            (slot_words),
    .dest_owners           (dest_owners),
    .lane_ready            (lane_ready),
    .credit_ok             (credit_ok),
    .has_free              (has_free),
    .free_slot             (free_slot),
    .allocate              (row_allocate),
    .error_update          (row_error_update),
    .tile_slot             (tile_slot),
    .credit_take           (row_credit_take),
    .lane_position         (lane_position),
    .tile_low              (tile_low),
    .tile_buffer           (tile_buffer),
    .tile_error            (tile_error),
    .flit_valid            (flit_valid),
    .flit_kind             (flit_kind),
    .flit_hop              (flit_hop),
    .flit_first            (flit_first),
    .flit_last             (flit_last),
    .flit_mode             (flit_mode),
    .flit_data             (flit_data),
    .meta_backlog          (meta_backlog),
    .meta_write            (meta_write),
    .meta_address          (meta_address),
    .meta_data             (meta_data)
  );

  // FEED DATA LAUNCH
  // Both rows take their feed data from one register, because a lane reads data only with
  // valid and dispatch sends one flit a cycle to one row.
  logic         launch_clk;
  logic [255:0] launch_data;

  dru_clock_gate u_launch_gate (
    .clk         (core_clk),
    .enable      (|flit_valid),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    launch_data <= flit_data;
  end

  // LANE CHAINS
  // Chain signals are indexed by lane number. Position h of row r is lane r * POSITIONS + h.
  logic [LANES-1:0]     feed_valid;
  logic [2*LANES-1:0]   feed_kind;
  logic [4*LANES-1:0]   feed_hop;
  logic [LANES-1:0]     feed_last;
  logic [LANES-1:0]     feed_first;
  logic [2*LANES-1:0]   feed_mode;
  logic [256*LANES-1:0] feed_data;
  logic [LANES-1:0]     ret_valid;
  logic [LANES-1:0]     ret_kind;
  logic [3*LANES-1:0]   ret_index;
  logic [4*LANES-1:0]   ret_hop;
  logic [LANES-1:0]     ret_credit;
  logic [4*LANES-1:0]   ret_credit_hop;
  logic [256*LANES-1:0] ret_data;

  // ROWS
  logic [1:0]             row_write_request;
  logic [63:0]            row_write_address;
  logic [1023:0]          row_write_data;
  logic [1:0]             row_write_last;
  logic [1:0]             retire_request;
  logic [2*SLOT_BITS-1:0] retire_slot;
  logic [15:0]            retire_low;
  logic [1:0]             retire_buffer;
  logic [1:0]             retire_tile_error;
  logic [3:0]             retire_code;
  logic [1:0]             retire_ack;
  logic [1:0]             slot_release;
  logic [SLOT_BITS-1:0]   slot_release_index;

  for (genvar r = 0; r < 2; r++) begin : g_row
    localparam int FIRST = r * POSITIONS;

    logic         launch_valid;
    logic [1:0]   launch_kind;
    logic [3:0]   launch_hop;
    logic         launch_last;
    logic         launch_first;
    logic [1:0]   launch_mode;

    dru_row #(
      .POSITIONS (POSITIONS),
      .SLOT_BITS (SLOT_BITS)
    ) u_row (
      .core_clk           (core_clk),
      .rst_n              (logic_rst_n),
      .scan_en            (scan_en),
      .cfg_dst_base       (cfg_dst_base),
      .allocate           (row_allocate[r]),
      .error_update       (row_error_update[r]),
      .tile_slot          (tile_slot),
      .credit_take        (row_credit_take[r]),
      .lane_position      (lane_position),
      .tile_low           (tile_low),
      .tile_buffer        (tile_buffer),
      .tile_error         (tile_error),
      .lane_ready         (lane_ready[FIRST +: POSITIONS]),
      .credit_ok          (credit_ok[FIRST +: POSITIONS]),
      .has_free           (has_free[r]),
      .free_slot          (free_slot[SLOT_BITS*r +: SLOT_BITS]),
      .flit_valid         (flit_valid[r]),
      .flit_kind          (flit_kind),
      .flit_hop           (flit_hop),
      .flit_first         (flit_first),
      .flit_last          (flit_last),
      .flit_mode          (flit_mode),
      .meta_write         (meta_write[r]),
      .meta_address       (meta_address[8*r +: 8]),
      .meta_data          (meta_data[64*r +: 64]),
      .meta_backlog       (meta_backlog[4*r +: 4]),
      .feed_valid         (launch_valid),
      .feed_kind          (launch_kind),
      .feed_hop           (launch_hop),
      .feed_last          (launch_last),
      .feed_first         (launch_first),
      .feed_mode          (launch_mode),
      .ret_valid          (ret_valid[FIRST]),
      .ret_kind           (ret_kind[FIRST]),
      .ret_index          (ret_index[3*FIRST +: 3]),
      .ret_hop            (ret_hop[4*FIRST +: 4]),
      .ret_credit         (ret_credit[FIRST]),
      .ret_credit_hop     (ret_credit_hop[4*FIRST +: 4]),
      .ret_data           (ret_data[256*FIRST +: 256]),
      .dest_line          (dest_line),
      .write_request      (row_write_request[r]),
      .write_address      (row_write_address[32*r +: 32]),
      .write_data         (row_write_data[512*r +: 512]),
      .write_last         (row_write_last[r]),
      .write_taken        (write_taken[r]),
      .write_accepted     (write_accepted[r] & write_accepted_last),
      .retire_request     (retire_request[r]),
      .retire_slot        (retire_slot[SLOT_BITS*r +: SLOT_BITS]),
      .retire_low         (retire_low[8*r +: 8]),
      .retire_buffer      (retire_buffer[r]),
      .retire_error       (retire_tile_error[r]),
      .retire_code        (retire_code[2*r +: 2]),
      .retire_ack         (retire_ack[r]),
      .slot_release       (slot_release[r]),
      .slot_release_index (slot_release_index)
    );

    for (genvar h = 0; h < POSITIONS; h++) begin : g_lane
      localparam int N = FIRST + h;

      logic         feed_in_valid;
      logic [1:0]   feed_in_kind;
      logic [3:0]   feed_in_hop;
      logic         feed_in_last;
      logic         feed_in_first;
      logic [1:0]   feed_in_mode;
      logic [255:0] feed_in_data;
      logic         ret_in_valid;
      logic         ret_in_kind;
      logic [2:0]   ret_in_index;
      logic [3:0]   ret_in_hop;
      logic         ret_in_credit;
      logic [3:0]   ret_in_credit_hop;
      logic [255:0] ret_in_data;

      if (h == 0) begin : g_first
        assign feed_in_valid = launch_valid;
        assign feed_in_kind = launch_kind;
        assign feed_in_hop = launch_hop;
        assign feed_in_last = launch_last;
        assign feed_in_first = launch_first;
        assign feed_in_mode = launch_mode;
        assign feed_in_data = launch_data;
      end else begin : g_next
        assign feed_in_valid = feed_valid[N-1];
        assign feed_in_kind = feed_kind[2*(N-1) +: 2];
        assign feed_in_hop = feed_hop[4*(N-1) +: 4];
        assign feed_in_last = feed_last[N-1];
        assign feed_in_first = feed_first[N-1];
        assign feed_in_mode = feed_mode[2*(N-1) +: 2];
        assign feed_in_data = feed_data[256*(N-1) +: 256];
      end

      if (h == POSITIONS - 1) begin : g_end
        assign ret_in_valid = 1'b0;
        assign ret_in_kind = 1'b0;
        assign ret_in_index = 3'd0;
        assign ret_in_hop = 4'd0;
        assign ret_in_credit = 1'b0;
        assign ret_in_credit_hop = 4'd0;
        assign ret_in_data = 256'd0;
      end else begin : g_inner
        assign ret_in_valid = ret_valid[N+1];
        assign ret_in_kind = ret_kind[N+1];
        assign ret_in_index = ret_index[3*(N+1) +: 3];
        assign ret_in_hop = ret_hop[4*(N+1) +: 4];
        assign ret_in_credit = ret_credit[N+1];
        assign ret_in_credit_hop = ret_credit_hop[4*(N+1) +: 4];
        assign ret_in_data = ret_data[256*(N+1) +: 256];
      end

      dru_lane u_lane (
        .core_clk           (core_clk),
        .core_rst_n         (logic_rst_n),
        .scan_en            (scan_en),
        .scan_in            (scan_in[4*N +: 4]),
        .scan_out           (scan_out[4*N +: 4]),
        .feed_in_valid      (feed_in_valid),
        .feed_in_kind       (feed_in_kind),
        .feed_in_hop        (feed_in_hop),
        .feed_in_last       (feed_in_last),
        .feed_in_first      (feed_in_first),
        .feed_in_mode       (feed_in_mode),
        .feed_in_data       (feed_in_data),
        .feed_out_valid     (feed_valid[N]),
        .feed_out_kind      (feed_kind[2*N +: 2]),
        .feed_out_hop       (feed_hop[4*N +: 4]),
        .feed_out_last      (feed_last[N]),
        .feed_out_first     (feed_first[N]),
        .feed_out_mode      (feed_mode[2*N +: 2]),
        .feed_out_data      (feed_data[256*N +: 256]),
        .ret_in_valid       (ret_in_valid),
        .ret_in_kind        (ret_in_kind),
        .ret_in_index       (ret_in_index),
        .ret_in_hop         (ret_in_hop),
        .ret_in_credit      (ret_in_credit),
        .ret_in_credit_hop  (ret_in_credit_hop),
        .ret_in_data        (ret_in_data),
        .ret_out_valid      (ret_valid[N]),
        .ret_out_kind       (ret_kind[N]),
        .ret_out_index      (ret_index[3*N +: 3]),
        .ret_out_hop        (ret_hop[4*N +: 4]),
        .ret_out_credit     (ret_credit[N]),
        .ret_out_credit_hop (ret_credit_hop[4*N +: 4]),
        .ret_out_data       (ret_data[256*N +: 256])
      );
    end
  end

  // L2 WRITE
  dru_l2_write u_l2_write (
    .core_clk      (core_clk),
    .rst_n         (logic_rst_n),
    .port_rst_n    (core_rst_n),
    .ports_open    (ports_open),
    .scan_en       (scan_en),
    .request       ({status_write_request, row_write_request}),
    .address       ({status_write_address, row_write_address}),
    .data          ({status_write_data, row_write_data}),
    .last          (row_write_last),
    .taken         (write_taken),
    .accepted      (write_accepted),
    .accepted_last (write_accepted_last),
    .l2_wr_valid   (l2_wr_valid),
    .l2_wr_ready   (l2_wr_ready),
    .l2_wr_addr    (l2_wr_addr),
    .l2_wr_data    (l2_wr_data)
  );

  // RETIRE
  logic        log_tile_done;
  logic        log_retire_ecc;
  logic [23:0] log_retire_ecc_tile;

  dru_retire #(
    .SLOT_BITS (SLOT_BITS)
  ) u_retire (
    .core_clk           (core_clk),
    .rst_n              (logic_rst_n),
    .request            (retire_request),
    .slot               (retire_slot),
    .low                (retire_low),
    .buffer             (retire_buffer),
    .error              (retire_tile_error),
    .code               (retire_code),
    .ack                (retire_ack),
    .dest_loaded        (dest_loaded),
    .dest_poisoned      (dest_poisoned),
    .dest_line          (dest_line),
    .dest_owners        (dest_owners),
    .slot_release       (slot_release),
    .slot_release_index (slot_release_index),
    .dest_retire        (dest_retire),
    .dest_buffer        (dest_retire_buffer),
    .dest_merge         (dest_merge),
    .dest_low           (dest_low),
    .dest_code          (dest_code),
    .tile_retire        (tile_retire),
    .tile_retire_slot   (tile_retire_slot),
    .error_set          (retire_error),
    .log_tile_done      (log_tile_done),
    .log_ecc            (log_retire_ecc),
    .log_ecc_tile       (log_retire_ecc_tile)
  );

  // STATUS LOG
  dru_log u_log (
    .core_clk           (core_clk),
    .rst_n              (logic_rst_n),
    .clear_errors       (cfg_clear_errors),
    .ecc_tile_event     (log_retire_ecc),
    .ecc_tile_index     (log_retire_ecc_tile),
    .ecc_fetch_event    (log_fetch_ecc),
    .ecc_fetch_index    (log_fetch_ecc_tile),
    .ecc_line_event     (poison_event),
    .dropped            (dropped),
    .dropped_tag        (dropped_tag),
    .reserved           (log_reserved),
    .command_error      (log_command),
    .tile_done          (log_tile_done),
    .command_done       (cmd_done),
    .command_tag        (done_tag),
    .stat_errors        (stat_errors),
    .stat_ecc_tile      (stat_ecc_tile),
    .stat_dropped_tag   (stat_dropped_tag),
    .stat_dropped_count (stat_dropped_count),
    .stat_tiles_done    (stat_tiles_done),
    .stat_commands_done (stat_commands_done),
    .stat_last_tag      (stat_last_tag)
  );

  // SCAN
  // The chains of the top are stitched after placement, so their outputs are tied low here.
  assign scan_out[4*LANES +: 13] = 13'd0;

endmodule
