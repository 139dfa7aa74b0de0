#!/usr/bin/env python3
# =============================================================================
# simulate.py : one compile and run of the simulator
# =============================================================================
"""Compile and run a testbench with the simulator that $SIM names. The exit
status is the simulator's, and 2 when it cannot be started.
"""

import argparse
import os
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", required=True)
    parser.add_argument("--library", action="append", default=[], help="cell or macro models, never a top")
    parser.add_argument("--untimed", action="store_true", help="no specify blocks or timing checks")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=600.0)
    parser.add_argument("words", nargs="+", metavar="FILE or +PLUSARG")
    args = parser.parse_args()

    simulator = os.environ.get("SIM", "")
    if not simulator:
        print("simulate.py: SIM is not set, which make takes from tools/tools.mk")
        return 2
    if shutil.which(simulator) is None:
        print(f"simulate.py: {simulator} is not on PATH")
        return 2

    sources = [word for word in args.words if not word.startswith("+")]
    plusargs = [word for word in args.words if word.startswith("+")]
    command = [simulator, "sim", *sources]
    for library in args.library:
        command += ["-v", library]
    command += ["--top", args.top, "--seed", str(args.seed), "--threads", os.environ.get("THREADS", "4")]
    if args.untimed:
        command.append("-nospecify")
    command += plusargs

    print("$ " + " ".join(command), flush=True)
    try:
        return subprocess.run(command, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"simulate.py: no end after {args.timeout:.0f} s")
        return 2


if __name__ == "__main__":
    sys.exit(main())
