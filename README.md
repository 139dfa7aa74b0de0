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

The picture shows the routed block of runs r02 to r04: the SRAM column at the north
centre, the data banks on the south edge, and pins on the west (samples),
east (results) and south (host, ring, scan, clock) edges.

## Status

**Signed off.** A whole `signoff run` gave SIGNOFF PASS (run r03), and the
project's own checks passed on the same layout (run r04). The closest
margin is the core_clk skew over flip-flop and SRAM clock pins with sign-off's
slow parasitics: 0.600 ns against the limit of 0.6 ns.

The RTL is frozen at commit dddffe6. Table 1 gives the targets against the
measured results. Sign-off figures are from run r03, a whole `signoff run`
with `--record` on the layout that `make signoff` built from a clean
checkout (r02, commit 9c21504; r03 at commit c46a522 with the same layout).
The own checks are from run r04 at commit aabbb4a, whose rebuilt layout is
the same, byte for byte. Later commits change documents and gather the
flow's library reading into one procedure; a rebuild at commit 46b9889 gave
the same ECO database, byte for byte.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk setup, slow, 5 % OCV | 120 MHz (8.333 ns) | +0.549 ns slack | sign-off, r03 |
| Hold, fast | met | +0.113 ns slack | sign-off, r03 |
| Both modes (func, shift), slow and fast | met | met, shift setup +17.15 ns | sign-off, r03 |
| Clock insertion delay | at most 2.7 ns at every flop and SRAM clock pin | 1.212 to 1.812 ns at slow, 0.518 to 0.874 ns at fast | clock report, r04 |
| Clock skew | within 0.6 ns | 0.600 ns at slow, 0.357 ns at fast (registers only: 0.407 ns) | clock report, r04; sign-off, r03 |
| Link forwarding slack, slow | every link non-negative | minimum +0.579 ns over 152 links | link slack report, r04 |
| Static IR drop | 3 % per rail | 0.04 % | sign-off, r03 |
| Placed cells | about 29,000 | 31,193 | sign-off, r03 |
| MAC count | 4 (3 to 5) | 4 | run r01 |
| Starting utilization | 53 % | 53.16 % (55.5 % final) | floorplan log, sign-off, r03 |
| Outline | 1.4 : 1 | die 1631.04 x 1164.24 um | sign-off, r03 |
| Sustained MAC rate | 3.6 a cycle (0.9 N) | 4.00 a cycle | bench, workload run |
| DRC, LVS, antennas | clean | clean | sign-off, r03 |

Sign-off report excerpt (r03):

```
PASS  slack        39 of 39 items passed
PASS  clocks       16 of 16 items passed
PASS  bench        15 of 15 items passed
PASS  gatesim      22 of 22 items passed
PASS  mutants      2 of 2 items passed
PASS  ir           2 of 2 items passed
PASS  lvs          12 of 12 items passed
PASS  drc          3 of 3 items passed
figures: setup_slack_ns=0.54949 hold_slack_ns=0.11266 clock_skew_ns=0.407 power_mw=13.352 ir_drop_pct=0.0395
SIGNOFF PASS ranohira_dsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
```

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
| `make own-checks` | floorplan check, utilization, clock report, link slack report, scan flush through every chain, four-state reset check |
| `make views` | hand-off views: GDS, netlist, LEF, Liberty and SPEF at slow and fast, SDC of each mode |

`build/` may be a link to a folder outside the checkout; every result is
rebuilt from committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes |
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

- One mutant survives the bench (30 of 30 caught over all modules, 19 of 20
  in control logic): the status receiver's acknowledge stuck at 0 in its
  capture term. It changes nothing at the ports, because the status payload
  never changes while the receiver sees the request high, so each extra
  capture takes the same word.
- The sign-off rtl check rests 142 of 11,299 compare points (multiplier
  partial products) on random cycles rather than proof; the equiv check
  proves the final netlist against the synthesized one in full.
- The hand-off SPEF and Liberty views use the kit's nominal RC rules at both
  corners, while sign-off scales capacitance by 1.12 and 0.88.
- The placer does not follow the plan's unit placement (MACs in the wings,
  register file under table B): fences on flat-synthesis registers shut out
  their logic and cost timing (run r01).
