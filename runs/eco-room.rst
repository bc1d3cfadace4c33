Room for the late changes
=========================

The room that the specification promises for the two changes after the
netlist freeze was measured on the routed base of commit 42d1244, built by
``make route`` in a fresh clone. ``make eco-room`` runs
``scripts/measure_room.tcl`` on ``build/flow/final/vsu.odb`` and its
extracted parasitics, and writes ``build/flow/reports/eco_room.txt``.

A site is counted as free when no cell but a filler covers it and it lies
outside every macro and its halo, because the ECO removes the fill first. A
site is near a group when its centre lies within 10 um of a cell's outline.
The cells that an ECO needs are converted to sites with the mean width of the
group's own cells.

Placement room
--------------

.. list-table::
   :header-rows: 1

   * - Place
     - Cells there
     - Free sites within 10 um
     - Free area
     - Needed
   * - ``u_selector0``
     - 1,582
     - 54,106 (39.9%)
     - 788.9 um2
     - 300 cells, about 3,120 sites
   * - ``u_selector1``
     - 1,559
     - 92,459 (40.7%)
     - 1,348.1 um2
     - 300 cells, about 3,150 sites
   * - ``u_config``
     - 247
     - 70,947 (35.9%)
     - 1,034.4 um2
     - 300 cells, about 4,230 sites
   * - The three together
     - 3,388
     - 162,424 (39.2%)
     - 2,368.1 um2
     - 600 cells, about 6,420 sites
   * - One writeback slot's comparison, fewest (slot 19)
     - 56
     - 18,585 (35.4%)
     - 271.0 um2
     - 13 cells, about 95 sites
   * - All 20 slots together
     - 1,176
     - 54,031 (35.9%)
     - 787.8 um2
     - 260 cells, about 1,900 sites

A slot's comparison logic is taken as the cells of ``u_writeback`` whose
fan-in reaches the ``count_r`` registers of that slot and of no other slot.
That gives 53 to 69 cells a slot, the count increment and the threshold
comparisons among them. The most free sites near one slot are 29,159
(slot 13). About 95% of every free count lies in gaps of four sites or more,
so the room is not only the two-site padding beside the selector and
configuration cells. The regions of the selectors and of ``u_config``
overlap, and so do those of the slots, which is why the joint figures are
given. Every place has more than ten times the sites it needs.

Clock leaves
------------

The tree was built with no fan-out limit, and its largest leaf of
flip-flops carries 64 of them (264 leaves). The load limits below are those
of the driving buffer's library view at SS, and the slew limit is 320 ps.
``core_clk`` skew over all sinks is 28.7 ps on the extracted wires, against
30 ps when the tree is built and 40 ps on the routed design.

.. list-table::
   :header-rows: 1

   * - Leaf
     - Driver
     - Registers
     - Sinks
     - Load (limit)
     - Slew
     - Setup, hold slack
   * - ``clknet_leaf_2_u_config__003_`` (behind ``u_cg_drain``)
     - ``BUFx12f_ASAP7_75t_SL``
     - ``threshold_q[0,4]``, ``age_limit_q[10,11]``
     - 4
     - 4.54 fF (369 fF)
     - 11.1 ps
     - +88.5, +23.9 ps
   * - ``clknet_leaf_3_u_config__003_`` (behind ``u_cg_drain``)
     - ``BUFx12f_ASAP7_75t_SL``
     - ``threshold_q[1,2,3,5]``, ``age_limit_q[7]``
     - 5
     - 5.01 fF (369 fF)
     - 11.3 ps
     - +102.2, +20.5 ps
   * - ``clknet_0_u_config__002_`` (behind ``u_cg_policy``)
     - ``BUFx24_ASAP7_75t_SL``
     - ``wq_high_q`` and the other 32 policy registers
     - 39
     - 24.23 fF (1,475 fF)
     - 25.2 ps
     - +169.6, +16.5 ps

Slack is the worst of every path that starts or ends at the leaf's sinks.
Hold is the worse of SS and FF. To see what twelve more flip-flops cost, twelve
``SDFHx1_ASAP7_75t_R`` cells were placed at each leaf's sinks in the
measuring session only, with their clock pins on the leaf, and the leaf was
timed with and without them. The new pins have no routed wire, so both sides
use wires estimated from the placement:

.. list-table::
   :header-rows: 1

   * - Leaf, with 12 more clock pins
     - Load
     - Slew
     - Sink arrival
     - Setup
     - Hold
     - ``core_clk`` skew
   * - ``clknet_leaf_2_u_config__003_``
     - 4.59 to 10.50 fF
     - 10.9 to 15.9 ps
     - +2.8 ps
     - -4.4 ps
     - -0.1 ps
     - 22.8 to 23.9 ps
   * - ``clknet_leaf_3_u_config__003_``
     - 5.53 to 11.25 fF
     - 11.6 to 16.5 ps
     - +2.7 ps
     - -4.3 ps
     - +1.9 ps
     - 22.8 to 23.8 ps
   * - ``clknet_0_u_config__002_``
     - 24.74 to 30.35 fF
     - 25.0 to 28.5 ps
     - +1.6 ps
     - -2.7 ps
     - -2.0 ps
     - 22.8 ps, unchanged

The drain gate's leaves, where the per-class thresholds belong, take twelve
more flip-flops with 16 or 17 sinks in all. With the changes above applied to
the extracted figures, their sinks keep at least +84 ps of setup and +22 ps
of hold slack. On the policy leaf, hold would fall to about +14.5 ps.

The selectors' and pipelines' stage registers (``sN_*`` registers) sit on
leaves that are nearly full. The added flip-flops were hung on the fullest
leaf of each unit in the same way:

.. list-table::
   :header-rows: 1

   * - Unit
     - Leaves
     - Under 64 sinks
     - Sinks
     - Largest load
     - Worst slew
     - Fullest leaf with the new flip-flops
   * - ``u_selector0``
     - 10
     - 1
     - 63 to 64
     - 39.03 fF (369 fF)
     - 44.3 ps
     - 65 sinks, arrival +0.3 ps, setup and hold within 0.4 ps
   * - ``u_selector1``
     - 8
     - 0
     - 64
     - 38.57 fF (369 fF)
     - 43.6 ps
     - 65 sinks, arrival +0.2 ps, setup and hold within 0.4 ps
   * - ``u_pipeline0``
     - 45
     - 9
     - 33 to 64
     - 42.95 fF (737 fF)
     - 45.0 ps
     - 66 sinks, arrival +0.5 ps, setup -0.7 ps, hold -0.3 ps
   * - ``u_pipeline1``
     - 45, 33 of them shared with ``u_pipeline0``
     - 9
     - 33 to 64
     - 42.95 fF (737 fF)
     - 44.1 ps
     - 66 sinks, arrival +0.5 ps, setup and hold within 0.6 ps

Every selector leaf but one already carries 64 sinks, as many as any leaf of
the tree, so the selector's new flip-flop makes a leaf of 65. Electrically
that is far inside the limits.

Scan chains
-----------

The new flip-flops of each place join the chain of the nearest chain
flip-flop to the place's registers (``threshold_q`` for the configuration,
the ``s3`` registers for a selector and ``s1_weight_q`` and ``s2_weight_q``
for a pipeline):

.. list-table::
   :header-rows: 1

   * - Place
     - New flip-flops
     - Nearest chain flip-flop
     - Chain
     - Length before, after
     - Chains within 10 um
   * - ``u_config``
     - 12
     - ``u_pipeline1.s3_tags_q[120]``
     - 7
     - 482, 496
     - 6, 7
   * - ``u_selector0``
     - 1
     - ``u_selector0.s3_partial_cost_q[13]``
     - 11
     - 483, 484
     - 10, 11, 12
   * - ``u_selector1``
     - 1
     - ``u_selector1.s3_partial_cost_q[37]``
     - 0
     - 483, 484
     - 0, 1
   * - ``u_pipeline0``
     - 2
     - ``u_selector0.s3_candidate_q[1]``
     - 12
     - 482, 484
     - 11, 12, 13
   * - ``u_pipeline1``
     - 2
     - ``u_pipeline1.s3_tags_q[108]``
     - 7
     - 482, 496
     - 6, 7

The ``core_clk`` chains now run from 482 to 483 flip-flops. The placement
check allows their lengths to differ by at most 1% of the longest, four
flip-flops here, and the assignment above spreads them by 14. Only chains 6
and 7 pass within 10 um of the configuration registers, so even split
between those two the spread is seven. The twelve configuration flip-flops
must therefore go to chains further away, or the chains must be stitched
again, which changes scan wiring across the block.

Not measured: the legalized placement, routing and timing of the changed
logic itself. Which stage registers the new flip-flops join is an assumption
of this record, and the timing of the added clock pins rests on estimated
wires.
