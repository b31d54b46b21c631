#!/usr/bin/env python3
import math
import sys

import numpy as np

from jpegdec_model import idct_raw

# IEEE Std 1180-1990 limits
PEAK_LIMIT = 1
POSITION_MSE_LIMIT = 0.06
OVERALL_MSE_LIMIT = 0.02
POSITION_MEAN_LIMIT = 0.015
OVERALL_MEAN_LIMIT = 0.0015

BLOCKS = 10000
RANGES = [(256, 255), (5, 5), (300, 300)]

BASIS = np.array(
    [[(1 / math.sqrt(2) if u == 0 else 1.0) / 2 * math.cos((2 * x + 1) * u * math.pi / 16) for x in range(8)]
     for u in range(8)]
)


class Generator:
    """Random numbers of the standard's test procedure, seeded with 1 for every run."""

    def __init__(self):
        self.state = 1

    def next(self, low, high):
        self.state = (self.state * 1103515245 + 12345) & 0xFFFFFFFF
        value = self.state & 0x7FFFFFFE
        scaled = value / 0x7FFFFFFF * (low + high + 1)
        return int(scaled) - low


def random_blocks(low, high):
    generator = Generator()
    return np.array([[generator.next(low, high) for _ in range(64)] for _ in range(BLOCKS)],
                    dtype=np.float64).reshape(BLOCKS, 8, 8)


def round_nearest(values):
    return np.floor(values + 0.5)


def run(low, high, sign):
    samples = sign * random_blocks(low, high)

    # reference path
    transformed = BASIS @ samples @ BASIS.T
    coefficients = np.clip(round_nearest(transformed), -2048, 2047)
    reference = np.clip(round_nearest(BASIS.T @ coefficients @ BASIS), -256, 255)

    # block arithmetic, clipped as the standard asks instead of the level shift and 0..255 clamp
    tested = np.clip(idct_raw(coefficients.astype(np.int64)), -256, 255).astype(np.float64)

    error = tested - reference
    figures = {
        "peak": int(np.abs(error).max()),
        "position_mse": float((error ** 2).mean(axis=0).max()),
        "overall_mse": float((error ** 2).mean()),
        "position_mean": float(np.abs(error.mean(axis=0)).max()),
        "overall_mean": float(abs(error.mean())),
    }
    return figures


def main():
    failed = False
    print(f"{'range':>12} {'sign':>4} {'peak':>5} {'pos mse':>9} {'mse':>9} {'pos mean':>9} {'mean':>9}")
    for low, high in RANGES:
        for sign in (1, -1):
            figures = run(low, high, sign)
            checks = [
                figures["peak"] <= PEAK_LIMIT,
                figures["position_mse"] <= POSITION_MSE_LIMIT,
                figures["overall_mse"] <= OVERALL_MSE_LIMIT,
                figures["position_mean"] <= POSITION_MEAN_LIMIT,
                figures["overall_mean"] <= OVERALL_MEAN_LIMIT,
            ]
            verdict = "pass" if all(checks) else "FAIL"
            failed |= not all(checks)
            print(f"{f'-{low}..{high}':>12} {'+' if sign > 0 else '-':>4} {figures['peak']:5d} "
                  f"{figures['position_mse']:9.6f} {figures['overall_mse']:9.6f} "
                  f"{figures['position_mean']:9.6f} {figures['overall_mean']:9.6f} {verdict}")

    # zero in, zero out
    zero = idct_raw(np.zeros((8, 8), dtype=np.int64))
    zero_ok = not zero.any()
    failed |= not zero_ok
    print(f"zero block: {'pass' if zero_ok else 'FAIL'}")
    print(f"limits: peak {PEAK_LIMIT}, position mse {POSITION_MSE_LIMIT}, mse {OVERALL_MSE_LIMIT}, "
          f"position mean {POSITION_MEAN_LIMIT}, mean {OVERALL_MEAN_LIMIT}")
    print("IDCT accuracy FAIL" if failed else "IDCT accuracy pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
