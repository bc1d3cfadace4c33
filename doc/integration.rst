Integration notes
=================

This guide is for you if you place ``vsu`` in a chip. The ports and their
behaviour are in the interface guide, and the design in the specification.
The views are built by ``make handoff`` into ``build/flow/handoff/`` for the
base design and into ``build/eco1/flow/handoff/`` and
``build/eco2/flow/handoff/`` for its two revisions. The views of the 1.0 GHz
grade ``vsu1g`` are built by ``make handoff-vsu1g`` into
``build/vsu1g/flow/handoff/``. ``make signoff`` builds all four sets.

Revisions
---------

The block ships in three revisions, each made from the routed layout of the
one before it by a scripted change, so pins, pin order, outline, SRAM places,
power grid and clock tree are the same in all three. Integrate the one that
your chip needs. The views of a revision replace those of the base one for
one, and its abstract equals the base's.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Revision
     - Changes at the ports and registers
     - Changes for integration
   * - ``base``
     - As the interface guide describes
     - None
   * - ``eco1``
     - No port changes. Above the write-queue high watermark (register
       0x07), dirty CXL lines lose their second chance and a dirty way
       that joins an open batch costs 0, so decisions differ from ``base``
       whenever the level in use exceeds ``wq_high``. ``id`` bits 7:0
       read 0x02
     - Six flip-flops join existing scan chains, so four chains grow by one
       to three (see Test). Timing models differ slightly
   * - ``eco2``
     - ``eco1``, and 0x08 and 0x09 become the local and CXL drain
       thresholds (reset 16). A write to 0x05 sets both, and a read of 0x05
       returns the local one. ``id`` bits 7:0 read 0x03
     - Six more flip-flops join existing scan chains. Timing models differ
       slightly

Speed grade vsu1g
~~~~~~~~~~~~~~~~~

``vsu1g`` is the block for the processor's faster part, whose memory-side
cache runs at 1.0 GHz. It is a drop-in for ``eco2``, with the same ports,
registers, ``id`` and cycle behaviour. Its abstract equals that of ``eco2`` in
outline, signal pins, supply pins and obstructions, so a top level built for
``eco2`` takes it unchanged. ``make check-abstract-vsu1g`` compares the two
abstracts, and ``make check-vsu1g`` holds the grade's macros and supply shapes
to those of the released ``base``.

The grade is not made from the routed ``eco2``. Its standard cells are placed
afresh on the released floorplan, and its clock tree and scan chains are
built afresh. Its timing models differ from those of ``eco2``, because its
clock is faster and its cells are placed afresh. Its timing models,
constraints and scan chains are its own, so use the views from
``build/vsu1g/flow/handoff/`` and not those of ``eco2``.

For this part, constrain the chip's ``core_clk`` at 1.0 ns. The port budgets
under Port budgets stay in picoseconds, so the logic outside the block keeps
the same budget as for ``eco2``. The shorter period is taken entirely from
the paths inside the block.

``make signoff`` runs the sign-off of ``vsu1g`` together with those of
``base``, ``eco1`` and ``eco2``. The grade is not signed off: the
testbench's ``watermark`` run watches too few ``core_clk`` cycles at 1.0 ns
for the write-queue level to climb back after ``fm_rst_n``, which also
leaves its coverage and mutant checks unmeasured, and the testbench is
locked in this release. Every other check passed. In the release 1.2 run
(``release-1.2-c``, commit 34ec44b) the grade held setup +27.7 ps at SS and
hold +10.7 ps at FF at 1.0 ns, an insertion delay of 222.6 ps at SS with
the port registers' mean arrival at 196.4 ps, a static drop of 0.79% on
VDD, and 87.1 mW on the workload at TT.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``vsu.gds``
   * - Abstract
     - ``vsu.lef``
   * - Timing, one file for each of SS, TT and FF
     - ``vsu_SS.lib``, ``vsu_TT.lib``, ``vsu_FF.lib``
   * - Netlist, with scan chains stitched
     - ``vsu.v``
   * - Parasitics
     - ``vsu.spef``
   * - Constraints of the ``func`` and ``shift`` modes, one file for each of
       SS, TT and FF
     - ``func.sdc``, ``func_TT.sdc``, ``func_FF.sdc``, ``shift.sdc``,
       ``shift_TT.sdc``, ``shift_FF.sdc``

The SRAM models have a typical timing view only, so every timing figure that
passes through an SRAM is an estimate.

Outline and pins
----------------

The block is a rectangle of 119.34 x 188.46 um with the long side west. All
648 lookup, decision and writeback pins lie on the west edge in the tag
pipeline's order, north to south, with the two pseudo-channels interleaved
bit by bit (``lk0_data[207]``, ``lk1_data[207]``, ``lk0_data[206]`` and so
on). Place the tag pipeline's port strip west of the block so that those
wires run straight. The clocks, resets and ``wq_level`` are on the north
edge, with ``core_clk`` at its middle, and the scan ports on the south edge.
Signals inside the block use M1 to M7, and the abstract blocks those layers
over the whole die, but for openings around the M7 supply pins (see Power), so
you can route over it on M8 and M9.

Clocks and resets
-----------------

``core_clk`` runs at 900 MHz (1.0 GHz in ``vsu1g``) and ``fm_clk`` at 800 MHz,
asynchronous to each other. The block's insertion delay on ``core_clk`` is
about 223 ps at SS in the revisions and the grade, and its port budgets count from the mean
clock arrival at the registers, so the top should balance its own sinks to that
arrival. Drive each reset asynchronously low. Each is released inside the block
through its own synchronizer, and either can be asserted alone.

Tag pipeline
------------

The second chance needs one chance bit per line in the tag array, beside the
line's age. Write the ``age`` and ``chance`` fields of every victim decision
(kind 0) with its fill, and send the set's stored chance bits in the lookup
word of every later miss (bits 204:201 and 179:176). Hits need no tag write,
because the set-state buffer keeps their promotions, and their lookup words
carry no chance bits. Keep the eight-cycle set lock, because a miss that
comes back sooner may read chance bits that miss the decision before it. The
lookup word has no sequence tag. The ``seq`` of a decision counts the lookups
accepted on its channel since ``core_rst_n``, so number your requests the
same way.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - ``lkN_valid``, ``lkN_data``
     - 390 ps input delay
   * - ``lkN_ready``, ``decN_valid``, ``decN_data``
     - 445 ps output delay
   * - ``wb_valid``, ``wb_data``, ``wb_ready``
     - 610 ps, both directions
   * - ``wq_level``
     - 40% of the ``fm_clk`` period
   * - Scan ports in ``shift``
     - 40% of the 10 ns shift period

Every input is timed with a ``BUFx4_ASAP7_75t_R`` driver and every output
with a 10 fF load. The hold budget of every port is 0 ps.

Constraints
-----------

The constraint files are plain SDC and need none of the project's scripts.
Each holds one mode's clocks, uncertainties, derates, case analysis, port
loads and drivers, port delays and timing exceptions, and sets the clocks
propagated, so you read it after the libraries, the netlist and
``vsu.spef``.

The budgets above count from the mean clock arrival at the block's
registers, and that arrival changes with the corner. Each file therefore
adds the clock arrival at one register near the mean to every input delay
and subtracts it from every output delay, the late arrival for ``-max`` and
the early one for ``-min``, and names that register in a comment. Use
``func.sdc`` and ``shift.sdc`` with the SS libraries, and the files ending in
``_TT`` and ``_FF`` with those corners. A file read at another corner is off
by the change in arrival, about 60 ps on ``core_clk`` between SS and FF.

Timing on ``vsu.spef`` differs a little from the block's sign-off, whose
own extraction gives other parasitics. The worst slack reads up to 10 ps
lower at SS and up to 1 ps higher at FF.

In ``shift`` the kit's clock-gate Liberty needs care. Its falling arc has a
condition on ``SE``, and with ``scan_en`` held at 1 OpenSTA then passes no
rising edge through a clock gate, so 3,725 endpoints behind the gates go
unclocked. The block's sign-off times ``shift`` with a copy of the kit's
sequential Liberty whose clock-gate falling arc has no ``when`` condition,
and you should do the same.

Power
-----

VDD and VSS reach the block as its M7 straps, a VDD and a VSS strap every
10.8 um across the width and every 5.4 um over the descriptor banks, which
are also its supply pins. Connect your grid to them from M8. On the workload
the block draws about 82 mW at TT, 67 mW of it in the twelve SRAMs by their
Liberty views. The static drop analysis counts each SRAM at 3 mW, as the
specification states, and the block's own drop is then about 0.75% of the
supply, worst at state bank 0. The limit of 2% covers the block and the top together, so your grid
must keep its drop to the block's pins within the remaining 1.25%.

The abstract blocks M7 over the whole die except for an opening 80 nm wide
around each supply strap, so that your V7 vias can land on the straps. The
opening is too narrow for any wire of yours, so nothing else can be routed
into it. ``make check-top-vias`` places the block in a test top, builds a VDD
and VSS grid on M8 and M9 over it and checks every V7 via against the
abstract's pins and M7 obstruction. On the abstract of every level it places
272 VDD and 272 VSS vias, each on a strap of its own net, and passes (run
``release-1.2-d``). On the abstract without the openings every via lay
inside the obstruction and the check failed (run record *Closure at the
frozen outline*, item F6). Note
that the rule check of OpenROAD's detailed router reported nothing on this
top, not even a short added on purpose between the two supplies' fixed wires,
and the router does not route supply nets, so neither catches this fault.

Test
----

The block has 17 scan chains: chains 0 to 15 on ``core_clk`` with about 483
flip-flops each, and chain 16 on ``fm_clk``. In ``base`` the core chains hold
482 or 483 flip-flops, in ``eco1`` 482 to 485, and in ``eco2`` 483 to 485;
the hand-off netlist of each revision gives the order. The chains of
``vsu1g`` are stitched afresh, so their order and lengths differ from those
of ``eco2``. Its chain file ``build/vsu1g/flow/scan_chains.tsv`` gives them,
and its chain 16 holds 21 flip-flops. The scan flip-flops have only an
inverted output, so a chain of odd length inverts the shifted data. The reset
synchronizers' flip-flops are not in any chain. Hold ``scan_en`` at 0 in
functional mode. It also enables every clock gate during shift.
