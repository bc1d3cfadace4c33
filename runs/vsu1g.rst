Speed grade vsu1g
=================

The grade ``vsu1g`` is ``eco2`` at 1.0 ns: the ``eco2`` sources with the
grade's own patch (``eco/vsu1g.patch``), laid out afresh from the RTL on the
released floorplan with its own constraints (``constraints/vsu1g``) and flow
settings (``flow/vsu1g``).

.. figure:: vsu1g.png
   :alt: Floorplan of vsu1g
   :width: 480

   The grade's routed floorplan from attempt 1 (commit 9bc58c0), drawn by
   ``flow/floorplan_picture.tcl`` in ``make vsu1g``: the released macros,
   pins and ``core_clk`` trunk, and cells coloured by unit as in the
   README's picture of the base.

First placement
---------------

Run ``first-1g`` (commit b90f567): the ``eco2`` RTL, with only the design
file's ``core_clk`` changed, synthesized at 1.0 ns and placed on the released
floorplan with scan flip-flops, clock gates, 5% OCV and 33 ps of setup
uncertainty in. Synthesis gave 42,656 cells (6,492 um2 of cells with the
flip-flops at their scan twins' area), against 41,980 for the ``eco2`` RTL
at 1.111 ns (``synth_cells`` of run ``release-1.2-c``), which is 46.7% of
the frozen core at the start. The revisions' floorplan stops at 46%,
so the grade's settings allow 50%. Detailed placement gave 47,801 cells, a
worst setup slack of +33.9 ps at SS (ideal clocks, estimated wires), no
negative slack, and 22.4% SLVT.

``scripts/report_endpoints.tcl`` lists the worst ``core_clk`` endpoint of
each path at SS and groups them by the unit of the start and of the end (an
SRAM's read data by its bank). The 100 worst all end in the writeback
scheduler:

.. list-table::
   :header-rows: 1
   :widths: 30 30 10 15

   * - Start
     - End
     - Endpoints
     - Worst ps
   * - ``u_selector0.s4_way``
     - ``u_writeback.g_queue[*].entry_r`` (closed-batch queue)
     - 56
     - +37.4
   * - ``u_selector1.s4_way``
     - ``u_writeback.g_queue[*].entry_r`` (closed-batch queue)
     - 42
     - +33.9
   * - port ``wb_ready``
     - ``u_writeback.closed_count_q``
     - 2
     - +37.0

The worst path runs from ``u_selector1.s4_way[0]`` through the pipeline's
selection of the victim's tag, the match of both allocations against the 20
open batches, the close rules and the three close heads, into the queue
entries that the write pointer selects: about 30 cells, with a fan-out of 18
on the decoded way. Beyond the first 100 the list of 1,000 endpoints shows
the other groups, all with more slack than the writeback's:

.. list-table::
   :header-rows: 1
   :widths: 30 30 10 15

   * - Start
     - End
     - Endpoints of 1,000
     - Worst ps
   * - ``u_selector0``, ``u_selector1``
     - ``u_writeback``
     - 514
     - +33.9
   * - ``u_sampler``
     - ``u_sampler``
     - 65
     - +49.6
   * - port (``wb_ready``)
     - ``u_writeback``
     - 52
     - +37.0
   * - ``u_selector1``
     - descriptor banks (SRAM inputs)
     - 24
     - +57.6
   * - state banks (SRAM read data)
     - ``u_selector1``, ``u_selector0``
     - 72, 57
     - +72.9, +84.5
   * - ``u_selector1``, ``u_selector0``
     - the same selector
     - 34, 37
     - +78.7, +87.2
   * - ``u_state_buffer``
     - ``u_config``
     - 30
     - +106.0

No endpoint fails at placement. 476 of the 1,000 worst endpoints hold less
than 111 ps, which serves here as the measure of margin because it is what
a path of the revisions loses between 1.111 and 1.0 ns. At 1.0 ns synthesis and
placement repair already shorten the paths that the base's sign-off at
1.111 ns named first: the sampler's cross-multiplication now holds +49.6 ps
and the selectors' S3 cost from the state banks +72.9 ps, so the writeback's
closed-batch queue is the first group to fix.

Attempt 0: the eco2 RTL at 1.0 ns
---------------------------------

Run ``vsu1g-a0`` (commit 5406b62): the same netlist through the whole flow.
The first global route overflowed by one track on three M6 edges at the
clock trunk's branch point, (59.3, 95.8) to (61.6, 98.0) um, after the
repair that followed the first global route, while the router still found
free tracks there. The grade's settings therefore keep a reserve of 12% on
the routing layers instead of 15%, with which global routing ends with no
overflow and detailed routing with no violation. This also moved the
placement: the worst placed slack read +25.1 ps at that reserve.

The whole sign-off of this attempt (``make signoff-vsu1g``) gave setup
+27.9 ps at SS, where the four worst paths run from
``u_sampler.partial_low_q[0]`` into ``u_sampler.best_access_q``, and
``wb_ready`` into ``u_writeback.skid_valid_q`` held +29.9 ps. Hold read
+12.6 ps at FF. 53,496 cells were placed, 18.7% of them SLVT, and power on
the workload was 87.8 mW. Every check passed but the bench and the checks
that rest on it, and the record check, which had no row yet:

* The bench passed 11 of its 12 runs. ``watermark`` failed in its case 8,
  ``fm_rst_n`` with the level above watermark 50: it probes 80 ``core_clk``
  cycles from edge 2445, and after the reset's release at edge 2458 the
  level in use climbs back by one step per ``fm_clk`` cycle, as in
  ``eco2``. 67 ``core_clk`` cycles hold 53.6 ``fm_clk`` cycles at 1.0 ns
  (59.6 at 1.111 ns), so the window ends before the level passes 50 again.
  The bench prints 1 fall and 0 rises, where it expects above, below,
  above. The grade's level behaves in time as ``eco2``'s does, and only the
  bench's window, counted in ``core_clk`` cycles, is too short at 1.0 ns.
  The bench is locked, so the run stays in as a listed miss.
* The same run fails on the synthesized and the final netlist from every
  start (``gatesim``), and coverage and mutants, which need every run to
  pass, were not measured.
* The planted faults of the grade's own inputs were all caught (4 of 4):
  the moved strap in the abstract, the unconstrained outputs in its shift
  constraints, the swapped west pins and the turned state bank.
* The abstract equals ``eco2``'s in outline, 694 signal pins, 32 supply pin
  shapes and 125 obstruction shapes, and the sign-off's frozen check held
  the pins, their order and the outline to the released base.

Attempt 1: changes for speed
----------------------------

Each change is in the grade's patch and keeps every output in its cycle.
The slacks below are the worst of the paths that the change fixes, at
placement at SS (ideal clocks), measured on the change alone before the
next one, at a reserve of 15%. The four single-cycle loops of the
specification are untouched: no register enters the row match of the next
edge's allocations, the drain's link from the bank output to the bank
address, the free-map pick or the state bypass from S3 to S5.

.. list-table::
   :header-rows: 1
   :widths: 20 36 22 22

   * - Change
     - What it does
     - Paths it fixes
     - Slack before, after
   * - Victim tag at S4 (``vsu_selector``, ``vsu_pipeline``, ``vsu``)
     - Each selector also gives its one-hot victim before the S4 register,
       and the pipeline registers the victim's tag beside ``s4_way``. The
       row key of an allocation then starts at a register, where it started
       at the 8-to-1 tag selection by ``s4_way``. ``s4_tags_q`` keeps only
       the 72 bits that a configuration reply carries.
     - ``u_selector*.s4_way`` to the closed-batch queue entries
     - +33.9, +57.4 ps
   * - Expiry as a register, take one edge late (``vsu_writeback``,
       ``vsu_config``)
     - Each slot compares the age that it will have at the next edge with
       the limit of the next edge, which the configuration now gives, and
       registers the result. The take of a batch's last descriptor is
       registered and subtracted from the closed-batch count one edge later,
       so ``wb_ready`` reaches one flip-flop there.
     - the age comparison ahead of the close rules; ``wb_ready`` to the
       closed-batch count
     - +57.4, +53.5 ps; +37.0, +157.8 ps
   * - Age one ahead, staged push (``vsu_writeback``)
     - Each slot counts its age plus one, which takes the adder off the
       expiry register. The heads closed at an edge wait one cycle in three
       stage registers before they enter the queue, and the drain reads a
       head from the stage while it waits there, so no head reaches the
       drain later than before.
     - the close rules to the closed-batch queue entries
     - +53.5, +182.7 ps; ``wb_ready`` +174.4 ps
   * - Sampler compare (``vsu_sampler``)
     - The candidate's product is compared with the best's as one
       carry-save level and one prefix carry, where synthesis had built
       about 20 majority levels of adder and comparator.
     - ``partial_low_q``, ``partial_high_q``, ``product_first_q`` to
       ``best_access_q``, ``best_cost_q``, ``best_q``
     - +25.1 (at 12%), +197.9 ps
   * - Sampler products (``vsu_sampler``)
     - Both products of a candidate are formed in every cycle of its step
       by carry-save trees, and ``second_q`` picks one at the partial
       registers. The operand selection, of fan-out 20, leaves the
       multiplier's path.
     - ``second_q``, ``best_*`` and ``waiting_*`` to ``partial_low_q``,
       ``partial_high_q``
     - +38.9, +41.2 ps

In the second row the figure after the change (+53.5 ps) is the worst
slack of the design after it, on the close rules that the third change
fixes. The age comparison's own slack after the change was not recorded.
The sampler's figure before its compare change (+25.1 ps) is from the
placement of attempt 0 at a reserve of 12%. At 15% the sampler held
+49.6 ps at the first placement.

With all five changes (run ``vsu1g-a1``, commit 9bc58c0) synthesis gave
43,244 cells, against 42,656 for the ``eco2`` RTL, with 6.2% SLVT against
12.8%. At placement the worst setup slack read +43.5 ps, in the sampler's
products, and 207 of the 1,000 worst endpoints held less than 111 ps,
against 476:

.. list-table::
   :header-rows: 1
   :widths: 30 30 10 15

   * - Start
     - End
     - Endpoints of 1,000
     - Worst ps
   * - ``u_writeback``
     - ``u_writeback``
     - 299
     - +64.0
   * - descriptor banks (SRAM read data)
     - ``u_writeback``
     - 143
     - +137.7
   * - state banks (SRAM read data)
     - ``u_selector1``, ``u_selector0``
     - 93, 79
     - +52.6, +67.1
   * - ``u_sampler``
     - ``u_sampler``
     - 70
     - +43.5
   * - port
     - ``u_writeback``
     - 47
     - +127.0
   * - ``u_writeback``
     - port
     - 45
     - +86.0

Global routing ended with no overflow and detailed routing with no
violation. The sign-off's timing (``--only slack``) read setup +27.7 ps at
SS, from ``u_sampler.best_cost_q[2]`` into ``u_sampler.partial_low_q[24]``,
and hold +10.7 ps at FF, from the port ``lk1_data[126]``. The routed design
has 52,740 cells, 8.6% of them SLVT, against 53,496 and 18.7% in attempt 0.
The worst setup slack after routing does not grow with the changes, because
the flow's repair stops once no path fails on its estimate. The gain shows in
the cells: the same slack now needs less than half the SLVT cells.

Watermark case 8 at 1.0 ns
--------------------------

The bench's ``watermark`` run fails in its case 8 at 1.0 ns on every version
of the grade, and on the ``eco2`` RTL at 1.0 ns (attempt 0). The case offers
80 status reads, one for each ``core_clk`` edge from edge 2445, with the
write-queue level at 60 and the watermark at 50. ``fm_rst_n`` is released at
edge 2458, and the case expects the level in use to pass 50 again by the
last read, accepted at edge 2524, which is 66 ``core_clk`` edges (66 ns)
after the release.

The specification fixes every stage between the release and the level in
use (section *Clocks, resets and crossings*): the reset synchronizer, the
tracked level that moves one step per ``fm_clk`` cycle, its Gray register,
the two-flop synchronizers and the two agreeing samples. The table gives the
time that each stage takes in the RTL, counted from the release.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Stage after the release of ``fm_rst_n``
     - ``fm_clk`` edges
     - Time
   * - Reset synchronizer of the ``fm_clk`` side, input register
     - 3
     - 3.75 ns
   * - Tracked level from 0 to 51, one step a cycle
     - 51
     - 63.75 ns
   * - Gray register
     - 1
     - 1.25 ns
   * - Two-flop synchronizer and two agreeing samples
     - 4 ``core_clk`` edges
     - 4 ns at 1.0 ns

The first read that can return 51 is accepted about 72 ns after the
release. At 1.111 ns that is inside the window: the ``eco2`` bench, whose
case starts one edge later, saw 51 from the read accepted at edge 2523, two
edges before its last read at edge 2525 (run ``release-1.2-d``, ``eco2``).
At 1.0 ns the window ends at 66 ns. The reset synchronizer, the steps of the
tracked level and the Gray register take 68.75 ns, and the synchronizer
adds four more ``core_clk`` edges, so no design that keeps the specified
crossing can pass this case at 1.0 ns, whatever its latency elsewhere. A faster climb would change the level in use cycle by
cycle against ``eco2``. The case's window is counted in ``core_clk`` edges
while the climb is paced by ``fm_clk``, and the bench is locked, so the run
stays a listed miss (``tb/pending``).

No third attempt was made. Timing at 1.0 ns was met in attempts 0 and 1, and
the grade's open rows all come from this window, which no change of the RTL
or the layout that keeps the specified crossing can reach.

Equivalence with eco2
---------------------

``make equiv-vsu1g-rtl`` proves the grade's synthesized netlist against the
``eco2`` RTL, with the registers free to differ (not paired one to one).

* With the sampler's two changes alone on the ``eco2`` RTL it gave
  EQUIVALENT (exit 0): the checker accepted the certificate of mode replace,
  with ``scan_en`` at 0 and the golden powering up in whatever state serves.
  The sampler's registers all keep their counterparts. That run was made on
  a version of the patch that was not committed. ``make
  equiv-vsu1g-sampler`` now repeats it from the committed patch, on the
  ``eco2`` RTL with the grade's sampler in place of its own.
* With the writeback changes it gave INCONCLUSIVE (exit 2) in each of three
  runs: in mode replace it found no relation between the registers; in mode
  reset, with both resets held for 4 cycles, its search used up its 900 s
  share; with registers that no reset sets chosen after the reset as well,
  the same, with 3,726 registers of the golden left unknown.

The changed units are therefore proved one at a time, the lookup units and
the writeback each against ``eco2``'s at its own ports with every input
free, and the sampler inside ``eco2``'s RTL. The figures below are from the
run ``signoff-vsu1g-units`` (commit ee4e104, see *Record*), and those of
the sampler from run ``release-1.2-e`` (commit ab75a6c).

.. list-table::
   :header-rows: 1
   :widths: 26 22 36 16

   * - Unit
     - Target
     - Method and claim
     - Result
   * - Each pipeline with its selector, ``CHANNEL`` 0 and 1
     - ``equiv-vsu1g-pipeline``
     - The equivalence checker, registers free, mode replace from a reset
       of two ticks, which the reset synchronizer gives. ``alloc_line`` is
       compared while ``alloc_valid`` is high.
     - EQUIVALENT, 28 s for each channel
   * - Configuration and writeback, with the four descriptor banks
     - ``equiv-vsu1g-writeback``
     - Yosys and sby (``tests/equiv``), k-induction of depth 1 with yices,
       every cycle after a reset (below)
     - PASS, three proofs
   * - Sampler
     - ``equiv-vsu1g-sampler``
     - The equivalence checker, registers free, mode replace, with
       ``scan_en`` at 0: the ``eco2`` RTL with the grade's sampler in its
       place, synthesized at 1.0 ns, against the ``eco2`` RTL
     - EQUIVALENT, 13 s after a synthesis of about 40 s
   * - Wiring of ``vsu.sv``
     - ``equiv-vsu1g-pipeline``
     - Every connection of the four lookup instances as in ``eco2``, each
       selector's ``s3_victim`` to its own pipeline, and no other change
       than that net and the renamed age limit
     - PASS

In the lookup unit a lookup without a victim gets tag 0 in ``alloc_line``
where ``eco2`` gives way 0's tag, while ``alloc_valid`` is low. The
writeback's ``lines`` proof shows that it ignores ``alloc_line`` then, so
the difference reaches no port.

The equivalence checker gave no answer on the configuration and writeback
pair: INCONCLUSIVE after about 870 s in mode reset, with unset registers
fixed, coupled and chosen after the reset alike (``make
equiv-vsu1g-pair``). It found 440 registers without a partner and
no trace in which the pairs part. The open tools stand in for that step.
The proof drives both pairs with the same inputs and feeds the grade's new
registers from ``eco2``'s by a map, whose next value it checks at every
edge:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Grade's register
     - Taken from ``eco2``'s state
   * - Registers of the same name
     - The same register
   * - ``next_age_q[s]``
     - ``age_q[s] + 1``
   * - ``expired_q[s]``, for a slot open at the next edge
     - ``age_q[s] >= age_limit_q``
   * - ``closed_total_q``
     - ``closed_count_q + last_taken_q``

The stage registers and both sides' 32 queue entries are related by
invariants, which are proved as assertions: a live queue entry of the grade,
or the stage while it holds that entry, equals ``eco2``'s entry; a stage
that is not empty ends at the write pointer; an open slot whose age
saturated is at 65,535; the age limit is at least 16. Two more proofs cover
what the map fixes: ``ages`` shows that the grade ignores the age registers
of a slot that is not open, and ``lines`` that its writeback ignores
``alloc_line`` while ``alloc_valid`` is low.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Proof
     - Claim
     - Time
   * - ``pair_free``
     - The grade's pair gives ``eco2``'s outputs and SRAM inputs in every
       cycle after a reset, with its own ``alloc_line`` while
       ``alloc_valid`` is low
     - 95 s
   * - ``ages``
     - The grade ignores the age registers of a slot that is not open
     - 23 s
   * - ``lines``
     - The grade's writeback ignores ``alloc_line`` while ``alloc_valid``
       is low
     - 23 s

The proof holds with ``scan_en`` at 0 and a reset in the first cycle;
later resets are free. Registers that both revisions have under one name
and that no reset sets (the table's keys, masks, counts and heads, the
drain's FIFO and output registers), and the descriptor banks, are taken
equal after that first reset edge. Nothing defines them there in either
revision, and ``table_key`` and ``wb_data`` show some of them. Both sides
get the same read data of each bank in every cycle, and the proof asserts
that both give each bank the same inputs (``ce``; ``we`` and ``addr``
while enabled; ``wd`` while writing), which makes the shared read data
sound. Each clock gate is replaced by the enable ``ENA | SE`` of the
registers behind it. The result rests on Yosys's reading and optimization
of the RTL and on the solver.

Each check was seen to fail on a planted fault of the grade's patch. With
the tag taken from S2's tags instead of S3's
(``tests/cases/faults/vsu1g_victim_tag_stage.patch``), both lookup units
end NOT-EQUIVALENT ("Found difference for PO: alloc_line_masked[29]").
With the drain reading the queue entry while the head waits in the stage
(``tests/cases/faults/vsu1g_stage_bypass.patch``), ``pair_free`` fails,
and a search from the reset finds a trace of four cycles in which the two
pairs part. Both stand as faults of the grade's sign-off
configuration, and the sign-off's ``faults`` check saw each fail in
``signoff-vsu1g-units``, with the lines "equivalence: lookup units failed:
channel0 channel1" and "equiv-wb: pair_free FAIL". With the sampler's low
product half loaded from the other operand pair
(``tests/cases/faults/vsu1g_sampler_products_swapped.patch``), the
sampler's check ends NOT-EQUIVALENT ("Found difference for PO:
u_writeback.u_desc_bank0.u_ram.wd_in[38]"), and the sign-off's ``faults``
check saw it fail in ``release-1.2-e``.

The registers of the grade that have no counterpart in ``eco2``, and the
runs of the bench that exercise them (from a reading of the bench):

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Register
     - Kind
     - Runs
   * - ``u_pipeline0.s4_victim_tag_q``, ``u_pipeline1.s4_victim_tag_q``
     - new
     - every run that allocates: ``workload``, ``stride``,
       ``close_append,line_order``, ``selection,slots``, ``store_full``,
       ``thresholds``, with descriptors and batch numbers checked
   * - ``u_pipeline0.s4_tags_q[127:72]``, ``u_pipeline1.s4_tags_q[127:72]``
     - removed
     - ``config``, ``workload`` (a configuration reply carries bits 71:0)
   * - ``u_writeback.expired_q``
     - new
     - ``close_append`` (limit 40 at an append), ``workload`` (300),
       ``backpressure`` (150), ``core_reset`` (200, and 1,024 after the
       reset), and the limit 16 between tests
   * - ``u_writeback.next_age_q`` (``age_q`` in ``eco2``)
     - one ahead
     - as ``expired_q``, and ``store_full`` for saturated ages (limit
       65,535)
   * - ``u_writeback.closed_total_q``, ``u_writeback.last_taken_q``
       (``closed_count_q`` in ``eco2``)
     - split
     - ``backpressure``, the backlog phase of ``workload``, ``store_full``,
       ``selection,slots``, ``close_append,line_order``
   * - ``u_writeback.stage_head_q``, ``stage_count_q``, ``stage_base_q``
     - new
     - every run with closes; the drain reads the stage when it starts a
       batch closed at the edge before (``workload``,
       ``close_append,line_order``, ``thresholds``)

The bench passed 15 of its 16 items on the first and the final version of
the writeback changes, on the first and the final version of the sampler's,
and on all five together (run ``record-vsu1g``), each time with the same
single failure as on the ``eco2`` RTL (``watermark``, case 8). The final
netlist is proved equal to the grade's own RTL by ``make equiv-vsu1g``
(EQUIVALENT, mode replace with registers free) and by the sign-off's
``equiv`` check.

Record
------

Run ``record-vsu1g`` (commit 9bc58c0): ``signoff run signoff/vsu1g.toml
--record --only bench,size,placement,routing,power,slack,constrained,exceptions``
on the layout of attempt 1 wrote the grade's 17 main figures to
``runs/signoff.csv``: setup +27.7 ps at SS, hold +10.7 ps at FF, 7,339.6
um2 of cells, 43,244 synthesized cells, 383,252 um of wire and 87.1 mW on
the workload at TT (against 87.8 mW in attempt 0). The bench was open on its
listed row and every other check of the run passed. The project's own
checks of the grade ran on the same layout:
the hand-off views and their read-backs, the abstract against ``eco2``'s,
the test grid over it, the constraint checks of both modes, the floorplan,
placement and chains (47.00% of the frozen core at the start, at most 50.5%
with taps), the routed design (8.6% SLVT), the clock tree (16.5 ps of skew
and 222.6 ps of insertion at SS), the scan shift through all 17 chains of the
routed netlist, the four-state reset run, the netlist's equivalence with
its RTL, and the macros and supply shapes against the released base. All
passed.

The sign-off's other checks ran beside the record run on the same layout
(``--only`` design, gatesim, equiv, rtl, structure, crossings, frozen,
faults, macros, grid, drc, lvs, ir, corners, parasitics, clocks, electrical,
sdc, goals). All passed but two. ``gatesim`` was open on its two listed rows
(``watermark`` on both netlists). ``goals`` failed only because that run
measured none of the figures that the goals read; the record run measured
them (2,000 decisions and 1,000 drains per 1,000 cycles, latency 7, die
22,490.8 um2), and each lies within its goal. The static drop read 0.79% on
VDD and 0.68% on VSS, and the grade's four planted faults were caught.

The release 1.2 run ``release-1.2-c`` (commit 34ec44b) rebuilt the grade
from an empty build folder and ran its whole sign-off in one run: SIGNOFF
OPEN with 27 checks passed, ``goals`` among them, and four open on the five
listed rows (``bench``, ``gatesim``, ``coverage``, ``mutants``). Its
figures equal those above, and each of the grade's own checks passed again
(run record *Release 1.2*).

Run ``signoff-vsu1g-units`` (commit ee4e104) ran ``make signoff-vsu1g`` on
a fresh clone with an empty build folder, 102 minutes in all, after the
grade's two unit equivalence checks and their faults joined its sign-off.
The verdict is the same: SIGNOFF OPEN with 27 checks passed and only the
listed rows open, ``faults`` 6 of 6 (the four earlier faults and the two
new ones) and ``record`` 19 of 19, with setup +27.7 ps at SS, hold +10.7 ps
at FF, 52,740 cells, 87.1 mW and 0.79% of drop, as in release 1.2. Every
own check passed, the two unit equivalence checks among them.
