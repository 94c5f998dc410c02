const
  NUM_LINES: 4;
  NUM_TAGS: 3;
  FRAME_LINES: 2;      -- stands for the four lines of a 1,024-byte frame
  TRANSFER_LINES: 3;   -- every tag: a full frame, then a short one
  NIL: NUM_LINES;
  FAULT: 0;            -- planted fault, 0 for the design (see model.mk)

type
  Line: 0..NUM_LINES-1;
  Pointer: 0..NUM_LINES;
  Tag: 0..NUM_TAGS-1;
  Amount: 0..TRANSFER_LINES;
  Piece: 0..FRAME_LINES;

  Context: record
    offset: Amount;
    remaining: Amount;
  end;

  Write: record
    valid: boolean;
    tag: Tag;
    value: Context;
  end;

  Phase: enum { I_IDLE, I_ALLOC, I_APPEND, I_EVENT };

var
  -- line manager
  free: array [Line] of boolean;
  next: array [Line] of Pointer;      -- defined for chained lines only
  head: array [Tag] of Pointer;
  tail: array [Tag] of Pointer;

  -- ingress
  phase: Phase;
  packet_tag: Tag;
  packet_lines: Piece;
  packet_done: Piece;                 -- lines allocated, then lines appended
  packet: array [0..FRAME_LINES-1] of Line;
  received: array [Tag] of Amount;

  -- scheduler
  staged: array [Tag] of 0..2;        -- frames announced and not dispatched
  context: array [Tag] of Context;    -- two-port macro, read returns the old word
  read_valid: boolean;                -- stage 1: macro word of the tag read last cycle
  read_tag: Tag;
  read_word: Context;
  pop_tag: Tag;
  pop_left: Piece;                    -- pops still owed to the dispatch after stage 1
  write_back: Write;                  -- stage 2: word written in this cycle
  written: Write;                     -- word written in the last cycle

  -- frame builders
  held: array [Line] of boolean;

  -- reference
  owner: array [Line] of Tag;         -- defined while the line holds data
  index: array [Line] of Amount;
  dispatched: array [Tag] of Amount;
  next_pop: array [Tag] of Amount;

-- CHAIN WALK

function in_chain(t: Tag; x: Line): boolean;
var p: Pointer;
    steps: 0..NUM_LINES;
begin
  p := head[t];
  steps := 0;
  while p != NIL & steps < NUM_LINES do
    if p = x then return true; end;
    if p = tail[t] then return false; end;
    p := next[p];
    steps := steps + 1;
  end;
  return false;
end;

function chain_length(t: Tag): 0..NUM_LINES+1;
var p: Pointer;
    n: 0..NUM_LINES+1;
begin
  p := head[t];
  n := 0;
  while p != NIL & n <= NUM_LINES do
    n := n + 1;
    if p = tail[t] then return n; end;
    p := next[p];
  end;
  return n;
end;

function in_packet(x: Line): boolean;
begin
  if phase = I_ALLOC then
    return exists i: 0..FRAME_LINES-1 do i < packet_done & packet[i] = x endexists;
  elsif phase = I_APPEND then
    return exists i: 0..FRAME_LINES-1 do i >= packet_done & i < packet_lines & packet[i] = x endexists;
  end;
  return false;
end;

function owners(x: Line): 0..NUM_TAGS+3;
var n: 0..NUM_TAGS+3;
begin
  n := 0;
  if free[x] then n := n + 1; end;
  if held[x] then n := n + 1; end;
  if in_packet(x) then n := n + 1; end;
  for t: Tag do
    if in_chain(t, x) then n := n + 1; end;
  end;
  return n;
end;

function free_count(): 0..NUM_LINES;
var n: 0..NUM_LINES;
begin
  n := 0;
  for x: Line do
    if free[x] then n := n + 1; end;
  end;
  return n;
end;

function lowest_free(): Line;
begin
  for x: Line do
    if free[x] then return x; end;
  end;
  error "no free line";
end;

function min(a: Amount; b: Amount): Amount;
begin
  if a < b then return a; else return b; end;
end;

-- STAGE 1 WORD
-- The macro returns the word as it was before the write of the read cycle,
-- so both the write of that cycle and the one now pending are forwarded.

function stage1_word(): Context;
begin
  if write_back.valid & write_back.tag = read_tag then
    return write_back.value;
  elsif FAULT != 1 & written.valid & written.tag = read_tag then
    return written.value;
  end;
  return read_word;
end;

function stage1_lines(): Piece;
var word: Context;
begin
  if !read_valid then return 0; end;
  word := stage1_word();
  return min(FRAME_LINES, word.remaining);
end;

-- Pops still owed after this cycle. A new dispatch issues only when this
-- is zero, since its first pop comes in the next cycle.
function pops_after_this_cycle(): Piece;
begin
  if read_valid then
    return stage1_lines() - 1;
  elsif pop_left > 0 then
    return pop_left - 1;
  end;
  return 0;
end;

startstate
begin
  undefine next;
  undefine owner;
  undefine index;
  for x: Line do
    free[x] := true;
    held[x] := false;
  end;
  for t: Tag do
    head[t] := NIL;
    undefine tail[t];
    received[t] := 0;
    staged[t] := 0;
    context[t].offset := 0;
    context[t].remaining := TRANSFER_LINES;
    dispatched[t] := 0;
    next_pop[t] := 0;
  end;
  phase := I_IDLE;
  undefine packet_tag;
  undefine packet_lines;
  undefine packet_done;
  undefine packet;
  read_valid := false;
  undefine read_tag;
  undefine read_word;
  undefine pop_tag;
  pop_left := 0;
  undefine write_back;
  write_back.valid := false;
  undefine written;
  written.valid := false;
end;

-- CLOCK CYCLE
-- ingress: 0 idle, 1 + t next step (a new packet for tag t)
-- issue: dispatch of tag t, or NUM_TAGS for none
-- release: ACK of a held line, or NUM_LINES for none

ruleset ingress: 0..NUM_TAGS; issue: 0..NUM_TAGS; release: 0..NUM_LINES do
  rule "cycle"
    (ingress > 0 & phase = I_IDLE ->
       received[ingress - 1] < TRANSFER_LINES
       & free_count() >= min(FRAME_LINES, TRANSFER_LINES - received[ingress - 1]))
    & (ingress > 1 -> phase = I_IDLE)
    & (issue < NUM_TAGS -> staged[issue] > 0 & pops_after_this_cycle() = 0)
    & (release < NUM_LINES -> held[release])
  ==>
  var word: Context;
      lines: Piece;
      popping: boolean;
      popped: Line;
      popped_tag: Tag;
      appending: boolean;
      appended: Line;
      append_tag: Tag;
      was_empty: boolean;
      next_write: Write;
      issue_word: Context;
  begin
    -- STAGE 1: compute the frame and the new context word
    undefine next_write;
    next_write.valid := false;
    popping := false;
    if read_valid then
      word := stage1_word();
      assert word.offset = dispatched[read_tag] "stale offset read for the dispatch";
      assert word.remaining = TRANSFER_LINES - dispatched[read_tag] "stale remaining length read for the dispatch";
      lines := min(FRAME_LINES, word.remaining);
      assert lines > 0 "dispatch of a tag with nothing left";
      dispatched[read_tag] := dispatched[read_tag] + lines;
      next_write.valid := true;
      next_write.tag := read_tag;
      next_write.value.offset := word.offset + lines;
      next_write.value.remaining := word.remaining - lines;
      popping := true;
      pop_tag := read_tag;
      pop_left := lines - 1;
    elsif pop_left > 0 then
      popping := true;
      pop_left := pop_left - 1;
    end;

    -- INGRESS STEP
    appending := false;
    if ingress > 0 then
      switch phase
      case I_IDLE:
        packet_tag := ingress - 1;
        packet_lines := min(FRAME_LINES, TRANSFER_LINES - received[packet_tag]);
        packet_done := 0;
        phase := I_ALLOC;
      case I_ALLOC:
        packet[packet_done] := lowest_free();
        free[packet[packet_done]] := false;
        owner[packet[packet_done]] := packet_tag;
        index[packet[packet_done]] := received[packet_tag] + packet_done;
        packet_done := packet_done + 1;
        if packet_done = packet_lines then
          packet_done := 0;
          phase := I_APPEND;
        end;
      case I_APPEND:
        appending := true;
        appended := packet[packet_done];
        append_tag := packet_tag;
        packet_done := packet_done + 1;
        if packet_done = packet_lines then
          phase := I_EVENT;
        end;
      case I_EVENT:
        received[packet_tag] := received[packet_tag] + packet_lines;
        staged[packet_tag] := staged[packet_tag] + 1;
        phase := I_IDLE;
        undefine packet_tag;
        undefine packet_lines;
        undefine packet_done;
        undefine packet;
      end;
    end;

    -- LINE MANAGER UPDATE PORT
    -- The pop takes the head first and the append joins the tail after it,
    -- so a line appended to a chain being emptied becomes its head.
    if popping then
      assert head[pop_tag] != NIL "pop of an empty chain";
      popped := head[pop_tag];
      popped_tag := pop_tag;
      assert owner[popped] = pop_tag "pop of another tag's line";
      assert index[popped] = next_pop[pop_tag] "pop out of order";
      next_pop[pop_tag] := next_pop[pop_tag] + 1;
      was_empty := false;
      if popped = tail[pop_tag] then
        head[pop_tag] := NIL;
        undefine tail[pop_tag];
        was_empty := true;
      else
        head[pop_tag] := next[popped];
      end;
      undefine next[popped];
      held[popped] := true;
      if pop_left = 0 then
        undefine pop_tag;
      end;
    end;
    if appending then
      if FAULT = 2 & popping & append_tag = popped_tag & was_empty then
        next[popped] := appended;
      elsif head[append_tag] = NIL then
        head[append_tag] := appended;
      else
        next[tail[append_tag]] := appended;
      end;
      tail[append_tag] := appended;
    end;

    -- RELEASE
    if release < NUM_LINES then
      held[release] := false;
      free[release] := true;
      undefine owner[release];
      undefine index[release];
    end;

    -- STAGE 0: read the context of the issued tag
    if issue < NUM_TAGS then
      issue_word := context[issue];
      staged[issue] := staged[issue] - 1;
    end;

    -- STAGE 2: the write lands at the end of the cycle
    written := write_back;
    if write_back.valid then
      context[write_back.tag] := write_back.value;
    end;
    write_back := next_write;

    read_valid := issue < NUM_TAGS;
    if read_valid then
      read_tag := issue;
      read_word := issue_word;
    else
      undefine read_tag;
      undefine read_word;
    end;
  end;
end;

-- OWNERSHIP
-- Every line is free, in the ingress, in one chain or held by a builder.

invariant "every line has exactly one owner"
  forall x: Line do owners(x) = 1 endforall;

invariant "context matches the frames dispatched"
  forall t: Tag do
    (read_valid & read_tag = t) | (write_back.valid & write_back.tag = t)
    | (context[t].offset = dispatched[t] & context[t].remaining = TRANSFER_LINES - dispatched[t])
  endforall;

-- DEADLOCK

liveness "every transfer dispatched and released"
  forall t: Tag do dispatched[t] = TRANSFER_LINES endforall
  & forall x: Line do free[x] endforall;
