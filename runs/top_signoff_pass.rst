Top sign-off pass
=================

Run 36 is one whole ``signoff run signoff/oot_trigger.toml -j 8 --record`` on the layout of run 32 (top, commits
2d2f50b and bf316a7) with the partition of run 29, on the configuration of commit a4b4d74. It gave SIGNOFF PASS in 28
minutes. The partition's own whole run on its GDS (``build/signoff/part_s3b``) had passed before it, so the top's DRC
and LVS took each partition instance as a black box that is clean on its own. That is why this DRC ended in 1,680 s,
where run 33, started before the partition's run on its rebuilt GDS, read every partition flat and had not ended after
two hours.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 107 s
           note: timed by the project's Liberty views as given, not flat: oot_subsector
   PASS  corners      12 of 12 items passed, 109 s
   PASS  clocks       22 of 22 items passed, 206 s
   PASS  power        5 of 5 items passed, 228 s
           note: each oot_subsector counts with the 54.29 mW of its own run
   PASS  routing      6 of 6 items passed, 304 s
   PASS  ir           2 of 2 items passed, 553 s
   PASS  lvs          11 of 11 items passed, 709 s
           note: black boxes, not checked inside: oot_subsector (passed in .../build/signoff/part_s3b/report.json)
   PASS  mutants      2 of 2 items passed, 842 s
   PASS  drc          3 of 3 items passed, 1680 s
           note: black boxes, not checked inside: oot_subsector (passed in .../build/signoff/part_s3b/report.json)
           note: density was not checked
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_crossing=3 synth_cells=16228 die_area_um2=1.0898e+07 core_area_um2=1.0893e+07
     cell_area_um2=3.5848e+05 wire_length_um=2.0513e+06 power_mw=243.56 period_ns=8.3167 setup_slack_ns=0.056291
     hold_slack_ns=0.062299 timed_endpoints=14029 exceptions=10 excepted_endpoints=4108 max_delays_ns=89.9
   SIGNOFF PASS oot_trigger: 30 passed; not applicable: frozen, rebuilt, faults, record

=====================  ===================  ===================
figure                 partition (run 29)   top (run 32)
=====================  ===================  ===================
setup WNS at slow      +0.092 ns            +0.056 ns
hold WNS               +0.054 ns            +0.062 ns
power                  54.3 mW              243.6 mW
cell area              556,240 um2          358,476 um2
sign-off               SIGNOFF PASS         SIGNOFF PASS
=====================  ===================  ===================

Notes and what was not checked
------------------------------

The top's timing reads each partition through its Liberty view, and its power and IR drop take each partition at its
own run's power, so both are estimates at the top. The partitions' insides are timed flat with the top only by
``tests/flat/run.sh`` (run 37, ``flat_reference.rst``). Sign-off did not check density. Three mutants survived the
draw (14, 102 and 109), within the check's bars. Mutant 21, a survivor in run 33, was proved to change no output this
time. The run recorded 14 figures in ``signoff.csv``, and four of them
(``timed_endpoints``, ``exceptions``, ``excepted_endpoints``, ``max_delays_ns``) are new rows.
