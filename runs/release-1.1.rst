Release 1.1
===========

Release 1.1 ships the base design and its two revisions again, with each
revision's own number in ``id``, a stronger testbench, a planted fault for
every own check and the hand-off views of every revision built in the
sign-off run. ``make signoff SIGNOFF_JOBS=3 SIGNOFF_THREADS=5
SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit 5a75893 with an
empty build folder. It synthesized and laid out the base, applied the two
patches and ran both ECO stages, and then ran the three revisions side by
side. For each it built and read back the hand-off views, landed the test
grid on the abstract, ran the whole sign-off with the release bars (no open
item, figures held to ``runs/signoff.csv``) and ran the project's own
checks.

.. code-block:: text

   SIGNOFF PASS vsu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff: every step of base passed
   SIGNOFF PASS vsu-eco1: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: every step of eco1 passed
   SIGNOFF PASS vsu-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: every step of eco2 passed
   signoff: every step of base, eco1 and eco2 passed
   make signoff exit 0 after 5608 s

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - eco1
     - eco2
   * - Verdict (with ``--release``)
     - SIGNOFF PASS (30 checks)
     - SIGNOFF PASS (31 checks)
     - SIGNOFF PASS (30 checks)
   * - Setup slack, ``func``, SS
     - +32.6 ps
     - +32.6 ps
     - +32.6 ps
   * - Hold slack, ``func``, FF
     - +12.1 ps
     - +12.0 ps
     - +12.1 ps
   * - Static drop, VDD
     - 0.75%
     - 0.75%
     - 0.75%
   * - Placed cells
     - 50,334
     - 50,486
     - 50,773
   * - Cells added, moved, resized, removed (against the revision before)
     - not applicable
     - 152, 0, 146, 0
     - 288, 0, 200, 1
   * - ``id`` bits 7:0
     - 0x01
     - 0x02
     - 0x03
   * - DRC violations, LVS
     - 0, pass
     - 0, pass
     - 0, pass
   * - Planted faults caught
     - 29 of 29
     - 1 of 1
     - none listed

Every figure lies within the record check's bounds of ``runs/signoff.csv``.
The base's figures equal those of release 1.0, since its RTL and layout did
not change. The rows of ``eco1`` and ``eco2`` were recorded by the whole
runs ``eco1-id`` and ``eco2-selectors`` on the sources of commit c489f0e,
and the record run ``record-1.1`` on the sources of commit 3f37a29 left
them unchanged for ``base`` and ``eco1``. Its ``eco2`` part was stopped
before its end to leave memory to this run.

Mutant draws
------------

The sign-off's own draw caught 30 of 30 and 20 of 20 in each revision. The
other draws ran on the final bench with ``signoff run CONFIG --only mutants
--seed N`` (run record *Mutant draws*).

.. list-table::
   :header-rows: 1

   * - Draw
     - base
     - eco1
     - eco2
   * - default
     - 30/30, 20/20
     - 30/30, 20/20
     - 30/30, 20/20
   * - ``--seed 7``
     - 26/30, 14/20
     - 26/30, 14/20
     - 26/30, 14/20
   * - ``--seed 13``
     - 28/30, 17/20
     - 28/30, 17/20
     - 28/30, 17/20
   * - ``--seed 29``, drawn once at the end
     - 26/30, 15/20
     - 26/30, 15/20
     - 26/30, 15/20

Hand-off and time
-----------------

Each revision's views (abstract, timing models of SS, TT and FF, each
written in a session of its own, stand-alone constraints of both modes at
each corner, and copies of the GDS, netlist and parasitics) were built and
read back inside this run, and the test grid landed on each abstract's
supply pins.

The run took 93 minutes, with the three revisions side by side at 5
threads each. ``eco2`` took longest, because compiling its testbench for the
gate-level runs took up to 20 minutes at a time. The memory in use reached 45 GB of 47
while the record run's ``eco2`` part still ran beside it, and that part was
stopped. After that it peaked at 36 GB, with CI running beside this run.

Later commits change only documents and run records, none of them an input
of the sign-off.
