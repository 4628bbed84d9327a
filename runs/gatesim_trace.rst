Gate-level simulation trace (gatesim_trace)
===========================================

Sign-off's gatesim check runs the bench on the synthesized and the final
netlist in a two-state simulator (Verilator 5.046) and fails every run on
both, in ``final_r3``, ``grid_r2`` and ``final_r4``. The shortest failing run
is ``apb``. This record takes the ``final_r4`` run of that check apart, on
the final netlist, with the check's own model build and its flattened
netlist.

Start state
-----------

The check runs each test from all ones and from three random starts. Its
model binary was run again from all zeros (``+verilator+rand+reset+0``).
The four-state simulator ran the check's flattened netlist with the same
bench, and also in two states with the design started from zeros and from
two random draws.

.. list-table::
   :header-rows: 1

   * - simulator, start
     - apb run
   * - two-state model of the check, all zeros
     - fails, 13 errors, the same lines as from all ones
   * - two-state model of the check, all ones and seeds 1 to 3 (sign-off run)
     - fails, 13 errors, identical in every start
   * - four-state simulator, from X
     - passes every register check (only ``scan_out is unknown after reset``,
       which the final netlist's unreset scan flops give in four states)
   * - four-state simulator in two states, from 0, and random draws 1 and 2
     - passes

The failure does not depend on the start state, so no register or RAM word
is read before reset or a write has set it.

First wrong register
--------------------

The first error is at 5,016.3 ns: ``ROWS 100: 014 reads 00000040``. ROWS is
written at the pclk edge of 5,001.3 ns. A monitor printed, four times per
pclk cycle from 4,501.2 ns on, every net in the input cone of
``u_apb.rows_q`` (137 nets) and then of ``u_apb.prdata_q`` (612 nets), in
the two-state model and in the four-state simulator from zeros. The two
agreed on every net up to the read. The two-state model built with the
monitor also passed the whole ``apb`` run, so observing the cone changes
the result of the same model on the same netlist.

The model without the monitor was then read. In the generated model, each
net of the flattened netlist is assigned in one or more scheduling
functions. Of its 68,728 assigned nets, exactly four are assigned only in
the settle functions that run once at time zero, and never when an input
changes:

.. list-table::
   :header-rows: 1

   * - cell (final netlist)
     - type
     - output net
     - function
   * - ``_114443_``
     - OR3x1
     - ``_033029_``
     - any of ``apb_pwdata[15:10]`` set
   * - ``_114448_``
     - OR3x1
     - ``_033034_``
     - any of ``apb_pwdata[31:16]`` set
   * - ``_134138_``
     - OR5x1
     - ``_053996_``
     - any of ``apb_pwdata[15:6]`` set (ROWS not under 64)
   * - ``_140778_``
     - NOR2x1
     - ``_061686_``
     - ROWS not over 512

All four are combinational functions of the ``apb_pwdata`` input port only,
which the bench drives through a virtual interface. Their outputs keep the
values of time zero, when ``apb_pwdata`` is 0, for the whole run. At the
ROWS write of 5,001.3 ns they still say "under 64", so ``u_apb.rows_q``
takes ROWS_MIN (64, read back as ``00000040``), and a write of 1,000 is
taken as inside the range (read back as ``000003c0``). Each later run that
writes ROWS (workload, silent, swap_capture and the rest) computes with the
wrong row count, which gives their misses. The other errors of the ``apb``
run were not traced one by one.

The same model was built once more with the check's options and
``-fno-dfg``, which turns off the simulator's data-flow graph optimization.
That model assigns all of its 71,955 nets outside the settle functions as
well, and it passes the ``apb`` run from all zeros and the ``silent`` and
``workload`` runs from the random start of seed 1 (``BENCH PASS`` each; the
other seven runs were not repeated on it). The
four cells also evaluate correctly in the four-state simulator and in the
own gate-level check on the kit's cell models. The fault lies in the
two-state simulator's data-flow graph optimization, which leaves these four
cells out of every function that runs after time zero, not in the netlist.
The RTL has no such cone, because the clamp is evaluated inside the
register's clocked block, so sign-off's RTL bench run passes.

Reduction
---------

A netlist of a few cells with the same pattern (a compare on an input port
that only feeds register data, driven from a class through a virtual
interface, with and without 80 derived clocks and direct writes from the
module) was built with the check's simulator options. It passed, so no
small reproduction exists yet. The reproduction is the check's own model
build of the final netlist with and without ``-fno-dfg`` (about 16 minutes
each on six cores): without it the four nets are never updated and the
``apb`` run fails at 5,016.3 ns, with it the run passes.

Run final_r5
------------

In the whole sign-off run of ``final_r5`` (commit 4847a49) the same check
passed every run on both netlists, and the power check's workload run on
the final netlist passed as well. The synthesized netlist is byte for byte
that of ``final_r4``, so the netlist did not mend it. What changed is the
testbench (commit 4299cde added the presetn sweep), and with it the model
that the simulator builds from bench and netlist together. That model of
the final netlist assigns all of its 68,728 nets outside the settle
functions, where the model of ``final_r4`` left the four cells above in
them.

The fault is the simulator's and depends on the shape of the whole model,
so a later change of the bench or of the netlist can bring it back. The
trace above is the way to tell it from a design fault, and the own
gate-level check in the four-state simulator (``scripts/README.rst``) stays
in ``make checks`` beside sign-off's gatesim. The design and the netlist
were not changed for this.
