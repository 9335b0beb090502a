# Worst setup and hold slack of named endpoint groups, before and after the
# change, from the timing facts that two sign-off runs wrote
# (timing/func/CORNER/sta.tsv). Prints an RST table for runs/.
import argparse
import math
import re
import sys
from pathlib import Path

GROUPS = [
    ("select stage (token error flags)", r"u_scoreboard\.error_flags\[\d\][^/]*/D$"),
    ("ingress gate enables", r"g_ingress\[\d\]\.u_ingress\.g_entry\[\d\]\.u_gate\.u_icg/ENA$"),
    ("response error registers", r"u_response\d\.response_error[^/]*/D$"),
    ("snapshot registers", r"u_apb\.snapshot\[\d+\][^/]*/D$"),
    ("new registers of the change", r"(u_error_capture\.|u_scoreboard\.error_id|u_response\d\.align_tag_reg"
     r"|u_response\d\.error_tag|u_issue\.g_launch\[\d\]\.launch_mask|u_issue\.mask_error_|u_apb\.capture_clear)"
     r"[^/]*/(D|ENA|SI|SE)$"),
    ("every endpoint", r".*"),
]


def worst(run, corner, check):
    """Worst slack of each group in one run's facts for one corner and check."""
    path = Path(run) / "timing" / "func" / corner / "sta.tsv"
    if not path.is_file():
        sys.exit(f"compare_timing: {path} is missing")
    found = {name: math.inf for name, _ in GROUPS}
    lines = 0
    for line in path.open():
        if not line.startswith("slack\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 6:
            sys.exit(f"compare_timing: cannot read {path}: {line.strip()}")
        if fields[2] != check:
            continue
        lines += 1
        slack, end = float(fields[4]), fields[5]
        for name, pattern in GROUPS:
            if re.search(pattern, end):
                found[name] = min(found[name], slack)
    if lines == 0:
        sys.exit(f"compare_timing: no {check} slack in {path}")
    return found


def ps(value):
    return "none" if value == math.inf else f"{value * 1000:+.1f}"


parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="sign-off folder of the release")
parser.add_argument("--after", required=True, help="sign-off folder of the change")
args = parser.parse_args()

rows = []
for corner, check in (("SS", "setup"), ("FF", "hold")):
    before, after = worst(args.before, corner, check), worst(args.after, corner, check)
    for name, _ in GROUPS:
        rows.append((f"{check} at {corner}, {name}", ps(before[name]), ps(after[name])))

width = max(len(row[0]) for row in rows)
rule = f"{'=' * width}  ==========  =========="
print(rule)
print(f"{'endpoints':<{width}}  before ps   after ps")
print(rule)
for row in rows:
    print(f"{row[0]:<{width}}  {row[1]:<10}  {row[2]}")
print(rule)
