-- SIZES AND TIMELINE

const
  PLANES: 4;
  DEPTH: 8;            -- cut down from 32 entries
  LAST_CYCLE: 17;
  WORD1_DELAY: 8;      -- word 1 of plane p is read at t = 2p+8
  FREE_CYCLE: 15;      -- sent entries are freed at the end of this cycle

-- TYPES

type
  Cycle: 0..LAST_CYCLE;
  Plane: 0..PLANES-1;
  PlaneCount: 0..PLANES;
  Entry: 0..DEPTH-1;
  Count: 0..DEPTH;
  Beats: 1..7;

  -- cells are numbered from the next one to leave, so cells that left are negative
  CellId: -PLANES..DEPTH+1;

  BeatChoice: enum { IDLE, NEXT_BEAT, FIRST_ACTIVE, FIRST_INACTIVE };
  PendingWord: enum { NO_WORD, WORD0, WORD1 };

-- STATE

var
  t: Cycle;

  -- ingress assembly
  in_progress: boolean;
  beats: Beats;
  progress_id: CellId;
  progress_active: boolean;
  pending: PendingWord;
  pending_intact: boolean;
  pending_id: CellId;
  pending_active: boolean;
  credit: boolean;
  next_id: CellId;

  -- queue, SRAM and header flops
  head: Entry;
  count: Count;
  word0: array [Entry] of CellId;
  word1: array [Entry] of CellId;
  header: array [Entry] of CellId;

  -- dispatcher
  candidates: PlaneCount;
  cursor: PlaneCount;
  attempt_active: array [Plane] of boolean;
  attempt_id: array [Plane] of CellId;
  result: array [Plane] of boolean;
  stream: array [Plane] of CellId;
  sram_data: CellId;

-- TIMELINE

function read_cycle(c: Cycle): boolean;
begin
  return c % 2 = 0 & c <= 2 * (PLANES - 1) + WORD1_DELAY;
end;

function ready(): boolean;
begin
  if pending != NO_WORD & read_cycle(t) then
    return false;
  end;
  if in_progress & beats = 7 & !credit then
    return false;
  end;
  if !in_progress & (count = DEPTH | (count = DEPTH - 1 & pending = WORD1)) then
    return false;
  end;
  return true;
end;

function resolving(): boolean;
begin
  return t % 2 = 1 & t < 2 * PLANES & attempt_active[(t - 1) / 2];
end;

-- Successful candidates are taken in order, so plane p carries the candidate
-- after those that succeeded on planes 0 to p-1.
function carried_entry(p: Plane): Entry;
var
  index: PlaneCount;
begin
  index := 0;
  for q: Plane do
    if q < p & result[q] then
      index := index + 1;
    end;
  end;
  return (head + index) % DEPTH;
end;

-- a cell sent on plane p in this slot whose word 1 is read after cycle t
function awaiting_word1(e: Entry): boolean;
begin
  return exists p: Plane do
    2 * p + 1 < t & t <= 2 * p + WORD1_DELAY & result[p] & carried_entry(p) = e
  end;
end;

procedure renumber();
begin
  for e: Entry do
    if !isundefined(word0[e]) then
      word0[e] := word0[e] - 1;
    end;
    if !isundefined(word1[e]) then
      word1[e] := word1[e] - 1;
    end;
    if !isundefined(header[e]) then
      header[e] := header[e] - 1;
    end;
  end;
  for p: Plane do
    if !isundefined(attempt_id[p]) then
      attempt_id[p] := attempt_id[p] - 1;
    end;
    if !isundefined(stream[p]) then
      stream[p] := stream[p] - 1;
    end;
  end;
  if !isundefined(progress_id) then
    progress_id := progress_id - 1;
  end;
  if !isundefined(pending_id) then
    pending_id := pending_id - 1;
  end;
  if !isundefined(sram_data) then
    sram_data := sram_data - 1;
  end;
  next_id := next_id - 1;
end;

-- CLOCK

-- One rule is one cycle. The upstream offers a beat or not, and an active
-- attempt succeeds or fails on its plane.
ruleset beat: BeatChoice; success: boolean do
  rule "clock"
    (beat = IDLE | ready())
    & (beat != NEXT_BEAT | in_progress)
    & (!success | resolving())
  ==>
  var
    write_now: boolean;
    tail: Entry;
    appended: boolean;
    departed: boolean;
    freed: PlaneCount;
    plane: Plane;
    entry: Entry;
    read_data: CellId;
  begin
    write_now := pending != NO_WORD & !read_cycle(t);
    tail := (head + count) % DEPTH;
    appended := false;
    departed := false;
    freed := 0;
    undefine read_data;

    -- INGRESS WRITE
    if write_now then
      if count = DEPTH then
        error "ingress write into a queued entry";
      end;
      if awaiting_word1(tail) then
        error "entry overwritten before its word 1 was read";
      end;
      if pending = WORD0 then
        if pending_intact & progress_active then
          word0[tail] := progress_id;
          header[tail] := progress_id;
        else
          undefine word0[tail];
          undefine header[tail];
        end;
      else
        appended := pending_active;
        if pending_intact & pending_active then
          word1[tail] := pending_id;
        else
          undefine word1[tail];
        end;
        if !pending_active then
          undefine word0[tail];
          undefine header[tail];
        end;
        cover "cell appended in the edge that frees entries" t = FREE_CYCLE & appended & cursor > 0;
        cover "cell appended after the candidate snapshot" t = LAST_CYCLE & appended;
      end;
    end;

    -- WORD-0 READ
    if t % 2 = 0 & t < 2 * PLANES then
      plane := t / 2;
      if attempt_active[plane] then
        entry := (head + cursor) % DEPTH;
        if isundefined(word0[entry]) then
          error "word 0 read of an entry that holds no cell";
        end;
        read_data := word0[entry];
      end;
    end;

    -- WORD-1 READ
    if t % 2 = 0 & t >= WORD1_DELAY & t < WORD1_DELAY + 2 * PLANES then
      plane := (t - WORD1_DELAY) / 2;
      if result[plane] then
        entry := carried_entry(plane);
        if isundefined(word1[entry]) then
          error "word 1 read of an entry that holds no cell";
        end;
        read_data := word1[entry];
        cover "word 1 read in the last read cycle before the free" t = 2 * (PLANES - 1) + WORD1_DELAY;
      end;
    end;

    if write_now & !isundefined(read_data) then
      error "SRAM read and write in one cycle";
    end;

    -- RESULT AND NEXT ATTEMPT
    if t % 2 = 1 & t < 2 * PLANES then
      plane := (t - 1) / 2;
      result[plane] := attempt_active[plane] & success;
      if result[plane] then
        if sram_data != attempt_id[plane] then
          error "word 0 belongs to another cell than the header";
        end;
        if sram_data != 0 then
          error "cells leave out of order";
        end;
        stream[plane] := sram_data;
        cursor := cursor + 1;
        departed := true;
      end;
      if plane < PLANES - 1 then
        attempt_active[plane + 1] := cursor < candidates;
        if attempt_active[plane + 1] then
          entry := (head + cursor) % DEPTH;
          if isundefined(header[entry]) then
            error "attempt loaded from an empty header";
          end;
          attempt_id[plane + 1] := header[entry];
        end;
      end;
      if plane = PLANES - 1 then
        cover "head fails every plane" attempt_active[plane] & cursor = 0;
      end;
      if plane = PLANES - 2 then
        undefine candidates;
      end;
      undefine attempt_active[plane];
      undefine attempt_id[plane];
    end;

    -- WORD 1 INTO THE STREAM REGISTER
    if t % 2 = 1 & t > WORD1_DELAY & t <= WORD1_DELAY + 2 * PLANES then
      plane := (t - WORD1_DELAY - 1) / 2;
      if result[plane] then
        if sram_data != stream[plane] then
          error "word 1 belongs to another cell than word 0";
        end;
      end;
    end;

    -- END OF STREAMS
    for p: Plane do
      if t = (2 * p + LAST_CYCLE) % (LAST_CYCLE + 1) then
        undefine result[p];
        undefine stream[p];
      end;
    end;

    -- FREE
    if t = FREE_CYCLE then
      cover "four cells leave in one slot" cursor = PLANES;
      cover "queue full when entries are freed" count = DEPTH & cursor > 0;
      for k: Plane do
        if k < cursor then
          entry := (head + k) % DEPTH;
          if exists p: Plane do t < 2 * p + WORD1_DELAY & result[p] & carried_entry(p) = entry end then
            error "entry freed before its word 1 was read";
          end;
          undefine word0[entry];
          undefine word1[entry];
          undefine header[entry];
        end;
      end;
      freed := cursor;
      undefine cursor;
    end;

    -- CANDIDATE SNAPSHOT
    if t = LAST_CYCLE then
      if count < PLANES then
        candidates := count;
      else
        candidates := PLANES;
      end;
      cursor := 0;
      attempt_active[0] := candidates > 0;
      if candidates > 0 then
        if isundefined(header[head]) then
          error "attempt loaded from an empty header";
        end;
        attempt_id[0] := header[head];
      end;
    end;

    -- QUEUE POINTERS
    head := (head + freed) % DEPTH;
    if appended & count - freed = DEPTH then
      error "ingress queue overflow";
    end;
    if appended then
      count := count - freed + 1;
    else
      count := count - freed;
    end;

    -- SRAM OUTPUT
    if isundefined(read_data) then
      undefine sram_data;
    else
      sram_data := read_data;
    end;

    -- INGRESS ASSEMBLY
    if write_now then
      pending := NO_WORD;
      undefine pending_intact;
      undefine pending_id;
      undefine pending_active;
    end;
    if beat != IDLE & pending != NO_WORD then
      pending_intact := false;
    end;
    switch beat
    case FIRST_ACTIVE, FIRST_INACTIVE:
      if in_progress & beats >= 4 then
        cover "partial cell discarded after its word 0" true;
        undefine word0[tail];
        undefine header[tail];
      end;
      in_progress := true;
      beats := 1;
      progress_id := next_id;
      progress_active := beat = FIRST_ACTIVE;
    case NEXT_BEAT:
      if beats = 3 then
        pending := WORD0;
        pending_intact := true;
        beats := 4;
      elsif beats = 7 then
        cover "eighth beat in the snapshot cycle" t = LAST_CYCLE;
        pending := WORD1;
        pending_intact := true;
        pending_id := progress_id;
        pending_active := progress_active;
        if progress_active then
          next_id := next_id + 1;
        end;
        credit := false;
        in_progress := false;
        undefine beats;
        undefine progress_id;
        undefine progress_active;
      else
        beats := beats + 1;
      end;
    else
    end;
    if t = LAST_CYCLE then
      credit := true;
    end;

    if departed then
      renumber();
    end;
    t := (t + 1) % (LAST_CYCLE + 1);
  end;
end;

-- START

startstate "reset"
begin
  t := 0;
  in_progress := false;
  undefine beats;
  undefine progress_id;
  undefine progress_active;
  pending := NO_WORD;
  undefine pending_intact;
  undefine pending_id;
  undefine pending_active;
  credit := true;
  next_id := 0;
  head := 0;
  count := 0;
  undefine word0;
  undefine word1;
  undefine header;
  candidates := 0;
  cursor := 0;
  undefine attempt_active;
  undefine attempt_id;
  attempt_active[0] := false;
  undefine result;
  undefine stream;
  undefine sram_data;
end;

-- PROPERTIES

invariant "queued cells, a pending append and a cell in progress fit in the queue"
  count + (pending = WORD1 & pending_active ? 1 : 0) + (in_progress ? 1 : 0) <= DEPTH;

invariant "a valid stream holds a word"
  forall p: Plane do
    (!isundefined(result[p]) & result[p]) -> !isundefined(stream[p])
  end;

cover "ingress ready held low by an unwritten word"
  pending != NO_WORD & read_cycle(t);

cover "ingress ready held low by a full queue and a pending append"
  !in_progress & count = DEPTH - 1 & pending = WORD1;

liveness "queue can empty"
  count = 0 & !in_progress & pending = NO_WORD;
