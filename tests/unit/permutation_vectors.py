import argparse
import math
from pathlib import Path

# NMUX by mode and occupancy
MUX_CELLS = {
    (0, 0): 1259, (0, 1): 1422, (0, 2): 2632, (0, 3): 2959,
    (1, 0): 966, (1, 1): 1110, (1, 2): 2051, (1, 3): 2337,
    (2, 3): 1844, (3, 3): 1226,
}


def permutation(cells, multiplier):
    size = 2 ** math.ceil(math.log2(cells))
    increment = size // 4 - 1
    order = [0]
    for _ in range(1, cells):
        value = (multiplier * order[-1] + increment) % size
        while value >= cells:
            value = (multiplier * value + increment) % size
        order.append(value)
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--t0", type=int, default=5)
    arguments = parser.parse_args()

    # mode, occupancy, NMUX, i, P(i) / 10, P(i) mod 10
    lines = []
    for (mode, occupancy), cells in MUX_CELLS.items():
        for i, value in enumerate(permutation(cells, arguments.t0)):
            lines.append(f"{mode} {occupancy} {cells} {i} {value // 10} {value % 10}")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"{len(MUX_CELLS)} configurations, {len(lines)} cells, t0 = {arguments.t0}")


if __name__ == "__main__":
    main()
