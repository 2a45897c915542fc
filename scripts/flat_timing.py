#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat timing of the engine with its tiles
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM  = FLOW_HOME / "platforms" / "asap7"
SCRIPT    = Path(__file__).resolve().with_name("flat_timing.tcl")
MACROS    = ["fakeram_256x64", "fakeram7_256x32"]

# Sign-off names its corners after the kit's Liberty (SS, TT, FF); the
# platform's lists are named WC, TC and BC.
CORNERS = {"SS": "WC", "TT": "TC", "FF": "BC"}

FINDINGS, CANNOT_RUN = 1, 2


def arguments():
    parser = argparse.ArgumentParser(description="Flat timing of a top level and its hardened blocks.")
    parser.add_argument("--engine-out", type=Path, default=Path("build/signoff/bfp_engine"))
    parser.add_argument("--tile-out", type=Path, default=Path("build/signoff/bfp_tile"))
    parser.add_argument("--top", default="bfp_engine")
    parser.add_argument("--block", default="bfp_tile")
    parser.add_argument("--sdc", type=Path, default=Path("flow/constraints/bfp_engine.sdc"))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--allow-unconstrained", nargs="*", default=[], metavar="PIN")
    parser.add_argument("--instance-spef", action="append", default=[], metavar="INSTANCE=FILE",
                        help="parasitics of one block instance in place of the block's own")
    parser.add_argument("--no-spef", action="store_true",
                        help="development only: time without parasitics; never a sign-off result")
    parser.add_argument("--ideal-clocks", action="store_true",
                        help="development only, with --no-spef: keep the clocks ideal, as before the clock tree")
    parser.add_argument("--placed", nargs=2, type=Path, metavar=("ENGINE_ODB", "TILE_ODB"),
                        help="development only, with --no-spef: time the netlists of placed databases")
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", type=Path, default=Path("build/checks_flat/timing"))
    options = parser.parse_args()
    if (options.ideal_clocks or options.placed) and not options.no_spef:
        parser.error("--ideal-clocks and --placed are for development runs with --no-spef alone")
    return options


class Run:
    def __init__(self):
        self.findings = []
        self.cannot_run = []

    def finding(self, text):
        self.findings.append(text)
        print(f"flat_timing: FINDING {text}", flush=True)

    def missing(self, text):
        self.cannot_run.append(text)
        print(f"flat_timing: CANNOT RUN {text}", flush=True)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def threshold_flavours(netlists):
    """The kit's threshold flavours that the netlists use, RVT always."""
    text = " ".join(path.read_text(errors="replace") for path in netlists)
    flavours = ["RVT"]
    for suffix, name in (("L", "LVT"), ("SL", "SLVT"), ("SRAM", "SRAM")):
        if re.search(rf"_ASAP7_75t_{suffix}\b", text):
            flavours.append(name)
    return flavours


def platform_liberty(run, corner, flavours):
    """The platform's own list of cell Liberty files at a corner."""
    variable = f"{CORNERS[corner]}_NLDM_LIB_FILES"
    makefile = f"include $(PLATFORM_DIR)/config.mk\nprint:\n\t@echo $({variable})\n"
    listing = subprocess.run(["make", "-s", "-f", "-", f"PLATFORM_DIR={PLATFORM}",
                              f"ASAP7_USE_VT={' '.join(flavours)}", "print"],
                             input=makefile, capture_output=True, text=True)
    if listing.returncode != 0 or not listing.stdout.split():
        run.missing(f"no {variable} in {PLATFORM / 'config.mk'}: {listing.stderr.strip()}")
    return [Path(name) for name in listing.stdout.split()]


def mended_liberty(path, folder):
    """A copy in which the ICG cells' falling arc applies in every state.

    The kit's ICG gives its clock-to-output fall a condition that is false
    while SE holds the gate open, and OpenSTA then disables the default
    arc too, so that no clock reaches the registers behind a gate in shift
    mode. Sign-off's timer reads the Liberty with the same change.
    """
    if "SEQ" not in path.name:
        return path
    text, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1", path.read_text())
    if not count:
        return path
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / path.name
    copy.write_text(text)
    return copy


def block_instances(netlist, block):
    text = netlist.read_text(errors="replace")
    return re.findall(rf"^\s*{re.escape(block)}\s+(\S+)\s*\(", text, re.M)


def spef_nets(path):
    count = 0
    with open(path, errors="replace") as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                count += 1
    return count


# Cells without signal pins (taps, fillers) are left out, as sign-off
# leaves them out of its final.v.
EXPORT = """
read_db $::env(FLAT_ODB)
set physical {}
foreach instance [[ord::get_db_block] getInsts] {
  set master [$instance getMaster]
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(FLAT_NETLIST)
"""


def export_placed(run, odb, folder):
    """The netlist of a placed database, in sign-off's layout of folders."""
    netlist = folder / "layout" / "final.v"
    netlist.parent.mkdir(parents=True, exist_ok=True)
    script = folder / "export.tcl"
    script.write_text(EXPORT)
    if not odb.is_file():
        run.missing(f"no file {odb}")
        return folder
    environment = dict(os.environ, FLAT_ODB=str(odb), FLAT_NETLIST=str(netlist))
    with open(folder / "export.log", "w") as log:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                stdout=log, stderr=subprocess.STDOUT, env=environment).returncode
    if status != 0 or not netlist.is_file():
        run.missing(f"openroad could not write the netlist of {odb}; see {folder / 'export.log'}")
    return folder


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def session(options, run, mode, corner, liberty, netlists, top_spef, block_spef, out):
    stem = f"{mode}_{corner}"
    log = out / f"{stem}.log"
    environment = {key: value for key, value in os.environ.items() if key != "SDC_DRIVING_CELL"}
    environment.update({
        "FLAT_TOP":                   options.top,
        "FLAT_BLOCK":                 options.block,
        "FLAT_MODE":                  mode,
        "FLAT_CORNER":                corner,
        "FLAT_LIBERTY":               " ".join(map(str, liberty)),
        "FLAT_NETLISTS":              " ".join(map(str, netlists)),
        "FLAT_TOP_SPEF":              str(top_spef or ""),
        "FLAT_BLOCK_INSTANCES":       " ".join(block_spef),
        "FLAT_BLOCK_SPEF":            " ".join(f"{name} {path}" for name, path in block_spef.items() if path),
        "FLAT_SDC":                   str(options.sdc.resolve()),
        "FLAT_REPORT":                str((out / f"{stem}.rpt").resolve()),
        "FLAT_PATHS":                 str(options.paths),
        "FLAT_IDEAL_CLOCKS":          "1" if options.ideal_clocks else "0",
        "FLAT_ALLOWED_UNCONSTRAINED": " ".join(options.allow_unconstrained),
    })
    command = ["sta", "-no_init", "-no_splash", "-threads", str(options.threads), "-exit", str(SCRIPT)]
    print(f"flat_timing: {mode} at {corner}, log {log}", flush=True)
    start = time.time()
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment).returncode
    seconds = time.time() - start
    text = log.read_text(errors="replace")

    figures = dict(re.findall(r"^flat_timing: RESULT (\S+)\s+(\S+)$", text, re.M))
    for line in re.findall(r"^flat_timing: FINDING (.*)$", text, re.M):
        run.finding(f"{mode} {corner}: {line}")
    for line in re.findall(r"^Error.*$", text, re.M):
        run.finding(f"{mode} {corner}: sta {line}")

    # Every warning that the session prints counts. The Liberty readers'
    # known one (STA-1212) is suppressed in the session itself.
    warnings = {}
    for number, line in re.findall(r"^Warning:? ?(\d*):? (.*)$", text, re.M):
        warnings.setdefault(number, []).append(line)
    for number, lines in warnings.items():
        run.finding(f"{mode} {corner}: {len(lines)} warnings {number}, first: {lines[0]}")

    if "findings" not in figures:
        run.missing(f"{mode} {corner}: the session ended early (exit {status}); see {log}")
    elif status not in (0, 1):
        run.missing(f"{mode} {corner}: sta ended with exit {status}; see {log}")
    figures["seconds"] = f"{seconds:.0f}"
    return figures


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    options = arguments()
    run = Run()
    options.out.mkdir(parents=True, exist_ok=True)

    if options.no_spef:
        print("flat_timing: DEVELOPMENT RUN WITHOUT PARASITICS; its figures are no sign-off result", flush=True)

    # Netlists
    if options.placed:
        options.engine_out = export_placed(run, options.placed[0], options.out / "placed" / options.top)
        options.tile_out   = export_placed(run, options.placed[1], options.out / "placed" / options.block)
        if run.cannot_run:
            return verdict(options, run, [])
    engine_netlist = options.engine_out / "layout" / "final.v"
    tile_netlist   = options.tile_out / "layout" / "final.v"
    netlists = [tile_netlist, engine_netlist]
    for path in netlists + [options.sdc]:
        if not path.is_file():
            run.missing(f"no file {path}")
    if run.cannot_run:
        return verdict(options, run, [])
    instances = block_instances(engine_netlist, options.block)
    print(f"flat_timing: {len(instances)} instances of {options.block}: {' '.join(instances)}", flush=True)
    if not instances:
        run.finding(f"{engine_netlist} holds no instance of {options.block}")

    # Macros
    macro_liberty = [PLATFORM / "lib" / "NLDM" / f"{name}.lib" for name in MACROS]
    for path in macro_liberty:
        if not path.is_file():
            run.missing(f"no file {path}")

    # Corners
    # The slow and fast corners are needed. The typical one is timed where
    # sign-off extracted it for both levels.
    overrides = dict(entry.split("=", 1) for entry in options.instance_spef)
    flavours = threshold_flavours(netlists)
    plan = []
    for corner in options.corners:
        liberty = platform_liberty(run, corner, flavours)
        for path in liberty:
            if not path.is_file():
                run.missing(f"no file {path}")
        liberty = [mended_liberty(path, options.out / "liberty") for path in liberty if path.is_file()]
        if options.no_spef:
            plan.append((corner, liberty + macro_liberty, None, {name: None for name in instances}))
            continue
        top_spef  = options.engine_out / "parasitics" / f"{corner}.spef"
        tile_spef = options.tile_out / "parasitics" / f"{corner}.spef"
        if corner == "TT" and not top_spef.exists() and not tile_spef.exists():
            print("flat_timing: note: sign-off gave no typical parasitics, so TT is not timed", flush=True)
            continue
        block_spef = {name: Path(overrides.get(name, tile_spef)) for name in instances}
        for path in sorted({top_spef, *block_spef.values()}):
            if not path.is_file():
                run.missing(f"no file {path}")
            elif spef_nets(path) == 0:
                run.finding(f"{path} holds no net")
        plan.append((corner, liberty + macro_liberty, top_spef, block_spef))
    for name in overrides:
        if name not in instances:
            run.missing(f"--instance-spef names {name}, which is no instance of {options.block}")
    if run.cannot_run:
        return verdict(options, run, [])

    rows = []
    for corner, liberty, top_spef, block_spef in plan:
        for mode in options.modes:
            figures = session(options, run, mode, corner, liberty, netlists, top_spef, block_spef, options.out)
            rows.append((mode, corner, figures))
    return verdict(options, run, rows)


def verdict(options, run, rows):
    lines = ["", "Flat timing of the engine with its tiles" + (", WITHOUT PARASITICS" if options.no_spef else ""), ""]
    header = f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} {'hold TNS':>9} " \
             f"{'endpoints':>9} {'unconstr':>8} {'seconds':>7}"
    lines += [header, "-" * len(header)]
    for mode, corner, figures in rows:
        value = lambda key: figures.get(key, "-")
        lines.append(f"{mode:6} {corner:6} {value('setup_wns'):>10} {value('setup_tns'):>11} {value('hold_wns'):>9} "
                     f"{value('hold_tns'):>9} {value('endpoints'):>9} {value('unconstrained'):>8} {value('seconds'):>7}")
    lines.append("Slack and TNS in ps.")
    lines.append("")
    for text in run.cannot_run:
        lines.append(f"cannot run: {text}")
    for text in run.findings:
        lines.append(f"finding:    {text}")
    if run.cannot_run or not rows:
        status, word = CANNOT_RUN, "FAIL"
    elif run.findings:
        status, word = FINDINGS, "FAIL"
    else:
        status, word = 0, "PASS"
    if options.no_spef:
        lines.append(f"FLAT TIMING {word} WITHOUT PARASITICS (development run, not a sign-off result)")
    else:
        lines.append(f"FLAT TIMING {word}")
    text = "\n".join(lines) + "\n"
    (options.out / "summary.txt").write_text(text)
    print(text, end="")
    return status


if __name__ == "__main__":
    sys.exit(main())
