Reference model run
===================

The model checks ran and the testbench cases were generated with the
bit-exact fold and the cycle model of the array in ``model/``. The checks
ran on one pinned core and the generation on two worker processes pinned to
two cores:

.. code-block:: sh

   cd model
   taskset -c 14 python3 check_model.py
   taskset -c 12,13 python3 gen_cases.py --verify --out ../build/model/cases_verify
   taskset -c 12,13 python3 gen_cases.py

``check_model.py`` ended with ``CHECK PASS`` in 32 s. The generation took
about 5 min, and 9 min 22 s with ``--verify``.

Accuracy and convergence
------------------------

Both loops start from the identity set on the amplifier model, with ROWS 512,
LAMBDA 1024, MU 0.5 and TAU 7, and each runs its own closed loop. The fixed
point loop plays the 14-bit feedback of its own quantized set through the
bit-accurate iteration. The float64 loop plays the unquantized receiver
output through the float iteration. Set k is the set after k iterations.
NMSE is the error of y g against the reference over the whole period.

.. list-table::
   :header-rows: 1

   * - set
     - resid band 0 / 1
     - NMSE fixed (dB)
     - NMSE float (dB)
     - coefficient error (dB)
   * - 0
     - 33465 / 29963
     - -24.2 / -24.6
     - -24.2 / -24.6
     -
   * - 1
     - 7761 / 8762
     - -30.6 / -29.9
     - -30.6 / -29.9
     - -56.9 / -54.2
   * - 2
     - 1804 / 2574
     - -36.9 / -35.3
     - -36.9 / -35.3
     - -57.4 / -54.4
   * - 3
     - 424 / 761
     - -43.2 / -40.6
     - -43.1 / -40.6
     - -55.1 / -57.5

The coefficient error is the norm of the difference between the fixed-point
and float64 sets, relative to the float64 set. It stays near -54 dB, well
below the check's limit of -40 dB, so the fixed-point formats cost nothing
visible in the linearization after three iterations. The residual energy
falls by about 4 times per iteration in both bands, as MU 0.5 gives. The
search found delay 7 in every iteration.

Tap range and schedule
----------------------

Every tap position for every even ROWS from 64 to 512 lies in -3 to 1022, and
the window capture refuses a delay outside 0 to 15. The cycle model of the
array was run on the workload's own rows of the first iteration:

.. code-block:: text

   ROT_CELLS 2: fold_cycles 114904, row_cycles 112.21, loop 17 cycles, R equals fold_band
   ROT_CELLS 1: fold_cycles 215209, row_cycles 210.17, loop 17 cycles, R equals fold_band

row_cycles at ROT_CELLS 2 is within the goal of 115.

To show that the check fails on a bad input, it was run with ROWS 514
included (``check_model.py --rows 64 512 514``). It reported
``FAIL tap position 1024 outside -3..1022`` and ``CHECK FAIL``, and exited
with 1.

Cases
-----

A first generation with 4 LSB of margin failed its own verification in the
workload case. A window start halfway between two of the 24 solved starts
fell 5 LSB outside the range. A margin of 4 LSB and a quarter of the width
then failed in the short case, which had 128 starts (123% of the margin
used). Both runs used an earlier revision of the fold numerics. The model went to 32
starts for 512 rows (up to 256 for shorter folds) and a margin of 4 LSB and
half the width, on residual ranges as well.

.. list-table::
   :header-rows: 1

   * - case
     - starts
     - widest range, last iteration (LSB)
     - margin used by the halfway starts
   * - workload
     - 32
     - 89
     - 33%
   * - delay_min
     - 32
     - 31
     - 33%
   * - delay_max
     - 32
     - 32
     - 42%
   * - short
     - 256
     - 546
     - 43%
   * - silent_band
     - 128
     - 468
     - 36%
   * - zero_lead
     - 65
     - 77
     - 25%

Every search at every start and count offset found TAU plus the offset, and
no fold gave a zero diagonal. The boundary cell's numerics changed during
this work (the sum of squares is now taken on the grid of x), so every case
and figure above was made again after that change. Two generations then
wrote identical files (compared by checksum), and ``tests/cases`` holds
1.0 MB.

Not checked
-----------

- The verification covers the first iteration only. Later ranges rest on the
  interval bound from the earlier range and the steps found.
- The cases and the figures above depend on the fold's numerics. They must be
  generated again whenever those change.
- Output is repeatable on one numpy version. Another version may round the
  float amplifier model differently and change single feedback words.
- No case exercises a search that lands in the zero lead, a zero diagonal,
  or a saturated coefficient.
