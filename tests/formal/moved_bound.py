#!/usr/bin/env python3
"""Bound on the moved basis v of one lane update, for a basis of near-unit norm."""
import argparse
import math
import sys

# Booth digit 9 of a 20-bit operand reads 011 only from 196,608 = 1.5 x 2^17 up
LIMIT = 1.5


def bound(k, norm, steps):
    # In basis units (2^17), with E = |w|^2 just below 2^(k+1) and a = |U^H w|:
    #   p = 16 a - e_p, |e_p| < sqrt 2, and |p| / 2^(m+k+9) <= b
    #   r = 16 (w - (U^H w) U) + e_p U + e_r, |e_r| < 4
    #   V = U + conj(p) r / 2^(m+k+9) - e_d / 2^17, |e_d| < 4
    # U^H (w - (U^H w) U) = (1 - |U|^2) U^H w, so the step is nearly orthogonal to U.
    energy = min(2 ** (k + 1) - 1, 2 ** 26)
    worst = 0.0
    for index in range(steps + 1):
        a = norm * math.sqrt(energy) * index / steps
        b = (16 * a + math.sqrt(2)) / 2 ** (k + 9)
        orthogonal = energy - a * a * (2 - norm * norm)
        square = norm ** 2 + 32 * b * a * abs(1 - norm ** 2) + 256 * b * b * orthogonal
        total = math.sqrt(square) + b * (math.sqrt(2) * norm + 4) + 4 / 2 ** 17
        worst = max(worst, total)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--norm-min", type=float, default=0.99)
    parser.add_argument("--norm-max", type=float, default=1.01)
    parser.add_argument("--steps", type=int, default=2000)
    arguments = parser.parse_args()

    norms = [arguments.norm_min + (arguments.norm_max - arguments.norm_min) * n / 8 for n in range(9)]
    worst, worst_k, worst_norm = max((bound(k, norm, arguments.steps), k, norm)
                                     for k in range(27) for norm in norms)
    print(f"basis norm {arguments.norm_min} to {arguments.norm_max}: |v| <= {worst:.4f} x 2^17 "
          f"= {worst * 2 ** 17:,.0f} (k = {worst_k}, norm {worst_norm:.4f}), limit {LIMIT * 2 ** 17:,.0f}")
    if not worst < LIMIT:
        print("FAIL: the moved basis can reach Booth pattern 011 of digit 9")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
