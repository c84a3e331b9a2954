// Unknown-value testbench

module crr_xprop_tb;

    timeunit 1ns;
    timeprecision 100fs;

    localparam real CORE_HALF = 0.4545;
    localparam int TIMEOUT_CYCLES = 2000;

    // Operation 5 is never written, and its context words stay unknown for the whole run.
    localparam logic [7:0] OP_UNARMED = 8'd5;
    localparam logic [7:0] OP_INT = 8'd7;
    localparam logic [7:0] OP_FLOAT = 8'd8;

    logic         core_clk;
    logic         host_clk;
    logic         core_rst_n;
    logic         host_rst_n;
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
        .scan_in     (16'd0),
        .scan_out    (scan_out)
    );

    // Toggle host_clk in the same time step as each rising core_clk edge to keep the rising edges aligned.
    initial begin
        core_clk = 1'b0;
        host_clk = 1'b0;
        forever begin
            #(CORE_HALF);
            core_clk = 1'b1;
            host_clk = !host_clk;
            #(CORE_HALF);
            core_clk = 1'b0;
        end
    end

    int core_cycle = 0;
    int host_cycle = 0;

    always @(posedge core_clk) core_cycle <= core_cycle + 1;
    always @(posedge host_clk) host_cycle <= host_cycle + 1;

    // track unknowns per signal
    localparam int CHECKS = 9;

    string check_name [CHECKS];
    int    check_cycles [CHECKS];
    int    check_unknown [CHECKS];
    real   check_first [CHECKS];
    bit    core_checking = 1'b0;
    bit    host_checking = 1'b0;

    initial begin
        check_name[0] = "rx_ready";
        check_name[1] = "tx_valid";
        check_name[2] = "tx_last";
        check_name[3] = "tx_status";
        check_name[4] = "tx_data while tx_valid";
        check_name[5] = "tx_meta while tx_valid";
        check_name[6] = "axi_arvalid";
        check_name[7] = "axi_rready";
        check_name[8] = "axi_araddr while axi_arvalid";
        for (int i = 0; i < CHECKS; i++) begin
            check_cycles[i] = 0;
            check_unknown[i] = 0;
        end
    end

    function automatic void note(int index, logic unknown);
        check_cycles[index]++;
        if (unknown) begin
            if (check_unknown[index] == 0) begin
                check_first[index] = $realtime;
                $display("xprop: %s unknown at %0.3f ns (core cycle %0d)", check_name[index], $realtime,
                         core_cycle);
            end
            check_unknown[index]++;
        end
    endfunction

    // Sample in the middle of each cycle, where every output holds the value its flop launched. Test each
    // signal on its own, because $isunknown on a concatenation has been reported to give false hits in Icarus.
    always @(negedge core_clk) begin
        if (core_checking) begin
            note(0, (^rx_ready) === 1'bx);
            note(1, (^tx_valid) === 1'bx);
            note(2, (^tx_last) === 1'bx);
            note(3, (^tx_status) === 1'bx);
            if (tx_valid === 1'b1) begin
                note(4, (^tx_data) === 1'bx);
                note(5, (^tx_meta) === 1'bx);
            end
        end
    end

    always @(negedge host_clk) begin
        if (host_checking) begin
            note(6, (^axi_arvalid) === 1'bx);
            note(7, (^axi_rready) === 1'bx);
            if (axi_arvalid === 1'b1) begin
                note(8, (^axi_araddr) === 1'bx);
            end
        end
    end

    // count transmit beats and answers
    int         tx_beats = 0;
    int         answers = 0;
    int         answer_beats = 0;
    int         results_ok = 0;
    int         not_armed = 0;
    int         credits_owed = 0;
    int         quiet_cycles = 0;
    logic       last_core_rst_n = 1'b0;

    always @(posedge core_clk) begin
        if (tx_valid === 1'b1) begin
            tx_beats++;
            answer_beats++;
            credits_owed++;
            quiet_cycles = 0;
            if (tx_last === 1'b1) begin
                answers++;
                $display("xprop: answer %0d at core cycle %0d: beats %0d, status %0d, meta %h", answers, core_cycle,
                         answer_beats, tx_status, tx_meta);
                if (answer_beats == 8 && tx_status == 4'd0) results_ok++;
                if (answer_beats == 1 && tx_status == 4'd1) not_armed++;
                answer_beats = 0;
            end
        end else begin
            quiet_cycles++;
        end
        if (!core_rst_n) begin
            answer_beats = 0;
        end
    end

    // Advertise eight credits after every core reset and return one for each beat received.
    always @(negedge core_clk) begin
        if (!core_rst_n) begin
            tx_credit = 1'b0;
            credits_owed = 0;
        end else if (!last_core_rst_n) begin
            tx_credit = 1'b0;
            credits_owed = 8;
        end else if (credits_owed > 0) begin
            tx_credit = 1'b1;
            credits_owed--;
        end else begin
            tx_credit = 1'b0;
        end
        last_core_rst_n = core_rst_n;
    end

    // answer host reads in order after a fixed latency
    localparam int READ_LATENCY = 12;

    logic [47:0] read_address [64];
    int          read_due [64];
    int          read_head = 0;
    int          read_tail = 0;
    int          read_beat = 0;
    int          ar_count = 0;
    int          r_count = 0;
    bit          ar_taken;
    logic [47:0] ar_address;
    bit          r_taken;
    bit          host_reset_seen;

    initial begin
        axi_arready = 1'b0;
        axi_rvalid = 1'b0;
        axi_rdata = '0;
        axi_rresp = '0;
    end

    // Take the handshakes at the host edge and drive the answer half a core cycle later.
    always @(posedge host_clk) begin
        ar_taken = axi_arvalid === 1'b1 && axi_arready === 1'b1;
        ar_address = axi_araddr;
        r_taken = axi_rvalid === 1'b1 && axi_rready === 1'b1;
        host_reset_seen = !host_rst_n;
        #(CORE_HALF);

        if (host_reset_seen) begin
            read_head = read_tail;
            read_beat = 0;
            axi_rvalid = 1'b0;
        end else begin
            if (ar_taken) begin
                read_address[read_tail % 64] = ar_address;
                read_due[read_tail % 64] = host_cycle + READ_LATENCY;
                read_tail++;
                ar_count++;
                $display("xprop: host read %0d at %h", ar_count, ar_address);
            end
            if (r_taken) begin
                r_count++;
                read_beat++;
                if (read_beat == 4) begin
                    read_beat = 0;
                    read_head++;
                end
            end
            if (!axi_rvalid || r_taken) begin
                axi_rvalid = read_head != read_tail && host_cycle >= read_due[read_head % 64];
                for (int i = 0; i < 16; i++) begin
                    axi_rdata[32*i +: 32] = $random;
                end

                // Return SLVERR on one beat of the third read.
                axi_rresp = (read_head == 2 && read_beat == 1) ? 2'd2 : 2'd0;
            end
        end
        axi_arready = ($random & 3) != 0;
    end

    // number the packets
    int packet_id = 0;

    function automatic logic [63:0] header(logic [1:0] kind, logic [7:0] operation, logic [5:0] peer,
                                           logic [1:0] select);
        packet_id++;
        return {kind, 6'd0, operation, 2'd0, peer, 6'd0, select, 16'd0, 16'(packet_id)};
    endfunction

    function automatic logic [255:0] random_beat();
        logic [255:0] beat;
        for (int i = 0; i < 8; i++) begin
            beat[32*i +: 32] = $random;
        end
        return beat;
    endfunction

    // drive one beat from a falling edge and hold it until accepted
    task automatic send_beat(logic [63:0] meta, logic [255:0] data, logic last);
        bit accepted;
        rx_valid = 1'b1;
        rx_meta = meta;
        rx_data = data;
        rx_last = last;
        accepted = 1'b0;
        while (!accepted) begin
            @(posedge core_clk);
            accepted = rx_ready === 1'b1;
        end
        @(negedge core_clk);
        rx_valid = 1'b0;
    endtask

    task automatic send_request(logic [7:0] operation, logic [5:0] peer, int beats = 8);
        logic [63:0] meta;
        meta = header(2'd0, operation, peer, 2'd0);
        $display("xprop: request %0d, operation %0d, peer %0d, %0d beats", packet_id, operation, peer, beats);
        for (int i = 0; i < beats; i++) begin
            send_beat(meta, random_beat(), i == 7);
        end
    endtask

    task automatic send_config_write(logic [7:0] operation, logic [47:0] base, logic [6:0] count, logic dtype,
                                     logic [1:0] operator);
        logic [255:0] data;
        data = random_beat();
        data[63:0] = {4'd0, operator, 1'b0, dtype, 1'b0, count, base};
        $display("xprop: configuration write, operation %0d", operation);
        send_beat(header(2'd1, operation, 6'd0, 2'd0), data, 1'b1);
    endtask

    task automatic send_config_read(logic [7:0] operation, logic [1:0] select);
        $display("xprop: configuration read, operation %0d, select %0d", operation, select);
        send_beat(header(2'd2, operation, 6'd0, select), random_beat(), 1'b1);
    endtask

    // wait for the transmit stream to fall silent
    task automatic wait_quiet(int cycles);
        quiet_cycles = 0;
        while (quiet_cycles < cycles) begin
            @(negedge core_clk);
        end
    endtask

    // judge the run
    int passed = 0;
    int failed = 0;

    task automatic expect_count(string what, int count, int minimum);
        if (count >= minimum) begin
            passed++;
            $display("PASS %s: %0d", what, count);
        end else begin
            failed++;
            $display("FAIL %s: %0d, expected at least %0d", what, count, minimum);
        end
    endtask

    task automatic finish_run(bit timed_out);
        $display("xprop: end of run at %0.3f ns", $realtime);
        for (int i = 0; i < CHECKS; i++) begin
            if (check_cycles[i] == 0) begin
                failed++;
                $display("FAIL %s: never checked", check_name[i]);
            end else if (check_unknown[i] != 0) begin
                failed++;
                $display("FAIL %s: unknown in %0d of %0d cycles, first at %0.3f ns", check_name[i],
                         check_unknown[i], check_cycles[i], check_first[i]);
            end else begin
                passed++;
                $display("PASS %s: known in %0d cycles", check_name[i], check_cycles[i]);
            end
        end
        expect_count("NOT_ARMED answers", not_armed, 2);
        expect_count("eight-beat OK answers", results_ok, 4);
        expect_count("host reads issued", ar_count, 8);
        expect_count("host beats returned", r_count, 24);
        if (timed_out) begin
            failed++;
            $display("FAIL time-out after %0d core cycles", TIMEOUT_CYCLES);
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "unknown outputs or missing traffic");
        end
        $finish;
    endtask

    initial begin
        wait (core_cycle == TIMEOUT_CYCLES);
        finish_run(1'b1);
    end

    // drive the traffic
    initial begin
        int host_beats;

        rx_valid = 1'b0;
        rx_data = '0;
        rx_meta = '0;
        rx_last = 1'b0;

        // hold both resets for their minimum lengths
        core_rst_n = 1'b0;
        host_rst_n = 1'b0;
        repeat (8) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        host_rst_n = 1'b1;
        $display("xprop: resets released at %0.3f ns", $realtime);

        // start checking at the first edge of each clock after release
        fork
            begin
                @(posedge core_clk);
                core_checking = 1'b1;
            end
            begin
                @(posedge host_clk);
                host_checking = 1'b1;
            end
        join
        @(negedge core_clk);

        // request an operation that was never armed
        send_request(OP_UNARMED, 6'd1);

        // arm two operations
        send_config_write(OP_INT, 48'h0000_1234_5600, 7'd4, 1'b1, 2'd0);
        send_config_write(OP_FLOAT, 48'h0000_0008_0000, 7'd2, 1'b0, 2'd0);

        // send accepted, duplicate and bad-peer requests
        send_request(OP_INT, 6'd0);
        send_request(OP_INT, 6'd1);
        send_request(OP_FLOAT, 6'd0);
        send_request(OP_INT, 6'd0);
        send_request(OP_INT, 6'd9);

        // read back the context and the counters
        send_config_read(OP_INT, 2'd0);
        send_config_read(OP_INT, 2'd1);
        send_config_read(OP_INT, 2'd2);
        send_beat(header(2'd3, 8'd0, 6'd0, 2'd0), random_beat(), 1'b1);
        wait_quiet(100);
        $display("xprop: first traffic done, %0d answers, %0d host reads", answers, ar_count);

        // cut a request short with a core reset while a host read is in flight
        send_request(OP_INT, 6'd2);
        send_request(OP_INT, 6'd3, 4);
        core_rst_n = 1'b0;
        $display("xprop: core reset alone at %0.3f ns, %0d host reads, %0d host beats", $realtime, ar_count,
                 r_count);
        repeat (8) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;

        // retry after the core reset, which leaves the operation unarmed until it is written again
        send_request(OP_INT, 6'd3);
        send_config_write(OP_INT, 48'h0000_1234_5600, 7'd4, 1'b1, 2'd0);
        send_request(OP_INT, 6'd3);
        send_config_read(OP_INT, 2'd1);
        wait_quiet(100);
        $display("xprop: core reset traffic done, %0d answers, %0d host reads", answers, ar_count);

        // reset the host domain part-way into a read
        host_beats = r_count;
        send_request(OP_INT, 6'd0);
        send_request(OP_INT, 6'd1);
        while (r_count < host_beats + 2) begin
            @(negedge core_clk);
        end
        @(posedge host_clk);
        @(negedge core_clk);
        host_rst_n = 1'b0;
        $display("xprop: host reset alone at %0.3f ns, %0d host reads, %0d host beats", $realtime, ar_count,
                 r_count);
        repeat (4) @(posedge host_clk);
        @(negedge core_clk);
        host_rst_n = 1'b1;

        // The host domain leaves reset two host edges after host_rst_n rises, and a request that arrives before
        // then is answered HOST_RESET. Send one there, and retry it a few host cycles later.
        send_request(OP_INT, 6'd2);
        repeat (4) @(posedge host_clk);
        @(negedge core_clk);
        send_request(OP_INT, 6'd2);
        send_config_read(OP_INT, 2'd2);
        wait_quiet(100);
        $display("xprop: host reset traffic done, %0d answers, %0d host reads", answers, ar_count);

        finish_run(1'b0);
    end

endmodule
