#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import os
import re
import shutil
import statistics
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
TCL = ROOT / "flow" / "clock_report.tcl"
SDC = ROOT / "flow" / "constraints" / "kaunas_rcb.sdc"
CONFIG = ROOT / "flow" / "config.mk"
DEFAULT_DATABASE = ROOT / "build" / "flow" / "results" / "asap7" / "kaunas_rcb" / "base" / "4_cts.odb"

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
CLOCKS = ("clk", "hclk")

# TARGETS
# Interface note, section Clocks and resets: every port except the AHB-Lite
# ones is sampled on clk, and the AHB-Lite ones on hclk.
INTERFACE_CLOCKS = {"in": "clk", "ldpc": "clk", "uci": "clk", "ahb": "hclk"}
# Floorplan note, section Outline: the core was sized at RTL freeze for 46%
# utilisation and is fixed since, at 263.196 x 164.160 um. The core is judged
# to half a square micron and the utilisation only reported.
CORE_AREA_UM2 = 263.196 * 164.160
OUTLINE_SOURCE = "Floorplan, Outline"
# Integration notes, section Timing budgets: port budgets count from the mean
# clock arrival at the block's registers. No document gives a limit for the
# insertion delay, the skew or the port registers' offset from that mean.
OFFSET_SOURCE = "Integration notes, Timing budgets"

DESIGN_CLASSES = ("logic", "flop", "clock_gate")
CELL_CLASSES = {
    "logic": "logic",
    "flop": "flops",
    "clock_gate": "clock gates",
    "clock_buffer": "clock buffers",
    "clock_load": "clock dummy loads",
    "hold_buffer": "hold and delay buffers",
    "fill_tap": "fill and tap",
}

LINE_PATTERNS = [
    ("corner", re.compile(r"^corner (slow|typical|fast)$")),
    ("database", re.compile(r"^database (\S+)$")),
    ("parasitics", re.compile(r"^parasitics (.+)$")),
    ("time_unit", re.compile(r"^time_unit (\S+)$")),
    ("port", re.compile(r"^port (in|ldpc|uci|ahb) (in|out) (flop|gate|macro|other|feedthrough) (\S+) (\S+)$")),
    ("broken", re.compile(r"^broken (\S+)$")),
    ("pin", re.compile(r"^pin (flop|gate|macro) (\S+) (-|-?\d+(?:\.\d+)?) (\S+)$")),
    ("cells", re.compile(r"^cells (\w+) (\d+) (\d+(?:\.\d+)?)$")),
    ("core", re.compile(r"^core (\d+(?:\.\d+)?)$")),
    ("end", re.compile(r"^end$")),
]


class ReportError(Exception):
    pass


# LIBRARIES
# The flow's own make resolves the corner lists from flow/config.mk and the
# platform, as the session will see them.
def flow_variable(name, overrides):
    command = ["make", "-s", "--no-print-directory", "-C", str(FLOW_HOME),
               f"DESIGN_CONFIG={CONFIG}", f"print-{name}"] + [f"{key}={value}" for key, value in overrides.items()]
    result = subprocess.run(command, capture_output=True, text=True)
    match = re.search(rf"^{name}: (.*)$", result.stdout, re.M)
    if result.returncode != 0 or not match:
        raise ReportError(f"the flow did not give {name}: {result.stderr.strip()[-300:]}")
    return match.group(1).split()


def check_libraries(corner, overrides):
    key = {"slow": "WC", "typical": "TC", "fast": "BC"}[corner] + "_NLDM_LIB_FILES"
    libraries = flow_variable(key, overrides) + flow_variable("ADDITIONAL_LIBS", overrides)
    missing = [path for path in libraries if not os.access(path, os.R_OK)]
    if not libraries or missing:
        raise ReportError(f"{corner}: missing libraries {' '.join(missing) or '(none listed)'}")
    if not any("fakeregfile" in Path(path).name for path in libraries):
        raise ReportError(f"{corner}: no macro library in the list")
    return libraries


# MEASUREMENT
def run_corner(database, spef, corner, work, overrides=None, broken=False):
    overrides = overrides or {}
    check_libraries(corner, overrides)
    stem = f"clock_{corner}" + ("_broken" if broken else "")
    data = work / f"{stem}.txt"
    log = work / f"{stem}.log"
    if data.exists():
        data.unlink()
    command = ["make", "--no-print-directory", "-C", str(FLOW_HOME), f"DESIGN_CONFIG={CONFIG}",
               f"WORK_HOME={work}", "NUM_CORES=1", "run", f"RUN_SCRIPT={TCL}",
               f"RUN_LOG_NAME_STEM={stem}"] + [f"{key}={value}" for key, value in overrides.items()]
    environment = dict(os.environ,
                       CLOCK_REPORT_CORNER=corner,
                       CLOCK_REPORT_DB=str(database),
                       CLOCK_REPORT_SPEF=str(spef) if spef else "",
                       CLOCK_REPORT_SDC=str(SDC),
                       CLOCK_REPORT_DATA=str(data),
                       CLOCK_REPORT_BREAK="1" if broken else "0")
    start = time.monotonic()
    with open(log, "w") as handle:
        status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    wall = time.monotonic() - start
    if status != 0:
        tail = [line for line in log.read_text(errors="replace").splitlines() if "Error" in line or "ERROR" in line]
        raise ReportError(f"{corner}: openroad session failed (exit {status}, log {log}): {' | '.join(tail[-3:])}")
    measurement = parse(data.read_text() if data.exists() else "", corner)
    if measurement.get("database") != str(database):
        raise ReportError(f"{corner}: measurement is of {measurement.get('database')}, not {database}")
    measurement["wall_s"] = wall
    measurement["log"] = log
    measurement["data"] = data
    return measurement


def parse(text, corner):
    lines = text.splitlines()
    if not lines or lines[-1] != "end":
        raise ReportError(f"{corner}: measurement output is incomplete (no end line)")
    result = {"ports": [], "pins": [], "cells": {}, "broken": None}
    for number, line in enumerate(lines, 1):
        for kind, pattern in LINE_PATTERNS:
            match = pattern.match(line)
            if match:
                break
        else:
            raise ReportError(f"{corner}: line {number} of the measurement not understood: {line[:120]}")
        if kind == "corner":
            result["corner"] = match.group(1)
        elif kind == "database":
            result["database"] = match.group(1)
        elif kind == "parasitics":
            result["parasitics"] = match.group(1)
        elif kind == "time_unit":
            if abs(float(match.group(1)) - 1e-12) > 1e-18:
                raise ReportError(f"{corner}: time unit {match.group(1)} s, expected 1 ps")
            result["time_unit"] = True
        elif kind == "port":
            result["ports"].append(match.groups())
        elif kind == "broken":
            result["broken"] = match.group(1)
        elif kind == "pin":
            kind_of_pin, clocks, arrival, name = match.groups()
            result["pins"].append((kind_of_pin, clocks, None if arrival == "-" else float(arrival), name))
        elif kind == "cells":
            result["cells"][match.group(1)] = (int(match.group(2)), float(match.group(3)))
        elif kind == "core":
            result["core"] = float(match.group(1))
    for key in ("corner", "parasitics", "time_unit", "core"):
        if key not in result:
            raise ReportError(f"{corner}: measurement has no {key} line")
    if result["corner"] != corner:
        raise ReportError(f"{corner}: measurement is of corner {result['corner']}")
    unknown = set(result["cells"]) - set(CELL_CLASSES) - {"macro"}
    if unknown:
        raise ReportError(f"{corner}: unknown cell classes {sorted(unknown)}")
    if not any(kind == "flop" for kind, *rest in result["pins"]):
        raise ReportError(f"{corner}: no register clock pin measured")
    return result


# FIGURES
def spread(values):
    if not values:
        return None
    return {"count": len(values), "min": min(values), "mean": statistics.fmean(values), "max": max(values),
            "skew": max(values) - min(values), "sigma": statistics.pstdev(values)}


def figures(measurement):
    arrivals = {}
    for kind, clocks, arrival, name in measurement["pins"]:
        arrivals[name] = (kind, clocks, arrival)
    port_registers = {}
    port_gates = {}
    for interface, direction, kind, pin, cell in measurement["ports"]:
        if kind == "flop":
            port_registers.setdefault(interface, {}).setdefault(cell, set()).add(direction)
        elif kind == "gate":
            port_gates.setdefault(interface, set()).add(cell)

    rows = {}
    for clock in CLOCKS:
        rows[(clock, "registers")] = spread([a for k, c, a in arrivals.values() if k == "flop" and c == clock])
        rows[(clock, "macro clock pins")] = spread([a for k, c, a in arrivals.values() if k == "macro" and c == clock])
        rows[(clock, "clock gates")] = spread([a for k, c, a in arrivals.values() if k == "gate" and c == clock])
    for interface, clock in INTERFACE_CLOCKS.items():
        for group, cells in (("registers", port_registers.get(interface, {})),
                             ("clock gates", port_gates.get(interface, ()))):
            pins = [arrivals.get(f"{cell}/CLK") for cell in cells]
            rows[(clock, f"{interface}_* {group}")] = spread([p[2] for p in pins if p and p[1] == clock])

    # Offsets from the mean of the clock's registers, which the port budgets
    # count from.
    for (clock, group), row in rows.items():
        mean = rows[(clock, "registers")]
        if row and mean and group != "registers":
            row["below"] = row["min"] - mean["mean"]
            row["above"] = row["max"] - mean["mean"]
    return rows, arrivals, port_registers, port_gates


def judge(measurement):
    failures = []
    rows, arrivals, port_registers, port_gates = figures(measurement)
    corner = measurement["corner"]

    if measurement["broken"]:
        failures.append(f"{corner}: {measurement['broken']} was taken off its clock for the self-test")

    # CLOCKED PINS
    for kind, label in (("flop", "registers"), ("gate", "clock gates"), ("macro", "macro clock pins")):
        pins = [(name, c) for name, (k, c, a) in arrivals.items() if k == kind]
        unclocked = [name for name, c in pins if c == "-"]
        several = [name for name, c in pins if c != "-" and c not in CLOCKS]
        if unclocked:
            failures.append(f"{corner}: {len(unclocked)} {label} without a clock, first {unclocked[0]}")
        if several:
            failures.append(f"{corner}: {len(several)} {label} on another or several clocks, first {several[0]}")
    flops = measurement["cells"].get("flop", (0, 0.0))[0]
    flop_pins = sum(k == "flop" for k, c, a in arrivals.values())
    if flop_pins != flops:
        failures.append(f"{corner}: {flop_pins} register clock pins timed for {flops} flops placed")
    for clock in CLOCKS:
        if not rows[(clock, "registers")]:
            failures.append(f"{corner}: no register on {clock}")
    macros = measurement["cells"].get("macro", (0, 0.0))[0]
    macro_pins = [c for k, c, a in arrivals.values() if k == "macro"]
    if macros == 0 or len(macro_pins) != 2 * macros or any(c != "clk" for c in macro_pins):
        failures.append(f"{corner}: {len(macro_pins)} macro clock pins for {macros} macros, "
                        f"{sum(c == 'clk' for c in macro_pins)} of them on clk")

    # PORT REGISTERS
    for interface, clock in INTERFACE_CLOCKS.items():
        cells = port_registers.get(interface, {})
        if not cells:
            failures.append(f"{corner}: no port register found for {interface}_*")
        wrong = [cell for cell in cells if arrivals.get(f"{cell}/CLK", (None, None))[1] != clock]
        if wrong:
            failures.append(f"{corner}: {len(wrong)} {interface}_* port registers not on {clock}, first {wrong[0]}")

    return failures


def judge_core(measurement, target):
    if abs(measurement["core"] - target) > 0.5:
        return [f"core of {measurement['core']:.1f} um2, the fixed outline has {target:.1f} um2 ({OUTLINE_SOURCE})"]
    return []


def utilisations(measurement):
    cells = measurement["cells"]
    core = measurement["core"]
    macro_area = cells.get("macro", (0, 0.0))[1]
    design = sum(cells.get(name, (0, 0.0))[1] for name in DESIGN_CLASSES)
    standard = sum(area for name, (count, area) in cells.items() if name not in ("macro", "fill_tap"))
    return {"design": 100.0 * (design + macro_area) / core,
            "all": 100.0 * (standard + macro_area) / core,
            "rows": 100.0 * standard / (core - macro_area)}


# REPORT
def print_report(database, source, measurements, core_target):
    print(f"Clock report of {source}")
    print(f"  copy {database}, sha1 {sha1(database)[:12]}")
    print(f"  constraints {SDC.relative_to(ROOT)} with SDC_MODE=func, one corner a session")
    print("  the macros' Liberty is a typical view, read at every corner, so macro pin loads are estimates")
    for measurement in measurements:
        print(f"  {measurement['corner']:8s} ({CORNERS[measurement['corner']]}) {measurement['parasitics']}, "
              f"{measurement['wall_s']:.0f} s wall")
    print()

    print("Insertion delay at the clock pins (ps)")
    header = f"{'clock':6s} {'pins':18s} {'corner':8s} {'count':>6s} {'min':>7s} {'mean':>7s} {'max':>7s} " \
             f"{'skew':>7s} {'sigma':>6s}  {'from register mean':>18s}"
    print(header)
    print("-" * len(header))
    tables = [(m["corner"], figures(m)[0]) for m in measurements]
    groups = []
    for corner, rows in tables:
        for key in rows:
            if key not in groups:
                groups.append(key)
    groups.sort(key=lambda key: (CLOCKS.index(key[0]), key[1].endswith("clock gates")))
    for clock, group in groups:
        for corner, rows in tables:
            row = rows.get((clock, group))
            if not row:
                continue
            offset = f"{row['below']:+.1f} .. {row['above']:+.1f}" if "below" in row else ""
            print(f"{clock:6s} {group:18s} {corner:8s} {row['count']:6d} {row['min']:7.1f} {row['mean']:7.1f} "
                  f"{row['max']:7.1f} {row['skew']:7.1f} {row['sigma']:6.1f}  {offset:>18s}")
    print()

    first = measurements[0]
    _, _, port_registers, port_gates = figures(first)
    print("Port registers (D from an interface input, or output reaching an interface output)")
    for interface, clock in INTERFACE_CLOCKS.items():
        cells = port_registers.get(interface, {})
        inputs = sum("in" in directions for directions in cells.values())
        outputs = sum("out" in directions for directions in cells.values())
        gates = len(port_gates.get(interface, ()))
        print(f"  {interface + '_*':7s} on {clock:5s} {len(cells):5d} registers ({inputs} from inputs, "
              f"{outputs} to outputs), clock gates on input paths: {gates}")
    print()

    print("Cells by class")
    print(f"  {'class':24s} {'count':>8s} {'area (um2)':>11s}")
    for name, label in CELL_CLASSES.items():
        count, area = first["cells"].get(name, (0, 0.0))
        print(f"  {label:24s} {count:8d} {area:11.1f}")
    count, area = first["cells"].get("macro", (0, 0.0))
    print(f"  {'macros':24s} {count:8d} {area:11.1f}")
    print(f"  {'core':24s} {'':8s} {first['core']:11.1f}")
    print()

    utilisation = utilisations(first)
    print("Utilisation")
    print(f"  {'logic, flops, clock gates and macros over the core':52s} {utilisation['design']:6.2f}%  "
          f"of a core of {first['core']:.1f} um2, fixed at {core_target:.1f} um2 ({OUTLINE_SOURCE})")
    print(f"  {'all standard cells but fill and tap, and macros':52s} {utilisation['all']:6.2f}%  no written limit")
    print(f"  {'standard cells over the core less the macros':52s} {utilisation['rows']:6.2f}%  no written limit")
    print()

    print("Limits")
    print("  judged: every register, clock gate and macro clock pin on one clock, each interface's port")
    print("  registers on its own clock (Interface, Clocks and resets), the core area above")
    print("  reported only: insertion delay, skew and the offset from the register mean, which the")
    print(f"  port budgets count from ({OFFSET_SOURCE}); no document gives a limit for them")


def sha1(path):
    digest = hashlib.sha1()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ONE DATABASE
def report(source, spef, corners, work, jobs, core_target, overrides=None, broken=False, quiet=False):
    failures = []
    if not Path(source).is_file():
        return [f"database {source} not found"], []
    if spef is None:
        beside = Path(source).with_suffix(".spef")
        spef = beside if beside.is_file() else None
    elif not Path(spef).is_file():
        return [f"SPEF {spef} not found"], []
    else:
        spef = Path(spef).resolve()

    # Every corner reads one snapshot, because the flow can rewrite its
    # results while the sessions run.
    work.mkdir(parents=True, exist_ok=True)
    database = work / "database.odb"
    shutil.copyfile(source, database)
    if spef:
        shutil.copyfile(spef, work / "database.spef")
        spef = work / "database.spef"

    measurements = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(run_corner, database, spef, corner, work, overrides, broken): corner
                   for corner in corners}
        for future in concurrent.futures.as_completed(futures):
            try:
                measurements.append(future.result())
            except ReportError as error:
                failures.append(str(error))
    measurements.sort(key=lambda m: list(CORNERS).index(m["corner"]))

    cell_tables = {tuple(sorted(m["cells"].items())) for m in measurements}
    if len(cell_tables) > 1:
        failures.append("cell counts differ between the corners' sessions")
    for measurement in measurements:
        failures.extend(judge(measurement))
    if measurements:
        failures.extend(judge_core(measurements[0], core_target))
    if measurements and not quiet:
        print_report(database, source, measurements, core_target)
    return failures, measurements


def verdict(failures):
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print("CLOCK REPORT " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


# SELF-TEST
# The clean database must pass, and each bad input must fail for its own
# reason.
def self_test(source, work, jobs):
    cases = []
    failures, measurements = report(source, None, ["typical"], work / "clean", jobs, CORE_AREA_UM2,
                                    quiet=True)
    cases.append(("clean database at typical", failures, None))
    if measurements:
        cases.append(("outline one square micron larger", judge_core(measurements[0], CORE_AREA_UM2 + 1.0),
                      "fixed outline"))
        text = measurements[0]["data"].read_text()
        for label, bad, reason in (
                ("output cut short", "\n".join(text.splitlines()[:-50]) + "\n", "incomplete"),
                ("output with a garbled line", text.replace("\npin flop clk ", "\npin flop clk x", 1),
                 "not understood")):
            try:
                parse(bad, "typical")
                cases.append((label, [], reason))
            except ReportError as error:
                cases.append((label, [str(error)], reason))

    failures, _ = report(source, None, ["typical"], work / "broken", jobs, CORE_AREA_UM2,
                         broken=True, quiet=True)
    cases.append(("port register taken off its clock", failures, "registers without a clock"))

    failures, _ = report(work / "missing.odb", None, ["typical"], work / "missing", jobs, CORE_AREA_UM2,
                         quiet=True)
    cases.append(("missing database", failures, "not found"))

    missing_library = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM" / "missing_TT_nldm.lib"
    libraries = flow_variable("TC_NLDM_LIB_FILES", {})
    overrides = {"TC_NLDM_LIB_FILES": " ".join(libraries[1:] + [str(missing_library)])}
    failures, _ = report(source, None, ["typical"], work / "library", jobs, CORE_AREA_UM2,
                         overrides=overrides, quiet=True)
    cases.append(("missing library", failures, "missing libraries"))

    wrong = 0
    for label, failures, reason in cases:
        if reason is None:
            shown = failures[0] if failures else ""
            good = not failures
        else:
            matching = [failure for failure in failures if reason in failure]
            shown = matching[0] if matching else (failures[0] if failures else "")
            good = bool(matching)
        wrong += not good
        outcome = "FAIL" if failures else "PASS"
        print(f"{'as expected' if good else 'WRONG':11s} {label}: {outcome}" + (f" ({shown})" if shown else ""))
    print(f"self-test: {len(cases) - wrong} passed, {wrong} failed")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay, skew, cells and utilisation of a database "
                                                 "after the clock tree, at every corner.")
    parser.add_argument("database", nargs="?", default=str(DEFAULT_DATABASE))
    parser.add_argument("--spef", help="parasitics of a routed database (default: the .spef beside it)")
    parser.add_argument("--corners", default="slow,typical,fast")
    parser.add_argument("--jobs", type=int, default=3, help="openroad sessions at once, one thread each")
    parser.add_argument("--work", help="folder for the sessions (default build/clock/STAGE)")
    parser.add_argument("--core-area", type=float, default=CORE_AREA_UM2)
    parser.add_argument("--self-test", action="store_true", help="show that bad inputs fail")
    parser.add_argument("--sdc", help="constraints (default: the release's)")
    parser.add_argument("--config", help="flow settings (default: the release's)")
    arguments = parser.parse_args()

    global SDC, CONFIG
    if arguments.sdc:
        SDC = Path(arguments.sdc).resolve()
    if arguments.config:
        CONFIG = Path(arguments.config).resolve()

    source = Path(arguments.database).resolve()
    work = (Path(arguments.work) if arguments.work else ROOT / "build" / "clock" / source.stem).resolve()
    jobs = max(1, min(arguments.jobs, 3))
    if arguments.self_test:
        return self_test(source, work / "self_test", jobs)

    corners = [corner for corner in arguments.corners.split(",") if corner]
    unknown = [corner for corner in corners if corner not in CORNERS]
    if unknown or not corners:
        return verdict([f"unknown corners {unknown}, expected {list(CORNERS)}"])
    try:
        failures, _ = report(source, arguments.spef, corners, work, jobs, arguments.core_area)
    except ReportError as error:
        failures = [str(error)]
    return verdict(failures)


if __name__ == "__main__":
    sys.exit(main())
