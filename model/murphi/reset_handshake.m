-- reset handshake and fifo crossings between the node cache (core clock) and the fill manager (fabric clock)

const
  -- one mshr already puts a stale read and its reissue in the fifos together;
  -- two take the liveness proof past the time limit
  MSHR_COUNT: 1;
  DEPTH: 2;

  -- pointers count to twice the depth, so this is log2(2 * DEPTH)
  POINTER_BITS: 2;

  CORE_RESET_EDGES: 2;
  FABRIC_RESET_EDGES: 4;
  RESET_LIMIT: 2;
  CLEAR_IN_RESET: false;
  FABRIC_LEAVES_STOP_ON_GO: false;

  -- true keeps the edges to the nominal 900 and 800 MHz, one or two core edges
  -- between fabric edges, instead of any interleaving
  NOMINAL_CLOCKS: false;

  PHASE_RUN: 0;
  PHASE_STOP: 1;
  PHASE_CLEAR: 3;
  PHASE_GO: 2;

type
  mshr_id: 0 .. MSHR_COUNT - 1;
  pointer: 0 .. 2 * DEPTH - 1;
  entry_id: 0 .. DEPTH - 1;
  phase_code: 0 .. 3;

  mshr_entry: record
    valid: boolean;
    issued: boolean;
    data: boolean;
  end;

  -- current is cleared once the mshr gives up the read the copy belongs to
  fifo_entry: record
    full: boolean;
    mshr: mshr_id;
    current: boolean;
  end;

  pointer_view: record
    first: pointer;
    second: pointer;
  end;

  phase_view: record
    first: phase_code;
    second: phase_code;
  end;

  link_state: enum { link_idle, link_addressed, link_first_beat };

  link_entry: record
    state: link_state;
    current: boolean;
  end;

var
  resets_left: 0 .. RESET_LIMIT;
  core_edges_since_fabric: 0 .. 2;

  -- reset pins and their synchronisers
  core_pin: boolean;
  core_pin_changed: boolean;
  core_pin_edges: 0 .. CORE_RESET_EDGES;
  core_sync_first: boolean;
  core_sync_second: boolean;
  fabric_pin: boolean;
  fabric_pin_changed: boolean;
  fabric_pin_edges: 0 .. FABRIC_RESET_EDGES;
  fabric_sync_first: boolean;
  fabric_sync_second: boolean;

  -- miss unit and its fifo halves (core clock)
  core_phase: phase_code;
  mshr: array [mshr_id] of mshr_entry;
  request_write: pointer;
  node_read: pointer;
  fabric_phase_seen: phase_view;
  request_read_seen: pointer_view;
  node_write_seen: pointer_view;

  -- fill manager and its fifo halves (fabric clock)
  fabric_phase: phase_code;
  request_read: pointer;
  node_write: pointer;
  core_phase_seen: phase_view;
  request_write_seen: pointer_view;
  node_read_seen: pointer_view;
  ar_valid: boolean;
  ar_id: mshr_id;
  ar_current: boolean;
  outstanding: array [mshr_id] of boolean;
  r_ready: boolean;

  -- bits changed at the sender's last edge that the receiving first stage
  -- will still take at their old value unless they settle before its edge
  core_phase_changed: phase_code;
  request_write_changed: pointer;
  node_read_changed: pointer;
  fabric_phase_changed: phase_code;
  request_read_changed: pointer;
  node_write_changed: pointer;

  request_entries: array [entry_id] of fifo_entry;
  node_entries: array [entry_id] of fifo_entry;

  -- interconnect, reset with the fabric pin
  link: array [mshr_id] of link_entry;
  ar_waiting: boolean;
  ar_waiting_id: mshr_id;
  ar_stale: boolean;

function gray(value: pointer): pointer;
begin
  return value ^ (value >> 1);
end;

function binary(code: pointer): pointer;
var value: pointer;
var shifted: pointer;
begin
  value := code;
  shifted := code >> 1;
  while shifted != 0 do
    value := value ^ shifted;
    shifted := shifted >> 1;
  end;
  return value;
end;

function used(write: pointer; read: pointer): 0 .. 2 * DEPTH - 1;
begin
  return (write + 2 * DEPTH - read) % (2 * DEPTH);
end;

procedure empty_entry(var slot: fifo_entry);
begin
  slot.full := false;
  undefine slot.mshr;
  undefine slot.current;
end;

-- the copies of a read that is given up can never complete its mshr
procedure mark_stale(m: mshr_id);
begin
  for e: entry_id do
    if request_entries[e].full & request_entries[e].mshr = m then request_entries[e].current := false; end;
    if node_entries[e].full & node_entries[e].mshr = m then node_entries[e].current := false; end;
  end;
  if ar_valid & ar_id = m then ar_current := false; end;
  if link[m].state != link_idle then link[m].current := false; end;
end;

function live_copies(m: mshr_id): 0 .. 2 * DEPTH + 2;
var count: 0 .. 2 * DEPTH + 2;
begin
  count := 0;
  for e: entry_id do
    if request_entries[e].full & request_entries[e].mshr = m & request_entries[e].current then count := count + 1; end;
    if node_entries[e].full & node_entries[e].mshr = m & node_entries[e].current then count := count + 1; end;
  end;
  if ar_valid & ar_id = m & ar_current then count := count + 1; end;
  if link[m].state != link_idle & link[m].current then count := count + 1; end;
  return count;
end;

function read_open(m: mshr_id): boolean;
begin
  return mshr[m].valid & mshr[m].issued & !mshr[m].data;
end;

function quiet(): boolean;
begin
  return core_pin & core_sync_first & core_sync_second & fabric_pin & fabric_sync_first & fabric_sync_second
         & core_phase = PHASE_RUN & fabric_phase = PHASE_RUN;
end;

-- the core side leads every round and the fill manager follows it; after a fill manager reset in an open
-- round, the fill manager can step on that round's phases still in its synchroniser
function core_next(phase: phase_code; seen: phase_code; zeros: boolean): phase_code;
begin
  switch phase
  case PHASE_RUN:
    if seen = PHASE_STOP | seen = PHASE_CLEAR then return PHASE_STOP; end;
  case PHASE_STOP:
    if seen = PHASE_STOP then return PHASE_CLEAR; end;
  case PHASE_CLEAR:
    if seen = PHASE_CLEAR & zeros then return PHASE_GO; end;
  else
    if seen = PHASE_GO then return PHASE_RUN; end;
    -- a fill manager reset after its CLEAR needs to see CLEAR once more
    if seen = PHASE_STOP then return PHASE_CLEAR; end;
  end;
  return phase;
end;

function fabric_next(phase: phase_code; seen: phase_code; ready: boolean): phase_code;
begin
  switch phase
  case PHASE_RUN:
    if seen != PHASE_RUN then return PHASE_STOP; end;
  -- after its own reset the core's GO seen here can be left over from the round before
  case PHASE_STOP:
    if (seen = PHASE_CLEAR | FABRIC_LEAVES_STOP_ON_GO & seen = PHASE_GO) & ready then return PHASE_CLEAR; end;
  case PHASE_CLEAR:
    if seen = PHASE_STOP then return PHASE_STOP; end;
    if seen = PHASE_GO then return PHASE_GO; end;
  else
    if seen = PHASE_RUN then return PHASE_RUN; end;
    if seen = PHASE_STOP | seen = PHASE_CLEAR then return PHASE_CLEAR; end;
  end;
  return phase;
end;

function core_running(): boolean;
begin
  return core_sync_second & core_phase = PHASE_RUN;
end;

function core_can_pop(): boolean;
begin
  return core_running() & gray(node_read) != node_write_seen.second;
end;

startstate "handshake closed"
begin
  resets_left := RESET_LIMIT;
  core_edges_since_fabric := 0;

  core_pin := true;
  core_pin_changed := false;
  core_pin_edges := 1;
  core_sync_first := true;
  core_sync_second := true;
  fabric_pin := true;
  fabric_pin_changed := false;
  fabric_pin_edges := 1;
  fabric_sync_first := true;
  fabric_sync_second := true;

  core_phase := PHASE_RUN;
  for m: mshr_id do
    mshr[m].valid := false;
    mshr[m].issued := false;
    mshr[m].data := false;
  end;
  request_write := 0;
  node_read := 0;
  fabric_phase_seen.first := PHASE_RUN;
  fabric_phase_seen.second := PHASE_RUN;
  request_read_seen.first := 0;
  request_read_seen.second := 0;
  node_write_seen.first := 0;
  node_write_seen.second := 0;

  fabric_phase := PHASE_RUN;
  request_read := 0;
  node_write := 0;
  core_phase_seen.first := PHASE_RUN;
  core_phase_seen.second := PHASE_RUN;
  request_write_seen.first := 0;
  request_write_seen.second := 0;
  node_read_seen.first := 0;
  node_read_seen.second := 0;
  ar_valid := false;
  undefine ar_id;
  undefine ar_current;
  for m: mshr_id do
    outstanding[m] := false;
    link[m].state := link_idle;
    undefine link[m].current;
  end;
  r_ready := true;

  core_phase_changed := 0;
  request_write_changed := 0;
  node_read_changed := 0;
  fabric_phase_changed := 0;
  request_read_changed := 0;
  node_write_changed := 0;

  for e: entry_id do
    empty_entry(request_entries[e]);
    empty_entry(node_entries[e]);
  end;

  ar_waiting := false;
  undefine ar_waiting_id;
  ar_stale := false;
end;

-- core clock edge
ruleset allocate: boolean; release: 0 .. MSHR_COUNT; take: boolean do
  rule "core clock edge"
    (!NOMINAL_CLOCKS | core_edges_since_fabric < 2)
    & (!allocate | core_sync_second & exists m: mshr_id do !mshr[m].valid end)
    & (release = MSHR_COUNT | core_sync_second & mshr[release].valid & mshr[release].data)
    & (!take | core_can_pop())
  ==>
  var rst: boolean;
  var running: boolean;
  var clearing: boolean;
  var zeros: boolean;
  var full: boolean;
  var found: boolean;
  var issue: mshr_id;
  var push: boolean;
  var pop: boolean;
  var popped: fifo_entry;
  var target: mshr_id;
  var allocated: mshr_id;
  var old_phase: phase_code;
  var old_write: pointer;
  var old_read: pointer;
  begin
    rst := core_sync_second;
    if NOMINAL_CLOCKS then core_edges_since_fabric := core_edges_since_fabric + 1; end;
    running := core_running();
    clearing := rst & ((core_phase = PHASE_STOP & fabric_phase_seen.second = PHASE_STOP) | core_phase = PHASE_CLEAR)
                | CLEAR_IN_RESET & !rst;
    zeros := request_read_seen.second = 0 & node_write_seen.second = 0;
    full := used(request_write, binary(request_read_seen.second)) = DEPTH;

    found := false;
    for m: mshr_id do
      if !found & mshr[m].valid & !mshr[m].issued & !mshr[m].data then
        found := true;
        issue := m;
      end;
    end;
    push := running & !full & found;
    pop := take;

    found := false;
    for m: mshr_id do
      if !found & !mshr[m].valid then
        found := true;
        allocated := m;
      end;
    end;

    old_phase := core_phase;
    old_write := gray(request_write);
    old_read := gray(node_read);

    -- completion taken from the node fifo
    if pop then
      popped := node_entries[node_read % DEPTH];
      assert popped.full "core reads a node entry that was never written or was already read";
      target := popped.mshr;
      assert read_open(target) "completion for an mshr that expects none";
      assert popped.current "stale read completes an mshr";
      empty_entry(node_entries[node_read % DEPTH]);
    end;

    -- mshrs
    if !rst then
      for m: mshr_id do
        mark_stale(m);
        mshr[m].valid := false;
        mshr[m].issued := false;
        mshr[m].data := false;
      end;
    else
      for m: mshr_id do
        if core_phase != PHASE_RUN & !mshr[m].data & mshr[m].issued then
          mark_stale(m);
          mshr[m].issued := false;
        elsif push & issue = m then
          mshr[m].issued := true;
        end;
        if pop & target = m then
          mshr[m].data := true;
        end;
      end;
      if release < MSHR_COUNT then
        mshr[release].valid := false;
        mshr[release].issued := false;
        mshr[release].data := false;
      end;
      if allocate then
        mshr[allocated].valid := true;
        mshr[allocated].issued := false;
        mshr[allocated].data := false;
      end;
    end;

    -- request fifo write side
    if clearing then
      request_write := 0;
    elsif push then
      request_entries[request_write % DEPTH].full := true;
      request_entries[request_write % DEPTH].mshr := issue;
      request_entries[request_write % DEPTH].current := true;
      request_write := (request_write + 1) % (2 * DEPTH);
    end;

    -- node fifo read side
    if clearing then
      node_read := 0;
    elsif pop then
      node_read := (node_read + 1) % (2 * DEPTH);
    end;

    -- handshake
    if !rst then
      core_phase := PHASE_STOP;
    else
      core_phase := core_next(core_phase, fabric_phase_seen.second, zeros);
    end;

    -- synchronisers
    fabric_phase_seen.second := fabric_phase_seen.first;
    fabric_phase_seen.first := fabric_phase ^ fabric_phase_changed;
    request_read_seen.second := request_read_seen.first;
    request_read_seen.first := gray(request_read) ^ request_read_changed;
    node_write_seen.second := node_write_seen.first;
    node_write_seen.first := gray(node_write) ^ node_write_changed;
    fabric_phase_changed := 0;
    request_read_changed := 0;
    node_write_changed := 0;

    core_sync_second := core_sync_first;
    core_sync_first := core_pin_changed ? !core_pin : core_pin;
    core_pin_changed := false;
    if core_pin_edges < (core_pin ? 1 : CORE_RESET_EDGES) then core_pin_edges := core_pin_edges + 1; end;

    core_phase_changed := old_phase ^ core_phase;
    request_write_changed := old_write ^ gray(request_write);
    node_read_changed := old_read ^ gray(node_read);
  end;
end;

-- fabric clock edge
ruleset ar_ready: boolean; beat: 0 .. MSHR_COUNT do
  rule "fabric clock edge"
    (!NOMINAL_CLOCKS | core_edges_since_fabric > 0)
    & (!ar_ready | fabric_pin & ar_valid)
    & (beat = MSHR_COUNT | fabric_pin & r_ready & link[beat].state != link_idle)
  ==>
  var rst: boolean;
  var idle: boolean;
  var running: boolean;
  var clearing: boolean;
  var zeros: boolean;
  var free: pointer;
  var pop: boolean;
  var popped: fifo_entry;
  var accept: boolean;
  var complete: boolean;
  var push: boolean;
  var next_outstanding: array [mshr_id] of boolean;
  var old_phase: phase_code;
  var old_read: pointer;
  var old_write: pointer;
  begin
    rst := fabric_sync_second;
    core_edges_since_fabric := 0;
    idle := !ar_valid & forall m: mshr_id do !outstanding[m] end;
    running := rst & fabric_phase = PHASE_RUN & core_phase_seen.second = PHASE_RUN;
    clearing := rst & fabric_phase = PHASE_STOP & core_phase_seen.second != PHASE_RUN | CLEAR_IN_RESET & !rst;
    zeros := request_write_seen.second = 0 & node_read_seen.second = 0;
    free := (DEPTH + 2 * DEPTH - used(node_write, binary(node_read_seen.second))) % (2 * DEPTH);
    pop := running & gray(request_read) != request_write_seen.second & !ar_valid;
    accept := ar_ready;
    complete := beat < MSHR_COUNT & link[beat].state = link_first_beat;
    push := running & complete & outstanding[beat];

    old_phase := fabric_phase;
    old_read := gray(request_read);
    old_write := gray(node_write);

    -- read address channel rules
    if fabric_pin & ar_valid then
      assert !ar_stale "ARVALID held from before the interconnect reset";
    end;
    if fabric_pin & ar_waiting then
      assert ar_valid & ar_id = ar_waiting_id "ARVALID or ARID changed before ARREADY";
    end;
    if fabric_pin & ar_valid & !accept then
      ar_waiting := true;
      ar_waiting_id := ar_id;
    else
      ar_waiting := false;
      undefine ar_waiting_id;
    end;
    if beat < MSHR_COUNT then
      assert rst "beat taken while the fill manager is in reset";
    end;

    -- request taken from the request fifo
    if pop then
      popped := request_entries[request_read % DEPTH];
      assert popped.full "fill manager reads a request entry that was never written or was already read";
      empty_entry(request_entries[request_read % DEPTH]);
    end;

    for m: mshr_id do next_outstanding[m] := outstanding[m]; end;
    if pop then next_outstanding[popped.mshr] := true; end;
    if complete then next_outstanding[beat] := false; end;

    -- interconnect
    if accept then
      assert link[ar_id].state = link_idle "second read with an ID already outstanding";
      link[ar_id].state := link_addressed;
      link[ar_id].current := ar_current;
    end;
    if beat < MSHR_COUNT then
      if push then
        node_entries[node_write % DEPTH].full := true;
        node_entries[node_write % DEPTH].mshr := beat;
        node_entries[node_write % DEPTH].current := link[beat].current;
      end;
      if complete then
        link[beat].state := link_idle;
        undefine link[beat].current;
      else
        link[beat].state := link_first_beat;
      end;
    end;

    -- address register
    if !rst then
      ar_valid := false;
    elsif pop then
      ar_valid := true;
      ar_id := popped.mshr;
      ar_current := popped.current;
      ar_stale := false;
    elsif accept then
      ar_valid := false;
    end;
    if !ar_valid then
      undefine ar_id;
      undefine ar_current;
      ar_stale := false;
    end;

    -- read data channel
    if !rst then
      r_ready := false;
    elsif running then
      r_ready := free > (push ? 1 : 0);
    else
      r_ready := exists m: mshr_id do next_outstanding[m] end;
    end;
    for m: mshr_id do
      outstanding[m] := rst & next_outstanding[m];
    end;

    -- request fifo read side
    if clearing then
      request_read := 0;
    elsif pop then
      request_read := (request_read + 1) % (2 * DEPTH);
    end;

    -- node fifo write side
    if clearing then
      node_write := 0;
    elsif push then
      node_write := (node_write + 1) % (2 * DEPTH);
    end;

    -- handshake
    if !rst then
      fabric_phase := PHASE_STOP;
    else
      fabric_phase := fabric_next(fabric_phase, core_phase_seen.second, zeros & idle);
    end;

    -- synchronisers
    core_phase_seen.second := core_phase_seen.first;
    core_phase_seen.first := core_phase ^ core_phase_changed;
    request_write_seen.second := request_write_seen.first;
    request_write_seen.first := gray(request_write) ^ request_write_changed;
    node_read_seen.second := node_read_seen.first;
    node_read_seen.first := gray(node_read) ^ node_read_changed;
    core_phase_changed := 0;
    request_write_changed := 0;
    node_read_changed := 0;

    fabric_sync_second := fabric_sync_first;
    fabric_sync_first := fabric_pin_changed ? !fabric_pin : fabric_pin;
    fabric_pin_changed := false;
    if fabric_pin_edges < (fabric_pin ? 1 : FABRIC_RESET_EDGES) then fabric_pin_edges := fabric_pin_edges + 1; end;

    fabric_phase_changed := old_phase ^ fabric_phase;
    request_read_changed := old_read ^ gray(request_read);
    node_write_changed := old_write ^ gray(node_write);
  end;
end;

-- a changed bit reaches the other clock's first stage in time
ruleset b: 0 .. 1 do
  rule "core phase bit settles"
    (1 << b & core_phase_changed) != 0
  ==>
  begin
    core_phase_changed := core_phase_changed ^ (1 << b);
  end;

  rule "fabric phase bit settles"
    (1 << b & fabric_phase_changed) != 0
  ==>
  begin
    fabric_phase_changed := fabric_phase_changed ^ (1 << b);
  end;
end;

ruleset b: 0 .. POINTER_BITS - 1 do
  rule "request write bit settles"
    (1 << b & request_write_changed) != 0
  ==>
  begin
    request_write_changed := request_write_changed ^ (1 << b);
  end;

  rule "request read bit settles"
    (1 << b & request_read_changed) != 0
  ==>
  begin
    request_read_changed := request_read_changed ^ (1 << b);
  end;

  rule "node write bit settles"
    (1 << b & node_write_changed) != 0
  ==>
  begin
    node_write_changed := node_write_changed ^ (1 << b);
  end;

  rule "node read bit settles"
    (1 << b & node_read_changed) != 0
  ==>
  begin
    node_read_changed := node_read_changed ^ (1 << b);
  end;
end;

rule "core reset pin settles"
  core_pin_changed
==>
begin
  core_pin_changed := false;
end;

rule "fabric reset pin settles"
  fabric_pin_changed
==>
begin
  fabric_pin_changed := false;
end;

-- reset pins
rule "core reset pin falls"
  core_pin & core_pin_edges = 1 & resets_left > 0
==>
begin
  core_pin := false;
  core_pin_changed := true;
  core_pin_edges := 0;
  resets_left := resets_left - 1;
end;

rule "core reset pin rises"
  !core_pin & core_pin_edges = CORE_RESET_EDGES
==>
begin
  core_pin := true;
  core_pin_changed := true;
  core_pin_edges := 0;
end;

-- the interconnect drops every read at once and ignores the port while its reset is low
rule "fabric reset pin falls"
  fabric_pin & fabric_pin_edges = 1 & resets_left > 0
==>
begin
  fabric_pin := false;
  fabric_pin_changed := true;
  fabric_pin_edges := 0;
  resets_left := resets_left - 1;
  for m: mshr_id do
    link[m].state := link_idle;
    undefine link[m].current;
  end;
  ar_stale := ar_valid;
  ar_waiting := false;
  undefine ar_waiting_id;
end;

rule "fabric reset pin rises"
  !fabric_pin & fabric_pin_edges = FABRIC_RESET_EDGES
==>
begin
  fabric_pin := true;
  fabric_pin_changed := true;
  fabric_pin_edges := 0;
end;

-- lets every state be continued with no further reset, so that a reset cannot
-- hide a lost read or a stuck handshake from the liveness check
rule "no more resets"
  resets_left > 0
==>
begin
  resets_left := 0;
end;

invariant "no two copies of a read are in flight"
  forall m: mshr_id do
    live_copies(m) <= (read_open(m) ? 1 : 0)
  end;

invariant "no read is lost once both sides run"
  quiet() -> forall m: mshr_id do
    read_open(m) -> live_copies(m) = 1
  end;

liveness "the handshake closes and every read returns"
  quiet() & forall m: mshr_id do !(mshr[m].valid & !mshr[m].data) end;
