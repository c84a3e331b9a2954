// Grouse-CRR testbench package

package grouse_crr_tb_pkg;

  // packet kinds
  localparam int KIND_REQUEST = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_READ = 2;
  localparam int KIND_RESERVED = 3;

  // status codes
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_NOT_ARMED = 4'd1;
  localparam logic [3:0] STATUS_BAD_PEER = 4'd2;
  localparam logic [3:0] STATUS_SLVERR = 4'd3;
  localparam logic [3:0] STATUS_DECERR = 4'd4;
  localparam logic [3:0] STATUS_HOST_RESET = 4'd5;
  localparam logic [3:0] STATUS_BAD_KIND = 4'd6;

  // datatypes and operators
  localparam bit DTYPE_FP64 = 1'b0;
  localparam bit DTYPE_INT64 = 1'b1;
  localparam logic [1:0] OPERATOR_SUM = 2'd0;
  localparam logic [1:0] OPERATOR_MIN = 2'd1;
  localparam logic [1:0] OPERATOR_MAX = 2'd2;

  // AXI responses
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_EXOKAY = 2'd1;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // configuration read selects
  localparam int SELECT_WORD_A = 0;
  localparam int SELECT_WORD_B = 1;
  localparam int SELECT_COUNTERS = 2;
  localparam int SELECT_ZERO = 3;

  // word A bits that read back as written
  localparam logic [63:0] WORD_A_FIELDS = 64'h0D7F_FFFF_FFFF_FFFF;

  localparam logic [63:0] CANONICAL_NAN = 64'h7FF8_0000_0000_0000;

  // Host reads whose base address has bits 47:40 set answer with those bits as the
  // response of beats 0 to 3, two bits a beat, so error injection needs no extra state.
  localparam int RESP_FIELD = 40;

  typedef struct {
    int kind;
    logic [63:0] meta;
    logic [2047:0] data;
    int beats;
    logic [7:0] last_pattern;
    logic [7:0][15:0] gaps;
  } packet_t;

  // FP64 addition with every NaN made canonical
  function automatic logic [63:0] fp64_add(input logic [63:0] a, input logic [63:0] b);
    /*verilator no_inline_task*/
    logic [63:0] sum;
    sum = $realtobits($bitstoreal(a) + $bitstoreal(b));
    if (sum[62:52] == 11'h7FF && sum[51:0] != 52'd0) begin
      sum = CANONICAL_NAN;
    end
    return sum;
  endfunction

  function automatic logic [63:0] reduce_element(input bit dtype, input logic [1:0] operator,
                                                  input logic [63:0] peer_value, input logic [63:0] host_value);
    /*verilator no_inline_task*/
    if (dtype == DTYPE_FP64) begin
      return fp64_add(peer_value, host_value);
    end
    case (operator)
      OPERATOR_MIN: return ($signed(peer_value) < $signed(host_value)) ? peer_value : host_value;
      OPERATOR_MAX: return ($signed(peer_value) > $signed(host_value)) ? peer_value : host_value;
      default: return peer_value + host_value;
    endcase
  endfunction

  function automatic logic [255:0] reduce_beat(input bit dtype, input logic [1:0] operator,
                                               input logic [255:0] peer_beat, input logic [255:0] host_half);
    /*verilator no_inline_task*/
    logic [255:0] result;
    for (int e = 0; e < 4; e++) begin
      result[64*e +: 64] = reduce_element(dtype, operator, peer_beat[64*e +: 64], host_half[64*e +: 64]);
    end
    return result;
  endfunction

  function automatic logic [3:0] status_of_responses(input logic [7:0] resp);
    /*verilator no_inline_task*/
    bit slave_error;
    bit decode_error;
    slave_error = 0;
    decode_error = 0;
    for (int k = 0; k < 4; k++) begin
      if (resp[2*k +: 2] == RESP_SLVERR) slave_error = 1;
      if (resp[2*k +: 2] == RESP_DECERR) decode_error = 1;
    end
    if (decode_error) return STATUS_DECERR;
    if (slave_error) return STATUS_SLVERR;
    return STATUS_OK;
  endfunction

  function automatic logic [63:0] mix64(input logic [63:0] value);
    /*verilator no_inline_task*/
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] special_value(input logic [3:0] index);
    /*verilator no_inline_task*/
    case (index)
      4'd0: return 64'h0000_0000_0000_0000;
      4'd1: return 64'h8000_0000_0000_0000;
      4'd2: return 64'h7FF0_0000_0000_0000;
      4'd3: return 64'hFFF0_0000_0000_0000;
      4'd4: return 64'h7FF8_0000_0000_0000;
      4'd5: return 64'h7FF0_0000_0000_0001;
      4'd6: return 64'hFFF8_0000_0000_1234;
      4'd7: return 64'h0000_0000_0000_0001;
      4'd8: return 64'h800F_FFFF_FFFF_FFFF;
      4'd9: return 64'h0010_0000_0000_0000;
      4'd10: return 64'h7FEF_FFFF_FFFF_FFFF;
      4'd11: return 64'hFFEF_FFFF_FFFF_FFFF;
      4'd12: return 64'h3FF0_0000_0000_0000;
      4'd13: return 64'hBFF0_0000_0000_0000;
      4'd14: return 64'h7FFF_FFFF_FFFF_FFFF;
      default: return 64'h8000_0000_0000_0000;
    endcase
  endfunction

  // Shape a hash into a value that is useful as FP64 and as INT64. Most values are normal numbers of
  // similar size, so that FP64 sums align and round instead of passing the larger operand through.
  function automatic logic [63:0] shape_value(input logic [63:0] hash);
    /*verilator no_inline_task*/
    logic [10:0] exponent;
    case (hash[63:60])
      4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8: begin
        exponent = 11'd1019 + 11'(hash[58:56]);
        return {hash[59], exponent, hash[51:0]};
      end
      4'd9, 4'd10: return hash;
      4'd11: return special_value(hash[3:0]);
      4'd12: return {{56{hash[7]}}, hash[7:0]};
      4'd13: return {hash[59], 11'd0, hash[51:0]};
      4'd14: return {hash[59], 11'(11'd1 + 11'(hash[55:52])), hash[51:0]};
      default: return {hash[59], 11'(11'h7FE - 11'(hash[55:53])), hash[51:0]};
    endcase
  endfunction

  // random numbers
  // The generator is a class so that its steps are called, not copied into every caller.
  class random_source;
    static logic [63:0] state = 64'h2545_F491_4F6C_DD1D;

    static function void seed(input logic [63:0] value);
      state = mix64(value) | 64'd1;
    endfunction

    static function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    static function logic [255:0] random_beat();
      return {random64(), random64(), random64(), random64()};
    endfunction

    static function logic [255:0] shaped_beat();
      return {shape_value(random64()), shape_value(random64()), shape_value(random64()), shape_value(random64())};
    endfunction
  endclass

  function automatic void random_seed(input logic [63:0] seed);
    random_source::seed(seed);
  endfunction

  function automatic logic [63:0] random64();
    return random_source::next();
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1) return 0;
    return int'(random64() % 64'(limit));
  endfunction

  function automatic bit random_percent(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [255:0] random_beat();
    return random_source::random_beat();
  endfunction

  function automatic logic [255:0] shaped_beat();
    return random_source::shaped_beat();
  endfunction

  // host memory contents
  function automatic logic [511:0] hashed_host_beat(input logic [47:0] address, input int beat);
    /*verilator no_inline_task*/
    logic [511:0] value;
    for (int lane = 0; lane < 8; lane++) begin
      value[64*lane +: 64] = shape_value(mix64({13'(beat), 3'(lane), address} ^ 64'h5851_F42D_4C95_7F2D));
    end
    return value;
  endfunction

  function automatic logic [7:0] responses_of_address(input logic [47:0] address);
    return address[RESP_FIELD +: 8];
  endfunction

  // header and context fields
  function automatic logic [63:0] request_meta(input int operation, input int peer);
    logic [63:0] meta;
    meta = random64();
    meta[63:62] = 2'(KIND_REQUEST);
    meta[55:48] = 8'(operation);
    meta[45:40] = 6'(peer);
    return meta;
  endfunction

  function automatic logic [63:0] context_word(input logic [47:0] base, input int peers, input bit dtype,
                                               input logic [1:0] operator);
    logic [63:0] word;
    word = random64();
    word[47:0] = base;
    word[54:48] = 7'(peers);
    word[56] = dtype;
    word[59:58] = operator;
    return word;
  endfunction

  function automatic bit context_valid(input logic [63:0] word);
    /*verilator no_inline_task*/
    if (word[7:0] != 8'd0) return 0;
    if (word[54:48] > 7'd64) return 0;
    if (word[59:58] == 2'd3) return 0;
    if (word[56] == DTYPE_FP64 && word[59:58] != OPERATOR_SUM) return 0;
    return 1;
  endfunction

endpackage
