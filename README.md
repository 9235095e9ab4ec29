# Saola-OOT

Saola-OOT is the out-of-time muon segment trigger of a barrel RPC sector trigger ASIC, implemented on IHP SG13G2 at
120.24 MHz. It takes one 32-bit word per crossing from each of 16 station links, stores the hits in ring memories, reads them
back under three velocity hypotheses, fits time against radius, votes, cancels ghosts, assigns every candidate to its
crossing and sends a 66-bit frame at a fixed latency. It is built as four hardened subsector partitions (`oot_subsector`,
four 512 x 32 two-port SRAMs each) under a top (`oot_trigger`, one 256 x 48 single-port SRAM).

![Routed top level: four partitions on the west, the PLL keep-out in the south-east](runs/oot_trigger_final.png)

**Status: both levels pass sign-off on one clean build, with the fitted RC in every stage.** Run 67 is `make -k -j4
signoff` in a fresh clone of commit 8959901 (`runs/README.rst`, `runs/antenna_clock_pins.rst`,
`runs/release_signoff.rst`). It rebuilt both levels from synthesis to GDS with the generic stage scripts, and
`signoff run --release` then gave SIGNOFF PASS at both levels on that build (commit d9596bd, which adds its hand-off
views and changes no stage input): the partition with 31 checks (setup +0.081 ns, hold +0.054 ns, 54.9 mW) and the top
with 32 (setup +0.732 ns, hold +0.035 ns, 246.9 mW with its partitions), DRC and LVS clean. The same build passed the
four-state power-up check, the scan simulation through both final netlists, the cell-list check at every stage, flat
timing against the top's registers in every mode and corner, the hand-off constraints check, the whole-GDS antenna
check of the partition, and the endpoint rule and the setup WNS target of the RC correlation at both levels. Its
LEF, Liberty and hand-off constraints are committed in `views/` and held to the built ones by sign-off. `make signoff`
still ends in failure, because these own checks miss (`signoff/pending`):

- Antennas of the whole GDS at the top (`tests/antenna/run.sh`): 3 gates (6 gate shapes) stand at ratios up to 239.1
  against 200, at Metal3, where legalization left a port diode 30 to 55 um from its gate or pin along the partitions'
  crowded east edge. Run 66 had 12 shapes at the top up to 234.7 and 2 in the partition at 200.7; diodes at the output
  pins, diodes kept beside the nearest gate after every repair, and a repair margin that acts on the kit's cumulative
  ratios cleared the partition and the rest. Run 69 locked each diode on the free site nearest its target, and the
  check passed at both levels (0 markers), but that build did not sign off (below).
- Flat timing against the mean of all registers, the partitions' included, misses hold at slow by 0.019 ns at the
  scan data input of a top register fed by `scan_in[36]`. Balancing the partitions' clock pins at the top took the
  fast-corner miss of run 66 (-0.056 ns on link inputs of `u_subsector_0`) to +0.011 ns. Sign-off and the hand-off
  constraints count the port budgets from the top's registers, and against them flat timing passes. A delay cell on
  that pin passed flat timing everywhere in an incremental build (run 68) that did not reach sign-off.
- Capacitance estimates within 10% of extraction on 52.2% (partition) and 49.5% (top) of the nets over 100 um, against
  90%. A density-aware fit reached 68.3% (`runs/rc_density_fit.rst`).

**Run 69, the next build, did not sign off** (`runs/port_diodes_locked.rst`). It is `make -k -j4 signoff` in a fresh
clone of commit c3e3b8c, with the port diodes locked, the delay cell at chain 36's first register and the top
synthesized with the partition as a black box. The whole-GDS antenna check passed at both levels, and flat hold
against all registers read +0.007 ns at slow, but:

- the top has 5 open outputs, `axi_rdata[23]` to `axi_rdata[27]`, whose locked diodes stand in the top rows right
  under their pins on the north edge (sign-off's routing and LVS checks fail; flat timing fails on the same nets and
  read -0.034 ns of hold at fast against all registers). Their wires reach the pins after the route stage and end
  3.8 um short of them after the ECO's reroute; why is not yet read.
- the partition failed sign-off's clock slew at typical on one register (168.07 ps against 150) of a hit-memory
  write clock leaf that spans about 800 um. The ECO stage now splits such leaves (commit 67c6d91); on run 69's routed
  partition that took the pin from 0.284 to 0.178 ns at slow and sign-off's clocks check passed (run 70, a probe).
- the top's detailed route stalled for 58 minutes on one worker, and the top's setup WNS estimate at global route
  stood 200 ps from extraction (121 ps on run 67).

The hand-off views in `views/` remain those of run 67.

**RTL freeze.** The RTL is frozen as of commit aa3f604, the last commit that changed `rtl/`; no report since has called
for an RTL change. The outline it gives, a goal from here on, is in `doc/specification.rst` (Physical design, Outline):
die 2,790 x 3,906 um (10.90 mm2), partition 1,746.60 x 941.22 um.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| throughput | one crossing per 3 core cycles | 3.000 cycles per crossing | bench `+test=workload`, commit 0025815 |
| hit-memory read to buffer write | at most 16 core cycles | 16 (merge write), 12 (new slot) | `tests/xcheck/run.sh`, commit 94cddef |
| size, partition | about 17,000 cells | 24,851 logic cells (`FIT_CANDIDATES` 1) | `runs/fit_candidates.rst` |
| size, top | about 13,000 cells | 14,145 logic cells | `runs/fit_candidates.rst` |
| partition starting utilization | 52% | 52.0% (the tools' figure 71.4% after routing) | floorplan and sign-off, runs 25 and 29 |
| channels between partitions | at most 25 um | 25 um | top floorplan, commit 3c5c6fb |
| gap to the PLL keep-out | at least 80 um | 83.4 um | top floorplan, commit 3c5c6fb |
| outline | 1.4 W tall, keep-out W/3 | 2,790 x 3,906 um, keep-out 930 um; partition 1,746.60 x 941.22 um | top floorplan, commit c4cc7b5 |
| setup at slow, 1.08 V, 125 C | WNS >= 0 | partition +0.081 ns, top +0.732 ns (sign-off); flat +0.081 ns | run 67 |
| hold at slow and fast | WNS >= 0 | partition +0.054 ns, top +0.035 ns (sign-off); flat +0.047 ns against the top's registers, -0.019 ns against all registers | run 67 (`runs/antenna_clock_pins.rst`) |
| clock slew | at most 150 ps | partition 90.2 ps; top passes sign-off's clocks check | runs 44 and 43 |
| static IR drop | 1.5% a level | partition 0.033%; top passes sign-off's ir check (partitions at their own run's power, an estimate) | runs 44 and 43 |
| DRC and LVS | clean, no waiver | clean at both levels | run 67 |
| estimates within 10% of extracted capacitance | 90% of nets over 100 um | partition 52.2%, top 49.5% (each with its own fitted RC); 68.3% of held-out partition nets with a density-aware fit | run 67, `runs/rc_density_fit.rst` |
| estimates within 150 ps of extracted setup WNS | 150 ps | partition 15 ps, top 121 ps (fitted RC); no endpoint that met the clock tree's or global route's margin fails after extraction | run 67 (`correlate.tcl`) |
| antennas, whole GDS with the partitions | ratio at most 200 (kit's rule, diode counted per layer) | partition passes; top 6 gate shapes (3 gates), up to 239.1 (12 up to 234.7 on run 66); both levels pass on run 69, which did not sign off | run 67, run 69 |
| sign-off | SIGNOFF PASS at both levels | partition and top SIGNOFF PASS with `--release` | run 67, commit 8959901 (views at d9596bd); earlier runs 65 and 66 |

Figures before routing use placement or global-route parasitics and the kit's SRAM views.

## Exit criteria

| criterion | state |
|---|---|
| one clean build passes sign-off at both levels | met by run 67 (commit 8959901), SIGNOFF PASS at both levels with `--release` (runs 65 and 66 before it); the flow as it stands now has not yet passed: run 69 (commit c3e3b8c) failed on 5 open top outputs and one partition clock pin |
| item 7, cell lists and hold fixing | met: the cell-list check passed on every stage of run 67 at both levels |
| item 8, per-layer RC fitted to this block's extraction | met: each level estimates with its own fit |
| item 8, estimates within 10% of extracted capacitance on 90% of nets | not met: 52.2% and 49.5% on run 67 (listed in `signoff/pending`) |
| item 8, estimates within 150 ps of extracted setup WNS | met: 15 and 121 ps on run 67 |
| item 8, fixed stage margins with their correlation data | met: 0.3, 0.2 and 0.2 ns, `doc/next_block.rst` |
| item 8, no endpoint that met its margin fails sign-off | met: no escape at either level on run 67 |
| hand-over of layouts, abstract, timing model, set-up and stage scripts | met: views built and committed; the stage scripts name nothing of this block (`make check-generic` passes, `runs/generic_scripts.rst`) |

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
| `make -k -j4 signoff` | everything to GDS, then `signoff run` at both levels and the own checks (four-state power-up, scan through both final netlists, flat timing, antennas of the whole GDS, RC correlation and the endpoint rule), side by side; `-k` runs every check even after one fails |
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
