#!/usr/bin/env python3
"""Flow slack against the sign-off's at the sign-off's worst endpoints.

    correlation.py SIGNOFF_STA_TSV FLOW_ENDPOINTS [--check setup|hold] [--count 10] [--within 0.05]

SIGNOFF_STA_TSV is timing/MODE/CORNER/sta.tsv of a sign-off run, FLOW_ENDPOINTS
the flow's report_checks -format end of the same corner. Prints a table and
exits 1 when an endpoint differs by more than the bound or is missing.
"""
import argparse
import re
import sys

ENDPOINT = re.compile(r"^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$")


def signoff_slacks(path, check):
    side = {"setup": "max", "hold": "min"}[check]
    slacks = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side or fields[2] != check:
                continue
            endpoint, slack = fields[5], float(fields[4])
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        sys.exit(f"no {check} slack in {path}")
    return slacks


def flow_slacks(path):
    slacks = {}
    with open(path) as stream:
        for line in stream:
            match = ENDPOINT.match(line.strip())
            if match:
                slacks[match.group(1)] = float(match.group(4))
    if not slacks:
        sys.exit(f"no endpoint line in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff")
    parser.add_argument("flow")
    parser.add_argument("--check", default="setup", choices=["setup", "hold"])
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--within", type=float, default=0.05)
    args = parser.parse_args()

    signoff = signoff_slacks(args.signoff, args.check)
    flow = flow_slacks(args.flow)
    worst = sorted(signoff, key=signoff.get)[:args.count]
    width = max(len(name) for name in worst)
    rule = f"{'=' * width} ========= ========= ========="
    print(rule)
    print(f"{'endpoint':<{width}} {'sign-off':>9} {'flow':>9} {'diff':>9}")
    print(rule)
    failed = 0
    for name in worst:
        if name in flow:
            diff = flow[name] - signoff[name]
            mark = "" if abs(diff) <= args.within else "  over"
            failed += bool(mark)
            print(f"{name:<{width}} {signoff[name]:9.3f} {flow[name]:9.3f} {diff:+9.3f}{mark}")
        else:
            failed += 1
            print(f"{name:<{width}} {signoff[name]:9.3f} {'missing':>9} {'':>9}  over")
    print(rule)
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict}: {args.count - failed} of {args.count} {args.check} endpoints within {args.within} ns")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
