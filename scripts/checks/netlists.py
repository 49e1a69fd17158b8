"""Reading of flat gate-level netlists and the DEF pins that some checks need"""

import re

MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)\s*\((.*?)\);(.*?)^\s*endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\..*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = {}
        self.ranges = {}
        for direction, high, low, names in DECLARATION.findall(body):
            width = abs(int(high) - int(low)) + 1 if high else 1
            for port in names.split(","):
                if high:
                    self.ranges[port.strip()] = (int(high), int(low))
                if direction != "wire":
                    self.ports[port.strip()] = (direction, width)
        self.assigns = ASSIGN.findall(body)
        self.instances = []
        for cell, name, pins in INSTANCE.findall(body):
            if cell in ("module", "assign", "wire", "input", "output"):
                continue
            connections = dict(CONNECTION.findall(pins.strip()))
            self.instances.append((cell, name.strip(), connections))


def read_modules(path):
    with open(path) as stream:
        text = stream.read()
    return {name: Module(name, body) for name, _, body in MODULE.findall(text)}, text


def verilog_name(def_name):
    """A DEF net name as a Verilog identifier, escaped where needed"""
    name = def_name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def def_pin_nets(path, prefix):
    """Nets of the DEF's pins whose names start with the prefix, by pin name"""
    nets = {}
    pattern = re.compile(r"^\s*-\s+(" + re.escape(prefix) + r"\S*)\s+\+\s+NET\s+(\S+)")
    with open(path) as stream:
        for line in stream:
            found = pattern.match(line)
            if found:
                nets[found.group(1).replace("\\", "")] = found.group(2)
    return nets


def add_outputs(text, module, port, nets):
    """Adds an output bus to a module, driven from the named nets, for a
    netlist that was written without it"""
    width = len(nets)
    header = re.compile(r"(^\s*module\s+" + re.escape(module) + r"\s*\()", re.M)
    if not header.search(text):
        raise ValueError(f"no module {module}")
    text = header.sub(lambda found: found.group(1) + port + ",\n    ", text, count=1)
    lines = [f" output [{width - 1}:0] {port};"]
    for bit in range(width):
        lines.append(f" assign {port}[{bit}] = {verilog_name(nets[f'{port}[{bit}]'])};")
    end = re.compile(r"(^\s*module\s+" + re.escape(module) + r"\s*\(.*?\);)", re.S | re.M)
    return end.sub(lambda found: found.group(1) + "\n" + "\n".join(lines), text, count=1)


def rtl_besides(rtl, netlists):
    """The RTL files that define none of the netlists' modules, in order"""
    defined = set()
    for path in netlists:
        with open(path) as stream:
            defined.update(re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", stream.read(), re.M))
    kept = []
    for path in rtl:
        with open(path) as stream:
            if not set(re.findall(r"^\s*module\s+(\w+)", stream.read(), re.M)) & defined:
                kept.append(path)
    return kept


def bits(expression, ranges):
    """The single-bit nets of a connection, most significant first"""
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        result = []
        for item in re.findall(r"\\\S+\s|[^,\s][^,]*", expression[1:-1]):
            result += bits(item, ranges)
        return result
    if expression.startswith("\\"):
        return [expression.split()[0]]
    constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", expression)
    if constant:
        return ["1'b" + bit for bit in constant.group(2).replace("_", "").rjust(int(constant.group(1)), "0")]
    single = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+)\]", expression)
    if single:
        return [f"{single.group(1)}[{single.group(2)}]"]
    part = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]", expression)
    if part:
        name, high, low = part.group(1), int(part.group(2)), int(part.group(3))
    elif expression in ranges:
        name, (high, low) = expression, ranges[expression]
    else:
        return [expression]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def port_bit(module, port, index):
    """Name of bit index of a module's bus port"""
    return f"{port}[{index}]" if port in module.ranges else port


def chain_lengths(modules, name, found=None):
    """Scan flops on each chain of a module, from scan_in[k] to scan_out[k],
    through buffers and through the chains of the blocks it instantiates"""
    found = {} if found is None else found
    if name in found:
        return found[name]
    module = modules[name]
    if "scan_in" not in module.ports:
        raise ValueError(f"{name} has no scan_in")
    chains = module.ports["scan_in"][1]
    if "scan_out" not in module.ports:
        raise ValueError(f"{name} has no scan_out")
    ends = {port_bit(module, "scan_out", k): k for k in range(chains)}

    loads = {}
    for cell, instance, connections in module.instances:
        if cell in modules and "scan_in" in connections:
            inner = chain_lengths(modules, cell, found)
            inputs = bits(connections["scan_in"], module.ranges)
            outputs = bits(connections.get("scan_out", ""), module.ranges)
            width = len(inputs)
            if len(outputs) != width or len(inner) != width:
                raise ValueError(f"{instance} has {width} scan inputs and {len(outputs)} outputs")
            for index in range(width):
                loads.setdefault(inputs[width - 1 - index], []).append(
                    (f"{instance}/scan_in[{index}]", outputs[width - 1 - index], inner[index]))
        elif re.match(r"(BUF|INV|HB)\w*_ASAP7_75t_", cell) and "A" in connections and "Y" in connections:
            loads.setdefault(bits(connections["A"], module.ranges)[0], []).append(
                (instance, bits(connections["Y"], module.ranges)[0], 0))
        elif "SI" in connections:
            output = connections.get("QN", connections.get("Q"))
            if output is None:
                raise ValueError(f"{instance} has no output")
            loads.setdefault(bits(connections["SI"], module.ranges)[0], []).append(
                (instance, bits(output, module.ranges)[0], 1))
    for target, source in module.assigns:
        for left, right in zip(bits(target, module.ranges), bits(source, module.ranges)):
            loads.setdefault(right, []).append((f"assign {left}", left, 0))

    def following(net):
        """Chain elements that a net reaches through buffers, inverters and
        assignments, and the scan output it reaches, if any"""
        reached = []
        frontier = [net]
        passed = set()
        while frontier:
            current = frontier.pop()
            if current in passed:
                continue
            passed.add(current)
            if current in ends:
                reached.append((None, current, 0))
            for load in loads.get(current, []):
                if load[2] == 0:
                    frontier.append(load[1])
                else:
                    reached.append(load)
        return reached

    lengths = []
    for k in range(chains):
        net = port_bit(module, "scan_in", k)
        length = 0
        seen = set()
        while True:
            if net in seen:
                raise ValueError(f"{name} chain {k} runs in a loop at {net}")
            seen.add(net)
            reached = following(net)
            if len(reached) != 1:
                raise ValueError(f"{name} chain {k} {'stops' if not reached else 'forks'} at net {net}")
            element, net, count = reached[0]
            if element is None:
                if ends[net] != k:
                    raise ValueError(f"{name} chain {k} ends at scan_out[{ends[net]}]")
                break
            length += count
        lengths.append(length)
    found[name] = lengths
    return lengths
