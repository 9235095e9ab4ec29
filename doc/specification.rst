Saola-OOT specification
=======================

Saola-OOT is the out-of-time muon segment trigger of a barrel RPC sector trigger ASIC on IHP SG13G2. One chip serves one
wheel sector, and 60 chips cover the barrel. The block finds slow muons: hits from four stations arrive on links once per
bunch crossing, are stored in ring memories, are read back three times per crossing under three velocity hypotheses, and are
fitted as straight lines in time against radius. The best candidates are voted, cleaned of ghosts, assigned to their crossing
and sent out in a 66-bit frame at a fixed latency.

The core clock runs at 120.24 MHz, three times the crossing rate, so every unit has a three-cycle schedule and nothing ever
stalls. The block accepts one crossing every three core cycles.

The design has two levels. The top level ``oot_trigger`` holds four identical hardened partitions ``oot_subsector``, one per
subsector of 64 strips (``u_subsector_0`` in the north to ``u_subsector_3`` in the south). It contains 17 SRAM macros: four hit
memories in each partition and one crossing buffer in the top. The ports and registers are tabled in the interface
description (*Saola-OOT interface*), which you need beside this document.

Numbers and units
-----------------

============================  =====================================================================
quantity                      value
============================  =====================================================================
crossing                      24.9501 ns, three core cycles (phases 0, 1 and 2)
orbit                         3,564 crossings, numbered 0 to 3563
tick                          1/16 of a crossing (1.559 ns), the unit of fine time and delay
station                       ``s`` = 0 to 3 inside a partition, station ``4p + s`` on the top
partition                     ``p`` = 0 (north) to 3 (south)
hypothesis                    ``h`` = 0 to 2, processed in phase ``h`` of each crossing
candidates fitted             ``FIT_CANDIDATES`` per hypothesis and partition (package ``oot_pkg``)
============================  =====================================================================

``FIT_CANDIDATES`` is set once for the design, within 1 to 3, and the top never overrides it.

Clocks and resets
-----------------

=============  ============  =========================================================================
clock          period        use
=============  ============  =========================================================================
``clk_core``   8.3167 ns     partitions and top, from the chip's PLL
``clk_ctrl``   16.6334 ns    AXI4-Lite port and register file; ``clk_core`` divided by two outside
``clk_link``   24.9501 ns    link receivers and the write ports of the hit memories; asynchronous
=============  ============  =========================================================================

``clk_ctrl`` is divided from ``clk_core`` in the chip's clock block. Its rising edges are aligned with rising edges of
``clk_core`` at the pins, so the two are timed as related clocks and every transfer between them is an ordinary timed path.
The chip must hold the skew between the two pins within 0.3 ns at every corner. The constraints add this figure to the
uncertainty of every path between them (see *Saola-OOT constraints*). ``clk_link`` is frequency-locked to the crossing rate but
has no fixed phase, and every signal that crosses from it passes a synchronizer or the hit memory.

Each clock domain has its own reset port (``rst_core_n``, ``rst_ctrl_n``, ``rst_link_n``). A reset is asserted
asynchronously and released through a two-flop reset synchronizer in the top, and the synchronized reset reaches every register
of that domain, partitions included. A partition therefore leaves reset on the same cycle as the top. In scan mode
(``scan_mode`` = 1) each synchronizer is bypassed, so the reset port drives the domain directly.

The control settings and the registers that carry a status clear into the core (the write's address, data and strobes,
and the clear request) are an exception. They are cleared synchronously, by a copy of ``rst_ctrl_n`` that is synchronized
on both edges, so a control reset changes them on a ``clk_ctrl`` edge and their transfer into ``clk_core`` stays a timed
path.

What a reset of one domain alone does:

=================  ===========================================================================================
reset              effect
=================  ===========================================================================================
``rst_link_n``     The link receivers lose alignment and the ring monitors stop judging their pointers. Every
                   station is empty until it has aligned again and the start rule below has been met. Frames keep
                   coming, and the other domains run on.
``rst_core_n``     The whole trigger pipeline stops. ``frame_start`` and ``frame_data`` are held low. The core
                   copies of the settings return to their defaults and load the committed settings at the first
                   crossing boundary after the release. The core is unaligned until the next ``bc0``, and frames are
                   sent not ready until the frame latency has passed after that. The ring monitors' faults are
                   cleared, and each monitor judges again from the next alignment. The register file keeps its
                   settings and keeps answering, and its status registers read their reset values.
``rst_ctrl_n``     The AXI4-Lite port is idle and accepts nothing. Every setting returns to its default, and the core
                   loads the defaults at the next crossing boundary while the trigger keeps running.
=================  ===========================================================================================

No port accepts a transfer while the logic behind it is in reset. The AXI4-Lite ready signals are low while the control
domain is in reset, link words are ignored while the link domain is in reset, and ``bc0`` is ignored while the core is in reset.
A reset ends when its synchronizer releases the domain, two edges of its clock after the pin rises, so ``bc0`` is taken from
the third ``clk_core`` edge after ``rst_core_n`` rises and ignored before it.
In the first cycle after a reset ends, each port works normally: an AXI transaction can be accepted, a link word with its
marker aligns the station, and ``bc0`` aligns the core.

Core timing
-----------

The core counts phases (0 to 2) and crossings (0 to 3563). After a core reset the first cycle is phase 0 of crossing 0,
unaligned. ``bc0`` is a one-cycle pulse on ``clk_core``. When it is sampled high at clock edge ``E``, the core aligns: phase 0
of crossing 0 begins at edge ``E + 2``, so phase ``h`` of crossing ``c`` begins at edge ``E + 2 + 3c + h`` (the two cycles are
the marker's register beside its pin and a second one at every user, partitions included). A ``bc0`` that finds the counters
anywhere but at phase 2 of crossing 3563, while the core is already aligned, sets the core alignment error and realigns the
counters. The core is aligned from its first ``bc0`` after reset onwards.

Link words and the ring
-----------------------

Each station receives one 32-bit word per crossing on ``clk_link``, with ``link_valid`` and ``link_bc0``. The word holds up
to three hits:

==========  ===========================================================
bits        field
==========  ===========================================================
[31:30]     number of hits, 0 to 3
[29:20]     hit 2: strip [29:24], fine time [23:20]
[19:10]     hit 1: strip [19:14], fine time [13:10]
[9:0]       hit 0: strip [9:4], fine time [3:0]
==========  ===========================================================

A word fails its check when a hit field at or above the number of hits is not zero. A word is stored as received when
``link_valid`` is high and the check passes, and as zero otherwise. A failed valid word sets the station's bad-word flag, which
stays set until a later marker of the aligned station finds the count at 3563. The marker that aligns the station does not
clear it. The check runs on the ungated side, so it also runs while the station is masked, and a failed word that carries
the clearing marker leaves the flag set.

Each link keeps its own crossing count, 0 to 3563, on the ungated ``clk_link``. A word received with ``link_bc0`` high is
crossing 0, whether ``link_valid`` is high or not, and the count then advances by one a word and wraps after 3563. The first
marker after a link reset aligns the station. A marker that finds the count anywhere but at 3563 (that is, the previous word
was not crossing 3563) sets the station's alignment error and reloads the count, and the next marker that finds it at 3563
clears the error.

The receiver writes every word into its station's ring, one 512 x 32 two-port hit memory, at address (count mod 512). A word
is written at the second ``clk_link`` edge after the edge that samples it at the pins. The core reads the ring for crossing
``c`` at address (``c`` mod 512) of its own count. Both sides count the crossing within the orbit, so it does not matter in
which orbit either side aligned. A slot is reused after 512 crossings, or after 492 at the orbit's wrap (3563 mod 512 is
491), so the ring latency plus the largest station lag must stay below 492, which the register widths guarantee (255 + 15).

Station delays and the time shift
---------------------------------

Hypothesis ``h`` gives station ``s`` a delay ``d(s,h)`` in ticks (0 to 255), twelve values shared by all partitions. Write
``k(s,h) = floor(d(s,h) / 16)`` for the whole crossings of the lag and ``m(s,h) = d(s,h) mod 16`` for the rest.

In core crossing ``cc`` the partition processes crossing ``R = (cc - RING_LATENCY) mod 3564``. In phase ``h`` it reads, for
every station, the word of crossing ``(R + k(s,h)) mod 3564``. It keeps the word that it read in phase ``h`` of the previous
crossing (the kept word, normally that of the crossing before). Each station then offers six hit slots to hypothesis ``h``:

=========  ==============  ==================================
slot       source          shifted time ``t``
=========  ==============  ==================================
0 to 2     hits 0 to 2     ``f - m(s,h)``
3 to 5     kept hits 0-2   ``f - m(s,h) - 16``
=========  ==============  ==================================

where ``f`` is the hit's fine time. A slot is valid when its hit index is below the word's number of hits and the station is
enabled in the core crossing ``cc`` that reads the word (see *Start and stop*). The kept word used with it follows the same
enable. Shifted times lie in -31 to 15 and are relative to the start of crossing ``R``.

Example: with ``d(3,2)`` = 40, a hit of station 3 in the word of crossing 102 with fine time 8 is read for ``R`` = 100 and
becomes 32 + 8 - 40 = 0, that is, at the start of crossing 100.

Road search
-----------

For the hypothesis of the cycle the road matcher searches roads across the four stations. Seeds are taken in this order:
seeds 0 to 5 are slots 0 to 5 of station 1, and seeds 6 to 11 are slots 0 to 5 of station 2. For a valid seed with strip
``p`` and time ``t``, each other station's match is its lowest-numbered valid slot whose strip lies within ``STRIP_WINDOW``
of ``p`` and whose time lies within ``TIME_WINDOW`` of ``t`` (both inclusive). The road holds the seed and the matches. It is
valid when it spans at least three stations, and a road seeded in station 2 is valid only if station 1 has no match (such a
road is found from station 1). The first ``FIT_CANDIDATES`` valid roads in seed order are fitted. The road's strip is the
seed's strip.

Line fit
--------

Each selected road is fitted by least squares as time against station position ``u`` = -3, -1, 1, 3 for stations 0 to 3
(half station spacings from the middle of the stations). With ``St`` the sum of the road's times and ``Sut`` the sum of
``u * t``, the slope ``S`` (in quarter ticks per station spacing) and the intercept ``A`` (in ticks, at ``u`` = 0) are, with
``floor`` the rounding toward minus infinity:

======================  ==========================  ==============================
stations                ``S``                       ``A``
======================  ==========================  ==============================
all four                floor(2 Sut / 5)            floor(St / 4)
1, 2, 3                 Sut - St                    floor((11 St - 3 Sut) / 24)
0, 2, 3                 floor((3 Sut - St) / 7)     floor((19 St - Sut) / 56)
0, 1, 3                 floor((3 Sut + St) / 7)     floor((19 St + Sut) / 56)
0, 1, 2                 Sut + St                    floor((11 St + 3 Sut) / 24)
======================  ==========================  ==============================

The partition sends ``S`` limited to -128 to 127 and ``A`` limited to -32 to 31. The quality is
``4 * (all four stations) + 3 - min(3, floor(|S| / 2))``, from 0 to 7.

A candidate's 1/beta code is ``INV_BETA(h) + floor(S / 4)``, limited to 0 to 63. ``INV_BETA(h)`` is the lag per station
spacing, in ticks, that hypothesis ``h`` stands for.

Beta vote
---------

The vote takes, for each partition and crossing, the ``3 * FIT_CANDIDATES`` candidates of the three hypotheses. A candidate
agrees with its own hypothesis when ``|S|`` is at most ``AGREE_WINDOW``, and a candidate that does not agree is removed.
Agreeing candidates of one partition whose strips differ by at most 1 belong to one road, judged pair by pair. A candidate is
removed when another one of its road is better in the order (smaller ``|S|``, then lower hypothesis, then lower place in its hypothesis's
selection). So a prompt muon and a slow muon on different strips of one partition both survive, each with the hypothesis that
fits it best. The partition then keeps its two best survivors by quality (higher first), then strip (lower first), then
hypothesis and place, and the rest are dropped.

Ghost cancellation and crossing assignment
------------------------------------------

The surviving candidates of processing crossing ``R`` (up to eight) then go through these steps in order:

1. A candidate whose intercept lies outside -16 to 15 is discarded. The search of the neighbouring crossing covers it
   completely, so no coverage is lost, and this keeps a muon of crossing ``R - 2`` out of slot ``R - 1``.
2. A candidate of partition ``p`` with strip at least ``64 - GHOST_STRIPS`` and one of partition ``p + 1`` with strip below
   ``GHOST_STRIPS`` are duplicates when their intercepts differ by at most ``GHOST_TIME``. The one that is lower in the buffer
   order below is removed.
3. A candidate is removed as a duplicate of a candidate that passed step 1 in crossing ``R - 1`` when both are of one
   partition, their strips differ by at most ``GHOST_STRIPS`` and ``|A + 16 - A(previous)|`` is at most ``GHOST_TIME``.
   The comparison is made with every in-range candidate of the crossing before, removed or not, so the kept-word copy of a
   muon that step 2 or 3 removed there can't come back one crossing later.
4. A candidate with ``A`` at least 0 goes to slot ``R`` with fine time ``A``. One with ``A`` below 0 goes to slot ``R - 1``
   with fine time ``A + 16``.

Removals in steps 1 to 3 are not counted as dropped.

Crossing buffer
---------------

The crossing buffer is one 256 x 48 single-port SRAM. Slot ``X`` holds the candidates of crossing ``X`` at address
(``X`` mod 256), two 24-bit candidates a slot. Two parallel registers of 256 bits hold each slot's overflow and station
fault flags (see *Frame output*). In each
crossing the buffer serves exactly three accesses, one on each of the SRAM's clock edges: the frame read, then the write of
the merged slot ``R - 1``, then the write of the new slot ``R``. So a read and a write never meet on one edge.

Each write keeps the two best candidates in the buffer order: higher quality, then lower partition, then lower strip, then a
candidate already in the slot before a new one, then lower fine time, then lower hypothesis. The new slot ``R`` is written with
the two best of its own candidates. The merged slot ``R - 1`` is written with the two best of the candidates already written
to slot ``R - 1`` (a copy is kept in registers) and the new ones for it. The slot's overflow flag is set when a candidate of
crossing ``X`` was dropped at the vote of processing crossing ``X``, at the write of slot ``X`` or at its merge. Every dropped
candidate also counts in the ``DROPPED`` register. Every crossing writes both slots, empty or not, so no stale slot survives
a lap.

The candidate format:

==========  ======================================
bits        field
==========  ======================================
[23]        valid
[22:21]     partition
[20:15]     strip
[14:9]      1/beta code
[8:5]       fine time within the crossing
[4:2]       quality
[1:0]       hypothesis
==========  ======================================

An empty candidate is all zeros. In a slot the better candidate is candidate 0.

Read-to-write schedule
----------------------

The partition presents the hit-memory address of phase ``h`` of core crossing ``cc`` during the cycle that begins at edge
``E + 2 + 3cc + h``, and the memories sample it at the next edge ``Ah = E + 3 + 3cc + h``. Counted from that edge:

==========================================  ========  =============
step                                        cycles    ends at edge
==========================================  ========  =============
SRAM access into the read register          1         ``Ah + 1``
time shift                                  1         ``Ah + 2``
road search and road selection              2         ``Ah + 4``
line fit                                    2         ``Ah + 6``
partition output register                   1         ``Ah + 7``
top input register                          1         ``Ah + 8``
beta vote, waiting for hypothesis 2         3         ``A0 + 11``
ghost cancellation and crossing assignment  2         ``A0 + 13``
buffer write, new slot ``R``                1         ``A0 + 14``
buffer write, merged slot ``R - 1``         2         ``A0 + 16``
==========================================  ========  =============

The partition's ``cand_`` outputs carry hypothesis ``h`` of core crossing ``cc`` from edge ``Ah + 7`` for one cycle, with
``cand_hypothesis`` = ``h``. The longest path from a hit-memory read to its buffer write is 16 cycles, the bound that the
requirements set.

Frame output
------------

In phase 0 of core crossing ``cc`` the frame builder reads slot ``X = (cc - FRAME_LATENCY) mod 3564`` and sends it. The
frame of crossing ``X`` is presented from edge ``E + 4 + 3 (X + FRAME_LATENCY)`` (modulo the orbit) for three cycles, and
``frame_start`` is high in its first cycle. A frame leaves every three cycles while the core is out of reset, aligned or not.
A ``bc0`` that restarts the phase count at another phase, the first one after a core reset or a realigning one, cuts the
crossing in progress short. That crossing's frame is still sent, from edge ``E + 2`` or ``E + 3``, and it lasts only until the
first frame of the new count at edge ``E + 4``.

==========  ====================================================================================
bits        field
==========  ====================================================================================
[65:64]     header: 01 for a frame with its slot, 10 for a frame sent not ready
[63:52]     crossing number ``X``
[51:28]     candidate 1
[27:4]      candidate 0
[3]         latency error: a programmed latency lies outside its bounds
[2]         station fault: in core crossing ``X + RING_LATENCY`` or ``X + RING_LATENCY + 1``, a
            station was not enabled although the ``MASK`` value that the top held one crossing
            earlier left it unmasked
[1]         not ready: the slot is sent empty
[0]         overflow: a candidate of this crossing was dropped
==========  ====================================================================================

A frame is sent not ready, with both candidates, the station fault bit and the overflow bit zero, while the core is
unaligned, while a latency lies outside its bounds, and for ``FRAME_LATENCY + 2`` crossings after the core aligned, realigned,
or loaded new settings. The crossing number counts on from the core's count in every case.

The station fault bit is kept with each buffer slot, as the overflow flag is. The two core crossings of the bit are those
that process slot ``X``, the second one through its kept words, and the mask is the one that the partitions apply in that
crossing, since they load a new mask one crossing after the top. A frame with its slot and without the bit was therefore
built with every unmasked station enabled, so it holds every track whose words the links delivered for its crossing.

Latency bounds
--------------

================  ==========================================  ========================================================
register          bound                                       reason
================  ==========================================  ========================================================
RING_LATENCY      at least ``max k(s,h) + 4``                 one crossing for the kept word and three for the link,
                                                              the synchronizers and the ring monitor
FRAME_LATENCY     at least ``RING_LATENCY + 7``               the merge write of slot ``X`` ends at edge
                                                              ``E + 4 + 3 (X + RING_LATENCY + 6)``
FRAME_LATENCY     at most ``RING_LATENCY + 240``              slot ``X`` is rewritten by crossing ``X + 236`` at the
                                                              orbit's wrap
================  ==========================================  ========================================================

The frame read of slot ``X`` happens at edge ``E + 3 + 3 (X + FRAME_LATENCY)``. It must follow the merge write of the
schedule above, which gives ``3 FRAME_LATENCY > 3 RING_LATENCY + 19``, and precede the new write of crossing ``X + 236``
at edge ``E + 5 + 3 (X + 236 + RING_LATENCY + 4)``. The system must also place the link words within a window: a word of crossing
``c`` must be written before the core reaches crossing ``c + RING_LATENCY - max k - 3``, and not before the core reaches
crossing ``c - 1``. With the default settings the ring
latency is 8 crossings and the frame latency 24.

Start and stop
--------------

Station ``s`` of a partition is enabled in core crossing ``cc`` when the following conditions held at every crossing boundary
of the partition from ``cc - W`` to ``cc``, with ``W = RING_LATENCY + max k(s,h) + 3`` (the largest whole-crossing lag of
all twelve delays). One crossing of ``W`` covers the kept word. The other two cover the restart of the link side, whose mask
synchronizer and receiver take about one crossing to write again after an unmask or a reset, and a link that leads the core
by up to one crossing.

- the core is aligned and has not realigned (the boundary at which it first aligns counts as held, the boundary of a
  realignment does not),
- the station's link side is aligned and shows no alignment error, as seen through its synchronizer,
- the station's ring monitor shows no fault,
- the station is not masked.

A station that is not enabled is empty: its hits are forced to empty at the road matcher's input. This holds after power-up,
after a link or core reset, after the link stops, and after a station is unmasked, and it keeps unwritten or pre-reset ring
slots out of every fit, with one exception. The last two words that a link takes before its clock stops reach the ring
only when the clock runs again, so the core can read those two slots, still holding the words of the previous lap,
before the ring monitor finds the stop. The link-side conditions cross into ``clk_core`` through two-flop synchronizers, so the crossing at
which a station becomes enabled can move by one.

The ring monitor brings a free-running 9-bit Gray count of link words from the ungated ``clk_link`` into ``clk_core``. It
places every new word in core cycles, at three times the distance between that count and a free-running count of core
crossings less the free-running core phase. A link with a steady phase thus gives every word the same position, and
``bc0`` reloads neither count. Once the station's link side and the core are both aligned, the first new word sets the
reference. A later word may land up to four core cycles earlier or later than the reference, which covers a move of
one crossing and one cycle of the synchronizer. A word that lands five or more cycles early or late flags a fault. So a
drift of the link phase by less than one crossing, or one missed link edge, is no fault, but a missed edge on top of a
drift of two cycles or more later is. The monitor also flags a fault when the count has not moved for eight core
cycles. A stopped link clock is thus found 10 to 11 core cycles after its last edge (a cycle later if the synchronizer
resolves late), within three crossings of its first missed edge. The fault is held until the link side loses
alignment. A shifted link marker or a realigning ``bc0`` moves neither count, so neither trips the monitor. The monitor
ignores the pointer while the link side is in reset or unaligned, since a reset clears the Gray count in one step.

Settings
--------

Settings are written over AXI4-Lite into staged registers on ``clk_ctrl`` and take effect only when ``COMMIT`` is written,
which copies all of them at once into the committed registers. The core copies in the top load the committed values at the
first crossing boundary of the core at which the two differ, and the partitions load them from the top one crossing later.
So every crossing is processed with one complete set of settings, several writes can be committed together, and a control
reset, which sets the committed values to their defaults, reaches the core at the next boundary. Frames are sent not ready
for ``FRAME_LATENCY + 2`` crossings after each load, so no frame holds a crossing that met two sets of settings anywhere in the
pipeline or in its kept words.

The station mask also gates the clocks. Each station has a gate on ``clk_link`` for its receiver's data registers and the
write port, and a gate on ``clk_core`` for the read port, its read register and its time-shift lane. The mask reaches the link
domain through a two-flop synchronizer. The link count, the marker logic and the Gray count stay on the ungated clock. A
gated lane holds its last hits, so the mask is also applied as data at the road matcher's input.

Reference model and tests
-------------------------

The reference model (``model/``) implements the behaviour above crossing by crossing, from link words, markers, resets and
settings to frames. Its directed and random cases are in ``tests/cases``, and the testbench compares the frames at the pins
with them. The model does not simulate the synchronizers' one-crossing uncertainty, so the cases keep the links quiet around
every event whose timing that uncertainty moves.

Physical design
---------------

The floorplan, the clocking and the power grid are derived in *Saola-OOT floorplan and power*, with the figures of the runs
that produced them.

Size
~~~~

The planned size is what the first synthesis gave with ``FIT_CANDIDATES`` set to 1: about 34,000 synthesized cells a
partition (34,089 by sign-off's count) and about 16,000 at the top (16,228), buffers and the partitions' instances
included, as sign-off counts them (runs 43 and 44). The earlier estimates of 17,000 and 13,000 cells counted logic
cells only. The ``cells`` entries of the limits (34,000 a partition and 26,000 at the top) are ceilings rather than the
planned size: sign-off's size check passes a synthesis of at most 1.5 times its entry.

Outline
~~~~~~~

At RTL freeze (the RTL of commit aa3f604) the floorplan scripts gave this outline. It is a goal: a later build must not
exceed it, and the partition's floorplan keeps it whatever the netlist.

================================  ====================================
quantity                          value
================================  ====================================
die width x height                2,790.00 x 3,906.00 um
die area (``die_area_um2``)       10,897,740 um2 (10.90 mm2)
partition width x height          1,746.60 x 941.22 um
partition area                    1,643,935 um2
PLL keep-out                      930.00 um square, south-east corner
================================  ====================================

Cell lists by role
------------------

The technology set-up is generated at build time from the installed PDK and only removes cells or tightens rules, so the
PDK's decks still apply.

============  =========================================================================================================
role          cells
============  =========================================================================================================
logic         every kit cell except, for each function sold in more than one drive, its weakest drive, and except delay
              cells, latches and the platform's barred cells
clock         ``sg13g2_buf_4``, ``sg13g2_buf_8``, ``sg13g2_lgcp_1``, ``sg13g2_slgcp_1``
hold fixing   ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``
============  =========================================================================================================

Tie, fill and antenna cells are outside the lists. No netlist at any stage holds a cell outside its role's list.

Scan
----

Chains never mix clock domains, so no lockup latches are needed. Each partition has its own chains for ``clk_core`` and
``clk_link``, and the top has chains for ``clk_core``, ``clk_ctrl`` and ``clk_link``. A chain holds at most about 600
flip-flops and never ends on a synchronizer's first stage. ``scan_en`` and ``scan_mode`` reach every partition unregistered,
because a registered ``scan_en`` would lag the chains by two edges. The clock gates take ``scan_en`` as their test enable.
