First rework of the power grid
==============================

The own IR estimate on ``final_r3`` read far over the 3% limit (VDD 12.4%,
VSS 24.6%). Reading its voltage map (the drop of every cell's supply pin,
binned in 10 um squares) and the grid's DEF showed three faults:

- the M8 and M9 straps stood 0.8 um off the bumps: pdngen places a strap's
  centre at its offset, and the grid script had given it the left edge, so
  every feed point lay on the edge of its strap;
- seven of the 16 VDD M8 straps (and as many VSS) had no stack down to M5,
  because pdngen leaves out a stack wherever an M6 strap lies under the M8
  strap, and the M6 pitch of 5.4 um put one under them. The map showed
  bands of high drop along those rows;
- the estimate set each SRAM to 3 mW in all, not 3 mW on top of its Liberty
  power, so it fed the grid 60 mW of 126.

With the feed points moved onto the strap centres and the SRAM power
mended, ``final_r3`` reads VDD 15.9% and VSS 35.4% at 125.7 mW.

The grid stage now centres the bump pattern on the core (15 bumps of each
net), runs four M9 straps under each pad and one more of each net between
the columns, an M8 strap of each net every 10 um through every bump row of
its net, and M6 straps halfway between the M8 straps. Every M8 strap now
has its stacks: 896 on each net, against 224 and 168 before.

This run is the flow of this commit from synthesis, in a build folder of its
own. Synthesis, floorplan and placement are those of ``final_r3``: the grid
does not change placement or repair.

.. list-table::
   :header-rows: 1

   * - figure
     - ``final_r3``
     - ``grid_r1``
   * - global route overflow
     - 9 tracks on 9 gcell edges, with free tracks
     - 7 tracks on 6 gcell edges, with free tracks
   * - detailed route violations
     - 0
     - 0
   * - setup at SS after the ECO, extracted (ps)
     - +35.1
     - +39.7
   * - hold at FF after the ECO, extracted (ps)
     - +9.2 functional, +9.9 shift
     - +9.0 functional, +10.2 shift
   * - lane table (own check)
     - worst -15.0 ps
     - worst -15.5 ps, PASS
   * - IR estimate, VDD and VSS (TT, vectorless, 125.7 mW)
     - 15.9%, 35.4% (feed points on the strap centres)
     - 5.57%, 3.26% (average 0.67% and 0.64%)
   * - early sign-off on the stitched DEF
     - pass
     - lock, placement, exceptions, constrained and sdc pass

The estimate still misses the 3% limit on both rails, VDD by far. Its
voltage map puts the worst VDD drop (36 to 39 mV) at the cells beside the two
R RAMs on the east edge (x = 236.6 um), which lie 15 um east of the last VDD
M9 strap (x = 221.04 um): there is no room for a VDD strap east of the last
VSS column, and each SRAM draws its 3 mW on top of its Liberty power there.
The next hot spots (20 to 22 mV) lie beside the two middle R RAMs. The next
grid work is there: more M8 or M5 over and beside the east SRAMs, or a bump
pattern whose east column is VDD, weighed against VSS.

Not run on this layout: the whole sign-off run, the views, the layout
picture and the other own checks (clock trees, Vt share, outline, M7
reservation, scan shift, four-state reset, gate-level bench). The README's
sign-off figures stay those of ``final_r3``.
