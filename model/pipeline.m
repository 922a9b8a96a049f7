-- Acknowledge pipeline model

const
  SLOTS: 4;
  PSN_COUNT: 8;
  PATHS: 2;
  CONNECTIONS: 2;
  SESSIONS: 4;
  START_BASE: 6;

  ACK_BUDGET: 3;

  -- Set false to drop the write-back forwarding into younger operations, which leaves stale or
  -- unknown rows at spacings 2 to 5.
  SNOOP_WRITES: true;

  -- Set true to copy a retransmission's tag into every operation of its connection in A1 to A5.
  FORWARD_RETRANSMISSION_TAGS: false;

  FIRST_SCENARIO: 1;
  LAST_SCENARIO: 5;

type
  psn_t: 0..PSN_COUNT-1;
  sum_t: 0..2*PSN_COUNT-1;
  distance_t: 0..PSN_COUNT-1;
  slot_t: 0..SLOTS-1;
  offset_t: 0..SLOTS-1;
  sack_t: 1..SLOTS-1;
  path_t: 0..PATHS-1;
  connection_t: 0..CONNECTIONS-1;
  session_t: 0..SESSIONS-1;
  stage_t: 1..5;
  loss_distance_t: 1..2;
  bits_t: array[slot_t] of boolean;
  sack_bits_t: array[sack_t] of boolean;
  marks_t: array[psn_t] of boolean;

  maxima_t: record
    valid: array[path_t] of boolean;
    offset: array[path_t] of offset_t;
  end;

  row_t: record
    base: psn_t;
    maxima: maxima_t;
    acked: bits_t;
    lost: bits_t;
    tag: array[slot_t] of path_t;
  end;

  unknown_t: record
    base: boolean;
    acked: bits_t;
    lost: bits_t;
    tag: bits_t;
  end;

  expect_t: record
    row: row_t;
    next: psn_t;
    newly: bits_t;
    moved: boolean;
  end;

  operation_t: record
    valid: boolean;
    connection: connection_t;
    session: session_t;
    acknowledge: boolean;
    cumulative: psn_t;
    sack: sack_bits_t;
    open: boolean;
    open_psn: psn_t;
    marks: marks_t;
    next: psn_t;
    row: row_t;
    unknown: unknown_t;
    dropped: boolean;
    meet: psn_t;
    after: psn_t;
    sacked: bits_t;
    candidate: maxima_t;
    newly: bits_t;
    expect: expect_t;
  end;

  kind_t: enum { NEW_PACKET, RETRANSMISSION, OPEN_RECORD };

  send_t: record
    valid: boolean;
    kind: kind_t;
    connection: connection_t;
    psn: psn_t;
    path: path_t;
  end;

  connection_state_t: record
    open: boolean;
    session: session_t;
    next: psn_t;
  end;

var
  -- Macros, send recorder flops and pending tables
  memory: array[connection_t] of row_t;
  flops: array[connection_t] of connection_state_t;
  pending_open: array[connection_t] of boolean;
  pending_open_psn: array[connection_t] of psn_t;
  pending_marks: array[connection_t] of marks_t;

  -- Pipeline registers
  send_register: send_t;
  port: operation_t;
  stage: array[stage_t] of operation_t;
  last_lost_valid: boolean;
  last_lost_connection: connection_t;
  last_lost: bits_t;

  -- Sequential reference
  reference: array[connection_t] of row_t;
  reference_state: array[connection_t] of connection_state_t;

  -- Environment
  loss_distance: array[path_t] of loss_distance_t;
  acks_left: 0..ACK_BUDGET;
  sends_left: 0..1;
  opens_left: 0..1;
  others_left: 0..1;
  chosen: send_t;
  choosing: boolean;

function Ahead(later: sum_t; earlier: sum_t): distance_t;
begin
  return (later % PSN_COUNT + PSN_COUNT - earlier % PSN_COUNT) % PSN_COUNT;
end;

function Slot(psn: sum_t): slot_t;
begin
  return psn % SLOTS;
end;

function Within(psn: sum_t; base: sum_t; next: sum_t): boolean;
begin
  return Ahead(psn, base) < Ahead(next, base);
end;

function Live(operation: operation_t): boolean;
begin
  return operation.valid & operation.session = flops[operation.connection].session;
end;

function Same(operation: operation_t; other: operation_t): boolean;
begin
  return Live(operation) & Live(other) & operation.connection = other.connection;
end;

function NoBits(): bits_t;
var bits: bits_t;
begin
  for slot: slot_t do
    bits[slot] := false;
  end;
  return bits;
end;

function NoMarks(): marks_t;
var marks: marks_t;
begin
  for psn: psn_t do
    marks[psn] := false;
  end;
  return marks;
end;

function NoMaxima(): maxima_t;
var maxima: maxima_t;
begin
  for path: path_t do
    maxima.valid[path] := false;
    undefine maxima.offset[path];
  end;
  return maxima;
end;

-- Apply marks that fall inside a window
function Marked(lost: bits_t; marks: marks_t; base: psn_t; next: psn_t): bits_t;
var result: bits_t;
begin
  result := lost;
  for psn: psn_t do
    if marks[psn] & Within(psn, base, next) then
      result[Slot(psn)] := true;
    end;
  end;
  return result;
end;

-- Sequential rules

procedure ReferenceSend(send: send_t);
var slot: slot_t;
begin
  alias state: reference_state[send.connection]; row: reference[send.connection] do
    slot := Slot(send.psn);
    switch send.kind
    case NEW_PACKET:
      assert state.open & send.psn = state.next "new packet out of order";
      row.tag[slot] := send.path;
      row.acked[slot] := false;
      row.lost[slot] := false;
      state.next := (state.next + 1) % PSN_COUNT;
    case RETRANSMISSION:
      assert state.open & Within(send.psn, row.base, state.next) "retransmission outside the window";
      row.tag[slot] := send.path;
      row.lost[slot] := true;
    case OPEN_RECORD:
      state.open := true;
      state.session := (state.session + 1) % SESSIONS;
      state.next := (send.psn + 1) % PSN_COUNT;
      row.base := send.psn;
      row.maxima := NoMaxima();
      row.acked := NoBits();
      row.lost := NoBits();
      undefine row.tag;
      row.tag[slot] := send.path;
    end;
  end;
end;

procedure ReferenceAcknowledge(connection: connection_t; cumulative: psn_t; sack: sack_bits_t;
                               var newly: bits_t; var moved: boolean);
var
  move: distance_t;
  psn: psn_t;
  slot: slot_t;
  offset: distance_t;
begin
  newly := NoBits();
  moved := false;
  alias state: reference_state[connection]; row: reference[connection] do
    if !state.open then
      return;
    end;
    if Ahead(cumulative, row.base) <= Ahead(state.next, row.base) then
      move := Ahead(cumulative, row.base);
    elsif Ahead(row.base, cumulative) <= SLOTS then
      move := 0;
    else
      return;
    end;

    -- Free the slots below the new base
    for index: offset_t do
      if index < move then
        slot := Slot(row.base + index);
        row.acked[slot] := false;
        row.lost[slot] := false;
        undefine row.tag[slot];
      end;
    end;
    for path: path_t do
      if row.maxima.valid[path] & row.maxima.offset[path] >= move then
        row.maxima.offset[path] := row.maxima.offset[path] - move;
      else
        row.maxima.valid[path] := false;
        undefine row.maxima.offset[path];
      end;
    end;
    row.base := (row.base + move) % PSN_COUNT;
    moved := move > 0;

    -- Merge the selective part
    for bit: sack_t do
      if sack[bit] then
        psn := (cumulative + bit) % PSN_COUNT;
        if Within(psn, row.base, state.next) then
          slot := Slot(psn);
          offset := Ahead(psn, row.base);
          row.acked[slot] := true;
          if !row.lost[slot] then
            if !row.maxima.valid[row.tag[slot]] | row.maxima.offset[row.tag[slot]] < offset then
              row.maxima.valid[row.tag[slot]] := true;
              row.maxima.offset[row.tag[slot]] := offset;
            end;
          end;
        end;
      end;
    end;

    -- Declare losses
    for index: offset_t do
      psn := (row.base + index) % PSN_COUNT;
      if Within(psn, row.base, state.next) then
        slot := Slot(psn);
        if !row.acked[slot] & !row.lost[slot] & row.maxima.valid[row.tag[slot]] then
          if row.maxima.offset[row.tag[slot]] >= index + loss_distance[row.tag[slot]] then
            row.lost[slot] := true;
            newly[slot] := true;
          end;
        end;
      end;
    end;
  end;
end;

function Snapshot(connection: connection_t): expect_t;
var expect: expect_t;
begin
  expect.row := reference[connection];
  expect.next := reference_state[connection].next;
  expect.newly := NoBits();
  expect.moved := false;
  return expect;
end;

-- A3 align
procedure Align();
var
  base: psn_t;
  move: distance_t;
  lost: bits_t;
  lost_unknown: bits_t;
  psn: psn_t;
  slot: slot_t;
  offset: distance_t;
begin
  alias operation: stage[3]; previous: stage[4]; earlier: stage[5] do
    if !Live(operation) then
      return;
    end;

    -- Replace a stale row by the newest copy in flight
    if Same(operation, earlier) & !Same(operation, previous) then
      operation.row.base := earlier.row.base;
      operation.row.maxima := earlier.row.maxima;
      operation.row.acked := earlier.row.acked;
      operation.row.lost := Marked(earlier.row.lost, earlier.marks, earlier.meet, earlier.next);
      operation.unknown.base := false;
      operation.unknown.acked := NoBits();
      operation.unknown.lost := NoBits();
    end;

    -- Find the base met at A4
    if operation.open then
      base := operation.open_psn;
    elsif Same(operation, previous) then
      base := previous.after;
    else
      assert !operation.unknown.base "unknown base used at A3";
      base := operation.row.base;
    end;

    -- Apply the opens, marks and freed slots of older operations to the lost bits
    lost := operation.row.lost;
    lost_unknown := operation.unknown.lost;
    for position: 0..1 do
      alias other: stage[5 - position] do
        if Same(operation, other) then
          if other.open then
            lost := NoBits();
            lost_unknown := NoBits();
          end;
          lost := Marked(lost, other.marks, other.meet, other.next);
          for index: offset_t do
            if index < Ahead(other.after, other.meet) then
              lost[Slot(other.meet + index)] := false;
              lost_unknown[Slot(other.meet + index)] := false;
            end;
          end;
        end;
      end;
    end;
    if operation.open then
      lost := NoBits();
      lost_unknown := NoBits();
    end;
    lost := Marked(lost, operation.marks, base, operation.next);

    -- Classify the cumulative PSN
    move := 0;
    operation.dropped := false;
    if operation.acknowledge then
      if Ahead(operation.cumulative, base) <= Ahead(operation.next, base) then
        move := Ahead(operation.cumulative, base);
      elsif Ahead(base, operation.cumulative) > SLOTS then
        operation.dropped := true;
      else
        cover "old cumulative PSN merged" true;
      end;
    end;
    operation.meet := base;
    operation.after := (base + move) % PSN_COUNT;

    -- Clip the selective bits and find the per-path candidates
    operation.sacked := NoBits();
    operation.candidate := NoMaxima();
    if operation.acknowledge & !operation.dropped then
      for bit: sack_t do
        if operation.sack[bit] then
          psn := (operation.cumulative + bit) % PSN_COUNT;
          if Within(psn, operation.after, operation.next) then
            slot := Slot(psn);
            offset := Ahead(psn, operation.after);
            operation.sacked[slot] := true;
            assert !operation.unknown.tag[slot] "unknown tag used at A3";
            assert !lost_unknown[slot] | lost[slot] "unknown lost bit used at A3";
            if !lost[slot] then
              alias path: operation.row.tag[slot]; candidate: operation.candidate do
                if !candidate.valid[path] | candidate.offset[path] < offset then
                  candidate.valid[path] := true;
                  candidate.offset[path] := offset;
                end;
              end;
            end;
          end;
        end;
      end;
    end;

    -- Drop the fields that later stages never read
    undefine operation.cumulative;
    undefine operation.sack;
  end;
end;

-- A4 merge
procedure Merge();
var
  move: distance_t;
  slot: slot_t;
begin
  alias operation: stage[4]; previous: stage[5] do
    if !Live(operation) then
      return;
    end;

    -- Take the previous result of the same connection
    if Same(operation, previous) then
      operation.row.base := previous.row.base;
      operation.row.maxima := previous.row.maxima;
      operation.row.acked := previous.row.acked;
      operation.unknown.base := false;
      operation.unknown.acked := NoBits();
    end;
    if operation.open then
      operation.row.base := operation.open_psn;
      operation.row.maxima := NoMaxima();
      operation.row.acked := NoBits();
      operation.unknown.base := false;
      operation.unknown.acked := NoBits();
    end;
    assert !operation.unknown.base "unknown base used at A4";
    assert operation.row.base = operation.meet "A4 meets a base other than the one A3 aligned to";

    -- Advance the base and clear the freed slots
    move := Ahead(operation.after, operation.meet);
    for index: offset_t do
      if index < move then
        slot := Slot(operation.meet + index);
        operation.row.acked[slot] := false;
        operation.unknown.acked[slot] := false;
      end;
    end;
    operation.row.base := operation.after;
    for path: path_t do
      if operation.row.maxima.valid[path] & operation.row.maxima.offset[path] >= move then
        operation.row.maxima.offset[path] := operation.row.maxima.offset[path] - move;
      else
        operation.row.maxima.valid[path] := false;
        undefine operation.row.maxima.offset[path];
      end;
    end;

    -- Merge acknowledged bits and per-path maxima
    for slot: slot_t do
      if operation.sacked[slot] then
        operation.row.acked[slot] := true;
        operation.unknown.acked[slot] := false;
      end;
    end;
    for path: path_t do
      if operation.candidate.valid[path] then
        if !operation.row.maxima.valid[path] | operation.row.maxima.offset[path] < operation.candidate.offset[path] then
          operation.row.maxima.valid[path] := true;
          operation.row.maxima.offset[path] := operation.candidate.offset[path];
        end;
      end;
    end;
    assert forall slot: slot_t do !operation.unknown.acked[slot] end "unknown acked bit written back";
    undefine operation.sacked;
    undefine operation.candidate;
  end;
end;

-- A5 loss
procedure Loss();
var
  psn: psn_t;
  slot: slot_t;
begin
  alias operation: stage[5] do
    if !Live(operation) then
      return;
    end;

    -- Take the previous lost row of the same connection
    if last_lost_valid & last_lost_connection = operation.connection then
      operation.row.lost := last_lost;
      operation.unknown.lost := NoBits();
    end;
    if operation.open then
      operation.row.lost := NoBits();
      operation.unknown.lost := NoBits();
    end;

    -- Apply marks, then clear the freed slots
    for psn: psn_t do
      if operation.marks[psn] & Within(psn, operation.meet, operation.next) then
        operation.row.lost[Slot(psn)] := true;
        operation.unknown.lost[Slot(psn)] := false;
      end;
    end;
    for index: offset_t do
      if index < Ahead(operation.after, operation.meet) then
        slot := Slot(operation.meet + index);
        operation.row.lost[slot] := false;
        operation.unknown.lost[slot] := false;
      end;
    end;
    assert forall slot: slot_t do !operation.unknown.lost[slot] end "unknown lost bit used at A5";

    -- Declare losses
    operation.newly := NoBits();
    for index: offset_t do
      psn := (operation.after + index) % PSN_COUNT;
      if Within(psn, operation.after, operation.next) then
        slot := Slot(psn);
        if !operation.row.acked[slot] & !operation.row.lost[slot] then
          assert !operation.unknown.tag[slot] "unknown tag used at A5";
          alias path: operation.row.tag[slot] do
            if operation.row.maxima.valid[path] & operation.row.maxima.offset[path] >= index + loss_distance[path] then
              operation.row.lost[slot] := true;
              operation.newly[slot] := true;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- Compare a retiring operation with the sequential rules
procedure Retire();
var slot: slot_t;
begin
  alias operation: stage[5]; expect: stage[5].expect do
    if !Live(operation) then
      return;
    end;
    cover "loss declared" exists slot: slot_t do expect.newly[slot] end;
    cover "window moved" expect.moved;
    cover "acknowledgment dropped" operation.acknowledge & operation.dropped;
    assert operation.next = expect.next "sent range differs from the sequential rules";
    assert operation.row.base = expect.row.base "base differs from the sequential rules";
    assert operation.row.acked = expect.row.acked "acked row differs from the sequential rules";
    assert operation.row.lost = expect.row.lost "lost row differs from the sequential rules";
    assert operation.newly = expect.newly "declared losses differ from the sequential rules";
    assert (operation.acknowledge & operation.after != operation.meet) = expect.moved
      "window update differs from the sequential rules";
    for path: path_t do
      assert operation.row.maxima.valid[path] = expect.row.maxima.valid[path]
           & (operation.row.maxima.valid[path] -> operation.row.maxima.offset[path] = expect.row.maxima.offset[path])
        "path maximum differs from the sequential rules";
    end;
    for index: offset_t do
      slot := Slot(expect.row.base + index);
      if Within(expect.row.base + index, expect.row.base, expect.next) then
        assert operation.row.tag[slot] = expect.row.tag[slot] "tag differs from the sequential rules";
      end;
    end;
  end;
end;

-- Empty a pipeline register
procedure Idle(var operation: operation_t);
begin
  undefine operation;
  operation.valid := false;
end;

-- Copy a write into the row held by a younger operation
procedure SnoopBase(var operation: operation_t; writer: operation_t);
begin
  if Same(operation, writer) then
    operation.row.base := writer.row.base;
    operation.row.maxima := writer.row.maxima;
    operation.row.acked := writer.row.acked;
    operation.unknown.base := false;
    operation.unknown.acked := NoBits();
  end;
end;

procedure SnoopLost(var operation: operation_t; writer: operation_t);
begin
  if Same(operation, writer) then
    operation.row.lost := writer.row.lost;
    operation.unknown.lost := NoBits();
  end;
end;

-- One edge of core_clk
procedure Clock();
var
  entering: operation_t;
  read: row_t;
  issue_own: boolean;
  own_connection: connection_t;
  write_base: boolean;
  write_lost: boolean;
  send: send_t;
  retired_valid: boolean;
  retired_connection: connection_t;
begin
  retired_valid := last_lost_valid;
  if retired_valid then
    retired_connection := last_lost_connection;
  else
    undefine retired_connection;
  end;

  -- Compute A3, A4 and A5 from the registers
  Align();
  Merge();
  Loss();

  -- Decide the A1 operation and read its row
  Idle(entering);
  issue_own := false;
  if port.valid then
    entering := port;
  else
    for connection: connection_t do
      if !issue_own & (pending_open[connection] | exists psn: psn_t do pending_marks[connection][psn] end) then
        issue_own := true;
        own_connection := connection;
      end;
    end;
    if issue_own then
      entering.valid := true;
      entering.connection := own_connection;
      entering.acknowledge := false;
      undefine entering.cumulative;
      undefine entering.sack;
      entering.expect := Snapshot(own_connection);
    end;
  end;
  if entering.valid then
    read := memory[entering.connection];
  end;

  -- Send recorder takes the record accepted at the last edge
  send := send_register;
  if send.valid then
    alias state: flops[send.connection] do
      switch send.kind
      case NEW_PACKET:
        state.next := (state.next + 1) % PSN_COUNT;
      case RETRANSMISSION:
        pending_marks[send.connection][send.psn] := true;
        if FORWARD_RETRANSMISSION_TAGS then
          for index: stage_t do
            if Live(stage[index]) & stage[index].connection = send.connection then
              stage[index].row.tag[Slot(send.psn)] := send.path;
            end;
          end;
        end;
      case OPEN_RECORD:
        state.open := true;
        state.session := (state.session + 1) % SESSIONS;
        state.next := (send.psn + 1) % PSN_COUNT;
        pending_open[send.connection] := true;
        pending_open_psn[send.connection] := send.psn;
        pending_marks[send.connection] := NoMarks();
      end;
    end;
    memory[send.connection].tag[Slot(send.psn)] := send.path;
  end;

  -- Write back A4 and A5
  write_base := Live(stage[4]);
  write_lost := Live(stage[5]);
  if write_base then
    memory[stage[4].connection].base := stage[4].row.base;
    memory[stage[4].connection].maxima := stage[4].row.maxima;
    memory[stage[4].connection].acked := stage[4].row.acked;
  end;
  if write_lost then
    memory[stage[5].connection].lost := stage[5].row.lost;
  end;
  Retire();
  last_lost_valid := write_lost;
  if write_lost then
    last_lost_connection := stage[5].connection;
    last_lost := stage[5].row.lost;
  else
    undefine last_lost_connection;
    undefine last_lost;
  end;

  -- Issue at A1 with the flops and pending entries of its row
  if entering.valid then
    alias operation: entering; connection: entering.connection do
      operation.session := flops[connection].session;
      operation.next := flops[connection].next;
      operation.open := pending_open[connection];
      if operation.open then
        operation.open_psn := pending_open_psn[connection];
      else
        undefine operation.open_psn;
      end;
      operation.marks := pending_marks[connection];
      pending_open[connection] := false;
      undefine pending_open_psn[connection];
      pending_marks[connection] := NoMarks();

      -- Bits written at the read edge read as unknown
      operation.row := read;
      operation.unknown.base := write_base & stage[4].connection = connection;
      for slot: slot_t do
        operation.unknown.acked[slot] := operation.unknown.base;
        operation.unknown.lost[slot] := write_lost & stage[5].connection = connection;
        operation.unknown.tag[slot] := send.valid & send.connection = connection & Slot(send.psn) = slot;
      end;

      -- Forward the tag written at the read edge
      if send.valid & send.connection = connection then
        operation.row.tag[Slot(send.psn)] := send.path;
        operation.unknown.tag[Slot(send.psn)] := false;
      end;
    end;
  end;

  -- Record the spacing of same-connection operations
  if entering.valid then
    cover "same connection at spacing 1" Same(entering, stage[1]);
    cover "same connection at spacing 2" Same(entering, stage[2]);
    cover "same connection at spacing 3" Same(entering, stage[3]);
    cover "same connection at spacing 4" Same(entering, stage[4]);
    cover "same connection at spacing 5" Same(entering, stage[5]);
    cover "same connection at spacing 6" retired_valid & retired_connection = entering.connection;
    cover "base row read during its write" entering.unknown.base;
    cover "lost row read during its write" entering.unknown.lost[0];
    cover "tag read during its write" send.valid & send.connection = entering.connection;
    cover "open taken along" entering.acknowledge & entering.open;
    cover "open issued alone" !entering.acknowledge & entering.open;
    cover "mark taken along" entering.acknowledge & exists psn: psn_t do entering.marks[psn] end;
    cover "mark issued alone" !entering.acknowledge & exists psn: psn_t do entering.marks[psn] end;
  end;
  cover "operation cancelled by an open" exists index: stage_t do stage[index].valid & !Live(stage[index]) end;

  -- Snoop the write-back into younger copies
  if SNOOP_WRITES then
    if write_base then
      SnoopBase(entering, stage[4]);
      SnoopBase(stage[1], stage[4]);
      SnoopBase(stage[2], stage[4]);
      SnoopBase(stage[3], stage[4]);
    end;
    if write_lost then
      SnoopLost(entering, stage[5]);
      SnoopLost(stage[1], stage[5]);
      SnoopLost(stage[2], stage[5]);
      SnoopLost(stage[3], stage[5]);
      SnoopLost(stage[4], stage[5]);
    end;
  end;

  -- Advance the stages
  stage[5] := stage[4];
  stage[4] := stage[3];
  stage[3] := stage[2];
  stage[2] := stage[1];
  stage[1] := entering;
  Idle(port);
  undefine send_register;
  send_register.valid := false;
end;

-- Scenario 1 starts from every window with two acknowledgments. The others start from one window and
-- add a send record, an open, an operation of the other connection or a third acknowledgment.
ruleset scenario: FIRST_SCENARIO..LAST_SCENARIO; first_count: 1..SLOTS; first_tags: 0..15 do
  startstate "open connection"
  var count: 1..SLOTS; tags: 0..15;
  begin
    if scenario = 1 then
      count := first_count;
      tags := first_tags;
    else
      count := 3;
      tags := 2;
    end;
    loss_distance[0] := 1;
    loss_distance[1] := 2;
    for connection: connection_t do
      reference_state[connection].open := true;
      reference_state[connection].session := 0;
      pending_open[connection] := false;
      undefine pending_open_psn[connection];
      pending_marks[connection] := NoMarks();
    end;

    -- Connection 0 straddles the PSN wrap
    reference_state[0].next := (START_BASE + count) % PSN_COUNT;
    reference[0].base := START_BASE;
    reference[0].maxima := NoMaxima();
    reference[0].acked := NoBits();
    reference[0].lost := NoBits();
    undefine reference[0].tag;
    for index: offset_t do
      if index < count then
        reference[0].tag[Slot(START_BASE + index)] := (tags >> index) & 1;
      end;
    end;

    -- Connection 1 keeps one row that its operations leave unchanged
    reference_state[1].next := 2;
    reference[1].base := 0;
    reference[1].maxima := NoMaxima();
    reference[1].maxima.valid[0] := true;
    reference[1].maxima.offset[0] := 1;
    reference[1].acked := NoBits();
    reference[1].acked[1] := true;
    reference[1].lost := NoBits();
    undefine reference[1].tag;
    reference[1].tag[0] := 1;
    reference[1].tag[1] := 0;

    for connection: connection_t do
      flops[connection] := reference_state[connection];
      memory[connection] := reference[connection];
      for slot: slot_t do
        if isundefined(memory[connection].tag[slot]) then
          memory[connection].tag[slot] := 0;
        end;
      end;
    end;

    Idle(port);
    for index: stage_t do
      Idle(stage[index]);
    end;
    undefine send_register;
    send_register.valid := false;
    last_lost_valid := false;
    undefine last_lost_connection;
    undefine last_lost;
    acks_left := scenario = 5 ? 3 : 2;
    sends_left := scenario = 2 ? 1 : 0;
    opens_left := scenario = 3 ? 1 : 0;
    others_left := scenario = 4 ? 1 : 0;
    undefine chosen;
    choosing := true;
  end;
end;

-- Choose the send record of this edge

rule "no send record"
  choosing
==>
begin
  undefine chosen;
  chosen.valid := false;
  choosing := false;
end;

ruleset path: path_t do
  rule "new packet"
    choosing & sends_left > 0
    & Ahead(reference_state[0].next, reference[0].base) < SLOTS
    & Ahead(reference_state[0].next, memory[0].base) < SLOTS
  ==>
  begin
    chosen.valid := true;
    chosen.kind := NEW_PACKET;
    chosen.connection := 0;
    chosen.psn := reference_state[0].next;
    chosen.path := path;
    sends_left := sends_left - 1;
    choosing := false;
  end;

  rule "open record"
    choosing & opens_left > 0
  ==>
  begin
    chosen.valid := true;
    chosen.kind := OPEN_RECORD;
    chosen.connection := 0;
    chosen.psn := reference_state[0].next;
    chosen.path := path;
    opens_left := opens_left - 1;
    choosing := false;
  end;

  -- Retransmit onto the other path, which changes the tag as well as setting the mark
  ruleset offset: offset_t do
    rule "retransmission"
      choosing & sends_left > 0
      & offset < Ahead(reference_state[0].next, reference[0].base)
      & reference[0].tag[Slot(reference[0].base + offset)] != path
    ==>
    begin
      chosen.valid := true;
      chosen.kind := RETRANSMISSION;
      chosen.connection := 0;
      chosen.psn := (reference[0].base + offset) % PSN_COUNT;
      chosen.path := path;
      sends_left := sends_left - 1;
      choosing := false;
    end;
  end;
end;

-- Choose the acknowledgment of this edge and clock

procedure Accept(connection: connection_t; cumulative: psn_t; sack: sack_bits_t);
var
  newly: bits_t;
  moved: boolean;
begin
  ReferenceAcknowledge(connection, cumulative, sack, newly, moved);
  port.valid := true;
  port.connection := connection;
  port.acknowledge := true;
  port.cumulative := cumulative;
  port.sack := sack;
  port.expect := Snapshot(connection);
  port.expect.newly := newly;
  port.expect.moved := moved;
end;

procedure Edge();
begin
  Clock();
  send_register := chosen;
  if chosen.valid then
    ReferenceSend(chosen);
  end;
  undefine chosen;
  choosing := true;
end;

rule "no acknowledgment"
  !choosing
==>
begin
  Edge();
end;

rule "acknowledgment of the other connection"
  !choosing & others_left > 0
==>
var sack: sack_bits_t;
begin
  for bit: sack_t do
    sack[bit] := false;
  end;
  Edge();
  others_left := others_left - 1;
  Accept(1, reference[1].base, sack);
end;

ruleset cumulative: psn_t; bits: 0..7 do
  rule "acknowledgment"
    !choosing & acks_left > 0
  ==>
  var sack: sack_bits_t;
  begin
    for bit: sack_t do
      sack[bit] := ((bits >> (bit - 1)) & 1) = 1;
    end;
    Edge();
    acks_left := acks_left - 1;
    Accept(0, cumulative, sack);
  end;
end;

-- Quiescent state

function Consistent(connection: connection_t): boolean;
begin
  alias row: memory[connection]; expect: reference[connection]; next: reference_state[connection].next do
    return row.base = expect.base
      & row.acked = expect.acked
      & row.lost = expect.lost
      & flops[connection].next = next
      & flops[connection].session = reference_state[connection].session
      & forall index: offset_t do
          Within(expect.base + index, expect.base, next) -> row.tag[Slot(expect.base + index)] = expect.tag[Slot(expect.base + index)]
        end;
  end;
end;

invariant "idle pipeline holds the sequential state"
  !port.valid & !send_register.valid
  & (forall index: stage_t do !stage[index].valid end)
  & (forall connection: connection_t do
       !pending_open[connection] & forall psn: psn_t do !pending_marks[connection][psn] end
     end)
  -> forall connection: connection_t do Consistent(connection) end;
