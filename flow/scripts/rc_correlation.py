#!/usr/bin/env python3
"""Wire parasitics of two extractions compared net by net"""

import argparse
import re
import sys

import numpy

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]


def fail(message):
    print(f"rc_correlation: FAIL: {message}", flush=True)
    sys.exit(1)


# Read routed lengths by layer from the DEF
def read_lengths(path):
    lengths = {}
    vias = {}
    units = None
    in_nets = False
    net = None
    layer = None
    point_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if units is None and text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            if not in_nets:
                if text.startswith("NETS "):
                    in_nets = True
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                lengths[net] = [0.0] * len(LAYERS)
                vias[net] = 0
                continue
            match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)", text)
            if not match or net is None:
                continue
            layer = match.group(1)
            body = match.group(2)
            if layer not in LAYERS:
                continue
            if "RECT" in body:
                continue
            points = point_pattern.findall(body)
            tail = body.split(")")[-1].strip().rstrip(";").strip()
            if tail:
                vias[net] += 1
            if len(points) < 2:
                continue
            x0, y0 = points[0]
            x1, y1 = points[1]
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            length = abs(float(x1) - float(x0)) + abs(float(y1) - float(y0))
            lengths[net][LAYERS.index(layer)] += length
    if units is None or not in_nets:
        fail(f"{path} has no units or no NETS section")
    for net in lengths:
        lengths[net] = [value / units for value in lengths[net]]
    return lengths, vias


# Read total capacitance and summed resistance of each net from a SPEF
def read_spef(path, wanted):
    names = {}
    totals = {}
    in_map = False
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and not line.startswith("*D_NET") and " " in line.strip():
                    key, name = line.split(None, 1)
                    name = name.strip()
                    if name.replace("\\", "") in wanted:
                        names[key] = name
                    continue
                if line.strip() == "":
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                name = names.get(key, key)
                if name.replace("\\", "") in wanted:
                    net = name.replace("\\", "")
                    totals[net] = [float(cap), 0.0]
                else:
                    net = None
                section = None
                continue
            if net is None:
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
                continue
            if line.startswith("*END"):
                net = None
                continue
            if section == "res":
                fields = line.split()
                if len(fields) == 4:
                    totals[net][1] += float(fields[3])
    return totals


# Fit per-layer values to the nets' totals
def fit(lengths, values, used):
    matrix = numpy.array([[row[index] for index in used] for row in lengths])
    coefficients, *_ = numpy.linalg.lstsq(matrix, numpy.array(values), rcond=None)
    return coefficients


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--flow", required=True, help="SPEF of the flow's extraction")
    parser.add_argument("--signoff", required=True, help="SPEF of the sign-off extraction")
    parser.add_argument("--nets", nargs="*", default=[], help="nets to list one by one")
    parser.add_argument("--sample", type=int, default=2000, help="longest nets in the fit")
    arguments = parser.parse_args()

    print(f"rc_correlation: reading routes of {arguments.def_file}", flush=True)
    lengths, vias = read_lengths(arguments.def_file)
    ranked = sorted(lengths, key=lambda name: -sum(lengths[name]))
    sample = ranked[: arguments.sample]
    wanted = set(sample) | set(arguments.nets)
    missing = [name for name in arguments.nets if name not in lengths]
    if missing:
        fail(f"nets not in the DEF: {' '.join(missing)}")

    print(f"rc_correlation: reading {arguments.flow}", flush=True)
    flow = read_spef(arguments.flow, wanted)
    print(f"rc_correlation: reading {arguments.signoff}", flush=True)
    signoff = read_spef(arguments.signoff, wanted)
    absent = [name for name in wanted if name not in flow or name not in signoff]
    if absent:
        fail(f"{len(absent)} nets missing from an extraction, first {absent[0]}")

    # List the named nets
    print()
    print(f"{'net':40} {'um':>7} {'met1':>6} {'met2':>6} {'met3':>6} {'met4':>6} "
          f"{'C flow':>8} {'C s/o':>8} {'ratio':>6} {'R flow':>8} {'R s/o':>8} {'ratio':>6}")
    for name in arguments.nets + sample[:10]:
        row = lengths[name]
        c_flow, r_flow = flow[name]
        c_signoff, r_signoff = signoff[name]
        print(f"{name[:40]:40} {sum(row):7.0f} {row[1]:6.0f} {row[2]:6.0f} {row[3]:6.0f} {row[4]:6.0f} "
              f"{c_flow * 1000:8.1f} {c_signoff * 1000:8.1f} {c_signoff / c_flow:6.3f} "
              f"{r_flow:8.1f} {r_signoff:8.1f} {r_signoff / max(r_flow, 1e-9):6.3f}")

    # Fit per-layer values on the sample
    used = [index for index in range(1, 5) if sum(lengths[name][index] for name in sample) > 0]
    rows = [lengths[name] for name in sample]
    print()
    print(f"Per-layer fit over the {len(sample)} longest nets (capacitance fF/um, resistance ohm/um)")
    print(f"{'layer':6} {'C flow':>8} {'C s/o':>8} {'ratio':>6} {'R flow':>8} {'R s/o':>8} {'ratio':>6}")
    fits = {}
    for label, totals in (("flow", flow), ("signoff", signoff)):
        fits[label] = (fit(rows, [totals[name][0] * 1000 for name in sample], used),
                       fit(rows, [totals[name][1] for name in sample], used))
    for position, index in enumerate(used):
        c_flow = fits["flow"][0][position]
        c_signoff = fits["signoff"][0][position]
        r_flow = fits["flow"][1][position]
        r_signoff = fits["signoff"][1][position]
        print(f"{LAYERS[index]:6} {c_flow:8.4f} {c_signoff:8.4f} {c_signoff / c_flow:6.3f} "
              f"{r_flow:8.3f} {r_signoff:8.3f} {r_signoff / r_flow:6.3f}")

    # Average wire of the sample
    for label, totals in (("flow", flow), ("signoff", signoff)):
        length = sum(sum(lengths[name]) for name in sample)
        capacitance = sum(totals[name][0] * 1000 for name in sample)
        resistance = sum(totals[name][1] for name in sample)
        print(f"Average wire of the sample, {label}: {resistance / length:.3f} ohm/um, {capacitance / length:.4f} fF/um")

    # Summarise the sample
    c_ratios = numpy.array([signoff[name][0] / flow[name][0] for name in sample])
    r_ratios = numpy.array([signoff[name][1] / max(flow[name][1], 1e-9) for name in sample])
    print()
    print(f"Sample ratio sign-off/flow: capacitance mean {c_ratios.mean():.3f} "
          f"(min {c_ratios.min():.3f}, max {c_ratios.max():.3f}); resistance mean {r_ratios.mean():.3f} "
          f"(min {r_ratios.min():.3f}, max {r_ratios.max():.3f})")


if __name__ == "__main__":
    main()
