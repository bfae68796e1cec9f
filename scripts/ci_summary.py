#!/usr/bin/env python3
"""The closing tally of continuous integration: what ran and what passed.

It reads the runs' own results: the sign-off reports (report.json) of the function run and of the
early runs, and the logs of the bench runs in the four-state simulator, whose last verdict line is
BENCH, RING WINDOW, RING SWEEP or either with SELF-TEST, then PASS or FAIL. It prints a line for each
and closes with the bare count of the tests that ran, `N passed, M failed`, alone on the last line;
no other line of the tally holds a count in that form. It fails where a result is missing or cannot
be read, where any test failed, and where no test ran at all, so a step that was skipped can never
read as passed. --stopped NAME counts one failed test for a make run that stopped at a failed step,
whose steps are then not counted; --tally FILE also writes the tally there.

    ci_summary.py --signoff NAME=DIR ... --bench NAME=DIR ... --steps STEP ... [--stopped NAME] [--tally FILE]
"""

import argparse
import json
import os
import re
import sys

VERDICT = re.compile(r"^((?:BENCH|RING (?:WINDOW|SWEEP)(?: SELF-TEST)?) (PASS|FAIL))\b")


class Tally:
    def __init__(self):
        self.run = 0
        self.passed = 0
        self.failed = []

    def add(self, name, ok):
        self.run += 1
        if ok:
            self.passed += 1
        else:
            self.failed.append(name)


def signoff_report(name, folder, tally):
    """Each check of a sign-off report is one test; 'n/a' is sign-off's own verdict and not a pass."""
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
        checks = report["checks"]
    except (OSError, ValueError, KeyError) as error:
        tally.add("%s: report" % name, False)
        return "%s: no readable sign-off report at %s (%s)" % (name, path, error)
    if not isinstance(checks, dict) or not checks:
        tally.add("%s: report" % name, False)
        return "%s: the sign-off report at %s lists no check" % (name, path)
    passed, failed, other, items = [], [], [], 0
    bench_runs = bench_pass = 0
    for check, result in checks.items():
        status = result.get("status")
        items += len(result.get("items", []))
        if check == "bench":
            for item in result.get("items", []):
                if item.get("name", "").startswith("run/"):
                    bench_runs += 1
                    bench_pass += item.get("status") == "pass"
        if status == "pass":
            passed.append(check)
            tally.add("%s: %s" % (name, check), True)
        elif status in ("n/a", "na", "not_applicable"):
            other.append(check)
        else:
            failed.append("%s (%s)" % (check, status))
            tally.add("%s: %s" % (name, check), False)
    line = "%s: %d of %d checks pass (%s), %d items" % (
        name, len(passed), len(passed) + len(failed), ", ".join(passed) or "none", items)
    if bench_runs:
        line += "; bench %d of %d runs pass" % (bench_pass, bench_runs)
    if other:
        line += "; not applicable by sign-off's verdict: %s" % ", ".join(other)
    if failed:
        line += "; FAILED: %s" % ", ".join(failed)
    return line


def bench_logs(name, folder, tally):
    """Each bench log is one test, passed only where its last verdict is a PASS."""
    try:
        logs = sorted(entry for entry in os.listdir(folder) if entry.endswith(".log"))
    except OSError as error:
        tally.add("%s: logs" % name, False)
        return "%s: no bench logs in %s (%s)" % (name, folder, error)
    if not logs:
        tally.add("%s: logs" % name, False)
        return "%s: no bench logs in %s" % (name, folder)
    bad = []
    for log in logs:
        verdict = None
        seen = None
        with open(os.path.join(folder, log), errors="replace") as handle:
            for text in handle:
                match = VERDICT.match(text)
                if match:
                    seen, verdict = match.group(1), match.group(2)
        ok = verdict == "PASS"
        tally.add("%s: %s" % (name, log[:-4]), ok)
        if not ok:
            bad.append("%s (%s)" % (log[:-4], seen or "no verdict"))
    line = "%s: %d of %d runs pass" % (name, len(logs) - len(bad), len(logs))
    if bad:
        line += "; FAILED: %s" % ", ".join(bad)
    return line


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", nargs="*", default=[], metavar="NAME=DIR")
    parser.add_argument("--bench", nargs="*", default=[], metavar="NAME=DIR")
    parser.add_argument("--steps", nargs="*", default=[], metavar="STEP")
    parser.add_argument("--stopped", metavar="NAME", help="a make run that stopped at a failed step")
    parser.add_argument("--tally", metavar="FILE", help="write the tally to this file as well")
    args = parser.parse_args()

    tally = Tally()
    lines = []
    for kind, reader in (("signoff", signoff_report), ("bench", bench_logs)):
        for spec in getattr(args, kind):
            if "=" not in spec:
                print("ci_summary: '%s' is not NAME=DIR" % spec)
                return 2
            name, folder = spec.split("=", 1)
            lines.append(reader(name, folder, tally))
    for step in args.steps:
        tally.add("step %s" % step, True)
    if args.steps:
        lines.append("make steps: all %d completed (%s)" % (len(args.steps), ", ".join(args.steps)))
    if args.stopped:
        tally.add(args.stopped, False)
        lines.append("%s: stopped at a failed step; its log's last lines are above" % args.stopped)

    out = ["ci summary"] + ["  " + line for line in lines]
    status = 0
    if tally.run == 0:
        out.append("ci summary: FAIL, no test ran")
        status = 1
    if tally.failed:
        out.append("ci summary: FAIL: %s" % ", ".join(tally.failed))
        status = 1
    # the bare count closes the tally alone on its line, in the form that a CI reader takes as a count
    out.append("%d passed, %d failed" % (tally.passed, len(tally.failed)))
    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if args.tally:
        with open(args.tally, "w") as handle:
            handle.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
