// Match unit

module crr_match
    import crr_pkg::*;
(
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      scan_en,

    // packets from the ingress
    input  logic                      packet_valid,
    input  logic [1:0]                packet_kind,
    input  logic [63:0]               packet_meta,
    input  logic [63:0]               packet_word,
    input  logic [SEQUENCE_WIDTH-1:0] packet_tag,
    input  logic                      packet_host_reset,
    input  logic                      packet_credit,
    input  logic                      framing_error,
    input  logic                      host_in_reset,

    // host reads
    output logic                      credit_release,
    output logic                      push_valid,
    output logic [ADDRESS_WIDTH-1:0]  push_address,

    // answers
    output logic                      commit_valid,
    output logic [SEQUENCE_WIDTH-1:0] commit_tag,
    output logic [1:0]                commit_answer,
    output logic [3:0]                commit_param,
    output logic                      header_write,
    output logic [TAG_WIDTH-1:0]      header_tag,
    output logic [63:0]               header_data
);

    // decide stage registers
    logic                      decide_valid;
    logic [1:0]                decide_kind;
    logic [7:0]                decide_operation;
    logic [5:0]                decide_peer;
    logic [1:0]                decide_select;
    logic [63:0]               decide_payload;
    logic [SEQUENCE_WIDTH-1:0] decide_tag;
    logic                      decide_host_reset;
    logic                      decide_credit;
    logic [63:0]               decide_word_a;
    logic [63:0]               decide_word_b;
    logic                      decide_armed;
    logic                      decide_bad_peer;
    logic                      decide_duplicate;
    logic                      decide_config_valid;

    // Parse stage: read both words of the operation's context.

    logic [7:0] parse_operation;
    logic       parse_read;

    assign parse_operation = packet_meta[META_OPERATION +: 8];
    assign parse_read = packet_valid && (packet_kind == KIND_REQUEST || packet_kind == KIND_CONFIG_READ);

    // context macros, banked by operation parity
    logic [63:0] even_word_a;
    logic [63:0] even_word_b;
    logic [63:0] odd_word_a;
    logic [63:0] odd_word_b;
    logic        write_valid;
    logic [7:0]  write_operation;
    logic [63:0] write_word_a;
    logic [63:0] write_word_b;
    logic        write_armed;

    crr_context_ram u_context_even_word_a (
        .clk           (clk),
        .read_enable   (parse_read && !parse_operation[0]),
        .read_address  (parse_operation[7:1]),
        .read_data     (even_word_a),
        .write_enable  (write_valid && !write_operation[0]),
        .write_address (write_operation[7:1]),
        .write_data    (write_word_a)
    );

    crr_context_ram u_context_even_word_b (
        .clk           (clk),
        .read_enable   (parse_read && !parse_operation[0]),
        .read_address  (parse_operation[7:1]),
        .read_data     (even_word_b),
        .write_enable  (write_valid && !write_operation[0]),
        .write_address (write_operation[7:1]),
        .write_data    (write_word_b)
    );

    crr_context_ram u_context_odd_word_a (
        .clk           (clk),
        .read_enable   (parse_read && parse_operation[0]),
        .read_address  (parse_operation[7:1]),
        .read_data     (odd_word_a),
        .write_enable  (write_valid && write_operation[0]),
        .write_address (write_operation[7:1]),
        .write_data    (write_word_a)
    );

    crr_context_ram u_context_odd_word_b (
        .clk           (clk),
        .read_enable   (parse_read && parse_operation[0]),
        .read_address  (parse_operation[7:1]),
        .read_data     (odd_word_b),
        .write_enable  (write_valid && write_operation[0]),
        .write_address (write_operation[7:1]),
        .write_data    (write_word_b)
    );

    // parse register
    logic                      read_valid;
    logic [1:0]                read_kind;
    logic [7:0]                read_operation;
    logic [5:0]                read_peer;
    logic [1:0]                read_select;
    logic [63:0]               read_payload;
    logic [SEQUENCE_WIDTH-1:0] read_tag;
    logic                      read_host_reset;
    logic                      read_credit;
    logic                      read_clk;

    crr_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (packet_valid),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    // A configuration write carries its context word in place of the header, which it does not answer.
    always_ff @(posedge read_clk) begin
        read_kind <= packet_kind;
        read_operation <= parse_operation;
        read_peer <= packet_meta[META_PEER +: 6];
        read_select <= packet_meta[META_SELECT +: 2];
        read_payload <= packet_kind == KIND_CONFIG_WRITE ? packet_word & WORD_A_MASK : packet_meta;
        read_tag <= packet_tag;
        read_host_reset <= packet_host_reset;
        read_credit <= packet_credit;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= packet_valid;
        end
    end

    // Compare with the packets two and three ahead now, to keep the compare out of the read stage.
    logic same_as_decide;
    logic same_as_write;

    always_ff @(posedge clk) begin
        same_as_decide <= decide_valid && decide_operation == parse_operation;
        same_as_write <= write_valid && write_operation == parse_operation;
    end

    // Read stage: take the words from the macros, or from the writes of the two packets ahead, which the
    // macros do not return yet.

    logic [63:0] held_word_a;
    logic [63:0] held_word_b;
    logic        forward_write;
    logic        forward_held;
    logic [63:0] macro_word_a;
    logic [63:0] macro_word_b;
    logic [63:0] read_word_a;
    logic [63:0] read_word_b;

    assign macro_word_a = read_operation[0] ? odd_word_a : even_word_a;
    assign macro_word_b = read_operation[0] ? odd_word_b : even_word_b;
    assign forward_write = write_valid && same_as_decide;
    assign forward_held = same_as_write;

    always_comb begin
        if (forward_write) begin
            read_word_a = write_word_a;
            read_word_b = write_word_b;
        end else if (forward_held) begin
            read_word_a = held_word_a;
            read_word_b = held_word_b;
        end else begin
            read_word_a = macro_word_a;
            read_word_b = macro_word_b;
        end
    end

    // check the configuration write
    logic [6:0] new_count;
    logic       new_dtype;
    logic [1:0] new_operator;
    logic       read_config_valid;

    assign new_count = read_payload[WORD_COUNT +: 7];
    assign new_dtype = read_payload[WORD_DTYPE];
    assign new_operator = read_payload[WORD_OPERATOR +: 2];
    assign read_config_valid = read_payload[7:0] == 8'd0
                            && new_count <= 7'd64
                            && new_operator != 2'd3
                            && !(new_dtype == DTYPE_FP64 && new_operator != OPERATOR_SUM);

    // check the words a stage early
    logic [255:0] armed;
    logic         read_armed;
    logic         read_bad_peer;
    logic         read_duplicate;
    logic         same_as_ahead;

    assign read_armed = armed[read_operation];
    assign read_bad_peer = {1'b0, read_peer} >= read_word_a[WORD_COUNT +: 7];
    assign read_duplicate = read_word_b[read_peer];

    always_ff @(posedge clk) begin
        same_as_ahead <= decide_valid && decide_operation == read_operation;
    end

    logic decide_clk;

    crr_clock_gate u_decide_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clk   (decide_clk)
    );

    always_ff @(posedge decide_clk) begin
        decide_kind <= read_kind;
        decide_operation <= read_operation;
        decide_peer <= read_peer;
        decide_select <= read_select;
        decide_payload <= read_payload;
        decide_tag <= read_tag;
        decide_host_reset <= read_host_reset;
        decide_credit <= read_credit;
        decide_word_a <= read_word_a;
        decide_word_b <= read_word_b;
        decide_armed <= read_armed;
        decide_bad_peer <= read_bad_peer;
        decide_duplicate <= read_duplicate;
        decide_config_valid <= read_config_valid;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            decide_valid <= 1'b0;
        end else begin
            decide_valid <= read_valid;
        end
    end

    // Decide stage: the packet one ahead wrote in the previous cycle, so take its words here.

    logic        forward_last;
    logic [63:0] word_a;
    logic [63:0] word_b;
    logic        operation_armed;

    assign forward_last = write_valid && same_as_ahead;
    assign word_a = forward_last ? write_word_a : decide_word_a;
    assign word_b = forward_last ? write_word_b : decide_word_b;
    assign operation_armed = forward_last ? write_armed : decide_armed;

    // check the request
    logic        request;
    logic        config_write;
    logic        config_read;
    logic        bad_peer;
    logic        duplicate;
    logic        host_reset;
    logic        accept;
    logic        answered;
    logic [3:0]  reject_status;
    logic [63:0] peer_bit;

    assign request = decide_valid && decide_kind == KIND_REQUEST;
    assign config_write = decide_valid && decide_kind == KIND_CONFIG_WRITE;
    assign config_read = decide_valid && decide_kind == KIND_CONFIG_READ;
    assign bad_peer = forward_last ? {1'b0, decide_peer} >= write_word_a[WORD_COUNT +: 7] : decide_bad_peer;
    assign duplicate = forward_last ? write_word_b[decide_peer] : decide_duplicate;
    assign host_reset = decide_host_reset || host_in_reset;
    assign accept = request && operation_armed && !bad_peer && !duplicate && !host_reset;
    assign answered = decide_valid && !(request && operation_armed && !bad_peer && duplicate);
    assign peer_bit = 64'd1 << decide_peer;

    always_comb begin
        if (!operation_armed) begin
            reject_status = STATUS_NOT_ARMED;
        end else if (bad_peer) begin
            reject_status = STATUS_BAD_PEER;
        end else begin
            reject_status = STATUS_HOST_RESET;
        end
    end


    // A framing error is known at the last beat. Delay it to the decide stage of its own packet, so that a counter
    // read sees exactly the packets that arrived before it.
    logic [1:0] framing_delay;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            framing_delay <= '0;
        end else begin
            framing_delay <= {framing_delay[0], framing_error};
        end
    end

    // Request events are counted a cycle late, which no counter read can see, since a request is eight beats long.
    logic duplicate_event;
    logic rejected_event;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            duplicate_event <= 1'b0;
            rejected_event <= 1'b0;
        end else begin
            duplicate_event <= request && operation_armed && !bad_peer && duplicate;
            rejected_event <= request && (!operation_armed || bad_peer);
        end
    end

    // count events
    logic [15:0] duplicate_count;
    logic [15:0] rejected_count;
    logic [15:0] invalid_count;
    logic [15:0] framing_count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            duplicate_count <= '0;
            rejected_count <= '0;
            invalid_count <= '0;
            framing_count <= '0;
        end else begin
            if (duplicate_event && duplicate_count != 16'hFFFF) begin
                duplicate_count <= duplicate_count + 1'b1;
            end
            if (rejected_event && rejected_count != 16'hFFFF) begin
                rejected_count <= rejected_count + 1'b1;
            end
            if (config_write && !decide_config_valid && invalid_count != 16'hFFFF) begin
                invalid_count <= invalid_count + 1'b1;
            end
            if (framing_delay[1] && framing_count != 16'hFFFF) begin
                framing_count <= framing_count + 1'b1;
            end
        end
    end

    // read for a configuration read
    logic [63:0] read_result;

    always_comb begin
        case (decide_select)
            SELECT_WORD_A: read_result = (word_a & WORD_A_MASK) | ({63'd0, operation_armed} << WORD_ARMED);
            SELECT_WORD_B: read_result = word_b;
            SELECT_COUNTERS: read_result = {framing_count, invalid_count, rejected_count, duplicate_count};
            default: read_result = 64'd0;
        endcase
    end

    // update the context and its armed flag
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            armed <= '0;
        end else if (config_write) begin
            armed[decide_operation] <= decide_config_valid;
        end
    end

    // Both words of a context are written together, so a forwarded context is always whole.
    logic write_clk;

    crr_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (config_write || accept),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_operation <= decide_operation;
        write_word_a <= config_write ? decide_payload : word_a;
        write_word_b <= config_write ? 64'd0 : word_b | peer_bit;
        write_armed <= config_write ? decide_config_valid : 1'b1;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= config_write || accept;
        end
    end

    // The macros return a word written at the edge of the read as the old word, so keep the last write one cycle.
    logic held_clk;

    crr_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (write_valid),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_word_a <= write_word_a;
        held_word_b <= write_word_b;
    end

    // Issue stage: read request, answer commit and header word.

    logic issue_clk;

    crr_clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (decide_valid),
        .test_enable (scan_en),
        .gated_clk   (issue_clk)
    );

    always_ff @(posedge issue_clk) begin
        push_address <= word_a[47:8];
        commit_tag <= decide_tag;
        header_tag <= decide_tag[TAG_WIDTH-1:0];
        header_data <= config_read ? read_result : decide_payload;
        if (accept) begin
            commit_answer <= ANSWER_RESULT;
            commit_param <= {1'b0, word_a[WORD_DTYPE], word_a[WORD_OPERATOR +: 2]};
        end else if (request && answered) begin
            commit_answer <= ANSWER_SINGLE;
            commit_param <= reject_status;
        end else if (request) begin
            commit_answer <= ANSWER_DROP;
            commit_param <= STATUS_OK;
        end else if (config_read) begin
            commit_answer <= ANSWER_SINGLE;
            commit_param <= STATUS_OK;
        end else begin
            commit_answer <= ANSWER_SINGLE;
            commit_param <= STATUS_BAD_KIND;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            push_valid <= 1'b0;
            credit_release <= 1'b0;
            commit_valid <= 1'b0;
            header_write <= 1'b0;
        end else begin
            push_valid <= accept;
            credit_release <= request && decide_credit && !accept;
            commit_valid <= decide_valid && !config_write;
            header_write <= answered && !config_write;
        end
    end

endmodule
