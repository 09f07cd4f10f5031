Speed grade power recovery (release 1.4)
========================================

Release 1.2's layout G2 closed 833 ps with synthesis at 833 ps and a recovery step after the last
hold repair. Its cells leaked 121.8 uW at TT, hold at FF read +6.7 ps and the clock slew at TT
55.7 ps. Release 1.4 lays the same sources out again with the levers in the planned order, from
its own settings (``fru_1200/power/``) and synthesis script (``tools/synth_1200_power.tcl``).
Release 1.2's settings are kept and build with ``SPEED_GRADE_RELEASE=1.2`` into
``build/fru_1200_r12``.

P1: power budget
----------------

P1 is sign-off's power check alone on G2's routed database and on F4's, each with its own
``--out``, and ``scripts/power_classes.py`` on the per-instance file. The workload runs at TT.
G2's standard cells draw 20.56 mW of its 66.72 mW, and F4's 17.58 mW of 58.17 mW at 943 ps, which
is 19.90 mW scaled to 833 ps. In mW:

===================== ======== ============ ======== =============================================
Cell class            F4       F4 at 833 ps G2       Lever and its budget
===================== ======== ============ ======== =============================================
Flops                 7.004    7.929        7.963    none, the clock gating stays
Clock tree and gates  2.926    3.313        3.221    spends up to 0.45 on the 50 ps slew target
Hold buffers          0.939    1.063        0.969    delay cells and fewer buffers, up to 0.5
SLVT logic            1.042    1.180        3.220    Vt by need, sizing and the routed swap,
Other logic           5.665    6.413        5.190    together up to the 0.82 over F4's logic
Standard cells        17.576   19.897       20.562
===================== ======== ============ ======== =============================================

Cell leakage is 0.15 mW of G2's cells in this run, so the leakage target moves the workload figure
by well under 0.1 mW. G2's logic (SLVT and other) draws 0.82 mW more than F4's scaled, which is what
synthesis with free SLVT, repair on pessimistic estimates and the recovery after hold cost. The
slew target is charged to the hold and logic levers. The target for the standard cells, stated
before G3, is F4's cells scaled to 833 ps, 19.9 mW; the budget does not support a lower one once
the tree's 0.45 mW is paid.

G2's 3,284 hold buffers by the endpoints that their chain feeds:

============================== =========
Endpoint class                 Buffers
============================== =========
Scan inputs                    782
Macro inputs                   13
Port registers, in and out     1,576
Rest                           913
============================== =========

The port registers need about 150 ps of delay at FF behind every router input, because the inputs
arrive at the mean clock arrival with a minimum delay of 0 while their registers sit in the tree.
No chain order or macro lead changes that, so the lever for them is a delay cell. The block's list
of cells not to use bars the ``HB`` delay cells with every ``*xp*`` cell, and the speed grade's own
list frees them alone.

Correlation of the estimates
----------------------------

``scripts/endpoint_slacks.tcl`` timed every endpoint of G2 with up to 300 ps of setup slack at SS on
its global-route database (the flow's estimate) and on its routed database with the extraction. Of
the 498 endpoints under 50 ps at global route, the routed slack was higher for every one, by 3 to
43 ps (24 ps on the mean). Sign-off then read 8 to 10 ps more than the flow's routed figure on G1
and G2. The recovery at global route therefore keeps a margin of 5 ps there, which leaves at least
15 ps for sign-off on the worst case of that spread.

Layouts
-------

G3 to G9 are ``make final_1200`` (G5 and G6 ran the same flow in a folder of their own), on 6
threads. Figures are the flow's final report after the swap of Vt, and sign-off's slack, power and
electrical checks (``signoff run signoff/fru_1200.toml --only power,slack,electrical`` with its own
``--out``). Cell power is the workload's power less the macros'. Arrival is the router port
registers' mean clock arrival (``scripts/port_arrival.tcl``) against G2's 200.5 ps at SS and
127.0 ps at FF.

=== ============================== ======= ====== ====== ======= ======= ======= ===== ====== ============
Run Change                         Cells   Hold   SLVT   Setup   Hold    Cell    Leak  Slew   Arrival
                                           cells         SS      FF      power   TT    TT     SS / FF
=== ============================== ======= ====== ====== ======= ======= ======= ===== ====== ============
G2  release 1.2                    51,558  3,284  14.4%  +53.0   +6.7    20.56   121.8 55.7   0 / 0
G3  all levers, hold 7.5, swap 10  49,191  3,097  4.9%   +8.3    +4.7    19.18   72.3  28.4   +5.4 / +0.3
G4  hold 12, swap 20               49,297  3,069  5.6%   +17.9   +10.2   19.22   -     28.0   -
G5  G4 with 20 sinks a leaf        50,268  4,160  5.2%   +19.4   +8.0    19.37   74.5  27.4   +1.0 / +0.2
G6  G5 with hold 16                54,227  8,250  5.0%   -       -       -       -     -      -
G7  G5 keeping port buffers, 13    50,206  4,131  5.4%   +13.3   +7.1    19.27   74.7  28.5   +1.6 / +0.8
G8  G7, hold on routes, swap 25    50,229  4,154  5.8%   +20.8   +9.4    19.29   76.9  28.5   +1.6 / +0.8
G9  G8, port buffers restored      49,625  3,630  5.3%   +26.3   +12.4   19.10   74.0  27.4   +0.9 / -0.8
=== ============================== ======= ====== ====== ======= ======= ======= ===== ====== ============

G3 took every lever at once: synthesis with SLVT priced up (438 SLVT cells from synthesis against
3,658), delay cells free for hold repair, a tree of leaves at 30 ps slew and at most 24 sinks, the
recovery at global route before the hold repair, and the swap of Vt on the routed database with a
10 ps margin. It met the power and leakage targets at once, with 0.69 mW less in the hold cells
than G2 (delay cells) and 1.07 mW less in the logic, against 0.44 mW more in the tree. Its setup
and hold missed: the swap leaves thousands of paths near its margin, and sign-off read the worst
of them 1.7 ps under the flow. Hold at FF read 4.7 ps on ``scan_in[0]`` into the first flop of a
chain, 4.0 ps under the flow's figure on the same path. Our extraction gives 8.6% more capacitance
than sign-off's, so a long wire from a port to its delay cell looks slower in the flow.

G4 repaired hold to 12 ps and swapped to a 20 ps margin: setup and hold met their targets. Its
tree is G3's, whose router port registers came 5.4 ps later than G2's at SS. G4's own leakage and
arrival were not measured: a ``make leakage_1200`` started on it rebuilt the folder with G5's
settings first. Two trials of the tree alone on G3's
placement (CT1, slew aim 27 ps: +4.8 ps; CT2, 20 sinks a leaf: -2.3 ps at SS and -2.9 ps at FF)
chose 20 sinks a leaf for G5. G5 met every target, with hold at FF at +8.0 ps. But the hold repair
had resized 738 of the 782 port buffers to delay cells, whose outputs drove 23 fF with edges of
over 200 ps at FF (``make arcs_1200``). G6 showed that a margin of 16 ps doubles the hold cells; it
was not signed off (the flow read +20.0 ps of setup and +13.7 ps of hold).

G7 keeps the port buffers (``fru_1200/power/port_buffers.tcl`` sets them dont_touch after placement)
and repairs hold to 13 ps. Sign-off read setup at +13.3 ps (the flow +20.0) and hold at +7.1 ps
(the flow +11.2): global route had left hold at 13.0 ps and routing took it to 8.4 ps. G8 repairs
hold once more on the routed, extracted wires (``tools/route_hold_1200.tcl``, ends that miss
13 ps only) and swaps to a 25 ps margin, the widest gap seen between flow and sign-off after a swap
being 6.7 ps.

G8 met every target, but ``make arcs_1200`` still showed output transitions of 50 ps at 1.7 fF on
the router outputs at FF, against 8.5 ps in 1.2. The port buffers had been resized to delay cells
by the electrical repair at placement, before the hook marked them. G9 puts every port buffer back
to the ``BUFx2`` cell that port buffering chose, before detailed placement, and then keeps it; the
hold repair then put its delay cells behind the input buffers. G9 is release 1.4's layout.

Before G9, ``make check_r12`` rebuilt G2 from release 1.2's kept settings
(``SPEED_GRADE_RELEASE=1.2``) into ``build/fru_1200_r12`` in 5 minutes 34 seconds, and its DEF
equalled SO18's (SHA-256 1d2067f7...).

G9 met every target of the job in its record run SO23 (``make signoff_1200
SIGNOFF_1200_ARGS=--record``, 48 minutes, ``SIGNOFF PASS`` with 29 checks passed): setup at SS
+26.3 ps (bank 2's result counter into crossbar 2's head gate), +206.1 at TT and +270.6 at FF; hold
+12.4 ps at FF, +20.5 at TT and +32.0 at SS in both modes; clock slew 27.4 ps at TT on a file
entry's clock pin; port-register skew 21.9 ps at SS; 65.2 mW in the workload run, 19.10 mW of it
in the standard cells; IR drop 2.15% on VDD and 2.13% on VSS; 49,625 placed cells, 8,407 um2 of
cell area and 605,516 um of wire. Its cells by class against G2's, in mW (power check of SO23):

===================== ======== ======== ========
Cell class            G2       G9       Change
===================== ======== ======== ========
Flops                 7.963    7.893    -0.070
Clock tree and gates  3.221    3.494    +0.273
Hold cells            0.969    0.334    -0.635
SLVT logic            3.220    1.155    -2.065
Other logic           5.190    6.222    +1.032
Standard cells        20.562   19.099   -1.463
===================== ======== ======== ========

Sign-off's power check by part, in mW (P1 for F4 and G2, SO23 for G9; leakage includes the
macros' Liberty leakage of 1.03 mW):

=========== ======= ======= =======
Part        F4      G2      G9
=========== ======= ======= =======
Total       58.17   66.72   65.24
Internal    21.28   24.28   23.56
Switching   7.78    9.26    8.56
Leakage     1.11    1.18    1.12
Clock       2.93    3.22    3.49
Sequential  7.00    7.96    7.89
Logic       7.65    9.38    7.71
Macros      40.59   46.15   46.14
=========== ======= ======= =======

Its 3,630 hold cells feed scan inputs (1,494), macro inputs (96), port registers (1,053) and the
rest (987). The port registers took 523 fewer cells than in G2, since one delay cell replaces
several buffers; the scan inputs took 712 more, where the margin of 13 ps at FF reaches the chains'
short hops. The clock tree's 1,074 buffers (767 in G2) cost 0.27 mW net, after the sharper edges
saved power in the flops. The slew figure in the table is sign-off's, over the 12,141 register clock
pins; the queue macros' clock pins reach 46.7 ps at TT, as in G3 to G8.

Release runs
------------

SO24 is ``signoff run signoff/fru_1200.toml --release`` on the working tree of the release commit
455ce41, with its own ``--out``, in 52 minutes beside the clean-clone run below::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fru_1200: 30 passed; not applicable: frozen, antenna, levels, faults

SO25 is ``make signoff ECO_SIGNOFF_ARGS=--release SIGNOFF_1200_ARGS=--release
SIGNOFF_COMPACT_ARGS=--release`` from a clean clone of 455ce41 with an empty HOME, started beside
SO24. It rebuilt F4, F4-E1 and G9 with the same DEFs as the working tree (SHA-256 900ba8b4...,
79e414cf... and 90dd5641...). F4 ended in ``SIGNOFF PASS`` with 28 checks passed and F4-E1 as a
release with 30. The clone stood with no locked limits beside it, so their lock checks had nothing
to compare (N/A). A link to the locked files was then put beside the clone, and ``signoff run
--only lock`` of both configurations there passed 3 of 3; the speed grade's and the compact's
release runs in the clone compared the lock themselves.
The speed grade's release run in the clone ended in ``SIGNOFF PASS`` with 30 checks passed, lock 3
of 3, rebuilt 9 of 9 and record 17 of 17, 2 hours 50 minutes after the clone started. The
compact was rebuilt with C2's DEF (bf756fb5...) and its release run ended in ``SIGNOFF PASS`` with
30 checks passed, lock 3 of 3, rebuilt 9 of 9 and record 17 of 17. The whole run took 3 hours
22 minutes beside SO24, CI and R2, and ended with exit code 0.

Rebuilds
--------

The release commit 455ce41 held the routed hold repair in ``fru_1200/power/route_hold.tcl``. Since
it calls the router's own ``repair_routed_timing``, commits 675a900 and b9519f9 moved it unchanged
to ``tools/route_hold_1200.tcl``. R2 cloned b9519f9 into an empty folder and ran ``make
final_1200`` and ``make check_r12`` with an empty HOME, in 17 minutes beside two sign-off runs: G9
came out with the release's DEF (SHA-256 90dd5641...) and G2 with SO18's (1d2067f7...).

Swap of Vt on the routed layout
-------------------------------

``fru_1200/power/vt_swap.tcl`` runs in the flow's final report, before the final database, DEF and
GDS are written. It extracts the routed wires, reads them for both corners and swaps every logic
cell (no flop, clock gate or cell that drives a clock net, no dont_touch cell) to the next slower
flavor of the same size, SLVT to LVT and LVT to RVT, in two passes, cells with the most slack
first. Each swap is timed and taken back if the worst path through the cell falls under the
margin. Swaps beside a path that then misses the margin, a new slew or load violation, or a hold
path below its value before the swap are taken back too, and the step stops with an error if setup
at SS is under the margin or hold at either corner fell.

On G9 the swap took setup at SS from +25.46 ps to +25.00 ps (the margin) by the flow's routed
figure, and left hold at +30.88 ps (slow) and +13.01 ps (fast) as before. It changed 7,466 masters
(5,643 LVT to RVT, 1,490 SLVT to LVT, 333 SLVT to RVT), and ``make swap_check_1200`` found the
placement, pins and wiring of the two DEFs equal. ``make leakage_1200`` read 92.0 uW before the swap
and 74.0 uW after it (F4 69.6 uW). SLVT cells fell from 8.9% at global route to 5.3%.

Views and the boundary
----------------------

``make handoff_1200`` wrote G9's views and their checks passed. The LEF and the pin order are
release 1.2's byte for byte. The consumer test at 833 ps passed in its three cases and failed, as
it must, on a LEF with ``in0_valid`` moved; with the router registers at 1.2's port-register
arrival (200.5 ps at SS, 127.0 ps at FF) ``in0_valid`` keeps 201.1 and 89.7 ps of hold and
``out0_valid`` 77.3 and 38.7 ps. ``tests/cases/handoff/fixed_arrival.sh`` showed that fixed case
failing on each check that an arrival 5 ps past its slack breaks. Run by hand with the router
registers at 1.2's ``max_clock_tree_path`` instead (281.87 and 180.68 ps), ``out0_valid`` misses hold
by 4.1 ps at SS and 15.0 ps at FF, where 1.2's views kept 1.6 ps at FF: the chip must re-time that
port if its tree was balanced to 1.2's clock tree path arcs. ``make arcs_1200`` compared every arc
with 1.2's views at 539cf1f; the largest changes are in *FRU integration notes*, section "Speed grade
at 1.2 GHz". The index points of every table differ between the releases, so that comparison fails
on each table by design and is read, not passed.
