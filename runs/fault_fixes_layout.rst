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
