#!/usr/bin/env python3
"""Routed layers of the clock trunk

Reads the top's final DEF and prints, for every net with the trunk's
non-default rule (trunk, taps, feeds and group roots), its routed wire
length on each layer.
"""

import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def segment_length(points):
    length = 0
    x, y = None, None
    for px, py in points:
        nx = x if px == "*" else int(px)
        ny = y if py == "*" else int(py)
        if x is not None:
            length += abs(nx - x) + abs(ny - y)
        x, y = nx, ny
    return length


def read_trunk_nets(path):
    units = None
    nets = {}
    in_nets = False
    name = None
    rule = False
    layers = {}
    statement = []
    with open(path) as def_file:
        for line in def_file:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if re.match(r"^NETS\s", line):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            header = re.match(r"\s*-\s+(\S+)", text)
            if not header:
                raise SystemExit(f"trunk_layers_report: unparsed net statement: {text[:80]}")
            name = header.group(1)
            rule = "NONDEFAULTRULE clock_trunk" in text
            if not rule:
                continue
            layers = {}
            for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
                part = part.strip()
                found = re.match(r"(M\d+)(?:\s+TAPER)?\s+(.*)", part)
                if not found:
                    raise SystemExit(f"trunk_layers_report: unparsed wire of {name}: {part[:60]}")
                layer, rest = found.groups()
                rest = rest.split(" VIA")[0].split(" RECT")[0]
                points = POINT.findall(rest)
                layers[layer] = layers.get(layer, 0) + segment_length(points)
            nets[name] = layers
    if units is None:
        raise SystemExit(f"trunk_layers_report: no DEF units in {path}")
    if not nets:
        raise SystemExit(f"trunk_layers_report: no net with the clock_trunk rule in {path}")
    return units, nets


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: trunk_layers_report.py build/tbr/6_final.def")
    units, nets = read_trunk_nets(sys.argv[1])

    # Print each net's wire per layer in um
    print(f"{'net':<36}" + "".join(f"{layer:>8}" for layer in LAYERS) + f"{'M6+M7':>8}")
    totals = {layer: 0 for layer in LAYERS}
    for name in sorted(nets):
        layers = nets[name]
        total = sum(layers.values())
        upper = layers.get("M6", 0) + layers.get("M7", 0)
        share = 100.0 * upper / total if total else 0.0
        print(f"{name:<36}" + "".join(f"{layers.get(layer, 0) / units:>8.1f}" for layer in LAYERS) + f"{share:>7.0f}%")
        for layer in LAYERS:
            totals[layer] += layers.get(layer, 0)
    total = sum(totals.values())
    upper = totals["M6"] + totals["M7"]
    print(f"{'all ' + str(len(nets)) + ' nets':<36}" + "".join(f"{totals[layer] / units:>8.1f}" for layer in LAYERS)
          + f"{100.0 * upper / total:>7.0f}%")


if __name__ == "__main__":
    main()
