import random
import zlib

import numpy as np

# SIZES
LANES = 4
BEAT_BYTES = 32
BEATS_PER_CHUNK = 64
ELEMENTS_PER_CHUNK = 512
MAX_ROUNDS = 12
WINDOW_CHUNKS = 9
GRANT_TABLE_CHUNKS = 32
MARKER_PERIOD = 16384
MAX_SKEW_BLOCKS = 24
LOCK_HEADERS = 64
LOCK_WINDOW = 64
LOCK_BAD_LIMIT = 16

# BLOCK AND FRAME CODES
SYNC_DATA = 0b01       # header bit 0 is the least significant bit
SYNC_CONTROL = 0b10
BLOCK_START = 0x78
BLOCK_MARKER = 0x4B
BLOCK_IDLE = 0x1E
FRAME_DATA = 0x01
FRAME_GRANT = 0x02

# OPERATIONS
FP32_SUM = 0
INT32_SUM = 1
FP32_MAX = 2
FP32_MIN = 3
CANONICAL_NAN = 0x7FC00000

MASK32 = 0xFFFFFFFF
MASK58 = (1 << 58) - 1
MASK64 = (1 << 64) - 1
MASK66 = (1 << 66) - 1


# BEATS AND CRC

def beat_bytes(beat):
    return beat.to_bytes(BEAT_BYTES, "little")


def crc32_beats(beats):
    return zlib.crc32(b"".join(beat_bytes(beat) for beat in beats))


def vector_to_beats(elements):
    """Pack 512 uint32 elements into 64 beats, element e at beat e // 8, word e % 8."""
    words = np.asarray(elements, dtype=np.uint32).reshape(BEATS_PER_CHUNK, 8)
    beats = []
    for row in words:
        beat = 0
        for index, word in enumerate(row):
            beat |= int(word) << (32 * index)
        beats.append(beat)
    return beats


def beats_to_vector(beats):
    elements = np.zeros(ELEMENTS_PER_CHUNK, dtype=np.uint32)
    for beat_index, beat in enumerate(beats):
        for index in range(8):
            elements[8 * beat_index + index] = (beat >> (32 * index)) & MASK32
    return elements


# HEADER AND GRANT FIELDS

FIELDS = {
    "frame_type": (8, 8),
    "op_id": (16, 8),
    "round": (24, 4),
    "operation": (28, 2),
    "chunk": (32, 16),
    "source": (72, 12),
    "destination": (84, 12),
}
TYPE_BYTE_LSBS = (0, 64, 128, 192)
GRANT_CRC_LSB = 224


def defined_header_mask(grant):
    mask = 0
    for lsb in TYPE_BYTE_LSBS:
        mask |= 0xFF << lsb
    for lsb, width in FIELDS.values():
        mask |= ((1 << width) - 1) << lsb
    if grant:
        mask |= MASK32 << GRANT_CRC_LSB
    return mask


def header_beat(frame_type, op_id, round_index, operation, chunk, source, destination):
    beat = 0
    for lsb in TYPE_BYTE_LSBS:
        beat |= BLOCK_START << lsb
    values = {
        "frame_type": frame_type,
        "op_id": op_id,
        "round": round_index,
        "operation": operation,
        "chunk": chunk,
        "source": source,
        "destination": destination,
    }
    for name, (lsb, width) in FIELDS.items():
        value = values[name]
        if value >> width:
            raise ValueError(f"{name} {value} does not fit {width} bits")
        beat |= value << lsb
    return beat


def parse_header(beat):
    fields = {name: (beat >> lsb) & ((1 << width) - 1) for name, (lsb, width) in FIELDS.items()}
    fields["type_bytes"] = [(beat >> lsb) & 0xFF for lsb in TYPE_BYTE_LSBS]
    fields["grant_crc"] = beat >> GRANT_CRC_LSB
    return fields


def grant_beat(op_id, round_index, operation, chunk, source, destination):
    beat = header_beat(FRAME_GRANT, op_id, round_index, operation, chunk, source, destination)
    return beat | (zlib.crc32(beat_bytes(beat)) << GRANT_CRC_LSB)


def grant_crc_good(beat):
    body = beat & ~(MASK32 << GRANT_CRC_LSB)
    return zlib.crc32(beat_bytes(body)) == beat >> GRANT_CRC_LSB


def data_frame(op_id, round_index, operation, chunk, source, destination, payload):
    """Header, 64 payload beats and the trailer, in link order."""
    if len(payload) != BEATS_PER_CHUNK:
        raise ValueError("a data frame carries 64 payload beats")
    header = header_beat(FRAME_DATA, op_id, round_index, operation, chunk, source, destination)
    trailer = crc32_beats([header] + list(payload))
    return [header] + list(payload) + [trailer]


# MERGE RULES

def _bits(values):
    return np.asarray(values, dtype=np.uint32)


def fp32_flush(bits):
    bits = _bits(bits)
    subnormal = ((bits >> 23) & 0xFF) == 0
    return np.where(subnormal, bits & np.uint32(0x80000000), bits).astype(np.uint32)


def fp32_is_nan(bits):
    bits = _bits(bits)
    return (((bits >> 23) & 0xFF) == 0xFF) & ((bits & 0x7FFFFF) != 0)


def fp32_sum(a, b):
    a = fp32_flush(a)
    b = fp32_flush(b)
    with np.errstate(all="ignore"):
        total = (a.view(np.float32) + b.view(np.float32)).view(np.uint32)
    # The exact sum of two normal or zero operands is a multiple of 2^-149, so a result
    # below 2^-126 is exact before it is flushed and no rounding question arises.
    total = fp32_flush(total)
    nan = fp32_is_nan(a) | fp32_is_nan(b) | fp32_is_nan(total)
    return np.where(nan, np.uint32(CANONICAL_NAN), total).astype(np.uint32)


def int32_sum(a, b):
    return ((_bits(a).astype(np.uint64) + _bits(b).astype(np.uint64)) & MASK32).astype(np.uint32)


def fp32_order_key(bits):
    """Integer key in which -0 sorts just below +0."""
    bits = _bits(bits).astype(np.int64)
    magnitude = bits & 0x7FFFFFFF
    return np.where(bits >> 31 == 1, -magnitude - 1, magnitude)


def fp32_max(a, b):
    return _fp32_select(a, b, larger=True)


def fp32_min(a, b):
    return _fp32_select(a, b, larger=False)


def _fp32_select(a, b, larger):
    nan = fp32_is_nan(a) | fp32_is_nan(b)
    a = fp32_flush(a)
    b = fp32_flush(b)
    key_a = fp32_order_key(a)
    key_b = fp32_order_key(b)
    take_a = key_a >= key_b if larger else key_a <= key_b
    chosen = np.where(take_a, a, b)
    return np.where(nan, np.uint32(CANONICAL_NAN), chosen).astype(np.uint32)


MERGE = {FP32_SUM: fp32_sum, INT32_SUM: int32_sum, FP32_MAX: fp32_max, FP32_MIN: fp32_min}


def merge(operation, local, partner):
    return MERGE[operation](local, partner)


# OPERATION RESULTS

def partner_rank(rank, round_index):
    return rank ^ (1 << round_index)


def group_partials(vectors, rounds, operation):
    """Partial sums of every rank of a 2^K group after each round.

    vectors has shape (2^K, chunks, 512), indexed by rank within the group. The result
    has K + 1 entries, and entry k holds P_k of every rank.
    """
    partials = [_bits(vectors)]
    for round_index in range(rounds):
        current = partials[-1]
        partner = current[np.arange(current.shape[0]) ^ (1 << round_index)]
        partials.append(merge(operation, current, partner))
    return partials


def operation_expectations(vectors, rounds, operation, rank):
    """Frames and host results of one rank of an operation.

    Returns the rank's round-k frame payloads (sent to rank XOR 2^k), the partner frame
    payloads that it receives, and its host result, each of shape (chunks, 512).
    """
    group_base = rank & ~((1 << rounds) - 1)
    local = rank - group_base
    partials = group_partials(vectors, rounds, operation)
    sent = [partials[k][local] for k in range(rounds)]
    received = [partials[k][local ^ (1 << k)] for k in range(rounds)]
    result = partials[rounds][local] if rounds else _bits(vectors)[local]
    return {"sent": sent, "received": received, "result": result}


def all_ranks_agree(vectors, rounds, operation):
    final = group_partials(vectors, rounds, operation)[-1]
    return bool(np.all(final == final[0]))


# GRANT RULE

def simulate_exchange(ranks_log2, chunks, operation=INT32_SUM, seed=1, max_delay=5):
    """Run every rank of a 2^K group under the exchange rules with random link delays.

    Grants go out one round ahead: (c, 0) at admission and (c, k+1) when the rank's own
    (c, k) frame starts. A frame is sent only while its grant is held. Returns the host
    results of every rank, or raises on deadlock or a broken rule.
    """
    rng = random.Random(seed)
    ranks = 1 << ranks_log2
    rounds = ranks_log2
    vectors = np.array(
        [[[rng.getrandbits(32) for _ in range(4)] for _ in range(chunks)] for _ in range(ranks)],
        dtype=np.uint32,
    )
    state = []
    for rank in range(ranks):
        state.append({
            "next_chunk": 0,
            "partial": {},          # (c, k) -> P_k once complete
            "received": {},         # (c, k) -> P'_k
            "grants_held": set(),   # (c, k) granted to this rank by its round-k partner
            "sent": set(),
            "retired": set(),
            "result": {},
        })
    in_flight = []                  # (arrival time, destination, message)
    time = 0
    trace = []

    def post(destination, message):
        in_flight.append((time + rng.randint(1, max_delay), destination, message))

    def send_grant(rank, chunk, round_index):
        post(partner_rank(rank, round_index), ("grant", chunk, round_index))

    while True:
        progress = False

        # DELIVERY
        arrived = [entry for entry in in_flight if entry[0] <= time]
        in_flight[:] = [entry for entry in in_flight if entry[0] > time]
        for _, destination, message in arrived:
            kind, chunk, round_index = message[:3]
            holder = state[destination]
            if kind == "grant":
                holder["grants_held"].add((chunk, round_index))
            else:
                if (chunk, round_index) in holder["received"]:
                    raise AssertionError("duplicate frame")
                holder["received"][(chunk, round_index)] = message[3]
            progress = True

        for rank in range(ranks):
            holder = state[rank]

            # ADMISSION
            oldest = min((c for c in range(chunks) if c not in holder["retired"]), default=chunks)
            chunk = holder["next_chunk"]
            if chunk < chunks and chunk < oldest + WINDOW_CHUNKS:
                holder["partial"][(chunk, 0)] = vectors[rank, chunk]
                holder["next_chunk"] += 1
                if rounds:
                    send_grant(rank, chunk, 0)
                progress = True

            # SEND
            for (chunk, round_index), value in list(holder["partial"].items()):
                if round_index >= rounds or (chunk, round_index) in holder["sent"]:
                    continue
                if (chunk, round_index) not in holder["grants_held"]:
                    continue
                post(partner_rank(rank, round_index), ("frame", chunk, round_index, value))
                holder["sent"].add((chunk, round_index))
                trace.append((time, rank, "frame", chunk, round_index))
                if round_index + 1 < rounds:
                    send_grant(rank, chunk, round_index + 1)
                progress = True

            # MERGE
            for (chunk, round_index), value in list(holder["partial"].items()):
                if (chunk, round_index) not in holder["sent"] or round_index >= rounds:
                    continue
                if (chunk, round_index) not in holder["received"]:
                    continue
                if round_index + 1 < rounds and (chunk, round_index + 1) not in holder["grants_held"]:
                    continue
                merged = merge(operation, value, holder["received"].pop((chunk, round_index)))
                del holder["partial"][(chunk, round_index)]
                if round_index + 1 < rounds:
                    holder["partial"][(chunk, round_index + 1)] = merged
                else:
                    holder["result"][chunk] = merged
                    holder["retired"].add(chunk)
                progress = True

            if rounds == 0:
                for (chunk, _), value in list(holder["partial"].items()):
                    holder["result"][chunk] = value
                    holder["retired"].add(chunk)
                    del holder["partial"][(chunk, 0)]
                    progress = True

        if all(len(holder["retired"]) == chunks for holder in state):
            break
        if not progress and not in_flight:
            raise AssertionError(f"deadlock at time {time}")
        time += 1
        if time > 100000:
            raise AssertionError("no completion")

    expected = group_partials(vectors, rounds, operation)[-1]
    for rank in range(ranks):
        for chunk in range(chunks):
            if not np.array_equal(state[rank]["result"][chunk], expected[rank, chunk]):
                raise AssertionError(f"rank {rank} chunk {chunk} differs from the reduction")
    return trace


# LANE CODING

class Scrambler:
    """Clause 49 self-synchronizing scrambler, x^58 + x^39 + 1, payload bit 0 first."""

    def __init__(self, state=0x3FF_FFFF_FFFF_FFFF):
        self.state = state & MASK58

    def scramble(self, payload):
        out = 0
        state = self.state
        for index in range(64):
            bit = ((payload >> index) ^ (state >> 38) ^ (state >> 57)) & 1
            out |= bit << index
            state = ((state << 1) | bit) & MASK58
        self.state = state
        return out

    def descramble(self, scrambled):
        out = 0
        state = self.state
        for index in range(64):
            incoming = (scrambled >> index) & 1
            out |= ((incoming ^ (state >> 38) ^ (state >> 57)) & 1) << index
            state = ((state << 1) | incoming) & MASK58
        self.state = state
        return out


def idle_payload():
    return BLOCK_IDLE


def marker_payload(lane):
    return BLOCK_MARKER | (lane << 8)


def column_blocks(kind, beat=0):
    """The four (sync, payload) pairs of one column."""
    blocks = []
    for lane in range(LANES):
        if kind == "data":
            blocks.append((SYNC_DATA, (beat >> (64 * lane)) & MASK64))
        elif kind == "start":
            blocks.append((SYNC_CONTROL, (beat >> (64 * lane)) & MASK64))
        elif kind == "idle":
            blocks.append((SYNC_CONTROL, idle_payload()))
        elif kind == "marker":
            blocks.append((SYNC_CONTROL, marker_payload(lane)))
        else:
            raise ValueError(kind)
    return blocks


def frame_columns(beats):
    """A frame as columns: its first beat as a start column, the rest as data."""
    return [("start", beats[0])] + [("data", beat) for beat in beats[1:]]


def link_columns(items, first_column=0, marker_phase=0, idle_between=0):
    """Columns of a sequence of frames, with idle columns between them and markers.

    A marker column is put wherever the link's column count modulo 16,384 equals
    marker_phase, including inside a frame.
    """
    frame_stream = []
    for beats in items:
        frame_stream.extend(frame_columns(beats))
        frame_stream.extend([("idle", 0)] * idle_between)
    columns = []
    count = first_column
    for column in frame_stream:
        while count % MARKER_PERIOD == marker_phase:
            columns.append(("marker", 0))
            count += 1
        columns.append(column)
        count += 1
    return columns


def lane_blocks(columns, lane, skew=0):
    """66-bit unscrambled blocks of one lane, delayed by skew idle blocks."""
    pairs = [(SYNC_CONTROL, idle_payload())] * skew
    pairs += [column_blocks(kind, beat)[lane] for kind, beat in columns]
    return pairs


def encode_lane(pairs, offset, scrambler):
    """Scramble blocks and cut the wire into 66-bit words with the block boundary at offset.

    Bit i of a word is earlier on the wire than bit i + 1. The first offset bits of the
    first word are filler, so every word is whole.
    """
    blocks = [(sync | (scrambler.scramble(payload) << 2)) for sync, payload in pairs]
    words = []
    previous = 0
    for block in blocks:
        if offset:
            words.append(((block << offset) | (previous >> (66 - offset))) & MASK66)
        else:
            words.append(block)
        previous = block
    return words


class LaneReceiver:
    """Block lock, descrambling and block kinds of one lane, as the specification states."""

    def __init__(self):
        self.bits = []
        self.position = 0
        self.locked = False
        self.good_run = 0
        self.window_count = 0
        self.window_bad = 0
        self.descrambler = Scrambler(0)
        self.blocks = []            # (kind, payload) of blocks received in lock
        self.lock_events = []
        self.invalid_in_lock = 0

    def push_word(self, word):
        self.bits.extend((word >> index) & 1 for index in range(66))
        while len(self.bits) >= self.position + 66:
            block_bits = self.bits[self.position:self.position + 66]
            del self.bits[:self.position + 66]
            self.position = 0
            self._block(block_bits)

    def _slip(self):
        # A one-bit slip moves the next candidate block one bit later on the wire.
        self.position = 1

    def _block(self, block_bits):
        header = block_bits[0] | (block_bits[1] << 1)
        valid = header in (SYNC_DATA, SYNC_CONTROL)
        scrambled = 0
        for index in range(64):
            scrambled |= block_bits[2 + index] << index
        payload = self.descrambler.descramble(scrambled)
        if not self.locked:
            if not valid:
                self.good_run = 0
                self._slip()
                return
            self.good_run += 1
            if self.good_run == LOCK_HEADERS:
                self.locked = True
                self.window_count = 0
                self.window_bad = 0
                self.lock_events.append("lock")
            return
        self.window_count += 1
        if not valid:
            self.window_bad += 1
        if self.window_bad == LOCK_BAD_LIMIT:
            self.locked = False
            self.good_run = 0
            self.lock_events.append("lost")
            self._slip()
            return
        if self.window_count == LOCK_WINDOW:
            self.window_count = 0
            self.window_bad = 0
        if not valid:
            # An invalid header in lock keeps the block as data, so the lane keeps its place.
            self.invalid_in_lock += 1
            self.blocks.append(("data", payload))
            return
        self.blocks.append((self._kind(header, payload), payload))

    @staticmethod
    def _kind(header, payload):
        if header == SYNC_DATA:
            return "data"
        block_type = payload & 0xFF
        return {BLOCK_START: "start", BLOCK_MARKER: "marker", BLOCK_IDLE: "idle"}.get(block_type, "error")


def deskew(lane_block_lists):
    """Columns after idle deletion and alignment on the first marker column of every lane."""
    streams = []
    for lane, blocks in enumerate(lane_block_lists):
        kept = [block for block in blocks if block[0] != "idle"]
        while kept and kept[0][0] != "marker":
            kept.pop(0)
        if not kept or kept[0][1] != marker_payload(lane):
            raise AssertionError(f"lane {lane} holds no marker")
        streams.append(kept[1:])
    columns = []
    for column in zip(*streams):
        kinds = {kind for kind, _ in column}
        if kinds == {"marker"}:
            continue
        if len(kinds) != 1:
            raise AssertionError(f"mixed column {kinds}")
        beat = 0
        for lane, (_, payload) in enumerate(column):
            beat |= payload << (64 * lane)
        columns.append((kinds.pop(), beat))
    return columns
