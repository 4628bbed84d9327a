"""Vectors for the QR array testbench: rows, the expected R and fold_cycles."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))

import qr_numerics as qr  # noqa: E402
import qr_schedule as schedule  # noqa: E402


def random_row(rng, sigma):
    return [(qr.sat(int(rng.gauss(0, sigma) * 2 ** 17), 18),
             qr.sat(int(rng.gauss(0, sigma) * 2 ** 17), 18))
            for _ in range(qr.COLUMNS)]


def make_rows(case, rows, rng):
    zero = [(0, 0)] * qr.COLUMNS
    band_rows = [[], []]
    for n in range(rows):
        for band in range(2):
            if case == 'random':
                row = random_row(rng, 0.15)
            elif case == 'zero_band':
                # band 1 silent, band 0 starts with eight zero rows
                row = zero if band == 1 or n < 8 else random_row(rng, 0.15)
            elif case == 'full_scale':
                row = [(rng.choice((-1, 1)) * rng.randrange(1 << 16, 1 << 17),
                        rng.randrange(-(1 << 17), 1 << 17))
                       for _ in range(qr.COLUMNS)]
            else:
                raise ValueError(case)
            band_rows[band].append(row)
    return band_rows


def field(value, bits):
    return value & ((1 << bits) - 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--case', default='random')
    parser.add_argument('--rows', type=int, default=64)
    parser.add_argument('--lam', type=int, default=0x400)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    band_rows = make_rows(args.case, args.rows, rng)
    os.makedirs(args.out, exist_ok=True)

    with open(os.path.join(args.out, 'rows.hex'), 'w') as stream:
        for n in range(args.rows):
            for band in range(2):
                for i, q in band_rows[band][n]:
                    stream.write('%09x\n' % ((field(i, 18) << 18) | field(q, 18)))

    with open(os.path.join(args.out, 'expect.hex'), 'w') as stream:
        for band in range(2):
            r = qr.fold_band(band_rows[band], args.lam)
            for k in range(qr.TERMS):
                for j in range(k, qr.COLUMNS):
                    stream.write('%016x\n' % qr.element_word(r[k][j]))

    cycles = []
    for rot_cells in (1, 2):
        array = schedule.Array(band_rows, args.lam, rot_cells).run()
        for band in range(2):
            assert array.r_factor(band) == qr.fold_band(band_rows[band], args.lam)
        cycles.append(array.fold_cycles())
    with open(os.path.join(args.out, 'config.hex'), 'w') as stream:
        stream.write('%x\n%x\n%x\n%x\n' % (args.rows, args.lam, cycles[0], cycles[1]))
    print('%s rows %d: fold_cycles %d (1 cell) %d (2 cells)'
          % (args.case, args.rows, cycles[0], cycles[1]))


if __name__ == '__main__':
    main()
