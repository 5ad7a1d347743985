#!/usr/bin/env python3
# Reference model check of one scenario run

import bisect
import itertools
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from link import Unit, transform, link_plan, unseen, check_lanes, stuck_spans, DLLP_ACK, DLLP_NAK, SEQ_MOD, \
    HOST_WRITE_EARLY, HOST_WRITE_LATE  # noqa: E402
from rules import Engine, Change, changes_from_registers, ACT_NONE, ACT_SEQ, ACT_CRC, \
    ACT_DROP, ACT_DUP, ACT_HOLD  # noqa: E402
import checker as chk  # noqa: E402

US = 1_000_000
LATENCY_LIMIT = 1.5 * US
LATENCY_MIN = 430_000           # pin to pin, the specification's least card latency
LONG_DUPLICATE = 65 * 20 * US // 1000
ENGINE_DELAY = 300_000          # pin to rule engine, for hold release times
RX_TAP_DELAY = 190_000          # pin to the checker's packet tap
TAP_MARGIN = 500_000            # uncertainty between packet and ACK tap times
TAIL = 4 * US                   # units this close to the end may still be in flight
SRC_RULES = 2
SRC_CHECKER = 3
EV_DUP_REFUSED = 0x11
EV_RELEASE_REFUSED = 0x12
EV_HOLD_FULL = 0x13
EV_DUP_LONG_START = 0x14
EV_DUP_LONG_END = 0x15
EV_EVENTS_LOST = 0x30
CHECKER_WINDOW = {"A": 0x8000, "B": 0x9000}
SOFT_RESET = 0x000C
SOFT_DOMAINS = ("rx_a", "rx_b", "tx_a", "tx_b", "mem", "eth_rx", "eth_tx")
OTHER = {"A": "B", "B": "A"}
ACT_UNSEEN = -1                 # an input unit that arrives while its port has no link
LINK_CHOICES = 16
CHECKER_CHOICES = 64


class Report:
    def __init__(self):
        self.failures = []
        self.checks = 0
        self.quiet = False

    def say(self, text):
        if not self.quiet:
            print(text, flush=True)

    def step(self, text):
        self.say("check: " + text)

    def ok(self, text):
        self.checks += 1
        self.say("  ok: " + text)

    def fail(self, text):
        self.checks += 1
        self.failures.append(text)
        self.say("  FAIL: " + text)

    def note(self, text):
        self.say("  " + text)


# input

def load_scenario(path, report):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        report.fail("scenario %s cannot be read: %s" % (path, error))
        return None


def load_trace(path, report):
    records = []
    try:
        handle = open(path)
    except OSError as error:
        report.fail("trace %s cannot be read: %s" % (path, error))
        return None
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            try:
                rec = json.loads(line)
                if not isinstance(rec, dict) or "type" not in rec or "t" not in rec:
                    raise ValueError("no type or time")
            except ValueError as error:
                report.fail("trace line %d does not parse (%s): %s" % (number, error, line.strip()[:120]))
                return None
            rec["_line"] = number
            records.append(rec)
    return records


def wire_units(records, report):
    units = {}
    bad = 0
    for rec in records:
        if rec["type"] != "wire":
            continue
        try:
            unit = Unit(rec, rec["_line"])
        except (KeyError, ValueError) as error:
            report.fail("wire record on line %d cannot be decoded: %s" % (rec["_line"], error))
            bad += 1
            continue
        units.setdefault((unit.port, unit.dir), []).append(unit)
    for key in units:
        units[key].sort(key=lambda u: (u.t, u.index))
    return units, bad


# disruptions: clock stops and resets, during which units may be cut or lost

def disruptions(records, outages):
    """Windows of (lo, hi, why, port, domain). A unit from a port that has lost its link may
    be cut or lost until the port is back, and one toward a port whose clock stopped until
    100 us after the clock returns."""
    windows = []
    for outage in outages:
        if outage.lost < outage.blind:
            windows.append((outage.lost, outage.up, outage.why, outage.port, "from_port"))
        if outage.kind == "clock":
            back = outage.back_hi + 100 * US if outage.back_hi is not None else float("inf")
            windows.append((outage.lost, back, outage.why, outage.port, "to_port"))
    for rec in records:
        if rec["type"] != "stim":
            continue
        what = rec.get("what")
        t = rec["t"]
        if what in ("reset", "board_reset"):
            domain = rec.get("domain", "board")
            if domain in ("core", "rx_a", "rx_b"):
                continue
            duration = rec.get("duration", rec.get("duration_ps", 1 * US))
            if isinstance(duration, (int, float)) and duration < 1000:
                duration *= US
            windows.append((t - 2 * US, t + duration + 100 * US, "%s reset" % domain, None, domain))

    # soft resets through the global register, each held for 1 us
    for t, domain in soft_resets(records):
        if domain not in ("rx_a", "rx_b"):
            windows.append((t - 4 * US, t + 4 * US + 100 * US, "%s soft reset" % domain, None, domain))
    return windows


def soft_resets(records):
    """(time, domain) of each soft reset bit written, at the host write's trace time."""
    found = []
    for rec in records:
        if rec["type"] == "reg" and rec.get("op") == "w" and rec["addr"] == SOFT_RESET:
            for bit, domain in enumerate(SOFT_DOMAINS):
                if rec["data"] >> bit & 1:
                    found.append((rec["t"], domain))
    return found


def disrupted(t, windows, direction):
    src, dst = direction[0], direction[1]
    for lo, hi, why, port, domain in windows:
        if not lo <= t <= hi:
            continue
        if (domain == "from_port" and port == src) or (domain == "to_port" and port == dst):
            return why
        if domain in ("board", "rx_" + src.lower(), "tx_" + dst.lower()):
            return why
    return None


def overlaps(lo, hi, windows, direction):
    """A disruption of this direction between lo and hi (a release waits while the
    transmitter is static)."""
    return any(disrupted(t, windows, direction) for t in range(int(lo), int(hi) + 1, int(US // 2)))


# forwarding

class Expected:
    def __init__(self, unit, data, end, stream, action=ACT_NONE, rule=None, copy=False):
        self.unit = unit
        self.data = data
        self.end = end
        self.stream = stream
        self.action = action
        self.rule = rule
        self.copy = copy
        self.optional = None
        self.held = action == ACT_HOLD and not copy
        self.matched = None


def predict(inputs, boundaries, changes, resets, outages=()):
    """Expected output units of one direction for the chosen change boundaries. A unit that
    arrives while its port has no link never reaches the rule engine."""
    engine = Engine()
    pending = sorted(zip(boundaries, range(len(changes))))
    reset_points = list(resets)
    expected = []
    k = 0
    for i, unit in enumerate(inputs):
        while reset_points and reset_points[0] <= unit.t:
            engine.apply(Change(reset_points.pop(0), 0, 0, "reset"))
        while k < len(pending) and pending[k][0] <= i:
            engine.apply(changes[pending[k][1]])
            k += 1
        stream = "A" if unit.ack_class in ("ack", "nak") else "P"
        if unseen(unit, outages):
            expected.append(Expected(unit, None, None, stream, ACT_UNSEEN))
            continue
        rule = engine.decide(unit) if unit.ack_class else None
        action = rule.action if rule else ACT_NONE
        if action == ACT_DROP:
            expected.append(Expected(unit, None, None, stream, action, rule))
            continue
        param = rule.param if rule else 0
        data, end = transform(unit, action if action in (ACT_SEQ, ACT_CRC) else ACT_NONE, param)
        expected.append(Expected(unit, data, end, stream, action, rule))
        if action == ACT_DUP:
            expected.append(Expected(unit, data, end, stream, action, rule, copy=True))
    return expected


def same(exp, out):
    if exp.data is None or out.kind != exp.unit.kind:
        return False
    if exp.unit.code_err:
        # a code-error symbol's byte is whatever the decoder gave
        return len(out.data) == len(exp.data) and out.end == exp.end
    return out.data == exp.data and out.end == exp.end


def cut_version(exp, out):
    return out.kind == exp.unit.kind and out.end != "END"


def match_stream(expected, outputs, windows, direction, end_t, report, quiet=False):
    """Walk one stream of outputs against its expected units; returns (matched, problems)."""
    problems = []
    j = 0
    matched = 0
    queue_busy_until = None
    pending_held = False
    for out in outputs:
        placed = False
        while j < len(expected):
            exp = expected[j]
            if exp.action in (ACT_DROP, ACT_UNSEEN):
                exp.matched = "dropped" if exp.action == ACT_DROP else "not seen"
                j += 1
                continue
            why = disrupted(exp.unit.t, windows, direction)
            if same(exp, out) or (why and cut_version(exp, out) and out.data[:2] == exp.data[:2]):
                exp.matched = out
                j += 1
                placed = True
                matched += 1
                if exp.stream == "A" and (exp.held or pending_held):
                    queue_busy_until = out.t
                break
            # units that may be missing: a refused duplicate, a merged ACK, a disrupted unit
            if exp.copy:
                exp.matched = "refused"
                j += 1
                continue
            if exp.stream == "A" and mergeable(exp, expected, j):
                exp.matched = "merged"
                j += 1
                continue
            if why:
                exp.matched = "lost: " + why
                j += 1
                continue
            break
        if not placed:
            if j < len(expected):
                exp = expected[j]
                problems.append("unexpected %s; expected %s%s" % (
                    out.describe(), exp.unit.describe(),
                    " with different bytes" if out.kind == exp.unit.kind and out.seq == exp.unit.seq else ""))
            else:
                problems.append("unexpected %s after every expected unit" % out.describe())
            return matched, problems
    for exp in expected[j:]:
        if exp.action in (ACT_DROP, ACT_UNSEEN):
            exp.matched = "dropped" if exp.action == ACT_DROP else "not seen"
        elif exp.copy:
            exp.matched = "refused"
        elif exp.unit.t > end_t - TAIL or exp.held:
            exp.matched = "in flight at the end"
        elif disrupted(exp.unit.t, windows, direction):
            exp.matched = "lost"
        elif exp.stream == "A" and mergeable(exp, expected, expected.index(exp)):
            exp.matched = "merged"
        else:
            problems.append("missing %s" % exp.unit.describe())
            if len(problems) > 5:
                break
    del queue_busy_until
    return matched, problems


def mergeable(exp, expected, j):
    """A queued good ACK can be replaced by the next queued good ACK, or be the newer
    half of a merge whose result carries the same bytes as the older one."""
    if not (exp.unit.dtype == DLLP_ACK and exp.unit.good):
        return False
    if not exp.queued:
        return False
    for earlier in reversed(expected[:j]):
        if earlier.stream != "A" or earlier.action in (ACT_DROP, ACT_UNSEEN):
            continue
        if earlier.queued and earlier.unit.good and earlier.data == exp.data and \
                exp.unit.t <= earlier.unit.t + (earlier.hold_us + 2) * US:
            return True
        break
    for later in expected[j + 1:]:
        if later.stream != "A" or later.action in (ACT_DROP, ACT_UNSEEN):
            continue
        return later.unit.dtype == DLLP_ACK and later.unit.good and later.queued and \
            later.unit.t <= exp.unit.t + (exp.hold_us + 2) * US
    return False


def mark_queued(expected):
    """ACK/NAKs that sit in the hold queue: held ones and any that arrive before the
    queue can have emptied (its last entry's earliest release)."""
    busy_until = None
    for exp in expected:
        exp.queued = False
        exp.hold_us = 0
        if exp.stream != "A" or exp.action in (ACT_DROP, ACT_UNSEEN) or exp.copy:
            continue
        arrival = exp.unit.t + ENGINE_DELAY
        if exp.held:
            exp.hold_us = exp.rule.param & 0xFFFFF
            exp.queued = True
            due = arrival + exp.hold_us * US
            busy_until = max(busy_until or 0, due + 2 * US)
        elif busy_until is not None and arrival <= busy_until:
            exp.queued = True
            exp.hold_us = 0
            busy_until = max(busy_until, arrival + 2 * US)


def check_direction(direction, units, changes, resets, windows, outages, events, end_t, origin,
                    report, pairs=None):
    src, dst = direction[0], direction[1]
    inputs = [u for u in units.get((src, "in"), []) if u.kind in ("pkt", "dllp")]
    outputs = [u for u in units.get((dst, "out"), []) if u.kind in ("pkt", "dllp", "junk")]
    report.step("forwarding %s -> %s: %d units in, %d out, %d rule changes" % (
        src, dst, len(inputs), len(outputs), len(changes)))
    junk = [u for u in outputs if u.kind == "junk"]
    if junk:
        report.fail("%s -> %s: %d junk units left the card, first %s" % (src, dst, len(junk), junk[0].describe()))
        outputs = [u for u in outputs if u.kind != "junk"]

    # candidate unit boundaries for every rule change
    candidates = []
    for change in changes:
        lo = next((i for i, u in enumerate(inputs) if u.t >= change.lo), len(inputs))
        hi = next((i for i, u in enumerate(inputs) if u.t > change.hi), len(inputs))
        candidates.append(list(range(lo, hi + 1)))
    chosen = [c[len(c) // 2] for c in candidates]

    refusal_count = {}
    fired_count = {}
    for e in events:
        if e["dir"] == src and e["source"] == SRC_RULES:
            if e["code"] == EV_DUP_REFUSED:
                refusal_count[e["seq"]] = refusal_count.get(e["seq"], 0) + 1
            elif e["code"] == 0x10:
                fired_count[e["seq"]] = fired_count.get(e["seq"], 0) + 1

    def score(bounds):
        expected = predict(inputs, bounds, changes, resets, outages)
        mark_queued(expected)
        total = 0
        problems = []
        for stream in ("P", "A"):
            exp = [e for e in expected if e.stream == stream]
            out = [u for u in outputs if (u.ack_class in ("ack", "nak")) == (stream == "A")]
            got, bad = match_stream(exp, out, windows, direction, end_t, report, quiet=True)
            total += got
            problems += ["%s stream: %s" % ("packet" if stream == "P" else "ACK/NAK", p) for p in bad]
        # refused copies need their events; rule firings should agree with EV_RULE_FIRED
        refused = {}
        fired = {}
        for i, e in enumerate(expected):
            if e.copy and e.matched == "refused" and isinstance(expected[i - 1].matched, Unit):
                refused[e.unit.seq] = refused.get(e.unit.seq, 0) + 1
            if e.rule is not None and not e.copy:
                fired[e.unit.seq] = fired.get(e.unit.seq, 0) + 1
        unbacked = sum(max(0, n - refusal_count.get(q, 0)) for q, n in refused.items())
        disagree = sum(abs(fired.get(q, 0) - fired_count.get(q, 0)) for q in set(fired) | set(fired_count))
        return total - 1000 * (len(problems) + unbacked) - disagree, expected, problems

    for k, options in enumerate(candidates):
        if len(options) <= 1:
            continue
        best = None
        for c in options:
            trial = list(chosen)
            trial[k] = c
            value = score(trial)[0]
            if best is None or value > best[0]:
                best = (value, c)
        chosen[k] = best[1]
    value, expected, problems = score(chosen)
    for change, bound in zip(changes, chosen):
        report.note("%s applies from input unit %d" % (change, bound))

    if problems:
        for p in problems[:8]:
            report.fail("%s -> %s %s" % (src, dst, p))
    else:
        report.ok("%s -> %s: every unit in order and byte-exact as the rules say (%d expected entries)" % (
            src, dst, len(expected)))

    # duplicates: the copy right after its original, or a refusal event
    order = {id(u): i for i, u in enumerate(outputs)}
    refused = [e for e in events if e["dir"] == src and e["source"] == SRC_RULES and e["code"] == EV_DUP_REFUSED]
    refusals = {}
    for e in refused:
        refusals.setdefault(e["seq"], []).append(e)
    copies = 0
    for i, exp in enumerate(expected):
        if not exp.copy:
            continue
        original = expected[i - 1]
        if isinstance(exp.matched, Unit):
            copies += 1
            if isinstance(original.matched, Unit) and order[id(exp.matched)] != order[id(original.matched)] + 1:
                report.fail("%s -> %s: duplicate of %s is not right after its original" % (
                    src, dst, original.unit.describe()))
        elif exp.matched == "refused" and isinstance(original.matched, Unit):
            if refusals.get(exp.unit.seq):
                refusals[exp.unit.seq].pop(0)
            else:
                report.fail("%s -> %s: duplicate of %s neither sent nor refused (no EV_DUP_REFUSED)" % (
                    src, dst, original.unit.describe()))
    left = sum(len(v) for v in refusals.values())
    if left:
        report.fail("%s -> %s: %d EV_DUP_REFUSED events without a refused duplicate (seq %s)" % (
            src, dst, left, sorted(k for k, v in refusals.items() if v)[:8]))
    report.ok("%s -> %s: %d duplicates sent, %d refused" % (src, dst, copies, len(refused) - left))

    # held DLLPs: never before their time, refusals only for queued DLLPs
    early = 0
    held = 0
    for exp in expected:
        if exp.held and isinstance(exp.matched, Unit):
            held += 1
            if exp.matched.t < exp.unit.t + exp.hold_us * US - 200_000:
                early += 1
                report.fail("%s -> %s: held %s left after %.3f us, before its %d us" % (
                    src, dst, exp.unit.describe(), (exp.matched.t - exp.unit.t) / US, exp.hold_us))
    release_refused = [e for e in events if e["dir"] == src and e["source"] == SRC_RULES and e["code"] == EV_RELEASE_REFUSED]
    queued_seqs = {e.unit.seq for e in expected if e.queued}
    stray = [e for e in release_refused if e["seq"] not in queued_seqs]
    if stray:
        report.fail("%s -> %s: EV_RELEASE_REFUSED for DLLPs that were never queued (seq %s)" % (
            src, dst, [e["seq"] for e in stray][:8]))
    report.ok("%s -> %s: %d held DLLPs released, none early, %d release refusals" % (
        src, dst, held, len(release_refused)))

    # latency; a long duplicate delays what follows it on purpose until its backlog drains
    spans = []
    if origin is not None:
        start = None
        for e in sorted((e for e in events if e["dir"] == src and e["source"] == SRC_RULES), key=lambda e: e["ts"]):
            if e["code"] == EV_DUP_LONG_START:
                start = origin + e["ts"] * 12_500
            elif e["code"] == EV_DUP_LONG_END and start is not None:
                spans.append((start - 1 * US, origin + e["ts"] * 12_500 + 1 * US))
                start = None
        if start is not None:
            spans.append((start - 1 * US, float("inf")))
    deliberate = 0
    late_release = 0
    refused_seqs = {e["seq"] for e in release_refused}
    held_units = [e for e in expected if e.held]
    for exp in expected:
        out = exp.matched
        if exp.held and isinstance(out, Unit) and exp.unit.seq not in refused_seqs and \
                not overlaps(exp.unit.t, out.t, windows, direction):
            # Date the release from the newest identical held unit that can be due by then,
            # because identical ACKs cannot be told apart and a merged entry carries the newest.
            arrival = max((e.unit.t for e in held_units if e.data == exp.data and exp.unit.t <= e.unit.t <=
                           out.t - e.hold_us * US + 200_000), default=exp.unit.t)
            limit = arrival + (exp.hold_us + 1) * US + ENGINE_DELAY + LATENCY_LIMIT
            if out.t > limit:
                late_release += 1
                if late_release <= 3:
                    report.fail("%s -> %s: held %s left %.3f us after arrival, later than %d us + 1.5 us" % (
                        src, dst, exp.unit.describe(), (out.t - arrival) / US, exp.hold_us + 1))
    # Fail any unit that left before the pipeline can carry it. Copies, held and queued
    # units are included, because nothing leaves the card earlier than its own input.
    early = [e for e in expected if isinstance(e.matched, Unit) and e.matched.t - e.unit.t < LATENCY_MIN]
    if early:
        first = min(early, key=lambda e: e.matched.t - e.unit.t)
        report.fail("%s -> %s: %d units below the least latency of %.3f us, shortest %.3f us (%s in on "
                    "trace line %d, out on line %d)" % (
                        src, dst, len(early), LATENCY_MIN / US, (first.matched.t - first.unit.t) / US,
                        first.unit.describe(), first.unit.index, first.matched.index))
    else:
        report.ok("%s -> %s: no unit below the least latency of %.3f us" % (src, dst, LATENCY_MIN / US))

    worst = None
    lat_min, lat_max = None, None
    slow = 0
    for exp in expected:
        out = exp.matched
        if not isinstance(out, Unit) or exp.copy or exp.queued:
            continue
        if disrupted(exp.unit.t, windows, direction):
            continue
        lat = out.t - exp.unit.t
        in_span = any(lo <= out.t <= hi for lo, hi in spans)
        # behind a long duplicate the bound grows by that duplicate's own length at most
        bound = LATENCY_LIMIT + (LONG_DUPLICATE if in_span else 0)
        if lat > LATENCY_LIMIT and in_span:
            deliberate += 1
        else:
            lat_min = lat if lat_min is None else min(lat_min, lat)
            lat_max = lat if lat_max is None else max(lat_max, lat)
        if lat > bound:
            slow += 1
            if worst is None or lat > worst[0]:
                worst = (lat, exp)
    if lat_min is not None:
        report.note("%s -> %s latency %.3f .. %.3f us" % (src, dst, lat_min / US, lat_max / US))
    if deliberate:
        report.note("%s -> %s: %d units over 1.5 us behind a long duplicate (deliberate)" % (src, dst, deliberate))
    if slow:
        report.fail("%s -> %s: %d units over their latency bound, worst %.3f us (%s)" % (
            src, dst, slow, worst[0] / US, worst[1].unit.describe()))
    else:
        report.ok("%s -> %s latency within 1.5 us" % (src, dst))

    if pairs is not None:
        pairs += unit_pairs(src, dst, expected, outputs, windows, spans)
    return expected


def unit_pairs(src, dst, expected, outputs, windows, spans):
    """One record per input unit with the output it became, then every output left over."""
    direction = src + dst
    records = []
    taken = set()
    for exp in expected:
        out = exp.matched if isinstance(exp.matched, Unit) else None
        if out is None:
            status = exp.matched if isinstance(exp.matched, str) else "unmatched"
        elif exp.copy:
            status = "copy"
        elif exp.held:
            status = "held"
        elif exp.queued:
            status = "queued"
        elif disrupted(exp.unit.t, windows, direction):
            status = "disrupted"
        else:
            status = "forwarded"
        if out is not None:
            taken.add(id(out))
        records.append({
            "src": src, "dst": dst, "kind": exp.unit.kind, "seq": exp.unit.seq,
            "t_in": exp.unit.t, "t_out": out.t if out else None,
            "latency": out.t - exp.unit.t if out else None, "status": status,
            "long_span": bool(out) and any(lo <= out.t <= hi for lo, hi in spans),
            "line_in": exp.unit.index, "line_out": out.index if out else None})
    for out in outputs:
        if id(out) not in taken:
            records.append({
                "src": src, "dst": dst, "kind": out.kind, "seq": out.seq, "t_in": None, "t_out": out.t,
                "latency": None, "status": "unpaired", "long_span": False, "line_in": None,
                "line_out": out.index})
    return records


# checker

def checker_config(writes, port):
    """The checker's settings as last written, and each write to its settings and its
    control register in time order. A control write is kept when it resets the window
    state: a clear, a disable, or an enable of a disabled checker."""
    base = CHECKER_WINDOW[port]
    config = {"timeout": 20, "grace": 2, "window": 2048, "writes": []}
    enabled = True
    for rec in writes:
        off = rec["addr"] - base
        data = rec["data"]
        if off == 0x004:
            config["timeout"] = data & 0xFFFF or 1
            config["writes"].append((rec["t"], "settings", {"timeout": config["timeout"] * US}))
        elif off == 0x008:
            config["grace"] = data & 0xFF
            config["writes"].append((rec["t"], "settings", {"grace": config["grace"] * US}))
        elif off == 0x00C:
            config["window"] = 2048 if data & 0xFFF == 0 or data > 2048 else data & 0xFFF
            config["writes"].append((rec["t"], "settings", {"window": config["window"]}))
        elif off == 0x000:
            enable = bool(data & 1)
            if not enable or data & 2 or not enabled:
                config["writes"].append((rec["t"], "control", enable))
            enabled = enable
    return config


def calibrate(units, events, records):
    """Trace time of core timestamp 0, from framer and rule events tied to input units,
    or from a link loss after a clock stop."""
    offsets = []
    by_number = {}
    for port_dir, listed in units.items():
        for unit in listed:
            by_number.setdefault((port_dir, unit.kind, unit.seq), []).append(unit)
    for e in events:
        if e["source"] == SRC_RULES and e["code"] == 0x10:
            delay = 250_000
            kind = ("pkt", "dllp", "dllp")[(e["info"] >> 12) & 3] if (e["info"] >> 12) & 3 < 3 else None
        elif e["source"] == 1 and e["code"] in (0x04, 0x06):
            delay = 300_000
            kind = "pkt"
        else:
            continue
        port = e["dir"]
        for unit in by_number.get(((port, "in"), kind, e["seq"]), []):
            offsets.append(unit.t + delay - e["ts"] * 12_500)
    if not offsets:
        stops = [r for r in records if r["type"] == "stim" and r.get("what") == "clock_stop"]
        downs = [e for e in events if e["source"] == 0 and e["code"] == 0x01]
        for stop in stops:
            for e in downs:
                if e["dir"] == stop.get("port"):
                    offsets.append(stop["t"] + 100_000 - e["ts"] * 12_500)
                    break
    if not offsets:
        return None
    offsets.sort()
    # several units share a number, so take the most common offset band
    band = [bisect.bisect_left(offsets, o + 1 * US) - bisect.bisect_right(offsets, o - 1 * US) for o in offsets]
    best = offsets[band.index(max(band))]
    near = [x for x in offsets if abs(x - best) < 1 * US]
    return near[len(near) // 2]


def cut_by_receive_reset(expected, outages, port):
    """Packets of `port` that its own receive reset cut, which the card sent on ended
    with EDB or not at all. The link stays up, so only the forwarded result tells
    whether the framer closed a packet before the reset or aborted it."""
    cut = set()
    for exp in expected:
        unit = exp.unit
        if exp.copy or unit.kind != "pkt" or unit.aborted:
            continue
        if not any(o.kind == "receive" and o.port == port and o.lost <= unit.t < o.blind for o in outages):
            continue
        out = exp.matched
        if (isinstance(out, Unit) and out.end != "END") or (isinstance(out, str) and out.startswith("lost")):
            cut.add(id(unit))
    return cut


def checker_inputs(port, units, outages, windows, config, origin, cut=(), seen=()):
    """Tap events of checker `port` in time order: its sender's packets in, ACK/NAKs out.
    Units that arrive while the port has no link never reach the tap unless they are in
    `seen`, and a packet cut by a receive reset reaches it aborted."""
    taps = []
    # a unit seen after a receive reset started came before the framer's deskew loss
    late = [unit.t + RX_TAP_DELAY + 1 for unit in units.get((port, "in"), []) if id(unit) in seen]
    for outage in outages:
        if outage.port != port:
            continue
        error_t = max([outage.blind] + [t for t in late if outage.blind <= t < outage.up])
        if outage.down is not None:
            if outage.kind == "receive":
                # lanes that never aligned after a receive reset take its link down later
                taps.append((error_t, "error", None))
            taps.append((outage.down, "down", None))
            if outage.up != float("inf"):
                taps.append((outage.up + RX_TAP_DELAY, "up", None))
        elif outage.kind == "reset" and outage.blind > 0:
            taps.append((outage.blind, "reset", None))
        elif outage.kind == "receive":
            # the link stays up, and the framer's deskew loss arms the checker
            taps.append((error_t, "error", None))
    for unit in units.get((port, "in"), []):
        if id(unit) not in seen and unseen(unit, outages, RX_TAP_DELAY):
            continue
        if unit.kind == "pkt":
            taps.append((unit.t + RX_TAP_DELAY, "cut" if id(unit) in cut else "pkt", unit))
        elif unit.kind == "junk" or (unit.kind == "skip" and unit.code_err):
            taps.append((unit.t + RX_TAP_DELAY, "error", unit))
    for unit in units.get((port, "out"), []):
        if unit.kind == "dllp" and unit.dtype in (DLLP_ACK, DLLP_NAK) and unit.good:
            taps.append((unit.t, "dllp", unit))
    # a host write lands within [HOST_WRITE_EARLY, HOST_WRITE_LATE] of its start
    for t, kind, value in config["writes"]:
        taps.append((t + HOST_WRITE_EARLY, kind, (t + HOST_WRITE_LATE, value)))
    taps.sort(key=lambda x: x[0])
    return taps


def control_options(taps):
    """Tap lists for each place where a CHECK_CONTROL write can land: as early as it can,
    or just after any packet tapped before the latest time. The packet the checker then
    synchronizes on differs between them."""
    controls = [i for i, tap in enumerate(taps) if tap[1] == "control"]
    places = []
    for i in controls:
        lo, hi = taps[i][0], taps[i][2][0]
        places.append([lo] + [tap[0] + 1 for tap in taps if tap[1] in ("pkt", "cut") and lo <= tap[0] < hi])
    options = []
    for combo in itertools.product(*places):
        moved = list(taps)
        for i, at in zip(controls, combo):
            moved[i] = (at,) + taps[i][1:]
        options.append(sorted(moved, key=lambda x: x[0]))
        if len(options) > CHECKER_CHOICES:
            break
    return options


def checker_misses(predicted, actual, allowed):
    pool = list(actual)
    misses = 0
    for p in predicted:
        hit = next((a for a in pool if a["code"] == p.code and a["seq"] == p.seq), None)
        if hit is not None:
            pool.remove(hit)
        elif not p.optional:
            misses += 1
    return misses + sum(1 for a in pool if a["code"] not in allowed)


def run_checker(port, taps, config, end_t):
    model = chk.Checker(*chk.DEFAULTS, TAP_MARGIN)
    for t, kind, unit in taps:
        if kind == "pkt":
            model.packet(t, unit.seq, unit.good, unit.data)
        elif kind == "cut":
            model.packet(t, unit.seq, False, unit.data)
        elif kind == "dllp":
            model.dllp(t, unit.dtype == DLLP_NAK, unit.seq)
        elif kind == "error":
            model.receive_error(t)
        elif kind == "down":
            model.link_down(t)
        elif kind == "up":
            model.link_up(t)
        elif kind == "settings":
            model.settings(t, unit[0], **unit[1])
        elif kind == "control":
            model.control(t, unit[1])
        elif kind == "reset":
            model.advance_time(t)
            model.defaults()
    model.finish(end_t)
    return model.events


def compare_events(port, predicted, actual, windows, sram_faults, report):
    report.step("checker %s: %d events predicted (%d optional), %d reported" % (
        port, len(predicted), sum(p.optional for p in predicted), len(actual)))
    pool = list(actual)
    missing = []
    for p in predicted:
        hit = next((a for a in pool if a["code"] == p.code and a["seq"] == p.seq), None)
        if hit is not None:
            pool.remove(hit)
        elif not p.optional:
            missing.append(p)
    allowed = {chk.EV_SRAM_FAULT, chk.EV_COMPARE_PARTIAL, chk.EV_CHECKER_OVERRUN} if sram_faults else set()
    extra = [a for a in pool if a["code"] not in allowed]
    for p in missing[:8]:
        report.fail("checker %s: predicted %s not reported" % (port, p))
    for a in extra[:8]:
        name = chk.NAMES.get(a["code"], "code 0x%02x" % a["code"])
        report.fail("checker %s: reported %s seq %d (info 0x%08x) not predicted" % (port, name, a["seq"], a["info"]))
    if not missing and not extra:
        report.ok("checker %s: every event predicted, none extra" % port)


def main(argv):
    report = Report()
    if len(argv) != 3:
        print("usage: check.py SCENARIO TRACE")
        print("FAIL: wrong arguments")
        return 2
    report.step("reading %s and %s" % (argv[1], argv[2]))
    scenario = load_scenario(argv[1], report)
    records = load_trace(argv[2], report)
    if scenario is None or records is None:
        return finish(report)

    ends = [r for r in records if r["type"] == "end"]
    if not ends:
        report.fail("trace has no end record")
        return finish(report)
    end_t = ends[-1]["t"]
    units, bad = wire_units(records, report)
    writes = [r for r in records if r["type"] == "reg" and r.get("op") == "w"]
    reads = [r for r in records if r["type"] == "reg" and r.get("op") == "r"]
    events = [r for r in records if r["type"] == "event"]
    for e in events:
        for key in ("dir", "code", "source", "seq", "info"):
            if key not in e:
                report.fail("event record on line %d lacks %s" % (e["_line"], key))
                return finish(report)
    report.ok("trace parsed: %d records, %d wire units, %d register writes, %d events" % (
        len(records), sum(len(v) for v in units.values()), len(writes), len(events)))
    if any(e["code"] == EV_EVENTS_LOST for e in events):
        report.fail("events were lost in capture, so the event checks are incomplete")

    # the emulator image terminates both ports, so it has its own checks
    if scenario.get("variant", "INLINE") == "EMULATOR":
        import emulator
        emulator.check_run(scenario, records, units, writes, reads, events, end_t, report,
                           sys.modules[__name__])
        return finish(report)

    origin = calibrate(units, events, records)
    if origin is None:
        report.note("no event ties core time to the trace")
    else:
        report.note("core timestamp 0 at %.3f us of the trace" % (origin / US))

    # a memory reset, from the testbench or from the soft reset register, may lose shadow writes
    soft_mem_reset = any(r["type"] == "reg" and r.get("op") == "w" and r["addr"] == SOFT_RESET and
                         r["data"] >> 4 & 1 for r in records)
    sram_faults = soft_mem_reset or any(r["type"] == "stim" and (r.get("what") == "reset" and r.get("domain") == "mem" or
                                               str(r.get("port", "")).startswith("sram"))
                      for r in records)

    def check_all(outages, report, pairs=None):
        windows = disruptions(records, outages)
        resets = sorted({o.blind for o in outages if o.kind == "reset" and o.blind > 0})
        for outage in outages:
            report.note(outage.describe())
        for lo, hi, why, port, domain in windows:
            if domain == "from_port":
                report.note("%s: units from port %s may be cut or lost from %.1f us" % (why, port, lo / US))
            elif domain == "to_port":
                report.note("%s: units toward port %s may be cut or lost from %.1f to %.1f us" % (
                    why, port, lo / US, hi / US))
            else:
                report.note("%s: units from %.1f us may be cut or lost" % (why, lo / US))
        cut = {}
        for direction in ("AB", "BA"):
            changes = changes_from_registers(writes, reads, direction)
            expected = check_direction(direction, units, changes, resets, windows, outages, events, end_t,
                                       origin, report, pairs)
            cut[direction[0]] = cut_by_receive_reset(expected, outages, direction[0])
        for port in ("A", "B"):
            config = checker_config(writes, port)
            report.step("checker %s: timeout %d us, grace %d us, window %d" % (
                port, config["timeout"], config["grace"], config["window"]))
            if cut[port]:
                report.note("checker %s: %d packets cut by a receive reset of port %s" % (port, len(cut[port]), port))
            options = control_options(checker_inputs(port, units, outages, windows, config, origin, cut[port]))
            if len(options) > CHECKER_CHOICES:
                report.fail("checker %s: more than %d places for its control writes to land" % (
                    port, CHECKER_CHOICES))
                continue
            actual = [e for e in events if e["dir"] == port and e["source"] == SRC_CHECKER]
            allowed = {chk.EV_SRAM_FAULT, chk.EV_COMPARE_PARTIAL, chk.EV_CHECKER_OVERRUN} if sram_faults else set()
            choices = [run_checker(port, taps, config, end_t) for taps in options]
            predicted = min(choices, key=lambda p: checker_misses(p, actual, allowed))
            if len(choices) > 1:
                report.note("checker %s: %d places for its control writes to land, the closest taken" % (
                    port, len(choices)))
            compare_events(port, predicted, actual, windows, sram_faults, report)

    # a skip ordered set inside a release window may or may not bring the link back, so
    # try each choice and keep the one that explains the trace best
    outages = link_plan(records, units, soft_resets(records))
    open_choices = [o for o in outages if len(o.choices) > 1]
    combos = list(itertools.product(*[o.choices for o in open_choices]))
    if len(combos) > LINK_CHOICES:
        report.fail("%d ways for the links to come back, more than the %d the model tries" % (
            len(combos), LINK_CHOICES))
        return finish(report)
    if len(combos) > 1:
        best = None
        for combo in combos:
            for outage, up in zip(open_choices, combo):
                outage.up = up
            trial = Report()
            trial.quiet = True
            check_all(outages, trial)
            if best is None or len(trial.failures) < best[0]:
                best = (len(trial.failures), combo)
        for outage, up in zip(open_choices, best[1]):
            outage.up = up
            report.note("port %s, %s: a skip ordered set lies in the release window, so the link may "
                        "come back on any of the sets at %s us; the set at %.3f us fits best" % (
                            outage.port, outage.why, ", ".join("%.3f" % (c / US) for c in outage.choices),
                            up / US))
    pairs = []
    check_all(outages, report, pairs)
    check_lanes(outages, records, units, events, origin, report)
    write_pairs(os.path.join(os.path.dirname(os.path.abspath(argv[2])), "pairs.jsonl"), pairs, report)
    return finish(report)


def write_pairs(path, pairs, report):
    """Keep the pairing beside the trace, so the latency scripts use the model's own."""
    try:
        with open(path, "w") as handle:
            for record in pairs:
                handle.write(json.dumps(record) + "\n")
    except OSError as error:
        report.fail("unit pairs cannot be written to %s: %s" % (path, error))
        return
    counts = {}
    for record in pairs:
        counts[record["status"]] = counts.get(record["status"], 0) + 1
    report.note("unit pairs in %s: %s" % (path, ", ".join("%s %d" % item for item in sorted(counts.items()))))


def finish(report):
    if report.failures or report.checks == 0:
        print("FAIL: %d of %d checks failed" % (len(report.failures), report.checks))
        for f in report.failures[:20]:
            print("  reason: " + f)
        return 1
    print("PASS: %d checks" % report.checks)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
