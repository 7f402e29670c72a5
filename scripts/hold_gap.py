#!/usr/bin/env python3
# Hold slack of the flow against sign-off's, endpoint by endpoint

import argparse
import json
import os
import re
import sys

ENDPOINT = re.compile(r"^(\S+)\s+(?:\(\S+\)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")
SCENES = {"fast": "func", "shift_fast": "shift"}


def say(text):
    print(f"hold-gap: {text}", flush=True)


def flow_slacks(log):
    slacks = {scene: {} for scene in SCENES}
    scene = None
    done = False
    with open(log) as file:
        for line in file:
            if line.startswith("hold-gap: scene "):
                scene = line.split()[-1]
            elif line.startswith("hold-gap: done"):
                done = True
            elif " constraints with " in line:
                say(line.split(": ", 1)[1].strip())
            elif scene:
                match = ENDPOINT.match(line)
                if match:
                    endpoint, slack = match.group(1), float(match.group(4))
                    slacks[scene][endpoint] = min(slack, slacks[scene].get(endpoint, slack))
    if not done:
        sys.exit(f"hold-gap: FAIL the flow's session in {log} did not finish")
    return slacks


def signoff_slacks(table):
    if not os.path.isfile(table):
        sys.exit(f"hold-gap: FAIL no sign-off timing table {table}")
    slacks = {}
    with open(table) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "min":
                endpoint, slack = fields[5], float(fields[4])
                slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--run", required=True, help="sign-off run folder")
parser.add_argument("--level", help="level that the run must be of")
parser.add_argument("--worst", type=int, default=300)
parser.add_argument("--corner", default="fast_1p32V_m40C")
args = parser.parse_args()

# Refuse another level's run
if args.level:
    report = f"{args.run}/report.json"
    top = json.load(open(report)).get("top") if os.path.isfile(report) else None
    if top != args.level:
        sys.exit(f"hold-gap: FAIL {args.run} is a run of {top or 'no known level'}, not of {args.level}")

flow = flow_slacks(args.log)
for scene, mode in SCENES.items():
    signoff = signoff_slacks(f"{args.run}/timing/{mode}/{args.corner}/sta.tsv")
    if not signoff or not flow[scene]:
        sys.exit(f"hold-gap: FAIL no hold slacks for {scene} ({len(flow[scene])} in the flow, {len(signoff)} in sign-off)")
    worst = sorted(signoff.items(), key=lambda item: item[1])[:args.worst]
    missing = [endpoint for endpoint, _ in worst if endpoint not in flow[scene]]
    if missing:
        sys.exit(f"hold-gap: FAIL {len(missing)} of sign-off's worst endpoints not timed by the flow, such as {missing[0]}")
    gaps = sorted((flow[scene][endpoint] - slack, endpoint) for endpoint, slack in worst)
    median = gaps[len(gaps) // 2][0]
    say(f"{scene}: flow minus sign-off over sign-off's {len(worst)} worst endpoints: "
        f"least {gaps[0][0]:+.4f} ns, median {median:+.4f} ns, most {gaps[-1][0]:+.4f} ns at {gaps[-1][1]}")
    say(f"{scene}: sign-off's worst {worst[0][1]:+.4f} ns at {worst[0][0]}, the flow's {flow[scene][worst[0][0]]:+.4f} ns")
