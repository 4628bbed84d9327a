#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef",
        "fakeregfile_128x64.lef"]

UTILIZATION = (0.50, 0.54)
ASPECT = (1.45, 1.55)
M7_FREE_SHARE = (0.30, 0.37)
CHAINS = {"clk_core": 17, "fb_clk": 1, "clk_tx": 1, "pclk": 1}
PIN_SIDES = [
    (r"fb_", "W"),
    (r"tx_|clk_tx$", "N"),
    (r"apb_|irq$|pclk$|presetn$|clk_core$|rst_core_n$|scan_", "S"),
]


def lef_sizes():
    sizes = {}
    for name in LEFS:
        master = None
        for line in open(os.path.join(PLATFORM, "lef", name)):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        return []
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = [value / design["dbu"] for value in die]
    rows = re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+)", text, re.M)
    xs = [float(x) for x, y, count, step in rows]
    ys = [float(y) for x, y, count, step in rows]
    x_ends = [float(x) + int(count) * float(step) for x, y, count, step in rows]
    design["core"] = [min(xs) / design["dbu"], min(ys) / design["dbu"],
                      max(x_ends) / design["dbu"], (max(ys) + 270) / design["dbu"]]
    design["components"] = []
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        halo = re.search(r"\+ HALO (\S+) (\S+) (\S+) (\S+)", statement)
        design["components"].append({
            "name": words[1].replace("\\", ""), "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / design["dbu"] if place else None,
            "y": float(place.group(3)) / design["dbu"] if place else None,
            "orient": place.group(4) if place else None,
            "halo": [float(value) / design["dbu"] for value in halo.groups()] if halo else None,
        })
    design["pins"] = {}
    for statement in section(text, "PINS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \)", statement)
        if place:
            design["pins"][words[1]] = (float(place.group(2)) / design["dbu"], float(place.group(3)) / design["dbu"])
    design["m7_blockages"] = [
        [float(value) / design["dbu"] for value in box]
        for box in re.findall(r"- LAYER M7 RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)]
    design["regions"] = [
        [float(value) / design["dbu"] for value in box]
        for box in re.findall(r"^\s+- \S+ \( (\S+) (\S+) \) \( (\S+) (\S+) \) \+ TYPE FENCE", text, re.M)]
    design["nets"] = {}
    for statement in section(text, "NETS"):
        name = statement.split()[1].replace("\\", "")
        design["nets"][name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement)]
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--def", dest="def_file", required=True, help="placed and stitched DEF")
    parser.add_argument("--start", help="DEF that placement starts from (default BUILD/pdn/deneb_dpd.def)")
    args = parser.parse_args()

    faults = []
    sizes = lef_sizes()
    settings = open("flow/common.tcl").read()

    def setting(name):
        return re.search(r"^set %s (\S+)" % name, settings, re.M).group(1)

    west_strip = float(setting("west_strip"))
    halo_x = float(setting("halo_x"))
    halo_y = float(setting("halo_y"))

    # UTILIZATION AND OUTLINE
    # Measured on the scan netlist that placement starts from, taps left out.
    start = read_def(args.start or os.path.join(args.build, "pdn", "deneb_dpd.def"))
    x0, y0, x1, y1 = start["core"]
    core_area = (x1 - x0) * (y1 - y0)
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in start["components"]
               if not c["master"].startswith("TAPCELL"))
    utilization = used / core_area
    aspect = (x1 - x0) / (y1 - y0)
    print("start: core %.2f x %.2f um, utilization %.3f, aspect %.3f" % (x1 - x0, y1 - y0, utilization, aspect))
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        faults.append("utilization %.3f outside %s" % (utilization, UTILIZATION))
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        faults.append("aspect %.3f outside %s" % (aspect, ASPECT))

    # MACROS
    design = read_def(args.def_file)
    x0, y0, x1, y1 = design["core"]
    macros = [c for c in design["components"] if c["master"].startswith("fake")]
    if len(macros) != 9:
        faults.append("%d macros, expected 9" % len(macros))
    boxes = []
    for macro in macros:
        width, height = sizes[macro["master"]]
        box = (macro["x"], macro["y"], macro["x"] + width, macro["y"] + height)
        boxes.append((macro["name"], box))
        if macro["orient"] not in ("N", "FN"):
            faults.append("%s is turned %s, only R0 (N) or MY (FN) are allowed" % (macro["name"], macro["orient"]))
        if macro["status"] not in ("FIXED", "FIRM", "COVER"):
            faults.append("%s is not fixed" % macro["name"])
        # The floorplan may move a macro up to 0.5 um west to clear its pins of
        # the M5 tracks.
        if box[0] < x0 + west_strip - 0.5:
            faults.append("%s enters the west strip (x %.2f)" % (macro["name"], box[0]))
        if box[0] < x0 or box[1] < y0 - 1e-6 or box[2] > x1 or box[3] > y1 + 1e-6:
            faults.append("%s lies outside the core" % macro["name"])
        if abs(round((macro["x"] - x0) / 0.054) * 0.054 - (macro["x"] - x0)) > 1e-6:
            faults.append("%s is off the site grid" % macro["name"])
        if not macro["halo"] or macro["halo"][0] < halo_x - 1e-6 or macro["halo"][1] < halo_y - 1e-6:
            faults.append("%s has no halo of %.1f x %.1f um" % (macro["name"], halo_x, halo_y))
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                faults.append("%s overlaps %s" % (name, other))

    # KEEP-OUTS
    intruders = 0
    for cell in design["components"]:
        if cell["master"].startswith("fake") or cell["x"] is None:
            continue
        width, height = sizes.get(cell["master"], (0, 0))
        for name, box in boxes:
            if (cell["x"] < box[2] + halo_x and box[0] - halo_x < cell["x"] + width and
                    cell["y"] < box[3] + halo_y and box[1] - halo_y < cell["y"] + height):
                intruders += 1
                if intruders <= 5:
                    faults.append("%s lies in the halo of %s" % (cell["name"], name))
    if intruders > 5:
        faults.append("%d cells in macro halos in all" % intruders)

    # PINS
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    for pin, (x, y) in design["pins"].items():
        if pin in ("VDD", "VSS"):
            continue
        side = "W" if x <= die_x0 + 0.5 else "E" if x >= die_x1 - 0.5 else "S" if y <= die_y0 + 0.5 else "N"
        for pattern, wanted in PIN_SIDES:
            if re.match(pattern, pin):
                if side != wanted:
                    faults.append("port %s is on the %s edge, not %s" % (pin, side, wanted))
                break
        else:
            faults.append("port %s has no side in the plan" % pin)

    # ROUTING LAYERS
    top_layer = setting("signal_layers").split("-")[-1]
    if int(top_layer.lstrip("M")) > 7:
        faults.append("signal routing reaches %s" % top_layer)
    blocked = sum(box[2] - box[0] for box in design["m7_blockages"] if box[3] - box[1] > 0.9 * (y1 - y0))
    share = blocked / (x1 - x0)
    print("M7 reserved: %d stripes, %.3f of the core width" % (len(design["m7_blockages"]), share))
    if not M7_FREE_SHARE[0] <= share <= M7_FREE_SHARE[1]:
        faults.append("M7 stripes reserve %.3f of the tracks, not a third" % share)

    # SCAN CHAINS
    chains = []
    for line in open(os.path.join(args.build, "scan_chains.txt")):
        words = line.split()
        if words[0] == "chain":
            chains.append((int(words[1]), words[2], []))
        else:
            chains[-1][2].append(words[0].replace("\\", ""))
    counts = {}
    for index, clock, flops in chains:
        counts[clock] = counts.get(clock, 0) + 1
        head = design["nets"].get("scan_in[%d]" % index, [])
        if (flops[0], "SI") not in head:
            faults.append("scan_in[%d] does not reach %s" % (index, flops[0]))
    print("chains: %s" % ", ".join("%s %d" % item for item in sorted(counts.items())))
    if counts != CHAINS:
        faults.append("chains per clock %s, expected %s" % (counts, CHAINS))

    for fault in faults:
        print("FAIL " + fault)
    print("check_floorplan: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
