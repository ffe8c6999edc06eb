from dataclasses import dataclass, field

from .tables import effective_occupancy, is_used

MAX_ITERATIONS = 16
MAX_TONES = 16


@dataclass(frozen=True)
class Config:
    mode: int = 0
    occupancy: int = 3
    msc_qam: int = 1
    sdc_qam: int = 1
    iterations: int = 0
    floor_enable: int = 0
    mute: int = 0
    threshold: int = 0x2000
    step: int = 0x4000
    tone_count: int = 0
    tones: tuple = field(default=(0,) * MAX_TONES)

    def frame_format(self):
        return (self.mode, effective_occupancy(self.mode, self.occupancy),
                self.msc_qam, self.sdc_qam)

    def reserved_tones(self):
        count = min(self.tone_count, MAX_TONES)
        return sorted({k for k in self.tones[:count]
                       if not is_used(self.mode, self.occupancy, k)})

    def symbol_config(self):
        return SymbolConfig(self.mode, min(self.iterations, MAX_ITERATIONS),
                            self.threshold, self.step, self.floor_enable)


@dataclass(frozen=True)
class SymbolConfig:
    mode: int
    iterations: int
    threshold: int
    step: int
    floor_enable: int
