ECO 1
=====

ECO 1 lets the router's buffer for each egress port hold up to 511 flits. Release 1.0 counts egress
credits in 8 bits, so the 256th credit of the chip's 256-flit buffers wraps the counter to 0 and the
port never sends again. The fix is metal-only, made with the spare cells of layout F4, and becomes
release 1.1 (layout F4-E1).

The frozen sources in ``rtl/`` and ``tb/`` and the flow in ``flow/`` are left as they are, so that
``make final`` still rebuilds F4. ``make eco_src`` copies ``rtl/`` and ``tb/`` to ``build/eco1/src``
and applies the patches here, without fuzz. ``design.json`` in this folder lists the patched copy,
and the sign-off configuration ``signoff/fru_eco1.toml`` names it.

Patches
-------

``rtl.patch``
  Widens the egress credit counter ``credits`` of ``fru_egress`` from 8 to 9 bits. The low bits
  count as before, so the increment, decrement, zero test and overflow assertion follow from the
  width alone.

``bench.patch``
  Adds the run ``router_depth``, whose ``+depth`` sets the router's buffer depth D (1 to 511). After
  reset the block holds all D credits before any traffic is offered. With the router stalled, each
  egress port must deliver exactly D flits and then nothing for 64 edges while more flits for it wait
  in the block. The router then frees a slot every edge, and each port must deliver 512 flits in
  512 edges (``FIGURE egress_flits_per_kcycle``). The bench's check at every edge, that no flit
  leaves without a credit, covers these runs too. The run ends with twelve slots of bank 0 opened
  and merged one partial an edge, behind which a forwarded flit must leave at t + 7, which catches
  a spare-entry fault that no earlier run showed. The ten runs of release 1.0 are unchanged.

Stage
-----

``eco1.tcl`` is the stage on F4's routed database. It finds every object by query: the counter's
registers by name, its zero test, all-ones chain, send, increment and decrement terms and the reset
through their pins, and the spares by name from F4's spare-cell list, the nearest groups first.
Each port takes 12 or 14 gates and one scan flop, 28 spares in all. The new flop goes into the scan
chain between the two directly joined flops of its own clock leaf that lie nearest to it, and the
stage writes the new chain order. Only the touched nets are rerouted. ``eco1_report.tcl`` runs in the flow's final
report and marks the used spares in the spare-cell list.

=============================== ==============================================================
Command                         What it does
=============================== ==============================================================
``make eco_src``                Patched copy of the sources
``make eco_sim``                Every run of the patched bench in the simulator
``make eco_synth``              The patched RTL through the frozen synthesis script
``make eco_layout``             The ECO stage, final report and GDS of F4-E1
``make eco_paths``              Worst setup and hold through every rewired pin, F4 and F4-E1
``make eco_cases``              Fault cases of the spare and scan exemptions on F4-E1
``make eco_signoff``            The project's checks of F4-E1, its views and its sign-off run
=============================== ==============================================================
