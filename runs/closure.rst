Closure at the frozen outline
=============================

The outline froze with the RTL and is now a limit of the specification
(die area at most 22,491 um2). The floorplan takes the frozen core and die
from the settings instead of sizing them from the netlist, and fails when a
netlist no longer fits at 46% utilization. The same run then closed the
findings of a reading of the landed design before the two late changes
freeze the grid and the tree.

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 0939ed8
gave SIGNOFF PASS (29 checks pass; not applicable: frozen, antenna, rebuilt,
levels, record), with the outline goal judged, and every project check
passed. The figures in ``runs/signoff.csv`` for ``vsu`` come from this run.

.. code-block:: text

   PASS  goals        4 of 4 items passed
   PASS  faults       12 of 12 items passed, 1465 s
   SIGNOFF PASS vsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS floorplan_utilization: 46.05% of the frozen core (at most 46.5%)
   PASS outline: core 115.02 x 184.14 um, die 119.34 x 188.46 um (frozen core 115.02 x 184.14, die 119.34 x 188.46)
   PASS skew: 22.7 ps over 7733 sinks, at most 40
   PASS insertion: 222.9 ps at the latest sink, at most 250

.. list-table::
   :header-rows: 1

   * - Figure
     - release-2 (f6e47ac)
     - closure (0939ed8)
   * - Die area
     - 22,490.8 um2
     - 22,490.8 um2 (goal at most 22,491)
   * - Setup slack, ``func``, SS / TT / FF
     - +47.6 / +197.2 / +255.2 ps
     - +32.6 / +199.6 / +261.2 ps
   * - Hold slack, ``func``, SS / TT / FF
     - +41.4 / +28.3 / +15.5 ps
     - +26.9 / +19.0 / +12.1 ps
   * - Static drop, VDD / VSS
     - 1.34% / 1.32%
     - 0.75% / 0.65%
   * - Skew and insertion (own check)
     - 28.7 ps, 229.8 ps
     - 22.7 ps, 222.9 ps
   * - Placed cells, cell area
     - 50,924, 7,239 um2
     - 50,334, 7,207 um2
   * - Power on the workload (TT)
     - 81.9 mW
     - 81.9 mW

Findings
--------

Each finding of the reading was fixed, and each fix is in its own commit.

* Hand-off constraints (F1). The hand-off copied the project SDCs, which
  source the sign-off's helpers. ``flow/handoff_sdc.tcl`` now writes plain
  SDC for each mode at SS, TT and FF, and the read-back loads each in
  ``sta`` with a clean environment (run record *Stand-alone hand-off constraints*).
* Own checks seen to fail (F2). Twelve planted faults, one or more in each
  own check, are caught by the sign-off's faults check in this run
  (run record *Faults in the own checks*). The four-state run could not fail with
  ``scan_en`` unknown and now checks every gated clock.
* README picture (F3). It is now a floorplan view drawn by
  ``flow/floorplan_picture.tcl``, with the full routed view kept in
  ``runs/layout-routed.png``.
* Wording of the design review (F4). It says what was done, not who did it.
* ECO room (F5). Measured in the run record *Room for the late changes*: ten times or more the
  sites that the changes need near the selectors, the configuration
  registers and the batch slots, and leaves of 4 and 5 sinks behind the
  configuration clock gate. The room was enough, so the placement flow did
  not change.
* Supply pins inside the abstract's obstruction (F6). The abstract now leaves
  an 80 nm opening around each M7 supply strap, and ``make check-top-vias``
  lands a test top's M8/M9 grid on them (all vias fail on the uncut
  abstract). The integration notes say so.
* Drop margin (F7). A further M6 and M7 strap pair between each pair over the
  descriptor banks took the static drop from 1.34% to 0.75%, so the top has
  1.25% instead of 0.66%. Global routing kept zero overflow and the router no
  violation. The placement that followed cost 15 ps of setup at SS and
  3.4 ps of hold at FF, which still leaves +32.6 ps and +12.1 ps.

Not checked: the faults check took 24 minutes in this run, because the
hand-off faults built the views in their copies (``make signoff`` now builds
them first).
