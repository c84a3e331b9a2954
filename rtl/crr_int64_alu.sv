// INT64 sum, min and max

module crr_int64_alu #(
    parameter int STAGES = 4
) (
    input  logic [STAGES:1] stage_clk,
    input  logic [63:0]     operand_a,
    input  logic [63:0]     operand_b,
    input  logic [1:0]      operation,
    output logic [63:0]     result
);

    logic signed [63:0] a_value;
    logic signed [63:0] b_value;
    logic [63:0] total;
    logic        a_less;
    logic [63:0] early;

    // Operation codes 0 and 3 both give the sum.
    always_comb begin
        a_value = operand_a;
        b_value = operand_b;
        total = operand_a + operand_b;
        a_less = a_value < b_value;
        case (operation)
            2'd1: early = a_less ? operand_a : operand_b;
            2'd2: early = a_less ? operand_b : operand_a;
            default: early = total;
        endcase
    end

    // pad to the adder depth
    for (genvar k = 1; k <= STAGES; k++) begin : g_delay
        logic [63:0] value;

        if (k == 1) begin : g_first
            always_ff @(posedge stage_clk[k]) begin
                value <= early;
            end
        end else begin : g_next
            always_ff @(posedge stage_clk[k]) begin
                value <= g_delay[k-1].value;
            end
        end
    end

    assign result = g_delay[STAGES].value;

endmodule
