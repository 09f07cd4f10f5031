Port regions: router port registers over their pins
===================================================

Runs E1, E2 and F2 changed the floor plan after the first signed-off layout F1. H1 tried delay
cells for hold repair and was not taken.

What was seen on F1
-------------------

A unit map of F1's final DEF (``scripts/unit_map.py``) and a trace from each ingress pin to its port
register showed that 236 of the 512 ingress port registers lay 20 to 190 um from their pins. The
placer had sliced the crossbar by bit along the whole south edge: the bit slices of ingress 0 sat in
the east and those of ingress 3 in the west, with the port wires running the other way, for example

::

  in1_flit[72]  pin at x = 67.0 um  ->  INVx1 pair at x = 158.4 um  ->  port register at x = 192.7 um

Timing was met (+53 ps at SS), but the plan puts each ingress unit above its pins, the input budget
counts on a short wire from pin to register, and these wires crowded the strip under the queue
macros, where global routing ended with 3 edges over capacity.

Runs
----

E1 put each router port's 130 registers (found by tracing from the pins, not by name) in an
inclusive region over that port's pins. The port registers then lay within 34 um of their pins, but
the skid FIFOs stayed in the bit slices, so every port register drove five loads across the block:
46 gcell edges over capacity and 11.5% SLVT.

E2 put each ingress unit whole (port register, skid FIFO and credit logic, about 830 cells) in its
port's region, 37.2 x 13.5 um over the pins, so the flits cross the block once, from the FIFO heads
to the crossbar. The overflow fell to 11 edges, all horizontal, at the outer edges of the queue
macros between y = 0.5 and 36 um: the macros block M2 and M4 over their height, and what crosses
between the halves passes over them on M6 or under them in a strip of 5.4 um.

F2 raised the queue macros to 10.8 um above the core edge, so the strip under them is twice as deep,
and the file region, which starts above them, became 56.9 x 61.6 um (13.7% of the core, filled to
60%). Global routing then ended with no overflow before repair and 3 edges by one track after it,
which detailed routing cleared. Hold was repaired to 15 ps instead of 10 ps, so that about 10 ps
remain at sign-off for the chip's flat timing. This took 2,533 more hold buffers.

H1 was F2 with the HB delay cells allowed for hold repair (the platform's bar on ``*xp*`` cells keeps
them out). It used 5,714 hold cells instead of 6,381, with 3.7 ps less setup slack, 1 ps less hold
slack and more SLVT, so it was not taken.

================= ========= ========= ========== ========== ======== ======== ============ ========
Run               Overflow  Overflow  Wire       Setup SS   Hold FF  Cells    Hold cells   SLVT
                  first GR  after     (um, GR)   (ps)       (ps)
                            repair
================= ========= ========= ========== ========== ======== ======== ============ ========
F1                3         3         741,667    +45.4      +8.2     49,241   -            6.3%
E1                46        32        783,787    +62.2      +8.7     50,319   3,649        11.5%
E2                11        1         784,492    +41.3      +5.9     49,409   3,848        9.4%
F2                0         3         783,282    +44.3      +12.3    52,438   6,381        6.4%
H1                0         4         -          +40.7      +11.3    51,750   5,714        7.6%
================= ========= ========= ========== ========== ======== ======== ============ ========

Setup and hold here are the flow's final report on the extracted layout, not sign-off's. All five
routed with no violations. Port registers of F2 lie at most 27 um (in x) from their own pins, against
190 um in F1, and the floor plan check now holds every one of the 780 to its port's box (and fails
when one is moved out, tests/cases/floorplan).

What this costs
---------------

The wire grew by 5.6%, since the crossbar now takes all four FIFO heads from the two ends of the
block. The crossbar paths became the worst before repair (-112 ps at SS after global routing, on
``u_crossbar.g_bank[2].u_queue.head_word``), and gate sizing alone brought them to +9.7 ps.
