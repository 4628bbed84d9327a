#!/usr/bin/env python3
import argparse
import multiprocessing
import os
from dataclasses import dataclass

import dpd_model as dm
import dpd_numerics as num
import pa_model as pa

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WINDOW_ROWS = 32 * 512  # window starts times ROWS, so short folds get more starts
MAX_STARTS = 256
SEARCH_LEAD = 80  # feedback samples between search and window openings
MARGIN = 4  # LSB added on each side of a range
MARGIN_SHARE = 2  # and half the width of the range


@dataclass
class Case:
    name: str
    description: str
    seed: int
    tau: int
    rows: int
    iterations: int
    lam: int = 0x400
    mu: int = 0x4000
    settle: int = 0x100
    zero_lead: int = 0
    silent_band: int = None
    extra_starts: tuple = ()


CASES = (
    Case("workload", "512 rows a band, two iterations, mid-range delay",
         seed=1, tau=7, rows=512, iterations=2),
    Case("delay_min", "512 rows, delay near the low end of the search",
         seed=2, tau=2, rows=512, iterations=1),
    Case("delay_max", "512 rows, delay near the high end of the search",
         seed=3, tau=13, rows=512, iterations=1),
    Case("short", "64 rows, three iterations, for reset and register tests",
         seed=4, tau=5, rows=64, iterations=3),
    Case("silent_band", "band 1 all zero, LAMBDA written as 0 and clamped to 64",
         seed=5, tau=6, rows=128, iterations=2, lam=0, silent_band=1),
    Case("zero_lead", "first 128 reference samples of the period zero",
         seed=6, tau=9, rows=256, iterations=1, zero_lead=128,
         extra_starts=(8, 24, 48)),
)


def config_of(case):
    return dm.Config(rows=case.rows, lam=case.lam, mu=case.mu,
                     gains=(pa.gain_register(0), pa.gain_register(1)))


def silent_search(case, f1):
    """True when most of the search capture falls in the zero lead.

    The feedback is zero from reference sample 5 of the lead on, because
    the actuator and amplifier taps reach five samples back.
    """
    silent = 0
    for i in range(num.SEARCH_ROWS):
        position = (2 * (f1 - SEARCH_LEAD + i) - case.tau) % pa.PERIOD
        if 5 <= position < case.zero_lead:
            silent += 1
    return silent > num.SEARCH_ROWS // 2


def window_starts(case, phase=0.0):
    count = min(MAX_STARTS, WINDOW_ROWS // case.rows)
    spread = [round((i + phase) * pa.FB_PERIOD / count) for i in range(count)]
    starts = spread + list(case.extra_starts) if phase == 0.0 else spread
    return [f1 for f1 in starts if not silent_search(case, f1)]


def offsets_of(case):
    """Count offsets that give D = TAU-2 .. TAU+2 inside 0..15."""
    return [o for o in range(-2, 3) if 0 <= case.tau + o < num.SEARCH_DELAYS]


# ONE WINDOW START

def solve_start(task):
    """Steps and residuals for one window start over every count offset."""
    case, ref, fb, coefs, f1 = task
    config = config_of(case)
    results = {}
    found = []
    for offset in offsets_of(case):
        search_ref, search_fb = dm.capture_search(ref, fb, f1 - SEARCH_LEAD, offset)
        gains = [num.gain_from_register(word) for word in config.gains]
        delay = num.choose_delay(num.search_metrics(search_ref, search_fb, gains))
        found.append(delay - offset)
        key = delay - offset
        if key not in results:
            results[key] = dm.iterate(ref, fb, coefs, config, f1 - SEARCH_LEAD,
                                      f1, offset, delay=delay)
    return found, [(r.steps, r.resid, r.zero_diag) for r in results.values()]


# RANGES

def step_of(mu, d):
    return num.rnd(mu * d, 25)


def margin_of(low, high):
    return MARGIN + (high - low) // MARGIN_SHARE


def widen(low, high):
    margin = margin_of(low, high)
    return low - margin, high + margin


def coefficient_ranges(previous, solutions, mu):
    """Range of c' = sat(c - rnd(MU d, 25), 16) over every previous c in
    its range and every step found; the update is monotonic in both."""
    ranges = []
    for band in range(2):
        for term in range(num.TERMS):
            bounds = []
            for part in range(2):
                steps = [step_of(mu, steps[band][term][part])
                         for steps, _, _ in solutions]
                low, high = previous[band][term][part]
                bounds.append((num.sat(low - max(steps), 16),
                               num.sat(high - min(steps), 16)))
            ranges.append(bounds)
    return ranges


def regroup(flat):
    return [flat[:num.TERMS], flat[num.TERMS:]]


# FILES

def write_lines(path, lines):
    with open(path, "w", newline="\n") as handle:
        handle.write("".join(line + "\n" for line in lines))


def write_ref(path, ref):
    write_lines(path, ["%016x" % num.pack_ref_word(s[0], s[1]) for s in ref])


def write_fb(path, fb):
    write_lines(path, ["%014x" % num.pack_fb_word(s[0], s[1]) for s in fb])


def write_expect(path, ranges, resid):
    lines = []
    for band in range(2):
        for term in range(num.TERMS):
            (lo_i, hi_i), (lo_q, hi_q) = ranges[band][term]
            lo_i, hi_i = widen(lo_i, hi_i)
            lo_q, hi_q = widen(lo_q, hi_q)
            lines.append("%d %d %d %d %d" % (num.coef_addr(band, term),
                                             max(lo_i, -32768), min(hi_i, 32767),
                                             max(lo_q, -32768), min(hi_q, 32767)))
    for band in range(2):
        low, high = widen(*resid[band])
        lines.append("resid %d %d %d" % (band, max(low, 0), high))
    write_lines(path, lines)


def write_case_txt(path, case, config):
    lines = ["TAU %d" % case.tau,
             "ROWS %d" % case.rows,
             "LAMBDA %d" % case.lam,
             "MU %d" % case.mu,
             "GAIN0 %d" % config.gains[0],
             "GAIN1 %d" % config.gains[1],
             "SETTLE %d" % case.settle,
             "ITERATIONS %d" % case.iterations,
             "K %d" % case.iterations,
             "DESCRIPTION %s" % case.description]
    write_lines(path, lines)


# CASE

def verify(case, pool, ref, fb, ranges, resid):
    """Largest share of its margin by which a window start halfway between
    the generation's starts falls outside the first iteration's ranges."""
    starts = window_starts(case, phase=0.5)
    identity = dm.identity_coefs()
    tasks = [(case, ref, fb, identity, f1) for f1 in starts]
    excess = 0
    for _, group in pool.map(solve_start, tasks):
        for steps, energies, _ in group:
            for band in range(2):
                low, high = resid[band]
                outside = max(low - energies[band], energies[band] - high, 0)
                excess = max(excess, outside / margin_of(low, high))
            coefs = [num.update(identity[band], steps[band], case.mu) for band in range(2)]
            for band in range(2):
                for term in range(num.TERMS):
                    for part in range(2):
                        low, high = ranges[band][term][part]
                        value = coefs[band][term][part]
                        outside = max(low - value, value - high, 0)
                        excess = max(excess, outside / margin_of(low, high))
    return len(starts), excess


def generate(case, root, pool, check=False):
    folder = os.path.join(root, case.name)
    os.makedirs(folder, exist_ok=True)
    config = config_of(case)
    ref = pa.reference_stream(case.seed, case.zero_lead, case.silent_band)
    write_ref(os.path.join(folder, "ref.hex"), ref)
    write_case_txt(os.path.join(folder, "case.txt"), case, config)

    nominal = dm.identity_coefs()
    ranges = [[[(c[0], c[0]), (c[1], c[1])] for c in band] for band in nominal]
    starts = window_starts(case)
    for k in range(case.iterations + 1):
        fb = pa.feedback_stream(ref, nominal, case.tau)
        write_fb(os.path.join(folder, "fb_bank%d.hex" % k), fb)
        if k == case.iterations:
            break

        tasks = [(case, ref, fb, nominal, f1) for f1 in starts]
        outcomes = pool.map(solve_start, tasks)
        for f1, (found, _) in zip(starts, outcomes):
            if any(t != case.tau for t in found):
                raise AssertionError("%s: search at window %d found %s, TAU %d"
                                     % (case.name, f1, found, case.tau))
        solutions = [s for _, group in outcomes for s in group]
        if any(any(z) for _, _, z in solutions):
            raise AssertionError("%s: zero diagonal" % case.name)

        ranges = regroup(coefficient_ranges(ranges, solutions, case.mu))
        resid = [(min(s[1][band] for s in solutions),
                  max(s[1][band] for s in solutions)) for band in range(2)]
        if check and k == 0:
            count, excess = verify(case, pool, ref, fb, ranges, resid)
            print("%s iteration 1: %d more starts use at most %.0f%% of the margin"
                  % (case.name, count, 100 * excess))
            if excess > 1:
                raise AssertionError("%s: margin too small" % case.name)
        write_expect(os.path.join(folder, "expect_%d.txt" % (k + 1)), ranges, resid)

        nominal_steps = outcomes[0][1][0][0]
        nominal = [num.update(nominal[band], nominal_steps[band], case.mu)
                   for band in range(2)]
        widths = max(hi - lo for band in ranges for term in band for lo, hi in term)
        print("%s iteration %d: widest range %d LSB, resid %s"
              % (case.name, k + 1, widths, resid))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(REPO, "tests", "cases"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--verify", action="store_true",
                        help="also solve starts between the generation's and check the margin")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    selected = [c for c in CASES if not args.cases or c.name in args.cases]
    with multiprocessing.Pool(args.jobs) as pool:
        for case in selected:
            generate(case, args.out, pool, args.verify)


if __name__ == "__main__":
    main()
