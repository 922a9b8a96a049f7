-- Scoreboard message model

const
  SLOTS: 4;
  PSN_COUNT: 16;
  PATHS: 2;
  PATH_DEPTH: 2;
  ACK_DEPTH: 2;
  LOSS_DEPTH: 1;
  OPEN_LIMIT: 2;

  -- Words further behind the base than this are pruned. At full width every age from 129 to 2^23
  -- is handled alike, so one stale age stands for all of them.
  AGE_LIMIT: SLOTS + 1;

  -- Set one of these false to reproduce the failure that its rule prevents.
  FILTER_OLD_ACKS: true;
  DISCARD_STALE: true;
  MARK_RETRANSMISSIONS: true;
  TIMER: true;

type
  psn_t: 0..PSN_COUNT-1;
  sum_t: 0..2*PSN_COUNT-1;
  distance_t: 0..PSN_COUNT-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  offset_t: 0..SLOTS-1;
  sack_t: 1..SLOTS-1;
  path_t: 0..PATHS-1;
  session_t: 0..OPEN_LIMIT;
  loss_distance_t: 1..2;
  ack_index_t: scalarset(ACK_DEPTH);

  packet_t: record
    psn: psn_t;
    session: session_t;
  end;

  link_t: record
    count: 0..PATH_DEPTH;
    entry: array[0..PATH_DEPTH-1] of packet_t;
  end;

  ack_t: record
    valid: boolean;
    cumulative: psn_t;
    sack: array[sack_t] of boolean;
    session: session_t;
  end;

  loss_vector_t: record
    base: psn_t;
    lost: array[offset_t] of boolean;
    session: session_t;
  end;

  update_t: record
    base: psn_t;
    session: session_t;
  end;

var
  -- Scoreboard state
  open: boolean;
  session: session_t;
  base: psn_t;
  inflight: count_t;
  tag: array[slot_t] of path_t;
  acked: array[slot_t] of boolean;
  lost: array[slot_t] of boolean;
  highest_valid: array[path_t] of boolean;
  highest: array[path_t] of offset_t;
  loss_distance: array[path_t] of loss_distance_t;

  -- Scoreboard outputs
  loss_count: 0..LOSS_DEPTH;
  losses: array[0..LOSS_DEPTH-1] of loss_vector_t;
  update_count: 0..2;
  updates: array[0..1] of update_t;

  -- Transmit scheduler
  scheduler_session: session_t;
  scheduler_next: psn_t;
  scheduler_base: psn_t;

  -- Receiver
  receiver_session: session_t;
  expected: psn_t;
  held: array[sack_t] of boolean;

  -- Network
  links: array[path_t] of link_t;
  acks: array[ack_index_t] of ack_t;

function Ahead(later: sum_t; earlier: sum_t): distance_t;
begin
  return (later % PSN_COUNT + PSN_COUNT - earlier % PSN_COUNT) % PSN_COUNT;
end;

function Slot(psn: sum_t): slot_t;
begin
  return psn % SLOTS;
end;

function InWindow(psn: sum_t): boolean;
begin
  return open & Ahead(psn, base) < inflight;
end;

function Received(psn: sum_t): boolean;
var distance: distance_t;
begin
  distance := Ahead(psn, expected);
  if Ahead(expected, psn) >= 1 & Ahead(expected, psn) <= AGE_LIMIT then
    return true;
  end;
  if distance = 0 | distance >= SLOTS then
    return false;
  end;
  return held[distance];
end;

function Sent(psn: sum_t): boolean;
begin
  return Ahead(psn, scheduler_base) < Ahead(scheduler_next, scheduler_base);
end;

function Stale(psn: sum_t): boolean;
begin
  return Ahead(scheduler_base, psn) >= 1 & Ahead(scheduler_base, psn) <= AGE_LIMIT;
end;

function FirstLoss(): offset_t;
begin
  for offset: offset_t do
    if losses[0].lost[offset] then
      return offset;
    end;
  end;
  error "empty loss vector";
end;

function HeadDescriptor(): psn_t;
begin
  return (losses[0].base + FirstLoss()) % PSN_COUNT;
end;

function InFlight(psn: psn_t): boolean;
begin
  return exists path: path_t do
    exists index: 0..PATH_DEPTH-1 do
      index < links[path].count & links[path].entry[index].psn = psn
    end
  end;
end;

-- Free a slot
procedure FreeSlot(slot: slot_t);
begin
  undefine tag[slot];
  undefine acked[slot];
  undefine lost[slot];
end;

-- Hand a packet to a link
procedure Transmit(path: path_t; psn: psn_t);
begin
  assert links[path].count < PATH_DEPTH "link full";
  links[path].entry[links[path].count].psn := psn;
  links[path].entry[links[path].count].session := scheduler_session;
  links[path].count := links[path].count + 1;
end;

-- Queue a window update
procedure QueueUpdate();
begin
  if update_count = 2 then
    updates[1].base := base;
    updates[1].session := session;
  else
    updates[update_count].base := base;
    updates[update_count].session := session;
    update_count := update_count + 1;
  end;
end;

-- Record a retransmission
procedure RecordRetransmission(psn: psn_t; path: path_t);
var slot: slot_t;
begin
  assert open "retransmission on a closed connection";
  slot := Slot(psn);
  if InWindow(psn) then
    if !acked[slot] & MARK_RETRANSMISSIONS then
      -- Drop the new tag, which no rule reads once the packet is marked
      lost[slot] := true;
      undefine tag[slot];
    elsif !acked[slot] & !lost[slot] then
      tag[slot] := path;
    end;
  else
    assert isundefined(acked[slot]) "retransmission rewrites the tag of another PSN";
  end;
end;

-- Merge an acknowledgment by the sequential rules
procedure Acknowledge(cumulative: psn_t; sack: array[sack_t] of boolean; from_session: session_t);
var
  move: distance_t;
  offset: distance_t;
  slot: slot_t;
  psn: psn_t;
  declared: boolean;
begin
  if !open then
    assert from_session != session "acknowledgment of the current session on a closed connection";
    return;
  end;

  -- Cumulative part
  if Ahead(cumulative, base) <= inflight then
    move := Ahead(cumulative, base);
  elsif Ahead(base, cumulative) <= SLOTS then
    cover "old cumulative PSN merged" from_session = session;
    move := 0;
  else
    assert from_session != session | Ahead(base, cumulative) <= AGE_LIMIT
      "acknowledgment of the current session beyond the sent range";
    cover "stale acknowledgment dropped" from_session = session;
    return;
  end;

  -- Free the slots below the new base
  for index: offset_t do
    if index < move then
      FreeSlot(Slot(base + index));
    end;
  end;
  base := (base + move) % PSN_COUNT;
  inflight := inflight - move;
  for path: path_t do
    if highest_valid[path] & highest[path] >= move then
      highest[path] := highest[path] - move;
    else
      highest_valid[path] := false;
      undefine highest[path];
    end;
  end;

  -- Selective part and path maxima
  -- No rule reads the tag or lost bit of an acknowledged packet again, so both are undefined.
  for bit: sack_t do
    if sack[bit] then
      psn := (cumulative + bit) % PSN_COUNT;
      offset := Ahead(psn, base);
      slot := Slot(psn);
      if offset < inflight & !acked[slot] then
        acked[slot] := true;
        if !lost[slot] then
          if !highest_valid[tag[slot]] | highest[tag[slot]] < offset then
            highest_valid[tag[slot]] := true;
            highest[tag[slot]] := offset;
          end;
        end;
        undefine tag[slot];
        undefine lost[slot];
      end;
    end;
  end;

  -- Declare losses into one vector
  declared := false;
  for index: offset_t do
    if index < inflight then
      psn := (base + index) % PSN_COUNT;
      slot := Slot(psn);
      if !(acked[slot] | lost[slot]) & highest_valid[tag[slot]] then
        if highest[tag[slot]] >= index + loss_distance[tag[slot]] then
          assert receiver_session != session | !Received(psn) "packet declared lost after it was received";
          assert !InFlight(psn) "packet declared lost while a copy is in flight";
          if !declared then
            assume "scanner buffer has room" loss_count < LOSS_DEPTH;
            losses[loss_count].base := base;
            losses[loss_count].session := session;
            for other: offset_t do
              losses[loss_count].lost[other] := false;
            end;
            declared := true;
          end;
          losses[loss_count].lost[index] := true;
          lost[slot] := true;
          undefine tag[slot];
        end;
      end;
    end;
  end;
  if declared then
    loss_count := loss_count + 1;
  end;

  if move > 0 then
    QueueUpdate();
  end;
end;

-- Shift every PSN by a multiple of the slot count
-- The shift keeps every slot index, so states that differ by it alone are merged.
procedure Normalize();
var shift: psn_t;
begin
  if open then
    shift := base - base % SLOTS;
    base := base - shift;
    scheduler_next := Ahead(scheduler_next, shift);
    scheduler_base := Ahead(scheduler_base, shift);
    expected := Ahead(expected, shift);
    for path: path_t do
      for index: 0..PATH_DEPTH-1 do
        if index < links[path].count then
          links[path].entry[index].psn := Ahead(links[path].entry[index].psn, shift);
        end;
      end;
    end;
    for index: ack_index_t do
      if acks[index].valid then
        acks[index].cumulative := Ahead(acks[index].cumulative, shift);
      end;
    end;
    for index: 0..LOSS_DEPTH-1 do
      if index < loss_count then
        losses[index].base := Ahead(losses[index].base, shift);
      end;
    end;
    for index: 0..1 do
      if index < update_count then
        updates[index].base := Ahead(updates[index].base, shift);
      end;
    end;
  end;
end;

-- Drop the head of a link
procedure PopLink(path: path_t);
begin
  for index: 0..PATH_DEPTH-1 do
    if index + 1 < links[path].count then
      links[path].entry[index] := links[path].entry[index + 1];
    end;
  end;
  links[path].count := links[path].count - 1;
  undefine links[path].entry[links[path].count];
end;

-- Take the head descriptor
procedure PopDescriptor();
begin
  losses[0].lost[FirstLoss()] := false;
  if forall offset: offset_t do !losses[0].lost[offset] end then
    for index: 0..LOSS_DEPTH-1 do
      if index + 1 < loss_count then
        losses[index] := losses[index + 1];
      end;
    end;
    loss_count := loss_count - 1;
    undefine losses[loss_count];
  end;
end;

-- Take the head window update
procedure PopUpdate();
begin
  if update_count = 2 then
    updates[0] := updates[1];
  end;
  update_count := update_count - 1;
  undefine updates[update_count];
end;

-- Empty an acknowledgment entry
procedure ClearAck(index: ack_index_t);
begin
  acks[index].valid := false;
  undefine acks[index].cumulative;
  undefine acks[index].sack;
  undefine acks[index].session;
end;

startstate "reset"
begin
  open := false;
  session := 0;
  undefine base;
  inflight := 0;
  for slot: slot_t do
    FreeSlot(slot);
  end;
  for path: path_t do
    highest_valid[path] := false;
    undefine highest[path];
    links[path].count := 0;
    undefine links[path].entry;
  end;
  loss_distance[0] := 1;
  loss_distance[1] := 2;
  loss_count := 0;
  undefine losses;
  update_count := 0;
  undefine updates;
  scheduler_session := 0;
  undefine scheduler_next;
  undefine scheduler_base;
  receiver_session := 0;
  undefine expected;
  undefine held;
  for index: ack_index_t do
    ClearAck(index);
  end;
end;

-- Transmit scheduler

ruleset initial: psn_t; path: path_t do
  rule "open"
    (FILTER_OLD_ACKS | session < OPEN_LIMIT)
    & (session = 0 -> initial = 0)
    & (session > 0 -> inflight = 0)
    & (FILTER_OLD_ACKS -> initial = 0)
  ==>
  begin
    -- Open the connection
    cover "reopen" open;
    open := true;

    -- Nothing of an earlier session survives a filtered open, so every session is explored as the first.
    if FILTER_OLD_ACKS then
      session := 1;
    else
      session := session + 1;
    end;
    base := initial;
    inflight := 1;
    for slot: slot_t do
      FreeSlot(slot);
    end;
    tag[Slot(initial)] := path;
    acked[Slot(initial)] := false;
    lost[Slot(initial)] := false;
    for other: path_t do
      highest_valid[other] := false;
      undefine highest[other];
    end;

    -- Discard queued words
    -- The scheduler drops the words still on offer by their session number, and nothing else reads them.
    cover "open with a descriptor on offer" loss_count > 0;
    cover "open with a window update on offer" update_count > 0;
    loss_count := 0;
    undefine losses;
    update_count := 0;
    undefine updates;

    -- Flush the network
    -- The receiver ignores packets of an earlier session, and the receive pipeline its acknowledgments.
    for other: path_t do
      links[other].count := 0;
      undefine links[other].entry;
    end;
    if FILTER_OLD_ACKS then
      for index: ack_index_t do
        ClearAck(index);
      end;
    end;

    -- Start the session at both ends
    scheduler_session := session;
    scheduler_base := initial;
    scheduler_next := (initial + 1) % PSN_COUNT;
    receiver_session := session;
    expected := initial;
    for bit: sack_t do
      held[bit] := false;
    end;
    Transmit(path, initial);
    Normalize();
  end;
end;

ruleset path: path_t do
  rule "send"
    scheduler_session > 0
    & Ahead(scheduler_next, scheduler_base) < SLOTS
    & links[path].count < PATH_DEPTH
  ==>
  var slot: slot_t;
  begin
    assert open "send on a closed connection";
    assert inflight < SLOTS "send overflows the window";
    slot := Slot(base + inflight);
    assert isundefined(acked[slot]) "send lands on a slot in use";
    tag[slot] := path;
    acked[slot] := false;
    lost[slot] := false;
    inflight := inflight + 1;
    Transmit(path, scheduler_next);
    scheduler_next := (scheduler_next + 1) % PSN_COUNT;
  end;

  rule "retransmit on descriptor"
    loss_count > 0
    & losses[0].session = scheduler_session
    & !(DISCARD_STALE & !Sent(HeadDescriptor()))
    & links[path].count < PATH_DEPTH
  ==>
  var psn: psn_t;
  begin
    psn := HeadDescriptor();
    assert Sent(psn) | Stale(psn) "descriptor for a PSN that was never sent";
    PopDescriptor();
    RecordRetransmission(psn, path);
    Transmit(path, psn);
  end;
end;

rule "discard descriptor"
  loss_count > 0
  & DISCARD_STALE
  & !Sent(HeadDescriptor())
==>
begin
  assert Stale(HeadDescriptor()) "descriptor for a PSN that was never sent";
  cover "stale descriptor discarded" true;
  PopDescriptor();
end;

-- The timer resends the oldest packet, once the network is quiet and every window update is taken.
ruleset path: path_t do
  rule "retransmit on timer"
    TIMER
    & scheduler_session > 0
    & scheduler_base != scheduler_next
    & forall other: path_t do links[other].count = 0 end
    & forall index: ack_index_t do !acks[index].valid end
    & update_count = 0
  ==>
  begin
    RecordRetransmission(scheduler_base, path);
    Transmit(path, scheduler_base);
  end;
end;

rule "take window update"
  update_count > 0
==>
begin
  if updates[0].session = scheduler_session then
    assert Ahead(updates[0].base, scheduler_base) <= Ahead(scheduler_next, scheduler_base)
      "window update moves back or past the sent range";
    scheduler_base := updates[0].base;
  end;
  PopUpdate();
end;

-- Network and receiver

ruleset path: path_t do
  rule "deliver packet"
    links[path].count > 0
  ==>
  var
    packet: packet_t;
    distance: distance_t;
    shift: count_t;
    free: ack_index_t;
    found: boolean;
  begin
    packet := links[path].entry[0];
    PopLink(path);
    assert packet.session = receiver_session "packet of an earlier session";
    distance := Ahead(packet.psn, expected);
    assert distance < SLOTS | Ahead(expected, packet.psn) <= AGE_LIMIT "packet beyond the receive window";

    -- Record the packet
    if distance > 0 & distance < SLOTS then
      held[distance] := true;
    elsif distance = 0 then
      shift := 1;
      while shift < SLOTS & held[shift] do
        shift := shift + 1;
      end;
      for bit: sack_t do
        if bit + shift < SLOTS then
          held[bit] := held[bit + shift];
        else
          held[bit] := false;
        end;
      end;
      expected := (expected + shift) % PSN_COUNT;
    end;

    -- Acknowledge with the full receive state
    found := false;
    for index: ack_index_t do
      if !found & !acks[index].valid then
        found := true;
        free := index;
      end;
    end;
    if found then
      acks[free].valid := true;
      acks[free].cumulative := expected;
      acks[free].sack := held;
      acks[free].session := receiver_session;
    end;
  end;

  rule "drop packet"
    links[path].count > 0
  ==>
  begin
    PopLink(path);
  end;
end;

ruleset index: ack_index_t do
  rule "deliver acknowledgment"
    acks[index].valid
  ==>
  begin
    Acknowledge(acks[index].cumulative, acks[index].sack, acks[index].session);
    ClearAck(index);
    Normalize();
  end;

  rule "drop acknowledgment"
    acks[index].valid
  ==>
  begin
    ClearAck(index);
  end;
end;

-- Messages

assume "descriptors are taken before they age"
  forall index: 0..LOSS_DEPTH-1 do
    index >= loss_count
    | losses[index].session != scheduler_session
    | Ahead(losses[index].base, scheduler_base) < SLOTS
    | Ahead(scheduler_base, losses[index].base) <= AGE_LIMIT
  end;

assume "acknowledgments arrive before they age"
  forall index: ack_index_t do
    !acks[index].valid
    | acks[index].session != session
    | Ahead(acks[index].cumulative, base) <= inflight
    | Ahead(base, acks[index].cumulative) <= AGE_LIMIT
  end;

assume "packets arrive before they age"
  forall path: path_t do
    forall index: 0..PATH_DEPTH-1 do
      index >= links[path].count
      | Ahead(links[path].entry[index].psn, expected) < SLOTS
      | Ahead(expected, links[path].entry[index].psn) <= AGE_LIMIT
    end
  end;

-- Data

invariant "acknowledged packets were received"
  forall offset: offset_t do
    open & offset < inflight & receiver_session = session & acked[Slot(base + offset)]
      -> Received(base + offset)
  end;

invariant "base never passes an unreceived packet"
  open & receiver_session = session -> Ahead(expected, base) <= inflight;

invariant "scheduler base trails the scoreboard base"
  open & scheduler_session = session ->
    Ahead(base, scheduler_base) <= Ahead(scheduler_next, scheduler_base)
    & Ahead(scheduler_next, base) = inflight;

invariant "maxima lie inside the window"
  forall path: path_t do
    highest_valid[path] -> highest[path] < inflight
  end;

-- Order

invariant "window updates advance in queue order"
  open & scheduler_session = session ->
    forall index: 0..1 do
      index < update_count ->
        Ahead(updates[index].base, scheduler_base) <= Ahead(base, scheduler_base)
        & (index = 1 -> Ahead(updates[0].base, scheduler_base) <= Ahead(updates[1].base, scheduler_base))
    end;

-- Ownership

invariant "closed connection holds no slot state"
  forall slot: slot_t do
    !open -> isundefined(tag[slot]) & isundefined(acked[slot]) & isundefined(lost[slot])
  end;

invariant "window slots hold state and free slots none"
  forall offset: offset_t do
    open -> (offset < inflight) = !isundefined(acked[Slot(base + offset)])
  end;

-- Coverage

cover "full window" inflight = SLOTS;

-- Progress

liveness "window drains"
  scheduler_session = 0 | open & inflight = 0 & scheduler_base = base;
