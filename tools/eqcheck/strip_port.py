"""Copy a flat netlist with one output bus taken off the top's ports."""
import re
import sys


def main():
    port, source, target = sys.argv[1:4]
    text = open(source).read()
    header_end = text.index(");")
    header = text[:header_end]
    header = re.sub(r",\s*\\?%s\b" % re.escape(port), "", header)
    body = text[header_end:]
    body = re.sub(r"^\s*output\s+(\[[^\]]*\]\s*)?%s\s*;" % re.escape(port),
                  lambda match: "  wire %s%s;" % (match.group(1) or "", port), body, count=1, flags=re.M)
    open(target, "w").write(header + body)


if __name__ == "__main__":
    main()
