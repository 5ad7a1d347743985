#!/usr/bin/env python3
# Scenario expectation checks of the testbench runner

import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tb"))

import run_tests  # noqa: E402

US = 1_000_000
NAMES = run_tests.event_names()
passed = 0
failed = 0


def event(t, direction, name, seq, info, ts):
    return {"t": t, "type": "event", "dir": direction, "ts": ts, "code": NAMES[name],
            "source": 3, "seq": seq, "info": info}


def read(t, addr, data):
    return {"t": t, "type": "reg", "op": "r", "addr": addr, "data": data}


def check(name, reasons, fails):
    """Count one case: fails says whether the expectation must report a reason."""
    global passed, failed
    if bool(reasons) == fails:
        passed += 1
        print(f"ok   {name}: {reasons[0] if reasons else 'no reason'}")
    else:
        failed += 1
        print(f"FAIL {name}: {'no reason given' if fails else reasons}")


def raises(name, call):
    global passed, failed
    try:
        call()
    except (KeyError, ValueError) as error:
        passed += 1
        print(f"ok   {name}: {error}")
        return
    failed += 1
    print(f"FAIL {name}: no error")


# a core release at 10 us, then a replay start explained by the timer at 90 us and an early
# start at 120 us, both read back at 150 us
records = [
    {"t": 10 * US, "type": "stim", "what": "core_release"},
    event(150 * US, "A", "EV_REPLAY_START", 3, 0x2, 6400),
    event(150 * US, "A", "EV_REPLAY_START", 7, 0x0, 8800),
    event(150 * US, "A", "EV_REPLAY_EARLY", 7, 0x160002, 8801),
]
timer_start = {"event": "A:EV_REPLAY_START", "info_mask": "2", "info": "2"}

# expected events, by info and by time
print("runner: expected events")
check("start with the timer bit", run_tests.check_events({"events": [timer_start]}, records), False)
check("start with the timer bit in its window",
      run_tests.check_events({"events": [dict(timer_start, from_us=85, to_us=95)]}, records), False)
check("start with the timer bit outside its window",
      run_tests.check_events({"events": [dict(timer_start, from_us=100)]}, records), True)
check("start with a NAK credit",
      run_tests.check_events({"events": [dict(timer_start, info_mask="1", info="1")]}, records), True)
check("info without a mask compares every bit",
      run_tests.check_events({"events": [{"event": "A:EV_REPLAY_EARLY", "info": "00160000"}]}, records), True)
check("plain name", run_tests.check_events({"events": ["A:EV_REPLAY_EARLY"]}, records), False)
check("plain name of the other direction",
      run_tests.check_events({"events": ["B:EV_REPLAY_EARLY"]}, records), True)

# forbidden events, by info and by time
print("runner: forbidden events")
check("early start after 100 us",
      run_tests.check_events({"no_events": [{"event": "A:EV_REPLAY_EARLY", "from_us": 100}]}, records), True)
check("early start before 100 us",
      run_tests.check_events({"no_events": [{"event": "A:EV_REPLAY_EARLY", "to_us": 100}]}, records), False)
check("start without the timer bit",
      run_tests.check_events({"no_events": [dict(timer_start, info="0")]}, records), True)
check("start without the timer bit before 100 us",
      run_tests.check_events({"no_events": [dict(timer_start, info="0", to_us=100)]}, records), False)
check("anything but the expected",
      run_tests.check_events({"events": [timer_start], "no_events": ["*"]}, records), True)
check("anything but the expected in direction B",
      run_tests.check_events({"no_events": ["B:*"]}, records), False)

# an item that cannot be judged is an error, never a pass
print("runner: items that cannot be judged")
raises("time window without a core release",
       lambda: run_tests.check_events({"no_events": [{"event": "A:EV_REPLAY_EARLY", "from_us": 0}]}, records[1:]))
raises("unknown event", lambda: run_tests.check_events({"events": [{"event": "A:EV_NOT_A_CODE"}]}, records))
raises("read without a value", lambda: run_tests.check_reads({"reads": [{"addr": "1000"}]}, records))

# register reads: ten reads of LINK_STATUS, bit 3 in the first seven
print("runner: register reads")
reads = [read(50 * US, 0x1000, 0x65)] + [read(60 * US, 0x1000, 0x6D if k < 7 else 0x65) for k in range(10)]
held = {"addr": "1000", "from_us": 55, "count": 7, "mask": "8", "value": "8"}
released = {"addr": "1000", "from_us": 55, "skip": 8, "count": 2, "mask": "8", "value": "0"}
check("bit 3 in the reads inside the reset", run_tests.check_reads({"reads": [held, released]}, reads), False)
check("bit 3 in every read", run_tests.check_reads({"reads": [dict(held, count=10)]}, reads), True)
check("reads before from_us count", run_tests.check_reads({"reads": [dict(held, from_us=0)]}, reads), True)
check("fewer reads than asked", run_tests.check_reads({"reads": [dict(released, count=3)]}, reads), True)
check("no reads of the address", run_tests.check_reads({"reads": [dict(held, addr="2000")]}, reads), True)

# stimuli of one host command and of the board reset
print("runner: stimuli")
lines = run_tests.stimulus_command({"do": "batch", "ops": [["w", "000c", "00000001"], ["r", "1000"]]})
check("batch", [] if lines == ["batch_write 000c 00000001", "batch_read 1000", "batch_send writes_first"]
      else [f"compiled to {lines}"], False)
raises("batch with an unknown operation",
       lambda: run_tests.stimulus_command({"do": "batch", "ops": [["x", "000c"]]}))
line = run_tests.stimulus_command({"do": "board_reset", "duration_ns": 200})
check("board reset", [] if line == "board_reset 200" else [f"compiled to {line}"], False)

print(f"runner: {passed} passed, {failed} failed")
sys.exit(0 if failed == 0 else 1)
