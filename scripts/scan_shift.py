#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
VT_SUFFIX = re.compile(r"_ASAP7_75t_(?:R|L|SL)$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
RANDOM_TAIL = 64
GATED_STEPS = 16


class CheckError(Exception):
    pass


# NETLIST PARSER
# Reads the flat structural Verilog that OpenROAD writes: port and wire declarations,
# cell instances with named connections, and assign statements.
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<const>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}.,;:=\#])
  | (?P<bad>.)
""", re.S | re.X)


def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "bad":
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"{path}:{line}: unexpected character {match.group()!r}")
        tokens.append((kind, match.group(), match.start()))
    return tokens


def net_name(kind, text):
    if kind == "escaped":
        body = text[1:]
        return body if PLAIN_NAME.match(body) else "\\" + body
    return text


def constant_bits(text):
    size, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    width = int(size) if size else 32
    if re.search(r"[xXzZ?]", digits):
        return ["'x"] * width
    number = int(digits, base)
    return ["'1" if number >> bit & 1 else "'0" for bit in range(width - 1, -1, -1)]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.vectors = {}
        self.declared = set()
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.text = text
        self.tokens = tokenize(text, path)
        self.pos = 0

    def fail(self, message):
        offset = self.tokens[min(self.pos, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, offset) + 1
        raise CheckError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.pos][1] if self.pos < len(self.tokens) else None

    def take(self, expected=None):
        if self.pos >= len(self.tokens):
            self.fail("unexpected end of file")
        kind, text, _ = self.tokens[self.pos]
        if expected is not None and text != expected:
            self.fail(f"expected '{expected}', found '{text}'")
        self.pos += 1
        return kind, text

    def take_name(self):
        kind, text = self.take()
        if kind not in ("name", "escaped"):
            self.fail(f"expected a name, found '{text}'")
        return net_name(kind, text)

    def take_number(self):
        kind, text = self.take()
        if kind != "number":
            self.fail(f"expected a number, found '{text}'")
        return int(text)

    def parse(self):
        modules = {}
        while self.pos < len(self.tokens):
            self.take("module")
            module = self.parse_module()
            modules[module.name] = module
        return modules

    def parse_module(self):
        module = Module(self.take_name())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.port_order.append(self.take_name())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word is None:
                self.fail(f"module {module.name} has no endmodule")
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.parse_declaration(module)
            elif word == "assign":
                self.take()
                left = self.parse_expression(module)
                self.take("=")
                right = self.parse_expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.fail("assign with unequal widths")
                module.assigns.extend(zip(left, right))
            else:
                self.parse_instance(module)

    def parse_declaration(self, module):
        _, direction = self.take()
        msb = lsb = None
        if self.peek() == "[":
            self.take("[")
            msb = self.take_number()
            self.take(":")
            lsb = self.take_number()
            self.take("]")
        while True:
            name = self.take_name()
            module.declared.add(name)
            if direction in ("input", "output", "inout"):
                module.ports[name] = (direction, msb, lsb)
            if msb is not None:
                module.vectors[name] = (msb, lsb)
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def parse_instance(self, module):
        cell = self.take_name()
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                _, text = self.take()
                depth += {"(": 1, ")": -1}.get(text, 0)
        instance = Instance(cell, self.take_name().lstrip("\\"))
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take_name()
            self.take("(")
            bits = [] if self.peek() == ")" else self.parse_expression(module)
            self.take(")")
            instance.pins[pin] = bits
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def parse_expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = self.parse_expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.parse_expression(module)
            self.take("}")
            return bits
        kind, text = self.take()
        if kind == "const":
            return constant_bits(text)
        if kind not in ("name", "escaped"):
            self.fail(f"unexpected '{text}' in a connection")
        name = net_name(kind, text)
        if self.peek() == "[":
            self.take("[")
            msb = self.take_number()
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = self.take_number()
            self.take("]")
        elif name in module.vectors:
            msb, lsb = module.vectors[name]
        else:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def kit_cells():
    names = set()
    for file_name in KIT_FILES:
        path = KIT_DIR / file_name
        if not path.is_file():
            raise CheckError(f"kit cell model {path} is missing")
        names.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    return names


# CONNECTIVITY
class Design:
    def __init__(self, module, known_cells):
        self.module = module
        self.parent = {}
        self.tied = {}
        for left, right in module.assigns:
            if right.startswith("'"):
                self.tied[left] = right
            else:
                self.union(left, right)

        self.kinds = []
        self.loads = defaultdict(list)
        self.driver = {}
        for index, instance in enumerate(module.instances):
            kind = classify(instance.cell, known_cells)
            self.kinds.append(kind)
            for pin, bits in instance.pins.items():
                for position, net in enumerate(bits):
                    if net.startswith("'"):
                        continue
                    root = self.find(net)
                    bit = len(bits) - 1 - position
                    if kind == "block":
                        output = pin == "scan_out"
                    else:
                        output = pin in OUTPUT_PINS
                    if output:
                        self.driver[root] = (index, pin)
                    else:
                        self.loads[root].append((index, pin, bit))
        self.tied = {self.find(net): value for net, value in self.tied.items()}

        self.inputs = {}
        self.outputs = defaultdict(list)
        for name, (direction, _, _) in module.ports.items():
            for bit_name in module.port_bits(name):
                if direction == "input":
                    self.inputs[self.find(bit_name)] = bit_name
                elif direction == "output":
                    self.outputs[self.find(bit_name)].append(bit_name)
        self.by_name = {instance.name: index for index, instance in enumerate(module.instances)}
        self.backward_cache = {}

    def find(self, net):
        parent = self.parent.setdefault(net, net)
        if parent == net:
            return net
        root = self.find(parent)
        self.parent[net] = root
        return root

    def union(self, left, right):
        self.parent[self.find(left)] = self.find(right)

    def pin_net(self, index, pin, bit=0):
        bits = self.module.instances[index].pins.get(pin) or []
        if not bits:
            return None
        net = bits[len(bits) - 1 - bit]
        return None if net.startswith("'") else self.find(net)

    def name(self, index):
        return self.module.instances[index].name

    # Scan terminals reached from a net through buffers and inverters, with their parity
    def forward(self, root):
        terminals = []
        stack = [(root, 0)]
        seen = set()
        while stack:
            root, parity = stack.pop()
            if root in seen:
                continue
            seen.add(root)
            for port in self.outputs.get(root, ()):
                if port.startswith("scan_out["):
                    terminals.append(("port", port, parity))
            for index, pin, bit in self.loads.get(root, ()):
                kind = self.kinds[index]
                if kind == "flop" and pin == "SI":
                    terminals.append(("flop", index, parity))
                elif kind in ("buffer", "inverter") and pin == "A":
                    output = self.pin_net(index, "Y")
                    if output is not None:
                        stack.append((output, parity ^ (kind == "inverter")))
                elif kind == "block" and pin == "scan_in":
                    terminals.append(("block", (index, bit), parity))
        return terminals

    def source(self, index, pin, through_gates):
        bits = self.module.instances[index].pins.get(pin)
        if not bits:
            return ("an open pin", 0)
        if bits[0].startswith("'"):
            return (f"constant {bits[0][1]}", 0)
        return self.backward(self.find(bits[0]), through_gates)

    # The input port behind a net through buffers, inverters and, for clocks, clock gates
    def backward(self, root, through_gates):
        key = (root, through_gates)
        if key in self.backward_cache:
            return self.backward_cache[key]
        parity = 0
        result = None
        for _ in range(256):
            if root in self.inputs:
                result = (self.inputs[root], parity)
                break
            if root in self.tied:
                result = (f"constant {self.tied[root][1]}", parity)
                break
            if root not in self.driver:
                result = (f"undriven net {root}", parity)
                break
            index, pin = self.driver[root]
            kind = self.kinds[index]
            if kind in ("buffer", "inverter"):
                parity ^= kind == "inverter"
                root = self.pin_net(index, "A")
            elif kind == "gate" and through_gates and pin == "GCLK":
                root = self.pin_net(index, "CLK")
            else:
                result = (f"{self.module.instances[index].cell} {self.name(index)}", parity)
                break
            if root is None:
                result = (f"open input of {self.name(index)}", parity)
                break
        self.backward_cache[key] = result
        return result


def classify(cell, known_cells):
    if VT_SUFFIX.sub("_ASAP7_75t_R", cell) not in known_cells:
        return "block"
    base = VT_SUFFIX.sub("", cell)
    if base.startswith("SDF"):
        return "flop"
    if re.match(r"(DFF|DHL|DLL|ASYNC)", base):
        return "sequential"
    if re.match(r"(BUF|HB\d)", base):
        return "buffer"
    if re.match(r"(INV|CKINV)", base):
        return "inverter"
    if base.startswith("ICG"):
        return "gate"
    return "logic"


# CHAIN REPORT
class ReportChain:
    def __init__(self, index, clock, length, inverting):
        self.index = index
        self.clock = clock
        self.length = length
        self.inverting = inverting
        self.flops = []


def parse_report(path):
    chains = {}
    current = None
    header = re.compile(r"chain (\d+) clock (\S+) length (\d+) (inverting|non-inverting)")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = header.fullmatch(line.rstrip())
        if match:
            index = int(match.group(1))
            if index in chains:
                raise CheckError(f"{path}:{number}: chain {index} listed twice")
            current = ReportChain(index, match.group(2), int(match.group(3)), match.group(4) == "inverting")
            chains[index] = current
        elif current is not None and line.startswith("  ") and len(line.split()) == 1:
            current.flops.append(line.strip().replace("\\", ""))
        else:
            raise CheckError(f"{path}:{number}: cannot parse {line!r}")
    if not chains:
        raise CheckError(f"{path}: no chains")
    for chain in chains.values():
        if chain.length != len(chain.flops):
            raise CheckError(f"{path}: chain {chain.index} has length {chain.length} but lists {len(chain.flops)} flops")
        if chain.inverting != bool(chain.length % 2):
            raise CheckError(f"{path}: chain {chain.index} of length {chain.length} is marked "
                             f"{'inverting' if chain.inverting else 'non-inverting'}")
    return chains


# STRUCTURAL CHECKS
class SimChain:
    def __init__(self, index, clock, length, polarity, label):
        self.index = index
        self.clock = clock
        self.length = length
        self.polarity = polarity
        self.label = label


def check_structure(design, report, partitions, partition_clock, stub_depth, problems):
    module = design.module
    for port in ("scan_en", "scan_in", "scan_out"):
        if port not in module.ports:
            raise CheckError(f"{module.name} has no {port} port")
    width = len(module.port_bits("scan_in"))
    if width != len(module.port_bits("scan_out")):
        raise CheckError("scan_in and scan_out differ in width")

    sim_chains = {}
    on_chain = set()
    for index, chain in sorted(report.items()):
        if index >= width:
            problems.append(f"chain {index}: no scan_in[{index}] port")
            continue
        root = design.find(f"scan_in[{index}]")
        parity = 0
        order = []
        ending = None
        while ending is None:
            terminals = design.forward(root)
            if len(terminals) != 1:
                where = design.name(order[-1]) + " QN" if order else f"scan_in[{index}]"
                ending = f"{where} reaches {reached(design, terminals)}"
                break
            kind, target, path_parity = terminals[0]
            parity ^= path_parity
            if kind == "port":
                ending = "" if target == f"scan_out[{index}]" else f"ends at {target}"
            elif kind == "flop":
                if target in on_chain:
                    ending = f"reaches {design.name(target)} a second time"
                    break
                on_chain.add(target)
                order.append(target)
                root = design.pin_net(target, "QN")
                if root is None:
                    ending = f"{design.name(target)} has an open QN"
            else:
                ending = f"enters {reached(design, terminals)}"
        traced = [design.name(flop) for flop in order]
        polarity = int(chain.inverting)
        if ending:
            problems.append(f"chain {index}: broken after {len(order)} flops, {ending}")
        else:
            polarity = (len(order) + parity) % 2
            if traced != chain.flops:
                position = next((k for k, (a, b) in enumerate(zip(traced, chain.flops)) if a != b),
                                min(len(traced), len(chain.flops)))
                netlist_flop = traced[position] if position < len(traced) else "the end"
                report_flop = chain.flops[position] if position < len(chain.flops) else "the end"
                problems.append(f"chain {index}: netlist order differs from the report at position {position} "
                                f"({netlist_flop} in the netlist, {report_flop} in the report)")
            if polarity != chain.inverting:
                problems.append(f"chain {index}: the netlist path is {polarity_word(polarity)}, "
                                f"the report says {polarity_word(chain.inverting)}")
        for flop in order:
            source, clock_parity = design.source(flop, "CLK", True)
            if source != chain.clock or clock_parity:
                problems.append(f"chain {index}: {design.name(flop)} is clocked from "
                                f"{'inverted ' if clock_parity else ''}{source}, the report says {chain.clock}")
                break
        sim_chains[index] = SimChain(index, chain.clock, chain.length, polarity, "own")

    flops = [index for index, kind in enumerate(design.kinds) if kind == "flop"]
    missing = [design.name(flop) for flop in flops if flop not in on_chain]
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, first {missing[0]}")
    plain = [design.name(index) for index, kind in enumerate(design.kinds) if kind == "sequential"]
    if plain:
        problems.append(f"{len(plain)} sequential cells without scan, first {plain[0]}")

    # Scan enable of every flop, clock gate and partition
    gates = [index for index, kind in enumerate(design.kinds) if kind == "gate"]
    enables = [(index, "SE") for index in flops + gates]
    enables += [(design.by_name[name], "scan_en") for name in partitions if name in design.by_name]
    wrong = []
    for index, pin in enables:
        source = design.source(index, pin, False)
        if source != ("scan_en", 0):
            wrong.append(f"{design.name(index)} {pin} from {'inverted ' if source[1] else ''}{source[0]}")
    if wrong:
        problems.append(f"{len(wrong)} scan enable pins not driven by scan_en, first {wrong[0]}")

    # Pass-through chains of the partitions
    for name, first in sorted(partitions.items(), key=lambda item: item[1]):
        if name not in design.by_name or design.kinds[design.by_name[name]] != "block":
            raise CheckError(f"partition instance {name} is not a black box in {module.name}")
        index = design.by_name[name]
        bits = len(module.instances[index].pins.get("scan_in", []))
        if not bits or bits != len(module.instances[index].pins.get("scan_out", [])):
            raise CheckError(f"partition instance {name} has no matching scan_in and scan_out pins")
        source = design.source(index, partition_clock, False)
        if source != (partition_clock, 0):
            problems.append(f"{name} {partition_clock} is driven from {source[0]}")
        for bit in range(bits):
            chain = first + bit
            if chain in sim_chains:
                problems.append(f"chain {chain} is both an own chain and a pass-through to {name}")
                continue
            if chain >= width:
                problems.append(f"{name} scan_in[{bit}] maps to chain {chain}, beyond the ports")
                continue
            terminals = design.forward(design.find(f"scan_in[{chain}]"))
            into = ("block", (index, bit))
            parity = 0
            if len(terminals) != 1 or terminals[0][:2] != into:
                problems.append(f"chain {chain}: scan_in[{chain}] reaches {reached(design, terminals)}, "
                                f"not {name} scan_in[{bit}]")
            else:
                parity = terminals[0][2]
            out = design.pin_net(index, "scan_out", bit)
            terminals = design.forward(out) if out else []
            if len(terminals) != 1 or terminals[0][:2] != ("port", f"scan_out[{chain}]"):
                problems.append(f"chain {chain}: {name} scan_out[{bit}] reaches {reached(design, terminals)}, "
                                f"not scan_out[{chain}]")
            else:
                parity ^= terminals[0][2]
            sim_chains[chain] = SimChain(chain, partition_clock, stub_depth, parity, f"{name}[{bit}]")

    blocks = {index for index, kind in enumerate(design.kinds) if kind == "block"}
    for index in sorted(blocks):
        pins = module.instances[index].pins
        if "scan_in" in pins and design.name(index) not in partitions:
            problems.append(f"{design.name(index)} has scan pins but is not given as a partition")
    unused = [bit for bit in range(width) if bit not in sim_chains]
    if unused:
        problems.append(f"scan_in{unused} belong to no chain")
    return sim_chains


def reached(design, terminals):
    names = []
    for kind, target, _ in terminals[:4]:
        if kind == "port":
            names.append(target)
        elif kind == "flop":
            names.append(f"{design.name(target)} SI")
        else:
            names.append(f"{design.name(target[0])} scan_in[{target[1]}]")
    return ", ".join(names) or "nothing"


def polarity_word(inverting):
    return "inverting" if inverting else "non-inverting"


# TESTBENCH
def verilog_name(name):
    return name if PLAIN_NAME.match(name) else f"\\{name} "


def write_stubs(design, partitions, partition_clock, stub_depth, path):
    pin_widths = defaultdict(dict)
    roles = {}
    for index, kind in enumerate(design.kinds):
        if kind != "block":
            continue
        instance = design.module.instances[index]
        widths = pin_widths[instance.cell]
        for pin, bits in instance.pins.items():
            widths[pin] = max(widths.get(pin, 1), len(bits))
        role = "partition" if instance.name in partitions else "empty"
        if roles.setdefault(instance.cell, role) != role:
            raise CheckError(f"{instance.cell} is a partition for some instances only")
    lines = ["`timescale 1ns/10ps", ""]
    for cell, widths in sorted(pin_widths.items()):
        lines.append(f"module {verilog_name(cell)} ({', '.join(verilog_name(pin) for pin in widths)});")
        for pin, width in widths.items():
            direction = "output" if roles[cell] == "partition" and pin == "scan_out" else "input"
            vector = f"[{width - 1}:0] " if width > 1 else ""
            lines.append(f"  {direction} {vector}{verilog_name(pin)};")
        if roles[cell] == "partition":
            if partition_clock not in widths:
                raise CheckError(f"{cell} has no {partition_clock} pin")
            width = widths["scan_in"]
            lines += [
                f"  reg [{width - 1}:0] stage [0:{stub_depth - 1}];",
                "  integer position;",
                f"  always @(posedge {partition_clock}) begin",
                f"    for (position = {stub_depth - 1}; position > 0; position = position - 1)",
                f"      stage[position] <= scan_en === 1'b1 ? stage[position - 1] : {{{width}{{1'bx}}}};",
                f"    stage[0] <= scan_en === 1'b1 ? scan_in : {{{width}{{1'bx}}}};",
                "  end",
                f"  assign scan_out = stage[{stub_depth - 1}];",
            ]
        lines += ["endmodule", ""]
    path.write_text("\n".join(lines))


def write_testbench(design, clocks, steps, path, stimulus_path, response_path):
    module = design.module
    width = len(module.port_bits("scan_in"))
    lines = ["`timescale 1ns/10ps", "", "module scan_shift_tb;"]
    for name in module.port_order:
        direction, msb, lsb = module.ports[name]
        vector = f"[{msb}:{lsb}] " if msb is not None else ""
        if direction == "input":
            value = "1'b1" if name == "scan_en" else "0"
            lines.append(f"  reg {vector}{verilog_name(name)} = {value};")
        else:
            lines.append(f"  wire {vector}{verilog_name(name)};")
    clock_list = ", ".join(clocks)
    lines += [
        f"  reg [{len(clocks) + width - 1}:0] tb_stimulus [0:{steps - 1}];",
        "  integer tb_step;",
        "  integer tb_file;",
        "",
        f"  {verilog_name(module.name)} dut ("
        + ", ".join(f".{verilog_name(name)}({verilog_name(name)})" for name in module.port_order) + ");",
        "",
        "  // Clocks rise 2 ns after the sample and fall 5 ns later, with all inputs stable around both edges.",
        "  initial begin",
        f"    $readmemb(\"{stimulus_path}\", tb_stimulus);",
        f"    tb_file = $fopen(\"{response_path}\", \"w\");",
        "    #20;",
        f"    for (tb_step = 0; tb_step < {steps}; tb_step = tb_step + 1) begin",
        f"      scan_in = tb_stimulus[tb_step][{width - 1}:0];",
        "      #8 $fdisplay(tb_file, \"%b\", scan_out);",
        f"      #2 {{{clock_list}}} = tb_stimulus[tb_step][{len(clocks) + width - 1}:{width}];",
        f"      #5 {{{clock_list}}} = 0;",
        "      #5;",
        "    end",
        "    $fclose(tb_file);",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def build_stimulus(sim_chains, clocks, seed):
    longest = max(chain.length for chain in sim_chains.values())
    # An alternating stream leaves every flop of a chain of inverting flops at the same value, so a
    # flop that shifts on the wrong clock, or fails to shift on its own, changes a bit that comes out later.
    phases = [("random", set(clocks), longest + RANDOM_TAIL), ("alternate", set(clocks), longest + 8)]
    phases += [("alternate", {clock}, GATED_STEPS) for clock in clocks]
    phases += [("random", set(clocks), longest + RANDOM_TAIL)]
    generator = random.Random(seed)
    streams = {index: [] for index in sim_chains}
    steps = []
    for mode, pulsed, count in phases:
        for _ in range(count):
            drive = {}
            for index, chain in sim_chains.items():
                stream = streams[index]
                following = 1 - stream[-1] if stream else 0
                if chain.clock in pulsed:
                    bit = generator.getrandbits(1) if mode == "random" else following
                    stream.append(bit)
                else:
                    bit = following
                drive[index] = bit
            steps.append((pulsed, drive))
    return steps, streams


def compare(chain, steps, stream, observed):
    counts = []
    shifted = 0
    for pulsed, _ in steps:
        counts.append(shifted)
        shifted += chain.clock in pulsed

    def first_mismatch(delay):
        for step, count in enumerate(counts):
            if count >= delay and observed[step] != str(stream[count - delay] ^ chain.polarity):
                return step
        return None

    checked = sum(count >= chain.length for count in counts)
    mismatch = first_mismatch(chain.length)
    if mismatch is None:
        return checked, None
    measured = next((delay for delay in range(len(stream) - RANDOM_TAIL // 2)
                     if first_mismatch(delay) is None), None)
    detail = f"first mismatch at step {mismatch} (read {observed[mismatch]})"
    if measured is None:
        return checked, f"{detail}, no length fits the stream"
    return checked, f"{detail}, measured length {measured}"


# TOOLS
def run_tool(command, log_path, timeout, cwd=None):
    started = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s, see {log_path}")
    if result.returncode != 0:
        tail = "\n".join(Path(log_path).read_text().splitlines()[-10:])
        raise CheckError(f"{Path(command[0]).name} exited with {result.returncode}, see {log_path}\n{tail}")
    return time.monotonic() - started


def netlist_from_database(database, work, timeout):
    out = work / f"{database.parent.name}_{database.stem}.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {out}\n")
    run_tool(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
             work / "write_netlist.log", timeout)
    if not out.is_file() or out.stat().st_size == 0:
        raise CheckError(f"OpenROAD wrote no netlist from {database}")
    return out


def simulation_netlist(text, module):
    text = re.sub(r"^(\s*\w+?)_ASAP7_75t_(?:SL|L)(?=\s)", r"\1_ASAP7_75t_R", text, flags=re.M)

    # Verilog keeps instances and nets in one name space, so an instance named like a net is
    # renamed in the simulation copy.
    clashes = sorted({instance.name for instance in module.instances} & module.declared)
    if clashes:
        names = "|".join(re.escape(verilog_name(name).strip()) for name in clashes)
        text = re.sub(rf"^(\s*\S+\s+)({names})(\s*\()", r"\1\2_cell\3", text, flags=re.M)
        print(f"note: {len(clashes)} instances are named like a net, first {clashes[0]}, "
              "renamed in the simulation copy")
    return text


def simulation_cells(work):
    # The kit models have zero delay, so the flop outputs get 1 ns to keep every capture ahead of
    # the data launched by the same edge however deep the clock tree is.
    files = []
    for file_name in KIT_FILES:
        text = (KIT_DIR / file_name).read_text()
        if file_name.startswith("asap7sc7p5t_SEQ"):
            text = re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #1 (\2, ", text, flags=re.M)
        target = work / file_name
        target.write_text(text)
        files.append(str(target))
    return files


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain of one netlist.")
    parser.add_argument("--netlist", required=True, type=Path, help="structural Verilog or an OpenROAD database")
    parser.add_argument("--chains", required=True, type=Path, help="scan_chains.txt of the stitched level")
    parser.add_argument("--partition", action="append", default=[], metavar="INSTANCE=FIRST",
                        help="black-box partition whose scan_in[k] carries chain FIRST+k")
    parser.add_argument("--partition-clock", default="clk", help="partition clock pin and top port")
    parser.add_argument("--stub-depth", type=int, default=2, help="flops per chain in a partition stub")
    parser.add_argument("--work", type=Path, help="build folder of this run")
    parser.add_argument("--timeout", type=float, default=1800, help="seconds for each tool run")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    chains = args.chains.resolve()
    default = f"{chains.parent.parent.name}_{chains.parent.name}_{args.netlist.stem}"
    args.work = args.work or ROOT / "build/scan_shift" / default
    name = args.work.name
    try:
        return run(args)
    except CheckError as error:
        print(f"scan_shift: FAIL {name}: {error}")
        return 1


def run(args):
    started = time.monotonic()
    work = args.work.resolve()
    marker = work / ".scan_shift"
    if work.exists() and any(work.iterdir()) and not marker.exists():
        raise CheckError(f"{work} holds other files, choose another --work folder")
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    marker.touch()
    for path in (args.netlist, args.chains):
        if not path.is_file():
            raise CheckError(f"{path} is missing")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    partitions = {}
    for entry in args.partition:
        match = re.fullmatch(r"([^=]+)=(\d+)", entry)
        if not match:
            raise CheckError(f"cannot parse --partition {entry}")
        partitions[match.group(1)] = int(match.group(2))

    # Netlist and report
    netlist = args.netlist.resolve()
    if netlist.suffix == ".odb":
        netlist = netlist_from_database(netlist, work, args.timeout)
    text = netlist.read_text()
    modules = Parser(text, netlist).parse()
    if len(modules) != 1:
        raise CheckError(f"{netlist} holds {len(modules)} modules, a flat netlist has one")
    module = next(iter(modules.values()))
    report = parse_report(args.chains)
    design = Design(module, kit_cells())
    parse_time = time.monotonic() - started

    problems = []
    sim_chains = check_structure(design, report, partitions, args.partition_clock, args.stub_depth, problems)
    clocks = sorted({chain.clock for chain in sim_chains.values()})
    for clock in clocks:
        if module.ports.get(clock, ("",))[0] != "input" or module.ports[clock][1] is not None:
            raise CheckError(f"clock {clock} is not a scalar input port of {module.name}")

    # Simulation inputs
    steps, streams = build_stimulus(sim_chains, clocks, args.seed)
    width = len(module.port_bits("scan_in"))
    stimulus = work / "stimulus.mem"
    with open(stimulus, "w") as out:
        for pulsed, drive in steps:
            clock_bits = "".join("1" if clock in pulsed else "0" for clock in clocks)
            data_bits = "".join(str(drive.get(bit, 0)) for bit in range(width - 1, -1, -1))
            out.write(clock_bits + data_bits + "\n")
    response = work / "response.txt"
    testbench = work / "scan_shift_tb.v"
    write_testbench(design, clocks, len(steps), testbench, stimulus, response)
    stubs = work / "stubs.v"
    write_stubs(design, partitions, args.partition_clock, args.stub_depth, stubs)
    rvt_netlist = work / "netlist_rvt.v"
    rvt_netlist.write_text(simulation_netlist(text, module))

    # Compile and run
    compile_time = run_tool(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(work / "scan_shift.vvp"),
                             str(testbench), str(stubs), str(rvt_netlist)] + simulation_cells(work),
                            work / "compile.log", args.timeout)
    sim_time = run_tool(["vvp", "-n", str(work / "scan_shift.vvp")], work / "simulation.log", args.timeout, cwd=work)
    lines = response.read_text().split() if response.is_file() else []
    if len(lines) != len(steps) or any(len(line) != width for line in lines):
        raise CheckError(f"simulation wrote {len(lines)} of {len(steps)} samples, see {work / 'simulation.log'}")

    # Compare
    summary = []
    for index, chain in sorted(sim_chains.items()):
        observed = [line[width - 1 - index] for line in lines]
        checked, error = compare(chain, steps, streams[index], observed)
        status = "ok" if error is None else f"FAIL {error}"
        summary.append(f"chain {index:2d} {chain.label:>12s} clock {chain.clock:8s} length {chain.length:4d} "
                       f"{polarity_word(chain.polarity):13s} shifted {len(streams[index]):5d} "
                       f"compared {checked:5d} {status}")
        if error:
            problems.append(f"chain {index}: {error}")
    summary.append(f"steps {len(steps)}, clocks {' '.join(clocks)}, parse {parse_time:.1f} s, "
                   f"compile {compile_time:.1f} s, simulation {sim_time:.1f} s")
    (work / "summary.txt").write_text("\n".join(summary + problems) + "\n")
    print("\n".join(summary))
    for problem in problems:
        print(f"  {problem}")

    flop_count = sum(kind == "flop" for kind in design.kinds)
    result = "FAIL" if problems else "PASS"
    print(f"scan_shift: {result} {module.name} {netlist.name}: {len(sim_chains)} chains, "
          f"{flop_count} scan flops, {len(problems)} problems, {time.monotonic() - started:.0f} s")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
