ECO 2: per-class drain thresholds
=================================

Revision ``eco2`` adds per-class drain thresholds to ``eco1``.
``eco/eco2.patch`` changes the RTL, the reference model and the bench on top
of ``eco/eco1.patch``, and ``flow/eco2.tcl`` makes the change on the routed
``eco1`` layout by query. The run below is ``make signoff-eco2
SIGNOFF_FLAGS=--record`` on commit 0760a83, on the ``eco1`` layout of
``runs/eco1.rst``.

The change
----------

In the RTL each of the 20 batch slots selects the threshold of its class
(the class bit of its key) in its three count comparisons, the shared
threshold register becomes the local one (also written at 0x08), a new
register holds the CXL threshold (0x05 and 0x09 write it), and 0x09 reads
it back. Because the slots compare in parallel, the netlist change sits in
every slot: the base's threshold signals reach each slot's comparison logic
in both polarities, so for each slot and each signal it uses, a selector
(AO22) picks the local or the CXL signal by the slot's class, and the slot's
pins move to it.

The first version of the stage added 358 cells, over the 300-cell limit of
the specification. It copied the local threshold's buffer tree for the CXL
threshold (29 cells), put two new inverters on each slot's class bit (40),
and built new write logic for both registers (24). The stage now:

* widens the existing 0x05 write decode to 0x08 for the local threshold,
  found by its function, so that the base's write and read logic serve 0x08
  unchanged (4 cells, one of them a copy that keeps the age limit's decode);
* writes the CXL register with one AO22 or AO221 per bit under shared
  enables that fold in the reset value 16, behind one shared clamp (6 cells);
* drives the CXL threshold from SDFHx4 flip-flops and one INVx6 a bit, and
  reads it at 0x09 with one AO221 a bit joined to the existing read data;
* takes each slot's class select from the class flip-flop and the inverter
  already on it, upsized in place where there is room (19 cells), and adds
  an inverter only in the four slots whose driver cannot be upsized.

The six new flip-flops take the gated clock leaf of the local threshold
(``u_cg_drain``) and join the shortest chains, so the core chains now hold
483 to 485 flip-flops.

.. list-table::
   :header-rows: 1

   * - Cells added
     - Count
   * - Slot and signal selectors
     - 222
   * - Class inverters (4 slots)
     - 6
   * - 0x08 decode
     - 4
   * - CXL register: flip-flops, drivers, write cells, enables, clamp
     - 27
   * - 0x09 read
     - 9
   * - Other gates and repair buffers
     - 6
   * - In all
     - 274

The sign-off's frozen check counted, against ``eco1``:

.. code-block:: text

   cells_added=274 cells_removed=0 cells_resized=307 cells_moved=0 nets_rerouted=1128

The resized cells are the 19 upsized drivers and threshold-flavor swaps to
SLVT on late paths through the changed logic.

Results against the start
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - eco1
     - eco2
   * - SIGNOFF
     - PASS
     - PASS (29 checks pass; not applicable: antenna, rebuilt, levels, faults, record)
   * - Cells added plus moved (goal at most 300)
     - 150
     - 274
   * - Setup slack, ``func``, SS / TT / FF
     - +32.6 / +199.7 / +260.9 ps
     - +16.6 / +201.8 / +262.4 ps
   * - Hold slack, ``func``, SS / TT / FF
     - +26.5 / +19.3 / +12.0 ps
     - +26.5 / +18.5 / +11.9 ps
   * - Static drop, VDD / VSS
     - 0.755% / 0.648%
     - 0.755% / 0.648%
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - Placed cells
     - 50,484
     - 50,758
   * - Skew and insertion (own check)
     - 22.7 ps, 223.0 ps
     - 25.0 ps, 225.9 ps
   * - Power on the workload (TT)
     - 82.0 mW
     - 82.1 mW

The worst setup path at SS runs from slot 6's class flip-flop through its
threshold selector, so the change costs 16 ps of setup margin. The frozen
check held pins, pin order, outline and clock tree to ``eco1`` with only the
six new flip-flops excepted, and the project's own check held every macro
place and supply shape. The final netlist was proved equal to the revision's
RTL by the equivalence checker (exit 0) and by the sign-off's ``equiv`` and
``rtl``. The scan shift passed through all 17 chains and the four-state run
passed on the revision's RTL.

.. code-block:: text

   PASS  frozen       5 of 5 items passed
           note: clock_tree: frozen.except allows 6 changes
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS vsu-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS scan_chains: 17 chains over 7752 scan flip-flops, core_clk lengths 483 484 485; 0 faults
   PASS check eco: every macro place and every supply shape equals the start's (12 macros, 44942 shapes)

Bench
-----

The bench of the revision runs every base run, ``watermark`` and a new
``thresholds`` run: reset values of 0x05, 0x08 and 0x09; the values 0, 1,
32, 33 and 63 with upper bits set at each address, with the response and
every read-back; local 3 against CXL 5 with close-to-drain timing; two
appends at one edge from even and odd counts; rounds of batches of both
classes in all 20 slots, so that each slot holds each class with the lower
threshold; both thresholds lowered while batches of both classes are open;
0x05 written after 0x08 and 0x09 differ; and reset values after a core reset
in mid-run. Two base runs share an entry (``+test=close_append,line_order``)
to stay within the sign-off's 12 runs. A first pass left two mutants alive in
the changed logic (slot 14's class select, and bit 0 of the two-append sum);
the every-slot rounds and close-timing checks were added for them, and
coverage is now 100% of lines and branches with 30 of 30 and 20 of 20
mutants caught.

The picture (``runs/eco2.png``, drawn by ``flow/floorplan_picture.tcl`` from
the revision's final DEF) shows in orange the cells that the stage added or
resized: the slots' selectors in the writeback's table, the CXL register and
its logic beside the configuration registers, and the upsized drivers.

Weak points: the setup margin at SS is 16.6 ps, and the rule that chooses
between upsizing a slot's class driver and a new inverter (90 ps of start
slack) was set from these runs, so another start layout may need a few more
cells. The ``watermark`` and ``thresholds`` runs were written from the
specification and pass on their revision; each fails on the revision before
it (52 and 80 errors).
