Deneb-DPD reference model
=========================

The reference model is written in Python (numpy) and lives in ``model/``. It
has a bit-accurate part, which computes what the block computes from the same
input words, and a float64 part, which gives the accuracy that the fixed-point
formats should reach. The bit-accurate part is the source of the unit
vectors and of the expected coefficient writes of the top-level testbench.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``dpd_numerics.py``
     - integer numerics of the error and basis unit and the solver: rnd,
       sat, usat, envelope, basis row, error, E(d) and the delay choice,
       residual word and energy, back-substitution, update, word formats
   * - ``qr_numerics.py``
     - boundary and rotation cells, fold of one band with its damping rows
   * - ``qr_schedule.py``
     - cycle model of the array's schedule, R-RAM ports included
   * - ``pa_model.py``
     - stimulus, float actuator and the dual-band amplifier and receiver
   * - ``dpd_model.py``
     - search and window captures in arrival counts, one bit-accurate
       iteration, one float64 Gauss-Newton iteration
   * - ``gen_cases.py``
     - testbench cases in ``tests/cases/``
   * - ``check_model.py``
     - accuracy, convergence, tap range and schedule checks

Iteration
---------

The bit-accurate iteration follows the specification step by step. The
search capture is taken at feedback count f0 and E(d) is formed for d = 0 to
15. The window capture at count f1 with the found delay D fills the two
reference windows, the prologues and the feedback windows. Rows are formed
for n = 0 to ROWS - 1 and folded by ``qr_numerics.fold_band``, which appends
the damping rows. Each band is then solved and updated, and the 40
coefficient writes are listed in port order.

Counts are modelled with an offset between the two streams. Feedback count f
is feedback stream sample f and reference count r is reference stream sample
r + offset, so a stream in which feedback sample j belongs to reference
sample 2j - TAU shows the delay TAU + offset. The offset stands for the phase
between the two streams when the counts restart.

Every tap position 2n - m is checked against -3 to 1022 when a row is formed,
and the window capture refuses a delay outside 0 to 15. ``check_model.py``
runs the same check for every even ROWS from 64 to 512 and every delay.

The float64 iteration uses the same reference samples, the unquantized
receiver output and the same gain, LAMBDA and MU, and solves the stacked
damped least-squares problem directly.

Decisions on the numerics
-------------------------

Where the specification leaves a detail open, the model decides as follows.
The RTL must do the same.

- E(d) uses the same error as the rows, band gain included.
- The prologue of band b holds position -1 in ``prologue_b[31:0]``, -2 in
  ``[63:32]`` and -3 in ``[95:64]``.
- The damping element is sat(4 LAMBDA, 18). A LAMBDA of 32768 or more
  therefore gives 131071 (just under 1.0).
- Back-substitution divides by the real part of r_kk. The array keeps the
  imaginary part of a diagonal at zero and the diagonal never negative.
- The saturated d_j is used in the sums of later rows k.
- The residual word takes e[17:2] without rounding. The residual energy
  shifts the exact sum right by 16 without rounding.

Amplifier model
---------------

The actuator output of band b is u_b(n) = sum over t of c_t phi_t(x), with
the 20 basis terms of the specification evaluated in float. The amplifier of
band b, with o the other band, is

   y_b(n) = sum over m = 0..2 of [ h_m u_b(n-m) + a_m u_b(n-m) |u_b(n-m)|^2
   + b_m u_b(n-m) |u_o(n-m)|^2 ] + f u_b(n) |u_b(n)|^4

and the receiver output is G_b y_b(n), quantized to 14 bits (LSB 2^-13).
Feedback sample j is the receiver output for reference sample 2j - TAU. The
GAIN register of band b is 1 / G_b rounded to the register format.

.. list-table::
   :header-rows: 1

   * - parameter
     - band 0
     - band 1
   * - h_0, h_1, h_2
     - 1, 0.08 at 0.6 rad, 0.03 at 2.74 rad
     - 1, 0.06 at 3.44 rad, 0.04 at 1.1 rad
   * - a_0, a_1
     - 0.10 at 3.49 rad, 0.02 at -1.0 rad
     - 0.08 at 2.89 rad, 0.025 at 0.5 rad
   * - b_0, b_1
     - 0.06 at 3.34 rad, 0.015 at 0.7 rad
     - 0.05 at 2.74 rad, 0.01 at -0.2 rad
   * - f
     - 0.03 at 3.34 rad
     - 0.02 at 2.84 rad
   * - G_b
     - 0.8 at -0.5 rad
     - 0.7 at 0.9 rad

a_2 and b_2 are zero. The compression is mild, about 0.5 dB at the peak
envelope of the stimulus.

The stimulus of each band is complex noise, flat over the middle 35% of the
reference rate with the DC bin removed, periodic with 4,096 samples, scaled
to an rms of 0.25 (-12 dBFS) and quantized to 16 bits. The seed of band b is
2 seed + b. The peak of the first case is 22,596 (-3.2 dBFS).

Cases
-----

``gen_cases.py`` writes each case from its seed. Bank 0 of the feedback is
the amplifier output for the identity set. For iteration k the bit-accurate
iteration is solved on bank k - 1 at several window starts spread evenly over
the period (32 for 512 rows and more for shorter folds, up to 256), each at
the count offsets that give D = TAU - 2 to TAU + 2 within 0 to 15. The search
opens 80 feedback samples before the window. The case fails to generate if
any search finds a delay other than TAU + offset, so every range assumes a
correct search.

The step d does not depend on the current set, and the update is monotonic
in both c and d, so the range of iteration k is bounded from the range of
iteration k - 1 and the least and largest step found. The range therefore
holds for any set that the block reached in the earlier iterations. Every
coefficient and residual range is then widened on each side by 4 LSB and
half its width, because the block's window can open at any of the 2,048
feedback positions and only some of them are solved. Bank k is the amplifier
output for the set that the first window start gives after iteration k.

``gen_cases.py --verify`` solves the first iteration again at starts halfway
between the generation's starts and fails if any lies more than the margin
outside the range. The file formats and the list of cases are given with the
cases (``tests/cases/README.rst``).

In the zero_lead case the feedback is zero for samples 7 to 68 of the period
(reference samples 5 to 127). A window can start on these zero rows, but a
search capture with more than half of its 64 samples in them finds d = 0,
and its window is then misaligned. Such starts are left out of the ranges,
so the testbench must open the search elsewhere in that case.
