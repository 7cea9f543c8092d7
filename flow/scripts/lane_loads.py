#!/usr/bin/env python3
# Lane output loads

import argparse
import gzip
import math
import re
import sys
from collections import defaultdict

LANE_CELL = "cull_lane"
GROUPS = ("res_data", "res_valid", "tri_ready", "scan_out")
GROUP_PORTS = {
    "res_data": "res_data[*]",
    "res_valid": "res_valid",
    "tri_ready": "tri_ready",
    "scan_out": "scan_out[*]",
}


def read_pin_caps(paths):
    """Input pin capacitance by cell and pin, in fF."""
    caps = {}
    header = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        with opener(path, "rt") as source:
            for line in source:
                match = header.match(line)
                if match:
                    stack.append((match.group(1), match.group(2).strip().strip('"')))
                    if line.count("}") >= line.count("{"):
                        stack.pop()
                    continue
                if "}" in line and "{" not in line:
                    if stack:
                        stack.pop()
                    continue
                if len(stack) >= 2 and stack[-1][0] == "pin":
                    cap = re.match(r"^\s*capacitance\s*:\s*([0-9.eE+-]+)", line)
                    if cap:
                        cell = next(name for kind, name in reversed(stack) if kind == "cell")
                        caps[(cell, stack[-1][1])] = float(cap.group(1))
    return caps


def read_lane_nets(path):
    """Top nets that a lane output drives, with their parasitics."""
    names = {}
    nets = []
    units = {"C_UNIT": 1.0, "R_UNIT": 1.0}
    scale = {"PF": 1000.0, "FF": 1.0, "OHM": 1.0, "KOHM": 1000.0}
    date = ""
    section = None
    net = None
    with open(path) as source:
        for line in source:
            if line.startswith("*D_NET"):
                fields = line.split()
                net = {"name": fields[1], "wire_cap": float(fields[2]) * units["C_UNIT"],
                       "pins": [], "driver": None, "res": [], "ground": defaultdict(float)}
                section = None
                continue
            if net is None:
                if line.startswith("*DATE"):
                    date = line.split(None, 1)[1].strip().strip('"')
                elif line.startswith(("*C_UNIT", "*R_UNIT")):
                    key, value, unit = line.split()[:3]
                    units[key[1:]] = float(value) * scale[unit.upper()]
                elif re.match(r"^\*\d+ ", line):
                    key, name = line.split()
                    names[key] = name
                continue
            if line.startswith("*END"):
                if net["driver"] is not None:
                    nets.append(net)
                net = None
                continue
            if line.startswith(("*CONN", "*CAP", "*RES")):
                section = line.strip()
                continue
            fields = line.split()
            if not fields:
                continue
            if section == "*CONN" and fields[0] == "*I":
                instance, pin = fields[1].rsplit(":", 1)
                cell = fields[fields.index("*D") + 1] if "*D" in fields else ""
                entry = (names.get(instance, instance), pin, cell, fields[1])
                if fields[2] == "O" and cell == LANE_CELL:
                    net["driver"] = entry
                elif fields[2] == "I":
                    net["pins"].append(entry)
            elif section == "*CAP":
                net["ground"][fields[1]] += float(fields[-1]) * units["C_UNIT"]
            elif section == "*RES":
                net["res"].append((fields[1], fields[2], float(fields[3]) * units["R_UNIT"]))
    for net in nets:
        net["name"] = names.get(net["name"], net["name"])
    return date, nets


def elmore(net):
    """Worst Elmore delay from the lane pin to a load, in ps."""
    links = defaultdict(list)
    for first, second, value in net["res"]:
        links[first].append((second, value))
        links[second].append((first, value))
    root = net["driver"][3]
    parent = {root: None}
    resistance = {root: 0.0}
    order = [root]
    for node in order:
        for other, value in links[node]:
            if other not in parent:
                parent[other] = node
                resistance[other] = resistance[node] + value
                order.append(other)
    below = dict(net["ground"])
    for (_, _, _, node), cap in zip(net["pins"], net["pin_caps"]):
        below[node] = below.get(node, 0.0) + cap
    downstream = defaultdict(float)
    for node in reversed(order):
        downstream[node] += below.get(node, 0.0)
        if parent[node] is not None:
            downstream[parent[node]] += downstream[node]
    delay = {root: 0.0}
    for node in order[1:]:
        step = resistance[node] - resistance[parent[node]]
        delay[node] = delay[parent[node]] + step * downstream[node] * 1e-3
    return max((delay.get(node, 0.0) for _, _, _, node in net["pins"]), default=0.0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="SDC fragment to write, or to compare with --check")
    parser.add_argument("--report")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    print(f"lane_loads: reading pin capacitance from {len(args.liberty)} Liberty files", flush=True)
    caps = read_pin_caps(args.liberty)
    print(f"lane_loads: reading {args.spef}", flush=True)
    date, nets = read_lane_nets(args.spef)

    # Add the load pins to each net
    missing = set()
    by_group = defaultdict(list)
    for net in nets:
        net["pin_caps"] = []
        for instance, pin, cell, _ in net["pins"]:
            key = (cell, pin)
            if key not in caps:
                missing.add(key)
            net["pin_caps"].append(caps.get(key, 0.0))
        net["pin_cap"] = sum(net["pin_caps"])
        net["total_cap"] = net["wire_cap"] + net["pin_cap"]
        net["wire_res"] = sum(value for _, _, value in net["res"])
        net["elmore"] = elmore(net)
        port = net["driver"][1]
        by_group[port.split("[")[0]].append(net)
    if missing:
        sys.exit(f"lane_loads: no Liberty capacitance for {sorted(missing)[:5]}")
    unknown = set(by_group) - set(GROUPS)
    if unknown or not nets:
        sys.exit(f"lane_loads: lane outputs outside the known groups: {sorted(unknown)}")

    # Summarize each group
    lines = [
        f"# Generated by flow/scripts/lane_loads.py (make lane-loads) from the tbr layout's 6_final.spef of {date}",
        "# Each group's load is the largest wire and pin capacitance that the top hangs on that port in any lane.",
    ]
    print(f"{'group':10} {'nets':>5} {'cap med':>8} {'cap max':>8} {'res med':>8} {'res max':>8} {'elmore max':>10}")
    for group in GROUPS:
        members = by_group.get(group, [])
        if not members:
            sys.exit(f"lane_loads: no top net on any {group} pin")
        total = sorted(net["total_cap"] for net in members)
        res = sorted(net["wire_res"] for net in members)
        load = math.ceil(total[-1] * 10) / 10
        print(f"{group:10} {len(members):5d} {total[len(total) // 2]:8.1f} {total[-1]:8.1f} "
              f"{res[len(res) // 2]:8.0f} {res[-1]:8.0f} {max(net['elmore'] for net in members):10.1f}")
        lines.append(f"set_load {load:.1f} [get_ports {{{GROUP_PORTS[group]}}}]")
    text = "\n".join(lines) + "\n"

    # Write the nets one a line
    if args.report:
        with open(args.report, "w") as report:
            report.write("lane\tport\tnet\tloads\twire_cap_ff\tpin_cap_ff\ttotal_cap_ff\twire_res_ohm\telmore_ps\n")
            for net in sorted(nets, key=lambda item: (item["driver"][0], item["driver"][1])):
                report.write(f"{net['driver'][0]}\t{net['driver'][1]}\t{net['name']}\t{len(net['pins'])}\t"
                             f"{net['wire_cap']:.2f}\t{net['pin_cap']:.2f}\t{net['total_cap']:.2f}\t"
                             f"{net['wire_res']:.0f}\t{net['elmore']:.1f}\n")

    # Write the fragment, or compare it
    if args.check:
        try:
            with open(args.out) as committed:
                current = committed.read()
        except OSError:
            current = ""
        if current != text:
            print(f"lane_loads: {args.out} is stale: run make lane-loads")
            return 1
        print(f"lane_loads: {args.out} matches the layout")
        return 0
    with open(args.out, "w") as fragment:
        fragment.write(text)
    print(f"lane_loads: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
