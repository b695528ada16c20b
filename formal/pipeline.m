-- CONFIGURATION
const
  BANKS: 4;
  BEATS: 4;                  -- beats of a chunk
  SLOTS: 8;
  CHUNKS: 2;
  WINDOW: 2;
  ROUNDS: 2;
  LATENCY: 3;                -- bank read issue to merge write-back
  QUEUE: 4;                  -- parser write queue
  CRC_DELAY: 2;              -- trailer column to CRC result
  FRAMER_BUFFER: 2;
  HOST_BUFFER: 2;
  SPLIT_RESIDUES: true;

-- TYPES
type
  Bank: 0..BANKS-1;
  Beat: 0..BEATS-1;
  BeatCount: 0..BEATS;
  Slot: 0..SLOTS-1;
  Chunk: 0..CHUNKS-1;
  Count: 0..CHUNKS;
  Round: 0..ROUNDS-1;

  SlotState: enum { FREE, HOST, LOCAL, RESERVED, FILLING, ARRIVED, WRITEBACK };
  SlotEntry: record
    state: SlotState;
    chunk: Chunk;
    round: Round;
    written: array [Beat] of boolean;  -- beat is in its bank
    good: boolean;                     -- frame CRC checked good
  end;

  ChunkStage: enum { WAITING, ACTIVE, FINAL, RETIRED };
  FrameState: enum { UNSENT, SENDING, SENT };
  ChunkEntry: record
    stage: ChunkStage;
    round: Round;
    frame: FrameState;
    local: Slot;
    partner: Slot;
    ahead: Slot;
  end;

  StreamKind: enum { BYPASS, MERGE };
  Stream: record
    open: boolean;
    kind: StreamKind;
    chunk: Chunk;
    local: Slot;
    partner: Slot;
    target: Slot;            -- merge write-back
    next: BeatCount;
  end;

  PipeEntry: record
    valid: boolean;
    framer: boolean;
    writeback: boolean;
    target: Slot;
    beat: Beat;
    chunk: Chunk;
    last: boolean;
  end;

  QueueEntry: record
    slot: Slot;
    beat: Beat;
  end;

  LaneState: enum { BETWEEN, PAYLOAD, TRAILER };
  Lane: record
    state: LaneState;
    slot: Slot;
    next: Beat;
  end;

  CrcCheck: record
    pending: boolean;
    slot: Slot;
    delay: 0..CRC_DELAY;
  end;

  HostLoad: record
    active: boolean;
    chunk: Chunk;
    next: Beat;
  end;

  -- lane events: idle, next column of the open frame, header (c, k), grant (c, k)
  Event: 0..1+2*CHUNKS*ROUNDS;

var
  slots: array [Slot] of SlotEntry;
  chunks: array [Chunk] of ChunkEntry;
  grants: array [Chunk] of array [Round] of boolean;
  admitted: Count;
  retired: Count;
  host_load: HostLoad;
  framer: Stream;
  host: Stream;
  pipe: array [0..LATENCY-1] of PipeEntry;
  queue: array [0..QUEUE-1] of QueueEntry;
  queued: 0..QUEUE;
  lane: Lane;
  crc: CrcCheck;
  framer_fill: 0..FRAMER_BUFFER;
  host_fill: 0..HOST_BUFFER;

  -- partner ranks
  granted: array [Chunk] of array [Round] of boolean;         -- our grant has gone out
  frame_sent: array [Chunk] of array [Round] of boolean;
  grant_sent: array [Chunk] of array [Round] of boolean;
  recent: array [0..1] of boolean;                             -- lane columns in the last two cycles
  parked: boolean;

-- SLOT HELPERS
function bank_of(s: Slot; i: Beat): Bank;
begin
  return (s + i) % BANKS;
end;

function complete(s: Slot): boolean;
begin
  return forall i: Beat do slots[s].written[i] end;
end;

function oldest(): Count;
begin
  for c: Chunk do
    if chunks[c].stage != RETIRED then
      return c;
    end;
  end;
  return CHUNKS;
end;

function free_slot(other: 0..SLOTS; split: boolean): 0..SLOTS;
begin
  for s: Slot do
    if slots[s].state = FREE & s != other & (split -> s % BANKS != other % BANKS) then
      return s;
    end;
  end;
  return SLOTS;
end;

-- The write-back slot must not share a residue with the partner slot of the next round,
-- and it should keep clear of the stream's own reads LATENCY cycles earlier.
function target_slot(c: Chunk): 0..SLOTS;
begin
  for s: Slot do
    if slots[s].state = FREE
       & (SPLIT_RESIDUES -> s % BANKS != chunks[c].ahead % BANKS)
       & (s + BANKS - LATENCY % BANKS) % BANKS != chunks[c].local % BANKS
       & (s + BANKS - LATENCY % BANKS) % BANKS != chunks[c].partner % BANKS then
      return s;
    end;
  end;
  for s: Slot do
    if slots[s].state = FREE
       & (SPLIT_RESIDUES -> s % BANKS != chunks[c].ahead % BANKS) then
      return s;
    end;
  end;
  return SLOTS;
end;

procedure take(s: Slot; state: SlotState; c: Chunk; k: Round);
begin
  assert slots[s].state = FREE "slot taken twice";
  slots[s].state := state;
  slots[s].chunk := c;
  slots[s].round := k;
  for i: Beat do
    slots[s].written[i] := false;
  end;
  slots[s].good := false;
end;

procedure release(s: Slot; var other: Stream);
begin
  if other.open then
    if other.local = s then
      error "slot freed while still read";
    end;
    if other.kind = MERGE then
      if other.partner = s then
        error "slot freed while still read";
      end;
    end;
  end;
  slots[s].state := FREE;
  undefine slots[s].chunk;
  undefine slots[s].round;
  undefine slots[s].written;
  undefine slots[s].good;
end;

procedure close_stream(var stream: Stream);
begin
  stream.open := false;
  undefine stream.kind;
  undefine stream.chunk;
  undefine stream.local;
  undefine stream.partner;
  undefine stream.target;
  undefine stream.next;
end;

procedure clear_entry(var entry: PipeEntry);
begin
  entry.valid := false;
  undefine entry.framer;
  undefine entry.writeback;
  undefine entry.target;
  undefine entry.beat;
  undefine entry.chunk;
  undefine entry.last;
end;

procedure mark_written(s: Slot; i: Beat);
begin
  assert !slots[s].written[i] "beat written twice";
  assert forall j: Beat do j < i -> slots[s].written[j] end "beat written out of order";
  slots[s].written[i] := true;
end;

-- A partner slot becomes readable once its CRC is good and every beat has left the parser queue.
procedure check_arrival(s: Slot);
begin
  if slots[s].state = FILLING & slots[s].good & complete(s) then
    slots[s].state := ARRIVED;
  end;
end;

function in_flight(to_framer: boolean): 0..LATENCY;
var n: 0..LATENCY;
begin
  n := 0;
  for j: 0..LATENCY-1 do
    if pipe[j].valid then
      if pipe[j].framer = to_framer then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- READY-SELECT
function framer_job(): 0..CHUNKS;
begin
  for k: Round do
    for c: Chunk do
      if chunks[c].stage = ACTIVE & chunks[c].round = k then
        if k = 0 & chunks[c].frame = UNSENT & slots[chunks[c].local].state = LOCAL
           & grants[c][0] & free_slot(SLOTS, false) < SLOTS then
          return c;
        end;
        if k + 1 < ROUNDS & chunks[c].frame = SENT
           & slots[chunks[c].local].state = LOCAL & slots[chunks[c].partner].state = ARRIVED
           & grants[c][k + 1] & target_slot(c) < SLOTS then
          return c;
        end;
      end;
    end;
  end;
  return CHUNKS;
end;

function host_job(): 0..CHUNKS;
begin
  for c: Chunk do
    if chunks[c].stage = ACTIVE & chunks[c].round = ROUNDS - 1 & chunks[c].frame = SENT
       & slots[chunks[c].local].state = LOCAL & slots[chunks[c].partner].state = ARRIVED then
      return c;
    end;
  end;
  return CHUNKS;
end;

-- START
startstate
begin
  for s: Slot do
    slots[s].state := FREE;
    undefine slots[s].chunk;
    undefine slots[s].round;
    undefine slots[s].written;
    undefine slots[s].good;
  end;
  for c: Chunk do
    chunks[c].stage := WAITING;
    undefine chunks[c].round;
    undefine chunks[c].frame;
    undefine chunks[c].local;
    undefine chunks[c].partner;
    undefine chunks[c].ahead;
    for k: Round do
      grants[c][k] := false;
      granted[c][k] := false;
      frame_sent[c][k] := false;
      grant_sent[c][k] := false;
    end;
  end;
  admitted := 0;
  retired := 0;
  host_load.active := false;
  undefine host_load.chunk;
  undefine host_load.next;
  close_stream(framer);
  close_stream(host);
  for j: 0..LATENCY-1 do
    clear_entry(pipe[j]);
  end;
  undefine queue;
  queued := 0;
  lane.state := BETWEEN;
  undefine lane.slot;
  undefine lane.next;
  crc.pending := false;
  undefine crc.slot;
  undefine crc.delay;
  framer_fill := 0;
  host_fill := 0;
  recent[0] := false;
  recent[1] := false;
  parked := false;
end;

-- CLOCK
ruleset event: Event; tx_ready: boolean; wr_ready: boolean do
  rule "cycle"
    (event > 0 -> !(recent[0] & recent[1]))
    & (event = 1 -> lane.state != BETWEEN)
    & (event >= 2 & event < 2 + CHUNKS * ROUNDS
       -> (lane.state = BETWEEN
           & granted[(event - 2) / ROUNDS][(event - 2) % ROUNDS]
           & !frame_sent[(event - 2) / ROUNDS][(event - 2) % ROUNDS]))
    & (event >= 2 + CHUNKS * ROUNDS
       -> (lane.state = BETWEEN
           & !grant_sent[(event - 2 - CHUNKS * ROUNDS) / ROUNDS][(event - 2 - CHUNKS * ROUNDS) % ROUNDS]))
    & (tx_ready -> framer_fill > 0)
    & (wr_ready -> host_fill > 0)
  ==>
  var busy: array [Bank] of boolean;
      issued: PipeEntry;
      out: PipeEntry;
      b: Bank;
      c: Chunk;
      k: Round;
      s: 0..SLOTS;
      t: 0..SLOTS;
      done: boolean;
  begin
    for x: Bank do
      busy[x] := false;
    end;
    clear_entry(issued);
    out := pipe[LATENCY - 1];

    -- MERGE WRITE-BACK
    if out.valid then
      if out.writeback then
        b := bank_of(out.target, out.beat);
        busy[b] := true;
        assert slots[out.target].state = WRITEBACK "write-back into a slot it does not own";
        mark_written(out.target, out.beat);
        if complete(out.target) then
          slots[out.target].state := LOCAL;
        end;
      end;
      if out.framer then
        framer_fill := framer_fill + 1;
      else
        host_fill := host_fill + 1;
        if out.last then
          assert chunks[out.chunk].stage = FINAL "chunk retired twice";
          chunks[out.chunk].stage := RETIRED;
          undefine chunks[out.chunk].round;
          undefine chunks[out.chunk].frame;
          retired := retired + 1;
        end;
      end;
    end;

    -- PARSER WRITE
    if queued > 0 then
      b := bank_of(queue[0].slot, queue[0].beat);
      if !busy[b] then
        busy[b] := true;
        s := queue[0].slot;
        assert slots[s].state = FILLING | slots[s].state = ARRIVED "parser write into a slot it does not own";
        mark_written(s, queue[0].beat);
        for j: 0..QUEUE-2 do
          queue[j] := queue[j + 1];
        end;
        undefine queue[QUEUE - 1];
        queued := queued - 1;
        check_arrival(s);
      end;
    end;

    -- STREAM ISSUE
    done := false;
    if framer.open & framer_fill + in_flight(true) < FRAMER_BUFFER then
      alias i: framer.next do
        if !busy[bank_of(framer.local, i)]
           & (framer.kind = MERGE
              -> (!busy[bank_of(framer.partner, i)]
                  & bank_of(framer.partner, i) != bank_of(framer.local, i))) then
          busy[bank_of(framer.local, i)] := true;
          assert slots[framer.local].state = LOCAL & slots[framer.local].written[i]
            "local slot read before it is complete";
          if framer.kind = MERGE then
            busy[bank_of(framer.partner, i)] := true;
            assert slots[framer.partner].state = ARRIVED "partner slot read before arrival";
            assert slots[framer.partner].written[i] & slots[framer.partner].good
              "partner slot read before its frame is complete and good";
          end;
          issued.valid := true;
          issued.framer := true;
          issued.writeback := framer.kind = MERGE;
          if framer.kind = MERGE then
            issued.target := framer.target;
          end;
          issued.beat := i;
          issued.chunk := framer.chunk;
          issued.last := i = BEATS - 1;
          done := true;
        end;
      end;
    end;
    if !done & host.open & host_fill + in_flight(false) < HOST_BUFFER then
      alias i: host.next do
        if !busy[bank_of(host.local, i)] & !busy[bank_of(host.partner, i)]
           & bank_of(host.partner, i) != bank_of(host.local, i) then
          busy[bank_of(host.local, i)] := true;
          busy[bank_of(host.partner, i)] := true;
          assert slots[host.local].state = LOCAL & slots[host.local].written[i]
            "local slot read before it is complete";
          assert slots[host.partner].state = ARRIVED "partner slot read before arrival";
          assert slots[host.partner].written[i] & slots[host.partner].good
            "partner slot read before its frame is complete and good";
          issued.valid := true;
          issued.framer := false;
          issued.writeback := false;
          issued.beat := i;
          issued.chunk := host.chunk;
          issued.last := i = BEATS - 1;
          done := true;
        end;
      end;
    end;

    -- STREAM END
    if issued.valid & issued.last then
      if issued.framer then
        c := framer.chunk;
        chunks[c].frame := SENT;
        if framer.kind = MERGE then
          release(framer.local, host);
          release(framer.partner, host);
        end;
        close_stream(framer);
      else
        release(host.local, framer);
        release(host.partner, framer);
        close_stream(host);
      end;
    elsif issued.valid then
      if issued.framer then
        framer.next := framer.next + 1;
      else
        host.next := host.next + 1;
      end;
    end;

    -- HOST WRITE
    if host_load.active then
      alias i: host_load.next do
        c := host_load.chunk;
        b := bank_of(chunks[c].local, i);
        if !busy[b] then
          busy[b] := true;
          mark_written(chunks[c].local, i);
          if i = BEATS - 1 then
            slots[chunks[c].local].state := LOCAL;
            host_load.active := false;
            undefine host_load.chunk;
            undefine host_load.next;
          else
            i := i + 1;
          end;
        end;
      end;
    elsif admitted < CHUNKS & admitted < oldest() + WINDOW then
      s := free_slot(SLOTS, false);
      if s < SLOTS then
        t := free_slot(s, SPLIT_RESIDUES);
        if t < SLOTS & !busy[bank_of(s, 0)] then
          c := admitted;
          busy[bank_of(s, 0)] := true;
          take(s, HOST, c, 0);
          take(t, RESERVED, c, 0);
          mark_written(s, 0);
          chunks[c].stage := ACTIVE;
          chunks[c].round := 0;
          chunks[c].frame := UNSENT;
          chunks[c].local := s;
          chunks[c].partner := t;
          granted[c][0] := true;
          admitted := admitted + 1;
          host_load.active := true;
          host_load.chunk := c;
          host_load.next := 1;
        end;
      end;
    end;

    -- PIPELINE ADVANCE
    for j: 1..LATENCY-1 do
      pipe[LATENCY - j] := pipe[LATENCY - j - 1];
    end;
    pipe[0] := issued;

    -- CRC RESULT
    if crc.pending then
      if crc.delay = 1 then
        slots[crc.slot].good := true;
        check_arrival(crc.slot);
        crc.pending := false;
        undefine crc.slot;
        undefine crc.delay;
      else
        crc.delay := crc.delay - 1;
      end;
    end;

    -- LANE COLUMN
    if event = 1 then
      if lane.state = PAYLOAD then
        assert queued < QUEUE "parser queue overflow";
        queue[queued].slot := lane.slot;
        queue[queued].beat := lane.next;
        queued := queued + 1;
        if lane.next = BEATS - 1 then
          lane.state := TRAILER;
          undefine lane.next;
        else
          lane.next := lane.next + 1;
        end;
      else
        assert !crc.pending "two CRC checks pending";
        crc.pending := true;
        crc.slot := lane.slot;
        crc.delay := CRC_DELAY;
        lane.state := BETWEEN;
        undefine lane.slot;
      end;
    elsif event >= 2 & event < 2 + CHUNKS * ROUNDS then
      c := (event - 2) / ROUNDS;
      k := (event - 2) % ROUNDS;
      frame_sent[c][k] := true;
      if chunks[c].round = k & slots[chunks[c].partner].state = RESERVED then
        s := chunks[c].partner;
      elsif chunks[c].round + 1 = k & !isundefined(chunks[c].ahead) then
        s := chunks[c].ahead;
      else
        error "data frame with no reserved slot";
      end;
      assert slots[s].state = RESERVED & slots[s].chunk = c & slots[s].round = k
        "data frame into a slot reserved for another";
      slots[s].state := FILLING;
      lane.state := PAYLOAD;
      lane.slot := s;
      lane.next := 0;
    elsif event >= 2 + CHUNKS * ROUNDS then
      c := (event - 2 - CHUNKS * ROUNDS) / ROUNDS;
      k := (event - 2 - CHUNKS * ROUNDS) % ROUNDS;
      grant_sent[c][k] := true;
      grants[c][k] := true;
    end;
    recent[1] := recent[0];
    recent[0] := event > 0;

    -- OUTPUT BUFFERS
    if tx_ready then
      framer_fill := framer_fill - 1;
    end;
    if wr_ready then
      host_fill := host_fill - 1;
    end;

    -- STREAM OPEN
    if !framer.open then
      t := framer_job();
      if t < CHUNKS then
        c := t;
        alias entry: chunks[c] do
          framer.open := true;
          framer.chunk := c;
          framer.next := 0;
          framer.local := entry.local;
          if entry.frame = UNSENT then
            framer.kind := BYPASS;
            grants[c][0] := false;
            entry.frame := SENDING;
            if ROUNDS > 1 then
              s := free_slot(SLOTS, false);
              take(s, RESERVED, c, 1);
              entry.ahead := s;
              granted[c][1] := true;
            end;
          else
            k := entry.round;
            framer.kind := MERGE;
            framer.partner := entry.partner;
            s := target_slot(c);
            framer.target := s;
            take(s, WRITEBACK, c, k + 1);
            grants[c][k + 1] := false;
            entry.round := k + 1;
            entry.local := s;
            entry.partner := entry.ahead;
            undefine entry.ahead;
            entry.frame := SENDING;
          end;
        end;
      end;
    end;
    if !host.open then
      t := host_job();
      if t < CHUNKS then
        c := t;
        host.open := true;
        host.kind := MERGE;
        host.chunk := c;
        host.next := 0;
        host.local := chunks[c].local;
        host.partner := chunks[c].partner;
        chunks[c].stage := FINAL;
        undefine chunks[c].local;
        undefine chunks[c].partner;
      end;
    end;
  end;
end;

-- END STATE
-- Toggling a flag keeps the finished state from counting as a stall.
rule "operation complete"
  retired = CHUNKS & framer_fill = 0 & host_fill = 0
==>
begin
  parked := !parked;
end;

-- PROPERTIES
invariant "slot ownership"
  forall s: Slot do
    slots[s].state = FREE
    | exists c: Chunk do
        chunks[c].stage = ACTIVE
        & ((!isundefined(chunks[c].local) & chunks[c].local = s)
           | (!isundefined(chunks[c].partner) & chunks[c].partner = s)
           | (!isundefined(chunks[c].ahead) & chunks[c].ahead = s))
      end
    | (framer.open & framer.kind = MERGE & (framer.local = s | framer.partner = s))
    | (host.open & (host.local = s | host.partner = s))
  end;

invariant "operand banks differ"
  SPLIT_RESIDUES ->
  forall c: Chunk do
    chunks[c].stage = ACTIVE & !isundefined(chunks[c].partner)
    -> chunks[c].local % BANKS != chunks[c].partner % BANKS
  end;

invariant "window span"
  admitted <= oldest() + WINDOW;

-- SCENARIOS THAT MUST OCCUR
cover "parser write held by a write-back"
  ROUNDS < 2 | queued > 1;

cover "framer and host streams open together"
  framer.open & host.open;

cover "admission held by the window"
  CHUNKS <= WINDOW | (admitted < CHUNKS & admitted = oldest() + WINDOW);

cover "partner frame checked while beats are queued"
  ROUNDS < 2 | (crc.pending & queued > 0);
