import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
DEFAULT_NETLIST = "build/flow/results/asap7/kaunas_rcb/base/6_final.v"
DEFAULT_BUILD = "build/scan"
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "empty.v",
]
OWN_MODELS = [
    "tb/scan/scan_cells.v",
    "tb/scan/fakeregfile_128x64.sv",
    "tb/scan/fakeregfile_64x64.sv",
]
TESTBENCH = "tb/scan/scan_shift_tb.sv"
TOP = "scan_shift_tb"
CLOCK_PORTS = ("clk", "hclk")
SCAN_ENABLE = "scan_en"
MARGIN = 128             # bits checked after the longest chain has filled
MAX_CYCLES = 8192        # stimulus memory of the testbench
BUILD_JOBS = 4
SEED = 7

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def finish():
    print("FAIL" if failures else "PASS")
    sys.exit(1 if failures else 0)


def run(command, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode


def shown(path):
    relative = os.path.relpath(path, ROOT)
    return path if relative.startswith("..") else relative


def tail(path, count=5):
    with open(path, errors="replace") as handle:
        lines = [line.rstrip() for line in handle if line.strip()]
    return lines[-count:]


# NETLIST
STATEMENT = re.compile(r"[^;]*;")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s()]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(?:L|SL)(?=\s)")


def base_name(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def cell_kind(master):
    base = base_name(master)
    if base.startswith("SDF"):
        return "flop"
    if base.startswith("ICG"):
        return "gate"
    if re.match(r"^(INV|CKINV)", base):
        return "inverter"
    if re.match(r"^(BUF|HB|CKBUF)", base):
        return "buffer"
    return "logic"


class Netlist:
    def __init__(self, text):
        self.instances = {}      # name -> (master, pins, span)
        self.loads = {}          # net -> [(instance, pin)]
        self.drivers = {}        # net -> (instance, pin)
        self.aliases = {}        # assigned net -> source net
        self.alias_loads = {}    # source net -> [assigned net]
        self.inputs = set()
        self.outputs = set()
        for match in STATEMENT.finditer(text):
            statement = match.group(0)
            head = statement.lstrip()[:7]
            if head.startswith(("wire", "module")):
                continue
            if head.startswith(("input", "output", "inout")):
                self.add_port(statement)
                continue
            if head.startswith("assign"):
                assign = ASSIGN.match(statement)
                if not assign:
                    raise ValueError(f"assignment not understood: {statement.strip()[:120]}")
                target, source = assign.group(1), assign.group(2)
                self.aliases[target] = source
                self.alias_loads.setdefault(source, []).append(target)
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise ValueError(f"statement not understood: {statement.strip()[:120]}")
            master, name = instance.group(1), instance.group(2)
            pins = {pin: net for pin, net in PIN.findall(instance.group(3)) if net}
            self.instances[name] = (master, pins, match.span())
            for pin, net in pins.items():
                if net.startswith("{"):
                    continue
                if pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def add_port(self, statement):
        port = PORT.match(statement)
        if not port:
            raise ValueError(f"port declaration not understood: {statement.strip()[:120]}")
        direction, first, last, name = port.groups()
        if first is None:
            names = [name]
        else:
            low, high = sorted((int(first), int(last)))
            names = [f"{name}[{bit}]" for bit in range(low, high + 1)]
        (self.inputs if direction == "input" else self.outputs).update(names)

    def master(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)

    # Follows a net back through buffers, inverters and clock gates.
    def source(self, net):
        inversions = 0
        for _ in range(1000):
            if net in self.inputs:
                return net, inversions
            if net in self.aliases:
                net = self.aliases[net]
                continue
            if net not in self.drivers:
                return None, inversions
            name, pin = self.drivers[net]
            kind = cell_kind(self.master(name))
            if kind == "gate" and pin == "GCLK":
                net = self.pin(name, "CLK")
            elif kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                net = self.pin(name, "A")
            else:
                return name, inversions
            if net is None:
                return None, inversions
        return None, inversions

    # Every scan input and output port reached from a net through buffers
    # and inverters, each with the buffers and inverters passed.
    def reach(self, net):
        scan_inputs = []
        ports = []
        pending = [(net, 0, 0)]
        seen = set()
        while pending:
            current, buffers, inverters = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.outputs:
                ports.append((current, buffers, inverters))
            for target in self.alias_loads.get(current, []):
                pending.append((target, buffers, inverters))
            for name, pin in self.loads.get(current, []):
                kind = cell_kind(self.master(name))
                if kind == "flop" and pin == "SI":
                    scan_inputs.append((name, buffers, inverters))
                elif kind in ("buffer", "inverter") and pin == "A":
                    output = self.pin(name, "Y")
                    if output is not None:
                        pending.append((output, buffers + (kind == "buffer"), inverters + (kind == "inverter")))
        return scan_inputs, ports


def trace_chain(netlist, index, claimed):
    net = f"scan_in[{index}]"
    wanted = f"scan_out[{index}]"
    flops = []
    buffers = 0
    inverters = 0
    if net not in netlist.inputs:
        return None, f"chain {index}: no port {net}"
    while True:
        scan_inputs, ports = netlist.reach(net)
        names = [port[0] for port in ports]
        others = [port for port in names if port.startswith("scan_out") and port != wanted]
        where = f"after {len(flops)} flops" if flops else "at its scan input"
        if others:
            return None, f"chain {index}: {net} reaches {others[0]} {where}"
        if len(scan_inputs) > 1:
            return None, f"chain {index}: {net} drives the SI pins of {scan_inputs[0][0]} and {scan_inputs[1][0]} {where}"
        if wanted in names:
            if scan_inputs:
                return None, f"chain {index}: {net} reaches {wanted} and the SI pin of {scan_inputs[0][0]} {where}"
            _, passed_buffers, passed_inverters = ports[names.index(wanted)]
            return (flops, buffers + passed_buffers, inverters + passed_inverters), None
        if not scan_inputs:
            return None, f"chain {index}: {net} reaches no SI pin and not {wanted} {where}"
        flop, passed_buffers, passed_inverters = scan_inputs[0]
        if flop in claimed:
            return None, f"chain {index}: flop {flop} is already on chain {claimed[flop]}"
        claimed[flop] = index
        flops.append(flop)
        buffers += passed_buffers
        inverters += passed_inverters
        pin = "QN" if netlist.pin(flop, "QN") is not None else "Q"
        net = netlist.pin(flop, pin)
        if net is None:
            return None, f"chain {index}: flop {flop} has no output net {where}"


# Masters without signal pins (taps, fillers, decaps) are left out, as in the
# flow's final netlist.
WRITE_NETLIST = """read_db {%s}
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {set signal 1}
    }
    if {!$signal} {lappend physical [$master getName]}
  }
}
write_verilog -remove_cells $physical {%s}
"""


def write_netlist(database, path, build):
    script = os.path.join(build, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(WRITE_NETLIST % (database, path))
    log = os.path.join(build, "write_netlist.log")
    status = run(["openroad", "-exit", "-no_init", "-threads", "2", script], log)
    return status == 0 and os.path.isfile(path), log


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path, errors="replace") as handle:
            names.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    return names


def bits_of(seed, chain, count):
    generator = random.Random(seed * 1000 + chain)
    return [generator.getrandbits(1) for _ in range(count)]


def best_lag(inputs, outputs, cycles):
    for lag in range(0, cycles - 63):    # at least 64 bits to compare
        for parity in (0, 1):
            if all(outputs[cycle] == str(inputs[cycle - lag] ^ parity) for cycle in range(max(lag, 1), cycles + 1)):
                return lag, parity
    return None


# ARGUMENTS
parser = argparse.ArgumentParser(description="Scan shift simulation of the gate-level netlist")
parser.add_argument("netlist", nargs="?", help=f"netlist (.v) or database (.odb), by default {DEFAULT_NETLIST}")
parser.add_argument("--break", dest="broken", type=int, metavar="CHAIN",
                    help="simulate a copy in which one flop of CHAIN is skipped; the check must then fail")
# Icarus is the default because it is four-state, so an X or Z on scan_out
# shows, and it builds the full netlist in seconds. Verilator is two-state.
parser.add_argument("--simulator", choices=("verilator", "icarus"), default="icarus")
parser.add_argument("--build", help=f"build folder, by default {DEFAULT_BUILD}")
parser.add_argument("--seed", type=int, default=SEED)
arguments = parser.parse_args()

source_path = os.path.abspath(arguments.netlist or os.path.join(ROOT, DEFAULT_NETLIST))
build = os.path.abspath(arguments.build or os.path.join(ROOT, DEFAULT_BUILD))
os.chdir(ROOT)
if arguments.broken is not None:
    build = os.path.join(build, "break")
os.makedirs(build, exist_ok=True)

# TOOLS AND FILES
tools = ["verilator"] if arguments.simulator == "verilator" else ["iverilog", "vvp"]
if source_path.endswith(".odb"):
    tools.append("openroad")
for tool in tools:
    if shutil.which(tool) is None:
        fail(f"{tool} not found on PATH")
models = [os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell", name) for name in KIT_MODELS] + OWN_MODELS
for path in models + [TESTBENCH, source_path]:
    if not os.path.isfile(path):
        fail(f"missing file {shown(path)}")
if failures:
    finish()

netlist_path = source_path
if source_path.endswith(".odb"):
    netlist_path = os.path.join(build, os.path.basename(source_path)[:-4] + ".v")
    written, log = write_netlist(source_path, netlist_path, build)
    if not written:
        fail(f"openroad could not write the netlist of {shown(source_path)} (log: {log})")
        finish()
    print(f"netlist written from {shown(source_path)}")

with open(netlist_path) as handle:
    text = handle.read()
try:
    netlist = Netlist(text)
except ValueError as error:
    fail(f"{shown(netlist_path)}: {error}")
    finish()

scan_flops = [name for name, (master, _, _) in netlist.instances.items() if cell_kind(master) == "flop"]
print(f"netlist {shown(netlist_path)}: {len(netlist.instances)} cells, {len(scan_flops)} scan flops")

# CHAINS
chain_count = len([port for port in netlist.inputs if port.startswith("scan_in[")])
if chain_count == 0 or chain_count != len([port for port in netlist.outputs if port.startswith("scan_out[")]):
    fail("scan_in and scan_out ports missing or of different widths")
    finish()

claimed = {}
chains = {}
for index in range(chain_count):
    traced, problem = trace_chain(netlist, index, claimed)
    if problem:
        fail(problem)
        continue
    flops, buffers, inverters = traced
    if not flops:
        fail(f"chain {index}: no flop between scan_in[{index}] and scan_out[{index}]")
        continue
    domains = set()
    for flop in flops:
        clock, inversions = netlist.source(netlist.pin(flop, "CLK"))
        if clock not in CLOCK_PORTS or inversions % 2:
            fail(f"chain {index}: flop {flop} is clocked from {clock or 'nothing traceable'}"
                 + (" through an odd number of inverters" if inversions % 2 else ""))
        domains.add(clock)
    if len(domains) != 1:
        fail(f"chain {index}: flops in more than one clock domain ({', '.join(sorted(map(str, domains)))})")
        continue
    chains[index] = {"flops": flops, "buffers": buffers, "inverters": inverters, "domain": domains.pop()}

unchained = [flop for flop in scan_flops if flop not in claimed]
if unchained:
    fail(f"{len(unchained)} scan flops are on no chain, for example {unchained[0]}")

# SCAN ENABLE
wrong_enable = []
for name, (master, pins, _) in netlist.instances.items():
    if cell_kind(master) in ("flop", "gate"):
        enable, inversions = netlist.source(pins.get("SE", ""))
        if enable != SCAN_ENABLE or inversions % 2:
            wrong_enable.append(name)
for name in wrong_enable[:5]:
    fail(f"SE of {name} does not follow {SCAN_ENABLE}")
if len(wrong_enable) > 5:
    fail(f"{len(wrong_enable) - 5} more cells with SE not on {SCAN_ENABLE}")

if len(chains) != chain_count:
    finish()

# MODELS
sim_text = text
if arguments.broken is not None:
    chain = chains.get(arguments.broken)
    if chain is None or len(chain["flops"]) < 3:
        fail(f"--break {arguments.broken}: no chain of three or more flops with that number")
        finish()
    middle = len(chain["flops"]) // 2
    skipped, later = chain["flops"][middle], chain["flops"][middle + 1]
    bypass = netlist.pin(skipped, "SI")
    start, end = netlist.instances[later][2]
    statement = re.sub(r"\.SI\(\s*(\\\S+\s|[^\s()]+)\s*\)", lambda _: f".SI({bypass} )", text[start:end], count=1)
    sim_text = text[:start] + statement + text[end:]
    print(f"self-test: SI of {later} now takes the scan input of {skipped}, so chain {arguments.broken} skips one flop")
sim_text = VT_SUFFIX.sub("_ASAP7_75t_R", sim_text)
sim_netlist = os.path.join(build, "kaunas_rcb_scan.v")
with open(sim_netlist, "w") as handle:
    handle.write(sim_text)

# The kit has behavioural models of its RVT cells only, and the LVT and SLVT
# cells of the netlist are the same functions, so the copy names the RVT ones.
available = defined_modules(models)
masters = {}
for master, _, _ in netlist.instances.values():
    renamed = VT_SUFFIX.sub("_ASAP7_75t_R", master + " ").strip()
    masters[renamed] = masters.get(renamed, 0) + 1
for master in sorted(set(masters) - available):
    fail(f"no simulation model for {master} ({masters[master]} cells)")
if failures:
    finish()

# STIMULUS
longest = max(len(chain["flops"]) for chain in chains.values())
cycles = longest + MARGIN
if cycles >= MAX_CYCLES:
    fail(f"a chain of {longest} flops needs more than the testbench's {MAX_CYCLES} cycles")
    finish()
stimulus = {index: bits_of(arguments.seed, index, cycles + 1) for index in range(chain_count)}
stimulus_path = os.path.join(build, "stimulus.mem")
with open(stimulus_path, "w") as handle:
    for cycle in range(cycles + 1):
        handle.write("".join(str(stimulus[index][cycle]) for index in reversed(range(chain_count))) + "\n")
ahb_chains = sum(1 << index for index, chain in chains.items() if chain["domain"] == "hclk")

# BUILD
sources = [os.path.abspath(path) for path in models + [sim_netlist, TESTBENCH]]
shift_log = os.path.join(build, "shift.log")
plusargs = [f"+stimulus={stimulus_path}", f"+log={shift_log}", f"+cycles={cycles}", f"+ahb_chains={ahb_chains:x}"]
started = time.time()
if arguments.simulator == "verilator":
    objects = os.path.join(build, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    compile_command = ["verilator", "--binary", "--timing", "--top-module", TOP, "--Mdir", objects,
                       "-o", "scan_shift_sim", "-j", str(BUILD_JOBS), "--build-jobs", str(BUILD_JOBS),
                       "-CFLAGS", "-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                       "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD"] + sources
    simulate_command = [os.path.join(objects, "scan_shift_sim")] + plusargs
else:
    image = os.path.join(build, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-Wno-timescale", "-s", TOP, "-o", image] + sources
    simulate_command = ["vvp", "-n", image] + plusargs
compile_log = os.path.join(build, "compile.log")
if run(compile_command, compile_log) != 0:
    for line in tail(compile_log):
        print("  " + line)
    fail(f"{arguments.simulator} build failed (log: {compile_log})")
    finish()
built = time.time()

# SIMULATION
if os.path.exists(shift_log):
    os.remove(shift_log)
simulate_log = os.path.join(build, "simulate.log")
status = run(simulate_command, simulate_log)
finished = time.time()
print(f"{arguments.simulator}: build {built - started:.0f} s, {cycles} shift cycles in {finished - built:.0f} s")
lines = []
if os.path.isfile(shift_log):
    with open(shift_log) as handle:
        lines = handle.read().split("\n")
if status != 0 or "done" not in lines:
    for line in tail(simulate_log):
        print("  " + line)
    fail(f"simulation did not finish (log: {simulate_log})")
    finish()

samples = {"clk": {}, "hclk": {}}
for line in lines:
    fields = line.split()
    if len(fields) == 3 and fields[0] in samples:
        samples[fields[0]][int(fields[1])] = fields[2]

# CHECK
for index, chain in sorted(chains.items()):
    length = len(chain["flops"])
    parity = (length + chain["inverters"]) % 2
    seen = samples[chain["domain"]]
    if sorted(seen) != list(range(1, cycles + 1)):
        fail(f"chain {index}: the simulation logged {len(seen)} of {cycles} {chain['domain']} cycles")
        continue
    outputs = {cycle: value[chain_count - 1 - index] for cycle, value in seen.items()}
    summary = (f"chain {index:2d} {chain['domain']:4s} {length:5d} flops, {chain['buffers']} buffers, "
               f"{chain['inverters']} inverters, output {'inverted' if parity else 'not inverted'}")
    unknown = [cycle for cycle in range(length, cycles + 1) if outputs[cycle] not in "01"]
    if unknown:
        fail(f"{summary}: scan_out[{index}] is {outputs[unknown[0]]} in cycle {unknown[0]}")
        continue
    wrong = [cycle for cycle in range(length, cycles + 1) if outputs[cycle] != str(stimulus[index][cycle - length] ^ parity)]
    if wrong:
        found = best_lag(stimulus[index], outputs, cycles)
        if found:
            seen_as = f"it shifts as {found[0]} flops, {'inverted' if found[1] else 'not inverted'}"
        else:
            seen_as = "it is no delayed copy of scan_in"
        fail(f"{summary}: {len(wrong)} of {cycles - length + 1} bits wrong from cycle {wrong[0]}, {seen_as}")
        continue
    print(f"{summary}: {cycles - length + 1} bits as expected")

finish()
