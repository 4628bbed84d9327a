#!/usr/bin/env python3
"""Turn a value-change dump of the workload run into switching activity for the netlist's registers."""
import argparse
import re
import sys

SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
INSTANCE = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\(", re.M)


def fail(result, message):
    print("FAIL %s" % message)
    if result:
        with open(result, "w") as out:
            out.write("FAIL %s\n" % message)
    sys.exit(1)


# NETLIST
def read_netlist(path, register_cells):
    """Return the register instances with their output pin, and the input ports."""
    text = open(path).read()
    cell_pattern = re.compile(register_cells)
    registers = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.groups()
        if not cell_pattern.match(cell):
            continue
        body = text[match.end():text.find(";", match.end())]
        pins = re.findall(r"\.(\w+)\(", body)
        output = next((pin for pin in ("QN", "Q") if pin in pins), None)
        if output is None:
            sys.exit("register %s (%s) has no Q or QN pin" % (name, cell))
        registers[name] = output
    inputs = []
    for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        msb, lsb, port = match.groups()
        if msb is None:
            inputs.append(port)
        else:
            low, high = sorted((int(msb), int(lsb)))
            inputs.extend("%s[%d]" % (port, bit) for bit in range(low, high + 1))
    return registers, inputs


def rtl_bit(register):
    """RTL name of a netlist register: instance path, register, indices, bit."""
    return SUFFIX.sub("", register)


# DUMP
def read_dump(path, scope):
    """Count the 0/1 transitions of every bit under scope between the dump's start and its $dumpoff."""
    stream = open(path)
    scale = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
    unit_ps = 1.0
    path_stack = []
    variables = {}
    wanted = scope.split(".")
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            while "$end" not in words:
                words += next(stream).split()
            match = re.match(r"(\d+)\s*(\w+)", " ".join(words[1:words.index("$end")]))
            unit_ps = int(match.group(1)) * scale[match.group(2)]
        elif words[0] == "$scope":
            path_stack.append(words[2])
        elif words[0] == "$upscope":
            path_stack.pop()
        elif words[0] == "$var":
            if path_stack[:len(wanted)] != wanted:
                continue
            width, code, name = int(words[2]), words[3], words[4]
            bits = words[5] if len(words) > 6 and words[5].startswith("[") else ""
            local = ".".join(path_stack[len(wanted):] + [name])
            if bits:
                ends = [int(value) for value in bits.strip("[]").split(":")]
                msb, lsb = ends[0], ends[-1]
            elif width > 1:
                msb, lsb = width - 1, 0
            else:
                msb = lsb = None
            variables.setdefault(code, []).append((local, width, msb, lsb))
        elif words[0] == "$enddefinitions":
            break
    if not variables:
        sys.exit("no variables under scope %s in %s" % (scope, path))

    # Each variable keeps its last value and the XOR of every change.
    last = {}
    changes = {code: [] for code in variables}
    unknown = set()
    start = end = None
    time = None
    for line in stream:
        head = line[:1]
        if head == "#":
            time = int(line[1:])
            if start is None:
                start = time
            continue
        if line.startswith("$dumpoff"):
            end = time
            break
        if line.startswith("$dumpvars") or line.startswith("$end") or line.startswith("$dumpon"):
            continue
        if head in "bB":
            value, code = line[1:].split()
        elif head in "01xXzZ":
            value, code = head, line[1:].strip()
        else:
            continue
        if code not in changes:
            continue
        # An unknown bit counts as 0, so only its move to 1 is a transition.
        if "x" in value or "z" in value or "X" in value or "Z" in value:
            unknown.add(code)
            value = re.sub("[xXzZ]", "0", value)
        number = int(value, 2)
        previous = last.get(code)
        last[code] = number
        if previous is not None and time != start:
            changes[code].append(previous ^ number)
    stream.close()
    if start is None or end is None:
        sys.exit("%s has no window: dump start %s, $dumpoff %s" % (path, start, end))

    counts = {}
    elements = {}
    for code, entries in variables.items():
        differences = changes[code]
        for local, width, msb, lsb in entries:
            if msb is None:
                counts[local] = sum(1 for difference in differences if difference & 1)
                continue
            # Synthesis names a one-bit array element without its bit.
            if width == 1:
                counts.setdefault(local, sum(1 for difference in differences if difference & 1))
            step = 1 if msb >= lsb else -1
            element = re.match(r"(.*\])\[(\d+)\]$", local)
            if element and step == 1:
                elements.setdefault(element.group(1), {})[int(element.group(2))] = (width, lsb)
            for position in range(width):
                bit = lsb + step * position
                mask = 1 << position
                counts["%s[%d]" % (local, bit)] = sum(1 for difference in differences if difference & mask)
    unknown_names = sorted(entry[0] for code in unknown for entry in variables[code])
    packed_arrays(counts, elements)
    return counts, start * unit_ps, end * unit_ps, unknown_names


def packed_arrays(counts, elements):
    """Add the names that synthesis gives an inner unpacked dimension packed into one word.

    A register declared [N] elements of W bits inside another array can come
    out of synthesis as one vector of N * W bits, element 0 at the top as in
    a packed array: bit k is element N - 1 - k / W, bit k mod W.
    """
    for prefix, members in elements.items():
        widths = {width for width, _ in members.values()}
        if len(widths) != 1 or sorted(members) != list(range(len(members))):
            continue
        width = widths.pop()
        size = len(members)
        for position in range(size * width):
            element = size - 1 - position // width
            bit = members[element][1] + position % width
            counts.setdefault("%s[%d]" % (prefix, position), counts["%s[%d][%d]" % (prefix, element, bit)])


def read_log(path):
    """The window and the phases at its ends as the wrapper printed them, and the bench verdict."""
    text = open(path).read()
    on = re.search(r"^DUMP on at ([\d.]+) ns in phase (\w+)", text, re.M)
    off = re.search(r"^DUMP off at ([\d.]+) ns in phase (\w+)", text, re.M)
    passed = re.search(r"^BENCH PASS", text, re.M) is not None and not re.search(r"^exit [1-9]", text, re.M)
    return on, off, passed


# Register names hold brackets of their own, which get_pins must see escaped.
# Port bits are bus members and are named plainly.
def tcl_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scope", default="workload_dump.tb.dut", help="the device's scope in the dump")
    parser.add_argument("--log", help="simulator log with the wrapper's DUMP lines and the bench verdict")
    parser.add_argument("--phase", default="5", help="phase that the whole window must lie in (5 is the fold)")
    parser.add_argument("--clocks", default="clk_core fb_clk clk_tx pclk",
                        help="input ports left to their clock's own activity")
    parser.add_argument("--period-ps", type=float, default=1111.1, help="clk_core period for the mean figure")
    parser.add_argument("--register-cells", default=r"(DFF|SDF)", help="pattern of flip-flop cell names")
    parser.add_argument("--min-share", type=float, default=90.0)
    parser.add_argument("--out", required=True, help="Tcl file of set_power_activity commands")
    parser.add_argument("--result", help="file for the FAIL line where the activity cannot be given")
    args = parser.parse_args()

    # RUN
    if args.log:
        on, off, passed = read_log(args.log)
        if not passed:
            fail(args.result, "the workload run did not pass, see %s" % args.log)
        if not on or not off:
            fail(args.result, "no dump window in %s" % args.log)
        if on.group(2) != args.phase or off.group(2) != args.phase:
            fail(args.result, "window from %s ns (phase %s) to %s ns (phase %s) is not inside phase %s" %
                 (on.group(1), on.group(2), off.group(1), off.group(2), args.phase))

    # MATCH
    registers, inputs = read_netlist(args.netlist, args.register_cells)
    if not registers:
        fail(args.result, "no registers in %s" % args.netlist)
    try:
        counts, start_ps, end_ps, unknown = read_dump(args.vcd, args.scope)
    except (OSError, SystemExit) as error:
        fail(args.result, "cannot read the dump: %s" % error)
    window_ps = end_ps - start_ps
    if window_ps <= 0:
        fail(args.result, "empty window in %s" % args.vcd)
    matched = {name: counts[rtl_bit(name)] for name in registers if rtl_bit(name) in counts}
    share = 100.0 * len(matched) / len(registers)
    missing = sorted(name for name in registers if name not in matched)
    clocks = set(args.clocks.split())
    ports = [port for port in inputs if port.split("[")[0] not in clocks]
    port_counts = {port: counts[port] for port in ports if port in counts}
    summary = ("%d of %d registers matched (%.1f%%), %d of %d input ports, window %.1f to %.1f ns" %
               (len(matched), len(registers), share, len(port_counts), len(ports), start_ps / 1e3, end_ps / 1e3))
    print(summary)
    for name in missing[:20]:
        print("  unmatched %s" % name)
    if unknown:
        print("%d variables were unknown in the window, for example %s" % (len(unknown), unknown[0]))
    if share < args.min_share:
        fail(args.result, "%s, under %.0f%%" % (summary, args.min_share))

    # ACTIVITY FILE
    # Densities are in transitions per ps, as the estimate sets them. Pins of
    # equal count share one command. A pin that the layout does not hold is
    # only warned about by get_pins, so the file counts what it found and the
    # estimate compares that count with its own registers.
    mean = sum(matched.values()) / len(matched) / (window_ps / args.period_ps)
    by_count = {}
    for name, count in matched.items():
        by_count.setdefault(count, []).append("%s/%s" % (tcl_name(name), registers[name]))
    port_groups = {}
    for port, count in port_counts.items():
        port_groups.setdefault(count, []).append(port)
    with open(args.out, "w") as out:
        out.write("set activity_window_ns {%.3f %.3f}\n" % (start_ps / 1e3, end_ps / 1e3))
        out.write("set activity_registers %d\n" % len(registers))
        out.write("set activity_matched %d\n" % len(matched))
        out.write("set activity_ports %d\n" % len(port_counts))
        out.write("set activity_mean_per_cycle %.4f\n" % mean)
        out.write("set activity_pins_found 0\n")
        out.write("set activity_ports_found 0\n")
        for count in sorted(port_groups):
            out.write("\nset ports [get_ports -quiet {%s}]\n" % " ".join(sorted(port_groups[count])))
            out.write("incr activity_ports_found [llength $ports]\n")
            out.write("set_power_activity -input_ports $ports -density %.6e\n" % (count / window_ps))
        for count in sorted(by_count):
            out.write("\nset pins [get_pins -quiet {\n")
            for pin in sorted(by_count[count]):
                out.write("    %s\n" % pin)
            out.write("}]\n")
            out.write("incr activity_pins_found [llength $pins]\n")
            out.write("set_power_activity -pins $pins -density %.6e\n" % (count / window_ps))
    print("wrote %s: %d densities, mean %.4f transitions a register per clk_core cycle" %
          (args.out, len(by_count), mean))


if __name__ == "__main__":
    main()
