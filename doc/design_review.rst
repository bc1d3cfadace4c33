Design review
=============

Before design work, concrete cases were worked through the plan from the
requirements and the plan alone, and the faults that they showed are listed
as R1 to R11. A second reading of the plan in the same way found four more
cases (S1 to S4). Every finding below changed the
plan or this specification, and each names the test run or flow run that
covers it. Test runs are the ``+test=`` runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``wb_ready`` low, 33 dirty victims on distinct rows fill a
       16-entry closed-batch queue while most descriptors are free, and S5
       cannot stall, so a writeback is lost.
     - Critical
     - Admission reserves a queue entry for every lookup in flight; the queue
       has 32 entries.
     - ``backpressure``
   * - R2
     - Both pipelines update one single-port state bank in one cycle, and a
       lost chance-bit clear gives a line a second second chance.
     - Critical
     - Each pseudo-channel owns four banks; a read refused twice is handled
       as a set not held and counted.
     - ``stride``
   * - R3
     - A close and an append on one batch at one edge put a descriptor in no
       list, or drain a batch twice.
     - Critical
     - Closes apply after both appends; a batch that either victim matches
       is never evicted.
     - ``close_append``
   * - R4
     - Free descriptors all lie in the bank that the drain reads, or the
       registered ready admits two more edges of lookups.
     - Serious
     - Admission counts the ready lag and needs three banks with room for
       every lookup in flight.
     - ``bank_port``
   * - R5
     - Open batches below a threshold that cannot be reached fill the store,
       and no lookup arrives to close one.
     - Serious
     - Threshold limited to 1 to 32; closes by age in ``core_clk`` cycles;
       the shortage close (S4).
     - ``store_full``
   * - R6
     - A transfer is accepted at the edge that resets the logic behind the
       port.
     - Serious
     - Port handshakes gated by the asynchronously asserted reset.
     - ``core_reset``, ``fm_reset``
   * - R7
     - The throughput figure counted cycles in which ``wb_ready`` was low.
     - Serious
     - The workload's main window keeps ``wb_ready`` high with fewer than
       half of the decisions writing back; the backlog is a separate phase.
     - ``workload``
   * - R8
     - New sampler bounds could not apply from the next lookup, and "next"
       was undefined when both pipelines accept at one edge.
     - Serious
     - Bounds switch 16 edges after the accept that ended the epoch; channel
       0 counts first.
     - ``epoch``
   * - R9
     - The 46% utilization was counted before the scan swap, which adds
       about 510 um2.
     - Serious
     - The outline counts every flip-flop at its scan area.
     - Placed-design check in CI
   * - R10
     - Typical-only SRAM views hide a slow read and a 58 ps hold need at FF.
     - Serious
     - 305 ps read and 70 ps setup budgets; hold buffers counted in the cell
       total with room beside the pins.
     - Placed and routed timing at SS and FF
   * - R11
     - A reset of the ``fm_clk`` side changes several Gray bits at once, and
       a mixed sample decodes as a level that never existed.
     - Minor
     - The level changes only when two successive synchronized codes agree,
       and the Gray bits are bounded within one ``core_clk`` period less the
       first stages' setup and hold windows and the skew of both trees.
     - ``fm_reset``; the flow check's ``gray_bound`` in each mode (faults
       ``late_gray_bound`` and ``late_gray_bound_in_grade``)
   * - S1
     - With the queue nearly full from reserved closes, age-limit closes of
       open batches take entries that lookups in flight need.
     - Critical
     - A close that no lookup causes needs one free entry beyond the
       reserve, and a batch opened at an edge does not close by count at it.
     - ``backpressure``
   * - S2
     - A line evicted twice while its batch is open leaves newest first, so
       far memory keeps the older data.
     - Critical
     - Each batch keeps a line mask; a line already present closes the batch
       and starts a new one.
     - ``line_order``
   * - S3
     - Bounds that restrict only misses of the matching class never bring a
       set back under its upper bound under read traffic.
     - Serious
     - Bounds restrict the candidates of every miss.
     - ``occupancy``
   * - S4
     - Admission fails on one bank's shortage while the total of free
       descriptors shows no shortage, so nothing closes and lookups stop.
     - Serious
     - The oldest open batch closes whenever the admission test fails and
       nothing is queued or draining.
     - ``store_full``

Late changes
------------

The rules of the two late changes (the revision sections of the
specification and the interface guide) were read in the same way before
their patches were written, from the requirements, the specification and
the revision sections alone. Runs named here
belong to the bench of the revision that the change enters.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The guide said that ``eco2`` with equal thresholds behaves as
       ``base``, but the watermark rule is on from reset: at level 100 a
       matched dirty way of age 0 beats a clean way of age 6.
     - Medium
     - ``eco2`` with equal thresholds behaves as ``eco1``. Only ``wq_high``
       127 gives the decisions of ``base``.
     - ``workload`` and ``fm_reset`` on ``eco1`` and ``eco2``
   * - E2
     - A class threshold lowered to 4 under a batch of 10: "closes when its
       count reaches T" leaves the batch open at the next append if read as
       equality.
     - Medium
     - A batch closes when its count after the edge's appends is at least
       its class's threshold, in ``base`` too.
     - ``thresholds``
   * - E3
     - The per-class thresholds need about 13 cells in each of 20 slots, near
       the 300-cell limit, and the room was kept beside the selectors and
       the configuration registers only.
     - Medium
     - Free sites beside the slots' comparison logic measured (ten times the
       need), and the change placed and counted on the routed base.
     - Run records *Room for the late changes* and *ECO 2: per-class drain
       thresholds*
   * - E4
     - The guide gave no bound on how far the level in use trails
       ``wq_level``, so a model driven from ``wq_level`` can disagree on the
       first lookup above the watermark.
     - Medium
     - The test uses the level in use at edge 1, which ``status`` returns,
       and the level in use moves in jumps when ``wq_level`` moves.
     - ``watermark`` (probes checked against the level read at the same edge)
   * - E5
     - The match is per row: a row whose batch closes at edge *a+2* and
       reopens there by a line conflict still matches.
     - Low
     - The rule is stated per row.
     - ``watermark`` (close at *a+2*, at *a+3*, and a conflict at *a+2*)
   * - E6
     - Nothing at the ports told the revisions apart, and the suggested
       probe wrote the CXL threshold.
     - Low
     - Software reads 0x09, which reads 0 before ``eco2``.
     - ``thresholds`` (reset values)
   * - E7
     - The specification said that only a clean way of cost 0 ranks ahead of
       a matched dirty way above the watermark, leaving out an older matched
       dirty way.
     - Low
     - Wording fixed.
     - ``watermark`` (ties at cost 0)

Speed grade
-----------

The section Speed grade vsu1g of the plan, with the grade's locked limits and
its work order, was read for places where the plan fails against its budgets
or its own rules, before the grade's RTL changed. Each finding has the run or
test that answers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The 1.111 ns period lives in files that the revisions share. The
       shared settings' ``func`` mode reads the revisions' SDC with
       ``core_clk`` at 1,111 ps, and the flow and the design file give the
       same period. The sign-off would judge the grade at the wrong period,
       and editing those files changes inputs of the released layouts.
     - Serious
     - The grade has its own constraints at 1,000 ps, its own mode settings,
       its own flow settings folder and a design file with ``core_clk`` at
       1.0 ns.
     - The grade's constraint check at 1.0 ns (the flow check of the grade,
       run in ``make signoff`` and CI, and alone by ``make
       check-flow-vsu1g``, fault ``unconstrained_outputs_in_grade``),
       the sign-off's timing of ``vsu1g`` at 1.0 ns, and the record check
       of ``base``, ``eco1`` and ``eco2`` unchanged in the release 1.2 run
   * - V2
     - Moving a macro moves the supply pins, which are the M7 straps above
       it. A top level built for ``eco2`` then lands its vias on
       obstruction, while a check of the grade's own abstract still passes.
     - Serious
     - The grade keeps the released floorplan. Macros, pins and power grid
       stay where they are, and only the standard cells are placed afresh.
     - ``make check-abstract-vsu1g`` (against the abstract of ``eco2``,
       fault ``moved_strap_in_abstract``), ``make check-vsu1g`` (macros and
       supply shapes against the released ``base``, fault
       ``turned_bank_in_grade``), and the sign-off's frozen pins, pin order
       and outline against the released ``base``
   * - V3
     - The miss path could not ship. If every attempt placed at -70 ps, no
       routed layout or hand-off would exist, and a release run with the
       release bars fails on any open item.
     - Serious
     - The best attempt is routed and signed off in every mode whatever its
       slack. While the grade has listed misses, it runs without the
       release bars and reads SIGNOFF OPEN, and the README says that it is
       not signed off.
     - The run record *Release 1.2*, with the grade's verdict and rows as
       they came
   * - V4
     - The timing guidance aimed at the wrong paths. It named the
       single-cycle loops and every path within 110 ps of the worst. Every
       budget shrinks by 111 ps, so the failing paths are those with less
       than 111 ps of slack, and the run records named the sampler's
       cross-multiplication and the closed-batch queue entries first. The
       sampler cannot take more cycles per candidate, since the new bounds
       apply 16 edges after the epoch's end.
     - Serious
     - The plan names the sampler and writeback paths first and keeps the
       16-edge bound. The loops are listed as paths that no register may
       cut.
     - The first placement at 1.0 ns of the ``eco2`` RTL, before any RTL
       change, with its 100 worst endpoints by start and end unit
       (run record *Speed grade vsu1g*, section *First placement*)
   * - V5
     - The plan gave the die as the core.
     - Minor
     - Both are given (die 119.34 x 188.46 um, core 115.02 x 184.14 um).
     - The specification's section Speed grade vsu1g, and the sign-off's
       frozen outline
