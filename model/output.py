import numpy as np

from .tables import GUARD_LENGTH, MODE_LETTERS, TRANSFORM_SIZE

COUNT_LIMIT = 63


def sample_words(samples):
    """32-bit output words {I, Q} of a 2 x n sample array"""
    samples = np.asarray(samples, dtype=np.int64)
    return ((samples[0] & 0xFFFF) << 16) | (samples[1] & 0xFFFF)


def symbol_stream(samples, mode):
    """cyclic prefix of Ng samples, then samples 0 to 4095"""
    guard = GUARD_LENGTH[mode]
    words = sample_words(samples)
    return np.concatenate([words[TRANSFORM_SIZE - guard:], words])


def zero_stream(mode):
    return np.zeros(GUARD_LENGTH[mode] + TRANSFORM_SIZE, dtype=np.int64)


def buffer_words(samples):
    """output buffer contents: samples 2w and 2w + 1 in word w"""
    words = sample_words(samples)
    return (words[1::2] << 32) | words[0::2]


def strobe_outcome(finished_copies, copy_running):
    """kind of the start at a strobe and the iteration count of the result that leaves"""
    if copy_running:
        return "late", finished_copies
    if finished_copies == 0:
        return "zero", None
    return "normal", finished_copies - 1


class SymbolSender:
    """words that leave at each send decision, and the late-start and zero-symbol counts"""

    def __init__(self, revision="base"):
        self.revision = revision
        self.symbols = []
        self.late_count = 0
        self.zero_count = 0

    def send(self, results, mode, finished_copies, copy_running, mute=False):
        """mute is that of the active set when the symbol starts leaving, after its copy if late"""
        kind, iterations = strobe_outcome(finished_copies, copy_running)
        if kind == "late":
            self.late_count = min(self.late_count + 1, COUNT_LIMIT)
        elif kind == "zero":
            self.zero_count = min(self.zero_count + 1, COUNT_LIMIT)

        # a muted symbol leaves as a zero symbol does but is not counted as one
        if kind == "zero" or (self.revision == "metal" and mute):
            words = zero_stream(mode)
        else:
            words = symbol_stream(results[iterations], mode)
        self.symbols.append(words)
        return kind

    def stream(self):
        return np.concatenate(self.symbols)


def symbol_line(index, mode, kind="normal"):
    return "%d %s %d %s" % (index, MODE_LETTERS[mode], GUARD_LENGTH[mode], kind)


def stream_lines(words):
    return ["%08x" % int(w) for w in words]
