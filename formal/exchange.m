-- CONFIGURATION
const
  RANKS: 4;
  ROUNDS: 2;                 -- K of the first and last operation
  MIDDLE_ROUNDS: 2;          -- K of the operations between them
  OPERATIONS: 1;
  CHUNKS: 2;
  WINDOW: 2;
  SLOTS: 8;
  GRANT_AHEAD: true;
  READ_GUARD: true;
  HOLD_LATER: true;

-- TYPES
type
  Rank: 0..RANKS-1;
  Chunk: 0..CHUNKS-1;
  Count: 0..CHUNKS;
  Round: 0..ROUNDS;
  Operation: 0..OPERATIONS-1;
  SlotCount: 0..SLOTS;
  Contributors: array [Rank] of boolean;

  SlotUse: enum { FREE, LOCAL, WRITEBACK, RESERVED, ARRIVED };
  Part: record
    use: SlotUse;
    data: Contributors;
  end;

  ChunkStage: enum { IDLE, READY, MERGING, RETIRED };
  FrameState: enum { UNSENT, SENDING, SENT };
  ChunkEntry: record
    stage: ChunkStage;
    round: Round;
    frame: FrameState;       -- own frame of this round
    local: Part;             -- P_k
    partner: Part;           -- P'_k
    ahead: Part;             -- P'_(k+1), reserved one round ahead
  end;

  StreamKind: enum { BYPASS, MERGE };
  Stream: record
    open: boolean;
    kind: StreamKind;
    chunk: Chunk;
    round: Round;            -- round of the sources
    local: Contributors;
    partner: Contributors;
  end;

  GrantEntry: record
    held: boolean;
    operation: Operation;
  end;

  Engine: record
    operation: Operation;
    admitted: Count;
    retired: Count;
    free: SlotCount;
    chunks: array [Chunk] of ChunkEntry;
    grants: array [Chunk] of array [Round] of GrantEntry;
    framer: Stream;
    host: Stream;
  end;

var
  engine: array [Rank] of Engine;

-- CONTRIBUTOR SETS
function rounds(operation: Operation): Round;
begin
  if operation = 0 | operation = OPERATIONS - 1 then
    return ROUNDS;
  end;
  return MIDDLE_ROUNDS;
end;

function partner_of(r: Rank; k: Round): Rank;
begin
  return r ^ (1 << k);
end;

function block(r: Rank; k: Round): Contributors;
var set: Contributors;
begin
  for q: Rank do
    set[q] := (q >> k) = (r >> k);
  end;
  return set;
end;

function combined(a: Contributors; b: Contributors): Contributors;
var set: Contributors;
begin
  for q: Rank do
    set[q] := a[q] | b[q];
  end;
  return set;
end;

function disjoint(a: Contributors; b: Contributors): boolean;
begin
  return forall q: Rank do !(a[q] & b[q]) end;
end;

-- WINDOW AND SLOTS
function oldest(r: Rank): Count;
begin
  for c: Chunk do
    if engine[r].chunks[c].stage != RETIRED then
      return c;
    end;
  end;
  return CHUNKS;
end;

function finished(r: Rank): boolean;
begin
  return engine[r].operation = OPERATIONS - 1 & engine[r].retired = CHUNKS;
end;

function frame_started(r: Rank; c: Chunk; k: Round): boolean;
begin
  alias entry: engine[r].chunks[c] do
    if entry.stage = IDLE then
      return false;
    end;
    if entry.stage = RETIRED then
      return true;
    end;
    return entry.round > k | (entry.round = k & (k > 0 | entry.frame != UNSENT));
  end;
end;

function held(r: Rank): 0..SLOTS+8;
var n: 0..SLOTS+8;
begin
  n := 0;
  alias e: engine[r] do
    for c: Chunk do
      if e.chunks[c].stage = READY | e.chunks[c].stage = MERGING then
        if e.chunks[c].local.use != FREE then n := n + 1; end;
        if e.chunks[c].partner.use != FREE then n := n + 1; end;
        if e.chunks[c].ahead.use != FREE then n := n + 1; end;
      end;
    end;
    if e.framer.open & e.framer.kind = MERGE then n := n + 2; end;
    if e.host.open & e.host.kind = MERGE then n := n + 2; end;
  end;
  return n;
end;

function retired_chunks(r: Rank): Count;
var n: Count;
begin
  n := 0;
  for c: Chunk do
    if engine[r].chunks[c].stage = RETIRED then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_part(var part: Part);
begin
  part.use := FREE;
  undefine part.data;
end;

procedure reserve_part(r: Rank; var part: Part);
begin
  assert engine[r].free > 0 "no free slot";
  assert part.use = FREE "slot role taken twice";
  engine[r].free := engine[r].free - 1;
  part.use := RESERVED;
end;

-- MESSAGES
-- A message is delivered in the step that sends it. It changes only the receiver's entry for
-- its own chunk and round, so a delay on the link would only add interleavings.
procedure receive_grant(r: Rank; c: Chunk; k: Round; operation: Operation);
begin
  alias e: engine[r] do
    if operation < e.operation then
      error "grant of an older operation";
    elsif operation = e.operation & e.retired < CHUNKS then
      assert k < rounds(operation) "grant for a round not below K";
      assert !e.grants[c][k].held "grant conflict";
      assert !frame_started(r, c, k) "duplicate grant";
      e.grants[c][k].held := true;
      e.grants[c][k].operation := operation;
    elsif operation = e.operation then
      error "grant after the operation finished";
    elsif HOLD_LATER then
      assert !e.grants[c][k].held "grant conflict";
      e.grants[c][k].held := true;
      e.grants[c][k].operation := operation;
    end;
  end;
end;

procedure receive_frame(r: Rank; c: Chunk; k: Round; operation: Operation; data: Contributors);
begin
  alias e: engine[r] do
    alias entry: e.chunks[c] do
      assert operation = e.operation "data frame of another operation";
      assert e.retired < CHUNKS "data frame after the operation finished";
      assert entry.stage = READY | entry.stage = MERGING "data frame with no grant outstanding";
      assert data = block(partner_of(r, k), k) "partner frame carries the wrong partial";
      if entry.round = k & entry.partner.use != FREE then
        assert entry.partner.use = RESERVED "duplicate data frame";
        entry.partner.use := ARRIVED;
        entry.partner.data := data;
      elsif entry.round + 1 = k & entry.ahead.use != FREE then
        assert entry.ahead.use = RESERVED "duplicate data frame";
        entry.ahead.use := ARRIVED;
        entry.ahead.data := data;
      else
        error "data frame with no grant outstanding";
      end;
    end;
  end;
end;

procedure send_grant(r: Rank; c: Chunk; k: Round);
begin
  receive_grant(partner_of(r, k), c, k, engine[r].operation);
end;

-- Freeing a stream's sources checks the other stream, which may still read the same slot.
procedure release_sources(r: Rank; var stream: Stream; var other: Stream);
begin
  if other.open then
    if other.chunk = stream.chunk & other.round = stream.round then
      error "slot freed while still read";
    end;
  end;
  engine[r].free := engine[r].free + 2;
end;

procedure close_stream(var stream: Stream);
begin
  stream.open := false;
  undefine stream.kind;
  undefine stream.chunk;
  undefine stream.round;
  undefine stream.local;
  undefine stream.partner;
end;

procedure clear_chunk(var entry: ChunkEntry);
begin
  entry.stage := IDLE;
  undefine entry.round;
  undefine entry.frame;
  clear_part(entry.local);
  clear_part(entry.partner);
  clear_part(entry.ahead);
end;

procedure start_operation(r: Rank; operation: Operation);
begin
  alias e: engine[r] do
    assert e.free = SLOTS "slot held across operations";
    e.operation := operation;
    e.admitted := 0;
    e.retired := 0;
    for c: Chunk do
      clear_chunk(e.chunks[c]);
      for k: Round do
        if e.grants[c][k].held & e.grants[c][k].operation < operation then
          error "grant of a finished operation left in the table";
        end;
      end;
    end;
  end;
end;

-- START
startstate
begin
  for r: Rank do
    engine[r].free := SLOTS;
    for c: Chunk do
      for k: Round do
        engine[r].grants[c][k].held := false;
        undefine engine[r].grants[c][k].operation;
      end;
    end;
    close_stream(engine[r].framer);
    close_stream(engine[r].host);
    start_operation(r, 0);
  end;
end;

-- HOST ADMISSION
ruleset r: Rank do
  rule "admit chunk"
    engine[r].admitted < CHUNKS
    & engine[r].admitted < oldest(r) + WINDOW
    & engine[r].free >= (rounds(engine[r].operation) > 0 ? 2 : 1)
  ==>
  var c: Chunk;
  begin
    alias e: engine[r] do
      c := e.admitted;
      alias entry: e.chunks[c] do
        entry.stage := READY;
        entry.round := 0;
        entry.frame := UNSENT;
        entry.local.use := LOCAL;
        entry.local.data := block(r, 0);
        e.free := e.free - 1;
        if rounds(e.operation) > 0 then
          reserve_part(r, entry.partner);
          send_grant(r, c, 0);
        end;
      end;
      e.admitted := e.admitted + 1;
    end;
  end;
end;

-- ROUND-0 FRAME
ruleset r: Rank; c: Chunk do
  rule "start round-0 frame"
    engine[r].chunks[c].stage = READY
    & engine[r].chunks[c].round = 0
    & engine[r].chunks[c].frame = UNSENT
    & rounds(engine[r].operation) > 0
    & engine[r].grants[c][0].held
    & engine[r].grants[c][0].operation = engine[r].operation
    & !engine[r].framer.open
    & (GRANT_AHEAD & rounds(engine[r].operation) > 1 -> engine[r].free > 0)
  ==>
  begin
    alias e: engine[r] do
      alias entry: e.chunks[c] do
        e.framer.open := true;
        e.framer.kind := BYPASS;
        e.framer.chunk := c;
        e.framer.round := 0;
        e.framer.local := entry.local.data;
        e.grants[c][0].held := false;
        undefine e.grants[c][0].operation;
        entry.frame := SENDING;
        if GRANT_AHEAD & rounds(e.operation) > 1 then
          reserve_part(r, entry.ahead);
          send_grant(r, c, 1);
        end;
      end;
    end;
  end;
end;

-- MERGE TOWARD THE FRAMER
ruleset r: Rank; c: Chunk do
  rule "start merge to framer"
    engine[r].chunks[c].stage = READY
    & engine[r].chunks[c].round + 1 < rounds(engine[r].operation)
    & (READ_GUARD -> engine[r].chunks[c].frame = SENT)
    & engine[r].chunks[c].partner.use = ARRIVED
    & engine[r].grants[c][engine[r].chunks[c].round + 1].held
    & engine[r].grants[c][engine[r].chunks[c].round + 1].operation = engine[r].operation
    & !engine[r].framer.open
    & engine[r].free >= (GRANT_AHEAD & engine[r].chunks[c].round + 2 < rounds(engine[r].operation) ? 2 : 1)
  ==>
  var k: Round;
  begin
    alias e: engine[r] do
      alias entry: e.chunks[c] do
        k := entry.round;
        e.framer.open := true;
        e.framer.kind := MERGE;
        e.framer.chunk := c;
        e.framer.round := k;
        e.framer.local := entry.local.data;
        e.framer.partner := entry.partner.data;
        e.grants[c][k + 1].held := false;
        undefine e.grants[c][k + 1].operation;
        e.free := e.free - 1;
        entry.local.use := WRITEBACK;
        undefine entry.local.data;
        entry.round := k + 1;
        entry.frame := SENDING;
        entry.stage := MERGING;
        if GRANT_AHEAD then
          entry.partner := entry.ahead;
          clear_part(entry.ahead);
          if k + 2 < rounds(e.operation) then
            reserve_part(r, entry.ahead);
            send_grant(r, c, k + 2);
          end;
        else
          clear_part(entry.partner);
        end;
      end;
    end;
  end;
end;

-- FRAMER STREAM END
ruleset r: Rank do
  rule "end framer stream"
    engine[r].framer.open
  ==>
  var c: Chunk;
      k: Round;
      data: Contributors;
  begin
    alias e: engine[r] do
      alias stream: e.framer do
        c := stream.chunk;
        alias entry: e.chunks[c] do
          if stream.kind = BYPASS then
            k := 0;
            data := stream.local;
            if entry.stage = READY & entry.round = 0 then
              entry.frame := SENT;
            end;
          else
            k := stream.round + 1;
            assert disjoint(stream.local, stream.partner) "merge counts a rank twice";
            data := combined(stream.local, stream.partner);
            release_sources(r, stream, e.host);
            entry.local.use := LOCAL;
            entry.local.data := data;
            entry.stage := READY;
            entry.frame := SENT;
            if !GRANT_AHEAD then
              reserve_part(r, entry.partner);
              send_grant(r, c, k);
            end;
          end;
        end;
        assert data = block(r, k) "frame carries the wrong partial";
        receive_frame(partner_of(r, k), c, k, e.operation, data);
        close_stream(stream);
      end;
    end;
  end;
end;

-- FINAL MERGE TOWARD THE HOST
ruleset r: Rank; c: Chunk do
  rule "start final merge"
    engine[r].chunks[c].stage = READY
    & rounds(engine[r].operation) > 0
    & engine[r].chunks[c].round + 1 = rounds(engine[r].operation)
    & (READ_GUARD -> engine[r].chunks[c].frame = SENT)
    & engine[r].chunks[c].partner.use = ARRIVED
    & !engine[r].host.open
  ==>
  begin
    alias e: engine[r] do
      alias entry: e.chunks[c] do
        e.host.open := true;
        e.host.kind := MERGE;
        e.host.chunk := c;
        e.host.round := entry.round;
        e.host.local := entry.local.data;
        e.host.partner := entry.partner.data;
        clear_part(entry.local);
        clear_part(entry.partner);
        entry.stage := MERGING;
      end;
    end;
  end;
end;

ruleset r: Rank; c: Chunk do
  rule "start host bypass"
    engine[r].chunks[c].stage = READY
    & rounds(engine[r].operation) = 0
    & !engine[r].host.open
  ==>
  begin
    alias e: engine[r] do
      e.host.open := true;
      e.host.kind := BYPASS;
      e.host.chunk := c;
      e.host.round := 0;
      e.host.local := e.chunks[c].local.data;
      e.chunks[c].stage := MERGING;
    end;
  end;
end;

ruleset r: Rank do
  rule "end host stream"
    engine[r].host.open
  ==>
  var c: Chunk;
      data: Contributors;
  begin
    alias e: engine[r] do
      alias stream: e.host do
        c := stream.chunk;
        if stream.kind = MERGE then
          assert disjoint(stream.local, stream.partner) "merge counts a rank twice";
          data := combined(stream.local, stream.partner);
          release_sources(r, stream, e.framer);
        else
          data := stream.local;
          clear_part(e.chunks[c].local);
          e.free := e.free + 1;
        end;
        assert data = block(r, rounds(e.operation)) "host result is not the sum over all ranks";
        e.chunks[c].stage := RETIRED;
        undefine e.chunks[c].round;
        undefine e.chunks[c].frame;
        e.retired := e.retired + 1;
        close_stream(stream);
      end;
    end;
  end;
end;

-- OPERATIONS
ruleset r: Rank do
  rule "start next operation"
    engine[r].retired = CHUNKS & engine[r].operation < OPERATIONS - 1
  ==>
  begin
    start_operation(r, engine[r].operation + 1);
  end;
end;

-- END STATE
rule "all ranks finished"
  forall r: Rank do finished(r) end
==>
begin
end;

-- PROPERTIES
invariant "slot count"
  forall r: Rank do
    engine[r].free + held(r) = SLOTS
  end;

invariant "window span"
  forall r: Rank do
    engine[r].admitted <= oldest(r) + WINDOW
  end;

invariant "retired once"
  forall r: Rank do
    engine[r].retired = retired_chunks(r)
  end;

invariant "nothing left at the end"
  (forall r: Rank do finished(r) end)
  -> forall r: Rank do
       forall c: Chunk do
         forall k: Round do
           !engine[r].grants[c][k].held
         end
       end
     end;

liveness "every rank finishes"
  forall r: Rank do finished(r) end;

-- SCENARIOS THAT MUST OCCUR
cover "partner frame before the own round-0 frame"
  exists r: Rank do exists c: Chunk do
    engine[r].chunks[c].stage = READY & engine[r].chunks[c].round = 0
    & engine[r].chunks[c].frame = UNSENT & engine[r].chunks[c].partner.use = ARRIVED
  end end;

cover "next-round partner frame before the merge"
  ROUNDS < 2
  | exists r: Rank do exists c: Chunk do engine[r].chunks[c].ahead.use = ARRIVED end end;

cover "framer and host streams open together"
  CHUNKS < 2
  | exists r: Rank do engine[r].framer.open & engine[r].host.open end;

cover "admission held by the window"
  CHUNKS <= WINDOW
  | exists r: Rank do
      engine[r].admitted < CHUNKS & engine[r].admitted = oldest(r) + WINDOW
    end;

cover "grant held for an operation two ahead"
  OPERATIONS < 3
  | exists r: Rank do exists c: Chunk do exists k: Round do
      engine[r].grants[c][k].held & engine[r].grants[c][k].operation = engine[r].operation + 2
    end end end;
