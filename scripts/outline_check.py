#!/usr/bin/env python3
"""Hold the netlist that placement starts from to its starting utilization and the final die to its outline."""
import argparse
import os
import re
import sys

UTILIZATION = (0.51, 0.53)
ASPECT = (1.45, 1.55)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "fakeram_256x128.lef", "fakeram_256x64.lef", "fakeregfile_128x64.lef"]


class Unreadable(Exception):
    pass


def lef_sizes():
    sizes = {}
    sites = {}
    for name in LEFS:
        path = os.path.join(LEF_DIR, name)
        if not os.path.exists(path):
            raise Unreadable("missing %s" % path)
        owner = None
        for line in open(path):
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]):
                owner = (words[0], words[1])
            elif words[:1] == ["SIZE"] and owner:
                size = (float(words[1]), float(words[3]))
                (sizes if owner[0] == "MACRO" else sites)[owner[1]] = size
    return sizes, sites


def read_def(path, sizes, sites):
    if not os.path.exists(path):
        raise Unreadable("missing %s" % path)
    text = open(path).read()
    design = {}
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / dbu for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    # CORE FROM THE ROWS
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise Unreadable("no rows in %s" % path)
    boxes = []
    for site, x, y, columns, lines, step_x, step_y in rows:
        if site not in sites:
            raise Unreadable("unknown site %s" % site)
        width, height = sites[site]
        x, y = float(x) / dbu, float(y) / dbu
        boxes.append((x, y, x + (int(columns) - 1) * int(step_x) / dbu + width,
                      y + (int(lines) - 1) * int(step_y) / dbu + height))
    design["core"] = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                      max(box[2] for box in boxes), max(box[3] for box in boxes))

    # CELL AND MACRO AREA
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise Unreadable("no COMPONENTS in %s" % path)
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(2), re.M)
    if len(masters) != int(match.group(1)):
        raise Unreadable("read %d of %s components" % (len(masters), match.group(1)))
    design["cells"] = 0.0
    design["macros"] = 0.0
    design["physical"] = 0
    for master in masters:
        if master not in sizes:
            raise Unreadable("no LEF size for %s" % master)
        width, height = sizes[master]
        if PHYSICAL.match(master):
            design["physical"] += 1
        elif master.startswith(("fakeram", "fakeregfile")):
            design["macros"] += width * height
        else:
            design["cells"] += width * height
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF that placement starts from, after the scan swap")
    parser.add_argument("--final", required=True, help="final DEF")
    parser.add_argument("--result", required=True)
    args = parser.parse_args()

    def finish(verdict, text):
        print("%s outline: %s" % (verdict, text))
        os.makedirs(os.path.dirname(args.result) or ".", exist_ok=True)
        with open(args.result, "w") as result:
            result.write("%s %s\n" % (verdict, text))
        sys.exit(0 if verdict == "PASS" else 1)

    try:
        sizes, sites = lef_sizes()
        start = read_def(args.start, sizes, sites)
        final = read_def(args.final, sizes, sites)
    except Unreadable as error:
        finish("FAIL", "cannot measure: %s" % error)
    except (AttributeError, ValueError, IndexError) as error:
        finish("FAIL", "cannot measure: unparsed DEF (%s)" % error)

    # UTILIZATION
    # Scan flops count at their own size, since the swap comes before
    # placement. Taps are not counted.
    core = start["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (start["cells"] + start["macros"]) / core_area
    print("start: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" %
          (start["cells"], start["macros"], core[2] - core[0], core[3] - core[1], 100 * utilization))

    # OUTLINE
    die = final["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    print("final: die %.2f x %.2f um, aspect %.3f" % (width, height, aspect))

    misses = []
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        misses.append("utilization %.1f%% outside %.0f%% to %.0f%%" %
                      (100 * utilization, 100 * UTILIZATION[0], 100 * UTILIZATION[1]))
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        misses.append("aspect %.3f outside %.2f to %.2f" % (aspect, ASPECT[0], ASPECT[1]))
    if start["die"] != final["die"]:
        misses.append("die moved after the start of placement")
    summary = "utilization %.1f%% at the start of placement, die %.2f x %.2f um (%.3f:1)" % (100 * utilization, width, height, aspect)
    if misses:
        finish("FAIL", "; ".join(misses))
    finish("PASS", summary)


if __name__ == "__main__":
    main()
