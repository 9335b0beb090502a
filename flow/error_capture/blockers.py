# Frozen nets that the router's markers name beside a routed net: the fewest
# neighbours that must be routed again for the changed nets to close.
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, nargs="+", help="detailed router's marker reports")
parser.add_argument("--nets", required=True, help="nets routed so far")
parser.add_argument("--output", required=True, help="nets routed so far and their blockers")
args = parser.parse_args()

routed = set(open(args.nets).read().split())
blockers = set()
markers = 0
# The markers of every report given are read; the flow gives the report of a
# short route's last iteration, whose markers outlast the congestion of the
# first ones.
for report in args.report:
    for line in open(report):
        match = re.match(r"\s*srcs:(.*)", line)
        if not match:
            continue
        markers += 1
        nets = set(re.findall(r"net:(\S+)", match.group(1)))
        if nets & routed:
            blockers |= {net for net in nets - routed if net not in ("VDD", "VSS")}
open(args.output, "w").write("".join(f"{name}\n" for name in sorted(routed | blockers)))
print(f"reports: {len(args.report)}, markers: {markers}, frozen nets named beside a routed net: {len(blockers)}")
