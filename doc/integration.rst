Deneb-DPD integration notes
===========================

Deneb-DPD is a flat hard block in ASAP7, 254.07 x 170.10 um, placed eight
times on the chip, once per transmit chain. Its feedback lanes enter on the
west edge, the actuator port is on the north edge, and APB, clk_core and the
scan ports are on the south edge. The block routes signals on M2 to M7 and
owns M8 and M9 for its supply, which it takes from flip-chip bumps.

These notes give what the chip needs to place, route, time and test the
block. Function, registers and reset behaviour are in the Deneb-DPD
specification and the Deneb-DPD interface, and the floorplan is derived in
Floorplan and power grid.

The figures below come from run ``outline_r2``: the layout built in a fresh
clone of commit 705e4d5, its sign-off and own checks in ``make signoff`` at
commit d46273f, and its views, view checks and chip checks at commit cc7516c
on the same build. Its layout is release 1.0.3, which has the RTL, constraints
and flow of release 1.0 on an outline sized for a 52.0% starting utilization
with the scan flops counted. Release 1.1.2 is the ECO of release 1.1 on this
layout (Release 1.1.2). The ID register reads as in releases 1.0 and 1.1, so
software cannot tell the new layouts from the old ones. The outline and the
signal pins are those of releases 1.0.2 and 1.1.1, but the supply pins moved
with the bumps, so the views of earlier releases do not fit and the chip must
take the new LEF.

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
     - ``func.sdc``, and ``shift_ss.sdc`` and ``shift_ff.sdc`` for shift
     - the committed SDC of each mode, read on the final DEF with the SS and
       FF parasitics (shift: those of its corner) and every clock
       propagated, written out by OpenROAD's ``write_sdc``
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
- The model sessions time inputs of one gate that share a net one by one,
  as sign-off and a flat chip run do. Timed as switching together, two ECO
  cells of release 1.1 with two inputs on one net made the models' APB input
  setup more pessimistic than the flat paths.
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
  bounds). In the views of run ``outline_r2`` every data port has arcs to its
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
  ``deneb_dpd_logic.v``, the SPEF and the shift SDC of the corner.
- The hand-off shift SDCs hold ``scan_en`` at 1 on the SE pin of every
  scan flop (18,906), not at the port as ``constraints/shift.sdc`` does.
  Through buffers only, the port also drives the SE pins of the three
  ``ICGx1_ASAP7_75t_L`` clock gates (``u_cg_err_basis``, ``u_cg_qr``,
  ``u_cg_back_sub``), whose ENA pins stay unknown in shift. With the case
  at the port, OpenROAD finds no rising scan_clk edge at 13,099 of the
  18,933 register clock pins of run ``outline_r2``, so those registers would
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
     - 229 to 268, 143 to 170
   * - ``fb_clk``
     - forwarded with the feedback lanes, 491.52 MHz
     - 2034.5 ps
     - both
     - 17 to 85, 11 to 54
   * - ``clk_tx``
     - actuator sample clock, 245.76 MHz
     - 4069.0 ps
     - rising
     - 104 to 125, 65 to 77
   * - ``pclk``
     - APB, 100 MHz
     - 10000 ps
     - rising
     - 73 to 83, 44 to 49
   * - ``scan_clk``
     - tester, 100 MHz, on all four clock ports in shift mode
     - 10000 ps
     - both
     -

The four functional clocks are asynchronous to each other, and the block
resolves every crossing internally. The chip needs no path between them.
Insertion is the model's clock tree path (``min_clock_tree_path`` to
``max_clock_tree_path``) at zero input slew, read from the views of run
``outline_r2`` by ``scripts/view_figures.py``. The short end of fb_clk is the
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
from the views of run ``outline_r2``. It lies well inside the 250 ps that the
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
     - -1 to 13 ps
     - 0 to 22 ps
     - -2 to 28 ps
   * - FF
     - 7 to 11 ps
     - 0 to 11 ps
     - 3 to 13 ps
     - 2 to 15 ps

Other ports are timed against the block's mean register arrival. In the
hand-off SDC each of these delays names, with ``-reference_pin``, the clock
pin of the register whose arrival is nearest that mean at SS and at FF, so a
chip run needs no helper procedure. The models already fold the block's
clock trees into the port arcs. In the hand-off SDC of run ``outline_r2``
the reference pins are these:

.. list-table::
   :header-rows: 1

   * - clock
     - reference pin
   * - ``clk_core``
     - ``u_qr.u_boundary.x_i_x_i_high[1]$_DFF_P_/CLK``
   * - ``fb_clk``
     - ``u_capture.u_fb_fifo.memory[1][47]$_DFFE_PP_/CLK``
   * - ``clk_tx``
     - ``u_capture.u_ref_fifo.memory[6][9]$_DFFE_PP_/CLK``
   * - ``pclk``
     - ``u_apb.settle_q[6]$_DFFE_PP_/CLK``
   * - ``scan_clk`` (shift)
     - ``u_back_sub.u_coef_tx.u_fifo.memory[4][26]$_DFFE_PP_/CLK`` in
       ``shift_ss.sdc``, ``u_capture.ref_pack_0_q[22]$_DFFE_PP_/CLK`` in
       ``shift_ff.sdc``

The view check below times each reference pin on the hand-off SPEF and holds
its arrival to sign-off's mean register arrival of the clock within 2.0 ps.
The chip check counts the port delays from these arrivals.
On the views of run ``outline_r2``:

.. list-table::
   :header-rows: 1

   * - clock
     - reference pin, SS / FF (ps)
     - sign-off's mean, SS / FF (ps)
   * - ``clk_core``
     - 272.10 / 161.41
     - 272.11 / 161.41
   * - ``fb_clk``
     - 95.59 / 56.42
     - 95.28 / 56.72
   * - ``clk_tx``
     - 135.45 / 79.57
     - 135.46 / 79.59
   * - ``pclk``
     - 94.12 / 53.60
     - 94.09 / 53.59
   * - ``scan_clk`` (shift)
     - 258.28 / 155.07
     - 258.28 / 153.15

No register of this layout lies within 2.0 ps of the scan_clk mean at both
corners, so the shift SDC is written once for each corner, and each names the
register that sign-off picks at that corner. The one at FF is 1.92 ps from the
mean, the nearest there is.

Port drivers and loads
----------------------

The hand-off SDC assumes a ``BUFx4_ASAP7_75t_L`` driving every input and
4.0 fF on every output, in both modes. The timing models carry no driver,
and their output arcs are tables over the load. At SS the models give input
pins of 0.6 to 3.9 fF, except ``rst_core_n`` and ``tx_rst_n`` (5.3 and
6.4 fF) and ``scan_mode`` (11.8 fF), clock ports of 7.1 to 12.1 fF, and a
transition limit of 292 to 320 ps at every port. The chip must keep each
input's transition under the model's ``max_transition``.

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
fb-pin-table``) from the final DEF of run ``outline_r2``. ``fb_clk`` is the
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
     - 93.708
     - 2.160
   * - ``fb_lane[4]``
     - M4
     - 91.548
     - 2.160
   * - ``fb_lane[2]``
     - M4
     - 89.388
     - 2.160
   * - ``fb_lane[0]``
     - M4
     - 87.228
     - 2.160
   * - ``fb_clk``
     - M4
     - 85.068
     - 2.160
   * - ``fb_lane[1]``
     - M4
     - 82.908
     - 2.160
   * - ``fb_lane[3]``
     - M4
     - 80.748
     - 2.160
   * - ``fb_lane[5]``
     - M4
     - 78.588
     - 2.160
   * - ``fb_frame``
     - M4
     - 76.428
     - 8.640
   * - ``fb_rst_n``
     - M4
     - 67.788
     -

``fb_pin_order.txt`` gives each port's y in die coordinates, as the
floorplan asked for it. The pin placer moved each pin onto its M4 track,
18 nm above the requested line in run ``outline_r2``, and ``make views``
fails if any pin of the final layout is more than half an M4 pitch
(0.024 um) from its line in the file. The LEF holds the exact shapes.

On the north and south edges the power grid stage moves a pin that lies
within 0.3 um of a 408 nm M5 strap along its edge, because the router cannot
leave such a pin without breaking the wide strap's spacing. In run
``outline_r2`` it moved ``clk_tx`` (north, now at x = 123.18 um) by 0.58 um,
and ``scan_in[2]``, ``scan_in[4]`` and ``scan_in[5]`` (south) by -0.14, 0.14
and 0.24 um, so these four sit off the pitch of their neighbours. A
chip route that lines up with the block's pins must take their positions
from the LEF.

Power pins and bumps
--------------------

``VDD`` and ``VSS`` are the block's only supplies (0.63 V at SS). Their pins
are the vertical M9 straps, 1.6 um wide, six of each net every 50 um: four
under each bump column, 4 um apart, and one of each net between the columns.
The abstract lists them as pin shapes. The block draws no bump pad, because
M9 allows no shape wider than 2 um. The chip lands its bumps and their 16 um
pads on the four straps at the centres below.

Bump rows and columns alternate between VDD and VSS every 25 um, so the bumps
of each net repeat every 50 um in x and y, and the VSS bumps are offset 25 um
from the VDD bumps in both directions. The grid places as many rows and
columns as fit with each pad inside the core: seven rows, four of them VDD,
and ten columns. The rows are centred on the core, but the columns are not.
They are placed so that each R RAM stands near a column of each net, which
brings the pads of the last VSS column to the core's east edge (Floorplan and
power grid, Power grid).

.. list-table::
   :header-rows: 1

   * - net
     - bump centres x (um, die)
     - bump centres y (um, die)
     - bumps
   * - VDD
     - 19.99, 69.99, 119.99, 169.99, 219.99
     - 10.05, 60.05, 110.05, 160.05
     - 20
   * - VSS
     - 44.99, 94.99, 144.99, 194.99, 244.99
     - 35.05, 85.05, 135.05
     - 15

The table is the grid stage's bump pattern (``flow/pdn.tcl``) on the core of
run ``outline_r2``. The LEF of that run holds the M9 straps of this pattern
as the supply pins, 29 of each net, each from y = 1.07 to 169.03 um.

The block's static IR drop limit of 3% per rail is measured from these bumps,
with each SRAM at 3 mW on top of its Liberty power. The drop of the chip's
bumps and package comes on top of it, so the chip's own budget must leave
the block's 3% free.

.. list-table::
   :header-rows: 1

   * - estimate (run ``outline_r2``, TT, 0.70 V)
     - activity
     - power
     - VDD
     - VSS
   * - sign-off ir check
     - gate-level simulation of the whole workload run
     - 94.2 mW
     - 1.58%, at ``u_r_ram_3``
     - 0.92%, at ``u_r_ram_1``
   * - own estimate (``ir_estimate``)
     - register densities of the RTL workload over 2 us of the first fold,
       spread through the logic
     - 180.0 mW
     - 2.50%, at the two east R RAMs
     - 2.01%, at the north edge
   * - own estimate (``ir_estimate_gate``)
     - zero-delay gate-level simulation of the same 2 us on the final
       netlist
     - 104.4 mW
     - 2.23%
     - 1.37%

The two own estimates cover the busiest phase. The first counts the
multipliers' combinational power high, and the gate-level one leaves out
their glitches. The chip should plan for the first as the peak of each copy
while the QR array folds, and for sign-off's figure as its average over the
workload.

Routes across the block
-----------------------

One third of the M7 tracks are left to the chip. They are 23 vertical
stripes, 3.84 um wide every 10.8 um, the first from x = 8.04 to 11.88 um in die
coordinates, over the core height (y = 1.08 to 169.02 um). The block has no
wire, strap or via in them over the core. The abstract keeps them open, and
the chip may route vertical M7 wires there. Elsewhere the abstract obstructs
the block's metal on M1 to M7, grown so that neighbouring shapes merge, and
the chip routes nothing else over the block. M8 and M9 carry the block's
supply only.

In the layout the stripes are routing blockages over the die's full height
(y = 0 to 170.10 um). In the final DEF of run ``outline_r2`` none of the
17,058 M7 shapes of the signal nets lies in them, the 1.08 um margins beside
the north and south pins included (``scripts/m7_reserve_check.py``).

Of the block's 3,970 vertical M7 tracks (64 nm pitch), 1,368 lie with their
whole wire width inside the stripes from the south edge to the north edge,
59 or 60 in each stripe. All 1,368 are free in the final DEF, because no
signal wire, supply via or pin of the block comes within the M7 spacing of
any of them along the die's height. That is 34.5% of the tracks, and the
stripes cover 35.1% of the M7 track length. In the LEF of run ``outline_r2``,
1,503 tracks clear every M7 obstruction, and the chip check routes its
crossings through them (Chip check).

Scan
----

Scan is mux-D with the kit's SDFH and SDFL flops, in 20 chains that each stay
in one clock domain. In shift mode the tester drives the 100 MHz
``scan_clk`` on all four clock ports, with ``scan_en`` and ``scan_mode`` at 1.
``scan_mode`` also holds the SRAM enables off, so shift never writes a macro.
Both controls must be 0 in functional mode. The chain lengths below are
those of the chain file of run ``outline_r2``.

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
within the first 2 ns of the cycle. The shift SDCs give the scan inputs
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

On the views of run ``outline_r2``, whose three Liberty models hold 245 ports
each, the check passes the arc check on all three and holds 103 of 103 timing
figures within 2.0 ps of sign-off (func SS setup, func FF hold, shift SS setup
and shift FF hold). The largest difference is the scan_clk reference pin at
FF, 1.92 ps (Port timing). Every other figure is within 0.40 ps of sign-off
(0.51 ps on the ECO's views, whose FF reference pin is 1.84 ps from the mean).

Two choices in the views follow from this check:

- The hand-off SPEF is OpenROAD's extraction of the final DEF with the kit's
  rules and the platform's via resistances, as sign-off's is. The router's
  own extraction gave more wire capacitance than sign-off's and left the
  views pessimistic on setup at SS. The Liberty models read the same SPEF.
- The hand-off shift SDC holds ``scan_en`` at the scan flops (Views). With
  the case at the port, the registers behind the three clock gates were
  untimed in shift (hold into their scan inputs, setup to ``scan_out[13]``),
  and the scan_clk reference pin came out further from sign-off's mean than
  the tolerance. ``flow/handoff_sdc.tcl`` fails if a clock gate's output sees
  no rising scan_clk edge. The committed ``constraints/shift.sdc``, which
  sign-off reads, is unchanged.

The check is seen to fail on a bad view as well. With the ``create_clock``
of fb_clk taken out of ``func.sdc`` (``tests/checks/run_bad_inputs.sh
views_check``), every fb_clk figure is missing, the first reading ``func SS
setup group fb_clk: no views figure``. That case was run on the views of the
earlier outline and not again on the present one.

Chip check
----------

``make chip-check`` reads the abstract and the timing models as a chip
would, with nothing of the block's netlist, SPEF or DEF. Two instances of the
LEF are placed side by side (FIRM), about 40 um apart and 30 um from the
die edges, each on a common multiple of the kit's routing pitches, so that the
block's pins and its open M7 tracks fall on the chip's tracks. The session
then:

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
  larger by the tree's insertion at the synchronizer.

Note that the chip must apply its OCV derate to the models. Their setup and
hold arcs carry the block's 5% derate, but their clock-to-output arcs do
not. Without the derate at the chip, every output group comes out
optimistic at SS against the flat paths, by about 5% of its clock-to-output
delay.

On the views of run ``outline_r2`` the
check passes: 116 of 116 supply pin shapes on a chip strap with V8 cuts,
490 die pin nets and 2,648 crossings routed with 0 router violations,
1,324 M7 crossings over each block (a third of its 3,970 tracks; 1,503
tracks clear the abstract's M7 obstructions, 1,435 of them between two
open ones), and 30 of 30 port group figures within +2.0 and -5.0 ps of
the view check, the largest difference 2.26 ps. The port group figures
of the models and of the view check are in
``build/checks/chip/chip_check.rst``. With the abstract's shapes grown by
ten spacings, the router left two M5 spacing violations at
``apb_prdata[15]`` of each block, whose own wire's obstruction covered the
pin's access, so the abstract grows them by four.

Every M9 supply pin shape of the abstract (58 in the LEF of run
``outline_r2``) also lies under an M9 obstruction of the same size. The
chip's straps here are drawn, not routed, so this does not matter, but a
tool that connects the supply by routing may refuse those pins.

``make chip-check-bad`` writes three bad copies of the views and runs the
check on each. Each must fail with the planted fault named, and did so on
the release views of run ``outline_r2``.

- an abstract with one more M7 obstruction over the whole block: no track
  is open and no crossing is routed (``FAIL M7 crossings over block_0: 0
  routed``)
- models without the ``clk_tx`` pin and its arcs: ``FAIL SS model: 1 signal
  pins of the abstract are not in the model (clk_tx)``, and no path in the
  actuator groups at either corner
- models whose clock-to-output delays are 5% short: every output group
  fails at SS

The check does not time shift mode, which has no model, nor the chip's own
wires (the die pin nets have no parasitics). It runs no DRC beyond the
router's own, and no LVS or antenna check of the chip.

Release 1.1.2
-------------

Release 1.1.2 is the ECO of release 1.1 on the routed database of release
1.0.3. It adds the fault interrupt and a new revision (Deneb-DPD interface,
Fault interrupt). The ports are unchanged. Its layout and views come from
run ``outline_r2``, which builds them beside those of release 1.0.3, and its
sign-off is given under Open items.

.. list-table::
   :header-rows: 1

   * - register
     - offset
     - change in release 1.1.2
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
the file names of release 1.0.3, and the notes above hold for them.

On the layout of release 1.0.3 the ECO stage adds 438 cells and removes 304,
moves and resizes none, and reroutes 998 nets with 0 router violations,
in 21 s. A new load of an output port is joined ahead of the buffer that
drives the port, so no ECO wire branches from a block pin, and
``apb_pready`` keeps only its driver as in release 1.0.3. A branch at the
pin would appear in the abstract as obstructions over the pin.

The ECO sign-off configuration's frozen check holds the ECO layout to the
final DEF of release 1.0.3: ports, pins, pin order, outline, the placement
of every kept cell, the clock tree apart from the 17 new registers, and the
power grid on V7 to M9. The pin shapes, the supply pins and the outline of
the LEF are those of release 1.0.3, and ``fb_pin_table.rst`` of the two
layouts is identical, so the feedback pin order above holds unchanged.
The lane tables of the two layouts are equal to the 0.1 ps that they show
(own checks of run ``outline_r2``).

These view figures differ between the two layouts (run ``outline_r2``, the
views of both built by the same call):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.3
     - release 1.1.2
   * - reference pin of the clk_core port delays
     - ``u_qr.u_boundary.x_i_x_i_high[1]$_DFF_P_/CLK``
     - ``u_qr.event_step[12][2]$_DFF_P_/CLK``
   * - reference pin of the pclk port delays
     - ``u_apb.settle_q[6]$_DFFE_PP_/CLK``
     - ``u_rst_apb.hold_q[1]$_DFF_P_/CLK``
   * - pclk clock tree path in the SS model at the least input slew, min
       and max
     - 73.2, 81.0 ps
     - 74.0, 81.7 ps
   * - pclk pin capacitance in the SS model
     - 7.1 fF
     - 7.4 fF
   * - pclk minimum period in the SS model (pclk runs at 10 ns)
     - 946.4 ps
     - 1,020.8 ps
   * - scan flops, and flops in chains 2, 3, 4 and 19
     - 18,906, and 1,017, 1,017, 1,017 and 369
     - 18,923, and 1,019, 1,019, 1,027 and 372
   * - obstruction rectangles of the LEF on M2 to M7
     - 220,045
     - 218,924, where the ECO's wires run

The port delays count from the register nearest the mean clock arrival,
and the new registers moved that mean, so the hand-off SDC of the ECO names
other reference pins for clk_core and pclk. The tester must shift the longer
chains of release 1.1.2. The pclk minimum period of the model, its slowest
register path inside the block, grew by 74 ps. OpenROAD at SS, on the
hand-off SPEF and SDC of each layout, finds that path from
``u_apb.pready_q`` through the ECO's read multiplexer cells into the read
data register ``u_apb.prdata_q[6]`` (8,979.4 ps of slack). In release 1.0.3
it runs from the same register into ``u_apb.prdata_q[2]`` (9,053.8 ps).
The other clocks' reference pins, scan_clk's included, the lane windows and
the transition limits of the models are unchanged, and the insertion of the
other clocks moves by less than 1 ps.

In release 1.1.2 the clk_core reference pin arrives at 272.21 ps at SS (272.10
in release 1.0.3) and the pclk one at 95.66 ps (94.12). The worst APB input
setup at SS is 3,900.6 ps, into ``u_apb.pending_sel_q[0]``, and the worst
functional hold at FF in sign-off is +9.6 ps on both layouts. On the ECO's
views the view check passes, 103 of 103 figures within 1.84 ps. The chip check
passes them: 0 routing violations, 1,324 M7 crossings over each block, and 30
of 30 port figures within 2.26 ps of the view check.

Measured and estimated
----------------------

- The insertion, port windows and pin loads above were read from the views
  of run ``outline_r2`` (``make views`` on the routed and ECO-fixed
  database) by ``scripts/view_figures.py``, the reference pins from its
  hand-off SDC, and the chain lengths from the stitching stage's chain file.
- Every figure through an SRAM rests on the kit's typical-only view with a
  10% derate, and is an estimate.
- The LEF of run ``outline_r2`` holds 247 pins (245 signal ports and the
  two supplies) and keeps the M7 stripes open (Routes across the block).
  The GDS of ``make views`` is the one that sign-off's DRC and LVS read,
  streamed from the same DEF.
- Static IR drop, DRC and LVS of the block are judged by sign-off, and the
  README gives their results and the run that made them.
- The hand-off SDC of both modes was also read in OpenSTA 3.1.0 on the views
  of the earlier outline, with the same worst slack of each path group as in
  OpenROAD. This was not repeated on the present outline.

Open items
----------

Release 1.0.3 is signed off (SIGNOFF PASS with the release bars, 30
checks, nothing open). Release 1.1.2 is not signed off: its sign-off fails
only ``mutants``, on the ``tool:`` row of release 1.1. These points
stay open for the chip, for both releases:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - the timing models' clock-to-output arcs carry no OCV derate, so the
       chip must derate them
     - about 5% of each clock-to-output delay optimistic at SS without the
       derate (Chip check)
   * - every M9 supply pin of the abstract also lies under an M9
       obstruction
     - 58 of 58 supply pin shapes in the LEF
   * - SRAM paths rest on typical-only views with a 10% derate
     - worst SRAM setup +537.2 ps at SS, hold +15.4 ps at FF (run
       ``outline_r1``, timed on its hand-off SPEF; not repeated on
       ``outline_r2``)
   * - the hand-off shift SDC holds the case at the scan flops' SE pins, so
       a new load on ``scan_en`` would go untimed in shift. The cause is in
       the timer (below)
     - 18,906 scan flops (18,923 in release 1.1.2) and three clock gates on
       ``scan_en`` today
   * - peak power while the QR array folds is an estimate from register
       densities, with no glitch power in the gate-level figure
     - the own estimate against sign-off's workload average (Power pins and
       bumps)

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
