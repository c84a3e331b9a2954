// Grouse-CRR test steps

package grouse_crr_tb_seq_pkg;

  import grouse_crr_tb_pkg::*;
  import grouse_crr_tb_env_pkg::*;
  import grouse_crr_tb_board_pkg::*;
  import grouse_crr_tb_check_pkg::*;

  // context words that the tests wrote last
  logic [63:0] context_of[256];
  logic [63:0] planned[256];
  int generation = 1;

  function automatic logic [63:0] arm_word(input int operation, input int peers, input bit dtype,
                                          input logic [1:0] operator, input logic [7:0] responses = 8'h00);
    logic [47:0] base;
    base = base_of(operation, generation++);
    base[RESP_FIELD +: 8] = responses;
    return context_word(base, peers, dtype, operator);
  endfunction

  task automatic arm(input int operation, input int peers, input bit dtype, input logic [1:0] operator,
                     input logic [7:0] responses = 8'h00);
    context_of[operation] = arm_word(operation, peers, dtype, operator, responses);
    planned[operation] = '0;
    send(write_packet(operation, context_of[operation]));
  endtask

  // arm with a random datatype and operator
  task automatic arm_mixed(input int operation, input int peers = 64);
    bit dtype;
    dtype = random_percent(50);
    arm(operation, peers, dtype, dtype ? 2'(random_below(3)) : OPERATOR_SUM);
  endtask

  task automatic request(input int operation, input int peer);
    planned[operation][peer] = 1'b1;
    send(request_packet(operation, peer));
  endtask

  task automatic read(input int operation, input int select);
    send(read_packet(operation, select));
  endtask

  task automatic read_counters();
    send(read_packet(random_below(256), SELECT_COUNTERS));
  endtask

  // read back both words of an operation
  task automatic read_context(input int operation);
    read(operation, SELECT_WORD_A);
    read(operation, SELECT_WORD_B);
  endtask

  // delay a packet's first beat to the given distance from the one before
  function automatic packet_t after(input packet_t packet, input int spacing);
    packet_t spaced;
    spaced = packet;
    spaced.gaps[0] = 16'(spacing - 1);
    return spaced;
  endfunction

  task automatic wait_sent();
    while (send_queue.size() > 0 || sender_busy) @(posedge core_clk);
  endtask

  task automatic wait_first_beats(input longint count);
    while (first_beats < count) @(posedge core_clk);
  endtask

  function automatic bit reads_done();
    foreach (pending_reads[i]) begin
      if (pending_reads[i].owner >= 0 && !records[pending_reads[i].owner].may_host_reset) return 0;
    end
    return host_reads.size() == 0;
  endfunction

  // wait for every answer and host read, then watch a quiet port
  task automatic wait_idle(input int settle = 24);
    wait_sent();
    core_cycles(2);
    while (waits_for_answers() || !reads_done() || answer_active) @(posedge core_clk);
    core_cycles(settle);
  endtask

  // Reset stimulus changes at the falling edge, as a flop on the reset's own clock would have
  // changed it just after the rising edge.
  task automatic core_reset(input int length = 8, input bit at_once = 0);
    if (!at_once) @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic next_host_negedge();
    @(negedge core_clk);
    while (!host_edge) @(negedge core_clk);
  endtask

  task automatic host_reset(input int length = 4, input bit at_once = 0);
    if (!at_once || !host_edge) next_host_negedge();
    host_rst_n = 1'b0;
    repeat (length) next_host_negedge();
    host_rst_n = 1'b1;
  endtask

  // both resets from one host edge, each at its own length
  task automatic both_resets(input int core_length = 8, input int host_length = 4, input bit at_once = 0);
    if (!at_once || !host_edge) next_host_negedge();
    fork
      core_reset(core_length, 1);
      host_reset(host_length, 1);
    join
  endtask

  // reach the falling edge after a port counter has got to its target
  localparam int COUNT_RX_BEATS = 0;
  localparam int COUNT_FIRST_BEATS = 1;
  localparam int COUNT_TX_BEATS = 2;
  localparam int COUNT_R_BEATS = 3;

  function automatic longint count_of(input int which);
    case (which)
      COUNT_RX_BEATS: return rx_beats;
      COUNT_FIRST_BEATS: return first_beats;
      COUNT_TX_BEATS: return tx_beats;
      default: return r_handshakes;
    endcase
  endfunction

  task automatic wait_count(input int which, input longint target);
    do @(negedge core_clk); while (count_of(which) < target);
  endtask

  // find a peer that no request since the last write has used
  function automatic int free_peer(input int operation, input int peers = 64);
    int start;
    start = random_below(peers);
    for (int i = 0; i < peers; i++) begin
      if (!planned[operation][(start + i) % peers]) return (start + i) % peers;
    end
    return -1;
  endfunction

  task automatic set_host(input int latency, input int ready_percent = 100, input int gap_percent = 0);
    host_latency = latency;
    ar_ready_percent = ready_percent;
    r_gap_percent = gap_percent;
  endtask

  task automatic set_receiver(input int buffer, input int percent = 100);
    credit_buffer = buffer;
    drain_percent = percent;
  endtask

  // With axi_arready held low the four read credits admit exactly four requests, and the fifth waits.
  task automatic credit_probe(input int operation);
    longint base;
    longint rises;
    wait_idle(4);
    ar_stall_from = cycle;
    ar_stall_until = cycle + 1000000;
    base = first_beats;
    for (int i = 0; i < 5; i++) request(operation, free_peer(operation));
    core_cycles(80);
    if (first_beats - base != 4) begin
      fail($sformatf("%0d requests accepted with axi_arready held low, expected 4", first_beats - base));
    end

    // release the four reads as one burst
    rises = ar_rises;
    ar_stall_until = cycle;
    while (ar_rises == rises) @(posedge core_clk);
    if (ar_rise_waiting_last != 4) begin
      fail($sformatf("axi_arready rose with %0d reads waiting after the probe, expected 4", ar_rise_waiting_last));
    end
    wait_idle(4);
  endtask

  // kinds of one-beat answers placed between two results
  localparam int SINGLE_READS = 0;
  localparam int SINGLE_NOT_ARMED = 1;
  localparam int SINGLE_BAD_KIND = 2;
  localparam int SINGLE_MIX = 3;

  // request to an operation, armed again when its peers are used up
  task automatic fresh_request(input int operation);
    int peer;
    peer = free_peer(operation);
    if (peer < 0) begin
      arm(operation, 64, DTYPE_INT64, OPERATOR_SUM);
      peer = free_peer(operation);
    end
    request(operation, peer);
  endtask

  // Send a request whose host data is held back by delay cycles, the given one-beat answers, and a second request.
  // The second read returns behind the first, so the two reads reach the block back to back.
  task automatic late_result_pair(input int singles, input int style, input int delay, input int late_operation,
                                  input int next_operation);
    int operand_cycles;
    operand_cycles = 8;
    fresh_request(late_operation);
    if (free_peer(next_operation) < 0) arm(next_operation, 64, DTYPE_INT64, OPERATOR_SUM);
    for (int i = 0; i < singles; i++) begin
      case (style == SINGLE_MIX ? i % 3 : style)
        SINGLE_READS: begin
          read(next_operation, random_below(4));
          operand_cycles += 1;
        end
        SINGLE_NOT_ARMED: begin
          send(request_packet(255, i));
          operand_cycles += 8;
        end
        default: begin
          send(reserved_packet());
          operand_cycles += 1;
        end
      endcase
    end
    fresh_request(next_operation);
    extra_latency[context_of[late_operation][47:0]] = delay + operand_cycles;
  endtask

  function automatic void progress(input string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  // fail a step whose back-pressure never happened
  function automatic void expect_stalls(input string what, input longint earlier, input longint later);
    if (later == earlier) fail($sformatf("%s never held a transfer back", what));
    else progress($sformatf("%s held %0d transfers back", what, later - earlier));
  endfunction

  // fail a step in which axi_arready never rose over a queue of waiting reads
  function automatic void expect_back_to_back(input int minimum);
    if (ar_rise_waiting_most < minimum) begin
      fail($sformatf("axi_arready rose with at most %0d reads waiting, expected %0d", ar_rise_waiting_most, minimum));
    end else if (ar_run_longest < minimum) begin
      fail($sformatf("at most %0d AR handshakes in a row, expected %0d", ar_run_longest, minimum));
    end else begin
      progress($sformatf("axi_arready rose with up to %0d reads waiting, longest run of AR handshakes %0d",
                         ar_rise_waiting_most, ar_run_longest));
    end
  endfunction

endpackage
