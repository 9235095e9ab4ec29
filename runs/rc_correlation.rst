Partition RC correlation and stage margins
==========================================

The first routed partition met setup at global route and failed after extraction. Its global route stage, estimating
parasitics from the global routes with the platform's per-layer RC, reported +0.197 ns. The finish stage, timing the
extracted wires, reported -0.493 ns and 68 failing endpoints, all in the road matcher's first stage (``seed_time``,
``seed_valid``, ``seed_present``). Sign-off, which extracts the slow corner at 12% more capacitance than nominal, reported
-0.942 ns::

    Startpoint: ready_previous[1]$_DFFE_PN0P_
    Endpoint: u_road_matcher.seed_valid[2]$_DFF_PN0_
         2    0.127    1.726    1.394    4.976 v _33160_/Y (sg13g2_nand3_1)
         1    0.044    0.685    0.618    7.662 ^ _56040_/Y (sg13g2_o21ai_1)
                                        -0.942   slack (VIOLATED)

The same path on the global route stage's database, with the platform's RC, had 0.055 pF on the NAND3 output, 0.765 ns of
slew and +0.788 ns of slack. That net (``_26328_``) joins a NAND3 placed 340 um from its only load. Its route is 505 um
long, 337 um of it on Metal5 and 151 um on Metal4, and the platform gives Metal5 0.086 fF/um where the extraction gives
0.198 fF/um.

Cause
-----

The platform's ``setRC.tcl`` is a correlation made on other designs. Against this block's extraction it has three faults:

- Metal5 capacitance is 2.3 times too low, and Metal5 carries 49% of the signal wiring of the nets of 100 um and more.
- Wire resistance is 1.4 to 5.8 times too high on Metal2 to Metal5 and via resistance 10 times too low, because the vias'
  resistance was folded into the wires. TopMetal1 has no values, so its wires are estimated at zero.
- One value serves every corner. Sign-off extracts the slow corner with 1.12 times the nominal capacitance and the fast
  corner with 0.88 times (``*C_UNIT`` in its SPEF headers), while the finish stage reads one nominal extraction for both.
  That alone moves the slow-corner setup WNS from -0.493 ns to -0.942 ns on this layout.

The ten worst paths after extraction all pass through the same two gates: ``_33160_`` (``sg13g2_nand3_1``, 0.127 pF,
1.73 ns slew, 1.39 ns delay) and ``_56040_`` (``sg13g2_o21ai_1``, 0.044 pF, 0.69 ns slew, 0.62 ns delay). No single wire
on them adds more than 0.10 ns of its own, so the slack is lost in gate delay. The kit sells NAND3, NAND3B, NAND4, O21AI
and A221OI in one drive only, so repair cannot upsize them and must buffer their loads instead. Here the NAND3 drives half
a millimetre of wire at a slew well inside the kit's 2.5 ns limit, so neither the slew repair nor, with the slack seen as
positive, the setup repair at global route touched it. The next paths by loss (``seed_time[47]``, ``road_time[17]``) have
the same form: ``sg13g2_nand2_2`` and ``sg13g2_nand3_1`` outputs on 0.1 to 0.27 pF, 0.6 to 1.4 ns of slew, and 10 to 20%
more capacitance after extraction than on their global routes.

Fit
---

``flow/scripts/fit_rc.tcl`` extracts the routed database as sign-off does, takes every net of 100 um and more, and fits
per-layer capacitance on the routed lengths, and per-layer and per-via resistance on lengths and via counts, by
non-negative least squares. The placement defaults (``set_wire_rc``) are fitted on each net's Steiner length, as placement
estimates see it. It writes ``flow/setup/rc_oot_subsector.tcl`` with the nominal values and, for the slow and fast
corners, capacitance scaled by 1.12 and 0.88. Metal1 carries no signal wire here and keeps the platform's values. From its
log on the first routed partition::

    Nets of 100.0 um and more: 6188 signal, 341 clock
    Fit: capacitance within 10% on 56.8% of the nets, rms error 16.6%
    Fit: resistance within 10% on 100.0% of the nets, rms error 0.5%
    Wire RC signal: 0.2023 fF/um, 1.2525 ohm/um of Steiner length from 6188 nets, routed 1.058 times as long

==========  ==============  ==============  ==============  ==============
layer       fit (ohm/um)    platform        fit (fF/um)     platform
==========  ==============  ==============  ==============  ==============
Metal2      0.441           2.535           0.143           0.169
Metal3      0.442           1.543           0.186           0.183
Metal4      0.437           0.631           0.177           0.166
Metal5      0.440           0.684           0.198           0.086
TopMetal1   0.011           none            0.101           none
Via1-Via4   20.0 per via    2.0             \-              \-
TopVia1     4.12 per via    0.4             \-              \-
==========  ==============  ==============  ==============  ==============

The resistance fit recovers the PDK's 20 ohm per via, so the vias are fitted rather than kept. The same script on a later
routed database moved Metal3 to Metal5 by less than 3%, but Metal2 capacitance by 14% and TopMetal1 capacitance from
0.101 to 0.031 fF/um. Those two layers carry 7% and 0.4% of the wiring and are poorly determined, so the committed file
keeps the first fit, whose TopMetal1 value is close to the technology LEF's 0.11 fF/um.

Correlation
-----------

``flow/scripts/correlate.tcl`` writes ``build/oot_subsector/reports/correlation.rpt`` and fails when a target is missed.
It extracts the final database as sign-off does, scales the corners alike, and compares at the slow corner. The targets
for the routed block are estimates within 10% of extracted capacitance on 90% of the nets of 100 um and more, and setup
WNS within 150 ps of extraction. Three routed databases were compared:

- A, the first routed partition, made with the platform's RC and margins of 0.3, 0.2 and 0.1 ns.
- B, a trial from the same floorplan with the fitted RC and margins of 0.3, 0.3 and 0.3 ns, the stage scripts otherwise
  unchanged.
- C, a later run from A's placement with the platform's RC, a 0.75 ns slew limit on the repairs, a 0.2 ns margin at
  global route and a repair after extraction at detailed route.

=====================================================  ============  ============  ============  ==========
figure (slow corner)                                   A             B             C             target
=====================================================  ============  ============  ============  ==========
nets within 10% of extracted capacitance, platform RC  28.2%         27.6%         27.7%         \-
nets within 10% of extracted capacitance, fitted RC    45.7%         46.2%         51.0%         90%
setup WNS gap to extraction, platform RC               1116 ps       723 ps        544 ps        \-
setup WNS gap to extraction, fitted RC                 47 ps         14 ps         31 ps         150 ps
=====================================================  ============  ============  ============  ==========

The WNS target is met with the fitted RC on all three. The capacitance target is not, and no per-layer RC can meet it on
this block. The routed wires' own lengths with the fitted values give only 57% (5% and 95% points of the error at -17% and
+32%), and a random search over the per-layer values found no better than 64%. The error follows the share of coupling
capacitance (correlation -0.78), which depends on each wire's neighbours, and its median varies across the partition from
-5% to +25%. A fit on global route lengths instead of routed lengths gave 52% on A. This target stays open.

The runs after extraction, as sign-off scales it:

=====================  ====================  ====================  ====================
figure                 A                     B                     C
=====================  ====================  ====================  ====================
setup WNS              -0.942 ns             -0.531 ns             -0.357 ns
setup TNS              -68.33 ns             -7.62 ns              -4.49 ns
failing endpoints      189                   34                    42
hold WNS slow / fast   0.041 / -0.005 ns     -0.009 / -0.042 ns    0.075 / 0.003 ns
cell area              537,093 um2           565,358 um2           552,394 um2
=====================  ====================  ====================  ====================

On B the fitted RC made every stage see the failing paths. Repair at global route could not close them (-0.510 ns there)
and added 5% of cell area, and hold repair there reported that it could not meet every hold check within its margin
(``RSZ-0064``). On C the finish stage reported +0.077 ns, because its extraction is nominal at the slow corner.

Stage margins
-------------

For each endpoint, the report compares the setup slack on each stage's own database, timed with the fitted RC, with the
slack after extraction. Placement and clock tree are timed on placement estimates, global route on its global routes. The
loss is taken over the endpoints within 1 ns of failing after extraction. The highest stage slack of an endpoint that fails
after extraction is the smallest margin that would have made every endpoint meeting it pass:

==============  ========================  ========================  ========================
stage           A: loss, failing slack    B: loss, failing slack    C: loss, failing slack
==============  ========================  ========================  ========================
placement       0.836, 0.249 ns           0.739, 0.622 ns           0.739, -0.035 ns
clock tree      0.651, 0.441 ns           0.620, 0.432 ns           0.492, -0.098 ns
global route    0.289, 0.143 ns           0.214, 0.137 ns           0.047, -0.193 ns
==============  ========================  ========================  ========================

With the platform's RC no margin below 1.46 ns at global route would have kept A's failing endpoints out of the set that
met it. The proposed margins are:

- Global route 0.3 ns. It covers the largest loss of all three runs (0.289 ns), so an endpoint that meets it at global
  route meets after extraction.
- Clock tree 0.5 ns. It is above the highest clock tree slack of a failing endpoint on A and B (0.441 ns), with 60 ps to
  spare. The larger losses, up to 0.651 ns, come mostly from placement estimates missing detours (the NAND3 net above has
  a Steiner length of about 360 um and a 505 um route), and on A and B they fell on endpoints that passed after
  extraction or had less than 0.441 ns at the clock tree. On B every failing endpoint that met 0.3 ns at the clock tree
  had less than 0.3 ns at global route, where repair failed to recover it.
- Placement 0.5 ns, equal to the clock tree's. Placement times ideal clocks, and its margin only sets how much the clock
  tree stage has left to repair.

A trial with 0.7, 0.7 and 0.3 ns and the fitted RC reached -0.050 ns after the clock tree with 563,306 um2 of cells, and
its first global route kept overflow after 79 extra iterations. The global route stage then stopped on writing the
congestion markers (``Unable to open $report_dir/grt_congestion.rpt``), a fault of that version of the script that has
since been fixed, so that trial has no routed result.

Trial of the fitted RC and the proposed margins
-----------------------------------------------

The set 0.5, 0.5 and 0.3 ns was run with the fitted RC in placement, clock tree and global route (run 20 of
``runs/README.rst``), on the same netlist and floorplan as a build with the platform's RC and margins of 0.3, 0.2 and
0.2 ns (run 21), both with the read registers at the memories' pins, the memory inputs and ports buffered, and the clock
sink slew repair. Both stage scripts were the same but for those four settings:

====================================  =========================  =========================
after                                 fitted RC, 0.5 / 0.5 / 0.3  platform RC, 0.3 / 0.2 / 0.2
====================================  =========================  =========================
placement: setup WNS, cell area       -0.029 ns, 538,120 um2     +0.021 ns, 515,161 um2
clock tree: setup WNS, cell area      +0.181 ns, 578,177 um2     +0.208 ns, 548,756 um2
global route: overflow                34                         0
global route: setup WNS               -0.458 ns before repair    +0.240 ns after repair
====================================  =========================  =========================

With the fitted RC every stage saw the paths that extraction finds, but repair could not bring them to the margins: it
stopped at -0.029 ns at placement and +0.181 ns after the clock tree, and added 5.4% of cell area over the other build.
The global route then overflowed and the stage stopped, as it does on any overflow. The stages therefore keep the
platform's RC and the margins 0.3, 0.2 and 0.2 ns, and rely on the routing stage's repair on the extracted wires, scaled
to each corner, for what the estimates miss. The correlation of that flow is below.

Correlation of the adopted flow
-------------------------------

``flow/scripts/correlate.tcl`` on run 24 (commit c4cc7b5: platform RC in the stages, margins 0.3, 0.2 and 0.2 ns, repair on
the extracted wires) wrote this report, and stopped with ``FLW-0097`` because two targets are missed::

    RC correlation of oot_subsector, slow corner for setup and capacitance
    placed.odb  written 2026-12-22 07:34 UTC
    cts.odb     written 2026-12-22 09:34 UTC
    grt.odb     written 2026-12-22 09:36 UTC
    final.odb   written 2026-12-22 10:09 UTC

    Capacitance of the 6812 nets of 100.0 um and more, against extraction
    estimate                       within 10%     median   5% point  95% point
    routed wires, fitted RC             60.4%      -0.8%     -16.7%      30.3%
    global routes, fitted RC            50.8%       4.4%     -15.1%      40.8%
    global routes, platform RC          29.1%     -15.2%     -60.7%      22.2%
    required                            90.0%

    Timing against extraction, in ns
    parasitics                      setup WNS  setup TNS    failing  hold slow  hold fast
    global routes, platform RC          0.239      0.000          0      0.093      0.047
    global routes, fitted RC           -0.101     -0.723         18      0.136      0.060
    extracted, nominal                  0.346      0.000          0      0.088      0.051
    extracted, corner scaled            0.092      0.000          0      0.095      0.057
    Setup WNS gap to extraction: 193 ps with the fitted RC, 147 ps with the platform RC, at most 150 ps required

    Stage setup slack against extraction, in ns, over the endpoints under 1 ns after extraction. Placement
    and clock tree are timed on placement estimates, with ideal clocks at placement, and global route and the
    routed block on their global routes. The last column counts endpoints that meet the stage's margin and
    fail after extraction; the fitted rows of clock tree and global route must have none.
    stage    RC             WNS max loss 99% loss endpoints   margin    escapes
    placed   platform     0.021    0.615    0.489     1570     0.30          0
    placed   fitted      -0.988    0.151    0.126     1570     0.30          0
    cts      platform     0.229    0.584    0.426     1570     0.20          0
    cts      fitted      -0.686    0.023    0.009     1570     0.20          0
    grt      platform     0.239    0.913    0.629     1570     0.20          0
    grt      fitted      -1.045    0.016    0.007     1570     0.20          0
    routed   platform     0.239    0.979    0.760     1570     0.20          0
    routed   fitted      -0.101    0.072    0.023     1570     0.20          0

    Correlation: missed, global route capacitance within 10% on 50.8% of the nets; global route setup WNS 193 ps from extraction

On this layout no endpoint that met a stage's margin failed after extraction, with either RC, so the margins 0.3, 0.2
and 0.2 ns hold for the flow as it stands: the repair on the extracted wires, not the margins, recovers what the
estimates miss (-1.187 ns extracted before it on run 24). The global routes with the platform's RC come within 147 ps of
the extracted setup WNS, inside the 150 ps target, and with the fitted RC 193 ps, outside it; on the earlier layouts the
fitted RC was the closer (14 to 47 ps). Capacitance within 10% stays far from the 90% target: 50.8% with the fitted RC,
29.1% with the platform's.

Not checked
-----------

The fit rests on one routed database. Hold at the fast corner reads -0.005 ns on A in the report's two-corner session and
+0.001 ns in sign-off's own session. The corner factors 1.12 and 0.88 are read from sign-off's SPEF headers and are not
derived here. The trials ran the stage scripts in a scratch copy with four threads.

Top level
---------

``flow/scripts/correlate.tcl`` on the top's first routed layout (run 32, commits 2d2f50b and bf316a7), with the
partition's fit standing in for the top's own (``CORRELATE_FIT=flow/setup/rc_oot_subsector.tcl``); the top's stages
used the platform's RC and margins of 0.3, 0.2 and 0.2 ns. Its report, ``build/oot_trigger/reports/correlation.rpt``::

    Capacitance of the 5056 nets of 100.0 um and more, against extraction
    estimate                       within 10%     median   5% point  95% point
    routed wires, fitted RC             55.1%       2.5%     -15.6%      42.0%
    global routes, fitted RC            40.6%      10.5%     -13.7%      51.7%
    global routes, platform RC          35.7%      -2.3%     -31.2%      36.7%
    required                            90.0%

    Timing against extraction, in ns
    parasitics                      setup WNS  setup TNS    failing  hold slow  hold fast
    global routes, platform RC         -0.214     -1.620         12      0.214      0.054
    global routes, fitted RC           -0.296     -2.268         12      0.108     -0.017
    extracted, nominal                  0.308      0.000          0      0.093      0.053
    extracted, corner scaled            0.056      0.000          0      0.086      0.059
    Setup WNS gap to extraction: 352 ps with the fitted RC, 271 ps with the platform RC, at most 150 ps required

    Stage setup slack against extraction, in ns, over the endpoints under 1 ns after extraction. Placement
    and clock tree are timed on placement estimates, with ideal clocks at placement, and global route and the
    routed block on their global routes. The last column counts endpoints that meet the stage's margin and
    fail after extraction; the fitted rows of clock tree and global route must have none.
    stage    RC             WNS max loss 99% loss endpoints   margin    escapes
    placed   platform     1.036    1.276    1.276       63     0.30          0
    placed   fitted       0.008    1.164    1.164       63     0.30          0
    cts      platform     0.436    1.043    1.043       63     0.20          0
    cts      fitted      -0.149    0.904    0.904       63     0.20          0
    grt      platform    -0.324    0.010    0.010       63     0.20          0
    grt      fitted      -0.827   -0.140   -0.140       63     0.20          0
    routed   platform    -0.214    0.010    0.010       63     0.20          0
    routed   fitted      -0.296   -0.111   -0.111       63     0.20          0

    Correlation: missed, global route capacitance within 10% on 40.6% of the nets; global route setup WNS 352 ps from extraction

No endpoint that met a stage's margin failed after extraction, with either RC, so the top's margins stand. The
estimates themselves correlate worse than on the partition: capacitance within 10% on 40.6% of the nets with the fitted
RC and 35.7% with the platform's (target 90%), and the global routes' setup WNS 271 ps (platform) and 352 ps (fitted)
below the extracted one (target 150 ps). Only 63 endpoints lie under 1 ns after extraction. Which nets set the gap was not
traced; two global routes of one placement already read 0.5 ns apart on the top (``top_bus_gap.rst``). The top has no
fit of its own.

A fit of the top's own (``FIT_RC_FILE=... flow/scripts/fit_rc.tcl`` on run 32's final database, then
``correlate.tcl`` with ``CORRELATE_FIT`` naming that file) is the third set of values tried on the top. It fits
capacitance within 10% on 53.7% of the top's 4,690 signal nets of 100 um and more, and gives Metal5 0.129 fF/um against
the partition's 0.198, since the top's wires have fewer neighbours. The file was written outside the repository and is
not used by the stages. Its correlation report::

    Capacitance of the 5056 nets of 100.0 um and more, against extraction
    estimate                       within 10%     median   5% point  95% point
    routed wires, fitted RC             53.5%      -3.4%     -19.9%      31.0%
    global routes, fitted RC            47.5%       5.1%     -16.1%      44.3%
    global routes, platform RC          35.7%      -2.3%     -31.2%      36.7%
    required                            90.0%

    Setup WNS gap to extraction: 316 ps with the fitted RC, 271 ps with the platform RC, at most 150 ps required

==================================  ====================  ====================
RC on the top's global routes       capacitance in 10%    setup WNS gap
==================================  ====================  ====================
platform                            35.7%                 271 ps
partition's fit                     40.6%                 352 ps
top's own fit                       47.5%                 316 ps
target                              90%                   150 ps
==================================  ====================  ====================

No per-layer set meets either target on the top. As on the partition, the capacitance error follows the share of
coupling, which no per-layer value carries, and with every set the global routes read setup at least 271 ps worse than
the extraction, so the error is on the safe side. No endpoint escaped any stage's margin with any of the three sets.

