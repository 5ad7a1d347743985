# Partner engine model of the emulator image

import copy
import itertools

from link import Unit, transform, crc32, DLLP_ACK, DLLP_NAK, SEQ_MOD, HALF
from rules import changes_from_registers, Engine, Change, ACT_NONE, ACT_SEQ, ACT_CRC, ACT_DROP

US = 1_000_000
NS = 1_000
MASK32 = 0xFFFFFFFF

# Pin-to-engine and engine-to-pin delays. The upper engine-to-pin figure is a full transmit
# FIFO (128 beats) behind the rule engine's pipeline, its output FIFO and the slice.
PIN_TO_ENGINE = (150 * NS, 800 * NS)
ENGINE_TO_PIN = (200 * NS, 3600 * NS)
UNIT_MAX = 1300 * NS            # a unit already leaving the engine, 64 beats at line pace
HOST_DELAY = 3 * US             # a logged register write to its effect, at most
SLACK = 500 * NS
RESET_SETTLE = 5 * US

SRC_LINK = 0
SRC_FRAMER = 1
SRC_CHECKER = 3
SRC_ENGINE = 7
EV_LINK_DOWN = 0x01
EV_LINK_UP = 0x02
EV_LANE_NOT_ALIGNED = 0x0C
EV_CRC_ERROR = 0x04
EV_ABORTED = 0x06
EV_GEN_REFUSED = 0x40
EV_ENGINE_REPLAY = 0x41
EV_ENGINE_NAK = 0x42
EV_ENGINE_ACK_BEYOND = 0x43
EV_ENGINE_WINDOW_FULL = 0x44
EV_GEN_DONE = 0x45
ENGINE_NAMES = {
    EV_GEN_REFUSED: "EV_GEN_REFUSED", EV_ENGINE_REPLAY: "EV_ENGINE_REPLAY",
    EV_ENGINE_NAK: "EV_ENGINE_NAK", EV_ENGINE_ACK_BEYOND: "EV_ENGINE_ACK_BEYOND",
    EV_ENGINE_WINDOW_FULL: "EV_ENGINE_WINDOW_FULL", EV_GEN_DONE: "EV_GEN_DONE",
}

# partner engine windows and registers
ENGINE_WINDOW = {"A": 0xD000, "B": 0xE000}
RULE_DIRECTION = {"A": "AB", "B": "BA"}
GEN_CONTROL = 0x000
GEN_SEED = 0x008
GEN_TYPE = 0x00C
GEN_NEXT = 0x010
GEN_COUNT = 0x014
GEN_GAP = 0x018
GEN_WINDOW = 0x01C
GEN_TIMEOUT = 0x020
ENGINE_CLEAR = 0x02C
RESP_CONTROL = 0x030
RESP_EXPECT = 0x038
SEED_RESET = 0x00000001


def dist(a, b):
    return (a - b) % SEQ_MOD


def pending(ns, la):
    """Packets outstanding below ns when la is the newest ACK; an ACK of a later packet
    leaves none."""
    out = dist(ns, la + 1)
    return out if out <= HALF else 0


# generator functions

def xorshift(x):
    x &= MASK32
    x ^= (x << 13) & MASK32
    x ^= x >> 17
    x ^= (x << 5) & MASK32
    return x


SBOX = [0xC, 0x5, 0x6, 0xB, 0x9, 0x0, 0xA, 0xD, 0x3, 0xE, 0xF, 0x8, 0x4, 0x7, 0x1, 0x2]


def length_draw(seed, n):
    """Keyed bijection of the low eight bits of n, so every 256 consecutive numbers take
    each draw once."""
    x = n & 0xFF
    for r in range(3):
        x ^= seed >> 8 * r & 0xFF
        x = SBOX[x >> 4] << 4 | SBOX[x & 15]
        x = sum((x >> (2 * i + 1) & 1) << (4 + i) | (x >> (2 * i) & 1) << i for i in range(4))
    return x ^ (seed >> 24 & 0xFF)


def length_words(seed, n):
    return 3 + (length_draw(seed, n) * 63 >> 7)


def body_word(seed, n, j):
    return xorshift(seed ^ ((n & 0xFFF) << 20) ^ (1 << 19) ^ ((j & 0x7F) << 12))


def generated(seed, n, ptype):
    """Packet n from header to CRC, as the transmit framer sends it."""
    words = length_words(seed, n)
    data = bytearray([(n >> 8) & 0x0F, n & 0xFF, words, ptype & 0xFF])
    for j in range(1, words - 1):
        data += body_word(seed, n, j).to_bytes(4, "little")
    return bytes(data) + crc32(data).to_bytes(4, "little")


def packet_unit(seed, n, ptype, port):
    rec = {"t": 0, "port": port, "dir": "out", "kind": "pkt",
           "bytes": generated(seed, n, ptype).hex(), "end": "END"}
    return Unit(rec, 0)


def columns(unit):
    if unit.kind == "pkt":
        return (len(unit.data) + 2 + 7) // 8
    if unit.kind == "skip":
        return 1 + int(unit.record.get("nskp", 0))
    return 1


# expected events

class Expect:
    def __init__(self, code, seqs, t, optional=False, why="", info_mask=0, info=0):
        self.code = code
        self.seqs = {s % SEQ_MOD for s in seqs} if seqs is not None else None
        self.t = t
        self.optional = optional
        self.why = why
        self.info_mask = info_mask
        self.info = info

    def accepts(self, event):
        return event["code"] == self.code and (self.seqs is None or event["seq"] in self.seqs) and \
            (event["info"] & self.info_mask) == self.info

    def __repr__(self):
        seq = "any seq" if self.seqs is None else "seq " + "/".join(str(s) for s in sorted(self.seqs)[:4])
        return "%s %s at %.3f us%s" % (ENGINE_NAMES.get(self.code, hex(self.code)), seq, self.t / US,
                                       " (optional: %s)" % self.why if self.optional else "")


class History:
    """A value against trace time, set in time order."""

    def __init__(self, value):
        self.points = [(float("-inf"), value)]

    def set(self, t, value):
        while len(self.points) > 1 and self.points[-1][0] > t:
            self.points.pop()
        self.points.append((t, value))

    def at(self, t):
        for when, value in reversed(self.points):
            if when <= t:
                return value
        return self.points[0][1]

    @property
    def now(self):
        return self.points[-1][1]


class Timing:
    """Delay bounds of one run; the scenario's model section can widen them."""

    def __init__(self, settings):
        def us(key, default):
            return int(settings.get(key, default / US) * US)
        self.p2e = (PIN_TO_ENGINE[0], us("pin_to_engine_max_us", PIN_TO_ENGINE[1]))
        self.e2p = (ENGINE_TO_PIN[0], us("engine_to_pin_max_us", ENGINE_TO_PIN[1]))
        self.lag = (self.p2e[0] + self.e2p[0], self.p2e[1] + self.e2p[1])
        self.replay_deadline = us("replay_deadline_us", self.lag[1] + UNIT_MAX + SLACK)
        self.dllp_deadline = us("dllp_deadline_us", self.p2e[1] + UNIT_MAX + self.e2p[1] + SLACK)


TX_RECOVERY = 20 * US
WINDOW_TAIL = 100 * US          # how far the common disruption windows reach past their end


def receive_recovery(units, port, end):
    """Time the card first acknowledges a device packet that started after a receive-side
    disruption ended, so that its receive path works again."""
    fresh = set()
    merged = sorted(units.get((port, "in"), []) + units.get((port, "out"), []), key=lambda u: u.t)
    for unit in merged:
        if unit.t <= end:
            continue
        if unit.dir == "in" and unit.kind == "pkt" and unit.good:
            fresh.add(unit.seq)
        elif unit.dir == "out" and unit.kind == "dllp" and unit.good and unit.dtype == DLLP_ACK and unit.seq in fresh:
            return unit.t
    return None


def port_spans(windows, port, resets, ever_up, units, lag):
    """Spans in which units of one port may be cut or lost: its own link, its own receive
    and transmit domains, and the core. A clock stop on the other port is not one, and
    neither is a clock that never ran. A receive-side span lasts until the card
    acknowledges a fresh device packet, a transmit-side one TX_RECOVERY past the reset."""
    spans = []
    for lo, hi, why, wport, domain in windows:
        if domain == "link" and wport == port and not ever_up:
            continue
        end = hi - WINDOW_TAIL
        if (domain == "link" and wport == port) or domain == "rx_" + port.lower():
            back = receive_recovery(units, port, end) if hi != float("inf") else None
            spans.append((lo, hi if back is None else back + lag, why, "rx"))
        elif domain == "tx_" + port.lower():
            spans.append((lo, min(hi, end + TX_RECOVERY), why, "tx"))
    for t, duration in resets:
        spans.append((t - 2 * US, t + duration + RESET_SETTLE, "core reset", "core"))
    return spans


def in_span(t, spans, sides=("rx", "tx", "core")):
    return next((why for lo, hi, why, side in spans if side in sides and lo <= t <= hi), None)


class LinkState:
    """The receive link of each port against trace time, from link events when core time
    is tied to the trace, else from the clock stimuli."""

    def __init__(self, events, origin, records):
        self.points = {"A": [], "B": []}
        self.exact = origin is not None
        for port in "AB":
            mine = [e for e in events if e["dir"] == port and e["source"] == SRC_LINK and
                    e["code"] in (EV_LINK_UP, EV_LINK_DOWN, EV_LANE_NOT_ALIGNED)]
            if not mine:
                continue
            if origin is not None:
                self.points[port] = [(origin + e["ts"] * 12_500, e["code"] == EV_LINK_UP) for e in mine]
            else:
                self.points[port] = [(float("-inf"), True)]
                for rec in records:
                    if rec["type"] == "stim" and rec.get("port") == port:
                        if rec.get("what") == "clock_stop":
                            self.points[port].append((rec["t"], False))
                        elif rec.get("what") == "clock_start":
                            self.points[port].append((rec["t"] + 40 * US, True))
            self.points[port].sort(key=lambda p: p[0])

    def up(self, port, t):
        state = False
        for when, value in self.points[port]:
            if when <= t:
                state = value
        return state

    def up_throughout(self, port, lo, hi):
        """Up over the whole span, so that the engine's timer ran all along."""
        return self.up(port, lo) and not any(lo <= when <= hi and not value for when, value in self.points[port])

    def known(self, port):
        return bool(self.points[port])

    def returns(self, port):
        return [t for t, value in self.points[port] if value and t != float("-inf")]


class Sender:
    """Generator, send window and replay of one port, checked against the packets at the
    card's pins and the device's ACKs and NAKs."""

    def __init__(self, port, timing, report, link):
        self.port = port
        self.timing = timing
        self.report = report
        self.link = link
        self.expected = []
        self.problems = 0
        self.stats = {"new": 0, "replayed": 0, "replays": 0, "same_as_first": 0, "same_after_reset": 0,
                      "dropped": 0, "cut": 0, "refused": 0}
        self.firsts = {}
        self.before_reset = {}
        self.rules = Engine()
        self.counts = {}
        self.reset(float("-inf"))

    def fail(self, text):
        self.problems += 1
        if self.problems <= 12:
            self.report.fail("engine %s sender: %s" % (self.port, text))

    def tally(self, k, sure=1, maybe=0):
        """Counter k of the engine window, as a range where the pins leave it open."""
        lo, hi = self.counts.get(k, (0, 0))
        self.counts[k] = (lo + sure, hi + sure + maybe)

    def reset(self, t):
        for p, data in self.firsts.items():
            self.before_reset[(self.seed, self.ptype, p)] = data
        self.counts = {k: (0, 0) for k in (0, 1, 2, 3, 4, 5, 6, 13)}
        self.seed = SEED_RESET
        self.ptype = 0
        self.ns = 0
        self.la = History(SEQ_MOD - 1)
        self.la_sure = History(SEQ_MOD - 1)
        self.window = 2048
        self.timeout = 20 * US
        self.count = 0
        self.gap = 0
        self.started = False
        self.stop_t = None
        self.sent_since_start = 0
        self.active = False
        self.sp = None
        self.triggers = []
        self.restart = (t, t)
        self.timer_reported = None
        self.full = False
        self.full_checks = []
        self.settle_until = t + RESET_SETTLE
        self.rules.apply(Change(t, t, t, "reset"))
        self.firsts = {}

    # views of the send window as the engine may have known it

    def la_lo(self, tp):
        return self.la_sure.at(tp - self.timing.lag[1])

    def la_hi(self, tp):
        return self.la.at(tp - self.timing.lag[0])

    def outstanding(self, la):
        return dist(self.ns, la + 1)

    def restart_at(self, lo, hi):
        self.restart = (max(self.restart[0], lo), max(self.restart[1], hi))

    # host writes

    def write(self, t, offset, data):
        refusable = offset in (GEN_SEED, GEN_TYPE, GEN_NEXT) or (offset == ENGINE_CLEAR and data & 1)
        if refusable:
            outstanding = self.outstanding(self.la.now) > 0 and offset != ENGINE_CLEAR
            if self.started or outstanding:
                self.stats["refused"] += 1
                self.tally(13)
                mask = 0xFFF | (1 << 16) | ((1 << 17) if offset != ENGINE_CLEAR else 0)
                info = offset | (int(self.started) << 16) | (int(bool(outstanding)) << 17)
                self.expected.append(Expect(EV_GEN_REFUSED, None, t, info_mask=mask, info=info))
                return
        if offset == GEN_CONTROL:
            if data & 1 and not self.started:
                self.started = True
                self.stop_t = None
                self.sent_since_start = 0
            elif not data & 1 and self.started:
                self.started = False
                self.stop_t = t
        elif offset == GEN_SEED:
            self.seed = data
        elif offset == GEN_TYPE:
            self.ptype = data & 0xFF
        elif offset == GEN_NEXT:
            self.ns = data & 0xFFF
            self.la.set(t, (self.ns - 1) % SEQ_MOD)
            self.la_sure.set(t, (self.ns - 1) % SEQ_MOD)
            self.active = False
            self.sp = None
        elif offset == GEN_COUNT:
            self.count = data
        elif offset == GEN_GAP:
            self.gap = data & 0xFFFF
        elif offset == GEN_WINDOW:
            self.window = data if 1 <= data <= 2048 else 2048
        elif offset == GEN_TIMEOUT:
            self.timeout = max(1, data & 0xFFFF) * US
        elif offset == ENGINE_CLEAR and data & 1:
            self.la.set(t, (self.ns - 1) % SEQ_MOD)
            self.la_sure.set(t, (self.ns - 1) % SEQ_MOD)
            self.triggers = []

    # device ACKs and NAKs at the pins

    def dllp(self, t, nak, n, spans):
        """A device DLLP at the pins. While the port's receive side is disrupted the card
        may not have taken it, so it moves only the possible view of LA."""
        if self.link.known(self.port) and not self.link.up(self.port, t + self.timing.p2e[0]) and \
                not self.link.up(self.port, t + self.timing.p2e[1]):
            return
        sure = not in_span(t, spans, ("rx", "core"))
        if nak:
            self.tally(5, int(sure), int(not sure))
        if sure and 1 <= dist(n, self.la_sure.now) <= self.outstanding(self.la_sure.now):
            self.la_sure.set(t, n)
        la = self.la.now
        k = dist(n, la)
        out = self.outstanding(la)
        if 1 <= k <= out:
            self.tally(4, int(sure), int(not sure))
            self.la.set(t, n)
            self.restart_at(t + self.timing.p2e[0] if sure else self.restart[0], t + self.timing.p2e[1])
            if self.outstanding(n) < self.window:
                self.full = False
        elif out < k <= HALF:
            self.tally(6, int(sure), int(not sure))
            self.expected.append(Expect(EV_ENGINE_ACK_BEYOND, [n], t, not sure, "device DLLP in a disruption"))
            return
        elif k != 0:
            self.tally(6, int(sure), int(not sure))
            return
        if nak and self.outstanding(self.la.now) > 0:
            self.triggers.append({"t": t, "n": n, "certain": sure, "during": self.active})

    def link_return(self, t):
        self.restart_at(t, t)

    # deadlines

    def deadlines(self, t, spans):
        timing = self.timing
        out = self.outstanding(self.la.at(t))
        for trig in self.triggers:
            if trig["certain"] and out > 0 and t > trig["t"] + timing.replay_deadline and \
                    not in_span(t, spans):
                trig["certain"] = False
                self.fail("no replay within %.1f us of the device's NAK %d at %.3f us" % (
                    timing.replay_deadline / US, trig["n"], trig["t"] / US))
        if out > 0 and self.link.up_throughout(self.port, self.restart[1], t) and \
                self.timer_reported != self.restart[1]:
            due = self.restart[1] + self.timeout + UNIT_MAX + timing.e2p[1] + SLACK
            if t > due and not in_span(t, spans) and not in_span(self.restart[1] + self.timeout, spans):
                self.timer_reported = self.restart[1]
                self.fail("the replay timer (%d us) was due by %.3f us with %d packets outstanding, "
                          "and no replay followed" % (self.timeout / US, due / US, out))

        # a window-full event is certain when no ACK could have let the next packet go
        keep = []
        for check in self.full_checks:
            wants = check["t"] + UNIT_MAX + check["gap"] * 12_500
            if t < wants + timing.lag[1]:
                keep.append(check)
                continue
            lo = self.la.at(check["t"] - timing.lag[1])
            hi = self.la.at(wants - timing.lag[0])
            certain = pending(check["ns"], hi) >= check["window"]
            possible = pending(check["ns"], lo) >= check["window"]
            if possible:
                self.expected.append(Expect(EV_ENGINE_WINDOW_FULL, [check["ns"]], check["t"], not certain,
                                            "ACKs in flight as the window fills"))
        self.full_checks = keep

    def timer_explains(self, tp):
        """The timer may have asked for a replay that reaches the pins at tp; it runs only
        while the port's link is up."""
        decided = tp - self.timing.e2p[0]
        return decided >= self.restart[0] + self.timeout and self.link.up(self.port, decided)

    # packets at the pins

    def candidates(self, tp, spans):
        """Numbers the next packet to leave the engine may carry, most likely first."""
        lo, hi = self.la_lo(tp), self.la_hi(tp)
        found = []
        if self.active:
            found.append(("cont", self.sp))
        found.append(("new", self.ns))
        if self.outstanding(hi) > 0:
            for i in range(dist(hi, lo) + 1):
                p = (lo + 1 + i) % SEQ_MOD
                if p != self.ns and (not self.active or p != self.sp):
                    found.append(("start", p))
        if in_span(tp, spans):
            # units lost in a reset or a clock stop let the numbers jump ahead
            if self.active:
                for i in range(1, dist(self.ns, self.sp)):
                    found.append(("cont", (self.sp + i) % SEQ_MOD))
            for i in range(1, 64):
                found.append(("new", (self.ns + i) % SEQ_MOD))
            for i in range(self.outstanding(lo)):
                p = (lo + 1 + i) % SEQ_MOD
                if ("start", p) not in found and (not self.active or p != self.sp):
                    found.append(("start", p))
        return found

    def packet(self, tp, unit, spans):
        disrupted = in_span(tp, spans)
        for _ in range(16):
            dropped = None
            for kind, p in self.candidates(tp, spans):
                pre = packet_unit(self.seed, p, self.ptype, self.port)
                trial = copy.deepcopy(self.rules) if self.rules.rules else self.rules
                rule = trial.decide(pre)
                action = rule.action if rule else ACT_NONE
                if action == ACT_DROP:
                    dropped = dropped or (kind, p, trial)
                    continue
                data, end = transform(pre, action if action in (ACT_SEQ, ACT_CRC) else ACT_NONE,
                                      rule.param if rule else 0)
                if unit.end == "END" and unit.data == data:
                    whole = True
                elif unit.end != "END" and data[:len(unit.data)] == unit.data:
                    whole = False
                else:
                    continue
                self.rules = trial
                if not whole:
                    self.stats["cut"] += 1
                    if not disrupted:
                        self.fail("packet %d left the card cut (%s) at %.3f us" % (p, unit.end, tp / US))
                self.take(kind, p, tp, spans, unit if action == ACT_NONE and whole else None)
                return
            if dropped is None:
                break
            # a rule dropped the next unit, which still left the engine
            kind, p, trial = dropped
            self.rules = trial
            self.stats["dropped"] += 1
            self.take(kind, p, tp, spans, None)
        if tp < self.settle_until:
            self.report.note("engine %s: %s taken as a leftover of the reset" % (self.port, unit.describe()))
            return
        seq = unit.seq
        hint = ""
        if seq is not None and any(p == seq for _, p in self.candidates(tp, spans)):
            hint = ", and its bytes differ from the generated packet %d" % seq
        self.fail("%s is none of the packets the engine may send%s (next new %d, replay %s, "
                  "outstanding from %d)" % (unit.describe(), hint, self.ns,
                                            "at %d" % self.sp if self.active else "inactive",
                                            (self.la_lo(tp) + 1) % SEQ_MOD))
        # take its number where it fits, so that one error does not hide the rest
        if seq is not None and unit.good:
            if seq == self.ns:
                self.take("new", seq, tp, spans, None, quiet=True)
            elif 0 < dist(self.ns, seq) <= self.outstanding(self.la_lo(tp)):
                self.take("start", seq, tp, spans, None, quiet=True)

    def take(self, kind, p, tp, spans, observed, quiet=False):
        timing = self.timing
        disrupted = bool(in_span(tp, spans))
        if kind == "new":
            self.new_packet(p, tp, spans, quiet)
        else:
            self.stats["replayed"] += 1
            self.tally(1)
            known = [trig for trig in self.triggers if trig["t"] <= tp - timing.lag[0]]
            naks_here = [trig for trig in known if (trig["n"] + 1) % SEQ_MOD == p]
            ahead = self.active and 0 < dist(p, self.sp) <= dist(self.la_hi(tp) + 1, self.sp)
            if kind == "cont" and p == self.sp:
                # a NAK during the replay asks for a restart at the replay's own position
                if any(trig["during"] for trig in naks_here):
                    self.tally(2, 0, 1)
                    self.expected.append(Expect(EV_ENGINE_REPLAY, [p], tp, True,
                                                "restart at the replay's own position"))
                    self.drop_triggers(tp, naks_here)
            elif ahead and not naks_here:
                pass
            else:
                timer = self.timer_explains(tp)
                # with the link down no NAK can arrive and the timer is held, so a
                # disruption excuses the replay only while the link is up
                down = self.link.known(self.port) and not self.link.up(self.port, tp - timing.e2p[1]) and \
                    not self.link.up(self.port, tp - timing.e2p[0])
                if not known and not timer and (not disrupted or down) and not quiet:
                    self.fail("replay from %d at %.3f us without a device NAK or a timer expiry "
                              "(last restart %.3f us, timeout %d us%s)" % (
                                  p, tp / US, self.restart[0] / US, self.timeout / US,
                                  ", link down" if not self.link.up(self.port, tp - timing.e2p[0]) else ""))
                self.stats["replays"] += 1
                self.tally(2, int(bool(known) and not timer), int(bool(known) and timer))
                self.tally(3, int(timer and not known), int(timer and bool(known)) + int(disrupted and not timer))
                certain = bool(naks_here) and all(trig["t"] <= tp - timing.lag[1] for trig in naks_here)
                optional = disrupted or quiet or (ahead and not certain)
                mask, info = 0, 0
                if known and all(trig["t"] <= tp - timing.lag[1] for trig in known) and \
                        not self.timer_explains(tp + timing.e2p[0]):
                    mask, info = 3 << 24, 1 << 24
                elif not known and timer:
                    mask, info = 3 << 24, 2 << 24
                self.expected.append(Expect(EV_ENGINE_REPLAY, [p], tp, optional,
                                            "in a disruption" if disrupted else "an ACK may have moved the replay",
                                            info_mask=mask, info=info))
                self.drop_triggers(tp, known)
            self.sp = (p + 1) % SEQ_MOD
            self.active = self.sp != self.ns
            self.restart_at(tp - timing.e2p[1], tp - timing.e2p[0])
        if observed is not None:
            first = self.firsts.get(p)
            earlier = self.before_reset.get((self.seed, self.ptype, p))
            if first is None and earlier is not None:
                if earlier == observed.data:
                    self.stats["same_after_reset"] += 1
                else:
                    self.fail("packet %d at %.3f us differs from packet %d of the same seed before "
                              "the reset" % (p, tp / US, p))
            if first is None or kind == "new":
                self.firsts[p] = observed.data
            elif first == observed.data:
                self.stats["same_as_first"] += 1
            else:
                self.fail("packet %d at %.3f us differs from its first transmission" % (p, tp / US))

    def drop_triggers(self, tp, taken):
        """A replay start serves every request the engine knew of. A request that may have
        come just too late stays to explain a restart, without a deadline."""
        keep = []
        for trig in self.triggers:
            if trig in taken and trig["t"] <= tp - self.timing.lag[1]:
                continue
            if trig in taken:
                trig = dict(trig, certain=False)
            keep.append(trig)
        self.triggers = keep

    def new_packet(self, p, tp, spans, quiet):
        timing = self.timing
        disrupted = in_span(tp, spans)
        hi = self.la_hi(tp)
        if not quiet and not disrupted:
            allowed = self.started or (self.stop_t is not None and
                                       tp <= self.stop_t + HOST_DELAY + UNIT_MAX + timing.e2p[1])
            if not allowed:
                self.fail("new packet %d at %.3f us while the generator is stopped" % (p, tp / US))
            owed = [trig for trig in self.triggers if trig["certain"] and
                    tp > trig["t"] + timing.lag[1] + UNIT_MAX]
            if owed:
                self.fail("new packet %d at %.3f us ahead of the replay that the NAK %d at %.3f us "
                          "asked for" % (p, tp / US, owed[0]["n"], owed[0]["t"] / US))
                for trig in owed:
                    trig["certain"] = False
            if self.active and self.outstanding(hi) > 0:
                self.fail("new packet %d at %.3f us cuts short the replay at %d" % (p, tp / US, self.sp))
            if self.outstanding(hi) >= self.window:
                self.fail("new packet %d at %.3f us with %d packets outstanding against a window of %d" % (
                    p, tp / US, self.outstanding(hi), self.window))
            due = self.restart[1] + self.timeout + UNIT_MAX
            if self.outstanding(hi) > 0 and self.link.up_throughout(self.port, self.restart[1], tp) and \
                    not self.active and \
                    tp - timing.e2p[1] > due and not in_span(due, spans):
                self.fail("new packet %d at %.3f us after the replay timer was due at %.3f us" % (
                    p, tp / US, (due - UNIT_MAX) / US))
        if self.outstanding(self.la_lo(tp)) == 0:
            self.restart_at(tp - timing.e2p[1], tp - timing.e2p[0])
        elif self.outstanding(hi) == 0:
            self.restart_at(self.restart[0], tp - timing.e2p[0])
        skipped = dist(p, self.ns)
        self.tally(0, 1 + skipped)
        self.ns = (p + 1) % SEQ_MOD
        self.active = False
        self.sp = None
        self.stats["new"] += 1
        self.sent_since_start += 1 + skipped
        if self.count and self.started and self.sent_since_start >= self.count:
            self.started = False
            self.stop_t = tp
            self.expected.append(Expect(EV_GEN_DONE, [p], tp, info_mask=MASK32, info=self.count))
        if self.started and not self.full and self.outstanding(self.la_lo(tp)) >= self.window:
            self.full = True
            self.full_checks.append({"t": tp, "ns": self.ns, "window": self.window, "gap": self.gap})

    def finish(self, end_t, spans):
        self.deadlines(end_t - 4 * US, spans)


class Responder:
    """Responder of one port, checked against the device's packets and the card's ACKs and
    NAKs at the pins."""

    def __init__(self, port, timing, report, link):
        self.port = port
        self.timing = timing
        self.report = report
        self.link = link
        self.expected = []
        self.problems = 0
        self.stats = {"acks": 0, "naks": 0, "accepted": 0, "gaps": 0, "bad": 0, "behind": 0, "anchors": 0}
        self.switches = []
        self.counts = {}
        self.reset(float("-inf"))

    def fail(self, text):
        self.problems += 1
        if self.problems <= 12:
            self.report.fail("engine %s responder: %s" % (self.port, text))

    def tally(self, k, sure=1, maybe=0):
        lo, hi = self.counts.get(k, (0, 0))
        self.counts[k] = (lo + sure, hi + sure + maybe)

    def reset(self, t):
        self.counts = {k: (0, 0) for k in range(7, 13)}
        self.switches.append((t, True))
        self.sync_since = t
        self.sync_ready = None
        self.sync_unsure = False
        self.resync = None
        self.e = None
        self.e_hist = History(None)
        self.nak_state = False
        self.nak_due = None
        self.nak_recent = None
        self.acks_due = []
        self.seen = []
        self.soft_until = None
        self.settle_until = t + RESET_SETTLE

    # responder enable, from RESP_CONTROL writes

    def enabled(self, t):
        state = True
        for when, value in self.switches:
            if when <= t:
                state = value
        return state

    def surely_disabled(self, lo, hi):
        """Disabled over the whole span, even with the latest effect of each write."""
        return not self.enabled(lo - HOST_DELAY) and not self.enabled(hi) and \
            not any(lo - HOST_DELAY <= when <= hi and value for when, value in self.switches)

    def write(self, t, offset, data):
        if offset == RESP_CONTROL:
            self.switches.append((t, bool(data & 1)))
            self.nak_state = False
            self.nak_due = None
            self.acks_due = []
            if data & 2 and self.e is not None:
                # the engine takes E again from the first good packet after the write; a
                # packet that continues the run gives the same E either way
                self.resync = (t, t + HOST_DELAY)
            elif data & 2:
                self.sync_since = t
                self.sync_ready = t + HOST_DELAY
                self.sync_unsure = False
        elif offset == RESP_EXPECT:
            self.e = data & 0xFFF
            self.e_hist.set(t, self.e)
            self.sync_since = None
            self.nak_state = False
            self.nak_due = None

    def effect(self, unit):
        return unit.t + columns(unit) * 20 * NS

    def packet(self, unit, spans):
        t = self.effect(unit)
        self.seen.append(unit)
        if self.e is None:
            self.synchronize(unit, t)
            return
        if in_span(unit.t, spans, ("rx", "core")):
            self.soft_until = t
            return
        if unit.aborted or not unit.framed:
            return
        sending = self.enabled(unit.t)
        if self.resync is not None and unit.good and unit.seq != self.e:
            if unit.t <= self.resync[1]:
                # old E or a new synchronization: the card's next DLLP decides
                self.e = None
                self.sync_since = self.resync[0]
                self.sync_ready = self.resync[1]
                self.sync_unsure = True
                self.resync = None
                return
            self.e = unit.seq
            self.nak_state = False
            self.nak_due = None
        if self.resync is not None and unit.good and unit.t > self.resync[1]:
            self.resync = None
        if not unit.crc_ok or unit.code_err:
            self.stats["bad"] += 1
            self.tally(8)
            self.gap(t, unit, 1, sending)
            return
        p = unit.seq
        if p == self.e:
            self.stats["accepted"] += 1
            self.tally(7)
            self.e = (p + 1) % SEQ_MOD
            self.e_hist.set(t, self.e)
            self.nak_state = False
            if self.nak_due is not None:
                self.nak_recent = (self.nak_due, t)
            self.nak_due = None
            if sending:
                self.acks_due.append((t, p))
        elif 1 <= dist(self.e, p) <= HALF:
            self.stats["behind"] += 1
            self.tally(10)
            if sending:
                self.acks_due.append((t, (self.e - 1) % SEQ_MOD))
        else:
            self.stats["gaps"] += 1
            self.tally(9)
            self.gap(t, unit, 2, sending)

    def sync_band(self):
        """Span in which the first packet the engine synchronizes on may lie: a register
        write's effect, or the link's return after a reset, within a microsecond."""
        if self.sync_ready is not None:
            return self.sync_since, self.sync_ready
        if not self.link.exact:
            return None
        ups = [u for u in self.link.returns(self.port) if u >= self.sync_since]
        return (ups[0] - 1 * US, ups[0] + 1 * US) if ups else None

    def synchronize(self, unit, t):
        """Take E from the first good packet past the span in which synchronization
        begins. A good packet inside the span leaves the choice to the card's first DLLP."""
        if self.sync_since is None or not unit.good or self.sync_unsure:
            return
        band = self.sync_band()
        if band is None or unit.t < band[0]:
            return
        if unit.t < band[1]:
            self.sync_unsure = True
            return
        self.e = (unit.seq + 1) % SEQ_MOD
        self.e_hist = History(None)
        self.e_hist.set(t, self.e)
        self.sync_since = None
        self.tally(7)
        self.stats["accepted"] += 1
        if self.enabled(unit.t):
            self.acks_due.append((t, unit.seq))

    def gap(self, t, unit, cause, sending):
        if self.nak_state:
            return
        self.nak_state = True
        if sending:
            self.nak_due = {"t": t, "value": (self.e - 1) % SEQ_MOD, "cause": cause, "seq": unit.seq}

    def e_range(self, td):
        """E as the engine may have known it when a DLLP leaving at td was formed; before
        the first value of the history it is that first value."""
        first = next((v for _, v in self.e_hist.points if v is not None), self.e)
        lo = self.e_hist.at(td - self.timing.lag[1])
        hi = self.e_hist.at(td - self.timing.lag[0])
        return (first if lo is None else lo), (first if hi is None else hi)

    def anchor(self, td, value, nak, why):
        """Take E from the card's first DLLP after a synchronization or a disruption. The
        engine took E from a good packet of the in-order run that reaches this number."""
        self.stats["anchors"] += 1
        if why != "an error" and not any(u.good and u.seq == value for u in self.seen if u.t < td):
            self.fail("the first DLLP %s %d at %.3f us after %s acknowledges no packet the device sent" % (
                "NAK" if nak else "ACK", value, td / US, why))
        start = td - self.timing.lag[1]
        if why == "synchronization":
            # the packets of the in-order run up to this number were accepted; the run
            # starts at the first good packet since the responder began to synchronize
            run = [u for u in self.seen if u.good and u.t < td]
            band = self.sync_band() if self.sync_since is not None else None
            since = band[0] if band else (self.sync_since or float("-inf"))
            first = next((i for i, u in enumerate(run) if u.t >= since), None)
            taken = 0
            if first is not None:
                expect = run[first].seq
                for u in run[first:]:
                    if u.seq == expect:
                        taken += 1
                        if u.seq == value:
                            break
                        expect = (expect + 1) % SEQ_MOD
            self.tally(7, min(taken, 1), max(taken - 1, 0))
        self.e = (value + 1) % SEQ_MOD
        self.e_hist = History(None)
        self.e_hist.set(start, self.e)
        self.nak_state = nak
        self.nak_due = None
        self.nak_recent = None
        self.acks_due = []
        self.sync_since = None
        self.soft_until = None
        for unit in self.seen:
            if self.effect(unit) > start and unit.good and unit.seq == self.e:
                self.e = (self.e + 1) % SEQ_MOD
                self.e_hist.set(self.effect(unit), self.e)
                self.nak_state = False
                self.tally(7)

    def dllp(self, unit, spans):
        td = unit.t
        timing = self.timing
        if unit.dtype not in (DLLP_ACK, DLLP_NAK):
            self.fail("%s is not an ACK or NAK" % unit.describe())
            return
        if not unit.good:
            if not in_span(td, spans):
                self.fail("%s left the card bad" % unit.describe())
            return
        nak = unit.dtype == DLLP_NAK
        value = unit.seq
        if td < self.settle_until:
            self.report.note("engine %s: %s taken as a leftover of the reset" % (self.port, unit.describe()))
            return
        if nak:
            self.stats["naks"] += 1
            self.tally(12)
            due = self.nak_due
            if due is not None and due["seq"] is not None and due["value"] == value and \
                    due["t"] + self.timing.lag[0] <= td:
                self.expected.append(Expect(EV_ENGINE_NAK, [value], td, info_mask=0x03000FFF,
                                            info=(due["cause"] << 24) | due["seq"]))
            else:
                self.expected.append(Expect(EV_ENGINE_NAK, [value], td))
        else:
            self.stats["acks"] += 1
            self.tally(11)
        if self.surely_disabled(td - timing.e2p[1], td - timing.e2p[0]):
            self.fail("%s while the responder is disabled" % unit.describe())
            return
        if self.e is None:
            self.anchor(td, value, nak, "synchronization")
            return
        if in_span(td, spans) or (self.soft_until is not None and td < self.soft_until + timing.lag[1]):
            self.anchor(td, value, nak, "a disruption")
            return
        lo, hi = self.e_range(td)
        want = (value + 1) % SEQ_MOD
        if dist(want, lo) > dist(hi, lo):
            self.fail("%s carries %d, but E - 1 was %d to %d as it left the engine" % (
                unit.describe(), value, (lo - 1) % SEQ_MOD, (hi - 1) % SEQ_MOD))
            self.anchor(td, value, nak, "an error")
            return
        if nak:
            due = self.nak_due
            recent = self.nak_recent
            if due is not None and due["t"] + timing.lag[0] <= td:
                self.nak_due = None
            elif recent is not None and recent[0]["value"] == value and td <= recent[1] + timing.lag[1]:
                self.nak_recent = None
            elif self.nak_state:
                self.fail("%s is a second NAK before the replay arrived" % unit.describe())
            else:
                self.fail("%s follows no bad packet and no gap" % unit.describe())
        elif self.nak_due is not None and td - timing.e2p[1] > self.nak_due["t"] + timing.p2e[1]:
            self.fail("%s left where the NAK %d for the %s at %.3f us was due" % (
                unit.describe(), self.nak_due["value"], "bad packet" if self.nak_due["cause"] == 1 else "gap",
                self.nak_due["t"] / US))
            self.nak_due = None
        self.acks_due = [(t, v) for t, v in self.acks_due if not dist(value, v) < HALF]

    def deadlines(self, t, spans):
        limit = self.timing.dllp_deadline
        if self.e is None:
            self.acks_due = []
            self.nak_due = None
            return
        if self.nak_due is not None and t > self.nak_due["t"] + limit:
            if not in_span(t, spans) and not in_span(self.nak_due["t"], spans) and \
                    self.enabled(t - HOST_DELAY):
                self.fail("no NAK within %.1f us of the %s at %.3f us (header number %s)" % (
                    limit / US, "bad packet" if self.nak_due["cause"] == 1 else "gap",
                    self.nak_due["t"] / US, self.nak_due["seq"]))
            self.nak_due = None
        late = [(when, v) for when, v in self.acks_due if t > when + limit]
        if late:
            when, v = late[0]
            if not in_span(t, spans) and not in_span(when, spans) and self.enabled(t - HOST_DELAY):
                self.fail("no ACK of %d within %.1f us of its packet at %.3f us (%d late)" % (
                    v, limit / US, when / US, len(late)))
            self.acks_due = [(w, x) for w, x in self.acks_due if t <= w + limit]

    def finish(self, end_t, spans):
        self.deadlines(end_t - 4 * US, spans)
        if self.e is None and self.sync_since is not None and self.enabled(end_t):
            good = [u for u in self.seen if u.good and u.t > self.sync_since + 100 * US]
            if len(good) > 8:
                self.fail("%d good device packets after %.3f us, and the responder never acknowledged "
                          "one" % (len(good), max(self.sync_since, 0) / US))


COUNTER_NAMES = ["new packets", "replayed packets", "replays started by a NAK", "replays started by the timer",
                 "device DLLPs that retired packets", "device NAKs", "device DLLPs ignored",
                 "device packets accepted", "device packets bad", "device packets ahead of E",
                 "device packets behind E", "ACKs sent", "NAKs sent", "writes refused", "engine events lost"]


READBACK_SPAN = 10 * US
READBACK_OFFSETS = {0x004, 0x024, 0x028, 0x034} | {0x040 + 4 * k for k in range(15)}


def readback(port, sender, responder, reads, units, spans, report):
    """The engine's state and counters as read at the end, against the pins."""
    base = ENGINE_WINDOW[port]
    last = {}
    for rec in reads:
        if rec["addr"] - base in READBACK_OFFSETS:
            last[rec["addr"] - base] = rec
    if not last:
        report.note("engine %s: no readback of its state and counters in the trace" % port)
        return
    problems = []
    t = max(rec["t"] for rec in last.values())
    busy = [u for key in ((port, "in"), (port, "out")) for u in units.get(key, [])
            if u.kind in ("pkt", "dllp") and t - READBACK_SPAN <= u.t <= t]
    if busy:
        report.fail("engine %s readback at %.3f us overlaps traffic (%s), so it cannot be compared; "
                    "let the port settle first" % (port, t / US, busy[0].describe()))
        return
    state = last.get(0x024)
    if state is not None:
        ns, la = state["data"] & 0xFFF, (state["data"] >> 16) & 0xFFF
        if la != sender.la.now:
            problems.append("SEND_STATE LA %d, the device's last ACK retired up to %d" % (la, sender.la.now))
        if ns != sender.ns and not in_span(state["t"], spans) and not any(side in ("tx", "core") for *_, side in spans):
            problems.append("SEND_STATE NS %d, the pins show %d as the next new packet" % (ns, sender.ns))
    status = last.get(0x004)
    if status is not None:
        started = bool(status["data"] & 1)
        outstanding = (status["data"] >> 16) & 0xFFF
        if started != sender.started:
            problems.append("GEN_STATUS started %d, the writes and the count say %d" % (started, sender.started))
        if state is not None and outstanding != dist(state["data"] & 0xFFF, ((state["data"] >> 16) & 0xFFF) + 1):
            problems.append("GEN_STATUS outstanding %d disagrees with SEND_STATE" % outstanding)
    resp = last.get(0x034)
    if resp is not None and responder.e is not None:
        # after a synchronizing write with no packet since, E stands and waits to be taken again
        synced = int(responder.resync is None)
        if resp["data"] & 0xFFF != responder.e or resp["data"] >> 16 & 1 != synced:
            problems.append("RESP_STATE E %d (synchronized %d), the device's packets give %d (%d)" % (
                resp["data"] & 0xFFF, resp["data"] >> 16 & 1, responder.e, synced))
    counts = dict(sender.counts)
    counts.update(responder.counts)
    counts[14] = (0, 0)
    if spans:
        # a disruption leaves the counts open, so only the ones the pins fix are compared
        counts = {k: v for k, v in counts.items() if k in (13, 14)}
    checked = 0
    for k, (lo, hi) in sorted(counts.items()):
        rec = last.get(0x040 + 4 * k)
        if rec is None:
            continue
        checked += 1
        if not lo <= rec["data"] <= hi:
            problems.append("counter %d (%s) reads %d, the pins give %s" % (
                k, COUNTER_NAMES[k], rec["data"], lo if lo == hi else "%d to %d" % (lo, hi)))
    for text in problems[:8]:
        report.fail("engine %s readback: %s" % (port, text))
    if not problems:
        report.ok("engine %s readback: state and %d counters agree with the pins" % (port, checked))


def compare(port, expected, actual, spans, origin, report):
    report.step("engine %s: %d events predicted (%d optional), %d reported" % (
        port, len(expected), sum(e.optional for e in expected), len(actual)))
    pool = list(actual)
    missing = []
    for want in sorted(expected, key=lambda e: e.optional):
        hit = next((a for a in pool if want.accepts(a)), None)
        if hit is not None:
            pool.remove(hit)
        elif not want.optional:
            missing.append(want)
    extra = []
    for a in pool:
        # a replay or NAK that left the engine may be lost on the way to the pins
        if a["code"] in (EV_ENGINE_REPLAY, EV_ENGINE_NAK):
            if origin is not None and in_span(origin + a["ts"] * 12_500, spans, ("tx", "core")):
                continue
            if origin is None and any(side in ("tx", "core") for _, _, _, side in spans):
                continue
        extra.append(a)
    for want in missing[:8]:
        report.fail("engine %s: predicted %s not reported" % (port, want))
    for a in extra[:8]:
        report.fail("engine %s: reported %s seq %d (info 0x%08x) not predicted" % (
            port, ENGINE_NAMES.get(a["code"], "code 0x%02x" % a["code"]), a["seq"], a["info"]))
    if not missing and not extra:
        report.ok("engine %s: every engine event predicted, none extra" % port)


def calibrate(units, events, records):
    """Trace time of core timestamp 0, from receive framer events tied to device packets,
    or from a link loss after a clock stop."""
    offsets = []
    for e in events:
        if e["source"] == SRC_FRAMER and e["code"] in (EV_CRC_ERROR, EV_ABORTED):
            for unit in units.get((e["dir"], "in"), []):
                if unit.kind == "pkt" and unit.seq == e["seq"]:
                    offsets.append(unit.t + 300 * NS - e["ts"] * 12_500)
    if not offsets:
        for stop in (r for r in records if r["type"] == "stim" and r.get("what") == "clock_stop"):
            for e in events:
                if e["source"] == SRC_LINK and e["code"] == EV_LINK_DOWN and e["dir"] == stop.get("port"):
                    offsets.append(stop["t"] + 100 * NS - e["ts"] * 12_500)
                    break
    if not offsets:
        return None
    best = max(offsets, key=lambda o: sum(1 for x in offsets if abs(x - o) < 1 * US))
    near = sorted(x for x in offsets if abs(x - best) < 1 * US)
    return near[len(near) // 2]


def load_share(units, port, lo, hi):
    """Share of the port's symbol times that carry the card's units and skip sets."""
    used = sum(columns(u) for u in units.get((port, "out"), []) if lo <= u.t < hi)
    return used * 20 * NS / max(1, hi - lo)


def check_port(port, scenario, units, writes, reads, events, spans, link, timing, origin, end_t, report):
    report.step("engine %s: generator, send window, replay and responder" % port)
    sender = Sender(port, timing, report, link)
    responder = Responder(port, timing, report, link)
    for change in changes_from_registers(writes, reads, RULE_DIRECTION[port]):
        if change.what == "load":
            rule = Engine()
            rule.apply(change)
            for r in rule.rules.values():
                if r.classes - {"pkt"} or r.action not in (ACT_NONE, ACT_SEQ, ACT_CRC, ACT_DROP):
                    report.fail("engine %s: rule %d acts on ACKs or NAKs, duplicates or withholds, "
                                "which this model does not follow" % (port, r.index))

    # the port's inputs in time order; at one time a reset goes first, then host writes
    # and rule changes, then the device's units, then the card's
    timeline = []
    for lo, hi, why, side in spans:
        if side == "core":
            timeline.append((lo + 2 * US, 0, "reset", None))
    base = ENGINE_WINDOW[port]
    for rec in writes:
        if base <= rec["addr"] < base + 0x1000:
            timeline.append((rec["t"], 1, "reg", (rec["addr"] - base, rec["data"] & MASK32)))
    for change in changes_from_registers(writes, reads, RULE_DIRECTION[port]):
        timeline.append((change.t, 1, "rule", change))
    for t in link.returns(port):
        timeline.append((t, 1, "link_up", None))
    for unit in units.get((port, "in"), []):
        if unit.kind == "dllp" and unit.good and unit.dtype in (DLLP_ACK, DLLP_NAK):
            timeline.append((unit.t, 2, "device_dllp", unit))
        elif unit.kind == "dllp" and not unit.aborted and unit.dtype in (DLLP_ACK, DLLP_NAK):
            timeline.append((unit.t, 2, "bad_device_dllp", unit))
        elif unit.kind == "pkt":
            timeline.append((unit.t, 2, "device_pkt", unit))
    for unit in units.get((port, "out"), []):
        if unit.kind == "pkt":
            timeline.append((unit.t, 3, "card_pkt", unit))
        elif unit.kind == "dllp":
            timeline.append((unit.t, 3, "card_dllp", unit))
        elif unit.kind == "junk":
            report.fail("engine %s: junk left the card, %s" % (port, unit.describe()))
    timeline.sort(key=lambda x: (x[0], x[1]))

    for t, _, kind, item in timeline:
        sender.deadlines(t, spans)
        responder.deadlines(t, spans)
        if kind == "bad_device_dllp":
            sender.tally(6)
        elif kind == "reset":
            sender.reset(t)
            responder.reset(t)
        elif kind == "reg":
            offset, data = item
            if offset in (RESP_CONTROL, RESP_EXPECT):
                responder.write(t, offset, data)
            else:
                sender.write(t, offset, data)
        elif kind == "rule":
            sender.rules.apply(item)
        elif kind == "link_up":
            sender.link_return(t)
        elif kind == "device_dllp":
            sender.dllp(t, item.dtype == DLLP_NAK, item.seq, spans)
        elif kind == "device_pkt":
            responder.packet(item, spans)
        elif kind == "card_pkt":
            sender.packet(t, item, spans)
        elif kind == "card_dllp":
            responder.dllp(item, spans)
    sender.finish(end_t, spans)
    responder.finish(end_t, spans)

    if not sender.problems:
        report.ok("engine %s sender: every packet generated, numbered and replayed as the engine must (%s)" % (
            port, ", ".join("%s %d" % kv for kv in sender.stats.items())))
    if not responder.problems:
        report.ok("engine %s responder: every ACK and NAK as the responder must (%s)" % (
            port, ", ".join("%s %d" % kv for kv in responder.stats.items())))

    actual = [e for e in events if e["dir"] == port and e["source"] == SRC_ENGINE]
    compare(port, sender.expected + responder.expected, actual, spans, origin, report)
    readback(port, sender, responder, reads, units, spans, report)

    # counts the scenario asks for
    expect = scenario.get("expect", {})
    for key, stat in (("emulator_replayed_min", "replayed"), ("emulator_replay_same_min", "same_as_first"),
                      ("emulator_same_after_reset_min", "same_after_reset")):
        want = expect.get(key, {}).get(port)
        if want is not None:
            line = "engine %s: %s %d, at least %d wanted" % (port, stat, sender.stats[stat], want)
            if sender.stats[stat] < want:
                report.fail(line)
            else:
                report.ok(line)

    # share of the line the generator fills
    share = expect.get("emulator_load_min", {}).get(port)
    if share is not None:
        lo, hi = expect.get("emulator_load_window_us", [0, end_t / US])
        got = load_share(units, port, lo * US, hi * US)
        line = "engine %s: the card's units fill %.1f%% of the symbol times from %g to %g us" % (
            port, 100 * got, lo, hi)
        if got < share:
            report.fail(line + ", under %.1f%%" % (100 * share))
        else:
            report.ok(line)
    return sender, responder


def epochs(records, events, units):
    """Trace time of core timestamp 0 for each event, and the events restated against the
    first origin. A core reset restarts the timestamp and clears the store, so a record
    read after the reset ends belongs to the new count."""
    starts = sorted(r["t"] for r in records if r["type"] == "stim" and r.get("what") == "core_release")
    first = starts[0] if starts else calibrate(units, events, records)
    if first is None:
        return None, events
    moved = []
    for e in events:
        origin = max([t for t in starts if t <= e["t"]], default=first)
        moved.append(dict(e, ts=e["ts"] + round((origin - first) / 12_500)))
    return first, moved


# A receive reset reaches the elastic buffers' read side at its second core edge, so a packet
# whose first beat would reach the tap up to this long after the reset may still pass.
RECEIVE_READ_LATE = 100 * NS


def cut_candidates(units, outages, port, delay):
    """Device packets of `port` that may still have been open in the card when a receive
    reset started: the first beat was in before the reset, the last perhaps not. Those whose
    first beat reaches the tap just after the reset may have passed whole, cut or not at all."""
    found = []
    late = []
    for outage in outages:
        if outage.kind != "receive" or outage.port != port:
            continue
        for unit in units.get((port, "in"), []):
            if unit.kind != "pkt" or unit.aborted:
                continue
            first = unit.t + delay
            if first < outage.blind < first + columns(unit) * 20 * NS:
                found.append(unit)
            elif outage.blind <= first < outage.blind + RECEIVE_READ_LATE:
                late.append(unit)
    return found, late


def checker_options(port, units, outages, windows, config, base):
    """Checker taps of `port` for each skip ordered set its link may have come back on, for
    each packet a receive reset may have cut and for each place a control write may have
    landed, by the rules of the inline model."""
    open_outages = [o for o in outages if o.port == port and len(o.choices) > 1]
    maybe_cut, maybe_late = cut_candidates(units, outages, port, base.RX_TAP_DELAY)
    options = []
    for ups in itertools.product(*[o.choices for o in open_outages]):
        for outage, up in zip(open_outages, ups):
            outage.up = up
        for cuts in itertools.product((False, True), repeat=len(maybe_cut)):
            for lates in itertools.product(("unseen", "cut", "whole"), repeat=len(maybe_late)):
                cut = {id(unit) for unit, taken in zip(maybe_cut, cuts) if taken}
                cut |= {id(unit) for unit, way in zip(maybe_late, lates) if way == "cut"}
                seen = {id(unit) for unit, way in zip(maybe_late, lates) if way != "unseen"}
                options += base.control_options(base.checker_inputs(port, units, outages, windows, config,
                                                                    None, cut, seen))
    for outage in open_outages:
        outage.up = outage.choices[0]
    return options


def disruptions(records, base):
    """Windows of (lo, hi, why, port, domain) in which the emulator's units may be cut or lost,
    taken from the stimuli: a clock stop until 100 us after its return, a reset or soft reset
    until 100 us after it ends."""
    windows = []
    stops = {}
    for rec in records:
        if rec["type"] != "stim":
            continue
        what = rec.get("what")
        t = rec["t"]
        if what == "clock_stop":
            stops[rec.get("port")] = t
        elif what == "clock_start":
            start = stops.pop(rec.get("port"), t)
            windows.append((start - 2 * US, t + 100 * US, "clock stop on port %s" % rec.get("port"),
                            rec.get("port"), "link"))
        elif what in ("reset", "board_reset"):
            domain = rec.get("domain", "board")
            duration = rec.get("duration", rec.get("duration_ps", 1 * US))
            if isinstance(duration, (int, float)) and duration < 1000:
                duration *= US
            windows.append((t - 2 * US, t + duration + 100 * US, "%s reset" % domain, None, domain))
    for port, start in stops.items():
        windows.append((start - 2 * US, float("inf"), "clock stop on port %s" % port, port, "link"))
    for port, lanes, start, end in base.stuck_spans(records):
        windows.append((start - 2 * US, end + 100 * US, "lanes 0x%02x of port %s without a comma" % (lanes, port),
                        port, "link"))
    for t, domain in base.soft_resets(records):
        windows.append((t - 4 * US, t + 4 * US + 100 * US, "%s soft reset" % domain, None, domain))
    return windows


def check_run(scenario, records, units, writes, reads, events, end_t, report, base):
    """Checks of the emulator image: each port's engine, then each port's checker."""
    timing = Timing(scenario.get("model", {}))
    windows = disruptions(records, base)
    resets = [(rec["t"], rec.get("duration", 1 * US)) for rec in records
              if rec["type"] == "stim" and rec.get("what") in ("reset", "board_reset") and
              rec.get("domain", "core") in ("core", "board")]
    for lo, hi, why, _, _ in windows:
        report.note("%s: units from %.1f us may be cut or lost" % (why, lo / US))
    origin, events = epochs(records, events, units)
    if origin is None:
        report.note("no event ties core time to the trace; link events taken from the stimuli")
    else:
        report.note("core timestamp 0 at %.3f us of the trace" % (origin / US))
    link = LinkState(events, origin, records)
    for port in "AB":
        check_port(port, scenario, units, writes, reads, events,
                   port_spans(windows, port, resets, bool(link.points[port]), units, timing.lag[1]),
                   link, timing, origin, end_t, report)

    # the checker of each port follows its device, with the card's own ACKs as its tap
    soft_mem_reset = any(r["type"] == "reg" and r.get("op") == "w" and r["addr"] == base.SOFT_RESET and
                         r["data"] >> 4 & 1 for r in records)
    sram_faults = soft_mem_reset or any(
        r["type"] == "stim" and (r.get("what") == "reset" and r.get("domain") == "mem" or
                                 str(r.get("port", "")).startswith("sram")) for r in records)
    # link returns, receive resets and core resets come from the wire, as in the inline model
    outages = base.link_plan(records, units, base.soft_resets(records))
    for outage in outages:
        if outage.blind > 0:
            report.note(outage.describe())
    for port in "AB":
        config = base.checker_config(writes, port)
        report.step("checker %s: timeout %d us, grace %d us, window %d" % (
            port, config["timeout"], config["grace"], config["window"]))
        options = checker_options(port, units, outages, windows, config, base)
        if len(options) > base.CHECKER_CHOICES:
            report.fail("checker %s: %d ways for the link returns, cut packets and control writes, more "
                        "than the %d the model tries" % (port, len(options), base.CHECKER_CHOICES))
            continue
        actual = [e for e in events if e["dir"] == port and e["source"] == SRC_CHECKER]
        allowed = {base.chk.EV_SRAM_FAULT, base.chk.EV_COMPARE_PARTIAL, base.chk.EV_CHECKER_OVERRUN} \
            if sram_faults else set()
        choices = [base.run_checker(port, taps, config, end_t) for taps in options]
        predicted = min(choices, key=lambda p: base.checker_misses(p, actual, allowed))
        if len(choices) > 1:
            report.note("checker %s: %d ways for the link returns, the packets a receive reset may "
                        "have cut and the control writes, the closest taken" % (port, len(choices)))
        base.compare_events(port, predicted, actual, windows, sram_faults, report)
    base.check_lanes(outages, records, units, events, origin, report, emulator=True)
