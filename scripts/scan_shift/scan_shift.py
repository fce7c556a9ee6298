#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_MODEL_DIR = os.path.join(PLATFORM, "verilog", "stdcell")
CELL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
MACROS = ["fakeram_256x64", "fakeram_256x128", "fakeram7_2048x39"]
LEVELS = ["ppht_accum", "ppht_walker", "keady_ppht"]
BLOCKS = {"keady_ppht": ["ppht_accum", "ppht_walker"]}
HELD_HIGH = ["rst_n", "reg_rst_n", "scan_en"]
RESETS = ["rst_n", "reg_rst_n"]
SHIFT_CLOCKS = ["clk", "reg_clk"]

# Scan flop output delay in the simulation copy of a netlist, in ns
FLOP_DELAY = 0.05

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
# A spare flop counts apart while its QN is open; once an ECO uses it, it is a scan flop as any other.
SPARE_FLOP = re.compile(r"^spare_c\d+_flop_\d+$")


def expected_chains(level):
    if level == "ppht_accum":
        chains = [("scan_in[%d]" % k, "scan_out[%d]" % k) for k in range(2)]
        chains += [("scan_in[%d]" % k, "scan_fwd_out[%d]" % (k - 2)) for k in range(2, 8)]
        chains += [("scan_ret_in[%d]" % k, "scan_out[%d]" % (k + 2)) for k in range(6)]
        return chains
    if level == "ppht_walker":
        return [("scan_in[%d]" % k, "scan_out[%d]" % k) for k in range(2)]
    return [("scan_in[%d]" % k, "scan_out[%d]" % k) for k in range(12)]


def say(text):
    print("scan_shift: " + text, flush=True)


class CheckError(Exception):
    pass


# Netlist reading

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


def constant_bits(text):
    width, value = text.lower().split("'")
    base = value[0] if value[0] != "s" else value[1]
    digits = value.lstrip("s")[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xz?" else d * 4 for d in digits)
    else:
        bits = format(int(digits), "b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + bit for bit in bits]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.vectors = {}
        self.directions = {}
        self.instances = []
        self.loads = {}

    def port_bits(self, port):
        if port in self.vectors:
            msb, lsb = self.vectors[port]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (port, index) for index in range(msb, lsb + step, step)]
        return [port]

    def bit_direction(self, bit):
        return self.directions.get(re.sub(r"\[\d+\]$", "", bit))


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def take(self, value=None):
        item = self.peek()
        if value is not None and item[1] != value:
            raise CheckError("netlist: expected '%s', found '%s'" % (value, item[1]))
        self.position += 1
        return item[1]

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek()[1] != ")":
            word = self.take()
            if word != ",":
                module.port_order.append(word)
        self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                for target, source in zip(left, right):
                    module.instances.append(Instance("assign", "assign %s" % target, {"A": source, "Y": target}))
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        vector = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            vector = (msb, lsb)
        while True:
            name = self.take()
            if vector is not None:
                module.vectors[name] = vector
            if kind != "wire":
                module.directions[name] = kind
            if self.take() == ";":
                return

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if kind == "constant":
            return constant_bits(self.take())
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            index = int(self.take())
            if self.peek()[1] == ":":
                raise CheckError("netlist: part select of %s is not read" % name)
            self.take("]")
            return ["%s[%d]" % (name, index)]
        return module.port_bits(name)

    def instance(self, module, cell):
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))


# Connect bus pins bit by bit once every module is known
def link(modules):
    for module in modules.values():
        for instance in module.instances:
            if instance.cell == "assign":
                continue
            block = modules.get(instance.cell)
            connections = {}
            for pin, bits in instance.pins.items():
                if block is not None and pin in block.directions:
                    port_bits = block.port_bits(pin)
                    if len(port_bits) != len(bits) and bits:
                        raise CheckError("netlist: %s.%s has %d bits, the port %d"
                                         % (instance.name, pin, len(bits), len(port_bits)))
                    connections.update(zip(port_bits, bits))
                elif len(bits) == 1:
                    connections[pin] = bits[0]
                elif len(bits) > 1:
                    for offset, bit in enumerate(reversed(bits)):
                        connections["%s[%d]" % (pin, offset)] = bit
            instance.pins = connections
        module.loads = {}
        for instance in module.instances:
            for pin, net in instance.pins.items():
                if input_pin(modules, instance, pin):
                    module.loads.setdefault(net, []).append((instance, pin))


def input_pin(modules, instance, pin):
    block = modules.get(instance.cell)
    if block is not None:
        return block.bit_direction(pin) == "input"
    if instance.cell == "assign" or BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
        return pin == "A"
    if SCAN_FLOP.match(instance.cell):
        return pin == "SI"
    return False


# Chain tracing

# Scan inputs and scan output ports that a net reaches through buffers, inverters and block ports
def reached(modules, stack, module, net, inversions, outputs, depth=0):
    if depth > 64:
        raise CheckError("netlist: buffer path from %s is too deep" % net)
    found = []
    for instance, pin in module.loads.get(net, []):
        if SCAN_FLOP.match(instance.cell):
            found.append(("flop", stack, module, instance, inversions))
            continue
        block = modules.get(instance.cell)
        if block is not None:
            found += reached(modules, stack + [(module, instance)], block, pin, inversions, outputs, depth + 1)
            continue
        output = instance.pins.get("Y")
        if output is None:
            continue
        step = 1 if INVERTER.match(instance.cell) else 0
        found += reached(modules, stack, module, output, inversions + step, outputs, depth + 1)
    if module.bit_direction(net) == "output":
        if not stack:
            if net in outputs:
                found.append(("port", stack, module, net, inversions))
        else:
            parent, instance = stack[-1]
            outer = instance.pins.get(net)
            if outer is not None:
                found += reached(modules, stack[:-1], parent, outer, inversions, outputs, depth + 1)
    return found


def flop_path(stack, instance):
    return ".".join([frame[1].name for frame in stack] + [instance.name])


def trace_chain(modules, top, start, finish, outputs, owners):
    if top.bit_direction(start) != "input":
        raise CheckError("%s is not an input of %s" % (start, top.name))
    stack, module, net = [], top, start
    length = 0
    inversions = 0
    while True:
        ends = reached(modules, stack, module, net, 0, outputs)
        if len(ends) != 1:
            place = "the scan input" if length == 0 else "flop %d of the chain" % length
            names = ", ".join(describe(end) for end in ends) or "nothing"
            raise CheckError("chain %s: %s reaches %s" % (start, place, names))
        kind, stack, module, item, path_inversions = ends[0]
        inversions += path_inversions
        if kind == "port":
            if item != finish:
                raise CheckError("chain %s ends at %s, not %s" % (start, item, finish))
            return length, inversions
        path = flop_path(stack, item)
        if path in owners:
            raise CheckError("chain %s: flop %s is already on chain %s" % (start, path, owners[path]))
        owners[path] = start
        length += 1
        inversions += 1
        net = item.pins.get("QN")
        if net is None:
            raise CheckError("chain %s: flop %s has no QN net" % (start, path))


def describe(end):
    kind, stack, module, item, inversions = end
    if kind == "port":
        return "port " + item
    return "flop " + flop_path(stack, item)


def count_flops(modules, module, prefix, scan, other, spares=None):
    for instance in module.instances:
        path = prefix + instance.name
        if instance.cell in modules:
            count_flops(modules, modules[instance.cell], path + ".", scan, other, spares)
        elif SPARE_FLOP.match(instance.name) and not instance.pins.get("QN"):
            if spares is not None:
                spares.append(path)
        elif SCAN_FLOP.match(instance.cell):
            scan.append(path)
        elif SEQUENTIAL.match(instance.cell):
            other.append(path)


# Netlists from the layout databases

def write_netlist(level, source, netlist, build):
    layout = os.environ.get("LAYOUT")
    if not layout:
        raise CheckError("LAYOUT is not set; run through make scan-shift")
    if not os.path.isfile(source):
        raise CheckError("no database %s" % source)
    environment = dict(os.environ, SOURCE=source, NETLIST=netlist)
    if source.endswith(".def"):
        lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
        lefs += [os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
        lefs += [os.path.join(PLATFORM, "lef", macro + ".lef") for macro in MACROS]
        lefs += [os.path.join(build, block, block + ".lef") for block in BLOCKS.get(level, [])]
        environment["LEFS"] = " ".join(lefs)
    script = os.path.join(REPOSITORY, "scripts", "scan_shift", "write_netlist.tcl")
    log = netlist + ".log"
    with open(log, "w") as handle:
        result = subprocess.run(layout + " " + script, shell=True, env=environment, cwd=os.path.dirname(netlist),
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(netlist):
        raise CheckError("writing the netlist of %s failed, see %s" % (level, log))


# Simulation inputs

def simulation_netlist(source, target):
    with open(source) as handle:
        text = handle.read()

    # The kit's models exist for the RVT cells only, and a cell's function is the same at every threshold.
    text = re.sub(r"\b(\w+)_ASAP7_75t_(?:L|SL)\b", r"\1_ASAP7_75t_R", text)

    # Delay every scan flop output by a gate, so that a flop whose clock comes through more cells than its
    # neighbour's still samples the neighbour's old value when the netlist runs at zero delay. A delayed
    # continuous assignment does the same but ran 25 times slower.
    delayed = []
    flops = []

    def delay_output(match):
        net = match.group(2).strip()
        flops.append(net)
        if not net:
            return match.group(0)
        wire = "scan_shift_qn_%d" % len(delayed)
        delayed.append((wire, net if not net.startswith("\\") else net + " "))
        return match.group(1) + ".QN(" + wire + ")"

    text = re.sub(r"(^\s*SDFH\w+\s+(?:\\\S+|\w+)\s*\([^;]*?)\.QN\(([^()]*)\)", delay_output, text, flags=re.M)
    header = re.search(r"^module\s[^;]*;\n", text, flags=re.M)
    if header is None:
        raise CheckError("%s has no module header" % source)
    declarations = "".join(" wire %s;\n" % wire for wire, net in delayed)
    buffers = "".join(" buf #(%s) (%s, %s);\n" % (FLOP_DELAY, net, wire) for wire, net in delayed)
    end = text.rindex("endmodule")
    text = text[:header.end()] + declarations + text[header.end():end] + buffers + text[end:]
    with open(target, "w") as handle:
        handle.write(text)
    return set(re.findall(r"^\s*(\w+_ASAP7_75t_R)\s", text, flags=re.M)), len(flops)


def check_models(cells):
    known = set()
    for name in CELL_MODELS:
        with open(os.path.join(CELL_MODEL_DIR, name)) as handle:
            known.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))
    missing = sorted(cells - known)
    if missing:
        raise CheckError("no cell model for %s" % ", ".join(missing))


def write_bench(path, top, chains, shift_cycles, reset_start, reset_cycles, cycles):
    count = len(chains)
    resets = [port for port in RESETS if port in top.directions]
    lines = ["// Scan shift bench for %s" % top.name, "`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    lines += ["  localparam CHAINS = %d;" % count, "  localparam SHIFT_CYCLES = %d;" % shift_cycles,
              "  localparam RESET_START = %d;" % reset_start,
              "  localparam RESET_END = %d;" % (reset_start + reset_cycles),
              "  localparam CYCLES = %d;" % cycles, ""]
    lines += ["  reg clk = 1'b0;", "  always #5 clk = ~clk;", ""]

    # ports of the level
    connections = []
    for port in top.port_order:
        bits = top.port_bits(port)
        width = "[%d:%d] " % top.vectors[port] if port in top.vectors else ""
        if top.directions[port] == "output":
            lines.append("  wire %s%s;" % (width, port))
            connections.append(".%s(%s)" % (port, port))
        elif port in SHIFT_CLOCKS:
            connections.append(".%s(clk)" % port)
        else:
            value = "1'b1" if port in HELD_HIGH else "%d'd0" % len(bits)
            lines.append("  reg %s%s = %s;" % (width, port, value))
            connections.append(".%s(%s)" % (port, port))
    lines += ["", "  %s dut (" % top.name]
    lines += ["    %s%s" % (item, "," if index + 1 < len(connections) else "") for index, item in enumerate(connections)]
    lines += ["  );", ""]

    # chain table
    lines += ["  integer length [0:CHAINS-1];", "  reg invert [0:CHAINS-1];", "  reg [31:0] lfsr [0:CHAINS-1];",
              "  reg history [0:CHAINS*CYCLES-1];", "  integer compared [0:CHAINS-1];",
              "  integer errors [0:CHAINS-1];", "  integer unknown [0:CHAINS-1];",
              "  integer first_error [0:CHAINS-1];", "  integer reset_compared [0:CHAINS-1];",
              "  integer reset_errors [0:CHAINS-1];", "  integer held [0:CHAINS-1];",
              "  integer held_errors [0:CHAINS-1];", "  integer first_reset_error [0:CHAINS-1];",
              "  integer cycle;", "  integer chain;", ""]

    lines += ["  // Take the next pattern bit of a chain",
              "  function next_bit;", "    input integer index;", "    begin",
              "      next_bit = lfsr[index][0];",
              "      lfsr[index] = (lfsr[index] >> 1) ^ (lfsr[index][0] ? 32'h80200003 : 32'h0);",
              "      history[index * CYCLES + cycle] = next_bit;", "    end", "  endfunction", ""]

    # A bit is held across the reset when it was inside the chain at any edge with the resets low.
    lines += ["  // Compare a chain output with the bit shifted in length cycles earlier",
              "  task compare;", "    input integer index;", "    input value;", "    reg expected;", "    reg wrong;",
              "    begin",
              "      if (cycle >= length[index]) begin",
              "        expected = history[index * CYCLES + cycle - length[index]] ^ invert[index];",
              "        wrong = value !== expected;",
              "        if (cycle < SHIFT_CYCLES) begin",
              "          compared[index] = compared[index] + 1;",
              "          if (value === 1'bx || value === 1'bz)",
              "            unknown[index] = unknown[index] + 1;",
              "          if (wrong) begin",
              "            if (errors[index] == 0)",
              "              first_error[index] = cycle;",
              "            errors[index] = errors[index] + 1;",
              "          end",
              "        end else begin",
              "          reset_compared[index] = reset_compared[index] + 1;",
              "          if (wrong) begin",
              "            if (reset_errors[index] == 0)",
              "              first_reset_error[index] = cycle;",
              "            reset_errors[index] = reset_errors[index] + 1;",
              "          end",
              "          if (cycle >= RESET_START && cycle - length[index] < RESET_END) begin",
              "            held[index] = held[index] + 1;",
              "            if (wrong)",
              "              held_errors[index] = held_errors[index] + 1;",
              "          end",
              "        end",
              "      end", "    end", "  endtask", ""]

    lines += ["  initial begin"]
    for index, chain in enumerate(chains):
        lines.append("    length[%d] = %d;" % (index, chain["length"]))
        lines.append("    invert[%d] = 1'b%d;" % (index, chain["inversions"] % 2))
        lines.append("    lfsr[%d] = 32'h%08x;" % (index, (0x1F2E3D4C + 0x9E3779B1 * (index + 1)) & 0xFFFFFFFF or 1))
    lines += ["    for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
              "      compared[chain] = 0;", "      errors[chain] = 0;", "      unknown[chain] = 0;",
              "      first_error[chain] = -1;", "      reset_compared[chain] = 0;", "      reset_errors[chain] = 0;",
              "      held[chain] = 0;", "      held_errors[chain] = 0;", "      first_reset_error[chain] = -1;",
              "    end", ""]

    # Drive 2 ns after each rising edge and sample 1 ns before the next, so that a chain of length
    # zero shows the bit being driven and a chain of length n the bit driven n cycles earlier.
    lines += ["    @(posedge clk);", "    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin", "      #2;"]

    # assert and release the resets with the scan inputs, scan_en staying high
    lines += ["      if (cycle == RESET_START) begin"]
    lines += ["        %s = 1'b0;" % port for port in resets]
    lines += ['        $display("scan_shift: %s low at cycle %%0d", cycle);' % " and ".join(resets), "      end",
              "      if (cycle == RESET_END) begin"]
    lines += ["        %s = 1'b1;" % port for port in resets]
    lines += ['        $display("scan_shift: %s high at cycle %%0d", cycle);' % " and ".join(resets), "      end"]
    for index, chain in enumerate(chains):
        lines.append("      %s = next_bit(%d);" % (chain["start"], index))
    lines.append("      #7;")
    for index, chain in enumerate(chains):
        lines.append("      compare(%d, %s);" % (index, chain["finish"]))
    lines += ["      if (cycle % 500 == 499)", '        $display("scan_shift: cycle %0d of %0d", cycle + 1, CYCLES);',
              "      @(posedge clk);", "    end", ""]

    lines += ["    for (chain = 0; chain < CHAINS; chain = chain + 1)",
              '      $display("scan_shift: result %0d compared %0d errors %0d unknown %0d first %0d",',
              "               chain, compared[chain], errors[chain], unknown[chain], first_error[chain]);",
              "    for (chain = 0; chain < CHAINS; chain = chain + 1)",
              '      $display("scan_shift: reset result %0d compared %0d errors %0d held %0d wrong %0d first %0d",',
              "               chain, reset_compared[chain], reset_errors[chain], held[chain], held_errors[chain],",
              "               first_reset_error[chain]);",
              '    $display("scan_shift: bench done");', "    $finish;", "  end", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def simulate(work, top_name, file_list):
    command = os.environ.get("GATE_SIMULATION")
    if not command:
        raise CheckError("GATE_SIMULATION is not set; run through make scan-shift")
    environment = dict(os.environ, FILE_LIST=file_list, TOP="scan_shift_tb")
    log_path = os.path.join(work, "simulation.log")
    results = {}
    reset_results = {}
    reset_edges = []
    done = False
    with open(log_path, "w") as log:
        process = subprocess.Popen(["bash", "-c", command], cwd=work, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            match = re.match(r"^scan_shift: result (\d+) compared (\d+) errors (\d+) unknown (\d+) first (-?\d+)", line)
            if match:
                results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
                continue
            match = re.match(r"^scan_shift: reset result (\d+) compared (\d+) errors (\d+) held (\d+) wrong (\d+) "
                             r"first (-?\d+)", line)
            if match:
                reset_results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
            elif re.match(r"^scan_shift: \S.* (low|high) at cycle \d+", line):
                reset_edges.append(line.strip())
                print("  " + line.strip(), flush=True)
            elif line.startswith("scan_shift: bench done"):
                done = True
            elif line.startswith("scan_shift: cycle"):
                print("  " + line.strip(), flush=True)
        code = process.wait()
    if code != 0 or not done:
        with open(log_path) as handle:
            tail = handle.readlines()[-15:]
        sys.stdout.write("".join("  | " + line for line in tail))
        raise CheckError("the simulation of %s failed (exit %d), see %s" % (top_name, code, log_path))
    return results, reset_results, reset_edges


# Whole check of one level

def check_level(level, arguments):
    start_time = time.time()
    build = os.path.abspath(arguments.build)
    work = os.path.abspath(os.path.join(arguments.work, level))
    os.makedirs(os.path.join(work, "netlist"), exist_ok=True)

    # gather the netlists of the level and of its blocks
    sources = {}
    for module in [level] + BLOCKS.get(level, []):
        given = arguments.netlist.get(module)
        if given:
            sources[module] = os.path.abspath(given)
            say("%s: netlist %s" % (level, given))
            continue
        database = os.path.join(build, module, "%s.%s" % (arguments.stage, arguments.format))
        netlist = os.path.join(work, "netlist", "%s.%s.v" % (module, arguments.stage))
        say("%s: writing the netlist of %s from %s" % (level, module, os.path.relpath(database, REPOSITORY)))
        write_netlist(module, database, netlist, build)
        sources[module] = netlist

    modules = {}
    for module, path in sources.items():
        with open(path) as handle:
            found = Parser(handle.read()).modules()
        if module not in found:
            raise CheckError("%s does not define module %s" % (path, module))
        modules.update(found)
    link(modules)
    top = modules[level]

    # trace every chain through the netlist
    scan_flops, other_flops, spare_flops = [], [], []
    count_flops(modules, top, "", scan_flops, other_flops, spare_flops)
    say("%s: %d scan flops, %d other flops, %d spare flops off the chains" %
        (level, len(scan_flops), len(other_flops), len(spare_flops)))
    owners = {}
    chains = []
    failures = []
    outputs = set(finish for start, finish in expected_chains(level))
    for start, finish in expected_chains(level):
        try:
            length, inversions = trace_chain(modules, top, start, finish, outputs, owners)
        except CheckError as error:
            failures.append(str(error))
            chains.append({"start": start, "finish": finish, "length": None, "inversions": None, "status": "FAIL"})
            continue
        chains.append({"start": start, "finish": finish, "length": length, "inversions": inversions, "status": None})
    unchained = [path for path in scan_flops if path not in owners]
    if unchained:
        failures.append("%d scan flops on no chain, the first %s" % (len(unchained), unchained[0]))

    # simulate the chains that traced
    traced = [chain for chain in chains if chain["length"] is not None]
    if traced:
        cells = set()
        files = []
        for module, path in sources.items():
            target = os.path.join(work, "netlist", module + ".sim.v")
            module_cells, flops = simulation_netlist(path, target)
            if flops != sum(1 for instance in modules[module].instances if SCAN_FLOP.match(instance.cell)
                            and not (SPARE_FLOP.match(instance.name) and not instance.pins.get("QN"))):
                raise CheckError("only %d of the scan flops of %s were found for the output delay" % (flops, module))
            cells |= module_cells
            files.append(target)
        check_models(cells)
        resets = [port for port in RESETS if port in top.directions]
        if not resets:
            raise CheckError("%s has no reset port" % level)
        margin = arguments.margin
        longest = max(chain["length"] for chain in traced)
        shift_cycles = longest + margin

        # Start the reset phase with every chain full of known bits, and shift on until every bit that was
        # inside a chain with the resets low has left it.
        reset_start = shift_cycles + random.Random(arguments.seed).randint(1, longest + 1)
        reset_end = reset_start + arguments.reset_cycles
        cycles = reset_end + longest + margin
        bench = os.path.join(work, "scan_shift_tb.v")
        write_bench(bench, top, traced, shift_cycles, reset_start, arguments.reset_cycles, cycles)
        file_list = os.path.join(work, "files.f")
        with open(file_list, "w") as handle:
            for name in CELL_MODELS:
                handle.write("-v %s\n" % os.path.join(CELL_MODEL_DIR, name))
            for path in sorted(glob.glob(os.path.join(REPOSITORY, "tb", "macros", "*.v"))):
                handle.write("-v %s\n" % path)
            for path in files + [bench]:
                handle.write(path + "\n")
        say("%s: shifting %d chains for %d cycles (%d of margin), then with %s low for %d cycles from cycle %d "
            "(seed %d), %d cycles in all" % (level, len(traced), shift_cycles, margin, " and ".join(resets),
                                             arguments.reset_cycles, reset_start, arguments.seed, cycles))
        results, reset_results, reset_edges = simulate(work, level, file_list)
        if len(reset_edges) != 2:
            failures.append("the bench did not assert and release %s" % " and ".join(resets))
        for index, chain in enumerate(traced):
            result = results.get(index)
            if result is None:
                chain["status"] = "FAIL"
                failures.append("chain %s has no result" % chain["start"])
                continue
            compared, errors, unknown, first = result
            chain.update(compared=compared, errors=errors, unknown=unknown, first=first)
            if compared == shift_cycles - chain["length"] and compared >= margin and errors == 0:
                chain["status"] = "PASS"
            else:
                chain["status"] = "FAIL"
                failures.append("chain %s: %d of %d bits wrong, %d unknown, the first at cycle %d"
                                % (chain["start"], errors, compared, unknown, first))

            # score the reset phase
            result = reset_results.get(index)
            if result is None:
                chain["reset_status"] = "FAIL"
                failures.append("chain %s has no result for the reset phase" % chain["start"])
                continue
            compared, errors, held, wrong, first = result
            chain.update(reset_compared=compared, reset_errors=errors, held=held, held_errors=wrong)
            if (compared == cycles - shift_cycles and held == chain["length"] + arguments.reset_cycles
                    and errors == 0 and len(reset_edges) == 2):
                chain["reset_status"] = "PASS"
            else:
                chain["reset_status"] = "FAIL"
                failures.append("chain %s: %d of %d bits wrong in the reset phase, %d of %d held across the reset, "
                                "the first at cycle %d" % (chain["start"], errors, compared, wrong, held, first))

    # report
    say("%s: results" % level)
    print("  %-16s %-18s %7s %11s %9s %7s  %s" % ("scan input", "scan output", "length", "inversions", "compared",
                                                  "errors", "result"))
    for chain in chains:
        print("  %-16s %-18s %7s %11s %9s %7s  %s" % (
            chain["start"], chain["finish"], "-" if chain["length"] is None else chain["length"],
            "-" if chain["inversions"] is None else chain["inversions"], chain.get("compared", "-"),
            chain.get("errors", "-"), chain["status"]))
    chained = sum(chain["length"] or 0 for chain in chains)
    print("  %d of %d scan flops on the chains, %d flops without scan" % (chained, len(scan_flops), len(other_flops)))

    # report the reset phase
    say("%s: results with the resets low during shift" % level)
    print("  %-16s %-18s %7s %11s %9s %7s  %s" % ("scan input", "scan output", "held", "held wrong", "compared",
                                                  "errors", "result"))
    for chain in chains:
        print("  %-16s %-18s %7s %11s %9s %7s  %s" % (
            chain["start"], chain["finish"], chain.get("held", "-"), chain.get("held_errors", "-"),
            chain.get("reset_compared", "-"), chain.get("reset_errors", "-"), chain.get("reset_status", "FAIL")))

    for failure in failures:
        say("%s: %s" % (level, failure))
    shift_passed = not unchained and all(chain["status"] == "PASS" for chain in chains)
    reset_passed = all(chain.get("reset_status") == "PASS" for chain in chains)
    say("%s: shift with the resets inactive %s" % (level, "PASS" if shift_passed else "FAIL"))
    say("%s: reset during shift %s" % (level, "PASS" if reset_passed else "FAIL"))
    seconds = time.time() - start_time
    verdict = "FAIL" if failures or not shift_passed or not reset_passed else "PASS"
    say("%s: %s in %.0f s" % (level, verdict, seconds))
    return verdict == "PASS"


def netlist_option(text):
    if "=" not in text:
        raise argparse.ArgumentTypeError("give MODULE=FILE")
    module, path = text.split("=", 1)
    return module, path


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a placed level")
    parser.add_argument("levels", nargs="*", default=LEVELS, help="levels to check (all by default)")
    parser.add_argument("--build", default=os.path.join(REPOSITORY, "build"), help="build folder of the flow")
    parser.add_argument("--stage", default="3_place", help="database stage (3_place, 6_final)")
    parser.add_argument("--format", choices=["odb", "def"], default="odb", help="read the database or the DEF")
    parser.add_argument("--netlist", type=netlist_option, action="append", default=[],
                        help="MODULE=FILE: use this netlist instead of writing one")
    parser.add_argument("--margin", type=int, default=128, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1, help="seed of the cycle at which the resets assert")
    parser.add_argument("--reset-cycles", type=int, default=8, help="cycles with the resets low during shift")
    parser.add_argument("--work", help="scratch folder (build/scan_shift by default)")
    arguments = parser.parse_args()
    arguments.netlist = dict(arguments.netlist)
    if arguments.reset_cycles < 1:
        parser.error("--reset-cycles must be at least 1")
    if arguments.work is None:
        arguments.work = os.path.join(arguments.build, "scan_shift")

    passed = True
    for level in arguments.levels:
        if level not in LEVELS:
            parser.error("unknown level %s" % level)
        try:
            passed = check_level(level, arguments) and passed
        except CheckError as error:
            say("%s: %s" % (level, error))
            say("%s: FAIL" % level)
            passed = False
    say("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
