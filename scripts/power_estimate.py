#!/usr/bin/env python3
# Power estimate of the clk_cmp gating domains

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import parsley_model as model  # noqa: E402

LANES = 3
LENGTH = 512
PREAMBLE = 128
PERIOD_NS = 8.695
WORKLOAD_US = 778.4 - 47.5
WORKLOAD_BURSTS = 6
REQUIRED_US = 100.0
TARGET_MW = 85.0

REGISTER = re.compile(r"^sg13g2_(s?dfr|dll|s?lgcp)")
MACRO = re.compile(r"^RM_IHPSG13_")
CLOCK = re.compile(r"^(clk_cmp_|clk_cap_|clkbuf_|clkload|u_occ_|u_hclk_mux)")
LEAF = re.compile(r"^clk_cmp_group\d+_leafbuf")
GROUP = re.compile(r"^clk_cmp_(tap\d+(_rep\d+)?$|delay\d+_|late\d+_)")

GATED = ["lane 0", "lane 1", "lane 2", "scalar unit", "measurement unit", "sample window",
         "report writer", "register files"]
LABELS = ["lane 0", "lane 1", "lane 2", "scalar", "meas", "window", "report"]
UNGATED = ["compute core pipelines", "sequencer", "crossings and host side",
           "SRAM read and wrapper registers", "capture side and bus stages", "SRAMs",
           "combinational logic", "clk_cmp trunk and controller"]

# lane outputs that take the parent's net name, bits per lane
LANE_PORTS = {"acc0_i": 40, "acc0_q": 40, "acc1_i": 40, "acc1_q": 40, "pivot": 40,
              "pivot_shift": 5, "snap_valid": 1, "snap_tag": 8, "snap_i": 16, "snap_q": 16,
              "numer_valid": 1, "numer_tag": 5, "numer_i": 16, "numer_q": 16, "read_i": 16,
              "read_q": 16, "wb_valid": 1, "wb_bank": 3, "wb_addr": 8, "wb_data": 64,
              "bank_din": 64, "bank_addr": 8}
SCALAR_PORTS = {"sc_busy", "sc_done", "sc_mantissa", "sc_exponent", "sc_fail", "sc_logarithm"}
MEAS_PORTS = {"mer_done", "mer", "psig", "perr", "tw_i", "tw_q", "gd_done", "gd_done_k",
              "gd_tau", "gd_read_tau"}
WINDOW_PORTS = {"newest_i", "newest_q", "newest_ref", "window_i", "window_q"}
REPORT_PORTS = {"result_taken", "tap_index", "delay_index", "host_grant", "report_count"}
SEQUENCER_PORTS = {"buf_held", "buf_read", "buf_select", "buf_addr", "buf_first", "ext_a_src",
                   "ext_a_index", "ext_b_src", "ext_b_index", "fill_valid", "sum_valid",
                   "sum_mask", "sum_kind", "sum_index", "shift_a", "delta", "column_lane",
                   "column", "pivot_start", "pivot_lane", "meas_clear", "modulation",
                   "mer_start", "frequency", "result_valid", "record", "elapsed", "failed",
                   "busy", "current_buffer", "step_code", "last_cycles", "last_failed"}
REGISTER_FILES = ("factor_row", "recips", "back_amount", "own_numer", "own_tap")


def split_name(name):
    base = name.split("$")[0]
    match = re.match(r"^(.*?)((\[\d+\])*)$", base)
    indices = [int(value) for value in re.findall(r"\[(\d+)\]", match.group(2))]
    return match.group(1), indices


def domain_of(name, cell):
    if MACRO.match(cell):
        return "SRAMs"
    path, indices = split_name(name)
    parts = path.split(".")
    top = parts[0]

    # compute core and its units
    if top == "u_cmp" and len(parts) > 1:
        unit = parts[1]
        lane = re.match(r"^g_(lane|operand)\[(\d+)\]$", unit)
        if lane:
            if len(parts) > 2 and parts[2] in REGISTER_FILES:
                return "register files/" + parts[2]
            return f"lane {lane.group(2)}"
        if unit in ("factor_row", "recips", "back_amount"):
            return "register files/" + unit
        if unit in LANE_PORTS:
            return f"lane {indices[0] // LANE_PORTS[unit]}"
        if unit == "u_scalar" or unit in SCALAR_PORTS:
            return "scalar unit"
        if unit == "u_meas" or unit in MEAS_PORTS:
            return "measurement unit"
        if unit == "u_window" or unit in WINDOW_PORTS:
            return "sample window"
        if unit == "u_report":
            if len(parts) > 2 and parts[2] == "retire_held":
                return "crossings and host side"
            return "report writer"
        if unit in REPORT_PORTS:
            return "report writer"
        if unit == "u_sequencer" or unit in SEQUENCER_PORTS:
            return "sequencer"
        if "sync" in unit or unit in ("reply", "host_state", "host_wait", "load_shift", "slot_ready",
                                      "retire_ack"):
            return "crossings and host side"
        return "compute core pipelines"

    # wrappers and ports named at the top
    if top in LANE_PORTS:
        return f"lane {indices[0] // LANE_PORTS[top]}"
    bank = re.match(r"^u_bank(\d+)$", top)
    if bank and len(parts) > 1 and parts[1] in ("men", "wen"):
        return f"lane {bank.group(1)}"
    if top in ("rpt_men", "rpt_wen", "rpt_addr", "rpt_din"):
        return "report writer"
    if top in ("bank_dout", "bufb_dout", "rpt_dout", "bufb_addr", "bufb_men") or \
            (top.startswith("u_buf") and len(parts) > 1 and parts[1] == "b_men"):
        return "SRAM read and wrapper registers"
    if top in ("u_cap", "u_bus_pipe", "bus_out", "bufa_addr", "bufa_din", "pre_dout", "buf_record",
               "s_axis_tready", "desc_ready", "u_pre") or \
            (top.startswith("u_buf") and len(parts) > 1 and parts[1] == "a_men"):
        return "capture side and bus stages"
    return "crossings and host side"


def active_cycles(lanes, length, preamble):
    steps = model.schedule(lanes, length, preamble)
    groups = model.cdiv(model.TAPS, lanes)
    rows = model.TAPS + 1
    table = {}
    for step, cycles in steps:
        row = {name: 0 for name in GATED}
        if step == "normal equations":
            for lane in range(lanes):
                passes = sum(1 for group in range(groups) if group * lanes + lane < model.TAPS)
                if passes:
                    row[f"lane {lane}"] = passes * (preamble + 2) + lanes + 8
            row["sample window"] = cycles
        if step in ("cholesky", "back substitution", "equalization", "group delay"):
            for lane in range(lanes):
                row[f"lane {lane}"] = cycles
        if step == "cholesky":
            row["scalar unit"] = model.TAPS * (model.T_RSQRT + 1)
        if step == "mer":
            row["scalar unit"] = 2 * (model.T_LOG2 + 1)
        if step == "group delay":
            row["scalar unit"] = 16 * (model.T_RECIP + 1)
        if step in ("equalization", "mer", "group delay"):
            row["measurement unit"] = cycles
        if step == "equalization":
            row["sample window"] = cycles
        if step == "report":
            row["report writer"] = cycles
        table[step] = (cycles, row)

    # register files: the factor row shifts through the Cholesky step and settles
    # within 25 cycles, every other word is clocked only in the cycles that write it
    writes = {
        "factor_row": table["cholesky"][0] + 25,
        "own_numer": sum(range(1, rows)) / (rows - 1),
        "own_tap": 1,
        "recips": 1,
        "back_amount": 1,
    }
    return table, writes


def read_power(table):
    power = {}
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_estimate: unexpected header in {table}: {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_estimate: line {number} of {table} has {len(fields)} fields")
            try:
                values = [float(value) * 1e3 for value in fields[2:5]]
            except ValueError:
                sys.exit(f"power_estimate: line {number} of {table} holds no number")
            power[fields[0]] = (fields[1], *values)
    if not power:
        sys.exit(f"power_estimate: {table} holds no instance")
    return power


def read_clock_nets(netlist):
    loads = defaultdict(list)
    outputs = {}
    statement = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
    with open(netlist) as handle:
        text = handle.read()
    for item in text.split(";"):
        match = statement.match(item)
        if not match or match.group(1) in ("module", "wire", "input", "output", "assign"):
            continue
        cell, name = match.group(1), match.group(2).lstrip("\\").strip()
        for port, net in pin.findall(match.group(3)):
            net = net.lstrip("\\").strip()
            if cell.startswith("sg13g2_buf") and port == "X":
                outputs[name] = net
            elif port in ("CLK", "A", "A_CLK", "B_CLK"):
                loads[net].append((name, cell))
    return loads, outputs


def clock_shares(loads, outputs, power, root):
    shares = defaultdict(lambda: defaultdict(float))
    below = {}

    # count the sinks below each tree buffer by domain
    def count(buffer):
        if buffer in below:
            return below[buffer]
        counts = defaultdict(int)
        for name, cell in loads.get(outputs[buffer], []):
            if name in outputs and cell.startswith("sg13g2_buf"):
                for domain, value in count(name).items():
                    counts[domain] += value
            elif REGISTER.match(cell) or MACRO.match(cell):
                counts[domain_of(name, cell)] += 1
        below[buffer] = counts
        return counts

    sys.setrecursionlimit(10000)
    count(root)

    # share each buffer's power over its sinks
    for buffer, counts in below.items():
        total = sum(counts.values())
        if not total or buffer not in power:
            continue
        level = "leaf" if LEAF.match(buffer) else "group" if GROUP.match(buffer) else "trunk"
        watts = power[buffer][1] + power[buffer][2]
        for domain, value in counts.items():
            shares[domain][level] += watts * value / total
    return shares, sum(below[root].values())


def main():
    parser = argparse.ArgumentParser(description="Power estimate of the clk_cmp gating domains")
    parser.add_argument("--signoff", default="build/signoff/parsley_uba",
                        help="sign-off folder of release 1.0 (power/instances.tsv, layout/final.v)")
    args = parser.parse_args()

    # read the per-instance power and the clock nets
    table = os.path.join(args.signoff, "power", "instances.tsv")
    netlist = os.path.join(args.signoff, "layout", "final.v")
    for path in (table, netlist):
        if not os.path.isfile(path):
            sys.exit(f"power_estimate: {path} not found")
    print(f"power_estimate: reading {table}", file=sys.stderr)
    power = read_power(table)
    print(f"power_estimate: reading {netlist}", file=sys.stderr)
    loads, outputs = read_clock_nets(netlist)
    if "u_occ_cmp.u_root" not in outputs:
        sys.exit(f"power_estimate: no clk_cmp root buffer in {netlist}")
    shares, sinks = clock_shares(loads, outputs, power, "u_occ_cmp.u_root")
    print(f"power_estimate: {sinks} clk_cmp sinks below u_occ_cmp.u_root", file=sys.stderr)

    # sum release 1.0 by domain
    registers = defaultdict(lambda: [0.0, 0.0])
    other = defaultdict(float)
    leakage = 0.0
    for name, (cell, internal, switching, leak) in power.items():
        leakage += leak
        if CLOCK.match(name):
            continue
        if REGISTER.match(cell):
            domain = domain_of(name, cell)
            registers[domain][0] += internal
            registers[domain][1] += switching
        elif MACRO.match(cell):
            other["SRAMs"] += internal + switching
        else:
            other["combinational logic"] += internal + switching
    clock_total = {"clk_cmp": 0.0, "clk_cap": 0.0, "hclk": 0.0}
    for name, (cell, internal, switching, _) in power.items():
        if CLOCK.match(name):
            key = "clk_cap" if "clk_cap" in name or name.startswith("u_occ_cap") else \
                "hclk" if "hclk" in name else "clk_cmp"
            clock_total[key] += internal + switching
    other["capture side and bus stages"] += clock_total["clk_cap"]
    other["crossings and host side"] += clock_total["hclk"]

    # active cycles a burst from the model
    steps, writes = active_cycles(LANES, LENGTH, PREAMBLE)
    burst = sum(cycles for cycles, _ in steps.values())
    print(f"power_estimate: {burst} compute cycles a burst", file=sys.stderr)
    active = {name: sum(row[name] for _, row in steps.values()) for name in GATED}
    window_ns = {"workload": WORKLOAD_US * 1e3 / WORKLOAD_BURSTS, "required": REQUIRED_US * 1e3}

    print()
    print(f"Active cycles by step and domain ({LANES} lanes, N = {LENGTH}, Lp = {PREAMBLE})")
    print(f"{'step':18s} {'cycles':>7s}" + "".join(f" {label:>7s}" for label in LABELS))
    for step, (cycles, row) in steps.items():
        print(f"{step:18s} {cycles:7d}" + "".join(f" {row[name]:7d}" for name in GATED[:-1]))
    print(f"{'burst':18s} {burst:7d}" + "".join(f" {active[name]:7d}" for name in GATED[:-1]))
    print("register files, cycles a word is clocked a burst: "
          + ", ".join(f"{name} {value:g}" for name, value in writes.items()))

    # gated power of each domain, the trunk above the gates left out
    def below_gates(key):
        clock = shares[key]
        return clock["leaf"] if key.startswith("register files/") else clock["leaf"] + clock["group"]

    def keys_of(domain):
        return [key for key in set(registers) | set(shares) if key == domain or key.startswith(domain + "/")]

    def before(domain):
        return sum(sum(registers[key]) + below_gates(key) for key in keys_of(domain))

    def fraction(domain, period_ns):
        if domain == "register files":
            return None
        return active[domain] * PERIOD_NS / period_ns

    def gated(domain, period_ns, idle_only=False):
        result = 0.0
        for key in keys_of(domain):
            internal, switching = registers[key]
            if idle_only:
                share = burst * PERIOD_NS / period_ns
            elif domain == "register files":
                share = writes[key.split("/")[1]] * PERIOD_NS / period_ns
            else:
                share = fraction(domain, period_ns)
            result += (internal + below_gates(key)) * share + switching
        return result

    trunk = clock_total["clk_cmp"] - sum(below_gates(key) for key in shares)
    other["clk_cmp trunk and controller"] = trunk

    # gates and their buffers, one register-file gate for each eight registers at most
    file_registers = sum(1 for name, value in power.items()
                         if REGISTER.match(value[0]) and domain_of(name, value[0]).startswith("register files/"))
    gate_count = -(-file_registers // 8) + len(GATED) - 1
    gate_mw = sum(power[name][1] + power[name][2] for name in power if name == "u_occ_cmp.u_gate.u_icg")
    taps = [power[name][1] + power[name][2] for name in power if re.match(r"^clk_cmp_tap\d+$", name)]
    overhead = gate_count * gate_mw + (len(GATED) - 1) * sum(taps) / len(taps)

    print()
    print(f"Estimate from run G's power at the typical corner, workload burst every "
          f"{window_ns['workload'] / 1e3:.1f} us, required rate every {REQUIRED_US:.0f} us")
    print(f"{'domain':34s} {'1.0 mW':>8s} {'active':>7s} {'work mW':>8s} {'active':>7s} {'rate mW':>8s}")
    totals = {"release": 0.0, "workload": 0.0, "required": 0.0}
    for domain in GATED:
        value = before(domain)
        work = gated(domain, window_ns["workload"])
        rate = gated(domain, window_ns["required"])
        share_work = fraction(domain, window_ns["workload"])
        share_rate = fraction(domain, window_ns["required"])
        text_work = f"{100 * share_work:6.1f}%" if share_work is not None else f"{'words':>7s}"
        text_rate = f"{100 * share_rate:6.1f}%" if share_rate is not None else f"{'words':>7s}"
        print(f"{domain:34s} {value:8.1f} {text_work} {work:8.1f} {text_rate} {rate:8.1f}")
        totals["release"] += value
        totals["workload"] += work
        totals["required"] += rate
    print(f"{'gated domains':34s} {totals['release']:8.1f} {'':7s} {totals['workload']:8.1f} "
          f"{'':7s} {totals['required']:8.1f}")
    print(f"{'clock gates and domain buffers':34s} {0.0:8.1f} {'':7s} {overhead:8.1f} {'':7s} {overhead:8.1f}")
    remainder = 0.0
    for domain in UNGATED:
        value = other[domain] + (before(domain) if domain != "clk_cmp trunk and controller" else 0.0)
        remainder += value
        print(f"{domain:34s} {value:8.1f} {'':7s} {value:8.1f} {'':7s} {value:8.1f}")
    print(f"{'leakage':34s} {leakage:8.3f} {'':7s} {leakage:8.3f} {'':7s} {leakage:8.3f}")
    release = totals["release"] + remainder + leakage
    workload = totals["workload"] + overhead + remainder + leakage
    required = totals["required"] + overhead + remainder + leakage
    print(f"{'total':34s} {release:8.1f} {'':7s} {workload:8.1f} {'':7s} {required:8.1f}")
    print(f"{'over ' + f'{TARGET_MW:.0f} mW':34s} {'':8s} {'':7s} {workload - TARGET_MW:+8.1f} "
          f"{'':7s} {required - TARGET_MW:+8.1f}")

    # gate every domain for the whole analysis instead
    idle_overhead = len(GATED) * (gate_mw + sum(taps) / len(taps))
    idle = {period: sum(gated(domain, window_ns[period], True) for domain in GATED)
            + idle_overhead + remainder + leakage for period in window_ns}
    print(f"{'idle gating alone':34s} {'':8s} {'':7s} {idle['workload']:8.1f} {'':7s} {idle['required']:8.1f}")
    print(f"{'over ' + f'{TARGET_MW:.0f} mW':34s} {'':8s} {'':7s} {idle['workload'] - TARGET_MW:+8.1f} "
          f"{'':7s} {idle['required'] - TARGET_MW:+8.1f}")
    print(f"({gate_count} clock gates at {gate_mw * 1e3:.1f} uW, "
          f"{len(GATED) - 1} domain buffers at the mean tap's {sum(taps) / len(taps) * 1e3:.1f} uW)")

    # hold the rows to the table
    check = sum(value[1] + value[2] + value[3] for value in power.values())
    if abs(check - release) > 0.05:
        sys.exit(f"power_estimate: the rows add up to {release:.2f} mW, the table to {check:.2f} mW")
    print(f"power_estimate: the rows add up to the table's {check:.2f} mW", file=sys.stderr)


if __name__ == "__main__":
    main()
