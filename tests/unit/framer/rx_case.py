#!/usr/bin/env python3
"""Generate a receive framer case (columns, skew, link schedule, expected beats and events),
or check the testbench output against it.

    rx_case.py make  DIR SEED [--skew N] [--errors]
    rx_case.py check DIR
"""

import json
import os
import random
import sys

from framer_lib import (COM, EDB, END, IDL, SKP, STP, KIND_DLLP, KIND_MARKER, KIND_PKT,
                        EV_ABORTED, EV_CODE_ERROR, EV_CRC_ERROR, EV_DLLP_CRC_ERROR,
                        EV_DESKEW_LOST, EV_ELASTIC_OVERRUN, EV_FRAMING_ERROR, WHY_EDB, WHY_LENGTH, WHY_LINK,
                        WHY_NO_END, WHY_UNEXPECTED, WHY_CONTROL, WHY_DLLP, beat_word, column_word, crc16, ctl, dat,
                        dllp_beat, dllp_bytes, idle_column, marker_beat, packet_beats,
                        packet_bytes, skip_columns, unit_symbols, beat_fields, split_units)

LEAD_IDLE = 4

ERROR_KINDS = ["crc", "body_code", "edb", "len_short", "len_long", "len_field", "end_code",
               "stp_code", "stp_control", "dllp_crc", "dllp_code", "dllp_edb", "dllp_no_end",
               "idle_code", "skp_code"]


class Case:
    def __init__(self, seed, max_skew, errors, drops, lead):
        self.rng = random.Random(seed)
        self.skew = [self.rng.randrange(max_skew + 1) for _ in range(8)]
        self.lead = lead
        self.columns = [idle_column() for _ in range(LEAD_IDLE)]
        self.expect = []
        self.events = []
        self.links = []
        self.windows = []
        self.quiet_until = 0
        self.errors = errors
        self.drops = drops
        self.seq = self.rng.randrange(4096)
        self.error_count = {}
        self.units = []
        self.skips = []

    def here(self):
        return len(self.columns) - LEAD_IDLE

    def lost(self, start):
        return any(low <= start < high for low, high in self.windows)

    def pick_error(self, choices):
        if not self.errors or self.here() < self.quiet_until or self.rng.random() > 0.25:
            return None
        choice = self.rng.choice(choices)
        self.error_count[choice] = self.error_count.get(choice, 0) + 1
        return choice

    def after_error(self):
        self.quiet_until = self.here() + 12

    def add(self, cols, beats, events):
        start = self.here()
        self.columns.extend(cols)
        if self.lost(start):
            # The receiver hunts for a start until after this unit, keep errors away
            self.quiet_until = max(self.quiet_until, self.here() + 12)
        else:
            self.expect.extend(beats)
            self.events.extend(events)
            self.units.append([start, start + len(cols) - 1, len(beats), len(events)])
        return start

    # units
    def packet(self, length, allow_drop=True):
        self.seq = (self.seq + 1) % 4096
        seq = self.seq
        err = self.pick_error(["crc", "body_code", "edb", "len_short", "len_long", "len_field",
                               "end_code", "stp_code", "stp_control"])
        field = None
        if err == "len_short" and 16 <= length < 512:
            field = self.rng.randrange(length // 4 + 1, 129)
        elif err == "len_long" and length >= 16:
            field = self.rng.randrange(3, length // 4)
        elif err == "len_field":
            field = self.rng.choice([0, 1, 2, 129, 200, 255])
        elif err in ("len_short", "len_long"):
            err = "crc"
        data = bytearray(packet_bytes(self.rng, seq, length, field))
        syms = [ctl(STP)] + [dat(b) for b in data] + [ctl(END)]
        events = []
        if err == "crc":
            data[-1 - self.rng.randrange(4)] ^= 1 << self.rng.randrange(8)
            syms = [ctl(STP)] + [dat(b) for b in data] + [ctl(END)]
        if err == "edb":
            syms[-1] = ctl(EDB)
        codeerr = 0
        mask = 0
        if err == "body_code":
            # Keep clear of the length byte, whose corruption is a framing case of its own
            pos = self.rng.choice([i for i in range(length) if i != 2])
            data[pos] = self.rng.randrange(256)
            syms[pos + 1] = (1, 0, data[pos])
            codeerr = 1
            mask = 1 << ((pos + 1) % 8)
            # Events carry the sequence number as received
            seq = ((data[0] & 0x0F) << 8) | data[1]
        if err == "end_code":
            syms[-1] = (1, 0, self.rng.randrange(256))
            mask = 1 << ((length + 1) % 8)
        if err == "stp_code":
            syms[0] = (1, 0, self.rng.randrange(256))
        if err == "stp_control":
            stop = self.rng.randrange(1, 8)
            syms[stop] = ctl(self.rng.choice([IDL, END, STP, SKP]))
        while len(syms) % 8:
            syms.append(ctl(IDL))
        cols = [syms[i:i + 8] for i in range(0, len(syms), 8)]

        if err is None or err in ("crc", "body_code"):
            beats, crcbad, syndrome = packet_beats(bytes(data), codeerr=codeerr)
            if codeerr:
                events.append((EV_CODE_ERROR, seq, (KIND_PKT << 8) | mask))
            if crcbad:
                events.append((EV_CRC_ERROR, seq, int.from_bytes(syndrome, "little")))
        elif err == "edb":
            beats, _, _ = packet_beats(bytes(data), abort=1, syndrome=False)
            events.append((EV_ABORTED, seq, WHY_EDB << 28, "why"))
        elif err in ("len_short", "len_long", "len_field"):
            if err == "len_long":
                kept = field * 4
                why = WHY_NO_END
            else:
                kept = length
                why = WHY_LENGTH
            beats, _, _ = packet_beats(bytes(data[:kept]), abort=1, syndrome=False)
            events.append((EV_FRAMING_ERROR, seq, why << 28, "why"))
        elif err == "end_code":
            beats, _, _ = packet_beats(bytes(data), codeerr=1, abort=1, syndrome=False)
            events.append((EV_FRAMING_ERROR, seq, WHY_NO_END << 28, "why"))
            events.append((EV_CODE_ERROR, seq, (KIND_PKT << 8) | mask))
        elif err == "stp_code":
            beats = []
            events.append((EV_FRAMING_ERROR, 0, WHY_UNEXPECTED << 28, "why"))
            events.append((EV_CODE_ERROR, 0, (3 << 8) | 1))
        elif err == "stp_control":
            # The unit ends at once with the bytes ahead of the control symbol
            kept = bytes(data[:stop - 1])
            beats = [beat_word(int.from_bytes(kept.ljust(8, b"\0"), "little"), start=1, last=1,
                               kind=KIND_PKT, half=int(stop - 1 <= 4), abort=1)]
            lane = [syms[1][2], syms[2][2]]
            events.append((EV_FRAMING_ERROR, ((lane[0] & 0x0F) << 8) | lane[1], WHY_CONTROL << 28, "why"))
        start = self.add(cols, beats, events)
        if err is not None:
            self.after_error()

        # Drop the link inside this packet and raise it again a little later
        if (err is None and allow_drop and self.drops and start >= self.quiet_until
                and len(cols) >= 3 and not self.lost(start) and self.rng.random() < 0.08):
            drop = start + self.rng.randrange(1, len(cols))
            rise = drop + self.rng.randrange(3, 40)
            self.links += [drop, rise]
            self.drops -= 1
            kept = drop - start - 1
            new_beats = []
            for m in range(kept):
                new_beats.append(beat_word(int.from_bytes(bytes(data[8 * m:8 * m + 8]), "little"),
                                           start=int(m == 0), kind=KIND_PKT))
            tail = bytes(data[8 * kept:8 * kept + 7])
            new_beats.append(beat_word(int.from_bytes(tail.ljust(8, b"\0"), "little"),
                                       start=int(kept == 0), last=1, kind=KIND_PKT, abort=1))
            del self.expect[len(self.expect) - len(beats):]
            del self.events[len(self.events) - len(events):]
            self.expect.extend(new_beats)
            self.events.append((EV_ABORTED, seq, WHY_LINK << 28, "why"))
            self.units[-1][2:] = [len(new_beats), 1]
            self.windows.append((drop, rise))
            # The receiver hunts through whatever is left of this packet after the rise
            self.quiet_until = max(rise, start + len(cols)) + 12

    def dllp(self):
        kind = self.rng.choice([0x00, 0x10, 0x20, 0x30, 0xA5])
        seq = self.rng.randrange(4096)
        data = bytearray(dllp_bytes(kind, seq))
        err = self.pick_error(["dllp_crc", "dllp_code", "dllp_edb", "dllp_no_end"])
        end = END
        codeerr = 0
        events = []
        syms = [ctl(0x5C)] + [dat(b) for b in data] + [ctl(END)]
        if err == "dllp_crc":
            data[4 + self.rng.randrange(2)] ^= 1 << self.rng.randrange(8)
            syms = [ctl(0x5C)] + [dat(b) for b in data] + [ctl(END)]
        if err == "dllp_code":
            pos = self.rng.randrange(6)
            data[pos] = self.rng.randrange(256)
            syms[pos + 1] = (1, 0, data[pos])
            codeerr = 1
            events.append((EV_CODE_ERROR, seq if pos not in (1, 2) else None, (KIND_DLLP << 8) | (1 << (pos + 1))))
        if err == "dllp_edb":
            syms[-1] = ctl(EDB)
            end = EDB
        if err == "dllp_no_end":
            syms[-1] = dat(self.rng.randrange(256))
            beat, _, _ = dllp_beat(bytes(data), abort=1)
            events.append((EV_FRAMING_ERROR, seq, WHY_DLLP << 28, "why"))
        elif end == EDB:
            beat, crcbad, syndrome = dllp_beat(bytes(data), abort=1)
            events.append((EV_ABORTED, seq, WHY_EDB << 28, "why"))
        else:
            beat, crcbad, syndrome = dllp_beat(bytes(data), codeerr=codeerr)
            rx_seq = ((data[1] & 0x0F) << 8) | data[2]
            if codeerr:
                events[-1] = (EV_CODE_ERROR, rx_seq, events[-1][2])
            if crcbad:
                events.append((EV_DLLP_CRC_ERROR, rx_seq,
                               (data[0] << 24) | int.from_bytes(syndrome, "little")))
        self.add([syms], [beat], events)
        if err is not None:
            self.after_error()

    def skip(self, count):
        cols = skip_columns(count)
        err = self.pick_error(["skp_code"]) if count >= 1 else None
        events = []
        codeerr = 0
        if err == "skp_code":
            lane = self.rng.randrange(8)
            row = 1 + self.rng.randrange(count)
            cols[row] = list(cols[row])
            cols[row][lane] = (1, 0, self.rng.randrange(256))
            codeerr = 1
            events.append((EV_CODE_ERROR, 0, (KIND_MARKER << 8) | (1 << lane)))
        self.skips.append(self.here())
        self.add(cols, [marker_beat(count, codeerr)], events)
        if err is not None:
            self.after_error()

    def idle(self, count):
        for _ in range(count):
            col = idle_column()
            events = []
            err = self.pick_error(["idle_code"])
            if err:
                lane = self.rng.randrange(8)
                col[lane] = (1, 1, self.rng.randrange(256))
                events.append((EV_CODE_ERROR, 0, (3 << 8) | (1 << lane)))
                self.after_error()
            self.add([col], [], events)

    def build(self, rounds):
        self.skips.append(self.here())
        self.add(skip_columns(3), [marker_beat(3)], [])
        self.idle(self.lead)
        lengths = []
        for _ in range(rounds):
            batch = list(range(12, 513, 4))
            self.rng.shuffle(batch)
            lengths += batch
        while lengths:
            choice = self.rng.random()
            if choice < 0.5:
                self.packet(lengths.pop())
            elif choice < 0.75:
                for _ in range(self.rng.choice([1, 1, 2, 3])):
                    self.dllp()
            elif choice < 0.85:
                self.skip(self.rng.choice([1, 2, 3, 3, 4, 5, 6, 7]))
            else:
                self.idle(self.rng.randrange(1, 4))
        self.idle(40)


def make(directory, seed, max_skew, errors, drops, rounds, lead):
    case = Case(seed, max_skew, errors, drops, lead)
    case.build(rounds)
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "cols.txt"), "w") as f:
        f.write(" ".join(str(s) for s in case.skew) + "\n")
        for col in case.columns:
            f.write(f"{column_word(col):020x}\n")
    with open(os.path.join(directory, "links.txt"), "w") as f:
        f.write("\n".join(str(x) for x in case.links) + "\n")
    with open(os.path.join(directory, "expect.json"), "w") as f:
        json.dump({"beats": case.expect, "events": case.events, "errors": case.error_count,
                   "columns": len(case.columns), "links": case.links, "units": case.units,
                   "skips": case.skips, "lead": LEAD_IDLE}, f)
    return case


def slip_window(expect, slip):
    """Beats and events outside the columns a lane slip disturbs, as prefix and suffix."""
    slip -= expect["lead"]
    later = [c for c in expect["skips"] if c >= slip]
    resume = later[1] if len(later) > 1 else None
    beat_at = event_at = 0
    prefix_beats = prefix_events = None
    suffix_beat = suffix_event = None
    for start, end, nbeats, nevents in expect["units"]:
        if end >= slip and prefix_beats is None:
            prefix_beats, prefix_events = beat_at, event_at
        if resume is not None and start >= resume and suffix_beat is None:
            suffix_beat, suffix_event = beat_at, event_at
        beat_at += nbeats
        event_at += nevents
    beats = expect["beats"]
    events = expect["events"]
    return (beats[:prefix_beats], beats[suffix_beat:], events[:prefix_events] + events[suffix_event:])


def check(directory, overflow=False, slip=None):
    with open(os.path.join(directory, "expect.json")) as f:
        expect = json.load(f)
    beats, events = [], []
    with open(os.path.join(directory, "out.txt")) as f:
        for line in f:
            part = line.split()
            if part[0] == "B":
                beats.append(int(part[2], 16))
            elif part[0] == "E":
                events.append((int(part[2], 16), int(part[3], 16), int(part[4], 16)))
            elif part[0] not in ("R", "D"):
                raise ValueError(f"unparsed testbench line: {line.strip()}")
    ok = True
    want = expect["beats"]
    if slip is not None:
        head, tail, kept = slip_window(expect, slip)
        lost = [e for e in events if e[0] == EV_DESKEW_LOST]
        print(f"  lane slip at column {slip}: {len(head)} beats before, {len(tail)} after resync, "
              f"{len(lost)} deskew-lost events")
        if not lost:
            print("  no deskew-lost event")
            ok = False
        if beats[:len(head)] != head or beats[len(beats) - len(tail):] != tail or len(beats) < len(head) + len(tail):
            print("  beats outside the disturbed columns differ")
            ok = False
        want_keys = [key_of(e[:3], len(e) > 3) for e in kept]
        got_keys = [key_of(e, e[0] in (EV_ABORTED, EV_FRAMING_ERROR)) for e in events]
        missing = [k for k in want_keys if not any(g[0] == k[0] and g[2] == k[2] and (k[1] == -1 or g[1] == k[1]) for g in got_keys)]
        if missing:
            print(f"  missing events {missing[:4]}")
            ok = False
        units, partial = split_units(beats)
        print(f"  {len(units)} units, {len(beats)} beats, {len(events)} events")
        return ok and not partial
    if beats != want:
        ok = False
        for i, (a, b) in enumerate(zip(beats, want)):
            if a != b:
                print(f"  beat {i}: got {a:018x} want {b:018x}")
                print(f"    got  {beat_fields(a)}")
                print(f"    want {beat_fields(b)}")
                break
        else:
            print(f"  {len(beats)} beats, expected {len(want)}")
    # Events: exact match except that abort and framing reasons are compared by nibble only
    want_events = [tuple(e) for e in expect["events"]]
    if overflow:
        want_events.append((EV_ELASTIC_OVERRUN, 0, 0))
    got_keys = sorted(key_of(e, e[0] in (EV_ABORTED, EV_FRAMING_ERROR)) for e in events)
    want_keys = sorted(key_of(e[:3], len(e) > 3) for e in want_events)
    if not seq_free_equal(got_keys, want_keys):
        ok = False
        missing = [k for k in want_keys if k not in got_keys]
        extra = [k for k in got_keys if k not in want_keys]
        print(f"  events: {len(events)} seen, {len(want_events)} expected")
        print(f"  missing {missing[:6]}")
        print(f"  extra   {extra[:6]}")
    units, partial = split_units(beats)
    print(f"  {len(units)} units, {len(beats)} beats, {len(events)} events, "
          f"errors injected {expect['errors']}, link toggles at {expect['links']}")
    return ok and not partial


def key_of(event, reason_only):
    code, seq, info = event
    return (code, -1 if seq is None else seq, (info >> 28) if reason_only else info)


def seq_free_equal(got, want):
    """Equal as multisets; an expected seq of -1 matches any seq."""
    pool = list(got)
    for item in want:
        match = None
        for candidate in pool:
            if candidate[0] == item[0] and candidate[2] == item[2] and (item[1] == -1 or candidate[1] == item[1]):
                match = candidate
                break
        if match is None:
            return False
        pool.remove(match)
    return not pool


if __name__ == "__main__":
    if sys.argv[1] == "make":
        args = sys.argv[2:]
        directory, seed = args[0], int(args[1])
        opts = dict(a.split("=") for a in args[2:])
        make(directory, seed, int(opts.get("skew", 7)), opts.get("errors", "1") == "1",
             int(opts.get("drops", 2)), int(opts.get("rounds", 1)), int(opts.get("lead", 0)))
    else:
        opts = dict(a.split("=") for a in sys.argv[3:])
        sys.exit(0 if check(sys.argv[2], "overflow" in opts,
                            int(opts["slip"]) if "slip" in opts else None) else 1)
