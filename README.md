# Ranohira-DSP

Ranohira-DSP is the exposed-datapath DSP core of an industrial
condition-monitoring controller. It has no instruction decoder: each 64-bit
compressed instruction from a 512 x 64 program SRAM indexes two 256 x 64
lookup-table SRAMs, whose words form a 128-bit control word that sets every
unit directly. The datapath holds a 32 x 32 register file with four read and
two write ports, two 32-bit ALUs, four twin-precision multiply-accumulate
units (one 16 x 16 or two 8 x 8 products a cycle each, into 40-bit
accumulators) and a load/store unit on two 512 x 32 data banks, joined by a
fixed, sparse set of operand links. It is one flat IHP SG13G2 block,
`ranohira_dsp`, at 120 MHz (release 1.0) and, from the same RTL in the same
outline, pins, SRAMs and supplies, at 135 MHz (the speed grade of release
1.1). Functional ECO 1 adds per-MAC saturation flags to the status word on
release 1.0's routed layout (release 1.2). Only the ECO's layout and the
compact derivative hold the flags; release 1.0 and the grade read those
status bits as 0. The compact derivative, `ranohira_dsp_compact`, lays the
ECO's function out from scratch at 120 MHz in a die 23 % smaller (release
1.3).

![Routed layout](doc/images/layout.png)

The picture shows the routed block of release 1.0 (run r08): the SRAM column
at the north centre, the data banks on the south edge, and pins on the west
(samples), east (results) and south (host, ring, scan, clock) edges. The
135 MHz grade's layout (doc/images/layout_135.png, run r13) has the same
outline and SRAM places. The unit map in the specification (Section 9)
colours the cells by unit.

![ECO 1 cells](doc/images/eco1_cells.png)

Functional ECO 1 (run r16) adds 30 cells, drawn in red on release 1.0's cells
in grey and the SRAMs in dark grey: the flag logic beside each MAC's readout
and the free-running clock leaves near it, the start condition beside the
command and loader registers, and the status crossing and ring read bits
beside their registers at the south-east. No cell of release 1.0 moved.

![Compact derivative](doc/images/layout_compact.png)

The compact derivative (run r19) keeps the SRAM arrangement in a die of
1426.08 x 1020.60 um: channels C1 and C2 between the SRAMs narrow to 47.54 and
62.66 um and carry only routes and capture registers, and the centre band
under table B is 235.8 um tall. The register file takes the band, the MACs
the wings' upper halves (specification, Section 14).

## Status

**Release 1.0, the 135 MHz grade, functional ECO 1 and the compact derivative
are signed off.** The compact derivative was signed off with `--record` from
a clean checkout and an empty build folder at commit 93489d6 (run r19):
SIGNOFF PASS under `signoff/ranohira_dsp_compact.toml`, every own check
passing, in a die of 1,455,457 um2 against the goal of at most 1,460,000 um2.
At the same commit release 1.0's, the grade's and ECO 1's layouts rebuilt
byte for byte from a clean checkout (6_eco.def sha256 37fd4399... and
81b4297f..., 7_eco1.def 7de18628...). The release run r20 at commit 35d826b,
the commit of release 1.3, signed off all four configurations from clean
checkouts under the release bars with nothing open, rebuilt every layout
byte for byte (the compact derivative's 6_eco.def sha256 c00eaa3d...), and
built and read back the derivative's hand-off views under the name
`ranohira_dsp_compact`. The RTL is frozen at commit dddffe6, and
ECO 1's changes are patches in `eco/` that make applies to a copy, for the
ECO and for the derivative.

Metal-only ECO 2 maps its change onto six spare cells of the compact
derivative's pool and changes Metal1 to Metal3 with Via1 and Via2 alone. It
was signed off with `--record` on the pool's layout (run r22): SIGNOFF PASS
under `signoff/ranohira_dsp_compact_eco2.toml`, no cell added, removed,
resized or moved, every own check passing, and a LEF equal to the
derivative's. With the stream FIFOs' pin regions and the pool together, the
derivative's clock tree stage stops on its root check, so the ECO has not
yet run on that layout.

Table 1 gives the targets against the measured results. Release 1.0's
figures are from run r08 at commit 974f047, which r09, r13 and r17 repeated
exactly (r16 and r19 rebuilt its layout byte for byte). The grade's are from
run r13 at commit fbd3810, ECO 1's from run r16 at commit d59f3d7, and the
compact derivative's from run r19 at commit 93489d6. The grade keeps every
limit of release 1.0 but the core_clk period, ECO 1 keeps release 1.0's
limits, and the derivative keeps them but its outline, whose die area is at
most 1,460,000 um2.

| Target | Specification | Release 1.0, 120 MHz | 135 MHz grade | ECO 1, 120 MHz | Compact derivative, 120 MHz | Source |
|---|---|---|---|---|---|---|
| core_clk setup, slow, 5 % OCV | 8.333 ns (1.0, ECO 1, compact), 7.407 ns (grade) | +0.649 ns slack | +0.319 ns slack | +0.628 ns slack | +0.412 ns slack | sign-off |
| Hold, fast | met | +0.124 ns slack | +0.139 ns slack | +0.125 ns slack | +0.112 ns slack | sign-off |
| Both modes (func, shift), slow and fast | met | met, shift setup +17.10 ns | met, shift setup +16.57 ns | met, shift setup +17.10 ns | met, shift setup +15.33 ns | sign-off |
| Clock insertion delay | at most 2.7 ns at every flop and SRAM clock pin | 1.380 to 1.602 ns slow, 0.614 to 0.768 ns fast | 1.130 to 1.615 ns slow, 0.486 to 0.699 ns fast | 1.380 to 1.602 ns slow, 0.614 to 0.768 ns fast | 1.212 to 1.429 ns slow, 0.535 to 0.638 ns fast | clock report |
| Clock skew | within 0.6 ns | 0.222 ns slow, 0.154 ns fast (registers only 0.211 ns) | 0.485 ns slow, 0.213 ns fast (registers only 0.225 ns) | 0.222 ns slow, 0.154 ns fast (registers only 0.211 ns) | 0.217 ns slow, 0.104 ns fast (registers only 0.207 ns) | clock report, sign-off |
| Link forwarding slack, slow | every link non-negative | minimum +0.756 ns over 152 links | minimum +0.377 ns over 152 links | minimum +0.749 ns over 152 links | minimum +0.585 ns over 152 links | link slack report |
| Static IR drop | 3 % per rail | 0.04 % (0.50 mV) | 0.05 % (0.57 mV) | 0.04 % (0.50 mV) | 0.05 % (0.58 mV) | sign-off |
| Outline | frozen die 1631.04 x 1164.24 um; compact at most 1,460,000 um2 | 1,898,922 um2 | 1,898,922 um2, the same die | the same die | 1426.08 x 1020.60 um, 1,455,457 um2 | sign-off goal |
| Cells | about 29,000 placed, at most 58,000 synthesized | 31,129 placed, 26,713 synthesized | 32,531 placed, 26,601 synthesized | 31,159 placed, 26,742 in its netlist | 31,580 placed, 26,549 synthesized | sign-off, utilization report |
| ECO cells | none moved; at most 50 added (twice the synthesized difference of 25) | | | 30 added, 0 moved, removed or resized; 94 nets routed again | | sign-off goals, frozen |
| MAC count | 4 (3 to 5) | 4 | 4 | 4 | 4 | run r01 |
| Starting utilization | 53 %; compact at least 70 % | 53.16 % (55.5 % final) | 53.12 % (56.2 % final) | 55.6 % final | 70.04 % (73.5 % final) | floorplan log, sign-off |
| Sustained MAC rate | 3.6 a cycle (0.9 N) | 4.00 a cycle | 4.00 a cycle | 4.00 a cycle | 4.00 a cycle | bench, workload run |
| Power on the workload | (reported) | 13.23 mW at the typical corner | 14.59 mW at the typical corner | 13.25 mW at the typical corner | 12.93 mW at the typical corner | sign-off |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | sign-off |

The compact derivative's sign-off run (r19, `make DERIVATIVE=compact signoff
SIGNOFF_FLAGS=--record` at 93489d6):

```
PASS  slack        39 of 39 items passed, 495 s
PASS  bench        16 of 16 items passed, 570 s
PASS  gatesim      24 of 24 items passed, 703 s
PASS  ir           2 of 2 items passed, 773 s
PASS  mutants      2 of 2 items passed, 838 s
PASS  drc          3 of 3 items passed, 1427 s
PASS  goals        2 of 2 items passed, 0 s
SIGNOFF PASS ranohira_dsp_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
```

Release run excerpt (r20, `make DERIVATIVE=compact signoff SIGNOFF_FLAGS=--release` at 35d826b):

```
PASS  bench        16 of 16 items passed, 987 s
PASS  slack        39 of 39 items passed, 1034 s
PASS  drc          3 of 3 items passed, 1100 s
PASS  mutants      2 of 2 items passed, 1200 s
PASS  goals        2 of 2 items passed, 0 s
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS ranohira_dsp_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
```

In the same run release 1.0, the grade and ECO 1 ended `SIGNOFF PASS
ranohira_dsp: 30 passed`, `SIGNOFF PASS ranohira_dsp_135: 30 passed` and
`SIGNOFF PASS ranohira_dsp_eco1: 31 passed`, ECO 1 with the new ring reset
test in its bench.

ECO 1's sign-off run (r16, `make ECO=eco1 signoff SIGNOFF_FLAGS=--record` at d59f3d7):

```
PASS  equiv        6 of 6 items passed, 122 s
PASS  bench        16 of 16 items passed, 150 s
PASS  frozen       5 of 5 items passed, 192 s
PASS  slack        39 of 39 items passed, 216 s
PASS  gatesim      24 of 24 items passed, 511 s
PASS  mutants      2 of 2 items passed, 656 s
PASS  drc          3 of 3 items passed, 1641 s
PASS  goals        5 of 5 items passed, 0 s
SIGNOFF PASS ranohira_dsp_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
```

Release run excerpt (r17, `make ECO=eco1 signoff SIGNOFF_FLAGS=--release` at 2d5f944):

```
PASS  bench        16 of 16 items passed, 534 s
PASS  slack        39 of 39 items passed, 544 s
PASS  gatesim      24 of 24 items passed, 946 s
PASS  drc          3 of 3 items passed, 962 s
PASS  mutants      2 of 2 items passed, 1017 s
PASS  goals        5 of 5 items passed, 0 s
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS ranohira_dsp_eco1: 31 passed; not applicable: rebuilt, levels, faults
```

In the same run release 1.0 and the grade ended `SIGNOFF PASS ranohira_dsp:
30 passed` and `SIGNOFF PASS ranohira_dsp_135: 30 passed`, with the figures
of Table 1.

The limiting paths are in the specification's timing budget (Section 11).
The clock figures and the link slack of every link are in the generated
documents "Ranohira-DSP clock figures" and "Ranohira-DSP link slack", and in
their editions for the 135 MHz grade. The integration notes (Section 13) give
what ECO 1 changes in each view.

## Releases

A release is known by its commit alone. Each holds the frozen RTL and its
testbench, the constraints of both modes, the flow from synthesis to the ECO
stage, the sign-off configuration with the locked limits, and the documents:
specification, interface specification, design review, integration notes and
the generated pin, link slack and clock documents. The hand-off views (GDS,
netlists, LEF, Liberty and SPEF at slow and fast, SDC of func and shift) are
built from it with `make signoff` and `make views`, and are not committed.

| Release | Commit | Contents | Release run |
|---|---|---|---|
| 1.0 | c517ed0 | the block at 120 MHz | r09 |
| 1.1 | 9e9f54d | release 1.0 unchanged, and the 135 MHz grade with its configuration, layout settings and record | r14 |
| 1.2 | 2d5f944 | release 1.1 unchanged, and functional ECO 1 (saturation flags) on release 1.0's layout, with its patches, layout stage, configuration and record | r17 |
| 1.3 | 35d826b | release 1.2's layouts unchanged, the compact derivative (ECO 1's function in a die of 1,455,457 um2) with its settings, configuration, views and record, ECO 1's bench with the ring reset test, the reference model's start cycle, and the sample FIFO word proof | r20 |

Release 1.1 adds `make GRADE=135`, which builds the grade in `build/g135` and
signs it off with its own configuration, and it still builds release 1.0's
layout byte for byte with `make`. Release 1.2 adds `make ECO=eco1`, which
patches a copy of the sources, edits release 1.0's routed database into the
ECO's layout in `build/eco1` and signs it off with its own configuration; the
flags are in that layout only. `make signoff` of release 1.0 goes on to
ECO 1. The grade's generated documents, its
figures in the specification and the integration notes, the run records r10
to r14 and the figures in this README were committed after 9e9f54d, from
those runs. ECO 1's figures, review rows, view comparison and run records r15
to r17 were committed after 2d5f944, with its cell picture and the script and
make target that draw it, and the picture names of `make ECO=eco1`. Release
1.3 adds `make DERIVATIVE=compact`, which builds the compact derivative in
`build/compact` from its own patched copy of the sources and signs it off
with its own configuration; its sign-off does not go on to ECO 1. Its
generated documents and pictures, its sections in the specification and the
integration notes, and the run record r20 were committed after 35d826b, from
runs r19 and r20. The flow reads none of these files. Nothing was open at any
release; the items below are limits of what was checked, not failures. The
run records in `runs/` (Table 1 of "Ranohira-DSP runs") give every run from
r01 to r20.

## Using it

The project needs the installed sign-off command `signoff`, the open tools
(OpenROAD, Yosys, Verilator, KLayout) and the team's synthesis, layout,
simulation and equivalence tools, which are named only in `tools/` (see
`tools/README.rst` for versions and which tool runs each step).

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: release 1.0's bench without mutants, ECO 1's bench with coverage and mutants, the status capture check of both, the sample FIFO word proof, then synthesis, floorplan, placement, floorplan check, equivalence and the early sign-off check of release 1.0, the 135 MHz grade and the compact derivative (proved against the patched RTL), ECO 1's synthesis and netlist, and ECO 2's netlist mapped onto the compact derivative's placed spare pool, each proved equal to its patched RTL |
| `make synth` ... `make eco` | one flow stage each (synth, floorplan, place, cts, route, final, eco), redone only when its inputs' content changes |
| `make signoff` | the whole sign-off run on the final layout (the flow's timing ECO stage, `6_eco`), then the own checks; release 1.0's goes on to functional ECO 1 |
| `make own-checks` | floorplan check, utilization, clock report, link slack report, worst paths report, scan flush through every chain, four-state reset check, status capture check |
| `make signoff SIGNOFF_FLAGS=--record` | the same, writing the run's figures to `runs/signoff.csv` (`--release` applies the release bars) |
| `make views` | hand-off views: GDS, netlist with and without supply pins, LEF, Liberty and SPEF at slow and fast, SDC of each mode; then `make views-check` reads them back |
| `make unit-map`, `make layout-picture`, `make doc-tables RUN=... COMMIT=...` | the unit map and layout pictures, and the link slack, clock and pin documents from a run's reports |
| `make GRADE=135 synth` ... `eco`, `checks`, `signoff`, `views` | the same targets for the 135 MHz speed grade, built in `build/g135` from `design_135.json`, the `*_135.sdc` constraints and `flow/grade_135.tcl`, and signed off with `signoff/ranohira_dsp_135.toml` |
| `make GRADE=135 doc-tables RUN=... COMMIT=...` | the grade's pin, link slack and clock documents, whose file names end in `_135` |
| `make ECO=eco1 eco` | functional ECO 1: builds release 1.0's layout in `build/` if it is not up to date, then runs `eco/eco1_layout.tcl` on a copy of it into `build/eco1/pnr/7_eco1` |
| `make ECO=eco1 signoff`, `own-checks`, `views`, `bench`, `capture-check`, `equiv` | the same targets for the ECO, signed off with `signoff/ranohira_dsp_eco1.toml`; `make signoff` of release 1.0 goes on to the ECO |
| `make ECO=eco1 eco-src`, `synth`, `eco-netlist`, `eco-difference` | the patched copy of `rtl/`, `model/` and `tb/` in `build/eco1/src`, its synthesis, the ECO's netlist (release 1.0's synthesized netlist with the ECO's logic) and the synthesized difference |
| `make DERIVATIVE=compact synth` ... `eco`, `signoff`, `own-checks`, `views`, `bench`, `capture-check`, `equiv`, `ci-flow` | the same targets for the compact derivative, built in `build/compact` from its own patched copy of the sources (`build/compact/src`, from `eco/eco1_*.patch`), `design_compact.json`, `flow/derivative_compact.tcl` and `signoff/ranohira_dsp_compact.toml`; its sign-off does not go on to ECO 1, and its views are named `ranohira_dsp_compact` |
| `make DERIVATIVE=compact doc-tables RUN=... COMMIT=...`, `unit-map`, `layout-picture` | the derivative's pin, link slack and clock documents and pictures, whose file names end in `_compact` |
| `make ECO=eco2 eco` | metal-only ECO 2: builds the compact derivative's layout in `build/compact` if it is not up to date, maps the change onto its spare cells and routes it on Metal1 to Metal3 alone with `eco/eco2_layout.tcl`, into `build/eco2/pnr/7_eco2` |
| `make ECO=eco2 eco-netlist`, `equiv`, `signoff`, `own-checks`, `views` | ECO 2's netlist (the same mapping on the derivative's final database, or on `ECO_NETLIST_DB`), its proof against the patched RTL, and the same targets as for ECO 1, signed off with `signoff/ranohira_dsp_compact_eco2.toml`; the views are named `ranohira_dsp_compact`, and `make DERIVATIVE=compact signoff` goes on to ECO 2 |
| `make ECO=eco1 eco-cases` | functional ECO 1's case folders `tests/cases/eco1_*`, written by `tests/cases/generate_eco1.py` from the patched model in `build/eco1/src` |
| `make ECO=eco1 fifo-word-proof` | the proof (SymbiYosys, `tests/formal/`) that the sample FIFO with its word register unreset equals the RTL at the FIFO's ports from reset on, and that the same proof fails with word_valid unreset |

With `GRADE`, `ECO` and `DERIVATIVE` empty, the default, every command
builds release 1.0 in `build/`; at most one of them may be given. `build/` may be a link to a folder outside the checkout; every
result is rebuilt from committed files. Layouts repeat byte for byte at a
fixed thread count, and the released ones were built with the default,
`THREADS=8`; `SIGNOFF_JOBS` sets a sign-off run's parallel checks alone.
The ECO's RTL, model and bench changes are the patches `eco/eco1_*.patch`,
which make applies to a copy; `rtl/`, `tb/`, the released test cases and
`flow/` are release 1.0's. The reference model in `model/` is release 1.0's
but for the start cycle, in which it now holds the execute pipelines as the
specification (Section 6) states. Every released case regenerates from it
byte for byte with `python3 tests/cases/generate.py`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes, and the generated pin, link slack and clock documents |
| `rtl/` | SystemVerilog RTL, one module per file |
| `eco/` | functional ECO 1 and metal-only ECO 2: patches of the RTL, model and bench, their logic edits, layout stages and netlist scripts, and ECO 2's DEF splice |
| `model/`, `tests/cases/` | reference model, program builder and the generated test cases |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by mode (func, shift), the flow's and the views' |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing, final, ECO and views stages, with the settings of release 1.0 (`config.tcl`), the grade and the compact derivative |
| `scripts/`, `tests/scan/`, `tests/xcheck/`, `tests/formal/` | own checks, proofs and reports |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |
| `tools/` | everything that names the team's tools |

## Open items

- One control mutant survives sign-off's bench (19 of 20 caught in control
  logic, 30 of 30 over all modules): the status receiver's acknowledge stuck
  at 0 in its capture term. It changes nothing at the ports, since the status
  payload never changes while the receiver sees the request high, and
  sign-off's bench may not reach inside the design. The bound check of the
  status capture (`make capture-check`, in CI and the own checks) catches it
  in every bench run.
- The sign-off rtl check rests 141 of 11,299 compare points (multiplier
  partial products) on random cycles rather than proof, and 139 of 11,335 for
  ECO 1 (run r16); the equiv check proves the final netlist against the
  synthesized one in full.
- The SRAM contents are undefined after a core reset (review case S6): the
  specification makes the host reload what a program uses, and the bench
  follows that rule; the hazard itself is not simulated.
- The placement does not follow the plan's unit placement (MACs in the wings,
  register file under table B); the specification describes the placement as
  built and the reason (run r01).
- The power figures are at the typical corner, and the SRAMs' share rests on
  the kit's Liberty models, so it is an estimate.
- The mutant, rtl check and S6 items hold for release 1.0 and the grade,
  which share the RTL and the testbench, and for ECO 1's patched copy.
- The 135 MHz grade's core_clk skew over every sink is 0.485 ns at slow, 0.115
  ns inside the limit, because the program SRAM and the banks are clocked
  0.32 ns ahead of their capture registers on purpose (registers alone: 0.225
  ns). A chip that balances its own clocks against the block must use the
  grade's insertion figures, not release 1.0's.
- The four-state reset check runs its bench clock at 8.333 ns for both
  configurations. It is a zero-delay simulation, so the period does not enter
  it. The status capture check runs the bench at each configuration's period.
- The views of release 1.0, the grade and ECO 1 carry the same cell, library
  and file names, and are told apart only by their build folder (integration
  notes, Section 9). The compact derivative's views are named
  `ranohira_dsp_compact` throughout.
- Layer density was not checked on any layout; the chip's fill must cover
  the block (integration notes, Section 11).
- ECO 1's netlist for sign-off's equivalence check is release 1.0's
  synthesized netlist with the ECO's edits (`make ECO=eco1 eco-netlist`), not
  a fresh synthesis of the patched RTL. Against the fresh synthesis the check
  left three multiplier registers undecided, since that synthesis maps the
  unchanged multipliers in another form (run r15). Both netlists, and the ECO
  layout's own, are proved equal to the patched RTL by the equivalence tool,
  and sign-off's rtl check compares the layout with the patched RTL.
- ECO 1's bench keeps release 1.0's control mutant survivor (the status
  receiver's acknowledge), caught by the status capture check, which runs on
  the patched RTL only: a flat netlist has no status receiver to bind to
  (review item E4). The ECO's netlist is covered by the bench's STATUS reads
  in sign-off's gate-level runs.
- ECO 1 takes the readout's in-range term from the routed netlist by
  evaluating candidate nets on 112 values of the shift register; the choice
  is then proved by the equivalence checks, not by the search itself.
- The views of ECO 1 carry release 1.0's cell, library and file names, as
  the grade's do, and are told apart by their folder (`build/eco1/views`).
- In the compact derivative the result FIFO lies at the centre band's west
  end, about 0.9 mm from the result pins, so result_data leaves up to 0.95 ns
  later at slow than in release 1.0, within its 3.3 ns budget (run r19). Its
  worst setup path (+0.410 ns) runs from the host loader through the freeze
  to MAC 0's readout clock gate. Neither was worked on, since sign-off
  passed with every port budget.
- The compact derivative's global route runs 10 tracks over the adjusted
  capacity on 9 gcell edges, all with free tracks (release 1.0: 4 on 4), and
  its detailed route ends clean (run r18).
- The sign-off rtl check of the compact derivative rests 137 of 11,335 compare
  points on random cycles (run r19), as ECO 1's does.
- Release 1.0's reference model advanced the execute pipelines in the cycle
  of a taken start. No released case starts anywhere but from reset, so none
  showed it. The model now holds them, ECO 1's model patch no longer carries
  that change, and ECO 1's bench shows that the RTL holds the pipelines as
  specified.
- ECO 1's committed cases (`tests/cases/eco1_*`) were checked by hand to
  equal a fresh `make ECO=eco1 eco-cases`; CI does not regenerate them.
- The ring node drops the bytes of the first two ring cycles after a ring
  reset, serves a packet whose header arrives in the third cycle or later, and
  answers a STATUS read with the cleared copy in the third and fourth cycles
  and with the first status transfer from the fifth (interface specification,
  Section 6). ECO 1's bench judges ring_out in every cycle after the release
  for a STATUS read started in each of cycles 1 to 5, a write started in each
  of cycles 1 to 3 and a write in cycle 2 with a read behind it. What each
  cut packet leaves are headers for this node. Release 1.0's bench, which is
  locked, still masks four ring cycles after a ring reset. After a core reset
  alone the ring's copy keeps the flags until the first status transfer, as
  the interface specification states.
- A second draw of sign-off's mutants on ECO 1 (`signoff run
  signoff/ranohira_dsp_eco1.toml --only mutants --seed 2`, not the configured
  draw) caught 27 of 30 over all modules and 20 of 20 in control logic. Its
  survivors are the sample FIFO's word register without a reset, the status
  sender launching with its request high (caught by the capture check's
  payload check) and a fault of the core reset synchronizer that acts in scan
  mode only. Sign-off's proof left the word register undecided, and no test
  can kill it, because `make ECO=eco1 fifo-word-proof` proves it invisible at
  the sample FIFO's ports. That proof holds in the functional mode (scan_en
  low), from a core reset, with the FIFO popped only while it is not empty,
  as run control's freeze ensures.
- The comparison of the views' extraction with sign-off's, and the timing
  without the block's derates, were made on release 1.0's r04 layout only.
