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

  -- Design rules, each 1 in the design. A rule set to 0 must make the check fail.
  CORE_WAITS_FOR_LOW : 1;
  RING_WAITS_FOR_ACK_LOW : 1;
  CORE_DROPS_ON_RING_RESET : 1;
  RING_KEEPS_REQUEST_DATA : 1;
  CORE_KEEPS_RESPONSE_DATA : 1;
  SYNC_SAMPLES_IN_RESET : 1;

type
  tag_t : 0..ACCESSES;
  next_t : 1..ACCESSES + 1;
  count_t : 0..PACKET_TICKS;
  runs_t : 0..2;
  op_t : enum { READ, WRITE };
  sync_t : record
    first : boolean;
    output : boolean;
    held : boolean;
  end;

  ring_state_t : enum { R_IDLE, R_RECEIVE, R_HOLD, R_REQUEST };
  core_state_t : enum { C_IDLE, C_RUN, C_DONE };
  host_state_t : enum { H_IDLE, H_WAIT };

var
  core_edges : 0..CORE_EDGES_MAX;

  ring_reset : boolean;
  ring_resets : 0..RING_RESETS;
  ring_reset_edges : 0..RING_RESET_EDGES;
  ring_state : ring_state_t;
  ring_count : count_t;
  ring_tag : tag_t;
  ring_op : op_t;
  ring_req : boolean;
  ring_ack_sync : sync_t;
  ring_core_reset_sync : sync_t;

  core_reset : boolean;
  core_resets : 0..CORE_RESETS;
  core_reset_edges : 0..RESET_STRETCH;
  core_state : core_state_t;
  core_seen_low : boolean;
  core_tag : tag_t;
  core_op : op_t;
  core_ack : boolean;
  core_value : tag_t;
  core_data_tag : tag_t;
  core_req_sync : sync_t;
  core_ring_reset_sync : sync_t;

  host_state : host_state_t;
  host_next : next_t;
  host_op : op_t;

  runs : array [tag_t] of runs_t;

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

-- Answer the host
procedure respond(ok : boolean);
begin
  assert host_state = H_WAIT "response without an access";
  assert ring_tag = host_next "response to another access";
  if ok then
    assert core_data_tag = ring_tag "ok with stale acknowledge or data";
    assert runs[ring_tag] = 1 "ok although the access did not run exactly once";
  end;
  host_state := H_IDLE;
  undefine host_op;
  host_next := host_next + 1;
end;

startstate
begin
  core_edges := 0;
  ring_reset := false;
  ring_resets := 0;
  undefine ring_reset_edges;
  ring_state := R_IDLE;
  undefine ring_count;
  ring_tag := 0;
  ring_op := READ;
  ring_req := false;
  clear_sync(ring_ack_sync);
  clear_sync(ring_core_reset_sync);
  clear_sync(core_req_sync);
  clear_sync(core_ring_reset_sync);

  core_reset := false;
  core_resets := 0;
  undefine core_reset_edges;
  core_state := C_IDLE;
  core_seen_low := false;
  undefine core_tag;
  undefine core_op;
  core_ack := false;
  core_value := 0;
  core_data_tag := 0;

  host_state := H_IDLE;
  host_next := 1;
  undefine host_op;
  for t : tag_t do
    runs[t] := 0;
  end;
end;

-- Send a packet
ruleset op : op_t do
  rule "host sends"
    host_state = H_IDLE & host_next <= ACCESSES & !ring_reset & ring_state = R_IDLE
  ==>
  begin
    host_state := H_WAIT;
    host_op := op;
    ring_state := R_RECEIVE;
    ring_count := 0;
  end;
end;

-- Ring clock edge
ruleset ack_late : boolean; reset_late : boolean do
  rule "ring clock"
    (host_next <= ACCESSES | ring_reset | ring_state != R_IDLE | core_state != C_IDLE) &
    core_edges >= CORE_EDGES_MIN
  ==>
  var
    ack_seen : boolean;
    core_reset_seen : boolean;
  begin
    ack_seen := ring_ack_sync.output;
    core_reset_seen := ring_core_reset_sync.output;
    core_edges := 0;

    -- shift synchronisers
    clock_sync(ring_core_reset_sync, core_reset, reset_late);
    if ring_reset & SYNC_SAMPLES_IN_RESET = 0 then
      clear_sync(ring_ack_sync);
    else
      clock_sync(ring_ack_sync, core_ack, ack_late);
    end;

    if ring_reset then
      if ring_reset_edges < RING_RESET_EDGES then
        ring_reset_edges := ring_reset_edges + 1;
      end;
    else
      switch ring_state
      case R_IDLE:

      case R_RECEIVE:
        -- collect the packet
        if ring_count < PACKET_TICKS then
          ring_count := ring_count + 1;
        else
          undefine ring_count;
          ring_tag := host_next;
          ring_op := host_op;
          ring_state := R_HOLD;
        end;

      case R_HOLD:
        -- refuse while the core is in reset
        if core_reset_seen then
          respond(false);
          ring_state := R_IDLE;
        elsif !ack_seen | RING_WAITS_FOR_ACK_LOW = 0 then
          ring_req := true;
          ring_state := R_REQUEST;
        end;

      case R_REQUEST:
        -- answer on acknowledge or core reset
        if core_reset_seen then
          respond(false);
          ring_req := false;
          ring_state := R_IDLE;
        elsif ack_seen then
          respond(true);
          ring_req := false;
          ring_state := R_IDLE;
        end;
      end;
    end;
  end;
end;

-- Core clock edge
ruleset req_late : boolean; reset_late : boolean; run_now : boolean do
  rule "core clock"
    (host_next <= ACCESSES | core_reset | ring_state != R_IDLE | core_state != C_IDLE) &
    core_edges < CORE_EDGES_MAX
  ==>
  var
    req_seen : boolean;
    ring_reset_seen : boolean;
  begin
    req_seen := core_req_sync.output;
    ring_reset_seen := core_ring_reset_sync.output;
    core_edges := core_edges + 1;

    -- shift synchronisers
    clock_sync(core_ring_reset_sync, ring_reset, reset_late);
    if core_reset & SYNC_SAMPLES_IN_RESET = 0 then
      clear_sync(core_req_sync);
    else
      clock_sync(core_req_sync, ring_req, req_late);
    end;

    if core_reset then
      if core_reset_edges < RESET_STRETCH then
        core_reset_edges := core_reset_edges + 1;
      end;
    else
      switch core_state
      case C_IDLE:
        -- take a request seen low once since reset
        if !req_seen then
          core_seen_low := true;
        elsif (core_seen_low | CORE_WAITS_FOR_LOW = 0) & !ring_reset_seen then
          core_tag := ring_tag;
          core_op := ring_op;
          core_state := C_RUN;
        end;

      case C_RUN:
        -- finish or drop an abandoned access without acknowledge
        if ring_reset_seen & CORE_DROPS_ON_RING_RESET = 1 then
          if run_now then
            assert core_tag != 0 "access run from cleared request data";
            if runs[core_tag] < 2 then
              runs[core_tag] := runs[core_tag] + 1;
            end;
          end;
          core_state := C_IDLE;
          undefine core_tag;
          undefine core_op;
        elsif run_now then
          assert core_tag != 0 "access run from cleared request data";
          if runs[core_tag] < 2 then
            runs[core_tag] := runs[core_tag] + 1;
          end;
          if core_op = WRITE & core_value < ACCESSES then
            core_value := core_value + 1;
          end;
          core_data_tag := core_tag;
          core_ack := true;
          core_state := C_DONE;
          undefine core_tag;
          undefine core_op;
        end;

      case C_DONE:
        -- release the acknowledge
        if !req_seen | ring_reset_seen then
          core_ack := false;
          core_state := C_IDLE;
        end;
      end;
    end;
  end;
end;

-- Ring reset
rule "ring reset asserted"
  !ring_reset & ring_resets < RING_RESETS
==>
begin
  ring_reset := true;
  ring_resets := ring_resets + 1;
  ring_reset_edges := 0;
  ring_state := R_IDLE;
  undefine ring_count;
  ring_req := false;
  if RING_KEEPS_REQUEST_DATA = 0 then
    ring_tag := 0;
    ring_op := READ;
  end;

  -- abandon the access in flight
  if host_state = H_WAIT then
    host_state := H_IDLE;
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
  core_state := C_IDLE;
  core_seen_low := false;
  undefine core_tag;
  undefine core_op;
  core_ack := false;
  core_value := 0;
  if CORE_KEEPS_RESPONSE_DATA = 0 then
    core_data_tag := 0;
  end;
end;

rule "core reset released"
  core_reset & core_reset_edges = RESET_STRETCH
==>
begin
  core_reset := false;
  undefine core_reset_edges;
end;

invariant "a write ran twice"
  forall t : tag_t do runs[t] <= 1 end;

liveness "every access is answered or abandoned"
  host_next = ACCESSES + 1 & host_state = H_IDLE;
