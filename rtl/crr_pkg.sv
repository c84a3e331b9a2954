// Grouse-CRR common definitions

package crr_pkg;

    // tag ring
    localparam int TAGS = 64;
    localparam int TAG_WIDTH = 6;
    localparam int SEQUENCE_WIDTH = 7;

    // host read queue and read data FIFO, both indexed by 3-bit wrapping pointers
    localparam int QUEUE_DEPTH = 4;
    localparam int FIFO_DEPTH = 4;
    localparam int POINTER_WIDTH = 3;
    localparam int ADDRESS_WIDTH = 40;

    // packet kinds, rx_meta[63:62]
    localparam logic [1:0] KIND_REQUEST = 2'd0;
    localparam logic [1:0] KIND_CONFIG_WRITE = 2'd1;
    localparam logic [1:0] KIND_CONFIG_READ = 2'd2;
    localparam logic [1:0] KIND_RESERVED = 2'd3;

    // header fields (least significant bit)
    localparam int META_KIND = 62;
    localparam int META_OPERATION = 48;
    localparam int META_PEER = 40;
    localparam int META_SELECT = 32;

    // context word A fields (least significant bit)
    localparam int WORD_BASE = 0;
    localparam int WORD_COUNT = 48;
    localparam int WORD_DTYPE = 56;
    localparam int WORD_OPERATOR = 58;
    localparam int WORD_ARMED = 63;

    // bits 59:58, 56, 54:48 and 47:0
    localparam logic [63:0] WORD_A_MASK = 64'h0D7F_FFFF_FFFF_FFFF;

    // configuration read selects
    localparam logic [1:0] SELECT_WORD_A = 2'd0;
    localparam logic [1:0] SELECT_WORD_B = 2'd1;
    localparam logic [1:0] SELECT_COUNTERS = 2'd2;

    // datatypes and operators
    localparam logic DTYPE_FP64 = 1'b0;
    localparam logic DTYPE_INT64 = 1'b1;
    localparam logic [1:0] OPERATOR_SUM = 2'd0;
    localparam logic [1:0] OPERATOR_MIN = 2'd1;
    localparam logic [1:0] OPERATOR_MAX = 2'd2;

    // answer status on tx_status
    localparam logic [3:0] STATUS_OK = 4'd0;
    localparam logic [3:0] STATUS_NOT_ARMED = 4'd1;
    localparam logic [3:0] STATUS_BAD_PEER = 4'd2;
    localparam logic [3:0] STATUS_SLVERR = 4'd3;
    localparam logic [3:0] STATUS_DECERR = 4'd4;
    localparam logic [3:0] STATUS_HOST_RESET = 4'd5;
    localparam logic [3:0] STATUS_BAD_KIND = 4'd6;

    // AXI4 read responses
    localparam logic [1:0] RESP_SLVERR = 2'd2;
    localparam logic [1:0] RESP_DECERR = 2'd3;

    // beat information carried through the array: tag, last beat, status
    localparam int BEAT_INFO_WIDTH = 11;

    // answer kinds committed to the packetizer
    localparam logic [1:0] ANSWER_RESULT = 2'd0;
    localparam logic [1:0] ANSWER_SINGLE = 2'd1;
    localparam logic [1:0] ANSWER_DROP = 2'd2;

endpackage
