Sign-off from a clean checkout
==============================

Run 71
------

Run 71 is ``make -k -j4 signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=6`` in a fresh clone of commit 3e8996b, started at
04:34 UTC. Against run 69 it carries the port-net open check and reroute of ``route_in_detail`` (commit 6dae100) and
the top's north pins kept off the TopMetal1 strap pairs (commit 3e8996b) (``port_diodes_locked.rst``), besides the
ECO's clock leaf split and the locked port diodes of run 69. It wrote the partition's GDS at 06:27 and the top's at
07:42, and make ended at about 08:20.

The make's own partition sign-off failed only ``rebuilt``, because the clone's ``views/`` were run 67's, so the top's
sign-off did not start behind it. The sign-off runs below ran on the same build folder from a second clone, pulled to
the commits that add run 71's views (no stage input changed):

.. code-block:: text

   commit 9247a91 (partition views), --record, 06:38 to 07:15 UTC, beside the top's stages
   SIGNOFF PASS oot_subsector: 30 passed; not applicable: frozen, levels, faults, record
   commit 3242184 (its figures in runs/signoff.csv), --release, 07:15 to 07:29 UTC
   PASS  clocks       16 of 16 items passed, 358 s
   PASS  drc          3 of 3 items passed, 846 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS oot_subsector: 31 passed; not applicable: frozen, levels, faults
   commit 8d8e0e3 (the top's views too), --release, 08:24 to 08:35 UTC, at 14 cores
   SIGNOFF PASS oot_subsector: 31 passed; not applicable: frozen, levels, faults

The top's sign-off, ``signoff run --record`` at commit 8d8e0e3 with 14 cores, ran from 08:45 to 09:40 UTC:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 2 s
   PASS  slack        39 of 39 items passed, 172 s
   PASS  clocks       22 of 22 items passed, 342 s
   PASS  routing      6 of 6 items passed, 356 s
   PASS  lvs          11 of 11 items passed, 1267 s
   PASS  drc          3 of 3 items passed, 3127 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=3.4755e+05 wire_length_um=1.9169e+06 power_mw=246.02 setup_slack_ns=0.43591
            hold_slack_ns=0.05026 timed_endpoints=14027 exceptions=10 excepted_endpoints=4104
   SIGNOFF PASS oot_trigger: 31 passed; not applicable: frozen, faults, record

Its figures are in ``runs/signoff.csv``. At commit 3eb4a5a, which records them, ``signoff run --release`` on the same
build passed the top from 09:43 to 10:15 UTC, at 10 cores beside the CI run of the same commit:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS oot_trigger: 32 passed; not applicable: frozen, faults

CI (``bash .ci/run`` with an empty ``HOME``) passed on the same commit, 11 steps.

The partition's clock slew at typical read 102.9 ps (run 69: 168.07 ps), setup +0.150 ns, hold +0.043 ns, 54.9 mW.

========================================  ============
step                                      wall time
========================================  ============
partition placement                       1,343 s (beside CI for its first half)
partition clock tree                      150 s
partition routing with extracted repair   4,099 s (one repair round)
partition ECO (one clock leaf split)      877 s
partition finish and views                289 s
top placement and clock tree              975 s
top routing with extracted repair         2,403 s (one repair round; run 69: 7,679 s)
top ECO and finish                        877 s
whole-GDS antenna check                   974 s (partition) and 2,014 s (top)
========================================  ============

The own checks of the same make, on run 71's layouts:

.. code-block:: text

   check_cells: every cell of cts, grt, routed, eco and final in its role's list, both levels
   SCAN PASS (partition), SCAN PASS (top)
   ANTENNA PASS 0 markers (partition), ANTENNA PASS 0 markers (top)
   XCHECK PASS
   FLAT func slow top 0.150 0.000 0.100 0.000 2.574 0.284 PASS
   FLAT func fast top 3.784 0.000 0.041 0.000 3.784 0.109 PASS
   FLAT scan_shift slow top 25.909 0.000 0.100 0.000 25.909 0.284 PASS
   FLAT scan_shift fast top 28.074 0.000 0.041 0.000 28.074 0.109 PASS
   FLAT func slow all 0.150 0.000 0.068 0.000 2.608 0.174 PASS
   FLAT func fast all 3.642 0.000 -0.007 -0.007 3.642 0.045 FAIL
   FLAT scan_shift slow all 26.505 0.000 0.068 0.000 26.505 0.174 PASS
   FLAT scan_shift fast all 28.337 0.000 -0.007 -0.007 28.387 0.045 FAIL
   Correlation: missed, global route capacitance within 10% on 52.1% of the nets (partition)
   Setup WNS gap to extraction: 129 ps with the fitted RC; escapes 0 at every stage (partition)
   Correlation: missed, global route capacitance within 10% on 50.7% of the nets (top)
   Setup WNS gap to extraction: 22 ps with the fitted RC; escapes 0 at every stage (top)

Flat hold against the mean of all registers misses by 0.007 ns at fast at the scan data input of
``u_link_reset.u_release.first_stage`` (against the top's registers, which sign-off and the hand-off constraints
use, +0.041 ns). The capacitance target stays missed (``rc_correlation`` in ``signoff/pending``).

Runs 65 to 67
-------------

Run 67 is ``make -k -j4 signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=6`` in a fresh clone of commit 8959901, with the
generic stage scripts and the changes of ``antenna_clock_pins.rst``. It started at 16:53 UTC, wrote the partition's GDS
at 17:41 and the top's at 18:22, and ended at 18:38. The partition's sign-off failed only ``rebuilt``, because the
committed views were run 66's, and the top's sign-off did not start behind it. The flat check stopped on a variable
that the generic settings need, and was run again on the same build after commit 14f618f. On the same build, pulled to
commit d9596bd (its hand-off views under ``views/``, no stage input changed), ``signoff run --release`` passed both
levels:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS oot_subsector: 31 passed; not applicable: frozen, levels, faults

   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  drc          3 of 3 items passed, 914 s
   SIGNOFF PASS oot_trigger: 32 passed; not applicable: frozen, faults

========================================  ============
step                                      wall time
========================================  ============
partition placement                       564 s
partition clock tree                      72 s
partition routing with extracted repair   2,067 s
partition ECO, finish and views           about 3 min
top placement and clock tree              342 s
top routing with extracted repair         1,560 s
top ECO and finish                        448 s
whole-GDS antenna check                   554 s and 1,143 s
partition sign-off with ``--release``     about 7 min
top sign-off with ``--release``           about 15 min
========================================  ============

The partition's placement and routing ran beside another build of both levels on the same 15 cores, and its routing
took two rounds of extracted repair where run 66 took one. ``make handoff check-handoff-sdc SKIP_SYNTH=1`` in the same
clone rebuilt nothing and passed the hand-off constraints in both modes at every corner (806 ports, none more than
0.001 ns apart), and failed the bad case as it must.

Run 66 repeats the build below at commit e3df23f, which changes only the antenna values that the views stage writes.
It started at 12:12 UTC, wrote the partition's GDS at 12:36 and the top's at 13:09, and passed sign-off at both levels
(29 and 30 checks) by about 13:50. The partition's databases came out byte for byte as run 65's. The top's routing took
1,466 s against 989 s, since its antenna repair placed 141 more diodes and routed again. Its hand-off views, written by
``make handoff check-handoff-sdc SKIP_SYNTH=1`` in the same clone, are the committed ones. The sections below describe
run 65, which was the first to pass.

On run 66's build, pulled to commit 55c5d2e (its hand-off views under ``views/``, no stage input changed),
``signoff run --release`` passed the partition from 14:31 UTC:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS oot_subsector: 31 passed; not applicable: frozen, levels, faults

The top followed and passed by 15:02 UTC:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 1 s
   SIGNOFF PASS oot_trigger: 32 passed; not applicable: frozen, faults

Run 65 is ``make -k -j4 signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit d212e20 with an empty build folder
on this machine (15 cores, 48 GB), every stage at 8 threads. It builds the technology set-up, both levels from
synthesis to GDS and the partition's views, and then runs side by side ``signoff run`` at both levels, the four-state
power-up check, the scan simulation through both final netlists, the whole-GDS antenna check of both levels, flat timing
and the RC correlation of both levels. ``-k`` keeps the other parts going when one fails.

Wall times
----------

========================================  ============
step                                      wall time
========================================  ============
set-up and synthesis of both levels       1 min
partition placement                       339 s
partition clock tree                      55 s
partition routing with extracted repair   909 s
partition ECO, finish and views           2.5 min
top placement and clock tree              203 s
top routing with extracted repair         989 s
top ECO and finish                        158 s
partition sign-off                        about 16 min
top sign-off                              25 min
whole-GDS antenna check                   396 s and 802 s
========================================  ============

The partition's GDS was written at 11:13 and the top's at 11:37 UTC, 48 minutes after the start. The top's own sign-off
run was stopped by mistake while it ran its DRC, and ``signoff run signoff/oot_trigger.toml --record`` was started again
by hand in the same clone on the same build, without any stage running again.

Results
-------

.. code-block:: text

   SIGNOFF PASS oot_subsector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS oot_trigger: 30 passed; not applicable: frozen, rebuilt, faults, record
   SCAN PASS
   SCAN PASS
   XCHECK PASS
   FLAT func fast all 3.526 0.000 -0.056 -0.927 3.526 -0.056 FAIL
   ANTENNA FAIL 2 gate shapes over the limit
   ANTENNA FAIL 55 gate shapes over the limit
   Correlation: missed, global route capacitance within 10% on 51.3% of the nets
   Correlation: missed, global route capacitance within 10% on 50.4% of the nets

The misses are those listed in ``signoff/pending``. ``runs/signoff.csv`` is this run's record. ``make handoff
check-handoff-sdc SKIP_SYNTH=1`` in the same clone wrote the hand-off views, kept every stage, and passed the hand-off
constraints check in both modes at every corner, with the altered copy failing as it must. Note that ``make handoff``
without ``SKIP_SYNTH=1`` runs the synthesis again, which rewrites the same netlist but takes time.

Worst paths
-----------

The worst setup path of each level at slow, from sign-off's timing reports:

.. code-block:: text

   oot_subsector
   Startpoint: ready_previous[2]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_road_matcher.seed_time[284]$_DFF_PN0_
                                           0.1584   slack (MET)

   oot_trigger
   Startpoint: u_axi_regfile.mask[1]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_axi_regfile.delay[28]$_DFFE_PN0P_
                                           0.6624   slack (MET)

The partition's worst path ends in the road matcher's first stage. The top's is a settings path into
``u_axi_regfile.delay``, the class of path that missed by 0.484 ns on run 52 before the hold delay moved off its trunk.

Release run
-----------

Commit ce379da adds the hand-off views of run 65 under ``views/`` and the ``[[rebuilt]]`` entries, and changes no
stage input. In the same clone, pulled to ce379da, ``signoff run --release`` ran at both levels on run 65's build, from
12:39 to 13:05 UTC:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS oot_subsector: 31 passed; not applicable: frozen, levels, faults
   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS oot_trigger: 32 passed; not applicable: frozen, faults
           note: the kit's extra rules were not run: this is a release of over 10,000 cells

Sign-off's DRC checked no density at either level. The project's own misses, which ``signoff run`` does not judge,
are in ``signoff/pending`` and the README.
