FRU integration notes
=====================

The FRU is a flat hard block that abuts the torus router along its south edge, one instance for each
outgoing torus link. Every router port of the block is on that edge, in the router's own port order,
so the router abuts it without any change to its port order. The port behaviour is given in
*FRU interface*, and the block's floorplan and budgets in *FRU block specification*. These notes
list what the chip team needs to place the block and what the router side must do.

Pins
----

The south edge carries the 780 router pins on M5 and M7, 130 for each port. From west to east the
ports are in the order below, and within each port the pins run from valid through flit bits 0 to
127 to credit.

===== ========== ===================================================================
Order Port       Pins, west to east
===== ========== ===================================================================
1     ingress 0  ``in0_valid``, ``in0_flit[0]`` to ``in0_flit[127]``, ``in0_credit``
2     ingress 1  ``in1_valid``, ``in1_flit[0]`` to ``in1_flit[127]``, ``in1_credit``
3     egress 0   ``out0_valid``, ``out0_flit[0]`` to ``out0_flit[127]``, ``out0_credit``
4     egress 1   ``out1_valid``, ``out1_flit[0]`` to ``out1_flit[127]``, ``out1_credit``
5     ingress 2  ``in2_valid``, ``in2_flit[0]`` to ``in2_flit[127]``, ``in2_credit``
6     ingress 3  ``in3_valid``, ``in3_flit[0]`` to ``in3_flit[127]``, ``in3_credit``
===== ========== ===================================================================

The pin-order file ``flow/fru.pin_order`` holds this order as the layout flow reads it, and the LEF of
the hand-off gives each pin's position and layer. The north edge carries ``clk``, ``rst_n``,
``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``. The block's supply pins are on M9. The die is
241.488 x 112.32 um, and the pins run at a pitch of 0.288 um along the south edge, alternating M5
and M7.

Clock and timing
----------------

The block has one clock, ``clk``, which must be the clock of the router's port registers toward it.
The router's side of each port path must fit in the outside share of the port budgets in *FRU block
specification*, section "Timing budget", counted from the mean clock arrival at the FRU's port
registers. In functional operation ``scan_en`` must be held at 0. In scan shift it is driven by the
chip's test control and timed as an input of the block. Its buffer tree reaches every scan flop, so
its setup in the Liberty views is long (1,302 ps at SS), which fits the 10 ns shift clock only.

The chip's clock tree must reach the router's port registers at about the mean arrival at the
block's port registers, not at the block's ``clk`` pin. The consumer test of the release 1.1 views
(run EC4, *FRU releases*, section "Release 1.1") shows why. With an ideal clock, which stands for a
tree balanced to the block's port registers, ``in0_valid`` keeps 117.7 ps of hold at FF and
``out0_valid`` 104.6 ps. With a router register clocked straight from the ``clk`` pin and no tree,
``in0_valid`` keeps 14.6 ps at SS and misses hold by 31.6 ps at FF, because the block's own tree
delays its capture. A router register clocked that early therefore needs at least 32 ps more clock
delay at FF, or hold repair on its wire, plus the chip's own hold margin. ``out0_valid`` keeps
179.9 ps of hold at FF in that case, which bounds how late the router's capture register may be
clocked.

The Liberty views leave out the block's 5% derates, because a top that derates every cell applies
them once. Flat timing of the block gives the views' figures times 1.05 (``out0_valid`` clock to
output 421.5 ps at SS against 401.1 ps in the view).

Speed grade at 1.2 GHz
----------------------

The speed grade (*FRU releases*, sections "Release 1.4" and "Release 1.2") is the same block laid
out for 833 ps, for the chip's faster bin. It drops into any of the six sites in place of release
1.1: the outline, pins, pin order, layers, macro placement and supply pin shapes are 1.0's, and the
cell is still named ``fru``. Its views are in ``handoff/fru_1200/`` and are release 1.4's. Release
1.2's are at its release commit 539cf1f. The LEF and the pin order of 1.4 equal 1.2's byte for
byte, so only the Liberty views, the spare-cell list and the checksums change. The port budgets
stay at 350 ps in and 380 ps out, counted as above.

The consumer test at 833 ps, hold slack in ps (runs G2H and SO23):

============================================== ======== ======== ======== ========
Case                                           1.2 SS   1.2 FF   1.4 SS   1.4 FF
============================================== ======== ======== ======== ========
Ideal clock, ``in0_valid``                     275.4    141.6    240.5    112.2
Ideal clock, ``out0_valid``                    159.3    85.5     135.2    74.0
Router register at the ``clk`` pin, in         -6.4     -39.1    +0.6     -37.3
Router register at the ``clk`` pin, out        319.9    182.3    277.8    165.7
Router registers at 1.2's port arrival, in     -        -        201.1    89.7
Router registers at 1.2's port arrival, out    -        -        77.3     38.7
============================================== ======== ======== ======== ========

Release 1.2's router port registers see the clock at 200.5 ps at SS and 127.0 ps at FF on the
mean, and release 1.4's at 201.4 and 126.2 ps (``make arrival_1200``, with the extracted wires and
no derates). A chip tree built for 1.2 that clocks the router's registers at that arrival keeps its
hold and setup with the 1.4 views (the last two rows, with 543.5 ps of setup into ``in0_valid`` and
692.6 ps from ``out0_valid`` at SS).

The views' clock tree path arcs moved more. ``max_clock_tree_path`` at SS is 239.9 ps in 1.4
against 281.9 ps in 1.2, and ``min_clock_tree_path`` 142.7 against 160.6 ps. The latest register
of 1.2's tree was a file entry's flop behind its clock gate, with a clock edge of 55.7 ps at TT,
and 1.4's tree brings those flops in. A chip tree that balanced the router's capture registers to
1.2's ``max_clock_tree_path`` (281.87 ps at SS, 180.68 ps at FF) misses hold on ``out0_valid`` with
the 1.4 views, by 4.1 ps at SS and 15.0 ps at FF, where the 1.2 views kept 1.6 ps at FF. Such a
chip must re-time ``out0_valid`` and re-balance to the new arcs.

Every port arc of the 1.4 views was compared with 1.2's (``make arcs_1200``). The tables' index
points differ between the two releases, so the comparison fails on every table by design and
reports the change at the index values that both share and at the first entry of each table, the
least slew and load, where the router's short wires work. The largest changes of the router ports
at the first entry, in ps:

======================================== ============ ============ ============ ============
Arc                                      1.2 SS       1.4 SS       1.2 FF       1.4 FF
======================================== ============ ============ ============ ============
``in1_flit[92]`` hold, fall              131.4        58.8         98.1         68.4
``in1_flit[92]`` setup, fall             -68.6        +23.8        -60.2        -21.8
``out1_flit[77]`` clock to output, rise  377.5        322.1        213.9        185.8
``max_clock_tree_path``, rise            281.9        239.9        180.7        149.5
======================================== ============ ============ ============ ============

The scan ports moved most: ``scan_en``'s setup requirement fell by 185 to 327 ps, and ``scan_out``
clock to output by up to 44 ps at FF, since the scan enable's buffer tree and the chains' last
flops were placed anew. The hold requirement on ``in0_valid`` is 81.9 ps at SS and 74.8 ps at FF,
against 80.6 and 73.2 ps in 1.2, so a router register clocked straight from the ``clk`` pin still
needs about 40 ps more clock delay at FF, or hold repair on its wire, plus the chip's own margin.

Compact derivative (release 1.3)
--------------------------------

Release 1.3 (*FRU releases*, section "Release 1.3") is release 1.1's function laid out again for
the chip's next revision, whose FRU sites are 205.2 um wide and keep the router slice's height of
112.32 um. The die is 205.2 x 112.32 um, the cell is still named ``fru``, and its views are in
``handoff/fru_compact/``. A chip uses one of the two outlines. The clock, the port budgets and the
constraints are release 1.1's.

The router pins keep 1.0's order, names and layers, so ``fru.pin_order`` is 1.0's byte for byte,
but they no longer sit at a uniform pitch. Their x positions are in the edge table
``fru_compact/south_edge.txt``, one line a pin: name, layer, x of the pin's centre in database
units (1000 a micron) and in microns from the block's west edge. Every pin is 0.192 um deep at the
south edge and lies on its layer's track, so the step between neighbours varies from 0.196 to
0.300 um around a nominal 0.25 um.

=============== ===================== ========================================================
Ports           x of pin centre (um)  Lies under
=============== ===================== ========================================================
in0, in1        5.244 to 69.968       ingress 0 and 1, west of the queue column
out0, out1      70.236 to 134.992     the queue register files and their halos
in2, in3        135.228 to 199.952    ingress 2 and 3, east of the queue column
=============== ===================== ========================================================

The router's edge for this site must be laid out from the table. The LEF of the hand-off matches it
pin for pin, which ``make handoff_compact`` checks. The north edge carries ``rst_n``, ``clk`` and
``scan_en`` at 101.532, 102.588 and 103.692 um, about the core's centre, and each scan chain's pins
over its eighth of the core. The M9 supply pins are 11 pairs a rail, 1.6 um wide and running the
block's height, with ``VSS`` centred at x = 8.4 um and ``VDD`` at 11.6 um, and every 18.36 um
after.

The rule for the chip's clock tree is release 1.1's. The consumer test of the 1.3 views at 943 ps
(run C2H, hold slack in ps):

========================================== ======== ========
Case                                       SS       FF
========================================== ======== ========
Ideal clock, ``in0_valid``                 245.9    117.9
Ideal clock, ``out0_valid``                157.7    90.1
Router register at the ``clk`` pin, in     8.6      -35.4
Router register at the ``clk`` pin, out    304.2    178.4
========================================== ======== ========

With the router's port registers at the block's mean arrival (the ideal clock), ``in0_valid`` keeps
117.9 ps of hold at FF. A router register clocked straight from the ``clk`` pin keeps 8.6 ps of hold
on ``in0_valid`` at SS and misses by 35.4 ps at FF, since the views' hold requirement on that pin is
65.6 ps at SS and 69.6 ps at FF. Such a register needs at least 36 ps more clock delay at FF, or
hold repair on its wire, plus the chip's own margin. ``out0_valid`` keeps 178.4 ps of hold at FF in
that case, which bounds how late the router's capture register may be clocked.

Wide-window derivative (release 1.5)
------------------------------------

Release 1.5 (*FRU releases*, section "Release 1.5") is release 1.1's function with a window of
2,048 slots in eight window SRAMs, at 943 ps, in a site of 321.408 x 112.32 um. The cell is still
named ``fru``, its views are in ``handoff/fru_2k/``, and the clock, the port budgets and the
constraints are release 1.1's. What the router sees differently in function is in *FRU interface*,
section "Wide-window derivative": the 11-bit window index, 512 slots a bank, the clear of 256
cycles as before, and a flush walk of 1,024 cycles without egress back-pressure (512 in 1.1),
after which a full window has emitted 2,048 FLUSHED flits. The flush time in the step's budget
grows by that much. The derivative forwards none of the 8,192 partials of its capacity phase
unmerged, where release 1.1 forwards 4,096.

The router pins are release 1.0's, in 1.0's order, layers and relative positions, moved east as
one block by 39.936 um (208 x 0.192 um, on both layers' tracks). ``fru.pin_order`` is 1.0's byte
for byte, and the edge table ``fru_2k/south_edge.txt`` (also in the hand-off) gives each pin's x
in the format of the compact's table.

=============== ===================== ========================================================
Ports           x of pin centre (um)  Lies under
=============== ===================== ========================================================
in0, in1        48.492 to 123.088     the west window macros' band and ingress 0 and 1
out0, out1      123.372 to 197.968    the queue register files and their halos
in2, in3        198.252 to 272.848    the east window macros' band and ingress 2 and 3
=============== ===================== ========================================================

The north edge carries ``rst_n``, ``clk`` and ``scan_en`` at 159.612, 160.716 and 161.772 um, about
the core's centre, and each scan chain's pins over its eighth of the core. The M9 supply pins are
15 pairs a rail, 1.6 um wide and running the block's height, with ``VSS`` centred at x = 7.104 um
and ``VDD`` at 10.304 um, and every 21.6 um after.

The rule for the chip's clock tree is release 1.1's. The consumer test of the 1.5 views at 943 ps
with the router's edge at the table's positions (run K12H, hold slack in ps):

========================================== ======== ========
Case                                       SS       FF
========================================== ======== ========
Ideal clock, ``in0_valid``                 267.7    120.9
Ideal clock, ``out0_valid``                140.9    85.0
Router register at the ``clk`` pin, in     24.2     -33.6
Router register at the ``clk`` pin, out    307.6    185.0
========================================== ======== ========

A router register clocked straight from the ``clk`` pin misses hold on ``in0_valid`` by 33.6 ps at
FF, so, as for the other outlines, it needs at least 34 ps more clock delay at FF, or hold repair on
its wire, plus the chip's own margin.

The derivative carries 675 spare cells in 50 groups, 25 of them flops, with the block's mix; most
groups stand in the centre column beside the units they serve, and ``spare_cells.txt`` in its
hand-off lists them.

Reset
-----

``rst_n`` is synchronous to ``clk``. The edges and the minimum low time are given in *FRU
interface*, section "Reset", and the router side must keep to them as follows.

* Hold ``rst_n`` low for at least the minimum low time.
* Hold the router's port counters and buffers for this FRU in reset for as long as ``rst_n`` is low,
  and discard the flits and credits that the FRU sends in that time.
* Return no egress credit on ``out<n>_credit`` before the edge from which the FRU counts them.
* A reset of the FRU alone discards every flit in flight inside it (window, accumulator file and
  queues). The router's counters for its ports must therefore be reset with it. The FRU does not
  recover the partials that were lost.

Step boundaries
---------------

The router must send CONFIG_FLUSH on ingress 0 after the last partial of every time step, before the
same step tag is used again (*FRU interface*, section "Step tag reuse"). Without it a stale slot can
take a partial of a later step. A flush stops every ingress port until its walk is done, so the flush
time belongs in the step's time budget.

Buffer depth
------------

From release 1.1 the FRU counts egress credits in a 9-bit counter, so the router's buffer for each
egress port may hold any depth from 1 to 511 flits, which covers the chip's 256. A depth
below 4 + d flits, with d the router's credit delay as *FRU interface*, section "Credits", defines
it, is correct but lowers the egress rate, because it no longer covers the credit loop through the
router. Release 1.0 counted in 8 bits and allowed at most 255 flits, so a 1.0 block must not be used
with the chip's 256-flit buffers.

Hand-off
--------

``make handoff`` writes the views below from the final layout into ``build/fru/handoff/`` and checks
them as it goes. The small views are committed in ``handoff/``, and the netlist, SPEF and GDS by
their checksums. Every whole sign-off run proves the committed views equal to the ones just built.
``handoff/README.rst`` lists the files with their corners and modes.

======================= ==================================================================
View                    Content
======================= ==================================================================
GDS                     Final layout of the block, with the eight SRAM macros as empty cells
LEF                     Outline, 799 signal pins, obstructions on M1 to M9, supply pins on M9
Liberty                 Timing models at SS, TT and FF
Pin-order file          South edge order, as above
Netlist                 Final netlist with scan chains and spare cells
SPEF                    Extracted parasitics of the final layout (the kit has one set of RC rules)
SDC                     One for each mode, ``func`` and ``shift``
Spare cells             Name, cell, position and orientation of each spare cell
README                  Final Vt mix and static IR drop figures
======================= ==================================================================

The kit gives the SRAM macros (``fakeram_256x128``, ``fakeregfile_128x64``) no layout, so the block's
GDS holds each as an empty cell of that name, placed where the DEF places them. The chip's GDS merge
must put the macros' layout into those cells.

The egress queues read their head flit from the register file's read data and rely on that data
holding between reads, while the read port is not enabled. The production ``fakeregfile_128x64``
must keep this property.

The block's static IR drop is measured from its own M9 supply pins. The drop in the chip's grid up
to those pins adds to it, so the chip's budget for the grid must leave room for the block's.

Spare cells
-----------

The block carries 621 spare cells in 46 groups for metal-only fixes: inverters, a buffer, NAND2,
NOR2, AOI21, OAI21, XOR2 and AO22 gates in each group, and a scan flop in every other group, all
LVT. Their inputs are tied low by the group's own tie cells, and their outputs are open. The flops
are on the block's clock tree and on no scan chain, so a flop that a fix puts to use is not
scanned unless the fix also stitches it into a chain. ``spare_cells.txt`` in the hand-off gives
each one's name, cell and position. The mix and placement rule are in *FRU block specification*,
section "Spare cells".

What must not change
--------------------

* The port order and pin positions on the south edge
* The pin layers (M5 and M7 for the router pins)
* The clock, reset and scan pins on the north edge
* The outline, fixed at RTL freeze
