#!/usr/bin/env python3
# ============================================================
# drop_output.py
# Turn output ports of a netlist into internal wires
# ============================================================
"""Usage: drop_output.py NETLIST MODULE PORT [PORT ...] > OUT

The scan outputs of the laid-out netlist carry the chains, while the RTL ties
them low, so an equivalence proof takes them off both sides.
"""

import re
import sys


def main():
    path, module, *ports = sys.argv[1:]
    if not ports:
        sys.exit("drop_output: no port named")
    text = open(path).read()

    # Module header
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(module), text, re.S)
    if not header:
        sys.exit(f"drop_output: module {module} not found in {path}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"drop_output: {port} is not a port of {module}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    # Declarations
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            sys.exit(f"drop_output: {count} output declarations of {port} in {module}")

    sys.stdout.write(text[:header.start()] + f"module {module} ({kept});" + body + text[body_end:])


if __name__ == "__main__":
    main()
