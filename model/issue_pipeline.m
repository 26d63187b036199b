-- Issue scoreboard, replay queues, tokens and freeze, cycle by cycle.
--
-- Scale and what is left out
-- * Two flow indices, five vectors, one token and one flow-key mask write per run.
-- * Two stages. Stage s writes back and drives its release at line position s + 1,
--   the release transport has its two registers, and the line keeps the relation
--   D = last release position + 1 of the full design, so D = 5 and the replay read
--   starts at position 3. Stage internals are not modeled.
-- * The ingress skid register and the hash pipeline are a delay in front of the pair
--   register and are not modeled, nor is the table sweep after core reset.
-- * Token starving may start in any cycle after the token's first, which covers every
--   threshold of one cycle or more.
-- * Each vector's release stage is chosen when it arrives, independent of its flow,
--   which covers every table content and every table write between two vectors.
-- * A freeze may be requested in any cycle on top of the egress threshold, so every
--   freeze pattern that the egress can cause is covered.

const
  FLOW_COUNT: 2;
  VECTOR_COUNT: 5;
  TOKEN_COUNT: 1;
  MASK_WRITE_COUNT: 1;

  STAGE_COUNT: 2;
  TRANSPORT: 2;
  LINE_DEPTH: STAGE_COUNT + TRANSPORT + 1;
  LAST_STAGE_POSITION: STAGE_COUNT;
  READ_POSITION: LINE_DEPTH - 2;

  QUEUE_SLOTS: 4;
  FIFO_DEPTH: 4;                              -- freeze latency 2 plus 2 rows
  FREEZE_THRESHOLD: 2;

type
  Flow: scalarset(FLOW_COUNT);
  Sequence: 0..VECTOR_COUNT - 1;
  Count: 0..VECTOR_COUNT;
  Lane: 0..1;
  Position: 0..LINE_DEPTH;
  PipePosition: 0..LAST_STAGE_POSITION;
  Stage: 0..STAGE_COUNT - 1;
  ReleaseStage: 0..STAGE_COUNT;               -- 0 none, s + 1 at stage s
  TransportStep: 1..TRANSPORT;
  QueueIndex: 0..QUEUE_SLOTS - 1;
  FifoIndex: 0..FIFO_DEPTH - 1;
  FifoCount: 0..FIFO_DEPTH;
  TokenCount: 0..TOKEN_COUNT;
  MaskCount: 0..MASK_WRITE_COUNT;

  Board: enum { EMPTY, REAL_ENTRY, GHOST_ENTRY };
  Action: enum { NONE, WAIT, ISSUE, DIVERT };

  Vector: record
    flow: Flow;
    sequence: Sequence;                       -- arrival order within the flow
    release: ReleaseStage;
  end;

  -- one lane of one line position, with the pipeline slot that moves with it
  Entry: record
    board: Board;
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

var
  line: array[Position] of array[Lane] of Entry;
  token_row: array[PipePosition] of boolean;
  transport: array[TransportStep] of array[Stage] of array[Lane] of Pulse;
  queue: array[Lane] of Queue;
  pair: array[Lane] of Member;

  arrived: array[Flow] of Count;
  left: array[Flow] of Count;
  arrived_total: Count;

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

-- HELPERS

function stage_position(s: Stage): PipePosition;
begin
  return s + 1;
end;

function last_write_back(v: Vector): PipePosition;
begin
  if v.release = 0 then
    return LAST_STAGE_POSITION;
  end;
  return v.release;
end;

function writes_at(v: Vector; s: Stage): boolean;
begin
  return v.release = 0 | v.release > s;
end;

function older(a: Vector; b: Vector): boolean;
begin
  return a.flow = b.flow & a.sequence < b.sequence;
end;

function board_match(f: Flow; kind: Board): boolean;
begin
  return exists p: Position do exists l: Lane do
    line[p][l].board = kind & line[p][l].flow = f
  endexists endexists;
end;

function real_entry_behind_head(f: Flow): boolean;
begin
  return exists p: Position do exists l: Lane do
    p > 0 & p < LINE_DEPTH & line[p][l].board = REAL_ENTRY & line[p][l].flow = f
  endexists endexists;
end;

-- an older vector of the flow that still has to write back at stage s
function older_before_stage(v: Vector; s: Stage; limit: Position): boolean;
var
  found: boolean;
begin
  found := false;
  for l: Lane do
    if pair[l].valid & !pair[l].done then
      if older(pair[l].vector, v) & writes_at(pair[l].vector, s) then found := true; end;
    end;
    for i: QueueIndex do
      if queue[l].bank_word[i].valid then
        if older(queue[l].bank_word[i].vector, v) & writes_at(queue[l].bank_word[i].vector, s) then found := true; end;
      end;
    end;
    if queue[l].write_word.valid then
      if older(queue[l].write_word.vector, v) & writes_at(queue[l].write_word.vector, s) then found := true; end;
    end;
    if queue[l].buffer_word.valid then
      if older(queue[l].buffer_word.vector, v) & writes_at(queue[l].buffer_word.vector, s) then found := true; end;
    end;
    if queue[l].read_data.valid then
      if older(queue[l].read_data.vector, v) & writes_at(queue[l].read_data.vector, s) then found := true; end;
    end;
    for p: Position do
      if p < limit & line[p][l].carries then
        if older(line[p][l].vector, v) & writes_at(line[p][l].vector, s) then found := true; end;
      end;
    end;
  end;
  return found;
end;

-- every vector that has arrived and not left is held in exactly one place
function one_copy_each(): boolean;
var
  n: array[Flow] of array[Sequence] of 0..32;
  procedure count(w: Vector);
  begin
    n[w.flow][w.sequence] := n[w.flow][w.sequence] + 1;
  end;
begin
  for f: Flow do
    for q: Sequence do
      n[f][q] := 0;
    end;
  end;
  for l: Lane do
    if pair[l].valid & !pair[l].done then count(pair[l].vector); end;
    for i: QueueIndex do
      if queue[l].bank_word[i].valid then count(queue[l].bank_word[i].vector); end;
    end;
    if queue[l].write_word.valid then count(queue[l].write_word.vector); end;
    if queue[l].buffer_word.valid then count(queue[l].buffer_word.vector); end;
    if queue[l].read_data.valid then count(queue[l].read_data.vector); end;
    for p: Position do
      if line[p][l].carries then count(line[p][l].vector); end;
    end;
    for i: FifoIndex do
      if i < fifo_count & fifo[i][l].valid & !fifo[i][l].sent then count(fifo[i][l].vector); end;
    end;
  end;
  return forall f: Flow do forall q: Sequence do
    n[f][q] = (left[f] <= q & q < arrived[f] ? 1 : 0)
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

function everything_done(): boolean;
begin
  return arrived_total = VECTOR_COUNT
    & forall f: Flow do left[f] = arrived[f] endforall
    & token_requests = TOKEN_COUNT & !token_pending & tokens_completed = TOKEN_COUNT
    & mask_writes = MASK_WRITE_COUNT & !hold_ingress;
end;

procedure clear_entry(var e: Entry);
begin
  e.board := EMPTY;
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

-- INGRESS

procedure arrive(l: Lane; f: Flow; r: ReleaseStage);
begin
  pair[l].valid := true;
  pair[l].done := false;
  pair[l].vector.flow := f;
  pair[l].vector.sequence := arrived[f];
  pair[l].vector.release := r;
  arrived[f] := arrived[f] + 1;
  arrived_total := arrived_total + 1;
end;

ruleset f0: Flow; r0: ReleaseStage; f1: Flow; r1: ReleaseStage do
  rule "pair arrives"
    !pair[0].valid & !pair[1].valid & !hold_ingress & arrived_total + 2 <= VECTOR_COUNT
  ==>
  begin
    arrive(0, f0, r0);
    arrive(1, f1, r1);
  end;
end;

ruleset l: Lane; f: Flow; r: ReleaseStage do
  rule "one vector arrives"
    !pair[0].valid & !pair[1].valid & !hold_ingress & arrived_total < VECTOR_COUNT
  ==>
  begin
    arrive(l, f, r);
  end;
end;

-- COMMAND UNIT

rule "token request"
  !token_pending & token_requests < TOKEN_COUNT
==>
begin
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
  !hold_ingress & mask_writes < MASK_WRITE_COUNT
==>
begin
  hold_ingress := true;
  mask_writes := mask_writes + 1;
end;

-- CLOCK

ruleset ready0: boolean; ready1: boolean; extra_freeze: boolean do
  rule "clock"
    true
  ==>
  var
    ready: array[Lane] of boolean;
    next_line: array[Position] of array[Lane] of Entry;
    due: array[Lane] of boolean;
    pending: array[Lane] of boolean;
    action: array[Lane] of Action;
    flow: array[Lane] of Flow;
    ghost_hit: boolean;
    pair_holds: boolean;
    token_go: boolean;
    read: array[Lane] of boolean;
    read_bank: array[Lane] of 0..1;
    release_out: array[Stage] of array[Lane] of Pulse;
    row: Row;
    row_valid: boolean;
    v: Vector;
    s: Stage;
    clear_position: Position;
  begin
    ready[0] := ready0;
    ready[1] := ready1;

    -- EGRESS READ SIDE (never frozen)
    if fifo_count > 0 then
      for l: Lane do
        if ready[l] & fifo[0][l].valid & !fifo[0][l].sent then
          v := fifo[0][l].vector;
          assert v.sequence >= left[v.flow] "vector leaves twice";
          assert v.sequence = left[v.flow] "flow order at egress";
          left[v.flow] := left[v.flow] + 1;
          fifo[0][l].sent := true;
          undefine fifo[0][l].vector;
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

    if !freeze then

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
        if pending[l] then
          flow[l] := pair[l].vector.flow;
        else
          undefine flow[l];
        end;
      end;
      token_go := token_pending & !due[0] & !due[1];

      ghost_hit := false;
      for l: Lane do
        if pending[l] then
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
      elsif board_match(flow[0], REAL_ENTRY) then
        if token_starving then action[0] := WAIT; else action[0] := DIVERT; end;
      else
        action[0] := ISSUE;
      end;

      if !pending[1] then
        action[1] := NONE;
      elsif due[1] | pair_holds then
        action[1] := WAIT;
      elsif pending[0] & flow[1] = flow[0] & (action[0] = WAIT | action[0] = DIVERT) then
        action[1] := WAIT;
      elsif board_match(flow[1], REAL_ENTRY) | (pending[0] & flow[1] = flow[0] & action[0] = ISSUE) then
        if token_starving then action[1] := WAIT; else action[1] := DIVERT; end;
      else
        action[1] := ISSUE;
      end;

      -- STATE WRITE-BACK ORDER
      for p: PipePosition do
        if p >= 1 then
          s := p - 1;
          for l: Lane do
            if line[p - 1][l].carries then
              v := line[p - 1][l].vector;
              if writes_at(v, s) then
                assert !older_before_stage(v, s, p) "flow order at state write-back";
              end;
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
          assert queue[l].bank_word[queue[l].read_pointer].vector.flow = line[READ_POSITION][l].flow
            "replay read finds its entry";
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
          assert queue[l].read_data.valid "replay data ready when due";
          assert queue[l].read_data.vector.flow = line[LINE_DEPTH - 1][l].flow "replay data ready when due";
          next_line[0][l].board := REAL_ENTRY;
          next_line[0][l].flow := queue[l].read_data.vector.flow;
          next_line[0][l].carries := true;
          next_line[0][l].vector := queue[l].read_data.vector;
        elsif action[l] = ISSUE | action[l] = DIVERT then
          next_line[0][l].flow := flow[l];
          if action[l] = ISSUE then
            next_line[0][l].board := REAL_ENTRY;
            next_line[0][l].carries := true;
            next_line[0][l].vector := pair[l].vector;
          else
            next_line[0][l].board := GHOST_ENTRY;
          end;
          pair[l].done := true;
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
        -- An empty queue restarts at entry 0; the banks are alike, so this only
        -- renames them and keeps equal states equal.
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
        if due[l] then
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
      end;

    end;

    -- FREEZE GENERATOR (never frozen)
    freeze := freeze_request;
    freeze_request := fifo_count >= FREEZE_THRESHOLD | extra_freeze;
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
    arrived[f] := 0;
    left[f] := 0;
  end;
  arrived_total := 0;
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

liveness "everything leaves"
  everything_done();
