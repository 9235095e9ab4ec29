Flat timing against the top's reference registers
=================================================

Run 37 times the routed netlists and extracted parasitics of run 32 (the top) and run 29 (the partition) flat, with
``tests/flat/run.sh`` of the commit that adds this record.

Cause
-----

The first flat run (run 32's record, ``top_first_signoff.rst``) missed hold by 0.097 ns at slow on the input ``bc0``
into ``u_crossing_timer.bc0_registered``, while the top's sign-off met hold by 0.062 ns. The constraints reference every
port budget to the register nearest the mean clock arrival. In the top's flow and sign-off each partition is a timing
view without registers, so the mean covers the top's registers alone. Read flat, the partitions' registers join the
mean, which then falls 0.7 ns earlier at slow, so every input delay starts earlier and a short input path loses the
same amount of hold.

Fix
---

The flat script now takes the mean over the top's registers by default, as the top's constraints do in their own
flow, and still times the flat reading of the budgets as a second reference. It prints the reference register of each
clock:

.. code-block:: text

   flat: clk_core budgets count from u_axi_regfile.align_sticky[3]$_DFF_PN0_/CLK (outside the partitions, mean of top registers)
   flat: clk_core budgets count from u_subsector_3/u_road_matcher.seed_valid[5]$_DFF_PN0_/CLK (inside the partitions, mean of all registers)

These are the registers that sign-off's own constraints name in run 34 (``timing/func/*/effective.sdc``):
``align_sticky[3]``, ``write_data[22]`` and ``u_release.data_out`` at slow, ``delay[45]``, ``committed[156]`` and
``u_release.data_out`` at fast. The flat script's ``top`` runs pick the same registers at each corner.

With the filter on the mean switched off in a scratch copy of the script, the ``top`` run stopped as it must:

.. code-block:: text

   flat: FAIL the clk_core reference u_subsector_3/u_road_matcher.seed_valid[5]$_DFF_PN0_/CLK lies inside a partition

Result
------

Slack in ns. The summary ends in ``FLAT FAIL`` because of the ``all`` rows.

=========== ======= =========== ========== ========= ================ ===============
Mode        Corner  Reference   Setup WS   Hold WS   Boundary setup   Boundary hold
=========== ======= =========== ========== ========= ================ ===============
func        slow    top         0.056      0.095     1.597            0.152
func        fast    top         3.548      0.047     3.548            0.084
scan_shift  slow    top         25.096     0.095     25.096           0.151
scan_shift  fast    top         27.706     0.047     27.706           0.084
func        slow    all         0.056      -0.097    2.070            0.152
func        fast    all         3.430      -0.008    3.430            0.098
scan_shift  slow    all         25.895     -0.097    25.895           0.151
scan_shift  fast    all         28.088     -0.008    28.088           0.098
=========== ======= =========== ========== ========= ================ ===============

Against the top's registers every mode and corner meets, and no path across a partition boundary is worse flat than
the top's sign-off reads it. Against all registers the ``bc0`` path still misses. A delay cell on that input would
close both readings. It has not been added, because the layout of run 32 is under sign-off, so the miss stays listed.

After the ECO
-------------

The top's ECO stage now gives the ``bc0`` register's input a ``sg13g2_dlygate4sd3_1`` (run 42, ``flow/eco/oot_trigger.tcl``).
Run 45 times that layout with the same script: every row passes, and the summary ends in ``FLAT PASS``.

=========== ======= =========== ========== ========= ================ ===============
Mode        Corner  Reference   Setup WS   Hold WS   Boundary setup   Boundary hold
=========== ======= =========== ========== ========= ================ ===============
func        slow    all         0.056      0.095     2.070            0.152
func        fast    all         3.430      0.047     3.430            0.098
scan_shift  slow    all         25.895     0.095     25.895           0.151
scan_shift  fast    all         28.088     0.047     28.088           0.098
=========== ======= =========== ========== ========= ================ ===============

The ``top`` rows are the same as before the ECO to the picosecond. The ``bc0`` path is no longer among the 20 worst hold
paths of ``clk_core`` at either reference, so its new slack was not read off.
