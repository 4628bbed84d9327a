Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it. A second reading of the plan
against the requirements followed. Each finding below was fixed in the plan or
the specification, and each names the test or run that covers it. Test names
are the bench runs of ``tb/README.rst`` (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Row n took reference sample 2n + d - m with the delay inside the
       window. At ROWS = 512 that needs positions -3 to 1,037 against 1,024
       stored, and the 10-bit address wraps onto samples 4 us old.
     - high
     - The delay search runs before the windows open. The reference window
       opens at the aligned sample, with a three-sample prologue per band in
       registers, so row n uses positions 2n - m from -3 to 1,022.
     - model tap-index assertion (``runs/model.rst``); ``delay_min`` and
       ``delay_max`` at ROWS = 512
   * - R2
     - The boundary's diagonal read from a 1R1W R RAM collides with the
       owning internal cell's read of another element in the same cycle, in
       about 40 of 80 diagonal accesses a row pair.
     - medium
     - Each RAM port is a scheduled resource. The boundary has priority, the
       cell takes an operation of the other band in that cycle, and the
       diagonal write is buffered.
     - cycle model's conflict count and row_cycles (``runs/model.rst``);
       ``workload`` FIGURE row_cycles
   * - R3
     - The next capture starts before the bank swap has reached the feedback,
       so about 13 rows of a 64-row fold come from the old coefficients.
     - medium
     - The sequencer waits for the swap to leave the clk_tx port, then SETTLE
       cycles, before a capture opens.
     - ``swap_capture`` and ``workload`` (the bench's amplifier switches banks
       at the swap)
   * - R4
     - With one band silent, the boundary takes the reciprocal square root
       of zero and c = s = 0 erases later columns. lambda = 0 leaves a zero
       diagonal and back-substitution divides by zero.
     - high
     - The boundary gives c = 1, s = 0 for a zero sum. LAMBDA has a least value
       of 64 and a lower write is clamped and flagged. A zero diagonal gives a
       zero step and a flag.
     - QR unit bench (zero band, leading zero rows); ``silent`` (silent band,
       LAMBDA write of 0, window on leading zero rows)
   * - R5
     - tx_rst_n alone after the store took c - mu d, with no swap sent,
       leaves the actuator on c, and the next step overshoots. rst_core_n
       alone clears the store while the actuator keeps its converged set.
     - high
     - Current and pending sets. Pending becomes current only when its swap
       has left the port. After rst_core_n the store is the identity and out
       of step, and no iteration starts until software loads it or commands
       a full write.
     - ``reset_write``
   * - R6
     - presetn alone in a fold drops ROWS from 512 to 64 at row 300, so the
       fold never ends. A LAMBDA write lands inside the damping rows.
     - high
     - clk_core shadows load through the handshake at iteration start only,
       and an APB reset leaves them untouched.
     - ``registers``
   * - R7
     - An APB setup phase in the first pclk cycles after presetn is either
       accepted in reset or leaves the state machine waiting.
     - medium
     - pready is low while in reset, and an access that straddles the end of
       reset completes after it.
     - ``apb``
   * - R8
     - The residual RAM overlapped a reference RAM, and the west edge had no
       room for the capture fence.
     - high
     - Four macro columns alternating north and south in a capture band from
       x = 20 to 120 um, a 20 um west strip with no macro, the QR cluster to
       the east.
     - floorplan script and the CI floorplan check; layout picture
   * - R9
     - The 3% static drop is at risk at about 1.8 W/mm2 with one source point
       a bump.
     - medium
     - Bump pads modelled by their footprint on M9, M8 and M9 straps through
       every bump, denser M5 and M6 over the QR cluster, drop checked from the
       first placement. The grid was reworked twice after the drop map: M8
       straps 2 um wide every 7.14 um a net, and four more M5 pairs over each
       R RAM, widened to 408 nm after the drop map of ``final_r4``.
     - signoff ir on each layout: on ``final_r5`` it passes, VDD 1.49% and
       VSS 1.03% at 94.5 mW; the own estimate ``ir_estimate`` in ``make
       checks`` at the busiest 2 us of the workload gives 2.63% and 2.24%
       (``runs/grid_r1.rst``, ``runs/grid_r2.rst``, ``runs/grid_r3.rst``,
       ``runs/final_r5.rst``)
   * - R10
     - 1,024 residual words alone fill the 4 KB APB map.
     - medium
     - Indirect window (RESID_ADDR and RESID_DATA).
     - ``workload`` (read-back and address wrap)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The sequencer gates u_back_sub off during a fold, and tx_rst_n alone
       then clears only the clk_tx side of the coefficient FIFO. The write
       pointer gets no clock edge and stays at 2, so after release two stale
       entries (a write and a swap) reach the actuator.
     - high
     - Crossing logic and the coefficient store run on the free clock, and
       each unit clock gate is forced on while any clk_core reset is asserted.
     - ``resets`` (tx_rst_n in the search with the solver's clock gated, then a full recovery) and ``reset_write``
   * - S2
     - tx_rst_n just after the swap left the port, before the confirmation
       reached clk_core, leaves the store on the old set while the actuator
       uses the new one, and the store is still trusted.
     - high
     - Every tx_rst_n marks the store out of step, as rst_core_n does.
     - ``reset_write``
   * - S3
     - A reused delay is wrong because the capture FIFOs overflow between
       iterations and are drained, so the streams restart at a new relative
       position.
     - high
     - Both capture FIFOs are popped and counted in every cycle, on an
       ungated clock. Counts restart only on a restart event, which also
       forces a new search.
     - ``swap_capture`` (reuse_delay across iterations, search forced by a
       stream fault)
   * - S4
     - A low tx_ref_valid for one cycle shifts the reference for the rest of
       the capture without a flag.
     - medium
     - The reference count advances every clk_tx cycle, valid or not, and a
       search or capture in which valid is low is abandoned and flagged.
     - ``delay_min`` (a tx_ref_valid gap abandons the window)
   * - S5
     - Negative-edge flops at the end of a chain make the last positive-edge
       flop and the first negative-edge flop always equal, and lose the
       captured value of the first.
     - medium
     - Negative-edge flops come first in their chain, next to scan_in.
     - scan stitch script; scan shift simulation of the final netlist
       (20 chains)
   * - S6
     - A reset synchronizer's output changes just before a clk_core edge and
       reaches state bits through paths of different delay, so the sequencer
       can enter an unused state.
     - high
     - Each reset synchronizer's output passes through two more plain flops,
       so the assertion is synchronous too. The minimum reset lengths allow
       for those cycles.
     - ``resets`` and ``reset_sweep``; static timing of the synchronized
       resets
