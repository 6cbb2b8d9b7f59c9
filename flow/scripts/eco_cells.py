#!/usr/bin/env python3
"""List the cells that a layout adds to a reference layout"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def components(path):
    names = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return names
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    names[match.group(1).replace("\\", "")] = match.group(2)
    sys.exit(f"eco_cells: FAIL: {path} has no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="DEF of the reference layout")
    parser.add_argument("layout", help="DEF of the changed layout")
    parser.add_argument("--out", required=True, help="list of added cells to write")
    parser.add_argument("--removed-out", help="list of removed cells to write")
    parser.add_argument("--skip", default="FILLER_*", help="glob of cells left out of both (default FILLER_*)")
    args = parser.parse_args()
    skip = re.compile(args.skip.replace("*", ".*") + "$")

    # Compare the component names
    reference = {name: master for name, master in components(args.reference).items() if not skip.match(name)}
    layout = {name: master for name, master in components(args.layout).items() if not skip.match(name)}
    added = sorted(set(layout) - set(reference))
    removed = sorted(set(reference) - set(layout))
    print(f"eco_cells: {len(reference)} cells in {args.reference}, {len(layout)} in {args.layout}", flush=True)
    print(f"eco_cells: {len(added)} added, {len(removed)} removed (fill left out)", flush=True)
    if not added:
        sys.exit("eco_cells: FAIL: no added cell to mark")
    with open(args.out, "w") as handle:
        handle.write("\n".join(added) + "\n")
    print(f"eco_cells: wrote {args.out}")
    if args.removed_out:
        with open(args.removed_out, "w") as handle:
            handle.write("".join(name + "\n" for name in removed))
        print(f"eco_cells: wrote {args.removed_out}")


if __name__ == "__main__":
    main()
