"""Quillback-BRU reference model, exact to the bit at the engine and tile ports."""

N = 1024
LOG_N = 10
MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF

Q_HIGH_MIN = 0x8013
Q_HIGH_MAX = 0xFFF0

KEY_BEATS = 4096


def q_of(q_high):
    return (q_high << 16) | 1


# Montgomery multiplication, two 16-bit word-level iterations
def mont(a, b, q_high, eco=False):
    q = q_of(q_high)
    t = a * b
    for _ in range(2):
        m = (-t) & MASK16
        t = (t >> 16) + (1 if (t & MASK16) else 0) + m * q_high
    assert t < 2 * q
    if eco:
        if t >= q:
            t -= q
    else:
        if t > q:
            t -= q
    return t


def mod_add(a, b, q):
    s = a + b
    if s >= 2 * q:
        return s - 2 * q
    if s >= q:
        return s - q
    return s


def mod_sub(a, b, q):
    d = a - b
    if d < 0:
        return d + q
    if d >= q:
        return d - q
    return d


def bit_reverse(k, bits=LOG_N):
    r = 0
    for _ in range(bits):
        r = (r << 1) | (k & 1)
        k >>= 1
    return r


def is_prime(n):
    if n < 2:
        return False
    small = [2, 3, 5, 7, 11, 13, 17, 19, 23, 29, 31, 37]
    for p in small:
        if n % p == 0:
            return n == p
    d = n - 1
    s = 0
    while d % 2 == 0:
        d //= 2
        s += 1
    for a in small:
        x = pow(a, d, n)
        if x in (1, n - 1):
            continue
        for _ in range(s - 1):
            x = x * x % n
            if x == n - 1:
                break
        else:
            return False
    return True


# Smallest generator-derived primitive 2N-th root of unity
def find_psi(q):
    assert is_prime(q)
    for g in range(2, 1000):
        psi = pow(g, (q - 1) // (2 * N), q)
        if pow(psi, N, q) == q - 1:
            return psi
    raise ValueError("no root found")


def to_mont(x, q):
    return (x << 32) % q


# Twiddle tables by tile twiddle address: forward 0..1023, inverse 1024..2047
def twiddle_tables(q_high, psi):
    q = q_of(q_high)
    psi_inv = pow(psi, q - 2, q)
    n_inv = pow(N, q - 2, q)
    table = [0] * (2 * N)
    for k in range(1, N):
        table[k] = to_mont(pow(psi, bit_reverse(k), q), q)
    for k in range(2, N):
        table[N + k] = to_mont(pow(psi_inv, bit_reverse(k), q), q)
    table[N + 1] = to_mont(pow(psi_inv, bit_reverse(1), q) * n_inv % q, q)
    table[N + 0] = to_mont(n_inv, q)
    return table


# Forward transform in place: normal order in, bit-reversed order out
def ntt(coeffs, tw, q_high):
    q = q_of(q_high)
    a = list(coeffs)
    for s in range(LOG_N):
        t = N >> (s + 1)
        m = 1 << s
        for j in range(N):
            if j & t:
                continue
            w = tw[m + (j >> (LOG_N - s))]
            v = mont(a[j + t], w, q_high)
            a[j], a[j + t] = mod_add(a[j], v, q), mod_sub(a[j], v, q)
    return a


# Inverse transform in place: bit-reversed order in, normal order out, N^-1 merged
def intt(coeffs, tw, q_high):
    q = q_of(q_high)
    a = list(coeffs)
    for s in range(LOG_N - 1):
        t = 1 << s
        h = (N // 2) >> s
        for j in range(N):
            if j & t:
                continue
            w = tw[N + h + (j >> (s + 1))]
            u = a[j]
            v = a[j + t]
            a[j], a[j + t] = mod_add(u, v, q), mont(mod_sub(u, v, q), w, q_high)
    half = N // 2
    for j in range(half):
        u = a[j]
        v = a[j + half]
        a[j] = mont(mod_add(u, v, q), tw[N + 0], q_high)
        a[j + half] = mont(mod_sub(u, v, q), tw[N + 1], q_high)
    return a


def pointwise(f, k0, k1, q_high, eco=False):
    p0 = [mont(f[j], k0[j], q_high, eco) for j in range(N)]
    p1 = [mont(f[j], k1[j], q_high, eco) for j in range(N)]
    return p0, p1


def neg(x, q):
    return 0 if x == 0 else q - x


# Negacyclic rotation by the monomial X^a, a in [0, 2N)
def rotate(poly, a_i, q):
    assert 0 <= a_i < 2 * N
    r = [0] * N
    for j in range(N):
        k = (j - a_i) % N
        e = k + a_i
        if (e // N) % 2 == 0:
            r[j] = poly[k]
        else:
            r[j] = neg(poly[k], q)
    return r


def signed16(x):
    x &= MASK16
    return x - 0x10000 if x & 0x8000 else x


# One digit split: centre, then two signed base-2^16 digits reduced into [0, q)
def split_digits(d, q_high):
    q = q_of(q_high)
    c = d if d <= (q_high << 15) else d - q
    g0 = signed16(c)
    g1 = (c - g0) >> 16
    assert -0x8000 <= g0 < 0x8000 and -0x8000 <= g1 < 0x8000
    return (g0 + q if g0 < 0 else g0), (g1 + q if g1 < 0 else g1)


def decompose(poly, a_i, q_high):
    q = q_of(q_high)
    r = rotate(poly, a_i, q)
    g0 = []
    g1 = []
    for j in range(N):
        d = mod_sub(r[j], poly[j], q)
        lo, hi = split_digits(d, q_high)
        g0.append(lo)
        g1.append(hi)
    return g0, g1


# Engine phases, as seen at the engine ports
def engine_forward(digits, tw, q_high):
    return ntt(digits, tw, q_high)


def engine_inverse(poly, tw, q_high):
    return intt(poly, tw, q_high)


def spine_sum(products, q):
    """products[e] = (P_e0, P_e1); returns (S_0, S_1)."""
    sums = []
    for c in range(2):
        s = []
        for j in range(N):
            left = mod_add(products[0][c][j], products[1][c][j], q)
            right = mod_add(products[2][c][j], products[3][c][j], q)
            s.append(mod_add(left, right, q))
        sums.append(s)
    return sums[0], sums[1]


# One loop step; keys[e] = (K_e0, K_e1)
def step(a0, a1, a_i, keys, tw, q_high, eco=False):
    q = q_of(q_high)
    digits = []
    for poly in (a0, a1):
        g0, g1 = decompose(poly, a_i, q_high)
        digits.extend([g0, g1])
    products = []
    for e in range(4):
        f = engine_forward(digits[e], tw, q_high)
        products.append(pointwise(f, keys[e][0], keys[e][1], q_high, eco))
    s0, s1 = spine_sum(products, q)
    r0 = engine_inverse(s0, tw, q_high)
    r1 = engine_inverse(s1, tw, q_high)
    new0 = [mod_add(a0[j], r0[j], q) for j in range(N)]
    new1 = [mod_add(a1[j], r1[j], q) for j in range(N)]
    return new0, new1


# Key stream beats of one step: beat b -> engine b[3:2], coefficient 4*b[11:4] + b[1:0]
def key_beats(keys):
    beats = []
    for b in range(KEY_BEATS):
        e = (b >> 2) & 3
        j = 4 * (b >> 4) + (b & 3)
        beats.append((keys[e][1][j] << 32) | keys[e][0][j])
    return beats


def pack(a0, a1):
    return [(a1[j] << 32) | a0[j] for j in range(N)]


def ciphertext(a0, a1, masks):
    return pack(a0, a1) + [m & 0x7FF for m in masks]


def run_ciphertext(a0, a1, masks, key_steps, tw, q_high, eco=False):
    for i, a_i in enumerate(masks):
        a0, a1 = step(a0, a1, a_i, key_steps[i], tw, q_high, eco)
    return pack(a0, a1)


# Schoolbook negacyclic product, for self-checks
def negacyclic_product(x, y, q):
    r = [0] * N
    for i in range(N):
        if x[i] == 0:
            continue
        for j in range(N):
            k = i + j
            if k < N:
                r[k] = (r[k] + x[i] * y[j]) % q
            else:
                r[k - N] = (r[k - N] - x[i] * y[j]) % q
    return r
