-- SIZES

const
  INPUTS: 2;          -- ingress ports on links 0 and 1
  OUTPUTS: 2;         -- egress ports on links 0 and 1
  LINKS: 2;
  STAGES: 1;
  PLANES: 2;
  QUEUE_DEPTH: 2;
  EGRESS_DEPTH: 2;
  FREE_CAP: 2;
  PAIR_LIMIT: 6;      -- QUEUE_DEPTH + PLANES + EGRESS_DEPTH

-- TYPES

type
  Input: 0..INPUTS-1;
  Output: 0..OUTPUTS-1;
  Link: 0..LINKS-1;
  Stage: 0..STAGES-1;
  Plane: 0..PLANES-1;
  PlaneCount: 0..PLANES;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  EgressIndex: 0..EGRESS_DEPTH-1;
  EgressCount: 0..EGRESS_DEPTH;
  FreeCount: 0..FREE_CAP;
  Rank: 0..PAIR_LIMIT-1;
  PairCount: 0..PAIR_LIMIT;

  -- rank counts the older cells of the same input and output that have not drained
  Cell: record
    source: Input;
    dest: Output;
    rank: Rank;
  end;

  IngressState: enum { QUEUED, WORD0_SENT, BOTH_SENT };

  IngressEntry: record
    state: IngressState;
    cell: Cell;
  end;

  DispatchPhase: enum { SLOT_START, AWAIT_RESULT, SLOT_END };

  Port: record
    count: QueueCount;
    entry: array [QueueIndex] of IngressEntry;
    phase: DispatchPhase;
    plane: Plane;
    candidates: PlaneCount;
    cursor: PlaneCount;
    carried: array [Plane] of QueueIndex;
  end;

  Attempt: record
    full: boolean;
    active: boolean;
    dest: Output;
  end;

  Result: record
    full: boolean;
    plane: Plane;
    success: boolean;
  end;

  WordKind: enum { NOTHING, WORD0, WORD1 };

  Word: record
    kind: WordKind;
    cell: Cell;
  end;

  Channel: record
    count: 0..2;
    word: array [0..1] of Word;
  end;

  EgressState: enum { ASSEMBLING, COMMITTED };

  EgressEntry: record
    state: EgressState;
    plane: Plane;
    cell: Cell;
  end;

  Egress: record
    count: EgressCount;
    entry: array [EgressIndex] of EgressEntry;
    next_plane: Plane;
  end;

-- STATE

var
  port: array [Input] of Port;
  attempt: array [Plane] of array [Input] of Attempt;
  result: array [Input] of Result;
  deliver: array [Plane] of array [Output] of Channel;
  setup_plane: Plane;
  free_snapshot: array [Output] of FreeCount;
  delivered: array [Output] of FreeCount;
  path: array [Plane] of array [Input] of Output;
  egress: array [Output] of Egress;
  alive: array [Input] of array [Output] of PairCount;

-- CHANNELS

procedure push_word(var channel: Channel; kind: WordKind; cell: Cell);
begin
  if channel.count = 2 then
    error "channel overflow";
  end;
  channel.word[channel.count].kind := kind;
  channel.word[channel.count].cell := cell;
  channel.count := channel.count + 1;
end;

procedure push_mark(var channel: Channel);
begin
  if channel.count = 2 then
    error "channel overflow";
  end;
  channel.word[channel.count].kind := NOTHING;
  undefine channel.word[channel.count].cell;
  channel.count := channel.count + 1;
end;

procedure pop(var channel: Channel);
begin
  if channel.count = 2 then
    channel.word[0] := channel.word[1];
  end;
  undefine channel.word[channel.count - 1];
  channel.count := channel.count - 1;
end;

-- A while loop, because a for loop whose upper bound is below its lower bound
-- counts down in this checker instead of running no times.
function bit(value: Link; stage: Stage): 0..1;
var
  shifted: Link;
  remaining: Stage;
begin
  shifted := value;
  remaining := stage;
  while remaining > 0 do
    shifted := shifted / 2;
    remaining := remaining - 1;
  end;
  return shifted % 2;
end;

-- A word leaves the dispatcher on the plane's data state. Words are not held
-- inside the planes, so this model takes them straight to the egress channel.
procedure send_word(p: Plane; i: Input; kind: WordKind; cell: Cell);
var
  o: Output;
begin
  if isundefined(path[p][i]) then
    error "word on a plane input with no path";
  end;
  o := path[p][i];
  if cell.dest != o then
    error "word carried to another output";
  end;
  push_word(deliver[p][o], kind, cell);
  if kind = WORD1 then
    undefine path[p][i];
  end;
end;

-- DISPATCHER

procedure send_attempt(i: Input);
begin
  alias d: port[i]; a: attempt[d.plane][i] do
    if a.full then
      error "attempt sent while the last one is unread";
    end;
    a.full := true;
    a.active := d.cursor < d.candidates;
    if a.active then
      a.dest := d.entry[d.cursor].cell.dest;
    end;
  end;
end;

-- An arrival changes nothing that another step reads until the next candidate
-- snapshot, so cells arrive only between the free and the snapshot.
ruleset i: Input; o: Output do
  rule "cell arrives"
    port[i].phase = SLOT_START
    & port[i].count < QUEUE_DEPTH
  ==>
  begin
    alias d: port[i] do
      d.entry[d.count].state := QUEUED;
      d.entry[d.count].cell.source := i;
      d.entry[d.count].cell.dest := o;
      d.entry[d.count].cell.rank := alive[i][o];
      alive[i][o] := alive[i][o] + 1;
      d.count := d.count + 1;
    end;
  end;
end;

ruleset i: Input do
  rule "take candidates"
    port[i].phase = SLOT_START
  ==>
  begin
    alias d: port[i] do
      if d.count < PLANES then
        d.candidates := d.count;
      else
        d.candidates := PLANES;
      end;
      d.cursor := 0;
      d.plane := 0;
      d.phase := AWAIT_RESULT;
      send_attempt(i);
    end;
  end;

  rule "take result"
    result[i].full
  ==>
  begin
    alias d: port[i]; r: result[i] do
      if d.phase != AWAIT_RESULT then
        error "result arrived outside an attempt";
      end;
      if r.plane != d.plane then
        error "result of another plane";
      end;

      -- success streams word 0 and moves on to the next candidate
      if r.success then
        if d.cursor >= d.candidates then
          error "success of an idle attempt";
        end;
        if d.entry[d.cursor].state != QUEUED then
          error "candidate sent twice";
        end;
        d.entry[d.cursor].state := WORD0_SENT;
        send_word(d.plane, i, WORD0, d.entry[d.cursor].cell);
        d.carried[d.plane] := d.cursor;
        d.cursor := d.cursor + 1;
      end;
      r.full := false;
      undefine r.plane;
      undefine r.success;

      -- next plane or end of the slot
      if d.plane = PLANES - 1 then
        d.phase := SLOT_END;
        cover "head fails every plane" d.candidates > 0 & d.cursor = 0;
        cover "one port sends a cell on every plane" d.cursor = PLANES;
        undefine d.plane;
        undefine d.candidates;
      else
        d.plane := d.plane + 1;
        send_attempt(i);
      end;
    end;
  end;

  -- The free waits for every word-1 read, as the free at the end of t = 15 follows
  -- the last read at t = 14. The pipeline model checks that timing.
  rule "free sent entries"
    port[i].phase = SLOT_END
    & forall p: Plane do isundefined(port[i].carried[p]) end
  ==>
  begin
    alias d: port[i] do
      for k: QueueIndex do
        if k < d.cursor then
          if d.entry[k].state = QUEUED then
            error "entry freed without being sent";
          end;
          if d.entry[k].state = WORD0_SENT then
            error "entry freed before its word 1 was read";
          end;
        end;
      end;
      for k: QueueIndex do
        if k + d.cursor < d.count then
          d.entry[k] := d.entry[k + d.cursor];
        end;
      end;
      for k: QueueIndex do
        if k + d.cursor >= d.count then
          undefine d.entry[k];
        end;
      end;
      d.count := d.count - d.cursor;
      d.phase := SLOT_START;
      undefine d.cursor;
    end;
  end;
end;

-- Word-1 reads come after the slot's last result and in plane order, as the
-- read of plane p at t = 2p+8 follows the last result at t = 2P-1.
ruleset i: Input do
  rule "read word 1"
    port[i].phase = SLOT_END
    & exists p: Plane do !isundefined(port[i].carried[p]) end
  ==>
  var
    p: Plane;
  begin
    alias d: port[i] do
      p := 0;
      while isundefined(d.carried[p]) do
        p := p + 1;
      end;
      if d.entry[d.carried[p]].state != WORD0_SENT then
        error "word 1 read of an entry that did not send word 0";
      end;
      d.entry[d.carried[p]].state := BOTH_SENT;
      send_word(p, i, WORD1, d.entry[d.carried[p]].cell);
      undefine d.entry[d.carried[p]].cell;
      undefine d.carried[p];
    end;
  end;
end;

-- PLANES

function path_clear(p: Plane): boolean;
begin
  return forall o: Output do deliver[p][o].count = 0 end;
end;

-- The set-up waits for the plane's words of the last slot, as the data state is
-- copied at the end of 2p+19, after the last word at 2p+18.
ruleset p: Plane do
  rule "set up plane"
    setup_plane = p
    & (forall i: Input do attempt[p][i].full end)
    & (forall o: Output do !isundefined(free_snapshot[o]) end)
    & path_clear(p)
  ==>
  var
    active: array [Link] of boolean;
    dest: array [Link] of Link;
    origin: array [Link] of Link;
    upper: Link;
    lower: Link;
    width: Link;
    cross: boolean;
    swap_active: boolean;
    swap_link: Link;
    i: Input;
  begin
    -- inputs
    for l: Link do
      origin[l] := l;
      active[l] := false;
      dest[l] := 0;
      if l < INPUTS then
        active[l] := attempt[p][l].active;
        if active[l] then
          dest[l] := attempt[p][l].dest;
        end;
      end;
    end;

    -- stages, upper input wins
    width := 1;
    for s: Stage do
      for a: Link do
        if bit(a, s) = 0 then
          upper := a;
          lower := a + width;
          if active[upper] then
            cross := bit(dest[upper], s) = 1;
            if active[lower] & bit(dest[lower], s) = bit(dest[upper], s) then
              active[lower] := false;
              cover "lower input loses a conflict" true;
            end;
          elsif active[lower] then
            cross := bit(dest[lower], s) = 0;
          else
            cross := false;
          end;
          if cross then
            swap_active := active[upper];
            active[upper] := active[lower];
            active[lower] := swap_active;
            swap_link := dest[upper];
            dest[upper] := dest[lower];
            dest[lower] := swap_link;
            swap_link := origin[upper];
            origin[upper] := origin[lower];
            origin[lower] := swap_link;
          end;
        end;
      end;
      if s < STAGES - 1 then
        width := width * 2;
      end;
    end;

    -- egress-full gate
    for l: Link do
      if active[l] then
        if l >= OUTPUTS | dest[l] != l then
          error "active header at the wrong output";
        end;
        if delivered[l] = free_snapshot[l] then
          active[l] := false;
          cover "gate refuses after a delivery in the slot" delivered[l] > 0;
        else
          delivered[l] := delivered[l] + 1;
        end;
      end;
    end;

    -- marks for outputs that get no cell
    for o: Output do
      if !active[o] then
        push_mark(deliver[p][o]);
      end;
    end;

    -- results back along the set path
    for l: Link do
      if origin[l] < INPUTS then
        i := origin[l];
        if result[i].full then
          error "result sent while the last one is unread";
        end;
        result[i].full := true;
        result[i].plane := p;
        result[i].success := active[l];
        if active[l] then
          path[p][i] := l;
        end;
      end;
    end;

    for j: Input do
      attempt[p][j].full := false;
      undefine attempt[p][j].active;
      undefine attempt[p][j].dest;
    end;

    -- end of the slot
    if p = PLANES - 1 then
      setup_plane := 0;
      for o: Output do
        undefine free_snapshot[o];
        delivered[o] := 0;
      end;
    else
      setup_plane := p + 1;
    end;
  end;
end;

-- EGRESS

procedure lower_ranks(i: Input; o: Output);
begin
  for k: QueueIndex do
    if k < port[i].count & port[i].entry[k].state != BOTH_SENT then
      if port[i].entry[k].cell.dest = o then
        port[i].entry[k].cell.rank := port[i].entry[k].cell.rank - 1;
      end;
    end;
  end;
  for p: Plane do
    for k := 0 to 1 do
      if k < deliver[p][o].count then
        if deliver[p][o].word[k].kind != NOTHING then
          if deliver[p][o].word[k].cell.source = i then
            deliver[p][o].word[k].cell.rank := deliver[p][o].word[k].cell.rank - 1;
          end;
        end;
      end;
    end;
  end;
  for k: EgressIndex do
    if k < egress[o].count then
      if egress[o].entry[k].cell.source = i then
        egress[o].entry[k].cell.rank := egress[o].entry[k].cell.rank - 1;
      end;
    end;
  end;
end;

-- Word 0 and the marks are taken in plane order. Word 1 never waits.
ruleset p: Plane; o: Output do
  rule "egress takes word"
    deliver[p][o].count > 0
    & (deliver[p][o].word[0].kind = WORD1 | p <= egress[o].next_plane)
  ==>
  var
    found: boolean;
  begin
    alias e: egress[o]; w: deliver[p][o].word[0] do
      if w.kind = WORD1 then
        found := false;
        for k: EgressIndex do
          if k < e.count then
            if e.entry[k].state = ASSEMBLING & e.entry[k].plane = p then
              if e.entry[k].cell != w.cell then
                error "word 1 of another cell";
              end;
              e.entry[k].state := COMMITTED;
              undefine e.entry[k].plane;
              found := true;
            end;
          end;
        end;
        if !found then
          error "word 1 without its word 0";
        end;
      else
        if p != e.next_plane then
          error "second word 0 or mark from one plane in a slot";
        end;
        if w.kind = WORD0 then
          if e.count = EGRESS_DEPTH then
            error "egress queue overflow";
          end;
          e.entry[e.count].state := ASSEMBLING;
          e.entry[e.count].plane := p;
          e.entry[e.count].cell := w.cell;
          e.count := e.count + 1;
          cover "egress queue fills" e.count = EGRESS_DEPTH;
        end;

        -- the last plane closes the slot and sends the free count
        if p = PLANES - 1 then
          e.next_plane := 0;
          if !isundefined(free_snapshot[o]) then
            error "free count written while the last one is unused";
          end;
          if EGRESS_DEPTH - e.count < FREE_CAP then
            free_snapshot[o] := EGRESS_DEPTH - e.count;
          else
            free_snapshot[o] := FREE_CAP;
          end;
        else
          e.next_plane := p + 1;
        end;
      end;
    end;
    pop(deliver[p][o]);
  end;
end;

ruleset o: Output do
  rule "drain"
    egress[o].count > 0
    & egress[o].entry[0].state = COMMITTED
  ==>
  var
    cell: Cell;
  begin
    alias e: egress[o] do
      cell := e.entry[0].cell;
      cover "cell drains before its ingress entry is freed"
        exists k: QueueIndex do k < port[cell.source].count & port[cell.source].entry[k].state = BOTH_SENT end;
      if cell.rank != 0 then
        error "cells of one input to one output left out of order";
      end;
      for k: EgressIndex do
        if k + 1 < e.count then
          e.entry[k] := e.entry[k + 1];
        end;
      end;
      undefine e.entry[e.count - 1];
      e.count := e.count - 1;
    end;
    alive[cell.source][o] := alive[cell.source][o] - 1;
    lower_ranks(cell.source, o);
  end;
end;

-- START

startstate "reset"
begin
  for i: Input do
    undefine port[i];
    port[i].count := 0;
    port[i].phase := SLOT_START;
    result[i].full := false;
    undefine result[i].plane;
    undefine result[i].success;
    for o: Output do
      alive[i][o] := 0;
    end;
  end;
  for p: Plane do
    for i: Input do
      attempt[p][i].full := false;
      undefine attempt[p][i].active;
      undefine attempt[p][i].dest;
      undefine path[p][i];
    end;
    for o: Output do
      deliver[p][o].count := 0;
      undefine deliver[p][o].word;
    end;
  end;
  setup_plane := 0;
  for o: Output do
    free_snapshot[o] := FREE_CAP;
    delivered[o] := 0;
    undefine egress[o];
    egress[o].count := 0;
    egress[o].next_plane := 0;
  end;
end;

-- PROPERTIES

-- Words held for each input and output. A cell in flight holds word 0 on the
-- plane or at the egress and word 1 in the ingress queue, on the plane or at
-- the egress. A sent entry that waits for its free holds nothing.
function ownership_holds(): boolean;
var
  word0: array [Input] of array [Output] of 0..PAIR_LIMIT * 2;
  word1: array [Input] of array [Output] of 0..PAIR_LIMIT * 2;
begin
  for i: Input do
    for o: Output do
      word0[i][o] := 0;
      word1[i][o] := 0;
    end;
  end;

  -- ingress entries
  for i: Input do
    for k: QueueIndex do
      if k < port[i].count then
        alias entry: port[i].entry[k] do
          if entry.state = QUEUED then
            word0[i][entry.cell.dest] := word0[i][entry.cell.dest] + 1;
          end;
          if entry.state != BOTH_SENT then
            word1[i][entry.cell.dest] := word1[i][entry.cell.dest] + 1;
          end;
        end;
      end;
    end;
  end;

  -- words on the planes
  for p: Plane do
    for o: Output do
      for k := 0 to 1 do
        if k < deliver[p][o].count then
          alias w: deliver[p][o].word[k] do
            if w.kind = WORD0 then
              word0[w.cell.source][o] := word0[w.cell.source][o] + 1;
            elsif w.kind = WORD1 then
              word1[w.cell.source][o] := word1[w.cell.source][o] + 1;
            end;
          end;
        end;
      end;
    end;
  end;

  -- egress entries
  for o: Output do
    for k: EgressIndex do
      if k < egress[o].count then
        alias entry: egress[o].entry[k] do
          word0[entry.cell.source][o] := word0[entry.cell.source][o] + 1;
          if entry.state = COMMITTED then
            word1[entry.cell.source][o] := word1[entry.cell.source][o] + 1;
          end;
        end;
      end;
    end;
  end;

  return forall i: Input do forall o: Output do
    word0[i][o] = alive[i][o] & word1[i][o] = alive[i][o]
  end end;
end;

invariant "each word of a live cell has exactly one holder"
  ownership_holds();

cover "a later plane waits for an earlier one at the egress"
  exists o: Output do
    egress[o].next_plane = 0 & deliver[0][o].count = 0 & deliver[1][o].count > 0
  end;

liveness "every cell can leave"
  forall i: Input do forall o: Output do alive[i][o] = 0 end end;
