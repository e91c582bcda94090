#!/usr/bin/env python3
# Layer RC fit

import argparse
import sys
from pathlib import Path

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4"]
PLATFORM_LAYERS = ["Metal1"] + LAYERS


def fail(message):
    sys.exit(f"fit_rc: {message}")


def plain_name(name):
    return name.replace("\\", "")


def read_spef(path):
    """Return each net's total capacitance (fF) and its summed resistance (ohm)."""
    if not path.is_file():
        fail(f"cannot read {path}")
    units = {"C": None, "R": None}
    scale = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}
    names = {}
    capacitance = {}
    resistance = {}
    section = None
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword in ("*C_UNIT", "*R_UNIT"):
                if fields[2] not in scale:
                    fail(f"{path}:{number}: unit {fields[2]} not known")
                units[keyword[1]] = float(fields[1]) * scale[fields[2]]
            elif keyword == "*NAME_MAP":
                section = "map"
            elif keyword == "*D_NET":
                if None in units.values():
                    fail(f"{path}:{number}: net before the units")
                if net is not None:
                    fail(f"{path}:{number}: net {net} has no *END")
                net = plain_name(names.get(fields[1], fields[1]))
                capacitance[net] = float(fields[2]) * units["C"]
                resistance[net] = 0.0
                section = "net"
            elif keyword == "*RES":
                section = "res"
            elif keyword == "*END":
                section = None
                net = None
            elif keyword.startswith("*") and section == "map" and len(fields) == 2:
                names[keyword] = fields[1]
            elif section == "res":
                if len(fields) != 4:
                    fail(f"{path}:{number}: resistor line not read: {line.strip()}")
                resistance[net] += float(fields[3]) * units["R"]
            elif section == "map":
                section = None
    if net is not None:
        fail(f"{path}: ends inside net {net}")
    if not capacitance:
        fail(f"{path}: no nets")
    return capacitance, resistance


def read_table(path, typed=True):
    """Read a table of nets, with the net type in the second column where typed."""
    if not path.is_file():
        fail(f"cannot read {path}")
    first = 2 if typed else 1
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        rows = {}
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
            try:
                values = [float(value) for value in fields[first:]]
            except ValueError:
                fail(f"{path}:{number}: value not read: {line.strip()}")
            rows[plain_name(fields[0])] = (fields[1] if typed else "", values)
    return header[first:], rows


def read_platform(path):
    """Read set_layer_rc and set_wire_rc lines of the platform file, for comparison."""
    if not path.is_file():
        fail(f"cannot read {path}")
    values = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] not in ("set_layer_rc", "set_wire_rc"):
            fail(f"{path}:{number}: line not read: {line.strip()}")
        options = dict(zip(fields[1::2], fields[2::2])) if fields[0] == "set_layer_rc" else {}
        if fields[0] == "set_wire_rc":
            options = {fields[1]: "", **dict(zip(fields[2::2], fields[3::2]))}
        name = options.get("-layer") or options.get("-via") or fields[1].lstrip("-")
        values[name] = (float(options.get("-resistance", "nan")) * 1e3,
                        float(options.get("-capacitance", "nan")) * 1e3)
    return values


def least_squares(lengths, target, weights):
    root = np.sqrt(weights)
    solution, *_ = np.linalg.lstsq(lengths * root[:, None], target * root, rcond=None)
    return solution


def ratios(estimate, extracted, threshold, count):
    """Estimate over extraction: sum, median, over threshold, and on the largest nets."""
    ratio = estimate / np.maximum(extracted, 1e-9)
    large = extracted > threshold
    top = np.argsort(extracted)[-count:]
    return [
        estimate.sum() / extracted.sum(),
        np.median(ratio),
        int(large.sum()),
        estimate[large].sum() / extracted[large].sum(),
        np.median(ratio[large]),
        np.percentile(ratio[large], 10),
        estimate[top].sum() / extracted[top].sum(),
        np.median(ratio[top]),
        np.percentile(ratio[top], 10),
    ]


def ratio_table(rows, threshold, unit, count):
    lines = [
        f"{'':34s} {'all nets':>15s}  {'over ' + str(threshold) + ' ' + unit:>28s}  {'largest ' + str(count):>22s}",
        f"{'':34s} {'sum':>7s} {'median':>7s}  {'nets':>6s} {'sum':>6s} {'median':>6s} {'p10':>6s}  {'sum':>6s} {'median':>6s} {'p10':>6s}",
    ]
    for label, values in rows:
        lines.append(f"{label:34s} {values[0]:7.3f} {values[1]:7.3f}  {values[2]:6d} "
                     + " ".join(f"{value:6.3f}" for value in values[3:6]) + "  "
                     + " ".join(f"{value:6.3f}" for value in values[6:]))
    return lines


def comparison(title, extracted, estimates, threshold, unit, kinds):
    rows = []
    for kind, mask in kinds:
        for label, estimate in estimates:
            rows.append((f"{kind} {label}", ratios(estimate[mask], extracted[mask], threshold, 200)))
    return [title] + ratio_table(rows, threshold, unit, 200)


def read_violators(path):
    """Return the pins over their slew and load limits in a report_check_types listing."""
    if not path.is_file():
        fail(f"cannot read {path}")
    pins = {"slew": set(), "load": set()}
    check = None
    for line in open(path):
        if line.startswith("max slew"):
            check = "slew"
        elif line.startswith("max capacitance"):
            check = "load"
        elif "(VIOLATED)" in line:
            if check is None:
                fail(f"{path}: violation outside a check: {line.strip()}")
            pins[check].add(line.split()[0])
    return pins


def check(args):
    folder = args.build / "rc_fit"
    tables = {}
    for name in ("groute_platform", "groute_fit", "route_extracted"):
        columns, rows = read_table(folder / f"check_{name}.tsv", typed=False)
        if columns != ["load_ff", "slew_ns", "slack_ns"]:
            fail(f"check_{name}.tsv has columns {columns}")
        tables[name] = rows
    nets = sorted(tables["route_extracted"])
    for name, rows in tables.items():
        if set(rows) != set(nets):
            fail(f"check_{name}.tsv lists other nets than check_route_extracted.tsv")
    print(f"fit_rc: checking slew and load on {len(nets)} nets")

    # load, slew and slack per net
    def column(name, index):
        return np.array([tables[name][net][1][index] for net in nets])

    extracted = {"load": column("route_extracted", 0), "slew": column("route_extracted", 1)}
    slack = column("route_extracted", 2)
    estimates = {"platform": {"load": column("groute_platform", 0), "slew": column("groute_platform", 1)},
                 "fit": {"load": column("groute_fit", 0), "slew": column("groute_fit", 1)}}
    largest = np.zeros(len(nets), bool)
    largest[np.argsort(extracted["load"])[-200:]] = True
    critical = np.zeros(len(nets), bool)
    critical[np.argsort(slack)[:200]] = True
    groups = [("load over 50 fF", extracted["load"] > 50),
              ("load over 100 fF", extracted["load"] > 100),
              ("slew over 0.5 ns", extracted["slew"] > 0.5),
              ("largest 200 loads", largest),
              ("200 worst setup slacks", critical)]

    report = [f"Slew and load on the guides against the extraction, {len(nets)} nets over 20 fF, slow corner, func", "",
              f"{'nets':24s} {'count':>6s} {'values':9s} {'quantity':8s} {'sum':>6s} {'median':>6s} {'p10':>6s}"
              f" {'ext/est p90':>11s} {'p95':>6s} {'margin p90':>10s} {'p95':>6s}"]
    for label, mask in groups:
        for values in ("platform", "fit"):
            for quantity in ("load", "slew"):
                estimate = estimates[values][quantity][mask]
                actual = extracted[quantity][mask]
                ratio = estimate / actual
                inverse = np.percentile(actual / estimate, [90, 95])
                report.append(f"{label:24s} {int(mask.sum()):6d} {values:9s} {quantity:8s}"
                              f" {estimate.sum() / actual.sum():6.3f} {np.median(ratio):6.3f}"
                              f" {np.percentile(ratio, 10):6.3f} {inverse[0]:11.3f} {inverse[1]:6.3f}"
                              f" {100 * (1 - 1 / inverse[0]):9.1f}% {100 * (1 - 1 / inverse[1]):5.1f}%")
    report.append("The margin is the one that repair on the estimate needs for that share of the nets to meet the limit routed.")
    report.append("")

    # pins over the limits
    routed = read_violators(folder / "violators_route_extracted.txt")
    report.append(f"{'pins over the limit':24s} {'slew':>6s} {'load':>6s} {'slew also routed':>17s} {'load also routed':>17s}")
    for values in ("groute_platform", "groute_fit", "route_extracted"):
        pins = read_violators(folder / f"violators_{values}.txt")
        report.append(f"{values:24s} {len(pins['slew']):6d} {len(pins['load']):6d}"
                      f" {len(pins['slew'] & routed['slew']):17d} {len(pins['load'] & routed['load']):17d}")
    (folder / "check_report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"fit_rc: wrote {folder / 'check_report.txt'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["fit", "check"])
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--platform", type=Path)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--run")
    args = parser.parse_args()
    if args.step == "check":
        check(args)
        return
    if None in (args.platform, args.out, args.run):
        fail("fit needs --platform, --out and --run")
    folder = args.build / "rc_fit"

    # read the extraction and the estimates
    print(f"fit_rc: reading {args.build / 'route.spef'}")
    extracted_cap, extracted_res = read_spef(args.build / "route.spef")
    print(f"fit_rc: reading the estimates in {folder}")
    platform_cap, platform_res = read_spef(folder / "guide_platform.spef")
    _, via_res = read_spef(folder / "guide_vias.spef")
    guide_columns, guides = read_table(folder / "guide_lengths.tsv")
    route_columns, routes = read_table(folder / "route_lengths.tsv")
    platform = read_platform(args.platform)
    if guide_columns != ["Metal1"] + LAYERS + ["placement"]:
        fail(f"guide_lengths.tsv has columns {guide_columns}")
    if route_columns != ["Metal1"] + LAYERS + VIAS:
        fail(f"route_lengths.tsv has columns {route_columns}")

    # join the nets
    nets = sorted(set(guides) & set(routes) & set(extracted_cap) & set(platform_cap))
    print(f"fit_rc: {len(guides)} nets with guides, {len(routes)} routed, "
          f"{len(extracted_cap)} extracted, {len(nets)} in all")
    if len(nets) < 0.9 * len(guides):
        fail("fewer than 90% of the guided nets are found in the routes and the extraction")
    clock = np.array([guides[net][0] == "CLOCK" for net in nets])
    guide = np.array([guides[net][1] for net in nets])
    route = np.array([routes[net][1] for net in nets])
    placement = guide[:, 5]
    guide_layers = guide[:, 1:5]
    route_layers = route[:, 1:5]
    route_vias = route[:, 5:]
    guide_vias = np.array([via_res[net] / 1e3 for net in nets])
    cap = np.array([extracted_cap[net] for net in nets])
    res = np.array([extracted_res[net] for net in nets])
    before_cap = np.array([platform_cap[net] for net in nets])
    before_res = np.array([platform_res[net] for net in nets])

    # check that the estimate is linear in the layer values
    platform_c = np.array([platform[layer][1] for layer in PLATFORM_LAYERS])
    platform_r = np.array([platform[layer][0] for layer in PLATFORM_LAYERS])
    platform_via = platform["Via1"][0]
    if any(platform[via][0] != platform_via for via in VIAS):
        fail("the platform's vias differ, so its estimate cannot be rebuilt from one via count")
    rebuilt_cap = guide[:, :5] @ platform_c
    rebuilt_res = guide[:, :5] @ platform_r + platform_via * guide_vias
    cap_error = np.max(np.abs(rebuilt_cap - before_cap))
    res_error = np.max(np.abs(rebuilt_res - before_res) / np.maximum(before_res, 1.0))
    print(f"fit_rc: platform estimate rebuilt from the lengths within {cap_error:.4f} fF "
          f"and {100 * res_error:.4f}% of resistance")
    if cap_error > 0.01 or res_error > 1e-3:
        fail("the estimate is not the sum of the layer lengths")
    if guide[:, 0].max() > 0 or route[:, 0].max() > 0:
        fail("Metal1 carries wire, which the fit leaves out")

    # fit the guide estimate, signal nets
    # Every net is weighted by its extracted capacitance, which leans the
    # fit toward the long nets that repair buffers. Unweighted, the nets
    # under 5 fF (69% in P11), whose guides are twice their routed length,
    # would set Metal2.
    signal = ~clock
    weights = cap[signal]
    layer_c = least_squares(guide_layers[signal], cap[signal], weights)
    layer_rv = least_squares(np.column_stack([guide_layers[signal], guide_vias[signal]]),
                             res[signal], weights)
    layer_r, via_r = layer_rv[:4], layer_rv[4]
    routed_c = least_squares(route_layers[signal], cap[signal], weights)
    routed_rv = least_squares(np.column_stack([route_layers[signal], route_vias[signal]]),
                              res[signal], weights)
    if min(layer_c) <= 0 or min(layer_r) <= 0 or via_r <= 0:
        fail(f"a fitted value is not positive: C {layer_c}, R {layer_r}, via {via_r}")
    print("fit_rc: guide fit " + ", ".join(
        f"{layer} {c:.4f} fF/um {r:.4f} ohm/um" for layer, c, r in zip(LAYERS, layer_c, layer_r))
        + f", vias {via_r:.2f} ohm")

    # fit the placement estimate, for comparison only
    # The flow keeps the platform's signal wire values. Clock wires are set
    # from the mean of Metal4 and Metal5 (set_wire_rc -clock -layers), so
    # the layer fit reaches the clock tree too.
    wire = {}
    for kind, mask in (("signal", signal), ("clock", clock)):
        length = placement[mask][:, None]
        wire[kind] = (least_squares(length, res[mask], cap[mask])[0],
                      least_squares(length, cap[mask], cap[mask])[0])
        print(f"fit_rc: placement fit {kind} {wire[kind][1]:.4f} fF/um {wire[kind][0]:.4f} ohm/um")
    clock_layers = [LAYERS.index("Metal4"), LAYERS.index("Metal5")]
    clock_before = (np.mean([platform[LAYERS[index]][0] for index in clock_layers]),
                    np.mean([platform[LAYERS[index]][1] for index in clock_layers]))
    clock_after = (np.mean(layer_r[clock_layers]), np.mean(layer_c[clock_layers]))

    # compare before and after
    after_cap = guide_layers @ layer_c
    after_res = guide_layers @ layer_r + via_r * guide_vias
    placement_before_cap = np.where(clock, clock_before[1], platform["signal"][1]) * placement
    placement_after_cap = np.where(clock, clock_after[1], wire["signal"][1]) * placement
    placement_before_res = np.where(clock, clock_before[0], platform["signal"][0]) * placement
    placement_after_res = np.where(clock, clock_after[0], wire["signal"][0]) * placement
    report = [f"RC fit on {args.run} ({len(nets)} nets, {int(signal.sum())} signal, {int(clock.sum())} clock)", ""]
    report.append("Per layer, signal nets weighted by extracted capacitance")
    report.append(f"{'layer':8s} {'platform C':>11s} {'guide fit':>10s} {'route fit':>10s}"
                  f" {'platform R':>11s} {'guide fit':>10s} {'route fit':>10s}"
                  f" {'guide um':>10s} {'route um':>10s}")
    for index, layer in enumerate(LAYERS):
        report.append(f"{layer:8s} {platform[layer][1]:11.4f} {layer_c[index]:10.4f} {routed_c[index]:10.4f}"
                      f" {platform[layer][0]:11.4f} {layer_r[index]:10.4f} {routed_rv[index]:10.4f}"
                      f" {guide_layers[:, index].sum():10.0f} {route_layers[:, index].sum():10.0f}")
    report.append(f"{'vias':8s} {'':11s} {'':10s} {'':10s} {platform_via:11.4f} {via_r:10.4f}"
                  f" {' '.join(f'{value:.2f}' for value in routed_rv[4:]):>10s}"
                  f" {guide_vias.sum():10.0f} {route_vias.sum():10.0f}")
    report.append("Units: fF/um, ohm/um, ohm per via; guide um and route um are the lengths summed over all nets.")
    report.append("")
    report.append("Placement wire RC")
    report.append(f"signal   platform {platform['signal'][1]:.4f} fF/um {platform['signal'][0]:.4f} ohm/um,"
                  f" fit {wire['signal'][1]:.4f} fF/um {wire['signal'][0]:.4f} ohm/um (not used)")
    report.append(f"clock    Metal4 and Metal5 mean, platform {clock_before[1]:.4f} fF/um {clock_before[0]:.4f} ohm/um,"
                  f" fit {clock_after[1]:.4f} fF/um {clock_after[0]:.4f} ohm/um;"
                  f" own fit {wire['clock'][1]:.4f} fF/um {wire['clock'][0]:.4f} ohm/um (not used)")
    report.append("")

    # detours by size
    report.append("Routed over guide length, by extracted capacitance")
    bins = [0, 5, 10, 20, 50, 100, 200, np.inf]
    for low, high in zip(bins, bins[1:]):
        mask = signal & (cap >= low) & (cap < high)
        report.append(f"{low:5.0f} to {high:5.0f} fF {int(mask.sum()):7d} nets  routed/guide"
                      f" {route_layers[mask].sum() / guide_layers[mask].sum():.3f}"
                      f"  routed/placement {route_layers[mask].sum() / placement[mask].sum():.3f}"
                      f"  guide fit est/ext {after_cap[mask].sum() / cap[mask].sum():.3f}")
    report.append("")

    kinds = (("signal", signal), ("clock", clock))
    report += comparison("Wire capacitance, estimate over extraction", cap,
                         [("guides, platform", before_cap), ("guides, fit", after_cap),
                          ("placement, platform", placement_before_cap), ("placement, fit", placement_after_cap)],
                         50, "fF", kinds)
    report.append("")
    report += comparison("Wire resistance (sum of the net's resistors), estimate over extraction", res,
                         [("guides, platform", before_res), ("guides, fit", after_res),
                          ("placement, platform", placement_before_res), ("placement, fit", placement_after_res)],
                         200, "ohm", kinds)
    (folder / "fit_report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"fit_rc: wrote {folder / 'fit_report.txt'}")

    # write the flow's RC file
    # Metal1 carries no wire in the guides nor in the routes, so it gets
    # Metal2's values to keep it from reading as free.
    lines = [f"# Generated by scripts/fit_rc.py from {args.run}: do not edit, run make rc-fit",
             "",
             "# routing layers, fitted on the global route's guides",
             "# Metal1 carries no wire in the fitted run and takes Metal2's values."]
    for layer, c, r in zip(["Metal1"] + LAYERS, [layer_c[0], *layer_c], [layer_r[0], *layer_r]):
        lines.append(f"set_layer_rc -layer {layer} -resistance {r / 1e3:.5e} -capacitance {c / 1e3:.5e}")
    lines += ["", "# vias"]
    for via in VIAS:
        lines.append(f"set_layer_rc -via {via} -resistance {via_r / 1e3:.5e}")
    args.out.write_text("\n".join(lines) + "\n")
    print(f"fit_rc: wrote {args.out}")

    # list the nets for the slew check
    chosen = signal & ((cap > 20) | (after_cap > 20) | (before_cap > 20))
    (folder / "check_nets.txt").write_text("".join(f"{net}\n" for net, keep in zip(nets, chosen) if keep))
    print(f"fit_rc: {int(chosen.sum())} nets over 20 fF for the slew check")


if __name__ == "__main__":
    main()
