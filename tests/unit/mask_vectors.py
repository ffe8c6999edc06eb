"""Writes the tone mask and symbol store vectors: store contents, sweeps and expected results."""

import random
import sys

from model.mapping import OUTER_LEVELS, TONE_MARKER, pilot_components
from model.mask import mask_carrier

INNER_LEVELS = (632, 1896, 3160, 1295)

# line codes
INITIAL_WRITE = 1
SWEEP = 2
BEAT = 3
CONCURRENT_WRITE = 4
FINAL_WORD = 5


def signed_pair(word):
    i = (word >> 16) & 0xffff
    q = word & 0xffff
    return i - ((i & 0x8000) << 1), q - ((q & 0x8000) << 1)


def pack(pair):
    return ((pair[0] & 0xffff) << 16) | (pair[1] & 0xffff)


def signal_value(generator):
    kind = generator.randrange(8)
    sign = lambda: generator.choice((1, -1))
    if kind == 0:
        return (TONE_MARKER, TONE_MARKER)
    if kind == 1:
        return (0, 0)
    if kind == 2:
        return pilot_components(generator.randrange(1024), generator.choice((2, 4)))
    levels = OUTER_LEVELS + OUTER_LEVELS + INNER_LEVELS
    return (sign() * generator.choice(levels), sign() * generator.choice(levels))


def component(generator):
    choice = generator.randrange(6)
    if choice == 0:
        return 0
    if choice == 1:
        return generator.choice((-32768, 32767, -32767, 1, -1))
    return generator.randrange(-32768, 32768)


def word(generator):
    signal = signal_value(generator)
    correction = (component(generator), component(generator))
    return (pack(signal) << 32) | pack(correction)


def main():
    output = sys.argv[1]
    generator = random.Random(5)
    store = {}
    lines = []

    for address in range(1024):
        store[address] = word(generator)
        lines.append((INITIAL_WRITE, address, store[address]))

    # mask sweeps on arbitrary A, a load sweep, then mask sweeps that accumulate A
    sweeps = [(0, 0xffff, 0), (0, 0x4000, 0), (0, 0x4000, 1), (0, 0xffff, 0), (0, 0xffff, 0),
              (1, 0x0001, 0), (1, 0x0000, 0), (1, 0x9c40, 0), (1, 0x1234, 1), (1, 0x8000, 0)]
    for slot, step, load in sweeps:
        lines.append((SWEEP, slot, step, load))
        for carrier in range(512):
            address = 512 * slot + carrier
            stored = store[address]
            signal = signed_pair(stored >> 32)
            correction = signed_pair(stored & 0xffffffff)
            noise = (component(generator), component(generator))
            updated, result = mask_carrier(signal, correction, noise, step, bool(load))
            store[address] = (stored & ~0xffffffff) | pack(updated)
            lines.append((BEAT, pack(noise), pack(result)))
        for _ in range(300):
            address = 512 * (1 - slot) + generator.randrange(512)
            store[address] = word(generator)
            lines.append((CONCURRENT_WRITE, address, store[address]))

    for address in range(1024):
        lines.append((FINAL_WORD, address, store[address]))

    with open(output, "w") as vectors:
        for line in lines:
            fields = list(line) + [0] * (4 - len(line))
            vectors.write(" ".join(f"{field:x}" for field in fields) + "\n")


if __name__ == "__main__":
    main()
