Sign-off from a fresh checkout
==============================

Runs 48 and 49 are ``make signoff`` in a fresh clone of the repository, with its own build folder, on 8 threads a
stage. It rebuilds both levels from synthesis to GDS and then runs ``signoff run`` at both levels, the four-state
power-up check, the scan simulation of both final netlists and flat timing.

Run 48, stopped
---------------

Run 48 started at commit ebb398f. Every stage of the partition came out byte for byte equal to the main build's
(``synth.v`` to ``final.odb`` and the routed views), but the top's placement then ran on the partition's placement views.
In a clean build, the partition's placement views were first needed by the top's floorplan, after the routed views had
already been copied over them in the same make, so they overwrote the copy:

.. code-block:: text

   oot_subsector views: done in 31 s
   oot_trigger floorplan: running, log in build/oot_trigger/logs/floorplan.log

   build/oot_subsector/views/oot_subsector_slow.lib      area : 1134864.750   (placement view, written last)
   build/oot_subsector/views_routed/oot_subsector_slow.lib  area : 1592378.250

The run was stopped during the top's placement. Commit 0ecfa7f adds ``signoff`` and ``handoff`` to the goals that put
the top on the routed views, and commit c3b1d0d makes the partition's views stage depend on its placement views, so
the copy always comes last.

Run 49, resumed
---------------

Run 49 resumed ``make signoff`` in the same folder at commit 6512d54, where the partition's stages, stamped by the hash
of their inputs, were kept. The routed views were copied again, and the top was built from its floorplan on them. Its
databases equal the main build's at every stage from floorplan to ``final.odb``, ``final.def`` and ``final.v``, except
``cts.odb``, whose bytes differ while the global route built on it is equal. The GDS files differ in their time stamps.

.. code-block:: text

   SIGNOFF PASS oot_subsector: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS oot_trigger: 30 passed; not applicable: lock, frozen, rebuilt, faults
   XCHECK PASS
   SCAN PASS
   SCAN PASS
   FLAT PASS

=====================  ===================  ===================
figure                 partition            top
=====================  ===================  ===================
setup WNS at slow      +0.092 ns            +0.056 ns
hold WNS               +0.054 ns            +0.062 ns
power                  54.3 mW              243.6 mW
DRC                    891 s, clean         1,496 s, clean
LVS                    clean                clean
=====================  ===================  ===================

Not checked
-----------

The clone has no locked limits beside it, so the ``lock`` check was not applicable in this run; ``signoff lock`` in the
main checkout passes. Run 49 is not a single run from a clean checkout, because it kept the partition that run 48 had
built at ebb398f. The partition's inputs are the same at 6512d54 and at c3b1d0d, and a clean run at c3b1d0d has not
been made. Density was not checked.
