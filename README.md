# Ranohira-DSP

Ranohira-DSP is the exposed-datapath DSP core of an industrial
condition-monitoring controller. It has no instruction decoder: each 64-bit
compressed instruction from a 512 x 64 program SRAM indexes two 256 x 64
lookup-table SRAMs, whose words form a 128-bit control word that sets every
unit directly. The datapath holds a 32 x 32 register file with four read and
two write ports, two 32-bit ALUs, four twin-precision multiply-accumulate units
(one 16 x 16 or two 8 x 8 products a cycle each, into 40-bit accumulators) and
a load/store unit on two 512 x 32 data banks, joined by a fixed, sparse set of
operand links. It is one flat IHP SG13G2 block, `ranohira_dsp`, at 120 MHz.

Table 1 lists the configurations. Each is built by one make variable into its
own build folder, from a copy of the frozen RTL with the patches in `eco/`:
every configuration first takes the core reset of the ring node's command
sender, and then its own. Only ECO 1, the compact derivative, ECO 2, the deep-
memory derivative, ECO 3 and revision B hold the saturation flags, and the
others read those status bits as 0.

| Configuration | Release | Make variable | Build folder | Contents |
|---|---|---|---|---|
| Release 1.0 | 1.0 | none | `build/` | the block at 120 MHz |
| 135 MHz grade | 1.1 | `GRADE=135` | `build/g135` | the same RTL, outline, pins, SRAMs and supplies at 135 MHz |
| ECO 1 | 1.2 | `ECO=eco1` | `build/eco1` | functional ECO 1 on release 1.0's routed layout, adding per-MAC saturation flags to the status word |
| Compact derivative | 1.3, 1.4 | `DERIVATIVE=compact` | `build/compact` | `ranohira_dsp_compact`, ECO 1's function laid out anew in a die 23 % smaller, with a spare cell pool from release 1.4 |
| ECO 2 | 1.4 | `ECO=eco2` | `build/eco2` | ECO 2's function, so that a RESUME that restarts a halted core clears the flags, laid out anew with the compact derivative's settings; releases 1.4 to 1.8 made it in the metal layers on the derivative's spare cells |
| Low-power revision | 1.5 | `DERIVATIVE=low_power` | `build/low_power` | release 1.0's function, outline, pins, SRAMs and abstract, laid out anew with clock gates for 17.5 % less power on the workload run, under the name `ranohira_dsp` |
| Deep-memory derivative | 1.6 | `DERIVATIVE=deep` | `build/deep` | `ranohira_dsp_deep`, ECO 2's function with a 1024 x 64 program SRAM, two 1024 x 32 data banks and the low-power revision's clock gates, laid out anew with a guarded spare pool |
| ECO 3 | 1.7 | `ECO=eco3` | `build/eco3` | ECO 3's function under the derivative's name, laid out anew with the derivative's settings: CW bit 54 (sat_halt) halts the core at the first block in which a MAC saturated, with no stop cause, so that the host can lower the gain and resume; releases 1.7 and 1.8 made it in the metal layers on the derivative's spare cells |
| Revision B of the deep-memory derivative | 1.8 | `DERIVATIVE=deep_b` | `build/deep_b` | ECO 3's function in the RTL, laid out anew in the derivative's outline with its pins and abstract, views under the name `ranohira_dsp_deep`, every scan chain ending on a reset flop, and a spare pool with every SRAM output in reach |

![Routed layout of release 1.0](doc/images/layout.png)

The picture shows the routed block of release 1.0 (run r38): the SRAM column at
the north centre, the data banks on the south edge, and pins on the west
(samples), east (results) and south (host, ring, scan, clock) edges. The
specification describes the layouts in Sections 9 (Floorplan), 14.2
(Floorplan), 14.5 (Spare cell pool) and 15.2 (Measures). `doc/images/` holds
the pictures of the others from run r38: the
[grade](doc/images/layout_135.png), [ECO 1](doc/images/eco1_cells.png), the
[compact derivative](doc/images/layout_compact.png),
[ECO 2](doc/images/layout_eco2.png), the
[low-power revision](doc/images/layout_low_power.png), the
[deep-memory derivative](doc/images/layout_deep.png),
[ECO 3](doc/images/layout_eco3.png) and
[revision B](doc/images/layout_deep_b.png). The metal-only ECOs of releases
1.4 to 1.8 are in [ECO 2's cells](doc/images/eco2_cells.png) (r22) and
[ECO 3's cells](doc/images/eco3_cells.png) (r30).

## Status

Every configuration is signed off: at commit d1b2d3c, clean checkouts with
empty build folders gave SIGNOFF PASS in all nine, with coverage and mutants
measured, and every own check passed (run r39). `signoff/pending` is empty.
Every configuration resets the ring node's command sender with the core as
well as with the ring (`eco/core_reset_rtl.patch`), and its layout is the one
built in run r38 at commit 4639235 (43873c4 for the compact derivative and
ECO 2), which run r39 repeated byte for byte.

ECO 2 and ECO 3 are now laid out anew with their derivatives' settings,
since their metal-only mappings found no usable spares on the derivatives'
new layouts (runs r37, r38). Every chain ends on a reset flop, so the
four-state reset check passes on every final layout netlist. Release 1.8 at
commit ec2ad4e (run r36) is the last release; the layouts of the current
commit differ from its layouts, and no release run has been made of them.
The RTL
is frozen at commit dddffe6, and `eco/` holds the patches that make applies to
a copy of it. The low-power revision keeps release 1.0's outline and pins, and
the derivatives theirs (integration notes, Section 21).

Table 2 gives the targets against the results of run r39, whose record holds
its sign-off lines, coverage and mutants. Its layouts equal run r38's byte
for byte, and so do its figures. Clock figures, link slack, utilization and the MAC rate
come from the project's own reports and the bench's workload run, the MAC
count from run r01, the rest from sign-off. Every configuration keeps release
1.0's limits but the grade's core_clk period, the outline of the compact
derivative and ECO 2, the low-power revision's added power goals, and the
deep-memory derivative's outline and die-area goal.

| Target | Specification | Release 1.0 | 135 MHz grade | ECO 1 | Compact derivative | ECO 2 | Low-power revision | Deep-memory derivative | ECO 3 | Revision B |
|---|---|---|---|---|---|---|---|---|---|---|
| Run, commit |  | [r39](runs/r39_signoff.rst), d1b2d3c | [r39](runs/r39_signoff.rst), d1b2d3c | [r39](runs/r39_signoff.rst), d1b2d3c | [r39](runs/r39_signoff.rst), d1b2d3c | [r39](runs/r39_signoff.rst), d1b2d3c | [r39](runs/r39_signoff.rst), d1b2d3c | [r39](runs/r39_signoff.rst), d1b2d3c | [r39](runs/r39_signoff.rst), d1b2d3c | [r39](runs/r39_signoff.rst), d1b2d3c |
| Signed off (SIGNOFF PASS and every own check) | every check passes | yes | yes | yes | yes | yes | yes | yes | yes | yes |
| Bench coverage (lines, branches), mutants caught (all, control) | lines and branches at least 90 %, mutants at least 85 %, control mutants at least 70 % | 100 %, 99.45 %; 30 of 30, 19 of 20 | 100 %, 99.45 %; 30 of 30, 19 of 20 | 100 %, 99.45 %; 30 of 30, 19 of 20 | 100 %, 99.45 %; 30 of 30, 19 of 20 | 100 %, 99.45 %; 30 of 30, 19 of 20 | 100 %, 99.45 %; 30 of 30, 19 of 20 | 100 %, 99.45 %; 30 of 30, 19 of 20 | 100 %, 99.46 %; 30 of 30, 19 of 20 | 100 %, 99.46 %; 30 of 30, 19 of 20 |
| core_clk setup slack, slow, 5 % OCV | period 8.333 ns (grade 7.407 ns) | +0.108 ns | +0.261 ns | +0.109 ns | +0.518 ns | +0.287 ns | +0.288 ns | +0.176 ns | +0.193 ns | +0.223 ns |
| Hold slack, fast | met | +0.128 ns | +0.135 ns | +0.128 ns | +0.096 ns | +0.103 ns | +0.115 ns | +0.133 ns | +0.124 ns | +0.107 ns |
| Both modes (func, shift) at both corners, shift setup slack | met | +14.89 ns | +16.91 ns | +14.89 ns | +15.99 ns | +15.60 ns | +15.58 ns | +15.17 ns | +15.72 ns | +15.76 ns |
| Clock insertion delay, slow and fast | at most 2.7 ns at every flop and SRAM clock pin | 1.698 to 2.056 ns, 0.726 to 0.860 ns | 1.039 to 1.487 ns, 0.444 to 0.662 ns | 1.698 to 2.057 ns, 0.726 to 0.861 ns | 1.276 to 1.692 ns, 0.526 to 0.819 ns | 1.442 to 1.704 ns, 0.624 to 0.746 ns | 1.618 to 2.009 ns, 0.690 to 0.865 ns | 1.773 to 2.350 ns, 0.795 to 1.075 ns | 1.717 to 2.220 ns, 0.770 to 0.987 ns | 1.844 to 2.276 ns, 0.803 to 1.037 ns |
| Clock skew, slow and fast | within 0.6 ns | 0.359 ns, 0.134 ns | 0.448 ns, 0.218 ns (program SRAM and banks 0.29 to 0.33 ns ahead of their registers) | 0.359 ns, 0.134 ns | 0.416 ns, 0.292 ns | 0.262 ns, 0.122 ns | 0.391 ns, 0.175 ns | 0.577 ns, 0.279 ns (program SRAM and banks 0.32 to 0.43 ns ahead of their registers) | 0.503 ns, 0.217 ns (program SRAM and banks 0.34 to 0.40 ns ahead of their registers) | 0.431 ns, 0.234 ns (program SRAM and banks 0.33 to 0.39 ns ahead of their registers) |
| Link forwarding slack, slow, minimum of 152 links | non-negative | +0.250 ns | +0.409 ns | +0.232 ns | +0.602 ns | +0.595 ns | +0.286 ns | +0.517 ns | +0.209 ns | +0.316 ns |
| Static IR drop | 3 % per rail | 0.04 % (0.45 mV) | 0.04 % (0.46 mV) | 0.04 % (0.46 mV) | 0.05 % (0.62 mV) | 0.04 % (0.49 mV) | 0.02 % (0.28 mV) | 0.04 % (0.50 mV) | 0.04 % (0.52 mV) | 0.04 % (0.50 mV) |
| Die area | frozen die 1631.04 x 1164.24 um, compact at most 1,460,000 um2, deep at most 2,390,000 um2 | 1,898,922 um2 | 1,898,922 um2 | 1,898,922 um2 | 1,455,457 um2 (1426.08 x 1020.60 um) | 1,455,457 um2, the derivative's outline | 1,898,922 um2 | 2,363,670 um2 (1817.76 x 1300.32 um) | 2,363,670 um2, the derivative's outline | 2,363,670 um2, the derivative's outline |
| Cells placed, synthesized | about 29,000, at most 58,000 | 31,303, 26,800 | 32,155, 26,522 | 31,333, 26,829 in its netlist | 32,475 with 600 spares, 27,210 | 32,998 with 600 spares, 26,906 | 31,517, 26,622 | 33,700 with 620 spares, 26,547 | 33,477 with 620 spares, 26,952 | 33,964 with 620 spares, 26,952 |
| ECO cells | ECO 1 none moved and at most 50 added (twice the synthesized difference of 25) |  |  | 30 added, none moved, removed or resized |  | laid out anew |  |  | laid out anew |  |
| MAC count | 4 (3 to 5) | 4 | 4 | 4 | 4 | 4 | 4 | 4 | 4 | 4 |
| Starting utilization (final) | 53 %, compact at least 70 % | 53.21 % (55.6 %) | 53.04 % (55.9 %) | (55.6 %) | 70.42 % (74.7 %) | 70.35 % (74.9 %) | 53.16 % (55.7 %) | 52.98 % (56.1 %) | 53.17 % (56.2 %) | 53.17 % (56.3 %) |
| Sustained MAC rate | 3.6 a cycle (0.9 N) | 4.00 a cycle | 4.00 a cycle | 4.00 a cycle | 4.00 a cycle | 4.00 a cycle | 4.00 a cycle | 4.00 a cycle | 4.00 a cycle | 4.00 a cycle |
| Workload power, typical corner | reported, low-power at most 11.9 mW and 221.6 nJ over a run of 18,400 to 18,800 ns | 13.55 mW | 14.36 mW | 13.58 mW | 14.04 mW | 13.87 mW | 10.95 mW, 203.7 nJ over 18,613.7 ns | 12.40 mW | 12.54 mW | 12.64 mW |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | clean | clean | clean | clean | clean |

The limiting paths are in the specification's timing budget (Section 11), every
link's slack and clock figure in the generated documents "Ranohira-DSP link
slack" and "Ranohira-DSP clock figures", and each configuration's changes in
the views in the integration notes (Sections 13 to 21).

A release is known by its commit alone, and Table 3 gives each with the run
that released it. The hand-off views are built with `make signoff` and
`make views` and are not committed. Every release keeps the layouts of the one
before byte for byte, except that release 1.4 lays out the compact derivative
again.

| Release | Commit | Adds | Release run |
|---|---|---|---|
| 1.0 | c517ed0 | the block at 120 MHz | [r09](runs/r09_release.rst) |
| 1.1 | 9e9f54d | the 135 MHz grade | [r14](runs/r14_release_1_1.rst) |
| 1.2 | 2d5f944 | functional ECO 1 | [r17](runs/r17_release_1_2.rst) |
| 1.3 | 35d826b | the compact derivative, ECO 1's ring reset test, the model's start cycle and the sample FIFO word proof | [r20](runs/r20_release_1_3.rst) |
| 1.4 | 25bac0c | the spare pool and stream FIFO pin regions in the compact derivative (release 1.3's outline, pins and abstract), and metal-only ECO 2 | [r23](runs/r23_release_1_4.rst) |
| 1.5 | 8c2becd | the low-power revision, and CI in three chains side by side | [r26](runs/r26_release_1_5.rst) |
| 1.6 | 51e1ab3 | the deep-memory derivative with its guarded spare pool, CI in five chains, and a short README | [r29](runs/r29_release_1_6.rst) |
| 1.7 | 2d58ef7 | metal-only ECO 3 (the saturation halt) on the derivative's spare pool, the spare listing of flip-flops and diodes, and spare flip-flops kept in the equivalence proof | [r32](runs/r32_release_1_7.rst) |
| 1.8 | ec2ad4e | revision B of the deep-memory derivative (ECO 3's function laid out anew, chains ending on reset flops, clock tree on a scaled estimate, spare pool in reach of every SRAM output), the four-state reset check on every final layout netlist and the two listed misses of the derivative and ECO 3 | [r36](runs/r36_release_1_8.rst) |

The run records, pictures and figures that describe a release were committed
after its commit, as were ECO 1's picture script, a change after 25bac0c that
lets ECO 2's mapping and layout stage share one search (with the same DEF and
netlist) and a rewording of the specification's Section 15.2 after 8c2becd. After
51e1ab3 came the deep-memory derivative's documents, pictures and records and
a liberty-compare option for a reference of another name, and after 2d58ef7
ECO 3's release record and README status. After ec2ad4e came revision B's
records, specification results, picture and integration notes, a CI
change that prints each chain's run time, and release 1.8's record. After
those came the core reset of the ring node's command sender, the
specification's port timing and command bounds, the layouts of runs r37
and r38, and the locked bench's mended core_reset test with the sign-off of
run r39, none of them released. The [run table](runs/runs.rst) lists every
run from r01 to r39.

## Using it

The project needs the machine's sign-off command `signoff`, the open tools
(OpenROAD, Yosys, Verilator, KLayout) and the team's synthesis, layout,
simulation and equivalence tools. The files that name those tools are in
`tools/`, whose [README](tools/README.rst) gives their versions and the tool
behind each step. Table 4 lists the main targets, each of which takes at most
one variable of Table 1.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI, in six chains that share no build folder (release 1.0 with the window bench, then ECO 1; the compact derivative and ECO 2, then the grade; the low-power revision; the deep-memory derivative's bench with mutants and proofs; its flow with the CW bit 54 check and ECO 3's bench; and the flows of revision B and ECO 3), with their benches, capture checks and proofs, and each flow through placement, the floorplan check, equivalence and the early sign-off check |
| `make synth` ... `make eco` | one flow stage each (synth, floorplan, place, cts, route, final, eco), redone only when its inputs' content changes |
| `make signoff` | `make signoff-run` (the whole sign-off run on the final layout) and then `make own-checks`, and for release 1.0, the compact derivative and the deep-memory derivative then ECO 1, ECO 2 or ECO 3. `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, and `--release` applies the release bars |
| `make own-checks` | floorplan check, utilization, clock report, link slack, worst paths, scan flush, four-state reset check (RTL, synthesized and final layout netlists), status capture check and the bench of ring commands around a core reset (`core-reset-window`), for ECO 3 the spare listing, the proof of its final netlist and its seeded faults, and for revision B the spare listing and the proof of its final netlist |
| `make bench`, `make capture-check`, `make equiv` | sign-off's bench with coverage and mutants (`BENCH_CHECKS`), the status capture check, and the proof of the netlist against its RTL |
| `make eco-src`, `eco-netlist`, `eco-cases` | a configuration's patched copy of `rtl/`, `model/` and `tb/` in its `src/`, ECO 1's netlist, and an ECO's or derivative's case folders from `tests/cases/generate_<set>.py` |
| `make views`, `views-check`, `lef-compare`, `liberty-compare`, `antenna-compare`, `clock-compare` | the hand-off views (GDS, netlists, LEF, Liberty and SPEF at slow and fast, SDC of each mode), read back, and compared with another build's as tables in the build's `reports/` |
| `make doc-tables RUN=... COMMIT=...`, `unit-map`, `layout-picture`, `ECO=eco1 eco-map` | the pin, link slack and clock documents, and the pictures |
| `make ECO=eco1 fifo-word-proof`, `DERIVATIVE=low_power held-word-proof`, `frozen-equiv` | the proofs of the word registers that hold between offered words (also `DERIVATIVE=deep`), and of the low-power netlist against the frozen RTL |
| `make DERIVATIVE=deep seeded-faults`, `spare-reach`, `ECO=eco3 cw-bit-check` | the bench on two seeded faults of the deep RTL (four with `ECO=eco3`), each of which must fail it, the count of free spares under wiring that a metal-only change may not route again, with the spare flip-flops and diodes listed as usable or not, and the check that every released case writes table A with CW bit 54 clear |
| `make power-tables POWER_RUN=...`, `make route-overflow` | the workload power of a sign-off power run by group, unit and phase, and each global route's overflow |

`ECO=eco1` brings release 1.0's layout in `build/`, and `build/` may be a
link to a folder outside the checkout. A layout repeats byte for byte only at
the thread count that built it, which for every recorded run is the default
`THREADS=8`. The released cases regenerate byte for byte with
`python3 tests/cases/generate.py`.

## Open items

`signoff/pending` is empty, and nothing below keeps a configuration from
sign-off. The items are limits of what was checked, beside those of the
integration notes (Section 12, Not checked or estimated), such as layer
density and the views' extraction.

Verification:
- The window bench runs in the simulator, where core_rst_n reaches the new synchronizer at once, so a CONTROL write in ring_clk cycle 3 after the release was always acted on there. In silicon it may not be, and the documents give the ring master cycle 4 (interface specification, Section 6).
- A HALT written during a core reset cannot be told from a dropped one at the ports, since it would halt a halted core, and a core_clk that starts after core_rst_n rises is not simulated (review items C4 and C10).
- A dropped CONTROL write is served with done set, as a command during a core reset always was, so a ring master that must know reads STATUS (review item C3).
- ECO 3's tests share the derivative's bench runs under the twelve-run limit, and the deep-memory derivative's four new tests share bench runs with ECO 2's.
- One control mutant, the status receiver's acknowledge stuck at 0, survives sign-off's bench in all nine configurations (19 of 20 control mutants caught, run r39), since it changes nothing at the ports. `make capture-check` catches it (review item E4; run r39 shows it on release 1.0's and revision B's sources).
- The scan-mode arm of the reset synchronizer is the one branch that no bench run takes (run r39).
- Sign-off's rtl check rests the multiplier partial products on random cycles, and the netlists are proved in full.
- ECO 1's netlist for sign-off is release 1.0's with the ECO's edits, since a fresh synthesis left three registers undecided (run r15).
- ECO 1's committed cases were checked by hand against `make ECO=eco1 eco-cases`, and CI does not regenerate them.
- Release 1.0's locked bench masks four ring cycles after a ring reset, and ECO 1's bench judges every cycle (interface specification, Section 6).
- SRAM contents after a core reset are undefined (review case S6). The host reloads them, and the hazard is not simulated.
- The low-power proofs hold scan_en low. A bad pipeline gate's proof ends undecided, so its target requires the PC among the differing points (run r24).

Layout and timing:
- Every layout was built again in run r38 and none is release 1.8's. Release 1.0's has +0.108 ns of setup slack at slow, against +0.649 ns in release 1.8, on a path from a load/store register to the run control (specification, Table 13).
- ECO 2 and ECO 3 are laid out anew, since their metal-only mappings found no usable spares on the derivatives' new layouts (runs r37, r38). Their mapping scripts stay in `eco/` outside the build and CI, and run at commit ec2ad4e.
- The deep-memory derivative's skew is 0.577 ns against the 0.6 ns limit at slow, with its program SRAM and banks 0.32 to 0.43 ns ahead of their registers, so a chip balances against its own figures (integration notes, Section 17).
- The compact and deep-memory derivatives keep their spare pools, placed anew, whose reach was not checked in run r38. ECO 3's listing gives 403 gates, 16 of 62 flip-flops and 31 diodes usable, and revision B's 403 gates, 62 flip-flops and 31 diodes with every SRAM output in reach (run r38).
- The units are placed as built, not as planned (specification, Section 9, run r01).
- The grade clocks the program SRAM and banks 0.29 to 0.33 ns early (skew 0.448 ns), so a chip must balance against the grade's insertion figures, not release 1.0's.
- The equivalence step leaves free spares out and holds low the scan data pins that a spare flip-flop drives, and the views check passes over their open outputs. A spare flip-flop whose data input is not tied stays in, with the name of the RTL register it holds.

Power and views:
- The views of run r38's layouts were built and read back for all nine configurations, and configurations that share an abstract have LEFs equal in size and every pin shape. They were not compared with release 1.8's views, which were not rebuilt: the outlines are kept and the pin documents equal release 1.8's line for line, but port arcs and clock insertion differ, so a chip times each configuration again (integration notes, Section 21).
- Power is at the typical corner, and the SRAMs' share rests on the kit's Liberty models.
- The low-power revision saves little in the kernel (51.5 mW against 52.4 mW), and its phase, kernel and slow-corner figures are estimates (run r25).
- The deep-memory derivative's case generator repeats a few of release 1.0's case builders at other depths, and its spare reach check repeats a few lines of ECO 2's wiring scan; both are left as they are.
- ECO 3's mapping, layout and netlist scripts repeat ECO 2's procedures for wire layers, pin coverage, the route grid round the macros and the DEF route loader, and its case generator some of ECO 2's builders.
- Revision B's SRAM reach listing repeats a few lines of ECO 2's and ECO 3's route grid round the macros, its flip-flop guard repeats the gate guard's pin opening, and the floorplan check's reset trace has the shape of its clock trace.
- The window bench's command codes and port declarations have the shape of the locked bench's and the four-state reset check's, and are left so that each bench stands alone.
- The views of release 1.0, the grade, ECO 1 and the low-power revision share their names, and only the build folder tells them apart (integration notes, Sections 9 and 16).
