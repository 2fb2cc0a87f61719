"""Stimulus and expected values for the decoder unit benches, from the reference model."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import gen_vectors, params, sccc  # noqa: E402
from model.params import Config  # noqa: E402

# Cycle offsets inside siso_engine, counted from the cycle in which the
# branch metrics of step r are formed (B_r). Bench and RTL must agree on them;
# the frame bench checks the resulting bank timing on its own.
SURVIVOR_WRITE = 3        # survivor RAM write port
ML_AT_UPDATE = 38         # plus D: ML state at the reliability stage
RELIABILITY_OUT = 39      # plus 2*D: reliability line end, first extrinsic stage
EXTRINSIC_OUT = 41        # plus 2*D: extrinsic output register


def load_soft(name):
    path = Path(name)
    if not path.is_file():
        path = ROOT / "tests" / "cases" / ("%s.soft.hex" % name)
    return gen_vectors.read_soft(path)


def capture_pass(soft, config, iterations, iteration, kind):
    captured = {}

    def observer(number, pass_kind, engines):
        if number == iteration and pass_kind == kind:
            captured["engines"] = engines

    decoder = sccc.Decoder(config, sccc.ExtrinsicBanks(fill=0), observer)
    decoder.decode(soft, iterations=iterations)
    return captured["engines"], decoder.pi


def field(value, bits):
    return value & ((1 << bits) - 1)


def lanes(values):
    word = 0
    for lane, value in enumerate(values):
        word |= field(value, 6) << (6 * lane)
    return word


# ENGINE BENCH

def engine_vectors(args):
    config = Config(depth=args.depth)
    soft = load_soft(args.frame)
    kind = args.kind
    engines, pi = capture_pass(soft, config, args.iterations, args.iteration, kind)
    engine = engines[args.engine]
    outer = kind == sccc.OUTER
    first_inner = not outer and args.iteration == 1
    last_outer = outer and args.iteration == args.iterations
    segment = engine.segment
    depth = config.depth
    tail = config.tail
    acq = config.acq
    rng = random.Random(args.seed)

    start = 4                                     # B of r = -ACQ
    steps = acq + segment + tail
    cycles = start + acq + segment + config.latency + 8

    def cycle_of(r):
        return start + r + acq

    rows = [dict(flags=0, word=rng.getrandbits(24), lane=0, ch=0, hin=0, checks=0,
                 sv=0, ml=0, rel=0, bits=0, ext=0, hard=0, ho=0) for _ in range(cycles)]

    for c in range(start, cycles):
        rows[c]["flags"] |= (((c - start) & 1) << 5) | (1 << 6)

    for record in engine.steps:
        r = record.r
        row = rows[cycle_of(r)]
        flags = 1
        flags |= (r == -acq) << 1
        flags |= (r == 0) << 2
        flags |= (r >= segment) << 3
        flags |= (0 <= r < tail or segment <= r < segment + tail) << 4
        row["flags"] |= flags
        if r >= segment:
            row["hin"] = lanes(record.apriori)
        if not outer:
            row["ch"] = field(record.channel, 4)
            if record.read is not None:
                x = (segment * engine.index + r) % params.CODED_BITS
                lane = pi[x] % 4
                values = [rng.randrange(-31, 32) for _ in range(4)]
                values[lane] = record.read[0]
                row["lane"] = lane
                row["word"] = lanes(values)
        elif record.read is not None and r % 2 == 0:
            following = engine.step_at(r + 1).read
            row["word"] = lanes(record.read + following)

        # Survivor word
        if outer:
            decisions = list(record.decisions)
            deltas = list(record.deltas)
        else:
            decisions = list(record.decisions) * 2
            deltas = list(record.deltas) + [record.deltas[0], record.apriori[0]]
        word = sum(bit << n for n, bit in enumerate(decisions))
        for n, value in enumerate(deltas):
            word |= field(value, 6) << (4 + 6 * n)
        target = rows[cycle_of(r) + SURVIVOR_WRITE]
        target["checks"] |= 1
        target["sv"] = word

        target = rows[cycle_of(r) + ML_AT_UPDATE + depth]
        target["checks"] |= 2
        target["ml"] = record.ml_state

        if 0 <= r < segment:
            reliability = record.reliability
            if outer:
                ml_bits = record.ml_bits
                if last_outer:
                    ml_bits = (ml_bits & 1) | ((record.ml_state >> 1) << 1)
                rel = field(reliability[0], 6) | (field(reliability[1], 6) << 6)
            else:
                ml_bits = record.ml_bits & 1
                rel = field(reliability[0], 6) | (field(record.apriori[0], 6) << 6)
            target = rows[cycle_of(r) + RELIABILITY_OUT + 2 * depth]
            target["checks"] |= 4
            target["rel"] = rel
            target["bits"] = ml_bits

            values = engine.output(r)
            target = rows[cycle_of(r) + EXTRINSIC_OUT + 2 * depth]
            if last_outer:
                target["checks"] |= 16
                target["hard"] = record.ml_state >> 1
            else:
                target["checks"] |= 8
                pair = values if outer else values * 2
                target["ext"] = lanes(pair)

            # Re-read of the outer a priori values, lanes 0 and 1 in the cycle
            # of the even output step's first extrinsic stage.
            if outer and r % 2 == 0:
                following = engine.step_at(r + 1).apriori
                rows[cycle_of(r) + RELIABILITY_OUT + 2 * depth]["word"] = lanes(record.apriori + following)

        # Engine 0 keeps no hand-over, since engine 3's tail is neutral.
        if 0 <= r < tail and engine.index > 0:
            target = rows[cycle_of(segment + r)]
            target["checks"] |= 32
            target["ho"] = lanes(record.apriori)

    with open(args.out, "w") as handle:
        handle.write("%d %d %d %d %d\n" % (int(outer), int(first_inner), int(last_outer), cycles, steps))
        for row in rows:
            handle.write("%02x %06x %x %x %03x %02x %07x %x %03x %x %03x %x %03x\n" % (
                row["flags"], row["word"], row["lane"], row["ch"], row["hin"], row["checks"], row["sv"],
                row["ml"], row["rel"], row["bits"], row["ext"], row["hard"], row["ho"]))
    return 0


# FRAME BENCH

def frame_vectors(args):
    """Bank words after every pass of one decode: 2 * ITERATIONS blocks of 2,048 lines."""
    config = Config(depth=args.depth)
    soft = load_soft(args.frame)
    images = []

    def observer(number, kind, engines):
        images.append([word for bank in decoder.banks.words for word in bank])

    decoder = sccc.Decoder(config, sccc.ExtrinsicBanks(fill=0), observer)
    result = decoder.decode(soft, iterations=args.iterations)
    with open(args.out, "w") as handle:
        for image in images:
            handle.write("".join("%08x\n" % word for word in image))
    print("%s: %d passes, crc_ok=%d" % (args.frame, len(images), int(result.crc_ok)))
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    engine = commands.add_parser("engine", help="cycle table for one engine in one pass")
    engine.add_argument("--frame", default="frame_0")
    engine.add_argument("--iterations", type=int, default=6)
    engine.add_argument("--iteration", type=int, required=True)
    engine.add_argument("--pass", dest="kind", choices=(sccc.INNER, sccc.OUTER), required=True)
    engine.add_argument("--engine", type=int, choices=range(params.ENGINES), required=True)
    engine.add_argument("--depth", type=int, default=params.RELIABILITY_DEPTH)
    engine.add_argument("--seed", type=int, default=1)
    engine.add_argument("--out", type=Path, required=True)
    frame = commands.add_parser("frame", help="bank images after every pass of a whole decode")
    frame.add_argument("--frame", default="frame_0")
    frame.add_argument("--iterations", type=int, default=6)
    frame.add_argument("--depth", type=int, default=params.RELIABILITY_DEPTH)
    frame.add_argument("--out", type=Path, required=True)
    args = parser.parse_args(argv)
    if args.command == "engine":
        return engine_vectors(args)
    return frame_vectors(args)


if __name__ == "__main__":
    sys.exit(main())
