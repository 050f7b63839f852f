#!/usr/bin/env python3
# Scan shift through every chain
# Seen to fail on copies of the placed bank: one scan flop's SE tied to 1'b0 fails the simulation,
# and two flops with their SI nets swapped fail the trace (scan flops on no chain).

import argparse
import json
import random
import re
import sys
import time
from pathlib import Path

# Pins held for shift by the specification, where the level has them; other inputs are held at 0
SHIFT_PINS = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "reg_rst_n": 1}

PERIOD_NS = 10
MIN_PATTERN = 64

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;.:=\#])
  | (?P<other>.)
""", re.X | re.S)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg", "logic"}


class TraceError(Exception):
    pass


def report(message):
    print(f"scan: {message}", flush=True)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        if kind == "other":
            raise TraceError(f"unexpected character {match.group()!r} at offset {match.start()}")
        yield kind, match.group()


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


# Structural netlist as written by the layout tools
class NetlistParser:
    def __init__(self, text, path):
        self.items = list(tokens(text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise TraceError(f"{self.path}: unexpected end of file")
        value = self.items[self.position][1]
        if expected is not None and value != expected:
            raise TraceError(f"{self.path}: expected {expected!r}, found {value!r} at token {self.position}")
        self.position += 1
        return value

    def modules(self):
        found = {}
        while self.peek() is not None:
            word = self.take()
            if word != "module":
                raise TraceError(f"{self.path}: unexpected {word!r} outside a module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.skip_group()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word != ",":
                    module.port_order.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in DECLARATIONS:
                self.declaration(module, word)
            elif word == "assign":
                self.assign(module)
            else:
                self.instance(module, word)

    def skip_group(self):
        self.take("#")
        depth = 0
        while True:
            word = self.take()
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
                if depth == 0:
                    return

    def number(self):
        return int(self.take())

    def declaration(self, module, kind):
        while self.peek() in DECLARATIONS:
            self.take()
        span = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take()
            if span is not None:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            word = self.take()
            if word == ";":
                return
            if word != ",":
                raise TraceError(f"{self.path}: unexpected {word!r} in a declaration of {module.name}")

    def expression(self, module):
        word = self.peek()
        if word == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                word = self.take()
                if word == "}":
                    return bits
                if word != ",":
                    raise TraceError(f"{self.path}: unexpected {word!r} in a concatenation")
        kind, word = self.items[self.position]
        self.position += 1
        if kind == "number":
            value = re.sub(r"\s", "", word)
            if "'" not in value:
                raise TraceError(f"{self.path}: unsized constant {value} in a connection")
            width, digits = value.split("'")
            radix = {"b": 2, "o": 8, "d": 10, "h": 16}[digits.lstrip("sS")[0].lower()]
            digits = digits.lstrip("sS")[1:].replace("_", "")
            count = int(width) if width else 32
            if re.search(r"[xXzZ?]", digits):
                return [f"<{digits.lower()}>"] * count
            number = int(digits, radix)
            return [f"<{(number >> i) & 1}>" for i in range(count - 1, -1, -1)]
        if kind not in ("name", "escaped"):
            raise TraceError(f"{self.path}: unexpected {word!r} in a connection")
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{word}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{word}[{msb}]"]
        return module.bits(word)

    def assign(self, module):
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise TraceError(f"{self.path}: assignment of {len(right)} bits to {len(left)}")
        module.assigns.extend(zip(left, right))

    def instance(self, module, master):
        if self.peek() == "#":
            self.skip_group()
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            word = self.take()
            if word == ",":
                continue
            if word != ".":
                raise TraceError(f"{self.path}: {name} connects pins by order")
            pin = self.take()
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances[name] = (master, connections)


def parse_netlist(path, copies):
    started = time.monotonic()
    text = Path(path).read_text()
    modules = NetlistParser(text, path).modules()
    if len(modules) != 1:
        raise TraceError(f"{path} holds {len(modules)} modules, expected one")
    module = next(iter(modules.values()))
    count = len(module.instances)
    report(f"read {path}: {module.name}, {count} instances in {time.monotonic() - started:.1f} s")

    # Simulate the text that was traced, even if the flow rewrites the netlist meanwhile
    copy = Path(copies) / f"{module.name}.v"
    copy.write_text(text)
    return module, copy.resolve()


# Cell and macro models: pin directions and widths, and which cells are buffers or inverters
class Cell:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.directions = {}
        self.ranges = {}
        self.kind = "logic"

    def pin_bits(self, pin):
        if pin in self.ranges:
            msb, lsb = self.ranges[pin]
            step = -1 if msb >= lsb else 1
            return [f"{pin}[{i}]" for i in range(msb, lsb + step, step)]
        return [pin]


MODEL_MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", re.M | re.S)
MODEL_PORT = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
MODEL_GATE = re.compile(r"^\s*(buf|not|and|or|nand|nor|xor|xnor|altos_\w+|assign)\b[^;]*;", re.M)


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)


def read_models(path, cells):
    text = strip_comments(Path(path).read_text())
    for match in MODEL_MODULE.finditer(text):
        name, header, body = match.groups()
        if name in cells:
            continue
        cell = Cell(name, str(path))
        header = header or ""
        # Ports in the header carry the last direction on, ports in the body end with a semicolon
        direction = span = None
        for part in header.split(","):
            declared = MODEL_PORT.match(part)
            if declared:
                direction = declared.group(1)
                span = (int(declared.group(2)), int(declared.group(3))) if declared.group(2) else None
                part = declared.group(4)
            if direction:
                cell.directions[part.strip()] = direction
                if span:
                    cell.ranges[part.strip()] = span
        for statement in body.split("specify")[0].split(";"):
            declared = MODEL_PORT.match(statement)
            if not declared:
                continue
            for pin in re.split(r"[\s,]+", declared.group(4).strip()):
                cell.directions[pin] = declared.group(1)
                if declared.group(2):
                    cell.ranges[pin] = (int(declared.group(2)), int(declared.group(3)))
        function = body.split("specify")[0]
        gates = MODEL_GATE.findall(function)
        outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
        inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
        if len(outputs) == 1 and len(inputs) == 1 and gates in (["buf"], ["not"]):
            cell.kind = "buffer" if gates == ["buf"] else "inverter"
        elif "SI" in cell.directions and "CLK" in cell.directions:
            cell.kind = "scan_flop"
        elif "GCLK" in cell.directions and "CLK" in cell.directions:
            cell.kind = "clock_gate"
        cells[name] = cell


def threshold_base(master):
    match = re.match(r"^(.*_ASAP7_75t_)(L|SL)$", master)
    return (match.group(1) + "R", match.group(2)) if match else (master, None)


# Pick the kit files that hold the masters, with renamed copies for the other thresholds
def resolve_models(masters, model_dir, extra_models, out_dir):
    cells = {}
    for path in extra_models:
        read_models(path, cells)
    kit = {}
    kit_files = sorted(Path(model_dir).glob("*.v"))
    if not kit_files:
        raise TraceError(f"no cell models in {model_dir}")
    for path in kit_files:
        read_models(path, kit)
    report(f"models: {len(kit)} cells in {len(kit_files)} files of {model_dir}")

    files = [str(Path(path).resolve()) for path in extra_models]
    needed = {}
    missing = []
    for master in sorted(masters):
        if master in cells:
            continue
        base, threshold = threshold_base(master)
        if base not in kit:
            missing.append(master)
            continue
        needed.setdefault((kit[base].path, threshold), []).append(master)
    if missing:
        raise TraceError(f"no model for {len(missing)} masters: {' '.join(missing[:10])}")

    copies = Path(out_dir) / "models"
    copies.mkdir(parents=True, exist_ok=True)
    for (path, threshold), names in sorted(needed.items(), key=lambda item: (item[0][0], item[0][1] or "")):
        if threshold is None:
            files.append(path)
            for name in names:
                cells[name] = kit[name]
            continue
        text = Path(path).read_text()
        renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text)
        copy = copies / Path(path).name.replace("_RVT_", f"_{threshold}VT_")
        if not copy.exists() or copy.read_text() != renamed:
            copy.write_text(renamed)
        files.append(str(copy.resolve()))
        for name in names:
            source = kit[threshold_base(name)[0]]
            cell = Cell(name, str(copy))
            cell.directions, cell.ranges, cell.kind = source.directions, source.ranges, source.kind
            cells[name] = cell
    return cells, files


# Drivers of every net of a module
class Connectivity:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.drivers = {}
        self.pins = {}
        for name, direction in module.directions.items():
            if direction == "input":
                for bit in module.bits(name):
                    self.drivers[bit] = ("port", bit, None)
        for left, right in module.assigns:
            self.add_driver(left, ("assign", right, None))
        for name, (master, connections) in module.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise TraceError(f"{module.name}: no model for {master} ({name})")
            pins = {}
            for pin, nets in connections.items():
                pin_bits = cell.pin_bits(pin)
                if len(nets) not in (0, len(pin_bits)):
                    raise TraceError(f"{module.name}: {name}.{pin} has {len(nets)} bits, {master} has {len(pin_bits)}")
                for pin_bit, net in zip(pin_bits, nets):
                    pins[pin_bit] = net
                    if cell.directions.get(pin) == "output":
                        self.add_driver(net, ("cell", name, pin_bit))
            self.pins[name] = pins

    def add_driver(self, net, driver):
        if net.startswith("<"):
            return
        if net in self.drivers:
            raise TraceError(f"{self.module.name}: net {net} has two drivers")
        self.drivers[net] = driver

    def master(self, name):
        return self.cells[self.module.instances[name][0]]

    # Follow a net back through buffers and inverters to the first other driver
    def source(self, net):
        inversions = 0
        for _ in range(10000):
            if net.startswith("<"):
                return ("constant", net, None), inversions
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", net, None), inversions
            kind, name, pin = driver
            if kind == "assign":
                net = name
                continue
            if kind == "port":
                return driver, inversions
            cell = self.master(name)
            if cell.kind in ("buffer", "inverter"):
                inversions += cell.kind == "inverter"
                inputs = [bit for bit, value in self.pins[name].items()
                          if cell.directions.get(bit.split("[")[0]) == "input"]
                net = self.pins[name][inputs[0]]
                continue
            return driver, inversions
        raise TraceError(f"{self.module.name}: loop of buffers at {net}")

    # Port that clocks a pin, through buffers, inverters and clock gates
    def clock_root(self, net):
        for _ in range(1000):
            (kind, name, pin), _ = self.source(net)
            if kind == "port":
                return name
            if kind == "cell" and self.master(name).kind == "clock_gate" and pin == "GCLK":
                net = self.pins[name].get("CLK", "<x>")
                continue
            raise TraceError(f"{self.module.name}: clock net {net} comes from {kind} {name}")
        raise TraceError(f"{self.module.name}: loop in the clock of {net}")


def port_index(bit):
    match = re.match(r"^(.*)\[(\d+)\]$", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, 0)


# Chains of a module, each traced from its scan output back to its scan input
def trace_chains(module, cells, blocks, scan_in, scan_out):
    started = time.monotonic()
    links = Connectivity(module, cells)
    if scan_in not in module.directions or scan_out not in module.directions:
        raise TraceError(f"{module.name}: no {scan_in} or {scan_out} port")
    # Spare flops (spare_*) are tied off and belong to no chain
    flops = {name for name, (master, _) in module.instances.items()
             if cells[master].kind == "scan_flop" and not name.startswith("spare_")}
    block_chains = {}
    for name, (master, _) in module.instances.items():
        if master in blocks:
            for chain in blocks[master]["chains"]:
                block_chains[(name, chain["scan_out"])] = chain

    chains = []
    owner = {}
    problems = []
    for out_bit in module.bits(scan_out):
        elements = []
        through = []
        flop_count = 0
        inverters = 0
        inversions = 0
        clocks = set()
        net = out_bit
        start = None
        try:
            while start is None:
                (kind, name, pin), inverted = links.source(net)
                inverters += inverted
                inversions += inverted
                if kind == "port":
                    if port_index(name) != (scan_in, port_index(out_bit)[1]):
                        raise TraceError(f"{out_bit} starts at port {name}")
                    start = name
                elif kind == "cell" and name in flops and pin in ("Q", "QN"):
                    if name in owner or name in elements:
                        raise TraceError(f"{out_bit} reaches {name} again, already on {owner.get(name, out_bit)}")
                    elements.append(name)
                    flop_count += 1
                    inversions += pin == "QN"
                    clocks.add(links.clock_root(links.pins[name].get("CLK", "<x>")))
                    net = links.pins[name].get("SI", "<x>")
                elif kind == "cell" and (name, pin) in block_chains:
                    chain = block_chains[(name, pin)]
                    key = f"{name}/{pin}"
                    if key in owner or key in elements:
                        raise TraceError(f"{out_bit} reaches {key} again")
                    elements.append(key)
                    through.append(f"{name} {chain['scan_in']} to {chain['scan_out']}")
                    flop_count += chain["length"]
                    inverters += chain["inverters"]
                    inversions += chain["inversions"]
                    clocks.add(links.clock_root(links.pins[name].get(chain["clock"], "<x>")))
                    net = links.pins[name].get(chain["scan_in"], "<x>")
                elif kind == "cell":
                    raise TraceError(f"{out_bit} reaches {name} ({links.master(name).name}) at pin {pin}")
                else:
                    raise TraceError(f"{out_bit} reaches {kind} net {name}")
        except TraceError as error:
            problems.append(f"chain to {out_bit} cannot be traced: {error}")
            continue
        if len(clocks) != 1:
            problems.append(f"chain {start} to {out_bit} has flops of clocks {' '.join(sorted(clocks)) or 'none'}")
            continue
        for element in elements:
            owner[element] = out_bit
        chains.append({
            "scan_in": start,
            "scan_out": out_bit,
            "clock": clocks.pop(),
            "length": flop_count,
            "inverters": inverters,
            "inversions": inversions,
            "parity": inversions % 2,
            "through": list(reversed(through)),
        })

    # Every scan flop and every chain of a block on exactly one chain
    starts = {}
    for chain in chains:
        starts.setdefault(chain["scan_in"], []).append(chain["scan_out"])
    for bit, outs in sorted(starts.items()):
        if len(outs) > 1:
            problems.append(f"{bit} starts {len(outs)} chains: {' '.join(outs)}")
    for bit in module.bits(scan_in):
        if bit not in starts and not any(problem.startswith("chain to") for problem in problems):
            problems.append(f"{bit} starts no chain")
    unchained = sorted(flops - set(owner))
    if unchained:
        problems.append(f"{len(unchained)} of {len(flops)} scan flops are on no chain, such as {' '.join(unchained[:5])}")
    for name, pin in block_chains:
        if f"{name}/{pin}" not in owner:
            problems.append(f"chain of {name} to {pin} is on no chain of {module.name}")

    report(f"{module.name}: {len(flops)} scan flops, {len(block_chains)} block chains, "
           f"{len(chains)} chains traced in {time.monotonic() - started:.1f} s")
    for chain in chains:
        report(f"{module.name}: {chain['scan_in']} to {chain['scan_out']} on {chain['clock']}, "
               f"{chain['length']} flops, {chain['inverters']} inverters, parity {chain['parity']}"
               + (f", through {', '.join(chain['through'])}" if chain["through"] else ""))
    if problems:
        for problem in problems:
            report(f"{module.name}: {problem}")
        raise TraceError(f"{module.name}: the scan chains fail {len(problems)} of the checks")
    return {"module": module.name, "flops": len(flops), "chains": chains}


def testbench(module, chains, seed, scan_in, scan_out):
    clocks = sorted({chain["clock"] for chain in chains}, key=lambda name: (name != "clk", name))
    generator = random.Random(seed)
    order = sorted(chains, key=lambda chain: port_index(chain["scan_out"])[1])
    patterns = [max(chain["length"], MIN_PATTERN) for chain in order]
    cycles = max(chain["length"] + pattern for chain, pattern in zip(order, patterns))
    lines = []
    emit = lines.append

    def array(kind, name, values):
        emit(f"  localparam {kind} {name} [CHAINS] = '{{{', '.join(str(value) for value in values)}}};")

    emit("// Scan shift of " + module.name)
    emit("`timescale 1ns/1ps")
    emit("")
    emit("module scan_shift_tb;")
    emit(f"  localparam int CHAINS = {len(order)};")
    emit(f"  localparam int CYCLES = {cycles};")
    array("int", "SCAN_IN", [port_index(chain["scan_in"])[1] for chain in order])
    array("int", "SCAN_OUT", [port_index(chain["scan_out"])[1] for chain in order])
    array("int", "LENGTH", [chain["length"] for chain in order])
    array("int", "PATTERN", patterns)
    array("bit", "PARITY", [chain["parity"] for chain in order])
    array("int", "CLOCK", [clocks.index(chain["clock"]) for chain in order])
    array("int unsigned", "SEED", [generator.randrange(1, 1 << 32) for _ in order])
    emit("")

    # Ports of the level
    connections = []
    for name in module.port_order:
        direction = module.directions[name]
        span = module.ranges.get(name)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        if direction == "input":
            value = SHIFT_PINS.get(name, 0)
            emit(f"  logic {width}{name} = '{value};")
        else:
            emit(f"  wire {width}{name};")
        connections.append(f".{name}({name})")
    emit("")
    emit(f"  {module.name} dut (")
    emit(",\n".join(f"    {item}" for item in connections))
    emit("  );")
    emit("""
  bit history [CHAINS][CYCLES];
  int unsigned state [CHAINS];
  int errors [CHAINS];
  int passed = 0;
  int failed = 0;

  // Draw the next bit of a chain's pattern
  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][31];
  endfunction

  task automatic pulse(int clock);
    case (clock)""")
    for index, clock in enumerate(clocks):
        emit(f"      {index}: begin {clock} = 1'b1; #({PERIOD_NS / 2}); {clock} = 1'b0; #({PERIOD_NS / 2}); end")
    emit(f"""      default: $fatal(1, "scan: no clock %0d", clock);
    endcase
  endtask

  // Shift every chain of one clock, and compare its output with its input one chain length before
  task automatic shift(int clock, string name);
    int total = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CLOCK[chain] == clock && LENGTH[chain] + PATTERN[chain] > total)
        total = LENGTH[chain] + PATTERN[chain];
    $display("scan: shifting %0d cycles on %s", total, name);
    for (int cycle = 0; cycle < total; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (CLOCK[chain] == clock) begin
          history[chain][cycle] = next_bit(chain);
          @SCAN_IN@[SCAN_IN[chain]] = history[chain][cycle];
        end
      #({PERIOD_NS / 2 - 1});
      for (int chain = 0; chain < CHAINS; chain++)
        if (CLOCK[chain] == clock && cycle >= LENGTH[chain] && cycle < LENGTH[chain] + PATTERN[chain]) begin
          logic expected = history[chain][cycle - LENGTH[chain]] ^ PARITY[chain];
          if (@SCAN_OUT@[SCAN_OUT[chain]] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("scan: @SCAN_OUT@[%0d] at cycle %0d is %b, expected %b (bit %0d of the pattern)",
                       SCAN_OUT[chain], cycle, @SCAN_OUT@[SCAN_OUT[chain]], expected, cycle - LENGTH[chain]);
          end
        end
      #1;
      pulse(clock);
      if ((cycle + 1) % 1000 == 0)
        $display("scan: %s cycle %0d of %0d", name, cycle + 1, total);
    end
    for (int chain = 0; chain < CHAINS; chain++)
      if (CLOCK[chain] == clock) begin
        if (errors[chain] == 0) begin
          passed++;
          $display("scan: chain @SCAN_IN@[%0d] to @SCAN_OUT@[%0d] on %s, %0d flops, parity %0d: passed, %0d bits",
                   SCAN_IN[chain], SCAN_OUT[chain], name, LENGTH[chain], PARITY[chain], PATTERN[chain]);
        end else begin
          failed++;
          $display("scan: chain @SCAN_IN@[%0d] to @SCAN_OUT@[%0d] on %s, %0d flops, parity %0d: FAILED, %0d of %0d bits wrong",
                   SCAN_IN[chain], SCAN_OUT[chain], name, LENGTH[chain], PARITY[chain], errors[chain], PATTERN[chain]);
        end
      end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = SEED[chain];
      errors[chain] = 0;
    end
    #({PERIOD_NS});""")
    for index, clock in enumerate(clocks):
        emit(f'    shift({index}, "{clock}");')
    emit("""    $display("scan: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "scan: shift failed");
    $finish;
  end
endmodule""")
    return "\n".join(lines).replace("@SCAN_IN@", scan_in).replace("@SCAN_OUT@", scan_out) + "\n"


def prepare(options):
    out_dir = Path(options.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    for stale in ("chains.json", "sources.f", "scan_shift_tb.sv", "sim.log", "sim.status"):
        (out_dir / stale).unlink(missing_ok=True)

    copies = out_dir / "netlists"
    copies.mkdir(exist_ok=True)
    level, level_path = parse_netlist(options.netlist, copies)
    blocks = {}
    block_modules = {}
    for path in options.block:
        module, copy = parse_netlist(path, copies)
        if module.name == level.name or module.name in block_modules:
            raise TraceError(f"{path} holds {module.name} a second time")
        block_modules[module.name] = (module, copy)
    masters = {master for master, _ in level.instances.values()}
    for module, _ in block_modules.values():
        masters |= {master for master, _ in module.instances.values()}
    masters -= set(block_modules)
    cells, files = resolve_models(masters, options.models, options.macro_model, out_dir)

    # Blocks first, since a level takes their chains as single elements
    for name, (module, path) in block_modules.items():
        blocks[name] = trace_chains(module, cells, {}, options.scan_in, options.scan_out)
        block_cell = Cell(name, str(path))
        block_cell.directions = dict(module.directions)
        block_cell.ranges = dict(module.ranges)
        block_cell.kind = "block"
        cells[name] = block_cell
    result = trace_chains(level, cells, blocks, options.scan_in, options.scan_out)

    bench = out_dir / "scan_shift_tb.sv"
    bench.write_text(testbench(level, result["chains"], options.seed, options.scan_in, options.scan_out))
    files.extend(str(path) for _, path in block_modules.values())
    files.append(str(level_path))
    files.append(str(bench.resolve()))
    (out_dir / "sources.f").write_text("\n".join(files) + "\n")
    summary = {"level": level.name, "netlist": str(options.netlist), "blocks": blocks, **result}
    (out_dir / "chains.json").write_text(json.dumps(summary, indent=1) + "\n")
    report(f"wrote {bench} and {out_dir / 'sources.f'} ({len(files)} files)")


def check(options):
    out_dir = Path(options.out)
    summary = json.loads((out_dir / "chains.json").read_text())
    status_file = out_dir / "sim.status"
    status = status_file.read_text().strip() if status_file.exists() else "missing"
    log = (out_dir / "sim.log").read_text() if (out_dir / "sim.log").exists() else ""
    problems = []
    if status != "0":
        problems.append(f"the simulator exited with status {status}")
    passed = 0
    for chain in summary["chains"]:
        pattern = (rf"scan: chain {re.escape(chain['scan_in'])} to {re.escape(chain['scan_out'])} "
                   rf"on {chain['clock']}, {chain['length']} flops, parity {chain['parity']}: passed")
        if re.search(pattern, log):
            passed += 1
        else:
            problems.append(f"no pass for {chain['scan_in']} to {chain['scan_out']}")
    closing = f"scan: {len(summary['chains'])} passed, 0 failed"
    if closing not in log.splitlines():
        problems.append(f"no closing line '{closing}'")
    for problem in problems:
        report(f"{summary['level']}: {problem}")
    failed = len(summary["chains"]) - passed
    print(f"{summary['level']}: {passed} passed, {failed} failed")
    return 0 if not problems else 1


def main():
    parser = argparse.ArgumentParser(description="scan shift testbench of a placed or routed level")
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="trace the chains and write the testbench and file list")
    setup.add_argument("--netlist", required=True, help="netlist of the level")
    setup.add_argument("--block", action="append", default=[], help="netlist of a hardened block the level holds")
    setup.add_argument("--models", required=True, help="folder of the kit's cell models")
    setup.add_argument("--macro-model", action="append", default=[], help="model of a macro")
    setup.add_argument("--scan-in", default="scan_in")
    setup.add_argument("--scan-out", default="scan_out")
    setup.add_argument("--seed", type=int, default=1)
    setup.add_argument("--out", required=True, help="folder for the testbench and results")
    verdict = commands.add_parser("check", help="judge the simulation log against the traced chains")
    verdict.add_argument("--out", required=True)
    options = parser.parse_args()
    try:
        if options.command == "prepare":
            prepare(options)
            return 0
        return check(options)
    except (TraceError, OSError, ValueError, KeyError) as error:
        report(f"failed: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
