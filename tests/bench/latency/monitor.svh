
  // MEASUREMENT MONITORS
  // Every value is taken at a rising core edge, before that edge's updates. The status vector
  // read at edge s is therefore what a snapshot sampled at edge s holds.
  longint       monitor_edge = 0;
  longint       last_reset_edge = -1000;
  longint       request_edge [256];
  bit           request_open [256];
  longint       latency_low = -1;
  longint       latency_high = -1;
  longint       latency_count = 0;

  bit           idle_at [longint];
  bit           valid_at [longint];
  bit           ready_at [longint];
  bit           window_at [longint];
  bit           near_reset_at [longint];
  int           open_commands_at [longint];
  longint       accept_edges [$];
  longint       done_edges [$];
  longint       apply_edges [$];
  longint       reset_edges [$];
  int           port_accepted = 0;
  int           port_done = 0;

  longint       busy_edges = 0;
  longint       queue_full_edges = 0;
  longint       ring_full_edges = 0;

  longint       load_edge = -1;
  logic [101:0] load_status;
  longint       loads = 0;
  longint       load_mismatches = 0;

  always @(posedge core_clk) begin
    monitor_edge++;

    // Holding register against the status presented at its load edge
    if (load_edge == monitor_edge - 1 && dut.u_regs.held_status !== load_status)
      load_mismatches++;
    if (dut.u_regs.u_snapshot_core.load === 1'b1) begin
      load_edge = monitor_edge;
      load_status = dut.u_regs.core_status;
      loads++;
    end

    // Fetch room while any command is in progress
    if (core_rst_n === 1'b1 && dut.u_regs.core_status[100] === 1'b0) begin
      busy_edges++;
      queue_full_edges += dut.descriptor_room === 1'b0;
      ring_full_edges += dut.u_fetch.pairs_used == 7'd64;
    end

    // Commands as seen at the port
    if (core_rst_n !== 1'b1) begin
      last_reset_edge = monitor_edge;
      reset_edges.push_back(monitor_edge);
      port_accepted = 0;
      port_done = 0;
      for (int tag = 0; tag < 256; tag++)
        request_open[tag] = 1'b0;
    end else begin
      if (cmd_done === 1'b1) begin
        port_done++;
        done_edges.push_back(monitor_edge);
      end
    end
    open_commands_at[monitor_edge] = port_accepted - port_done;
    if (core_rst_n === 1'b1 && cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
      port_accepted++;
      accept_edges.push_back(monitor_edge);
    end

    idle_at[monitor_edge] = dut.u_regs.core_status[100];
    valid_at[monitor_edge] = dut.u_regs.core_status[101];
    ready_at[monitor_edge] = cmd_ready === 1'b1;
    window_at[monitor_edge] = dut.u_command.cmd_ready === 1'b1 && dut.u_command.cfg_pending === 1'b1;
    near_reset_at[monitor_edge] = monitor_edge - last_reset_edge <= 4;
    if (dut.u_regs.u_cfg_core.apply === 1'b1)
      apply_edges.push_back(monitor_edge);

    // Read latency, request edge to return edge
    if (core_rst_n === 1'b1 && l2_rret_valid === 1'b1 && l2_rret_ready === 1'b1 && request_open[l2_rret_tag]) begin
      longint latency;
      latency = monitor_edge - request_edge[l2_rret_tag];
      if (latency_low < 0 || latency < latency_low)
        latency_low = latency;
      if (latency > latency_high)
        latency_high = latency;
      latency_count++;
      request_open[l2_rret_tag] = 1'b0;
    end
    if (core_rst_n === 1'b1 && l2_rreq_valid === 1'b1 && l2_rreq_ready === 1'b1) begin
      request_edge[l2_rreq_tag] = monitor_edge;
      request_open[l2_rreq_tag] = 1'b1;
    end
  end


  function automatic longint last_reset_before(longint t);
    longint found;
    found = -1000000;
    foreach (reset_edges[i])
      if (reset_edges[i] <= t && reset_edges[i] > found)
        found = reset_edges[i];
    return found;
  endfunction

  function automatic longint first_reset_after(longint t);
    longint found;
    found = 1000000000;
    foreach (reset_edges[i])
      if (reset_edges[i] >= t && reset_edges[i] < found)
        found = reset_edges[i];
    return found;
  endfunction

  function automatic string histogram(int counts [int]);
    string text;
    text = "";
    foreach (counts[offset])
      text = {text, $sformatf(" %0d:%0d", offset, counts[offset])};
    return (text == "") ? " none" : text;
  endfunction

  final begin
    int fall [int];
    int rise [int];
    int valid_rise [int];
    int ready_rise [int];
    longint checked;
    longint dips;
    longint other;
    longint dips_before_apply;
    longint dips_last_ready;
    longint dip_runs;

    // CORE_IDLE against the port: an acceptance counts from the next edge, a cmd_done from its own
    checked = 0;
    dips = 0;
    other = 0;
    dips_before_apply = 0;
    dips_last_ready = 0;
    dip_runs = 0;
    foreach (idle_at[s]) begin
      bit predicted;
      if (near_reset_at[s])
        continue;
      predicted = open_commands_at[s] == 0;
      checked++;
      if (idle_at[s] != predicted) begin
        if (predicted && !idle_at[s] && window_at[s]) begin
          bit applied_next;
          applied_next = 1'b0;
          foreach (apply_edges[i])
            if (apply_edges[i] == s + 1)
              applied_next = 1'b1;
          dips++;
          dips_before_apply += applied_next;
          dips_last_ready += ready_at[s] && !ready_at[s + 1];
          dip_runs += !(window_at[s - 1] && !idle_at[s - 1]);
        end
        else begin
          other++;
          if (other <= 5)
            $display("MEASURE idle mismatch at edge %0d: status %0d, open commands %0d", s, idle_at[s], open_commands_at[s]);
        end
      end
    end

    // Offsets from each event to the first edge whose status shows it
    foreach (accept_edges[i]) begin
      longint t;
      t = accept_edges[i];
      if (near_reset_at[t] || open_commands_at[t] != 0 || !idle_at.exists(t + 8))
        continue;
      for (longint s = t; s <= t + 8; s++)
        if (!idle_at[s]) begin
          fall[int'(s - t)]++;
          break;
        end
    end
    foreach (done_edges[i]) begin
      longint t;
      t = done_edges[i];
      if (near_reset_at[t] || open_commands_at[t] != 0 || !idle_at.exists(t - 8))
        continue;
      for (longint s = t; s >= t - 8; s--)
        if (!idle_at[s]) begin
          rise[int'(s + 1 - t)]++;
          break;
        end
    end
    foreach (apply_edges[i]) begin
      longint t;
      t = apply_edges[i];
      if (!valid_at.exists(t + 8))
        continue;
      if (!valid_at[t - 1])
        for (longint s = t - 1; s <= t + 8; s++)
          if (valid_at[s]) begin
            valid_rise[int'(s - t)]++;
            break;
          end
      if (!ready_at[t] && !ready_at[t + 1] && !ready_at[t + 2] && !ready_at[t + 3] && !ready_at[t + 4] && !ready_at[t + 5]
          && !ready_at[t + 6] && !ready_at[t + 7] && !ready_at[t + 8])
        $display("MEASURE apply at edge %0d: cmd_ready 0 for 8 edges, core_rst_n first sampled low %0d edges after it", t,
                 first_reset_after(t) - t);
      for (longint s = t; s <= t + 8; s++)
        if (ready_at[s]) begin
          ready_rise[int'(s - t)]++;
          if (s - t != 2)
            $display("MEASURE apply at edge %0d: cmd_ready 1 %0d edges later, core_rst_n last sampled low %0d edges before it",
                     t, s - t, t - last_reset_before(t));
          break;
        end
    end

    $display("MEASURE snapshot loads %0d, holding register different from the presented status after %0d", loads,
             load_mismatches);
    $display("MEASURE core_idle edges checked %0d, commit-window dips %0d, other mismatches %0d", checked, dips, other);
    $display("MEASURE commit-window dips: %0d separate, %0d at the edge before an apply, %0d at the last edge with cmd_ready 1",
             dip_runs, dips_before_apply, dips_last_ready);
    $display("MEASURE core_idle acceptances %0d, offset to first status with CORE_IDLE 0:%s", accept_edges.size(),
             histogram(fall));
    $display("MEASURE core_idle cmd_done %0d, offset to first status with CORE_IDLE 1:%s", done_edges.size(),
             histogram(rise));
    $display("MEASURE applies %0d, offset to first status with the applied state (first apply after reset):%s",
             apply_edges.size(), histogram(valid_rise));
    $display("MEASURE applies %0d, offset to first edge with cmd_ready 1:%s", apply_edges.size(), histogram(ready_rise));
    $display("MEASURE busy edges %0d, descriptor queue full in %0d, staging ring full in %0d", busy_edges, queue_full_edges,
             ring_full_edges);
    $display("MEASURE read latency %0d to %0d cycles over %0d returns", latency_low, latency_high, latency_count);
  end
