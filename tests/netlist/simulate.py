# ============================================================================
# simulate.py : Icarus compile and run with time limits
# ============================================================================

import os
import subprocess


class SimulationError(Exception):
    pass


def run(command, timeout, log):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise SimulationError(f"{command[0]} ran past {timeout} s")
    except OSError as error:
        raise SimulationError(f"{command[0]} did not start: {error}")
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-15:])
        raise SimulationError(f"{command[0]} exited with {result.returncode} (log {log}):\n{tail}")
    return result.stdout


def run_icarus(work, sources, top, defines=(), plusargs=(), timeout=900, name="sim", includes=()):
    os.makedirs(work, exist_ok=True)
    for source in sources:
        if not os.path.isfile(source):
            raise SimulationError(f"missing source {source}")
    image = os.path.join(work, f"{name}.vvp")
    if os.path.exists(image):
        os.remove(image)

    # Every module must resolve, so a missing cell or block fails the build.
    command = ["iverilog", "-g2012", "-o", image, "-s", top]
    command += [f"-D{define}" for define in defines]
    command += [f"-I{include}" for include in includes]
    command += list(sources)
    run(command, timeout, os.path.join(work, f"{name}_compile.log"))
    if not os.path.isfile(image):
        raise SimulationError("iverilog wrote no image")

    return run(["vvp", "-n", image] + list(plusargs), timeout, os.path.join(work, f"{name}_run.log"))


def run_verilator(work, sources, top, defines=(), plusargs=(), timeout=1800, threads=3, name="sim", includes=()):
    os.makedirs(work, exist_ok=True)
    for source in sources:
        if not os.path.isfile(source):
            raise SimulationError(f"missing source {source}")
    build = os.path.join(work, f"{name}_obj")
    binary = os.path.join(build, name)
    if os.path.exists(binary):
        os.remove(binary)

    # Two-state, so every flop and macro word starts at a random value
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", top,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
               "-Mdir", build, "-o", name]
    command += [f"-D{define}" for define in defines]
    command += [f"-I{include}" for include in includes]
    command += list(sources)
    run(command, timeout, os.path.join(work, f"{name}_compile.log"))
    if not os.path.isfile(binary):
        raise SimulationError("verilator wrote no binary")

    return run([binary, "+verilator+rand+reset+2", "+verilator+seed+7"] + list(plusargs),
               timeout, os.path.join(work, f"{name}_run.log"))
