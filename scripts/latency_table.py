import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
DEFAULT_NETLIST = "build/flow/results/asap7/kaunas_rcb/base/6_final.v"
DEFAULT_BUILD = "build/latency"
LIMITS = "signoff/kaunas_rcb.limits.toml"
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
]
OWN_MODELS = ["tb/scan/scan_cells.v", "tb/netlist_flops.v"]
TOP = "kaunas_rcb_tb"
# The workload run measures the UL-SCH banks and the LDPC drain, the UCI run
# the UCI banks and the UCI drain.
RUNS = ["+test=workload", "+test=uci"]
BANKS = {"ulsch": 16, "uci": 4}
DRAIN_PORTS = ("ldpc", "uci")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(?:L|SL)(?=[\s(])")
LATENCY_LINE = re.compile(r"^LATENCY (.*)$")
FIELD = re.compile(r"^(\w+)=(\w+)$")


def shown(path):
    relative = os.path.relpath(path, ROOT)
    return path if relative.startswith("..") else relative


def run(command, log_path, cwd=ROOT):
    with open(log_path, "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd).returncode


def tail(path, count=5):
    with open(path, errors="replace") as handle:
        lines = [line.rstrip() for line in handle if line.strip()]
    return lines[-count:]


# LIMITS
# The bounds are the specification's, as the limits file gives them to the
# sign-off goals on the same bench figures.
def read_limits(problems):
    wanted = {"bench_max_write_latency": None, "bench_max_drain_latency": None, "bench_write_latency_spread": None}
    try:
        with open(os.path.join(ROOT, LIMITS), "rb") as handle:
            goals = tomllib.load(handle).get("goal", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        problems.append(f"cannot read {LIMITS}: {error}")
        return None
    for goal in goals:
        if goal.get("figure") in wanted and "max" in goal:
            wanted[goal["figure"]] = goal["max"]
    for figure, value in wanted.items():
        if value is None:
            problems.append(f"{LIMITS} has no maximum for {figure}")
    if None in wanted.values():
        return None
    return {"write": wanted["bench_max_write_latency"], "drain": wanted["bench_max_drain_latency"],
            "spread": wanted["bench_write_latency_spread"]}


# LOG PARSING
# Returns {("ulsch", 3): [latest, least, beats], ..., ("drain", "ldpc"): [cycles, drains]}
# merged over the runs, and adds a line to problems for whatever cannot be read.
def parse_runs(texts, design, problems):
    table = {}
    for name, text in texts:
        lines = text.splitlines()
        if not lines or lines[-1].strip() != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines):
            last = lines[-1].strip() if lines else "no output"
            problems.append(f"{design} {name}: the bench did not pass (last line: {last})")
        for line in lines:
            match = LATENCY_LINE.match(line)
            if not match:
                continue
            fields = {}
            for word in match.group(1).split():
                field = FIELD.match(word)
                if not field:
                    fields = None
                    break
                fields[field.group(1)] = field.group(2)
            try:
                if fields is None:
                    raise ValueError
                if fields["kind"] in BANKS:
                    key = (fields["kind"], int(fields["bank"]))
                    if not 0 <= key[1] < BANKS[key[0]]:
                        raise ValueError
                    latest, least, beats = int(fields["write"]), int(fields["least"]), int(fields["beats"])
                    if key in table:
                        old = table[key]
                        latest, least, beats = max(latest, old[0]), min(least, old[1]), beats + old[2]
                    table[key] = [latest, least, beats]
                elif fields["kind"] == "drain" and fields["port"] in DRAIN_PORTS:
                    key = ("drain", fields["port"])
                    cycles, drains = int(fields["first_beat"]), int(fields["drains"])
                    if key in table:
                        cycles, drains = max(cycles, table[key][0]), drains + table[key][1]
                    table[key] = [cycles, drains]
                else:
                    raise ValueError
            except (KeyError, ValueError):
                problems.append(f"{design} {name}: line not understood: {line.strip()}")
    return table


# CHECK
def check(design, table, limits, problems):
    writes = []
    for kind, count in BANKS.items():
        for bank in range(count):
            entry = table.get((kind, bank))
            if entry is None:
                problems.append(f"{design}: {kind} bank {bank} was not measured")
                continue
            writes += entry[:2]
            if entry[0] > limits["write"]:
                problems.append(f"{design}: {kind} bank {bank} writes {entry[0]} cycles after its beat, "
                                f"at most {limits['write']} allowed")
    if writes and max(writes) - min(writes) > limits["spread"]:
        problems.append(f"{design}: bank write latencies range from {min(writes)} to {max(writes)} cycles, "
                        f"one latency for every bank required")
    for port in DRAIN_PORTS:
        entry = table.get(("drain", port))
        if entry is None:
            problems.append(f"{design}: no {port.upper()} drain of a free context was measured")
        elif entry[0] > limits["drain"]:
            problems.append(f"{design}: {port.upper()} drain loads its first beat {entry[0]} cycles after the request, "
                            f"at most {limits['drain']} allowed")


# OUTPUT
def write_table(designs, tables, folder, limits, problems):
    rows = []
    for kind, count in BANKS.items():
        rows += [(kind, str(bank)) for bank in range(count)]
    rows += [("drain", port) for port in DRAIN_PORTS]

    csv_path = os.path.join(folder, "kaunas_rcb_latency.csv")
    with open(csv_path, "w") as handle:
        handle.write("design,kind,unit,cycles,least,samples\n")
        for design in designs:
            for kind, unit in rows:
                entry = tables[design].get((kind, int(unit) if kind in BANKS else unit))
                if entry is None:
                    handle.write(f"{design},{kind},{unit},,,\n")
                elif kind in BANKS:
                    handle.write(f"{design},{kind},{unit},{entry[0]},{entry[1]},{entry[2]}\n")
                else:
                    handle.write(f"{design},{kind},{unit},{entry[0]},,{entry[1]}\n")

    text = ["Write latency: clk edges from the edge that takes a beat to the edge that writes its soft bit",
            "into the bank, on isolated beats. Drain latency: cycles from the edge that takes a request to",
            "the edge that loads the first beat into the output register, on a free context.",
            f"Limits: write at most {limits['write']}, one value for every bank, drain at most {limits['drain']}.",
            f"Runs: {' and '.join(RUNS)} of {TOP} on each design.", ""]
    width = max(12, max(len(design) for design in designs) + 2)
    text.append("unit".ljust(14) + "".join(design.rjust(width) for design in designs))
    for kind, unit in rows:
        label = f"{kind} bank {unit}" if kind in BANKS else f"{unit} drain"
        cells = []
        for design in designs:
            entry = tables[design].get((kind, int(unit) if kind in BANKS else unit))
            if entry is None:
                cells.append("-")
            elif kind in BANKS and entry[1] != entry[0]:
                cells.append(f"{entry[1]}..{entry[0]}")
            else:
                cells.append(str(entry[0]))
        text.append(label.ljust(14) + "".join(cell.rjust(width) for cell in cells))
    text.append("")
    text += [f"FAIL {problem}" for problem in problems]
    text.append("FAIL" if problems else "PASS")
    text_path = os.path.join(folder, "kaunas_rcb_latency.txt")
    with open(text_path, "w") as handle:
        handle.write("\n".join(text) + "\n")
    return csv_path, text_path, text


# SIMULATION
def models_missing(netlist_text, models):
    defined = set()
    for path in models:
        with open(path, errors="replace") as handle:
            defined.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_R)\s", netlist_text, re.M))
    return sorted(used - defined)


def simulate(design, netlist, build, jobs, problems):
    folder = os.path.join(build, design)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(ROOT, DESIGN)) as handle:
        description = json.load(handle)
    rtl_files = description["files"]
    bench_files = description["bench"]["files"]
    models = [os.path.join(ROOT, "tb/scan/scan_cells.v")]
    if netlist is None:
        design_files = [os.path.join(ROOT, path) for path in rtl_files]
    else:
        # The kit has behavioural models of its RVT cells only, and the LVT and
        # SLVT cells are the same functions, so the copy names the RVT ones.
        with open(netlist) as handle:
            text = VT_SUFFIX.sub("_ASAP7_75t_R", handle.read())
        copy = os.path.join(folder, "netlist.v")
        with open(copy, "w") as handle:
            handle.write(text)
        models = [os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell", name) for name in KIT_MODELS]
        models += [os.path.join(ROOT, path) for path in OWN_MODELS]
        for path in models:
            if not os.path.isfile(path):
                problems.append(f"missing cell models {shown(path)}")
                return None
        missing = models_missing(text, models)
        if missing:
            problems.append(f"{design}: no simulation model for {', '.join(missing[:5])}"
                            + (f" and {len(missing) - 5} more" if len(missing) > 5 else ""))
            return None
        design_files = [copy]

    objects = os.path.join(folder, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    sources = models + design_files + [os.path.join(ROOT, path) for path in bench_files]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", TOP,
               "--Mdir", objects, "-o", "bench", "-j", str(jobs), "--build-jobs", str(jobs), "-CFLAGS", "-O1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
               "-Wno-MODDUP", "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique"] + sources
    compile_log = os.path.join(folder, "compile.log")
    started = time.time()
    if run(command, compile_log) != 0:
        for line in tail(compile_log):
            print("  " + line)
        problems.append(f"{design}: Verilator build failed (log: {shown(compile_log)})")
        return None
    built = time.time()

    texts = []
    for plusargs in RUNS:
        name = plusargs.lstrip("+").replace("=", "_")
        log = os.path.join(folder, f"{name}.log")
        status = run([os.path.join(objects, "bench"), plusargs, "+period_ns=1"], log)
        with open(log, errors="replace") as handle:
            text = handle.read()
        # Verilator adds its report after $finish, so the verdict is the last bench line.
        text = "\n".join(line for line in text.splitlines() if not line.startswith("- "))
        if status != 0:
            problems.append(f"{design} {plusargs}: simulation ended with status {status} (log: {shown(log)})")
        texts.append((plusargs, text))
    print(f"{design}: build {built - started:.0f} s, runs {time.time() - built:.0f} s")
    return texts


# SELF-TEST
# Each broken copy of a passing run must fail with the expected message.
def self_test(texts, limits):
    def edited(pattern, replacement):
        return [(name, re.sub(pattern, replacement, text, count=1, flags=re.M)) for name, text in texts]

    cases = [
        ("one bank a cycle late", edited(r"^(LATENCY kind=ulsch bank=3 write=)(\d+) least=(\d+)",
                                         lambda m: f"{m.group(1)}{int(m.group(2)) + 1} least={int(m.group(3)) + 1}"),
         "range from"),
        ("every bank over the limit", [(name, re.sub(r"(write=|least=)(\d+)",
                                                     lambda m: f"{m.group(1)}{limits['write'] + 1}", text))
                                       for name, text in texts], "at most"),
        ("a slow drain", edited(r"^(LATENCY kind=drain port=ldpc first_beat=)\d+",
                                lambda m: f"{m.group(1)}{limits['drain'] + 1}"), "LDPC drain loads"),
        ("a bank missing", edited(r"^LATENCY kind=uci bank=2 .*$", ""), "uci bank 2 was not measured"),
        ("a line not understood", edited(r"^(LATENCY kind=ulsch bank=0 write=)\d+", r"\1x"), "not understood"),
        ("a failing bench", edited(r"^BENCH PASS$", "BENCH FAIL 1 failed check(s)"), "did not pass"),
    ]
    failures = 0
    problems = []
    check("good", parse_runs(texts, "good", problems), limits, problems)
    if problems:
        print(f"FAIL self-test: the unchanged runs fail ({problems[0]})")
        failures += 1
    for title, broken, expected in cases:
        problems = []
        check("broken", parse_runs(broken, "broken", problems), limits, problems)
        caught = [problem for problem in problems if expected in problem]
        if caught:
            print(f"self-test {title}: fails as it must ({caught[0]})")
        else:
            print(f"FAIL self-test {title}: {problems[0] if problems else 'passed'}")
            failures += 1
    return failures == 0


# ARGUMENTS
parser = argparse.ArgumentParser(description="Per-bank write latency and drain latency from the testbench, "
                                             "on the RTL and on gate-level netlists")
parser.add_argument("netlists", nargs="*", help=f"netlists (.v) to simulate beside the RTL, by default {DEFAULT_NETLIST}")
parser.add_argument("--design", default="design.json", help="design description, by default design.json")
parser.add_argument("--no-rtl", action="store_true", help="simulate the netlists only")
parser.add_argument("--build", default=DEFAULT_BUILD, help=f"build folder, by default {DEFAULT_BUILD}")
parser.add_argument("--out", help="folder for kaunas_rcb_latency.csv and .txt, by default the build folder")
parser.add_argument("--jobs", type=int, default=2, help="Verilator build jobs")
parser.add_argument("--self-test", action="store_true",
                    help="run the bench on the RTL, then show the check failing on broken copies of its output")
arguments = parser.parse_args()
DESIGN = arguments.design

build = os.path.abspath(arguments.build)
os.makedirs(build, exist_ok=True)
started = time.time()
problems = []
limits = read_limits(problems)
if shutil.which("verilator") is None:
    problems.append("verilator not found on PATH")

designs = []
if not arguments.no_rtl or arguments.self_test:
    designs.append(("rtl", None))
if not arguments.self_test:
    netlists = arguments.netlists or [os.path.join(ROOT, DEFAULT_NETLIST)]
    for path in netlists:
        path = os.path.abspath(path)
        name = os.path.splitext(os.path.basename(path))[0]
        if not os.path.isfile(path):
            problems.append(f"missing netlist {shown(path)}")
        elif name in [design for design, _ in designs]:
            problems.append(f"two designs named {name}")
        else:
            designs.append((name, path))
if not designs:
    problems.append("nothing to simulate")
if problems:
    for problem in problems:
        print(f"FAIL {problem}")
    print("FAIL")
    sys.exit(1)

tables = {}
outputs = {}
for design, netlist in designs:
    texts = simulate(design, netlist, build, arguments.jobs, problems)
    if texts is None:
        tables[design] = {}
        continue
    outputs[design] = texts
    tables[design] = parse_runs(texts, design, problems)
    check(design, tables[design], limits, problems)

if arguments.self_test:
    passed = not problems and "rtl" in outputs and self_test(outputs["rtl"], limits)
    for problem in problems:
        print(f"FAIL {problem}")
    print("SELF-TEST PASS" if passed else "SELF-TEST FAIL")
    sys.exit(0 if passed else 1)

names = [design for design, _ in designs]
out = os.path.abspath(arguments.out or build)
os.makedirs(out, exist_ok=True)
csv_path, text_path, text = write_table(names, tables, out, limits, problems)
print("\n".join(text[:-1]))
print(f"table in {shown(csv_path)} and {shown(text_path)}, {time.time() - started:.0f} s in all")
print(text[-1])
sys.exit(1 if problems else 0)
