#!/usr/bin/env python3
"""Transmit framer cases: write a command script of beats, then parse the transmitted
columns back into units and check them.

    tx_case.py make  DIR SCENARIO SEED
    tx_case.py check DIR
"""

import json
import os
import random
import sys

from framer_lib import (KIND_DLLP, KIND_MARKER, KIND_PKT, EV_ONE_SKP, EV_TX_UNDERRUN,
                        beat_word, crc16, crc32, dllp_beat, dllp_bytes, marker_beat,
                        packet_beats, packet_bytes, parse_columns)

DUE_WINDOW = 8


class Script:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.lines = []
        self.units = []      # expected wire units, in order, with their phase
        self.phase = 0
        self.seq = self.rng.randrange(4096)
        self.markers = 0
        self.interval = 1538

    def gap(self, cycles):
        if cycles:
            self.lines.append(f"G {cycles}")

    def send(self, words, pace):
        for i, word in enumerate(words):
            self.lines.append(f"B {word:018x}")
            if pace and i % 2:
                self.gap(1)

    def packet(self, length=None, pace=False, kind="good", cut_after=None, during=()):
        self.seq = (self.seq + 1) % 4096
        length = length or 4 * self.rng.randrange(3, 129)
        wire = bytearray(packet_bytes(self.rng, self.seq, length))
        if kind == "bad":
            wire[-1 - self.rng.randrange(4)] ^= 1 << self.rng.randrange(8)
        words, _, _ = packet_beats(bytes(wire), abort=int(kind == "abort"), syndrome=(kind != "abort"))
        expect = bytes(wire)
        if kind == "header":
            # A rule changes the sequence number and leaves the syndrome alone
            new_seq = self.rng.randrange(4096)
            first = words[0] & ~0xFFFF | ((new_seq >> 8) & 0x0F) | ((new_seq & 0xFF) << 8)
            words[0] = first
            body = bytearray(wire[:-4])
            body[0] = (new_seq >> 8) & 0x0F
            body[1] = new_seq & 0xFF
            expect = bytes(body) + crc32(body).to_bytes(4, "little")
        if kind == "corrupt":
            # A rule XORs a pattern into the syndrome field
            pattern = self.rng.randrange(1, 1 << 32)
            last = words[-1]
            if length % 8:
                last ^= pattern
            else:
                last ^= pattern << 32
            words[-1] = last
            crc = int.from_bytes(wire[-4:], "little") ^ pattern
            expect = bytes(wire[:-4]) + crc.to_bytes(4, "little")
        unit = {"kind": "pkt", "bytes": expect.hex(), "end": "EDB" if kind == "abort" else "END",
                "phase": self.phase, "class": kind}
        if kind == "abort" and length % 8:
            unit["bytes"] = expect.hex()
        if cut_after is not None:
            self.send(words[:cut_after], pace)
            self.lines.extend(during)
            self.gap(120)
            self.send(words[cut_after:], pace)
            unit["cut"] = True
        else:
            self.send(words, pace)
        self.units.append(unit)

    def dllp(self, abort=False, bad=False):
        kind = self.rng.choice([0x00, 0x10, 0x00, 0x10, 0x20, 0xA5])
        seq = self.rng.randrange(4096)
        wire = bytearray(dllp_bytes(kind, seq))
        if bad:
            wire[4] ^= 0x40
        word, crcbad, _ = dllp_beat(bytes(wire), abort=int(abort))
        self.send([word], False)
        self.units.append({"kind": "dllp", "bytes": bytes(wire).hex(), "end": "EDB" if abort else "END",
                           "phase": self.phase, "class": "dllp",
                           "tap": [int(kind == 0x10), seq, int(not abort and not bad)] if kind in (0, 0x10) else None})

    def marker(self, count):
        self.markers += 1
        self.send([marker_beat(count)], False)
        self.units.append({"kind": "marker", "nskp": count, "phase": self.phase})

    def mix(self, count, pace, kinds=("good",)):
        for _ in range(count):
            choice = self.rng.random()
            if choice < 0.55:
                self.packet(pace=pace, kind=self.rng.choice(kinds))
            elif choice < 0.85:
                self.dllp(abort=self.rng.random() < 0.05, bad=self.rng.random() < 0.1)
            else:
                self.marker(self.rng.choice([1, 2, 3, 3, 4, 5, 7]))


def build(scenario, seed):
    s = Script(seed)
    info = {"scenario": scenario, "exact": True}
    if scenario == "loop_full":
        s.mix(300, False, ("good", "good", "bad", "abort"))
        for length in range(12, 513, 4):
            s.packet(length, kind=s.rng.choice(["good", "bad", "abort"]))
    elif scenario == "loop_paced":
        s.mix(300, True, ("good", "good", "bad", "abort"))
    elif scenario == "syndrome":
        s.mix(200, True, ("good", "bad", "header", "corrupt"))
    elif scenario == "own_skips":
        s.interval = 200
        s.lines.append("I 200 2 4 12 24")
        for _ in range(120):
            s.packet(pace=True)
            s.dllp()
    elif scenario == "backlog":
        # Keep the queue full and forward markers that arrived with one SKP
        for _ in range(200):
            s.packet(length=4 * s.rng.randrange(60, 129))
            if s.rng.random() < 0.5:
                s.marker(1)
    elif scenario == "underrun":
        s.mix(20, True)
        s.packet(length=400, pace=True, cut_after=5)
        s.mix(20, True)
        info["underruns"] = 1
    elif scenario == "drain":
        s.mix(30, True)
        s.packet(length=512, pace=True)
        s.lines.append("D 1")
        s.phase = 1
        s.gap(200)
        s.mix(10, True)
        s.lines.append("Q 0")
        s.gap(100)
        s.lines.append("D 0")
        s.phase = 2
        s.gap(10)
        s.mix(30, True)
        s.lines.append("Q 0")
        s.gap(100)
        # Drain while the input stalls inside a packet
        s.phase = 3
        s.packet(length=300, pace=True, cut_after=10, during=["G 4", "D 1"])
        s.phase = 4
        s.lines.append("G 300")
        s.lines.append("D 0")
        s.gap(10)
        s.mix(10, True)
        info["exact"] = False
    elif scenario == "core_reset":
        s.mix(30, True)
        s.packet(length=512, pace=True)
        s.lines.insert(len(s.lines) - 30, "K 20")
        s.phase = 1
        s.gap(100)
        s.mix(30, True)
        info["exact"] = False
    elif scenario == "reset":
        s.mix(30, True)
        s.packet(length=512, pace=True)
        s.lines.insert(len(s.lines) - 30, "T 20")
        s.phase = 1
        s.gap(100)
        s.mix(30, True)
        info["exact"] = False
    else:
        raise ValueError(scenario)
    info["interval"] = s.interval
    info["markers"] = s.markers
    return s, info


def make(directory, scenario, seed):
    s, info = build(scenario, seed)
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "in.txt"), "w") as f:
        f.write("\n".join(s.lines) + "\n")
    with open(os.path.join(directory, "expect.json"), "w") as f:
        json.dump({"units": s.units, "info": info}, f)


def read_output(directory):
    columns, holds, taps, events, resets, drains, tx_cycles = [], [], [], [], [], [], []
    statics = []
    summary = None
    with open(os.path.join(directory, "out.txt")) as f:
        for line in f:
            part = line.split()
            if part[0] == "C":
                word = int(part[2], 16)
                columns.append([((word >> (9 * i + 8)) & 1, (word >> (9 * i)) & 0xFF) for i in range(8)])
                holds.append(int(part[3]))
                tx_cycles.append(int(part[1]))
            elif part[0] == "A":
                taps.append([int(part[2]), int(part[3], 16), int(part[4])])
            elif part[0] == "E":
                events.append((int(part[2], 16), int(part[3], 16), int(part[4], 16)))
            elif part[0] == "T":
                resets.append(int(part[2]))
            elif part[0] == "D":
                drains.append((int(part[1]), int(part[2])))
            elif part[0] == "Y":
                statics.append((int(part[1]), int(part[2])))
            elif part[0] == "X":
                summary = (int(part[1]), int(part[2]))
            elif part[0] not in ("W", "K"):
                raise ValueError(f"unparsed testbench line: {line.strip()}")
    return columns, holds, taps, events, resets, tx_cycles, summary, drains, statics


def segments(columns, holds, resets, tx_cycles):
    """Split the column stream at holds and transmit resets."""
    cuts = set()
    for cycle in resets:
        for i, c in enumerate(tx_cycles):
            if c > cycle + 1:
                cuts.add(i)
                break
    segs, current, start = [], [], 0
    for i, col in enumerate(columns):
        if holds[i] or i in cuts:
            if current:
                segs.append((start, current, i in cuts))
            current = []
            start = i + 1
            if holds[i]:
                continue
        current.append(col)
    if current:
        segs.append((start, current, False))
    return segs


def parse_segment(cols, allow_cut):
    """Parse a segment; a packet cut short at the end of a segment is returned as 'cut'."""
    try:
        return parse_columns(cols), None
    except ValueError as err:
        if not allow_cut:
            return None, str(err)
        # Drop the columns of the unit that was cut and parse the rest
        for end in range(len(cols) - 1, 0, -1):
            try:
                return parse_columns(cols[:end]), None
            except ValueError:
                continue
        return [], None


def check(directory):
    with open(os.path.join(directory, "expect.json")) as f:
        expect = json.load(f)
    info = expect["info"]
    columns, holds, taps, events, resets, tx_cycles, summary, drains, statics = read_output(directory)
    problems = []
    if summary is None:
        problems.append("no summary line, the run did not finish")
    elif summary[1]:
        problems.append(f"core side ready or not static during transmit reset ({summary[1]} cycles)")

    segs = segments(columns, holds, resets, tx_cycles)
    out = []
    com_cols = []
    for start, cols, by_reset in segs:
        units, err = parse_segment(cols, allow_cut=by_reset)
        if err:
            problems.append(f"column parse: {err}")
            units = []
        for u in units:
            u["col"] += start
            u["segment"] = start
        out += units
        com_cols.append([u["col"] for u in units if u["kind"] == "skip"])

    # Skip sets: one to five SKPs, never two ones in a row, spacing within the interval
    counts = [u["nskp"] for u in out if u["kind"] == "skip"]
    if any(c < 1 or c > 5 for c in counts):
        problems.append(f"skip set with {sorted(set(counts))} SKPs")
    for a, b in zip(counts, counts[1:]):
        if a == 1 and b == 1:
            problems.append("two successive skip sets with one SKP")
            break
    limit = info["interval"] + (DUE_WINDOW if info["markers"] else 0)
    worst = 0
    for coms in com_cols:
        for a, b in zip(coms, coms[1:]):
            worst = max(worst, b - a)
    if worst > limit:
        problems.append(f"skip sets {worst} symbol times apart, limit {limit}")

    # Units other than skip sets must match, markers must each leave a skip set in their gap
    want = [u for u in expect["units"] if u["kind"] != "marker"]
    got = [u for u in out if u["kind"] != "skip"]
    if info["exact"]:
        ok, why = match_exact(want, got)
        if not ok:
            problems.append(why)
        gaps_ok, why = match_markers(expect["units"], out)
        if not gaps_ok:
            problems.append(why)
    else:
        ok, why = match_lossy(info, want, got, out)
        if not ok:
            problems.append(why)

    # ACK tap: exactly the ACKs and NAKs that left, in order
    sent = []
    for u in got:
        if u["kind"] == "dllp" and u["bytes"][0] in (0x00, 0x10):
            b = u["bytes"]
            ok_crc = int(u["end"] == "END" and crc16(b[:4]).to_bytes(2, "little") == b[4:6])
            sent.append([int(b[0] == 0x10), ((b[1] & 0x0F) << 8) | b[2], ok_crc])
    if info["scenario"] in ("reset", "core_reset"):
        # A DLLP sent while either side is in reset, or just before, may go unreported
        if not is_subsequence(taps, sent) or len(sent) - len(taps) > 2:
            problems.append(f"ACK tap {len(taps)} entries against {len(sent)} sent")
    elif taps != sent:
        problems.append(f"ACK tap {len(taps)} entries against {len(sent)} ACK/NAK sent")

    # Static while held, and released after each drain
    level = 0
    for i, (cycle, value) in enumerate(drains):
        if value == 1:
            release = drains[i + 1][0] if i + 1 < len(drains) else None
            went = [c for c, v in statics if v == 1 and c > cycle and (release is None or c < release)]
            back = [c for c, v in statics if v == 0 and release is not None and c > release]
            if not went:
                problems.append(f"tx_static never rose after the drain at cycle {cycle}")
            if release is not None and not back:
                problems.append(f"tx_static stayed high after the release at cycle {release}")
    underruns = sum(1 for e in events if e[0] == EV_TX_UNDERRUN)
    one_skps = sum(1 for e in events if e[0] == EV_ONE_SKP)
    if underruns != info.get("underruns", 0):
        problems.append(f"{underruns} underrun events, expected {info.get('underruns', 0)}")
    if info["scenario"] == "backlog":
        if one_skps == 0:
            problems.append("no one-SKP event under a backlog")
        if counts.count(1) == 0:
            problems.append("no skip set with one SKP under a backlog")
    elif one_skps > sum(1 for u in expect["units"] if u["kind"] == "marker" and u["nskp"] == 1):
        problems.append(f"{one_skps} one-SKP events, more than markers with one SKP")

    print(f"  {len(columns)} columns, {len(got)} units, {len(counts)} skip sets "
          f"(SKPs {dict((c, counts.count(c)) for c in sorted(set(counts)))}), widest spacing {worst}, "
          f"{len(taps)} tap entries, {underruns} underruns, {one_skps} one-SKP events")
    for p in problems:
        print(f"  {p}")
    return not problems


def unit_key(u):
    if isinstance(u["bytes"], str):
        return (u["kind"], bytes.fromhex(u["bytes"]), u["end"])
    return (u["kind"], bytes(u["bytes"]), u["end"])


def match_exact(want, got):
    if len(want) != len(got):
        return False, f"{len(got)} units out, {len(want)} expected"
    for i, (w, g) in enumerate(zip(want, got)):
        if w.get("cut") and g["end"] == "EDB" and bytes.fromhex(w["bytes"]).startswith(bytes(g["bytes"])):
            continue
        if unit_key(w) != unit_key(g):
            return False, f"unit {i} differs: want {w['kind']} {w['end']} {w['bytes'][:32]}.. got {g['kind']} {g['end']} {bytes(g['bytes']).hex()[:32]}.."
    return True, ""


def match_markers(units, out):
    """Every gap between two units holds at least as many skip sets as markers were sent."""
    want_gaps, count = [], 0
    for u in units:
        if u["kind"] == "marker":
            count += 1
        else:
            want_gaps.append(count)
            count = 0
    want_gaps.append(count)
    got_gaps, count = [], 0
    for u in out:
        if u["kind"] == "skip":
            count += 1
        else:
            got_gaps.append(count)
            count = 0
    got_gaps.append(count)
    if len(got_gaps) != len(want_gaps):
        return False, "unit count differs"
    for i, (w, g) in enumerate(zip(want_gaps, got_gaps)):
        if g < w:
            return False, f"gap {i}: {g} skip sets for {w} markers"
    return True, ""


def match_lossy(info, want, got, out):
    """Drain and reset: a prefix of the first phase, then later phases whole."""
    phases = sorted(set(u["phase"] for u in want))
    index = 0
    for phase in phases:
        expected = [u for u in want if u["phase"] == phase]
        if info["scenario"] == "drain" and phase in (1,):
            continue
        if info["scenario"] == "drain" and phase in (0, 3):
            # Whatever had started before the drain leaves whole, the rest is dropped
            n = 0
            while n < len(expected) and index < len(got) and unit_key(expected[n]) == unit_key(got[index]):
                n += 1
                index += 1
            if phase == 3:
                # The packet whose input stalled is cut with EDB
                if not (index < len(got) and got[index]["end"] == "EDB"
                        and bytes.fromhex(expected[n]["bytes"]).startswith(bytes(got[index]["bytes"]))):
                    return False, "packet stalled during the drain was not cut with EDB"
                index += 1
            continue
        if info["scenario"] in ("reset", "core_reset") and phase == 0:
            n = 0
            while n < len(expected) and index < len(got) and unit_key(expected[n]) == unit_key(got[index]):
                n += 1
                index += 1
            # A packet on the wire when the queue was flushed ends with EDB
            if (n < len(expected) and index < len(got) and got[index]["end"] == "EDB"
                    and bytes.fromhex(expected[n]["bytes"]).startswith(bytes(got[index]["bytes"]))):
                index += 1
            continue
        ok, why = match_exact(expected, got[index:index + len(expected)])
        if not ok:
            return False, f"phase {phase}: {why}"
        index += len(expected)
    if index != len(got):
        return False, f"{len(got) - index} units left over"
    # The first units after each hold or reset are skip sets
    segs = {}
    for u in out:
        segs.setdefault(u["segment"], []).append(u)
    for start, units in sorted(segs.items())[1:]:
        kinds = [u["kind"] for u in units[:2]]
        if kinds != ["skip", "skip"] and units:
            return False, f"segment at column {start} starts with {kinds}"
    return True, ""


def is_subsequence(small, big):
    it = iter(big)
    return all(any(x == y for y in it) for x in small)


if __name__ == "__main__":
    if sys.argv[1] == "make":
        make(sys.argv[2], sys.argv[3], int(sys.argv[4]))
    else:
        sys.exit(0 if check(sys.argv[2]) else 1)
