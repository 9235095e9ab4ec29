Saola-OOT integration notes
===========================

``oot_trigger`` is delivered as a hard block of 2,790 by 3,906 um with its four ``oot_subsector`` partitions and its
SRAMs inside. The ports and registers are specified in *Saola-OOT interface*, and the timing budgets in *Saola-OOT
constraints*. Run numbers are those of the run table in ``runs/README.rst``. The layout that passed sign-off at both
levels is run 83, one clean ``make signoff`` of commit ab6b7ee, and its hand-off views are committed in ``views/``.

Hand-off views
--------------

``make handoff`` builds both levels to GDS if needed, writes the timing views and hand-off constraints and collects
the views in ``build/handoff``. The LEF, Liberty and hand-off constraints of run 83 are committed in ``views/``, and
sign-off fails if the built ones differ from them. The GDS, netlists and SPEF are too large to commit and are rebuilt
by ``make handoff``.

=======================================  =======================================================================
file                                     contents
=======================================  =======================================================================
``oot_trigger.gds``                      the block with both levels, the standard cells and the kit's SRAMs
``oot_subsector.gds``                    one partition alone
``oot_trigger.lef``                      abstract: outline, pins and obstructions on every layer used, and each
                                         pin's gate area and metal area inside, without diffusion
``oot_subsector.lef``                    the partition's abstract, alike
``oot_subsector_slow.lib`` and so on     the partition's timing models, as for the top
``oot_trigger_slow.lib``, ``_fast``,     timing models at 1.08 V 125 C, 1.32 V -40 C and 1.20 V 25 C, one
``_typ``                                 corner a session, written without a driving cell on the inputs
``oot_trigger.v``, ``oot_subsector.v``   final netlists of the top and the partition, with scan
``oot_trigger_slow.spef``, ``_fast``,    extracted parasitics of the top, with capacitance scaled by 1.12,
``_typ``                                 0.88 and 1.0
``oot_subsector_slow.spef`` and so on    the same for one partition, to be read under each of its four instances
``oot_trigger.func.sdc``,                the block's constraints in each mode, which need the sign-off
``oot_trigger.scan_shift.sdc``           installation's ``at_mean_arrival``
``oot_trigger.func.slow.sdc`` and so on  the same with the port budgets resolved, one file a mode and corner
=======================================  =======================================================================

The SRAM macros are the kit's. The partition's DRC and LVS in sign-off took its SRAMs as black boxes (run 28), and the
top's took each partition as a black box that its own run had found clean (run 36).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 26 38

   * - clock
     - pin
     - period
     - what the chip must provide
   * - ``clk_core``
     - east edge, just north of the keep-out
     - 8.3167 ns (120.24 MHz)
     - the PLL's output
   * - ``clk_ctrl``
     - east edge, beside ``clk_core``
     - 16.6334 ns (60.12 MHz)
     - ``clk_core`` divided by two, rising edges aligned with ``clk_core`` at the pins, skew between the two pins
       within 0.3 ns at every corner
   * - ``clk_link``
     - west edge, middle channel
     - 24.9501 ns (40.08 MHz)
     - no phase relation to the other two

The block cannot see the skew between the ``clk_core`` and ``clk_ctrl`` pins, so its constraints spend the 0.3 ns as
uncertainty on every path between the two clocks (0.55 ns setup and 0.35 ns hold in functional mode). Inside the
block the clock tree stage delays ``clk_ctrl`` at its port until its registers' mean latency at the slow corner matches
that of ``clk_core``, so edges aligned at the pins stay aligned at the registers. ``clk_link`` has a setup uncertainty
of 0.5 ns, and every signal that leaves its domain passes a synchronizer or a hit memory.

The timing models count the block's clock insertion into their arcs, because the source latency is set to zero when
they are written. The header of each hand-off constraint file names, for each clock, the top register from which the
port budgets count at that corner (see Port timing), and gives its early and late arrival under the 5% derate. The
committed files, written from run 83's layout, give these arrivals in ns:

==========  ==================  ==================  ==================
clock       slow                typical             fast
==========  ==================  ==================  ==================
clk_core    5.1394 to 5.6803    3.2034 to 3.5406    2.1708 to 2.3993
clk_ctrl    5.0438 to 5.5748    3.1725 to 3.5064    2.1751 to 2.4041
clk_link    3.4113 to 3.7703    2.1423 to 2.3678    1.4786 to 1.6343
==========  ==================  ==================  ==================

The middle of each range is the arrival without the derate (5.410 ns for ``clk_core`` at slow on run 83). Balance the
chip's clock tree to the block with the figures of the hand-off constraints that you integrate. The ``clk_link``
reference is one of the top's two link reset registers, and the partitions' link registers are clocked within about
50 ps of them at slow (see Port timing).

Resets
------

Each domain has its own active-low reset: ``rst_core_n`` and ``rst_ctrl_n`` on the east edge beside the clocks, and
``rst_link_n`` on the west edge beside ``clk_link``.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - 
     - functional mode
     - scan shift
   * - assertion
     - asynchronous, timed from the pin to its synchronizer within one period of its domain (8.3167, 16.6334 and
       24.9501 ns)
     - the pins reach the registers directly, within 40 ns
   * - release
     - through a two-flop synchronizer in the top, so the pin has no removal check, and the partitions leave reset on
       the same cycle as the top
     - the tester changes the resets only while the clocks stand still
   * - low time
     - at least four cycles of the domain's clock
     - as in functional mode

What a reset of one domain alone does is given in *Saola-OOT specification*, section Clocks and resets.

Port timing
-----------

Every budget counts from the clock arrival at one of the top's own registers, the one nearest the mean at every corner,
which the constraints find through the sign-off installation's ``at_mean_arrival``. OpenSTA takes that register's late
arrival for ``-max`` and its early arrival for ``-min``, added to input delays and subtracted from output delays. The
hand-off constraints ``oot_trigger.MODE.CORNER.sdc`` have these arrivals resolved into plain numbers against the clock
ports, and read in ``sta`` without the installation (``make handoff-sdc``, checked by ``make check-handoff-sdc``). They
hold for the layout they were written from. Every input is driven by ``sg13g2_buf_4``
and every output drives 20 fF, and every minimum delay is 0 ns, so the chip must meet its own hold on these paths.

==============================================  ============  ==================  ==================
ports                                           clock         functional          scan shift
==============================================  ============  ==================  ==================
``link_data``, ``link_valid``, ``link_bc0``     ``clk_link``  11.0 ns in          10.0 ns in
``bc0``                                         ``clk_core``  3.3 ns in           10.0 ns in
``frame_data``, ``frame_start``                 ``clk_core``  3.7 ns out          10.0 ns out
``axi_*``                                       ``clk_ctrl``  6.6 ns in and out   10.0 ns in and out
``scan_en``, ``scan_mode``                      ``clk_core``  3.3 ns in           10.0 ns in
``scan_in``, ``scan_out``                       own chain     3.3 ns in, 3.7 out  10.0 ns in and out
==============================================  ============  ==================  ==================

The top's clock tree stage puts the top's registers within 50 ps of the mean latency of the partitions' registers at
slow, so the mean over every register of the block lies close to the mean over the top's own, from which the hand-off
constraints count. The block meets setup and hold against both in every mode and corner
(run 83): hold +0.078 ns at slow and +0.045 ns at fast against the top's registers, +0.055 ns and +0.023 ns against all
registers.

Frame at the east edge
~~~~~~~~~~~~~~~~~~~~~~

``frame_data[65:0]`` and ``frame_start`` leave on the east edge above the keep-out. The chip's path from these pins to
its capture register, setup included, must fit in 3.7 ns, counted from the ``clk_core`` edge at the block's registers
(mean arrival). A frame is launched every three core cycles and held for those three cycles, and ``frame_start`` is high
in its first cycle. A ``bc0`` that restarts the phase count cuts the frame in flight to one or two cycles. The frame of crossing ``X`` starts at edge ``E + 4 + 3 (X + FRAME_LATENCY)``, where ``E`` is the
edge at which the aligning ``bc0`` was sampled. Both outputs are low during a core reset. Sign-off timed these outputs
against the budget at every corner and passed (run 83).

Power
-----

The block's supply pins are its TopMetal1 straps, ``VDD`` and ``VSS``, 4 um wide in pairs every 37.8 um, which continue
the partitions' own straps through the channels (*Saola-OOT floorplan and power*, section Power grid). The block draws
nothing on TopMetal2, so you connect the straps from a TopMetal2 grid of the chip's.

The static IR-drop limit of 3% per rail is shared between the two levels of the block, 1.5% each, because their drops
add. Sign-off measures a level with ideal supplies on its TopMetal1 pin shapes, as run 28 notes for the partition, which
has 138 of them on each net. Both levels passed sign-off's check against 1.5% in run 83, the top with each partition at
its own run's power, which makes the top's figure an estimate. The whole 3% is thus spent inside the block. The chip
must deliver the nominal supply at the TopMetal1 pins, and any drop in its own grid above them comes on top of the
block's and is the chip's to budget. The block draws 249.0 mW with its partitions in sign-off's power check (run 83),
an estimate on the same terms.

Keep-out and floorplan
----------------------

The south-east corner, a square of 930 um, is kept for the PLL. The block holds placement blockages there and routing
obstructions on every layer from Metal1 to TopMetal1, so the chip can place the PLL and route it on those layers.
TopMetal2 belongs to the chip over the whole block. The link pins, ``bc0``, ``clk_link`` and the partitions' scan chains
0 to 31 are on the west edge. AXI4-Lite, the test controls and the top's chains 32 to 39 are on the north edge, and the
frame, ``clk_core``, ``clk_ctrl``, ``rst_core_n`` and ``rst_ctrl_n`` on the east edge above the keep-out.

Antennas
--------

Each level places a diode beside the nearest gate of each of its own input ports and beside the pin of each of its
output ports, which its own low metal is meant to join. The views stage writes into both levels' LEFs each pin's metal
area inside the block, but no diffusion, because a driver or port diode inside can join the pin through a higher metal
only. It states the gate area behind a pin only where the pin's net stays at or below the pin's layer inside the
block; where the net climbs higher, the block's gate and port diode are joined to the pin only through that metal, so
your checker judges your own gates on the net by their own area, as the top's does on the partitions' pins. Your
checker will then protect your long wires on the pins that state a gate. Put such diodes near the pin, joined by the
chip's low metal.

On run 83 the project's check of the whole GDS passes both levels with no marker.

OpenROAD's checker leaves out ``ANTENNAPARTIALMETALAREA``, and the kit's own deck counts a diode that only a higher
metal joins, so neither judges a net across the block's edge reliably. ``tests/antenna/run.sh GDS TOP_CELL`` derives at
run time a copy of the kit's deck that counts a diode at a layer only where the metals up to that layer join it. Run it
on the chip's GDS with the block inside, because only a check of the whole GDS sees both sides of each pin.

Metal fill and density
----------------------

No check of the block judges metal or active density. Sign-off's DRC did not check density at either level (runs 28,
36 and 43), and the project has no check of its own for it. The finish stage places filler cells in the rows and draws
no metal or active fill. The chip's fill must bring every layer into the kit's density range, inside the block too.

Scan
----

The block has 40 chains, eight in each partition and eight of the top's own, on ``scan_in[39:0]`` and
``scan_out[39:0]``. A chain shifts on one clock only, so you must clock each chain's tester pins on its own clock:

=================================  ============
chains                             clock
=================================  ============
0 to 6, 8 to 14, 16 to 22, 24 to   ``clk_core``
30, 32 to 37
38                                 ``clk_ctrl``
7, 15, 23, 31, 39                  ``clk_link``
=================================  ============

Raise ``scan_mode`` and ``scan_en`` to shift at up to 25 MHz on every clock. ``scan_mode`` bypasses the reset
synchronizers. The chains hold 11,454 flip-flops, the longest 461, and the scan simulation of the final netlists shifts
and captures through every chain (runs 38 and 46).

AXI4-Lite address map
---------------------

The port is an AXI4-Lite slave on ``clk_ctrl`` with 12-bit byte addresses, so the block takes a 4 KB window, and 32-bit
data. Address bits [1:0] are ignored. Any address outside the map gets SLVERR, a read of it returns zero and a write to
it changes nothing. The fields and reset values are in *Saola-OOT interface*, section Register map.

========  ================  ======
offset    register          access
========  ================  ======
0x000     ``ID``            RO
0x004     ``SCRATCH``       RW
0x008     ``COMMIT``        WO
0x010     ``MASK``          RW
0x014     ``LATENCY``       RW
0x018     ``WINDOWS``       RW
0x01C     ``INV_BETA``      RW
0x020     ``DELAY_0``       RW
0x024     ``DELAY_1``       RW
0x028     ``DELAY_2``       RW
0x040     ``STATUS``        RO
0x044     ``CORE_ERROR``    W1C
0x048     ``ALIGN_ERROR``   W1C
0x04C     ``RING_ERROR``    W1C
0x050     ``BAD_WORD``      W1C
0x054     ``READY``         RO
0x058     ``DROPPED``       RO/W
========  ================  ======
