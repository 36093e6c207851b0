#!/usr/bin/env python3
"""Compares the pins and size of two LEF abstracts of the block: a grade must keep the released ones."""
import argparse
import re
import sys


def read(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        sys.exit(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        body = match.group(2)
        direction = re.search(r"DIRECTION (\S+) ;", body)
        shapes = re.findall(r"(LAYER \S+|RECT [-\d. ]+)", body)
        if not shapes:
            sys.exit(f"{path}: pin {match.group(1)} has no shape")
        pins[match.group(1)] = (direction.group(1) if direction else "", [shape.strip() for shape in shapes])
    if not pins:
        sys.exit(f"{path}: no pins")
    return size.groups(), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("grade")
    args = parser.parse_args()
    released_size, released = read(args.released)
    grade_size, grade = read(args.grade)
    faults = []
    if released_size != grade_size:
        faults.append(f"size {' x '.join(grade_size)} against {' x '.join(released_size)}")
    for name in sorted(set(released) | set(grade)):
        if name not in grade:
            faults.append(f"pin {name} missing")
        elif name not in released:
            faults.append(f"pin {name} not in the released abstract")
        elif grade[name] != released[name]:
            faults.append(f"pin {name} differs")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{len(released)} released pins, {len(grade)} pins, {len(faults)} faults")
    print("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
