// Grouse-CRR collision tests

package grouse_crr_tb_collision_pkg;

  import grouse_crr_tb_pkg::*;
  import grouse_crr_tb_env_pkg::*;
  import grouse_crr_tb_board_pkg::*;
  import grouse_crr_tb_check_pkg::*;
  import grouse_crr_tb_seq_pkg::*;

  // writes, requests and reads to one operation at every short spacing
  task automatic run_collisions();
    packet_t packet;
    watchdog_cycles = 20000;
    set_host(20);
    for (int op = 0; op < 8; op++) arm_mixed(op);
    wait_idle();

    for (int spacing = 1; spacing <= 5; spacing++) begin
      progress($sformatf("write then request %0d cycles apart", spacing));

      // new context, then a request that must use it
      arm(1, 64, DTYPE_INT64, 2'(spacing % 3));
      send(after(request_packet(1, 5), spacing));
      planned[1][5] = 1'b1;
      read(1, SELECT_WORD_B);

      // invalid write disarms, valid write arms
      send(write_packet(2, arm_word(2, 64, DTYPE_FP64, OPERATOR_MAX)));
      send(after(request_packet(2, 3), spacing));
      arm(3, 64, DTYPE_FP64, OPERATOR_SUM);
      send(after(request_packet(3, 3), spacing));
      planned[3][3] = 1'b1;

      // a rewrite clears the bit of an earlier request
      request(4, 9);
      arm(4, 64, DTYPE_INT64, OPERATOR_SUM);
      send(after(request_packet(4, 9), spacing));
      planned[4][9] = 1'b1;

      // a smaller peer count rejects the next request
      arm(5, 6, DTYPE_INT64, OPERATOR_MIN);
      send(after(request_packet(5, 6), spacing));
      send(after(request_packet(5, 5), spacing));
      planned[5][5] = 1'b1;
      wait_idle(4);

      progress($sformatf("request then write %0d cycles apart", spacing));
      request(6, 1);
      packet = write_packet(6, arm_word(6, 64, DTYPE_FP64, OPERATOR_SUM));
      send(after(packet, spacing));
      read(6, SELECT_WORD_B);
      send(after(request_packet(6, 1), spacing));
      read(6, SELECT_WORD_B);
      planned[6] = 64'h2;

      // request, then a read of its bit
      request(7, 2 + spacing);
      send(after(read_packet(7, SELECT_WORD_B), spacing));
      send(after(read_packet(7, SELECT_WORD_A), spacing));
      planned[7][2 + spacing] = 1'b1;
      wait_idle(4);

      progress($sformatf("requests to one operation %0d cycles apart", spacing));
      arm(0, 64, DTYPE_FP64, OPERATOR_SUM);
      request(0, 10);
      send(after(request_packet(0, 10), spacing));
      send(after(request_packet(0, 11), spacing));
      send(after(request_packet(0, 10), spacing));
      send(after(request_packet(0, 12), spacing));
      send(after(read_packet(0, SELECT_WORD_B), spacing));
      send(after(request_packet(0, 12), spacing));
      planned[0] = 64'h1C00;

      // writes to one operation in a row, the last one wins
      send(write_packet(2, arm_word(2, 64, DTYPE_INT64, OPERATOR_MAX)));
      send(after(write_packet(2, arm_word(2, 3, DTYPE_FP64, OPERATOR_SUM)), spacing));
      send(after(read_packet(2, SELECT_WORD_A), spacing));
      send(after(request_packet(2, 3), spacing));
      send(after(request_packet(2, 2), spacing));
      send(write_packet(2, arm_word(2, 64, DTYPE_INT64, OPERATOR_SUM)));
      send(after(write_packet(2, arm_word(2, 64, DTYPE_INT64, 2'd3)), spacing));
      send(after(request_packet(2, 2), spacing));
      read_counters();
      wait_idle(4);
    end

    // write forwarding at each distance
    for (int distance = 1; distance <= 4; distance++) begin
      progress($sformatf("forwarding at a distance of %0d cycles", distance));
      request(110, 0);
      arm(110, 1, DTYPE_INT64, OPERATOR_SUM);
      send(after(request_packet(110, 0), distance));
      arm(110, 2, DTYPE_INT64, OPERATOR_MAX);
      send(after(read_packet(110, SELECT_WORD_A), distance));
      read(110, SELECT_WORD_B);
      request(110, 0);
      arm(110, 2, DTYPE_INT64, OPERATOR_SUM);
      send(after(request_packet(110, 0), distance));
      arm(110, 2, DTYPE_INT64, OPERATOR_SUM);
      send(after(write_packet(110, arm_word(110, 2, DTYPE_FP64, OPERATOR_MIN)), distance));
      send(after(request_packet(110, 1), 1));

      // a write to the other operation of the same bank is not forwarded
      send(write_packet(121 + 4 * distance, arm_word(121 + 4 * distance, 1, DTYPE_INT64, OPERATOR_SUM)));
      send(after(request_packet(123 + 4 * distance, 0), distance));
      send(after(read_packet(123 + 4 * distance, SELECT_WORD_A), 1));
      wait_idle(4);
    end

    // single-beat packets to neighbouring operations in every cycle
    progress("dense configuration traffic");
    for (int i = 0; i < 240; i++) begin
      int op;
      op = random_below(4);
      case (random_below(8))
        0, 1: read(op, random_below(4));
        2: arm_mixed(op, 8 + random_below(57));
        3: send(write_packet(op, arm_word(op, 64, DTYPE_FP64, OPERATOR_MIN)));
        4: send(reserved_packet());
        default: begin
          int peer;
          peer = free_peer(op, 8);
          if (peer >= 0) request(op, peer);
          else arm_mixed(op);
        end
      endcase
    end
    wait_idle();
    read_counters();

    // configuration reads among results
    progress("configuration reads among results");
    set_host(40, 80, 10);
    for (int op = 8; op < 16; op++) arm_mixed(op);
    for (int i = 0; i < 80; i++) begin
      int op;
      op = 8 + random_below(8);
      if (random_percent(35)) begin
        read(op, random_below(4));
      end else if (random_percent(15)) begin
        request(op, random_below(64));
      end else begin
        int peer;
        peer = free_peer(op);
        if (peer < 0) arm_mixed(op);
        else request(op, peer);
      end
    end
    wait_idle();
    read_counters();
  endtask

endpackage
