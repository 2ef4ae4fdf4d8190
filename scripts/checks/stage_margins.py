#!/usr/bin/env python3
# Stage setup margins against the slack lost to sign-off
import argparse
import json
import re
import sys
from pathlib import Path

NAME = "stage_margins"
SPLIT_COPY = re.compile(r"_split\d+(?=/[^/]+$)")
STAGES = ("synth", "place", "cts", "grt")
WORST_COUNT = 500
# The scan chains are stitched after global placement, so before it a scan input or a scan output port
# has no chain path. These endpoints are judged from the placement stage on.
SCAN_ENDPOINT = re.compile(r"/SI$|^scan_out\[\d+\]$")


def fail(message):
    print(f"CHECK FAIL {NAME}: {message}")
    sys.exit(1)


def read_report(run):
    path = run / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not isinstance(report.get("figures"), dict) or not isinstance(report.get("checks"), dict):
        fail(f"{path} has no figures or checks section")
    if "slack" not in report["checks"]:
        fail(f"{path} has no slack check, so sign-off timing did not run")
    return report


# Final setup slack per endpoint, in ps, from sign-off's timing facts
def read_signoff_slacks(facts):
    slacks = {}
    ended = False
    try:
        lines = facts.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {facts}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        if fields[:2] != ["slack", "max"]:
            continue
        if len(fields) != 7:
            fail(f"{facts}:{number}: a setup slack line has {len(fields)} fields, not 7")
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            fail(f"{facts}:{number}: slack '{fields[4]}' is not a number")
        endpoint = fields[5]
        slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not ended:
        fail(f"{facts} stops before its end line")
    if not slacks:
        fail(f"{facts} holds no setup slack")
    return slacks


# Stage slack per endpoint, in ps, with that stage's margin already added back by margin::record
def read_stage(path, stage):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines:
        fail(f"{path} is empty")
    header = re.fullmatch(r"# endpoint slack_ps \(stage (\w+), margin ([-\d.]+) ps added back\)", lines[0])
    if not header or header.group(1) != stage:
        fail(f"{path}:1: header is not that of stage {stage}")
    margin = float(header.group(2))
    slacks = {}
    for number, line in enumerate(lines[1:], 2):
        parts = line.rsplit(" ", 1)
        try:
            slacks[parts[0]] = float(parts[1])
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot read '{line}'")
    if not slacks:
        fail(f"{path} lists no endpoint")
    return margin, slacks


def main():
    parser = argparse.ArgumentParser(description="Each stage's setup margin must cover the largest slack loss "
                                     "to sign-off among the 500 worst sign-off endpoints.")
    parser.add_argument("run", type=Path, help="sign-off run folder, e.g. build/signoff/lbank")
    parser.add_argument("reports", type=Path, help="flow reports folder holding endpoints_<stage>.txt")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS", help="the slow corner, where setup is signed off")
    args = parser.parse_args()

    report = read_report(args.run)
    facts = args.run / "timing" / args.mode / args.corner / "sta.tsv"
    final = read_signoff_slacks(facts)

    # The facts must be the ones behind the run's own setup figure
    key = f"setup_slack_{args.mode}_{args.corner}_ns"
    if key not in report["figures"]:
        fail(f"report.json has no figure {key}")
    reported = report["figures"][key] * 1000.0
    if abs(min(final.values()) - reported) > 0.01:
        fail(f"worst slack in {facts} is {min(final.values()):.1f} ps, report.json gives {reported:.1f} ps")

    worst = sorted(final.items(), key=lambda item: item[1])[:WORST_COUNT]
    lines = []
    failed = []
    for stage in STAGES:
        margin, slacks = read_stage(args.reports / f"endpoints_{stage}.txt", stage)

        # An endpoint that the stage did not record has no known loss, which fails the stage
        judged = [(endpoint, slack) for endpoint, slack in worst
                  if stage != "synth" or not SCAN_ENDPOINT.search(endpoint)]
        # A copy that the clock tree stage makes of a clock gate (NAME_splitN) is judged at the earlier
        # stages by the gate it was copied from, whose enable it shares
        recorded = []
        missing = []
        copies = 0
        for endpoint, slack in judged:
            name = endpoint
            if name not in slacks and SPLIT_COPY.search(name):
                name = SPLIT_COPY.sub("", name)
                copies += name in slacks
            if name in slacks:
                recorded.append((endpoint, name, slack))
            else:
                missing.append(endpoint)
        if not recorded:
            fail(f"endpoints_{stage}.txt holds none of the {len(worst)} worst sign-off endpoints")
        loss, endpoint, stage_slack, final_slack = max(
            (slacks[name] - slack, endpoint, slacks[name], slack) for endpoint, name, slack in recorded)
        line = (f"{stage}: margin {margin:.0f} ps, largest loss {loss:.1f} ps at {endpoint} "
                f"({stage_slack:.1f} ps at {stage}, {final_slack:.1f} ps at sign-off)")
        if len(judged) < len(worst):
            count = len(worst) - len(judged)
            line += f"; {count} scan chain endpoint{'s' if count != 1 else ''} judged from placement on"
        if copies:
            line += f"; {copies} clock gate cop{'ies' if copies != 1 else 'y'} judged by the gate copied"
        if missing:
            shown = ", ".join(missing[:3]) + (" ..." if len(missing) > 3 else "")
            line += f"; {len(missing)} not recorded at {stage} ({shown})"
        lines.append(line)
        if loss > margin or missing:
            failed.append(stage)

    for line in lines:
        print(f"  {line}")
    summary = (f"{len(worst)} worst endpoints at {args.mode} {args.corner} (worst {worst[0][1]:.1f} ps, "
               f"last {worst[-1][1]:.1f} ps)")
    if failed:
        fail(f"margin short of the loss at {', '.join(failed)}; {summary} (margin at least the largest loss)")
    print(f"CHECK PASS {NAME}: every stage's margin covers its largest loss; {summary} (margin at least the largest loss)")


if __name__ == "__main__":
    main()
