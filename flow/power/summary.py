#!/usr/bin/env python3
"""Whole-block figures from the level and workload reports, held to the specification's targets."""

import argparse
import re
import sys

GATED_PCT = 95.0
SLVT_PCT = 35.0
IDLE_PCT = 15.0
TWOPORT_PCT = 40.0


def summary(path):
    """Fields of the one summary line at the end of a report."""
    try:
        with open(path) as handle:
            lines = [line for line in handle if line.startswith("summary:")]
    except OSError as error:
        sys.exit(f"ERROR {error}")
    if len(lines) != 1:
        sys.exit(f"ERROR {path}: {len(lines)} summary lines, expected one")
    words = lines[0].split()[1:]
    if len(words) % 2:
        sys.exit(f"ERROR {path}: summary line not understood: {lines[0].strip()}")
    fields = {}
    for key, value in zip(words[::2], words[1::2]):
        try:
            fields[key] = float(value) if re.match(r"^[-+0-9.eE]+$", value) else value
        except ValueError:
            sys.exit(f"ERROR {path}: {key} {value} is no number")
    return fields


def need(fields, path, *keys):
    missing = [key for key in keys if key not in fields]
    if missing:
        sys.exit(f"ERROR {path}: summary lacks {', '.join(missing)}")
    return [fields[key] for key in keys]


def levels(port_path, rip_path, keys):
    port = need(summary(port_path), port_path, *keys, "partitions")
    rip = need(summary(rip_path), rip_path, *keys, "partitions")
    if port[-1] != 0:
        sys.exit(f"ERROR {port_path}: the partition holds partitions")
    if rip[-1] < 1:
        sys.exit(f"ERROR {rip_path}: the top holds no partitions")
    return port[:-1], rip[:-1], int(rip[-1])


def gating(arguments):
    (port_flops, port_gated, port_root), (top_flops, top_gated, _), copies = levels(
        arguments.port, arguments.rip, ("flops", "gated", "root_gates"))
    rows = [
        ("turret_port", port_flops, port_gated),
        ("turret_rip top level", top_flops, top_gated),
        (f"whole block ({copies} partitions)", copies * port_flops + top_flops, copies * port_gated + top_gated),
    ]
    failed = []
    lines = [f"{'level':<32} {'flops':>8} {'gated':>8} {'share':>8}"]
    for name, flops, gated in rows:
        share = 100.0 * gated / flops
        lines.append(f"{name:<32} {flops:8.0f} {gated:8.0f} {share:7.2f}%")
        if share < GATED_PCT:
            failed.append(f"{name} {share:.2f}% of flops behind a clock gate, at least {GATED_PCT:.0f}% needed")
    lines.append(f"root gates in the partition: {port_root:.0f}")
    if port_root < 1:
        failed.append("no clock gate at the partition's clock root")
    return lines, failed


def slvt(arguments):
    (port_cells, port_slvt), (top_cells, top_slvt), copies = levels(arguments.port, arguments.rip, ("cells", "slvt"))
    rows = [
        ("turret_port", port_cells, port_slvt),
        ("turret_rip top level", top_cells, top_slvt),
        (f"whole block ({copies} partitions)", copies * port_cells + top_cells, copies * port_slvt + top_slvt),
    ]
    lines = [f"{'level':<32} {'cells':>8} {'SLVT':>8} {'share':>8}"]
    for name, cells, count in rows:
        lines.append(f"{name:<32} {cells:8.0f} {count:8.0f} {100.0 * count / cells:7.2f}%")
    share = 100.0 * rows[-1][2] / rows[-1][1]
    failed = [] if share <= SLVT_PCT else [f"whole block {share:.2f}% SLVT, at most {SLVT_PCT:.0f}% allowed"]
    return lines, failed


def window_rates(paths):
    """Flits per cycle at the crossbar outputs over each test's window, from its gate-level run."""
    rates = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            sys.exit(f"ERROR {error}")
        test = re.findall(r"^POWER WINDOW test (\S+):", text, re.M)
        flits = re.findall(r"^POWER WINDOW flits (\d+) in (\d+) cycles$", text, re.M)
        if len(test) != 1 or len(flits) != 1:
            sys.exit(f"ERROR {path}: no window test name and flit count")
        count, cycles = (int(value) for value in flits[0])
        if cycles <= 0:
            sys.exit(f"ERROR {path}: window of {cycles} cycles")
        rates[test[0]] = count / cycles
    return rates


def ratios(arguments):
    powers = {}
    for name, path in (("workload", arguments.workload), ("idle", arguments.idle), ("twoport", arguments.twoport)):
        workload, total, annotated = need(summary(path), path, "workload", "total_w", "annotated_pct")
        if workload != name:
            sys.exit(f"ERROR {path}: report of test={workload} given as test={name}")
        powers[name] = (total, annotated)
    rates = window_rates(arguments.window_logs)
    missing = [name for name in powers if name not in rates]
    if missing:
        sys.exit(f"ERROR no window flit count for test={', test='.join(missing)}")
    full = powers["workload"][0]
    if full <= 0:
        sys.exit(f"ERROR {arguments.workload}: full-load power {full} W")
    lines = [f"{'test':<10} {'power mW':>10} {'of full load':>13} {'target':>8} {'annotated':>10} {'flits/cycle':>12}"]
    failed = []
    for name, target in (("workload", None), ("idle", IDLE_PCT), ("twoport", TWOPORT_PCT)):
        total, annotated = powers[name]
        ratio = 100.0 * total / full
        limit = f"{target:.0f}%" if target else ""
        lines.append(f"{name:<10} {total * 1e3:10.3f} {ratio:12.2f}% {limit:>8} {annotated:9.2f}% {rates[name]:12.3f}")
        if target and ratio > target:
            failed.append(f"{name}/full {ratio:.2f}%, at most {target:.0f}% allowed")
    return lines, failed


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("gating", "slvt"):
        command = commands.add_parser(name)
        command.add_argument("port")
        command.add_argument("rip")
        command.add_argument("output")
    command = commands.add_parser("ratios")
    command.add_argument("workload")
    command.add_argument("idle")
    command.add_argument("twoport")
    command.add_argument("output")
    command.add_argument("--window-logs", nargs="+", required=True,
                         help="logs of the runs that end each window, with their flit counts")
    arguments = parser.parse_args()

    lines, failed = {"gating": gating, "slvt": slvt, "ratios": ratios}[arguments.command](arguments)
    lines += [f"MISS {reason}" for reason in failed]
    lines.append("FAIL" if failed else "PASS")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
