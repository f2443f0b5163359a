#!/usr/bin/env python3
# ----------------------------------------------------------------
# eco_patch.py
# Functional patch from a new netlist onto the placed one
# ----------------------------------------------------------------

"""Compare the netlist synthesized from the patched RTL with the placed
netlist, register by register, and write the cells and connections that
make the placed netlist compute the new functions.

Every net of both netlists gets a signature from bit-parallel random
simulation, in which registers, SRAM outputs and input ports of the same
name carry the same random values. An endpoint (register data input, clock
gate enable, SRAM input, output port) whose signature differs, or that is
new, is rebuilt from the new netlist's cone. The cone is copied gate by gate
until it reaches a register, port or SRAM output, or a net whose signature
some placed net already has, which is then reused. The result is checked
afterwards by formal equivalence of the final netlist; the signatures only
choose the cells.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

# ================================================================
# Liberty
# ================================================================


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.buffer = False


def compile_function(text, mask_name="MASK"):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()&|']|[01]", text)
    out = []
    for token in tokens:
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token in "()":
            out.append(token)
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append(mask_name)
        elif token == "'":
            raise ValueError("postfix negation in function %r" % text)
        else:
            out.append("v[%r]" % token)
    return " ".join(out)


def verilog_function(text, nets):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()&|]|[01]", text)
    out = []
    for token in tokens:
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token in "()^":
            out.append(token)
        elif token in "01":
            out.append("1'b" + token)
        else:
            out.append(nets.get(token, "1'b0"))
    return " ".join(out)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            direction = None
            depth = 0
            pin_depth = None
            for line in handle:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", stripped)
                if match and depth == 1:
                    cell = Cell(match.group(1))
                    cells[cell.name] = cell
                elif cell is not None:
                    match = re.match(r"pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)", stripped)
                    if match and pin is None:
                        pin = match.group(1)
                        direction = None
                        pin_depth = depth
                    elif re.match(r"(ff|latch|statetable)\s*\(", stripped) or \
                            "clock_gating_integrated_cell" in stripped:
                        cell.sequential = True
                    elif pin is not None:
                        match = re.match(r"direction\s*:\s*(\w+)", stripped)
                        if match:
                            direction = match.group(1)
                            if direction == "input":
                                cell.inputs.append(pin)
                        match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                        if match and direction == "output":
                            cell.outputs[pin] = match.group(1)
                        elif match:
                            cell.outputs[pin] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    if direction == "output" and pin not in cell.outputs:
                        cell.outputs[pin] = None
                    pin = None
                if cell is not None and depth <= 1:
                    cell = None
    for cell in cells.values():
        cell.code = {}
        for pin, function in cell.outputs.items():
            if function is None:
                cell.sequential = True
                continue
            cell.code[pin] = compile(compile_function(function), cell.name + "/" + pin, "eval")
        if not cell.sequential and len(cell.code) == 1 and len(cell.inputs) == 1:
            function = list(cell.outputs.values())[0].replace(" ", "")
            cell.buffer = function in ("A", "(A)")
    return cells


# ================================================================
# Netlist
# ================================================================

MACRO_BUSES = {
    "rd_out": ("output", 64),
    "wd_in": ("input", 64),
    "w_mask_in": ("input", 64),
    "addr_in": ("input", 8),
    "we_in": ("input", 1),
    "ce_in": ("input", 1),
    "clk": ("input", 1),
}


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Netlist:
    def __init__(self, path, cells, macro):
        self.insts = {}          # name -> (master, {pin: net})
        self.inputs = []
        self.outputs = []
        self.driver = {}         # net -> (inst, pin) or ("PORT", name)
        self.loads = defaultdict(list)
        self.macro = macro
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        module = text[text.index("module"):text.rindex("endmodule")]
        statements = self.split(module)
        for statement in statements[1:]:
            self.statement(statement, cells)
        for port in self.inputs:
            self.driver[port] = ("PORT", port)
        for name, (master, pins) in self.insts.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                if self.is_output(master, cell, pin):
                    if net in self.driver:
                        raise SystemExit("eco_patch: net %s has two drivers" % net)
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def split(self, module):
        statements = []
        current = []
        index = 0
        length = len(module)
        while index < length:
            char = module[index]
            if char == "\\":
                end = index
                while end < length and not module[end].isspace():
                    end += 1
                current.append(module[index:end])
                index = end
                continue
            if char == ";":
                statements.append("".join(current).strip())
                current = []
            else:
                current.append(char)
            index += 1
        return statements

    def is_output(self, master, cell, pin):
        if master == self.macro:
            return MACRO_BUSES[re.sub(r"\[\d+\]$", "", pin)][0] == "output"
        if cell is None:
            raise SystemExit("eco_patch: no Liberty for %s" % master)
        return pin in cell.outputs

    def declare(self, kind, statement):
        match = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
        names = [unescape(n) for n in match.group(5).split(",") if n.strip()]
        bits = []
        for name in names:
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                step = -1 if high >= low else 1
                bits += ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
            else:
                bits.append(name)
        if kind == "input":
            self.inputs += bits
        elif kind == "output":
            self.outputs += bits

    def net_list(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            return [self.net_name(part) for part in self.split_commas(expression[1:-1])]
        return [self.net_name(expression)]

    def split_commas(self, text):
        parts = []
        current = ""
        index = 0
        while index < len(text):
            char = text[index]
            if char == "\\":
                end = index
                while end < len(text) and not text[end].isspace():
                    end += 1
                current += text[index:end]
                index = end
                continue
            if char == ",":
                parts.append(current)
                current = ""
            else:
                current += char
            index += 1
        parts.append(current)
        return [part for part in parts if part.strip()]

    def net_name(self, text):
        text = text.strip()
        if re.fullmatch(r"1'b[01]", text):
            return "CONST" + text[-1]
        if text.startswith("\\"):
            return unescape(text)
        return re.sub(r"\s+", "", text)

    def statement(self, statement, cells):
        keyword = statement.split(None, 1)[0] if statement else ""
        if keyword in ("input", "output", "inout", "wire"):
            self.declare(keyword, statement)
            return
        if keyword == "assign":
            raise SystemExit("eco_patch: assign statements are not expected: %s" % statement[:80])
        if not statement:
            return
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit("eco_patch: cannot read statement %s" % statement[:80])
        master, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", body):
            if not expression.strip():
                continue
            nets = self.net_list(expression)
            if master == self.macro:
                width = MACRO_BUSES[pin][1]
                if len(nets) == 1 and width > 1:
                    raise SystemExit("eco_patch: bus pin %s.%s given as one net" % (name, pin))
                for index, net in enumerate(nets):
                    pins["%s[%d]" % (pin, len(nets) - 1 - index) if width > 1 else pin] = net
            else:
                pins[pin] = nets[0]
        self.insts[name] = (master, pins)


# ================================================================
# Simulation
# ================================================================

def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Simulation:
    def __init__(self, netlist, cells, sources, width, constants):
        self.netlist = netlist
        self.cells = cells
        self.sources = sources
        self.width = width
        self.mask = (1 << width) - 1
        self.value = {"CONST0": 0, "CONST1": self.mask}
        self.constants = constants

    def source_key(self, net):
        inst, pin = self.netlist.driver[net]
        if inst == "PORT":
            return "PI:" + pin
        return "SQ:%s/%s" % (register_key(inst), pin)

    def source(self, key):
        if key in self.constants:
            return self.constants[key]
        if key not in self.sources:
            self.sources[key] = random_word(key, self.width)
        return self.sources[key]

    def net(self, net):
        if net in self.value:
            return self.value[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.value[current] = 0
                stack.pop()
                continue
            inst, pin = driver
            if inst == "PORT":
                self.value[current] = self.source("PI:" + pin)
                stack.pop()
                continue
            master, pins = self.netlist.insts[inst]
            cell = self.cells.get(master)
            if master == self.netlist.macro or cell.sequential:
                self.value[current] = self.source(self.source_key(current))
                stack.pop()
                continue
            missing = [pins[p] for p in cell.inputs if p in pins and pins[p] not in self.value]
            if missing:
                if len(stack) > 200000:
                    raise SystemExit("eco_patch: combinational loop near %s" % inst)
                stack.extend(missing)
                continue
            values = {p: self.value[pins[p]] if p in pins else 0 for p in cell.inputs}
            for out_pin, code in cell.code.items():
                if out_pin in pins:
                    self.value[pins[out_pin]] = eval(code, {"MASK": self.mask}, {"v": values}) & self.mask
            if current not in self.value:
                raise SystemExit("eco_patch: %s drives %s but gives no value" % (inst, current))
            stack.pop()
        return self.value[net]


def random_word(key, width):
    # Three segments: even bits, sparse bits (1 in 16) and dense bits
    # (15 in 16), so that wide compares and rare decodes are seen both ways.
    generator = random.Random(key)
    quarter = width // 4
    even = generator.getrandbits(width - 2 * quarter)
    sparse = -1
    dense = 0
    for _ in range(4):
        sparse &= generator.getrandbits(quarter)
        dense |= generator.getrandbits(quarter)
    return even | (sparse << (width - 2 * quarter)) | (dense << (width - quarter))


# ================================================================
# Proof
# ================================================================

def escaped(name):
    return "\\" + name + " "


def write_model(path, module, prefix, netlist, cells, sim, outputs, source_keys):
    """Combinational model from sources to the given outputs."""
    needed = set()
    stack = [net for net in outputs.values()]
    lines = []
    while stack:
        net = stack.pop()
        if net in needed:
            continue
        needed.add(net)
        driver = netlist.driver.get(net)
        if net in ("CONST0", "CONST1"):
            lines.append("assign %s = 1'b%s;" % (escaped(prefix + net), net[-1]))
            continue
        if driver is None:
            lines.append("assign %s = 1'b0;" % escaped(prefix + net))
            continue
        inst, pin = driver
        master = netlist.insts[inst][0] if inst != "PORT" else None
        if inst == "PORT" or master == netlist.macro or cells[master].sequential:
            key = sim.source_key(net)
            if key in sim.constants:
                lines.append("assign %s = 1'b0;" % escaped(prefix + net))
            else:
                lines.append("assign %s = %s;" % (escaped(prefix + net), escaped("s:" + key)))
            continue
        pins = netlist.insts[inst][1]
        cell = cells[master]
        names = {p: escaped(prefix + pins[p]) for p in cell.inputs if p in pins}
        lines.append("assign %s = %s;" % (escaped(prefix + net), verilog_function(cell.outputs[pin], names)))
        stack.extend(pins[p] for p in cell.inputs if p in pins)
    with open(path, "w") as out:
        ports = [escaped("s:" + key) for key in source_keys] + [escaped("o:" + name) for name in sorted(outputs)]
        out.write("module %s(%s);\n" % (module, ", ".join(ports)))
        for key in source_keys:
            out.write("  input %s;\n" % escaped("s:" + key))
        for name in sorted(outputs):
            out.write("  output %s;\n" % escaped("o:" + name))
        for net in sorted(needed):
            out.write("  wire %s;\n" % escaped(prefix + net))
        for line in lines:
            out.write("  " + line + "\n")
        for name, net in sorted(outputs.items()):
            out.write("  assign %s = %s;\n" % (escaped("o:" + name), escaped(prefix + net)))
        out.write("endmodule\n")


def prove(folder, new, placed, cells, new_sim, placed_sim, pairs, yosys):
    """Prove each (name, new net, placed net) equal; return the names not proved."""
    import os
    import subprocess
    os.makedirs(folder, exist_ok=True)
    import hashlib
    keys = sorted(set(new_sim.sources) | set(placed_sim.sources))
    write_model(folder + "/gold.v", "gold", "g:", new, cells, new_sim, {n: a for n, a, _ in pairs}, keys)
    write_model(folder + "/gate.v", "gate", "p:", placed, cells, placed_sim, {n: b for n, _, b in pairs}, keys)
    # A proof of the same two models is not run again.
    digest = hashlib.sha256(open(folder + "/gold.v", "rb").read() + open(folder + "/gate.v", "rb").read()).hexdigest()
    done = folder + "/proved.sum"
    if os.path.exists(done) and open(done).read().strip() == digest:
        return read_proof(folder, pairs)
    with open(folder + "/prove.ys", "w") as script:
        script.write("read_verilog %s/gold.v %s/gate.v\n" % (folder, folder))
        script.write("equiv_make gold gate equiv\nhierarchy -top equiv\n")
        script.write("equiv_simple\nequiv_status\n")
    with open(folder + "/prove.log", "w") as log:
        result = subprocess.run([yosys, "-q", "-l", folder + "/yosys.log", "-s", folder + "/prove.ys"],
                                stdout=log, stderr=subprocess.STDOUT, timeout=3600)
    if result.returncode != 0:
        raise SystemExit("eco_patch: the proof run failed, see %s/prove.log" % folder)
    failed = read_proof(folder, pairs)
    with open(done, "w") as out:
        out.write(digest + "\n")
    return failed


def read_proof(folder, pairs):
    text = open(folder + "/yosys.log").read()
    match = re.search(r"Found (\d+) \$equiv cells in equiv:", text)
    proved = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if not match:
        raise SystemExit("eco_patch: no equivalence summary in %s/yosys.log" % folder)
    if int(match.group(1)) != len(pairs):
        raise SystemExit("eco_patch: %s points in the proof, %d asked" % (match.group(1), len(pairs)))
    failed = set()
    for name in re.findall(r"Unproven \$equiv \S+: \\o:(\S+)_gold ", text):
        failed.add(name)
    if proved and int(proved.group(2)) != len(failed):
        raise SystemExit("eco_patch: %s unproven points, %d named" % (proved.group(2), len(failed)))
    return failed


# ================================================================
# Endpoints
# ================================================================

def endpoints(netlist, cells, scan):
    """Key -> (instance, pin, net) of every point the patch may rebuild."""
    result = {}
    for name, (master, pins) in netlist.insts.items():
        if master == netlist.macro:
            for pin, net in pins.items():
                if pin != "clk" and MACRO_BUSES[re.sub(r"\[\d+\]$", "", pin)][0] == "input":
                    result["MI:%s/%s" % (name, pin)] = (name, pin, net)
            continue
        cell = cells[master]
        if not cell.sequential:
            continue
        if master.startswith("ICG"):
            result["GE:" + name] = (name, "ENA", pins.get("ENA"))
        elif master.startswith(("DFF", "SDF", "ASYNC")):
            key = register_key(name)
            result["RD:" + key] = (name, "D", pins.get("D"))
            for pin in ("SETN", "RESETN"):
                if pin in pins:
                    result["RS:%s/%s" % (key, pin)] = (name, pin, pins[pin])
        elif master.startswith("DLL") and scan:
            continue
        else:
            raise SystemExit("eco_patch: sequential cell %s (%s) of unknown kind" % (name, master))
    for port in netlist.outputs:
        if not port.startswith("scan_out"):
            result["PO:" + port] = ("PORT", port, port)
    return result


# ================================================================
# Patch
# ================================================================

class Patch:
    def __init__(self, new, placed, cells, new_sim, placed_sim, banned):
        self.new = new
        self.placed = placed
        self.cells = cells
        self.new_sim = new_sim
        self.placed_sim = placed_sim
        self.banned = banned
        self.reused = {}
        self.mapped = {}
        self.instances = []       # (name, master, {pin: net}, origin)
        self.new_nets = []
        self.registers = []       # (name, master, clock port, origin)
        self.count = 0
        self.cell_count = 0
        self.by_signature = defaultdict(list)
        width = placed_sim.width
        floor = max(16, width // 256)
        for net, value in placed_sim.value.items():
            if net.startswith("CONST"):
                continue
            ones = bin(value).count("1")
            if floor <= ones <= width - floor:
                self.by_signature[value].append(net)
        self.placed_registers = {register_key(name): name for name, (master, _) in placed.insts.items()
                                 if master != placed.macro and cells[master].sequential}

    def new_net(self, hint):
        self.count += 1
        name = "eco_net_%d" % self.count
        self.new_nets.append(name)
        return name

    def reuse(self, net):
        value = self.new_sim.value.get(net)
        if net in self.banned:
            return None
        candidates = [c for c in self.by_signature.get(value, []) if (net, c) not in self.banned]
        if not candidates:
            return None

        def rank(candidate):
            driver = self.placed.driver.get(candidate)
            buffered = 1
            if driver and driver[0] != "PORT":
                buffered = 1 if self.cells[self.placed.insts[driver[0]][0]].buffer else 0
            return (buffered, len(self.placed.loads[candidate]), candidate)
        return min(candidates, key=rank)

    def map(self, net):
        if net in self.mapped:
            return self.mapped[net]
        if net in ("CONST0", "CONST1"):
            result = self.tie(net)
            self.mapped[net] = result
            return result
        driver = self.new.driver.get(net)
        if driver is None:
            raise SystemExit("eco_patch: net %s of the new netlist has no driver" % net)
        inst, pin = driver
        if inst == "PORT":
            if pin not in self.placed.driver:
                raise SystemExit("eco_patch: port %s is not in the placed netlist" % pin)
            # New logic reads an input port where the block's own logic
            # does, behind the port buffer and any hold buffers that
            # follow it alone, so that it shares their delay.
            result = pin
            for _ in range(64):
                loads = self.placed.loads[result]
                if len(loads) != 1:
                    break
                load, load_pin = loads[0]
                master, pins = self.placed.insts[load]
                cell = self.cells.get(master)
                if cell is None or not cell.buffer:
                    break
                result = pins[list(cell.code)[0]]
            self.mapped[net] = result
            return result
        master, pins = self.new.insts[inst]
        cell = self.cells.get(master)
        if master == self.new.macro or cell.sequential:
            key = register_key(inst)
            placed_name = inst if master == self.new.macro else self.placed_registers.get(key)
            if placed_name is None:
                result = self.add_register(inst, pin)
            else:
                result = self.placed.insts[placed_name][1].get(pin)
                if result is None:
                    raise SystemExit("eco_patch: %s/%s is not connected in the placed netlist" % (placed_name, pin))
            self.mapped[net] = result
            return result
        reused = self.reuse(net)
        if reused is not None:
            self.reused[net] = reused
            self.mapped[net] = reused
            return reused
        self.copy(inst)
        return self.mapped[net]

    def tie(self, net):
        master = "TIELOx1_ASAP7_75t_R" if net == "CONST0" else "TIEHIx1_ASAP7_75t_R"
        name = "eco_tie_%s" % net[-1]
        output = self.new_net(name)
        self.instances.append((name, master, {"L" if net == "CONST0" else "H": output}, "constant"))
        return output

    def copy(self, inst):
        master, pins = self.new.insts[inst]
        cell = self.cells[master]
        self.cell_count += 1
        name = "eco_cell_%d" % self.cell_count
        connections = {}
        for out_pin in cell.code:
            if out_pin in pins:
                connections[out_pin] = self.new_net(name)
                self.mapped[pins[out_pin]] = connections[out_pin]
        for in_pin in cell.inputs:
            if in_pin in pins:
                connections[in_pin] = self.map(pins[in_pin])
        self.instances.append((name, master, connections, inst))

    def add_register(self, inst, pin):
        master, pins = self.new.insts[inst]
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$", master)
        if not match:
            raise SystemExit("eco_patch: new register %s is a %s, which has no scan twin here" % (inst, master))
        clock = self.clock_port(pins["CLK"])
        name = register_key(inst)
        output = self.new_net(name)
        self.mapped[pins[pin]] = output
        scan_master = "SDFHx%s_ASAP7_75t_%s" % match.groups()
        connections = {"QN": output}
        self.registers.append([name, scan_master, clock, inst, connections])
        connections["D"] = self.map(pins["D"])
        return output

    def clock_port(self, net):
        driver = self.new.driver.get(net)
        if driver is None or driver[0] != "PORT":
            raise SystemExit("eco_patch: new register clocked by %s, not by a clock port" % net)
        return driver[1]


# ================================================================
# Main
# ================================================================

def tcl_list(items):
    return "{" + " ".join("{%s}" % item for item in items) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--placed", required=True, help="netlist of the routed database")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro", default="fakeram_256x64")
    parser.add_argument("--width", type=int, default=8192)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--tcl", required=True, help="patch for the layout script")
    parser.add_argument("--work", required=True, help="folder for the proofs")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    new = Netlist(args.new, cells, args.macro)
    placed = Netlist(args.placed, cells, args.macro)

    sources = {}
    # Clocks read as constants, so that no clock net is taken for data.
    constants = {"PI:" + port: 0 for port in [args.scan_enable] + args.clock}
    new_sim = Simulation(new, cells, sources, args.width, constants)
    placed_sim = Simulation(placed, cells, sources, args.width, constants)

    new_points = endpoints(new, cells, scan=False)
    placed_points = endpoints(placed, cells, scan=True)

    for key, (_, _, net) in placed_points.items():
        if net:
            placed_sim.net(net)
    for net in list(placed.driver):
        placed_sim.net(net)
    for key, (_, _, net) in new_points.items():
        if net:
            new_sim.net(net)

    changed = []
    added = []
    same = []
    for key in sorted(new_points):
        net = new_points[key][2]
        if key not in placed_points:
            added.append(key)
            continue
        placed_net = placed_points[key][2]
        new_value = new_sim.value.get(net, 0) if net else 0
        placed_value = placed_sim.value.get(placed_net, 0) if placed_net else 0
        if new_value != placed_value:
            changed.append(key)
        elif net and placed_net:
            same.append(key)
    lost = [key for key in sorted(placed_points) if key not in new_points]
    if any(not key.startswith("RD:") and not key.startswith("RS:") for key in lost):
        raise SystemExit("eco_patch: endpoints missing from the new netlist: %s" %
                         ", ".join(k for k in lost if not k.startswith(("RD:", "RS:")))[:400])

    # Endpoints that simulation cannot tell apart are proved equal; those
    # that are not proved are rebuilt too.
    pairs = [(key, new_points[key][2], placed_points[key][2]) for key in same]
    unproved = prove(args.work + "/endpoints", new, placed, cells, new_sim, placed_sim, pairs, args.yosys)
    print("eco_patch: %d endpoints differ in simulation, %d of %d others not proved equal" %
          (len(changed), len(unproved), len(same)))
    changed = sorted(set(changed) | unproved)

    banned = set()
    for attempt in range(30):
        patch = Patch(new, placed, cells, new_sim, placed_sim, banned)
        rewires = []
        for key in changed:
            inst, pin, net = new_points[key]
            target = placed_points[key]
            if target[0] == "PORT":
                raise SystemExit("eco_patch: output port %s changes function; not handled" % target[1])
            rewires.append((target[0], target[1], patch.map(net), key))
        for key in added:
            if not key.startswith("RD:"):
                raise SystemExit("eco_patch: new endpoint %s is not a register" % key)
            inst = new_points[key][0]
            if register_key(inst) not in [r[0] for r in patch.registers]:
                patch.add_register(inst, "QN")
        pairs = [("reuse_%d" % index, net, placed_net) for index, (net, placed_net) in
                 enumerate(sorted(patch.reused.items()))]
        failed = prove(args.work + "/reuse", new, placed, cells, new_sim, placed_sim, pairs, args.yosys)
        print("eco_patch: patch %d reuses %d placed nets, %d not proved equal" % (attempt + 1, len(pairs), len(failed)))
        if not failed:
            break
        # A net whose first candidate fails may try another; after that
        # it is copied from the new netlist.
        for name, net, placed_net in pairs:
            if name in failed:
                banned.add(net if attempt >= 1 else (net, placed_net))
    else:
        raise SystemExit("eco_patch: reused nets still not proved after 30 rounds")

    # Report
    with open(args.report, "w") as report:
        report.write("# Generated by scripts/eco_patch.py from %s against %s\n" % (args.new, args.placed))
        report.write("endpoints compared: %d new, %d placed, %d signature bits\n" %
                     (len(new_points), len(placed_points), args.width))
        report.write("endpoints changed: %d\n" % len(changed))
        for key in changed:
            report.write("  changed %s\n" % key)
        report.write("registers added: %d\n" % len(patch.registers))
        for name, master, clock, origin, _ in patch.registers:
            report.write("  register %s %s %s\n" % (name, master, clock))
        report.write("placed registers with no counterpart: %d\n" % len(lost))
        for key in lost:
            report.write("  unmatched %s\n" % key)
        masters = defaultdict(int)
        for _, master, _, _ in patch.instances:
            masters[master] += 1
        report.write("cells added: %d logic, %d registers\n" % (len(patch.instances), len(patch.registers)))
        for master in sorted(masters):
            report.write("  %-24s %d\n" % (master, masters[master]))
        report.write("placed nets reused, each proved equal: %d\n" % len(patch.reused))

    # Patch for the layout script
    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/eco_patch.py from %s against %s\n" % (args.new, args.placed))
        out.write("set eco_nets %s\n" % tcl_list(patch.new_nets))
        out.write("set eco_cells {\n")
        for name, master, connections, origin in patch.instances:
            pins = " ".join("%s {%s}" % (pin, net) for pin, net in sorted(connections.items()))
            out.write("  {%s %s {%s}}\n" % (name, master, pins))
        out.write("}\n")
        out.write("set eco_registers {\n")
        for name, master, clock, origin, connections in patch.registers:
            pins = " ".join("%s {%s}" % (pin, net) for pin, net in sorted(connections.items()))
            out.write("  {{%s} %s %s {%s}}\n" % (origin, master, clock, pins))
        out.write("}\n")
        out.write("set eco_rewires {\n")
        for inst, pin, net, key in rewires:
            out.write("  {{%s} %s {%s}}\n" % (inst, pin, net))
        out.write("}\n")

    print("eco_patch: %d endpoints changed, %d registers added, %d cells added, %d placed nets reused" %
          (len(changed), len(patch.registers), len(patch.instances), len(patch.reused)))


if __name__ == "__main__":
    main()
