#!/usr/bin/env python3
"""Turn the model section of a scenario file into a checker testbench script.

usage: model_case.py CASE.json OUT.txt

Output lines, times in ns from the first event:
  config TIMEOUT_US GRACE_US END_NS
  pkt T SEQ GOOD
  dllp T NAK SEQ
  expect CODE SEQ 0
Event names are resolved against rtl/lle_pkg.sv.
"""
import json
import re
import sys
from pathlib import Path


def event_codes(package):
    codes = {}
    for name, value in re.findall(r"localparam logic \[7:0\] (EV_\w+)\s*=\s*8'h([0-9A-Fa-f]+);",
                                  package.read_text()):
        codes[name] = int(value, 16)
    return codes


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: model_case.py CASE.json OUT.txt")
    case = json.loads(Path(sys.argv[1]).read_text())
    model = case.get("model")
    if model is None:
        sys.exit(f"{sys.argv[1]}: no model section")
    codes = event_codes(Path(__file__).resolve().parents[3] / "rtl" / "lle_pkg.sv")

    lines = [f"config {model['timeout_us']} {model['grace_us']} {model['end_ns']}"]
    for event in model["wire_events"]:
        if event["kind"] == "pkt":
            lines.append(f"pkt {event['t_ns']} {event['seq']} {1 if event['good'] else 0}")
        elif event["kind"] == "dllp":
            if event["type"] not in ("ACK", "NAK"):
                sys.exit(f"{sys.argv[1]}: unknown DLLP type {event['type']}")
            lines.append(f"dllp {event['t_ns']} {1 if event['type'] == 'NAK' else 0} {event['seq']}")
        else:
            sys.exit(f"{sys.argv[1]}: unknown wire event kind {event['kind']}")
    for expected in model["expected_events"]:
        if expected["code"] not in codes:
            sys.exit(f"{sys.argv[1]}: unknown event {expected['code']}")
        lines.append(f"expect {codes[expected['code']]} {expected['seq']} 0")
    Path(sys.argv[2]).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
