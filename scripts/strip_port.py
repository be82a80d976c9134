#!/usr/bin/env python3
"""Turn an output port of a netlist's top module into a plain wire.

The scan outputs exist only in the layout, so the equivalence check compares
the netlist without them.
"""
import re
import sys


def main():
    port = sys.argv[1]
    text = sys.stdin.read()
    header_end = text.index(");")
    header = text[:header_end]
    header = re.sub(r",\s*\\?%s\b\s*" % re.escape(port), " ", header, count=1)
    header = re.sub(r"\(\s*\\?%s\b\s*,\s*" % re.escape(port), "(", header, count=1)
    body = text[header_end:]
    body = re.sub(r"\boutput(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, body, count=1)
    sys.stdout.write(header + body)


if __name__ == "__main__":
    main()
