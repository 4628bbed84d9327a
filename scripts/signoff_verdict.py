"""Fail make signoff unless every sign-off report's verdict is a pass and
every further step of the target ended with status 0.

Each --report is NAME=PATH of a report.json written by the sign-off command;
--steps is the file in which make wrote one line "STEP STATUS" for each step
that it ran. A missing or unreadable report, a step without a status line and
a status line that does not parse each fail the verdict."""

import argparse
import json
import sys

EXPECTED_STEPS = ["deneb_dpd", "deneb_dpd_eco", "checks", "eco_checks", "views_check", "chip_check",
                  "eco_views_check", "eco_chip_check"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="append", default=[], help="NAME=PATH of a report.json")
    parser.add_argument("--steps", required=True, help="file of 'STEP STATUS' lines")
    parser.add_argument("--expect", nargs="*", default=EXPECTED_STEPS, help="steps that must have run")
    args = parser.parse_args()

    failed = 0
    for item in args.report:
        name, _, path = item.partition("=")
        try:
            verdict = json.load(open(path)).get("verdict")
        except (OSError, ValueError) as error:
            verdict = "unreadable (%s)" % error
        ok = verdict == "PASS"
        failed += not ok
        print("%-16s sign-off %s" % (name, verdict))

    statuses = {}
    try:
        lines = open(args.steps).read().splitlines()
    except OSError as error:
        lines = []
        print("no step file: %s" % error)
        failed += 1
    for line in lines:
        fields = line.split()
        if len(fields) != 2 or not fields[1].isdigit():
            print("unparsed step line: %r" % line)
            failed += 1
            continue
        statuses[fields[0]] = int(fields[1])
    for step in args.expect:
        status = statuses.get(step)
        if status is None:
            print("%-16s did not run" % step)
            failed += 1
        else:
            print("%-16s %s" % (step, "passed" if status == 0 else "FAILED (status %d)" % status))
            failed += status != 0
    print("make signoff: %s" % ("PASS" if failed == 0 else "FAIL (%d failed)" % failed))
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
