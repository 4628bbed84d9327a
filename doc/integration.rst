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
     - final database and the corner's SPEF, one session per corner, by
       ``write_timing_model``
   * - parasitics
     - ``deneb_dpd_ss.spef``, ``deneb_dpd_ff.spef``, ``deneb_dpd_tt.spef``
     - final DEF, extracted once by OpenROAD with the kit's rules
   * - constraints
     - ``func.sdc``, ``shift.sdc``
     - the committed SDC of each mode, read on the final DEF with the SS and
       FF parasitics and every clock propagated, written out by OpenROAD's
       ``write_sdc``
   * - feedback pin order
     - ``fb_pin_order.txt``
     - written by the floorplan stage, checked against the final pins
   * - feedback pin table
     - ``fb_pin_table.rst``
     - final DEF, by ``scripts/fb_pin_table.py``

Notes on the views:

- Each timing model is written in a session that reads only its own
  corner's Liberty. With two corners loaded, the fast model would carry the
  slow clock-to-output and hide hold misses at the chip.
- The models are timed in functional mode with propagated clocks and the
  extracted parasitics, from a copy of the functional SDC without
  ``set_driving_cell``. The chip brings its own drivers, and a driver in the
  SDC would be counted into every arc of the model.
- The kit's extraction rules hold one process corner, so one extraction
  serves every corner and the three SPEF files are copies of it. OpenROAD
  extracts the final DEF with the platform's via resistances, and the timing
  models read the same SPEF, so a flat chip run and the models see the same
  wires.
- The SRAM macros have no layout in the kit. They stay empty cells in the
  GDS, and the chip's GDS merge must accept them empty.
- The model's ``area`` is the sum of the block's cell areas, not its
  outline. Take the size from the LEF.
- The model leaves out exceptions that end on a clock (the block's crossing
  bounds). In the views of run ``final_r5`` every data port has arcs to its
  own clock only, so no port arc depends on them. The reset inputs have a
  setup arc (the 1.0 ns bound of the route) to each clock that they clear,
  and no hold arc, because the functional SDC cuts hold on them.
- The hand-off SDC is plain SDC. It holds no ``source`` and no procedure
  call, states its units (``set_units -time ps -capacitance fF``), and reads
  in a fresh OpenROAD or OpenSTA session with the kit's Liberty and
  ``deneb_dpd_logic.v``. Read the cell Liberty ahead of the SRAM views, which
  are in ns. The driving cell carries no library name, so the file reads at
  every corner. The comments of the committed constraints, with the reason
  for each exception, stay in ``constraints/``.
- There is no model of shift mode. In shift, ``scan_en`` and ``scan_mode``
  are held at 1, and the chip times the chains flat from
  ``deneb_dpd_logic.v``, the SPEF and ``shift.sdc``.
- The hand-off ``shift.sdc`` holds ``scan_en`` at 1 on the SE pin of every
  scan flop (18,906), not at the port as ``constraints/shift.sdc`` does.
  Through buffers only, the port also drives the SE pins of the three
  ``ICGx1_ASAP7_75t_L`` clock gates (``u_cg_err_basis``, ``u_cg_qr``,
  ``u_cg_back_sub``), whose ENA pins stay unknown in shift. With the case
  at the port, OpenROAD finds no rising scan_clk edge at 13,099 of the
  18,933 register clock pins of run ``final_r5``, so those registers would
  be untimed in shift. The cause is in the timer and is given under Open
  items. With the gates' SE pins left free, both edges pass the gates. A
  chip run that holds ``scan_en`` at its own port must hold it at the same
  pins instead, or those registers go untimed.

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
     - 241 to 297, 146 to 179
   * - ``fb_clk``
     - forwarded with the feedback lanes, 491.52 MHz
     - 2034.5 ps
     - both
     - 17 to 83, 11 to 52
   * - ``clk_tx``
     - actuator sample clock, 245.76 MHz
     - 4069.0 ps
     - rising
     - 131 to 152, 82 to 97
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
``final_r5`` by ``scripts/view_figures.py``. The short end of fb_clk is the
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
from the views of run ``final_r5``. It lies well inside the 250 ps that the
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
     - -1 to 28 ps
   * - FF
     - 7 to 11 ps
     - 0 to 11 ps
     - 3 to 13 ps
     - 2 to 15 ps

Other ports are timed against the block's mean register arrival. In the
hand-off SDC each of these delays names, with ``-reference_pin``, the clock
pin of the register whose arrival is nearest that mean at SS and at FF, so a
chip run needs no helper procedure. The models already fold the block's
clock trees into the port arcs. In the views of run ``final_r5`` the
reference pins are these:

.. list-table::
   :header-rows: 1

   * - clock
     - reference pin
     - arrival SS, FF (ps)
     - sign-off mean SS, FF (ps)
   * - ``clk_core``
     - ``u_qr.buffer[3][2][24]$_DFFE_PP_/CLK``
     - 277.90, 166.37
     - 277.89, 166.37
   * - ``fb_clk``
     - ``u_capture.u_fb_fifo.memory[4][1]$_DFFE_PP_/CLK``
     - 98.88, 56.91
     - 98.47, 57.33
   * - ``clk_tx``
     - ``u_capture.u_ref_fifo.memory[6][36]$_DFFE_PP_/CLK``
     - 162.65, 97.90
     - 162.53, 97.85
   * - ``pclk``
     - ``u_apb.mu_q[2]$_DFFE_PP_/CLK``
     - 88.35, 52.46
     - 88.34, 52.45
   * - ``scan_clk`` (shift)
     - ``u_err_basis.u_row_fifo.memory[0][0]$_DFFE_PP_/CLK``
     - 266.48, 158.72
     - 264.53, 158.33

The arrivals are those of the view check below, on the hand-off SPEF, and
the means are those of the sign-off run of the same layout. Sign-off's own
shift constraints name the same scan_clk pin, so its 1.95 ps at SS is that
register's distance from the mean, not a fault of the views. It leaves
0.05 ps of the view check's 2.0 ps.

Port drivers and loads
----------------------

The hand-off SDC assumes a ``BUFx4_ASAP7_75t_L`` driving every input and
4.0 fF on every output, in both modes. The timing models carry no driver,
and their output arcs are tables over the load. At
SS the models give input pins of 0.6 to 3.6 fF (the clock ports 4.4 to
11.5 fF) and a transition limit of 304 to 320 ps at every port. The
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

The lanes sit at a 2.16 um pitch on M4 around the middle of the west edge.
The table below is generated by ``scripts/fb_pin_table.py`` (``make
fb-pin-table``) from the final DEF of run ``final_r5``. ``fb_clk`` is the
fifth of the nine feedback pins, with four lanes on either side at equal
distances, so that each pair of lanes sees the same length of clock branch.
``fb_rst_n`` is on the same edge, 17.28 um below ``fb_clk``.

.. Generated by scripts/fb_pin_table.py from final/deneb_dpd.def.

.. list-table::
   :header-rows: 1

   * - port (north to south)
     - layer
     - y (um, die)
     - pitch to the next pin (um)
   * - ``fb_lane[6]``
     - M4
     - 90.972
     - 2.160
   * - ``fb_lane[4]``
     - M4
     - 88.812
     - 2.160
   * - ``fb_lane[2]``
     - M4
     - 86.652
     - 2.160
   * - ``fb_lane[0]``
     - M4
     - 84.492
     - 2.160
   * - ``fb_clk``
     - M4
     - 82.332
     - 2.160
   * - ``fb_lane[1]``
     - M4
     - 80.172
     - 2.160
   * - ``fb_lane[3]``
     - M4
     - 78.012
     - 2.160
   * - ``fb_lane[5]``
     - M4
     - 75.852
     - 2.160
   * - ``fb_frame``
     - M4
     - 73.692
     - 8.640
   * - ``fb_rst_n``
     - M4
     - 65.052
     -

``fb_pin_order.txt`` gives each port's y in die coordinates, as the
floorplan asked for it. The pin placer moved each pin onto its M4 track,
18 nm below the requested line in run ``final_r5``, and ``make views`` fails
if any pin of the final layout is more than half an M4 pitch (0.024 um) from
its line in the file. The LEF holds the exact shapes.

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
run ``final_r4`` held the M9 straps of this pattern as the supply pins; the
grid's M9 is unchanged in ``final_r5``, and its LEF was not read for this.

The block's static IR drop limit of 3% per rail is measured from these bumps,
with each SRAM at 3 mW on top of its Liberty power. The drop of the chip's
bumps and package comes on top of it, so the chip's own budget must leave
the block's 3% free.

.. list-table::
   :header-rows: 1

   * - estimate (run ``final_r6``, the layout of ``final_r5``, TT, 0.70 V)
     - activity
     - power
     - VDD
     - VSS
   * - sign-off ir check
     - gate-level simulation of the whole workload run
     - 94.5 mW
     - 1.49% (10.4 mV at ``u_r_ram_2``)
     - 1.03% (7.2 mV at ``u_fb_ram_1``)
   * - own estimate (``ir_estimate``)
     - register densities of the RTL workload over 2 us of the first fold,
       spread through the logic
     - 180.8 mW
     - 2.63%
     - 2.24%
   * - own estimate (``ir_estimate_gate``)
     - zero-delay gate-level simulation of the same 2 us on the final
       netlist
     - 104.8 mW
     - 2.13%
     - 1.36%

The second and third figures are the busiest phase. The second counts the
multipliers' combinational power high, the third leaves out their glitches.
All three come from the clone of release 1.0.1 (``runs/final_r6.rst``). The
chip should plan for the block's peak near
180 mW per copy while the QR array folds, and about 95 mW on average over
the workload.

Routes across the block
-----------------------

One third of the M7 tracks are left to the chip. They are 22 vertical
stripes, 3.84 um wide every 10.8 um, the first from x = 8.04 to 11.88 um in die
coordinates, over the core height (y = 1.08 to 163.89 um). The block has no
wire, strap or via in them over the core. The abstract keeps them open, and
the chip may route vertical M7 wires there. Elsewhere the abstract obstructs
the block's metal on M1 to M7, grown so that neighbouring shapes merge, and
the chip routes nothing else over the block. M8 and M9 carry the block's
supply only.

In the layout the stripes are routing blockages over the die's full height
(y = 0 to 164.97 um), and on run ``final_r5`` no signal wire of the block
lies in them, the 1.08 um margins beside the north and south pins included
(the M7 reservation check, and a count of the final DEF's M7 wires).

Of the block's 3,845 vertical M7 tracks (64 nm pitch), 1,309 lie with their
whole wire width inside the stripes from the south edge to the north edge,
59 or 60 in each stripe. In the final DEF of run ``final_r5`` all 1,309 are
free: no signal wire, supply via or pin of the block comes within the M7
spacing of any of them along the die's height (the M7 reservation check).
That is 34.0% of the tracks. In the LEF of run ``final_r4`` each stripe lay
inside an M7 column without obstruction, 4.0 to 4.4 um wide. In the LEF of
``final_r5``, 1,383 tracks clear every M7 obstruction by the kit's spacing
over the block's height, and the chip check routes 1,282 crossings through
them (Chip check).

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

View check
----------

``make views-check`` times the hand-off views as the chip reads them and
holds them to the sign-off run of the same layout (``SIGNOFF_RUN``, by
default ``build/signoff/deneb_dpd``). Each mode is timed in fresh OpenROAD
sessions, one per corner, which read only that corner's kit Liberty with the
SRAM views, the kit's LEF to link the netlist, ``deneb_dpd_logic.v``, the
corner's SPEF and the hand-off SDC. Setup is read at SS and hold at FF. The
check compares these figures with sign-off's, within 2.0 ps:

- the worst slack of the mode and of each path group (each clock,
  ``path delay`` and ``asynchronous``), against the first path of each group
  in sign-off's timing reports
- each endpoint that those reports list, timed again in the same group, and
  the endpoint of sign-off's worst path of each kind (setup, output setup and
  recovery at SS, hold, output hold and removal at FF)
- the arrival at each reference pin, against sign-off's mean register
  arrival of its clock. The early and late arrivals are written beside it
  for the chip check

For each port group (feedback lanes, actuator in and out, APB in and out,
scan in and out, resets) the result lists the worst path from the views. A
port group is compared only through the sign-off paths that start or end at
its ports, and several groups have none. The check also reads the three
Liberty models: every port of the netlist must have a pin with its arcs
(setup and hold on data inputs, a clock-to-output arc on outputs, clock tree
paths on the clocks, a setup arc on the resets), except ``scan_en`` and
``scan_mode``, which are constant in the functional SDC of the models. The
result is ``build/checks/views/views_check.result``. A missing view or
figure, a line that the check cannot read and a session that did not finish
are failures.

On the views of run ``final_r5`` the check passes (``make views-check``
with ``SIGNOFF_RUN`` set to that run's sign-off folder):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - figures
     - outside 2.0 ps or missing
     - largest difference (views minus sign-off)
   * - func, SS setup
     - 38
     - 0
     - +0.51 ps (output setup of ``scan_out[13]``)
   * - func, FF hold
     - 31
     - 0
     - -0.42 ps (fb_clk reference pin)
   * - shift, SS setup
     - 17
     - 0
     - +1.95 ps (scan_clk reference pin), every path within 0.05 ps
   * - shift, FF hold
     - 17
     - 0
     - +0.44 ps (removal at ``u_rst_core.clear_q[0]``)

The three Liberty models pass the arc check with 245 ports each.

Two changes to the views brought the check there from run ``final_r4``,
where 56 of 103 figures were outside 2.0 ps:

- The hand-off SPEF came from the router's own extraction, which gave
  113.8 pF of wire capacitance on run ``final_r4`` where sign-off's
  extraction of the same layout gave 103.1 pF, and the views were 7 to
  17 ps pessimistic on setup at SS. The SPEF is now OpenROAD's extraction
  of the final DEF with the kit's rules and the platform's via resistances.
  On run ``final_r5`` it holds 103.3 pF of wire capacitance, as does
  sign-off's SPEF of the layout, and the two files differ only in their
  date line. The Liberty models read this SPEF.
- In shift mode the hand-off SDC held ``scan_en`` at the port, so the
  registers behind the three clock gates were untimed (hold into their scan
  inputs, setup to ``scan_out[13]``), and the reference pin of scan_clk was
  5.7 ps (SS) and 7.6 ps (FF) off sign-off's mean. The SDC now holds
  ``scan_en`` at the scan flops (Views), and ``flow/handoff_sdc.tcl`` fails
  if a clock gate's output sees no rising scan_clk edge. The committed
  ``constraints/shift.sdc``, which sign-off reads, is unchanged.

The check is seen to fail on a bad view as well: the hand-off views of run
``final_r5`` with the ``create_clock`` of fb_clk taken out of ``func.sdc``
(``tests/checks/run_bad_inputs.sh views_check``) fail with 14 of 103
figures missing, each of them on fb_clk, the first ``func SS setup group
fb_clk: no views figure``.

Chip check
----------

``make chip-check`` reads the abstract and the timing models as a chip
would, with nothing of the block's netlist, SPEF or DEF. Two instances of the
LEF are placed side by side (FIRM) on a 596.16 x 226.56 um die, each on a
common multiple of the kit's routing pitches, so that the block's pins and
its open M7 tracks fall on the chip's tracks. The session then:

- draws the chip's supply straps. M8 straps run across the channels above
  and below the blocks, where the abstract has no M8, and an M9 strap lies on
  every M9 supply pin with V8 cuts to the M8 strap of its own net. The check
  counts the pin shapes that sit under such a strap
- gives every signal pin of each block (feedback, actuator, APB, clocks,
  resets and scan) a net and a die pin on the facing die edge. The second
  block's west pins face the first block, so their die pins are on the south
  edge under the gap
- finds the M7 tracks over each block whose wire clears every M7 obstruction
  of the abstract by the kit's spacing over the block's whole height, and
  runs a third of the block's tracks as crossings from a die pin on the south
  edge to one on the north edge, spread over the open tracks
- routes on M2 to M7 (the kit's routing layers), with blockages on M1 to M6
  over each block that stop 1 um inside its edges, and writes the router's
  violation report and the DEF

A crossing counts as routed when its wire over the block is on M7 alone and
spans the block from edge to edge. The global router took open tracks for
blocked under the abstract's many small M7 shapes and sent crossings down M3
and M5 over the block, so each crossing gets a straight M7 global route from
a segment file, and the detailed router lays and checks the wire. We route
only on open tracks that lie between two open ones, because the global
router also blocks the track next to an obstruction.

The timing models are then read at SS and at FF, each in a session of its
own with only that corner's model and the kit's buffer Liberty. The
functional hand-off SDC is applied to each block's die pins, with its clocks,
port drivers and loads, propagated clocks and OCV derate. A port delay that
counts from a reference register pin is counted instead from that pin's
arrival in the view check, late at SS and early at FF, as the flat timer
does. For each port group of the view check, the worst slack at the chip is
held to the view check's worst slack of that group in the same corner.

- A model that shows more slack than the view check hides misses at the
  chip, so it may do so by 2.0 ps at most, the view check's own tolerance.
- Less slack only costs margin, and up to 5.0 ps is allowed for the models'
  tables, which are interpolated over slew and load.
- The reset group is reported but not compared. The reset bound of the SDC
  ignores clock latency, while the model's reset arc is taken against the
  clock at the block pin with the tree folded in, so the model's slack is
  larger by the tree's insertion at the synchronizer (76.5 ps at SS).

Note that the chip must apply its OCV derate to the models. Their setup and
hold arcs carry the block's 5% derate, but their clock-to-output arcs do
not. Without the derate at the chip, every output group came out 25 to 30 ps
optimistic at SS against the flat paths (``apb_prdata[18]``: 539.0 ps in
the model, 563.6 ps flat from the clock pin).

On the views of release 1.0.1 (run ``final_r6``, the layout of
``final_r5``), whose view check passes with 103 of 103 figures, the check
passes in 47 s on two cores (``runs/final_r6.rst``):

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - supply pin shapes on a chip strap with cuts
     - 116 of 116 (58 per block)
   * - routes
     - 490 die pin nets and 2,564 crossings routed, 0 router violations
   * - M7 tracks over each block
     - 3,845, of which 1,383 clear the obstructions and 1,335 lie between
       two open ones
   * - M7 crossings routed per block
     - 1,282 of 1,282 (a third of the tracks)
   * - port group figures within +2.0 and -5.0 ps of the view check
     - 30 of 30, largest difference -3.43 ps (hold of ``apb_in`` at FF)

.. list-table::
   :header-rows: 1

   * - port group
     - SS setup slack, model and view check (ps)
     - FF hold slack, model and view check (ps)
   * - feedback lanes
     - 182.50, 181.88
     - 214.96, 216.64
   * - actuator in
     - 2036.93, 2035.49
     - 1778.04, 1780.08
   * - actuator out
     - 1948.98, 1951.23
     - 108.80, 107.13
   * - APB in
     - 4041.05, 4041.40
     - 5000.95, 5004.38
   * - APB out
     - 4222.44, 4223.62
     - 150.50, 150.22
   * - scan in
     - 271.82, 271.02
     - 9.39, 10.69
   * - scan out
     - 225.63, 227.24
     - 69.23, 68.33
   * - resets (not compared)
     - 794.37, 717.87
     - no path in either

Both blocks give the same figures. Every M9 supply pin shape of the abstract
also lies under an M9 obstruction of the same size. The chip's straps here
are drawn, not routed, so this did not matter, but a tool that connects the
supply by routing may refuse those pins.

``make chip-check-bad`` writes three bad copies of the views and runs the
check on each, in 27 s. Each fails with the planted fault named:

- an abstract with one more M7 obstruction over the whole block: no track
  is open and no crossing is routed (``FAIL M7 crossings over block_0: 0
  routed``)
- models without the ``clk_tx`` pin and its arcs: ``FAIL SS model: 1 signal
  pins of the abstract are not in the model (clk_tx)``, and no path in the
  actuator groups at either corner
- models whose clock-to-output delays are 5% short: every output group
  fails, 25.5 to 30.4 ps optimistic at SS and 8.3 to 10.4 ps pessimistic
  at FF

The check does not time shift mode, which has no model, nor the chip's own
wires (the die pin nets have no parasitics). It runs no DRC beyond the
router's own, and no LVS or antenna check of the chip.

Release 1.1
-----------

Release 1.1 is an ECO on the routed database of release 1.0. It adds the
fault interrupt and a new revision (Deneb-DPD interface, Fault interrupt).
The ports are unchanged. Its views come from commit c47c290, and it is not
signed off (Open items).

.. list-table::
   :header-rows: 1

   * - register
     - offset
     - change in release 1.1
   * - ``FAULT_ENABLE``
     - 0x054
     - new, RW, reset 0: [11:0] one enable for each FLAGS bit
   * - ``IRQ_STATUS``
     - unchanged
     - [2] fault (RW1C), set when a FLAGS bit whose enable is 1 becomes set
   * - ``IRQ_ENABLE``
     - unchanged
     - [2:0]; ``irq`` is still the OR of the enabled status bits
   * - ``ID``
     - unchanged
     - reads 4450_4402

The fault event reaches pclk through the existing event handshake from
clk_core, so the block has no new crossing. ``make eco-views`` writes the
views of the ECO layout into ``build/eco/views/`` by the rules and under
the file names of release 1.0, and the notes above hold for them.

The ECO sign-off configuration's frozen check holds the ECO layout to the
final DEF of release 1.0: ports, pins, pin order, outline, the placement of
every kept cell, the clock tree apart from the 17 new registers, and the
power grid on V7 to M9. The pin shapes, the supply pins and the outline of
the LEF are those of release 1.0, and ``fb_pin_table.rst`` of the two
layouts is identical, so the feedback pin order above holds unchanged. The
lane table of the ECO layout equals that of release 1.0 to the 0.1 ps
(worst difference -25.2 ps, runs ``rel11_r1`` and ``rel11_r2``).

These figures moved (run ``rel11_r2``, the views of both layouts built by
the same call):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - clk_core register clock pins
     - 17,306
     - 17,320
   * - reference pin of the clk_core port delays
     - ``u_qr.buffer[3][2][24]$_DFFE_PP_/CLK``
     - ``u_qr.u_rotate_0.x_i_q[13]$_DFF_P_/CLK``
   * - reference pin of the pclk port delays
     - ``u_apb.mu_q[2]$_DFFE_PP_/CLK``
     - ``u_apb.u_cfg_ack_sync.stage_q[0]$_DFF_P_/CLK``
   * - reference pin arrival of clk_core, SS and FF (view check)
     - 277.90, 166.37 ps
     - 277.94, 166.40 ps
   * - reference pin arrival of pclk, SS and FF (view check)
     - 88.35, 52.46 ps
     - 89.29, 52.93 ps
   * - pclk clock tree path in the SS model at the least input slew, min
       and max
     - 72.9, 79.9 ps
     - 73.6, 80.9 ps
   * - pclk minimum period in the SS model (pclk runs at 10 ns)
     - 854.5 ps
     - 1,076.5 ps
   * - worst APB input setup slack at SS (view check, ``u_apb.prdata_q[9]``)
     - 4,041.4 ps
     - 3,926.7 ps
   * - worst functional hold at FF (sign-off)
     - +9.9 ps
     - +9.3 ps, at the scan input of a new register
   * - obstruction rectangles of the LEF on M2 to M7
     - 24,663
     - 24,581, where the ECO's wires run

The port delays count from the register nearest the mean clock arrival,
and the new registers moved that mean, so the hand-off SDC of the ECO names
other reference pins for clk_core and pclk. The worst APB input path ends
at the same read data register and is 115 ps slower through the patched
read multiplexer. The pclk minimum period of the model, its slowest
register path inside the block, grew by 222 ps. OpenSTA on the SS views
of run ``rel11_r2`` finds that path from ``u_apb.pready_q`` into the read
data register ``u_apb.prdata_q[13]`` (8,924.1 ps of slack), where release
1.0's runs from ``u_apb.apb_state_q[1]`` into ``u_apb.prdata_q[9]``
(9,146.1 ps).
The
other clocks' reference pins, the insertion of every other clock, the lane
windows, the pin capacitances and the transition limits of the models are
unchanged. On the ECO's views the view check passes (103 of 103 figures
within 1.92 ps of the ECO's sign-off run), and the chip check passes:
supply 116 of 116, 0 routing violations, 1,282 M7 crossings over each
instance, and 30 of 30 port figures within +2.0 and -5.0 ps of the view
check (largest difference 4.20 ps).

On the ECO layout of run ``rel11_r1`` the chip check failed with two M5
spacing violations at the ``apb_pready`` pin. The patch joined two new
loads to the port net, and the router took their branch from the pin
itself, which the abstract turned into M5 obstructions over the pin. The
ECO stage now joins new loads of an output port ahead of the port's buffer
(commit 527d32b), so ``apb_pready`` keeps only its driver, as in release
1.0 (``runs/rel11_r1.rst``, ``runs/rel11_r2.rst``).

Measured and estimated
----------------------

- The insertion, port windows, pin loads and chain lengths above were read
  from the views of run ``final_r5`` (``make views`` on the routed and
  ECO-fixed database) by ``scripts/view_figures.py`` and from the stitching
  stage's chain file.
- Every figure through an SRAM rests on the kit's typical-only view with a
  10% derate, and is an estimate.
- The LEF of run ``final_r3`` was checked for 247 pins (245 signal ports and
  the two supplies) and for the released M7 stripes. The GDS of ``make
  views`` is the one that sign-off's DRC and LVS read, streamed from the
  same DEF. The LEF and the timing models of run ``final_r5`` were read by
  the chip check above, which routes and times two instances from them.
- Static IR drop, DRC and LVS of the block are judged by sign-off; the
  README gives their results and the run that made them.
- The hand-off SDC, SPEF and netlist were timed against the sign-off run of
  run ``final_r5`` by ``make views-check``, which passes (View check).
  On run ``final_r4`` the functional SDC was also read in OpenSTA 3.1.0 at
  SS, with the same worst slack of each path group as in OpenROAD. On run
  ``final_r5`` the shift SDC was read in OpenSTA 3.1.0 at SS and FF, with
  the same worst slack of each path group and the same scan_clk reference
  pin arrival as in OpenROAD. On run ``rel11_r2`` the ECO's netlist, SPEF
  and both hand-off SDCs were read in OpenSTA 3.1.0 at SS and FF, with the
  same worst slack of each path group as in the view check's OpenROAD
  sessions; port groups and reference arrivals were not compared there.

Open items
----------

The block is signed off on run ``final_r6`` (release 1.0.1, the layout of
``final_r5``) with no open sign-off row. Release 1.1 is not signed off: its
sign-off configuration has one open row, the ``tool:`` row for a mutant
that the sign-off command leaves undecided on the patched RTL (run
``rel11_r2``). Its views pass the view and chip checks. These points stay
open for the chip, for both releases:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - the timing models' clock-to-output arcs carry no OCV derate, so the
       chip must derate them
     - 25 to 30 ps optimistic at SS without the derate (Chip check)
   * - every M9 supply pin of the abstract also lies under an M9
       obstruction
     - 116 of 116 pin shapes in the chip check
   * - SRAM paths rest on typical-only views with a 10% derate
     - worst SRAM setup +427.3 ps at SS, hold +13.2 ps at FF
       (``runs/final_r5.rst``)
   * - the hand-off shift SDC holds the case at the scan flops' SE pins, so
       a new load on ``scan_en`` would go untimed in shift. The cause is in
       the timer (below)
     - 18,906 scan flops and three clock gates on ``scan_en`` today
   * - the scan_clk reference pin of the hand-off shift SDC sits off
       sign-off's mean arrival
     - 1.95 ps at SS
   * - peak power while the QR array folds is an estimate from register
       densities, with no glitch power in the gate-level figure
     - 180.8 mW (own estimate) against 94.5 mW (sign-off, workload average)

Holding ``scan_en`` at the port leaves the gated registers untimed in
OpenROAD 26Q2 and OpenSTA 3.1.0 with the kit's Liberty.
``ICGx1_ASAP7_75t_L`` times CLK to GCLK by one arc without a condition, for the rising and the falling output, and by two falling-only
arcs (``combinational_fall``) under ``when`` conditions, ENA + !ENA*SE and
!ENA*!SE. The timer disables an arc without a condition as soon as another
arc between the same pins has a condition that evaluates to 1, whatever
edges that arc covers. With SE at constant 1 the first condition holds for
any ENA, so only the falling edge reaches GCLK. ``make icg-case`` shows it
on one gate and one flop (``tests/views/icg_case.v``) after
``set_case_analysis 1 [get_pins gate/SE]``:

- ``report_edges -from gate/CLK -to gate/GCLK`` marks the arc without a
  condition ``Disabled by constant``.
- ``report_disabled_edges`` lists ``gate CLK GCLK constant SE=1``.
- ``report_arrival flop/CLK`` gives only ``(clock v) r ---:--- f
  511.05:511.57`` at SS, with no ``(clock ^)`` line, and no setup path ends
  at ``flop/D``.

With SE free, or once the case is removed, ``(clock ^) r 11.22:11.86`` is
back at SS (6.74:6.98 at FF). No plain SDC holds the case at the port and
keeps those registers timed, because the constant enters only through SE and
no value of ENA changes the condition. Sign-off reads a copy of the kit's
sequential Liberty without the condition ENA + !ENA*SE, so it times the
gated registers with the case at the port. The hand-off SDC keeps the case
at the flops' SE pins until the timer or the cell changes, and ``make
icg-case`` fails when that happens.
