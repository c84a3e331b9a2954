// Reduction array unit testbench

module crr_array_tb;

    parameter int LANES = 4;
    parameter int SEED = 1;

    localparam int INFO_WIDTH = 16;
    localparam int MAX_VECTORS = 16384;

    logic                  clk;
    logic                  rst_n;
    logic                  in_valid;
    logic [255:0]          in_host;
    logic [255:0]          in_peer;
    logic                  in_dtype;
    logic [1:0]            in_operator;
    logic [INFO_WIDTH-1:0] in_info;
    logic                  out_valid;
    logic [255:0]          out_data;
    logic [INFO_WIDTH-1:0] out_info;

    crr_array #(
        .LANES      (LANES),
        .INFO_WIDTH (INFO_WIDTH)
    ) dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .in_valid    (in_valid),
        .in_host     (in_host),
        .in_peer     (in_peer),
        .in_dtype    (in_dtype),
        .in_operator (in_operator),
        .in_info     (in_info),
        .out_valid   (out_valid),
        .out_data    (out_data),
        .out_info    (out_info)
    );

    initial clk = 1'b0;
    always #5 clk = ~clk;

    // vectors: dtype, operator, host, peer, expected
    logic [199:0] vectors [MAX_VECTORS];

    // expected beats in issue order
    int                    issued [MAX_VECTORS];
    logic [3:0]            used [MAX_VECTORS];
    logic [255:0]          expected [MAX_VECTORS];
    logic [INFO_WIDTH-1:0] info [MAX_VECTORS];
    int                    first [MAX_VECTORS];
    int                    head;
    int                    tail;

    int cycle;
    int passed;
    int failed;
    int latency;
    int beat_cycles;

    // check one output beat
    task automatic check_output();
        if (head == tail) begin
            $display("FAIL cycle %0d: out_valid with no beat outstanding", cycle);
            failed++;
            return;
        end
        if (cycle - issued[head] != latency) begin
            $display("FAIL beat %0d: latency %0d, expected %0d", head, cycle - issued[head], latency);
            failed++;
        end
        if (out_info !== info[head]) begin
            $display("FAIL beat %0d: info %h, expected %h", head, out_info, info[head]);
            failed++;
        end
        for (int e = 0; e < 4; e++) begin
            if (used[head][e]) begin
                if (out_data[64*e +: 64] === expected[head][64*e +: 64]) begin
                    passed++;
                end else begin
                    failed++;
                    $display("FAIL vector %0d: host %h peer %h result %h expected %h",
                             first[head] + e, vectors[first[head] + e][191:128],
                             vectors[first[head] + e][127:64], out_data[64*e +: 64],
                             expected[head][64*e +: 64]);
                end
            end
        end
        head++;
    endtask

    initial begin
        string path;
        int count;
        int index;
        int gap;
        int next_report;
        int unused;
        int seed;
        logic [3:0] dtype;
        logic [3:0] operation;

        latency = dut.LATENCY;
        beat_cycles = dut.BEAT_CYCLES;
        seed = SEED;
        unused = $urandom(seed);

        // load vectors
        if (!$value$plusargs("vectors=%s", path)) begin
            $display("FAIL: no +vectors=FILE given");
            $finish;
        end
        for (int i = 0; i < MAX_VECTORS; i++) begin
            vectors[i] = '1;
        end
        $readmemh(path, vectors);
        count = 0;
        while (count < MAX_VECTORS && vectors[count][199:196] != 4'hF) begin
            count++;
        end
        $display("LANES=%0d LATENCY=%0d BEAT_CYCLES=%0d, %0d vectors from %s",
                 LANES, latency, beat_cycles, count, path);
        if (count == 0) begin
            $display("FAIL: no vectors read");
            $display("0 passed, 1 failed");
            $finish;
        end

        // reset
        rst_n = 1'b0;
        in_valid = 1'b0;
        in_host = '0;
        in_peer = '0;
        in_dtype = 1'b0;
        in_operator = 2'd0;
        in_info = '0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // Group up to four vectors of one datatype and operator into a beat.
        index = 0;
        next_report = 1000;
        while (index < count) begin
            dtype = vectors[index][199:196];
            operation = vectors[index][195:192];
            issued[tail] = cycle;
            used[tail] = '0;
            expected[tail] = '0;
            first[tail] = index;
            info[tail] = INFO_WIDTH'($urandom);
            in_host = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
            in_peer = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
            for (int e = 0; e < 4; e++) begin
                if (index < count && vectors[index][199:192] == {dtype, operation}) begin
                    in_host[64*e +: 64] = vectors[index][191:128];
                    in_peer[64*e +: 64] = vectors[index][127:64];
                    expected[tail][64*e +: 64] = vectors[index][63:0];
                    used[tail][e] = 1'b1;
                    index++;
                end
            end
            in_valid = 1'b1;
            in_dtype = dtype[0];
            in_operator = operation[1:0];
            in_info = info[tail];
            tail++;
            @(negedge clk);

            // Scramble inputs outside the valid cycle, then idle for the
            // minimum spacing plus an occasional random gap.
            in_valid = 1'b0;
            in_host = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
            in_peer = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
            in_dtype = 1'($urandom);
            in_operator = 2'($urandom);
            in_info = INFO_WIDTH'($urandom);
            gap = beat_cycles - 1;
            if ($urandom_range(0, 3) == 0) begin
                gap += $urandom_range(1, 3);
            end
            repeat (gap) @(negedge clk);
            if (index >= next_report) begin
                $display("  %0d of %0d vectors issued, %0d passed, %0d failed", index, count, passed, failed);
                next_report += 1000;
            end
        end

        // drain
        repeat (latency + 4) @(negedge clk);
        if (head != tail) begin
            $display("FAIL: %0d beats never came out", tail - head);
            failed += tail - head;
        end
        $display("%0d beats checked", head);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    always @(posedge clk) begin
        cycle++;
    end

    // Inputs change and outputs are sampled at the falling edge.
    always @(negedge clk) begin
        if (rst_n && out_valid) begin
            check_output();
        end
    end

endmodule
