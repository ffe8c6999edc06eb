from dataclasses import replace
from functools import lru_cache

import numpy as np

from model.assembler import assemble
from model.config import Config
from model.output import SymbolSender, zero_stream
from model.ring import CONFIG_BITS, ConfigRing, pack, unpack
from model.symbol import process_symbol
from model.tables import GUARD_LENGTH, carrier_map

MUTE_BIT = 44
MODE_B = Config(mode=1, occupancy=3, iterations=1, threshold=4000, step=0x8000, tone_count=2,
                tones=(0, 104) + (0,) * 14)
MODE_D = Config(mode=3, occupancy=3, iterations=1, threshold=4000, step=0x8000, tone_count=2,
                tones=(45, -45) + (0,) * 14)

# (config, finished copies, copy running) at each send decision
PLAN = (
    (MODE_B, 2, False),
    (MODE_B, 1, False),
    (MODE_B, 1, True),
    (MODE_B, 0, False),
    (MODE_D, 2, False),
    (MODE_D, 1, False),
    (MODE_D, 0, False),
    (MODE_D, 0, True),
)
MUTED = (2, 3, 4)


def frame_cells(config, seed):
    rng = np.random.default_rng(seed)
    layout = carrier_map(config.mode, config.occupancy)
    kinds = [1] * layout.sdc_cells + [2] * layout.fac_cells + [0] * layout.mux_cells
    return [((kind << 6) | int(rng.integers(64)), number == 0) for number, kind in enumerate(kinds)]


@lru_cache(maxsize=None)
def plan_results():
    results = []
    for config, seed in ((MODE_B, 3), (MODE_D, 4)):
        symbols, _ = assemble(frame_cells(config, seed), [(0, 0, config)])
        results += [process_symbol(symbol.values, symbol.config)[0] for symbol in symbols[:4]]
    return results


def send_plan(revision, ring_events=None):
    """the plan's symbols, with the ring events due before each send decision"""
    ring = ConfigRing()
    ring.arrive()
    sender = SymbolSender(revision)
    for number, ((config, finished, copy_running), results) in enumerate(zip(PLAN, plan_results())):
        for event in (ring_events or {}).get(number, ()):
            event(ring)
        sender.send(results, config.mode, finished, copy_running, ring.mute)
    return sender


def write(config):
    def event(ring):
        ring.shift_in(pack(config))
        assert ring.update()
    return event


def arrive(ring):
    ring.arrive()


# the set with mute arrives before symbol 2, the clearing set is accepted before symbol 4
# and arrives after it
MUTE_EVENTS = {
    1: (write(replace(MODE_B, mute=1)),),
    2: (arrive,),
    4: (write(MODE_D),),
    5: (arrive,),
}


def symbol_words(sender):
    return [np.asarray(words) for words in sender.symbols]


def test_mute_bit_packs_and_reads_back():
    plain = pack(MODE_B)
    muted = pack(replace(MODE_B, mute=1))
    assert muted ^ plain == 1 << MUTE_BIT
    assert unpack(plain | 1 << MUTE_BIT) == replace(MODE_B, mute=1)
    assert unpack(plain | 0b1110 << 44) == MODE_B
    assert (pack(Config()) >> MUTE_BIT) & 1 == 0

    # the chain holds the bit in every revision
    ring = ConfigRing()
    ring.arrive()
    ring.shift_in(muted)
    assert ring.update(status=(1 << 96) - 1)
    assert ring.chain & CONFIG_BITS == muted & CONFIG_BITS
    assert (ring.chain >> MUTE_BIT) & 1 == 1
    assert ring.registers.mute == 1 and not ring.mute
    ring.arrive()
    assert ring.mute


def test_mute_leaves_processing_unchanged():
    muted = replace(MODE_B, mute=1)
    assert muted.frame_format() == MODE_B.frame_format()
    assert muted.symbol_config() == MODE_B.symbol_config()

    # a set that changes only the mute applies at once and assembles the same symbols
    cells = frame_cells(MODE_B, 3)
    plain, _ = assemble(cells, [(0, 0, MODE_B)])
    switched, _ = assemble(cells, [(0, 0, MODE_B), (100, 1, muted)])
    assert len(plain) == len(switched)
    for a, b in zip(plain, switched):
        assert np.array_equal(a.values, b.values) and a.config == b.config


def test_muted_symbols_leave_as_zeros():
    plain = symbol_words(send_plan("metal"))
    muted = symbol_words(send_plan("metal", MUTE_EVENTS))
    assert len(plain) == len(muted) == len(PLAN)
    for number, (config, _, _) in enumerate(PLAN):
        if number in MUTED:
            assert len(muted[number]) == GUARD_LENGTH[config.mode] + 4096
            assert np.array_equal(muted[number], zero_stream(config.mode)), number
        else:
            assert np.array_equal(muted[number], plain[number]), number

    # the muted symbols carried signal, and the first after the clear is sent in full
    assert all(plain[number].any() for number in MUTED if PLAN[number][1])
    assert plain[5].any() and np.array_equal(muted[5], plain[5])
    expected = np.concatenate([zero_stream(PLAN[n][0].mode) if n in MUTED else plain[n]
                               for n in range(len(PLAN))])
    assert np.array_equal(send_plan("metal", MUTE_EVENTS).stream(), expected)


def test_mute_is_not_counted():
    plain = send_plan("metal")
    muted = send_plan("metal", MUTE_EVENTS)
    assert (plain.zero_count, plain.late_count) == (2, 2)
    assert (muted.zero_count, muted.late_count) == (plain.zero_count, plain.late_count)


def test_mute_needs_metal_revision():
    for revision in ("base", "eco"):
        plain = send_plan(revision)
        muted = send_plan(revision, MUTE_EVENTS)
        assert np.array_equal(muted.stream(), plain.stream()), revision
        assert muted.zero_count == plain.zero_count


def test_core_reset_clears_mute():
    ring = ConfigRing()
    ring.arrive()
    ring.shift_in(pack(replace(MODE_B, mute=1)))
    assert ring.update()
    ring.arrive()
    assert ring.mute

    # the ring then sends its last set again, mute included
    ring.core_reset()
    assert ring.active is None and not ring.mute
    assert ring.registers.mute == 1
    ring.arrive()
    assert ring.mute and ring.active == replace(MODE_B, mute=1)


def test_ring_reset_clears_registers_and_keeps_active_set():
    ring = ConfigRing()
    ring.arrive()
    ring.shift_in(pack(replace(MODE_D, mute=1)))
    assert ring.update()
    ring.arrive()
    assert ring.mute

    ring.ring_reset()
    assert ring.registers == Config() and ring.chain == pack(Config())
    assert ring.mute and ring.active == replace(MODE_D, mute=1)
    ring.arrive()
    assert not ring.mute and ring.active == Config()


def test_refused_update_keeps_mute():
    for before, after in ((1, 0), (0, 1)):
        ring = ConfigRing()
        ring.arrive()
        ring.shift_in(pack(replace(MODE_B, mute=before)))
        assert ring.update()

        # refused while the previous set is still crossing
        written = pack(replace(MODE_B, mute=after))
        ring.shift_in(written)
        assert not ring.update()
        assert ring.refused == 1
        assert ring.registers.mute == before
        assert ring.chain == written
        ring.arrive()
        assert ring.mute == bool(before)

        # the next accepted update reports the refusal and reads the chain back
        assert ring.update()
        assert (ring.chain >> 28) & 3 == 1 and ring.chain & CONFIG_BITS == written & CONFIG_BITS
        assert ring.registers.mute == after
