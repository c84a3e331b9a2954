// Reduction lane

module crr_lane #(
    parameter int INFO_WIDTH = 1
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  in_valid,
    input  logic [63:0]           in_host,
    input  logic [63:0]           in_peer,
    input  logic                  in_dtype,
    input  logic [1:0]            in_operator,
    input  logic [INFO_WIDTH-1:0] in_info,
    output logic                  out_valid,
    output logic [63:0]           out_result,
    output logic [INFO_WIDTH-1:0] out_info
);

    // Operand register plus the six stages of crr_fp64_add.
    localparam int LATENCY = 7;

    // stage valids
    logic [LATENCY-1:0] valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid <= '0;
        end else begin
            valid <= {valid[LATENCY-2:0], in_valid};
        end
    end

    // stage clock gates
    logic [LATENCY-1:0] stage_enable;
    logic [LATENCY-1:0] stage_clk;

    assign stage_enable = valid | {valid[LATENCY-2:0], in_valid};

    for (genvar k = 0; k < LATENCY; k++) begin : g_gate
        crr_clock_gate u_gate (
            .clk         (clk),
            .enable      (stage_enable[k]),
            .test_enable (scan_en),
            .gated_clk   (stage_clk[k])
        );
    end

    // operand register
    logic [63:0] host;
    logic [63:0] peer;
    logic [1:0]  operation;

    always_ff @(posedge stage_clk[0]) begin
        host <= in_host;
        peer <= in_peer;
        operation <= in_operator;
    end

    // info alongside the pipeline
    for (genvar k = 0; k < LATENCY; k++) begin : g_side
        logic [INFO_WIDTH-1:0] info;

        if (k == 0) begin : g_first
            always_ff @(posedge stage_clk[k]) begin
                info <= in_info;
            end
        end else begin : g_next
            always_ff @(posedge stage_clk[k]) begin
                info <= g_side[k-1].info;
            end
        end
    end

    // datatype up to the last stage, where it selects the result
    for (genvar k = 0; k < LATENCY - 1; k++) begin : g_dtype
        logic dtype;

        if (k == 0) begin : g_first
            always_ff @(posedge stage_clk[k]) begin
                dtype <= in_dtype;
            end
        end else begin : g_next
            always_ff @(posedge stage_clk[k]) begin
                dtype <= g_dtype[k-1].dtype;
            end
        end
    end

    // arithmetic
    logic [63:0] int_result;

    // The INT64 result is delayed one stage less than the adder, whose last register it shares.
    crr_int64_alu #(
        .STAGES (LATENCY - 2)
    ) u_int64_alu (
        .stage_clk (stage_clk[LATENCY-2:1]),
        .operand_a (host),
        .operand_b (peer),
        .operation (operation),
        .result    (int_result)
    );

    crr_fp64_add u_fp64_add (
        .stage_clk      (stage_clk[LATENCY-1:1]),
        .operand_a      (host),
        .operand_b      (peer),
        .integer_select (g_dtype[LATENCY-2].dtype),
        .integer_result (int_result),
        .result         (out_result)
    );

    assign out_valid = valid[LATENCY-1];
    assign out_info = g_side[LATENCY-1].info;

endmodule
