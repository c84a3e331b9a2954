// Grouse-CRR collective reduction responder

module grouse_crr
    import crr_pkg::*;
#(
    parameter int LANES = 4
) (
    input  logic         core_clk,
    input  logic         host_clk,
    input  logic         core_rst_n,
    input  logic         host_rst_n,

    // receive stream
    input  logic         rx_valid,
    output logic         rx_ready,
    input  logic [255:0] rx_data,
    input  logic [63:0]  rx_meta,
    input  logic         rx_last,

    // transmit stream
    output logic         tx_valid,
    output logic [255:0] tx_data,
    output logic [63:0]  tx_meta,
    output logic         tx_last,
    output logic [3:0]   tx_status,
    input  logic         tx_credit,

    // host AXI4 read
    output logic         axi_arvalid,
    input  logic         axi_arready,
    output logic [47:0]  axi_araddr,
    output logic [7:0]   axi_arlen,
    output logic [2:0]   axi_arsize,
    output logic [1:0]   axi_arburst,
    input  logic         axi_rvalid,
    output logic         axi_rready,
    input  logic [511:0] axi_rdata,
    input  logic [1:0]   axi_rresp,

    // scan
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // Chains are stitched after synthesis.
    assign scan_out = '0;

    // core reset register
    logic core_reset_n;

    always_ff @(posedge core_clk) begin
        core_reset_n <= core_rst_n;
    end

    // ingress to match unit
    logic                      packet_valid;
    logic [1:0]                packet_kind;
    logic [63:0]               packet_meta;
    logic [63:0]               packet_word;
    logic [SEQUENCE_WIDTH-1:0] packet_tag;
    logic                      packet_host_reset;
    logic                      packet_credit;
    logic                      framing_error;

    // read credits and requests
    logic                     credit_reserve;
    logic                     credit_release;
    logic [2:0]               read_credits;
    logic                     push_valid;
    logic [ADDRESS_WIDTH-1:0] push_address;

    // host crossing
    logic [QUEUE_DEPTH*ADDRESS_WIDTH-1:0] queue_address;
    logic [POINTER_WIDTH-1:0]             queue_write_pointer;
    logic [POINTER_WIDTH-1:0]             queue_read_pointer;
    logic                                 host_in_reset;
    logic                                 host_open;
    logic                                 host_toggle;
    logic [POINTER_WIDTH-1:0]             fifo_write_pointer;
    logic [FIFO_DEPTH*512-1:0]            fifo_data;
    logic [FIFO_DEPTH*2-1:0]              fifo_response;
    logic [POINTER_WIDTH-1:0]             fifo_read_pointer;

    // host beats
    logic         beat_ready;
    logic [1:0]   beat_response;
    logic         beat_take;
    logic [511:0] host_data;
    logic         read_retire;
    logic         read_lost;

    // answers
    logic                      commit_valid;
    logic [SEQUENCE_WIDTH-1:0] commit_tag;
    logic [1:0]                commit_answer;
    logic [3:0]                commit_param;
    logic                      header_write;
    logic [TAG_WIDTH-1:0]      header_tag;
    logic [63:0]               header_data;
    logic [SEQUENCE_WIDTH-1:0] tag_head;

    // staging
    logic                 phase_a;
    logic                 phase_repeat;
    logic                 stage_write;
    logic                 stage_bank;
    logic [7:0]           stage_address;
    logic [255:0]         stage_data;
    logic [TAG_WIDTH-1:0] query_tag;
    logic [1:0]           query_pair;
    logic                 query_staged;
    logic [TAG_WIDTH-1:0] query_next_tag;
    logic                 query_next_staged;
    logic                 read_low;
    logic                 read_high;
    logic [7:0]           read_address;
    logic [255:0]         low_data;
    logic [255:0]         high_data;

    // reduction array
    logic                       array_valid;
    logic [255:0]               array_host;
    logic [255:0]               array_peer;
    logic                       array_dtype;
    logic [1:0]                 array_operator;
    logic [BEAT_INFO_WIDTH-1:0] array_info;
    logic                       array_out_valid;
    logic [255:0]               array_out_data;
    logic [BEAT_INFO_WIDTH-1:0] array_out_info;

    crr_ingress u_ingress (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .core_rst_n        (core_rst_n),
        .scan_en           (scan_en),
        .rx_valid          (rx_valid),
        .rx_ready          (rx_ready),
        .rx_data           (rx_data),
        .rx_meta           (rx_meta),
        .rx_last           (rx_last),
        .phase_a           (phase_a),
        .phase_repeat      (phase_repeat),
        .tag_head          (tag_head),
        .read_credits      (read_credits),
        .host_in_reset     (host_in_reset),
        .credit_reserve    (credit_reserve),
        .packet_valid      (packet_valid),
        .packet_kind       (packet_kind),
        .packet_meta       (packet_meta),
        .packet_word       (packet_word),
        .packet_tag        (packet_tag),
        .packet_host_reset (packet_host_reset),
        .packet_credit     (packet_credit),
        .framing_error     (framing_error),
        .stage_write       (stage_write),
        .stage_bank        (stage_bank),
        .stage_address     (stage_address),
        .stage_data        (stage_data),
        .query_tag         (query_tag),
        .query_pair        (query_pair),
        .query_staged      (query_staged),
        .query_next_tag    (query_next_tag),
        .query_next_staged (query_next_staged)
    );

    crr_match u_match (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .scan_en           (scan_en),
        .packet_valid      (packet_valid),
        .packet_kind       (packet_kind),
        .packet_meta       (packet_meta),
        .packet_word       (packet_word),
        .packet_tag        (packet_tag),
        .packet_host_reset (packet_host_reset),
        .packet_credit     (packet_credit),
        .framing_error     (framing_error),
        .host_in_reset     (host_in_reset),
        .credit_release    (credit_release),
        .push_valid        (push_valid),
        .push_address      (push_address),
        .commit_valid      (commit_valid),
        .commit_tag        (commit_tag),
        .commit_answer     (commit_answer),
        .commit_param      (commit_param),
        .header_write      (header_write),
        .header_tag        (header_tag),
        .header_data       (header_data)
    );

    crr_fetch_core u_fetch_core (
        .clk                 (core_clk),
        .rst_n               (core_reset_n),
        .scan_en             (scan_en),
        .credit_reserve      (credit_reserve),
        .credit_release      (credit_release),
        .read_credits        (read_credits),
        .push_valid          (push_valid),
        .push_address        (push_address),
        .queue_address       (queue_address),
        .queue_write_pointer (queue_write_pointer),
        .queue_read_pointer  (queue_read_pointer),
        .host_in_reset       (host_in_reset),
        .host_open           (host_open),
        .fifo_write_pointer  (fifo_write_pointer),
        .fifo_data           (fifo_data),
        .fifo_response       (fifo_response),
        .fifo_read_pointer   (fifo_read_pointer),
        .beat_ready          (beat_ready),
        .beat_response       (beat_response),
        .beat_take           (beat_take),
        .host_data           (host_data),
        .read_retire         (read_retire),
        .read_lost           (read_lost)
    );

    crr_fetch_host u_fetch_host (
        .host_clk            (host_clk),
        .host_rst_n          (host_rst_n),
        .scan_en             (scan_en),
        .axi_arvalid         (axi_arvalid),
        .axi_arready         (axi_arready),
        .axi_araddr          (axi_araddr),
        .axi_arlen           (axi_arlen),
        .axi_arsize          (axi_arsize),
        .axi_arburst         (axi_arburst),
        .axi_rvalid          (axi_rvalid),
        .axi_rready          (axi_rready),
        .axi_rdata           (axi_rdata),
        .axi_rresp           (axi_rresp),
        .core_running        (core_reset_n),
        .queue_address       (queue_address),
        .queue_write_pointer (queue_write_pointer),
        .queue_read_pointer  (queue_read_pointer),
        .host_in_reset       (host_in_reset),
        .host_open           (host_open),
        .host_toggle         (host_toggle),
        .fifo_write_pointer  (fifo_write_pointer),
        .fifo_data           (fifo_data),
        .fifo_response       (fifo_response),
        .fifo_read_pointer   (fifo_read_pointer)
    );

    crr_staging u_staging (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .host_toggle   (host_toggle),
        .phase_a       (phase_a),
        .phase_repeat  (phase_repeat),
        .write_valid   (stage_write),
        .write_bank    (stage_bank),
        .write_address (stage_address),
        .write_data    (stage_data),
        .read_low      (read_low),
        .read_high     (read_high),
        .read_address  (read_address),
        .low_data      (low_data),
        .high_data     (high_data)
    );

    crr_array #(
        .LANES      (LANES),
        .INFO_WIDTH (BEAT_INFO_WIDTH)
    ) u_array (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .in_valid    (array_valid),
        .in_host     (array_host),
        .in_peer     (array_peer),
        .in_dtype    (array_dtype),
        .in_operator (array_operator),
        .in_info     (array_info),
        .out_valid   (array_out_valid),
        .out_data    (array_out_data),
        .out_info    (array_out_info)
    );

    crr_packetizer #(
        .LANES (LANES)
    ) u_packetizer (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .core_rst_n        (core_rst_n),
        .scan_en           (scan_en),
        .tx_valid          (tx_valid),
        .tx_data           (tx_data),
        .tx_meta           (tx_meta),
        .tx_last           (tx_last),
        .tx_status         (tx_status),
        .tx_credit         (tx_credit),
        .commit_valid      (commit_valid),
        .commit_tag        (commit_tag),
        .commit_answer     (commit_answer),
        .commit_param      (commit_param),
        .header_write      (header_write),
        .header_tag        (header_tag),
        .header_data       (header_data),
        .tag_head          (tag_head),
        .beat_ready        (beat_ready),
        .beat_response     (beat_response),
        .beat_take         (beat_take),
        .host_data         (host_data),
        .read_lost         (read_lost),
        .read_retire       (read_retire),
        .phase_a           (phase_a),
        .phase_repeat      (phase_repeat),
        .query_tag         (query_tag),
        .query_pair        (query_pair),
        .query_staged      (query_staged),
        .query_next_tag    (query_next_tag),
        .query_next_staged (query_next_staged),
        .read_low          (read_low),
        .read_high         (read_high),
        .read_address      (read_address),
        .low_data          (low_data),
        .high_data         (high_data),
        .array_valid       (array_valid),
        .array_host        (array_host),
        .array_peer        (array_peer),
        .array_dtype       (array_dtype),
        .array_operator    (array_operator),
        .array_info        (array_info),
        .array_out_valid   (array_out_valid),
        .array_out_data    (array_out_data),
        .array_out_info    (array_out_info)
    );

endmodule
