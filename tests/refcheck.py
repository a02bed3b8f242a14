#!/usr/bin/env python3
"""Check bench transcripts against the reference model"""

import argparse
import glob
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import xcopy_model  # noqa: E402

PREFIX = "XCT "

# keyword: number of fields after it
FIELDS = {"run": 2, "reg": 2, "reset": 2, "list": 5, "end": 2, "tail": 2, "fault": 4,
          "cmd": 7, "offer": 1, "sts": 3, "data": 3, "done": 0}


def parse(path):
    """Transcript events of one log; any line with the prefix that does not parse is an error."""
    events = []
    problems = []
    with open(path, errors="replace") as log:
        for number, line in enumerate(log, 1):
            if not line.startswith(PREFIX):
                continue
            words = line[len(PREFIX):].split()
            if not words or words[0] not in FIELDS or len(words) - 1 != FIELDS[words[0]]:
                problems.append("line %d: unparsed transcript line: %s" % (number, line.strip()[:120]))
                continue
            try:
                events.append((number, words[0], convert(words)))
            except ValueError:
                problems.append("line %d: bad number in: %s" % (number, line.strip()[:120]))
    return events, problems


def convert(words):
    kind, rest = words[0], words[1:]
    if kind == "run":
        return rest[0], int(rest[1])
    if kind == "reg":
        return int(rest[0], 16), int(rest[1], 16)
    if kind == "reset":
        if rest[1] not in ("core", "apb"):
            raise ValueError(rest[1])
        return int(rest[0]), rest[1]
    if kind == "list":
        return int(rest[0]), int(rest[1]), int(rest[2]), int(rest[3], 16), bytes.fromhex(rest[4])
    if kind in ("end", "tail"):
        return int(rest[0]), int(rest[1])
    if kind == "offer":
        return (int(rest[0]),)
    if kind == "fault":
        return tuple(int(x) for x in rest)
    if kind == "cmd":
        src = None if rest[6] == "-" else int(rest[6], 16)
        if rest[2] not in ("r", "w", "c"):
            raise ValueError(rest[2])
        return int(rest[0]), int(rest[1]), rest[2], int(rest[3]), int(rest[4], 16), int(rest[5]), src
    if kind == "sts":
        return int(rest[0]), int(rest[1], 16), int(rest[2])
    if kind == "data":
        return int(rest[0]), int(rest[1]), int(rest[2], 16)
    return ()


def check(path):
    """Run the model on one transcript; return a list of problems."""
    events, problems = parse(path)
    if not events:
        return problems + ["no transcript lines in %s" % path]
    if events[0][1] != "run":
        problems.append("transcript does not start with its run line")
    if events[-1][1] != "done":
        problems.append("transcript has no done line: the run did not finish")
    engine = xcopy_model.Engine()
    records = 0
    for number, kind, values in events:
        before = len(engine.errors)
        if kind == "reg":
            engine.reg_write(*values)
        elif kind == "reset" and values[1] == "core":
            engine.core_reset()
        elif kind == "list":
            uid, ident, cycle, tuser, data = values
            engine.list_start(uid, ident, cycle, tuser, data)
        elif kind == "end":
            engine.list_end(*values)
        elif kind == "fault":
            engine.fault(*values)
        elif kind == "cmd":
            _, drive, op, ns, lba, blocks, src = values
            engine.command(drive, op, ns, lba, blocks, src)
        elif kind == "offer":
            engine.offer(*values)
        elif kind == "sts":
            engine.status(*values)
            records += 1
        elif kind == "data":
            engine.data(*values)
        for text in engine.errors[before:]:
            problems.append("line %d: %s" % (number, text))
    if engine.expected:
        problems.append("%d expected records never came" % len(engine.expected))
    drives = ", ".join("drive %d: %d" % (d, n) for d, n in sorted(engine.commands.items()))
    print("%s: %d events, %d records, commands %s" % (path, len(events), records, drives or "none"))
    return problems


def bench_logs():
    """Run the bench through sign-off and return its run logs."""
    out = os.path.join(ROOT, "build", "signoff", "xcopy_engine")
    print("running the bench through signoff")
    subprocess.run(["signoff", "run", "signoff/xcopy_engine.toml", "--only", "design,bench"], cwd=ROOT, check=False)
    logs = sorted(glob.glob(os.path.join(out, "bench", "run.*.log")))
    if not logs:
        sys.exit("refcheck: no bench run logs under %s" % out)
    return logs


def capture(log, case):
    """Keep a bench transcript as a case; the first line says where it came from."""
    with open(log, errors="replace") as source:
        lines = [line for line in source if line.startswith(PREFIX)]
    if not lines or not lines[-1].startswith(PREFIX + "done"):
        print("refcheck: %s holds no finished transcript" % log)
        return 1
    run = lines[0].split()
    with open(case, "w") as out:
        out.write("Transcript of the bench run +test=%s +seed=%s, written by tests/refcheck.py --capture\n"
                  % (run[2], run[3]))
        out.writelines(lines)
    print("%s: %d transcript lines" % (case, len(lines)))
    return 0


def check_cases():
    """Own cases: a bad transcript that passes is as much a failure as a good one that fails."""
    cases = sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "*.xct")))
    if not cases:
        print("refcheck: no cases under tests/cases")
        return 1
    failed = 0
    for path in cases:
        want_bad = "_bad_" in os.path.basename(path)
        problems = check(path)
        ok = bool(problems) == want_bad
        print("%s: %s (%s expected)" % (os.path.basename(path), "ok" if ok else "WRONG",
                                        "mismatch" if want_bad else "match"))
        failed += not ok
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="*", help="bench logs holding transcript lines")
    parser.add_argument("--run-bench", action="store_true", help="run the bench first and check every run")
    parser.add_argument("--capture", nargs=2, metavar=("LOG", "CASE"),
                        help="write the transcript lines of a bench log to a case file under tests/cases")
    parser.add_argument("--cases", action="store_true",
                        help="check tests/cases: every *_bad_* transcript must mismatch, every other must match")
    args = parser.parse_args()
    if args.capture:
        sys.exit(capture(*args.capture))
    if args.cases:
        sys.exit(check_cases())
    logs = list(args.logs)
    if args.run_bench:
        logs += bench_logs()
    if not logs:
        parser.error("no logs given")
    failed = 0
    for path in logs:
        if not os.path.isfile(path):
            print("%s: missing" % path)
            failed += 1
            continue
        problems = check(path)
        for text in problems[:40]:
            print("  " + text)
        if len(problems) > 40:
            print("  ... %d more" % (len(problems) - 40))
        print("%s: %s" % (path, "MISMATCH" if problems else "match"))
        failed += bool(problems)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
