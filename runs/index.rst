Runs
====

One row a run that decided something. Setup is the worst setup slack at SS, TNS the total negative
slack at SS and hold the worst hold slack at FF, all in ps. Overflow counts gcell edges over
capacity after the first global route. Area is the standard-cell area without macros (for P7 and P7b the
flow's design area less the 6,741.5 um2 of macros).

====== =============================== ========= ======== ======= ============ ====== ============ ==========================
Run    Stage reached                   Setup     TNS      Hold    Overflow     DRC    Area (um2)   Record
====== =============================== ========= ======== ======= ============ ====== ============ ==========================
P7     Detailed placement              -22.7     -649     -       -            -      7,935        place-region-fill.rst
P7b    Detailed placement              +9.6      0        -       -            -      7,935        place-region-fill.rst
R8     Routed, GDS                     +29.5     0        +5.1    6 edges      0      8,446        route-first.rst
SO1    Whole sign-off of R8            +29.5     0        +5.1    -            0      8,446        signoff-so1.rst
F1     Routed, GDS (``make final``)    +53.0     0        +7.5    3 edges      0      8,363        signoff-so2.rst
SO2    Whole sign-off of F1            +53.0     0        +7.5    -            0      8,363        signoff-so2.rst
T1     Workload at 8, 16, 24 entries   -         -        -       -            -      -            below
SO3    ``make signoff``, clean clone   +53.0     0        +7.5    3 edges      0      8,363        signoff-so4.rst
E1     Routed, port registers boxed    +62.2     0        +8.7    46 edges     0      -            port-regions.rst
E2     Routed, ingress units boxed     +41.3     0        +5.9    11 edges     0      -            port-regions.rst
F2     Routed, GDS (``make final``)    +52.9     0        +11.8   0 edges      0      8,609        port-regions.rst
H1     F2 with HB delay cells          +40.7     0        +11.3   0 edges      0      -            port-regions.rst
SO4    ``make signoff`` of F2, clean   +52.9     0        +11.8   0 edges      0      8,609        signoff-so4.rst
T2     Workload at 8 and 24 entries    -         -        -       -            -      -            below
HM1    F2 with hold repaired to 7 ps   +62.5     0        +9.0    3 edges      0      8,357        hold-margin-spares.rst
F3     HM1 with spare cells            +61.5     0        +8.7    1 edge       0      8,477        hold-margin-spares.rst
SO5    Whole sign-off of F3, locked    +61.5     0        +8.7    -            0      8,477        signoff-so5.rst
X3     F3 with M5 straps moved 2.7 um  +35.9     0        +9.3    2 edges      0      8,436        grid-channel.rst
F4     X3 from ``make final``          +35.9     0        +9.3    2 edges      0      8,436        signoff-so7.rst
SO6    Record of F4 (8 checks)         +35.9     0        +9.3    -            0      8,436        signoff-so7.rst
SO7    Release run of F4, locked       +35.9     0        +9.3    -            0      8,436        signoff-so7.rst
SO8    ``make signoff`` of 1.0, clean  +35.9     0        +9.3    2 edges      0      8,436        signoff-so7.rst
EC1    ECO 1 stage on F4, first        -58.3     -58      +7.7    -            0      8,436        eco1.rst
EC2    EC1 with the counter's terms    +25.7     0        +7.7    -            0      8,436        eco1.rst
SO9    Sign-off of EC2 (7 checks)      +33.5     0        +9.2    -            0      8,436        eco1.rst
SO10   Whole sign-off of EC2, stopped  +33.5     0        +9.2    -            0      8,436        eco1.rst
EC3    EC2 with bit 7 set at 256       +15.2     0        +7.8    -            0      8,436        eco1.rst
EC4    EC3, gates by their loads       +29.4     0        +7.7    -            0      8,436        eco1.rst
SO11   Sign-off of EC4 (6 checks)      +35.7     0        +9.2    -            0      8,436        eco1.rst
SO12   Record of F4-E1 (whole run)     +35.7     0        +9.2    -            0      8,436        eco1.rst
SO13   Release run of F4-E1, locked    +35.7     0        +9.2    -            0      8,436        eco1.rst
SO14   ``make signoff`` of 1.1, clean  +35.7     0        +9.2    2 edges      0      8,436        eco1.rst
B1     F4 timed at 833 ps              -80.4     -88,460  -       -            -      8,436        fru1200-budget.rst
G1     Routed, GDS, at 833 ps          +40.6     0        +9.7    3 edges      0      -            fru1200-layout.rst
SO15   Timing group of G1, stopped     +48.2     0        +9.0    -            -      -            fru1200-layout.rst
G2     G1 with leakage recovery        +43.2     0        +8.9    3 edges      0      8,565        fru1200-layout.rst
G2H    Views of G2, consumer at 833    -         -        -       -            -      -            fru1200-layout.rst
SO16   Record of G2 (whole run)        +53.0     0        +6.7    -            0      8,565        fru1200-layout.rst
SO17   Release run of G2, locked       +53.0     0        +6.7    -            0      8,565        fru1200-layout.rst
SO18   ``make signoff`` of 1.2, clean  +53.0     0        +6.7    3 edges      0      8,565        fru1200-layout.rst
C1     Routed, GDS, compact site       +52.6     0        +9.0    2 edges      0      8,416        compact-layout.rst
SO19   Record of C1 (whole run)        +62.1     0        +8.6    -            0      8,416        compact-layout.rst
C2     C1 with the grid derived again  +35.6     0        +9.7    3 edges      0      8,412        compact-layout.rst
SO20   Slack, ir, electrical of C2     +41.3     0        +9.3    -            -      -            compact-layout.rst
C2H    Views of C2, consumer at 943    -         -        -       -            -      -            compact-layout.rst
SO21   Record of C2 (whole run)        +41.3     0        +9.3    -            0      8,412        compact-layout.rst
SO22   ``make signoff`` of 1.3, clean  +41.3     0        +9.3    3 edges      0      8,412        compact-layout.rst
P1     Power check of G2 and F4        -         -        -       -            -      -            fru1200-power.rst
G3     All levers, hold 7.5, swap 10   +8.3      0        +4.7    -            0      -            fru1200-power.rst
G4     Hold 12, swap 20                +17.9     0        +10.2   -            0      -            fru1200-power.rst
CT1    Tree of G3, slew aim 27 ps      -         -        -       -            -      -            fru1200-power.rst
CT2    Tree of G3, 20 sinks a leaf     -         -        -       -            -      -            fru1200-power.rst
G5     G4 with 20 sinks a leaf         +19.4     0        +8.0    -            0      -            fru1200-power.rst
G6     G5 with hold 16                 -         -        -       -            0      -            fru1200-power.rst
G7     G5, port buffers kept, hold 13  +13.3     0        +7.1    -            0      -            fru1200-power.rst
G8     G7, hold on routes, swap 25     +20.8     0        +9.4    -            0      -            fru1200-power.rst
R1     G2 rebuilt from 1.2's settings  -         -        -       3 edges      0      8,565        fru1200-power.rst
G9     G8, port buffers restored       +25.0     0        +13.0   4 edges      0      -            fru1200-power.rst
SO23   Record of G9 (whole run)        +26.3     0        +12.4   -            0      8,407        fru1200-power.rst
R2     G9 and G2 rebuilt, clean clone  +25.0     0        +13.0   4 edges      0      -            fru1200-power.rst
SO24   Release run of G9, locked       +26.3     0        +12.4   -            0      8,407        fru1200-power.rst
SO25   ``make signoff`` of 1.4, clean  +26.3     0        +12.4   4 edges      0      8,407        fru1200-power.rst
K1     Global route, stopped           -104      -        -       126,652 trk  -      -            fru2k-layout.rst
K2     Global route, stopped           -602      -        -       319,497 trk  -      -            fru2k-layout.rst
K3     Global route, stopped           -877      -        -       221,152 trk  -      -            fru2k-layout.rst
K4     Global route, stopped           -1,062    -        -       239,555 trk  -      -            fru2k-layout.rst
K5     Global route, stopped           -581      -        -       384,552 trk  -      -            fru2k-layout.rst
K6     Global route, stopped           -113      -        -       128,514 trk  -      -            fru2k-layout.rst
K7     Global route, stopped           -515      -        -       201,673 trk  -      -            fru2k-layout.rst
K8     Global route, stopped           -373      -        -       131,630 trk  -      -            fru2k-layout.rst
K9     Global route, stopped           -744      -        -       192,148 trk  -      -            fru2k-layout.rst
K10    Global placement, stopped       -         -        -       -            -      -            fru2k-layout.rst
K11    Placement, stopped              -         -        -       -            -      -            fru2k-layout.rst
K12    Routed, GDS                     +61.8     0        +8.7    21,680 trk   0      8,615        fru2k-layout.rst
SO26   Slack, electrical of K12        +70.7     0        +8.8    -            -      -            fru2k-layout.rst
SO27   Record of K12 (whole run)       +70.7     0        +8.8    -            0      8,615        fru2k-layout.rst
SO28   Release run of K12, locked      +70.7     0        +8.8    -            0      8,615        fru2k-layout.rst
K12H   Views of K12, consumer at 943   -         -        -       -            -      -            fru2k-layout.rst
SO29   ``make signoff`` of 1.5, clean  +70.7     0        +8.8    21,680 trk   0      8,615        fru2k-layout.rst
SO30   Release run, views compared     +70.7     0        +8.8    -            0      8,615        fru2k-layout.rst
====== =============================== ========= ======== ======= ============ ====== ============ ==========================

R8, SO1, F1, SO2, SO3, F2, SO4, HM1, F3, SO5, X3, F4, SO6, SO7 and SO8 give sign-off's slack on the
extracted layout (HM1 and X3 from the slack check alone). F4 is the layout of release 1.0, SO7 its
release run, and SO8 the rebuild of the release commit 54253f3 from a clean clone, which gave the
same DEF as F4. P7 and P7b give
the flow's slack after detailed placement with ideal clocks, and E1, E2 and H1 the flow's final
report on the extracted layout (sign-off was not run on them). In F2, 3 edges by one track are over
capacity after the repair that follows global routing, and detailed routing clears them. SO1 failed
the rtl check (its layout was older than the RTL) and had no recorded figures; SO2 passed every
check. SO3 rebuilt F1's commit from a
clean clone with ``make signoff`` and gave the same layout and figures as SO2. SO4 did the same for
F2, the current layout, with ``--record``, which wrote ``runs/signoff.csv``.

EC1 to EC4 are runs of ECO 1's stage on F4's routed database (``make eco_layout``), with the flow's
final report on the extracted layout. EC4 is layout F4-E1 of release 1.1. SO9 to SO12 are sign-off
runs of ``signoff/fru_eco1.toml``: SO9 and SO11 partial, SO10 a whole run that was stopped after its
equiv check failed on bit 7 of both credit counters, and SO12 the whole run of F4-E1 that wrote its
rows into ``runs/signoff.csv`` (``SIGNOFF PASS``, 30 checks passed). SO13 is the release run of
F4-E1 in the working tree, with the locked limits compared (``SIGNOFF PASS``, 31 checks passed,
record 17 of 17). SO14 is ``make signoff ECO_SIGNOFF_ARGS=--release`` from a clean clone of the
release commit b76afe1 with an empty HOME: the same DEFs of F4 and F4-E1 as the working tree, F4
signed off with 29 checks passed and F4-E1 as a release with 31.

B1 to SO18 belong to the speed grade at 833 ps (``signoff/fru_1200.toml``). B1 is F4's routed
database timed at 833 ps by endpoint class with the flow's extraction (``make budget_1200``), the
budget that the speed grade was laid out against. G1 and G2 give the flow's final report on the
extracted layout; G1 was rebuilt as G2 and its area was not kept. In both, 3 gcell edges are over
by one track after the repair that follows global routing, as in F4, and detailed routing clears
them. SO15 is sign-off's timing group on G1, stopped after its slack, electrical, parasitics and
corners checks had passed. G2 is the speed grade's layout of release 1.2, G2H its hand-off views
with their checks and the consumer test at 833 ps, and SO16 the whole run of G2 that wrote its rows
into ``runs/signoff.csv`` (``SIGNOFF PASS``, 29 checks passed). SO17 is the release run of G2 on
the working tree of the release commit 539cf1f, with the locked limits compared (``SIGNOFF PASS``,
30 checks passed, record 17 of 17). SO18 is ``make signoff ECO_SIGNOFF_ARGS=--release
SIGNOFF_1200_ARGS=--release`` from a clean clone of 539cf1f with an empty HOME: the same DEFs of F4,
F4-E1 and G2 as the working tree, F4 signed off with 29 checks passed, F4-E1 as a release with 31
and G2 as a release with 30.

C1 to SO22 belong to the compact derivative (``signoff/fru_compact.toml``). C1 and C2 give the
flow's final report on the extracted layout. C1 was judged at global route before it was routed,
and its whole run SO19 passed with the drop on VSS at 2.94%. C2 is C1 with the M5 and M8 straps
derived again, the layout of release 1.3, SO20 sign-off's slack, ir and electrical checks on it,
C2H its hand-off views with their checks and the consumer test at 943 ps, and SO21 its whole run,
which wrote its rows into ``runs/signoff.csv`` (``SIGNOFF PASS``, 29 checks passed). In C2, 3 gcell
edges are over by one track after the repair that follows global routing, and detailed routing
clears them. SO22 is ``make signoff ECO_SIGNOFF_ARGS=--release SIGNOFF_1200_ARGS=--release
SIGNOFF_COMPACT_ARGS=--release`` from a clean clone of the release commit b6bb16b with an empty
HOME: the same DEFs of F4, F4-E1, G2 and C2 as the working tree, F4 signed off with 29 checks
passed, and F4-E1, G2 and C2 as releases with 31, 30 and 30.

P1 to SO23 belong to release 1.4 of the speed grade. P1 is sign-off's power check alone on G2 and
F4, the budget that G3 to G9 were laid out against. G3, G4, G5, G7 and G8 give sign-off's slack,
power and electrical checks on each routed layout, each with its own ``--out``; G6 was not signed
off, and G9 gives the flow's final report, with SO23 its whole record run (``SIGNOFF PASS``, 29
checks passed). CT1 and CT2 are clock trees built again on G3's placement, judged by the router
port registers' arrival at the tree stage. R1 is ``make check_r12``: release 1.2's layout rebuilt
from its kept settings, with the DEF of SO18. R2 is ``make final_1200`` and ``make check_r12`` in a
clean clone of b9519f9 with an empty HOME: G9's DEF as at the release commit and G2's as SO18's.

T1 is ``make throughput`` with the workload run of the bench: 1,314 partials per 1,000 cycles at 8
file entries, 1,346 at 16 (the sign-off bench) and 1,373 at 24, against at least 1,200. T1 ran in
Verilator. T2 is the same target run in the project's simulator through ``tools.mk``: 1,313 at 8 and
1,327 at 24. The two simulators draw different random sequences from the same seed, so the figures
differ by up to 3%.

K1 to K12 are the wide-window derivative's layouts. K1 to K9 were each stopped by the global router at its end
(``GRT-0116``), so none has a detailed route, extraction or sign-off run. Their setup figure is the
flow's own after the clock tree and its repair, with estimated wires, and their overflow is in
tracks over capacity after the first global route, not in edges: the router of these runs reports
tracks (K1: 126,652 tracks on 48,343 edges). The record gives each layout's overflow at the router's
end as well (K1: 19,098). K10 stopped in global placement (the region under the file region 120%
full) and K11 was stopped after placement, to look at the nets crossing the column's edges. K12 is
the routed layout of release 1.5: its setup and hold are the flow's final report on the extracted
layout, its overflow the first global route's (3 tracks at the router's end), and its area
sign-off's. SO26 is sign-off's slack and electrical checks alone on K12, SO27 its whole record run
(``SIGNOFF PASS``, 28 checks), SO28 its release run at b6bc58b with the lock compared
(``SIGNOFF PASS``, 29 checks, record 18 of 18), K12H its views with their checks and the consumer test at 943
ps. SO29 is ``make signoff ECO_SIGNOFF_ARGS=--release
SIGNOFF_1200_ARGS=--release SIGNOFF_COMPACT_ARGS=--release SIGNOFF_2K_ARGS=--release`` from a clean
clone of b6bc58b with an empty HOME and the locked limits beside it: F4 (900ba8b4...), F4-E1
(79e414cf...), G9 (90dd5641...) and C2 (bf756fb5...) came out with SO25's DEFs and K12 with its
own (d3cfa0ac...), and all five ended ``SIGNOFF PASS`` with the lock compared. SO30 is the
derivative's release run again on 78edb83, whose configuration adds the comparison of the committed
views with those just built (rebuilt 10 of 10, ``SIGNOFF PASS``, 30 checks).
