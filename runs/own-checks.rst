Faults in the own checks
========================

The project's own checks had only been seen to pass. Each item of them now
fails on a planted fault, except those listed under Not tried. The
sign-off's ``faults`` check plants every fault in a copy of the project and
its build, and each check must pass on a clean copy, fail on the damaged one
and print the expected line.

A fault is planted in one of three ways:

* A database is damaged in place by a script in ``tests/cases/faults``,
  which ``faults.mk`` there runs in the layout tool (``make -f Makefile -f
  tests/cases/faults/faults.mk plant FAULT=NAME DB=FILE``). With
  ``COPY=FILE`` the script damages a copy instead, which is how each fault
  was first tried by hand.
* A hand-off view or the routed netlist is edited as text by
  ``drop_port.py``, ``damage_view.py`` or ``break_netlist_chain.py``.
* A patch changes a source file: a constraints file, ``flow/settings.tcl``,
  the four-state testbench or the RTL.

Where the damaged file is an input of a layout stage (``func.sdc``,
``flow/settings.tcl`` and the power grid database, which global placement
reads), the fault's command names the stage outputs that the check reads
with make's ``-o``. Make then takes them as current, and nothing is rebuilt.

The run
-------

``signoff run signoff/vsu.toml --only faults -j 2 --out
build/signoff/faults_final`` ran on the built layout of commit 2fcf220 with
these changes. Every fault was caught, 29 of 29, in 297 s. Two earlier
runs of the same set took 289 s and 223 s, with other jobs on the machine
in each. The 12
faults before these changes took 825 s in the same command on the same
build. The first ten were done after 40 s, and the rest went to the two
hand-off faults, which ran ``make handoff-base`` once on a clean copy and
twice in each fault. That target reads back all six stand-alone constraints files, and it also
wrote ``shift_TT.sdc`` and ``shift_FF.sdc`` again on every call. The
hand-off faults now run only the check of the damaged view
(``check-handoff-abstract`` or ``check-handoff-models``), and the
Makefile names the constraints' hash stamps, so the views stay built.

.. list-table::
   :header-rows: 1

   * - Faults
     - Before
     - After
   * - Entries in ``signoff/vsu.toml``
     - 12
     - 29
   * - Caught
     - 12 of 12
     - 29 of 29
   * - Time of the ``faults`` check at ``-j 2``
     - 825 s
     - 297 s

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Check
     - Planted fault
     - Line printed
   * - ``check-placed``
     - every SDFHx1 scan flip-flop in the power grid database swapped to
       SDFHx2
     - ``FAIL floorplan_utilization: 46.84% of the frozen core (at most
       46.5%)``
   * - ``check-placed``
     - the die in the power grid database one row (0.27 um) taller
     - ``FAIL outline: core 115.02 x 184.14 um, die 119.34 x 188.73 um
       (frozen core 115.02 x 184.14, die 119.34 x 188.46)``
   * - ``check-placed``
     - ``lk0_valid`` and ``lk1_valid`` swap pins on the west edge
     - ``FAIL pins: 1 faults {lk1_valid is not south of the pin before it}``
   * - ``check-placed``
     - ``u_lookup_port0.ready_q`` moved 1 um below state bank 0
     - ``FAIL halos: 1 cells or rows within 2.0 um of a macro ...``
   * - ``check-placed``
     - chain 3 skips its 101st flip-flop
     - ``FAIL scan_chains: ... 2 faults {SI of
       u_writeback.g_queue[3].entry_r[1][2]$_DFFE_PP_ comes from
       'u_writeback.g_queue[3].entry_r[3][2]$_DFFE_PP_/QN', not
       u_writeback.g_queue[3].entry_r[3][6]$_DFFE_PP_/QN} ...``
   * - ``check-placed``
     - the clock pin of ``u_queue_status.level_in_q[0]``, in the
       ``fm_clk`` chain, moved onto the ``core_clk`` net
     - ``FAIL scan_chains: ... 1 faults {u_queue_status.level_in_q[0]$_DFF_P_
       in chain 16 is not on fm_clk}``
   * - ``scan-shift``
     - chain 3 broken as above, in the placed netlist written again from it
     - ``scan shift: chain 3 length 482 matched 34 of 65 bits, 0 unknown``
   * - ``scan-shift`` of the routed netlist
     - chain 16 (``fm_clk``) skips its tenth flip-flop in
       ``build/flow/final/vsu.v``
     - ``scan shift: chain 16 length 21 matched 252 of 526 bits, 0 unknown``
   * - ``check-routed``
     - state bank 0 turned from R180 to R0 in the routed database
     - ``FAIL macros: 2 faults {state0 pins off the M4 tracks}
       {u_state_buffer.u_bank0.u_ram is R0, not one of R180 MY}``
   * - ``check-routed``
     - M8 and M9 opened to signal routing in ``flow/settings.tcl``
     - ``FAIL routing_layers: signal M2-M9, clock M4-M7 layer range M2-M9
       leaves M1 to M7``
   * - ``check-routed``
     - every RVT logic cell of the routed database swapped to SLVT
     - ``FAIL slvt_share: 43537 of 50334 cells (86.5%, at most 25%)``
   * - ``check-clock``
     - the three lowest buffers above ``u_lookup_port0.ready_q`` swapped
       from SLVT to RVT
     - ``FAIL skew: 52.1 ps over 7733 sinks, at most 40 ...``
   * - ``check-clock``
     - the clock pin of state bank 0 taken off its net
     - ``FAIL sram_sinks: 12 SRAM clock pins, 1 not on core_clk
       u_state_buffer.u_bank0.u_ram/clk``
   * - ``check-clock``
     - a 60 ps net delay from the ``fm_clk`` root buffer to
       ``u_queue_status.level_in_q[0]`` in ``func.sdc``
     - ``FAIL port_registers/fm_clk: 8 registers on port paths, farthest
       56.7 ps from the mean of 33.5 ps, at most 30 ...``
   * - ``check-flow``
     - the synchronizer misspelled in a query of ``shift.sdc``
     - ``FAIL unmatched/shift: 1 queries match nothing ...``
   * - ``check-flow``
     - ``dec0_data`` taken out of the outputs of ``shift.sdc``
     - ``FAIL endpoints/shift: 80 unconstrained endpoints ...``
   * - ``check-flow``
     - state bank 0 left PLACED in the global placement database
     - ``FAIL macros: 12 macros, 1 faults {u_state_buffer.u_bank0.u_ram is
       PLACED}``
   * - ``check-flow``
     - the VDD pin of ``u_lookup_port0.ready_q`` put on VSS
     - ``FAIL supply_pins: 1 supply pins off VDD and VSS
       {u_lookup_port0.ready_q$_SDFF_PP0_/VDD}``
   * - ``check-flow``
     - the 22 vias under the easternmost VDD strap on M7 removed
     - ``FAIL grid/VDD:`` and the code of the grid check's error
   * - ``xprop``
     - ``scan_en`` unknown once the resets are released
     - ``xprop: unknown gated clock in
       vsu_xprop_tb.dut.u_sampler.u_cg_waiting.u_xprop_check at 13.950 ns``
   * - ``xprop``
     - no reset on the writeback's count of closed batches
     - ``unknown control output at 301.352 ns: ready xx dec 00 wb 0``
   * - ``check-handoff-abstract``
     - pin ``wb_ready`` taken out of the abstract
     - ``FAIL ports: 693 signal pins for 694 ports, 1 missing (wb_ready), 0
       extra``
   * - ``check-handoff-abstract``
     - the abstract's height two rows short
     - ``FAIL outline: 119.340 x 187.920 um, die 119.340 x 188.460 um``
   * - ``check-handoff-abstract``
     - ``wb_ready`` an output in the abstract
     - ``FAIL directions: 1 pins differ from the netlist (wb_ready OUTPUT)``
   * - ``check-handoff-abstract``
     - VSS of use POWER in the abstract
     - ``FAIL supply/VSS: use POWER, 16 shapes``
   * - ``check-handoff-abstract``
     - the obstructions on M1 to M7 taken out of the abstract
     - ``FAIL obstructions: shapes on routing layers:`` (none)
   * - ``check-handoff-models``
     - pin ``wb_ready`` taken out of the SS timing model
     - ``FAIL vsu_SS/ports: 693 pins for 694 ports, 1 missing (wb_ready), 0
       extra``
   * - ``check-handoff-models``
     - ``wb_ready`` an output in the TT timing model
     - ``FAIL vsu_TT/directions: 1 pins differ from the netlist (wb_ready
       output)``
   * - ``check-handoff-models``
     - the VSS supply pin taken out of the FF timing model
     - ``FAIL vsu_FF/supplies: supply pins: VDD power``

The clock branch fault also failed insertion (252.3 ps) and the
``core_clk`` port registers (35.4 ps from their mean). The cut chain first
printed 382 faults, because the check listed the flip-flops of a chain only
as far as it could follow it, so every flip-flop after the cut was also
reported as in no chain. The check now lists every flip-flop of the chain
file first, and it prints the cut link and the wrong ``scan_out``.

Clock faults in the routed database
-----------------------------------

The clock check extracts the routed wires itself and stops on any net whose
metal no longer reaches its pins. A cell moved or added in the routed
database leaves such a net, so its faults keep the routing whole. Flavors
of one cell share their layout, so the skew fault swaps buffers from SLVT to
RVT. A pin taken off its net leaves the metal in place and extracts cleanly,
which the SRAM fault uses.

All 23 ``fm_clk`` sinks hang on the one net under the root buffer, so no
swap inside the tree can set one port register apart from the others. Three
delay cells put in front of ``u_queue_status.level_in_q[0]`` stopped the
extraction with open nets. The fault therefore gives that clock pin a net
delay of 60 ps with ``set_assigned_delay`` in a patched ``func.sdc``, which
moves only its arrival.

Four-state reset check
----------------------

With ``scan_en`` unknown after reset, the four-state run still printed
``XPROP PASS``. The clock gate passes an unknown enable to its output while
the clock is high, and a register takes a change to unknown as a rising
edge, so the gated registers went on loading known data and no control
output became unknown. The testbench now binds a small checker to every
``vsu_clock_gate``, which flags an unknown gated clock once the resets are
released.

.. list-table::
   :header-rows: 1

   * - Four-state run
     - Before
     - After
   * - Clean RTL and testbench
     - ``XPROP PASS``
     - ``XPROP PASS``
   * - ``scan_en`` unknown after reset
     - ``XPROP PASS``
     - 59 errors at the first edge after release, no pass line
   * - Closed-batch count without reset
     - 10 errors, unknown ``lk0_ready`` and ``lk1_ready``
     - 10 errors, unknown ``lk0_ready`` and ``lk1_ready``

The second fault shows that the control-output check still fails on its
own. With the queue pointers left without reset instead, the gate check
fires first, because those pointers feed the queue's clock enables.

Not tried
---------

These items of the own checks have still never been seen to fail:

* ``check-placed``: ``placed`` (unplaced instances), and in ``macros`` every
  rule but orientation and the M4 tracks (grid, core, edges, channels).
* ``check-flow``: ``grid/VSS``, and ``unmatched`` and ``endpoints`` in the
  ``func`` mode, which share their code with ``shift``.
* ``check-handoff-abstract``: ``class``, ``pin_shapes`` and ``supply/VDD``.
* ``check-handoff-models``: ``cell``, and each item at the corners other
  than the one named in the table.
* The equivalence of the layout netlists with the RTL (``equiv-layout``,
  ``equiv-eco1``, ``equiv-eco2``, and the grade's ``equiv-vsu1g``).
* The grade's routed design and clock tree (``check-routed`` and
  ``check-clock`` on ``vsu1g``), which run the revisions' scripts, whose
  faults were planted in the base.

The stand-alone constraints' read-back was seen to fail by hand (Stand-alone
hand-off constraints, Planted faults), and so was the test top's vias on
the uncut abstract (Closure at the frozen outline, Findings), but neither
has an entry here. The revisions'
configurations plant only the turned bank in ``eco1``. Their routed
netlists, clock trees and views go through the same scripts, so the faults
above were not repeated there.

The routing layers check reads the flow's settings, not the routed wires,
so it catches a wrong setting but not a wire that a script draws above M7.
The routed wires are judged by the sign-off's routing check against the
specification's top layer, M7 (``top_layer``: 0 nets above M7 in each
level of run ``release-1.2-c``).
The grid item prints only the code of the grid check's error. When these
entries were first run they listed no ``needs``. The build held 8.2 GB, and each copy 2.6 GB, with
``build/flow``, ``build/eco1`` and ``build/eco2`` whole and little of
``build/ci`` and ``build/signoff``, so the stage databases were copied
without them. Whether a larger build keeps them in the copies was not
tried.

Gray-bit bound
--------------

The flow check's item ``gray_bound`` records every ``set_max_delay`` of the
mode's constraints and holds the bound on each first synchronizer stage of
the write-queue level's Gray bits to the level's functional ``core_clk``
period less the stage's setup and hold windows (141.4 ps) and twice the
skew target (40 ps). It was run by hand on the global placement of run
``second-chance`` and of this round's base and grade:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Constraints
     - Line printed
   * - the revisions' former ``func.sdc`` and ``shift.sdc`` (1,000 ps)
     - ``FAIL gray_bound/func: 7 Gray bits bounded to 1000 ps, at most 889.6
       (functional core_clk 1111 less window 141.4 and skew 2 x 40), 7
       faults ...``, and the same in ``shift``
   * - the revisions' constraints at 800 ps
     - ``PASS gray_bound/func: 7 Gray bits bounded to 800 ps, at most
       889.6 ...``, and the same in ``shift``
   * - the grade's constraints at 700 ps
     - ``PASS gray_bound/func: 7 Gray bits bounded to 700 ps, at most
       778.6 ...``, and the same in ``shift``

Two faults plant a wide bound: ``late_gray_bound``
(``late_gray_bound.patch``, 1,000 ps in the revisions' ``func.sdc``, in
``signoff/vsu.toml``) and ``late_gray_bound_in_grade``
(``vsu1g_late_gray_bound.patch``, 800 ps in the grade's ``func.sdc``, in
``signoff/vsu1g.toml``). Each was run by hand with its patch applied to the
checkout and printed the ``FAIL gray_bound/func`` line that its entry
names.

The clock check now also holds the routed ``fm_clk`` tree to the skew
target (``skew/fm_clk``), since the bound allows for the skew of both
trees. The fault ``late_fm_port_register``, whose 60 ps net delay moves one
``fm_clk`` sink, also fails it: on this round's base, by hand, ``FAIL
skew/fm_clk: 62.6 ps over 23 sinks, at most 40`` beside the
``port_registers/fm_clk`` line that its entry names.

The grade's own inputs
----------------------

The 1.0 GHz grade ``vsu1g`` has its own constraints, its abstract must equal
``eco2``'s, its pins, macros and grid must stand where the released base
has them, and its changed units must equal ``eco2``'s. Each own check that
reads one of these inputs of the grade has a fault in
``signoff/vsu1g.toml``:

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Fault
     - Check
     - Planted
   * - ``moved_strap_in_abstract``
     - ``check-abstract-vsu1g``
     - ``damage_view.py ... strap VDD`` moves the first M7 shape of VDD in
       the grade's abstract east by one and a half strap widths
   * - ``unconstrained_outputs_in_grade``
     - ``check-flow-vsu1g``
     - ``vsu1g_unconstrained_outputs.patch`` takes ``dec0_data`` out of the
       grade's shift constraints
   * - ``swapped_west_pins_in_grade``
     - ``check-placed-vsu1g``
     - ``swap_west_pins`` in the grade's placed database
   * - ``turned_bank_in_grade``
     - ``check-vsu1g``
     - ``rotate_state_bank`` in the grade's routed database
   * - ``victim_tag_from_s2``
     - ``equiv-vsu1g-pipeline``
     - ``vsu1g_victim_tag_stage.patch`` takes the victim's tag from S2
   * - ``sampler_products_swapped``
     - ``equiv-vsu1g-sampler``
     - ``vsu1g_sampler_products_swapped.patch`` loads the low product half
       from the other operand pair
   * - ``drain_reads_stale_queue_entry``
     - ``equiv-vsu1g-writeback``
     - ``vsu1g_stage_bypass.patch`` lets the drain read a queue entry while
       its head waits in the stage

The first four were caught in the whole sign-off of attempt 0 (run
``vsu1g-a0``, commit 5406b62) and again on the final layout (commit
9bc58c0), each printing the line that its entry names. The two unit faults
of the lookup units and the writeback were first caught in run
``signoff-vsu1g-units`` (commit ee4e104), and all seven in run
``release-1.2-e`` (commit ab75a6c). The abstract comparison
(``scripts/compare_abstract.py``) was also tried by hand on a copy of
``eco2``'s abstract with one VDD strap moved by 0.54 um, where it failed
``supply_pins`` and passed the rest. These entries list ``needs`` for the
databases that they read.

Databases for the faults
------------------------

With all four levels built, the build folder passes 3 GB, and the sign-off
then copies built files of over 1 MB into a fault's copy only where the
fault lists them under ``needs``. The first release 1.2 run (commit bf71f4a)
failed ``faults`` on 17 of the base's 29 entries for that reason: their
copies lacked the base's databases. Every fault of ``signoff/vsu.toml`` and
``signoff/vsu_eco1.toml`` now lists the databases, parasitics, chain tables,
netlists and hand-off views that its build and command read. Run
``faults-needs`` built the base and ``eco1`` alone, added a 3.5 GB
placeholder file to the build folder so that the copy rule applied, and ran
``signoff run ... --only faults`` on both: 29 of 29 and 1 of 1 caught, with
the placeholder the only file left out of the copies.
