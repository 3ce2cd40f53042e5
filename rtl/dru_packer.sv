// Output packer of one row: grants closing data into three slots and builds the destination lines.
module dru_packer #(
  parameter int SLOTS = 28,
  parameter int SLOT_BITS = 5
) (
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [31:0]           cfg_dst_base,

  // GRANT QUEUE
  input  logic                  waiting,
  input  logic [2:0]            waiting_position,
  input  logic [SLOT_BITS-1:0]  waiting_slot,
  output logic                  waiting_pop,
  output logic                  grant_pending,
  output logic [2:0]            grant_position,
  input  logic                  grant_launched,

  // CLOSING FLITS
  input  logic                  closing_valid,
  input  logic [2:0]            closing_hop,
  input  logic [2:0]            closing_index,
  input  logic [255:0]          closing_data,

  // TILE TABLE WRITES
  input  logic                  allocate,
  input  logic [SLOT_BITS-1:0]  allocate_slot,
  input  logic                  error_update,
  input  logic [SLOT_BITS-1:0]  error_update_slot,
  input  logic [7:0]            tile_low,
  input  logic                  tile_buffer,
  input  logic                  tile_error,

  input  logic [33:0]           dest_line,

  // HOLDING AND METADATA READS
  output logic                  hold_read,
  output logic [7:0]            hold_read_address,
  input  logic                  hold_read_grant,
  input  logic [255:0]          hold_read_data,
  output logic                  meta_read,
  output logic [7:0]            meta_read_address,
  input  logic                  meta_read_grant,
  input  logic [63:0]           meta_read_data,

  // L2 WRITE
  output logic                  write_request,
  output logic [31:0]           write_address,
  output logic [511:0]          write_data,
  output logic                  write_last,
  input  logic                  write_taken,
  input  logic                  write_accepted,

  // RETIRE
  output logic                  retire_request,
  output logic [SLOT_BITS-1:0]  retire_slot,
  output logic [7:0]            retire_low,
  output logic                  retire_buffer,
  output logic                  retire_error,
  output logic [1:0]            retire_code,
  input  logic                  retire_ack
);

  localparam logic [1:0] FREE    = 2'd0;
  localparam logic [1:0] RECEIVE = 2'd1;
  localparam logic [1:0] READY   = 2'd2;

  localparam logic [2:0] BUILD_IDLE     = 3'd0;
  localparam logic [2:0] BUILD_ERROR    = 3'd1;
  localparam logic [2:0] BUILD_RESIDUAL = 3'd2;
  localparam logic [2:0] BUILD_ANCHOR   = 3'd3;
  localparam logic [2:0] BUILD_HEADER   = 3'd4;
  localparam logic [2:0] BUILD_VALUES   = 3'd6;

  localparam logic [1:0] RECORD_EMPTY  = 2'd0;
  localparam logic [1:0] RECORD_WAIT   = 2'd1;
  localparam logic [1:0] RECORD_RETIRE = 2'd2;

  // TILE TABLE
  // Entries load through a clock gate each. The error bit collects the ECC errors of every
  // piece of an uncompressed tile, so it has a set input of its own.
  logic [10*SLOTS-1:0] table_entry;

  for (genvar s = 0; s < SLOTS; s++) begin : g_table
    logic       load;
    logic       entry_clk;
    logic [8:0] entry;
    logic       error;

    assign load = allocate & (allocate_slot == s);

    dru_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {tile_buffer, tile_low};
    end

    always_ff @(posedge core_clk) begin
      if (load) begin
        error <= tile_error;
      end else if (error_update & (error_update_slot == s) & tile_error) begin
        error <= 1'b1;
      end
    end

    assign table_entry[10*s +: 10] = {error, entry};
  end

  // SLOTS
  // A slot holds the closing data of one granted lane. It is free again as soon as the builder
  // takes its contents, so the next grant overlaps the build. A slot stays taken for the
  // grant's round trip through the row, so three slots keep a row of eight lanes busy.
  localparam int PACKER_SLOTS = 3;

  logic [1:0]              state [PACKER_SLOTS];
  logic [2:0]              position [PACKER_SLOTS];
  logic [SLOT_BITS-1:0]    slot [PACKER_SLOTS];
  logic                    fallback [PACKER_SLOTS];
  logic [1:0]              count [PACKER_SLOTS];
  logic [7:0]              plane_map [PACKER_SLOTS];
  logic [127:0]            indices [PACKER_SLOTS];
  logic [511:0]            residuals [PACKER_SLOTS];
  logic [9:0]              slot_info [PACKER_SLOTS];
  logic [31:0]             slot_address [PACKER_SLOTS];
  logic [PACKER_SLOTS-1:0] meta_done;
  logic [PACKER_SLOTS-1:0] read_started;
  logic [PACKER_SLOTS-1:0] free;
  logic [PACKER_SLOTS-1:0] ready;
  logic [PACKER_SLOTS-1:0] closing_match;
  logic [PACKER_SLOTS-1:0] closing_end;
  logic [PACKER_SLOTS-1:0] slot_error;

  logic [2:0]              build_state;
  logic                    pick;
  logic [1:0]              next_job;
  logic                    read_start;

  for (genvar k = 0; k < PACKER_SLOTS; k++) begin : g_ready
    assign free[k] = (state[k] == FREE);
    assign ready[k] = (state[k] == READY);
    assign closing_match[k] = closing_valid & (state[k] == RECEIVE) & (position[k] == closing_hop);
    assign closing_end[k] = closing_match[k] & (((closing_index == 3'd0) & closing_data[0]) | (closing_index == 3'd2));
    assign slot_error[k] = slot_info[k][9];
  end

  // GRANT
  logic        address_load;
  logic [1:0]  address_target;
  logic        address_add;
  logic [1:0]  address_add_target;
  logic [24:0] address_offset;
  logic [31:0] address_sum;
  // A lane is granted only while no slot still receives from it, so closing flits are matched
  // to a slot by their hop alone.
  logic grant;

  logic [1:0] grant_target;
  logic       same_lane;

  assign same_lane = ((state[0] == RECEIVE) & (position[0] == waiting_position))
                   | ((state[1] == RECEIVE) & (position[1] == waiting_position))
                   | ((state[2] == RECEIVE) & (position[2] == waiting_position));
  assign grant = waiting & (|free) & !same_lane & !grant_pending;
  assign grant_target = free[0] ? 2'd0 : (free[1] ? 2'd1 : 2'd2);
  assign waiting_pop = grant;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      grant_pending <= 1'b0;
    end else begin
      grant_pending <= grant | (grant_pending & !grant_launched);
    end
  end

  always_ff @(posedge core_clk) begin
    if (grant) begin
      grant_position <= waiting_position;
    end
  end

  // Grants are at least two cycles apart, so one adder serves every granted tile. The line and
  // tile offset are selected in the cycle after the grant and added in the cycle after that.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      address_load <= 1'b0;
      address_add <= 1'b0;
    end else begin
      address_load <= grant;
      address_add <= address_load;
    end
  end

  logic target_clk;
  logic offset_clk;

  dru_clock_gate u_target_gate (
    .clk         (core_clk),
    .enable      (grant),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  dru_clock_gate u_offset_gate (
    .clk         (core_clk),
    .enable      (address_load),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge target_clk) begin
    address_target <= grant_target;
  end

  always_ff @(posedge offset_clk) begin
    address_add_target <= address_target;
    address_offset <= {dest_line[17*slot_info[address_target][8] +: 17], slot_info[address_target][7:0]};
  end

  dru_lane_adder #(
    .WIDTH (32)
  ) u_address_adder (
    .a        (cfg_dst_base),
    .b        ({5'd0, address_offset, 2'b00}),
    .carry_in (1'b0),
    .total    (address_sum)
  );

  // METADATA READER
  logic         meta_busy;
  logic         meta_full;
  logic         meta_for_job;
  logic [1:0]   meta_owner;
  logic         meta_start;
  logic         meta_start_job;
  logic [2:0]   meta_issued;
  logic [2:0]   meta_arrived;
  logic [2:0]   meta_words;
  logic [1:0]   target_count;
  logic [7:0]   target_map;
  logic [1:0]   target_highest;
  logic [7:0]   meta_base;
  logic         meta_returned;
  logic [2:0]   meta_returned_word;
  logic         meta_arrival;
  logic [2:0]   meta_arrival_word;

  logic         anchor;

  for (genvar k = 0; k < PACKER_SLOTS; k++) begin : g_slot
    logic         flit0_clk;
    logic         flit1_clk;
    logic         flit2_clk;
    logic         fallback_store;
    logic [1:0]   count_store;
    logic [7:0]   plane_map_store;
    logic [127:0] indices_store;
    logic [255:0] residuals_low;
    logic [255:0] residuals_high;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        state[k] <= FREE;
        meta_done[k] <= 1'b0;
        read_started[k] <= 1'b0;
      end else begin
        case (state[k])
          FREE: begin
            if (grant & (grant_target == 2'(k))) begin
              state[k] <= RECEIVE;
              meta_done[k] <= 1'b0;
              read_started[k] <= 1'b0;
            end
          end
          RECEIVE: begin
            if (closing_end[k]) begin
              state[k] <= READY;
            end
          end
          READY: begin
            if (pick & (next_job == 2'(k))) begin
              state[k] <= FREE;
            end
          end
          default: begin
            state[k] <= FREE;
          end
        endcase
        if (meta_start & !meta_start_job & (next_job == 2'(k))) begin
          meta_done[k] <= 1'b1;
        end
        if (read_start & (next_job == 2'(k))) begin
          read_started[k] <= 1'b1;
        end
      end
    end

    // The table entry is final by the grant, because every piece of a tile has been dispatched
    // before the lane sends its last value flit. The tile address is formed while the closing
    // flits arrive.
    logic                 grant_clk;
    logic                 address_clk;
    logic [2:0]           position_store;
    logic [SLOT_BITS-1:0] slot_store;
    logic [9:0]           info_store;
    logic [31:0]          address_store;

    dru_clock_gate u_grant_gate (
      .clk         (core_clk),
      .enable      (grant & (grant_target == 2'(k))),
      .test_enable (scan_en),
      .gated_clk   (grant_clk)
    );

    dru_clock_gate u_address_gate (
      .clk         (core_clk),
      .enable      (address_add & (address_add_target == 2'(k))),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge grant_clk) begin
      position_store <= waiting_position;
      slot_store <= waiting_slot;
      info_store <= table_entry[10*waiting_slot +: 10];
    end

    always_ff @(posedge address_clk) begin
      address_store <= address_sum;
    end

    assign position[k] = position_store;
    assign slot[k] = slot_store;
    assign slot_info[k] = info_store;
    assign slot_address[k] = address_store;

    dru_clock_gate u_flit0_gate (
      .clk         (core_clk),
      .enable      (closing_match[k] & (closing_index == 3'd0)),
      .test_enable (scan_en),
      .gated_clk   (flit0_clk)
    );

    dru_clock_gate u_flit1_gate (
      .clk         (core_clk),
      .enable      (closing_match[k] & (closing_index == 3'd1)),
      .test_enable (scan_en),
      .gated_clk   (flit1_clk)
    );

    dru_clock_gate u_flit2_gate (
      .clk         (core_clk),
      .enable      (closing_match[k] & (closing_index == 3'd2)),
      .test_enable (scan_en),
      .gated_clk   (flit2_clk)
    );

    always_ff @(posedge flit0_clk) begin
      fallback_store <= closing_data[0];
      count_store <= closing_data[2:1];
      plane_map_store <= closing_data[10:3];
      indices_store <= closing_data[255:128];
    end

    always_ff @(posedge flit1_clk) begin
      residuals_low <= closing_data;
    end

    always_ff @(posedge flit2_clk) begin
      residuals_high <= closing_data;
    end

    assign fallback[k] = fallback_store;
    assign count[k] = count_store;
    assign plane_map[k] = plane_map_store;
    assign indices[k] = indices_store;
    assign residuals[k] = {residuals_high, residuals_low};
  end

  // READY ORDER
  // Ready slots queue in the order their last closing flit arrived, at most one a cycle. The
  // head is the slot to build next and is a register, because it selects among more than 500
  // bits of residuals and tile data.
  logic [1:0] order [PACKER_SLOTS];
  logic [1:0] ready_count;
  logic       ready_push;
  logic [1:0] ready_slot;

  assign ready_push = |closing_end;
  assign ready_slot = closing_end[2] ? 2'd2 : (closing_end[1] ? 2'd1 : 2'd0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready_count <= 2'd0;
      for (int k = 0; k < PACKER_SLOTS; k++) begin
        order[k] <= 2'd0;
      end
    end else begin
      ready_count <= ready_count + {1'b0, ready_push} - {1'b0, pick};
      if (pick) begin
        order[0] <= order[1];
        order[1] <= order[2];
      end
      if (ready_push) begin
        order[ready_count - {1'b0, pick}] <= ready_slot;
      end
    end
  end

  assign next_job = order[0];

  // JOB
  // The builder takes the oldest ready slot first. The metadata reader and the holding reader
  // work ahead on the slot the builder will take next, so the planes or the first entries of
  // the coming job are there when it starts.
  logic                 job_fallback;
  logic [1:0]           job_count;
  logic [7:0]           job_map;
  logic [127:0]         job_indices;
  logic [9:0]           job_info;
  logic [SLOT_BITS-1:0] job_slot;
  logic [31:0]          line_address;
  logic                 job_meta;
  logic                 job_clk;
  logic                 job_wants_meta;
  logic                 next_wants_meta;
  logic [1:0]           record_state;

  assign pick = (build_state == BUILD_IDLE) & (|ready);

  dru_clock_gate u_job_gate (
    .clk         (core_clk),
    .enable      (pick),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_fallback <= fallback[next_job];
    job_count <= count[next_job];
    job_map <= plane_map[next_job];
    job_indices <= indices[next_job];
    job_info <= slot_info[next_job];
    job_slot <= slot[next_job];
  end

  assign job_wants_meta = ((build_state == BUILD_RESIDUAL) | (build_state == BUILD_ANCHOR))
                        & !job_fallback & !job_info[9] & !job_meta;
  assign next_wants_meta = (|ready) & !fallback[next_job] & !slot_error[next_job] & !meta_done[next_job];
  // A new job may start in the cycle that hands the planes to the header, because its first
  // plane lands three cycles later.
  assign meta_start = !meta_busy & (!meta_full | anchor) & (job_wants_meta | next_wants_meta);
  assign meta_start_job = job_wants_meta;

  // METADATA READS
  // Only the words up to the highest kept source plane are read.
  assign target_count = meta_start_job ? job_count : count[next_job];
  assign target_map = meta_start_job ? job_map : plane_map[next_job];

  always_comb begin
    target_highest = target_map[1:0];
    for (int k = 1; k < 4; k++) begin
      if ((2'(k) <= target_count) & (target_map[2*k +: 2] > target_highest)) begin
        target_highest = target_map[2*k +: 2];
      end
    end
  end

  assign meta_read = meta_busy & (meta_issued != meta_words);
  assign meta_read_address = meta_base + {5'd0, meta_issued};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      meta_busy <= 1'b0;
      meta_full <= 1'b0;
      meta_for_job <= 1'b0;
      meta_returned <= 1'b0;
      meta_arrival <= 1'b0;
      job_meta <= 1'b0;
    end else begin
      meta_returned <= meta_read_grant;
      meta_arrival <= meta_returned;
      if (meta_start) begin
        meta_busy <= 1'b1;
      end else if (meta_arrival & (meta_arrived + 3'd1 == meta_words)) begin
        meta_busy <= 1'b0;
      end
      if (meta_arrival & (meta_arrived + 3'd1 == meta_words)) begin
        meta_full <= 1'b1;
      end else if (anchor) begin
        meta_full <= 1'b0;
      end
      if (pick) begin
        job_meta <= meta_done[next_job] | meta_start;
        meta_for_job <= ((meta_busy | meta_full) & (meta_owner == next_job)) | meta_start;
      end else if (meta_start & meta_start_job) begin
        job_meta <= 1'b1;
        meta_for_job <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    meta_returned_word <= meta_issued;
    meta_arrival_word <= meta_returned_word;
    if (meta_start) begin
      meta_owner <= next_job;
      meta_base <= meta_start_job ? 8'({job_slot, 2'b00}) + 8'(job_slot)
                                  : 8'({slot[next_job], 2'b00}) + 8'(slot[next_job]);
      meta_issued <= 3'd0;
      meta_arrived <= 3'd0;
      meta_words <= {1'b0, target_highest} + 3'd2;
    end else begin
      if (meta_read_grant) begin
        meta_issued <= meta_issued + 3'd1;
      end
      if (meta_arrival) begin
        meta_arrived <= meta_arrived + 3'd1;
      end
    end
  end

  // PLANE ASSEMBLY
  // Source plane j spans words j and j+1, so it is complete when word j+1 arrives. It is then
  // re-anchored at the centre of pixel (0, 0) as A + 8*DX + 8*DY in s26.8, which can fall
  // outside the u24.8 range of the source anchor, and written to every output plane that keeps
  // it. One adder serves all planes.
  logic [63:0]  previous_word;
  logic [127:0] window;
  logic [79:0]  source_plane;
  logic [33:0]  anchor_value;
  logic [1:0]   arrival_plane;
  logic [1:0]   meta_count;
  logic [7:0]   meta_map;
  logic [327:0] planes;

  // The source plane is selected as its second word leaves the SRAM and re-anchored in the next
  // cycle, because the adder does not fit behind the SRAM access time.
  logic word_clk;

  dru_clock_gate u_word_gate (
    .clk         (core_clk),
    .enable      (meta_returned),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    previous_word <= meta_read_data;
  end

  always_ff @(posedge core_clk) begin
    if (meta_start) begin
      meta_count <= target_count;
      meta_map <= target_map;
    end
  end

  assign window = {meta_read_data, previous_word};
  assign arrival_plane = meta_arrival_word[1:0] - 2'd1;

  always_ff @(posedge word_clk) begin
    case (meta_returned_word[1:0])
      2'd1: source_plane <= window[79:0];
      2'd2: source_plane <= window[95:16];
      2'd3: source_plane <= window[111:32];
      default: source_plane <= window[127:48];
    endcase
  end

  // CARRY-SAVE RE-ANCHOR
  logic [33:0] anchor_term;
  logic [33:0] slope_x_term;
  logic [33:0] slope_y_term;
  logic [33:0] partial_sum;
  logic [33:0] partial_carry;

  assign anchor_term = {2'b00, source_plane[31:0]};
  assign slope_x_term = {{7{source_plane[55]}}, source_plane[55:32], 3'b000};
  assign slope_y_term = {{7{source_plane[79]}}, source_plane[79:56], 3'b000};
  assign partial_sum = anchor_term ^ slope_x_term ^ slope_y_term;
  assign partial_carry = {(anchor_term[32:0] & slope_x_term[32:0])
                          | (anchor_term[32:0] & slope_y_term[32:0])
                          | (slope_x_term[32:0] & slope_y_term[32:0]), 1'b0};

  dru_lane_adder #(
    .WIDTH (34)
  ) u_anchor_adder (
    .a        (partial_sum),
    .b        (partial_carry),
    .carry_in (1'b0),
    .total    (anchor_value)
  );

  for (genvar k = 0; k < 4; k++) begin : g_output_plane
    logic        keep;
    logic        plane_clk;
    logic [81:0] plane;

    assign keep = meta_arrival & (meta_arrival_word != 3'd0)
                & (2'(k) <= meta_count) & (meta_map[2*k +: 2] == arrival_plane);

    dru_clock_gate u_plane_gate (
      .clk         (core_clk),
      .enable      (keep),
      .test_enable (scan_en),
      .gated_clk   (plane_clk)
    );

    always_ff @(posedge plane_clk) begin
      plane <= {source_plane[79:32], anchor_value};
    end

    assign planes[82*k +: 82] = (2'(k) <= job_count) ? plane : 82'd0;
  end

  // HEADER LINE
  logic [511:0] header;

  assign header = {job_indices, planes, 54'd0, job_count};

  // LINE REGISTER
  // The line being written is held as 24-bit values plus the 8-bit top of every container. The
  // tops carry part of a holding entry between fallback lines and are sent as zero there.
  logic [383:0] line_values;
  logic [127:0] values_low;
  logic [127:0] values_middle;
  logic [127:0] values_high;
  logic [127:0] line_tops;
  logic         residual_load;
  logic [1:0]   line_number;
  logic         line_full;
  logic [511:0] line_source;
  logic         entry_valid;
  logic [255:0] entry_data;
  logic [2:0]   entry_index;
  logic         entry_take;
  logic         entry_completes;

  assign residual_load = pick & !fallback[next_job] & !slot_error[next_job];
  assign anchor = (build_state == BUILD_ANCHOR) & meta_full & meta_for_job;
  assign line_source = anchor ? header : residuals[next_job];

  // Each third of the values and the tops have a gate of their own, so a region only selects
  // among the sources that load it. A fallback line is built from one entry and a half: entries
  // 0 and 3 fill values 0 to 10 and a part, 1 and 4 the rest of the line and the tops, and 2 and
  // 5 join the tops to a whole entry.
  logic [383:0] source_values;
  logic [127:0] source_tops;
  logic [2:0]   entry_phase;
  logic [3:0]   region_load;
  logic [3:0]   region_clk;

  for (genvar j = 0; j < 16; j++) begin : g_source
    assign source_values[24*j +: 24] = line_source[32*j +: 24];
    assign source_tops[8*j +: 8] = line_source[32*j + 24 +: 8];
  end

  // The phase selects the source from registers alone. Only the region loads wait for the
  // entry to be taken, which can depend on this cycle's write_taken.
  logic [2:0] entry_select;

  logic       entry_state;

  assign entry_state = (build_state == BUILD_VALUES) | (build_state == BUILD_IDLE);
  assign entry_select[0] = entry_valid & entry_state & ((entry_index == 3'd0) | (entry_index == 3'd3));
  assign entry_select[1] = entry_valid & entry_state & ((entry_index == 3'd1) | (entry_index == 3'd4));
  assign entry_select[2] = entry_valid & entry_state & ((entry_index == 3'd2) | (entry_index == 3'd5));
  assign entry_phase = entry_take ? entry_select : 3'd0;
  assign region_load[0] = residual_load | anchor | entry_phase[0] | entry_phase[2];
  assign region_load[1] = residual_load | anchor | entry_phase[0] | entry_phase[2];
  assign region_load[2] = residual_load | anchor | entry_phase[1] | entry_phase[2];
  assign region_load[3] = residual_load | anchor | entry_phase[1];

  for (genvar r = 0; r < 4; r++) begin : g_region
    dru_clock_gate u_region_gate (
      .clk         (core_clk),
      .enable      (region_load[r]),
      .test_enable (scan_en),
      .gated_clk   (region_clk[r])
    );
  end

  always_ff @(posedge region_clk[0]) begin
    if (entry_select[0]) begin
      values_low <= entry_data[127:0];
    end else if (entry_select[2]) begin
      values_low <= line_tops;
    end else begin
      values_low <= source_values[127:0];
    end
  end

  always_ff @(posedge region_clk[1]) begin
    if (entry_select[0]) begin
      values_middle <= entry_data[255:128];
    end else if (entry_select[2]) begin
      values_middle <= entry_data[127:0];
    end else begin
      values_middle <= source_values[255:128];
    end
  end

  always_ff @(posedge region_clk[2]) begin
    if (entry_select[1]) begin
      values_high <= entry_data[127:0];
    end else if (entry_select[2]) begin
      values_high <= entry_data[255:128];
    end else begin
      values_high <= source_values[383:256];
    end
  end

  always_ff @(posedge region_clk[3]) begin
    if (entry_select[1]) begin
      line_tops <= entry_data[255:128];
    end else begin
      line_tops <= source_tops;
    end
  end

  assign line_values = {values_high, values_middle, values_low};

  for (genvar j = 0; j < 16; j++) begin : g_line
    assign write_data[32*j +: 24] = line_values[24*j +: 24];
    assign write_data[32*j + 24 +: 8] = job_fallback ? 8'd0 : line_tops[8*j +: 8];
  end

  // HOLDING READS
  // The reader issues the six entries of a fallback job in order and goes on to the next job as
  // soon as it is ready, so the holding SRAM does not wait for the line writes. An entry that
  // the line register cannot take yet waits in a queue of two. A read is issued only while the
  // queue and the entry arriving now leave room for one more, which needs no signal of this
  // cycle from the L2 write port.
  logic [2:0]           read_entry;
  logic [7:0]           read_base;
  logic                 hold_arrival;
  logic [2:0]           hold_arrival_entry;
  logic [1:0]           queue_count;
  logic [255:0]         queue_head;
  logic [2:0]           queue_head_index;
  logic [255:0]         queue_tail;
  logic [2:0]           queue_tail_index;
  logic                 queue_head_load;
  logic                 queue_tail_load;
  logic                 queue_head_clk;
  logic                 queue_tail_clk;

  assign read_start = ((read_entry == 3'd6) | ((read_entry == 3'd5) & hold_read_grant))
                    & (|ready) & fallback[next_job] & !slot_error[next_job] & !read_started[next_job];
  assign hold_read = (read_entry != 3'd6) & (queue_count != 2'd2) & !((queue_count == 2'd1) & hold_arrival);
  assign hold_read_address = read_base + {5'd0, read_entry};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_entry <= 3'd6;
      hold_arrival <= 1'b0;
    end else begin
      if (read_start) begin
        read_entry <= 3'd0;
      end else if (hold_read_grant) begin
        read_entry <= read_entry + 3'd1;
      end
      hold_arrival <= hold_read_grant;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_start) begin
      read_base <= 8'({slot[next_job], 2'b00}) + 8'({slot[next_job], 1'b0});
    end
    hold_arrival_entry <= read_entry;
  end

  // Queue of arrived entries. The head is the entry taken next when the queue holds any, and
  // the tail only ever fills from the SRAM.
  assign entry_valid = (queue_count != 2'd0) | hold_arrival;
  assign entry_data = (queue_count != 2'd0) ? queue_head : hold_read_data;
  assign entry_index = (queue_count != 2'd0) ? queue_head_index : hold_arrival_entry;

  assign queue_head_load = ((queue_count == 2'd0) & hold_arrival & !entry_take)
                         | ((queue_count == 2'd1) & hold_arrival & entry_take)
                         | ((queue_count == 2'd2) & entry_take);
  assign queue_tail_load = (queue_count == 2'd1) & hold_arrival & !entry_take;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, hold_arrival & !((queue_count == 2'd0) & entry_take)}
                   - {1'b0, (queue_count != 2'd0) & entry_take};
    end
  end

  dru_clock_gate u_queue_head_gate (
    .clk         (core_clk),
    .enable      (queue_head_load),
    .test_enable (scan_en),
    .gated_clk   (queue_head_clk)
  );

  dru_clock_gate u_queue_tail_gate (
    .clk         (core_clk),
    .enable      (queue_tail_load),
    .test_enable (scan_en),
    .gated_clk   (queue_tail_clk)
  );

  always_ff @(posedge queue_head_clk) begin
    if (queue_count == 2'd2) begin
      queue_head <= queue_tail;
      queue_head_index <= queue_tail_index;
    end else begin
      queue_head <= hold_read_data;
      queue_head_index <= hold_arrival_entry;
    end
  end

  always_ff @(posedge queue_tail_clk) begin
    queue_tail <= hold_read_data;
    queue_tail_index <= hold_arrival_entry;
  end

  // LINE TAKING
  // Entries 1, 2, 4 and 5 complete lines 0 to 3. Any other entry may load the register in the
  // cycle its full line is taken, because the port copies the line at that edge. An entry seen
  // while the builder is idle is entry 0 of the ready job at the head, which is picked in the
  // same cycle.
  logic [2:0] entries_taken;

  assign entry_completes = (entry_index == 3'd1) | (entry_index == 3'd2) | (entry_index == 3'd4) | (entry_index == 3'd5);
  assign entry_take = entry_valid & ((build_state == BUILD_IDLE)
                                   | ((build_state == BUILD_VALUES) & (entries_taken != 3'd6) & (!line_full | write_taken)));

  // BUILDER
  // The last line of a tile is only handed over while the retire record is empty, because the
  // record then waits for that line to be accepted.
  logic        last_line;
  logic        record_load;

  assign last_line = (build_state == BUILD_HEADER) | ((build_state == BUILD_VALUES) & (line_number == 2'd3));
  assign write_request = (build_state == BUILD_RESIDUAL)
                       | ((build_state == BUILD_HEADER) & (record_state == RECORD_EMPTY))
                       | ((build_state == BUILD_VALUES) & line_full & ((line_number != 2'd3) | (record_state == RECORD_EMPTY)));
  assign write_address = line_address;
  assign write_last = last_line;
  assign record_load = (write_taken & last_line)
                     | ((build_state == BUILD_ERROR) & (record_state == RECORD_EMPTY));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      build_state <= BUILD_IDLE;
    end else begin
      case (build_state)
        BUILD_IDLE: begin
          if (pick) begin
            if (slot_error[next_job]) begin
              build_state <= BUILD_ERROR;
            end else if (fallback[next_job]) begin
              build_state <= BUILD_VALUES;
            end else begin
              build_state <= BUILD_RESIDUAL;
            end
          end
        end
        BUILD_ERROR: begin
          if (record_state == RECORD_EMPTY) begin
            build_state <= BUILD_IDLE;
          end
        end
        BUILD_RESIDUAL: begin
          if (write_taken) begin
            build_state <= BUILD_ANCHOR;
          end
        end
        BUILD_ANCHOR: begin
          if (anchor) begin
            build_state <= BUILD_HEADER;
          end
        end
        BUILD_HEADER: begin
          if (write_taken) begin
            build_state <= BUILD_IDLE;
          end
        end
        BUILD_VALUES: begin
          if (write_taken & (line_number == 2'd3)) begin
            build_state <= BUILD_IDLE;
          end
        end
        default: begin
          build_state <= BUILD_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (build_state == BUILD_VALUES) begin
      if (write_taken) begin
        line_number <= line_number + 2'd1;
      end
      if (entry_take) begin
        entries_taken <= entries_taken + 3'd1;
      end
      line_full <= (entry_take & entry_completes) | (line_full & !write_taken);
    end else begin
      line_number <= 2'd0;
      entries_taken <= {2'd0, entry_take};
      line_full <= 1'b0;
    end
  end

  // LINE ADDRESS
  // A compressed tile writes line 1 and then line 0, a fallback tile lines 0 to 3. The step is
  // formed from the state alone, so write_taken only enables the load.
  logic [31:0] line_base;
  logic [31:0] line_step;
  logic        line_carry;
  logic [31:0] line_next;

  assign line_base = (build_state == BUILD_IDLE) ? slot_address[next_job] : line_address;
  assign line_step = (build_state == BUILD_RESIDUAL) ? 32'hFFFF_FFFF : 32'd0;
  assign line_carry = (build_state == BUILD_IDLE) ? !fallback[next_job] : (build_state != BUILD_RESIDUAL);

  dru_lane_adder #(
    .WIDTH (32)
  ) u_line_adder (
    .a        (line_base),
    .b        (line_step),
    .carry_in (line_carry),
    .total    (line_next)
  );

  logic line_clk;

  dru_clock_gate u_line_gate (
    .clk         (core_clk),
    .enable      (pick | (write_taken & ((build_state == BUILD_RESIDUAL) | (build_state == BUILD_VALUES)))),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_address <= line_next;
  end

  // RETIRE RECORD
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      record_state <= RECORD_EMPTY;
    end else begin
      case (record_state)
        RECORD_EMPTY: begin
          if (record_load) begin
            record_state <= job_info[9] ? RECORD_RETIRE : RECORD_WAIT;
          end
        end
        RECORD_WAIT: begin
          if (write_accepted) begin
            record_state <= RECORD_RETIRE;
          end
        end
        RECORD_RETIRE: begin
          if (retire_ack) begin
            record_state <= RECORD_EMPTY;
          end
        end
        default: begin
          record_state <= RECORD_EMPTY;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (record_load) begin
      retire_slot <= job_slot;
      retire_low <= job_info[7:0];
      retire_buffer <= job_info[8];
      retire_error <= job_info[9];
      retire_code <= {1'b0, !job_fallback};
    end
  end

  assign retire_request = (record_state == RECORD_RETIRE);

  // INVARIANTS
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(closing_valid & !(|closing_match)));
      assert (!(write_accepted & (record_state != RECORD_WAIT)));
      assert (!(meta_read_grant & !meta_busy));
      assert (!(address_load & grant));
      assert (!((|ready) & !ready[next_job]));
      assert (ready_count == 2'({1'b0, ready[0]} + {1'b0, ready[1]} + {1'b0, ready[2]}));
      assert (!(entry_take & (build_state == BUILD_VALUES) & (entry_index != entries_taken)));
      assert (!(hold_arrival & (queue_count == 2'd2)));
      assert (!((build_state == BUILD_VALUES) & write_taken & !line_full));
      assert (!(entry_take & (build_state == BUILD_IDLE) & !(pick & fallback[next_job] & (entry_index == 3'd0))));
    end
  end

endmodule
