Release 1.3
===========

This round completes the repair of the second chance (run record *Second
chance kept with the line*). It mends the ``eco2`` stage, which failed its
equivalence on the repaired base, and it tightens the revisions' bound on
the Gray bits of the write-queue level. The bound is an input of every
layout stage, so the base, both revisions and the grade were laid out again
from commit b33731a (the grade) and 8b92030 (the revisions).

The answer of ``eco2`` at 0x08
------------------------------

In run ``release-1.3-a`` the ``eco2`` netlist answered a write of 9 to 0x08
with 1: bit 3 of the answer stayed 0. The stage makes 0x08 an alias of the
local threshold's 0x05 by widening the decode of 0x05 that it finds in the
threshold register's D logic (``_5999_``, an AND4 of the address bits).
The read data of bit 3 (``u_pipeline0.s1_tags_q[3]``) was traced on the
routed ``eco1`` of run ``second-chance``:

* A read at 0x05 enters through ``u_pipeline0._2386_`` (AO332), as the read
  op, ``_5999_`` and the threshold bit. Nothing else gates it, so the widened
  decode serves 0x08 too.
* A write at 0x05 answers with the written value through ``_6000_`` (the
  decode and data bit 5 at 0), an OR3 (``u_pipeline0._2347_``) and an
  OA211 (``u_pipeline0._2390_``) whose input C is address bit 3 at 0. At
  0x08 address bit 3 is 1, so this term is 0 however the decode widens.

An evaluation of the read data of bits 5:0 from the Liberty functions, with
every other source of their logic random (64 draws a bit, each op), found
15 differences between 0x05 and 0x08 on the ``eco2`` of ``release-1.3-a``,
all in bit 3 and all with the write op.

The stage now answers a write at 0x08 from its own gates: the AND that
selects the written value at each tag register's D pin (``read_written``)
no longer takes address bit 0, so it serves 0x08 and 0x09 alike, and a
read at 0x08 still comes through the widened decode. After its edits the
stage evaluates the read data in 768 random cases and stops if 0x08
answers differently from 0x05. With the former gate it stopped on
``second-chance``'s ``eco1``::

   eco: read data differs between 0x05 and 0x08 at bit 3, op 1

With the new gate it passed, and ``make equiv-eco2`` proved this round's
``eco2`` netlist equal to its RTL (``Verdict: EQUIVALENT``, 79 s).

Cells of ``eco2``
-----------------

The stage gives each of the 20 writeback slots an AO22 per threshold signal
that the slot reads (238 pairs), selecting the CXL or the local value by the
slot's class, bit 33 of its key. On this round's base the former scheme,
which took the class from the key flip-flop and one inverter, added 305
cells: repair after the edits buffered 20 nets, nearly all of them those two
drivers with a dozen select pins each. Each try below ran the stage on this
round's ``eco1`` at 4 threads; slack is the stage's own report at SS.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 24

   * - Stage
     - Cells added
     - Repair buffers
     - Setup at SS (stage)
   * - Former scheme, with the 0x08 repair
     - 305
     - 20
     - +11.6 ps
   * - The two class drivers also swapped to SLVT
     - 301
     - 17
     - not kept
   * - Each selector on the nearest net of the key's whole buffer tree
     - 294
     - 15
     - -88.0 ps
   * - Each selector on the nearest of the flip-flop's output and the
       outputs of the cells on it, which are swapped to SLVT
     - 297
     - 18
     - -8.7 ps
   * - As the last, with a new inverter for every polarity that only cells
       of size 1 carry
     - 312
     - 18
     - +10.8 ps

The whole tree put a selector of slot 1 behind four inverters of the key's
tree (arrival 523 ps at its select pin, against 272 ps at the flip-flop's
output), so
only the first level of the tree is used. The fourth scheme is the one
kept (commit 8b92030): its worst paths all start at slot 1's key, whose
flip-flop and inverter have no room to grow, and the sign-off's timing of
it reads setup +6.1 ps at SS and hold +5.1 ps at FF (``--only
slack,electrical``). It leaves 3 cells of room under the limit of 300.

Gray-bit bound
--------------

The revisions bounded the Gray bits to 1,000 ps. Two agreeing samples after
an ``fm_rst_n`` jump need every bit within one ``core_clk`` period less the
first stage's setup and hold windows (86.0 and 55.4 ps at SS for
``SDFHx1_ASAP7_75t_R`` by the library) and the skew of both trees: 889.6 ps
in the revisions with both trees at the 40 ps target, and 778.6 ps in the
grade. The revisions now bound the bits to 800 ps in both modes, and the
grade keeps 700 ps. The flow check's new item ``gray_bound`` and its two
faults are in run record *Faults in the own checks*, section *Gray-bit
bound*. On the routed base the ``fm_clk`` tree's skew is 0.9 ps and the
``core_clk`` tree's 16.0 ps (own clock check).

Layouts
-------

The new bound changed synthesis (41,826 cells against 41,814), so the base
was laid out afresh; each level's layout was built twice, in the working
folder and in a fresh clone, with byte-identical final DEFs. Figures of the
sign-off's checks run in parts (``--only``, runs ``so-fig``, ``so-rec`` and
``so-rec2`` of each revision, the last two with ``--record``) on the
layouts of commit 8b92030; the grade's layout, from commit b33731a, is byte
for byte that of run ``second-chance``:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - base
     - eco1
     - eco2
   * - Setup at SS, ``func``
     - +22.6 ps
     - +22.6 ps
     - +6.1 ps
   * - Hold at SS and FF, ``func``
     - +14.8, +5.0 ps
     - +14.4, +4.5 ps
     - +14.6, +5.1 ps
   * - Setup at SS, ``shift`` (the Gray bound's paths)
     - +641 ps
     - +641 ps
     - +641 ps
   * - Placed cells
     - 57,107
     - 57,258
     - 57,553
   * - Cell area
     - 7,683.0 um2
     - 7,698.4 um2
     - 7,739.0 um2
   * - Wire length
     - 378,092 um
     - 379,278 um
     - 386,353 um
   * - Power at TT on the workload
     - 82.2 mW
     - 82.3 mW
     - 82.3 mW
   * - Cells added by the ECO (limit 300)
     -
     - 151
     - 297
   * - Sum of the ``set_max_delay`` bounds (sign-off's figure)
     - 1.8 ns
     - 1.8 ns
     - 1.8 ns

Against run ``second-chance``, setup at SS fell by 3 ps in base and eco1
and by 19.5 ps in ``eco2``, and hold at FF by 5 to 6 ps: the new base came
out of the clock tree with 9,672 hold buffers (9,894 before) and a skew of
16.0 ps (20.8 before), and the worst hold path at FF is again an input of
lookup port 1 (``lk1_data[149]`` to its register). The ``shift`` slack is now set by the Gray bits'
bound of 800 ps, whose paths take about 159 ps.

Release runs
------------

The grade's sign-off ran on a fresh clone of commit b33731a (run
``release-1.3-g``, ``make signoff-vsu1g SIGNOFF_THREADS=5
SIGNOFF_FLAGS=--release``, 165 minutes beside the record runs), whose
inputs of the grade are those of the later commits; its layout equals the
one built in the working folder byte for byte. While the grade has rows in
``tb/pending`` its sign-off runs without the release bars.

.. code-block:: text

   FAIL  record       18 of 19 items passed, 0 s
           fail max_delays_ns: 1.7, recorded as 1 (within 0.02)
   SIGNOFF FAIL vsu1g (not signed off): 26 passed; failed: record; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels

The record check failed on the sum of the grade's ``set_max_delay``
bounds: its Gray bound went from 1,000 to 700 ps in the round before, and
``runs/signoff.csv`` still held release 1.2's figure. The open rows are the
listed ``watermark`` case 8 at 1.0 ns, as in release 1.2. Every own check
of the grade passed, the faults check caught 8 of 8 (with
``late_gray_bound_in_grade``), and its figures are setup +43.7 ps at SS,
hold +56.6 ps at SS and +20.5 ps at FF, ``shift`` setup +503.6 ps, 56,919
placed cells, 6.5% SLVT, static drop 0.79%, skew 20.0 ps and insertion
229.9 ps (own check), power 87.0 mW and wire length 385,574 um. The grade's
rows of ``runs/signoff.csv`` were then recorded from a run in parts on the
same layout (``so-rec-vsu1g``, with ``--record``); its whole sign-off was
not run again.

The revisions' sign-off ran on a fresh clone of commit ca796e1, which adds
the recorded figures to 8b92030 (run ``release-1.3-b``: ``make -j 3
signoff-base signoff-eco1 signoff-eco2 SIGNOFF_THREADS=5
SIGNOFF_FLAGS=--release``, from 06:21 UTC, 128 minutes). It rebuilt each
layout byte for byte, and the record check held every figure to
``runs/signoff.csv`` (20 of 20 items in ``eco2``):

.. code-block:: text

   SIGNOFF PASS vsu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff: every step of base passed
   SIGNOFF PASS vsu-eco1: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: every step of eco1 passed
   SIGNOFF PASS vsu-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: every step of eco2 passed

In ``eco2`` the equivalence proved 7,756 of 7,756 registers' next states
and 229 of 229 outputs equal to the synthesized netlist, and every
gate-level run passed, ``thresholds`` on the final netlist among them. The
faults check of ``base`` caught 30 of 30, ``late_gray_bound`` among them.
Coverage was 100% of lines and branches and the mutant draw caught 30 of 30
and 20 of 20 in all three. Further figures of the run: static drop 0.75%
(VDD) in all three; SLVT 9.7%, 10.3% and 11.2%; ``core_clk`` skew 16.0,
16.1 and 20.9 ps and insertion 218.9, 219.0 and 224.9 ps (own check);
``fm_clk`` skew 0.9 ps; every port register within 4.7 ps of its clock's
mean arrival; floorplan utilization of the base 46.18%.

Not run or not checked
----------------------

* The random evaluation in the ``eco2`` stage covers bits 5:0 of the read
  data at 0x05 and 0x08 only; the rest of the stage rests on the
  equivalence checks.
* The hold margin of 30 ps again made repair insert 9,672 hold buffers in
  the base. A repair kept to the lookup ports' registers was not made, as
  this round changed nothing but the second-chance repair, the Gray bound
  and the ``eco2`` stage.
