#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains traced in the netlist, then shifted
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import Design, Library, NetlistError, read_netlist  # noqa: E402
from simulate import SimulationError, run_icarus, run_verilator # noqa: E402

STEP_LIMIT = 200000


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.parity = 0
        self.inverters = 0
        self.buffers = 0
        self.flops = []
        self.segments = []
        self.clocks = set()
        self.head = None


class Tracer:
    def __init__(self, design, sub_chains, scan_in, scan_out, scan_enable):
        self.design = design
        self.sub_chains = sub_chains
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.scan_enable = scan_enable
        self.errors = []

    # A net back to its source through buffers, inverters and assigns
    def source(self, net, through_clock_gates=False):
        inverted = 0
        for _ in range(STEP_LIMIT):
            if net is None or net.startswith("1'b"):
                return ("constant", net), inverted
            driver = self.design.drivers.get(net)
            if driver is None:
                return ("undriven", net), inverted
            if driver[0] == "port":
                return ("port", driver[1]), inverted
            if driver[0] == "assign":
                net = driver[1]
                continue
            _tag, instance, pin = driver
            kind = self.design.kind(instance)
            cell = self.design.instances[instance].cell
            if kind in ("buffer", "inverter"):
                inputs = [name for name, direction in self.design.library.pins[cell].items() if direction == "input"]
                net = self.design.net_of(instance, inputs[0])
                inverted ^= kind == "inverter"
                continue
            if kind == "clock_gate" and through_clock_gates:
                net = self.design.net_of(instance, "CLK")
                continue
            return ("pin", instance, pin), inverted
        return ("loop", net), inverted

    def clock_of(self, instance, pin="CLK"):
        found, _ = self.source(self.design.net_of(instance, pin), through_clock_gates=True)
        return found[1] if found[0] == "port" else f"{found[0]} {' '.join(str(part) for part in found[1:])}"

    def check_scan_enable(self, instance, pin="SE"):
        found, inverted = self.source(self.design.net_of(instance, pin))
        if found != ("port", self.scan_enable) or inverted:
            self.errors.append(f"{instance}.{pin} is driven by {describe(found)}{' inverted' if inverted else ''}, not {self.scan_enable}")

    def trace(self, index):
        chain = Chain(index)
        on_chain = set()
        net = self.scan_out[index]
        for _ in range(STEP_LIMIT):
            driver = self.design.drivers.get(net) if net and not net.startswith("1'b") else None
            if driver is None:
                state = "a constant" if net and net.startswith("1'b") else "undriven"
                self.errors.append(f"chain {index}: net {net} is {state} after {chain.length} flops from {self.scan_out[index]}")
                return None
            if driver[0] == "port":
                if driver[1] not in self.scan_in:
                    self.errors.append(f"chain {index}: reaches input port {driver[1]}, not a scan input")
                    return None
                chain.head = self.scan_in.index(driver[1])
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            _tag, instance, pin = driver
            kind = self.design.kind(instance)
            cell = self.design.instances[instance].cell
            if kind in ("buffer", "inverter"):
                inputs = [name for name, direction in self.design.library.pins[cell].items() if direction == "input"]
                net = self.design.net_of(instance, inputs[0])
                chain.buffers += kind == "buffer"
                chain.inverters += kind == "inverter"
                chain.parity ^= kind == "inverter"
                continue
            if kind == "scan_flop" and pin in ("QN", "Q"):
                if instance in on_chain:
                    self.errors.append(f"chain {index}: loops at {instance}")
                    return None
                on_chain.add(instance)
                chain.flops.append(instance)
                chain.length += 1
                chain.parity ^= pin == "QN"
                chain.clocks.add(self.clock_of(instance))
                net = self.design.net_of(instance, "SI")
                continue
            if kind == "module" and pin.startswith("scan_out["):
                position = int(pin[len("scan_out["):-1])
                sub = self.sub_chains[cell][position]
                if (instance, position) in on_chain:
                    self.errors.append(f"chain {index}: passes {instance} chain {position} twice")
                    return None
                on_chain.add((instance, position))
                chain.segments.append((instance, position))
                chain.length += sub.length
                chain.parity ^= sub.parity
                for clock in sub.clocks:
                    chain.clocks.add(self.clock_of(instance, clock))
                net = self.design.net_of(instance, f"scan_in[{sub.head}]")
                continue
            self.errors.append(f"chain {index}: after {chain.length} flops the path reaches {cell} {instance}.{pin}")
            return None
        else:
            self.errors.append(f"chain {index}: no scan input within {STEP_LIMIT} steps")
            return None

        chain.flops.reverse()
        chain.segments.reverse()
        if chain.head != index:
            self.errors.append(f"chain {index}: starts at scan_in[{chain.head}], not scan_in[{index}]")
        if len(chain.clocks) != 1:
            self.errors.append(f"chain {index}: mixes clocks {sorted(chain.clocks)}")
        return chain


def describe(found):
    return " ".join(str(part) for part in found)


def trace_module(design, sub_chains, label):
    module = design.module
    scan_in  = module.bits_of("scan_in")
    scan_out = module.bits_of("scan_out")
    scan_in.reverse()
    scan_out.reverse()
    tracer = Tracer(design, sub_chains, scan_in, scan_out, "scan_en")
    chains = [tracer.trace(index) for index in range(len(scan_out))]

    # Every scan flop and every sub-chain on exactly one chain
    owner = {}
    for chain in chains:
        if chain is None:
            continue
        for item in chain.flops + chain.segments:
            if item in owner:
                tracer.errors.append(f"{item} is on chains {owner[item]} and {chain.index}")
            owner[item] = chain.index

    flops = [name for name in design.instances if design.kind(name) == "scan_flop"]
    other = [name for name in design.instances if design.kind(name) in ("flop", "latch")]
    missing = [name for name in flops if name not in owner]
    if missing:
        tracer.errors.append(f"{len(missing)} of {len(flops)} scan flops on no chain, first {missing[0]}")
    if other:
        tracer.errors.append(f"{len(other)} flops or latches without scan, first {other[0]}")
    for instance in design.instances.values():
        if design.kind(instance.name) == "module" and instance.cell in sub_chains:
            for position in range(len(sub_chains[instance.cell])):
                if (instance.name, position) not in owner:
                    tracer.errors.append(f"{instance.name} chain {position} is on no chain of {label}")

    # Scan enable of every flop and clock gate
    for name in flops:
        tracer.check_scan_enable(name)
    gates = [name for name in design.instances if design.kind(name) == "clock_gate"]
    for name in gates:
        tracer.check_scan_enable(name)

    total = sum(chain.length for chain in chains if chain)
    nested = sum(sub_chains[design.instances[item[0]].cell][item[1]].length
                 for chain in chains if chain for item in chain.segments)
    print(f"{label}: {len(flops)} scan flops, {len(gates)} clock gates, "
          f"{total} flops on {len([chain for chain in chains if chain])} chains ({nested} of them inside blocks)")
    print(f"{'chain':>5}  {'length':>6}  {'parity':>6}  {'clock':<6}  {'inverters':>9}  {'buffers':>7}  segments")
    for chain in chains:
        if chain is None:
            continue
        segments = " ".join(f"{instance}:{position}" for instance, position in chain.segments)
        clock = ",".join(sorted(chain.clocks))
        print(f"{chain.index:>5}  {chain.length:>6}  {chain.parity:>6}  {clock:<6}  "
              f"{chain.inverters:>9}  {chain.buffers:>7}  {len(chain.flops)} own flops {segments}")
    return chains, tracer.errors


def main():
    parser = argparse.ArgumentParser(description="trace and shift every scan chain of a netlist")
    parser.add_argument("--top", required=True, choices=["bfp_tile", "bfp_engine"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-netlist", help="the tile's netlist, for the engine")
    parser.add_argument("--cells", required=True, help="cell models from scripts/liberty_models.py")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--threads", type=int, default=3, help="Verilator build jobs")
    parser.add_argument("--trace-only", action="store_true", help="trace without shifting")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    failures = []
    try:
        library = Library()
        library.add_models(arguments.cells)
        for path in arguments.macros:
            library.add_models(path)

        sub_chains = {}
        files = []
        if arguments.top == "bfp_engine":
            if not arguments.tile_netlist:
                raise NetlistError("the engine needs --tile-netlist")
            tile = read_netlist(arguments.tile_netlist)["bfp_tile"]
            library.add_module(tile)
            tile_chains, errors = trace_module(Design(tile, library), {}, "bfp_tile")
            failures += [f"bfp_tile: {error}" for error in errors]
            if None in tile_chains:
                raise NetlistError("the tile's chains are broken, so the engine's cannot be traced")
            sub_chains["bfp_tile"] = tile_chains
            files.append(arguments.tile_netlist)

        modules = read_netlist(arguments.netlist)
        if arguments.top not in modules:
            raise NetlistError(f"{arguments.netlist} has no module {arguments.top}")
        chains, errors = trace_module(Design(modules[arguments.top], library), sub_chains, arguments.top)
        failures += [f"{arguments.top}: {error}" for error in errors]
        files.append(arguments.netlist)
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"FAIL: netlist not traced: {error}")
        sys.exit(1)

    for error in failures:
        print(f"error: {error}")

    # Shift through every chain that was traced
    traced = [chain for chain in chains if chain is not None]
    if arguments.trace_only:
        if failures or len(traced) != len(chains):
            print(f"FAIL: {len(failures)} scan problems in {arguments.netlist} (traced, not shifted)")
            sys.exit(1)
        print(f"PASS: {len(traced)} chains of {arguments.top} traced, not shifted")
        return
    if not traced:
        print("FAIL: no chain could be traced, so none was shifted")
        sys.exit(1)
    plusargs = [f"+length{chain.index}={chain.length}" for chain in traced]
    plusargs += [f"+parity{chain.index}={chain.parity}" for chain in traced]
    defines = ["SCAN_ENGINE"] if arguments.top == "bfp_engine" else []
    options = {"threads": arguments.threads}
    simulate = run_verilator
    if arguments.simulator == "icarus":
        defines.append("FOUR_STATE")
        simulate = run_icarus
        options = {}
    try:
        output = simulate(
            **options,
            work=arguments.work,
            sources=[arguments.cells] + arguments.macros + files + [arguments.bench],
            top="scan_shift_tb",
            defines=defines,
            plusargs=plusargs,
            timeout=arguments.timeout,
        )
    except SimulationError as error:
        print(f"FAIL: scan shift simulation did not run: {error}")
        sys.exit(1)

    lines = [line for line in output.splitlines() if line.startswith(("chain", "SCAN"))]
    print("\n".join(lines))
    if "SCAN SHIFT PASS" not in output:
        failures.append("the shift simulation did not pass")
    for chain in chains:
        if chain is None:
            failures.append("a chain that could not be traced was not shifted")
            break

    if failures:
        print(f"FAIL: {len(failures)} scan problems in {arguments.netlist}")
        sys.exit(1)
    print(f"PASS: {len(traced)} chains of {arguments.top} traced and shifted, "
          f"lengths {' '.join(str(chain.length) for chain in traced)}")


if __name__ == "__main__":
    main()
