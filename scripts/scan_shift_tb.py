#!/usr/bin/env python3
# ============================================================================
# scan_shift_tb.py    Scan chain trace and shift testbench generator
# ============================================================================

import argparse
import json
import math
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

REPO = Path(os.path.abspath(__file__)).parent.parent

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S",
    re.S,
)

# Cells that a scan path may pass through, by master name
BUFFER      = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
INVERTER    = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE  = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
SCAN_FLOP   = re.compile(r"^sky130_fd_sc_hd__(sdf|sedf)\w*_\d+$")
PLAIN_FLOP  = re.compile(r"^sky130_fd_sc_hd__(df|edf)\w*_\d+$")

KEYWORDS = {"input", "output", "inout", "reg", "wire", "logic", "signed"}

# The pattern is a random stretch of the chain length plus this many bits
RANDOM_EXTRA = 64

# Reset pulse and shift start, in ns. Every reset is held longer than the
# longest minimum length, and released away from every clock edge.
RESET_RELEASE = 423.0
SHIFT_START   = 500.0


def fail(message):
    print(f"scan_shift_tb: {message}", file=sys.stderr)
    sys.exit(1)


def strip_name(token):
    return token[1:] if token.startswith("\\") else token


def relative(path):
    try:
        return os.path.relpath(os.path.abspath(path), REPO)
    except ValueError:
        return str(path)


# ----------------------------------------------------------------------------
# Design configuration
# ----------------------------------------------------------------------------

def design_value(name):
    command = ["tclsh", "flow/scripts/design_value.tcl", name]
    result = subprocess.run(command, cwd=REPO, capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        fail(f"no design value {name}: {result.stderr.strip()}")
    return result.stdout.strip()


class Configuration:
    def __init__(self):
        path = REPO / "design.json"
        try:
            description = json.loads(path.read_text())
            self.top = description["top"]
            clock_ports = [clock["port"] for clock in description["clocks"]]
            resets = [description["reset"]] + description.get("more_resets", [])
            self.resets = [(reset["port"], reset["active"]) for reset in resets]
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"{path} cannot be read: {error}")
        if not clock_ports:
            fail(f"{path} names no clock")
        for port, active in self.resets:
            if active not in ("low", "high"):
                fail(f"{path}: reset {port} is active {active}")

        # Every clock shifts at the scan shift period
        try:
            period = float(design_value("scan_shift_period"))
        except ValueError:
            fail("scan_shift_period is no number")
        self.periods     = {port: period for port in clock_ports}
        self.scan_enable = design_value("scan_enable")
        self.test_port   = design_value("test_mode_port")
        self.scan_input  = design_value("scan_in_port")
        self.scan_output = design_value("scan_out_port")
        self.control     = clock_ports + [port for port, active in self.resets] + \
            [self.scan_enable, self.test_port, self.scan_input, self.scan_output]

        # Spare flops belong on no chain
        result = subprocess.run(["tclsh", "flow/scripts/design_value.tcl", "spare_prefix"],
                                cwd=REPO, capture_output=True, text=True)
        self.spare_prefix = result.stdout.strip() + "_" if result.returncode == 0 and result.stdout.strip() else None

        # SPARE_MODE=after reads the netlist of a metal change, whose spare
        # flops in use are registers like any other
        self.spare_mode = os.environ.get("SPARE_MODE") or "built"
        if self.spare_mode not in ("built", "after"):
            fail(f"SPARE_MODE is '{self.spare_mode}', neither built nor after")
        if self.spare_mode == "after" and not self.spare_prefix:
            fail("no spare_prefix in the design configuration")


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def read_models(paths):
    """Return {module: set of output pins} of the simulation models."""
    outputs = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            found = set()
            for declaration in re.finditer(r"\boutput\b((?:\s*(?:reg|wire|logic|signed|\[[^\]]*\]))*)\s*([A-Za-z_][\w\s,]*)", match.group(2) + ";" + match.group(3)):
                for word in re.split(r"[\s,]+", declaration.group(2).strip()):
                    if word in KEYWORDS:
                        break
                    if word:
                        found.add(word)
            outputs.setdefault(match.group(1), set()).update(found)
    if not outputs:
        fail("no module found in the cell models")
    return outputs


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Instance:
    def __init__(self, name, master):
        self.name   = name
        self.master = master
        self.pins   = {}
        self.spans  = {}


class Netlist:
    def __init__(self, path, models):
        self.path      = Path(path)
        self.text      = self.path.read_text()
        self.ports     = {}
        self.widths    = {}
        self.instances = {}
        self.drivers   = {}
        self.loads     = defaultdict(list)
        self.parse()
        self.connect(models)

    # Tokens with their offsets, so that a pin connection can be edited in place
    def parse(self):
        tokens = [(match.group(), match.start(), match.end()) for match in TOKEN.finditer(self.text)
                  if not match.group().startswith(("//", "/*", "(*"))]
        self.tokens = tokens
        modules = [index for index, token in enumerate(tokens) if token[0] == "module"]
        if len(modules) != 1:
            fail(f"{self.path}: {len(modules)} modules, a flat netlist of one module is expected")
        self.top = strip_name(tokens[modules[0] + 1][0])
        position = self.skip(modules[0])
        pending = []

        while position < len(tokens):
            word = tokens[position][0]
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire", "supply0", "supply1"):
                position = self.declaration(position)
            elif word == "assign":
                pending.append(position)
                position = self.skip(position)
            elif word in ("reg", "parameter", "localparam", "defparam"):
                fail(f"{self.path}: unexpected {word} in a structural netlist")
            else:
                position = self.instance(position)

        # Assignments become buffers once every width is known
        for number, position in enumerate(pending):
            equals = position + 1
            while tokens[equals][0] != "=":
                equals += 1
            end = self.skip(position) - 1
            left = self.expression(position + 1, equals)
            right = self.expression(equals + 1, end)
            if len(left) != len(right):
                fail(f"{self.path}: assignment of unequal widths near offset {tokens[position][1]}")
            for bit, (target, source) in enumerate(zip(left, right)):
                instance = Instance(f"assign {number}.{bit}", "assign")
                instance.pins = {"A": [source], "X": [target]}
                self.instances[instance.name] = instance

    def skip(self, position):
        depth = 0
        while position < len(self.tokens):
            word = self.tokens[position][0]
            if word in "({":
                depth += 1
            elif word in ")}":
                depth -= 1
            elif word == ";" and depth == 0:
                return position + 1
            position += 1
        fail(f"{self.path}: unterminated statement")

    def declaration(self, position):
        kind = self.tokens[position][0]
        end = self.skip(position) - 1
        index = position + 1
        width = None
        names = []
        while index < end:
            word = self.tokens[index][0]
            if word == "[":
                width = (int(self.tokens[index + 1][0]), int(self.tokens[index + 3][0]))
                index += 5
                continue
            if word not in (",", "wire", "reg", "signed"):
                names.append(strip_name(word))
            index += 1
        for name in names:
            if width:
                self.widths[name] = width
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
        return end + 1

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def expression(self, start, end):
        """Bits of tokens[start:end], most significant first."""
        bits = []
        index = start
        while index < end:
            word = self.tokens[index][0]
            if word in ("{", "}", ","):
                index += 1
            elif "'" in word:
                size, value = word.split("'")
                value = value.lstrip("sS")
                base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
                digits = value[1:].replace("_", "")
                count = int(size) if size else 32
                if re.search(r"[xXzZ?]", digits):
                    bits.extend(["const:x"] * count)
                else:
                    number = int(digits, base)
                    bits.extend(f"const:{(number >> bit) & 1}" for bit in range(count - 1, -1, -1))
                index += 1
            elif word.isdigit():
                fail(f"{self.path}: unsized constant near offset {self.tokens[index][1]}")
            else:
                name = strip_name(word)
                if index + 1 < end and self.tokens[index + 1][0] == "[":
                    first = int(self.tokens[index + 2][0])
                    if self.tokens[index + 3][0] == ":":
                        last = int(self.tokens[index + 4][0])
                        step = -1 if first >= last else 1
                        bits.extend(f"{name}[{bit}]" for bit in range(first, last + step, step))
                        index += 6
                    else:
                        bits.append(f"{name}[{first}]")
                        index += 4
                else:
                    bits.extend(self.bits(name))
                    index += 1
        return bits

    def instance(self, position):
        tokens = self.tokens
        master = strip_name(tokens[position][0])
        if tokens[position + 1][0] == "#":
            fail(f"{self.path}: parameterized instance of {master}")
        instance = Instance(strip_name(tokens[position + 1][0]), master)
        if tokens[position + 2][0] != "(":
            fail(f"{self.path}: cannot read the instance {instance.name}")
        end = self.skip(position) - 1
        index = position + 3
        while index < end:
            word = tokens[index][0]
            if word in (",", ")"):
                index += 1
                continue
            if word != ".":
                fail(f"{self.path}: {instance.name} is connected by position")
            pin = strip_name(tokens[index + 1][0])
            open_index = index + 2
            depth = 0
            close = open_index
            while True:
                if tokens[close][0] == "(":
                    depth += 1
                elif tokens[close][0] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                close += 1
            instance.pins[pin] = self.expression(open_index + 1, close)
            instance.spans[pin] = (tokens[open_index][2], tokens[close][1])
            index = close + 1
        if instance.name in self.instances:
            fail(f"{self.path}: instance {instance.name} appears twice")
        self.instances[instance.name] = instance
        return end + 1

    def connect(self, models):
        for name, direction in self.ports.items():
            if direction == "input":
                for bit in self.bits(name):
                    self.drivers[bit] = ("port", name)
        unknown = set()
        for instance in self.instances.values():
            if instance.master == "assign":
                outputs = {"X"}
            elif instance.master in models:
                outputs = models[instance.master]
            else:
                unknown.add(instance.master)
                continue
            for pin, bits in instance.pins.items():
                for bit in bits:
                    if bit.startswith("const:"):
                        continue
                    if pin in outputs:
                        self.drivers[bit] = (instance, pin)
                    else:
                        self.loads[bit].append((instance, pin))
        if unknown:
            fail(f"{self.path}: no simulation model for {', '.join(sorted(unknown))}")

    def port_bits(self, name):
        return self.bits(name) if name in self.ports else []


# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

def read_report(path):
    """Return {chain: (clock, [instance, ...])} in chain order."""
    path = Path(path)
    if not path.is_file():
        fail(f"no chain report {path}")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
        # The database escapes brackets in names that the netlist writes bare
        chain, clock, name = int(fields[0]), fields[1], re.sub(r"\\(.)", r"\1", fields[2])
        entry = chains.setdefault(chain, (clock, []))
        if entry[0] != clock:
            fail(f"{path}:{number}: chain {chain} changes clock to {clock}")
        entry[1].append(name)
    if not chains:
        fail(f"{path}: no chain")
    return chains


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

def transparent_output(instance):
    """Output pin and inversion of a buffer, inverter or assignment."""
    if instance.master == "assign" or BUFFER.match(instance.master):
        return "X", 0
    if INVERTER.match(instance.master):
        return "Y", 1
    return None, 0


def scan_endpoints(netlist, start, scan_outputs):
    """Flop scan inputs and scan output bits that the net start reaches through buffers."""
    endpoints = []
    stack = [(start, 0)]
    visited = set()
    while stack:
        bit, inverted = stack.pop()
        if bit in visited:
            continue
        visited.add(bit)
        if bit in scan_outputs:
            endpoints.append(("port", bit, inverted))
        for instance, pin in netlist.loads.get(bit, []):
            if pin == "SCD" and SCAN_FLOP.match(instance.master):
                endpoints.append(("flop", instance.name, inverted))
            elif pin == "A":
                output, flip = transparent_output(instance)
                if output:
                    for next_bit in instance.pins.get(output, []):
                        stack.append((next_bit, inverted ^ flip))
    return endpoints


def trace_chain(netlist, config, chain, scan_outputs, owner):
    """Flops from the chain's scan input bit to its scan output bit, the
    inversion and any fault."""
    flops = []
    inverted = 0
    first = f"{config.scan_input}[{chain}]"
    last = f"{config.scan_output}[{chain}]"
    sources = [(first, 0)]
    if first not in netlist.drivers:
        return flops, inverted, f"no port {first}"
    while True:
        where = f"after {flops[-1]}" if flops else f"from {first}"
        endpoints = []
        for source, flip in sources:
            for kind, target, value in scan_endpoints(netlist, source, scan_outputs):
                endpoints.append((kind, target, value ^ flip))
        if not endpoints:
            return flops, inverted, f"stops {where} ({len(flops)} flops) without reaching a scan input or {last}"
        if len(endpoints) > 1:
            targets = ", ".join(target for kind, target, value in endpoints[:3])
            return flops, inverted, f"forks {where} into {targets}"
        kind, target, value = endpoints[0]
        inverted ^= value
        if kind == "port":
            if target != last:
                return flops, inverted, f"reaches {target} instead of {last}"
            return flops, inverted, None
        if target in owner:
            return flops, inverted, f"runs {where} into {target}, already on chain {owner[target]}"
        owner[target] = chain
        flops.append(target)

        # Q_N would carry the chain inverted
        instance = netlist.instances[target]
        sources = [(instance.pins[pin][0], flip) for pin, flip in (("Q", 0), ("Q_N", 1)) if instance.pins.get(pin)]


def clock_of(netlist, instance):
    """Clock port and capturing edge of a flop, or None and the reason."""
    if "CLK" in instance.pins:
        bit, inverted = instance.pins["CLK"][0], 0
    elif "CLK_N" in instance.pins:
        bit, inverted = instance.pins["CLK_N"][0], 1
    else:
        return None, "has no clock connection"
    for _ in range(10000):
        driver = netlist.drivers.get(bit)
        if driver is None:
            return None, f"clock net {bit} has no driver"
        if driver[0] == "port":
            return (driver[1], "falling" if inverted else "rising"), None
        cell, pin = driver
        output, flip = transparent_output(cell)
        if output:
            bit, inverted = cell.pins["A"][0], inverted ^ flip
        elif CLOCK_GATE.match(cell.master):
            bit = cell.pins["CLK"][0]
        else:
            return None, f"clock net {bit} is driven by {cell.master} {cell.name}"
    return None, f"clock net {bit} loops"


def latency(edges):
    """Cycles from the chain's input to its output, with the input driven a
    quarter period after the rising edge and the output sampled at seven
    eighths."""
    time = 0.25
    for edge in edges:
        if edge == "rising":
            time = math.floor(time) + 1
        else:
            time = math.floor(time - 0.5) + 1.5
    return math.floor(time)


def spare_in_use(netlist, config, instance):
    """True when an input of a spare is on a net that no tie cell of its own
    island drives, or its output drives a load."""
    match = re.match(rf"^{re.escape(config.spare_prefix)}(\d+)_", instance.name)
    if not match:
        return False
    island = int(match.group(1))
    tie = re.compile(rf"^{re.escape(config.spare_prefix)}(\d+)_tie\d+$")
    outputs = {bit for name, kind in netlist.ports.items() if kind == "output" for bit in netlist.bits(name)}
    for pin, bits in instance.pins.items():
        for bit in bits:
            driver = netlist.drivers.get(bit)
            if driver is not None and driver[0] is instance:
                if netlist.loads.get(bit) or bit in outputs:
                    return True
                continue
            if driver is None or driver[0] == "port":
                return True
            match = tie.match(driver[0].name)
            if not match or int(match.group(1)) != island:
                return True
    return False


# ----------------------------------------------------------------------------
# Broken chain
# ----------------------------------------------------------------------------

def break_chain(netlist, flop, output):
    """Copy of the netlist in which flop's scan input takes its own Q."""
    instance = netlist.instances[flop]
    if "SCD" not in instance.spans or "Q" not in instance.spans:
        fail(f"{flop} has no SCD or Q connection to edit")
    scd_start, scd_end = instance.spans["SCD"]
    q_start, q_end = instance.spans["Q"]
    text = netlist.text
    copy = text[:scd_start] + text[q_start:q_end] + text[scd_end:]
    Path(output).write_text(copy)


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def width_declaration(netlist, name):
    if name in netlist.widths:
        msb, lsb = netlist.widths[name]
        return f"[{msb}:{lsb}] "
    return ""


def write_testbench(path, netlist, config, source, rows):
    ports = list(netlist.ports)
    longest = max(len(name) for name in ports)
    lines = [
        "// ============================================================================",
        "// scan_shift_tb.sv    Scan shift through every chain",
        "// ============================================================================",
        "",
        f"// Generated by scripts/scan_shift_tb.py from {source}, not to be edited.",
        "",
        "`timescale 1ns / 1ps",
        "",
    ]

    lines += [
        "module scan_shift_check #(",
        "  parameter int          CHAIN    = 0,",
        "  parameter int          LATENCY  = 1,",
        "  parameter bit          INVERTED = 1'b0,",
        "  parameter real         PERIOD   = 12.0,",
        "  parameter logic [31:0] SEED     = 32'h1",
        ") (",
        "  input  logic shift_clock,",
        "  input  logic start,",
        "  output logic chain_input,",
        "  input  logic chain_output,",
        "  output logic done",
        ");",
        "",
        f"  localparam int RANDOM = LATENCY + {RANDOM_EXTRA};",
        "  localparam int FLUSH  = LATENCY + 4;",
        "  localparam int BITS   = RANDOM + 2 * FLUSH;",
        "",
        "  logic        pattern [0:BITS-1];",
        "  logic [31:0] state;",
        "  logic        expected;",
        "  logic        first_value;",
        "  int          errors;",
        "  int          unknown;",
        "  int          first_error;",
        "",
        "  // Random stretch, then all zeros and all ones",
        "  initial begin",
        "    state = SEED;",
        "    for (int index = 0; index < BITS; index++) begin",
        "      if (index < RANDOM) begin",
        "        pattern[index] = state[31];",
        "        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};",
        "      end else",
        "        pattern[index] = index >= RANDOM + FLUSH;",
        "    end",
        "  end",
        "",
        "  // Shift and compare",
        "  initial begin",
        "    chain_input = 1'b0;",
        "    done        = 1'b0;",
        "    errors      = 0;",
        "    unknown     = 0;",
        "    first_error = -1;",
        "    first_value = 1'b0;",
        "    wait (start);",
        "    for (int cycle = 0; cycle < BITS + LATENCY; cycle++) begin",
        "      @(posedge shift_clock);",
        "      #(PERIOD / 4.0);",
        "      chain_input = cycle < BITS ? pattern[cycle] : 1'b0;",
        "      #(PERIOD * 5.0 / 8.0);",
        "      if (cycle >= LATENCY) begin",
        "        expected = pattern[cycle - LATENCY] ^ INVERTED;",
        "        if (chain_output !== expected) begin",
        "          if (errors == 0) begin",
        "            first_error = cycle - LATENCY;",
        "            first_value = chain_output;",
        "          end",
        "          errors++;",
        "          if (chain_output !== 1'b0 && chain_output !== 1'b1)",
        "            unknown++;",
        "        end",
        "      end",
        "    end",
        "    if (errors == 0)",
        "      $display(\"SHIFT %0d PASS latency %0d, %0d bits out\", CHAIN, LATENCY, BITS);",
        "    else",
        "      $display(\"SHIFT %0d FAIL %0d of %0d bits wrong, %0d unknown, first at bit %0d (expected %b, got %b)\",",
        "               CHAIN, errors, BITS, unknown, first_error, pattern[first_error] ^ INVERTED, first_value);",
        "    done = 1'b1;",
        "  end",
        "",
        "endmodule",
        "",
    ]

    chains = len(rows)
    timeout = SHIFT_START + max((latency_cycles + RANDOM_EXTRA + 2 * (latency_cycles + 4) + latency_cycles + 4) * config.periods[clock]
                                for clock, latency_cycles, inverted in rows) * 1.1
    lines += [
        "module scan_shift_tb;",
        "",
        "  // Ports",
    ]
    for name in ports:
        # Each check drives its own bit of the scan input
        kind = "wire " if netlist.ports[name] == "output" or name == config.scan_input else "logic"
        lines.append(f"  {kind} {width_declaration(netlist, name)}{name};")
    lines += [
        "",
        f"  logic [{chains - 1}:0] done;",
        "  logic       start;",
        "",
        "  // Clocks",
    ]
    lines += [f"  initial {port} = 1'b0;" for port in config.periods]
    lines += [f"  always #{period / 2} {port} = ~{port};" for port, period in config.periods.items()]
    lines += [
        "",
        f"  {config.top} dut (",
    ]
    lines += [f"    .{name:<{longest}} ({name})," for name in ports]
    lines[-1] = lines[-1].rstrip(",")
    lines += ["  );", ""]

    # Scan shift mode with every reset pulsed and released
    tied = [name for name in ports if netlist.ports[name] == "input" and name not in config.control]
    width = max(len(name) for name in [config.test_port, config.scan_enable, "start"] +
                [port for port, active in config.resets])
    asserted = {port: "1'b0" if active == "low" else "1'b1" for port, active in config.resets}
    released = {port: "1'b1" if active == "low" else "1'b0" for port, active in config.resets}
    lines += [
        "  // Scan shift mode after a reset pulse",
        "  initial begin",
    ]
    lines += [f"    {name} = '0;" for name in tied]
    lines += [
        f"    {config.test_port:<{width}} = 1'b1;",
        f"    {config.scan_enable:<{width}} = 1'b1;",
    ]
    lines += [f"    {port:<{width}} = {asserted[port]};" for port, active in config.resets]
    lines += [
        f"    {'start':<{width}} = 1'b0;",
        f"    #{RESET_RELEASE};",
    ]
    lines += [f"    {port:<{width}} = {released[port]};" for port, active in config.resets]
    lines += [
        f"    #{SHIFT_START - RESET_RELEASE};",
        f"    {'start':<{width}} = 1'b1;",
        "  end",
        "",
        "  // Chains",
    ]
    for chain, (clock, latency_cycles, inverted) in enumerate(rows):
        lines += [
            "  scan_shift_check #(",
            f"    .CHAIN    ({chain}),",
            f"    .LATENCY  ({latency_cycles}),",
            f"    .INVERTED (1'b{inverted}),",
            f"    .PERIOD   ({config.periods[clock]}),",
            f"    .SEED     (32'h{(0x5EED0000 + 0x1F35 * (chain + 1)) & 0xFFFFFFFF:08x})",
            f"  ) chain_{chain} (",
            f"    .shift_clock  ({clock}),",
            "    .start        (start),",
            f"    .chain_input  ({config.scan_input}[{chain}]),",
            f"    .chain_output ({config.scan_output}[{chain}]),",
            f"    .done         (done[{chain}])",
            "  );",
            "",
        ]
    lines += [
        "  // End of shift",
        "  initial begin",
        "    wait (&done);",
        "    $display(\"SHIFT END at %0t\", $time);",
        "    $finish;",
        "  end",
        "",
        "  initial begin",
        f"    #{math.ceil(timeout)};",
        "    $display(\"SHIFT TIMEOUT, chains done %b\", done);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write its scan shift testbench.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("report", type=Path, help="chain report, lines of CHAIN CLOCK INSTANCE")
    parser.add_argument("--models", type=Path, nargs="+", required=True, help="cell and macro simulation models")
    parser.add_argument("--testbench", type=Path, required=True)
    parser.add_argument("--structure", type=Path, required=True, help="per-chain trace results")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN", help="cut CHAIN in a copy of the netlist first")
    parser.add_argument("--broken", type=Path, help="where the cut copy goes")
    args = parser.parse_args()

    config = Configuration()
    models = read_models(args.models)
    report = read_report(args.report)
    netlist = Netlist(args.netlist, models)
    source = relative(args.netlist)

    for name in config.control:
        if name not in netlist.ports:
            fail(f"{args.netlist}: no port {name}")
    if netlist.top != config.top:
        fail(f"{args.netlist}: top module is {netlist.top}")
    scan_inputs = netlist.port_bits(config.scan_input)
    scan_outputs = set(netlist.port_bits(config.scan_output))
    chains = len(scan_inputs)
    if len(scan_outputs) != chains:
        fail(f"{args.netlist}: {chains} scan inputs against {len(scan_outputs)} scan outputs")

    # Cut the middle flop of one chain out of a copy, then work on the copy
    if args.break_chain is not None:
        if args.broken is None:
            fail("--break-chain needs --broken")
        if args.break_chain not in report:
            fail(f"chain {args.break_chain} is not in {args.report}")
        members = report[args.break_chain][1]
        flop = members[len(members) // 2]
        if flop not in netlist.instances:
            fail(f"{flop} of chain {args.break_chain} is not in {args.netlist}")
        break_chain(netlist, flop, args.broken)
        print(f"scan_shift_tb: chain {args.break_chain} cut at flop {len(members) // 2} of {len(members)} "
              f"({flop}), whose scan input now takes its own Q")
        netlist = Netlist(args.broken, models)
        source = relative(args.broken)

    scan_flops = sorted(name for name, instance in netlist.instances.items() if SCAN_FLOP.match(instance.master))
    plain_flops = sorted(name for name, instance in netlist.instances.items() if PLAIN_FLOP.match(instance.master))
    listed = {name: chain for chain, (clock, members) in report.items() for name in members}
    spares = [name for name in scan_flops if config.spare_prefix and name.startswith(config.spare_prefix)]
    in_use = set()
    if config.spare_mode == "after":
        in_use = {name for name in spares if spare_in_use(netlist, config, netlist.instances[name])}

    owner = {}
    results = []
    rows = []
    for chain in range(chains):
        flops, inverted, fault = trace_chain(netlist, config, chain, scan_outputs, owner)
        faults = [fault] if fault else []
        clock, members = report.get(chain, (None, []))
        if clock is None:
            faults.append("chain is not in the report")
        elif clock not in config.periods:
            faults.append(f"report gives the unknown clock {clock}")

        # Trace against the report. The report is written at scan stitching,
        # so a spare flop that a later change put in use may be missing from it.
        compared = flops
        if in_use:
            compared = [name for name in flops if name in listed or name not in in_use]
            for position, name in enumerate(flops):
                if name in in_use and name not in listed:
                    print(f"scan_shift_tb: chain {chain} holds the spare flop {name} in use at flop {position} "
                          f"of {len(flops)}, which the report does not list")
        if not fault and compared != members:
            index = 0
            while index < min(len(compared), len(members)) and compared[index] == members[index]:
                index += 1
            traced = compared[index] if index < len(compared) else "the chain end"
            expected = members[index] if index < len(members) else "the chain end"
            faults.append(f"flop {index} is {traced} in the netlist and {expected} in the report, "
                          f"{len(flops)} flops traced and {len(members)} reported")

        # Every flop on the chain captures on the chain's own clock
        edges = []
        for name in (members if fault or clock is None else flops):
            instance = netlist.instances.get(name)
            if instance is None:
                faults.append(f"reported flop {name} is not in the netlist")
                edges.append("rising")
                continue
            source_clock, reason = clock_of(netlist, instance)
            if source_clock is None:
                faults.append(f"{name} {reason}")
                edges.append("rising")
                continue
            if clock is not None and source_clock[0] != clock:
                faults.append(f"{name} is clocked by {source_clock[0]}, not {clock}")
            edges.append(source_clock[1])
        if faults:
            first = faults[0]
            more = f" (and {len(faults) - 1} more faults)" if len(faults) > 1 else ""
            results.append(f"{chain} FAIL {clock or '-'} {len(flops)} {latency(edges)} {first}{more}")
        else:
            results.append(f"{chain} PASS {clock} {len(flops)} {latency(edges)} {'inverting' if inverted else 'non-inverting'}")
        rows.append((clock if clock in config.periods else next(iter(config.periods)), latency(edges), inverted))

    # Flops on no chain, where only free spares may stand
    free = [name for name in spares if name not in in_use]
    chained_spares = [name for name in free if name in owner]
    unchained = [name for name in scan_flops if name not in owner and name not in free]
    stray = [name for name in unchained if name not in listed]
    missing = [name for name in listed if name not in netlist.instances]
    extra = sorted(set(report) - set(range(chains)))
    faults = []
    if unchained:
        unreported = f", {len(stray)} of them in no chain of the report" if stray else ""
        faults.append(f"{len(unchained)} scan flops are on no traced chain{unreported}, {unchained[0]} first")
    if chained_spares:
        faults.append(f"{len(chained_spares)} spare flops are on a chain, {chained_spares[0]} first")
    if plain_flops:
        faults.append(f"{len(plain_flops)} flops without scan, {plain_flops[0]} first")
    if missing:
        faults.append(f"{len(missing)} reported flops are not in the netlist, {missing[0]} first")
    if extra:
        faults.append(f"the report holds chains {extra} beyond the {chains} scan ports")
    results += [f"global FAIL {fault}" for fault in faults]
    if not faults and config.spare_mode == "after":
        results.append(f"global PASS {len(scan_flops) - len(free)} scan flops, every one on a traced chain, "
                       f"{len(in_use)} spare flops in use among them, and {len(free)} free spare flops on none")
    elif not faults:
        results.append(f"global PASS {len(scan_flops) - len(spares)} scan flops, every one on a traced chain, "
                       f"and {len(spares)} spare flops on none")

    args.structure.write_text("\n".join(results) + "\n")
    write_testbench(args.testbench, netlist, config, source, rows)


if __name__ == "__main__":
    main()
