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
    logic        take_b;

    // Operation codes 0 and 3 both give the sum.
    always_comb begin
        a_value = operand_a;
        b_value = operand_b;
        total = operand_a + operand_b;
        a_less = a_value < b_value;
        case (operation)
            2'd1: take_b = ~a_less;
            2'd2: take_b = a_less;
            default: take_b = 1'b0;
        endcase
    end

    // Register both candidates and select one stage later, so the
    // compare does not drive 64 multiplexers in the cycle it settles.
    logic [63:0] first;
    logic [63:0] second;
    logic        second_taken;

    always_ff @(posedge stage_clk[1]) begin
        first <= (operation == 2'd1 || operation == 2'd2) ? operand_a : total;
        second <= operand_b;
        second_taken <= take_b;
    end

    // pad to the adder's last stage
    for (genvar k = 2; k <= STAGES; k++) begin : g_delay
        logic [63:0] value;

        if (k == 2) begin : g_first
            always_ff @(posedge stage_clk[k]) begin
                value <= second_taken ? second : first;
            end
        end else begin : g_next
            always_ff @(posedge stage_clk[k]) begin
                value <= g_delay[k-1].value;
            end
        end
    end

    assign result = g_delay[STAGES].value;

endmodule
