Huntite-VSU interface
=====================

``vsu`` takes one lookup per cycle (a miss, a hit or a configuration access)
on each of its two lookup channels, answers each with a decision at edge 7,
and sends the writebacks of dirty victims as row-batch descriptors on one
writeback channel. The far-memory side reports its write-queue level on
``wq_level``. Cycle numbers count ``core_clk`` rising edges from the edge
that accepts a lookup (``lkN_valid`` and ``lkN_ready`` both high), which is
edge 0.

Ports
-----

Every signal is active high unless its name ends in ``_n``. ``N`` is 0 or 1,
the pseudo-channel.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock, 900 MHz (1.0 GHz in ``vsu1g``)
   * - ``fm_clk``
     - in
     -
     - Far-memory clock, 800 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - async
     - Reset of the ``core_clk`` domain, asserted asynchronously
   * - ``fm_rst_n``
     - in
     - async
     - Reset of the ``fm_clk`` domain, asserted asynchronously
   * - ``lkN_valid``
     - in
     - core_clk
     - A lookup word is offered on ``lkN_data``
   * - ``lkN_ready``
     - out
     - core_clk
     - The unit takes a lookup at this edge (registered)
   * - ``lkN_data[207:0]``
     - in
     - core_clk
     - Lookup word
   * - ``decN_valid``
     - out
     - core_clk
     - A decision is on ``decN_data`` for exactly one cycle
   * - ``decN_data[79:0]``
     - out
     - core_clk
     - Decision word
   * - ``wb_valid``
     - out
     - core_clk
     - A writeback descriptor is on ``wb_data``
   * - ``wb_ready``
     - in
     - core_clk
     - The consumer takes the descriptor at this edge
   * - ``wb_data[63:0]``
     - out
     - core_clk
     - Writeback descriptor
   * - ``wq_level[6:0]``
     - in
     - fm_clk
     - Far-memory write-queue occupancy, 0 to 127
   * - ``scan_en``
     - in
     - static
     - Scan shift enable, 0 in functional mode
   * - ``scan_in[16:0]``
     - in
     - scan
     - Scan chain inputs; chains 0 to 15 on ``core_clk``, 16 on ``fm_clk``
   * - ``scan_out[16:0]``
     - out
     - scan
     - Scan chain outputs, low in the RTL until the chains are stitched

The decision channel has no ready. The tag pipeline must take every
decision in the cycle that ``decN_valid`` is high.

Both lookup channels follow the usual valid/ready rule: a transfer happens at
a rising edge where valid and ready are both high, and the sender keeps valid
and data stable until then. ``lkN_ready`` does not depend on ``lkN_valid``.
The writeback channel follows the same rule, with ``vsu`` as the sender.

Lookup word
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 207:206
     - ``op``
     - 0 miss, 1 hit, 2 configuration write, 3 configuration read
   * - 205
     - ``miss_cxl``
     - The missing line's home is CXL memory (miss only)
   * - 204
     - ``chance[7]``
     - Stored chance bit of way 7 (miss only)
   * - 203:201
     - ``hit_way`` or ``chance[6:4]``
     - Way to promote (hit), or stored chance bits of ways 6 to 4 (miss)
   * - 200:180
     - ``set``
     - Set index, 21 bits
   * - 179:176
     - ``chance[3:0]``
     - Stored chance bits of ways 3 to 0 (miss only)
   * - 22w+15 : 22w
     - ``tag[w]``
     - Tag of way w (w = 0 to 7)
   * - 22w+16
     - ``valid[w]``
     - Way w holds a line
   * - 22w+17
     - ``dirty[w]``
     - Way w is dirty
   * - 22w+18
     - ``cxl[w]``
     - Way w's home is CXL memory
   * - 22w+21 : 22w+19
     - ``age[w]``
     - Stored age of way w, 0 most recent, 7 oldest

The tag pipeline stores the ages and chance bits of every victim decision
(``age`` and ``chance``) with its fill, and a miss returns the stored chance
bits of its set. A hit writes no tags, because the set-state buffer keeps its
promotion, and it carries no chance bits.

A configuration packet uses bits 71:64 as the register address and bits 63:0
as the write data. Its other way bits are ignored.

The far-memory line address of way w is ``{tag[w], set, N}`` (38 bits), where
``N`` is the pseudo-channel of the lookup. The row of a line is its address
without the low five bits, ``{tag[w], set[20:4]}``, together with its class
(``cxl[w]``). The low five bits ``{set[3:0], N}`` are the line's offset in its
row. Two lines in one row can therefore come from both pseudo-channels.

Decision word
-------------

Every accepted lookup gets exactly one decision on its own channel, in order,
at edge 7 (``decN_valid`` is high in the cycle after edge 6). The latency is
the same under any traffic.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 79:78
     - ``kind``
     - 0 victim, 1 hit acknowledged, 2 configuration response, 3 error
   * - 77:74
     - ``seq``
     - Number of earlier lookups accepted on the channel since ``core_rst_n``
       was released, modulo 16
   * - 73
     - ``held``
     - The set state came from the set-state buffer
   * - 72:70
     - ``way``
     - Victim way (kind 0) or promoted way (kind 1)
   * - 69
     - ``victim_valid``
     - The victim way held a line (kind 0)
   * - 68
     - ``victim_dirty``
     - The victim way held a dirty line (kind 0)
   * - 67
     - ``victim_cxl``
     - The victim way held a CXL line (kind 0)
   * - 66
     - ``writeback``
     - A writeback descriptor was created for the victim
   * - 65:61
     - ``batch``
     - Batch slot that took the descriptor (zero without ``writeback``)
   * - 60:37
     - ``age``
     - New age of way w at bits 37+3w+2 : 37+3w
   * - 36:29
     - ``chance_used``
     - Ways whose chance bit was used by this decision
   * - 28:21
     - ``chance``
     - New chance bit of way w at bit 21+w
   * - 20:0
     - ``set``
     - Set index of the lookup

A hit (kind 1) returns ``way`` equal to ``hit_way``, the promoted ages, the
entry's chance bits when ``held`` (zero otherwise) and ``held``. Bits 69:61
and 36:29 are zero.

A configuration response (kind 2) carries the register address in bits 71:64
and the register value in bits 63:0. For a write, the value is the one that
the register holds after the write (after clamping). Bits 73:72 are zero.

An error (kind 3) carries its code in bits 7:0, with bits 73:8 zero: code 1
for a configuration packet on lookup channel 1, code 2 for a register address
of 0x10 or above. A packet on lookup channel 1 gets code 1 whatever its
address. An error changes no state.

Writeback descriptor
--------------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 37:0
     - ``line``
     - Far-memory line address of the victim
   * - 38
     - ``class``
     - 1 for a CXL line, 0 for a local DDR5 line
   * - 43:39
     - ``batch``
     - Batch slot that held the descriptor
   * - 44
     - ``last``
     - Last descriptor of its batch
   * - 63:45
     -
     - Zero

Configuration registers
-----------------------

Registers are 64 bits wide. Bits not listed read as zero and ignore writes.
A write takes each field from its listed bits, and a field value outside the
range is clamped (threshold 40 is stored as 32). The clamped value is both
stored and returned.

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 12 46

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x00
     - ``id``
     - 63:0
     - see text
     - Read only: 0x5653_5531 in bits 63:32, ``NUM_BATCHES`` in bits 15:8, the revision in bits 7:0 (1 in ``base``)
   * - 0x01
     - ``enable``
     - 3:0
     - 0xF
     - Bit 0 sampler updates the bounds, bit 1 second chance, bit 2 row-match term, bit 3 write-queue term
   * - 0x02
     - ``weight``
     - 3:0
     - 4
     - Latency weight ``W`` of a CXL line, 0 to 15
   * - 0x03
     - ``bounds``
     - 3:0, 11:8
     - 0, 8
     - Lower bound ``L`` (3:0) and upper bound ``U`` (11:8) of CXL ways in a set, 0 to 8
   * - 0x04
     - ``epoch``
     - 15:0
     - 4096
     - Epoch length in lookups, 64 to 65,535
   * - 0x05
     - ``threshold``
     - 5:0
     - 16
     - Drain threshold ``T`` in descriptors, 1 to 32
   * - 0x06
     - ``age_limit``
     - 15:0
     - 1024
     - Batch age limit ``A`` in ``core_clk`` cycles, 16 to 65,535
   * - 0x07
     - ``wq_high``
     - 6:0
     - 96
     - Write-queue high watermark, 0 to 127
   * - 0x08, 0x09
     -
     -
     - 0
     - Reserved: read 0, writes ignored (per-class drain thresholds in ``eco2``, see Revisions)
   * - 0x0A
     - ``status``
     - see text
     - 0x8000
     - Read only: bits 6:0 the write-queue level in use, 11:8 ``L`` and 15:12 ``U`` in use
   * - 0x0B
     - ``refused``
     - 31:0
     - 0
     - Read only: state reads refused in both slots, saturating
   * - 0x0C to 0x0F
     -
     -
     - 0
     - Reserved: read 0, writes ignored

Configuration packets are accepted only on lookup channel 0. A write accepted
at edge *a* is stored at edge *a+1*. Lookups accepted after edge *a*, on
either channel, use the new value, and lookups accepted at or before edge *a*
use the old one. This includes the lookup that channel 1 accepts at edge *a*.
The writeback settings (``threshold``, ``age_limit``) apply to the batch
decisions made at edge *a+2* and later. The ``refused`` count read at edge
*a+1* includes the lookups accepted up to edge *a-2*. Read-only values are
sampled at edge
*a+1*.

Writing ``bounds`` sets the bounds in use. A write accepted at edge *E+15*,
whose value applies like the switch from the lookups accepted at edge *E+16*,
overrides the switch. A write accepted earlier is replaced by the switch, and
one accepted later replaces it. Reading ``bounds`` returns
the value last written, and ``status`` returns the bounds in use, which the
sampler may have changed since.

Victim selection
----------------

A miss (``op`` 0) selects a victim among the eight ways of its set.

Set state
~~~~~~~~~

The set-state buffer keeps, for each of 1,024 sets of each pseudo-channel, the
ways' ages and chance bits. The entry for a set is chosen by

* ``bank = set[1:0] ^ set[3:2] ^ set[5:4] ^ set[7:6] ^ set[9:8] ^ set[11:10]``
* ``row = set[9:2]``

and holds ``set[20:10]`` as its tag. The set is *held* when that entry is
valid, its tag matches, and its read was not refused. A held set uses the
entry's ages and chance bits. A set that is not held uses the ages and chance
bits of its lookup word (a hit, which carries none, uses zero), so a line
keeps its chance bit whatever happens to the entry. A miss always sets the
victim's chance bit, so an entry with no chance bit set was last written by a
hit that was not held, and a miss that finds such an entry takes the chance
bits of its lookup word. Entries are shared within a pseudo-channel only, so
the state that a lookup sees is always the one written by the last earlier
lookup of its own channel that used the same entry. Every hit and every miss
writes the whole entry with its new ages and chance bits, and makes it valid
with its own tag.

A lookup accepted one edge after an earlier lookup of its own channel that
uses the same entry is handled as a set that is not held, because that
lookup's update is not known yet. It makes no read and is not counted as
refused. The chance bits of a lookup word miss any decision of the set that
the tag pipeline has not yet received, so a line can use its chance twice
when a set that is not held comes back within eight cycles. The tag
pipeline's eight-cycle set lock keeps both from happening to one set in normal
operation.

An update enters its bank's write buffer at edge 5 of its lookup, and at each
edge the buffer writes one update when it holds two, or holds one and no read
wants the bank. A read loses the bank at an edge when the buffer holds two
updates before that edge, and at edge 1 also to the retry of the lookup one
edge ahead in the same bank. A state read is refused when it loses its bank
at both of its read slots (edges 1 and 2). The lookup is then handled as a set
that is not held, ``held`` is 0 in its decision, and the ``refused`` register
counts it. This happens only when lookups of one channel fall into one bank
at almost every edge.

Candidates and cost
~~~~~~~~~~~~~~~~~~~

1. If any way is invalid, the lowest-numbered invalid way is the victim. No
   chance bit is used.
2. Otherwise let *n* be the number of CXL ways. If *n* > ``U``, only CXL ways
   are candidates. Else if *n* < ``L``, only local ways are candidates. Else
   every way is a candidate. The miss's own class does not matter.
3. Each candidate w has the cost

   ``cost = (7 - age[w]) + (cxl[w] ? W : 0) + (dirty[w] ? 8 + 2q + m[w] : 0)``

   where ``q = wq_level_in_use[6:4]`` (0 when enable bit 3 is clear) and
   ``m[w]`` is 8 when way w's row matches no open batch and 0 when it does
   (0 for every way when enable bit 2 is clear). The cost is at most 52.
   A clean way costs less than a dirty way of the same age and class.
4. Candidates are ranked by cost, then by age (older first), then by way
   number (lower first).
5. A candidate is *protected* when it is dirty and CXL and its chance bit is
   set, and enable bit 1 is set. If some candidate is not protected, the
   victim is the first-ranked unprotected candidate, and every protected
   candidate ranked ahead of it has its chance bit used. If every candidate
   is protected, the victim is the first-ranked candidate, and every other
   candidate has its chance bit used.

The new state clears the chance bits used, sets the victim's chance bit, and
promotes the victim: every way whose age is less than the victim's age ages
by one, and the victim's age becomes 0. A hit promotes ``hit_way`` in the
same way and changes no chance bit.

Sample sets use the bounds of their quota group in place of ``L`` and ``U``.
Bounds, weight, enables and the write-queue level are taken for each lookup
at edge 1.

The row match ``m[w]`` of a lookup accepted at edge *a* is taken from the
open-batch table as it stands after edge *a+2*, including every allocation
and close made at that edge.

Sampler and epochs
------------------

A set is a sample set of group *g* (0 to 4) when ``set[6:3]`` is 0 and
``set[2:0]`` is *g*. That gives eight sets of each group in every 1,024.
The groups' bounds are fixed:

.. list-table::
   :header-rows: 1

   * - Group
     - 0
     - 1
     - 2
     - 3
     - 4
   * - ``L``, ``U``
     - 0, 0
     - 0, 2
     - 2, 4
     - 4, 6
     - 6, 8

Each group counts its accesses (hits and misses on its sample sets, 16 bits)
and its cost (a local miss adds 1 and a CXL miss adds ``W``, 20 bits). An
epoch of at most 65,535 lookups cannot overflow either counter. Every accepted hit or miss, on either channel, counts
towards the epoch, channel 0 before channel 1 within an edge. The lookup that
brings the count to ``epoch`` or above ends the epoch, so a shorter ``epoch``
written during an epoch ends it at the next lookup. It is counted in the ending
epoch, and every later lookup, including channel 1's at the same edge, in the
next one.

At the end of an epoch the group with the least cost per access wins, among
groups with at least one access, compared by cross-multiplication
(``cost_a * access_b < cost_b * access_a``). A tie goes to the lower group. If
enable bit 0 was set for the lookup that ended the epoch and some group had
an access, the winner's bounds become
``L`` and ``U`` for lookups accepted at edge *E+16* and later, where *E* is
the edge that accepted the lookup that ended the epoch. The counters restart
from zero for the new epoch.

Writeback batches
-----------------

Dirty victims are gathered by far-memory row into open batches, so that the
far-memory controller receives each row's writebacks together. The table has
``NUM_BATCHES`` slots (20 in this design). An open batch holds its row and
class, its descriptor count, a 32-bit mask of the line offsets that it holds,
its age in cycles since it opened, and the head of its list of descriptors.
A batch's age is 0 after the edge that opens it and grows by one at every
later edge, so a batch opened at edge *o* is due by age at edge *o+A+1*.

Allocation
~~~~~~~~~~

A miss whose victim is valid and dirty creates one descriptor at edge 5.
Channel 0's victim is handled first and channel 1's second, so channel 1 sees
channel 0's changes of the same edge.

* The victim's row matches an open batch, and the batch does not hold its
  line offset: the descriptor is appended to that batch.
* The row matches an open batch that already holds the line offset: that
  batch closes, and a new batch opens in the same slot with this descriptor.
  A line therefore never appears twice in one batch, and the two writebacks
  of one line leave in the order in which they were created.
* No open batch matches: a new batch opens in the lowest free slot. With no
  free slot, the oldest open batch that neither victim of this edge matches
  closes, and the new batch opens in its slot.

A batch is older when its age is larger. Equal ages go to the lower slot.
Slots that are free before the edge are the free slots of the edge.

Closes
~~~~~~

* A batch that receives an append at this edge closes when its count after
  the appends of this edge is at least ``T``. A batch opened at this edge does
  not close by its count at this edge.
* One further close per edge, chosen from the table as it stood before the
  edge: the oldest open batch that has a count of at least ``T``, or an age of
  at least ``A``, or, when fewer than three descriptor banks each have 18 free
  entries and no closed batch is queued or draining, any open batch. This
  close happens only when the closed-batch queue had at least 19 free entries
  before the edge, and not when the chosen batch closes for another reason at
  this edge. Appends of this edge still join it.

A closed batch enters the 32-entry closed-batch queue and frees its slot at
once. Closes of one edge enter the queue in this order: channel 0's, channel
1's, then the further close. A closed batch keeps its queue entry until its
last descriptor has been taken at the port, and the free entries that the
rules above count are the entries not held in this way.

Drain
~~~~~

Closed batches drain in queue order. A batch drains newest descriptor first,
and its oldest descriptor carries ``last``. One descriptor leaves per cycle
while ``wb_ready`` is high, also across the boundary between two batches. A
batch closed at edge *E* while nothing else waits is offered from edge *E+4*.
A descriptor's store entry is freed when the drain reads it, up to five
descriptors ahead of the port.

Admission
~~~~~~~~~

``lk0_ready`` and ``lk1_ready`` are equal. They are high when the unit is out
of reset and has cleared the set-state buffer, the closed-batch queue has at
least 18 free entries, and at least three of the four descriptor banks each
have at least 18 free entries. ``lkN_ready`` as sampled at edge *e* is
computed from the closed-batch queue and the descriptor store as they stand
after edge *e-3*. The bank that a descriptor takes is not visible at the
ports, so with nothing queued the store alone may lower ``lkN_ready`` and
start the shortage close from 222 stored descriptors, and does from 459. This
reserve covers every lookup that can still be in flight
when ready falls, each of which can take one descriptor and close one batch,
so no writeback is ever lost.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Same set on one channel, two or more edges apart
     - The second lookup sees the state that the first one wrote.
   * - Same entry on one channel, one edge apart
     - The second lookup's set is not held.
   * - One state entry, two sets of one channel
     - The later lookup finds the other set's tag, so its set is not held. It
       then writes the entry, and the earlier set is no longer held.
   * - Both channels on one set index
     - Independent: each channel has its own entries.
   * - Both channels append to one batch at one edge
     - Both descriptors join it, channel 0's first. A count close then
       happens once, after both appends.
   * - Both channels open a batch for one new row at one edge
     - One batch opens; channel 1's descriptor is appended to it.
   * - Both channels need a new slot at one edge, no slot free
     - Channel 0 takes the oldest unmatched batch's slot and channel 1 the
       next oldest.
   * - A close at an append
     - The append joins the batch first, then the batch closes.
   * - A line that its batch already holds
     - The batch closes and the descriptor starts a new batch.
   * - Drain and allocation on one descriptor bank
     - Never in one cycle: the allocation uses another bank.
   * - Configuration against lookups in flight
     - Lookups accepted after the write's edge use the new value, earlier
       ones the old value.
   * - Epoch end against bounds in use
     - New bounds apply from edge *E+16*. Lookups accepted before then use
       the old bounds.
   * - Bounds write and sampler switch at one edge
     - As under Configuration registers.
   * - ``core_rst_n`` alone
     - ``lkN_ready``, ``decN_valid`` and ``wb_valid`` fall at once, before
       any edge. Every lookup in flight, every open and closed batch and every
       queued descriptor is discarded, registers return to their reset values
       and the set-state buffer is cleared. ``lkN_ready`` is high after the
       259th ``core_clk`` edge that follows the release, so the first lookup
       is taken at the 260th. The write-queue level reads 0 until the
       ``fm_clk`` side's value has been seen twice.
   * - ``fm_rst_n`` alone
     - The level that ``fm_clk`` sends returns to 0 and then climbs back to
       ``wq_level`` by one step per ``fm_clk`` cycle. The level in use never
       leaves the range between the old and the new value.
   * - An access in the first cycle after a reset
     - Not taken until ``lkN_ready`` rises; then handled normally.

Write-queue level
-----------------

``wq_level`` is registered on ``fm_clk``. A tracked level moves one step per
``fm_clk`` cycle toward it and is sent as a Gray code. On ``core_clk`` each
Gray bit passes a two-flop synchronizer, and the level in use changes only
when two successive synchronized codes agree. After ``wq_level`` changes by
*D* steps and stays, the level in use equals it within *D* + 2 ``fm_clk``
cycles (*D* + 4 after ``fm_rst_n`` is released) and five ``core_clk`` cycles.
While ``wq_level`` moves, the level in use changes in jumps and skips values
(a ramp from 40 to 60 read 40, 46, 54 and 60). In
``base`` it affects only the cost of dirty ways.

Revisions
---------

Everything above describes revision ``base``. Revision ``eco1`` adds the
watermark rule, and revision ``eco2`` adds per-class drain thresholds to
``eco1``. No port, word layout, latency or reset changes in either revision.
Bits 7:0 of ``id`` tell the revisions apart, and the rest of ``id`` is the
same in all three:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Revision
     - ``id`` bits 7:0
     - Adds
   * - ``base``
     - 0x01
     - 
   * - ``eco1``
     - 0x02
     - Watermark rule
   * - ``eco2``
     - 0x03
     - Watermark rule and per-class drain thresholds

Reading ``id`` is the only way for software to know whether the watermark
rule acts.

The speed grade ``vsu1g`` is built for a ``core_clk`` period of 1.0 ns. On
the same clocks it behaves as ``eco2`` at every port and register, cycle for
cycle, and its ``id`` bits 7:0 read 0x03. Only the ``core_clk`` period
differs, so software cannot tell it from ``eco2`` and has no need to.
Everything that this guide says of ``eco2`` holds for ``vsu1g``. Note that
the write-queue level is paced by ``fm_clk``, so at the faster ``core_clk``
it takes more ``core_clk`` cycles to cross than in ``eco2`` at 900 MHz.

Watermark rule (eco1)
~~~~~~~~~~~~~~~~~~~~~

A lookup is *above the watermark* when the write-queue level in use is
greater than ``wq_high``. The level in use (the value that ``status`` returns
at that edge) and ``wq_high`` are taken at edge 1, like the other
configuration fields, and the test is false while enable bit 3 is clear. A
level equal to ``wq_high`` is not above it, and with ``wq_high`` at 127 no
lookup is ever above it, so ``eco1`` then decides exactly as ``base``. After
``fm_rst_n`` the level in use falls toward 0 as described under the
write-queue level, and the rule turns off once it is at or below
``wq_high``. A testbench that checks which lookup is the first above the
watermark must therefore follow the level in use, not ``wq_level``.

For a miss that is above the watermark:

1. No candidate is protected. Dirty CXL lines lose their second chance, no
   chance bit is used, and the victim's chance bit is still set.
2. A dirty candidate whose row matches an open batch (``m[w]`` = 0 with enable
   bit 2 set) costs 0 in place of the cost formula. It ranks ahead of every
   clean way one rank from LRU (age 6). Between two such ways, and between
   such a way and a clean way of cost 0 (age 7, local or with ``W`` = 0), the
   older way ranks first.

The occupancy bounds still choose the candidates first, and the rule only
changes the order among them. Ties are broken as before, by age and then by
way number. The row match is the one of the cost formula, taken from the open
batches after edge *a+2*. A row whose batch closes at edge *a+2* matches only
if a batch for the same row opens at that edge, and a close after edge *a+2*
does not change the match of this decision. A lookup that is not above the
watermark is decided exactly as in ``base``.

Per-class drain thresholds (eco2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two registers replace the shared drain threshold:

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 12 46

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x05
     - ``threshold``
     - 5:0
     - 16
     - A write sets both class thresholds, a read returns ``threshold_local``
   * - 0x08
     - ``threshold_local``
     - 5:0
     - 16
     - Drain threshold ``T_local`` of local batches, 1 to 32
   * - 0x09
     - ``threshold_cxl``
     - 5:0
     - 16
     - Drain threshold ``T_cxl`` of CXL batches, 1 to 32

Values are clamped as for every field: 0 is stored as 1, and 33 to 63 are
stored as 32. A write returns the clamped value. With both thresholds equal
the unit behaves exactly as ``eco1``, and software written for ``base`` that
uses 0x05 keeps the threshold behaviour of ``base``, because 0x05 still sets
the threshold of every batch. Note that the watermark rule of ``eco1`` is on
from reset (``wq_high`` 96, enable bit 3 set).

Each batch uses the threshold of its class (the class bit of its row key) in
place of ``T`` in every rule of the closes above. A batch that receives an
append closes when its count after the appends of the edge is at least the
threshold of its class, so after a lowered threshold the next append closes
it. A write accepted at edge *a*
applies to the batch decisions made at edge *a+2* and later, to batches that
are already open as well. An open batch whose count is at or above its
class's new threshold therefore becomes due for the further close, and the
threshold of the other class does not affect it.
