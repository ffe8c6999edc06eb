import math

CORDIC_GAIN = 0.6072529350088813
EXTRA_BITS = 6


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def atan_table():
    return [round_half_away(math.atan(2.0 ** -i) * 2 ** 24 / (2 * math.pi)) for i in range(20)]


def twiddle_word(r, width=16):
    g = 2 ** (width - 1) - 1
    x = round_half_away(CORDIC_GAIN * g * 2 ** EXTRA_BITS)
    y = 0
    z = r << 12
    for i, angle in enumerate(atan_table()):
        step = 1 if z >= 0 else -1
        x, y, z = x - step * (y >> i), y + step * (x >> i), z - step * angle
    half = 1 << (EXTRA_BITS - 1)
    c = min(max((x + half) >> EXTRA_BITS, 0), g)
    s = min(max((y + half) >> EXTRA_BITS, 0), g)
    return c, s


def twiddle_table(width=16):
    return [twiddle_word(r, width) for r in range(512)]


def folded_twiddle(e, table, width=16):
    g = 2 ** (width - 1) - 1
    diagonal = round_half_away(g * math.cos(math.pi / 4))
    r = e % 512
    octant = e // 512

    def entry(index):
        return (diagonal, diagonal) if index == 512 else table[index]

    if octant == 0:
        c, s = entry(r)
        return c, s
    if octant == 1:
        c, s = entry(512 - r)
        return s, c
    if octant == 2:
        c, s = entry(r)
        return -s, c
    c, s = entry(512 - r)
    return -c, s


def saturate(v):
    return min(max(v, -32768), 32767)


def butterfly(a, b, c, s, inverse, scaled, width=16):
    n = width - 1
    sum_i = a[0] + b[0]
    sum_q = a[1] + b[1]
    di = a[0] - b[0]
    dq = a[1] - b[1]
    if inverse:
        re = di * c - dq * s
        im = dq * c + di * s
    else:
        re = di * c + dq * s
        im = dq * c - di * s
    if scaled:
        top = ((sum_i + 1) >> 1, (sum_q + 1) >> 1)
        bottom = ((re + (1 << n)) >> (n + 1), (im + (1 << n)) >> (n + 1))
    else:
        top = (sum_i, sum_q)
        bottom = ((re + (1 << (n - 1))) >> n, (im + (1 << (n - 1))) >> n)
    return tuple(map(saturate, top)), tuple(map(saturate, bottom))


def reverse_bits(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def transform(data, inverse, width=16):
    """in-place DIF transform of 4096 (I, Q) pairs held in address order"""
    table = twiddle_table(width)
    data = list(data)
    for t in range(12):
        if inverse:
            h = 2048 >> t
            scaled = 3 <= t <= 6
        else:
            h = 1 << t
            scaled = t <= 7
        for g in range(4096 // (2 * h)):
            for j in range(h):
                i = g * 2 * h + j
                if inverse:
                    e = j << t
                else:
                    e = reverse_bits(g, 11 - t) << t
                c, s = folded_twiddle(e, table, width)
                top, bottom = butterfly(data[i], data[i + h], c, s, inverse, scaled, width)
                data[i] = top
                data[i + h] = bottom
    if not inverse:
        for k in range(256, 3840):
            data[k] = (0, 0)
    return data


def pack(sample):
    return ((sample[0] & 0xFFFF) << 16) | (sample[1] & 0xFFFF)


def unpack(word):
    i = (word >> 16) & 0xFFFF
    q = word & 0xFFFF
    return (i - 0x10000 if i & 0x8000 else i, q - 0x10000 if q & 0x8000 else q)
