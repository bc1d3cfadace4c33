ECO 2: per-class drain thresholds
=================================

Revision ``eco2`` adds per-class drain thresholds to ``eco1``.
``eco/eco2.patch`` changes the RTL, the reference model and the bench on top
of ``eco/eco1.patch``, and ``flow/eco2.tcl`` makes the change on the routed
``eco1`` layout by query. The run below is ``make signoff-eco2
SIGNOFF_FLAGS=--record`` on commit 0760a83, on the ``eco1`` layout of
the run record *ECO 1: the watermark rule*.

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
its logic beside the configuration registers, and the upsized drivers. It was drawn again from the
layout of commit c489f0e, which also sets ``id``.

Weak points: the setup margin at SS is 16.6 ps, and the rule that chooses
between upsizing a slot's class driver and a new inverter (90 ps of start
slack) was set from these runs, so another start layout may need a few more
cells. The ``watermark`` and ``thresholds`` runs were written from the
specification and pass on their revision; each fails on the revision before
it (52 and 80 errors).

Revision number in ``id``
-------------------------

``eco2`` reads 0x03 in ``id`` bits 7:0, so bit 0 of the read data returns to
its base value while bit 1 keeps the 1 of ``eco1``. The stage finds the same
decode as in ``eco1`` (ECO 1: the watermark rule, Revision number in ``id``),
then finds the AND2 that ``eco1`` put on the D pin of
``u_pipeline0.s1_tags_q[0]`` by its function and inputs, connects the pin to
the AND2's other input again and takes the AND2 out. Bit 1 keeps the OR2 of
``eco1``. The change adds no cell and removes one, and the 0x09 read of this
revision joins the D pins after it.

With the ``id`` step left out of the stage, the equivalence checker found a
difference with the revision's RTL (exit 1), and with it the final netlist
was proved equal (exit 0).

Setup margin at SS
------------------

The layout that the stage of commit 2fcf220 builds (no ``id`` change, the
same cells as the run above) gave +16.6 ps of setup at SS in ``signoff run
signoff/vsu_eco2.toml --only slack``. Its ten worst ``core_clk`` endpoints
are queue entries of the writeback unit, from +16.6 to +20.6 ps, and every
one of them starts at the local threshold register ``u_config.threshold_q[0]``
and runs through the same selector, slot 14's for ~t0, not through slot 6's
class flip-flop:

.. code-block:: text

   Fanout   Cap   Slew    Delay   Time
     2   13.79  0.0542  0.0731  0.3014 v u_config.threshold_q[0]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_L)
    15   21.67  0.0655  0.0469  0.3484 ^ rebuffer2008/Y (INVx6_ASAP7_75t_L)
    16   25.56  0.0760  0.0403  0.3887 v rebuffer2010/Y (INVx4_ASAP7_75t_L)
     1   13.94  0.1165  0.0977  0.4864 v eco2_threshold_14_n_t0/Y (AO22x1_ASAP7_75t_SL)
     4    2.80  0.0234  0.0558  0.5422 v u_writeback._22440_/Y (OR2x2_ASAP7_75t_L)

The selector, an AO22x1, drives 13.9 fF through a wire of 58 um to its one
load and takes 98 ps. The stage placed every selector at the centre of all its
pins, and its CXL input, which comes from the configuration registers, drew it
away from the slot: the 28 selectors among the 30 new cells with the least
slack stood 35 to 69 um from their farthest load. The next selectors in slack
were slot 2's and slot 1's, at +26.6 and +30.5 ps.

Three ways were open to the stage:

* Place each selector at the centre of the slot pins that it drives. This
  adds no cell of its own, and the long wires then hang on the INVx6 drivers
  of the CXL value, the class drivers and the local threshold's buffer tree.
* Give each group of slots its own driver of the CXL value, at up to six
  cells a group, within the 26 cells left under the limit.
* Drive every selector with an AO22x2, which adds no cell but leaves the
  long wire in place.

The stage now does the first. A variant that also drew each selector towards
its class driver was tried and gave -1.7 ps at SS in the stage's own timing
(from slot 18's class flip-flop), so it was dropped. The other two were not
tried. The class nets now reach the selectors beside the count logic, so the
repair of slew and load buffers the class nets of ten slots whose class
driver is a flip-flop or a small inverter (12 buffers), and the two write
enables of the CXL register, whose write cells now stand further from the
address decode (2 buffers): 18 repair buffers in all against 4 before.

The run after the change is ``make signoff-eco2 SIGNOFF_FLAGS=--record`` on
the working tree of commit 2fcf220 with the ``id`` change of both revisions
and this placement, on the ``eco1`` layout of the same tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (2fcf220)
     - With the change
   * - SIGNOFF
     - slack PASS (partial run)
     - PASS (29 checks pass; not applicable: antenna, rebuilt, levels, faults, record)
   * - Setup slack, ``func``, SS / TT / FF
     - +16.6 / +201.8 / +262.4 ps
     - +32.6 / +202.7 / +262.6 ps
   * - Hold slack, ``func``, SS / TT / FF
     - +26.5 / +18.5 / +11.9 ps
     - +26.4 / +19.4 / +12.1 ps
   * - Cells added, removed, resized, moved
     - 274, 0, 307, 0
     - 288, 1, 200, 0
   * - Repair buffers among the cells added
     - 4
     - 18
   * - Placed cells
     - 50,758
     - 50,773
   * - Equivalence with the RTL
     - fails (``id`` 0x01, RTL 0x03)
     - exit 0 (``id`` 0x03)

In the partial run before the change, slack passed and the goals could not
be judged without the other checks' figures. Its cell counts are from the
stage's report, and they equal those of the run above, since the stage and
its start have not changed since then.

The worst setup path at SS is now in base logic (``u_sampler``), at the
base's +32.6 ps, and the worst path through the change runs from slot 8's
class flip-flop through a BUFx2 that repair put on its class net (86 ps for
14 loads) and its ~t3 selector, at +32.8 ps. A larger buffer there or an
inverter per slot would lift that path, but the base path stays the limit.
The change leaves 12 cells under the limit of 300, against 26 before.
