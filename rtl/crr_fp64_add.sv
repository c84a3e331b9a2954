// FP64 adder pipeline

module crr_fp64_add (
    input  logic [4:1]  stage_clk,
    input  logic [63:0] operand_a,
    input  logic [63:0] operand_b,
    output logic [63:0] sum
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
    logic [52:0] lost_window;
    logic        a_lost;
    logic        b_lost;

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

    // Collect the bits that alignment will push below the sticky position.
    // The smaller operand is not known yet, so both candidates are reduced.
    always_comb begin
        for (int i = 0; i < 53; i++) begin
            lost_window[i] = (i + 3) <= int'(distance);
        end
    end

    assign a_lost = |(a_significand & lost_window);
    assign b_lost = |(b_significand & lost_window);

    logic [52:0] s1_big_significand;
    logic [52:0] s1_small_significand;
    logic [10:0] s1_big_scale;
    logic [5:0]  s1_distance;
    logic        s1_sticky;
    logic        s1_subtract;
    logic        s1_sign;
    logic        s1_nan;
    logic        s1_inf;

    always_ff @(posedge stage_clk[1]) begin
        s1_big_significand <= a_larger ? a_significand : b_significand;
        s1_small_significand <= a_larger ? b_significand : a_significand;
        s1_big_scale <= a_larger ? a_scale : b_scale;
        s1_distance <= distance;
        s1_sticky <= a_larger ? b_lost : a_lost;
        s1_subtract <= a_sign ^ b_sign;
        // An exact zero from opposite signs is +0 under round to nearest.
        s1_sign <= (a_larger ? a_sign : b_sign) & ~((a_sign ^ b_sign) & magnitudes_equal);
        s1_nan <= a_nan | b_nan | (a_inf & b_inf & (a_sign ^ b_sign));
        s1_inf <= a_inf | b_inf;
    end

    // Stage 2: align and add

    logic [55:0] shifted;
    logic [55:0] aligned;
    logic [56:0] addend;
    logic [56:0] total;
    logic [5:0]  limit;

    assign shifted = {s1_small_significand, 3'b000} >> s1_distance;
    assign aligned = shifted | {55'd0, s1_sticky};
    assign addend = {1'b0, aligned} ^ {57{s1_subtract}};
    assign total = {1'b0, s1_big_significand, 3'b000} + addend + {56'd0, s1_subtract};

    // cap normalization at the minimum exponent
    assign limit = (s1_big_scale[10:6] != 5'd0) ? 6'd63 : s1_big_scale[5:0] - 6'd1;

    logic [56:0] s2_total;
    logic [10:0] s2_big_scale;
    logic [5:0]  s2_limit;
    logic        s2_sign;
    logic        s2_nan;
    logic        s2_inf;

    always_ff @(posedge stage_clk[2]) begin
        s2_total <= total;
        s2_big_scale <= s1_big_scale;
        s2_limit <= limit;
        s2_sign <= s1_sign;
        s2_nan <= s1_nan;
        s2_inf <= s1_inf;
    end

    // Stage 3: normalize

    logic [55:0] limit_marker;
    logic [63:0] search;
    logic        group_zero [7][64];
    logic [5:0]  group_count [7][64];
    logic [5:0]  leading_zeros;
    logic        carry;
    logic [55:0] normalized;
    logic [10:0] exponent;
    logic [10:0] exponent_field;
    logic        overflow;

    // A marker bit at the minimum-exponent position stops the shift there,
    // so results below the normal range come out subnormal.
    assign limit_marker = (s2_limit <= 6'd55) ? (56'h80_0000_0000_0000 >> s2_limit) : 56'd0;
    assign search = {s2_total[55:0] | limit_marker, 8'hFF};

    // count leading zeros as a tree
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

    assign leading_zeros = group_count[6][0];

    // shift right on carry, else left
    assign carry = s2_total[56];
    assign normalized = carry ? {s2_total[56:2], s2_total[1] | s2_total[0]} : s2_total[55:0] << leading_zeros;
    assign exponent = carry ? s2_big_scale + 11'd1 : s2_big_scale - {5'd0, leading_zeros};
    assign exponent_field = normalized[55] ? exponent : 11'd0;
    assign overflow = carry && (s2_big_scale == 11'd2046);

    logic [62:0] s3_packed;
    logic        s3_round;
    logic        s3_sticky;
    logic        s3_sign;
    logic        s3_nan;
    logic        s3_inf;

    always_ff @(posedge stage_clk[3]) begin
        s3_packed <= {exponent_field, normalized[54:3]};
        s3_round <= normalized[2];
        s3_sticky <= normalized[1] | normalized[0];
        s3_sign <= s2_sign;
        s3_nan <= s2_nan;
        s3_inf <= s2_inf | overflow;
    end

    // Stage 4: round and pack

    logic        round_up;
    logic [62:0] rounded;

    // The increment carries from fraction into exponent, which also covers
    // subnormal to normal and the largest finite value to infinity.
    assign round_up = s3_round & (s3_sticky | s3_packed[0]);
    assign rounded = s3_packed + {62'd0, round_up};

    always_ff @(posedge stage_clk[4]) begin
        if (s3_nan) begin
            sum <= QUIET_NAN;
        end else if (s3_inf) begin
            sum <= {s3_sign, 11'h7FF, 52'd0};
        end else begin
            sum <= {s3_sign, rounded};
        end
    end

endmodule
