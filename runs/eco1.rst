ECO 1: a ninth egress credit bit in spare cells (EC1 to EC4, SO9 to SO14)
=========================================================================

Chip integration fixed the router's buffer for each egress port at 256 flits. Release 1.0 counts
egress credits in 8 bits, so the 256th credit after reset wraps the counter to 0 and the port never
sends again. The fix had to be metal-only on F4, the released database, and became layout F4-E1.

Cause
-----

The new ``router_depth`` runs of the bench patch fail on the 1.0 RTL. The project's simulator gives,
at a depth of 256 and of 511::

    ERROR: rtl/fru_egress.sv:140: [ProcAssertFail] immediate assertion failed
           Time: 252253  Scope: fru_tb.dut.u_egress0
    BENCH FAIL edge 1072: out0: 0 flits with the router stalled, expected its depth 256
    BENCH FAIL edge 1808: out0: 255 flits with the router stalled, expected its depth 511

and the same for ``out1``. The assertion is the RTL's own overflow check. The bench's count fails
without it too, and Verilator, in which sign-off runs the bench, stops at the same assertion.

Logic
-----

The patched counter is ``credits[8:0]``. Its low eight bits count as before, so the change at gate
level is the carry out of them, the borrow into them and the test for zero. With ``b`` the new bit,
``z`` the zero test of the low bits, ``o`` their all-ones test, ``i`` the credit register and ``s``
the send term::

    next b  = !rst & (b ^ (i & !s & o  |  s & !i & z))
    nonzero = !z | b

The stage reuses the counter's own terms, found through the registers' pins: the AND tree over the
inverted count bits for ``z``, the widest OR chain of the increment for most of ``o``, the AND gate
of the decrement ``s & !i`` and the NOR or OR of the increment beside it, and the reset input of
``out_valid``'s gate, traced back to the reset register. Every load of the old nonzero term and of
``z`` outside the counter's own logic (send, queue write and read, the clock gate's enable) moves to
the nine-bit terms.

=========== ================================================================ ============
Port        Gates                                                            Spares
=========== ================================================================ ============
egress 0    NAND2 and AO22 for the nine-bit tests, INV, 2 NOR2, NAND2 and    groups 43,
            NOR2 for the carry, AOI21, XOR2 and AO22 for the next state,     44 and 42,
            INV, NAND2, INV and OAI21 for bit 7, SDFHx1 for the new bit      15 cells
egress 1    the same, with the increment's OR reused and the carry's last    groups 33,
            gate an inverter, and bit 7's old next state taken inverted      39, 26 and
            from its driver                                                  27, 13 cells
=========== ================================================================ ============

The 28 used spares are marked ``used`` in the spare-cell list of F4-E1. No tie cell was put to use,
since the inputs that a gate does not use stay on their own tie cell.

Each new flop sits on the clock leaf that it had in F4, and goes into the chain between the two
directly joined flops of that leaf that lie nearest to it: ``spare_44_flop`` between
``u_egress0.credits[4]`` and ``credits[5]`` in chain 0, and ``spare_26_flop`` between
``u_egress1.u_arbiter.above[0]`` and ``u_config.older[6]`` in chain 7. The stage writes the new
chain order, with chains 0 and 7 one flop longer (1,516 and 1,515).

Runs
----

EC1 fed the carry's NOR from the credit registers' QN directly. Their net then ran 100 um across the
block to the spare group, and the flow's final report put ``u_egress0.credit_in`` to ``scan_out[3]``
(the chain's last flop to its port, 380 ps of output delay) at -58.3 ps, with 208 ps from clock to
QN. EC2 took the counter's own increment and decrement terms instead, which lie beside the counter,
and the flow's estimate came back to +25.7 ps.

SO9 (``--only frozen,goals,structure,slack,antenna,routing,placement``) passed every check on EC2,
with setup +33.5 ps at SS and hold +9.2 ps at FF. The whole run SO10 then failed equivalence::

    FAIL  equiv        5 of 6 items passed, 807 s
            fail registers: 2 of 12120 registers' next states differ from the synthesised netlist:
            u_egress0.credits[7], u_egress1.credits[7]

Synthesis of the 8-bit counter could take a decrement to imply a nonzero count, so its bit 7 goes
to 0 whenever a decrement meets bits 6 to 0 at zero. With a ninth bit the step from 256 to 255 is
such a decrement and must set bit 7. EC3 added ``next bit 7 = old next | (s & !i & z & !rst)`` in an
OAI21. Its NAND2 was the fourth load on ``z`` and came from a group 40 um away, and the flow's worst
setup fell to +15.2 ps, on ``z`` through the zero test's AO22 into the queue's clock gate. EC4 takes
the nonzero and zero gates from the spares nearest their loads, at the queue control, so that ``z``
runs toward its old loads as before, and the flow's estimate came back to +29.4 ps on the counter
readout path of F4 (+29.6 in F4). SO11 (``--only equiv,rtl,frozen,slack,gatesim,routing``) passed
every check on EC4, which is F4-E1. The whole run SO12 passed 30 checks and wrote the record, and
the release run SO13 passed 31, with the lock, the rebuilt views and the record compared::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fru_eco1: 31 passed; not applicable: antenna, levels, faults

The project's own equivalence checker ran on the routed netlists of EC2 and of F4-E1 against the
patched RTL, 30 minutes each on four threads, and both runs ended undecided (``tools/README.rst``
gives the lines), so it is not a step of the fix. Sign-off's equiv and rtl checks prove F4-E1.

Frozen layout
-------------

Sign-off's frozen check compares F4-E1 with F4's DEF. It kept ports, clock tree, placement, base
layers, pins, pin order and outline in every run from SO9 on, and in SO12::

    PASS  frozen       7 of 7 items passed, 243 s
        ports 0 changes, clock_tree 0 changes, placement 0 changes, base_layers 0 changes,
        pins 0 changes, pin_order 0 changes, outline 0 changes
    PASS  goals        7 of 7 items passed, 0 s
        cells_added 0 (at most 0), cells_removed 0, cells_moved 0, cells_resized 0
    PASS  equiv        6 of 6 items passed, 398 s
        registers 12120 of 12120 registers' next states proved equal to the synthesised netlist

====================== ======== ========
Figure                 F4       F4-E1
====================== ======== ========
Cells added            -        0
Cells removed          -        0
Cells moved            -        0
Cells resized          -        0
Nets rerouted          -        63
Spares used            0        28
Scan flops             12,116   12,118
====================== ======== ========

The stage touched 62 nets. The router moved one more. Detailed routing of the touched nets took
about two seconds and ended with no violation.

Timing
------

Sign-off's slack of F4 (SO7) and F4-E1 (SO12), in ps:

=============== ================= ================= ================= =================
Mode, corner    Setup F4          Setup F4-E1       Hold F4           Hold F4-E1
=============== ================= ================= ================= =================
func, SS        +35.9             +35.7             +22.1             +22.1
func, TT        +278.1            +278.0            +15.7             +15.7
func, FF        +380.0            +378.4            +9.3              +9.2
shift, SS       +4,820            +4,821            +22.1             +22.1
shift, TT       +5,290            +5,291            +15.7             +15.7
shift, FF       +5,550            +5,551            +9.3              +9.2
=============== ================= ================= ================= =================

The worst setup path at SS is F4's, the counter readout into egress 0's queue macro (an estimate,
since the macro has a typical view only), 0.2 ps lower after rerouting beside it. The worst hold
path is F4's too, a scan input in bank 1's result FIFO. At FF the worst setup is the output path
from ``u_egress0.credit_in`` to ``scan_out[3]``, as in F4, 1.6 ps lower. No pin of that path was
rewired, and we did not trace which of its wires the router moved.

The paths through every rewired pin, F4 against F4-E1, from ``make eco_paths`` (the flow's own
extraction, one corner a session, run EC4). Each figure is the worst slack through the pin in the
functional mode, in ps, and a dash marks a pin that no constrained path crossed in F4 (a tied spare
input). TT lies between the two. The shift mode gives the same hold figures, and setup above 9 ns.

======================================== ============= ============= ============= =============
Pin                                      Setup SS      Setup FF      Hold SS       Hold FF
======================================== ============= ============= ============= =============
``remap8933/A1``                         130.3 / 83.5  488.3 / 466.7 275.5 / 260.4 127.3 / 119.7
``remap8945/A``                          129.2 / 82.1  504.6 / 483.0 230.3 / 222.0 107.5 / 103.0
``u_config.older[6]/SI``                 743.9 / 760.4 829.2 / 836.6 93.4 / 81.3   44.1 / 37.0
``u_egress0._1161_/A``                   120.4 / 87.9  499.2 / 482.1 253.3 / 247.6 116.0 / 116.4
``u_egress0._1167_/A2``                  118.1 / 46.6  502.7 / 466.2 235.7 / 270.7 107.3 / 129.0
``u_egress0._2078_/A1``                  186.3 / 135.2 547.0 / 518.9 261.5 / 252.5 121.3 / 119.4
``u_egress0._2078_/B1``                  182.2 / 128.9 544.4 / 514.6 260.2 / 253.0 120.9 / 120.0
``u_egress0._2124_/A2``                  496.7 / 425.5 705.5 / 669.0 137.5 / 172.2 61.5 / 83.0
``u_egress0.credits[5]/SI``              800.3 / 736.1 854.2 / 825.9 53.4 / 98.6   22.0 / 47.9
``u_egress0.credits[7]/D``               155.6 / 84.8  504.7 / 471.7 80.9 / 131.9  34.8 / 59.7
``u_egress1._1793_/A1``                  261.6 / 165.5 594.4 / 549.9 242.3 / 231.4 119.5 / 114.1
``u_egress1._1793_/B1``                  258.5 / 159.9 592.1 / 546.0 238.7 / 230.3 118.3 / 114.3
``u_egress1._1834_/A2``                  568.2 / 490.3 742.3 / 705.1 161.4 / 159.3 72.3 / 73.2
``u_egress1.credits[7]/D``               125.0 / 79.0  518.6 / 497.3 109.9 / 155.8 49.7 / 70.6
``spare_26_flop/D``                      - / 129.1     - / 520.5     - / 149.2     - / 68.9
``spare_26_flop/SI``                     - / 751.7     - / 833.2     - / 87.7      - / 40.2
``spare_44_flop/D``                      - / 123.8     - / 479.5     - / 147.2     - / 64.8
``spare_44_flop/SI``                     - / 794.5     - / 852.3     - / 56.9      - / 23.1
======================================== ============= ============= ============= =============

The worst touched path after the fix is ``z`` into the queue's clock gate through
``u_egress0._1167_`` (+46.6 ps at SS by the flow's estimate, from +118.1). The scan links into
and out of the new flops keep at least 23.1 ps of hold at FF.

What was not run
----------------

The stage was not run with another thread count. In the clean-clone run SO14 it gave the same DEF
as the working tree, and F4-E1 passed its release run there too::

    SIGNOFF PASS fru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fru_eco1: 31 passed; not applicable: antenna, levels, faults

The project's own equivalence checker gave no answer on the fixed netlist, as above. The
``router_depth`` runs were seen to fail on the 1.0 RTL in the project's simulator and in Verilator,
but not on F4's netlist.
