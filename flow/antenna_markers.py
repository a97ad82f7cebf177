#!/usr/bin/env python3
# Markers of the strict antenna deck

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# Cumulative ratio that each rule of the deck compares, by the layer in its name
METAL_RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
               "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_RATIO = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
             "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
RULE_LIMIT = {"b": 200.0, "d": 20.0}

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--limit", type=float, required=True,
                    help="largest cumulative metal ratio that may stand, against the rule's 200")
args = parser.parse_args()
margin = args.limit / RULE_LIMIT["b"]


def fail(message):
    print(f"antenna_markers: FAIL  {message}")
    sys.exit(1)


try:
    root = ElementTree.parse(args.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read {args.report}: {error}")
if root.tag != "report-database":
    fail(f"{args.report} is not a report database")

# Read the rules that the deck ran
rules = root.find("categories")
categories = [element.findtext("name", "").strip("'") for element in rules.iter("category")] if rules is not None else []
if not any(name.startswith("Ant.b_") for name in categories):
    fail("the report holds no Ant.b rule, so the deck did not run in full")
print(f"antenna_markers: {len(categories)} rules in {args.report}")

# Sort each marker into standing or failing
items = root.find("items")
if items is None:
    fail("the report has no item list")
failing = 0
standing = 0
for item in items.findall("item"):
    category = item.findtext("category", "").strip("'")
    values = [value.text or "" for value in item.iter("value")]
    shape = next((value for value in values if re.match(r"(polygon|box): ", value)), None)
    if shape is None:
        fail(f"a marker of {category} has no shape")
    points = [tuple(float(number) for number in point.split(",")) for point in re.findall(r"[-0-9.e]+,[-0-9.e]+", shape)]
    where = f"at {min(x for x, _ in points):.2f}, {min(y for _, y in points):.2f} um"
    properties = {}
    for value in values:
        found = re.match(r"\[#(\w+)\] float: (\S+)$", value)
        if found:
            properties[found.group(1)] = float(found.group(2))

    found = re.fullmatch(r"Ant\.([bd])_(\w+)", category)
    key = found and (METAL_RATIO if found.group(1) == "b" else VIA_RATIO).get(found.group(2))
    if key is None or key not in properties:
        failing += 1
        print(f"antenna_markers: fail   {category} {where}, no ratio to judge")
        continue
    ratio = properties[key]
    rule = RULE_LIMIT[found.group(1)]
    verdict = "stand" if ratio <= rule * margin else "fail"
    if verdict == "stand":
        standing += 1
    else:
        failing += 1
    print(f"antenna_markers: {verdict:6s} {category} {where}, ratio {ratio:.1f} against {rule:.0f}")

print(f"antenna_markers: {failing} markers over the limit, {standing} standing up to {margin * 100 - 100:.0f}% over the rule")
if failing:
    fail(f"{failing} antenna markers")
print("antenna_markers: pass")
