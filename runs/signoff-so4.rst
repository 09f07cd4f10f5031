Whole sign-off runs SO3 and SO4 from a clean clone: SIGNOFF PASS
=================================================================

Both runs started from a fresh clone of the repository with an empty build folder and an empty
``HOME``, and ran ``make signoff``: synthesis, the layout flow to GDS, the floor plan, region and scan
check on the routed database, the scan shift simulation through all eight chains, the four-state
simulation of all ten bench runs, and then ``signoff run signoff/fru.toml`` with every check.

SO3 rebuilt the commit of layout F1 (eight flow threads). It gave the same layout and the same
figures as SO2 (setup +53.0 ps at SS, hold +7.5 ps at FF, 57.8 mW), and ended in ``SIGNOFF PASS``
with 28 checks passed. It took 44 minutes in all, 41 of them in the sign-off run.

SO4 rebuilt the commit of layout F2 (port regions, queue macros raised, hold repaired to 15 ps; see
``port-regions.rst``) with the default six flow threads and ``--record``, which wrote
``runs/signoff.csv``. Its final DEF is identical to the one that ``make final`` gave in the working
tree. It took 42 minutes in all, 37 of them in the sign-off run.

::

  PASS  placement, grid, size, structure, design, equiv, lvs, crossings, rtl
  PASS  parasitics, electrical, corners, macros, power, bench, routing, coverage
  PASS  slack        36 of 36 items passed
        note: paths that touch fakeram_256x128, fakeregfile_128x64 are estimates: the timing views are typical only
  PASS  ir           2 of 2 items passed
        note: static, with ideal supplies: VDD over its 11 pin shapes on M9; VSS over its 11 pin shapes on M9
  PASS  exceptions, clocks, constrained, sdc, gatesim, drc, mutants, goals
  SIGNOFF PASS fru: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in the clone, which has no locked limits beside it, and the
record check wrote the figures instead of comparing them. The own checks all passed::

  PASS port_registers: 780 port registers in their ports' boxes over their pins
  PASS region: 11607 file and lane adder cells, bounding box 56.9 x 61.6 um = 13.7% of the core
  PASS scan_chains: 8 chains of 1514 to 1515 flops cover all 12116 scan flops
  SCAN PASS (8 chains, 0 errors)
  sim: BENCH PASS in all ten runs, four-state

Slack by mode and corner
------------------------

=============== ========== ========== ========== ========== ========== ==========
Mode            Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
=============== ========== ========== ========== ========== ========== ==========
func            +52.9 ps   +285.6 ps  +404.4 ps  +32.6 ps   +22.2 ps   +11.8 ps
shift           +4.78 ns   +5.28 ns   +5.54 ns   +32.6 ps   +22.2 ps   +11.8 ps
=============== ========== ========== ========== ========== ========== ==========

Worst paths:

======================== ============ ======================================================================
Item                     Slack        Path
======================== ============ ======================================================================
setup/func/SS            +52.9 ps     ``u_counters.g_event[3].count[0]`` to the write data of egress 0's
                                      queue macro (counter readout; the macro's timing is an estimate)
setup/func/FF            +404.4 ps    bank 3 ``read_select[12]`` to ``u_file.g_entry[10].word[94]`` (the
                                      accumulate loop)
hold/func/FF             +11.8 ps     ingress 0 ``port_flit[119]`` to ``write_pointer[0]``, scan input
output_hold/func/FF      +38.1 ps     ``u_egress1.out_flit[3]`` to ``out1_flit[3]``
setup/shift/SS           +4.78 ns     ``scan_en`` to a bank queue flop's SE pin
======================== ============ ======================================================================

Other figures
-------------

* Clocks: router-port registers within 23.9 ps of the mean arrival at SS (bar 47.2 ps), 20.2 ps at
  TT and 19.1 ps at FF; clock slew 51.6 ps at TT (limit 60); register arrivals 246 ps on average at
  SS and 146 ps at FF.
* Static IR drop at the typical corner, with the workload's activity and the specification's macro
  powers, the block fed over its M9 pins: 2.59% (18.1 mV) on VDD and 2.65% (18.6 mV) on VSS. Both
  worst points lie at a clock leaf buffer at (174.7, 106.7) um, beside W2 at the north edge
  (``doc/fru_ir_drop_vdd.png``, drawn by ``scripts/drop_map.py`` from this run's VDD pin voltages).
* Power 58.1 mW in the workload run: 40.6 mW are the macros' estimates, 2.8 mW the clock and 1.1 mW
  leakage.
* 52,438 placed cells (taps and fill excluded), of which 6,381 are hold buffers; 8,609 um2 of cells,
  60.3% utilization, 655,844 um of signal wire, 0 router and 0 DRC violations.
* Mutants: 29 of 30 caught over all modules and 19 of 20 in control logic (the same two survivors as
  before); coverage 100% of lines and branches.

Before and after
----------------

=========================== =============== ===============
Figure                      SO2/SO3 (F1)    SO4 (F2)
=========================== =============== ===============
Setup, func SS              +53.0 ps        +52.9 ps
Hold, func FF               +7.5 ps         +11.8 ps
Port-register skew, SS      17.2 ps         23.9 ps
Clock slew, TT              48.1 ps         51.6 ps
IR drop VDD / VSS           2.56% / 2.38%   2.59% / 2.65%
Power                       57.8 mW         58.1 mW
Placed cells                49,241          52,438
Signal wire                 616,088 um      655,844 um
Port register to its pin    up to 190 um    up to 27 um
=========================== =============== ===============

What was not judged here
------------------------

* The SRAM timing and power rest on the macros' typical views and the specification's estimates.
* DRC and LVS take the macros as their LEF pins, since they have no layout, and the kit has no LVS
  deck for devices, so the check traced metal to the cells' pins.
* The locked limits were compared in the working tree by ``signoff lock`` (LOCK PASS), not in the
  clone.
