// Grouse-CRR answer and host read checks

package grouse_crr_tb_check_pkg;

  import grouse_crr_tb_pkg::*;
  import grouse_crr_tb_env_pkg::*;
  import grouse_crr_tb_board_pkg::*;

  // answer in progress
  bit answer_active = 1'b0;
  int answer_id = 0;
  int answer_beat = 0;
  longint answer_first_cycle = 0;
  bit [4:1] answer_fits;
  logic [255:0] answer_expected[8];

  // statistics
  longint answers = 0;
  longint result_answers = 0;
  longint partial_answers = 0;
  longint window_first_cycle = -1;
  longint window_last_cycle = -1;
  longint window_beats = 0;
  bit window_open = 1'b0;

  // One-beat answers that leave between two results with at most this many idle cycles on either side
  localparam int TIGHT_GAP = 2;
  longint result_end_cycle = -100;
  longint single_end_cycle = -100;
  int singles_in_run = -1;
  longint squeezed_singles = 0;

  // eight-beat answers cut by a host reset before their first beat left
  longint cut_before_leaving = 0;
  int cut_results_most = 0;

  function automatic void drop_pending(input int id);
    for (int i = 0; i < pending_reads.size(); i++) begin
      if (pending_reads[i].owner == id) begin
        pending_reads.delete(i);
        return;
      end
    end
  endfunction

  // A request near a host reset edge and a later request to the same operation read the same address. When the
  // first turns out to have been rejected, move its read to the next request that waits for that address.
  function automatic bit slide_read(input int id);
    int owner;
    if (!records[id].linked || !records[id].may_host_reset || records[id].affected) return 0;
    for (int i = 0; i < pending_reads.size(); i++) begin
      owner = pending_reads[i].owner;
      if (owner < 0 || owner < id) continue;
      if (pending_reads[i].address == records[id].base) begin
        pending_reads.delete(i);
        records[owner].linked = 1;
        records[owner].host_beats = records[id].host_beats;
        foreach (host_reads[k]) if (host_reads[k].owner == id) host_reads[k].owner = owner;
        records[id].linked = 0;
        records[id].host_beats = 0;
        return 1;
      end
      if (!records[owner].may_host_reset) return 0;
    end
    return 0;
  endfunction

  // find an earlier undecided request whose read belongs to the given one
  function automatic bit slide_to(input int id);
    foreach (ring[i]) begin
      if (ring[i] >= id) return 0;
      if (records[ring[i]].base == records[id].base && slide_read(ring[i])) return 1;
    end
    return 0;
  endfunction

  // An address first seen at an edge was raised by the edge before it.
  function automatic void judge_latency(input longint first_beat, input longint first_seen);
    int delay;
    delay = int'(first_seen - 1 - first_beat);
    latency_checked++;
    if (delay > latency_worst) latency_worst = delay;
    if (delay > latency_limit) begin
      fail($sformatf("axi_arvalid raised %0d cycles after the first beat at cycle %0d, limit %0d", delay,
                     first_beat, latency_limit));
    end
  endfunction

  // host read address handshake
  function automatic void ar_handshake(input logic [47:0] address, input bit during_core_reset,
                                       input longint first_seen);
    record_t record;
    read_t entry;
    entry.address = address;
    entry.owner = -1;
    if (during_core_reset) begin
      while (pending_reads.size() > 0 && pending_reads[0].owner < 0 && pending_reads[0].address != address) begin
        void'(pending_reads.pop_front());
      end
      if (pending_reads.size() > 0 && pending_reads[0].owner < 0) begin
        void'(pending_reads.pop_front());
      end else begin
        fail($sformatf("host read of %h held over a core reset matches no earlier request", address));
      end
      host_reads.push_back(entry);
      return;
    end
    while (pending_reads.size() > 0 && pending_reads[0].owner < 0) void'(pending_reads.pop_front());
    while (pending_reads.size() > 0) begin
      entry = pending_reads.pop_front();
      record = records[entry.owner];
      if (entry.address == address) begin
        records[entry.owner].linked = 1;
        if (record.check_latency) judge_latency(record.first_cycle, first_seen);
        host_reads.push_back(entry);
        return;
      end
      if (!record.may_host_reset) begin
        pending_reads.push_front(entry);
        if (slide_to(entry.owner)) continue;
        void'(pending_reads.pop_front());
        fail($sformatf("host read of %h, expected %h for the request at cycle %0d", address, entry.address,
                       record.first_cycle));
        entry.owner = -1;
        host_reads.push_back(entry);
        return;
      end
    end
    fail($sformatf("host read of %h with no request waiting for one", address));
    entry.owner = -1;
    entry.address = address;
    host_reads.push_back(entry);
  endfunction

  // host read data handshake
  function automatic void r_handshake();
    if (host_reads.size() == 0) begin
      fail("read data with no read outstanding");
      return;
    end
    if (host_reads[0].owner >= 0 && records.exists(host_reads[0].owner)) begin
      records[host_reads[0].owner].host_beats++;
    end
    host_read_beats++;
    if (host_read_beats == 4) begin
      void'(host_reads.pop_front());
      host_read_beats = 0;
    end
  endfunction

  function automatic void start_answer();
    record_t record;
    logic [511:0] host_data;
    while (ring.size() > 0 && records[ring[0]].outcome == OUTCOME_DUPLICATE) begin
      records.delete(ring[0]);
      void'(ring.pop_front());
    end
    answer_active = 1;
    answer_beat = 0;
    answer_fits = '1;
    if (ring.size() == 0) begin
      answer_id = -1;
      return;
    end
    answer_id = ring[0];
    record = records[answer_id];
    if (record.outcome != OUTCOME_ACCEPT) return;
    for (int i = 0; i < 8; i++) begin
      host_data = host_beat(record.base, i / 2);
      answer_expected[i] = reduce_beat(record.dtype, record.operator, record.data[256*i +: 256],
                                       host_data[256*(i % 2) +: 256]);
    end
  endfunction

  function automatic void finish_answer();
    answer_active = 0;
    answers++;
    if (answer_id < 0) return;
    drop_pending(answer_id);
    records.delete(answer_id);
    void'(ring.pop_front());
  endfunction

  function automatic void check_one_beat(input record_t record, input logic [255:0] data, input logic [63:0] meta,
                                         input bit last, input logic [3:0] status, input logic [3:0] expected_status,
                                         input logic [63:0] expected_meta, input logic [63:0] mask);
    string what;
    what = $sformatf("one-beat answer to the packet at cycle %0d", record.first_cycle);
    if (!last) fail($sformatf("%s: tx_last low", what));
    if (data != '0) fail($sformatf("%s: tx_data %h, expected zero", what, data));
    if (status != expected_status) fail($sformatf("%s: tx_status %0d, expected %0d", what, status, expected_status));
    if ((meta & mask) != (expected_meta & mask)) begin
      fail($sformatf("%s: tx_meta %h, expected %h under mask %h", what, meta, expected_meta, mask));
    end
    finish_answer();
  endfunction

  function automatic void check_result_beat(input record_t record, input logic [255:0] data, input logic [63:0] meta,
                                            input bit last, input logic [3:0] status);
    string what;
    logic [3:0] normal;
    bit settled;
    what = $sformatf("result beat %0d to the request at cycle %0d", answer_beat, record.first_cycle);
    if (meta != record.meta) fail($sformatf("%s: tx_meta %h, expected %h", what, meta, record.meta));
    for (int m = 1; m <= 4; m++) begin
      if (answer_beat < 2 * m) begin
        if (data != answer_expected[answer_beat]) answer_fits[m] = 0;
      end else if (data != '0) begin
        answer_fits[m] = 0;
      end
    end
    if (!record.affected && !answer_fits[4]) begin
      fail($sformatf("%s: tx_data %h, expected %h", what, data, answer_expected[answer_beat]));
      answer_fits[4] = 1;
    end
    if (answer_beat < 7) begin
      if (last) fail($sformatf("%s: tx_last high", what));
      if (status != STATUS_OK) fail($sformatf("%s: tx_status %0d on a beat before the last", what, status));
      answer_beat++;
      return;
    end
    if (!last) fail($sformatf("%s: tx_last low on the eighth beat", what));
    normal = status_of_responses(responses_of_address(record.base));
    if (!record.linked && !record.affected) fail($sformatf("%s: result with no host read", what));
    if (!record.affected) begin
      if (status != normal) fail($sformatf("%s: tx_status %0d, expected %0d", what, status, normal));
    end else begin
      settled = 0;
      for (int m = 1; m <= 4; m++) begin
        if (m <= record.beats_before_reset && answer_fits[m]) begin
          if (m == 4 && status == normal) settled = 1;
          if (m < 4 && status == STATUS_HOST_RESET) settled = 1;
        end
      end
      if (!settled) begin
        fail($sformatf("%s: data and tx_status %0d fit no outcome of the host reset (%0d host beats before it)",
                       what, status, record.beats_before_reset));
      end
      if (event_cut[record.reset_event]) begin
        fail($sformatf("%s: result after an earlier tag of the same host reset was cut short", what));
      end
      if (status == STATUS_HOST_RESET) begin
        event_cut[record.reset_event] = 1;
        partial_answers++;
        if (answer_first_cycle > host_reset_cycle) begin
          cut_before_leaving++;
          for (int m = 4; m >= 1; m--) begin
            if (answer_fits[m] && m <= record.beats_before_reset) begin
              if (2 * m > cut_results_most) cut_results_most = 2 * m;
              break;
            end
          end
        end
      end
    end
    result_answers++;
    finish_answer();
  endfunction

  // find a later accepted request whose header a beat carries
  function automatic int later_result(input logic [63:0] meta);
    for (int i = 1; i < ring.size(); i++) begin
      if (records[ring[i]].outcome == OUTCOME_ACCEPT && records[ring[i]].meta == meta) return ring[i];
    end
    return -1;
  endfunction

  // follow results and the one-beat answers that leave between them
  function automatic void note_order(input bit result, input bit last, input longint at);
    if (!result) begin
      if (singles_in_run == 0 && at <= result_end_cycle + 1 + TIGHT_GAP) singles_in_run = 1;
      else if (singles_in_run > 0 && at == single_end_cycle + 1) singles_in_run++;
      else singles_in_run = -1;
      single_end_cycle = at;
      return;
    end
    if (answer_beat == 0) begin
      if (singles_in_run > 0 && at <= single_end_cycle + 1 + TIGHT_GAP) squeezed_singles += singles_in_run;
      singles_in_run = -1;
    end
    if (last) begin
      result_end_cycle = at;
      singles_in_run = 0;
    end
  endfunction

  // transmit beat received
  function automatic void tx_beat(input logic [255:0] data, input logic [63:0] meta, input bit last,
                                  input logic [3:0] status, input longint at);
    record_t record;
    if (!answer_active) start_answer();
    if (answer_id < 0) begin
      fail($sformatf("answer beat with no packet waiting: meta %h status %0d last %0d", meta, status, last));
      answer_active = 0;
      return;
    end
    record = records[answer_id];
    if (answer_beat == 0) answer_first_cycle = at;

    // a result beat of a later tag ahead of a one-beat answer
    if (record.outcome != OUTCOME_ACCEPT && later_result(meta) >= 0) begin
      fail($sformatf("result beat of the request at cycle %0d left ahead of the one-beat answer to the packet at cycle %0d",
                     records[later_result(meta)].first_cycle, record.first_cycle));
    end
    note_order(record.outcome == OUTCOME_ACCEPT && !(answer_beat == 0 && last), last, at);

    case (record.outcome)
      OUTCOME_READ: check_one_beat(record, data, meta, last, status, STATUS_OK, record.word, record.mask);
      OUTCOME_BAD_KIND: check_one_beat(record, data, meta, last, status, STATUS_BAD_KIND, record.meta, '1);
      OUTCOME_NOT_ARMED: check_one_beat(record, data, meta, last, status, STATUS_NOT_ARMED, record.meta, '1);
      OUTCOME_BAD_PEER: check_one_beat(record, data, meta, last, status, STATUS_BAD_PEER, record.meta, '1);
      OUTCOME_HOST_RESET: check_one_beat(record, data, meta, last, status, STATUS_HOST_RESET, record.meta, '1);
      default: begin
        if (answer_beat == 0 && last) begin
          if (!record.may_host_reset && !record.affected) begin
            fail($sformatf("one-beat answer (status %0d) to the accepted request at cycle %0d", status,
                           record.first_cycle));
          end else if (record.linked && !record.affected && !slide_read(answer_id)) begin
            fail($sformatf("one-beat answer to the request at cycle %0d, whose host read was issued",
                           record.first_cycle));
          end
          if (record.affected) begin
            if (event_cut[record.reset_event] == 0) partial_answers++;
            event_cut[record.reset_event] = 1;
          end
          check_one_beat(record, data, meta, last, status, STATUS_HOST_RESET, record.meta, '1);
        end else begin
          measure(at);
          check_result_beat(record, data, meta, last, status);
        end
      end
    endcase
  endfunction

  // throughput window
  function automatic void measure(input longint at);
    if (!window_open) return;
    if (window_first_cycle < 0) window_first_cycle = at;
    window_last_cycle = at;
    window_beats++;
  endfunction

  function automatic void core_reset_start(input longint at);
    answer_active = 0;
    grouse_crr_tb_board_pkg::core_reset_start(at);
  endfunction

  function automatic void show(input event_t item);
    case (item.kind)
      EVENT_CORE_RESET: $display("[%0d] core reset", item.at);
      EVENT_HOST_RESET_START: $display("[%0d] host reset", item.at);
      EVENT_HOST_RESET_END: $display("[%0d] host reset ends", item.at);
      EVENT_R: $display("[%0d] R", item.at);
      EVENT_AR: $display("[%0d] AR %h first seen %0d%s", item.at, item.address, item.first_seen,
                         item.flag ? " held over a core reset" : "");
      EVENT_FIRST_BEAT: $display("[%0d] packet kind %0d meta %h", item.at, item.packet.kind, item.packet.meta);
      default: $display("[%0d] tx meta %h last %0d status %0d", item.at, item.meta, item.last, item.status);
    endcase
  endfunction

  // handle the events of one cycle in a fixed order
  function automatic void process_events();
    for (int kind = EVENT_CORE_RESET; kind <= EVENT_TX; kind++) begin
      foreach (events[i]) begin
        if (events[i].kind != kind) continue;
        if (trace) show(events[i]);
        case (kind)
          EVENT_CORE_RESET: core_reset_start(events[i].at);
          EVENT_HOST_RESET_START: host_reset_start(events[i].at);
          EVENT_HOST_RESET_END: host_reset_end(events[i].at);
          EVENT_R: r_handshake();
          EVENT_AR: ar_handshake(events[i].address, events[i].flag, events[i].first_seen);
          EVENT_FIRST_BEAT: first_beat(events[i].packet, events[i].at);
          default: tx_beat(events[i].data, events[i].meta, events[i].last, events[i].status, events[i].at);
        endcase
      end
    end
    events.delete();
  endfunction

  // everything answered and every read returned
  function automatic void final_check();
    if (answer_active) fail("an answer was left unfinished");
    foreach (ring[i]) begin
      if (records[ring[i]].outcome != OUTCOME_DUPLICATE) begin
        fail($sformatf("no answer to the packet at cycle %0d (meta %h)", records[ring[i]].first_cycle,
                       records[ring[i]].meta));
      end
    end
    foreach (pending_reads[i]) begin
      if (pending_reads[i].owner >= 0 && !records[pending_reads[i].owner].may_host_reset) begin
        fail($sformatf("no host read for the request at cycle %0d", records[pending_reads[i].owner].first_cycle));
      end
    end
    if (host_reads.size() > 0) fail($sformatf("%0d host reads still outstanding", host_reads.size()));
  endfunction

endpackage
