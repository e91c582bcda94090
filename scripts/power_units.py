#!/usr/bin/env python3
# Power by group and by unit
"""Sum the sign-off power check's per-instance table by group and by unit.

The groups follow the cell's role: the clock network (the trunks, leaves,
tree buffers and the clock controllers), registers and clock gates, macros,
and the rest as combinational logic. A unit is the instance's path down to
the level that the block diagram names (u_cmp.g_lane[0], u_cmp.u_scalar,
u_cap, ...). Synthesized logic and repair buffers keep no path in the flat
netlist, so they are summed as unattributed.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

CLOCK = re.compile(r"^(clk_cmp_|clk_cap_|clkbuf_|clkload|u_occ_|u_hclk_mux)")
REGISTER = re.compile(r"^sg13g2_(s?dfr|dll|s?lgcp)")
MACRO = re.compile(r"^RM_IHPSG13_")
# units split one level further
NESTED = {"u_cmp": 2}


def clock_of(name):
    for clock in ("clk_cmp", "clk_cap", "hclk"):
        if clock in name:
            return clock
    if name.startswith("u_occ_cmp"):
        return "clk_cmp"
    if name.startswith("u_occ_cap"):
        return "clk_cap"
    if name.startswith("u_hclk_mux"):
        return "hclk"
    return "other"


def unit_of(name):
    parts = name.replace("\\", "").split(".")
    if len(parts) < 2:
        return None
    depth = NESTED.get(parts[0], 1)
    return ".".join(parts[:min(depth, len(parts) - 1)])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True,
                        help="the sign-off folder of the design (holds report.json and power/)")
    args = parser.parse_args()

    # read the per-instance table
    table = f"{args.signoff}/power/instances.tsv"
    print(f"power_units: reading {table}", file=sys.stderr)
    groups = defaultdict(float)
    clocks = defaultdict(float)
    units = defaultdict(lambda: defaultdict(float))
    count = 0
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_units: unexpected header in {table}: {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_units: line {number} of {table} has {len(fields)} fields")
            name, cell = fields[0], fields[1]
            try:
                total = float(fields[5]) * 1e3
            except ValueError:
                sys.exit(f"power_units: line {number} of {table}: no number in '{fields[5]}'")
            if CLOCK.match(name):
                group = "clock network"
                clocks[clock_of(name)] += total
            elif MACRO.match(cell):
                group = "macros"
            elif REGISTER.match(cell):
                group = "registers and clock gates"
            else:
                group = "combinational"
            groups[group] += total
            if group != "clock network":
                units[unit_of(name) or "unattributed"][group] += total
            count += 1
    if not count:
        sys.exit(f"power_units: {table} holds no instance")

    # the check's own totals
    with open(f"{args.signoff}/report.json") as handle:
        report = json.load(handle)
    power = report["checks"].get("power")
    if not power or "power_mw" not in power.get("figures", {}):
        sys.exit("power_units: report.json holds no power figures")
    figures = {key: value["value"] for key, value in power["figures"].items()}
    run = next((item["text"] for item in power["items"] if item["name"] == "total"), "")

    total = sum(groups.values())
    print(f"Power of {count} instances: {total:.1f} mW (the check: {figures['power_mw']:.1f} mW, {run})")
    print()
    print(f"{'group':28s} {'mW':>8s} {'share':>7s}   the check's group")
    for group, key in (("clock network", "clock_power_mw"), ("registers and clock gates", "sequential_power_mw"),
                       ("combinational", "combinational_power_mw"), ("macros", "macro_power_mw")):
        print(f"{group:28s} {groups[group]:8.2f} {100 * groups[group] / total:6.1f}%   {figures[key]:8.2f}")
    print()
    print(f"{'clock network by clock':28s} {'mW':>8s}")
    for clock, value in sorted(clocks.items(), key=lambda item: -item[1]):
        print(f"{clock:28s} {value:8.2f}")
    print()
    print("Units, clock network left out:")
    print(f"{'unit':28s} {'registers':>10s} {'comb':>8s} {'macros':>8s} {'total':>8s}")
    for unit, parts in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        print(f"{unit:28s} {parts['registers and clock gates']:10.2f} {parts['combinational']:8.2f} "
              f"{parts['macros']:8.2f} {sum(parts.values()):8.2f}")


if __name__ == "__main__":
    main()
