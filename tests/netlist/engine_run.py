#!/usr/bin/env python3
# ============================================================================
# engine_run.py : four-state and operand latency runs of the engine
# ============================================================================

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import Library, NetlistError, read_netlist  # noqa: E402
from simulate import SimulationError, run_icarus        # noqa: E402

TILES = 8
BANKS = 8


# ----------------------------------------------------------------------------
# Probes
# ----------------------------------------------------------------------------

def rtl_probes():
    lines = []
    for group in range(2):
        lines.append(f"assign probe_address[{group}] = dut.u_group{group}.bank_address;")
        lines.append(f"assign probe_read[{group}] = dut.u_group{group}.bank_enable & ~dut.u_group{group}.bank_write;")
        banks = ", ".join(f"dut.u_group{group}.u_bank_{bank}.u_ram.rd_out" for bank in reversed(range(BANKS)))
        lines.append(f"assign probe_bank[{group}] = {{{banks}}};")
    lines.append("assign probe_network = dut.u_operand_net.network_square;")
    lines.append("assign probe_launch[0] = dut.u_operand_net.u_launch_left.op_bus;")
    lines.append("assign probe_launch[1] = dut.u_operand_net.u_launch_right.op_bus;")
    for tile in range(TILES):
        lines.append(f"assign probe_a_first[{tile}] = dut.u_tile_{tile}.operands.a_first;")
        lines.append(f"assign probe_b_square[{tile}] = dut.u_tile_{tile}.operands.b_square;")
    return lines


class RegisterFinder:
    """Flops of one netlist module by their register names"""

    def __init__(self, module, library, label):
        self.label = label
        self.instances = {}
        self.masters = {}
        for instance in module.instances:
            self.instances[instance.name.lstrip("\\")] = instance.name
            self.masters[instance.name.lstrip("\\")] = instance.cell
        self.library = library

    def bit(self, path, register, index=None):
        # Synthesis names a register bit "register[index]$_DFF_P_" and the like.
        name = register if index is None else f"{register}[{index}]"
        pattern = re.compile(re.escape(name) + r"\$_\w+$")
        found = [key for key in self.instances if pattern.match(key)]
        if len(found) != 1:
            raise NetlistError(f"{self.label}: {len(found)} flops named {name}, so the point cannot be observed")
        key = found[0]
        pins = self.library.pins.get(self.masters[key], {})
        reference = f"{path}\\{key} "
        if "QN" in pins:
            return f"(~{reference}.QN)"
        if "Q" in pins:
            return f"({reference}.Q)"
        raise NetlistError(f"{self.label}: {key} is a {self.masters[key]} with no Q or QN")

    def vector(self, path, register, width):
        return "{" + ", ".join(self.bit(path, register, index) for index in reversed(range(width))) + "}"

    def instance(self, pattern, master):
        found = [key for key in self.instances if re.fullmatch(pattern, key) and re.fullmatch(master, self.masters[key])]
        if len(found) != 1:
            raise NetlistError(f"{self.label}: {len(found)} instances match {pattern}")
        return found[0]


def netlist_probes(engine, tile, library):
    top = RegisterFinder(engine, library, "bfp_engine")
    block = RegisterFinder(tile, library, "bfp_tile")
    lines = []
    for group in range(2):
        lines.append(f"assign probe_address[{group}] = {top.vector('dut.', f'u_group{group}/bank_address', 8)};")
        lines.append(f"assign probe_read[{group}] = {top.bit('dut.', f'u_group{group}/bank_enable')} & "
                     f"~{top.bit('dut.', f'u_group{group}/bank_write')};")
        banks = []
        for bank in reversed(range(BANKS)):
            macro = top.instance(rf"u_group{group}/u_bank_{bank}/\S+", r"fakeram\w*")
            banks.append(f"dut.\\{macro} .rd_out")
        lines.append(f"assign probe_bank[{group}] = {{{', '.join(banks)}}};")
    lines.append(f"assign probe_network = {top.vector('dut.', 'u_operand_net/network_square', 512)};")
    lines.append(f"assign probe_launch[0] = {top.vector('dut.', 'u_operand_net/u_launch_left/op_bus', 512)};")
    lines.append(f"assign probe_launch[1] = {top.vector('dut.', 'u_operand_net/u_launch_right/op_bus', 512)};")
    for index in range(TILES):
        path = f"dut.u_tile_{index}."
        lines.append(f"assign probe_a_first[{index}] = {block.vector(path, 'operands/a_first', 64)};")
        lines.append(f"assign probe_b_square[{index}] = {block.vector(path, 'operands/b_square', 512)};")
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="short engine run: unknown control outputs or operand latency")
    parser.add_argument("--check", required=True, choices=["four-state", "latency"])
    parser.add_argument("--rtl", help="the design description, to run the RTL instead of a netlist")
    parser.add_argument("--netlist", help="the engine's netlist")
    parser.add_argument("--tile-netlist", help="the tile's netlist")
    parser.add_argument("--cells", help="cell models from scripts/liberty_models.py")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--latency-limit", type=int, default=5)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    defines = []
    try:
        if arguments.rtl:
            with open(arguments.rtl) as handle:
                design = json.load(handle)
            root = os.path.dirname(os.path.dirname(os.path.abspath(arguments.rtl)))
            sources = [os.path.join(root, path) for path in design["files"]]
            sources = [path for path in sources if not path.endswith(tuple(os.path.basename(macro) for macro in arguments.macros))]
            sources += arguments.macros
            label = "RTL"
            probes = rtl_probes() if arguments.check == "latency" else []
        else:
            for option in ("netlist", "tile_netlist", "cells"):
                if not getattr(arguments, option):
                    raise NetlistError(f"--{option.replace('_', '-')} is needed for a netlist run")
            sources = [arguments.cells] + arguments.macros + [arguments.tile_netlist, arguments.netlist]
            label = os.path.basename(arguments.netlist)
            probes = []
            if arguments.check == "latency":
                library = Library()
                library.add_models(arguments.cells)
                engine = read_netlist(arguments.netlist).get("bfp_engine")
                tile = read_netlist(arguments.tile_netlist).get("bfp_tile")
                if engine is None or tile is None:
                    raise NetlistError("bfp_engine or bfp_tile is missing from the netlists")
                probes = netlist_probes(engine, tile, library)
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"FAIL: {arguments.check} run not prepared: {error}")
        sys.exit(1)

    if arguments.check == "latency":
        defines.append("LATENCY_PROBES")
        with open(os.path.join(arguments.work, "latency_probes.svh"), "w") as handle:
            handle.write("\n".join(probes) + "\n")

    try:
        output = run_icarus(
            work=arguments.work,
            sources=sources + [arguments.bench],
            top="engine_run_tb",
            defines=defines,
            includes=[arguments.work],
            plusargs=[f"+latency_limit={arguments.latency_limit}"],
            timeout=arguments.timeout,
        )
    except SimulationError as error:
        print(f"FAIL: {arguments.check} simulation of {label} did not run: {error}")
        sys.exit(1)

    shown = ("unknown", "error", "operand path", "  ", "latency", "FIGURE", "FOUR STATE", "LATENCY", "RUN")
    print("\n".join(line for line in output.splitlines() if line.startswith(shown)))

    verdict = "FOUR STATE PASS" if arguments.check == "four-state" else "LATENCY PASS"
    if verdict not in output or "RUN PASS" not in output:
        print(f"FAIL: {arguments.check} on {label}")
        sys.exit(1)
    print(f"PASS: {arguments.check} on {label}")


if __name__ == "__main__":
    main()
