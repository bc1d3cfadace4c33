Release 1.0
===========

Release 1.0 ships the base design and its two revisions, ``eco1`` and
``eco2``. ``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of
commit 1dffae0 with an empty build folder. It synthesized and laid out the
base, applied the two patches and ran both ECO stages, and ran the whole
sign-off of each revision with the release bars (no open item, figures held
to ``runs/signoff.csv``), each followed by the project's own checks.

.. code-block:: text

   SIGNOFF PASS vsu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff: every step of base passed
   SIGNOFF PASS vsu-eco1: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: every step of eco1 passed
   SIGNOFF PASS vsu-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: every step of eco2 passed
   signoff: every step of base, eco1 and eco2 passed
   make signoff exit 0 after 6780 s

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - eco1
     - eco2
   * - Verdict (with ``--release``)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup slack, ``func``, SS
     - +32.6 ps
     - +32.6 ps
     - +16.6 ps
   * - Hold slack, ``func``, FF
     - +12.1 ps
     - +12.0 ps
     - +11.9 ps
   * - Static drop, VDD
     - 0.75%
     - 0.75%
     - 0.75%
   * - Placed cells
     - 50,334
     - 50,484
     - 50,758
   * - Cells added, moved (against the revision before)
     - not applicable
     - 150, 0
     - 274, 0
   * - DRC violations, LVS
     - 0, pass
     - 0, pass
     - 0, pass

Every figure equals the one that ``runs/signoff.csv`` records for its
revision (``closure``, ``eco1`` and ``eco2`` runs), so the record check
passed in all three. The planted faults of the base took 949 s, because the
two hand-off faults run the hand-off read-backs on a clean and a damaged
copy. Each revision's project checks (placement and chains with the new
lengths, clock tree, scan shift, four-state run, equivalence with its RTL by
the equivalence checker, and its frozen macros and supply shapes) passed in
the same run.

The hand-off views of the two revisions were built by ``make handoff-eco1``
and ``make handoff-eco2`` on the same sources in the working tree, and every
read-back passed (50 checks each: abstract, timing models of SS, TT and FF,
and the stand-alone constraints of both modes at each corner). The base's
views were built inside the release run.

The whole run took 113 minutes on 8 threads. Later commits change only
documents and run records, none of them an input of the sign-off.
