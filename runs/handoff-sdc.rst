Stand-alone hand-off constraints
================================

``make handoff`` used to copy ``constraints/func.sdc`` and
``constraints/shift.sdc`` into the hand-off. Both source the sign-off's
SDC procedures for their port budgets, so a session without that installation
stopped at the first ``source`` line and the block shipped no usable SDC.

The hand-off constraints are now written by ``flow/handoff_sdc.tcl``. It
reads the routed DEF and its parasitics in OpenROAD with one corner's
libraries, reads the project SDC as the sign-off's timing does, and writes
every constraint command in the project SDC's order under its comment. Each
port delay that counts from a reference register becomes a plain delay on the
same clock, shifted by that register's arrival (late for ``-max``, early for
``-min``). That arrival depends on the corner, so each mode gets a file for
each of SS, TT and FF. ``scripts/check_handoff_sdc.tcl`` reads each file back
in ``sta`` under ``env -i`` with the hand-off netlist and parasitics and the
kit's Liberty of the file's corner. It fails on a command that is not plain
SDC, a line that names the sign-off install, an error or warning while the
file is read, an endpoint left unconstrained that the project SDC
constrains, or a worst slack more than 1 ps from the project SDC's on the
same inputs.

Comparison with the sign-off
----------------------------

The layout is the one that ``make route`` builds from commit 42d1244.
``signoff run signoff/vsu.toml --only timing -j 4`` on it gave SIGNOFF
PARTIAL in 22 minutes, with all eight timing checks passing. The table
compares its figures with the hand-off files read back twice: on the
sign-off's own parasitics (``parasitics/SS.spef``, the same file at every
corner), and by ``make handoff`` on the hand-off's ``vsu.spef``. Slack is in
ps, setup / hold.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Sign-off
     - Hand-off SDC, sign-off parasitics
     - Hand-off SDC, hand-off parasitics
   * - ``func`` SS
     - 47.587 / 41.369
     - 47.587 / 41.369
     - 37.350 / 35.472
   * - ``func`` TT
     - 197.206 / 28.341
     - 197.206 / 28.341
     - 197.921 / 25.053
   * - ``func`` FF
     - 255.227 / 15.477
     - 255.227 / 15.477
     - 256.187 / 15.881
   * - ``shift`` SS
     - 847.581 / 41.369
     - 847.581 / 39.557
     - 846.404 / 33.724
   * - ``shift`` TT
     - 901.203 / 28.341
     - 901.203 / 28.341
     - 900.334 / 23.376
   * - ``shift`` FF
     - 927.764 / 15.477
     - 927.764 / 16.684
     - 927.309 / 14.995

On the sign-off's parasitics every ``func`` figure agrees to the last digit,
and every hand-off file gave the project SDC's own slack on the same inputs
within 0.001 ps. Three causes account for the differences seen along the
way.

The budgets follow the tree. The first version wrote one file per mode with
the SS arrival, 181.1 ps early and 216.2 ps late on ``core_clk``. At FF the
reference register sees 122.9 and 142.8 ps, so that file read at FF put every
output's hold requirement about 58 ps late:

.. code-block:: text

   INFO func FF setup slack 182.826 ps, hold slack -0.460 ps
   handoff: project SDC at FF, setup slack 256.187 ps, hold slack 15.881 ps

Each corner now has its own file, and ``func.sdc`` and ``shift.sdc`` keep
the SS figures.

The hand-off parasitics are the flow's own extraction, 69 MB against the
sign-off's 99 MB, and the sign-off sets its own via resistances before it
extracts. At SS this lowers the worst ``func`` setup slack by 10.2 ps and
the worst hold path, an input (``lk1_data[151]``), by 5.9 ps. This is not a
fault of the SDC, and it is left open. The flow's extraction would have to
follow the sign-off's to close it.

In ``shift``, ``scan_en`` is held at 1. The kit's clock-gate Liberty puts a
condition on SE on the gate's falling arc, and OpenSTA then disables the
gate's default arc, so no rising edge passes a clock gate and the registers
behind the gates go unclocked. That leaves 3,725 endpoints unconstrained,
``scan_out[0]`` to ``scan_out[15]`` among them, under the project SDC and the
hand-off files alike. The sign-off times with a copy of the kit's sequential Liberty without
that condition. With the kit's files ``at_mean_arrival`` also finds another mean and
so another reference register (``u_writeback.free_map_q[1][89]``, 182.8 ps
early, against ``u_selector0.s3_partial_cost_q[27]``, 184.6 ps), and the
worst hold at SS, the same input path, moves by the 1.8 ps between them.
Read with the sign-off's mended copies, the ``shift`` files left no endpoint
unconstrained and gave 847.581 / 41.369, 901.203 / 28.341 and
927.764 / 15.477, equal to the sign-off. The check keeps the kit's Liberty,
so in ``shift`` it only holds the hand-off files to the project SDC, and the
unclocked registers are left open.

Planted faults
--------------

Two copies of ``func.sdc`` were read back by the check at SS, with
``/opt/signoff`` hidden under an empty mount (``unshare -m``). With the lines
for ``scan_out[16]`` removed:

.. code-block:: text

   FAIL func_no_scan_out16/endpoints: 1 unconstrained endpoints, 0 under the
   project SDC, 1 lost (scan_out[16])
   4 passed, 1 failed

With ``source /opt/signoff/sdc.tcl`` put back above ``set_units``:

.. code-block:: text

   FAIL func_with_source/plain: 36 commands, 1 beyond plain SDC (source)
   FAIL func_with_source/install: 1 lines name the sign-off install
   FAIL func_with_source/read: stopped, 1 errors and warnings (Error:
   func_with_source.sdc, 6 couldn't read file "/opt/signoff/sdc.tcl": no such
   file or directory)
   0 passed, 3 failed

Both exited 1. ``make handoff`` runs the check without hiding the
installation, so there it is the text checks that catch a ``source`` line.

Not checked: the files in a timer other than OpenSTA, and an ECO revision,
which the generator takes through the same environment variables but has not
been run on. The unclocked registers in ``shift`` with the kit's Liberty and
the gap between the two extractions remain open.
