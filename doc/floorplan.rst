Saola-OOT floorplan and power
=============================

The floorplan follows the data flow. Links enter on the west, the hit memories of each partition face a central band in
which the time shift, road matcher and fits sit, candidates leave each partition on its east edge, and the top gathers them
in the strip east of the partitions, where the vote, ghost cancellation, crossing assignment and crossing buffer sit. The
frame leaves on the east edge, the AXI4-Lite port is on the north edge, and the chip's PLL takes the south-east corner.

Every size below is computed by the floorplan scripts from the netlist and printed in their logs
(``build/<level>/logs/floorplan.log``). The figures quoted are those of the build of commit c4cc7b5 (run 24 of
``runs/README.rst`` for the partition, run 27 for the top), from the RTL frozen at commit aa3f604.

Partition
---------

A partition holds four ``RM_IHPSG13_2P_512x32_c2_bm_bist`` hit memories of 685.49 by 219.77 um. Each memory has the pins of
both ports on one long edge, so two memories sit side by side in a north row (R0, pins facing south) and two in a south row
(MX, pins facing north). Every pin edge then faces the central band that runs west to east.

Starting utilization is standard-cell area over the core less the memories and their halos. That base is used because the
memories are fixed and take 40% of the core. The tools' figure counts the memories and reads about 16 points higher.

================================================  ===================
quantity                                          value
================================================  ===================
cell area at the start, flip-flops as scan cells  506,724 um2
memories with 10 um halos                         648,402 um2
core needed at 52%                                1,622,871 um2
die                                               1746.60 x 941.22 um
core                                              1738.92 x 933.66 um
starting utilization, stated base                 52.0%
the tools' figure after routing (sign-off)        71.4%
central band                                      474 um high
================================================  ===================

The partition's shape is chosen so that four of them, stacked with their channels, fill the west side of a die of aspect
1.4 that meets the bus-gap rule of the top exactly. The script searches the width at which the core reaches the area needed,
then snaps it so that the TopMetal1 strap pairs, which the top repeats from its west channel, stand equally far from both
edges. Since RTL freeze the outline above is a goal, so the script prints the size that 52% would give and keeps the die at
1746.60 x 941.22 um (``die_outline``). The starting utilization then follows the netlist. The build of commit a9beb79 (run
79) starts at 502,569 um2 of cell area, 51.5%.

The link pins of each station are on the west edge at the height of that station's half of the band, beside its receiver.
The settings inputs, the candidate and status outputs, ``bc0``, ``clk_core`` and ``rst_core_n`` are on the east edge, where
the top's vote is. The scan pins are on the west edge beside the north memory row. The placement stage puts a buffer at
every port but the clocks (``buffer_ports``), so that no port meets logic directly.

Top level
---------

The outline is a rectangle 1.4 times as tall as wide. The partitions are stacked north to south on the west side, with
a channel of 30 um between the die's west edge and the partitions for the top's link input buffers and 25 um channels
between partitions. A gap of at least 80 um between the partitions' east edges and the PLL keep-out carries the south
partition's buses north. The keep-out is a square of a third of the width with placement and routing blockages on every
layer from Metal1 to TopMetal1.

The gap rule ``30 + partition width + 80 <= 2W/3`` sets the width, since the stack's height then fits 1.4 W:

================================================  ===================
quantity                                          value
================================================  ===================
width W, from (30 + 1746.60 + 80) x 3/2           2,784.9 um, 2,790 um on a 10 um grid
height 1.4 W                                      3,906 um
die area                                          10.90 mm2
stack of four partitions and three channels       3,839.88 um
keep-out                                          930 um square
bus gap                                           83.4 um
================================================  ===================

The gap itself holds no cells beyond a strip of rows 24 um wide along the partitions' 2 um halo, which takes the antenna
diodes at the south partition's inputs and the registers that sit by its pins: a hard placement blockage covers the
rest, from x 1,802.60 to 1,860.00 um and from the south edge to the keep-out's height, and the grid stage cuts the rows
under it once their rails reach the TopMetal1 straps. Without it the global route after the repairs overflowed 50 times at
the south partition's east pins, where the repairs were free to place cells; with it there is no overflow
(``runs/top_bus_gap.rst``).

The plan's first estimate was 2,570 by 3,600 um for a partition of 1,600 by 870 um. The partition grew with its cell count
(24,851 logic cells against the estimate of 17,000), so the die grew with it.

Each partition's link pins are on the west edge level with that partition's own link pins, and each partition's eight
scan chains (``scan_in`` and ``scan_out`` 8i to 8i+7 for ``u_subsector_i``) are on the west edge level with its scan pins.
The plan put every scan pin on the north edge's west half, which lies over the north partition. That partition's
obstruction covers every routing layer up to TopMetal1, so the chains of the three southern partitions all had to climb
the 30 um west channel, and the first global route of the top overflowed 2,828 times there (``runs/top_first_route.rst``).
``scan_en``, ``scan_mode`` and the top's own chains 32 to 39 stay on the north edge's west half: the test controls at its
west end, above the west channel that takes them down to every partition, and the top's chains at its east end, nearest
the top's logic. AXI4-Lite is on the north edge over the east strip, the frame on the east edge above the keep-out.
No north pin stands over a TopMetal1 strap pair or within 1.5 um of one: each strap's via stack on the top row's rail
fills Metal2 to Metal5 just under the edge, and on run 69 five outputs over one VDD strap were left open by the ECO's
reroute (``runs/port_diodes_locked.rst``).

The crossing buffer (``RM_IHPSG13_1P_256x48_c2_bm_bist``, 596.48 by 118.78 um) sits near the east edge at mid-height with
80 um of logic east of it. It stands in R0 with its pins facing south toward the logic. Turned to face west, its Metal4
supply pins would run along the Metal5 straps and could not be reached.

SRAM read margin
----------------

Every ``B_DOUT`` bit of a hit memory goes straight into its own flip-flop at the pin. At the slow corner the read access is
6.59 ns (``B_CLK`` to ``B_DOUT`` with a 0.1 ns clock slew and 10 fF), which leaves

``8.3167 - 0.25 (uncertainty) - 1.05 x 6.59 (derated access) - 0.34 (scan flip-flop setup) = 0.81 ns``

for the wire to the read register and the skew between the memory's clock pin and the register's. Both hang on the same
gated clock branch, so the skew is small. The crossing buffer's read access is 5.29 ns and its data also goes straight to the
frame register.

Timing-driven placement left some read registers up to 320 um from their pins, where the wire alone loaded ``B_DOUT`` with
up to 111 fF against the memory's limit of 64 fF. After global placement the placement stage therefore moves each read
register to the row just outside the memory's halo, level with its ``B_DOUT`` pin, before the chains are stitched
(``place_read_registers``), and stops if a data pin reaches other than one flip-flop. The memories' write inputs were
driven from the receivers' registers through hold delay cells placed near the registers, so that a weak delay cell drove
up to 260 um of wire and the ``A_DIN`` slew reached 0.86 ns against the limit of 0.595 ns. Every memory input that is not
tied is now driven by an ``sg13g2_buf_4`` placed one row further out, level with its pin (``buffer_memory_inputs``); the
delay cells that hold repair adds then stand on the logic side of that buffer.

Power grid
----------

The static IR-drop limit of 3% per rail is shared equally between the levels, 1.5% each, because the drops add.

A partition has Metal1 rails under every row, Metal5 straps (3 um wide at a 30 um pitch) across the memories, which reach
each memory's ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins on Metal4, and TopMetal1 straps (4 um wide, in pairs every 37.8 um)
that run its full height and are its supply pins. The top continues the TopMetal1 straps through the channels and joins them
to its own TopMetal1 mesh in the east strip. The top has no Metal5 mesh over its logic, because the rail channels between
the partitions can only be repaired with straps that cross the rails. TopMetal2 belongs to the chip and is never drawn.

Clocking
--------

``clk_core`` enters the top on the east edge just north of the keep-out and ``clk_ctrl`` beside it. ``clk_link`` enters on
the west edge. Each tree is built from ``sg13g2_buf_4`` and ``sg13g2_buf_8`` with a fan-out of at most 8, below the clock
gates in the RTL. Each hit memory's ``B_CLK`` and its read register hang on the same gated branch.

The tree builder left a few registers, among them the first stages of the ring monitors' status synchronizers, on
upper-level nets or at the far end of a leaf, up to 1.3 mm from their driver, where sign-off read up to 368 ps of clock
slew against the limit of 150 ps. Once the tree is built and the clocks are propagated, the clock tree stage takes every
register whose estimated clock slew is over 0.11 ns at the slow corner off its net, onto the nearest leaf of the same tree
within 150 um that has room under the fan-out limit, or else onto a clock buffer of its own beside it
(``fix_clock_sink_slew``).

The tree builder puts a level's hardened blocks in one leaf region when they are fewer than its cluster size, so at the
top the outer partitions hung behind the inner ones on two leaf nets, and their clock pins arrived 0.54 ns later at
slow (run 66). Once the tree is built, the clock tree stage puts a ``sg13g2_buf_4`` before each block clock pin that
arrives more than 30 ps ahead of the latest pin of its name (``balance_block_clock_pins``). On run 67 one buffer at
each inner partition's ``clk_core`` and ``clk_link`` brought the four pins within 30 ps and 10 ps.

A partition's timing view gives its clock insertion only as a range (``min_clock_tree_path`` and
``max_clock_tree_path``), and the tree builder balances the top's registers to the partitions' clock pins with part
of it. The port budgets count from the mean clock arrival at all the block's registers, so the partition's views stage
also writes the mean latency of the registers behind each of its clock pins at each corner
(``oot_subsector_CORNER.latency``), and once the partitions' pins are balanced, the top's clock tree stage puts a
``sg13g2_buf_8`` at each point where the paths to the earlier side's registers leave the later side's, round by round,
until the top's registers of each clock lie within 50 ps of the partitions' at slow (``align_block_registers``). On
run 83 that took 13 buffers on the branch of the top's ``clk_core`` registers, which the tree had put at 4.346 ns
against the partitions' 5.542 ns, and 4 on the partitions' ``clk_link`` pins, whose two top registers were the later
side. ``clk_ctrl`` then follows ``clk_core`` (``align_clock_latency``).

Stage margins
-------------

Placement, clock tree and global route each repair setup to a fixed margin, so that a path that meets at one stage still
meets after the next: 0.3 ns at placement, 0.2 ns after the clock tree and 0.2 ns at global route, with hold repaired to
0.05 ns. The routing stage then times the extracted wires, scaled to each corner as sign-off scales them, and repairs
what the estimates missed in up to two rounds; an ECO stage on the routed database repairs to 0.05 ns in up to two more.
The settings are each level's (``flow/floorplan/<level>.tcl``).

The ECO stage gives any hold endpoint that repair leaves short a ``sg13g2_dlygate4sd3_1`` on its own load pin, where its
setup slack is at least 1.5 ns. A level can also name load pins in ``flow/eco/<level>.tcl``,
which get the same delay cell in the first ECO round, met or not. The top names the input of the ``bc0`` register,
whose hold had the least margin of the inputs when the block was read flat (``runs/flat_reference.rst``), and the scan
input of the register that began chain 36 when it was named. That file is an input of the level's ECO stage alone, so
a change to it reruns only the ECO and finish stages.

The correlation with this block's extraction is recorded in ``runs/rc_correlation.rst``. ``flow/scripts/fit_rc.tcl``
fits per-layer RC to a routed level and writes ``flow/setup/rc_<level>.tcl``, and ``flow/scripts/correlate.tcl``
compares the stages' estimates with the extraction. Each level's settings name its own fit in ``rc_file``
(``rc_oot_subsector.tcl`` and ``rc_oot_trigger.tcl``), and every stage of that level from placement on estimates its
wires with it. The margins derived with the fit were 0.5 ns at placement, 0.5 ns after the clock tree and 0.3 ns at
global route, but a build with them grew cell area by 5.4% and overflowed global routing (run 20). The stages keep the
smaller margins, and each level keeps less global-route capacity back than the platform (``grt_layer_adjustments``),
which removed the overflow that the fitted RC brought (runs 57 and 65). On run 83 no endpoint that met the clock tree's
or the global route's margin failed after extraction, at either level.

Antennas
--------

OpenROAD's abstract of a block has no antenna values, so the top's checker would see no gate behind a partition's
input. Each level therefore puts an ``sg13g2_antennanp`` beside the nearest gate of each of its own input ports and
beside the pin of each output port, each locked on the free site nearest its target, and the views stage writes each
pin's metal area inside the block into the abstract, with no diffusion. It states the gate area behind a pin only
where the pin's net stays at or below the pin's layer inside the block. Where the net climbs higher, the gates and the
port diode can be joined to the pin only through that higher metal, and the top's checker, which counts a stated gate
as joined at the pin, would share its own gates' ratios with them. Both levels repair antennas at global route and
after detailed route against cumulative ratios lowered by 10%. ``tests/antenna/run.sh`` checks each level's GDS, the
top's with the partitions' cells in it, against a copy of the kit's deck that counts a diode at a layer only where
the metals up to that layer join it. On run 83 the check passes at both levels with no marker.
