Fault interrupt of release 1.1 as an ECO on the released layout (eco_r1)
========================================================================

This run puts the register change of release 1.1 on the final database of
release 1.0 (``final_r5``, taken from its build folder). The patched RTL from
``make eco-src`` was synthesized with the release's synthesis script, and
``flow/eco_fault.tcl`` copied the changed logic into the routed database as
one stage. The working copy was commit 95d0680 with the release 1.1 patches
and the ECO scripts not yet committed. Every run was pinned to two cores.

Finding the change
------------------

The patched netlist has 92,820 cells against 92,477, a difference of 343,
and 18,941 registers against 18,924. The 17 new registers are exactly those
of the patch and no register was lost. Synthesis did not keep the rest of
the design as it was. It chose other cells and thresholds throughout, and
the fan-in cones of about 24,000 endpoints in every unit differ in structure
from the released netlist. A structural comparison could therefore not
isolate the change.

``scripts/eco_cones.py`` compares the endpoints by function instead. Both
netlists are simulated with 4,096 random patterns on shared leaves (ports,
registers by RTL name, macro outputs). Within ``u_apb`` every endpoint whose
structure differs but whose simulation agrees goes to the solver (z3) as a
miter of the two cones. Outside ``u_apb`` the comparison rests on simulation
alone.

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
   * - new registers (FAULT_ENABLE, event bit 2, IRQ_STATUS[2], IRQ_ENABLE[2])
     - 17
   * - data pins that differ in simulation
     - 16
   * - data pins in ``u_apb`` that simulation missed and the solver showed to differ
     - 78
   * - data pins in ``u_apb`` proved equal by the solver
     - 433
   * - endpoints outside ``u_apb`` that differ in structure, equal in simulation alone
     - 28,646

The 94 changed data pins are ``prdata_q`` (32), ``pending_wdata_q`` (32),
``core_rdata_q[11:0]``, ``pending_idx_q`` (6), ``pending_sel_q`` (4),
``event_hold_q[1:0]``, ``event_req_q``, ``irq_q``, ``apb_state_q``,
``pending_write_q``, ``pready_q`` and ``pslverr_q``. The decode of address
0x054 is what simulation misses, since random addresses rarely hit it.

The cones of these 111 endpoints were copied from the patched netlist with
``eco_`` names, 421 cells, and 263 gates of the layout were used again where
their logic matches the patched net.

Cause and fix of the first layout
---------------------------------

The first ECO layout reused released gates by their synthesis names. The
same comparison, run between the ECO netlist and the patched netlist, found
``u_apb.event_bits_q[2]`` wrong. Repair in release 1.0 had removed an
inverter (``_106805_``) and rewired ``_106839_`` in its place, so that gate
now computes the complement of its synthesized output. The reuse is now
judged on the layout's own netlist, with buffers seen through. On the
second layout the comparison finds no difference: 0 changed endpoints, 530
``u_apb`` endpoints proved equal and 29,534 equal by simulation alone (scan
pins and ``scan_out`` left out).

Layout
------

The stage took 71 s of wall time. It removed 306 cells whose only loads lay
in the replaced cones, and placed the new cells with every start cell
LOCKED. The 17 registers were swapped to SDFHx1, joined the nearest leaf of
their own tree (1.9 to 10.6 um from its driver) and went into the chain of
their clock ahead of the nearest rising-edge scan flop (chains 0, 2, 3 and
19). Fillers within 3 um of a new cell were taken out and those that no
new cell covers were put back under their own names.

.. code-block:: text

   removed 306 cells of the replaced logic
   [INFO GRT-0752] Incremental routing of 1092 nets left an overflow of 1. Rerouting them with the nets around the congestion, in up to 3 passes.
   [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
   [INFO RSZ-0032] Inserted 8 hold buffers.
   [INFO DRT-0199]   Number of violations = 270.
   [INFO DRT-0199]   Number of violations = 0.
   router violations: 0

.. list-table::
   :header-rows: 1

   * - figure
     - ``final_r5``
     - ``eco_r1``
   * - cells, fillers and taps aside
     - 111,336
     - 111,480 (450 added, 306 removed, 0 resized, 0 moved)
   * - fillers
     - 510,622
     - 510,052 (508,870 of the start kept in place)
   * - nets rerouted
     -
     - 1,009
   * - detailed route violations
     - 0
     - 0
   * - setup at SS, functional mode (ps)
     - +52.5
     - +52.5
   * - hold at FF, functional mode (ps)
     - +10.0
     - +8.3
   * - setup at SS, shift mode (ps)
     - +2,327.2
     - +2,327.0
   * - hold at FF, shift mode (ps)
     - +10.0
     - +9.2
   * - paths through the copied cells, setup at SS and hold at FF (ps)
     -
     - +392.7 and +21.8
   * - paths into the new registers, setup at SS and hold at FF (ps)
     -
     - +419.3 and +9.2

The 450 cells added are 1.3 times the difference between the two
synthesized netlists. The slacks are OpenROAD's, with each mode's own
constraints (``scripts/mode_slack.tcl``) and the stage's extraction with
the kit's rules. The figures of ``final_r5`` come from the same script on
the released database with its own extraction. The worst functional hold
is now at ``u_back_sub.u_coef_tx.bank_0[6][25]$_SDFFE_PP0P_/SI``, 1.7 ps
below its release figure, although that path was not edited. The flow's own
constraints leave ``scan_en`` free, and under them the ``scan_in`` paths miss
(setup -78.2 ps, hold -143.2 ps) on both databases alike.

The scan shift simulation passes on the ECO netlist with the new chain list
(``build/eco/scan_chains.txt``): 20 chains, 1,920 bits compared, 18,923
flops in chain order.

Repeat from a commit
--------------------

The run above was made from a working tree. ``make eco-fault`` was
repeated from a clean clone of commit df88269, with the build folder of
release 1.0.1 (``final_r6``) copied in so that no release stage reran. It
took 6 minutes 50 seconds on two cores for the patch, the synthesis, the
cone search, the ECO stage (92 s) and the GDS. Every figure of the stage
is the same, and the ECO's DEF is byte for byte that of the first run
(sha256 e9108f87). ``make eco-timing`` on it gave the same slacks::

   func setup_ss_ps 52.5 hold_ff_ps 8.3
   shift setup_ss_ps 2327.0 hold_ff_ps 9.2

Sign-off groups on the ECO layout
---------------------------------

The ECO configuration (``signoff/deneb_dpd_eco.toml``, commit 9eb22e7)
ran ten groups on the repeat's layout from a clean clone of that commit,
in 7 minutes 53 seconds with ``-j 3``. All passed: lock, rebuilt,
structure, bench (17 of 17, row cycles 112.4), placement, crossings,
equiv (the ECO netlist equal to the patched synthesized netlist), frozen
(11 of 11), macros and goals (4 of 4).

.. list-table::
   :header-rows: 1

   * - frozen figure
     - value
     - target
   * - cells added
     - 450
     - at most 686, twice the difference of 343 between the synthesized
       netlists
   * - cells removed
     - 306
     - the replaced cells, listed under except
   * - cells resized, cells moved
     - 0, 0
     - no start cell moved
   * - nets rerouted
     - 1,458
     - recorded. The stage counted 1,009 whose wires it destroyed, and the
       difference was not traced

The frozen check was seen to fail before the except list was written: 306
placement changes (the removed cells) and 17 clock tree changes (the new
flops). The release's final database could not be the frozen start,
because sign-off's OpenROAD refuses its schema revision, so the start is
the final DEF that the same stage wrote. Before the file was committed,
its groups crossings, grid, routing and rtl also passed from a working
tree on the first run's layout. Those four were not repeated from the
commit.

Own checks on the ECO layout
----------------------------

Five of the project's own checks ran on the ECO's DEF, netlist and chain
list from a clean clone of commit df88269, in 21 minutes on two cores. Each
holds the figure of release 1.0, and the clk_core tree has 14 more sinks.

.. code-block:: text

   lane_table     PASS worst difference -25.2 ps, worst setup slack 181.6 ps, worst hold slack 193.6 ps
   fb_clk_tree    PASS insertion 42.6 ps, spread 0.7 ps
   clk_core_tree  PASS insertion 288.1 ps, skew 27.6 ps over 17320 sinks
   vt_share       PASS SLVT 13.4% of 105239 cells (LVT 91111, SLVT 14128)
   m7_reserve     PASS 34.6% of M7 track length blocked, 0 signal shapes in the blockages, 1309 of 3845 tracks free edge to edge
   scan_shift     PASS 20 chains, 1920 bits compared, longest chain delay 1029 cycles, 18923 flops in chain order in 8 cycles

The outline, reset, gate-level and IR checks were not run on it: the last
three need the patched bench and a workload run of the patched RTL.

Not checked
-----------

- No whole run of the sign-off command was made on this layout. Of its
  groups, design, coverage, mutants, gatesim, size, antenna, power, ir,
  drc, lvs, levels, faults, record and every timing group were not run,
  and grid, routing and rtl ran only from a working tree. ``make signoff``
  does not yet run the ECO configuration, and ``runs/signoff.csv`` has no
  ECO record.
- The comparison proves only ``u_apb``. Outside it, equality rests on 4,096
  random patterns.
- The bench, gate-level simulation, IR drop, DRC and LVS were not run on the
  ECO layout, nor the own outline, reset and IR checks. The GDS was
  written from the ECO DEF and not opened.
- The overflow of 1 that the incremental global route reported was not
  traced, and the hold change at ``bank_0[6][25]`` was not looked into.
  Both were traced later, with the rerouted-net count
  (``runs/rel11_r1.rst``, Loose ends of the ECO stage).
