#!/usr/bin/env python3
"""Copy a layout picture into the repository if it is small enough"""

import os
import shutil
import sys

LIMIT = 300 * 1024


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: copy_image.py INPUT.png OUTPUT.png")
    source, target = sys.argv[1:]
    if not os.path.isfile(source):
        sys.exit(f"copy_image: FAIL: no picture {source}")
    size = os.path.getsize(source)
    print(f"copy_image: {source} is {size} bytes", flush=True)
    if size >= LIMIT:
        sys.exit(f"copy_image: FAIL: {source} is over {LIMIT} bytes; draw it smaller")
    shutil.copyfile(source, target)
    print(f"copy_image: wrote {target}", flush=True)


if __name__ == "__main__":
    main()
