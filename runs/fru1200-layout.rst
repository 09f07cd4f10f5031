Speed grade layouts G1 and G2
=============================

The budget run B1 (*Speed grade budget: F4 timed at 833 ps*) showed 2,903 failing endpoints at
833 ps, most of them on moderate paths built of RVT and LVT cells. The first lever of the plan, a
synthesis at 833 ps with SLVT available, was therefore tried first, and it closed the clock on its
own. The placement, clock and RTL levers of the plan were not needed and were not run.

G1: synthesis at 833 ps with SLVT
---------------------------------

``tools/synth_1200.tcl`` is the block's synthesis script with three changes: it reads the SLVT
libraries beside LVT and RVT, it allows SLVT flops (the speed grade's scan swap,
``fru_1200/scan_swap.tcl``, keeps each flop's Vt), and it synthesizes at high effort. Three trial
syntheses of the patched RTL at 833 ps decided the settings:

=============================== ========== ========== ============ ============ ==========
Trial                           Cells      SLVT cells SLVT flops   Worst, ideal Estimate
=============================== ========== ========== ============ ============ ==========
Default effort                  39,519     5,192      90           -44.9 ps     met, 3 ps
High effort                     39,059     3,658      68           -43.4 ps     met, 7 ps
Default effort, SLVT priced up  39,710     554        59           -35.4 ps     met, 2 ps
=============================== ========== ========== ============ ============ ==========

Cells are synthesis's own count, the eight macros included. "Worst, ideal" is synthesis's own
report with ideal clocks and wires by fan-out, and "Estimate" its estimate of the layout. High
effort gave the fewest cells and the best estimate, so it was kept. The
SLVT flops that synthesis took are bank pipeline registers (58 of 68, the launching end of the
accumulate loop), crossbar queue registers and a few others.

The rest of G1 is the block's flow with the speed grade's constraints. At global route the flow
read -13.5 ps (TNS -23 ps) on two crossbar endpoints, with 3 gcell edges over by one track each, as
in F4, so G1 went on to detailed routing. It routed with 0 violations, and the flow's final report
gave +40.6 ps of setup at SS and +9.7 ps of hold at FF.

Sign-off's timing group on G1 (``signoff run signoff/fru_1200.toml --only timing``) passed every
item. Slack in ps:

===== ============= ============= ============= =============
Mode  Setup SS      Setup FF      Hold SS       Hold FF
===== ============= ============= ============= =============
func  +48.2         +267.0        +27.6         +9.0
shift +4,244.9      +4,947.2      +27.6         +9.0
===== ============= ============= ============= =============

The same classes as in B1, on G1's routed database with the flow's extraction (slack in ps at SS):

===================== ============ ============
Class                 F4 at 833    G1
===================== ============ ============
accumulate loop       -73.9        +43.4
crossbar              -62.8        +40.6
window macro inputs   -40.6        +64.1
queue macro inputs    -60.4        +52.9
counter readout       -80.4        +44.4
bank pipeline         -47.7        +49.3
egress                -53.4        +47.3
ports                 +71.4        +120.4
rest                  -50.8        +59.6
===================== ============ ============

G1 has 51,558 cells (F4 49,727), 3,284 hold buffers (F4 3,369) and 17.1% SLVT cells (F4 5.5%).
Its standard cells leak 134.6 uW at TT against F4's 69.6 uW (``make leakage_1200``). The clock
tree's skew at SS is 84 ps by the flow's report, with the gated file entries latest, which costs
the loop nothing, and the router-port registers lie within 21.6 ps of the mean (bar 41.7 ps).

G2: leakage recovery
--------------------

G1 kept more than 40 ps of setup everywhere, while its SLVT share and leakage were about twice
F4's. G2 adds one step after the block's repair at global route (``fru_1200/route_repair.tcl``):
``repair_timing -recover_power 100`` with a setup margin of 25 ps, which moves cells on paths with
slack to spare back to a leaner Vt or a smaller size, then legalizes and routes the changes
incrementally. The stock flow's own recovery step (``RECOVER_POWER``) stops with STA-0103 under two
corners, so it is not used.

The trial of G2 on G1's clock tree database, with 6 threads:

================= ============ ============ ========== ============ ===========
Run               Setup SS     Hold FF      SLVT       Leakage TT   Hold buffers
================= ============ ============ ========== ============ ===========
G1                +40.6        +9.7         17.1%      134.6 uW     3,284
G2 trial          +43.2        +8.9         14.4%      121.8 uW     3,284
================= ============ ============ ========== ============ ===========

The figures are the flow's final report. G2 keeps the setup margin, costs 0.8 ps of hold at FF and
saves 10% of the leakage. It is the speed grade's layout. ``make final_1200`` rebuilt it from the
committed settings, from synthesis on, at the Makefile's 6 threads, and gave the same DEF as the
trial, whose placement had run at 8 threads.

Hand-off views (G2H)
--------------------

``make handoff_1200`` wrote G2's views, and their checks passed: every port has arcs to ``clk`` at
SS, TT and FF, the LEF has the die's size and 799 signal pins where the layout has them, clock to
output falls from SS to TT to FF, the LEF pins equal F4's (801 pins, supplies included) and the pin
order equals 1.0's. The consumer test at 833 ps passed its 15 checks and failed, as it must, on a
LEF with ``in0_valid`` moved. Its hold figures are in *FRU integration notes*, section "Speed grade
at 1.2 GHz".

Sign-off
--------

SO16 is the whole run of ``signoff/fru_1200.toml --record`` on G2, with the views above committed
in ``handoff/fru_1200/``. It took 51 minutes, beside a CI run for part of that time::

    PASS  rebuilt      9 of 9 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 390 s
    PASS  slack        36 of 36 items passed, 909 s
    PASS  ir           2 of 2 items passed, 1988 s
    PASS  gatesim      24 of 24 items passed, 2939 s
    PASS  clocks       10 of 10 items passed, 2989 s
    PASS  mutants      2 of 2 items passed, 3059 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fru_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

Slack in ps, with the worst path at SS and FF:

===== ========= ========= ========= ======== ======== ========
Mode  Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
===== ========= ========= ========= ======== ======== ========
func  +53.0     +255.3    +330.1    +27.2    +15.7    +6.7
shift +4,246.4  +4,697.2  +4,944.3  +27.2    +15.7    +6.7
===== ========= ========= ========= ======== ======== ========

* Setup at SS: event counter 2's ``delta[0]`` into ``wdata_in[30]`` of egress 0's low queue macro,
  the counter readout, as in F4.
* Hold at FF: bank 1's ``s1_entry[1]`` into file entry 1's ``word[99]``. G1 had kept +9.0 ps here,
  so the leakage recovery took 2.3 ps of the hold margin.
* Port-register skew 22.2 ps at SS (bar 41.65 ps), clock slew 55.7 ps at TT on a file entry's clock
  pin (limit 60 ps).
* IR drop 2.24% on VDD and 2.28% on VSS at 66.7 mW, with the macros at 5.7 and 2.3 mW.
* Mutants 30 of 30 over all modules and 19 of 20 in control logic, with the same survivor as
  release 1.1 (bit 27 of the configuration packet counter). Lines and branches 100% covered.
* SO17, the release run on the release commit's working tree, repeated every figure (record 17 of
  17) with the lock and the views compared, in 56 minutes. A first clean-clone run beside it was
  cut off by a shutdown of the machine during the speed grade's part, and its log was lost with the
  machine; SO18 below replaces it::

      PASS  lock         3 of 3 items passed, 0 s
      PASS  rebuilt      9 of 9 items passed, 0 s
      PASS  record       17 of 17 items passed, 0 s
      SIGNOFF PASS fru_1200: 30 passed; not applicable: frozen, antenna, levels, faults

* SO18 cloned the release commit 539cf1f into an empty folder and ran ``make signoff
  ECO_SIGNOFF_ARGS=--release SIGNOFF_1200_ARGS=--release`` there with an empty HOME, in 2 hours
  13 minutes. A second ``make final_1200`` in the same clone, started beside it, built G2 in
  5 minutes while F4 was built and signed off, so ``signoff_1200`` found it built. F4, F4-E1 and G2
  came out with the same DEFs as the working tree (SHA-256 900ba8b4..., 79e414cf... and
  1d2067f7...), and the rebuilt netlists, SPEF and GDS of releases 1.1 and 1.2 equal
  ``handoff/SHA256SUMS`` and ``handoff/fru_1200/SHA256SUMS``. The speed grade's utilization cases
  (13 of 13), its scan shift through all eight chains, its bench runs, its views check, the consumer
  test (the same figures as G2H) and the pin check passed on the way. The verdicts::

      SIGNOFF PASS fru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS fru_eco1: 31 passed; not applicable: antenna, levels, faults
      SIGNOFF PASS fru_1200: 30 passed; not applicable: frozen, antenna, levels, faults

  The speed grade's figures equal SO16's (setup +53.0 ps at SS, hold +6.7 ps at FF, 66.7 mW), with
  lock 3 of 3, rebuilt 9 of 9 and record 17 of 17; F4 kept +35.9 and +9.3 ps and F4-E1 +35.7 and
  +9.2 ps, as in SO8 and SO14.

* The project's own equivalence check proved G2's placed netlist equal to the patched RTL in
  22 s (``EQUIVALENT (exit 0)``), and CI now runs it.

What was not run
----------------

* The placement lever (crossbar head wires, counters beside egress 0's queue macros, the B0
  lookup beside the window pins, a reshaped file region), useful skew and any RTL change. None was
  needed, and none was tried.
* A Vt swap by slack on the routed database, which might save more leakage than the recovery did.
