# Replay checker model

from link import SEQ_MOD, HALF

EV_REPLAY_MISMATCH = 0x20
EV_WINDOW_VIOLATION = 0x21
EV_TIMER_EXPIRY = 0x22
EV_REPLAY_EARLY = 0x23
EV_REPLAY_MISSING = 0x24
EV_REPLAY_ORDER = 0x25
EV_SRAM_FAULT = 0x26
EV_CHECKER_OVERRUN = 0x27
EV_LINK_ERROR = 0x28
EV_ACK_BEYOND = 0x29
EV_REPLAY_START = 0x2A
EV_COMPARE_PARTIAL = 0x2B

NAMES = {
    EV_REPLAY_MISMATCH: "EV_REPLAY_MISMATCH", EV_WINDOW_VIOLATION: "EV_WINDOW_VIOLATION",
    EV_TIMER_EXPIRY: "EV_TIMER_EXPIRY", EV_REPLAY_EARLY: "EV_REPLAY_EARLY",
    EV_REPLAY_MISSING: "EV_REPLAY_MISSING", EV_REPLAY_ORDER: "EV_REPLAY_ORDER",
    EV_SRAM_FAULT: "EV_SRAM_FAULT", EV_CHECKER_OVERRUN: "EV_CHECKER_OVERRUN",
    EV_LINK_ERROR: "EV_LINK_ERROR", EV_ACK_BEYOND: "EV_ACK_BEYOND",
    EV_REPLAY_START: "EV_REPLAY_START", EV_COMPARE_PARTIAL: "EV_COMPARE_PARTIAL",
}
CODES = {name: code for code, name in NAMES.items()}

GRACE_FIFO = 16
CREDIT_MAX = 15
US = 1_000_000
DEFAULTS = (20 * US, 2 * US, 2048)


def dist(a, b):
    return (a - b) % SEQ_MOD


class Predicted:
    def __init__(self, code, seq, t, optional=False, why=""):
        self.code = code
        self.seq = seq
        self.t = t
        self.optional = optional
        self.why = why

    def __repr__(self):
        return "%s seq %d at %.3f us%s" % (NAMES[self.code], self.seq, self.t / 1e6,
                                           " (optional: %s)" % self.why if self.optional else "")


class Checker:
    """The checker algorithm of one direction, fed with tap events in time order.

    Times are in ps. margin is the uncertainty between packet tap and ACK tap times;
    a decision closer than that to its threshold makes its events optional.
    T and G are compared with the bounds as they stand at each decision. A host write
    lands somewhere in a window, and a decision inside it may see either setting.
    """

    def __init__(self, timeout_ps, grace_ps, window=2048, margin_ps=0):
        self.timeout = timeout_ps
        self.grace = grace_ps
        self.window = window
        self.margin = margin_ps
        self.events = []
        self.shadow = {}
        self.enabled = True
        self.change = None
        self.reset()

    def reset(self):
        self.synced = False
        self.down = False
        self.link_floor = None
        self.hold_from = None
        self.hold_until = None
        self.pin = None
        self.first_dllp = False
        self.base_ack = 0
        self.next = 0
        self.acked = 0
        self.active = False
        self.rpos = None
        self.armed = False
        self.doubt = False
        self.credit = 0
        self.credit_unsure = False
        self.advances = []
        self.start_time = None
        self.restart_time = None
        self.timer_done = set()
        self.shadow = {}

    # event output

    def emit(self, code, seq, t, optional=False, why=""):
        self.events.append(Predicted(code, seq % SEQ_MOD, t, optional, why))

    # grace FIFO of acknowledgement advances

    def push_advance(self, t, seq):
        # advances are in time order, so only the newest GRACE_FIFO can decide
        live = [a for a in self.advances[-GRACE_FIFO:] if a[0] > t - self.grace]
        if len(live) >= GRACE_FIFO:
            self.advances[-1] = (t, seq)
        else:
            self.advances.append((t, seq))

    def floor_at(self, q, lenient=True):
        """LA and its time as of q, from the floor in use, or no floor (span W, no time)
        while the advance of that floor is later than q, which only a raise of G leaves."""
        if self.link_floor is not None:
            if self.hold_until is None or q < self.hold_until:
                return self.usable(self.link_floor, q)
            self.link_floor = None
        return self.usable(self.taken_floor(q, lenient), q)

    def usable(self, floor, q):
        if floor[1] is not None and floor[1] > q:
            return (self.acked - HALF) % SEQ_MOD, None
        return floor

    def taken_floor(self, q, lenient=True):
        """The floor the card holds: the newest advance at or before q, except that after
        a raise of G it holds the advance taken under the smaller G. A later pin gives
        up more floors as too young, so it is the lenient one."""
        if self.pin is not None:
            q = max(q, self.pin[1] if lenient else self.pin[0])
        floor, when = None, None
        for at, seq in reversed(self.advances):
            if at <= q:
                floor, when = seq, at
                break
        if floor is None:
            floor = self.base_ack
        if dist(self.acked, floor) > HALF:
            floor = (self.acked - HALF) % SEQ_MOD
        return floor, when

    def out(self):
        return dist(self.next, self.acked + 1)

    # settings

    def settings(self, lo, hi, timeout=None, grace=None, window=None):
        """REPLAY_TIMEOUT, GRACE or WINDOW written by the host, landing in [lo, hi].
        WINDOW is taken at lo."""
        self.advance_time(lo)
        timeout = self.timeout if timeout is None else timeout
        grace = self.grace if grace is None else grace
        window = self.window if window is None else window
        if grace > self.grace:
            pin = (lo - self.grace, hi - self.grace)
            if self.pin is not None:
                pin = (max(pin[0], self.pin[0]), max(pin[1], self.pin[1]))
            self.pin = pin
        self.change = (lo, hi, self.timeout, self.grace)
        self.timeout, self.grace, self.window = timeout, grace, window
        if self.hold_from is not None:
            self.hold_until = self.hold_from + grace

    def in_force(self, t):
        """The (T, G) pairs that may be in force at t."""
        if self.change is None or t > self.change[1]:
            return [(self.timeout, self.grace)]
        if t < self.change[0]:
            return [self.change[2:]]
        return [self.change[2:], (self.timeout, self.grace)]

    def defaults(self):
        """A core reset brings the settings back to their reset values."""
        self.timeout, self.grace, self.window = DEFAULTS
        self.change = None
        self.reset()

    # timer

    def restart(self, t):
        self.restart_time = t
        self.timer_done = set()

    def fire_window(self, bound):
        """Earliest and latest time at which the card can see restart_time + bound(T, G)
        pass, with the bound compared against the settings in force in every cycle."""
        if self.change is None:
            d = self.restart_time + bound(self.timeout, self.grace)
            return d, d
        lo, hi, old_timeout, old_grace = self.change
        old = self.restart_time + bound(old_timeout, old_grace)
        new = self.restart_time + bound(self.timeout, self.grace)
        if old < lo:
            return old, old
        if old >= hi:
            return max(lo, new), max(hi, new)
        return min(old, max(lo, new)), max(old, new)

    def advance_time(self, t):
        """Report timer events due before t; close calls are optional."""
        if self.restart_time is None or not self.synced or self.out() == 0 or self.down or not self.enabled:
            return
        for code, bound in ((EV_TIMER_EXPIRY, lambda timeout, grace: timeout),
                            (EV_REPLAY_MISSING, lambda timeout, grace: timeout + grace + 1)):
            if code in self.timer_done:
                continue
            early, late = self.fire_window(bound)
            if late < t - self.margin:
                self.emit(code, self.acked + 1, late)
                self.timer_done.add(code)
            elif early <= t + self.margin:
                why = "deadline close to the next tap" if early == late else "deadline close to a setting write"
                self.emit(code, self.acked + 1, early, True, why)
                self.timer_done.add(code)

    # inputs

    def dllp(self, t, nak, seq):
        self.advance_time(t)
        if not self.synced or not self.enabled:
            return
        k = dist(seq, self.acked)
        out = self.out()
        if self.first_dllp:
            # the first acknowledgement after synchronization may lie behind the
            # assumed one when the sender's first packets were lost or bad
            self.first_dllp = False
            if k > HALF and dist(self.next, seq + 1) <= self.window:
                self.acked = seq
                self.base_ack = seq
                self.advances = []
                k = 0
                out = self.out()
        if k <= out:
            if k > 0:
                self.acked = seq
                self.push_advance(t, seq)
                self.restart(t)
                if self.link_floor is not None and not self.down and self.hold_until is None:
                    self.hold_from = t
                    self.hold_until = t + self.grace
            if nak:
                self.credit = min(CREDIT_MAX, self.credit + 1)
        elif k <= HALF:
            self.emit(EV_ACK_BEYOND, seq, t)

    def receive_error(self, t):
        self.advance_time(t)
        if not self.enabled:
            return
        self.doubt = True
        if not self.synced:
            return
        self.armed = True
        self.restart(t)

    def link_down(self, t):
        """The sender's port lost its link: its device takes no DLLP until it returns,
        so the grace floor is frozen at its value now and the timer is suspended."""
        self.advance_time(t)
        if not self.synced or not self.enabled:
            return
        self.armed = True
        self.doubt = True
        if not self.down:
            self.link_floor = self.taken_floor(t - self.grace - self.margin)
        self.down = True
        self.hold_from = None
        self.hold_until = None

    def link_up(self, t):
        self.advance_time(t)
        self.down = False
        if not self.synced or not self.enabled:
            return
        self.armed = True
        self.restart(t)

    def start_replay(self, p, t, definite, restart_in_replay):
        timer_late = self.timer_ok(t, self.margin)
        timer_early = self.timer_ok(t, -self.margin)
        if definite and not timer_late:
            if self.credit > 0:
                self.credit -= 1
            else:
                self.emit(EV_REPLAY_EARLY, p, t, self.credit_unsure, "NAK credits uncertain")
        elif definite and not timer_early:
            # the card may have judged it early and spent a credit
            if self.credit > 0:
                self.credit_unsure = True
            else:
                self.emit(EV_REPLAY_EARLY, p, t, True, "replay start close to the timer bound")
        self.emit(EV_REPLAY_START, p, t)
        self.start_time = t if definite else None

    def idle_start(self, t, sync=False):
        """A new packet into an empty window starts the sender's timer, unless it may be
        the replay of an original lost since the last receive error, or the ACK that
        emptied the window may not have reached the sender yet. The packet the checker
        synchronizes on never does, because the sender's window may not have been empty."""
        if self.doubt:
            self.doubt = False
            return
        if sync:
            return
        grace = max(g for _, g in self.in_force(t))
        last = self.advances[-1][0] if self.advances else None
        if last is None or last <= t - grace - self.margin:
            self.start_time = t

    def timer_ok(self, t, slack=0):
        """Timer explains a start at t; a positive slack gives the benefit of the doubt, and
        with it either setting near a write will do, without it both must."""
        verdicts = [self.timer_ok_with(t, slack, timeout, grace) for timeout, grace in self.in_force(t)]
        return any(verdicts) if slack > 0 else all(verdicts)

    def timer_ok_with(self, t, slack, timeout, grace):
        if self.start_time is not None and t + slack < self.start_time - grace + timeout:
            return False
        _, when = self.floor_at(t - grace - slack, slack > 0)
        if when is not None and t + slack < when + timeout:
            return False
        return True

    def packet(self, t, p, good, data=None):
        self.advance_time(t)
        # the card's receiver takes nothing while the sender's port has no link
        if self.down or not self.enabled:
            return
        if not good:
            self.receive_error(t)
            return
        sync = not self.synced
        if sync:
            self.synced = True
            self.next = p
            self.acked = (p - 1) % SEQ_MOD
            self.base_ack = self.acked
            self.first_dllp = True
            self.advances = []
            self.start_time = None
            self.restart_time = None

        out = self.out()
        back = dist(self.next, p)
        if self.first_dllp and p != self.next and out < back <= self.window:
            # before the first acknowledgement the sender may still hold packets
            # older than the one the checker synchronized on
            self.acked = (p - 1) % SEQ_MOD
            self.base_ack = self.acked
            out = self.out()
        graces = [g for _, g in self.in_force(t)]
        floor_late, _ = self.floor_at(t - max(graces) - self.margin)
        floor_early, _ = self.floor_at(t - min(graces) + self.margin, False)
        span = min(self.window, dist(self.acked, floor_late) + out)
        span_strict = min(self.window, dist(self.acked, floor_early) + out)
        back = dist(self.next, p)
        armed = self.armed
        expected = self.rpos if self.active else self.next

        def order(case):
            self.emit(EV_LINK_ERROR if armed else EV_REPLAY_ORDER, p, t)

        if p == self.next:
            if out >= self.window:
                self.emit(EV_WINDOW_VIOLATION, p, t)
            else:
                if self.active and out > 0:
                    order(4)
                self.store(p, data)
                self.next = (p + 1) % SEQ_MOD
                self.active = False
                self.rpos = None
                if out == 0:
                    self.restart(t)
                    self.idle_start(t, sync)
        elif 1 <= back <= span:
            if back > span_strict:
                self.emit(EV_WINDOW_VIOLATION, p, t, True, "grace boundary")
            if not self.active:
                if back < out:
                    order(1)
                self.start_replay(p, t, not armed, False)
            else:
                rback = dist(self.next, self.rpos)
                if back < rback:
                    if back < out:
                        order(2)
                elif back > rback:
                    if back < out:
                        order(3)
                    self.start_replay(p, t, not armed, True)
            self.rpos = (p + 1) % SEQ_MOD
            self.active = self.rpos != self.next
            if not self.active:
                self.rpos = None
            self.restart(t)
            self.compare(p, data, t)
        elif armed and 1 <= dist(p, self.acked) <= self.window:
            self.emit(EV_LINK_ERROR, p, t)
            self.store(p, data)
            self.next = (p + 1) % SEQ_MOD
            self.active = False
            self.rpos = None
            self.doubt = False
            if out == 0:
                self.restart(t)
        else:
            self.emit(EV_WINDOW_VIOLATION, p, t)
        self.armed = False
        del expected

    # shadow

    def store(self, p, data):
        self.shadow[p % HALF] = (p, data)

    def compare(self, p, data, t):
        slot = self.shadow.get(p % HALF)
        if slot is not None and slot[0] == p:
            if data is not None and slot[1] is not None and slot[1] != data:
                self.emit(EV_REPLAY_MISMATCH, p, t)
        else:
            self.store(p, data)

    def control(self, t, enable):
        """CHECK_CONTROL: a clear, a disable or an enable. Each resets the window state,
        and while the checker is disabled it ignores both taps."""
        self.advance_time(t)
        self.reset()
        self.enabled = enable

    def finish(self, t):
        self.advance_time(t)
