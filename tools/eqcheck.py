#!/usr/bin/env python3
# =============================================================================
# eqcheck.py : fill and run the eqcheck job for one netlist
# =============================================================================
"""Prove a netlist equal to the RTL of a design file (design.json) with eqcheck.

Usage: tools/eqcheck.py NETLIST WORK_DIR [--design FILE] [--hints DIR] [--gates-as-enables]
                       [--register-names FILE]

NETLIST is a Verilog netlist, or a layout database (.odb) or DEF, from which
the layout tool writes one. A netlist with scan flip-flops is compared with
scan_en held at 0 and without the scan outputs. --gates-as-enables lets a
clock gate of the netlist that the RTL lacks stand for the enable of the
registers behind it. --register-names gives a spare flip-flop that a metal-only
change uses the name of the RTL register it holds ("CELL REGISTER" lines), so
that the registers pair by name. Only exit status 0 passes. A run that does not pass
prints the netlist's points that differ, where eqcheck names them.
"""

import argparse
import json
import os
import re
import shutil
import string
import subprocess
import sys
from pathlib import Path

SYNTH = os.environ.get("SYNTH", "gatesyn")
PNR = os.environ.get("PNR", "laypnr")
EQUIV = os.environ.get("EQUIV", "eqcheck")

# Cell views as synthesis reads them: the flow platform's copies of the kit
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SRAM_DIR = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
# The configuration's SRAMs, from its design file's list
SRAM_MACROS = os.environ.get("SRAM_MACROS", "").split()
if not SRAM_MACROS:
    sys.exit("SRAM_MACROS is not set, so the SRAM views cannot be read")
LIBERTY = [PLATFORM / "lib/sg13g2_stdcell_slow_1p08V_125C.lib"] + [
    SRAM_DIR / f"lib/{m}_slow_1p08V_125C.lib" for m in SRAM_MACROS
]
LEF = [PLATFORM / "lef/sg13g2_tech.lef", PLATFORM / "lef/sg13g2_stdcell.lef"] + [
    SRAM_DIR / f"lef/{m}.lef" for m in SRAM_MACROS
]

# Cells without logic, left out of a netlist written from a layout
PHYSICAL_CELLS = [
    "sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8",
    "sg13g2_decap_4", "sg13g2_decap_8", "sg13g2_antennanp",
]

SCAN_OUTPUT = "scan_out"
SCAN_ENABLE = "scan_en"


def run(command, log, cwd=None):
    """Run a command, append its output to log, and return its exit status."""
    with open(log, "a") as out:
        out.write("$ " + " ".join(str(word) for word in command) + "\n")
        out.flush()
        return subprocess.run([str(word) for word in command], cwd=cwd, stdout=out,
                              stderr=subprocess.STDOUT).returncode


# The free spare cells of a layout's pool are left out of its netlist, since
# they have no partner in the RTL. A free spare flip-flop's data input is tied
# low, so with scan_en held at 0 it holds 0 from its reset on, and the scan
# data pins and scan_out that it drove are held low by a tie cell in its
# place, as are the inputs that a spare tie cell held. A spare gate whose
# output drives a load, and a spare flip-flop whose data input is not on a
# tie net, serve a metal-only change and stay.
SPARE_CELLS = r"^spare_r\d+c\d+_"


def write_layout_netlist(database, netlist, top, work, log, names=()):
    """Write the netlist of a layout database, DEF or netlist with the layout tool."""
    script = work / "write_netlist.tcl"
    if database.suffix == ".odb":
        read = f"read_db {database}\n"
    elif database.suffix == ".def":
        read = "".join(f"read_lef {lef}\n" for lef in LEF) + f"read_def {database}\n"
    else:
        read = "".join(f"read_lef {lef}\n" for lef in LEF) + f"read_verilog {database}\nlink_design {top}\n"
    spares = f"""set block [ord::get_db_block]
set spares 0
set driven {{}}
set kept_flops {{}}
set unused {{}}
foreach inst [$block getInsts] {{
  set master [$inst getMaster]
  set used 0
  if {{[$master findMTerm CLK] ne "NULL"}} {{
    set data [$inst findITerm D]
    if {{$data ne "NULL" && [$data getNet] ne "NULL"}} {{
      set used 1
      foreach driver [[$data getNet] getITerms] {{
        if {{[$driver isOutputSignal] && [string match *tie* [[[$driver getInst] getMaster] getName]]}} {{
          set used 0
        }}
      }}
    }}
  }} elseif {{![string match *tie* [$master getName]]}} {{
    foreach iterm [$inst getITerms] {{
      if {{[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"}} {{
        foreach load [[$iterm getNet] getITerms] {{
          if {{[$load isInputSignal]}} {{
            set used 1
          }}
        }}
      }}
    }}
  }}
  if {{$used && [$master findMTerm CLK] ne "NULL" && [regexp {{{SPARE_CELLS}}} [$inst getName]]}} {{
    lappend kept_flops [$inst getName]
  }}
  if {{!$used && [regexp {{{SPARE_CELLS}}} [$inst getName]]}} {{
    lappend unused $inst
  }}
}}
# Cells are left out only once every flip-flop has been judged, since a
# spare flip-flop's tie cell is one of them
foreach inst $unused {{
  foreach iterm [$inst getITerms] {{
    set net [$iterm getNet]
    if {{$net ne "NULL"}} {{
      $net setDoNotTouch 0
      if {{[$iterm isOutputSignal]}} {{
        lappend driven $net
      }}
    }}
  }}
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr spares
}}
set tie [[ord::get_db] findMaster sg13g2_tielo]
set held 0
foreach net $driven {{
  if {{[llength [$net getITerms]] + [llength [$net getBTerms]] > 0}} {{
    set tie_inst [odb::dbInst_create $block $tie "spare_low_$held"]
    [$tie_inst findITerm L_LO] connect $net
    incr held
  }}
}}
puts "spare cells left out: $spares, $held of their outputs held low, [llength $kept_flops] flip-flops kept: $kept_flops"
"""
    renames = "".join(f"""set inst [$block findInst {{{cell}}}]
if {{$inst eq "NULL" || [$inst findITerm Q] eq "NULL" || [[$inst findITerm Q] getNet] eq "NULL"}} {{
  error "no flip-flop {cell} with a Q net to name {register}"
}}
[[$inst findITerm Q] getNet] rename {{{register}}}
$inst rename {{{register}$_spare_}}
puts "{cell} named {register}"
""" for cell, register in names)
    script.write_text(read + spares + renames + f"write_verilog -remove_cells {{{' '.join(PHYSICAL_CELLS)}}} {netlist}\n")
    return run([PNR, "-no_init", "-no_splash", "-exit", script], log)


def remove_output_port(netlist, port):
    """Turn an output port of the top into an inner wire."""
    text = netlist.read_text()
    head_end = text.index(";")
    head = re.sub(rf"\s*\b{port}\b\s*,|,\s*\b{port}\b(?=\s*\))", "", text[:head_end])
    body, count = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{port}\s*;", r"\1wire\2 " + port + ";",
                          text[head_end:], flags=re.M)
    if count != 1:
        raise SystemExit(f"eqcheck.py: no output declaration of {port} in {netlist}")
    netlist.write_text(head + body)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("work", type=Path)
    parser.add_argument("--hints", type=Path, help="stages of the synthesis run")
    parser.add_argument("--design", type=Path, default=Path("design.json"), help="design file naming the RTL")
    parser.add_argument("--budget", type=int, default=int(os.environ.get("EQUIV_BUDGET", "1800")))
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--gates-as-enables", action="store_true",
                        help="clock gates stand for the enables of their registers")
    parser.add_argument("--register-names", type=Path,
                        help="lines 'CELL REGISTER' naming spare flip-flops after their RTL registers")
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    top = design["top"]
    rtl = [Path(name).resolve() for name in design["files"]]
    netlist_in = args.netlist.resolve()
    if not netlist_in.is_file():
        raise SystemExit(f"eqcheck.py: {args.netlist} does not exist")

    # eqcheck refuses links and inputs beside its job, so work in the real
    # folder with the inputs one folder below
    work = Path(os.path.realpath(args.work))
    shutil.rmtree(work, ignore_errors=True)
    inputs = work / "in"
    inputs.mkdir(parents=True)
    log = work / "run.log"

    # Candidate
    netlist = inputs / "net.v"
    spare_instance = re.compile(r"^\s*\w+\s+\\?" + SPARE_CELLS[1:] + r"\S*\s*\(", re.M)
    names = []
    if args.register_names:
        for line in args.register_names.read_text().splitlines():
            words = line.split()
            if len(words) != 2:
                raise SystemExit(f"eqcheck.py: a line of {args.register_names} is not 'CELL REGISTER': {line}")
            names.append(tuple(words))
        if not names:
            raise SystemExit(f"eqcheck.py: {args.register_names} names no register")
    if netlist_in.suffix in (".odb", ".def") or spare_instance.search(netlist_in.read_text()):
        if write_layout_netlist(netlist_in, netlist, top, work, log, names) != 0 or not netlist.is_file():
            print(f"eqcheck.py: no netlist written from {args.netlist}; see {log}")
            return 5
    else:
        shutil.copyfile(netlist_in, netlist)
    scan = "sg13g2_sdf" in netlist.read_text()

    # Reference
    reference = [SYNTH, "ref", "--top", top, "-o", inputs / "ref.v", "--findings", inputs / "ref.findings"]
    for lib in LIBERTY:
        reference += ["--lib", lib]
    for folder in design.get("inc", []):
        reference += ["-I", Path(folder).resolve()]
    if scan:
        reference += ["--remove-port", SCAN_OUTPUT]
    if run(reference + rtl, log) != 0:
        print(f"eqcheck.py: the reference was not written; see {log}")
        return 4

    if scan:
        remove_output_port(netlist, SCAN_OUTPUT)

    # Hints guide the search only, so stages of an older run do no harm
    hints = []
    if args.hints and args.hints.is_dir():
        shutil.copytree(args.hints, inputs / "stages")
        hints = ["in/stages"]

    # Job
    template = string.Template((Path(__file__).parent / "eqcheck.yaml").read_text())
    job = template.substitute(
        top=top,
        liberty_files="[" + ", ".join(f"'{lib}'" for lib in LIBERTY) + "]",
        constants=f"{{{SCAN_ENABLE}: 0}}" if scan else "{}",
        clock_gates="as_enables" if args.gates_as_enables else "as_cells",
        hints="[" + ", ".join(f"'{hint}'" for hint in hints) + "]",
        budget_wall_s=args.budget,
        threads=args.threads,
    )
    (work / "job.yaml").write_text(job)

    status = run([EQUIV, "--config", "job.yaml"], log, cwd=work)
    verdict = [line for line in log.read_text().splitlines() if "Verdict:" in line]
    print(f"{args.netlist}: {'scan held off, ' if scan else ''}exit {status}")
    for line in verdict[-1:]:
        print(line.split("[eqcheck] ", 1)[-1])

    # Points that differ, from the report's diagnosis
    report = work / "report.json"
    if status != 0 and report.is_file():
        failing = json.loads(report.read_text()).get("diagnosis", {}).get("failing", [])
        points = [point.get("candidate", "") for point in failing]
        if points:
            print(f"points that differ ({len(points)}): {' '.join(points)}")
    return status


if __name__ == "__main__":
    sys.exit(main())
