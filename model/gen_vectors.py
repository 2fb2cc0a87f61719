import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from model import params, sccc
from model.params import Config

SCALE = 4.0                # quantizer steps per unit of BPSK amplitude


@dataclass(frozen=True)
class Frame:
    name: str
    payload_seed: int
    noise_seed: int
    ebn0_db: float
    crc_ok: bool           # expected outcome after six iterations


# Frames in the order the bench decodes them.
FRAMES = (
    Frame("frame_0", payload_seed=1000, noise_seed=2000, ebn0_db=2.6, crc_ok=True),
    Frame("frame_1", payload_seed=1001, noise_seed=2001, ebn0_db=2.6, crc_ok=True),
    Frame("frame_2", payload_seed=1002, noise_seed=2002, ebn0_db=2.6, crc_ok=True),
    Frame("frame_3", payload_seed=1003, noise_seed=2003, ebn0_db=2.6, crc_ok=True),
    Frame("frame_4", payload_seed=1004, noise_seed=2004, ebn0_db=1.0, crc_ok=False),
    Frame("frame_5", payload_seed=1000, noise_seed=2005, ebn0_db=2.6, crc_ok=True),
    # At 2.0 dB the decoder has not converged after six iterations, so its
    # decisions follow small errors in the reliabilities. The noise seed was
    # picked from 2006 to 2205 for a frame whose output after two to six
    # iterations changes when one line stage of one engine takes a wrong
    # minimum.
    Frame("frame_6", payload_seed=1006, noise_seed=2075, ebn0_db=2.0, crc_ok=False),
)

# Expected outputs besides six iterations, each decoded from banks of zeros.
SHORT_RUNS = (1, 3)


def frame(name):
    for entry in FRAMES:
        if entry.name == name:
            return entry
    raise KeyError("unknown frame %s" % name)


def payload(entry):
    bits = np.random.RandomState(entry.payload_seed).randint(0, 2, params.PAYLOAD_BITS)
    return [int(bit) for bit in bits]


def make_frame(entry, config=Config()):
    u = sccc.append_crc(payload(entry))
    y = sccc.encode(u, config)
    soft = sccc.quantize(sccc.bpsk_awgn(y, entry.ebn0_db, entry.noise_seed), SCALE)
    return u, soft


# FILES

def write_soft(path, soft):
    path.write_text("".join("%x\n" % (value & 0xF) for value in soft))


def read_soft(path):
    soft = [sccc.to_signed(int(line, 16), 4) for line in Path(path).read_text().split()]
    if len(soft) != params.CODED_BITS:
        raise ValueError("%s: %d symbols, expected %d" % (path, len(soft), params.CODED_BITS))
    return soft


def write_out(path, result):
    lines = ["%02x\n" % byte for byte in result.data]
    lines.append("%02x\n" % int(result.crc_ok))
    path.write_text("".join(lines))


def errors(bits, reference):
    return sum(a != b for a, b in zip(bits, reference[:params.PAYLOAD_BITS]))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the soft inputs and expected outputs of the bench frames.")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--depth", type=int, default=params.RELIABILITY_DEPTH)
    args = parser.parse_args(argv)
    if args.depth not in params.DEPTH_CHOICES:
        parser.error("depth must be even and 24 to 48")
    config = Config(depth=args.depth)
    args.out.mkdir(parents=True, exist_ok=True)

    # The banks carry over from frame to frame, as on the chip.
    banks = sccc.ExtrinsicBanks(fill=0)
    failures = []
    print("%-8s %8s  %s" % ("frame", "Eb/N0", "payload bit errors after iterations 1 to 6, CRC"))
    for entry in FRAMES:
        u, soft = make_frame(entry, config)
        write_soft(args.out / ("%s.soft.hex" % entry.name), soft)

        result = sccc.Decoder(config, banks).decode(soft, iterations=6)
        write_out(args.out / ("%s.out.hex" % entry.name), result)
        for iterations in SHORT_RUNS:
            short = sccc.Decoder(config, sccc.ExtrinsicBanks(fill=0)).decode(soft, iterations=iterations)
            write_out(args.out / ("%s.it%d.out.hex" % (entry.name, iterations)), short)
            if short.bits != result.ml_bits[iterations - 1]:
                failures.append("%s: ITERATIONS = %d output differs from outer pass %d" % (entry.name, iterations, iterations))

        counts = [errors(bits, u) for bits in result.ml_bits]
        print("%-8s %6.2f dB  %s  crc_ok=%d" % (entry.name, entry.ebn0_db, " ".join("%5d" % n for n in counts), result.crc_ok))
        if result.crc_ok != entry.crc_ok:
            failures.append("%s: crc_ok is %d, expected %d" % (entry.name, result.crc_ok, entry.crc_ok))
        if entry.crc_ok and result.bits != u:
            failures.append("%s: decoded with %d bit errors" % (entry.name, sum(a != b for a, b in zip(result.bits, u))))

    for failure in failures:
        print("FAIL " + failure, file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
