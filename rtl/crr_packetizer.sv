// Result packetizer

module crr_packetizer
    import crr_pkg::*;
#(
    parameter int LANES = 4
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       core_rst_n,
    input  logic                       scan_en,

    // transmit stream
    output logic                       tx_valid,
    output logic [255:0]               tx_data,
    output logic [63:0]                tx_meta,
    output logic                       tx_last,
    output logic [3:0]                 tx_status,
    input  logic                       tx_credit,

    // answers from the match unit
    input  logic                       commit_valid,
    input  logic [SEQUENCE_WIDTH-1:0]  commit_tag,
    input  logic [1:0]                 commit_answer,
    input  logic [3:0]                 commit_param,
    input  logic                       header_write,
    input  logic [TAG_WIDTH-1:0]       header_tag,
    input  logic [63:0]                header_data,
    output logic [SEQUENCE_WIDTH-1:0]  tag_head,

    // host beats
    input  logic                       beat_ready,
    input  logic [1:0]                 beat_response,
    output logic                       beat_take,
    input  logic [511:0]               host_data,
    input  logic                       read_lost,
    output logic                       read_retire,

    // staging
    input  logic                       phase_a,
    input  logic                       phase_repeat,
    output logic [TAG_WIDTH-1:0]       query_tag,
    output logic [1:0]                 query_pair,
    input  logic                       query_staged,
    output logic [TAG_WIDTH-1:0]       query_next_tag,
    input  logic                       query_next_staged,
    output logic                       read_low,
    output logic                       read_high,
    output logic [7:0]                 read_address,
    input  logic [255:0]               low_data,
    input  logic [255:0]               high_data,

    // reduction array
    output logic                       array_valid,
    output logic [255:0]               array_host,
    output logic [255:0]               array_peer,
    output logic                       array_dtype,
    output logic [1:0]                 array_operator,
    output logic [BEAT_INFO_WIDTH-1:0] array_info,
    input  logic                       array_out_valid,
    input  logic [255:0]               array_out_data,
    input  logic [BEAT_INFO_WIDTH-1:0] array_out_info
);

    // Mirror BEAT_CYCLES and LATENCY of crr_array. A host beat enters the array two cycles after its launch.
    localparam int BEAT_CYCLES = (4 + LANES - 1) / LANES;
    localparam int LATENCY = 7 + BEAT_CYCLES - 1;
    localparam int LINE_DEPTH = 2 + LATENCY;
    localparam int HIGH_STAGE = 2 + BEAT_CYCLES;
    localparam logic [1:0] LAUNCH_SPACING = 2'(2 * BEAT_CYCLES - 1);

    // Transmit credits. The three possible next counts are formed ahead of the launch decision, which only selects.
    logic       credit_seen;
    logic [7:0] credits;
    logic       credits_one;
    logic       credits_two;
    logic [7:0] credits_keep;
    logic [7:0] credits_less_one;
    logic [7:0] credits_less_two;
    logic       launch;
    logic       emit_line;

    assign credits_keep = credits + credit_seen;
    assign credits_less_one = credits_keep - 8'd1;
    assign credits_less_two = credits_keep - 8'd2;

    always_ff @(posedge clk) begin
        credit_seen <= tx_credit && core_rst_n;
        if (!rst_n) begin
            credits <= '0;
            credits_one <= 1'b0;
            credits_two <= 1'b0;
        end else if (launch) begin
            credits <= credits_less_two;
            credits_one <= credits_keep >= 8'd3;
            credits_two <= credits_keep >= 8'd4;
        end else if (emit_line) begin
            credits <= credits_less_one;
            credits_one <= credits_keep >= 8'd2;
            credits_two <= credits_keep >= 8'd3;
        end else begin
            credits <= credits_keep;
            credits_one <= credits_keep >= 8'd1;
            credits_two <= credits_keep >= 8'd2;
        end
    end

    // answer table, written in ring order
    logic [TAGS-1:0][1:0]      answer_kind;
    logic [TAGS-1:0][3:0]      answer_param;
    logic [SEQUENCE_WIDTH-1:0] commit_next;

    always_ff @(posedge clk) begin
        if (commit_valid) begin
            answer_kind[commit_tag[TAG_WIDTH-1:0]] <= commit_answer;
            answer_param[commit_tag[TAG_WIDTH-1:0]] <= commit_param;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            commit_next <= '0;
        end else if (commit_valid) begin
            commit_next <= commit_tag + 1'b1;
        end
    end

    // launcher state
    logic [SEQUENCE_WIDTH-1:0] launch_seq;
    logic [2:0]                launch_beat;
    logic                      decerr_seen;
    logic                      slverr_seen;
    logic [1:0]                cooldown;
    logic [1:0]                virtual_count;

    // launch records, stage k holds the launch of k cycles ago
    logic [HIGH_STAGE:1]                record_valid;
    logic [HIGH_STAGE:1][TAG_WIDTH-1:0] record_tag;
    logic [1:0]                         record_pair;
    logic [HIGH_STAGE:1]                record_dtype;
    logic [HIGH_STAGE:1][1:0]           record_operator;
    logic [HIGH_STAGE:1]                record_final;
    logic [HIGH_STAGE:1][3:0]           record_status;

    // Hold the answer of the current tag in registers, and look up the next one ahead of the step that needs it.
    logic [TAG_WIDTH-1:0]      tag;
    logic [SEQUENCE_WIDTH-1:0] next_seq;
    logic [SEQUENCE_WIDTH-1:0] commit_after;
    logic                      committed;
    logic [1:0]                kind;
    logic [3:0]                param;
    logic                      staged;
    logic                      finish;
    logic                      is_result;
    logic                      is_single;
    logic                      is_drop;
    logic                      stay_hit;
    logic                      next_hit;

    assign tag = launch_seq[TAG_WIDTH-1:0];
    assign next_seq = launch_seq + 1'b1;
    assign commit_after = commit_valid ? commit_tag + 1'b1 : commit_next;
    assign stay_hit = commit_valid && commit_tag == launch_seq;
    assign next_hit = commit_valid && commit_tag == next_seq;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            committed <= 1'b0;
            kind <= ANSWER_RESULT;
            param <= '0;
        end else if (finish) begin
            committed <= next_seq != commit_after;
            kind <= next_hit ? commit_answer : answer_kind[next_seq[TAG_WIDTH-1:0]];
            param <= next_hit ? commit_param : answer_param[next_seq[TAG_WIDTH-1:0]];
        end else begin
            committed <= launch_seq != commit_after;
            if (stay_hit) begin
                kind <= commit_answer;
                param <= commit_param;
            end
        end
    end

    // A staged beat stays staged while its tag is live, so a registered answer is one cycle late at worst. The next
    // tag is asked too, so that a result can follow a one-beat answer without a lost cycle.
    always_ff @(posedge clk) begin
        if (!rst_n || launch) begin
            staged <= 1'b0;
        end else if (finish) begin
            staged <= query_next_staged;
        end else begin
            staged <= query_staged;
        end
    end

    assign is_result = committed && kind == ANSWER_RESULT;
    assign is_single = committed && kind == ANSWER_SINGLE;
    assign is_drop = committed && kind == ANSWER_DROP;

    // The two-beat buffer ahead of the transmit register is modelled here as it will be when these items reach it.
    // A one-beat answer that would meet the high half of a host beat there needs a free place.
    logic high_entry;
    logic high_pending;
    logic line_room;

    assign high_entry = record_valid[BEAT_CYCLES];

    // With fewer than four lanes the high half enters later, and nothing may be placed ahead of it.
    if (BEAT_CYCLES > 1) begin : g_pending
        assign high_pending = |record_valid[BEAT_CYCLES-1:1];
    end else begin : g_no_pending
        assign high_pending = 1'b0;
    end
    assign line_room = !(high_entry && virtual_count == 2'd2) && !high_pending;

    // choose the step
    logic       single;
    logic       fill;
    logic       line_last;
    logic [3:0] line_status;

    assign launch = is_result && !read_lost && beat_ready && phase_a && !phase_repeat && staged
                 && credits_two && cooldown == 2'd0;
    assign single = (is_single || (is_result && read_lost && launch_beat == 3'd0)) && credits_one && line_room;
    assign fill = is_result && read_lost && launch_beat != 3'd0 && credits_one && line_room;
    assign emit_line = single || fill;
    assign finish = is_drop || single || (fill && launch_beat == 3'd7) || (launch && launch_beat == 3'd6);
    assign line_last = single || launch_beat == 3'd7;

    always_comb begin
        if (single && !is_result) begin
            line_status = param;
        end else if (line_last) begin
            line_status = STATUS_HOST_RESET;
        end else begin
            line_status = STATUS_OK;
        end
    end

    assign read_retire = finish && is_result;
    assign beat_take = launch;
    assign query_tag = tag;
    assign query_pair = launch_beat[2:1];
    assign query_next_tag = next_seq[TAG_WIDTH-1:0];

    // accumulate read responses
    logic       decerr_now;
    logic       slverr_now;
    logic [3:0] result_status;

    assign decerr_now = decerr_seen || beat_response == RESP_DECERR;
    assign slverr_now = slverr_seen || beat_response == RESP_SLVERR;
    assign result_status = decerr_now ? STATUS_DECERR : (slverr_now ? STATUS_SLVERR : STATUS_OK);

    // advance the launcher
    logic [1:0] arrivals;

    assign arrivals = 2'(launch || emit_line) + 2'(high_entry);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            launch_seq <= '0;
            launch_beat <= '0;
            decerr_seen <= 1'b0;
            slverr_seen <= 1'b0;
            cooldown <= '0;
            virtual_count <= '0;
        end else begin
            if (finish) begin
                launch_seq <= launch_seq + 1'b1;
                launch_beat <= '0;
                decerr_seen <= 1'b0;
                slverr_seen <= 1'b0;
            end else if (launch) begin
                launch_beat <= launch_beat + 3'd2;
                decerr_seen <= decerr_now;
                slverr_seen <= slverr_now;
            end else if (fill) begin
                launch_beat <= launch_beat + 3'd1;
            end
            if (launch) begin
                cooldown <= LAUNCH_SPACING;
            end else if (cooldown != 2'd0) begin
                cooldown <= cooldown - 2'd1;
            end
            virtual_count <= virtual_count + arrivals - 2'(virtual_count != 2'd0);
        end
    end

    // shift the launch records
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            record_valid <= '0;
        end else begin
            record_valid <= {record_valid[HIGH_STAGE-1:1], launch};
        end
        record_tag <= {record_tag[HIGH_STAGE-1:1], tag};
        record_pair <= launch_beat[2:1];
        record_dtype <= {record_dtype[HIGH_STAGE-1:1], param[2]};
        record_operator <= {record_operator[HIGH_STAGE-1:1], param[1:0]};
        record_final <= {record_final[HIGH_STAGE-1:1], launch_beat == 3'd6};
        record_status <= {record_status[HIGH_STAGE-1:1], result_status};
    end

    // staging reads, bank 0 in the launch cycle and bank 1 in the next
    assign read_low = launch;
    assign read_high = record_valid[1];
    assign read_address = record_valid[1] ? {record_tag[1], record_pair} : {tag, launch_beat[2:1]};

    // array input
    logic high_now;
    logic final_now;

    assign high_now = record_valid[HIGH_STAGE];
    assign final_now = high_now && record_final[HIGH_STAGE];
    assign array_valid = record_valid[2] || high_now;
    assign array_host = high_now ? host_data[511:256] : host_data[255:0];
    assign array_peer = high_now ? high_data : low_data;
    assign array_dtype = high_now ? record_dtype[HIGH_STAGE] : record_dtype[2];
    assign array_operator = high_now ? record_operator[HIGH_STAGE] : record_operator[2];
    assign array_info = {high_now ? record_tag[HIGH_STAGE] : record_tag[2], final_now,
                         final_now ? record_status[HIGH_STAGE] : STATUS_OK};

    // one-beat answers and zero beats, delayed to meet the array output in order
    logic [LINE_DEPTH:1]                line_valid;
    logic [LINE_DEPTH:1][TAG_WIDTH-1:0] line_tag;
    logic [LINE_DEPTH:1]                line_end;
    logic [LINE_DEPTH:1][3:0]           line_code;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            line_valid <= '0;
        end else begin
            line_valid <= {line_valid[LINE_DEPTH-1:1], emit_line};
        end
        line_tag <= {line_tag[LINE_DEPTH-1:1], tag};
        line_end <= {line_end[LINE_DEPTH-1:1], line_last};
        line_code <= {line_code[LINE_DEPTH-1:1], line_status};
    end

    // two-beat buffer, array beat first when both arrive
    logic                      array_in;
    logic                      line_in;
    logic [1:0]                queue_count;
    logic                      queue_head;
    logic                      queue_pop;
    logic                      array_slot;
    logic                      line_slot;
    logic [1:0][255:0]         slot_data;
    logic [1:0]                slot_zero;
    logic [1:0][TAG_WIDTH-1:0] slot_tag;
    logic [1:0]                slot_last;
    logic [1:0][3:0]           slot_status;

    assign array_in = array_out_valid;
    assign line_in = line_valid[LINE_DEPTH];
    assign queue_pop = queue_count != 2'd0;
    assign array_slot = queue_head ^ queue_count[0];
    assign line_slot = array_in ? !array_slot : array_slot;

    for (genvar s = 0; s < 2; s++) begin : g_slot
        logic         array_write;
        logic         line_write;
        logic         data_clk;
        logic [255:0] beat_data;

        assign array_write = array_in && array_slot == s;
        assign line_write = line_in && line_slot == s;

        crr_clock_gate u_data_gate (
            .clk         (clk),
            .enable      (array_write),
            .test_enable (scan_en),
            .gated_clk   (data_clk)
        );

        always_ff @(posedge data_clk) begin
            beat_data <= array_out_data;
        end

        assign slot_data[s] = beat_data;

        always_ff @(posedge clk) begin
            if (array_write) begin
                slot_zero[s] <= 1'b0;
                slot_tag[s] <= array_out_info[BEAT_INFO_WIDTH-1 -: TAG_WIDTH];
                slot_last[s] <= array_out_info[4];
                slot_status[s] <= array_out_info[3:0];
            end else if (line_write) begin
                slot_zero[s] <= 1'b1;
                slot_tag[s] <= line_tag[LINE_DEPTH];
                slot_last[s] <= line_end[LINE_DEPTH];
                slot_status[s] <= line_code[LINE_DEPTH];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_count <= '0;
            queue_head <= 1'b0;
        end else begin
            queue_count <= queue_count + 2'(array_in) + 2'(line_in) - 2'(queue_pop);
            queue_head <= queue_head ^ queue_pop;
        end
    end

    // Read the header one cycle ahead, for the item that the transmit register takes next.
    logic [TAG_WIDTH-1:0] next_tag;
    logic                 next_read;
    logic [63:0]          header_read_data;

    assign next_tag = queue_count == 2'd2 ? slot_tag[!queue_head]
                    : (array_in ? array_out_info[BEAT_INFO_WIDTH-1 -: TAG_WIDTH] : line_tag[LINE_DEPTH]);
    assign next_read = queue_count == 2'd2 || array_in || line_in;

    crr_header_ram u_header_ram (
        .clk           (clk),
        .read_enable   (next_read),
        .read_address  (next_tag),
        .read_data     (header_read_data),
        .write_enable  (header_write),
        .write_address (header_tag),
        .write_data    (header_data)
    );

    // transmit register
    logic                 tx_clk;
    logic [TAG_WIDTH-1:0] tx_tag;

    crr_clock_gate u_tx_gate (
        .clk         (clk),
        .enable      (queue_pop),
        .test_enable (scan_en),
        .gated_clk   (tx_clk)
    );

    always_ff @(posedge tx_clk) begin
        tx_data <= slot_zero[queue_head] ? 256'd0 : slot_data[queue_head];
        tx_meta <= header_read_data;
        tx_tag <= slot_tag[queue_head];
    end

    always_ff @(posedge clk) begin
        if (!rst_n || !core_rst_n) begin
            tx_valid <= 1'b0;
            tx_last <= 1'b0;
            tx_status <= '0;
        end else begin
            tx_valid <= queue_pop;
            if (queue_pop) begin
                tx_last <= slot_last[queue_head];
                tx_status <= slot_status[queue_head];
            end
        end
    end

    // free tags in ring order
    logic [TAGS-1:0] done;
    logic            advance;

    assign advance = done[tag_head[TAG_WIDTH-1:0]];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done <= '0;
            tag_head <= '0;
        end else begin
            if (advance) begin
                done[tag_head[TAG_WIDTH-1:0]] <= 1'b0;
                tag_head <= tag_head + 1'b1;
            end
            if (tx_valid && tx_last) begin
                done[tx_tag] <= 1'b1;
            end
            if (is_drop) begin
                done[tag] <= 1'b1;
            end
        end
    end

    // checks
    logic [LINE_DEPTH:1] expect_array;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            expect_array <= '0;
        end else begin
            expect_array <= {expect_array[LINE_DEPTH-1:1], launch || high_entry};
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (array_out_valid == expect_array[LINE_DEPTH]);
            assert (3'(queue_count) + 3'(array_in) + 3'(line_in) - 3'(queue_pop) <= 3'd2);
            assert (!commit_valid || commit_tag == commit_next);
            assert (!(launch && emit_line));
        end
    end

endmodule
