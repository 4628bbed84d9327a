Deneb-DPD specification
=======================

Deneb-DPD refits the coefficients of one transmit chain's dual-band
predistortion actuator. It captures the actuator's input (the reference) and
the observation receiver's output (the feedback), forms an error and a row of
20 basis terms for every feedback sample and band, folds the rows into one R
factor per band by complex Givens rotations, solves the damped Gauss-Newton
step by back-substitution and writes the updated coefficients to the actuator.
The block is flat, in ASAP7, at 900 MHz, with 92,468 standard cells after
synthesis and nine SRAM macros. The chip carries eight copies, one per
transmit chain.

Ports and registers are specified in the interface document
(``doc/interface.rst``). This document gives the function, the numerics, the
clocking and reset rules, and the physical plan.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module, instance
     - clock
     - function
   * - capture controller
     - ``dpd_capture`` (``u_capture``) with ``dpd_fb_rx`` (``u_fb_rx``) and
       ``dpd_ref_rx`` (``u_ref_rx``)
     - fb_clk, clk_tx, clk_core
     - DDR capture, frame alignment, deserializing, asynchronous FIFOs into
       clk_core, arrival counts, search and window captures into the SRAMs
   * - error and basis unit
     - ``dpd_err_basis`` (``u_err_basis``)
     - clk_core
     - delay search, error, 20 basis terms per band, residual writes, rows to
       the array
   * - Givens QR array
     - ``dpd_qr_array`` (``u_qr``) with ``dpd_qr_boundary`` (``u_boundary``)
       and ``ROT_CELLS`` x ``dpd_qr_rotate`` (``u_rotate_0``, ``u_rotate_1``)
     - clk_core
     - row scheduler, boundary cell, internal rotation cells, damping rows,
       R-RAM access
   * - back-substitution unit
     - ``dpd_back_sub`` (``u_back_sub``) with ``dpd_coef_tx`` (``u_coef_tx``)
     - clk_core, clk_tx
     - solve R d = z per band, coefficient update and store, writes to the
       actuator port, bank swap
   * - registers and sequencer
     - ``dpd_apb_regs`` (``u_apb``), ``dpd_sequencer`` (``u_seq``)
     - pclk, clk_core
     - APB3 registers, shadows, status, interrupt; iteration sequencing

``ROT_CELLS`` is the number of internal rotation cells, 1 or 2. It is 2 in
this design (see the size record in ``runs/``).

Size
----

The first estimate of the block was about 51,000 standard cells. The frozen
RTL synthesizes to 92,468 standard cells and the nine macros with
``ROT_CELLS`` = 2, which is within the limit of 102,000 synthesized cells.
The figures are from the synthesis of run ``final_r4``. Synthesis names only
the registers by hierarchy, so ``scripts/unit_cells.py`` gives each gate to
the unit of the nearest register that it feeds.

.. list-table::
   :header-rows: 1

   * - unit
     - estimate
     - synthesized
     - of them registers
   * - capture controller
     - 3,500
     - 6,325
     - 1,917
   * - error and basis unit
     - 7,000
     - 7,827
     - 1,779
   * - QR array: two internal rotation cells
     -
     - 24,704
     - 2,740
   * - QR array: boundary cell
     -
     - 13,693
     - 1,744
   * - QR array: row buffer
     -
     - 9,955
     - 3,024
   * - QR array: scheduler, c and s banks, R-RAM ports
     -
     - 7,976
     - 1,927
   * - QR array, total
     - 33,000
     - 56,328
     - 9,435
   * - back-substitution solver
     -
     - 7,714
     - 1,888
   * - coefficient store and actuator port
     -
     - 10,895
     - 3,051
   * - back-substitution unit, total
     - 5,000
     - 18,609
     - 4,939
   * - APB registers and sequencer
     - 2,500
     - 3,009
     - 818
   * - reset synchronizers, clock gates, gates that drive only ports
     -
     - 370
     - 36
   * - total
     - 51,000
     - 92,468
     - 18,924

1,571 gates feed registers of more than one unit, 1,312 of them both the
solver and the coefficient store. With such gates counted in none or in all
of their units, the store lies between 9,602 and 10,978 cells and the solver
between 7,665 and 9,054, and no other unit moves by more than 160 cells. A
synthesis of the QR array on its own gives 53,800 cells (QR array, Size).

The differences from the estimate have these causes:

- QR array. The internal cells multiply R elements of 27 bits (the 32-bit
  halves of a RAM word, rounded) by the 18-bit c and s, with three real
  multipliers for each complex product, about 4,500 partial-product bits in
  each cell. The boundary cell has its reciprocal square root table and
  about 5,000 partial-product bits in the sum of squares, the Newton step
  and the c and s products. Four rows are in flight to keep a row within its
  cycle budget, so the row buffer holds 4 x 756 bits in flip-flops with
  their write selects. The cells are pipelined to fit the 17-cycle loop at
  900 MHz and hold 1,370 registers each, the boundary cell 1,744.
- Back-substitution unit. The coefficient store holds the current and the
  pending set (2 x 40 words of 32 bits) in 2,560 flip-flops, each bank read
  through a 40-to-1 select, and the clk_tx FIFO holds 8 words of 39 bits. The
  solver carries two 72-bit accumulators, a line of 20 complex d values in
  1,280 flip-flops, a 32 x 17 multiplier and a divide that takes one
  quotient bit a cycle.
- Capture controller. The two asynchronous FIFOs hold 8 words of 57 and 66
  bits (984 flip-flops), and the reference packing and the prologue take 256
  and 192 more.
- Error and basis unit, registers and sequencer. These are within 900 cells
  of the estimate.
- Register policy. Synthesis keeps every register under its RTL name and
  polarity. A synthesis of the frozen RTL with the two register-keeping
  settings taken out of a copy of the synthesis script (a trial, not kept
  as a run) gave 91,679 standard cells, 789 (0.9%) fewer, with 155 fewer
  registers (77 merged with equal ones, 78 constant). The policy is
  therefore not a cause of the difference.
- Retimed registers. The registers that the sign-off configuration lists as
  retimed are the row buffer, renamed by its array dimensions, and 62 tag and
  slot flip-flops. Their listing concerns names and next states, and does
  not change the count.

``ROT_CELLS`` = 1 gave 80,619 cells on the first RTL (First full
synthesis). With one internal cell the cycle model gives 210.2 core cycles a
row at ROWS = 512 (QR array, Schedule), against the limit of 115. With two
cells it gives 112.2, and the testbench's workload run measures 112.4. The
count therefore stays at two cells.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period
     - source
   * - clk_core
     - 900 MHz
     - 1111.1 ps
     - chip PLL, south edge
   * - fb_clk
     - 491.52 MHz, both edges used
     - 2034.5 ps
     - forwarded with the feedback lanes, west edge
   * - clk_tx
     - 245.76 MHz
     - 4069.0 ps
     - actuator sample clock, north edge
   * - pclk
     - 100 MHz
     - 10000 ps
     - APB clock, south edge
   * - scan_clk
     - 100 MHz
     - 10000 ps
     - shift mode only, on all four clock ports

All four functional clocks are asynchronous to each other. Every clock runs
while any reset is asserted. fb_clk and clk_tx must run without a stop and
from one reference, so that one feedback word arrives for every two reference
words, which the arrival counts assume. After a stop of either, its stream's
reset (fb_rst_n or tx_rst_n) must be asserted for at least its minimum length
before the next iteration.

Resets
------

Each domain has its own active-low reset input. It is asserted
asynchronously and released through ``dpd_reset_sync`` in its own clock. The
synchronizer's output passes through two more plain flops in the same clock
before any functional logic sees it, so both assertion and release of the
internal reset are synchronous to the receiving clock. Functional flops use the
internal reset synchronously. The internal reset therefore asserts 2 to 3
cycles after the input falls and releases 4 cycles after the input rises, in
the receiving clock.

Each domain's reset is also synchronized, by the same structure, into every
partner domain with which it shares a FIFO or handshake, and clears the near
side of that crossing there. A crossing is therefore reset as a whole when
either side is.

.. list-table::
   :header-rows: 1

   * - reset
     - own clock
     - partner clocks
     - what it clears
     - minimum length
   * - ``rst_core_n``
     - clk_core
     - fb_clk, clk_tx, pclk
     - every clk_core register, FLAGS and FAULT_ENABLE included; the far
       sides of all five crossings; the coefficient store returns to the
       identity and is marked out of step
     - 40 ns
   * - ``fb_rst_n``
     - fb_clk
     - clk_core
     - the lane capture, frame alignment and write side of the feedback
       FIFO; in clk_core the read side, and the arrival counts restart
     - 10 ns
   * - ``tx_rst_n``
     - clk_tx
     - clk_core
     - reference receiver and coefficient port; in clk_core the read side
       of the reference FIFO, the write side of the coefficient FIFO, the
       counts restart, and the store is marked out of step
     - 20 ns
   * - ``presetn``
     - pclk
     - clk_core
     - APB registers (IRQ_STATUS and IRQ_ENABLE included) and the pclk side
       of both handshakes; the clk_core shadows, the sequencer, FLAGS,
       FAULT_ENABLE and a running iteration are not touched
     - 40 ns

The minimum length is four cycles of the slowest clock that the reset must
reach (pclk for rst_core_n and presetn, clk_tx for tx_rst_n, fb_clk for
fb_rst_n), rounded up. Four cycles cover the two asynchronous-clear stages, so
a glitch-free pulse of that length is seen in every partner domain even if the
partner's clock edge falls at the worst phase. A shorter pulse is outside the
specification.

What a partner sees:

- rst_core_n alone: the APB side returns a pslverr for every access that
  needs clk_core (coefficients, residual window, CTRL commands) until clk_core
  leaves reset; plain pclk registers still read and write. No coefficient write
  or swap leaves the clk_tx port while clk_core is in reset or after it, until
  software loads the store or commands a full write.
- fb_rst_n or tx_rst_n alone: a running search or capture is abandoned and
  flagged (``FLAGS.capture_abandoned``), and the next iteration searches again
  even if ``OPTIONS.reuse_delay`` is set.
- tx_rst_n alone during a coefficient write: the write is abandoned and
  flagged (``FLAGS.write_abandoned``), no swap is sent, and the store is marked
  out of step whatever state the write had reached, because the core can't tell
  whether the swap left the port.
- tx_rst_n alone in the settle, fold or solve phase: the iteration runs on,
  searching again if its capture is still to come, and the confirmed swap of
  its write brings the store back in step. Its step is taken against the
  store's current set, so the actuator must keep its coefficient banks through
  tx_rst_n.
- presetn alone: apb_pready is low while the APB logic is in reset, and an
  access whose phases straddle the release completes after it.

Clock gates
-----------

``dpd_clock_gate`` wraps the kit's ICG cell, with its test enable on
``scan_en``. There is one gate for each of ``u_err_basis``, ``u_qr`` and the
solver of ``u_back_sub``, each enabled by a registered output of the
sequencer. A gate is also forced on while its unit's reset or any partner
reset is asserted. Crossing logic (FIFO sides, handshakes, reset
synchronizers), the capture controller, the coefficient store and the
sequencer are on the ungated clock, so a partner reset always sees clock
edges.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - what
     - scheme
   * - fb_clk
     - clk_core
     - feedback words, 57 bits (``{fault, word[55:0]}``), 122.88 M/s
     - ``dpd_afifo``, 8 deep, Gray pointers
   * - clk_tx
     - clk_core
     - reference words, 66 bits (``{fault, valid, data[63:0]}``), one every
       clk_tx cycle
     - ``dpd_afifo``, 8 deep
   * - clk_core
     - clk_tx
     - coefficient writes, 39 bits (``{swap, addr[5:0], data[31:0]}``)
     - ``dpd_afifo``, 8 deep
   * - clk_tx
     - clk_core
     - swap sent
     - toggle through ``dpd_sync``
   * - pclk
     - clk_core
     - configuration words and core register accesses
     - values held during a four-phase request and acknowledge
   * - clk_core
     - pclk
     - read data, iteration done and abandoned events, and from release 1.1
       the fault event
     - values held during a four-phase request and acknowledge

The register crossings use four-phase handshakes, not toggles, because
presetn clears the pclk side alone and a toggle would then read as a new
request in clk_core. The request fields are never reset, and the pclk side
waits for the old acknowledge to fall before it raises a new request. A core
register access whose request has left when presetn falls takes effect
exactly once, and its reply is dropped.

A FIFO writer that finds the FIFO full drops the word and sets the ``fault``
bit of its next pushed word. The clk_core side pops both capture FIFOs in
every cycle that they hold a word, in every state, so in operation they never
fill.

Feedback lanes
--------------

Seven data lanes (``fb_lane[6:0]``) and one frame lane (``fb_frame``) run at
983.04 Mb/s, center-aligned to fb_clk, and are sampled on both edges. A sample
period is 8 bit times (four fb_clk cycles). Bit time t (0 to 7) is sampled on a
rising edge for even t and on a falling edge for odd t. Lane l carries word
bit 8l + 7 - t in bit time t, most significant bit first. ``fb_frame`` is high
in bit times 0 to 3 and low in 4 to 7.

The 56-bit feedback word is ``{b1_i[13:0], b1_q[13:0], b0_i[13:0],
b0_q[13:0]}`` (band 1 in bits 55 to 28). Each part is a signed 14-bit value,
read as value / 2^13.

``dpd_fb_rx`` holds the 16 capture flops (a rising-edge and a falling-edge flop
for each lane), retimes the falling-edge bits into the rising-edge domain,
finds the word boundary from the frame lane's rising transition, and pushes
one word into the feedback FIFO for each sample period. It is locked after two
good frame patterns in a row. A frame pattern that breaks when locked sets the
``fault`` bit of that word and restarts alignment.

Reference port
--------------

``tx_ref_data`` carries one sample of each band in every clk_tx cycle: band 0
in bits 31 to 0 and band 1 in bits 63 to 32, each ``{i[15:0], q[15:0]}``,
signed, read as value / 2^15. ``dpd_ref_rx`` registers the bus and
``tx_ref_valid`` and pushes ``{fault, valid, data}`` in every clk_tx cycle,
valid or not.

Arrival counts and time alignment
---------------------------------

``dpd_capture`` counts the words that it pops from each FIFO: f for feedback
words and r for reference words, both modulo 2^16. A restart event is any of
fb_rst_n or tx_rst_n (as seen in clk_core), or a popped word with the fault
bit set. After a restart event both counts hold at 0 and popped words are
dropped, and both start together at the first feedback word that arrives while
the reference stream is running. The fault word itself is never counted.
Starting on a feedback word keeps the phase between the two counts within a
reference sample or two, whatever the length of the reset and the frame
relock that caused the restart. A restart event also marks the delay invalid
(``stream_restart``). rst_core_n clears the counts in the same way but raises
no ``stream_restart``, since the sequencer's delay is cleared by that reset
too. Counts never restart for any other reason, and in particular not
between iterations, so a delay found in one iteration stays valid for the
next.

Feedback word f is aligned with reference word 2f - d for a delay d of 0 to 15
reference samples. The delay covers the loop delay from the actuator through
the amplifier and receiver (up to 61 ns, 15 samples) less the phase between the
two streams when the counts restarted.

Delay search. The search opens at f0 = F + 16, where F is the feedback count
when the search starts. The controller writes feedback words f0 to f0 + 63 into
positions 0 to 63 of each band's feedback RAM and reference words 2f0 - 16 to
2f0 + 127 into positions 0 to 143 of each band's reference RAM. The error and
basis unit then forms, for each d from 0 to 15,

   E(d) = sum over i = 0..63 and both bands of |e_I| + |e_Q|

with e the error of feedback word f0 + i against reference position
2i - d + 16, and takes the d of least E(d), the smaller d on a tie. The delay
is then valid until the next restart event.

Windows. A window capture opens at f1 = F + 16. It writes feedback words f1 to
f1 + 511 into positions 0 to 511 of the feedback RAMs, reference words
2f1 - D to 2f1 - D + 1023 into positions 0 to 1023 of the reference RAMs, and
reference words 2f1 - D - 3 to 2f1 - D - 1 into the prologue registers
(positions -3 to -1), one set per band. Row n of band b uses feedback position
n and reference positions 2n - m for m = 0 to 3, so positions -3 to 1022 are
used for every ROWS from 64 to 512. The model asserts this for every tap.

A search or window is abandoned, and ``FLAGS.capture_abandoned`` set, when a
restart event falls inside it, when tx_ref_valid is low in any reference word
that it takes (prologue included, ``FLAGS.ref_gap``), or when the first
reference word that it needs has already passed (``FLAGS.align_range``). An
abandoned capture ends the iteration with no coefficient write.

Memory words. Reference RAM b holds four samples a word: position p is in word
p / 4, bits 32(p mod 4) + 31 to 32(p mod 4), as ``{i[15:0], q[15:0]}``.
Feedback RAM b holds two samples a word: position p is in word p / 2, bits
32(p mod 2) + 31 to 32(p mod 2), as ``{2'b s, i[13:0], 2'b s, q[13:0]}`` (each
part sign-extended to 16 bits).

Numerics
--------

All rounding is "add half the dropped weight, then shift right
arithmetically", written rnd(v, k) = (v + 2^(k-1)) >>> k. sat(v, n) clamps v to
the signed n-bit range and usat(v, n) to 0 to 2^n - 1.

Basis terms. For reference sample x of band b (16-bit i and q) and the other
band's sample x_o at the same position:

- X = 4 x, as 18-bit i and q (LSB 2^-17)
- a = usat(rnd(i^2 + q^2, 13), 18), unsigned with LSB 2^-17; a_o alike for x_o
- envelopes: E(1,0) = a, E(0,1) = a_o, E(2,0) = usat(rnd(a a, 17), 18),
  E(1,1) = usat(rnd(a a_o, 17), 18)
- term(0,0) = X, and term(p,q) = sat(rnd(X E(p,q), 17), 18) for each of i
  and q

Term t = 5m + k for tap m (0 to 3, sample position 2n - m) and envelope k in
the order (0,0), (1,0), (0,1), (2,0), (1,1). Term 0 is the linear term.

Error. For feedback sample y (14-bit i and q) and the gain g of its band
(16-bit i and q, LSB 2^-14) against reference x at position 2n:

- e_i = sat(rnd(y_i g_i - y_q g_q, 10) - 4 x_i, 18)
- e_q = sat(rnd(y_i g_q + y_q g_i, 10) - 4 x_q, 18)

The row of band b for sample n is the 20 terms followed by e as column 20,
each an 18-bit complex value (36 bits, ``{i[17:0], q[17:0]}``).

Residuals. The residual RAM holds ``{e_i[17:2], e_q[17:2]}`` for row n of band
b at index 2n + b: word index / 4, bits 32(index mod 4) + 31 to
32(index mod 4). The residual energy of band b is
usat((sum over rows of e_i^2 + e_q^2) >> 16, 32).

R factor. Each band has R, 20 x 20 upper triangular with a real diagonal, and
the right-hand side z, 20 complex values. Element (k, j) for j = k to 19 is
R, and (k, 20) is z. Elements are held one a 64-bit word, ``{re[31:0],
im[31:0]}``, signed, with LSB 2^-25. The rotation numerics of the boundary and
internal cells are defined by ``model/qr_numerics.py`` and given in the QR
section below.

Damping rows. After the data rows, each band folds 20 damping rows. Damping
row k has the value 4 LAMBDA (18-bit, LSB 2^-17) in column k and zero
elsewhere, column 20 included. LAMBDA is sqrt(lambda) in unsigned Q1.15; its
least value is 64 (the interface document gives the clamp).

Back-substitution. For each band and k from 19 down to 0, with d complex,
32-bit i and q, LSB 2^-24:

   N_k = z_k 2^24 - sum over j = k+1..19 of r_kj d_j   (LSB 2^-49, exact)

   d_k = sat(trunc(N_k / r_kk), 32) for each of re and im

where trunc rounds toward zero. Where r_kk is 0, d_k is 0 and
``FLAGS.zero_diag`` is set.

Update. For each term, with the coefficient c in 16-bit i and q (LSB 2^-14)
and MU unsigned 16-bit (LSB 2^-15):

   c' = sat(c - rnd(MU d, 25), 16) for each of i and q

Coefficient store and actuator port
-----------------------------------

The store holds the current set (what the actuator is taken to hold) and the
pending set, 40 coefficients each (band 0 terms 0 to 19, band 1 terms 0 to
19). After an update the pending set is written to the actuator in that order,
one coefficient per clk_tx cycle with tx_coef_strobe high, addr[5] the band
and addr[4:0] the term, then tx_coef_swap high for one clk_tx cycle with the
strobe low. The swap is its own FIFO entry. The pending set becomes current
when the clk_core side sees that the swap has left the clk_tx port.

The write side of the coefficient FIFO leaves reset 16 core cycles after the
core sees tx_rst_n end, so that the clk_tx side is out of reset first and
the pointers meet at zero. A write or store_write command while that side is
still in reset is refused and raises ``FLAGS.write_abandoned``. The solver
ignores a start while a write is pending, and the store ignores register
writes while the solver runs. A COEF write marks the store out of step.
Terms 20 to 31 of each band (0x150 to 0x17C, 0x1D0 to 0x1FC) map nothing.

After rst_core_n the current set is the identity (term 0 of each band is
1.0, that is 16384 + 0j, and the rest 0) and the store is out of step with the
actuator. It is also marked out of step by every tx_rst_n and by an abandoned
write. No iteration starts while it is out of step. Software brings it back in
step either by writing all 40 coefficients over APB and then
``CTRL.store_in_step``, or by ``CTRL.store_write``, which writes the current
set to the actuator with a swap and brings the store in step when that swap
is confirmed.

Iteration
---------

The sequencer runs an iteration as:

1. Wait until no coefficient write is pending and the last swap has been
   confirmed.
2. Load the clk_core shadows of the control registers.
3. Wait SETTLE core cycles, so that the amplifier output of the new
   coefficients has reached the feedback.
4. Delay search, unless OPTIONS.reuse_delay is set and the delay is valid.
5. Window capture.
6. Fold ROWS data rows of each band, the bands interleaved, then 20 damping
   rows of each band.
7. Back-substitution and update of both bands.
8. Coefficient write and swap.
9. Status snapshot to the APB side and the done interrupt.

A start runs ITERATIONS iterations back to back (0 runs until CTRL.stop). A
run ends, with no further event, when the store is out of step at step 1. The
shadows load only in step 2, so a register write during an iteration takes
effect at the next one.

An iteration waits in its search or capture until the feedback stream runs.
CTRL.stop does not end it, but fb_rst_n or tx_rst_n abandons it.

QR array
--------

Rows fold into R by complex Givens rotations, one boundary cell and
``ROT_CELLS`` internal cells, with the bands interleaved and four rows in
flight. The loop from an internal cell's rotated output through the boundary
cell and back is 17 cycles (R-RAM read 2, sum of squares 2, normalize 1,
reciprocal square root 3, rotation multiply and broadcast 3, internal cell 6).
A zero row element gives the identity rotation (c = 1, s = 0). The numerics,
the schedule, the R-RAM address map and the port rules are given in the QR
array document (``doc/qr.rst``). With two cells a 512-row fold takes 112.2
core cycles a row in the cycle model, and the testbench measures 112.4.

Scan
----

Scan is mux-D with the kit's SDFH and SDFL flops, inserted after synthesis and
stitched by location after the first global placement into 20 chains: 17 in
clk_core and one each in fb_clk, clk_tx and pclk, so no chain crosses a clock
tree. Negative-edge flops come first in their chain, next to scan_in, and the
positive-edge flops follow. No chain ends on a synchronizer's first stage, and
the reset synchronizers are not scanned. In shift mode the chip drives the
100 MHz shift clock on all four clock ports, with scan_en = 1 and
scan_mode = 1.

Floorplan and clocking
----------------------

The die is sized for a starting utilization of 52%, over the standard cells
and macros of the scan netlist that placement starts from (tap cells not
counted), and a width of 1.5 times the height. The five capture and residual
RAMs stand in four columns behind a 20 um west strip that holds the feedback
pins and the capture flops, and the four R RAMs face the QR array in the
east. Signal routing uses M2 to M7, with vertical blockage stripes keeping a
third of the M7 tracks free for the chip's routes across the block. M8 and
M9 carry power alone, fed from bumps every 50 um. The derivation, the macro
positions and the grid are in the floorplan document (``doc/floorplan.rst``).

clk_core enters on the south edge and drives one balanced tree to every flop,
clock gate and SRAM clock pin. The 16 feedback capture flops are driven by one
strong buffer (BUFx12f) placed beside them, and each lane reaches its two
flops through one small port buffer (BUFx2), so clock and data each pass one
cell from the pin. The rest of the feedback domain is driven by a second
buffer with a tree of its own. clk_tx and pclk have small trees near their
edges.

RTL freeze
----------

The RTL is frozen at commit 630d8d9, the last change to rtl/. An RTL change after
it needs a reason from a report, a review or a failing test, and is recorded
in ``runs/``.

Release 1.1
-----------

Release 1.1 adds the fault interrupt (FAULT_ENABLE, IRQ_STATUS.fault and
IRQ_ENABLE[2]) and reads ID 4450_4402. The ports are unchanged. The change is
made as an ECO on the routed database of release 1.0, so rtl/ and tb/ stay as
frozen and still rebuild that database. The RTL and testbench change is kept
as patches in ``eco/`` (``rtl.patch``, ``tb.patch`` and ``tests.patch`` for
the register unit bench). ``make eco-src`` applies them to a copy under
``build/eco/src`` and stops on any hunk that does not apply exactly, and
``make eco-function`` runs the lock, design and bench checks of the ECO
sign-off configuration on that copy. ``make eco`` synthesizes the copy and
runs the ECO stage on the released database, and ``make signoff`` judges
both layouts.

The change lies in ``dpd_apb_regs`` alone. The fault event takes a third bit
of the existing clk_core to pclk event handshake, so no crossing, clock or RAM
is added. FAULT_ENABLE is a core register behind the register bridge, which
keeps its 12 bits out of the configuration copy. From the RTL we estimated
the added logic as follows, before the patched RTL was synthesized:

.. list-table::
   :header-rows: 1

   * - logic
     - clock
     - flip-flops
     - gates (estimate)
   * - FAULT_ENABLE with its write enable and reset
     - clk_core
     - 12
     - 27
   * - newly set detection and OR of 12 bits
     - clk_core
     - 0
     - 35
   * - third event bit, pending and held
     - clk_core
     - 2
     - 6
   * - IRQ_STATUS, IRQ_ENABLE and event bit 2, irq
     - pclk
     - 3
     - 8
   * - address decode and read multiplexers
     - both
     - 0
     - 20
   * - total
     -
     - 17
     - about 100

About 120 cells is 0.13% of the 92,468 cells of release 1.0. The release's
synthesis script then gave 343 more cells for the patched RTL (92,820
against 92,477, the nine macros included) and exactly the 17 new registers
(run ``eco_r1``). Synthesis reworks the whole netlist, so the difference in
count is larger than the change itself. The ECO copied 421 cells of the
changed cones into the released layout (``runs/eco_r1.rst``). The detection
adds about five gate levels between registers in clk_core, from the flag
strobes, FLAGS, its clear and FAULT_ENABLE into the pending event bit.

