Saola-OOT constraints
=====================

The block is timed in two modes at both levels, so there are four constraint files. Each one stands alone and is read
as it is by the flow and by sign-off.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - file
     - contents
   * - ``constraints/oot_trigger.func.sdc``
     - top level, functional mode
   * - ``constraints/oot_trigger.scan_shift.sdc``
     - top level, scan shift at 25 MHz
   * - ``constraints/oot_subsector.func.sdc``
     - partition, functional mode
   * - ``constraints/oot_subsector.scan_shift.sdc``
     - partition, scan shift at 25 MHz

Every file is arranged in the same order: clocks, test controls, port drivers and loads, derates, port delays by
interface, and then the exceptions.

Clocks
------

=============  ============  ==============  =================  ================
clock          func period   shift period    setup uncertainty  hold uncertainty
=============  ============  ==============  =================  ================
``clk_core``   8.3167 ns     40 ns           0.25 ns (0.5 ns)   0.05 ns
``clk_ctrl``   16.6334 ns    40 ns           0.5 ns             0.05 ns
``clk_link``   24.9501 ns    40 ns           0.5 ns             0.05 ns
=============  ============  ==============  =================  ================

The figure in parentheses is the scan shift value. Every clock is created on its own port. The partition has only
``clk_core`` and ``clk_link``.

``clk_ctrl`` is ``clk_core`` divided by two outside the block, with rising edges aligned at the pins, so the two are
related clocks and every path between them is timed. The block cannot see the skew between the two pins. The chip must
therefore hold that skew within 0.3 ns at every corner, and the constraints add it to the uncertainty of every path
between the two clocks, in both directions:

==============  =====================  =====================
mode            setup                  hold
==============  =====================  =====================
``func``        0.25 + 0.3 = 0.55 ns   0.05 + 0.3 = 0.35 ns
``scan_shift``  0.5 + 0.3 = 0.8 ns     0.05 + 0.3 = 0.35 ns
==============  =====================  =====================

``clk_link`` has no phase relation to the other two. It is never put in a clock group. Every path between it and
``clk_core`` keeps a bound instead (see *Exceptions*).

Every input, clocks included, is driven by ``sg13g2_buf_4`` and every output drives 20 fF. Cells and nets are derated by
5% early and late.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - mode
     - ``scan_en``
     - ``scan_mode``
     - effect
   * - ``func``
     - 0
     - 0
     - Scan flip-flops capture their D inputs, the clock gates follow their enables and the reset synchronizers are in
       the reset path.
   * - ``scan_shift``
     - 1
     - 1
     - Every chain shifts, every clock gate is open and the reset pins reach the registers directly.

Both values are set by case analysis. The flow's own timing sessions leave the two controls free (see *Using the files in
the flow*), so that hold repair also sees the shift paths.

Top-level port budgets
----------------------

The budgets are the specification's. Each one counts from the mean clock arrival at the block's registers, which
``at_mean_arrival`` gives as a reference pin once the clock tree is built. Every minimum delay is 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - clock
     - func
     - scan_shift
   * - ``link_data``, ``link_valid``, ``link_bc0``
     - ``clk_link``
     - 11.0 ns in
     - 10.0 ns in
   * - ``bc0``
     - ``clk_core``
     - 3.3 ns in
     - 10.0 ns in
   * - ``frame_data``, ``frame_start``
     - ``clk_core``
     - 3.7 ns out
     - 10.0 ns out
   * - ``axi_*``
     - ``clk_ctrl``
     - 6.6 ns in and out
     - 10.0 ns in and out
   * - ``scan_en``, ``scan_mode``
     - ``clk_core``
     - 3.3 ns in
     - 10.0 ns in
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 3.3 ns in, 3.7 ns out
     - 10.0 ns in and out
   * - ``rst_core_n``, ``rst_ctrl_n``, ``rst_link_n``
     - none
     - a bound only
     - a bound only

Partition budgets
-----------------

The partition's limits are not locked, so its budgets are derived here from the top's. Every ``clk_core`` data port of
the partition is registered on both sides of the boundary, so each path runs from a flip-flop of one level to a flip-flop
of the other within one period of 8.3167 ns. These figures are the slow corner's, from the kit's Liberty:

- clock-to-output of a scan flip-flop: 0.36 ns
- setup of a scan flip-flop: 0.37 ns
- one ``sg13g2_buf_8`` stage driving about 600 um of Metal4: 0.19 ns, so a buffered wire costs about 0.35 ns a millimetre

The top's side is the harder one. Its wire runs up to about 3 mm, since the bottom partition's buses go north past the
keep-out to the vote, and it also absorbs the offset between the two levels' clock trees, which neither level's own
timing sees. The partition's side only has a port buffer and a short wire to the register beside the pin. The period is
therefore split 5.0 ns to the top and 3.3 ns to the partition.

.. list-table::
   :header-rows: 1
   :widths: 22 34 28 16

   * - partition ports
     - the top's share
     - the partition's share
     - constraint
   * - ``bc0``, ``cfg_*``
     - 5.0 ns: clock-to-output, up to 3 mm of wire (about 1.1 ns), derate, tree offset
     - 3.32 ns: port buffer, wire, setup, 0.25 ns uncertainty
     - 5.0 ns in
   * - ``cand_*``, ``stat_*``
     - 5.0 ns: wire (about 1.1 ns), setup, uncertainty, tree offset
     - 3.32 ns: clock-to-output, port buffer, uncertainty
     - 5.0 ns out
   * - ``rst_core_n``
     - 5.0 ns: synchronizer output, scan bypass and the reset tree to all four partitions
     - 3.32 ns: reset tree and recovery time
     - 5.0 ns in
   * - ``link_*``, ``rst_link_n``
     - 12.0 ns: 11.0 ns outside the chip and 1.0 ns for the input buffer and its wire
     - 12.95 ns of the 24.95 ns period
     - 12.0 ns in
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 5.0 ns: 3.3 ns in (3.7 ns out) outside the chip and up to 1.7 ns (1.3 ns) of wire from the north edge
     - 3.32 ns
     - 5.0 ns in and out
   * - every port in scan_shift
     - 12.0 ns: 10.0 ns at the tester and 2.0 ns in the top
     - 28 ns of the 40 ns period
     - 12.0 ns in and out

In functional mode the partition's resets are already synchronized by the top, so they are timed as synchronous inputs
on their own clocks, with recovery and removal checked. This keeps the partition leaving reset on the same cycle as the
top. In scan shift the top bypasses its synchronizers, and the resets are then asynchronous inputs with a bound.

The top meets its share by placing its flip-flops for these ports so that the longest wire stays near 3 mm, and by
building its ``clk_core`` tree to the latency that the partition's timing views give. Every minimum delay is 0 ns at this
level too, so each side fixes its own hold.

Scan chains by clock
--------------------

A chain shifts on one clock only, so each scan port is constrained on its chain's clock. The stitching must follow this
table.

=========================  ============  ===========================================
chains                     clock         registers
=========================  ============  ===========================================
0 to 6 of a partition      ``clk_core``  the partition's core domain
7 of a partition           ``clk_link``  the partition's link receivers and counts
8p to 8p+7 of the top      as above      partition p's chains 0 to 7
32 to 37 of the top        ``clk_core``  the top's core domain
38 of the top              ``clk_ctrl``  the register file
39 of the top              ``clk_link``  the top's link reset synchronizer
=========================  ============  ===========================================

Exceptions
----------

There is no full false path and no clock group. Every exception has its reason in a comment beside it in the file.

.. list-table::
   :header-rows: 1
   :widths: 42 18 40

   * - exception
     - where
     - reason
   * - ``set_case_analysis 0`` on ``scan_en`` and ``scan_mode``
     - func
     - functional mode
   * - ``set_case_analysis 1`` on ``scan_en`` and ``scan_mode``
     - scan_shift
     - shift mode
   * - ``set_max_delay -ignore_clock_latency`` of one core period between ``clk_link`` and ``clk_core``, in both
       directions, with ``set_false_path -hold``
     - func, partition
     - Every path between the two clocks ends in a synchronizer. One core period, the shorter of the two, keeps the bits
       of the ring monitor's Gray count within one sample of each other. The top has no such path of its own, so its
       files bound none.
   * - the same bound of one shift period (40 ns)
     - scan_shift, partition
     - as in functional mode
   * - ``set_max_delay -ignore_clock_latency`` from each reset pin, of one period of its domain, with
       ``set_false_path -hold``
     - func, top
     - The pins are asserted asynchronously and released through the reset synchronizers, which alone time the
       release. Each pin also has a zero input delay on its own clock, which only keeps the flow's ``check_setup``
       clean.
   * - ``set_max_delay -ignore_clock_latency`` of 40 ns from each reset pin, with ``set_false_path -hold``
     - scan_shift, both levels
     - The synchronizers are bypassed, and the tester changes the resets only while the clocks stand still.

Using the files in the flow
---------------------------

You read the mode's file after linking the netlist. Once the clock tree is built, you set ``::clock_tree_built`` to 1 and
read the same file again before timing repair. The clocks are then propagated, and each port budget refers to the
register nearest the mean clock arrival at every corner. Reading the file once more is harmless.

Two more variables change what a file sets:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - variable
     - effect when set to 1
   * - ``::scan_controls_free``
     - Leaves ``scan_en`` and ``scan_mode`` free, for the flow's placement, clock tree and repair sessions. Sign-off
       never sets it.
   * - ``::timing_views``
     - Leaves out the input drivers in the partition's files, for the sessions that write the partition's timing views,
       because ``write_timing_model`` would count the clock port's driver into every arc.

Synthesis copies the functional file of each level to ``build/LEVEL/synth.sdc`` beside the netlist.

Flat timing
-----------

``tests/flat/run.sh`` times both levels' routed netlists in one session with
``constraints/oot_trigger_flat.func.sdc`` and ``constraints/oot_trigger_flat.scan_shift.sdc``. Each sources the top's file
of its mode and adds the partitions' bounds between ``clk_link`` and ``clk_core`` (one core period in func, one shift
period in scan_shift, no hold relation), which the top's own files leave out because no path of the top's logic runs
between those clocks. Timed flat, the partitions' synchronizer paths become paths of the top, and without the bounds
they were timed as synchronous: on the top's clock-tree netlist that read a hold miss of 0.806 ns.

The port budgets count from the mean clock arrival at the registers. In the top's own flow and sign-off each partition
is a timing view without registers, so the mean is taken over the top's registers alone. Read flat, the same files
also count every register inside the partitions. The top's clock tree stage puts its own registers within 50 ps of the
partitions' mean latency at slow (*Saola-OOT floorplan and power*, section Clocking), so the two means lie close.
``tests/flat/run.sh`` times each mode and corner twice: with the top's registers as the reference (``top``), which is
the check of the hierarchy, and with all registers (``all``), which is how the hand-off constraints' header states the
budgets. The script names the reference register of each clock and stops if a ``top`` reference lies inside a
partition.

The results on run 83's layout are given below (slack in ns; ``make signoff``). Setup and hold are the worst over
every endpoint, the partitions' inside included; the boundary columns are the worst paths through the partitions'
pins.

=========== ======= =========== ========== ========= ================ ===============
Mode        Corner  Reference   Setup WS   Hold WS   Boundary setup   Boundary hold
=========== ======= =========== ========== ========= ================ ===============
func        slow    top         0.196      0.078     2.514            0.272
func        fast    top         3.688      0.045     3.794            0.065
scan_shift  slow    top         25.919     0.078     25.919           0.272
scan_shift  fast    top         28.043     0.045     28.043           0.065
func        slow    all         0.196      0.055     2.651            0.142
func        fast    all         3.709      0.023     3.709            0.026
scan_shift  slow    all         26.062     0.055     26.062           0.142
scan_shift  fast    all         28.136     0.023     28.136           0.026
=========== ======= =========== ========== ========= ================ ===============

The top's ECO stage gives the input of ``u_crossing_timer.bc0_registered`` a delay cell, since its hold from ``bc0``
had the least margin against all registers (``runs/flat_reference.rst``).
