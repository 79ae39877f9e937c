"""Cell models from the ASAP7 Liberty files and the scan shift testbench"""

import glob
import gzip
import os
import re

LIBERTY_PATTERNS = ("asap7sc7p5t_*_TT_nldm_*.lib", "asap7sc7p5t_*_TT_nldm_*.lib.gz")


# Liberty boolean expressions

def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while True:
            if peek() in ("*", "&"):
                take()
            elif peek() is None or peek() in ("+", "|", "^", ")"):
                return node
            node = ("and", node, parse_unary())

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        if peek() == "(":
            take()
            node = parse_or()
            if take() != ")":
                raise ValueError("unbalanced expression: " + text)
        else:
            token = take()
            node = ("const", int(token)) if token in ("0", "1") else ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError("unparsed expression: " + text)
    return tree


def to_verilog(node):
    kind = node[0]
    if kind == "var":
        return node[1]
    if kind == "const":
        return "1'b%d" % node[1]
    if kind == "not":
        return "~" + to_verilog(node[1])
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + to_verilog(node[1]) + operator + to_verilog(node[2]) + ")"


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# Liberty reading

def liberty_files(flow_home):
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for pattern in LIBERTY_PATTERNS:
        files += glob.glob(os.path.join(folder, pattern))
    files = [name for name in files if "_SRAM_" not in name and "FAKE" not in name]
    if not files:
        raise RuntimeError("no ASAP7 Liberty files under " + folder)
    return sorted(files)


def group_body(text, start):
    depth = 0
    in_string = False
    for index in range(start, len(text)):
        char = text[index]
        if char == '"':
            in_string = not in_string
        elif in_string:
            continue
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unterminated Liberty group")


def child_groups(body, kind):
    """(argument, body) of each direct child group of the given kind"""
    groups = []
    depth = 0
    index = 0
    header = re.compile(r"\s*" + kind + r"\s*\(([^)]*)\)\s*\{")
    while index < len(body):
        char = body[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0 and body.startswith(kind, index) and (index == 0 or not (body[index - 1].isalnum() or body[index - 1] == "_")):
            match = header.match(body, index)
            if match:
                inner = group_body(body, match.end() - 1)
                groups.append((match.group(1).strip().strip('"'), inner))
                index = match.end() + len(inner) + 1
                continue
        index += 1
    return groups


def attribute(body, name):
    match = re.search(r"(?<![A-Za-z_])" + name + r"\s*:\s*\"?([^\";\n]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def top_attributes(body):
    """Attributes of a group, leaving out those of its child groups"""
    flat = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            flat.append(char)
    return "".join(flat)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.clock_gate = False

    def pins(self):
        return self.inputs + list(self.outputs)

    def single_input_function(self):
        """'buffer' or 'inverter' for a one-input, one-output combinational cell"""
        if self.state or self.clock_gate or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        function = list(self.outputs.values())[0]
        if function is None:
            return None
        pin = self.inputs[0]
        table = [evaluate(function, {pin: value}) for value in (0, 1)]
        return {(0, 1): "buffer", (1, 0): "inverter"}.get(tuple(table))

    def scan_inversion(self):
        """Inversion from SI to the output of a mux-scan flop with SE high"""
        if not self.state or self.state["kind"] != "ff" or "SI" not in self.inputs:
            return None
        results = []
        for value in (0, 1):
            values = {pin: 0 for pin in self.inputs}
            values.update(SE=1, SI=value)
            values[self.state["names"][0]] = evaluate(self.state["next_state"], values)
            values[self.state["names"][1]] = 1 - values[self.state["names"][0]]
            output = list(self.outputs.values())[0]
            results.append(evaluate(output, values))
        return {(0, 1): False, (1, 0): True}[tuple(results)]

    def latch_inversion(self):
        """Inversion from D to the output of a transparent latch"""
        if not self.state or self.state["kind"] != "latch":
            return None
        results = []
        for value in (0, 1):
            values = {pin: 0 for pin in self.inputs}
            values["D"] = value
            values[self.state["names"][0]] = evaluate(self.state["data_in"], values)
            values[self.state["names"][1]] = 1 - values[self.state["names"][0]]
            results.append(evaluate(list(self.outputs.values())[0], values))
        return {(0, 1): False, (1, 0): True}[tuple(results)]


def read_cells(files, wanted):
    cells = {}
    header = re.compile(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")
    for name in files:
        opener = gzip.open if name.endswith(".gz") else open
        with opener(name, "rt") as handle:
            text = handle.read()
        for match in header.finditer(text):
            if match.group(1) not in wanted or match.group(1) in cells:
                continue
            cells[match.group(1)] = parse_cell(match.group(1), group_body(text, match.end() - 1))
    return cells


def parse_cell(name, body):
    cell = Cell(name)
    cell.clock_gate = attribute(top_attributes(body), "clock_gating_integrated_cell") is not None
    for pin_name, pin_body in child_groups(body, "pin"):
        own = top_attributes(pin_body)
        direction = attribute(own, "direction")
        if direction == "input":
            cell.inputs.append(pin_name)
        elif direction == "output":
            function = attribute(own, "function")
            cell.outputs[pin_name] = parse_expression(function) if function else None
    for kind in ("ff", "latch"):
        for names, state_body in child_groups(body, kind):
            own = top_attributes(state_body)
            state = {"kind": kind, "names": [part.strip() for part in names.split(",")]}
            for key in ("clocked_on", "next_state", "enable", "data_in", "clear", "preset"):
                value = attribute(own, key)
                state[key] = parse_expression(value) if value else None
            cell.state = state
    return cell


# Verilog models

def clock_gate_model(cell):
    # Liberty gives the integrated clock gate as a state table, which is not
    # read here. Its latch is transparent while CLK is low.
    return "\n".join([
        "module %s (GCLK, ENA, SE, CLK);" % cell,
        "  output GCLK;",
        "  input ENA, SE, CLK;",
        "  reg enable_latch;",
        "  always @(*) if (!CLK) enable_latch = ENA | SE;",
        "  assign GCLK = CLK & enable_latch;",
        "endmodule",
        ""])


def cell_model(cell):
    lines = ["module %s (%s);" % (cell.name, ", ".join(cell.pins()))]
    for pin in cell.inputs:
        lines.append("  input %s;" % pin)
    for pin in cell.outputs:
        lines.append("  output %s;" % pin)
    state = cell.state
    if state:
        first, second = state["names"]
        lines.append("  reg %s;" % first)
        lines.append("  wire %s = ~%s;" % (second, first))
    if state and state["kind"] == "ff":
        lines.append("  wire state_clock = %s;" % to_verilog(state["clocked_on"]))
        events = ["posedge state_clock"]
        if state["clear"]:
            lines.append("  wire state_clear = %s;" % to_verilog(state["clear"]))
            events.append("posedge state_clear")
        if state["preset"]:
            lines.append("  wire state_preset = %s;" % to_verilog(state["preset"]))
            events.append("posedge state_preset")
        lines.append("  always @(%s)" % " or ".join(events))
        branches = []
        if state["clear"]:
            branches.append("if (state_clear) %s <= 1'b0;" % first)
        if state["preset"]:
            branches.append("if (state_preset) %s <= 1'b1;" % first)
        branches.append("%s <= %s;" % (first, to_verilog(state["next_state"])))
        lines.append("    " + " else ".join(branches))
    elif state:
        lines.append("  always @(*) if (%s) %s = %s;" % (
            to_verilog(state["enable"]), first, to_verilog(state["data_in"])))
    for pin, function in cell.outputs.items():
        if function is None:
            raise RuntimeError("%s: output %s has no function" % (cell.name, pin))
        lines.append("  assign %s = %s;" % (pin, to_verilog(function)))
    lines += ["endmodule", ""]
    return "\n".join(lines)


def write_models(path, cells, physical):
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py from the ASAP7 Liberty files\n")
        handle.write("`timescale 1ns/1ps\n")
        for name in sorted(cells):
            cell = cells[name]
            handle.write(clock_gate_model(name) if cell.clock_gate else cell_model(cell))
        # Tap, fill and decap cells have no Liberty entry and no signal pins
        for name in sorted(physical):
            handle.write("module %s ();\nendmodule\n" % name)


# Testbench

def write_testbench(path, top, ports, cycles, stimulus_file, response_file):
    """ports: (name, direction, width) of the netlist's top module"""
    scan_width = dict((name, width) for name, direction, width in ports)["scan_in"]
    lines = [
        "// Generated by scripts/scan_shift.py",
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  reg clock = 1'b0;",
        "  reg [%d:0] stimulus [0:%d];" % (scan_width - 1, cycles - 1),
        "  integer cycle;",
        "  integer response;",
    ]

    # Both clocks on the shift clock, resets inactive
    held = {"scan_en": "1'b1", "test_mode": "1'b1", "core_rst_n": "1'b1", "apb_presetn": "1'b1", "por_n": "1'b1"}
    connections = []
    for name, direction, width in ports:
        vector = "" if width == 1 else "[%d:0] " % (width - 1)
        if name in ("core_clk", "apb_pclk"):
            connections.append("    .%s(clock)" % name)
            continue
        if name == "scan_in":
            lines.append("  reg %s%s;" % (vector, name))
        elif direction == "input":
            lines.append("  wire %s%s = %s;" % (vector, name, held.get(name, "%d'd0" % width)))
        else:
            lines.append("  wire %s%s;" % (vector, name))
        connections.append("    .%s(%s)" % (name, name))
    lines.append("  %s dut (\n%s\n  );" % (top, ",\n".join(connections)))

    # In cycle k scan_out is sampled just after the falling edge, while a
    # lockup latch at the end of a chain is transparent, and then scan_in takes
    # bit k for the next rising edge. A chain of n flops gives back bit k - n.
    lines += [
        "  always #5 clock = ~clock;",
        "  initial begin",
        "    $readmemb(\"%s\", stimulus);" % stimulus_file,
        "    response = $fopen(\"%s\", \"w\");" % response_file,
        "    scan_in = {%d{1'b0}};" % scan_width,
        "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
        "      @(negedge clock);",
        "      #1 $fdisplay(response, \"%b\", scan_out);",
        "      scan_in = stimulus[cycle];",
        "    end",
        "    $fclose(response);",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
