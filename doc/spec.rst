FRU block specification
=======================

The force return merge unit (``fru``) sits beside one outgoing torus link of the node chip, and the
chip carries six of them. It takes force partials from the torus router on four ingress ports, merges
partials of the same atom and time step in a window of 1,024 slots, and returns merged and unmerged
flits to the router on two egress ports. It is one flat ASAP7 block on one clock of 943 ps, with four
256x128 window SRAMs and four 128x64 register files for the egress queues. What the router sees at
the ports (flit format, merge rule, credits, reset, configuration packets and counters) is specified
in *FRU interface*, and these notes cover how the block is built to meet it.

Units and pipeline
------------------

A flit passes through seven registered stages. The bank is chosen at the crossbar and the slot at B0,
both from the atom ID as *FRU interface*, section "Bank, slot and egress port", gives them. The
right-hand column is the edge at which a lone flit is registered by each stage, counted from edge t,
at which the FRU samples it on ``in<n>_valid``.

===== =============================== ================================================================ =======
Stage Unit                            Work in the cycle                                                Edge
===== =============================== ================================================================ =======
I     Ingress skid buffers (4)        Port register, then a FIFO of ``SKID_DEPTH`` = 4 flits with      t
                                      bypass. A credit is returned when a flit leaves.
X     4x4 crossbar                    Round robin per bank over the four heads, at most one flit a     t + 1
                                      bank a cycle into a 4-entry bank queue
B0    Bank pipeline (4)               File lookup by bank and slot. On a miss, take an entry and       t + 2
                                      start the SRAM read.
B1    Bank pipeline                   Register the 128-bit SRAM word                                   t + 3
B2    Lane adders (12) and file       Select the operand, compare atom and step, merge or mark the     t + 4
                                      flit unmerged, write the entry once
R     Bank result FIFO (4 flits)      Completed sums and unmerged flits wait for egress                t + 5
E     Egress queues (2)               Round robin over two banks, 128-flit FIFO with bypass, output    t + 6
                                      register
===== =============================== ================================================================ =======

The router samples the flit at edge t + 7. When four partials of one atom arrive at edge t on the four
ports, the crossbar passes them one a cycle, so the last enters its bank queue at t + 4 and the
completed sum is sampled at t + 10. These are the two cases of *FRU interface*, section "Latency", and
the second uses the whole bound, so no stage can be added anywhere on this path.

B0 admits a flit only when the bank's result FIFO has room for it and for every flit already in B0 to
B2, so B1 and B2 never stall. A stall there would lose the SRAM word, because the bank's port takes
its next access in the following cycle. A flit counts there until the cycle after it leaves the
FIFO, so one bank sends at most four flits to egress in five cycles. B0 also holds the head of the
bank queue, whatever its type, in a cycle in which a write-back uses the bank's SRAM port, in a
cycle in which the bank has no spare entry unless the head hits the file, and when the head hits the
entry whose write-back is chosen in that cycle. Banks 0 and 1 feed egress 0, and banks 2 and 3 feed
egress 1. When two banks finish in the same cycle, the loser waits in its result FIFO.

Accumulator file
----------------

The file has ``ACC_ENTRIES`` entries of 96 bits (three 32-bit sums). Each entry has a tag of valid
bit, bank, slot, atom ID, step, count and state. There are four read and four write ports, one of
each per bank, and any port reaches any entry. The file sits in the centre of the block beside the
12 lane adders, and each bank's B2 is part of that cluster.

The accumulate loop runs from the entry flops through the read mux, operand select and a 32-bit
adder, then through the write select back into the entry flops. It is one cycle, so a partial that
follows another into the same entry at the next edge accumulates without a stall. This loop sets the
clock.

Ownership of a slot is held by exactly one of the SRAM and the file:

* An entry is taken at B0 on a miss. At its first B2 it loads the whole SRAM word, whatever atom the
  slot holds.
* A later flit for the same slot hits the entry at B0 and makes no SRAM access. B2 merges it only if
  its atom and step equal the entry's, and otherwise forwards it unmerged, leaving the entry as it
  was.
* While an entry holds a slot it is the only valid copy, and B0 never reads the SRAM for that slot.
* Each bank writes the file at most once a cycle (at B2) and reads it at most once a cycle. A
  write-back reads its entry in a cycle in which the bank's B2 does not, or takes the value that B2
  writes in that cycle.
* An entry is written back, or its slot cleared when the sum has completed, only when no flit in B0
  to B2 refers to it. It is free once its SRAM write has started.
* Each bank keeps one free entry taken in advance from the pool, so allocation is off the B0 path.

How these rules were model-checked, and what the models leave out, is in *Window ownership models*.

Window banks and SRAM port budget
---------------------------------

Each bank is one ``fakeram_256x128`` single-port SRAM behind the ``fru_window_ram`` wrapper. A slot
word holds the valid bit, atom ID, step tag, remaining count and three sums (125 of 128 bits). A read
and a write each take one port cycle. An entry costs one read when it is taken and one write when it
is written back or its slot cleared, however many partials it merges in between. A bank therefore
merges one partial every other cycle when every partial misses, and one a cycle while partials hit
the file.

The block must sustain 1.2 partials a cycle on uniform atom IDs with four contributors per atom, at
every accepted entry count. With every partial missing, the four banks give 2.0 a cycle, so the
target is 60% of the all-miss bound. The margin covers uneven bank load and crossbar conflicts.
Reads have priority over write-backs, except when a bank has no free entry left, in which case
write-backs go first so that the pipeline can always drain.

The file limits throughput when entries run short. An entry is held for at least four cycles from
B0 to its write-back, so 1.2 misses a cycle keep about five entries busy. At 8 entries, with four of
them held as per-bank spares, the target is reached only when partials of one atom arrive close
enough to hit. *FRU design review* could not show this to fail, so the workload at 8 entries
measures it (see Verification).

The kit's Verilog models do not match these macros. The 256x128 model ORs a write into the old word,
and the 128x64 register-file model has single-port pins. Our own models of both macros are used by the
testbench and by every netlist simulation.

Egress queues
-------------

Each egress queue holds 128 flits in two ``fakeregfile_128x64`` 1R1W macros, one for flit bits 63:0
and one for bits 127:64, behind the ``fru_queue_ram`` wrapper. The write port takes one flit a cycle
from the arbiter, and the read port feeds the output register. An empty queue is bypassed, which the
seven-edge latency depends on. Egress 0 also carries the COUNTERS replies, which take a turn in its
round robin.

Flow control and reset
----------------------

The port-level rules for credits and reset are in *FRU interface*, sections "Credits" and "Reset".
Inside the block they are met as follows:

* ``rst_n`` is registered twice at the north edge and then fanned out as the internal reset. The
  reset is synchronous, and no flop has an asynchronous reset.
* The window SRAMs have no reset. After the internal reset ends, each bank writes an empty word to
  its 256 slots, the four banks in parallel, and the ingress credits are returned only when the clear
  is done.
* The egress credit counters are 9 bits wide from release 1.1 (8 bits in release 1.0), so the
  router's buffer for each egress port may hold up to 511 flits. ECO 1 added the ninth bit to the
  released layout with spare cells, as *FRU releases*, section "Release 1.1", describes.

Configuration and counters
--------------------------

Configuration packets arrive on ingress 0. Their formats, the counter pages and the order seen at the
ports are in *FRU interface*, sections "Configuration packets" and "Counters". A packet is handled in
this sequence:

1. The packet is decoded at the head of ingress 0's buffer, which stops behind it. The flits that
   ingress 1 to 3 sampled up to that edge, the edge itself included, are counted as older and
   continue through the crossbar. Younger flits wait in their buffers.
2. Older flits finish as usual. A merge candidate among them may still take a file entry, because
   with no allocation it could never leave B0 and the wait below would not end.
3. When every older flit has left the bank pipelines, CONFIG_READ takes its counter snapshot and
   queues the reply for egress 0.
4. For CONFIG_FLUSH, and for CONFIG_WRITE that changes a setting, write-backs take priority over
   reads. The walk starts once the file is empty, and covers the 256 slots of each bank in parallel,
   from slot 0 upwards, reading and then clearing each one. An occupied slot leaves as a FLUSHED
   flit through the bank's result FIFO, and the walk pauses while that FIFO is full.
5. A new setting applies after the walk. The packet then leaves ingress 0, its credit is returned and
   all ports resume.

The walk must start only with the file empty. An entry written back during or after the walk would
otherwise re-create a slot that the walk had already emitted.

Size
----

The planned cell counts per unit are below. Scan, repair, hold buffers and the clock tree are expected
to add about a quarter, for about 40,000 placed cells at 16 entries.

=============================================================== ================
Unit                                                            Planned cells
=============================================================== ================
Ingress skid buffers, 4 x (1 + 4) x 129 flops                   4,500
Crossbar and bank queues                                        4,000
Bank pipelines B0, B1 and R, with SRAM interface                6,000
Accumulator file, 16 x 96 bits, 4R4W, with tags and lookup      10,000
Bank result FIFOs, 4 x 4 x 129 flops                            2,500
Lane adders, 12 x 32 bits                                       2,000
Egress queues, arbitration and credits                          2,000
Configuration and counters                                      1,500
Total synthesized                                               about 32,500
=============================================================== ================

The first synthesis at 16 entries, at SS with LVT and RVT cells, gave the counts below (run F1 in
the run table).

=============================================================== ================ =========
Unit                                                            Cells            Flops
=============================================================== ================ =========
Ingress skid buffers (4 ports)                                  3,323            2,608
Crossbar and bank queues                                        7,172            2,228
Bank pipelines (4) with result FIFOs                            8,111            4,400
Lane adders (12)                                                1,838            0
Accumulator file, 16 x 96 bits                                  10,638           2,000
File tags and lookup                                            1,367            320
Window control (clear and walk)                                 2,229            11
Egress 0 and 1                                                  2,162            327
Counters, configuration and reset                               577              222
Top-level glue                                                  2,220            0
Total synthesized                                               39,637           12,116
=============================================================== ================ =========

The crossbar and the file came out larger than planned, so the total is about 7,000 cells above the
plan. The file costs about 840 cells an entry: 8 entries give 32,096 synthesized cells and 24 give
45,578. Scan, repair, hold buffers and the clock tree added about 23% at 16 entries, to 48,789 placed
cells (taps and fill excluded), so we keep ``ACC_ENTRIES`` = 16, which comes nearest 50,000 placed
cells. The accumulate loop keeps its 16:1 read mux.

Timing budget
-------------

Setup is timed at SS, 0.63 V and 100 C with OCV, and hold at SS and FF. The logic budget of one cycle
is derived as follows.

================================================== ===========
Item                                               ps
================================================== ===========
Period                                             943
Setup uncertainty                                  -30
LVT scan flop clock-to-Q and setup                 -120
Clock skew and 5% derate                           -70
Logic and wire                                     about 720
================================================== ===========

Flops and clock buffers are LVT, as the budget assumes. The SRAM figures below are estimates,
because the macros have a typical view only (218 ps clock-to-Q, 50 ps setup and 50 ps hold at
0.7 V and 25 C) and are timed with a 10% derate at every corner.

=================== ========== ==========
Path                Estimate   Margin
=================== ========== ==========
Accumulate loop     550        170
SRAM read to B1     350        370
Crossbar            550        170
=================== ========== ==========

* The accumulate loop is a 16:1 read mux, operand select, a 32-bit prefix adder and the write select.
* The SRAM read is the macro's clock-to-Q of 240 ps with derate, then the wire to the B1 register.
* The crossbar path is head decode, round-robin grant and a 4:1 mux, with about 100 um of wire.

The router ports are budgeted from the mean clock arrival at the port registers, with 350 ps outside
the block on every input and 380 ps outside on every output. That leaves about 560 ps from an input
pin to its port register and about 530 ps from an output register to its pin, after uncertainty, so
the port registers are placed next to their pins. The 50 ps of hold at the macro inputs applies at
every corner, since the fast corner uses the same typical view.

Speed grade at 833 ps
---------------------

Release 1.2 is release 1.1's function laid out again for the chip's faster bin, at 833 ps
(1.2 GHz), in the same outline, pins, pin order, macro placement and power-grid pin shapes
(configuration ``fru_1200``). The corner, derates, uncertainties and the router's 350 ps in and
380 ps out stay as above, since the router's own flop-to-pin delays do not shrink with the period.
The shift mode keeps the functional share of 833 ps at its ports (42% in, 46% out).

================================================== ===========
Item                                               ps
================================================== ===========
Period                                             833
Setup uncertainty                                  -30
LVT scan flop clock-to-Q and setup                 -120
Clock skew and 5% derate                           -65
Logic and wire                                     about 620
================================================== ===========

The estimates of the 1.0 plan proved optimistic, so the budget that the speed grade was laid out
against is a timing analysis of F4's routed database at 833 ps, by endpoint class (run B1). The
worst slack of each class at SS, with the flow's extraction:

===================================== ============ ============ ============
Class                                 At 943 ps    At 833 ps    Failing
===================================== ============ ============ ============
Accumulate loop (file entries)        +36.1        -73.9        1,977
Crossbar and bank queues              +47.2        -62.8        389
Window macro inputs                   +69.4        -40.6        3
Queue macro inputs                    +49.6        -60.4        98
Counter readout                       +29.6        -80.4        70
Bank pipelines                        +62.3        -47.7        216
Egress                                +56.6        -53.4        107
Router ports                          +181.4       +71.4        0
===================================== ============ ============ ============

About 110 ps had to be found on every class but the ports. The levers, in order, were synthesis at
833 ps with SLVT available (SLVT flops included, where synthesis takes them), SLVT in repair,
placement of the crossbar, counters and B0 lookup, useful skew on internal registers only, and
combinational RTL changes that keep every register. The first two closed the clock (runs G1 and
G2), so the floor plan, the clock tree and the RTL are those of release 1.1. The macros keep their
50 ps clock lead, since giving it back costs about 30 ps of hold at FF on each of the 1,128 macro
input pins. SLVT is held to 35% of cells as in the block, and the speed grade recovers leakage
after its repair at global route on every path with more than 25 ps to spare.

The floor plan check takes the speed grade's utilization bounds from its flow settings, since the
outline is fixed: the synthesized netlist may fill up to 60% of the core and the placed design up
to 70%.

Clocks, test and power
----------------------

There is one clock tree, entered from the ``clk`` pin on the north edge. The registers on port paths
lie along the south edge, far from the pin, and must meet the sign-off bar on port-register skew
(within 5% of the period or 30 ps of the mean clock arrival on ASAP7). They get a balanced branch of
their own. The SRAM clock pins are joined to the tree after clock tree synthesis, so that the tree
builder does not balance the eight macro pins against the registers.

The tree uses LVT buffers from BUFx4 to BUFx16f under a BUFx24 root, with clock wires estimated on
M5 and a skew bound of 55 ps, and a non-default rule (double spacing) on the root net only. Each SRAM
clock pin gets a BUFx8 beside it, fed from the level of the register tree that arrives about 50 ps
before the register mean at SS. The queue macros stay behind their own clock gate. On the routed
block (run F4) the registers' clock arrivals at SS span 218 to 257 ps around a mean of 232 ps, and
the router-port registers lie within 10 ps of the mean (the bar is 47 ps), by the flow's own clock
report.

The layout flow times ``scan_en`` as a free input with a multicycle of six clock periods for setup
and five for hold, under its own constraints file. This lets the flow repair hold on the scan paths,
which case analysis on ``scan_en`` would hide, without sizing the ``scan_en`` tree for 943 ps. Six
periods (5.66 ns) lie inside the 6.3 ns that the shift mode leaves it. Sign-off times both modes
with their own constraints, which hold no such exception.

* Clock gates: 82 ICG cells behind the ``fru_clock_gate`` wrapper, with the test enable tied to
  ``scan_en``: one per file entry's write, per bank pipeline register group, per ingress FIFO entry
  and bank queue entry, and per egress queue memory. They are sized up to ICGx3 before the tree,
  which cut the tree's skew from 83 to 52 ps.
* Scan: every one of the 12,116 flops is an LVT scan flop (SDFH), in 8 chains of 1,514 and 1,515
  flops, stitched by location after global placement and regrouped by clock leaf after the tree.
  Without the regrouping, hold repair asked for about 12,000 buffers. The kit's scan flop has only
  an inverted output, so every stage of a chain inverts. No chain ends on a reset pipeline flop.
  The 23 spare flops are on no chain.
* Modes: ``func`` holds ``scan_en`` at 0. ``shift`` clocks ``clk`` at 10 ns and leaves ``scan_en``
  free, so that its buffer tree is timed as an input. In ``shift`` every port keeps its functional
  share of the period (37% in, 40% out).
* Vt mix: LVT and RVT for the logic, with SLVT only where repair needs it and at most 35% of cells.
* Routing layers: signals use M1 to M7. M8 and M9 carry power only.

Hold is repaired at FF to 7 ps above the specification's 10 ps uncertainty, on the flow's estimate
after global routing. Sign-off's hold at FF has read at most 5.7 ps below that estimate, so the
margin covers the difference between the two, and the 10 ps uncertainty stays as the chip's margin
for flat timing, where a block's hold reads a few ps worse than alone. On layout F4 this takes 3,369
hold buffers, 808 of them on scan inputs. Within a clock leaf the chains keep their placed order:
the clock arrivals on one leaf differ by a few ps only, which is less than one hold buffer's delay,
so reordering them by arrival was not tried. The decision and the figures before and after are in
the run record *Hold margin and spare cells*.

The power grid is built layer by layer as follows.

========= ================================================================================
Layer     Use
========= ================================================================================
M1, M2    Standard-cell rails
M5        Straps at a pitch of 10.8 um, placed so that two fall in the channel between the
          queue macro pairs, and denser straps over the SRAMs, whose supply pins are on M4
M6        Sparse straps
M7        Straps
M8, M9    Mesh. The block's supply pins are on M9.
========= ================================================================================

Static IR drop must stay at or below 3% on each rail, with the activity of the workload run and, as
estimates, 5 mW per window macro and 2 mW per queue macro (28 mW for the eight). On layout F4 it is
1.85% on VDD and 1.97% on VSS (run SO7). The M5 straps were placed as above after the drop on VDD had
reached 2.97% (run SO5). The run record *Power grid in the queue channel* gives the cause.

Floorplan
---------

The core area is the cell area plus the macro area, divided by the starting utilization of 52%. The
outline is a rectangle of about 2.2:1. The plan started from an estimate of 7,500 um2 of cells and
about 245 x 112 um. The first synthesis gave the figures below, and the outline was fixed from them.

================================================================ ==============
Item                                                             Area (um2)
================================================================ ==============
Standard cells, synthesized netlist (39,637 cells)               6,577
Window SRAMs, 4 x 16.72 x 84.0 um                                5,618
Queue register files, 4 x 8.36 x 33.6 um                         1,124
Total                                                            13,318
Core at 52% utilization                                          25,612
================================================================ ==============

At 2.2:1 this gives 237.3 x 107.9 um. The core is snapped to a grid of 0.432 x 2.16 um, on which the
site, the rows and the M4 and M5 tracks all fall, and is 237.168 x 108.0 um at (2.16, 2.16). The die
is 241.488 x 112.32 um (27,124 um2). The routed block (run F4) is at 59.6% utilization.

::

                north: clk  rst_n  scan_en  scan_in[7:0]  scan_out[7:0]
   +----+--------+----+--------+--------------------+--------+----+--------+----+
   |    |        |    |        |                    |        |    |        |    |
   | W0 | bank 0 | W1 | bank 1 |  accumulator file  | bank 2 | W2 | bank 3 | W3 |
   |   >| B0 B1  |   >| B0 B1  |  B2, 12 adders     | B0 B1  |<   | B0 B1  |<   |
   |    |        |    |        |                    |        |    |        |    |
   +----+        +----+        +--------------------+        +----+        +----+
   |                           | Q0a Q0b  Q1a Q1b   |                           |
   |  ingress 0, 1   crossbar  |  egress registers  |  crossbar   ingress 2, 3  |
   +---------------------------+--------------------+---------------------------+
       in0          in1            out0      out1          in2          in3
        south, west to east, on M5 and M7. > and < mark the SRAM pin edges. Not to scale.

* The four window SRAMs stand flush with the north edge. Their signal pins are on M4 along one long
  side. W0 and W1 are mirrored so that their pins face east, and W2 and W3 face west, all toward the
  file. Bank b's B0 and B1 lie at its SRAM's pin edge. Wires cross the SRAMs on M5 to M7.
* The window SRAMs are 84 um tall and leave a band of about 24 um along the south edge. The queue
  register files are 33.6 um tall, so they stand upright in the centre column below the file, as
  two back-to-back pairs with their pins facing outward, 10.8 um above the core edge. They block M2
  and M4 over their height, so the flits that cross between the two halves pass over them on M6 or
  under them. With 5.4 um under them, global routing ran out of horizontal tracks at the pairs'
  outer edges (run E2 in the run table). Turned by 90 degrees, 208 to 632 of their
  pins had no access point, because the pins lie between the ends of the macro's own M4 supply
  rails. Their pin columns sit midway between M5 tracks, which removed 694 spacing violations
  against the rails.
* The file and the 12 lane adders form one contiguous region in the centre. Its bounding box must be
  at most 25% of the core area, checked on the placed database. The region is 56.9 x 61.6 um, 13.7%
  of the core, and holds about 11,600 cells. Every cell that lies inside it joins its group before each
  detailed placement, or the detailed placer pushes the B2 logic out and the loop loses about 30 ps.
* Each router port has a placement region over its own pins, 37.2 um wide, that holds the port's 130
  registers. For an ingress port it holds the whole unit (port register, skid FIFO and credit logic)
  and is 13.5 um deep, so the flits cross the block once, from the FIFO heads to the crossbar. For an
  egress port it holds the output and credit registers, in a strip 2.7 um deep under the queue
  macros. Without these regions the placer sliced the crossbar by bit along the south edge and left
  port registers up to 190 um from their pins. The crossbar and bank queues fill the south band
  between the ingress regions and reach up beside the bank zones.
* The south edge holds the 780 router pins in the router's port order, given in *FRU integration
  notes*, at a pitch of 0.288 um, alternating M5 and M7. The 19 clock, reset and scan pins are on the north
  edge.

Compact floorplan (release 1.3)
-------------------------------

The chip's next revision gives each FRU site 15% less area and keeps the router slice's height, so
the compact derivative (configuration ``fru_compact``) has a die of 205.2 x 112.32 um (23,048 um2)
and a core of 200.88 x 108.0 um at (2.16, 2.16), 1.86:1, on the block's 0.432 x 2.16 um grid. It is
release 1.1's netlist at 943 ps. The 13,307 um2 of synthesized cells and macros fill 61.3% of the
core, so the 2.2:1 aspect and 52% start of the 1.0 outline give way to the site. The height is
unchanged, so the window SRAMs still stand upright and flush north over a 24 um south band, and
the queue macros keep their column, pairs and channel in the centre.

The 36.3 um come out of the bank zones, which F4 does not fill equally. The zone fill report
(``scripts/zone_fill.py``) counts each zone's cells over its own rows, without halos and macro gaps.

======================== ============= ============ ============== =============
Zone                     F4 width (um) F4 routed    Compact width  F4's cells on
                                       fill         (um)           compact rows
======================== ============= ============ ============== =============
Outer bank zone, W0      28.3          29.2%        18.3           49.9%
Inner bank zone, W1      28.3          58.2%        24.0           73.8%
File region              56.9          64.0%        49.4           73.8%
Inner bank zone, W2      28.3          57.4%        24.0           72.7%
Outer bank zone, W3      28.3          29.1%        18.3           49.5%
Queue channel            18.9          32.9%        18.9           33.0%
South band               237.2         53.5%        200.9          65.6%
All rows                               50.5%                       65.7%
======================== ============= ============ ============== =============

* The outer zones are cut to their floor. A row piece beside a macro gets taps only at 14 um or
  more, and the halos take 2 um on each side, so the zone needs 18 um plus the snap of W1 to the
  M5 track and of the rows to the site. At 18.0 um it kept 13.98 um and lost all its rows.
* The inner zones and the file region share the rest. An inner zone of 24 um keeps 22 um of rows
  for F4's 1,220 um2, and the file region of 49.4 um holds the file and lane adders (2,084 um2
  synthesized, 69% of its box at the start). The block's rule of 0.24 of the core width would have
  made it 48.2 um and fuller still.
* The same cells over the compact's rows come to about 66%, above the placement density of 0.62.
  The placer is free to spread the bank and crossbar logic outward, which the budget allows: the
  outer zones can take 50% more than F4 put there.
* The file region is 49.4 x 61.6 um, 14.0% of the core, under the 25% bound.

::

                north: clk  rst_n  scan_en  scan_in[7:0]  scan_out[7:0]
   +----+------+----+--------+------------------+--------+----+------+----+
   | W0 | bank | W1 | bank 1 | accumulator file | bank 2 | W2 | bank | W3 |
   |   >|  0   |   >|        |  B2, 12 adders   |        |<   |  3   |<   |
   +----+------+----+--------+------------------+--------+----+------+----+
   |                      | Q0a Q0b    Q1a Q1b |                          |
   | ingress 0, 1 crossbar|  egress registers  | crossbar   ingress 2, 3  |
   +----------------------+--------------------+--------------------------+
      16.72 18.3 16.72  24.0     49.4     24.0  16.72 18.3 16.72 um

The ingress and egress regions keep their area over the narrower pin spans. An ingress port's box
is 32.3 x 15.7 um (F4: 37.2 x 13.5 um), and an egress port's strip under the queue macros is
32.3 x 3.0 um. The ingress boxes top out at 17.8 um, 6.3 um under the window SRAMs' halo.

South edge
~~~~~~~~~~

The 780 router pins keep 1.0's order and layers, so the pin-order file is 1.0's byte for byte.
1.0's 0.288 um pitch would span 224.6 um and no longer fits, and the egress pins must stay under
the queue column. Pin i aims at 102.6 + (i - 389.5) x 0.25 um, about the core's centre, and is put
on the nearest track of its own layer (M5 every 0.048 um, M7 every 0.064 um), so the step between
neighbours varies from 0.196 to 0.300 um. The table ``fru_compact/south_edge.txt`` holds every
position. It was generated by ``scripts/south_edge.py`` before the first layout, the flow places
the pins from it, the pin check compares the LEF with it, and *FRU integration notes* gives it to
the router's owner.

============================= ====================
Pins                          x of pin centre (um)
============================= ====================
in0 and in1 (260)             5.244 to 69.968
out0 and out1 (260)           70.236 to 134.992
in2 and in3 (260)             135.228 to 199.952
============================= ====================

The egress pins lie under the queue column and its halos (70.11 to 135.09 um), and each ingress
port's 130 pins span 32.3 um under its own box. The 19 clock, reset and scan pins stay on the north
edge, the clock, reset and scan enable about the core's centre and each chain's pins over its
eighth of the core.

Power grid
~~~~~~~~~~

The grid follows the block's rule, derived from the compact's macro positions. The M5 strap pairs
run at a pitch of 9.552 um from an offset of 0.144 um, which puts two pairs into the queue
channel's 14.9 um of clear width (at 97.82 and 107.38 um), two into each outer bank zone, none into
a macro halo, one 2.5 um from each outer window's pin edge and one 5.7 um from each inner
window's. M8 carries power only, so its straps run at 10.8 um, half the block's pitch, which puts
one within 5.4 um of the top rows. The M9 straps run at 18.36 um from 6.24 um, which keeps 11 pairs
a rail over the narrower core. M1, M2, M6 and M7 are the block's.

The first layout, C1, took the block's M5 pitch with a new offset (10.08 um from 4.68 um), which
left one pair in each outer zone, put the pairs at 37.08 and 168.12 um into the halos of W1 and W2
once the outer zones had been widened to 18.3 um, and kept M8 at 21.6 um. Its placed estimate
(``scripts/ir_estimate.tcl``, every net at an activity of 0.1 and the macros at their sign-off
estimates) read 11% above F4's on VDD and 17% on VSS, about 2.1% and 2.3% when scaled from F4's
sign-off figures, but sign-off measured 2.65% and 2.94% on the routed C1 (run SO19), at the north
edge of the east outer zone, 5.8 um from that zone's one strap pair and 16 um above the last M8
strap. The grid above was derived from that result. On C2's placement the same estimate reads 27%
below F4's on VDD and 37% below on VSS.

Wide-window derivative (release 1.5)
------------------------------------

On a larger machine the partials of more atoms interleave on one link. The 1,024-slot window
forwards unmerged the partials of any two atoms in flight that share a slot, and the link then
carries them again. The wide-window derivative (configuration ``fru_2k``) doubles the window to
2,048 slots with eight ``fakeram_256x128`` macros, two per bank. Everything else is release 1.1's:
function, flit format, merge rule, configuration packets, counters, credits, reset rules, pins, pin
order and the clock of 943 ps. The cell name stays ``fru``. No pipeline stage is added and
``ACC_ENTRIES`` stays 16, so the throughput and latency targets of the block hold unchanged.

The sources are release 1.1's patched sources with the patch ``fru_2k/rtl.patch`` on top, and the
bench is release 1.1's patched bench with ``fru_2k/bench.patch``. ``make src_2k`` applies both to a
copy in ``build/fru_2k/src``, so that no file of the four released layouts changes.

Window index, bank and slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window index is 11 bits. The bank is ``index[1:0]``, the slot within the bank is
``index[10:2]`` (9 bits), and slot bit 8 names the macro of the bank: W<b>A holds slots 0 to 255
and W<b>B slots 256 to 511, each at address ``slot[7:0]``.

============== =================================================== ===================================
Hash select    Index                                               Bank bits
============== =================================================== ===================================
0              ``atom[10:0]``                                      ``atom[1:0]``
1              ``atom[10:0] ^ {atom[19:11], atom[11:10]}``         ``atom[1:0] ^ atom[11:10]``
============== =================================================== ===================================

Under both selects the bank bits are release 1.1's, so every atom keeps 1.1's bank and egress port.
Under hash select 1 the index is still a one-to-one map of ``atom[10:0]`` for fixed upper bits:
index bit 10 gives ``atom[10]``, and index bit 0 then gives ``atom[0]``. IDs 0 to 2,047 therefore
take one slot each under hash select 0, and any 2,048 consecutive IDs aligned to 2,048 take one slot
each under hash select 1. Two atoms that differ only in bit 10 share a bank and differ in slot bit 8
under hash select 0. Under hash select 1 they differ in bank bit 0 and in slot bit 8, as they would
in 1.1's bank.

The 9-bit slot is computed at the crossbar and carried with the flit through the bank queue (137-bit
words), into B0, and in the file's tags. It is never cut to 1.1's 8 bits: with 8 bits, atom 1,024
(bank 0, slot 256) would reach B0 as slot 0, atom 0's slot.

Two macros a bank
~~~~~~~~~~~~~~~~~

The bank keeps 1.1's port schedule: one access per bank per cycle, a read or a write-back, on the
macro that the slot names. The other macro's enable stays low. The two macros are not two ports, so
the bank's throughput is 1.1's. The window wrapper holds both macros, takes a 9-bit address and
returns the word of the macro that was read. B0 registers the macro select with the read, and B1
takes the named macro's word through a 2:1 select.

Each window macro's clock passes through a clock gate of its own (the block's ``fru_clock_gate``,
test enable on ``scan_en``), which is enabled in the cycles that access that macro: its read, its
write-back, the reset clear and the flush walk. The kit's view of the macro charges its clock pin
on every edge whether or not it is enabled (1.345 pJ, 2.85 mW at 943 ps), so eight free-running
macros would draw about 23 mW for nothing. A gated macro holds its read data until its next edge,
which B1 takes one cycle after the read. The layout moves each gate's clock input up the register
tree until the macro is clocked about 50 ps ahead of the registers' mean arrival at SS, as the
block does for its macros, so the macros' hold lead is kept through the gate.

Clear and walk
~~~~~~~~~~~~~~

After the internal reset ends, both macros of every bank are written with empty words in parallel,
one address a cycle, so the clear takes 256 cycles as in 1.1, and the ingress credits are returned
only when it is done.

The flush walk reads and then clears each of the bank's 512 slots in ascending order, so W<b>A's 256
come first and then W<b>B's, the four banks in parallel. With no egress back-pressure it takes 1,024
cycles (1.1: 512), after the file has been written back. It pauses as in 1.1 while any bank's result
FIFO is full, so under back-pressure it lasts until the router has taken every FLUSHED flit and the
remaining slots are walked. A walk of a full window emits 2,048 flits, 512 from each bank, and two
banks share each egress port, so the walk then takes at least 1,024 cycles at the egress port's rate
of one flit a cycle. Window-enable and hash-select writes wait for the walk as in 1.1.

Window ownership models
~~~~~~~~~~~~~~~~~~~~~~~

The ownership rules of *Window ownership models* (one valid copy of each slot, the file before the
SRAM, one access per bank per cycle, write-back before the walk) are unchanged, because a slot
still has one home and the bank still has one access a cycle. The models do not contain the macro
select, the 9-bit slot, the two macros' clear in parallel or the clock gates. These are covered by
the bench: the capacity phase, the directed case on index bit 10 and the reset run below.

Capacity
~~~~~~~~

The capacity phase runs after a reset within an existing run of the bench, because the sign-off
bench already has its most runs. It offers 2,048 atoms with IDs 0 to 2,047 under hash select 0,
four contributors each (R = 4). Ingress 0 sends every atom in rising ID order and ingress 1 in
falling ID order, and only then do ingress 2 and 3 send theirs, so that at the peak every atom has
had a partial and none its last. Every atom must leave as one completed flit with the model's sums,
and the bench prints ``FIGURE capacity_unmerged N``, the partials forwarded unmerged over this phase
alone. The goal is 0. The same stimulus on release 1.1, where IDs i and i + 1,024 share a slot,
forwards about 4,096 of the 8,192 partials unmerged.

============================== ================================================================
Bench case                      Checks
============================== ================================================================
Capacity phase                  2,048 atoms in flight, every partial merged, 0 unmerged
Index bit 10                    Atoms that differ only in ``atom[10]``, under both hash selects:
                                their banks, slots and egress ports as in the table above
Reset                           A reset of the block alone in mid-traffic with atoms in both
                                macros of a bank, and an access in the first cycle after it
                                ends: both macros cleared
============================== ================================================================

The twelve runs of release 1.1's bench are kept with the window at 2,048 slots.

Wide-window floorplan
~~~~~~~~~~~~~~~~~~~~~

The site is 321.408 x 112.32 um (36,101 um2). The core is 317.088 x 108.0 um at (2.16, 2.16), 2.94:1,
on the block's 0.432 x 2.16 um grid. The synthesized netlist (6,706 um2 of cells by the floor
plan check) and the twelve macros (12,360 um2) fill 55.7% of it. The 2.2:1 and 52% of requirement 7 belong to the 1.0 outline,
so the floor plan check takes the derivative's own bounds from ``fru_2k/config.mk``: aspect 2.90 to
3.00, 52 to 60% at the start and at most 72% placed, each with a fault case
(``tests/cases/floorplan/aspect_bounds.sh`` and ``derivative_util.sh``).

The eight window SRAMs stand flush with the north edge, W<b>A with its pins east and W<b>B with
its pins west, so each bank's two macros face each other across the bank's zone. Banks 0 and 1
are laid out from the core's west edge and banks 2 and 3 from its east edge, and the backs of W0B
and W1A, and of W2B and W3A, keep a gap of 0.864 um, which the moves onto the M4 and M5 tracks
cannot close. ``fru_2k/macros.tcl`` finds the macros by name and places them from the settings.

The plan's zones of about 26.6 um (layout K1) did not route: about 2,700 nets had to cross each
edge of its 75 um centre column on about 2,400 tracks, because the bank pipelines, the file's tags
and 2,288 cells that synthesis leaves at the top without a unit's name spread over the zones. The
column must hold all of them, about 6,100 um2 of cells, and only a column of 138.3 um does, with
bank zones of 10.8 um that carry wires only. Layout K12 is that floorplan, and it routes (run
record *Wide-window layouts K1 to K12*).

======================= ================ ===============================================
Item                    x (um)           Note
======================= ================ ===============================================
W0A, zone 0, W0B        2.19 to 46.41    zone 10.78 um, no rows
W1A, zone 1, W1B        47.26 to 91.48   zone 10.78 um, no rows
Centre column           91.48 to 229.76  138.28 um
W2A, zone 2, W2B        229.76 to 274.02 zone 10.82 um, no rows
W3A, zone 3, W3B        274.93 to 319.19 zone 10.82 um, no rows
Queue macros            124.65 to 196.74 at y 12.96 to 46.56
File region             93.48 to 227.76  at y 48.56 to 110.16, 24.2% of the core
Column under it         93.48 to 227.76  at y 18.4 to 48.56, around the queue macros
======================= ================ ===============================================

Placement regions hold the units where their nets are shortest:

* the file region, the whole window (file, tags, lane adders, the four bank pipelines and result
  FIFOs) but each bank's SRAM select and macro clock gates;
* the column under it, the crossbar with its bank queues, both egress units, the counters and the
  configuration;
* each bank's SRAM select and macro clock gates, in the south band under its zone;
* each ingress port's box over its pins, with its unit and the gates outside any unit that compute
  from its state alone, such as the FIFO's head select, which synthesis moves into the crossbar;
* cells left at the top without a unit's name, with the group of most of their neighbours.

Each edge of the column then carries two banks' SRAM address, write data and enables, their
selected read words and the heads of the two outer ingress ports: about 1,070 signals at placement.

The queue column is F4's four macros and 18.9 um channel width, arranged differently. Facing
outward, as on the block, the outer macros' pins would face the backs of W1B and W2A, where rows
under 14 um get no taps and are dropped. Each egress queue's two macros therefore face each other
across a channel of their own above the port's pins (egress 0 west), and the pairs stand back to
back in the middle with the same 0.864 um gap.

The width budget against the plan:

======================= ============ ============ ============
Item                    Plan (um)    K1 (um)      K12 (um)
======================= ============ ============ ============
Window SRAMs            8 x 16.72    8 x 16.72    8 x 16.72
Back-to-back gaps       small        2 x 0.864    2 x 0.864
Bank zones              about 26.6   26.57, 26.62 10.78, 10.82
Centre column           at least 75  75.15        138.28
Queue column            61           73.83        73.83
======================= ============ ============ ============

Two rules of the block do not hold in this floorplan, and the floor plan check says so:

* The zones have no rows, so no window SRAM has room for five hold buffers a pin beside its pin
  edge. The check prints the miss as WAIVED, with the reason given in the settings, and never as a
  pass. The macro inputs' hold buffers stand in the south band and the column; sign-off judges
  hold.
* Spare groups stand in the file region and the column under it, the only places beside their
  units. The check names those two regions and still fails a spare in any other.

The south edge is release 1.0's, moved east by 39.936 um (208 x 0.192 um, on the tracks of both
pin layers). ``scripts/south_edge_shift.py`` writes the table ``fru_2k/south_edge.txt`` from release
1.1's LEF, whose pins are 1.0's, and the pin order, and ``make south_edge_2k`` checks that the
committed table is what it gives. The flow places the pins from the table (``fru_compact/pins.tcl``).

============================== ========================
Pins                           x of pin centre (um)
============================== ========================
in0 and in1 (260)              48.492 to 123.088
out0 and out1 (260)            123.372 to 197.968
in2 and in3 (260)              198.252 to 272.848
============================== ========================

The egress pins lie under the centre column and its queue column. The north pins stay about the
core's centre and over each chain's eighth of the core.

The grid keeps the M5 strap pairs of K1 at 8.928 um from 2.16 um. In K1 they put two pairs into
each zone and each queue channel, one 2.6 to 5.2 um from every window pin edge and none in a macro
halo. In K12's zones, which hold no rows, zones 0 and 1 have a pair in each macro halo and zones 2
and 3 one pair in the middle: the rule is not kept, no cell needs those straps, and detailed
routing reaches every window pin. M6 and M7 are the block's; M8 at 10.8 um as the compact; M9 at
the block's 21.6 um, fifteen pairs a rail centred over the core. The placed drop estimate adds the
macros' own Liberty power to their estimates (``ESTIMATE_MACRO_LIBERTY``), because sign-off adds
both. On K12's placement it reads 46.0 mV on VDD and 51.3 mV on VSS (K1: 51.9 and 51.0), below
F4's 54.1 and 52.5 mV by the same estimate.

Spare cells
-----------

The block carries spare gates so that a functional fix after tape-out can be made in the metal
layers alone. They are placed in groups, and each group holds the cells below, all LVT.

=============== ======================================= ========
Cell            Use in a fix                            In group
=============== ======================================= ========
INVx2           Inversion, and the select of a mux      2
BUFx2           Buffering, delay                        1
NAND2x1         Gating, decode                          2
NOR2x1          Gating, decode                          2
AOI21x1         Complex gate                            1
OAI21x1         Complex gate                            1
XOR2x1          Parity, compare                         1
AO22x1          Two-input mux with one of the inverters 1
SDFHx1          Scan flop, in every other group         0 or 1
TIELOx1         Holds the group's inputs low            2
=============== ======================================= ========

The kit has no two-input mux, so the AO22 with an inverter stands in for one. The scan flop is the
cell that carries nearly every register of the design.

* Groups are created after global placement (``flow/spare_cells.tcl``) and legalized by the
  detailed placer with the rest of the logic. Most groups go where a fix is most likely, spread
  along the placed cells of each unit: four for each bank pipeline with its control, five for the
  file tags and lookup, eight for the crossbar and its arbitration, three for each egress unit with
  its arbitration and credits, and one each for the configuration decoder, the counters and the
  four ingress units. The rest go to a grid of 12 x 5 points over the core, where no group is
  nearer than half the grid spacing.
* No group lies under a macro or its halo, or in a placement region. The file region has no room
  for them, so the B2 logic and lane adders are served by the groups at its edge. In the
  wide-window derivative the file region and the column under it hold nearly every unit, so its
  groups stand in those two regions (``SPARE_REGIONS``), and in no other.
* Every input is tied low by one of the group's two tie cells, and every output is left open. The
  gates and tie cells are kept from removal and sizing. The flops are left free, so that the tree
  builder gives them a clock leaf like every other register, with D, SI and SE tied low. They are
  on no scan chain.
* The final layout (run F4) holds 46 groups, 40 at units and 6 on the grid, with 621 cells and 23
  flops, which is 1.25% of the 49,727 placed cells. They count in the Vt mix.
* The flow lists each spare by name, cell, position and orientation in ``spare_cells.txt`` beside
  the final database, and the hand-off carries that list. The floorplan check holds them to 1 to
  2% of the cells, tied inputs, open outputs and no region.
* A fix marks each spare that it puts to use with a sixth field, ``used``, in that list, and writes
  the new chain order if it uses a flop. The floorplan, spare-cell and scan checks and the scan
  shift simulation read both, so a used spare must be marked and in use, and a used flop must be on
  a chain. ECO 1 used 28 spares of seven groups, two of them flops (layout F4-E1, *FRU releases*,
  section "Release 1.1").

RTL freeze
----------

The RTL is frozen with the layout F1, which passed a whole sign-off run (SO2). From then on the
outline and the sizing parameter below stay fixed, and an RTL change needs a reason from a report, a
review or a failing test. The later layouts F2 (whole sign-off run SO4), F3 (SO5) and F4 (SO7)
changed only the floor plan inside this outline, the power grid and the flow's settings, and F3 added
the spare cells. The die area is a goal of the sign-off configuration, so a layout that grows the
outline fails sign-off.

=================== ==============================================================
Item                Frozen value
=================== ==============================================================
Die                 (0, 0) to (241.488, 112.32) um, 27,124 um2
Core                (2.16, 2.16) to (239.328, 110.16) um, 237.168 x 108.0 um
``ACC_ENTRIES``     16
``SKID_DEPTH``      4
=================== ==============================================================

Verification
------------

The reference model is the arbiter of every flit that leaves. The testbench is self-checking and
compares, for each atom and step, the sum of the forces that leave against the sum of the partials
that entered, in any arrival order. A matching sum alone would pass a slot that completes early or a
tag compare that never matches, so the testbench also does the following:

* Each contributor of an atom carries its own force bit, so every output flit shows exactly which
  partials it holds.
* The type, step and count of each output are checked against its contributors. A completed sum
  must hold all of them, and a FLUSHED flit's count must equal the contributors it lacks.
* Where no collision was possible (no other atom in flight for the slot, and no flush or setting
  change in between), the partials must leave as one completed sum.

The slot ownership rules are model-checked before the bank pipeline and file RTL are written, as
*Window ownership models* records, and each counterexample becomes a bench case. The sign-off bench
has ten runs.

=============== ===========================================================================
Run             Content
=============== ===========================================================================
workload        Sustained uniform atom IDs, four contributors per atom, full ingress rate.
                Prints ``FIGURE partials_per_kcycle`` and gives the activity for power.
latency         A lone partial, then four partials of one atom on four ports in one cycle.
                Prints ``FIGURE latency_max_cycles``.
random          Random traffic, types, counts, credits and configuration, with seeds 1 and 2
collide         Atoms that share slots, back-to-back hits and misses on one bank, a reused slot
egress          Both banks of one egress finishing together, credits withheld and released
flush           Flushes with entries waiting for write-back, FLUSHED flits fed back in
reset           Reset alone in mid-traffic, and an access in the first cycle after it ends
config          Window enable and hash select changed under traffic
counts          Both counter pages against the model
=============== ===========================================================================

The two figures are held to the throughput target under Window banks and SRAM port budget and to the
latency bound of *FRU interface*, section "Latency". The sign-off bench cannot override parameters,
so throughput at 8 and 24 entries is measured by the same workload from a make target outside it.
A scan shift simulation through every chain and a four-state simulation, in which no control output
is unknown after reset, run as the project's own checks.
