import re
from pathlib import Path

from model.config import Config
from model.ring import RING_BITS, chain_line, pack, unpack

PACKAGE = Path(__file__).resolve().parents[2] / "rtl" / "lagan_pkg.sv"


def package_constant(name):
    match = re.search(r"localparam\s+(?:logic\s*\[\d+:0\]|int)\s+%s\s*=\s*(?:\d+'h)?([0-9a-fA-F]+);" % name,
                      PACKAGE.read_text())
    assert match, name
    return match.group(1)


def register(value, lsb):
    return (value >> lsb) & 0xFFFF


def test_reset_values_match_package():
    value = pack(Config())
    assert register(value, 32) == int(package_constant("CONTROL_RESET"), 16)
    assert register(value, 48) == int(package_constant("THRESHOLD_RESET"), 16)
    assert register(value, 64) == int(package_constant("STEP_RESET"), 16)
    assert value >> 80 == 0
    assert int(package_constant("RING_BITS")) == RING_BITS


def test_field_positions():
    config = Config(mode=2, occupancy=1, msc_qam=0, sdc_qam=1, iterations=17, floor_enable=1,
                    threshold=0x7ABC, step=0xFEDC, tone_count=16,
                    tones=(-256, 255, -1, 1) + (0,) * 11 + (-2,))
    value = pack(config)
    assert (value >> 32) & 3 == 2
    assert (value >> 34) & 3 == 1
    assert (value >> 36) & 1 == 0 and (value >> 37) & 1 == 1
    assert (value >> 38) & 31 == 17
    assert (value >> 43) & 1 == 1
    assert (value >> 48) & 0x7FFF == 0x7ABC and (value >> 63) & 1 == 0
    assert (value >> 64) & 0xFFFF == 0xFEDC
    assert (value >> 80) & 0xFF == 16
    assert (value >> 88) & 0x1FF == 0x100
    assert (value >> 97) & 0x1FF == 0x0FF
    assert (value >> 106) & 0x1FF == 0x1FF
    assert (value >> 223) & 0x1FF == 0x1FE
    assert value < 1 << RING_BITS
    assert unpack(value) == config


def test_status_is_ignored_and_line_format():
    config = Config(mode=3, iterations=16, tone_count=2, tones=(45, -45) + (0,) * 14)
    assert unpack(pack(config, status=0xFFFFFFFF)) == config
    line = chain_line(config)
    assert len(line) == 74 and int(line, 16) == pack(config)
    assert int(line, 16) & 0xFFFFFFFF == 0
