Deneb-DPD interface
===================

This document gives what is seen at the ports and registers of
``deneb_dpd``, fully enough to verify the block from. Word formats and the
numerics are in the specification (``doc/plan.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - dir
     - clock
     - description
   * - W
     - ``fb_clk``
     - in
     -
     - forwarded DDR feedback clock, 491.52 MHz
   * - W
     - ``fb_lane[6:0]``, ``fb_frame``
     - in
     - fb_clk, both edges
     - 983.04 Mb/s, valid 250 ps before and after each edge at the pins
   * - W
     - ``fb_rst_n``
     - in
     - async
     - feedback-domain reset, active low
   * - N
     - ``clk_tx``
     - in
     -
     - actuator sample clock, 245.76 MHz
   * - N
     - ``tx_rst_n``
     - in
     - async
     - actuator-domain reset, active low
   * - N
     - ``tx_ref_data[63:0]``, ``tx_ref_valid``
     - in
     - clk_tx
     - reference samples, band 0 in [31:0], band 1 in [63:32]; input delay
       1.8 ns
   * - N
     - ``tx_coef_data[31:0]``, ``tx_coef_addr[5:0]``, ``tx_coef_strobe``,
       ``tx_coef_swap``
     - out
     - clk_tx
     - coefficient write port, ``{i[15:0], q[15:0]}``; addr[5] band,
       addr[4:0] term; output delay 1.6 ns
   * - S
     - ``clk_core``
     - in
     -
     - main clock, 900 MHz
   * - S
     - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - S
     - ``pclk``, ``presetn``
     - in
     -
     - APB clock, 100 MHz, and its reset, active low
   * - S
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``
     - in
     - pclk
     - APB3 requester side; input delay 5.0 ns
   * - S
     - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``, ``irq``
     - out
     - pclk
     - APB3 completer side and interrupt (active high, level); output delay
       5.0 ns
   * - S
     - ``scan_en``, ``scan_mode``, ``scan_in[19:0]``
     - in
     - scan_clk
     - scan controls, low in functional mode
   * - S
     - ``scan_out[19:0]``
     - out
     - scan_clk
     - chain outputs, low in the RTL until stitched

All outputs are registered in their clock's domain. ``apb_prdata`` is zero
whenever ``apb_pready`` is low or the access is a write.

Actuator port
-------------

After an iteration's update, the block writes 40 coefficients and one swap,
each in its own clk_tx cycle: band 0 terms 0 to 19 (addr 0 to 19), band 1
terms 0 to 19 (addr 32 to 51), each with ``tx_coef_strobe`` high for one cycle,
then ``tx_coef_swap`` high for one cycle with the strobe low. Cycles with
neither strobe nor swap may fall between them. ``tx_coef_data`` and
``tx_coef_addr`` are zero when the strobe is low. The actuator is expected to
write the coefficients into its inactive bank and to exchange banks at the
swap. Neither strobe nor swap is asserted from the third clk_tx edge after
tx_rst_n or rst_core_n falls until the clk_tx side has left reset, because the
reset reaches the port registers through the synchronizer's two plain stages.
A write sequence that tx_rst_n or rst_core_n interrupts is not
resumed, and no swap follows it.

APB transfers
-------------

APB3 with wait states. ``apb_pready`` is low in the setup phase and while the
APB logic is in reset. An access is accepted only once presetn's internal
reset has released (four pclk edges after presetn rises). A setup phase that
falls before then is held and completes after the release.

These accesses complete in the first access cycle:

- an access to a register in the pclk domain
- a read of CTRL, which reads 0 with ``apb_pslverr`` low
- a write to a read-only register, which is ignored
- an access to an address that maps nothing, which reads zero and ignores a
  write
- a core access while clk_core is in reset, as seen in pclk, which has no
  effect

The last three end with ``apb_pslverr`` high. An address whose bits [1:0] are
not 0 maps nothing.

Accesses that need clk_core (marked "core" below) take 6 to 12 pclk cycles,
setup phase included. They wait until every configuration copy on its way to
clk_core has arrived (see the configuration registers below). Right after
configuration writes they take up to 17 at the rated clocks (five back-to-back
SETTLE writes and then a FLAGS read take 17). Right after rst_core_n ends,
when every copy is sent again, they take up to 13, and up to 19 behind
configuration writes. A core access that is still waiting when pclk sees
clk_core enter reset ends at once, with ``apb_pslverr`` high.

Registers
---------

Byte addresses, 32-bit registers, reset values in hexadecimal.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 4450_4402
     - block identifier and revision; 4450_4401 in release 1.0
   * - 0x004
     - CTRL
     - WO, core
     - 0
     - [0] start, [1] stop, [2] store_write, [3] store_in_step; each bit
       written 1 issues that command once; reads 0
   * - 0x008
     - STATUS
     - RO, core
     - 0
     - [0] busy, [1] in_step, [2] delay_valid, [3] write_pending,
       [7:4] phase (0 idle, 1 wait_swap, 2 settle, 3 search, 4 capture,
       5 fold, 6 solve, 7 write), [23:8] iterations ended since start,
       with or without a write (each counts toward ITERATIONS)
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] done (an iteration ended, with or without a write),
       [1] abandoned (an iteration ended without a complete write and
       swap),
       [2] fault (an enabled FLAGS bit became set, release 1.1)
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - [2:0] enables for IRQ_STATUS ([1:0] in release 1.0); irq = OR of
       enabled status bits
   * - 0x014
     - ROWS
     - RW
     - 0000_0200
     - [9:0] rows a band (64 to 512); a write whose whole 32-bit value is
       outside that range is clamped and sets FLAGS.rows_clamped; bit 0 is forced to 0
   * - 0x018
     - LAMBDA
     - RW
     - 0000_0400
     - [15:0] sqrt(lambda), unsigned Q1.15; a write whose [15:0] is below 64
       is clamped to 64 and sets FLAGS.lambda_clamped
   * - 0x01C
     - MU
     - RW
     - 0000_4000
     - [15:0] step size mu, unsigned Q1.15
   * - 0x020
     - GAIN0
     - RW
     - 4000_0000
     - band 0 gain, [31:16] i, [15:0] q, signed, LSB 2^-14
   * - 0x024
     - GAIN1
     - RW
     - 4000_0000
     - band 1 gain, as GAIN0
   * - 0x028
     - SETTLE
     - RW
     - 0000_0100
     - [15:0] core cycles between the swap and the capture
   * - 0x02C
     - ITERATIONS
     - RW
     - 0000_0001
     - [7:0] iterations a start runs; 0 runs until CTRL.stop
   * - 0x030
     - OPTIONS
     - RW
     - 0
     - [0] reuse_delay: skip the search while the delay is valid
   * - 0x040
     - DELAY
     - RO, core
     - 0
     - [3:0] delay d found by the last search, [8] valid
   * - 0x044
     - RESID0
     - RO, core
     - 0
     - residual energy of band 0 in the last fold
   * - 0x048
     - RESID1
     - RO, core
     - 0
     - residual energy of band 1
   * - 0x04C
     - FOLD_CYCLES
     - RO, core
     - 0
     - [23:0] core cycles from the first data row entering the array to the
       last data row leaving it. It counts during a fold and holds its
       total until the next fold starts. The total depends on ROWS and
       ROT_CELLS alone (115,086 at ROWS = 512 with two cells).
   * - 0x050
     - FLAGS
     - RW1C, core
     - 0
     - sticky: [0] lambda_clamped, [1] rows_clamped, [2] zero_diag_0,
       [3] zero_diag_1, [4] capture_abandoned, [5] ref_gap, [6] align_range,
       [7] stream_fault (a feedback or reference word arrived with its
       fault bit, in any phase), [8] write_abandoned, [9] store_busy,
       [10] resid_busy, [11] start_refused
   * - 0x054
     - FAULT_ENABLE
     - RW, core
     - 0
     - [11:0] one enable for each FLAGS bit (release 1.1)
   * - 0x060
     - RESID_ADDR
     - RW, core
     - 0
     - [9:0] residual index 2n + b; increments after each RESID_DATA read,
       wrapping from 1023 to 0
   * - 0x064
     - RESID_DATA
     - RO, core
     - undefined
     - residual at RESID_ADDR, ``{e_i[17:2], e_q[17:2]}``; an entry that no
       fold has written reads an undefined value
   * - 0x100 to 0x14C
     - COEF0[0..19]
     - RW, core
     - identity
     - band 0 term t at 0x100 + 4t, ``{i[15:0], q[15:0]}``, current set
   * - 0x180 to 0x1CC
     - COEF1[0..19]
     - RW, core
     - identity
     - band 1 term t at 0x180 + 4t

Configuration registers (ROWS to OPTIONS) are held in pclk and copied to
clk_core staging registers after each write and after each end of rst_core_n.
No core access, CTRL included, is passed to clk_core until every earlier
configuration write, and the copy sent after the end of rst_core_n, has
arrived there. The clk_core shadows load from the staging registers only when
an iteration starts, so a write during an iteration takes effect at the next
one. presetn alone returns the pclk copies to their reset values, but leaves
the staging registers, the shadows and a running iteration untouched; the
copies are not sent again until the next write. presetn's internal reset acts
at the third pclk edge after presetn falls, and a copy leaves pclk two edges
after the access phase of its write ends. A configuration write whose access
phase ends at the second or third edge after presetn falls is therefore
dropped, and the staging registers keep their earlier values. A write that
ends earlier, or at the first edge after presetn falls, is copied. A copy
waits for the one before it, so a write that closely follows another one can
be dropped over a longer window.

Fault interrupt
---------------

Release 1.1 adds FAULT_ENABLE and IRQ_STATUS.fault. A FLAGS bit becomes set
in a clk_core cycle in which the core sets it and it would otherwise read 0
in the next cycle, that is, it was 0 or software clears it in that cycle. If
its FAULT_ENABLE bit is 1 in that cycle, the core raises a fault event. The
fault event travels to pclk with the done and abandoned events, through the
same four-phase handshake, and sets IRQ_STATUS.fault. Events that arise in
one clk_core cycle, or while an earlier event is still crossing, arrive
together and set their IRQ_STATUS bits in the same pclk cycle. No event is
lost while both domains are out of reset.

FAULT_ENABLE is a core register. It is cleared by rst_core_n alone, and its
accesses end with ``apb_pslverr`` high while clk_core is in reset. A write
of FAULT_ENABLE and a write of FLAGS each take effect in one clk_core cycle.

A bit that stays set raises no further fault. Software should therefore read
FLAGS, clear the bits that it has handled, and then clear IRQ_STATUS.fault.
A bit that was set before its enable was written to 1 raises no fault,
because the enable only arms later sets. Software that enables a bit
should read FLAGS afterwards to find a set that came earlier.

Software can't cause FLAGS.zero_diag or FLAGS.align_range from the ports
(LAMBDA is at least 64, and both arrival counts restart together), but
their enables act as for the other bits.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - CTRL.start while busy
     - ignored, sets FLAGS.start_refused
   * - CTRL.start while the store is out of step
     - ignored, sets FLAGS.start_refused
   * - CTRL with several command bits set
     - store_in_step and store_write act first; start and stop follow two
       clk_core cycles later, so a write of 0x9 starts on a store that it
       has just marked in step. A write of 0x5, or a start right after
       store_write, is refused (FLAGS.start_refused) if the store was out of
       step, and otherwise waits for the store write's swap. A write of 0x3
       runs ITERATIONS iterations, because its stop finds the block idle.
   * - CTRL.stop
     - the running iteration finishes (write and swap included) and no
       further iteration starts; ignored when idle
   * - CTRL.store_write while busy or while a write is pending
     - ignored, sets FLAGS.store_busy
   * - COEF write while busy or while a write is pending
     - ignored, ``apb_pslverr`` high, sets FLAGS.store_busy
   * - COEF write while idle
     - writes the current set; the store stays out of step until
       CTRL.store_in_step, or until the swap of CTRL.store_write is confirmed
   * - COEF read
     - the current set, at any time; a swap that is confirmed in the same
       cycle is seen by the next read
   * - RESID_DATA read while busy
     - reads zero, ``apb_pslverr`` high, sets FLAGS.resid_busy, and
       RESID_ADDR does not move
   * - configuration write during an iteration
     - reaches the staging registers; the running iteration keeps its
       shadows
   * - FLAGS bit set by the core in the cycle that software clears it
     - the bit stays set; it counts as newly set, so with its enable it
       raises IRQ_STATUS.fault
   * - FLAGS bit set by the core one cycle before the clear, while it was
       already set
     - no fault; the clear then leaves the bit at 0
   * - FLAGS bit set by the core in the cycle that FAULT_ENABLE is written
     - judged by the new enable
   * - FAULT_ENABLE bit written to 1 while its FLAGS bit is already set
     - no fault, now or when the core sets the bit again, until software
       has cleared the bit
   * - FLAGS bit set in the cycle of a done or abandoned event
     - one event carries them all; IRQ_STATUS.fault is set in the same pclk
       cycle as done and abandoned (capture_abandoned is always set in the
       cycle of its iteration's done and abandoned events)
   * - rst_core_n
     - FLAGS and FAULT_ENABLE return to 0 and a fault still on its way to
       pclk is lost; IRQ_STATUS keeps the bits already set. A clamp written
       during the reset sets its FLAGS bit after it, with no fault
   * - presetn
     - IRQ_STATUS and IRQ_ENABLE return to 0 and a fault that arrives
       during the APB reset is lost; FLAGS and FAULT_ENABLE keep their values
   * - fb_rst_n or tx_rst_n during a search or capture
     - capture_abandoned, with its enable, raises a fault together with the
       done and abandoned events of that iteration
   * - tx_rst_n during a coefficient write
     - write_abandoned, with its enable, raises a fault
   * - fb_rst_n or tx_rst_n while idle
     - no FLAGS bit is set and no fault is raised; FAULT_ENABLE is kept
   * - rst_core_n during a coefficient write
     - no further strobe or swap; the store is the identity and out of step
   * - tx_rst_n during a coefficient write or before its swap is confirmed
     - write abandoned, FLAGS.write_abandoned, store out of step; the pending
       set is dropped
   * - fb_rst_n or tx_rst_n during a search or capture
     - capture abandoned, FLAGS.capture_abandoned, the delay is invalid;
       the iteration ends without a write and raises IRQ_STATUS.abandoned
   * - presetn during an iteration
     - the iteration runs on; IRQ_STATUS is cleared, and the done of an
       iteration that ends during the APB reset is lost
   * - tx_ref_valid low in a captured reference word
     - FLAGS.ref_gap and FLAGS.capture_abandoned; the iteration ends
       without a write
