Frame cadence, station fault, ring monitor and status clear: the new layout
===========================================================================

Four faults of the signed-off RTL were mended together, and both levels were laid out again from a clean checkout
(run 78). Each mend has a test in the top-level testbench that fails on the RTL of commit 56c5164 and passes on the new
RTL.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - fault
     - mend
     - test, and what the old RTL printed
   * - A ``bc0`` whose registered cycle is a phase 0 held the frame in flight for four cycles and dropped the next
       frame, because ``frame_builder`` sent only after a phase-1 cycle
     - ``frame_builder`` follows the phase-0 slot read to the cycle that returns its data. The same doubled phase 0
       merged and counted a crossing twice in ``crossing_assign``, which now merges once after each new slot
       (commit 5617423)
     - every case aligns this way; ``orbits`` also realigns so, with a ready frame in the cut crossing. Old RTL:
       ``no frame_start where the frame of crossing 3545 was due`` in all twelve runs
   * - Ready frames without the station fault bit lacked the hits of crossings processed while a station was not
       enabled, and the bit showed the enables of the crossing before the one that sent the frame
     - ``crossing_assign`` keeps a station fault flag beside each buffer slot, set from the enables and the mask of
       the two core crossings that process it, as the overflow flag is (commit 5617423)
     - ``link_reset``, ``mask`` and ``orbits``. Old RTL, ``link_reset``: ``frame 16000000008c006c0, expected
       16000000008c006c4``
   * - The ring monitor judged single samples of a distance that alternates within each crossing, so a legal drift of
       0.43 crossing, or one missed link edge, faulted every station
     - the monitor judges each word's position in core cycles against that of the first new word (four cycles early
       to six late), and a count of quiet cycles finds a stop (commits 1b06c39 and 6ed5a1b)
     - see below
   * - A control reset during a status clear could leave part of the clear done, because the clear's control-domain
       registers were reset asynchronously
     - the clear request and the write registers are cleared by the synchronized copy of the control reset that
       clears the settings, and the write registers load at the handshake (commit f6530ed)
     - ``ctrl_reset``, two resets 1.3 ns before the clearing edge. Old RTL: ``read of 058: data 00000008, expected
       00000000``

The ring monitor's two inputs of the fault report are in the bench: ``link_phase`` starts the link 6.4 ns after a
``clk_core`` edge and drifts it 40 ps later a link cycle for 460 crossings (0.74 crossing), and ``link_reset`` misses
one link edge at crossing 300 with traffic. On the old monitor (56c5164's, put back for the run only):

.. code-block:: text

   BENCH FAIL link_phase: frame 11150000000000004, expected 11150000000000000 under mask 3ffffffffffffffff (core edge 947)
   BENCH FAIL link_reset: frame 111a0000009289dd4, expected 111a0000009289dd0 under mask 3ffffffffffffffff (core edge 962)

Both pass on the new monitor. ``link_phase`` also adds a missed edge on top of the drift (a fault), and ends with an
early link that misses two edges, which only the quiet-cycle count finds. ``link_stop`` drifts its link 3.5 cycles
early before the stop for the same reason. A scratch simulation of the monitor alone, over 20 link phases and reset
offsets, gave these figures for the monitor of commit 8b079f1 (the same for 1b06c39 and 6ed5a1b):

==========================================  ==============================  ==============================
input                                       old monitor (56c5164)           new monitor
==========================================  ==============================  ==============================
drift 40 ps a link cycle, later             fault after 25 to 46 ns         fault after 32.9 to 38.4 ns
drift 40 ps a link cycle, earlier           not run                         fault after 36.6 to 42.6 ns
one missed edge                             fault in 4 of 24 cases          no fault
stop, fault after the last link edge        10.1 to 12.75 core cycles       10.1 to 10.75 core cycles
==========================================  ==============================  ==============================

One crossing is 24.95 ns, so the new monitor never faults on a drift below one crossing.

The reference model was corrected where these tests showed it wrong: the ring monitor's fault rule (a stop, or a move of
five core cycles or more), the link's drift and the write two link edges after a word is taken, and the time at which a
link marker reaches the enable rule (the link edge after the sampling edge plus the two-flop synchronizer). The last
one had been a crossing late since the model's first version, hidden by a one-crossing leeway on the station fault bit
that the per-slot flag removed.

Layout
------

Run 75 laid out the partition on the first monitor mend (commit 1b06c39), which placed every word on eleven bits
modulo three ring lengths. The partition grew by 786 logic cells and its placement fell apart: setup -1.811 ns after
placement, and global route stopped on ``FLW-0050`` at -1.627 ns. The worst paths ran from the stations' lanes and
enables into the road matcher's ``seed_time`` registers, zigzagging from x = 1,640 to 70 and back to 830 um. Probe 76
placed the old monitor with the same flow at -0.029 ns, the figure of earlier builds, so the flow was unchanged.
Commit 6ed5a1b summed the drift on a few bits (probe 77: -0.131 ns after placement).

Run 78 laid out commit f2180b5 with that monitor. The partition closed (setup +0.185 ns, hold +0.048 ns at its
finish) but its floorplan, sized at 52% starting utilization, made it 1,784.40 x 929.88 um and the top 2,850 x 3,990
um, past both die-area goals. The partition's sign-off failed ``goals`` (``die_area_um2: 1.6593e+06 (at most
1.644e+06)``), and the top, on that larger outline, stopped in antenna repair with ``GRT-0232``. Commit 8b079f1 took
18 flip-flops a station out of the monitor again, and commit a9beb79 keeps the partition's die at the frozen outline.
Run 79 is ``make -k -j4 signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=6`` in a fresh clone of commit a9beb79, started
at 22:01 UTC.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - partition
     - logic cells
     - start area (um2)
     - die (um)
     - placement WNS (ns)
     - result
   * - old monitor (probe 76)
     - 26,146
     - 506,724
     - 1,746.60 x 941.22
     - -0.029
     - \-
   * - 1b06c39 (run 75)
     - 26,932
     - not read
     - 1,784.40 x 929.88
     - -1.811
     - stopped at global route
   * - 6ed5a1b (run 78)
     - 26,712
     - 513,620
     - 1,784.40 x 929.88
     - -0.131
     - die area over its goal
