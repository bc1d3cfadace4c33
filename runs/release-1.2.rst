Release 1.2
===========

Release 1.2 ships the three revisions of release 1.1 unchanged and the
1.0 GHz grade ``vsu1g`` beside them. ``make signoff SIGNOFF_JOBS=3
SIGNOFF_THREADS=5 SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
34ec44b with an empty build folder (run ``release-1.2-c``, 18:21 to 20:55
UTC on 2026-12-22, 154 minutes). It synthesized and laid out the base,
applied the two patches and ran both ECO stages, laid out the grade from its
own patched RTL on the released floorplan, and then signed off the four
levels, three side by side, each with its hand-off views built and read
back and the project's own checks of the level. The revisions ran with the
release bars. The grade has listed rows in ``tb/pending``, so it ran
without them, as the Makefile does for it while rows stand. Commits after
34ec44b change documents and run records, CI's order of steps and the time
limit of a step in ``tools/checks.mk`` (30 to 45 minutes, which the own
checks of ``make signoff`` share), and add the grade's unit equivalence
checks against ``eco2``, with two planted faults of them in its sign-off
configuration. None of them changes a source, constraint or flow setting.
Run ``release-1.2-d`` repeated this release on commit 43499fe with the same
verdicts, figures and layouts (*Rerun on commit 43499fe*).

.. code-block:: text

   SIGNOFF PASS vsu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff: every step of base passed
   SIGNOFF PASS vsu-eco1: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: every step of eco1 passed
   SIGNOFF PASS vsu-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: every step of eco2 passed
   vsu1g has open rows, so it runs without --release
   SIGNOFF OPEN vsu1g (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels
   signoff: every step of vsu1g passed, with its sign-off open on the rows that the pending lists give
   signoff: every step of base, eco1, eco2 and vsu1g passed, vsu1g open on its listed rows

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - base
     - eco1
     - eco2
     - vsu1g
   * - Verdict
     - SIGNOFF PASS with ``--release`` (30 checks)
     - SIGNOFF PASS with ``--release`` (31 checks)
     - SIGNOFF PASS with ``--release`` (30 checks)
     - SIGNOFF OPEN, not signed off (27 passed, 4 open)
   * - ``core_clk`` period
     - 1.111 ns
     - 1.111 ns
     - 1.111 ns
     - 1.0 ns
   * - Setup slack, ``func``, SS
     - +32.6 ps
     - +32.6 ps
     - +32.6 ps
     - +27.7 ps
   * - Hold slack, ``func``, SS and FF
     - +26.9, +12.1 ps
     - +26.5, +12.0 ps
     - +26.4, +12.1 ps
     - +32.3, +10.7 ps
   * - Static drop, VDD
     - 0.75%
     - 0.75%
     - 0.75%
     - 0.79% (VSS 0.68%)
   * - Placed cells
     - 50,334
     - 50,486
     - 50,773
     - 52,740
   * - SLVT share of the routed cells
     - 11.2%
     - 11.7%
     - 12.5%
     - 8.6%
   * - Power on the workload at TT
     - 81.9 mW
     - 82.0 mW
     - 82.0 mW
     - 87.1 mW
   * - Clock skew, insertion at SS (own check)
     - 22.7, 222.9 ps
     - 22.7, 223.0 ps
     - 24.7, 225.2 ps
     - 16.5, 222.6 ps
   * - Cells added, moved, resized, removed
     - not applicable
     - 152, 0, 146, 0 against ``base``
     - 288, 0, 200, 1 against ``eco1``
     - placed afresh; see below
   * - DRC violations, LVS
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass
   * - Planted faults caught
     - 29 of 29
     - 1 of 1
     - none listed
     - 4 of 4
   * - Record check
     - 19 of 19 items
     - 20 of 20
     - 20 of 20
     - 19 of 19

Every figure lies within the record check's bounds of ``runs/signoff.csv``,
and those of ``base``, ``eco1`` and ``eco2`` equal release 1.1's (run
``release-1.1``, commit 5a75893). The skew and insertion are the project's
own clock check on the routed tree; the sign-off's own skew figure for the
grade reads 14.4 ps.

The grade against eco2
----------------------

The grade is ``eco2``'s sources with the patch ``eco/vsu1g.patch``, which
gives ``core_clk`` 1.0 ns in the grade's design file and makes five changes
for speed in ``vsu``, ``vsu_config``, ``vsu_pipeline``, ``vsu_sampler``,
``vsu_selector`` and ``vsu_writeback``: the victim's tag registered at S4,
the batch expiry as a register with the take subtracted one edge late, the
slot age counted one ahead with a staged push into the closed-batch queue,
the sampler's compare as one carry-save level, and both sampler products
formed in every cycle of a step. The run record *Speed grade vsu1g* gives
each with the paths that it fixes and their slack before and after.

In this run synthesis gave the grade 43,244 cells (``eco2``: 41,980) and
7,718 registers (7,758); the routed grade has 52,740 placed cells against
``eco2``'s 50,773 (1,967 more), with 4,560 SLVT cells against 6,353. Its
netlist is proved equal to its own RTL (7,718 of 7,718 registers, 229 of
229 outputs). Its abstract equals ``eco2``'s (outline, 694 signal pins, 32
supply pin shapes, 125 obstruction shapes), its 12 macros and 44,942 supply
shapes equal the released base's, and the frozen pins, pin order and
outline passed against the released base.

The grade's open rows
---------------------

The four open checks are the five rows of ``tb/pending``, all from one
cause. The locked testbench's ``watermark`` run, case 8 (``fm_rst_n`` with
the level above watermark 50), watches 80 ``core_clk`` cycles. The level in
use climbs back one step per ``fm_clk`` cycle after the reset, as in
``eco2``; at 1.0 ns, 67 ``core_clk`` cycles after the release hold 53.6
``fm_clk`` cycles (59.6 at 1.111 ns), so the window ends before the level
passes 50 again. The run fails on the RTL (``bench``) and on both netlists
(``gatesim``, from every start), and ``coverage`` and ``mutants``, which
need every run to pass, were not measured. Every other check of the grade
passed, as did each of its own checks. The testbench is locked in this
release, so the grade stays open and is not signed off.

CI time
-------

``.ci/run`` ran on the same machine, idle, from a fresh clone with an
empty build folder and an empty HOME (15 cores, 47 GB). Run
``ci-idle-1`` on commit faa2fab ran the base's function checks and then
the three patched benches; commit 81362fe runs all four side by side
(``ci-benches``), and run ``ci-idle-2`` on it took 1,753 s. Both passed
every step.

.. list-table::
   :header-rows: 1

   * - Step
     - ``ci-idle-1`` (faa2fab)
     - ``ci-idle-2`` (81362fe)
   * - Base's function checks (lock, design, bench, coverage, mutants)
     - 1,022 s
     - 1,439 s, side by side
   * - Benches of ``eco1``, ``eco2``, ``vsu1g`` (design, bench)
     - 1,319 s
     - (in the line above)
   * - Layout through detailed placement
     - 63 s
     - 82 s
   * - Constraints, equivalence, early sign-off, placement, four-state,
       scan shift
     - 158 s
     - 153 s
   * - Grade's layout through placement and its constraints
     - 64 s
     - 79 s
   * - Total
     - 2,626 s (44 minutes)
     - 1,753 s (29 minutes)

In ``ci-idle-2`` the base's bench and coverage ended after 1,028 s and its
mutants after 1,110 s, ``eco1``'s bench after 777 s, and those of ``eco2``
and ``vsu1g`` after 1,433 s and 1,437 s. By the times of their build
folders, compiling the bench took 11 minutes for the base, 13 for
``eco1`` and 24 each for ``eco2`` and ``vsu1g``, side by side; the runs
themselves took the rest. The compile waits on one C++ file, the first
of Verilator's output, which holds 11.0 MB of code for the base, 14.8 MB
for ``eco1`` and 19.0 MB for ``eco2`` and ``vsu1g``; the other files are
under 0.8 MB each. The patches of ``eco1`` and ``eco2`` add 338 and 315
lines to the bench, and the bench of ``eco2`` and the grade holds both.
Shortening that build means changing the testbench, which is locked in
this release. The grade's bench reads OPEN on its listed ``watermark`` row
there, as in the sign-off.

Run ``ci-idle-3`` on commit ee4e104, which adds the grade's unit
equivalence checks against ``eco2`` beside the benches, took 1,561 s (26
minutes) on the same idle machine from a fresh clone and an empty HOME, and
passed every step. The first step took 1,317 s, the layout 61 s, the early
sign-off 104 s and the grade's layout 58 s. Both unit checks passed inside
the first step, which still waits on the bench builds.

Commit c5bfbaf runs CI in two lanes side by side, the benches in one and
the layouts with their checks in the other, and adds the early sign-off of
the grade on its placed layout (``signoff/vsu1g.toml`` with ``--early``),
which holds the grade's own constraints to its limits at every landing.
Run ``ci-idle-4`` on that commit took 1,533 s on the same idle machine from
a fresh clone and an empty HOME, and passed every step. The grade's early
sign-off read SIGNOFF PARTIAL with lock, placement (taps), constrained,
exceptions and sdc passed. Memory in use peaked at 10.3 GB.

.. list-table::
   :header-rows: 1

   * - Lane and step
     - ``ci-idle-4`` (c5bfbaf)
   * - Benches of the four levels and the grade's unit equivalence checks
     - 1,532 s
   * - Layout through detailed placement
     - 89 s
   * - Flow check, equivalence, early sign-off, placement, four-state,
       scan shift
     - 133 s
   * - Grade's layout through placement and its constraints
     - 63 s
   * - Grade's early sign-off
     - 122 s
   * - Total
     - 1,533 s (26 minutes)

Run ``ci-idle-5`` on commit a443f46, which adds the sampler's equivalence
to the bench lane and the grade's placement check to the layout lane, took
1,234 s on the same idle machine and passed every step. The bench lane took
1,233 s and the layout lane 328 s (layout 78 s, early sign-off 90 s, the
grade's layout and checks 47 s, its early sign-off 96 s). The sampler's
check read EQUIVALENT inside the bench lane.

In ``ci-idle-4`` the layout lane ended after 407 s. In the bench lane, the base's bench and
coverage ended after 724 s and its mutants after 1,172 s, ``eco1``'s bench
after 838 s, and those of ``eco2`` and ``vsu1g`` after 1,496 s and 1,530 s.
The build of the grade's bench took 1,475 s of that, against about 24
minutes in ``ci-idle-2``, so the lanes save only the layout lane's time,
and the bench builds still set CI's time.

Rerun on commit 43499fe
-----------------------

Run ``release-1.2-d`` repeated the release command, ``make signoff
SIGNOFF_JOBS=3 SIGNOFF_THREADS=5 SIGNOFF_FLAGS=--release``, on a fresh
clone of commit 43499fe with an empty build folder (03:22 to 06:11 UTC on
2026-12-23, 169 minutes). That commit adds the grade's unit equivalence
checks against ``eco2`` to ``make signoff`` and two planted faults of them
to the grade's sign-off configuration. The verdicts were those of
``release-1.2-c``:

.. code-block:: text

   SIGNOFF PASS vsu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS vsu-eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS vsu-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN vsu1g (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels
   equivalence: both lookup units of the grade equal eco2's
   equiv-wb: PASS: the grade's configuration and writeback equal eco2's
   signoff: every step of base, eco1, eco2 and vsu1g passed, vsu1g open on its listed rows

Every figure of every level's report equals that of ``release-1.2-c``, and
the record check held 19, 20, 20 and 19 items. The grade's faults caught 6
of 6, the base's 29 of 29 and ``eco1``'s 1 of 1. The SHA-256 sums of the
final DEF, netlist, parasitics and GDS of all four levels equal those of
``release-1.2-c``, so the two runs signed off the same layouts. The
writeback proofs took 114, 24 and 28 s.

Rerun on commit ab75a6c
-----------------------

Run ``release-1.2-e`` repeated the release command on a fresh clone of
commit ab75a6c with an empty build folder (07:38 to 10:27 UTC on
2026-12-23, 169 minutes). Since 43499fe that commit adds the sampler's
equivalence with ``eco2``'s to the grade's sign-off with a planted fault,
gives the grade's pending rows their figures, and changes comments in the
grade's constraints, settings and three scripts. The verdicts were those of
``release-1.2-d``:

.. code-block:: text

   SIGNOFF PASS vsu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS vsu-eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS vsu-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN vsu1g (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels
   PASS  faults       7 of 7 items passed, 575 s
   equivalence: both lookup units of the grade equal eco2's
   [info] [eqcheck] Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ... scan_en=0
   equiv-wb: PASS: the grade's configuration and writeback equal eco2's
   signoff: every step of base, eco1, eco2 and vsu1g passed, vsu1g open on its listed rows

The EQUIVALENT line is the sampler's check (``make equiv-vsu1g-sampler``),
13 s of checking after its synthesis. The record check held 19, 20, 20 and
19 items, the base's faults caught 29 of 29, ``eco1``'s 1 of 1 and the
grade's 7 of 7, the sampler's fault among them. The SHA-256 sums of the
final DEF, netlist, parasitics and GDS of all four levels equal those of
``release-1.2-d``, so the comment changes moved nothing. The writeback
proofs took 92, 21 and 21 s.

Release 1.1 from its commit
---------------------------

Run ``rebuild-1.1``: a fresh clone checked out at release 1.1's commit
5a75893, with an empty build folder, ran ``make eco2``, then ``make route
eco1``, on 4 threads (about 5 minutes in all). Its base, ``eco1`` and
``eco2`` layouts are byte for byte those that ``release-1.2-c`` signed off:
the SHA-256 sums of the final DEF, netlist and GDS of all three levels, and
of the parasitics of all three, are equal. So release 1.1 still builds
from its commit, and the three revisions of release 1.2 are the layouts of
release 1.1. The sign-off itself was not run again on that clone.

Runs before this one
--------------------

* ``release-1.2-a`` on a fresh clone of commit bf71f4a: ``base`` passed
  every check but ``faults``, including ``record`` (19 of 19 items held
  to release 1.1). ``faults`` failed on 17 of 29 entries, since with four
  levels built the folder passes 3 GB and the faults' copies then lacked the
  base's databases. The other levels had not ended when the run was
  stopped, and none of their verdicts is claimed.
* Commit 874378b lists each fault's inputs under ``needs``; run
  ``faults-needs`` then caught 29 of 29 and 1 of 1 with the copy rule in
  force (run record *Faults in the own checks*).
* ``release-1.2-b`` on a fresh clone of commit 874378b, started 15:40 UTC
  on 2026-12-22. At 17:09 its log read ``SIGNOFF PASS vsu`` (30 checks
  passed, ``faults`` 29 of 29, ``record`` 19 of 19) and ``SIGNOFF PASS
  vsu-eco1`` (31 passed, ``faults`` 1 of 1, ``record`` 20 of 20), each with
  the release bars and followed by every project check of the level
  passing. At 17:27 it read ``SIGNOFF PASS vsu-eco2`` (30 passed) as well.
  ``vsu1g`` had not ended then, and its verdict is not claimed. The run
  was stopped with the machine before its end, so it records nothing.
* ``release-1.2-c``, above, on a fresh clone of commit 34ec44b, whose
  sign-off inputs equal those of 874378b.
