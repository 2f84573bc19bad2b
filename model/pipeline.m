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
  REPLAYS: 2;

  -- requests in one run
  LOOKUPS: 3;
  UPDATES: 2;
  FLIPS: 1;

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
  entry_count: 0..UPDATES*WAYS;
  column_count: 0..(BANKS+1)*ROWS*WAYS;

  entry_t: record
    data: bit_t;
    check: bit_t;
  end;
  row_entries: array [way_t] of entry_t;
  way_set: array [way_t] of boolean;
  bucket_t: array [way_t] of bit_t;

  lookup_phase: enum { L_IDLE, L_WAITING, L_FLIGHT, L_REPLAY, L_READY, L_DONE };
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
    replay: replay_id;
  end;

  op_t: enum { OP_INSERT, OP_CLEAR, OP_MOVE };
  update_phase: enum { U_IDLE, U_WAITING, U_READING, U_REPLAY, U_PENDING, U_WRITING, U_DONE };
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

  replay_t: record
    busy: boolean;
    bank: bank_t;
    row: row_t;
    rebuild: boolean;
    bad: way_set;
    repair: boolean;
    age: age_t;
    data: row_entries;
  end;

  held_t: record
    valid: boolean;
    bank: bank_t;
    row: row_t;
    rewritten: boolean;
    data: row_entries;
  end;

  repair_phase: enum { P_IDLE, P_WAITING, P_FLIGHT };
  repair_t: record
    phase: repair_phase;
    bank: bank_t;
    row: row_t;
    mask: way_set;
    data: row_entries;
    age: age_t;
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
  held: held_t;
  repair: repair_t;
  lookup_input: array [pipe_t] of lookup_input_t;
  update_input: update_input_t;
  accepted_lookups: lookup_count;
  retired_lookups: lookup_count;
  accepted_updates: update_count;
  visible_updates: update_count;
  point: update_count;
  since_forced: 0..FORCE_SPACING;
  flips_left: 0..FLIPS;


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

function bad_entries(): column_count;
var n: column_count;
begin
  n := 0;
  for r: row_t do
    for w: way_t do
      if !good(parity_bank[r][w]) then n := n + 1; endif;
      for b: bank_t do
        if !good(data_bank[b][r][w]) then n := n + 1; endif;
      endfor;
    endfor;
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
    case U_READING, U_REPLAY, U_PENDING:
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


-- Replays

procedure start_replay(x: bank_t; r: row_t; rebuild: boolean; bad: way_set; var slot: replay_id);
var placed: boolean;
begin
  placed := false;
  for j: replay_id do
    if !placed & !replays[j].busy then
      placed := true;
      slot := j;
      replays[j].busy := true;
      replays[j].bank := x;
      replays[j].row := r;
      replays[j].rebuild := rebuild;
      replays[j].bad := bad;
      replays[j].repair := rebuild;
      replays[j].age := 0;
    endif;
  endfor;
  assert placed "replay table full";
  cover "two replays in flight" forall k: replay_id do replays[k].busy endforall;
end;

procedure find_replay(x: bank_t; r: row_t; var found: boolean; var slot: replay_id);
begin
  found := false;
  for j: replay_id do
    if !found & replays[j].busy then
      if replays[j].bank = x & replays[j].row = r then
        found := true;
        slot := j;
      endif;
    endif;
  endfor;
end;

function replay_issued_now(): boolean;
begin
  for j: replay_id do
    if replays[j].busy & replays[j].age = 0 then
      return true;
    endif;
  endfor;
  return false;
end;

-- flagged access: join the held row or an issued replay of the same bank and row, else ask for one
procedure flag_access(x: bank_t; r: row_t; rebuild: boolean; bad: way_set;
                      var joined_held: boolean; var slot: replay_id);
var found: boolean;
begin
  joined_held := false;
  if held.valid & held.bank = x & held.row = r then
    joined_held := true;
    cover "join of the held row" true;
    cover "join of a held row whose bucket was written since" WAYS = 1 | held.rewritten;
  else
    find_replay(x, r, found, slot);
    cover "join of an issued replay" found;
    if !found then
      assert !replay_issued_now() "two replays asked for in one slot";
      start_replay(x, r, rebuild, bad, slot);
    endif;
  endif;
end;

procedure take_update_old(i: update_id; data: row_entries);
begin
  for w: way_t do
    if updates[i].bad[w] then
      updates[i].old[w] := data[w];
    endif;
  endfor;
  undefine updates[i].bad;
  updates[i].phase := U_PENDING;
  updates[i].wait := 0;
  visible_updates := visible_updates + 1;
end;

-- Only the flagged ways are taken from a replay row. The other ways were good when read, and
-- the row may be older than this read, because a write to another way of the bucket can land
-- between the replay read and a later join.
procedure take_lookup_data(i: lookup_id; data: row_entries);
begin
  for w: way_t do
    if lookups[i].bad[w] then
      lookups[i].read[w] := data[w];
    endif;
  endfor;
  lookups[i].phase := L_READY;
  undefine lookups[i].bad;
  undefine lookups[i].replay;
end;

procedure read_replay(j: replay_id);
begin
  for w: way_t do
    if replays[j].rebuild then
      replays[j].data[w] := rebuild_entry(replays[j].bank, replays[j].row, w);
    else
      replays[j].data[w] := data_bank[replays[j].bank][replays[j].row][w];
    endif;
  endfor;
end;

procedure finish_replay(j: replay_id);
begin
  held.valid := true;
  held.bank := replays[j].bank;
  held.row := replays[j].row;
  held.rewritten := false;
  held.data := replays[j].data;
  for w: way_t do
    assert good(held.data[w]) "replay read a bad entry";
  endfor;

  for i: lookup_id do
    if lookups[i].phase = L_REPLAY then
      if lookups[i].replay = j then
        take_lookup_data(i, held.data);
      endif;
    endif;
  endfor;
  for i: update_id do
    if updates[i].phase = U_REPLAY then
      if updates[i].replay = j then
        take_update_old(i, held.data);
      endif;
    endif;
  endfor;

  if replays[j].repair then
    assert repair.phase != P_FLIGHT "repair write still in flight";
    repair.phase := P_WAITING;
    repair.bank := replays[j].bank;
    repair.row := replays[j].row;
    repair.mask := replays[j].bad;
    repair.data := held.data;
    undefine repair.age;
  endif;

  undefine replays[j];
  replays[j].busy := false;
end;


-- Stages after the slot is issued

procedure advance_replays();
begin
  for j: replay_id do
    if replays[j].busy then
      replays[j].age := replays[j].age + 1;
      if replays[j].age = 2 then
        read_replay(j);
      elsif (replays[j].rebuild & replays[j].age = 5) | (!replays[j].rebuild & replays[j].age = 4) then
        finish_replay(j);
      endif;
    endif;
  endfor;
end;

procedure advance_repair();
begin
  if repair.phase = P_FLIGHT then
    repair.age := repair.age + 1;
    if repair.age = 2 then
      for w: way_t do
        if repair.mask[w] then
          cover "repair write lands" true;
          data_bank[repair.bank][repair.row][w] := repair.data[w];
        endif;
      endfor;
      undefine repair;
      repair.phase := P_IDLE;
    endif;
  endif;
end;

procedure advance_updates();
var
  bad: way_set;
  flagged: boolean;
  joined: boolean;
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
        if flagged then
          updates[i].phase := U_REPLAY;
          updates[i].bad := bad;
          cover "update read replayed as a rebuild" true;
          undefine updates[i].age;
          flag_access(updates[i].bank, updates[i].row, true, bad, joined, updates[i].replay);
          if joined then
            take_update_old(i, held.data);
          endif;
        else
          updates[i].phase := U_PENDING;
          undefine updates[i].age;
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

procedure flag_lookup(i: lookup_id);
var joined: boolean;
begin
  if exists w: way_t do lookups[i].bad[w] endexists then
    lookups[i].phase := L_REPLAY;
    undefine lookups[i].age;
    flag_access(lookups[i].bank, lookups[i].row, !lookups[i].rebuilt, lookups[i].bad,
                joined, lookups[i].replay);
    undefine lookups[i].rebuilt;
    if joined then
      take_lookup_data(i, held.data);
    endif;
  else
    undefine lookups[i].bad;
  endif;
end;

procedure advance_lookups();
begin
  for i: lookup_id do
    if lookups[i].phase = L_FLIGHT then
      lookups[i].age := lookups[i].age + 1;
      if lookups[i].age = 2 then
        access_lookup(i);
      elsif lookups[i].age = 3 then
        flag_lookup(i);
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
         updates[i].phase != U_WAITING & updates[i].phase != U_READING & updates[i].phase != U_REPLAY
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
  undefine lookups[i].pipe;
end;

procedure issue_write(i: update_id);
begin
  updates[i].phase := U_WRITING;
  updates[i].age := 0;
  undefine updates[i].wait;

  -- replay rows read before this write are stale in the written ways
  for j: replay_id do
    if replays[j].busy then
      if replays[j].bank = updates[i].bank & replays[j].row = updates[i].row then
        cover "write cancels the repair of an issued replay" replays[j].repair;
        replays[j].repair := false;
      endif;
    endif;
  endfor;
  if held.valid then
    if held.bank = updates[i].bank & held.row = updates[i].row then
      held.rewritten := true;
    endif;
  endif;
  if repair.phase = P_WAITING & repair.bank = updates[i].bank & repair.row = updates[i].row then
    cover "write cancels a waiting repair" true;
    undefine repair;
    repair.phase := P_IDLE;
  endif;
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
    exists u: update_id do
      u != i & (updates[u].phase = U_PENDING | updates[u].phase = U_READING | updates[u].phase = U_REPLAY)
      & updates[u].row = updates[i].row & updates[u].bank != updates[i].bank
    endexists;
  return !row_locked(updates[i].row)
       & buffer_used() + write_count(i) <= BUFFER_ENTRIES;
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

  if replay_issued_now() then
    -- replay slot, every bank
    for b: bank_t do bank_busy[b] := true; endfor;
    parity_busy := true;
    issue_first := false;
    issue_second := false;
  else
    -- forced slot, oldest first
    forced := false;
    if since_forced = FORCE_SPACING then
      for i: update_id do
        if !forced & data_ready(i) & updates[i].phase = U_PENDING & updates[i].wait >= FORCE_WAIT then
          forced := true;
          forced_bank := updates[i].bank;
          issue_write(i);
        endif;
      endfor;
      for i: update_id do
        if !forced & updates[i].phase = U_WAITING & updates[i].wait >= FORCE_WAIT & can_read(i) then
          forced := true;
          forced_bank := updates[i].bank;
          grant_read(i);
        endif;
      endfor;
    endif;
    cover "forced slot held back by the spacing"
      since_forced < FORCE_SPACING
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

    -- pending write, else update read, when its bank and the parity bank are free
    if !forced & !parity_busy then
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

    -- repair write, data bank only
    if repair.phase = P_WAITING then
      if !bank_busy[repair.bank] then
        bank_busy[repair.bank] := true;
        repair.phase := P_FLIGHT;
        repair.age := 0;
      endif;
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

  -- wait counters
  for i: update_id do
    if updates[i].phase = U_WAITING | updates[i].phase = U_PENDING then
      assert updates[i].wait < WAIT_LIMIT "update waited past its bound";
      updates[i].wait := updates[i].wait + 1;
    endif;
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
  undefine repair;
  repair.phase := P_IDLE;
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
    & (op = OP_MOVE ? d != w : d = w)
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
-- same replay paths, and any use of a bad entry already fails an assertion.
ruleset x: bank_t; r: row_t; w: way_t do
  rule "bit flip in a data bank"
    flips_left > 0
  ==>
  begin
    flips_left := flips_left - 1;
    data_bank[x][r][w].data := 1 - data_bank[x][r][w].data;
  endrule;
endruleset;

ruleset r: row_t; w: way_t do
  rule "bit flip in the parity bank"
    flips_left > 0
  ==>
  begin
    flips_left := flips_left - 1;
    parity_bank[r][w].data := 1 - parity_bank[r][w].data;
  endrule;
endruleset;

rule "clock"
begin
  for i: lookup_id do
    switch lookups[i].phase
    case L_WAITING, L_FLIGHT, L_REPLAY, L_READY:
      assert lookups[i].latency < LATENCY_LIMIT "lookup latency bound";
      lookups[i].latency := lookups[i].latency + 1;
    else
    endswitch;
  endfor;

  advance_repair();
  advance_replays();
  advance_updates();
  advance_lookups();
  retire();
  accept();
  schedule();
endrule;


-- Properties

-- Without a bad entry in a column, the parity bank is the XOR of the data banks there.
invariant "parity bank matches the data banks"
  forall r: row_t do forall w: way_t do
    column_consistent(r, w)
  endforall endforall;

invariant "at most one bad entry"
  bad_entries() <= 1;
