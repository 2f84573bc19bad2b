-- final revision: the scheduler's slots with the background scrubber as lowest-priority requester

const
  -- size, scaled down from 8 banks, 256 rows and 4 ways
  BANKS: 2;
  ROWS: 2;
  WAYS: 1;
  REPLAYS: 2;

  -- requests in one run
  LOOKUPS: 2;
  UPDATES: 1;
  FLIPS: 1;
  FILLER_SLOTS: 2;
  RESETS: 1;

  -- checked bounds
  LATENCY_LIMIT: 12;
  WAIT_LIMIT: 16;
  SCRUB_LIMIT: 30;

  -- A parity word's repair record is cancelled by an update write to any bank at its row
  -- and way, because every update write also writes that parity word (CE-4).
  PARITY_CANCEL_ANY_BANK: true;

type
  bank_t: scalarset(BANKS);
  row_t: 0..ROWS-1;
  way_t: scalarset(WAYS);
  pipe_t: 0..1;
  bit_t: 0..1;
  age_t: 0..7;
  lookup_id: 0..LOOKUPS-1;
  lookup_count: 0..LOOKUPS;
  update_id: 0..UPDATES-1;
  update_count: 0..UPDATES;
  replay_id: 0..REPLAYS-1;
  scrub_read_id: 0..2;

  entry_t: record
    data: bit_t;
    check: bit_t;
  end;
  row_entries: array [way_t] of entry_t;
  way_set: array [way_t] of boolean;
  bucket_t: array [way_t] of bit_t;
  bank_set: array [bank_t] of boolean;
  bank_ways: array [bank_t] of way_set;

  lookup_phase: enum { L_IDLE, L_WAITING, L_FLIGHT, L_REPLAY, L_READY, L_DONE };
  lookup_t: record
    phase: lookup_phase;
    pipe: pipe_t;
    bank: bank_t;
    row: row_t;
    rebuilt: boolean;
    age: age_t;
    latency: 0..LATENCY_LIMIT;
    low: update_count;
    read: row_entries;
    bad: way_set;
    replay: replay_id;
  end;

  update_phase: enum { U_IDLE, U_WAITING, U_READING, U_REPLAY, U_PENDING, U_WRITING, U_DONE };
  update_t: record
    phase: update_phase;
    value: bit_t;
    bank: bank_t;
    row: row_t;
    way: way_t;
    age: age_t;
    wait: 0..WAIT_LIMIT;
    replay: replay_id;
    bad_data: boolean;
    bad_parity: boolean;
    old: entry_t;
    parity: entry_t;
  end;

  replay_t: record
    busy: boolean;
    bank: bank_t;
    row: row_t;
    rebuild: boolean;
    age: age_t;
    repair: way_set;
    data: row_entries;
    parity: row_entries;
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

  core_t: record
    data_bank: array [bank_t] of array [row_t] of row_entries;
    parity_bank: array [row_t] of row_entries;
    truth: array [bank_t] of array [row_t] of bucket_t;
    lookups: array [lookup_id] of lookup_t;
    updates: array [update_id] of update_t;
    replays: array [replay_id] of replay_t;
    repair: repair_t;
    accepted_lookups: lookup_count;
    retired_lookups: lookup_count;
    accepted_updates: update_count;
    visible_updates: update_count;
    point: update_count;
  end;

  -- what the base command of one slot holds
  slot_t: record
    bank: bank_set;
    parity: boolean;
    write_bus: boolean;
    replay: boolean;
    issued: array [lookup_id] of 0..2;
    update_read: boolean;
    update_write: boolean;
    write_bank: bank_t;
    write_row: row_t;
    write_way: way_t;
    repair_write: boolean;
    repair_bank: bank_t;
    repair_row: row_t;
    repair_mask: way_set;
  end;

  word_t: record
    parity: boolean;
    bank: bank_t;
    way: way_t;
  end;

  scrub_read_t: record
    busy: boolean;
    age: age_t;
    banks: bank_set;
    parity: boolean;
    start: boolean;
    last: boolean;
  end;

  scrub_phase: enum { S_PASS, S_REPAIR_READ, S_RECORD };
  record_phase: enum { R_IDLE, R_READING, R_READY, R_FLIGHT };
  scrub_record_t: record
    phase: record_phase;
    target: word_t;
    row: row_t;
    age: age_t;
    cancelled: boolean;
    data: entry_t;
  end;

  scrubber_t: record
    row: row_t;
    phase: scrub_phase;
    start: boolean;
    banks_read: bank_set;
    parity_read: boolean;
    complete: boolean;
    changed: boolean;
    flipped: boolean;
    failed: bank_ways;
    failed_parity: way_set;
    tried: bank_ways;
    tried_parity: way_set;
    target: word_t;
    requested: boolean;
    reads: array [scrub_read_id] of scrub_read_t;
    syndrome: row_entries;
    idle: 0..SCRUB_LIMIT;
  end;

  lookup_input_t: record
    valid: boolean;
    bank: bank_t;
    row: row_t;
  end;

  update_input_t: record
    valid: boolean;
    value: bit_t;
    bank: bank_t;
    row: row_t;
    way: way_t;
  end;

var
  core: core_t;
  shadow: core_t;
  shadow_live: boolean;
  scrub: scrubber_t;
  repair_record: scrub_record_t;
  lookup_input: array [pipe_t] of lookup_input_t;
  update_input: update_input_t;
  lookups_left: 0..LOOKUPS;
  updates_left: 0..UPDATES;
  flips_left: 0..FLIPS;
  filler_left: 0..FILLER_SLOTS;
  resets_left: 0..RESETS;


-- Entry arithmetic

function good(e: entry_t): boolean;
begin
  return e.data = e.check;
end;

function zero(e: entry_t): boolean;
begin
  return e.data = 0 & e.check = 0;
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

function rebuild_entry(c: core_t; x: bank_t; r: row_t; w: way_t): entry_t;
var e: entry_t;
begin
  e := c.parity_bank[r][w];
  for b: bank_t do
    if b != x then
      e := xor_entry(e, c.data_bank[b][r][w]);
    endif;
  endfor;
  return e;
end;

function rebuild_good(c: core_t; x: bank_t; r: row_t; w: way_t): boolean;
begin
  if !good(c.parity_bank[r][w]) then
    return false;
  endif;
  for b: bank_t do
    if b != x & !good(c.data_bank[b][r][w]) then
      return false;
    endif;
  endfor;
  return true;
end;

function data_parity(c: core_t; r: row_t; w: way_t): entry_t;
var e: entry_t;
begin
  e := clean(0);
  for b: bank_t do
    e := xor_entry(e, c.data_bank[b][r][w]);
  endfor;
  return e;
end;

function true_parity(c: core_t; r: row_t; w: way_t): bit_t;
var v: bit_t;
begin
  v := 0;
  for b: bank_t do
    v := xor_bit(v, c.truth[b][r][w]);
  endfor;
  return v;
end;

function row_syndrome(c: core_t; r: row_t; w: way_t): entry_t;
begin
  return xor_entry(data_parity(c, r, w), c.parity_bank[r][w]);
end;


-- Reference table

function reference(c: core_t; k: update_count; x: bank_t; r: row_t): bucket_t;
var t: bucket_t;
begin
  for w: way_t do t[w] := 0; endfor;
  for i: update_id do
    if i < k & c.updates[i].bank = x & c.updates[i].row = r then
      t[c.updates[i].way] := c.updates[i].value;
    endif;
  endfor;
  return t;
end;

procedure check_result(var c: core_t; i: lookup_id);
var
  found: boolean;
  value: bucket_t;
begin
  for w: way_t do
    assert good(c.lookups[i].read[w]) "result carries a bad entry";
    value[w] := c.lookups[i].read[w].data;
  endfor;
  found := false;
  for k: update_count do
    if !found & k >= c.point & k >= c.lookups[i].low & k <= c.visible_updates then
      if reference(c, k, c.lookups[i].bank, c.lookups[i].row) = value then
        found := true;
        c.point := k;
      endif;
    endif;
  endfor;
  assert found "lookup result matches no consistent table";
end;


-- Base core

procedure clear_core(var c: core_t);
begin
  for b: bank_t do
    for r: row_t do
      for w: way_t do
        c.data_bank[b][r][w] := clean(0);
        c.truth[b][r][w] := 0;
      endfor;
    endfor;
  endfor;
  for r: row_t do
    for w: way_t do
      c.parity_bank[r][w] := clean(0);
    endfor;
  endfor;
  for i: lookup_id do
    undefine c.lookups[i];
    c.lookups[i].phase := L_IDLE;
  endfor;
  for i: update_id do
    undefine c.updates[i];
    c.updates[i].phase := U_IDLE;
  endfor;
  for j: replay_id do
    undefine c.replays[j];
    c.replays[j].busy := false;
  endfor;
  undefine c.repair;
  c.repair.phase := P_IDLE;
  c.accepted_lookups := 0;
  c.retired_lookups := 0;
  c.accepted_updates := 0;
  c.visible_updates := 0;
  c.point := 0;
end;

function row_locked(c: core_t; r: row_t): boolean;
begin
  for i: update_id do
    switch c.updates[i].phase
    case U_READING, U_REPLAY, U_PENDING:
      if c.updates[i].row = r then
        return true;
      endif;
    else
    endswitch;
  endfor;
  return false;
end;

function data_ready(c: core_t; i: update_id): boolean;
begin
  return c.updates[i].phase = U_PENDING | (c.updates[i].phase = U_WRITING & c.updates[i].age < 2);
end;

function core_idle(c: core_t): boolean;
begin
  return forall i: lookup_id do c.lookups[i].phase = L_IDLE | c.lookups[i].phase = L_DONE endforall
       & forall i: update_id do c.updates[i].phase = U_IDLE | c.updates[i].phase = U_DONE endforall
       & forall j: replay_id do !c.replays[j].busy endforall
       & c.repair.phase = P_IDLE;
end;

function replay_issued_now(c: core_t): boolean;
begin
  return exists j: replay_id do c.replays[j].busy & c.replays[j].age = 0 endexists;
end;

-- flagged access: join an issued replay of the same bank, row and kind, else take a new one
procedure flag_access(var c: core_t; x: bank_t; r: row_t; rebuild: boolean; repair: way_set;
                      var slot: replay_id);
var found: boolean;
begin
  found := false;
  for j: replay_id do
    if !found & c.replays[j].busy then
      if c.replays[j].bank = x & c.replays[j].row = r & c.replays[j].rebuild = rebuild then
        found := true;
        slot := j;
        for w: way_t do
          if repair[w] then c.replays[j].repair[w] := true; endif;
        endfor;
      endif;
    endif;
  endfor;
  if !found then
    assert !replay_issued_now(c) "two replays asked for in one slot";
    for j: replay_id do
      if !found & !c.replays[j].busy then
        found := true;
        slot := j;
        c.replays[j].busy := true;
        c.replays[j].bank := x;
        c.replays[j].row := r;
        c.replays[j].rebuild := rebuild;
        c.replays[j].repair := repair;
        c.replays[j].age := 0;
      endif;
    endfor;
    assert found "replay table full";
  endif;
end;

procedure finish_replay(var c: core_t; j: replay_id);
begin
  for i: lookup_id do
    if c.lookups[i].phase = L_REPLAY then
      if c.lookups[i].replay = j then
        for w: way_t do
          if c.lookups[i].bad[w] then
            c.lookups[i].read[w] := c.replays[j].data[w];
          endif;
        endfor;
        c.lookups[i].phase := L_READY;
        undefine c.lookups[i].bad;
        undefine c.lookups[i].replay;
      endif;
    endif;
  endfor;

  for i: update_id do
    if c.updates[i].phase = U_REPLAY then
      if c.updates[i].replay = j then
        if c.updates[i].bad_data then
          c.updates[i].old := c.replays[j].data[c.updates[i].way];
        endif;
        if c.updates[i].bad_parity then
          c.updates[i].parity := c.replays[j].parity[c.updates[i].way];
        endif;
        c.updates[i].phase := U_PENDING;
        undefine c.updates[i].replay;
        undefine c.updates[i].bad_data;
        undefine c.updates[i].bad_parity;
        c.updates[i].wait := 0;
        c.visible_updates := c.visible_updates + 1;
      endif;
    endif;
  endfor;

  -- a newer repair replaces a waiting one
  if c.replays[j].rebuild & exists w: way_t do c.replays[j].repair[w] endexists then
    if c.repair.phase != P_FLIGHT then
      c.repair.phase := P_WAITING;
      c.repair.bank := c.replays[j].bank;
      c.repair.row := c.replays[j].row;
      c.repair.mask := c.replays[j].repair;
      c.repair.data := c.replays[j].data;
      undefine c.repair.age;
    endif;
  endif;

  undefine c.replays[j];
  c.replays[j].busy := false;
end;

procedure advance_core(var c: core_t);
var
  flagged: boolean;
  forwarded: boolean;
  mask: way_set;
begin
  -- lookup repair write
  if c.repair.phase = P_FLIGHT then
    c.repair.age := c.repair.age + 1;
    if c.repair.age = 2 then
      for w: way_t do
        if c.repair.mask[w] then
          assert c.repair.data[w].data = c.truth[c.repair.bank][c.repair.row][w]
            & good(c.repair.data[w]) "lookup repair writes a stale entry";
          c.data_bank[c.repair.bank][c.repair.row][w] := c.repair.data[w];
        endif;
      endfor;
      undefine c.repair;
      c.repair.phase := P_IDLE;
    endif;
  endif;

  -- replays
  for j: replay_id do
    if c.replays[j].busy then
      c.replays[j].age := c.replays[j].age + 1;
      if c.replays[j].age = 2 then
        for w: way_t do
          if c.replays[j].rebuild then
            c.replays[j].data[w] := rebuild_entry(c, c.replays[j].bank, c.replays[j].row, w);
          else
            c.replays[j].data[w] := c.data_bank[c.replays[j].bank][c.replays[j].row][w];
          endif;
          c.replays[j].parity[w] := data_parity(c, c.replays[j].row, w);
        endfor;
      elsif (c.replays[j].rebuild & c.replays[j].age = 5) | (!c.replays[j].rebuild & c.replays[j].age = 4) then
        finish_replay(c, j);
      endif;
    endif;
  endfor;

  -- updates
  for i: update_id do
    alias u: c.updates[i] do
    switch u.phase
    case U_READING:
      u.age := u.age + 1;
      if u.age = 2 then
        u.old := c.data_bank[u.bank][u.row][u.way];
        u.parity := c.parity_bank[u.row][u.way];
      elsif u.age = 3 then
        undefine u.age;
        if !good(u.old) | !good(u.parity) then
          u.phase := U_REPLAY;
          u.bad_data := !good(u.old);
          u.bad_parity := !good(u.parity);
          for w: way_t do mask[w] := u.bad_data & w = u.way; endfor;
          flag_access(c, u.bank, u.row, true, mask, u.replay);
        else
          u.phase := U_PENDING;
          u.wait := 0;
          c.visible_updates := c.visible_updates + 1;
        endif;
      endif;
    case U_WRITING:
      u.age := u.age + 1;
      if u.age = 2 then
        c.data_bank[u.bank][u.row][u.way] := clean(u.value);
        c.parity_bank[u.row][u.way] := xor_entry(xor_entry(u.parity, u.old), clean(u.value));
        c.truth[u.bank][u.row][u.way] := u.value;
        u.phase := U_DONE;
        undefine u.age;
        undefine u.wait;
        undefine u.old;
        undefine u.parity;
      endif;
    else
    endswitch;
    endalias;
  endfor;

  -- lookups
  for i: lookup_id do
    alias l: c.lookups[i] do
    if l.phase = L_FLIGHT then
      l.age := l.age + 1;
      if l.age = 2 then
        for w: way_t do
          forwarded := false;
          for u: update_id do
            if data_ready(c, u) & c.updates[u].bank = l.bank & c.updates[u].row = l.row & c.updates[u].way = w then
              forwarded := true;
              l.read[w] := clean(c.updates[u].value);
            endif;
          endfor;
          if forwarded then
            l.bad[w] := false;
          elsif l.rebuilt then
            l.read[w] := rebuild_entry(c, l.bank, l.row, w);
            l.bad[w] := !rebuild_good(c, l.bank, l.row, w);
          else
            l.read[w] := c.data_bank[l.bank][l.row][w];
            l.bad[w] := !good(l.read[w]);
          endif;
        endfor;
      elsif l.age = 3 then
        flagged := exists w: way_t do l.bad[w] endexists;
        if flagged then
          l.phase := L_REPLAY;
          undefine l.age;
          for w: way_t do mask[w] := !l.rebuilt & l.bad[w]; endfor;
          flag_access(c, l.bank, l.row, !l.rebuilt, mask, l.replay);
          undefine l.rebuilt;
        else
          undefine l.bad;
        endif;
      elsif (l.age = 4 & !l.rebuilt) | l.age = 5 then
        l.phase := L_READY;
        undefine l.age;
        undefine l.rebuilt;
      endif;
    endif;
    endalias;
  endfor;
end;

procedure retire(var c: core_t);
var going: boolean;
begin
  going := true;
  for i: lookup_id do
    if going & i = c.retired_lookups then
      if c.lookups[i].phase = L_READY then
        check_result(c, i);
        undefine c.lookups[i];
        c.lookups[i].phase := L_DONE;
        c.retired_lookups := c.retired_lookups + 1;
      else
        going := false;
      endif;
    endif;
  endfor;
end;

function lookup_free(c: core_t; p: pipe_t): boolean;
begin
  return c.accepted_lookups < LOOKUPS
       & forall i: lookup_id do !(c.lookups[i].phase = L_WAITING & c.lookups[i].pipe = p) endforall;
end;

function update_free(c: core_t): boolean;
begin
  return c.accepted_updates < UPDATES
       & forall i: update_id do c.updates[i].phase = U_IDLE | c.updates[i].phase = U_DONE endforall;
end;

procedure accept_lookup(var c: core_t; p: pipe_t);
begin
  alias l: c.lookups[c.accepted_lookups] do
    l.phase := L_WAITING;
    l.pipe := p;
    l.bank := lookup_input[p].bank;
    l.row := lookup_input[p].row;
    l.latency := 0;
    l.low := c.visible_updates;
  endalias;
  c.accepted_lookups := c.accepted_lookups + 1;
end;

procedure accept_update(var c: core_t);
begin
  alias u: c.updates[c.accepted_updates] do
    u.phase := U_WAITING;
    u.value := update_input.value;
    u.bank := update_input.bank;
    u.row := update_input.row;
    u.way := update_input.way;
    u.wait := 0;
  endalias;
  c.accepted_updates := c.accepted_updates + 1;
end;

procedure issue_write(var c: core_t; i: update_id; var s: slot_t);
begin
  alias u: c.updates[i] do
    u.phase := U_WRITING;
    u.age := 0;
    undefine u.wait;
    s.update_write := true;
    s.write_bank := u.bank;
    s.write_row := u.row;
    s.write_way := u.way;

    -- replays read before this write are stale in the written way
    for j: replay_id do
      if c.replays[j].busy then
        if c.replays[j].bank = u.bank & c.replays[j].row = u.row then
          c.replays[j].repair[u.way] := false;
        endif;
      endif;
    endfor;
    if c.repair.phase = P_WAITING & c.repair.bank = u.bank & c.repair.row = u.row then
      c.repair.mask[u.way] := false;
      if forall w: way_t do !c.repair.mask[w] endforall then
        undefine c.repair;
        c.repair.phase := P_IDLE;
      endif;
    endif;
  endalias;
end;

-- Priority, from the highest: replay, lookups, pending write, update read, lookup repair.
-- The scrubber is not seen here, so the shadow core runs the same procedure without it.
procedure schedule(var c: core_t; var s: slot_t; filler: boolean);
var
  first: lookup_id;
  second: lookup_id;
  has_first: boolean;
  has_second: boolean;
  done: boolean;
begin
  for b: bank_t do s.bank[b] := false; endfor;
  s.parity := false;
  s.write_bus := false;
  s.replay := false;
  for i: lookup_id do s.issued[i] := 0; endfor;
  s.update_read := false;
  s.update_write := false;
  s.repair_write := false;
  undefine s.write_bank;
  undefine s.write_row;
  undefine s.write_way;
  undefine s.repair_bank;
  undefine s.repair_row;
  undefine s.repair_mask;

  has_first := false;
  has_second := false;
  for i: lookup_id do
    if c.lookups[i].phase = L_WAITING then
      if c.lookups[i].pipe = 0 then
        has_first := true;
        first := i;
      else
        has_second := true;
        second := i;
      endif;
    endif;
  endfor;

  -- replay slot, or a slot of untracked lookups that rebuild, takes every bank
  if replay_issued_now(c) | (filler & !has_first & !has_second) then
    for b: bank_t do s.bank[b] := true; endfor;
    s.parity := true;
    s.replay := replay_issued_now(c);
    return;
  endif;

  -- lookups, pipe 1 rebuilt when pipe 0 reads its bank at another row
  if has_first then
    s.bank[c.lookups[first].bank] := true;
    c.lookups[first].phase := L_FLIGHT;
    c.lookups[first].rebuilt := false;
    c.lookups[first].age := 0;
    s.issued[first] := 1;
  endif;
  if has_second then
    alias l: c.lookups[second] do
    if has_first & l.bank = c.lookups[first].bank & l.row != c.lookups[first].row then
      for b: bank_t do
        if b != l.bank then s.bank[b] := true; endif;
      endfor;
      s.parity := true;
      l.rebuilt := true;
      s.issued[second] := 2;
    else
      s.bank[l.bank] := true;
      l.rebuilt := false;
      s.issued[second] := 1;
    endif;
    l.phase := L_FLIGHT;
    l.age := 0;
    endalias;
  endif;
  if has_first then undefine c.lookups[first].pipe; endif;
  if has_second then undefine c.lookups[second].pipe; endif;

  -- pending write, else update read, when its bank and the parity bank are free
  done := s.parity;
  for i: update_id do
    if !done & c.updates[i].phase = U_PENDING & !s.bank[c.updates[i].bank] then
      done := true;
      s.bank[c.updates[i].bank] := true;
      s.parity := true;
      s.write_bus := true;
      issue_write(c, i, s);
    endif;
  endfor;
  for i: update_id do
    if !done & c.updates[i].phase = U_WAITING & !s.bank[c.updates[i].bank]
       & !row_locked(c, c.updates[i].row) then
      done := true;
      s.bank[c.updates[i].bank] := true;
      s.parity := true;
      s.write_bus := true;
      s.update_read := true;
      c.updates[i].phase := U_READING;
      c.updates[i].age := 0;
      undefine c.updates[i].wait;
    endif;
  endfor;

  -- lookup repair, data bank only
  if c.repair.phase = P_WAITING & !s.bank[c.repair.bank] then
    s.bank[c.repair.bank] := true;
    s.write_bus := true;
    s.repair_write := true;
    s.repair_bank := c.repair.bank;
    s.repair_row := c.repair.row;
    s.repair_mask := c.repair.mask;
    c.repair.phase := P_FLIGHT;
    c.repair.age := 0;
  endif;
end;

procedure count_waits(var c: core_t);
begin
  for i: lookup_id do
    switch c.lookups[i].phase
    case L_WAITING, L_FLIGHT, L_REPLAY, L_READY:
      assert c.lookups[i].latency < LATENCY_LIMIT "lookup latency bound";
      c.lookups[i].latency := c.lookups[i].latency + 1;
    else
    endswitch;
  endfor;
  for i: update_id do
    if c.updates[i].phase = U_WAITING | c.updates[i].phase = U_PENDING then
      assert c.updates[i].wait < WAIT_LIMIT "update waited past its bound";
      c.updates[i].wait := c.updates[i].wait + 1;
    endif;
  endfor;
end;


-- Scrubber

function word_failed(w: word_t): boolean;
begin
  if w.parity then
    return scrub.failed_parity[w.way];
  else
    return scrub.failed[w.bank][w.way];
  endif;
end;

procedure new_pass();
begin
  for b: bank_t do scrub.banks_read[b] := false; endfor;
  scrub.parity_read := false;
  scrub.start := true;
  scrub.complete := false;
  scrub.changed := false;
  scrub.flipped := false;
  scrub.phase := S_PASS;
  undefine scrub.target;
  for k: scrub_read_id do
    if scrub.reads[k].busy then scrub.reads[k].last := false; endif;
  endfor;
end;

procedure clear_scrubber();
begin
  undefine scrub;
  scrub.row := 0;
  for b: bank_t do
    for w: way_t do
      scrub.tried[b][w] := false;
      scrub.failed[b][w] := false;
    endfor;
  endfor;
  for w: way_t do
    scrub.tried_parity[w] := false;
    scrub.failed_parity[w] := false;
  endfor;
  for k: scrub_read_id do
    undefine scrub.reads[k];
    scrub.reads[k].busy := false;
  endfor;
  scrub.requested := false;
  scrub.idle := 0;
  new_pass();
  undefine repair_record;
  repair_record.phase := R_IDLE;
end;

-- One failed word at a way that is not yet tried is repaired, lowest way first, the parity
-- bank last. Ways and banks are scalarsets, so this is sound only while at most one word fails.
procedure choose_repair(var found: boolean);
var count: 0..BANKS+1;
begin
  found := false;
  for w: way_t do
    count := 0;
    for b: bank_t do
      if scrub.failed[b][w] then count := count + 1; endif;
    endfor;
    if scrub.failed_parity[w] then count := count + 1; endif;
    if !found & count = 1 then
      for b: bank_t do
        if scrub.failed[b][w] & !scrub.tried[b][w] then
          found := true;
          scrub.target.parity := false;
          scrub.target.bank := b;
          scrub.target.way := w;
        endif;
      endfor;
      if scrub.failed_parity[w] & !scrub.tried_parity[w] then
        found := true;
        scrub.target.parity := true;
        undefine scrub.target.bank;
        scrub.target.way := w;
      endif;
    endif;
  endfor;
end;

procedure decide();
var repair: boolean;
begin
  choose_repair(repair);
  if repair then
    if scrub.changed then
      cover "pass discarded by a write before the repair read" true;
      new_pass();
    else
      scrub.phase := S_REPAIR_READ;
    endif;
  else
    -- the row counts in SCRUB_ROWS here
    assert scrub.complete "row counted without a whole pass";
    cover "row scrubbed after a repair"
      exists b: bank_t do exists w: way_t do scrub.tried[b][w] endexists endexists
      | exists w: way_t do scrub.tried_parity[w] endexists;
    scrub.row := (scrub.row + 1) % ROWS;
    for b: bank_t do
      for w: way_t do scrub.tried[b][w] := false; endfor;
    endfor;
    for w: way_t do scrub.tried_parity[w] := false; endfor;
    scrub.idle := 0;
    new_pass();
  endif;
end;

procedure sample_scrub_read(k: scrub_read_id);
var e: entry_t;
begin
  alias q: scrub.reads[k] do
  for w: way_t do
    if q.start then
      e := clean(0);
    else
      e := scrub.syndrome[w];
    endif;
    for b: bank_t do
      if q.banks[b] then
        e := xor_entry(e, core.data_bank[b][scrub.row][w]);
        scrub.failed[b][w] := !good(core.data_bank[b][scrub.row][w]);
      endif;
    endfor;
    if q.parity then
      e := xor_entry(e, core.parity_bank[scrub.row][w]);
      scrub.failed_parity[w] := !good(core.parity_bank[scrub.row][w]);
    endif;
    scrub.syndrome[w] := e;
  endfor;

  -- a standing pass holds the row's syndrome
  if q.last & !scrub.flipped then
    for w: way_t do
      assert scrub.syndrome[w] = row_syndrome(core, scrub.row, w) "standing pass syndrome is not the row's";
    endfor;
  endif;
  endalias;
end;

procedure advance_scrubber();
begin
  for k: scrub_read_id do
    alias q: scrub.reads[k] do
    if q.busy then
      q.age := q.age + 1;
      if q.age = 2 then
        sample_scrub_read(k);
      elsif q.age = 5 then
        if q.last then
          decide();
        endif;
        undefine q;
        q.busy := false;
      endif;
    endif;
    endalias;
  endfor;

  switch repair_record.phase
  case R_READING:
    repair_record.age := repair_record.age + 1;
    if repair_record.age = 2 then
      if repair_record.target.parity then
        repair_record.data := xor_entry(scrub.syndrome[repair_record.target.way], core.parity_bank[repair_record.row][repair_record.target.way]);
      else
        repair_record.data := xor_entry(scrub.syndrome[repair_record.target.way],
                                 core.data_bank[repair_record.target.bank][repair_record.row][repair_record.target.way]);
      endif;
    elsif repair_record.age = 5 then
      if repair_record.cancelled | !good(repair_record.data) then
        undefine repair_record;
        repair_record.phase := R_IDLE;
        new_pass();
      else
        repair_record.phase := R_READY;
        undefine repair_record.age;
      endif;
    endif;
  case R_FLIGHT:
    repair_record.age := repair_record.age + 1;
    if repair_record.age = 2 then
      alias t: repair_record.target do
      if t.parity then
        assert repair_record.data.data = true_parity(core, repair_record.row, t.way) & good(repair_record.data)
          "scrubber repair writes a stale parity word";
        core.parity_bank[repair_record.row][t.way] := repair_record.data;
        cover "parity word repaired" true;
      else
        assert repair_record.data.data = core.truth[t.bank][repair_record.row][t.way] & good(repair_record.data)
          "scrubber repair writes a stale data word";
        core.data_bank[t.bank][repair_record.row][t.way] := repair_record.data;
        cover "data word repaired" true;
      endif;
      endalias;
      undefine repair_record;
      repair_record.phase := R_IDLE;
    endif;
  else
  endswitch;
end;

-- a write issued in this slot to the scrubber's row
procedure note_write(b: bank_t; r: row_t; w: way_t; update: boolean);
begin
  if r = scrub.row then
    switch scrub.phase
    case S_PASS:
      if scrub.complete then
        scrub.changed := true;
      elsif exists x: bank_t do scrub.banks_read[x] endexists | scrub.parity_read then
        cover "pass discarded by an update write" update;
        cover "pass discarded by a lookup repair" !update;
        new_pass();
      endif;
    case S_REPAIR_READ:
      new_pass();
    else
    endswitch;
  endif;

  if (repair_record.phase = R_READING | repair_record.phase = R_READY) & r = repair_record.row & w = repair_record.target.way then
    if repair_record.target.parity then
      if update & PARITY_CANCEL_ANY_BANK then
        repair_record.cancelled := true;
      endif;
    elsif repair_record.target.bank = b then
      cover "scrubber repair cancelled by an update write" update;
      cover "scrubber repair cancelled by a lookup repair" !update;
      repair_record.cancelled := true;
    endif;
  endif;
  if repair_record.phase = R_READY & repair_record.cancelled then
    undefine repair_record;
    repair_record.phase := R_IDLE;
    new_pass();
  endif;
end;

-- The scrubber fills what the base command of the slot leaves idle and asks in at most
-- every other slot.
procedure schedule_scrubber(var s: slot_t);
var
  asked: boolean;
  got: boolean;
begin
  asked := false;
  if !scrub.requested then
    if repair_record.phase = R_READY then
      asked := true;
      alias t: repair_record.target do
      if !s.write_bus & (t.parity ? !s.parity : !s.bank[t.bank]) then
        if t.parity then s.parity := true; else s.bank[t.bank] := true; endif;
        s.write_bus := true;
        repair_record.phase := R_FLIGHT;
        repair_record.age := 0;
        new_pass();
        -- SCRUB_REPAIRS counts here. The shadow core has no repaired word from now on.
        undefine shadow;
        shadow_live := false;
      endif;
      endalias;
    elsif scrub.phase = S_REPAIR_READ then
      if !row_locked(core, scrub.row) then
        asked := true;
        cover "repair read dropped for a lookup replay" s.replay;
        alias t: scrub.target do
        if !s.parity & (t.parity | !s.bank[t.bank]) then
          s.parity := true;
          if !t.parity then s.bank[t.bank] := true; endif;
          if t.parity then
            scrub.tried_parity[t.way] := true;
          else
            scrub.tried[t.bank][t.way] := true;
          endif;
          scrub.phase := S_RECORD;
          repair_record.phase := R_READING;
          repair_record.target := t;
          repair_record.row := scrub.row;
          repair_record.age := 0;
          repair_record.cancelled := false;
        endif;
        endalias;
      else
        cover "repair read held by the row interlock" true;
      endif;
    elsif scrub.phase = S_PASS & !scrub.complete then
      asked := true;
      cover "pass read dropped for a lookup replay" s.replay;
      if !s.parity & (!scrub.parity_read | exists b: bank_t do !scrub.banks_read[b] & !s.bank[b] endexists) then
        got := false;
        for k: scrub_read_id do
          if !got & !scrub.reads[k].busy then
            got := true;
            alias q: scrub.reads[k] do
            q.busy := true;
            q.age := 0;
            q.start := scrub.start;
            for b: bank_t do
              q.banks[b] := !scrub.banks_read[b] & !s.bank[b];
              if q.banks[b] then
                scrub.banks_read[b] := true;
                s.bank[b] := true;
              endif;
            endfor;
            q.parity := !scrub.parity_read;
            scrub.parity_read := true;
            s.parity := true;
            scrub.start := false;
            scrub.complete := forall b: bank_t do scrub.banks_read[b] endforall;
            q.last := scrub.complete;
            cover "scrub read beside a lookup" exists i: lookup_id do s.issued[i] = 1 endexists;
            cover "pass over two slots" q.last & !q.start;
            endalias;
          endif;
        endfor;
        assert got "scrub read tags full";
      endif;
    endif;
  endif;
  scrub.requested := asked;
end;

procedure compare_slots(a: slot_t; b: slot_t);
begin
  for i: lookup_id do
    assert a.issued[i] = b.issued[i] "scrubber changed a lookup's slot";
  endfor;
  assert a.replay = b.replay & a.update_read = b.update_read & a.update_write = b.update_write
    & a.repair_write = b.repair_write "scrubber changed an update's or a repair's slot";
end;

procedure core_reset();
begin
  clear_core(core);
  shadow := core;
  shadow_live := true;
  clear_scrubber();
end;


startstate "reset"
  core_reset();
  for p: pipe_t do
    undefine lookup_input[p];
    lookup_input[p].valid := false;
  endfor;
  undefine update_input;
  update_input.valid := false;
  lookups_left := LOOKUPS;
  updates_left := UPDATES;
  flips_left := FLIPS;
  filler_left := FILLER_SLOTS;
  resets_left := RESETS;
endstartstate;


-- Environment

ruleset p: pipe_t; x: bank_t; r: row_t do
  rule "lookup offered"
    !lookup_input[p].valid & lookups_left > 0
  ==>
  begin
    lookups_left := lookups_left - 1;
    lookup_input[p].valid := true;
    lookup_input[p].bank := x;
    lookup_input[p].row := r;
  endrule;
endruleset;

-- Only inserts are offered. On a cleared table a clear writes the value already stored.
ruleset x: bank_t; r: row_t; w: way_t do
  rule "update offered"
    !update_input.valid & updates_left > 0
  ==>
  begin
    updates_left := updates_left - 1;
    update_input.valid := true;
    update_input.value := 1;
    update_input.bank := x;
    update_input.row := r;
    update_input.way := w;
  endrule;
endruleset;

ruleset x: bank_t; r: row_t; w: way_t do
  rule "bit flip in a data bank"
    flips_left > 0
  ==>
  begin
    flips_left := flips_left - 1;
    core.data_bank[x][r][w].data := 1 - core.data_bank[x][r][w].data;
    if shadow_live then
      shadow.data_bank[x][r][w].data := 1 - shadow.data_bank[x][r][w].data;
    endif;
    if r = scrub.row then scrub.flipped := true; endif;
  endrule;
endruleset;

ruleset r: row_t; w: way_t do
  rule "bit flip in the parity bank"
    flips_left > 0
  ==>
  begin
    flips_left := flips_left - 1;
    core.parity_bank[r][w].data := 1 - core.parity_bank[r][w].data;
    if shadow_live then
      shadow.parity_bank[r][w].data := 1 - shadow.parity_bank[r][w].data;
    endif;
    if r = scrub.row then scrub.flipped := true; endif;
  endrule;
endruleset;

-- In-flight work is dropped whole and the table clear empties every row.
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  cover "reset during a pass" exists b: bank_t do scrub.banks_read[b] endexists;
  cover "reset with a repair recorded" repair_record.phase != R_IDLE;
  core_reset();
endrule;

ruleset filler: boolean do
  rule "clock"
    !filler | filler_left > 0
  ==>
  var
    slot: slot_t;
    shadow_slot: slot_t;
    quiet: boolean;
  begin
    quiet := core_idle(core) & !filler & !lookup_input[0].valid & !lookup_input[1].valid & !update_input.valid;

    count_waits(core);
    advance_core(core);
    advance_scrubber();
    retire(core);
    if shadow_live then
      count_waits(shadow);
      advance_core(shadow);
      retire(shadow);
      assert shadow.retired_lookups = core.retired_lookups "scrubber changed a lookup's result edge";
    endif;

    -- ports, the same ready in both cores
    for p: pipe_t do
      if lookup_input[p].valid & lookup_free(core, p) then
        assert !shadow_live | lookup_free(shadow, p) "scrubber changed a lookup's ready";
        accept_lookup(core, p);
        if shadow_live then accept_lookup(shadow, p); endif;
        undefine lookup_input[p];
        lookup_input[p].valid := false;
      endif;
    endfor;
    if update_input.valid & update_free(core) then
      assert !shadow_live | update_free(shadow) "scrubber changed the update ready";
      accept_update(core);
      if shadow_live then accept_update(shadow); endif;
      undefine update_input;
      update_input.valid := false;
    endif;

    schedule(core, slot, filler);
    if filler & !exists i: lookup_id do slot.issued[i] != 0 endexists then
      filler_left := filler_left - 1;
    endif;
    if shadow_live then
      schedule(shadow, shadow_slot, filler);
      compare_slots(slot, shadow_slot);
    endif;

    -- writes of the base command reach the scrubber before its own request
    if slot.update_write then
      note_write(slot.write_bank, slot.write_row, slot.write_way, true);
    endif;
    if slot.repair_write then
      for w: way_t do
        if slot.repair_mask[w] then
          note_write(slot.repair_bank, slot.repair_row, w, false);
        endif;
      endfor;
    endif;
    schedule_scrubber(slot);

    -- progress on an idle core
    if quiet then
      assert scrub.idle < SCRUB_LIMIT "scrubber makes no progress on an idle core";
      scrub.idle := scrub.idle + 1;
    else
      scrub.idle := 0;
    endif;
  endrule;
endruleset;


-- Properties

invariant "every even data word holds its last written value"
  forall b: bank_t do forall r: row_t do forall w: way_t do
    !good(core.data_bank[b][r][w]) | core.data_bank[b][r][w].data = core.truth[b][r][w]
  endforall endforall endforall;

invariant "every even parity word is the XOR of the written values"
  forall r: row_t do forall w: way_t do
    !good(core.parity_bank[r][w]) | core.parity_bank[r][w].data = true_parity(core, r, w)
  endforall endforall;
