FRU interface
=============

The force return merge unit (``fru``) takes force partials from the torus router on four ingress ports,
merges partials of the same atom and time step in a window of 1,024 slots, and returns merged and
unmerged flits to the router on two egress ports. Everything here is seen at the block's ports, so a
testbench can be written from this page and the reference model alone.

Ports
-----

All ports are synchronous to the rising edge of ``clk``. Inputs go straight to a register, and every
output comes from a register.

==================== ====== ======= ==================================================
Port                 Dir    Width   Function
==================== ====== ======= ==================================================
``clk``              in     1       Clock, 943 ps
``rst_n``            in     1       Reset, active low, synchronous to ``clk``
``in<n>_valid``      in     1       Ingress n (0 to 3) carries a flit this cycle
``in<n>_flit``       in     128     Ingress flit
``in<n>_credit``     out    1       One ingress buffer slot has been freed
``out<n>_valid``     out    1       Egress n (0 to 1) carries a flit this cycle
``out<n>_flit``      out    128     Egress flit
``out<n>_credit``    in     1       The router has freed one slot of its buffer for egress n
``scan_en``          in     1       Scan shift enable, 0 in functional operation
``scan_in``          in     8       Scan chain inputs
``scan_out``         out    8       Scan chain outputs
==================== ====== ======= ==================================================

A transfer takes place at every rising edge at which ``valid`` is sampled high. "Edge t" below means
the t-th rising edge of ``clk``. ``out<n>_flit`` carries no meaning while ``out<n>_valid`` is 0, but
it is never unknown once the reset has acted.

Flit format
-----------

========= ====================================================
Bits      Field
========= ====================================================
127:108   Atom ID
107:104   Remaining count R
103:100   Step tag
99:96     Type
95:64     Force z, two's complement
63:32     Force y, two's complement
31:0      Force x, two's complement
========= ====================================================

====== ================= ====================================================================
Type   Name              Handling
====== ================= ====================================================================
0x0    PARTIAL           Merge candidate if R is nonzero and the window is enabled
0x1    FLUSHED           Partial sum emitted by a flush, always forwarded unmerged
0x2-B  (other traffic)   Forwarded unmerged
0xC    CONFIG_WRITE      Configuration packet on ingress 0, forwarded unmerged elsewhere
0xD    CONFIG_FLUSH      Configuration packet on ingress 0, forwarded unmerged elsewhere
0xE    CONFIG_READ       Configuration packet on ingress 0, forwarded unmerged elsewhere
0xF    COUNTERS          Counter readout reply, always forwarded unmerged
====== ================= ====================================================================

A flit that is forwarded unmerged leaves exactly as it arrived, all 128 bits unchanged.

Bank, slot and egress port
--------------------------

Every flit that enters the window, merge candidate or not, is steered by its atom ID. With
``hash_select`` = 0 the window index is ``atom[9:0]``, and with ``hash_select`` = 1 it is
``atom[9:0] ^ atom[19:10]``. The bank is ``index[1:0]`` and the slot is ``index[9:2]``. Banks 0 and
1 send to egress 0, banks 2 and 3 to egress 1, so every flit of one atom leaves on the same egress
port while the hash select is unchanged.

Merge rule
----------

Remaining count R is the number of partials, this one included, that still have to be merged for the
atom at this step. Every contributor of an atom sends the same R. A slot holds a valid bit, atom ID,
step tag, remaining count and three 32-bit sums. A merge candidate P (atom A, step S, count R, forces
F) that reaches its slot is handled as follows.

============================================== ==========================================================
Slot state                                     Outcome
============================================== ==========================================================
Empty, R = 1                                   P leaves at once as a completed sum; the slot stays empty
Empty, R > 1                                   The slot takes A, S, count R - 1 and sums F; nothing leaves
Holds A and S, count C                         Sums += F and count becomes C - 1; P's own R is ignored
... and C - 1 = 0                              The completed sum leaves and the slot is emptied
Holds another atom, or A at another step       P is forwarded unmerged; the slot is unchanged
============================================== ==========================================================

A completed sum leaves as type PARTIAL with count 0, the atom ID and step tag of the slot, and the
three sums, so a later FRU forwards it unmerged. Sums wrap modulo 2^32. The slot's count governs once
the slot exists, so a partial with a different R merges like any other.

Flits that are not merge candidates (any type other than PARTIAL, PARTIAL with R = 0, and every flit
while the window is disabled) pass through the same bank pipeline and are forwarded unmerged.

The sum of the forces of every flit that leaves for an atom and step equals the sum of the partials
that entered for it, modulo 2^32, in any arrival order. Which partials merge and which are forwarded
unmerged can depend on arrival order when two atoms share a slot. Without such a collision, and with
no flush or setting change in between, the R partials of an atom leave as exactly one completed sum.

Step tag reuse
^^^^^^^^^^^^^^

A slot that opened for an atom whose other contributors were all forwarded unmerged stays occupied
until a flush. The step tag is only 4 bits, so the router must send CONFIG_FLUSH on ingress 0 after
the last partial of each step and before the same step tag is sent again. Without it, a partial 16
steps later can merge into a stale slot.

Latency
-------

Without contention (empty pipelines, egress credit available) a flit sampled on ``in<n>_valid`` at edge
t is sampled by the router on ``out<m>_valid`` at edge t + 7 if it is forwarded unmerged or completes
an atom that opened earlier. Four partials of one atom sampled on four ingress ports at the same edge
pass the crossbar one a cycle, and the completed sum is sampled at edge t + 10. The latency bound is
10 edges for any flit that completes its atom or is forwarded unmerged without contention.

A partial that follows another into the same slot at the next edge accumulates without a stall, so one
bank merges one partial a cycle while its partials hit the accumulator file, and one every other cycle
when each needs an SRAM read. A flit sampled one to three edges after a partial that took a file
entry in the same bank can wait for the bank's spare entry or for that entry's write-back. It is then
sampled at t + 8 or t + 9, still within the bound.

Egress sustains one flit an edge while the router returns credits and both of its banks have flits
for it. One bank sends at most four flits in five edges. ``out<n>_credit`` is registered at the port,
so a credit can be used about four edges after the flit that it answers was sent. The router's buffer
must therefore hold at least 4 + d flits for full rate, where d is the router's credit delay defined
under Credits.

Credits
-------

Credits count flits. Each credit is a one-cycle pulse, and a sender's counter resets to 0.

* Ingress. The FRU holds ``SKID_DEPTH`` = 4 flits on each ingress port. After reset and the window
  clear it pulses ``in<n>_credit`` once in each of four consecutive cycles, and later once for every
  flit that leaves the port's buffer. The router may drive ``in<n>_valid`` only while its counter is
  above 0, and may do so in the cycle right after the edge at which it sampled its first credit.
* Egress. The router pulses ``out<n>_credit`` once for each free slot of its buffer, starting from its
  buffer depth after reset. The FRU drives ``out<n>_valid`` only while its counter for port n is above
  0. From release 1.1 the counter is 9 bits wide, so the router's buffer for one egress port may hold
  any depth D from 1 to 511 flits. With the router stalled the FRU sends exactly D flits and stops,
  and from a depth of four flits plus the router's credit delay (d, when the FRU samples the credit
  for a flit that the router sampled at edge e at edge e + 1 + d) up to 511 it sustains one flit an
  edge. Release 1.0 counted 8 bits and allowed at most 255 flits (*FRU releases*, "Release 1.0").

Reset
-----

``rst_n`` is registered twice and then resets the whole block. Let edge r be the first edge at which
``rst_n`` is sampled high after a reset.

* ``rst_n`` must be low for at least 4 consecutive edges. The router's port counters and buffers for
  this FRU must be held in reset for as long as ``rst_n`` is low. Flits and credits that the FRU
  sends while ``rst_n`` is low must be discarded by the router.
* Let edge k be the first edge at which ``rst_n`` is sampled low. The internal reset clears the
  output registers at edge k + 2, so ``in<n>_credit`` and ``out<n>_valid`` are sampled 0 from edge
  k + 3 until the window clear is done, and ``in<n>_valid`` is ignored from edge k + 2.
* ``out<n>_credit`` is counted from edge r + 2 on. The router must not pulse it before edge r + 2.
* From edge r + 2 the FRU clears all 256 slots of each bank in parallel. Only then does it return the
  first ingress credits, so no flit is accepted while the window is being cleared.
* A reset of the FRU alone discards the window, the accumulator file, all queues and every flit in
  flight, and sets window enable to 1, hash select to 0 and every counter to 0.

Configuration packets
---------------------

Types 0xC to 0xE on ingress 0 are configuration packets. They are consumed by the FRU and are not
forwarded. Fields that a packet does not use are ignored.

============== ======================================================================================
Type           Operation
============== ======================================================================================
CONFIG_WRITE   Force x bit 0 sets window enable, bit 1 sets hash select
CONFIG_FLUSH   Emits every occupied slot as FLUSHED and empties the window
CONFIG_READ    Returns one COUNTERS flit on egress 0; force x bit 0 selects the page
============== ======================================================================================

A configuration packet is taken when it reaches the head of ingress 0's buffer. From then on:

1. That edge is the one at which ingress 0 samples the packet or, behind other flits, the one at
   which the last of them leaves the buffer. Flits that ingress 1 to 3 sampled at that edge or
   earlier are older than the packet, and every later flit on those ports is younger. Ingress 0 is
   stopped behind the packet, and younger flits wait in their buffers.
2. The FRU waits until every older flit has left the bank pipelines. Older merge candidates still
   merge as usual.
3. CONFIG_READ takes a snapshot of the counters and queues the reply for egress 0. CONFIG_WRITE that
   changes neither setting does nothing more. CONFIG_FLUSH, and CONFIG_WRITE that changes a setting,
   write back the accumulator file and then walk all slots of the four banks in parallel, each bank
   in ascending slot order (two cycles a slot, at least 512 cycles, longer while egress is stalled).
   Each occupied slot leaves as a FLUSHED flit and is emptied. A new setting applies after the walk.
4. The packet leaves ingress 0's buffer, its credit is returned, and all ports resume.

A FLUSHED flit has type 0x1, the slot's atom ID, step tag and remaining count, and its three sums. Every
FRU forwards it unmerged, since a partial sum cannot count as one contributor downstream. While the
window is disabled it is empty, and every flit is forwarded unmerged.

Counters
--------

The counters are 32 bits wide and wrap. A CONFIG_READ reply carries bits 127:100 of the request (atom
ID, count and step tag), type COUNTERS, and the counters of the selected page, taken after step 2
above.

===== =================================================== ==================================================
Page  Force z                                             Force y / Force x
===== =================================================== ==================================================
0     Partials in: PARTIAL flits taken from any ingress   Merges / completions
1     Unmerged forwards                                   Flush emissions / configuration packets
===== =================================================== ==================================================

* Partials in counts PARTIAL flits as they leave their ingress buffer for the crossbar, so a
  readout counts exactly the flits that are older than the packet.
* Merges counts partials added to an occupied slot, the completing one included.
* Completions counts completed sums that leave, the R = 1 case included.
* Unmerged forwards counts flits forwarded unmerged by the bank pipelines, of any type.
* Flush emissions counts FLUSHED flits emitted by walks.
* Configuration packets counts packets taken from ingress 0, the reading packet included.

Where requests meet
-------------------

==================================================== ============================================================
Case                                                 Outcome
==================================================== ============================================================
Flits of several ingress ports for one bank          Round-robin at the crossbar, at most one flit a bank a cycle
Flits of one ingress port                            Keep their order into each bank
Two partials of one atom in one slot                 Merged in crossbar order; the sum does not depend on it
Partials of two atoms for one slot                   The first to reach it opens it; the order is free
Banks 0 and 1 (and a COUNTERS reply) for egress 0    Round-robin; the order between banks is free
Flits of one bank                                    Leave in the order in which they left the bank pipeline
Configuration packet against other ports' traffic    As in Configuration packets above
==================================================== ============================================================

Wide-window derivative
----------------------

The wide-window derivative (release 1.5, configuration ``fru_2k``) has the ports, flit format, merge
rule, credits, reset, configuration packets and counters above, with a window of 2,048 slots. A user
sees these differences:

========================== ======================================== ========================================
Item                       Block (releases 1.0 to 1.4)              Wide-window derivative
========================== ======================================== ========================================
Window index               10 bits, ``atom[9:0]`` or                11 bits, ``atom[10:0]`` or
                           ``atom[9:0] ^ atom[19:10]``              ``atom[10:0] ^ {atom[19:11], atom[11:10]}``
Bank and egress port       ``index[1:0]``                           ``index[1:0]``, the same bank for every atom
Slot                       ``index[9:2]``, 256 a bank               ``index[10:2]``, 512 a bank
Atoms in flight, one slot  1,024 consecutive IDs                    2,048 consecutive IDs
each
Clear after reset          256 cycles                               256 cycles
Flush walk, no egress      512 cycles after the file's write-back   1,024 cycles after the file's write-back
back-pressure
========================== ======================================== ========================================

Under egress back-pressure the walk pauses while a bank's result FIFO is full, as in the block, so
it ends only when the router has taken the FLUSHED flits. A full window emits 2,048 of them.
