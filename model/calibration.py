#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# calibration.py    Per-column coefficients from a two-material model
# ------------------------------------------------------------------------------

import math
import random

import numpy as np

# ------------------------------------------------------------------------------
# Spectra and attenuation
# ------------------------------------------------------------------------------

ENERGY_KEV    = [40,    50,    60,    70,    80,    100,   120]
WATER_MU_RHO  = [0.268, 0.227, 0.206, 0.194, 0.184, 0.171, 0.162]   # cm2/g
IODINE_MU_RHO = [22.1,  12.3,  7.61,  5.06,  3.55,  1.94,  1.20]    # cm2/g
SPECTRUM_LOW  = [0.22,  0.34,  0.28,  0.14,  0.02,  0.0,   0.0]     # 80 kVp, filtered
SPECTRUM_HIGH = [0.04,  0.12,  0.20,  0.20,  0.18,  0.16,  0.10]    # 140 kVp, filtered

# One basis unit of water is 5 g/cm2 (5 cm), one of iodine 50 mg/cm2.
WATER_UNIT_G_CM2 = 5.0
IODINE_UNIT_G_CM2 = 0.05

WATER_RANGE = (0.0, 8.0)
IODINE_RANGE = (0.0, 3.0)

COLUMNS = 512
COLUMN_TILT_SIGMA = 0.03
COLUMN_GAIN_SIGMA = 0.01


# ------------------------------------------------------------------------------
# Fixed-point formats
# ------------------------------------------------------------------------------

# Index 0 and 1 of each group of five are Q3.12, index 2 to 4 are Q0.15.
COEF_SCALE = [4096, 4096, 32768, 32768, 32768] * 4


def quantize(values):
    words = []
    for value, scale in zip(values, COEF_SCALE):
        word = round(value * scale)
        if not -32768 <= word <= 32767:
            raise ValueError(f"coefficient {value:.5f} does not fit its format")
        words.append(word)
    return words


# ------------------------------------------------------------------------------
# Column model
# ------------------------------------------------------------------------------

def quadratic_terms(x, y):
    return np.stack([x, y, x * x, x * y, y * y], axis=-1)


def ridge_fit(terms, target):
    """Least squares, with a ridge on the square terms until they fit Q0.15."""
    penalty = np.diag([0.0, 0.0, 1.0, 1.0, 1.0])
    normal = terms.T @ terms
    scale = np.trace(normal) / len(normal)
    for ridge in [0.0, 1e-6, 3e-6, 1e-5, 3e-5, 1e-4, 3e-4, 1e-3]:
        coef = np.linalg.solve(normal + ridge * scale * penalty, terms.T @ target)
        if np.all(np.abs(coef[2:]) < 0.95):
            return coef
    raise ValueError("seed does not fit its format")


class Column:
    def __init__(self, index, tilt, gain):
        self.index = index
        energy = np.array(ENERGY_KEV, dtype=float)
        shape = np.exp(tilt * (energy - 70.0) / 50.0)
        self.spectra = []
        for spectrum in (SPECTRUM_LOW, SPECTRUM_HIGH):
            weights = np.array(spectrum) * shape
            self.spectra.append(weights / weights.sum())
        self.gain = gain
        self.water_mu = np.array(WATER_MU_RHO) * WATER_UNIT_G_CM2
        self.iodine_mu = np.array(IODINE_MU_RHO) * IODINE_UNIT_G_CM2
        self.fit()

    def forward(self, water, iodine):
        """Polychromatic line integrals (pL, pH) for basis amounts."""
        water = np.asarray(water, dtype=float)
        iodine = np.asarray(iodine, dtype=float)
        exponent = np.multiply.outer(water, self.water_mu) + np.multiply.outer(iodine, self.iodine_mu)
        transmission = np.exp(-exponent)
        p_low = -np.log(transmission @ self.spectra[0]) * self.gain
        p_high = -np.log(transmission @ self.spectra[1]) * self.gain
        if p_low.ndim == 0:
            return float(p_low), float(p_high)
        return p_low, p_high

    def fit(self):
        water, iodine = np.meshgrid(np.linspace(*WATER_RANGE, 33), np.linspace(*IODINE_RANGE, 25))
        water = water.ravel()
        iodine = iodine.ravel()
        p_low, p_high = self.forward(water, iodine)

        basis = quadratic_terms(water, iodine)
        self.forward_low = np.linalg.lstsq(basis, p_low, rcond=None)[0]
        self.forward_high = np.linalg.lstsq(basis, p_high, rcond=None)[0]

        # seed fitted to the quadratic model, so the Newton step starts near its own root
        q_low = basis @ self.forward_low
        q_high = basis @ self.forward_high
        inverse = quadratic_terms(q_low, q_high)
        self.seed_water = ridge_fit(inverse, water)
        self.seed_iodine = ridge_fit(inverse, iodine)

        values = np.concatenate([self.seed_water, self.seed_iodine, self.forward_low, self.forward_high])
        self.coefficients = quantize(values)

    def quantized_forward(self, water, iodine):
        """Quadratic forward model with the quantized coefficients, in floating point."""
        scale = np.array(COEF_SCALE, dtype=float)
        coef = np.array(self.coefficients, dtype=float) / scale
        terms = quadratic_terms(np.asarray(water, dtype=float), np.asarray(iodine, dtype=float))
        return terms @ coef[10:15], terms @ coef[15:20]

    def determinant(self, water, iodine):
        scale = np.array(COEF_SCALE, dtype=float)
        a0, a1, a2, a3, a4, b0, b1, b2, b3, b4 = np.array(self.coefficients[10:20]) / scale[10:20]
        j00 = a0 + 2 * a2 * water + a3 * iodine
        j01 = a1 + a3 * water + 2 * a4 * iodine
        j10 = b0 + 2 * b2 * water + b3 * iodine
        j11 = b1 + b3 * water + 2 * b4 * iodine
        return j00 * j11 - j01 * j10


class Calibration:
    def __init__(self, columns):
        self.columns = columns


def nominal_calibration(columns=COLUMNS, seed=1):
    rng = random.Random(seed)
    made = []
    for index in range(columns):
        tilt = rng.gauss(0.0, COLUMN_TILT_SIGMA)
        gain = 1.0 + rng.gauss(0.0, COLUMN_GAIN_SIGMA)
        made.append(Column(index, tilt, gain))
    return Calibration(made)


# ------------------------------------------------------------------------------
# Floating-point reference solve
# ------------------------------------------------------------------------------

def float_solve(column, p_low, p_high, iterations=50):
    """Newton iteration on the quantized quadratic model, to convergence."""
    scale = np.array(COEF_SCALE, dtype=float)
    coef = np.array(column.coefficients, dtype=float) / scale
    water = float(quadratic_terms(p_low, p_high) @ coef[0:5])
    iodine = float(quadratic_terms(p_low, p_high) @ coef[5:10])
    for _ in range(iterations):
        f_low, f_high = column.quantized_forward(water, iodine)
        a0, a1, a2, a3, a4 = coef[10:15]
        b0, b1, b2, b3, b4 = coef[15:20]
        j00 = a0 + 2 * a2 * water + a3 * iodine
        j01 = a1 + a3 * water + 2 * a4 * iodine
        j10 = b0 + 2 * b2 * water + b3 * iodine
        j11 = b1 + b3 * water + 2 * b4 * iodine
        det = j00 * j11 - j01 * j10
        r_low = p_low - f_low
        r_high = p_high - f_high
        step_water = (j11 * r_low - j01 * r_high) / det
        step_iodine = (j00 * r_high - j10 * r_low) / det
        water += step_water
        iodine += step_iodine
        if math.hypot(step_water, step_iodine) < 1e-12:
            break
    return water, iodine


# ------------------------------------------------------------------------------
# Decomposition error report
# ------------------------------------------------------------------------------

def decomposition_report(columns=16, seed=1):
    from arith import CONFIG_DEFAULTS, solve_ray

    calibration = nominal_calibration(COLUMNS, seed)
    picked = calibration.columns[::COLUMNS // columns]
    water_grid = np.linspace(WATER_RANGE[0], WATER_RANGE[1], 41)
    iodine_grid = np.linspace(IODINE_RANGE[0], IODINE_RANGE[1], 31)
    errors = {"samples": [], "inputs": [], "seed": [], "model": []}
    flagged = 0
    for column in picked:
        for water in water_grid:
            for iodine in iodine_grid:
                p_low, p_high = column.forward(water, iodine)
                sample_low = min(max(round(p_low * 4096), 0), 65535)
                sample_high = min(max(round(p_high * 4096), 0), 65535)
                result = solve_ray(sample_high, sample_high, sample_low, 0, CONFIG_DEFAULTS, column.coefficients)
                if result["flags"]:
                    flagged += 1
                    continue
                fixed = np.array([result["water"], result["iodine"]]) / 2048
                seed = np.array([result["W0"], result["I0"]]) / 2048
                from_samples = np.array(float_solve(column, sample_low / 4096, sample_high / 4096))
                from_inputs = np.array(float_solve(column, (sample_low >> 1) / 2048, (sample_high >> 1) / 2048))
                errors["samples"].append(fixed - from_samples)
                errors["inputs"].append(fixed - from_inputs)
                errors["seed"].append(seed - from_inputs)
                errors["model"].append(from_samples - np.array([water, iodine]))

    print(f"columns {len(picked)}, rays {len(errors['samples']) + flagged}, flagged {flagged}")
    print(f"water 0 to {WATER_RANGE[1]:.0f}, iodine 0 to {IODINE_RANGE[1]:.0f} basis units, one LSB = 1/2048 unit")
    print()
    titles = {
        "samples": "result vs solve from Q4.12 samples",
        "inputs": "result vs solve from Q4.11 inputs",
        "seed": "seed vs solve from Q4.11 inputs",
        "model": "quadratic vs polychromatic model",
    }
    print("Reference solves are floating-point Newton iterations on the quantized")
    print("quadratic model, run to convergence.")
    print()
    print(f"{'':34s} {'':6s} {'max LSB':>8s} {'rms LSB':>8s} {'max unit':>9s} {'rms unit':>9s}")
    for key, title in titles.items():
        table = np.abs(np.array(errors[key]))
        for number, name in enumerate(("water", "iodine")):
            error = table[:, number]
            rms = math.sqrt(float(np.mean(error ** 2)))
            label = title if number == 0 else ""
            print(f"{label:34s} {name:6s} {error.max() * 2048:8.2f} {rms * 2048:8.2f} "
                  f"{error.max():9.5f} {rms:9.5f}")

    determinants = [column.determinant(water, iodine) for column in calibration.columns
                    for water in (0.0, WATER_RANGE[1]) for iodine in (0.0, IODINE_RANGE[1])]
    print()
    print(f"determinant over the range: {min(determinants):.4f} .. {max(determinants):.4f} (negative)")


def main():
    import argparse

    parser = argparse.ArgumentParser(description="Per-column coefficients and their decomposition error")
    parser.add_argument("--report", action="store_true", help="print the decomposition error")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    if not args.report:
        parser.error("nothing to do (use --report)")
    decomposition_report(seed=args.seed)


if __name__ == "__main__":
    main()
