Deneb-DPD integration notes
===========================

Deneb-DPD is a flat hard block in ASAP7, 246.08 x 164.97 um, placed eight
times on the chip, once per transmit chain. Its feedback lanes enter on the
west edge, the actuator port is on the north edge, and APB, clk_core and the
scan ports are on the south edge. The block routes signals on M2 to M7 and
owns M8 and M9 for its supply, which it takes from flip-chip bumps.

These notes give what the chip needs to place, route, time and test the
block. Function, registers and reset behaviour are in the Deneb-DPD
specification and the Deneb-DPD interface, and the floorplan is derived in
Floorplan and power grid.

Views
-----

``make views`` writes every view into ``build/views/`` from the routed and
ECO-fixed database in ``build/final/``. A rule fails when its input is missing
or its tool run fails, and then removes what it had written.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made from
   * - layout
     - ``deneb_dpd.gds``
     - final DEF, streamed by KLayout with the kit's cell layouts merged in
   * - abstract
     - ``deneb_dpd.lef``
     - final database, by ``write_abstract_lef``
   * - netlist as laid out
     - ``deneb_dpd.v``
     - final netlist, fill and tap cells included (for LVS)
   * - netlist for timing and simulation
     - ``deneb_dpd_logic.v``
     - final database, fill and tap cells left out
   * - timing models
     - ``deneb_dpd_ss.lib``, ``deneb_dpd_ff.lib``, ``deneb_dpd_tt.lib``
     - final database, one session per corner, by ``write_timing_model``
   * - parasitics
     - ``deneb_dpd_ss.spef``, ``deneb_dpd_ff.spef``, ``deneb_dpd_tt.spef``
     - extraction of the final layout with the kit's rules
   * - constraints
     - ``func.sdc``, ``shift.sdc``
     - the committed SDC of each mode, copied unchanged
   * - feedback pin order
     - ``fb_pin_order.txt``
     - written by the floorplan stage, checked against the final pins

Notes on the views:

- Each timing model is written in a session that reads only its own
  corner's Liberty. With two corners loaded, the fast model would carry the
  slow clock-to-output and hide hold misses at the chip.
- The models are timed in functional mode with propagated clocks and the
  extracted parasitics, from a copy of the functional SDC without
  ``set_driving_cell``. The chip brings its own drivers, and a driver in the
  SDC would be counted into every arc of the model.
- The kit's extraction rules hold one process corner, so the three SPEF
  files describe the same resistance and capacitance. Each is extracted
  afresh in its own corner's session.
- The SRAM macros have no layout in the kit. They stay empty cells in the
  GDS, and the chip's GDS merge must accept them empty.
- The model's ``area`` is the sum of the block's cell areas, not its
  outline. Take the size from the LEF.
- The model leaves out exceptions that end on a clock (the block's crossing
  bounds). In the views of run ``final_r4`` every data port has arcs to its
  own clock only, so no port arc depends on them. The reset inputs have
  recovery and removal arcs to each clock that they clear.
- There is no model of shift mode. In shift, ``scan_en`` and ``scan_mode``
  are held at 1, and the chip times the chains flat from
  ``deneb_dpd_logic.v``, the SPEF and ``shift.sdc``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - period
     - edges used
     - insertion SS, FF (ps)
   * - ``clk_core``
     - chip PLL, 900 MHz
     - 1111.1 ps
     - rising
     - 243 to 298, 147 to 179
   * - ``fb_clk``
     - forwarded with the feedback lanes, 491.52 MHz
     - 2034.5 ps
     - both
     - 17 to 82, 11 to 51
   * - ``clk_tx``
     - actuator sample clock, 245.76 MHz
     - 4069.0 ps
     - rising
     - 128 to 149, 81 to 95
   * - ``pclk``
     - APB, 100 MHz
     - 10000 ps
     - rising
     - 73 to 85, 45 to 50
   * - ``scan_clk``
     - tester, 100 MHz, on all four clock ports in shift mode
     - 10000 ps
     - both
     -

The four functional clocks are asynchronous to each other, and the block
resolves every crossing internally. The chip needs no path between them.
Insertion is the model's clock tree path (``min_clock_tree_path`` to
``max_clock_tree_path``) at zero input slew, read from the views of run
``final_r4`` by ``scripts/view_figures.py``. The short end of fb_clk is the
capture branch to the 16 lane flops. The chip balances its own
registers that talk to the block against these figures.

Port timing
-----------

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. OCV is 5%
early and late, and 10% on the SRAMs, whose views are typical only.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget at the block's pins
     - counted from
   * - ``fb_lane[6:0]``, ``fb_frame``
     - fb_clk, both edges
     - data valid 250 ps before and 250 ps after each edge
     - the fb_clk edge at the pin
   * - ``tx_ref_data[63:0]``, ``tx_ref_valid``
     - clk_tx
     - input delay 1.8 ns
     - mean clock arrival at the block's clk_tx registers
   * - ``tx_coef_data[31:0]``, ``tx_coef_addr[5:0]``, ``tx_coef_strobe``,
       ``tx_coef_swap``
     - clk_tx
     - output delay 1.6 ns, minimum 0
     - mean clock arrival at the block's clk_tx registers
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``
     - pclk
     - input delay 5.0 ns
     - mean clock arrival at the block's pclk registers
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``, ``irq``
     - pclk
     - output delay 5.0 ns, minimum 0
     - mean clock arrival at the block's pclk registers
   * - ``scan_in[19:0]``, ``scan_out[19:0]`` (functional mode)
     - chain clock
     - 500 ps in and out, minimum 0
     - mean clock arrival at the chain's registers

The feedback lanes are source-synchronous. The chip must route ``fb_clk`` and
the eight lanes from the observation receiver tile as one matched group, so
that the window above still holds at the block's pins. Inside the block, each
lane's pin-to-flop delay must match the fb_clk arrival within plus or minus
40 ps on both edges, which the block's lane table measures. The models give
the window that the capture flops need at the pins, read here at zero slew
from the views of run ``final_r4``. It lies well inside the 250 ps that the
receiver guarantees.

.. list-table::
   :header-rows: 1

   * - corner
     - setup, rising edge
     - hold, rising edge
     - setup, falling edge
     - hold, falling edge
   * - SS
     - 15 to 21 ps
     - -1 to 12 ps
     - 1 to 22 ps
     - -2 to 28 ps
   * - FF
     - 7 to 11 ps
     - 0 to 11 ps
     - 3 to 13 ps
     - 2 to 15 ps

Other ports are timed against the block's mean register arrival by the
sign-off environment's SDC helper (``at_mean_arrival``), which both SDC files
source. A flat chip run with these SDC files must provide that procedure.
The models already fold the block's clock trees into the port arcs.

Port drivers and loads
----------------------

The hand-off SDC assumes a ``BUFx4_ASAP7_75t_L`` driving every input and
4.0 fF on every output, in both modes. The timing models carry no driver,
and their output arcs are tables over the load. At
SS the models give input pins of 0.6 to 4.1 fF (the clock ports 4.5 to
11.4 fF) and a transition limit of 306 to 320 ps at every port. The
chip must keep each input's transition under the model's ``max_transition``.

Resets
------

Every reset is active low, asserted asynchronously and released through a
synchronizer inside the block. The route from each reset port to its
synchronizers is bounded to 1.0 ns and has no hold check. Every clock must run
while a reset is asserted.

.. list-table::
   :header-rows: 1

   * - port
     - own clock
     - minimum low time
   * - ``rst_core_n``
     - clk_core
     - 40 ns
   * - ``fb_rst_n``
     - fb_clk
     - 10 ns
   * - ``tx_rst_n``
     - clk_tx
     - 20 ns
   * - ``presetn``
     - pclk
     - 40 ns

Each length is four cycles of the slowest clock that the reset must reach.
A shorter pulse is outside the specification (Deneb-DPD specification,
Resets).

Feedback pin order
------------------

The lanes sit at a 2.16 um pitch on M4 around the middle of the west edge,
with ``fb_clk`` at the centre and the lanes paired at equal distances on
either side. ``fb_rst_n`` is 17.28 um below ``fb_clk``.

.. list-table::
   :header-rows: 1

   * - north to south
     - ports
   * - 1 to 4
     - ``fb_lane[6]``, ``fb_lane[4]``, ``fb_lane[2]``, ``fb_lane[0]``
   * - 5
     - ``fb_clk``
   * - 6 to 9
     - ``fb_lane[1]``, ``fb_lane[3]``, ``fb_lane[5]``, ``fb_frame``

``fb_pin_order.txt`` gives each port's y in die coordinates, as the
floorplan asked for it. The pin placer may move a pin onto its M4 track, so
``make views`` fails if any pin of the final layout is more than half an M4
pitch (0.024 um) from its line in the file. The LEF holds the exact shapes.

Power pins and bumps
--------------------

``VDD`` and ``VSS`` are the block's only supplies (0.63 V at SS). Their pins
are the vertical M9 straps, 1.6 um wide, six of each net every 50 um: four
under each bump column, 4 um apart, and one of each net between the columns.
The abstract lists them as pin shapes. The block draws no bump pad, because
M9 allows no shape wider than 2 um. The chip lands its bumps and their 16 um
pads on the four straps at the centres below. VDD bumps repeat every 50 um in
x and y from the first, and VSS bumps are offset 25 um from them in both
directions. The pattern is centred on the core, each pad inside it.

.. list-table::
   :header-rows: 1

   * - net
     - bump centres x (um, die)
     - bump centres y (um, die)
     - bumps
   * - VDD
     - 10.54, 60.54, 110.54, 160.54, 210.54
     - 19.98, 69.98, 119.98
     - 15
   * - VSS
     - 35.54, 85.54, 135.54, 185.54, 235.54
     - 44.98, 94.98, 144.98
     - 15

The table is the grid stage's bump pattern (``flow/pdn.tcl``). The LEF of
run ``final_r4`` holds the M9 straps of this pattern as the supply pins.

The block's static IR drop limit of 3% per rail is measured from these bumps,
with each SRAM at 3 mW. The drop of the chip's bumps and package comes on top
of it, so the chip's own budget must leave the block's 3% free.

Routes across the block
-----------------------

One third of the M7 tracks are left to the chip. They are 22 vertical
stripes, 3.6 um wide every 10.8 um, the first from x = 8.28 to 11.88 um in die
coordinates, over the core height (y = 1.08 to 163.89 um). The block has no
wire, strap or via in them over the core. The abstract keeps them open, and
the chip may route vertical M7 wires there. Elsewhere the abstract obstructs
the block's metal on M1 to M7, grown so that neighbouring shapes merge, and
the chip routes nothing else over the block. M8 and M9 carry the block's
supply only.

In the layout the stripes are routing blockages over the die's full height
(y = 0 to 164.97 um), and on run ``final_r4`` no signal wire of the block
lies in them, the 1.08 um margins beside the north and south pins included
(the M7 reservation check, and a count of the final DEF's M7 wires).

Scan
----

Scan is mux-D with the kit's SDFH and SDFL flops, in 20 chains that each stay
in one clock domain. In shift mode the tester drives the 100 MHz
``scan_clk`` on all four clock ports, with ``scan_en`` and ``scan_mode`` at 1.
``scan_mode`` also holds the SRAM enables off, so shift never writes a macro.
Both controls must be 0 in functional mode.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
   * - 0 to 16
     - clk_core
     - 1,016 or 1,017
   * - 17
     - fb_clk
     - 576
   * - 18
     - clk_tx
     - 674
   * - 19
     - pclk
     - 369

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Falling-edge flops
come first in each chain, next to ``scan_in``, so ``scan_in`` must be valid
within the first 2 ns of the cycle. ``shift.sdc`` gives the scan inputs
2.0 ns of input delay (0.5 ns minimum) and the scan outputs 2.0 ns of output
delay. The kit's scan flops have only an inverted output, and each flop's
scan input takes the previous flop's QN, so a bit changes polarity at every
stage. A bit shifted through a chain of n flops
leaves it inverted when n is odd. The chain order is written by the
stitching stage to ``scan_chains.txt`` under the build folder.

Measured and estimated
----------------------

- The insertion, port windows, pin loads and chain lengths above were read
  from the views of run ``final_r4`` (``make views`` on the routed and
  ECO-fixed database) by ``scripts/view_figures.py`` and from the stitching
  stage's chain file.
- Every figure through an SRAM rests on the kit's typical-only view with a
  10% derate, and is an estimate.
- The LEF of run ``final_r3`` was checked for 247 pins (245 signal ports and
  the two supplies) and for the released M7 stripes. The GDS of ``make
  views`` is the one that sign-off's DRC and LVS read, streamed from the
  same DEF. The LEF and the timing models were not run through a chip-level
  flow here.
- Static IR drop, DRC and LVS of the block are judged by sign-off; the
  README gives their results and the run that made them.
