Huntite-VSU specification
=========================

Huntite-VSU is the victim selection unit of one HBM3 channel used as a
memory-side cache in front of local DDR5 and CXL memory. For every miss that
the tag pipeline reports, it chooses the way to replace, and it gathers the
writebacks of dirty victims into far-memory row batches that it drains to the
far-memory controller. The unit is one flat level, ``vsu``, in ASAP7 at
900 MHz, with twelve SRAM macros and about 50,000 placed cells. Its decisions
are advisory to the tag pipeline, which owns the tags and the set lock, so the
unit holds no coherence state and takes part in no link protocol.

The ports, words, registers and every outcome visible at the ports are in the
interface guide (*Huntite-VSU interface*). This document covers how the unit
is built, and derives its sizes and margins.

Policy
------

The replacement policy follows *HAP: Hybrid-Memory-Aware Partition in Shared
Last-Level Cache*, sections 3.1 to 3.3: cost-weighted misses, bounds on the
number of CXL lines in a set that are re-tuned each epoch from sample sets,
and one second chance for dirty CXL lines. It departs from the paper in two
places, each found when the plan was reviewed:

* The occupancy bounds restrict the candidates for every miss, whatever the
  class of the missing line. The paper restricts only a miss of the matching
  class, and then a set that is over its bound under read traffic never moves
  back toward it.
* Recency enters the cost as a term, not as an order, so that the latency
  weight trades a recent local line against an old CXL line.

As in the paper, every line keeps its chance bit with its tag. The tag
pipeline stores the chance bits of each victim decision with the fill and
returns them with every miss, so a line keeps its chance until it uses it or
leaves the cache, whatever becomes of its set's entry in the set-state buffer.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Function
   * - ``vsu``
     - Top, port strip gating, reset synchronizers
   * - ``vsu_lookup_port``
     - Input register (S0) and registered ``lkN_ready``
   * - ``vsu_pipeline``
     - Stages S1 to S6 of one pseudo-channel, state reads and bypass,
       configuration and error responses, decision register
   * - ``vsu_state_buffer``
     - Eight ``vsu_state_bank`` (``fakeram_256x64``), bank arbitration, write
       buffers, clear after reset
   * - ``vsu_selector``
     - Cost, candidate restriction, second chance, ranking and new ages
   * - ``vsu_row_match``
     - Row comparison of both pipelines' 16 ways with every open batch
   * - ``vsu_writeback``
     - Open-batch table, allocation, closes, closed-batch queue, free map,
       admission, drain engine, four ``vsu_descriptor_bank``
       (``fakeram7_128x64``)
   * - ``vsu_sampler``
     - Quota groups, epoch, bound selection
   * - ``vsu_config``
     - Configuration registers, read-back, refused-read counter
   * - ``vsu_queue_status``
     - Write-queue level crossing from ``fm_clk``
   * - ``vsu_sync``, ``vsu_reset_sync``, ``vsu_clock_gate``
     - Wrappers of the synchronizer, reset synchronizer and ICG cell

Pipeline
--------

Each pseudo-channel has its own pipeline. Nothing after S0 stalls, so every
decision leaves at edge 7 whatever the traffic, one cycle inside the limit of
8. Backpressure acts only through ``lkN_ready``.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Stage
     - Edge
     - Work
   * - S0
     - 0
     - Lookup captured at the port strip
   * - S1
     - 1
     - Decode, bank and row, read slot 1, configuration fields sampled,
       configuration response
   * - S2
     - 2
     - Read data or read slot 2, bypass from the write buffers and later
       stages, effective set state
   * - S3
     - 3
     - Cost terms, row match against the table after edge 2
   * - S4
     - 4
     - Cost sum, second chance, ranking, victim and new state
   * - S5
     - 5
     - State update into the write buffer, descriptor allocation and batch
       decisions
   * - S6
     - 6
     - Decision register drives ``decN_valid`` and ``decN_data``

The state of a lookup that is one edge ahead on the same entry is still being
computed when the follower fixes its state at S2, so the follower is handled
as not held. Two or more edges apart the leader's new state is bypassed from
S4, S5 or the write buffer. The tag pipeline's set lock of eight cycles keeps
one set from coming back within one edge.

Set-state buffer
----------------

Each pseudo-channel owns four banks of 256 entries, so the buffer holds 1,024
sets of each and 2,048 in all. Giving each pseudo-channel its own banks means
that a bank receives at most one update per cycle, which a shared crossbar
could not promise. The bank is an XOR of six 2-bit set-index fields, so that
power-of-two strides up to 1,024 sets spread over all four banks.

A bank is single ported. Every lookup makes one read at S1 and one whole-word
update at S5. Updates wait in a two-entry write buffer per bank and are
written in cycles without a read of that bank. A full buffer takes the bank
ahead of the read, and because at most one update arrives per cycle it always
has room for the next one, so no update is lost. A read refused at S1 retries
at S2, and its data enters S3 straight from the bank. A read refused again is
not made: the lookup is handled as a set that is not held, with the ages and
chance bits of its lookup word, and the ``refused`` register counts it. A lost
read therefore costs recency only. A refused hit writes its entry without
chance bits, and because a miss always sets its victim's bit, the next miss of
the set reads such an entry as one whose bits are in its lookup word.

After ``core_rst_n`` every entry is cleared, 256 rows in all banks in
parallel, and both ``lkN_ready`` stay low until the clear ends.

Selector
--------

The cost of a way is

``(7 - age) + (CXL ? W : 0) + (dirty ? 8 + 2q + m : 0)``

with the terms of the interface guide. A dirty way costs at least 8 more than
a clean way of the same age and class. The write-queue term (up to 14) and
the row-match term (8) move that margin, so that a full write queue keeps
dirty lines and an open batch for the row makes a dirty victim cheap. The
largest cost is 7 + 15 + 8 + 14 + 8 = 52, which fits in 6 bits. Ranking
compares the cost, then the age, then the way number, as one 12-bit key.

The second chance works as a single pass: protected candidates (dirty, CXL,
chance bit set) that rank ahead of the first unprotected candidate are passed
over and lose their chance bit. This gives the same victim as removing the
first-ranked protected line and ranking again, one line at a time.

Writeback scheduler
-------------------

Open-batch table
~~~~~~~~~~~~~~~~

``NUM_BATCHES`` slots (20, chosen after the first synthesis to bring the
placed design nearest 50,000 cells) each hold a row key (class and 33 row bits), a 6-bit
count, a 32-bit line mask, a 16-bit age and the 9-bit index of the batch's
newest descriptor. Because a line appears at most once in a batch, a batch
holds at most 32 descriptors, which is why the drain threshold is limited to
1 to 32: a higher threshold could never be reached.

At S3 both pipelines' 16 way rows are compared with every open slot, 16 x
``NUM_BATCHES`` comparisons of 34 bits. At S5 the allocation matches the one
victim of each pipeline against the table as it then stands, and pipeline 1
also against pipeline 0's change of the same edge.

Closes
~~~~~~

A batch opened at an edge is never closed by its count at that edge. Each
lookup can therefore cause at most one close: an eviction, a conflict on a
line already held, or a count close of the batch that it appends to. Closes
that no lookup causes (count after a lowered threshold, age, and the store
shortage) are made one per edge, only when the closed-batch queue has room
beyond the reserve for lookups in flight.

The shortage close keeps the unit live. Admission needs three banks with 18
free entries each. Open batches can hold the rest of the store (20 batches of
up to 32 descriptors exceed the whole store), and then no lookup arrives to
close one. Whenever the admission test fails and nothing is queued or draining, the
oldest open batch closes, the drain frees its entries, and lookups resume.

Descriptor store and drain
~~~~~~~~~~~~~~~~~~~~~~~~~~

512 descriptors lie in four banks of 128. Each stored word holds the line,
its class, its batch slot and a link to the previous descriptor of its batch,
so a batch is a list that drains newest first. A 512-bit free map in
registers gives each allocation an entry in a bank that the drain does not
read in that cycle and that the other allocation does not write, preferring
the bank with most free entries. The drain engine reads one descriptor per
cycle and takes the next address from the link in the word just read, so the
path from the bank output to the bank address closes in one cycle. An output
buffer at the port strip covers the round trip of ``wb_ready``, so the
descriptors leave in every cycle that ``wb_ready`` is high.

Admission reserve
~~~~~~~~~~~~~~~~~

``lkN_ready`` is computed from the state after edge *k* and registered, so a
lookup can still be accepted at edge *k+1*. Lookups accepted at edges *k-4*
to *k+1* have not allocated yet, six per pipeline. One more register of lag
adds one, giving seven, and the reserve holds nine per pipeline, 18 in all,
which leaves two spare. Each lookup takes at most one descriptor and causes at
most one close, so:

* the closed-batch queue keeps 18 free entries for lookups in flight, and
  14 of its 32 entries hold the backlog before ``lkN_ready`` falls;
* a close that no lookup causes needs 19 free entries, so it never takes an
  entry reserved for a lookup in flight;
* three descriptor banks must each hold 18 free entries, so every allocation
  finds a bank that is neither read by the drain nor written by the other
  pipeline.

Sampler
-------

Forty of every 1,024 sets are sample sets, eight in each of five quota
groups. Each group counts accesses in 16 bits and cost in 20 bits (an epoch
has at most 65,535 lookups, each adding at most 15). At the end of an epoch
the groups are compared by cross-multiplication of 36-bit products over
several cycles, and the winner's bounds apply from 16 edges after the accept
that ended the epoch. The fixed delay lets the reference model and the RTL
agree on the first lookup with new bounds, and the comparison fits in it.

Configuration
-------------

Configuration packets share lookup channel 0. A packet is answered by a
decision like any lookup, so the tag pipeline needs no other path to the unit.
The register map keeps addresses 0x08 and 0x09 for per-class drain
thresholds, and the write-queue high watermark exists already, so later
changes need no new address decode.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Sinks
   * - ``core_clk``
     - 1.111 ns
     - Every register and SRAM except the queue-status input side
   * - ``fm_clk``
     - 1.25 ns, asynchronous
     - ``vsu_queue_status`` input register, tracked level and Gray register

``core_clk`` enters at the middle of the north edge. Its trunk runs down the
center line to the middle band and branches to the port strip, the logic and
the macro clock pins. The SRAM clock pins hang on the register tree and are
balanced with the flip-flops. Targets at the slow corner: skew at most 40 ps
over all ``core_clk`` sinks and insertion delay at most 250 ps, with the port
registers within 30 ps of the mean. ``fm_clk`` feeds only the queue-status
registers next to its pins.

Only the write-queue level crosses. The tracked level moves one step per
``fm_clk`` cycle, so its Gray code changes one bit at a time, and each bit has
a two-flop synchronizer. A reset of the ``fm_clk`` side changes several bits
at once, so the ``core_clk`` side takes a new level only when two successive
synchronized codes agree. That holds only while every Gray bit reaches the
first stages within one ``core_clk`` period less their setup and hold windows
(up to 86 and 55 ps at SS by the library) and the skew of both clock trees.
With both trees at their skew target of 40 ps, that leaves 890 ps in the
revisions' period of 1,111 ps and 779 ps in the grade's 1,000 ps.
``set_max_delay`` bounds the Gray bits to 800 ps in the revisions, 90 ps
inside that, and to 700 ps in ``vsu1g``, 79 ps inside, in both modes of each
level and below one ``fm_clk`` period. The flow check derives each level's
limit from its functional ``core_clk`` period and fails on a larger bound,
and the clock check holds the routed ``fm_clk`` tree to the same skew target
as ``core_clk``.

Each reset is asserted asynchronously and released through its own
``vsu_reset_sync``. Control registers use the synchronized reset
synchronously, and datapath registers have none. ``lkN_ready``,
``decN_valid`` and ``wb_valid`` are gated at the port strip by the
synchronizer's output, which falls as soon as ``core_rst_n`` does, so no port
takes or offers a transfer while the logic behind it is in reset.

Design for test
---------------

Every flip-flop is scanned except the reset synchronizers', which have
asynchronous resets and no scan twin. Flip-flops are swapped for ``SDFH``
cells after the floorplan and stitched by location after global placement
into 16 chains of about equal length on ``core_clk`` and one on ``fm_clk``. No
chain ends on a synchronizer's first stage. Clock gates are ``ICGx1`` cells
behind ``vsu_clock_gate`` with their test enable on ``scan_en``, which has its
own buffer tree. In ``func`` the constraints hold ``scan_en`` at 0 and in
``shift`` at 1, with both clocks at 10 ns.

Floorplan
---------

Utilization is standard-cell area, taps included, over the core area less the
macro footprints. It is 46% at the floorplan with every flip-flop counted at
the area of its scan replacement, and the outline follows from that and the
1.6:1 ratio with the long side west. The macros take 7,062 um2
(8 x 702.2 and 4 x 361.2). At 20 batch slots the synthesized standard cells
take 6,392 um2 with every flip-flop at its scan area, which with the tap
cells gives a core of 115.02 x 184.14 um and a die of 119.34 x 188.46 um.
The netlist that carries the chance bits in the lookup word takes 6,410 um2,
or 46.1% of that core. The floorplan stops a netlist that needs more than
46.5%.

.. code-block:: text

           core_clk  fm_clk  resets  wq_level          (north)
      +----+---------------------------------------------+
      |    | state banks 0-3, facing pairs, pins west    |
      | p  +---------------------------------------------+
      | o  | pipelines     selectors 0 and 1       desc. |
      | r  | row match, batch table, allocation    banks |
      | t  | sampler, config, drain engine          2x2  |
      |    +---------------------------------------------+
      |    | state banks 4-7, facing pairs, pins west    |
      +----+---------------------------------------------+
           scan_en  scan_in  scan_out                  (south)

The port strip along the west edge holds the port registers in pin order:
lookups in the north two thirds, decisions below them, the writeback channel
at the south end. All 648 west-edge pins follow the tag pipeline's order with
the two pseudo-channels interleaved bit by bit, because that neighbour is
hardened first. The decision core sits at the center of the middle band,
where every state bank, both pipelines and the batch table meet within one
cycle. Each state-bank row forms facing pairs, one mirrored, that share an
8 um channel for pins, hold buffers and interface registers. Macros have a
halo of at least 2 um. Their obstructions cover M1 to M4, so M5 to M7 route
over them.

The power grid has followpin rails on M1 and M2 and straps on M5, M6 and M7,
with vias to the macros' M4 supply pins. Over the descriptor banks, which
draw the most current, the M6 and M7 straps are twice as dense. The M7 straps are the block's
supply pins, because signals also use M7 and a top level can reach the block
only from M8. The static drop must stay within 2% of the supply on each rail
with 3 mW in each SRAM. Signals use M1 to M7.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Path
     - Budget at SS, 0.63 V, 100 C
   * - Register to register
     - 1,111 ps less 33 ps uncertainty and 5% derate
   * - Input port to first register
     - 1,111 - 390 - 33 = 688 ps
   * - Register to decision output
     - 1,111 - 445 - 33 = 633 ps
   * - Writeback output, ``wb_ready`` input
     - 1,111 - 610 - 33 = 468 ps, so both ends are registered at the port
       strip
   * - SRAM read
     - 305 ps (218 ps typical scaled by the kit's slow-to-typical ratio)
   * - SRAM inputs
     - 70 ps setup, and hold buffers at every input (50 ps hold need)
   * - Hold
     - 8 ps uncertainty, at SS and FF

The SRAM models have a typical view only, so every figure that rests on them
is an estimate.

Provisions for change
---------------------

Two functional changes follow the netlist freeze: a write-queue watermark rule
in the selector (about 60 gates) and per-class drain thresholds (two 6-bit
fields, about 12 flip-flops and 40 gates). Placement leaves room near the
selectors and the configuration registers for up to 300 cells each, and the
configuration registers' clock-gate leaf has spare fan-out for new
flip-flops.

Revisions
---------

The unit ships in three revisions. ``base`` is the design described above.
``eco1`` adds the write-queue watermark rule to the selector, and ``eco2``
adds per-class drain thresholds to ``eco1``. Each revision is made on the
routed database of the one before it, so the RTL of ``base`` stays frozen and
each change is a patch applied to a copy. The interface guide gives the rules
of each revision at the ports and registers. Each revision also sets its own
number in bits 7:0 of the ``id`` register, which changes a few gates in the
read path of the configuration registers and is counted in its budget.

Watermark rule (eco1)
~~~~~~~~~~~~~~~~~~~~~

Above the write-queue high watermark the far-memory write queue is close to
full, so the selector stops keeping dirty CXL lines and prefers dirty lines
that join a row already being batched. Two changes follow. No candidate is
protected, so dirty CXL lines lose their second chance. A dirty way whose row
matches an open batch costs 0, which ranks it ahead of every clean way one
rank from LRU (age 6, cost at least 1). Only an older matched dirty way or a
clean way of cost 0 (age 7, local or with ``W`` = 0) still ranks ahead of
it.

The level is compared with ``wq_high`` when the lookup takes its other
configuration fields, at edge 1, and the result travels with the lookup to
S3 and S4. Each pipeline keeps its own three-stage copy (one flip-flop per
stage). The second-chance change acts on the protect mask before S3, and the
cost change replaces the registered partial cost of a matched dirty way at
S4, ahead of the existing ranking. The decision latency and the stage
boundaries do not change.

Per-class drain thresholds (eco2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A local batch and a CXL batch close by count at thresholds of their own, so
that CXL rows, which cost more to open, can be drained in longer batches. The
class of a batch is the class bit of its row key. Every count rule of the
open-batch table (the close at an append and the further close after a
lowered threshold) compares the slot's count with the threshold of the
slot's class. Because the 20 slots compare their counts in parallel, each
slot selects its class's threshold with a multiplexer of its own. The shared
threshold register stays as the local threshold, and a second 6-bit register
holds the CXL threshold.

Change budget
~~~~~~~~~~~~~

Each revision may add or move at most 300 cells. The selector change needs
about 80 cells in each selector (the protect and cost gating, three
flip-flops and a 7-bit comparison). The threshold change needs about 13
cells in each of the 20 slots, because each slot compares its count with both
polarities of every threshold bit, plus the CXL register, its write and read
logic. This is far more than the 40 gates first estimated for a single
comparison, and the run records give the counts measured on the layout.

Speed grade vsu1g
-----------------

The processor's faster part runs its memory-side cache at 1.0 GHz, and
``vsu1g`` is the block for that part. Its top module, clocks, modes and ports
are those of ``vsu``. It has the function, the register map, the ``id`` and
the cycle behaviour of ``eco2`` at every port, so it can be placed wherever
``eco2`` stands.

Clock and budgets
~~~~~~~~~~~~~~~~~

Only ``core_clk`` changes. Its period is 1.0 ns at SS, 0.63 V, 100 C, with
5% OCV and 33 ps setup and 8 ps hold uncertainty. Every other target holds as
in the revisions: ``fm_clk`` at 800 MHz, scan shift at 100 MHz, hold at SS and
FF, SLVT for at most 25% of cells, a static drop within 2% per rail at 3 mW
per SRAM, and signals on M1 to M7. The decision still leaves at edge 7,
because the tag pipeline samples it there.

The port budgets stay in picoseconds, so every budget inside the block is
111 ps shorter than in the revisions.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Path
     - Budget at SS, 0.63 V, 100 C
   * - Register to register
     - 1,000 ps less 33 ps uncertainty and 5% derate
   * - Input port to first register
     - 1,000 - 390 - 33 = 577 ps
   * - Register to decision output
     - 1,000 - 445 - 33 = 522 ps
   * - Writeback output, ``wb_ready`` input
     - 1,000 - 610 - 33 = 357 ps

Layout
~~~~~~

The grade uses the released floorplan. The die (119.34 x 188.46 um) and the
core (115.02 x 184.14 um) are those of the revisions, the signal pins have the
same shapes and order, the twelve SRAMs stand in the same places, and the
power grid is the same. Its abstract therefore offers the top level the same
supply pins and obstructions as that of ``eco2``.

The standard cells are placed afresh, so the grade is a new implementation
from RTL to GDS and not an ECO of ``eco2``. Synthesis at 1.0 ns gives about 2%
more cell area than the base's at 1.111 ns, and the netlist, which fills 47%
of the frozen core at the start, may fill up to 50% there, where the
revisions start at 46.1% and may reach 46.5%. The clock tree is built afresh. The
scan chains are stitched afresh into 17 chains, 16 on ``core_clk`` and one of
21 flip-flops on ``fm_clk``, so their order and lengths differ from those of
``eco2``.

Sources
~~~~~~~

The grade is built from the ``eco2`` sources and a patch of its own. None of
the revisions' inputs change, because they are inputs of the released
layouts.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input
     - Contents
   * - ``eco/vsu1g.patch``
     - The RTL changes for speed and ``core_clk`` at 1.0 ns in the design
       file. It touches no testbench or model file.
   * - ``constraints/vsu1g/func.sdc``
     - The revisions' functional constraints with ``core_clk`` at 1,000 ps
       and the Gray bits bounded to 700 ps
   * - ``constraints/vsu1g/shift.sdc``
     - The revisions' shift constraints, with the Gray bits bounded to 700 ps
   * - ``flow/vsu1g/settings.tcl``
     - The revisions' flow settings, with a starting utilization of 50%
   * - ``signoff/vsu1g.toml``
     - Sign-off configuration, with its limits in
       ``signoff/vsu1g.limits.toml``

Changes for speed
~~~~~~~~~~~~~~~~~

Every path that has less than 111 ps of slack in the revisions fails at
1.0 ns until it is shortened. The run records of the revisions name the
sampler's cross-multiplication first and the writeback's closed-batch queue
entries next. Synthesized and placed at 1.0 ns, the ``eco2`` RTL had its 100
worst endpoints in the closed-batch queue, from the selectors' S4 way, and
the sampler's compare came first after routing.

No change may move an output by a cycle. Logic can move between the existing
stages, be computed a stage early from registered inputs, be duplicated, or
be encoded differently. The sampler's new bounds still apply 16 edges after
the accept that ended the epoch, so the sampler cannot spend more cycles on
each candidate. Four loops close within one cycle and must stay
single-cycle, so no register may cut them:

* the allocations of both pipelines into the next edge's row match,
* the drain's link from the bank output to the bank address,
* the free-map pick into the allocation,
* the bypass of the state read from S3 to S5.

The grade makes these changes:

* Each selector also gives its one-hot victim ahead of its S4 register, and
  each pipeline registers the victim's tag at S4. An allocation's row key
  then starts at a register instead of the 8-to-1 tag selection by the S4
  way. The S4 tag register keeps only the 72 bits that a configuration reply
  carries.
* Each open-batch slot counts the age that it will have at the next edge and
  compares it with the age limit of the next edge, which the configuration
  registers give, so a batch's expiry is a register. An age saturates as
  before.
* The take of a batch's last descriptor is registered and subtracted from
  the closed-batch count one edge later, so ``wb_ready`` reaches a single
  flip-flop there. The count that admission, the forced close and the
  further close read is the same in every cycle.
* The heads closed at an edge wait one cycle in three stage registers before
  they enter the closed-batch queue. The drain reads a head from the stage
  while it waits there, so a head reaches the drain in the same cycle as
  before.
* The sampler compares the candidate's product with the best's by one
  carry-save level and one prefix carry, and forms both products of a step
  in every cycle by carry-save trees, with ``second_q`` choosing at the
  partial-product registers. The schedule of three cycles a candidate is
  unchanged.
