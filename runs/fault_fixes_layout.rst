Frame cadence, station fault, ring monitor and status clear: the new layout
===========================================================================

Four faults of the signed-off RTL were mended together, and both levels were laid out again from a clean checkout
(run 78). Each mend has a test in the top-level testbench that fails on the RTL of commit 56c5164 and passes on the new
RTL.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - fault
     - mend
     - test, and what the old RTL printed
   * - A ``bc0`` whose registered cycle is a phase 0 held the frame in flight for four cycles and dropped the next
       frame, because ``frame_builder`` sent only after a phase-1 cycle
     - ``frame_builder`` follows the phase-0 slot read to the cycle that returns its data. The same doubled phase 0
       merged and counted a crossing twice in ``crossing_assign``, which now merges once after each new slot
       (commit 5617423)
     - every case aligns this way; ``orbits`` also realigns so, with a ready frame in the cut crossing. Old RTL:
       ``no frame_start where the frame of crossing 3545 was due`` in all twelve runs
   * - Ready frames without the station fault bit lacked the hits of crossings processed while a station was not
       enabled, and the bit showed the enables of the crossing before the one that sent the frame
     - ``crossing_assign`` keeps a station fault flag beside each buffer slot, set from the enables and the mask of
       the two core crossings that process it, as the overflow flag is (commit 5617423)
     - ``link_reset``, ``mask`` and ``orbits``. Old RTL, ``link_reset``: ``frame 16000000008c006c0, expected
       16000000008c006c4``
   * - The ring monitor judged single samples of a distance that alternates within each crossing, so a legal drift of
       0.43 crossing, or one missed link edge, faulted every station
     - the monitor judges each word's position in core cycles against that of the first new word (four cycles early
       to six late), and a count of quiet cycles finds a stop (commits 1b06c39 and 6ed5a1b)
     - see below
   * - A control reset during a status clear could leave part of the clear done, because the clear's control-domain
       registers were reset asynchronously
     - the clear request and the write registers are cleared by the synchronized copy of the control reset that
       clears the settings, and the write registers load at the handshake (commit f6530ed)
     - ``ctrl_reset``, two resets 1.3 ns before the clearing edge. Old RTL: ``read of 058: data 00000008, expected
       00000000``

The ring monitor's two inputs of the fault report are in the bench: ``link_phase`` starts the link 6.4 ns after a
``clk_core`` edge and drifts it 40 ps later a link cycle for 460 crossings (0.74 crossing), and ``link_reset`` misses
one link edge at crossing 300 with traffic. On the old monitor (56c5164's, put back for the run only):

.. code-block:: text

   BENCH FAIL link_phase: frame 11150000000000004, expected 11150000000000000 under mask 3ffffffffffffffff (core edge 947)
   BENCH FAIL link_reset: frame 111a0000009289dd4, expected 111a0000009289dd0 under mask 3ffffffffffffffff (core edge 962)

Both pass on the new monitor. ``link_phase`` also adds a missed edge on top of the drift (a fault), and ends with an
early link that misses two edges, which only the quiet-cycle count finds. ``link_stop`` drifts its link 3.5 cycles
early before the stop for the same reason. A scratch simulation of the monitor alone, over 20 link phases and reset
offsets, gave these figures for the monitor of commit 8b079f1 (the same for 1b06c39 and 6ed5a1b):

==========================================  ==============================  ==============================
input                                       old monitor (56c5164)           new monitor
==========================================  ==============================  ==============================
drift 40 ps a link cycle, later             fault after 25 to 46 ns         fault after 32.9 to 38.4 ns
drift 40 ps a link cycle, earlier           not run                         fault after 36.6 to 42.6 ns
one missed edge                             fault in 4 of 24 cases          no fault
stop, fault after the last link edge        10.1 to 12.75 core cycles       10.1 to 10.75 core cycles
==========================================  ==============================  ==============================

One crossing is 24.95 ns, so the new monitor never faults on a drift below one crossing.

The reference model was corrected where these tests showed it wrong: the ring monitor's fault rule (a stop, or a move of
five core cycles or more), the link's drift and the write two link edges after a word is taken, and the time at which a
link marker reaches the enable rule (the link edge after the sampling edge plus the two-flop synchronizer). The last
one had been a crossing late since the model's first version, hidden by a one-crossing leeway on the station fault bit
that the per-slot flag removed.

Layout
------

Run 75 laid out the partition on the first monitor mend (commit 1b06c39), which placed every word on eleven bits
modulo three ring lengths. The partition grew by 786 logic cells and its placement fell apart: setup -1.811 ns after
placement, and global route stopped on ``FLW-0050`` at -1.627 ns. The worst paths ran from the stations' lanes and
enables into the road matcher's ``seed_time`` registers, zigzagging from x = 1,640 to 70 and back to 830 um. Probe 76
placed the old monitor with the same flow at -0.029 ns, the figure of earlier builds, so the flow was unchanged.
Commit 6ed5a1b summed the drift on a few bits (probe 77: -0.131 ns after placement).

Run 78 laid out commit f2180b5 with that monitor. The partition closed (setup +0.185 ns, hold +0.048 ns at its
finish) but its floorplan, sized at 52% starting utilization, made it 1,784.40 x 929.88 um and the top 2,850 x 3,990
um, past both die-area goals. The partition's sign-off failed ``goals`` (``die_area_um2: 1.6593e+06 (at most
1.644e+06)``), and the top, on that larger outline, stopped in antenna repair with ``GRT-0232``. Commit 8b079f1 took
18 flip-flops a station out of the monitor again, and commit a9beb79 keeps the partition's die at the frozen outline.
Run 79 is ``make -k -j4 signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=6`` in a fresh clone of commit a9beb79, started
at 22:01 UTC.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - partition
     - logic cells
     - start area (um2)
     - die (um)
     - placement WNS (ns)
     - result
   * - old monitor (probe 76)
     - 26,146
     - 506,724
     - 1,746.60 x 941.22
     - -0.029
     - \-
   * - 1b06c39 (run 75)
     - 26,932
     - not read
     - 1,784.40 x 929.88
     - -1.811
     - stopped at global route
   * - 6ed5a1b (run 78)
     - 26,712
     - 513,620
     - 1,784.40 x 929.88
     - -0.131
     - die area over its goal
   * - 8b079f1 (runs 79 and 80)
     - 26,115
     - 502,569
     - 1,746.60 x 941.22
     - -0.490
     - signed off (run 80)

Run 79's partition placed at -0.490 ns and stopped at global route on ``FLW-0050`` at -0.496 ns. Its worst paths, from
``ready_previous[1]`` into the road matcher's ``seed_time`` registers, carried a chain of six ``rebuffer`` buf_2 cells
(about 0.66 ns) on a side net, the pattern that ``repair_timing`` leaves when it strings buffers on a side path and
then fails on it. Commit 7dc10ad removes chains of three or more such cells from the paths within the stage's setup
margin after the clock tree's and global route's setup repair, then repairs again. Run 80 is the same make on run
79's build folder at that commit, so synthesis and placement were kept and the stages from the clock tree on ran
again:

.. code-block:: text

   oot_subsector cts: final | ... | -0.287 | ... | u_road_matcher.seed_time[76]/D
   Rebuffer cells in chains of three or more taken off paths under 0.2 ns of setup: 22
   oot_subsector cts: final | ... |  0.198 | ... | u_road_matcher.seed_time[153]/D
   slow: setup WNS 0.185 ns, TNS 0.000 ns, hold WNS 0.098 ns    (clock tree stage)
   slow: setup WNS 0.154 ns, TNS 0.000 ns, hold WNS 0.113 ns    (global route)
   slow: setup WNS 0.145 ns, TNS 0.000 ns, hold WNS 0.078 ns    (finish, no ECO round)

The top took no chain off (none on its failing paths), placed at -0.675 ns, left the tree at +0.597 ns and global
route at +0.889 ns, and finished at +0.777 ns after one ECO round (hold +0.209 ns at slow, +0.051 ns at fast). Its
detailed route took 1,969 s.

Sign-off of run 80
------------------

The make was stopped once the top's ECO stage had started, so that its partition sign-off would not run into the
folder of the partition's ``--release`` run below. The ECO stage ran again from the routed top in the resumed make. The rest of the build (top finish, views, hand-off constraints) and the own checks ran from
the same clone, and ``signoff run`` from a second clone pulled to the commits that add run 80's views.

.. code-block:: text

   partition, commit f703b16, --record:  SIGNOFF PASS oot_subsector: 30 passed
   partition, commit b552560, --release: SIGNOFF PASS oot_subsector: 31 passed; not applicable: frozen, levels, faults
     figures: setup_slack_ns=0.196009 hold_slack_ns=0.045172 power_mw=55.04 clock_slew_ps=70.356
              die_area_um2=1643934.852 cell_area_um2=572954.86 ir_drop_pct=0.0487 drc_violations=0
   top, commit 478879b, --record, 00:24 to 01:06 UTC at 10 cores:
     PASS  rebuilt      10 of 10 items passed, 2 s
     PASS  slack        39 of 39 items passed, 130 s
     PASS  clocks       22 of 22 items passed, 253 s
     PASS  lvs          11 of 11 items passed, 865 s
     PASS  drc          3 of 3 items passed, 2033 s
     PASS  goals        2 of 2 items passed, 0 s
     figures: die_area_um2=1.0898e+07 cell_area_um2=3.7448e+05 power_mw=248.67 setup_slack_ns=0.77675
              hold_slack_ns=0.050792 timed_endpoints=15623
     SIGNOFF PASS oot_trigger: 31 passed; not applicable: frozen, faults, record
   top, commit c28dc20 (its figures recorded), --release, 01:08 to 01:39 UTC at 14 cores:
     PASS  rebuilt      10 of 10 items passed
     PASS  record       16 of 16 items passed
     SIGNOFF PASS oot_trigger: 32 passed; not applicable: frozen, faults

Own checks on the same build:

==========================================  ===============================================================
check                                       result
==========================================  ===============================================================
scan shift and capture, both final netlists SCAN PASS twice
four-state power-up                         XCHECK PASS
floorplan checks of both placed levels      PASSED, and both bad cases fail as they must
cell lists at every stage                   every cell in its role's list, both levels
whole-GDS antenna, partition                ANTENNA PASS, 0 markers
whole-GDS antenna, top                      ANTENNA FAIL, 6 gate shapes at ratio 202.5 against 200
flat timing against the top's registers     PASS: setup +0.196 ns, hold +0.078 ns slow, +0.045 ns fast
flat timing against all registers           FAIL: hold -0.424 ns slow, -0.194 ns fast, at the frame outputs
RC correlation, setup WNS gap               109 ps (partition), 18 ps (top), at most 150 ps: met
RC correlation, capacitance within 10%      50.9% and 50.0% of nets over 100 um, against 90%: missed
RC correlation, endpoint rule               no escape at either level: met
==========================================  ===============================================================

The six gate shapes over the antenna limit are the input of one ``sg13g2_buf_8`` (``load_slew9499``) beside
``u_subsector_2``'s east edge, on net ``net7244``, which ``place7244`` drives 750 um down the channel to the
partition's ``cfg_delay[20]`` pin. The ratio is 1.3% over the kit's 200. Flat timing against the mean of all registers
misses by more than on run 71 (0.007 ns at fast), because that mean now lies at a partition register that the top's
tree clocks well before its own. Both are listed in ``signoff/pending``.

CI (``bash .ci/run`` with an empty ``HOME``) passed on commit f703b16, 11 steps.
