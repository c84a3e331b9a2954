// Reduction array

module crr_array #(
    parameter int LANES      = 4,
    parameter int INFO_WIDTH = 16
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  in_valid,
    input  logic [255:0]          in_host,
    input  logic [255:0]          in_peer,
    input  logic                  in_dtype,
    input  logic [1:0]            in_operator,
    input  logic [INFO_WIDTH-1:0] in_info,
    output logic                  out_valid,
    output logic [255:0]          out_data,
    output logic [INFO_WIDTH-1:0] out_info
);

    localparam int BEAT_CYCLES = (4 + LANES - 1) / LANES;

    // Mirrors the LATENCY of crr_lane.
    localparam int LANE_LATENCY = 7;

    localparam int LATENCY = LANE_LATENCY + BEAT_CYCLES - 1;

    logic        lead_valid;
    logic [63:0] lane_out_result [LANES];

    if (BEAT_CYCLES == 1) begin : g_full

        logic [INFO_WIDTH-1:0] lead_info_out;

        // one element per lane
        for (genvar j = 0; j < LANES; j++) begin : g_lane
            if (j == 0) begin : g_lead
                crr_lane #(
                    .INFO_WIDTH (INFO_WIDTH)
                ) u_lane (
                    .clk         (clk),
                    .rst_n       (rst_n),
                    .scan_en     (scan_en),
                    .in_valid    (in_valid),
                    .in_host     (in_host[64*j +: 64]),
                    .in_peer     (in_peer[64*j +: 64]),
                    .in_dtype    (in_dtype),
                    .in_operator (in_operator),
                    .in_info     (in_info),
                    .out_valid   (lead_valid),
                    .out_result  (lane_out_result[j]),
                    .out_info    (lead_info_out)
                );
            end else begin : g_other
                logic unused_valid;
                logic unused_info;

                crr_lane #(
                    .INFO_WIDTH (1)
                ) u_lane (
                    .clk         (clk),
                    .rst_n       (rst_n),
                    .scan_en     (scan_en),
                    .in_valid    (in_valid),
                    .in_host     (in_host[64*j +: 64]),
                    .in_peer     (in_peer[64*j +: 64]),
                    .in_dtype    (in_dtype),
                    .in_operator (in_operator),
                    .in_info     (1'b0),
                    .out_valid   (unused_valid),
                    .out_result  (lane_out_result[j]),
                    .out_info    (unused_info)
                );
            end

            assign out_data[64*j +: 64] = lane_out_result[j];
        end

        assign out_valid = lead_valid;
        assign out_info = lead_info_out;

    end else begin : g_split

        // Elements 0 to LANES-1 enter in the cycle of in_valid, and the rest
        // one cycle later from this register.
        localparam int LATER = 4 - LANES;

        logic                  second;
        logic                  hold_clk;
        logic [64*LATER-1:0]   later_host;
        logic [64*LATER-1:0]   later_peer;
        logic                  later_dtype;
        logic [1:0]            later_operator;
        logic [INFO_WIDTH-1:0] later_info;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                second <= 1'b0;
            end else begin
                second <= in_valid;
            end
        end

        crr_clock_gate u_hold_gate (
            .clk         (clk),
            .enable      (in_valid),
            .test_enable (scan_en),
            .gated_clk   (hold_clk)
        );

        always_ff @(posedge hold_clk) begin
            later_host <= in_host[255:64*LANES];
            later_peer <= in_peer[255:64*LANES];
            later_dtype <= in_dtype;
            later_operator <= in_operator;
            later_info <= in_info;
        end

        // Lane 0 carries the beat info and a flag that marks the second group.
        logic [INFO_WIDTH:0] lead_info_out;

        for (genvar j = 0; j < LANES; j++) begin : g_lane
            logic                  valid;
            logic [63:0]           host;
            logic [63:0]           peer;
            logic                  dtype;
            logic [1:0]            operation;

            if (j < LATER) begin : g_mux
                assign valid = in_valid | second;
                assign host = second ? later_host[64*j +: 64] : in_host[64*j +: 64];
                assign peer = second ? later_peer[64*j +: 64] : in_peer[64*j +: 64];
            end else begin : g_direct
                assign valid = in_valid;
                assign host = in_host[64*j +: 64];
                assign peer = in_peer[64*j +: 64];
            end

            assign dtype = second ? later_dtype : in_dtype;
            assign operation = second ? later_operator : in_operator;

            if (j == 0) begin : g_lead
                crr_lane #(
                    .INFO_WIDTH (INFO_WIDTH + 1)
                ) u_lane (
                    .clk         (clk),
                    .rst_n       (rst_n),
                    .scan_en     (scan_en),
                    .in_valid    (valid),
                    .in_host     (host),
                    .in_peer     (peer),
                    .in_dtype    (dtype),
                    .in_operator (operation),
                    .in_info     ({second, later_info}),
                    .out_valid   (lead_valid),
                    .out_result  (lane_out_result[j]),
                    .out_info    (lead_info_out)
                );
            end else begin : g_other
                logic unused_valid;
                logic unused_info;

                crr_lane #(
                    .INFO_WIDTH (1)
                ) u_lane (
                    .clk         (clk),
                    .rst_n       (rst_n),
                    .scan_en     (scan_en),
                    .in_valid    (valid),
                    .in_host     (host),
                    .in_peer     (peer),
                    .in_dtype    (dtype),
                    .in_operator (operation),
                    .in_info     (1'b0),
                    .out_valid   (unused_valid),
                    .out_result  (lane_out_result[j]),
                    .out_info    (unused_info)
                );
            end
        end

        // reassemble the beat
        logic               last;
        logic               early_clk;
        logic [64*LANES-1:0] early_result;

        assign last = lead_info_out[INFO_WIDTH];

        crr_clock_gate u_early_gate (
            .clk         (clk),
            .enable      (lead_valid & ~last),
            .test_enable (scan_en),
            .gated_clk   (early_clk)
        );

        for (genvar j = 0; j < LANES; j++) begin : g_early
            always_ff @(posedge early_clk) begin
                early_result[64*j +: 64] <= lane_out_result[j];
            end
        end

        assign out_data[64*LANES-1:0] = early_result;

        for (genvar j = 0; j < LATER; j++) begin : g_late
            assign out_data[64*(LANES+j) +: 64] = lane_out_result[j];
        end

        assign out_valid = lead_valid & last;
        assign out_info = lead_info_out[INFO_WIDTH-1:0];

    end

endmodule
