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
1.3). Release 1.4 gives the derivative a pool of spare cells and places its
stream FIFOs by their pins, and adds metal-only ECO 2 on it: a RESUME that
restarts a halted core clears the saturation flags. Release 1.5 adds the
low-power revision, release 1.0's block with the same function, outline,
pins, SRAMs and abstract laid out anew for 17.5 % less power on the workload
run, under the name `ranohira_dsp`.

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

The compact derivative (run r21) keeps the SRAM arrangement in a die of
1426.08 x 1020.60 um: channels C1 and C2 between the SRAMs narrow to 47.54 and
62.66 um and carry only routes and capture registers, and the centre band
under table B is 235.8 um tall. The sample and result FIFOs stand by their
pins on the west and east edges, and 30 clusters of spare cells, drawn in
yellow, lie on a grid over the standard-cell area (specification, Section
14).

![ECO 2 cells](doc/images/eco2_cells.png)

Metal-only ECO 2 (run r22) rewires the ten cells drawn in orange on the
derivative's layout: six spare cells of the pool near run control and the
MACs, and the four saturation flag registers. Only Metal1 to Metal3 with
Via1 and Via2 change.

![Low-power revision](doc/images/layout_low_power.png)

The low-power revision (run r25) keeps release 1.0's outline, SRAM places,
pins and grid. Its channels between the SRAMs carry routes and repair buffers
only, under soft placement blockages, and the clock tree starts from a root
set in the centre band below table B (specification, Section 15).

## Status

**Release 1.0, the 135 MHz grade, functional ECO 1, the compact derivative,
metal-only ECO 2 and the low-power revision are signed off.** The low-power
revision was signed off with `--record` from a clean checkout and an empty
build folder at commit 20459e2 (run r25): SIGNOFF PASS under
`signoff/ranohira_dsp_low_power.toml`, with both power goals met (10.91 mW
and 203.1 nJ over the whole workload run of 18,613.7 ns, against 11.9 mW and
221.6 nJ) and every own check passing. Its LEF equals release 1.0's in size
and every pin shape; its Liberty, antenna and insertion figures against
release 1.0's are in the integration notes (Section 16). The release run r26
at commit 8c2becd, the commit of release 1.5, signed off all six
configurations from clean checkouts under the release bars with nothing
open, and rebuilt release 1.4's five layouts byte for byte (6_eco.def sha256
37fd4399... and 81b4297f..., 7_eco1.def 7de18628..., 6_eco.def 57b5ae0f...,
7_eco2.def 90701d84...) and the revision's as in run r25 (e6406fad...). The
compact derivative and ECO 2 were signed off in runs r21 and r22, release 1.4
is commit 25bac0c (run r23), and the RTL is frozen at commit dddffe6; the
ECOs' and the revisions' changes are patches in `eco/` that make applies to
a copy.

Table 1 gives the targets against the measured results. Release 1.0's
figures are from run r08 at commit 974f047, which r09, r13 and r17 repeated
exactly (r16 and r19 rebuilt its layout byte for byte). The grade's are from
run r13 at commit fbd3810, ECO 1's from run r16 at commit d59f3d7, the
compact derivative's from run r21 at commit bbb12e1 and ECO 2's from run r22
at commit b753aa7, and the low-power revision's from run r25 at commit
20459e2. The grade keeps every limit of release 1.0 but the core_clk period,
ECO 1 keeps release 1.0's limits, the derivative and ECO 2 keep them but the
outline, whose die area is at most 1,460,000 um2, and the low-power revision
keeps them all and adds the power goals.

| Target | Specification | Release 1.0, 120 MHz | 135 MHz grade | ECO 1, 120 MHz | Compact derivative, 120 MHz | ECO 2, 120 MHz | Low-power revision, 120 MHz | Source |
|---|---|---|---|---|---|---|---|---|
| core_clk setup, slow, 5 % OCV | 8.333 ns (1.0, ECO 1, compact), 7.407 ns (grade) | +0.649 ns slack | +0.319 ns slack | +0.628 ns slack | +0.250 ns slack | +0.250 ns slack | +0.450 ns slack | sign-off |
| Hold, fast | met | +0.124 ns slack | +0.139 ns slack | +0.125 ns slack | +0.119 ns slack | +0.119 ns slack | +0.118 ns slack | sign-off |
| Both modes (func, shift), slow and fast | met | met, shift setup +17.10 ns | met, shift setup +16.57 ns | met, shift setup +17.10 ns | met, shift setup +15.03 ns | met, shift setup +15.03 ns | met, shift setup +16.37 ns | sign-off |
| Clock insertion delay | at most 2.7 ns at every flop and SRAM clock pin | 1.380 to 1.602 ns slow, 0.614 to 0.768 ns fast | 1.130 to 1.615 ns slow, 0.486 to 0.699 ns fast | 1.380 to 1.602 ns slow, 0.614 to 0.768 ns fast | 1.389 to 1.921 ns slow, 0.582 to 0.910 ns fast | the same | 1.676 to 2.095 ns slow, 0.725 to 0.947 ns fast | clock report |
| Clock skew | within 0.6 ns | 0.222 ns slow, 0.154 ns fast (registers only 0.211 ns) | 0.485 ns slow, 0.213 ns fast (registers only 0.225 ns) | 0.222 ns slow, 0.154 ns fast (registers only 0.211 ns) | 0.531 ns slow, 0.329 ns fast (sign-off 0.506 ns) | the same | 0.419 ns slow, 0.222 ns fast (sign-off 0.255 ns) | clock report, sign-off |
| Link forwarding slack, slow | every link non-negative | minimum +0.756 ns over 152 links | minimum +0.377 ns over 152 links | minimum +0.749 ns over 152 links | minimum +0.249 ns over 152 links | minimum +0.249 ns over 152 links | minimum +0.666 ns over 152 links | link slack report |
| Static IR drop | 3 % per rail | 0.04 % (0.50 mV) | 0.05 % (0.57 mV) | 0.04 % (0.50 mV) | 0.04 % (0.49 mV) | 0.04 % (0.49 mV) | 0.04 % (0.49 mV) | sign-off |
| Outline | frozen die 1631.04 x 1164.24 um; compact at most 1,460,000 um2 | 1,898,922 um2 | 1,898,922 um2, the same die | the same die | 1426.08 x 1020.60 um, 1,455,457 um2 | the same die | 1,898,922 um2, release 1.0's die | sign-off goal |
| Cells | about 29,000 placed, at most 58,000 synthesized | 31,129 placed, 26,713 synthesized | 32,531 placed, 26,601 synthesized | 31,159 placed, 26,742 in its netlist | 32,532 placed with 600 spare cells, 26,549 synthesized | 32,532 placed, the same cells | 31,522 placed, 27,036 synthesized | sign-off, utilization report |
| ECO cells | ECO 1: none moved, at most 50 added (twice the synthesized difference of 25); ECO 2: none added, removed, resized or moved | | | 30 added, 0 moved, removed or resized; 94 nets routed again | | 0 added, moved, removed or resized (goals at most 0); 24 nets routed again | | sign-off goals, frozen |
| MAC count | 4 (3 to 5) | 4 | 4 | 4 | 4 | 4 | 4 | run r01 |
| Starting utilization | 53 %; compact at least 70 % | 53.16 % (55.5 % final) | 53.12 % (56.2 % final) | 55.6 % final | 70.67 %, 70.04 % without the pool (74.5 % final) | 74.5 % final | 53.16 % (55.9 % final) | floorplan log, sign-off |
| Sustained MAC rate | 3.6 a cycle (0.9 N) | 4.00 a cycle | 4.00 a cycle | 4.00 a cycle | 4.00 a cycle | 4.00 a cycle | 4.00 a cycle | bench, workload run |
| Power on the workload | (reported); low-power revision at most 11.9 mW and 221.6 nJ over a run of 18,400 to 18,800 ns | 13.23 mW at the typical corner | 14.59 mW at the typical corner | 13.25 mW at the typical corner | 13.90 mW at the typical corner | 13.90 mW at the typical corner | 10.91 mW and 203.1 nJ at the typical corner (goals 11.9 mW, 221.6 nJ) | sign-off |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | clean | clean | sign-off |

The low-power revision's sign-off run (r25, `make DERIVATIVE=low_power
signoff SIGNOFF_FLAGS=--record` at 20459e2):

```
PASS  bench        15 of 15 items passed, 567 s
PASS  gatesim      22 of 22 items passed, 657 s
PASS  power        4 of 4 items passed, 1004 s
PASS  mutants      2 of 2 items passed, 1099 s
PASS  drc          3 of 3 items passed, 2091 s
PASS  goals        7 of 7 items passed, 0 s
SIGNOFF PASS ranohira_dsp_low_power: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
```

Release run excerpt (r26, `make DERIVATIVE=low_power signoff SIGNOFF_FLAGS=--release` at 8c2becd):

```
PASS  slack        39 of 39 items passed, 1726 s
PASS  power        4 of 4 items passed, 1754 s
PASS  drc          3 of 3 items passed, 2014 s
PASS  mutants      2 of 2 items passed, 2102 s
PASS  goals        7 of 7 items passed, 0 s
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS ranohira_dsp_low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults
```

In the same run release 1.0, the grade, ECO 1, the compact derivative and
ECO 2 ended `SIGNOFF PASS ranohira_dsp: 30 passed`, `SIGNOFF PASS
ranohira_dsp_135: 30 passed`, `SIGNOFF PASS ranohira_dsp_eco1: 31 passed`,
`SIGNOFF PASS ranohira_dsp_compact: 30 passed` and `SIGNOFF PASS
ranohira_dsp_compact_eco2: 31 passed`.

The compact derivative's sign-off run with its pool (r21, `make
DERIVATIVE=compact signoff-run own-checks SIGNOFF_FLAGS=--record` at bbb12e1):

```
PASS  equiv        6 of 6 items passed, 371 s
PASS  slack        39 of 39 items passed, 466 s
PASS  clocks       16 of 16 items passed, 482 s
PASS  gatesim      24 of 24 items passed, 622 s
PASS  mutants      2 of 2 items passed, 758 s
PASS  drc          3 of 3 items passed, 1912 s
PASS  goals        2 of 2 items passed, 0 s
SIGNOFF PASS ranohira_dsp_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
```

ECO 2's sign-off run (r22, `make ECO=eco2 signoff-run own-checks
SIGNOFF_FLAGS=--record` at b753aa7):

```
PASS  equiv        6 of 6 items passed, 78 s
PASS  bench        16 of 16 items passed, 213 s
PASS  frozen       15 of 15 items passed, 223 s
PASS  slack        39 of 39 items passed, 215 s
PASS  rtl          7 of 7 items passed, 727 s
PASS  drc          3 of 3 items passed, 1554 s
PASS  goals        6 of 6 items passed, 0 s
SIGNOFF PASS ranohira_dsp_compact_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
```

Release run excerpt (r23, `make ECO=eco2 signoff SIGNOFF_FLAGS=--release` at 25bac0c):

```
PASS  frozen       15 of 15 items passed, 221 s
PASS  slack        39 of 39 items passed, 902 s
PASS  drc          3 of 3 items passed, 1215 s
PASS  mutants      2 of 2 items passed, 1342 s
PASS  goals        6 of 6 items passed, 0 s
PASS  record       17 of 17 items passed, 0 s
SIGNOFF PASS ranohira_dsp_compact_eco2: 31 passed; not applicable: rebuilt, levels, faults
```

In the same run release 1.0, the grade, ECO 1 and the compact derivative
ended `SIGNOFF PASS ranohira_dsp: 30 passed`, `SIGNOFF PASS ranohira_dsp_135:
30 passed`, `SIGNOFF PASS ranohira_dsp_eco1: 31 passed` and `SIGNOFF PASS
ranohira_dsp_compact: 30 passed`.

Release run excerpt of release 1.3 (r20, `make DERIVATIVE=compact signoff SIGNOFF_FLAGS=--release` at 35d826b):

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
their editions for the 135 MHz grade. The integration notes give what ECO 1 (Section 13) and ECO 2 (Section 15)
change in each view, what differs in the compact derivative (Section 14), and
the low-power revision's views, insertion, port arcs and antenna figures
against release 1.0's (Section 16).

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
| 1.4 | 25bac0c | release 1.3's layouts of release 1.0, the grade and ECO 1 unchanged; the compact derivative with a spare cell pool and its stream FIFOs by their pins, in release 1.3's outline, pins and abstract; and metal-only ECO 2 (a restart by RESUME clears the saturation flags) on its spares, with its patches, mapping, layout stage, configuration, views and record | r23 |
| 1.5 | 8c2becd | release 1.4's five layouts unchanged, and the low-power revision (release 1.0's function, outline, pins and abstract at 10.91 mW on the workload) with its patch, proofs, settings, configuration, views and record; CI in three chains side by side | r26 |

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
runs r19 and r20. Release 1.4 adds the spare pool and pin regions to the
compact derivative, whose layout changes while its abstract keeps release
1.3's size and pin shapes, and `make ECO=eco2`, which maps ECO 2 onto the
pool, routes it on Metal1 to Metal3 alone and signs it off with its own
configuration; `make DERIVATIVE=compact signoff` goes on to ECO 2. Release
1.3 stays buildable at 35d826b. The run record r23, the integration notes'
Sections 14 and 15, the release and status text of this README and a change
of ECO 2's scripts that shares one search between its mapping and layout
stage (its DEF and netlist repeat byte for byte) were committed after
25bac0c. The flow reads none of these files. Release 1.5 adds `make
DERIVATIVE=low_power`, which builds the low-power revision in
`build/low_power` from its own patched copy of the sources and signs it off
with its own configuration; its views keep the name `ranohira_dsp`. The run
record r26, this README's release and status text, its figures of the
revision and a rewording of the specification's Section 15.2 were committed
after 8c2becd. Nothing was open at any release; the
items below are limits of what was checked, not failures. The run records in
`runs/` (Table 1 of "Ranohira-DSP runs") give every run from r01 to r26.

## Using it

The project needs the installed sign-off command `signoff`, the open tools
(OpenROAD, Yosys, Verilator, KLayout) and the team's synthesis, layout,
simulation and equivalence tools, which are named only in `tools/` (see
`tools/README.rst` for versions and which tool runs each step).

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs, in three chains side by side that share no build folder: release 1.0's bench without mutants, its status capture check and flow, then ECO 1's bench with coverage, capture check, sample FIFO word proof, synthesis and netlist; the compact derivative's flow, ECO 2's bench with coverage and mutants and its netlist mapped onto the placed spare pool, then the 135 MHz grade's flow; and the low-power revision's bench with coverage, held word proofs, capture check, flow and the proof of its netlist against the frozen RTL. Each flow runs synthesis, floorplan, placement, the floorplan check, equivalence and the early sign-off check, and each netlist is proved equal to its RTL |
| `make synth` ... `make eco` | one flow stage each (synth, floorplan, place, cts, route, final, eco), redone only when its inputs' content changes |
| `make signoff` | the whole sign-off run on the final layout (the flow's timing ECO stage, `6_eco`), then the own checks; release 1.0's goes on to functional ECO 1, and the compact derivative's to ECO 2 |
| `make own-checks` | floorplan check, utilization, clock report, link slack report, worst paths report, scan flush through every chain, four-state reset check, status capture check |
| `make signoff SIGNOFF_FLAGS=--record` | the same, writing the run's figures to `runs/signoff.csv` (`--release` applies the release bars) |
| `make views` | hand-off views: GDS, netlist with and without supply pins, LEF, Liberty and SPEF at slow and fast, SDC of each mode; then `make views-check` reads them back |
| `make unit-map`, `make layout-picture`, `make doc-tables RUN=... COMMIT=...` | the unit map and layout pictures, and the link slack, clock and pin documents from a run's reports |
| `make GRADE=135 synth` ... `eco`, `checks`, `signoff`, `views` | the same targets for the 135 MHz speed grade, built in `build/g135` from `design_135.json`, the `*_135.sdc` constraints and `flow/grade_135.tcl`, and signed off with `signoff/ranohira_dsp_135.toml` |
| `make GRADE=135 doc-tables RUN=... COMMIT=...` | the grade's pin, link slack and clock documents, whose file names end in `_135` |
| `make ECO=eco1 eco` | functional ECO 1: builds release 1.0's layout in `build/` if it is not up to date, then runs `eco/eco1_layout.tcl` on a copy of it into `build/eco1/pnr/7_eco1` |
| `make ECO=eco1 signoff`, `own-checks`, `views`, `bench`, `capture-check`, `equiv` | the same targets for the ECO, signed off with `signoff/ranohira_dsp_eco1.toml`; `make signoff` of release 1.0 goes on to the ECO |
| `make ECO=eco1 eco-src`, `synth`, `eco-netlist`, `eco-difference` | the patched copy of `rtl/`, `model/` and `tb/` in `build/eco1/src`, its synthesis, the ECO's netlist (release 1.0's synthesized netlist with the ECO's logic) and the synthesized difference |
| `make DERIVATIVE=compact synth` ... `eco`, `signoff`, `own-checks`, `views`, `bench`, `capture-check`, `equiv`, `ci-flow` | the same targets for the compact derivative, built in `build/compact` from its own patched copy of the sources (`build/compact/src`, from `eco/eco1_*.patch`), `design_compact.json`, `flow/derivative_compact.tcl` and `signoff/ranohira_dsp_compact.toml`; its layout holds the spare pool; its sign-off goes on to ECO 2, not ECO 1, and its views are named `ranohira_dsp_compact` |
| `make DERIVATIVE=compact doc-tables RUN=... COMMIT=...`, `unit-map`, `layout-picture` | the derivative's pin, link slack and clock documents and pictures, whose file names end in `_compact` |
| `make ECO=eco2 eco` | metal-only ECO 2: builds the compact derivative's layout in `build/compact` if it is not up to date, maps the change onto its spare cells and routes it on Metal1 to Metal3 alone with `eco/eco2_layout.tcl`, into `build/eco2/pnr/7_eco2` |
| `make ECO=eco2 eco-netlist`, `equiv`, `signoff`, `own-checks`, `views` | ECO 2's netlist (the same mapping on the derivative's final database, or on `ECO_NETLIST_DB`), its proof against the patched RTL, and the same targets as for ECO 1, signed off with `signoff/ranohira_dsp_compact_eco2.toml`; the views are named `ranohira_dsp_compact`, and `make DERIVATIVE=compact signoff` goes on to ECO 2 |
| `make ECO=eco2 eco-map`, `make ECO=eco2 eco-cases` | the picture of ECO 2's rewired cells (`doc/images/eco2_cells.png`), and ECO 2's case folders `tests/cases/eco2_*` from `tests/cases/generate_eco2.py` |
| `make DERIVATIVE=compact lef-compare LEF_REFERENCE=...` | the views' LEF against another abstract of the block: size and every pin's direction and shapes |
| `make GRADE=135 liberty-compare LIBERTY_REFERENCE_DIR=build/views` | the views' slow and fast timing models against those of another build, every port arc at an input transition of 0.1 ns and a load of 0.02 pF (`COMPARE_TRANSITION`, `COMPARE_LOAD`, or each table's largest value with `COMPARE_LARGEST=1`), with the pin capacitance and limits that differ, as tables in `$(B)/reports/liberty_compare.rst` |
| `make GRADE=135 antenna-compare LEF_REFERENCE=...`, `make GRADE=135 clock-compare CLOCK_REFERENCE=...` | every pin's antenna figures in the views' LEF against another abstract, and the clock report's insertion delay and skew at each corner against another clock report, as tables in `$(B)/reports/antenna_compare.rst` and `clock_compare.rst` |
| `make ECO=eco1 eco-cases` | functional ECO 1's case folders `tests/cases/eco1_*`, written by `tests/cases/generate_eco1.py` from the patched model in `build/eco1/src` |
| `make ECO=eco1 fifo-word-proof` | the proof (SymbiYosys, `tests/formal/`) that the sample FIFO with its word register unreset equals the RTL at the FIFO's ports from reset on, and that the same proof fails with word_valid unreset |
| `make DERIVATIVE=low_power synth` ... `eco`, `signoff`, `own-checks`, `views`, `bench`, `capture-check`, `equiv`, `ci-flow` | the same targets for the low-power revision, built in `build/low_power` from its own patched copy of the sources (`build/low_power/src`, from `eco/low_power_rtl.patch`), `design_low_power.json`, `flow/derivative_low_power.tcl` and `signoff/ranohira_dsp_low_power.toml`; its views are named `ranohira_dsp` |
| `make DERIVATIVE=low_power held-word-proof` | the proofs (SymbiYosys, `tests/formal/`) that the low-power sample FIFO and host loader, whose word registers hold between offered words, equal the frozen ones from reset on with scan_en low (the FIFO at every port, the loader at every port and at write_data under every write strobe), and that each fails when both copies read the word register without an offered word |
| `make DERIVATIVE=low_power frozen-equiv` | the low-power netlist proved register by register against its patched RTL and against the frozen RTL with the patched sample FIFO and host loader in place, with clock gates taken as enables; the same proof of a pipeline gate enabled by `running` alone must fail and name the PC |
| `make power-tables POWER_RUN=...` | the workload power of the final layout by group, clock network part, unit and phase of the workload run, with the kernel window and slow-corner estimates, from a sign-off power run's instance table and the project's own simulation of the workload, as tables in `$(B)/reports/power_tables.rst` |
| `make route-overflow` | the overflow of each global route in the layout's route log (or an ECO stage's log) |

With `GRADE`, `ECO` and `DERIVATIVE` empty, the default, every command
builds release 1.0 in `build/`; at most one of them may be given.
`ECO=eco2` brings its base with it: the compact derivative's settings,
floorplan plan, netlist and final database in `build/compact`, ECO 1's
patches and then ECO 2's, and the view name `ranohira_dsp_compact`, so it is
never combined with `DERIVATIVE` or `GRADE`. `build/` may be a link to a folder outside the checkout; every
result is rebuilt from committed files. Layouts repeat byte for byte at a
fixed thread count, and the released ones were built with the default,
`THREADS=8`; `SIGNOFF_JOBS` sets a sign-off run's parallel checks alone.
The ECOs' RTL, model and bench changes are the patches `eco/eco1_*.patch`
and `eco/eco2_*.patch`, which make applies to a copy; `rtl/`, `tb/`, the released test cases and
`flow/` are release 1.0's. The reference model in `model/` is release 1.0's
but for the start cycle, in which it now holds the execute pipelines as the
specification (Section 6) states. Every released case regenerates from it
byte for byte with `python3 tests/cases/generate.py`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes, and the generated pin, link slack and clock documents |
| `rtl/` | SystemVerilog RTL, one module per file |
| `eco/` | functional ECO 1 and metal-only ECO 2: patches of the RTL, model and bench, their logic edits, layout stages and netlist scripts, and ECO 2's DEF splice; the low-power revision's RTL patch |
| `model/`, `tests/cases/` | reference model, program builder and the generated test cases |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by mode (func, shift), the flow's and the views' |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing, final, ECO and views stages, with the settings of release 1.0 (`config.tcl`), the grade, the compact derivative and the low-power revision |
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
- In the compact derivative of release 1.4 the clock tree builder set the
  core_clk root at x = 243 um, west of table B, and the clock tree stage
  moves it into the centre band as the plan requires. The move costs about
  0.2 ns of skew and of setup slack: skew 0.531 ns at slow against the 0.6 ns
  limit, setup +0.250 ns, against 0.217 ns and +0.412 ns in release 1.3
  (runs r19, r21). The low-power revision places its root in the band before
  the tree is built (run r25); the compact derivative's layout stays as
  released, since ECO 2 stands on it.
- The compact derivative's worst setup path (+0.249 ns) runs from the sample
  FIFO's read pointer through the freeze into the register file, both now in
  the west wing (run r21).
- The compact derivative's global route ran 10 tracks over the adjusted
  capacity on 9 gcell edges in release 1.3, all with free tracks (release
  1.0: 4 on 4), and its detailed route ends clean (run r18). Release run r26
  counted every layout's global route again (`make route-overflow`): the
  compact derivative's layout of release 1.4 runs 8 tracks over on 7 gcell
  edges, none short of tracks.
- Release 1.0, the 135 MHz grade and ECO 1 carry no spare cells, so a change
  of function on them needs new base layers. Only the compact derivative has
  the pool.
- In the derivative's layout the router runs other nets over the free spare
  cells' pins. ECO 2's mapping keeps off the 128 of 390 free gates whose pins
  lie under wiring that reaches beyond Metal3, and routes again the
  Metal1-to-Metal3 nets that cover the pins it connects (five in run r22).
  Pins are not kept clear in the derivative's own route, so a later change
  has fewer spares to choose from than the pool holds.
- The frozen check's `layers` list in ECO 2's configuration names the masks
  that must stay as they were (Via3 up to TopMetal2), since the check compares
  the layers that it names with the start; the allowed masks, Metal1 to
  Metal3 with Via1 and Via2, are their complement and are written beside it.
- The equivalence step leaves the free spare cells out of the netlist that it
  proves, and holds low the scan data pins that a spare flip-flop drives; the
  views check passes over the open outputs of free spares. Sign-off's equiv,
  rtl and structure checks read the pool as it stands.
- The sign-off rtl check of the compact derivative rests 138 of 11,335 compare
  points on random cycles (run r21), and ECO 2's 136 (run r22), as ECO 1's
  does; the equivalence tool proves ECO 2's netlist against its patched RTL
  in full.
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
- The low-power revision saves most outside the kernel: its word registers
  no longer follow the bench's changing bus data in cycles without valid, and
  the pipeline gate stops the front end's and execute stage's tree while the
  core is halted. Over the kernel window alone the project's estimate is
  51.5 mW against 52.4 mW (run r25), so a core that runs without pause saves
  little. Halted power counts on the workload, since the controller's core
  waits between frames.
- The revision gives up 0.20 ns of setup at slow (+0.450 ns), 6 ps of hold
  at fast and 0.20 ns of skew over every sink at slow (0.419 ns, with the
  SRAM clock pins as the earliest sinks), and its insertion delay grows by
  up to 0.49 ns; its port arcs and pin antenna figures change (integration
  notes, Section 16), so a chip must time and check the block again with its
  views.
- The revision's held word proofs hold scan_en low, and its equivalence with
  the frozen RTL takes the two patched units in the reference, each covered
  by its proof at its ports. The same proof of a bad pipeline gate ends
  undecided (exit 2), not with a counterexample; its make target requires
  the PC among the points that differ (run r24).
- The revision's phase and kernel figures and its slow-corner power are the
  project's estimates; energy does not add up over windows, since OpenSTA
  prices an SRAM's clock edge by the mean duties of its enables (run r25).
- The revision's soft blockages in channels C1 and C2 guide placement only.
  A tree of buffers up to 8x (0.13 mW less, 0.27 ns less setup) and smaller
  cells on slack (setup +0.155 ns at sign-off) were tried and not kept.
