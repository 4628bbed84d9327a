Floorplan and power grid
========================

The block is one flat rectangle with the nine SRAMs in two groups: the five
capture and residual RAMs in a band behind the west edge, where the feedback
and reference data arrive, and the four R RAMs around the QR array in the
east. All sizes below are computed by ``flow/floorplan.tcl`` and
``flow/pdn.tcl`` from the synthesized netlist, so they follow the netlist
until the outline is frozen. The figures quoted are those of run ``outline_r2``
(``ROT_CELLS`` = 2).

Size
----

The core is sized for a starting utilization of 52%, counting over the core
the standard cells and macros of the netlist that placement starts from, and
a width of 1.5 times the height. Synthesis leaves the scan flops out, and the
scan swap stage replaces each flop by its scan twin (SDFH or SDFL, 0.27 um
wider) before placement, so the floorplan counts each flop at its twin's
size. Tap cells are not counted. The outline check and the floorplan check
measure the same figure on the DEF that placement starts from.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells, each flop at its scan twin's size (13,878 um2 from
       synthesis and 1,378 um2 for 18,906 scan flops)
     - 15,257 um2
   * - macros (3 x 16.72 x 84.0, 2 x 16.72 x 42.0, 4 x 8.36 x 33.6)
     - 6,742 um2
   * - core area, (cells + macros) / 0.52
     - 42,304 um2
   * - core, width sqrt(1.5 A) on the 0.054 um site grid, height on the
       0.27 um rows
     - 251.91 x 167.94 um (52.0% start)
   * - die, core plus 1.08 um (four rows) on each side
     - 254.07 x 170.10 um (43,217 um2)

The 6,359 tap cells take 185 um2 more, 52.4% of the core with them.

The height is under the 168 um of a north and a south column stacked, so
north and south macros overlap in y. They never share an x range, so no
macro faces another across a narrow gap.

Macros
------

Every macro is R0 or MY, on the site and row grid, with a halo of 2.0 um in x
and 1.0 um in y in which no row is left. The macro placer moves a macro by up
to one M4 track so that its pins land on tracks, and the floorplan then moves
it west a site at a time until no M5 track crosses its M4 pins (a router via
there would break M4 spacing to the macro's supply bars). So the positions
below differ from the round column values by up to 0.5 um. Positions are
lower-left corners in die coordinates.

.. list-table::
   :header-rows: 1

   * - instance
     - x, y (um)
     - orientation
     - placed
   * - ``u_ref_ram_0``
     - 21.06, 84.82
     - MY
     - column 1, hanging from the north edge
   * - ``u_fb_ram_1``
     - 46.06, 1.10
     - MY
     - column 2, on the south edge
   * - ``u_fb_ram_0``
     - 46.06, 48.62
     - MY
     - column 2, 5.4 um above FB1
   * - ``u_ref_ram_1``
     - 71.06, 84.82
     - MY
     - column 3, north edge
   * - ``u_resid_ram``
     - 95.85, 1.10
     - MY
     - column 4, south edge
   * - ``u_r_ram_0``, ``u_r_ram_1``
     - 120.96, 85.06 and 50.78
     - MY
     - west side of the QR cluster, pins facing east into ``u_rotate_0``
   * - ``u_r_ram_2``, ``u_r_ram_3``
     - 244.35, 85.06 and 50.78
     - R0
     - east edge, pins facing west into ``u_rotate_1``

Capture band. The band runs from x = 20 to 120 um of the core. Its four
columns start 25 um apart, so each 16.72 um macro has an 8.28 um pin channel
on its east side, where all its M4 pins are once it is turned MY. The
reference RAMs hang from the north edge under the ``tx_ref_data`` pins and the
feedback and residual RAMs stand on the south edge, alternating, so every
column has open logic area on its pin side above or below its neighbour.
FB0 stands 5.4 um above FB1, so that nets across column 2 can cross in a
channel of rows. Over a RAM only M5 to M7 are free, and M6, the one
horizontal layer there, loses tracks at each of the grid's via stacks on the
M5 straps. In ``grid_r2`` FB0 stood directly on FB1, and nets between the
capture logic west and east of the column overflowed four M6 edges at the
junction.

West strip. The first 20 um of the core hold no macro. The feedback pins sit
at its middle, and the 16 capture flops are held in an exclusive fence
(``capture_fence``, 6.0 x 21.6 um) against the pins.

QR cluster. The R RAMs of each internal cell are stacked at the core's
vertical centre and face their cell, so the 64-bit read and write buses of
each RAM reach logic within the 2 um halo. The 115 um between the two
columns hold ``u_rotate_0``, ``u_boundary`` and ``u_rotate_1``, which keeps
the rotation loop (R-RAM read, boundary, broadcast, internal cell) inside the
cluster. ``clk_core`` enters on the south edge under the cluster's centre.

South pins. No south pin stands over a RAM. The APB registers are placed
between column 2 and the residual RAM, so the APB pins stand there too. In
``grid_r2`` they started over the residual RAM and ran east of it, the APB
nets crossed the RAM on M6, and 23 gcell edges over it overflowed. The scan
ports, static in functional mode, take the edge east of the residual RAM.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - span (core x or die y, um)
   * - west
     - M4
     - ``fb_lane[6:0]``, ``fb_frame``, ``fb_clk``, ``fb_rst_n``
     - a 2.16 um pitch around the core's centre line
   * - north
     - M5
     - ``tx_ref_data[63:0]``, ``tx_ref_valid``
     - 20 to 120, over the capture band
   * - north
     - M5
     - ``clk_tx``, ``tx_rst_n``
     - 120 to 126
   * - north
     - M5
     - ``tx_coef_*``
     - the last 90 to 10 um of the core, over the solver
   * - south
     - M5
     - ``pclk``, ``presetn``, ``apb_*``, ``irq``
     - 2 um east of FB1 to 2 um west of the residual RAM
   * - south
     - M5
     - ``scan_en``, ``scan_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - 2 um east of the residual RAM to 5 um short of the clock root
   * - south
     - M5
     - ``clk_core``, ``rst_core_n``
     - at the centre of the QR cluster

The power grid stage then moves any south or north pin that lies within
0.3 um of a 408 nm M5 strap along its edge, a track at a time, to the
nearest place clear of the strap and one track from the next pin. The
router cannot leave such a pin without breaking the wide strap's spacing.
In run ``outline_r2`` it moved ``clk_tx`` by 0.58 um, ``scan_in[2]`` by
-0.14 um, ``scan_in[4]`` by 0.14 um and ``scan_in[5]`` by 0.24 um.

The feedback order is written by the floorplan stage to
``build/fb_pin_order.txt``. ``fb_clk`` is in the middle and the lanes stand at
equal distances on either side of it, so each pair of lanes sees the same
length of clock branch.

.. list-table::
   :header-rows: 1

   * - port (north to south)
     - y (um)
   * - ``fb_lane[6]``
     - 93.69
   * - ``fb_lane[4]``
     - 91.53
   * - ``fb_lane[2]``
     - 89.37
   * - ``fb_lane[0]``
     - 87.21
   * - ``fb_clk``
     - 85.05
   * - ``fb_lane[1]``
     - 82.89
   * - ``fb_lane[3]``
     - 80.73
   * - ``fb_lane[5]``
     - 78.57
   * - ``fb_frame``
     - 76.41

Routing layers
--------------

Signals route on M2 to M7 (pins on M1 are reached from M2). One third of the
M7 tracks are left to the chip: vertical routing blockages 3.84 um wide every
10.8 um across the whole die height, 23 stripes and 35.1% of the core width.
Every M5 strap of the grid that gets a stack to M8 lies in the free 6.96 um of
a stripe period, so the stacks stay off the stripes.

Power grid
----------

The chip lands a VDD bump and a VSS bump every 50 um in each direction, the
VSS bumps offset by 25 um in both. Rows and columns of the two nets therefore
alternate every 25 um, and the grid stage places as many as fit with each pad
inside the core: seven rows and ten columns on the present core, so VDD has
four rows and VSS three, 20 VDD and 15 VSS bumps. The rows are centred on the
core, the first VDD row 8.97 um inside its south edge and the last 0.97 um
clear of the north edge with its pad. The columns are placed by the R RAMs,
which draw the densest current. The grid stage finds them by their master and,
within the 10.91 um of play that the pads leave, takes the first position at
which the farthest edge of every R RAM stands nearest to a column of each net.
The first VDD column is then 18.91 um inside the core's west edge, the pads of
the last VSS column reach the east edge over the two east R RAMs, and every R
RAM lies within 32.72 um of a column of each net. The 16 um bump pads belong
to the chip's top metal, since M9 allows no shape wider than 2 um, so the
block draws no pad. Sign-off feeds each rail at five points, 3 um apart, on
each of the four M9 straps under each bump. The power-grid stage writes them
to ``build/power_sources.toml``, and ``signoff/power_sources.toml`` is its
committed copy.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width, pitch
   * - M1, M2
     - follow-pin rails
     - 0.018 um, every row
   * - M5
     - straps, two pairs every 10.8 um (offsets 1.5 and 5.4 um), a third pair
       over the QR cluster to the core's east edge (offset 3.45 um), and four
       more pairs over each R RAM (offsets 0.40, 2.28, 4.23 and 6.0 um in
       each stripe period that it covers)
     - 0.12 um, and 0.408 um for the pairs over the R RAMs
   * - M6
     - straps, halfway between the M8 straps
     - 0.288 um, 50/7 um (7.14 um) per net, VDD and VSS 3.57 um apart
   * - M7
     - no straps; only the via stacks from M5 to M8
     -
   * - M8
     - one strap of each net every 50/7 um, through every bump row of its net
     - 2.0 um (M8's widest), 7.14 um per net, VDD and VSS 3.57 um apart
   * - M9
     - four straps of a net under each bump column, 4 um apart, and one more
       of each net between the columns
     - 1.6 um, six straps of each net every 50 um

The bump rows of one net are 50 um apart and those of the two nets 25 um, so
an M8 pitch of 50/7 um per net puts a VDD strap through every VDD bump row and
a VSS strap through every VSS bump row, and leaves between the 2 um straps the
1 um that M8's spacing rule asks for wide metal. The M6 straps lie halfway
between the M8 straps because pdngen leaves out a stack from M5 to M8 wherever
an M6 strap lies under the M8 strap in its way. With the M6 pitch of 5.4 um
that ``final_r3`` used, seven of the 16 VDD M8 straps had no stack at all. Now
every crossing of an M5 and an M8 strap of one net has one, 1,536 stacks on
VDD and 1,426 on VSS in run ``outline_r2``. pdngen also drops an M9 strap that
stands 2 um or less from the next, so the straps under a pad are 4 um apart.
The M6 straps stay 288 nm wide, because M6 carries signals too: 544 nm straps
at this pitch took 13% of M6's routing resource and left 75 tracks of
global-route overflow (``runs/grid_r2.rst``).

An R RAM draws its Liberty power and 3 mW on 8.36 x 33.6 um, several times
the logic's power density, so each gets four more M5 pairs, and with them
more stacks, over its M4 supply bars. The grid script finds the R RAMs by
their master and places the pairs only in the free part of each M7 stripe
period. These straps are 408 nm wide, because a RAM's M4 bars join the grid
only through the V4 cuts under them, and the cut bar grows with the strap.
On the routed database of ``final_r4`` at the workload's activity, the two
east R RAMs (``u_r_ram_2`` and ``u_r_ram_3``) held the worst VDD node with
120 nm straps. In one trial set on that database, 216, 312 and 408 nm
straps took the worst VDD drop from 3.11% to 2.76%, 2.69% and 2.63%
(``runs/grid_r3.rst``). A VDD M9 strap at the east edge and the swapped
order of the M9 straps between the bump columns gave nothing.

Every M5 strap lies between two M7 stripes, so the stacks from M5 to M8 (V5,
V6 and V7) stay off the reserved tracks. The stacks use a cut pitch of
0.08 um and the M8 to M9 vias one of 0.114 um, because the default arrays
break the deck's V6 and V8 spacing. The SRAMs' supply pins are M4 bars across
each macro. The M5 straps pass over them and join them through a macro grid
that adds only the M4 to M5 vias.

What was checked
----------------

``scripts/check_floorplan.py`` holds the placed and stitched DEF to these
rules: utilization of the DEF that placement starts from, the outline, macro
orientation, grid, overlap and the west strip, the halos, the pin edges, the
M7 share, the top signal layer and the scan chains. A short script over the
final DEF of run ``grid_r2`` found every V6 and V7 cut of the grid outside the
M7 stripes (the script is not kept; sign-off's routing and DRC checks read the
same layout). Sign-off's ``ir`` check gives 1.58% on VDD, worst at the supply
pins of ``u_r_ram_3``, and 0.92% on VSS, worst at those of ``u_r_ram_1``, on
run ``outline_r2``, at the 94.2 mW of the workload's whole run. The own
estimate (``scripts/ir_estimate.tcl``, OpenROAD's grid analysis at TT, each
SRAM at its Liberty power plus 3 mW) takes the busiest 2 us of the workload
instead: the RTL workload run is dumped over 2 us of the first fold, and every
register of the netlist takes its RTL bit's transition density
(``scripts/README.rst``). On run ``outline_r2`` that gives 180.0 mW, about 4.2
W/mm2 against the plan's 1.8, and 2.50% on VDD and 2.01% on VSS. The worst VDD
nodes are the supply pins of the two east R RAMs, 24 to 33 um east of the last
VDD bump column, and the worst VSS nodes lie along the north edge near x = 215
um, between two VSS columns and 33 um above the last VSS row. Most of the
workload's extra power is in the rotation cells' multipliers, where the
analysis propagates register densities through the logic. The estimate's model
has not been checked against another solver.
