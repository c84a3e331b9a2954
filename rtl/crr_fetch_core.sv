// Host fetch, core side

module crr_fetch_core
    import crr_pkg::*;
(
    input  logic                               clk,
    input  logic                               rst_n,
    input  logic                               scan_en,

    // read credits
    input  logic                               credit_reserve,
    input  logic                               credit_release,
    output logic [2:0]                         read_credits,

    // read requests from the match unit
    input  logic                               push_valid,
    input  logic [ADDRESS_WIDTH-1:0]           push_address,

    // read queue, held here and read by the host domain
    output logic [QUEUE_DEPTH*ADDRESS_WIDTH-1:0] queue_address,
    output logic [POINTER_WIDTH-1:0]           queue_write_pointer,
    input  logic [POINTER_WIDTH-1:0]           queue_read_pointer,
    input  logic                               host_in_reset,
    input  logic                               host_open,

    // read data, held in the host domain
    input  logic [POINTER_WIDTH-1:0]           fifo_write_pointer,
    input  logic [FIFO_DEPTH*512-1:0]          fifo_data,
    input  logic [FIFO_DEPTH*2-1:0]            fifo_response,
    output logic [POINTER_WIDTH-1:0]           fifo_read_pointer,

    // host beats toward the array
    output logic                               beat_ready,
    output logic [1:0]                         beat_response,
    input  logic                               beat_take,
    output logic [511:0]                       host_data,

    // reads in flight
    input  logic                               read_retire,
    output logic                               read_lost
);

    // queue slots
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_slot
        logic                     slot_write;
        logic                     slot_clk;
        logic [ADDRESS_WIDTH-1:0] address;

        assign slot_write = push_valid && queue_write_pointer[1:0] == i;

        crr_clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (slot_write),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            address <= push_address;
        end

        assign queue_address[i*ADDRESS_WIDTH +: ADDRESS_WIDTH] = address;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_write_pointer <= '0;
        end else if (push_valid) begin
            queue_write_pointer <= queue_write_pointer + 1'b1;
        end
    end

    // count read credits
    logic [2:0] reserved;
    logic [2:0] occupancy;
    logic [3:0] used;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reserved <= '0;
        end else begin
            reserved <= reserved + credit_reserve - credit_release - push_valid;
        end
    end

    assign occupancy = queue_write_pointer - queue_read_pointer;
    assign used = occupancy + reserved;
    assign read_credits = (host_open && used < QUEUE_DEPTH) ? 3'(QUEUE_DEPTH - used) : 3'd0;

    // read the FIFO head
    logic       copy_pending;
    logic [1:0] copy_slot;
    logic       copy_clk;

    assign beat_ready = !host_in_reset && fifo_write_pointer != fifo_read_pointer;
    assign beat_response = fifo_response[fifo_read_pointer[1:0]*2 +: 2];

    always_ff @(posedge clk) begin
        if (!rst_n || host_in_reset) begin
            fifo_read_pointer <= '0;
        end else if (beat_take) begin
            fifo_read_pointer <= fifo_read_pointer + 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            copy_pending <= 1'b0;
        end else begin
            copy_pending <= beat_take;
        end
        copy_slot <= fifo_read_pointer[1:0];
    end

    // The slot is freed at the take, but the host domain sees the new pointer one core cycle later at the
    // earliest, so the entry is still whole when it is copied here.
    crr_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (copy_pending),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
        host_data <= fifo_data[copy_slot*512 +: 512];
    end

    // track reads issued and not yet in the array
    logic       retired;
    logic [6:0] outstanding;
    logic [6:0] outstanding_next;
    logic [6:0] lost;

    // Count a retired read one cycle late to keep the launch decision off this adder. The lost flag allows for it.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            retired <= 1'b0;
        end else begin
            retired <= read_retire;
        end
    end

    assign outstanding_next = outstanding + push_valid - retired;

    // Every read not yet fully taken is lost while the host domain is in reset.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            outstanding <= '0;
            lost <= '0;
        end else begin
            outstanding <= outstanding_next;
            if (host_in_reset) begin
                lost <= outstanding_next;
            end else if (retired && lost != '0) begin
                lost <= lost - 1'b1;
            end
        end
    end

    assign read_lost = lost != '0 && !(retired && lost == 7'd1);

    // checks
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!push_valid || host_in_reset || occupancy < QUEUE_DEPTH);
            assert (!beat_take || beat_ready);
            assert (!retired || outstanding != '0);
        end
    end

endmodule
