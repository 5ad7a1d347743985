#!/usr/bin/env python3
"""Clock-crossing check on a routed design"""
import argparse
import collections
import json
import re
import sys

# inputs of sequential cells, by cell type: port pattern -> clock port
SEQ_INPUTS = {
    "TRELLIS_FF": [(r"^(DI|M|CE|LSR)$", "CLK")],
    "DP16KD": [(r"^(DIA|ADA|CEA|OCEA|WEA|CSA)\d*$", "CLKA"), (r"^(DIB|ADB|CEB|OCEB|WEB|CSB)\d*$", "CLKB")],
    "TRELLIS_COMB": [(r"^(WD|WAD\d|WRE)$", "WCK")],
}
SEQ_OUTPUTS = {
    "TRELLIS_FF": [(r"^Q$", "CLK")],
    "DP16KD": [(r"^DOA\d+$", "CLKA"), (r"^DOB\d+$", "CLKB")],
}
COMB_INPUTS = re.compile(r"^(A|B|C|D|FCI|FXA|FXB|M|DI0|DI1|F1)$")
IOLOGIC_TYPES = ("IOLOGIC", "SIOLOGIC")
LUT_DELAY_NS = 0.5
SYNC_NAME = re.compile(r"(_meta|\.meta|stage|\.sync(_|$|\b)|_sync_in|_first)", re.IGNORECASE)
FIFO_NAME = re.compile(r"fifo|elastic", re.IGNORECASE)


def clean(name):
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def read_periods(log_path, report):
    """Clock periods in ns from the constraints that nextpnr applied."""
    periods = {clean(c): 1000.0 / v["constraint"] for c, v in report["fmax"].items()}
    for line in open(log_path):
        match = re.search(r"constraining clock net '([^']+)' to ([\d.]+) MHz", line)
        match = match or re.search(r"Derived frequency constraint of ([\d.]+) MHz for net (\S+)", line)
        if not match:
            continue
        name, mhz = (match.group(1), match.group(2)) if "constraining" in line else (match.group(2), match.group(1))
        periods[clean(name)] = 1000.0 / float(mhz)
    return periods


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("report")
    parser.add_argument("log")
    parser.add_argument("--held", default="", help="file of held-data crossings, one regex a line")
    parser.add_argument("--out", default="")
    parser.add_argument("--details", default="")
    args = parser.parse_args()
    held = []
    if args.held:
        for line in open(args.held):
            line = line.strip()
            if line and not line.startswith("#"):
                pattern, _, reason = line.partition(" ")
                held.append((re.compile(pattern), reason.strip()))

    design = json.load(open(args.routed))
    report = json.load(open(args.report))
    module = next(iter(design["modules"].values()))
    cells = module["cells"]

    # name every bit
    bit_name = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if bit not in bit_name or (not net.get("hide_name") and bit_name[bit][1]):
                bit_name[bit] = (name, net.get("hide_name", 0))
    bit_name = {b: n for b, (n, _) in bit_name.items()}

    periods = read_periods(args.log, report)

    # drivers of every bit
    driver = {}
    for name, cell in cells.items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"].get(port, []):
                    driver[bit] = (name, port)

    def clock_of(cell_name, clock_port):
        bits = cells[cell_name]["connections"].get(clock_port, [])
        return clean(bit_name.get(bits[0], "?")) if bits and isinstance(bits[0], int) else None

    def output_clock(cell_name, port):
        cell = cells[cell_name]
        for pattern, clock_port in SEQ_OUTPUTS.get(cell["type"], []):
            if re.match(pattern, port):
                return clock_of(cell_name, clock_port)
        if cell["type"] in IOLOGIC_TYPES:
            return clock_of(cell_name, "CLK")
        if cell["type"] == "TRELLIS_COMB" and cell["connections"].get("WCK"):
            return clock_of(cell_name, "WCK")
        return None

    # net delays: (driver cell, port, sink cell, sink port) -> ns
    net_delay = {}
    for net in report.get("detailed_net_timings", []):
        for end in net["endpoints"]:
            delay = end["delay"]
            delay = max(delay) if isinstance(delay, list) else delay
            net_delay[(net["driver"], net["port"], end["cell"], end["port"])] = delay

    # trace back through combinational cells to clocked sources
    def sources(cell_name, port, depth=0, seen=None):
        seen = seen if seen is not None else set()
        found = []
        for bit in cells[cell_name]["connections"].get(port, []):
            if not isinstance(bit, int) or bit not in driver:
                continue
            src, src_port = driver[bit]
            hop = net_delay.get((src, src_port, cell_name, port), 0.0)
            clock = output_clock(src, src_port)
            if clock:
                found.append((src, clock, depth, hop))
            elif cells[src]["type"] == "TRELLIS_COMB" and (src, src_port) not in seen and depth < 12:
                seen.add((src, src_port))
                for in_port in cells[src]["port_directions"]:
                    if COMB_INPUTS.match(in_port):
                        for s, c, d, h in sources(src, in_port, depth + 1, seen):
                            found.append((s, c, d, h + hop + LUT_DELAY_NS))
        return found

    def is_ram(cell_name):
        cell = cells[cell_name]
        return cell["type"] == "DP16KD" or bool(cell["type"] == "TRELLIS_COMB" and cell["connections"].get("WCK"))

    def instance(cell_name):
        # a memory written in one clock and read in another inside one instance is a FIFO's store
        return cell_name.rsplit(".mem", 1)[0] if ".mem" in cell_name else cell_name.rsplit(".", 1)[0]

    def ram_clocks(cell_name):
        return {clock_of(cell_name, "CLKA"), clock_of(cell_name, "CLKB")}

    crossings = []
    for name, cell in cells.items():
        for pattern, clock_port in SEQ_INPUTS.get(cell["type"], []):
            sink_clock = clock_of(name, clock_port)
            if not sink_clock:
                continue
            for port in cell["port_directions"]:
                if cell["port_directions"][port] != "input" or not re.match(pattern, port):
                    continue
                for src, src_clock, levels, delay in sources(name, port):
                    if src_clock == sink_clock:
                        continue
                    # a block RAM's ports belong to its two clocks, whichever pins they use
                    if cells[src]["type"] == "DP16KD" and sink_clock in ram_clocks(src):
                        continue
                    if cell["type"] == "DP16KD" and src_clock in ram_clocks(name):
                        continue
                    crossings.append((src, src_clock, name, port, sink_clock, levels, delay))

    # classify and bound each crossing
    groups = collections.defaultdict(list)
    failures = 0
    for src, src_clock, sink, port, sink_clock, levels, delay in crossings:
        held_reason = next((r for h, r in held if h.search(src) or h.search(sink)), None)
        if port == "LSR" and cells[sink]["parameters"].get("SRMODE", "") == "ASYNC":
            kind = "asynchronous reset"
        elif SYNC_NAME.search(sink) and levels == 0 and port in ("M", "DI"):
            kind = "synchronizer"
        elif held_reason:
            kind = "held data"
        elif (FIFO_NAME.search(sink) and FIFO_NAME.search(src)) or \
                (is_ram(src) and instance(src) == instance(sink)):
            kind = "fifo storage"
        elif cells[sink]["type"] == "DP16KD":
            kind = "dual-clock RAM"
        else:
            kind = "UNSYNCHRONIZED"
        if src_clock not in periods or sink_clock not in periods:
            kind = "UNCONSTRAINED CLOCK"
        bound = min(periods.get(src_clock, 0.0), periods.get(sink_clock, 0.0))
        groups[(src_clock, sink_clock, kind)].append((delay, src, sink, port, bound))

    lines = ["| from | to | kind | paths | worst routed ns | bound ns | result |",
             "|---|---|---|---|---|---|---|"]
    for (src_clock, sink_clock, kind), paths in sorted(groups.items()):
        worst = max(paths)
        ok = kind in ("synchronizer", "fifo storage", "dual-clock RAM", "asynchronous reset", "held data") and \
            (worst[0] <= worst[4] or kind == "asynchronous reset")
        failures += 0 if ok else 1
        lines.append(f"| {src_clock} | {sink_clock} | {kind} | {len(paths)} | {worst[0]:.2f} | "
                     f"{worst[4]:.2f} | {'ok' if ok else 'FAIL'} |")
        if not ok:
            for delay, src, sink, port, bound in sorted(paths, reverse=True)[:5]:
                print(f"crossings: {kind} {src} -> {sink}.{port} {delay:.2f} ns (bound {bound:.2f})")
    table = "\n".join(lines)
    print(table)
    if args.details:
        with open(args.details, "w") as handle:
            for (src_clock, sink_clock, kind), paths in sorted(groups.items()):
                for delay, src, sink, port, bound in sorted(paths, reverse=True):
                    handle.write(f"{kind}\t{src_clock}\t{sink_clock}\t{delay:.2f}\t{src}\t{sink}.{port}\n")
    if args.out:
        open(args.out, "w").write(table + "\n")
    print(f"crossings: {len(crossings)} paths in {len(groups)} groups, {failures} failing groups")
    return 1 if failures or not crossings else 0


if __name__ == "__main__":
    sys.exit(main())
