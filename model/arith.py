#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# arith.py    Bit-exact ray arithmetic of the solver
# ------------------------------------------------------------------------------

import argparse
import random
import sys

CONFIG_DEFAULTS = {
    "weight_low":    0x4000,
    "weight_high":   0x4000,
    "det_threshold": 0x0100,
    "water_min":     -2048,
    "water_max":     32767,
    "iodine_min":    -16384,
    "iodine_max":    16383,
}

FLAG_STALE = 1
FLAG_ILL = 2
FLAG_CLAMP = 4
FLAG_RANGE = 8

RECIPROCAL_TABLE = [round(2**15 / (1 + (i + 0.5) / 64)) for i in range(64)]


# ------------------------------------------------------------------------------
# Primitives
# ------------------------------------------------------------------------------

def rsh(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return min(max(value, -32768), 32767)


def clampu16(value):
    return min(max(value, 0), 65535)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# ------------------------------------------------------------------------------
# One ray
# ------------------------------------------------------------------------------

def solve_ray(a, b, c, kvn, config, coef):
    """Water, iodine, flags and every intermediate of one ray; the stale flag is left to the stream."""
    r = {}
    cfg = dict(CONFIG_DEFAULTS)
    cfg.update(config)
    c0, c1, c2, c3, c4, d0, d1, d2, d3, d4 = coef[0:10]
    a0, a1, a2, a3, a4, b0, b1, b2, b3, b4 = coef[10:20]

    # resampler
    weight = (cfg["weight_low"] if kvn == 0 else cfg["weight_high"]) & 0x7FFF
    d = sat16(b - a)
    interp = clampu16(a + rsh(d * weight, 15))
    if kvn == 0:
        p_low, p_high = c, interp
    else:
        p_low, p_high = interp, c
    xL = p_low >> 1
    xH = p_high >> 1
    r.update(weight=weight, d=d, interp=interp, pL=p_low, pH=p_high, xL=xL, xH=xH)

    # seed S1
    sLL = sat16(rsh(xL * xL, 15))
    sLH = sat16(rsh(xL * xH, 15))
    sHH = sat16(rsh(xH * xH, 15))
    linW = c0 * xL + c1 * xH
    linI = d0 * xL + d1 * xH

    # seed S2
    W0 = sat16(rsh(linW + 2 * (c2 * sLL + c3 * sLH + c4 * sHH), 12))
    I0 = sat16(rsh(linI + 2 * (d2 * sLL + d3 * sLH + d4 * sHH), 12))
    r.update(sLL=sLL, sLH=sLH, sHH=sHH, linW=linW, linI=linI, W0=W0, I0=I0)

    # newton N1
    sWW = sat16(rsh(W0 * W0, 15))
    sWI = sat16(rsh(W0 * I0, 15))
    sII = sat16(rsh(I0 * I0, 15))
    linL = a0 * W0 + a1 * I0
    linH = b0 * W0 + b1 * I0
    J00 = sat16(rsh(a0 * 2**14 + 2 * (a2 * W0) + a3 * I0, 14))
    J01 = sat16(rsh(a1 * 2**14 + a3 * W0 + 2 * (a4 * I0), 14))
    J10 = sat16(rsh(b0 * 2**14 + 2 * (b2 * W0) + b3 * I0, 14))
    J11 = sat16(rsh(b1 * 2**14 + b3 * W0 + 2 * (b4 * I0), 14))
    r.update(sWW=sWW, sWI=sWI, sII=sII, linL=linL, linH=linH,
             J00=J00, J01=J01, J10=J10, J11=J11)

    # newton N2
    eL = xL * 2**12 - linL - 2 * (a2 * sWW + a3 * sWI + a4 * sII)
    eH = xH * 2**12 - linH - 2 * (b2 * sWW + b3 * sWI + b4 * sII)
    rL = sat16(rsh(eL, 10))
    rH = sat16(rsh(eH, 10))
    residual_saturated = rL != rsh(eL, 10) or rH != rsh(eH, 10)
    D = J00 * J11 - J01 * J10
    r.update(eL=eL, eH=eH, rL=rL, rH=rH, D=D)

    # reciprocal of |D|
    neg = 1 if D < 0 else 0
    mag = abs(D)
    ill = 1 if (mag >> 8) < max(cfg["det_threshold"] & 0xFFFF, 1) else 0
    k = m = y0 = e = t = y1 = 0
    if not ill:
        k = mag.bit_length() - 1
        m = (mag << (33 - k)) >> 19
        y0 = RECIPROCAL_TABLE[(m >> 8) & 63]
        e = m * y0
        t = sat16(rsh(2**30 - e, 15))
        y1 = min(rsh(y0 * t, 14), 32767)
    r.update(neg=neg, mag=mag, ill=ill, k=k, m=m, y0=y0, e=e, t=t, y1=y1)

    # numerators N3
    nW_full = rsh(J11 * rL - J01 * rH, 12)
    nI_full = rsh(J00 * rH - J10 * rL, 12)
    nW = sat16(nW_full)
    nI = sat16(nI_full)
    numerator_saturated = nW != nW_full or nI != nI_full
    r.update(nW=nW, nI=nI)

    # final step F
    if ill:
        dW = dI = 0
        W1, I1 = W0, I0
    else:
        shift = k - 7
        dW = rsh(nW * y1, shift)
        dI = rsh(nI * y1, shift)
        if neg:
            dW = -dW
            dI = -dI
        W1 = W0 + dW
        I1 = I0 + dI
    r.update(dW=dW, dI=dI, W1=W1, I1=I1)

    # clamp and flags
    water_min = signed16(cfg["water_min"])
    water_max = signed16(cfg["water_max"])
    iodine_min = signed16(cfg["iodine_min"])
    iodine_max = signed16(cfg["iodine_max"])
    water = min(max(W1, water_min), water_max)
    iodine = min(max(I1, iodine_min), iodine_max)
    clamp = 1 if (water != W1 or iodine != I1) else 0
    range_flag = 0 if ill else (1 if (residual_saturated or numerator_saturated) else 0)
    flags = range_flag * FLAG_RANGE + clamp * FLAG_CLAMP + ill * FLAG_ILL
    r.update(water=water, iodine=iodine, clamp=clamp, range=range_flag, flags=flags)
    return r


# ------------------------------------------------------------------------------
# Unit-test vectors
# ------------------------------------------------------------------------------

CONFIG_FIELDS = ["weight_low", "weight_high", "det_threshold",
                 "water_min", "water_max", "iodine_min", "iodine_max"]
COEF_FIELDS = ["c0", "c1", "c2", "c3", "c4", "d0", "d1", "d2", "d3", "d4",
               "a0", "a1", "a2", "a3", "a4", "b0", "b1", "b2", "b3", "b4"]
RESULT_FIELDS = ["d", "interp", "xL", "xH", "sLL", "sLH", "sHH", "linW", "linI",
                 "W0", "I0", "sWW", "sWI", "sII", "linL", "linH",
                 "J00", "J01", "J10", "J11", "eL", "eH", "rL", "rH", "D",
                 "neg", "mag", "ill", "k", "m", "y0", "e", "t", "y1",
                 "nW", "nI", "dW", "dI", "W1", "I1", "water", "iodine", "flags"]
VECTOR_FIELDS = ["a", "b", "c", "kvn"] + CONFIG_FIELDS + COEF_FIELDS + RESULT_FIELDS


def vector_line(a, b, c, kvn, config, coef):
    result = solve_ray(a, b, c, kvn, config, coef)
    cfg = dict(CONFIG_DEFAULTS)
    cfg.update(config)
    values = [a, b, c, kvn] + [cfg[name] for name in CONFIG_FIELDS] + list(coef)
    values += [result[name] for name in RESULT_FIELDS]
    return " ".join(str(value) for value in values)


def random_config(rng, realistic=True):
    config = dict(CONFIG_DEFAULTS)
    if realistic:
        config["weight_low"] = rng.randint(0x3000, 0x5000)
        config["weight_high"] = rng.randint(0x3000, 0x5000)
    else:
        config["weight_low"] = rng.choice([0, 1, 0x4000, 0x7FFF, rng.randint(0, 0x7FFF)])
        config["weight_high"] = rng.choice([0, 1, 0x4000, 0x7FFF, rng.randint(0, 0x7FFF)])
        config["det_threshold"] = rng.choice([0, 1, 0x100, 0xFFFF, rng.randint(0, 0xFFFF)])
        config["water_min"] = rng.randint(-32768, 32767)
        config["water_max"] = rng.randint(-32768, 32767)
        config["iodine_min"] = rng.randint(-32768, 32767)
        config["iodine_max"] = rng.randint(-32768, 32767)
    return config


def realistic_ray(rng, forward):
    """Pick water and iodine, build (pL, pH) and a view triple (a, b, c) around them."""
    water = rng.uniform(0.0, 8.0)
    iodine = rng.uniform(0.0, 3.0) if rng.random() < 0.7 else rng.uniform(0.0, 0.3)
    p_low, p_high = forward(water, iodine)
    p_low = min(max(p_low + rng.gauss(0.0, 0.01), 0.0), 15.99)
    p_high = min(max(p_high + rng.gauss(0.0, 0.01), 0.0), 15.99)
    kvn = rng.randint(0, 1)
    same, opposite = (p_high, p_low) if kvn == 0 else (p_low, p_high)
    slope = rng.gauss(0.0, 0.05)
    a = clampu16(round((same - slope) * 4096))
    b = clampu16(round((same + slope) * 4096))
    c = clampu16(round(opposite * 4096))
    return a, b, c, kvn


def random_coef(rng):
    return [rng.randint(-32768, 32767) for _ in range(20)]


def near_singular(a, b, c, kvn, config, coef, target):
    """Adjust b1 so that D lands near target; D moves by J00 per step of b1."""
    coef = list(coef)
    for _ in range(4):
        r = solve_ray(a, b, c, kvn, config, coef)
        if r["J00"] == 0:
            break
        step = round((target - r["D"]) / r["J00"])
        if step == 0:
            break
        coef[16] = sat16(coef[16] + step)
    return coef


def generate_vectors(count, seed, out):
    from calibration import nominal_calibration

    rng = random.Random(seed)
    calibration = nominal_calibration(columns=16, seed=seed)
    out.write(" ".join(VECTOR_FIELDS) + "\n")
    corner_samples = [0, 1, 2, 0x7FFF, 0x8000, 0xFFFE, 0xFFFF]
    for index in range(count):
        column = calibration.columns[rng.randrange(len(calibration.columns))]
        coef = column.coefficients
        kind = index % 10
        config = random_config(rng, realistic=kind < 6)
        if kind < 6:
            a, b, c, kvn = realistic_ray(rng, column.forward)
        elif kind == 6:
            a, b, c = (rng.randint(0, 65535) for _ in range(3))
            kvn = rng.randint(0, 1)
            coef = random_coef(rng)
        elif kind == 7:
            a = rng.choice(corner_samples + [rng.randint(0, 65535)])
            b = rng.choice(corner_samples + [a, rng.randint(0, 65535)])
            c = rng.choice(corner_samples + [rng.randint(0, 65535)])
            kvn = rng.randint(0, 1)
            if rng.random() < 0.5:
                coef = random_coef(rng)
        elif kind == 8:
            a, b, c, kvn = realistic_ray(rng, column.forward)
            target = rng.choice([0, 1, -1, 255, -255, 256, -256]) + rng.randint(-2**18, 2**18)
            coef = near_singular(a, b, c, kvn, config, coef, target)
            r = solve_ray(a, b, c, kvn, config, coef)
            threshold = r["mag"] >> 8
            config["det_threshold"] = rng.choice([threshold, threshold + 1, max(threshold - 1, 0), 0x100, 0])
        else:
            a, b, c, kvn = realistic_ray(rng, column.forward)
            if rng.random() < 0.5:
                config["water_min"] = rng.randint(-2048, 8192)
                config["water_max"] = rng.randint(config["water_min"], 16384)
                config["iodine_min"] = rng.randint(-1024, 4096)
                config["iodine_max"] = rng.randint(config["iodine_min"], 6144)
            else:
                coef = list(coef)
                for position in rng.sample(range(20), rng.randint(1, 4)):
                    coef[position] = rng.randint(-32768, 32767)
            if rng.random() < 0.3:
                a = b = rng.randint(0, 65535)
        out.write(vector_line(a, b, c, kvn, config, coef) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Solver arithmetic and unit-test vectors")
    parser.add_argument("--vectors", type=int, default=0, help="number of rays to write")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default="-")
    args = parser.parse_args()
    if args.vectors <= 0:
        parser.error("nothing to do (use --vectors N)")
    if args.out == "-":
        generate_vectors(args.vectors, args.seed, sys.stdout)
    else:
        with open(args.out, "w") as out:
            generate_vectors(args.vectors, args.seed, out)


if __name__ == "__main__":
    main()
