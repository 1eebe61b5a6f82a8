#!/usr/bin/env python3
"""Excerpt of a sign-off run for runs/signoff"""

import argparse
import json
import re
import sys

VERDICT = re.compile(r"^(PASS|FAIL|ERROR|N/A)\s+\S+\s")

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True, help="the level's log of make signoff")
parser.add_argument("--report", required=True, help="the sign-off command's report.json")
parser.add_argument("--title", required=True, help="what the run was")
args = parser.parse_args()

# Take the verdict lines with their notes, the figures and the verdict
lines = open(args.log).read().splitlines()
kept = []
taking = False
for line in lines:
    if VERDICT.match(line):
        taking = True
        kept.append(line)
    elif taking and line.startswith("        note:"):
        kept.append(line)
    elif line.startswith(("figures:", "SIGNOFF ")):
        kept.append(line)
        taking = False
    else:
        taking = False
if not any(line.startswith("SIGNOFF ") for line in kept):
    sys.exit(f"excerpt: no SIGNOFF verdict in {args.log}")

report = json.load(open(args.report))
slack = report["checks"].get("slack")
if not slack or not slack.get("items"):
    sys.exit(f"excerpt: no slack items in {args.report}")
items = [item for item in slack["items"] if re.match(r"^(setup|hold)/", item["name"])]

print(f"Excerpt of {args.log}, the sign-off command's verdict lines of {args.title} (runs/signoff/excerpt.py)")
print()
print("\n".join(kept))
print()
print(f"Slack items of {args.report}")
for item in items:
    print(f"{item['name']:22s} {item['text']}")
