#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import chest_model as model
import gen_cases as cases

# The error of one slot in one window is the largest deviation of E / 256 from
# the float estimate over its 48 values, divided by the rms magnitude of the
# float estimate. Both bounds are measured, not derived, from runs of 400 and
# 2,000 windows at SNR 0 to 30 dB. The median bound catches a systematic bias,
# such as truncation in place of rounding, that stays below the worst-case bound.
WORST_BOUND = 1.0e-2
MEDIAN_BOUND = 2.5e-4
SNR_MIN_DB = 0.0
SPREAD_RANGE = (30e-9, 1000e-9)
PEAK = 24000


# float reference

def lag_value(lag):
    return complex(lag[0], lag[1]) / cases.UNIT


def slot_matrix(lags, s):
    return [[lag_value(lags[s][i - j]) if i >= j else lag_value(lags[s][j - i]).conjugate()
             for j in range(model.NPIL)] for i in range(model.NPIL)]


def float_estimates(cfg, syms, lags, pilots):
    symbols = {}
    matrices = {}
    covariance = [[0j] * model.NPIL for _ in range(model.NPIL)]
    for s in range(model.NSLOT):
        if not model.enabled(cfg, s):
            continue
        x = [cases.symbol(syms, cfg["slot_port"][s], i) for i in range(model.NPIL)]
        r = slot_matrix(lags, s)
        symbols[s] = x
        matrices[s] = r
        for i in range(model.NPIL):
            for j in range(model.NPIL):
                covariance[i][j] += x[i] * r[i][j] * x[j].conjugate()
    for i in range(model.NPIL):
        covariance[i][i] += cfg["noise_var"] / cases.UNIT

    result = {}
    for a in range(model.NANT):
        y = [complex(*pilots[i][a]) for i in range(model.NPIL)]
        w = cases.solve(covariance, y)
        for s in symbols:
            u = [symbols[s][j].conjugate() * w[j] for j in range(model.NPIL)]
            for i in range(model.NPIL):
                result[s, i, a] = sum(matrices[s][i][j] * u[j] for j in range(model.NPIL))
    return result


# random windows

def random_window(rng, snr_max_db):
    count = rng.randint(1, 4)
    slots = sorted(rng.sample(range(model.NSLOT), count))
    ports = rng.sample(range(4), 4)
    snr_db = rng.uniform(SNR_MIN_DB, snr_max_db)
    cfg = {
        "noise_var": cases.quantize(10 ** (-snr_db / 10)),
        "slot_en": sum(1 << s for s in slots),
        "slot_port": ports,
        "cdm_group": rng.randint(0, 1),
        "prof_sel": [0] * 4,
        "wgt_sel": [0, 0],
    }

    lags = []
    profiles = []
    for s in range(model.NSLOT):
        spread = math.exp(rng.uniform(math.log(SPREAD_RANGE[0]), math.log(SPREAD_RANGE[1])))
        power = rng.uniform(0.5, 1.2) if s < 2 else rng.uniform(0.1, 1.0)
        lags.append(cases.profile_lags(spread, power))
        profiles.append(cases.delay_profile(spread, power))

    syms = [rng.randrange(256) for _ in range(model.NPIL)]
    received = [[0j] * model.NANT for _ in range(model.NPIL)]
    for s in slots:
        for a in range(model.NANT):
            channel = cases.draw_channel(rng, profiles[s], cfg["cdm_group"])
            for i in range(model.NPIL):
                received[i][a] += cases.symbol(syms, ports[s], i) * channel[i]
    sigma = math.sqrt(10 ** (-snr_db / 10) / 2)
    for i in range(model.NPIL):
        for a in range(model.NANT):
            received[i][a] += complex(rng.gauss(0, sigma), rng.gauss(0, sigma))

    # scale the window to a fixed peak, as an AGC would
    peak = max(max(abs(v.real), abs(v.imag)) for row in received for v in row)
    scale = PEAK / peak
    pilots = [[(int(math.floor(scale * v.real + 0.5)), int(math.floor(scale * v.imag + 0.5))) for v in row]
              for row in received]
    return cfg, syms, lags, pilots, snr_db


def window_errors(cfg, syms, lags, pilots):
    matrix = model.covariance(cfg, syms, lags)
    y = [[(16 * v[0], 16 * v[1]) for v in row] for row in pilots]
    solved = model.factor_solve(matrix, y)
    estimates = model.estimates(cfg, syms, lags, solved["W"])
    reference = float_estimates(cfg, syms, lags, pilots)

    errors = []
    for s in range(model.NSLOT):
        if not model.enabled(cfg, s):
            continue
        keys = [(s, i, a) for i in range(model.NPIL) for a in range(model.NANT)]
        rms = math.sqrt(sum(abs(reference[k]) ** 2 for k in keys) / len(keys))
        worst = max(abs(complex(*estimates[s][i][a]) / 256 - reference[s, i, a]) for s, i, a in keys)
        errors.append(worst / rms)
    return errors, solved["clamp"]


# mutations of the model, to show that the check can fail

def mutate(name):
    if name == "rot":
        original = model.rot

        def rot(cfg, syms, s, i, j, r):
            return original(cfg, syms, s, j, i, r)
        model.rot = rot
    elif name == "recip":
        original = model.recip

        def recip(d):
            x, p = original(d)
            return min(x + (x >> 9), 1 << 16), p
        model.recip = recip
    elif name == "rnd":
        def rnd(x, s):
            return x >> s
        model.rnd = rnd


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--windows", type=int, default=400)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--snr-max", type=float, default=30.0, help="upper end of the SNR range in dB")
    parser.add_argument("--mutate", choices=("rot", "recip", "rnd"),
                        help="perturb the integer model; the check must then fail")
    args = parser.parse_args()
    if args.mutate:
        mutate(args.mutate)

    rng = random.Random(args.seed)
    errors = []
    worst = (0.0, None)
    clamps = 0
    for w in range(args.windows):
        cfg, syms, lags, pilots, snr_db = random_window(rng, args.snr_max)
        window_error, clamp = window_errors(cfg, syms, lags, pilots)
        clamps += clamp
        errors.extend(window_error)
        if max(window_error) > worst[0]:
            worst = (max(window_error), (w, snr_db, cfg["slot_en"]))

    errors.sort()
    median = errors[len(errors) // 2]
    p99 = errors[int(0.99 * (len(errors) - 1))]
    print("windows %d, slot estimates %d, clamped windows %d" % (args.windows, len(errors), clamps))
    print("relative error: median %.3g, 99th percentile %.3g, max %.3g (window %d, SNR %.1f dB, slot_en %x)"
          % (median, p99, worst[0], worst[1][0], worst[1][1], worst[1][2]))
    if worst[0] > WORST_BOUND or median > MEDIAN_BOUND:
        print("FAIL: bounds are max %.3g and median %.3g" % (WORST_BOUND, MEDIAN_BOUND))
        return 1
    print("PASS: within max %.3g and median %.3g" % (WORST_BOUND, MEDIAN_BOUND))
    return 0


if __name__ == "__main__":
    sys.exit(main())
