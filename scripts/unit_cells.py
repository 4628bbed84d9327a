#!/usr/bin/env python3
"""Count the cells of a flat netlist by unit, giving each gate to the unit of the nearest register that it feeds."""
import argparse
import collections
import glob
import os
import re
import sys

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
MACROS = ("fakeram_", "fakeregfile_")

# Rows in the order of the size table. The first prefix that matches a
# register's name gives its unit.
UNITS = [
    ("QR array, rotation cell 0", ["u_qr.u_rotate_0."]),
    ("QR array, rotation cell 1", ["u_qr.g_rotate_1."]),
    ("QR array, boundary cell", ["u_qr.u_boundary."]),
    ("QR array, row buffer", ["u_qr.buffer["]),
    ("QR array, scheduler, c and s banks, R-RAM ports", ["u_qr.", "u_r_ram_"]),
    ("coefficient store and port", ["u_back_sub.u_coef_tx."]),
    ("back-substitution solver", ["u_back_sub."]),
    ("error and basis unit", ["u_err_basis.", "u_resid_ram"]),
    ("capture controller", ["u_capture.", "u_ref_ram_", "u_fb_ram_"]),
    ("APB registers and sequencer", ["u_apb.", "u_seq."]),
    ("reset synchronizers and clock gates", ["u_rst_", "u_cg_"]),
]
PORTS = "output ports only"


class Unreadable(Exception):
    pass


def output_pins(lef_dir):
    """Output pin names of every cell and macro in the kit's LEF files."""
    outputs = collections.defaultdict(set)
    files = glob.glob(os.path.join(lef_dir, "*.lef"))
    if not files:
        raise Unreadable("no LEF files in %s" % lef_dir)
    for path in files:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1].rstrip(";") == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return outputs


def read_netlist(path):
    """Instances as (master, name, {pin: net})."""
    text = open(path).read()
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
        instances.append((master, name.lstrip("\\"), pins))
    if not instances:
        raise Unreadable("no instances in %s" % path)
    return instances


def unit_of(name):
    for unit, prefixes in UNITS:
        if any(name.startswith(prefix) for prefix in prefixes):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef-dir", default=LEF_DIR)
    args = parser.parse_args()

    try:
        if not os.path.exists(args.netlist):
            raise Unreadable("missing %s" % args.netlist)
        outputs = output_pins(args.lef_dir)
        instances = read_netlist(args.netlist)
    except Unreadable as error:
        sys.exit("FAIL cannot count: %s" % error)

    # NETS
    drivers = {}
    for index, (master, name, pins) in enumerate(instances):
        if master not in outputs:
            sys.exit("FAIL cannot count: no LEF view of %s (%s)" % (master, name))
        for pin, net in pins.items():
            if pin in outputs[master]:
                drivers[net] = index

    # REGISTERS
    # Named instances are the registers, clock gates and macros. Synthesis
    # names every gate _<number>_.
    unit = {}
    level = []
    for index, (master, name, pins) in enumerate(instances):
        if re.fullmatch(r"_\d+_", name):
            continue
        owner = unit_of(name)
        if owner is None:
            sys.exit("FAIL cannot count: register %s is in no unit" % name)
        unit[index] = owner
        level.append(index)

    # GATES
    # Walked back from the registers one level at a time, so a gate that
    # feeds several units goes to the nearest. Within a level the registers
    # go in name order, which makes the count repeatable.
    level.sort(key=lambda index: instances[index][1])
    while level:
        following = []
        for index in level:
            master, name, pins = instances[index]
            for pin, net in sorted(pins.items()):
                if pin in outputs[master]:
                    continue
                driver = drivers.get(net)
                if driver is not None and driver not in unit:
                    unit[driver] = unit[index]
                    following.append(driver)
        level = following
    for index in range(len(instances)):
        unit.setdefault(index, PORTS)

    # TABLE
    cells = collections.Counter()
    registers = collections.Counter()
    macros = 0
    for index, (master, name, pins) in enumerate(instances):
        if master.startswith(MACROS):
            macros += 1
            continue
        cells[unit[index]] += 1
        if not re.fullmatch(r"_\d+_", name) and not master.startswith("ICG"):
            registers[unit[index]] += 1
    print("%-50s %8s %10s" % ("unit", "cells", "registers"))
    for row in [unit_name for unit_name, _ in UNITS] + [PORTS]:
        print("%-50s %8d %10d" % (row, cells[row], registers[row]))
    print("%-50s %8d %10d" % ("standard cells", sum(cells.values()), sum(registers.values())))
    print("%-50s %8d" % ("SRAM macros", macros))


if __name__ == "__main__":
    main()
