#!/usr/bin/env python3
"""SHA-256 of each release's final DEF and GDS, and their comparison with a committed record. A
GDS stream carries the time at which each library and structure was written, so its digest is
taken with those date fields set to zero; every other byte counts."""
import argparse
import hashlib
import sys

DATED_RECORDS = (0x01, 0x05)  # BGNLIB, BGNSTR


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        while True:
            head = stream.read(4)
            if not head:
                break
            if len(head) < 4:
                raise ValueError(f"{path}: truncated record header")
            length = int.from_bytes(head[:2], "big")
            if length < 4:
                if length == 0:
                    digest.update(head + stream.read())
                    break
                raise ValueError(f"{path}: record of length {length}")
            body = stream.read(length - 4)
            if len(body) != length - 4:
                raise ValueError(f"{path}: truncated record")
            if head[2] in DATED_RECORDS:
                body = bytes(24) + body[24:]
            digest.update(head + body)
    return digest.hexdigest()


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--file", action="append", nargs=2, metavar=("RELEASE", "PATH"), required=True)
    parser.add_argument("--record", help="committed record to compare with")
    arguments = parser.parse_args()

    rows = []
    for release, path in arguments.file:
        try:
            value = gds_digest(path) if path.endswith(".gds") else file_digest(path)
        except (OSError, ValueError) as error:
            sys.exit(f"release_digests: {error}")
        rows.append((release, path, value))
    for release, path, value in rows:
        print(f"{release}\t{path}\t{value}")
    if not arguments.record:
        return
    recorded = {}
    for line in open(arguments.record):
        if line.startswith("#") or not line.strip():
            continue
        release, path, value = line.rstrip("\n").split("\t")
        recorded[(release, path)] = value
    differ = [(release, path) for release, path, value in rows if recorded.get((release, path)) != value]
    missing = [key for key in recorded if key not in {(release, path) for release, path, _ in rows}]
    for release, path in differ:
        print(f"release_digests: {release} {path} differs from {arguments.record}"
              + ("" if (release, path) in recorded else " (not recorded)"))
    for release, path in missing:
        print(f"release_digests: {release} {path} is recorded but was not given")
    if differ or missing:
        sys.exit(1)
    print(f"release_digests: all {len(rows)} files equal {arguments.record}")


if __name__ == "__main__":
    main()
