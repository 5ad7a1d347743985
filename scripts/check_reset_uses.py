#!/usr/bin/env python3
"""Uses of reset synchronizer outputs"""
import argparse
import collections
import functools
import itertools
import json
import re
import sys

COMB_TYPES = ("LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_COMB", "TRELLIS_DPR16X4")
MEMORY_WRITE = re.compile(r"^(DI\d*|WD\d*|WAD\d*|WRE)$")
IGNORED_TYPES = ("$scopeinfo",)
IO_REGISTERS = ("IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F")
OWN_CLOCK_KINDS = ("data in own domain", "RAM pin in own clock")
OTHER_CLOCK_KINDS = ("other clock", "RAM pin in other clock")
X = None


def parameter(cell, name, default=""):
    return str(cell["parameters"].get(name, default)).strip()


def bits_of(value):
    """Binary parameter string, least significant bit first."""
    text = str(value).strip()
    if not re.fullmatch(r"[01xz]+", text):
        text = format(int(text, 0), "b")
    return [int(c) if c in "01" else 0 for c in reversed(text)]


def choices(value):
    return (0, 1) if value is X else (value,)


@functools.lru_cache(maxsize=None)
def lut(init, inputs):
    """Ternary LUT: the output if every completion of the unknown inputs agrees."""
    outcomes = set()
    for combo in itertools.product(*(choices(v) for v in inputs)):
        outcomes.add(init[sum(bit << i for i, bit in enumerate(combo))])
        if len(outcomes) > 1:
            return X
    return outcomes.pop()


def tnot(value):
    return X if value is X else 1 - value


def txor(a, b):
    return X if a is X or b is X else a ^ b


def tand(a, b):
    if a == 0 or b == 0:
        return 0
    return X if a is X or b is X else 1


def tor(a, b):
    if a == 1 or b == 1:
        return 1
    return X if a is X or b is X else 0


def tmux(select, zero, one):
    if select is X:
        return zero if zero == one else X
    return one if select else zero


def carry_half(init, inject, a, b, c, d, cin):
    """One half of a CCU2C: sum and carry out."""
    lut4 = lut(init, (a, b, c, d))
    lut2 = lut(tuple(init[:4]), (a, b))
    gated_cin = 0 if inject else cin
    gated_lut2 = 0 if inject else lut2
    return txor(lut4, gated_cin), tor(tand(tnot(lut4), gated_lut2), tand(lut4, cin))


class Netlist:
    def __init__(self, path):
        design = json.load(open(path))
        modules = design["modules"]
        tops = [m for m in modules.values() if str(m.get("attributes", {}).get("top", "0")).strip("0")]
        self.module = tops[0] if len(tops) == 1 else max(modules.values(), key=lambda m: len(m.get("cells", {})))
        self.cells = self.module["cells"]
        self.names = collections.defaultdict(list)
        for name, net in self.module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    self.names[bit].append((bool(net.get("hide_name", 0)), len(label), label))
        for bit in self.names:
            self.names[bit].sort()
        self.driver = {}
        self.fanout = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for port, direction in cell["port_directions"].items():
                for bit in cell["connections"].get(port, []):
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.fanout[bit].append((name, port))
        # placed netlists drive constants from cells without inputs
        self.constants = {}
        for name, cell in self.cells.items():
            if cell["type"] in COMB_TYPES and not any(isinstance(b, int) for b in self.inputs(name)):
                self.constants.update({b: v for b, v in self.comb_outputs(name, {}).items() if v is not X})
        self.output_ports = {}
        for name, port in self.module["ports"].items():
            if port["direction"] in ("output", "inout"):
                for index, bit in enumerate(port["bits"]):
                    if isinstance(bit, int):
                        self.output_ports[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"

    def inputs(self, cell_name):
        cell = self.cells[cell_name]
        return [b for p, d in cell["port_directions"].items() if d == "input"
                for b in cell["connections"].get(p, [])]

    def pin(self, cell_name, port):
        bits = self.cells[cell_name]["connections"].get(port, [])
        return bits[0] if bits else "0"

    def label(self, bit):
        public = [n for hidden, _, n in self.names.get(bit, []) if not hidden]
        label = public[0] if public else (self.names[bit][0][2] if self.names.get(bit) else f"bit {bit}")
        return label.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")

    def public_names(self, bit):
        return [n for hidden, _, n in self.names.get(bit, []) if not hidden]

    def clock(self, cell_name):
        cell = self.cells[cell_name]
        return (self.pin(cell_name, "CLK"), parameter(cell, "CLKMUX", "CLK") == "INV")

    def is_source(self, cell_name):
        """A flip-flop that asserts without its clock."""
        cell = self.cells[cell_name]
        return cell["type"] == "TRELLIS_FF" and parameter(cell, "SRMODE", "LSR_OVER_CE") == "ASYNC" and \
            self.value(self.pin(cell_name, "LSR"), {}) is X

    def value(self, bit, known):
        if isinstance(bit, int):
            return known.get(bit, self.constants.get(bit, X))
        return {"0": 0, "1": 1}.get(bit, X)

    def comb_outputs(self, cell_name, known):
        """Ternary outputs of a combinational cell as {bit: value}."""
        cell = self.cells[cell_name]
        kind = cell["type"]
        get = lambda port: self.value(self.pin(cell_name, port), known)
        out = {}
        if kind == "LUT4":
            out["Z"] = lut(tuple(bits_of(cell["parameters"]["INIT"])[:16]), tuple(get(p) for p in "ABCD"))
        elif kind == "CCU2C":
            s0, c0 = carry_half(tuple(bits_of(cell["parameters"]["INIT0"])[:16]),
                                parameter(cell, "INJECT1_0", "YES") == "YES",
                                get("A0"), get("B0"), get("C0"), get("D0"), get("CIN"))
            s1, c1 = carry_half(tuple(bits_of(cell["parameters"]["INIT1"])[:16]),
                                parameter(cell, "INJECT1_1", "YES") == "YES",
                                get("A1"), get("B1"), get("C1"), get("D1"), c0)
            out.update(S0=s0, S1=s1, COUT=c1)
        elif kind == "PFUMX":
            out["Z"] = tmux(get("C0"), get("BLUT"), get("ALUT"))
        elif kind == "L6MUX21":
            out["Z"] = tmux(get("SD"), get("D0"), get("D1"))
        elif kind == "TRELLIS_COMB":
            mode = parameter(cell, "MODE", "LOGIC")
            if mode == "LOGIC":
                out["F"] = lut(tuple(bits_of(cell["parameters"]["INITVAL"])[:16]), tuple(get(p) for p in "ABCD"))
            elif mode == "CCU2":
                out["F"], out["FCO"] = carry_half(tuple(bits_of(cell["parameters"]["INITVAL"])[:16]),
                                                  parameter(cell, "CCU2_INJECT1", "YES") == "YES",
                                                  get("A"), get("B"), get("C"), get("D"), get("FCI"))
        result = {}
        for port, direction in cell["port_directions"].items():
            if direction != "output":
                continue
            for bit in cell["connections"].get(port, []):
                if isinstance(bit, int):
                    result[bit] = out.get(port, X)
        return result

    def next_state(self, cell_name, known):
        """The flip-flop's next value if it is fixed by the known nets, else None."""
        cell = self.cells[cell_name]
        lsr = self.value(self.pin(cell_name, "LSR"), known)
        if parameter(cell, "LSRMUX", "LSR") == "INV":
            lsr = tnot(lsr)
        cemux = parameter(cell, "CEMUX", "1")
        ce = {"1": 1, "0": 0}.get(cemux, X)
        if cemux not in ("1", "0"):
            ce = self.value(self.pin(cell_name, "CE"), known)
            ce = tnot(ce) if cemux == "INV" else ce
        # a placed flip-flop takes M unless SD selects its LUT
        data = self.value(self.pin(cell_name, data_pin(cell)), known)
        held = known.get(self.pin(cell_name, "Q"), X)
        reset_value = 1 if parameter(cell, "REGSET", "RESET") == "SET" else 0
        mode = parameter(cell, "SRMODE", "LSR_OVER_CE")
        outcomes = set()
        for l, c, d in itertools.product(choices(lsr), choices(ce), choices(data)):
            if l and mode != "CE_OVER_LSR":
                outcomes.add(reset_value)
            elif c:
                outcomes.add(reset_value if l else d)
            else:
                outcomes.add(held)
        return outcomes.pop() if len(outcomes) == 1 else X


def sequential_clock(net, sink, port):
    """The clock that samples a sink pin, or None where the pin is not clocked logic."""
    cell = net.cells[sink]
    kind = cell["type"]
    if kind == "TRELLIS_FF":
        return net.clock(sink) if port in ("DI", "CE", "LSR", "M") else None
    if kind == "DP16KD":
        side = "A" if re.search(r"A\d*$", port) else "B"
        return (net.pin(sink, "CLK" + side), False)
    if kind in ("TRELLIS_DPR16X4", "TRELLIS_COMB") and MEMORY_WRITE.match(port):
        return (net.pin(sink, "WCK"), False)
    return None


def passes(net, sink, port):
    """Whether a value on this pin goes on through the cell within the cycle."""
    kind = net.cells[sink]["type"]
    if kind == "TRELLIS_DPR16X4":
        return port.startswith("RAD")
    if kind == "TRELLIS_COMB":
        return not MEMORY_WRITE.match(port) and port != "WCK"
    return kind in COMB_TYPES


def closure(net, source, assert_value):
    """Flip-flops of the source's clock that the asserted source drives to a constant, cycle by
    cycle. Flip-flops already fixed count as constants for the rest."""
    domain = net.clock(source)
    source_bit = net.pin(source, "Q")
    known = {source_bit: assert_value}
    fixed = {source}
    frontier = [source_bit]
    while frontier:
        touched = set()
        queue = collections.deque(frontier)
        while queue:
            bit = queue.popleft()
            for sink, port in net.fanout.get(bit, []):
                kind = net.cells[sink]["type"]
                if kind == "TRELLIS_FF":
                    touched.add(sink)
                elif kind in COMB_TYPES:
                    for out_bit, value in net.comb_outputs(sink, known).items():
                        if value is not X and out_bit not in known:
                            known[out_bit] = value
                            queue.append(out_bit)
        frontier = []
        for flop in sorted(touched):
            if flop in fixed or net.clock(flop) != domain:
                continue
            value = net.next_state(flop, known)
            if value is X:
                continue
            fixed.add(flop)
            q = net.pin(flop, "Q")
            if isinstance(q, int) and q not in known:
                known[q] = value
                frontier.append(q)
    return fixed, known


def reached_pins(net, bit):
    """Every non-combinational pin that the bit reaches through combinational cells, and whether
    it reaches the pin directly."""
    found = []
    seen = {bit}
    queue = collections.deque([bit])
    while queue:
        current = queue.popleft()
        if current in net.output_ports:
            found.append((None, net.output_ports[current], current == bit))
        for sink, port in net.fanout.get(current, []):
            if net.cells[sink]["type"] in IGNORED_TYPES:
                continue
            if not passes(net, sink, port):
                found.append((sink, port, current == bit))
                continue
            for out_port, direction in net.cells[sink]["port_directions"].items():
                if direction == "output":
                    for out_bit in net.cells[sink]["connections"].get(out_port, []):
                        if isinstance(out_bit, int) and out_bit not in seen:
                            seen.add(out_bit)
                            queue.append(out_bit)
    return found


def data_pin(cell):
    return "M" if parameter(cell, "SD", "1") == "0" else "DI"


def loads_of(net, flop):
    return [(load, port) for load, port in net.fanout.get(net.pin(flop, "Q"), [])
            if net.cells[load]["type"] not in IGNORED_TYPES]


def stage_after(net, flop, load, port):
    """True when this load is the data pin of a flip-flop of the flop's own clock."""
    cell = net.cells[load]
    return cell["type"] == "TRELLIS_FF" and port == data_pin(cell) and net.clock(load) == net.clock(flop) \
        and not net.is_source(load)


def second_stage(net, flop):
    """The one flip-flop of the same clock that is this flip-flop's only load, else None."""
    loads = loads_of(net, flop)
    if len(loads) != 1 or net.pin(flop, "Q") in net.output_ports or not stage_after(net, flop, *loads[0]):
        return None
    return loads[0][0]


def shared_first_stage(net, flop, second):
    """True when every load of this flip-flop is the data pin of a flip-flop of the same clock,
    second among them. Synthesis merges equal first stages of synchronizers that sample one
    reset, and each second stage still resolves on its own."""
    loads = loads_of(net, flop)
    if net.pin(flop, "Q") in net.output_ports or not all(stage_after(net, flop, *load) for load in loads):
        return False
    return any(load == second for load, _ in loads)


def synchronizer_input(net, sink, port):
    """The data pin of the first of two flip-flops in a row on one clock, with nothing between
    and nothing else on the first."""
    cell = net.cells[sink]
    if cell["type"] != "TRELLIS_FF" or port != data_pin(cell):
        return False
    return second_stage(net, sink) is not None


def reset_requests(net, sources):
    """Flip-flops that drive the asynchronous input of a reset synchronizer."""
    requests = set()
    seen = set()
    stack = [net.pin(source, "LSR") for source in sources]
    while stack:
        bit = stack.pop()
        if not isinstance(bit, int) or bit in seen or bit not in net.driver:
            continue
        seen.add(bit)
        cell_name, _ = net.driver[bit]
        cell = net.cells[cell_name]
        if cell["type"] == "TRELLIS_FF":
            if cell_name not in sources:
                requests.add(cell_name)
        elif cell["type"] in COMB_TYPES:
            stack += net.inputs(cell_name)
    return requests


def reset_copies(net, sources):
    """Flip-flops without a reset of their own whose every input is a function of reset
    synchronizer outputs, their requests, other such flip-flops and constants: registered
    copies of a reset, which carry it on one edge later."""
    requests = reset_requests(net, sources)
    pure = {}
    copies = {}

    def driven_by_resets(bit, visiting):
        if not isinstance(bit, int) or bit in net.constants:
            return True
        if bit in pure:
            return pure[bit]
        if bit in visiting or bit not in net.driver:
            return False
        visiting.add(bit)
        cell_name, _ = net.driver[bit]
        cell = net.cells[cell_name]
        if cell["type"] == "TRELLIS_FF":
            result = cell_name in sources or is_copy(cell_name, visiting) or cell_name in requests
        elif cell["type"] in COMB_TYPES and cell["type"] != "TRELLIS_DPR16X4":
            result = all(driven_by_resets(b, visiting) for b in net.inputs(cell_name))
        else:
            result = False
        visiting.discard(bit)
        pure[bit] = result
        return result

    def is_copy(name, visiting):
        if name not in copies:
            cell = net.cells[name]
            pins = [data_pin(cell), "LSR"] + (["CE"] if parameter(cell, "CEMUX", "1") not in ("0", "1") else [])
            bits = [net.pin(name, p) for p in pins]
            varying = [b for b in bits if isinstance(b, int) and b not in net.constants]
            copies[name] = bool(varying) and all(driven_by_resets(b, visiting) for b in bits)
        return copies[name]

    return {name for name, cell in net.cells.items()
            if cell["type"] == "TRELLIS_FF" and name not in sources and is_copy(name, set())}


def crossing_resets(net, sources, copies):
    """Reset synchronizers whose asynchronous input carries the reset of another clock, through
    reset synchronizers and registered copies of resets."""
    crossing = set()
    for source in sources:
        clock = net.clock(source)
        seen = set()
        stack = [net.pin(source, "LSR")]
        while stack and source not in crossing:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen or bit not in net.driver:
                continue
            seen.add(bit)
            cell_name, _ = net.driver[bit]
            cell = net.cells[cell_name]
            if cell_name in sources or cell_name in copies:
                if net.clock(cell_name) != clock:
                    crossing.add(source)
                pins = ["LSR"] if cell_name in sources else [data_pin(cell), "LSR", "CE"]
                stack += [net.pin(cell_name, p) for p in pins]
            elif cell["type"] in COMB_TYPES:
                stack += net.inputs(cell_name)
    return crossing


def source_names(net, bit):
    """Reset synchronizer instances behind an output, else the net names."""
    names = net.public_names(bit)
    instances = sorted({re.sub(r"\.(rst_out|stage\[1\])$", "", n) for n in names
                        if re.search(r"\.(rst_out|stage\[1\])$", n)})
    stages = sorted(n for n in names if re.search(r"\.stage\[0\]$", n))
    return instances or stages or names[:1] or [net.label(bit)]


def group_name(label):
    return re.sub(r"\[\d+\]$", "", label)


def classify(net, source, fixed, known, sink, port, direct):
    """The kind of use of a reset at one pin, or None for a use as a reset."""
    if sink is None:
        return "output port"
    cell = net.cells[sink]
    sink_clock = sequential_clock(net, sink, port)
    if cell["type"] == "TRELLIS_FF":
        if port == "LSR" and parameter(cell, "SRMODE", "LSR_OVER_CE") == "ASYNC":
            return None
        if net.is_source(sink) and port == data_pin(cell) and sink_clock == net.clock(source):
            return None
        if sink_clock != net.clock(source):
            return None if direct and synchronizer_input(net, sink, port) else "other clock"
        # a flip-flop with a reset of its own that this one does not assert is not reset by it
        lsr = net.value(net.pin(sink, "LSR"), known)
        if net.value(net.pin(sink, "LSR"), {}) is X and lsr is not (0 if parameter(cell, "LSRMUX", "LSR") == "INV" else 1):
            return "data in own domain"
        return None if sink in fixed else "data in own domain"
    if sink_clock:
        return "RAM pin in own clock" if sink_clock == net.clock(source) else "RAM pin in other clock"
    if cell["type"] in IO_REGISTERS and port == "RST" and (net.pin(sink, "SCLK"), False) == net.clock(source):
        return None
    return f"{cell['type']} pin {port}"


def main():
    parser = argparse.ArgumentParser(description="List each use of a reset synchronizer output that is "
                                     "not the reset of a flip-flop in that reset's own clock domain.")
    parser.add_argument("netlist")
    parser.add_argument("--accepted", default="", help="accepted uses: source pattern, sink pattern, reason")
    parser.add_argument("--out", default="")
    args = parser.parse_args()

    accepted = []
    if args.accepted:
        for number, line in enumerate(open(args.accepted), 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split(None, 2)
            if len(words) < 3:
                print(f"reset uses: {args.accepted} line {number} has no reason")
                return 1
            accepted.append((re.compile(words[0]), re.compile(words[1]), words[2], number))

    net = Netlist(args.netlist)
    sources = sorted(name for name in net.cells if net.is_source(name))
    print(f"reset uses: {len(sources)} flip-flops that assert without a clock in {args.netlist}")
    if not sources:
        print("reset uses: no reset synchronizer found, the check cannot run")
        return 1

    copies = reset_copies(net, set(sources))
    crossing = crossing_resets(net, set(sources), copies)
    print(f"reset uses: {len(crossing)} of them take the reset of another clock, {len(copies)} flip-flops "
          f"are registered copies of resets")

    rows = collections.Counter()
    counts = collections.Counter()
    used_entries = set()
    unsynchronized = collections.defaultdict(set)
    for source in sources:
        bit = net.pin(source, "Q")
        assert_value = 1 if parameter(net.cells[source], "REGSET", "RESET") == "SET" else 0
        fixed, known = closure(net, source, assert_value)
        names = source_names(net, bit)
        all_names = net.public_names(bit) or names
        domain = net.label(net.clock(source)[0])

        # follow the output, and for another clock's reset every registered copy on its own clock
        walk = collections.deque([(bit, ())])
        followed = set()
        while walk:
            start, through = walk.popleft()
            for sink, port, direct in reached_pins(net, start):
                if source in crossing and sink in copies and sink in fixed and \
                        net.clock(sink) == net.clock(source) and sequential_clock(net, sink, port):
                    counts["reset"] += 1
                    if sink not in followed:
                        followed.add(sink)
                        walk.append((net.pin(sink, "Q"), through + (sink,)))
                    continue
                kind = classify(net, source, fixed, known, sink, port, direct)
                if kind is None:
                    counts["reset"] += 1
                    continue

                # another clock's reset must pass a two-flop synchronizer before it is used as data
                if source in crossing and kind in OWN_CLOCK_KINDS:
                    if len(through) > 1 and shared_first_stage(net, through[0], through[1]):
                        counts["synchronized"] += 1
                        continue
                    kind = {0: "crossing reset as data", 1: "crossing reset behind one flip-flop"}.get(
                        len(through), "crossing reset behind flip-flops that are not a synchronizer")
                q = net.cells[sink]["connections"].get("Q", [None])[0] if sink else None
                sink_label = port if sink is None else (net.label(q) if isinstance(q, int) else sink)
                sink_names = [sink_label] + ([sink] + net.public_names(q) if sink and isinstance(q, int) else [])

                # a use on another clock, or of another clock's reset, is never accepted by the list
                entry = next((e for e in accepted if any(e[0].search(n) for n in names + all_names) and
                              any(e[1].search(n) for n in sink_names)), None) if kind in OWN_CLOCK_KINDS else None
                if entry:
                    used_entries.add(entry[3])
                counts["accepted" if entry else "listed"] += 1
                sink_clock = sequential_clock(net, sink, port) if sink else None
                clock = net.label(sink_clock[0]) if sink_clock and isinstance(sink_clock[0], int) else "-"
                origin = ", ".join(names) + "".join(f" via {net.label(net.pin(c, 'Q'))}" for c in through)
                rows[(origin, domain, group_name(sink_label), port, clock, kind,
                      f"accepted, line {entry[3]}" if entry else "FAIL")] += 1
                if source in crossing and kind not in OTHER_CLOCK_KINDS:
                    first = net.label(net.pin(through[0], "Q")) if through else ", ".join(names)
                    unsynchronized[first].add((sink, port))

    lines = ["| reset synchronizer | its clock | reaches | pin | sink clock | kind | bits | result |",
             "|---|---|---|---|---|---|---|---|"]
    for key, count in sorted(rows.items()):
        lines.append("| " + " | ".join(key[:6]) + f" | {count} | {key[6]} |")
    table = "\n".join(lines)
    print(table)
    if args.out:
        open(args.out, "w").write(table + "\n")
    for first, pins in sorted(unsynchronized.items()):
        print(f"reset uses: {first} brings another clock's reset to {len(pins)} pins of logic that it does "
              f"not clear, without a two-flop synchronizer")
    for _, _, _, number in accepted:
        if number not in used_entries:
            print(f"reset uses: accepted line {number} matched no use in this netlist")
    print(f"reset uses: {counts['reset']} pins used as resets, {counts['synchronized']} through two-flop "
          f"synchronizers, {counts['accepted']} other uses accepted, {counts['listed']} failing")
    return 1 if counts["listed"] else 0


if __name__ == "__main__":
    sys.exit(main())
