#!/usr/bin/env python3
"""Hand-off views of two layouts compared."""

import argparse
import pathlib
import re
import sys

NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
LIBERTY_TOKEN = re.compile(r'"[^"]*"|[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?|[A-Za-z_][\w\[\]\.]*|[{}();:,]')


class ViewError(Exception):
    pass


# Abstract

def lef_parts(path):
    """Return the macro's size, its pins and its obstructions, each as text lines without comments."""
    text = pathlib.Path(path).read_text()
    lines = [line.split("#", 1)[0].strip() for line in text.splitlines()]
    lines = [line for line in lines if line]
    size = None
    pins = {}
    obstructions = []
    current = None
    in_obs = False
    for line in lines:
        words = line.split()
        if words[0] == "SIZE":
            size = line
        elif words[0] == "PIN" and len(words) == 2:
            current = words[1]
            pins[current] = []
        elif words[0] == "END" and len(words) == 2 and words[1] == current:
            current = None
        elif words[0] == "OBS":
            in_obs = True
        elif in_obs and line == "END":
            in_obs = False
        elif current is not None:
            pins[current].append(line)
        elif in_obs:
            obstructions.append(line)
    if size is None or not pins:
        raise ViewError(f"{path}: no SIZE or no PIN in the abstract")
    return size, pins, obstructions


def shape_lines(lines):
    return [line for line in lines if not line.startswith("ANTENNA")]


def compare_lef(old_path, new_path):
    old_size, old_pins, old_obs = lef_parts(old_path)
    new_size, new_pins, new_obs = lef_parts(new_path)
    faults = []
    if old_size != new_size:
        faults.append(f"size: {old_size} against {new_size}")
    # A pin's antenna areas follow the cells behind it in each layout, so they are listed, not held
    antenna = []
    for name in sorted(set(old_pins) | set(new_pins)):
        if name not in new_pins:
            faults.append(f"pin {name} is missing")
        elif name not in old_pins:
            faults.append(f"pin {name} is new")
        elif shape_lines(old_pins[name]) != shape_lines(new_pins[name]):
            faults.append(f"pin {name} differs")
        elif old_pins[name] != new_pins[name]:
            antenna.append(name)
    if antenna:
        print(f"compare_views: antenna areas differ on {len(antenna)} pins, shapes equal: {', '.join(antenna[:8])}"
              f"{' and more' if len(antenna) > 8 else ''}", flush=True)
    if sorted(old_obs) != sorted(new_obs):
        faults.append(f"obstructions differ ({len(old_obs)} lines against {len(new_obs)})")
    print(f"compare_views: abstract {len(new_pins)} pins, {len(new_obs)} obstruction lines, "
          f"{'equal' if not faults else 'NOT equal'}", flush=True)
    return faults


# Timing views

def liberty_tokens(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    # Drop the comment attribute, which names the layout and the run
    text = re.sub(r'^\s*comment\s*:\s*"[^"]*"\s*;', " ", text, flags=re.M)
    tokens = []
    for token in LIBERTY_TOKEN.findall(text):
        if token.startswith('"'):
            inner = token[1:-1].replace(",", " ").split()
            if inner and all(NUMBER.match(value) for value in inner):
                tokens.extend(float(value) for value in inner)
                continue
        if NUMBER.match(token):
            tokens.append(float(token))
        else:
            tokens.append(token)
    return tokens


def compare_liberty(old_path, new_path):
    """Return the largest difference of a number and where it is, or raise on a change of structure."""
    old = liberty_tokens(old_path)
    new = liberty_tokens(new_path)
    if len(old) != len(new):
        raise ViewError(f"{new_path.name}: {len(new)} tokens against {len(old)} in the reference")
    largest = 0.0
    where = "no difference"
    area = 0.0
    pin = ""
    context = []
    for old_token, new_token in zip(old, new):
        if isinstance(old_token, float) != isinstance(new_token, float):
            raise ViewError(f"{new_path.name}: structure differs near {' '.join(map(str, context[-6:]))}")
        if isinstance(old_token, float):
            difference = abs(new_token - old_token)

            # Keep the cell's area apart from the timing figures
            if context[-2:] == ["area", ":"]:
                area = max(area, difference)
            elif difference > largest:
                largest = difference
                where = pin + " ".join(str(item) for item in context[-12:] if not isinstance(item, float))
        else:
            if old_token != new_token:
                raise ViewError(f"{new_path.name}: '{new_token}' against '{old_token}' near "
                                f"{' '.join(map(str, context[-6:]))}")
            if context[-2:] == ["pin", "("]:
                pin = f"pin {old_token}: "
            context.append(old_token)
    return largest, where, area


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off views of a layout with a reference layout's.")
    parser.add_argument("reference", help="views folder of the reference layout")
    parser.add_argument("views", help="views folder to compare")
    parser.add_argument("--design", default="shamal_pcc")
    parser.add_argument("--report", help="text report to write")
    args = parser.parse_args()
    reference = pathlib.Path(args.reference)
    views = pathlib.Path(args.views)
    lines = []
    faults = []
    try:
        lef = f"{args.design}.lef"
        for path in (reference / lef, views / lef):
            if not path.is_file():
                raise ViewError(f"no abstract {path}")
        lef_faults = compare_lef(reference / lef, views / lef)
        faults += lef_faults
        lines.append(f"abstract {lef}: {'equal (size, pins, obstructions)' if not lef_faults else 'differs'}")
        lines += [f"  {fault}" for fault in lef_faults]
        libraries = sorted(path.name for path in reference.glob(f"{args.design}_*.lib"))
        if not libraries:
            raise ViewError(f"no Liberty file in {reference}")
        for name in libraries:
            if not (views / name).is_file():
                raise ViewError(f"no {name} in {views}")
            largest, where, area = compare_liberty(reference / name, views / name)
            lines.append(f"{name}: largest difference {largest:.6g} ({where}), cell area {area:.6g} apart")
            print(f"compare_views: {lines[-1]}", flush=True)
    except (OSError, ViewError) as error:
        faults.append(str(error))
    verdict = "FAIL compare_views: " + "; ".join(faults) if faults else "PASS compare_views"
    lines.append(verdict)
    if args.report:
        pathlib.Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    print(verdict, flush=True)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
