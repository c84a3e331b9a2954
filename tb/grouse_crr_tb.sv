// Grouse-CRR top-level testbench

module grouse_crr_tb;

  import grouse_crr_tb_pkg::*;
  import grouse_crr_tb_env_pkg::*;
  import grouse_crr_tb_check_pkg::*;
  import grouse_crr_tb_seq_pkg::*;
  import grouse_crr_tb_traffic_pkg::*;
  import grouse_crr_tb_collision_pkg::*;
  import grouse_crr_tb_limit_pkg::*;
  import grouse_crr_tb_reset_pkg::*;
  import grouse_crr_tb_random_pkg::*;

  logic         rx_valid;
  logic         rx_ready;
  logic [255:0] rx_data;
  logic [63:0]  rx_meta;
  logic         rx_last;
  logic         tx_valid;
  logic [255:0] tx_data;
  logic [63:0]  tx_meta;
  logic         tx_last;
  logic [3:0]   tx_status;
  logic         tx_credit;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [47:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [511:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic [15:0]  scan_out;

  grouse_crr dut (
    .core_clk    (core_clk),
    .host_clk    (host_clk),
    .core_rst_n  (core_rst_n),
    .host_rst_n  (host_rst_n),
    .rx_valid    (rx_valid),
    .rx_ready    (rx_ready),
    .rx_data     (rx_data),
    .rx_meta     (rx_meta),
    .rx_last     (rx_last),
    .tx_valid    (tx_valid),
    .tx_data     (tx_data),
    .tx_meta     (tx_meta),
    .tx_last     (tx_last),
    .tx_status   (tx_status),
    .tx_credit   (tx_credit),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  grouse_crr_sender sender (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rx_ready   (rx_ready),
    .rx_valid   (rx_valid),
    .rx_data    (rx_data),
    .rx_meta    (rx_meta),
    .rx_last    (rx_last)
  );

  grouse_crr_receiver receiver (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .tx_valid   (tx_valid),
    .tx_data    (tx_data),
    .tx_meta    (tx_meta),
    .tx_last    (tx_last),
    .tx_status  (tx_status),
    .tx_credit  (tx_credit)
  );

  grouse_crr_host_model host (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .host_rst_n  (host_rst_n),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  // Split the period into whole picoseconds so that the cycles add up to it exactly.
  initial begin
    real requested;
    int period_ps;
    real high_ns;
    real low_ns;
    if ($value$plusargs("period_ns=%f", requested)) period_ns = requested;
    period_ps = int'(period_ns * 1000.0 + 0.5);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    core_clk = 1'b0;
    host_clk = 1'b0;
    forever begin
      #(low_ns);
      host_edge = !host_clk;
      core_clk = 1'b1;
      host_clk = !host_clk;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // core reset events and the stream outputs in reset
  bit core_was_high = 1'b1;
  bit core_low_1 = 1'b0;
  bit core_low_2 = 1'b0;

  always @(posedge core_clk) begin
    event_t item;
    if (!core_rst_n && core_was_high) begin
      item = '{default: '0};
      item.kind = EVENT_CORE_RESET;
      item.at = cycle;
      events.push_back(item);
    end
    core_was_high = core_rst_n;
    if (checks_on) begin
      if (core_low_1 && tx_valid) fail("tx_valid high in core reset");
      if ((core_low_1 || core_low_2) && rx_ready) fail("rx_ready high in core reset or the cycle after it");
    end
    core_low_2 = core_low_1;
    core_low_1 = !core_rst_n;
    cycle <= cycle + 1;
  end

  always @(negedge core_clk) process_events();

  task automatic end_run();
    final_check();
    $display("[%0d] %s: %0d packets in, %0d answers, %0d host reads, %0d partial or reset answers", cycle,
             test_name, first_beats, answers, ar_handshakes, partial_answers);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // watchdog and error limit
  always @(posedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      end_run();
    end
    if (errors >= 10) begin
      $display("stopping after %0d errors", errors);
      end_run();
    end
  end

  initial begin
    string name;
    int seed;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    test_name = name;
    random_seed(64'(seed) ^ mix64(64'(name.len())) ^ {name.getc(0), name.getc(1), name.getc(2), name.getc(3)});
    grouse_crr_tb_board_pkg::reset_contexts();

    // apply both resets from power-up
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    checks_on = 1'b1;
    repeat (13) @(posedge core_clk);
    while (!host_edge) @(posedge core_clk);
    core_rst_n <= 1'b1;
    host_rst_n <= 1'b1;
    core_cycles(4);
    progress("start");

    case (name)
      "workload": run_workload();
      "latency": run_latency();
      "mixed": run_mixed();
      "vectors": run_vectors();
      "collisions": run_collisions();
      "ring_full": run_ring_full();
      "stalls": run_stalls();
      "fast_host": run_fast_host();
      "errors": run_errors();
      "core_reset": run_core_reset();
      "host_reset": run_host_reset();
      "reset_random": run_reset_random();
      default: fail($sformatf("unknown test %s", name));
    endcase

    wait_idle();
    end_run();
  end

endmodule
