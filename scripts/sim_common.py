# ------------------------------------------------------------------
# sim_common.py   paths, models and tool runs for the simulations
# ------------------------------------------------------------------

import hashlib
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT    = pathlib.Path(__file__).resolve().parent.parent
TESTS   = ROOT / "tests"
MODELS  = TESTS / "models"
BUILD   = ROOT / "build" / "simscripts"
THREADS = 4
MACRO   = "RM_IHPSG13_1P_512x64_c2_bm_bist"

FLOW_RESULTS = ROOT / "build" / "sundowner" / "orfs" / "results" / "ihp-sg13g2" / "sundowner" / "base"


# ------------------------------------------------------------------
# Kit files
# ------------------------------------------------------------------

def kit():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        sys.exit("FAIL: PDK_ROOT is not set")
    return pathlib.Path(pdk_root) / "ihp-sg13g2" / "libs.ref"


def kit_cells():
    cells = kit() / "sg13g2_stdcell" / "verilog"
    return [cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]


def sram_model():
    sram = kit() / "sg13g2_sram" / "verilog"
    return [sram / f"{MACRO}.v", sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]


def liberty_files():
    return [kit() / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
            kit() / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib",
            kit() / "sg13g2_sram" / "lib" / f"{MACRO}_typ_1p20V_25C.lib"]


def liberty_cells():
    """Two-state cell models read from Liberty, for Verilator."""
    folder = BUILD / "cells"
    folder.mkdir(parents=True, exist_ok=True)
    models = folder / "liberty_cells.v"
    source = liberty_files()[0]
    if not models.exists() or models.stat().st_mtime < source.stat().st_mtime:
        # The clock gates have no Liberty function and come from clock_gates.v
        yosys(f"read_liberty -ignore_miss_func {source}; write_verilog -noattr {models}",
              folder / "liberty_cells.log")
    return [models, MODELS / "clock_gates.v"]


def rtl_files(folder=None):
    return sorted((folder or ROOT / "rtl").glob("*.v"))


def patched_rtl(patch, folder, after=()):
    """Copy of the RTL with one of the bad-input patches applied, then any in after."""
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    for each in [patch, *after]:
        log = folder / f"{each.stem}.log"
        code, text = run(["patch", "-p1", "-i", str(each)], log, cwd=folder)
        if code != 0:
            sys.exit(f"FAIL: {each.name} does not apply to the RTL, see {log}")
    return rtl_files(folder / "rtl")


# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

def flow_netlist():
    """Newer of the flow's final and synthesized netlists."""
    candidates = [path for path in (FLOW_RESULTS / "6_final.v", ROOT / "build" / "sundowner" / "synth" / "synth.v")
                  if path.exists()]
    if not candidates:
        sys.exit("FAIL: no netlist in the flow's build folder; give one with --netlist")
    return max(candidates, key=lambda path: path.stat().st_mtime)


def digest(paths, extra=""):
    sha = hashlib.sha1(extra.encode())
    for path in paths:
        sha.update(str(path).encode())
        sha.update(pathlib.Path(path).read_bytes())
    return sha.hexdigest()


def flatten(netlist, folder):
    """Copy of the netlist with one module, so that instances keep one name pattern."""
    folder.mkdir(parents=True, exist_ok=True)
    flat = folder / "flat.v"
    key = folder / "flat.key"
    stamp = digest([netlist])
    if flat.exists() and key.exists() and key.read_text() == stamp:
        return flat
    libraries = "; ".join(f"read_liberty -lib {lib}" for lib in liberty_files())
    yosys(f"{libraries}; read_verilog {netlist}; hierarchy -top sundowner; "
          f"setattr -mod -unset keep_hierarchy; flatten; write_verilog -noattr -noexpr {flat}",
          folder / "flatten.log")
    key.write_text(stamp)
    return flat


def prepare(netlist, folder):
    """Snapshot of a netlist that the flow may rewrite, flattened."""
    netlist = flow_netlist() if netlist == "flow" else pathlib.Path(netlist).absolute()
    print(f"netlist {netlist}")
    folder.mkdir(parents=True, exist_ok=True)
    snapshot = folder / "netlist.v"
    shutil.copyfile(netlist, snapshot)
    return flatten(snapshot, folder)


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
BANK     = re.compile(r"bank\\?\[(\d+)\\?\]")


def instances(text):
    """(cell, name) of every instance in a flat netlist."""
    return [(m.group(1), m.group(2)) for m in INSTANCE.finditer(text)
            if m.group(1) not in ("module", "input", "output", "wire", "assign")]


def reference(name):
    """Hierarchical reference to an instance below dut."""
    return f"dut.{name} " if name.startswith("\\") else f"dut.{name}"


def macros(text):
    """Bank number to macro instance name."""
    found = {}
    for cell, name in instances(text):
        if cell == MACRO:
            bank = BANK.search(name)
            if bank:
                found[int(bank.group(1))] = name
    return found


# ------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------

def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            out.write(f"\nFAIL time-out after {timeout} s\n")
            code = -1
    return code, pathlib.Path(log).read_text(errors="replace")


def yosys(script, log):
    code, text = run(["yosys", "-q", "-p", script], log)
    if code != 0:
        sys.exit(f"FAIL: yosys failed, see {log}")


def verilator(top, files, folder, includes=(), defines=()):
    """Builds a Verilator binary, reusing it while its inputs are unchanged."""
    folder.mkdir(parents=True, exist_ok=True)
    binary = folder / "obj_dir" / "simulation"
    key = folder / "build.key"
    options = ["--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(THREADS),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "--top-module", top, "-o", "simulation", "-Mdir", str(folder / "obj_dir")]
    options += [f"-I{path}" for path in includes]
    options += [f"-D{name}" for name in defines]
    headers = [path for include in includes for path in sorted(pathlib.Path(include).glob("*.vh"))]
    stamp = digest(list(files) + headers, " ".join(options))
    if binary.exists() and key.exists() and key.read_text() == stamp:
        return binary
    shutil.rmtree(folder / "obj_dir", ignore_errors=True)
    code, text = run(["verilator"] + options + [str(path) for path in files], folder / "verilator.log")
    if code != 0 or not binary.exists():
        sys.exit(f"FAIL: Verilator failed, see {folder / 'verilator.log'}")
    key.write_text(stamp)
    return binary


def icarus(top, files, folder, includes=(), defines=()):
    folder.mkdir(parents=True, exist_ok=True)
    image = folder / "simulation.vvp"
    command = ["iverilog", "-g2012", "-s", top, "-o", str(image)]
    command += [f"-I{path}" for path in includes]
    command += [f"-D{name}" for name in defines]
    code, text = run(command + [str(path) for path in files], folder / "iverilog.log")
    if code != 0:
        sys.exit(f"FAIL: iverilog failed, see {folder / 'iverilog.log'}")
    return image


def verdict(text):
    """PASS or FAIL from the last such line of a simulation log."""
    lines = [line for line in text.splitlines() if line.startswith(("PASS", "FAIL"))]
    return lines[-1] if lines else "FAIL no result line"
