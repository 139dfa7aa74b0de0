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

![Placed layout](doc/images/layout.png)

The picture shows the placement of run r01: the SRAM column at the north
centre, the data banks on the south edge, pins on the west (samples), east
(results) and south (host, ring, scan, clock) edges.

## Status

Not signed off. The RTL is at full size and passes its testbench; the flow
runs to placement in CI. Clock tree, routing and a whole sign-off run are
open (see Open items).

Targets against measured results, from commit ecab69a, run r01 (placement,
ideal clocks) and the bench at commit 64d80b9:

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk | 120 MHz at slow, 1.08 V, 125 C, 5 % OCV | WNS +0.533 ns after placement | r01 |
| Placed cells | about 29,000 | 30,274 | r01 |
| MAC count | 4 (3 to 5 after trial synthesis) | 4 | r01 |
| Starting utilization | 53 % | 53.1 % (54.8 % after placement) | r01 |
| Outline | 1.4 : 1 | die 1629.12 x 1164.24 um | r01 |
| Link slack at slow | every link non-negative | minimum +0.673 ns (placement) | r01 |
| Sustained MAC rate | 3.6 a cycle (0.9 N) | 4.00 a cycle | bench, workload run |
| Insertion delay, skew | at most 2.7 ns, within 0.6 ns | not measured yet | |
| Static IR drop | 3 % per rail | not measured by sign-off yet | |
| Hold at fast | met | not measured yet | |

## Using it

The project needs the installed sign-off command `signoff`, the open tools
(OpenROAD, Yosys, Verilator, KLayout) and the team's synthesis, layout,
simulation and equivalence tools, which are named only in `tools/` (see
`tools/README.rst` for versions and which tool runs each step).

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, then synthesis, floorplan, placement, floorplan check, equivalence and the early sign-off check |
| `make synth`, `make floorplan`, `make place` | one flow stage each, redone only when its inputs' content changes |
| `make link-slack`, `make utilization` | own reports on the placed layout |
| `make scan-flush`, `make reset-xcheck` | scan shift through every chain, and the four-state reset check |
| `make signoff` | the whole sign-off run on the final layout |

`build/` may be a link to a folder outside the checkout; every result is
rebuilt from committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/`, `tests/cases/` | reference model, program builder and the generated test cases |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by mode (func, shift) and for the flow |
| `flow/` | floorplan, pins, power grid, scan and placement stages |
| `scripts/` | own checks and reports |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |
| `tools/` | everything that names the team's tools |

## Open items

Each open item stands in `signoff/pending` or below.

- Clock tree, routing, GDS and a whole sign-off run.
- The locked planned size (58,000 cells) is twice the specification's estimate
  (`signoff/pending`).
- Two mutants of the status crossing survive the bench (29 of 30 and 19 of 20
  caught).
