Top level: first routed layout
==============================

Run 32: commit 2d2f50b for the stages up to the ECO and bf316a7 for the finish stage, on the routed views of the
partition's fourth layout as rebuilt in run 29 (each corner's view written in a session of its own). The stages to
global route are those of run 31, with the same figures; the top's own global route tolerance of 0.4 ns let it go
on to detailed routing.

Stage figures (slow corner 1.08 V, 125 C for setup; slow and fast for hold; functional mode)::

    clock tree     slow: setup WNS 0.436 ns, hold WNS 0.080 ns; fast: hold WNS 0.022 ns
    global route   slow: setup WNS -0.324 ns, TNS -2.956 ns, hold WNS -0.311 ns; fast: hold WNS -0.147 ns
                   overflow 0 before and after the repairs
    detailed route Partition antenna diodes: 1264
                   Extracted before repair 1: setup WNS -0.190 ns, hold WNS -0.371 ns
                   Extracted before repair 2: setup WNS 0.112 ns, hold WNS 0.025 ns
                   slow: setup WNS 0.056 ns, TNS 0.000 ns, hold WNS 0.086 ns, TNS 0.000 ns
                   fast: setup WNS 3.579 ns, TNS 0.000 ns, hold WNS 0.062 ns, TNS 0.000 ns
                   Cell area 358476 um2 without fill, 21669 cells, 535 clock buffers, 1085 delay cells,
                   1321 antenna cells
                   Detailed route DRC markers 0, antenna violations 0, run time 3047 s
    ECO            Extracted before ECO round 1: setup WNS 0.056 ns, hold WNS 0.056 ns (no round needed)
    finish         slow: setup WNS 0.056 ns, hold WNS 0.086 ns; fast: setup WNS 3.509 ns, hold WNS 0.056 ns
                   Left out of the DEF: 2 placement blockages and 6 routing obstructions

The first repair round on the extracted wires inserted 72 buffers and 15 hold buffers and took hold from -0.371 to
+0.025 ns; the stuck status-register endpoints of the global route (RSZ-0064 there) were repaired on the extracted
wires. The detailed router went from 8,197 violations in its first pass to none. Antenna repair added 20 diodes on the
global routes and 37 more over three rounds on the detailed routes (14, 1 and 10 nets), after the 1,264 placed beside
the partitions' pins before global routing.

The first stream-out stopped on the DEF's blockages, which the GDS map has no layer for::

    Warning: No mapping for layer 'Metal1', purpose 'BLK' - layer is ignored (line=243062, cell=, file=final.def)
    Warning: No mapping for purpose 'BLOCKAGE' - layer is ignored (line=243068, cell=, file=final.def)
    Error: finish.tcl, 41 FLW-0049

The finish stage now leaves blockages out of the DEF it streams (the saved database keeps them); the top's GDS,
with the partition's GDS merged, is 92 MB.

Picture: ``oot_trigger_final.png``. Sign-off of this layout: ``top_first_signoff.rst``.
