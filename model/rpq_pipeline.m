-- rpq pick and reinsertion pipeline, one rule firing per clock cycle, with rows in place of operations

const
  ROWS: 3;
  DEPTH: 3;
  ISSUE: 2;
  SLOTS: 2;
  WINDOW: 4;
  CAP: 5;
  LIMIT: 2;
  MARGIN: 2;
  DRAIN: 60;
  COMPARE: 3;

  -- new rows, rows marked again by choice and replayed-load misses in one run, and the scheduler's idle limit
  ISSUES: 4;
  REMARKS: 1;
  MISSES: 1;
  GAP: 1;
  FREE_ISSUE: 0;

  -- 1 models the space stall; 0 leaves it out and marks a new row only while a queue row is free, so that new
  -- issue meets replays in a queue this small
  SPACE: 1;

  -- the head row of the empty queue at the start, as after a wrap, so that three rows can place two adjacent
  -- rows in one bank
  FIRST_ROW: 0;

  -- 0 keeps the model's own requeue rule, 1 takes the RTL's. Under the RTL's rule the requeue bits are registered
  -- at the end of the rewrite cycle, so a row merging in that cycle relies on the entry compares, which see a
  -- rewritten row up to COMPARE cycles later. A far row takes no requeue bit and is eligible only as the
  -- registered head, which follows the rows a cycle late. A row written at the tail is eligible from the second
  -- cycle after its write. A poisoned head is held like any other, and a requeued head is exempt from its wait on
  -- producers and from the head link check but keeps its spacing.
  RTL_RULES: 0;

  -- 0 is the design, and 1 to 10 each switch on one wrong rule to show that the model finds it:
  -- 1 a replayed row marked again is written at the tail, 2 a consumer row is eligible while its linked producer
  -- waits, 3 a replay is announced two cycles ahead, 4 the space stall is one row short, 5 spacing is not applied,
  -- 6 a fill does not clear the rows written in its cycle, 7 a picked row stays picked when its producer row is
  -- marked again, 8 a buffer head leaves while its producer row is still being read or buffered, 9 a row picked
  -- in the rewrite cycle takes no requeue bit, 10 a requeued head keeps its wait bit and the head link check
  BUG: 0;

type
  row_t: 0..ROWS-1;
  bank_t: 0..1;
  slot_t: 0..SLOTS-1;
  issue_t: 0..ISSUE-1;
  offset_t: 1..ROWS-1;
  age_t: 0..CAP;
  entry_t: 0..DEPTH-1;
  stage_t: 1..7;
  dep_t: 0..1;
  phase_t: enum { free, waiting, fetch, shadow };
  kind_t: enum { empty, new_issue, replay };

  queue_row: record
    phase: phase_t;
    marks: array[issue_t] of boolean;
    mask: array[slot_t] of boolean;
    link: array[offset_t] of 0..WINDOW;
    far: boolean;
    tail_age: age_t;
    place_age: age_t;
    out_age: age_t;
    dep_row: array[dep_t] of 0..ROWS;
    dep_distance: array[dep_t] of 1..WINDOW;
    dep_pending: array[dep_t] of boolean;
    must_remark: boolean;
    needs: array[slot_t] of boolean;
  end;

  buffer_entry: record
    row: row_t;
    poison: array[slot_t] of boolean;
    requeue: boolean;
    held: boolean;
  end;

  bank_state: record
    reading: 0..ROWS;
    read_poison: array[slot_t] of boolean;
    read_requeue: boolean;
    fifo: array[entry_t] of buffer_entry;
    used: 0..DEPTH;
  end;

  stage_entry: record
    kind: kind_t;
    rows: array[dep_t] of 0..ROWS;
    entry_marked: array[dep_t] of boolean;
  end;

  world: record
    row: array[row_t] of queue_row;
    bank: array[bank_t] of bank_state;
    stage: array[stage_t] of stage_entry;
    head: row_t;
    count: 0..ROWS;
    input: boolean;
    announced: array[0..2] of boolean;
    run: 0..LIMIT;
    stall: boolean;
    stall_before: boolean;
    outstanding: array[slot_t] of boolean;
    memory: array[slot_t] of boolean;
    fill_reg: 0..SLOTS;
    issues: 0..ISSUES;
    idle: 0..GAP;
    remarks: 0..REMARKS;
    misses: 0..MISSES;
    decided: boolean;
    exit_marks: 0..ISSUE;
    exit_mask: 0..SLOTS;
    exit_dep: 0..ROWS;
    exit_first: 0..4;
    exit_second: 0..4;
    miss_reg: 0..SLOTS;
    miss_row: row_t;
    last_out: age_t;
    heads: array[0..1] of row_t;
  end;

var
  u: world;

-- queue geometry

function position(w: world; r: row_t): 0..ROWS-1;
begin
  return (r + ROWS - w.head) % ROWS;
end;

function linked_row(r: row_t; k: offset_t): row_t;
begin
  return (r + ROWS - k) % ROWS;
end;

function link_counts(w: world; r: row_t; k: offset_t): boolean;
begin
  if w.row[r].link[k] = 0 then
    return false;
  end;
  return position(w, linked_row(r, k)) < position(w, r);
end;

-- registered is true for the picks, which use the eligibility registered a cycle earlier

function eligible(w: world; r: row_t; registered: boolean): boolean;
begin
  if w.row[r].phase != waiting then
    return false;
  end;
  if RTL_RULES = 1 & (w.row[r].tail_age = 0 | (registered & w.row[r].tail_age = 1)) then
    return false;
  end;
  for s: slot_t do
    if w.row[r].mask[s] then
      return false;
    end;
  end;
  if BUG != 2 then
    for k: offset_t do
      if link_counts(w, r, k) & w.row[linked_row(r, k)].phase = waiting then
        return false;
      end;
    end;
  end;
  if w.row[r].far then
    if RTL_RULES = 1 then
      if registered then
        return r = w.heads[1];
      end;
      return r = w.heads[0];
    end;
    for q: row_t do
      if w.row[q].phase = waiting & position(w, q) < position(w, r) then
        return false;
      end;
    end;
  end;
  return true;
end;

function oldest_eligible(w: world; b: bank_t): 0..ROWS;
var best: 0..ROWS;
begin
  best := ROWS;
  for r: row_t do
    if r % 2 = b & eligible(w, r, true) then
      if best = ROWS then
        best := r;
      elsif position(w, r) < position(w, best) then
        best := r;
      end;
    end;
  end;
  return best;
end;

function room(w: world; b: bank_t): boolean;
begin
  if w.bank[b].reading != ROWS then
    return w.bank[b].used + 1 < DEPTH;
  end;
  return w.bank[b].used < DEPTH;
end;

function any_eligible(w: world): boolean;
begin
  return exists r: row_t do eligible(w, r, false) endexists;
end;

-- spacing: a row leaves no earlier than its linked producer's output plus their first distance

function spaced(w: world; r: row_t): boolean;
begin
  if BUG = 5 then
    return true;
  end;
  for k: offset_t do
    if link_counts(w, r, k) then
      if w.row[linked_row(r, k)].out_age < w.row[r].link[k] then
        return false;
      end;
    end;
  end;
  if RTL_RULES = 0 & w.row[r].far & w.last_out < WINDOW then
    return false;
  end;
  return true;
end;

-- a buffer head waits while a producer row is still being read or buffered, which can sit behind a younger row

function producer_in_flight(w: world; r: row_t): boolean;
begin
  if BUG = 8 then
    return false;
  end;
  for k: offset_t do
    if link_counts(w, r, k) & w.row[linked_row(r, k)].phase = fetch then
      return true;
    end;
  end;
  if w.row[r].far then
    for q: row_t do
      if q != r & w.row[q].phase = fetch & position(w, q) < position(w, r) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- the RTL lets a requeued head pass its wait and the head link check, and keeps its spacing

function exempt(w: world; b: bank_t): boolean;
begin
  return RTL_RULES = 1 & BUG != 10 & w.bank[b].fifo[0].requeue;
end;

-- a head that will be marked as it enters goes back to the queue, so the model's own rule lets nothing hold it

function ready(w: world; b: bank_t): boolean;
var r: row_t;
begin
  r := w.bank[b].fifo[0].row;
  if RTL_RULES = 1 then
    return spaced(w, r) & (!w.bank[b].fifo[0].held | exempt(w, b));
  end;
  if w.bank[b].fifo[0].requeue | exists s: slot_t do w.bank[b].fifo[0].poison[s] endexists then
    return true;
  end;
  return spaced(w, r) & !producer_in_flight(w, r);
end;

function links_to(w: world; r: row_t; p: row_t): boolean;
begin
  return exists k: offset_t do link_counts(w, r, k) & linked_row(r, k) = p endexists;
end;

function disjoint(w: world; a: row_t; b: row_t): boolean;
begin
  return forall i: issue_t do !(w.row[a].marks[i] & w.row[b].marks[i]) endforall;
end;

function requeued(w: world; r: row_t; rewritten: array[row_t] of boolean): boolean;
begin
  if RTL_RULES = 0 & w.row[r].far & exists p: row_t do rewritten[p] & position(w, p) < position(w, r) endexists then
    return true;
  end;
  return exists p: row_t do rewritten[p] & links_to(w, r, p) endexists;
end;

function new_rows_in_flight(w: world): 0..8;
var n: 0..8;
begin
  n := 0;
  if w.input then
    n := n + 1;
  end;
  for k: 1..6 do
    if w.stage[k].kind = new_issue then
      n := n + 1;
    end;
  end;
  return n;
end;

function may_issue(w: world): boolean;
begin
  return !w.stall_before & w.issues < ISSUES;
end;

-- one clock cycle

procedure clear_dependents(var w: world; p: row_t);
begin
  for r: row_t do
    for j: dep_t do
      if w.row[r].dep_row[j] = p then
        w.row[r].dep_row[j] := ROWS;
        undefine w.row[r].dep_distance[j];
        undefine w.row[r].dep_pending[j];
      end;
    end;
  end;
end;

procedure free_row(var w: world; r: row_t);
begin
  if w.row[r].out_age < WINDOW then
    error "a row was freed while a consumer may still need its spacing";
  end;

  clear_dependents(w, r);
  w.row[r].phase := free;
  undefine w.row[r].marks;
  undefine w.row[r].mask;
  undefine w.row[r].link;
  undefine w.row[r].far;
  undefine w.row[r].must_remark;
  undefine w.row[r].needs;
  for j: dep_t do
    w.row[r].dep_row[j] := ROWS;
    undefine w.row[r].dep_distance[j];
    undefine w.row[r].dep_pending[j];
  end;
end;

procedure remarked(var w: world; p: row_t);
begin
  -- consumers that went out after this replay read its wrong result and are marked in the shadow
  for r: row_t do
    for j: dep_t do
      if w.row[r].dep_row[j] = p then
        w.row[r].dep_pending[j] := true;
        if w.row[r].phase = shadow then
          w.row[r].must_remark := true;
        end;
      end;
    end;
  end;
end;

procedure allocate(var w: world; var r: row_t);
begin
  if w.count = ROWS then
    error "a marked row found no free queue row";
  end;
  r := (w.head + w.count) % ROWS;
  if w.row[r].phase != free then
    error "the tail row is still in use";
  end;
  w.count := w.count + 1;
end;

procedure write_new(var w: world; r: row_t; marks: 0..ISSUE; mask: 0..SLOTS; p: 0..ROWS);
var k: 0..ROWS-1;
begin
  w.row[r].phase := waiting;
  for i: issue_t do
    w.row[r].marks[i] := marks = i + 1;
  end;
  for s: slot_t do
    w.row[r].mask[s] := mask = s + 1;
    w.row[r].needs[s] := false;
  end;
  for k2: offset_t do
    w.row[r].link[k2] := 0;
  end;
  w.row[r].far := false;
  w.row[r].must_remark := false;
  w.row[r].tail_age := 0;
  for d: dep_t do
    w.row[r].dep_row[d] := ROWS;
  end;
  if p != ROWS then
    w.row[r].dep_row[0] := p;
    w.row[r].dep_pending[0] := w.row[p].phase = waiting | w.row[p].phase = fetch;
    if w.row[p].tail_age <= WINDOW then
      w.row[r].dep_distance[0] := w.row[p].tail_age;
      k := (r + ROWS - p) % ROWS;
      w.row[r].link[k] := w.row[p].tail_age;
    else
      w.row[r].dep_distance[0] := w.row[p].place_age;
      w.row[r].far := true;
    end;
  end;
end;

procedure advance_head(var w: world);
begin
  while w.count > 0 & w.row[w.head].phase = free do
    w.head := (w.head + 1) % ROWS;
    w.count := w.count - 1;
  end;
end;

procedure check_merge(var w: world; r: row_t; poisoned: boolean);
var p: 0..ROWS; marked: boolean;
begin
  marked := poisoned;
  if !marked then
    for j: dep_t do
      p := w.row[r].dep_row[j];
      if p != ROWS then
        if w.row[r].dep_pending[j] then
          error "a consumer row was reinserted before its producer row";
        end;
        if w.row[p].out_age < w.row[r].dep_distance[j] then
          error "a consumer row was reinserted closer to its producer than their first distance";
        end;
      end;
    end;
    for s: slot_t do
      if w.row[r].needs[s] then
        error "a consumer of a replayed load that missed again was reinserted before the fill";
      end;
    end;
  end;
end;

procedure merge_row(var w: world; b: bank_t; n: dep_t);
var r: row_t; marked: boolean; p: 0..ROWS;
begin
  r := w.bank[b].fifo[0].row;
  marked := w.bank[b].fifo[0].requeue;
  for s: slot_t do
    if w.bank[b].fifo[0].poison[s] then
      marked := true;
    end;
  end;

  -- entry compares against the left rows
  if RTL_RULES = 1 then
    for j: dep_t do
      p := w.row[r].dep_row[j];
      if p != ROWS then
        if w.row[p].place_age <= COMPARE then
          marked := true;
        end;
      end;
    end;
  end;

  check_merge(w, r, marked);
  w.stage[1].rows[n] := r;
  w.stage[1].entry_marked[n] := marked;

  -- producers released
  for q: row_t do
    for j: dep_t do
      if w.row[q].dep_row[j] = r then
        w.row[q].dep_pending[j] := false;
      end;
    end;
  end;

  -- wait bits in the other buffer count down to this pop
  for e: entry_t do
    if e < w.bank[1 - b].used then
      if links_to(w, w.bank[1 - b].fifo[e].row, r) then
        w.bank[1 - b].fifo[e].held := false;
      end;
    end;
  end;

  w.row[r].phase := shadow;
  w.row[r].out_age := 0;
  for e: entry_t do
    if e + 1 < w.bank[b].used then
      w.bank[b].fifo[e] := w.bank[b].fifo[e + 1];
    end;
  end;
  undefine w.bank[b].fifo[w.bank[b].used - 1];
  w.bank[b].used := w.bank[b].used - 1;
end;

procedure leave_replay(var w: world; row_in: row_t; choice: 0..4);
var keep: boolean; moved: queue_row; old: row_t; r: row_t;
begin
  r := row_in;
  if w.row[r].phase != shadow then
    error "a replayed row left the shadow but its queue row is not in flight";
  end;
  keep := choice != 0;
  if keep & BUG = 1 then
    moved := w.row[r];
    old := r;
    w.row[r].phase := free;
    allocate(w, r);
    w.row[r] := moved;
    w.row[old].phase := free;
    undefine w.row[old].marks;
    undefine w.row[old].mask;
    undefine w.row[old].link;
    undefine w.row[old].far;
    undefine w.row[old].must_remark;
    undefine w.row[old].needs;
    for j: dep_t do
      w.row[old].dep_row[j] := ROWS;
      undefine w.row[old].dep_distance[j];
      undefine w.row[old].dep_pending[j];
    end;
    for q: row_t do
      for j: dep_t do
        if w.row[q].dep_row[j] = old then
          w.row[q].dep_row[j] := r;
        end;
      end;
    end;
  end;
  if keep then
    w.row[r].phase := waiting;
    w.row[r].place_age := 0;
    for s: slot_t do
      w.row[r].mask[s] := ((choice - 1) / (1 << s)) % 2 = 1;
    end;
    w.row[r].must_remark := false;
    remarked(w, r);
  else
    free_row(w, r);
  end;
end;

procedure cycle(var w: world; issue: 0..1; fill: 0..SLOTS; miss: 0..SLOTS*ROWS;
                marks: 0..ISSUE; mask: 0..SLOTS; dep: 0..ROWS; first: 0..4; second: 0..4);
var
  written: array[row_t] of boolean;
  rewritten: array[row_t] of boolean;
  could_issue: boolean;
  pick: array[bank_t] of 0..ROWS;
  start: array[row_t] of phase_t;
  head_start: row_t;
  held: array[bank_t] of boolean;
  miss_slot: 0..SLOTS;
  older: bank_t;
  go_older: boolean;
  go_younger: boolean;
  h: array[bank_t] of row_t;
  r: row_t;
  s: slot_t;
  announce: boolean;
  work: boolean;
begin
  could_issue := may_issue(w);
  head_start := w.head;

  -- picks use the state at the start of the cycle
  for b: bank_t do
    pick[b] := ROWS;
    if room(w, b) then
      pick[b] := oldest_eligible(w, b);
    end;
  end;
  for q: row_t do
    start[q] := w.row[q].phase;
  end;

  -- left row 1: a new row is written at the tail, a replayed row is rewritten in place or freed
  for q: row_t do
    written[q] := false;
  end;
  if w.stage[7].kind = new_issue then
    if marks != 0 then
      allocate(w, r);
      write_new(w, r, marks, mask, dep);
      written[r] := true;
    end;
  elsif w.stage[7].kind = replay then
    for j: dep_t do
      if w.stage[7].rows[j] != ROWS then
        r := w.stage[7].rows[j];
        if j = 0 then
          leave_replay(w, r, first);
        else
          leave_replay(w, r, second);
        end;
        written[r] := w.row[r].phase = waiting;
      end;
    end;
    if BUG = 1 then
      for q: row_t do
        written[q] := w.row[q].phase = waiting & start[q] = free;
      end;
    end;
  end;
  -- a picked row whose producer row is marked again goes back to the queue through the shadow
  for q: row_t do
    rewritten[q] := written[q] & start[q] = shadow;
  end;
  if BUG != 7 then
    for b: bank_t do
      if w.bank[b].reading != ROWS then
        if requeued(w, w.bank[b].reading, rewritten) then
          w.bank[b].read_requeue := true;
        end;
      end;
      if RTL_RULES = 0 then
        for e: entry_t do
          if e < w.bank[b].used then
            if requeued(w, w.bank[b].fifo[e].row, rewritten) then
              w.bank[b].fifo[e].requeue := true;
            end;
          end;
        end;
      end;
    end;
  end;

  -- registered fill, including the rows written in its cycle, then registered misses, so a new miss on the
  -- filled slot keeps it
  if w.fill_reg > 0 then
    s := w.fill_reg - 1;
    w.outstanding[s] := false;
    for q: row_t do
      if (w.row[q].phase = waiting | w.row[q].phase = fetch) & (BUG != 6 | !written[q]) then
        w.row[q].mask[s] := false;
      end;
      if w.row[q].phase != free then
        w.row[q].needs[s] := false;
      end;
    end;
    for b: bank_t do
      if w.bank[b].reading != ROWS then
        w.bank[b].read_poison[s] := false;
      end;
      for e: entry_t do
        if e < w.bank[b].used then
          w.bank[b].fifo[e].poison[s] := false;
        end;
      end;
    end;
  end;
  for q: row_t do
    if written[q] & start[q] = free then
      for t: slot_t do
        if w.row[q].mask[t] & !w.outstanding[t] then
          w.outstanding[t] := true;
          w.memory[t] := true;
        end;
      end;
    end;
  end;

  -- a replayed load that misses again: waiting rows wait for the slot too, picked rows are poisoned
  miss_slot := 0;
  if w.miss_reg > 0 then
    s := w.miss_reg - 1;
    miss_slot := w.miss_reg;
    w.outstanding[s] := true;
    for q: row_t do
      if (start[q] = waiting & pick[0] != q & pick[1] != q) | written[q] then
        w.row[q].mask[s] := true;
      end;
    end;
    for b: bank_t do
      if w.bank[b].reading != ROWS then
        w.bank[b].read_poison[s] := true;
      end;
      for e: entry_t do
        if e < w.bank[b].used then
          w.bank[b].fifo[e].poison[s] := true;
        end;
      end;
    end;

    -- ghost: consumers of the replayed load wait for the fill, or are marked if they already went out
    for q: row_t do
      for j: dep_t do
        if w.row[q].phase != free & w.row[q].dep_row[j] = w.miss_row then
          w.row[q].needs[s] := true;
          if w.row[q].phase = shadow then
            w.row[q].must_remark := true;
          end;
        end;
      end;
    end;
  end;
  advance_head(w);

  -- merge: an announced cycle takes replays only, any other cycle passes the input register
  w.stage[1].kind := empty;
  w.stage[1].rows[0] := ROWS;
  w.stage[1].rows[1] := ROWS;
  w.stage[1].entry_marked[0] := false;
  w.stage[1].entry_marked[1] := false;
  if w.announced[0] then
    if w.input then
      error "a replay displaced new issue from the input register";
    end;
    go_older := false;
    go_younger := false;
    if w.bank[0].used > 0 & w.bank[1].used > 0 then
      h[0] := w.bank[0].fifo[0].row;
      h[1] := w.bank[1].fifo[0].row;
      if position(w, h[0]) < position(w, h[1]) then
        older := 0;
      else
        older := 1;
      end;
      -- the older head goes first, and the younger goes alone only while the older is held
      if ready(w, older) then
        go_older := true;
        go_younger := ready(w, 1 - older) & disjoint(w, h[0], h[1])
          & (!links_to(w, h[1 - older], h[older]) | exempt(w, 1 - older))
          & !w.row[h[0]].far & !w.row[h[1]].far;
      elsif ready(w, 1 - older)
        & (RTL_RULES = 0 | (!w.row[h[older]].far
          & (!links_to(w, h[1 - older], h[older]) | exempt(w, 1 - older)))) then
        older := 1 - older;
        go_older := true;
      end;
    elsif w.bank[0].used > 0 then
      older := 0;
      go_older := ready(w, 0);
    elsif w.bank[1].used > 0 then
      older := 1;
      go_older := ready(w, 1);
    end;
    if go_older then
      w.stage[1].kind := replay;
      merge_row(w, older, 0);
      if go_younger then
        merge_row(w, 1 - older, 1);
      end;
      if RTL_RULES = 0 then
        w.last_out := 0;
      end;
    end;
  elsif w.input then
    w.stage[1].kind := new_issue;
    w.input := false;
  end;

  -- the RTL registers the requeue bits at the end of the cycle, so a head merging in it takes none
  if RTL_RULES = 1 & BUG != 7 then
    for b: bank_t do
      for e: entry_t do
        if e < w.bank[b].used then
          if requeued(w, w.bank[b].fifo[e].row, rewritten) then
            w.bank[b].fifo[e].requeue := true;
          end;
        end;
      end;
    end;
  end;

  -- a read that lands waits for the linked producers already in the other buffer
  for b: bank_t do
    held[b] := false;
    if RTL_RULES = 1 & BUG != 8 & w.bank[b].reading != ROWS then
      for e: entry_t do
        if e < w.bank[1 - b].used then
          if links_to(w, w.bank[b].reading, w.bank[1 - b].fifo[e].row) then
            held[b] := true;
          end;
        end;
      end;
    end;
  end;

  -- reads land in the buffers, then this cycle's picks address the SRAMs
  for b: bank_t do
    if w.bank[b].reading != ROWS then
      if w.bank[b].used = DEPTH then
        error "a read found its buffer full";
      end;
      w.bank[b].fifo[w.bank[b].used].row := w.bank[b].reading;
      w.bank[b].fifo[w.bank[b].used].poison := w.bank[b].read_poison;
      w.bank[b].fifo[w.bank[b].used].requeue := w.bank[b].read_requeue;
      w.bank[b].fifo[w.bank[b].used].held := held[b];
      w.bank[b].used := w.bank[b].used + 1;
      w.bank[b].reading := ROWS;
      undefine w.bank[b].read_poison;
      undefine w.bank[b].read_requeue;
    end;
    if pick[b] != ROWS then
      r := pick[b];
      if w.row[r].phase != waiting then
        error "a picked row was not waiting";
      end;
      w.row[r].phase := fetch;
      w.bank[b].reading := r;
      for t: slot_t do
        w.bank[b].read_poison[t] := miss_slot = t + 1;
      end;
      w.bank[b].read_requeue := BUG != 7 & BUG != 9 & requeued(w, r, rewritten);
    end;
  end;

  -- announcement for the merge three cycles ahead, and the starvation limit
  work := any_eligible(w) | exists b: bank_t do w.bank[b].used > 0 | w.bank[b].reading != ROWS endexists;
  announce := work & w.run < LIMIT;
  if announce then
    w.run := w.run + 1;
  else
    w.run := 0;
  end;

  -- clock edge
  w.stall_before := w.stall;
  w.stall := announce;
  if SPACE = 1 then
    if BUG = 4 then
      if ROWS - w.count <= new_rows_in_flight(w) + MARGIN - 1 then
        w.stall := true;
      end;
    elsif ROWS - w.count <= new_rows_in_flight(w) + MARGIN then
      w.stall := true;
    end;
  end;
  if BUG = 3 then
    w.announced[0] := w.announced[1];
    w.announced[1] := announce;
    w.announced[2] := false;
  else
    w.announced[0] := w.announced[1];
    w.announced[1] := w.announced[2];
    w.announced[2] := announce;
  end;
  w.input := issue = 1;
  for k := 7 to 2 by -1 do
    w.stage[k] := w.stage[k - 1];
  end;
  undefine w.stage[1];
  w.stage[1].kind := empty;
  for q: row_t do
    if w.row[q].phase != free then
      if w.row[q].tail_age < CAP then
        w.row[q].tail_age := w.row[q].tail_age + 1;
      end;
      if w.row[q].place_age < CAP then
        w.row[q].place_age := w.row[q].place_age + 1;
      end;
    end;
    if w.row[q].out_age < CAP then
      w.row[q].out_age := w.row[q].out_age + 1;
    end;
    if w.row[q].tail_age > WINDOW then
      w.row[q].tail_age := CAP;
    end;
    if w.row[q].place_age > WINDOW then
      w.row[q].place_age := CAP;
    end;
    if w.row[q].out_age > WINDOW then
      w.row[q].out_age := CAP;
    end;
  end;
  if w.last_out < CAP then
    w.last_out := w.last_out + 1;
  end;
  if w.last_out >= WINDOW then
    w.last_out := CAP;
  end;

  -- the registered head, a cycle behind the rows
  if RTL_RULES = 1 then
    w.heads[1] := w.heads[0];
    w.heads[0] := head_start;
  end;

  -- port inputs of this cycle, registered for the next
  if fill > 0 then
    w.memory[fill - 1] := false;
  end;
  if issue = 0 & could_issue & FREE_ISSUE = 0 then
    if w.idle < GAP then
      w.idle := w.idle + 1;
    end;
  else
    w.idle := 0;
  end;
  w.fill_reg := fill;
  if issue = 1 then
    w.issues := w.issues + 1;
  end;
  if miss > 0 then
    w.misses := w.misses + 1;
    w.miss_reg := (miss - 1) % SLOTS + 1;
    w.miss_row := (miss - 1) / SLOTS;
    w.memory[w.miss_reg - 1] := true;
  else
    w.miss_reg := 0;
    undefine w.miss_row;
  end;
end;

-- environment of one cycle

function miss_ok(w: world; miss: 0..SLOTS*ROWS): boolean;
var r: row_t;
begin
  if miss = 0 then
    return true;
  end;
  r := (miss - 1) / SLOTS;
  -- a replayed load's result comes while its row is still in the shadow
  if w.misses = MISSES then
    return false;
  end;
  return exists k: 3..7 do
    w.stage[k].kind = replay & (w.stage[k].rows[0] = r | w.stage[k].rows[1] = r)
  endexists;
end;

-- a new row reads the row written most recently at the tail or rewritten most recently in place

function dep_ok(w: world; p: 0..ROWS): boolean;
begin
  if p = ROWS then
    return true;
  end;
  if w.row[p].phase = free then
    return false;
  end;
  if w.row[p].tail_age <= WINDOW then
    return forall q: row_t do w.row[q].phase = free | w.row[q].tail_age >= w.row[p].tail_age endforall;
  end;
  if w.row[p].place_age <= WINDOW then
    return forall q: row_t do w.row[q].phase = free | w.row[q].place_age >= w.row[p].place_age endforall;
  end;
  return false;
end;

function replay_choice_ok(w: world; n: dep_t; choice: 0..4): boolean;
var r: 0..ROWS;
begin
  r := w.stage[7].rows[n];
  if r = ROWS then
    return choice = 0;
  end;
  if choice = 0 then
    return !w.stage[7].entry_marked[n] & !w.row[r].must_remark;
  end;
  if !w.stage[7].entry_marked[n] & !w.row[r].must_remark & w.remarks = REMARKS then
    return false;
  end;
  -- a mask holds only slots still outstanding, and every slot that the row needs
  for s: slot_t do
    if ((choice - 1) / (1 << s)) % 2 = 1 & !w.outstanding[s] then
      return false;
    end;
    if w.row[r].needs[s] & w.outstanding[s] & ((choice - 1) / (1 << s)) % 2 = 0 then
      return false;
    end;
  end;
  return true;
end;

function voluntary(w: world; n: dep_t; choice: 0..4): 0..1;
begin
  if choice != 0 & w.stage[7].rows[n] != ROWS then
    if !w.stage[7].entry_marked[n] & !w.row[w.stage[7].rows[n]].must_remark then
      return 1;
    end;
  end;
  return 0;
end;

-- the scheduler leaves at most GAP cycles unused while it may issue

function inputs_ok(w: world; issue: 0..1; fill: 0..SLOTS; miss: 0..SLOTS*ROWS): boolean;
begin
  return (issue = 0 | may_issue(w))
    & (issue = 1 | FREE_ISSUE = 1 | w.idle < GAP | !may_issue(w))
    & (fill = 0 | w.memory[fill - 1])
    & miss_ok(w, miss);
end;

ruleset issue: 0..1; fill: 0..SLOTS; miss: 0..SLOTS*ROWS do
  rule "cycle"
    (u.stage[7].kind = empty | u.decided) & inputs_ok(u, issue, fill, miss)
  ==>
  begin
    if u.stage[7].kind = empty then
      cycle(u, issue, fill, miss, 0, 0, ROWS, 0, 0);
    else
      cycle(u, issue, fill, miss, u.exit_marks, u.exit_mask, u.exit_dep, u.exit_first, u.exit_second);
    end;
    u.decided := false;
    undefine u.exit_marks;
    undefine u.exit_mask;
    undefine u.exit_dep;
    undefine u.exit_first;
    undefine u.exit_second;
  end;
end;

-- a new row leaves the shadow with its marks, mask and producer, chosen here

ruleset marks: 0..ISSUE; mask: 0..SLOTS; dep: 0..ROWS do
  rule "new row leaves the shadow"
    u.stage[7].kind = new_issue & !u.decided
    & (marks != 0 | (mask = 0 & dep = ROWS))
    & (marks = 0 | SPACE = 1 | u.count < ROWS)
    & dep_ok(u, dep)
  ==>
  begin
    u.decided := true;
    u.exit_marks := marks;
    u.exit_mask := mask;
    u.exit_dep := dep;
    u.exit_first := 0;
    u.exit_second := 0;
  end;
end;

-- each replayed row leaving the shadow is freed or marked again with a mask

ruleset first: 0..4; second: 0..4 do
  rule "replayed rows leave the shadow"
    u.stage[7].kind = replay & !u.decided
    & replay_choice_ok(u, 0, first) & replay_choice_ok(u, 1, second)
    & u.remarks + voluntary(u, 0, first) + voluntary(u, 1, second) <= REMARKS
  ==>
  begin
    u.remarks := u.remarks + voluntary(u, 0, first) + voluntary(u, 1, second);
    u.decided := true;
    u.exit_marks := 0;
    u.exit_mask := 0;
    u.exit_dep := ROWS;
    u.exit_first := first;
    u.exit_second := second;
  end;
end;

startstate
begin
  for q: row_t do
    u.row[q].phase := free;
    u.row[q].tail_age := CAP;
    u.row[q].place_age := CAP;
    u.row[q].out_age := CAP;
    for j: dep_t do
      u.row[q].dep_row[j] := ROWS;
    end;
  end;
  for b: bank_t do
    u.bank[b].reading := ROWS;
    u.bank[b].used := 0;
  end;
  for k: stage_t do
    u.stage[k].kind := empty;
  end;
  u.head := FIRST_ROW;
  u.count := 0;
  u.input := false;
  for k: 0..2 do
    u.announced[k] := false;
  end;
  u.run := 0;
  u.stall := false;
  u.stall_before := false;
  for s: slot_t do
    u.outstanding[s] := false;
    u.memory[s] := false;
  end;
  u.fill_reg := 0;
  u.miss_reg := 0;
  u.issues := 0;
  u.idle := 0;
  u.remarks := 0;
  u.misses := 0;
  u.decided := false;
  u.last_out := CAP;
  u.heads[0] := FIRST_ROW;
  u.heads[1] := FIRST_ROW;
end;

-- ownership: every valid row is in exactly one place

function places(w: world; r: row_t): 0..10;
var n: 0..10;
begin
  n := 0;
  for b: bank_t do
    if w.bank[b].reading = r then
      n := n + 1;
    end;
    for e: entry_t do
      if e < w.bank[b].used then
        if w.bank[b].fifo[e].row = r then
          n := n + 1;
        end;
      end;
    end;
  end;
  for k: stage_t do
    if w.stage[k].kind = replay then
      for j: dep_t do
        if w.stage[k].rows[j] = r then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "a row waits, is in one read or buffer entry, or in one shadow stage, and nowhere else"
  forall r: row_t do
    ((u.row[r].phase = free | u.row[r].phase = waiting) -> places(u, r) = 0)
    & ((u.row[r].phase = fetch | u.row[r].phase = shadow) -> places(u, r) = 1)
  endforall;

invariant "a bank buffers only its own rows"
  forall b: bank_t do
    (u.bank[b].reading != ROWS -> u.bank[b].reading % 2 = b)
    & forall e: entry_t do e < u.bank[b].used -> u.bank[b].fifo[e].row % 2 = b endforall
  endforall;

invariant "valid rows lie between the head and the tail"
  forall r: row_t do u.row[r].phase != free -> position(u, r) < u.count endforall;

-- deadlock freedom: from every state with no miss or fill pending, the queue drains with no new issue

function quiet(w: world): boolean;
begin
  return w.fill_reg = 0 & w.miss_reg = 0 & !w.decided
    & forall s: slot_t do !w.memory[s] endforall;
end;

function drained(w: world): boolean;
begin
  return w.count = 0 & forall k: stage_t do w.stage[k].kind != replay endforall;
end;

function drains(): boolean;
var w: world; first: 0..4; second: 0..4;
begin
  w := u;
  for k: 0..DRAIN do
    if drained(w) then
      return true;
    end;
    first := 0;
    second := 0;
    if w.stage[7].kind = replay then
      if w.stage[7].entry_marked[0] | w.row[w.stage[7].rows[0]].must_remark then
        first := 1;
      end;
      if w.stage[7].rows[1] != ROWS then
        if w.stage[7].entry_marked[1] | w.row[w.stage[7].rows[1]].must_remark then
          second := 1;
        end;
      end;
    end;
    cycle(w, 0, 0, 0, 0, 0, ROWS, first, second);
  end;
  return false;
end;

invariant "the queue drains once the fills have arrived"
  !quiet(u) | drains();
