#!/usr/bin/env python3
import argparse
import mmap
import re
import sys
from pathlib import Path

TOP = "kaunas_rcb"
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
CLOCKS = ("clk", "hclk")
LAYERS = [f"M{level}" for level in range(1, 10)]
PHYSICAL_ONLY = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s", re.M)


def netlist_ports(text):
    module = re.search(rf"^module {TOP}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        return None
    ports = []
    declarations = re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                              module.group(1), re.M)
    for msb, lsb, names in declarations:
        for name in (part.strip() for part in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports += [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                ports.append(name)
    return ports


def check_netlist(text):
    ports = netlist_ports(text)
    if ports is None:
        return [f"no module {TOP}"]
    errors = []
    if not ports:
        errors.append(f"module {TOP} declares no ports")
    for port in CLOCKS + ("scan_en",):
        if port not in ports:
            errors.append(f"no port {port}")
    cell = PHYSICAL_ONLY.search(text)
    if cell:
        errors.append(f"physical-only cell {cell.group(1)} left in the netlist")
    return errors


def check_lef(text, ports):
    macro = re.search(rf"^MACRO {TOP}\s*$(.*?)^END {TOP}\s*$", text, re.S | re.M)
    if not macro:
        return [f"no MACRO {TOP} closed by END {TOP}"]
    body = macro.group(1)
    errors = []
    if not re.search(r"^\s*SIZE [\d.]+ BY [\d.]+ ;", body, re.M):
        errors.append("no SIZE")
    pins = set(re.findall(r"^\s*PIN (\S+)", body, re.M))
    missing = [port for port in ports if port not in pins]
    if missing:
        errors.append(f"{len(missing)} ports without a PIN, first {missing[0]}")
    for use in ("POWER", "GROUND"):
        if not re.search(rf"^\s*USE {use} ;", body, re.M):
            errors.append(f"no supply pin with USE {use}")
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if not obstruction:
        errors.append("no OBS")
    else:
        layers = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1)))
        absent = [layer for layer in LAYERS if layer not in layers]
        if absent:
            errors.append(f"no obstruction on {', '.join(absent)}")
    return errors


def group(text, start):
    depth = 1
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    return text[start:]


def check_liberty(text, corner, ports):
    errors = []
    if not re.search(rf"^library\s*\(\s*\"?{TOP}_{corner}\"?\s*\)", text, re.M):
        errors.append(f"no library {TOP}_{corner}")
    if not re.search(rf"^\s*cell\s*\(\s*\"?{TOP}\"?\s*\)", text, re.M):
        errors.append(f"no cell({TOP})")
    if text.count("{") != text.count("}"):
        errors.append("unbalanced braces")
    pins = set(re.findall(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M))
    missing = [port for port in ports if port not in pins]
    if missing:
        errors.append(f"{len(missing)} ports without a pin, first {missing[0]}")
    for clock in CLOCKS:
        pin = re.search(rf"^\s*pin\s*\(\s*\"?{re.escape(clock)}\"?\s*\)\s*\{{", text, re.M)
        if not pin or not re.search(r"^\s*clock\s*:\s*true\s*;", group(text, pin.end()), re.M):
            errors.append(f"no clock pin {clock}")
        if not re.search(rf"related_pin\s*:\s*\"?{clock}\"?\s*;", text):
            errors.append(f"no arc related to {clock}")
    return errors


def check_sdc(text):
    errors = []
    for clock in CLOCKS:
        if not re.search(rf"^create_clock\b.*\[get_ports \{{?{clock}\}}?\]", text, re.M):
            errors.append(f"no create_clock on port {clock}")
    return errors


def check_spef(path):
    with path.open("rb") as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
        errors = []
        if data[:5] != b"*SPEF":
            errors.append("no *SPEF header")
        if not re.search(rb'^\*DESIGN "?' + TOP.encode() + rb'"?\s*$', data[:4096], re.M):
            errors.append(f"no *DESIGN {TOP}")
        if data.find(b"\n*D_NET ") < 0:
            errors.append("no *D_NET")
    return errors


def check_gds(path):
    with path.open("rb") as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
        errors = []
        # HEADER record: length 6, type 0x00, two-byte integer
        if data[:4] != b"\x00\x06\x00\x02":
            errors.append("no GDSII HEADER record")
        # ENDLIB record, before any padding of zeros
        end = len(data)
        while end > 0 and data[end - 1] == 0:
            end -= 1
        if data[end - 3:end] != b"\x00\x04\x04":
            errors.append("no ENDLIB record at the end")
        name = TOP.encode()
        name += b"\x00" * (len(name) % 2)
        record = (4 + len(name)).to_bytes(2, "big") + b"\x06\x06" + name
        if data.find(record) < 0:
            errors.append(f"no structure {TOP}")
    return errors


def main():
    parser = argparse.ArgumentParser()
    project = Path(__file__).resolve().parent.parent
    parser.add_argument("views", type=Path, nargs="?", default=project / "build" / "views")
    parser.add_argument("--pins", type=Path, default=project / "flow" / f"{TOP}.pins")
    arguments = parser.parse_args()
    views = arguments.views

    expected = [f"{TOP}.v", f"{TOP}.lef", f"{TOP}.spef", f"{TOP}.gds", f"{TOP}.pins",
                f"{TOP}_flow.sdc"]
    expected += [f"{TOP}_{corner}.lib" for corner in CORNERS]
    expected += [f"{TOP}_{mode}.sdc" for mode in MODES]

    failures = {}
    for name in expected:
        path = views / name
        if not path.is_file():
            failures[name] = ["missing"]
        elif path.stat().st_size == 0:
            failures[name] = ["empty"]

    ports = []
    if f"{TOP}.v" not in failures:
        text = (views / f"{TOP}.v").read_text()
        ports = netlist_ports(text) or []
        failures[f"{TOP}.v"] = check_netlist(text)

    for name in expected:
        if failures.get(name):
            continue
        path = views / name
        if name.endswith(".lef"):
            failures[name] = check_lef(path.read_text(), ports)
        elif name.endswith(".lib"):
            corner = name[len(TOP) + 1:-len(".lib")]
            failures[name] = check_liberty(path.read_text(), corner, ports)
        elif name.endswith(".sdc"):
            failures[name] = check_sdc(path.read_text())
        elif name.endswith(".spef"):
            failures[name] = check_spef(path)
        elif name.endswith(".gds"):
            failures[name] = check_gds(path)
        elif name.endswith(".pins"):
            same = path.read_bytes() == arguments.pins.read_bytes()
            failures[name] = [] if same else [f"differs from {arguments.pins}"]

    failed = 0
    for name in expected:
        errors = failures.get(name, [])
        if errors:
            failed += 1
        for error in errors:
            print(f"FAIL {views / name}: {error}")
    if not ports:
        print(f"FAIL {views / f'{TOP}.v'}: no ports to check the LEF and Liberty against")
        failed = max(failed, 1)
    print(f"views: {len(expected) - failed} passed, {failed} failed")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
