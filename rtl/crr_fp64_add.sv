// FP64 adder pipeline

module crr_fp64_add (
    input  logic [6:1]  stage_clk,
    input  logic [63:0] operand_a,
    input  logic [63:0] operand_b,
    input  logic        integer_select,
    input  logic [63:0] integer_result,
    output logic [63:0] result
);

    localparam logic [63:0] QUIET_NAN = 64'h7FF8_0000_0000_0000;

    // Stage 1: classify, order by magnitude, alignment distance

    logic        a_sign;
    logic        b_sign;
    logic [10:0] a_exponent;
    logic [10:0] b_exponent;
    logic [51:0] a_fraction;
    logic [51:0] b_fraction;
    logic        a_nan;
    logic        b_nan;
    logic        a_inf;
    logic        b_inf;
    logic [10:0] a_scale;
    logic [10:0] b_scale;
    logic [52:0] a_significand;
    logic [52:0] b_significand;
    logic        a_larger;
    logic        magnitudes_equal;
    logic [11:0] a_minus_b;
    logic [10:0] b_minus_a;
    logic [10:0] distance_full;
    logic [5:0]  distance;

    assign a_sign = operand_a[63];
    assign b_sign = operand_b[63];
    assign a_exponent = operand_a[62:52];
    assign b_exponent = operand_b[62:52];
    assign a_fraction = operand_a[51:0];
    assign b_fraction = operand_b[51:0];

    assign a_nan = (a_exponent == 11'h7FF) && (a_fraction != 52'd0);
    assign b_nan = (b_exponent == 11'h7FF) && (b_fraction != 52'd0);
    assign a_inf = (a_exponent == 11'h7FF) && (a_fraction == 52'd0);
    assign b_inf = (b_exponent == 11'h7FF) && (b_fraction == 52'd0);

    // Subnormals and zeros scale like exponent 1 without the hidden bit.
    assign a_scale = (a_exponent == 11'd0) ? 11'd1 : a_exponent;
    assign b_scale = (b_exponent == 11'd0) ? 11'd1 : b_exponent;
    assign a_significand = {a_exponent != 11'd0, a_fraction};
    assign b_significand = {b_exponent != 11'd0, b_fraction};

    // compare magnitudes
    assign a_larger = operand_a[62:0] >= operand_b[62:0];
    assign magnitudes_equal = operand_a[62:0] == operand_b[62:0];

    // measure exponent distance
    assign a_minus_b = {1'b0, a_scale} - {1'b0, b_scale};
    assign b_minus_a = b_scale - a_scale;
    assign distance_full = a_minus_b[11] ? b_minus_a : a_minus_b[10:0];
    assign distance = (distance_full[10:6] != 5'd0) ? 6'd63 : distance_full[5:0];

    logic [52:0] s1_big_significand;
    logic [52:0] s1_small_significand;
    logic [10:0] s1_big_scale;
    logic [5:0]  s1_distance;
    logic        s1_subtract;
    logic        s1_sign;
    logic        s1_nan;
    logic        s1_inf;

    always_ff @(posedge stage_clk[1]) begin
        s1_big_significand <= a_larger ? a_significand : b_significand;
        s1_small_significand <= a_larger ? b_significand : a_significand;
        s1_big_scale <= a_larger ? a_scale : b_scale;
        s1_distance <= distance;
        s1_subtract <= a_sign ^ b_sign;
        // An exact zero from opposite signs is +0 under round to nearest.
        s1_sign <= (a_larger ? a_sign : b_sign) & ~((a_sign ^ b_sign) & magnitudes_equal);
        s1_nan <= a_nan | b_nan | (a_inf & b_inf & (a_sign ^ b_sign));
        s1_inf <= a_inf | b_inf;
    end

    // Stage 2: align

    logic [52:0] lost_window;
    logic        sticky;
    logic [55:0] shifted;
    logic [5:0]  limit;

    // Collect the bits that alignment pushes down to or below the sticky position.
    always_comb begin
        for (int i = 0; i < 53; i++) begin
            lost_window[i] = (i + 3) <= int'(s1_distance);
        end
    end

    assign sticky = |(s1_small_significand & lost_window);
    assign shifted = {s1_small_significand, 3'b000} >> s1_distance;

    // cap normalization at the minimum exponent
    assign limit = (s1_big_scale[10:6] != 5'd0) ? 6'd63 : s1_big_scale[5:0] - 6'd1;

    logic [55:0] s2_addend;
    logic [52:0] s2_big_significand;
    logic [10:0] s2_big_scale;
    logic [5:0]  s2_limit;
    logic        s2_subtract;
    logic        s2_sign;
    logic        s2_nan;
    logic        s2_inf;

    // Invert the smaller operand here, where there is time for the subtract fanout.
    always_ff @(posedge stage_clk[2]) begin
        s2_addend <= (shifted | {55'd0, sticky}) ^ {56{s1_subtract}};
        s2_big_significand <= s1_big_significand;
        s2_big_scale <= s1_big_scale;
        s2_limit <= limit;
        s2_subtract <= s1_subtract;
        s2_sign <= s1_sign;
        s2_nan <= s1_nan;
        s2_inf <= s1_inf;
    end

    // Stage 3: add

    logic [56:0] total;

    assign total = {1'b0, s2_big_significand, 3'b000} + {s2_subtract, s2_addend} + {56'd0, s2_subtract};

    logic [56:0] s3_total;
    logic [10:0] s3_big_scale;
    logic [5:0]  s3_limit;
    logic        s3_sign;
    logic        s3_nan;
    logic        s3_inf;

    always_ff @(posedge stage_clk[3]) begin
        s3_total <= total;
        s3_big_scale <= s2_big_scale;
        s3_limit <= s2_limit;
        s3_sign <= s2_sign;
        s3_nan <= s2_nan;
        s3_inf <= s2_inf;
    end

    // Stage 4: count leading zeros

    logic [55:0] limit_marker;
    logic [63:0] search;
    logic        group_zero [7][64];
    logic [5:0]  group_count [7][64];

    // A marker bit at the minimum-exponent position stops the shift there,
    // so results below the normal range come out subnormal.
    assign limit_marker = (s3_limit <= 6'd55) ? (56'h80_0000_0000_0000 >> s3_limit) : 56'd0;
    assign search = {s3_total[55:0] | limit_marker, 8'hFF};

    // count as a tree
    always_comb begin
        for (int g = 0; g < 64; g++) begin
            group_zero[0][g] = ~search[g];
            group_count[0][g] = 6'd0;
        end
        for (int level = 1; level < 7; level++) begin
            for (int g = 0; g < 64; g++) begin
                if (g < (64 >> level)) begin
                    group_zero[level][g] = group_zero[level-1][2*g+1] & group_zero[level-1][2*g];
                    if (group_zero[level-1][2*g+1]) begin
                        group_count[level][g] = group_count[level-1][2*g] | 6'(1 << (level - 1));
                    end else begin
                        group_count[level][g] = group_count[level-1][2*g+1];
                    end
                end else begin
                    group_zero[level][g] = 1'b0;
                    group_count[level][g] = 6'd0;
                end
            end
        end
    end

    logic [56:0] s4_total;
    logic [5:0]  s4_leading_zeros;
    logic [10:0] s4_big_scale;
    logic        s4_sign;
    logic        s4_nan;
    logic        s4_inf;

    always_ff @(posedge stage_clk[4]) begin
        s4_total <= s3_total;
        s4_leading_zeros <= group_count[6][0];
        s4_big_scale <= s3_big_scale;
        s4_sign <= s3_sign;
        s4_nan <= s3_nan;
        s4_inf <= s3_inf;
    end

    // Stage 5: normalize

    logic        carry;
    logic [55:0] normalized;
    logic [10:0] exponent;
    logic [10:0] exponent_field;
    logic        overflow;

    // shift right on carry, else left
    assign carry = s4_total[56];
    assign normalized = carry ? {s4_total[56:2], s4_total[1] | s4_total[0]} : s4_total[55:0] << s4_leading_zeros;
    assign exponent = carry ? s4_big_scale + 11'd1 : s4_big_scale - {5'd0, s4_leading_zeros};
    assign exponent_field = normalized[55] ? exponent : 11'd0;
    assign overflow = carry && (s4_big_scale == 11'd2046);

    logic [62:0] s5_packed;
    logic        s5_round;
    logic        s5_sticky;
    logic        s5_sign;
    logic        s5_nan;
    logic        s5_inf;

    always_ff @(posedge stage_clk[5]) begin
        s5_packed <= {exponent_field, normalized[54:3]};
        s5_round <= normalized[2];
        s5_sticky <= normalized[1] | normalized[0];
        s5_sign <= s4_sign;
        s5_nan <= s4_nan;
        s5_inf <= s4_inf | overflow;
    end

    // Stage 6: round and pack

    logic        round_up;
    logic [62:0] rounded;

    // The increment carries from fraction into exponent, which also covers
    // subnormal to normal and the largest finite value to infinity.
    assign round_up = s5_round & (s5_sticky | s5_packed[0]);
    assign rounded = s5_packed + {62'd0, round_up};

    // The INT64 result joins here to save its last pipeline register.
    always_ff @(posedge stage_clk[6]) begin
        if (integer_select) begin
            result <= integer_result;
        end else if (s5_nan) begin
            result <= QUIET_NAN;
        end else if (s5_inf) begin
            result <= {s5_sign, 11'h7FF, 52'd0};
        end else begin
            result <= {s5_sign, rounded};
        end
    end

endmodule
