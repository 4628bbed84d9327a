#!/usr/bin/env python3
"""Write the chain table and file list of the scan shift bench from the chain list and a netlist."""
import argparse
import glob
import os
import re
import sys

CELL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
FLAVOURS = ("L", "SL", "R")
CHAINS = 20
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            chains.append({"index": int(words[1]), "clock": words[2], "length": int(words[3]), "flops": []})
        elif len(words) == 1 and chains:
            chains[-1]["flops"].append(words[0].replace("\\", ""))
        else:
            sys.exit("unparsed line in %s: %s" % (path, line.rstrip()))
    return chains


def read_cells(path):
    cells = {}
    for line in open(path):
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


# A stage captures on the first edge of its kind after its input changed.
# Edges are counted in half periods from the rising edge after which scan_in
# is driven: rising edges are even and falling edges odd. The bench samples
# scan_out just before each rising edge.
def chain_delay(stages):
    time = 0
    for falling in stages:
        time += 1 if (time % 2 == 0) == falling else 2
    return time // 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", default="rtl/models")
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if not os.path.exists(path):
            sys.exit("missing %s" % path)
    chains = read_chains(args.chains)
    cells = read_cells(args.netlist)
    if [chain["index"] for chain in chains] != list(range(CHAINS)):
        sys.exit("expected chains 0 to %d in %s" % (CHAINS - 1, args.chains))

    # CHAIN TABLE
    # Every scan flop of the kit has QN only, so each stage inverts.
    rows = []
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            sys.exit("chain %d lists %d flops for length %d" % (chain["index"], len(chain["flops"]), chain["length"]))
        stages = []
        for name in chain["flops"]:
            cell = cells.get(name)
            if cell is None:
                sys.exit("chain %d: %s is not in %s" % (chain["index"], name, args.netlist))
            if not re.match(r"^SDF[HL]x", cell):
                sys.exit("chain %d: %s is a %s, not a scan flop" % (chain["index"], name, cell))
            stages.append(cell.startswith("SDFL"))
        rows.append((chain["length"], chain_delay(stages), chain["length"] % 2))
        chain["stages"] = stages

    os.makedirs(os.path.join(args.out, "cells"), exist_ok=True)
    with open(os.path.join(args.out, "scan_chains.svh"), "w") as header:
        header.write("localparam int CHAIN_LENGTH [%d] = '{%s};\n" % (CHAINS, ", ".join(str(row[0]) for row in rows)))
        header.write("localparam int CHAIN_DELAY [%d] = '{%s};\n" % (CHAINS, ", ".join(str(row[1]) for row in rows)))
        header.write("localparam bit CHAIN_INVERTS [%d] = '{%s};\n" % (CHAINS, ", ".join(str(row[2]) for row in rows)))

    # CHAIN ORDER
    # Each flop's QN is read once the chains have filled. Stage k of a chain
    # holds the bit driven chain_delay(stages[:k + 1]) cycles earlier, and its
    # QN is that bit inverted k + 1 times, so a flop in another place than
    # the chain list gives shows a wrong bit unless the pattern happens to
    # repeat there.
    with open(os.path.join(args.out, "scan_order.svh"), "w") as order:
        order.write("// Written by tests/scan/gen_scan_bench.py from the chain list.\n")
        for chain in chains:
            for position, name in enumerate(chain["flops"]):
                delay = chain_delay(chain["stages"][:position + 1])
                order.write("check_stage(%d, %d, %d, u_dut.\\%s .QN);\n" % (chain["index"], position, delay, name))

    # CELL MODELS
    # The kit's models are named for RVT only; the netlist uses LVT and SLVT.
    models = []
    sources = sorted(glob.glob(os.path.join(CELL_DIR, "asap7sc7p5t_*_RVT_TT_*.v"))) + [os.path.join(CELL_DIR, "empty.v")]
    if len(sources) < 6:
        sys.exit("cell models missing in %s" % CELL_DIR)
    for source in sources:
        text = open(source).read()
        for flavour in FLAVOURS:
            renamed = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, text)
            target = os.path.join(args.out, "cells", os.path.basename(source).replace(".v", "_%s.v" % flavour))
            with open(target, "w") as copy:
                copy.write(renamed)
            models.append(target)

    used = set(cells.values())
    defined = set()
    for model in models:
        defined.update(re.findall(r"^\s*module\s+(\w+)", open(model).read(), re.M))
    macros = sorted(glob.glob(os.path.join(args.models, "fake*.sv")))
    for macro in macros:
        defined.update(re.findall(r"^\s*module\s+(\w+)", open(macro).read(), re.M))
    missing = sorted(used - defined)
    if missing:
        sys.exit("no model for %s" % ", ".join(missing))

    with open(os.path.join(args.out, "files.f"), "w") as files:
        files.write("+incdir+%s\n" % os.path.abspath(args.out))
        for path in models + macros + [args.netlist, os.path.join(os.path.dirname(__file__), "scan_shift_tb.sv")]:
            files.write(os.path.abspath(path) + "\n")
    print("%d chains, %d to %d flops, longest delay %d cycles" %
          (len(rows), min(row[0] for row in rows), max(row[0] for row in rows), max(row[1] for row in rows)))


if __name__ == "__main__":
    main()
