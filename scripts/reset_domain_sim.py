#!/usr/bin/env python3
# ------------------------------------------------------------------
# reset_domain_sim.py   link and sample resets seen by the core
# ------------------------------------------------------------------

import argparse
import re
import sys
import time

import sim_common as sim

SHOWN   = ("RESULT", "EDGES", "TRIAL", "ERROR")
TIMEOUT = 600

# Failures that the asynchronous link and sample clears must give
PLANTED = [re.compile(r"^FAIL edge u_sample_port\.sample_valid changed", re.M),
           re.compile(r"^FAIL edge u_packet_unit\.command_valid changed", re.M),
           re.compile(r"^FAIL dump \d+ differs between channels 0 and 1", re.M),
           re.compile(r"^FAIL code trial \d+: .* executed in part", re.M)]

# Failures that the split command strobe must add, where channel 2 takes
# the write phase of a CONTROL trial with the address and data before it
SPLIT_PLANTED = [re.compile(r"^FAIL write trial \d+: channel 2 code_frac went from", re.M),
                 re.compile(r"^FAIL write trial \d+: cfg_wr 00000100 wrote register 05", re.M)]


def print_failures(text):
    """First two FAIL lines of each kind, with the lines that detail them."""
    seen = {}
    shown = False
    hidden = 0
    for line in text.splitlines():
        if line.startswith("FAIL"):
            kind = re.sub(r"\S*\d\S*", "#", line)
            seen[kind] = seen.get(kind, 0) + 1
            shown = seen[kind] <= 2
            hidden += 0 if shown else 1
            if shown:
                print(f"  {line}")
        elif line.startswith("  ") and shown:
            print(f"  {line}")
    if hidden:
        print(f"  ({hidden} more FAIL lines in the log)")


def simulate(label, design, folder):
    # Icarus merges an input port with the net that drives it, so a force
    # on channel 1's port would reach channel 0 and the counter as well.
    # Verilator keeps the forced port apart.
    files = ([sim.TESTS / "reset_domain_tb.v", sim.MODELS / "pads.v"]
             + sim.liberty_cells() + sim.sram_model() + list(design))
    start = time.time()
    binary = sim.verilator("reset_domain_tb", files, folder, includes=[sim.TESTS], defines=["FUNCTIONAL"])
    built = time.time()
    code, text = sim.run([str(binary)], folder / "simulation.log", timeout=TIMEOUT)
    done = time.time()
    for line in text.splitlines():
        if line.startswith(SHOWN):
            print(f"  {line}")
    print_failures(text)
    result = sim.verdict(text)
    if code != 0 and result.startswith("PASS"):
        result = f"FAIL simulation exit code {code}"
    print(f"  {label}: build {built - start:.0f} s, simulation {done - built:.0f} s, log {folder / 'simulation.log'}")
    return result.startswith("PASS"), result, text


def main():
    parser = argparse.ArgumentParser(
        description="Checks that link and sample resets change the core's strobes only on core clock edges, "
                    "with sample resets while two channels track and host resets in the cycle of a command. "
                    "Runs on the RTL only, since it reaches the nets by their RTL names.")
    parser.add_argument("--selftest", action="store_true",
                        help="run on an RTL copy whose link and sample registers clear asynchronously")
    args = parser.parse_args()

    folder = sim.BUILD / "reset_domain"
    if args.selftest:
        # The command unit's address and data registers take the strobe
        # itself, and the rest take the testbench's late copy.
        patches = sim.TESTS / "patches"
        split = patches / "command_strobe_split.patch"
        rtl = sim.patched_rtl(patches / "reset_domain_async.patch", folder / "async", after=[split])
        passed, result, text = simulate("RTL, asynchronous link and sample clears, split command strobe", rtl,
                                        folder / "async" / "sim")
        missing = [pattern.pattern for pattern in PLANTED + SPLIT_PLANTED if not pattern.search(text)]
        if passed:
            print("RESET_DOMAIN SELFTEST FAIL: the bad input passed")
            return 1
        if missing:
            print(f"RESET_DOMAIN SELFTEST FAIL: the bad input failed, but not for the planted reason ({', '.join(missing)})")
            return 1
        bad_result = result

        # The split alone must pass, so that the failures above come from
        # the asynchronous clears and not from the patch.
        rtl = sim.patched_rtl(split, folder / "split")
        passed, result, text = simulate("RTL, split command strobe", rtl, folder / "split" / "sim")
        if not passed:
            print(f"RESET_DOMAIN SELFTEST FAIL: the split command strobe fails on the mended RTL ({result})")
            return 1
        print(f"RESET_DOMAIN SELFTEST PASS: the bad input failed ({bad_result}), the split alone passed")
        return 0

    passed, result, text = simulate("RTL", sim.rtl_files(), folder / "rtl")
    print(f"RESET_DOMAIN {result}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
