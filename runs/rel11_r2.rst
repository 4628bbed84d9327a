Release 1.1 from a clean checkout with the release bars (rel11_r2)
==================================================================

Run ``rel11_r1`` judged an ECO layout whose chip check failed at the
``apb_pready`` pin. Commit 527d32b moved the two new loads of that port
net ahead of the port's buffer (run ``eco_r3``), and commit c47c290 makes
``make signoff`` run both sign-off configurations with the release bars
(``SIGNOFF_FLAGS``, default ``--release``): an open item then fails, and
each run compares its main figures with the committed
``runs/signoff.csv`` instead of rewriting it. ``SIGNOFF_FLAGS=--record``
writes them after a change that moves them. So one call gives both the
``make signoff`` verdict and the release run of each configuration.

The run
-------

Commit c47c290 was cloned into an empty folder with ``build`` a link to an
empty folder, and ``make signoff SIGNOFF_JOBS=8`` ran in it from a shell
started by ``env -i`` with only ``PATH``, ``LANG`` and an empty ``HOME``.

.. list-table::
   :header-rows: 1

   * - step
     - time (UTC)
     - result
   * - release 1.0: synthesis to the final database and GDS
     - 22:38 to 22:46
     - the synthesized netlist and the final DEF (sha256 61e48eda) equal
       those of ``final_r5``, ``final_r6`` and ``rel11_r1``
   * - release 1.0 views
     - 22:46 to 22:56
     - complete
   * - ``make eco``
     - 22:56 to 23:00
     - the ECO stage 35 s. The ECO DEF (sha256 5fa97b80) equals that of
       ``eco_r3``
   * - ECO views
     - 23:00 to 23:12
     - complete
   * - own checks of both layouts, beside the first sign-off run
     - 23:12 to 23:48
     - ten of ten on each layout (below)
   * - release run of release 1.0 (``signoff/deneb_dpd.toml
       --release``)
     - 23:12 to 00:25
     - SIGNOFF PASS, 30 passed, ``record`` 16 of 16 items within 2% of
       ``runs/signoff.csv``; not applicable: frozen, antenna, levels,
       faults
   * - release run of release 1.1 (``signoff/deneb_dpd_eco.toml
       --release``)
     - 00:25 to 01:48
     - SIGNOFF FAIL, 30 passed, ``mutants`` failed on its open ``tool:``
       row (below); ``record`` 16 of 16 items within 2%; not applicable:
       antenna, levels, faults
   * - view and chip checks of both sets of views
     - 01:49 to 02:02
     - all four PASS (below)
   * - verdict of ``make signoff``
     - 02:02
     - FAIL: the ECO's sign-off alone. 12,220 s for the whole call

``runs/signoff.csv`` was not rewritten. Its ``deneb_dpd_eco`` rows come from
``rel11_r1``, and this run's figures of the fixed layout lie within them
(hold 9.284 against 9.327 ps, wire length 697,581 against 697,704 um, the
others equal to the shown digits).

Release 1.1 sign-off
--------------------

Every group but ``mutants`` passes on the ECO layout of commit c47c290:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 649 s
   PASS  slack        45 of 45 items passed, 1242 s
   PASS  ir           2 of 2 items passed, 3646 s
   PASS  drc          3 of 3 items passed, 4641 s
   FAIL  mutants      1 of 2 items passed, 4854 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside) [open: tool: ...]
   PASS  gatesim      22 of 22 items passed, 4957 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL deneb_dpd_eco (not signed off): 30 passed; failed: mutants; not applicable: antenna, levels, faults

The ``tool:`` row in ``signoff/pending`` was tried again in this run, as
the row asks. The draw is the same, and mutant 3
(``dpd_qr_array.sv:728``) is again a survivor on the ECO's RTL, while the
release run of the same call proves it equivalent on release 1.0's RTL
(26 of 30, one proved equivalent). Before the run, a repeat of the mutants
group alone with ``patience = 9`` in a scratch copy of the configuration
showed that the proof commands keep their 20 s CPU limit, so the setting
does not reach the proof. That repeat was stopped during its proofs and
gave no verdict. The row stays, and ``make eco-qr-parity`` still stands in
for it (``runs/rel11_r1.rst``).

Figures of the ECO layout
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (this run)
     - release 1.1 (this run)
     - release 1.1 (``rel11_r1``)
   * - cells added, removed, moved, resized
     -
     - 449, 306, 0, 0 (goal: at most 686 added, none moved)
     - 450, 306, 0, 0
   * - nets rerouted: by the stage; by the frozen check
     -
     - 1,008; 1,437
     - 1,009; 1,458
   * - setup, functional, SS (ps)
     - +60.4
     - +60.4
     - +60.4
   * - hold, FF (ps)
     - +9.9
     - +9.3, at ``u_apb.fault_enable_q[5]/SI`` from
       ``u_back_sub.u_coef_tx.coef_rdata[19]``
     - +9.3, at ``bank_0[6][25]/SI`` from ``scan_in[7]``
   * - setup, shift, SS (ps)
     - +2,334.9
     - +2,334.8
     - +2,334.6
   * - placed cells; wire length (um); vias
     - 105,095; 692,713; 1,102,435
     - 105,238; 697,581; 1,106,545
     - 105,239; 697,704; 1,106,577
   * - power, workload (mW); drop, VDD and VSS (sign-off)
     - 94.53; 1.49%, 1.03%
     - 94.55; 1.49%, 1.03%
     - 94.55; 1.49%, 1.03%
   * - DRC: judged violations; unjudged markers
     - 0; 64,704
     - 0; 64,790
     - 0; 64,771
   * - coverage, lines and branches; mutants, all and control
     - 98.7%, 97.8%; 26 of 30, 18 of 20
     - 98.7%, 97.8%; 25 of 30, 18 of 20
     - the same
   * - worst clock slew (ps)
     - 28.0
     - 33.1
     - 33.1

The worst FF hold moved endpoint at the same 9.3 ps: on this layout it is
the scan input of a new ``FAULT_ENABLE`` flop, from the flop before it in
its chain (9.284 ps). In ``rel11_r1`` it was the scan port path to
``bank_0[6][25]`` (9.327 ps). The stage placed one repair buffer fewer
than in ``rel11_r1`` (11 against 12), which was not traced further.

Own checks
----------

The ECO's results, beside release 1.0's (the same as in ``final_r6``)::

   lane_table     PASS worst difference -25.2 ps, worst setup slack 181.6 ps, worst hold slack 193.6 ps
   fb_clk_tree    PASS insertion 42.6 ps, spread 0.7 ps
   clk_core_tree  PASS insertion 288.2 ps, skew 27.6 ps over 17320 sinks
   vt_share       PASS SLVT 13.4% of 105238 cells (LVT 91110, SLVT 14128)
   outline        PASS utilization 51.9% at the floorplan, die 246.08 x 164.97 um (1.492:1)
   m7_reserve     PASS 34.6% of M7 track length blocked, 0 signal shapes in the blockages, 1309 of 3845 tracks free edge to edge
   scan_shift     PASS 20 chains, 1920 bits compared, longest chain delay 1029 cycles, 18923 flops in chain order in 8 cycles
   reset_xprop    PASS every control output known from 80000 ps after the last release (seed 1)
   gate_sim       PASS bench on both netlists, 12 runs
   ir_estimate    PASS VDD 2.63% VSS 2.24% of 0.70 V at 180.8 mW (estimate: workload activity from 60000 to 62000 ns, 18941 of 18941 registers matched (100.0%), SRAMs at 3 mW)

The clk_core insertion reads 288.2 ps, 0.1 ps over release 1.0's.

Views, view check and chip check
--------------------------------

.. code-block:: text

   release 1.0  view check  PASS 103 timing figures within 2.0 ps of sign-off (largest difference 1.95 ps)
   release 1.0  chip check  PASS supply 116 of 116, 0 routing violations, M7 crossings 1282 and 1282, 30 port figures within +2.0 and -5.0 ps (largest difference 3.43 ps)
   release 1.1  view check  PASS 103 timing figures within 2.0 ps of sign-off (largest difference 1.92 ps)
   release 1.1  chip check  PASS supply 116 of 116, 0 routing violations, M7 crossings 1282 and 1282, 30 port figures within +2.0 and -5.0 ps (largest difference 4.20 ps)

The chip check now passes on the ECO's views, its timing part included, so
the ``apb_pready`` miss of ``rel11_r1`` is closed. Against release 1.0's
views, ``fb_pin_table.rst`` is identical, and these view figures moved:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - reference pin of the clk_core port delays; arrival at SS and FF
       (view check)
     - ``u_qr.buffer[3][2][24]``; 277.90, 166.37 ps
     - ``u_qr.u_rotate_0.x_i_q[13]``; 277.94, 166.40 ps
   * - reference pin of the pclk port delays; arrival at SS and FF
     - ``u_apb.mu_q[2]``; 88.35, 52.46 ps
     - ``u_apb.u_cfg_ack_sync.stage_q[0]``; 89.29, 52.93 ps
   * - worst APB input setup slack at SS (``u_apb.prdata_q[9]``)
     - 4,041.4 ps
     - 3,926.7 ps
   * - pclk clock tree path in the SS model at the least input slew, min
       and max
     - 72.9, 79.9 ps
     - 73.6, 80.9 ps
   * - pclk minimum period in the SS model
     - 854.5 ps
     - 1,076.5 ps (1,347.5 in ``rel11_r1``), against a 10 ns period
   * - obstruction rectangles of the LEF on M2 to M7
     - 24,663
     - 24,581

The other clocks' reference pins and minimum periods moved by less than
1 ps. The pclk reference register differs from ``rel11_r1``'s
(``u_apb.cfg_hold_q[51]``), because it is the register nearest the mean
arrival, and the fixed layout moved that mean.

A second timer on the ECO's views
---------------------------------

The ECO's netlist, SPEF and hand-off SDC of both modes were read in
OpenSTA 3.1.0 at SS (setup) and FF (hold) with the kit's Liberty, by a
scratch script that is not kept. The worst slack of every path group equals
that of the view check's OpenROAD sessions to the 0.01 ps: functional SS
456.67 (path delay), 60.44 (clk_core), 1,951.22 (clk_tx), 181.88 (fb_clk),
3,926.67 ps (pclk); functional FF 9.28, 10.67, 11.23 and 10.38 ps; shift
SS 2,334.79 ps (scan_clk) and 7,220.72 ps (asynchronous); shift FF 9.28
and 451.73 ps. Port groups and reference pin arrivals were not compared.
A second scratch session timed the worst pclk register-to-register path at
SS in both sets of views, the path that sets the model's pclk minimum
period: ``u_apb.apb_state_q[1]`` to ``u_apb.prdata_q[9]`` with 9,146.1 ps
of slack in release 1.0, and ``u_apb.pready_q`` to ``u_apb.prdata_q[13]``
with 8,924.1 ps in release 1.1, 222 ps less, as the models' minimum
periods differ.

Not checked
-----------

- The release run of the ECO configuration ran inside ``make signoff``,
  from the same commit and build, not as a separate call.
- No formal proof was made for mutant 3; the stand-in covers the bench's
  stimuli only.
- The ECO stage's own timing report (``make eco-timing``) was not run on
  this build; its figures stand from ``eco_r3``.
- ``make ci`` ran in a fresh clone of c47c290 from ``env -i`` with an empty
  ``HOME`` and passed 4 of 4 in 985 s, with ``CPUS=8-14 THREADS=7`` on its
  command line, because the sign-off run held cores 0 to 7. After the run,
  ``.ci/run`` itself, unchanged, passed 4 of 4 in a fresh clone of c9635a0
  (the documents of this run added) from ``env -i`` with an empty ``HOME``,
  in 1,168 s.
