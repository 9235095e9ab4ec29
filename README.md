# Saola-OOT

Saola-OOT is the out-of-time muon segment trigger of a barrel RPC sector trigger ASIC, implemented on IHP SG13G2 at
120.24 MHz. It takes one 32-bit word per crossing from each of 16 station links, stores the hits in ring memories, reads them
back under three velocity hypotheses, fits time against radius, votes, cancels ghosts, assigns every candidate to its
crossing and sends a 66-bit frame at a fixed latency. It is built as four hardened subsector partitions (`oot_subsector`,
four 512 x 32 two-port SRAMs each) under a top (`oot_trigger`, one 256 x 48 single-port SRAM).

![Routed top level of run 71: four partitions on the west, the PLL keep-out in the south-east](runs/run71_oot_trigger_final.png)

**Status: both levels pass sign-off on run 71, a clean build of commit 3e8996b with the locked port diodes, and the
whole-GDS antenna check passes on it at both levels.** Run 71 is `make -k -j4 signoff` in a fresh clone of commit
3e8996b (`runs/release_signoff.rst`, `runs/port_diodes_locked.rst`). It rebuilt both levels from synthesis to GDS. The
make's own partition sign-off failed only `rebuilt`, since that clone still held run 67's views, and so the top's did
not start behind it; `signoff run` then ran on the same build folder from a clone pulled to the commits that add run
71's views (no stage input changed):

- partition: SIGNOFF PASS with `--release` at commits 3242184 and 8d8e0e3, 31 checks (setup +0.150 ns, hold +0.043 ns,
  clock slew 102.9 ps at typical, 54.9 mW), DRC and LVS clean;
- top: SIGNOFF PASS with `--release` at commit 3eb4a5a, which records its figures, 32 checks (setup +0.436 ns, hold
  +0.050 ns, 246.0 mW with its partitions), DRC and LVS clean, no open net; before it, SIGNOFF PASS with `--record`
  at 8d8e0e3 (`runs/release_signoff.rst`).

The same build passed the whole-GDS antenna check at both levels (0 markers), the four-state power-up check, the scan
simulation through both final netlists, the cell-list check at every stage, flat timing against the top's registers in
every mode and corner (hold +0.100 ns at slow, +0.041 ns at fast), and the endpoint rule and the setup WNS target of
the RC correlation at both levels (gaps 129 and 22 ps). Its LEF, Liberty and hand-off constraints are committed in
`views/` and held to the built ones by sign-off. `make signoff` still ends in failure, because these own checks miss
(`signoff/pending`):

- Flat timing against the mean of all registers, the partitions' included, misses hold at fast by 0.007 ns at the scan
  data input of `u_link_reset.u_release.first_stage`. Against the top's registers, which sign-off and the hand-off
  constraints count from, flat timing passes.
- Capacitance estimates within 10% of extraction on 52.1% (partition) and 50.7% (top) of the nets over 100 um, against
  90%. A density-aware fit reached 68.3% (`runs/rc_density_fit.rst`).

Run 71 fixed what stopped run 69 (`runs/port_diodes_locked.rst`): five top outputs whose pins stood over a TopMetal1
strap's via stack were left open by the ECO's reroute. The top's north pins now keep off the strap pairs, and every
detailed route checks that each port net reaches its pin and routes it again if not. The ECO's clock leaf split took
the partition's worst clock pin from 168.07 to 102.9 ps at typical. The top's detailed route took 2,403 s (run 69:
7,679 s with a 58-minute stall).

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
| setup at slow, 1.08 V, 125 C | WNS >= 0 | partition +0.150 ns, top +0.436 ns (sign-off); flat +0.150 ns | run 71 |
| hold at slow and fast | WNS >= 0 | partition +0.043 ns, top +0.050 ns (sign-off); flat +0.041 ns against the top's registers, -0.007 ns against all registers | run 71 (`runs/release_signoff.rst`) |
| clock slew | at most 150 ps | partition 102.9 ps; top passes sign-off's clocks check | run 71 |
| static IR drop | 1.5% a level | partition 0.034%; top passes sign-off's ir check (partitions at their own run's power, an estimate) | run 71 |
| DRC and LVS | clean, no waiver | clean at both levels | run 71 |
| estimates within 10% of extracted capacitance | 90% of nets over 100 um | partition 52.1%, top 50.7% (each with its own fitted RC); 68.3% of held-out partition nets with a density-aware fit | run 71, `runs/rc_density_fit.rst` |
| estimates within 150 ps of extracted setup WNS | 150 ps | partition 129 ps, top 22 ps (fitted RC); no endpoint that met the clock tree's or global route's margin fails after extraction | run 71 (`correlate.tcl`) |
| antennas, whole GDS with the partitions | ratio at most 200 (kit's rule, diode counted per layer) | both levels pass, 0 markers (run 67's top: 6 gate shapes up to 239.1) | run 71 |
| sign-off | SIGNOFF PASS at both levels | partition and top SIGNOFF PASS with `--release` | run 71, commit 3e8996b (views at 8d8e0e3); earlier runs 65 to 67 |

Figures before routing use placement or global-route parasitics and the kit's SRAM views.

## Exit criteria

| criterion | state |
|---|---|
| one clean build passes sign-off at both levels | met by run 71 (commit 3e8996b, views at 8d8e0e3): SIGNOFF PASS with `--release` at both levels (top at 3eb4a5a); and by run 67 (commit 8959901) with `--release` at both levels |
| item 7, cell lists and hold fixing | met: the cell-list check passed on every stage of run 71 at both levels |
| item 8, per-layer RC fitted to this block's extraction | met: each level estimates with its own fit |
| item 8, estimates within 10% of extracted capacitance on 90% of nets | not met: 52.1% and 50.7% on run 71 (listed in `signoff/pending`) |
| item 8, estimates within 150 ps of extracted setup WNS | met: 129 and 22 ps on run 71 |
| item 8, fixed stage margins with their correlation data | met: 0.3, 0.2 and 0.2 ns, `doc/next_block.rst` |
| item 8, no endpoint that met its margin fails sign-off | met: no escape at either level on run 71 |
| hand-over of layouts, abstract, timing model, set-up and stage scripts | met: run 71's views built and committed; the stage scripts name nothing of this block (`make check-generic` passes, `runs/generic_scripts.rst`) |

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
