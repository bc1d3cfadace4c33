Faults in the own checks
========================

The project's own checks had only been seen to pass. Each now fails on at
least one planted fault, which the sign-off's ``faults`` check plants in a
copy of the project and its build. An entry either applies a patch from
``tests/cases/faults`` or damages a built file, and the check must pass on a clean
copy, fail on the damaged one and print the expected line. A database is
damaged in place by a script in ``tests/cases/faults``, which ``faults.mk`` there
runs in the layout tool, and a hand-off view is edited as text. Only
``shift.sdc`` is patched, because ``func.sdc`` is an input of every layout
stage and a change to it would rebuild the layout.

``signoff run signoff/vsu.toml --only faults -j 4`` ran on a fresh layout
of commit 42d1244 with these changes. Every fault was caught, 12 of 12, in
54 s (78 s on the first run). Each fault was first tried by hand on a copy
of the build with the same check. You can repeat the set with the same
command after ``make route``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Check
     - Planted fault
     - Line printed
   * - ``check-placed``
     - ``lk0_valid`` and ``lk1_valid`` swap pins on the west edge
     - ``FAIL pins: 1 faults {lk1_valid is not south of the pin before it}``
   * - ``check-placed``
     - ``u_lookup_port0.ready_q`` moved 1 um below state bank 0
     - ``FAIL halos: 1 cells or rows within 2.0 um of a macro``
   * - ``check-placed``
     - chain 3 skips its 101st flip-flop
     - ``FAIL scan_chains: ... SI of u_writeback.skid_data_q[32]$_DFFE_PP_
       comes from 'u_writeback.skid_data_q[23]$_DFFE_PP_/QN'``
   * - ``scan-shift``
     - the same broken chain, in the placed netlist written again from it
     - ``scan shift: chain 3 length 482 matched 34 of 65 bits``
   * - ``check-routed``
     - state bank 0 turned from R180 to R0 in the routed database
     - ``u_state_buffer.u_bank0.u_ram is R0, not one of R180 MY``
   * - ``check-clock``
     - the three lowest buffers above ``u_lookup_port0.ready_q`` swapped
       from SLVT to RVT
     - ``FAIL skew: 63.0 ps over 7733 sinks, at most 40``
   * - ``check-flow``
     - the synchronizer misspelled in a query of ``shift.sdc``
     - ``FAIL unmatched/shift: 1 queries match nothing``
   * - ``check-flow``
     - ``dec0_data`` taken out of the outputs of ``shift.sdc``
     - ``FAIL endpoints/shift: 80 unconstrained endpoints``
   * - ``xprop``
     - ``scan_en`` unknown once the resets are released
     - ``xprop: unknown gated clock in
       vsu_xprop_tb.dut.u_sampler.u_cg_waiting.u_xprop_check``
   * - ``xprop``
     - no reset on the writeback's count of closed batches
     - ``unknown control output at 301.352 ns: ready xx dec 00 wb 0``
   * - ``handoff``
     - pin ``wb_ready`` taken out of the abstract
     - ``FAIL ports: 693 signal pins for 694 ports, 1 missing (wb_ready)``
   * - ``handoff``
     - pin ``wb_ready`` taken out of the SS timing model
     - ``FAIL vsu_SS/ports: 693 pins for 694 ports, 1 missing (wb_ready)``

The clock fault also failed insertion (264.1 ps) and the port registers
(40.4 ps from their mean). The moved sink that was tried first never reached
the skew line. A cell moved or added in the routed database leaves a net
whose metal no longer reaches its pins, and extraction in the clock check
stops on such a net before any arrival is read. Flavors of one cell share
their layout, so the swap keeps the routing whole and shifts only the
arrivals under those buffers.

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

No fault was planted for the floorplan's utilization and outline, which
are read from the power grid database, nor for the routing layers, which
are read from the flow settings. Both are inputs of every later stage, so
damaging them would rebuild the layout. The SLVT share, the chain on
``fm_clk``, the clock check's SRAM sinks and ``fm_clk`` port registers,
``check-flow``'s macro, supply pin and grid items, and the abstract's
outline, directions, supplies and obstructions have no fault of their own.
The scan shift fault runs on the placed netlist, as CI does, and not on the
routed one that ``make signoff`` shifts. The TT and FF models were not
damaged. The entries list no ``needs``, since this build was under 2 GB,
so a build over 3 GB would leave the stage databases out of the copies and
the checks would rebuild them.
