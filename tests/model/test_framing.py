import numpy as np

from model.config import Config
from model.framing import CellInput
from model.tables import carrier_map

MODE_D = Config(mode=3, occupancy=3)


def frame_cells(config, frame, seed=0):
    layout = carrier_map(config.mode, config.occupancy)
    kinds = ([1] * layout.sdc_cells if frame == 0 else []) + [2] * layout.fac_cells + [0] * layout.mux_cells
    indexes = np.random.default_rng(seed + frame).integers(0, 64, len(kinds))
    return [((k << 6) | int(i), n == 0) for n, (k, i) in enumerate(zip(kinds, indexes))]


def feed(port, cells):
    for data, first in cells:
        port.push(data, first)


def test_normal_super_frame():
    port = CellInput(MODE_D)
    for frame in range(3):
        feed(port, frame_cells(MODE_D, frame))
    feed(port, frame_cells(MODE_D, 0, 10)[:1])
    assert port.framing_errors == 0
    assert len(port.super_frames) == 2
    first = port.super_frames[0]
    assert first.complete and [f.number for f in first.frames] == [0, 1, 2]
    assert len(first.sdc) == 152 and all(len(f.fac) == 65 for f in first.frames)


def test_cells_before_start_are_discarded():
    port = CellInput(MODE_D)
    feed(port, frame_cells(MODE_D, 1) + [(0xC0, True), (0x45, False)])
    feed(port, frame_cells(MODE_D, 0))
    assert port.framing_errors == 0
    assert len(port.super_frames) == 1 and len(port.super_frames[0].frames) == 1
    assert port.super_frames[0].frames[0].number == 0


def test_errors_drop_the_frame():
    cases = {
        "wrong type": lambda cells: cells[:300] + [(0x85, False)] + cells[300:],
        "frame inside": lambda cells: cells[:300] + [(0x05, True)] + cells[300:],
        "reserved type": lambda cells: cells[:300] + [(0xC5, False)] + cells[300:],
    }
    for name, corrupt in cases.items():
        port = CellInput(MODE_D)
        feed(port, frame_cells(MODE_D, 0))
        feed(port, corrupt(frame_cells(MODE_D, 1)))
        feed(port, frame_cells(MODE_D, 2))
        assert port.framing_errors == 1, name
        assert [f.number for f in port.super_frames[0].frames] == [0], name
        assert port.interleaver.slots[1].valid is False, name
        assert len(port.super_frames) == 1, name


def test_offending_start_cell_starts_a_super_frame():
    port = CellInput(MODE_D)
    feed(port, frame_cells(MODE_D, 0))
    feed(port, frame_cells(MODE_D, 1)[:100])
    feed(port, frame_cells(MODE_D, 0, 5))
    assert port.framing_errors == 1
    assert len(port.super_frames) == 2
    assert port.super_frames[1].frames[0].number == 2
    assert port.interleaver.slots[1].valid is False


def test_frame_format_taken_at_super_frame_start():
    mode_a = Config(mode=0, occupancy=3)
    port = CellInput(MODE_D)
    feed(port, frame_cells(MODE_D, 0) + frame_cells(MODE_D, 1))
    port.set_config(mode_a)
    feed(port, frame_cells(MODE_D, 2))
    feed(port, frame_cells(mode_a, 0))
    assert port.framing_errors == 0
    assert port.super_frames[0].config == MODE_D
    assert port.super_frames[1].config == mode_a
    assert len(port.super_frames[1].frames) == 1


def test_coder_with_release_1_0_counts():
    # release 1.0 counted 147 SDC cells, 52 FAC cells and 1,203 MSC cells a frame in mode D
    def old_frame(frame, seed):
        kinds = ([1] * 147 if frame == 0 else []) + [2] * 52 + [0] * 1203
        indexes = np.random.default_rng(seed + frame).integers(0, 64, len(kinds))
        return [((k << 6) | int(i), n == 0) for n, (k, i) in enumerate(zip(kinds, indexes))]

    port = CellInput(MODE_D)
    for super_frame in range(3):
        for frame in range(3):
            feed(port, old_frame(frame, 10 * super_frame))
    assert port.framing_errors >= 3
    assert not any(s.complete for s in port.super_frames)
    assert all(len(s.frames) == 0 for s in port.super_frames)
