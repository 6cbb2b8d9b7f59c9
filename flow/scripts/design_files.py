#!/usr/bin/env python3
"""RTL file list from design.json"""

import json

with open("design.json") as handle:
    print(" ".join(json.load(handle)["files"]))
