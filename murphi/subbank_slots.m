const
  FORWARD_F2: true;

type
  row_index: 0 .. 1;
  way_index: 0 .. 1;

  -- Bit 1 is valid, bit 0 the data bit. An empty way is always 0.
  way_value: 0 .. 3;
  row_value: array [way_index] of way_value;

  operation: enum { INSERT, FEEDBACK, SCRUB, ZERO };   -- ZERO is the clear, a Murphi keyword

  slot: record
    valid: boolean;
    op: operation;
    row: row_index;
    way: way_index;
    data: 0 .. 1;
    take_f1: boolean;
    take_f2: boolean;
  end;

  forward: record
    valid: boolean;
    row: row_index;
    data: row_value;
  end;

var
  memory: array [row_index] of row_value;
  reference: array [row_index] of row_value;
  clear_row: 0 .. 2;

  select: slot;
  loop: slot;
  read_data: row_value;
  f1: forward;
  f2: forward;

-- OPERATIONS

function apply(s: slot; old: row_value): row_value;
var
  new: row_value;
begin
  switch s.op
  case INSERT:
    -- The first empty way is the victim, else the older way.
    new[0] := 2 + s.data;
    if old[0] = 0 then
      new[1] := old[1];
    else
      new[1] := old[0];
    end;
  case FEEDBACK:
    -- The larger data bit is kept, so only a 1 over a 0 changes the way.
    new := old;
    if old[s.way] != 0 & 2 + s.data > old[s.way] then
      new[s.way] := 2 + s.data;
    end;
  case SCRUB:
    new := old;
    new[s.way] := 0;
  case ZERO:
    new[0] := 0;
    new[1] := 0;
  end;
  return new;
end;

function all_ones(): row_value;
var
  value: row_value;
begin
  value[0] := 3;
  value[1] := 3;
  return value;
end;

-- Read data that the slot in the loop stage actually uses.
function loop_input(): row_value;
begin
  if loop.take_f1 then
    return f1.data;
  elsif loop.take_f2 & FORWARD_F2 then
    return f2.data;
  else
    return read_data;
  end;
end;

-- Rumur cannot call a function that returns an array inside an invariant, so the check has its own.
function loop_matches_reference(): boolean;
var
  input: row_value;
begin
  input := loop_input();
  return input = reference[loop.row];
end;

function uses_macro(s: slot): boolean;
begin
  return s.valid & s.op != ZERO & !s.take_f1 & !(s.take_f2 & FORWARD_F2);
end;

-- ONE CLOCK EDGE

procedure edge(next: slot);
var
  new_f1: forward;
  new_loop: slot;
  new_read: row_value;
  new_select: slot;
begin
  -- edge E+2 of the loop slot: loop result into F1, reference in slot order
  if loop.valid then
    new_f1.valid := true;
    new_f1.row := loop.row;
    if loop.op = ZERO then
      new_f1.data[0] := 0;
      new_f1.data[1] := 0;
      reference[loop.row] := new_f1.data;
    else
      new_f1.data := apply(loop, loop_input());
      reference[loop.row] := apply(loop, reference[loop.row]);
    end;
  else
    new_f1.valid := false;
    undefine new_f1.row;
    undefine new_f1.data;
  end;

  -- edge E+1 of the selected slot: macro read, which meets the write from F1
  new_loop := select;
  undefine new_read;
  if uses_macro(select) then
    if f1.valid & f1.row = select.row then
      new_read := all_ones();
    else
      new_read := memory[select.row];
    end;
  end;

  -- edge E: next slot and its same-row flags against the two slots ahead
  new_select := next;
  if next.valid then
    new_select.take_f1 := select.valid & select.row = next.row;
    new_select.take_f2 := loop.valid & loop.row = next.row & !new_select.take_f1;
  end;

  -- edge E+3 of the F1 slot: macro write from F1, F1 to F2
  if f1.valid then
    memory[f1.row] := f1.data;
  end;
  f2 := f1;

  f1 := new_f1;
  loop := new_loop;
  read_data := new_read;
  select := new_select;
end;

procedure idle_slot(var s: slot);
begin
  s.valid := false;
  undefine s.op;
  undefine s.row;
  undefine s.way;
  undefine s.data;
  undefine s.take_f1;
  undefine s.take_f2;
end;

function new_slot(op: operation; row: row_index; way: way_index; data: 0 .. 1): slot;
var
  s: slot;
begin
  s.valid := true;
  s.op := op;
  s.row := row;
  undefine s.way;
  undefine s.data;
  if op = INSERT | op = FEEDBACK then
    s.data := data;
  end;
  if op = FEEDBACK | op = SCRUB then
    s.way := way;
  end;
  undefine s.take_f1;
  undefine s.take_f2;
  return s;
end;

procedure reset_pipeline();
begin
  idle_slot(select);
  idle_slot(loop);
  undefine read_data;
  f1.valid := false;
  undefine f1.row;
  undefine f1.data;
  f2 := f1;
  undefine reference;
  clear_row := 0;
end;

-- START AND RESET

-- The macro holds any value after power-up, so it starts undefined and only the clear may touch it.
startstate "power-up"
begin
  undefine memory;
  reset_pipeline();
end;

rule "core reset"
  clear_row = 2 | select.valid | loop.valid | f1.valid
==>
begin
  -- The write registered with F1 still happens at the reset edge.
  if f1.valid then
    memory[f1.row] := f1.data;
  end;
  reset_pipeline();
end;

-- SLOTS

rule "clear slot"
  clear_row < 2
==>
begin
  edge(new_slot(ZERO, clear_row, 0, 0));
  clear_row := clear_row + 1;
end;

rule "empty slot"
  clear_row = 2
==>
var
  s: slot;
begin
  idle_slot(s);
  edge(s);
end;

ruleset row: row_index; data: 0 .. 1 do
  rule "insert slot"
    clear_row = 2
  ==>
  begin
    edge(new_slot(INSERT, row, 0, data));
  end;
end;

ruleset row: row_index; way: way_index; data: 0 .. 1 do
  rule "feedback slot"
    clear_row = 2
  ==>
  begin
    edge(new_slot(FEEDBACK, row, way, data));
  end;
end;

ruleset row: row_index; way: way_index do
  rule "scrub slot"
    clear_row = 2
  ==>
  begin
    edge(new_slot(SCRUB, row, way, 0));
  end;
end;

-- CHECKS

invariant "loop works on the current row"
  (loop.valid & loop.op != ZERO) -> loop_matches_reference();

invariant "macro and F1 hold the current rows"
  forall r: row_index do
    !isundefined(reference[r][0]) ->
      (f1.valid & f1.row = r ? f1.data = reference[r] : memory[r] = reference[r])
  end;

invariant "F2 holds what was written"
  f2.valid -> memory[f2.row] = f2.data;

cover "forward from F1"
  loop.valid & loop.op != ZERO & loop.take_f1;

cover "forward from F2"
  loop.valid & loop.op != ZERO & loop.take_f2;

cover "F1 wins over F2"
  loop.valid & loop.op != ZERO & loop.take_f1 & f2.valid & f2.row = loop.row;

cover "feedback keeps the larger bit of a forwarded row"
  loop.valid & loop.op = FEEDBACK & loop.data = 0 & reference[loop.row][loop.way] = 3 & (loop.take_f1 | loop.take_f2);
