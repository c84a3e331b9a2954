-- Grouse-CRR match pipeline

const
  TAGS: 2;
  OPS: 2;
  PEERS: 2;
  READ_QUEUE: 1;
  REQUEST_BEATS: 8;

  -- The host reset lasts at least four core cycles here, half the specified minimum, which only adds behaviour.
  HOST_RESET_CYCLES: 4;

  -- planted bugs, switched on by run_models.sh --bug
  BUG_NO_BYPASS: false;
  BUG_REGISTERED_WRITE: false;
  BUG_EARLY_HEADER: false;
  BUG_READY_MARGIN: false;
  BUG_NO_RESET_FLAG: false;

type
  tag_t: 0..TAGS-1;
  count_t: 0..TAGS;
  op_t: scalarset(OPS);
  peer_t: 0..PEERS-1;
  bits_t: 0..3;
  credit_t: 0..READ_QUEUE;

  -- C_UNUSABLE stands for both the power-up contents and an invalid write, since neither can arm the operation.
  context_t: enum { C_UNUSABLE, C_ONE_PEER, C_TWO_PEERS };
  kind_t: enum { K_REQUEST, K_WRITE, K_READ };
  tag_state_t: enum { T_FREE, T_PEND, T_DUP, T_ONE, T_RESULT };

  stage_t: record
    valid: boolean;
    kind: kind_t;
    op: op_t;
    peer: peer_t;
    context: context_t;
    tag: tag_t;
    host_reset_seen: boolean;
    word_a: context_t;
    word_b: bits_t;
  end;

  write_t: record
    valid: boolean;
    op: op_t;
    write_a: boolean;
    word_a: context_t;
    word_b: bits_t;
  end;

  tag_entry_t: record
    state: tag_state_t;
    header_written: boolean;
  end;

var
  host_reset: boolean;
  host_reset_left: 0..HOST_RESET_CYCLES;
  draining: boolean;

  rx_ready: boolean;
  beats_left: 0..REQUEST_BEATS-1;
  rx_tag: tag_t;

  parse: stage_t;
  read: stage_t;
  decide: stage_t;
  issue_valid: boolean;
  issue_tag: tag_t;

  -- writes of the last two cycles, and the registered write port of BUG_REGISTERED_WRITE
  write_one: write_t;
  write_two: write_t;
  write_late: write_t;

  armed: array [op_t] of boolean;
  word_a: array [op_t] of context_t;
  word_b: array [op_t] of bits_t;
  -- Words A and B as they would be if every packet were processed whole at its decide stage.
  ref_a: array [op_t] of context_t;
  ref_b: array [op_t] of bits_t;

  ring: array [tag_t] of tag_entry_t;
  head: tag_t;
  live: count_t;

  read_credits: credit_t;
  queue_count: credit_t;

function peer_bit(p: peer_t): bits_t;
begin
  if p = 0 then return 1; else return 2; endif;
end;

function has_bit(b: bits_t; p: peer_t): boolean;
begin
  if p = 0 then return b = 1 | b = 3; else return b >= 2; endif;
end;

function peer_limit(c: context_t): 0..PEERS;
begin
  if c = C_ONE_PEER then return 1;
  elsif c = C_TWO_PEERS then return 2;
  else return 0;
  endif;
end;

function forward_a(op: op_t; sampled: context_t; now: write_t): context_t;
begin
  if BUG_NO_BYPASS then return sampled; endif;
  if now.valid & now.op = op & now.write_a then return now.word_a; endif;
  if write_one.valid & write_one.op = op & write_one.write_a then return write_one.word_a; endif;
  if write_two.valid & write_two.op = op & write_two.write_a then return write_two.word_a; endif;
  return sampled;
end;

function forward_b(op: op_t; sampled: bits_t; now: write_t): bits_t;
begin
  if BUG_NO_BYPASS then return sampled; endif;
  if now.valid & now.op = op then return now.word_b; endif;
  if write_one.valid & write_one.op = op then return write_one.word_b; endif;
  if write_two.valid & write_two.op = op then return write_two.word_b; endif;
  return sampled;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_write(var w: write_t);
begin
  undefine w;
  w.valid := false;
end;

startstate "power-up"
begin
  host_reset := false;
  host_reset_left := 0;
  draining := false;
  rx_ready := true;
  beats_left := 0;
  undefine rx_tag;
  clear_stage(parse);
  clear_stage(read);
  clear_stage(decide);
  issue_valid := false;
  undefine issue_tag;
  clear_write(write_one);
  clear_write(write_two);
  clear_write(write_late);
  for o: op_t do
    armed[o] := false;
    word_a[o] := C_UNUSABLE;
    word_b[o] := 3;
    ref_a[o] := C_UNUSABLE;
    ref_b[o] := 3;
  end;
  for t: tag_t do
    ring[t].state := T_FREE;
    undefine ring[t].header_written;
  end;
  head := 0;
  live := 0;
  read_credits := READ_QUEUE;
  queue_count := 0;
end;

-- One core clock cycle
--
-- Every register takes its next value from the values before the edge. The inputs of the cycle are what the
-- sender offers on the receive stream, an AR handshake, whether the packetizer finishes the oldest answer, and a
-- change of host_rst_n. The offered beat rx is 0 for none, 1 or 2 for a request from peer 0 or 1, 3 to 5 for a
-- configuration write of one peer, two peers or an invalid context, and 6 for a configuration read.

ruleset rx: 0..6; o: op_t; handshake: boolean; answer: boolean; toggle: boolean do
  rule "cycle"
    (rx = 0 | (rx_ready & beats_left = 0))
    & (!answer | (live > 0 & ring[head].state != T_PEND))
    & (!toggle | !host_reset | host_reset_left = 0)
    & (!handshake | (queue_count > 0 & !host_reset))
    & (!draining | rx = 0)
    & (!draining | answer = (live > 0 & ring[head].state != T_PEND))
    & (!draining | toggle = (host_reset & host_reset_left = 0))
    & (!draining | handshake = (queue_count > 0 & !host_reset))
  ==>
  var
    accept_first: boolean;
    offered: stage_t;
    now: write_t;
    next_read: stage_t;
    next_decide: stage_t;
    freed: boolean;
    taken: count_t;
    credit_used: boolean;
    credit_back: 0..2;
    tag: tag_t;
    outcome: tag_state_t;
    unknown_first: boolean;
    next_live: count_t;
    next_credits: 0..READ_QUEUE+2;
    next_host_reset: boolean;
    remaining: 0..REQUEST_BEATS-1;
  begin
    clear_write(now);
    clear_stage(next_read);
    clear_stage(next_decide);
    freed := false;
    taken := 0;
    credit_used := false;
    credit_back := 0;

    -- decode the offered beat
    clear_stage(offered);
    accept_first := rx_ready & beats_left = 0 & rx != 0;
    if accept_first then
      offered.valid := true;
      offered.op := o;
      if rx <= 2 then
        offered.kind := K_REQUEST;
        offered.peer := rx - 1;
      elsif rx <= 5 then
        offered.kind := K_WRITE;
        if rx = 3 then offered.context := C_ONE_PEER;
        elsif rx = 4 then offered.context := C_TWO_PEERS;
        else offered.context := C_UNUSABLE;
        endif;
      else
        offered.kind := K_READ;
      endif;
    endif;

    -- finish the oldest answer
    if answer & live > 0 then
      if ring[head].state = T_DUP then
        freed := true;
      elsif ring[head].state = T_ONE | ring[head].state = T_RESULT then
        assert "header word read before it was written" ring[head].header_written;
        freed := true;
      endif;
    endif;

    -- decide stage
    if decide.valid then
      if decide.kind != K_WRITE then tag := decide.tag; endif;
      if decide.kind = K_WRITE then
        now.valid := true;
        now.op := decide.op;
        now.write_a := true;
        now.word_a := decide.context;
        now.word_b := 0;
        armed[decide.op] := decide.context != C_UNUSABLE;
        ref_a[decide.op] := decide.context;
        ref_b[decide.op] := 0;
      else
        assert "context word A missed a write ahead of it" decide.word_a = ref_a[decide.op];
        assert "context word B missed a write ahead of it" decide.word_b = ref_b[decide.op];
      endif;

      -- The word itself is checked above, so the header is tracked only as written or not.
      if decide.kind = K_READ then
        if BUG_EARLY_HEADER & live > 0 & head = tag then
          assert "header word read before it was written" ring[tag].header_written;
        endif;
        ring[tag].header_written := true;
        ring[tag].state := T_ONE;
      endif;

      if decide.kind = K_REQUEST then
        if !armed[decide.op] then
          outcome := T_ONE;
        elsif decide.peer >= peer_limit(decide.word_a) then
          outcome := T_ONE;
        elsif has_bit(decide.word_b, decide.peer) then
          outcome := T_DUP;
        elsif decide.host_reset_seen | host_reset then
          outcome := T_ONE;
        else
          outcome := T_RESULT;
          now.valid := true;
          now.op := decide.op;
          now.write_a := false;
          now.word_b := decide.word_b + peer_bit(decide.peer);
          ref_b[decide.op] := ref_b[decide.op] + peer_bit(decide.peer);
          assert "issue register overwritten" !issue_valid;
          issue_valid := true;
          issue_tag := tag;
        endif;
        if outcome != T_RESULT & !decide.host_reset_seen & !host_reset then
          credit_back := credit_back + 1;
        endif;
        ring[tag].state := outcome;
      endif;
    endif;

    -- macro read, which returns the old word when it meets a write at the same edge
    if parse.valid then
      next_read := parse;
      next_read.word_a := word_a[parse.op];
      next_read.word_b := word_b[parse.op];
    endif;

    -- context macro writes
    if BUG_REGISTERED_WRITE then
      if write_late.valid then
        word_b[write_late.op] := write_late.word_b;
        if write_late.write_a then word_a[write_late.op] := write_late.word_a; endif;
      endif;
    elsif now.valid then
      word_b[now.op] := now.word_b;
      if now.write_a then word_a[now.op] := now.word_a; endif;
    endif;

    -- read stage with write forwarding
    if read.valid then
      next_decide := read;
      if BUG_REGISTERED_WRITE then
        next_decide.word_a := forward_a(read.op, read.word_a, write_late);
        next_decide.word_b := forward_b(read.op, read.word_b, write_late);
      else
        next_decide.word_a := forward_a(read.op, read.word_a, now);
        next_decide.word_b := forward_b(read.op, read.word_b, now);
      endif;
    endif;

    -- tag reservation
    if parse.valid then
      if parse.kind != K_WRITE then
        tag := (head + live) % TAGS;
        assert "tag reserved while still live" live < TAGS;
        next_read.tag := tag;
        taken := 1;
        ring[tag].state := T_PEND;
        ring[tag].header_written := false;
        if parse.kind = K_REQUEST then
          ring[tag].header_written := true;
          next_read.host_reset_seen := host_reset & !BUG_NO_RESET_FLAG;
          if !host_reset then
            assert "request parsed without a read credit" read_credits > 0;
            credit_used := true;
          endif;
          rx_tag := tag;
        endif;
      endif;
    endif;

    -- free the oldest tag
    if freed then
      ring[head].state := T_FREE;
      undefine ring[head].header_written;
      head := (head + 1) % TAGS;
    endif;
    next_live := live + taken - (freed ? 1 : 0);

    -- host read queue
    if handshake then
      credit_back := credit_back + 1;
      queue_count := queue_count - 1;
    endif;
    if issue_valid & !host_reset then
      assert "read queue overflow" queue_count < READ_QUEUE;
      queue_count := queue_count + 1;
      issue_valid := false;
      undefine issue_tag;
    endif;

    -- read credits
    next_credits := read_credits + credit_back - (credit_used ? 1 : 0);
    next_host_reset := host_reset;
    if toggle then
      next_host_reset := !host_reset;
    endif;
    if host_reset then
      next_credits := 0;
    endif;
    if next_host_reset & !host_reset then
      host_reset_left := HOST_RESET_CYCLES - 1;
      queue_count := 0;
      next_credits := 0;
      if issue_valid then
        ring[issue_tag].state := T_ONE;
        issue_valid := false;
        undefine issue_tag;
      endif;
    elsif host_reset & host_reset_left > 0 then
      host_reset_left := host_reset_left - 1;
    endif;
    if host_reset & !next_host_reset then
      next_credits := READ_QUEUE;
    endif;
    assert "read credit returned beyond the queue size" next_credits <= READ_QUEUE;
    read_credits := next_credits;
    host_reset := next_host_reset;

    -- receive stream
    remaining := beats_left;
    unknown_first := rx_ready & beats_left = 0;
    if beats_left > 0 & rx_ready then
      beats_left := beats_left - 1;
      if beats_left = 0 then undefine rx_tag; endif;
    endif;
    parse := offered;
    if accept_first & offered.kind = K_REQUEST then
      beats_left := REQUEST_BEATS - 1;
    endif;

    -- registered rx_ready
    -- The beat accepted at this edge is not decoded yet, so it may take a tag that is not counted.
    rx_ready := true;
    if remaining <= 1 then
      if TAGS - next_live < 1 + ((unknown_first & !BUG_READY_MARGIN) ? 1 : 0) then
        rx_ready := false;
      endif;
      if !host_reset & read_credits < 1 then
        rx_ready := false;
      endif;
    endif;

    -- advance the pipeline
    live := next_live;
    read := next_read;
    decide := next_decide;
    write_two := write_one;
    write_one := now;
    write_late := now;
  end;
endruleset;

-- Deadlock check
--
-- Traffic and resets can stop in any state, and the host and the transmit side then answer as fast as they
-- may. Each cycle is then fixed, so a state that only repeats itself and is not idle is a deadlock, which the
-- verifier reports as such.

function idle(): boolean;
begin
  return live = 0 & !parse.valid & !read.valid & !decide.valid & !issue_valid & queue_count = 0
         & read_credits = READ_QUEUE & !host_reset & beats_left = 0 & rx_ready;
end;

rule "stop traffic"
  !draining
==>
begin
  draining := true;
end;

rule "leave when idle"
  draining & idle()
==>
begin
  draining := false;
end;

invariant "read credits conserved"
  host_reset
  | read_credits + queue_count + (issue_valid ? 1 : 0)
    + ((read.valid & read.kind = K_REQUEST & !read.host_reset_seen) ? 1 : 0)
    + ((decide.valid & decide.kind = K_REQUEST & !decide.host_reset_seen) ? 1 : 0)
    = READ_QUEUE;

invariant "tags live in ring order"
  forall t: tag_t do
    (ring[t].state != T_FREE) = ((t + TAGS - head) % TAGS < live)
  endforall;

-- A one-beat answer can free its tag before the operand has arrived, so the tag may already be free here.
invariant "operand written under its own tag"
  (beats_left > 0 & !isundefined(rx_tag))
  -> (ring[rx_tag].state = T_FREE | (head + live - 1) % TAGS = rx_tag);
