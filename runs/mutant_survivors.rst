Mutant survivors
================

Sign-off's mutants check passed its bars on both levels with the bench of commit 93567f3, but left survivors: 98, 100,
110, 0, 1 and 8 in the partition, and 14, 102 and 109 in the top. Each was either answered by a new check in the
testbench or shown to change nothing at the ports.

Settings loads
--------------

Three survivors are one fault in two places: the partition's ``boundary`` stuck at 1 in the load of a road window.
With ``time_window_active`` loaded on every cycle (partition 98), the time window reaches the road matcher one crossing
before the strip window. With ``strip_window_previous`` loaded on every cycle (partition 110, and top 102 in
``u_subsector_2``), hypotheses 1 and 2 of the last crossing before a load already use the new strip window. Either way one
crossing is processed with parts of two sets of settings, which the specification rules out (*Settings*). The bench did not
see it, because frames are sent not ready for ``FRAME_LATENCY + 2`` crossings after every load, and the reference model
leaves the load crossing open from one crossing early to two late.

The settings case now ends with one commit that changes both windows (strip 2 to 0, time 4 to 2). The commit is presented
so that the core copies load at the start of a known crossing. In the last crossing that the partitions process with the
old windows, every partition holds three roads, each placed across the current and kept words so that no other crossing
finds it:

============  ==========  ===================================================================
road          hypothesis  found with
============  ==========  ===================================================================
strip road    1           a strip window of 2 (strips 19 to 22)
time road     0           a time window of 2; with 4, a decoy 4 ticks late spoils the fit
plain road    2           either set
============  ==========  ===================================================================

The whole old set and the whole new set both find two candidates a partition, so the expected count in ``DROPPED`` (6)
holds whichever crossing the load reaches. A mixed set finds three or one, and the register read after the crossing shows
it. The case generator checks these counts for ``FIT_CANDIDATES`` 1 to 3 before it writes the case. On the mutant runs::

    98:   BENCH FAIL settings: read of 058: data 0000000a, expected 00000006 under mask ffffffff (core edge 3470, ...)
    110:  BENCH FAIL settings: read of 058: data 00000002, expected 00000006 under mask ffffffff (core edge 3470, ...)
    102:  BENCH FAIL settings: read of 058: data 00000005, expected 00000006 under mask ffffffff (core edge 3470, ...)

The settings run now simulates 30 us instead of 24 us. All twelve runs together took about 2 s of the 40 s budget.

Survivors that change no output
-------------------------------

Sign-off makes a register "never reset" by holding its reset input inactive (in ``mutants/mutated.v`` the reset net is
ORed with the mutant's select), so the register keeps its clock through a reset and loads its input there. The other
survivors can't reach a port:

``u_status_sync.data_out`` (top 14), ``u_mask_sync.data_out`` (partition 0)
    At the first edge of a reset the register loads ``first_stage``, which the reset holds at zero. Until that edge every
    register that reads it is in reset as well, in its own domain, so the old value is never used. The mask's other readers
    are the link clock gates, which then clock only registers in reset and a write port whose enable the reset holds low.

``u_link_receiver.pointer`` (top 109)
    The word count runs on through a link reset, while ``pointer_gray`` is cleared. After the release the Gray count goes on
    from another value. The ring monitor takes its reference only after the link has aligned again, and a link reset drops
    the alignment, so an offset in the count is never judged.

``u_link_receiver.crossing`` (partition 100)
    The crossing count runs on through a link reset, so the words before the first marker are written to other ring
    addresses. The station is unaligned until that marker, which reloads the count, and the start rule keeps it disabled
    until every slot that it reads has been written after the marker. The other users of the count act only while aligned.

``u_link_gate.enable`` stuck at 1 (partition 1), ``SCE`` of station 3's link gate stuck at 1 (partition 8)
    The station's link lane is never gated. While it is masked, the receiver writes empty words into the hit memory instead
    of leaving it as it was, and the start rule disables the station until those slots have been written again after the
    unmask. This only costs power.

The last run of each of these mutants (``mutants/runs/NUMBER.log``, the orbits case) ends with BENCH PASS, and so do
the core_reset, link_reset, link_phase and link_stop cases run by hand on 14, 109, 0 and 100, and a trial case that
masks and unmasks stations 1 and 3 of every partition in mid-traffic on 1 and 8. The trial case was not kept.

Before and after
----------------

=========  ==========================================  ===========================================
level      survivors before (bench of 93567f3)         survivors after
=========  ==========================================  ===========================================
partition  0, 1, 8, 98, 100, 110                       0, 1, 8, 100
top        14, 102, 109                                14, 109
=========  ==========================================  ===========================================

The draw is sign-off's default, with the same seed before and after. Coverage of the top passed on the new
bench (3 of 3 items). The gate-level runs were not repeated, because the build that these runs used held no netlists
(``error synth/build: files.synth: there is no file build/oot_trigger/synth.v``).
