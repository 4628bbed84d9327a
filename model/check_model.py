#!/usr/bin/env python3
import argparse
import importlib
import sys

import numpy as np

import dpd_model as dm
import dpd_numerics as num
import pa_model as pa

COEF_ERROR_LIMIT_DB = -40.0  # fixed point against float64 after the last iteration
ROW_CYCLES_LIMIT = 115
LOOP_LIMIT = 17
SEARCH_OPEN = 100
WINDOW_OPEN = 400


def db(value):
    return 10.0 * np.log10(max(value, 1e-30))


def nmse_db(ref, coefs, config):
    """Error of y g against the reference over the period, float, per band."""
    x = pa.reference_float(ref)
    y = pa.feedback_float(ref, coefs, 0)
    figures = []
    for band in range(2):
        positions = 2 * np.arange(pa.FB_PERIOD)
        e = y[band] * pa.gain_float(config.gains[band]) - x[band][positions]
        power = np.sum(np.abs(x[band][positions]) ** 2)
        figures.append(db(np.sum(np.abs(e) ** 2) / power) if power else float("nan"))
    return figures


# ACCURACY AND CONVERGENCE

def accuracy(iterations, rows, tau, seed):
    ref = pa.reference_stream(seed)
    x = pa.reference_float(ref)
    config = dm.Config(rows=rows, gains=(pa.gain_register(0), pa.gain_register(1)))
    coefs = dm.identity_coefs()
    coefs_float = pa.coefs_from_ints(coefs)
    table = []
    for k in range(iterations + 1):
        fb = pa.feedback_stream(ref, coefs, tau)
        result = dm.iterate(ref, fb, coefs, config, SEARCH_OPEN, WINDOW_OPEN, 0)
        entry = {"set": k,
                 "delay": result.delay,
                 "resid": result.resid,
                 "nmse": nmse_db(ref, pa.coefs_from_ints(coefs), config),
                 "nmse_float": nmse_db(ref, coefs_float, config)}
        if k:
            fixed = pa.coefs_from_ints(coefs)
            entry["coef_error"] = [
                2 * db(np.linalg.norm(fixed[b] - coefs_float[b])
                       / np.linalg.norm(coefs_float[b])) for b in range(2)]
        table.append(entry)
        if k < iterations:
            y = pa.feedback_float(ref, coefs_float, tau)
            coefs_float, _ = dm.float_iteration(x, y, coefs_float, config,
                                                WINDOW_OPEN, tau)
            coefs = result.coefs
    return table


# TAP AND DELAY RANGES

def tap_ranges(rows_list, delays):
    for rows in rows_list:
        for position in dm.tap_positions(rows):
            num.check_tap_position(position)
    ref = [((0, 0), (0, 0))] * pa.PERIOD
    fb = [((0, 0), (0, 0))] * pa.FB_PERIOD
    for delay in delays:
        dm.capture_window(ref, fb, 0, delay, 0)
        for i in range(num.SEARCH_ROWS):
            position = 2 * i - delay + num.SEARCH_REF_OFFSET
            if not 0 <= position < dm.SEARCH_REF:
                raise AssertionError("search position %d for delay %d"
                                     % (position, delay))


# SCHEDULE

def workload_rows(rows, tau, seed):
    ref = pa.reference_stream(seed)
    fb = pa.feedback_stream(ref, dm.identity_coefs(), tau)
    config = dm.Config(rows=rows, gains=(pa.gain_register(0), pa.gain_register(1)))
    windows = dm.capture_window(ref, fb, WINDOW_OPEN, tau, 0)
    band_rows, _ = dm.data_rows(windows, [num.gain_from_register(g) for g in config.gains],
                                rows)
    return band_rows, num.clamp_lambda(config.lam)[0]


def schedule(band_rows, lam):
    """row_cycles and loop length from the array's cycle model, and whether
    the R that it leaves equals fold_band's."""
    try:
        qr_schedule = importlib.import_module("qr_schedule")
    except ImportError as failure:
        return None, str(failure)
    qr_numerics = importlib.import_module("qr_numerics")
    expected = [qr_numerics.fold_band(band_rows[b], lam) for b in range(2)]
    figures = {}
    for cells in (2, 1):
        array = qr_schedule.Array(band_rows, lam, cells).run()
        figures[cells] = {
            "fold_cycles": array.fold_cycles(),
            "row_cycles": array.row_cycles(),
            "loop": array.loop(),
            "r_equal": all(array.r_factor(b) == expected[b] for b in range(2)),
        }
    return figures, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--iterations", type=int, default=3)
    parser.add_argument("--rows", type=int, nargs="*",
                        default=list(range(num.MIN_ROWS, num.MAX_ROWS + 1, 2)))
    parser.add_argument("--delays", type=int, nargs="*",
                        default=list(range(num.SEARCH_DELAYS)))
    parser.add_argument("--tau", type=int, default=7)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    failures = []

    print("TAP RANGES")
    try:
        tap_ranges(args.rows, args.delays)
        print("  rows %d..%d, delays %d..%d: every tap in -3..1022"
              % (min(args.rows), max(args.rows), min(args.delays), max(args.delays)))
    except AssertionError as failure:
        print("  FAIL %s" % failure)
        failures.append("tap range")

    print("ACCURACY (ROWS 512, seed %d, TAU %d)" % (args.seed, args.tau))
    table = accuracy(args.iterations, num.MAX_ROWS, args.tau, args.seed)
    print("  %-9s %-5s %-15s %-19s %-19s %s" % ("set", "delay", "resid 0/1",
          "NMSE fixed dB", "NMSE float dB", "coef error dB"))
    for entry in table:
        error = entry.get("coef_error")
        print("  %-9d %-5d %-15s %-19s %-19s %s" % (
            entry["set"], entry["delay"],
            "%d/%d" % tuple(entry["resid"]),
            "%.1f/%.1f" % tuple(entry["nmse"]),
            "%.1f/%.1f" % tuple(entry["nmse_float"]),
            "%.1f/%.1f" % tuple(error) if error else "-"))
        if entry["delay"] != args.tau:
            failures.append("delay %d found, %d expected" % (entry["delay"], args.tau))
    for before, after in zip(table, table[1:]):
        for band in range(2):
            if after["resid"][band] >= before["resid"][band]:
                failures.append("resid of band %d rose with set %d"
                                % (band, after["set"]))
    worst = max(table[-1]["coef_error"])
    if worst > COEF_ERROR_LIMIT_DB:
        failures.append("coefficient error %.1f dB above %.1f dB"
                        % (worst, COEF_ERROR_LIMIT_DB))

    print("SCHEDULE (ROWS 512, workload rows of iteration 0)")
    band_rows, lam = workload_rows(num.MAX_ROWS, args.tau, args.seed)
    figures, reason = schedule(band_rows, lam)
    if figures is None:
        print("  FAIL not run: %s" % reason)
        failures.append("schedule not run")
    else:
        for cells, figure in figures.items():
            print("  ROT_CELLS %d: fold_cycles %d, row_cycles %.2f, loop %d cycles, "
                  "R %s fold_band" % (cells, figure["fold_cycles"], figure["row_cycles"],
                                      figure["loop"],
                                      "equals" if figure["r_equal"] else "differs from"))
            if not figure["r_equal"]:
                failures.append("ROT_CELLS %d: R differs from fold_band" % cells)
        if figures[2]["row_cycles"] > ROW_CYCLES_LIMIT:
            failures.append("row_cycles %.1f above %d"
                            % (figures[2]["row_cycles"], ROW_CYCLES_LIMIT))
        if max(f["loop"] for f in figures.values()) > LOOP_LIMIT:
            failures.append("loop longer than %d cycles" % LOOP_LIMIT)

    for failure in failures:
        print("FAIL %s" % failure)
    print("CHECK %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
