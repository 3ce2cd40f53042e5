// Dispatch: hands staged tiles and pieces to lanes, reads staging once and launches the feed flits.
module dru_dispatch #(
  parameter int LANES = 12,
  parameter int SLOT_BITS = 5
) (
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // DESCRIPTORS FROM THE FETCH
  input  logic                      descriptor_write,
  input  logic [5:0]                descriptor_pair,
  input  logic                      descriptor_compressed,
  input  logic [7:0]                descriptor_low,
  input  logic                      descriptor_buffer,
  input  logic [6:0]                allocate_pointer,
  output logic [6:0]                release_pointer,
  output logic                      release_step,
  output logic                      descriptor_room,

  // STAGING
  input  logic [63:0]               pair_ready,
  input  logic [63:0]               pair_error,
  output logic                      read_pending,
  output logic                      read_request,
  output logic [6:0]                read_entry,
  input  logic                      read_grant,
  input  logic [511:0]              read_data,

  // COMMAND MODES
  input  logic [255:0]              slot_words,
  input  logic [3:0]                dest_owners,

  // ROW STATE (row A entries first)
  input  logic [LANES-1:0]          lane_ready,
  input  logic [LANES-1:0]          credit_ok,
  input  logic [1:0]                has_free,
  input  logic [2*SLOT_BITS-1:0]    free_slot,

  // ROW REQUESTS
  output logic [1:0]                allocate,
  output logic [1:0]                error_update,
  output logic [SLOT_BITS-1:0]      tile_slot,
  output logic [1:0]                credit_take,
  output logic [2:0]                lane_position,
  output logic [7:0]                tile_low,
  output logic                      tile_buffer,
  output logic                      tile_error,

  // FEED FLITS
  output logic [1:0]                flit_valid,
  output logic [1:0]                flit_kind,
  output logic [3:0]                flit_hop,
  output logic                      flit_first,
  output logic                      flit_last,
  output logic [1:0]                flit_mode,
  output logic [255:0]              flit_data,

  // METADATA WRITES (row A first)
  input  logic [7:0]                meta_backlog,
  output logic [1:0]                meta_write,
  output logic [15:0]               meta_address,
  output logic [127:0]              meta_data
);

  localparam int POSITIONS = LANES / 2;
  localparam int ACTIVE = 4;

  // STAGING PAIRS IN USE
  logic [63:0] pair_busy;
  logic [63:0] pair_set;
  logic [63:0] pair_clear;
  logic        consume_pair;
  logic [5:0]  consume_index;
  logic        consumed;
  logic [5:0]  consumed_index;

  always_comb begin
    pair_set = 64'd0;
    for (int k = 0; k < 8; k++) begin
      if (descriptor_write & (descriptor_compressed ? (k == 0) : 1'b1)) begin
        pair_set[descriptor_pair + 6'(k)] = 1'b1;
      end
    end
    pair_clear = 64'd0;
    pair_clear[consumed_index] = consumed;
  end

  // A pair is freed a cycle after its second read is granted, to keep the staging read choice
  // off the 64-bit decode. The ring release only waits a cycle longer.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      consumed <= 1'b0;
    end else begin
      consumed <= consume_pair;
    end
  end

  always_ff @(posedge core_clk) begin
    consumed_index <= consume_index;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pair_busy <= 64'd0;
    end else begin
      pair_busy <= (pair_busy & ~pair_clear) | pair_set;
    end
  end

  // DESCRIPTOR QUEUE
  // One entry a tile, in fetch order. Its first pair is implied by the order, because pairs are
  // allocated in the same order, one for a compressed tile and eight for an uncompressed one.
  logic        take_head;
  logic [319:0] descriptor_info;
  logic [5:0]  descriptor_read;
  logic [5:0]  descriptor_write_pointer;

  assign descriptor_room = ((descriptor_write_pointer - descriptor_read) != 6'd32);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      descriptor_write_pointer <= 6'd0;
      descriptor_read <= 6'd0;
    end else begin
      descriptor_write_pointer <= descriptor_write_pointer + {5'd0, descriptor_write};
      descriptor_read <= descriptor_read + {5'd0, take_head};
    end
  end

  for (genvar k = 0; k < 32; k++) begin : g_descriptor
    logic        load;
    logic        gated_clk;
    logic [9:0]  info;

    assign load = descriptor_write & (descriptor_write_pointer[4:0] == k);

    dru_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      info <= {descriptor_compressed, descriptor_buffer, descriptor_low};
    end

    assign descriptor_info[10*k +: 10] = info;
  end

  // Pairs are consumed out of order by pieces, so the ring is released from its tail over every
  // pair that has been read, one pair a cycle.
  assign release_step = (release_pointer != allocate_pointer) & !pair_busy[release_pointer[5:0]];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      release_pointer <= 7'd0;
    end else if (release_step) begin
      release_pointer <= release_pointer + 7'd1;
    end
  end

  // HEAD OF THE QUEUE
  logic [6:0]  select_pointer;
  logic [9:0]  head_info;
  logic        head_ready;
  logic        head_compressed;

  assign head_info = descriptor_info[10*descriptor_read[4:0] +: 10];
  assign head_compressed = head_info[9];
  assign head_ready = (descriptor_read != descriptor_write_pointer) & pair_ready[select_pointer[5:0]];

  // UNCOMPRESSED TILES IN PROGRESS
  logic [ACTIVE-1:0]    active_valid;
  logic                 active_row [ACTIVE];
  logic [2:0]           active_position [ACTIVE];
  logic [SLOT_BITS-1:0] active_slot [ACTIVE];
  logic [5:0]           active_pair [ACTIVE];
  logic [2:0]           active_piece [ACTIVE];
  logic                 active_buffer [ACTIVE];
  logic [ACTIVE-1:0]    active_candidate;
  logic [LANES-1:0]     lane_taken;
  logic [LANES-1:0]     lane_busy;

  always_comb begin
    lane_taken = '0;
    for (int e = 0; e < ACTIVE; e++) begin
      active_candidate[e] = active_valid[e]
                          & pair_ready[active_pair[e]]
                          & credit_ok[POSITIONS * int'(active_row[e]) + int'(active_position[e])];
      if (active_valid[e]) begin
        lane_taken[POSITIONS * int'(active_row[e]) + int'(active_position[e])] = 1'b1;
      end
    end
  end

  // LANE CHOICE
  // Lanes are visited in the order A0, B0, A1, B1 and on, so that tiles alternate between the
  // rows and their metadata SRAMs.
  logic [3:0]       round_robin;
  logic [LANES-1:0] eligible;
  logic             lane_found;
  logic [3:0]       lane_pick;
  logic             pick_row;
  logic [2:0]       pick_position;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      eligible[j] = lane_ready[POSITIONS * (j % 2) + j / 2] & has_free[j % 2] & !lane_busy[POSITIONS * (j % 2) + j / 2];
    end
    lane_found = 1'b0;
    lane_pick = 4'd0;
    for (int j = 0; j < LANES; j++) begin
      if (!lane_found & eligible[j] & (4'(j) >= round_robin)) begin
        lane_found = 1'b1;
        lane_pick = 4'(j);
      end
    end
    for (int j = 0; j < LANES; j++) begin
      if (!lane_found & eligible[j]) begin
        lane_found = 1'b1;
        lane_pick = 4'(j);
      end
    end
  end

  assign pick_row = lane_pick[0];
  assign pick_position = lane_pick[3:1];

  // SELECTION
  // Pieces of uncompressed tiles in progress go first, because they hold staging pairs and
  // keep their lanes from taking other tiles.
  logic                 context_room;
  logic                 active_any;
  logic [1:0]           active_choice;
  logic                 active_free_any;
  logic [1:0]           active_free_index;
  logic                 decide_active;
  logic                 decide_head;
  logic                 take_active;
  logic                 push_row;
  logic [2:0]           push_position;
  logic [SLOT_BITS-1:0] push_slot;
  logic [5:0]           push_pair;
  logic                 push_buffer;
  logic                 push_piece;
  logic                 push_first;
  logic [3:0]           push_lane;
  logic [1:0]           push_active;
  logic                 push;

  always_comb begin
    active_any = 1'b0;
    active_choice = 2'd0;
    active_free_any = 1'b0;
    active_free_index = 2'd0;
    for (int e = ACTIVE - 1; e >= 0; e--) begin
      if (active_candidate[e]) begin
        active_any = 1'b1;
        active_choice = 2'(e);
      end
      if (!active_valid[e]) begin
        active_free_any = 1'b1;
        active_free_index = 2'(e);
      end
    end
  end

  // The choice is registered and carried out in the next cycle, and no choice is made in a cycle
  // that carries one out. Between the two cycles only credits, queue room, holding slots, staging
  // arrivals and the context count can change, and each of them can only add to what was
  // eligible. A context popped in the choosing cycle already counts as free.
  assign decide_active = context_room & active_any & !push;
  assign decide_head = context_room & !active_any & head_ready & lane_found & (head_compressed | active_free_any) & !push;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      take_head <= 1'b0;
      take_active <= 1'b0;
    end else begin
      take_head <= decide_head;
      take_active <= decide_active;
    end
  end

  always_ff @(posedge core_clk) begin
    push_lane <= lane_pick;
    push_active <= active_choice;
    if (active_any) begin
      push_row <= active_row[active_choice];
      push_position <= active_position[active_choice];
      push_slot <= active_slot[active_choice];
      push_pair <= active_pair[active_choice];
      push_buffer <= active_buffer[active_choice];
      push_piece <= 1'b1;
      push_first <= 1'b0;
    end else begin
      push_row <= pick_row;
      push_position <= pick_position;
      push_slot <= free_slot[SLOT_BITS*pick_row +: SLOT_BITS];
      push_pair <= select_pointer[5:0];
      push_buffer <= head_info[8];
      push_piece <= !head_compressed;
      push_first <= 1'b1;
    end
  end

  // CARRY OUT
  assign push = take_active | take_head;
  assign allocate[0] = take_head & !push_row;
  assign allocate[1] = take_head & push_row;
  assign error_update[0] = take_active & !push_row;
  assign error_update[1] = take_active & push_row;
  assign tile_slot = push_slot;
  assign credit_take[0] = push & !push_row;
  assign credit_take[1] = push & push_row;
  assign lane_position = push_position;
  assign tile_low = head_info[7:0];
  assign tile_buffer = head_info[8];
  assign tile_error = pair_error[push_pair];

  // The lanes held by uncompressed tiles change only when a choice is carried out. Their mask is
  // registered, with the lane that an uncompressed tile takes added at once, so that the next
  // choice already sees it. A lane is released a cycle late.
  logic [LANES-1:0] lane_claimed;

  always_comb begin
    lane_claimed = '0;
    lane_claimed[POSITIONS * int'(push_row) + int'(push_position)] = take_head & push_piece;
  end

  always_ff @(posedge core_clk) begin
    lane_busy <= lane_taken | lane_claimed;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      select_pointer <= 7'd0;
      round_robin <= 4'd0;
      active_valid <= '0;
    end else begin
      if (take_head) begin
        select_pointer <= select_pointer + (push_piece ? 7'd8 : 7'd1);
        round_robin <= (push_lane == 4'(LANES - 1)) ? 4'd0 : push_lane + 4'd1;
        if (push_piece) begin
          active_valid[active_free_index] <= 1'b1;
        end
      end
      if (take_active & (active_piece[push_active] == 3'd7)) begin
        active_valid[push_active] <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_head & push_piece) begin
      active_row[active_free_index] <= push_row;
      active_position[active_free_index] <= push_position;
      active_slot[active_free_index] <= push_slot;
      active_pair[active_free_index] <= push_pair + 6'd1;
      active_piece[active_free_index] <= 3'd1;
      active_buffer[active_free_index] <= push_buffer;
    end
    if (take_active) begin
      active_pair[push_active] <= active_pair[push_active] + 6'd1;
      active_piece[push_active] <= active_piece[push_active] + 3'd1;
    end
  end

  // CONTEXTS
  // Two tiles or pieces are in flight between the staging read and the feed. Line 0 of the newer
  // one may be read while the older one still sends from line 1, as long as the older one is
  // done with line 0 by the time the read data lands.
  logic                 context_head;
  logic [1:0]           context_count;
  logic [5:0]           context_pair [2];
  logic                 context_row [2];
  logic [2:0]           context_position [2];
  logic                 context_piece [2];
  logic                 context_first [2];
  logic [1:0]           context_mode [2];
  logic [7:0]           context_meta_base [2];
  logic [1:0]           context_read;
  logic [1:0]           context_read_high;
  logic [1:0]           context_low;
  logic [1:0]           context_high;
  logic [2:0]           context_flits [2];
  logic [2:0]           context_meta [2];
  logic [2:0]           context_meta_words [2];

  logic                 older;
  logic                 newer;
  logic                 older_valid;
  logic                 newer_valid;
  logic                 push_index;

  assign older = context_head;
  assign newer = !context_head;
  assign older_valid = (context_count != 2'd0);
  assign newer_valid = (context_count == 2'd2);
  assign push_index = context_head ^ context_count[0];

  // EMISSION FROM THE OLDER CONTEXT
  logic       emit;
  logic [2:0] flit_count;
  logic [2:0] flit_index;
  logic [1:0] meta_now;
  logic [1:0] meta_context;
  logic [1:0] meta_room;
  logic       older_wants;
  logic       newer_wants;
  logic       older_meta;
  logic       newer_meta;
  logic [2:0] flits_after;
  logic [2:0] meta_after;
  logic       pop;

  assign flit_index = context_flits[older];
  assign flit_count = context_piece[older] ? 3'd3 : 3'd4;
  assign emit = older_valid
              & (flit_index != flit_count)
              & context_low[older]
              & ((flit_index == 3'd0) | context_high[older]);
  assign flits_after = flit_index + {2'd0, emit};

  // METADATA WRITERS
  // Each row has a writer of its own. Both contexts keep line 0 in their own image, so the newer
  // one writes as soon as its line 0 has landed and waits only for an older context of its row.
  // A row takes a write only while its queue of eight can hold it and the write already on its way.
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      meta_room[r] = (meta_backlog[4*r +: 4] + {3'd0, meta_write[r]}) < 4'd8;
    end
  end

  assign older_wants = older_valid & !context_piece[older] & context_low[older] & (context_meta[older] != context_meta_words[older])
                     & meta_room[context_row[older]];
  assign newer_wants = newer_valid & !context_piece[newer] & context_low[newer] & (context_meta[newer] != context_meta_words[newer])
                     & meta_room[context_row[newer]];
  assign older_meta = older_wants;
  assign newer_meta = newer_wants & !(older_wants & (context_row[older] == context_row[newer]));

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      meta_now[r] = (older_meta & (context_row[older] == 1'(r))) | (newer_meta & (context_row[newer] == 1'(r)));
      meta_context[r] = (older_meta & (context_row[older] == 1'(r))) ? older : newer;
    end
  end

  assign meta_after = context_meta[older] + {2'd0, older_meta};
  assign pop = older_valid & (flits_after == flit_count) & (context_piece[older] | (context_low[older] & (meta_after == context_meta_words[older])));
  assign context_room = (context_count != 2'd2) | pop;

  // STAGING READS
  logic       low_free_soon;
  logic       high_free_soon;
  logic       read_high;
  logic       read_context;

  // A flit leaves in every cycle that has its data, so a half of the slot image is known to be
  // free one cycle ahead and the next read can land in the cycle after its last use. Line 0 of a
  // tile goes to its own context's image and may land at once, but a piece also loads the middle
  // of the image that the older context's second flit sends.
  assign low_free_soon = !context_piece[newer] | (flits_after >= 3'd2) | ((flits_after == 3'd1) & context_high[older]);
  assign high_free_soon = (flits_after + 3'd1 >= flit_count) & context_high[older];

  // The entry to read comes from registers alone, and only the request itself waits for the
  // older context to free its half of the slot image. Staging takes its address from the
  // pending read, so the late request never reaches the SRAM pins.
  always_comb begin
    read_pending = 1'b0;
    read_request = 1'b0;
    read_high = 1'b0;
    read_context = older;
    if (older_valid & !context_read[older]) begin
      read_pending = 1'b1;
      read_request = 1'b1;
    end else if (older_valid & !context_read_high[older]) begin
      read_pending = 1'b1;
      read_request = 1'b1;
      read_high = 1'b1;
    end else if (newer_valid & !context_read_high[newer]) begin
      read_pending = 1'b1;
      read_request = context_read[newer] ? high_free_soon : low_free_soon;
      read_high = context_read[newer];
      read_context = newer;
    end
  end

  assign read_entry = {context_pair[read_context], read_high};
  assign consume_pair = read_grant & read_high;
  assign consume_index = context_pair[read_context];

  // READ DATA ARRIVAL
  logic arrival;
  logic arrival_high;
  logic arrival_context;
  logic arrival_piece;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      arrival <= 1'b0;
    end else begin
      arrival <= read_grant;
    end
  end

  always_ff @(posedge core_clk) begin
    arrival_high <= read_high;
    arrival_context <= read_context;
  end

  assign arrival_piece = context_piece[arrival_context];

  // CONTEXT STATE
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      context_head <= 1'b0;
      context_count <= 2'd0;
      context_read <= 2'b00;
      context_read_high <= 2'b00;
      context_low <= 2'b00;
      context_high <= 2'b00;
    end else begin
      context_head <= context_head ^ pop;
      context_count <= context_count + {1'b0, push} - {1'b0, pop};
      if (push) begin
        context_read[push_index] <= 1'b0;
        context_read_high[push_index] <= 1'b0;
        context_low[push_index] <= 1'b0;
        context_high[push_index] <= 1'b0;
      end
      if (read_grant) begin
        if (read_high) begin
          context_read_high[read_context] <= 1'b1;
        end else begin
          context_read[read_context] <= 1'b1;
        end
      end
      if (arrival) begin
        if (arrival_high) begin
          context_high[arrival_context] <= 1'b1;
        end else begin
          context_low[arrival_context] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (push) begin
      context_pair[push_index] <= push_pair;
      context_row[push_index] <= push_row;
      context_position[push_index] <= push_position;
      context_piece[push_index] <= push_piece;
      context_first[push_index] <= push_first;
      context_mode[push_index] <= slot_words[64*dest_owners[2*push_buffer +: 2] +: 2];
      context_meta_base[push_index] <= {push_slot, 2'b00} + 8'(push_slot);
      context_flits[push_index] <= 3'd0;
      context_meta[push_index] <= 3'd0;
    end
    if (older_valid) begin
      context_flits[older] <= flits_after;
      context_meta[older] <= meta_after;
    end
    if (newer_meta) begin
      context_meta[newer] <= context_meta[newer] + 3'd1;
    end
    if (arrival & !arrival_high) begin
      context_meta_words[arrival_context] <= {1'b0, read_data[321:320]} + 3'd2;
    end
  end

  // SLOT IMAGE
  // Bits of the 1,024-bit slot image that a load carries: planes and line 1 for a tile, 32
  // packed 24-bit samples for a piece. Bits 319:0 come from line 0 and are kept for each
  // context, since the metadata words are written from them. Bits 383:320 come from line 1 of
  // a tile but from line 0 of a piece, so they have a gate of their own.
  logic [1:0][319:0] image_low;
  logic [1:0][1:0]   count_low;
  logic [63:0]       image_middle;
  logic [447:0]      image_high;
  logic [1:0]        count_high;
  logic [383:0]      packed_samples;
  logic              middle_clk;
  logic              high_clk;
  logic              load_low;
  logic              load_middle;
  logic              load_high;

  for (genvar j = 0; j < 16; j++) begin : g_pack
    assign packed_samples[24*j +: 24] = read_data[32*j +: 24];
  end

  assign load_low = arrival & !arrival_high;
  assign load_high = arrival & arrival_high;
  assign load_middle = arrival & (arrival_high ^ arrival_piece);

  for (genvar c = 0; c < 2; c++) begin : g_image
    logic low_clk;

    dru_clock_gate u_low_gate (
      .clk         (core_clk),
      .enable      (load_low & (arrival_context == 1'(c))),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk) begin
      image_low[c] <= arrival_piece ? packed_samples[319:0] : read_data[319:0];
      count_low[c] <= read_data[321:320];
    end
  end

  dru_clock_gate u_middle_gate (
    .clk         (core_clk),
    .enable      (load_middle),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  dru_clock_gate u_high_gate (
    .clk         (core_clk),
    .enable      (load_high),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge middle_clk) begin
    image_middle <= arrival_piece ? packed_samples[383:320] : read_data[63:0];
  end

  always_ff @(posedge high_clk) begin
    image_high <= arrival_piece ? {64'd0, packed_samples} : read_data[511:64];
    count_high <= count_low[arrival_context];
  end

  // FLIT OUTPUT
  always_comb begin
    case (flit_index[1:0])
      2'd0: flit_data = image_low[older][255:0];
      2'd1: flit_data = {image_high[127:0], image_middle, image_low[older][319:256]};
      2'd2: flit_data = image_high[383:128];
      default: flit_data = {190'd0, count_high, image_high[447:384]};
    endcase
  end

  assign flit_valid[0] = emit & !context_row[older];
  assign flit_valid[1] = emit & context_row[older];
  assign flit_kind = {1'b0, context_piece[older]};
  assign flit_hop = {1'b0, context_position[older]};
  assign flit_first = context_first[older] & (flit_index == 3'd0);
  assign flit_last = (flits_after == flit_count);
  assign flit_mode = context_mode[older];

  // METADATA
  // A plane can only be kept when its number is below the plane count of the source, so only
  // the words that hold planes 0 to N-1 are written (two to five). The write is registered
  // here and reaches the SRAM a cycle after the choice, because the choice does not fit ahead
  // of the SRAM's setup in the rows. The packer reads the words only after the tile's closing
  // flits, long after that.
  for (genvar r = 0; r < 2; r++) begin : g_meta
    logic        meta_clk;
    logic [2:0]  word;
    logic [7:0]  next_address;
    logic [63:0] next_data;

    assign word = context_meta[meta_context[r]];
    assign next_address = context_meta_base[meta_context[r]] + {5'd0, word};

    always_comb begin
      case (word)
        3'd0: next_data = image_low[meta_context[r]][63:0];
        3'd1: next_data = image_low[meta_context[r]][127:64];
        3'd2: next_data = image_low[meta_context[r]][191:128];
        3'd3: next_data = image_low[meta_context[r]][255:192];
        default: next_data = image_low[meta_context[r]][319:256];
      endcase
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        meta_write[r] <= 1'b0;
      end else begin
        meta_write[r] <= meta_now[r];
      end
    end

    dru_clock_gate u_meta_gate (
      .clk         (core_clk),
      .enable      (meta_now[r]),
      .test_enable (scan_en),
      .gated_clk   (meta_clk)
    );

    always_ff @(posedge meta_clk) begin
      meta_address[8*r +: 8] <= next_address;
      meta_data[64*r +: 64] <= next_data;
    end
  end

  // INVARIANTS
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(push & (context_count == 2'd2)));
      assert (!(descriptor_write & |(pair_busy & pair_set)));
      assert (!(take_head & push_piece & !active_free_any));
      assert (!(take_head & lane_taken[POSITIONS * int'(push_row) + int'(push_position)]));
      assert (!(newer_meta & older_meta & (context_row[older] == context_row[newer])));
    end
  end

endmodule
