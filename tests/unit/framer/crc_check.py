#!/usr/bin/env python3
"""Make CRC vectors, or compare the testbench results against zlib and the CRC-16 reference."""

import random
import sys

from framer_lib import crc16, crc32


def make(path, seed):
    rng = random.Random(seed)
    cases = []
    for length in range(4, 513, 4):
        for _ in range(4):
            cases.append(("P", bytes(rng.randrange(256) for _ in range(length))))
    for _ in range(500):
        cases.append(("D", bytes(rng.randrange(256) for _ in range(4))))
    cases.append(("D", bytes([0, 0, 0, 0])))
    cases.append(("D", bytes([0xFF] * 4)))
    with open(path, "w") as f:
        for tag, data in cases:
            f.write(f"{tag} {len(data)}\n")
            for i in range(0, len(data), 8):
                f.write(f"{int.from_bytes(data[i:i + 8].ljust(8, bytes(1)), 'little'):016x}\n")
    return cases


def main():
    mode, vectors, results = sys.argv[1], sys.argv[2], sys.argv[3]
    cases = make(vectors, 7)
    if mode == "make":
        return 0
    # The reference must match the published check values first
    assert crc32(b"123456789") == 0xCBF43926
    assert crc16(b"123456789") == 0x906E
    got = open(results).read().split("\n")
    got = [line.split() for line in got if line.strip()]
    if len(got) != len(cases):
        print(f"FAIL {len(got)} results for {len(cases)} vectors")
        return 1
    bad32 = bad16 = 0
    lengths = set()
    for (tag, data), (rtag, value) in zip(cases, got):
        if tag == "P":
            lengths.add(len(data))
            if int(value, 16) != crc32(data):
                bad32 += 1
                if bad32 < 5:
                    print(f"  crc32 mismatch, {len(data)} bytes: {value} != {crc32(data):08x}")
        elif int(value, 16) != crc16(data):
            bad16 += 1
            if bad16 < 5:
                print(f"  crc16 mismatch {data.hex()}: {value} != {crc16(data):04x}")
    n32 = sum(1 for t, _ in cases if t == "P")
    print(f"crc32: {n32 - bad32}/{n32} vectors match zlib over {len(lengths)} lengths 4..512")
    print(f"crc16: {len(cases) - n32 - bad16}/{len(cases) - n32} vectors match CRC-16/X-25")
    print("match crc32" if bad32 == 0 else "mismatch crc32")
    print("match crc16" if bad16 == 0 else "mismatch crc16")
    return 0


if __name__ == "__main__":
    sys.exit(main())
