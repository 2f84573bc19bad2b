-- bank_group messages between the lookup pipes, the update unit, the scheduler and the partitions

const
  BANKS: 2;
  LOOKUPS: 2;
  UPDATES: 2;
  QUEUE: 8;
  FORCE_AFTER: 1;

type
  bank_t: 0..BANKS-1;
  lookup_id: 0..LOOKUPS-1;
  update_id: 0..UPDATES-1;
  version_t: 0..UPDATES;
  queue_index: 0..QUEUE-1;
  queue_count: 0..QUEUE;

  kind_t: enum {
    LOOKUP_ISSUE, UPDATE_READ, FLAG, OLD_DATA, PENDING_WRITE, WRITTEN, REPLAY_DONE,
    READ, UPDATE_SLOT, WRITE, REPLAY, JOIN, REPAIR,
    UPDATE_GRANT, OLD_VALUE, FORCED_SLOT,
    RESULT
  };
  place_t: enum { TO_SCHEDULER, TO_PARTITION, TO_UNIT, TO_PIPE };

  message_t: record
    kind: kind_t;
    lookup: lookup_id;
    update: update_id;
    bank: bank_t;
    value: version_t;
    rebuild: boolean;
    ok: boolean;
    forward: boolean;
    for_update: boolean;
  end;

  queue_t: record
    count: queue_count;
    slot: array [queue_index] of message_t;
  end;

  entry_t: record
    version: version_t;
    bad: boolean;
  end;

  -- the parity row records which version of each bank its XOR was built from
  parity_t: record
    built: array [bank_t] of version_t;
    bad: boolean;
  end;

  pipe_phase: enum { P_IDLE, P_SENT, P_DONE };
  unit_phase: enum { N_IDLE, N_REQUESTED, N_GRANTED, N_PENDING, N_DONE };
  lookup_phase: enum { S_IDLE, S_WAITING, S_FLIGHT, S_FLAGGED, S_REPLAY, S_DONE };
  update_phase: enum { V_IDLE, V_REQUESTED, V_READING, V_REPLAY, V_CALC, V_PENDING, V_WRITING, V_DONE };
  replay_phase: enum { R_IDLE, R_ISSUED, R_HELD };

var
  queues: array [place_t] of queue_t;

  data_bank: array [bank_t] of entry_t;
  parity_bank: parity_t;
  held: record
    valid: boolean;
    bank: bank_t;
    value: version_t;
  end;

  pipe: array [lookup_id] of record
    phase: pipe_phase;
    bank: bank_t;
    low: version_t;
  end;
  unit: array [update_id] of record
    phase: unit_phase;
    bank: bank_t;
  end;

  lookup: array [lookup_id] of record
    phase: lookup_phase;
    bank: bank_t;
    low: version_t;
  end;
  update: array [update_id] of record
    phase: update_phase;
    bank: bank_t;
    passed: 0..FORCE_AFTER;
    value: version_t;
    snapshot: parity_t;
  end;
  replay: record
    phase: replay_phase;
    bank: bank_t;
    repair: boolean;
  end;
  visible: array [bank_t] of version_t;
  flips_left: 0..1;


-- Queues

procedure send(place: place_t; m: message_t);
begin
  assert queues[place].count < QUEUE "queue overflow";
  queues[place].slot[queues[place].count] := m;
  queues[place].count := queues[place].count + 1;
end;

procedure pop(place: place_t);
begin
  for i: queue_index do
    if i < QUEUE - 1 & i + 1 < queues[place].count then
      queues[place].slot[i] := queues[place].slot[i + 1];
    endif;
  endfor;
  queues[place].count := queues[place].count - 1;
  undefine queues[place].slot[queues[place].count];
end;

function message(kind: kind_t): message_t;
var m: message_t;
begin
  undefine m;
  m.kind := kind;
  m.for_update := false;
  return m;
end;

procedure unexpected(m: message_t);
begin
  error "message not expected in this state";
end;


-- Helpers

function other(b: bank_t): bank_t;
begin
  return 1 - b;
end;

function in_buffer(b: bank_t; var value: version_t): boolean;
begin
  for u: update_id do
    if (update[u].phase = V_PENDING | update[u].phase = V_WRITING) & update[u].bank = b then
      value := update[u].value;
      return true;
    endif;
  endfor;
  return false;
end;

-- one row, so any update between its read and its write locks every bank
function row_locked(): boolean;
begin
  return exists u: update_id do
    update[u].phase = V_READING | update[u].phase = V_REPLAY
    | update[u].phase = V_CALC | update[u].phase = V_PENDING
  endexists;
end;

function lookup_waiting(b: bank_t): boolean;
begin
  return exists l: lookup_id do lookup[l].phase = S_WAITING & lookup[l].bank = b endexists;
end;

function rebuild_good(b: bank_t): boolean;
begin
  return !parity_bank.bad & !data_bank[other(b)].bad;
end;

-- A rebuild is only right when the parity row was built from the other bank's present version.
function rebuild_value(b: bank_t): version_t;
begin
  assert parity_bank.built[other(b)] = data_bank[other(b)].version "parity row out of step";
  return parity_bank.built[b];
end;


-- Scheduler

procedure to_partition_replay(b: bank_t; rebuild: boolean; for_update: boolean; l: lookup_id; u: update_id);
var m: message_t;
begin
  m := message(REPLAY);
  m.bank := b;
  m.rebuild := rebuild;
  m.for_update := for_update;
  if for_update then m.update := u; else m.lookup := l; endif;
  send(TO_PARTITION, m);
  replay.phase := R_ISSUED;
  replay.bank := b;
  replay.repair := rebuild;
end;

procedure scheduler_receive(m: message_t);
var n: message_t;
begin
  switch m.kind
  case LOOKUP_ISSUE:
    if lookup[m.lookup].phase != S_IDLE then unexpected(m); endif;
    lookup[m.lookup].phase := S_WAITING;
    lookup[m.lookup].bank := m.bank;
    lookup[m.lookup].low := visible[m.bank];

  case UPDATE_READ:
    if update[m.update].phase != V_IDLE then unexpected(m); endif;
    update[m.update].phase := V_REQUESTED;
    update[m.update].bank := m.bank;
    update[m.update].passed := 0;

  case FLAG:
    if lookup[m.lookup].phase != S_FLIGHT then unexpected(m); endif;
    lookup[m.lookup].phase := S_REPLAY;
    cover "rebuilt lookup flagged" m.rebuild;
    cover "flag while another bank's replay is recorded" replay.phase != R_IDLE & replay.bank != m.bank;
    if replay.phase != R_IDLE & replay.bank = m.bank then
      cover "lookup joins" true;
      n := message(JOIN);
      n.lookup := m.lookup;
      n.bank := m.bank;
      send(TO_PARTITION, n);
    else
      to_partition_replay(m.bank, !m.rebuild, false, m.lookup, 0);
    endif;

  case RESULT:
    if lookup[m.lookup].phase != S_FLIGHT & lookup[m.lookup].phase != S_REPLAY then unexpected(m); endif;
    lookup[m.lookup].phase := S_DONE;
    undefine lookup[m.lookup].bank;
    undefine lookup[m.lookup].low;

  case OLD_DATA:
    if update[m.update].phase != V_READING then unexpected(m); endif;
    if m.ok then
      update[m.update].phase := V_CALC;
      n := message(OLD_VALUE);
      n.update := m.update;
      n.value := m.value;
      send(TO_UNIT, n);
    else
      update[m.update].phase := V_REPLAY;
      cover "update read flagged" true;
      if replay.phase = R_HELD & replay.bank = m.bank then
        cover "update read joins" true;
        n := message(JOIN);
        n.update := m.update;
        n.for_update := true;
        n.bank := m.bank;
        send(TO_PARTITION, n);
      else
        to_partition_replay(m.bank, true, true, 0, m.update);
      endif;
    endif;

  case REPLAY_DONE:
    if m.for_update then
      if update[m.update].phase != V_REPLAY then unexpected(m); endif;
      update[m.update].phase := V_CALC;
      n := message(OLD_VALUE);
      n.update := m.update;
      n.value := m.value;
      send(TO_UNIT, n);
    endif;
    -- a join reply has ok false and leaves the replay record alone
    if m.ok & replay.phase = R_ISSUED & replay.bank = m.bank then
      replay.phase := R_HELD;
      if replay.repair then
        cover "repair sent" true;
        n := message(REPAIR);
        n.bank := m.bank;
        n.value := m.value;
        send(TO_PARTITION, n);
        replay.repair := false;
      endif;
    endif;

  case PENDING_WRITE:
    if update[m.update].phase != V_CALC then unexpected(m); endif;
    update[m.update].phase := V_PENDING;
    update[m.update].value := m.value;
    update[m.update].passed := 0;
    visible[update[m.update].bank] := m.value;

  case WRITTEN:
    if update[m.update].phase != V_WRITING then unexpected(m); endif;
    update[m.update].phase := V_DONE;
    undefine update[m.update].passed;
    undefine update[m.update].snapshot;
    n := message(WRITTEN);
    n.update := m.update;
    send(TO_UNIT, n);

  else
    unexpected(m);
  endswitch;
end;


-- Partitions, one queue in slot order

procedure partition_receive(m: message_t);
var
  n: message_t;
  v: version_t;
begin
  switch m.kind
  case READ:
    n := message(RESULT);
    n.lookup := m.lookup;
    if m.forward then
      cover "lookup takes a pending write" true;
      n.value := m.value;
      send(TO_PIPE, n);
      send(TO_SCHEDULER, n);
    elsif (m.rebuild & !rebuild_good(m.bank)) | (!m.rebuild & data_bank[m.bank].bad) then
      n := message(FLAG);
      n.lookup := m.lookup;
      n.bank := m.bank;
      n.rebuild := m.rebuild;
      send(TO_SCHEDULER, n);
    else
      if m.rebuild then
        n.value := rebuild_value(m.bank);
      else
        n.value := data_bank[m.bank].version;
      endif;
      send(TO_PIPE, n);
      send(TO_SCHEDULER, n);
    endif;

  case UPDATE_SLOT:
    update[m.update].snapshot := parity_bank;
    n := message(OLD_DATA);
    n.update := m.update;
    n.bank := m.bank;
    n.ok := !data_bank[m.bank].bad;
    if n.ok then n.value := data_bank[m.bank].version; endif;
    send(TO_SCHEDULER, n);

  case WRITE:
    data_bank[m.bank].version := m.value;
    data_bank[m.bank].bad := false;
    parity_bank := update[m.update].snapshot;
    parity_bank.built[m.bank] := m.value;
    n := message(WRITTEN);
    n.update := m.update;
    send(TO_SCHEDULER, n);

  case REPLAY:
    if m.rebuild then
      assert rebuild_good(m.bank) "replay read a bad entry";
      v := rebuild_value(m.bank);
    else
      assert !data_bank[m.bank].bad "replay read a bad entry";
      v := data_bank[m.bank].version;
    endif;
    held.valid := true;
    held.bank := m.bank;
    held.value := v;
    n := message(REPLAY_DONE);
    n.bank := m.bank;
    n.value := v;
    n.ok := true;
    n.for_update := m.for_update;
    if m.for_update then
      n.update := m.update;
    else
      n.lookup := m.lookup;
      n.kind := RESULT;
      send(TO_PIPE, n);
      send(TO_SCHEDULER, n);
      n.kind := REPLAY_DONE;
    endif;
    send(TO_SCHEDULER, n);

  case JOIN:
    if !held.valid | held.bank != m.bank then unexpected(m); endif;
    if m.for_update then
      n := message(REPLAY_DONE);
      n.update := m.update;
      n.for_update := true;
      n.bank := m.bank;
      n.value := held.value;
      n.ok := false;
      send(TO_SCHEDULER, n);
    else
      n := message(RESULT);
      n.lookup := m.lookup;
      n.value := held.value;
      send(TO_PIPE, n);
      send(TO_SCHEDULER, n);
    endif;

  case REPAIR:
    -- a repair that lands on a newer write would undo it
    if data_bank[m.bank].version != m.value then unexpected(m); endif;
    data_bank[m.bank].bad := false;

  else
    unexpected(m);
  endswitch;
end;


-- Update unit

procedure unit_receive(m: message_t);
var n: message_t;
begin
  switch m.kind
  case UPDATE_GRANT:
    if unit[m.update].phase != N_REQUESTED then unexpected(m); endif;
    unit[m.update].phase := N_GRANTED;

  case FORCED_SLOT:
    if unit[m.update].phase != N_REQUESTED & unit[m.update].phase != N_PENDING then unexpected(m); endif;

  case OLD_VALUE:
    if unit[m.update].phase != N_GRANTED then unexpected(m); endif;
    unit[m.update].phase := N_PENDING;
    n := message(PENDING_WRITE);
    n.update := m.update;
    n.value := m.update + 1;
    send(TO_SCHEDULER, n);

  case WRITTEN:
    if unit[m.update].phase != N_PENDING then unexpected(m); endif;
    unit[m.update].phase := N_DONE;

  else
    unexpected(m);
  endswitch;
end;


-- Lookup pipes

procedure pipe_receive(m: message_t);
begin
  switch m.kind
  case RESULT:
    if pipe[m.lookup].phase != P_SENT then unexpected(m); endif;
    assert m.value = 0 | unit[m.value - 1].bank = pipe[m.lookup].bank "result from another bank";
    assert m.value >= pipe[m.lookup].low "result older than the table at acceptance";
    assert m.value <= visible[pipe[m.lookup].bank] "result newer than any visible update";
    pipe[m.lookup].phase := P_DONE;
    undefine pipe[m.lookup].low;
  else
    unexpected(m);
  endswitch;
end;


startstate "reset"
  for p: place_t do
    queues[p].count := 0;
    undefine queues[p].slot;
  endfor;
  for b: bank_t do
    data_bank[b].version := 0;
    data_bank[b].bad := false;
    parity_bank.built[b] := 0;
    visible[b] := 0;
  endfor;
  parity_bank.bad := false;
  undefine held;
  held.valid := false;
  for l: lookup_id do
    undefine pipe[l];
    pipe[l].phase := P_IDLE;
    undefine lookup[l];
    lookup[l].phase := S_IDLE;
  endfor;
  for u: update_id do
    undefine unit[u];
    unit[u].phase := N_IDLE;
    undefine update[u];
    update[u].phase := V_IDLE;
  endfor;
  undefine replay;
  replay.phase := R_IDLE;
  flips_left := 1;
endstartstate;


-- Environment

ruleset l: lookup_id; b: bank_t do
  rule "lookup issued"
    pipe[l].phase = P_IDLE
  ==>
  var m: message_t;
  begin
    pipe[l].phase := P_SENT;
    pipe[l].bank := b;
    pipe[l].low := visible[b];
    m := message(LOOKUP_ISSUE);
    m.lookup := l;
    m.bank := b;
    send(TO_SCHEDULER, m);
  endrule;
endruleset;

-- the update port takes one update at a time up to its pending write
ruleset u: update_id; b: bank_t do
  rule "update offered"
    unit[u].phase = N_IDLE & (u = 0 | unit[u - 1].phase = N_PENDING | unit[u - 1].phase = N_DONE)
  ==>
  var m: message_t;
  begin
    unit[u].phase := N_REQUESTED;
    unit[u].bank := b;
    m := message(UPDATE_READ);
    m.update := u;
    m.bank := b;
    send(TO_SCHEDULER, m);
  endrule;
endruleset;

ruleset b: bank_t do
  rule "bit flip in a data bank"
    flips_left > 0
  ==>
  begin
    flips_left := 0;
    data_bank[b].bad := true;
  endrule;
endruleset;

rule "bit flip in the parity bank"
  flips_left > 0
==>
begin
  flips_left := 0;
  parity_bank.bad := true;
endrule;


-- Scheduler slots

function forced(u: update_id): boolean;
begin
  return update[u].passed >= FORCE_AFTER;
end;

procedure pass_lookup(b: bank_t);
begin
  for u: update_id do
    if (update[u].phase = V_REQUESTED | update[u].phase = V_PENDING) & update[u].bank = b then
      if update[u].passed < FORCE_AFTER then
        update[u].passed := update[u].passed + 1;
      endif;
    endif;
  endfor;
end;

-- pipe 1 may be rebuilt, as when both pipes of a slot want the same bank
ruleset l: lookup_id; rebuild: boolean do
  rule "lookup slot"
    lookup[l].phase = S_WAITING & (!rebuild | l = 1)
  ==>
  var
    m: message_t;
    v: version_t;
  begin
    m := message(READ);
    m.lookup := l;
    m.bank := lookup[l].bank;
    m.rebuild := rebuild;
    m.forward := in_buffer(lookup[l].bank, v);
    if m.forward then m.value := v; endif;
    send(TO_PARTITION, m);
    lookup[l].phase := S_FLIGHT;
    pass_lookup(lookup[l].bank);
  endrule;
endruleset;

ruleset u: update_id do
  rule "update read slot"
    update[u].phase = V_REQUESTED & !row_locked()
    & (!lookup_waiting(update[u].bank) | forced(u))
  ==>
  var m: message_t;
  begin
    cover "read after an update to the other bank"
      exists v: update_id do update[v].phase = V_WRITING & update[v].bank != update[u].bank endexists;
    m := message(FORCED_SLOT);
    m.update := u;
    if lookup_waiting(update[u].bank) then
      cover "forced read slot" true;
      send(TO_UNIT, m);
    endif;
    m.kind := UPDATE_GRANT;
    send(TO_UNIT, m);
    m := message(UPDATE_SLOT);
    m.update := u;
    m.bank := update[u].bank;
    send(TO_PARTITION, m);
    update[u].phase := V_READING;
    update[u].passed := 0;
  endrule;

  rule "write slot"
    update[u].phase = V_PENDING
    & (!lookup_waiting(update[u].bank) | forced(u))
  ==>
  var m: message_t;
  begin
    if lookup_waiting(update[u].bank) then
      cover "forced write slot" true;
      m := message(FORCED_SLOT);
      m.update := u;
      send(TO_UNIT, m);
    endif;
    m := message(WRITE);
    m.update := u;
    m.bank := update[u].bank;
    m.value := update[u].value;
    send(TO_PARTITION, m);
    update[u].phase := V_WRITING;
    -- a repair not yet sent would land after this write
    if replay.phase = R_ISSUED & replay.bank = update[u].bank then
      cover "write cancels a repair" replay.repair;
      replay.repair := false;
    endif;
  endrule;
endruleset;


-- Delivery, head of each queue

ruleset p: place_t do
  rule "deliver"
    queues[p].count > 0
  ==>
  var m: message_t;
  begin
    m := queues[p].slot[0];
    pop(p);
    switch p
    case TO_SCHEDULER: scheduler_receive(m);
    case TO_PARTITION: partition_receive(m);
    case TO_UNIT: unit_receive(m);
    case TO_PIPE: pipe_receive(m);
    endswitch;
  endrule;
endruleset;

rule "quiet"
  forall p: place_t do queues[p].count = 0 endforall
  & forall l: lookup_id do lookup[l].phase = S_IDLE | lookup[l].phase = S_DONE endforall
  & forall u: update_id do update[u].phase = V_IDLE | update[u].phase = V_DONE endforall
==>
begin
endrule;


-- Properties

invariant "results only for lookups that asked"
  forall l: lookup_id do
    pipe[l].phase = P_DONE -> lookup[l].phase = S_DONE | lookup[l].phase = S_REPLAY | lookup[l].phase = S_FLIGHT
  endforall;

invariant "write order per bank"
  forall b: bank_t do data_bank[b].version <= visible[b] endforall;
