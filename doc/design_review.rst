Design review
=============

The plan was reviewed against the requirements before any design work, in three parts that each hunted one kind of failure
across the whole design: ordinary operation, limits and mode changes, and budgets. A second review of the plan added the
cases S1 to S5. Every finding below is settled in *Saola-OOT specification*, and the last column names the testbench run
(``+test=NAME`` of the top-level testbench, whose runs are listed in ``designs/oot_trigger.json``), model test or flow check that covers it. A finding whose cover has not run yet
says so.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One delay per station, subtracted from the read address, reads station 3 two crossings early for a muon of crossing
       100 with a lag of 40 ticks, and the three hypotheses read identical words.
     - serious
     - A delay ``d(s,h)`` per station and hypothesis. The word of ``R + floor(d/16)`` is read and ``d mod 16`` is taken
       from the fine time. The ring latency covers the largest lag plus the kept word and the link margin.
     - ``directed`` (the R1 muon gives one candidate in slot 100 with hypothesis 2; a case with three distinct delays);
       model test of the R1 example
   * - R2
     - Ring alignment on 9-bit counters flags a correct second marker, and sides that align in different orbits read 20
       crossings off.
     - serious
     - Both sides count the crossing within the orbit and address the ring with that count mod 512. Every marker is checked
       against the orbit's end.
     - ``orbits`` (three orbits with correct markers, a shifted marker, both resets released four crossings after ``bc0``);
       ``link_reset`` and ``core_reset``
   * - R3
     - A masked station's gated lane keeps feeding the ungated matcher its last hits, its write counter stops, and after
       unmask the ring returns old words.
     - serious
     - Only data registers, ports and the lane are gated. Counts, markers and the Gray count stay ungated. The mask is also
       applied as data, and an unmasked station waits out the start rule.
     - ``mask`` (one station masked for 1,000 crossings in traffic, then unmasked; all 16 masked)
   * - R4
     - After power-up or a link or core reset the core reads unwritten ring slots, and the frame builder sends slots written
       before the reset.
     - serious
     - Every crossing writes the ring and both buffer slots. A station is empty until the start rule is met, the ring monitor
       disables a stopped link, and frames are sent not ready for the frame latency plus two crossings after alignment.
     - ``link_reset``, ``core_reset``, ``link_stop``; the four-state power-up check ``tests/xcheck/run.sh``
   * - R5
     - A slot holds two candidates but a crossing can bring eight, and the keep rule was undefined.
     - serious
     - Keep the two best by quality, then partition, then strip, at every write and at the merge. Each slot has an overflow
       flag and ``DROPPED`` counts.
     - ``directed`` (three candidates in one crossing; a merge into a full slot)
   * - R6
     - A registered ``scan_en`` lags the partition's chains by two edges.
     - serious
     - ``scan_en`` and ``scan_mode`` reach the partitions unregistered, and scan ports are plain chain stages.
     - Scan shift and capture simulation of both levels' final netlists (``tests/scan/run.sh``, runs 38 and 46 of
       ``runs/README.rst``); the floorplan check traces every chain from ``scan_in`` to ``scan_out`` of the placed
       partition
   * - R7
     - With W = 2,520 um the gap between the partitions and the keep-out is 20 um, 82 tracks for about 200 signals.
     - serious
     - A gap of at least 80 um, so ``30 + partition width + 80 <= 2W/3``.
     - The top's floorplan check measures the gap from the partitions' east edges to the keep-out on the placed top of
       the build that ``make signoff`` signs off, and fails on its bad case, in which the south partition is moved 10 um
       east. CI runs only the partition's floorplan check, which does not measure the gap. The top's global route ends
       without overflow (run 31) and its detailed route without a DRC marker (runs 32 and 42).
   * - R8
     - A control reset or an AXI write changes the core copies in the middle of a crossing.
     - minor
     - Core copies load only at a crossing boundary, from committed values, and frames are sent not ready after each load.
     - ``ctrl_reset``, ``settings`` (a delay written in phase 1 and committed)
   * - R9
     - Asserting ``rst_link_n`` resets the Gray pointer in one step, so the core can sample a value that never existed.
     - minor
     - The ring monitor ignores the pointer while the link side is in reset or unaligned.
     - ``link_phase`` (``rst_link_n`` at random link phases: no spurious or sticky monitor flag)
   * - R10
     - The 52% starting utilization on the plan's base reads about 68% in the tools' figure.
     - minor
     - The base is stated (cells over core less macros and halos, because the macros are fixed), and the floorplan check
       prints both figures.
     - Floorplan check in CI
   * - R11
     - Registering the 544 link ports in the top would leave link-domain flip-flops in the top without a chain.
     - minor
     - Link ports pass the top unregistered and are registered once in the receivers. The top's few link-domain flip-flops
       get their own chain.
     - Floorplan check in CI: every chain of the placed partition on one clock domain, at most 600 flip-flops, and every
       scan flip-flop on a chain; the top's chains by the scan simulation of its final netlist (run 46)
   * - S1
     - One hypothesis per partition and crossing loses a slow muon when a prompt muon is also present.
     - serious
     - The vote works per road (candidates of one partition within one strip), and each partition keeps its two best roads.
     - ``directed`` (a prompt and a slow muon in one partition and crossing)
   * - S2
     - The kept word reaches crossing ``c - 2``, which a sign test puts into slot ``c - 1``.
     - serious
     - Candidates with an intercept outside -16 to 15 are discarded, because the neighbouring search covers them.
     - ``directed`` (delays 12 to 15 and a muon of word 99)
   * - S3
     - Delays written one register at a time, or a single change, mix settings within a crossing and across the pipeline.
     - serious
     - Settings are staged and committed together, and frames are sent not ready for the frame latency plus two crossings
       after each load.
     - ``settings`` (also one commit of both road windows, which a crossing processed with a mix of the two would show
       in ``DROPPED``)
   * - S4
     - The skew between the ``clk_core`` and ``clk_ctrl`` pins is seen by no sign-off check.
     - serious
     - The chip must hold the pins within 0.3 ns, and this figure is added to the setup and hold uncertainty of every path
       between the two clocks.
     - The functional constraints of both levels; sign-off timing of both routed levels (runs 43 and 44)
   * - S5
     - An asynchronous control reset changes the settings, or a status clear in flight, while ``clk_core`` samples them.
     - serious
     - The settings and the registers that carry a status clear are cleared synchronously by a control reset synchronized
       on both edges, so the change is a timed transfer.
     - ``ctrl_reset`` (a reset in mid-traffic, and resets 1.3 ns before the ``clk_core`` edge at which a clear of
       ``DROPPED`` and of ``CORE_ERROR`` acts). The sign-off crossings check does not judge reset-domain crossings, so the
       testbench is the only cover of the reset part
