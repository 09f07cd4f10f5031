FRU releases
============

A release of the ``fru`` block is one routed layout with its hand-off views, signed off by a record
run and a release run at its release commit. Every release keeps release 1.0's pin order, layers
and the cell name ``fru``. The speed grade and the compact derivative take
release 1.1's function from the same patched sources. Run names refer to the run table in
``runs/index.rst``, and the README gives the current products, the open items and the known
weaknesses.

Release 1.5
-----------

Release 1.5 is the wide-window derivative ``fru_2k``: release 1.1's function, ports and clock with a
2,048-slot window in eight window SRAMs, at 943 ps, in a 321.408 x 112.32 um site (*FRU block
specification*, sections "Wide-window derivative (release 1.5)" and "Wide-window floorplan"). Its
views are in ``handoff/fru_2k/``, the cell is still named ``fru``, and the pin order is 1.0's byte for
byte, with the pins at the edge table's positions, 1.0's moved east by 39.936 um. The layout is K12,
built from ``fru_2k/`` on release 1.1's patched sources with the patches in ``fru_2k/`` on top. The
run record *Wide-window layouts K1 to K12* (``runs/fru2k-layout.rst``) gives the twelve layouts: K1
to K9 did not route, and K12 routes once every unit but the SRAM selects stands in a 138.3 um centre
column and the cells that synthesis leaves without a unit's name stand with their neighbours. The
release commit is b6bc58b.

==== ============================================================== ==============================================
Run  What was run                                                   Result
==== ============================================================== ==============================================
SO26 ``signoff run signoff/fru_2k.toml --only                       slack 36 of 36, electrical 13 of 13
     slack,electrical`` on K12, 5 minutes
SO27 Record run of K12, ``make signoff_2k                           ``SIGNOFF PASS``, 28 checks passed, the
     SIGNOFF_2K_ARGS=--record``, 25 minutes of sign-off             configuration's rows in the record
SO28 Release run, ``signoff run signoff/fru_2k.toml --release``     ``SIGNOFF PASS``, 29 checks passed, lock 3 of
     on the working tree of b6bc58b, 26 minutes                     3, record 18 of 18
SO29 ``make signoff ECO_SIGNOFF_ARGS=--release                      F4, F4-E1, G9 and C2 rebuilt with SO25's DEFs,
     SIGNOFF_1200_ARGS=--release SIGNOFF_COMPACT_ARGS=--release     K12 with the release's DEF; all five
     SIGNOFF_2K_ARGS=--release`` from a clean clone of b6bc58b with ``SIGNOFF PASS``, lock compared in each
     an empty HOME, 2 hours 23 minutes
SO30 Release run of 78edb83, whose configuration compares the       ``SIGNOFF PASS``, 30 checks passed, lock 3 of
     committed views with those just built, ``signoff run           3, rebuilt 10 of 10, record 18 of 18
     signoff/fru_2k.toml --release``, 26 minutes
K12H ``make update_handoff_2k handoff_2k``                          views checked at SS, TT and FF; pin check
                                                                    against the edge table 6 of 6; consumer test
                                                                    at 943 ps 2 of 2
==== ============================================================== ==============================================

Targets and results of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure below comes from layout K12 and its record run SO27 unless the row names another run.
The release run SO28 repeated every recorded figure (record 18 of 18). The configuration of the
release commit did not yet compare the committed views with the built ones, so SO28 and SO29 did
not; SO30, on 78edb83, which adds that comparison and changes nothing else, passed it for all ten
files, and the views that SO29 built in the clean clone equal the committed ones byte for byte.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Clock, setup at SS 0.63 V 100 C
     - 943 ps with 5% OCV, 30 ps uncertainty
     - +70.7 ps (ingress 3's read pointer into the configuration decoder); +295.7 at TT, +362.3
       at FF
     - SO27
   * - Hold at FF, TT and SS
     - 0 ps or more
     - +8.8 ps at FF, +16.7 at TT, +26.8 at SS
     - SO27
   * - Scan shift mode
     - 10 ns
     - setup +4.21 ns at SS, hold +8.8 ps at FF
     - SO27
   * - Throughput, latency
     - at least 1,200 partials per 1,000 cycles, at most 10 cycles
     - 1,392, 10
     - SO27
   * - Capacity
     - 0 of 8,192 partials unmerged
     - 0 (release 1.1's RTL: 4,096, ``make capacity_r11``)
     - SO27
   * - Site
     - 321.408 x 112.32 um, 36,101 um2
     - 321.408 x 112.32 um, 36,101 um2
     - SO27
   * - IR drop
     - at most 3% per rail
     - VDD 1.28% (8.96 mV), VSS 1.40% (9.83 mV), 77.2 mW in all
     - SO27
   * - SLVT share
     - at most 35% of cells
     - 10.8% of cells, 6.8% of cell area
     - K12 (``make vt_mix_2k``)
   * - File-and-adder region
     - at most 25% of the core
     - 23.9% (132.7 x 61.6 um)
     - K12, floor plan check on the routed database
   * - Router pins
     - 1.0's order and layers, positions as the edge table
     - pin order equal to 1.0's; 780 LEF pins at the table's positions, 48.492 to 272.848 um
     - K12H
   * - Scan
     - full scan in 8 chains
     - 12,159 flops in 8 chains of 1,519 and 1,520; shift simulation passes
     - K12
   * - Size
     - at most 102,000 cells
     - 51,742 placed (3,597 hold buffers, 675 spare cells), cell area 8,615 um2
     - SO27
   * - Routing layers
     - signals M1 to M7, power on M8 and M9
     - signals M2 to M7, 0 router violations, 0 DRC violations
     - SO27
   * - Equivalence
     - RTL to placed and routed netlists
     - sign-off's rtl and equiv checks on the routed netlist; the placed netlist in CI
     - SO27

The derivative beside F4, each from its own layout and record run (F4: its record, run SO12 of
F4-E1 for the clock figures, P1 for the power by part, and the flow's logs):

=============================== ==================== ====================
Figure                          F4                   K12
=============================== ==================== ====================
Die                             241.488 x 112.32 um  321.408 x 112.32 um
Window and queue macros         4 and 4              8 and 4
Placed cells                    49,727               51,742
Hold buffers                    3,369                3,597
Cell area                       8,436 um2            8,615 um2
Starting utilization            52.0%                55.7%
Routed utilization (core)       59.6%                61.5%
Fill over rows, routed          50.5%                51.9% (centre column 63.5%)
Wire length                     633,066 um           737,185 um
Power, workload run             58.2 mW              77.2 mW
  macros                        40.59 mW             58.83 mW
  clock                         2.93 mW              2.77 mW
  registers                     7.00 mW              6.92 mW
  logic                         7.65 mW              8.64 mW
  leakage (in the above)        1.11 mW              1.66 mW
IR drop, VDD and VSS            1.85%, 1.97%         1.28%, 1.40%
Port-register skew at SS        10.9 ps              17.9 ps
Clock slew at TT                36.0 ps              35.7 ps
SLVT share                      5.5%                 10.8%
Setup SS, hold FF               +35.9, +9.3 ps       +70.7, +8.8 ps
Capacity phase, unmerged        4,096 of 8,192 (1.1) 0 of 8,192
=============================== ==================== ====================

The eight window macros with their clocks gated and the four queue macros draw 58.8 mW, above the
plan's "about 52 mW": 48 mW of the specification's estimates and 10.8 mW of the macros' own
Liberty power in the workload run. Worst paths by endpoint class at global route are in the run
record beside F4's: all of K12's classes meet, the accumulate loop by 33.3 ps (F4: 17.8) and the
crossbar by 40.6 ps (F4: -0.4 at that stage), as the wider column leaves room for the bank logic
beside the file.

Besides the sign-off command, the project's own checks passed on K12: the floor plan, region,
port-register, spare-cell and scan check on the routed database with the derivative's bounds and
their fault cases, with the pin room beside the window macros WAIVED (zones of wires only, *FRU
block specification*, section "Wide-window floorplan") and spares in the column's two regions, each
seen to fail without its setting; the scan shift simulation through all eight chains; the Vt
report; and the hand-off checks with the pin check against the edge table and the consumer test at
943 ps (run K12H).

The derivative's drop in run SO27, on the workload's power at 943 ps (77.2 mW in all):

==== ========== ======= ====================================================================
Rail Drop       mV      Worst point
==== ========== ======= ====================================================================
VDD  1.28%      8.96    egress 1's queue macro ``u_low`` at (192.6, 29.9) um
VSS  1.40%      9.83    a tag register of the file at (94.3, 107.5) um, at the north-west
                        corner of the file region
==== ========== ======= ====================================================================

.. image:: fru_2k_ir_drop_vdd.png
   :width: 600

The drop on VDD in run SO27 (``make drop_map_2k``). Below, K12's cells coloured by unit
(``make picture_2k``): the window and file in blue, the crossbar green, egress violet, the ingress
ports in the band, the macros dark green and the spare groups magenta.

.. image:: fru_2k_units.png
   :width: 600

Release 1.4
-----------

Release 1.4 is the speed grade ``fru_1200`` laid out again for less power at 833 ps, and its views
in ``handoff/fru_1200/`` replace release 1.2's for the chip's faster bin. The function, clock,
constraints, locked limits, outline, pins, pin order, layers, macro places and supply pin shapes are
release 1.2's, the LEF and the pin order are 1.2's byte for byte, and the cell is still named
``fru``. The layout is G9, built from ``fru_1200/power/`` and ``tools/synth_1200_power.tcl``.
Against G2 its standard cells draw 19.10 mW instead of 20.56 mW in the workload run (F4's scaled to
833 ps: 19.90 mW), leak 74.0 uW instead of 121.8 uW at TT, keep +12.4 ps of hold at FF instead of
+6.7 ps, and reach 27.4 ps of clock slew at TT instead of 55.7 ps. The release commit is 455ce41.
Release 1.2's settings still build its layout with the same DEF (``make check_r12``), and its
sign-off stands at 539cf1f. ``runs/fru1200-power.rst`` (*Speed grade power recovery (release 1.4)*)
records the budget run P1 and layouts G3 to G9.

==== ============================================================== ==============================================
Run  What was run                                                   Result
==== ============================================================== ==============================================
SO23 Record run of G9, ``make signoff_1200                          ``SIGNOFF PASS``, 29 checks passed, the
     SIGNOFF_1200_ARGS=--record``, 48 minutes                       configuration's rows in the record
SO24 Release run, ``signoff run signoff/fru_1200.toml --release``   ``SIGNOFF PASS``, 30 checks passed, lock 3 of
     on the working tree of 455ce41, 52 minutes                     3, rebuilt 9 of 9, record 17 of 17
SO25 ``make signoff ECO_SIGNOFF_ARGS=--release                      F4, F4-E1, G9 and C2 rebuilt with the same
     SIGNOFF_1200_ARGS=--release SIGNOFF_COMPACT_ARGS=--release``   DEFs, all four ``SIGNOFF PASS``, the three
     from a clean clone of 455ce41 with an empty HOME, 3 hours 22   releases with their rebuilt views and record
     minutes                                                        compared
R2   ``make final_1200`` and ``make check_r12`` in a clean clone of G9 with the release's DEF, G2 with SO18's
     b9519f9 with an empty HOME, 17 minutes
==== ============================================================== ==============================================

In SO25 the lock was compared in the speed grade's and the compact's runs. The clone's folder had no
locked files beside it, so the lock of F4 and F4-E1 was compared by ``signoff run --only lock`` once
they were given. The commits after 455ce41 moved the routed hold repair unchanged into
``tools/route_hold_1200.tcl``, and R2 rebuilt G9 from b9519f9 with the release's DEF.

Targets and results of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure below comes from layout G9 at the release commit 455ce41 and its record run SO23
(``make signoff_1200 SIGNOFF_1200_ARGS=--record``), unless the row names another run. The release
run SO24 repeated every figure (record 17 of 17). The release's own targets come first, beside G2's
figures (release 1.2, run SO16).

======================================= ================== ============ ==============================
Figure                                  Target             G2 (1.2)     G9 (1.4)
======================================= ================== ============ ==============================
Standard-cell power, workload run       at most 19.9 mW    20.56 mW     19.10 mW
Standard-cell leakage at TT             at most 84 uW      121.8 uW     74.0 uW (``make leakage_1200``)
Hold at FF                              at least +8 ps     +6.7 ps      +12.4 ps
Clock slew at TT                        at most 50 ps      55.7 ps      27.4 ps
Setup at SS                             at least +15 ps    +53.0 ps     +26.3 ps
Router port registers' mean arrival     within 5 ps of G2  200.5 ps SS  201.4 ps SS, 126.2 ps FF
                                                           127.0 ps FF  (``make arrival_1200``)
======================================= ================== ============ ==============================

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Clock, setup at SS 0.63 V 100 C
     - 833 ps with 5% OCV, 30 ps uncertainty
     - +26.3 ps (bank 2's result counter into crossbar 2's head gate); +206.1 at TT, +270.6 at FF
     - SO23
   * - Hold at FF, TT and SS
     - 0 ps or more, 10 ps uncertainty
     - +12.4 ps at FF, +20.5 at TT, +32.0 at SS
     - SO23
   * - Scan shift mode
     - 10 ns, ports at 42% in and 46% out
     - setup +4.55 ns at SS, hold +12.4 ps at FF
     - SO23
   * - Router port budgets
     - 350 ps in, 380 ps out
     - held by the sdc check in both modes
     - SO23
   * - Port-register skew
     - 5% of the period (41.7 ps)
     - 21.9 ps at SS; clock slew 27.4 ps at TT (limit 60)
     - SO23
   * - Throughput, uniform IDs, R = 4
     - at least 1,200 per 1,000 cycles
     - 1,346 (sign-off bench); egress 1,000 flits per 1,000 cycles
     - SO23
   * - Latency, complete or forwarded
     - at most 10 cycles
     - 10 (four partials of one atom)
     - SO23
   * - Static IR drop
     - at most 3% per rail, macros at 5.7 and 2.3 mW
     - VDD 2.15%, VSS 2.13% (estimate), 65.2 mW in all
     - SO23
   * - SLVT share
     - at most 35% of cells
     - 5.3% of cells (G2 14.4%)
     - G9
   * - File-and-adder region
     - at most 25% of the core
     - 13.7% (56.9 x 61.6 um)
     - G9
   * - Drop-in footprint
     - 1.0's outline, pins and pin order
     - LEF and pin order equal 1.2's byte for byte, LEF pins equal F4's (801 pins, 780 in order)
     - SO23
   * - Scan
     - full scan in 8 chains
     - 12,118 flops in 8 chains of 1,514 and 1,515; shift simulation passes
     - SO23
   * - Size
     - about 50,000 placed cells
     - 49,625 placed (3,630 hold cells, 608 spare cells), cell area 8,407 um2
     - SO23
   * - Routing layers
     - signals M1 to M7, power on M8 and M9
     - signals M2 to M7, 0 router violations, 0 DRC violations
     - SO23

Besides the sign-off command, the project's own checks passed on G9: the floorplan, region,
port-register, spare-cell and scan check on the routed database with the speed grade's bounds and
their fault cases, the scan shift simulation through all eight chains, the four-state simulation of
all twelve bench runs at 833 ps, the clock report (router port registers within 23.2 ps of the mean
at SS, bar 41.7), the Vt report, the master-only check of the swap of Vt, the hand-off checks with
the pin check against F4, and the consumer test at 833 ps in its three cases.

G9 beside G2 and F4, each from its layout's record run (SO23, SO16, SO7) and power check (SO23 for
G9, run P1 for G2 and F4):

=============================== ================ ================ ================
Figure                          F4 (943 ps)      G2               G9
=============================== ================ ================ ================
Placed cells                    49,727           51,558           49,625
Hold cells                      3,369            3,284            3,630
Cell area                       8,436 um2        8,565 um2        8,407 um2
SLVT share                      5.5%             14.4%            5.3%
Leakage at TT                   69.6 uW          121.8 uW         74.0 uW
Standard cells, workload        17.58 mW         20.56 mW         19.10 mW
Flops                           7.00 mW          7.96 mW          7.89 mW
Clock tree and gates            2.93 mW          3.22 mW          3.49 mW
Hold cells                      0.94 mW          0.97 mW          0.33 mW
Logic                           6.71 mW          8.41 mW          7.38 mW
Clock slew at TT                36.0 ps          55.7 ps          27.4 ps
Wire length                     633,066 um       662,582 um       605,516 um
IR drop, VDD and VSS            1.85%, 1.97%     2.24%, 2.28%     2.15%, 2.13%
=============================== ================ ================ ================

Hold slack by corner and setup by corner are in the table above and in ``runs/fru1200-power.rst``.

Release 1.4's drop in run SO23, on 65.2 mW in all, with the macros at 5.7 and 2.3 mW:

==== ========== ======= ====================================================================
Rail Drop       mV      Worst point
==== ========== ======= ====================================================================
VDD  2.15%      15.0    W2's clock buffer at (175.0, 109.9) um, at the north edge
VSS  2.13%      14.9    W2's clock buffer at (175.0, 110.2) um
==== ========== ======= ====================================================================

Synthesis with SLVT priced up leaves SLVT to the latest paths, 64 flops among them, and the swap on
the routed layout moved 7,466 cells to a slower flavor. Of the SLVT cells 1,024 are buffers and
inverters, 882 AND-OR and OR-AND gates, 575 simple gates and 64 other logic. The README gives G9's
cells by Vt (``make vt_mix_1200``).

.. image:: fru_1200_units.png
   :width: 600

Layout G9 by unit (``make picture_1200``, drawn at b46f419 and released at 455ce41), in the README's
colours. The drop map on VDD of run SO23 is ``doc/fru_1200_ir_drop_vdd.png`` (``make
drop_map_1200``, committed at 455ce41).

What is new:

* ``fru_1200/power/``: the flow settings of release 1.4 over the block's, with the speed grade's
  own list of cells not to use (the ``HB`` delay cells free), the clock tree's leaf settings, the
  port buffers kept, the recovery at global route before the last hold repair, a hold repair on the
  routed wires, and the swap of logic cells to a slower Vt on the routed extraction.
* ``tools/synth_1200_power.tcl``: release 1.2's synthesis script with SLVT priced up.
* ``make leakage_1200``, ``arrival_1200``, ``swap_check_1200``, ``arcs_1200`` and ``check_r12``,
  and the consumer test with the router registers at release 1.2's port-register arrival.

Release 1.2's settings stay in ``fru_1200/config.mk`` and ``tools/synth_1200.tcl``. ``make
check_r12`` builds them with ``SPEED_GRADE_RELEASE=1.2`` into ``build/fru_1200_r12`` and compares
the DEF with run SO18's. Nothing that F4, F4-E1 or C2 is built from changed.

Release 1.3
-----------

Release 1.3 is the compact derivative ``fru_compact`` for the chip's next revision, whose six FRU
sites are 15% smaller. It is release 1.1's function, from the same patched sources and ECO 1's
netlist, laid out again at 943 ps in a die of 205.2 x 112.32 um (23,048 um2, 85% of 1.0's die). The
router slice keeps its height, so the block keeps 1.0's height, macros, pin order and layers, and
the cell is still named ``fru``. The 780 router pins stand along the narrower south edge at the
positions of the committed edge table ``fru_compact/south_edge.txt``, which the LEF matches pin for
pin. The layout is C2, its views are in ``handoff/fru_compact/``, and the release commit is
b6bb16b. The floor plan, with the zone widths sized from F4's fill by zone, the edge table and the
power grid, is derived in *FRU block specification*, section "Compact floorplan (release 1.3)".
``runs/compact-layout.rst`` (*Compact layouts C1 and C2*) records layouts C1 and C2 and the
sign-off runs.

==== ============================================================== ==============================================
Run  What was run                                                   Result
==== ============================================================== ==============================================
SO21 Record run of C2, ``signoff run signoff/fru_compact.toml       ``SIGNOFF PASS``, 29 checks passed and nothing
     --record``, 38 minutes                                         open, the configuration's rows in the record
SO22 ``make signoff ECO_SIGNOFF_ARGS=--release                      F4, F4-E1, G2 and C2 rebuilt with the same
     SIGNOFF_1200_ARGS=--release SIGNOFF_COMPACT_ARGS=--release``   DEFs and views; F4 ``SIGNOFF PASS`` with 29
     from a clean clone of b6bb16b with an empty HOME, 2 hours 55   checks passed, F4-E1, G2 and C2 as releases
     minutes                                                        with 31, 30 and 30
==== ============================================================== ==============================================

SO22 is the compact's release run, with its lock, rebuilt views and record compared. No separate
release run was made in the working tree between SO21 and SO22. SO25 rebuilt C2 from a clean clone
of 455ce41 with the same DEF. At da7c694, during this release, CI on a clean clone with an empty HOME passed 17 of
17 steps in 8 minutes 45 seconds beside one whole sign-off run.

Targets and results of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure below comes from layout C2 at the release commit b6bb16b and its record run SO21
(``signoff run signoff/fru_compact.toml --record``), unless the row names another run.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Site
     - die at most 205.2 x 112.32 um, 23,055 um2
     - 205.2 x 112.32 um, 23,048 um2; core 200.88 x 108.0 um, 1.86:1
     - SO21
   * - Clock, setup at SS 0.63 V 100 C
     - 943 ps with 5% OCV, 30 ps uncertainty
     - +41.3 ps; +288.2 at TT, +403.4 at FF
     - SO21
   * - Hold at FF, TT and SS
     - 0 ps or more, 10 ps uncertainty
     - +9.3 ps at FF, +15.7 at TT, +26.1 at SS
     - SO21
   * - Scan shift mode
     - 10 ns, ports at 37% in and 40% out
     - setup +4.65 ns at SS, hold +9.3 ps at FF
     - SO21
   * - Router port budgets
     - 350 ps in, 380 ps out
     - held by the sdc check in both modes
     - SO21
   * - Port-register skew
     - 5% of the period (47.2 ps)
     - 20.5 ps at SS; clock slew 38.0 ps at TT (limit 60)
     - SO21
   * - Throughput, uniform IDs, R = 4
     - at least 1,200 per 1,000 cycles
     - 1,346 (sign-off bench); egress 1,000 flits per 1,000 cycles (``router_depth``)
     - SO21
   * - Latency, complete or forwarded
     - at most 10 cycles
     - 10 (four partials of one atom)
     - SO21
   * - Static IR drop
     - at most 3% per rail, macros at 5 and 2 mW
     - VDD 1.40%, VSS 1.35% (estimate), 58.3 mW in all
     - SO21
   * - SLVT share
     - at most 35% of cells
     - 5.8% of cells, 3.9% of cell area
     - C2
   * - File-and-adder region
     - at most 25% of the core
     - 14.0% (49.3 x 61.6 um)
     - C2
   * - Router pins
     - 1.0's order and layers, positions as the edge table
     - pin order equal to 1.0's; 780 LEF pins at the table's positions, 5.244 to 199.952 um
     - C2H
   * - Scan
     - full scan in 8 chains
     - 12,118 flops in 8 chains of 1,514 and 1,515; shift simulation passes
     - C2
   * - Starting utilization
     - 58 to 64% of the compact core
     - 61.3% (39,497 synthesized cells and the 8 macros)
     - C2
   * - Size
     - about 50,000 placed cells
     - 49,015 placed (3,028 hold buffers, 554 spare cells), cell area 8,412 um2
     - SO21
   * - Routing layers
     - signals M1 to M7, power on M8 and M9
     - signals M2 to M7, 0 router violations, 0 DRC violations
     - SO21

The compact beside F4, each from its own layout and record run (F4: its record, run SO12 of F4-E1
for the clock figures, which ECO 1 left unchanged, and the flow's logs):

=============================== ==================== ====================
Figure                          F4                   C2
=============================== ==================== ====================
Die                             241.488 x 112.32 um  205.2 x 112.32 um
Placed cells                    49,727               49,015
Hold buffers                    3,369                3,028
Cell area                       8,436 um2            8,412 um2
Starting utilization            52.0%                61.3%
Routed utilization (core)       59.6%                70.3%
Fill over rows, routed          50.5%                65.5%
Wire length                     633,066 um           634,354 um
Power, workload run             58.2 mW              58.3 mW
IR drop, VDD and VSS            1.85%, 1.97%         1.40%, 1.35%
Port-register skew at SS        10.9 ps              20.5 ps
Clock slew at TT                36.0 ps              38.0 ps
SLVT share                      5.5%                 5.8%
Setup SS, hold FF               +35.9, +9.3 ps       +41.3, +9.3 ps
=============================== ==================== ====================

Besides the sign-off command, the project's own checks passed on C2: the floorplan, region,
port-register, spare-cell and scan check on the routed database with the compact's aspect and
utilization bounds and their fault cases, the scan shift simulation through all eight chains, the
clock report (port registers within 14.4 ps of the mean at SS, bar 47.2), the Vt report, and the
hand-off checks with the pin check against the edge table and the consumer test at 943 ps (run
C2H). The four-state simulation of the twelve bench runs is release 1.1's (``make eco_sim``), since
the compact has the same sources.

The compact's drop in run SO21, on the workload's power at 943 ps (58.3 mW in all):

==== ========== ======= ====================================================================
Rail Drop       mV      Worst point
==== ========== ======= ====================================================================
VDD  1.40%      9.8     egress 1's queue macro ``u_low`` at (128.9, 29.9) um
VSS  1.35%      9.4     a bank 3 cell at (170.4, 107.5) um, at the north edge of the east
                        outer zone
==== ========== ======= ====================================================================

The compact's first layout C1, with one M5 strap pair in each outer zone and M8 at the block's
pitch, dropped 2.65% and 2.94% (run SO19). Its grid, derived again for C2, is in *FRU block
specification*, section "Compact floorplan (release 1.3)".

The compact takes the block's LVT and RVT mix, and repair puts SLVT on 1,181 AND-OR and OR-AND
gates, 851 simple gates, 697 buffers and inverters and 134 other cells, about as on F4. The README
gives C2's cells by Vt (``make vt_mix_compact``).

.. image:: fru_compact_units.png
   :width: 600

Layout C2 by unit (``make picture_compact``, committed at b6bb16b), in the README's colours. The
outer bank zones are 18.3 um wide, the inner ones 24 um and the file region 49.4 um. The routed
wires are drawn in ``doc/fru_compact_layout.png`` and the drop on VDD of run SO21 in
``doc/fru_compact_ir_drop_vdd.png`` (``make drop_map_compact``), both committed at b6bb16b.

What is new:

* ``signoff/fru_compact.toml`` with the locked ``fru_compact.limits.toml``: the block's limits with
  goals on the die's width (205.2 um), height (112.32 um) and area (23,055 um2).
* ``fru_compact/``: the design file, which lists release 1.1's patched sources and its twelve bench
  runs at 0.943 ns, the flow settings over the block's (outline, zone widths, floor plan check
  bounds), and the scripts for the pins, macros, regions, power grid and spare cells. The netlist
  is ECO 1's synthesis of the same sources with the block's settings, so CI synthesizes once.
* ``fru_compact/south_edge.txt``, generated by ``scripts/south_edge.py`` from 1.0's pin order, and
  the edge-table modes of the pin check and the consumer test.
* ``FLOORPLAN_ASPECT`` in the floor plan check, with the block's 2.0 to 2.4 as the default.
* The hand-off views in ``handoff/fru_compact/``, under the same names as 1.1's. The SDC files are
  the block's.

Every file that F4, F4-E1 and G2 are built from is unchanged, so ``make final``, ``make
eco_layout`` and ``make final_1200`` rebuild them with the same DEFs. ``make final_compact``
builds the compact's layout into ``build/fru_compact/final/``, and ``make signoff_compact`` runs
its own checks, its views and its sign-off. ``make signoff`` signs off all four configurations in
turn.

Release 1.2
-----------

Release 1.2 is a speed grade of the block for the chip's faster bin, ``fru_1200``: release 1.1's
function laid out again for 833 ps (1.2 GHz), as a drop-in for any of the six sites. The outline,
pins, pin order, layers, macro placement and supply pin shapes are 1.0's, the LEF's pins and the pin
order equal 1.0's, and the cell is still named ``fru``. The layout is G2, its views were in
``handoff/fru_1200/`` at the release commit 539cf1f, and release 1.4 has replaced them. The layout
took two levers only, synthesis at 833 ps with SLVT available and SLVT in repair, with leakage
recovered afterwards on paths with more than 25 ps to spare. ``runs/fru1200-budget.rst`` (*Speed
grade budget: F4 timed at 833 ps*) and ``runs/fru1200-layout.rst`` (*Speed grade layouts G1 and
G2*) hold the budget, the layouts and the sign-off runs.

==== ============================================================== ==============================================
Run  What was run                                                   Result
==== ============================================================== ==============================================
SO16 Record run of G2, ``signoff run signoff/fru_1200.toml          ``SIGNOFF PASS``, 29 checks passed and nothing
     --record``, 51 minutes                                         open, the configuration's rows in the record
SO17 Release run, ``signoff run signoff/fru_1200.toml --release``   ``SIGNOFF PASS``, 30 checks passed, lock 3 of
     on the working tree of 539cf1f, 56 minutes                     3, rebuilt 9 of 9, record 17 of 17
SO18 ``make signoff ECO_SIGNOFF_ARGS=--release                      F4, F4-E1 and G2 rebuilt with the same DEFs
     SIGNOFF_1200_ARGS=--release`` from a clean clone of 539cf1f    and views; F4 ``SIGNOFF PASS`` with 29 checks
     with an empty HOME, 2 hours 13 minutes                         passed, F4-E1 and G2 as releases with 31 and
                                                                    30
==== ============================================================== ==============================================

``make check_r12`` still builds G2 from its kept settings with SO18's DEF (runs R1 and R2).

Targets and results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure below comes from layout G2 at the release commit 539cf1f and its record run SO16
(``signoff run signoff/fru_1200.toml --record``), unless the row names another run.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Clock, setup at SS 0.63 V 100 C
     - 833 ps with 5% OCV, 30 ps uncertainty
     - +53.0 ps (counter readout into an egress queue macro); +255.3 at TT, +330.1 at FF
     - SO16
   * - Hold at FF, TT and SS
     - 0 ps or more, 10 ps uncertainty
     - +6.7 ps at FF, +15.7 at TT, +27.2 at SS
     - SO16
   * - Scan shift mode
     - 10 ns, ports at 42% in and 46% out
     - setup +4.25 ns at SS, hold +6.7 ps at FF
     - SO16
   * - Router port budgets
     - 350 ps in, 380 ps out
     - held by the sdc check in both modes
     - SO16
   * - Port-register skew
     - 5% of the period (41.7 ps)
     - 22.2 ps at SS; clock slew 55.7 ps at TT (limit 60)
     - SO16
   * - Throughput, uniform IDs, R = 4
     - at least 1,200 per 1,000 cycles
     - 1,346 (sign-off bench); egress 1,000 flits per 1,000 cycles (``router_depth``)
     - SO16
   * - Latency, complete or forwarded
     - at most 10 cycles
     - 10 (four partials of one atom)
     - SO16
   * - Static IR drop
     - at most 3% per rail, macros at 5.7 and 2.3 mW
     - VDD 2.24%, VSS 2.28% (estimate), 66.7 mW in all
     - SO16
   * - SLVT share
     - at most 35% of cells
     - 14.4% of cells, 9.6% of cell area; 68 SLVT flops (F4 5.5%)
     - G2
   * - Leakage at TT
     - reported against F4's
     - 121.8 uW of standard cells (F4 69.6 uW)
     - G2
   * - File-and-adder region
     - at most 25% of the core
     - 13.7% (56.9 x 61.6 um)
     - G2
   * - Drop-in footprint
     - 1.0's outline, pins and pin order
     - LEF pins and pin order equal F4's (801 pins, 780 in order); 241.488 x 112.32 um
     - G2H
   * - Scan
     - full scan in 8 chains
     - 12,118 flops in 8 chains of 1,514 and 1,515; shift simulation passes
     - G2
   * - Starting utilization
     - at most 60% of the fixed core
     - 51.8% (39,051 synthesized cells and the 8 macros)
     - G2
   * - Size
     - about 50,000 placed cells
     - 51,558 placed (3,284 hold buffers, 648 spare cells), cell area 8,565 um2
     - SO16
   * - Routing layers
     - signals M1 to M7, power on M8 and M9
     - signals M2 to M7, 0 router violations, 0 DRC violations
     - SO16

Besides the sign-off command, the project's own checks passed on G2: the floorplan, region,
port-register, spare-cell and scan check on the routed database with the speed grade's
utilization bounds and their fault cases, the scan shift simulation through all eight chains, the
four-state simulation of all twelve bench runs at 833 ps, the clock report (port registers within
20.0 ps of the mean at SS, bar 41.7), the Vt report, and the hand-off checks with the pin check
against F4 and the consumer test at 833 ps (run G2H). The consumer test's figures and what they ask
of the chip's clock tree are in *FRU integration notes*, section "Speed grade at 1.2 GHz".
A router register clocked straight from the ``clk`` pin missed hold into ``in0_valid`` by 6.4 ps
at SS and 39.1 ps at FF on the 1.2 views (run G2H).

Release 1.2's drop in run SO16, on the workload's power at 833 ps (66.7 mW in all, with the
macros at 5.7 and 2.3 mW):

==== ========== ======= ====================================================================
Rail Drop       mV      Worst point
==== ========== ======= ====================================================================
VDD  2.24%      15.7    W2's clock buffer at (175.0, 109.9) um, at the north edge
VSS  2.28%      16.0    W2's clock buffer at (175.0, 110.2) um
==== ========== ======= ====================================================================

The speed grade's layout G2 by Vt (``make vt_mix_1200`` at 539cf1f):

====== ======== ======= =============== =======
Vt     Cells    Share   Area (um2)      Share
====== ======== ======= =============== =======
SLVT   7,409    14.4%   822.4           9.6%
LVT    24,867   48.2%   5,986.7         69.9%
RVT    19,282   37.4%   1,756.1         20.5%
Total  51,558           8,565.2
====== ======== ======= =============== =======

Synthesis at 833 ps takes SLVT on late paths, and 68 flops, most of them the bank registers that
launch the accumulate loop, are SLVT. Of the SLVT cells 2,906 are buffers and inverters, 2,674
AND-OR and OR-AND gates, 1,613 simple gates and 148 other logic. Its standard cells leak 121.8 uW at
TT against F4's 69.6 uW (``make leakage_1200``).

``doc/fru_1200_units.png`` at 539cf1f shows G2 by unit (``make picture_1200``), and
``doc/fru_1200_ir_drop_vdd.png`` at b9e848c its drop on VDD in run SO17 (``make drop_map_1200``).

What is new:

* ``signoff/fru_1200.toml`` with the locked ``fru_1200.limits.toml``: the block's limits with the
  clock at 0.833 ns, the shift mode's port shares of 833 ps (42% in, 46% out) and the macro power
  estimates scaled to 1.2 GHz (5.7 mW per window macro, 2.3 mW per queue macro).
* ``fru_1200/``: the design file, which lists release 1.1's patched sources with the clock at
  0.833 ns and its twelve bench runs, the flow settings over the block's, the scan swap that keeps
  each flop's Vt and the leakage recovery after repair at global route.
* ``constraints/fru_1200_func.sdc`` and ``constraints/fru_1200_shift.sdc``, and the synthesis script
  ``tools/synth_1200.tcl``, which reads SLVT and allows SLVT flops.
* The hand-off views in ``handoff/fru_1200/``, under the same names as 1.1's.

The RTL, the bench, the floor plan, the clock tree scripts and every file that F4 reads are those
of release 1.1, so ``make final`` still rebuilds F4 and ``make eco_layout`` F4-E1 with the same
DEFs. ``make final_1200`` builds the speed grade's layout into ``build/fru_1200/final/``, and
``make signoff_1200`` runs its own checks, its views and its sign-off.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, a metal-only fix that lets the router's buffer for each egress
port hold up to 511 flits. Chip integration fixed those buffers at 256 flits, and the 8-bit egress
credit counter of 1.0 wraps to 0 at the 256th credit, after which the port never sends again. ECO 1
widens the counters to 9 bits with 28 spare cells. The layout is F4-E1: F4's routed database with 28 spare cells put to
use, no cell added, removed, moved or resized, and 63 nets rerouted. The release commit is b76afe1.
``eco/`` holds the patches and the stage, and ``runs/eco1.rst`` (*ECO 1: a ninth egress credit bit
in spare cells*) the record of the fix with excerpts of the sign-off report. The hand-off views of
F4-E1 are in ``handoff/``, with ``handoff/README.rst`` for the router owner and the chip integrator.
The README holds the targets and results of this release.

==== ============================================================== ==============================================
Run  What was run                                                   Result
==== ============================================================== ==============================================
SO12 Record run of F4-E1, ``signoff run signoff/fru_eco1.toml       ``SIGNOFF PASS``, 30 checks passed and nothing
     --record``                                                     open, the record that later runs are compared
                                                                    with
SO13 Release run, ``signoff run signoff/fru_eco1.toml --release``   ``SIGNOFF PASS``, 31 checks passed, with the
     in the working tree                                            lock, rebuilt views, goals and record compared
SO14 ``make signoff ECO_SIGNOFF_ARGS=--release`` from a clean clone F4 and F4-E1 rebuilt with the same DEFs and
     of b76afe1 with an empty HOME, 91 minutes                      views; F4 ``SIGNOFF PASS`` with 29 checks
                                                                    passed, F4-E1 as a release with 31
==== ============================================================== ==============================================

SO25 rebuilt F4-E1 from a clean clone of 455ce41 with the same DEF.

Besides the sign-off command, the project's own checks passed on layout F4-E1 (run EC4): the
floorplan, region, port-register, spare-cell and scan check on the routed database with the used
spares read from the marked list, its fault cases, the scan shift simulation through all eight
chains, the four-state simulation of all twelve bench runs of the patched bench, the clock report,
and the hand-off checks with the pin check against F4 and the consumer test.

The static drop was computed by the sign-off command at the typical corner in run SO12, on the power
of the workload run (uniform atom IDs, four contributors per atom, full ingress rate, at 943 ps),
58.2 mW in all. Of that, the eight macros take 40.6 mW, which holds the specification's estimates of
5 mW per window macro and 2 mW per queue macro on top of their Liberty power. The clock takes 2.9 mW
and leakage 1.1 mW. The block is fed over its eleven M9 pin shapes of each rail, with ideal supplies
at those pins.

==== ========== ======= ====================================================================
Rail Drop       mV      Worst point
==== ========== ======= ====================================================================
VDD  1.85%      13.0    clock leaf buffer at (174.7, 105.0) um, at the north edge beside W2
VSS  1.97%      13.8    W2's clock buffer at (175.0, 109.6) um, beside it
==== ========== ======= ====================================================================

Both worst points lie between the file region and W2's pin edge at the north edge, where the next
M5 strap falls under the SRAM. Layout F3 had reached 2.97% on VDD in the channel between the queue macros,
before the M5 straps were moved (run record *Power grid in the queue channel*).

F4's cells by Vt are in the README. SLVT stays far below the bar of 35% of cells. Only repair uses
it, on logic gates: 1,111 AND-OR and OR-AND gates, 820 NAND, NOR, AND, OR and XOR gates, 655
buffers and inverters and 150 other cells. Every flop, clock gate and clock buffer is LVT, and the
hold buffers are RVT.

The README shows F4-E1 by unit. The routed wires of F4-E1 are drawn in ``doc/fru_layout.png``, with
a close view of the file region in ``doc/fru_file_region.png`` (``make picture``), and the drop on
VDD of run SO12 in ``doc/fru_ir_drop_vdd.png`` (``make drop_map``), all three committed at 60987a0
and released at b76afe1.

What changed from 1.0:

* The egress credit counters are 9 bits wide (*FRU interface*, section "Credits"). With the router
  stalled each egress port sends exactly its router's depth D and stops, for any D from 1 to 511,
  and it sustains one flit an edge from the full-rate depth up to 511.
* ``eco/`` holds the RTL patch, the bench patch, the patched design file and the stage on F4's
  database. The frozen sources and flow are unchanged, so ``make final`` still rebuilds F4, and
  ``signoff/fru.toml`` still signs off F4.
* ``signoff/fru_eco1.toml`` signs off F4-E1 with the same locked limits, a ``[frozen]`` table that
  starts from F4 and holds ports, clock tree, placement, base layers, pins, pin order and outline,
  and goals that hold added, removed, moved and resized cells at 0.
* The hand-off views in ``handoff/`` are F4-E1's. The LEF and the pin order equal 1.0's byte for
  byte, the Liberty views differ from 1.0's in the last digits of a few slew indices, and the
  spare-cell list marks the 28 used spares with a sixth field, ``used``. 1.0's views stay at commit
  54253f3.
* The two new scan flops are in chains 0 and 7, which grow to 1,516 and 1,515 flops, so the block
  keeps full scan in 8 chains, now of 12,118 flops (1,514 to 1,516 a chain).

``make signoff`` builds F4 and signs it off with ``signoff/fru.toml``, then builds F4-E1, its own
checks and views, and signs it off with ``signoff/fru_eco1.toml``. ``make eco_signoff`` does the
second half alone.

Release 1.0
-----------

Release 1.0 is the first hand-off of the ``fru`` block to chip integration. It is layout F4, signed
off by the release run SO7 in the working tree (``signoff run signoff/fru.toml --release``, with the
locked limits compared and the figures recorded by run SO6). The release commit is 54253f3.
``make signoff`` from a clean clone of it (run SO8) rebuilt the same layout and views and ended in
``SIGNOFF PASS`` with every figure equal to the record. ``signoff/fru.toml`` still signs F4 off.

Its egress credit counters are 8 bits wide, so the router's buffer for each egress port must hold at
most 255 flits. A 1.0 block must not be used with the chip's 256-flit buffers.

Its mutant draws left two survivors in SO7, with 29 of 30 caught over all modules and 19 of 20 in
control logic. One is bit 27 of the configuration packet counter, which every later configuration
keeps. The other is bit 10 of bank 0's spare-entry valid test, which the bank 0 file run at the end
of ``router_depth`` catches from release 1.1 on, and which 1.0's bench lacks.

What it holds:

* The frozen RTL (``rtl/``), with ``ACC_ENTRIES`` = 16 and the outline of *FRU block specification*,
  section "RTL freeze", and the models of the two SRAM macros (``models/``).
* The testbench (``tb/``) with its ten runs, the window models (``model/``) and the project's own
  test cases (``tests/cases/``).
* The constraints of both modes and of the layout flow (``constraints/``), the layout flow's
  settings and scripts (``flow/``), the project's checks and report scripts (``scripts/``), and the
  sign-off configuration with the locked limits (``signoff/``).
* The hand-off views (``handoff/``): LEF, Liberty at SS, TT and FF, pin-order file, the SDC of each
  mode, the spare-cell list and the checksums of the netlist, SPEF and GDS. ``handoff/README.rst``
  describes them for the router owner and the chip integrator.
* The specification, interface, integration notes and design review (``doc/``), and the run table
  with the records of the runs that decided something (``runs/``).

Make targets and rebuilding the views
-------------------------------------

Every view is built from the committed files with the tools that ``tools/README.rst`` names.
``make signoff`` runs the whole chain for every configuration: ``make final``, the own final checks
and a whole sign-off run of F4, then ``make eco_signoff``, ``make signoff_1200`` and ``make
signoff_compact``. ``ECO_SIGNOFF_ARGS``, ``SIGNOFF_1200_ARGS`` and ``SIGNOFF_COMPACT_ARGS`` pass
``--record`` (which writes ``runs/signoff.csv``) or ``--release`` to the three whole runs.

=============================== ==================================================================
Target                          What it does
=============================== ==================================================================
``make final``                  Synthesis and the layout flow to the routed DEF and GDS of F4 in
                                ``build/fru/final/``
``make eco_layout``             ECO 1 on F4's routed database: DEF and GDS of F4-E1 in
                                ``build/eco1/final/``
``make eco_signoff``            ECO 1 on F4, the own checks of F4-E1 and their fault cases, the
                                scan shift and four-state simulations, the hand-off views and a
                                whole sign-off run of ``signoff/fru_eco1.toml``
``make handoff``                LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, GDS, pin order
                                and spare cells of F4-E1 in ``build/eco1/handoff/``, their checks,
                                the pin check against F4 and the consumer test
``make update_handoff``         Copies the small hand-off views into ``handoff/``
``make scan``                   Scan shift simulation through every chain of the routed netlist
``make sim``                    Four-state simulation of every bench run
``make eco_sim``                The same for ECO 1's patched sources
``make eco_paths``              Worst slack through every pin that ECO 1 rewired, F4 and F4-E1
``make throughput``             Workload run at 8 and 24 accumulator entries
``make vt_mix``                 Cell count and area by Vt of the final layout
``make model``                  Model checks of slot ownership (outside CI)
``make picture``                Layout pictures and the unit map in ``doc/``
``make drop_map``               The VDD drop map from the last whole sign-off run of F4-E1
``make final_1200``             Synthesis at 833 ps and the speed grade's layout flow to its DEF
                                and GDS in ``build/fru_1200/final/``
``make signoff_1200``           The speed grade's own checks and fault cases, scan shift and
                                four-state simulations, views and a whole sign-off run of
                                ``signoff/fru_1200.toml``
``make handoff_1200``           Every view of the speed grade in ``build/fru_1200/handoff/``, with
                                the checks, the pin check against F4 and the consumer test at
                                833 ps
``make update_handoff_1200``    Copies the speed grade's small views into ``handoff/fru_1200/``
``make sim_1200``               Four-state simulation of the speed grade's bench runs
``make budget_1200``            F4 timed at 833 ps by endpoint class
``make leakage_1200``           Leakage at TT of F4 and the speed grade, before and after the swap
``make vt_mix_1200``            Cell count and area by Vt of the speed grade
``make arrival_1200``           Router port registers' mean clock arrival at SS and FF
``make swap_check_1200``        The swap of Vt on the routed layout changed masters only
``make arcs_1200``              Every port arc of the speed grade's views against release 1.2's
``make check_r12``              Release 1.2's layout from its kept settings, against run SO18's DEF
                                (``SPEED_GRADE_RELEASE=1.2`` builds any target from them)
``make picture_1200``           The speed grade's unit map in ``doc/``
``make drop_map_1200``          The speed grade's VDD drop map from its last whole sign-off run
``make final_compact``          The compact's layout flow from ECO 1's netlist to its DEF and GDS
                                in ``build/fru_compact/final/``
``make grt_compact``            The compact's fill by zone, worst paths by class at global route
                                beside F4's, and the placed drop estimate beside F4's
``make signoff_compact``        The compact's own checks and fault cases, scan shift and
                                four-state simulations, views and a whole sign-off run of
                                ``signoff/fru_compact.toml``
``make handoff_compact``        Every view of the compact in ``build/fru_compact/handoff/``, with
                                the checks, the pin check against the edge table and the consumer
                                test
``make update_handoff_compact`` Copies the compact's small views into ``handoff/fru_compact/``
``make picture_compact``        The compact's unit map and routed layout picture in ``doc/``
``make drop_map_compact``       The compact's VDD drop map from its last whole sign-off run
``make vt_mix_compact``         Cell count and area by Vt of the compact derivative
=============================== ==================================================================

The layout flow and the ECO stage repeat themselves byte for byte at a fixed thread count, so the
DEF, netlist and SPEF of a rebuild equal the released ones, and the GDS does too once its dates are
cleared. A rebuilt netlist, SPEF or GDS can be compared with ``handoff/SHA256SUMS`` by ``sha256sum
-c`` in ``build/eco1/handoff/``, the speed grade's with ``handoff/fru_1200/SHA256SUMS`` in
``build/fru_1200/handoff/``, and the compact's with ``handoff/fru_compact/SHA256SUMS`` in
``build/fru_compact/handoff/``. The whole sign-off runs of ``signoff/fru_eco1.toml``,
``signoff/fru_1200.toml`` and ``signoff/fru_compact.toml`` compare the small views with
``handoff/``, ``handoff/fru_1200/`` and ``handoff/fru_compact/``.

What stays open
---------------

Nothing is open. There is no ``signoff/pending``, and ``tb/pending`` is empty (its locked copy holds
only the row ``*``, which names no check). The known weaknesses are listed in the README, section
"Open items and known weaknesses".
