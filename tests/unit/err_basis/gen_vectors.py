#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import dpd_numerics as nm  # noqa: E402

SEARCH_REF_POSITIONS = 144
WINDOW_REF_POSITIONS = 1024
WINDOW_FB_POSITIONS = 512
REF_WORDS = 256
FB_WORDS = 256

# PARAMETER LINES (one 128-bit word each)
PARAM_SEARCH_GAIN_0 = 0
PARAM_SEARCH_GAIN_1 = 1
PARAM_DELAY = 2
PARAM_ROWS = 3
PARAM_FOLD_GAIN_0 = 4
PARAM_FOLD_GAIN_1 = 5
PARAM_PROLOGUE_0 = 6
PARAM_PROLOGUE_1 = 7
PARAM_RESID_0 = 8
PARAM_RESID_1 = 9
PARAM_RESID_WORDS = 10
PARAM_COUNT = 11


# SAMPLES

def edge_value(rng, bits):
    """Full-scale, zero or random value of a signed field."""
    top = (1 << (bits - 1)) - 1
    choice = rng.random()
    if choice < 0.08:
        return -top - 1
    if choice < 0.16:
        return top
    if choice < 0.24:
        return 0
    return rng.randint(-top - 1, top)


def random_sample(rng, bits, edges):
    if edges:
        return (edge_value(rng, bits), edge_value(rng, bits))
    top = (1 << (bits - 1)) - 1
    return (rng.randint(-top - 1, top), rng.randint(-top - 1, top))


def quantize(value, bits):
    return nm.sat(int(round(value)), bits)


def feedback_for(x, gain, noise, rng):
    """Feedback y (14-bit) with y g close to x, so the error is small."""
    g = complex(gain[0], gain[1]) / 16384.0
    target = complex(x[0], x[1]) / 32768.0
    if abs(g) < 1e-3:
        return (0, 0)
    y = target / g
    y_i = quantize(y.real * 8192.0 + rng.gauss(0.0, noise), 14)
    y_q = quantize(y.imag * 8192.0 + rng.gauss(0.0, noise), 14)
    return (y_i, y_q)


def random_gain(rng):
    magnitude = rng.uniform(0.5, 1.5)
    angle = rng.uniform(-3.14159, 3.14159)
    value = magnitude * complex(math.cos(angle), math.sin(angle))
    return (quantize(value.real * 16384.0, 16), quantize(value.imag * 16384.0, 16))


# SEARCH CAPTURE

def search_capture(rng, delay, gains, period, noise):
    """Reference positions 0..143 and feedback 0..63 with a planted delay.

    With a period, the reference repeats every period positions, so that
    delays that differ by the period tie.
    """
    refs = []
    fbs = []
    for band in range(2):
        base = [random_sample(rng, 16, False) for _ in range(SEARCH_REF_POSITIONS)]
        if period:
            base = [base[p % period] for p in range(SEARCH_REF_POSITIONS)]
        # Keep the planted samples inside the feedback's range.
        base = [(x[0] // 2, x[1] // 2) for x in base]
        fb = []
        for i in range(nm.SEARCH_ROWS):
            x = base[2 * i - delay + nm.SEARCH_REF_OFFSET]
            fb.append(feedback_for(x, gains[band], noise, rng))
        refs.append(base)
        fbs.append(fb)
    return refs, fbs


# WINDOW CAPTURE

def window_capture(rng, rows, gains, edges):
    refs = []
    prologues = []
    fbs = []
    for band in range(2):
        ref = [random_sample(rng, 16, edges) for _ in range(WINDOW_REF_POSITIONS)]
        prologue = [random_sample(rng, 16, edges) for _ in range(3)]
        fb = []
        for n in range(WINDOW_FB_POSITIONS):
            if edges and rng.random() < 0.5:
                fb.append(random_sample(rng, 14, True))
            else:
                fb.append(feedback_for(ref[2 * n], gains[band], 40.0, rng))
        refs.append(ref)
        prologues.append(prologue)
        fbs.append(fb)
    return refs, prologues, fbs


def prologue_word(prologue):
    word = 0
    for slot, sample in enumerate(prologue):
        word |= nm.pack_iq(sample) << (32 * slot)
    return word


# FILES

def write_hex(path, words, digits, count=None):
    if count is not None:
        words = list(words) + [0] * (count - len(words))
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def write_case(directory, rng, delay, period, search_gains, search_noise, rows, fold_gains, edges):
    os.makedirs(directory, exist_ok=True)

    search_refs, search_fbs = search_capture(rng, delay, search_gains, period, search_noise)
    metrics = nm.search_metrics(search_refs, search_fbs, search_gains)
    found = nm.choose_delay(metrics)
    for band in range(2):
        write_hex(os.path.join(directory, "search_ref%d.hex" % band), nm.ref_ram_words(search_refs[band]), 32, REF_WORDS)
        write_hex(os.path.join(directory, "search_fb%d.hex" % band), nm.fb_ram_words(search_fbs[band]), 16, FB_WORDS)

    refs, prologues, fbs = window_capture(rng, rows, fold_gains, edges)
    elements = []
    errors = [[], []]
    for n in range(rows):
        for band in range(2):
            values = nm.row(refs, prologues, fbs, fold_gains[band], band, n)
            errors[band].append(values[nm.TERMS])
            for column, value in enumerate(values):
                elements.append((band << 41) | (column << 36) | nm.row_word(value))
    for band in range(2):
        write_hex(os.path.join(directory, "fold_ref%d.hex" % band), nm.ref_ram_words(refs[band]), 32, REF_WORDS)
        write_hex(os.path.join(directory, "fold_fb%d.hex" % band), nm.fb_ram_words(fbs[band]), 16, FB_WORDS)
    write_hex(os.path.join(directory, "fold_rows.hex"), elements, 11)
    residual_words = nm.residual_ram_words(errors)
    write_hex(os.path.join(directory, "fold_resid.hex"), residual_words, 32)

    params = [0] * PARAM_COUNT
    params[PARAM_SEARCH_GAIN_0] = nm.pack_iq(search_gains[0])
    params[PARAM_SEARCH_GAIN_1] = nm.pack_iq(search_gains[1])
    params[PARAM_DELAY] = found
    params[PARAM_ROWS] = rows
    params[PARAM_FOLD_GAIN_0] = nm.pack_iq(fold_gains[0])
    params[PARAM_FOLD_GAIN_1] = nm.pack_iq(fold_gains[1])
    params[PARAM_PROLOGUE_0] = prologue_word(prologues[0])
    params[PARAM_PROLOGUE_1] = prologue_word(prologues[1])
    params[PARAM_RESID_0] = nm.residual_energy(errors[0])
    params[PARAM_RESID_1] = nm.residual_energy(errors[1])
    params[PARAM_RESID_WORDS] = len(residual_words)
    write_hex(os.path.join(directory, "params.hex"), params, 32)
    return found, metrics


def main():
    parser = argparse.ArgumentParser(description="Write the error and basis unit's RAM images and expected outputs.")
    parser.add_argument("out", help="folder for the case folders (case0, case1, ...)")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    unity = (16384, 0)
    cases = [
        # planted delay, period, search gains, noise, rows, fold gains, edges
        (0, 0, (unity, unity), 2.0, 64, (random_gain(rng), random_gain(rng)), True),
        (15, 0, (random_gain(rng), random_gain(rng)), 4.0, 64, (unity, random_gain(rng)), False),
        (7, 0, (random_gain(rng), random_gain(rng)), 8.0, 512, (random_gain(rng), random_gain(rng)), True),
        (6, 4, (unity, random_gain(rng)), 0.0, 64, ((-32768, -32768), (32767, -32768)), True),
        (11, 0, ((0, 0), (0, 0)), 0.0, 66, ((0, 0), (-32768, 0)), True),
    ]
    for index, case in enumerate(cases):
        found, metrics = write_case(os.path.join(args.out, "case%d" % index), rng, *case)
        print("case%d planted %2d found %2d rows %3d  E(found) %d  E(next) %d"
              % (index, case[0], found, case[4], metrics[found],
                 sorted(metrics)[1]))
    with open(os.path.join(args.out, "cases.hex"), "w") as handle:
        handle.write("%x\n" % len(cases))


if __name__ == "__main__":
    main()
