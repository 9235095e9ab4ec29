Partition: sign-off of the fourth routed layout
===============================================

Runs 25 and 28 of ``runs/README.rst``. The layout is run 24, built by the stage scripts of commit c4cc7b5. Run 25 was
``signoff run signoff/oot_subsector.toml -j 6 --record``, which wrote ``runs/signoff.csv``; its only failures were the
pending rows of the earlier layouts, which covered nothing any more. Run 28 is ``signoff run signoff/oot_subsector.toml
-j 8`` with those rows removed (commit 8155014), both modes at the slow, typical and fast corners. Its console output::

    signoff 1.6d: oot_subsector (block, ihp-sg13g2); logs in /var/cache/saola-oot/build/signoff/sub-L6
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 15 s
            note: unread inputs that are listed: 1
    PASS  placement    3 of 3 items passed, 16 s
    PASS  grid         7 of 7 items passed, 26 s
    PASS  crossings    4 of 4 items passed, 37 s
            note: crossings inside RM_IHPSG13_2P_512x32_c2_bm_bist, which takes unrelated clocks, are not seen
            note: mode scan_shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  bench        16 of 16 items passed, 44 s
            note: tested through a level above, as oot_trigger_tb.dut.u_subsector_0, oot_trigger_tb.dut.u_subsector_1, oot_trigger_tb.dut.u_subsector_2, oot_trigger_tb.dut.u_subsector_3
    PASS  equiv        6 of 6 items passed, 45 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  antenna      1 of 1 items passed, 59 s
    PASS  parasitics   3 of 3 items passed, 62 s
    PASS  corners      12 of 12 items passed, 64 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  electrical   19 of 19 items passed, 64 s
    PASS  slack        39 of 39 items passed, 64 s
    PASS  macros       7 of 7 items passed, 96 s
            note: RM_IHPSG13_1P_256x48_c2_bm_bist is not placed at this level, so its views were not compared
    PASS  clocks       16 of 16 items passed, 105 s
    PASS  constrained  19 of 19 items passed, 105 s
    PASS  sdc          21 of 21 items passed, 105 s
    PASS  exceptions   3 of 3 items passed, 105 s
    PASS  coverage     3 of 3 items passed, 105 s
            note: 4 points in constant functions, or in code that constants switch off, are not counted
    PASS  routing      6 of 6 items passed, 151 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
    PASS  gatesim      24 of 24 items passed, 167 s
    PASS  power        4 of 4 items passed, 172 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  ir           2 of 2 items passed, 214 s
            note: static, with ideal supplies: VDD over its 138 pin shapes on TopMetal1; VSS over its 138 pin shapes on TopMetal1
    PASS  rtl          7 of 7 items passed, 226 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 5 of 8765 compare points rest on 20000 random cycles (g_fit[0].u_line_fit.slope_fifths[5], g_fit[0].u_line_fit.slope_fifths[6], g_fit[0].u_line_fit.slope_fifths[7] and 2 more)
    PASS  lvs          10 of 10 items passed, 276 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
    PASS  mutants      2 of 2 items passed, 284 s
            note: survivor 0 (all): rtl/sync_2ff.sv:14: u_mask_sync.data_out is never reset
            note: survivor 1 (all): rtl/oot_subsector.sv:243: g_station[1].u_link_gate.enable stuck at 1
            note: survivor 8 (all): rtl/clock_gate.sv:10: g_station[0].u_core_gate.scan_en stuck at 1 at pin SCE of g_station[3].u_link_gate.u_gate
            note: survivor 98 (control): rtl/oot_subsector.sv:175: g_station[0].u_ring_monitor.boundary stuck at 1 as the condition of 'end else if (boundary) begin', in the logic of time_window_active
            note: survivor 100 (control): rtl/link_receiver.sv:86: g_station[1].u_link_receiver.crossing is never reset
            note: survivor 110 (control): rtl/oot_subsector.sv:175: g_station[0].u_ring_monitor.boundary stuck at 1 as the condition of 'end else if (boundary) begin', in the logic of strip_window_previous
    PASS  drc          3 of 3 items passed, 784 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_crossing=3 synth_cells=34089 die_area_um2=1.6439e+06 core_area_um2=1.6232e+06 cell_area_um2=5.5624e+05 wire_length_um=2.8459e+06 power_mw=54.285 period_ns=8.3167 setup_slack_ns=0.091922 hold_slack_ns=0.054211 timed_endpoints=14400 exceptions=14 excepted_endpoints=4664 max_delays_ns=48.317
    SIGNOFF PASS oot_subsector: 30 passed; not applicable: frozen, rebuilt, levels, faults
