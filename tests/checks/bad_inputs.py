#!/usr/bin/env python3
"""Write one bad input for a check of the project, from the final layout or from scratch."""
import argparse
import glob
import os
import re
import shutil
import sys

HEADER = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN deneb_dpd ;
UNITS DISTANCE MICRONS 1000 ;
"""


def components(masters):
    lines = ["COMPONENTS %d ;" % len(masters)]
    for index, master in enumerate(masters):
        lines.append("    - cell_%d %s + PLACED ( 0 0 ) N ;" % (index, master))
    lines.append("END COMPONENTS")
    return "\n".join(lines) + "\n"


def write(path, text):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as out:
        out.write(text)
    print("wrote %s" % path)


def replace_once(text, pattern, replacement, what):
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit("%s not found" % what)
    return text


# VT SHARE
# Four SLVT of ten logic cells, and two taps that the share leaves out.
def vt_share(args):
    masters = ["INVx1_ASAP7_75t_L", "BUFx2_ASAP7_75t_L", "NAND2xp33_ASAP7_75t_L", "DFFHQNx1_ASAP7_75t_L",
               "INVx1_ASAP7_75t_L", "BUFx2_ASAP7_75t_L", "INVx1_ASAP7_75t_SL", "BUFx2_ASAP7_75t_SL",
               "NAND2xp33_ASAP7_75t_SL", "DFFHQNx1_ASAP7_75t_SL", "TAPCELL_ASAP7_75t_L", "TAPCELL_ASAP7_75t_L"]
    write(args.out, HEADER + "DIEAREA ( 0 0 ) ( 15000 10000 ) ;\n" + components(masters) + "END DESIGN\n")


# OUTLINE
# A 30 x 20 um core of 74 rows at 1.5:1, holding 1,235 flops of 0.2916 um2
# each, which is 60% utilization. Floorplan and final share the die, so the
# utilization is the only miss.
def outline(args):
    rows = []
    for row in range(74):
        rows.append("ROW ROW_%d asap7sc7p5t 750 %d %s DO 555 BY 1 STEP 54 0 ;" %
                    (row, 500 + 270 * row, "FS" if row % 2 == 0 else "N"))
    text = (HEADER + "DIEAREA ( 0 0 ) ( 31500 21000 ) ;\n" + "\n".join(rows) + "\n" +
            components(["DFFHQNx1_ASAP7_75t_L"] * 1235) + "END DESIGN\n")
    write(os.path.join(args.out, "start.def"), text)
    write(os.path.join(args.out, "final.def"), text)


# M7 RESERVE
# A net of its own with one M7 wire along the middle of the first M7
# blockage, so the blocked share stays as it was.
def m7_reserve(args):
    text = open(args.source).read()
    match = re.search(r"^\s*- LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not match:
        sys.exit("no M7 blockage in %s" % args.source)
    x1, y1, x2, y2 = (int(value) for value in match.groups())
    x = (x1 + x2) // 2
    count = int(re.search(r"^NETS (\d+) ;", text, re.M).group(1))
    text = replace_once(text, r"^NETS \d+ ;", "NETS %d ;" % (count + 1), "NETS")
    wire = "    - selftest_m7_intruder\n      + ROUTED M7 ( %d %d ) ( %d %d ) ;\n" % (x, y1 + 2000, x, y1 + 12000)
    text = replace_once(text, r"^END NETS", wire + "END NETS", "END NETS")
    print("M7 wire at x %.3f um, y %.3f to %.3f um" % (x / 1000, (y1 + 2000) / 1000, (y1 + 12000) / 1000))
    write(args.out, text)


# FLOORPLAN
# One macro turned to MX (FS), which the plan does not allow.
def floorplan(args):
    text = open(args.source).read()
    text = replace_once(text, r"^(\s*- u_ref_ram_0\.u_macro \S+ \+ FIXED \( -?\d+ -?\d+ \) )FN\b", r"\1FS",
                        "u_ref_ram_0.u_macro facing FN")
    write(args.out, text)


# NETLIST EDITS
def tie_pin_low(text, victim, pin, cell_pattern):
    """Return the netlist with one pin of the named instance tied low."""
    match = re.search(r"^\s*%s\s+(\\%s )" % (cell_pattern, re.escape(victim)), text, re.M)
    if not match:
        sys.exit("%s not in the netlist" % victim)
    start = match.start(1)
    end = text.find(");", start)
    broken, count = re.subn(r"\.%s\([^)]*\)" % pin, ".%s(1'b0)" % pin, text[start:end])
    if count != 1:
        sys.exit("%s has %d %s connections" % (victim, count, pin))
    return text[:start] + broken + text[end:]


# SCAN SHIFT
# The scan input of one flop in the middle of the pclk chain is tied low, so
# the chain shifts only zeros from there on.
def scan_shift(args):
    chains = open(args.chains).read().split("\nchain ")
    chain = [block for block in chains if re.match(r"(chain )?19 ", block)]
    if not chain:
        sys.exit("no chain 19 in %s" % args.chains)
    flops = [line.strip() for line in chain[0].split("\n")[1:] if line.strip()]
    victim = flops[len(flops) // 2].replace("\\", "")
    text = tie_pin_low(open(args.source).read(), victim, "SI", r"SDF[HL]\w+")
    print("chain 19: SI of %s tied low" % victim)
    write(args.out, text)


# SCAN ORDER
# A copy of the chain list with 16 flops in the middle of chain 19 listed in
# reverse order. The netlist is unchanged, so only the order check can see it.
def scan_order(args):
    lines = open(args.chains).read().split("\n")
    start = lines.index(next(line for line in lines if re.match(r"chain 19 ", line)))
    end = next((index for index in range(start + 1, len(lines)) if lines[index].startswith("chain ")), len(lines))
    flops = [index for index in range(start + 1, end) if lines[index].strip()]
    if len(flops) < 32:
        sys.exit("chain 19 has %d flops" % len(flops))
    middle = flops[len(flops) // 2 - 8:len(flops) // 2 + 8]
    reordered = [lines[index] for index in reversed(middle)]
    for index, line in zip(middle, reordered):
        lines[index] = line
    print("chain 19: places %d to %d listed in reverse" % (middle[0] - start - 1, middle[-1] - start - 1))
    write(args.out, "\n".join(lines))


# GATE SIM
# A netlist copy with the D pin of one QR operand flop tied low.
def gate_sim(args):
    victim = r"u_qr.x_operand[0][5]$_DFF_P_"
    text = tie_pin_low(open(args.source).read(), victim, "D", r"\w+")
    print("D of %s tied low" % victim)
    write(args.out, text)


# RESET XPROP
# A copy of the RTL with the reset taken off the register of apb_pready.
# That register holds its value while no access runs, so it stays unknown.
def reset_xprop(args):
    rtl_dir = os.path.join(args.out, "rtl")
    os.makedirs(rtl_dir, exist_ok=True)
    names = [line.strip() for line in open("rtl/files.f") if line.strip()]
    for name in names:
        shutil.copy(name, rtl_dir)
    path = os.path.join(rtl_dir, "dpd_apb_regs.sv")
    text = open(path).read()
    text = replace_once(text, r"^\s*pready_q\s*<= 1'b0;\n(?=\s*pslverr_q\s*<= 1'b0;\n\s*prdata_q\s*<= 32'd0;\n\s*end else begin)",
                        "", "the reset of pready_q")
    write(path, text)
    write(os.path.join(args.out, "files.f"),
          "".join(os.path.join(rtl_dir, os.path.basename(name)) + "\n" for name in names))


# IR ACTIVITY
# The workload activity file with every register named as in the RTL, without
# the suffix that synthesis adds, so no pin of the layout is found.
def ir_activity(args):
    text = open(args.source).read()
    text, count = re.subn(r"\$_[A-Z0-9_]+_/", "/", text)
    if count == 0:
        sys.exit("no register pins in %s" % args.source)
    print("%d register pins renamed" % count)
    write(args.out, text)


# IR GATE VCD
# A dump of the netlist's own nets without the cell pins below them, as a
# depth-1 dump writes it. Every net toggles twice, and read_vcd can place
# none of them on a cell pin.
def ir_gate_vcd(args):
    text = open(args.source).read()
    nets = re.findall(r"^\s*wire\s+(\w+)\s*;", text, re.M)
    if not nets:
        sys.exit("no wires in %s" % args.source)
    codes = []
    for index in range(len(nets)):
        code = ""
        while True:
            code += chr(33 + index % 94)
            index //= 94
            if index == 0:
                break
        codes.append(code)
    lines = ["$timescale 1 ns $end"]
    lines += ["$scope module %s $end" % scope for scope in ("workload_gate_dump", "tb", "dut")]
    lines += ["$var wire 1 %s %s $end" % (code, net) for code, net in zip(codes, nets)]
    lines += ["$upscope $end"] * 3 + ["$enddefinitions $end"]
    for time, value in ((60000, "0"), (61000, "1"), (62000, "0")):
        lines.append("#%d" % time)
        if time == 60000:
            lines.append("$dumpvars")
        lines += [value + code for code in codes]
        if time == 60000:
            lines.append("$end")
    print("%d nets dumped without their cell pins" % len(nets))
    write(args.out, "\n".join(lines) + "\n")


# VIEWS
# Links to the hand-off views with the functional SDC copied and fb_clk's
# create_clock line taken out, so the lanes and every fb_clk register lose
# their clock.
def views_sdc(args):
    os.makedirs(args.out, exist_ok=True)
    for name in sorted(os.listdir(args.source)):
        if name != "func.sdc" and os.path.isfile(os.path.join(args.source, name)):
            os.symlink(os.path.abspath(os.path.join(args.source, name)), os.path.join(args.out, name))
    text = open(os.path.join(args.source, "func.sdc")).read()
    text = replace_once(text, r"^create_clock -name fb_clk .*\n", "", "the create_clock of fb_clk")
    write(os.path.join(args.out, "func.sdc"), text)


# TIMING RECORD
# The functional constraints without the APB input delays, so the APB input
# group of the timing record has no constrained path.
def timing_sdc(args):
    lines = open(args.source).read().split("\n")
    kept = [line for line in lines if not (line.startswith("set_input_delay {*}$apb ") and "apb_psel" in line)]
    if len(lines) - len(kept) != 2:
        sys.exit("expected two APB input delay lines in %s, found %d" % (args.source, len(lines) - len(kept)))
    print("%d APB input delay lines taken out" % (len(lines) - len(kept)))
    write(args.out, "\n".join(kept))


# PENDING ROWS
# The results of the final layout with the vt share result of the bad DEF in
# place of its own.
def pending_rows(args):
    os.makedirs(args.out, exist_ok=True)
    results = sorted(glob.glob(os.path.join(args.source, "*.result")))
    if not results:
        sys.exit("no results in %s" % args.source)
    for path in results:
        shutil.copy(path, args.out)
    shutil.copy(args.failed, os.path.join(args.out, os.path.basename(args.failed)))
    print("%d results from %s, %s replaced" % (len(results), args.source, os.path.basename(args.failed)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["vt_share", "outline", "m7_reserve", "floorplan", "scan_shift",
                                         "scan_order", "reset_xprop", "pending_rows", "gate_sim", "ir_activity",
                                         "ir_gate_vcd", "views_sdc", "timing_sdc"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", help="file or folder that the bad input is copied from")
    parser.add_argument("--chains", help="scan chain list")
    parser.add_argument("--failed", help="failed result that replaces its own")
    args = parser.parse_args()
    globals()[args.kind](args)


if __name__ == "__main__":
    main()
