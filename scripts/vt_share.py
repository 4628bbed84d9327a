#!/usr/bin/env python3
"""Count the threshold flavours of the standard cells in a DEF and hold SLVT to its share."""
import argparse
import collections
import os
import re
import sys

SLVT_MOST = 0.28
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = [("SLVT", "_ASAP7_75t_SL"), ("LVT", "_ASAP7_75t_L"), ("RVT", "_ASAP7_75t_R"), ("SRAM", "_ASAP7_75t_SRAM")]


def flavour(master):
    for name, suffix in FLAVOURS:
        if master.endswith(suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--result", required=True)
    args = parser.parse_args()

    def finish(verdict, text):
        print("%s vt share: %s" % (verdict, text))
        os.makedirs(os.path.dirname(args.result) or ".", exist_ok=True)
        with open(args.result, "w") as result:
            result.write("%s %s\n" % (verdict, text))
        sys.exit(0 if verdict == "PASS" else 1)

    if not os.path.exists(args.def_file):
        finish("FAIL", "cannot measure: missing %s" % args.def_file)
    text = open(args.def_file).read()
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        finish("FAIL", "cannot measure: no COMPONENTS in %s" % args.def_file)
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(2), re.M)
    if len(masters) != int(match.group(1)):
        finish("FAIL", "cannot measure: read %d of %s components" % (len(masters), match.group(1)))

    # COUNT
    # Taps, fillers and decaps carry no logic and are left out of the share.
    counts = collections.Counter()
    unknown = collections.Counter()
    for master in masters:
        if PHYSICAL.match(master):
            counts["physical"] += 1
        elif master.startswith(("fakeram", "fakeregfile")):
            counts["macro"] += 1
        else:
            name = flavour(master)
            if name is None:
                unknown[master] += 1
            else:
                counts[name] += 1
    if unknown:
        finish("FAIL", "cannot measure: masters of no known flavour: %s" % ", ".join(sorted(unknown)))
    logic = sum(counts[name] for name, _ in FLAVOURS)
    if logic == 0:
        finish("FAIL", "cannot measure: no standard cell in %s" % args.def_file)

    print("%-10s %8s %7s" % ("flavour", "cells", "share"))
    for name, _ in FLAVOURS:
        print("%-10s %8d %6.1f%%" % (name, counts[name], 100.0 * counts[name] / logic))
    print("%-10s %8d" % ("logic", logic))
    print("%-10s %8d   (not counted)" % ("physical", counts["physical"]))
    print("%-10s %8d   (not counted)" % ("macro", counts["macro"]))
    share = counts["SLVT"] / logic
    summary = "SLVT %.1f%% of %d cells (LVT %d, SLVT %d)" % (100 * share, logic, counts["LVT"], counts["SLVT"])
    finish("PASS" if share <= SLVT_MOST else "FAIL", summary)


if __name__ == "__main__":
    main()
