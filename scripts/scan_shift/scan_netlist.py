# ----------------------------------------------------------------
# scan_netlist.py
# Flat netlist reader and scan chain tracer
# ----------------------------------------------------------------

import os
import re
import sys

# The list reader stands one folder up
sys.path.insert(1, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

import used_spares  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^DFF\w*_ASAP7_75t_(R|L|SL)$")
LATCH = re.compile(r"^D[HL]Lx\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\d+\w*|HB\dxp\d+)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INVx\d+\w*_ASAP7_75t_(R|L|SL)$")

SPARE_KINDS = {"flop": "SDFH", "inv": "INV", "buf": "BUF", "nand2": "NAND2", "nor2": "NOR2",
               "and2": "AND2", "or2": "OR2", "aoi22": "AOI22", "oai22": "OAI22", "xor2": "XOR2",
               "xnor2": "XNOR2", "tielo": "TIELO", "tiehi": "TIEHI"}
SPARE_NAME = re.compile(r"^spare_(\d{3})_([a-z0-9]+)_\d+$")

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<string>"[^"]*")
  | (?P<mark>\S)
""", re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Netlist:
    """One flat module: ports, instances, pin loads and assign aliases."""

    def __init__(self, top):
        self.top = top
        self.ports = {}
        self.instances = []
        self.loads = {}
        self.alias = {}
        self.modules = []
        self.skipped = []

    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(net, net) != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def bits(self, port):
        direction, msb, lsb = self.ports[port]
        if msb is None:
            return [port]
        step = 1 if lsb >= msb else -1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


# ================================================================
# Reading
# ================================================================

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value


def read_netlist(path, top=None):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")

    stream = list(tokens(text))
    modules = []
    position = 0
    while position < len(stream):
        kind, value = stream[position]
        if kind == "name" and value == "module":
            end = position
            while end < len(stream) and stream[end] != ("name", "endmodule"):
                end += 1
            if end == len(stream):
                raise NetlistError(f"{path}: module without endmodule")
            modules.append(stream[position + 1:end])
            position = end + 1
        else:
            position += 1

    if not modules:
        raise NetlistError(f"{path}: no module found")
    names = [body[0][1] for body in modules]
    if top is None:
        top = names[-1]
    if top not in names:
        raise NetlistError(f"{path}: no module {top} (found {', '.join(names[:5])})")

    netlist = Netlist(top)
    netlist.modules = names
    read_module(netlist, modules[names.index(top)], path)
    for instance in netlist.instances:
        if instance.master in names:
            raise NetlistError(f"{path}: {top} instantiates module {instance.master} of the same "
                               "file, and only flat netlists are read")
    return netlist


def statements(body):
    statement = []
    depth = 0
    for token in body:
        if token[0] == "mark":
            if token[1] in "({[":
                depth += 1
            elif token[1] in ")}]":
                depth -= 1
            elif token[1] == ";" and depth == 0:
                yield statement
                statement = []
                continue
        statement.append(token)
    if statement:
        yield statement


def read_module(netlist, body, path):
    # header up to the first semicolon
    first = True
    for statement in statements(body):
        if first:
            first = False
            continue
        if not statement:
            continue
        kind, word = statement[0]
        if kind == "name" and word in DECLARATIONS:
            read_declaration(netlist, statement)
        elif kind == "name" and word == "assign":
            read_assign(netlist, statement[1:])
        elif kind in ("name", "escaped"):
            read_instance(netlist, statement, path)
        else:
            netlist.skipped.append(" ".join(value for _, value in statement[:8]))


def read_declaration(netlist, statement):
    direction = statement[0][1]
    msb = lsb = None
    position = 1
    while position < len(statement) and statement[position][1] in ("wire", "reg", "signed", "logic"):
        position += 1
    if position < len(statement) and statement[position][1] == "[":
        close = [value for _, value in statement[position:]].index("]") + position
        numbers = [value for kind, value in statement[position:close] if kind == "number"]
        if len(numbers) == 2:
            msb, lsb = int(numbers[0]), int(numbers[1])
        position = close + 1
    if direction not in ("input", "output", "inout"):
        return
    for kind, value in statement[position:]:
        if kind in ("name", "escaped"):
            netlist.ports[value] = (direction, msb, lsb)


def net_reference(items):
    """Name of one bit from a token list such as a, a[3] or 1'b0."""
    if not items:
        return None
    if len(items) == 1 and items[0][0] in ("name", "escaped"):
        return items[0][1]
    if len(items) == 1 and items[0][0] == "number":
        return "const:" + items[0][1]
    if (len(items) == 4 and items[0][0] in ("name", "escaped") and items[1][1] == "["
            and items[2][0] == "number" and items[3][1] == "]"):
        return f"{items[0][1]}[{int(items[2][1])}]"
    return None


def read_assign(netlist, items):
    parts = []
    depth = 0
    current = []
    for token in items:
        if token[0] == "mark" and token[1] in "({[":
            depth += 1
        elif token[0] == "mark" and token[1] in ")}]":
            depth -= 1
        if token == ("mark", ",") and depth == 0:
            parts.append(current)
            current = []
        else:
            current.append(token)
    parts.append(current)
    for part in parts:
        values = [value for _, value in part]
        if "=" not in values:
            continue
        split = values.index("=")
        left = net_reference(part[:split])
        right = net_reference(part[split + 1:])
        if left is None or right is None:
            netlist.skipped.append("assign " + " ".join(values))
            continue
        netlist.join(left, right)


def read_instance(netlist, statement, path):
    master = statement[0][1]
    position = 1
    if position < len(statement) and statement[position][1] == "#":
        depth = 0
        position += 1
        while position < len(statement):
            if statement[position][1] == "(":
                depth += 1
            elif statement[position][1] == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    break
            position += 1
    if position >= len(statement) or statement[position][0] not in ("name", "escaped"):
        netlist.skipped.append(" ".join(value for _, value in statement[:8]))
        return
    name = statement[position][1]
    position += 1
    if position < len(statement) and statement[position][1] == "[":
        close = [value for _, value in statement[position:]].index("]") + position
        name += "".join(value for _, value in statement[position:close + 1])
        position = close + 1
    connections = statement[position + 1:-1]
    pins = {}
    index = 0
    while index < len(connections):
        kind, value = connections[index]
        if value == ".":
            pin = connections[index + 1][1]
            depth = 0
            start = index + 3
            end = start
            while end < len(connections):
                mark = connections[end][1]
                if mark == "(":
                    depth += 1
                elif mark == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            net = net_reference(connections[start:end])
            if net is None and end > start:
                net = "expr:" + " ".join(v for _, v in connections[start:end])
            pins[pin] = net
            index = end + 1
        elif value == ",":
            index += 1
        else:
            raise NetlistError(f"{path}: instance {name} of {master} is connected by position")
    instance = Instance(master, name, pins)
    netlist.instances.append(instance)
    for pin, net in pins.items():
        if net is not None:
            netlist.loads.setdefault(net, []).append((instance, pin))


# ================================================================
# Chains
# ================================================================

def finish_aliases(netlist):
    """Move loads onto the root of each alias group."""
    merged = {}
    for net, loads in netlist.loads.items():
        merged.setdefault(netlist.find(net), []).extend(loads)
    netlist.loads = merged


def scan_endpoints(netlist, net, inverted, outputs, depth=0):
    """Scan inputs reached from a net through buffers and inverters."""
    if depth > 64:
        return []
    found = []
    root = netlist.find(net)
    if root in outputs:
        found.append(("port", outputs[root], inverted))
    for instance, pin in netlist.loads.get(root, []):
        master = instance.master
        if SCAN_FLOP.match(master) and pin == "SI":
            found.append(("flop", instance, inverted))
        elif LATCH.match(master) and pin == "D":
            found.append(("latch", instance, inverted))
        elif BUFFER.match(master) and pin == "A" and instance.pins.get("Y"):
            found += scan_endpoints(netlist, instance.pins["Y"], inverted, outputs, depth + 1)
        elif INVERTER.match(master) and pin == "A" and instance.pins.get("Y"):
            found += scan_endpoints(netlist, instance.pins["Y"], not inverted, outputs, depth + 1)
    return found


def trace_chains(netlist, chains, scan_in="scan_in", scan_out="scan_out"):
    """Follow each chain from scan_in[i]; gives flops, latches, inversion and faults."""
    finish_aliases(netlist)
    for port in (scan_in, scan_out):
        if port not in netlist.ports:
            raise NetlistError(f"module {netlist.top} has no port {port}")
    outputs = {netlist.find(bit): bit for bit in netlist.bits(scan_out)}
    inputs = netlist.bits(scan_in)
    if len(inputs) < chains or len(outputs) < chains:
        raise NetlistError(f"{scan_in} and {scan_out} have {len(inputs)} and {len(outputs)} bits, "
                           f"fewer than {chains} chains")

    seen = set()
    results = []
    for chain in range(chains):
        start = f"{scan_in}[{chain}]" if netlist.ports[scan_in][1] is not None else scan_in
        result = {"chain": chain, "flops": [], "latches": [], "inverted": False,
                  "end": None, "fault": None}
        net = start
        inverted = False
        while True:
            found = scan_endpoints(netlist, net, inverted, outputs)
            if not found:
                result["fault"] = f"net {net} reaches no scan input and no {scan_out} bit"
                break
            if len(found) > 1:
                names = ", ".join(item[1] if item[0] == "port" else item[1].name for item in found[:4])
                result["fault"] = f"net {net} forks to {len(found)} scan inputs ({names})"
                break
            kind, target, inverted = found[0]
            if kind == "port":
                result["end"] = target
                break
            if target.name in seen:
                result["fault"] = f"{target.name} is reached twice"
                break
            seen.add(target.name)
            if kind == "flop":
                result["flops"].append(target.name)
                net = target.pins.get("QN")
                inverted = not inverted
            else:
                result["latches"].append(target.name)
                net = target.pins.get("Q")
            if net is None:
                result["fault"] = f"{target.name} has no output connected"
                break
        result["inverted"] = inverted
        expected_end = f"{scan_out}[{chain}]"
        if result["fault"] is None and result["end"] != expected_end:
            result["fault"] = f"chain ends on {result['end']}, not {expected_end}"
        results.append(result)

    unchained = [i.name for i in netlist.instances if SCAN_FLOP.match(i.master) and i.name not in seen]
    plain = [i.name for i in netlist.instances if PLAIN_FLOP.match(i.master)]
    return results, unchained, plain


# ================================================================
# Spare cells
# ================================================================

def spare_cells(netlist, used=None):
    """Spare cells by kind, the spare flops held on tie-low nets, faults and used spares by kind.

    With a list of used spares (name: kind, cluster, role), a listed spare
    counts apart and every other one must have its inputs on tie nets
    and its outputs driving nothing.
    """
    tie_low = {netlist.find(instance.pins["L"]) for instance in netlist.instances
               if instance.master.startswith("TIELO") and instance.pins.get("L")}
    kinds = {}
    clusters = set()
    flops = set()
    faults = []
    used_kinds = {}
    if used is not None:
        finish_aliases(netlist)
        tie_nets = {netlist.find(instance.pins[pin]) for instance in netlist.instances
                    for pin in ("L", "H") if instance.master.startswith("TIE") and instance.pins.get(pin)}
        ports = {netlist.find(bit): bit for port in netlist.ports for bit in netlist.bits(port)}
    for instance in netlist.instances:
        if not instance.name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(instance.name)
        function = SPARE_KINDS.get(match.group(2)) if match else None
        if function is None or not instance.master.startswith(function + "x"):
            faults.append(f"{instance.name} ({instance.master}) is a spare of no known kind")
            continue
        kind = match.group(2)
        if used is not None and instance.name in used:
            used_kinds[kind] = used_kinds.get(kind, 0) + 1
            continue
        kinds[kind] = kinds.get(kind, 0) + 1
        clusters.add(match.group(1))
        if used is not None:
            live = used_spares.live_pins(
                kind, instance.pins.get, lambda net: netlist.find(net) in tie_nets,
                lambda pin, net, spare=instance: other_connections(netlist, ports, spare, pin, net))
            if live:
                faults.append(f"spare {instance.name} has {', '.join(live)}, and is not listed as used")
        if kind != "flop":
            continue
        loose = [f"{pin} on {instance.pins.get(pin) or 'no net'}" for pin in ("D", "SI", "SE")
                 if instance.pins.get(pin) is None or netlist.find(instance.pins[pin]) not in tie_low]
        if loose:
            faults.append(f"spare flop {instance.name} has {', '.join(loose)}, not a tie-low net")
        else:
            flops.add(instance.name)
    return kinds, len(clusters), flops, faults, used_kinds


def other_connections(netlist, ports, instance, pin, net):
    """Instances and ports on a net, but for one pin."""
    root = netlist.find(net)
    others = [load.name for load, load_pin in netlist.loads.get(root, []) if (load, load_pin) != (instance, pin)]
    if root in ports:
        others.append(f"port {ports[root]}")
    return others


def scan_enable_nets(netlist, port="scan_en"):
    """Nets of the scan enable, from its port through buffers."""
    if port not in netlist.ports:
        raise NetlistError(f"module {netlist.top} has no port {port}")
    found = set()
    pending = [netlist.find(port)]
    while pending:
        net = pending.pop()
        if net in found:
            continue
        found.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if BUFFER.match(instance.master) and pin == "A" and instance.pins.get("Y"):
                pending.append(netlist.find(instance.pins["Y"]))
    return found
