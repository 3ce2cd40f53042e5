// One lane row at the top: feed launch, return collect, holding and metadata SRAMs and the packer.
module dru_row #(
  parameter int POSITIONS = 6,
  parameter int SLOT_BITS = 5
) (
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [31:0]           cfg_dst_base,

  // DISPATCH
  input  logic                  allocate,
  input  logic                  error_update,
  input  logic [SLOT_BITS-1:0]  tile_slot,
  input  logic                  credit_take,
  input  logic [2:0]            lane_position,
  input  logic [7:0]            tile_low,
  input  logic                  tile_buffer,
  input  logic                  tile_error,
  output logic [POSITIONS-1:0]  lane_ready,
  output logic [POSITIONS-1:0]  credit_ok,
  output logic                  has_free,
  output logic [SLOT_BITS-1:0]  free_slot,

  input  logic                  flit_valid,
  input  logic [1:0]            flit_kind,
  input  logic [3:0]            flit_hop,
  input  logic                  flit_first,
  input  logic                  flit_last,
  input  logic [1:0]            flit_mode,

  input  logic                  meta_write,
  input  logic [7:0]            meta_address,
  input  logic [63:0]           meta_data,
  output logic [3:0]            meta_backlog,

  // FEED CHAIN TO POSITION 0
  output logic                  feed_valid,
  output logic [1:0]            feed_kind,
  output logic [3:0]            feed_hop,
  output logic                  feed_last,
  output logic                  feed_first,
  output logic [1:0]            feed_mode,

  // RETURN CHAIN FROM POSITION 0
  input  logic                  ret_valid,
  input  logic                  ret_kind,
  input  logic [2:0]            ret_index,
  input  logic [3:0]            ret_hop,
  input  logic                  ret_credit,
  input  logic [3:0]            ret_credit_hop,
  input  logic [255:0]          ret_data,

  // DESTINATION STATUS LINES
  input  logic [33:0]           dest_line,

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
  input  logic                  retire_ack,
  input  logic                  slot_release,
  input  logic [SLOT_BITS-1:0]  slot_release_index
);

  localparam int SLOTS = 4 * POSITIONS + 4;

  // RETURN STAGE
  logic         return_valid;
  logic         return_kind;
  logic [2:0]   return_index;
  logic [3:0]   return_hop;
  logic         return_credit;
  logic [3:0]   return_credit_hop;
  logic [255:0] return_data;
  logic [SLOT_BITS-1:0] return_slot;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_credit <= 1'b0;
    end else begin
      return_valid <= ret_valid;
      return_credit <= ret_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    return_kind <= ret_kind;
    return_index <= ret_index;
    return_hop <= ret_hop;
    return_credit_hop <= ret_credit_hop;
  end

  // The data is read only with return_valid, so it loads with a valid flit alone.
  logic return_data_clk;

  dru_clock_gate u_return_gate (
    .clk         (core_clk),
    .enable      (ret_valid),
    .test_enable (scan_en),
    .gated_clk   (return_data_clk)
  );

  always_ff @(posedge return_data_clk) begin
    return_data <= ret_data;
  end

  // CREDITS AND VALUE QUEUES
  // Each lane has a queue of the holding slots of its tiles in dispatch order. Value flits go to
  // the slot at its head, and flit 5 retires the entry into the grant queue. The head is looked
  // up as the flit enters the return stage, from the queue as it stands after this cycle's pop,
  // so the holding address starts from a register. A queue is never empty when a value flit
  // of its lane arrives, because the slot is queued before the tile's first feed flit leaves.
  logic [SLOT_BITS-1:0] queue_head [POSITIONS];
  logic [SLOT_BITS-1:0] queue_head_after [POSITIONS];
  logic                 value_flit;
  logic                 value_last;
  logic                 closing_flit;

  assign value_flit = return_valid & !return_kind;
  assign value_last = value_flit & (return_index == 3'd5);
  assign closing_flit = return_valid & return_kind;

  for (genvar h = 0; h < POSITIONS; h++) begin : g_lane
    logic [1:0]           credits;
    logic [SLOT_BITS-1:0] entries [4];
    logic [1:0]           read_pointer;
    logic [1:0]           write_pointer;
    logic [2:0]           count;
    logic                 push;
    logic                 pop;
    logic                 returned;
    logic                 taken;

    assign returned = return_credit & (return_credit_hop == h);
    assign taken = credit_take & (lane_position == h);
    assign push = allocate & (lane_position == h);
    assign pop = value_last & (return_hop == h);

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        credits <= 2'd2;
        read_pointer <= 2'd0;
        write_pointer <= 2'd0;
        count <= 3'd0;
      end else begin
        credits <= credits + {1'b0, returned} - {1'b0, taken};
        read_pointer <= read_pointer + {1'b0, pop};
        write_pointer <= write_pointer + {1'b0, push};
        count <= count + {2'd0, push} - {2'd0, pop};
      end
    end

    logic entries_clk;

    dru_clock_gate u_entries_gate (
      .clk         (core_clk),
      .enable      (push),
      .test_enable (scan_en),
      .gated_clk   (entries_clk)
    );

    always_ff @(posedge entries_clk) begin
      entries[write_pointer] <= tile_slot;
    end

    assign queue_head[h] = entries[read_pointer];
    assign queue_head_after[h] = pop ? entries[read_pointer + 2'd1] : entries[read_pointer];
    assign credit_ok[h] = (credits != 2'd0);
    assign lane_ready[h] = (credits != 2'd0) & (count != 3'd4);

    always_ff @(posedge core_clk) begin
      if (rst_n) begin
        assert (!(returned & !taken & (credits == 2'd2)));
        assert (!(taken & (credits == 2'd0)));
        assert (!(pop & (count == 3'd0)));
        assert (!(push & (count == 3'd4)));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    return_slot <= queue_head_after[ret_hop[2:0]];
  end

  // GRANT QUEUE
  // The head entry is kept in a register of its own, so the packer sees it without the read
  // pointer's select. It loads the entry behind the popped one, or the new entry when the queue
  // is empty after this cycle.
  logic [15:0][2:0]           grant_position;
  logic [15:0][SLOT_BITS-1:0] grant_slot;
  logic [3:0]           grant_read;
  logic [3:0]           grant_write;
  logic [4:0]           grant_count;
  logic                 grant_pop;
  logic                 grant_refill;
  logic [2:0]           head_position;
  logic [SLOT_BITS-1:0] head_slot;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      grant_read <= 4'd0;
      grant_write <= 4'd0;
      grant_count <= 5'd0;
    end else begin
      grant_read <= grant_read + {3'd0, grant_pop};
      grant_write <= grant_write + {3'd0, value_last};
      grant_count <= grant_count + {4'd0, value_last} - {4'd0, grant_pop};
    end
  end

  for (genvar e = 0; e < 16; e++) begin : g_grant
    logic                 entry_load;
    logic                 entry_clk;
    logic [2:0]           entry_position;
    logic [SLOT_BITS-1:0] entry_slot;

    assign entry_load = value_last & (grant_write == e);

    dru_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_position <= return_hop[2:0];
      entry_slot <= return_slot;
    end

    assign grant_position[e] = entry_position;
    assign grant_slot[e] = entry_slot;
  end

  assign grant_refill = (grant_count == 5'd0) | ((grant_count == 5'd1) & grant_pop);

  always_ff @(posedge core_clk) begin
    if (grant_refill) begin
      head_position <= return_hop[2:0];
      head_slot <= return_slot;
    end else if (grant_pop) begin
      head_position <= grant_position[grant_read + 4'd1];
      head_slot <= grant_slot[grant_read + 4'd1];
    end
  end

  // HOLDING SLOTS
  logic [SLOTS-1:0] free_mask;
  logic [SLOTS-1:0] allocate_mask;
  logic [SLOTS-1:0] release_mask;

  always_comb begin
    has_free = 1'b0;
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (free_mask[s]) begin
        has_free = 1'b1;
        free_slot = SLOT_BITS'(s);
      end
    end
    allocate_mask = '0;
    allocate_mask[tile_slot] = allocate;
    release_mask = '0;
    release_mask[slot_release_index] = slot_release;
  end

  logic free_clk;

  dru_clock_gate u_free_gate (
    .clk         (core_clk),
    .enable      (!rst_n | allocate | slot_release),
    .test_enable (scan_en),
    .gated_clk   (free_clk)
  );

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      free_mask <= '1;
    end else begin
      free_mask <= (free_mask & ~allocate_mask) | release_mask;
    end
  end

  // FEED LAUNCH
  // Load flits always take the launch register and a grant waits for a free cycle. Dispatch
  // can then count on every flit leaving as soon as its data is there.
  logic       grant_pending;
  logic [2:0] grant_pending_position;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      feed_valid <= 1'b0;
    end else begin
      feed_valid <= grant_pending | flit_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    feed_kind <= flit_valid ? flit_kind : 2'b10;
    feed_hop <= flit_valid ? flit_hop : {1'b0, grant_pending_position};
    feed_first <= flit_valid & flit_first;
    feed_last <= flit_valid & flit_last;
    feed_mode <= flit_valid ? flit_mode : 2'b00;
  end

  // HOLDING SRAM
  // Value writes always win, because the return chain cannot wait.
  logic                 hold_read;
  logic [7:0]           hold_read_address;
  logic                 hold_read_grant;
  logic [255:0]         hold_read_data;
  logic                 hold_write;
  logic [7:0]           hold_write_address;
  logic [7:0]           hold_address;

  assign hold_write = value_flit;
  assign hold_write_address = 8'({return_slot, 2'b00}) + 8'({return_slot, 1'b0}) + {5'd0, return_index};
  assign hold_address = hold_write ? hold_write_address : hold_read_address;
  assign hold_read_grant = hold_read & !hold_write;

  for (genvar k = 0; k < 2; k++) begin : g_holding
    dru_sram_256x128 u_holding (
      .clk   (core_clk),
      .ce    (hold_write | hold_read),
      .we    (hold_write),
      .addr  (hold_address),
      .wdata (return_data[128*k +: 128]),
      .rdata (hold_read_data[128*k +: 128])
    );
  end

  // METADATA SRAM
  // Packer reads go first, since the packer's plane assembly has no slack. A write that meets a
  // read waits in a queue of eight, and the dispatch sends a write only while the queue and the
  // write on its way leave an entry free.
  localparam int QUEUE = 8;

  logic        meta_read;
  logic [7:0]  meta_read_address;
  logic        meta_read_grant;
  logic [63:0] meta_read_data;
  logic [QUEUE-1:0][71:0] queue_entry;
  logic        queue_clk;
  logic        write_now;
  logic        write_queued;
  logic        dequeue;
  logic        enqueue;
  logic [7:0]  sram_write_address;
  logic [63:0] sram_write_data;

  assign meta_read_grant = meta_read;
  assign write_queued = (meta_backlog != 4'd0);
  assign write_now = !meta_read & (write_queued | meta_write);
  assign dequeue = write_now & write_queued;
  assign enqueue = meta_write & !(write_now & !write_queued);
  assign sram_write_address = write_queued ? queue_entry[0][71:64] : meta_address;
  assign sram_write_data = write_queued ? queue_entry[0][63:0] : meta_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      meta_backlog <= 4'd0;
    end else begin
      meta_backlog <= meta_backlog + {3'd0, enqueue} - {3'd0, dequeue};
    end
  end

  dru_clock_gate u_queue_gate (
    .clk         (core_clk),
    .enable      (enqueue | dequeue),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  // Entries move up by one on each write from the queue, and a new write lands behind the last.
  for (genvar k = 0; k < QUEUE; k++) begin : g_queue
    logic [71:0] behind;
    logic        landing;

    if (k == QUEUE - 1) begin : g_last
      assign behind = {meta_address, meta_data};
    end else begin : g_inner
      assign behind = queue_entry[k+1];
    end

    assign landing = enqueue & (meta_backlog == 4'(dequeue ? k + 1 : k));

    always_ff @(posedge queue_clk) begin
      queue_entry[k] <= landing ? {meta_address, meta_data} : dequeue ? behind : queue_entry[k];
    end
  end

  dru_sram_256x64 u_metadata (
    .clk   (core_clk),
    .ce    (write_now | meta_read),
    .we    (write_now),
    .addr  (meta_read ? meta_read_address : sram_write_address),
    .wdata (sram_write_data),
    .rdata (meta_read_data)
  );

  // The packer reads a tile's words long after its dispatch has written them.
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(enqueue & !dequeue & (meta_backlog == 4'(QUEUE))));
      for (int k = 0; k < QUEUE; k++) begin
        assert (!(meta_read & (meta_backlog > 4'(k)) & (queue_entry[k][71:64] == meta_read_address)));
      end
    end
  end

  // PACKER
  dru_packer #(
    .SLOTS     (SLOTS),
    .SLOT_BITS (SLOT_BITS)
  ) u_packer (
    .core_clk               (core_clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .cfg_dst_base           (cfg_dst_base),
    .waiting                (grant_count != 5'd0),
    .waiting_position       (head_position),
    .waiting_slot           (head_slot),
    .waiting_pop            (grant_pop),
    .grant_pending          (grant_pending),
    .grant_position         (grant_pending_position),
    .grant_launched         (!flit_valid),
    .closing_valid          (closing_flit),
    .closing_hop            (return_hop[2:0]),
    .closing_index          (return_index),
    .closing_data           (return_data),
    .allocate               (allocate),
    .allocate_slot          (tile_slot),
    .error_update           (error_update),
    .error_update_slot      (tile_slot),
    .tile_low               (tile_low),
    .tile_buffer            (tile_buffer),
    .tile_error             (tile_error),
    .dest_line              (dest_line),
    .hold_read              (hold_read),
    .hold_read_address      (hold_read_address),
    .hold_read_grant        (hold_read_grant),
    .hold_read_data         (hold_read_data),
    .meta_read              (meta_read),
    .meta_read_address      (meta_read_address),
    .meta_read_grant        (meta_read_grant),
    .meta_read_data         (meta_read_data),
    .write_request          (write_request),
    .write_address          (write_address),
    .write_data             (write_data),
    .write_last             (write_last),
    .write_taken            (write_taken),
    .write_accepted         (write_accepted),
    .retire_request         (retire_request),
    .retire_slot            (retire_slot),
    .retire_low             (retire_low),
    .retire_buffer          (retire_buffer),
    .retire_error           (retire_error),
    .retire_code            (retire_code),
    .retire_ack             (retire_ack)
  );

  // INVARIANTS
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(allocate & !free_mask[tile_slot]));
      assert (!(slot_release & free_mask[slot_release_index]));
      assert (!(value_last & (grant_count == 5'd16)));
      assert (!(value_flit & (return_slot != queue_head[return_hop[2:0]])));
      assert (!((grant_count != 5'd0) & (head_position != grant_position[grant_read])));
      assert (!((grant_count != 5'd0) & (head_slot != grant_slot[grant_read])));
    end
  end

endmodule
