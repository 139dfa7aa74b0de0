#!/usr/bin/env python3
# =============================================================================
# reset_xcheck.py : four-state reset check of the RTL and netlists
# =============================================================================
"""Reset check from an all-X start, on the RTL and on netlists. Exit status
0 passes, 1 is an unknown or wrong output and 2 means that a run could not
be made.
"""

import argparse
import json
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIMULATE = ROOT / "tools" / "simulate.py"
TESTBENCH = ROOT / "tests" / "xcheck" / "reset_xcheck_tb.sv"

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v", KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
SRAM_MODELS = KIT / "sg13g2_sram/verilog"


class CannotRun(Exception):
    pass


def kit_models(macros):
    models = CELL_MODELS + [SRAM_MODELS / f"{macro}.v" for macro in macros]
    models.append(SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    for path in models:
        if not path.is_file():
            raise CannotRun(f"{path} is missing")
    return models


def simulate(name, sources, models, untimed, cycles, log):
    command = [sys.executable, SIMULATE, "--top", "reset_xcheck_tb"]
    for model in models:
        command += ["--library", model]
    if untimed:
        command.append("--untimed")
    command += [TESTBENCH, *sources, f"+cycles={cycles}"]

    start = time.monotonic()
    with open(log, "w") as out:
        status = subprocess.run([str(word) for word in command], stdout=out, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start

    lines = Path(log).read_text().splitlines()
    verdict = [line.strip() for line in lines if "XCHECK" in line]
    if status == 0 and verdict and verdict[-1].startswith("XCHECK PASS"):
        print(f"{name}: pass in {seconds:.1f} s, {verdict[-1][len('XCHECK PASS: '):]}")
        return True
    if not verdict:
        tail = "\n".join(lines[-15:])
        raise CannotRun(f"{name}: the run ended with status {status} and no verdict, see {log}\n{tail}")
    print(f"{name}: FAIL in {seconds:.1f} s, see {log}")
    for line in verdict[:10] + verdict[-1:]:
        print(f"  {line}")
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", type=Path, default=ROOT / "design.json",
                        help="design.json, whose folder the RTL paths start from")
    parser.add_argument("--netlist", type=Path, action="append", default=[],
                        help="a synthesized or layout netlist, run as well")
    parser.add_argument("--cycles", type=int, default=50, help="ring_clk cycles after the reset release")
    parser.add_argument("--work", type=Path, default=Path("build/xcheck"))
    args = parser.parse_args()

    if not args.design.is_file():
        raise CannotRun(f"{args.design} is missing")
    if not TESTBENCH.is_file():
        raise CannotRun(f"{TESTBENCH} is missing")
    design = json.loads(args.design.read_text())
    rtl = [args.design.resolve().parent / name for name in design["files"]]
    for path in rtl + args.netlist:
        if not path.is_file():
            raise CannotRun(f"{path} is missing")
    models = kit_models(design.get("macros") or [])
    args.work.mkdir(parents=True, exist_ok=True)

    passed = simulate("rtl", rtl, models, False, args.cycles, args.work / "rtl.log")
    for netlist in args.netlist:
        name = netlist.stem
        passed &= simulate(name, [netlist], models, True, args.cycles, args.work / f"{name}.log")

    print("reset X check " + ("passed" if passed else "FAILED"))
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"reset_xcheck.py: cannot run: {error}")
        sys.exit(2)
