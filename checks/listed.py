#!/usr/bin/env python3
"""Open item gate: a failed step passes only while tb/pending lists it."""

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]


def pending_rows(path):
    rows = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        parts = text.split(None, 1)
        if len(parts) < 2:
            raise ValueError(f"{path}:{number}: a row needs a key and a reason")
        rows[parts[0]] = parts[1]
    return rows


def main():
    if len(sys.argv) != 3:
        print("usage: listed.py KEY PENDING_FILE", flush=True)
        return 2
    key = sys.argv[1]
    path = ROOT / sys.argv[2] if not pathlib.Path(sys.argv[2]).is_absolute() else pathlib.Path(sys.argv[2])
    try:
        rows = pending_rows(path)
    except (OSError, ValueError) as error:
        print(f"FAIL listed: {error}", flush=True)
        return 1
    if key in rows:
        print(f"OPEN {key}: {rows[key]}", flush=True)
        return 0
    print(f"FAIL listed: {key} failed and {path.name} does not list it", flush=True)
    return 1


if __name__ == "__main__":
    sys.exit(main())
