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
    ("mute", 44, 1),
    ("threshold", 48, 15),
    ("step", 64, 16),
    ("tone_count", 80, 5),
)
TONE_LSB = 88
TONE_BITS = 9
STATUS_LSB = 232
CONFIG_BITS = ((1 << STATUS_LSB) - 1) & ~0xFFFFFFFF
REFUSED_LIMIT = 3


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


class ConfigRing:
    """ring registers, the set crossing to the core and the core's active set"""

    def __init__(self):
        self.active = None
        self.ring_reset()

    def ring_reset(self):
        # the ring sends its reset values to the core after the release
        self.chain = pack(Config())
        self.registers = Config()
        self.refused = 0
        self.crossing = True

    def core_reset(self):
        # the ring sends its current set again after the release
        self.active = None
        self.crossing = True

    def shift_in(self, value):
        self.chain = value & ((1 << RING_BITS) - 1)

    def update(self, status=0):
        if self.crossing:
            self.refused = min(self.refused + 1, REFUSED_LIMIT)
            return False
        self.registers = unpack(self.chain)
        low = (status & 0xCFFFFFFF) | (self.refused << 28)
        high = (status >> 32) & ((1 << (RING_BITS - STATUS_LSB)) - 1)
        self.chain = (self.chain & CONFIG_BITS) | low | (high << STATUS_LSB)
        self.crossing = True
        return True

    def arrive(self):
        if self.crossing:
            self.active = self.registers
            self.crossing = False

    @property
    def mute(self):
        return self.active is not None and bool(self.active.mute)
