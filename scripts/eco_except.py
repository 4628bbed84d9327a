#!/usr/bin/env python3
"""Write the except list of the ECO configuration's frozen check from the ECO stage's list."""
import argparse
import re
import sys

PER_LINE = 8


def quoted_lines(names, per_line):
    lines = []
    for start in range(0, len(names), per_line):
        lines.append("    " + ", ".join('"%s"' % name for name in names[start:start + per_line]) + ",")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, help="frozen_except.txt of the ECO stage")
    parser.add_argument("--config", required=True, help="sign-off configuration to rewrite")
    args = parser.parse_args()

    removed, registers = [], []
    for number, line in enumerate(open(args.list), 1):
        words = line.split()
        if len(words) != 2 or words[0] not in ("removed", "register"):
            sys.exit("%s:%d: unparsed line %r" % (args.list, number, line.rstrip()))
        name = words[1].replace("\\", "")
        (removed if words[0] == "removed" else registers).append(name)
    if not removed or not registers:
        sys.exit("%s: %d removed cells and %d new registers" % (args.list, len(removed), len(registers)))

    block = ["except = [",
             "    # cells of the replaced cones (written by scripts/eco_except.py)"]
    block += quoted_lines(removed, PER_LINE)
    block.append("    # new registers on clock leaves of the release")
    block += quoted_lines(registers, 3)
    block.append("]")

    text = open(args.config).read()
    frozen = text.find("[frozen]")
    match = re.compile(r"^except = \[\n.*?^\]", re.S | re.M).search(text, frozen)
    if frozen < 0 or not match:
        sys.exit("%s: no except list under [frozen]" % args.config)
    text = text[:match.start()] + "\n".join(block) + text[match.end():]
    open(args.config, "w").write(text)
    print("except: %d removed cells, %d new registers" % (len(removed), len(registers)))


if __name__ == "__main__":
    main()
