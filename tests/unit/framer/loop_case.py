#!/usr/bin/env python3
"""Check the receive-to-transmit loop: the transmitted units against the units received.

    loop_case.py check DIR
"""

import json
import os
import sys

from framer_lib import beats_to_wire, crc16, parse_columns, SDP, STP
from tx_case import match_exact, match_markers

DUE_WINDOW = 8


def check(directory):
    with open(os.path.join(directory, "expect.json")) as f:
        expect = json.load(f)
    want_all = beats_to_wire(expect["beats"])
    columns, stp_in, stp_out, sdp_in, sdp_out, taps = [], [], [], [], [], []
    done = None
    with open(os.path.join(directory, "out.txt")) as f:
        for line in f:
            part = line.split()
            if part[0] == "C":
                word = int(part[2], 16)
                col = [((word >> (9 * i + 8)) & 1, (word >> (9 * i)) & 0xFF) for i in range(8)]
                columns.append(col)
                if col[0] == (1, STP):
                    stp_out.append(int(part[1]))
                if col[0] == (1, SDP):
                    sdp_out.append(int(part[1]))
            elif part[0] == "S":
                stp_in.append(int(part[1]))
            elif part[0] == "P":
                sdp_in.append(int(part[1]))
            elif part[0] == "A":
                taps.append([int(part[2]), int(part[3], 16), int(part[4])])
            elif part[0] == "D":
                done = (int(part[1]), int(part[2]))
            elif part[0] not in ("B", "R", "E", "F"):
                raise ValueError(f"unparsed testbench line: {line.strip()}")
    problems = []
    if done is None:
        problems.append("the run did not finish")
    try:
        out = parse_columns(columns)
    except ValueError as err:
        problems.append(f"column parse: {err}")
        out = []
    want = [u for u in want_all if u["kind"] != "marker"]
    got = [u for u in out if u["kind"] != "skip"]
    ok, why = match_exact(want, got)
    if not ok:
        problems.append(why)
    ok, why = match_markers(want_all, out)
    if not ok:
        problems.append(why)
    counts = [u["nskp"] for u in out if u["kind"] == "skip"]
    if any(c < 1 or c > 5 for c in counts) or any(a == 1 == b for a, b in zip(counts, counts[1:])):
        problems.append(f"skip set counts {counts[:20]}")
    coms = [u["col"] for u in out if u["kind"] == "skip"]
    widest = max((b - a for a, b in zip(coms, coms[1:])), default=0)
    if widest > 1538 + DUE_WINDOW:
        problems.append(f"skip sets {widest} symbol times apart")
    sent = []
    for u in got:
        b = bytes(u["bytes"])
        if u["kind"] == "dllp" and b[0] in (0x00, 0x10):
            ok_crc = int(u["end"] == "END" and crc16(b[:4]).to_bytes(2, "little") == b[4:6])
            sent.append([int(b[0] == 0x10), ((b[1] & 0x0F) << 8) | b[2], ok_crc])
    if taps != sent:
        problems.append(f"ACK tap {len(taps)} entries against {len(sent)} sent")
    latency = ""
    if len(stp_in) == len(stp_out) and stp_in:
        delays = [(b - a) / 1000 for a, b in zip(stp_in, stp_out)]
        latency = f", STP in to out {min(delays):.1f}..{max(delays):.1f} ns"
    if len(sdp_in) == len(sdp_out) and sdp_in:
        delays = [(b - a) / 1000 for a, b in zip(sdp_in, sdp_out)]
        latency += f", SDP in to out {min(delays):.1f}..{max(delays):.1f} ns"
    print(f"  {len(got)} units looped, {len(counts)} skip sets, widest spacing {widest}, "
          f"peak queue {done[1] if done else '?'} beats{latency}")
    for p in problems:
        print(f"  {p}")
    return not problems


if __name__ == "__main__":
    sys.exit(0 if check(sys.argv[2]) else 1)
