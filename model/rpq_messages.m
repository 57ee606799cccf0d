-- rpq replay rules at the level of operations, tags and miss slots, one rule firing per clock cycle

const
  OPS: 4;
  SLOTS: 2;
  ROWS: 3;
  WINDOW: 9;
  CAP: 10;
  LEFT: 8;
  DRAIN: 80;
  GAP: 2;

  -- 0 is the design, and 1 to 4 each switch on one wrong rule to show that the model finds it:
  -- 1 the fill is applied after a miss on its slot in one cycle, 2 a replayed row marked again is written at the
  -- tail, 3 picked rows are not poisoned, 4 a row picked in the cycle of a replayed-load miss takes the slot into
  -- its mask
  BUG: 0;
  PROGRAMS: 81;

  -- 1 checks every program, 0 the fourteen listed in program_index
  ALL_PROGRAMS: 0;
  CHECKED: 14 + ALL_PROGRAMS * 67;

type
  op_t: 0..OPS-1;
  slot_t: 0..SLOTS-1;
  row_t: 0..ROWS-1;
  offset_t: 1..ROWS-1;
  age_t: 0..CAP;
  block_t: 0..3;
  history_t: 0..3;
  place_t: enum { unissued, flight, queued, picked, done };
  exit_t: enum { dropped, at_tail, in_place };
  phase_t: enum { free, waiting, fetch, shadow };

  operation: record
    place: place_t;
    load: boolean;
    reads: array[op_t] of boolean;
    distance: array[op_t] of age_t;
    age: age_t;
    replay: boolean;
    marked: boolean;
    entry_marked: boolean;
    mask: array[slot_t] of boolean;
    ancestors: array[op_t] of boolean;
    row: row_t;
    exit_kind: exit_t;
    exit_row: row_t;
    bad_read: boolean;
    good: boolean;
    result_due: boolean;
    waits_fill: boolean;
    fill_slot: slot_t;
    history: array[history_t] of 0..SLOTS;
    mark_block: block_t;
    miss_block: block_t;
    block_slot: slot_t;
  end;

  queue_row: record
    phase: phase_t;
    ops: array[op_t] of boolean;
    mask: array[slot_t] of boolean;
    poison: array[slot_t] of boolean;
    requeue: boolean;
    link: array[offset_t] of age_t;
    far: boolean;
    delay: 0..2;
    out_age: age_t;
  end;

  world: record
    op: array[op_t] of operation;
    row: array[row_t] of queue_row;
    head: row_t;
    count: 0..ROWS;
    issued: 0..OPS;
    idle: 0..GAP;
    forced: array[op_t] of boolean;
    next_replay: 0..2+ROWS;
    issuable: 0..2;
    loads_in: array[0..2] of 0..2;
    outstanding: array[slot_t] of boolean;
    memory: array[slot_t] of boolean;
    fill_reg: 0..SLOTS;
    last_out: age_t;
    first_load: op_t;
    second_load: op_t;
  end;

var
  u: world;

-- queue geometry

function position(w: world; r: row_t): 0..ROWS-1;
begin
  return (r + ROWS - w.head) % ROWS;
end;

function linked_row(w: world; r: row_t; k: offset_t): row_t;
begin
  return (r + ROWS - k) % ROWS;
end;

function link_counts(w: world; r: row_t; k: offset_t): boolean;
begin
  if w.row[r].link[k] = 0 then
    return false;
  end;
  return position(w, linked_row(w, r, k)) < position(w, r);
end;

function eligible(w: world; r: row_t): boolean;
begin
  if w.row[r].phase != waiting then
    return false;
  end;
  for s: slot_t do
    if w.row[r].mask[s] then
      return false;
    end;
  end;
  for k: offset_t do
    if link_counts(w, r, k) & w.row[linked_row(w, r, k)].phase = waiting then
      return false;
    end;
  end;
  if w.row[r].far then
    for q: row_t do
      if w.row[q].phase = waiting & position(w, q) < position(w, r) then
        return false;
      end;
    end;
  end;
  return true;
end;

function oldest_eligible(w: world; bank: 0..1): 0..ROWS;
var best: 0..ROWS;
begin
  best := ROWS;
  for r: row_t do
    if r % 2 = bank & eligible(w, r) then
      if best = ROWS then
        best := r;
      elsif position(w, r) < position(w, best) then
        best := r;
      end;
    end;
  end;
  return best;
end;

-- scheduler side

function in_shadow(w: world; i: op_t): boolean;
begin
  return w.op[i].place != unissued & w.op[i].age <= LEFT;
end;

function new_rows_in_flight(w: world): 0..6;
var n: 0..6;
begin
  n := 0;
  for a: 0..5 do
    if exists i: op_t do w.op[i].place = flight & !w.op[i].replay & w.op[i].age = a endexists then
      n := n + 1;
    end;
  end;
  return n;
end;

function may_issue(w: world; i: op_t; partner: op_t; pair: boolean): boolean;
begin
  if w.op[i].place != unissued then
    return false;
  end;
  for j: op_t do
    if w.op[i].reads[j] then
      if w.op[j].place = unissued then
        return false;
      end;
      if pair & j = partner then
        return false;
      end;
      if w.op[j].mark_block = 3 | w.op[j].miss_block = 3 then
        return false;
      end;
    end;
  end;
  return true;
end;

-- the replay arbiter, reduced to its order, spacing and far rules

function may_merge(w: world; r: row_t): boolean;
var p: row_t;
begin
  if w.row[r].phase != fetch | w.row[r].delay != 0 then
    return false;
  end;
  for k: offset_t do
    if link_counts(w, r, k) then
      p := linked_row(w, r, k);
      if w.row[p].phase = fetch then
        return false;
      end;
      if w.row[p].out_age < w.row[r].link[k] then
        return false;
      end;
    end;
  end;
  if w.row[r].far then
    if w.last_out < WINDOW then
      return false;
    end;
    for q: row_t do
      if q != r & w.row[q].phase = fetch & position(w, q) < position(w, r) then
        return false;
      end;
    end;
  end;
  return true;
end;

function requeued(w: world; r: row_t; rewritten: array[row_t] of boolean): boolean;
begin
  if w.row[r].far & exists p: row_t do rewritten[p] & position(w, p) < position(w, r) endexists then
    return true;
  end;
  return exists k: offset_t do link_counts(w, r, k) & rewritten[linked_row(w, r, k)] endexists;
end;

function replay_choice(w: world): 0..2+ROWS;
var choice: 0..2+ROWS;
begin
  choice := 0;
  for r: row_t do
    if may_merge(w, r) then
      if choice = 0 then
        choice := r + 3;
      elsif position(w, r) < position(w, choice - 3) then
        choice := r + 3;
      end;
    end;
  end;
  return choice;
end;

-- load results are due no later than E+7 and no later than three cycles after the first reader's exe

function result_forced(w: world; i: op_t): boolean;
begin
  if !w.op[i].result_due then
    return false;
  end;
  if w.op[i].age = 7 then
    return true;
  end;
  return exists x: op_t do
    w.op[x].place = flight & w.op[x].reads[i] & w.op[x].age < w.op[i].age & w.op[x].age = 3
  endexists;
end;

function loads_entering(w: world; enter: 0..2+ROWS): 0..OPS;
var n: 0..OPS;
begin
  n := 0;
  if enter = 1 | enter = 2 then
    for i: op_t do
      if i >= w.issued & i < w.issued + enter & w.op[i].load then
        n := n + 1;
      end;
    end;
  elsif enter >= 3 then
    for i: op_t do
      if w.row[enter - 3].ops[i] & w.op[i].load then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- what the inputs of the next cycle may be, kept with the state so that the rule guards stay cheap

procedure derive(var w: world);
var n: 0..2;
begin
  for i: op_t do
    w.forced[i] := result_forced(w, i);
  end;
  w.next_replay := replay_choice(w);

  -- new issue only in a cycle that no replay takes, and only with room for every new-issue row in flight
  n := 0;
  if w.next_replay = 0 & w.issued < OPS & ROWS - w.count > new_rows_in_flight(w) then
    if may_issue(w, w.issued, w.issued, false) then
      n := 1;
      if w.issued + 1 < OPS then
        if may_issue(w, w.issued + 1, w.issued, true) then
          n := 2;
        end;
      end;
    end;
  end;
  w.issuable := n;
  for k: 0..2 do
    if k = 0 then
      w.loads_in[k] := loads_entering(w, w.next_replay);
    elsif k <= n then
      w.loads_in[k] := loads_entering(w, k);
    else
      w.loads_in[k] := 0;
    end;
  end;
end;

-- one clock cycle

procedure clear_op_history(var w: world; i: op_t);
begin
  undefine w.op[i].marked;
  undefine w.op[i].entry_marked;
  undefine w.op[i].mask;
end;

procedure write_links(var w: world; r: row_t);
var k: 0..ROWS-1; d: age_t;
begin
  for k2: offset_t do
    w.row[r].link[k2] := 0;
  end;
  w.row[r].far := false;
  for x: op_t do
    if w.row[r].ops[x] then
      for p: op_t do
        if w.op[x].reads[p] then
          d := w.op[x].distance[p];
          if w.op[p].exit_kind = in_place then
            w.row[r].far := true;
          elsif w.op[p].exit_kind = at_tail then
            if d > WINDOW then
              w.row[r].far := true;
            else
              k := (r + ROWS - w.op[p].exit_row) % ROWS;
              if k != 0 then
                if w.row[r].link[k] < d then
                  w.row[r].link[k] := d;
                end;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
end;

procedure retire(var w: world; i: op_t);
begin
  if w.op[i].bad_read then
    error "an operation left the shadow unmarked after reading a wrong value";
  end;
  w.op[i].place := done;
  w.op[i].exit_kind := dropped;
  undefine w.op[i].row;
  undefine w.op[i].exit_row;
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

procedure advance_head(var w: world);
begin
  while w.count > 0 & w.row[w.head].phase = free do
    w.head := (w.head + 1) % ROWS;
    w.count := w.count - 1;
  end;
end;

procedure free_row(var w: world; r: row_t);
begin
  w.row[r].phase := free;
  undefine w.row[r].ops;
  undefine w.row[r].mask;
  undefine w.row[r].poison;
  undefine w.row[r].link;
  undefine w.row[r].far;
  undefine w.row[r].delay;
end;

procedure apply_fill(var w: world; s: slot_t);
begin
  if !w.outstanding[s] then
    error "a fill named a slot that the unit holds free";
  end;
  w.outstanding[s] := false;
  for i: op_t do
    if in_shadow(w, i) then
      if !isundefined(w.op[i].marked) then
        w.op[i].mask[s] := false;
      end;
    end;
  end;
  for q: row_t do
    if w.row[q].phase = waiting | w.row[q].phase = fetch then
      w.row[q].mask[s] := false;
      w.row[q].poison[s] := false;
    end;
  end;
end;

procedure cycle(var w: world; enter: 0..2+ROWS; wm: 0..3; result0: 0..SLOTS; result1: 0..SLOTS; fill: 0..SLOTS);
var
  pick: array[0..1] of 0..ROWS;
  start_phase: array[row_t] of phase_t;
  entering: array[op_t] of boolean;
  direct: array[op_t] of boolean;
  lane: array[op_t] of boolean;
  miss_lane: array[op_t] of boolean;
  replay_miss: array[slot_t] of boolean;
  mark: boolean;
  mask: array[slot_t] of boolean;
  ancestors: array[op_t] of boolean;
  bad: boolean;
  poisoned: boolean;
  group: array[op_t] of boolean;
  any_group: boolean;
  any_marked: boolean;
  group_replay: boolean;
  rewritten: array[row_t] of boolean;
  r: row_t;
  m: 0..3;
  s: slot_t;
  load_result: array[op_t] of 0..SLOTS;
begin
  for i: op_t do
    entering[i] := false;
    lane[i] := false;
    miss_lane[i] := false;
    load_result[i] := 0;
  end;
  for t: slot_t do
    replay_miss[t] := false;
  end;
  load_result[w.first_load] := result0;
  if w.second_load != w.first_load then
    load_result[w.second_load] := result1;
  end;

  if enter = 0 & w.issuable > 0 then
    if w.idle < GAP then
      w.idle := w.idle + 1;
    end;
  else
    w.idle := 0;
  end;

  -- picks use the state at the start of the cycle
  pick[0] := oldest_eligible(w, 0);
  pick[1] := oldest_eligible(w, 1);
  for q: row_t do
    start_phase[q] := w.row[q].phase;
  end;

  -- registered fill, then registered misses, so a new miss on the filled slot keeps it
  if BUG != 1 & w.fill_reg > 0 then
    apply_fill(w, w.fill_reg - 1);
  end;
  for l: op_t do
    if w.op[l].history[0] > 0 then
      w.outstanding[w.op[l].history[0] - 1] := true;
    end;
  end;
  if BUG = 1 & w.fill_reg > 0 then
    apply_fill(w, w.fill_reg - 1);
  end;

  -- registered misses mark the shadow
  for l: op_t do
    if w.op[l].history[0] > 0 then
      s := w.op[l].history[0] - 1;
      miss_lane[l] := true;
      for d: op_t do
        direct[d] := w.op[d].place != unissued & w.op[d].age <= 4 & w.op[d].reads[l];
      end;
      for x: op_t do
        if w.op[x].place != unissued & w.op[x].age <= 4 then
          if direct[x] | exists d: op_t do direct[d] & w.op[x].ancestors[d] endexists then
            if !w.op[x].marked then
              lane[x] := true;
            end;
            w.op[x].marked := true;
            w.op[x].mask[s] := true;
          end;
        end;
      end;

      -- a replayed load that misses again: every waiting row waits for the slot too
      if w.op[l].replay & w.op[l].age <= LEFT then
        replay_miss[s] := true;
        for q: row_t do
          if start_phase[q] = waiting & (BUG = 4 | (pick[0] != q & pick[1] != q)) then
            w.row[q].mask[s] := true;
          elsif start_phase[q] != free & start_phase[q] != shadow & BUG != 3 then
            w.row[q].poison[s] := true;
          end;
        end;
      end;
    end;
  end;

  -- stage-1 lanes of operations marked as they entered
  for x: op_t do
    if w.op[x].place = flight & w.op[x].age = 0 then
      if w.op[x].entry_marked then
        lane[x] := true;
      end;
    end;
  end;

  -- fill at the port delivers the data of misses named before this cycle
  if fill > 0 then
    s := fill - 1;
    for l: op_t do
      if w.op[l].load & !isundefined(w.op[l].waits_fill) then
        if w.op[l].waits_fill & w.op[l].fill_slot = s then
          w.op[l].good := !w.op[l].bad_read;
          w.op[l].waits_fill := false;
          undefine w.op[l].fill_slot;
        end;
      end;
      if w.op[l].miss_block != 0 then
        if w.op[l].block_slot = s then
          w.op[l].miss_block := 0;
          undefine w.op[l].block_slot;
        end;
      end;
    end;
    w.memory[s] := false;
  end;

  -- misses at the port
  for l: op_t do
    if load_result[l] > 0 then
      s := load_result[l] - 1;
      w.op[l].result_due := false;
      w.op[l].waits_fill := true;
      w.op[l].fill_slot := s;
      w.memory[s] := true;
    end;
  end;

  -- what enters the shadow this cycle
  poisoned := false;
  for t: slot_t do
    mask[t] := false;
  end;
  if enter = 1 | enter = 2 then
    for i: op_t do
      if i >= w.issued & i < w.issued + enter then
        entering[i] := true;
      end;
    end;
  elsif enter >= 3 then
    r := enter - 3;
    for i: op_t do
      entering[i] := w.row[r].ops[i];
    end;
    for t: slot_t do
      if w.row[r].poison[t] then
        poisoned := true;
      end;
    end;
    if w.row[r].requeue then
      poisoned := true;
    end;
  end;

  m := 0;
  for c: op_t do
    if entering[c] then
      -- ancestors from stages 1 to 4, which become 2 to 5
      for a: op_t do
        ancestors[a] := false;
      end;
      for p: op_t do
        if w.op[c].reads[p] & w.op[p].place != unissued then
          if w.op[p].age <= 3 & w.op[p].place = flight then
            ancestors[p] := true;
            for a: op_t do
              if w.op[p].ancestors[a] then
                ancestors[a] := true;
              end;
            end;
          end;
        end;
      end;

      mark := false;
      for t: slot_t do
        mask[t] := false;
      end;
      for l: op_t do
        for h: history_t do
          if w.op[l].history[h] > 0 then
            if w.op[c].reads[l] then
              mark := true;
              mask[w.op[l].history[h] - 1] := true;
            elsif h = 0 then
              if exists a: op_t do ancestors[a] & w.op[a].reads[l] endexists then
                mark := true;
                mask[w.op[l].history[h] - 1] := true;
              end;
            end;
          end;
        end;
      end;
      for p: op_t do
        if w.op[c].reads[p] & in_shadow(w, p) then
          if w.op[p].marked then
            mark := true;
            for t: slot_t do
              if w.op[p].mask[t] then
                mask[t] := true;
              end;
            end;
          end;
        end;
      end;
      if poisoned then
        mark := true;
        for t: slot_t do
          if w.row[enter - 3].poison[t] then
            mask[t] := true;
          end;
        end;
      end;
      for t: slot_t do
        mask[t] := mask[t] & w.outstanding[t];
      end;

      -- what the operation reads, and the order rules for a replay
      bad := false;
      for p: op_t do
        if w.op[c].reads[p] then
          if !w.op[p].good then
            bad := true;
          end;
          if enter >= 3 then
            if w.op[p].age < CAP & w.op[p].age + 1 < w.op[c].distance[p] then
              bad := true;
              if w.op[p].replay then
                error "a consumer was reinserted closer to its producer than their first distance";
              end;
            end;
            if (w.op[p].place = queued | w.op[p].place = picked) & !mark then
              error "a consumer was reinserted while its producer still waits";
            end;
          else
            if w.op[p].age < CAP then
              w.op[c].distance[p] := w.op[p].age + 1;
            else
              w.op[c].distance[p] := CAP;
            end;
          end;
        end;
      end;

      w.op[c].place := flight;
      undefine w.op[c].age;
      w.op[c].replay := enter >= 3;
      w.op[c].marked := mark;
      w.op[c].entry_marked := mark;
      w.op[c].mask := mask;
      w.op[c].ancestors := ancestors;
      w.op[c].bad_read := bad;
      if w.op[c].load then
        w.op[c].result_due := (wm / (m + 1)) % 2 = 1;
        m := m + 1;
        w.op[c].good := !bad & !w.op[c].result_due;
        w.op[c].waits_fill := false;
        undefine w.op[c].fill_slot;
      else
        w.op[c].good := !bad;
      end;
    end;
  end;
  if enter = 1 | enter = 2 then
    w.issued := w.issued + enter;
  end;
  if enter >= 3 then
    r := enter - 3;
    w.row[r].phase := shadow;
    for i: op_t do
      if w.row[r].ops[i] then
        w.op[i].place := flight;
      end;
    end;
    undefine w.row[r].delay;
    undefine w.row[r].poison;
    undefine w.row[r].requeue;
    undefine w.row[r].mask;
    w.row[r].out_age := 0;
    w.last_out := 0;
  end;

  -- the row in left row 1 is written at the tail, rewritten in place or freed
  for q: row_t do
    rewritten[q] := false;
  end;
  any_group := false;
  any_marked := false;
  group_replay := false;
  for i: op_t do
    group[i] := w.op[i].place = flight & !entering[i] & w.op[i].age = 5;
    if group[i] then
      any_group := true;
      group_replay := w.op[i].replay;
      if w.op[i].marked then
        any_marked := true;
      end;
    end;
  end;
  if any_group then
    if group_replay then
      for i: op_t do
        if group[i] then
          r := w.op[i].row;
        end;
      end;
      if w.row[r].phase != shadow then
        error "a replayed row left the shadow but its queue row is not in flight";
      end;
      if any_marked & BUG != 2 then
        for t: slot_t do
          w.row[r].mask[t] := replay_miss[t];
        end;
        for i: op_t do
          w.row[r].ops[i] := group[i] & w.op[i].marked;
          if group[i] & w.op[i].marked then
            w.op[i].place := queued;
            w.op[i].exit_kind := in_place;
            w.op[i].exit_row := r;
            for t: slot_t do
              if w.op[i].mask[t] then
                w.row[r].mask[t] := true;
              end;
            end;
          end;
        end;
        w.row[r].phase := waiting;
        rewritten[r] := true;
        for t: slot_t do
          w.row[r].poison[t] := false;
        end;
      else
        free_row(w, r);
        if any_marked then
          allocate(w, r);
          w.row[r].phase := waiting;
          w.row[r].out_age := CAP;
          for t: slot_t do
            w.row[r].mask[t] := replay_miss[t];
            w.row[r].poison[t] := false;
          end;
          for i: op_t do
            w.row[r].ops[i] := group[i] & w.op[i].marked;
            if group[i] & w.op[i].marked then
              w.op[i].place := queued;
              w.op[i].row := r;
              for t: slot_t do
                if w.op[i].mask[t] then
                  w.row[r].mask[t] := true;
                end;
              end;
            end;
          end;
          write_links(w, r);
          for i: op_t do
            if w.row[r].ops[i] then
              w.op[i].exit_kind := at_tail;
              w.op[i].exit_row := r;
            end;
          end;
        end;
      end;
      for i: op_t do
        if group[i] & !w.op[i].marked then
          retire(w, i);
        end;
      end;
    else
      if any_marked then
        allocate(w, r);
        w.row[r].phase := waiting;
        w.row[r].out_age := CAP;
        for t: slot_t do
          w.row[r].mask[t] := replay_miss[t];
          w.row[r].poison[t] := false;
        end;
        for i: op_t do
          w.row[r].ops[i] := group[i] & w.op[i].marked;
          if group[i] & w.op[i].marked then
            w.op[i].place := queued;
            w.op[i].row := r;
            for t: slot_t do
              if w.op[i].mask[t] then
                w.row[r].mask[t] := true;
              end;
            end;
          end;
        end;
        write_links(w, r);
        for i: op_t do
          if w.row[r].ops[i] then
            w.op[i].exit_kind := at_tail;
            w.op[i].exit_row := r;
          end;
        end;
      end;
      for i: op_t do
        if group[i] & !w.op[i].marked then
          retire(w, i);
        end;
      end;
    end;
  end;

  -- a picked row whose producer row is marked again goes back to the queue through the shadow
  for q: row_t do
    if w.row[q].phase = fetch then
      if requeued(w, q, rewritten) then
        w.row[q].requeue := true;
      end;
    end;
  end;

  -- picks take effect
  for b: 0..1 do
    if pick[b] < ROWS then
      r := pick[b];
      if w.row[r].phase != waiting then
        error "a picked row was not waiting";
      end;
      w.row[r].phase := fetch;
      w.row[r].delay := 2;
      w.row[r].requeue := requeued(w, r, rewritten);
      for i: op_t do
        if w.row[r].ops[i] then
          w.op[i].place := picked;
        end;
      end;
    end;
  end;
  advance_head(w);

  -- clock edge
  for i: op_t do
    if w.op[i].place != unissued then
      if entering[i] then
        -- the scheduler may issue readers again once the replay is on the issue ports
        w.op[i].age := 0;
      else
        if w.op[i].age = 0 & w.op[i].replay then
          w.op[i].mark_block := 0;
        end;
        if w.op[i].age < CAP then
          w.op[i].age := w.op[i].age + 1;
        end;
      end;
      if w.op[i].age > LEFT then
        clear_op_history(w, i);
      end;

      if w.op[i].mark_block = 1 | w.op[i].mark_block = 2 then
        w.op[i].mark_block := w.op[i].mark_block + 1;
      end;
      if w.op[i].miss_block = 1 | w.op[i].miss_block = 2 then
        w.op[i].miss_block := w.op[i].miss_block + 1;
      end;
      if lane[i] & w.op[i].mark_block = 0 then
        w.op[i].mark_block := 1;
      end;
      if miss_lane[i] then
        if w.op[i].waits_fill then
          if w.op[i].miss_block = 0 then
            w.op[i].miss_block := 1;
          end;
          w.op[i].block_slot := w.op[i].fill_slot;
        end;
      end;

      for h := 3 to 1 by -1 do
        w.op[i].history[h] := w.op[i].history[h - 1];
      end;
      w.op[i].history[0] := load_result[i];
    end;
  end;
  -- stage 5 leaves the ancestor sets
  for i: op_t do
    if w.op[i].place != unissued then
      if w.op[i].age = 5 then
        undefine w.op[i].ancestors;
        for x: op_t do
          if w.op[x].place = flight & w.op[x].age <= 4 then
            w.op[x].ancestors[i] := false;
          end;
        end;
      end;
    end;
  end;
  for q: row_t do
    if w.row[q].phase = fetch then
      if w.row[q].delay > 0 then
        w.row[q].delay := w.row[q].delay - 1;
      end;
    end;
    if w.row[q].out_age < CAP then
      w.row[q].out_age := w.row[q].out_age + 1;
    end;
  end;
  if w.last_out < CAP then
    w.last_out := w.last_out + 1;
  end;
  w.fill_reg := fill;

  -- fields that nothing reads any more are undefined, so equal states compare equal
  for i: op_t do
    if w.op[i].place != unissued then
      if w.op[i].age != 0 then
        undefine w.op[i].entry_marked;
      end;
      if !exists j: op_t do w.op[j].reads[i] & w.op[j].place = unissued endexists then
        w.op[i].mark_block := 0;
        w.op[i].miss_block := 0;
        undefine w.op[i].block_slot;
      end;
    end;
  end;
  for q: row_t do
    if w.row[q].out_age >= WINDOW then
      w.row[q].out_age := CAP;
    end;
  end;
  if w.last_out >= WINDOW then
    w.last_out := CAP;
  end;
  derive(w);
end;

-- programs: op 0 is a load, one more load, up to two sources each, every other op reads something

function program_ok(p: 0..255): boolean;
var sources: 0..3; second: 0..3;
begin
  second := (p / 64) % 4;
  if second = 0 then
    return false;
  end;
  if (p / 8) % 8 = 7 then
    return false;
  end;
  if second != 1 & p % 2 = 0 then
    return false;
  end;
  if second != 2 & (p / 2) % 4 = 0 then
    return false;
  end;
  if second != 3 & (p / 8) % 8 = 0 then
    return false;
  end;
  return true;
end;

function nth_program(n: 0..PROGRAMS-1): 0..255;
var k: 0..PROGRAMS;
begin
  k := 0;
  for p: 0..255 do
    if program_ok(p) then
      if k = n then
        return p;
      end;
      k := k + 1;
    end;
  end;
  error "too few programs";
  return 0;
end;

function program_index(n: 0..CHECKED-1): 0..PROGRAMS-1;
begin
  if ALL_PROGRAMS = 1 then
    return n;
  end;
  switch n
    case 0: return 5;
    case 1: return 9;
    case 2: return 14;
    case 3: return 15;
    case 4: return 16;
    case 5: return 21;
    case 6: return 22;
    case 7: return 33;
    case 8: return 38;
    case 9: return 50;
    case 10: return 56;
    case 11: return 67;
    case 12: return 73;
  else
    return 80;
  end;
end;

ruleset n: 0..CHECKED-1 do
  startstate "program"
  var p: 0..255;
  begin
    p := nth_program(program_index(n));
    for i: op_t do
      u.op[i].place := unissued;
      u.op[i].load := i = 0 | i = (p / 64) % 4;
      u.op[i].mark_block := 0;
      u.op[i].miss_block := 0;
      for h: history_t do
        u.op[i].history[h] := 0;
      end;
      u.op[i].good := false;
      u.op[i].result_due := false;
      u.op[i].waits_fill := false;
      for j: op_t do
        u.op[i].reads[j] := false;
      end;
    end;
    u.op[1].reads[0] := p % 2 = 1;
    u.op[2].reads[0] := (p / 2) % 2 = 1;
    u.op[2].reads[1] := (p / 4) % 2 = 1;
    u.op[3].reads[0] := (p / 8) % 2 = 1;
    u.op[3].reads[1] := (p / 16) % 2 = 1;
    u.op[3].reads[2] := (p / 32) % 2 = 1;
    u.first_load := 0;
    u.second_load := (p / 64) % 4;
    for q: row_t do
      u.row[q].phase := free;
      u.row[q].out_age := CAP;
    end;
    u.head := 0;
    u.count := 0;
    u.issued := 0;
    u.idle := 0;
    for s: slot_t do
      u.outstanding[s] := false;
      u.memory[s] := false;
    end;
    u.fill_reg := 0;
    u.last_out := CAP;
    derive(u);
  end;
end;

ruleset issue: 0..2; wm: 0..3; result0: 0..SLOTS; result1: 0..SLOTS; fill: 0..SLOTS do
  rule "cycle"
    (fill = 0 | u.memory[fill - 1])
    & (result0 = 0 -> !u.forced[u.first_load])
    & (result0 != 0 -> (u.op[u.first_load].result_due & u.op[u.first_load].age >= 1))
    & (result1 = 0 -> !u.forced[u.second_load])
    & (result1 != 0 -> (u.second_load != u.first_load & u.op[u.second_load].result_due & u.op[u.second_load].age >= 1))
    & issue <= u.issuable
    & (issue != 0 | u.idle < GAP | u.issuable = 0)
    & wm < (1 << u.loads_in[issue])
  ==>
  begin
    if issue = 0 then
      cycle(u, u.next_replay, wm, result0, result1, fill);
    else
      cycle(u, issue, wm, result0, result1, fill);
    end;
  end;
end;

-- deadlock freedom: from every state with no miss, result or fill pending, the queue drains when the oldest
-- row that may merge always does, so the fills that arrive later can always drain it too

function quiet(w: world): boolean;
begin
  return w.fill_reg = 0
    & forall s: slot_t do !w.memory[s] endforall
    & forall i: op_t do !w.op[i].result_due endforall;
end;

function drained(w: world): boolean;
begin
  return w.count = 0
    & forall i: op_t do
        (w.op[i].place = unissued | w.op[i].place = done) & w.op[i].mark_block = 0 & w.op[i].miss_block = 0
      endforall;
end;

function drains(): boolean;
var
  w: world;
begin
  w := u;
  for k: 0..DRAIN do
    if drained(w) then
      return true;
    end;
    cycle(w, w.next_replay, 0, 0, 0, 0);
  end;
  return false;
end;

invariant "the queue drains once the fills have arrived"
  !quiet(u) | drains();

-- ownership: an operation is in exactly one place, and a row holds what its operations say

invariant "an operation is held by exactly the row that it names"
  forall i: op_t do
    (u.op[i].place = queued -> (u.row[u.op[i].row].phase = waiting & u.row[u.op[i].row].ops[i]))
    & (u.op[i].place = picked -> (u.row[u.op[i].row].phase = fetch & u.row[u.op[i].row].ops[i]))
    & ((u.op[i].place = flight & u.op[i].replay) -> (u.row[u.op[i].row].phase = shadow & u.row[u.op[i].row].ops[i]))
  endforall;

invariant "a valid row holds only operations that name it"
  forall q: row_t do
    u.row[q].phase != free ->
      (exists i: op_t do u.row[q].ops[i] endexists)
      & forall i: op_t do
          u.row[q].ops[i] -> (u.op[i].place != unissued & u.op[i].place != done & u.op[i].row = q)
        endforall
  endforall;

invariant "every destination holds the right value once the queue drains"
  (forall i: op_t do u.op[i].place = done & !u.op[i].result_due endforall
   & forall s: slot_t do !u.memory[s] endforall) ->
    forall i: op_t do u.op[i].good endforall;
