-- Grouse-CRR message protocol

const
  TAGS: 2;
  READ_QUEUE: 1;
  TX_CREDITS: 2;
  HOST_FIFO: 1;
  ONE_BEAT_BUFFER: 2;
  PEERS: 2;

  -- planted bugs, switched on by run_models.sh --bug
  BUG_NO_RESET_FLAG: false;
  BUG_KEEP_ISSUE: false;
  BUG_FORGET_PRESENTED: false;
  BUG_ONE_TX_CREDIT: false;

type
  tag_t: 0..TAGS-1;
  count_t: 0..TAGS;
  op_t: scalarset(2);
  peer_t: 0..PEERS-1;
  peer_count_t: 1..PEERS;
  pair_t: 0..4;
  beat_t: 0..8;
  host_beat_t: 0..3;

  kind_t: enum { T_PEND, T_DUP, T_ONE, T_RESULT };
  packet_t: enum { P_REQUEST, P_READ };
  status_t: enum { S_OK, S_NOT_ARMED, S_BAD_PEER, S_HOST_RESET };
  resp_t: enum { R_OKAY, R_ERROR };
  write_t: enum { W_ONE_PEER, W_TWO_PEERS, W_INVALID };

  entry_t: record
    kind: kind_t;
    packet: packet_t;
    op: op_t;
    peer: peer_t;
    no_credit: boolean;
    status: status_t;
    entered: pair_t;
    filled: boolean;
    reserved: beat_t;
    sent: beat_t;
    resp: resp_t;
  end;

  -- A read issued before a core reset is old to the host domain, which discards its data. The stale flag is the
  -- checker's own record of the same fact, so that a read the design fails to mark old is still caught.
  read_t: record
    tag: tag_t;
    old: boolean;
    stale: boolean;
  end;

  data_t: record
    tag: tag_t;
    stale: boolean;
    beat: host_beat_t;
    resp: resp_t;
  end;

var
  core_reset: boolean;
  host_reset: boolean;
  draining: boolean;

  armed: array [op_t] of boolean;
  peer_count: array [op_t] of peer_count_t;
  bitmap: array [op_t] of array [peer_t] of boolean;

  ring: array [tag_t] of entry_t;
  head: tag_t;
  live: count_t;
  decided: count_t;
  reserve: count_t;

  receiving: boolean;
  rx_tag: tag_t;
  rx_staged: 0..2;

  read_credits: 0..READ_QUEUE;
  issue_valid: boolean;
  issue: read_t;

  tx_total: 1..TX_CREDITS;
  tx_credits: 0..TX_CREDITS;
  receiver_held: 0..TX_CREDITS;

  queue: array [0..READ_QUEUE-1] of read_t;
  queue_count: 0..READ_QUEUE;
  outstanding: array [0..TAGS-1] of read_t;
  outstanding_count: count_t;
  returned: host_beat_t;
  fifo: array [0..HOST_FIFO-1] of data_t;
  fifo_count: 0..HOST_FIFO;
  -- credits due to the core after a reset, loaded once the core is out of reset and no old read is left
  owed: boolean;

function slot(offset: count_t): tag_t;
begin
  return (head + offset) % TAGS;
end;

function worse(a: resp_t; b: resp_t): resp_t;
begin
  if a = R_ERROR | b = R_ERROR then return R_ERROR; endif;
  return R_OKAY;
end;

function one_beat_waiting(): count_t;
var n: count_t;
begin
  n := 0;
  for i: 0..TAGS-1 do
    if i < live then
      if ring[slot(i)].kind = T_ONE & ring[slot(i)].reserved = 1 then n := n + 1; endif;
    endif;
  end;
  return n;
end;

function unsent_reserved(): 0..TX_CREDITS;
var n: 0..TX_CREDITS;
begin
  n := 0;
  for i: 0..TAGS-1 do
    if i < live then
      if ring[slot(i)].kind = T_ONE | ring[slot(i)].kind = T_RESULT then
        n := n + ring[slot(i)].reserved - ring[slot(i)].sent;
      endif;
    endif;
  end;
  return n;
end;

function held_read_credits(): 0..TAGS+READ_QUEUE+1;
var n: 0..TAGS+READ_QUEUE+1;
begin
  n := 0;
  if issue_valid then n := n + 1; endif;
  for i: 0..READ_QUEUE-1 do
    if i < queue_count then
      if !queue[i].old then n := n + 1; endif;
    endif;
  end;
  for i: 0..TAGS-1 do
    if i < live then
      if ring[slot(i)].kind = T_PEND & !ring[slot(i)].no_credit then n := n + 1; endif;
    endif;
  end;
  return n;
end;

function staged_pairs(t: tag_t): pair_t;
begin
  if receiving & rx_tag = t then return rx_staged * 2; endif;
  return 4;
end;

function old_reads_left(): boolean;
begin
  for i: 0..READ_QUEUE-1 do
    if i < queue_count then
      if queue[i].old then return true; endif;
    endif;
  end;
  for i: 0..TAGS-1 do
    if i < outstanding_count then
      if outstanding[i].old then return true; endif;
    endif;
  end;
  return false;
end;

procedure return_read_credit();
begin
  assert "read credit returned beyond the queue size" read_credits < READ_QUEUE;
  read_credits := read_credits + 1;
end;

procedure free_head();
begin
  undefine ring[head];
  head := (head + 1) % TAGS;
  live := live - 1;
  decided := decided - 1;
  reserve := reserve - 1;
end;

procedure clear_fifo();
begin
  for i: 0..HOST_FIFO-1 do undefine fifo[i]; end;
  fifo_count := 0;
end;

startstate "power-up"
begin
  core_reset := false;
  host_reset := false;
  draining := false;
  for o: op_t do
    armed[o] := false;
    undefine peer_count[o];
    undefine bitmap[o];
  end;
  undefine ring;
  head := 0;
  live := 0;
  decided := 0;
  reserve := 0;
  receiving := false;
  undefine rx_tag;
  undefine rx_staged;
  read_credits := READ_QUEUE;
  issue_valid := false;
  undefine issue;
  if BUG_ONE_TX_CREDIT then tx_total := 1; else tx_total := TX_CREDITS; endif;
  tx_credits := tx_total;
  receiver_held := 0;
  undefine queue;
  queue_count := 0;
  undefine outstanding;
  outstanding_count := 0;
  returned := 0;
  undefine fifo;
  fifo_count := 0;
  owed := false;
end;

-- Receive stream

ruleset o: op_t; p: peer_t do
  rule "request"
    !draining & !core_reset & !receiving & live < TAGS & (read_credits > 0 | host_reset)
  ==>
  var t: tag_t;
  begin
    t := slot(live);
    ring[t].kind := T_PEND;
    ring[t].packet := P_REQUEST;
    ring[t].op := o;
    ring[t].peer := p;
    ring[t].no_credit := host_reset & !BUG_NO_RESET_FLAG;
    if !host_reset then read_credits := read_credits - 1; endif;
    live := live + 1;
    receiving := true;
    rx_tag := t;
    rx_staged := 0;
  end;
endruleset;

rule "configuration read"
  !draining & !core_reset & !receiving & live < TAGS
==>
var t: tag_t;
begin
  t := slot(live);
  ring[t].kind := T_PEND;
  ring[t].packet := P_READ;
  ring[t].no_credit := true;
  live := live + 1;
end;

-- Writes are taken only with every earlier packet decided, because the pipeline model covers their spacing.
ruleset o: op_t; w: write_t do
  rule "configuration write"
    !draining & !core_reset & !receiving & decided = live
  ==>
  begin
    armed[o] := w != W_INVALID;
    if w = W_ONE_PEER then peer_count[o] := 1;
    elsif w = W_TWO_PEERS then peer_count[o] := 2;
    else undefine peer_count[o];
    endif;
    -- Word B of an unarmed operation is never read here, so it is left undefined.
    if w = W_INVALID then
      undefine bitmap[o];
    else
      for p: peer_t do bitmap[o][p] := false; end;
    endif;
  end;
endruleset;

-- Operand beats are written four at a time.
rule "operand beats"
  !core_reset & receiving
==>
begin
  rx_staged := rx_staged + 1;
  if rx_staged = 2 then
    receiving := false;
    undefine rx_tag;
    undefine rx_staged;
  endif;
end;

-- Decide stage

rule "decide"
  !core_reset & decided < live & !issue_valid
==>
var t: tag_t; o: op_t; p: peer_t;
begin
  t := slot(decided);
  if ring[t].packet = P_READ then
    ring[t].kind := T_ONE;
    ring[t].status := S_OK;
  else
    o := ring[t].op;
    p := ring[t].peer;
    if !armed[o] then
      ring[t].kind := T_ONE;
      ring[t].status := S_NOT_ARMED;
    elsif p >= peer_count[o] then
      ring[t].kind := T_ONE;
      ring[t].status := S_BAD_PEER;
    elsif bitmap[o][p] then
      ring[t].kind := T_DUP;
    elsif ring[t].no_credit | host_reset then
      ring[t].kind := T_ONE;
      ring[t].status := S_HOST_RESET;
    else
      bitmap[o][p] := true;
      ring[t].kind := T_RESULT;
      ring[t].entered := 0;
      ring[t].filled := false;
      ring[t].sent := 0;
      ring[t].resp := R_OKAY;
      issue_valid := true;
      issue.tag := t;
      issue.old := false;
      issue.stale := false;
    endif;
    if ring[t].kind != T_RESULT & !ring[t].no_credit & !host_reset then
      return_read_credit();
    endif;
  endif;
  ring[t].reserved := 0;
  if ring[t].kind != T_RESULT then
    ring[t].sent := 0;
    undefine ring[t].entered;
    undefine ring[t].filled;
    undefine ring[t].resp;
  endif;
  if ring[t].kind != T_ONE then undefine ring[t].status; endif;
  decided := decided + 1;
end;

-- Host read queue and AXI

rule "host takes read"
  issue_valid & !host_reset
==>
begin
  assert "read queue overflow" queue_count < READ_QUEUE;
  queue[queue_count] := issue;
  queue_count := queue_count + 1;
  issue_valid := false;
  undefine issue;
end;

rule "AR handshake"
  queue_count > 0 & !host_reset
==>
begin
  assert "more reads outstanding than tags" outstanding_count < TAGS;
  outstanding[outstanding_count] := queue[0];
  outstanding_count := outstanding_count + 1;
  if !queue[0].old then return_read_credit(); endif;
  for i: 0..READ_QUEUE-1 do if i + 1 < READ_QUEUE then queue[i] := queue[i+1]; endif; end;
  undefine queue[READ_QUEUE-1];
  queue_count := queue_count - 1;
end;

ruleset r: resp_t do
  rule "R beat"
    outstanding_count > 0 & !host_reset & (outstanding[0].old | fifo_count < HOST_FIFO)
  ==>
  begin
    if !outstanding[0].old then
      fifo[fifo_count].tag := outstanding[0].tag;
      fifo[fifo_count].stale := outstanding[0].stale;
      fifo[fifo_count].beat := returned;
      fifo[fifo_count].resp := r;
      fifo_count := fifo_count + 1;
    endif;
    if returned = 3 then
      returned := 0;
      for i: 0..TAGS-1 do if i + 1 < TAGS then outstanding[i] := outstanding[i+1]; endif; end;
      undefine outstanding[TAGS-1];
      outstanding_count := outstanding_count - 1;
    else
      returned := returned + 1;
    endif;
  end;
endruleset;

rule "restore read credits"
  owed & !core_reset & !host_reset & !old_reads_left()
==>
begin
  read_credits := READ_QUEUE;
  owed := false;
end;

-- Credit reservation in ring order

rule "host beat enters array"
  !core_reset & fifo_count > 0 & reserve < decided & tx_credits >= 2
  & ring[slot(reserve)].kind = T_RESULT & !ring[slot(reserve)].filled
  & staged_pairs(slot(reserve)) > ring[slot(reserve)].entered
==>
var t: tag_t;
begin
  t := slot(reserve);
  assert "host data for another tag" fifo[0].tag = t & !fifo[0].stale;
  assert "host beats out of order" fifo[0].beat = ring[t].entered;
  tx_credits := tx_credits - 2;
  ring[t].reserved := ring[t].reserved + 2;
  ring[t].entered := ring[t].entered + 1;
  ring[t].resp := worse(ring[t].resp, fifo[0].resp);
  for i: 0..HOST_FIFO-1 do if i + 1 < HOST_FIFO then fifo[i] := fifo[i+1]; endif; end;
  undefine fifo[HOST_FIFO-1];
  fifo_count := fifo_count - 1;
  if ring[t].entered = 4 then reserve := reserve + 1; endif;
end;

rule "reserve zero beats"
  !core_reset & reserve < decided & tx_credits >= 2
  & ring[slot(reserve)].kind = T_RESULT & ring[slot(reserve)].filled
==>
var t: tag_t;
begin
  t := slot(reserve);
  tx_credits := tx_credits - 2;
  ring[t].reserved := ring[t].reserved + 2;
  if ring[t].reserved = 8 then reserve := reserve + 1; endif;
end;

rule "reserve one-beat answer"
  !core_reset & reserve < decided & tx_credits >= 1
  & ring[slot(reserve)].kind = T_ONE & one_beat_waiting() < ONE_BEAT_BUFFER
==>
begin
  tx_credits := tx_credits - 1;
  ring[slot(reserve)].reserved := 1;
  reserve := reserve + 1;
end;

rule "skip duplicate"
  !core_reset & reserve < decided & ring[slot(reserve)].kind = T_DUP
==>
begin
  reserve := reserve + 1;
end;

-- Transmit stream

rule "free duplicate"
  !core_reset & reserve > 0 & ring[head].kind = T_DUP
==>
begin
  free_head();
end;

rule "send one-beat answer"
  !core_reset & reserve > 0 & ring[head].kind = T_ONE
==>
begin
  assert "one-beat answer without credit" ring[head].reserved = 1;
  receiver_held := receiver_held + 1;
  free_head();
end;

-- Result beats are sent in pairs, one pair for each host beat.
rule "send result beats"
  !core_reset & live > 0 & ring[head].kind = T_RESULT & ring[head].sent < ring[head].reserved
==>
begin
  receiver_held := receiver_held + 2;
  ring[head].sent := ring[head].sent + 2;
  if ring[head].sent = 8 then
    assert "result status" ring[head].filled -> ring[head].entered < 4;
    free_head();
  endif;
end;

rule "receiver returns credit"
  !core_reset & receiver_held > 0
==>
begin
  receiver_held := receiver_held - 1;
  assert "transmit credit beyond the receiver buffer" tx_credits < tx_total;
  tx_credits := tx_credits + 1;
end;

-- Host reset

rule "host reset asserted"
  !draining & !host_reset
==>
var t: tag_t;
begin
  host_reset := true;
  undefine queue;
  queue_count := 0;
  undefine outstanding;
  outstanding_count := 0;
  returned := 0;
  clear_fifo();
  owed := false;
  read_credits := 0;

  if issue_valid & !BUG_KEEP_ISSUE then
    ring[issue.tag].kind := T_ONE;
    ring[issue.tag].status := S_HOST_RESET;
    ring[issue.tag].reserved := 0;
    undefine ring[issue.tag].entered;
    undefine ring[issue.tag].filled;
    undefine ring[issue.tag].resp;
    issue_valid := false;
    undefine issue;
  endif;

  for i: 0..TAGS-1 do
    if i < live then
      t := slot(i);
      if ring[t].kind = T_PEND then
        ring[t].no_credit := true;
      elsif ring[t].kind = T_RESULT then
        if ring[t].entered = 0 then
          ring[t].kind := T_ONE;
          ring[t].status := S_HOST_RESET;
          ring[t].reserved := 0;
          undefine ring[t].entered;
          undefine ring[t].filled;
          undefine ring[t].resp;
        elsif ring[t].entered < 4 then
          ring[t].filled := true;
        endif;
      endif;
    endif;
  end;
end;

rule "host reset released"
  host_reset
==>
begin
  host_reset := false;
  owed := true;
end;

-- Core reset

rule "core reset asserted"
  !draining & !core_reset
==>
begin
  core_reset := true;
  for o: op_t do
    armed[o] := false;
    undefine peer_count[o];
    undefine bitmap[o];
  end;
  undefine ring;
  head := 0;
  live := 0;
  decided := 0;
  reserve := 0;
  receiving := false;
  undefine rx_tag;
  undefine rx_staged;
  read_credits := 0;
  issue_valid := false;
  undefine issue;
  tx_credits := 0;
  receiver_held := 0;

  if !host_reset then
    if queue_count > 0 then
      queue[0].old := !BUG_FORGET_PRESENTED;
      queue[0].stale := true;
      for i: 0..READ_QUEUE-1 do if i > 0 then undefine queue[i]; endif; end;
      queue_count := 1;
    endif;
    for i: 0..TAGS-1 do
      if i < outstanding_count then
        outstanding[i].old := true;
        outstanding[i].stale := true;
      endif;
    end;
    clear_fifo();
  endif;
  owed := true;
end;

rule "core reset released"
  core_reset
==>
begin
  core_reset := false;
  tx_credits := tx_total;
end;

-- Checks

invariant "read credits conserved"
  core_reset | host_reset | owed | read_credits + held_read_credits() = READ_QUEUE;

invariant "transmit credits conserved"
  core_reset | tx_credits + receiver_held + unsent_reserved() = tx_total;

invariant "host data belongs to a waiting result"
  forall i: 0..HOST_FIFO-1 do
    i < fifo_count ->
      (exists j: 0..TAGS-1 do
         j < live & slot(j) = fifo[i].tag & ring[slot(j)].kind = T_RESULT & !ring[slot(j)].filled
       endexists)
  endforall;

invariant "one result partly entered"
  forall i: 0..TAGS-1 do
    (i < live & i != reserve & ring[slot(i)].kind = T_RESULT & !ring[slot(i)].filled) ->
      (ring[slot(i)].entered = 0 | ring[slot(i)].entered = 4)
  endforall;

-- A one-beat answer can free its tag before the operand has arrived, so the tag may already be free here.
invariant "no staging written under another packet"
  receiving -> (live = 0 | slot(live - 1) = rx_tag
                | !(exists i: 0..TAGS-1 do i < live & slot(i) = rx_tag endexists));

-- Deadlock check
--
-- Traffic and resets can stop in any state. From there every rule makes progress, so a state that has no rule
-- enabled and is not idle is a deadlock, which the verifier reports as such.

function idle(): boolean;
begin
  return !core_reset & !host_reset & live = 0 & !receiving & !issue_valid & queue_count = 0
         & outstanding_count = 0 & fifo_count = 0 & read_credits = READ_QUEUE & tx_credits = tx_total & !owed;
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
