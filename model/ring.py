from .config import Config, MAX_TONES

RING_BITS = 296
HEX_DIGITS = RING_BITS // 4

# field name, lsb, width
CHAIN_FIELDS = (
    ("mode", 32, 2),
    ("occupancy", 34, 2),
    ("msc_qam", 36, 1),
    ("sdc_qam", 37, 1),
    ("iterations", 38, 5),
    ("floor_enable", 43, 1),
    ("threshold", 48, 15),
    ("step", 64, 16),
    ("tone_count", 80, 5),
)
TONE_LSB = 88
TONE_BITS = 9


def pack(config, status=0):
    value = status & 0xFFFFFFFF
    for name, lsb, width in CHAIN_FIELDS:
        field_value = getattr(config, name)
        assert 0 <= field_value < (1 << width), (name, field_value)
        value |= field_value << lsb
    for index, tone in enumerate(config.tones):
        assert -256 <= tone <= 255, tone
        value |= (tone & 0x1FF) << (TONE_LSB + TONE_BITS * index)
    return value


def unpack(value):
    fields = {name: (value >> lsb) & ((1 << width) - 1)
              for name, lsb, width in CHAIN_FIELDS}
    tones = []
    for index in range(MAX_TONES):
        tone = (value >> (TONE_LSB + TONE_BITS * index)) & 0x1FF
        tones.append(tone - 512 if tone & 0x100 else tone)
    return Config(tones=tuple(tones), **fields)


def chain_line(config):
    return format(pack(config), "0%dx" % HEX_DIGITS)
