Locked port diodes and the ECO's clock leaf split (run 69)
=========================================================

Run 67 passed sign-off at both levels, but the whole-GDS antenna check (``tests/antenna/run.sh``) found 3 gates at the
top up to a ratio of 239.1, each with a port diode that legalization had left 30 to 55 um from its gate or pin, and
flat timing against the mean of all registers missed hold at slow by 0.019 ns (``antenna_clock_pins.rst``). Run 69 is
``make -k -j4 signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=6`` in a fresh clone of commit c3e3b8c, started at 21:38
UTC. It carries three changes against run 67:

- ``protect_ports`` puts each port diode on the free legal site nearest its target (``diode_site``: rows sorted by
  distance from their centre line, hardened blocks, fixed cells with their halos and hard blockages avoided) and
  locks it there, so that legalization moves the neighbours. A locked diode moves again only when its target is more
  than ``antenna_keep_distance`` (10 um) away.
- The top's ECO settings name the scan data input of chain 36's first register for a delay cell (as run 68 did).
- The top is synthesized with the partition as a black box whether or not its views exist.

Before the build, the locking was tried on the platform's ``gcd`` example at 60% utilization: 54 diodes, no overlap
with a locked cell or a hard blockage, ``check_placement`` clean.

What the build gave
-------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - run 67
     - run 69
   * - whole-GDS antenna shapes, partition / top
     - 0 / 6 (up to 239.1)
     - 0 / 0 (decks 898 s and 2,463 s)
   * - partition route stage: time, extraction rounds
     - 2,065 s
     - 3,726 s, one repair round (extracted setup -0.062 ns before it, +0.151 ns after)
   * - partition port diodes: first legalization
     - not recorded
     - 315 placed, farthest 7.2 um from its target; max displacement 52.2 um, HPWL +2%
   * - partition sign-off (``--release`` at commit 1cc9079, which held run 69's views)
     - PASS, 31 checks
     - FAIL: clocks (168.07 ps at typical against 150, one register pin) and record (4,670 excepted endpoints
       recorded as 4,668); 29 passed, DRC and LVS clean, setup +0.151 ns, hold +0.034 ns, 54.9 mW
   * - top route stage
     - 1,559 s
     - 7,679 s, one repair round, of which 58 minutes (00:20 to 01:18) one detailed-route worker ran alone in the
       third guide-tiles iteration after an antenna repair, with no log line
   * - top sign-off (without ``--release``: the top's views were not committed)
     - PASS, 32 checks
     - FAIL: routing and LVS, 5 opens (``axi_rdata[23]`` to ``[27]``); parasitics fail on the same nets; levels
       (the partition's report says FAIL), rebuilt and record; 26 passed, DRC among them; setup +0.180 ns (0.732 on
       run 67: the ECO round that places the named delay cells took it from 0.600 to 0.180 ns), hold +0.051 ns,
       246.7 mW
   * - flat hold against the top's registers, slow / fast
     - +0.098 / +0.047 ns
     - +0.100 / +0.034 ns, but the check fails on the 5 partly annotated nets
   * - flat hold against all registers, slow / fast
     - -0.019 / +0.011 ns
     - +0.007 / -0.034 ns (same failure)
   * - scan simulation, partition / top; four-state power-up
     - PASS / PASS; PASS
     - PASS / PASS; PASS
   * - capacitance within 10%, partition / top; setup WNS gap
     - 52.2% / 49.5%; 15 / 121 ps
     - 51.8% / 50.2%; 129 / 200 ps

The locked diodes cleared every antenna marker at both levels. They also brought two new faults.

The top's open outputs
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's routing check and LVS both find ``axi_rdata[23]`` to ``axi_rdata[27]`` in two pieces, the smaller with
the port:

.. code-block:: text

   fail opens: 5 of 20876 signal nets open: axi_rdata[27] (port axi_rdata[27] on Metal4 at 1900.800 3905.640 um does
   not reach output9522/X), ... axi_rdata[23] (port axi_rdata[23] on Metal4 at 1896.960 3905.640 um does not reach
   output9518/X)

These five ports stand 0.96 um apart on the north edge. Their diodes were locked in the top rows right under the
pins (``port_antenna_43`` at 1897.44, 3900.96 um, ``port_antenna_44`` at 1898.40, 3897.18 um), and the output
buffers stand 15 to 20 um south. The detailed router reported no violation. Decoding each net's wire in the stage
databases (``dbWireDecoder``) shows where they opened:

.. code-block:: text

   routed axi_rdata[23]  24 points, x 1896.96 to 1903.20, y 3887.52 to 3905.58 um  Metal1 Metal2 Metal3
   eco    axi_rdata[23]  14 points, x 1898.40 to 1903.20, y 3887.52 to 3901.80 um  Metal1 Metal2 Metal3
   routed axi_rdata[27]  16 points, x 1900.80 to 1918.08, y 3887.52 to 3905.58 um
   eco    axi_rdata[27]  10 points, x 1901.28 to 1918.08, y 3887.52 to 3901.80 um
   routed axi_rdata[22]  14 points, y 3895.08 to 3905.58 um; the same after the ECO (not open)

The route stage's wires reach the pins; after the ECO's round they end about 3.8 um short of them.

Why they opened
^^^^^^^^^^^^^^^

The ECO round did not unroute these nets: their driver, diode and pins were the same in ``routed.odb`` and
``eco.odb`` (``Nets unrouted for the repair: 54 of 75 changed`` lists none of them), and their guides cover the pin's
gcell on Metal1 to Metal4. The detailed router rerouted them in its own repair passes, after the round's antenna
repair had added 4 diodes elsewhere, and reported 0 violations at the end with the pins left off. Listing every shape
in the window around the pins (``openroad -python``, run 69's ``eco.odb``) gives the cause:

.. code-block:: text

   PIN axi_rdata[23] Metal4 1896.86 3905.28 1897.06 3906.00  ... axi_rdata[27] Metal4 1900.70 3905.28 1900.90 3906.00
   SPECIAL VDD TopMetal1 1897.00 931.64 1901.00 3906.00      (a channel strap, to the die's north edge)
   SPECIAL VDD via       1897.01 3904.52 1900.99 3904.96      (Via1 to Via4 on the top row's rail, Metal1 to Metal5)
   SPECIAL VDD via       1897.00 3904.11 1901.00 3905.37      (TopVia1)
   SPECIAL VDD Metal5    1897.01 3904.43 1900.99 3905.05

The five pins stand over one VDD strap, whose via stack from the top row's rail fills Metal2 to Metal5 across the
strap's 4 um, 0.3 um below the pins. Metal4 cannot come up to them from the south, and only the two Metal3 tracks
above the stack (y 3905.16 and 3905.58 um) reach them from the sides, for five nets. The route stage found that
way once; the ECO's repair passes did not, and the router gave up the pins without a report. Under run 67 the same
pins stood over the same strap, but their diodes, spread along the edge by legalization, did not hold the rows under
them. 35 of the top's 124 north signal pins stood over a strap on run 69's floorplan, 55 within 1.5 um of one.

Two fixes followed, each tried on run 69's databases:

- ``open_port_nets`` (``route_common.tcl``) lists the signal nets whose wires touch none of a port pin's shapes on the
  pin's layer; it found the 5 nets on run 69's ``eco.odb`` and ``final.odb`` and none on its ``routed.odb`` or on the
  partition's ``final.odb``. ``route_in_detail`` now destroys such nets' wires and routes again, twice at most, and
  stops the stage with FLW 58 if one stays open. Run on run 69's ``eco.odb`` at 4 threads (run 73), the reroute of the
  five nets took 28 detailed-route iterations to 0 violations, and the check then found none open. The whole ECO
  stage of run 69's routed top with this change (run 72, 8 threads) reproduced the five opens, rerouted them, ended
  with 0 open and 0 violations, and took 2,218 s against 1,055 s.
- The top's floorplan keeps the north edge's pins off each TopMetal1 strap pair, from 1.5 um west of the VDD strap to
  1.5 um east of the VSS strap (the grid's own offset from the partitions' VDD pin, 74 pairs). On run
  69's netlist the floorplan, scan and grid stages then put 0 of the 124 north signal pins over a strap or within
  1.5 um of one (run 74, floorplan to grid only).

The partition's clock slew
~~~~~~~~~~~~~~~~~~~~~~~~~~

The failing pin, ``g_station[3].u_link_receiver.write_data[8]$_DFF_PN0_/CLK``, sits 46 um from its leaf driver
(``sg13g2_buf_8`` at 441.6, 238.1 um) on the hit memory's gated write clock. The same leaf also drives three
``clkbuf_slew`` buffers that ``fix_clock_sink_slew`` put beside far registers (at x = 137.8, 745.9 and 933.1 um) and the
SRAM's write clock pin at 883.7, 3.8 um, about 800 um of wire in all. Timed on sign-off's own SPEF, the pin read
0.168 ns at typical and 0.284 ns at slow. The estimate after the clock tree had kept it under 0.11 ns at slow, and on
run 67, where legalization rather than locked diodes moved the cells near the edge, it had passed.

``slow_clock_leaves`` and ``split_clock_leaf`` (``route_common.tcl``) now run in the ECO stage (commit 67c6d91):
every leaf with a register pin over ``eco_clock_slew`` (0.24 ns at slow, about 142 ps at typical by the ratio of 1.69
above) gets a copy of its driver on the same input net, which takes the farther half of its sinks. Run as a probe on
run 69's routed partition:

.. code-block:: text

   Clock slew 0.284 ns at slow on g_station[3].u_link_receiver.write_data[8]$_DFF_PN0_/CLK, leaf clknet_4_7_0_...
   Clock leaf clknet_4_7_0_g_station\[3\].u_hit_memory.clk_write split: 2 of its 5 sinks moved to clkbuf_eco_split_1_0
   Extracted before ECO round 2: setup WNS 0.150 ns, hold WNS 0.027 ns
   Clock leaves over 0.240 ns of register pin slew before ECO round 2: 0
   ECO rounds run 1, detailed route DRC markers 0, antenna violations 0, 751 s

The pin then read 0.178 ns at slow on the ECO's extraction. ``finish.tcl`` and ``views.tcl`` ran on that database,
then ``signoff run`` without ``--release``: 29 checks passed, clocks (16 of 16), DRC and LVS among them, setup
+0.150 ns, hold +0.043 ns, 54.9 mW. It failed ``rebuilt``, because the probe's views are not committed, and
``record`` (4,670 excepted endpoints against 4,668 in ``runs/signoff.csv``), which a ``--record`` run renews. Editing the database directly left
the estimator behind (EST-0104) until the stage estimated again and read its extracted wires back; the split nets are
then estimated from placement until they are routed.

The top's routed layout of run 69 is ``run69_oot_trigger_final.png``, written by its finish stage
(``flow/scripts/finish.tcl``).

The top's setup after the ECO round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 69's top read +0.600 ns of setup on its extracted wires before the ECO round and +0.180 ns after it. The worst
path after it runs from ``u_axi_regfile.agree_window[3]`` to ``u_axi_regfile.delay[25]``, through three buffers that
the round's ``repair_design`` added: ``fanout9700`` (``sg13g2_buf_4``) drove 14 loads in ``routed.odb``, against the
fanout limit of 8 in the Liberty, and ``repair_design`` split them under ``fanout11846`` to ``fanout11844``
(``sg13g2_buf_2``), the first driving 0.149 pF at 0.477 ns of slew at slow. Four such fanout violations stood in the
route stage's final report (``route_electrical.rpt``: ``fanout9700/X`` 14, ``place7638/X`` 14, ``wire11030/X`` 11,
``wire11035/X`` 9) after its extraction repair rounds, whose ``repair_timing`` merges loads when it removes buffers.
With them fixed, ``repair_timing`` started at +0.042 ns on that endpoint and stopped at +0.184 ns after one pin swap,
over its ECO margin of 0.05 ns; sign-off read +0.180 ns. The loss is the fanout repair's sizing, not the delay cells.

Not done
--------

No build has yet run the ECO split, the locked diodes, the port-net reroute and the strap-free north pins together
through sign-off. The views committed in ``views/`` stay those of run 67, which passed sign-off.
