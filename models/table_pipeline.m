-- Slice table pipeline

const
  QUANTUM : 2;
  MAX_AMOUNT : 2;
  GRANT_BUDGET_0 : 2;
  ENQUEUE_BUDGET_0 : 1;
  GRANT_BUDGET_1 : 1;
  ENQUEUE_BUDGET_1 : 1;
  GRANT_BUDGET_2 : 1;
  ENQUEUE_BUDGET_2 : 1;
  QUEUED_AT_START_1 : 1;
  QUEUED_AT_START_2 : 1;
  SOURCE_CREDITS : 2;
  REQUEST_CREDITS : 2;
  COLLECTOR_DEPTH : 1;
  THRESHOLD_1 : 3;
  THRESHOLD_2 : 4;

  -- Design rules, each 1 in the design. A rule set to 0 must make the check fail.
  ROW_SPACING : 1;
  S2_TAKES_OLDER : 1;
  S1_FORWARDS : 1;
  FAST_PATH_CHECKS_IN_FLIGHT : 1;
  FAST_PATH_ONE_PER_PATH : 1;
  PICK_NEEDS_EMPTY_SLOT : 1;

type
  -- Queues 0 and 1 share bank 0 on rows 0 and 1, queue 2 is row 0 of bank 1.
  queue_t : 0..2;
  bank_t : 0..1;
  stage_t : 0..4;
  path_t : enum { FABRIC, LOCAL };
  amount_t : 1..MAX_AMOUNT;
  bytes_t : 1..QUANTUM;
  total_t : 0..MAX_AMOUNT;
  credit_t : 1 - QUANTUM..MAX_AMOUNT;
  state_t : 0..3;

  entry_t : record
    credit : credit_t;
    queued : total_t;
    req_state : state_t;
  end;

  kind_t : enum { NONE, GRANT, ENQUEUE, DEQUEUE, REQUEST };

  event_t : record
    kind : kind_t;
    queue : queue_t;
    amount : amount_t;
    fast : boolean;
    entry : entry_t;
    corrupt : boolean;
  end;

  write_t : record
    valid : boolean;
    queue : queue_t;
    entry : entry_t;
  end;

  offer_t : record
    queue : queue_t;
    bytes : bytes_t;
  end;

  request_t : record
    queue : queue_t;
    state : state_t;
  end;

  pick_t : 0..3;

  slot_t : record
    valid : boolean;
    queue : queue_t;
    loaded : boolean;
  end;

  choice_t : enum { IDLE, GRANT_0, GRANT_1, ENQUEUE_0, ENQUEUE_1, SELECT_0, SELECT_1, REQUEST_0, REQUEST_1 };

var
  sram : array [queue_t] of entry_t;
  pipe : array [bank_t] of array [stage_t] of event_t;
  last_write : array [bank_t] of write_t;

  eligible : array [queue_t] of boolean;
  in_flight : array [queue_t] of boolean;
  pending : array [queue_t] of boolean;
  request_slot : array [bank_t] of slot_t;

  source_credits : array [path_t] of 0..SOURCE_CREDITS;
  collector : array [path_t] of record
    count : 0..COLLECTOR_DEPTH + 2;
    slot : array [0..COLLECTOR_DEPTH + 1] of offer_t;
  end;
  top_count : array [path_t] of 0..SOURCE_CREDITS;

  request_credits : 0..REQUEST_CREDITS;
  request_fifo : record
    count : 0..REQUEST_CREDITS + 1;
    slot : array [0..REQUEST_CREDITS] of request_t;
  end;

  granted : array [queue_t] of total_t;
  enqueued : array [queue_t] of total_t;
  offered : array [queue_t] of total_t;
  last_sent : array [queue_t] of state_t;
  selections : array [queue_t] of 0..2;
  heartbeat : boolean;
  picking : boolean;
  picked : pick_t;

function bank_of(q : queue_t) : bank_t;
begin
  if q = 2 then return 1; end;
  return 0;
end;

function path_of(q : queue_t) : path_t;
begin
  if q = 1 then return LOCAL; end;
  return FABRIC;
end;

function grant_budget(q : queue_t) : total_t;
begin
  switch q
  case 0: return GRANT_BUDGET_0;
  case 1: return GRANT_BUDGET_1;
  else return GRANT_BUDGET_2;
  end;
end;

function enqueue_budget(q : queue_t) : total_t;
begin
  switch q
  case 0: return ENQUEUE_BUDGET_0;
  case 1: return ENQUEUE_BUDGET_1;
  else return ENQUEUE_BUDGET_2;
  end;
end;

function is_eligible(e : entry_t) : boolean;
begin
  return e.credit > 0 & e.queued > 0;
end;

function request_state(queued : total_t) : state_t;
begin
  if queued = 0 then return 0; end;
  if queued < THRESHOLD_1 then return 1; end;
  if queued < THRESHOLD_2 then return 2; end;
  return 3;
end;

function busy(q : queue_t) : boolean;
begin
  for s : stage_t do
    if pipe[bank_of(q)][s].kind != NONE & pipe[bank_of(q)][s].queue = q then
      return true;
    end;
  end;
  return false;
end;

function slot_holds(q : queue_t) : boolean;
begin
  return request_slot[bank_of(q)].valid & request_slot[bank_of(q)].queue = q;
end;

-- Request generator candidate: pending, bank slot free, credit held
function pick_candidate(q : queue_t) : boolean;
begin
  return pending[q] & request_credits > 0 &
         (!request_slot[bank_of(q)].valid | PICK_NEEDS_EMPTY_SLOT = 0);
end;

-- Queue of a bank choice, or -1
function choice_queue(b : bank_t; c : choice_t) : -1..2;
begin
  switch c
  case GRANT_0, ENQUEUE_0, SELECT_0, REQUEST_0:
    if b = 0 then return 0; else return 2; end;
  case GRANT_1, ENQUEUE_1, SELECT_1, REQUEST_1:
    if b = 0 then return 1; else return -1; end;
  else
    return -1;
  end;
end;

function choice_kind(c : choice_t) : kind_t;
begin
  switch c
  case GRANT_0, GRANT_1: return GRANT;
  case ENQUEUE_0, ENQUEUE_1: return ENQUEUE;
  case SELECT_0, SELECT_1: return DEQUEUE;
  case REQUEST_0, REQUEST_1: return REQUEST;
  else return NONE;
  end;
end;

procedure clear_event(var e : event_t);
begin
  e.kind := NONE;
  undefine e.queue;
  undefine e.amount;
  undefine e.fast;
  undefine e.entry;
  undefine e.corrupt;
end;

function dequeues(e : event_t) : boolean;
begin
  return e.kind = DEQUEUE | (e.kind != NONE & e.fast);
end;

-- Entry leaving S3
function s3_entry(b : bank_t) : entry_t;
var
  e : entry_t;
  bytes : 0..QUANTUM;
begin
  e := pipe[b][3].entry;
  if dequeues(pipe[b][3]) then
    bytes := QUANTUM;
    if e.queued < QUANTUM then
      bytes := e.queued;
    end;
    e.queued := e.queued - bytes;
    e.credit := e.credit - bytes;
  end;
  return e;
end;

-- Entry that S2 works on
function s2_base(b : bank_t) : entry_t;
var
  q : queue_t;
begin
  q := pipe[b][2].queue;
  if S2_TAKES_OLDER = 1 & pipe[b][3].kind != NONE & pipe[b][3].queue = q then
    return s3_entry(b);
  elsif S2_TAKES_OLDER = 1 & pipe[b][4].kind != NONE & pipe[b][4].queue = q then
    return pipe[b][4].entry;
  end;
  return pipe[b][2].entry;
end;

function s2_corrupt(b : bank_t) : boolean;
var
  q : queue_t;
begin
  q := pipe[b][2].queue;
  if S2_TAKES_OLDER = 1 & pipe[b][3].kind != NONE & pipe[b][3].queue = q then
    return false;
  elsif S2_TAKES_OLDER = 1 & pipe[b][4].kind != NONE & pipe[b][4].queue = q then
    return false;
  end;
  return pipe[b][2].corrupt;
end;

-- Entry leaving S2, saturating at the model's totals
function s2_entry(b : bank_t) : entry_t;
var
  e : entry_t;
begin
  e := s2_base(b);
  if pipe[b][2].kind = GRANT then
    if e.credit + pipe[b][2].amount <= MAX_AMOUNT then
      e.credit := e.credit + pipe[b][2].amount;
    end;
  elsif pipe[b][2].kind = ENQUEUE then
    if e.queued + pipe[b][2].amount <= MAX_AMOUNT then
      e.queued := e.queued + pipe[b][2].amount;
    end;
  end;
  return e;
end;

function held(b : bank_t) : boolean;
begin
  return ROW_SPACING = 1 & pipe[b][0].kind != NONE & pipe[b][1].kind != NONE &
         pipe[b][0].queue = pipe[b][1].queue;
end;

function selected_path(b : bank_t; c : choice_t; p : path_t) : boolean;
begin
  return choice_kind(c) = DEQUEUE & path_of(choice_queue(b, c)) = p;
end;

-- Fast-path candidate in S2
function fast_candidate(b : bank_t) : boolean;
var
  e : event_t;
begin
  e := pipe[b][2];
  if e.kind != GRANT & e.kind != ENQUEUE then return false; end;
  if source_credits[path_of(e.queue)] = 0 then return false; end;
  if FAST_PATH_CHECKS_IN_FLIGHT = 1 & in_flight[e.queue] then return false; end;
  return is_eligible(s2_entry(b));
end;

-- Whether one clock edge with these inputs is possible
function allowed(choice_0 : choice_t; choice_1 : choice_t; amount : amount_t; fast_first : bank_t) : boolean;
var
  c : array [bank_t] of choice_t;
  q : -1..2;
  p : path_t;
  path_selected : array [path_t] of boolean;
begin
  if choice_1 != IDLE & choice_queue(1, choice_1) < 0 then return false; end;
  if !(choice_kind(choice_0) = GRANT | choice_kind(choice_0) = ENQUEUE |
       choice_kind(choice_1) = GRANT | choice_kind(choice_1) = ENQUEUE) & amount != 1 then
    return false;
  end;

  -- fast-path bank order matters only when both banks have a candidate
  if fast_first = 1 & !(fast_candidate(0) & fast_candidate(1)) then return false; end;

  c[0] := choice_0;
  c[1] := choice_1;
  path_selected[FABRIC] := false;
  path_selected[LOCAL] := false;
  for b : bank_t do
    if c[b] != IDLE then
      if held(b) then return false; end;
      q := choice_queue(b, c[b]);
      switch choice_kind(c[b])
      case GRANT:
        if granted[q] + amount > grant_budget(q) then return false; end;
      case ENQUEUE:
        if enqueued[q] + amount > enqueue_budget(q) then return false; end;
      case DEQUEUE:
        p := path_of(q);
        if path_selected[p] | !eligible[q] | in_flight[q] | source_credits[p] = 0 then return false; end;
        path_selected[p] := true;
      case REQUEST:
        if !(request_slot[b].valid & request_slot[b].queue = q) then return false; end;
      end;
    end;
  end;
  return true;
end;

function path_selections(p : path_t) : 0..6;
var
  n : 0..6;
begin
  n := 0;
  for q : queue_t do
    if path_of(q) = p then
      n := n + selections[q];
    end;
  end;
  return n;
end;

-- Request events holding a credit: in a slot or before S4
function requests_busy() : 0..10;
var
  n : 0..10;
begin
  n := 0;
  for b : bank_t do
    if request_slot[b].valid then
      n := n + 1;
    end;
    for s : 0..3 do
      if pipe[b][s].kind = REQUEST then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Nothing left to do: no event in flight, no eligible queue, no pending request
function drained() : boolean;
begin
  for q : queue_t do
    if busy(q) | pending[q] | slot_holds(q) | is_eligible(sram[q]) | selections[q] != 0 then
      return false;
    end;
  end;
  for p : path_t do
    if collector[p].count != 0 | top_count[p] != 0 then
      return false;
    end;
  end;
  return request_fifo.count = 0;
end;

startstate
begin
  for q : queue_t do
    sram[q].credit := 0;
    sram[q].queued := 0;
    sram[q].req_state := 0;
    enqueued[q] := 0;
    eligible[q] := false;
    in_flight[q] := false;
    pending[q] := false;
    granted[q] := 0;
    offered[q] := 0;
    selections[q] := 0;
  end;

  -- start queues 1 and 2 with data, so that a grant alone makes them eligible
  sram[1].queued := QUEUED_AT_START_1;
  sram[2].queued := QUEUED_AT_START_2;
  for q : queue_t do
    enqueued[q] := sram[q].queued;
    sram[q].req_state := request_state(sram[q].queued);
    last_sent[q] := sram[q].req_state;
  end;
  for b : bank_t do
    for s : stage_t do
      clear_event(pipe[b][s]);
    end;
    last_write[b].valid := false;
    undefine last_write[b].queue;
    undefine last_write[b].entry;
  end;
  for p : path_t do
    source_credits[p] := SOURCE_CREDITS;
    collector[p].count := 0;
    undefine collector[p].slot;
    top_count[p] := 0;
  end;
  request_credits := REQUEST_CREDITS;
  for b : bank_t do
    request_slot[b].valid := false;
    undefine request_slot[b].queue;
    request_slot[b].loaded := false;
  end;
  request_fifo.count := 0;
  undefine request_fifo.slot;
  heartbeat := false;
  picking := false;
  undefine picked;
end;

-- Core clock edge
-- Request generator pick, made before the clock edge of its cycle
-- It takes one candidate whenever there is one, in any order.
ruleset pick : pick_t do
  rule "request generator picks"
    !picking & (pick = 3 -> forall q : queue_t do !pick_candidate(q) end) & (pick != 3 -> pick_candidate(pick))
  ==>
  begin
    picking := true;
    picked := pick;
  end;
end;

ruleset choice_0 : choice_t; choice_1 : choice_t; amount : amount_t; fast_first : bank_t do
  rule "core clock"
    picking & allowed(choice_0, choice_1, amount, fast_first)
  ==>
  var
    old : array [bank_t] of array [stage_t] of event_t;
    s3_out : array [bank_t] of event_t;
    s2_out : array [bank_t] of event_t;
    hold : array [bank_t] of boolean;
    choice : array [bank_t] of choice_t;
    offers : array [path_t] of array [bank_t] of offer_t;
    offer_valid : array [path_t] of array [bank_t] of boolean;
    requests : array [bank_t] of request_t;
    request_valid : array [bank_t] of boolean;
    pending_set : array [queue_t] of boolean;
    issued : array [bank_t] of boolean;
    new_eligible : array [queue_t] of boolean;
    new_in_flight : array [queue_t] of boolean;
    fast : array [bank_t] of boolean;
    fast_taken : array [path_t] of boolean;
    q : queue_t;
    p : path_t;
    state : state_t;
    base : entry_t;
    b : bank_t;
  begin
    choice[0] := choice_0;
    choice[1] := choice_1;

    -- Fast path on a path whose arbiter selects nothing, one per path
    for p2 : path_t do
      fast_taken[p2] := selected_path(0, choice_0, p2) | selected_path(1, choice_1, p2);
    end;
    for i : 0..1 do
      if i = 0 then b := fast_first; else b := 1 - fast_first; end;
      fast[b] := false;
      if fast_candidate(b) then
        p := path_of(pipe[b][2].queue);
        if !fast_taken[p] then
          fast[b] := true;
          if FAST_PATH_ONE_PER_PATH = 1 then
            fast_taken[p] := true;
          end;
        end;
      end;
    end;

    new_eligible := eligible;
    new_in_flight := in_flight;
    for q2 : queue_t do
      pending_set[q2] := false;
    end;

    for b : bank_t do
      hold[b] := held(b);

      -- check the entry that S4 writes
      if pipe[b][4].kind != NONE then
        assert !pipe[b][4].corrupt "corrupt entry written";
      end;

      -- S3: debit, offer, eligibility, in-flight, request check
      s3_out[b] := pipe[b][3];
      offer_valid[FABRIC][b] := false;
      offer_valid[LOCAL][b] := false;
      request_valid[b] := false;
      if pipe[b][3].kind != NONE then
        q := pipe[b][3].queue;
        p := path_of(q);
        s3_out[b].entry := s3_entry(b);
        s3_out[b].fast := false;
        if dequeues(pipe[b][3]) then
          assert in_flight[q] "dequeue of a queue not in flight";
          assert is_eligible(pipe[b][3].entry) "dequeue of a queue that is not eligible";
          offers[p][b].queue := q;
          offers[p][b].bytes := pipe[b][3].entry.queued - s3_out[b].entry.queued;
          offer_valid[p][b] := true;
          offered[q] := offered[q] + offers[p][b].bytes;
          selections[q] := selections[q] - 1;
          new_in_flight[q] := false;
        end;
        new_eligible[q] := is_eligible(s3_out[b].entry);
        state := request_state(s3_out[b].entry.queued);
        if pipe[b][3].kind = REQUEST then
          if state != s3_out[b].entry.req_state then
            assert state != last_sent[q] "request repeats the state last sent";
            requests[b].queue := q;
            requests[b].state := state;
            request_valid[b] := true;
            s3_out[b].entry.req_state := state;
            last_sent[q] := state;
          else
            request_credits := request_credits + 1;
          end;
        elsif state != s3_out[b].entry.req_state then
          pending_set[q] := true;
        end;
      end;

      -- S2: take the row from an older event, apply grant or enqueue
      s2_out[b] := pipe[b][2];
      if pipe[b][2].kind != NONE then
        q := pipe[b][2].queue;
        assert !s2_corrupt(b) "entry read while its row was written, not covered by forwarding";
        base := s2_base(b);
        if pipe[b][2].kind = GRANT then
          assert base.credit + pipe[b][2].amount <= MAX_AMOUNT "credit above the grant total";
        elsif pipe[b][2].kind = ENQUEUE then
          assert base.queued + pipe[b][2].amount <= MAX_AMOUNT "queued above the enqueue total";
        end;
        s2_out[b].entry := s2_entry(b);
        s2_out[b].corrupt := false;

        -- take the fast path
        if fast[b] then
          p := path_of(q);
          s2_out[b].fast := true;
          source_credits[p] := source_credits[p] - 1;
          selections[q] := selections[q] + 1;
          assert selections[q] <= 1 "queue taken twice";
          new_in_flight[q] := true;
        end;
      end;
    end;

    for b : bank_t do
      old[b] := pipe[b];

      -- S1: forward from S4 and from the last write
      pipe[b][4] := s3_out[b];
      pipe[b][3] := s2_out[b];
      pipe[b][2] := old[b][1];
      if old[b][1].kind != NONE & S1_FORWARDS = 1 then
        q := old[b][1].queue;
        if old[b][4].kind != NONE & old[b][4].queue = q then
          pipe[b][2].entry := old[b][4].entry;
          pipe[b][2].corrupt := false;
        elsif last_write[b].valid & last_write[b].queue = q then
          pipe[b][2].entry := last_write[b].entry;
          pipe[b][2].corrupt := false;
        end;
      end;

      -- S0: read the SRAM unless held
      issued[b] := false;
      if hold[b] then
        clear_event(pipe[b][1]);
      else
        pipe[b][1] := old[b][0];
        if old[b][0].kind != NONE then
          q := old[b][0].queue;
          pipe[b][1].entry := sram[q];
          pipe[b][1].corrupt := old[b][4].kind != NONE & old[b][4].queue = q;
        end;

        -- start the chosen event
        clear_event(pipe[b][0]);
        if choice[b] != IDLE then
          q := choice_queue(b, choice[b]);
          pipe[b][0].kind := choice_kind(choice[b]);
          pipe[b][0].queue := q;
          pipe[b][0].fast := false;
          switch choice_kind(choice[b])
          case GRANT:
            granted[q] := granted[q] + amount;
            pipe[b][0].amount := amount;
          case ENQUEUE:
            enqueued[q] := enqueued[q] + amount;
            pipe[b][0].amount := amount;
          case DEQUEUE:
            p := path_of(q);
            source_credits[p] := source_credits[p] - 1;
            selections[q] := selections[q] + 1;
            assert selections[q] <= 1 "queue selected twice";
            new_in_flight[q] := true;
          case REQUEST:
            issued[b] := true;
          end;
        end;
      end;

      -- S4: write the SRAM
      if old[b][4].kind != NONE then
        sram[old[b][4].queue] := old[b][4].entry;
        last_write[b].valid := true;
        last_write[b].queue := old[b][4].queue;
        last_write[b].entry := old[b][4].entry;
      else
        last_write[b].valid := false;
        undefine last_write[b].queue;
        undefine last_write[b].entry;
      end;
    end;

    eligible := new_eligible;
    in_flight := new_in_flight;

    -- Pending bitmap: clear the cycle after a pick, a set in that cycle wins
    for b2 : bank_t do
      if request_slot[b2].loaded then
        pending[request_slot[b2].queue] := false;
      end;
    end;
    for q2 : queue_t do
      if pending_set[q2] then
        pending[q2] := true;
      end;
    end;

    -- Request slots: load a pick, empty on issue
    for b2 : bank_t do
      if picked != 3 & bank_of(picked) = b2 then
        request_slot[b2].valid := true;
        request_slot[b2].queue := picked;
        request_slot[b2].loaded := true;
      else
        request_slot[b2].loaded := false;
        if issued[b2] then
          request_slot[b2].valid := false;
          undefine request_slot[b2].queue;
        end;
      end;
    end;
    if picked != 3 then
      request_credits := request_credits - 1;
    end;
    picking := false;
    undefine picked;

    -- Offer collectors: writes in bank order, one read a cycle
    -- The merged pick takes each offer one cycle after it reaches the top and
    -- returns its credit at once. The credit loop's real length only delays
    -- selections, which the arbiter's free choice already covers.
    for p2 : path_t do
      source_credits[p2] := source_credits[p2] + top_count[p2];
      top_count[p2] := 0;
      for b : bank_t do
        if offer_valid[p2][b] then
          collector[p2].slot[collector[p2].count] := offers[p2][b];
          collector[p2].count := collector[p2].count + 1;
        end;
      end;
      if collector[p2].count > 0 then
        top_count[p2] := top_count[p2] + 1;
        for i : 0..COLLECTOR_DEPTH do
          if i + 1 < collector[p2].count then
            collector[p2].slot[i] := collector[p2].slot[i + 1];
          end;
        end;
        undefine collector[p2].slot[collector[p2].count - 1];
        collector[p2].count := collector[p2].count - 1;
      end;
      assert collector[p2].count <= COLLECTOR_DEPTH "offer collector overflow";
    end;

    -- Request collector
    for b : bank_t do
      if request_valid[b] then
        assert request_fifo.count < REQUEST_CREDITS "request collector overflow";
        request_fifo.slot[request_fifo.count] := requests[b];
        request_fifo.count := request_fifo.count + 1;
      end;
    end;
  end;
end;

-- Request output takes a request and returns its credit
rule "top takes request"
  !picking & request_fifo.count > 0
==>
begin
  for i : 0..REQUEST_CREDITS - 1 do
    if i + 1 < request_fifo.count then
      request_fifo.slot[i] := request_fifo.slot[i + 1];
    end;
  end;
  undefine request_fifo.slot[request_fifo.count - 1];
  request_fifo.count := request_fifo.count - 1;
  request_credits := request_credits + 1;
end;

invariant "table credit and queued equal grants, enqueues and debits"
  forall q : queue_t do
    busy(q) | (sram[q].credit = granted[q] - offered[q] & sram[q].queued = enqueued[q] - offered[q])
  end;

invariant "eligibility bitmap matches the table"
  forall q : queue_t do
    busy(q) | eligible[q] = is_eligible(sram[q])
  end;

invariant "request state sent is the table's"
  forall q : queue_t do
    busy(q) | slot_holds(q) |
    (sram[q].req_state = last_sent[q] & (pending[q] | sram[q].req_state = request_state(sram[q].queued)))
  end;

invariant "source credits conserved"
  forall p : path_t do
    source_credits[p] + collector[p].count + top_count[p] +
    path_selections(p) = SOURCE_CREDITS
  end;

invariant "request credits conserved"
  request_credits + request_fifo.count + requests_busy() = REQUEST_CREDITS;

-- Keep a drained state alive, so that the stuttering check flags only a state
-- that has work left and cannot move.
rule "drained"
  !picking & drained()
==>
begin
  heartbeat := !heartbeat;
end;

cover "a second request event for a queue whose first is in the pipeline"
  exists q : queue_t do exists older : stage_t do exists younger : stage_t do
    younger < older &
    pipe[bank_of(q)][older].kind = REQUEST & pipe[bank_of(q)][older].queue = q &
    pipe[bank_of(q)][younger].kind = REQUEST & pipe[bank_of(q)][younger].queue = q
  end end end;
