#!/usr/bin/env python3
"""Joins two endpoint reports (report_checks -format end) of the same block by endpoint.

The first is the eco's own estimate, the second a timing of the final layout. For each endpoint of
the first report it prints both slacks and their difference, and the count of endpoints that the
second report does not list.
"""
import re
import sys

ROW = re.compile(r"^(\S+/\S+)\s+\(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)")


def read(path):
    slacks = {}
    group = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("max_delay/setup group"):
                group = line.split()[-1]
                continue
            match = ROW.match(line)
            if match and group == "clk":
                slacks.setdefault(match.group(1), float(match.group(4)))
    if not slacks:
        sys.exit(f"eco_compare: no endpoint of group clk in {path}")
    return slacks


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_compare.py ESTIMATE EXTRACTED COUNT")
    estimate = read(sys.argv[1])
    extracted = read(sys.argv[2])
    count = int(sys.argv[3])
    order = sorted(estimate, key=estimate.get)[:count]
    print(f"{'endpoint':72s} {'estimate':>9s} {'extracted':>9s} {'change':>8s}")
    missing = 0
    changes = []
    for endpoint in order:
        if endpoint not in extracted:
            missing += 1
            print(f"{endpoint:72s} {estimate[endpoint]:9.2f} {'':>9s} {'':>8s}")
            continue
        change = extracted[endpoint] - estimate[endpoint]
        changes.append(change)
        print(f"{endpoint:72s} {estimate[endpoint]:9.2f} {extracted[endpoint]:9.2f} {change:8.2f}")
    if changes:
        print(f"{len(changes)} endpoints in both: change from {min(changes):.2f} to {max(changes):.2f} ps, "
              f"mean {sum(changes) / len(changes):.2f} ps; {missing} not in the extracted list")
    worst_estimate = min(estimate.values())
    worst_extracted = min(extracted.values())
    print(f"worst: estimate {worst_estimate:.2f} ps, extracted {worst_extracted:.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
