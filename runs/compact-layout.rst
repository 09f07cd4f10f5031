Compact layouts C1 and C2
=========================

C1 is the first layout of the compact derivative (``fru_compact``), release 1.1's netlist at 943 ps
in the 205.2 x 112.32 um site, from the floorplan in *FRU block specification*, section "Compact
floorplan (release 1.3)". It met the site and the clock at the first attempt and passed its whole
sign-off run SO19, but with the static drop on VSS at 2.94% against the limit of 3%. C2 is C1 with
the power grid derived again, and is the layout of release 1.3.

The edge table was committed before the first layout. The floorplan section of the specification
was written with C1's first placement in hand, which changed the outer zones from 18.0 to 18.3 um
(below), and the placed drop estimate of C1 ran while C1 was being routed, so it did not gate that
routing.

Floorplan and placement
-----------------------

The first floorplan set the outer bank zones to 18.0 um. W1 snapped 0.02 um west to its M5 track,
which left 13.98 um of rows between the halos, under the tap rule's 14 um, so the outer zones got no
rows at all. At placement their bank logic went into the inner zones, which filled to 89% of their
rows, and the queue channel to 87%. The outer zones were widened to 18.3 um, taken from the file
region (49.4 um), and C1 was placed again. The fill by zone (``make grt_compact``,
``scripts/zone_fill.py``, cells by their centre over each zone's rows, fillers and decaps left out):

========================= ============ ============ ============ ============
Zone                      18.0 placed  C1 placed    C1 routed    F4 routed
========================= ============ ============ ============ ============
Outer bank zone, W0       no rows      63.8%        66.6%        29.2%
Inner bank zone, W1       88.5%        60.2%        62.6%        58.2%
File region               68.8%        69.6%        73.0%        64.0%
Inner bank zone, W2       89.1%        60.8%        62.4%        57.4%
Outer bank zone, W3       no rows      64.1%        68.3%        29.1%
Queue channel             86.9%        56.7%        55.6%        32.9%
South band                66.8%        55.6%        61.9%        53.5%
All rows                  75.0%        61.7%        65.5%        50.5%
========================= ============ ============ ============ ============

The placer spread the bank pipelines and the crossbar outward into the outer zones, so no zone is
above 70% but the file region, whose members are held in its box. The ingress boxes came out at
32.2 to 32.3 x 15.7 um with 830 to 845 cells each, and the egress strips at 32.3 x 3.0 um.

Global route
------------

The first global route left 2 gcell edges over their adjusted capacity (one on M2, one on M6), as
in F4, and the repair that follows it left 1, by one track, at the north edge beside W1's west halo,
with free tracks (F4: 2). Usage was 26% on M2, 41% on M3, 39% on M4, 27% on M5, 44% on M6 and 25%
on M7, 33.9% in all, and the wire length 741,511 um. The worst paths by endpoint class at global route, beside F4's at the same
stage (``scripts/timing_classes.tcl``, slack in ps at SS, flow's estimate, propagated clocks):

===================== ============ ============ ============
Class                 Endpoints    F4           C1
===================== ============ ============ ============
accumulate loop       2,004        +17.8        +24.2
crossbar              2,179        -0.4         +1.0
window macro inputs   61           +36.9        +53.0
queue macro inputs    237          +19.9        +26.7
counter readout       52           +14.8        +22.2
bank pipeline         619          +42.7        +47.2
egress                271          +22.1        +43.7
ports                 1            +178.8       +183.2
rest                  71           +38.1        +28.3
===================== ============ ============ ============

Endpoints are C1's with up to 200 ps of slack. No class is worse than F4's but the rest (counters
and ingress pointers), and the crossbar, the tightest in both, gained 1.4 ps from the shorter south
band. Hold was +9.8 ps at FF. The flow's clock report gave the port registers within 12.9 ps of the
mean arrival at SS (bar 47.2) and the macros 34 to 65 ps ahead of the registers' mean. SLVT was
7.2% of 49,766 cells. With no overflow to clear and setup met, C1 went on to detailed routing.

Static IR drop before routing
-----------------------------

``make grt_compact`` also estimates the static drop on the placed database, with every net at an
activity of 0.1 and the macros at the sign-off estimates, for C1 and for F4 by the same script. The
estimate is far above sign-off's figure, because it takes no workload activity and ideal clocks,
and serves only as a ratio.

=========== ============ ============ ============
Rail        F4 placed    C1 placed    Ratio
=========== ============ ============ ============
VDD         44.3 mV      49.3 mV      1.11
VSS         44.2 mV      51.6 mV      1.17
=========== ============ ============ ============

Scaled from F4's sign-off figures (1.85% and 1.97%, run SO7), C1 would drop about 2.1% on VDD and
2.3% on VSS. The worst point is a clock gate at the east side of the west outer zone, 7.6 um from
the zone's only strap pair.

Routed layout
-------------

Detailed routing took two minutes on 8 threads and ended with 0 violations. The flow's final report
gave +52.6 ps of setup at SS and +9.0 ps of hold at FF. Sign-off's slack check on C1 (``signoff run
signoff/fru_compact.toml --only slack,electrical,clocks,goals,placement,macros``) read the
following slack in ps:

===== ============= ============= ============= ============= ============= =============
Mode  Setup SS      Setup TT      Setup FF      Hold SS       Hold TT       Hold FF
===== ============= ============= ============= ============= ============= =============
func  +62.1         +294.1        +363.8        +21.5         +12.4         +8.6
shift +4,679.1      +5,200.9      +5,485.5      +21.5         +12.4         +8.6
===== ============= ============= ============= ============= ============= =============

The hold repair is the flow's last step, as in F4, and its 7 ps target left 8.6 ps at FF.

Sign-off of C1
--------------

The whole run SO19 (``signoff run signoff/fru_compact.toml --record``, 39 minutes) ended in
``SIGNOFF PASS`` with 29 checks passed, setup +62.1 ps at SS, hold +8.6 ps at FF, 58.3 mW in the
workload run, 621,840 um of wire, clock slew 36.6 ps at TT and port-register skew 23.3 ps (bar
47.2). The static drop was 2.65% on VDD and 2.94% on VSS, with the worst point at a macro clock
buffer at (183.9, 109.6) um, at the north edge of the east outer zone beside W3's halo. Of the 205
VSS nodes above 17 mV, 191 lie in that corner and 14 in the west outer zone's.

Two causes showed in the drop map. The outer zones had one M5 strap pair each (27.0 and 178.2 um),
so the rows at the halos' edges drew their current along 6 to 8 um of M1 and M2 rails. Widening
the outer zones to 18.3 um had also moved W1 and W2 by 0.3 um, so the pairs at 37.08 and 168.12 um
now lay in their halos and were cut. And the top rows lay 16 um above the last M8 strap (93.96 um),
so their current came down M7 from there, as at F4's worst point. The placed estimate had taken
neither into account well enough: it scaled to 2.3% on VSS.

C2: the power grid derived again
--------------------------------

The M5 straps were searched again over pitch and offset, with the actual macro positions, for two
pairs in the channel's clear width, none overlapping a halo, and one within 8 um of every window
pin edge. A pitch of 9.552 um from 0.144 um gives two pairs in each outer zone (21.41 and 30.96 um,
174.24 and 183.79 um), two in each inner zone, two in the channel (97.82 and 107.38 um), 2.5 um to
the outer pin edges and 5.7 um to the inner ones, at 5% more of M5's tracks. M8 carries power only,
so its pitch was halved to 10.8 um, which costs no signal track. Nothing else changed. The placed
estimate, beside F4's and C1's:

=========== ============ ============ ============
Rail        F4 placed    C1 placed    C2 placed
=========== ============ ============ ============
VDD         44.3 mV      49.3 mV      32.5 mV
VSS         44.2 mV      51.6 mV      27.9 mV
=========== ============ ============ ============

C2 was built with 8 threads in a scratch folder, then again with the Makefile's 6 threads into
``build/fru_compact/``, with the same DEF. Its worst paths by class at global route (slack in ps at
SS, flow's estimate) moved within the classes but stayed positive: accumulate loop +19.4, crossbar
+28.4, window macro inputs +30.3, queue macro inputs +28.3, counter readout +15.8, bank pipeline
+21.2, egress +21.2 and the rest +40.1. The repair after global routing left 3 gcell edges over by
one track, with free tracks, and detailed routing ended with 0 violations. The fill by zone after
routing was within 0.7 points of C1's (outer zones 66.9% and 67.5%, inner 63.0% and 62.1%, file
region 73.6%, south band 61.5%, 65.5% over all rows).

Sign-off's slack, ir and electrical checks on C2 (run SO20) read:

=================== ============ ============
Figure              C1 (SO19)    C2 (SO20)
=================== ============ ============
Drop, VDD           2.65%        1.40%
Drop, VSS           2.94%        1.35%
Setup, SS           +62.1 ps     +41.3 ps
Setup, TT           +294.1 ps    +288.2 ps
Hold, SS            +21.5 ps     +26.1 ps
Hold, FF            +8.6 ps      +9.3 ps
=================== ============ ============

The drop halved on both rails, and setup lost 21 ps of its margin to the changed routes, with the
flow's final report at +35.6 ps. C2 went on to its whole run.

Sign-off and views of C2
------------------------

C2 was rebuilt into ``build/fru_compact/`` and the project's own checks ran on its routed database:
the floorplan check with the compact's bounds (every line passed, 70.3% of the core placed), its
fault cases (8 of 8 for the aspect bounds, 7 of 7 for the utilization bounds), the scan shift
simulation through all eight chains, and the hand-off checks (run C2H): 798 ports with arcs at
each corner, the LEF's 780 south pins at the table's positions with 5 fault cases failing as they
should, and the consumer test at 943 ps passing with a moved pin failing it.

The whole run SO21 (``signoff run signoff/fru_compact.toml --record``, 38 minutes) ended in
``SIGNOFF PASS`` with 29 checks passed, and wrote 15 rows into ``runs/signoff.csv``. From its
report:

=============================== ==================== ====================
Figure                          C1 (SO19)            C2 (SO21)
=============================== ==================== ====================
Setup SS, TT, FF                +62.1, +294.1,       +41.3, +288.2,
                                +363.8 ps            +403.4 ps
Hold SS, TT, FF                 +21.5, +12.4, +8.6   +26.1, +15.7, +9.3
Drop VDD, VSS                   2.65%, 2.94%         1.40%, 1.35%
Power, workload run             58.3 mW              58.3 mW
Wire length                     621,840 um           634,354 um
Placed cells                    49,766               49,015
Cell area                       8,415.5 um2          8,412.2 um2
Port-register skew at SS        23.3 ps              20.5 ps
Clock slew at TT                36.6 ps              38.0 ps
DRC violations                  0                    0
=============================== ==================== ====================

Nothing went unchecked in SO21 but what the command marks not applicable (frozen, antenna, levels,
faults and record, the last because the run wrote the record). Its mutant check keeps release
1.1's one survivor in control logic, bit 27 of the configuration packet counter.

Release run and clean rebuild (SO22)
------------------------------------

SO22 is ``make signoff ECO_SIGNOFF_ARGS=--release SIGNOFF_1200_ARGS=--release
SIGNOFF_COMPACT_ARGS=--release`` from a clean clone of the release commit b6bb16b with an empty
HOME, 2 hours 55 minutes from 18:21 to 21:17. To save time, the same clone first synthesized and
then built F4, G2 and C2 side by side with ``make -j3 final final_1200 final_compact`` (5 minutes),
each flow at the Makefile's 6 threads, before ``make signoff`` took them as built.

* The DEFs came out as the working tree's: F4 900ba8b4..., F4-E1 79e414cf... and G2 1d2067f7..., as
  in SO18, and C2 bf756fb5.... The rebuilt netlists, SPEF and GDS of releases 1.1, 1.2 and 1.3 match
  their ``SHA256SUMS``.
* ``signoff/fru.toml``: ``SIGNOFF PASS``, 29 checks passed.
* ``signoff/fru_eco1.toml --release``: ``SIGNOFF PASS``, 31 passed, lock 3 of 3, rebuilt 9 of 9,
  goals 7 of 7, record 17 of 17.
* ``signoff/fru_1200.toml --release``: ``SIGNOFF PASS``, 30 passed, lock 3 of 3, rebuilt 9 of 9,
  record 17 of 17.
* ``signoff/fru_compact.toml --release``: ``SIGNOFF PASS``, 30 passed, lock 3 of 3, rebuilt 9 of 9,
  goals 5 of 5, record 17 of 17.
* The project's own checks on the way passed: the scan shift simulation of all four routed
  netlists, the four-state simulation of the bench, the floorplan checks and their fault cases,
  the hand-off checks and the consumer tests of releases 1.1, 1.2 and 1.3.

The compact's release run is this one. No separate release run of ``signoff/fru_compact.toml`` was
made in the working tree between SO21 and SO22.
