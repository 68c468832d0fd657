#!/usr/bin/env python3
"""Cases for the engine's phase bench: forward, pointwise, pointwise-sum and inverse."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import bru_model as m  # noqa: E402

N = m.N
WORDS = N // 2


def write_hex(folder, name, values, digits):
    limit = 1 << (4 * digits)
    with open(os.path.join(folder, name), "w") as f:
        for v in values:
            assert 0 <= v < limit, f"{name}: {v} does not fit"
            f.write(f"{v:0{digits}x}\n")


def pairs(low, high):
    return [(high[i] << 32) | low[i] for i in range(len(low))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--q-high", type=lambda v: int(v, 0), default=m.Q_HIGH_MIN)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    q_high = args.q_high
    q = m.q_of(q_high)
    if not m.is_prime(q):
        sys.exit(f"engine_cases: q = {q} is not prime")
    rng = random.Random(args.seed)
    psi = m.find_psi(q)
    table = m.twiddle_tables(q_high, psi)

    # Digits as the tile sends them: small values and their negatives
    digits = []
    for _ in range(N):
        g = rng.randrange(-0x8000, 0x8000)
        digits.append(g + q if g < 0 else g)
    digits[0] = 0
    digits[1] = q - 1

    # Keys with both aliases of zero
    keys = []
    for _ in range(2):
        k = [rng.randrange(q + 1) for _ in range(N)]
        for j in rng.sample(range(N), 16):
            k[j] = q
        for j in rng.sample(range(N), 8):
            k[j] = 0
        keys.append(k)

    f = m.engine_forward(digits, table, q_high)
    p0, p1 = m.pointwise(f, keys[0], keys[1], q_high)
    sums = [rng.randrange(q) for _ in range(N)]
    sums[5] = q - 1
    sums[6] = 0
    result = m.engine_inverse(sums, table, q_high)

    assert any(v == q for v in p0 + p1), "no product of exactly q"
    os.makedirs(args.folder, exist_ok=True)
    write_hex(args.folder, "config.hex", [q_high], 4)
    write_hex(args.folder, "twiddles.hex", table, 8)
    write_hex(args.folder, "digits.hex", [(digits[2 * c + 1] << 32) | digits[2 * c] for c in range(WORDS)], 16)
    write_hex(args.folder, "keys.hex", pairs(keys[0], keys[1]), 16)
    write_hex(args.folder, "products.hex", pairs(p0, p1), 16)
    write_hex(args.folder, "sums.hex", sums, 8)
    write_hex(args.folder, "results.hex", [(result[2 * c + 1] << 32) | result[2 * c] for c in range(WORDS)], 16)
    print(f"engine_cases: q_high {q_high:#06x}, psi {psi}, seed {args.seed}: cases in {args.folder}")


if __name__ == "__main__":
    main()
