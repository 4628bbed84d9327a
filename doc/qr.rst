QR array
========

The Givens QR array (``dpd_qr_array``, ``u_qr``) folds the rows of both bands
into one R factor and right-hand side per band. It has one boundary cell
(``u_boundary``), which turns a row element and a diagonal into the rotation
c, s and the new diagonal, and ``ROT_CELLS`` internal cells (``u_rotate_0``,
``u_rotate_1``), which apply that rotation to the rest of the row, one column
per operation. R, z and the diagonals are held in the four R RAMs. Up to four
rows are in flight, two of each band, each in a row buffer of 21 elements.

Folding a row is 20 steps. Step k takes the row's element k and the diagonal
r_kk through the boundary cell, then rotates each column j = k + 1 to 20 in an
internal cell, which reads R element (k, j), writes the new element back and
returns the new row element x_j to the row buffer. The operation on column
k + 1 goes first, because its result is the boundary's input for step k + 1.

Numerics
--------

All values are two's-complement integers. rnd and sat are those of the
specification's numerics section.

.. list-table::
   :header-rows: 1

   * - value
     - format
     - LSB
   * - row element x
     - complex, 18-bit i and q
     - 2^-17
   * - R element and z
     - complex, 32-bit re and im, one 64-bit RAM word ``{re, im}``
     - 2^-25
   * - diagonal r_kk
     - real part of its word, never negative, im held at 0
     - 2^-25
   * - rotation c
     - real, 18-bit (1.0 is 65536)
     - 2^-16
   * - rotation s
     - complex, 18-bit i and q
     - 2^-16
   * - damping element
     - sat(4 LAMBDA, 18), so LAMBDA of 32768 and above gives 131071
     - 2^-17

Boundary cell, for a diagonal r and a row element x (i and q):

1. If x is zero, the rotation is the identity: c = 65536, s = 0 and
   r_new = r. This covers r^2 + \|x\|^2 = 0 (a silent band or leading zero
   rows), so no column is erased.
2. r_c = rnd(r, 8) puts r on the grid of x (LSB 2^-17, 24 bits), and
   S = r_c^2 + x_i^2 + x_q^2, unsigned, below 2^47 (LSB 2^-34).
3. Even normalize: p is the number of leading zero bit pairs of S in 48 bits,
   N = S << 2p, so N is in [2^46, 2^48). The mantissa m = N >> 28 has 20 bits.
4. Table: for index N >> 40 (64 to 255) the seed y0 = round(2^17 / (sqrt(lo)
   + sqrt(hi))), with lo and hi the ends of the index's interval as fractions
   of 256, and its square q0 = rnd(y0^2, 14). y0 has 17 bits (LSB 2^-16) and
   q0 has 20 bits (LSB 2^-18).
5. Normalized operands: r_t = rnd(r_c << p, 5) (20 bits), x_t = rnd(x << p,
   5) for i and q (21 bits each).
6. Newton factor h = rnd(3 x 2^38 - m q0, 20) + 1 (20 bits, LSB 2^-18), and
   a = rnd(r_t y0, 17), b = rnd(x_t y0, 17) for i and q.
7. c = sat(rnd(a h, 21), 18), s = sat(rnd(b h, 21), 18) for i and q.
8. r_new = sat(rnd(c r + ((s_i x_i + s_q x_q) << 8), 16), 32).

Only c and s use r_c. The new diagonal uses the full r, so it is the same
rotation as the internal cells apply. The Newton step for a reciprocal square
root always lands below the true value. The 1 added to h cancels the mean of that error. Without it, R shrinks
by about 1e-3 over a 512-row fold.

Internal cell, for c, s, an R element r and a row element x:

- r' = sat(rnd(c r + (conj(s) x << 8), 16), 32) for re and im, with the
  products at LSB 2^-41
- r_s = rnd(r, 6) for re and im (27 bits, LSB 2^-19)
- x' = sat(rnd((c x << 2) - s r_s, 18), 18) for i and q, with the products at
  LSB 2^-35

Rounding r before the products of x' moves x' by at most 1/8 of its LSB and
takes 6 bits off four of the twelve multipliers.

With c = 65536 and s = 0 both are exact, so the identity rotation leaves R
and the row unchanged. Damping row k is zero before column k, so the array
starts it at step k and skips the identity steps before it.

``model/qr_numerics.py`` gives these as ``boundary``, ``rotate`` and
``fold_band``, and ``fold_float`` is the float64 reference. On random rows
(Gaussian parts of standard deviation 0.15, no saturation), the relative
Frobenius error of R against the float reference is 5e-5 at 64 rows and
1.5e-4 at 512 rows, and 2.8e-4 at 512 rows of standard deviation 0.01. The
norm c^2 + \|s\|^2 is within 5.2e-5 of 1 in the worst case and -6e-7 in the
mean.

Schedule
--------

Every figure of this section is measured by the cycle model
``model/qr_schedule.py``, which the RTL follows cycle by cycle. The model
carries the values with the functions above and checks that the R left in its
RAM models equals ``fold_band``, that every element is read by the rows of a
band in fold order, each after the previous row's write, and that no RAM port
is used twice in a cycle.

An operation is issued in cycle I, when its read address is in the R RAM's
address register. The scheduler decides it in cycle I - 1.

.. list-table::
   :header-rows: 1

   * - cycle
     - internal cell operation
   * - I
     - R RAM read address registered
   * - I + 1
     - RAM data out; x read from the row buffer into the operand register
   * - I + 2
     - RAM data registered; c, s read from the row's bank; cell input
       registers
   * - I + 3 to I + 7
     - partial products, sums, rounding, saturation, output register
   * - I + 8
     - x' written to the row buffer; for the first operation of a step, x' is
       the boundary input
   * - I + 9
     - R write register (the RAM writes at the end of the cycle)

The boundary input cycle is B = I + 8. The diagonal read of its step is
issued at B - 2, so the diagonal arrives registered in B. c and s reach the
scheduler at the end of B + 7, sit in the broadcast register in B + 9 and are
written into the row's c, s bank (one bank for each step parity) at the end of
B + 9. The new diagonal is in the write register in B + 11. A row start (step
0 of a data row, step k of damping row k) enters the boundary in the same
pattern, as if an operation had been issued at I.

.. list-table:: Loop budget
   :header-rows: 1

   * - stage
     - cycles
   * - R RAM read, address register to registered data
     - 2
   * - boundary: partial products and sum of r_c^2 + \|x\|^2
     - 2
   * - boundary: even normalize
     - 1
   * - boundary: table, Newton partial products, Newton sum
     - 3
   * - boundary: c, s partial products, c, s sum, broadcast register
     - 3
   * - internal cell: input register, products, sum, rounding, saturation,
       output register
     - 6
   * - total, boundary input of step k to that of step k + 1
     - 17

The scheduler decides in every cycle:

1. At most one boundary event. This is the first operation of a row's step
   (column k + 1) if one is ready, else the start of a loaded row. Rows are
   taken oldest first. Because there is one event a cycle, boundary inputs
   and diagonal reads never meet.
2. For each cell that the event left free, the oldest row with a ready
   operation for that cell. With two cells, cell j mod 2 rotates column j.
   With one cell, the columns of a step go in order.

A row's operation of step k is ready when c and s of step k are out, the
step's first operation has been issued, its column's x is back in the row
buffer (no operation on that column in flight) and its RAM read port is not
reserved. A row issues its steps in order. When the last operation of step k
is issued, the row moves to step k + 1. The first operation of step k also
needs the rule below for step k + 1, and a start needs it for its own step.

Row-to-row rule. A row may enter the boundary for step k only when the older
row of its band (if one is in flight) has issued every operation of step k.
The older row's writes of R row k, diagonal included, then land at least 5
cycles before the younger row's first read of them, so a read never meets a
write of the same address in one cycle, and the RAM's old-word read on such a
collision is never seen. The model asserts this on every read.

Port conflicts. Each RAM has one read and one write port. When a boundary
event is decided, the RAM that holds the diagonal of its step is reserved for
two cycles: I + 6 for the diagonal read and I + 10, because an operation
issued then would write in I + 19 with the diagonal write. The owning cell
takes an operation of the other band in those cycles, or of another row when
one cell serves all four RAMs.

.. list-table:: Where requests meet
   :header-rows: 1

   * - case
     - outcome
   * - cell read and diagonal read of one RAM in one cycle
     - never; the diagonal read is reserved six cycles ahead and the cell
       takes another operation
   * - cell write and diagonal write of one RAM in one cycle
     - never; the cell read nine cycles earlier is reserved
   * - two rows ready for the boundary in one cycle
     - the older row enters; the younger waits a cycle
   * - first operation and another operation ready for one cell
     - the first operation is issued
   * - read of an element in the cycle of its write
     - never, by the row-to-row rule
   * - back-substitution read while folding
     - not allowed; ``bs_rd_en`` is taken only while ``qr_busy`` is low

Rows in flight. There are four slots, allocated in turn, so slot parity is the
band and the age order runs from the next slot to be allocated. A data row
loads into its slot at one element a cycle, in the stream's column order, and
starts once complete. A damping row takes a free slot in one cycle, with the
buffer cleared. A slot is freed at the end of the cycle in which the last
operation of its row reads its x, and can be allocated in the next.

Figures at ROWS = 512 (both bands, random rows):

.. list-table::
   :header-rows: 1

   * - ROT_CELLS
     - fold_cycles
     - row_cycles
     - shortest loop
     - blocked cell-cycles
     - absorbed by another operation
   * - 2
     - 114,904
     - 112.2
     - 17
     - 15,599
     - 11,367
   * - 1
     - 215,209
     - 210.2
     - 17
     - 7,682
     - 7,664

A blocked cell-cycle is one in which a cell's oldest ready operation met a
reserved port. Each cell does 110 or 100 operations a row (even and odd
columns), so 110 is the floor with two cells. With one cell the floor is 210.
The schedule does not depend on the data, so fold_cycles is a function of
ROWS and ``ROT_CELLS`` alone.

RAM address map
---------------

RAM index is 2 x cell + band. Column j (j > k) of a band is in the RAM of cell
j mod 2, rows k = 0 to j - 1 from the column's base. Diagonals with k mod 4 =
2 are in the even-column RAM, the other 15 in the odd-column RAM, so each RAM
holds 115 elements. Addresses 115 to 127 are not used.

.. list-table::
   :header-rows: 1

   * - RAM
     - elements
     - address
   * - even (cell 0), j = 2, 4 .. 20
     - (k, j) for k < j, z in j = 20
     - j (j - 2) / 4 + k, so 0 to 109
   * - even (cell 0), diagonals k = 2, 6, 10, 14, 18
     - (k, k)
     - 110 + (k - 2) / 4
   * - odd (cell 1), j = 1, 3 .. 19
     - (k, j) for k < j
     - ((j - 1) / 2)^2 + k, so 0 to 99
   * - odd (cell 1), the other 15 diagonals
     - (k, k)
     - 100 + k - floor((k + 1) / 4)

Fold control and ports
----------------------

``fold_start`` is taken while the array is idle. The array then writes zeros
to addresses 0 to 114 of all four RAMs (115 cycles) and only then raises
``row_ready``. It takes ``2 x rows`` data rows, band 0 row 0 first, and indexes
its row buffer by ``row_col``. The band of a row follows from its place in the
stream, so ``row_band`` is not used. After the data rows it folds the 40
damping rows, band 0 and band 1 in turn for k = 0 to 19, and raises
``fold_done`` one cycle after the last write of the last row.

``fold_cycles`` counts the cycles from the one in which the first element of
row 0 is accepted to the one in which the last data row's last R write is in
the write register, both included. It is held from ``fold_done`` until the
next ``fold_start``.

While idle, ``bs_rd_en`` in cycle t reads element (``bs_rd_k``, ``bs_rd_j``)
of band ``bs_rd_band`` (j = 20 for z, j = k for the diagonal), and
``bs_rd_data`` holds it in cycle t + 3. A read can be issued in every cycle.
Elements below the diagonal are not defined.

Verification
------------

The unit testbench (``tests/unit/qr/``) streams rows made by
``make_vectors.py``, waits for ``fold_done``, compares ``fold_cycles`` with the
cycle model and reads all 460 elements through the back-substitution port,
each compared bit for bit with ``fold_band``. It uses the project's RAM
wrapper and macro model.

.. list-table::
   :header-rows: 1

   * - case
     - ROWS
     - ROT_CELLS
     - result
   * - random rows
     - 64
     - 1 and 2
     - R equal, fold_cycles 27,050 and 14,552 as the model
   * - band 1 all zero, band 0 with eight leading zero rows
     - 64
     - 1 and 2
     - R equal, fold_cycles as the model
   * - full-scale rows (saturating)
     - 64
     - 1 and 2
     - R equal, fold_cycles as the model
   * - random rows
     - 512
     - 2
     - R equal, fold_cycles 114,904 as the model
   * - band 1 all zero, band 0 with eight leading zero rows
     - 512
     - 1 and 2
     - R equal, fold_cycles 215,209 and 114,904 as the model

The bench also runs with the row stream held off in about 30 percent of the
cycles (R equal, fold_cycles then longer than the model's), with ``rst_n``
pulled low in mid-fold and a clean fold after it, and with two folds in a row
of the same rows, which checks the clear.

The same runs pass in the four-state simulator, with the datapath registers
starting unknown.

Not covered here: a ``fold_start`` while busy (ignored by design), and reads
through the back-substitution port while folding.

Size
----

Synthesis for the SS corner with LVT and SLVT cells at a 1111 ps clock, by
its own estimate of the layout:

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - of them flip-flops
   * - each internal cell
     - 11,600
     - 1,355
   * - boundary cell with its table
     - 12,400
     - 1,720
   * - scheduler, four row buffers, c, s banks, RAM port registers
     - 16,300
     - 4,880
   * - whole array, ROT_CELLS = 2
     - 53,800
     - 9,316
   * - whole array, ROT_CELLS = 1
     - 39,700
     - 7,766

The complex products s r_s and conj(s) x of the internal cell use three real
multipliers each, which give the same integers as four. The clock is met with
a few picoseconds to spare at both sizes, because synthesis trades the spare
time for area. The latest paths are the partial products of the multipliers.

The array is well above the plan's estimate of 33,000 cells. Most of it is
the multipliers (about 4,500 partial-product bits in each internal cell and
5,000 in the boundary cell) and the 3,024 row-buffer flip-flops that four
rows in flight need.
