// Grouse-CRR reference state and predictions

package grouse_crr_tb_board_pkg;

  import grouse_crr_tb_pkg::*;
  import grouse_crr_tb_env_pkg::*;

  // outcomes decided at the first beat
  localparam int OUTCOME_ACCEPT = 1;
  localparam int OUTCOME_NOT_ARMED = 2;
  localparam int OUTCOME_BAD_PEER = 3;
  localparam int OUTCOME_DUPLICATE = 4;
  localparam int OUTCOME_HOST_RESET = 5;
  localparam int OUTCOME_READ = 6;
  localparam int OUTCOME_BAD_KIND = 7;

  // A request whose first beat comes this close before a host reset, or after its end, may be decided
  // either way. A first beat inside the reset always gets HOST_RESET.
  localparam int WINDOW_BEFORE_ASSERT = 8;
  localparam int WINDOW_AFTER_RELEASE = 6;

  // A packet this close to a core reset may or may not have reached the contexts.
  localparam int WINDOW_CORE_RESET = 10;

  typedef struct {
    int kind;
    logic [63:0] meta;
    logic [2047:0] data;
    longint first_cycle;
    int operation;
    int peer;
    int outcome;
    bit may_host_reset;
    bit affected;
    int reset_event;
    int beats_before_reset;
    bit dtype;
    logic [1:0] operator;
    logic [47:0] base;
    bit linked;
    int host_beats;
    logic [63:0] word;
    logic [63:0] mask;
    bit check_latency;
  } record_t;

  typedef struct {
    int owner;
    logic [47:0] address;
  } read_t;

  typedef struct {
    int kind;
    int operation;
    int peer;
    longint first_cycle;
  } change_t;

  // contexts
  bit written[256];
  bit armed[256];
  logic [63:0] word_a[256];
  bit word_a_unknown[256];
  logic [63:0] bitmap[256];
  logic [63:0] bitmap_unknown[256];
  logic [15:0] counters[4];
  longint last_write[256];

  // tagged packets in ring order, and the reads they wait for
  record_t records[int];
  int ring[$];
  read_t pending_reads[$];
  read_t host_reads[$];
  int host_read_beats = 0;
  int next_id = 0;
  change_t recent[$];

  // host reset history
  bit host_in_reset = 1'b0;
  longint host_reset_cycle = -1000;
  longint host_release_cycle = -1000;
  int reset_event = 0;
  bit event_cut[int];

  function automatic void reset_contexts();
    for (int op = 0; op < 256; op++) begin
      written[op] = 0;
      armed[op] = 0;
      word_a[op] = '0;
      word_a_unknown[op] = 1;
      bitmap[op] = '0;
      bitmap_unknown[op] = '1;
      last_write[op] = -1;
    end
    for (int i = 0; i < 4; i++) counters[i] = '0;
  endfunction

  // mark a request's bit undecided, unless a later write has cleared the bitmap
  function automatic void undecide(input int id);
    if (records[id].first_cycle < last_write[records[id].operation]) return;
    bitmap_unknown[records[id].operation][records[id].peer] = 1'b1;
  endfunction

  function automatic void count(input int index);
    if (counters[index] != 16'hFFFF) counters[index] = counters[index] + 16'd1;
  endfunction

  function automatic bit waits_for_answers();
    foreach (ring[i]) begin
      if (records[ring[i]].outcome != OUTCOME_DUPLICATE) return 1;
    end
    return 0;
  endfunction

  function automatic void remember(input int kind, input int operation, input int peer, input longint at);
    change_t change;
    change.kind = kind;
    change.operation = operation;
    change.peer = peer;
    change.first_cycle = at;
    recent.push_back(change);
    while (recent.size() > 0 && recent[0].first_cycle < at - 64) void'(recent.pop_front());
  endfunction

  // configuration read word and the bits that are defined
  function automatic void read_word(input int operation, input int select, output logic [63:0] word,
                                    output logic [63:0] mask);
    case (select)
      SELECT_WORD_A: begin
        word = (word_a[operation] & WORD_A_FIELDS) | {armed[operation], 63'd0};
        mask = (written[operation] && !word_a_unknown[operation]) ? '1 : 64'h8000_0000_0000_0000;
      end
      SELECT_WORD_B: begin
        word = bitmap[operation];
        mask = written[operation] ? ~bitmap_unknown[operation] : '0;
      end
      SELECT_COUNTERS: begin
        word = {counters[3], counters[2], counters[1], counters[0]};
        mask = '1;
      end
      default: begin
        word = '0;
        mask = '1;
      end
    endcase
  endfunction

  function automatic void apply_write(input int operation, input logic [63:0] word, input longint at);
    written[operation] = 1;
    word_a[operation] = word & WORD_A_FIELDS;
    word_a_unknown[operation] = 0;
    bitmap[operation] = '0;
    bitmap_unknown[operation] = '0;
    last_write[operation] = at;
    armed[operation] = context_valid(word);
    if (!armed[operation]) count(2);
    remember(KIND_WRITE, operation, 0, at);
  endfunction

  function automatic void decide_request(inout record_t record, input longint at);
    int op;
    op = record.operation;
    record.dtype = word_a[op][56];
    record.operator = word_a[op][59:58];
    record.base = word_a[op][47:0];
    if (!armed[op]) begin
      record.outcome = OUTCOME_NOT_ARMED;
      count(1);
      return;
    end
    if (record.peer >= int'(word_a[op][54:48])) begin
      record.outcome = OUTCOME_BAD_PEER;
      count(1);
      return;
    end
    if (bitmap_unknown[op][record.peer]) begin
      fail($sformatf("testbench: request to operation %0d peer %0d whose bit is undecided", op, record.peer));
    end
    if (bitmap[op][record.peer]) begin
      record.outcome = OUTCOME_DUPLICATE;
      count(0);
      return;
    end
    remember(KIND_REQUEST, op, record.peer, at);
    if (host_in_reset) begin
      record.outcome = OUTCOME_HOST_RESET;
      return;
    end
    record.outcome = OUTCOME_ACCEPT;
    if (at <= host_release_cycle + WINDOW_AFTER_RELEASE) begin
      record.may_host_reset = 1;
      bitmap_unknown[op][record.peer] = 1'b1;
    end else begin
      bitmap[op][record.peer] = 1'b1;
    end
    pending_reads.push_back('{owner: next_id, address: record.base});
  endfunction

  // first beat of a packet accepted
  function automatic void first_beat(input packet_t packet, input longint at);
    record_t record;
    logic [7:0] expected_last;
    expected_last = (packet.beats == 8) ? 8'h80 : 8'h01;
    if (packet.kind == KIND_REQUEST && old_reads > 0) begin
      fail($sformatf("request accepted with %0d host reads from before the core reset still outstanding", old_reads));
    end
    if (packet.kind != KIND_READ && packet.last_pattern != expected_last) count(3);
    if (packet.kind == KIND_WRITE) begin
      apply_write(int'(packet.meta[55:48]), packet.data[63:0], at);
      return;
    end
    record = '{default: '0};
    record.kind = packet.kind;
    record.meta = packet.meta;
    record.data = packet.data;
    record.first_cycle = at;
    record.operation = int'(packet.meta[55:48]);
    record.peer = int'(packet.meta[45:40]);
    record.check_latency = latency_check;
    case (packet.kind)
      KIND_READ: begin
        record.outcome = OUTCOME_READ;
        read_word(record.operation, int'(packet.meta[33:32]), record.word, record.mask);
        if (packet.last_pattern != expected_last) count(3);
      end
      KIND_RESERVED: record.outcome = OUTCOME_BAD_KIND;
      default: decide_request(record, at);
    endcase
    records[next_id] = record;
    ring.push_back(next_id);
    next_id++;
  endfunction

  // core reset sampled low for the first time
  function automatic void core_reset_start(input longint at);
    foreach (recent[i]) begin
      if (recent[i].first_cycle >= at - WINDOW_CORE_RESET) begin
        if (recent[i].kind == KIND_WRITE) begin
          word_a_unknown[recent[i].operation] = 1;
          bitmap_unknown[recent[i].operation] = '1;
        end else begin
          bitmap_unknown[recent[i].operation][recent[i].peer] = 1'b1;
        end
      end
    end
    for (int op = 0; op < 256; op++) armed[op] = 0;
    for (int i = 0; i < 4; i++) counters[i] = '0;
    records.delete();
    ring.delete();
    foreach (pending_reads[i]) pending_reads[i].owner = -1;
    foreach (host_reads[i]) host_reads[i].owner = -1;
  endfunction

  function automatic void affect(input int id, input int beats);
    if (!records.exists(id) || records[id].affected) return;
    records[id].affected = 1;
    records[id].beats_before_reset = beats;
    records[id].reset_event = reset_event;
  endfunction

  // host reset sampled low for the first time
  function automatic void host_reset_start(input longint at);
    host_in_reset = 1;
    host_reset_cycle = at;
    reset_event++;
    event_cut[reset_event] = 0;
    foreach (host_reads[i]) begin
      if (host_reads[i].owner >= 0) affect(host_reads[i].owner, records[host_reads[i].owner].host_beats);
    end
    host_reads.delete();
    host_read_beats = 0;
    foreach (pending_reads[i]) begin
      if (pending_reads[i].owner >= 0) affect(pending_reads[i].owner, 0);
    end
    pending_reads.delete();
    foreach (ring[i]) begin
      if (records[ring[i]].outcome == OUTCOME_ACCEPT) begin
        affect(ring[i], records[ring[i]].host_beats);
        if (records[ring[i]].first_cycle >= at - WINDOW_BEFORE_ASSERT) begin
          records[ring[i]].may_host_reset = 1;
          undecide(ring[i]);
        end
      end
    end
  endfunction

  // host reset sampled high again
  function automatic void host_reset_end(input longint at);
    host_in_reset = 0;
    host_release_cycle = at;
  endfunction

endpackage
