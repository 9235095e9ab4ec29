Runs
====

Every run of the flow that decided something is in the table, failed ones too. Timing is at the slow corner
(1.08 V, 125 C) for setup and at the slow and fast corners for hold, with 5% derates and the specified uncertainties.
Before detailed routing the parasitics are estimates from placement or global routes. Area is standard-cell area without
fill.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 9 9 13 9 8 12 22

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS slow / fast (ns)
     - overflow
     - DRC
     - area (um2)
     - note
   * - 1
     - both
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``FIT_CANDIDATES`` 1, 2 and 3 (``fit_candidates.rst``)
   * - 2
     - partition
     - placement
     - -4.265
     - -37.14
     - -0.528 / -0.204
     - \-
     - \-
     - 532,897
     - ``FIT_CANDIDATES`` 2, lag tree in one cycle (``partition_lag_tree.rst``)
   * - 3
     - top
     - placement
     - -0.415
     - -2.13
     - -0.475 / -0.191
     - \-
     - \-
     - 358,629
     - on run 2's partition views (``partition_lag_tree.rst``)
   * - 4
     - partition
     - placement
     - +0.249
     - 0
     - -0.674 / -0.272
     - \-
     - \-
     - 482,416
     - commit aa3f604, ``FIT_CANDIDATES`` 1
   * - 5
     - partition
     - clock tree
     - +0.208
     - 0
     - +0.063 / +0.047
     - \-
     - \-
     - 505,648
     - run 4 continued; 660 clock buffers, 447 delay cells
   * - 6
     - partition
     - global route
     - +0.075
     - 0
     - +0.013 / +0.015
     - 0
     - \-
     - 506,862
     - run 5 continued; 513 delay cells
   * - 7
     - partition
     - placement
     - -0.011
     - -0.094
     - -0.480 / -0.191
     - \-
     - \-
     - 510,732
     - commit aa3f604 rebuilt from synthesis (lag tree registered)
   * - 8
     - partition
     - clock tree
     - +0.180
     - 0
     - +0.059 / +0.044
     - \-
     - \-
     - 533,539
     - run 7 continued
   * - 9
     - partition
     - global route
     - +0.197
     - 0
     - +0.015 / +0.005
     - 0
     - \-
     - 534,981
     - run 8 continued
   * - 10
     - partition
     - GDS
     - -0.493
     - -10.34
     - +0.025 / +0.003
     - 0
     - 0
     - 537,093
     - run 9 continued, the flow's extraction; 388 antenna cells
   * - 11
     - partition
     - sign-off
     - -0.942
     - \-
     - +0.001
     - \-
     - 0
     - 537,090
     - run 10 judged by ``signoff run``: 24 checks pass, 5 fail (``partition_first_signoff.rst``)
   * - 12
     - top
     - placement
     - +1.152
     - 0
     - -0.488 / -0.201
     - \-
     - \-
     - 289,328
     - commit 8180024 from a clean clone, on the partition's placement views; the flow's own report reads -1.381 ns
       through the ``scan_mode`` reset bypass, which exists only with the test controls left free
   * - 13
     - partition
     - GDS
     - +0.077
     - 0
     - +0.064 / +0.005
     - 0
     - 0
     - 552,394
     - stage scripts between commits fb7aed9 and 94c4948 (a working copy, not a commit; the stage hashes match
       neither); two rounds of repair on the extracted wires (-0.542 to +0.019 ns), 320 antenna cells
   * - 14
     - partition
     - sign-off
     - -0.357
     - -4.49
     - +0.026
     - \-
     - 0
     - 552,390
     - run 13 judged by ``signoff run``: 26 checks pass, slack, clocks, electrical and record open
   * - 15
     - top
     - clock tree
     - +0.734
     - 0
     - +0.047 / +0.014
     - \-
     - \-
     - 332,834
     - on the views of run 13; 593 clock buffers, 921 delay cells, clk_core latency 4.19 ns at slow
   * - 16
     - top
     - global route
     - \-
     - \-
     - \-
     - 2828
     - \-
     - \-
     - run 15 continued; the southern partitions' scan chains cross the north partition (``top_first_route.rst``)
   * - 17
     - partition
     - GDS
     - +0.103
     - 0
     - +0.082 / +0.033
     - 0
     - 0
     - 553,851
     - stage scripts of the commit after c81a5f8; repair on extracted wires scaled 1.12 and 0.88 per corner
       (-0.793 to -0.123 to +0.103 ns); signoff ``--only slack,clocks,electrical,parasitics,corners,placement,routing,antenna``:
       slack passes (setup +0.103, hold +0.054 ns), clocks and electrical fail; no full sign-off run on this layout

   * - 18
     - partition
     - sign-off
     - +0.103
     - 0
     - +0.082 / +0.054
     - 0
     - 0
     - 553,851
     - full ``signoff run`` of run 17's layout (configuration of commit 7275fc8), SIGNOFF FAIL only because the pending
       slack row has nothing left to cover: 26 checks pass, DRC and LVS included; open: clocks (367.6 ps at 20 clock pins,
       limit 150), electrical (17 ``B_DOUT`` loads to 111.4 fF, limit 64; 3 ``A_DIN`` slews to 0.863 ns, limit 0.595;
       166 ports without a buffer), record (``partition_third_signoff.rst``)
   * - 19
     - top
     - global route
     - +0.777
     - 0
     - +0.050 / +0.022
     - 0
     - \-
     - 330,702
     - on run 17's views, with each partition's scan chains on the west edge level with it (commit f858d99): clock tree
       +0.777 ns, global route without overflow, against 2,828 in run 16
   * - 20
     - partition
     - global route
     - -0.458
     - -2.99
     - -0.183 / -0.191
     - 34
     - \-
     - 581,486
     - trial: fitted RC in the stages, margins 0.5 / 0.5 / 0.3 ns; placement -0.029 ns, clock tree +0.181 ns; the stage
       stopped on overflow before repair (``rc_correlation.rst``)
   * - 21
     - partition
     - GDS
     - -0.029
     - -0.04
     - +0.105 / +0.042
     - 0
     - 0
     - 554,497
     - platform RC, margins 0.3 / 0.2 / 0.2 ns, read registers at the pins, memory inputs and ports buffered, clock sinks
       over 0.15 ns moved (8 to a leaf, 30 buffered); extracted -0.845, -0.290, then -0.029 ns
   * - 22
     - partition
     - sign-off
     - -0.029
     - -0.04
     - \-
     - 0
     - \-
     - 554,497
     - full ``signoff run`` of run 21: electrical passes every item (``B_DOUT``, ``A_DIN``, port buffers); clock slew
       157.2 ps at one pin (``u_status_sync.data_out[0]``, limit 150); setup -0.029 ns at 2 endpoints
   * - 23
     - partition
     - ECO
     - -0.003
     - \-
     - +0.046
     - 0
     - 0
     - \-
     - ECO stage on run 21: repair to +0.079 ns on the estimate, then +0.006 and -0.003 ns extracted after its two rounds;
       not carried on
   * - 24
     - partition
     - GDS
     - +0.092
     - 0
     - +0.095 / +0.054
     - 0
     - 0
     - 556,244
     - commit c4cc7b5: as run 21 with clock sinks over 0.11 ns moved (37 to a leaf, 104 buffered); extracted -1.187, then
       -0.119, then +0.092 ns; the ECO stage found nothing to repair
   * - 25
     - partition
     - sign-off
     - +0.092
     - 0
     - +0.095 / +0.054
     - 0
     - 0
     - 556,244
     - full ``signoff run --record`` of run 24 (``partition_fourth_signoff.rst``): every check passes but the pending
       rows of the earlier layouts, which cover nothing any more; clock slew 90.2 ps, port skew 0.437 ns (limit 0.5),
       54.3 mW, IR 0.033%, DRC and LVS clean
   * - 26
     - top
     - global route
     - -0.051
     - \-
     - \-
     - 3
     - \-
     - \-
     - on run 17's views: after the repairs every net routed again instead of incrementally (the incremental route had run
       for over an hour); overflow 3, stopped
   * - 27
     - top
     - global route
     - -0.110
     - -0.36
     - -0.215 / -0.205
     - 50
     - \-
     - 353,891
     - commit c4cc7b5 on run 24's views: clock tree +0.767 ns, hold +0.072 / +0.027 ns, clk_core latency 4.278 ns;
       global route 0 overflow before repair, 50 after the repairs' full route, all at the south partition's east
       pins beside the bus gap (x 1,735 to 1,865 um, y 547 to 677 um); stopped
   * - 28
     - partition
     - sign-off
     - +0.092
     - 0
     - +0.095 / +0.054
     - 0
     - 0
     - 556,244
     - full ``signoff run`` of run 24 with the configuration of commit 8155014: SIGNOFF PASS, 30 checks passed
       (``partition_fourth_signoff.rst``)
   * - 29
     - partition
     - sign-off
     - +0.092
     - 0
     - +0.095 / +0.052
     - 0
     - 0
     - 556,244
     - commit 778290c, every stage again in an empty build folder: the same figures as run 24 at each stage; full
       ``signoff run``: SIGNOFF PASS, 30 checks passed (setup +0.092, hold +0.054 ns, 54.3 mW); after the finish stage
       ran again at commit bf316a7, a second whole run gave the same verdict and figures
   * - 30
     - top
     - placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - tries of the bus gap blockage on the partition's placement views, not stamped: rows cut in the floorplan
       stopped the grid (PDN-0179), and a 12 um strip could not hold a 19.2 um scan flop (DPL-0036)
       (``top_bus_gap.rst``)
   * - 31
     - top
     - global route
     - -0.324
     - -2.96
     - -0.311 / -0.147
     - 0
     - \-
     - 355,709
     - commit a7362b1 on run 29's views, the bus gap kept free of cells: clock tree +0.436 ns, hold +0.080 / +0.022 ns;
       no overflow before or after the repairs (50 in run 27); stopped at the stage's 0.15 ns setup gate
       (``top_bus_gap.rst``)
   * - 32
     - top
     - GDS
     - +0.056
     - 0
     - +0.086 / +0.056
     - 0
     - 0
     - 358,476
     - commits 2d2f50b and bf316a7 on run 29's views: global route as run 31, then detailed route with two repair
       rounds on the extracted wires (-0.190 / -0.371 ns before them), no ECO round needed, GDS with the partition's
       (``top_first_layout.rst``, ``oot_trigger_final.png``)
   * - 33
     - top
     - sign-off
     - +0.056
     - 0
     - +0.062 at the worst corner
     - 0
     - see note
     - 358,476
     - whole ``signoff run`` of run 32, configuration of commit 2d2f50b: structure and crossings failed for want of
       configuration entries, lvs stopped on the partition's whole run not yet done on its rebuilt GDS, the other 24
       checks passed; its DRC had not ended at landing (no violation in the front-end, back-end, well and four of the
       six extra-rule decks)
       (``top_first_signoff.rst``)
   * - 34
     - top
     - sign-off
     - +0.056
     - 0
     - +0.062 at the worst corner
     - 0
     - \-
     - 358,476
     - every check but drc, configuration of commit a4b4d74: 29 passed, record failed for want of the top's row in
       ``signoff.csv`` (``top_first_signoff.rst``)
   * - 35
     - top
     - sign-off
     - +0.056
     - 0
     - \-
     - \-
     - \-
     - 358,476
     - ``--record`` on ten checks: the top's figures written to ``signoff.csv`` (243.6 mW with the partitions)
   * - 36
     - top
     - sign-off
     - +0.056
     - 0
     - +0.062 at the worst corner
     - 0
     - 0
     - 358,476
     - whole ``signoff run --record`` of run 32, configuration of commit a4b4d74: SIGNOFF PASS, 30 checks passed, DRC
       in 28 minutes with the partitions as clean black boxes (``top_signoff_pass.rst``)
   * - 37
     - both, flat
     - timing
     - +0.056
     - 0
     - +0.095 / +0.047
     - \-
     - \-
     - \-
     - ``tests/flat/run.sh`` on run 32 and run 29's netlists and parasitics, the port budgets counted from the top's
       own registers as in the top's sign-off: every mode and corner meets; counted from all registers, hold misses
       by 0.097 / 0.008 ns on ``bc0`` (``flat_reference.rst``)
   * - 38
     - both
     - scan
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``make check-scan-oot_subsector`` and ``check-scan-oot_trigger`` on the final netlists of runs 29 and 32:
       SCAN PASS at both levels, every chain shifts at its traced length and captures once (partition: 8 chains, 2,356 flops;
       top with its partitions: 40 chains, 11,454 flops, longest 461)
   * - 39
     - partition
     - ECO test
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - the ECO stage's hold mending exercised on run 29's ECO database with the hold uncertainty raised: the ECO stage's hold mending
       crashed OpenROAD at its second endpoint; fixed, 14 of 14 endpoints mended, and 8 with a raised setup floor
       (``eco_hold_mend.rst``)
   * - 40
     - both
     - bench and mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - bench of commit 93567f3, both levels within their bars, with survivors 0, 1, 8, 98, 100 and 110 in the
       partition and 14, 102 and 109 in the top (``mutant_survivors.rst``)
   * - 41
     - both
     - bench and mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - the settings case's mixed road windows catch 98, 110 and 102 in its ``DROPPED`` read, and the survivors left
       (0, 1, 8 and 100 in the partition, 14 and 109 in the top) reach no port (``mutant_survivors.rst``)
   * - 42
     - top
     - GDS
     - +0.056
     - 0
     - +0.086 / +0.062
     - 0
     - 0
     - 358,498
     - commit ebb398f: run 32's routed database through the ECO stage, which gives the ``bc0`` register's input a
       delay cell named in ``flow/eco/oot_trigger.tcl``; one ECO round, 0 DRC markers, 0 antenna violations; the
       partition's ECO stage wrote a byte-identical database, so its GDS is run 29's (``top_eco.rst``)
   * - 43
     - top
     - sign-off
     - +0.056
     - 0
     - +0.062 at the worst corner
     - 0
     - 0
     - 358,498
     - whole ``signoff run --record`` of run 42, configuration and bench of commit ebb398f: SIGNOFF PASS, 30 checks
       (``top_eco.rst``)
   * - 44
     - partition
     - sign-off
     - +0.092
     - 0
     - +0.054 at the worst corner
     - 0
     - 0
     - 556,244
     - whole ``signoff run --record`` of run 29's GDS with the bench of commit ebb398f: SIGNOFF PASS, 29 checks,
       survivors 0, 1, 8 and 100 (``top_eco.rst``)
   * - 45
     - both, flat
     - timing
     - +0.056
     - 0
     - +0.095 / +0.047
     - \-
     - \-
     - \-
     - ``tests/flat/run.sh`` on runs 42 and 29: FLAT PASS, every mode and corner at both references
       (``flat_reference.rst``)
   * - 46
     - top
     - scan
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``make check-scan-oot_trigger`` on run 42's netlist: SCAN PASS, 40 chains, 11,454 flops
   * - 47
     - top
     - hand-off
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``make handoff`` on run 42: the top's LEF and its Liberty at slow, fast and typical, one corner a session from its
       constraints without the driving cell (19 s each), with GDS, netlists, SPEF and constraints in ``build/handoff``
       (``doc/integration.rst``)
   * - 48
     - both
     - sign-off build
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``make signoff`` in a fresh clone at commit ebb398f: partition byte-identical to the main build, then the top
       placed on the partition's placement views, which a clean build wrote over the routed copy; stopped, fixed in
       0ecfa7f and c3b1d0d (``release_signoff.rst``)
   * - 49
     - both
     - sign-off
     - +0.056
     - 0
     - +0.062 at the worst corner
     - 0
     - 0
     - 358,498
     - run 48's folder resumed at 6512d54: the top rebuilt on the routed views, equal to run 42; SIGNOFF PASS at both
       levels, XCHECK, SCAN (both levels) and FLAT PASS (``release_signoff.rst``)
   * - 50
     - partition
     - routing (stopped)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``make signoff`` in a fresh clone at commit cde3117, stopped during the partition's routing once run 51 had called
       for a change to the flow
   * - 51
     - top
     - antenna check
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``tests/antenna/run.sh`` on run 42's GDS (14 minutes, 4 threads): ANTENNA FAIL, 16 gate shapes of eight gates,
       six partition settings inputs up to a ratio of 1,645.7 and two gates inside the partition at 218.3 and 200.7,
       against 200 (``antenna_flat.rst``)
   * - 52
     - both
     - partition final; top routed
     - partition +0.106; top -0.484
     - top -5.867
     - partition +0.127 / +0.055; top +0.138 / +0.052
     - 0
     - 0
     - partition 556,770
     - diodes at the partition's input ports and antenna values in the abstracts (commits 9d676c3 to d90bc54): the
       partition passed the antenna deck alone and 29 sign-off checks (``record`` failed on run 29's figures); the top's
       global route after repair overflowed 16 times, then once, then routed with setup -0.484 ns after two extracted
       rounds, and its ECO stopped at RSZ-0074; the flow returned to cde3117's in 02e5452 (``antenna_flat.rst``)
   * - 53
     - both
     - top global route
     - \-
     - \-
     - \-
     - 16
     - \-
     - \-
     - ``make signoff`` in a fresh clone at commits 9d676c3 to b01acb9: every partition stage and view byte-identical to
       run 52's, and the top stopped at the same global-route overflow as run 52's first attempt
   * - 54
     - top
     - routed, ECO
     - +0.153
     - 0
     - +0.106 / +0.056
     - 0
     - 0
     - 347,644
     - the top's stages in a scratch folder on run 52's partition views, with hold delay at the branch endpoints, the
       top's own fitted RC and diodes at its own input ports (commit 58c9727): 368 delay cells after the tree against
       572, extracted -0.501 ns before the first repair round became +0.180 ns, 654 port diodes, antennas 0, the ECO
       changed nothing; ``correlate.tcl``: setup WNS gap 137 ps, capacitance 49.6% within 10% (``closure_antenna_fix.rst``)
   * - 55
     - both
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``make -j4 signoff`` in a fresh clone at commit 58c9727 stopped in synthesis, because ORFS's synthesis does not
       run under a parallel make; its sub-make runs with ``-j1`` since commit da3d7ee
   * - 56
     - both
     - sign-off
     - partition +0.106; top +0.153
     - 0
     - partition +0.127 / +0.055; top +0.106 / +0.056
     - 0
     - 0
     - partition 556,770; top 347,644
     - ``make -j4 signoff`` in a fresh clone at commit da3d7ee: the partition byte for byte run 52's, SIGNOFF PASS; the
       top's figures run 54's; the top's ``electrical`` check failed on two SRAM outputs (72.3 and 68.9 fF against
       64 fF) and its LVS stopped, having started before the partition's sign-off; flat timing passed against the top's
       registers and missed hold by 0.033 ns at fast against all registers, on link receivers of ``u_subsector_0``
   * - 57
     - partition
     - final
     - +0.170
     - 0
     - +0.110 / +0.042
     - 0
     - 0
     - 584,152
     - the partition on its own fitted RC from run 52's grid: the first global route overflowed 39 times, and 0.45 of
       Metal3 and 0.10 of Metal4 and Metal5 kept back removed it; extracted before the first repair round +0.151 ns
       against -1.019 ns, detailed route 1,316 s against 1,667 s (``closure_antenna_fix.rst``)
   * - 58, 59, 60
     - both
     - stopped
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - fresh clones at commits c9b7aaa, f6e10d5 and 682309b, stopped for the capacitance margin and the order of the
       two sign-off runs, or ended when the machine was replaced
   * - 61
     - both
     - sign-off
     - partition +0.170; top +0.290
     - 0
     - partition +0.110 / +0.042; top +0.141 / +0.042
     - 0
     - 0
     - partition 584,152; top 350,664
     - ``make -k -j4 signoff`` in a fresh clone at commit 47ca90d: the partition as run 57's; partition sign-off failed
       ``clocks`` (clock slew 785.6 ps at typical, ``clk_link`` port skew 0.757 ns against 0.7485) and ``electrical``
       (an SRAM clock pin at 0.6056 ns against 0.5952), all on clock nets that the global router had sent up to 1.1 mm
       around; the top's sign-off, run alone without ``lvs``, ``drc`` and the function checks, failed one clock pin at
       284 ps; antennas of the whole GDS: partition 4 gate shapes up to 200.7, top 77 up to 1,901.6 along the
       partitions' east edge; flat timing passed against the top's registers and missed hold against all registers
       (-0.406 ns); scan and four-state checks passed (``closure_antenna_fix.rst``)
   * - 62, 63
     - partition
     - stopped
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - fresh clones at commit a3d5f35 and at a trial of 0.55 and 0.40 on Metal2 and Metal3, stopped to add the top's own
       layer adjustments
   * - 64
     - both
     - sign-off
     - partition +0.031 after extraction
     - 0
     - partition +0.093 / +0.042
     - 0
     - 0
     - partition 580,325
     - ``make -k -j4 signoff`` in a fresh clone at commit 737e197 (0.45 of Metal2 and 0.35 of Metal3 kept back at both
       levels): 7 clock nets over 60 um outside their pins at the partition, at most 179 um; partition sign-off failed
       one clock pin at 177.3 ps at typical; stopped in the top's sign-off (``closure_antenna_fix.rst``)
   * - 65
     - both
     - sign-off
     - partition +0.158; top +0.662
     - 0
     - partition +0.099 / +0.030; top +0.142 / +0.052
     - 0
     - 0
     - partition 580,053; top 348,559
     - ``make -k -j4 signoff`` in a fresh clone at commit d212e20 (0.55 and 0.40 kept back at the partition, 0.45 and
       0.35 at the top): SIGNOFF PASS at both levels (29 and 30 checks), the top's sign-off run again by hand after it
       was stopped by mistake; scan, four-state, cell lists and hand-off constraints passed; flat timing passed against
       the top's registers and missed hold at fast by 0.056 ns against all registers; ``correlate.tcl``: WNS gaps 15
       and 2 ps, no escapes, capacitance 51.3% and 50.4%; antennas of the whole GDS: partition 2 gate shapes at 200.7,
       top 55 up to 1,920.1 (``closure_antenna_fix.rst``, ``release_signoff.rst``)
   * - 66
     - both
     - sign-off
     - partition +0.158; top +0.711
     - 0
     - partition +0.099 / +0.030; top +0.156 / +0.047
     - 0
     - 0
     - partition 580,053; top 349,263
     - ``make -k -j4 signoff`` in a fresh clone at commit e3df23f (the abstracts state no diffusion at any pin): the
       partition byte for byte run 65's; SIGNOFF PASS at both levels (29 and 30 checks); the top's route placed 874
       antenna cells against 733; antennas of the whole GDS: partition 2 gate shapes at 200.7, top 12 up to 234.7;
       flat timing as run 65; ``correlate.tcl``: WNS gaps 15 and 6 ps, no escapes, capacitance 51.3% and 49.8%
   * - 67
     - both
     - sign-off
     - partition +0.081; top +0.732
     - 0
     - partition +0.098 / +0.054; top +0.145 / +0.035
     - 0
     - 0
     - partition 581,551; top 350,116
     - ``make -k -j4 signoff`` in a fresh clone at commit 8959901 (generic stage scripts, diodes at the output ports and
       kept beside the nearest gate after each repair, antenna repair against cumulative ratios lowered by 10%, the
       partitions' clock pins balanced at the top); ``signoff run --release`` PASS at both levels (31 and 32 checks) at
       commit d9596bd; antennas of the whole GDS: partition 0, top 6 gate shapes up to 239.1; flat hold against all
       registers -0.019 ns at slow, +0.011 ns at fast; ``correlate.tcl``: WNS gaps 15 and 121 ps, no escapes,
       capacitance 52.2% and 49.5% (``antenna_clock_pins.rst``, ``release_signoff.rst``)
   * - 68
     - top
     - flat timing (probe)
     - top +0.732
     - 0
     - top +0.142 / +0.034 (ECO stage)
     - 0
     - 0
     - top 350,137
     - run 67's build folder with a delay cell named at the first register of scan chain 36 (commit fbd2392, taken out
       again in aee3fb4); the whole top ran again, since its synthesis then ran ``do-1_synth``; flat timing passed in
       every mode and corner against both references; whole-GDS antenna shapes as run 67; sign-off not completed
       (``antenna_clock_pins.rst``)
   * - 69
     - both
     - sign-off (failed)
     - partition +0.151; top +0.180
     - 0
     - partition +0.100 / +0.034; top sign-off hold +0.051
     - 0
     - 0 (partition); 5 opens (top)
     - partition 580,869; top 350,039 (ECO stage)
     - ``make -k -j4 signoff`` in a fresh clone at commit c3e3b8c (port diodes locked on the free site nearest their
       target, delay cell at chain 36's first register, top synthesized with the partition as a black box); whole-GDS
       antenna PASS at both levels (0 markers); partition sign-off failed clock slew at typical (168.07 ps) and record;
       top sign-off failed routing and LVS on 5 open outputs (``axi_rdata[23]`` to ``[27]``) beside locked diodes; a
       58-minute single-worker stall in the top's detailed route (``port_diodes_locked.rst``)
   * - 70
     - partition
     - ECO (probe)
     - partition +0.150
     - 0
     - partition +0.100 / +0.043
     - 0
     - 0
     - partition 581,033
     - run 69's routed partition through the ECO stage of commit 67c6d91 (clock leaves split over 0.24 ns of register
       pin slew at slow): one leaf split, the failing pin from 0.284 to 0.178 ns at slow; sign-off without
       ``--release``: 29 checks passed, clocks among them, failed only ``rebuilt`` and ``record``
       (``port_diodes_locked.rst``)
   * - 72
     - top
     - ECO (probe)
     - top +0.180
     - 0
     - top +0.157 / +0.051 (ECO stage)
     - 0
     - 0
     - top 350,039
     - run 69's routed top through the ECO stage of commit 6dae100 at 8 threads: the five open outputs came back as
       on run 69 and ``route_in_detail`` rerouted them, 0 open, 0 violations; 2,218 s (``port_diodes_locked.rst``)
   * - 73
     - top
     - detailed route (probe)
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - top 350,039
     - run 69's ``eco.odb`` with the five open nets' wires destroyed and routed again at 4 threads: 28 iterations to
       0 violations, all five pins joined (``port_diodes_locked.rst``)
   * - 74
     - top
     - grid (probe)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
     - run 69's top netlist through the floorplan, scan and grid stages of commit 3e8996b: 0 of 124 north signal pins
       over a TopMetal1 strap or within 1.5 um of one (35 over one on run 69) (``port_diodes_locked.rst``)
   * - 71
     - both
     - sign-off
     - partition +0.150; top +0.436
     - 0
     - partition +0.100 / +0.043; top +0.167 / +0.050 (ECO stage)
     - 0
     - 0
     - partition 581,033; top 347,550 (ECO stage)
     - ``make -k -j4 signoff`` in a fresh clone at commit 3e8996b (port-net open check and reroute, north pins off the
       strap pairs, ECO clock leaf split, locked port diodes); partition SIGNOFF PASS with ``--release`` at commits
       3242184 and 8d8e0e3 (clock slew 102.9 ps at typical); top SIGNOFF PASS with ``--release`` at 3eb4a5a (32
       checks, setup +0.436 ns, hold +0.050 ns, 246.0 mW); whole-GDS
       antenna PASS at both levels (0 markers); scan, four-state power-up and cell lists pass; flat passes against
       the top's registers and misses hold at fast by 0.007 ns against all registers; top detailed route 2,403 s
       with no stall (``release_signoff.rst``, ``run71_oot_trigger_final.png``)
   * - 75
     - partition
     - global route (stopped)
     - -1.627
     - -12.146
     - +0.100 / +0.047
     - 0
     - \-
     - 608,682
     - ``make -k -j4 views-oot_subsector`` in a fresh clone of commit 1b06c39 (ring monitor placing each word modulo
       three ring lengths on eleven bits, 26,932 logic cells against 26,146). Placement read -1.811 ns, the tree
       -1.525 ns, and global route stopped on ``FLW-0050``. The worst paths run from the stations' lanes and enables
       (``ready_previous``) into the road matcher's ``seed_time`` registers, zigzagging across the die
       (``fault_fixes_layout.rst``)
   * - 76
     - partition
     - placement (probe)
     - -0.029
     - -0.050
     - -0.376 / -0.169
     - \-
     - \-
     - 537,284
     - the old ring monitor (partition RTL of 56c5164) through placement with the same flow: the figure of earlier
       builds, so the flow is unchanged and the new monitor's logic moved the placement
   * - 77
     - partition
     - placement (probe)
     - -0.131
     - -1.097
     - -0.374 / -0.165
     - \-
     - \-
     - 538,842
     - commit 6ed5a1b's ring monitor, which sums the drift on a few bits (26,712 logic cells) with the same judgement,
       through placement
   * - 78
     - both
     - partition sign-off; top global route (stopped)
     - partition +0.185
     - 0
     - partition +0.128 / +0.048
     - 0
     - \-
     - partition 580,980
     - ``make -k -j4 signoff`` in a fresh clone of commit f2180b5. The partition, sized at 52% starting utilization,
       came out 1,784.40 x 929.88 um, and its sign-off failed ``goals`` (die area 1.6593e6 against at most 1.644e6
       um2). The top, 2,850 x 3,990 um on that partition, stopped in antenna repair with ``GRT-0232``
       (``fault_fixes_layout.rst``)
   * - 79
     - partition
     - global route (stopped)
     - -0.496
     - not read
     - not read
     - 0
     - \-
     - not read
     - ``make -k -j4 signoff`` in a fresh clone of commit a9beb79 (monitor with 18 fewer flip-flops a station, die
       kept at the frozen outline, 51.5% starting utilization). Placement -0.490 ns, tree -0.317 ns, global route
       stopped on ``FLW-0050``; the worst paths, ``ready_previous[1]`` to the road matcher's ``seed_time``, carried
       a chain of six rebuffer cells
   * - 80
     - both
     - sign-off
     - partition +0.196; top +0.777
     - 0
     - partition +0.078 / +0.045; top +0.209 / +0.051
     - 0
     - 0
     - partition 572,955; top 374,485
     - the same make on run 79's build folder at commit 7dc10ad, which takes chains of three or more rebuffer cells
       off the failing paths after the tree's and global route's setup repair (22 cells at the partition's tree:
       -0.287 to +0.198 ns). Partition SIGNOFF PASS with ``--record`` at f703b16 and with ``--release`` at b552560
       (31 checks, clock slew 70.4 ps at typical, 55.04 mW); top global route +0.889 ns, one ECO round, SIGNOFF
       PASS with ``--record`` at 478879b (31 checks, 248.67 mW) and with ``--release`` at c28dc20 (32 checks); own checks pass but the top's whole-GDS antenna (6
       gate shapes at 202.5), flat timing against all registers (-0.424 ns) and the capacitance correlation
       (``fault_fixes_layout.rst``, ``run80_oot_trigger_final.png``)
   * - 81
     - both
     - top detailed route
     - partition +0.211; top +0.546 at global route
     - 0
     - partition +0.032 / +0.002; top +0.167 / -0.007 at global route
     - 0
     - \-
     - partition 571,505; top 376,504 at global route
     - ``make -k -j4 signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=6`` in a fresh clone of commit cff82a5: a diode beside
       every top gate on a net into a partition input, and the top's registers put at the partitions' register
       latency. The top's first detailed route stopped on ``DRT-0222`` (``fanout10391`` left driving nothing after
       its diodes were put back); the diodes were taken out again (``antenna_latency_layout.rst``)
   * - 82
     - both
     - top views
     - partition +0.196; top +0.636
     - 0
     - partition +0.078 / +0.045; top +0.179 / +0.056
     - 0
     - 0
     - partition 572,955; top 379,387
     - the same make in a fresh clone of commit b5c3263, whose partition LEF states no gate on the 90 pins that climb
       above their layer inside. The partition's layout equals run 80's; its sign-off failed only ``rebuilt``, against
       run 80's committed LEF, so the top's sign-off did not run in the make. Own checks: whole-GDS antenna 0
       markers at both levels, flat timing passes against all registers (hold +0.055 / +0.023 ns). Its views were
       committed as ab6b7ee
   * - 83
     - both
     - sign-off
     - partition +0.196; top +0.636
     - 0
     - partition +0.078 / +0.045; top +0.179 / +0.056
     - 0
     - 0
     - partition 572,955; top 379,387
     - the same make in a fresh clone of commit ab6b7ee, which commits run 82's views; its layouts equal run 82's
       (same ``final.def`` checksums). Partition SIGNOFF PASS with ``--record`` (30 checks), top SIGNOFF PASS with
       ``--record`` (31 checks, 248.97 mW); partition ``--release`` PASS on the same build (31 checks) and top ``--release`` PASS at e0e54ef
       (32 checks).
       Own checks pass but the capacitance correlation (50.9% / 49.4%): antenna 0 markers at both levels, flat hold
       against all registers +0.055 / +0.023 ns (``antenna_latency_layout.rst``, ``run83_oot_trigger_final.png``)
