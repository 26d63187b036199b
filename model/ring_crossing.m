-- SCALE AND WHAT IS LEFT OUT
-- * Three requests per run (tags 0 to 2), reads and writes, each two words long.
--   Passing frames and frames with an unknown command are also two words long and
--   are not limited in number. Responses are one word (DONE, REFUSED) or two (DATA).
-- * The frame FIFO holds two entries and the bypass FIFO four words, so that both
--   can fill within three requests. Word contents other than kind and tag are not
--   modeled, and hop counts are reduced to "for this node" and "passing".
-- * A synchronizer is a receiver's view of a level that follows the level after any
--   delay, and the two clocks step in any order.
-- * Two reset assertions per run, of either domain, in any order and overlap. Each
--   lasts at least one cycle of its own clock. Without the limit on reset counts a
--   reset would always be a way out of a stuck state, and the deadlock check would
--   prove nothing.
-- * The core's synchronizers show every change of a ring signal, and the core has
--   clocked on it, before the next ring edge (four core periods, 3.8 ns, are shorter
--   than one ring period). Changes made at the same ring edge may still be seen in
--   either order. The ring's synchronizers keep any delay.
-- * Every run starts with clean flags on both sides, so power-up is left out.
-- * R28_FIX is the crossing of the RTL: a ring reset alone clears the ring's flags and
--   raises a request without a command, the core sees the ring reset until one ring
--   edge after it ends, acknowledges a request that it sees then without copying it,
--   and keeps its acknowledge high until its completion handshake has ended. With
--   R28_FIX false the model is the crossing of release 1.2, which fails here.
-- * The core executes a command as a token that completes after any delay or is
--   dropped by a core reset. The pipeline itself is left out.

const
  REQUEST_COUNT: 3;
  FRAME_FIFO_DEPTH: 2;
  BYPASS_DEPTH: 4;
  RESET_LIMIT: 2;                             -- reset assertions per run, both domains
  R28_FIX: true;

type
  RequestId: 0..REQUEST_COUNT - 1;
  RequestCount: 0..REQUEST_COUNT;
  FrameFifoIndex: 0..FRAME_FIFO_DEPTH - 1;
  FrameFifoCount: 0..FRAME_FIFO_DEPTH;
  BypassIndex: 0..BYPASS_DEPTH - 1;
  BypassCount: 0..BYPASS_DEPTH;

  Operation: enum { READ, WRITE };
  HostFrame: enum { NO_FRAME, REQUEST_FRAME, PASSING_FRAME, UNKNOWN_FRAME };
  HostPhase: enum { HOST_FREE, HOST_BODY, HOST_TAIL, HOST_LONG };
  RequestState: enum { UNSENT, SENDING, AWAITING, CLOSED, STALE };

  Receive: enum { RX_DISCARD, RX_IDLE, RX_PASS, RX_REQUEST_BODY, RX_REQUEST_END, RX_DROP };
  BypassKind: enum { PASS_HEADER, PASS_BODY, REFUSED_WORD };
  Output: enum { OUT_FREE, OUT_GAP, OUT_PASS, OUT_RESPONSE };
  Status: enum { DONE, DROPPED };
  Response: enum { RESPONSE_DONE, RESPONSE_DATA, RESPONSE_REFUSED };

  BypassWord: record
    kind: BypassKind;
    last: boolean;
    tag: RequestId;                           -- REFUSED_WORD only
  end;

  PendingResponse: record
    valid: boolean;
    kind: Response;
    tag: RequestId;
    data: RequestId;                          -- the request whose data it carries
  end;

var
  -- host side of ring_in and the host's view of its requests
  host_phase: HostPhase;
  host_frame: HostFrame;
  host_request: RequestId;
  host_first_cycle: boolean;                  -- first ring cycle after a ring reset
  sent: RequestCount;
  operation_of: array[RequestId] of Operation;
  request_state: array[RequestId] of RequestState;

  -- ring domain
  ring_reset: boolean;
  ring_reset_sent: boolean;                   -- the ring reset as the core samples it
  ring_reset_clocked: boolean;                -- ring clocked since its reset started
  receive: Receive;
  receive_request: RequestId;
  frame_fifo: array[FrameFifoIndex] of RequestId;
  frame_count: FrameFifoCount;
  bypass: array[BypassIndex] of BypassWord;
  bypass_count: BypassCount;
  output: Output;                             -- OUT_RESPONSE: second word of DATA
  response: PendingResponse;
  command_request: boolean;                   -- kept through a ring reset
  command: RequestId;
  outstanding: boolean;                       -- kept through a ring reset
  discard: boolean;                           -- kept through a ring reset
  completion_ack: boolean;                    -- kept through a ring reset

  -- core domain
  core_reset: boolean;
  core_reset_clocked: boolean;                -- core clocked since its reset started
  core_clocked_on_views: boolean;             -- core clocked since a view of a ring signal changed
  command_ack: boolean;                       -- kept through a core reset
  accepted: boolean;                          -- kept through a core reset
  accepted_request: RequestId;
  token_running: boolean;
  completion_request: boolean;                -- kept through a core reset
  completion_status: Status;
  completion_data: RequestId;

  -- synchronizer outputs, each in the receiving domain
  core_sees_command_request: boolean;
  ring_sees_command_ack: boolean;
  ring_sees_completion_request: boolean;
  core_sees_completion_ack: boolean;
  ring_sees_core_reset: boolean;
  core_sees_ring_reset: boolean;

  resets_left: 0..RESET_LIMIT;

-- FUNCTIONS

procedure bypass_push(kind: BypassKind; tag: RequestId);
begin
  assert bypass_count < BYPASS_DEPTH "bypass fifo overflow";
  bypass[bypass_count].kind := kind;
  bypass[bypass_count].last := kind = REFUSED_WORD;
  if kind = REFUSED_WORD then
    bypass[bypass_count].tag := tag;
  else
    undefine bypass[bypass_count].tag;
  end;
  bypass_count := bypass_count + 1;
end;

procedure bypass_pop();
begin
  for i: BypassIndex do
    if i + 1 < bypass_count then
      bypass[i] := bypass[i + 1];
    end;
  end;
  bypass_count := bypass_count - 1;
  undefine bypass[bypass_count];
end;

procedure frame_pop();
begin
  for i: FrameFifoIndex do
    if i + 1 < frame_count then
      frame_fifo[i] := frame_fifo[i + 1];
    end;
  end;
  frame_count := frame_count - 1;
  undefine frame_fifo[frame_count];
end;

-- a response leaves on ring_out for request r
procedure answer(r: RequestId; kind: Response; data: RequestId);
begin
  assert request_state[r] != STALE "response to a request from before a ring reset";
  assert request_state[r] = AWAITING "one response per accepted request";
  if kind = RESPONSE_DATA then
    assert operation_of[r] = READ & data = r "data of its own request";
  end;
  if kind = RESPONSE_DONE then
    assert operation_of[r] = WRITE "DONE answers a write";
  end;
  request_state[r] := CLOSED;
end;

procedure clear_ring_domain();
begin
  receive := RX_DISCARD;
  undefine receive_request;
  undefine frame_fifo;
  frame_count := 0;
  undefine bypass;
  bypass_count := 0;
  output := OUT_FREE;
  response.valid := false;
  undefine response.kind;
  undefine response.tag;
  undefine response.data;
end;

function quiet(): boolean;
begin
  return forall r: RequestId do request_state[r] != SENDING & request_state[r] != AWAITING endforall
    & !command_request & !outstanding & !discard & !command_ack & !accepted
    & !completion_request & !completion_ack & !token_running;
end;

-- RESETS

-- A ring edge comes only after the core's synchronizers show the ring's last changes. The
-- reset register's edges are left free, so that they can fall on the last clock's edge.
function core_caught_up(): boolean;
begin
  return core_sees_command_request = command_request & core_sees_completion_ack = completion_ack
    & core_sees_ring_reset = ring_reset_sent & core_clocked_on_views;
end;

rule "ring reset"
  !ring_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  ring_reset := true;
  ring_reset_sent := true;
  ring_reset_clocked := false;
  clear_ring_domain();
  if outstanding & !R28_FIX then
    discard := true;
  end;
  for r: RequestId do
    if request_state[r] = SENDING | request_state[r] = AWAITING then
      request_state[r] := STALE;
    end;
  end;
end;

rule "ring reset ends"
  ring_reset & ring_reset_clocked
==>
begin
  ring_reset := false;
  if !R28_FIX then
    ring_reset_sent := false;
  end;
  host_first_cycle := true;
end;

rule "core reset"
  !core_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  core_reset := true;
  core_reset_clocked := false;
  token_running := false;
end;

rule "core reset ends"
  core_reset & core_reset_clocked
==>
begin
  core_reset := false;
end;

-- SYNCHRONIZERS

rule "sync command request"
  core_sees_command_request != command_request
==>
begin
  core_sees_command_request := command_request;
  core_clocked_on_views := false;
end;

rule "sync command ack"
  ring_sees_command_ack != command_ack
==>
begin
  ring_sees_command_ack := command_ack;
end;

rule "sync completion request"
  ring_sees_completion_request != completion_request
==>
begin
  ring_sees_completion_request := completion_request;
end;

rule "sync completion ack"
  core_sees_completion_ack != completion_ack
==>
begin
  core_sees_completion_ack := completion_ack;
  core_clocked_on_views := false;
end;

rule "sync core reset"
  ring_sees_core_reset != core_reset
==>
begin
  ring_sees_core_reset := core_reset;
end;

rule "sync ring reset"
  core_sees_ring_reset != ring_reset_sent
==>
begin
  core_sees_ring_reset := ring_reset_sent;
  core_clocked_on_views := false;
end;

-- CORE CLOCK

ruleset token_done: boolean do
  rule "core clock"
    !token_done | token_running
  ==>
  begin
    core_reset_clocked := true;
    core_clocked_on_views := true;

    -- HANDSHAKES, kept through a core reset
    if completion_request & core_sees_completion_ack then
      completion_request := false;
      undefine completion_status;
      undefine completion_data;
    end;
    if command_ack & !core_sees_command_request
       & (R28_FIX -> !accepted & !completion_request) then
      command_ack := false;
    end;

    if core_reset then
      if core_sees_ring_reset then
        if !R28_FIX then
          command_ack := false;
        end;
        accepted := false;
        undefine accepted_request;
        completion_request := false;
        undefine completion_status;
        undefine completion_data;
      end;
    end;
    if R28_FIX & core_sees_ring_reset & core_sees_command_request then
      command_ack := true;
    end;
    if !core_reset then
      -- command capture
      if core_sees_command_request & !command_ack & (R28_FIX -> !core_sees_ring_reset) then
        assert !isundefined(command) "command held while requested";
        assert !accepted & !token_running "one command in the core";
        command_ack := true;
        accepted := true;
        accepted_request := command;
        token_running := true;
      end;

      -- completion
      if !completion_request & !core_sees_completion_ack & accepted then
        if token_running & token_done then
          completion_request := true;
          completion_status := DONE;
          completion_data := accepted_request;
          token_running := false;
          accepted := false;
          undefine accepted_request;
        elsif !token_running then
          completion_request := true;
          completion_status := DROPPED;
          completion_data := accepted_request;
          accepted := false;
          undefine accepted_request;
        end;
      end;
    end;
  end;
end;

-- RING CLOCK

-- A host choice that does not apply in this cycle is taken in one form only.
ruleset start: HostFrame; operation: Operation; stop: boolean do
  rule "ring clock"
    core_caught_up()
    & (start = REQUEST_FRAME | operation = READ)
    & (start = REQUEST_FRAME -> sent < REQUEST_COUNT)
    & (host_phase != HOST_FREE -> start = NO_FRAME)
    & (host_phase != HOST_BODY & host_phase != HOST_TAIL -> !stop)
  ==>
  var
    valid: boolean;
    header: boolean;
    frame: HostFrame;
    request: RequestId;
    head: BypassWord;
    captured: boolean;
    waiting: boolean;
  begin
    ring_reset_clocked := true;

    -- COMPLETION CAPTURE
    -- The sender decides on the flags as they were before this edge.
    waiting := outstanding | discard;
    captured := false;
    if completion_ack & !ring_sees_completion_request then
      completion_ack := false;
    end;
    if !ring_reset then
      if ring_sees_completion_request & !completion_ack then
        captured := true;
        completion_ack := true;
        assert outstanding | R28_FIX "completion with no command outstanding";
        if !outstanding then
          -- after a ring reset, discarded
        elsif discard then
          discard := false;
        else
          assert frame_count > 0 & frame_fifo[0] = completion_data "completion of the head request";
          response.valid := true;
          response.tag := frame_fifo[0];
          response.data := completion_data;
          if completion_status = DROPPED then
            response.kind := RESPONSE_REFUSED;
          elsif operation_of[frame_fifo[0]] = READ then
            response.kind := RESPONSE_DATA;
          else
            response.kind := RESPONSE_DONE;
          end;
          frame_pop();
        end;
        outstanding := false;
      end;
    end;

    -- COMMAND HANDSHAKE, kept through a ring reset
    if command_request & ring_sees_command_ack then
      command_request := false;
      undefine command;
    end;
    if ring_reset & R28_FIX then
      -- a request without a command, which the core acknowledges without copying
      outstanding := false;
      command_request := true;
      undefine command;
      completion_ack := false;
    elsif ring_reset & ring_sees_core_reset then
      outstanding := false;
      discard := false;
      command_request := false;
      undefine command;
      completion_ack := false;
    end;
    if !ring_reset & !waiting & frame_count > 0
       & !command_request & !ring_sees_command_ack & !response.valid then
      command_request := true;
      command := frame_fifo[0];
      -- a capture in the same cycle clears the flag that the new command sets
      outstanding := !captured;
    end;

    -- HOST DRIVES RING_IN
    valid := false;
    header := false;
    undefine frame;
    undefine request;
    switch host_phase
    case HOST_FREE:
      if start != NO_FRAME then
        valid := true;
        header := true;
        frame := start;
        host_frame := start;
        if start = REQUEST_FRAME then
          request := sent;
          host_request := sent;
          operation_of[sent] := operation;
          request_state[sent] := SENDING;
          if ring_reset then
            request_state[sent] := STALE;
          elsif host_first_cycle then
            -- the node discards a frame that starts in the first cycle after a reset
            request_state[sent] := CLOSED;
          end;
          sent := sent + 1;
        end;
        host_phase := HOST_BODY;
      end;
    case HOST_BODY:
      if stop then
        -- frame ends short
        if host_frame = REQUEST_FRAME & request_state[host_request] = SENDING then
          request_state[host_request] := CLOSED;
        end;
        host_phase := HOST_FREE;
      else
        valid := true;
        host_phase := HOST_TAIL;
      end;
    case HOST_TAIL:
      if stop then
        -- frame runs long by one word
        valid := true;
        if host_frame = REQUEST_FRAME & request_state[host_request] = SENDING then
          request_state[host_request] := CLOSED;
        end;
        host_phase := HOST_LONG;
      else
        if host_frame = REQUEST_FRAME & request_state[host_request] = SENDING then
          request_state[host_request] := AWAITING;
        end;
        host_phase := HOST_FREE;
      end;
    case HOST_LONG:
      host_phase := HOST_FREE;
    end;
    if host_phase = HOST_FREE & !valid & !header then
      undefine host_frame;
      undefine host_request;
    end;
    host_first_cycle := false;

    if !ring_reset then

      -- END OF A PASSING FRAME
      if receive = RX_PASS & !valid & bypass_count > 0 then
        bypass[bypass_count - 1].last := true;
      end;

      -- OUTPUT
      switch output
      case OUT_GAP:
        output := OUT_FREE;
      case OUT_PASS:
        assert bypass_count > 0 "no gap inside a forwarded frame";
        head := bypass[0];
        assert head.kind = PASS_BODY "forwarded frame in order";
        bypass_pop();
        if head.last then
          output := OUT_GAP;
        end;
      case OUT_RESPONSE:
        output := OUT_GAP;
      case OUT_FREE:
        if bypass_count > 0 then
          head := bypass[0];
          bypass_pop();
          if head.kind = REFUSED_WORD then
            answer(head.tag, RESPONSE_REFUSED, head.tag);
            output := OUT_GAP;
          else
            assert head.kind = PASS_HEADER "forwarded frame in order";
            if head.last then
              output := OUT_GAP;
            else
              output := OUT_PASS;
            end;
          end;
        elsif response.valid & !valid then
          answer(response.tag, response.kind, response.data);
          if response.kind = RESPONSE_DATA then
            output := OUT_RESPONSE;
          else
            output := OUT_GAP;
          end;
          response.valid := false;
          undefine response.kind;
          undefine response.tag;
          undefine response.data;
        end;
      end;

      -- RECEIVE
      switch receive
      case RX_DISCARD:
        if !valid then
          receive := RX_IDLE;
        end;
      case RX_IDLE:
        if valid then
          assert header "frame starts with its header";
          if frame = PASSING_FRAME then
            bypass_push(PASS_HEADER, 0);
            receive := RX_PASS;
          elsif frame = REQUEST_FRAME then
            receive_request := request;
            receive := RX_REQUEST_BODY;
          else
            receive := RX_DROP;
          end;
        end;
      case RX_PASS:
        if valid then
          bypass_push(PASS_BODY, 0);
        else
          receive := RX_IDLE;
        end;
      case RX_REQUEST_BODY:
        if valid then
          receive := RX_REQUEST_END;
        else
          undefine receive_request;
          receive := RX_IDLE;
        end;
      case RX_REQUEST_END:
        if valid then
          undefine receive_request;
          receive := RX_DROP;
        else
          if frame_count = FRAME_FIFO_DEPTH | ring_sees_core_reset then
            bypass_push(REFUSED_WORD, receive_request);
          else
            frame_fifo[frame_count] := receive_request;
            frame_count := frame_count + 1;
          end;
          undefine receive_request;
          receive := RX_IDLE;
        end;
      case RX_DROP:
        if !valid then
          receive := RX_IDLE;
        end;
      end;

    end;

    -- the core's copy of the ring reset falls one edge after the reset
    if R28_FIX then
      ring_reset_sent := ring_reset;
    end;
  end;
end;

-- START

startstate "both domains out of reset"
begin
  host_phase := HOST_FREE;
  undefine host_frame;
  undefine host_request;
  host_first_cycle := false;
  sent := 0;
  undefine operation_of;
  for r: RequestId do
    request_state[r] := UNSENT;
  end;

  ring_reset := false;
  ring_reset_sent := false;
  ring_reset_clocked := true;
  clear_ring_domain();
  receive := RX_IDLE;
  completion_ack := false;
  command_request := false;
  undefine command;
  outstanding := false;
  discard := false;

  core_reset := false;
  core_reset_clocked := true;
  core_clocked_on_views := true;
  command_ack := false;
  accepted := false;
  undefine accepted_request;
  token_running := false;
  completion_request := false;
  undefine completion_status;
  undefine completion_data;

  core_sees_command_request := false;
  ring_sees_command_ack := false;
  ring_sees_completion_request := false;
  core_sees_completion_ack := false;
  ring_sees_core_reset := false;
  core_sees_ring_reset := false;
  resets_left := RESET_LIMIT;
end;

-- PROPERTIES

liveness "every request settles"
  quiet();

-- COVERAGE

cover "refused because the frame fifo is full"
  frame_count = FRAME_FIFO_DEPTH & !core_reset & !ring_sees_core_reset
  & exists i: BypassIndex do i < bypass_count & bypass[i].kind = REFUSED_WORD endexists;

cover "refused while the core is in reset"
  exists i: BypassIndex do i < bypass_count & bypass[i].kind = REFUSED_WORD endexists & ring_sees_core_reset;

cover "dropped command answered REFUSED"
  response.valid & response.kind = RESPONSE_REFUSED;

cover "completion discarded after a ring reset"
  (discard | R28_FIX & !outstanding) & ring_sees_completion_request & !completion_ack & !ring_reset;

cover "refusal between passing words"
  exists i: BypassIndex do exists j: BypassIndex do
    i < j & j < bypass_count & bypass[i].kind = REFUSED_WORD & bypass[j].kind != REFUSED_WORD
  endexists endexists;

cover "both domains in reset with a command outstanding"
  ring_reset & core_reset & outstanding;

cover "data response on ring_out"
  output = OUT_RESPONSE;

cover "core reset while the core still sees an ended ring reset"
  core_reset & core_sees_ring_reset & !ring_reset & !ring_reset_sent;

cover "both domains in reset, neither side seeing the other"
  ring_reset & core_reset & !ring_sees_core_reset & !core_sees_ring_reset;
