Release 1.1 from a clean checkout: make signoff over both layouts (rel11_r1)
============================================================================

``make signoff`` now rebuilds release 1.0 and then the release 1.1 ECO on
its final database, and judges both (commit 4280d0b). After the release's
layout and views it runs ``make eco`` (the patched copy, its synthesis and
the ECO stage) and ``make eco-views``, which are the rules of the release's
views run again with the ECO's layout and view folders. The two sign-off
configurations then run one after the other with ``--record``, because one
run holds about 16 GB and the machine has 47. The own checks of both
layouts run beside the first, on CPUs 8 to 11 and 12 to 14. The ECO's checks
read its DEF, netlists and chain list and the patched RTL and bench, and its
gate-level bench adds the patch's ``fault`` run. The view and chip checks
of both sets of views follow, and ``scripts/signoff_verdict.py`` fails the
call unless both sign-off verdicts are PASS and every step ended with
status 0. It was seen to fail on a step with status 2 (``make
check-selftest``).

Release 1.0's first timing repair stage is now ``make repair-eco``, and
``make eco`` names the release 1.1 ECO. The stage's folder is still
``build/eco``, so the release's database is rebuilt as before.

The run
-------

Commit 4280d0b was cloned into an empty folder with ``build`` a link to an
empty folder, and ``make signoff SIGNOFF_JOBS=8`` ran in it from a shell
started by ``env -i`` with only ``PATH``, ``LANG`` and an empty ``HOME``.

.. list-table::
   :header-rows: 1

   * - step
     - time (UTC)
     - result
   * - release 1.0: synthesis to the final database and GDS
     - 17:40 to 17:50
     - the synthesized netlist and the final DEF (sha256 61e48eda) equal
       those of ``final_r5`` and ``final_r6``
   * - release 1.0 views
     - 17:50 to 18:09
     - complete. Against ``final_r6`` only the SPEF date and the order of
       the SRAM derate lines in ``func.sdc`` differ
   * - ``make eco``
     - 18:09 to 18:14
     - synthesis of the patched copy 1.8 min, cone search 0.8 min, the
       ECO stage 51 s, GDS 2.2 min. The ECO DEF (sha256 e9108f87) equals
       that of ``eco_r1`` and ``eco_r2``
   * - ECO views
     - 18:14 to 18:29
     - complete
   * - own checks of both layouts, beside the first sign-off run
     - 18:29 to 19:06
     - ten of ten on each layout (below)
   * - sign-off of release 1.0 (``signoff/deneb_dpd.toml``)
     - 18:29 to 19:47
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, levels,
       faults, record. ``runs/signoff.csv`` rewritten without a change
   * - sign-off of release 1.1 (``signoff/deneb_dpd_eco.toml``)
     - 19:47 to 21:22
     - SIGNOFF FAIL, 29 passed, ``mutants`` failed (below); not
       applicable: antenna, levels, faults, record. Its record was added
       to ``runs/signoff.csv``
   * - view and chip checks of both sets of views
     - 21:22 to 21:38
     - view check PASS on both (103 of 103, within 1.95 and 1.92 ps);
       chip check PASS on release 1.0's views and FAIL on the ECO's (two
       routing violations)
   * - verdict of ``make signoff``
     - 21:38
     - FAIL: the ECO's sign-off and the ECO's chip check. 14,220 s for
       the whole call

Release 1.1 sign-off
--------------------

Every group but ``mutants`` passes on the ECO layout, among them timing in
both modes at three corners (45 of 45 slack items), DRC, LVS, routing, the
grid, power, IR drop, crossings, equivalence with the patched RTL, the
bench (17 runs), coverage, the gate-level bench on both netlists (22 of
22), frozen (11 of 11: 450 cells added, 306 removed, 0 moved, 1,458 nets
rerouted) and the goals (4 of 4).

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 785 s
   PASS  slack        45 of 45 items passed, 1145 s
   PASS  drc          3 of 3 items passed, 4798 s
   PASS  gatesim      22 of 22 items passed, 4953 s
   PASS  ir           2 of 2 items passed, 5101 s
   FAIL  mutants      1 of 2 items passed, 5123 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL deneb_dpd_eco (not signed off): 29 passed; failed: mutants; not applicable: antenna, levels, faults, record

The control draw passes (as in release 1.0, 18 of 20). The draw over all
modules catches 25 of 30, one short of the bar. Its survivors are the four
of release 1.0 (16, 18, 19, 21) and mutant 3, which the release run of
the same command proved equivalent and replaced (``rel11_r1``, sign-off of
``deneb_dpd``: ``3,all,equivalent``):

.. code-block:: text

   3,all,survived,,"eco/src/rtl/dpd_qr_array.sv:728: bit 0 of 'cell_col[column_cell(j)]' stuck at 0, in the logic of u_qr.buffer (Yosys's $memrd_v2, pin DATA, bit 0 of 45)"

The mutation lies in ``u_qr``, which the patch does not touch. It is the
column compare that writes a rotated cell back into the row buffer. With
two rotation cells, cell 0 takes only even columns: a first op takes a
step whose bit 0 equals the cell, and the next op of a slot takes
``slot_next[s][0]``, which starts at 0 and steps by 2. Bit 0 of cell 0's
column is therefore 0 whenever the cell is valid, and the compare is
gated by the valid bit. The mutated read must be cell 0's, because the
same stuck bit in cell 1's read would stop the write-back of every odd
column, which the bench sees. So no input can show the mutation, and no
test can catch it. The release run's proof decided it and the ECO run's
did not (its last proof command, ``dprove`` under a 20 s CPU limit, left
no verdict). The draw and the design stay as they are. A repeat of the
mutants group alone on the same build (``signoff run
signoff/deneb_dpd_eco.toml --only mutants -j 6``, 635 s)
gave the same 25 of 30, with mutant 3 again a survivor under the same proof
command, so the miss repeats. It is listed in ``signoff/pending`` as a
fault of the command's proof, since the same command decides the same
unchanged code on release 1.0's RTL.

After this run an own check was added to stand in for it (commit 02896ac,
``make qr-parity`` and ``make eco-qr-parity``). A checker bound into the QR
array (``tests/mutants/qr_column_parity.sv``) fails any bench run in which
rotation cell 0 is valid with an odd column. From that commit, on this
run's build, the 11 bench runs of the patched RTL and the 10 of release 1.0
pass it, and a copy of the patched RTL whose slots step their columns by
one fails it in the workload run (``make check-selftest``)::

   PASS 11 bench runs, rotation cell 0 never valid with an odd column
   qr_parity        FAILED  FAIL 1 of 1 runs (of 1), first test_workload: ERROR: tests/mutants/qr_column_parity.sv:9: QR PARITY: cell 0 valid with odd column 3 at 13729000

The check holds the invariant on the bench's stimuli only. It is not a
proof for every input.

Figures of the two layouts
--------------------------

Both columns come from this run, each from its own sign-off report and own
checks.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 (ECO)
   * - setup, functional, SS (ps)
     - +60.4
     - +60.4
   * - hold, FF, both modes (ps)
     - +9.9
     - +9.3
   * - setup, shift, SS (ps)
     - +2,334.9
     - +2,334.6
   * - synthesized cells; placed cells; registers
     - 92,468; 105,095; 18,924
     - 92,811; 105,239; 18,941
   * - power, workload (mW); drop, VDD (sign-off)
     - 94.53; 1.49%
     - 94.55; 1.49%
   * - wire length (um); vias
     - 692,713; 1,102,435
     - 697,704; 1,106,577
   * - worst clock slew (ps)
     - 28.0
     - 33.1
   * - DRC: judged violations; unjudged markers
     - 0; 64,704
     - 0; 64,771
   * - coverage, lines and branches
     - 98.7%, 97.8%
     - 98.7%, 97.8%
   * - mutants, all and control
     - 26 of 30, 18 of 20
     - 25 of 30, 18 of 20
   * - lane table, worst difference (ps)
     - -25.2
     - -25.2
   * - clk_core insertion, skew, sinks
     - 288.1 ps, 27.6 ps, 17,306
     - 288.1 ps, 27.6 ps, 17,320
   * - fb_clk insertion, spread (ps)
     - 42.6, 0.7
     - 42.6, 0.7
   * - SLVT share
     - 13.4%
     - 13.4%
   * - M7 kept free; tracks free edge to edge
     - 34.6%; 1,309 of 3,845
     - 34.6%; 1,309 of 3,845
   * - own IR estimate at the workload's activity, VDD and VSS
     - 2.63%, 2.24% at 180.8 mW
     - 2.63%, 2.24% at 180.8 mW
   * - scan shift: chains, flops in chain order
     - 20, 18,906
     - 20, 18,923
   * - gate-level bench on both netlists (own)
     - 10 runs pass
     - 12 runs pass, the ``fault`` run included

The ECO holds every figure of release 1.0 that the release 1.1 targets
name, except the mutant bar above. The hold of 9.3 ps is the scan port
path of ``runs/eco_r1.rst``, whose reference register moved (below). The
unjudged DRC markers rose by 67.

Own checks
----------

The own checks ran on both layouts beside the release sign-off run, the
ECO's with its DEF, netlists, chain list (``build/eco/scan_chains.txt``) and
the patched RTL and bench. The ECO's results::

   lane_table     PASS worst difference -25.2 ps, worst setup slack 181.6 ps, worst hold slack 193.6 ps
   fb_clk_tree    PASS insertion 42.6 ps, spread 0.7 ps
   clk_core_tree  PASS insertion 288.1 ps, skew 27.6 ps over 17320 sinks
   vt_share       PASS SLVT 13.4% of 105239 cells (LVT 91111, SLVT 14128)
   outline        PASS utilization 51.9% at the floorplan, die 246.08 x 164.97 um (1.492:1)
   m7_reserve     PASS 34.6% of M7 track length blocked, 0 signal shapes in the blockages, 1309 of 3845 tracks free edge to edge
   scan_shift     PASS 20 chains, 1920 bits compared, longest chain delay 1029 cycles, 18923 flops in chain order in 8 cycles
   reset_xprop    PASS every control output known from 80000 ps after the last release (seed 1)
   gate_sim       PASS bench on both netlists, 12 runs
   ir_estimate    PASS VDD 2.63% VSS 2.24% of 0.70 V at 180.8 mW (estimate: workload activity from 60000 to 62000 ns, 18941 of 18941 registers matched (100.0%), SRAMs at 3 mW)

Those of release 1.0 give the figures of ``final_r6``, with 18,906 flops in
chain order and ten gate-level runs.

Views
-----

``make eco-views`` wrote every view of the ECO layout. Against release
1.0's, the pin shapes, supply pins, outline and ``fb_pin_table.rst`` are
the same. The LEF has 24,625 obstruction rectangles on M2 to M7 (24,663),
the clk_core and pclk port delays name other reference registers, and
the short end of the pclk insertion at SS is 74 ps (73). The worst APB
input setup slack at SS fell from 4,041.4 to 3,939.9 ps, at the same read
data register (``u_apb.prdata_q[9]``), and every other port group moved by
2.6 ps or less (Deneb-DPD integration notes, Release 1.1).

The view check passes on the ECO's views against the ECO's sign-off run::

   PASS 103 timing figures within 2.0 ps of sign-off (largest difference 1.92 ps), Liberty models of 3 corners complete

The chip check fails on them. Crossings, supply and the 30 port figures
pass, but the chip's route into ``apb_pready`` breaks an M5 spacing rule
against the abstract's obstructions, on both instances::

   FAIL routes: 490 die pin nets and 2564 crossings, the design is routed, 2 routing violations
   violation type: Metal Spacing
           srcs: net:b0_apb_pready inst:block_0
           bbox = (124.6200, 30.7200) - (124.6560, 30.8040) on Layer M5

The pin is 24 nm wide on M5 at the south edge (x 92.976 um). Over it the
ECO's abstract has M5 obstructions from 0.084 to 0.227 um above the edge
(87.2 to 93.3 um in x), where release 1.0's has almost none above
0.084 um. They are the ECO's own wire. The patch joins two new loads
(``eco_cell_220/D`` and ``eco_cell_365/A1``) to the port net, which in
release 1.0 has only its driver, and the router took their branch from
the pin itself::

   release 1.0:  - apb_pready ( PIN apb_pready ) ( hold18779 Y )
                   NEW M5 ( 92988 12 ) ( * 60 )   NEW M3 ( 92997 60 ) ( * 1164 ) ...
   release 1.1:  - apb_pready ( PIN apb_pready ) ( hold18779 Y ) ( eco_cell_220 D ) ( eco_cell_365 A1 )
                   NEW M5 ( 92988 12 ) ( * 204 )  NEW M4 ( 92652 204 ) ( 92988 * )  NEW M5 ( 92652 204 ) ( * 5772 ) ...

A fix belongs in the ECO stage, which should keep new branches of a port
net away from the pin. It was not made in this run (see After the run).

Loose ends of the ECO stage
---------------------------

Three figures of ``eco_r1`` had no explanation. We traced them on the build
of ``eco_r2`` (the repeat of ``eco_r1`` from commit df88269), which was only
read, and on one more run of the stage from a
copy of it with a congestion report and the list of touched nets added. That
run wrote the same DEF (sha256 e9108f87). The scratch scripts were not kept
in the repository.

**Overflow of the incremental global route.** The stage's log does not say
where the overflow was, and the one congestion marker in the database is
the release's, on an edge that no patch net crosses. A run of the stage up
to its first incremental route without congestion iterations showed two M6
edges over by one track, both crossed by the same two patch nets:

.. code-block:: text

   capacity:1 usage:2 congestion:1  bbox = (99.1800, 19.9500) - (99.7500, 20.5200)   srcs: _019605_ _019632_
   capacity:1 usage:2 congestion:1  bbox = (103.1700, 19.9500) - (103.7400, 20.5200) srcs: _019605_ _019632_

Both carry read data of the residual SRAM (``rd_out[40]`` and
``rd_out[67]``) to new gates. The router's passes cleared it: after them
every layer showed 0 overflow and ``_019632_`` ran one gcell row lower, the
second incremental route reported none, and detailed routing ended with 0
violations. Which of the two edges the stage itself counted was not found,
because the router writes nothing between its passes.

**Hold at bank_0[6][25].** The endpoint is the first flop of scan chain 7,
and its hold path starts at ``scan_in[7]``. The constraints set that input
delay from the clk_core register whose arrival is nearest the mean of all
clk_core registers, and the register is chosen when the constraints are
read, before the parasitics. The 14 new clk_core registers moved the mean by
0.01 ps, which moved the choice from ``u_qr.cell_addr[0][7][2]`` to
``u_back_sub.u_solver.d_line[0][10]``. With the wires extracted the new
register's clock arrives 3.1 ps earlier at FF.

.. list-table::
   :header-rows: 1

   * - ``scan_in[7]`` to ``bank_0[6][25]/SI``, FF
     - release
     - ECO
   * - launch clock at the reference register (ps)
     - 154.659
     - 151.564
   * - data path, port to SI (ps)
     - 55.557
     - 55.569
   * - capture clock at the flop (ps)
     - 185.927
     - 185.939
   * - hold slack (ps)
     - +11.427
     - +8.333

Every net of the path, the ten clock nets to its leaf included, has the same
pins and wires in both DEFs, and their capacitance moved by 0.02 fF at most
where wires of the patch pass nearby. The change is the constraint's
reference, not the layout, and the same shift applies to every scan port
timed against clk_core. Both figures come from OpenROAD with the stage's
extraction, as in ``eco_r1``.

**Nets rerouted.** The stage counts 1,009 nets whose wires it removed, and
the frozen check counts 1,458 nets that differ between the two DEFs. We
compared the NETS sections of the two DEFs net by net, pins and wire
segments as sets:

.. list-table::
   :header-rows: 1

   * - nets
     - count
   * - new nets
     - 450
   * - kept nets with changed pins, unrouted by the stage
     - 559
   * - the stage's count
     - 1,009
   * - nets removed with the 306 cells
     - 306
   * - kept nets that lost loads on removed cells (35 only cut back, 56
       partly and 4 wholly rerouted)
     - 95
   * - nets with the same pins whose wires detailed routing changed while
       it cleared its first 270 violations (46 signal nets and two pclk
       leaves, 91% of their segments kept, most changes on M2 and M3)
     - 48
   * - the frozen check's count
     - 1,458

The SPECIALNETS sections are identical, so grid, fillers and taps did not
change. The frozen check's own rule was not read. Its count is matched
exactly by new, removed and changed nets.

After the run: the ECO stage fix (eco_r3)
-----------------------------------------

Commit 527d32b makes the ECO stage join a new load of an output port
ahead of the buffer that drives the port (``hold18779``, BUFx2, for
``apb_pready``), so no new branch leaves from the pin. Run ``eco_r3``
repeated ``make eco``, ``make eco-timing``, ``make eco-views`` and ``make
eco-chip-check`` from that commit on a copy of the build of ``eco_r2``, on
cores 0 to 7:

.. list-table::
   :header-rows: 1

   * - figure
     - ``rel11_r1``
     - ``eco_r3``
   * - cells added, removed, moved
     - 450, 306, 0
     - 449, 306, 0 (one repair buffer fewer)
   * - nets rerouted by the stage; router violations
     - 1,009; 0
     - 1,008; 0
   * - functional setup and hold, shift setup and hold (OpenROAD, ps)
     - +52.5, +8.3, +2,327.0, +9.2
     - +52.5, +8.3, +2,327.2, +9.2
   * - loads of the port net ``apb_pready``
     - the driver and two new cells
     - the driver alone
   * - chip check, routing of two instances
     - 2 M5 spacing violations
     - 0 violations, 490 die pin nets and 2,564 crossings, 1,282 M7
       crossings over each

The chip check's timing part has no figures on ``eco_r3``, because it
compares with the view check, which needs a sign-off run of the same
layout. No sign-off run, own check or view check was made on this layout,
so the ECO layout of the current commit is not the one that ``rel11_r1``
judged, and none of its sign-off is run.

Not checked
-----------

- The release run (``--release``) of the ECO configuration was not made,
  since its mutants group fails and its pending row would stay open.
- The own check that stands in for the undecided mutant covers the
  bench's stimuli, not every input, and no formal proof was made.
- No fix was tried for the ECO's branch at the ``apb_pready`` pin.
- Synthesis of the patched copy reran only when its file list changed,
  not when the patched RTL did, since the copy's marker file was empty.
  The marker now lists the hashes of the patched RTL (commit after this
  run). This run built the copy from scratch, so it was not affected.
- The ECO views were not read by a second timer (OpenSTA), as the views of
  ``final_r4`` and ``final_r5`` were.
- ``make ci`` ran in a fresh clone of 4280d0b from ``env -i`` with an empty
  ``HOME`` and passed 4 of 4 in 1,063 s, but with ``CPUS=8-14 THREADS=7``
  on its command line, because the sign-off run held cores 0 to 7, so it
  was not the exact command of ``.ci/run``.
