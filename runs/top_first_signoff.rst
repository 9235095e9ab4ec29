Top level: first sign-off runs
==============================

All on the top's first routed layout (run 32, ``top_first_layout.rst``) and the partition's fourth layout as rebuilt at
commit bf316a7, whose own whole run passed (``signoff run signoff/oot_subsector.toml``: SIGNOFF PASS, 30 checks passed,
setup +0.092 ns, hold +0.054 ns, 54.3 mW). Console lines are quoted as printed.

Run 33: the whole run
---------------------

``signoff run signoff/oot_trigger.toml -j 8``, configuration of commit 2d2f50b. Every check but drc had reported when
this record was written::

    FAIL  structure    4 of 6 items passed, 30 s
            fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": axi_bresp[0], axi_rresp[0]
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
    FAIL  crossings    1 of 2 items passed, 48 s
            fail unlisted/func: 6 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_core_reset.u_release.first_stage (clk_core), ...
    ERROR lvs          11 of 12 items passed, 796 s
            error inside/oot_subsector: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

and PASS for lock, design, size, equiv, placement, bench, antenna, grid, electrical, parasitics, slack, corners,
coverage, clocks, constrained, exceptions, gatesim, sdc, macros, routing, power, rtl, ir and mutants.

- structure and crossings: the configuration lacked entries for what the design does on purpose: the register file
  answers only OKAY (00) and SLVERR (10), its registers are 32-bit words, and each reset is released through a
  two-flop synchronizer. Commit a4b4d74 lists them, with their reasons.
- lvs: the partition's finish stage had run again at 18:33 (commit bf316a7 changed it), and its whole run on that GDS
  ended only after this check had looked for it.

Run 34: every check but drc
---------------------------

``signoff run signoff/oot_trigger.toml --only`` with every check but drc, ``-j 6``, configuration of commit a4b4d74::

    PASS  structure    7 of 7 items passed, 18 s
    PASS  crossings    5 of 5 items passed, 24 s
    PASS  slack        39 of 39 items passed, 96 s
    PASS  power        5 of 5 items passed, 220 s
            note: each oot_subsector counts with the 54.29 mW of its own run
    PASS  clocks       22 of 22 items passed, 261 s
    PASS  ir           2 of 2 items passed, 344 s
    PASS  lvs          11 of 11 items passed, 520 s
            note: black boxes, not checked inside: oot_subsector (passed in .../build/signoff/part_s3b/report.json)
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for oot_trigger: run once with --record, and commit it
    figures: bench_cycles_per_crossing=3 synth_cells=16228 die_area_um2=1.0898e+07 core_area_um2=1.0893e+07
      cell_area_um2=3.5848e+05 wire_length_um=2.0513e+06 power_mw=243.56 period_ns=8.3167 setup_slack_ns=0.056291
      hold_slack_ns=0.062299 timed_endpoints=14029 exceptions=10 excepted_endpoints=4108 max_delays_ns=89.9
    SIGNOFF FAIL oot_trigger (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, faults; not run: drc

Every other check of the run passed. Run 35 (``--only lock,size,placement,routing,slack,power,ir,bench,goals,record
--record``) wrote the top's row to ``runs/signoff.csv``.

Not yet shown
-------------

No single whole run of the top has passed. The DRC of run 33 is the only DRC of this GDS, and its DRC had not ended at landing: the front-end, back-end and well decks and the extra-rule decks 1, 2, 4 and 5 had reported no violation, deck 3 was still running after 61 minutes, and deck 0 had left no report (reports
in ``build/signoff/top_s3/drc``; not quoted here, since the check itself had not reported). The power and IR figures take each partition at its own run's power, as
sign-off notes, so they are estimates. Flat timing of both levels (``tests/flat/run.sh``) misses hold by 0.097 ns at
slow and 0.008 ns at fast on one path, the port ``bc0`` into ``u_crossing_timer.bc0_registered``: the flat constraints
reference that port's minimum input delay to the mean clock arrival over every register, the partitions' included
(3.596 ns at slow), where the top's constraints use the top's own registers. Setup is +0.056 ns flat, and every
crossing of a partition boundary meets (hold 0.098 ns or more at fast, setup 2.07 ns or more at slow).

Run 36 (``top_signoff_pass.rst``) then passed whole on the same layout.
