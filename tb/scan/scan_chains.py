#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_")
INVERTER = re.compile(r"^INVx\d+_ASAP7_75t_")
PORT_DECLARATION = re.compile(r"^(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", re.S)
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


class ChainError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text.replace(" ", "")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.alias = {}
        self.loads = {}
        self.outputs = None

    def output_bits(self):
        if self.outputs is None:
            self.outputs = {}
            for port, (direction, width) in self.ports.items():
                if direction == "output":
                    for bit in ([port] if width == 1 else [f"{port}[{index}]" for index in range(width)]):
                        self.outputs.setdefault(self.root(bit), []).append(bit)
        return self.outputs

    def root(self, net):
        path = []
        while net in self.alias and self.alias[net] != net:
            path.append(net)
            net = self.alias[net]
        for item in path:
            self.alias[item] = net
        return net

    def join(self, first, second):
        first = self.root(first)
        second = self.root(second)
        if first != second:
            self.alias[first] = second

    def bits(self, expression, width):
        expression = expression.strip()
        if expression.startswith("{"):
            items = [net_name(item) for item in split_concatenation(expression[1:-1])]
            return list(reversed(items))
        match = re.match(r"^(\\\S+|[^\[\s]+)\s*\[(\d+):(\d+)\]$", expression)
        if match:
            base = net_name(match.group(1))
            high, low = int(match.group(2)), int(match.group(3))
            step = 1 if high >= low else -1
            return [f"{base}[{index}]" for index in range(low, high + step, step)]
        name = net_name(expression)
        if width > 1:
            return [f"{name}[{index}]" for index in range(width)]
        return [name]


def split_concatenation(text):
    items = []
    depth = 0
    current = []
    for character in text:
        if character == "," and depth == 0:
            items.append("".join(current))
            current = []
            continue
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        current.append(character)
    if "".join(current).strip():
        items.append("".join(current))
    return items


def statements(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for chunk in re.split(r"\bendmodule\b", text):
        chunk = chunk.strip()
        if not chunk:
            continue
        header = re.search(r"\bmodule\s+(\\\S+|\w+)\s*(\(.*?\))?\s*;", chunk, re.S)
        if not header:
            raise ChainError(f"{path}: module header not parsed near {chunk[:60]!r}")
        yield net_name(header.group(1)), chunk[header.end():].split(";")


def read_netlists(paths):
    modules = {}
    for path in paths:
        for name, body in statements(path):
            module = Module(name)
            for statement in body:
                statement = statement.strip()
                if not statement:
                    continue
                match = PORT_DECLARATION.match(statement)
                if match:
                    width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
                    for port in match.group(5).split(","):
                        module.ports[net_name(port)] = (match.group(1), width)
                    continue
                if statement.startswith(("wire", "reg", "supply", "tri")):
                    continue
                if statement.startswith("assign"):
                    left, _, right = statement[len("assign"):].partition("=")
                    module.join(net_name(left), net_name(right))
                    continue
                match = INSTANCE.match(statement)
                if not match:
                    raise ChainError(f"{path}: statement in {name} not parsed: {statement[:80]!r}")
                pins = {pin: value for pin, value in PIN.findall(match.group(3))}
                module.instances[net_name(match.group(2))] = (match.group(1), pins)
            modules[name] = module
    return modules


def read_cell_ports(paths):
    directions = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for name, block in re.findall(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, re.S):
            directions.setdefault(name, {})
            for direction, _, port in re.findall(r"\b(input|output)\s+(wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", block):
                directions[name][port] = direction
    # the clock gate models come from a macro
    for path in paths:
        with open(path) as source:
            for cell in re.findall(r"`ASAP7_CLOCK_GATE\((\w+)\)", source.read()):
                directions[cell] = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}
    return directions


class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.inner = {}
        self.entries = {}
        for module in modules.values():
            for instance, (master, pins) in module.instances.items():
                if master in modules:
                    inner = modules[master]
                    for pin, expression in pins.items():
                        width = inner.ports.get(pin, ("input", 1))[1]
                        for index, bit in enumerate(module.bits(expression, width)):
                            name = pin if width == 1 else f"{pin}[{index}]"
                            direction = inner.ports.get(pin, ("input", 1))[0]
                            if direction == "input":
                                module.loads.setdefault(module.root(bit), []).append((instance, name))
                    continue
                if master not in cells:
                    raise ChainError(f"no model for cell {master} ({module.name}/{instance})")
                for pin, expression in pins.items():
                    if cells[master].get(pin) == "input" and not expression.startswith("{"):
                        module.loads.setdefault(module.root(net_name(expression)), []).append((instance, pin))

    def output_net(self, module, instance, pin):
        master, pins = module.instances[instance]
        if pin not in pins:
            raise ChainError(f"{module.name}/{instance} has no {pin} connection")
        return module.root(net_name(pins[pin]))

    # every scan input, buffer input or hierarchical port reached from a net through buffers and inverters
    def sinks(self, module, net, inverted, depth=0):
        found = []
        if depth > 64:
            raise ChainError(f"{module.name}: buffer path too deep at {net}")
        # functional ports and block pins on a chain net are ordinary loads
        for bit in module.output_bits().get(net, []):
            if bit.startswith("scan_out"):
                found.append(("port", bit, inverted))
        for instance, pin in module.loads.get(net, []):
            master = module.instances[instance][0]
            if master in self.modules:
                if pin.startswith("scan_in"):
                    found.append(("block", (instance, pin), inverted))
            elif SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, inverted))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                flip = inverted ^ bool(INVERTER.match(master))
                found.extend(self.sinks(module, self.output_net(module, instance, "Y"), flip, depth + 1))
        return found

    def chain(self, module_name, start):
        key = (module_name, start)
        if key in self.inner:
            return self.inner[key]
        module = self.modules[module_name]
        net = module.root(start)
        flops = []
        entries = []
        inversions = 0
        while True:
            found = self.sinks(module, net, False)
            if len(found) != 1:
                where = flops[-1][1] if flops else start
                if not found:
                    raise ChainError(f"{module_name}: chain from {start} ends after {len(flops)} flops at {where}")
                names = ", ".join(str(item[1]) for item in found[:4])
                raise ChainError(f"{module_name}: chain from {start} splits after {len(flops)} flops at {where}: {names}")
            kind, target, inverted = found[0]
            inversions += int(inverted)
            if kind == "port":
                result = (flops, inversions, target)
                self.inner[key] = result
                self.entries[key] = entries
                return result
            if kind == "flop":
                flops.append(("", target))
                inversions += 1
                net = self.output_net(module, target, "QN")
                continue
            instance, pin = target
            entries.append(target)
            master = module.instances[instance][0]
            inner_flops, inner_inversions, out_pin = self.chain(master, pin)
            flops.extend((f"{instance}/{prefix}" if prefix else instance, flop) for prefix, flop in inner_flops)
            inversions += inner_inversions
            _, pins = module.instances[instance]
            port, _, index = out_pin.partition("[")
            width = self.modules[master].ports[port][1]
            bits = module.bits(pins[port], width)
            net = module.root(bits[int(index.rstrip("]")) if index else 0])


def tie_scan_input(text, instance):
    position, end = instance_statement(text, instance)
    statement = text[position:end]
    tied = re.sub(r"\.SI\((.*?)\)", ".SI(1'b0)", statement, count=1)
    if tied == statement:
        raise ChainError(f"flop {instance} has no SI connection")
    return text[:position] + tied + text[end:]


def instance_statement(text, instance):
    if re.match(r"^\w+$", instance):
        pattern = r"\s" + re.escape(instance) + r"\s*\("
    else:
        pattern = r"\s\\" + re.escape(instance) + r"\s+\("
    match = re.search(pattern, text)
    if not match:
        raise ChainError(f"instance {instance} not found")
    return match.start(), text.find(";", match.start())


# the block's scan input bit tied low where the chain enters it
def tie_block_input(text, instance, pin, width):
    position, end = instance_statement(text, instance)
    statement = text[position:end]
    port, _, index = pin.partition("[")
    index = int(index.rstrip("]")) if index else 0
    match = re.search(r"\." + re.escape(port) + r"\s*\(", statement)
    if not match:
        raise ChainError(f"{instance} has no {port} connection")
    close = statement.find(")", match.end())
    expression = statement[match.end():close].strip()
    if expression.startswith("{"):
        items = [item.strip() for item in split_concatenation(expression[1:-1])]
    elif width == 1:
        items = [expression]
    else:
        items = list(reversed(Module("").bits(expression, width)))
        if not all(re.match(r"^[A-Za-z_]\w*\[\d+\]$", item) for item in items):
            raise ChainError(f"{instance}.{port} connection {expression!r} not split")
    if len(items) != width:
        raise ChainError(f"{instance}.{port} connects {len(items)} bits, not {width}")
    items[width - 1 - index] = "1'b0"
    statement = statement[:match.end()] + "{" + ", ".join(items) + "}" + statement[close:]
    return text[:position] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--include", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--fault-chain", type=int, nargs="+")
    parser.add_argument("--fault-netlist")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    try:
        modules = read_netlists(options.netlists)
        if options.top not in modules:
            raise ChainError(f"module {options.top} not in {' '.join(options.netlists)}")
        top = modules[options.top]
        if "scan_in" not in top.ports or "scan_out" not in top.ports:
            raise ChainError(f"{options.top} has no scan_in and scan_out ports")
        tracer = Tracer(modules, read_cell_ports(options.cells))
        count = top.ports["scan_in"][1]
    except (ChainError, OSError) as error:
        print(f"scan chains: FAIL {error}")
        return 1

    # every chain is traced, so that a fault reports each broken chain
    chains = []
    failures = 0
    for index in range(count):
        try:
            flops, inversions, end = tracer.chain(options.top, f"scan_in[{index}]")
            if end != f"scan_out[{index}]":
                raise ChainError(f"chain from scan_in[{index}] ends at {end}")
            chains.append((flops, inversions))
        except ChainError as error:
            print(f"scan chains: FAIL {error}")
            failures += 1
    if failures:
        return 1

    # chain table
    with open(options.report, "w") as report:
        report.write("| chain | flops | inverting stages |\n|---|---|---|\n")
        for index, (flops, inversions) in enumerate(chains):
            report.write(f"| {index} | {len(flops)} | {inversions} |\n")
        for index, (flops, _) in enumerate(chains):
            for position, (prefix, flop) in enumerate(flops):
                report.write(f"chain {index} stage {position + 1}: {prefix + '/' if prefix else ''}{flop}\n")
    for index, (flops, inversions) in enumerate(chains):
        print(f"chain {index}: {len(flops)} flops, {inversions} inverting stages")

    # instance under test and the chain table for the bench
    clocks = [port for port in top.ports if top.ports[port][0] == "input" and port.endswith("clk")]
    lines = [f"localparam int CHAINS = {count};",
             f"localparam int LONGEST = {max(len(flops) for flops, _ in chains)};",
             "int chain_length [CHAINS];",
             "bit chain_invert [CHAINS];",
             "initial begin"]
    for index, (flops, inversions) in enumerate(chains):
        lines.append(f"  chain_length[{index}] = {len(flops)};")
        lines.append(f"  chain_invert[{index}] = 1'b{inversions % 2};")
    lines.append("end")
    with open(options.include, "w") as include:
        include.write("\n".join(lines) + "\n")

    connections = []
    for port, (direction, width) in top.ports.items():
        if port in clocks:
            value = "shift_clock"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif port in ("scan_en", "scan_mode") or port.endswith("rst_n"):
            value = "1'b1"
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"  .{port} ({value})")
    lines = [f"{options.top} dut (", ",\n".join(connections), ");"]
    with open(options.instance, "w") as include:
        include.write("\n".join(lines) + "\n")

    # a copy with a scan input tied on each chain named, at the middle one of the level's own flops on
    # the chain, or at the block pin where the chain enters its first block if it has none
    if options.fault_chain:
        with open(options.netlists[0]) as source:
            text = source.read()
        for chain in options.fault_chain:
            flops = [flop for prefix, flop in chains[chain][0] if not prefix]
            entries = tracer.entries[(options.top, f"scan_in[{chain}]")]
            try:
                if flops:
                    flop = flops[len(flops) // 2]
                    text = tie_scan_input(text, flop)
                    print(f"fault: chain {chain}, SI of {flop} tied low in {options.fault_netlist}")
                elif entries:
                    instance, pin = entries[0]
                    port = pin.partition("[")[0]
                    width = modules[top.instances[instance][0]].ports[port][1]
                    text = tie_block_input(text, instance, pin, width)
                    print(f"fault: chain {chain}, {instance}/{pin} tied low in {options.fault_netlist}")
                else:
                    raise ChainError(f"chain {chain} has no flop or block pin of {options.top} to break")
            except ChainError as error:
                print(f"scan chains: FAIL {error}")
                return 1
        with open(options.fault_netlist, "w") as target:
            target.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
