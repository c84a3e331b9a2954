// Grouse-CRR traffic tests

package grouse_crr_tb_traffic_pkg;

  import grouse_crr_tb_pkg::*;
  import grouse_crr_tb_env_pkg::*;
  import grouse_crr_tb_board_pkg::*;
  import grouse_crr_tb_check_pkg::*;
  import grouse_crr_tb_seq_pkg::*;

  // sustained requests at the full offered rate
  task automatic run_workload();
    int operations;
    int requests;
    longint start_cycle;
    longint stalls;
    real start_ns;
    real end_ns;
    real rate;
    watchdog_cycles = 12000;
    operations = 32;
    requests = 400;
    set_host(300);
    set_receiver(255);

    // arm FP64 and INT64 operations
    for (int op = 0; op < operations; op++) arm_mixed(op);
    wait_idle();
    progress($sformatf("%0d operations armed, sending %0d requests", operations, requests));

    // send every request back to back
    start_cycle = cycle;
    for (int i = 0; i < requests; i++) request(i % operations, i / operations);

    // measure the steady state between answers 64 and 360
    while (result_answers < 64) @(posedge core_clk);
    window_open = 1;
    stalls = rx_stalls;
    start_ns = $realtime;
    while (result_answers < 360) @(posedge core_clk);
    window_open = 0;
    end_ns = $realtime;
    if (rx_stalls != stalls) fail($sformatf("rx_ready held back %0d beats in the steady state", rx_stalls - stalls));
    if (window_beats != window_last_cycle - window_first_cycle + 1) begin
      fail("fewer than one result beat a cycle in the steady state");
    end
    wait_idle();
    rate = real'(window_beats) * 256.0 / (real'(window_last_cycle - window_first_cycle + 1) * period_ns);
    progress($sformatf("%0d result beats in %0d cycles", window_beats, window_last_cycle - window_first_cycle + 1));
    $display("FIGURE throughput_gbps %0.2f", rate);
    $display("FIGURE cycles %0d", last_tx_cycle - start_cycle);
    $display("FIGURE steady_start_ns %0.1f", start_ns);
    $display("FIGURE steady_end_ns %0.1f", end_ns);

    // read back the counters and a few contexts
    read_counters();
    for (int op = 0; op < 4; op++) read_context(op);
  endtask

  // uncontended requests against the latency limit
  task automatic run_latency();
    packet_t packet;
    watchdog_cycles = 6000;
    set_host(12);
    for (int op = 0; op < 8; op++) arm_mixed(op);
    wait_idle();

    // request into an idle block, at both phases of the host clock
    progress("isolated requests");
    latency_check = 1;
    for (int i = 0; i < 24; i++) begin
      packet = request_packet(i % 8, free_peer(i % 8));
      planned[i % 8][packet.meta[45:40]] = 1'b1;
      packet.gaps[0] = 16'(i % 3);
      send(packet);
      wait_idle(4 + i % 5);
    end
    latency_check = 0;
    if (latency_checked != 24) fail($sformatf("latency measured on %0d requests of 24", latency_checked));
    progress($sformatf("worst first beat to axi_arvalid: %0d cycles", latency_worst));

    // configuration reads into an empty ring
    progress("configuration reads into an empty ring");
    for (int select = 0; select < 4; select++) begin
      read(select + 1, select);
      wait_idle(3);
    end
    send(write_packet(9, arm_word(9, 17, DTYPE_INT64, OPERATOR_MAX)));
    read(9, SELECT_WORD_A);
    wait_idle(3);
    read(9, SELECT_WORD_B);
    wait_idle(3);
    request(9, 3);
    request(9, 3);
    wait_idle(3);
    read_counters();
    wait_idle(3);
    send(write_packet(10, arm_word(10, 3, DTYPE_INT64, OPERATOR_SUM)));
    read(10, SELECT_WORD_B);
    wait_idle(3);
    read(10, SELECT_WORD_A);
  endtask

  // one request and one configuration read, repeated at the full offered rate
  task automatic run_mixed();
    longint rx_cycle_0;
    longint rx_beats_0;
    longint tx_cycle_0;
    longint tx_beats_0;
    real rx_rate;
    real tx_rate;
    watchdog_cycles = 8000;
    set_host(100);
    set_receiver(255);
    for (int op = 0; op < 16; op++) arm_mixed(op);
    wait_idle();

    progress("request and configuration read pairs");
    for (int i = 0; i < 200; i++) begin
      request(i % 16, i / 16);
      read(random_below(16), random_below(4));
    end

    // compare the accepted and sent rates in the steady state
    wait_first_beats(first_beats + 60);
    rx_cycle_0 = cycle;
    rx_beats_0 = rx_beats;
    while (answers < 120) @(posedge core_clk);
    tx_cycle_0 = cycle;
    tx_beats_0 = tx_beats;
    while (answers < 300) @(posedge core_clk);
    tx_rate = real'(tx_beats - tx_beats_0) / real'(cycle - tx_cycle_0);
    wait_sent();
    rx_rate = real'(rx_beats - rx_beats_0) / real'(cycle - rx_cycle_0);
    progress($sformatf("accepted %0.3f beats a cycle, sent %0.3f", rx_rate, tx_rate));
    if (rx_rate < 0.99) fail($sformatf("receive rate %0.3f below the offered rate of one beat a cycle", rx_rate));
    if (tx_rate < rx_rate - 0.01) fail($sformatf("transmit rate %0.3f below the receive rate %0.3f", tx_rate, rx_rate));
    wait_idle();

    // mixed traffic with gaps, back-pressure and every kind of packet
    progress("random mix");
    set_host(60, 70, 20);
    set_receiver(24, 80);
    for (int i = 0; i < 120; i++) begin
      int op;
      op = random_below(16);
      case (random_below(8))
        0: read(op, random_below(4));
        1: if (random_percent(30)) arm_mixed(op, 40 + random_below(25)); else read_counters();
        2: send(reserved_packet());
        default: begin
          int peer;
          peer = free_peer(op, int'(context_of[op][54:48]));
          if (peer >= 0) request(op, peer);
          else arm_mixed(op);
        end
      endcase
      if (random_percent(20)) core_cycles(random_below(6));
    end
    wait_idle();
    read_counters();
    wait_idle();

    run_late_results();
  endtask

  // Send one late result pair, with the receiver's drain held for hold cycles when hold is not zero.
  // With exact set, the credits are exactly those of the pair's answers, which must all leave before the release.
  task automatic late_result_step(input int singles, input int style, input int delay, input int hold,
                                  input bit exact);
    longint starts;
    longint target;
    starts = waiting_read_starts;
    target = answers + 2 + singles;
    if (hold > 0) drain_stall_until = cycle + 1000000;
    late_result_pair(singles, style, delay, 20, 21);
    fork
      wait_idle(4);
      if (hold > 0) begin
        core_cycles(hold);
        if (exact && answers < target) begin
          fail($sformatf("%0d of %0d answers sent with exactly enough credits", answers - (target - 2 - singles),
                         2 + singles));
        end
        drain_stall_until = cycle;
      end
    join
    if (waiting_read_starts == starts) fail("the second read did not return right behind the late one");
  endtask

  // advertise a new credit buffer and arm the two operations again
  task automatic restart_receiver(input int buffer);
    set_receiver(buffer);
    core_reset();
    arm(20, 64, DTYPE_INT64, OPERATOR_SUM);
    arm(21, 64, DTYPE_FP64, OPERATOR_SUM);
  endtask

  // one-beat answers between a late result and the result behind it
  task automatic run_late_results();
    int step;
    int buffers[4];
    longint squeezed;
    watchdog_cycles = cycle + 80000;
    set_host(40);

    // plenty of credits
    progress("one-beat answers between a late result and the next one");
    set_receiver(255);
    arm(20, 64, DTYPE_INT64, OPERATOR_SUM);
    arm(21, 64, DTYPE_FP64, OPERATOR_SUM);
    squeezed = squeezed_singles;
    for (int singles = 1; singles <= 7; singles += 2) begin
      for (int style = SINGLE_READS; style <= SINGLE_MIX; style++) begin
        for (int delay = 10; delay <= 13; delay++) late_result_step(singles, style, delay, 0, 0);
      end
    end
    late_result_step(24, SINGLE_READS, 10, 0, 0);
    late_result_step(24, SINGLE_MIX, 11, 0, 0);
    if (squeezed_singles == squeezed) fail("no one-beat answer left directly between two results");
    progress($sformatf("%0d one-beat answers left directly between two results", squeezed_singles - squeezed));

    // exactly enough credits, advertised again for each step
    progress("late result pairs with exactly enough credits");
    step = 0;
    for (int singles = 1; singles <= 7; singles += 2) begin
      for (int style = SINGLE_READS; style <= SINGLE_MIX; style++) begin
        restart_receiver(16 + singles);
        late_result_step(singles, style, 10 + step % 4, 400, 1);
        step++;
      end
    end

    // Starve the credits ahead of the late result and release them at a range of times around its data.
    buffers = '{2, 9, 10, 12};
    foreach (buffers[i]) begin
      progress($sformatf("late result pairs with %0d credits, starved then released", buffers[i]));
      restart_receiver(buffers[i]);
      step = 0;
      for (int singles = 1; singles <= 7; singles += 2) begin
        for (int style = SINGLE_READS; style <= SINGLE_MIX; style++) begin
          late_result_step(singles, style, 10 + step % 4, 70 + 9 * (step % 8), 0);
          core_cycles(buffers[i] + 4);
          step++;
        end
      end
    end

    // the smallest buffer, drained as it fills
    progress("late result pairs with 2 credits");
    restart_receiver(2);
    for (int singles = 1; singles <= 7; singles += 2) begin
      for (int style = SINGLE_READS; style <= SINGLE_MIX; style++) late_result_step(singles, style, 11, 0, 0);
    end
    restart_receiver(255);
  endtask

  // corner cases of the arithmetic from the reference model's vectors
  task automatic run_vectors();
    logic [199:0] vectors[4096];
    int groups[4][$];
    int chunk;
    watchdog_cycles = 12000;
    set_host(30, 90, 20);
    set_receiver(255);

    // load the file and check it against the reference here
    foreach (vectors[i]) vectors[i] = '1;
    $readmemh("tests/cases/reduce_vectors.hex", vectors);
    foreach (vectors[i]) begin
      logic [3:0] dtype;
      logic [3:0] operator;
      dtype = vectors[i][199:196];
      operator = vectors[i][195:192];
      if (dtype > 1 || operator > 2 || (dtype == 0 && operator != 0)) begin
        fail($sformatf("vector %0d: datatype %0d and operator %0d are not a valid pair", i, dtype, operator));
        return;
      end
      if (reduce_element(dtype[0], operator[1:0], vectors[i][191:128], vectors[i][127:64]) != vectors[i][63:0]) begin
        fail($sformatf("vector %0d: reference gives %h, file expects %h", i,
                       reduce_element(dtype[0], operator[1:0], vectors[i][191:128], vectors[i][127:64]),
                       vectors[i][63:0]));
      end
      groups[dtype == 0 ? 0 : 1 + operator].push_back(i);
    end
    progress($sformatf("4096 vectors: %0d FP64 sum, %0d INT64 sum, %0d minimum, %0d maximum", groups[0].size(),
                       groups[1].size(), groups[2].size(), groups[3].size()));

    // pack 32 elements into each request and its host segment
    chunk = 0;
    for (int group = 0; group < 4; group++) begin
      for (int first = 0; first < groups[group].size(); first += 32) begin
        packet_t packet;
        logic [2047:0] segment;
        logic [63:0] word;
        int op;
        op = chunk % 200;
        packet = request_packet(op, 0);
        segment = '0;
        packet.data = '0;
        for (int j = 0; j < 32 && first + j < groups[group].size(); j++) begin
          packet.data[64*j +: 64] = vectors[groups[group][first + j]][191:128];
          segment[64*j +: 64] = vectors[groups[group][first + j]][127:64];
        end
        word = arm_word(op, 1, group != 0, group == 0 ? OPERATOR_SUM : 2'(group - 1));
        host_overlay[word[47:0]] = segment;
        send(write_packet(op, word));
        send(packet);
        chunk++;
      end
    end
    progress($sformatf("%0d requests queued", chunk));
    wait_idle();
    read_counters();
  endtask

endpackage
