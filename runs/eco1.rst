ECO 1: the watermark rule
=========================

Revision ``eco1`` adds the watermark rule of the specification's revision
section to the selectors. ``eco/eco1.patch`` changes the RTL, the reference
model and the bench, and ``flow/eco1.tcl`` makes the change on the routed
base by query. The run below is ``make signoff-eco1 SIGNOFF_FLAGS=--record``
in the working tree of commit 41d1951 plus the sign-off configuration of
commit ba5ed6f, on the base layout of the ``closure`` run.

The change
----------

The patch adds three flip-flops to each pipeline and selector (``s1_above_q``
and ``s2_above_q`` in the pipelines, ``s3_above_q`` in the selectors), turns
off the protect mask above the watermark, and sets a matched dirty way's
registered partial cost to 0. The stage inserts exactly those functions at
the registers' pins: one 7-bit comparison of the level in use with
``wq_high`` for both pipelines, a gate on each pipeline's
``s2_chance_enable_q`` output, and a gate on each of the 96
``s3_partial_cost_q`` outputs, so the ranking logic behind them is unchanged.
Each new flip-flop takes the clock leaf of the nearest flip-flop of its stage
and is stitched ahead of it in its chain (chains 1, 8 and 10 grow to 483 and
chain 12 to 485). The start cells stay locked while the new cells are
legalized, and only the changed nets are routed again.

The sign-off's frozen check counted, against the base:

.. code-block:: text

   cells_added=150 cells_removed=0 cells_resized=158 cells_moved=0 nets_rerouted=334

The resized cells are threshold-flavor swaps to SLVT on the late paths through
the changed logic, which keep their footprint and wiring.

Results against the start
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - base (closure run)
     - eco1
   * - SIGNOFF
     - PASS
     - PASS (30 checks pass; not applicable: antenna, rebuilt, levels, record)
   * - Cells added plus moved (goal at most 300)
     - not applicable
     - 150
   * - Setup slack, ``func``, SS / TT / FF
     - +32.6 / +199.6 / +261.2 ps
     - +32.6 / +199.7 / +260.9 ps
   * - Hold slack, ``func``, SS / TT / FF
     - +26.9 / +19.0 / +12.1 ps
     - +26.5 / +19.3 / +12.0 ps
   * - Static drop, VDD / VSS
     - 0.755% / 0.648%
     - 0.755% / 0.648%
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - Placed cells
     - 50,334
     - 50,484
   * - Skew and insertion (own check)
     - 22.7 ps, 222.9 ps
     - 22.7 ps, 223.0 ps
   * - Power on the workload (TT)
     - 81.9 mW
     - 82.0 mW

The frozen check held pins, pin order, outline and clock tree to the base,
with only the six new flip-flops excepted, and the project's own check held
every macro place and supply shape to the base's (12 macros, 44,942 shapes).
The revision's final netlist was proved equal to its RTL by the equivalence
checker (exit 0, about 30 s) and by the sign-off's ``equiv`` and ``rtl``.
The scan shift passed through all 17 chains with the new lengths, and the
four-state run passed on the revision's RTL.

.. code-block:: text

   PASS  frozen       5 of 5 items passed
           note: clock_tree: frozen.except allows 6 changes
   PASS  goals        5 of 5 items passed
   PASS  faults       1 of 1 items passed
   SIGNOFF PASS vsu-eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS check eco: every macro place and every supply shape equals the start's (12 macros, 44942 shapes)

Bench
-----

The bench of the revision runs every base run and a new ``watermark`` run:
the level at and one above ``wq_high``, ``wq_high`` at 127 and 0, a dirty
CXL way with its chance bit above and below the watermark, a matched dirty
way against clean ways of age 6 and 7 (local, CXL with ``W`` 4 and 0), ties
at cost 0, a batch that closes at edge *a+2*, at *a+3* or reopens by a line
conflict at *a+2*, enable bits 2 and 3 clear, the level rising through the
watermark with a status read at every edge, and ``fm_rst_n`` from above it.
The sign-off allows 12 runs, so two short base runs share one entry
(``+test=epoch,occupancy``), the second starting after a core reset. Two
model faults came to light and were fixed in the model: a lookup accepted
just before a level change was checked against the new level, and the
line-order check took a local and a CXL line at one address as one line.
Coverage is 100% of lines and branches, and 30 of 30 and 20 of 20 mutants
are caught. A second draw of mutants (``--seed 7``) caught only 18 of 30 and
12 of 20, every survivor in base logic, which this revision's bench does not
change.

The picture (``runs/eco1.png``, drawn by ``flow/floorplan_picture.tcl`` from
the revision's final DEF) shows in orange the cells that the stage added or
resized, beside the two selectors and the pipelines' S1 and S2 registers,
with the banks, the units' names and the clock trunk. It was drawn again from the
layout of commit c489f0e, which also sets ``id``.

Revision number in ``id``
-------------------------

The interface guide gives ``id`` bits 7:0 as 0x02 in ``eco1`` (Revisions).
The patch sets ``ID_VALUE`` to 0x02 in the RTL and in the reference model,
and the stage makes the same change on the routed base: bit 0 of the read
data goes to 0 and bit 1 to 1 while ``id`` is read. The read data reaches
registers only in the tag word of pipeline 0 (``u_pipeline0.s1_tags_q``),
so both bits are changed at the D pins of ``s1_tags_q[0]`` and
``s1_tags_q[1]``.

The stage finds the decode of an ``id`` read by its function. Bits 63:32 of
``id`` are set at address 0x00 alone, so it takes the nets within four cells
of the D pins of ``s1_tags_q[63:32]``, keeps those that depend only on the
address and op bits of lookup port 0 (data bits 71:64 and 207:206), and
evaluates each over all 1,024 values of those bits with the cells' Liberty
functions. On the base layout the decode (configuration op and address 0) is
``u_pipeline0._1291_`` and its complement ``u_pipeline0._1292_``, so no decode
is added. An AND2 with the complement clears bit 0 and an OR2 with the decode
sets bit 1. Each is placed halfway between the register and the gate that
drove its D pin, because the decode's other loads pulled them about 20 um away
when they were placed at the centre of their pins.

The run is ``make signoff-eco1 SIGNOFF_FLAGS=--record`` on the working tree
of commit 2fcf220 with these changes, on the base layout of the build.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco1 (run above)
     - eco1 with the ``id`` change
   * - SIGNOFF
     - PASS
     - PASS (30 checks pass; not applicable: antenna, rebuilt, levels, record)
   * - Cells added, removed, resized, moved
     - 150, 0, 158, 0
     - 152, 0, 146, 0
   * - Nets rerouted
     - 334
     - 344
   * - Setup slack, ``func``, SS / TT / FF
     - +32.6 / +199.7 / +260.9 ps
     - +32.6 / +199.7 / +260.9 ps
   * - Hold slack, ``func``, SS / TT / FF
     - +26.5 / +19.3 / +12.0 ps
     - +26.5 / +19.3 / +12.0 ps
   * - Placed cells
     - 50,484
     - 50,486
   * - Equivalence with the RTL
     - exit 0 (``id`` 0x01)
     - exit 0 (``id`` 0x02)

The equivalence checker proved the final netlist equal to the revision's RTL
(exit 0). Against the same RTL, the layout that the stage of commit 2fcf220
builds, which still reads 0x01, failed (exit 1, with a difference at a
write-data pin of descriptor bank 0, where the tag word ends up). The bench
compares every configuration answer with the reference model, and it failed
on the revision's RTL until the model took the new value:

.. code-block:: text

   ERROR [edge 731] channel 0: configuration answer 90005653553100001402, expected 90005653553100001401 (op 3 address 00 data 0000000000000000)

Every project check of the target passed in the same run: the routed
placement and chains, the clock tree (22.7 ps skew, 223.0 ps insertion), the
scan shift through all 17 chains, the four-state run and the macros and
supply shapes against the base.
