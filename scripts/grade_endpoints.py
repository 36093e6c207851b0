#!/usr/bin/env python3
"""Groups the endpoints that scripts/grade_endpoints.tcl wrote by unit and path class."""
import argparse
import collections
import csv
import re
import sys

PORT_GROUPS = ("in_", "ldpc_", "uci_", "ahb_", "scan_")


def hierarchy(name):
    instance = name.split("/")[0]
    parts = re.split(r"\.(?![^\[]*\])", instance)
    return [re.sub(r"\[\d+\]", "[*]", part) for part in parts[:-1]]


def unit(name, depth):
    levels = hierarchy(name)
    return ".".join(levels[:depth]) if levels else "(top)"


def path_class(row):
    start = row["startpoint"]
    end = row["endpoint"]
    if row["kind"] == "output":
        return "output port"
    if "/" not in start:
        return "input port " + start
    if end.endswith("/ENA"):
        return "clock-gate enable"
    if "u_core_reset." in start or "u_ahb_reset." in start:
        return "reset synchroniser"
    if "u_macro/" in end:
        return "macro input"
    if "u_macro/" in start:
        return "macro output"
    return "register to register"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--margin", type=float, default=91.0)
    parser.add_argument("--depth", type=int, default=2)
    parser.add_argument("--list", help="also write every endpoint below the margin with its unit and class")
    parser.add_argument("--source", help="what the table was timed on, for the list's first line")
    args = parser.parse_args()

    with open(args.table) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != ["kind", "endpoint", "startpoint", "slack_ps", "clock", "data_ps"]:
        sys.exit(f"{args.table}: not an endpoint table")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] not in ("endpoint", "output"):
            sys.exit(f"{args.table}:{number}: unparsed line")
        row = dict(zip(["kind", "endpoint", "startpoint", "slack_ps", "clock", "data_ps"], fields))
        row["slack_ps"] = float(row["slack_ps"])
        rows.append(row)

    # ENDPOINTS BY UNIT AND CLASS
    groups = collections.defaultdict(list)
    for row in rows:
        if row["kind"] != "endpoint" or row["slack_ps"] >= args.margin:
            continue
        groups[(unit(row["endpoint"], args.depth), path_class(row))].append(row)
    total = sum(len(group) for group in groups.values())
    negative = sum(1 for group in groups.values() for row in group if row["slack_ps"] < 0)
    print(f"{total} endpoints below {args.margin:g} ps, {negative} of them below 0")
    print(f"{'endpoints':>9} {'below 0':>7} {'worst ps':>8}  {'unit':<32} {'class':<32} worst startpoint")
    for key, group in sorted(groups.items(), key=lambda item: min(r["slack_ps"] for r in item[1])):
        worst = min(group, key=lambda r: r["slack_ps"])
        below = sum(1 for r in group if r["slack_ps"] < 0)
        print(f"{len(group):9d} {below:7d} {worst['slack_ps']:8.1f}  {key[0]:<32} {key[1]:<32} {worst['startpoint']}")

    if args.list:
        with open(args.list, "w") as handle:
            handle.write(f"# Written by scripts/grade_endpoints.py from {args.source or args.table}\n")
            handle.write("unit\tclass\tslack_ps\tendpoint\tstartpoint\n")
            for key, group in sorted(groups.items()):
                for row in sorted(group, key=lambda r: r["slack_ps"]):
                    handle.write(f"{key[0]}\t{key[1]}\t{row['slack_ps']:.1f}\t{row['endpoint']}\t{row['startpoint']}\n")

    # OUTPUT PORTS
    ports = collections.defaultdict(list)
    for row in rows:
        if row["kind"] == "output":
            name = re.sub(r"\[\d+\]$", "", row["endpoint"])
            ports[name].append(row)
    print()
    print(f"{'ports':>5} {'worst ps':>8}  {'output':<16} worst startpoint")
    for name, group in sorted(ports.items(), key=lambda item: min(r["slack_ps"] for r in item[1])):
        worst = min(group, key=lambda r: r["slack_ps"])
        print(f"{len(group):5d} {worst['slack_ps']:8.1f}  {name:<16} {worst['startpoint']}")
    if not any(name.startswith(group) for name in ports for group in PORT_GROUPS):
        sys.exit("no output port in the table")


if __name__ == "__main__":
    main()
