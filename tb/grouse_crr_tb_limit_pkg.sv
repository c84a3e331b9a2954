// Grouse-CRR limit and error tests

package grouse_crr_tb_limit_pkg;

  import grouse_crr_tb_pkg::*;
  import grouse_crr_tb_env_pkg::*;
  import grouse_crr_tb_board_pkg::*;
  import grouse_crr_tb_check_pkg::*;
  import grouse_crr_tb_seq_pkg::*;

  // configuration reads and requests with the tag ring nearly full
  task automatic run_ring_full();
    longint stalls;
    watchdog_cycles = 20000;
    set_host(800);
    set_receiver(255);
    for (int op = 0; op < 8; op++) arm_mixed(op);
    wait_idle();

    stalls = rx_stalls;
    for (int used = 60; used <= 63; used++) begin
      progress($sformatf("%0d tags in use, then a burst", used));
      for (int i = 0; i < used; i++) begin
        if (i % 16 == 15) request(i % 8, i / 8 - 1);
        else request(i % 8, i / 8);
      end
      read(1, SELECT_WORD_B);
      read(1, SELECT_WORD_A);
      request(1, 61);
      read(1, SELECT_WORD_B);
      for (int i = 0; i < 6; i++) read(random_below(8), random_below(4));
      request(0, 40);
      read(0, SELECT_WORD_B);
      read_counters();
      request(1, 40);
      read(1, SELECT_WORD_B);
      wait_idle(4);
      for (int op = 0; op < 8; op++) arm_mixed(op);
    end
    expect_stalls("the full tag ring", stalls, rx_stalls);

    // a host slower than the tags can cover
    progress("host beyond the latency bound");
    set_host(700, 90, 5);
    for (int i = 0; i < 120; i++) begin
      if (random_percent(25)) read(random_below(8), random_below(4));
      else request(i % 8, 48 + (i / 8) % 16);
    end
    wait_idle();
    read_counters();
  endtask

  // long axi_arready stalls with requests at the full offered rate
  task automatic run_stalls();
    int stall;
    longint address_stalls;
    longint receive_stalls;
    watchdog_cycles = 15000;
    set_host(40);
    for (int op = 0; op < 16; op++) arm_mixed(op);
    wait_idle();

    address_stalls = ar_stalls;
    receive_stalls = rx_stalls;
    ar_rise_waiting_most = 0;
    ar_run_longest = 0;
    for (int round = 0; round < 8; round++) begin
      int count;
      stall = 20 + 12 * round;
      count = (round < 2) ? 3 : 3 + round;
      progress($sformatf("axi_arready low for %0d cycles under %0d requests", stall, count));
      ar_stall_from = cycle;
      ar_stall_until = cycle + stall;
      for (int i = 0; i < count; i++) request(round, i);
      if (round % 2 == 1) read(round, SELECT_WORD_B);
      wait_idle(4);
    end
    expect_stalls("axi_arready", address_stalls, ar_stalls);
    expect_stalls("the read queue", receive_stalls, rx_stalls);
    expect_back_to_back(4);

    // random stalls on both channels
    progress("random stalls on both channels");
    set_host(50, 25, 40);
    for (int i = 0; i < 100; i++) begin
      if (random_percent(20)) read(random_below(16), random_below(4));
      else request(8 + i % 8, 8 + i / 8);
    end
    wait_idle();
    read_counters();
  endtask

  // a host that answers at once while the sender pauses inside requests
  task automatic run_fast_host();
    packet_t packet;
    longint stalls;
    watchdog_cycles = 15000;
    set_host(0);
    for (int op = 0; op < 16; op++) arm_mixed(op);
    wait_idle();

    // pause after each beat position
    for (int position = 1; position < 8; position++) begin
      progress($sformatf("pause of 25 cycles before beat %0d", position));
      packet = request_packet(position, 0);
      packet.gaps[position] = 16'd25;
      send(packet);
      read(position, SELECT_WORD_B);
      packet = request_packet(position, 1);
      packet.gaps[position] = 16'(3 + position);
      send(packet);
      request(position, 2);
      wait_idle(4);
    end

    // random pauses at full rate
    progress("random pauses");
    for (int i = 0; i < 60; i++) begin
      packet = request_packet(8 + i % 8, 4 + i / 8);
      for (int beat = 1; beat < 8; beat++) begin
        if (random_percent(15)) packet.gaps[beat] = 16'(random_below(30));
      end
      send(packet);
    end
    wait_idle();

    // starve the transmit credits so that the host is held back
    progress("credit starvation");
    stalls = r_stalls;
    set_receiver(3, 15);
    core_reset();
    for (int op = 0; op < 16; op++) arm_mixed(op);
    for (int i = 0; i < 40; i++) begin
      request(i % 16, i / 16);
      if (i % 5 == 0) read(i % 16, SELECT_WORD_A);
    end
    wait_idle();
    expect_stalls("axi_rready", stalls, r_stalls);
    set_receiver(255);
    read_counters();
  endtask

  // error answers and the counters
  task automatic run_errors();
    logic [63:0] word;
    packet_t packet;
    watchdog_cycles = 90000;
    set_host(30);
    wait_idle();

    // operations that are not armed
    progress("unarmed operations and peers out of range");
    request(200, 0);
    read(200, SELECT_WORD_A);
    arm(10, 5, DTYPE_INT64, OPERATOR_SUM);
    for (int peer = 3; peer < 8; peer++) request(10, peer);
    request(10, 63);
    arm(11, 0, DTYPE_FP64, OPERATOR_SUM);
    request(11, 0);
    arm(12, 64, DTYPE_INT64, OPERATOR_MAX);
    request(12, 63);
    arm(13, 1, DTYPE_INT64, OPERATOR_MIN);
    request(13, 0);
    request(13, 1);
    read_counters();
    wait_idle();

    // error responses on each beat
    progress("SLVERR, DECERR and EXOKAY on each beat");
    for (int beat = 0; beat < 4; beat++) begin
      arm(20 + beat, 64, DTYPE_FP64, OPERATOR_SUM, 8'(RESP_SLVERR) << (2 * beat));
      arm(24 + beat, 64, DTYPE_INT64, OPERATOR_SUM, 8'(RESP_DECERR) << (2 * beat));
      arm(28 + beat, 64, DTYPE_INT64, OPERATOR_MAX, 8'(RESP_EXOKAY) << (2 * beat));
      arm(32 + beat, 64, DTYPE_INT64, OPERATOR_MIN, (8'(RESP_SLVERR) << (2 * beat)) |
                                                    (8'(RESP_DECERR) << (2 * ((beat + 1) % 4))));
      request(20 + beat, 0);
      request(24 + beat, 0);
      request(28 + beat, 0);
      request(32 + beat, 0);
    end
    arm(36, 64, DTYPE_FP64, OPERATOR_SUM, 8'hAA);
    request(36, 7);
    wait_idle();

    // invalid configuration writes
    progress("invalid configuration writes");
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      word = arm_word(40 + bit_index, 64, DTYPE_INT64, OPERATOR_SUM);
      word[bit_index] = 1'b1;
      send(write_packet(40 + bit_index, word));
      request(40 + bit_index, 0);
      read(40 + bit_index, SELECT_WORD_A);
    end
    send(write_packet(48, arm_word(48, 65, DTYPE_INT64, OPERATOR_SUM)));
    send(write_packet(49, arm_word(49, 127, DTYPE_FP64, OPERATOR_SUM)));
    send(write_packet(50, arm_word(50, 64, DTYPE_FP64, OPERATOR_MIN)));
    send(write_packet(51, arm_word(51, 64, DTYPE_FP64, OPERATOR_MAX)));
    send(write_packet(52, arm_word(52, 64, DTYPE_FP64, 2'd3)));
    send(write_packet(53, arm_word(53, 64, DTYPE_INT64, 2'd3)));
    for (int op = 48; op < 54; op++) begin
      request(op, 0);
      read_context(op);
    end
    arm(54, 64, DTYPE_INT64, OPERATOR_SUM);
    request(54, 1);
    send(write_packet(54, arm_word(54, 64, DTYPE_FP64, OPERATOR_MAX)));
    request(54, 2);
    read_context(54);
    read_counters();
    wait_idle();

    // Only the 256-byte aligned bases arm, so no read can cross a 4 KB boundary.
    progress("host base alignment");
    begin
      logic [47:0] bases[6];
      bases = '{48'h1F80, 48'h1008, 48'h0001, 48'h1000, 48'h1F00, 48'h00FF_FFFF_FF00};
      foreach (bases[i]) begin
        word = context_word(bases[i], 64, DTYPE_INT64, OPERATOR_SUM);
        context_of[80 + i] = word;
        planned[80 + i] = '0;
        send(write_packet(80 + i, word));
        request(80 + i, 0);
        request(80 + i, 1);
        read(80 + i, SELECT_WORD_A);
      end
      read_counters();
    end
    wait_idle();

    // reserved kind and framing errors
    progress("reserved kind and framing errors");
    for (int i = 0; i < 4; i++) send(reserved_packet());
    arm(60, 64, DTYPE_INT64, OPERATOR_SUM);
    packet = write_packet(61, arm_word(61, 64, DTYPE_FP64, OPERATOR_SUM));
    packet.last_pattern = 8'h00;
    send(packet);
    packet = read_packet(61, SELECT_WORD_A);
    packet.last_pattern = 8'h00;
    send(packet);
    packet = reserved_packet();
    packet.last_pattern = 8'h00;
    send(packet);
    packet = read_packet(0, SELECT_COUNTERS);
    packet.last_pattern = 8'h00;
    send(packet);
    for (int beat = 0; beat < 8; beat++) begin
      packet = request_packet(60, beat);
      packet.last_pattern = 8'h01 << beat;
      if (beat == 7) packet.last_pattern = 8'h00;
      send(packet);
    end
    packet = request_packet(61, 1);
    packet.last_pattern = 8'hFF;
    send(packet);
    request(60, 0);
    read_counters();
    wait_idle();

    // A rejected request can be answered before its last operand beat has arrived.
    progress("rejected requests answered while their operand arrives");
    for (int position = 1; position < 8; position += 2) begin
      packet = request_packet(201, 0);
      packet.gaps[position] = 16'd30;
      send(packet);
      read(201, SELECT_WORD_A);
      packet = request_packet(10, 9);
      packet.gaps[position] = 16'd20;
      send(packet);
      request(60, 9);
    end
    wait_idle();

    // saturate the invalid-write and framing counters
    progress("counter saturation");
    word = arm_word(70, 65, DTYPE_INT64, OPERATOR_SUM);
    for (int batch = 0; batch < 65; batch++) begin
      for (int i = 0; i < 1010; i++) begin
        packet = write_packet(70, word);
        packet.last_pattern = 8'h00;
        send(packet);
      end
      wait_sent();
    end
    read_counters();
    for (int i = 0; i < 4; i++) begin
      packet = write_packet(70, word);
      packet.last_pattern = 8'h00;
      send(packet);
      read_counters();
    end
    wait_idle();
  endtask

endpackage
