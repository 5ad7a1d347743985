#!/usr/bin/env python3
"""RTL line coverage from Verilator coverage files."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
POINT = re.compile(r"^C '[^\n]*' \d+$")
LCOV_OTHER = re.compile(r"^(TN|FN|FNDA|FNF|FNH|BRDA|BRF|BRH|LF|LH):")


def say(text):
    print(text, flush=True)


def check_points(path):
    """Refuse a coverage file with a line that is not a coverage point."""
    with open(path, errors="replace") as handle:
        if not handle.readline().startswith("# SystemC::Coverage"):
            raise ValueError(f"{path}: not a Verilator coverage file")
        for number, line in enumerate(handle, start=2):
            line = line.rstrip("\n")
            if line and not POINT.match(line):
                raise ValueError(f"{path}:{number}: unparsed line")


def read_info(path):
    """Hit count of every line, by source file, from an lcov file."""
    counts = {}
    current = None
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, start=1):
            line = line.strip()
            if line.startswith("SF:"):
                current = counts.setdefault(line[3:], {})
            elif line.startswith("DA:"):
                if current is None:
                    raise ValueError(f"{path}:{number}: line data outside a source record")
                fields = line[3:].split(",")
                line_number, hits = int(fields[0]), int(fields[1])
                current[line_number] = current.get(line_number, 0) + hits
            elif line == "end_of_record":
                current = None
            elif line and not LCOV_OTHER.match(line):
                raise ValueError(f"{path}:{number}: unparsed line")
    return counts


def relative(source):
    path = Path(source)
    if not path.is_absolute():
        path = (ROOT / path)
    try:
        return path.resolve().relative_to(ROOT).as_posix()
    except ValueError:
        return None


def has_processes(path):
    """True for a file whose module has always or initial blocks, which always carry points."""
    text = (ROOT / path).read_text(errors="replace")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    if not re.search(r"^\s*module\b", text, flags=re.M):
        return False
    return re.search(r"\b(always|always_ff|always_comb|always_latch|initial)\b", text) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="*", help="coverage.dat files of the runs")
    parser.add_argument("--out", default="build/release/coverage/report", help="report folder")
    parser.add_argument("--min", type=float, default=90.0, help="lowest total line coverage in percent")
    parser.add_argument("--source", default="rtl", help="folder whose files are reported")
    parser.add_argument("--skip", action="append", default=[],
                        help="RTL file outside this image, left out of the total")
    args = parser.parse_args()

    out = Path(args.out)
    if not out.is_absolute():
        out = ROOT / out
    failures = []

    def give_up(reason):
        say(f"coverage: {reason}")
        say("0 passed, 1 failed")
        return 1

    # Check the tool and the inputs
    tool = shutil.which("verilator_coverage")
    if tool is None:
        return give_up("verilator_coverage is not installed")
    if not args.files:
        return give_up("no coverage files given")
    missing = [f for f in args.files if not Path(f).is_file()]
    if missing:
        return give_up("missing coverage files: " + ", ".join(missing))

    # Read every input before merging, since the merge drops lines it cannot parse
    try:
        for path in args.files:
            check_points(path)
    except (OSError, ValueError) as error:
        return give_up(str(error))

    # Merge the runs
    out.mkdir(parents=True, exist_ok=True)
    merged = out / "merged.dat"
    say(f"coverage: merging {len(args.files)} files into {merged}")
    status = subprocess.run([tool, "--write", str(merged)] + list(args.files),
                            capture_output=True, text=True)
    if status.returncode != 0 or not merged.is_file():
        say(status.stdout + status.stderr)
        return give_up("verilator_coverage could not merge the files")
    subprocess.run([tool, "--annotate", str(out / "annotated"), "--annotate-min", "1", str(merged)],
                   capture_output=True, text=True)

    # Collect the lines of each RTL file
    info = out / "merged.info"
    status = subprocess.run([tool, "--write-info", str(info), str(merged)], capture_output=True, text=True)
    if status.returncode != 0 or not info.is_file():
        return give_up("verilator_coverage could not write the line data")
    try:
        counts = read_info(info)
    except (OSError, ValueError) as error:
        return give_up(str(error))
    coverable = {}
    covered = {}
    for source, lines in counts.items():
        name = relative(source)
        if name is None or not name.startswith(args.source.rstrip("/") + "/"):
            continue
        coverable.setdefault(name, set()).update(lines)
        covered.setdefault(name, set()).update(n for n, hits in lines.items() if hits > 0)
    if not coverable:
        return give_up(f"no line data for {args.source}/ (was the build made with --coverage-line?)")

    # Find modules that no run elaborated
    # A file of continuous assignments alone has no line points, so only files with
    # processes count as missing.
    skipped = {relative(s) for s in args.skip}
    unseen = []
    pointless = []
    for path in sorted((ROOT / args.source).rglob("*.sv")):
        name = path.relative_to(ROOT).as_posix()
        if name in coverable or name in skipped:
            continue
        if has_processes(name):
            unseen.append(name)
        else:
            pointless.append(name)

    # Tabulate
    rows = []
    total_lines = 0
    total_hit = 0
    for name in sorted(coverable):
        if name in skipped:
            continue
        lines = coverable[name]
        hit = lines & covered.get(name, set())
        total_lines += len(lines)
        total_hit += len(hit)
        rows.append((name, len(lines), len(hit), 100.0 * len(hit) / len(lines)))
    total = 100.0 * total_hit / total_lines if total_lines else 0.0

    table = ["| file | lines | covered | percent |", "|---|---:|---:|---:|"]
    for name, lines, hit, percent in rows:
        table.append(f"| {name} | {lines} | {hit} | {percent:.1f} |")
    for name in unseen:
        table.append(f"| {name} | not elaborated | | |")
    for name in pointless:
        table.append(f"| {name} | no line points | | |")
    table.append(f"| total | {total_lines} | {total_hit} | {total:.1f} |")
    (out / "coverage.md").write_text("\n".join(table) + "\n")
    for line in table:
        say(line)

    # List the lines never reached
    with open(out / "uncovered.txt", "w") as handle:
        for name in sorted(coverable):
            missed = sorted(coverable[name] - covered.get(name, set()))
            if missed and name not in skipped:
                handle.write(f"{name}: {', '.join(str(n) for n in missed)}\n")
    say(f"coverage: table in {out / 'coverage.md'}, unreached lines in {out / 'uncovered.txt'}")

    # Judge
    passed = 1
    if unseen:
        failures.append(f"{len(unseen)} RTL files with a module were never elaborated")
    else:
        passed += 1
    if total < args.min:
        failures.append(f"total line coverage {total:.1f}% is below {args.min:.0f}%")
    else:
        passed += 1
    for reason in failures:
        say(f"FAIL {reason}")
    say(f"coverage: total {total:.1f}% of {total_lines} lines in {len(rows)} files")
    say(f"{passed} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
