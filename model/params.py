from dataclasses import dataclass

# FRAME
FRAME_BITS = 4096          # information bits u[0] to u[4095]
PAYLOAD_BITS = 4080
CODED_BITS = 8192          # coded bits, interleaver length and channel symbols
ENGINES = 4

# INTERLEAVER
# 256 is the smallest F2, and 127 the smallest F1 with it, that reach 128, the largest spread of any QPP of this length.
F1 = 127
F2 = 256

# SCHEDULE
ACQ = 32                   # acquisition steps ahead of a segment
RE_DEPTH = 32              # fixed delay of the ML state
RELIABILITY_DEPTH = 30     # D, 24 to 48 and even; 30 brings synthesis nearest 31,000 cells
DEPTH_CHOICES = tuple(range(24, 49, 2))

# ARITHMETIC
EXTRINSIC_MAX = 31         # extrinsic values are held in -31 to +31
DELTA_MAX = 63             # metric differences and reliabilities
METRIC_LOAD = -128         # engine 0 metric of every state but 0 before r = 0
CHANNEL_MAX = 7            # quantizer output -7 to +7

# STORAGE
BANKS = 4
BANK_WORDS = 512
BANK_LANES = 4
LANE_BITS = 6
HARD_BIT = 24              # hard decisions in bits 24 and 25
CHANNEL_WORDS = 512


def tail(depth):
    return max(32, depth)


def latency(depth):
    return 2 * depth + 48


@dataclass(frozen=True)
class Config:
    f1: int = F1
    f2: int = F2
    depth: int = RELIABILITY_DEPTH
    acq: int = ACQ
    re_depth: int = RE_DEPTH
    latency_override: int = None

    @property
    def tail(self):
        return tail(self.depth)

    @property
    def latency(self):
        if self.latency_override is not None:
            return self.latency_override
        return latency(self.depth)

    def segment(self, kind):
        return CODED_BITS // ENGINES if kind == "inner" else FRAME_BITS // ENGINES
