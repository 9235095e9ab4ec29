Partition: full sign-off of the third routed layout
===================================================

Run 18 of ``runs/README.rst``: ``signoff run signoff/oot_subsector.toml -j 5`` on the layout of run 17 (stage scripts of
commit c5ab837), with the configuration and pending rows of commit 7275fc8. Both modes, func and scan_shift, at the slow,
typical and fast corners. The verdict is SIGNOFF FAIL only because the pending row for slack, written for the second layout,
now covers nothing: the slack check itself passes. The console output::

    signoff 1.6d: oot_subsector (block, ihp-sg13g2); logs in /var/cache/saola-oot/build/signoff/sub-L3
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 23 s
            note: unread inputs that are listed: 1
    PASS  placement    3 of 3 items passed, 39 s
    PASS  antenna      1 of 1 items passed, 43 s
    PASS  equiv        6 of 6 items passed, 80 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  grid         7 of 7 items passed, 89 s
    PASS  crossings    4 of 4 items passed, 95 s
            note: crossings inside RM_IHPSG13_2P_512x32_c2_bm_bist, which takes unrelated clocks, are not seen
            note: mode scan_shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  parasitics   3 of 3 items passed, 141 s
    PASS  corners      12 of 12 items passed, 142 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    OPEN  electrical   8 of 19 items passed, 142 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst g_station[0].u_hit_memory.u_macro/A_DIN[9] 0.8629 ns (at most 0.5952), g_station[0].u_hit_memory.u_macro/A_DIN[12] 0.8019 ns (at most 0.5952) [open: hit-memory B_DOUT loads up to 109.6 fF (limit 64) and A_DIN slews up to 1.464 ns (limit 0.595) at slow; the read registers are not yet placed at the data pins and the write data is not buffere
            fail capacitance/func/slow_1p08V_125C: 17 pins over; worst g_station[0].u_hit_memory.u_macro/B_DOUT[11] 111.4 fF (at most 64), g_station[2].u_hit_memory.u_macro/B_DOUT[24] 90.76 fF (at most 64) [open: hit-memory B_DOUT loads up to 109.6 fF (limit 64) and A_DIN slews up to 1.464 ns (limit 0.595) at slow; the read registers are not yet placed at the data pins and the write data is not buffer
            fail slew/func/typ_1p20V_25C: 1 pins over; worst g_station[0].u_hit_memory.u_macro/A_DIN[9] 0.5053 ns (at most 0.476) [open: hit-memory B_DOUT loads up to 109.6 fF (limit 64) and A_DIN slews up to 1.464 ns (limit 0.595) at slow; the read registers are not yet placed at the data pins and the write data is not buffered at the macro]
            fail capacitance/func/typ_1p20V_25C: 13 pins over; worst g_station[0].u_hit_memory.u_macro/B_DOUT[11] 99.92 fF (at most 64), g_station[2].u_hit_memory.u_macro/B_DOUT[24] 81.49 fF (at most 64) [open: hit-memory B_DOUT loads up to 109.6 fF (limit 64) and A_DIN slews up to 1.464 ns (limit 0.595) at slow; the read registers are not yet placed at the data pins and the write data is not buffered
            fail capacitance/func/fast_1p32V_m40C: 6 pins over; worst g_station[0].u_hit_memory.u_macro/B_DOUT[11] 88.48 fF (at most 64), g_station[2].u_hit_memory.u_macro/B_DOUT[24] 72.26 fF (at most 64) [open: hit-memory B_DOUT loads up to 109.6 fF (limit 64) and A_DIN slews up to 1.464 ns (limit 0.595) at slow; the read registers are not yet placed at the data pins and the write data is not buffere
            fail slew/scan_shift/slow_1p08V_125C: 3 pins over; worst g_station[0].u_hit_memory.u_macro/A_DIN[9] 0.8629 ns (at most 0.5952), g_station[0].u_hit_memory.u_macro/A_DIN[12] 0.8019 ns (at most 0.5952) [open: hit-memory B_DOUT loads up to 109.6 fF (limit 64) and A_DIN slews up to 1.464 ns (limit 0.595) at slow; the read registers are not yet placed at the data pins and the write data is not b
            fail capacitance/scan_shift/slow_1p08V_125C: 17 pins over; worst g_station[0].u_hit_memory.u_macro/B_DOUT[11] 111.4 fF (at most 64), g_station[2].u_hit_memory.u_macro/B_DOUT[24] 90.76 fF (at most 64) [open: hit-memory B_DOUT loads up to 109.6 fF (limit 64) and A_DIN slews up to 1.464 ns (limit 0.595) at slow; the read registers are not yet placed at the data pins and the write data is not 
            fail slew/scan_shift/typ_1p20V_25C: 1 pins over; worst g_station[0].u_hit_memory.u_macro/A_DIN[9] 0.5053 ns (at most 0.476) [open: hit-memory B_DOUT loads up to 109.6 fF (limit 64) and A_DIN slews up to 1.464 ns (limit 0.595) at slow; the read registers are not yet placed at the data pins and the write data is not buffered at the macro]
            fail capacitance/scan_shift/typ_1p20V_25C: 13 pins over; worst g_station[0].u_hit_memory.u_macro/B_DOUT[11] 99.92 fF (at most 64), g_station[2].u_hit_memory.u_macro/B_DOUT[24] 81.49 fF (at most 64) [open: hit-memory B_DOUT loads up to 109.6 fF (limit 64) and A_DIN slews up to 1.464 ns (limit 0.595) at slow; the read registers are not yet placed at the data pins and the write data is not bu
            fail capacitance/scan_shift/fast_1p32V_m40C: 6 pins over; worst g_station[0].u_hit_memory.u_macro/B_DOUT[11] 88.48 fF (at most 64), g_station[2].u_hit_memory.u_macro/B_DOUT[24] 72.26 fF (at most 64) [open: hit-memory B_DOUT loads up to 109.6 fF (limit 64) and A_DIN slews up to 1.464 ns (limit 0.595) at slow; the read registers are not yet placed at the data pins and the write data is not b
            fail port_buffers: 166 ports meet logic with no buffer or pad between: cand_hypothesis[0], cand_hypothesis[1], cand_intercept[0], cand_intercept[1], cand_intercept[2] and 161 more [open: hit-memory B_DOUT loads up to 109.6 fF (limit 64) and A_DIN slews up to 1.464 ns (limit 0.595) at slow; the read registers are not yet placed at the data pins and the write data is not buffered at the macr
            note: antenna diodes count as capacitance, and not as fanout
    FAIL  slack        39 of 40 items passed, 142 s
            fail pending/*: nothing fails under the pending row oot_subsector:slack: remove the row
    PASS  bench        16 of 16 items passed, 149 s
            note: tested through a level above, as oot_trigger_tb.dut.u_subsector_0, oot_trigger_tb.dut.u_subsector_1, oot_trigger_tb.dut.u_subsector_2, oot_trigger_tb.dut.u_subsector_3
    PASS  macros       7 of 7 items passed, 235 s
            note: RM_IHPSG13_1P_256x48_c2_bm_bist is not placed at this level, so its views were not compared
    OPEN  clocks       14 of 16 items passed, 265 s
            fail slew/func/typ_1p20V_25C: 367.57 ps (at most 150), g_station[2].u_ring_monitor.u_status_sync.first_stage[2]$_DFF_PN0_/CLK; 20 of 2356 pins over [open: clock slew 365 ps (limit 150) at 16 synchronizer clock pins far from their tree's leaves]
            fail slew/scan_shift/typ_1p20V_25C: 367.57 ps (at most 150), g_station[2].u_ring_monitor.u_status_sync.first_stage[2]$_DFF_PN0_/CLK; 20 of 2356 pins over [open: clock slew 365 ps (limit 150) at 16 synchronizer clock pins far from their tree's leaves]
    PASS  constrained  19 of 19 items passed, 265 s
    PASS  exceptions   3 of 3 items passed, 265 s
    PASS  sdc          21 of 21 items passed, 265 s
    PASS  routing      6 of 6 items passed, 283 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
    PASS  lvs          10 of 10 items passed, 443 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
    PASS  coverage     3 of 3 items passed, 443 s
            note: 4 points in constant functions, or in code that constants switch off, are not counted
    PASS  power        4 of 4 items passed, 467 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  ir           2 of 2 items passed, 530 s
            note: static, with ideal supplies: VDD over its 138 pin shapes on TopMetal1; VSS over its 138 pin shapes on TopMetal1
    PASS  gatesim      24 of 24 items passed, 564 s
    PASS  rtl          7 of 7 items passed, 632 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 5 of 8765 compare points rest on 20000 random cycles (g_fit[0].u_line_fit.slope_fifths[5], g_fit[0].u_line_fit.slope_fifths[6], g_fit[0].u_line_fit.slope_fifths[7] and 2 more)
    PASS  mutants      2 of 2 items passed, 940 s
            note: survivor 0 (all): rtl/sync_2ff.sv:14: u_mask_sync.data_out is never reset
            note: survivor 1 (all): rtl/oot_subsector.sv:243: g_station[1].u_link_gate.enable stuck at 1
            note: survivor 8 (all): rtl/clock_gate.sv:10: g_station[0].u_core_gate.scan_en stuck at 1 at pin SCE of g_station[3].u_link_gate.u_gate
            note: survivor 98 (control): rtl/oot_subsector.sv:175: g_station[0].u_ring_monitor.boundary stuck at 1 as the condition of 'end else if (boundary) begin', in the logic of time_window_active
            note: survivor 100 (control): rtl/link_receiver.sv:86: g_station[1].u_link_receiver.crossing is never reset
            note: survivor 110 (control): rtl/oot_subsector.sv:175: g_station[0].u_ring_monitor.boundary stuck at 1 as the condition of 'end else if (boundary) begin', in the logic of strip_window_previous
    PASS  drc          3 of 3 items passed, 1143 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for oot_subsector: run once with --record, and commit it [open: runs/signoff.csv gets its row from a run with --record once the partition's figures settle]
    figures: bench_cycles_per_crossing=3 synth_cells=34089 die_area_um2=1.6439e+06 core_area_um2=1.6232e+06 cell_area_um2=5.5385e+05 wire_length_um=2.8831e+06 power_mw=54.193 period_ns=8.3167 setup_slack_ns=0.10327 hold_slack_ns=0.054022 timed_endpoints=14407 exceptions=14 excepted_endpoints=4678 max_delays_ns=48.317
    SIGNOFF FAIL oot_subsector (not signed off): 26 passed; failed: slack; open: clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

What it shows
-------------

- Setup +0.103 ns and hold +0.054 ns at the worst corners, in both modes; every check of function, equivalence, layout,
  DRC and LVS passes without a waiver.
- Clock slew: 20 clock pins over 150 ps at the typical corner, up to 367.6 ps, all registers that the tree builder left on
  upper-level nets or at the far end of a leaf (the ring monitors' synchronizer first stages, the link receivers' status
  registers, some read registers).
- Electrical: ``B_DOUT`` of the hit memories loaded with up to 111.4 fF against 64 fF, because placement left read
  registers up to 320 um from their pins; ``A_DIN`` slews up to 0.863 ns against 0.595 ns, driven by hold delay cells
  near the receivers' registers; 166 ports with no buffer between the port and logic.

The next layout answers each of these in the flow (``doc/floorplan.rst``, sections SRAM read margin and Clocking).
