#!/usr/bin/env python3
"""Vectors for the back-substitution unit testbench, from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import dpd_numerics as nm  # noqa: E402

TERMS = nm.TERMS
COLUMNS = nm.COLUMNS
R_MAX = (1 << 31) - 1
R_MIN = -(1 << 31)


def random_r(rng, diag_range, off_range, z_range, negative_diag=0.0):
    """Upper-triangular R with a real diagonal and z in column 20."""
    r = [[(0, 0)] * COLUMNS for _ in range(TERMS)]
    for k in range(TERMS):
        diag = rng.randint(*diag_range)
        if rng.random() < negative_diag:
            diag = -diag
        r[k][k] = (diag, rng.randint(R_MIN, R_MAX))
        for j in range(k + 1, TERMS):
            r[k][j] = (rng.randint(-off_range, off_range), rng.randint(-off_range, off_range))
        r[k][TERMS] = (rng.randint(-z_range, z_range), rng.randint(-z_range, z_range))
    return r


def full_range_r(rng):
    """Every element anywhere in 32 bits, with the extremes mixed in."""
    def value():
        pick = rng.random()
        if pick < 0.1:
            return R_MIN
        if pick < 0.2:
            return R_MAX
        return rng.randint(R_MIN, R_MAX)
    r = [[(0, 0)] * COLUMNS for _ in range(TERMS)]
    for k in range(TERMS):
        for j in list(range(k, TERMS)) + [TERMS]:
            r[k][j] = (value(), value())
    return r


def random_coefficients(rng, limit):
    return [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(TERMS)]


def make_cases(rng):
    well = ((1 << 27), (1 << 30))
    cases = []

    # well-conditioned, positive diagonal
    for _ in range(3):
        cases.append(([random_r(rng, well, 1 << 26, 1 << 28) for _ in range(2)],
                      [random_coefficients(rng, 1 << 14) for _ in range(2)],
                      rng.randint(1, 0xFFFF)))

    # well-conditioned, some negative diagonals
    cases.append(([random_r(rng, well, 1 << 26, 1 << 28, 0.4) for _ in range(2)],
                  [random_coefficients(rng, 1 << 14) for _ in range(2)],
                  0x4000))

    # zero diagonals in both bands
    r = [random_r(rng, well, 1 << 26, 1 << 28) for _ in range(2)]
    for band, k in ((0, 7), (1, 0), (1, 19)):
        r[band][k][k] = (0, rng.randint(R_MIN, R_MAX))
    cases.append((r, [random_coefficients(rng, 1 << 14) for _ in range(2)], 0x2000))

    # small diagonals: d saturates at 32 bits, c' at 16 bits
    r = [random_r(rng, (1, 1 << 12), 1 << 30, R_MAX, 0.5) for _ in range(2)]
    coefficients = [[(rng.choice((32767, -32768, rng.randint(-32768, 32767))),
                      rng.choice((32767, -32768, rng.randint(-32768, 32767))))
                     for _ in range(TERMS)] for _ in range(2)]
    cases.append((r, coefficients, 0xFFFF))

    # every element over the full 32-bit range
    cases.append(([full_range_r(rng) for _ in range(2)],
                  [random_coefficients(rng, 32767) for _ in range(2)],
                  rng.randint(0, 0xFFFF)))

    # a silent band: R all zero in band 1
    r = [random_r(rng, well, 1 << 26, 1 << 28),
         [[(0, 0)] * COLUMNS for _ in range(TERMS)]]
    cases.append((r, [random_coefficients(rng, 1 << 14) for _ in range(2)], 0x0800))

    # quotients at the 32-bit limits, with diagonals of both signs
    edges = [-(1 << 30), 1 << 30, -(1 << 30) - 1, (1 << 30) - 1, 0, R_MIN, R_MAX]
    r = []
    for diag in (1 << 23, -(1 << 23)):
        band = [[(0, 0)] * COLUMNS for _ in range(TERMS)]
        for k in range(TERMS):
            band[k][k] = (R_MIN if k == 3 else diag, 0)
            band[k][TERMS] = (edges[k % len(edges)], edges[(k + 3) % len(edges)])
        r.append(band)
    cases.append((r, [random_coefficients(rng, 32767) for _ in range(2)], 0xFFFF))

    # mu of zero leaves the set unchanged
    cases.append(([random_r(rng, well, 1 << 26, 1 << 28) for _ in range(2)],
                  [random_coefficients(rng, 32767) for _ in range(2)],
                  0))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the .hex files")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)
    cases = make_cases(rng)

    r_lines, current_lines, mu_lines, d_lines, pending_lines, flag_lines = [], [], [], [], [], []
    for r_bands, coefficients, mu in cases:
        flags = 0
        for band in range(2):
            r = r_bands[band]
            d, zero_diag = nm.back_substitute(r)
            pending = nm.update(coefficients[band], d, mu)
            flags |= int(zero_diag) << band
            for k in range(TERMS):
                for j in range(COLUMNS):
                    r_lines.append("%016x" % nm.r_word(r[k][j] if j >= k else (0, 0)))
            for t in range(TERMS):
                current_lines.append("%08x" % nm.pack_iq(coefficients[band][t]))
                d_lines.append("%016x" % nm.pack_iq(d[t], 32))
                pending_lines.append("%08x" % nm.pack_iq(pending[t]))
        mu_lines.append("%04x" % mu)
        flag_lines.append("%x" % flags)

    files = {
        "r.hex": r_lines,
        "current.hex": current_lines,
        "mu.hex": mu_lines,
        "d.hex": d_lines,
        "pending.hex": pending_lines,
        "flags.hex": flag_lines,
        "cases.hex": ["%02x" % len(cases)],
    }
    for name, lines in files.items():
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("%d cases in %s" % (len(cases), args.out))


if __name__ == "__main__":
    main()
