#!/usr/bin/env python3
# Reference model unit cases

import copy
import glob
import json
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tb", "refmodel"))

from link import make_packet, make_dllp, crc32, DLLP_ACK, DLLP_NAK  # noqa: E402
import checker as chk  # noqa: E402

US = 1_000_000
NS = 1_000
LATENCY = 450 * NS


def wire(t, port, direction, kind, data, end="END", nskp=0):
    return {"t": t, "type": "wire", "port": port, "dir": direction, "kind": kind,
            "bytes": data.hex(), "end": end, "code_err": False, "nskp": nskp}


def stim(t, what, **fields):
    return dict({"t": t, "type": "stim", "what": what}, **fields)


def event(t, direction, code, seq, info=0, source=3):
    return {"t": t, "type": "event", "dir": direction, "ts": t // 12500, "code": code,
            "source": source, "seq": seq, "info": info}


def reg(t, addr, data):
    return {"t": t, "type": "reg", "op": "w", "addr": addr, "data": data}


def rule_writes(t, base, index, classes, action, param=0, seq=(0, 4095), qual=(0, 1, 0xFFF)):
    cls = sum({"pkt": 1 << 16, "ack": 1 << 17, "nak": 1 << 18}[c] for c in classes)
    words = [0, 0, 0, 0, seq[0] | (seq[1] << 16), 3 | (128 << 8) | cls | (action << 20),
             qual[0] | (qual[1] << 12) | (qual[2] << 20), param]
    out = [reg(t, base + 32 * index + 4 * w, v) for w, v in enumerate(words)]
    out.append(reg(t, base + 0x1004, index))
    out.append({"t": t + 8 * US, "type": "reg", "op": "r", "addr": base + 0x1004, "data": index})
    out.append(reg(t + 9 * US, base + 0x1010, 1 << index))
    out.append(reg(t + 9 * US, base + 0x1008, 1))
    return out


class Trace:
    """A run with sender A's packets forwarded to B and B's ACK/NAKs forwarded to A.
    Both partners send skip ordered sets at 3 and 12 us and then every 30 us, so the links
    are up from 12 us unless a case sets its own."""

    def __init__(self):
        self.records = [{"t": 0, "type": "stim", "what": "scenario", "name": "unit"}]
        self.end = 200 * US
        self.auto_ack = False
        self.last = None
        self.skips = {}

    def packet(self, t, seq, words=4, fill=0x5A, out=True, delay=LATENCY, data=None):
        data = data or make_packet(seq, words, fill=fill)
        self.last = (t, seq)
        self.records.append(wire(t, "A", "in", "pkt", data))
        if out:
            self.records.append(wire(t + delay, "B", "out", "pkt", data))
        return data

    def dllp(self, t, kind, seq, out=True, delay=LATENCY):
        data = make_dllp(kind, seq)
        self.records.append(wire(t, "B", "in", "dllp", data))
        if out:
            self.records.append(wire(t + delay, "A", "out", "dllp", data))
        return data

    def write(self, path):
        # acknowledge the last packet, so that the checker stays quiet
        if self.auto_ack and self.last:
            self.auto_ack = False
            self.dllp(self.last[0] + 5 * US, DLLP_ACK, self.last[1])
        for port in "AB":
            times = self.skips.get(port, [3 * US] + list(range(12 * US, self.end, 30 * US)))
            self.records += [wire(t, port, "in", "skip", b"", nskp=3) for t in times]
        records = sorted(self.records, key=lambda r: r["t"]) + [
            {"t": self.end, "type": "end", "scenario": "unit", "tb_errors": 0}]
        with open(path, "w") as handle:
            for rec in records:
                handle.write(json.dumps(rec) + "\n")


def basic():
    trace = Trace()
    for i in range(4):
        trace.packet(50 * US + i * US, 10 + i)
    trace.dllp(56 * US, DLLP_ACK, 13)
    return trace


def build(folder):
    cases = []
    scenario = os.path.join(folder, "scenario.json")
    with open(scenario, "w") as handle:
        json.dump({"description": "unit", "run_us": 200, "partners": {}, "expect": {}}, handle)

    def add(name, trace, expect):
        path = os.path.join(folder, name + ".jsonl")
        if isinstance(trace, str):
            with open(path, "w") as handle:
                handle.write(trace)
        elif trace is not None:
            trace.write(path)
        cases.append((name, scenario, path, expect))

    add("forwarding_clean", basic(), "PASS")

    t = basic()
    rec = next(r for r in t.records if r.get("dir") == "out" and r.get("kind") == "pkt")
    rec["bytes"] = rec["bytes"][:20] + ("00" if rec["bytes"][20:22] != "00" else "11") + rec["bytes"][22:]
    add("byte_changed", t, "FAIL")

    t = basic()
    t.records.remove(next(r for r in t.records if r.get("dir") == "out" and r.get("kind") == "pkt"))
    add("unit_missing", t, "FAIL")

    t = basic()
    t.records.append(wire(70 * US, "B", "out", "pkt", make_packet(99, 3)))
    add("unit_not_sent", t, "FAIL")

    t = basic()
    outs = [r for r in t.records if r.get("dir") == "out" and r.get("kind") == "pkt"]
    outs[1]["t"], outs[2]["t"] = outs[2]["t"], outs[1]["t"]
    add("units_reordered", t, "FAIL")

    t = basic()
    outs = [r for r in t.records if r.get("dir") == "out" and r.get("kind") == "pkt"]
    outs[-1]["t"] += 2 * US
    add("latency_over_limit", t, "FAIL")

    t = basic()
    t.records.append(wire(57 * US, "A", "out", "junk", b"\x12\x34"))
    add("junk_leaves_card", t, "FAIL")

    # latency below the pipeline's least
    t = basic()
    outs = [r for r in t.records if r.get("dir") == "out" and r.get("kind") == "pkt"]
    outs[1]["t"] -= 150 * NS
    add("latency_below_least", t, "FAIL")

    t = basic()
    rec = next(r for r in t.records if r.get("dir") == "out" and r.get("kind") == "dllp")
    rec["t"] -= 50 * NS
    add("dllp_below_least", t, "FAIL")

    # a sender repeats an ACK 280 ns after the first, closer than the card's latency
    t = basic()
    t.dllp(56 * US + 280 * NS, DLLP_ACK, 13, delay=LATENCY + 15 * NS)
    next(r for r in t.records if r.get("dir") == "out" and r.get("kind") == "dllp")["t"] += 95 * NS
    add("repeated_ack_paired_in_turn", t, "PASS")

    t = basic()
    t.dllp(56 * US + 280 * NS, DLLP_ACK, 13, out=False)
    t.records.append(wire(56 * US + 280 * NS + LATENCY, "A", "out", "dllp", make_dllp(DLLP_ACK, 13)))
    next(r for r in t.records if r.get("dir") == "out" and r.get("kind") == "dllp")["t"] -= 185 * NS
    add("repeated_ack_first_early", t, "FAIL")

    # rules
    def with_rule(classes, action, param=0, qual=(0, 1, 0xFFF), base=0x4000):
        t = Trace()
        t.records += rule_writes(5 * US, base, 0, classes, action, param, qual=qual)
        t.auto_ack = base == 0x4000
        return t

    t = with_rule(["pkt"], 4, qual=(1, 1, 1))
    t.packet(50 * US, 20)
    d = t.packet(51 * US, 21)
    t.records.append(wire(51 * US + LATENCY + 100 * NS, "B", "out", "pkt", d))
    t.packet(53 * US, 22)
    add("duplicate_sent", t, "PASS")

    t = with_rule(["pkt"], 4, qual=(1, 1, 1))
    t.packet(50 * US, 20)
    t.packet(51 * US, 21)
    t.packet(53 * US, 22)
    add("duplicate_missing", t, "FAIL")

    t = with_rule(["pkt"], 4, qual=(1, 1, 1))
    t.packet(50 * US, 20)
    t.packet(51 * US, 21)
    t.packet(53 * US, 22)
    t.records.append(event(60 * US, "A", 0x11, 21, 1, source=2))
    add("duplicate_refused", t, "PASS")

    t = with_rule(["pkt"], 4, qual=(1, 1, 1))
    t.packet(50 * US, 20)
    d = t.packet(51 * US, 21)
    t.packet(53 * US, 22)
    t.records.append(wire(53 * US + LATENCY + 100 * NS, "B", "out", "pkt", d))
    add("duplicate_not_adjacent", t, "FAIL")

    t = with_rule(["pkt"], 3)
    t.packet(50 * US, 30, out=False)
    add("drop_applied", t, "PASS")

    t = with_rule(["pkt"], 3)
    t.packet(50 * US, 30)
    add("drop_ignored", t, "FAIL")

    t = with_rule(["pkt"], 1, 0x005)
    d = bytearray(make_packet(40, 4))
    t.records.append(wire(50 * US, "A", "in", "pkt", bytes(d)))
    t.last = (50 * US, 40)
    d[1] ^= 0x05
    d[-4:] = crc32(d[:-4]).to_bytes(4, "little")
    t.records.append(wire(50 * US + LATENCY, "B", "out", "pkt", bytes(d)))
    add("corrupt_seq_valid_crc", t, "PASS")

    t = with_rule(["pkt"], 1, 0x005)
    t.packet(50 * US, 40)
    add("corrupt_seq_not_applied", t, "FAIL")

    t = with_rule(["pkt"], 2, 0x0000FF00)
    d = bytearray(make_packet(41, 4))
    t.records.append(wire(50 * US, "A", "in", "pkt", bytes(d)))
    t.last = (50 * US, 41)
    d[-3] ^= 0xFF
    t.records.append(wire(50 * US + LATENCY, "B", "out", "pkt", bytes(d)))
    add("corrupt_crc", t, "PASS")

    t = with_rule(["ack"], 5, 5, base=0x6000)
    t.packet(40 * US, 50)
    t.dllp(45 * US, DLLP_ACK, 50, delay=5 * US + 600 * NS)
    add("hold_released_after_time", t, "PASS")

    t = with_rule(["ack"], 5, 5, base=0x6000)
    t.packet(40 * US, 50)
    t.dllp(45 * US, DLLP_ACK, 50, delay=2 * US)
    add("hold_released_early", t, "FAIL")

    t = with_rule(["ack"], 5, 5, base=0x6000)
    t.packet(40 * US, 50)
    t.dllp(45 * US, DLLP_ACK, 50, delay=9 * US)
    add("hold_released_late", t, "FAIL")

    t = Trace()
    bad = bytearray(make_packet(100, 4))
    bad[-1] ^= 0x40
    t.records.append(wire(40 * US, "A", "in", "pkt", bytes(bad)))
    t.records.append(wire(40 * US + LATENCY, "B", "out", "pkt", bytes(bad)))
    t.packet(41 * US, 101)
    t.packet(50 * US, 100)
    t.packet(51 * US, 101)
    t.dllp(53 * US, DLLP_ACK, 101)
    t.records.append(event(60 * US, "A", chk.EV_REPLAY_START, 100))
    add("first_packet_bad_then_replayed", t, "PASS")

    t = with_rule(["ack"], 5, 5, base=0x6000)
    t.packet(40 * US, 50)
    t.packet(41 * US, 51)
    t.dllp(45 * US, DLLP_ACK, 50, out=False)
    t.dllp(45 * US + 300 * NS, DLLP_ACK, 51, delay=5 * US)
    add("hold_merged", t, "PASS")

    # checker events
    t = Trace()
    t.packet(50 * US, 100)
    t.packet(51 * US, 101)
    t.dllp(53 * US, DLLP_NAK, 99)
    t.packet(55 * US, 100)
    t.packet(56 * US, 101)
    t.dllp(58 * US, DLLP_ACK, 101)
    t.records.append(event(60 * US, "A", chk.EV_REPLAY_START, 100))
    add("replay_after_nak", t, "PASS")

    t2 = copy.deepcopy(t)
    t2.records = [r for r in t2.records if r["type"] != "event"]
    add("checker_event_missing", t2, "FAIL")

    t2 = copy.deepcopy(t)
    t2.records.append(event(61 * US, "A", chk.EV_REPLAY_MISMATCH, 101))
    add("checker_event_extra", t2, "FAIL")

    t = Trace()
    t.packet(50 * US, 100)
    t.packet(51 * US, 101)
    t.dllp(53 * US, DLLP_NAK, 99)
    t.packet(55 * US, 100)
    t.packet(56 * US, 101, fill=0x33)
    t.dllp(58 * US, DLLP_ACK, 101)
    t.records.append(event(60 * US, "A", chk.EV_REPLAY_START, 100))
    t.records.append(event(60 * US, "A", chk.EV_REPLAY_MISMATCH, 101))
    add("replay_wrong_data", t, "PASS")

    t = Trace()
    for i in range(3):
        t.packet(50 * US + i * US, 200 + i)
    t.records.append(event(80 * US, "A", chk.EV_TIMER_EXPIRY, 200))
    t.records.append(event(80 * US, "A", chk.EV_REPLAY_MISSING, 200))
    add("no_replay_after_timeout", t, "PASS")

    t = Trace()
    for i in range(3):
        t.packet(50 * US + i * US, 200 + i)
    add("timeout_events_missing", t, "FAIL")

    t = Trace()
    t.packet(50 * US, 300)
    t.packet(51 * US, 302)
    t.records.append(event(60 * US, "A", chk.EV_WINDOW_VIOLATION, 302))
    t.dllp(53 * US, DLLP_ACK, 300)
    add("skipped_number", t, "PASS")

    # a sender with a 7 us timer against T = 10 us, after an idle window and right after
    # the checker synchronized, which does not restart the early bound
    def short_timer(with_early, idle=True):
        t = Trace()
        t.records.append(reg(1 * US, 0x8004, 10))
        first = 1 if idle else 0
        if idle:
            t.packet(45 * US, 0)
            t.dllp(46 * US, DLLP_ACK, 0)
        t.packet(50 * US, first)
        t.packet(50 * US + 300 * NS, first + 1)
        t.packet(57 * US, first)
        t.packet(57 * US + 300 * NS, first + 1)
        t.dllp(59 * US, DLLP_ACK, first + 1)
        t.records.append(event(70 * US, "A", chk.EV_REPLAY_START, first))
        if with_early:
            t.records.append(event(70 * US, "A", chk.EV_REPLAY_EARLY, first))
        return t

    add("timer_replay_early_after_idle", short_timer(True), "PASS")
    add("timer_replay_early_not_reported", short_timer(False), "FAIL")
    add("timer_replay_after_sync", short_timer(False, idle=False), "PASS")
    add("timer_replay_after_sync_early", short_timer(True, idle=False), "FAIL")

    # send two packets 300 ns apart
    def pair(t, start, first):
        for seq in (first, first + 1):
            t.packet(start + (seq - first) * 300 * NS, seq)

    # synchronize on packet 99 and its ACK, then send 100 and 101 into the empty window
    def idle_pair(timeout_us):
        t = Trace()
        t.records.append(reg(1 * US, 0x8004, timeout_us))
        t.records.append(reg(1 * US, 0x8008, 2))
        t.packet(45 * US, 99)
        t.dllp(46 * US, DLLP_ACK, 99)
        pair(t, 50 * US, 100)
        return t

    # REPLAY_TIMEOUT and GRACE written under traffic: each replay is judged with the
    # settings in force when it comes. At T = 40 us a replay 20 us after an idle start
    # is early. After the write of T = 20 us and G = 1 us, a replay 21.8 us after the
    # next idle start and 29.5 us after the last advance is not.
    def settings_written(first_early, second_early):
        t = idle_pair(40)
        pair(t, 70 * US, 100)
        t.dllp(72 * US, DLLP_ACK, 101)
        t.records.append(reg(75 * US, 0x8004, 20))
        t.records.append(reg(75 * US, 0x8008, 1))
        pair(t, 80 * US, 102)
        pair(t, 101800 * NS, 102)
        t.dllp(104 * US, DLLP_ACK, 103)
        t.records.append(event(71 * US, "A", chk.EV_REPLAY_START, 100))
        if first_early:
            t.records.append(event(71 * US, "A", chk.EV_REPLAY_EARLY, 100))
        t.records.append(event(100500 * NS, "A", chk.EV_TIMER_EXPIRY, 102))
        t.records.append(event(101500 * NS, "A", chk.EV_REPLAY_MISSING, 102))
        t.records.append(event(102500 * NS, "A", chk.EV_REPLAY_START, 102))
        if second_early:
            t.records.append(event(102500 * NS, "A", chk.EV_REPLAY_EARLY, 102))
        return t

    add("settings_written_under_traffic", settings_written(True, False), "PASS")
    add("settings_written_first_early_missing", settings_written(False, False), "FAIL")
    add("settings_written_second_early_extra", settings_written(True, True), "FAIL")

    # GRACE raised from 2 to 10 us 2.3 us after ACK 101 became the floor: the floor is
    # younger than the new G, so the timer's replay of 100 and 101 at 70 us starts a replay
    # instead of drawing window violations
    def grace_raised(violations):
        t = idle_pair(20)
        t.dllp(64 * US, DLLP_ACK, 101)
        t.records.append(reg(66300 * NS, 0x8008, 10))
        pair(t, 70 * US, 100)
        if violations:
            for seq in (100, 101):
                t.records.append(event(71 * US, "A", chk.EV_WINDOW_VIOLATION, seq))
        else:
            t.records.append(event(71 * US, "A", chk.EV_REPLAY_START, 100))
        return t

    add("grace_raised_after_floor", grace_raised(False), "PASS")
    add("grace_raised_after_floor_violations", grace_raised(True), "FAIL")

    # latency behind a long duplicate: 1.5 us plus the duplicate's own 1.3 us at most
    def long_duplicate(delay):
        t = with_rule(["pkt"], 4, qual=(1, 1, 1))
        t.packet(50 * US, 20)
        d = t.packet(51 * US, 21, words=128)
        t.records.append(wire(51 * US + LATENCY + 1300 * NS, "B", "out", "pkt", d))
        t.packet(52 * US, 22, delay=delay)
        t.records.append(event(51 * US + 250 * NS, "A", 0x10, 21, 0, source=2))
        t.records.append(event(51 * US + 1500 * NS, "A", 0x14, 21, 0, source=2))
        t.records.append(event(54 * US + 500 * NS, "A", 0x15, 21, 0, source=2))
        return t

    add("long_duplicate_delay_within_bound", long_duplicate(2500 * NS), "PASS")
    add("long_duplicate_delay_over_bound", long_duplicate(3000 * NS), "FAIL")

    # link return after a clock stop: the first skip ordered set after the receive
    # release (9.0 to 9.2 us after the clock returns) brings the link back
    def clock_return(extra=None):
        t = Trace()
        t.records.append(stim(60 * US, "clock_stop", port="A"))
        t.records.append(stim(80 * US, "clock_start", port="A"))
        t.skips["A"] = [3 * US, 12 * US, 42 * US, 80020 * NS, 85 * US, 110720 * NS, 141480 * NS]
        t.packet(50 * US, 10)
        t.packet(51 * US, 11)
        t.packet(86 * US, 10, out=False)
        t.packet(95 * US, 11, out=False)
        t.packet(111 * US, 12, out=extra != "first_missed")
        t.dllp(115 * US, DLLP_ACK, 12)
        if extra == "forwarded_unseen":
            t.records.append(wire(86 * US + LATENCY, "B", "out", "pkt", make_packet(10, 4)))
        if extra == "replay_counted":
            t.records.append(event(120 * US, "A", chk.EV_REPLAY_START, 10))
        return t

    add("link_return_clean", clock_return(), "PASS")
    add("link_return_forwards_unseen", clock_return("forwarded_unseen"), "FAIL")
    add("link_return_misses_first", clock_return("first_missed"), "FAIL")
    add("link_return_replay_counted", clock_return("replay_counted"), "FAIL")

    # a set inside the release window may bring the link back or not, and the checker
    # must agree with the forwarding on which
    def undecided(taken, link_error):
        t = Trace()
        t.records.append(reg(1 * US, 0x8004, 50))
        t.records.append(stim(60 * US, "clock_stop", port="A"))
        t.records.append(stim(80 * US, "clock_start", port="A"))
        t.skips["A"] = [3 * US, 12 * US, 42 * US, 80020 * NS, 89100 * NS, 119860 * NS]
        t.packet(50 * US, 10)
        t.packet(51 * US, 11)
        t.packet(95 * US, 12, out=taken)
        t.packet(121 * US, 13)
        t.dllp(125 * US, DLLP_ACK, 13)
        if link_error:
            t.records.append(event(130 * US, "A", chk.EV_LINK_ERROR, 13))
        return t

    add("link_return_undecided_taken", undecided(True, False), "PASS")
    add("link_return_undecided_missed", undecided(False, True), "PASS")
    add("link_return_undecided_inconsistent", undecided(True, True), "FAIL")

    # core reset: both links are qualified again from the end of the reset
    def core_reset(extra=None):
        t = Trace()
        t.records.append(stim(70 * US, "reset", domain="core", duration=1 * US))
        t.records.append(stim(71 * US, "reset_release", domain="core"))
        t.skips["A"] = [3 * US, 12 * US, 42 * US, 64460 * NS, 78 * US, 95020 * NS, 125780 * NS]
        t.skips["B"] = [3 * US, 12 * US, 42 * US, 64460 * NS, 95220 * NS, 125980 * NS]
        for i in range(4):
            t.packet(50 * US + i * US, 100 + i)
        t.dllp(56 * US, DLLP_ACK, 103)
        t.packet(72 * US, 110, out=False)
        t.packet(85 * US, 111, out=extra == "forwarded_unseen")
        t.packet(95100 * NS, 105, out=extra != "first_missed")
        t.packet(95500 * NS, 106)
        t.dllp(97 * US, DLLP_ACK, 106)
        if extra == "replay_counted":
            t.records.append(event(100 * US, "A", chk.EV_REPLAY_START, 105))
        return t

    add("core_reset_clean", core_reset(), "PASS")

    # after a core reset, and after CHECK_CONTROL disables and enables the checker, it
    # synchronizes on the next packet (104), and the sender's replay of its older
    # packets 7 us later is no early start
    def resync(how, early):
        t = Trace()
        t.skips["A"] = [3 * US, 12 * US, 42 * US, 64460 * NS, 78 * US, 95020 * NS, 125780 * NS]
        t.skips["B"] = [3 * US, 12 * US, 42 * US, 64460 * NS, 95220 * NS, 125980 * NS]
        for i in range(4):
            t.packet(50 * US + i * US, 100 + i)
        t.dllp(56 * US, DLLP_ACK, 101)
        if how == "core":
            t.records.append(stim(70 * US, "reset", domain="core", duration=1 * US))
            t.records.append(stim(71 * US, "reset_release", domain="core"))
        else:
            t.records.append(reg(70 * US, 0x8000, 0))
            t.records.append(reg(80 * US, 0x8000, 1))
        t.packet(95100 * NS, 104)
        for i, seq in enumerate((102, 103, 104)):
            t.packet(102 * US + i * 300 * NS, seq)
        t.dllp(104 * US, DLLP_ACK, 104)
        t.records.append(event(103 * US, "A", chk.EV_REPLAY_START, 102))
        if early:
            t.records.append(event(103 * US, "A", chk.EV_REPLAY_EARLY, 102))
        return t

    add("core_reset_sync_replay", resync("core", False), "PASS")
    add("core_reset_sync_replay_early", resync("core", True), "FAIL")
    add("checker_enable_sync_replay", resync("enable", False), "PASS")
    add("checker_enable_sync_replay_early", resync("enable", True), "FAIL")
    add("core_reset_forwards_unseen", core_reset("forwarded_unseen"), "FAIL")
    add("core_reset_misses_first", core_reset("first_missed"), "FAIL")
    add("core_reset_replay_counted", core_reset("replay_counted"), "FAIL")

    # a receive reset keeps the link up, and forwarding comes back on the first set
    # after the release; the framer's deskew loss arms the checker
    def rx_reset(extra=None):
        t = Trace()
        t.records.append(stim(70 * US, "reset", domain="rx_a", duration=1 * US))
        t.records.append(stim(71 * US, "reset_release", domain="rx_a"))
        t.skips["A"] = [3 * US, 12 * US, 42 * US, 64460 * NS, 76 * US, 106760 * NS]
        t.packet(50 * US, 10)
        t.dllp(55 * US, DLLP_ACK, 10)
        t.packet(70500 * NS, 11, out=extra == "forwarded_unseen")
        t.packet(77 * US, 12, out=extra != "first_missed")
        t.dllp(80 * US, DLLP_ACK, 12)
        if extra != "no_link_error":
            t.records.append(event(85 * US, "A", chk.EV_LINK_ERROR, 12))
        return t

    add("rx_reset_clean", rx_reset(), "PASS")
    add("rx_reset_forwards_unseen", rx_reset("forwarded_unseen"), "FAIL")
    add("rx_reset_misses_first", rx_reset("first_missed"), "FAIL")
    add("rx_reset_not_armed", rx_reset("no_link_error"), "FAIL")

    # a packet that the receive reset cuts reaches the checker aborted, as its EDB on the
    # far side shows, so the sender's next copy of it is new to the checker
    def rx_reset_cut(replay_event):
        t = Trace()
        t.records.append(stim(70 * US, "reset", domain="rx_a", duration=1 * US))
        t.records.append(stim(71 * US, "reset_release", domain="rx_a"))
        t.skips["A"] = [3 * US, 12 * US, 42 * US, 64460 * NS, 76 * US, 106760 * NS]
        t.packet(50 * US, 10)
        t.dllp(55 * US, DLLP_ACK, 10)
        data = t.packet(69500 * NS, 11, words=128, out=False)
        t.records.append(wire(69500 * NS + LATENCY, "B", "out", "pkt", data[:40], end="EDB"))
        t.packet(77 * US, 11, words=128)
        t.dllp(80 * US, DLLP_ACK, 11)
        if replay_event:
            t.records.append(event(85 * US, "A", chk.EV_REPLAY_START, 11))
        return t

    add("rx_reset_cut_clean", rx_reset_cut(False), "PASS")
    add("rx_reset_cut_replay_counted", rx_reset_cut(True), "FAIL")

    # a set within the margin of the receive release may bring the link back or not
    def rx_reset_undecided(taken, link_error):
        t = Trace()
        t.records.append(stim(70 * US, "reset", domain="rx_a", duration=1 * US))
        t.records.append(stim(71 * US, "reset_release", domain="rx_a"))
        t.skips["A"] = [3 * US, 12 * US, 42 * US, 64460 * NS, 71050 * NS, 101810 * NS]
        t.packet(50 * US, 10)
        t.dllp(55 * US, DLLP_ACK, 10)
        t.packet(71500 * NS, 11, out=taken)
        if taken:
            t.dllp(75 * US, DLLP_ACK, 11)
        t.packet(102 * US, 12)
        t.dllp(105 * US, DLLP_ACK, 12)
        if link_error:
            t.records.append(event(110 * US, "A", chk.EV_LINK_ERROR, 12))
        return t

    add("rx_reset_undecided_taken", rx_reset_undecided(True, False), "PASS")
    add("rx_reset_undecided_missed", rx_reset_undecided(False, True), "PASS")
    add("rx_reset_undecided_inconsistent", rx_reset_undecided(True, True), "FAIL")

    # a soft reset takes effect 0.4 to 1.2 us after the host write and lasts 1 us
    def soft_rx_reset(extra=None):
        t = Trace()
        t.records.append(reg(60 * US, 0x000C, 1))
        t.skips["A"] = [3 * US, 12 * US, 42 * US, 66 * US, 96 * US]
        t.packet(50 * US, 10)
        t.dllp(55 * US, DLLP_ACK, 10)
        t.packet(61500 * NS, 11, out=extra == "forwarded_unseen")
        t.packet(67 * US, 12, out=extra != "first_missed")
        t.dllp(70 * US, DLLP_ACK, 12)
        t.records.append(event(75 * US, "A", chk.EV_LINK_ERROR, 12))
        return t

    add("soft_rx_reset_clean", soft_rx_reset(), "PASS")
    add("soft_rx_reset_forwards_unseen", soft_rx_reset("forwarded_unseen"), "FAIL")
    add("soft_rx_reset_misses_first", soft_rx_reset("first_missed"), "FAIL")

    # the links come up on the first set after the board reset's release
    t = basic()
    t.packet(8 * US, 9)
    add("board_reset_forwards_unseen", t, "FAIL")

    # input that cannot be checked
    text = json.dumps(wire(1, "A", "in", "pkt", make_packet(1, 3))) + "\n{not json\n"
    add("unparsed_line", text, "FAIL")
    add("trace_missing", None, "FAIL")
    text = json.dumps(wire(1, "A", "in", "pkt", make_packet(1, 3))) + "\n"
    add("no_end_record", text, "FAIL")

    # model counterexample cases, replayed through the whole check
    for path in sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "model_*.json"))):
        with open(path) as handle:
            model = json.load(handle).get("model")
        if not model:
            continue
        name = os.path.basename(path)[:-5]
        case_scenario = os.path.join(folder, name + ".scenario.json")
        for expect, with_events in (("PASS", True), ("FAIL", False)):
            t = Trace()
            t.end = model["end_ns"] * NS + 10 * US
            t.records.append(reg(1 * US, 0x8004, model["timeout_us"]))
            t.records.append(reg(1 * US, 0x8008, model["grace_us"]))
            for w in model["wire_events"]:
                at = int(w["t_ns"] * NS) + 20 * US
                if w["kind"] == "pkt":
                    data = bytearray(make_packet(w["seq"], 3))
                    if not w["good"]:
                        data[-1] ^= 0x01
                    t.records.append(wire(at - chk_delay(), "A", "in", "pkt", bytes(data)))
                    t.records.append(wire(at - chk_delay() + LATENCY, "B", "out", "pkt", bytes(data)))
                else:
                    kind = DLLP_ACK if w["type"] == "ACK" else DLLP_NAK
                    data = make_dllp(kind, w["seq"])
                    t.records.append(wire(at - LATENCY, "B", "in", "dllp", data))
                    t.records.append(wire(at, "A", "out", "dllp", data))
            if with_events:
                for e in model["expected_events"]:
                    t.records.append(event(t.end - 5 * US, "A", chk.CODES[e["code"]], e["seq"]))
            with open(case_scenario, "w") as handle:
                json.dump({"description": name, "run_us": t.end / US, "partners": {}, "expect": {}}, handle)
            trace_path = os.path.join(folder, "%s_%s.jsonl" % (name, "events" if with_events else "no_events"))
            t.write(trace_path)
            if with_events or model["expected_events"]:
                cases.append(("%s_%s" % (name, "events" if with_events else "no_events"),
                              case_scenario, trace_path, expect))
    return cases


def chk_delay():
    import check
    return check.RX_TAP_DELAY


if __name__ == "__main__":
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    for name, scenario, trace, expect in build(folder):
        print("%s %s %s %s" % (name, scenario, trace, expect))
