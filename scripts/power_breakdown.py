#!/usr/bin/env python3
import csv
import re
import sys

UNITS = {"u_entropy": "entropy decoder", "u_unpack": "record path", "u_merge": "record path",
         "u_pack": "record path", "u_pages": "page manager", "u_final": "final pass", "u_host": "host interface"}
PARTS = ["spine", "tap_trees", "gates", "gate_trees", "pads", "host_tree"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: power_breakdown.py INSTANCES_TSV CLOCK_NETWORK_TSV")
instances_path, network_path = sys.argv[1:]

# CLOCK NETWORK CELLS
parts = {}
try:
    with open(network_path) as network:
        for row in csv.DictReader(network, delimiter="\t"):
            if row["kind"] == "cell":
                parts[row["name"].replace("\\", "")] = row["part"]
except (OSError, KeyError) as error:
    fail(f"{network_path}: {error}")
if not parts:
    fail(f"{network_path} lists no clock cell")

# INSTANCE POWER
try:
    with open(instances_path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        columns = reader.fieldnames or []
        rows = list(reader)
except OSError as error:
    fail(f"{instances_path}: {error}")
for column in ("instance", "cell", "total_w"):
    if column not in columns:
        fail(f"{instances_path}: no column {column} in {columns}")
FLOP = re.compile(r"sg13g2_(s?dfr|dllr|dlh|dfrbp|sdfbb)")


# Groups as sign-off's figures name them: the clock network's cells, flip-flops and latches, the
# memories, and the rest.
def group_of(name, cell):
    if name in parts:
        return "clock"
    if cell.startswith("RM_IHPSG13"):
        return "macro"
    if FLOP.match(cell):
        return "sequential"
    return "combinational"


def unit_of(name):
    if name in parts:
        return "clock network"
    first = re.split(r"[./]", name.replace("\\", ""), maxsplit=1)[0]
    return UNITS.get(first, "top and repair cells")


by_unit = {}
by_part = {}
groups = {}
matched = 0
for row in rows:
    try:
        power = float(row["total_w"]) * 1e3
    except ValueError:
        fail(f"{instances_path}: unreadable power '{row['total_w']}' for {row['instance']}")
    name = row["instance"].replace("\\", "")
    group = group_of(name, row["cell"])
    unit = unit_of(name)
    entry = by_unit.setdefault(unit, {})
    entry[group] = entry.get(group, 0.0) + power
    groups[group] = groups.get(group, 0.0) + power
    if name in parts:
        matched += 1
        by_part[parts[name]] = by_part.get(parts[name], 0.0) + power
if matched == 0:
    fail("no clock cell of the network is in the power table")

# REPORT
group_names = sorted(groups)
print("unit\t" + "\t".join(f"{group}_mw" for group in group_names) + "\ttotal_mw")
for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
    values = [by_unit[unit].get(group, 0.0) for group in group_names]
    print(unit + "\t" + "\t".join(f"{value:.2f}" for value in values) + f"\t{sum(values):.2f}")
print("all\t" + "\t".join(f"{groups[group]:.2f}" for group in group_names) + f"\t{sum(groups.values()):.2f}")
print()
print("clock part\ttotal_mw")
for part in PARTS:
    print(f"{part}\t{by_part.get(part, 0.0):.2f}")
print(f"{matched} of {len(parts)} clock cells found in the power table")
