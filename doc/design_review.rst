FRU design review
=================

The plan of the FRU was reviewed before design work, by working concrete cases through it step by
step: area and pins against the floorplan, timing budgets across corners, the clock and power plans,
and the hazards of the merge window. Only faults that could be shown with a failing case were kept.
Each finding below was worked through against the plan and holds, and the plan was fixed before
design work started. DR-12 to DR-15 came from a second reading of the fixed plan. Fixes that change
what the router sees are stated in *FRU interface*, and the others in *FRU block specification*. A
later change to the architecture is reviewed in the same way and added here.

.. list-table::
   :header-rows: 1
   :widths: 12 40 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1 File entry tagged by the new atom
     - Slot k holds atom C. A partial of atom A misses, takes an entry tagged A and starts the read
       of k, and a second partial of A hits that entry at B0. The first finds C in the SRAM word, so
       the entry is never loaded, the second adds into stale data and the write-back loses C's sum.
     - high
     - The file is looked up by bank and slot. An entry takes the slot's whole word, whatever atom it
       holds, and B2 merges only when atom and step match the entry, otherwise forwarding unmerged.
     - collide (slot held by C, two back-to-back partials of A, C's sum intact at the next flush),
       window ownership models
   * - DR-2 File write port conflict
     - A hit followed by a miss on one bank, or two misses, makes B1's fill and B2's accumulate write
       the bank's one file write port in the same cycle. A write-back read meets B2's read as well.
     - high
     - B1 only registers the SRAM word. B2 selects that word or the entry and writes once a cycle. A
       write-back reads when B2 does not, or takes the value that B2 writes.
     - collide (hit, miss, miss back to back on one bank), random
   * - DR-3 Egress loser overwritten
     - Banks 0 and 1 finish in the same cycle. The loser's result register is overwritten by its
       next B2 result, and the SRAM word that B1 held is gone.
     - high
     - Each bank has a 4-flit result FIFO. B0 admits a flit only with room for it and for every flit
       in B0 to B2, so B1 and B2 never stall.
     - egress (both banks of one egress finish together, credits withheld and then released)
   * - DR-4 Flush walk against a pending write-back
     - An entry holds c1 + c2 for a slot whose SRAM word still holds c1. The walk emits c1 and clears
       the slot, then the entry's write-back re-creates it and c1 leaves twice. A write-back that
       lands mid-walk can lose c1 + c2 instead.
     - high
     - For a flush, write-backs take priority and the walk starts only when the file is empty.
     - flush (entries waiting for write-back at the decode), window ownership models
   * - DR-5 Window contents survive reset
     - The SRAMs have no reset. After a reset in mid-traffic a new partial merges into a sum from
       before the reset, and after power-up the first flush emits random slots.
     - high
     - Every slot of the four banks is cleared after reset, and ingress credits are returned only
       when the clear is done.
     - reset (occupied slots, reset, then a flush from which nothing older leaves), four-state
       simulation after reset
   * - DR-6 Flushed sums merged again
     - The first plan sent a flushed sum c1 + c2 as PARTIAL with R = 3. The next FRU counts it as one contributor,
       so the atom never completes, or completes only in some arrival orders.
     - high
     - A flushed sum leaves as type FLUSHED with the slot's remaining count, and every FRU forwards
       it unmerged.
     - flush (FLUSHED flits fed back in), random
   * - DR-7 Egress credits lost in the reset lag
     - The router returns credits from the edge at which ``rst_n`` rises, while the FRU ignores them
       for two more cycles. A router buffer of 2 flits or fewer deadlocks egress, and a deeper one
       loses credits.
     - high
     - The FRU counts egress credits from the third cycle after ``rst_n`` rises, and the router may
       not return one earlier.
     - reset (first credit at the earliest allowed edge, egress reaches full rate)
   * - DR-8 Kit macro models differ from the macros
     - The 256x128 model ORs a write into the old word, so a reused slot keeps old bits. The 128x64
       register-file model has single-port pins.
     - medium
     - Our own models of both macros sit behind the wrappers and serve the testbench and every
       netlist simulation.
     - every run on RTL and netlists, collide (slot reused by another atom)
   * - DR-9 Flop delay taken from SLVT
     - The first logic budget of 760 ps used SLVT flop figures (75 to 97 ps). At SS, LVT flops take
       95 to 120 ps and RVT flops 125 to 160 ps.
     - medium
     - LVT flops are budgeted at 120 ps, which leaves about 720 ps. SLVT is kept for repair.
     - placed timing at SS with scan flops
   * - DR-10 Scan enable never timed
     - With ``scan_en`` held at 0 in ``func`` and at 1 in ``shift`` it is constant in every mode, so
       its tree to the scan flops and clock gates is never timed. Sign-off also refuses an inserted
       enable that is constant in every mode.
     - medium
     - ``shift`` leaves ``scan_en`` free, timed as an input on the 10 ns clock. ``func`` holds it
       at 0.
     - sign-off sdc and constrained checks in both modes
   * - DR-11 No latency margin
     - Four partials of one atom arriving in one cycle cross the crossbar one a cycle, so the last
       reaches the egress pins at exactly 10 cycles. Any stage added to the bank pipeline breaks the
       bound.
     - medium
     - This case sets the latency budget, and no stage is added to the bank pipeline.
     - latency (a lone partial at 7 cycles, a one-atom burst at 10, reported as the maximum)
   * - DR-12 Deadlock at a configuration decode
     - A flush or setting change is decoded while an older partial still needs a file entry. With no
       allocation allowed from the decode on, that partial can never leave B0, and the wait for
       older flits does not end.
     - high
     - Older flits finish and may take entries, while younger flits wait at the crossbar (*FRU
       interface*, section "Configuration packets").
     - flush and config (decode behind an older miss on another port), window ownership models
   * - DR-13 Stale slot at step tag reuse
     - Partial b1 of atom B opens a slot, a1 of atom A (R = 2) is forwarded unmerged, b2 completes
       B, and a2 then opens the slot with count 1, which no partial can complete. Sixteen steps
       later the tag repeats, and a new partial of A merges into the stale slot.
     - high
     - The router sends CONFIG_FLUSH after the last partial of each step and before the tag is used
       again (*FRU interface*, section "Step tag reuse").
     - collide (the stale slot, then a flush before the tag repeats), random (a flush after every
       step)
   * - DR-14 Surplus ingress credit after a short reset
     - ``rst_n`` is low for one edge. The FRU's internal reset lags ``rst_n`` by two edges, so a
       credit that it sends in that gap is counted by a router that has already left reset. After
       the window clear the router then holds one credit more than the FRU has buffer slots.
     - high
     - ``rst_n`` is held low for at least 4 edges, with the router's counters held in reset
       throughout (*FRU interface*, section "Reset").
     - reset (``rst_n`` low for the minimum time in mid-traffic, credits checked against free
       buffer slots)
   * - DR-15 Sum check blind to merge faults
     - A check of per-atom sums alone passes a slot whose count is decremented twice, so that it
       completes early, and a tag compare that never matches, since in both cases every force still
       leaves exactly once.
     - medium
     - The testbench gives each contributor its own force bit, checks type, step and count against
       the contributors, and checks that merges happened wherever no collision was possible.
     - every run, sign-off mutants of the count and tag compare

One concern could not be shown as a fault. At 8 entries, four of them are held as per-bank spares,
and each miss holds an entry for at least four cycles, so the file may fall short of the throughput
target when few partials hit. Throughput at 8 and 24 entries is measured by simulation of the
workload, outside the sign-off bench, before ``ACC_ENTRIES`` is fixed.

ECO 1 review
------------

The plan for ECO 1 (router egress buffers of 256 flits, a ninth credit bit per egress port added
to layout F4 with spare cells) was reviewed in the same way before the fix was made, against the
request, *FRU interface*, the egress RTL, the spare-cell list and the sign-off command's notes.

.. list-table::
   :header-rows: 1
   :widths: 12 40 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-1 Credits above 255 dropped
     - A fix that drops credits above 255 leaves router slots unused. At a depth of 256 the 256th
       credit is lost, so with the router stalled the FRU sends 255 flits and stops with flits
       queued, while one router slot stays free for good.
     - high
     - The FRU counts every credit for depths of 1 to 511, with a ninth counter bit per egress
       port.
     - router_depth at 256 and 511 (exactly D flits before the first returned credit with the
       router stalled, flits never ahead of credits at any edge), which fail on the 1.0 RTL
   * - ECO-2 Full rate at 256 not asked for
     - The rate clause left out a depth of 256, which 1.0 cannot serve, so a fix that sends at half
       rate there would pass.
     - medium
     - One flit an edge for every depth from the full-rate depth of *FRU interface* up to 511.
     - router_depth at 256 and 511 (egress rate with a router that frees a slot every edge)
   * - ECO-3 Release 1.0 views compared with 1.1's
     - Once ``handoff/`` holds the 1.1 views, the 1.0 configuration's rebuilt entries compare them
       with F4's views and fail.
     - high
     - The rebuilt entries and ``make update_handoff`` move to the ECO configuration, and 1.0's
       views stay at the 1.0 commit.
     - both configurations in the clean-clone ``make signoff``
   * - ECO-4 Own checks fault every used spare
     - The spare-cell and scan checks fault a used spare (inputs no longer tied, output loaded) and
       a stitched spare flop (chain count, shift length).
     - high
     - Both checks read the used spares from the marked spare-cell list, and the ECO stage writes
       its own chain order.
     - floor plan and scan checks and the scan shift simulation on the fixed layout, with a fault
       case for each new exemption
   * - ECO-5 Second configuration without its own record
     - A second sign-off configuration writes its own report folder and needs its own record rows
       before a release run compares them.
     - medium
     - The ECO configuration is ``fru_eco1`` with its locked limits, an exact copy of the block's,
       and its record is written in a run of its own before the release run.
     - lock check of ``fru_eco1``, the release run's record check

The same reading found that bit 27 of the configuration packet counter cannot be reached by port
traffic in a short run. A load of the counter by a hierarchical assignment in the bench is the usual
test of its upper bits, but sign-off's design check refuses such an assignment, so the bit stays a
surviving mutant (README, known weaknesses).

Speed grade review
------------------

The plan for the speed grade at 1.2 GHz (configuration ``fru_1200``, a new layout of release 1.1's
function at 833 ps in 1.0's outline and pins) was reviewed in the same way before work began,
against the requirements, the plan, the released records, scripts and constraints, and the sign-off
command's notes.

.. list-table::
   :header-rows: 1
   :widths: 12 40 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1 The period lives in files that F4 reads
     - The 943 ps period is in the block's SDC, which synthesis, the layout flow and 1.1's SDC view
       all read. Left alone, the speed grade fails the sdc and power checks at 833 ps and is placed
       for 943 ps. Edited, F4's DEF and 1.1's rebuilt SDC view change and 1.1's release run fails.
     - high
     - The speed grade has its own SDC of each mode, its own synthesis script and flow settings
       (``fru_1200/config.mk``, which includes the block's and overrides what differs). No file
       that F4 reads changes.
     - clean-clone ``make signoff`` of all three configurations (run SO18): F4's DEF as in 1.1,
       ``fru_eco1`` rebuilt 9 of 9, ``fru_1200``'s sdc and power checks at 0.833 ns
   * - SG-2 Crossbar budget from an estimate
     - The crossbar was budgeted at 550 ps, but the port-region runs measured it at -112 ps after
       global route at 943 ps, so at 833 ps it is about -100 ps after the same sizing.
     - high
     - The budget comes from a timing analysis of F4's extracted database at 833 ps by endpoint
       class, before G1.
     - run B1 (*Speed grade budget*), sign-off's slack check on the speed grade
   * - SG-3 Macro inputs left out of the budget
     - The 1,128 macro input pins had +80 to +250 ps after placement at 943 ps, with the macros
       clocked 50 ps early for their hold, and fall to about -80 to +90 ps at 833 ps.
     - high
     - Rows for window and queue macro inputs in the same analysis. The 50 ps lead stays.
     - run B1 by macro pin class, hold at FF on the macro pins in the speed grade's sign-off
   * - SG-4 SLVT flops cannot appear
     - Synthesis reads LVT and RVT only, and the scan swap maps every flop to LVT. An SLVT swap
       after the last hold repair takes about 4 ps of clock to output at FF from a hold margin
       of 7 ps.
     - medium
     - The speed grade's synthesis reads SLVT and may take SLVT flops, and its scan swap keeps
       each flop's Vt, so hold is repaired on them.
     - Vt report of the speed grade's layout, sign-off hold at FF
   * - SG-5 Floor plan check bound
     - The floor plan check holds the synthesized netlist to 50 to 54% of the core, so a netlist
       at 833 ps that grows by more than about 3,000 cells fails it on every landing.
     - medium
     - The check takes its bounds from the flow settings. The speed grade allows 60% for the
       netlist and 70% for the placed design in the fixed outline.
     - floor plan check on the speed grade's placed and routed databases, fault cases on netlists
       padded to 60.1% and 59.9%

The same reading noted that the shift-mode port shares become those of 833 ps (42% in, 46% out),
that the consumer test had 943 ps written in, that the speed grade's views keep the cell name
``fru`` in a folder of their own, and that a release run cannot pass with a miss listed.

Compact derivative review
-------------------------

The plan for the compact derivative (configuration ``fru_compact``, release 1.1's function laid out
at 943 ps in a site 15% smaller, with the router pins in 1.0's order along a shorter south edge) was
reviewed in the same way before work began, against the plan, the released layouts' placement by
unit, the project's checks and the sign-off command's goals.

.. list-table::
   :header-rows: 1
   :widths: 12 40 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CD-1 Zones cut equally
     - The width was taken equally from the four bank zones, but F4's outer zones are under 30%
       full and its inner ones about 55%. At 19.3 um an inner zone keeps 17.3 um of rows for cells
       that fill 26.3 um to 55%, about 80 to 85% with no room for hold buffers or spares. Over its
       rows the block comes to about 65%, above the 0.62 placement density.
     - high
     - Zones sized from F4's fill by zone: outer zones at their floor (18.3 um), inner zones of 24
       um and a file region of 49.4 um, with each zone's fill counted over its own rows.
     - *FRU block specification*, section "Compact floorplan (release 1.3)"; the fill by zone of C1
       and C2 at placement and after routing (*Compact layouts C1 and C2*), highest 74% in the file
       region
   * - CD-2 One strap pair left in the queue channel
     - The grid rule read "no M5 strap in a queue-macro channel", the reverse of the fix that took
       the drop from 2.97% (F3) to 1.85% (F4). The block's strap offset on the narrower core puts
       one pair into the channel, and 9 M9 pairs at the block's pitch feed 58 mW into rows 30%
       denser.
     - high
     - M5 straps derived from the compact's macro positions: two pairs in the channel, none in a
       halo, one within 8 um of each window pin edge. Eleven M9 pairs a rail at 18.36 um. A drop
       estimate on the placement before routing.
     - placed estimate beside F4's (*Compact layouts C1 and C2*); sign-off's ir check on C1 (run
       SO19, 2.94% on VSS with one pair in each outer zone), which led to C2's grid of two pairs in
       each outer zone and M8 at half pitch (1.40% and 1.35%, run SO20)
   * - CD-3 Aspect bound in code
     - The floorplan check holds the core aspect to 2.0 to 2.4 in code, so it fails the 1.86:1
       core on every landing, and its placed bound of 70% is about the compact's own figure.
     - medium
     - The check reads ``FLOORPLAN_ASPECT`` from the flow settings, with the block's bounds as the
       default. The compact sets 1.80 to 1.90, 58 to 64% at the start and 76% placed.
     - floorplan check on C1's placed and routed databases; fault cases one step past each aspect
       bound, on netlists padded to 64.1% and 63.9%, and at C1's own placed figure
       (``make build/fru_compact/cases.txt``); the checks of F4, F4-E1 and G2 pass unchanged in
       the clean-clone ``make signoff`` (run SO22)
   * - CD-4 Pin checks hold 1.0's positions
     - The consumer test puts every south pin at 8.556 um plus 0.288 um per index, and the pin check
       compares the LEF with F4's, so all 780 pins of the compact fail. A uniform 0.192 um pitch
       would span 150 um and put in1's last pins in the queue macros' halo.
     - medium
     - An edge table (``fru_compact/south_edge.txt``) fixed before the first layout, 5.244 to
       199.952 um, with the egress pins under the queue column, given in *FRU integration notes*.
       The flow places the pins from it, and the pin check and the consumer test take it as an
       argument, with 1.0's positions as the default.
     - pin check of the compact's LEF against the table with five fault cases, consumer test of the
       compact's views at 943 ps with a moved pin (``make handoff_compact``, run C2H and again in
       run SO22)
   * - CD-5 Die area alone does not state the site
     - A 196.992 x 116.64 um outline (22,977 um2) would pass a die-area goal and not fit the
       router's slice.
     - medium
     - The locked limits also bound the die width (205.2 um) and height (112.32 um).
     - sign-off's goals check on C1 and C2 (runs SO19 and SO21)

Speed grade power recovery review
---------------------------------

The plan for release 1.4, a power-recovered layout of the speed grade in 1.2's footprint, was
reviewed against release 1.2's records, scripts and settings before the budget run.

.. list-table::
   :header-rows: 1
   :widths: 12 40 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1 Swaps before the last hold repair
     - Every swap of 1.2 ran on global-route slack before the routes existed. G1 read -13.5 ps
       there and +48.2 ps at sign-off, so a swap with a 25 ps margin reached only paths with about
       80 ps of real slack (G2 saved 10% of the leakage).
     - high
     - One step after the last hold repair: logic cells (no flops, clock gates or cells on clock
       nets) swapped to the slower flavor of the same size on the routed extraction, with no
       legalization or routing (``fru_1200/power/vt_swap.tcl``).
     - the swap's own report of setup and hold at both corners before and after, the master-only
       DEF check (``make swap_check_1200``, with its fault cases), ``make leakage_1200`` before and
       after the swap, sign-off's setup at SS and hold at every corner (run SO23)
   * - PR-2 Cell power below F4's own
     - A 5% cut of G2's cells (20.4 mW) lies 0.5 mW under F4's cells scaled to 833 ps, while the
       power check runs at TT, where cell leakage is about 0.12 mW, and the slew and hold margins
       cost power.
     - high
     - A budget by cell class from the power check's per-instance file before G3, and the target
       set at F4's cells scaled to 833 ps (19.9 mW).
     - run P1 and the power check of every layout, summed by class (``scripts/power_classes.py``)
   * - PR-3 Hold at FF of +9 ps is typical only
     - Sign-off read 8.73 to 9.3 ps with hold repaired last at 7 ps, while fewer hold cells leave
       less margin.
     - medium
     - The speed grade's own margin, 13 ps at global route and again on the routed wires, chosen
       from G3 to G7 (the flow's routed hold read up to 4.2 ps above sign-off's).
     - sign-off's hold at FF in both modes (run SO23); hold cells by endpoint class against G2's
       3,284 (run P1 and the layout record)
   * - PR-4 The boundary moves with the tree
     - The port arcs follow the port registers' clock arrival, which a new tree moves, and the
       consumer test times against the views' own arrival, so it passes either way.
     - high
     - The router port registers' mean arrival held within 5 ps of 1.2's at SS and FF, every port
       arc compared with 1.2's views, and the consumer test with the router registers at 1.2's
       port arrival.
     - ``make arrival_1200``, ``make arcs_1200``, the consumer test's fixed case and its fault
       cases (``tests/cases/handoff/fixed_arrival.sh``), the integration notes' speed grade section
   * - PR-5 Fallback bar on setup
     - A fallback held to every G2 figure, setup included, refuses a layout that spends setup
       toward +15 ps as levers 2 and 3 intend.
     - medium
     - A fallback is judged against the +15 ps floor on setup and against G2 on the rest.
     - the rule applied to G3 to G8 in the layout record; not needed, since G8 met every target

The same reading noted that the delay cells are barred by the block's list of cells not to use,
which F4's, F4-E1's and C2's stamps hash, so the speed grade has its own list, and that G2 and G3
must not share a build folder. Release 1.2's views give ``max_clock_tree_path`` as 281.9 ps at SS,
which is the clock arrival at the latest register of its tree, a file entry's flop, and not at the
port registers. The router port registers' own mean arrival in G2 is 200.5 ps at SS and 127.0 ps at
FF (``scripts/port_arrival.tcl``), and PR-4 is held to those.

Wide-window derivative review
-----------------------------

The plan for release 1.5, a derivative with 2,048 window slots in eight window SRAMs in a wider
site, was reviewed against release 1.1's RTL, F4's layout and the kit's macro views before design
work.

.. list-table::
   :header-rows: 1
   :widths: 12 40 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - WW-1 Queue column against the inner window macros
     - With F4's 28.3 um zones and four more macro widths, the centre column is 56.9 um. The queue
       column is 61.0 um at y 12.96 to 46.56 um, while the window macros reach down to 26.16 um, so
       Q0 overlaps W1B and Q3 overlaps W2A by 2.0 x 20.4 um.
     - high
     - Site widened to 321.408 x 112.32 um, centre column at least 75 um, zones about 26.6 um,
       back-to-back window macros 0.864 um apart. Each egress queue's pair faces its own channel,
       since the outer macros' pins facing W1B and W2A would have had no rows.
     - flow checks and floor plan check on K1's placement (macros legal, window and queue pin
       sides, keep-outs, rows of at least 14 um); *FRU block specification*, section
       "Wide-window floorplan"
   * - WW-2 Macro clock power without enable
     - The window macro's view charges 1.345 pJ on every clock edge whatever ``ce_in`` does,
       2.85 mW a macro at 943 ps, so eight free-running macros draw about 72.5 mW of macro power.
     - medium
     - A clock gate a window macro, enabled on its read, write-back, clear and walk; the placed
       drop estimate adds the macros' Liberty power.
     - the RTL (``u_gate_a``, ``u_gate_b``) and its assertion; the placed drop estimates of K1
       and K12; sign-off's power and IR checks on K12 (run SO27)
   * - WW-3 An 8-bit slot in the crossbar
     - Atom 1,024 (bank 0, slot 256) would reach B0 as slot 0, atom 0's slot, and leave unmerged;
       a fold of the upper bits can move the bank bits under hash select 1.
     - medium
     - The 9-bit slot is carried through the crossbar and bank queues; hash select 1 keeps 1.1's
       bank bits.
     - the capacity phase (0 of 8,192 unmerged; 4,096 on 1.1's RTL by ``make capacity_r11``) and
       the index bit 10 case of the collide run, under both hash selects with egress ports checked
   * - WW-4 A thirteenth bench run
     - The bench already has twelve runs, sign-off's most, and a capacity phase folded into
       deliberate collisions would count them.
     - medium
     - The capacity phase is the last phase of the collide run, after a reset, and its figure
       counts that phase alone.
     - sign-off's bench check of ``fru_2k`` with the goal on ``bench_capacity_unmerged`` (CI)
   * - WW-5 East-west nets over W1B and W2A
     - Over a window macro only M6 runs east and west, and W1B and W2A carry two banks' nets to
       the file, about 1,000, on about 1,200 tracks.
     - medium
     - K1 judged at global route before any routing. It overflowed: about 2,700 nets cross each
       edge of the centre column against about 2,400 tracks, because the bank pipelines, the tags
       and cells without a unit's name spread over the zones. Eight more layouts did not close it.
       K12 holds every unit but the SRAM selects in a 138.3 um column with 10.8 um zones, puts the
       unnamed cells with their neighbours and each ingress FIFO's head select in its port box:
       about 1,070 signals cross each edge, global routing ends with 3 tracks of overflow and
       detailed routing with none.
     - run record *Wide-window layouts K1 to K12* (``scripts/crossing_nets.py``, the router's
       congestion report); sign-off's routing and drc checks on K12 (run SO27)
   * - WW-6 Wire-only bank zones
     - K12's 10.8 um zones hold no rows, so the window pins have none of the block's room for
       five hold buffers a pin beside them, and the M5 straps of K1's pitch fall into the zones'
       macro halos.
     - low
     - The floor plan check prints the pin room as WAIVED with its reason
       (``FLOORPLAN_SRAM_PIN_ROOM_WAIVER``); hold buffers for the macro inputs stand in the south
       band and the column. The straps stay, and the specification says where they fall.
     - fault cases ``tests/cases/floorplan/waivers.sh`` (FAIL without the waiver); sign-off's
       hold at every corner and its routing and drc checks on K12 (run SO27)
