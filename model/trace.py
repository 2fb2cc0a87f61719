import argparse
import sys
from pathlib import Path

from model import gen_vectors, params, sccc
from model.params import Config

CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"


def load(name):
    path = Path(name)
    if path.is_file():
        return gen_vectors.read_soft(path)
    path = CASES / ("%s.soft.hex" % name)
    if path.is_file():
        return gen_vectors.read_soft(path)
    return gen_vectors.make_frame(gen_vectors.frame(name))[1]


def signed(values):
    return ",".join("%+d" % value for value in values)


def plain(values):
    return ",".join("%d" % value for value in values)


def line(kind, engine, record):
    segment = engine.segment
    step = "-" if record.source == "neutral" else "%d" % ((segment * engine.index + record.r) % (params.ENGINES * segment))
    fields = ["r=%d" % record.r, "k=%s" % step, "src=%s" % record.source]
    if kind == sccc.INNER:
        fields.append("ch=%+d" % record.channel)
    fields.append("read=%s" % (signed(record.read) if record.read is not None else "-"))
    fields.append("la=%s" % signed(record.apriori))
    fields.append("pm=%s" % plain(value - record.metrics[0] for value in record.metrics))
    fields.append("d=%s" % "".join(str(bit) for bit in record.decisions))
    fields.append("delta=%s" % plain(record.deltas))
    fields.append("best=%d" % record.best)
    fields.append("ml=%d" % record.ml_state)
    if kind == sccc.INNER:
        fields.append("ml_bits=%d" % (record.ml_bits & 1))
    else:
        fields.append("ml_bits=%d,%d,%d" % (record.ml_state >> 1, record.ml_bits & 1, record.ml_bits >> 1 & 1))
    if 0 <= record.r < segment:
        fields.append("rel=%s" % plain(record.reliability))
    else:
        fields.append("rel=-")
    for write in record.writes:
        if "bit" in write:
            fields.append("hard=%d@%d/%d/b%d/c%d" % (write["value"], write["bank"], write["word"], write["bit"], write["cycle"]))
        else:
            fields.append("ext=%+d@%d/%d/l%d/c%d" % (write["value"], write["bank"], write["word"], write["lane"], write["cycle"]))
    return " ".join(fields)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Print one engine's steps in one pass of the reference decoder.")
    parser.add_argument("--frame", required=True, help="frame name in tests/cases, or a .soft.hex file")
    parser.add_argument("--iteration", type=int, required=True)
    parser.add_argument("--pass", dest="kind", choices=(sccc.INNER, sccc.OUTER), required=True)
    parser.add_argument("--engine", type=int, choices=range(params.ENGINES), required=True)
    parser.add_argument("--from", dest="first", type=int, default=-params.ACQ)
    parser.add_argument("--to", dest="last", type=int, default=None)
    parser.add_argument("--depth", type=int, default=params.RELIABILITY_DEPTH)
    parser.add_argument("--iterations", type=int, default=6, help="the ITERATIONS field of the run")
    parser.add_argument("--previous", action="append", default=[], help="frame decoded before, for the bank contents (repeatable)")
    args = parser.parse_args(argv)
    if not 1 <= args.iteration <= args.iterations <= 6:
        parser.error("need 1 <= iteration <= iterations <= 6")
    if args.depth not in params.DEPTH_CHOICES:
        parser.error("depth must be even and 24 to 48")

    config = Config(depth=args.depth)
    banks = sccc.ExtrinsicBanks(fill=0)
    for name in args.previous:
        sccc.Decoder(config, banks).decode(load(name), iterations=6)

    captured = []

    def observer(iteration, kind, engines):
        if iteration == args.iteration and kind == args.kind:
            captured.append(engines[args.engine])

    sccc.Decoder(config, banks, observer).decode(load(args.frame), iterations=args.iterations)
    engine = captured[0]
    last = engine.last if args.last is None else args.last

    print("# %s iteration %d of %d, %s pass, engine %d, D = %d, L = %d, TAIL = %d"
          % (args.frame, args.iteration, args.iterations, args.kind, args.engine, config.depth, config.latency, config.tail))
    print("# pm is normalised so that state 0 is 0; d, delta and pm list states 0 upwards;"
          " writes are value@bank/word/lane or bit/cycle, cycle 0 being the read of r = -%d" % config.acq)
    for record in engine.steps:
        if args.first <= record.r <= last:
            print(line(args.kind, engine, record))
    return 0


if __name__ == "__main__":
    sys.exit(main())
