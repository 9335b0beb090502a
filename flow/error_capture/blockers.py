# Frozen nets that the router's markers name beside a routed net: the fewest
# neighbours that must be routed again for the changed nets to close.
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, nargs="+", help="detailed router's marker reports, one per iteration")
parser.add_argument("--nets", required=True, help="nets routed so far")
parser.add_argument("--output", required=True, help="nets routed so far and their blockers")
args = parser.parse_args()

routed = set(open(args.nets).read().split())
blockers = set()
markers = 0
# A net that blocks in any iteration is named, since a marker that one
# iteration clears by a detour may come back in the next.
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
