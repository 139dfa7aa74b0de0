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
`ranohira_dsp`, at 120 MHz.

![Routed layout](doc/images/layout.png)

The picture shows the routed block of run r08: the SRAM column at the north
centre, the data banks on the south edge, and pins on the west (samples),
east (results) and south (host, ring, scan, clock) edges. The unit map in
the specification (Section 9) colours its cells by unit.

## Status

**Signed off and released as 1.0.** `make signoff` from a clean checkout of
commit 974f047 gave SIGNOFF PASS with the limits that hold the frozen outline
(run r08), and the project's own checks passed on the same layout. The release
run r09 at commit c517ed0, the commit of release 1.0, repeated it from a clean
checkout, passed `signoff run --release` with nothing open, and built and read
back the hand-off views; its layout and figures are r08's. The RTL is frozen
at commit dddffe6. The table below gives the targets against the measured
results, from run r08 at commit 974f047 unless the source says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk setup, slow, 5 % OCV | 120 MHz (8.333 ns) | +0.649 ns slack | sign-off, r08 |
| Hold, fast | met | +0.124 ns slack | sign-off, r08 |
| Both modes (func, shift), slow and fast | met | met, shift setup +17.10 ns | sign-off, r08 |
| Clock insertion delay | at most 2.7 ns at every flop and SRAM clock pin | 1.380 to 1.602 ns at slow, 0.614 to 0.768 ns at fast | clock report, r08 |
| Clock skew | within 0.6 ns | 0.222 ns at slow, 0.154 ns at fast (registers only: 0.211 ns) | clock report, r08; sign-off, r08 |
| Link forwarding slack, slow | every link non-negative | minimum +0.756 ns over 152 links | link slack report, r08 |
| Static IR drop | 3 % per rail | 0.04 % | sign-off, r08 |
| Outline | frozen die 1631.04 x 1164.24 um | 1,898,922 um2, the frozen die | sign-off goal, r08 |
| Placed cells | about 29,000 | 31,129 (26,713 synthesized) | sign-off, r08 |
| MAC count | 4 (3 to 5) | 4 | run r01 |
| Starting utilization | 53 % | 53.16 % (55.5 % final) | floorplan log, sign-off, r08 |
| Sustained MAC rate | 3.6 a cycle (0.9 N) | 4.00 a cycle | bench, workload run, r08 |
| Power on the workload | (reported) | 13.23 mW at the typical corner | sign-off, r08 |
| DRC, LVS, antennas | clean | clean | sign-off, r08 |

Release run excerpt (r09, `signoff run --release` at c517ed0):

```
PASS  bench        15 of 15 items passed, 410 s
PASS  slack        39 of 39 items passed, 444 s
PASS  clocks       16 of 16 items passed, 551 s
PASS  gatesim      22 of 22 items passed, 584 s
PASS  mutants      2 of 2 items passed, 894 s
PASS  lvs          12 of 12 items passed, 1034 s
PASS  drc          3 of 3 items passed, 1062 s
PASS  goals        3 of 3 items passed, 0 s
PASS  record       17 of 17 items passed, 0 s
figures: ... power_mw=13.227 period_ns=8.333 setup_slack_ns=0.6488 ...
SIGNOFF PASS ranohira_dsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
```

The limiting paths, the clock figures and the link slack of every link are
in the specification's timing budget (Section 11) and in the generated
documents "Ranohira-DSP link slack" and "Ranohira-DSP clock figures".

## Release 1.0

Release 1.0 is commit c517ed0, and a release is known by its commit alone. It
holds the frozen RTL and its testbench, the constraints of both modes, the
flow from synthesis to the ECO stage, the sign-off configuration with the
locked limits, and the documents: specification, interface specification,
design review, integration notes and the generated pin, link slack and clock
documents. The hand-off views (GDS, netlists, LEF, Liberty and SPEF at slow
and fast, SDC of func and shift) are built from it with `make signoff` and
`make views`, and are not committed. Run r09 (runs/r09_release.rst) is its
release run. Nothing was open at the release; the items below are limits of
what was checked, not failures.

## Using it

The project needs the installed sign-off command `signoff`, the open tools
(OpenROAD, Yosys, Verilator, KLayout) and the team's synthesis, layout,
simulation and equivalence tools, which are named only in `tools/` (see
`tools/README.rst` for versions and which tool runs each step).

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: bench, coverage and mutants, then synthesis, floorplan, placement, floorplan check, equivalence and the early sign-off check |
| `make synth` ... `make eco` | one flow stage each (synth, floorplan, place, cts, route, final, eco), redone only when its inputs' content changes |
| `make signoff` | the whole sign-off run on the ECO database, then the own checks |
| `make own-checks` | floorplan check, utilization, clock report, link slack report, worst paths report, scan flush through every chain, four-state reset check, status capture check |
| `make signoff SIGNOFF_FLAGS=--record` | the same, writing the run's figures to `runs/signoff.csv` (`--release` applies the release bars) |
| `make views` | hand-off views: GDS, netlist with and without supply pins, LEF, Liberty and SPEF at slow and fast, SDC of each mode; then `make views-check` reads them back |
| `make unit-map`, `make doc-tables RUN=... COMMIT=...` | the unit map picture, and the link slack, clock and pin documents from a run's reports |
| `make GRADE=135 synth` ... `eco`, `checks`, `signoff`, `views` | the same targets for the 135 MHz speed grade, built in `build/g135` from `design_135.json`, the `*_135.sdc` constraints and `flow/grade_135.tcl`, and signed off with `signoff/ranohira_dsp_135.toml` |
| `make GRADE=135 doc-tables RUN=... COMMIT=...` | the grade's pin, link slack and clock documents, whose file names end in `_135` |

With `GRADE` empty, the default, every command builds release 1.0 in
`build/`. `build/` may be a link to a folder outside the checkout; every
result is rebuilt from committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes, and the generated pin, link slack and clock documents |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/`, `tests/cases/` | reference model, program builder and the generated test cases |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by mode (func, shift), the flow's and the views' |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing, final, ECO and views stages |
| `scripts/`, `tests/scan/`, `tests/xcheck/` | own checks and reports |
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
  partial products) on random cycles rather than proof; the equiv check
  proves the final netlist against the synthesized one in full.
- The SRAM contents are undefined after a core reset (review case S6): the
  specification makes the host reload what a program uses, and the bench
  follows that rule; the hazard itself is not simulated.
- The placement does not follow the plan's unit placement (MACs in the wings,
  register file under table B); the specification describes the placement as
  built and the reason (run r01).
- The power figure is at the typical corner, and the SRAMs' share rests on the
  kit's Liberty models, so it is an estimate.
