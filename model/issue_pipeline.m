-- SCALE AND WHAT IS LEFT OUT
-- * Two flow indices and four events per run. An event is an arriving vector, the one
--   token request or the one flow-key mask write.
-- * A background vector belongs to a flow outside the two that are checked. It is
--   always diverted (or issued while a token is starving) and is no longer followed
--   once it issues. It costs an event and brings the replay banks and the write buffer
--   into play, which otherwise needs three diverted flows on one lane.
-- * Two stages, one line position apart. Stage s writes back and drives its release at
--   position s + 1, the release transport has its two registers, and the line keeps
--   the relation D = last release position + 1 of the full design, so D = 5 and the
--   replay read starts at position 3. Stage internals are not modeled. At this spacing
--   a vector has left the stages before its release clears the line, so two vectors
--   of one flow are never in the stages together. STAGE_SPACING = 5 covers that case
--   but takes about four times as long.
-- * The ingress skid register, the hash pipeline, the table sweep and core reset are
--   not modeled.
-- * Token starving may start in any cycle after the token's first, which covers every
--   threshold of one cycle or more.
-- * Each vector is given no release or a release at stage 0 when it arrives,
--   independent of its flow, which covers every table content and every table write
--   between two vectors. A release at the last stage is left out. It would only move
--   the clear of its entry from the tail to the position before it.
-- * A freeze may be added in any cycle on top of the egress threshold.
-- * Deadlock is checked as bounded progress: while anything waits, some member is
--   issued or diverted, a replay or the token issues, or the mask drain ends, within
--   STALL_LIMIT unfrozen cycles.

const
  FLOW_COUNT: 2;
  EVENT_COUNT: 4;
  TOKEN_COUNT: 1;
  MASK_WRITE_COUNT: 1;

  STAGE_COUNT: 2;
  STAGE_SPACING: 1;                           -- line positions from one stage to the next
  TRANSPORT: 2;                               -- release transport registers
  LAST_STAGE_POSITION: 1 + (STAGE_COUNT - 1) * STAGE_SPACING;
  LINE_DEPTH: LAST_STAGE_POSITION + TRANSPORT + 1;
  READ_POSITION: LINE_DEPTH - 2;

  QUEUE_SLOTS: 4;
  FIFO_DEPTH: 4;                              -- freeze latency 2 plus 2 rows
  FREEZE_THRESHOLD: 2;
  STALL_LIMIT: LINE_DEPTH;

type
  Flow: scalarset(FLOW_COUNT);
  Sequence: 0..EVENT_COUNT - 1;
  Count: 0..EVENT_COUNT;
  Lane: 0..1;
  Position: 0..LINE_DEPTH;
  PipePosition: 0..LAST_STAGE_POSITION;
  Stage: 0..STAGE_COUNT - 1;
  ReleaseStage: 0..STAGE_COUNT;               -- 0 none, s + 1 at stage s
  ReleaseChoice: 0..1;                        -- none or stage 0
  TransportStep: 1..TRANSPORT;
  QueueIndex: 0..QUEUE_SLOTS - 1;
  FifoIndex: 0..FIFO_DEPTH - 1;
  FifoCount: 0..FIFO_DEPTH;
  TokenCount: 0..TOKEN_COUNT;
  MaskCount: 0..MASK_WRITE_COUNT;
  StallCount: 0..STALL_LIMIT;
  Arrival: enum { NO_VECTOR, CHECKED_VECTOR, BACKGROUND_VECTOR };

  Board: enum { EMPTY, REAL_ENTRY, GHOST_ENTRY };
  Action: enum { NONE, WAIT, ISSUE, DIVERT };

  Vector: record
    background: boolean;
    flow: Flow;
    sequence: Sequence;                       -- arrival order within the flow
    release: ReleaseStage;
  end;

  -- one lane of one line position, with the pipeline slot that moves with it
  Entry: record
    board: Board;
    background: boolean;
    flow: Flow;
    carries: boolean;
    vector: Vector;
  end;

  Member: record
    valid: boolean;
    done: boolean;
    vector: Vector;
  end;

  QueueWord: record
    valid: boolean;
    index: QueueIndex;
    vector: Vector;
  end;

  Queue: record
    bank_word: array[QueueIndex] of QueueWord;
    write_pointer: QueueIndex;
    read_pointer: QueueIndex;
    write_word: QueueWord;                    -- write presented this cycle
    buffer_word: QueueWord;                   -- one-entry write buffer
    read_data: QueueWord;
  end;

  Pulse: record
    valid: boolean;
    flow: Flow;
  end;

  RowMember: record
    valid: boolean;
    sent: boolean;
    vector: Vector;
  end;

  Row: array[Lane] of RowMember;
  CopyCount: array[Flow] of array[Sequence] of 0..32;

var
  line: array[Position] of array[Lane] of Entry;
  token_row: array[PipePosition] of boolean;
  transport: array[TransportStep] of array[Stage] of array[Lane] of Pulse;
  queue: array[Lane] of Queue;
  pair: array[Lane] of Member;

  in_flight: array[Flow] of Count;
  events: Count;
  stall: StallCount;                          -- undefined while nothing waits

  token_requests: TokenCount;
  token_pending: boolean;
  token_waited: boolean;
  token_starving: boolean;
  tokens_completed: TokenCount;

  mask_writes: MaskCount;
  hold_ingress: boolean;

  fifo: array[FifoIndex] of Row;
  fifo_count: FifoCount;
  freeze_request: boolean;
  freeze: boolean;

-- FUNCTIONS

function stage_position(s: Stage): PipePosition;
begin
  return 1 + s * STAGE_SPACING;
end;

function last_write_back(v: Vector): PipePosition;
begin
  if v.release = 0 then
    return LAST_STAGE_POSITION;
  end;
  return stage_position(v.release - 1);
end;

function writes_at(v: Vector; s: Stage): boolean;
begin
  return v.release = 0 | v.release > s;
end;

-- a checked vector of the same flow, older than v, that writes back at stage s
function older_writer(w: Vector; v: Vector; s: Stage): boolean;
begin
  if w.background then
    return false;
  end;
  return w.flow = v.flow & w.sequence < v.sequence & writes_at(w, s);
end;

function board_match(f: Flow; kind: Board): boolean;
begin
  return exists p: Position do exists l: Lane do
    line[p][l].board = kind & !line[p][l].background & line[p][l].flow = f
  endexists endexists;
end;

function real_entry_behind_head(f: Flow): boolean;
begin
  return exists p: Position do exists l: Lane do
    p > 0 & p < LINE_DEPTH & line[p][l].board = REAL_ENTRY & line[p][l].flow = f
  endexists endexists;
end;

-- an older vector of v's flow that has not yet passed stage s
function older_before_stage(v: Vector; s: Stage; limit: Position): boolean;
var
  found: boolean;
begin
  found := false;
  for l: Lane do
    if pair[l].valid & !pair[l].done then
      if older_writer(pair[l].vector, v, s) then found := true; end;
    end;
    for i: QueueIndex do
      if queue[l].bank_word[i].valid then
        if older_writer(queue[l].bank_word[i].vector, v, s) then found := true; end;
      end;
    end;
    if queue[l].write_word.valid then
      if older_writer(queue[l].write_word.vector, v, s) then found := true; end;
    end;
    if queue[l].buffer_word.valid then
      if older_writer(queue[l].buffer_word.vector, v, s) then found := true; end;
    end;
    if queue[l].read_data.valid then
      if older_writer(queue[l].read_data.vector, v, s) then found := true; end;
    end;
    for p: Position do
      if p < limit & line[p][l].carries then
        if older_writer(line[p][l].vector, v, s) then found := true; end;
      end;
    end;
  end;
  return found;
end;

procedure count(var n: CopyCount; w: Vector);
begin
  if !w.background then
    n[w.flow][w.sequence] := n[w.flow][w.sequence] + 1;
  end;
end;

-- every checked vector that has arrived and not left is held in exactly one place
function one_copy_each(): boolean;
var
  n: CopyCount;
begin
  for f: Flow do
    for q: Sequence do
      n[f][q] := 0;
    end;
  end;
  for l: Lane do
    if pair[l].valid & !pair[l].done then count(n, pair[l].vector); end;
    for i: QueueIndex do
      if queue[l].bank_word[i].valid then count(n, queue[l].bank_word[i].vector); end;
    end;
    if queue[l].write_word.valid then count(n, queue[l].write_word.vector); end;
    if queue[l].buffer_word.valid then count(n, queue[l].buffer_word.vector); end;
    if queue[l].read_data.valid then count(n, queue[l].read_data.vector); end;
    for p: Position do
      if line[p][l].carries then count(n, line[p][l].vector); end;
    end;
    for i: FifoIndex do
      if i < fifo_count & fifo[i][l].valid & !fifo[i][l].sent then count(n, fifo[i][l].vector); end;
    end;
  end;
  return forall f: Flow do forall q: Sequence do
    n[f][q] = (q < in_flight[f] ? 1 : 0)
  endforall endforall;
end;

-- vectors of flow f between issue and their last write-back
function live_count(f: Flow): 0..32;
var
  n: 0..32;
begin
  n := 0;
  for p: Position do
    for l: Lane do
      if line[p][l].carries then
        if line[p][l].vector.flow = f & p <= last_write_back(line[p][l].vector) then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function queue_empty(l: Lane): boolean;
begin
  return !queue[l].write_word.valid & !queue[l].buffer_word.valid & !queue[l].read_data.valid
    & forall i: QueueIndex do !queue[l].bank_word[i].valid endforall;
end;

function drained(): boolean;
begin
  return !pair[0].valid & !pair[1].valid
    & forall p: Position do forall l: Lane do line[p][l].board = EMPTY endforall endforall
    & queue_empty(0) & queue_empty(1);
end;

function something_waits(): boolean;
begin
  return pair[0].valid | pair[1].valid | token_pending | hold_ingress
    | !queue_empty(0) | !queue_empty(1);
end;

procedure clear_entry(var e: Entry);
begin
  e.board := EMPTY;
  e.background := false;
  undefine e.flow;
  e.carries := false;
  undefine e.vector;
end;

procedure clear_word(var w: QueueWord);
begin
  w.valid := false;
  undefine w.index;
  undefine w.vector;
end;

procedure clear_member(var m: Member);
begin
  m.valid := false;
  m.done := false;
  undefine m.vector;
end;

procedure clear_row_member(var m: RowMember);
begin
  m.valid := false;
  m.sent := false;
  undefine m.vector;
end;

procedure step_down(var w: Vector; f: Flow);
begin
  if !w.background then
    if w.flow = f then
      w.sequence := w.sequence - 1;
    end;
  end;
end;

-- The oldest vector of flow f has left: number the rest of the flow from 0 again,
-- so that states that differ only in how many vectors have left are one state.
procedure renumber(f: Flow);
begin
  for l: Lane do
    if pair[l].valid & !pair[l].done then step_down(pair[l].vector, f); end;
    for i: QueueIndex do
      if queue[l].bank_word[i].valid then step_down(queue[l].bank_word[i].vector, f); end;
    end;
    if queue[l].write_word.valid then step_down(queue[l].write_word.vector, f); end;
    if queue[l].buffer_word.valid then step_down(queue[l].buffer_word.vector, f); end;
    if queue[l].read_data.valid then step_down(queue[l].read_data.vector, f); end;
    for p: Position do
      if line[p][l].carries then step_down(line[p][l].vector, f); end;
    end;
    for i: FifoIndex do
      if i < fifo_count & fifo[i][l].valid & !fifo[i][l].sent then step_down(fifo[i][l].vector, f); end;
    end;
  end;
end;

procedure start_wait();
begin
  if isundefined(stall) then
    stall := 0;
  end;
end;

-- INGRESS

procedure arrive(l: Lane; kind: Arrival; f: Flow; r: ReleaseStage);
begin
  if kind = NO_VECTOR then
    clear_member(pair[l]);
    return;
  end;
  pair[l].valid := true;
  pair[l].done := false;
  if kind = BACKGROUND_VECTOR then
    pair[l].vector.background := true;
    undefine pair[l].vector.flow;
    undefine pair[l].vector.sequence;
    undefine pair[l].vector.release;
  else
    pair[l].vector.background := false;
    pair[l].vector.flow := f;
    pair[l].vector.sequence := in_flight[f];
    pair[l].vector.release := r;
    in_flight[f] := in_flight[f] + 1;
  end;
  events := events + 1;
  start_wait();
end;

ruleset kind0: Arrival; f0: Flow; r0: ReleaseChoice; kind1: Arrival; f1: Flow; r1: ReleaseChoice do
  rule "pair arrives"
    !pair[0].valid & !pair[1].valid & !hold_ingress
    & (kind0 != NO_VECTOR | kind1 != NO_VECTOR)
    & events + (kind0 = NO_VECTOR ? 0 : 1) + (kind1 = NO_VECTOR ? 0 : 1) <= EVENT_COUNT
    & (kind0 = CHECKED_VECTOR | (f0 = f1 & r0 = 0))
    & (kind1 = CHECKED_VECTOR | r1 = 0)
  ==>
  begin
    arrive(0, kind0, f0, r0);
    arrive(1, kind1, f1, r1);
  end;
end;

-- COMMAND UNIT

rule "token request"
  !token_pending & token_requests < TOKEN_COUNT & events < EVENT_COUNT
==>
begin
  events := events + 1;
  start_wait();
  token_pending := true;
  token_waited := false;
  token_requests := token_requests + 1;
end;

rule "token starving"
  token_pending & token_waited & !token_starving
==>
begin
  token_starving := true;
end;

rule "mask write"
  !hold_ingress & mask_writes < MASK_WRITE_COUNT & events < EVENT_COUNT
==>
begin
  events := events + 1;
  start_wait();
  hold_ingress := true;
  mask_writes := mask_writes + 1;
end;

-- CLOCK

function head_waits(l: Lane): boolean;
begin
  return fifo_count > 0 & fifo[0][l].valid & !fifo[0][l].sent;
end;

-- A ready without a head member, or an extra freeze while frozen, gives the same
-- next state as the choice without it, so those choices are skipped.
ruleset ready0: boolean; ready1: boolean; extra_freeze: boolean do
  rule "clock"
    (!ready0 | head_waits(0)) & (!ready1 | head_waits(1)) & (!extra_freeze | !freeze)
  ==>
  var
    ready: array[Lane] of boolean;
    frozen: boolean;
    fill: FifoCount;
    waiting: boolean;
    progress: boolean;
    next_line: array[Position] of array[Lane] of Entry;
    due: array[Lane] of boolean;
    pending: array[Lane] of boolean;
    checked: array[Lane] of boolean;
    action: array[Lane] of Action;
    flow: array[Lane] of Flow;
    same_flow: boolean;
    ghost_hit: boolean;
    pair_holds: boolean;
    token_go: boolean;
    read: array[Lane] of boolean;
    read_bank: array[Lane] of 0..1;
    release_out: array[Stage] of array[Lane] of Pulse;
    row: Row;
    row_valid: boolean;
    v: Vector;
    clear_position: Position;
  begin
    ready[0] := ready0;
    ready[1] := ready1;
    frozen := freeze | extra_freeze;
    fill := fifo_count;

    -- EGRESS READ SIDE (never frozen)
    if fifo_count > 0 then
      for l: Lane do
        if ready[l] & fifo[0][l].valid & !fifo[0][l].sent then
          v := fifo[0][l].vector;
          assert v.sequence = 0 "flow order at egress";
          fifo[0][l].sent := true;
          undefine fifo[0][l].vector;
          renumber(v.flow);
          in_flight[v.flow] := in_flight[v.flow] - 1;
        end;
      end;
      if forall l: Lane do !fifo[0][l].valid | fifo[0][l].sent endforall then
        for i: FifoIndex do
          if i + 1 < fifo_count then
            fifo[i] := fifo[i + 1];
          end;
        end;
        fifo_count := fifo_count - 1;
        for l: Lane do
          clear_row_member(fifo[fifo_count][l]);
        end;
      end;
    end;

    if !frozen then
      waiting := something_waits();
      progress := false;

      -- EGRESS WRITE AND TOKEN COMPLETION
      row_valid := false;
      for l: Lane do
        clear_row_member(row[l]);
        if line[LAST_STAGE_POSITION][l].carries then
          row[l].valid := true;
          row[l].vector := line[LAST_STAGE_POSITION][l].vector;
          undefine row[l].vector.release;
          row_valid := true;
        end;
      end;
      if row_valid then
        assert fifo_count < FIFO_DEPTH "egress fifo overflow";
        fifo[fifo_count] := row;
        fifo_count := fifo_count + 1;
      end;
      if token_row[LAST_STAGE_POSITION] then
        assert tokens_completed < token_requests "token completes twice";
        tokens_completed := tokens_completed + 1;
      end;

      -- RELEASE OUTPUTS
      for st: Stage do
        for l: Lane do
          release_out[st][l].valid := false;
          undefine release_out[st][l].flow;
          if line[stage_position(st)][l].carries then
            if line[stage_position(st)][l].vector.release = st + 1 then
              release_out[st][l].valid := true;
              release_out[st][l].flow := line[stage_position(st)][l].flow;
            end;
          end;
        end;
      end;

      -- ISSUE DECISION
      for l: Lane do
        due[l] := line[LINE_DEPTH - 1][l].board = GHOST_ENTRY;
        pending[l] := pair[l].valid & !pair[l].done;
        checked[l] := false;
        undefine flow[l];
        if pending[l] then
          if !pair[l].vector.background then
            checked[l] := true;
            flow[l] := pair[l].vector.flow;
          end;
        end;
      end;
      same_flow := false;
      if checked[0] & checked[1] then
        same_flow := flow[0] = flow[1];
      end;
      token_go := token_pending & !due[0] & !due[1];

      ghost_hit := false;
      for l: Lane do
        if checked[l] then
          if board_match(flow[l], GHOST_ENTRY) then
            ghost_hit := true;
          end;
        end;
      end;
      pair_holds := token_go | ghost_hit;

      if !pending[0] then
        action[0] := NONE;
      elsif due[0] | pair_holds then
        action[0] := WAIT;
      elsif !checked[0] then
        if token_starving then action[0] := ISSUE; else action[0] := DIVERT; end;
      elsif board_match(flow[0], REAL_ENTRY) then
        if token_starving then action[0] := WAIT; else action[0] := DIVERT; end;
      else
        action[0] := ISSUE;
      end;

      if !pending[1] then
        action[1] := NONE;
      elsif due[1] | pair_holds then
        action[1] := WAIT;
      elsif !checked[1] then
        if token_starving then action[1] := ISSUE; else action[1] := DIVERT; end;
      elsif same_flow & (action[0] = WAIT | action[0] = DIVERT) then
        action[1] := WAIT;
      elsif board_match(flow[1], REAL_ENTRY) | (same_flow & action[0] = ISSUE) then
        if token_starving then action[1] := WAIT; else action[1] := DIVERT; end;
      else
        action[1] := ISSUE;
      end;

      -- STATE WRITE-BACK ORDER
      for st: Stage do
        for l: Lane do
          if line[stage_position(st) - 1][l].carries then
            v := line[stage_position(st) - 1][l].vector;
            if writes_at(v, st) then
              assert !older_before_stage(v, st, stage_position(st)) "flow order at state write-back";
            end;
          end;
        end;
      end;

      -- LINE SHIFT AND RELEASE CLEAR
      for p: Position do
        if p > 0 then
          next_line[p] := line[p - 1];
        end;
      end;
      for st: Stage do
        for l: Lane do
          if transport[TRANSPORT][st][l].valid then
            clear_position := stage_position(st) + TRANSPORT;
            assert line[clear_position][l].board = REAL_ENTRY
              & line[clear_position][l].flow = transport[TRANSPORT][st][l].flow
              "release clears its own entry";
            if clear_position < LINE_DEPTH then
              next_line[clear_position + 1][l].board := EMPTY;
            end;
          end;
        end;
      end;
      for p: Position do
        if p > LAST_STAGE_POSITION then
          for l: Lane do
            next_line[p][l].carries := false;
            undefine next_line[p][l].vector;
            if next_line[p][l].board = EMPTY then
              undefine next_line[p][l].flow;
            end;
          end;
        end;
      end;

      -- REPLAY QUEUE READ
      for l: Lane do
        read[l] := line[READ_POSITION][l].board = GHOST_ENTRY;
        read_bank[l] := 0;
        if read[l] then
          assert queue[l].bank_word[queue[l].read_pointer].valid "replay read finds its entry";
          v := queue[l].bank_word[queue[l].read_pointer].vector;
          assert v.background = line[READ_POSITION][l].background "replay read finds its entry";
          if !v.background then
            assert v.flow = line[READ_POSITION][l].flow "replay read finds its entry";
          end;
          read_bank[l] := queue[l].read_pointer % 2;
        end;
        if queue[l].read_data.valid then
          assert due[l] "replay read data used in its cycle";
        end;
      end;

      -- ISSUE REGISTERS AND LINE HEAD
      for l: Lane do
        clear_entry(next_line[0][l]);
        if due[l] then
          progress := true;
          assert queue[l].read_data.valid "replay data ready when due";
          v := queue[l].read_data.vector;
          assert v.background = line[LINE_DEPTH - 1][l].background "replay data ready when due";
          if !v.background then
            assert v.flow = line[LINE_DEPTH - 1][l].flow "replay data ready when due";
            next_line[0][l].board := REAL_ENTRY;
            next_line[0][l].flow := v.flow;
            next_line[0][l].carries := true;
            next_line[0][l].vector := v;
          end;
        elsif action[l] = ISSUE then
          if checked[l] then
            next_line[0][l].board := REAL_ENTRY;
            next_line[0][l].flow := flow[l];
            next_line[0][l].carries := true;
            next_line[0][l].vector := pair[l].vector;
          end;
        elsif action[l] = DIVERT then
          next_line[0][l].board := GHOST_ENTRY;
          if checked[l] then
            next_line[0][l].flow := flow[l];
          else
            next_line[0][l].background := true;
          end;
        end;
        if action[l] = ISSUE | action[l] = DIVERT then
          pair[l].done := true;
          progress := true;
        end;
      end;

      -- REPLAY QUEUE WRITE AND BUFFER
      for l: Lane do
        if queue[l].buffer_word.valid then
          if !(read[l] & queue[l].buffer_word.index % 2 = read_bank[l]) then
            assert !queue[l].bank_word[queue[l].buffer_word.index].valid "replay queue overrun";
            queue[l].bank_word[queue[l].buffer_word.index] := queue[l].buffer_word;
            clear_word(queue[l].buffer_word);
          end;
        end;
        if queue[l].write_word.valid then
          if read[l] & queue[l].write_word.index % 2 = read_bank[l] then
            assert !queue[l].buffer_word.valid "write buffer overflow";
            queue[l].buffer_word := queue[l].write_word;
          else
            assert !queue[l].bank_word[queue[l].write_word.index].valid "replay queue overrun";
            queue[l].bank_word[queue[l].write_word.index] := queue[l].write_word;
          end;
        end;
        clear_word(queue[l].write_word);
        if action[l] = DIVERT then
          queue[l].write_word.valid := true;
          queue[l].write_word.index := queue[l].write_pointer;
          queue[l].write_word.vector := pair[l].vector;
          queue[l].write_pointer := (queue[l].write_pointer + 1) % QUEUE_SLOTS;
        end;
        clear_word(queue[l].read_data);
        if read[l] then
          queue[l].read_data := queue[l].bank_word[queue[l].read_pointer];
          clear_word(queue[l].bank_word[queue[l].read_pointer]);
          queue[l].read_pointer := (queue[l].read_pointer + 1) % QUEUE_SLOTS;
        end;
        -- An empty queue restarts at entry 0. The banks are alike, so this only
        -- renames them, and it keeps equal states equal.
        if queue_empty(l) then
          queue[l].write_pointer := 0;
          queue[l].read_pointer := 0;
        end;
      end;

      -- TOKENS
      for p: PipePosition do
        if p > 0 then
          token_row[LAST_STAGE_POSITION + 1 - p] := token_row[LAST_STAGE_POSITION - p];
        end;
      end;
      token_row[0] := token_go;
      if token_go then
        progress := true;
        token_pending := false;
        token_waited := false;
        token_starving := false;
      elsif token_pending then
        token_waited := true;
      end;

      -- RELEASE TRANSPORT
      for t: TransportStep do
        if t > 1 then
          transport[TRANSPORT + 2 - t] := transport[TRANSPORT + 1 - t];
        end;
      end;
      transport[1] := release_out;

      line := next_line;

      -- RETURNING REPLAYS
      for l: Lane do
        if due[l] & line[0][l].carries then
          assert live_count(line[0][l].flow) = 1 "returning replay meets a live entry";
          assert !real_entry_behind_head(line[0][l].flow) "returning replay meets a real entry";
        end;
      end;

      -- PAIR REGISTER
      if (!pair[0].valid | pair[0].done) & (!pair[1].valid | pair[1].done) then
        clear_member(pair[0]);
        clear_member(pair[1]);
      end;

      -- FLOW-KEY MASK DRAIN
      if hold_ingress & drained() then
        hold_ingress := false;
        progress := true;
      end;

      -- PROGRESS
      if something_waits() then
        if waiting & !progress then
          assert stall < STALL_LIMIT "progress within the stall limit";
          stall := stall + 1;
        else
          stall := 0;
        end;
      else
        undefine stall;
      end;

    end;

    -- FREEZE GENERATOR (never frozen)
    freeze := freeze_request;
    freeze_request := fill >= FREEZE_THRESHOLD;
  end;
end;

-- START

startstate "core reset done"
begin
  for p: Position do
    for l: Lane do
      clear_entry(line[p][l]);
    end;
  end;
  for p: PipePosition do
    token_row[p] := false;
  end;
  for t: TransportStep do
    for st: Stage do
      for l: Lane do
        transport[t][st][l].valid := false;
        undefine transport[t][st][l].flow;
      end;
    end;
  end;
  for l: Lane do
    for i: QueueIndex do
      clear_word(queue[l].bank_word[i]);
    end;
    queue[l].write_pointer := 0;
    queue[l].read_pointer := 0;
    clear_word(queue[l].write_word);
    clear_word(queue[l].buffer_word);
    clear_word(queue[l].read_data);
    clear_member(pair[l]);
  end;
  for f: Flow do
    in_flight[f] := 0;
  end;
  events := 0;
  undefine stall;
  token_requests := 0;
  token_pending := false;
  token_waited := false;
  token_starving := false;
  tokens_completed := 0;
  mask_writes := 0;
  hold_ingress := false;
  for i: FifoIndex do
    for l: Lane do
      clear_row_member(fifo[i][l]);
    end;
  end;
  fifo_count := 0;
  freeze_request := false;
  freeze := false;
end;

-- PROPERTIES

invariant "one live vector per flow"
  forall f: Flow do live_count(f) <= 1 endforall;

invariant "no lost or duplicated vector"
  one_copy_each();

-- COVERAGE

cover "write buffer in use"
  exists l: Lane do queue[l].buffer_word.valid endexists;

cover "replays due on both lanes"
  line[LINE_DEPTH - 1][0].board = GHOST_ENTRY & line[LINE_DEPTH - 1][1].board = GHOST_ENTRY;

cover "both lanes diverted together"
  line[0][0].board = GHOST_ENTRY & line[0][1].board = GHOST_ENTRY;

cover "member waits on a ghost"
  exists l: Lane do
    pair[l].valid & !pair[l].done & !pair[l].vector.background
    & board_match(pair[l].vector.flow, GHOST_ENTRY)
  endexists;

cover "token waits for a replay"
  token_pending & token_waited;

cover "token starving"
  token_starving;

cover "mask drain with a ghost in the line"
  hold_ingress & exists p: Position do exists l: Lane do line[p][l].board = GHOST_ENTRY endexists endexists;

cover "replay read data held by a freeze"
  freeze & exists l: Lane do queue[l].read_data.valid endexists;

cover "one egress member held"
  fifo_count > 0 & fifo[0][0].valid & fifo[0][1].valid & fifo[0][0].sent != fifo[0][1].sent;

cover "egress threshold freeze"
  freeze & fifo_count >= FREEZE_THRESHOLD;
