# Saola-OOT

Saola-OOT is the out-of-time muon segment trigger of a barrel RPC sector trigger ASIC, implemented on IHP SG13G2 at
120.24 MHz. It takes one 32-bit word per crossing from each of 16 station links, stores the hits in ring memories, reads them
back under three velocity hypotheses, fits time against radius, votes, cancels ghosts, assigns every candidate to its
crossing and sends a 66-bit frame at a fixed latency. It is built as four hardened subsector partitions (`oot_subsector`,
four 512 x 32 two-port SRAMs each) under a top (`oot_trigger`, one 256 x 48 single-port SRAM).

![Routed top level of run 83: four partitions on the west, the PLL keep-out in the south-east](runs/run83_oot_trigger_final.png)

**Status: both levels pass sign-off on run 83, one clean `make -k -j4 signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=6`
of commit ab6b7ee.** The layout carries the RTL that mends four faults of the block signed off on run 71, each with a
testbench case that fails on the RTL of commit 56c5164 (`runs/fault_fixes_layout.rst`):

- a `bc0` whose registered cycle is a phase 0 no longer holds the frame in flight for four cycles and drops the next;
- the frame's station fault bit is kept with each crossing-buffer slot, from the enables and mask of the two core
  crossings that processed it, so a ready frame without it holds every track that the links delivered;
- the ring monitor judges each link word's position in core cycles, so a drift of less than one crossing or one
  missed link edge is no fault, and a count that stays still for eight core cycles finds a stopped link;
- a control reset during a status clear no longer leaves part of the clear done, since the clear's control-domain
  registers are cleared synchronously.

Its stage scripts also mend two own checks that run 80, the layout signed off before on the same RTL, missed
(`runs/antenna_latency_layout.rst`):

- the partition's LEF states the gate behind a pin only where the pin's net stays at or below the pin's layer inside
  the partition, so the top's antenna repair judges its own gates on the other pins by their own area, and the
  whole-GDS antenna check passes at both levels;
- the top's clock tree stage puts its registers within 50 ps of the partitions' register latency at slow, so flat
  timing against the mean of all registers meets hold (+0.055 ns at slow, +0.023 ns at fast; run 80 missed by 0.424
  ns at slow).

Run 83 is that make in a fresh clone, started at 06:24 UTC. Its hand-off views, committed in ab6b7ee, were written by
run 82, a clean make of commit b5c3263 whose partition sign-off failed only `rebuilt` against run 80's views, and run
83 built them equal (`runs/antenna_latency_layout.rst`):

- partition: SIGNOFF PASS with `--record`, 30 checks: setup +0.196 ns, hold +0.045 ns, clock slew 70.4 ps at typical,
  55.04 mW, die 1,746.60 x 941.22 um, DRC and LVS clean, every bench run passing on both netlists; then SIGNOFF PASS
  with `--release` on the same build at commit ab6b7ee, 31 checks;
- top: SIGNOFF PASS with `--record`, 31 checks: setup +0.636 ns, hold +0.056 ns, 248.97 mW with its partitions, die
  2,790 x 3,906 um, DRC and LVS clean; then SIGNOFF PASS with `--release` on
  the same build at commit e0e54ef, which records its figures (32 checks).

The same make passed its own checks: scan through both final netlists, the four-state power-up check, both levels'
floorplan checks (with their bad cases failing as they must), the cell lists at every stage, the whole-GDS antenna
check at both levels (0 markers), flat timing against the top's and against all registers in every mode and corner,
and the setup WNS gap and endpoint rule of the RC correlation (109 and 61 ps, no escape). CI (`bash .ci/run`, empty `HOME`) passed on commit ab6b7ee, 11 steps. `make signoff`
still ends in failure on one own check (`signoff/pending`): capacitance estimates within 10% of extraction on 50.9%
(partition) and 49.4% (top) of the nets over 100 um, against 90%.

The ring monitor's stop finding leaves one known gap: the last two words that a link takes before its clock stops
reach the ring only when the clock runs again, so the core can read those two slots, holding the previous lap's
words, before the monitor finds the stop (*Saola-OOT specification*, Start and stop).

**RTL.** The RTL changed last at commit 8b079f1. The outline stays the goal of *Saola-OOT specification* (Physical
design, Outline): die 2,790 x 3,906 um (10.90 mm2), partition 1,746.60 x 941.22 um.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| throughput | one crossing per 3 core cycles | 3.000 cycles per crossing | bench `+test=workload`, commit 0025815 |
| hit-memory read to buffer write | at most 16 core cycles | 16 (merge write), 12 (new slot) | `tests/xcheck/run.sh`, commit 94cddef |
| size, partition | about 17,000 cells | 24,851 logic cells (`FIT_CANDIDATES` 1) | `runs/fit_candidates.rst` |
| size, top | about 13,000 cells | 14,145 logic cells | `runs/fit_candidates.rst` |
| partition starting utilization | 52% | 51.5% at the frozen outline (502,569 um2 of cells at the start); 52.0% on the frozen RTL | floorplan log, run 79; runs 25 and 29 |
| channels between partitions | at most 25 um | 25 um | top floorplan, commit 3c5c6fb |
| gap to the PLL keep-out | at least 80 um | 83.4 um | top floorplan, commit 3c5c6fb |
| outline | 1.4 W tall, keep-out W/3 | 2,790 x 3,906 um, keep-out 930 um; partition 1,746.60 x 941.22 um | top floorplan, commit c4cc7b5 |
| setup at slow, 1.08 V, 125 C | WNS >= 0 | partition +0.196 ns, top +0.636 ns (sign-off); flat +0.196 ns | run 83 |
| hold at slow and fast | WNS >= 0 | partition +0.045 ns, top +0.056 ns (sign-off); flat +0.045 ns against the top's registers, +0.023 ns against all registers | run 83 (`runs/antenna_latency_layout.rst`) |
| clock slew | at most 150 ps | partition 70.4 ps at typical; top passes sign-off's clocks check | run 83 |
| static IR drop | 1.5% a level | partition 0.049%; top passes sign-off's ir check (partitions at their own run's power, an estimate) | run 83 |
| DRC and LVS | clean, no waiver | clean at both levels | run 83 |
| estimates within 10% of extracted capacitance | 90% of nets over 100 um | partition 50.9%, top 49.4% (each with its own fitted RC); 68.3% of held-out partition nets with a density-aware fit | run 83, `runs/rc_density_fit.rst` |
| estimates within 150 ps of extracted setup WNS | 150 ps | partition 109 ps, top 61 ps (fitted RC); no endpoint that met the clock tree's or global route's margin fails after extraction | run 83 (`correlate.tcl`) |
| antennas, whole GDS with the partitions | ratio at most 200 (kit's rule, diode counted per layer) | both levels pass, 0 markers (run 80: the top failed on 6 gate shapes of one buffer at 206.7) | run 83 |
| sign-off | SIGNOFF PASS at both levels | partition and top SIGNOFF PASS with `--record` in one make, then with `--release` on the same build | run 83, commit ab6b7ee; earlier runs 80 and 71 |

Figures before routing use placement or global-route parasitics and the kit's SRAM views.

## Exit criteria

| criterion | state |
|---|---|
| one clean build passes sign-off at both levels | met by run 83: one `make -k -j4 signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=6` in a fresh clone of commit ab6b7ee, SIGNOFF PASS at both levels, and with `--release` on the same build at commits ab6b7ee (partition) and e0e54ef (top). Runs 80 (commit 7dc10ad, joined to run 79's placement) and 71 (commit 3e8996b) passed with `--release` at both levels before |
| item 7, cell lists and hold fixing | met: the cell-list check passed on every stage of run 83 at both levels |
| item 8, per-layer RC fitted to this block's extraction | met: each level estimates with its own fit |
| item 8, estimates within 10% of extracted capacitance on 90% of nets | not met: 50.9% and 49.4% on run 83 (listed in `signoff/pending`) |
| item 8, estimates within 150 ps of extracted setup WNS | met: 109 and 61 ps on run 83 |
| item 8, fixed stage margins with their correlation data | met: 0.3, 0.2 and 0.2 ns, `doc/next_block.rst` |
| item 8, no endpoint that met its margin fails sign-off | met: no escape at either level on run 83 |
| hand-over of layouts, abstract, timing model, set-up and stage scripts | met: run 83's views and hand-off constraints built and committed; the stage scripts name nothing of this block (`make check-generic` passes on the stage scripts of commit ab6b7ee, `runs/generic_scripts.rst`) |

## Using the repository

You need the machine's tools on `PATH`: OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout,
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off and which the project needs but does not contain.

| command | what it does |
|---|---|
| `bash .ci/run` (runs `make ci`) | the test command: model tests, four-state power-up check, the antenna check's cases, cell-list cases, sign-off's function checks of both levels (bench, coverage, mutants), the partition through placement with its floorplan and scan checks, and sign-off's early checks (about 22 minutes) |
| `make place` | synthesis, floorplan, scan flops, power grid and placement of both levels, the partition first |
| `make final` | clock tree, routing, fill, GDS and the partition's views, then the top on them |
| `make handoff` | both levels to GDS, both levels' LEF and Liberty at each corner, the hand-off constraints, and the hand-off views in `build/handoff` (`doc/integration.rst`, `views/`) |
| `make -k -j4 signoff` | everything to GDS, then `signoff run` at both levels and the own checks (four-state power-up, scan through both final netlists, flat timing, antennas of the whole GDS, RC correlation and the endpoint rule, and both levels' floorplan checks on their placed databases with the bad cases that must fail them), side by side; `-k` runs every check even after one fails |
| `make check-generic` | the check that the stage scripts name nothing of this block, whose names live in its own settings (`doc/next_block.rst`) |
| `make check-antenna` | the antenna check of the top's GDS with the partitions in it (about 15 minutes) |
| `make help` | every target |

`build/` is the build folder. Make it a link to a folder outside the checkout if you want builds to survive a new checkout.

## Documents

- `doc/specification.rst`: the design, its schedule, latency bounds and start rules.
- `doc/interface.rst`: ports, registers and ordering rules.
- `doc/floorplan.rst`: floorplan, pins, read margin, power grid, clocking and stage margins.
- `doc/constraints.rst`: the constraints by mode, budgets and exceptions.
- `doc/integration.rst`: what the chip provides around the block, and the hand-off views.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/`: the run table and the records of runs that decided something.
