Deneb-DPD release 1.0
=====================

Release 1.0 of Deneb-DPD is the commit tagged ``release-1.0``. The block is
the dual-band predistortion adapter of one transmit chain, a flat ASAP7
hard block of 246.08 x 164.97 um at a 900 MHz core clock, with 92,468
synthesized cells and nine SRAM macros. Its layout is that of commit
4847a49, run ``final_r5``.

Delivered
---------

``make views`` builds every hand-off view from the routed and repaired
database in ``build/final``. The integration notes (Deneb-DPD integration
notes) say how each view is read.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/views``
   * - layout
     - ``deneb_dpd.gds``
   * - abstract, with the M9 supply pins and the reserved M7 tracks open
     - ``deneb_dpd.lef``
   * - timing models at SS, TT and FF
     - ``deneb_dpd_ss.lib``, ``deneb_dpd_tt.lib``, ``deneb_dpd_ff.lib``
   * - final netlist with scan, and the netlist without fill and taps
     - ``deneb_dpd.v``, ``deneb_dpd_logic.v``
   * - parasitics of each corner
     - ``deneb_dpd_ss.spef``, ``deneb_dpd_tt.spef``, ``deneb_dpd_ff.spef``
   * - constraints of the functional and the shift mode, plain SDC
     - ``func.sdc``, ``shift.sdc``
   * - feedback pin order
     - ``fb_pin_order.txt``, ``fb_pin_table.rst``

The lane table (``doc/lane_table.rst``), the layout picture
(``doc/layout.png``) and the sign-off figures (``runs/signoff.csv``) are
committed from run ``final_r5``.

What was run on it
------------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make signoff SIGNOFF_JOBS=8`` in a fresh clone of commit 4847a49
       (``runs/final_r5.rst``)
     - SIGNOFF PASS, 29 checks passed, none open. Setup +60.4 ps, hold
       +9.9 ps, 94.5 mW, drop 1.49% (VDD) and 1.03% (VSS)
   * - ``make checks`` from commit 4847a49 on the same build
     - ten of ten own checks pass (lane table worst -25.2 ps, clk_core skew
       27.6 ps, IR estimate 2.63% and 2.24% at 180.8 mW)
   * - ``make timing-record`` on the same layout
     - worst paths by clock, port group and crossing, agreeing with sign-off
       on the worst setup and hold path (``runs/final_r5.rst``)
   * - ``make views`` and ``make views-check`` on the same layout
     - the views built from the OpenROAD extraction (103.3 pF, as sign-off's)
       and the plain SDC of both modes; the view check passes, 103 of 103
       timing figures within 2.0 ps of sign-off, and each of the three
       timing models has timing arcs on every port but ``scan_en`` and
       ``scan_mode``
   * - ``signoff run signoff/deneb_dpd.toml --release``
     - started at 06:43 UTC on the layout of ``final_r5`` from commit
       b95c3a9 (pending list empty), ``-j 8``, 5,897 s. It ended SIGNOFF
       FAIL: 29 checks passed and ``record`` failed, listing that
       ``power_mw`` is not in ``runs/signoff.csv``. That commit still held
       the record of ``final_r4``, which had no power figure. The record of
       ``final_r5``, with ``power_mw`` 94.5, was committed after it
       (81ddef9), and the release run was not repeated on the release
       commit
   * - ``make ci`` in a fresh clone
     - 4 passed, 0 failed (function checks, floorplan check, early sign-off,
       equivalence EQUIVALENT), 27 minutes on six cores with other runs on
       the machine, from commit 81ddef9. No CI stage was shortened in this
       release. The later commits change views, own checks and documents,
       which CI does not run

What is open
------------

No sign-off row is open. These points stay open and are listed in the
README:

- the two-state simulator fault of ``runs/gatesim_trace.rst`` did not show
  on this layout, but it depends on the whole model and can come back with
  a change of the bench or the netlist
- six mutants survive the bench, with reasons read from the RTL and not
  proved (``tb/README.rst``)
- DRC markers in rules that sign-off does not judge rose from 49,779 to
  64,704, with V6.M7.AUX.2 new at the R RAMs
- the LEF and the timing models were not read by a chip-level flow, and
  the hand-off shift SDC holds its case at the scan flops' SE pins
  (Deneb-DPD integration notes, Open items)
