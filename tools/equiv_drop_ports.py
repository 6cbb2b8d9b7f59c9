# Port removal for the equivalence check

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist with some output ports turned into plain wires.")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Find the header of the top module
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"equiv_drop_ports: module {args.top} not found in {args.netlist}")

    # Take the ports out of the header
    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"equiv_drop_ports: {port} is no port of {args.top}")
    kept = [name for name in names if name not in args.port]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # Declare each port as a wire
    # The drivers and any assign to the port stay, so the port's net keeps its name and loads nothing.
    for port in args.port:
        name = re.escape(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + name + r"\s*;", re.M)
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + name + r"\s*;", re.M)
        if wire.search(text):
            text, count = declaration.subn("", text, count=1)
        else:
            text, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";",
                                           text, count=1)
        if count != 1:
            sys.exit(f"equiv_drop_ports: no output declaration of {port}")
        print(f"equiv_drop_ports: {port} is a wire now")

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"equiv_drop_ports: wrote {args.out} with {len(kept)} of {len(names)} ports")


if __name__ == "__main__":
    main()
