Releases
========

Release 1.2
-----------

Release 1.2 is a speed grade of the block for the chip's faster bin: release 1.1's function laid
out again for 833 ps (1.2 GHz), as a drop-in for any of the six sites. The outline, pins, pin order,
layers, macro placement and supply pin shapes are 1.0's, the LEF's pins and the pin order equal
1.0's, and the cell is still named ``fru``. The layout is G2. The whole sign-off run SO16 of
``signoff/fru_1200.toml`` ended in ``SIGNOFF PASS`` with 29 checks passed and wrote the
configuration's rows into the record. The release run SO17 (``signoff run signoff/fru_1200.toml
--release`` on the release commit's working tree, with the locked limits compared) then ended in
``SIGNOFF PASS`` with 30 checks passed: lock 3 of 3, rebuilt 9 of 9 and record 17 of 17. The
release commit is 539cf1f. ``make signoff ECO_SIGNOFF_ARGS=--release SIGNOFF_1200_ARGS=--release``
from a clean clone of it with an empty HOME (run SO18) rebuilt F4, F4-E1 and G2 with the same DEFs
and views and ended in ``SIGNOFF PASS`` for all three configurations, the two releases with their
lock, rebuilt views and record compared. The budget, the layouts and the sign-off runs are recorded in
*Speed grade budget: F4 timed at 833 ps* and *Speed grade layouts G1 and G2* in ``runs/``.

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
``make signoff_1200`` runs its own checks, its views and its sign-off. ``make signoff`` signs off
all three configurations in turn.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, a metal-only fix that lets the router's buffer for each egress
port hold up to 511 flits. Chip integration fixed those buffers at 256 flits, and the 8-bit egress
credit counter of 1.0 wraps to 0 at the 256th credit, after which the port never sends again. The
layout is F4-E1: F4's routed database with 28 spare cells put to use, no cell added, removed,
moved or resized, and 63 nets rerouted. The whole sign-off run SO12 of ``signoff/fru_eco1.toml``
ended in ``SIGNOFF PASS`` and wrote its figures to the record, and the release run SO13
(``signoff run signoff/fru_eco1.toml --release`` in the working tree, with the locked limits
compared) ended in ``SIGNOFF PASS`` with lock, rebuilt, goals and record passed. The release commit
is b76afe1. ``make signoff ECO_SIGNOFF_ARGS=--release`` from a clean clone of it (run SO14) rebuilt
F4 and F4-E1 with the same DEFs and views and ended in ``SIGNOFF PASS`` for both configurations. The record of the fix is *ECO 1: a
ninth egress credit bit in spare cells* in ``runs/``.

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
``SIGNOFF PASS`` with every figure equal to the record.

Its egress credit counters are 8 bits wide, so the router's buffer for each egress port must hold at
most 255 flits. A 1.0 block must not be used with the chip's 256-flit buffers.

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

Rebuilding the views
--------------------

Every view is built from the committed files with the tools that ``tools/README.rst`` names.

======================================= ==========================================================
Command                                 What it builds
======================================= ==========================================================
``make final``                          Synthesis and the layout flow to the routed DEF and GDS
                                        in ``build/fru/final/``
``make handoff``                        Every hand-off view of F4-E1 in ``build/eco1/handoff/``,
                                        with its checks, the pin check against F4 and the
                                        consumer test of the committed views
``make update_handoff``                 Copies the small views into ``handoff/``
``make signoff``                        All of the above for F4 with its whole sign-off run, then
                                        ``make eco_signoff``, ``make signoff_1200`` and ``make
                                        signoff_compact``
``make eco_layout``                     ECO 1 on F4's routed database: DEF and GDS of F4-E1 in
                                        ``build/eco1/final/``
``make eco_signoff``                    F4-E1, its own checks and fault cases, the scan shift and
                                        four-state simulations, the views and its whole sign-off
                                        run
``make vt_mix``                         Cell count and area by Vt of the final layout
``make picture``                        The layout pictures and the unit map in ``doc/``
``make throughput``                     The workload at 8 and 24 accumulator entries
``make final_1200``                     Synthesis at 833 ps and the layout flow to the speed
                                        grade's DEF and GDS in ``build/fru_1200/final/``
``make handoff_1200``                   Every view of the speed grade in
                                        ``build/fru_1200/handoff/``, with the checks, the pin
                                        check against F4 and the consumer test at 833 ps
``make update_handoff_1200``            Copies the speed grade's small views into
                                        ``handoff/fru_1200/``
``make signoff_1200``                   The speed grade, its own checks and fault cases, the scan
                                        shift and four-state simulations, the views and its whole
                                        sign-off run
``make budget_1200``                    F4 timed at 833 ps by endpoint class
``make leakage_1200``                   Leakage at TT of F4 and of the speed grade
``make final_compact``                  The compact's layout flow from ECO 1's netlist to its DEF
                                        and GDS in ``build/fru_compact/final/``
``make handoff_compact``                Every view of the compact in
                                        ``build/fru_compact/handoff/``, with the checks, the pin
                                        check against the edge table and the consumer test
``make update_handoff_compact``         Copies the compact's small views into
                                        ``handoff/fru_compact/``
``make signoff_compact``                The compact, its own checks and fault cases, the scan shift
                                        and four-state simulations, the views and its whole
                                        sign-off run
``make grt_compact``                    The compact's fill by zone, worst paths by class at
                                        global route and placed drop estimate, beside F4's
======================================= ==========================================================

The layout flow and the ECO stage repeat themselves byte for byte at a fixed thread count, so the
DEF, netlist and SPEF of a rebuild equal the released ones, and the GDS does too once its dates are
cleared. A rebuilt netlist, SPEF or GDS can be compared with ``handoff/SHA256SUMS`` by ``sha256sum
-c`` in ``build/eco1/handoff/``, and the speed grade's with ``handoff/fru_1200/SHA256SUMS`` in
``build/fru_1200/handoff/``, and the compact's with ``handoff/fru_compact/SHA256SUMS`` in
``build/fru_compact/handoff/``. The whole sign-off runs of ``signoff/fru_eco1.toml``,
``signoff/fru_1200.toml`` and ``signoff/fru_compact.toml`` compare the small views with
``handoff/``, ``handoff/fru_1200/`` and ``handoff/fru_compact/``.

What stays open
---------------

Nothing is open: ``signoff/pending`` does not exist, and ``tb/pending`` holds only the locked row
``*``, which names no check. The known weaknesses are listed in the
README, section "Open items and known weaknesses".
