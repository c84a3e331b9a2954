// Grouse-CRR random reset tests

package grouse_crr_tb_random_pkg;

  import grouse_crr_tb_pkg::*;
  import grouse_crr_tb_env_pkg::*;
  import grouse_crr_tb_board_pkg::*;
  import grouse_crr_tb_check_pkg::*;
  import grouse_crr_tb_seq_pkg::*;
  import grouse_crr_tb_reset_pkg::*;

  localparam int RESET_CORE = 0;
  localparam int RESET_HOST = 1;
  localparam int RESET_BOTH = 2;

  task automatic apply_reset(input int which, input int core_length = 8, input int host_length = 4);
    case (which)
      RESET_CORE: core_reset(core_length, 1);
      RESET_HOST: host_reset(host_length, 1);
      default: both_resets(core_length, host_length, 1);
    endcase
  endtask

  // new traffic from the first cycle after the reset
  task automatic recover();
    int peer;
    peer = free_peer(0);
    if (peer >= 0) request(0, peer);
    read(1, SELECT_WORD_A);
    arm_working_set();
    for (int op = 0; op < 4; op++) request(op, free_peer(op));
    read_counters();
    wait_idle(4);
  endtask

  task automatic random_traffic(input int packets);
    for (int i = 0; i < packets; i++) begin
      int op;
      int peer;
      op = random_below(4);
      case (random_below(10))
        0: read(op, random_below(4));
        1: arm_mixed(op, 32 + random_below(33));
        2: send(reserved_packet());
        3: read_counters();
        default: begin
          peer = free_peer(op, int'(context_of[op][54:48]));
          if (peer >= 0) request(op, peer);
        end
      endcase
    end
  endtask

  // resets at their minimum length in each cycle of the hand-over between the clocks
  task automatic run_reset_random();
    longint base;
    watchdog_cycles = 40000;
    junk_in_reset = 1;

    for (int offset = 0; offset < 12; offset++) begin
      progress($sformatf("resets %0d cycles after a first beat", offset));
      for (int which = RESET_CORE; which <= RESET_BOTH; which++) begin
        set_host(random_percent(30) ? 0 : random_below(40));
        arm_working_set();
        wait_idle(4);
        base = first_beats;
        request(which, free_peer(which));
        read(which, SELECT_WORD_B);
        request(3, free_peer(3));
        wait_count(COUNT_FIRST_BEATS, base + 1);
        repeat (offset) @(negedge core_clk);
        apply_reset(which);
        recover();
      end
    end

    for (int offset = 0; offset < 6; offset++) begin
      progress($sformatf("resets %0d cycles after a host read beat", offset));
      for (int which = RESET_CORE; which <= RESET_BOTH; which++) begin
        set_host(random_below(20), 100, 50);
        arm_working_set();
        wait_idle(4);
        base = r_handshakes;
        request(1, free_peer(1));
        request(2, free_peer(2));
        wait_count(COUNT_R_BEATS, base + 1 + random_below(6));
        repeat (offset) @(negedge core_clk);
        apply_reset(which);
        recover();
      end
    end

    for (int round = 0; round < 32; round++) begin
      int which;
      which = random_below(3);
      progress($sformatf("random traffic, then reset kind %0d", which));
      set_host(random_below(60), 50 + random_below(51), random_below(30));
      set_receiver(4 + random_below(252), 30 + random_below(71));
      random_traffic(20 + random_below(30));
      repeat (20 + random_below(300)) @(negedge core_clk);
      apply_reset(which, 8 + random_below(4), 4 + random_below(3));
      recover();
    end
    set_receiver(255);
    core_reset();
    recover();
  endtask

endpackage
