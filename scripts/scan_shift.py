#!/usr/bin/env python3
"""Scan shift (flush) simulation through every chain of a final netlist"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_bench  # noqa: E402

SLICE = "zrop_slice"
CHAINS = {"zrop_slice": 8, "zrop_top": 16}
MARGIN = 64
TIME_LIMIT = 3600
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MEMORY_MODELS = ["rtl/models/fakeregfile_128x64.sv", "rtl/models/fakeram_256x128.sv"]


class CheckError(Exception):
    pass


# Netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.instances = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def read_netlists(paths):
    modules = {}
    order = []
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
        order.append([])
        for module in parse_modules(tokens, path):
            if module.name in modules:
                raise CheckError("module %s is defined twice" % module.name)
            modules[module.name] = module
            order[-1].append(module.name)
    return modules, order


def parse_modules(tokens, path):
    position = 0
    modules = []
    while position < len(tokens):
        if tokens[position] != "module":
            raise CheckError("%s: unexpected '%s' outside a module" % (path, tokens[position]))
        module = Module(tokens[position + 1])
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            end = tokens.index(";", position)
            parse_statement(module, tokens[position:end], path)
            position = end + 1
        modules.append(module)
        position += 1
    return modules


def parse_statement(module, statement, path):
    keyword = statement[0]
    if keyword in ("input", "output", "inout", "wire"):
        width = 1
        names = statement[1:]
        if names[0] == "[":
            width = abs(int(names[1]) - int(names[3])) + 1
            names = names[5:]
        for name in names:
            if name == ",":
                continue
            module.widths[name] = width
            if keyword != "wire":
                module.ports.append((name, keyword, width))
    elif keyword == "assign":
        equal = statement.index("=")
        left = expression_bits(module, statement[1:equal])
        right = expression_bits(module, statement[equal + 1:])
        if len(left) != len(right):
            raise CheckError("%s: assign of unequal widths in %s" % (path, module.name))
        for target, source in zip(left, right):
            if target != source:
                module.alias[target] = source
    elif len(statement) > 2 and statement[2] == "(":
        cell, name = statement[0], statement[1]
        pins = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != ".":
                raise CheckError("%s: instance %s is not connected by name" % (path, name))
            pin = statement[position + 1]
            depth = 0
            start = position + 2
            for index in range(start, len(statement)):
                if statement[index] == "(":
                    depth += 1
                elif statement[index] == ")":
                    depth -= 1
                    if depth == 0:
                        break
            bits = expression_bits(module, statement[start + 1:index])
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - offset)] = bit
            position = index + 1
        module.instances[name] = (cell, pins)
    else:
        raise CheckError("%s: unparsed statement '%s' in %s" % (path, " ".join(statement[:6]), module.name))


def expression_bits(module, tokens):
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        depth = 0
        start = 1
        for index in range(1, len(tokens)):
            if tokens[index] == "{":
                depth += 1
            elif tokens[index] == "}":
                if depth == 0:
                    bits += expression_bits(module, tokens[start:index])
                    break
                depth -= 1
            elif tokens[index] == "," and depth == 0:
                bits += expression_bits(module, tokens[start:index])
                start = index + 1
        return bits
    if "'" in tokens[0]:
        size, value = tokens[0].split("'")
        digits = bin(int(value[1:], {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
        digits = digits.zfill(int(size))[-int(size):]
        return ["constant %s" % digit for digit in digits]
    name = tokens[0]
    if len(tokens) == 1:
        width = module.widths.get(name, 1)
        if width == 1 or name not in module.widths:
            return [name]
        return ["%s[%d]" % (name, index) for index in range(width - 1, -1, -1)]
    if len(tokens) == 4:
        return ["%s[%s]" % (name, tokens[2])]
    high, low = int(tokens[2]), int(tokens[4])
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]


# Chain tracing

class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inverted = False
        self.flops = []
        self.latches = 0
        self.repeaters = 0
        self.slices = []


def trace_module(module, cells, chain_count, children):
    loads = {}
    for name, (cell, pins) in module.instances.items():
        for pin, net in pins.items():
            loads.setdefault(module.net(net), []).append((name, pin))
    outputs = {module.net("scan_out[%d]" % index): index for index in range(chain_count)}

    # A net that leaves a scan input port, a slice's scan output or a lockup
    # latch carries only the chain: every other load on it, or behind its
    # repeaters, is listed in stray. The scan cuts of the top's constraints
    # rest on this. A flop's output also drives its functional loads.
    def endpoints(net, inverted, repeaters, stray=None):
        found = []
        if net in outputs:
            found.append(("port", outputs[net], None, inverted, repeaters))
        for name, pin in loads.get(net, []):
            cell_name, pins = module.instances[name]
            if cell_name in children:
                match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if match:
                    found.append(("slice", name, int(match.group(1)), inverted, repeaters))
                elif stray is not None and not re.fullmatch(r"scan_out\[\d+\]", pin):
                    stray.append("%s/%s" % (name, pin))
                continue
            cell = cells.get(cell_name)
            if cell is None:
                if stray is not None:
                    stray.append("%s/%s" % (name, pin))
                continue
            if pin in cell.outputs:
                continue
            kind = cell.single_input_function()
            if kind and pin in cell.inputs:
                output = pins.get(list(cell.outputs)[0])
                if output is not None:
                    found += endpoints(module.net(output), inverted ^ (kind == "inverter"), repeaters + 1, stray)
            elif pin == "SI" and cell.scan_inversion() is not None:
                found.append(("flop", name, None, inverted, repeaters))
            elif pin == "D" and cell.latch_inversion() is not None:
                found.append(("latch", name, None, inverted, repeaters))
            elif stray is not None:
                stray.append("%s/%s" % (name, pin))
        return found

    chains = []
    on_chain = set()
    for index in range(chain_count):
        chain = Chain(index)
        net = module.net("scan_in[%d]" % index)
        where = "scan_in[%d]" % index
        chain_only = True
        while True:
            stray = [] if chain_only else None
            found = endpoints(net, False, 0, stray)
            if stray:
                raise CheckError("%s chain %d: the chain net after %s also reaches %s" %
                                 (module.name, index, where, ", ".join(stray[:4])))
            if not found:
                raise CheckError("%s chain %d: dead end after %s" % (module.name, index, where))
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:4])
                raise CheckError("%s chain %d: fork after %s into %s" % (module.name, index, where, names))
            kind, name, bit, inverted, repeaters = found[0]
            chain.inverted ^= inverted
            chain.repeaters += repeaters
            if kind == "port":
                if name != index:
                    raise CheckError("%s chain %d: ends at scan_out[%d]" % (module.name, index, name))
                break
            if kind == "slice":
                inner = children[module.instances[name][0]][bit]
                chain.length += inner.length
                chain.inverted ^= inner.inverted
                chain.latches += inner.latches
                chain.repeaters += inner.repeaters
                chain.slices.append((name, bit))
                net = module.instances[name][1].get("scan_out[%d]" % bit)
                where = "%s/scan_out[%d]" % (name, bit)
                chain_only = True
            else:
                if name in on_chain:
                    raise CheckError("%s chain %d: %s is reached twice" % (module.name, index, name))
                on_chain.add(name)
                cell_name, pins = module.instances[name]
                cell = cells[cell_name]
                if kind == "flop":
                    chain.length += 1
                    chain.flops.append(name)
                    chain.inverted ^= cell.scan_inversion()
                    chain_only = False
                else:
                    chain.latches += 1
                    chain.inverted ^= cell.latch_inversion()
                    chain_only = True
                net = pins.get(list(cell.outputs)[0])
                where = name
            if net is None:
                raise CheckError("%s chain %d: %s has no output net" % (module.name, index, where))
            net = module.net(net)
        chains.append(chain)

    # Clock gates with SE tied low pass no shift clock
    tie_low = set()
    for name, (cell_name, pins) in module.instances.items():
        cell = cells.get(cell_name)
        if cell and not cell.inputs and len(cell.outputs) == 1:
            function = list(cell.outputs.values())[0]
            if function == ("const", 0):
                tie_low.update(module.net(net) for net in pins.values())
    gates = [pins for cell_name, pins in module.instances.values()
             if cell_name in cells and cells[cell_name].clock_gate]
    blocked = sum(1 for pins in gates if "SE" in pins and module.net(pins["SE"]) in tie_low)
    if blocked:
        print("note %s: %d of %d clock gates have SE tied low" % (module.name, blocked, len(gates)))

    off_chain = sorted(name for name, (cell_name, pins) in module.instances.items()
                       if cell_name in cells and cells[cell_name].scan_inversion() is not None
                       and name not in on_chain)
    return chains, off_chain


# Stimulus and response

def chain_pattern(index, cycles):
    marker = [1, 1, 1, 0] + [int(bit) for bit in format(index, "05b")] + [0]
    bits = marker + [(0, 0, 1, 1)[position % 4] for position in range(cycles)]
    return bits[:cycles]


def compare(chain, pattern, observed):
    cycles = len(pattern)
    expected = [bit ^ chain.inverted for bit in pattern]
    mismatches = [cycle for cycle in range(chain.length, cycles)
                  if observed[cycle] != str(expected[cycle - chain.length])]
    return mismatches


def best_match(chain, pattern, observed):
    """The shift near the traced length and the polarity that explain the response best"""
    cycles = len(pattern)
    best = None
    for length in range(max(0, chain.length - MARGIN), min(cycles - MARGIN // 2, chain.length + MARGIN)):
        for inverted in (0, 1):
            checked = range(length, cycles)
            wrong = sum(observed[cycle] != str(pattern[cycle - length] ^ inverted) for cycle in checked)
            if best is None or wrong < best[2]:
                best = (length, inverted, wrong)
    return best


# Simulation

def run(command, log, cwd):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT)
        except subprocess.TimeoutExpired:
            raise CheckError("%s ran past %d s, see %s" % (command[0], TIME_LIMIT, log))
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        sys.stdout.write("".join(tail))
        raise CheckError("%s failed (exit %d), see %s" % (command[0], result.returncode, log))


def simulate(args, top, ports, sources, cycles, stimulus):
    work = args.work
    with open(os.path.join(work, "stimulus.mem"), "w") as handle:
        handle.write("\n".join(stimulus) + "\n")
    response = os.path.join(work, "response.txt")
    if os.path.exists(response):
        os.remove(response)
    testbench = os.path.join(work, "scan_shift_tb.v")
    scan_bench.write_testbench(testbench, top, ports, cycles, "stimulus.mem", "response.txt")
    sources = sources + [testbench]

    if args.simulator == "icarus":
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckError(tool + " not found")
        run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", "scan_shift.vvp"] + sources,
            os.path.join(work, "compile.log"), work)
        run(["vvp", "-n", "scan_shift.vvp"], os.path.join(work, "simulate.log"), work)
    else:
        if shutil.which("verilator") is None:
            raise CheckError("verilator not found")
        run(["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_shift_tb",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "-O1",
             "-o", "scan_shift_sim", "--Mdir", "verilated"] + sources,
            os.path.join(work, "compile.log"), work)
        run([os.path.join(work, "verilated", "scan_shift_sim"), "+verilator+rand+reset+2"],
            os.path.join(work, "simulate.log"), work)

    if not os.path.exists(response):
        raise CheckError("the simulation wrote no response")
    with open(response) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != cycles:
        raise CheckError("response has %d cycles, expected %d" % (len(lines), cycles))
    return lines


def trace_levels(modules, cells, top):
    children = {}
    traced = {}
    for name in ([SLICE] if top != SLICE else []) + [top]:
        if name not in modules:
            raise CheckError("module %s not found in the netlists" % name)
        chains, off_chain = trace_module(modules[name], cells, CHAINS[name], children)
        traced[name] = (chains, off_chain)
        if name == SLICE:
            children[SLICE] = chains
    if top != SLICE:
        slices = sorted(name for name, (cell, pins) in modules[top].instances.items() if cell == SLICE)
        for chain in traced[top][0]:
            visited = sorted(name for name, bit in chain.slices)
            wanted = slices if chain.index < CHAINS[SLICE] else []
            if visited != wanted or any(bit != chain.index for name, bit in chain.slices):
                route = ", ".join("%s/scan_in[%d]" % item for item in chain.slices) or "no slice"
                raise CheckError("%s chain %d runs through %s" % (top, chain.index, route))
    return traced


def load_reference(path, top):
    with open(path) as handle:
        reference = json.load(handle)
    if reference.get("top") != top:
        raise CheckError("reference %s is for %s, not %s" % (path, reference.get("top"), top))
    chains = []
    for entry in reference["chains"]:
        chain = Chain(entry["index"])
        chain.length = entry["length"]
        chain.inverted = entry["inverted"]
        chain.latches = entry["latches"]
        chain.repeaters = entry["repeaters"]
        chains.append(chain)
    return {top: (chains, [])}


def save_reference(path, top, chains):
    entries = [{"index": chain.index, "length": chain.length, "inverted": chain.inverted,
                "latches": chain.latches, "repeaters": chain.repeaters, "flops": chain.flops,
                "slices": ["%s/scan_in[%d]" % item for item in chain.slices]} for chain in chains]
    with open(path, "w") as handle:
        json.dump({"top": top, "chains": entries}, handle, indent=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final netlist of the level")
    parser.add_argument("--slice-netlist", help="the slice's final netlist, for the top")
    parser.add_argument("--top", help="module to check (default: the last one in the netlist)")
    parser.add_argument("--work", required=True, help="folder for models, testbench and logs")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--save-chains", help="write the traced chains to this JSON file")
    parser.add_argument("--reference", help="take chain lengths and polarities from this JSON file "
                        "instead of tracing the netlist")
    args = parser.parse_args()

    try:
        netlists = [args.netlist] + ([args.slice_netlist] if args.slice_netlist else [])
        for path in netlists:
            if not os.path.isfile(path):
                raise CheckError("netlist %s not found" % path)
        os.makedirs(args.work, exist_ok=True)
        modules, order = read_netlists(netlists)
        top = args.top or order[0][-1]
        if top not in CHAINS:
            raise CheckError("no chain count for module " + top)
        widths = {name: width for name, direction, width in modules[top].ports}
        required = {"scan_in": CHAINS[top], "scan_out": CHAINS[top], "scan_en": 1, "test_mode": 1, "core_clk": 1}
        if top != SLICE:
            required.update(apb_pclk=1, apb_presetn=1, por_n=1)
        for name, width in required.items():
            if widths.get(name) != width:
                raise CheckError("%s has no %d-bit port %s" % (top, width, name))

        # Cell models
        used = {cell for module in modules.values() for cell, pins in module.instances.values()}
        used -= set(modules)
        cells = scan_bench.read_cells(scan_bench.liberty_files(args.flow_home), used)
        memories = {os.path.basename(path)[:-3] for path in MEMORY_MODELS}
        physical = set()
        for cell in used - set(cells) - memories:
            connected = any(pins for module in modules.values()
                            for cell_name, pins in module.instances.values() if cell_name == cell)
            if connected:
                raise CheckError("cell %s has no Liberty model" % cell)
            physical.add(cell)
        models = os.path.join(args.work, "cell_models.v")
        scan_bench.write_models(models, cells, physical)

        # Chains, the slice's own first
        if args.reference:
            traced = load_reference(args.reference, top)
            print("chains taken from %s" % args.reference)
        else:
            traced = trace_levels(modules, cells, top)
        chains = traced[top][0]
        if args.save_chains:
            save_reference(args.save_chains, top, chains)

        # Shift
        cycles = max(chain.length for chain in chains) + MARGIN
        patterns = [chain_pattern(chain.index, cycles) for chain in chains]
        stimulus = ["".join(str(patterns[index][cycle]) for index in reversed(range(len(chains))))
                    for cycle in range(cycles)]
        sources = [models] + [os.path.abspath(path) for path in netlists]
        sources += [os.path.join(ROOT, path) for path in MEMORY_MODELS]
        response = simulate(args, top, modules[top].ports, sources, cycles, stimulus)

        # Verdict per chain
        failures = 0
        for name, (_, off_chain) in traced.items():
            if off_chain:
                failures += 1
                print("FAIL %s: %d scan flops on no chain, first %s" % (name, len(off_chain), off_chain[0]))
        print("%-6s %7s %9s %7s %9s %s" % ("chain", "flops", "polarity", "latches", "repeaters", "result"))
        for chain in chains:
            observed = [line[len(line) - 1 - chain.index] for line in response]
            mismatches = compare(chain, patterns[chain.index], observed)
            polarity = "inverted" if chain.inverted else "true"
            if mismatches:
                failures += 1
                length, inverted, wrong = best_match(chain, patterns[chain.index], observed)
                if wrong == 0:
                    detail = "shifts as %d flops %s" % (length, "inverted" if inverted else "true")
                else:
                    detail = "no shift length fits, first wrong bit in cycle %d" % mismatches[0]
                unknown = sum(observed[cycle] not in "01" for cycle in mismatches)
                if unknown:
                    detail += ", %d unknown" % unknown
                result = "FAIL %d of %d bits wrong, %s" % (len(mismatches), cycles - chain.length, detail)
            else:
                result = "pass %d bits" % (cycles - chain.length)
            print("%-6d %7d %9s %7d %9d %s" % (chain.index, chain.length, polarity, chain.latches,
                                              chain.repeaters, result))
        flops = sum(chain.length for chain in chains)
        if failures:
            print("SCAN SHIFT FAIL %s: %d of %d chains failed" % (top, failures, len(chains)))
            return 1
        print("SCAN SHIFT PASS %s: %d chains, %d flops, %d cycles" % (top, len(chains), flops, cycles))
        return 0
    except (CheckError, RuntimeError, ValueError, OSError, KeyError, IndexError) as error:
        print("SCAN SHIFT FAIL: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
