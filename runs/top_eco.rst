Top ECO on the crossing-zero marker and sign-off of both levels
===============================================================

Run 42 takes run 32's routed top through the ECO stage of commit ebb398f. Flat timing had read the port budgets against
the mean clock arrival over every register and found the input ``bc0`` 0.097 ns short of hold at its register
(``flat_reference.rst``). The top's ECO settings, ``flow/eco/oot_trigger.tcl``, name that register's ``D`` pin, and the
stage gives it the hold list's ``sg13g2_dlygate4sd3_1`` in its first round. Its setup slack is over 4 ns.

Layout
------

From ``build/oot_trigger/reports/eco_summary.rpt``::

    Extracted before ECO round 1: setup WNS 0.056 ns, hold WNS 0.056 ns
    Extracted before ECO round 2: setup WNS 0.056 ns, hold WNS 0.062 ns
    ECO rounds run 1
    Hold endpoints given a delay cell on their pin 0
    Named pins given a delay cell 1
    Detailed route DRC markers 0
    Antenna violations 0

The round took 296 s, most of it in the incremental detailed route. The finish stage then wrote the new GDS with the
partition's. The partition's ECO stage ran again because its script had changed (``eco_hold_mend.rst``), found nothing to
do and wrote a database byte for byte equal to run 29's, so its finish stage, GDS and views were kept.

=======================  =====================  =====================
figure                   run 32                 run 42
=======================  =====================  =====================
cells                    21,669                 21,671
cell area                358,476 um2            358,498 um2
setup WNS at slow        +0.056 ns              +0.056 ns
hold WNS (sign-off)      +0.062 ns              +0.062 ns
power (sign-off)         243.56 mW              243.57 mW
flat hold, all registers -0.097 ns              +0.047 ns
=======================  =====================  =====================

Sign-off
--------

Both levels were signed off again with the bench of commit ebb398f, which adds the mixed road window test
(``mutant_survivors.rst``). Run 43 is the whole top run (``-j 8 --record``, 30 checks) and run 44 the whole partition run
on run 29's GDS (``-j 6 --record``, 29 checks)::

    SIGNOFF PASS oot_subsector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS oot_trigger: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's DRC took 2,083 s and its LVS 835 s, with each partition a black box that its own run found clean. Mutants left
survivors 0, 1, 8 and 100 in the partition and 14 and 109 in the top, each shown in ``mutant_survivors.rst`` to reach no
port. Flat timing passed at both references (run 45) and the scan simulation on the top's new netlist passed (run 46).

Not checked
-----------

Sign-off did not check density. The top's power and IR drop take each partition at its own run's power. The new slack
of the ``bc0`` path itself was not read off, since it is no longer among the worst 20 hold paths of its group.
