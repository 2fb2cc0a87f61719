from dataclasses import dataclass, field

import numpy as np

from model import params
from model.params import Config

INNER = "inner"
OUTER = "outer"


class ScheduleError(Exception):
    pass


# CRC-16

def crc16(bits, register=0xFFFF):
    for bit in bits:
        feedback = ((register >> 15) & 1) ^ int(bit)
        register = (register << 1) & 0xFFFF
        if feedback:
            register ^= 0x1021
    return register


def crc16_bytes(data):
    bits = []
    for byte in data:
        bits.extend((byte >> (7 - position)) & 1 for position in range(8))
    return crc16(bits)


def bits_to_bytes(bits):
    out = bytearray()
    for start in range(0, len(bits), 8):
        value = 0
        for bit in bits[start:start + 8]:
            value = (value << 1) | int(bit)
        out.append(value)
    return bytes(out)


# ENCODER

def qpp(f1=params.F1, f2=params.F2, length=params.CODED_BITS):
    x = np.arange(length, dtype=np.int64)
    return (f1 * x + f2 * x * x) % length


def append_crc(payload):
    payload = [int(bit) for bit in payload]
    if len(payload) != params.PAYLOAD_BITS:
        raise ValueError("payload must be %d bits" % params.PAYLOAD_BITS)
    check = crc16(payload)
    return payload + [(check >> (15 - position)) & 1 for position in range(16)]


def outer_encode(u):
    v = []
    previous1 = 0
    previous2 = 0
    for bit in u:
        v.append(bit ^ previous1 ^ previous2)
        v.append(bit ^ previous2)
        previous2 = previous1
        previous1 = bit
    return v


def accumulate(a):
    y = []
    state = 0
    for bit in a:
        state ^= int(bit)
        y.append(state)
    return y


def encode(u, config=Config()):
    v = outer_encode(u)
    pi = qpp(config.f1, config.f2)
    a = [v[position] for position in pi]
    return accumulate(a)


# CHANNEL

def bpsk_awgn(y, ebn0_db, seed):
    """BPSK (bit 0 sent as +1) over AWGN, Eb/N0 per information bit at rate 1/2."""
    rate = params.FRAME_BITS / params.CODED_BITS
    sigma = (1.0 / (2.0 * rate * 10.0 ** (ebn0_db / 10.0))) ** 0.5
    noise = np.random.RandomState(seed).standard_normal(len(y))
    return 1.0 - 2.0 * np.asarray(y, dtype=np.float64) + sigma * noise


def quantize(samples, scale):
    levels = np.floor(np.asarray(samples) * scale + 0.5)
    return [int(value) for value in np.clip(levels, -params.CHANNEL_MAX, params.CHANNEL_MAX)]


def noiseless(y):
    return [params.CHANNEL_MAX if bit == 0 else -params.CHANNEL_MAX for bit in y]


# STORAGE

def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def sat(value, limit):
    return max(-limit, min(limit, value))


class ChannelBuffer:
    """One ping-pong buffer: word w holds symbol 2048*q + 4*w + m at bits 16*q + 4*m + 3 to 16*q + 4*m."""

    def __init__(self, soft):
        if len(soft) != params.CODED_BITS:
            raise ValueError("a frame has %d symbols" % params.CODED_BITS)
        self.words = [0] * params.CHANNEL_WORDS
        for k, value in enumerate(soft):
            if not -8 <= value <= 7:
                raise ValueError("soft value %d out of range" % value)
            segment, offset = divmod(k, 2048)
            word, lane = divmod(offset, 4)
            self.words[word] |= (value & 0xF) << (16 * segment + 4 * lane)

    def symbol(self, word, segment, lane):
        return to_signed(self.words[word] >> (16 * segment + 4 * lane), 4)


class ExtrinsicBanks:
    """The four 512x32 banks: lanes of 6-bit extrinsics in bits 23:0, hard decisions in bits 25:24."""

    def __init__(self, fill=0):
        self.words = [[fill] * params.BANK_WORDS for _ in range(params.BANKS)]

    @staticmethod
    def locate(position):
        bank, offset = divmod(int(position), 2048)
        word, lane = divmod(offset, 4)
        return bank, word, lane

    def read(self, bank, word):
        return self.words[bank][word]

    def lane(self, bank, word, lane):
        return to_signed(self.words[bank][word] >> (params.LANE_BITS * lane), params.LANE_BITS)

    def write(self, bank, word, lanes=(), hard=None):
        """Write (lane, value) pairs or one (bit, value) hard decision; bits 31 to 26 are written as zero."""
        mask = 0xFC000000
        data = 0
        for lane, value in lanes:
            shift = params.LANE_BITS * lane
            mask |= 0x3F << shift
            data |= (value & 0x3F) << shift
        if hard is not None:
            bit, value = hard
            mask |= 1 << bit
            data |= (value & 1) << bit
        self.words[bank][word] = (self.words[bank][word] & ~mask & 0xFFFFFFFF) | data

    def hard_decisions(self):
        bits = []
        for k in range(params.FRAME_BITS):
            bank, offset = divmod(k, 1024)
            bits.append((self.words[bank][offset // 2] >> (params.HARD_BIT + k % 2)) & 1)
        return bits


# TRELLISES

class Trellis:
    def __init__(self, kind):
        self.kind = kind
        if kind == INNER:
            self.states = 2
            self.outputs = 1
        else:
            self.states = 4
            self.outputs = 2
        self.pred = [[self.predecessor(n, d) for d in (0, 1)] for n in range(self.states)]
        self.bits = [[self.transition_bits(p, n) for n in range(self.states)] for p in range(self.states)]

    def predecessor(self, n, d):
        if self.kind == INNER:
            return d
        return 2 * (n & 1) + d

    def transition_bits(self, p, n):
        """Output bits packed as an int: a in bit 0 (inner), or c0 in bit 0 and c1 in bit 1 (outer)."""
        if self.kind == INNER:
            return (p ^ n) & 1
        u = n >> 1
        u1 = n & 1
        b = p & 1
        return (u ^ u1 ^ b) | ((u ^ b) << 1)

    def branch(self, p, n, inputs):
        if self.kind == INNER:
            channel, apriori = inputs
            metric = apriori if (p ^ n) == 0 else 0
            if n == 0:
                metric += channel
            return metric
        bits = self.bits[p][n]
        metric = 0
        if not bits & 1:
            metric += inputs[0]
        if not bits & 2:
            metric += inputs[1]
        return metric


# ENGINE

@dataclass
class Step:
    r: int
    channel: int = None       # inner pass only
    read: tuple = None        # bank lanes as read, None where no read feeds the step
    apriori: tuple = ()       # a priori values as used
    source: str = ""
    metrics: list = None      # raw, after the step
    decisions: tuple = ()
    deltas: tuple = ()
    best: int = 0
    ml_state: int = None
    ml_bits: int = None
    reliability: list = None
    writes: list = field(default_factory=list)


class Engine:
    def __init__(self, index, trellis, config, segment):
        self.index = index
        self.trellis = trellis
        self.config = config
        self.segment = segment
        self.first = -config.acq
        self.last = segment + config.tail - 1
        self.steps = []
        self.metrics = [0] * trellis.states
        self.handover = []
        self.updated_to = self.first

    def step_at(self, r):
        return self.steps[r - self.first]

    def acs(self, record, inputs):
        trellis = self.trellis
        if self.index == 0 and record.r == 0:
            self.metrics = [0] + [params.METRIC_LOAD] * (trellis.states - 1)
        old = self.metrics
        new = []
        decisions = []
        deltas = []
        for n in range(trellis.states):
            p0, p1 = trellis.pred[n]
            candidate0 = old[p0] + trellis.branch(p0, n, inputs)
            candidate1 = old[p1] + trellis.branch(p1, n, inputs)
            if candidate1 > candidate0:
                new.append(candidate1)
                decisions.append(1)
            else:
                new.append(candidate0)
                decisions.append(0)
            deltas.append(min(params.DELTA_MAX, abs(candidate0 - candidate1)))
        self.metrics = new
        record.metrics = new
        record.decisions = tuple(decisions)
        record.deltas = tuple(deltas)
        record.best = max(range(trellis.states), key=lambda n: (new[n], -n))
        self.steps.append(record)

    def trace_ml(self, j, t):
        pred = self.trellis.pred
        state = self.step_at(t).best
        for step in range(t, j, -1):
            state = pred[state][self.step_at(step).decisions[state]]
        record = self.step_at(j)
        record.ml_state = state
        previous = pred[state][record.decisions[state]]
        record.ml_bits = self.trellis.bits[previous][state]

    def update_reliability(self, j):
        trellis = self.trellis
        record = self.step_at(j)
        state = record.ml_state
        delta = record.deltas[state]
        competitor = trellis.pred[state][1 - record.decisions[state]]
        lowest = max(j - self.config.depth + 1, self.first)
        i = j
        while True:
            target = self.step_at(i)
            differ = trellis.bits[competitor][state] ^ target.ml_bits
            if differ:
                if target.reliability is None:
                    target.reliability = [params.DELTA_MAX] * trellis.outputs
                for bit in range(trellis.outputs):
                    if differ >> bit & 1 and delta < target.reliability[bit]:
                        target.reliability[bit] = delta
            i -= 1
            if i < lowest:
                break
            state = competitor
            competitor = trellis.pred[state][self.step_at(i).decisions[state]]
        self.updated_to = j

    def after_step(self, r):
        """ML state decisions at the fixed delay, flushed after the last step, then the reliability update."""
        delay = self.config.re_depth
        if r < self.last:
            if r - delay >= self.first:
                self.trace_ml(r - delay, r)
                if r - delay > self.first:
                    self.update_reliability(r - delay)
            return
        for j in range(max(self.first, r - delay), r + 1):
            self.trace_ml(j, r)
            if j > self.first:
                self.update_reliability(j)

    def output(self, i):
        """Extrinsic values of step i, whose reliabilities must be final by now."""
        if self.updated_to < min(i + self.config.depth - 1, self.last):
            raise ScheduleError("engine %d step %d: reliability not final at its write" % (self.index, i))
        record = self.step_at(i)
        reliability = record.reliability or [params.DELTA_MAX] * self.trellis.outputs
        record.reliability = reliability
        values = []
        for bit in range(self.trellis.outputs):
            x = record.ml_bits >> bit & 1
            apriori = record.apriori[bit]
            posterior = -reliability[bit] if x else reliability[bit]
            values.append(sat((3 * (posterior - apriori)) // 4, params.EXTRINSIC_MAX))
        return values


# DECODER

@dataclass
class Result:
    bits: list
    data: bytes
    crc_ok: bool
    ml_bits: list             # ML u bits of every outer pass, one list per iteration


class Decoder:
    def __init__(self, config=Config(), banks=None, observer=None):
        self.config = config
        self.pi = [int(p) for p in qpp(config.f1, config.f2)]
        self.banks = banks if banks is not None else ExtrinsicBanks()
        self.observer = observer
        self.trellis = {INNER: Trellis(INNER), OUTER: Trellis(OUTER)}

    def decode(self, soft, iterations=6):
        if not 1 <= iterations <= 6:
            raise ValueError("ITERATIONS is 1 to 6")
        channel = ChannelBuffer(soft)
        ml_bits = []
        for iteration in range(1, iterations + 1):
            self.run_pass(INNER, iteration, channel, first=iteration == 1, last=False)
            engines = self.run_pass(OUTER, iteration, channel, first=False, last=iteration == iterations)
            ml_bits.append([record.ml_state >> 1 for engine in engines for record in engine.steps[self.config.acq:self.config.acq + engine.segment]])
        bits = self.banks.hard_decisions()
        return Result(bits=bits, data=bits_to_bytes(bits), crc_ok=crc16(bits) == 0, ml_bits=ml_bits)

    # Inputs of one step, made at the cycle of its read.
    def fetch(self, kind, engine, r, channel, first, reads):
        config = self.config
        segment = engine.segment
        e = engine.index
        record = Step(r=r)
        if r >= segment:
            record.source = "handover"
            if e == params.ENGINES - 1:
                record.source = "neutral"
                record.channel = 0 if kind == INNER else None
                record.apriori = (0,) if kind == INNER else (0, 0)
            else:
                record.apriori = self.neighbours[e + 1].handover[r - segment]
                if kind == INNER:
                    record.channel = channel.symbol((r - segment) // 4, e + 1, r % 4)
            return record

        record.source = "acquisition" if r < 0 else "segment"
        if kind == INNER:
            x = (segment * e + r) % params.CODED_BITS
            record.channel = channel.symbol((x % 2048) // 4, x // 2048, x % 4)
            bank, word, lane = ExtrinsicBanks.locate(self.pi[x])
            record.read = (self.banks.lane(bank, word, lane),)
        else:
            bank = e if r >= 0 else (e - 1) % params.BANKS
            word = (r % segment) // 2
            lane = 2 * (r % 2)
            record.read = (self.banks.lane(bank, word, lane), self.banks.lane(bank, word, lane + 1))
        reads.append((bank, word))
        record.apriori = tuple(0 for _ in record.read) if first else record.read
        if 0 <= r < config.tail:
            engine.handover.append(record.apriori)
        return record

    def store(self, kind, engine, i, cycle, last, writes):
        values = engine.output(i)
        record = engine.step_at(i)
        e = engine.index
        if kind == INNER:
            bank, word, lane = ExtrinsicBanks.locate(self.pi[engine.segment * e + i])
            self.banks.write(bank, word, lanes=[(lane, values[0])])
            record.writes.append(dict(cycle=cycle, bank=bank, word=word, lane=lane, value=values[0]))
        elif last:
            bank, word, bit = e, i // 2, params.HARD_BIT + i % 2
            value = record.ml_state >> 1
            self.banks.write(bank, word, hard=(bit, value))
            record.writes.append(dict(cycle=cycle, bank=bank, word=word, bit=bit, value=value))
        else:
            bank, word, lane = e, i // 2, 2 * (i % 2)
            self.banks.write(bank, word, lanes=[(lane, values[0]), (lane + 1, values[1])])
            record.writes.append(dict(cycle=cycle, bank=bank, word=word, lane=lane, value=values[0]))
            record.writes.append(dict(cycle=cycle, bank=bank, word=word, lane=lane + 1, value=values[1]))
        writes.append((bank, word))

    def run_pass(self, kind, iteration, channel, first, last):
        config = self.config
        segment = config.segment(kind)
        engines = [Engine(e, self.trellis[kind], config, segment) for e in range(params.ENGINES)]
        self.neighbours = engines
        steps = config.acq + segment + config.tail
        cycles = max(steps, config.acq + segment + config.latency)
        for cycle in range(cycles):
            r = cycle - config.acq
            reads = []
            writes = []
            records = []
            if r < segment + config.tail:
                records = [self.fetch(kind, engine, r, channel, first, reads) for engine in engines]

            # Reads come before the writes of their cycle, and a clash on one word stops the run.
            i = r - config.latency
            if 0 <= i < segment:
                for engine in engines:
                    self.store(kind, engine, i, cycle, last, writes)
            self.check_cycle(kind, iteration, cycle, reads, writes)

            for engine, record in zip(engines, records):
                inputs = (record.channel, record.apriori[0]) if kind == INNER else record.apriori
                engine.acs(record, inputs)
                engine.after_step(r)

        if self.observer is not None:
            self.observer(iteration, kind, engines)
        return engines

    @staticmethod
    def check_cycle(kind, iteration, cycle, reads, writes):
        where = "iteration %d %s pass cycle %d" % (iteration, kind, cycle)
        if len({bank for bank, _ in reads}) != len(reads):
            raise ScheduleError("%s: two reads in one bank %s" % (where, reads))
        if len({bank for bank, _ in writes}) != len(writes):
            raise ScheduleError("%s: two writes in one bank %s" % (where, writes))
        if set(reads) & set(writes):
            raise ScheduleError("%s: read and write of one word %s" % (where, sorted(set(reads) & set(writes))))


# FRAMES

def decode_frame(soft, iterations=6, config=Config(), banks=None):
    return Decoder(config, banks).decode(soft, iterations)
