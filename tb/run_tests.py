#!/usr/bin/env python3
"""Top-level testbench runner."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

import rates

sys.path.insert(0, str(Path(__file__).resolve().parent / "refmodel"))
from link import DLLP_ACK, DLLP_NAK, make_dllp  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
BUILD = ROOT / "build" / "tb"
REFMODEL = ROOT / "tb" / "refmodel" / "check.py"

MAX_JOBS = 8
MAX_BUILD_JOBS = 4

# Rule engine windows and the layout of one rule (eight words)
RULE_BASE = {"AB": 0x4000, "BA": 0x6000}
RULE_STRIDE = 0x20
RULE_GLOBAL = 0x1000
RULE_LOAD = 0x004
RULE_COMMIT = 0x008
RULE_ENABLE = 0x010
RULE_BUSY = 0x80000000
CORE_PS = 12500
ACTIONS = {"seq": 1, "crc": 2, "drop": 3, "dup": 4, "hold": 5}
CLASSES = {"pkt": 1, "ack": 2, "nak": 4}

# Partner engine windows of the emulator image, and its settings by name
ENGINE_BASE = {"A": 0xD000, "B": 0xE000}
ENGINE_REGS = {
    "control": 0x000, "seed": 0x008, "type": 0x00C, "next": 0x010, "count": 0x014,
    "gap": 0x018, "window": 0x01C, "timeout_us": 0x020, "clear": 0x02C,
    "responder": 0x030, "expect": 0x038,
}
VARIANTS = ("INLINE", "EMULATOR")

# Replay checker settings by name, filled in as the checker's registers are published
CHECKER_BASE = {"A": 0x8000, "B": 0x9000}
CHECKER_REGS = {"replay_timeout_us": (0x004, 1), "grace_us": (0x008, 1), "window": (0x00C, 1)}

# Partner settings that pass straight through to the model
PARTNER_KEYS = {
    "seed", "ppm", "clock_skew", "skip_interval", "skip_count", "packet_type", "packet_limit",
    "replay_timer_ns", "ack_interval_ns", "ack_every", "ack_enable", "ack_delay_ns", "nak_enable",
    "verify_payload", "next_seq", "expected", "skip_limit",
}
BUGS = {
    "wrong_replay": "bug_wrong_replay",
    "skip_seq": "bug_skip_seq",
    "window_overrun": "bug_window_overrun",
    "no_replay": "bug_no_replay",
    "timer_permille": "bug_timer_permille",
}


def event_names():
    """Event codes by name, read from the common package."""
    text = (ROOT / "rtl" / "lle_pkg.sv").read_text()
    return {name: int(value, 16) for name, value in
            re.findall(r"localparam\s+logic\s+\[7:0\]\s+(EV_\w+)\s*=\s*8'h([0-9A-Fa-f]+)", text)}


def event_times(records):
    """Trace time (ps) of each event record, from its core timestamp and the core reset
    release before its readback; None where no release was traced (netlist runs)."""
    releases = [r["t"] for r in records if r.get("type") == "stim" and r.get("what") == "core_release"]
    times = {}
    for index, record in enumerate(records):
        if record.get("type") != "event":
            continue
        before = [t for t in releases if t <= record["t"]]
        times[index] = before[-1] + record["ts"] * CORE_PS if before else None
    return times


def check_events(expect, records):
    """Compare read-back events with the scenario's expected and forbidden events. An item
    is "dir:EV_NAME" or a dict that also narrows the info bits and the time of the event:
    {"event": "A:EV_REPLAY_START", "info_mask": "2", "info": "2", "from_us": 90, "to_us": 120}."""
    reasons = []
    names = event_names()
    times = None

    def parse(item):
        text = item["event"] if isinstance(item, dict) else item
        direction, _, name = text.rpartition(":")
        if name not in names:
            raise ValueError(f"unknown event {text}")
        return direction or None, names[name]

    def describe(item):
        if not isinstance(item, dict):
            return item
        extra = [f"{key} {item[key]}" for key in ("info_mask", "info", "from_us", "to_us") if key in item]
        return f"{item['event']} ({', '.join(extra)})"

    def matches(item):
        """Event records that an item selects."""
        nonlocal times
        direction, code = parse(item)
        found = []
        for index, record in enumerate(records):
            if record.get("type") != "event" or record["code"] != code or direction not in (None, record["dir"]):
                continue
            if isinstance(item, dict):
                mask = int(item.get("info_mask", "ffffffff" if "info" in item else "0"), 16)
                if record["info"] & mask != int(item.get("info", "0"), 16) & mask:
                    continue
                if "from_us" in item or "to_us" in item:
                    if times is None:
                        times = event_times(records)
                    if times[index] is None:
                        raise ValueError(f"{describe(item)}: no core reset release in the trace to time events by")
                    if not item.get("from_us", 0) * 1e6 <= times[index] <= item.get("to_us", float("inf")) * 1e6:
                        continue
            found.append(record)
        return found

    def name_of(code):
        return next((k for k, v in names.items() if v == code), hex(code))

    seen = {}
    for record in records:
        if record.get("type") == "event":
            seen[(record["dir"], record["code"])] = seen.get((record["dir"], record["code"]), 0) + 1

    wanted = [parse(item) for item in expect.get("events", [])]
    for item in expect.get("events", []):
        if not matches(item):
            reasons.append(f"expected event {describe(item)} not seen")
    forbidden = expect.get("no_events", [])
    allowed = {code for _, code in wanted} | {names["EV_LINK_UP"]}
    for item in forbidden:
        if item == "*" or (isinstance(item, str) and item.endswith(":*")):
            for (direction, code), n in sorted(seen.items()):
                if item in ("*", f"{direction}:*") and code not in allowed:
                    reasons.append(f"unexpected event {direction}:{name_of(code)} x{n}")
            continue
        found = matches(item)
        if found:
            first = found[0]
            reasons.append(f"forbidden event {describe(item)} seen x{len(found)}, first seq {first['seq']} "
                           f"info {first['info']:#010x}")
    return reasons


def check_reads(expect, records):
    """Register reads against the scenario's expected values. Each item takes the reads of
    one address traced at or after from_us, skips the first `skip` and checks the next
    `count` under a mask: {"addr": "1000", "from_us": 60, "skip": 0, "count": 6,
    "mask": "8", "value": "8"}."""
    reasons = []
    for item in expect.get("reads", []):
        addr = int(item["addr"], 16)
        mask = int(item.get("mask", "ffffffff"), 16)
        value = int(item["value"], 16)
        skip = item.get("skip", 0)
        count = item.get("count", 1)
        reads = [r for r in records if r.get("type") == "reg" and r.get("op") == "r" and r["addr"] == addr
                 and r["t"] >= item.get("from_us", 0) * 1e6]
        if len(reads) < skip + count:
            reasons.append(f"read {item['addr']}: {len(reads)} reads from {item.get('from_us', 0)} us, "
                           f"expected at least {skip + count}")
            continue
        for number, record in enumerate(reads[skip:skip + count], skip):
            if record["data"] & mask != value & mask:
                reasons.append(f"read {number} of {item['addr']} from {item.get('from_us', 0)} us gave "
                               f"{record['data']:08x}, expected {value & mask:x} under mask {mask:x}")
    return reasons


DLLP_TYPES = {"ack": DLLP_ACK, "nak": DLLP_NAK}


def check_dllps(expect, records):
    """Good ACKs and NAKs that leave the card, against the scenario's expected counts. Each
    item counts one type and sequence number leaving a port between from_us and to_us:
    {"port": "B", "type": "ack", "seq": 0, "from_us": 87, "to_us": 96, "count": 1}."""
    reasons = []
    for item in expect.get("dllps", []):
        wanted = make_dllp(DLLP_TYPES[item["type"]], item["seq"]).hex()
        low, high = item.get("from_us", 0) * 1e6, item.get("to_us", float("inf")) * 1e6
        sent = [r["t"] for r in records if r.get("type") == "wire" and r["port"] == item["port"] and
                r["dir"] == "out" and r["kind"] == "dllp" and r.get("end") == "END" and r["bytes"] == wanted]
        inside = [t for t in sent if low <= t <= high]
        if len(inside) != item.get("count", 1):
            reasons.append(f"{item['type'].upper()} {item['seq']} left port {item['port']} {len(inside)} times "
                           f"between {item.get('from_us', 0)} and {item.get('to_us', 'the end')} us, expected "
                           f"{item.get('count', 1)} (sent at {', '.join(f'{t / 1e6:.3f}' for t in sent) or 'no time'} us)")
    return reasons


def say(text):
    print(text, flush=True)


# ----------------------------------------------------------------------------- build

def sources(loopback):
    files = [ROOT / "sim/models/link_partner_pkg.sv", ROOT / "sim/models/link_partner_rx.sv",
             ROOT / "sim/models/link_partner.sv"]
    if not loopback:
        files = ([ROOT / "rtl/lle_pkg.sv"]
                 + sorted((ROOT / "rtl/shell").glob("*.sv"))
                 + sorted((ROOT / "rtl/central").glob("*.sv"))
                 + sorted((ROOT / "rtl/host").glob("*.sv"))
                 + sorted((ROOT / "rtl/top").glob("*.sv"))
                 + sorted((ROOT / "sim/ecp5").glob("*.v"))
                 + sorted((ROOT / "sim/models").glob("*.sv")) + [ROOT / "tb/tb_reset_assert.sv"]
                 + [ROOT / "tb/rate_meter.sv", ROOT / "tb/rate_storm.sv"])
    return files + [ROOT / "tb/tb_top.sv"]


def build(loopback, coverage, build_jobs, extra, rules=64, variant="INLINE"):
    name = "obj_loopback" if loopback else "obj_card"
    if variant != "INLINE":
        name += "_" + variant.lower()
    if rules != 64:
        name += f"_r{rules}"
    if coverage:
        name += "_coverage"
    if extra:
        name += "_extra"
    obj = BUILD / name
    files = sources(loopback)
    files = files[:-1] + [Path(e).resolve() for e in extra] + files[-1:]
    missing = [str(f) for f in files if not f.exists()]
    if missing:
        return None, "missing sources: " + ", ".join(missing)

    command = ["verilator", "--binary", "--timing", "-j", str(build_jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY",
               "--timescale", "1ps/1fs", "--top-module", "tb_top",
               "-Mdir", str(obj), "-I" + str(ROOT / "rtl"),
               "-CFLAGS", "-O2"]
    if loopback:
        command.append("-DLOOPBACK")
    if rules != 64:
        command.append(f"-GRULES={rules}")
    if variant != "INLINE":
        command.append(f'-GVARIANT="{variant}"')
    if coverage:
        command += ["--coverage-line"]
    command += [str(f) for f in files]

    # rebuild only when a source or the command changed
    digest = hashlib.sha256(" ".join(command).encode())
    for f in files:
        digest.update(f.read_bytes())
    stamp = obj / "sources.sha"
    binary = obj / "Vtb_top"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        say(f"build: {name} is up to date")
        return binary, None

    say(f"build: verilating {len(files)} files into {obj.relative_to(ROOT)} ({build_jobs} jobs)")
    obj.mkdir(parents=True, exist_ok=True)
    start = time.time()
    log = obj / "build.log"
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=obj).returncode
    if status != 0 or not binary.exists():
        errors = [line for line in log.read_text().splitlines() if "%Error" in line]
        return None, "build failed: " + ("; ".join(errors[:5]) or f"see {log}")
    stamp.write_text(digest.hexdigest())
    say(f"build: done in {time.time() - start:.0f} s")
    return binary, None


# ----------------------------------------------------------------------------- scenarios

def load_scenarios():
    found = {}
    for path in sorted(CASES.glob("*.json")):
        try:
            data = json.loads(path.read_text())
        except json.JSONDecodeError as error:
            raise SystemExit(f"tb: {path.relative_to(ROOT)} does not parse: {error}\n0 passed, 1 failed")
        if not isinstance(data, dict) or "run_us" not in data:
            continue
        data["name"] = path.stem
        data["path"] = str(path)
        found[path.stem] = data
    return found


def rule_commands(direction, rules):
    """Register writes that load a direction's rules and enable them together. In the
    emulator image the engine of window AB stands in front of port A's transmitter, so
    "A" and "B" name the same windows there."""
    base = RULE_BASE[{"A": "AB", "B": "BA"}.get(direction, direction)]
    commands = []
    enable = 0
    for rule in rules:
        index = rule["index"]
        value = int(rule.get("value", "0"), 16)
        mask = int(rule.get("mask", "0"), 16)
        seq_low, seq_high = rule.get("seq", [0, 4095])
        len_low, len_high = rule.get("len_words", [0, 255])
        classes = sum(CLASSES[c] for c in rule.get("class", ["pkt"]))
        action = ACTIONS[rule["action"]]
        qualifier = (rule.get("skip", 0) & 0xFFF) | ((rule.get("every", 1) & 0xFF) << 12) \
            | ((rule.get("max", 0xFFF) & 0xFFF) << 20)
        param = rule.get("hold_us", rule.get("pattern", 0))
        words = [value & 0xFFFFFFFF, value >> 32, mask & 0xFFFFFFFF, mask >> 32,
                 seq_low | (seq_high << 16),
                 len_low | (len_high << 8) | (classes << 16) | (action << 20),
                 qualifier, param]
        for offset, word in enumerate(words):
            commands.append(f"batch_write {base + RULE_STRIDE * index + 4 * offset:04x} {word:08x}")
        commands.append(f"batch_write {base + RULE_GLOBAL + RULE_LOAD:04x} {index:08x}")
        commands.append("batch_send")
        commands.append(f"poll {base + RULE_GLOBAL + RULE_LOAD:04x} {RULE_BUSY:08x} 0 200000")
        enable |= 1 << index
    for word in range(4):
        commands.append(f"batch_write {base + RULE_GLOBAL + RULE_ENABLE + 4 * word:04x} "
                        f"{(enable >> (32 * word)) & 0xFFFFFFFF:08x}")
    commands.append(f"batch_write {base + RULE_GLOBAL + RULE_COMMIT:04x} 00000001")
    commands.append("batch_send")
    return commands


def partner_commands(port, settings, peer_seed):
    lines = [f"set {port} peer_seed {peer_seed}"]
    for key, value in settings.items():
        if key in PARTNER_KEYS:
            lines.append(f"set {port} {key} {value}")
        elif key == "load":
            lines.append(f"set {port} load_permille {round(value * 1000)}")
        elif key == "len":
            lines.append(f"set {port} len_min {value[0]}")
            lines.append(f"set {port} len_max {value[1]}")
        elif key == "mix":
            lines.append(f"set {port} len_alt {value[0]}")
            lines.append(f"set {port} len_alt_permille {round(value[1] * 1000)}")
        elif key == "skew_ps":
            lines += [f"set {port} skew_{lane} {skew}" for lane, skew in enumerate(value)]
        elif key == "bugs":
            lines += [f"set {port} {BUGS[bug]} {setting}" for bug, setting in value.items()]
        elif key in ("traffic", "clock"):
            pass
        else:
            raise ValueError(f"unknown partner setting {key}")
    return lines


def stimulus_command(stim):
    what = stim["do"]
    if what in ("clock_stop", "clock_start", "start"):
        return f"{what} {stim['port']}"
    if what == "set":
        key = stim["key"]
        if key == "load":
            return f"set {stim['port']} load_permille {round(stim['value'] * 1000)}"
        if key in BUGS:
            key = BUGS[key]
        return f"set {stim['port']} {key} {stim['value']}"
    if what == "inject":
        return (f"inject {stim['port']} {stim.get('unit', 'pkt')} {stim['seq']} {stim.get('copy', 0)} "
                f"{stim['where']} {stim['kind']} {stim.get('arg', 0)}")
    if what == "reset":
        return f"reset {stim['domain']} {stim.get('duration_ns', 1000)}"
    if what == "board_reset":
        return f"board_reset {stim.get('duration_ns', 200)}"
    if what == "reg_write":
        return f"reg_write {stim['addr']} {stim['data']}"
    if what == "reg_read":
        return f"reg_read {stim['addr']}"
    if what == "reads":
        lines = []
        for start in range(0, len(stim["addrs"]), 32):
            lines += [f"batch_read {addr}" for addr in stim["addrs"][start:start + 32]] + ["batch_send"]
        return lines
    if what == "batch":
        lines = []
        for op in stim["ops"]:
            if op[0] == "w":
                lines.append(f"batch_write {op[1]} {op[2]}")
            elif op[0] == "r":
                lines.append(f"batch_read {op[1]}")
            else:
                raise ValueError(f"unknown batch operation {op}")
        return lines + ["batch_send writes_first"]
    if what == "check":
        return f"check {stim['addr']} {stim['value']}"
    if what == "poll":
        return f"poll {stim['addr']} {stim['mask']} {stim['value']} {stim.get('timeout_ns', 20000)}"
    if what == "events":
        return "events"
    if what == "rules":
        return rule_commands(stim["direction"], stim["rules"])
    if what == "engine":
        return engine_command(stim["port"], stim["key"], stim.get("value", 0))
    raise ValueError(f"unknown stimulus {what}")


def engine_command(port, key, value):
    """One write to a partner engine of the emulator image."""
    if key in ("start", "stop"):
        key, value = "control", 1 if key == "start" else 0
    if key not in ENGINE_REGS:
        raise ValueError(f"unknown partner engine setting {key}")
    return f"reg_write {ENGINE_BASE[port] + ENGINE_REGS[key]:04x} {int(value) & 0xFFFFFFFF:08x}"


def compile_scenario(scenario, loopback):
    """Turn a scenario into timed testbench commands, ordered by time (ns)."""
    timed = []

    def at(us, text):
        timed.append((round(us * 1000.0, 3), len(timed), text))

    card = scenario.get("card", {})
    if "ppm" in card:
        at(0, f"set card ppm {card['ppm']}")
    partners = scenario.get("partners", {})
    seeds = {port: partners.get(port, {}).get("seed", 1 if port == "A" else 2) for port in "AB"}
    emulator = scenario.get("variant", "INLINE") == "EMULATOR"
    for port in "AB":
        settings = dict(partners.get(port, {}))
        settings.setdefault("seed", seeds[port])
        if emulator:
            # the card's packets follow its own generator, which the model checks
            settings.setdefault("verify_payload", 0)
        for line in partner_commands(port, settings, seeds["B" if port == "A" else "A"]):
            at(0, line)

    # host setup once the card is out of reset
    setup_us = scenario.get("setup_us", 2.0)
    if not loopback:
        for write in scenario.get("registers", []):
            at(setup_us, f"reg_write {write[0]} {write[1]}")
        for port, settings in scenario.get("checker", {}).items():
            for key, value in settings.items():
                if key not in CHECKER_REGS:
                    raise ValueError(f"checker setting {key} has no register yet")
                offset, scale = CHECKER_REGS[key]
                at(setup_us, f"reg_write {CHECKER_BASE[port] + offset:04x} {round(value * scale):08x}")
        for direction, rules in scenario.get("rules", {}).items():
            for line in rule_commands(direction, rules):
                at(setup_us, line)

    # partners start, unless a port is to have no receive clock, then traffic. The
    # emulator's transmitters run from power-up, so its partners start before them.
    start_us = scenario.get("start_us", 1.0 if emulator else 3.0)
    for port in "AB":
        at(start_us, f"start {port}")
        if not partners.get(port, {}).get("clock", True):
            at(start_us, f"clock_stop {port}")
    traffic = scenario.get("traffic", {})
    for port in "AB":
        window = partners.get(port, {}).get("traffic", [traffic.get("start_us", start_us + 5.0),
                                                         traffic.get("stop_us", scenario["run_us"] - 20.0)])
        if window is None:
            continue
        at(window[0], f"set {port} traffic 1")
        at(window[1], f"set {port} traffic 0")

    # partner engines of the emulator: settings, then the generator's run
    if emulator and not loopback:
        for port, settings in scenario.get("emulator", {}).items():
            for key, value in settings.items():
                if key != "run":
                    at(setup_us, engine_command(port, key, value))
        for port in "AB":
            settings = scenario.get("emulator", {}).get(port, {})
            default = [traffic.get("start_us", start_us + 5.0), traffic.get("stop_us", scenario["run_us"] - 20.0)]
            window = settings.get("run", default)
            if window is None:
                continue
            at(window[0], engine_command(port, "start", 1))
            if window[1] is not None:
                at(window[1], engine_command(port, "stop", 0))

        # read each engine's state and counters back once the traffic has settled
        at_us = scenario.get("engine_readback_us", scenario["run_us"] - 12.0)
        if at_us is not None:
            offsets = [0x004, 0x024, 0x028, 0x034] + [0x040 + 4 * k for k in range(15)]
            for port in "AB":
                addrs = [f"{ENGINE_BASE[port] + offset:04x}" for offset in offsets]
                for line in stimulus_command({"do": "reads", "addrs": addrs}):
                    at(at_us, line)

    for stim in scenario.get("stimuli", []):
        lines = stimulus_command(stim)
        for line in ([lines] if isinstance(lines, str) else lines):
            words = line.split()
            if loopback and (words[0] in ("reg_write", "reg_read", "poll", "reset", "batch_write",
                                          "batch_send", "batch_read", "check")
                                or words[1].startswith("sram")):
                continue
            at(stim["at_us"], line)

    every = scenario.get("events_every_us", 50.0)
    if every and not loopback:
        t = every
        while t < scenario["run_us"]:
            at(t, "events")
            t += every
    at(scenario["run_us"], "finish")
    timed.sort()
    return [f"{t:.3f} {text}" for t, _, text in timed]


# ----------------------------------------------------------------------------- trace

def read_trace(path):
    records = []
    bad = 0
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            try:
                records.append(json.loads(line))
            except json.JSONDecodeError:
                bad += 1
    return records, bad


def measure(records):
    """Recovery after a clock returns, the time to the first packet forwarded toward the
    other port."""
    other = {"A": "B", "B": "A"}
    result = {}
    recoveries = []
    for stim in records:
        if stim.get("type") == "stim" and stim.get("what") == "clock_start":
            port = stim["port"]
            later = [r["t"] for r in records if r.get("type") == "wire" and r["dir"] == "out"
                     and r["port"] == other[port] and r["kind"] == "pkt" and r["t"] > stim["t"]]
            if later:
                recoveries.append((min(later) - stim["t"]) / 1.0e6)
    if recoveries:
        result["recovery_us"] = recoveries
    return result


def measure_latency(folder):
    """Per-unit latency through the card, from the reference model's pairing in pairs.jsonl.

    The model matches each input unit to the output the card made of it, so identical units
    (an ACK repeated by its sender, a replay) never borrow each other's times. Copies, held
    and queued ACK/NAKs and units cut by a clock stop or reset are left out."""
    path = folder / "pairs.jsonl"
    if not path.exists():
        return None
    pairs = [json.loads(line) for line in path.read_text().splitlines() if line.strip()]
    units = sorted((p for p in pairs if p["status"] == "forwarded"), key=lambda p: p["t_out"])
    latencies = [p["latency"] for p in units]
    result = {"unpaired": sum(p["status"] == "unpaired" for p in pairs)}
    if not latencies:
        return result
    result["latency_ns"] = {"count": len(latencies), "min": min(latencies) / 1000.0,
                            "mean": sum(latencies) / len(latencies) / 1000.0,
                            "max": max(latencies) / 1000.0}

    # Take the drift over the second half of the run, per output port, after the backlog has settled
    drift = 0.0
    for port in "AB":
        values = [p["latency"] for p in units if p["dst"] == port]
        quarter = len(values) // 4
        if quarter >= 10:
            third = sum(values[2 * quarter:3 * quarter]) / quarter
            last = sum(values[-quarter:]) / quarter
            drift = max(drift, abs(last - third) / 1000.0)
    result["latency_drift_ns"] = drift
    return result


def measure_emulator(records):
    """Recovery of an emulator port after its clock returns: from the clock's return to the
    first ACK the card sends on that port for a device packet sent after the return. The card
    forwards nothing between ports, so no latency is measured."""
    recoveries = []
    wire = sorted((r for r in records if r.get("type") == "wire"), key=lambda r: r["t"])
    for stim in records:
        if stim.get("type") != "stim" or stim.get("what") != "clock_start":
            continue
        port = stim["port"]
        fresh = {}
        for record in wire:
            if record["t"] <= stim["t"] or record["port"] != port or record["end"] != "END":
                continue
            data = bytes.fromhex(record["bytes"])
            if record["dir"] == "in" and record["kind"] == "pkt" and len(data) >= 2:
                fresh.setdefault(((data[0] & 0x0F) << 8) | data[1], record["t"])
            elif record["dir"] == "out" and record["kind"] == "dllp" and len(data) >= 3 and data[0] == 0x00:
                seq = ((data[1] & 0x0F) << 8) | data[2]
                if seq in fresh:
                    recoveries.append((record["t"] - stim["t"]) / 1.0e6)
                    break
    return {"recovery_us": recoveries} if recoveries else {}


# ----------------------------------------------------------------------------- running

def run_one(binary, scenario, loopback):
    name = scenario["name"]
    folder = BUILD / "run" / name
    folder.mkdir(parents=True, exist_ok=True)
    outcome = {"name": name, "passed": False, "reasons": [], "run_us": scenario["run_us"]}
    try:
        commands = compile_scenario(scenario, loopback)
    except (KeyError, ValueError) as error:
        outcome["reasons"].append(f"scenario does not compile: {error}")
        return outcome
    command_file = folder / "scenario.cmd"
    command_file.write_text("\n".join(commands) + "\n")
    trace = folder / "trace.jsonl"
    for stale in (trace, folder / "pairs.jsonl"):
        if stale.exists():
            stale.unlink()
    log = folder / "sim.log"
    coverage = folder / "coverage.dat"
    if coverage.exists():
        coverage.unlink()

    start = time.time()
    arguments = [str(binary), f"+scenario={command_file}", f"+trace={trace}", f"+name={name}",
                 f"+drained={1 if scenario.get('drained', False) else 0}"]
    if not loopback:
        arguments += rates.plusargs(scenario)
    timeout = scenario.get("timeout_s", 1800)
    try:
        with open(log, "w") as out:
            status = subprocess.run(arguments, stdout=out, stderr=subprocess.STDOUT, cwd=folder,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        status = None
        outcome["reasons"].append(f"simulation passed its {timeout} s time limit")
    outcome["wall_s"] = time.time() - start
    outcome["speed_us_per_s"] = scenario["run_us"] / max(outcome["wall_s"], 1e-3)
    text = log.read_text(errors="replace")

    # simulation finished cleanly
    if status not in (None, 0):
        outcome["reasons"].append(f"simulator exit status {status}")
    if "TB-DONE" not in text:
        outcome["reasons"].append("simulation did not reach its finish command")
    for line in text.splitlines():
        if line.startswith("TB-ERROR"):
            outcome["reasons"].append(line)
    if not trace.exists():
        outcome["reasons"].append("no trace written")
        return outcome
    records, bad = read_trace(trace)
    if bad:
        outcome["reasons"].append(f"{bad} trace lines do not parse")
    if not any(r.get("type") == "end" for r in records):
        outcome["reasons"].append("trace has no end record")

    # partner observations against the scenario's expectations
    expect = scenario.get("expect", {})
    allowed = set(expect.get("partner_errors", []))
    if loopback:
        allowed |= set(scenario.get("loopback", {}).get("partner_errors", []))
    seen = {}
    for record in records:
        if record.get("type") == "partner" and record.get("error"):
            seen[record["what"]] = seen.get(record["what"], 0) + 1
    for what, count in sorted(seen.items()):
        if what not in allowed:
            outcome["reasons"].append(f"partner reported {what} {count} times")
    required = set(expect.get("partner_errors", [])) if not loopback else \
        set(scenario.get("loopback", {}).get("partner_errors", []))
    for what in sorted(required - set(seen)):
        outcome["reasons"].append(f"partner never reported the expected {what}")
    for record in records:
        if record.get("type") == "partner" and record.get("what") == "summary":
            outcome.setdefault("partners", {})[record["port"]] = {
                key: record[key] for key in ("new_sent", "replayed", "accepted", "naks_sent", "outstanding")}
    if scenario.get("variant", "INLINE") == "EMULATOR":
        outcome.update(measure_emulator(records))
    else:
        outcome.update(measure(records))
    if not loopback:
        limit = expect.get("recovery_max_us")
        if limit:
            if "recovery_us" not in outcome:
                outcome["reasons"].append("no packet forwarded after the clock returned")
            elif max(outcome["recovery_us"]) > limit:
                outcome["reasons"].append(f"recovery {max(outcome['recovery_us']):.1f} us over {limit} us")
    if not loopback and "rates" in scenario:
        outcome["rates"], problems = rates.measure(scenario, records)
        outcome["reasons"] += problems
    # every replay the partner sent was compared by its checker, read from REPLAY_COUNT
    for port in ([] if loopback else expect.get("checker_compares_all_replays", [])):
        address = CHECKER_BASE[port] + 0x024
        reads = [r["data"] for r in records if r.get("type") == "reg" and r.get("op") == "r"
                 and r.get("addr") == address]
        replayed = outcome.get("partners", {}).get(port, {}).get("replayed")
        if not reads or replayed is None:
            outcome["reasons"].append(f"checker {port}: no REPLAY_COUNT read or no partner summary")
        elif reads[-1] != replayed:
            outcome["reasons"].append(f"checker {port}: {reads[-1]} of {replayed} replays compared")
        else:
            say(f"{name}: checker {port} compared all {replayed} replays")
    if not loopback:
        try:
            outcome["reasons"] += check_events(expect, records)
            outcome["reasons"] += check_reads(expect, records)
            outcome["reasons"] += check_dllps(expect, records)
        except (KeyError, ValueError) as error:
            outcome["reasons"].append(f"scenario expectation: {error}")
    events = {}
    for record in records:
        if record.get("type") == "event":
            key = f"{record['dir']}:{record['code']:#04x}"
            events[key] = events.get(key, 0) + 1
    outcome["events"] = events

    # reference model
    if loopback:
        outcome["refmodel"] = "not run: partners face each other without the card"
    elif not REFMODEL.exists():
        outcome["reasons"].append(f"reference model {REFMODEL.relative_to(ROOT)} is missing")
    else:
        try:
            checked = subprocess.run([sys.executable, str(REFMODEL), scenario["path"], str(trace)],
                                     capture_output=True, text=True, timeout=600)
            (folder / "refmodel.log").write_text(checked.stdout + checked.stderr)
            if checked.returncode != 0:
                lines = [l for l in checked.stdout.splitlines() if l.strip()][-5:]
                outcome["reasons"].append("reference model: " + (" | ".join(lines) or
                                                                 f"exit status {checked.returncode}"))
            outcome["refmodel"] = "exit status %d" % checked.returncode
        except subprocess.TimeoutExpired:
            outcome["reasons"].append("reference model passed its time limit")

    # latency, from the units the reference model paired
    if not loopback and scenario.get("variant", "INLINE") != "EMULATOR":
        paired = measure_latency(folder)
        if paired is None:
            outcome["reasons"].append("no unit pairs from the reference model, so latency is not measured")
        else:
            unpaired = paired.pop("unpaired")
            outcome.update(paired)
            if unpaired:
                outcome["reasons"].append(f"{unpaired} units left the card that the reference model "
                                          f"could not pair with an input")
        limit = expect.get("latency_max_ns")
        # A long duplicate delays what follows it on purpose, by at most its own 65 symbol
        # times; the reference model holds every unit outside its span to the plain bound.
        long_start = event_names()["EV_DUP_LONG_START"]
        if limit and any(r.get("type") == "event" and r.get("code") == long_start for r in records):
            limit += 1300
        if limit and "latency_ns" in outcome and outcome["latency_ns"]["max"] > limit:
            outcome["reasons"].append(f"latency {outcome['latency_ns']['max']:.0f} ns over {limit} ns")
        limit = expect.get("latency_drift_max_ns")
        if limit and outcome.get("latency_drift_ns", 0.0) > limit:
            outcome["reasons"].append(f"latency drifted {outcome['latency_drift_ns']:.0f} ns over the run, "
                                      f"limit {limit} ns")

    outcome["total_s"] = time.time() - start
    outcome["passed"] = not outcome["reasons"]
    return outcome


# ----------------------------------------------------------------------------- release checks

RELEASE = ROOT / "build" / "release"


def netlist_build(netlist, build_jobs):
    """Build the testbench around a synthesized JSON netlist with scripts/netlist_smoke.sh."""
    out = RELEASE / "netlist"
    say(f"build: netlist {netlist}")
    status = subprocess.run([str(ROOT / "scripts/netlist_smoke.sh"), str(Path(netlist).resolve()),
                             str(out), str(build_jobs)], cwd=ROOT).returncode
    binary = out / "obj" / "Vtb_top"
    if status != 0 or not binary.exists():
        return None, "netlist build failed"
    return binary, None


def coverage_report(chosen):
    """Merge every run's line coverage and judge the RTL with scripts/coverage.py."""
    files = [BUILD / "run" / s["name"] / "coverage.dat" for s in chosen]
    missing = [f.parent.name for f in files if not f.exists()]
    if missing:
        say(f"coverage: no coverage data from {', '.join(missing)}")
    found = [str(f) for f in files if f.exists()]
    if not found:
        return False
    status = subprocess.run([sys.executable, str(ROOT / "scripts/coverage.py"),
                             "--out", str(BUILD / "report")] + found).returncode
    return status == 0 and not missing


def write_table(path, results):
    """One line per scenario: result, speed, latency, recovery and the first reason."""
    with open(path, "w") as out:
        out.write(f"{'scenario':36s} {'result':6s} {'wall s':>7s} {'us/s':>7s} {'lat ns':>8s} "
                  f"{'rec us':>7s}  first reason\n")
        for r in sorted(results, key=lambda r: r["name"]):
            latency = f"{r['latency_ns']['max']:.0f}" if "latency_ns" in r else "-"
            recovery = f"{max(r['recovery_us']):.1f}" if "recovery_us" in r else "-"
            reason = r["reasons"][0] if r["reasons"] else ""
            out.write(f"{r['name']:36s} {'pass' if r['passed'] else 'FAIL':6s} {r.get('wall_s', 0):7.0f} "
                      f"{r.get('speed_us_per_s', 0):7.1f} {latency:>8s} {recovery:>7s}  {reason}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="scenarios to run (default: all)")
    parser.add_argument("--only", action="append", default=[], help="scenario name, may repeat or use commas")
    parser.add_argument("--quick", action="store_true", help="the CI set")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--build-jobs", type=int, default=MAX_BUILD_JOBS)
    parser.add_argument("--loopback", action="store_true", help="partners face each other, no card")
    parser.add_argument("--coverage", action="store_true",
                        help="build with line coverage and judge the merged RTL coverage")
    parser.add_argument("--netlist", help="run on a synthesized JSON netlist instead of the RTL")
    parser.add_argument("--extra", action="append", default=[],
                        help="another source file, such as a stand-in for a unit not yet built")
    parser.add_argument("--variant", choices=VARIANTS, action="append",
                        help="run the scenarios of this image only, may repeat (default: both)")
    parser.add_argument("--rates", action="store_true",
                        help="the full-length rate runs, figures written to build/rates")
    parser.add_argument("--list", action="store_true")
    parser.add_argument("--known", help="file of known misses, each 'scenario reason' on a line")
    args = parser.parse_args()
    known = {}
    if args.known:
        for line in Path(args.known).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                name, _, reason = line.strip().partition(" ")
                known[name] = reason.strip()

    scenarios = load_scenarios()
    wanted = list(args.names) + [n for item in args.only for n in item.split(",") if n]
    if wanted:
        unknown = [n for n in wanted if n not in scenarios]
        if unknown:
            say(f"unknown scenarios: {', '.join(unknown)}")
            say("0 passed, 1 failed")
            return 1
        chosen = [scenarios[n] for n in wanted]
    elif args.quick:
        chosen = [s for s in scenarios.values() if s.get("quick")]
    elif args.rates:
        chosen = [s for s in scenarios.values() if "rates" in s]
    else:
        chosen = [s for s in scenarios.values() if "rates" not in s]
    bad = [s["name"] for s in chosen if s.get("variant", "INLINE") not in VARIANTS]
    if bad:
        say(f"scenarios with an unknown variant: {', '.join(bad)}")
        say("0 passed, 1 failed")
        return 1
    if args.variant:
        chosen = [s for s in chosen if s.get("variant", "INLINE") in args.variant]
    if args.loopback:
        # without the card there is no emulator
        chosen = [s for s in chosen if s.get("loopback", {}).get("run", True) and
                  s.get("variant", "INLINE") == "INLINE"]
    if args.list:
        for s in chosen:
            say(f"{s['name']:40s} {s.get('variant', 'INLINE'):9s} {s['run_us']:8.0f} us  "
                f"{'quick' if s.get('quick') else ''}")
        return 0
    if not chosen:
        say("no scenarios selected")
        say("0 passed, 1 failed")
        return 1

    # keep release runs apart from the plain ones
    global BUILD
    if args.coverage:
        BUILD = RELEASE / "coverage"
    elif args.netlist:
        BUILD = RELEASE / "netlist"

    jobs = max(1, min(args.jobs, MAX_JOBS))
    build_jobs = max(1, min(args.build_jobs, MAX_BUILD_JOBS))
    BUILD.mkdir(parents=True, exist_ok=True)
    say(f"tb: {len(chosen)} scenarios, {'loopback' if args.loopback else 'card'} build, {jobs} at once")

    # one binary per image, built side by side; a netlist is one image already
    def image(s):
        if args.netlist:
            return (s.get("rules_per_direction", 64), "NETLIST")
        return (s.get("rules_per_direction", 64), s.get("variant", "INLINE"))

    binaries = {}
    problems = []

    def make(key):
        rules, variant = key
        if args.netlist:
            return key, netlist_build(args.netlist, build_jobs)
        return key, build(args.loopback, args.coverage, build_jobs, args.extra, rules, variant)

    keys = sorted({image(s) for s in chosen})
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(keys)) as pool:
        for key, (binary, problem) in pool.map(make, keys):
            if binary is None:
                problems.append(problem)
                say(f"tb: {problem}")
            else:
                binaries[key] = binary
    unbuilt = [s for s in chosen if image(s) not in binaries]
    chosen = [s for s in chosen if image(s) in binaries]
    for s in unbuilt:
        say(f"FAIL {s['name']}: not built")
    if not chosen:
        say(f"0 passed, {len(unbuilt)} failed")
        return 1

    results = []
    lock = threading.Lock()
    running = set()
    done = threading.Event()

    def progress():
        while not done.wait(60):
            with lock:
                if running:
                    say(f"tb: still running {', '.join(sorted(running))}")

    def task(scenario):
        with lock:
            running.add(scenario["name"])
        outcome = run_one(binaries[image(scenario)], scenario, args.loopback)
        with lock:
            running.discard(scenario["name"])
            results.append(outcome)
            mark = "PASS" if outcome["passed"] else "FAIL"
            extra = ""
            if "latency_ns" in outcome:
                extra += (f", latency max {outcome['latency_ns']['max']:.0f} ns, "
                          f"drift {outcome.get('latency_drift_ns', 0):.0f} ns")
            if "recovery_us" in outcome:
                extra += f", recovery {max(outcome['recovery_us']):.1f} us"
            say(f"[{len(results)}/{len(chosen)}] {mark} {outcome['name']} "
                f"({outcome.get('wall_s', 0):.0f} s, {outcome['run_us']:.0f} us simulated, "
                f"{outcome.get('speed_us_per_s', 0):.1f} us/s{extra})")
            for reason in outcome["reasons"][:8]:
                say(f"    {reason}")
            if "rates" in outcome:
                for text in rates.lines(outcome["name"], outcome["rates"]):
                    say(text)
        return outcome

    watcher = threading.Thread(target=progress, daemon=True)
    watcher.start()
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        list(pool.map(task, sorted(chosen, key=lambda s: -s["run_us"])))
    done.set()

    # A listed miss that fails is reported but does not fail the run; one that passes must
    # leave the list, so the list never hides a change.
    passed = sum(1 for r in results if r["passed"] and r["name"] not in known)
    misses = sorted(r["name"] for r in results if not r["passed"] and r["name"] in known)
    fixed = sorted(r["name"] for r in results if r["passed"] and r["name"] in known)
    failed = len(results) - passed - len(misses) + len(unbuilt)
    for name in misses:
        say(f"tb: known miss {name}: {known[name]}")
    for name in fixed:
        say(f"tb: {name} now passes: take it off the known misses")
    if args.coverage:
        if coverage_report(chosen):
            passed += 1
        else:
            failed += 1
            say("FAIL coverage")
    summary = BUILD / ("summary_loopback.json" if args.loopback else "summary.json")
    summary.write_text(json.dumps(sorted(results, key=lambda r: r["name"]), indent=1) + "\n")
    write_table(summary.with_suffix(".txt"), results)
    say(f"tb: summary in {summary.relative_to(ROOT)}")
    if args.rates:
        folder = ROOT / "build" / "rates"
        folder.mkdir(parents=True, exist_ok=True)
        for r in results:
            (folder / f"{r['name']}.json").write_text(json.dumps(r, indent=1) + "\n")
        (folder / "summary.json").write_text(json.dumps(sorted(results, key=lambda r: r["name"]), indent=1) + "\n")
        say(f"tb: rate figures in {folder.relative_to(ROOT)}")
    if misses:
        say(f"tb: {len(misses)} known misses, listed in the README's known issues")
    say(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
