#!/usr/bin/env python3
# =============================================================================
# antenna_report.py : verdict of the strict antenna deck's report
# =============================================================================

# Usage: flow/check/antenna_report.py REPORT.lyrdb KLAYOUT.log
#
# Each item is one gate over a rule at one layer, with the deck's ratios as
# values. A metal ratio over 200 (Ant.b) up to 220 is listed and may stand;
# over 220 fails. Every other item fails, as does a report that lacks one
# of the deck's rules or a value that the verdict needs.

import re
import sys
import xml.etree.ElementTree as ElementTree

METAL_LIMIT = 200.0
METAL_STANDS = 220.0

# Cumulative ratio that each rule compares
METAL_SUMS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VIA_SUMS = {
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{kind}_{layer}" for layer in METAL_SUMS for kind in "be"]
         + [f"Ant.{kind}_{layer}" for layer in VIA_SUMS for kind in "df"])


def fail(message):
    print(f"ANTENNA FAIL: {message}")
    sys.exit(1)


report_path, log_path = sys.argv[1:3]
try:
    root = ElementTree.parse(report_path).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"{report_path} does not parse ({error})")

with open(log_path) as handle:
    log = handle.read()
if "Executing rule Ant.i" not in log:
    fail(f"{log_path} does not reach the deck's last rule")

categories = {node.findtext("name") for node in root.iter("category")}
missing = [rule for rule in RULES if rule not in categories]
if missing:
    fail(f"the report lacks the rules {' '.join(missing)}")

value_line = re.compile(r"^\[#(\w+)\] float: (\S+)$")
standing = []
failing = []
items = root.find("items")
if items is None:
    fail(f"{report_path} holds no item list")
for item in items:
    rule = item.findtext("category").strip("'")
    cell = item.findtext("cell")
    values = {}
    where = ""
    for node in item.find("values"):
        text = (node.text or "").strip()
        match = value_line.match(text)
        if match:
            values[match.group(1)] = float(match.group(2))
        elif text.startswith("polygon: "):
            points = [tuple(map(float, point.split(","))) for point in text[10:-1].split(";")]
            where = "({:.2f}, {:.2f})".format(min(x for x, _ in points), min(y for _, y in points))
    layer = rule.split("_", 1)[1] if "_" in rule else ""
    key = METAL_SUMS.get(layer) or VIA_SUMS.get(layer)
    if key is not None and key not in values:
        fail(f"an item of {rule} in {cell} at {where} has no value {key}")
    ratio = values.get(key, float("nan"))
    entry = (rule, cell, where, ratio)
    if rule.startswith("Ant.b_") and ratio <= METAL_STANDS:
        standing.append(entry)
    else:
        failing.append(entry)

# One line a gate: its lowest rule over, and the largest ratio
order = {rule: index for index, rule in enumerate(["Ant.a", "Ant.c"] + [f"Ant.b_{layer}" for layer in METAL_SUMS]
                                                  + [f"Ant.d_{layer}" for layer in VIA_SUMS])}
for title, entries in (("FAIL", failing), ("WITHIN 220", standing)):
    gates = {}
    for rule, cell, where, ratio in entries:
        gates.setdefault((cell, where), []).append((order.get(rule, 99), rule, ratio))
    for (cell, where), rules in sorted(gates.items()):
        first = min(rules)[1]
        worst = max((ratio for _, _, ratio in rules), default=float("nan"))
        print(f"{title:10s} {first:16s} ratio {worst:8.1f}  {len(rules)} rules  {cell} {where}")

gates = {(cell, where) for _, cell, where, _ in failing}
print(f"ANTENNA items: {len(failing)} failing on {len(gates)} gates, {len(standing)} within 220")
if failing:
    print("ANTENNA FAIL")
    sys.exit(1)
print("ANTENNA PASS")
