-- ============================================================================
-- slice_pipeline.m
-- Slice pipeline, SRAM slots and bypasses, cycle by cycle
-- ============================================================================

-- ------------------------------------------------------------------ sizes
const
  LINE_COUNT    : 3;
  OTHER_LINE    : 2;
  OP_COUNT      : 4;
  VERSION_LIMIT : OP_COUNT;
  SLOT_AHEAD    : 7;
  SLOT_WAIT_MAX : 8;

-- ------------------------------------------------------------------ types
type
  Line      : 0..LINE_COUNT-1;
  SetLine   : 0..OTHER_LINE-1;
  Row       : 0..1;
  OpIndex   : 0..OP_COUNT-1;
  Version   : 0..VERSION_LIMIT;
  Age       : 0..5;
  SlotIndex : 1..SLOT_AHEAD;
  WaitCount : 0..SLOT_WAIT_MAX;

  OpPlace    : enum { OP_IDLE, OP_INPUT, OP_S1, OP_S2, OP_PIPE, OP_QUEUE, OP_REPLAY, OP_DONE };
  SlotUse    : enum { SLOT_FREE, SLOT_READ, SLOT_WRITE };
  WayContent : enum { WAY_INVALID, WAY_MODIFIED, WAY_EVICTING };
  FillState  : enum { FILL_NONE, FILL_OWED, FILL_WAITING };
  PullState  : enum { PULL_NONE, PULL_OWED, PULL_WAITING };
  SnoopState : enum { SNOOP_NONE, SNOOP_DRAIN, SNOOP_WAITING };
  LineAccess : enum { ACCESS_NONE, ACCESS_FILL, ACCESS_VICTIM, ACCESS_SNOOP };

  Data : record
    line    : Line;
    version : Version;
  end;

  -- word and check hold what the read edge captured, result the ALU output
  Op : record
    place    : OpPlace;
    line     : Line;
    age      : Age;
    reads    : boolean;
    word     : Data;
    check    : Data;
    result   : Version;
    wait_way : boolean;
  end;

  Way : record
    content   : WayContent;
    line      : Line;
    reserved  : boolean;
    fresh     : boolean;
    fresh_op  : OpIndex;
  end;

-- ------------------------------------------------------------------ state
var
  ops          : array [OpIndex] of Op;
  way          : Way;
  slot         : array [SlotIndex] of SlotUse;

  -- row 0 is the way of the contended set, row 1 holds the line of another set
  sram_word    : array [Row] of Data;
  sram_check   : array [Row] of Data;
  last_valid   : boolean;
  last_index   : Row;
  last_row     : Data;

  fill_state   : FillState;
  fill_line    : SetLine;
  fill_wait    : WaitCount;
  pull_state   : PullState;
  pull_wait    : WaitCount;
  snoop_state  : SnoopState;
  snoop_line   : SetLine;
  snoop_wait   : WaitCount;
  snoop_used   : boolean;

  latest       : array [Line] of Version;
  done_phase   : boolean;

-- ------------------------------------------------------------------ queries
function pipe_busy(l : Line) : boolean;
begin
  return exists o : OpIndex do ops[o].place = OP_PIPE & ops[o].line = l end;
end;

function row_of(l : Line) : Row;
begin
  if l = OTHER_LINE then
    return 1;
  end;
  return 0;
end;

function snoop_on(l : Line) : boolean;
begin
  return snoop_state != SNOOP_NONE & snoop_line = l;
end;

function way_eligible() : boolean;
begin
  return !way.reserved & way.content != WAY_EVICTING & !way.fresh &
         (way.content = WAY_INVALID | (!pipe_busy(way.line) & !snoop_on(way.line)));
end;

function snoop_ready() : boolean;
begin
  return snoop_state != SNOOP_NONE & !pipe_busy(snoop_line) &
         !(way.fresh & way.line = snoop_line);
end;

function access_waiting() : boolean;
begin
  return fill_state = FILL_WAITING | pull_state = PULL_WAITING | snoop_state = SNOOP_WAITING;
end;

function quiet() : boolean;
begin
  return (forall o : OpIndex do ops[o].place = OP_DONE end) &
         fill_state = FILL_NONE & pull_state = PULL_NONE & snoop_state = SNOOP_NONE;
end;

function same_data(a : Data; l : Line; v : Version) : boolean;
begin
  return !isundefined(a.line) & a.line = l & a.version = v;
end;

-- ------------------------------------------------------------------ queue steps
procedure clear_op(o : OpIndex);
begin
  undefine ops[o].age;
  undefine ops[o].reads;
  undefine ops[o].word;
  undefine ops[o].check;
  undefine ops[o].result;
  undefine ops[o].wait_way;
end;

procedure replay_line(l : Line);
begin
  for o : OpIndex do
    if ops[o].place = OP_QUEUE & ops[o].line = l then
      ops[o].place := OP_REPLAY;
      undefine ops[o].wait_way;
    end;
  end;
end;

procedure replay_for_way();
begin
  for o : OpIndex do
    if ops[o].place = OP_QUEUE & ops[o].wait_way then
      replay_line(ops[o].line);
    end;
  end;
end;

procedure queue_op(o : OpIndex; for_way : boolean);
begin
  ops[o].place    := OP_QUEUE;
  ops[o].wait_way := for_way;
end;

-- ------------------------------------------------------------------ start
ruleset warm : boolean do
  startstate "cache warm or cold"
  begin
    for o : OpIndex do
      undefine ops[o];
      ops[o].place := OP_IDLE;
    end;

    undefine way;
    way.reserved := false;
    way.fresh    := false;
    undefine sram_word;
    undefine sram_check;
    sram_word[1].line    := OTHER_LINE;
    sram_word[1].version := 0;
    sram_check[1]        := sram_word[1];
    if warm then
      way.content := WAY_MODIFIED;
      way.line    := 0;
      sram_word[0].line    := 0;
      sram_word[0].version := 0;
      sram_check[0]        := sram_word[0];
    else
      way.content := WAY_INVALID;
    end;
    for k : SlotIndex do
      slot[k] := SLOT_FREE;
    end;
    last_valid := false;
    undefine last_index;
    undefine last_row;

    fill_state  := FILL_NONE;
    undefine fill_line;
    undefine fill_wait;
    pull_state  := PULL_NONE;
    undefine pull_wait;
    snoop_state := SNOOP_NONE;
    undefine snoop_line;
    undefine snoop_wait;
    snoop_used  := false;

    for l : Line do
      latest[l] := 0;
    end;
    done_phase := false;
  end;
end;

-- ------------------------------------------------------------------ inputs between edges
ruleset o : OpIndex; l : Line do
  rule "request from the crossbar"
    ops[o].place = OP_IDLE & (o = 0 | ops[o-1].place != OP_IDLE)
  ==>
  begin
    ops[o].place := OP_INPUT;
    ops[o].line  := l;
  end;
end;

rule "fill data arrives"
  fill_state = FILL_OWED & way.content = WAY_INVALID
==>
begin
  fill_state := FILL_WAITING;
  fill_wait  := 0;
end;

-- The top holds a pull while a snoop of the same line is in the slice.
rule "pull arrives"
  pull_state = PULL_OWED & !snoop_on(way.line)
==>
begin
  pull_state := PULL_WAITING;
  pull_wait  := 0;
end;

-- The top answers a snoop of a line that the way does not hold or whose
-- pull has arrived, and holds one whose fill is owed, so only these reach
-- the slice.
ruleset l : SetLine do
  rule "snoop arrives"
    !snoop_used & way.content != WAY_INVALID & way.line = l &
    !(fill_state != FILL_NONE & fill_line = l) & pull_state != PULL_WAITING
  ==>
  begin
    snoop_used  := true;
    snoop_state := SNOOP_DRAIN;
    snoop_line  := l;
  end;
end;

-- ------------------------------------------------------------------ clock edge
rule "clock edge"
  !quiet()
==>
var before     : array [OpIndex] of Op;
    last_before_valid : boolean;
    last_before_index : Row;
    last_before       : Data;
    s2         : OpIndex;
    s2_valid   : boolean;
    launch     : boolean;
    reads      : boolean;
    youngest   : Age;
    has_older  : boolean;
    access     : LineAccess;
    accesses   : 0..4;
    operand    : Data;
    row        : Data;
    found      : boolean;
    l          : Line;
begin
  before := ops;
  last_before_valid := last_valid;
  if last_valid then
    last_before_index := last_index;
    last_before       := last_row;
  end;

  -- S2 decision
  if snoop_state = SNOOP_DRAIN & snoop_ready() then
    snoop_state := SNOOP_WAITING;
    snoop_wait  := 0;
  end;

  s2_valid := false;
  launch   := false;
  for o : OpIndex do
    if ops[o].place = OP_S2 then
      s2 := o;
      s2_valid := true;
    end;
  end;

  if s2_valid then
    l := ops[s2].line;
    if exists p : OpIndex do p < s2 & ops[p].place = OP_REPLAY & ops[p].line = l end then
      ops[s2].place := OP_REPLAY;
    elsif exists p : OpIndex do p < s2 & ops[p].place = OP_QUEUE & ops[p].line = l end then
      queue_op(s2, false);
    elsif l = OTHER_LINE | (way.content = WAY_MODIFIED & way.line = l) then
      if snoop_on(l) & !(way.fresh & way.fresh_op = s2) then
        queue_op(s2, false);
      elsif !access_waiting() then
        has_older := false;
        for p : OpIndex do
          if ops[p].place = OP_PIPE & ops[p].line = l then
            if !has_older | ops[p].age < youngest then
              youngest := ops[p].age;
            end;
            has_older := true;
          end;
        end;

        -- Word bypass reaches ops one and two ahead; an op six ahead has
        -- written before the read. Distances three to five wait in S2.
        if !has_older then
          reads  := true;
          launch := true;
        elsif youngest <= 1 then
          reads  := false;
          launch := true;
        elsif youngest = 5 then
          reads  := true;
          launch := true;
        end;
        if launch & ((reads & slot[2] != SLOT_FREE) | slot[SLOT_AHEAD] != SLOT_FREE) then
          launch := false;
        end;
      end;
    elsif (way.content = WAY_EVICTING & way.line = l) | snoop_on(l) |
          (fill_state != FILL_NONE & fill_line = l) then
      queue_op(s2, false);
    elsif way_eligible() then
      if way.content = WAY_MODIFIED then
        way.content := WAY_EVICTING;
        pull_state  := PULL_OWED;
      end;
      way.reserved := true;
      fill_state   := FILL_OWED;
      fill_line    := l;
      queue_op(s2, false);
    else
      queue_op(s2, true);
    end;
  end;

  -- line access of this edge
  access := ACCESS_NONE;
  if slot[1] = SLOT_FREE then
    if pull_state = PULL_WAITING then
      access := ACCESS_VICTIM;
    elsif fill_state = FILL_WAITING then
      access := ACCESS_FILL;
    elsif snoop_state = SNOOP_WAITING then
      access := ACCESS_SNOOP;
    end;
  end;

  accesses := 0;
  if access != ACCESS_NONE then
    accesses := 1;
  end;
  for o : OpIndex do
    if before[o].place = OP_PIPE & ((before[o].age = 0 & before[o].reads) | before[o].age = 5) then
      accesses := accesses + 1;
    end;
  end;
  if accesses > 1 then
    error "two accesses to one SRAM on one edge";
  end;

  -- pipeline advance
  for o : OpIndex do
    if before[o].place = OP_PIPE then
      switch before[o].age
      case 0:
        if before[o].reads then
          ops[o].word  := sram_word[row_of(before[o].line)];
          ops[o].check := sram_check[row_of(before[o].line)];
        end;
        ops[o].age := 1;

      case 3:
        undefine operand;
        found := false;
        for p : OpIndex do
          if !found & before[p].place = OP_PIPE & before[p].age = 4 & before[p].line = before[o].line then
            operand.line    := before[p].line;
            operand.version := before[p].result;
            found := true;
          end;
        end;
        for p : OpIndex do
          if !found & before[p].place = OP_PIPE & before[p].age = 5 & before[p].line = before[o].line then
            operand.line    := before[p].line;
            operand.version := before[p].result;
            found := true;
          end;
        end;
        if !found then
          operand := before[o].word;
        end;
        if !same_data(operand, before[o].line, latest[before[o].line]) then
          error "ALU operand is not the latest word";
        end;
        ops[o].result := operand.version + 1;
        latest[before[o].line] := operand.version + 1;
        ops[o].age := 4;

      case 4:
        undefine row;
        found := false;
        for p : OpIndex do
          if !found & before[p].place = OP_PIPE & before[p].age = 5 & before[p].line = before[o].line then
            row.line    := before[p].line;
            row.version := before[p].result;
            found := true;
          end;
        end;
        if !found & last_before_valid & last_before_index = row_of(before[o].line) then
          row := last_before;
          found := true;
        end;
        if !found then
          row := before[o].check;
        end;
        if !same_data(row, before[o].line, before[o].result - 1) then
          error "check row merged into a stale row";
        end;
        ops[o].age := 5;

      case 5:
        sram_word[row_of(before[o].line)].line    := before[o].line;
        sram_word[row_of(before[o].line)].version := before[o].result;
        sram_check[row_of(before[o].line)]        := sram_word[row_of(before[o].line)];
        last_valid := true;
        last_index := row_of(before[o].line);
        last_row   := sram_word[row_of(before[o].line)];
        ops[o].place := OP_DONE;
        undefine ops[o].line;
        clear_op(o);

      else
        ops[o].age := before[o].age + 1;
      end;
    end;
  end;

  -- slot table
  for k : SlotIndex do
    if k < SLOT_AHEAD then
      slot[k] := slot[k+1];
    else
      slot[k] := SLOT_FREE;
    end;
  end;
  if launch then
    ops[s2].place := OP_PIPE;
    ops[s2].age   := 0;
    ops[s2].reads := reads;
    if reads then
      slot[1] := SLOT_READ;
    end;
    slot[SLOT_AHEAD-1] := SLOT_WRITE;
    if way.fresh & way.fresh_op = s2 then
      way.fresh := false;
      undefine way.fresh_op;
    end;
  end;

  -- fill, victim read or snoop read
  switch access
  case ACCESS_FILL:
    -- A fill loads the last-written-row register too. An op would otherwise
    -- merge its check byte into the row of the line that the fill replaced.
    sram_word[0].line    := fill_line;
    sram_word[0].version := latest[fill_line];
    sram_check[0]        := sram_word[0];
    last_valid := true;
    last_index := 0;
    last_row   := sram_word[0];
    way.content  := WAY_MODIFIED;
    way.line     := fill_line;
    way.reserved := false;
    found := false;
    for o : OpIndex do
      if !found & ops[o].place = OP_QUEUE & ops[o].line = fill_line then
        way.fresh    := true;
        way.fresh_op := o;
        found := true;
      end;
    end;
    replay_line(fill_line);
    fill_state := FILL_NONE;
    undefine fill_line;
    undefine fill_wait;

  case ACCESS_VICTIM:
    if !same_data(sram_word[0], way.line, latest[way.line]) | !same_data(sram_check[0], way.line, latest[way.line]) then
      error "victim read a stale line";
    end;
    l := way.line;
    way.content := WAY_INVALID;
    undefine way.line;
    replay_line(l);
    pull_state := PULL_NONE;
    undefine pull_wait;

  case ACCESS_SNOOP:
    if !same_data(sram_word[0], snoop_line, latest[snoop_line]) | !same_data(sram_check[0], snoop_line, latest[snoop_line]) then
      error "snoop read a stale line";
    end;
    if way.content = WAY_EVICTING then
      pull_state := PULL_NONE;
      undefine pull_wait;
    end;
    way.content := WAY_INVALID;
    undefine way.line;
    replay_line(snoop_line);
    snoop_state := SNOOP_NONE;
    undefine snoop_line;
    undefine snoop_wait;
  end;

  -- slot wait bound
  if fill_state = FILL_WAITING & access != ACCESS_FILL then
    if fill_wait = SLOT_WAIT_MAX then
      error "fill waited more than 8 cycles for a slot";
    end;
    fill_wait := fill_wait + 1;
  end;
  if pull_state = PULL_WAITING & access != ACCESS_VICTIM then
    if pull_wait = SLOT_WAIT_MAX then
      error "victim read waited more than 8 cycles for a slot";
    end;
    pull_wait := pull_wait + 1;
  end;
  if snoop_state = SNOOP_WAITING & access != ACCESS_SNOOP then
    if snoop_wait = SLOT_WAIT_MAX then
      error "snoop read waited more than 8 cycles for a slot";
    end;
    snoop_wait := snoop_wait + 1;
  end;

  -- S1 to S2, then replays ahead of new requests into S1
  if !(exists o : OpIndex do ops[o].place = OP_S2 end) then
    for o : OpIndex do
      if before[o].place = OP_S1 then
        ops[o].place := OP_S2;
      end;
    end;
  end;
  if !(exists o : OpIndex do ops[o].place = OP_S1 end) then
    found := false;
    for o : OpIndex do
      if !found & before[o].place = OP_REPLAY & ops[o].place = OP_REPLAY then
        ops[o].place := OP_S1;
        found := true;
      end;
    end;
    for o : OpIndex do
      if !found & ops[o].place = OP_INPUT then
        ops[o].place := OP_S1;
        found := true;
      end;
    end;
  end;

  if way_eligible() then
    replay_for_way();
  end;
end;

-- The finished state alternates a flag, so that the stutter check of the
-- verifier reports only a stall that still has work.
rule "all complete"
  quiet()
==>
begin
  done_phase := !done_phase;
end;

-- ------------------------------------------------------------------ properties
invariant "fresh line is held"
  !way.fresh | way.content = WAY_MODIFIED;

liveness "every op completes and every line access is served"
  quiet();
