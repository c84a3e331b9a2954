// Ingress parser

module crr_ingress
    import crr_pkg::*;
(
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      core_rst_n,
    input  logic                      scan_en,

    // receive stream
    input  logic                      rx_valid,
    output logic                      rx_ready,
    input  logic [255:0]              rx_data,
    input  logic [63:0]               rx_meta,
    input  logic                      rx_last,

    // staging phase
    input  logic                      phase_a,
    input  logic                      phase_repeat,

    // tags and read credits
    input  logic [SEQUENCE_WIDTH-1:0] tag_head,
    input  logic [2:0]                read_credits,
    input  logic                      host_in_reset,
    output logic                      credit_reserve,

    // packets to the match unit
    output logic                      packet_valid,
    output logic [1:0]                packet_kind,
    output logic [63:0]               packet_meta,
    output logic [63:0]               packet_word,
    output logic [SEQUENCE_WIDTH-1:0] packet_tag,
    output logic                      packet_host_reset,
    output logic                      packet_credit,
    output logic                      framing_error,

    // staging writes
    output logic                      stage_write,
    output logic                      stage_bank,
    output logic [7:0]                stage_address,
    output logic [255:0]              stage_data,

    // staging progress
    input  logic [TAG_WIDTH-1:0]      query_tag,
    input  logic [1:0]                query_pair,
    output logic                      query_staged,
    input  logic [TAG_WIDTH-1:0]      query_next_tag,
    output logic                      query_next_staged
);

    // input register
    logic         beat_valid;
    logic [255:0] beat_data;
    logic [63:0]  beat_meta;
    logic         beat_last;
    logic         beat_clk;
    logic         hold;

    crr_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (rx_ready),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        beat_data <= rx_data;
        beat_meta <= rx_meta;
        beat_last <= rx_last;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= (rx_valid & rx_ready) | hold;
        end
    end

    // packet state
    logic                      in_request;
    logic [2:0]                beat_index;
    logic [TAG_WIDTH-1:0]      request_tag;
    logic                      frame_bad;
    logic [SEQUENCE_WIDTH-1:0] tag_tail;

    // decode the head beat
    logic                 first;
    logic [1:0]           kind;
    logic                 request_first;
    logic                 takes_tag;
    logic                 operand;
    logic [2:0]           operand_index;
    logic [TAG_WIDTH-1:0] operand_tag;
    logic                 packet_end;
    logic                 accept;

    assign first = !in_request;
    assign kind = beat_meta[META_KIND +: 2];
    assign request_first = first && kind == KIND_REQUEST;
    assign takes_tag = first && kind != KIND_CONFIG_WRITE;
    assign operand = request_first || in_request;
    assign operand_index = in_request ? beat_index : 3'd0;
    assign operand_tag = in_request ? request_tag : tag_tail[TAG_WIDTH-1:0];
    assign packet_end = in_request ? beat_index == 3'd7 : kind != KIND_REQUEST;

    // schedule the staging write
    logic                 delay_valid;
    logic [255:0]         delay_data;
    logic [TAG_WIDTH-1:0] delay_tag;
    logic [2:0]           delay_index;
    logic                 delay_clk;
    logic                 write_bank;
    logic                 delay_ready;
    logic                 delay_stuck;
    logic                 direct;
    logic                 defer;

    // Phase A writes bank 1 and phase B writes bank 0.
    assign write_bank = phase_a;
    assign delay_ready = delay_valid && delay_index[0] == write_bank;
    assign delay_stuck = delay_valid && !delay_ready;

    // A delayed beat is stuck only when the phase repeats after realignment, and rx_ready is already low then.
    assign hold = beat_valid && delay_stuck;
    assign accept = beat_valid && !hold;
    assign direct = accept && operand && !delay_valid && operand_index[0] == write_bank;
    assign defer = accept && operand && !direct;

    crr_clock_gate u_delay_gate (
        .clk         (clk),
        .enable      (defer),
        .test_enable (scan_en),
        .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
        delay_data <= beat_data;
        delay_tag <= operand_tag;
        delay_index <= operand_index;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            delay_valid <= 1'b0;
        end else begin
            delay_valid <= defer || delay_stuck;
        end
    end

    // staging write port
    logic [TAG_WIDTH-1:0] written_tag;
    logic [2:0]           written_index;

    assign stage_write = delay_ready || direct;
    assign written_tag = delay_ready ? delay_tag : operand_tag;
    assign written_index = delay_ready ? delay_index : operand_index;
    assign stage_bank = written_index[0];
    assign stage_address = {written_tag, written_index[2:1]};
    assign stage_data = delay_ready ? delay_data : beat_data;

    // track staged beats
    logic [TAGS-1:0]      complete;
    logic                 progress_valid;
    logic [TAG_WIDTH-1:0] progress_tag;
    logic [2:0]           progress_count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            complete <= '0;
            progress_valid <= 1'b0;
            progress_tag <= '0;
            progress_count <= '0;
        end else begin
            if (accept && takes_tag) begin
                complete[tag_tail[TAG_WIDTH-1:0]] <= 1'b0;
            end
            if (stage_write) begin
                if (written_index == 3'd7) begin
                    complete[written_tag] <= 1'b1;
                    progress_valid <= 1'b0;
                end else if (written_index == 3'd0) begin
                    progress_valid <= 1'b1;
                    progress_tag <= written_tag;
                    progress_count <= 3'd1;
                end else begin
                    progress_count <= progress_count + 3'd1;
                end
            end
        end
    end

    assign query_staged = complete[query_tag]
                       || (progress_valid && progress_tag == query_tag && progress_count[2:1] > query_pair);
    assign query_next_staged = complete[query_next_tag]
                            || (progress_valid && progress_tag == query_next_tag && progress_count[2:1] != 2'd0);

    // advance the packet
    logic mismatch;

    assign mismatch = beat_last != packet_end;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_request <= 1'b0;
            beat_index <= '0;
            request_tag <= '0;
            frame_bad <= 1'b0;
            tag_tail <= '0;
        end else if (accept) begin
            if (request_first) begin
                in_request <= 1'b1;
                beat_index <= 3'd1;
                request_tag <= tag_tail[TAG_WIDTH-1:0];
            end else if (in_request) begin
                beat_index <= beat_index + 3'd1;
                in_request <= beat_index != 3'd7;
            end
            frame_bad <= !packet_end && (frame_bad || mismatch);
            if (takes_tag) begin
                tag_tail <= tag_tail + 1'b1;
            end
        end
    end

    assign framing_error = accept && packet_end && (frame_bad || mismatch);

    // hand the header to the match unit
    assign packet_valid = accept && first;
    assign packet_kind = kind;
    assign packet_meta = beat_meta;
    assign packet_word = beat_data[63:0];
    assign packet_tag = tag_tail;
    assign packet_host_reset = host_in_reset;
    assign credit_reserve = accept && request_first && !host_in_reset;
    assign packet_credit = credit_reserve;

    // Receive ready looks two beats ahead, because a beat can arrive at the edge that computes rx_ready and another
    // at the next one. Two first beats can take two tags but only one read credit, since a request is eight beats.
    logic [3:0]                remaining;
    logic [SEQUENCE_WIDTH-1:0] tail_next;
    logic [SEQUENCE_WIDTH-1:0] tags_used;
    logic                      tags_one;
    logic                      tags_two;
    logic                      credit_left;
    logic                      ready_next;

    always_comb begin
        if (accept && request_first) begin
            remaining = 4'd7;
        end else if (accept && in_request) begin
            remaining = 4'd7 - beat_index;
        end else if (in_request) begin
            remaining = 4'd8 - beat_index;
        end else begin
            remaining = 4'd0;
        end
    end

    assign tail_next = tag_tail + (accept && takes_tag);
    assign tags_used = tail_next - tag_head;
    assign tags_one = tags_used < TAGS;
    assign tags_two = tags_used < TAGS - 1;
    assign credit_left = host_in_reset || read_credits > {2'b00, credit_reserve};

    always_comb begin
        if (remaining >= 4'd2) begin
            ready_next = 1'b1;
        end else if (remaining == 4'd1) begin
            ready_next = tags_one && credit_left;
        end else begin
            ready_next = tags_two && credit_left;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || !core_rst_n) begin
            rx_ready <= 1'b0;
        end else begin
            rx_ready <= ready_next && !phase_repeat;
        end
    end

    // checks
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(hold && rx_ready));
            assert (!(accept && takes_tag) || tags_used <= TAGS);
            assert (!credit_reserve || read_credits != 3'd0);
            assert (!(delay_ready && accept && operand) || operand_index[0] != write_bank);
        end
    end

endmodule
