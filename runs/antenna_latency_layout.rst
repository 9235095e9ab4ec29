Partition pin gates and the top's register latency: the new layout
===================================================================

Run 80 passed sign-off at both levels, but two of the project's own checks read worse on it than on run 71: the
top's whole-GDS antenna check and flat timing against the mean of all registers. This record gives the cause of each,
the mend in the stage scripts, and the clean build that passes both.

Antenna ratio at a partition input
----------------------------------

``tests/antenna/run.sh`` on run 80's top GDS, with the partitions' cells in it:

.. code-block:: text

   antenna: gate shape (1779.36,1440.78;1779.36,1441.9;1779.49,1441.9;1779.49,1440.78) in oot_trigger: Ant.b_Metal4 ratio 206.7 (limit 200.0)
   ANTENNA FAIL 6 gate shapes over the limit

The six shapes are the input of ``load_slew9499`` (``sg13g2_buf_8``) beside ``u_subsector_2``'s east edge, on
``net7244``, which ``place7244`` drives about 750 um along the channel to the partition's ``cfg_delay[20]``. The
buffer was already there at global route, before the route stage's antenna repair, so the order of the steps was not
the cause. ``check_antennas -net net7244 -verbose`` on run 80's final database read a cumulative ratio of 171.0 at
Metal4 for both pins of the net, under the repair's limit of 180, because it divides the net's metal by the buffer's
gate (0.7254 um2, equal to the six shapes that the deck measures) and the gate that the partition's LEF states at
``cfg_delay[20]`` (0.1092 um2, at Metal3). Inside the partition that pin's net runs up to Metal5 (0.808 um2 of it), and
the partition's gate and port diode are joined to the pin only through it. Below Metal5 the deck joins neither to the
top's wire, so it divides the wire by the buffer's gate alone.

In run 80's partition LEF, 90 of the 265 pins with a stated gate, all inputs, had metal inside on a layer above the
pin's.

Mend (commit b5c3263): the views stage states a pin's gate area only where the pin's net stays at or below the pin's
layer inside the block. The top then judges its own gates on such a net by their own area, and repairs them within
its margin like any other gate. A net that only reaches such a pin needs nothing at the top: below the higher metal
no gate of the partition is joined to the top's wire, and from it on the partition's port diode, which stands beside
the nearest gate, is joined too.

A first mend (commit 530806e) put a locked diode beside every top gate on a net into a partition input instead. It
added 438 diodes and doubled some of those nets' fanout: ``repair_design`` moved diodes behind fanout buffers, and
putting them back left ``fanout10391`` driving nothing, which stopped run 81's detailed route (``DRT-0222 Pin
fanout10391/X is not visited by any guide``). It was taken out again.

Register latency at the top
---------------------------

``tests/flat/run.sh`` on run 80, against the mean of all registers:

.. code-block:: text

   flat: clk_core budgets count from u_subsector_3/g_station[1].u_ring_monitor.run[2]$_DFFE_PN0P_/CLK (inside the partitions, mean of all registers)
   FLAT func slow all 0.196 0.000 -0.424 -19.461 1.338 0.187 FAIL

The worst path runs from ``u_frame_builder.frame_start`` to the output ``frame_start``: launched at a clock arrival of
3.947 ns at slow and required against the reference's 4.848 ns. The record of run 80 put the partitions' registers
earlier than the top's; they were later. The top's tree has two branches below ``clk_core``'s input buffers, one to the
four partitions' clock pins and one with three ``delaybuf`` cells to the top's 1,848 registers. The tree builder reads
the partitions' insertion from their Liberty (``min_clock_tree_path`` 1.462 ns and ``max_clock_tree_path`` 2.119 ns at
slow) and delayed the register branch by only part of it. On run 80's tree database, estimated from placement, the
top's registers arrived at 4.317 ns at slow, and the partitions' at 5.601 ns: each partition's clock pin arrival plus
the mean latency of its 1,979 ``clk_core`` registers behind the pin, 1.678 ns, read from the routed partition with its
extracted wires.

Mend (commits 530806e and 36dd0c5): the partition's views stage writes that mean at each corner
(``oot_subsector_CORNER.latency``), and ``align_block_registers`` in the tree stage, after the partitions' clock pins
are balanced, puts a ``sg13g2_buf_8`` at each point where the early side's clock paths leave the later side's, round
by round, until the means lie within 50 ps at slow. ``clk_ctrl`` is aligned to ``clk_core``'s registers after that;
32 buffers at its port, the limit until then, left it 0.565 ns early on a scratch tree stage on run 80's placement,
so ``align_clock_latency`` now takes up to 64 and stops the stage if the clocks are still apart.

The tree stage of run 83 (the same as run 82's):

.. code-block:: text

   Clock clk_core: 1848 registers at 4.346 ns, the partitions' registers at 5.542 ns at the slow corner
   Clock clk_core: 13 buffers, registers now -0.026 ns from the partitions' registers
   Clock clk_link: 2 registers at 3.570 ns, the partitions' registers at 3.222 ns at the slow corner
   Clock clk_link: 4 buffers, registers now 0.034 ns from the partitions' registers
   Clock clk_ctrl is 3.406 ns ahead of clk_core at the slow corner
   Clock clk_ctrl delayed by 37 buffers, now 0.001 ns ahead of clk_core

Moving the top's registers 1.2 ns later costs the paths from them into the partitions as much setup; the top's
setup at its ECO stage went from +0.777 ns (run 80) to +0.636 ns.

Builds
------

Each build is ``make -k -j4 signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=6`` in a fresh clone, with its own build
folder.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - run
     - commit
     - result
   * - 81
     - cff82a5
     - the gate diodes of commit 530806e and the register alignment. The partition closed; the top's first detailed
       route stopped on ``DRT-0222`` (above). Stopped there.
   * - 82
     - b5c3263
     - both levels to the views. The partition's layout is byte for byte run 80's (its ``final.def`` has the same
       checksum); only its LEF lost the gate lines of 90 pins. The partition's sign-off failed on ``rebuilt`` alone,
       against the LEF committed from run 80, so the make did not run the top's. Own checks: whole-GDS antenna 0
       markers at both levels; flat timing passes in every mode, corner and reference; scan passes through both
       netlists. The views were committed from this build (commit ab6b7ee).
   * - 83
     - ab6b7ee
     - started at 06:24 UTC. Both layouts equal run 82's (the same ``final.def`` checksums at both levels), and
       so do the views: partition SIGNOFF PASS with ``--record`` (30 checks), top SIGNOFF PASS with ``--record`` (31
       checks): setup +0.636 ns, hold +0.056 ns, 248.97 mW. Own checks: scan through both netlists, four-state
       power-up, floorplan checks and their bad cases, cell lists, whole-GDS antenna 0 markers at both levels, flat
       timing in every mode, corner and reference; the make ends in failure on the capacitance correlation alone
       (50.9% and 49.4% against 90%). ``--release`` on the same build: partition SIGNOFF PASS (31 checks) at
       ab6b7ee, top SIGNOFF PASS (32 checks) at e0e54ef, which records the figures.

Flat timing on run 83 (``tests/flat/run.sh``, slack in ns):

==========  ======  =========  ========  =======  ==============  =============
mode        corner  reference  setup WS  hold WS  boundary setup  boundary hold
==========  ======  =========  ========  =======  ==============  =============
func        slow    top        0.196     0.078    2.514           0.272
func        fast    top        3.688     0.045    3.794           0.065
func        slow    all        0.196     0.055    2.651           0.142
func        fast    all        3.709     0.023    3.709           0.026
scan_shift  slow    all        26.062    0.055    26.062          0.142
scan_shift  fast    all        28.136    0.023    28.136          0.026
==========  ======  =========  ========  =======  ==============  =============

On run 80 the ``all`` rows read hold -0.424 ns at slow and -0.194 ns at fast. On run 83 the worst hold against all
registers is the scan input ``scan_in[36]`` into ``u_crossing_assign.buffer_write_data[33]``, the first register of
chain 36, at +0.055 ns at slow and +0.023 ns at fast. The top's ECO settings still name the scan input of
``buffer_write_data[11]``, which began chain 36 when the pin was named (run 67); that delay cell now serves no
measured miss.
