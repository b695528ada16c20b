import argparse
import pathlib
import sys

import numpy as np

import sucrose_cxe_model as model

CASE_MAGIC = 0xCA5E0001
CHECK_OP_ID = 0x5A

# name: (rank, rounds, operation, chunks, data, seed)
CASES = {
    "workload": (0x9C3, 4, model.FP32_SUM, 16, "normal", 1),
    "latency": (0x2B6, 4, model.FP32_SUM, 3, "normal", 2),
    "k2_fsum": (0x11D, 2, model.FP32_SUM, 8, "normal", 3),
    "k2_isum": (0x6E2, 2, model.INT32_SUM, 8, "integer", 4),
    "k3_fsum": (0x35A, 3, model.FP32_SUM, 8, "normal", 5),
    "k1_fsum": (0x7F0, 1, model.FP32_SUM, 8, "normal", 6),
    "k1_isum": (0x7F0, 1, model.INT32_SUM, 8, "integer", 7),
    "k2_chain": (0x7F0, 2, model.FP32_SUM, 16, "normal", 8),
    "k1_long": (0x0A1, 1, model.FP32_SUM, 16, "normal", 9),
    "k0_special": (0x123, 0, model.FP32_SUM, 4, "special", 10),
    "k12_fsum": (0xA5C, 12, model.FP32_SUM, 2, "normal", 11),
    "ops_fsum": (0x3C5, 2, model.FP32_SUM, 2, "special", 12),
    "ops_isum": (0x3C5, 2, model.INT32_SUM, 2, "integer", 13),
    "ops_fmax": (0x3C5, 2, model.FP32_MAX, 2, "special", 14),
    "ops_fmin": (0x3C5, 2, model.FP32_MIN, 2, "special", 15),
    "ops_flarge": (0x0E6, 1, model.FP32_SUM, 2, "large", 19),
    "window": (0x4D8, 2, model.FP32_SUM, 12, "normal", 16),
    "small": (0x2E9, 2, model.FP32_SUM, 4, "normal", 17),
    "window_k3": (0x1B7, 3, model.FP32_SUM, 10, "normal", 18),
    "k2_rows": (0x2E9, 2, model.FP32_SUM, 17, "normal", 20),
}

SPECIAL_VALUES = [
    0x00000000, 0x80000000,                      # signed zeros
    0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF, 0x00400000,   # subnormals
    0x00800000, 0x80800000, 0x00C00000, 0x80C00000,               # smallest normals
    0x7F800000, 0xFF800000,                      # infinities
    0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FA5A5A5, 0xFFFFFFFF,   # NaNs
    0x7F7FFFFF, 0xFF7FFFFF, 0x73000000,          # largest and half its ulp
    0x3F800000, 0xBF800000, 0x33800000, 0x34400000, 0x3F800001,   # ties near 1
]


def random_vectors(rng, ranks, chunks, data):
    shape = (ranks, chunks, model.ELEMENTS_PER_CHUNK)
    if data == "integer":
        return rng.integers(0, 1 << 32, shape, dtype=np.uint64).astype(np.uint32)
    sign = rng.integers(0, 2, shape, dtype=np.uint64).astype(np.uint32) << 31
    mantissa = rng.integers(0, 1 << 23, shape, dtype=np.uint64).astype(np.uint32)
    if data == "normal":
        exponent = rng.integers(110, 141, shape, dtype=np.uint64).astype(np.uint32)
        vectors = sign | (exponent << 23) | mantissa
        zero = rng.random(shape) < 0.01
        return np.where(zero, sign, vectors).astype(np.uint32)
    if data == "large":
        # Exponents 252 to 254 overflow to infinity in about a third of the sums.
        exponent = rng.integers(252, 255, shape, dtype=np.uint64).astype(np.uint32)
        return (sign | (exponent << 23) | mantissa).astype(np.uint32)
    exponent = rng.integers(1, 255, shape, dtype=np.uint64).astype(np.uint32)
    vectors = sign | (exponent << 23) | mantissa
    pick = rng.integers(0, len(SPECIAL_VALUES), shape)
    special = np.array(SPECIAL_VALUES, dtype=np.uint32)[pick]
    return np.where(rng.random(shape) < 0.4, special, vectors).astype(np.uint32)


def case_beats(rank, rounds, operation, chunks, data, seed):
    """Beat 0 holds the parameters, and then for every chunk c come 2K + 1 vectors of 64 beats.

    slot 0           P_0, the host's input and the round-0 frame
    slot 1 + k       P'_k, the partner's round-k frame (k below K)
    slot K + k       P_k, this rank's round-k frame (k from 1 to K), where P_K is the
                     host result; at K = 0 the result is slot 0

    Parameter beat: [11:0] rank, [15:12] K, [17:16] operation, [47:32] chunks, [95:64] the
    CRC-32 of a data frame (operation id 0x5A, round 0, chunk 0, from rank to rank XOR 1)
    carrying chunk 0's P_0, and [255:224] 0xCA5E0001.
    """
    rng = np.random.default_rng(seed)
    ranks = 1 << rounds
    vectors = random_vectors(rng, ranks, chunks, data)
    expected = model.operation_expectations(vectors, rounds, operation, rank)
    local = vectors[rank & (ranks - 1)]

    check_frame = model.data_frame(CHECK_OP_ID, 0, operation, 0, rank, rank ^ 1,
                                   model.vector_to_beats(local[0]))
    parameters = (rank | (rounds << 12) | (operation << 16) | (chunks << 32)
                  | (check_frame[-1] << 64) | (CASE_MAGIC << 224))
    beats = [parameters]
    for chunk in range(chunks):
        slots = [local[chunk]]
        slots += [expected["received"][k][chunk] for k in range(rounds)]
        slots += [expected["sent"][k][chunk] for k in range(1, rounds)]
        if rounds:
            slots.append(expected["result"][chunk])
        for vector in slots:
            beats.extend(model.vector_to_beats(vector))
    return beats


def write_case(directory, name):
    rank, rounds, operation, chunks, data, seed = CASES[name]
    beats = case_beats(rank, rounds, operation, chunks, data, seed)
    lines = [
        "// Generated by model/gen_cases.py from the reference model. Do not edit.",
        f"// rank 0x{rank:03X}, K = {rounds}, operation {operation}, {chunks} chunks, {data} data",
    ]
    lines += [f"{beat:064x}" for beat in beats]
    path = directory / f"{name}.hex"
    path.write_text("\n".join(lines) + "\n")
    return path, len(beats)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--out", default=pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases",
                        type=pathlib.Path)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    for name in arguments.names or CASES:
        path, count = write_case(arguments.out, name)
        print(f"{path}: {count} beats")
    return 0


if __name__ == "__main__":
    sys.exit(main())
