Saola-OOT integration notes
===========================

``oot_trigger`` is delivered as a hard block of 2,790 by 3,906 um with its four ``oot_subsector`` partitions and its
SRAMs inside. This note covers what the chip must provide around it and what each hand-off view contains. The ports and
registers are specified in *Saola-OOT interface*, and the timing budgets in *Saola-OOT constraints*.

Hand-off views
--------------

``make handoff`` builds both levels to GDS if needed, writes the top's timing views and collects the views in
``build/handoff``:

=======================================  =======================================================================
file                                     contents
=======================================  =======================================================================
``oot_trigger.gds``                      the block with both levels, the standard cells and the kit's SRAMs
``oot_trigger.lef``                      abstract: outline, pins, and obstructions on every layer it uses
``oot_trigger_slow.lib``, ``_fast``,     timing models at 1.08 V 125 C, 1.32 V -40 C and 1.20 V 25 C, one
``_typ``                                 corner a session, written without a driving cell on the inputs
``oot_trigger.v``, ``oot_subsector.v``   final netlists of the top and the partition, with scan
``oot_trigger_slow.spef``, ``_fast``,    extracted parasitics of the top, with capacitance scaled by 1.12,
``_typ``                                 0.88 and 1.0
``oot_subsector_slow.spef`` and so on    the same for one partition, to be read under each of its four instances
``oot_trigger.func.sdc``,                the block's constraints in each mode
``oot_trigger.scan_shift.sdc``
=======================================  =======================================================================

The SRAM macros are the kit's, and sign-off took them as black boxes in DRC and LVS.

Clocks and resets
-----------------

``clk_ctrl`` must be ``clk_core`` divided by two, with rising edges aligned at the pins, and the chip must hold the skew
between the two pins within 0.3 ns at every corner. The block's constraints already spend that figure as uncertainty on
every path between the two clocks. ``clk_link`` needs no phase relation to either. Each domain has its own active-low
reset, which may be asserted asynchronously and is released inside the block through a synchronizer.

The timing models count the block's clock insertion into their arcs, since the source latency is set to zero when they
are written. At the slow corner the mean insertion to the registers is 4.18 ns on ``clk_core``, 3.80 ns on ``clk_ctrl``
and 3.65 ns on ``clk_link`` (``build/oot_trigger/reports/views_slow_summary.rpt``). Take these as the block's
pin-to-register latency when you balance the chip's clock tree to it.

Port timing
-----------

Every port budget counts from the mean clock arrival at the top's own registers, as the constraints compute it by
sourcing ``/opt/signoff/sdc.tcl``. That file belongs to the sign-off installation. Outside it, use ``-clock CLOCK``
without a reference pin and raise every port delay of that clock by its mean insertion above.

The partitions' registers are clocked about 0.7 ns earlier than the top's at slow, so a flat reading of the budgets
over every register moves the reference. The block meets hold and setup at both readings (run 45 of
``runs/README.rst``), which took one delay cell on the ``bc0`` input.

Power
-----

The block's supply pins are the TopMetal1 straps, 381 shapes each for ``VDD`` and ``VSS``. Connect them from TopMetal2,
which the block leaves free. Sign-off read a static drop of 0.037% at the block with ideal supplies at every strap
(run 43), against its share of 1.5%. That figure takes each partition at its own run's power and is an estimate. The
block draws 243.6 mW in the sustained workload at 1.20 V, 25 C.

Keep-out and floorplan
----------------------

The south-east corner, a square of 930 um, is kept free for the PLL. It holds placement and routing blockages on every
layer from Metal1 to TopMetal1, so the chip can place and route there. The link pins, ``clk_link`` and the partitions'
scan chains 0 to 31 are on the west edge. AXI4-Lite, the test controls and the top's chains 32 to 39 are on the north
edge, and the frame, ``clk_core`` and ``clk_ctrl`` on the east edge above the keep-out.

Scan
----

The block has 40 chains, eight in each partition and eight of the top's own, on ``scan_in[39:0]`` and ``scan_out[39:0]``.
Raise ``scan_mode`` and ``scan_en`` to shift at up to 25 MHz on every clock. The longest chain has 461 flip-flops, and
the scan simulation of the final netlists shifts and captures through every chain (runs 38 and 46).

Not covered
-----------

Sign-off did not check metal and active density, which the chip's fill must bring into range. It did not check antennas
on the partitions' inputs from the top's side, for want of antenna data in the partitions' abstract. The top places an
antenna diode beside each of them, but the project's flat antenna check (run 51, ``runs/antenna_flat.rst``) finds eight
gates over the kit's ratio of 200 in the block's GDS: six partition settings inputs, up to a ratio of 1,645.7, whose
diodes the router joined only from Metal4 and above, and two gates inside the partition at 218.3 and 200.7. That is an
open fault of this layout. The block's LEF carries no antenna values; treat every input as an unprotected gate and put a
diode on each input net that the chip's own low metal joins near the pin.
