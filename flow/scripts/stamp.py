#!/usr/bin/env python3
"""Content stamp for make"""

import hashlib
import os
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP INPUT...")
    stamp, inputs = sys.argv[1], sys.argv[2:]
    digest = hashlib.sha256()
    for path in inputs:
        if not os.path.isfile(path):
            sys.exit(f"[stamp] FAIL: missing input {path}")
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                digest.update(chunk)
    line = digest.hexdigest() + "\n"

    # Rewrite the stamp only when the inputs' content changed, so that its date moves only then
    if os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read() == line:
                return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(line)
    print(f"[stamp] {stamp} changed", flush=True)


if __name__ == "__main__":
    main()
