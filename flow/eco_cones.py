import argparse
import glob
import gzip
import hashlib
import re
import sys

sys.setrecursionlimit(200000)

CLOCK_PINS = {"CLK", "clk", "C"}
COMMUTATIVE = {"$_AND_", "$_OR_", "$_XOR_", "$_XNOR_", "$_NAND_", "$_NOR_"}
SCAN_TWIN = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")


def is_sequential(kind):
    return bool(re.match(r"^(DFF|SDF|ICG|fakeregfile)", kind)) or ("DFF" in kind and kind.startswith("$_"))


# LIBERTY PIN DIRECTIONS
def read_directions(lib_dir):
    outputs = {}
    for path in sorted(glob.glob(lib_dir + "/*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(re.sub(r"\[\d+\]$", "", pin))
    return outputs


# NETLIST
class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}          # name: (kind, {pin: net})
        self.inputs = set()
        self.output_ports = set()
        self.alias = {}
        self.driver = {}         # net: (cell, pin)
        self.outputs = outputs
        self.parse(path)
        for name, (kind, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(kind, pin):
                    self.driver[self.resolve(net)] = (name, pin)

    def is_output(self, kind, pin):
        if kind.startswith("$_"):
            return pin in ("Y", "Q")
        return re.sub(r"\[\d+\]$", "", pin) in self.outputs.get(kind, ())

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def parse(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            word = statement.split(" ", 1)[0]
            if word in ("input", "output"):
                for name in self.declared(statement):
                    (self.inputs if word == "input" else self.output_ports).add(name)
            elif word in ("wire", "inout"):
                continue
            elif word == "assign":
                left, right = statement[len("assign "):].split(" = ")
                self.alias[self.net_name(left)] = self.net_name(right)
            else:
                match = re.match(r"(\S+) (\\\S+ |\S+ ?)\((.*)\)$", statement)
                if not match:
                    raise SystemExit(f"unparsed statement in {path}: {statement[:120]}")
                kind, name, pins = self.plain(match.group(1)), match.group(2).strip(), match.group(3)
                connections = {}
                for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins):
                    if net:
                        connections[pin] = self.net_name(net)
                self.cells[self.plain(name)] = (kind, connections)

    @staticmethod
    def plain(name):
        return name[1:] if name.startswith("\\") else name

    def net_name(self, text):
        text = text.strip()
        if re.fullmatch(r"\d+'[hb][01x]+", text):
            base = 2 if "'b" in text else 16
            return "const:" + str(int(text.split("'")[1][1:].replace("x", "0"), base))
        return self.plain(text)

    def declared(self, statement):
        match = re.match(r"(?:input|output) (?:wire )?(\[(\d+):(\d+)\] )?(.+)$", statement)
        names = [self.plain(item.strip()) for item in match.group(4).split(",")]
        if not match.group(1):
            return names
        high, low = int(match.group(2)), int(match.group(3))
        return [f"{name}[{bit}]" for name in names for bit in range(min(high, low), max(high, low) + 1)]

    def registers(self):
        return {name for name, (kind, _) in self.cells.items() if is_sequential(kind)}

    # CONE STRUCTURE
    # A leaf register is named through `names`, so that a register that
    # synthesis named differently in the two netlists counts as the same.
    def signature(self, net, memo, names):
        net = self.resolve(net)
        if net in memo:
            return memo[net]
        if net.startswith("const:"):
            result = net
        elif net in self.inputs:
            result = "port:" + net
        elif net not in self.driver:
            result = "undriven"
        else:
            cell, pin = self.driver[net]
            kind, pins = self.cells[cell]
            if is_sequential(kind):
                result = f"reg:{names.get(cell, 'new:' + cell)}/{pin}"
            else:
                memo[net] = "loop"
                parts = [f"{p}={self.signature(n, memo, names)}" for p, n in sorted(pins.items())
                         if not self.is_output(kind, p)]
                if kind in COMMUTATIVE:
                    parts = sorted(part.split("=", 1)[1] for part in parts)
                text = f"{kind}.{pin}(" + ",".join(parts) + ")"
                result = "gate:" + hashlib.sha1(text.encode()).hexdigest()
        memo[net] = result
        return result

    def endpoint_signatures(self, names):
        memo = {}
        result = {}
        for name, (kind, pins) in self.cells.items():
            if not is_sequential(kind):
                continue
            if kind.startswith("$_") or kind.startswith("DFF"):
                parts = [f"{p}={self.signature(n, memo, names)}" for p, n in sorted(pins.items())
                         if not self.is_output(kind, p)]
                result[names.get(name, "new:" + name)] = kind[:9] + "(" + ",".join(parts) + ")"
            else:
                for pin, net in pins.items():
                    if not self.is_output(kind, pin):
                        result[f"{name}/{pin}"] = self.signature(net, memo, names)
        for port in self.output_ports:
            result["port:" + port] = self.signature(port, memo, names)
        return result

    def through_buffers(self, net):
        net = self.resolve(net)
        while net in self.driver and self.cells[self.driver[net][0]][0].startswith("BUF"):
            net = self.resolve(self.cells[self.driver[net][0]][1]["A"])
        return net

    def cone(self, net, cells):
        net = self.through_buffers(net)
        if net.startswith("const:") or net in self.inputs or net not in self.driver:
            return
        cell, _ = self.driver[net]
        if is_sequential(self.cells[cell][0]) or cell in cells:
            return
        cells.add(cell)
        kind, pins = self.cells[cell]
        for pin, input_net in pins.items():
            if not self.is_output(kind, pin):
                self.cone(input_net, cells)


def database_name(name):
    # The database keeps the brackets of a flattened name escaped.
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_list(items):
    return "\n".join("  {" + " ".join("{" + str(part) + "}" for part in item) + "}" for item in items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen-generic", required=True)
    parser.add_argument("--patched-generic", required=True)
    parser.add_argument("--patched", required=True, help="the patched RTL's mapped netlist")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lib_dir)
    old = Netlist(args.frozen_generic, outputs)
    new = Netlist(args.patched_generic, outputs)
    mapped = Netlist(args.patched, outputs)

    # REGISTER PAIRS
    # Registers pair by name first. A patched register whose cone matches no
    # register of that name pairs with a frozen register of the same cone,
    # and the pairs are searched again until none changes.
    identity = {name: name for name in old.registers()}
    old_signatures = old.endpoint_signatures(identity)
    names = {name: name for name in new.registers() if name in identity}
    for _ in range(8):
        new_signatures = new.endpoint_signatures(names)
        paired = dict(names)
        by_cone = {}
        for name in old.registers():
            by_cone.setdefault(old_signatures.get(name), []).append(name)
        taken = {paired[name] for name in paired}
        for name in sorted(new.registers()):
            partner = paired.get(name)
            mine = new_signatures.get(partner if partner else "new:" + name)
            if partner and old_signatures.get(partner) == mine:
                continue
            candidates = [other for other in by_cone.get(mine, [])
                          if other not in taken or new_signatures.get(other) != old_signatures.get(other)]
            if len(candidates) == 1 and candidates[0] != partner:
                other = candidates[0]
                for holder in [n for n, o in paired.items() if o == other]:
                    del paired[holder]
                if partner:
                    del paired[name]
                paired[name] = other
                taken = set(paired.values())
        if paired == names:
            break
        names = paired
    new_signatures = new.endpoint_signatures(names)

    # CHANGED ENDPOINTS
    changed = sorted(point for point, signature in new_signatures.items()
                     if old_signatures.get(point) != signature)
    removed = sorted(set(old.registers()) - set(names.values()))
    renamed = sorted((name, other) for name, other in names.items() if name != other)
    for name, other in renamed:
        print(f"paired {name} with frozen {other}")
    for point in changed:
        print(f"changed {point}")
    for name in removed:
        print(f"removed register {name}")
    if not changed and not removed:
        raise SystemExit("the netlists have the same function at every endpoint: nothing to patch")

    # DATABASE NAMES
    # Registers take the patched netlist's names, so that sign-off pairs
    # them with files.synth by name. A frozen register that synthesis now
    # names differently is renamed in the database.
    renames = [(database_name(other), database_name(name)) for name, other in renamed]
    new_registers = []
    for point in changed:
        if point.startswith("new:"):
            name = point[4:]
            kind = mapped.cells[name][0]
            twin = SCAN_TWIN.match(kind)
            if not twin:
                raise SystemExit(f"new register {name} is a {kind}, which has no scan twin")
            new_registers.append((database_name(name), f"SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}"))

    # MAPPED ENDPOINTS
    patched_name = {other: name for name, other in names.items()}
    targets = []
    for point in changed:
        if point.startswith("port:"):
            targets.append(("port", point[5:], point[5:]))
        elif point.startswith("new:"):
            targets.append((database_name(point[4:]), "D", point[4:] + "/D"))
        elif "/" in point:
            targets.append((database_name(point.rpartition("/")[0]), point.rpartition("/")[2], point))
        else:
            targets.append((database_name(patched_name[point]), "D", patched_name[point] + "/D"))

    # CELLS AND NETS TO COPY
    cone_cells = set()
    for _, _, reference in targets:
        net = reference if "/" not in reference else mapped.cells[reference.rpartition("/")[0]][1].get(
            reference.rpartition("/")[2], "")
        mapped.cone(net, cone_cells)
    net_names = {}
    cell_names = {cell: f"eco_cell_{index}" for index, cell in enumerate(sorted(cone_cells))}

    def source(net):
        net = mapped.through_buffers(net)
        if net.startswith("const:"):
            return ("const", net[6:])
        if net in mapped.inputs:
            return ("port", net)
        cell, pin = mapped.driver[net]
        if cell in cone_cells:
            return ("net", net_names.setdefault(net, f"eco_net_{len(net_names)}"))
        return ("pin", f"{database_name(cell)}/{pin}")

    cells = []
    connections = []
    for cell in sorted(cone_cells):
        kind, pins = mapped.cells[cell]
        cells.append((cell_names[cell], kind, cell))
        for pin, net in sorted(pins.items()):
            if mapped.is_output(kind, pin):
                connections.append((cell_names[cell], pin, "net", net_names.setdefault(
                    mapped.resolve(net), f"eco_net_{len(net_names)}")))
                continue
            else:
                connections.append((cell_names[cell], pin, *source(net)))
    for inst, pin, reference in targets:
        if inst == "port":
            connections.append(("port", pin, *source(reference)))
        else:
            cell, _, cell_pin = reference.rpartition("/")
            connections.append((inst, pin, *source(mapped.cells[cell][1][cell_pin])))

    # CLOCKS OF NEW REGISTERS
    clocks = []
    frozen_names = set(names)
    for name, _ in new_registers:
        clock = mapped.resolve(mapped.cells[name][1]["CLK"])
        peers = [other for other, (kind, pins) in mapped.cells.items()
                 if other in frozen_names and is_sequential(kind) and mapped.resolve(pins.get("CLK", "")) == clock]
        if not peers:
            raise SystemExit(f"no frozen register shares the clock of {name}")
        module = name.rpartition(".")[0] + "."
        peers.sort(key=lambda other: (not other.startswith(module), other))
        clocks.append((database_name(name), *[database_name(peer) for peer in peers[:50]]))

    with open(args.out, "w") as handle:
        handle.write(f"# Written by flow/eco_cones.py from {args.patched}.\n")
        handle.write("set eco_renames {\n" + tcl_list(renames) + "\n}\n")
        handle.write("set eco_registers {\n" + tcl_list(new_registers) + "\n}\n")
        handle.write("set eco_clock_peers {\n" + tcl_list(clocks) + "\n}\n")
        handle.write("set eco_cells {\n" + tcl_list(cells) + "\n}\n")
        handle.write("set eco_connections {\n" + tcl_list(connections) + "\n}\n")
        handle.write("set eco_removed_registers {" + " ".join("{" + r + "}" for r in removed) + "}\n")
    print(f"{len(changed)} changed endpoints, {len(new_registers)} new registers, "
          f"{len(removed)} removed registers, {len(cells)} cells copied")


if __name__ == "__main__":
    sys.exit(main())
