#!/usr/bin/env python3
# ============================================================================
# liberty_models.py : zero-delay Verilog cell models from Liberty
# ============================================================================

# The models are generated and never edited or committed. Combinational
# outputs follow their Liberty function, flip-flops and latches their ff and
# latch groups. The integrated clock gate is described in Liberty by a
# statetable, which is not translated: its model is written out below.
# Flops and latches start at X, and a clock or enable edge from or to X
# keeps the stored value only where the new value equals it. The latches
# are always_latch blocks, which also run once at time zero, so that a
# latch whose inputs settle at time zero is not left at X.

import argparse
import glob
import gzip
import os
import re
import sys


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------

GROUP_START = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE   = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(path):
    cells = {}
    stack = []
    cell = None
    pending = ""

    with open_text(path) as handle:
        for raw in handle:
            line = pending + raw
            if line.rstrip().endswith("\\"):
                pending = line.rstrip()[:-1] + " "
                continue
            pending = ""

            start = GROUP_START.match(line)
            if start:
                kind, name = start.group(1), start.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = {"name": name, "pins": {}, "ff": None, "latch": None,
                            "statetable": False, "clock_gate": None}
                    cells[name] = cell
                elif cell is not None and kind == "pin" and len(stack) == 3:
                    cell["pins"][name] = {"direction": None, "function": None}
                elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                    variables = [part.strip() for part in name.split(",")]
                    cell[kind] = {"variables": variables}
                elif cell is not None and kind == "statetable" and len(stack) == 3:
                    cell["statetable"] = True
                if line.count("}") >= line.count("{"):
                    stack.pop()
                continue

            attribute = ATTRIBUTE.match(line)
            if attribute and cell is not None and len(stack) >= 2:
                key, value = attribute.group(1), attribute.group(2).strip()
                kind, name = stack[-1]
                if len(stack) == 2 and key == "clock_gating_integrated_cell":
                    cell["clock_gate"] = value
                elif len(stack) == 3 and kind == "pin" and key in ("direction", "function", "state_function"):
                    cell["pins"][name]["function" if key == "state_function" else key] = value
                elif len(stack) == 3 and kind in ("ff", "latch"):
                    cell[kind][key] = value

            closes = line.count("}") - line.count("{")
            for _ in range(max(closes, 0)):
                if stack:
                    kind, _name = stack.pop()
                    if kind == "cell":
                        cell = None
    return cells


def read_lef_power_only(path):
    macros = {}
    name = None
    signal_pins = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                signal_pins = []
            elif words[0] == "PIN" and name:
                signal_pins.append(words[1])
            elif words[0] == "USE" and name and signal_pins and words[1].rstrip(";") in ("POWER", "GROUND"):
                signal_pins.pop()
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                macros[name] = not signal_pins
                name = None
    return macros


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


class Expression:
    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise ValueError(f"cannot read function '{text}'")
            self.tokens.append(match.group(1))
            position = match.end()
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    # Precedence, loosest first: + |, then * & and juxtaposition, then ^, then ! and '
    def parse(self):
        result = self.parse_or()
        if self.peek() is not None:
            raise ValueError(f"trailing '{self.peek()}' in function")
        return result

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        factors = [self.parse_xor()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
                factors.append(self.parse_xor())
            elif token is not None and token not in ("+", "|", ")", "^", "'"):
                factors.append(self.parse_xor())
            else:
                break
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_unary(self):
        token = self.take()
        if token == "!":
            result = "~" + self.parse_unary()
        elif token == "(":
            result = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses in function")
        elif token in ("0", "1"):
            result = "1'b" + token
        elif token and re.match(r"[A-Za-z_]", token):
            result = token
        else:
            raise ValueError(f"unexpected '{token}' in function")
        while self.peek() == "'":
            self.take()
            result = "~" + result
        return result


def verilog_of(function):
    return Expression(function).parse()


# ----------------------------------------------------------------------------
# Verilog writing
# ----------------------------------------------------------------------------

def port_lists(cell):
    outputs = sorted(name for name, pin in cell["pins"].items() if pin["direction"] == "output")
    inputs  = sorted(name for name, pin in cell["pins"].items() if pin["direction"] == "input")
    return outputs, inputs


def header(name, outputs, inputs):
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {pin};" for pin in outputs]
    lines += [f"  input  {pin};" for pin in inputs]
    return lines


def clock_gate_model(cell):
    name = cell["name"]
    outputs, inputs = port_lists(cell)
    if cell["clock_gate"] != "latch_posedge_precontrol" or outputs != ["GCLK"] or inputs != ["CLK", "ENA", "SE"]:
        raise ValueError(f"{name}: clock gate of an unknown kind")
    return header(name, outputs, inputs) + [
        "  reg IQ;",
        "",
        "  // Enable latch, open while CLK is low",
        "  always_latch",
        "    if (CLK === 1'b0)",
        "      IQ <= ENA | SE;",
        "    else if (CLK !== 1'b1 && IQ !== (ENA | SE))",
        "      IQ <= 1'bx;",
        "",
        "  assign GCLK = CLK & IQ;",
        "endmodule",
    ]


def flop_model(cell):
    name = cell["name"]
    outputs, inputs = port_lists(cell)
    ff = cell["ff"]
    state, inverse = ff["variables"]
    clocked_on = ff["clocked_on"].replace(" ", "")
    if re.fullmatch(r"[A-Za-z_]\w*", clocked_on):
        edge, clock = "posedge", clocked_on
    elif re.fullmatch(r"!([A-Za-z_]\w*)", clocked_on):
        edge, clock = "negedge", clocked_on[1:]
    else:
        raise ValueError(f"{name}: clock '{ff['clocked_on']}' not understood")
    active = "1'b1" if edge == "posedge" else "1'b0"

    lines = header(name, outputs, inputs)
    lines += [f"  reg {state};", f"  wire {inverse} = ~{state};", f"  wire next_state = {verilog_of(ff['next_state'])};"]

    clear  = ff.get("clear")
    preset = ff.get("preset")
    events = [f"{edge} {clock}"]
    if clear:
        lines.append(f"  wire clear = {verilog_of(clear)};")
        events.append("posedge clear")
    if preset:
        lines.append(f"  wire preset = {verilog_of(preset)};")
        events.append("posedge preset")
    both = {"L": "1'b0", "H": "1'b1", "N": state, "T": f"~{state}", "X": "1'bx"}.get(ff.get("clear_preset_var1", "X"), "1'bx")

    lines += ["", f"  always @({' or '.join(events)})"]
    branch = "if"
    if clear and preset:
        lines += [f"    if (clear === 1'b1 && preset === 1'b1)", f"      {state} <= {both};"]
        branch = "else if"
    if clear:
        lines += [f"    {branch} (clear === 1'b1)", f"      {state} <= 1'b0;"]
        branch = "else if"
    if preset:
        lines += [f"    {branch} (preset === 1'b1)", f"      {state} <= 1'b1;"]
        branch = "else if"
    lines += [
        f"    {branch} ({clock} === {active})",
        f"      {state} <= next_state;",
        f"    else if ({state} !== next_state)",
        f"      {state} <= 1'bx;",
        "",
    ]
    for pin in outputs:
        lines.append(f"  assign {pin} = {verilog_of(cell['pins'][pin]['function'])};")
    lines.append("endmodule")
    return lines


def latch_model(cell):
    name = cell["name"]
    outputs, inputs = port_lists(cell)
    latch = cell["latch"]
    state, inverse = latch["variables"]
    if latch.get("clear") or latch.get("preset"):
        raise ValueError(f"{name}: latch with clear or preset")
    lines = header(name, outputs, inputs)
    lines += [
        f"  reg {state};",
        f"  wire {inverse} = ~{state};",
        f"  wire enable = {verilog_of(latch['enable'])};",
        f"  wire data = {verilog_of(latch['data_in'])};",
        "",
        "  always_latch",
        "    if (enable === 1'b1)",
        f"      {state} <= data;",
        f"    else if (enable !== 1'b0 && {state} !== data)",
        f"      {state} <= 1'bx;",
        "",
    ]
    for pin in outputs:
        lines.append(f"  assign {pin} = {verilog_of(cell['pins'][pin]['function'])};")
    lines.append("endmodule")
    return lines


def combinational_model(cell):
    outputs, inputs = port_lists(cell)
    lines = header(cell["name"], outputs, inputs)
    for pin in outputs:
        function = cell["pins"][pin]["function"]
        if function is None:
            raise ValueError(f"{cell['name']}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_of(function)};")
    lines.append("endmodule")
    return lines


def model_of(cell):
    if cell["clock_gate"]:
        return clock_gate_model(cell)
    if cell["ff"]:
        return flop_model(cell)
    if cell["latch"]:
        return latch_model(cell)
    if cell["statetable"]:
        raise ValueError(f"{cell['name']}: statetable cell of an unknown kind")
    return combinational_model(cell)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Verilog cell models from Liberty")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files or globs, first wins")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files whose power-only macros get empty models")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    paths = []
    for pattern in arguments.liberty:
        found = sorted(glob.glob(pattern))
        if not found:
            sys.exit(f"liberty_models: no file matches {pattern}")
        paths += found

    modules = {}
    for path in paths:
        for name, cell in read_liberty(path).items():
            if name in modules or not cell["pins"]:
                continue
            try:
                modules[name] = model_of(cell)
            except (ValueError, KeyError) as error:
                sys.exit(f"liberty_models: {os.path.basename(path)}: {error}")

    physical = 0
    for pattern in arguments.lef:
        for path in sorted(glob.glob(pattern)):
            for name, power_only in read_lef_power_only(path).items():
                if power_only and name not in modules:
                    modules[name] = [f"module {name} ();", "endmodule"]
                    physical += 1

    counts = {"flop": 0, "latch": 0, "clock gate": 0}
    for lines in modules.values():
        text = "\n".join(lines)
        if "assign GCLK" in text:
            counts["clock gate"] += 1
        elif "next_state" in text:
            counts["flop"] += 1
        elif "wire enable" in text:
            counts["latch"] += 1

    with open(arguments.out, "w") as handle:
        handle.write("// Generated by scripts/liberty_models.py from the kit's Liberty. Do not edit.\n")
        handle.write("`timescale 1ns/1ps\n\n")
        for name in sorted(modules):
            handle.write("\n".join(modules[name]) + "\n\n")

    print(f"liberty_models: {len(modules)} cells from {len(paths)} Liberty files "
          f"({counts['flop']} flops, {counts['latch']} latches, {counts['clock gate']} clock gates, "
          f"{physical} physical-only) -> {arguments.out}")


if __name__ == "__main__":
    main()
