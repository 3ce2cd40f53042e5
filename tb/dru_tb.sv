module dru_tb #(
  parameter int LANES = 10
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 4 * LANES + 13;
  localparam int RECORD_LIMIT = 8192;
  localparam int ERROR_LIMIT = 20;

  // The throughput target: max(72 / LANES, 5.1) cycles a tile
  function automatic int interval_limit(int tiles);
    return (72 * tiles / LANES > 51 * tiles / 10) ? 72 * tiles / LANES : 51 * tiles / 10;
  endfunction

  // LATENCY AND RATE BOUNDS
  // Edges from a command's last accepted line, or the cmd_done before it, to its own cmd_done
  localparam int DONE_LATENCY = 3;
  localparam int LANE_TILE_CYCLES = 64;

  // Every lane stays loaded in a stream of compressed sources. A tile whose output stays compressed
  // takes the lanes' 64 / LANES cycles or the metadata SRAMs' 5.1, whichever is longer, and a
  // fallback output takes 6.4 cycles. The extra tile time covers where the window's ends fall within
  // the lanes' tiles.
  function automatic int stream_limit(int tiles, int fallbacks);
    int kept;
    int lanes_bound;
    int metadata_bound;
    kept = tiles - fallbacks;
    lanes_bound = LANE_TILE_CYCLES * kept / LANES;
    metadata_bound = 51 * kept / 10;
    return ((lanes_bound > metadata_bound) ? lanes_bound : metadata_bound) + 64 * fallbacks / 10 + LANE_TILE_CYCLES;
  endfunction

  // A run of fallback outputs costs each row's holding SRAM 12 accesses a tile, which bounds the
  // interval at 6 cycles. The ends of the count take the stream bound's extra tile time.
  function automatic int fallback_limit(int tiles);
    return ((72 * tiles / LANES > 6 * tiles) ? 72 * tiles / LANES : 6 * tiles) + LANE_TILE_CYCLES;
  endfunction

  // RECORD KINDS
  // A record is one 584-bit word: kind [583:576], aux [575:544], address [543:512], data [511:0].
  localparam int HEADER = 8'h01;
  localparam int CONFIG = 8'h02;
  localparam int COMMAND = 8'h03;
  localparam int LINE = 8'h04;
  localparam int WRITE = 8'h05;
  localparam int TILE = 8'h06;
  localparam int STATUS = 8'h07;
  localparam int ECC = 8'h08;
  localparam int LATENCY = 8'h09;
  localparam int DROP = 8'h0A;
  localparam int REGISTER = 8'h0B;
  localparam int ISOLATED = 8'h0C;

  // LINE KINDS
  localparam int SOURCE_TILE = 0;
  localparam int SOURCE_STATUS = 1;
  localparam int DESTINATION_STATUS = 3;

  // REGISTER MAP
  localparam logic [11:0] ID_REGISTER = 12'h000;
  localparam logic [11:0] CONTROL_REGISTER = 12'h004;
  localparam logic [11:0] STATUS_REGISTER = 12'h008;
  localparam logic [11:0] SRC_BASE_REGISTER = 12'h010;
  localparam logic [11:0] SRC_STATUS_BASE_REGISTER = 12'h014;
  localparam logic [11:0] DST_BASE_REGISTER = 12'h018;
  localparam logic [11:0] DST_STATUS_BASE_REGISTER = 12'h01C;
  localparam logic [11:0] PITCH_REGISTER = 12'h020;
  localparam logic [11:0] ERRORS_REGISTER = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h4452_5501;
  localparam logic [31:0] STATUS_APPLIED = 32'h1;
  localparam logic [31:0] STATUS_BUSY = 32'h2;
  localparam logic [31:0] STATUS_CORE_IDLE = 32'h4;

  // COMMAND STATES
  localparam int WAITING = 0;
  localparam int IN_FLIGHT = 1;
  localparam int DONE = 2;
  localparam int ABANDONED = 3;
  localparam int LOST = 4;

  // DROP MOMENTS
  localparam int DROP_IDLE_START = 0;
  localparam int DROP_BUSY = 1;
  localparam int DROP_IDLE_END = 2;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  // L2 PORTS
  logic         l2_rreq_valid;
  logic         l2_rreq_ready = 1'b0;
  logic [31:0]  l2_rreq_addr;
  logic [7:0]   l2_rreq_tag;
  logic         l2_rret_valid = 1'b0;
  logic         l2_rret_ready;
  logic [7:0]   l2_rret_tag = '0;
  logic [511:0] l2_rret_data = '0;
  logic         l2_rret_error = 1'b0;
  logic         l2_wr_valid;
  logic         l2_wr_ready = 1'b0;
  logic [31:0]  l2_wr_addr;
  logic [511:0] l2_wr_data;

  // COMMAND PORT
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [63:0]  cmd_data = '0;
  logic         cmd_done;
  logic         cmd_done_error;

  // AHB PORT
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  // SCAN
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  // Netlists have no LANES parameter, so the design takes the bench's count only in compiles
  // that define LANES_FROM_BENCH. Elsewhere it runs at its default of 10 lanes.
`ifdef LANES_FROM_BENCH
  dru_top #(.LANES(LANES)) dut (.*);
`else
  dru_top dut (.*);

  initial begin
    if (LANES != 10)
      $fatal(1, "LANES %0d needs LANES_FROM_BENCH", LANES);
  end
`endif

  // RUN SETTINGS
  localparam int MODES_RATE_SEED = 1;  // latency draws of modes_rate unless +seed is given
  string test_name = "formats";
  int unsigned random_state = 32'h2545_f491;
  int seed = -1;
  int cycle_limit = 60000;
  int latency_min = 4;
  int latency_max = 40;
  int request_ready_percent = 100;
  int write_ready_percent = 100;
  bit write_pattern = 1'b0;
  int write_ready_period = 0;
  int write_stall_per_mille = 0;
  int request_stall_per_mille = 0;
  int command_gap_percent = 0;
  int error_count = 0;
  bit finished = 1'b0;

  // CASE CONTENTS
  logic [583:0] records [RECORD_LIMIT];
  logic [31:0]  config_src_base [4];
  logic [31:0]  config_src_status_base [4];
  logic [31:0]  config_dst_base [4];
  logic [31:0]  config_dst_status_base [4];
  logic [31:0]  config_pitch [4];
  logic [63:0]  command_word [$];
  int           command_phase [$];
  int           command_config [$];
  bit           command_error [$];
  int           command_first_tile [$];
  int           command_tile_count [$];
  int           command_state [$];
  longint       command_last_write [$];
  int           tile_command [$];
  logic [31:0]  tile_status_line [$];
  int           tile_position [$];
  logic [1:0]   tile_final_code [$];
  bit           tile_written [$];
  int           tile_line_count [$];
  logic [31:0]  tile_first_line [$];
  int           tile_lines_done [$];
  int           tile_next_on_line [$];
  longint       tile_done_cycle [$];
  int           status_head [bit [31:0]];
  int           status_tile [bit [39:0]];
  logic [511:0] memory [bit [31:0]];
  int           line_kind [bit [31:0]];
  int           line_tile [bit [31:0]];
  logic [511:0] expected_line [bit [31:0]];
  int           expected_line_tile [bit [31:0]];
  bit           line_done [bit [31:0]];
  logic [511:0] expected_status [bit [31:0]];
  bit           status_poisoned [bit [31:0]];
  logic [511:0] status_initial [bit [31:0]];
  bit           ecc_pending [bit [31:0]];
  int           latency_override [bit [31:0]];
  int           drop_tag [$];
  int           drop_moment [$];
  int           register_checkpoint [$];
  logic [11:0]  register_offset [$];
  logic [31:0]  register_value [$];
  logic [31:0]  register_mask [$];
  int           isolated_tile [$];
  int           isolated_extra [$];

  // CORE STATE
  longint       core_cycle = 0;
  longint       last_progress = 0;
  int           reset_state = 4;
  bit           commit_since_reset = 1'b0;
  bit           commit_unconfirmed = 1'b0;
  bit           commit_waiting = 1'b0;
  longint       commit_cycle = 0;
  int           applied_config = -1;
  int           inflight [$];
  int           offered_command = -1;
  int           commands_accepted = 0;
  int           commands_done = 0;
  longint       last_done_cycle = 0;
  int           tiles_completed = 0;
  int           reads_issued = 0;
  int           reads_dropped_at_reset = 0;
  bit           hold_writes = 1'b0;
  int           write_stall_left = 0;
  int           request_stall_left = 0;
  int           write_pattern_step = 0;
  bit           measuring = 1'b0;
  int           measured_tiles = 0;
  int           measured_fallbacks = 0;  // fallback outputs among the tiles after the first 96
  longint       measure_start = 0;
  longint       measure_end = 0;

  // L2 READ MODEL
  typedef struct packed {
    logic [7:0]   tag;
    logic         error;
    logic [31:0]  address;
    logic [63:0]  due;
    logic [511:0] data;
  } read_entry_t;

  read_entry_t pending_reads [$];
  read_entry_t presented;
  bit          return_presented = 1'b0;
  bit          presented_is_drop = 1'b0;
  bit          tag_outstanding [256];
  bit          drop_request = 1'b0;
  int          drop_request_tag = 0;
  int          drops_sent = 0;
  longint      line_return_cycle [bit [31:0]];

  // AHB STATE
  logic [31:0] ahb_captured = '0;
  bit          fabric_reset_seen = 1'b0;

  // SNAPSHOT AGE
  // The age allows two fabric cycles beyond the specified 24 for the read's own phases and for
  // the core's counters to follow the port events that the bench counts.
  localparam int SNAPSHOT_AGE = 24 + 2;
  localparam int HISTORY = 64;
  int          fabric_count = 0;
  int          tiles_history [HISTORY];
  int          done_history [HISTORY];

  // UTILITIES

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  function automatic int between(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // The simulator still runs the rest of the time step after $finish. Faults after it are kept quiet.
  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("%s: %0d core cycles, %0d commands done, %0d reads, %0d tiles written", test_name, core_cycle, commands_done,
             reads_issued, tiles_completed);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  task automatic fault(string message);
    if (finished)
      return;
    error_count++;
    $display("ERROR core cycle %0d: %s", core_cycle, message);
    if (error_count >= ERROR_LIMIT)
      finish_run();
  endtask

  function automatic logic [1:0] code_at(logic [511:0] line, int position);
    return line[2 * position +: 2];
  endfunction

  // CASE LOADING

  task automatic load_case(string name);
    string path;
    int count;
    int tile_count;

    path = {"tests/cases/top_", name, ".hex"};
    for (int i = 0; i < RECORD_LIMIT; i++)
      records[i] = '0;
    $readmemh(path, records);
    if (records[0][583:576] != 8'(HEADER)) begin
      fault({"cannot read ", path});
      finish_run();
    end
    count = int'(records[0][575:544]);
    tile_count = 0;

    for (int i = 1; i < count; i++) begin
      int kind;
      logic [31:0] aux;
      logic [31:0] address;
      logic [511:0] data;

      kind = int'(records[i][583:576]);
      aux = records[i][575:544];
      address = records[i][543:512];
      data = records[i][511:0];

      case (kind)
        CONFIG: begin
          config_src_base[aux] = data[31:0];
          config_src_status_base[aux] = data[63:32];
          config_dst_base[aux] = data[95:64];
          config_dst_status_base[aux] = data[127:96];
          config_pitch[aux] = data[159:128];
        end

        COMMAND: begin
          command_word.push_back(data[63:0]);
          command_phase.push_back(int'(aux[7:0]));
          command_config.push_back(int'(aux[15:8]));
          command_error.push_back(aux[16]);
          command_first_tile.push_back(-1);
          command_tile_count.push_back(0);
          command_state.push_back(WAITING);
          command_last_write.push_back(0);
        end

        LINE: begin
          memory[address] = data;
          line_kind[address] = int'(aux[7:0]);
          line_tile[address] = int'(aux[31:8]) - 1;
          if (aux[7:0] == 8'(DESTINATION_STATUS))
            status_initial[address] = data;
        end

        WRITE: begin
          expected_line[address] = data;
          expected_line_tile[address] = int'(aux);
        end

        TILE: begin
          int command;
          command = int'(aux);
          if (command_first_tile[command] < 0)
            command_first_tile[command] = tile_count;
          command_tile_count[command]++;
          tile_command.push_back(command);
          tile_status_line.push_back(address);
          tile_position.push_back(int'(data[7:0]));
          tile_final_code.push_back(data[9:8]);
          tile_written.push_back(data[10]);
          tile_line_count.push_back(int'(data[13:11]));
          tile_first_line.push_back(data[63:32]);
          tile_lines_done.push_back(0);
          tile_done_cycle.push_back(0);
          tile_next_on_line.push_back(status_head.exists(address) ? status_head[address] : -1);
          status_head[address] = tile_count;
          status_tile[{address, data[7:0]}] = tile_count;
          tile_count++;
        end

        STATUS: begin
          expected_status[address] = data;
          if (aux[0])
            status_poisoned[address] = 1'b1;
        end

        ECC: ecc_pending[address] = 1'b1;
        LATENCY: latency_override[address] = int'(aux);

        DROP: begin
          drop_tag.push_back(int'(aux[7:0]));
          drop_moment.push_back(int'(aux[15:8]));
        end

        REGISTER: begin
          register_checkpoint.push_back(int'(aux[15:12]));
          register_offset.push_back(aux[11:0]);
          register_value.push_back(data[31:0]);
          register_mask.push_back(data[63:32]);
        end

        ISOLATED: begin
          isolated_tile.push_back(int'(aux));
          isolated_extra.push_back(int'(data[31:0]));
        end

        default: fault($sformatf("record %0d has unknown kind %0d", i, kind));
      endcase
    end

    $display("case %s: %0d commands, %0d tiles, %0d memory lines", path, command_word.size(), tile_count, memory.size());
  endtask

  // A run with a second case checks the first in full, with the block idle, before it clears
  // the tables and loads the next.
  task automatic clear_case();
    command_word.delete();
    command_phase.delete();
    command_config.delete();
    command_error.delete();
    command_first_tile.delete();
    command_tile_count.delete();
    command_state.delete();
    command_last_write.delete();
    tile_command.delete();
    tile_status_line.delete();
    tile_position.delete();
    tile_final_code.delete();
    tile_written.delete();
    tile_line_count.delete();
    tile_first_line.delete();
    tile_lines_done.delete();
    tile_next_on_line.delete();
    tile_done_cycle.delete();
    status_head.delete();
    status_tile.delete();
    memory.delete();
    line_kind.delete();
    line_tile.delete();
    expected_line.delete();
    expected_line_tile.delete();
    line_done.delete();
    expected_status.delete();
    status_poisoned.delete();
    status_initial.delete();
    ecc_pending.delete();
    latency_override.delete();
    drop_tag.delete();
    drop_moment.delete();
    register_checkpoint.delete();
    register_offset.delete();
    register_value.delete();
    register_mask.delete();
    isolated_tile.delete();
    isolated_extra.delete();
    line_return_cycle.delete();
    drops_sent = 0;
  endtask

  // CLOCK GENERATION

  initial begin
    real period_ns;
    int period_ps;
    real high_ns;
    real low_ns;

    period_ns = 0.8889;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  // The fabric clock starts 314 ps in. Its edges then drift slowly across the core clock's phases.
  initial begin
    #0.314;
    forever begin
      fabric_clk = 1'b1;
      #1.0 fabric_clk = 1'b0;
      #1.0;
    end
  end

  // CORE CLOCK OBSERVER

  function automatic bit command_in_flight(int command);
    return command_state[command] == IN_FLIGHT;
  endfunction

  task automatic complete_tile_line(int tile);
    tile_lines_done[tile]++;
    if (tile_lines_done[tile] == tile_line_count[tile]) begin
      tile_done_cycle[tile] = core_cycle;
      tiles_completed++;
      if (measuring) begin
        measured_tiles++;
        if (measured_tiles == 96)
          measure_start = core_cycle;
        if (measured_tiles > 96 && tile_final_code[tile] == 2'd0)
          measured_fallbacks++;
        measure_end = core_cycle;
      end
    end
  endtask

  task automatic check_command_complete(int command);
    for (int t = command_first_tile[command]; t < command_first_tile[command] + command_tile_count[command]; t++) begin
      if (tile_written[t] && tile_lines_done[t] != tile_line_count[t])
        fault($sformatf("cmd_done of command %0d before tile line %08x was written", command, tile_first_line[t]));
      if (code_at(memory[tile_status_line[t]], tile_position[t]) != tile_final_code[t])
        fault($sformatf("cmd_done of command %0d before status line %08x held code %0d at %0d", command,
                        tile_status_line[t], tile_final_code[t], tile_position[t]));
    end
  endtask

  task automatic observe_done();
    int command;
    longint since;

    if (!cmd_done)
      return;
    last_progress = core_cycle;
    if (inflight.size() == 0) begin
      fault("cmd_done with no command outstanding");
      return;
    end
    command = inflight.pop_front();
    if (cmd_done_error !== command_error[command])
      fault($sformatf("command %0d done with cmd_done_error %b, expected %b", command, cmd_done_error, command_error[command]));
    check_command_complete(command);

    // A failed tile is retired without a write, so the bound holds for commands without errors
    since = (command_last_write[command] > last_done_cycle) ? command_last_write[command] : last_done_cycle;
    if (!command_error[command] && core_cycle - since > DONE_LATENCY)
      fault($sformatf("cmd_done of command %0d came %0d cycles after its last line or the previous cmd_done, more than %0d",
                      command, core_cycle - since, DONE_LATENCY));
    last_done_cycle = core_cycle;
    command_state[command] = DONE;
    commands_done++;
  endtask

  task automatic observe_command();
    if (!(cmd_valid && cmd_ready))
      return;
    last_progress = core_cycle;
    if (offered_command < 0) begin
      fault("command accepted while none was offered");
      return;
    end
    command_state[offered_command] = IN_FLIGHT;
    inflight.push_back(offered_command);
    commands_accepted++;
    offered_command = -1;
  endtask

  task automatic check_line_order(int tile);
    int command;
    logic [31:0] line;

    command = tile_command[tile];
    line = tile_status_line[tile];
    for (int other = status_head[line]; other >= 0; other = tile_next_on_line[other]) begin
      if (tile_command[other] < command && command_in_flight(tile_command[other]) &&
          code_at(memory[line], tile_position[other]) != tile_final_code[other])
        fault($sformatf("command %0d fetched tile line before command %0d wrote status line %08x", command,
                        tile_command[other], line));
    end
  endtask

  task automatic observe_request();
    read_entry_t entry;
    int expected_kind;
    int tag;

    if (!(l2_rreq_valid && l2_rreq_ready))
      return;
    last_progress = core_cycle;
    tag = int'(l2_rreq_tag);

    if (tag_outstanding[tag])
      fault($sformatf("read tag %0d issued again before its return", tag));
    if (tag < 128)
      expected_kind = SOURCE_TILE;
    else if (tag == 252)
      expected_kind = SOURCE_STATUS;
    else if (tag >= 254)
      expected_kind = DESTINATION_STATUS;
    else
      expected_kind = -1;

    if (!line_kind.exists(l2_rreq_addr))
      fault($sformatf("read of line %08x outside the image (tag %0d)", l2_rreq_addr, tag));
    else if (line_kind[l2_rreq_addr] != expected_kind)
      fault($sformatf("read of line %08x of kind %0d with tag %0d", l2_rreq_addr, line_kind[l2_rreq_addr], tag));
    else if (expected_kind == SOURCE_TILE) begin
      if (!command_in_flight(tile_command[line_tile[l2_rreq_addr]]))
        fault($sformatf("read of line %08x for command %0d that is not in progress", l2_rreq_addr,
                        tile_command[line_tile[l2_rreq_addr]]));
      check_line_order(line_tile[l2_rreq_addr]);
    end

    entry.tag = l2_rreq_tag;
    entry.address = l2_rreq_addr;
    entry.data = memory.exists(l2_rreq_addr) ? memory[l2_rreq_addr] : '0;
    entry.error = 1'b0;
    if (ecc_pending.exists(l2_rreq_addr) && ecc_pending[l2_rreq_addr]) begin
      ecc_pending[l2_rreq_addr] = 1'b0;
      entry.error = 1'b1;
      entry.data = entry.data ^ {16{32'h5a5a_a5a5}};
    end
    if (latency_override.exists(l2_rreq_addr))
      entry.due = 64'(core_cycle + latency_override[l2_rreq_addr]);
    else
      entry.due = 64'(core_cycle + between(latency_min, latency_max));
    pending_reads.push_back(entry);
    tag_outstanding[tag] = 1'b1;
    reads_issued++;
  endtask

  task automatic observe_return();
    if (!(l2_rret_valid && l2_rret_ready))
      return;
    last_progress = core_cycle;
    if (presented_is_drop)
      drops_sent++;
    else begin
      tag_outstanding[presented.tag] = 1'b0;
      line_return_cycle[presented.address] = core_cycle;
    end
    return_presented = 1'b0;
    presented_is_drop = 1'b0;
  endtask

  task automatic check_status_write(logic [31:0] address, logic [511:0] data);
    bit owned;

    owned = 1'b0;
    for (int position = 0; position < 256; position++) begin
      int tile;
      logic [1:0] old_code;
      logic [1:0] new_code;

      tile = status_tile.exists({address, 8'(position)}) ? status_tile[{address, 8'(position)}] : -1;
      if (tile >= 0 && command_in_flight(tile_command[tile])) begin
        owned = 1'b1;
        command_last_write[tile_command[tile]] = core_cycle;
      end
      old_code = code_at(memory[address], position);
      new_code = code_at(data, position);
      if (new_code != old_code) begin
        if (tile < 0)
          fault($sformatf("status line %08x changed the code of tile position %0d that no command owns", address, position));
        else if (!command_in_flight(tile_command[tile]))
          fault($sformatf("status line %08x changed position %0d of command %0d that is not in progress", address,
                          position, tile_command[tile]));
        else if (!tile_written[tile] || new_code != tile_final_code[tile])
          fault($sformatf("status line %08x position %0d set to %0d, expected %0d", address, position, new_code,
                          tile_final_code[tile]));
        else if (tile_lines_done[tile] != tile_line_count[tile])
          fault($sformatf("status line %08x position %0d written before the tile's lines", address, position));
      end
    end
    if (!owned)
      fault($sformatf("status line %08x written with no command of it in progress", address));
  endtask

  task automatic observe_write();
    if (!(l2_wr_valid && l2_wr_ready))
      return;
    last_progress = core_cycle;

    if (expected_line.exists(l2_wr_addr)) begin
      int tile;
      tile = expected_line_tile[l2_wr_addr];
      if (!command_in_flight(tile_command[tile]))
        fault($sformatf("write of line %08x for command %0d that is not in progress", l2_wr_addr, tile_command[tile]));
      command_last_write[tile_command[tile]] = core_cycle;
      if (l2_wr_data !== expected_line[l2_wr_addr])
        fault($sformatf("write of line %08x: data %0128x, expected %0128x", l2_wr_addr, l2_wr_data,
                        expected_line[l2_wr_addr]));
      else if (!line_done.exists(l2_wr_addr)) begin
        line_done[l2_wr_addr] = 1'b1;
        complete_tile_line(tile);
      end
    end else if (status_poisoned.exists(l2_wr_addr))
      fault($sformatf("status line %08x written back after it was read with an ECC error", l2_wr_addr));
    else if (expected_status.exists(l2_wr_addr))
      check_status_write(l2_wr_addr, l2_wr_data);
    else
      fault($sformatf("write of line %08x outside the expected destination", l2_wr_addr));

    memory[l2_wr_addr] = l2_wr_data;
  endtask

  task automatic enter_core_reset();
    if (reset_state != 0) begin
      if (cmd_valid && cmd_ready && offered_command >= 0) begin
        command_state[offered_command] = LOST;
        commands_accepted++;
        offered_command = -1;
      end
      while (inflight.size() != 0)
        command_state[inflight.pop_front()] = ABANDONED;
      reads_dropped_at_reset += pending_reads.size() + int'(return_presented && !presented_is_drop);

      // A commit whose application was not seen may still be applied after the reset
      commit_since_reset = commit_unconfirmed;
    end
    pending_reads.delete();
    for (int tag = 0; tag < 256; tag++)
      tag_outstanding[tag] = 1'b0;
    return_presented = 1'b0;
    presented_is_drop = 1'b0;
    reset_state = 0;
  endtask

  always @(posedge core_clk) begin
    core_cycle++;

    // Closed ports from the first low sample until E2
    if (reset_state <= 2 && (cmd_ready !== 1'b0 || l2_rret_ready !== 1'b0 || l2_rreq_valid !== 1'b0 ||
                             l2_wr_valid !== 1'b0 || cmd_done !== 1'b0))
      fault($sformatf("port open %0d edges after core reset: cmd_ready %b l2_rret_ready %b l2_rreq_valid %b l2_wr_valid %b cmd_done %b",
                      reset_state, cmd_ready, l2_rret_ready, l2_rreq_valid, l2_wr_valid, cmd_done));
    if (reset_state == 3 && l2_rret_ready !== 1'b1)
      fault("l2_rret_ready low out of reset");

    if (!core_rst_n)
      enter_core_reset();
    else begin
      observe_done();
      if (cmd_ready === 1'b1 && !commit_since_reset)
        fault("cmd_ready with no configuration committed since the core reset");
      if (cmd_ready === 1'b1 && inflight.size() >= 4)
        fault("cmd_ready with four commands in progress");
      // A commit takes some cycles to cross into the core. This check starts 32 cycles after it.
      if (cmd_ready === 1'b1 && commit_waiting && core_cycle > commit_cycle + 32 && inflight.size() != 0)
        fault("cmd_ready while a commit waits for commands in progress");

      observe_command();
      observe_request();
      observe_return();
      observe_write();

      if (reset_state < 3)
        reset_state++;
    end

    if (core_cycle > cycle_limit) begin
      fault("watchdog: cycle limit reached");
      finish_run();
    end
    if ((inflight.size() != 0 || pending_reads.size() != 0) && core_cycle > last_progress + 4000) begin
      fault("watchdog: no transfer for 4000 cycles");
      finish_run();
    end
  end

  // L2 DRIVER

  always @(negedge core_clk) begin
    if (!return_presented && reset_state == 3) begin
      if (drop_request) begin
        presented = '0;
        presented.tag = 8'(drop_request_tag);
        presented.data = {16{32'hdead_0bad}};
        presented_is_drop = 1'b1;
        return_presented = 1'b1;
        drop_request = 1'b0;
      end else begin
        int ready [$];
        ready.delete();
        for (int i = 0; i < pending_reads.size(); i++)
          if (pending_reads[i].due <= 64'(core_cycle))
            ready.push_back(i);
        if (ready.size() != 0) begin
          int pick;
          pick = ready[between(0, ready.size() - 1)];
          presented = pending_reads[pick];
          pending_reads.delete(pick);
          return_presented = 1'b1;
        end
      end
    end
    l2_rret_valid = return_presented;
    l2_rret_tag = presented.tag;
    l2_rret_data = presented.data;
    l2_rret_error = presented.error;

    // Long stalls now and then fill the queues behind each port
    if (write_stall_left == 0 && int'(next_random() % 1000) < write_stall_per_mille)
      write_stall_left = between(50, 400);
    if (request_stall_left == 0 && int'(next_random() % 1000) < request_stall_per_mille)
      request_stall_left = between(20, 200);

    l2_rreq_ready = request_stall_left == 0 && chance(request_ready_percent);
    if (request_stall_left != 0)
      request_stall_left--;
    if (hold_writes || write_stall_left != 0) begin
      l2_wr_ready = 1'b0;
      if (write_stall_left != 0)
        write_stall_left--;
    end
    else if (write_pattern) begin
      l2_wr_ready = write_pattern_step != 2;
      write_pattern_step = (write_pattern_step + 1) % 3;
    end else if (write_ready_period != 0) begin
      l2_wr_ready = write_pattern_step == 0;
      write_pattern_step = (write_pattern_step + 1) % write_ready_period;
    end else
      l2_wr_ready = chance(write_ready_percent);
  end

  // SNAPSHOT HISTORY

  always @(posedge fabric_clk) begin
    fabric_count++;
    tiles_history[fabric_count % HISTORY] = tiles_completed;
    done_history[fabric_count % HISTORY] = commands_done;
  end

  // Count that a read starting now must show at least, from the snapshot age before its data phase
  function automatic int counts_before(bit commands);
    int slot;
    if (fabric_count <= SNAPSHOT_AGE)
      return 0;
    slot = (fabric_count + 2 - SNAPSHOT_AGE) % HISTORY;
    return commands ? done_history[slot] : tiles_history[slot];
  endfunction

  // AHB MASTER

  always @(posedge fabric_clk) begin
    ahb_captured <= ahb_hrdata;
    if (fabric_reset_seen && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fault("ahb_hreadyout low or ahb_hresp set");
    if (!fabric_rst_n)
      fabric_reset_seen <= 1'b1;
  end

  // Every AHB task starts just after a falling fabric edge and returns just after one. A caller
  // can then release the fabric reset and start an access at the same moment.
  task automatic ahb_write(logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'b010);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b1;
    ahb_hsize = size;
    @(negedge fabric_clk);

    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    @(negedge fabric_clk);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, input logic [2:0] size = 3'b010);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    ahb_hsize = size;
    @(negedge fabric_clk);

    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(negedge fabric_clk);
    data = ahb_captured;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] field_mask = '1);
    logic [31:0] value;
    ahb_read(address, value);
    if ((value & field_mask) !== (expected & field_mask))
      fault($sformatf("register %03x reads %08x, expected %08x under mask %08x", address, value, expected, field_mask));
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(negedge fabric_clk);
  endtask

  task automatic write_surfaces(int set);
    ahb_write(SRC_BASE_REGISTER, config_src_base[set]);
    ahb_write(SRC_STATUS_BASE_REGISTER, config_src_status_base[set]);
    ahb_write(DST_BASE_REGISTER, config_dst_base[set]);
    ahb_write(DST_STATUS_BASE_REGISTER, config_dst_status_base[set]);
    ahb_write(PITCH_REGISTER, config_pitch[set]);

    expect_register(SRC_BASE_REGISTER, config_src_base[set]);
    expect_register(SRC_STATUS_BASE_REGISTER, config_src_status_base[set]);
    expect_register(DST_BASE_REGISTER, config_dst_base[set]);
    expect_register(DST_STATUS_BASE_REGISTER, config_dst_status_base[set]);
    expect_register(PITCH_REGISTER, config_pitch[set], 32'hfff);
  endtask

  task automatic commit();
    ahb_write(CONTROL_REGISTER, 32'h1);
    commit_since_reset = 1'b1;
    commit_unconfirmed = 1'b1;
  endtask

  task automatic wait_applied();
    logic [31:0] value;
    for (int poll = 0; poll < 3000; poll++) begin
      ahb_read(STATUS_REGISTER, value);
      if (value[0]) begin
        commit_unconfirmed = 1'b0;
        return;
      end
    end
    fault("STATUS.APPLIED never set after the commit");
    finish_run();
  endtask

  task automatic configure(int set);
    write_surfaces(set);
    commit();
    wait_applied();
    applied_config = set;
  endtask

  // Register values are a snapshot up to 24 fabric cycles old. Reads wait 40 cycles after the core settles.
  task automatic check_registers(int checkpoint);
    fabric_cycles(40);
    for (int i = 0; i < register_offset.size(); i++)
      if (register_checkpoint[i] == checkpoint)
        expect_register(register_offset[i], register_value[i], register_mask[i]);
    if (checkpoint == 0)
      expect_register(STATUS_REGISTER, STATUS_APPLIED | STATUS_CORE_IDLE);
  endtask

  // COMMAND DRIVER

  // Called just after a falling core edge. The command is offered from that moment, which lets
  // it wait at the port while the core leaves reset.
  task automatic send_phase(int phase);
    for (int command = 0; command < command_word.size(); command++) begin
      if (command_phase[command] != phase)
        continue;
      if (command_config[command] != applied_config)
        fault($sformatf("command %0d needs configuration %0d, %0d is applied", command, command_config[command], applied_config));
      while (chance(command_gap_percent)) begin
        cmd_valid = 1'b0;
        @(negedge core_clk);
      end
      cmd_data = command_word[command];
      cmd_valid = 1'b1;
      offered_command = command;
      while (offered_command >= 0)
        @(negedge core_clk);
    end
    cmd_valid = 1'b0;
  endtask

  function automatic int phase_commands(int phase);
    int count;
    count = 0;
    foreach (command_phase[c])
      if (command_phase[c] == phase)
        count++;
    return count;
  endfunction

  function automatic int phase_done(int phase);
    int count;
    count = 0;
    foreach (command_phase[c])
      if (command_phase[c] == phase && command_state[c] >= DONE)
        count++;
    return count;
  endfunction

  task automatic wait_until_idle();
    while (inflight.size() != 0 || offered_command >= 0 || pending_reads.size() != 0 || return_presented)
      @(negedge core_clk);
  endtask

  task automatic inject_drops(int moment);
    foreach (drop_tag[i]) begin
      if (drop_moment[i] != moment)
        continue;
      drop_request_tag = drop_tag[i];
      drop_request = 1'b1;
      while (drop_request || return_presented)
        @(negedge core_clk);
    end
  endtask

  // START-UP

  // The design's own assertions judge nothing until the first reset has
  // acted: gate-level runs start every flop, the reset stages included, at
  // random, and a lane's checks fired at time 0 on that state.
  initial begin
    $assertoff;
    wait (core_rst_n === 1'b1 && fabric_rst_n === 1'b1);
    $asserton;
  end

  task automatic start_up();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (8) @(negedge core_clk);
    @(negedge fabric_clk);
  endtask

  // TESTS

  // Counters are a snapshot. A read may lag the bench's own count but never leads it or goes back,
  // and it never shows a count older than the snapshot age.
  task automatic monitor_counters();
    logic [31:0] tiles;
    logic [31:0] done;
    logic [31:0] last_tiles;
    logic [31:0] last_done;
    int oldest_tiles;
    int oldest_done;

    last_tiles = '0;
    last_done = '0;
    while (commands_done < command_word.size()) begin
      fabric_cycles(between(10, 60));
      oldest_tiles = counts_before(1'b0);
      ahb_read(12'h040, tiles);
      oldest_done = counts_before(1'b1);
      ahb_read(12'h044, done);
      if (tiles > 32'(tiles_completed) || tiles < last_tiles)
        fault($sformatf("TILES_DONE reads %0d after %0d, with %0d tiles written", tiles, last_tiles, tiles_completed));
      if (done[15:0] > 16'(commands_done) || done[15:0] < last_done[15:0])
        fault($sformatf("LAST_DONE count reads %0d after %0d, with %0d commands done", done[15:0], last_done[15:0], commands_done));
      if (tiles < 32'(oldest_tiles))
        fault($sformatf("TILES_DONE reads %0d, though %0d tiles were written %0d fabric cycles earlier", tiles, oldest_tiles,
                        SNAPSHOT_AGE));
      if (done[15:0] < 16'(oldest_done))
        fault($sformatf("LAST_DONE count reads %0d, though %0d commands were done %0d fabric cycles earlier", done[15:0],
                        oldest_done, SNAPSHOT_AGE));
      last_tiles = tiles;
      last_done = done;
    end
  endtask

  task automatic run_traffic();
    configure(0);
    @(negedge core_clk);
    fork
      send_phase(0);
      if (test_name == "random")
        monitor_counters();
    join
    wait_until_idle();
    check_registers(0);
  endtask

  task automatic run_ecc();
    configure(0);
    @(negedge core_clk);
    inject_drops(DROP_IDLE_START);
    fork
      send_phase(0);
      begin
        while (pending_reads.size() == 0)
          @(negedge core_clk);
        inject_drops(DROP_BUSY);
      end
    join
    wait_until_idle();

    // One phase each for the status line errors, with the registers read after it
    for (int phase = 1; phase_commands(phase) != 0; phase++) begin
      send_phase(phase);
      wait_until_idle();
      check_registers(phase);
    end

    inject_drops(DROP_IDLE_END);
    wait_until_idle();
    check_registers(0);
  endtask

  // The second case starts from a core reset, so its counters and error flags are its own. The
  // write port is held off until the lanes and the packers are full, and then opens one cycle
  // in eight, so failing tiles are retired while good tiles before them still wait at the port.
  task automatic run_ecc_backlog();
    final_checks();
    pulse_core_reset(4);
    clear_case();
    load_case("ecc_backlog");
    @(negedge fabric_clk);
    configure(0);
    @(negedge core_clk);
    fork
      send_phase(0);
      begin
        while (l2_wr_valid !== 1'b1)
          @(negedge core_clk);
        hold_writes = 1'b1;
        repeat (600) @(negedge core_clk);
        hold_writes = 1'b0;
        write_ready_period = 8;
      end
    join
    wait_until_idle();
    write_ready_period = 0;

    send_phase(1);
    wait_until_idle();
    check_registers(0);
  endtask

  // The third case starts from a core reset as well. Its uncompressed sources fail past their
  // first pair while good tiles of the other row hold the same slot numbers, so an error that
  // reaches the wrong row's tile table shows as a good tile that is not written.
  task automatic run_ecc_pieces();
    final_checks();
    pulse_core_reset(4);
    clear_case();
    load_case("ecc_pieces");
    @(negedge fabric_clk);
    configure(0);
    @(negedge core_clk);
    send_phase(0);
    wait_until_idle();
    send_phase(1);
    wait_until_idle();
    check_registers(0);
  endtask

  task automatic run_core_reset();
    configure(0);
    @(negedge core_clk);
    fork
      send_phase(0);
    join_none
    while (commands_accepted < phase_commands(0) || tiles_completed < 12 || pending_reads.size() < 4)
      @(negedge core_clk);

    core_rst_n = 1'b0;
    repeat (6) @(negedge core_clk);
    core_rst_n = 1'b1;
    fork
      send_phase(1);
      begin
        @(negedge fabric_clk);
        commit();
        expect_register(SRC_BASE_REGISTER, config_src_base[0]);
        wait_applied();
      end
    join
    wait_until_idle();
    if (reads_dropped_at_reset == 0)
      fault("no read was outstanding at the core reset");
    check_registers(1);

    commit_resets();
    held_commit_reset();
    wait_until_idle();
    check_registers(0);
  endtask

  task automatic wait_command_ready(bit level, string moment);
    for (int cycle = 0; cycle < 400; cycle++) begin
      if (cmd_ready === level)
        return;
      @(negedge core_clk);
    end
    fault($sformatf("cmd_ready not %b within 400 cycles %s", level, moment));
  endtask

  task automatic pulse_core_reset(int cycles);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_not_busy();
    logic [31:0] value;
    for (int poll = 0; poll < 200; poll++) begin
      ahb_read(STATUS_REGISTER, value);
      if (!value[1])
        return;
    end
    fault("STATUS.BUSY still set 200 reads after a core reset");
  endtask

  // Core resets at points of a commit's handshake, with the core idle. A set committed during
  // the reset must be applied after it, and a set whose application was seen must not be
  // applied again. Before that is seen the outcome is open, and the bench commits again.
  task automatic commit_resets();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    @(negedge fabric_clk);
    commit();
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_command_ready(1'b1, "after a commit written during a core reset");
    @(negedge fabric_clk);
    wait_applied();

    // Application seen, then a reset 0 to 2 cycles later, with the commit at each fabric phase
    for (int point = 0; point < 12; point++) begin
      fabric_cycles(point % 4);
      fork
        commit();
        begin
          wait_command_ready(1'b0, "after a commit");
          wait_command_ready(1'b1, "after a commit was taken");
        end
      join
      commit_unconfirmed = 1'b0;
      repeat (point / 4) @(negedge core_clk);
      pulse_core_reset(4);
      repeat (200) @(negedge core_clk);
      @(negedge fabric_clk);
      wait_not_busy();
      commit();
      wait_command_ready(1'b1, "after a commit following a core reset");
      @(negedge fabric_clk);
      wait_applied();
    end

    // Reset soon after the commit write, before the application can be seen
    for (int point = 0; point < 4; point++) begin
      fabric_cycles(point);
      commit();
      repeat (point) @(negedge core_clk);
      pulse_core_reset(4);
      repeat (200) @(negedge core_clk);
      @(negedge fabric_clk);
      if (cmd_ready !== 1'b1) begin
        wait_not_busy();
        commit();
        wait_command_ready(1'b1, "after a commit following a core reset");
        @(negedge fabric_clk);
      end
      wait_applied();
    end
  endtask

  // A set committed while commands are in flight waits for them. A core reset then abandons
  // the commands, and the set must be applied after it without another commit.
  task automatic held_commit_reset();
    fork
      send_phase(2);
    join_none
    while (commands_accepted < phase_commands(0) + phase_commands(1) + phase_commands(2) || pending_reads.size() < 4)
      @(negedge core_clk);
    @(negedge fabric_clk);
    write_surfaces(1);
    commit();
    repeat (40) @(negedge core_clk);
    if (inflight.size() == 0)
      fault("core_reset: no command in flight at the reset during the commit");
    pulse_core_reset(4);
    wait_command_ready(1'b1, "after a core reset with a commit waiting");
    @(negedge fabric_clk);
    wait_applied();
    applied_config = 1;
    send_phase(3);
  endtask

  // Tiles are written during a long fabric reset, so the first snapshot after it must hold a
  // count from after the reset. Reads start in the first cycle and come every other cycle. Up to
  // the fifth cycle a read may still give 0.
  task automatic long_fabric_reset();
    int tiles_before;
    int oldest;
    logic [31:0] tiles;

    tiles_before = tiles_completed;
    fabric_rst_n = 1'b0;
    fabric_cycles(64);
    if (counts_before(1'b0) <= tiles_before)
      fault("fabric_reset: no tile written early in the long fabric reset");
    fabric_rst_n = 1'b1;

    for (int cycle = 0; cycle < 10; cycle += 2) begin
      oldest = counts_before(1'b0);
      ahb_read(12'h040, tiles);
      if (tiles == 0 && cycle <= 4)
        continue;
      if (tiles > 32'(tiles_completed) || tiles < 32'(oldest))
        fault($sformatf("TILES_DONE reads %0d in cycle %0d after a fabric reset, with %0d tiles written by %0d cycles before",
                        tiles, cycle, oldest, SNAPSHOT_AGE));
    end
  endtask

  task automatic run_fabric_reset();
    configure(0);
    @(negedge core_clk);
    fork
      send_phase(0);
    join_none
    while (commands_accepted < phase_commands(0) || tiles_completed < 8)
      @(negedge core_clk);

    // Fabric reset in traffic, with writes that it must ignore
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    ahb_write(SRC_BASE_REGISTER, 32'hdead_beef);
    ahb_write(CONTROL_REGISTER, 32'h1);
    fabric_cycles(1);
    fabric_rst_n = 1'b1;
    expect_register(SRC_BASE_REGISTER, 32'h0);
    expect_register(ID_REGISTER, ID_VALUE);
    expect_register(PITCH_REGISTER, 32'h0);
    fabric_cycles(40);
    expect_register(STATUS_REGISTER, STATUS_APPLIED, STATUS_APPLIED | STATUS_BUSY);
    long_fabric_reset();

    // Fabric reset while a commit waits
    write_surfaces(1);
    if (phase_done(0) == phase_commands(0))
      fault("fabric_reset: traffic ended before the commit");
    commit();
    fabric_cycles(8);
    if (phase_done(0) == phase_commands(0))
      fault("fabric_reset: traffic ended before the reset during the commit");
    fabric_rst_n = 1'b0;
    fabric_cycles(6);
    fabric_rst_n = 1'b1;
    expect_register(DST_BASE_REGISTER, 32'h0);

    while (phase_done(0) != phase_commands(0))
      @(negedge core_clk);
    @(negedge fabric_clk);
    configure(1);
    @(negedge core_clk);
    send_phase(1);
    wait_until_idle();
    check_registers(0);
  endtask

  task automatic check_register_access();
    logic [31:0] value;

    ahb_read(ID_REGISTER, value, 3'b001);
    if (value !== ID_VALUE)
      fault($sformatf("halfword read of ID gives %08x", value));
    expect_register(ID_REGISTER, ID_VALUE);
    ahb_write(ID_REGISTER, 32'h0);
    expect_register(ID_REGISTER, ID_VALUE);
    ahb_write(STATUS_REGISTER, 32'hffff_ffff);
    expect_register(STATUS_REGISTER, 32'h0, STATUS_APPLIED | STATUS_BUSY);
    expect_register(12'h00c, 32'h0);
    expect_register(12'h024, 32'h0);
    expect_register(12'h100, 32'h0);
    expect_register(12'hffc, 32'h0);
    ahb_write(12'h100, 32'h1234_5678);
    expect_register(12'h100, 32'h0);
    ahb_write(SRC_BASE_REGISTER, 32'h8765_4321, 3'b000);
    expect_register(SRC_BASE_REGISTER, 32'h8765_4321);
    ahb_write(ERRORS_REGISTER, 32'hf);
    expect_register(ERRORS_REGISTER, 32'h0);
  endtask

  task automatic run_config();
    check_register_access();
    configure(0);
    @(negedge core_clk);
    fork
      send_phase(0);
    join_none
    while (commands_accepted < phase_commands(0) || command_state[0] != DONE)
      @(negedge core_clk);
    @(negedge fabric_clk);
    check_registers(1);

    write_surfaces(1);
    if (inflight.size() == 0)
      fault("config: no command in progress at the commit");
    commit_cycle = core_cycle;
    commit_waiting = 1'b1;
    commit();
    fabric_cycles(4);
    expect_register(STATUS_REGISTER, STATUS_BUSY, STATUS_APPLIED | STATUS_BUSY);
    commit();
    expect_register(STATUS_REGISTER, STATUS_BUSY, STATUS_APPLIED | STATUS_BUSY);
    wait_applied();
    if (phase_done(0) != phase_commands(0))
      fault("config: STATUS.APPLIED set before the earlier commands completed");
    commit_waiting = 1'b0;
    applied_config = 1;

    @(negedge core_clk);
    send_phase(1);
    wait_until_idle();
    check_registers(0);
  endtask

  function automatic longint source_returned(int tile, bit latest);
    longint cycle;
    cycle = latest ? 0 : 64'h7fff_ffff_ffff_ffff;
    foreach (line_tile[address])
      if (line_tile[address] == tile && line_kind[address] == SOURCE_TILE) begin
        if (!line_return_cycle.exists(address))
          return -1;
        if (latest ? line_return_cycle[address] > cycle : line_return_cycle[address] < cycle)
          cycle = line_return_cycle[address];
      end
    return cycle;
  endfunction

  function automatic int phase_first_command(int phase);
    foreach (command_phase[c])
      if (command_phase[c] == phase)
        return c;
    return -1;
  endfunction

  // Between commands the block does not own the destination status line, so another agent
  // may change a code there. The next command that writes the line must keep it.
  task automatic touch_status_line(int tile);
    logic [31:0] line;
    int position;

    line = tile_status_line[tile];
    position = 0;
    while (status_tile.exists({line, 8'(position)}))
      position++;
    memory[line][2 * position +: 2] = ~memory[line][2 * position +: 2];
    status_initial[line][2 * position +: 2] = memory[line][2 * position +: 2];
    expected_status[line][2 * position +: 2] = memory[line][2 * position +: 2];
  endtask

  // Isolated tiles follow the lane order from A0 after the reset. Each tile's latency, from its
  // later source line to its last destination line, exceeds the first one's by the model's
  // figure for its lane.
  task automatic check_isolated();
    longint reference;
    longint latency;
    string text;

    reference = 0;
    text = "";
    foreach (isolated_tile[i]) begin
      latency = tile_done_cycle[isolated_tile[i]] - source_returned(isolated_tile[i], 1'b1);
      if (i == 0)
        reference = latency - isolated_extra[0];
      if (latency - reference != isolated_extra[i])
        fault($sformatf("isolated tile %0d took %0d cycles, expected %0d for its lane", i, latency, reference + isolated_extra[i]));
      text = {text, $sformatf(" %0d", latency)};
    end
    $display("order: isolated tile latencies%s", text);
  endtask

  // The slow tile's lines come back about 900 cycles after their request, and the later
  // command's data must arrive before them. Writing it early is allowed but not required.
  task automatic run_order();
    int slow_tile;
    int fast_tile;

    configure(0);
    @(negedge core_clk);
    send_phase(0);
    wait_until_idle();
    if (isolated_tile.size() == 0)
      fault("order: no isolated tiles in the case");
    check_isolated();

    send_phase(1);
    wait_until_idle();

    slow_tile = command_first_tile[0] + command_tile_count[0] - 1;
    fast_tile = command_first_tile[1];
    if (source_returned(fast_tile, 1'b1) < 0 || source_returned(fast_tile, 1'b1) >= source_returned(slow_tile, 1'b0))
      fault("order: the later command's data did not return before the slow tile's");
    $display("order: slow tile returned at cycle %0d and written at %0d, later command returned at %0d and written at %0d",
             source_returned(slow_tile, 1'b0), tile_done_cycle[slow_tile], source_returned(fast_tile, 1'b1),
             tile_done_cycle[fast_tile]);

    touch_status_line(command_first_tile[phase_first_command(2)]);
    send_phase(2);
    wait_until_idle();
    check_registers(0);
  endtask

  // Tiles are counted from the start of the run. The first 96 cover the stall period and the
  // start of the stream.
  task automatic run_workload();
    configure(0);
    @(negedge core_clk);
    measuring = 1'b1;

    // Write port held off until every lane is blocked at a tile end
    fork
      send_phase(0);
      begin
        while (l2_wr_valid !== 1'b1)
          @(negedge core_clk);
        hold_writes = 1'b1;
        repeat (800) @(negedge core_clk);
        hold_writes = 1'b0;
      end
    join
    wait_until_idle();

    // Steady stream
    send_phase(1);
    wait_until_idle();
    if (measured_tiles <= 96)
      fault("workload: too few tiles for the steady-state window");
    $display("FIGURE workload_cycles %0d", measure_end - measure_start);
    $display("FIGURE workload_tiles %0d", measured_tiles - 96);
    // The target interval is max(72 / LANES, 5.1) cycles a tile.
    if (measure_end - measure_start > interval_limit(measured_tiles - 96))
      fault($sformatf("workload: %0d cycles for %0d tiles, more than max(72 / %0d, 5.1) cycles a tile", measure_end - measure_start,
                      measured_tiles - 96, LANES));
    if (measure_end - measure_start > stream_limit(measured_tiles - 96, measured_fallbacks))
      fault($sformatf("workload: %0d cycles for %0d tiles (%0d falling back), more than the %0d that %0d loaded lanes take",
                      measure_end - measure_start, measured_tiles - 96, measured_fallbacks,
                      stream_limit(measured_tiles - 96, measured_fallbacks), LANES));
    check_registers(0);
  endtask

  // Rate runs count tiles as the workload figure does, over one phase of commands offered back to
  // back. The case must hold the outputs that the run's bound is stated for.
  task automatic run_rate();
    int fallbacks;
    int tiles;
    longint cycles;
    int limit;

    fallbacks = 0;
    foreach (tile_final_code[t])
      if (tile_final_code[t] == 2'd0)
        fallbacks++;
    if (test_name == "fallback_rate" && fallbacks != tile_final_code.size())
      fault($sformatf("%s: %0d of %0d outputs fall back, every one must", test_name, fallbacks, tile_final_code.size()));
    if (test_name != "fallback_rate" && 4 * fallbacks > tile_final_code.size())
      fault($sformatf("%s: %0d of %0d outputs fall back, more than one in four", test_name, fallbacks, tile_final_code.size()));

    // Line 0 of a compressed output holds its plane count less one in bits [1:0]
    if (test_name == "planes_rate")
      foreach (tile_final_code[t])
        if (tile_final_code[t] != 2'd1 || expected_line[tile_first_line[t]][1:0] != 2'd3)
          fault($sformatf("%s: output of tile %0d does not keep four planes", test_name, t));

    configure(0);
    @(negedge core_clk);
    measuring = 1'b1;
    send_phase(0);
    wait_until_idle();
    if (measured_tiles <= 96)
      fault({test_name, ": too few tiles for the steady-state window"});

    tiles = measured_tiles - 96;
    cycles = measure_end - measure_start;
    limit = (test_name == "fallback_rate") ? fallback_limit(tiles) : stream_limit(tiles, measured_fallbacks);
    $display("%s: %0d tiles in %0d cycles at %0d lanes, %0.2f cycles a tile, at most %0d cycles allowed, %0d falling back",
             test_name, tiles, cycles, LANES, real'(cycles) / real'(tiles), limit, measured_fallbacks);
    if (test_name == "fallback_rate" && cycles > limit)
      fault($sformatf("%s: %0d cycles for %0d fallback outputs, more than max(72 / %0d, 6) cycles a tile and %0d", test_name,
                      cycles, tiles, LANES, LANE_TILE_CYCLES));
    if (test_name != "fallback_rate" && cycles > limit)
      fault($sformatf("%s: %0d cycles for %0d tiles, more than the stream bound of %0d at %0d lanes", test_name, cycles,
                      tiles, limit, LANES));
    check_registers(0);
  endtask

  task automatic final_checks();
    foreach (command_state[c])
      if (command_state[c] == WAITING || command_state[c] == IN_FLIGHT)
        fault($sformatf("command %0d never completed", c));
    if (drops_sent != drop_tag.size())
      fault($sformatf("%0d of %0d unexpected returns were sent", drops_sent, drop_tag.size()));
    foreach (ecc_pending[address])
      if (ecc_pending[address])
        fault($sformatf("line %08x marked for an ECC error was never read", address));
    for (int tag = 0; tag < 256; tag++)
      if (tag_outstanding[tag])
        fault($sformatf("read tag %0d still outstanding at the end", tag));

    foreach (expected_line[address]) begin
      bit abandoned;
      abandoned = command_state[tile_command[expected_line_tile[address]]] >= ABANDONED;
      if (!memory.exists(address)) begin
        if (!abandoned)
          fault($sformatf("destination line %08x never written", address));
      end else if (memory[address] !== expected_line[address])
        fault($sformatf("destination line %08x holds the wrong data", address));
    end

    foreach (expected_status[address]) begin
      for (int position = 0; position < 256; position++) begin
        logic [1:0] code;
        int tile;
        code = code_at(memory[address], position);
        tile = status_tile.exists({address, 8'(position)}) ? status_tile[{address, 8'(position)}] : -1;
        if (tile >= 0 && command_state[tile_command[tile]] >= ABANDONED) begin
          if (code != code_at(status_initial[address], position) && code != tile_final_code[tile])
            fault($sformatf("status line %08x position %0d holds %0d", address, position, code));
        end else if (code != code_at(expected_status[address], position))
          fault($sformatf("status line %08x position %0d holds %0d, expected %0d", address, position, code,
                          code_at(expected_status[address], position)));
      end
    end
  endtask

  // MAIN

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    for (int tag = 0; tag < 256; tag++)
      tag_outstanding[tag] = 1'b0;
    load_case(test_name);

    case (test_name)
      "formats": begin
        latency_min = 2;
        latency_max = 30;
        cycle_limit = 20000;
      end
      "random": begin
        latency_min = 1;
        latency_max = 150;
        request_ready_percent = 70;
        write_ready_percent = 60;
        write_stall_per_mille = 3;
        request_stall_per_mille = 2;
        command_gap_percent = 30;
        cycle_limit = 40000;
      end
      "uncompressed": begin
        latency_min = 1;
        latency_max = 200;
        request_ready_percent = 60;
        cycle_limit = 30000;
      end
      "ecc": begin
        latency_min = 10;
        latency_max = 60;
        request_ready_percent = 80;
        write_ready_percent = 40;
        cycle_limit = 20000;
      end
      "core_reset": begin
        latency_min = 150;
        latency_max = 400;
        request_ready_percent = 80;
        write_ready_percent = 70;
        cycle_limit = 30000;
      end
      "fabric_reset": begin
        latency_min = 100;
        latency_max = 300;
        request_ready_percent = 90;
        write_ready_percent = 80;
        cycle_limit = 40000;
      end
      "config": begin
        latency_min = 200;
        latency_max = 400;
        request_ready_percent = 90;
        write_ready_percent = 80;
        cycle_limit = 40000;
      end
      "order": begin
        latency_min = 10;
        latency_max = 30;
        cycle_limit = 10000;
      end
      "errors": begin
        latency_min = 5;
        latency_max = 60;
        write_ready_percent = 80;
        cycle_limit = 20000;
      end
      "workload": begin
        latency_min = 20;
        latency_max = 60;
        write_pattern = 1'b1;
        cycle_limit = 30000;
      end
      "fallback_rate": begin
        latency_min = 4;
        latency_max = 40;
        cycle_limit = 20000;
      end
      "stream_rate": begin
        latency_min = 8;
        latency_max = 8;
        cycle_limit = 20000;
      end
      "mixed_rate": begin
        latency_min = 4;
        latency_max = 60;
        write_pattern = 1'b1;
        cycle_limit = 30000;
      end
      // A read due L cycles after its request is returned at the port L + 1 cycles after it. These
      // two runs are stated in port cycles, so they set one cycle less.
      "planes_rate": begin
        latency_min = 7;
        latency_max = 7;
        cycle_limit = 20000;
      end
      "modes_rate": begin
        latency_min = 3;
        latency_max = 59;
        write_pattern = 1'b1;
        cycle_limit = 30000;
        if (seed < 0)
          seed = MODES_RATE_SEED;
      end
      default: begin
        fault({"unknown test ", test_name});
        finish_run();
      end
    endcase
    if (seed >= 0) begin
      random_state = 32'(seed) * 32'h9e37_79b9 + 32'h1;
      $display("%s: seed %0d", test_name, seed);
    end

    start_up();
    case (test_name)
      "ecc": begin
        run_ecc();
        run_ecc_backlog();
        run_ecc_pieces();
      end
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "config": run_config();
      "order": run_order();
      "workload": run_workload();
      "fallback_rate", "stream_rate", "mixed_rate", "planes_rate", "modes_rate": run_rate();
      default: run_traffic();
    endcase
    final_checks();
    finish_run();
  end

endmodule
