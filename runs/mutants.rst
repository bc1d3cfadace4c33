Mutant draws
============

The default draw of the sign-off's mutants caught 30 of 30 and 20 of 20 in
every revision, but other draws showed where the bench was thin. On the
bench of commit 2fcf220 the draw ``--seed 7`` caught 17 of 30 and 12 of 20,
and ``--seed 13`` caught 25 of 30 and 15 of 20, every survivor in base
logic. Each survivor's place and change (``mutants/mutants.csv`` of the
draw) was read, and a check was written for it from the interface guide and
the specification. The RTL and the draws were not changed. The figures below
are from ``signoff run CONFIG --only mutants [--seed N]`` with the bench of
this change, on base and on the patched sources of ``eco1`` and ``eco2``.

What the bench gained
---------------------

Two new runs and some new phases of old runs hold the checks. The sign-off
allows 12 runs, so base now folds ``close_append,line_order`` and
``epoch,occupancy``, and each revision folds ``selection,slots`` as well
(``eco2`` also folds ``core_reset,fm_reset``).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - New checks
   * - ``selection``
     - Random misses and hits on sets with empty ways, on both channels.
       Misses that each find one empty way fill a set in a chosen order, so
       that every way has its chance bit, and the next miss finds every
       candidate protected, for each pair of oldest and next oldest way on
       both channels (112 cases). A second lookup of one state entry 1 to 8
       edges after the first, of the same set and of another set, checked
       for ``held``.
   * - ``slots``
     - In every one of the 20 slots: appends of both channels at threshold
       3, appends of one channel at threshold 2, and a line evicted twice at
       each of the 32 offsets. Evictions two at a time in 20 age orders that
       make every pair of slots oldest and next oldest (Walecki's
       Hamiltonian paths of the complete graph, run both ways). Three closes
       at one edge (both channels by count, and a further close after a
       lowered threshold), 32 times so that the third meets every queue
       entry.
   * - ``store_full``
     - Four fills from a core reset in which the descriptors of one bank
       close and drain while both channels allocate into the other banks,
       whose rows stay open. The store filled with ``wb_ready`` low, a core
       reset, and a second fill from the reset. Nineteen batches kept open
       past an age of 65535 behind a full queue, which must then close from
       the lowest slot up, beside the old check that one batch closes at an
       age of 65535.
   * - ``epoch``
     - Thirty epochs with random hits and misses per group on random
       channels, a random weight, and sometimes a sample access of channel 1
       at the edge that ends the epoch. ``status`` is read after each switch.
   * - ``fm_reset``
     - After ``fm_rst_n`` the level in use may rise by at most one step per
       ``fm_clk`` cycle plus a jump of 12. Ten held levels, odd and even,
       must read back exactly.
   * - ``config``
     - ``id`` is read and compared in all 64 bits with the value that the
       interface guide gives for the revision, held as a constant in the
       bench (``0x5653_5531_0000_1401`` in base, ``...1402`` in ``eco1``,
       ``...1403`` in ``eco2``).
   * - every run
     - No line leaves twice in one batch, and a batch keeps one slot number.

The model's age order now stops at 65535 and gives equal ages to the lower
slot, as the batch age does. It also keys the writebacks of a line by class
and address, which the ``eco1`` patch already did. With the ID check and the
shifted timing, ``config`` in base met the case that ``eco1`` had fixed: a
local and a CXL line at one address.

Each new check was seen to fail on a mutant of the draws or, for ``id``, on
the ``eco1`` RTL under the base bench. Lines that they printed:

.. code-block:: text

   ERROR [edge 1701] line 212dde0803 left twice in one batch of slot 3
   ERROR [edge 9055] descriptor of batch slot 8 in the middle of a batch of slot 3
   ERROR [edge 1138] level in use rose from 0 to 92 in 2 cycles
   ERROR [edge 1601] level in use 18 with wq_level held at 127
   ERROR [edge 1399] status: bounds in use 2,4, expected 6,8
   ERROR [edge 77159] only 32 batches left after wb_ready rose
   ERROR [edge 441] id reads 5653553100001402, expected 5653553100001401

Draws
-----

Each figure is caught of drawn, over all modules and then in control logic,
with the mutants that a proof replaced or that were set aside by rule left
out as the sign-off leaves them. "Before" is the bench of commit 2fcf220.
The revisions' benches of that commit were not drawn. Their model still
gave ``id`` bits 7:0 as 1, against 2 and 3 in their RTL.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Revision
     - Default before
     - Default after
     - Seed 7 before
     - Seed 7 after
     - Seed 13 before
     - Seed 13 after
   * - ``base``
     - 30/30, 20/20 (recorded at release 1.0)
     - 30/30, 20/20
     - 17/30, 12/20
     - 26/30, 14/20
     - 25/30, 15/20
     - 28/30, 17/20
   * - ``eco1``
     - not run
     - 30/30, 20/20
     - not run
     - 26/30, 14/20
     - not run
     - 28/30, 17/20
   * - ``eco2``
     - not run
     - 30/30, 20/20
     - not run
     - 26/30, 14/20
     - not run
     - 28/30, 17/20

The base draws of the default and of ``--seed 13`` first ran before the last
two edits of the bench, a change of names and the drain of one bank in
``store_full``. ``--seed 13`` was repeated on the final bench (commit
3f37a29) and caught the same 28 of 30 and 17 of 20, with the same five
survivors. The default draw on the final bench is the one of the sign-off
runs. Every other figure is from the final bench. In base, ``--seed 7`` and ``--seed 13`` now pass both bars (85% and
70%), where before the first missed both and the second missed the 85% bar.
The revisions' draws hold the same mutants as base, because the changes of
``eco1`` and ``eco2`` leave those expressions as they were, and the same
ones survive.

The draw ``--seed 29`` was run once on the final bench, after all other
work, and was not looked at before. Its figures are given as they came.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``--seed 29``
   * - ``base``
     - 26/30, 15/20
   * - ``eco1``
     - 26/30, 15/20
   * - ``eco2``
     - 26/30, 15/20

All nine survivors of ``--seed 29`` in each revision are again in the
free map of the descriptor store: a write address and a read address of the
map, the pick of the lowest free entry in one group, four entries' set or
clear conditions, and the drain's decode of entries 122 and 125. Section
*Survivors of --seed 29* below gives each one with the run that reaches it
or the reason why none can. One of them, mutant 22, is a weakness of the
bench that a short run shows.

Survivors
---------

The table lists every survivor of the draws ``--seed 7`` and ``--seed 13``
on the bench of commit 2fcf220, with the run that now fails on it in base, or
the reason why it stays. The place is the RTL line that the draw names.

.. list-table::
   :header-rows: 1
   :widths: 7 7 18 34 34

   * - Draw
     - Mutant
     - Place
     - Change
     - Caught by
   * - ``--seed 7``
     - 4
     - ``vsu_config.sv:157``
     - Bit 17 of ``refused`` held at 0 in the sum of two refusals
     - Stays. It needs more than 131,072 refused reads, a long counter.
   * - ``--seed 7``
     - 5
     - ``vsu_sampler.sv:108``
     - Group 2 takes channel 1's cost on the wrong edges
     - ``epoch``, the random epochs
   * - ``--seed 7``
     - 11
     - ``vsu_queue_status.sv:26``
     - Bit 0 of the tracked level held at 0 in its comparison
     - ``fm_reset``, the held odd levels
   * - ``--seed 7``
     - 14
     - ``vsu_reset_sync.sv:13``
     - First stage of the ``fm_clk`` reset synchronizer held at 1
     - Stays. ``fm_rst_n`` is released one ``fm_clk`` cycle earlier, and the interface gives no cycle count for that release.
   * - ``--seed 7``
     - 17
     - ``vsu_writeback.sv:208``
     - Slot 16 never holds offset 3 for channel 1
     - ``slots``, a line evicted twice at every offset
   * - ``--seed 7``
     - 18
     - ``vsu_writeback.sv:591``
     - Entry 42 of descriptor bank 0 is not freed when it drains
     - Stays, one entry lost (see below)
   * - ``--seed 7``
     - 21
     - ``vsu_selector.sv:174``
     - Selector 1 skips one pair in the ranking when every candidate is protected
     - ``selection``, every candidate protected
   * - ``--seed 7``
     - 22
     - ``vsu_writeback.sv:164``
     - One pair of slots counts the higher slot as older
     - ``slots``, the eviction orders
   * - ``--seed 7``
     - 26
     - ``vsu_writeback.sv:444``
     - Slot 9 misses the double append in its count close
     - ``store_full``
   * - ``--seed 7``
     - 27
     - ``vsu_writeback.sv:520``
     - A slot's age stops when another slot's age saturates
     - ``store_full``, the saturated batches
   * - ``--seed 7``
     - 29
     - ``vsu_writeback.sv:598``
     - Entry 36 of bank 1 is taken whenever bit 4 is picked
     - Stays, one entry lost
   * - ``--seed 7``
     - 30
     - ``vsu_pipeline.sv:322``
     - Pipeline 1 never takes the state two edges ahead
     - ``selection``, lookups 1 to 8 edges apart
   * - ``--seed 7``
     - 31
     - free map write address
     - The drain of entry 26 of bank 3 frees entry 26 of bank 1
     - ``store_full``, the drain of one bank
   * - ``--seed 7``
     - 90
     - ``vsu_writeback.sv:598``
     - Entry 91 of bank 3 is taken with no write
     - Stays, one entry lost
   * - ``--seed 7``
     - 91
     - ``vsu_writeback.sv:598``
     - Entry 57 of bank 0 is taken while another group is picked
     - Stays, one entry lost
   * - ``--seed 7``
     - 94
     - ``vsu_sampler.sv:196``
     - The waiting groups' costs reload instead of shifting
     - ``epoch``, the random epochs
   * - ``--seed 7``
     - 97
     - ``vsu_writeback.sv:620``
     - A queue entry is written at any of the three positions past the write pointer
     - Stays. The entry holds a batch only when 30 batches wait unread (see below).
   * - ``--seed 7``
     - 101
     - ``vsu_writeback.sv:591``
     - Entry 30 of bank 3 is cleared when it is not taken
     - Stays, one entry lost
   * - ``--seed 7``
     - 102
     - ``vsu_writeback.sv:598``
     - Entry 84 of bank 0 is taken while another group is picked
     - Stays, one entry lost
   * - ``--seed 7``
     - 104
     - ``vsu_queue_status.sv:18``
     - ``fm_rst_n`` does not reset the tracked level
     - ``fm_reset``, the rise after the reset
   * - ``--seed 7``
     - 109
     - ``vsu_writeback.sv:591``
     - Entry 114 of bank 0 is not marked taken
     - Stays. A second use needs 116 descriptors in one bank (see below).
   * - ``--seed 13``
     - 5
     - ``vsu_sampler.sv:224``
     - Bit 4 of the first product held at 0
     - ``epoch``, the random epochs
   * - ``--seed 13``
     - 10
     - ``vsu_clock_gate.sv:10``
     - The gate of queue entries 20 to 23 runs on the inverted clock
     - Stays. The entries take the same data half a cycle early, and nothing reads them in between.
   * - ``--seed 13``
     - 15
     - ``vsu_writeback.sv:620``
     - Queue entry 25 is written at the second position for a single push
     - Stays. The entry holds a batch only when 31 batches wait unread.
   * - ``--seed 13``
     - 18
     - ``vsu_writeback.sv:620``
     - The third close of an edge is lost at one queue entry
     - ``slots``, three closes at one edge
   * - ``--seed 13``
     - 26
     - ``vsu_selector.sv:195``
     - Selector 1 flips way 0 of the first empty way
     - ``selection``, sets with empty ways
   * - ``--seed 13``
     - 90
     - ``vsu_queue_status.sv:27``
     - Bit 6 of the level's step up inverted
     - ``fm_reset``, the rise after the reset
   * - ``--seed 13``
     - 91
     - ``vsu_writeback.sv:598``
     - Entry 27 of bank 0 is taken with no write
     - Stays, one entry lost
   * - ``--seed 13``
     - 96
     - ``vsu_writeback.sv:591``
     - Entry 18 of bank 2 is cleared when it is not taken
     - Stays, one entry lost
   * - ``--seed 13``
     - 103
     - ``vsu_writeback.sv:518``
     - Slot 7's age never saturates
     - ``store_full``, the saturated batches
   * - ``--seed 13``
     - 108
     - ``vsu_writeback.sv:585``
     - Entry 122 of each bank is freed at every other drain of its bank
     - Stays. The entry is used only with 123 descriptors in one bank.

Most of the survivors that stay are in the free map of the descriptor store.
Each of them loses one of a bank's 128 entries, or marks an entry of 114 or
above, while the bank's free count still counts the entry. Allocation takes
the bank with the most free entries, and admission stops lookups once a second
bank falls below 18 free entries, with at most 18 lookups in flight. No bank
then holds more than about 115 descriptors, so a bank never runs out and a
lost or high entry never shows at a port. The draw leaves these to a proof
that did not finish, and no short run can reach them.

The queue survivors write an entry that no batch holds yet. That entry would
hold a batch only if 30 or 31 batches waited unread, but the drain always
keeps the batch that it has started, and the reserve bounds the count of
closed batches to 30.

Bench time
----------

The sign-off reports the bench time as ``rtl_simulation_s``: 1.9 s for all
12 runs of base (2.3 s before), and 1.9 s for ``eco1``, against the 40 s
allowed. ``store_full`` is the longest run, 76,928 cycles and 1.3 s, most of
it the two waits of 65535 cycles. In the draws' mutant builds it took 1.6 to
2.1 s of the 10 s that each run may use. Coverage stays at 100% of lines and
branches in base (860 and 324) and in ``eco1`` (864 and 326). ``eco2`` was
checked for bench and coverage only through its draws, whose runs with no
mutant on must pass; its own bench check was stopped for time.

Survivors of --seed 29
----------------------

The draw ``--seed 29`` was repeated on the final bench in base and in
``eco2`` and gave 26 of 30 and 15 of 20 in both, as recorded. The nine
survivors are the same expressions in both revisions. In ``eco2`` they are
numbered 15, 16, 21, 23, 90, 95, 99, 106 and 109, and their lines of
``vsu_writeback.sv`` lie 9 lines further down. The bank and entry of each
mutant were read from the mutated netlist of the draw. Allocation takes the
lowest free entry of its bank, so entry *n* is written only while *n*
descriptors already wait in that bank. The occupancy that a run can reach
was measured with a monitor of the free counts and the free map, bound into
the design beside the unchanged bench. No bank holds more than 113
descriptors in the twelve runs. A probe stimulus of 5,802 cycles, written
for this and not part of the bench, holds 115 in bank 0. It leaves bank 1
short with open rows (as ``one_bank_short`` does for phase 1), drains the
other banks, and then fills them with misses on both channels at every edge
and ``wb_ready`` low until ``lkN_ready`` falls. The monitor and the probe
ran on base only, and ``eco1`` was not drawn again. Neither is kept in the
repository, so the figures of this section that rest on them cannot be
repeated from it.

Mutant 22 is a weakness of the bench. Bank 0 marks the first entry of a
group of eight as taken when it writes the second, so once every group has
been used its map holds 112 entries while its free count still counts 128.
In ``bank_port`` and ``store_full`` the map of bank 0 runs empty (16
entries lost), but bank 0 holds at most 113 descriptors, and the 113th is
written to the lost entry 0 without harm. A 114th overwrites it. In the
probe with the mutant on, 3,651 descriptors left at ``wb_data`` against 779
without it, the first difference at the 433rd.

The other eight stay. Four of them lose one entry of a bank, which shows
only when that bank holds 128 descriptors. Four change entries of 120 and
above, which are written only with 120 to 125 descriptors waiting in one
bank. After ``lkN_ready`` falls, a bank gains at most one descriptor per
edge from the lookups still in flight, and only while it is one of the two
non-draining banks with the most free entries. The loss of one entry was
seen in the probe for mutants 20, 90, 99 and 108. The other reasons come
from reading the RTL.

.. list-table::
   :header-rows: 1
   :widths: 7 7 18 34 34

   * - Draw
     - Mutant
     - Place
     - Change
     - Reached by / reason
   * - ``--seed 29``
     - 15
     - free map write address
     - Taking entry 120 of bank 1 marks entry 120 of bank 3 instead
     - Stays. Entry 120 of bank 1 is used only with 121 descriptors in bank 1.
   * - ``--seed 29``
     - 16
     - ``vsu_writeback.sv:324``
     - Bank 0 looks for free entries 120 to 127 in the map of bank 1
     - Stays. The flag is used only when bank 0 holds 120 descriptors.
   * - ``--seed 29``
     - 20
     - ``vsu_writeback.sv:597``
     - Entry 119 of bank 2 is marked taken at every edge that does not drain it
     - Stays, one entry lost
   * - ``--seed 29``
     - 22
     - ``vsu_writeback.sv:101``
     - Bank 0 takes the first entry of each group of eight together with the second
     - ``store_full`` needs a refill after a hold with one of banks 1 to 3
       short. Misses on both channels at every edge with ``wb_ready`` low
       until ``lkN_ready`` falls leave 114 or more descriptors in bank 0.
       Every descriptor must then leave once at ``wb_data``.
   * - ``--seed 29``
     - 90
     - ``vsu_writeback.sv:598``
     - Entry 95 of bank 0 is taken whenever bit 7 is picked in bank 0
     - Stays, one entry lost
   * - ``--seed 29``
     - 95
     - ``vsu_writeback.sv:585``
     - Every drain of a bank frees its entry 125
     - Stays. The entry is used only with 126 descriptors in one bank.
   * - ``--seed 29``
     - 99
     - ``vsu_writeback.sv:596``
     - Entry 44 of bank 2 is not freed when it drains
     - Stays, one entry lost
   * - ``--seed 29``
     - 105
     - ``vsu_writeback.sv:585``
     - Entry 122 of each bank is freed at every drain of another entry of its bank, and not at its own
     - Stays. The entry is used only with 123 descriptors in one bank.
   * - ``--seed 29``
     - 108
     - ``vsu_writeback.sv:598``
     - Entry 32 of bank 1 is marked taken at every edge that does not drain it
     - Stays, one entry lost
