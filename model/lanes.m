const
  NUM_FRAMES: 4;
  NUM_TAGS: 3;
  NUM_INITS: 2;
  QUEUE_DEPTH: 4;      -- every frame can sit in one lane queue
  RING_FRAMES: 1;      -- prefetched and not sent, since a send is one step
  WINDOW: 2;           -- sent frames whose response is still due, ignored ones included
  ANSWERS: 1;          -- port layer answers waiting to be taken
  ABORT_TAG: 2;        -- only this tag may see TAG_ABORT
  FAULT: 0;            -- planted fault, 0 for the design (see model.mk)

type
  Frame: 0..NUM_FRAMES-1;
  Tag: 0..NUM_TAGS-1;
  Init: 0..NUM_INITS-1;
  Lane: scalarset(2);
  Count: 0..NUM_FRAMES;
  Slot: 0..QUEUE_DEPTH-1;

  Entry: record
    frame: Frame;
    cdp: boolean;      -- CHANGING DATA POINTER on its next send
  end;

  BlockConn: enum { B_IDLE, B_OPENING, B_ACTIVE, B_CLOSING };
  PortConn: enum { P_IDLE, P_OPENING, P_OPEN, P_CLOSING };
  Answer: enum { A_OPENED, A_REJECTED, A_CLOSED };
  FrameState: enum { F_LIVE, F_ACKED, F_DROPPED };

  Builder: record
    queue: array [Slot] of Entry;
    count: Count;      -- entries in use
    sent: Count;       -- queue[0 .. sent-1] sent and unanswered
    ring: Count;       -- next entries prefetched into the frame buffer ring
    ignore: Count;     -- responses still due for frames rewound by a NAK
    conn: BlockConn;
    init: Init;        -- connected or requested initiator
    moving: boolean;   -- queue moving to the partner lane
  end;

  Binding: record
    free: boolean;
    lane: Lane;        -- undefined while free
  end;

  PortLane: record
    up: boolean;
    conn: PortConn;
    init: Init;
    resp: array [0..WINDOW-1] of boolean;   -- true is ACK
    resp_count: 0..WINDOW;
    answer: array [0..ANSWERS-1] of Answer;
    answer_count: 0..ANSWERS;
  end;

var
  builder: array [Lane] of Builder;
  port: array [Lane] of PortLane;
  staged_next: array [Tag] of Count;     -- next frame of the tag to dispatch
  bound: array [Tag] of Binding;
  aborted: array [Tag] of boolean;
  frame_state: array [Frame] of FrameState;
  held: array [Tag] of Count;            -- frames the initiator holds in order
  missed: array [Tag] of boolean;        -- the initiator refused a frame of the tag

-- FRAME TABLE
-- tag 0: frames 0 and 1 of initiator 0, tag 1: frame 2 of initiator 1,
-- tag 2: frame 3 of initiator 0

function tag_of(f: Frame): Tag;
begin
  if f <= 1 then return 0; elsif f = 2 then return 1; else return 2; end;
end;

function first_of(t: Tag): Frame;
begin
  if t = 0 then return 0; elsif t = 1 then return 2; else return 3; end;
end;

function length_of(t: Tag): Count;
begin
  if t = 0 then return 2; else return 1; end;
end;

function init_of_tag(t: Tag): Init;
begin
  if t = 1 then return 1; else return 0; end;
end;

function init_of(f: Frame): Init;
begin
  return init_of_tag(tag_of(f));
end;

function seq_of(f: Frame): Count;
begin
  return f - first_of(tag_of(f));
end;

function partner(l: Lane): Lane;
begin
  for p: Lane do
    if p != l then return p; end;
  end;
  error "lane without a partner";
end;

procedure bind(t: Tag; l: Lane);
begin
  bound[t].free := false;
  bound[t].lane := l;
end;

-- QUEUE HELPERS

function in_queue(l: Lane; f: Frame): boolean;
begin
  for i: Slot do
    if i < builder[l].count & builder[l].queue[i].frame = f then return true; end;
  end;
  return false;
end;

function tag_in_queue(l: Lane; t: Tag): boolean;
begin
  for i: Slot do
    if i < builder[l].count & tag_of(builder[l].queue[i].frame) = t then return true; end;
  end;
  return false;
end;

function tag_in_flight(t: Tag): boolean;
begin
  return exists l: Lane do tag_in_queue(l, t) endexists;
end;

function queued_count(f: Frame): 0..2;
var n: 0..2;
begin
  n := 0;
  for l: Lane do
    if in_queue(l, f) then n := n + 1; end;
  end;
  return n;
end;

function waits_other_init(l: Lane): boolean;
begin
  for i: Slot do
    if i >= builder[l].sent + builder[l].ring & i < builder[l].count
       & init_of(builder[l].queue[i].frame) != builder[l].init then
      return true;
    end;
  end;
  return false;
end;

function waits_own_init(l: Lane): boolean;
begin
  for i: Slot do
    if i >= builder[l].sent + builder[l].ring & i < builder[l].count
       & init_of(builder[l].queue[i].frame) = builder[l].init then
      return true;
    end;
  end;
  return false;
end;

-- With the ring kept across connections, the lane opens for the first
-- frame behind the ring, as a separate resend queue would.
function first_waiting(l: Lane): Count;
begin
  if FAULT = 2 then return builder[l].ring; end;
  return 0;
end;

procedure remove_entry(l: Lane; k: Slot);
begin
  for i: Slot do
    if i >= k & i + 1 < builder[l].count then
      builder[l].queue[i] := builder[l].queue[i + 1];
    end;
  end;
  builder[l].count := builder[l].count - 1;
  undefine builder[l].queue[builder[l].count];
  if builder[l].count = 0 then
    builder[l].moving := false;
  end;
end;

procedure append_entry(l: Lane; e: Entry);
begin
  assert builder[l].count < QUEUE_DEPTH "lane queue overflow";
  builder[l].queue[builder[l].count] := e;
  builder[l].count := builder[l].count + 1;
end;

procedure unbind_if_idle(t: Tag);
begin
  if !tag_in_flight(t) then
    bound[t].free := true;
    undefine bound[t].lane;
  end;
end;

function tag_live(t: Tag): boolean;
begin
  return exists f: Frame do tag_of(f) = t & frame_state[f] = F_LIVE endexists;
end;

-- LINE RELEASE
-- An accepted ACK frees a frame's lines only if the initiator holds it,
-- and a frame is freed only once it has left every queue.

procedure free_lines(f: Frame; by_ack: boolean);
begin
  assert frame_state[f] = F_LIVE "lines of a frame freed twice";
  assert !exists l: Lane do in_queue(l, f) endexists "lines freed while the frame can still be sent";
  if by_ack then
    assert held[tag_of(f)] > seq_of(f) "lines freed for a frame the initiator does not hold";
    frame_state[f] := F_ACKED;
  else
    frame_state[f] := F_DROPPED;
  end;
  unbind_if_idle(tag_of(f));
end;

-- REWIND
-- Every sent and unanswered frame counts as refused, the ring is emptied
-- and the first entry of each rewound tag gets CHANGING DATA POINTER.

procedure rewind(l: Lane; keep_ring: boolean);
var seen: array [Tag] of boolean;
    old: array [Slot] of Entry;
    n: Count;
begin
  for t: Tag do seen[t] := false; end;
  for i: Slot do
    if i < builder[l].sent then
      if !seen[tag_of(builder[l].queue[i].frame)] then
        builder[l].queue[i].cdp := true;
      end;
      seen[tag_of(builder[l].queue[i].frame)] := true;
    end;
  end;
  if keep_ring & builder[l].ring > 0 then
    old := builder[l].queue;
    n := 0;
    for i: Slot do
      if i >= builder[l].sent & i < builder[l].sent + builder[l].ring then
        builder[l].queue[n] := old[i];
        n := n + 1;
      end;
    end;
    for i: Slot do
      if i < builder[l].sent then
        builder[l].queue[n] := old[i];
        n := n + 1;
      end;
    end;
  else
    builder[l].ring := 0;
  end;
  builder[l].sent := 0;
end;

procedure end_connection(l: Lane; keep_ring: boolean);
begin
  rewind(l, keep_ring);
  if FAULT != 4 then
    builder[l].ignore := 0;
  end;
  builder[l].conn := B_IDLE;
  undefine builder[l].init;
end;

-- INITIATOR
-- Transport layer of the initiator: it takes offsets in order and goes back
-- only at CHANGING DATA POINTER. Behind a frame it refused it drops any
-- frame with an offset it does not expect.

procedure receive(l: Lane; e: Entry; ack: boolean);
var t: Tag;
    s: Count;
begin
  t := tag_of(e.frame);
  s := seq_of(e.frame);
  assert port[l].init = init_of(e.frame) "frame delivered to another initiator";
  if ack then
    if s = held[t] | (e.cdp & s < held[t]) then
      held[t] := s + 1;
      missed[t] := false;
    else
      assert missed[t] "offset out of order with no refused frame before it";
    end;
  else
    missed[t] := true;
  end;
  assert port[l].resp_count < WINDOW "more responses due than the window allows";
  port[l].resp[port[l].resp_count] := ack;
  port[l].resp_count := port[l].resp_count + 1;
end;

procedure push_answer(l: Lane; a: Answer);
begin
  assert port[l].answer_count < ANSWERS "answer queue overflow";
  port[l].answer[port[l].answer_count] := a;
  port[l].answer_count := port[l].answer_count + 1;
end;

-- START

startstate
begin
  for l: Lane do
    undefine builder[l];
    builder[l].count := 0;
    builder[l].sent := 0;
    builder[l].ring := 0;
    builder[l].ignore := 0;
    builder[l].conn := B_IDLE;
    builder[l].moving := false;
    undefine port[l];
    port[l].up := true;
    port[l].conn := P_IDLE;
    port[l].resp_count := 0;
    port[l].answer_count := 0;
  end;
  for t: Tag do
    staged_next[t] := 0;
    undefine bound[t];
    bound[t].free := true;
    aborted[t] := false;
    held[t] := 0;
    missed[t] := false;
  end;
  for f: Frame do
    frame_state[f] := F_LIVE;
  end;
end;

ruleset l: Lane do

  -- CONNECTION REQUESTS

  ruleset i: Init do
    rule "open"
      port[l].up & builder[l].conn = B_IDLE & !builder[l].moving
      & (builder[l].count > first_waiting(l) -> init_of(builder[l].queue[first_waiting(l)].frame) = i)
      & (builder[l].count <= first_waiting(l) ->
           exists t: Tag do
             init_of_tag(t) = i & !aborted[t] & staged_next[t] < length_of(t)
             & (bound[t].free | bound[t].lane = l)
           endexists)
    ==>
    begin
      assert port[l].conn = P_IDLE "open requested while the port layer holds a connection";
      builder[l].conn := B_OPENING;
      builder[l].init := i;
      port[l].conn := P_OPENING;
      port[l].init := i;
    end;
  end;

  -- Burst and connect limits are left free: the lane may close whenever
  -- nothing of its initiator is in flight or waiting.
  rule "close"
    port[l].up & builder[l].conn = B_ACTIVE
    & builder[l].sent = 0 & builder[l].ring = 0 & !waits_own_init(l)
  ==>
  begin
    builder[l].conn := B_CLOSING;
    if port[l].conn = P_OPEN then
      port[l].conn := P_CLOSING;
    end;
  end;

  -- DISPATCH

  ruleset t: Tag do
    rule "dispatch"
      port[l].up & builder[l].conn = B_ACTIVE
      & init_of_tag(t) = builder[l].init
      & !aborted[t] & staged_next[t] < length_of(t)
      & (bound[t].free | bound[t].lane = l)
      & !waits_other_init(l)
      & builder[l].count < QUEUE_DEPTH
      & (FAULT = 3 | !builder[partner(l)].moving)
    ==>
    var e: Entry;
    begin
      e.frame := first_of(t) + staged_next[t];
      e.cdp := false;
      append_entry(l, e);
      staged_next[t] := staged_next[t] + 1;
      bind(t, l);
    end;
  end;

  -- FRAME BUILDER

  rule "prefetch"
    port[l].up & builder[l].conn = B_ACTIVE
    & builder[l].ring < RING_FRAMES
    & builder[l].sent + builder[l].ring < builder[l].count
    & init_of(builder[l].queue[builder[l].sent + builder[l].ring].frame) = builder[l].init
  ==>
  begin
    builder[l].ring := builder[l].ring + 1;
  end;

  ruleset ack: boolean do
    rule "send"
      port[l].up & builder[l].conn = B_ACTIVE & builder[l].ring > 0
      & builder[l].sent + builder[l].ignore < WINDOW
    ==>
    var e: Entry;
    begin
      e := builder[l].queue[builder[l].sent];
      if port[l].conn = P_OPEN then
        receive(l, e, ack);
      end;
      builder[l].queue[builder[l].sent].cdp := false;
      builder[l].sent := builder[l].sent + 1;
      builder[l].ring := builder[l].ring - 1;
    end;
  end;

  -- RESPONSES

  rule "response"
    port[l].up & port[l].resp_count > 0
  ==>
  var ack: boolean;
      f: Frame;
  begin
    ack := port[l].resp[0];
    for i: 0..WINDOW-2 do
      if i + 1 < port[l].resp_count then
        port[l].resp[i] := port[l].resp[i + 1];
      end;
    end;
    port[l].resp_count := port[l].resp_count - 1;
    undefine port[l].resp[port[l].resp_count];

    if builder[l].conn = B_IDLE | builder[l].conn = B_OPENING then
      -- left over from a connection that has ended
    elsif builder[l].conn = B_CLOSING then
      error "response while closing";
    elsif builder[l].ignore > 0 then
      builder[l].ignore := builder[l].ignore - 1;
    elsif builder[l].sent = 0 then
      error "response with no frame unanswered";
    elsif ack then
      f := builder[l].queue[0].frame;
      remove_entry(l, 0);
      builder[l].sent := builder[l].sent - 1;
      free_lines(f, true);
    else
      if FAULT = 1 then
        free_lines(builder[l].queue[0].frame, true);
      end;
      builder[l].ignore := builder[l].sent - 1;
      rewind(l, false);
    end;
  end;

  -- PORT LAYER

  ruleset accept: boolean do
    rule "answer open"
      port[l].up & port[l].conn = P_OPENING & port[l].resp_count = 0 & port[l].answer_count < ANSWERS
    ==>
    begin
      if accept then
        port[l].conn := P_OPEN;
        push_answer(l, A_OPENED);
      else
        port[l].conn := P_IDLE;
        undefine port[l].init;
        push_answer(l, A_REJECTED);
      end;
    end;
  end;

  rule "answer close"
    port[l].up & port[l].conn = P_CLOSING & port[l].answer_count < ANSWERS
  ==>
  begin
    port[l].conn := P_IDLE;
    undefine port[l].init;
    push_answer(l, A_CLOSED);
  end;

  rule "remote close"
    port[l].up & port[l].conn = P_OPEN & port[l].answer_count < ANSWERS
  ==>
  begin
    port[l].conn := P_IDLE;
    undefine port[l].init;
    push_answer(l, A_CLOSED);
  end;

  rule "answer"
    port[l].up & port[l].answer_count > 0
  ==>
  var a: Answer;
  begin
    a := port[l].answer[0];
    for i: 0..ANSWERS-1 do
      if i + 1 < port[l].answer_count then
        port[l].answer[i] := port[l].answer[i + 1];
      end;
    end;
    port[l].answer_count := port[l].answer_count - 1;
    undefine port[l].answer[port[l].answer_count];

    switch a
    case A_OPENED:
      assert builder[l].conn = B_OPENING "connN_opened not expected";
      builder[l].conn := B_ACTIVE;
    case A_REJECTED:
      assert builder[l].conn = B_OPENING "connN_rejected not expected";
      builder[l].conn := B_IDLE;
      undefine builder[l].init;
    case A_CLOSED:
      assert builder[l].conn = B_ACTIVE | builder[l].conn = B_CLOSING "connN_closed not expected";
      end_connection(l, FAULT = 2);
    end;
  end;

  -- LANE STATUS
  -- A falling lane loses its connection, its answers and the responses due.

  rule "lane down"
    port[l].up
  ==>
  begin
    port[l].up := false;
    port[l].conn := P_IDLE;
    undefine port[l].init;
    port[l].resp_count := 0;
    undefine port[l].resp;
    port[l].answer_count := 0;
    undefine port[l].answer;
    if builder[l].conn != B_IDLE then
      end_connection(l, false);
    else
      rewind(l, false);
    end;
  end;

  rule "lane up"
    !port[l].up
  ==>
  begin
    port[l].up := true;
  end;

  -- FAILOVER
  -- The queue of a failed lane moves oldest first. Once started the move
  -- runs to the end, whatever either lane does meanwhile.

  rule "move"
    builder[l].count > 0
    & (FAULT = 3 -> !port[l].up & port[partner(l)].up)
    & (FAULT != 3 -> builder[l].moving
                     | (!port[l].up & port[partner(l)].up & !builder[partner(l)].moving))
  ==>
  var e: Entry;
  begin
    assert builder[l].sent = 0 & builder[l].ring = 0 "moving a queue that is still in use";
    e := builder[l].queue[0];
    remove_entry(l, 0);
    append_entry(partner(l), e);
    bind(tag_of(e.frame), partner(l));
    builder[l].moving := builder[l].count > 0;
  end;

end;

-- TAG_ABORT
-- Drops the staged frames and those parked on a lane that is down. Frames
-- on a live lane are sent and acknowledged as usual.

-- An abort that finds nothing staged or parked changes nothing, since the
-- tag has one frame, so the model leaves it out.
rule "tag abort"
  !aborted[ABORT_TAG] & tag_live(ABORT_TAG)
  & (staged_next[ABORT_TAG] < length_of(ABORT_TAG)
     | exists l: Lane do !port[l].up & tag_in_queue(l, ABORT_TAG) endexists)
==>
var f: Frame;
    found: boolean;
begin
  aborted[ABORT_TAG] := true;
  while staged_next[ABORT_TAG] < length_of(ABORT_TAG) do
    staged_next[ABORT_TAG] := staged_next[ABORT_TAG] + 1;
    free_lines(first_of(ABORT_TAG) + staged_next[ABORT_TAG] - 1, false);
  end;
  for l: Lane do
    if !port[l].up then
      found := true;
      while found do
        found := false;
        for i: Slot do
          if !found & i < builder[l].count then
            if tag_of(builder[l].queue[i].frame) = ABORT_TAG then
              f := builder[l].queue[i].frame;
              remove_entry(l, i);
              free_lines(f, false);
              found := true;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- OWNERSHIP
-- Every frame is in exactly one place: staged, in one lane queue, or freed.

invariant "frame in exactly one place"
  forall f: Frame do
    (seq_of(f) >= staged_next[tag_of(f)] ? 1 : 0)
    + queued_count(f)
    + (frame_state[f] != F_LIVE ? 1 : 0) = 1
  endforall;

-- DATA
-- A frame whose lines were freed by an ACK stays held at its initiator,
-- so no later rewind may reach below it.

invariant "acknowledged frames stay held"
  forall f: Frame do
    frame_state[f] = F_ACKED -> held[tag_of(f)] > seq_of(f)
  endforall;

invariant "one tag per lane outside a move"
  forall t: Tag do
    (exists l: Lane do builder[l].moving endexists)
    | !(exists l: Lane do tag_in_queue(l, t)
        & tag_in_queue(partner(l), t) endexists)
  endforall;

-- DEADLOCK

liveness "every frame acknowledged or aborted"
  forall f: Frame do frame_state[f] != F_LIVE endforall;
