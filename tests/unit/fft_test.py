import argparse
import os
import random
import subprocess
import sys

import numpy as np

import fft_reference as reference

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, ROOT)

from model import transform as model_transform  # noqa: E402
from model import twiddle as model_twiddle  # noqa: E402

SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")

SOURCES = [
    os.path.join(SRAM, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    os.path.join(SRAM, "RM_IHPSG13_1P_1024x32_c2_bm_bist.v"),
    os.path.join(SRAM, "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
    os.path.join(HERE, "..", "..", "tb", "models", "sg13g2_slgcp_1.v"),
    os.path.join(ROOT, "rtl/lagan_pkg.sv"),
    os.path.join(ROOT, "rtl/clock_gate.sv"),
    os.path.join(ROOT, "rtl/sram_1024x32.sv"),
    os.path.join(ROOT, "rtl/sram_512x64.sv"),
    os.path.join(ROOT, "rtl/twiddle_cordic.sv"),
    os.path.join(ROOT, "rtl/twiddle_rom.sv"),
    os.path.join(ROOT, "rtl/fft_address.sv"),
    os.path.join(ROOT, "rtl/fft_pair_order.sv"),
    os.path.join(ROOT, "rtl/fft_butterfly.sv"),
    os.path.join(ROOT, "rtl/fft_engine.sv"),
    os.path.join(HERE, "fft_engine_tb.sv"),
]


def write_words(path, words, digits=8):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def signed32(value):
    return value & 0xFFFFFFFF


def random_samples(rng, kind):
    if kind == "full":
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(4096)]
    if kind == "moderate":
        return [(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for _ in range(4096)]
    if kind == "carriers":
        levels = [-4424, -3160, -1896, -632, 632, 1896, 3160, 4424]
        data = [(0, 0)] * 4096
        for k in range(-230, 231):
            if k:
                data[k % 4096] = (rng.choice(levels), rng.choice(levels))
        return data
    if kind == "extremes":
        return [(rng.choice([-32768, 32767, 0]), rng.choice([-32768, 32767, 0])) for _ in range(4096)]
    raise ValueError(kind)


def model_result(data, inverse, width):
    words = np.array([[i for i, _ in data], [q for _, q in data]], dtype=np.int64)
    if inverse:
        words = model_transform.inverse_transform(words, width)
    else:
        words = model_transform.forward_transform(words, width)
    return [(int(i), int(q)) for i, q in zip(words[0], words[1])]


def make_vectors(directory, width, seed):
    """expected values come from the model, and the unit's own reference must agree with it"""
    rng = random.Random(seed)
    table = reference.twiddle_table(width)
    words = [model_twiddle.table_word(r, width) for r in range(512)]
    if words != [(signed32(c) << 32) | signed32(s) for c, s in table]:
        raise SystemExit("twiddle table: reference and model differ")
    write_words(os.path.join(directory, "table.hex"), words, 16)
    folded = [model_twiddle.twiddle(e, width) for e in range(2048)]
    if folded != [reference.folded_twiddle(e, table, width) for e in range(2048)]:
        raise SystemExit("folded twiddles: reference and model differ")
    write_words(os.path.join(directory, "twiddle.hex"),
                [(signed32(c) << 32) | signed32(s) for c, s in folded], 16)

    def write_case(name, data, inverse):
        result = model_result(data, inverse, width)
        if result != reference.transform(data, inverse, width):
            raise SystemExit(f"{name}: reference and model differ")
        write_words(os.path.join(directory, f"{name}_in.hex"), map(reference.pack, data))
        write_words(os.path.join(directory, f"{name}_out.hex"), map(reference.pack, result))
        return result

    inverse_inputs = [random_samples(rng, kind) for kind in ("carriers", "moderate", "full")]
    for index, data in enumerate(inverse_inputs):
        result = write_case(f"inverse_{index}", data, True)
        if index == 0:
            time_signal = result

    forward_inputs = [time_signal, random_samples(rng, "moderate"), random_samples(rng, "extremes")]
    for index, data in enumerate(forward_inputs):
        write_case(f"forward_{index}", data, False)

    write_words(os.path.join(directory, "inverse_in_0.hex"), map(reference.pack, random_samples(rng, "full")))
    write_words(os.path.join(directory, "forward_in_0.hex"), map(reference.pack, random_samples(rng, "full")))
    write_words(os.path.join(directory, "clip_in.hex"), map(reference.pack, random_samples(rng, "full")))


def main():
    parser = argparse.ArgumentParser(description="fft_engine and twiddle_rom against the model")
    parser.add_argument("--build", default="/tmp/lagan_fft_unit")
    parser.add_argument("--width", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    build = os.path.join(arguments.build, f"w{arguments.width}")
    vectors = os.path.join(build, "vectors")
    os.makedirs(vectors, exist_ok=True)
    make_vectors(vectors, arguments.width, arguments.seed)

    command = [
        "verilator", "--binary", "--timing", "--assert", "-j", "2",
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "+define+FUNCTIONAL", "--top-module", "fft_engine_tb",
        f"-GTWIDDLE_WIDTH={arguments.width}",
        "--Mdir", os.path.join(build, "obj"), "-o", "fft_engine_tb",
    ] + SOURCES
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    run = [os.path.join(build, "obj", "fft_engine_tb"), f"+vectors={vectors}"]
    result = subprocess.run(run, capture_output=True, text=True)
    print(result.stdout, end="")
    print(result.stderr, end="", file=sys.stderr)
    passed = result.returncode == 0 and "PASS fft_engine_tb" in result.stdout
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
