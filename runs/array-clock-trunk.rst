.. ==========================================================================
.. array-clock-trunk.rst : top clock trunk on wide M6 and M7 wires
.. ==========================================================================

==========================================
Top clock trunk on wide M6 and M7 wires
==========================================

1. Run
======

The placed top in this run's build folder was probed with
``make array-trunk-probe`` (``flow/tcl/trunk_probe.tcl``, commit 7357ab4),
which builds the trunk, spine and drops alone as the clock-tree stage
does, with the top's registers off the clock, and reads the tiles' clock
pins on the wire estimate and after a global route. The route was a
FastRoute pass over the trunk nets alone, which honours their rule, or
CUGR over the whole top as the global-route stage runs it. The chosen
trunk (settings in section 9) was then taken through ``make array-cts`` once,
with make's ``-o`` on the tile's four views and on the placement. Every
tool ran at four threads except the two flow stages, which pin their
own. The tiles are timed on their abstract views and nothing was routed
in detail, so every figure here is an estimate.

2. Cause
========

The trunk was built of BUFx12f every 110 um on wires of the default
width, estimated as M5. The global router lays clock nets on the lowest
layers of their range, so the trunk went to M4 and M5. Nine buffers and
771 um of wire brought the tiles' clock pins to 395.1 ps on the estimate
and 419.0 ps after the global route. The earlier clock-tree stage in this
build folder expected the tiles' registers at 654.1 ps and retimed the
top's groups to 654 to 708 ps, 59 to 113 ps over the 595 ps limit::

    clock trunk: tile clock pins at 395.1 ps (394.5 to 395.8), tile registers expected at 654.1 ps
    tap_retime: column 8 buffers, last BUFx2_ASAP7_75t_R, mean 654.1 ps against 657.2 (680.5 before)
    tap_retime: array_3_north 1 buffers, last BUFx6f_ASAP7_75t_R, mean 707.8 ps against 656.8 (761.0 before)

3. Trunk probes
===============

The tiles' clock pins after the FastRoute pass are given in the following
table for each trunk tried (SS, global-route parasitics, all eight pins
within 1.6 ps).

========= ========= ============================== ========= =========
Buffer    Spacing   Wire and layers                Estimate  Routed
========= ========= ============================== ========= =========
BUFx12f   110 um    default, M4 to M7 (M5 est.)    395.1 ps  419.0 ps
BUFx12f   110 um    default, M6 and M7             327.4 ps  347.9 ps
BUFx12f   110 um    twice width and spacing, M6    327.4 ps  307.0 ps
                    and M7
BUFx12f   110 um    0.16 um, M6 and M7             327.4 ps  284.1 ps
BUFx16f   140 um    0.16 um, M6 and M7             336.6 ps  276.1 ps
BUFx12f   160 um    0.16 um, M6 and M7             324.0 ps  270.2 ps
BUFx16f   230 um    0.16 um, M6 and M7             342.8 ps  261.6 ps
BUFx12f   230 um    0.16 um, M6 and M7             331.5 ps  257.3 ps
BUFx12f   230 um    0.12 um on M4 and M5, 0.16 um  331.5 ps  281.5 ps
                    on M6 and M7, M4 to M7
========= ========= ============================== ========= =========

The estimate column is the clock wire estimate (M7 where not noted), which
cannot see a wide rule. Twice the default width and spacing is not legal
on ASAP7's M6 and M7: their width tables allow 0.032, 0.16, 0.288 um and
wider, and any wire wider than 0.033 um needs 0.072 um to its neighbours.
The chosen rule is 0.16 um at 0.072 um. With the wide wire the buffers
set the delay, so fewer of them are faster. One spine buffer a column
pitch with unbuffered drops (spine spacing 160 um) was slower, 304 to
316 ps at 1.3 times the capacitance, with 190 ps slew at the pins.

In every FastRoute pass on M6 and M7 with the 0.16 um rule, the router
dropped the rule on ``clk_trunk_0_out``, the net from the port buffer,
after its 50 extra iterations (GRT-0273), and timed that net at the
default width. With M4 to M7 it kept the rule.

CUGR over the whole top gave the figures in the following table, again
with the top's registers off the clock.

============================================= ========= ==========
Trunk                                         Routed    Overflow
============================================= ========= ==========
BUFx12f every 110 um, default, M4 to M7       408.9 ps  31
BUFx12f every 110 um, 0.16 um, M6 and M7      281.7 ps  29
BUFx12f every 230 um, 0.16 um, M6 and M7      254.7 ps  30
BUFx12f every 230 um, 0.12 and 0.16 um, M4    278.0 ps  29
to M7
============================================= ========= ==========

The global-route parasitics divide a wide wire's resistance by its width
and keep the layer's capacitance a micron. The PDK gives no capacitance
for a wide wire, so the FastRoute pass was repeated with the M6 and M7
capacitance raised, which only the trunk uses in the probe. A wire five
times as wide with neighbours at 0.072 um was taken at about 1.3 times the
default (more plate area, less coupling), and 1.5 times as a bound. The
results are given in the following table (FastRoute pass, routed
figures).

========= ========= ========= ========= =========
Buffer    Spacing   1.0 x     1.3 x     1.5 x
========= ========= ========= ========= =========
BUFx12f   110 um    284.1 ps  317.4 ps
BUFx16f   110 um              322.1 ps
BUFx12f   160 um    270.2 ps            323.5 ps
BUFx16f   160 um              305.8 ps
BUFx12f   230 um    257.3 ps  290.8 ps  312.6 ps
BUFx16f   230 um    261.6 ps  292.4 ps
========= ========= ========= ========= =========

BUFx12f every 230 um is the fastest at every capacitance tried. It places
one buffer at the port, one 229 um along the trunk in the first vertical
channel and one at the centre of the columns, with the spine and drops
as before.

4. Clock nets on M6 and M7
==========================

The global router has no layer range for single nets, so the trunk stays
on M6 and M7 only if every clock net of the top does. The cost was taken
on the earlier clock-tree stage in this build folder (old trunk and
trees), routed by CUGR over the whole top with the clock layers as they
were and with M6 and M7. The results are given in the following table
(SS, global-route parasitics).

=============================== ================= =================
Figure                          M4 to M7          M6 and M7
=============================== ================= =================
Tile clock pins                 412.0 ps          349.0 ps
Column registers (9,689), mean  654.9 ps          634.8 ps
Column tree, tap to registers   225.3 ps          220.0 ps
Column worst register slew      120.5 ps          78.4 ps
ctl_clk registers (402), mean   661.0 ps          629.8 ps
Bus-margin groups, worst slew   15.8 ps           15.8 ps
Total wire overflow             85                291
=============================== ================= =================

The register trees get no slower on M6 and M7, and their slew falls. The
cost is routing: 206 more overflow, which detailed routing would meet as
violations.

5. Clock-tree stage
===================

The placement estimate gives every clock net one wire, so the trunk
script now reads the bare trunk once on a wire of the wide rule's figures
(a fifth of the M6 and M7 mean resistance, their mean capacitance) and
takes the difference, 82.8 ps, off every later reading of the tile pins.
The stage's log gave these lines::

    clock trunk: tile clock pins at 248.7 ps (248.3 to 249.1), 82.8 ps less on the wide wire, tile registers expected at 507.7 ps
    clock trunk: 52 trunk buffers, tree on 117 nets
    tap_retime: pass 1, worst miss 82.0 ps
    tap_retime: array_1_north 2 buffers, last BUFx4_ASAP7_75t_R, mean 521.2 ps against 514.7 (554.8 before)
    tap_retime: array_1_south 6 buffers, last BUFx2_ASAP7_75t_R, mean 521.6 ps against 515.4 (535.6 before)
    tap_retime: array_2_north 2 buffers, last BUFx5_ASAP7_75t_R, mean 509.0 ps against 515.4 (543.7 before)
    tap_retime: array_2_south 2 buffers, last BUFx5_ASAP7_75t_R, mean 505.9 ps against 510.6 (544.0 before)
    tap_retime: array_3_north 1 buffers, last BUFx6f_ASAP7_75t_R, mean 557.9 ps against 511.0 (612.0 before)
    tap_retime: array_3_south 1 buffers, last BUFx6f_ASAP7_75t_R, mean 557.8 ps against 511.3 (611.1 before)
    tap_retime: column 5 buffers, last BUFx4_ASAP7_75t_R, mean 517.4 ps against 511.3 (516.7 before)
    tap_retime: ctl_clk 8 buffers, last BUFx4_ASAP7_75t_R, mean 513.7 ps against 511.3 (553.0 before)
    tap_retime: pass 2, worst miss 47.0 ps
    cts: WNS -577.8 ps, TNS -1059471.7 ps, hold 8.2 ps, 61096 cells, 9260 um2

The first attempt stopped in clock-net repair (RSZ-3006 on
``clk_trunk_0_out``). Its length limit on the M7 estimate is 151 um, and it
tried to cut the trunk's 229 um nets, whose loads are fixed. The top now
sets that limit to 250 um (section 9), and the stage was run again
from the start.

After the tree the tiles' clock pins read 251.9 ps on the corrected
estimate (the stage's tap report expects the tiles' registers at
510.9 ps). Every group but the two beside column 3 ends within 9.7 ps of
the tiles' registers. Those two take their tap at the centre of the
columns and reach their registers through a tree of about 290 ps, so even
a chain of one buffer leaves them 47 ps late. They were 51 ps late on the
old trunk.

6. Global route
===============

The built stage was routed by CUGR over the whole top in the trunk probe
(``PROBE_BUILT``) and then by ``make array-global-route``. The probe read
the figures in the following table (SS, global-route parasitics).

=============================== ============ ============
Clock pins or group             Estimate     Routed
=============================== ============ ============
Tile clock pins                 251.9 ps     258.7 ps
``array_1_north`` (149)         517.2 ps     462.0 ps
``array_1_south`` (149)         520.5 ps     559.2 ps
``array_2_north`` (149)         505.9 ps     453.5 ps
``array_2_south`` (149)         505.9 ps     452.4 ps
``array_3_north`` (149)         558.0 ps     503.8 ps
``array_3_south`` (149)         556.5 ps     505.7 ps
``column`` (9,689)              514.6 ps     508.1 ps
``ctl_clk`` (402)               513.3 ps     522.2 ps
=============================== ============ ============

The tile pins are the corrected estimate. The top's groups are means of
their registers, and the tiles' registers are expected at 517.7 ps
(258.7 ps and the flow's 259.0 ps inside the tile), or 529.8 ps with the
routed tile's 271.1 ps. The latest group mean is 559.2 ps, under the
595 ps limit. The spread of the groups around the tiles' registers grows
from -5 to 47 ps on the estimate to -65 to 41 ps after the route. The
trunk buffers that the taps leave are read on the clock wire estimate,
which the routed wide trunk beats, so most groups come early, while the
six-buffer chain of ``array_1_south`` routes slower than its estimate.

The global-route stage left 264 wire overflow in CUGR's summary. The
probe's CUGR pass gave 293 on this stage and 85 on the earlier one with
its clock nets on M4 to M7 (section 4). The stage line reads::

    global_route: WNS -654.7 ps, TNS -974529.3 ps, hold 2.4 ps, 61035 cells, 9247 um2

The flow-mode WNS on both stage lines comes from paths that the trunk
does not set.

A trial on the built stage, not carried into the flow, moved the tap of
each column-3 group onto the net of the spine's buffer for column 3 and
rebuilt its chain with one buffer. Both groups then ended 6.2 and 7.2 ps
after the tiles' registers on the estimate, inside the 10 ps tolerance.

7. Before and after
===================

The figures before and after are given in the following table. The
before column of the clock-tree stage is the earlier stage in this build
folder, made by the committed flow on an earlier top RTL, so its WNS and
cells do not compare one to one.

=================================== ========== ========== ======================
Figure                              Before     After      Source
=================================== ========== ========== ======================
Tile clock pins, bare trunk, routed 419.0 ps   257.3 ps   trunk probes
by FastRoute
Tile clock pins, bare trunk, CUGR   408.9 ps   254.7 ps   trunk probes
Tile clock pins, stage's trunk      395.1 ps   248.7 ps   clock-tree stages
line, estimate
Tile registers expected, same line  654.1 ps   507.7 ps   clock-tree stages
Top registers, latest group mean    707.8 ps   558.0 ps   clock-tree stages
after retiming, estimate
Tile clock pins after the trees,    412.0 ps   258.7 ps   trunk probes on the
CUGR                                                      clock-tree stages
Top registers, latest group mean,   736.5 ps   559.2 ps   trunk probes on the
CUGR                                                      clock-tree stages
Wire overflow, CUGR                 85         264        probe before, global-
                                                          route stage after
WNS, flow mode, SS                  -659.9 ps  -577.8 ps  clock-tree stages
Hold, FF                            8.3 ps     8.2 ps     clock-tree stages
Cells                               60,633     61,096     clock-tree stages
=================================== ========== ========== ======================

8. Not checked
==============

Nothing was routed in detail. Whether the detailed router fits the
0.16 um wires at 0.072 um spacing in the 10.8 um channels and at the port,
and how many violations the 264 overflow leave, is not known. CUGR's
overflow did not change with the rule (30 against 31 on the bare trunk),
and whether it reserves the wide wire's tracks at all was not checked.

The wide wire's capacitance is a rough figure. No extraction of the
routed trunk was made, and at 1.3 times the default capacitance the trunk
reads 291 ps, over its 270 ps share.

The flat insertion check through the tile's own tree needs the final
databases and was not run, so the insertion to the tiles' registers is
the trunk's figure plus the tile's own. The fast corner, the skew between
linked tiles after routing, and the IR drop at the port buffer were not
looked at. The cost of holding the clock nets on M6 and M7 was measured on
the earlier trees only. The column-3 tap trial was made on the built stage
and not run through the flow.

9. Flow
=======

The probe and the trunk script's optional wide rule are in the committed
flow (commit 7357ab4), but the chosen trunk is not, so the flow still
builds the trunk of section 2. Holding every clock net on M6 and M7 raised
the top's overflow from 85 to 264, while the top is being brought to a
global route without overflow for its first detailed route on the revised
tile. The chosen trunk takes the settings in the following table.

========================= ===================================== ===============
Setting                   Chosen trunk                          Flow now
========================= ===================================== ===============
``clock_layers``          M6-M7                                 M4-M7
``trunk_spacing``         230.0                                 110.0
``spine_spacing``         78.0                                  78.0
``clock_wire``            ``-layer M7``                         ``-layer M5``
``trunk_ndr``             ``-width {M6:M7 0.16} -spacing        none
                          {M6:M7 0.072}``
``trunk_wire``            ``-resistance 2.4393E-03              none
                          -capacitance 1.61588E-01``
``clock_max_wire_length`` 250.0                                 none
========================= ===================================== ===============

Holding M4 to M7 with the wide rule on all four layers read 278 to 282 ps
in the probe without moving the top's trees, which may cost less overflow.
