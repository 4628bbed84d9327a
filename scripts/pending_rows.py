#!/usr/bin/env python3
"""Write a signoff/pending row for each of the project's own checks that failed or did not run."""
import argparse
import os
import sys

CHECKS = ["lane_table", "fb_clk_tree", "clk_core_tree", "vt_share", "outline", "m7_reserve",
          "scan_shift", "reset_xprop", "gate_sim", "ir_estimate"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="folder of the checks' .result files")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--prefix", default="deneb_dpd_",
                        help="row key before the check's name: one for each layout")
    parser.add_argument("--strict", action="store_true", help="exit 1 when any check failed")
    args = parser.parse_args()

    prefix = args.prefix
    rows = []
    for check in CHECKS:
        path = os.path.join(args.results, check + ".result")
        line = open(path).readline().strip() if os.path.exists(path) else ""
        verdict, _, figure = line.partition(" ")
        print("%-14s %s" % (check, line or "FAIL not run"))
        if verdict != "PASS":
            rows.append("%s%s  %s" % (prefix, check, figure if verdict == "FAIL" and figure else "not run"))

    # Rows of the sign-off command's own checks carry a colon in the key and
    # are kept as they are.
    kept = []
    if os.path.exists(args.pending):
        for line in open(args.pending):
            key = line.split()[0] if line.split() else ""
            if key.startswith(prefix) and ":" not in key and key[len(prefix):] in CHECKS:
                continue
            kept.append(line.rstrip("\n"))
    while kept and not kept[-1].strip():
        kept.pop()
    if kept or rows or os.path.exists(args.pending):
        with open(args.pending, "w") as pending:
            pending.write("".join(line + "\n" for line in kept + rows))
    print("%d of %d own checks pending" % (len(rows), len(CHECKS)))
    sys.exit(1 if args.strict and rows else 0)


if __name__ == "__main__":
    main()
