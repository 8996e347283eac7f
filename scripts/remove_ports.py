#!/usr/bin/env python3
# --------------------------------------------------------------------
# remove_ports.py
# Output ports taken off a copy of a netlist
# --------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module {args.top} in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]

    # The port becomes a wire of the same width, so the cells that drove it stay connected.
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in args.port:
        if port not in ports:
            sys.exit(f"remove_ports: {args.top} has no port {port}")
        ports.remove(port)
        body, count = re.subn(r"(^\s*)output(\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", r"\1wire\2", body, flags=re.M)
        if count != 1:
            sys.exit(f"remove_ports: {port} is not declared as one output of {args.top}")

    new_header = f"module {args.top} (" + ",\n    ".join(ports) + ");"
    with open(args.out, "w") as handle:
        handle.write(text[:header.start()] + new_header + body + text[body_end:])
    print(f"remove_ports: {', '.join(args.port)} taken off {args.top} in {args.out}")


if __name__ == "__main__":
    main()
