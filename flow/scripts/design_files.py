#!/usr/bin/env python3
"""RTL file list from design.json"""

import argparse
import json

parser = argparse.ArgumentParser(description="Print the RTL files of a design description.")
parser.add_argument("--design", default="design.json", help="design description (default design.json)")
args = parser.parse_args()
with open(args.design) as handle:
    print(" ".join(json.load(handle)["files"]))
