#!/usr/bin/env python3
"""Copy a netlist with some output ports of its top turned into inner wires."""
import re
import sys


def main():
    source, target, top, *ports = sys.argv[1:]
    text = open(source).read()
    start = re.search(r"\bmodule\s+\\?%s\b" % re.escape(top), text)
    if not start:
        sys.exit(f"{source}: no module {top}")
    end = text.index("endmodule", start.end())
    body = text[start.start():end]
    header_end = body.index(";") + 1
    header, rest = body[:header_end], body[header_end:]
    for port in ports:
        header, count = re.subn(r",\s*%s\s*(?=,|\))" % re.escape(port), "", header)
        if not count:
            header, count = re.subn(r"\(\s*%s\s*,\s*" % re.escape(port), "(", header)
        if not count:
            sys.exit(f"{source}: {top} has no port {port}")
        rest = re.sub(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?%s\s*;)" % re.escape(port), r"wire\1", rest)
    open(target, "w").write(text[:start.start()] + header + rest + text[end:])


if __name__ == "__main__":
    main()
