#!/usr/bin/env python3
import json
import sys
import xml.etree.ElementTree as ElementTree

# The stricter copy of the kit's antenna deck counts a diode only from the
# layer that joins it, so every marker is an Ant.b or Ant.d ratio without
# protection. A marker up to STAND times the kit's limit is listed and may
# stand; one above it fails, as does any other kind of marker.
STAND = 1.1
METALS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIAS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
        "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def fail(message):
    print(f"ANTENNA STRICT FAIL: {message}")
    sys.exit(1)


def centre(polygon):
    points = [tuple(float(value) for value in point.split(",")) for point in polygon.split(";")]
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


report, rules = sys.argv[1], sys.argv[2]
limits = json.load(open(rules))["drc_rules"]
try:
    root = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"no report ({error})")
if root.find("categories") is None or root.find("items") is None:
    fail("report without categories or items")

# MARKERS
# The deck marks a gate once for each layer over the ratio; each gate is
# listed once, at its highest ratio against the limit.
gates = {}
for item in root.find("items"):
    category = item.findtext("category").strip("'")
    values = {}
    polygon = None
    for value in item.find("values"):
        text = value.text or ""
        if text.startswith("polygon: ("):
            polygon = text[len("polygon: ("):-1]
        elif text.startswith("[#") and "] float: " in text:
            name, number = text[2:].split("] float: ")
            values[name] = float(number)
    rule, _, layer = category.partition("_")
    if rule == "Ant.b" and layer in METALS:
        field, limit = METALS[layer], float(limits["Ant_b"])
    elif rule == "Ant.d" and layer in VIAS:
        field, limit = VIAS[layer], float(limits["Ant_d"])
    else:
        fail(f"marker of {category}")
    if polygon is None or field not in values:
        fail(f"marker of {category} without its gate or its ratio {field}")
    share = values[field] / limit
    if polygon not in gates or share > gates[polygon][0]:
        gates[polygon] = (share, category, values[field], limit)

over = 0
for polygon, (share, category, ratio, limit) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
    x, y = centre(polygon)
    verdict = "OVER" if share > STAND else "STANDS"
    over += verdict == "OVER"
    print(f"ANTENNA STRICT {verdict} gate at ({x:.2f}, {y:.2f}): {category} ratio {ratio:.1f} against {limit:.0f}")
summary = f"{len(gates)} gates marked, {over} over {STAND:.1f} x the limit"
if over:
    fail(summary)
print(f"ANTENNA STRICT PASS: {summary}")
