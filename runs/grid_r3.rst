Grid trials on the routed database of final_r4 (grid_r3)
========================================================

The own IR estimate of ``final_r4`` at the workload's activity gave 3.04% on
VDD and 2.30% on VSS at 180.7 mW, so VDD missed the 3% limit. The target
for the next layout is 2.7% on both rails, which leaves room for the
estimate's error.

Drop map
--------

The analysis wrote the voltage of every cell and macro supply pin of
``final_r4`` (``VOLTAGE_DIR``). The worst VDD node was the supply pin of
``u_r_ram_2`` at (240.8, 99.3) um, 21.3 mV below 0.70 V, and the next was
``u_r_ram_3`` at (240.8, 65.3) um. The worst logic lay at (227.7, 94.8) um,
18.4 mV down. The drop over the core, in 10 um bins, was 2 to 4 mV west of
the QR cluster, 5 to 13 mV over the cluster, and 14 to 21 mV in the strip
east of x = 220 um between y = 60 and 110 um.

The strip lies past the last VDD bump column (x = 210.5 um) and around the
VSS bump at (235.5, 95) um, the point of the pattern farthest from every
VDD bump, about 30 um from the nearest one. Its current comes along the
M8 VDD straps from the M9 straps at x = 204.5 to 221 um. The two R RAMs in
that strip draw their Liberty power and 3 mW each on 8.36 x 33.6 um, and
reach the grid only through the V4 cuts between their M4 bars and the M5
straps over them.

Trials
------

Each trial rebuilt the grid on the routed database of ``final_r4`` with
the power-grid script (``pdngen -ripup`` and the changed script), wrote a
DEF and ran ``scripts/ir_estimate.tcl`` of commit 7738303 on it with the
workload activity and the parasitics of ``final_r4``. Signal wires were left
as they were, so these trials say nothing about routing. The rebuilt grid
of the unchanged script gives 3.11% where the grid of the flow gave 3.04%,
so the trials compare with each other and with the first row.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - VDD
     - VSS
   * - e0
     - none (rebuilt)
     - 3.11%
     - 2.34%
   * - e5
     - M9 straps between the bump columns in swapped order (VDD next to the
       VSS column)
     - 3.11%
     - 2.34%
   * - e1
     - e5 and a 1 um VDD M9 strap at the core's east edge
     - 3.11%
     - 2.34%
   * - e3
     - 216 nm M5 straps over the R RAMs
     - 2.76%
     - 2.27%
   * - e2
     - e1 and e3
     - 2.84%
     - 2.29%
   * - e6
     - 312 nm M5 straps over the R RAMs, offsets as before
     - 2.71%
     - 2.27%
   * - e9
     - 312 nm M5 straps over the R RAMs, offsets moved to keep the pairs
       inside the free part of each stripe period
     - 2.69%
     - not read
   * - e10
     - as e9 with 408 nm straps (the committed script)
     - 2.63%
     - 2.24%

With 312 nm straps (e9) the worst VDD node is still the pin of
``u_r_ram_2``, 18.9 mV down, and the worst logic node 17.8 mV down at the
same place as before. The M9 strap order and an east-edge strap change nothing, because
the strip's current crosses M8 from the VDD column either way.

Result
------

The flow now draws the four extra pairs over each R RAM with 408 nm
straps, the widest of the trials, to keep room under 2.7% for the
difference between a rebuilt grid and the flow's own (0.07 points on
``final_r4``). The wider straps take more of M5 over the R RAMs, which only
a global route can judge. The next whole run gives the figure of record on
a grid built by the flow.
