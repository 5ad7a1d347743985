#!/usr/bin/env python3
"""Hold check on a routed design"""
import argparse
import json
import sys

# Assumed figures: nextpnr-ecp5 0.11 reports no hold analysis, so the check takes the
# fastest arrival that the routed report gives at every register input inside one clock and
# requires it to exceed the flip-flop hold time plus an allowance for skew on a global clock
# network. Clock-to-output time is not added, in case the report already includes it.
HOLD_NS = 0.10
SKEW_NS = 0.30


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--out", default="")
    args = parser.parse_args()
    report = json.load(open(args.report))
    nets = report.get("detailed_net_timings")
    if not nets:
        print("hold: the report has no detailed net timings (run nextpnr with --detailed-timing-report)")
        return 1

    # check every clocked endpoint fed straight from a register of the same clock
    worst = {}
    counts = {}
    checked = 0
    for net in nets:
        source = net.get("event", "")
        if not source.startswith("posedge") and not source.startswith("negedge"):
            continue
        for end in net["endpoints"]:
            if end.get("event") != source:
                continue
            delay = end["delay"]
            fastest = min(delay) if isinstance(delay, list) else delay
            slack = fastest - HOLD_NS - SKEW_NS
            checked += 1
            clock = source.split()[-1].replace("$glbnet$", "")
            counts[clock] = counts.get(clock, 0) + 1
            if clock not in worst or slack < worst[clock][0]:
                worst[clock] = (slack, net["driver"], end["cell"], end["port"])

    lines = ["| clock | paths checked | worst hold slack ns | path | result |", "|---|---|---|---|---|"]
    failed = 0
    for clock, (slack, driver, cell, port) in sorted(worst.items()):
        ok = slack >= 0
        failed += not ok
        lines.append(f"| {clock} | {counts[clock]} | {slack:.3f} | {driver} -> {cell}.{port} | {'met' if ok else 'MISSED'} |")
    table = "\n".join(lines)
    print(table)
    if args.out:
        open(args.out, "w").write(table + "\n")
    print(f"hold: {checked} register-to-register endpoints, {failed} clocks missing hold")
    return 1 if failed or checked == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
