#!/usr/bin/env python3
# Scan shift testbench generator

import argparse
import os
import re
import sys

TOKEN = re.compile(
    r"(?P<escaped>\\\S+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<plain>[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#])"
    r"|(?P<space>\s+)"
    r"|(?P<stray>.)",
    re.S,
)
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
OTHER_SEQUENTIAL = re.compile(r"^(DFF|SDFL|DHL|DLL)\w*_ASAP7_75t_\w+$")
FLOP_MODEL = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_R$")
CHAIN_PORTS = 16
MARGIN = 64
PERIOD_NS = 10
OUTPUT_DELAY_NS = 0.05


class NetlistError(Exception):
    pass


def tokens(text, where):
    result = []
    line = 1
    for match in TOKEN.finditer(text):
        kind, word = match.lastgroup, match.group(0)
        if kind == "escaped":
            result.append(word[1:])
        elif kind == "plain":
            result.append(word)
        elif kind == "stray":
            raise NetlistError(f"{where}:{line}: unexpected character {word!r}")
        line += word.count("\n")
    return result


# Read port directions from the cell and macro models
def read_models(paths):
    models = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = match.groups()
            body = re.sub(r"//[^\n]*|/\*.*?\*/", " ", body, flags=re.S)
            body = re.sub(r"\[[^\]]*\]", " ", body)
            pins = {}
            direction = None
            for word in re.findall(r"\w+|[;)]", body):
                if word in ("input", "output", "inout"):
                    direction = word
                elif word in (";", ")"):
                    direction = None
                elif direction and word not in ("logic", "wire", "reg", "signed"):
                    pins[word] = direction
            models[name] = {"pins": pins, "path": path}
    return models


# Parse a flat structural netlist as written by write_verilog
class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.words = tokens(handle.read(), path)
        self.position = 0
        self.modules = {}
        while self.position < len(self.words):
            self.read_module()
        if len(self.modules) != 1:
            raise NetlistError(f"{path}: expected one flat module, found {sorted(self.modules)}")
        self.top, top = next(iter(self.modules.items()))
        self.ports = top["ports"]
        self.insts = top["insts"]
        self.assigns = top["assigns"]

    def peek(self):
        return self.words[self.position] if self.position < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and word != expected:
            raise NetlistError(f"{self.path}: expected {expected!r}, found {word!r} near word {self.position}")
        self.position += 1
        return word

    def read_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def read_module(self):
        self.take("module")
        name = self.take()
        module = {"ports": {}, "insts": {}, "assigns": [], "ranges": {}}
        self.modules[name] = module
        if self.peek() == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                bits = self.read_range()
                while True:
                    net = self.take()
                    if bits:
                        module["ranges"][net] = bits
                    if word != "wire":
                        module["ports"][net] = (word, bits)
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.read_expression(module)
                self.take("=")
                right = self.read_expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign width mismatch in {name}")
                module["assigns"].extend(zip(left, right))
            else:
                master = word
                if self.peek() == "#":
                    raise NetlistError(f"{self.path}: parameters on {master} are not expected")
                inst = self.take()
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.read_expression(module) if self.peek() != ")" else []
                    self.take(")")
                self.take(")")
                self.take(";")
                module["insts"][inst] = {"master": master, "pins": pins}

    def read_expression(self, module):
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits.extend(self.read_expression(module))
                if self.take() == "}":
                    return bits
        if "'" in word:
            width, value = word.split("'")
            digits = value[1:].replace("_", "")
            if value[0] not in "bB" or len(digits) != int(width):
                raise NetlistError(f"{self.path}: constant {word} is not handled")
            return [f"1'b{digit}" for digit in digits]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                return [f"{word}[{bit}]" for bit in span(msb, lsb)]
            self.take("]")
            return [f"{word}[{msb}]"]
        if word in module["ranges"]:
            return [f"{word}[{bit}]" for bit in span(*module["ranges"][word])]
        return [word]


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def read_chains(path):
    chains = []
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    current = None
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain":
            if current and len(current["flops"]) != current["count"]:
                raise NetlistError(f"{path}:{number}: chain {current['index']} lists "
                                   f"{len(current['flops'])} flops, header says {current['count']}")
            if len(fields) != 4 or not fields[1].isdigit() or not fields[3].isdigit():
                raise NetlistError(f"{path}:{number}: cannot parse {line!r}")
            current = {"index": int(fields[1]), "clock": fields[2], "count": int(fields[3]), "flops": []}
            chains.append(current)
        elif current is None or len(fields) != 1 or len(current["flops"]) == current["count"]:
            raise NetlistError(f"{path}:{number}: cannot parse {line!r}")
        else:
            # The database escapes bus brackets in instance names, and the netlist writer drops the escape.
            current["flops"].append(re.sub(r"\\(.)", r"\1", fields[0]))
    if current and len(current["flops"]) != current["count"]:
        raise NetlistError(f"{path}: chain {current['index']} lists {len(current['flops'])} flops, "
                           f"header says {current['count']}")
    return chains


class Checker:
    def __init__(self, netlist, models, cell_models):
        self.netlist = netlist
        self.drivers = {}
        self.problems = []
        for port, (direction, _) in netlist.ports.items():
            if direction == "input":
                for bit in bits_of(netlist, port):
                    self.drive(bit, ("port", bit, None))
        for name, inst in netlist.insts.items():
            pins = models[cell_models[inst["master"]]]["pins"]
            for pin, bits in inst["pins"].items():
                if pin not in pins:
                    self.problems.append(f"{name} ({inst['master']}) has pin {pin}, which its model lacks")
                elif pins[pin] == "output":
                    for bit in bits:
                        self.drive(bit, ("inst", name, pin))
        for left, right in netlist.assigns:
            self.drive(left, ("assign", right, None))

    def drive(self, bit, source):
        if bit in self.drivers:
            self.problems.append(f"net {bit} has two drivers, {describe(self.drivers[bit])} and {describe(source)}")
        self.drivers[bit] = source

    def pin_net(self, name, pin):
        bits = self.netlist.insts[name]["pins"].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    # Follow a net back through buffers and assigns to its first other driver.
    def source(self, bit, through_gates=False):
        for _ in range(256):
            driver = self.drivers.get(bit)
            if driver is None:
                return ("none", bit, None)
            kind, name, pin = driver
            if kind == "assign":
                bit = name
                continue
            if kind == "inst":
                master = self.netlist.insts[name]["master"]
                if BUFFER.match(master) and pin == "Y":
                    bit = self.pin_net(name, "A")
                    continue
                if through_gates and CLOCK_GATE.match(master) and pin == "GCLK":
                    bit = self.pin_net(name, "CLK")
                    continue
            return driver
        return ("loop", bit, None)


def bits_of(netlist, port):
    direction, bits = netlist.ports[port]
    return [port] if bits is None else [f"{port}[{bit}]" for bit in span(*bits)]


def describe(source):
    kind, name, pin = source
    if kind == "inst":
        return f"{pin} of {name}"
    if kind == "port":
        return f"port {name}"
    if kind == "none":
        return f"nothing (net {name} is undriven)"
    if kind == "loop":
        return f"a buffer loop at {name}"
    return f"{kind} {name}"


def check_structure(netlist, chains, checker):
    failures = []
    chain_failures = {}
    insts = netlist.insts

    # sort the sequential cells
    scan_flops = sorted(name for name, inst in insts.items() if SCAN_FLOP.match(inst["master"]))
    gates = sorted(name for name, inst in insts.items() if CLOCK_GATE.match(inst["master"]))
    others = sorted(name for name, inst in insts.items() if OTHER_SEQUENTIAL.match(inst["master"]))
    print(f"structure: {len(insts)} cells, {len(scan_flops)} scan flops, {len(gates)} clock gates, "
          f"{len(chains)} chains listed", flush=True)
    if not scan_flops:
        failures.append("no scan flops in the netlist")
    if others:
        failures.append(f"{len(others)} sequential cells are not scan flops, first {others[0]} "
                        f"({insts[others[0]]['master']})")
    failures.extend(checker.problems[:10])

    # scan enable on every flop and clock gate
    enable_source = ("port", "scan_en", None)
    unenabled = []
    for name in scan_flops + gates:
        bit = checker.pin_net(name, "SE")
        found = checker.source(bit) if bit else ("none", f"{name}/SE", None)
        if found != enable_source:
            unenabled.append((name, found))
    if unenabled:
        name, found = unenabled[0]
        failures.append(f"{len(unenabled)} cells have SE off scan_en, first {name} from {describe(found)}")

    # each port pair used once
    indices = sorted(chain["index"] for chain in chains)
    if indices != list(range(CHAIN_PORTS)):
        failures.append(f"chain indices are {indices}, expected 0 to {CHAIN_PORTS - 1} once each")

    # each scan flop in exactly one chain
    listed = {}
    for chain in chains:
        for name in chain["flops"]:
            listed.setdefault(name, []).append(chain["index"])
    twice = sorted(name for name, where in listed.items() if len(where) > 1)
    if twice:
        failures.append(f"{len(twice)} flops are listed more than once, first {twice[0]} in chains {listed[twice[0]]}")
    missing = [name for name in scan_flops if name not in listed]
    if missing:
        failures.append(f"{len(missing)} scan flops are in no chain, first {missing[0]}")

    # links, clock and ends of each chain
    for chain in chains:
        index = chain["index"]
        problems = []
        expected = ("port", f"scan_in[{index}]", None)
        for name in chain["flops"]:
            if name not in insts:
                problems.append(f"{name} is not in the netlist")
                break
            master = insts[name]["master"]
            if not SCAN_FLOP.match(master):
                problems.append(f"{name} is a {master}, not a scan flop")
                break
            bit = checker.pin_net(name, "SI")
            found = checker.source(bit) if bit else ("none", f"{name}/SI", None)
            if found != expected:
                problems.append(f"SI of {name} is driven by {describe(found)}, expected {describe(expected)}")
                break
            bit = checker.pin_net(name, "CLK")
            clock = checker.source(bit, through_gates=True) if bit else ("none", f"{name}/CLK", None)
            if clock != ("port", chain["clock"], None):
                problems.append(f"CLK of {name} comes from {describe(clock)}, not from {chain['clock']}")
                break
            expected = ("inst", name, "QN")
        if not problems:
            out_port = f"scan_out[{index}]"
            found = checker.source(out_port)
            if found != expected:
                problems.append(f"{out_port} is driven by {describe(found)}, expected {describe(expected)}")
        chain_failures[index] = problems
        label = f"chain {index} structure: {chain['clock']}, {len(chain['flops'])} flops"
        if problems:
            print(f"FAIL {label}, {problems[0]}", flush=True)
        else:
            print(f"PASS {label}", flush=True)

    for failure in failures:
        print(f"FAIL structure: {failure}", flush=True)
    return not failures and not any(chain_failures.values())


# Map each cell of the netlist to a model, wrapping the other Vt flavours
def match_models(netlist, models):
    cell_models = {}
    missing = []
    for master in sorted({inst["master"] for inst in netlist.insts.values()}):
        regular = re.sub(r"_ASAP7_75t_(L|SL|SRAM)$", "_ASAP7_75t_R", master)
        if master in models:
            cell_models[master] = master
        elif regular in models:
            cell_models[master] = regular
        else:
            missing.append(master)
    return cell_models, missing


def write_cells(path, cell_models, models):
    with open(path, "w") as handle:
        handle.write("// Vt flavour wrappers around the kit cell models\n\n`timescale 1ns/1ps\n\n")
        for master, model in sorted(cell_models.items()):
            if master == model:
                continue
            pins = models[model]["pins"]
            delayed = FLOP_MODEL.match(model)
            handle.write(f"module {master} ({', '.join(pins)});\n")
            for pin, direction in pins.items():
                handle.write(f"    {direction} {pin};\n")
            connections = []
            for pin, direction in pins.items():
                if delayed and direction == "output":
                    handle.write(f"    wire model_{pin};\n")
                    connections.append(f".{pin}(model_{pin})")
                else:
                    connections.append(f".{pin}({pin})")
            handle.write(f"    {model} base ({', '.join(connections)});\n")
            if delayed:
                handle.write("    // Delay the flop output, so that a flop whose clock comes a few delta cycles later\n"
                             "    // through a clock gate or buffer still samples the old value.\n")
                for pin, direction in pins.items():
                    if direction == "output":
                        handle.write(f"    assign #{OUTPUT_DELAY_NS} {pin} = model_{pin};\n")
            handle.write("endmodule\n\n")


BENCH = """// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam integer CHAINS = {chain_count};
    localparam integer SHIFTS = {shifts};

    // hold every input low, which keeps both resets asserted
{ports}

    {top} dut (
{connections}
    );

    // run every domain on the shift clock
{clocks}

    reg [SHIFTS-1:0] sent [0:CHAINS-1];
    reg [31:0] state [0:CHAINS-1];
    integer port [0:CHAINS-1];
    integer length [0:CHAINS-1];
    integer wrong [0:CHAINS-1];
    integer first [0:CHAINS-1];
    reg [8*16-1:0] clock_name [0:CHAINS-1];
    integer chain, shift, failed;
    reg expected;

    initial begin
        // load the chains as listed
{chains}
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            state[chain] = 32'h9e3779b9 ^ (port[chain] * 32'h01000193 + 1);
            wrong[chain] = 0;
            first[chain] = -1;
        end

        // enter shift mode
        scan_en = 1'b1;
        $display("shift: %0d shifts of {period} ns on {clock_names}", SHIFTS);

        // Compare each output with the bit sent one chain length earlier, inverted when the length is odd.
        for (shift = 0; shift < SHIFTS; shift = shift + 1) begin
            @(negedge {first_clock});
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (shift >= length[chain]) begin
                    expected = sent[chain][shift - length[chain]] ^ (length[chain] % 2);
                    if (scan_out[port[chain]] !== expected) begin
                        wrong[chain] = wrong[chain] + 1;
                        if (first[chain] < 0)
                            first[chain] = shift;
                    end
                end
                sent[chain][shift] = state[chain][0];
                scan_in[port[chain]] = state[chain][0];
                state[chain] = state[chain] ^ (state[chain] << 13);
                state[chain] = state[chain] ^ (state[chain] >> 17);
                state[chain] = state[chain] ^ (state[chain] << 5);
            end
            if (shift % 200 == 0)
                $display("shift: %0d of %0d", shift, SHIFTS);
        end

        // report each chain
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (wrong[chain] == 0)
                $display("PASS chain %0d shift: %0s, %0d flops, %0d bits checked", port[chain], clock_name[chain],
                         length[chain], SHIFTS - length[chain]);
            else begin
                failed = failed + 1;
                $display("FAIL chain %0d shift: %0s, %0d flops, %0d of %0d bits wrong, first at shift %0d",
                         port[chain], clock_name[chain], length[chain], wrong[chain], SHIFTS - length[chain],
                         first[chain]);
            end
        end
        $display("shift: %0d of %0d chains failed", failed, CHAINS);
        $finish;
    end

endmodule
"""


def write_bench(path, netlist, chains):
    clocks = sorted({chain["clock"] for chain in chains})
    longest = max(len(chain["flops"]) for chain in chains)
    shifts = longest + MARGIN

    # ports of the block
    ports = []
    connections = []
    for port, (direction, bits) in sorted(netlist.ports.items()):
        width = "" if bits is None else f"[{bits[0]}:{bits[1]}] "
        if direction == "input":
            ports.append(f"    reg {width}{port} = '0;")
        else:
            ports.append(f"    wire {width}{port};")
        connections.append(f"        .{port}({port})")

    # chain table
    table = []
    for position, chain in enumerate(chains):
        table.append(f"        port[{position}] = {chain['index']};")
        table.append(f"        length[{position}] = {len(chain['flops'])};")
        table.append(f"        clock_name[{position}] = \"{chain['clock']}\";")

    text = BENCH.format(
        chain_count=len(chains),
        shifts=shifts,
        ports="\n".join(ports),
        top=netlist.top,
        connections=",\n".join(connections),
        clocks="\n".join(f"    always #{PERIOD_NS // 2} {clock} = ~{clock};" for clock in clocks),
        chains="\n".join(table),
        period=PERIOD_NS,
        clock_names=", ".join(clocks),
        first_clock=clocks[0],
    )
    with open(path, "w") as handle:
        handle.write(text)
    print(f"bench: {shifts} shifts, longest chain {longest} flops, margin {MARGIN}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("work")
    parser.add_argument("models", nargs="+")
    args = parser.parse_args()

    try:
        models = read_models(args.models)
        print(f"models: {len(models)} modules from {len(args.models)} files", flush=True)
        netlist = Netlist(args.netlist)
        print(f"netlist: {netlist.top}, {len(netlist.insts)} cells, {len(netlist.ports)} ports", flush=True)
        chains = read_chains(args.chains)
    except (OSError, NetlistError) as error:
        print(f"FAIL structure: {error}", flush=True)
        return 2

    # every cell needs a model
    cell_models, missing = match_models(netlist, models)
    if missing:
        print(f"FAIL structure: no model for {', '.join(missing)}", flush=True)
        return 2
    wrapped = sum(1 for master, model in cell_models.items() if master != model)
    print(f"models: {len(cell_models)} cell types used, {wrapped} mapped to their RVT model", flush=True)
    if not chains:
        print("FAIL structure: no chains listed", flush=True)
        return 2
    for port in ["scan_en"] + sorted({chain["clock"] for chain in chains}):
        if netlist.ports.get(port, ("", None))[0] != "input":
            print(f"FAIL structure: no input port {port}", flush=True)
            return 2

    checker = Checker(netlist, models, cell_models)
    good = check_structure(netlist, chains, checker)

    # write the simulation sources even for a bad structure, so the shift shows what the fault does
    os.makedirs(args.work, exist_ok=True)
    write_cells(os.path.join(args.work, "cells.v"), cell_models, models)
    write_bench(os.path.join(args.work, "bench.sv"), netlist, chains)
    with open(os.path.join(args.work, "models.txt"), "w") as handle:
        used = sorted({models[model]["path"] for model in cell_models.values()})
        handle.write("\n".join(used) + "\n")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
