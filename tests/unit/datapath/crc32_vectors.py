#!/usr/bin/env python3
import argparse
import random
import zlib


def main():
    parser = argparse.ArgumentParser(description="Write CRC-32 test frames with their zlib CRC.")
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--frames", type=int, default=3000)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    with open(args.output, "w") as out:
        for _ in range(args.frames):
            grant = rng.random() < 0.3
            count = 1 if grant else rng.choice([1, 2, 3, 65, rng.randint(1, 70)])
            beats = [rng.getrandbits(256) for _ in range(count)]
            if grant:
                data = (beats[0] & ((1 << 224) - 1)).to_bytes(32, "little")
            else:
                data = b"".join(beat.to_bytes(32, "little") for beat in beats)
            out.write(f"{int(grant)} {count} {zlib.crc32(data):08x}\n")
            for beat in beats:
                out.write(f"{beat:064x}\n")


if __name__ == "__main__":
    main()
