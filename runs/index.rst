Runs
====

Each row is one run of the flow or of the sign-off. The commit is the one
whose sources the run built. Slack is at SS for ``core_clk`` in ``func``
unless the row says otherwise. A record of each run that decided something
follows the table.

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 8 8 8 8 8 10 10

   * - Run
     - Commit
     - Stage reached
     - WNS ps
     - TNS ps
     - Hold ps
     - Overflow
     - DRC
     - Cell area um2
     - Cells
   * - first-placement
     - 927bea5
     - detailed placement
     - +44
     - 0
     - not run
     - not run
     - not run
     - 5,815 (synthesized, at scan area)
     - 41,831 placed (37,516 synthesized)
   * - batch-count
     - a027b50
     - synthesis at 20 and 24 slots
     - not run
     - not run
     - not run
     - not run
     - not run
     - 6,392 at 20 slots (at scan area)
     - 41,512 synthesized at 20 slots
   * - signoff-1 (16 slots)
     - 160f807 RTL, later writeback
     - sign-off, whole
     - +104
     - 0
     - +5 (FF)
     - 0
     - 0
     - not read
     - 44,386 placed
   * - signoff-3 (20 slots)
     - a027b50 RTL, flow of 0876c14 with later edits
     - sign-off, whole
     - +26
     - 0
     - +15 (FF)
     - 0
     - 0
     - 7,169
     - 50,216 placed
   * - release-1
     - 6cacab0
     - sign-off, whole, from a clean clone
     - +26
     - 0
     - +15 (FF)
     - 0
     - 0
     - 7,169
     - 50,216 placed
   * - release-2
     - f6e47ac
     - sign-off, whole, from a clean clone
     - +48
     - 0
     - +15 (FF)
     - 0
     - 0
     - 7,239
     - 50,924 placed
   * - closure
     - 0939ed8
     - sign-off, whole, from a clean clone, frozen outline
     - +33
     - 0
     - +12 (FF)
     - 0
     - 0
     - 7,207
     - 50,334 placed
   * - eco1
     - ba5ed6f
     - ECO 1 on the closure layout, sign-off, whole
     - +33
     - 0
     - +12 (FF)
     - 0
     - 0
     - 7,222
     - 50,484 placed (150 added, 0 moved)
   * - eco2
     - 0760a83
     - ECO 2 on the eco1 layout, sign-off, whole
     - +17
     - 0
     - +12 (FF)
     - 0
     - 0
     - 7,260
     - 50,758 placed (274 added, 0 moved)
   * - release-1.0
     - 1dffae0
     - sign-off, whole, base, eco1 and eco2, with the release bars, from a clean clone
     - +33, +33, +17
     - 0
     - +12 (FF)
     - 0
     - 0
     - 7,207, 7,222, 7,260
     - 50,334, 50,484, 50,758 placed
   * - eco1-id
     - c489f0e
     - ECO 1 with the ``id`` change on the base layout, sign-off, whole
     - +33
     - 0
     - +12 (FF)
     - 0
     - 0
     - 7,222
     - 50,486 placed (152 added, 0 moved)
   * - eco2-selectors
     - c489f0e
     - ECO 2 with the ``id`` change and each selector beside its loads, sign-off, whole
     - +33
     - 0
     - +12 (FF)
     - 0
     - 0
     - 7,262
     - 50,773 placed (288 added, 0 moved)
   * - record-1.1
     - 3f37a29
     - sign-off, whole, the three revisions side by side, with ``--record``, from a clean clone; ``eco2`` stopped before its end
     - +33, +33, not ended
     - 0
     - +12 (FF)
     - 0
     - 0
     - 7,207, 7,222, not ended
     - 50,334, 50,486 placed
   * - release-1.1
     - 5a75893
     - sign-off, whole, base, eco1 and eco2 side by side, with the release bars, from a clean clone
     - +33, +33, +33
     - 0
     - +12 (FF)
     - 0
     - 0
     - 7,207, 7,222, 7,262
     - 50,334, 50,486, 50,773 placed
   * - first-1g
     - b90f567
     - ``vsu1g``: ``eco2`` RTL at 1.0 ns, detailed placement
     - +34
     - 0
     - not run
     - not run
     - not run
     - 6,492 (synthesized, at scan area)
     - 47,801 placed (42,656 synthesized)
   * - vsu1g-a0
     - 5406b62
     - ``vsu1g``: ``eco2`` RTL, sign-off, whole
     - +28
     - 0
     - +13 (FF)
     - 0 at a 12% reserve (3 at 15%)
     - 0
     - 7,457
     - 53,496 placed
   * - vsu1g-a1
     - 9bc58c0
     - ``vsu1g``: changes for speed, sign-off slack
     - +28
     - 0
     - +11 (FF)
     - 0
     - 0
     - 7,340
     - 52,740 placed (43,244 synthesized)
   * - record-vsu1g
     - 9bc58c0
     - ``vsu1g``: sign-off with ``--record`` on the layout of ``vsu1g-a1``, and the other checks beside it
     - +28
     - 0
     - +11 (FF)
     - 0
     - 0
     - 7,340
     - 52,740 placed
   * - release-1.2-a
     - bf71f4a
     - sign-off, whole, four levels from a clean clone, stopped; ``base`` failed ``faults`` only (17 of 29 copies lacked databases)
     - +33 (base)
     - 0
     - +12 (FF, base)
     - 0
     - 0
     - 7,207 (base)
     - 50,334 placed (base)
   * - faults-needs
     - 874378b
     - ``faults`` alone on ``base`` and ``eco1``, with each fault's ``needs`` listed: 29 of 29 and 1 of 1
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - not read
   * - release-1.2-b
     - 874378b
     - sign-off, whole, four levels from a clean clone, stopped with the machine; records nothing
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - release-1.2-c
     - 34ec44b
     - sign-off, whole, four levels, three side by side from a clean clone; base, eco1 and eco2 with the release bars, vsu1g without (open on its listed rows)
     - +33, +33, +33, +28 (vsu1g at 1.0 ns)
     - 0
     - +12, +12, +12, +11 (FF)
     - 0
     - 0
     - 7,207, 7,222, 7,262, 7,340
     - 50,334, 50,486, 50,773, 52,740 placed
   * - rebuild-1.1
     - 5a75893
     - layout of ``base``, ``eco1`` and ``eco2`` from a clean clone of release 1.1, final files compared, sign-off not run
     - not run
     - not run
     - not run
     - 0
     - not run
     - 7,207, 7,222, 7,262
     - 50,334, 50,486, 50,773 placed
   * - ci-idle-1
     - faa2fab
     - CI on an idle machine, steps one after another: 2,626 s
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - ci-idle-2
     - 81362fe
     - CI on an idle machine, benches side by side: 1,753 s
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - signoff-vsu1g-units
     - ee4e104
     - sign-off of ``vsu1g`` from a clean clone, with its unit equivalence checks against ``eco2`` and their two faults (open on its listed rows)
     - +28 (1.0 ns)
     - 0
     - +11 (FF)
     - 0
     - 0
     - 7,340
     - 52,740 placed
   * - ci-idle-3
     - ee4e104
     - CI on an idle machine, with the grade's unit equivalence checks: 1,561 s
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - release-1.2-d
     - 43499fe
     - sign-off, whole, four levels, three side by side from a clean clone, as ``release-1.2-c`` with the grade's unit checks in; final layouts byte for byte those of ``release-1.2-c``
     - +33, +33, +33, +28 (vsu1g at 1.0 ns)
     - 0
     - +12, +12, +12, +11 (FF)
     - 0
     - 0
     - 7,207, 7,222, 7,262, 7,340
     - 50,334, 50,486, 50,773, 52,740 placed
   * - release-1.2-e
     - ab75a6c
     - sign-off, whole, four levels, three side by side from a clean clone, as ``release-1.2-d`` with the sampler's equivalence in; final layouts byte for byte those of ``release-1.2-d``
     - +33, +33, +33, +28 (vsu1g at 1.0 ns)
     - 0
     - +12, +12, +12, +11 (FF)
     - 0
     - 0
     - 7,207, 7,222, 7,262, 7,340
     - 50,334, 50,486, 50,773, 52,740 placed
   * - ci-idle-4
     - c5bfbaf
     - CI on an idle machine in two lanes, with the grade's early sign-off: 1,533 s
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - ci-idle-5
     - a443f46
     - CI on an idle machine in two lanes, with the sampler's equivalence and the grade's placement check: 1,234 s
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read

   * - second-chance (base)
     - 5e77ae7
     - sign-off in parts (timing, electrical, power, routing, constraints, placement) and CI's benches and layout checks
     - +25.7
     - 0
     - +10.2 (FF)
     - 0
     - 0 (router)
     - 7,690.7
     - 41,814 synthesized
   * - second-chance (eco1, eco2)
     - 5e77ae7
     - the same parts, and the frozen check: 151 and 300 cells added
     - +25.6, +25.6
     - 0
     - +10.5, +10.4 (FF)
     - 0
     - 0 (router)
     - 7,706.1, 7,747.1
     - 41,693, 42,193 synthesized
   * - second-chance (vsu1g)
     - 5e77ae7
     - timing and electrical at 1.0 ns; its constraint checks ran past their hour
     - +43.7
     - 0
     - +20.5 (FF)
     - 0
     - 0 (router)
     - 7,661.9
     - not read

   * - release-1.3-a
     - b327813
     - make signoff with the release bars on a fresh clone: base and eco1 SIGNOFF PASS, eco2 SIGNOFF FAIL (equivalence), vsu1g not ended in this round
     - +25.7, +25.6, +25.6
     - 0
     - +10.2, +10.5, +10.4 (FF)
     - 0
     - 0
     - 7,690.7, 7,706.1, 7,747.1
     - 56,953, 57,104, 57,402 placed

   * - release-1.3 (base, eco1, eco2)
     - 8b92030
     - layouts with the 800 ps Gray bound and the mended eco2 stage; sign-off in parts with --record (timing, electrical, power, routing, constraints, placement, bench, frozen, goals): 151 and 297 cells added
     - +22.6, +22.6, +6.1
     - 0
     - +5.0, +4.5, +5.1 (FF)
     - 0
     - 0 (router)
     - 7,683.0, 7,698.4, 7,739.0
     - 57,107, 57,258, 57,553 placed
   * - ci-14
     - b145866
     - .ci/run on a fresh clone with an empty HOME, beside the grade's sign-off and three record runs: all ten steps passed in 2,025 s
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - release-1.3-g
     - b33731a
     - make signoff-vsu1g on a fresh clone: SIGNOFF FAIL (record: max_delays_ns 1.7 against the recorded 1), open on the listed watermark rows; every own check passed
     - +43.7
     - 0
     - +20.5 (FF)
     - 0
     - 0
     - 7,661.9
     - 56,919 placed
   * - release-1.3-b
     - ca796e1
     - make -j 3 signoff-base signoff-eco1 signoff-eco2 with the release bars on a fresh clone: SIGNOFF PASS in all three, every own check passed
     - +22.6, +22.6, +6.1
     - 0
     - +5.0, +4.5, +5.1 (FF)
     - 0
     - 0
     - 7,683.0, 7,698.4, 7,739.0
     - 57,107, 57,258, 57,553 placed

Records
-------

.. toctree::
   :maxdepth: 1

   first-placement
   batch-count
   first-signoff
   release-1
   release-2
   closure
   eco1
   eco2
   release-1.0
   release-1.1
   own-checks
   handoff-sdc
   eco-room
   mutants
   vsu1g
   release-1.2
   second-chance
   release-1.3
