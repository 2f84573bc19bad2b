-- bank_group scheduler, one clock rule per cycle, at the smallest size where requests collide

const
  -- size, scaled down from 8 banks, 256 rows, 4 ways and a 4-entry buffer
  BANKS: 2;
  ROWS: 2;
  WAYS: 2;
  BUFFER_ENTRIES: 2;

  -- forced slots, scaled down from 16 cycles and 5 slots
  FORCE_WAIT: 2;
  FORCE_SPACING: 3;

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
  flips_left: 0..FLIPS;
  flipped: array [row_t] of boolean;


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
  way := readback_way(lookups[i].bad);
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
    way := readback_way(lookups[i].bad);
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
end;

-- A lookup replay loads the held row at c+3, and the row it replaces becomes the previous row.
procedure load_replay(j: replay_id);
begin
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
            undefine repairs[k].age;
          else
            undefine repairs[k];
            repairs[k].phase := P_IDLE;
          endif;
        else
          undefine repairs[k];
          repairs[k].phase := P_IDLE;
        endif;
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
        if exists w: way_t do lookups[i].bad[w] endexists then
          lookups[i].phase := L_FLAGGED;
          undefine lookups[i].age;
        else
          undefine lookups[i].bad;
          if FLIPS > 1 then
            undefine lookups[i].pipe;
          endif;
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
  if FLIPS = 1 then
    undefine lookups[i].pipe;
  endif;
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
procedure choose_service(spent: boolean; var service: boolean; var kind: kind_t; var owner: lookup_id;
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
begin
  need_a := false;
  need_b := false;
  join_a := false;
  join_b := false;
  rides_a := false;
  rides_b := false;
  -- With one flip the pipe of a need does not matter, and it is not kept.
  for i: lookup_id do
    if lookups[i].phase = L_FLAGGED then
      assert FLIPS > 1 | !need_a "two needs with one flip";
      if FLIPS = 1 then
        need_a := true;
        a := i;
      elsif lookups[i].pipe = 0 then
        need_a := true;
        a := i;
      else
        need_b := true;
        b := i;
      endif;
    endif;
  endfor;
  if need_a then
    join_a := lookup_joins(held, a);
    rides_a := join_a & covered(a);
  endif;
  if need_b then
    join_b := lookup_joins(held, b);
    rides_b := join_b & covered(b);
  endif;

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
  elsif spent then
    -- a waiting lookup held for two slots takes this slot
    cover "need queued for a lookup held twice" FLIPS = 1 | need_a | need_b;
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
    serve(owner, false);
  elsif need_a | need_b then
    service := true;
    if need_a then owner := a; else owner := b; endif;
    if lookup_joins(held, owner) then
      kind := K_JOIN;
    else
      kind := need_kind(owner);
    endif;
    serve(owner, false);
  endif;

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

procedure schedule();
var
  bank_busy: array [bank_t] of boolean;
  parity_busy: boolean;
  forced: boolean;
  forced_bank: bank_t;
  first: lookup_id;
  second: lookup_id;
  has_first: boolean;
  has_second: boolean;
  issue_first: boolean;
  issue_second: boolean;
  done: boolean;
  service: boolean;
  kind: kind_t;
  owner: lookup_id;
  from_previous: boolean;
  records: boolean;
  stolen: boolean;
  spent: boolean;
  unknown: boolean;
  asking: boolean;
  slot: replay_id;
begin
  for b: bank_t do bank_busy[b] := false; endfor;
  parity_busy := false;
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

  spent := (has_first & lookups[first].stalls = STALL_BUDGET)
         | (has_second & lookups[second].stalls = STALL_BUDGET);
  choose_service(spent, service, kind, owner, from_previous);

  -- lookups issued in the last two slots, whose flags are not known yet
  unknown := exists i: lookup_id do lookups[i].phase = L_FLIGHT & lookups[i].age < 3 endexists;

  -- repair records, one cycle behind their slot
  record_candidate();
  if service then
    if kind = K_JOIN then
      if from_previous then
        records := PREVIOUS_RULE = 1;
      else
        records := held.kind = K_REBUILD;
      endif;
    else
      records := kind = K_REBUILD;
    endif;
    if records then
      candidate.valid := true;
      candidate.bank := lookups[owner].bank;
      candidate.row := lookups[owner].row;
      candidate.way := readback_way(lookups[owner].bad);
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

  stolen := service & kind != K_JOIN;
  if !service then
    for i: update_id do
      if !stolen & !spent & updates[i].phase = U_ASKING & !(STALL_RULE = 3 & unknown) then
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
      endif;
    endfor;
  endif;

  if stolen then
    -- replay slot, every bank
    issue_first := false;
    issue_second := false;
  elsif service then
    -- join slot, lookups only, and pipe 1 waits if it needs a rebuild
    cover "join slot with a lookup" has_first | has_second;
    issue_first := has_first;
    issue_second := has_second & !(has_first & lookups[second].bank = lookups[first].bank);
    if issue_first then
      issue_lookup(first, false);
    endif;
    if issue_second then
      issue_lookup(second, false);
    endif;
  else
    -- forced slot, oldest first, one slot later while a lookup has been held twice
    forced := false;
    if since_forced = FORCE_SPACING & !spent & !((STALL_RULE = 2 | STALL_RULE = 3) & unknown) then
      for i: update_id do
        if !forced & data_ready(i) & updates[i].phase = U_PENDING & updates[i].wait >= FORCE_WAIT
           & !(STALL_RULE = 4 & flags_pending(updates[i].bank)) then
          forced := true;
          forced_bank := updates[i].bank;
          issue_write(i);
        endif;
      endfor;
      for i: update_id do
        if !forced & updates[i].phase = U_WAITING & updates[i].wait >= FORCE_WAIT & can_read(i)
           & !(STALL_RULE = 4 & flags_pending(updates[i].bank)) then
          forced := true;
          forced_bank := updates[i].bank;
          grant_read(i);
        endif;
      endfor;
    endif;
    cover "forced slot held back by the spacing"
      UPDATES = 1 | since_forced < FORCE_SPACING
      & exists i: update_id do
          (updates[i].phase = U_PENDING | updates[i].phase = U_WAITING) & updates[i].wait >= FORCE_WAIT
        endexists;
    if forced then
      cover "forced slot with a lookup held" has_first | has_second;
      cover "forced slot after a replay stall" (has_first & lookups[first].stalls > 0)
                                            | (has_second & lookups[second].stalls > 0);
      since_forced := 0;
      bank_busy[forced_bank] := true;
      parity_busy := true;
    endif;

    -- lookups
    issue_first := has_first & !(forced & lookups[first].bank = forced_bank);
    issue_second := has_second & !forced;
    if issue_first then
      bank_busy[lookups[first].bank] := true;
      issue_lookup(first, false);
    endif;
    if issue_second then
      if issue_first & lookups[second].bank = lookups[first].bank then
        for b: bank_t do
          if b != lookups[first].bank then bank_busy[b] := true; endif;
        endfor;
        parity_busy := true;
        issue_lookup(second, true);
      else
        bank_busy[lookups[second].bank] := true;
        issue_lookup(second, false);
      endif;
    endif;

    -- pending write, else update read, when its bank and the parity bank are free and
    -- no update replay waits, which keeps the write bus
    asking := exists i: update_id do updates[i].phase = U_ASKING endexists;
    if !forced & !parity_busy & !asking then
      done := false;
      for i: update_id do
        if !done & updates[i].phase = U_PENDING & !bank_busy[updates[i].bank] then
          done := true;
          bank_busy[updates[i].bank] := true;
          parity_busy := true;
          issue_write(i);
        endif;
      endfor;
      for i: update_id do
        if !done & updates[i].phase = U_WAITING & !bank_busy[updates[i].bank] & can_read(i) then
          done := true;
          bank_busy[updates[i].bank] := true;
          parity_busy := true;
          grant_read(i);
        endif;
      endfor;
    endif;

    -- one repair write, data bank only
    done := asking;
    for k: repair_id do
      if !done & repairs[k].phase = P_READY then
        if !bank_busy[repairs[k].bank] then
          done := true;
          bank_busy[repairs[k].bank] := true;
          repairs[k].phase := P_FLIGHT;
          repairs[k].age := 0;
        endif;
      endif;
    endfor;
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
  flips_left := FLIPS;
  for r: row_t do
    flipped[r] := false;
  endfor;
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
