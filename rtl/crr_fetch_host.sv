// Host fetch, host side

module crr_fetch_host
    import crr_pkg::*;
(
    input  logic                                 host_clk,
    input  logic                                 host_rst_n,
    input  logic                                 scan_en,

    // AXI4 read address
    output logic                                 axi_arvalid,
    input  logic                                 axi_arready,
    output logic [47:0]                          axi_araddr,
    output logic [7:0]                           axi_arlen,
    output logic [2:0]                           axi_arsize,
    output logic [1:0]                           axi_arburst,

    // AXI4 read data
    input  logic                                 axi_rvalid,
    output logic                                 axi_rready,
    input  logic [511:0]                         axi_rdata,
    input  logic [1:0]                           axi_rresp,

    // core domain
    input  logic                                 core_running,
    input  logic [QUEUE_DEPTH*ADDRESS_WIDTH-1:0] queue_address,
    input  logic [POINTER_WIDTH-1:0]             queue_write_pointer,
    output logic [POINTER_WIDTH-1:0]             queue_read_pointer,
    output logic                                 host_in_reset,
    output logic                                 host_open,
    output logic                                 host_toggle,
    output logic [POINTER_WIDTH-1:0]             fifo_write_pointer,
    output logic [FIFO_DEPTH*512-1:0]            fifo_data,
    output logic [FIFO_DEPTH*2-1:0]              fifo_response,
    input  logic [POINTER_WIDTH-1:0]             fifo_read_pointer
);

    // reset register
    logic running;

    always_ff @(posedge host_clk) begin
        running <= host_rst_n;
        host_in_reset <= !running;
    end

    // phase reference for the core domain
    always_ff @(posedge host_clk) begin
        if (!running) begin
            host_toggle <= 1'b0;
        end else begin
            host_toggle <= !host_toggle;
        end
    end

    // fixed burst
    assign axi_arlen = 8'd3;
    assign axi_arsize = 3'd6;
    assign axi_arburst = 2'd1;
    assign axi_araddr[7:0] = 8'd0;

    // read address register
    logic                     ar_take;
    logic                     ar_stale;
    logic [POINTER_WIDTH-1:0] head;
    logic                     ar_load;
    logic                     arvalid_next;
    logic                     stale_next;
    logic                     address_clk;

    assign ar_take = axi_arvalid && axi_arready;
    assign head = (ar_take && !ar_stale) ? queue_read_pointer + 1'b1 : queue_read_pointer;
    assign ar_load = core_running && (!axi_arvalid || ar_take) && queue_write_pointer != head;
    assign arvalid_next = ar_load || (axi_arvalid && !ar_take);

    // An address presented when the core reset starts stays presented, and its read is discarded.
    assign stale_next = !ar_load && !ar_take && (ar_stale || (axi_arvalid && !core_running));

    crr_clock_gate u_address_gate (
        .clk         (host_clk),
        .enable      (ar_load),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
        axi_araddr[47:8] <= queue_address[head[1:0]*ADDRESS_WIDTH +: ADDRESS_WIDTH];
    end

    always_ff @(posedge host_clk) begin
        if (!running) begin
            axi_arvalid <= 1'b0;
            ar_stale <= 1'b0;
            queue_read_pointer <= queue_write_pointer;
        end else begin
            axi_arvalid <= host_rst_n && arvalid_next;
            ar_stale <= stale_next;
            queue_read_pointer <= core_running ? head : '0;
        end
    end

    // read data input register
    logic         rvalid_seen;
    logic         rready_seen;
    logic [511:0] rdata_seen;
    logic [1:0]   rresp_seen;
    logic         rdata_clk;

    crr_clock_gate u_rdata_gate (
        .clk         (host_clk),
        .enable      (axi_rready),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        rdata_seen <= axi_rdata;
        rresp_seen <= axi_rresp;
    end

    always_ff @(posedge host_clk) begin
        if (!running) begin
            rvalid_seen <= 1'b0;
            rready_seen <= 1'b0;
        end else begin
            rvalid_seen <= axi_rvalid;
            rready_seen <= axi_rready;
        end
    end

    // count beats and reads
    logic       beat;
    logic [1:0] beat_count;
    logic       burst_end;
    logic [6:0] outstanding;
    logic [6:0] outstanding_next;
    logic [6:0] discard;
    logic [6:0] discard_next;
    logic       keep;

    assign beat = rvalid_seen && rready_seen;
    assign burst_end = beat && beat_count == 2'd3;
    assign outstanding_next = outstanding + ar_take - burst_end;

    // Every read issued before a core reset is drained and dropped.
    always_comb begin
        if (!core_running) begin
            discard_next = outstanding_next;
        end else begin
            discard_next = discard + (ar_take && ar_stale) - (burst_end && discard != '0);
        end
    end

    assign keep = beat && core_running && discard == '0;

    always_ff @(posedge host_clk) begin
        if (!running) begin
            beat_count <= '0;
            outstanding <= '0;
            discard <= '0;
        end else begin
            beat_count <= beat_count + beat;
            outstanding <= outstanding_next;
            discard <= discard_next;
        end
    end

    // read data FIFO
    for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
        logic         entry_write;
        logic         entry_clk;
        logic [511:0] entry_data;
        logic [1:0]   entry_response;

        assign entry_write = keep && fifo_write_pointer[1:0] == i;

        crr_clock_gate u_entry_gate (
            .clk         (host_clk),
            .enable      (entry_write),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_data <= rdata_seen;
            entry_response <= rresp_seen;
        end

        assign fifo_data[i*512 +: 512] = entry_data;
        assign fifo_response[i*2 +: 2] = entry_response;
    end

    logic [POINTER_WIDTH-1:0] write_pointer_next;
    logic [POINTER_WIDTH-1:0] fill;

    assign write_pointer_next = core_running ? fifo_write_pointer + keep : '0;
    assign fill = write_pointer_next - fifo_read_pointer;

    // Ready leaves room for the beat in the input register and one more beat.
    always_ff @(posedge host_clk) begin
        if (!running) begin
            fifo_write_pointer <= '0;
            axi_rready <= 1'b0;
        end else begin
            fifo_write_pointer <= write_pointer_next;
            axi_rready <= host_rst_n && fill + axi_rready < FIFO_DEPTH;
        end
    end

    // queue open to new reads
    always_ff @(posedge host_clk) begin
        host_open <= running && core_running && discard_next == '0 && !stale_next;
    end

    // checks
    always_ff @(posedge host_clk) begin
        if (running) begin
            assert (!burst_end || outstanding != '0);
            assert (!keep || fill <= FIFO_DEPTH);
        end
    end

endmodule
