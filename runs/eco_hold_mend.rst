ECO hold mending
================

The ECO stage gives each hold endpoint that ``repair_timing -hold`` leaves short a ``sg13g2_dlygate4sd3_1`` on its own
load pin, where the endpoint's setup slack at slow is at least 1.5 ns. Neither level has needed an ECO round (runs 29
and 32 stop before the first round), so the procedure had never run. Run 39 exercised it on the partition's ECO
database with a script that took the procedure and its settings from the stage script itself (``tests/eco/mend_hold.tcl``
of commit 2d9b07a). The repository keeps no tests of its build scripts, so that script was removed once the fix had
been shown.

Cause and fix
-------------

The test raises the hold uncertainty of every clock by the level's hold WNS plus 0.03 ns, so that 14 endpoints miss
hold at fast, and calls the procedure. The procedure as first written looked up each endpoint's setup slack inside
the loop over the hold paths. That search frees the hold search's paths, and the next pass of the loop crashed
OpenROAD:

.. code-block:: text

   mend: hold WNS 0.054 ns, hold uncertainty raised by 0.084 ns
   Signal 11 received

The procedure now lists the endpoints with their hold slack first, and then looks up setup and inserts the cells.

Result
------

.. code-block:: text

   Hold on g_station[1].u_hit_memory.u_macro/B_ADDR[7]: -0.030 ns at fast, a delay cell on its pin (setup slack 7.143 ns)
   mend: g_station[1].u_hit_memory.u_macro/B_ADDR[7] hold -0.030 -> 0.232 ns, setup 7.143046, driven by eco_hold_1_012906/X
   mend: 14 delay cells inserted, 14 cells named for them
   MEND PASS

=================================  ==================  ================  ===========
Setup floor                        Endpoints missing   Delay cells       Result
=================================  ==================  ================  ===========
1.5 ns (the stage's)               14                  14                MEND PASS
10 ns (six endpoints below it)     14                  8                 MEND PASS
1.5 ns, the first procedure        14                  (crash)           exit 139
=================================  ==================  ================  ===========

Each mended endpoint gains about 0.25 ns of hold at fast, with its new nets unextracted. The test checks placement of
the cells on the right pins and their count, but not the detailed routing that follows in the stage. The fix changes
no layout of runs 29 and 32, because neither called the procedure.
