Wide-window layouts K1 to K12
=============================

K1 is the first layout of the wide-window derivative (``fru_2k``), its own netlist of 40,024
synthesized cells with eight window SRAMs, in the 321.408 x 112.32 um site at 943 ps. It was judged
at placement and global route, as the plan asks, and did not route: global routing ended with
19,098 tracks of overflow. Eight more layouts (K2 to K9) moved units between the bank zones and the
centre column and changed the zone width, to take nets off the two edges of the centre column, and
none routed. K10 to K12 followed the nets that cross those edges to their units and found two
causes that no region had touched: cells that synthesis leaves at the top without a unit's name,
and an ingress FIFO's head select that synthesis moves into the crossbar. K12 holds every unit but
the SRAM selects in a 138.3 um centre column, puts those cells with their neighbours, and routes:
3 tracks of overflow at the end of global routing and no violation after detailed routing. The
committed settings build K12 (section "K12, the routed layout").

All figures below come from the flow's own logs and reports of each layout, at SS, with the flow's
estimates (``make grt_2k``). Overflow is the global router's count of tracks over capacity, after
its first routes and at its end (F4 at the same stage: 28,112 and 2).

Floorplan of K1
---------------

The site and macro places are those of *FRU block specification*, section "Wide-window floorplan":
bank zones of 26.6 um, a centre column of 75.15 um between W1B and W2A, each egress queue's two
macros facing their own 18.9 um channel, the file region over the whole column above the queue
macros (71.1 x 61.6 um, 12.8% of the core), port boxes over the pins, and no other region. The
flow checks, the floor plan check and the aspect and utilization fault cases pass on its placement.
The placed drop estimate, with the macros' own Liberty power added to their estimates
(``scripts/ir_estimate.tcl``), reads 51.9 mV on VDD and 51.0 mV on VSS against F4's 54.1 and 52.5
mV by the same estimate.

Fill by zone at placement (``scripts/zone_fill.py``):

========================= ========= ========
Zone                      Width um  K1
========================= ========= ========
Bank zone 0               26.57     28.2%
Bank zone 1               26.57     54.4%
File region               75.11     49.7%
Queue column              75.11     33.2%
Bank zone 2               26.62     52.8%
Bank zone 3               26.62     28.8%
South band                317.09    45.1%
All rows                            44.1%
========================= ========= ========

Global route of K1
------------------

The overflow lies over W1B and W2A, the macros at the edges of the centre column, and in the south
band under the back-to-back pairs W0B and W1A and W2B and W3A. The router's own report of the cut
through W2A::

    [WARNING GRT-1285] 2660 nets must cross the edge of the area from (0.0, 0.0) to (201.8, 112.3) um,
      but at these settings the router counts 2394 tracks across it, so the route can't finish.
    [INFO GRT-9011] Tightest area (198.4, 46.7) (200.6, 49.0) um: 228% of what detailed routing can
      fill; 25.7% of the die is above 100%.

Over a window macro M1 to M4 are blocked, so a cut through one has M6 over its 84 um and M2, M4
and M6 in the 24 um south band, about 2,400 tracks. The nets crossing each macro, counted on the
placed DEF (``scripts/crossing_nets.py``, over the macro / in the band):

====== ======== ======== ======== ======== ======== ========
Macro  Bank 0   Bank 1   Bank 2   Bank 3   Other    All
====== ======== ======== ======== ======== ======== ========
W0B    270/182  91/93    0/9      0/19     153/161  514/464
W1A    270/211  91/102   0/43     0/45     153/258  514/659
W1B    314/110  365/66   1/82     0/99     554/435  1234/792
W2A    24/33    20/26    181/182  308/107  657/424  1190/772
W2B    0/28     3/27     31/162   226/179  74/286   334/682
W3A    0/24     3/17     31/132   226/162  74/204   334/539
====== ======== ======== ======== ======== ======== ========

WW-5 of the review expected two banks' nets to the file, about 1,000, over W1B and W2A. K1 carries
about 2,000 at each, and the placement explains part of it: the placer left bank 0's SRAM select in
bank 1's zone, the result FIFOs of banks 0 and 1 in zone 0 and of banks 2 and 3 in zone 3, the
file's tags in zone 2 and egress 0's logic in zone 1, so their nets cross the column's edge
twice. The rest is the design's own traffic: each bank's word, partial flit and write-back data
(about 400 nets a bank) and the crossbar, whose four ingress heads reach all four bank queues.

Layouts K2 to K9
----------------

Each later layout changed where units may be placed (INCLUSIVE regions in ``fru_2k/region.tcl``,
selected by ``BANK_ZONE_UNITS``, ``FILE_REGION_UNITS`` and ``FILE_REGION_BOTTOM``) and, from K2,
the zone width, with the M5 strap pitch derived again for each geometry. WNS is the flow's after
the tree and its repair. K1's WNS comes from its rebuild (below), since the first run's log was
overwritten by K2.

====== ===== ======= ============================================= ========= ======== ========
Layout Zone  Centre  Units held                                    First     Final    WNS ps
====== ===== ======= ============================================= ========= ======== ========
K1     26.6  75.15   file and lane adders above the queues         126,652   19,098   -104
K2     24.0  85.52   adds tags, result FIFOs, B2 to the file       319,497   99,631   -602
                     region; other bank logic and queue in zone
K3     18.3  108.37  as K2, zones hold SRAM select, B0 registers,  221,152   28,445   -877
                     B1 word and bank queue; B2 registers central
K4     18.3  108.37  zones hold all bank logic but B2, above the   239,555   62,194   -1,062
                     band
K5     18.3  108.37  bank queues and flit registers central from   384,552   206,453  -581
                     the band top; zones hold the SRAM select only
K6     10.8  138.32  zones without rows; all bank logic and the    128,514   36,264   -113
                     crossbar central from the band top
K7     10.8  138.32  K6, egress central, SRAM select and B1 word   201,673   54,505   -515
                     in the band under each zone
K8     10.8  138.32  K6 with egress central                        131,630   35,585   -373
K9     18.3  108.37  K8, SRAM select and B1 word in the zones      192,148   75,201   -744
====== ===== ======= ============================================= ========= ======== ========

* K2 put every bank's logic in its zone and packed the column (63% of the file region's box). The
  file's read selects, which are part of the accumulate loop, went to the zones with the rest
  (slack -935.6 ps from ``read_select`` of bank 3 to a file entry), and the column overflowed.
* K3 kept the B2 registers with the file and narrowed the zones to the 18.3 um that still keeps
  rows with taps. The free B0 and B1 logic then sat in the south band under the zones, and the
  band overflowed under the back-to-back pairs.
* K4 held the bank logic in the zones above the band: the nets to the file crossed W1B and W2A on
  M6 and overflowed there, and the ingress heads ran through the band to all four zones.
* K5 brought the flit path (bank queue, B0 and B1 flit registers) to the centre so that only the
  SRAM's address, data and read word would leave it. The crossbar's own logic stayed free and
  spread over the band from x 45 to 283 um, and 12,976 nets had to leave the band against 10,005
  tracks.
* K6 dropped the zones' rows (10.8 um zones hold only wires) and took all bank logic and the
  crossbar into a 138 um column. The outer thirds of the die came clear and the worst slack
  improved to -113 ps, but 5,920 nets had to cross the column's two edges against 4,643 tracks.
  Egress logic, left free, spread west and east out of the full column.
* K7 to K9 placed egress centrally and moved the SRAM select beside the macros (in the band, or in
  18.3 um zones), which takes one read word instead of two across the edge. Each placed the
  select's output and the B1 register farther from the file and overflowed more.

Conclusion after K9
-------------------

Every layout needs about 2,600 to 3,500 nets across each edge of the centre column, against about
2,300 tracks, whether the bank logic sits in the zones, under them or in the column. The cut is set
by the site: eight macros 84 um tall leave a 24 um band and M6 for every east-west net, and the
four banks' traffic to the file and the crossbar's four heads all cross W1B or W2A. The plan's
budget (WW-5) counted the banks' file nets alone. No placement change tried here closes it, so the
next step is not another region but a change that lowers the traffic at the cut or raises the
tracks there, for example the SRAM select and B1 register kept at the macros with the partial's
payload sent to B2 without passing the zone, or another place for the file and the queue column.
These change the plan's floorplan or its RTL and need the review that the plan had.

Not run: no detailed route, no extraction and no sign-off run of any layout, since the flow stops
at global route with ``GRT-0116`` on every one. K1 was rebuilt from the committed settings at 12
threads (the first run had 8) with the same first-route overflow (126,652 tracks on 48,343 edges)
and 19,213 at the end.

Layouts K10 to K12
------------------

K10 to K12 began from the nets themselves. ``scripts/crossing_nets.py`` counts nets by bank; for
K10 onward each net crossing a cut was also traced through the repair buffers to the units at its
two ends (a scratch count, not committed; the figures below are its output). On K1's placement
2,064 such signals cross x = 206 um, inside W2A, and they fall into three groups:

* the file's read words and write-back data of banks 2 and 3, about 500, which the plan counted;
* bank pipelines split across the edge: bank 3's B2 merge beside the file and its result register
  and result FIFO in zone 3, so that each result crossed twice, and the file's tags (1,409 cells)
  placed in zone 2, so that the other three banks' lookups crossed to them;
* 2,288 cells named by number only, which synthesis leaves at the top when it optimises across
  the units' borders. 1,274 of them stood in zone 2 beside the tags, and no region pattern could
  take them, since they carry no unit's name.

K10 gave every unit a place by name, and the cells without a name the group of most of their
neighbours (``UNNAMED_BY_NEIGHBOURS``): the file region took the whole window but each bank's SRAM
select and macro clock gates, which stand in its zone, and a second region under it, around the
queue macros (``CENTRE_LOW_UNITS``), took the crossbar with its bank queues, egress, the counters
and the configuration. With the zones at 18.3 um, the narrowest that keeps rows with taps, the
column is 108.4 um, and the placer stopped before it began: the cells of the region under the file
region, with their padding, needed 1,827 um2 where its rows have 1,522 (``GPL-0301``, 120%). The
file region would have been 70% full. The column needs about 6,100 um2 of cells, which only the
138.3 um column of 10.8 um zones, without rows, holds at about 55 to 63%.

K11 took that column (the geometry of K6 to K8) with K10's regions. At placement 1,530 signals
crossed W1B and 1,560 W2A, and the largest group was new: each ingress port's four FIFO entries and
its port register crossed to the crossbar, about 385 nets for ingress 0 where its head is 129.
Synthesis had moved the FIFO's head select (head = port register or entry[read pointer]) out of
the ingress unit into the top and the crossbar, and K11's regions then drew it to the crossbar.
K11 was stopped at placement.

K12 gives each ingress port's box, before any other region, the gates outside every group whose
inputs all come from the port's unit or from such gates, so that they compute from its state alone
(``with_own_cone`` in ``fru_2k/region.tcl``); about 310 such gates join each port. The port boxes
grow from 13.5 to 13.8 um to 15.9 to 16.2 um deep, and the column region under the file region
starts above them.

========================================= ============ ============ ============
At placement                              K1           K11          K12
========================================= ============ ============ ============
Zones, centre column (um)                 26.6, 75.15  10.8, 138.3  10.8, 138.3
Signals across W1B (traced, x = 85)       --           1,530        1,067
Signals across W2A (traced)               2,064 (206)  1,560 (232)  1,085 (232)
Nets over / beside W1B (crossing_nets)    1,234 / 792  390 / 913    390 / 595
Nets over / beside W2A (crossing_nets)    1,190 / 772  390 / 795    390 / 525
Cells at the top without a group          2,288        279          275
========================================= ============ ============ ============

Each edge of K12's column now carries what the floorplan must: two banks' SRAM address, write data
and enables, their selected read words, and the heads of the two outer ingress ports.

K12, the routed layout
----------------------

The committed settings (``fru_2k/config.mk``) build K12: bank zones of 10.8 um, the centre column
138.3 um, the file region over the column above the queue macros (134.3 x 61.6 um, 24.2% of the
core, 54% filled at the start), the region under it around the queue macros, each bank's SRAM
select and macro clock gates in the south band under its zone, the cells without a unit with their
neighbours, and each ingress box with its own cone. ``make final_2k`` at the default six threads
built it from synthesis to GDS in 172 s of flow time.

Two settings of the block's rules change for this floorplan, each written in the settings with its
reason and each seen to fail without its setting (``tests/cases/floorplan/waivers.sh``, 4 of 4):

* The zones hold no rows, so no window SRAM has the block's room for five hold buffers a pin beside
  its pin edge. The floor plan check measures it as before and prints the miss as WAIVED
  (``FLOORPLAN_SRAM_PIN_ROOM_WAIVER``), never as a pass. The macro inputs' hold buffers stand in the
  south band and the column, and hold is judged by sign-off.
* Spare groups may stand in the file region and the region under it (``SPARE_REGIONS``), since
  nearly every unit stands there; with no region open the flow placed 95 spare cells (0.20%), and
  the check holds 1 to 2%. K12 has 50 groups, 675 cells with 25 flops, 1.30% of 51,742 cells.

============================================ ============== ==============
Global route and after                       K1             K12
============================================ ============== ==============
Overflow of the first routes (tracks)        126,652        21,680
Overflow at the router's end (tracks)        19,098         3
Tightest area                                228%, W2A      121%, W2A pins
Die above 100% of what routing can fill      25.7%          5.3%
Hold buffers (after the tree, at global      --             2,362 + 1,235
route)
Detailed-route violations (first call,       not run        37, 0
second call)
Setup and hold, flow's final report (ps)     not run        +61.8, +8.7
============================================ ============== ==============

The flow's detailed route stops after five rounds with violations left where the egress queue
macros' pins meet the column's east-west wires on M6 (37 in the committed build, 21 in K12's first
build at eight threads); a second call from the routed wires closes them, so
``fru_2k/route_again.tcl`` calls it again while violations remain, at most three times more.

Worst paths by endpoint class at global route, propagated clock, SS (``make grt_2k``; F4 from
``make build/fru_compact/judge/f4_classes.txt``, whose rebuild gave F4's release DEF 900ba8b4...).
K12 meets in every class; F4 misses by 0.4 ps at this stage in the crossbar and meets it once
routed:

==================== ========= ========= ========= ======================================================
Class                Endpoints F4 ps     K12 ps    K12's worst path
==================== ========= ========= ========= ======================================================
accumulate_loop      2,007     17.8      33.3      bank 2 read select to a file entry
crossbar             2,193     -0.4      40.6      ingress 2 read pointer to a bank queue entry's gate
window_macro_inputs  765       36.9      73.8      tags slot to W2B's enable
queue_macro_inputs   151       19.9      49.8      ingress 0 count to egress 0's low queue macro
bank_pipeline        564       42.7      49.5      bank queue 1 head to W1B's clock gate enable
egress               189       22.1      69.3      ingress 0 count to egress 0's output register
counter_readout      25        14.8      68.2      counter event to egress 0's output register
ports                1         178.8     175.1     egress 1 output register to scan_out[5]
rest                 77        38.1      27.1      ingress 3 read pointer to the configuration decoder
==================== ========= ========= ========= ======================================================

The classes count endpoints within 200 ps of failing, so their counts differ between the two
layouts (K12's are given). K12's window macro inputs have 765 such endpoints against F4's 6: the
macros stand 50 to 130 um from the logic that drives them, and still keep 73.8 ps.

Zone fill at placement (``scripts/zone_fill.py``): the zones have no rows; the centre column is
60.6% filled (6,194 of 10,229 um2 of rows), the south band 31.5% and all rows 49.2% (K1: 44.1%).
The placed drop estimate, macros' Liberty power included, reads 46.0 mV on VDD and 51.3 mV on VSS
(F4 by the same estimate: 54.1 and 52.5 mV).

The M5 straps keep K1's pitch of 8.928 um from 2.16 um. In 10.8 um zones without rows they no
longer keep the floorplan's rule: zones 0 and 1 have a strap pair in each macro halo, and zones 2
and 3 one pair in the middle and the other over the neighbouring macro. No cell needs them there,
and detailed routing reaches every window pin.

Sign-off of K12
---------------

Run SO27, ``make signoff_2k SIGNOFF_2K_ARGS=--record`` on the committed settings, after the scan
shift simulation through all eight chains of the routed netlist (``SCAN PASS``), the bench's
four-state runs and the hand-off checks. The sign-off command's summary lines, in the order it
printed them:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 23 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    6 of 6 items passed, 33 s
    PASS  grid         7 of 7 items passed, 33 s
    PASS  crossings    4 of 4 items passed, 72 s
    PASS  design       14 of 14 items passed, 72 s
    PASS  lvs          7 of 7 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 225 s
    PASS  rtl          6 of 6 items passed, 250 s
    PASS  macros       11 of 11 items passed, 461 s
    PASS  parasitics   3 of 3 items passed, 494 s
    PASS  electrical   13 of 13 items passed, 495 s
    PASS  slack        36 of 36 items passed, 496 s
    PASS  corners      11 of 11 items passed, 496 s
    PASS  routing      6 of 6 items passed, 567 s
    PASS  bench        15 of 15 items passed, 567 s
    PASS  coverage     3 of 3 items passed, 572 s
    PASS  power        3 of 3 items passed, 727 s
    PASS  ir           2 of 2 items passed, 998 s
    PASS  gatesim      24 of 24 items passed, 1142 s
    PASS  exceptions   3 of 3 items passed, 1174 s
    PASS  constrained  19 of 19 items passed, 1174 s
    PASS  clocks       10 of 10 items passed, 1174 s
    PASS  sdc          20 of 20 items passed, 1175 s
    PASS  drc          3 of 3 items passed, 1465 s
    PASS  mutants      2 of 2 items passed, 1504 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: bench_partials_per_kcycle=1392 bench_latency_max_cycles=10 bench_capacity_unmerged=0
       bench_egress_flits_per_kcycle=1000 synth_cells=40012 die_area_um2=36101 core_area_um2=34246
       cell_area_um2=8614.6 wire_length_um=7.3718e+05 power_mw=77.166 period_ns=0.943
       setup_slack_ns=0.070739 hold_slack_ns=0.008801 timed_endpoints=64405 exceptions=1
       excepted_endpoints=0
    SIGNOFF PASS fru_2k: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run SO28, ``signoff run signoff/fru_2k.toml --release`` on the working tree of the release commit
b6bc58b, ended ``SIGNOFF PASS fru_2k: 29 passed`` with ``lock 3 of 3`` and ``record 18 of 18``, the
same figures as SO27.
