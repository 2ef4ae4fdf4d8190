#!/usr/bin/env python3
# Static IR drop of the top and the partition, added at each partition instance
import argparse
import csv
import json
import re
import sys
from pathlib import Path

NAME = "ir_sum"
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(message):
    print(f"CHECK FAIL {NAME}: {message}")
    sys.exit(1)


def read_report(run):
    path = run / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    checks = report.get("checks")
    if not isinstance(checks, dict) or not isinstance(report.get("figures"), dict):
        fail(f"{path} has no figures or checks section")
    if not isinstance(checks.get("ir"), dict) or checks["ir"].get("status") not in ("pass", "fail"):
        fail(f"{path} has no ir check that ran")
    if "ir_drop_mv" not in report["figures"]:
        fail(f"{path} has no figure ir_drop_mv")
    if not isinstance(report.get("top"), str):
        fail(f"{path} does not name its top module")
    return report


def supply_volts(log):
    try:
        text = log.read_text()
    except OSError as error:
        fail(f"cannot read {log}: {error}")
    found = re.findall(r"^Supply voltage\s*:\s*(\S+)\s*V\s*$", text, re.MULTILINE)
    if len(found) != 1:
        fail(f"{log} gives no single supply voltage")
    try:
        return float(found[0])
    except ValueError:
        fail(f"{log}: supply voltage '{found[0]}' is not a number")


# Worst drop in volts per instance, and over the whole rail
def read_drops(path, volts):
    drops = {}
    try:
        with path.open(newline="") as stream:
            rows = csv.reader(stream)
            if next(rows, None) != HEADER:
                fail(f"{path}:1: header is not {','.join(HEADER)}")
            for number, row in enumerate(rows, 2):
                if len(row) != len(HEADER):
                    fail(f"{path}:{number}: {len(row)} fields, not {len(HEADER)}")
                try:
                    voltage = float(row[5])
                except ValueError:
                    fail(f"{path}:{number}: voltage '{row[5]}' is not a number")
                drop = volts - voltage if volts > 0 else voltage
                instance = row[0].replace("\\", "")
                drops[instance] = max(drop, drops.get(instance, drop))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not drops:
        fail(f"{path} holds no node")
    return drops


def read_level(run):
    report = read_report(run)
    rails = {}
    for path in sorted((run / "ir").glob("*.voltage.csv")):
        rail = path.name[: -len(".voltage.csv")]
        rails[rail] = supply_volts(run / "ir" / f"{rail}.log")
    if not rails:
        fail(f"{run / 'ir'} holds no voltage file")
    supplies = {volts for volts in rails.values() if volts > 0}
    if len(supplies) != 1:
        fail(f"{run / 'ir'} has {len(supplies)} distinct supply voltages, not one")
    vdd = supplies.pop()
    drops = {rail: read_drops(run / "ir" / f"{rail}.voltage.csv", vdd if volts > 0 else 0.0)
             for rail, volts in rails.items()}

    # The files must be the ones behind the run's own figure
    worst = max(max(rail.values()) for rail in drops.values()) * 1000.0
    reported = report["figures"]["ir_drop_mv"]
    if abs(worst - reported) > 0.01:
        fail(f"worst drop in {run / 'ir'} is {worst:.3f} mV, its report.json gives {reported:.3f} mV")
    return report, vdd, drops


def partition_instances(top_run, module):
    netlist = top_run / "layout" / "final.v"
    try:
        text = netlist.read_text()
    except OSError as error:
        fail(f"cannot read {netlist}: {error}")
    names = re.findall(rf"^\s*{re.escape(module)}\s+(\\\S+|\w+)\s*\(", text, re.MULTILINE)
    if not names:
        fail(f"{netlist} instantiates no {module}")
    return [name.lstrip("\\") for name in names]


def main():
    parser = argparse.ArgumentParser(description="Top drop at each partition instance plus the partition's "
                                     "own worst drop, per rail, against 3% of VDD.")
    parser.add_argument("top", type=Path, help="sign-off run folder of the top, e.g. build/signoff/gcu")
    parser.add_argument("partition", type=Path, help="sign-off run folder of the partition, e.g. build/signoff/lbank")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    args = parser.parse_args()

    _, top_vdd, top_drops = read_level(args.top)
    partition_report, partition_vdd, partition_drops = read_level(args.partition)
    if abs(top_vdd - partition_vdd) > 1e-6:
        fail(f"the top is analysed at {top_vdd} V and the partition at {partition_vdd} V")
    if set(top_drops) != set(partition_drops):
        fail(f"rails differ: top {sorted(top_drops)}, partition {sorted(partition_drops)}")
    instances = partition_instances(args.top, partition_report["top"])

    limit = args.limit_pct / 100.0 * top_vdd
    rows = []
    for rail in sorted(top_drops):
        own = max(partition_drops[rail].values())
        for instance in instances:
            if instance not in top_drops[rail]:
                fail(f"{args.top / 'ir' / (rail + '.voltage.csv')} has no node of {instance}")
            top = top_drops[rail][instance]
            rows.append((top + own, rail, instance, top, own))

    for rail in sorted(top_drops):
        total, _, instance, top, own = max(row for row in rows if row[1] == rail)
        print(f"  {rail} worst at {instance}: top {top * 1000:.2f} mV + partition {own * 1000:.2f} mV "
              f"= {total * 1000:.2f} mV ({100 * total / top_vdd:.3f}%)")
    total, rail, instance, top, own = max(rows)
    figure = (f"{100 * total / top_vdd:.3f}% ({total * 1000:.2f} mV) on {rail} at {instance}, top "
              f"{top * 1000:.2f} mV + partition {own * 1000:.2f} mV, {len(instances)} instances "
              f"(at most {args.limit_pct:g}% of {top_vdd:g} V, {limit * 1000:.1f} mV)")
    if total > limit:
        fail(figure)
    print(f"CHECK PASS {NAME}: {figure}")


if __name__ == "__main__":
    main()
