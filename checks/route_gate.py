# Routed design gate
# Router DRC markers, unrouted signal nets and negative slack fail unless
# tb/pending lists them under route_drc, route_unrouted or route_slack.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import ROOT, Check, CheckError, load_database, need_file
from listed import pending_rows

SLACK_ROW = re.compile(r"^(.+?)\s+(-?\d+(?:\.\d+)?)\s*$")


def read_slack(path):
    # Tables of group and slack: the first table is setup, the second hold
    tables = []
    current = None
    for line in open(need_file(path, "slack report")):
        text = line.strip()
        if text.startswith("Group"):
            current = []
            tables.append(current)
            continue
        if not text or text.startswith("---"):
            continue
        match = SLACK_ROW.match(text)
        if match is None or current is None:
            raise CheckError(f"{path}: unparsed line '{text}'")
        current.append((match.group(1).strip(), float(match.group(2))))
    if len(tables) != 2 or not tables[0] or not tables[1]:
        raise CheckError(f"{path}: expected a setup and a hold table")
    return tables


def count_markers(path):
    count = 0
    for line in open(need_file(path, "router DRC report")):
        if line.startswith("violation type") or line.strip().startswith("violation"):
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description="Router DRC, unrouted nets and slack of the routed design.")
    parser.add_argument("database", help="final DEF")
    parser.add_argument("--results", default=os.path.join(ROOT, "build", "shamal_pcc"))
    parser.add_argument("--platform", default=os.path.join(ROOT, "build", "flow", "platform"))
    parser.add_argument("--pending", default=os.path.join(ROOT, "tb", "pending"))
    args = parser.parse_args()
    check = Check("route_gate")

    def body(check):
        rows = pending_rows(need_file(args.pending, "pending list"))
        faults = []

        markers = count_markers(os.path.join(args.results, "6_route_check.rpt"))
        check.log(f"router DRC markers after fill: {markers}")
        if markers and "route_drc" not in rows:
            faults.append(f"{markers} router DRC markers")

        for corner in ("slow", "fast"):
            setup, hold = read_slack(os.path.join(args.results, f"6_final.{corner}.slack.txt"))
            for kind, table in (("setup", setup), ("hold", hold)):
                for group, slack in table:
                    check.log(f"{corner} {kind} {group}: {slack:+.2f} ns")
                    if slack < 0 and "route_slack" not in rows:
                        faults.append(f"{corner} {kind} slack {slack:.2f} ns in {group}")

        _, block = load_database(args.platform, args.database)
        unrouted = []
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
                continue
            if net.getITermCount() + net.getBTermCount() < 2:
                continue
            if net.getWire() is None:
                unrouted.append(net.getName())
        check.log(f"unrouted signal nets: {len(unrouted)}")
        if unrouted and "route_unrouted" not in rows:
            faults.append(f"{len(unrouted)} unrouted nets, such as {unrouted[0]}")

        for key in ("route_drc", "route_slack", "route_unrouted"):
            if key in rows:
                check.log(f"open in the pending list: {key}")
        return "; ".join(faults)

    check.run(body)


if __name__ == "__main__":
    main()
