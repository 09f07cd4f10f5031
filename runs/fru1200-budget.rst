Speed grade budget: F4 timed at 833 ps (run B1)
================================================

Before any layout of the speed grade we timed the released layout F4 at 833 ps, so that the levers
are planned against measured figures and not against the plan's estimates.

Method
------

``make budget_1200`` runs ``scripts/timing_classes.tcl`` on F4's routed database with the flow's
extracted parasitics, the SS libraries, propagated clocks and ``constraints/fru_1200_func.sdc``.
It takes the worst path of every endpoint with up to 200 ps of slack and puts the endpoint in the
first class that matches:

* ports: a path from an input or to an output
* counter readout: a path that starts in ``u_counters``
* window and queue macro inputs: the pins of the four ``fakeram_256x128`` and four
  ``fakeregfile_128x64`` macros
* accumulate loop: the file entries (``u_window.u_file``)
* crossbar: ``u_crossbar``, with the four bank queues
* bank pipeline: ``u_window.g_bank`` and the tag registers
* egress: ``u_egress0`` and ``u_egress1``
* the rest

The same script at 943 ps gives the reference. The flow's extraction reads the worst path about
6 ps worse than sign-off did (+29.6 ps against +35.9 ps for the counter readout at 943 ps).

Result
------

Slack in ps at SS. "Failing" counts endpoints below zero at 833 ps.

===================== =========== ============ ========== ============ ==========
Class                 Worst, 943  Worst, 833   Failing    TNS, 833     Endpoints
===================== =========== ============ ========== ============ ==========
accumulate loop       +36.1       -73.9        1,977      -67,736      2,003
crossbar              +47.2       -62.8        389        -7,933       2,243
window macro inputs   +69.4       -40.6        3          -75          243
queue macro inputs    +49.6       -60.4        98         -2,696       228
counter readout       +29.6       -80.4        70         -3,048       102
bank pipeline         +62.3       -47.7        216        -3,585       733
egress                +56.6       -53.4        107        -2,194       291
ports                 +181.4      +71.4        0          0            15
rest                  +59.2       -50.8        43         -1,193       104
===================== =========== ============ ========== ============ ==========

In all 2,903 endpoints fail, with a TNS of -88.5 ns. The accumulate loop holds two thirds of the
failing endpoints. The plan expected about -50 ps there, -100 ps on the crossbar and about -74 ps
on the counter readout. The loop is worse and the crossbar better than expected, and the queue
macro inputs, which the plan did not budget, are as bad as the crossbar.

Worst paths
-----------

* Accumulate loop, -73.9 ps: bank 3's ``read_select[5]`` (LVT scan flop, 85 ps clock to output),
  three repair buffers (111 ps), the file's read mux in RVT (``OA222x2_R``, 67 ps), operand select,
  the 32-bit add (about 270 ps) and the write select (``AO22x2_L`` with a fan-out of 16, then
  ``AO32x1_R`` and ``AO221x1_R``, 189 ps). The launching register is clocked at 253.5 ps and the
  gated file entry at 209.7 ps, so the tree's skew costs 44 ps (less 14 ps of common path).
* Crossbar, -62.8 ps: ingress 2's ``count[0]`` to bank 1's ``head_word[64]``. The grant fans out
  through an ``OR2x4`` (27 loads) and a ``BUFx6f`` (56 loads), and the select mux is built of RVT
  ``OA332``, ``OA331``, ``AO32`` and ``AO221`` cells of 60 to 100 ps each.
* Counter readout, -80.4 ps: event counter 3 to the high queue macro's ``wdata_in[31]``, a chain of
  eleven OR gates after two full adders, then the readout select. The queue macro is clocked about
  60 ps ahead of the registers for its hold, which this path pays.
* Queue macro inputs, -60.4 ps: ingress 0's ``read_pointer[1]`` to ``wdata_in[34]``, the
  configuration decode and the readout select, ending in four RVT cells (270 ps) and the same early
  macro clock.

What it decided
---------------

* Most failing cells are RVT or LVT logic on paths of moderate depth, so the first lever is
  synthesis at 833 ps with SLVT available (G1), with SLVT flops where synthesis takes them.
* The loop's 44 ps of skew against it is the clock tree's doing, not the logic's. Useful skew on the
  launching bank registers (never on the file entries) is the lever for what remains there.
* The counter readout and the queue inputs pay the macros' early clock, which stays. They need
  their logic near egress 0's queue macros.
* The ports keep +71 ps at 833 ps and need nothing.
