#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Turns output ports of a structural netlist's top module into wires.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()
    header = re.search(rf"^module\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"remove_ports.py: no module {args.top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.port if port not in names]
    if missing:
        sys.exit(f"remove_ports.py: {args.top} has no port {missing}")
    kept = [name for name in names if name not in args.port]
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(kept) + text[end:]
    for port in args.port:
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};",
                              text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"remove_ports.py: no output declaration of {port}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
