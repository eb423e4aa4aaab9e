#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import crossing_report as report                                        # noqa: E402

# Periods of the clocks that have register paths inside their own domain
PERIODS = {"core120": 1000 / 120.24, "host62": 16.0, "host125": 8.0, "left_sclk": 1000 / 120.24, "right_sclk": 1000 / 120.24,
           "tx_sclk": 1000 / 120.24, "vtx80": 1000 / 80.16}


def group_of(name, depth):
    name = re.sub(r"_TRELLIS_FF_Q(_\d+)?|\$.*|_LUT4.*|_CCU2C.*|\[\d+\]", "", name)
    return ".".join(name.split(".")[:depth])


def main():
    parser = argparse.ArgumentParser(description="Group the failing endpoints of every clock of a routed image by "
                                                 "source and destination, from the routed SDF.")
    parser.add_argument("--netlist", required=True, help="routed netlist from nextpnr --write")
    parser.add_argument("--sdf", required=True, help="SDF from nextpnr --sdf, same run")
    parser.add_argument("--crossings", required=True, help="crossing list, for its clock rows")
    parser.add_argument("--limit", type=int, default=40, help="groups to print")
    parser.add_argument("--depth", type=int, default=4, help="hierarchy levels of a group name")
    parser.add_argument("--margin", type=float, default=0.0,
                        help="also group the endpoints whose slack is below this many ns (0 gives the failing ones)")
    parser.add_argument("--clock", action="append", help="group only these clocks (default every timed clock)")
    args = parser.parse_args()

    try:
        analysis = report.Analysis(report.Netlist(args.netlist), report.Sdf(args.sdf),
                                   report.CrossingList(args.crossings))
        analysis.build()
        analysis.propagate()
    except report.InputError as error:
        print(f"FAIL endpoint_report: {error}")
        return 2

    # Latest arrival at every node from a launch in a timed domain, with the launch it came from. Clocks are
    # ideal, as in nextpnr's own figures.
    arrival = {}
    for node, launches in analysis.launches.items():
        for clock_port, _, latest in launches:
            pin = analysis.clock_pin(node[0], clock_port)
            if pin.domain in PERIODS and (node not in arrival or latest > arrival[node][0]):
                arrival[node] = (latest, node, pin.domain, analysis.edge_of(node[0], clock_port))
    for node in analysis.order:
        here = arrival.get(node)
        if here is None:
            continue
        for target, _, latest in analysis.arcs.get(node, []) + analysis.fanout.get(node, []):
            if target not in arrival or here[0] + latest > arrival[target][0]:
                arrival[target] = (here[0] + latest,) + here[1:]

    endpoints = defaultdict(list)
    for node, (clock_port, edge, setup, _, kind) in analysis.captures.items():
        came = arrival.get(node)
        if kind != "data" or came is None:
            continue
        if analysis.clock_pin(node[0], clock_port).domain != came[2]:
            continue
        period = PERIODS[came[2]]
        budget = period if edge == came[3] else period / 2
        endpoints[came[2]].append((budget - came[0] - (setup or 0.0), came[1][0], node[0]))
    if not endpoints:
        print("FAIL endpoint_report: no register path in any timed clock")
        return 2

    groups = defaultdict(lambda: [0, float("inf")])
    for domain in PERIODS:
        found = endpoints.get(domain, [])
        failing = [item for item in found if item[0] < 0]
        near = [item for item in found if item[0] < args.margin]
        worst = min((item[0] for item in found), default=0.0)
        print(f"{domain:10s} {len(found):6d} endpoints, {len(failing):5d} failing, worst slack {worst:7.3f} ns"
              + (f", {len(near)} below {args.margin:.3f} ns" if args.margin > 0 else ""))
        if args.clock and domain not in args.clock:
            continue
        for slack, source, sink in near:
            key = (domain, group_of(source, args.depth), group_of(sink, args.depth))
            groups[key][0] += 1
            groups[key][1] = min(groups[key][1], slack)
    print()
    print(f"{'slack':>7s} {'count':>5s}  clock      from -> to")
    for (domain, source, sink), (count, slack) in sorted(groups.items(), key=lambda item: item[1][1])[:args.limit]:
        print(f"{slack:7.3f} {count:5d}  {domain:10s} {source} -> {sink}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
