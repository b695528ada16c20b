#!/usr/bin/env python3
import argparse
import random

import numpy as np

CANONICAL_NAN = 0x7FC00000
WORD = 0xFFFFFFFF
OP_FSUM, OP_ISUM, OP_FMAX, OP_FMIN = range(4)


def exponent(x):
    return (x >> 23) & 0xFF


def is_nan(x):
    return exponent(x) == 0xFF and (x & 0x7FFFFF) != 0


def flush(x):
    return x & 0x80000000 if exponent(x) == 0 else x


def as_float(x):
    return np.array([x], dtype=np.uint32).view(np.float32)[0]


def as_bits(f):
    return int(np.array([f], dtype=np.float32).view(np.uint32)[0])


# The host adds in binary32 with round to nearest even, then the result is flushed.
def float_sum(a, b):
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    with np.errstate(all="ignore"):
        result = as_bits(as_float(flush(a)) + as_float(flush(b)))
    if is_nan(result):
        return CANONICAL_NAN
    return flush(result)


def order_key(x):
    return (float(as_float(x)), 0 if x == 0x80000000 else 1)


def float_extreme(a, b, want_max):
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    a, b = flush(a), flush(b)
    a_first = order_key(a) >= order_key(b) if want_max else order_key(a) <= order_key(b)
    return a if a_first else b


def merge(operation, bypass, a, b):
    if bypass:
        return a
    if operation == OP_FSUM:
        return float_sum(a, b)
    if operation == OP_ISUM:
        return (a + b) & WORD
    return float_extreme(a, b, operation == OP_FMAX)


CORNERS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000, 0x7F800000, 0xFF800000,
    0x7FC00000, 0x7F800001, 0xFFFFFFFF, 0x7F7FFFFF, 0xFF7FFFFF, 0x00800000, 0x80800000,
    0x00800001, 0x3F800000, 0xBF800000, 0x33800000, 0x33C00000, 0x34000000, 0x3F800001,
    0x3FFFFFFF, 0x4B800000, 0x4B7FFFFF, 0x00FFFFFF, 0x01000000,
]


def random_value(rng):
    draw = rng.random()
    if draw < 0.2:
        return rng.choice(CORNERS)
    if draw < 0.3:
        return rng.getrandbits(32)
    field = rng.choice([rng.randint(1, 254), rng.randint(1, 8), rng.randint(240, 254)])
    return (rng.getrandbits(1) << 31) | (field << 23) | rng.getrandbits(23)


def random_pair(rng):
    a = random_value(rng)
    draw = rng.random()
    if draw < 0.25:
        b = random_value(rng)
    elif draw < 0.4:
        b = a ^ 0x80000000
    elif draw < 0.55:
        b = a ^ 0x80000000 ^ rng.getrandbits(rng.randint(1, 23))
    elif draw < 0.8:
        field = exponent(a) - rng.randint(0, 30)
        if field < 1:
            field = rng.randint(1, 10)
        b = (rng.getrandbits(1) << 31) | ((field & 0xFF) << 23) | rng.getrandbits(23)
    elif draw < 0.9:
        # Only the guard bits of the sum are set, which makes ties and near ties.
        field = max(exponent(a) - rng.randint(23, 26), 1)
        fraction = rng.choice([0, 0x400000, 0x7FFFFF, 1])
        b = (rng.getrandbits(1) << 31) | ((field & 0xFF) << 23) | fraction
    else:
        b = a
    return (b, a) if rng.random() < 0.5 else (a, b)


def main():
    parser = argparse.ArgumentParser(description="Write merge-lane test vectors.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--beats", type=int, default=20000)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    with open(args.output, "w") as out:
        for _ in range(args.beats):
            operation = rng.choice([OP_FSUM] * 4 + [OP_ISUM, OP_FMAX, OP_FMIN])
            bypass = int(rng.random() < 0.08)
            pairs = [random_pair(rng) for _ in range(8)]
            # Half the beats carry each pair both ways round, for commutativity.
            if rng.random() < 0.5:
                pairs[4:] = [(b, a) for a, b in pairs[:4]]
            a_beat = sum(a << (32 * i) for i, (a, _) in enumerate(pairs))
            b_beat = sum(b << (32 * i) for i, (_, b) in enumerate(pairs))
            result = sum(merge(operation, bypass, a, b) << (32 * i) for i, (a, b) in enumerate(pairs))
            out.write(f"{operation:x} {bypass:x} {a_beat:064x} {b_beat:064x} {result:064x}\n")


if __name__ == "__main__":
    main()
