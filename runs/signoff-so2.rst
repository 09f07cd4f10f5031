Whole sign-off run SO2 on layout F1: SIGNOFF PASS
=================================================

F1 is the layout flow run by ``make final`` from the RTL as it stands at RTL freeze: synthesis,
floorplan, placement, clock tree, routing and the final report, with six threads. SO2 ran every
check of ``signoff run signoff/fru.toml`` on it with ``--record``, which wrote ``runs/signoff.csv``.

::

  PASS  lock, placement, grid, size, structure, design
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
        note: paths that touch fakeram_256x128, fakeregfile_128x64 are estimates: the timing views are typical only
  PASS  crossings, lvs, macros, coverage, routing
  PASS  bench        13 of 13 items passed
  PASS  power, gatesim
  PASS  ir           2 of 2 items passed
        note: static, with ideal supplies: VDD over its 11 pin shapes on M9; VSS over its 11 pin shapes on M9
  PASS  drc, mutants, exceptions, constrained, clocks, sdc, goals
  SIGNOFF PASS fru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst paths
-----------

======================== ============ ======================================================================
Item                     Slack        Path
======================== ============ ======================================================================
setup/func/SS            +53.0 ps     bank 2 ``read_select[11]`` to ``u_file.g_entry[2].word[79]`` (the
                                      accumulate loop)
hold/func/FF             +7.5 ps      ingress 3 FIFO word to ingress 2 FIFO word, scan input (SI)
output_hold/func/FF      +34.3 ps     ``u_egress1.out_flit[67]`` to ``out1_flit[67]``
setup/shift/SS           +4.70 ns     ``scan_en`` to a result FIFO flop's SE pin
hold/shift/FF            +7.5 ps      as hold/func/FF
======================== ============ ======================================================================

Other figures
-------------

* Clocks: router-port registers within 17.2 ps of the mean arrival at SS (bar 47.2 ps), 14.7 ps at TT
  and 13.6 ps at FF; clock slew 48.1 ps at TT (limit 60). The flow's own clock report gives register
  arrivals of 237.0 to 310.8 ps at SS (mean 261.7 ps, skew 73.8 ps) and 134.2 to 187.8 ps at FF; the
  latest registers are the file's, whose leaf buffers stand outside the region.
* Static IR drop: 2.56% (17.9 mV) on VDD and 2.38% (16.7 mV) on VSS at the typical corner, with the
  workload's activity and the specification's macro powers, the block fed over its M9 pins. The worst
  point lies in the channel between the two pairs of queue macros (drawn by ``make drop_map``; the
  map in ``doc/`` is now that of run SO4). The chip's grid up to the block's pins adds to this figure.
* Power 57.8 mW in the workload run, of which 40.6 mW are the macros' estimates and 1.1 mW leakage.
* 49,241 placed cells (taps and fill excluded), 59.4% utilization, 616,088 um of signal wire, 0
  router violations, 0 DRC violations.
* Mutants: 29 of 30 caught over all modules and 19 of 20 in control logic; coverage 100% of lines and
  branches.

What was not judged here
------------------------

* The SRAM timing and power rest on the macros' typical views and the specification's estimates.
* DRC and LVS take the macros as their LEF pins, since they have no layout, and the kit has no LVS
  deck for devices, so the check traced metal to the cells' pins.
* The own checks ran beside it: the floorplan, region and scan check on the routed database, the scan
  shift simulation through all eight chains and the four-state simulation of all ten bench runs, all
  passing.
