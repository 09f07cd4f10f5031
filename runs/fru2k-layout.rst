Wide-window layouts K1 to K9
============================

K1 is the first layout of the wide-window derivative (``fru_2k``), its own netlist of 40,024
synthesized cells with eight window SRAMs, in the 321.408 x 112.32 um site at 943 ps. It was judged
at placement and global route, as the plan asks, and did not route: global routing ended with
19,098 tracks of overflow. Eight more layouts (K2 to K9) moved units between the bank zones and the
centre column and changed the zone width, to take nets off the two edges of the centre column. None
routed, and the best of them is K1 itself, which the committed settings build again. Nothing was
detailed-routed, so the derivative has no routed layout, no sign-off run and no release.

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
K2     24.0  85.52   + tags, result FIFOs, B2 in the file region;  319,497   99,631   -602
                     all other bank logic and bank queue in zone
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

Conclusion
----------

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
