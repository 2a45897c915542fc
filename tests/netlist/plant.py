#!/usr/bin/env python3
# ============================================================================
# plant.py : netlist copies with one planted fault
# ============================================================================

# Each fault is made by editing the text of a copy, so the rest of the
# netlist stays as written. Added cells are plain kit cells.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import Design, Library, NetlistError, read_netlist  # noqa: E402

FLOP     = "DFFHQNx1_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"
AND_OR   = "AO22x1_ASAP7_75t_R"


class Text:
    def __init__(self, path, module):
        self.text = open(path).read()
        self.module = module
        self.wires = []
        self.cells = []

    def statement(self, instance):
        pattern = re.compile(r"\s" + re.escape(instance) + r"\s*\(")
        match = pattern.search(self.text)
        if not match:
            raise NetlistError(f"instance {instance} not found in the text")
        end = self.text.index(");", match.end())
        return match.start(), end + 2

    def connect(self, instance, pin, net):
        start, end = self.statement(instance)
        body = self.text[start:end]
        pin_pattern = re.compile(r"\." + re.escape(pin) + r"\s*\(([^()]*)\)")
        if not pin_pattern.search(body):
            raise NetlistError(f"{instance} has no connection on {pin}")
        body = pin_pattern.sub(lambda _match: f".{pin}({net})", body, count=1)
        self.text = self.text[:start] + body + self.text[end:]

    def wire(self, name):
        self.wires.append(name)
        return name

    def cell(self, master, name, pins):
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        self.cells.append(f" {master} {name} ({connections});")

    def write(self, path):
        header = re.search(r"module\s+" + re.escape(self.module) + r"\b.*?\);", self.text, re.S)
        if not header:
            raise NetlistError(f"module {self.module} not found")
        declarations = "".join(f"\n wire {name} ;" for name in self.wires)
        text = self.text[:header.end()] + declarations + self.text[header.end():]
        closing = re.compile(r"endmodule")
        start = header.end() + len(declarations)
        match = closing.search(text, start)
        text = text[:match.start()] + "\n".join(self.cells) + "\n" + text[match.start():]
        with open(path, "w") as handle:
            handle.write(text)


def scan_pair(design):
    """A scan flop whose SI comes from another scan flop's QN, through buffers at most"""
    for name in sorted(design.instances):
        if design.kind(name) != "scan_flop":
            continue
        net = design.net_of(name, "SI")
        for _ in range(16):
            driver = design.drivers.get(net)
            if not driver or driver[0] != "pin":
                break
            kind = design.kind(driver[1])
            if kind == "scan_flop" and driver[2] == "QN":
                return name, driver[1]
            if kind != "buffer":
                break
            cell = design.instances[driver[1]].cell
            net = design.net_of(driver[1], next(pin for pin, way in design.library.pins[cell].items() if way == "input"))
    raise NetlistError("no scan flop takes its SI from another one's QN")


def net_text(net):
    """A net as written in the text: an escaped name ends at a space"""
    if net.startswith("\\"):
        return net + " "
    return net


def main():
    parser = argparse.ArgumentParser(description="write a netlist copy with one planted fault")
    parser.add_argument("--fault", required=True, choices=["si-reconnect", "si-cut", "se-tie", "extra-stage", "hold-in-reset", "undriven-output"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--block", nargs="*", default=[], help="netlists of blocks that the top instantiates")
    parser.add_argument("--out", required=True)
    parser.add_argument("--instance", help="extra-stage: the instance whose inputs get the stage")
    parser.add_argument("--pins", nargs="*", default=[], help="extra-stage: its input pins")
    parser.add_argument("--stages", type=int, default=1)
    parser.add_argument("--flop", help="hold-in-reset: a pattern matching one flop's name")
    parser.add_argument("--reset", help="hold-in-reset: the active-low reset port")
    parser.add_argument("--port", help="undriven-output: the output port")
    arguments = parser.parse_args()

    library = Library()
    library.add_models(arguments.cells)
    for path in arguments.macros:
        library.add_models(path)
    for path in arguments.block:
        for module in read_netlist(path).values():
            library.add_module(module)
    design = Design(read_netlist(arguments.netlist)[arguments.top], library)
    text = Text(arguments.netlist, arguments.top)

    if arguments.fault in ("si-reconnect", "si-cut", "se-tie"):
        flop, previous = scan_pair(design)
        if arguments.fault == "si-reconnect":
            # The previous flop leaves the chain, which gets one shorter.
            text.connect(flop, "SI", net_text(design.net_of(previous, "SI")))
            note = f"{flop}.SI now takes the SI net of {previous}"
        elif arguments.fault == "si-cut":
            text.connect(flop, "SI", text.wire("planted_cut"))
            note = f"{flop}.SI cut"
        else:
            text.connect(flop, "SE", "1'b0")
            note = f"{flop}.SE tied low"

    elif arguments.fault == "extra-stage":
        instance = arguments.instance
        if instance not in design.instances:
            raise NetlistError(f"no instance {instance}")
        clock = net_text(design.net_of(instance, "clk"))
        count = 0
        for pin in arguments.pins:
            bits = design.instances[instance].pins.get(pin)
            if not bits:
                raise NetlistError(f"{instance} has nothing on {pin}")
            staged = []
            for bit in bits:
                source = net_text(bit)
                for stage in range(arguments.stages):
                    inverted = text.wire(f"planted_stage_{count}_n")
                    delayed  = text.wire(f"planted_stage_{count}")
                    text.cell(FLOP, f"planted_flop_{count}", {"CLK": clock, "D": source, "QN": inverted})
                    text.cell(INVERTER, f"planted_inverter_{count}", {"A": inverted, "Y": delayed})
                    source = delayed
                    count += 1
                staged.append(source)
            text.connect(instance, pin, "{" + ", ".join(staged) + "}")
        note = f"{arguments.stages} register stage(s) on {count // arguments.stages} input bits of {instance}"

    elif arguments.fault == "hold-in-reset":
        pattern = re.compile(arguments.flop)
        flops = [name for name in sorted(design.instances)
                 if design.kind(name) == "scan_flop" and pattern.search(name)]
        if len(flops) != 1:
            raise NetlistError(f"{arguments.flop} matches {len(flops)} flops")
        flop = flops[0]

        # While the reset is low the flop keeps its value instead of clearing.
        state     = text.wire("planted_state")
        idle      = text.wire("planted_reset_active")
        next_data = text.wire("planted_next")
        text.cell(INVERTER, "planted_state_inverter", {"A": net_text(design.net_of(flop, "QN")), "Y": state})
        text.cell(INVERTER, "planted_reset_inverter", {"A": arguments.reset, "Y": idle})
        text.cell(AND_OR, "planted_hold", {"A1": arguments.reset, "A2": net_text(design.net_of(flop, "D")),
                                           "B1": idle, "B2": state, "Y": next_data})
        text.connect(flop, "D", next_data)
        note = f"{flop} holds its value while {arguments.reset} is low"

    else:
        port = arguments.port
        driver = design.drivers.get(port)
        if driver is None or driver[0] == "port":
            raise NetlistError(f"output {port} has no driver to remove")
        if driver[0] == "assign":
            text.text, removed = re.subn(r"\bassign\s+" + re.escape(port) + r"\s*=\s*[^;]*;", "", text.text)
            if not removed:
                raise NetlistError(f"assign to {port} not found in the text")
        else:
            text.connect(driver[1], driver[2], text.wire("planted_dangling"))
        note = f"output {port} left undriven"

    text.write(arguments.out)
    print(f"planted: {note} -> {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, OSError) as error:
        print(f"FAIL: fault not planted: {error}")
        sys.exit(1)
