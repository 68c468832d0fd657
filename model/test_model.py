"""Self-checks of the reference model against plain modular arithmetic."""

import random
import sys

import bru_model as m


def check(cond, what):
    if not cond:
        print(f"model check FAIL: {what}")
        sys.exit(1)


def check_mont(q_high, rng):
    q = m.q_of(q_high)
    r_inv = pow(1 << 32, q - 2, q)
    cases = [(0, 0), (0, q - 1), (q - 1, q - 1), (1, 1), (q, 0), (q, 1), (q, q - 1)]
    cases += [(rng.randrange(q + 1), rng.randrange(q)) for _ in range(2000)]
    for a, b in cases:
        got = m.mont(a, b, q_high)
        want = a * b * r_inv % q
        if want == 0 and a * b != 0:
            check(got == q, f"mont({a}, {b}) should leave as q")
        else:
            check(got == want, f"mont({a}, {b}) = {got}, want {want}")
        check(m.mont(a, b, q_high, eco=True) == want, f"eco mont({a}, {b})")


def check_transforms(q_high, rng):
    q = m.q_of(q_high)
    psi = m.find_psi(q)
    tw = m.twiddle_tables(q_high, psi)
    x = [rng.randrange(q) for _ in range(m.N)]
    y = [rng.randrange(q) for _ in range(m.N)]
    check(m.intt(m.ntt(x, tw, q_high), tw, q_high) == x, "intt(ntt(x)) == x")
    fy = m.ntt(y, tw, q_high)
    key = [m.to_mont(v, q) for v in fy]
    fx = m.ntt(x, tw, q_high)
    p0, _ = m.pointwise(fx, key, key, q_high)
    got = m.intt(p0, tw, q_high)
    check(got == m.negacyclic_product(x, y, q), "negacyclic product")
    return tw


def check_decompose(q_high, rng):
    q = m.q_of(q_high)
    poly = [rng.randrange(q) for _ in range(m.N)]
    for a_i in (0, 1, 511, 1023, 1024, 1025, 2047, rng.randrange(2048)):
        g0, g1 = m.decompose(poly, a_i, q_high)
        r = m.rotate(poly, a_i, q)
        for j in range(m.N):
            d = m.mod_sub(r[j], poly[j], q)
            check((g0[j] + (g1[j] << 16)) % q == d, f"digits of a_i={a_i} j={j}")
            check(g0[j] < q and g1[j] < q, "digit range")
    for d in (0, 1, q - 1, q_high << 15, (q_high << 15) + 1):
        lo, hi = m.split_digits(d, q_high)
        check((lo + (hi << 16)) % q == d, f"split of {d}")


def check_rotate(rng):
    q = m.q_of(m.Q_HIGH_MIN)
    poly = [rng.randrange(q) for _ in range(m.N)]
    for a_i in (0, 5, 1024, 2000):
        mono = [0] * m.N
        sign = 1
        e = a_i
        if e >= m.N:
            e -= m.N
            sign = q - 1
        mono[e] = sign
        check(m.rotate(poly, a_i, q) == m.negacyclic_product(poly, mono, q), f"rotate {a_i}")


def check_step(q_high, rng):
    q = m.q_of(q_high)
    tw = m.twiddle_tables(q_high, m.find_psi(q))
    a0 = [rng.randrange(q) for _ in range(m.N)]
    a1 = [rng.randrange(q) for _ in range(m.N)]
    a_i = rng.randrange(2 * m.N)
    plain = [[[rng.randrange(q) for _ in range(m.N)] for _ in range(2)] for _ in range(4)]
    keys = [tuple([m.to_mont(v, q) for v in m.ntt(plain[e][c], tw, q_high)] for c in range(2)) for e in range(4)]
    digits = list(m.decompose(a0, a_i, q_high)) + list(m.decompose(a1, a_i, q_high))
    want = []
    for c, acc in enumerate((a0, a1)):
        total = list(acc)
        for e in range(4):
            prod = m.negacyclic_product(digits[e], plain[e][c], q)
            total = [(total[j] + prod[j]) % q for j in range(m.N)]
        want.append(total)
    got = m.step(a0, a1, a_i, keys, tw, q_high)
    check(list(got) == want, "one step against polynomial arithmetic")


# A reduction written as m = 2^16 - T_low must fail the multiplier check
def check_detects_bad_reduction():
    good = m.mont

    def bad(a, b, q_high, eco=False):
        q = m.q_of(q_high)
        t = a * b
        for _ in range(2):
            mm = 0x10000 - (t & m.MASK16)
            t = (t + mm * q) >> 16
        return t - q if t > q else t

    m.mont = bad
    try:
        check_mont(m.Q_HIGH_MIN, random.Random(2))
    except SystemExit:
        print("bad reduction detected, as expected")
        return
    finally:
        m.mont = good
    check(False, "the multiplier check passed a forbidden reduction")


def main():
    check_detects_bad_reduction()
    rng = random.Random(1)
    for q_high in (m.Q_HIGH_MIN, m.Q_HIGH_MAX, 0xC001 if m.is_prime(m.q_of(0xC001)) else m.Q_HIGH_MIN):
        check(m.is_prime(m.q_of(q_high)), "prime")
        print(f"checking q_high=0x{q_high:04x}")
        check_mont(q_high, rng)
        check_transforms(q_high, rng)
        check_decompose(q_high, rng)
    check_rotate(rng)
    check_step(m.Q_HIGH_MAX, rng)
    print("model checks passed")


if __name__ == "__main__":
    main()
