// Operand staging

module crr_staging (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // staging phase
    input  logic         host_toggle,
    output logic         phase_a,
    output logic         phase_repeat,

    // ingress writes
    input  logic         write_valid,
    input  logic         write_bank,
    input  logic [7:0]   write_address,
    input  logic [255:0] write_data,

    // array reads, bank 0 in phase A and bank 1 in phase B
    input  logic         read_low,
    input  logic         read_high,
    input  logic [7:0]   read_address,
    output logic [255:0] low_data,
    output logic [255:0] high_data
);

    // align the phase to the host clock
    logic toggle_seen;
    logic host_edge;
    logic phase_next;

    always_ff @(posedge clk) begin
        toggle_seen <= host_toggle;
    end

    // The cycle in which the host toggle differs from its copy follows a host edge.
    assign host_edge = host_toggle != toggle_seen;

    always_comb begin
        if (host_edge) begin
            phase_next = 1'b0;
        end else if (!rst_n) begin
            phase_next = 1'b1;
        end else begin
            phase_next = !phase_a;
        end
    end

    always_ff @(posedge clk) begin
        phase_a <= phase_next;
    end

    assign phase_repeat = phase_next == phase_a;

    // bank ports
    logic       write_low;
    logic       write_high;
    logic       enable_low;
    logic       enable_high;
    logic [7:0] address_low;
    logic [7:0] address_high;

    assign write_low = write_valid && !write_bank;
    assign write_high = write_valid && write_bank;
    assign enable_low = write_low || read_low;
    assign enable_high = write_high || read_high;
    assign address_low = write_low ? write_address : read_address;
    assign address_high = write_high ? write_address : read_address;

    // macros
    logic [255:0] bank0_read;
    logic [255:0] bank1_read;

    crr_staging_ram u_bank0_low (
        .clk          (clk),
        .enable       (enable_low),
        .write_enable (write_low),
        .address      (address_low),
        .write_data   (write_data[127:0]),
        .read_data    (bank0_read[127:0])
    );

    crr_staging_ram u_bank0_high (
        .clk          (clk),
        .enable       (enable_low),
        .write_enable (write_low),
        .address      (address_low),
        .write_data   (write_data[255:128]),
        .read_data    (bank0_read[255:128])
    );

    crr_staging_ram u_bank1_low (
        .clk          (clk),
        .enable       (enable_high),
        .write_enable (write_high),
        .address      (address_high),
        .write_data   (write_data[127:0]),
        .read_data    (bank1_read[127:0])
    );

    crr_staging_ram u_bank1_high (
        .clk          (clk),
        .enable       (enable_high),
        .write_enable (write_high),
        .address      (address_high),
        .write_data   (write_data[255:128]),
        .read_data    (bank1_read[255:128])
    );

    // register read data
    logic low_pending;
    logic high_pending;
    logic low_clk;
    logic high_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            low_pending <= 1'b0;
            high_pending <= 1'b0;
        end else begin
            low_pending <= read_low;
            high_pending <= read_high;
        end
    end

    crr_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (low_pending),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
    );

    crr_clock_gate u_high_gate (
        .clk         (clk),
        .enable      (high_pending),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
        low_data <= bank0_read;
    end

    always_ff @(posedge high_clk) begin
        high_data <= bank1_read;
    end

    // checks
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(read_low && write_low));
            assert (!(read_high && write_high));
            assert (!write_valid || write_bank == phase_a);
            assert (!read_low || phase_a);
            assert (!read_high || !phase_a);
        end
    end

endmodule
