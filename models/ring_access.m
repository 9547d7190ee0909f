-- Register ring access across clock domains

const
  ACCESSES : 3;
  CORE_RESETS : 2;
  RING_RESETS : 2;
  PACKET_TICKS : 2;
  CORE_EDGES_MIN : 3;
  CORE_EDGES_MAX : 4;
  RESET_STRETCH : 16;
  RING_RESET_EDGES : 2;
  CORE_CONFIRM_CYCLES : 3;
  RING_CONFIRM_CYCLES : 3;
  SETTLE_CYCLES : 2;

  -- Design rules, each 1 in the design. The self-test sets each of the last
  -- three to 0, which must make the check fail. The first three only lower the
  -- reset stretch that the model needs, and pass alone at 16.
  CORE_WAITS_FOR_LOW : 1;
  CORE_SETTLES : 1;
  RING_WAITS_FOR_ACK_LOW : 1;
  CORE_CONFIRMS : 1;
  CORE_DROPS_ABANDONED : 1;
  RING_CONFIRMS : 1;

type
  tag_t : 0..ACCESSES;
  next_t : 1..ACCESSES + 1;
  tick_t : 1..PACKET_TICKS;
  core_confirm_t : 0..CORE_CONFIRM_CYCLES;
  ring_confirm_t : 0..RING_CONFIRM_CYCLES;
  settle_t : 0..SETTLE_CYCLES;
  op_t : enum { READ, WRITE };
  sync_t : record
    first : boolean;
    output : boolean;
    held : boolean;
  end;

  ring_state_t : enum { R_IDLE, R_CAPTURE, R_REQUEST, R_RESPOND };
  core_state_t : enum { C_IDLE, C_CONFIRM, C_RUN, C_ACKNOWLEDGE };

var
  core_edges : 0..CORE_EDGES_MAX;

  -- ring domain
  ring_reset : boolean;
  ring_resets : 0..RING_RESETS;
  ring_reset_edges : 0..RING_RESET_EDGES;
  ring_state : ring_state_t;
  ring_count : tick_t;
  ring_ready : boolean;
  request : boolean;
  ring_confirm : ring_confirm_t;
  packet_op : op_t;
  packet_word : tag_t;
  packet_changed : boolean;
  response_ok : boolean;
  response_word : tag_t;
  acknowledge_sync : sync_t;
  core_ready_sync : sync_t;

  -- core domain
  core_reset : boolean;
  core_resets : 0..CORE_RESETS;
  core_reset_edges : 0..RESET_STRETCH;
  core_state : core_state_t;
  core_ready : boolean;
  settle : settle_t;
  seen_low : boolean;
  core_confirm : core_confirm_t;
  core_word : tag_t;
  acknowledge : boolean;
  reply_word : tag_t;
  reply_changed : boolean;
  request_sync : sync_t;
  ring_ready_sync : sync_t;

  -- host and checker
  host_waiting : boolean;
  host_next : next_t;
  host_op : op_t;
  last_run : tag_t;
  closed : tag_t;
  standing : tag_t;

-- Clock a synchroniser
-- A first stage whose input changes may resolve to the old value once, so one
-- synchroniser can run a clock behind another on the same clock.
procedure clock_sync(var sync : sync_t; input : boolean; late : boolean);
begin
  sync.output := sync.first;
  if sync.first != input & late & !sync.held then
    sync.held := true;
  else
    sync.first := input;
    sync.held := false;
  end;
end;

procedure clear_sync(var sync : sync_t);
begin
  sync.first := false;
  sync.output := false;
  sync.held := false;
end;

-- Load a held word
-- The far side may sample a word in the first edge after it changes, while
-- it is still settling, so that sample counts as garbage.
procedure load_word(var word : tag_t; var changed : boolean; value : tag_t);
begin
  if word != value then
    changed := true;
  end;
  word := value;
end;

-- Answer the host
procedure respond(ok : boolean);
begin
  assert host_waiting "response without an access";
  if ok then
    assert last_run = host_next "ok although the access did not run exactly once";
    assert response_word = host_next "ok with a stale or cleared reply";
  else
    assert host_op = READ | standing != host_next "error for a write whose effect stands";
  end;
  closed := host_next;
  host_waiting := false;
  undefine host_op;
  host_next := host_next + 1;
end;

-- Start a register access in the core domain
procedure run_access();
begin
  assert core_word != 0 "access run from cleared or settling request data";
  assert core_word > closed "access run after it or a later access was answered";
  assert core_word > last_run "access run twice or out of order";
  last_run := core_word;
  standing := core_word;
end;

startstate
begin
  core_edges := 0;

  ring_reset := false;
  ring_resets := 0;
  undefine ring_reset_edges;
  ring_state := R_IDLE;
  undefine ring_count;
  ring_ready := true;
  request := false;
  undefine ring_confirm;
  packet_op := READ;
  packet_word := 0;
  packet_changed := false;
  undefine response_ok;
  undefine response_word;
  clear_sync(acknowledge_sync);
  clear_sync(core_ready_sync);
  core_ready_sync.first := true;
  core_ready_sync.output := true;

  core_reset := false;
  core_resets := 0;
  undefine core_reset_edges;
  core_state := C_IDLE;
  core_ready := true;
  settle := SETTLE_CYCLES;
  seen_low := true;
  undefine core_confirm;
  undefine core_word;
  acknowledge := false;
  reply_word := 0;
  reply_changed := false;
  clear_sync(request_sync);
  clear_sync(ring_ready_sync);
  ring_ready_sync.first := true;
  ring_ready_sync.output := true;

  host_waiting := false;
  host_next := 1;
  undefine host_op;
  last_run := 0;
  closed := 0;
  standing := 0;
end;

-- Ring clock edge
ruleset ack_late : boolean; ready_late : boolean; send : boolean; op : op_t do
  rule "ring clock"
    core_edges >= CORE_EDGES_MIN &
    (send -> (host_next <= ACCESSES & !host_waiting & !ring_reset & ring_state = R_IDLE)) &
    (!send -> op = READ)
  ==>
  var
    ack_seen : boolean;
    core_ready_seen : boolean;
    reply_seen : tag_t;
  begin
    ack_seen := acknowledge_sync.output;
    core_ready_seen := core_ready_sync.output;
    reply_seen := reply_word;
    if reply_changed then
      reply_seen := 0;
    end;
    core_edges := 0;
    reply_changed := false;

    if ring_reset then
      -- clear every ring flop
      clear_sync(acknowledge_sync);
      clear_sync(core_ready_sync);
      if ring_reset_edges < RING_RESET_EDGES then
        ring_reset_edges := ring_reset_edges + 1;
      end;
      ring_state := R_IDLE;
      undefine ring_count;
      ring_ready := false;
      request := false;
      undefine ring_confirm;
      packet_op := READ;
      load_word(packet_word, packet_changed, 0);
      undefine response_ok;
      undefine response_word;
    else
      clock_sync(acknowledge_sync, acknowledge, ack_late);
      clock_sync(core_ready_sync, core_ready, ready_late);
      ring_ready := true;

      switch ring_state
      case R_IDLE:
        -- take the first byte
        if send then
          host_waiting := true;
          host_op := op;
          packet_op := op;
          load_word(packet_word, packet_changed, 0);
          ring_count := 1;
          ring_state := R_CAPTURE;
        end;

      case R_CAPTURE:
        -- shift in the address and data
        if ring_count < PACKET_TICKS then
          ring_count := ring_count + 1;
        else
          undefine ring_count;
          load_word(packet_word, packet_changed, host_next);
          ring_state := R_REQUEST;
        end;

      case R_REQUEST:
        if !core_ready_seen | (request & ring_confirm != 0 & !ack_seen) then
          -- fail on a core reset or a withdrawn acknowledge
          request := false;
          load_word(packet_word, packet_changed, 0);
          response_ok := false;
          response_word := 0;
          undefine ring_confirm;
          ring_state := R_RESPOND;
        elsif !request then
          -- raise the request once the old acknowledge has fallen
          if !ack_seen | RING_WAITS_FOR_ACK_LOW = 0 then
            request := true;
            ring_confirm := 0;
          end;
        elsif ack_seen then
          -- copy the reply, then confirm the acknowledge
          if ring_confirm = 0 then
            response_ok := true;
            response_word := reply_seen;
            if packet_op = READ then
              load_word(packet_word, packet_changed, 0);
            end;
          end;
          if ring_confirm = RING_CONFIRM_CYCLES | RING_CONFIRMS = 0 then
            request := false;
            undefine ring_confirm;
            ring_state := R_RESPOND;
          else
            ring_confirm := ring_confirm + 1;
          end;
        end;

      case R_RESPOND:
        -- send the response
        respond(response_ok);
        undefine response_ok;
        undefine response_word;
        load_word(packet_word, packet_changed, 0);
        ring_state := R_IDLE;
      end;
    end;
  end;
end;

-- Core clock edge
ruleset request_late : boolean; ready_late : boolean; done : boolean do
  rule "core clock"
    core_edges < CORE_EDGES_MAX &
    (done -> (!core_reset & core_state = C_RUN))
  ==>
  var
    request_seen : boolean;
    present : boolean;
    settled : boolean;
    low_before : boolean;
    packet_seen : tag_t;
  begin
    request_seen := request_sync.output;
    present := request_sync.output & ring_ready_sync.output;
    settled := settle = SETTLE_CYCLES | CORE_SETTLES = 0;
    low_before := seen_low;
    packet_seen := packet_word;
    if packet_changed then
      packet_seen := 0;
    end;
    core_edges := core_edges + 1;
    packet_changed := false;

    if core_reset then
      -- clear every core flop and the registers
      clear_sync(request_sync);
      clear_sync(ring_ready_sync);
      if core_reset_edges < RESET_STRETCH then
        core_reset_edges := core_reset_edges + 1;
      end;
      core_state := C_IDLE;
      core_ready := false;
      settle := 0;
      seen_low := false;
      undefine core_confirm;
      undefine core_word;
      acknowledge := false;
      load_word(reply_word, reply_changed, 0);
      standing := 0;
    else
      clock_sync(request_sync, request, request_late);
      clock_sync(ring_ready_sync, ring_ready, ready_late);
      core_ready := true;
      if settle < SETTLE_CYCLES then
        settle := settle + 1;
      end;

      -- note every low request
      if settled & !request_seen then
        seen_low := true;
      end;

      switch core_state
      case C_IDLE:
        if settled & (low_before | CORE_WAITS_FOR_LOW = 0) & present then
          core_word := packet_seen;
          seen_low := false;
          core_confirm := 0;
          core_state := C_CONFIRM;
        end;

      case C_CONFIRM:
        -- run only once the request has stayed up past the copy
        if !present then
          undefine core_confirm;
          undefine core_word;
          core_state := C_IDLE;
        elsif core_confirm = CORE_CONFIRM_CYCLES | CORE_CONFIRMS = 0 then
          run_access();
          undefine core_confirm;
          core_state := C_RUN;
        else
          core_confirm := core_confirm + 1;
        end;

      case C_RUN:
        -- acknowledge unless the request fell meanwhile
        if done then
          if (low_before | !present) & CORE_DROPS_ABANDONED = 1 then
            core_state := C_IDLE;
          else
            load_word(reply_word, reply_changed, core_word);
            acknowledge := true;
            core_state := C_ACKNOWLEDGE;
          end;
          undefine core_word;
        end;

      case C_ACKNOWLEDGE:
        if !present then
          acknowledge := false;
          core_state := C_IDLE;
        end;
      end;
    end;
  end;
end;

-- Ring reset
-- The host sees no response for an access in flight and sends the next one
-- after the reset.
rule "ring reset asserted"
  !ring_reset & ring_resets < RING_RESETS
==>
begin
  ring_reset := true;
  ring_resets := ring_resets + 1;
  ring_reset_edges := 0;
  if host_waiting then
    host_waiting := false;
    undefine host_op;
    host_next := host_next + 1;
  end;
end;

rule "ring reset released"
  ring_reset & ring_reset_edges = RING_RESET_EDGES
==>
begin
  ring_reset := false;
  undefine ring_reset_edges;
end;

-- Core reset
rule "core reset asserted"
  !core_reset & core_resets < CORE_RESETS
==>
begin
  core_reset := true;
  core_resets := core_resets + 1;
  core_reset_edges := 0;
end;

rule "core reset released"
  core_reset & core_reset_edges = RESET_STRETCH
==>
begin
  core_reset := false;
  undefine core_reset_edges;
end;

liveness "every access is answered or abandoned"
  host_next = ACCESSES + 1 & !host_waiting;
