-- bank_group scheduler, one clock rule per cycle, at the smallest size where requests collide

const
  -- size, scaled down from 8 banks, 256 rows, 4 ways and a 4-entry buffer
  BANKS: 2;
  ROWS: 2;
  WAYS: 2;
  BUFFER_ENTRIES: 2;

  -- forced slots, scaled down from 16 cycles and 5 slots, and a ready repair's wait for
  -- its forced slot, scaled down from 16 cycles with the forced-slot wait
  FORCE_WAIT: 2;
  FORCE_SPACING: 3;
  REPAIR_PATIENCE: 2;

  -- Holds are looked at over 7 cycles as in the block. The window follows from the
  -- pipeline stages and the stall budget, and neither is scaled.
  HELD_CYCLES: 7;

  -- Slots after a rebuild replay or a blind lookup in which no forced slot is taken, and
  -- cycles that lookups stay blind after the held row's repair write. Both cover the
  -- joins still in flight, so they follow the unscaled stages.
  RECENT_SLOTS: 4;
  GRACE: 4;

  -- Slots that a due forced slot has waited before the recent replays and blind lookups
  -- no longer hold it, and before it goes while a budget is spent. Both are counted from
  -- the slot being due and stand against the unscaled recent slots and stall budget.
  URGENT_SLOTS: 3;
  OVERDUE_SLOTS: 4;

  STALL_BUDGET: 2;

  -- replays in flight, replay queue (4 in the block) and repair records (6 in the block)
  REPLAYS: 3;
  QUEUE: 2;
  REPAIRS: 2;

  -- 0 as built, or broken: 1 joins the previous row without a recorded repair and records
  -- one from the read-back, 2 joins it whatever was written since its replay, 3 lets a
  -- lookup that rides beside a replay compare the held row
  PREVIOUS_RULE: 0;

  -- 0 as built, or other stall rules: 1 queued needs wait too while a lookup has used
  -- its budget, 2 no forced slot while a lookup's flags are outstanding, 3 neither a
  -- forced slot nor an update replay then, 4 a forced slot only on a bank that no such
  -- lookup reads, 5 as 1 unless the queued lookup has used its own budget, 6 as 1 and a
  -- repair write in flight counts as on record, 7 as 6 and an update replay loads the
  -- held row for lookups to join
  STALL_RULE: 0;

  -- requests in one run
  LOOKUPS: 3;
  UPDATES: 2;
  FLIPS: 1;

  -- 0 offers inserts alone, to keep the one-way run within five minutes
  CLEARS: 1;

  -- checked bounds
  LATENCY_LIMIT: 10;
  WAIT_LIMIT: 8;
  OUTPUT_DEPTH: 2;

type
  bank_t: scalarset(BANKS);
  row_t: scalarset(ROWS);
  way_t: scalarset(WAYS);
  pipe_t: 0..1;
  pipe_set: array [pipe_t] of boolean;
  hold_age: 0..HELD_CYCLES;
  bit_t: 0..1;
  age_t: 0..7;
  lookup_id: 0..LOOKUPS-1;
  lookup_count: 0..LOOKUPS;
  update_id: 0..UPDATES-1;
  update_count: 0..UPDATES;
  replay_id: 0..REPLAYS-1;
  queue_index: 0..QUEUE-1;
  queue_count: 0..QUEUE;
  repair_id: 0..REPAIRS-1;
  entry_count: 0..UPDATES*WAYS;

  entry_t: record
    data: bit_t;
    check: bit_t;
  end;
  row_entries: array [way_t] of entry_t;
  way_set: array [way_t] of boolean;
  bucket_t: array [way_t] of bit_t;

  kind_t: enum { K_REBUILD, K_DIRECT, K_JOIN };

  lookup_phase: enum { L_IDLE, L_WAITING, L_FLIGHT, L_FLAGGED, L_QUEUED, L_REPLAY, L_READY, L_DONE };
  lookup_t: record
    phase: lookup_phase;
    pipe: pipe_t;
    bank: bank_t;
    row: row_t;
    rebuilt: boolean;
    age: age_t;
    stalls: 0..STALL_BUDGET;
    latency: 0..LATENCY_LIMIT;
    low: update_count;
    read: row_entries;
    bad: way_set;
    previous: boolean;
    blind: boolean;
    way: way_t;
  end;

  op_t: enum { OP_INSERT, OP_CLEAR, OP_MOVE };
  update_phase: enum { U_IDLE, U_WAITING, U_READING, U_ASKING, U_REPLAY, U_PENDING, U_WRITING, U_DONE };
  update_t: record
    phase: update_phase;
    op: op_t;
    bank: bank_t;
    row: row_t;
    way: way_t;
    dest: way_t;
    writes: way_set;
    wait: 0..WAIT_LIMIT;
    age: age_t;
    buffered: boolean;
    replay: replay_id;
    bad: way_set;
    old: row_entries;
    parity: row_entries;
  end;

  -- An update replay reads the row for its update alone and loads no row in the
  -- parity partition.
  replay_t: record
    busy: boolean;
    kind: kind_t;
    update: boolean;
    bank: bank_t;
    row: row_t;
    age: age_t;
    data: row_entries;
    clean: boolean;
  end;

  -- scheduler's record of a row in the parity partition
  tag_t: record
    valid: boolean;
    kind: kind_t;
    bank: bank_t;
    row: row_t;
    ways: way_set;
  end;

  -- row data in the parity partition, with the replay that read it
  stored_t: record
    valid: boolean;
    kind: kind_t;
    bank: bank_t;
    row: row_t;
    data: row_entries;
  end;

  queue_t: record
    valid: boolean;
    owner: lookup_id;
  end;

  word_t: record
    valid: boolean;
    bank: bank_t;
    row: row_t;
    way: way_t;
  end;

  repair_phase: enum { P_IDLE, P_WAIT, P_READY, P_STALE, P_FLIGHT };
  repair_t: record
    phase: repair_phase;
    bank: bank_t;
    row: row_t;
    way: way_t;
    data: entry_t;
    age: 0..4;
  end;

  lookup_input_t: record
    valid: boolean;
    bank: bank_t;
    row: row_t;
  end;

  update_input_t: record
    valid: boolean;
    op: op_t;
    bank: bank_t;
    row: row_t;
    way: way_t;
    dest: way_t;
  end;

var
  data_bank: array [bank_t] of array [row_t] of row_entries;
  parity_bank: array [row_t] of row_entries;
  lookups: array [lookup_id] of lookup_t;
  updates: array [update_id] of update_t;
  replays: array [replay_id] of replay_t;
  held: tag_t;
  previous: tag_t;
  held_row: stored_t;
  previous_row: stored_t;
  queue: array [queue_index] of queue_t;
  candidate: word_t;
  repairs: array [repair_id] of repair_t;
  served: array [bank_t] of array [row_t] of way_set;
  lookup_input: array [pipe_t] of lookup_input_t;
  update_input: update_input_t;
  accepted_lookups: lookup_count;
  retired_lookups: lookup_count;
  accepted_updates: update_count;
  visible_updates: update_count;
  point: update_count;
  since_forced: 0..FORCE_SPACING;
  -- Cycles back to each pipe's last two holds, HELD_CYCLES once out of the window. This
  -- answers the question that the block asks of its bit history with fewer states.
  last_hold: array [pipe_t] of hold_age;
  earlier_hold: array [pipe_t] of hold_age;
  flips_left: 0..FLIPS;
  flipped: array [row_t] of boolean;

  -- blind lookups
  held_clean: boolean;
  grace: 0..GRACE;
  grace_way: way_t;
  rebuild_slots: 0..RECENT_SLOTS;
  blind_slots: 0..RECENT_SLOTS;
  -- Set by the load of a rebuild replay and consumed by the scheduler in the same cycle,
  -- so it holds no state between cycles.
  clean_seen: boolean;
  clean_value: boolean;

  -- due forced slot and early repair
  due_wait: 0..OVERDUE_SLOTS;
  early_valid: boolean;
  early_index: repair_id;


-- Entry arithmetic

function good(e: entry_t): boolean;
begin
  return e.data = e.check;
end;

function xor_bit(a: bit_t; b: bit_t): bit_t;
begin
  if a = b then return 0; else return 1; endif;
end;

function xor_entry(a: entry_t; b: entry_t): entry_t;
var e: entry_t;
begin
  e.data := xor_bit(a.data, b.data);
  e.check := xor_bit(a.check, b.check);
  return e;
end;

function clean(v: bit_t): entry_t;
var e: entry_t;
begin
  e.data := v;
  e.check := v;
  return e;
end;

function rebuild_entry(x: bank_t; r: row_t; w: way_t): entry_t;
var e: entry_t;
begin
  e := parity_bank[r][w];
  for b: bank_t do
    if b != x then
      e := xor_entry(e, data_bank[b][r][w]);
    endif;
  endfor;
  return e;
end;

function rebuild_good(x: bank_t; r: row_t; w: way_t): boolean;
begin
  if !good(parity_bank[r][w]) then
    return false;
  endif;
  for b: bank_t do
    if b != x & !good(data_bank[b][r][w]) then
      return false;
    endif;
  endfor;
  return true;
end;


function column_consistent(r: row_t; w: way_t): boolean;
var e: entry_t;
begin
  if !good(parity_bank[r][w]) then
    return true;
  endif;
  e := parity_bank[r][w];
  for b: bank_t do
    if !good(data_bank[b][r][w]) then
      return true;
    endif;
    e := xor_entry(e, data_bank[b][r][w]);
  endfor;
  return e.data = 0 & e.check = 0;
end;

function column_bad(r: row_t; w: way_t): 0..BANKS+1;
var n: 0..BANKS+1;
begin
  n := 0;
  if !good(parity_bank[r][w]) then n := n + 1; endif;
  for b: bank_t do
    if !good(data_bank[b][r][w]) then n := n + 1; endif;
  endfor;
  return n;
end;

-- Updates

function new_value(i: update_id; w: way_t): bit_t;
begin
  switch updates[i].op
  case OP_INSERT:
    return 1;
  case OP_CLEAR:
    return 0;
  case OP_MOVE:
    if w = updates[i].dest then
      return updates[i].old[updates[i].way].data;
    else
      return 0;
    endif;
  endswitch;
end;

function new_parity(i: update_id; w: way_t): entry_t;
begin
  return xor_entry(xor_entry(updates[i].parity[w], updates[i].old[w]), clean(new_value(i, w)));
end;

function buffer_used(): entry_count;
var n: entry_count;
begin
  n := 0;
  for i: update_id do
    if updates[i].phase != U_IDLE & updates[i].phase != U_DONE then
      if updates[i].buffered then
        for w: way_t do
          if updates[i].writes[w] then n := n + 1; endif;
        endfor;
      endif;
    endif;
  endfor;
  return n;
end;

function write_count(i: update_id): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: way_t do
    if updates[i].writes[w] then n := n + 1; endif;
  endfor;
  return n;
end;

-- an update between its read grant and its write issue locks its row in every bank
function row_locked(r: row_t): boolean;
begin
  for i: update_id do
    switch updates[i].phase
    case U_READING, U_ASKING, U_REPLAY, U_PENDING:
      if updates[i].row = r then
        return true;
      endif;
    else
    endswitch;
  endfor;
  return false;
end;

-- A written entry stays in the buffer, and keeps forwarding, until its write reaches the SRAM.
function data_ready(i: update_id): boolean;
begin
  return updates[i].phase = U_PENDING | (updates[i].phase = U_WRITING & updates[i].buffered);
end;


-- Reference table

function reference(k: update_count; x: bank_t; r: row_t): bucket_t;
var
  t: bucket_t;
  v: bit_t;
begin
  for w: way_t do t[w] := 0; endfor;
  for i: update_id do
    if i < k & updates[i].bank = x & updates[i].row = r then
      switch updates[i].op
      case OP_INSERT:
        t[updates[i].way] := 1;
      case OP_CLEAR:
        t[updates[i].way] := 0;
      case OP_MOVE:
        v := t[updates[i].way];
        t[updates[i].way] := 0;
        t[updates[i].dest] := v;
      endswitch;
    endif;
  endfor;
  return t;
end;

-- The smallest prefix is taken so that later results keep the most freedom.
procedure check_result(i: lookup_id);
var
  found: boolean;
  value: bucket_t;
begin
  for w: way_t do
    assert good(lookups[i].read[w]) "result carries a bad entry";
    value[w] := lookups[i].read[w].data;
  endfor;
  found := false;
  for k: update_count do
    if !found & k >= point & k >= lookups[i].low & k <= visible_updates then
      if reference(k, lookups[i].bank, lookups[i].row) = value then
        found := true;
        point := k;
      endif;
    endif;
  endfor;
  assert found "lookup result matches no consistent table";
end;


-- Rows in the parity partition

function can_join(t: tag_t; kind: kind_t; x: bank_t; r: row_t; bad: way_set): boolean;
begin
  if !t.valid then
    return false;
  endif;
  if t.kind != kind | t.bank != x | t.row != r then
    return false;
  endif;
  for w: way_t do
    if bad[w] & !t.ways[w] then
      return false;
    endif;
  endfor;
  return true;
end;

function need_kind(i: lookup_id): kind_t;
begin
  if lookups[i].rebuilt then
    return K_DIRECT;
  else
    return K_REBUILD;
  endif;
end;

-- Reading back the lowest flagged way would break the symmetry of ways, so the model
-- checks that an access never flags two.
function readback_way(bad: way_set): way_t;
var
  way: way_t;
  count: 0..WAYS;
begin
  count := 0;
  for w: way_t do
    if bad[w] then
      way := w;
      count := count + 1;
    endif;
  endfor;
  assert count = 1 "access flags other than one way";
  return way;
end;

-- A blind lookup reads back the way of the repair record that made it blind.
function lookup_way(i: lookup_id): way_t;
begin
  if lookups[i].blind then
    return lookups[i].way;
  else
    return readback_way(lookups[i].bad);
  endif;
end;

function lookup_joins(t: tag_t; i: lookup_id): boolean;
begin
  return can_join(t, need_kind(i), lookups[i].bank, lookups[i].row, lookups[i].bad);
end;

-- a word is covered while its repair is being recorded or waits in the repair table
function covered(i: lookup_id): boolean;
var way: way_t;
begin
  if need_kind(i) != K_REBUILD then
    return true;
  endif;
  way := lookup_way(i);
  if candidate.valid & candidate.bank = lookups[i].bank & candidate.row = lookups[i].row
     & candidate.way = way then
    return true;
  endif;
  for k: repair_id do
    if (repairs[k].phase = P_WAIT | repairs[k].phase = P_READY | (STALL_RULE >= 6 & repairs[k].phase = P_FLIGHT))
       & repairs[k].bank = lookups[i].bank & repairs[k].row = lookups[i].row & repairs[k].way = way then
      return true;
    endif;
  endfor;
  return false;
end;

function previous_joins(i: lookup_id): boolean;
begin
  if PREVIOUS_RULE = 1 then
    return lookup_joins(previous, i);
  elsif PREVIOUS_RULE = 2 then
    return covered(i) & previous.valid & previous.kind = need_kind(i)
         & previous.bank = lookups[i].bank & previous.row = lookups[i].row;
  else
    return covered(i) & lookup_joins(previous, i);
  endif;
end;

-- Replays and joins

procedure start_replay(kind: kind_t; update: boolean; x: bank_t; r: row_t; var slot: replay_id);
var placed: boolean;
begin
  placed := false;
  for j: replay_id do
    if !placed & !replays[j].busy then
      placed := true;
      slot := j;
      replays[j].busy := true;
      replays[j].kind := kind;
      replays[j].update := update;
      replays[j].bank := x;
      replays[j].row := r;
      replays[j].age := 0;
    endif;
  endfor;
  assert placed "replay table full";
  cover "two replays in flight" forall k: replay_id do replays[k].busy endforall;
end;

procedure serve(i: lookup_id; from_previous: boolean);
var way: way_t;
begin
  lookups[i].phase := L_REPLAY;
  lookups[i].age := 0;
  lookups[i].previous := from_previous;
  if need_kind(i) = K_REBUILD then
    way := lookup_way(i);
    if !good(data_bank[lookups[i].bank][lookups[i].row][way]) then
      served[lookups[i].bank][lookups[i].row][way] := true;
    endif;
  endif;
  undefine lookups[i].pipe;
end;

function queued_on(p: pipe_t): boolean;
begin
  for q: queue_index do
    if queue[q].valid then
      if lookups[queue[q].owner].pipe = p then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure push_need(i: lookup_id);
var placed: boolean;
begin
  placed := false;
  for q: queue_index do
    if !placed & !queue[q].valid then
      placed := true;
      queue[q].valid := true;
      queue[q].owner := i;
    endif;
  endfor;
  assert placed "replay queue full";
  lookups[i].phase := L_QUEUED;
end;

procedure pop_need();
begin
  for q: queue_index do
    if q < QUEUE - 1 then
      queue[q] := queue[q + 1];
    endif;
  endfor;
  undefine queue[QUEUE - 1];
  queue[QUEUE - 1].valid := false;
end;

procedure take_update_old(i: update_id; data: row_entries);
begin
  for w: way_t do
    if updates[i].bad[w] then
      updates[i].old[w] := data[w];
    endif;
  endfor;
  undefine updates[i].bad;
  undefine updates[i].replay;
  updates[i].phase := U_PENDING;
  updates[i].wait := 0;
  visible_updates := visible_updates + 1;
end;

procedure read_replay(j: replay_id);
begin
  for w: way_t do
    if replays[j].kind = K_REBUILD then
      replays[j].data[w] := rebuild_entry(replays[j].bank, replays[j].row, w);
    else
      replays[j].data[w] := data_bank[replays[j].bank][replays[j].row][w];
    endif;
  endfor;

  -- The block checks the row with every flag of the slot, so a lookup that read the
  -- replayed bank beside the replay (issued one cycle before this read) counts too.
  if !replays[j].update & replays[j].kind = K_REBUILD then
    replays[j].clean := forall w: way_t do
        rebuild_good(replays[j].bank, replays[j].row, w)
      endforall
      & forall i: lookup_id do
          !(lookups[i].phase = L_FLIGHT & lookups[i].age = 1)
          | forall w: way_t do good(data_bank[lookups[i].bank][lookups[i].row][w]) endforall
        endforall;
  endif;
end;

-- A lookup replay loads the held row at c+3, and the row it replaces becomes the previous row.
procedure load_replay(j: replay_id);
begin
  -- held row checked at the replay's check stage, unless a newer replay follows
  if !replays[j].update & replays[j].kind = K_REBUILD then
    clean_seen := forall k: replay_id do k = j | !replays[k].busy | replays[k].update endforall;
    clean_value := clean_seen & replays[j].clean;
  endif;

  if !replays[j].update then
    if FLIPS > 1 then
      previous_row := held_row;
    endif;
    held_row.valid := true;
    held_row.kind := replays[j].kind;
    held_row.bank := replays[j].bank;
    held_row.row := replays[j].row;
    held_row.data := replays[j].data;
  endif;

  for i: update_id do
    if updates[i].phase = U_REPLAY then
      if updates[i].replay = j then
        take_update_old(i, replays[j].data);
      endif;
    endif;
  endfor;

  undefine replays[j];
  replays[j].busy := false;
end;


-- Stages after the slot is issued

-- Read-back at c+4 of the slot that recorded the repair, before a later replay loads the row
procedure advance_repairs();
var x: bank_t;
var r: row_t;
var w: way_t;
begin
  for k: repair_id do
    switch repairs[k].phase
    case P_WAIT, P_STALE:
      repairs[k].age := repairs[k].age + 1;
      if repairs[k].age = 4 then
        if repairs[k].phase = P_WAIT then
          assert held_row.valid & held_row.kind = K_REBUILD & held_row.bank = repairs[k].bank
                 & held_row.row = repairs[k].row "repair read back from another row";
          repairs[k].data := held_row.data[repairs[k].way];
          if good(repairs[k].data) then
            repairs[k].phase := P_READY;
            repairs[k].age := 0;
          else
            undefine repairs[k];
            repairs[k].phase := P_IDLE;
          endif;
        else
          undefine repairs[k];
          repairs[k].phase := P_IDLE;
        endif;
      endif;
    case P_READY:
      if repairs[k].age < REPAIR_PATIENCE then
        repairs[k].age := repairs[k].age + 1;
      endif;
    case P_FLIGHT:
      repairs[k].age := repairs[k].age + 1;
      if repairs[k].age = 2 then
        cover "repair write lands" true;
        x := repairs[k].bank;
        r := repairs[k].row;
        w := repairs[k].way;
        data_bank[x][r][w] := repairs[k].data;
        served[x][r][w] := false;
        undefine repairs[k];
        repairs[k].phase := P_IDLE;
      endif;
    else
    endswitch;
  endfor;
end;

-- A replay or join compares at c+4, before a later replay loads its row.
procedure compare_lookups();
var stored: stored_t;
begin
  for i: lookup_id do
    if lookups[i].phase = L_REPLAY then
      lookups[i].age := lookups[i].age + 1;
      if lookups[i].age = 4 then
        if lookups[i].previous then
          stored := previous_row;
        else
          stored := held_row;
        endif;
        assert stored.valid & stored.kind = need_kind(i) & stored.bank = lookups[i].bank
               & stored.row = lookups[i].row "lookup compares a row that its replay did not read";
        cover "previous row compared" FLIPS = 1 | lookups[i].previous;
        for w: way_t do
          if lookups[i].bad[w] then
            lookups[i].read[w] := stored.data[w];
          endif;
        endfor;
      elsif lookups[i].age = 5 then
        lookups[i].phase := L_READY;
        undefine lookups[i].age;
        undefine lookups[i].rebuilt;
        undefine lookups[i].bad;
        undefine lookups[i].previous;
        undefine lookups[i].blind;
        undefine lookups[i].way;
      endif;
    endif;
  endfor;
end;

procedure advance_replays();
begin
  for j: replay_id do
    if replays[j].busy then
      replays[j].age := replays[j].age + 1;
      if replays[j].age = 2 then
        read_replay(j);
      elsif replays[j].age = 3 then
        load_replay(j);
      endif;
    endif;
  endfor;
end;

-- A flagged update read takes a lookup replay of its row that is in flight or held, and
-- otherwise asks for a replay of its own.
procedure flag_update(i: update_id; bad: way_set);
var found: boolean;
begin
  updates[i].bad := bad;
  found := false;
  for j: replay_id do
    if !found & replays[j].busy then
      if !replays[j].update & replays[j].kind = K_REBUILD
         & replays[j].bank = updates[i].bank & replays[j].row = updates[i].row then
        found := true;
        updates[i].phase := U_REPLAY;
        updates[i].replay := j;
      endif;
    endif;
  endfor;
  cover "update read takes a replay in flight" found;
  if !found then
    if can_join(held, K_REBUILD, updates[i].bank, updates[i].row, bad) then
      assert held_row.valid & held_row.kind = K_REBUILD & held_row.bank = updates[i].bank
             & held_row.row = updates[i].row "update takes a row that its replay did not read";
      cover "update read takes the held row" true;
      take_update_old(i, held_row.data);
    else
      updates[i].phase := U_ASKING;
    endif;
  endif;
end;

procedure advance_updates();
var
  bad: way_set;
  flagged: boolean;
begin
  for i: update_id do
    switch updates[i].phase
    case U_READING:
      updates[i].age := updates[i].age + 1;
      if updates[i].age = 2 then
        updates[i].old := data_bank[updates[i].bank][updates[i].row];
        updates[i].parity := parity_bank[updates[i].row];
      elsif updates[i].age = 3 then
        flagged := false;
        for w: way_t do
          bad[w] := updates[i].writes[w] & !good(updates[i].old[w]);
          if bad[w] then flagged := true; endif;
        endfor;
        undefine updates[i].age;
        if flagged then
          cover "update read replayed as a rebuild" true;
          updates[i].wait := 0;
          flag_update(i, bad);
        else
          updates[i].phase := U_PENDING;
          updates[i].wait := 0;
          visible_updates := visible_updates + 1;
        endif;
      endif;
    case U_WRITING:
      updates[i].age := updates[i].age + 1;
      if updates[i].age = 2 then
        -- the one-way run has no move, so the cover counts as hit there
        cover "move written" WAYS = 1 | updates[i].op = OP_MOVE;
        for w: way_t do
          if updates[i].writes[w] then
            data_bank[updates[i].bank][updates[i].row][w] := clean(new_value(i, w));
            parity_bank[updates[i].row][w] := new_parity(i, w);
            served[updates[i].bank][updates[i].row][w] := false;
          endif;
        endfor;
        updates[i].phase := U_DONE;
        undefine updates[i].writes;
        undefine updates[i].wait;
        undefine updates[i].age;
        undefine updates[i].buffered;
        undefine updates[i].old;
        undefine updates[i].parity;
      endif;
    else
    endswitch;
  endfor;
end;

-- Forwarded ways are not flagged, since their array data is not used.
procedure access_lookup(i: lookup_id);
var
  x: bank_t;
  r: row_t;
  forwarded: way_set;
begin
  x := lookups[i].bank;
  r := lookups[i].row;
  for w: way_t do
    forwarded[w] := false;
    for u: update_id do
      if data_ready(u) & updates[u].bank = x & updates[u].row = r & updates[u].writes[w] then
        forwarded[w] := true;
        lookups[i].read[w] := clean(new_value(u, w));
        cover "lookup takes a pending write" true;
        cover "lookup forwarded while its write is in flight" updates[u].phase = U_WRITING;
        cover "rebuilt lookup forwarded" lookups[i].rebuilt;
      endif;
    endfor;
    if forwarded[w] then
      lookups[i].bad[w] := false;
    elsif lookups[i].blind then
      -- no read, so the way is taken from the held row at the check stage
      lookups[i].bad[w] := true;
    elsif lookups[i].rebuilt then
      lookups[i].read[w] := rebuild_entry(x, r, w);
      lookups[i].bad[w] := !rebuild_good(x, r, w);
      cover "rebuild with a bad data contributor" lookups[i].bad[w] & good(parity_bank[r][w]);
      cover "rebuild with a bad parity row" !good(parity_bank[r][w]);
    else
      lookups[i].read[w] := data_bank[x][r][w];
      lookups[i].bad[w] := !good(data_bank[x][r][w]);
    endif;
  endfor;
end;

procedure advance_lookups();
begin
  for i: lookup_id do
    if lookups[i].phase = L_FLIGHT then
      lookups[i].age := lookups[i].age + 1;
      if lookups[i].age = 2 then
        access_lookup(i);
      elsif lookups[i].age = 3 then
        -- A blind lookup is a need even when every way came from the buffer.
        if lookups[i].blind | exists w: way_t do lookups[i].bad[w] endexists then
          lookups[i].phase := L_FLAGGED;
          undefine lookups[i].age;
        else
          undefine lookups[i].bad;
          undefine lookups[i].pipe;
          undefine lookups[i].blind;
        endif;
      elsif (lookups[i].age = 4 & !lookups[i].rebuilt) | lookups[i].age = 5 then
        lookups[i].phase := L_READY;
        undefine lookups[i].age;
        undefine lookups[i].rebuilt;
      endif;
    endif;
  endfor;
end;

-- Results, in acceptance order

procedure retire();
var
  going: boolean;
  waiting: 0..LOOKUPS;
begin
  going := true;
  for i: lookup_id do
    if going & i = retired_lookups then
      if lookups[i].phase = L_READY then
        check_result(i);
        undefine lookups[i];
        lookups[i].phase := L_DONE;
        retired_lookups := retired_lookups + 1;
      else
        going := false;
      endif;
    endif;
  endfor;

  waiting := 0;
  for i: lookup_id do
    if lookups[i].phase = L_READY then waiting := waiting + 1; endif;
  endfor;
  assert waiting <= OUTPUT_DEPTH "output hold overflows";
end;


function quiet(): boolean;
begin
  return (forall i: lookup_id do lookups[i].phase = L_IDLE | lookups[i].phase = L_DONE endforall)
       & (forall i: update_id do updates[i].phase = U_IDLE | updates[i].phase = U_DONE endforall)
       & (forall j: replay_id do !replays[j].busy endforall)
       & (forall k: repair_id do repairs[k].phase = P_IDLE endforall)
       & !candidate.valid & !queue[0].valid;
end;


-- Ports

procedure accept();
begin
  for p: pipe_t do
    if lookup_input[p].valid then
      if forall i: lookup_id do !(lookups[i].phase = L_WAITING & lookups[i].pipe = p) endforall then
        lookups[accepted_lookups].phase := L_WAITING;
        lookups[accepted_lookups].pipe := p;
        lookups[accepted_lookups].bank := lookup_input[p].bank;
        lookups[accepted_lookups].row := lookup_input[p].row;
        lookups[accepted_lookups].stalls := 0;
        lookups[accepted_lookups].latency := 0;
        lookups[accepted_lookups].low := visible_updates;
        cover "lookup accepted with an update visible" visible_updates > 0;
        accepted_lookups := accepted_lookups + 1;
        undefine lookup_input[p];
        lookup_input[p].valid := false;
      endif;
    endif;
  endfor;

  if update_input.valid then
    if forall i: update_id do
         updates[i].phase != U_WAITING & updates[i].phase != U_READING
         & updates[i].phase != U_ASKING & updates[i].phase != U_REPLAY
       endforall then
      updates[accepted_updates].phase := U_WAITING;
      updates[accepted_updates].op := update_input.op;
      updates[accepted_updates].bank := update_input.bank;
      updates[accepted_updates].row := update_input.row;
      updates[accepted_updates].way := update_input.way;
      updates[accepted_updates].dest := update_input.dest;
      for w: way_t do
        updates[accepted_updates].writes[w] := w = update_input.way
          | (update_input.op = OP_MOVE & w = update_input.dest);
      endfor;
      updates[accepted_updates].wait := 0;
      updates[accepted_updates].buffered := false;
      accepted_updates := accepted_updates + 1;
      undefine update_input;
      update_input.valid := false;
    endif;
  endif;
end;


-- Slot scheduler

procedure issue_lookup(i: lookup_id; rebuilt: boolean);
begin
  lookups[i].phase := L_FLIGHT;
  lookups[i].rebuilt := rebuilt;
  lookups[i].age := 0;
  undefine lookups[i].stalls;
  lookups[i].blind := false;
end;

procedure issue_blind(i: lookup_id; way: way_t);
begin
  issue_lookup(i, false);
  lookups[i].blind := true;
  lookups[i].way := way;
end;

-- A write takes the ways it writes out of both rows in the parity partition, and cancels
-- a repair of any of them.
procedure issue_write(i: update_id);
begin
  updates[i].phase := U_WRITING;
  updates[i].age := 0;
  undefine updates[i].wait;

  for w: way_t do
    if updates[i].writes[w] then
      if held.valid & held.bank = updates[i].bank & held.row = updates[i].row then
        held.ways[w] := false;
      endif;
      if previous.valid & previous.bank = updates[i].bank & previous.row = updates[i].row then
        previous.ways[w] := false;
      endif;
      for k: repair_id do
        if repairs[k].phase = P_WAIT | repairs[k].phase = P_READY then
          if repairs[k].bank = updates[i].bank & repairs[k].row = updates[i].row & repairs[k].way = w then
            if repairs[k].phase = P_WAIT then
              cover "write cancels a repair before its read-back" true;
              repairs[k].phase := P_STALE;
            else
              cover "write cancels a waiting repair" true;
              undefine repairs[k];
              repairs[k].phase := P_IDLE;
            endif;
          endif;
        endif;
      endfor;
    endif;
  endfor;
end;

procedure grant_read(i: update_id);
begin
  updates[i].phase := U_READING;
  updates[i].age := 0;
  updates[i].buffered := true;
  undefine updates[i].wait;
end;

function can_read(i: update_id): boolean;
begin
  cover "row interlock holds an update to another bank"
    UPDATES = 1 | exists u: update_id do
      u != i & (updates[u].phase = U_PENDING | updates[u].phase = U_READING | updates[u].phase = U_REPLAY)
      & updates[u].row = updates[i].row & updates[u].bank != updates[i].bank
    endexists;
  return !row_locked(updates[i].row)
       & buffer_used() + write_count(i) <= BUFFER_ENTRIES;
end;

-- The candidate of the last slot goes into the repair table, unless its word is there.
procedure record_candidate();
var
  known: boolean;
  placed: boolean;
begin
  if candidate.valid then
    known := exists k: repair_id do
               (repairs[k].phase = P_WAIT | repairs[k].phase = P_READY)
               & repairs[k].bank = candidate.bank & repairs[k].row = candidate.row
               & repairs[k].way = candidate.way
             endexists;
    cover "repair already on record" known;
    if !known then
      placed := false;
      for k: repair_id do
        if !placed & repairs[k].phase = P_IDLE then
          placed := true;
          repairs[k].phase := P_WAIT;
          repairs[k].bank := candidate.bank;
          repairs[k].row := candidate.row;
          repairs[k].way := candidate.way;
          repairs[k].age := 1;
        endif;
      endfor;
      assert placed "repair table full";
    endif;
  endif;
  undefine candidate;
  candidate.valid := false;
end;

-- Lookup replays and joins, from the flags of the slot three cycles back and the queue.
-- The oldest queued need leaves in every slot and is judged then, against the rows in the
-- parity partition. A flagged lookup rides beside it only when it joins the held row with
-- its repair on record and nothing is queued on its pipe.
procedure choose_service(spent: boolean; forced_first: boolean; overdue_first: boolean; var service: boolean;
                         var kind: kind_t; var owner: lookup_id; var owner_pipe: pipe_t;
                         var from_previous: boolean);
var
  a: lookup_id;
  b: lookup_id;
  need_a: boolean;
  need_b: boolean;
  join_a: boolean;
  join_b: boolean;
  rides_a: boolean;
  rides_b: boolean;
  fits_a: boolean;
  fits_b: boolean;
  head_join: boolean;
  held_back: boolean;
  join_free: boolean;
  single_first: boolean;
begin
  need_a := false;
  need_b := false;
  join_a := false;
  join_b := false;
  rides_a := false;
  rides_b := false;
  for i: lookup_id do
    if lookups[i].phase = L_FLAGGED then
      if lookups[i].pipe = 0 then
        need_a := true;
        a := i;
      else
        need_b := true;
        b := i;
      endif;
    endif;
  endfor;
  assert FLIPS > 1 | !(need_a & need_b) "two needs with one flip";
  if need_a then
    join_a := lookup_joins(held, a);
    rides_a := join_a & covered(a);
  endif;
  if need_b then
    join_b := lookup_joins(held, b);
    rides_b := join_b & covered(b);
  endif;

  -- A single need at the held row is queued for a due forced slot or update replay. The
  -- row is matched without its ways, as in the block.
  single_first := false;
  if forced_first & (need_a != need_b) then
    if need_a then owner := a; else owner := b; endif;
    single_first := held.valid & held.kind = need_kind(owner) & held.bank = lookups[owner].bank
                  & held.row = lookups[owner].row;
  endif;

  -- a single join need goes ahead of a spent budget
  join_free := (need_a & join_a & !need_b) | (need_b & join_b & !need_a);

  -- With one flip two needs never meet, so nothing is queued and the previous row is
  -- never looked at. Those runs do not keep it.
  cover "two needs in one slot" FLIPS = 1 | (need_a & need_b);
  cover "need queued behind another" FLIPS = 1 | (queue[0].valid & (need_a | need_b));

  -- Under rule 5 a queued lookup goes once one more slot would take it past its own budget.
  held_back := false;
  if spent & queue[0].valid then
    held_back := STALL_RULE = 1 | STALL_RULE >= 6
               | (STALL_RULE = 5 & lookups[queue[0].owner].latency < STALL_BUDGET + 3);
  endif;
  cover "queued need held back" FLIPS = 1 | STALL_RULE = 0 | (STALL_RULE >= 2 & STALL_RULE <= 4) | held_back;

  service := false;
  from_previous := false;
  head_join := false;
  if queue[0].valid & !held_back then
    service := true;
    owner := queue[0].owner;
    fits_a := rides_a & !queued_on(0);
    fits_b := rides_b & !queued_on(1);
    head_join := lookup_joins(held, owner);
    from_previous := !head_join & previous_joins(owner);
    if head_join | from_previous then
      kind := K_JOIN;
    else
      kind := need_kind(owner);
    endif;
    pop_need();
    owner_pipe := lookups[owner].pipe;
    serve(owner, from_previous);
    if need_a & fits_a then
      serve(a, kind != K_JOIN & PREVIOUS_RULE != 3);
      if need_b then push_need(b); endif;
    elsif need_b & fits_b then
      serve(b, kind != K_JOIN & PREVIOUS_RULE != 3);
      if need_a then push_need(a); endif;
    else
      if need_a then push_need(a); endif;
      if need_b then push_need(b); endif;
    endif;
  elsif (spent & (!join_free | queue[0].valid)) | single_first | overdue_first then
    -- a waiting lookup held for two slots, or a due or overdue forced slot, takes this slot
    cover "need queued for a lookup held twice" FLIPS = 1 | (spent & (need_a | need_b));
    cover "single join need queued for a forced slot" single_first;
    cover "need queued behind an overdue slot" overdue_first & (need_a | need_b);
    if need_a then push_need(a); endif;
    if need_b then push_need(b); endif;
  elsif need_a & need_b then
    service := true;
    if rides_a & !join_b then
      owner := b;
      serve(a, PREVIOUS_RULE != 3);
    elsif rides_b & !join_a then
      owner := a;
      serve(b, PREVIOUS_RULE != 3);
    elsif join_b & !join_a then
      owner := b;
      push_need(a);
    else
      owner := a;
      push_need(b);
    endif;
    if lookup_joins(held, owner) then
      kind := K_JOIN;
    else
      kind := need_kind(owner);
    endif;
    owner_pipe := lookups[owner].pipe;
    serve(owner, false);
  elsif need_a | need_b then
    service := true;
    if need_a then owner := a; else owner := b; endif;
    cover "join need goes ahead of a spent budget" spent;
    if lookup_joins(held, owner) then
      kind := K_JOIN;
    else
      kind := need_kind(owner);
    endif;
    owner_pipe := lookups[owner].pipe;
    serve(owner, false);
  endif;

  -- Blind lookups need two rows.
  cover "blind need joins the held row" ROWS = 1 | (service & kind = K_JOIN & lookups[owner].blind);
  cover "blind need replayed" ROWS = 1 | (service & kind != K_JOIN & lookups[owner].blind);
  cover "queued need joins the held row" FLIPS = 1 | head_join;
  cover "queued need joins the previous row" FLIPS = 1 | from_previous;
end;

-- A rebuilt lookup reads the parity bank, which a forced slot always takes.
function flags_pending(x: bank_t): boolean;
begin
  return exists i: lookup_id do
           lookups[i].phase = L_FLIGHT & lookups[i].age < 3 & (lookups[i].rebuilt | lookups[i].bank = x)
         endexists;
end;

function held_twice(p: pipe_t): boolean;
begin
  return earlier_hold[p] < HELD_CYCLES;
end;

procedure note_hold(p: pipe_t; hold: boolean);
begin
  if hold then
    earlier_hold[p] := last_hold[p];
    last_hold[p] := 0;
  elsif last_hold[p] < HELD_CYCLES then
    last_hold[p] := last_hold[p] + 1;
  endif;
  if earlier_hold[p] < HELD_CYCLES then
    earlier_hold[p] := earlier_hold[p] + 1;
  endif;
end;

procedure start_repair(k: repair_id);
begin
  repairs[k].phase := P_FLIGHT;
  repairs[k].age := 0;
end;

-- A waiting lookup at the clean held row matches while a word of its row has a live
-- repair record, or while the grace after the row's repair write runs. The lowest record
-- wins over the grace way, as in the block.
procedure match_blind(i: lookup_id; var match: boolean; var way: way_t);
var found: boolean;
begin
  found := false;
  for k: repair_id do
    if !found & (repairs[k].phase = P_WAIT | repairs[k].phase = P_READY)
       & repairs[k].bank = lookups[i].bank & repairs[k].row = lookups[i].row then
      found := true;
      way := repairs[k].way;
    endif;
  endfor;
  if !found & grace > 0 then
    found := true;
    way := grace_way;
  endif;
  match := found & held.valid & held_clean & held.kind = K_REBUILD
         & held.bank = lookups[i].bank & held.row = lookups[i].row;
end;

procedure schedule();
var
  bank_busy: array [bank_t] of boolean;
  first: lookup_id;
  second: lookup_id;
  has_first: boolean;
  has_second: boolean;
  spent_first: boolean;
  spent: boolean;
  stalled: boolean;
  conflict: boolean;
  split: boolean;
  match_first: boolean;
  match_second: boolean;
  way_first: way_t;
  way_second: way_t;
  blind_first: boolean;
  blind_second: boolean;
  go_blind_first: boolean;
  go_blind_second: boolean;
  hold: boolean;
  hold_first: boolean;
  issue_first: boolean;
  issue_second: boolean;
  asking: boolean;
  unknown: boolean;
  replay_recent: boolean;
  blind_recent: boolean;
  repair_only: boolean;
  spacing_met: boolean;
  quiet_slot: boolean;
  write_due: boolean;
  write_index: update_id;
  repair_due: boolean;
  overdue_repair: repair_id;
  read_due: boolean;
  read_index: update_id;
  replay_forced: boolean;
  forced: boolean;
  slot_due: boolean;
  forced_first: boolean;
  join_forced: boolean;
  forced_bank: bank_t;
  due_any: boolean;
  urgent: boolean;
  overdue: boolean;
  due_open: boolean;
  overdue_first: boolean;
  drain: boolean;
  forced_taken: boolean;
  early_match: boolean;
  early_match_index: repair_id;
  early_repair: boolean;
  normal_repair: boolean;
  normal_repair_index: repair_id;
  normal_write: boolean;
  normal_write_index: update_id;
  normal_read: boolean;
  normal_read_index: update_id;
  ready_any: boolean;
  ready_index: repair_id;
  ride_ok: boolean;
  ride_index: repair_id;
  service: boolean;
  kind: kind_t;
  owner: lookup_id;
  owner_pipe: pipe_t;
  from_previous: boolean;
  records: boolean;
  stolen: boolean;
  replay_bank: bank_t;
  replay_now: boolean;
  repaired: boolean;
  repaired_index: repair_id;
  slot: replay_id;
begin
  for b: bank_t do bank_busy[b] := false; endfor;
  if since_forced < FORCE_SPACING then
    since_forced := since_forced + 1;
  endif;

  has_first := false;
  has_second := false;
  for i: lookup_id do
    if lookups[i].phase = L_WAITING then
      if lookups[i].pipe = 0 then
        has_first := true;
        first := i;
      else
        has_second := true;
        second := i;
      endif;
    endif;
  endfor;

  spent_first := has_first & lookups[first].stalls = STALL_BUDGET;
  spent := spent_first | (has_second & lookups[second].stalls = STALL_BUDGET);
  stalled := (has_first & lookups[first].stalls > 0) | (has_second & lookups[second].stalls > 0);
  conflict := has_first & has_second & lookups[first].bank = lookups[second].bank;
  asking := exists i: update_id do updates[i].phase = U_ASKING endexists;

  -- lookups issued in the last two slots, whose flags are not known yet
  unknown := exists i: lookup_id do lookups[i].phase = L_FLIGHT & lookups[i].age < 3 endexists;

  -- ready repair of the held row, registered for the next slot
  early_match := false;
  if held.valid then
    for k: repair_id do
      if !early_match & repairs[k].phase = P_READY & repairs[k].bank = held.bank
         & repairs[k].row = held.row then
        early_match := true;
        early_match_index := k;
      endif;
    endfor;
  endif;

  -- blind candidates, both lookups in one bank at different rows
  match_first := false;
  match_second := false;
  if has_first then match_blind(first, match_first, way_first); endif;
  if has_second then match_blind(second, match_second, way_second); endif;
  split := conflict & lookups[first].row != lookups[second].row;
  blind_first := split & match_first;
  blind_second := split & match_second;

  -- Forced candidates, oldest update first: pending write, overdue repair, update read
  spacing_met := since_forced = FORCE_SPACING & !((STALL_RULE = 2 | STALL_RULE = 3) & unknown);
  write_due := false;
  for i: update_id do
    if !write_due & data_ready(i) & updates[i].phase = U_PENDING & updates[i].wait >= FORCE_WAIT
       & !(STALL_RULE = 4 & flags_pending(updates[i].bank)) then
      write_due := true;
      write_index := i;
    endif;
  endfor;
  repair_due := false;
  for k: repair_id do
    if !repair_due & repairs[k].phase = P_READY & repairs[k].age >= REPAIR_PATIENCE
       & !(STALL_RULE = 4 & flags_pending(repairs[k].bank)) then
      repair_due := true;
      overdue_repair := k;
    endif;
  endfor;
  read_due := false;
  for i: update_id do
    if !read_due & updates[i].phase = U_WAITING & updates[i].wait >= FORCE_WAIT & can_read(i)
       & !(STALL_RULE = 4 & flags_pending(updates[i].bank)) then
      read_due := true;
      read_index := i;
    endif;
  endfor;
  replay_forced := exists i: update_id do updates[i].phase = U_ASKING & updates[i].wait >= FORCE_WAIT endexists;

  -- The joins of a recent rebuild replay, and those of blind lookups once the lookups at
  -- the bank no longer go blind, can still hold a pipe in each slot, so no forced slot is
  -- taken then. A forced repair needs no parity bank and may still go beside blind lookups.
  replay_recent := rebuild_slots > 0;
  blind_recent := blind_slots > 0 & (grace > 0 | !(match_first | match_second));
  repair_only := !write_due & repair_due;
  quiet_slot := !replay_recent & !(blind_recent & !repair_only);

  -- Once urgent the slot no longer waits for recent replays or blind lookups, and once
  -- overdue not for a spent budget either.
  due_any := spacing_met & (write_due | repair_due | read_due | replay_forced);
  urgent := due_wait >= URGENT_SLOTS;
  overdue := due_wait >= OVERDUE_SLOTS;
  due_open := overdue | (!spent & (urgent | quiet_slot));
  cover "forced slot put off by a recent replay" due_any & !spent & !urgent & replay_recent;
  cover "forced slot put off by blind lookups"
    ROWS = 1 | (due_any & !spent & !urgent & !replay_recent & blind_recent & !repair_only
                & (write_due | read_due | replay_forced));
  cover "urgent slot goes past a recent replay" due_any & !spent & urgent & !quiet_slot;
  cover "overdue slot goes past a spent budget" due_any & spent & overdue;

  forced := spacing_met & due_open & (write_due | repair_due | read_due);
  slot_due := due_any & due_open;
  forced_first := slot_due & !queue[0].valid & (urgent | (!held_twice(0) & !held_twice(1)));
  join_forced := forced & !write_due & repair_due & !asking;
  cover "forced repair beside blind lookups" ROWS = 1 | (forced & blind_recent);

  -- An overdue slot goes ahead of every new need, and holds the lookups of queued slots
  -- until the queue is empty, since each lookup issued could flag another need. Both
  -- come from the wait count alone, as in the RTL, which can hold a need one slot
  -- after the request was served in the slot before.
  overdue_first := overdue & !queue[0].valid;
  drain := overdue & queue[0].valid;

  -- Early repair. Pipe 0 at the held row would fail parity again and make one more
  -- join, so it waits and the row's ready repair writes the bank beside pipe 1's rebuild.
  early_repair := !forced & early_valid & split & !blind_first & !spent_first & !asking;
  if early_repair then
    early_repair := repairs[early_index].phase = P_READY & held.valid & held.kind = K_REBUILD
                  & held.bank = lookups[first].bank & held.row = lookups[first].row;
  endif;

  if write_due then
    forced_bank := updates[write_index].bank;
  elsif repair_due then
    forced_bank := repairs[overdue_repair].bank;
  elsif read_due then
    forced_bank := updates[read_index].bank;
  endif;

  -- Normal slot, from registers. A ready repair goes before a pending write or update
  -- read, and each of them needs the write bus, so only one goes.
  normal_repair := false;
  normal_write := false;
  normal_read := false;
  if forced then
    if write_due then
      normal_write := true;
      normal_write_index := write_index;
    elsif repair_due then
      normal_repair := true;
      normal_repair_index := overdue_repair;
    else
      normal_read := true;
      normal_read_index := read_index;
    endif;
  else
    if has_first then bank_busy[lookups[first].bank] := true; endif;
    if has_second then bank_busy[lookups[second].bank] := true; endif;
    if conflict then
      for b: bank_t do bank_busy[b] := true; endfor;
    endif;
    if early_repair then
      normal_repair := true;
      normal_repair_index := early_index;
    endif;
    if !asking then
      for k: repair_id do
        if !normal_repair & repairs[k].phase = P_READY & !bank_busy[repairs[k].bank] then
          normal_repair := true;
          normal_repair_index := k;
        endif;
      endfor;
    endif;
    if !asking & !normal_repair & !conflict then
      for i: update_id do
        if !normal_write & updates[i].phase = U_PENDING & !bank_busy[updates[i].bank] then
          normal_write := true;
          normal_write_index := i;
        endif;
      endfor;
      for i: update_id do
        if !normal_write & !normal_read & updates[i].phase = U_WAITING & !bank_busy[updates[i].bank]
           & can_read(i) then
          normal_read := true;
          normal_read_index := i;
        endif;
      endfor;
    endif;
    for b: bank_t do bank_busy[b] := false; endfor;
  endif;

  -- Repair that rides in a lookup replay or join when the write bus is free. It is the
  -- normal slot's own repair, else the lowest ready one.
  ready_any := false;
  for k: repair_id do
    if !ready_any & repairs[k].phase = P_READY then
      ready_any := true;
      ready_index := k;
    endif;
  endfor;
  ride_ok := !asking & !normal_write & !normal_read & (normal_repair | ready_any);
  if normal_repair then
    ride_index := normal_repair_index;
  elsif ready_any then
    ride_index := ready_index;
  endif;

  choose_service(spent, forced_first, overdue_first, service, kind, owner, owner_pipe, from_previous);

  -- Repair records, one cycle behind their slot. A blind lookup's word is on record
  -- already, and once that repair is written a second record would keep the row blind.
  record_candidate();
  if service then
    if kind = K_JOIN then
      if from_previous then
        records := PREVIOUS_RULE = 1;
      else
        records := held.kind = K_REBUILD & !lookups[owner].blind;
      endif;
    else
      records := kind = K_REBUILD;
    endif;
    if records then
      candidate.valid := true;
      candidate.bank := lookups[owner].bank;
      candidate.row := lookups[owner].row;
      candidate.way := lookup_way(owner);
    endif;
    if kind != K_JOIN then
      if FLIPS > 1 then
        previous := held;
      endif;
      held.valid := true;
      held.kind := kind;
      held.bank := lookups[owner].bank;
      held.row := lookups[owner].row;
      for w: way_t do held.ways[w] := true; endfor;
      start_replay(kind, false, lookups[owner].bank, lookups[owner].row, slot);
    endif;
  endif;

  -- An update replay issued while a forced slot is due counts as that slot.
  forced_taken := false;
  stolen := false;
  if !service then
    for i: update_id do
      if !stolen & (!spent | overdue) & updates[i].phase = U_ASKING & !(STALL_RULE = 3 & unknown) then
        stolen := true;
        updates[i].phase := U_REPLAY;
        start_replay(K_REBUILD, STALL_RULE != 7, updates[i].bank, updates[i].row, updates[i].replay);
        if STALL_RULE = 7 then
          if FLIPS > 1 then
            previous := held;
          endif;
          held.valid := true;
          held.kind := K_REBUILD;
          held.bank := updates[i].bank;
          held.row := updates[i].row;
          for w: way_t do held.ways[w] := true; endfor;
        endif;
        if slot_due then
          cover "update replay taken as the forced slot" true;
          cover "update replay goes past a spent budget" spent;
          forced_taken := true;
          since_forced := 0;
        endif;
      endif;
    endfor;
  endif;

  -- Pipe 0 waits in a join slot unless its budget is spent. The block also lets it go
  -- while its skid buffer holds a lookup at pipe 1's bucket, which never happens here,
  -- because a pipe holds one waiting lookup at most.
  hold_first := !spent_first;
  issue_first := false;
  issue_second := false;
  go_blind_first := false;
  go_blind_second := false;
  if stolen then
    -- update replay, every bank
  elsif service & kind = K_JOIN then
    cover "join slot with a lookup" has_first | has_second;
    if join_forced then
      issue_first := has_first & !drain & (lookups[first].bank != forced_bank | match_first);
      go_blind_first := issue_first & match_first & lookups[first].bank = forced_bank;
      cover "forced repair takes a join slot" true;
      cover "blind lookup beside a forced repair" ROWS = 1 | go_blind_first;
      forced_taken := true;
      since_forced := 0;
    else
      hold := conflict & !blind_first & !blind_second;
      issue_first := has_first & !drain & !(hold & hold_first);
      issue_second := has_second & !drain & !(hold & !hold_first);
      go_blind_first := blind_first;
      go_blind_second := blind_second;
      cover "join slot holds pipe 1 for a spent budget" hold & issue_first;
      cover "blind lookup in a join slot" ROWS = 1 | blind_first;
      cover "pipe 1 blind in a join slot" ROWS = 1 | blind_second;
    endif;
  elsif service then
    -- A rebuild replay leaves its own bank idle and a direct one every other bank. The
    -- other pipe's lookup reads an idle bank unless the served pipe waits at its bucket,
    -- since that lookup may be the older one.
    replay_bank := lookups[owner].bank;
    for b: bank_t do
      bank_busy[b] := (b = replay_bank) != (kind = K_REBUILD);
    endfor;
    issue_first := has_first & owner_pipe = 1 & !drain & !bank_busy[lookups[first].bank]
                 & !(has_second & lookups[second].bank = lookups[first].bank
                     & lookups[second].row = lookups[first].row);
    issue_second := has_second & owner_pipe = 0 & !drain & !bank_busy[lookups[second].bank]
                  & !(has_first & lookups[first].bank = lookups[second].bank
                      & lookups[first].row = lookups[second].row);
    cover "lookup beside a lookup replay" issue_first | issue_second;
    cover "lookup beside a replay waits for the other pipe's bucket"
      has_first & has_second & lookups[first].bank = lookups[second].bank
      & lookups[first].row = lookups[second].row
      & !bank_busy[lookups[first].bank];
  else
    -- A forced slot rebuilds nothing, so pipe 1 waits at the forced bank and at pipe 0's
    -- bank. At pipe 0's row the block shares the read instead.
    if forced then
      issue_first := has_first & lookups[first].bank != forced_bank;
      issue_second := has_second & lookups[second].bank != forced_bank & !conflict;
      cover "pipe 1 issued in a forced slot" issue_second;
      cover "pipe 1 passes pipe 0 in a forced slot" issue_second & has_first & !issue_first;
    else
      issue_first := has_first & !early_repair;
      issue_second := has_second;
      go_blind_first := blind_first;
      cover "blind lookup in a normal slot" ROWS = 1 | blind_first;
      cover "early repair beside a rebuild" ROWS = 1 | early_repair;
    endif;
  endif;
  cover "lookup held while the queue drains" drain & (has_first | has_second);

  -- lookups
  if issue_first then
    if go_blind_first then
      issue_blind(first, way_first);
    else
      bank_busy[lookups[first].bank] := true;
      issue_lookup(first, false);
    endif;
  endif;
  if issue_second then
    if !service & conflict & !go_blind_first then
      for b: bank_t do
        if b != lookups[first].bank then bank_busy[b] := true; endif;
      endfor;
      issue_lookup(second, true);
    elsif go_blind_second then
      issue_blind(second, way_second);
    else
      bank_busy[lookups[second].bank] := true;
      issue_lookup(second, false);
    endif;
  endif;
  cover "blind lookup while the grace runs" ROWS = 1 | ((go_blind_first | go_blind_second) & grace > 0);

  repaired := false;
  if service then
    -- The repair rides only on a bank that the slot leaves idle.
    if ride_ok then
      if !bank_busy[repairs[ride_index].bank] then
        cover "repair rides in a lookup replay or join" true;
        cover "repair rides in a lookup replay" kind != K_JOIN;
        start_repair(ride_index);
        repaired := true;
        repaired_index := ride_index;
      endif;
    endif;
  elsif !stolen then
    if forced then
      cover "forced slot with a lookup held" has_first | has_second;
      cover "forced slot after a replay stall" stalled;
      cover "forced repair slot" normal_repair;
      cover "overdue forced slot" overdue;
      forced_taken := true;
      since_forced := 0;
    endif;
    cover "forced slot held back by the spacing"
      UPDATES = 1 | since_forced < FORCE_SPACING
      & exists i: update_id do
          (updates[i].phase = U_PENDING | updates[i].phase = U_WAITING) & updates[i].wait >= FORCE_WAIT
        endexists;
    if normal_repair then
      start_repair(normal_repair_index);
      repaired := true;
      repaired_index := normal_repair_index;
    elsif normal_write then
      issue_write(normal_write_index);
    elsif normal_read then
      grant_read(normal_read_index);
    endif;
  endif;

  -- stall budget
  if has_first & !issue_first then
    cover "lookup stalled twice" lookups[first].stalls = 1;
    assert lookups[first].stalls < STALL_BUDGET "lookup stalled past its budget";
    lookups[first].stalls := lookups[first].stalls + 1;
  endif;
  if has_second & !issue_second then
    assert lookups[second].stalls < STALL_BUDGET "lookup stalled past its budget";
    lookups[second].stalls := lookups[second].stalls + 1;
  endif;
  note_hold(0, has_first & !issue_first);
  note_hold(1, has_second & !issue_second);

  -- slot history for the forced slot and blind lookups
  replay_now := service & kind != K_JOIN;
  if replay_now & kind = K_REBUILD then
    rebuild_slots := RECENT_SLOTS;
  elsif rebuild_slots > 0 then
    rebuild_slots := rebuild_slots - 1;
  endif;
  if go_blind_first | go_blind_second then
    blind_slots := RECENT_SLOTS;
  elsif blind_slots > 0 then
    blind_slots := blind_slots - 1;
  endif;

  -- due wait, saturating once overdue
  if !due_any | forced_taken then
    due_wait := 0;
  elsif due_wait < OVERDUE_SLOTS then
    due_wait := due_wait + 1;
  endif;

  -- A replay in this slot loads another held row, so it voids the early repair.
  early_valid := early_match & !replay_now;
  if early_valid then
    early_index := early_match_index;
  else
    undefine early_index;
  endif;

  -- The grace way follows every repair write, as in the block.
  if replay_now then
    grace := 0;
  elsif repaired & held.valid & repairs[repaired_index].bank = held.bank
        & repairs[repaired_index].row = held.row then
    grace := GRACE;
  elsif grace > 0 then
    grace := grace - 1;
  endif;
  if repaired then
    grace_way := repairs[repaired_index].way;
  endif;
  if grace = 0 then
    undefine grace_way;
  endif;

  if replay_now then
    held_clean := false;
  elsif clean_seen then
    held_clean := clean_value;
  endif;
  clean_seen := false;
  clean_value := false;

  -- wait counters
  for i: update_id do
    switch updates[i].phase
    case U_WAITING, U_ASKING, U_REPLAY, U_PENDING:
      assert updates[i].wait < WAIT_LIMIT "update waited past its bound";
      updates[i].wait := updates[i].wait + 1;
    else
    endswitch;
  endfor;
end;

-- Start after reset, every bank zero

startstate "reset"
  for b: bank_t do
    for r: row_t do
      for w: way_t do
        data_bank[b][r][w] := clean(0);
      endfor;
    endfor;
  endfor;
  for r: row_t do
    for w: way_t do
      parity_bank[r][w] := clean(0);
    endfor;
  endfor;
  for i: lookup_id do
    undefine lookups[i];
    lookups[i].phase := L_IDLE;
  endfor;
  for i: update_id do
    undefine updates[i];
    updates[i].phase := U_IDLE;
  endfor;
  for j: replay_id do
    undefine replays[j];
    replays[j].busy := false;
  endfor;
  undefine held;
  held.valid := false;
  undefine previous;
  previous.valid := false;
  undefine held_row;
  held_row.valid := false;
  undefine previous_row;
  previous_row.valid := false;
  for q: queue_index do
    undefine queue[q];
    queue[q].valid := false;
  endfor;
  undefine candidate;
  candidate.valid := false;
  for k: repair_id do
    undefine repairs[k];
    repairs[k].phase := P_IDLE;
  endfor;
  for b: bank_t do
    for r: row_t do
      for w: way_t do
        served[b][r][w] := false;
      endfor;
    endfor;
  endfor;
  for p: pipe_t do
    undefine lookup_input[p];
    lookup_input[p].valid := false;
  endfor;
  undefine update_input;
  update_input.valid := false;
  accepted_lookups := 0;
  retired_lookups := 0;
  accepted_updates := 0;
  visible_updates := 0;
  point := 0;
  since_forced := FORCE_SPACING;
  for p: pipe_t do
    last_hold[p] := HELD_CYCLES;
    earlier_hold[p] := HELD_CYCLES;
  endfor;
  flips_left := FLIPS;
  for r: row_t do
    flipped[r] := false;
  endfor;
  held_clean := false;
  grace := 0;
  undefine grace_way;
  rebuild_slots := 0;
  blind_slots := 0;
  clean_seen := false;
  clean_value := false;
  due_wait := 0;
  early_valid := false;
  undefine early_index;
endstartstate;


-- Environment

ruleset p: pipe_t; x: bank_t; r: row_t do
  rule "lookup offered"
    !lookup_input[p].valid
    & accepted_lookups + (lookup_input[1 - p].valid ? 1 : 0) < LOOKUPS
  ==>
  begin
    lookup_input[p].valid := true;
    lookup_input[p].bank := x;
    lookup_input[p].row := r;
  endrule;
endruleset;

ruleset op: op_t; x: bank_t; r: row_t; w: way_t; d: way_t do
  rule "update offered"
    !update_input.valid & accepted_updates < UPDATES
    & (op = OP_MOVE ? d != w : d = w) & (CLEARS = 1 | op != OP_CLEAR)
  ==>
  begin
    update_input.valid := true;
    update_input.op := op;
    update_input.bank := x;
    update_input.row := r;
    update_input.way := w;
    update_input.dest := d;
  endrule;
endruleset;

-- Only the data bit is flipped. A flipped check bit leaves the data right and takes the
-- same replay paths, and any use of a bad entry already fails an assertion. A second flip
-- goes into another row. Two faults that meet in one column, even one after the other, can
-- leave a replay nothing good to read, and the block answers that case with an error.
ruleset x: bank_t; r: row_t; w: way_t do
  rule "bit flip in a data bank"
    flips_left > 0 & !flipped[r]
  ==>
  begin
    flips_left := flips_left - 1;
    if FLIPS > 1 then flipped[r] := true; endif;
    data_bank[x][r][w].data := 1 - data_bank[x][r][w].data;
    served[x][r][w] := false;
  endrule;
endruleset;

ruleset r: row_t; w: way_t do
  rule "bit flip in the parity bank"
    flips_left > 0 & !flipped[r]
  ==>
  begin
    flips_left := flips_left - 1;
    if FLIPS > 1 then flipped[r] := true; endif;
    parity_bank[r][w].data := 1 - parity_bank[r][w].data;
  endrule;
endruleset;

rule "clock"
begin
  for i: lookup_id do
    switch lookups[i].phase
    case L_WAITING, L_FLIGHT, L_FLAGGED, L_QUEUED, L_REPLAY, L_READY:
      assert lookups[i].latency < LATENCY_LIMIT "lookup latency bound";
      lookups[i].latency := lookups[i].latency + 1;
    else
    endswitch;
  endfor;

  advance_repairs();
  compare_lookups();
  advance_replays();
  advance_updates();
  advance_lookups();
  retire();
  accept();
  schedule();

  -- once everything has drained, every word that a replay or join served is repaired
  if quiet() then
    for x: bank_t do
      for r: row_t do
        for w: way_t do
          assert !served[x][r][w] | good(data_bank[x][r][w]) "served word left without its repair";
        endfor;
      endfor;
    endfor;
  endif;
endrule;


-- Properties

-- Without a bad entry in a column, the parity bank is the XOR of the data banks there.
invariant "parity bank matches the data banks"
  forall r: row_t do forall w: way_t do
    column_consistent(r, w)
  endforall endforall;

invariant "at most one bad entry in a column"
  forall r: row_t do forall w: way_t do
    column_bad(r, w) <= 1
  endforall endforall;
