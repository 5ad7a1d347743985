#!/usr/bin/env python3
"""Timing sign-off over the seeds of one place and route run."""
import sys
from pathlib import Path

CHECKS = ("nextpnr", "hold", "crossings", "reset_uses")


def seed_result(folder):
    # read the exit status of each check; a missing or unreadable one fails the seed
    path = folder / "checks.txt"
    if not path.exists():
        return False, "no checks.txt"
    codes = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 2 or words[0] not in CHECKS or not words[1].lstrip("-").isdigit():
            return False, f"unparsed line '{line}'"
        codes[words[0]] = int(words[1])
    missing = [check for check in CHECKS if check not in codes]
    if missing:
        return False, "no result for " + ", ".join(missing)
    failed = [check for check in CHECKS if codes[check] != 0]
    if failed:
        return False, "failed " + ", ".join(failed)
    return True, "every clock, hold, crossing and reset use check met"


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: signoff.py RUN_FOLDER COMMITTED_SEED [OTHER_SEED ...]")
    out = Path(sys.argv[1])
    seeds = sys.argv[2:]
    passed = {}
    for seed in seeds:
        ok, why = seed_result(out / f"seed{seed}")
        passed[seed] = ok
        print(f"signoff: seed {seed}{' (committed)' if seed == seeds[0] else ''}: {why}")
    others = sum(passed[seed] for seed in seeds[1:])
    if passed[seeds[0]] and others >= 1:
        print(f"signoff: met, committed seed {seeds[0]} and {others} of {len(seeds) - 1} other seeds")
        return 0
    print(f"signoff: NOT met, committed seed {seeds[0]} {'passes' if passed[seeds[0]] else 'fails'}, "
          f"{others} of {len(seeds) - 1} other seeds pass")
    return 1


if __name__ == "__main__":
    sys.exit(main())
