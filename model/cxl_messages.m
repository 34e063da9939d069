-- ============================================================================
-- cxl_messages.m
-- CXL.cache message model of one contended set
-- ============================================================================

-- ------------------------------------------------------------------ sizes
const
  LINE_COUNT    : 2;
  OP_COUNT      : 3;
  ENTRY_COUNT   : 2;
  ROW_COUNT     : 2;
  VERSION_LIMIT : OP_COUNT + 1;

-- ------------------------------------------------------------------ types
type
  Line    : 0..LINE_COUNT-1;
  OpIndex : 0..OP_COUNT-1;
  Port    : 0..1;
  Entry   : 0..ENTRY_COUNT-1;
  Row     : 0..ROW_COUNT-1;
  Version : 0..VERSION_LIMIT;

  OpState    : enum { OP_IDLE, OP_REPLAY, OP_LOOKUP, OP_WAIT, OP_PIPE, OP_DONE };
  OpStatus   : enum { STATUS_OK, STATUS_DATA_ERR };
  WayContent : enum { WAY_INVALID, WAY_MODIFIED, WAY_EVICTING };
  GoState    : enum { GO_NONE, GO_OWN, GO_REFUSED };
  DataState  : enum { DATA_NONE, DATA_OK, DATA_ERROR };
  RowState   : enum { ROW_FREE, ROW_SENT, ROW_PULLING, ROW_HELD, ROW_SNOOPED };
  SnoopStage : enum { SNOOP_NONE, SNOOP_HELD, SNOOP_SLICE };
  PullKind   : enum { PULL_NONE, PULL_DATA, PULL_DROP };
  SnoopReply : enum { REPLY_NONE, REPLY_IHITI, REPLY_IFWDM };
  Directory  : enum { DIR_NONE, DIR_DEVICE, DIR_OTHER };
  OtherState : enum { OTHER_IDLE, OTHER_WANTS, OTHER_OWNS, OTHER_FINISHED };

  Op : record
    state    : OpState;
    line     : Line;
    port     : Port;
    wait_way : boolean;
    value    : Version;
    status   : OpStatus;
  end;

  Way : record
    content   : WayContent;
    line      : Line;
    value     : Version;
    reserved  : boolean;
    fill_line : Line;
    fresh     : boolean;
    fresh_op  : OpIndex;
  end;

  TrackerEntry : record
    valid     : boolean;
    line      : Line;
    go        : GoState;
    data      : DataState;
    value     : Version;
    fill_sent : boolean;
  end;

  WritebackRow : record
    state : RowState;
    line  : Line;
    value : Version;
  end;

  RequestSlot : record
    present : boolean;
    line    : Line;
  end;

  FillSlot : record
    present : boolean;
    value   : Version;
    goerr   : boolean;
  end;

  LineSlot : record
    present : boolean;
    line    : Line;
    value   : Version;
    bogus   : boolean;
  end;

  HostSnoop : record
    open  : boolean;
    line  : Line;
    reply : SnoopReply;
    data  : boolean;
  end;

-- ------------------------------------------------------------------ state
var
  -- device
  ops              : array [OpIndex] of Op;
  way              : Way;
  tracker          : array [Entry] of TrackerEntry;
  rows             : array [Row] of WritebackRow;
  snoop_stage      : SnoopStage;
  snoop_line       : Line;

  -- channels, one slot for each identifier in flight
  d2h_rdown        : array [Entry] of RequestSlot;
  d2h_evict        : array [Row] of RequestSlot;
  d2h_reply        : SnoopReply;
  d2h_pull_data    : array [Row] of LineSlot;
  d2h_snoop_data   : LineSlot;
  h2d_snoop        : RequestSlot;
  h2d_go           : array [Entry] of GoState;
  h2d_pull         : array [Row] of PullKind;
  h2d_data         : array [Entry] of FillSlot;

  -- host and the other agent
  latest           : array [Line] of Version;
  host_directory   : array [Line] of Directory;
  host_memory      : array [Line] of Version;
  host_awaits      : array [Line] of boolean;
  host_pull_open   : array [Row] of boolean;
  host_snoop       : HostSnoop;
  error_budget     : 0..1;
  other_state      : OtherState;
  other_line       : Line;
  other_value      : Version;
  other_written    : boolean;
  done_phase       : boolean;

-- ------------------------------------------------------------------ queries
function pipe_busy(l : Line) : boolean;
begin
  return exists o : OpIndex do ops[o].state = OP_PIPE & ops[o].line = l end;
end;

function older_pending(o : OpIndex) : boolean;
begin
  return exists p : OpIndex do
    p < o & (ops[p].state = OP_WAIT | ops[p].state = OP_REPLAY) & ops[p].line = ops[o].line
  end;
end;

function snoop_on(l : Line) : boolean;
begin
  return snoop_stage = SNOOP_SLICE & snoop_line = l;
end;

function way_eligible() : boolean;
begin
  return !way.reserved & way.content != WAY_EVICTING & !way.fresh &
         (way.content = WAY_INVALID | (!pipe_busy(way.line) & !snoop_on(way.line)));
end;

function entry_free(e : Entry) : boolean;
begin
  return !tracker[e].valid & !d2h_rdown[e].present & h2d_go[e] = GO_NONE & !h2d_data[e].present;
end;

function row_free(r : Row) : boolean;
begin
  return rows[r].state = ROW_FREE & !d2h_evict[r].present & h2d_pull[r] = PULL_NONE &
         !d2h_pull_data[r].present & !host_pull_open[r];
end;

function row_holds(l : Line) : boolean;
begin
  return exists r : Row do rows[r].state != ROW_FREE & rows[r].line = l end;
end;

function tracker_holds(l : Line) : boolean;
begin
  return exists e : Entry do tracker[e].valid & tracker[e].line = l end;
end;

function device_owns(l : Line) : boolean;
begin
  return (way.content = WAY_MODIFIED & way.line = l) |
         (exists e : Entry do
            tracker[e].valid & tracker[e].line = l & tracker[e].go = GO_OWN & tracker[e].data = DATA_OK
          end);
end;

function device_copy(l : Line) : boolean;
begin
  return (way.content != WAY_INVALID & way.line = l) | pipe_busy(l) |
         (exists r : Row do
            (rows[r].state = ROW_HELD & rows[r].line = l) |
            (d2h_pull_data[r].present & !d2h_pull_data[r].bogus & d2h_pull_data[r].line = l)
          end) |
         (d2h_snoop_data.present & d2h_snoop_data.line = l);
end;

function quiet() : boolean;
begin
  return (forall o : OpIndex do ops[o].state = OP_DONE end) &
         (forall e : Entry do entry_free(e) end) &
         (forall r : Row do row_free(r) end) &
         snoop_stage = SNOOP_NONE & !h2d_snoop.present & d2h_reply = REPLY_NONE &
         !d2h_snoop_data.present & !host_snoop.open &
         other_state != OTHER_WANTS & other_state != OTHER_OWNS;
end;

-- ------------------------------------------------------------------ op steps
procedure check_port_order(o : OpIndex);
begin
  for p : OpIndex do
    if p < o & ops[p].state != OP_PIPE & ops[p].state != OP_DONE &
       ops[p].port = ops[o].port & ops[p].line = ops[o].line then
      error "same-word order of one port broken";
    end;
  end;
end;

procedure finish_op(o : OpIndex; status : OpStatus);
begin
  check_port_order(o);
  ops[o].state  := OP_DONE;
  ops[o].status := status;
  undefine ops[o].line;
  undefine ops[o].port;
  undefine ops[o].value;
  undefine ops[o].wait_way;
end;

-- Younger ops of the same line follow the replayed op, so that the port
-- order holds without a second wake-up.
procedure replay_op(o : OpIndex);
begin
  for p : OpIndex do
    if p >= o & ops[p].state = OP_WAIT & ops[p].line = ops[o].line then
      ops[p].state := OP_REPLAY;
      undefine ops[p].wait_way;
    end;
  end;
end;

procedure replay_line(l : Line);
begin
  for o : OpIndex do
    if ops[o].state = OP_WAIT & ops[o].line = l then
      ops[o].state := OP_REPLAY;
      undefine ops[o].wait_way;
    end;
  end;
end;

procedure wait_op(o : OpIndex; for_way : boolean);
begin
  ops[o].state    := OP_WAIT;
  ops[o].wait_way := for_way;
end;

procedure launch_op(o : OpIndex);
var base : Version;
begin
  check_port_order(o);
  base := way.value;
  for p : OpIndex do
    if ops[p].state = OP_PIPE & ops[p].line = ops[o].line & ops[p].value > base then
      base := ops[p].value;
    end;
  end;
  if base != latest[ops[o].line] then
    error "atomic read a stale word";
  end;
  ops[o].value := base + 1;
  latest[ops[o].line] := base + 1;
  ops[o].state := OP_PIPE;
  if way.fresh & way.fresh_op = o then
    way.fresh := false;
    undefine way.fresh_op;
  end;
end;

procedure send_reply(reply : SnoopReply);
begin
  if d2h_reply != REPLY_NONE then
    error "second snoop response";
  end;
  d2h_reply := reply;
end;

-- ------------------------------------------------------------------ start
ruleset start : 0..LINE_COUNT do
  startstate "cache warm or cold"
  begin
    for o : OpIndex do
      ops[o].state := OP_IDLE;
      undefine ops[o].line;
      undefine ops[o].port;
      undefine ops[o].wait_way;
      undefine ops[o].value;
      undefine ops[o].status;
    end;

    undefine way;
    way.reserved := false;
    way.fresh    := false;
    if start = LINE_COUNT then
      way.content := WAY_INVALID;
    else
      way.content := WAY_MODIFIED;
      way.line    := start;
      way.value   := 0;
    end;

    for e : Entry do
      undefine tracker[e];
      tracker[e].valid := false;
      undefine d2h_rdown[e];
      d2h_rdown[e].present := false;
      h2d_go[e] := GO_NONE;
      undefine h2d_data[e];
      h2d_data[e].present := false;
    end;
    for r : Row do
      undefine rows[r];
      rows[r].state := ROW_FREE;
      undefine d2h_evict[r];
      d2h_evict[r].present := false;
      h2d_pull[r] := PULL_NONE;
      undefine d2h_pull_data[r];
      d2h_pull_data[r].present := false;
      host_pull_open[r] := false;
    end;
    snoop_stage := SNOOP_NONE;
    undefine snoop_line;
    d2h_reply := REPLY_NONE;
    undefine d2h_snoop_data;
    d2h_snoop_data.present := false;
    undefine h2d_snoop;
    h2d_snoop.present := false;

    for l : Line do
      latest[l]      := 0;
      host_memory[l] := 0;
      host_awaits[l] := false;
      if start = l then
        host_directory[l] := DIR_DEVICE;
      else
        host_directory[l] := DIR_NONE;
      end;
    end;
    undefine host_snoop;
    host_snoop.open := false;
    error_budget    := 1;
    other_state     := OTHER_IDLE;
    undefine other_line;
    undefine other_value;
    other_written   := false;
    done_phase      := false;
  end;
end;

-- ------------------------------------------------------------------ engines
-- Op 0 is fixed to line 0 and port 0 because lines and ports are symmetric.
ruleset o : OpIndex; l : Line; p : Port do
  rule "engine request"
    ops[o].state = OP_IDLE & (o = 0 | ops[o-1].state != OP_IDLE) & (o != 0 | (l = 0 & p = 0)) &
    !(exists q : OpIndex do ops[q].state = OP_LOOKUP | ops[q].state = OP_REPLAY end)
  ==>
  begin
    ops[o].state := OP_LOOKUP;
    ops[o].line  := l;
    ops[o].port  := p;
  end;
end;

-- ------------------------------------------------------------------ slice S2
ruleset o : OpIndex do
  rule "replay enters S2"
    ops[o].state = OP_REPLAY &
    !(exists q : OpIndex do ops[q].state = OP_LOOKUP | (q < o & ops[q].state = OP_REPLAY) end)
  ==>
  begin
    ops[o].state := OP_LOOKUP;
  end;

  rule "S2 decision"
    ops[o].state = OP_LOOKUP
  ==>
  var l : Line;
      e : Entry;
      r : Row;
      have_entry : boolean;
      have_row : boolean;
  begin
    l := ops[o].line;
    if exists p : OpIndex do p < o & ops[p].state = OP_REPLAY & ops[p].line = l end then
      ops[o].state := OP_REPLAY;
    elsif older_pending(o) then
      wait_op(o, false);
    elsif way.content = WAY_MODIFIED & way.line = l then
      if snoop_on(l) & !(way.fresh & way.fresh_op = o) then
        wait_op(o, false);
      else
        launch_op(o);
      end;
    elsif (way.content = WAY_EVICTING & way.line = l) | (way.reserved & way.fill_line = l) |
          (snoop_stage != SNOOP_NONE & snoop_line = l) | row_holds(l) then
      -- A line with a writeback row in use sends no RdOwn. The host could
      -- otherwise take the old DirtyEvict as giving up the new grant.
      wait_op(o, false);
    else
      have_entry := false;
      have_row   := false;
      for i : Entry do
        if !have_entry & entry_free(i) then
          e := i;
          have_entry := true;
        end;
      end;
      for i : Row do
        if !have_row & row_free(i) then
          r := i;
          have_row := true;
        end;
      end;
      if way_eligible() & have_entry & (way.content = WAY_INVALID | have_row) then
        tracker[e].valid     := true;
        tracker[e].line      := l;
        tracker[e].go        := GO_NONE;
        tracker[e].data      := DATA_NONE;
        tracker[e].fill_sent := false;
        d2h_rdown[e].present := true;
        d2h_rdown[e].line    := l;
        if way.content = WAY_MODIFIED then
          rows[r].state := ROW_SENT;
          rows[r].line  := way.line;
          d2h_evict[r].present := true;
          d2h_evict[r].line    := way.line;
          way.content := WAY_EVICTING;
        end;
        way.reserved  := true;
        way.fill_line := l;
        wait_op(o, false);
      else
        wait_op(o, true);
      end;
    end;
  end;

  rule "way eligible, replay"
    ops[o].state = OP_WAIT & ops[o].wait_way & way_eligible()
  ==>
  begin
    replay_op(o);
  end;

  -- S3 to S8 retire in launch order, which for one line is version order
  rule "retire"
    ops[o].state = OP_PIPE &
    !(exists q : OpIndex do
        q != o & ops[q].state = OP_PIPE & ops[q].line = ops[o].line & ops[q].value < ops[o].value
      end)
  ==>
  begin
    if !(way.content = WAY_MODIFIED & way.line = ops[o].line) then
      error "atomic writes a line that left its way";
    end;
    way.value := ops[o].value;
    finish_op(o, STATUS_OK);
  end;
end;

-- ------------------------------------------------------------------ top, ownership tracker
ruleset e : Entry do
  rule "GO in"
    h2d_go[e] != GO_NONE
  ==>
  begin
    if !tracker[e].valid then
      error "GO for a CQID that is not outstanding";
    end;
    if tracker[e].go != GO_NONE then
      error "second GO for one RdOwn";
    end;
    tracker[e].go := h2d_go[e];
    h2d_go[e] := GO_NONE;
  end;

  rule "H2D data in"
    h2d_data[e].present
  ==>
  begin
    if !tracker[e].valid then
      error "H2D data for a CQID that is not outstanding";
    end;
    if tracker[e].data != DATA_NONE then
      error "second H2D data for one RdOwn";
    end;
    if h2d_data[e].goerr then
      tracker[e].data := DATA_ERROR;
    else
      tracker[e].data  := DATA_OK;
      tracker[e].value := h2d_data[e].value;
    end;
    undefine h2d_data[e];
    h2d_data[e].present := false;
  end;

  rule "fill to slice"
    tracker[e].valid & !tracker[e].fill_sent & tracker[e].go != GO_NONE & tracker[e].data != DATA_NONE &
    (tracker[e].go = GO_REFUSED | tracker[e].data = DATA_ERROR | way.content = WAY_INVALID)
  ==>
  begin
    tracker[e].fill_sent := true;
  end;

  -- The entry is freed only on fill_done, so a snoop that looks it up in the
  -- meantime is still held.
  rule "fill written, fill_done"
    tracker[e].valid & tracker[e].fill_sent
  ==>
  var l : Line;
      found : boolean;
  begin
    l := tracker[e].line;
    if !(way.reserved & way.fill_line = l) then
      error "fill for a way that is not reserved";
    end;
    way.reserved := false;
    undefine way.fill_line;

    if tracker[e].go = GO_OWN & tracker[e].data = DATA_OK then
      if way.content != WAY_INVALID then
        error "fill over a victim";
      end;
      if tracker[e].value != latest[l] then
        error "fill installs a stale line";
      end;
      way.content := WAY_MODIFIED;
      way.line    := l;
      way.value   := tracker[e].value;
      found := false;
      for o : OpIndex do
        if !found & ops[o].state = OP_WAIT & ops[o].line = l then
          way.fresh    := true;
          way.fresh_op := o;
          found := true;
        end;
      end;
      replay_line(l);
    else
      for o : OpIndex do
        if ops[o].state = OP_WAIT & ops[o].line = l then
          finish_op(o, STATUS_DATA_ERR);
        end;
      end;
    end;

    undefine tracker[e];
    tracker[e].valid := false;
  end;
end;

-- ------------------------------------------------------------------ top, writeback rows
ruleset r : Row do
  -- A pull or drop waits while a snoop of the same line is at the slice.
  rule "pull or drop in"
    h2d_pull[r] != PULL_NONE &
    !(rows[r].state = ROW_SENT & snoop_on(rows[r].line))
  ==>
  var kind : PullKind;
  begin
    kind := h2d_pull[r];
    h2d_pull[r] := PULL_NONE;
    if rows[r].state = ROW_SNOOPED then
      if kind = PULL_DATA then
        if d2h_pull_data[r].present then
          error "D2H data slot busy";
        end;
        d2h_pull_data[r].present := true;
        d2h_pull_data[r].line    := rows[r].line;
        d2h_pull_data[r].bogus   := true;
      end;
      replay_line(rows[r].line);
      undefine rows[r];
      rows[r].state := ROW_FREE;
    elsif rows[r].state = ROW_SENT then
      if kind = PULL_DATA then
        rows[r].state := ROW_PULLING;
      else
        if !(way.content = WAY_EVICTING & way.line = rows[r].line) then
          error "drop for a way that is not evicting";
        end;
        way.content := WAY_INVALID;
        undefine way.line;
        undefine way.value;
        replay_line(rows[r].line);
        undefine rows[r];
        rows[r].state := ROW_FREE;
      end;
    else
      error "GO_WritePull for a row that is not outstanding";
    end;
  end;

  ruleset direct : boolean do
    rule "victim read"
      rows[r].state = ROW_PULLING
    ==>
    var l : Line;
    begin
      l := rows[r].line;
      if !(way.content = WAY_EVICTING & way.line = l) then
        error "pull of a way that is not evicting";
      end;
      if way.value != latest[l] then
        error "victim read a stale line";
      end;
      if direct then
        d2h_pull_data[r].present := true;
        d2h_pull_data[r].line    := l;
        d2h_pull_data[r].value   := way.value;
        d2h_pull_data[r].bogus   := false;
        undefine rows[r];
        rows[r].state := ROW_FREE;
      else
        rows[r].state := ROW_HELD;
        rows[r].value := way.value;
      end;
      way.content := WAY_INVALID;
      undefine way.line;
      undefine way.value;
      replay_line(l);
    end;
  end;

  rule "held row to D2H data"
    rows[r].state = ROW_HELD
  ==>
  begin
    d2h_pull_data[r].present := true;
    d2h_pull_data[r].line    := rows[r].line;
    d2h_pull_data[r].value   := rows[r].value;
    d2h_pull_data[r].bogus   := false;
    replay_line(rows[r].line);
    undefine rows[r];
    rows[r].state := ROW_FREE;
  end;
end;

-- ------------------------------------------------------------------ top, snoop dispatch
procedure dispatch_snoop(l : Line);
begin
  if exists e : Entry do tracker[e].valid & tracker[e].line = l & tracker[e].go = GO_OWN end then
    snoop_stage := SNOOP_HELD;
    snoop_line  := l;
  elsif tracker_holds(l) |
        (exists r : Row do
           (rows[r].state = ROW_PULLING | rows[r].state = ROW_HELD) & rows[r].line = l
         end) then
    send_reply(REPLY_IHITI);
    snoop_stage := SNOOP_NONE;
    undefine snoop_line;
  else
    snoop_stage := SNOOP_SLICE;
    snoop_line  := l;
  end;
end;

-- The link keeps a snoop behind an earlier GO of the same line. Without
-- that order the device answers RspIHitI before its GO and then installs the
-- line while another agent owns it.
rule "snoop in"
  h2d_snoop.present & snoop_stage = SNOOP_NONE &
  !(exists e : Entry do h2d_go[e] != GO_NONE & tracker[e].valid & tracker[e].line = h2d_snoop.line end)
==>
var l : Line;
begin
  l := h2d_snoop.line;
  undefine h2d_snoop;
  h2d_snoop.present := false;
  dispatch_snoop(l);
end;

-- A released snoop looks up the writeback rows again, because the filled
-- line can have been chosen as a victim and pulled while the snoop was held.
rule "held snoop released"
  snoop_stage = SNOOP_HELD & !tracker_holds(snoop_line)
==>
begin
  dispatch_snoop(snoop_line);
end;

-- ------------------------------------------------------------------ slice, snoop
rule "snoop at slice"
  snoop_stage = SNOOP_SLICE & !pipe_busy(snoop_line) &
  !(way.fresh & way.line = snoop_line)
==>
var l : Line;
begin
  l := snoop_line;
  if way.content != WAY_INVALID & way.line = l then
    if way.value != latest[l] then
      error "snoop read a stale line";
    end;
    send_reply(REPLY_IFWDM);
    d2h_snoop_data.present := true;
    d2h_snoop_data.line    := l;
    d2h_snoop_data.value   := way.value;
    d2h_snoop_data.bogus   := false;
    if way.content = WAY_EVICTING then
      for r : Row do
        if rows[r].state = ROW_SENT & rows[r].line = l then
          rows[r].state := ROW_SNOOPED;
        end;
      end;
    end;
    way.content := WAY_INVALID;
    undefine way.line;
    undefine way.value;
  else
    send_reply(REPLY_IHITI);
  end;
  snoop_stage := SNOOP_NONE;
  undefine snoop_line;
  replay_line(l);
end;

-- ------------------------------------------------------------------ host
ruleset e : Entry; grant : 0..2 do
  rule "host takes RdOwn"
    d2h_rdown[e].present &
    !(host_snoop.open & host_snoop.line = d2h_rdown[e].line) &
    !host_awaits[d2h_rdown[e].line] &
    (grant = 0 | error_budget > 0)
  ==>
  var l : Line;
  begin
    l := d2h_rdown[e].line;
    undefine d2h_rdown[e];
    d2h_rdown[e].present := false;
    if host_directory[l] = DIR_DEVICE then
      error "RdOwn for a line the device still owns";
    end;
    if host_directory[l] = DIR_OTHER then
      host_memory[l]    := other_value;
      host_directory[l] := DIR_NONE;
      other_state       := OTHER_FINISHED;
      undefine other_line;
      undefine other_value;
    end;

    h2d_data[e].present := true;
    h2d_data[e].value   := host_memory[l];
    h2d_data[e].goerr   := (grant = 2);
    if grant = 1 then
      h2d_go[e] := GO_REFUSED;
    else
      h2d_go[e] := GO_OWN;
    end;
    if grant = 0 then
      host_directory[l] := DIR_DEVICE;
    else
      error_budget := error_budget - 1;
    end;
  end;
end;

ruleset r : Row; drop : boolean do
  rule "host takes DirtyEvict"
    d2h_evict[r].present &
    (!drop | host_directory[d2h_evict[r].line] != DIR_DEVICE)
  ==>
  var l : Line;
  begin
    l := d2h_evict[r].line;
    undefine d2h_evict[r];
    d2h_evict[r].present := false;
    if host_directory[l] = DIR_DEVICE then
      host_directory[l] := DIR_NONE;
      host_awaits[l]    := !(host_snoop.open & host_snoop.line = l & host_snoop.data);
    end;
    if drop then
      h2d_pull[r] := PULL_DROP;
    else
      h2d_pull[r] := PULL_DATA;
      host_pull_open[r] := true;
    end;
  end;
end;

rule "host takes snoop response"
  d2h_reply != REPLY_NONE
==>
begin
  if !host_snoop.open | host_snoop.reply != REPLY_NONE then
    error "snoop response without a snoop";
  end;
  if d2h_reply = REPLY_IHITI & host_snoop.data then
    error "RspIHitI with snoop data";
  end;
  host_snoop.reply := d2h_reply;
  d2h_reply := REPLY_NONE;
end;

rule "host takes snoop data"
  d2h_snoop_data.present
==>
var l : Line;
begin
  l := d2h_snoop_data.line;
  if !host_snoop.open | host_snoop.data | host_snoop.line != l | host_snoop.reply = REPLY_IHITI then
    error "snoop data without RspIFwdM";
  end;
  if d2h_snoop_data.value != latest[l] then
    error "host took a stale line";
  end;
  host_memory[l] := d2h_snoop_data.value;
  host_awaits[l] := false;
  host_snoop.data := true;
  undefine d2h_snoop_data;
  d2h_snoop_data.present := false;
end;

ruleset r : Row do
  rule "host takes pull data"
    d2h_pull_data[r].present
  ==>
  var l : Line;
  begin
    l := d2h_pull_data[r].line;
    if !host_pull_open[r] then
      error "D2H data without GO_WritePull";
    end;
    if !d2h_pull_data[r].bogus then
      if d2h_pull_data[r].value != latest[l] then
        error "host took a stale line";
      end;
      host_memory[l] := d2h_pull_data[r].value;
      host_awaits[l] := false;
    end;
    host_pull_open[r] := false;
    undefine d2h_pull_data[r];
    d2h_pull_data[r].present := false;
  end;
end;

rule "host snoop complete"
  host_snoop.open & host_snoop.reply != REPLY_NONE &
  (host_snoop.reply = REPLY_IHITI | host_snoop.data)
==>
begin
  if host_directory[host_snoop.line] = DIR_DEVICE then
    host_directory[host_snoop.line] := DIR_NONE;
  end;
  undefine host_snoop;
  host_snoop.open := false;
end;

-- ------------------------------------------------------------------ other agent
ruleset l : Line do
  rule "other agent asks"
    other_state = OTHER_IDLE
  ==>
  begin
    other_state := OTHER_WANTS;
    other_line  := l;
  end;
end;

rule "host snoops the device"
  other_state = OTHER_WANTS & !host_snoop.open & host_directory[other_line] = DIR_DEVICE
==>
begin
  host_snoop.open  := true;
  host_snoop.line  := other_line;
  host_snoop.reply := REPLY_NONE;
  host_snoop.data  := false;
  h2d_snoop.present := true;
  h2d_snoop.line    := other_line;
end;

rule "host grants the other agent"
  other_state = OTHER_WANTS & !host_snoop.open &
  host_directory[other_line] = DIR_NONE & !host_awaits[other_line]
==>
begin
  other_state := OTHER_OWNS;
  other_value := host_memory[other_line];
  host_directory[other_line] := DIR_OTHER;
end;

rule "other agent writes"
  other_state = OTHER_OWNS & !other_written
==>
begin
  latest[other_line] := latest[other_line] + 1;
  other_value   := latest[other_line];
  other_written := true;
end;

rule "other agent writes back"
  other_state = OTHER_OWNS
==>
begin
  host_memory[other_line]    := other_value;
  host_directory[other_line] := DIR_NONE;
  other_state := OTHER_FINISHED;
  undefine other_line;
  undefine other_value;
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
invariant "one owner a line"
  forall l : Line do
    !(device_owns(l) & other_state = OTHER_OWNS & other_line = l)
  end;

invariant "host copy is the latest when the device holds none"
  forall l : Line do
    device_copy(l) | (other_state = OTHER_OWNS & other_line = l) | host_memory[l] = latest[l]
  end;

invariant "one RdOwn a line"
  forall e : Entry do
    forall f : Entry do
      e = f | !tracker[e].valid | !tracker[f].valid | tracker[e].line != tracker[f].line
    end
  end;

invariant "RdOwn and DirtyEvict never outstanding for one line"
  forall l : Line do
    !(tracker_holds(l) & row_holds(l))
  end;

invariant "fresh line is held"
  !way.fresh | way.content = WAY_MODIFIED;

liveness "every atomic completes and every message is answered"
  quiet();
