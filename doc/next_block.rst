Saola-OOT flow for the next block
=================================

``oot_trigger`` and its four ``oot_subsector`` partitions were built on IHP SG13G2 from a technology set-up that make
generates from the installed PDK and from one set of stage scripts that serve both levels. You can take the set-up, the
stage scripts and their margins over for the chip's next block. The fixes this block needed are in the scripts, and
their figures come from the runs that made them. Run numbers are those of the run table in ``runs/README.rst``.

The layouts that passed sign-off at both levels are run 83 (one clean ``make signoff`` of commit ab6b7ee) with the
generic scripts described here, each level estimating with its own fitted RC, and before it run 80 (commit 7dc10ad,
from run 79's clean placement), run 71 (commit 3e8996b) and run 67 (commit 8959901). After the setup repair of the
clock tree and global route stages, ``remove_rebuffer_chains`` takes chains of three or more ``rebuffer`` cells off
the paths within the stage's margin and the repair runs again; on run 80's partition that took the tree stage from
-0.287 to +0.198 ns. Before the port diodes at the outputs, the antenna
margin and the partitions' clock pin balance went in, the same scripts rebuilt run 66's databases and netlists of
both levels byte for byte (``runs/generic_scripts.rst``).

Technology set-up
-----------------

``make setup`` runs ``flow/setup/setup.tcl`` into ``build/setup``. Make runs it before synthesis and before the first
floorplan, and again whenever the script or ``flow/designs.mk`` changes. It does not watch the PDK, so remove ``build/setup`` after you install
another release of the kit. The stages count the set-up's platform files and cell lists into the hash of their inputs,
so they run again once these change.

The script copies the stock ``ihp-sg13g2`` platform of OpenROAD-flow-scripts from ``$FLOW_HOME`` into
``build/setup/platform`` and reads the kit's slow Liberty. It stops unless every other corner, and the PDK's own copy of
the Liberty, hold exactly the same cells. It then gives every cell a role, writes one list a role and prints each cell
with its role and the reason. It changes the platform only by barring cells, reserving routing capacity and putting the
tracks on the cells' grid. None of these relaxes a rule, so the kit's DRC, LVS and antenna decks apply as they are.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - setting appended to ``config.mk``
     - value
   * - ``DONT_USE_CELLS``
     - every cell outside the logic, clock, tie, fill, decap and antenna lists, added to the platform's own bars
   * - ``FILL_CELLS``
     - filler cells only, so that no decap cell is placed as fill
   * - ``MIN_BUF_CELL_AND_PORTS``
     - the smallest buffer of the logic list
   * - ``CTS_BUF_LIST``
     - ``sg13g2_buf_4`` and ``sg13g2_buf_8``
   * - ``LATCH_MAP_FILE``
     - empty, so that synthesis stops on a latch
   * - ``MAKE_TRACKS``
     - Metal1 to Metal5 at 0.48 um in x and 0.42 um in y, TopMetal1 and TopMetal2 as stock
   * - ``FASTROUTE_TCL``
     - global-route adjustment 0.65 on Metal2, 0.5 on Metal3 and 0.15 from Metal4 up (stock 0.05 on every layer)

Cell lists
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - list
     - cells
     - used by
   * - ``cells_logic.txt``
     - every kit cell except the weakest drive of each function sold in more than one drive, delay cells, clock gates,
       latches, the platform's barred cells and cells marked ``dont_use``
     - synthesis, scan, placement and every repair
   * - ``cells_clock.txt``
     - ``sg13g2_buf_4``, ``sg13g2_buf_8``, ``sg13g2_lgcp_1``, ``sg13g2_slgcp_1``
     - the clock trees and clock gates (the two buffers also serve as logic)
   * - ``cells_hold.txt``
     - ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``
     - hold repair alone
   * - ``cells_tie.txt``, ``cells_fill.txt``, ``cells_decap.txt``, ``cells_antenna.txt``
     - found from the Liberty's attributes and functions
     - outside the role rule
   * - ``cells_macro.txt``
     - the two SRAMs and ``oot_subsector``
     - hardened blocks

The clock and hold lists are named at the top of ``setup.tcl``, and the script stops if a named cell is not in the
Liberty. The macro list comes from ``flow/designs.mk``. The hold cells are barred in the platform too. The stages free them only inside ``hold_cells_only``
(``flow/scripts/route_common.tcl``), which also bars every buffer meanwhile, because ``repair_timing -hold`` would
otherwise take the cheapest buffer.

Cell-list check
~~~~~~~~~~~~~~~

``flow/scripts/check_cells.tcl`` judges every leaf instance of a Verilog netlist or an OpenROAD database. A cell that
drives a clock must be in the clock list, and every other cell must be in some role's list. It prints the count of each
role and fails with the offending instances. You must name the clock ports with ``-clocks`` (make takes them from
``designs/<level>.json``), and at the top you must give it the partition's Liberty, so that the partitions count as
macros::

   tclsh flow/scripts/check_cells.tcl build/oot_trigger/routed.odb -top oot_trigger -lists build/setup \
       -clocks "clk_core clk_ctrl clk_link" -liberty build/oot_subsector/views/oot_subsector_slow.lib

Make runs it on these netlists and databases:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - make file
     - checked
   * - ``flow/synth.mk``
     - ``synth.v`` of each level
   * - ``flow/stages.mk``
     - ``scan.odb`` and ``placed.odb``
   * - ``flow/route.mk``
     - ``cts.odb``, ``routed.odb``, ``eco.odb`` and ``final.odb``
   * - ``make check-cells-cases`` (CI)
     - ``tests/cases/cells_good.v`` must pass, and ``tests/cases/cells_bad.v`` must fail on its four cells

Pre-route RC
------------

Each level's settings (``flow/floorplan/<level>.tcl``) name its pre-route RC in ``rc_file``. An empty name selects the
platform's ``setRC.tcl``. Any other name is a file in ``flow/setup/``, which ``set_stage_rc``
(``flow/scripts/common.tcl``) sources in the placement, clock tree, routing, ECO and finish stages and in the
partition's abstract.

.. list-table::
   :header-rows: 1
   :widths: 20 28 52

   * - level
     - ``rc_file``
     - reason
   * - ``oot_subsector``
     - empty, the platform's
     - the fit in the stages grew cell area by 5.4% over run 21 and overflowed global routing (run 20)
   * - ``oot_trigger``
     - ``rc_oot_trigger.tcl``, the top's own fit
     - no recorded run has used it, so this guide gives no figure for it

Fitting the RC
~~~~~~~~~~~~~~

The platform's RC was fitted on other designs. Against the extraction of the first routed partition (run 10), its
Metal5 capacitance was 2.3 times too low, its wire resistance 1.4 to 5.8 times too high on Metal2 to Metal5 and its via
resistance 10 times too low, and it gave TopMetal1 no values at all.

``flow/scripts/fit_rc.tcl`` reads ``build/<level>/final.odb``, extracts it with the platform's
``IHP_rcx_patterns.rules`` at nominal capacitance and takes every net of 100 um and more. It fits capacitance per layer
on the routed lengths, and resistance per layer and per via on lengths and via counts, by non-negative least squares.
The placement defaults (``set_wire_rc``) are fitted on each net's Steiner length, as placement sees it. A layer that
carries no signal wire keeps the platform's values (Metal1 here). The file holds the nominal values and, for the slow
and fast corners, capacitance scaled by 1.12 and 0.88. Those factors are sign-off's, which extracts the kit's nominal
rules at 1.12 and 0.88 times their capacitance (run 28), and they are not derived here. The scaling alone moved the
first routed partition's setup WNS at slow from -0.493 ns in the flow's nominal extraction (run 10) to -0.942 ns in
sign-off (run 11).

Run the script by hand with the stage environment, and set ``FIT_RC_FILE`` to write the fit outside the repository::

   env DESIGN=oot_subsector BUILD_DIR=build/oot_subsector PLATFORM_DIR=$PWD/build/setup/platform \
       SETUP_DIR=$PWD/build/setup FIT_RC_FILE=/tmp/rc_oot_subsector.tcl \
       openroad -no_init -no_splash -exit flow/scripts/fit_rc.tcl

Without ``FIT_RC_FILE`` the script overwrites ``flow/setup/rc_<level>.tcl``. Note that this file is an input of every
stage of its level whether ``rc_file`` names it or not, because ``flow/stages.mk`` takes it into the settings by
wildcard. A fit written there therefore rebuilds the level from its floorplan. The top also needs
``PARTITION_VIEWS=build/oot_subsector/views``.

=====================  ======================  ======================  ======================
fit                    Metal5 capacitance      capacitance in 10%      nets fitted
=====================  ======================  ======================  ======================
platform               0.086 fF/um             \-                      \-
partition, run 10      0.198 fF/um             56.8%                   6,188
top, run 32            0.129 fF/um             53.7%                   4,690
=====================  ======================  ======================  ======================

The top's wires have fewer neighbours, so its Metal5 reads lower. The committed ``rc_oot_trigger.tcl`` is the top's
own fit to run 52's routed top (4,671 signal nets, capacitance within 10% on 50.5% of them), as its header states.

Judging the fit
~~~~~~~~~~~~~~~

``flow/scripts/correlate.tcl`` reads the level's ``placed.odb``, ``cts.odb``, ``grt.odb`` and ``final.odb``. It times
each of the first three in a session of its own with the platform's RC and with the fit, extracts the final database as
sign-off does, scales the corners alike and writes ``build/<level>/reports/correlation.rpt``. The fit is the level's own
``flow/setup/rc_<level>.tcl``, or the file that ``CORRELATE_FIT`` names. Run it with the same environment as the fit,
plus ``SDC_FILE=build/<level>/synth.sdc``. It stops with ``FLW-0097`` when the fitted RC misses any of three targets:

- global-route capacitance within 10% of extraction on 90% of the nets of 100 um and more,
- global-route setup WNS within 150 ps of the extracted setup WNS,
- no endpoint that meets the clock tree's or the global route's margin and fails after extraction (the report's
  ``escapes`` column).

The escapes decide whether the stage margins can stay. The other two targets measure the estimates themselves.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure, global routes against extraction
     - partition, run 65
     - top, run 65
     - target
   * - capacitance within 10%, platform RC
     - 32.0%
     - 42.1%
     - \-
   * - capacitance within 10%, fitted RC
     - 51.3%
     - 50.4%
     - 90%
   * - setup WNS gap, platform RC
     - 201 ps
     - 120 ps
     - \-
   * - setup WNS gap, fitted RC
     - 15 ps
     - 2 ps
     - 150 ps
   * - escapes at any stage, either RC
     - 0
     - 0
     - 0

No per-layer set meets the capacitance target at either level. The error follows each net's share of coupling
capacitance, which depends on its neighbours and which no per-layer value carries. A fit with a term for the global
router's density on each layer reached 68.3% of held-out partition nets (``runs/rc_density_fit.rst``), and the
estimator takes no per-net term. The miss stands in ``signoff/pending`` under ``rc_correlation``. The setup WNS target
and the escapes are met at both levels with each level's own fit.

Stage margins
-------------

Placement, clock tree and global route each repair setup to a fixed margin, and every stage from the clock tree on
repairs hold to 0.05 ns. The routing and ECO stages then repair on the extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - stage
     - setup margin
     - setting
   * - placement
     - 0.3 ns
     - ``place_setup_margin``, each level's
   * - clock tree
     - 0.2 ns
     - ``cts_setup_margin``, each level's
   * - global route
     - 0.2 ns
     - ``grt_setup_margin``, each level's
   * - detailed route, on extracted wires
     - 0.15 ns, 2 rounds
     - ``route_setup_margin``, ``route_repair_rounds``
   * - ECO, on extracted wires
     - 0.05 ns, 2 rounds
     - ``eco_setup_margin``, ``eco_rounds`` in ``eco.tcl``
   * - hold, from the clock tree on
     - 0.05 ns
     - ``hold_margin``

The routing stage stops before detailed routing on any overflow, or when setup at global route is worse than minus
``grt_setup_tolerance`` (0.15 ns by default, 0.4 ns on the top). The top's value comes from run 31, where the full
route after the repairs moved the estimate of the longest crossings by 0.5 ns and the stage stopped at -0.324 ns.

The margins were first derived on the first routed partition (run 10, signed off as run 11) and on a later layout from
its placement with the platform's RC (run 13). For each stage the loss is the stage's slack less the extracted slack,
over the endpoints within 1 ns of failing after extraction. The second figure is the highest stage slack of an endpoint
that failed after extraction, which is the smallest margin that would have let no failing endpoint through:

==============  ===========================  ===========================
stage           run 10: loss, failing slack  run 13: loss, failing slack
==============  ===========================  ===========================
placement       0.836, 0.249 ns              0.739, -0.035 ns
clock tree      0.651, 0.441 ns              0.492, -0.098 ns
global route    0.289, 0.143 ns              0.047, -0.193 ns
==============  ===========================  ===========================

These gave 0.5 ns at placement, 0.5 ns after the clock tree and 0.3 ns at global route. Run 20 tried them with the
fitted RC, and run 21 kept the platform's RC with 0.3, 0.2 and 0.2 ns, on the same netlist and floorplan:

====================================  ============================  ============================
after                                 run 20: fitted, 0.5/0.5/0.3   run 21: platform, 0.3/0.2/0.2
====================================  ============================  ============================
placement: setup WNS, cell area       -0.029 ns, 538,120 um2        +0.021 ns, 515,161 um2
clock tree: setup WNS, cell area      +0.181 ns, 578,177 um2        +0.208 ns, 548,756 um2
global route: overflow                34                            0
global route: setup WNS               -0.458 ns before repair       +0.240 ns after repair
====================================  ============================  ============================

With the fitted RC every stage saw the paths that extraction finds, but repair could not bring them to the margins, and
the global route overflowed. The margins 0.3, 0.2 and 0.2 ns were kept, and the overflow was later removed by keeping
less global-route capacity back (runs 57 and 65), so both levels now estimate with their own fit. The correlation of
the final flow on run 65 (``correlate.tcl``, fitted RC) sets the margins:

==============  ========================  ========================
stage           partition: max, 99% loss  top: max, 99% loss
==============  ========================  ========================
placement       0.282, 0.180 ns           0.630, 0.630 ns
clock tree      0.219, 0.103 ns           0.515, 0.515 ns
global route    0.207, 0.046 ns           0.225, 0.225 ns
==============  ========================  ========================

The losses are over the endpoints within 1 ns of failing after extraction (1,378 at the partition, 33 at the top). No
endpoint that met the clock tree's or the global route's margin failed after extraction at either level, and the
setup WNS of the global routes was 15 ps (partition) and 2 ps (top) from extraction, so the margins stand. The largest
losses exceed the margins slightly at the partition and by up to 0.3 ns at the top, but they fell on endpoints with
slack to spare, and the repair on the extracted wires then takes what the estimates miss.

Repair on the extracted wires
-----------------------------

After detailed routing, ``flow/scripts/route.tcl`` extracts the routed wires with the platform's rules, scales the
capacitance by 1.12 at slow and 0.88 at fast in a session for each corner (``annotate_routed``), and times them. When
setup is below 0.15 ns or hold below 0 it repairs slew and capacitance, setup and then hold, legalizes, removes the
wires of every net that the repair changed (``unroute_changed``), routes those nets again and extracts once more. Nets
that a repair changes are estimated from placement until they are routed again.

``flow/scripts/eco.tcl`` repeats this on the routed database in up to two rounds with a 0.05 ns margin. Each hold
endpoint that repair leaves short gets an ``sg13g2_dlygate4sd3_1`` on its own load pin, where its setup slack at slow is
at least 1.5 ns (``mend_hold_endpoints``). A level can name load pins in ``flow/eco/<level>.tcl`` that get the same
cell in the first round, met or not. That file is an input of the ECO stage alone, so a change to it reruns only the
ECO and finish stages. The stage fails (``FLW-0070``) when the rounds it ran leave DRC markers or antenna violations.

A round also runs when a register's clock pin reads over ``eco_clock_slew`` (0.24 ns at slow, about 142 ps at typical)
on the extracted wires: ``split_clock_leaf`` gives that leaf a copy of its driver on the same input net, which takes
the farther half of the sinks. Sign-off judges clock-pin slew at typical (150 ps), which the stages do not load; on
run 69's routed partition slow read 1.69 times typical at the worst pin. The split was shown on a probe of that
database (run 70, ``runs/port_diodes_locked.rst``), not yet in a whole build.

.. list-table::
   :header-rows: 1
   :widths: 10 14 46 30

   * - run
     - level
     - extracted setup WNS
     - result
   * - 23
     - partition
     - ECO on run 21: +0.079 ns estimated after repair, +0.006 ns and -0.003 ns extracted
     - not carried on
   * - 24
     - partition
     - -1.187 ns, then -0.119 ns after round 1, +0.092 ns after round 2
     - ECO found nothing to repair, signed off in runs 25, 28, 29 and 44
   * - 32
     - top
     - -0.190 ns, then +0.112 ns after round 1, +0.056 ns after round 2
     - no ECO round needed
   * - 42
     - top
     - +0.056 ns, one ECO round for the named ``bc0`` register pin
     - flat hold against all registers -0.097 ns on run 32 (run 37) and +0.047 ns on run 42 (run 45), signed off in
       run 43
   * - 52
     - top
     - -0.501 ns, then -0.582 ns after round 1, -0.484 ns after round 2
     - ECO round 1 read +0.154 ns on its estimate while extraction stayed at -0.476 ns, round 2 stopped at ``RSZ-0074``

Judge an ECO only by the extracted figures that its next round or the finish stage prints. The hold mending was
exercised on run 29's ECO database with the hold uncertainty raised, where it mended 14 of 14 endpoints (run 39).

What this block needed
----------------------

Memory pins, ports and clock sinks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read access of a hit memory leaves little time for the wire to its read register (*Saola-OOT floorplan and power*,
SRAM read margin). The partition's third routed layout failed sign-off on these pins and on its clock sinks (run 18):

.. list-table::
   :header-rows: 1
   :widths: 36 36 28

   * - found in run 18
     - fix in the placement or clock tree stage
     - result
   * - ``B_DOUT`` loads up to 111.4 fF (limit 64 fF), read registers up to 320 um from their pins
     - ``place_read_registers`` moves each read register to the row outside the memory's halo, level with its pin
     - electrical passes every item (run 22)
   * - ``A_DIN`` slews up to 0.863 ns (limit 0.595 ns), driven by hold delay cells near the receivers
     - ``buffer_memory_inputs`` drives each memory input from an ``sg13g2_buf_4`` beside its pin
     - as above
   * - 166 ports meeting logic without a buffer
     - ``buffer_ports`` in placement
     - as above
   * - clock slew up to 367.6 ps at 20 pins (limit 150 ps)
     - ``fix_clock_sink_slew`` moves each register over 0.11 ns of estimated slew to a nearer leaf or a buffer
     - 157.2 ps at 0.15 ns (run 22), 90.2 ps at 0.11 ns (run 25)

Antenna diodes at the input ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off reads each partition at the top through its abstract, and OpenROAD's abstract carries no antenna values. The
top's checker therefore saw no gate behind a partition's input, and the partition's checker saw none of the top's wires
on it. On the layouts of runs 42 and 29, which passed sign-off at both levels (runs 43 and 44), the project's check of
the whole GDS (``tests/antenna/run.sh``) failed (run 51):

.. code-block:: text

   antenna: gate shape (1739.9,2503.81;...) in oot_trigger: Ant.b_Metal4 ratio 1645.7 (limit 200.0)
   antenna: gate shape (1211.06,209.3;...) in oot_subsector: Ant.b_Metal3 ratio 218.3 (limit 200.0)
   antenna: gate shape (34.825,149.48;...) in oot_subsector: Ant.b_Metal4 ratio 200.7 (limit 200.0)
   ANTENNA FAIL 16 gate shapes over the limit

Six of the eight gates were delay cells on partition settings inputs. Legalization had moved the top's diodes up to
47 um from those pins, and the router joined them from Metal4 and above. The kit's deck counts a diode at a layer only
where the metals up to that layer join it.

The current scripts answer this at each level. ``protect_ports`` (``route_common.tcl``) places an ``sg13g2_antennanp``
beside the nearest gate of every input port and beside the pin of every output port before global routing, and again
before each legalization after a repair, so that a hold cell put on a port's net later still has the diode beside it.
Each diode goes to the free legal site nearest its target and is locked there, so that legalization moves the
neighbours and not the diode; it moves again only when its target is more than ``antenna_keep_distance`` (10 um)
away. On run 69 that cleared the whole-GDS antenna check at both levels, and left 5 top outputs open
(``runs/port_diodes_locked.rst``). Those pins stood over a TopMetal1 supply strap, whose via stack from the top row's
rail fills Metal2 to Metal5 right under the die's edge, so that two Metal3 tracks served five pins; the detailed
router's repair passes in the ECO round left them off without a report. Two rules came of it. Keep every pin on an
edge that the rails meet off the strap pairs (``exclude_io_pin_region`` over each pair, 1.5 um to spare, in the top's
``floorplan.tcl``). And check after every detailed route that each port net's wires touch its pin
(``open_port_nets``): ``route_in_detail`` routes such a net again, twice at most, and stops the stage with FLW 58.
Both levels repair antennas against cumulative ratios lowered by 10% (``with_antenna_margin`` and ``antenna_margin``).
The repair's own ``-ratio_margin`` acts on partial ratios only, which the kit does not state for its metals, and with
it a scan flop at 198.3 by the checker's count read 200.7 in the GDS. The views stage adds each pin's gate area and
metal area inside the block to the LEF (``add_lef_antenna_values`` in ``views.tcl``), which ``write_abstract_lef``
leaves out, and states no diffusion, because a driver or a port diode inside can join the pin through a higher metal
only. For the same reason it states a pin's gate area only where the pin's net stays at or below the pin's layer
inside the block: OpenROAD's checker counts a stated gate as joined at the pin, and on run 80 it shared a top buffer's
ratio with a partition gate that only Metal5 joined to the pin (171 by its count, 206.7 in the kit's deck,
``runs/antenna_latency_layout.rst``). The top places no diodes beside its gates on the partitions' pins. Diodes beside
every top gate on a net into a partition input were tried (run 81): they doubled those nets' fanout, and putting them
back behind ``repair_design``'s fanout buffers left a buffer driving nothing, which stopped detailed routing.

Run 52 built the partition with port diodes at its inputs only. With the top's own diodes beside all 1,264 partition
pins, the top's global route after repair overflowed 16 times, and once with diodes only beside the 200 gates that the
partitions drive. Without them it had no overflow.

Before run 69, on run 67, the deck passed the partition's GDS and found 3 gates at the top, up to a ratio of 239.1 at Metal3
(``runs/antenna_clock_pins.rst``). Each has a port diode that legalization left 30 to 55 um away along the crowded
east edge of the partition, joined by the router through Metal4. Keep room for such diodes beside their targets, and
run ``make check-antenna`` on every layout that you hand off, because only the deck on the whole GDS covers them.

Register latency across the hierarchy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A hardened block's timing view gives its clock insertion only as the extremes of its tree (``min_clock_tree_path`` and
``max_clock_tree_path``), and the tree builder balanced the top's registers to the partitions' clock pins with only
part of it: on run 80's tree the top's ``clk_core`` registers arrived at 4.317 ns at slow and the partitions' at
5.601 ns. Sign-off, which reads the partitions through their views, did not mind, but the port budgets count from the
mean over all the block's registers, and flat timing against that mean missed hold by 0.424 ns at the frame outputs.
The views stage now writes each clock pin's mean register latency at each corner (``DESIGN_CORNER.latency`` beside
the Liberty files), and ``align_block_registers`` in the clock tree stage puts a clock buffer at each point where the
paths to the earlier side's registers leave the later side's, until the two means lie within
``cts_block_register_tolerance`` (50 ps) at slow. On run 83's top it took 13 buffers on the branch of the ``clk_core``
registers and 4 on the partitions' ``clk_link`` pins, and flat hold against all registers met at +0.055 ns at slow and
+0.023 ns at fast. A pair of clocks aligned after it (``cts_aligned_clocks``) then needs as much more delay:
``align_clock_latency`` takes up to 64 buffers and stops the stage if the clocks are still apart.

Hold delay at the branch
~~~~~~~~~~~~~~~~~~~~~~~~

``repair_timing -hold`` places its delay cell at the first driver of a short path whose loads have setup slack to spare
by the estimate of the moment. That is often the trunk of a register whose long paths share it. On run 52's top,
setup missed by 0.484 ns at 18 endpoints, all paths from the ``clk_ctrl`` settings registers into
``u_frame_builder.hold`` and ``u_axi_regfile.delay``:

.. code-block:: text

   Startpoint: u_axi_regfile.committed[189]$_SDFFE_PN0P_ (clk_ctrl)
   Endpoint: u_frame_builder.hold[4]$_DFFE_PN0P_ (clk_core)
     hold11470/X (sg13g2_dlygate4sd3_1)    0.676
     hold10726/X (sg13g2_dlygate4sd3_1)    0.666
     -0.484   slack (VIOLATED)

Both delay cells stand on the trunk of ``committed[189]`` before its fan-out splits, and they serve one short path, to
``u_axi_regfile.delay[61]``. The hold repair after the clock tree placed ``hold10726`` while setup still read 0.366 ns,
and the first repair round on the extracted wires added ``hold11470`` with setup already short. In a scratch session on
that routed top, which was not saved, removing the two cells took setup from -0.484 to -0.296 ns and hold at
``delay[61]`` to -0.385 ns, and ``repair_timing -hold`` with a 0.15 ns setup margin then mended it with two cells off
the trunk.

With ``hold_at_branches`` set, ``mend_hold_at_branches`` (``route_common.tcl``) runs before ``repair_timing -hold`` at
the clock tree, at global route, in each extracted round and in each ECO round. For each endpoint under the hold margin
it takes the load pin on the endpoint's shortest path with the most setup slack, at least ``branch_setup_floor``
(1.5 ns), and places an ``sg13g2_dlygate4sd3_1`` there, in up to three passes. Endpoints without such a pin are left to
``repair_timing -hold``, which must then keep ``hold_setup_margin`` of setup. Before the setup repair of each extracted
round and ECO round, ``remove_hold_cells_on_setup_paths`` takes the delay cells off every path under that round's
margin.

The top sets ``hold_at_branches 1`` and ``hold_setup_margin 0.3`` in ``flow/floorplan/oot_trigger.tcl``. The partition
keeps the defaults (off, and 0.0 ns), which leave the choice to ``repair_timing``. No recorded run has used these
settings, so they have no figure yet.

Channels and keep-out
~~~~~~~~~~~~~~~~~~~~~

The top's rules are derived in *Saola-OOT floorplan and power*, section Top level. The figures are those of the
floorplans of run 24 (partition) and run 27 (top).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - rule
     - value
     - reason
   * - channel at the die's west edge
     - 30 um
     - the top's link input buffers
   * - channels between partitions
     - 25 um
     - the specification's limit
   * - bus gap east of the partitions
     - at least 80 um, 83.4 um as built
     - the south partition's buses run north through it
   * - placement blockage over the bus gap
     - all but a strip of 24 um along the partitions' 2 um halo, up to the keep-out's height
     - 50 overflows after the repairs without it (run 27), none with it (run 31)
   * - rows under that blockage
     - cut by the grid stage, after the rails are drawn
     - rows cut in the floorplan stopped the grid (``PDN-0179``) and a 12 um strip could not hold a 19.2 um scan flop
       (``DPL-0036``), both in run 30
   * - PLL keep-out
     - a square of W/3 (930 um) in the south-east corner, blocked for placement and on Metal1 to TopMetal1
     - the chip's PLL
   * - each partition's scan pins
     - on the west edge, level with the partition
     - 2,828 overflows with every scan pin on the north edge (run 16), none after the move (run 19)

The gap rule ``30 + partition width + 80 <= 2W/3`` sets the width. With the partition of run 24 it gives
(30 + 1,746.60 + 80) x 3/2 = 2,784.9 um, which is 2,790 um on the 10 um grid, and 1.4 W = 3,906 um then holds the stack
of four partitions and three channels. A next block with another partition size gets its outline from the same rule.

Where each design's settings live
---------------------------------

The stage scripts in ``flow/scripts/``, the make files ``flow/stages.mk``, ``flow/synth.mk`` and ``flow/route.mk``, and
``flow/setup/setup.tcl`` name no design, port, instance, SRAM or SRAM pin of this block. They read everything of that
kind from the design's own files, so you can hand them over as they are and write only these files for the next block.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - what the next block writes there
   * - ``flow/designs.mk``
     - ``PARTITION`` and ``TOP`` (``LEVELS`` lists them, the partition first), ``BLOCK_SETTINGS``, and each level's
       macros in ``MACROS_<level>``: LEF and Liberty files of the SRAMs and, at the top, the partition's views
   * - ``flow/<level>/config.mk``
     - synthesis settings of OpenROAD-flow-scripts: ``DESIGN_NAME``, the RTL files, the constraints and the SRAM views;
       a level above a hardened block names it in ``SYNTH_BLACKBOXES`` always, so that its netlist does not depend on
       whether the block's views are already built
   * - ``flow/<level>/floorplan.tcl``
     - the level's outline, macro placement, row cuts, blockages and pin groups by port name
   * - ``flow/<level>/pdn.tcl``
     - the level's power grid
   * - ``flow/<level>/check_floorplan.tcl``
     - the level's own floorplan checks (macro orientation, pin sides, supply pins, keep-out, partition stack), if any
   * - ``flow/floorplan/stack.tcl``
     - settings that every level reads first (``BLOCK_SETTINGS``): outline, stack, layers, straps, test ports and SRAM
       pins
   * - ``flow/floorplan/<level>.tcl``
     - the level's settings by stage, which source ``stack.tcl`` first
   * - ``flow/setup/rc_<level>.tcl``, ``flow/eco/<level>.tcl``
     - the fitted pre-route RC and the ECO's load pins
   * - ``designs/<level>.json``
     - top module, RTL files, clocks and macros. The cell-list check takes its clock ports from ``clocks``.
   * - ``constraints/``, ``signoff/``
     - constraints by mode and the sign-off configuration

``flow/scripts/floorplan.tcl``, ``pdn.tcl`` and ``check_floorplan.tcl`` source ``flow/<level>/floorplan.tcl``,
``pdn.tcl`` and ``check_floorplan.tcl`` at the point where each level's own work belongs, and make counts the first two
into the hash of their stage's inputs. The set-up's macro list (``cells_macro.txt``) is the LEF names of every
``MACROS_*`` in level order, each once, which make passes to ``setup.tcl``. Make runs the set-up again when
``flow/designs.mk`` changes.

Besides the settings that the sections above describe, the scripts read these from the settings files. Where a
setting is marked optional, a level that leaves it out gets the default.

.. list-table::
   :header-rows: 1
   :widths: 26 14 30 30

   * - setting
     - file
     - used for
     - this block
   * - ``level_macros``
     - level
     - the SRAMs read from the kit and streamed into the GDS
     - ``memory_master`` in the partition, ``buffer_master`` at the top
   * - ``partition_master``
     - level, optional
     - the hardened partition, read from ``PARTITION_VIEWS`` and streamed from its ``final.gds``
     - ``oot_subsector`` at the top, none in the partition
   * - ``place_memory``, ``place_memory_halo``
     - level
     - the SRAM whose inputs placement buffers at its pins
     - the hit memory in the partition, the crossing buffer at the top, each with its 10 um halo
   * - ``read_register_pins``
     - level, optional
     - the data pins whose read registers placement puts beside them
     - ``B_DOUT*`` in the partition, none at the top
   * - ``cts_aligned_clocks``
     - level, optional
     - pairs of clocks whose latencies the clock tree stage aligns (default none)
     - ``{clk_ctrl clk_core}`` at the top
   * - ``target_utilization``
     - level, optional
     - the starting utilization, which the floorplan check holds to the specification's 52% where it is set
     - 0.52 in the partition
   * - ``scan_enable_port``, ``scan_control_ports``, ``scan_in_port``, ``scan_out_port``
     - shared
     - stitching, the floorplan check, and the hold repairs that free the test controls
     - ``scan_en``, ``scan_en scan_mode``, and the chain buses ``scan_in`` and ``scan_out``
   * - ``memory_clock_pin``, ``memory_data_pins``
     - shared
     - the SRAM clock and read data pins, ``%s`` standing for the port letter
     - ``%s_CLK``, ``%s_DOUT*``
   * - ``memory_test_pins``
     - shared
     - SRAM pins that the search for a port's registers skips, as a regular expression
     - ``BIST|DLY``
   * - ``memory_supply_pins``
     - shared
     - SRAM supply pin patterns of each net, connected after the cells' own
     - ``VDD!`` and ``VDDARRAY!`` to VDD, ``VSS!`` to VSS

Two things outside the design's files still depend on this block. The top ``Makefile`` is the block's own entry point,
and its help text names this block's levels. Its ``check-cells-cases`` gives the cell check's test netlists their
clock ports by name. ``GDS_ALLOW_EMPTY`` in ``flow/scripts/route_common.tcl`` names the placeholder cells inside the kit's
SRAM layouts, which any block that uses those SRAMs keeps. The scripts also name the platform's standard cells
(``sg13g2_*``).

``make check-generic`` (``tests/generic/run.sh``) holds the generic files to this. It collects the design names from
``designs/*.json``, the top-level ports and named instances from the RTL, and the SRAMs and their pins from the LEF
files in ``MACROS_*``, and fails on every one that a generic file names. On these scripts it passes with no hit
(``runs/generic_scripts.rst``). Run it after you write your design's files. It fails when a name of your design has
found its way into a generic file.

Not checked
-----------

Each level's fit rests on one routed database (runs 10 and 52). The corner factors 1.12 and 0.88 are taken from
sign-off, not derived. The capacitance target of 90% of nets within 10% is missed at both levels (50.9% and 49.4% on
run 83), and a density-aware fit reached 68.3% (``runs/rc_density_fit.rst``). The whole-GDS antenna check passes at
both levels on run 83, with the partition's pin gates stated as above.
