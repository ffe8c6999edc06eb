"""Writes the clip unit's test vectors: threshold, two samples, their phasors and their noise."""

import math
import random
import sys

import numpy as np

from model.clip import clip_noise, unit_phasor


def sweep(angles_degrees, step=1):
    """abs(x) from 0 to full scale (46341 on the diagonal) at each angle."""
    magnitude = np.arange(0, 46342, step)
    samples = []
    for angle in angles_degrees:
        i = np.round(magnitude * math.cos(math.radians(angle)))
        q = np.round(magnitude * math.sin(math.radians(angle)))
        samples += list(zip(np.clip(i, -32768, 32767).astype(int), np.clip(q, -32768, 32767).astype(int)))
    return samples


def corners():
    values = [0, 1, -1, 2, -2, 3, 181, -181, 4095, -4096, 16384, -16384, 23170, -23170,
              32767, -32767, -32768]
    return [(i, q) for i in values for q in values]


def pack(i, q):
    return ((i & 0xffff) << 16) | (q & 0xffff)


def main():
    output = sys.argv[1]
    generator = random.Random(11)
    groups = []

    # abs(x) from 0 to full scale at several phases and thresholds
    groups.append((8192, sweep([0, 17, 45, 90, 135, 180, 200, 270, 315, 333.3])))
    for threshold in (0, 1, 1000, 23170, 32767):
        groups.append((threshold, sweep([10, 45, 100, 225, 300], step=7)))

    # zero power, full scale and small thresholds
    for threshold in (0, 1, 2, 3, 7, 100, 8192, 32766, 32767):
        groups.append((threshold, corners()))

    # every value on the axes and the diagonals
    axes = []
    for value in range(-32768, 32768):
        axes += [(value, 0), (0, value), (value, value), (value, min(32767, -value))]
    groups.append((12345, axes))

    # random samples of all sizes under random thresholds
    for _ in range(24):
        threshold = generator.choice([generator.randrange(0, 32768), generator.randrange(0, 64)])
        samples = []
        for _ in range(4000):
            bits = generator.randrange(1, 17)
            samples.append((generator.randrange(-2 ** (bits - 1), 2 ** (bits - 1)),
                            generator.randrange(-2 ** (bits - 1), 2 ** (bits - 1))))
        groups.append((threshold, samples))

    with open(output, "w") as vectors:
        for threshold, samples in groups:
            if len(samples) % 2:
                samples.append((0, 0))
            i = np.array([sample[0] for sample in samples], dtype=np.int64)
            q = np.array([sample[1] for sample in samples], dtype=np.int64)
            unit_i, unit_q, _ = unit_phasor(i, q)
            noise_i, noise_q = clip_noise(i, q, threshold)
            for index in range(0, len(samples), 2):
                pair = (index, index + 1)
                fields = [threshold]
                fields += [pack(int(i[n]), int(q[n])) for n in pair]
                fields += [pack(int(unit_i[n]), int(unit_q[n])) for n in pair]
                fields += [pack(int(noise_i[n]), int(noise_q[n])) for n in pair]
                vectors.write(" ".join(f"{field:08x}" for field in fields) + "\n")


if __name__ == "__main__":
    main()
