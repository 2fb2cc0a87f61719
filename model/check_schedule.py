import argparse
import sys
from collections import Counter

from model import params, sccc
from model.params import Config

LIMIT = 10                 # violations printed per pass


def accesses(config, kind):
    """Reads and writes of one pass, each as {cycle: [(engine, bank, word, lane, step)]}.

    Tail reads are listed at the positions that continue the segment, as if the
    engines made them, so that the RTL may make or skip them.
    """
    pi = sccc.qpp(config.f1, config.f2)
    segment = config.segment(kind)
    reads = {}
    writes = {}
    for r in range(-config.acq, segment + config.tail):
        cycle = r + config.acq
        for e in range(params.ENGINES):
            if kind == sccc.INNER:
                bank, word, lane = sccc.ExtrinsicBanks.locate(pi[(segment * e + r) % params.CODED_BITS])
            elif r < 0:
                bank, word, lane = (e - 1) % params.BANKS, (r % segment) // 2, 2 * (r % 2)
            else:
                bank, word, lane = e, (r % segment) // 2, 2 * (r % 2)
            reads.setdefault(cycle, []).append((e, bank, word, lane, r))
    for i in range(segment):
        cycle = i + config.acq + config.latency
        for e in range(params.ENGINES):
            if kind == sccc.INNER:
                bank, word, lane = sccc.ExtrinsicBanks.locate(pi[segment * e + i])
            else:
                bank, word, lane = e, i // 2, 2 * (i % 2)
            writes.setdefault(cycle, []).append((e, bank, word, lane, i))
    return reads, writes


def positions(bank, word, lane, kind):
    base = bank * 2048 + word * 4 + lane
    return (base,) if kind == sccc.INNER else (base, base + 1)


def check_pass(config, kind):
    segment = config.segment(kind)
    reads, writes = accesses(config, kind)
    problems = []

    # Bank ports, cycle by cycle
    for cycle in sorted(set(reads) | set(writes)):
        cycle_reads = reads.get(cycle, [])
        cycle_writes = writes.get(cycle, [])
        for name, group in (("reads", cycle_reads), ("writes", cycle_writes)):
            for bank, count in Counter(access[1] for access in group).items():
                if count > 1:
                    problems.append("cycle %d: %d %s in bank %d" % (cycle, count, name, bank))
        clash = {access[1:3] for access in cycle_reads} & {access[1:3] for access in cycle_writes}
        for bank, word in sorted(clash):
            problems.append("cycle %d: bank %d word %d read and written" % (cycle, bank, word))

    # Every coded bit written once a pass
    written = Counter()
    write_cycle = {}
    for cycle, group in writes.items():
        for e, bank, word, lane, i in group:
            for position in positions(bank, word, lane, kind):
                written[position] += 1
                write_cycle[position] = cycle
    missing = params.CODED_BITS - len(written)
    twice = sum(1 for count in written.values() if count > 1)
    if missing or twice:
        problems.append("%d coded bits never written, %d written more than once" % (missing, twice))

    # Reads that feed a step see the previous pass
    for cycle, group in reads.items():
        for e, bank, word, lane, r in group:
            if r >= segment or (e == 0 and r < 0):
                continue
            for position in positions(bank, word, lane, kind):
                if position in write_cycle and write_cycle[position] <= cycle:
                    problems.append("engine %d step %d reads position %d after its write" % (e, r, position))

    # Channel buffer: one word per four steps, shared by all engines
    if kind == sccc.INNER:
        for r in range(-config.acq, segment + config.tail):
            words = set()
            for e in range(params.ENGINES):
                if r >= segment and e == params.ENGINES - 1:
                    continue
                x = (segment * e + r) % params.CODED_BITS
                words.add((x % 2048) // 4)
            if words != {(r // 4) % params.CHANNEL_WORDS}:
                problems.append("step %d needs channel words %s" % (r, sorted(words)))

    # Reliability final at the write
    if config.latency < config.depth + config.re_depth:
        problems.append("L = %d is shorter than D + RE_DEPTH = %d" % (config.latency, config.depth + config.re_depth))

    cycles = max(max(reads), max(writes)) + 1
    return cycles, sum(len(group) for group in reads.values()), sum(len(group) for group in writes.values()), problems


def check_rules(config):
    problems = []
    if config.f1 % 2 == 0:
        problems.append("F1 = %d is even" % config.f1)
    if config.f2 % 2 == 1:
        problems.append("F2 = %d is odd" % config.f2)
    if config.latency % 4:
        problems.append("L = %d is not a multiple of four" % config.latency)
    if config.depth % 2 or not 24 <= config.depth <= 48:
        problems.append("D = %d is not an even value from 24 to 48" % config.depth)
    pi = sccc.qpp(config.f1, config.f2)
    if len(set(int(p) for p in pi)) != params.CODED_BITS:
        problems.append("pi is not a permutation")
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check the bank accesses of both passes, cycle by cycle.")
    parser.add_argument("--f1", type=int, default=params.F1)
    parser.add_argument("--f2", type=int, default=params.F2)
    parser.add_argument("--depth", type=int, action="append", help="D to check (default: every even D from 24 to 48)")
    parser.add_argument("--latency", type=int, help="L instead of 2*D + 48")
    args = parser.parse_args(argv)

    failed = 0
    for depth in args.depth or params.DEPTH_CHOICES:
        config = Config(f1=args.f1, f2=args.f2, depth=depth, latency_override=args.latency)
        rules = check_rules(config)
        for problem in rules:
            print("F1=%d F2=%d D=%d L=%d: rule broken: %s" % (config.f1, config.f2, depth, config.latency, problem))
        failed += len(rules)
        for kind in (sccc.INNER, sccc.OUTER):
            cycles, read_count, write_count, problems = check_pass(config, kind)
            verdict = "ok" if not problems else "%d violations" % len(problems)
            print("F1=%d F2=%d D=%d L=%d TAIL=%d %s: %d cycles, %d reads, %d writes, %s"
                  % (config.f1, config.f2, depth, config.latency, config.tail, kind, cycles, read_count, write_count, verdict))
            for problem in problems[:LIMIT]:
                print("    " + problem)
            failed += len(problems)
    print("schedule check %s" % ("FAILED" if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
