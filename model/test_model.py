import contextlib
import io
import random
import unittest
from pathlib import Path

import numpy as np

from model import check_schedule, gen_vectors, params, sccc
from model.params import Config

CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"


def random_payload(seed):
    generator = random.Random(seed)
    return [generator.getrandbits(1) for _ in range(params.PAYLOAD_BITS)]


class CrcTest(unittest.TestCase):
    def test_check_value(self):
        self.assertEqual(sccc.crc16_bytes(b"123456789"), 0x29B1)

    def test_frame_residue_is_zero(self):
        u = sccc.append_crc(random_payload(1))
        self.assertEqual(sccc.crc16(u), 0)
        u[17] ^= 1
        self.assertNotEqual(sccc.crc16(u), 0)


class InterleaverTest(unittest.TestCase):
    def test_permutation(self):
        pi = sccc.qpp()
        self.assertEqual(sorted(int(p) for p in pi), list(range(params.CODED_BITS)))

    def test_four_segments_share_word_and_lane_in_four_banks(self):
        pi = sccc.qpp()
        for x in range(2048):
            banks = {int(pi[x + 2048 * q]) // 2048 for q in range(4)}
            offsets = {int(pi[x + 2048 * q]) % 2048 for q in range(4)}
            self.assertEqual(len(banks), 4)
            self.assertEqual(len(offsets), 1)

    def test_spread(self):
        pi = sccc.qpp().astype(np.int64)
        n = params.CODED_BITS
        spread = n
        for d in range(1, 129):
            step = np.abs(np.roll(pi, -d) - pi)
            spread = min(spread, d + int(np.minimum(step, n - step).min()))
        self.assertEqual(spread, 128)


class DecoderTest(unittest.TestCase):
    def test_noiseless_frame(self):
        payload = random_payload(2)
        u = sccc.append_crc(payload)
        result = sccc.decode_frame(sccc.noiseless(sccc.encode(u)))
        self.assertEqual(result.bits[:params.PAYLOAD_BITS], payload)
        self.assertEqual(result.bits, u)
        self.assertTrue(result.crc_ok)

    def test_old_bank_contents_do_not_matter(self):
        entry = gen_vectors.frame("frame_5")
        soft = gen_vectors.make_frame(entry)[1]
        clean = sccc.decode_frame(soft, iterations=2)
        banks = sccc.ExtrinsicBanks()
        generator = random.Random(3)
        banks.words = [[generator.getrandbits(32) for _ in range(params.BANK_WORDS)] for _ in range(params.BANKS)]
        dirty = sccc.decode_frame(soft, iterations=2, banks=banks)
        self.assertEqual(dirty.data, clean.data)

    def test_model_stops_on_a_word_clash(self):
        soft = sccc.noiseless(sccc.encode(sccc.append_crc(random_payload(4))))
        with self.assertRaises(sccc.ScheduleError):
            sccc.decode_frame(soft, iterations=1, config=Config(latency_override=131))


class ScheduleTest(unittest.TestCase):
    def test_every_depth(self):
        with contextlib.redirect_stdout(io.StringIO()):
            self.assertEqual(check_schedule.main([]), 0)

    def test_bad_inputs_fail(self):
        for argv in (["--depth", "32", "--latency", "131"], ["--depth", "32", "--f2", "257"]):
            with contextlib.redirect_stdout(io.StringIO()):
                self.assertEqual(check_schedule.main(argv), 1, argv)


class VectorTest(unittest.TestCase):
    def test_frame_0_is_current(self):
        entry = gen_vectors.frame("frame_0")
        soft = gen_vectors.make_frame(entry)[1]
        self.assertEqual(gen_vectors.read_soft(CASES / "frame_0.soft.hex"), soft)
        for iterations, name in ((6, "frame_0.out.hex"), (1, "frame_0.it1.out.hex")):
            result = sccc.decode_frame(soft, iterations=iterations)
            expected = (CASES / name).read_text().split()
            self.assertEqual(expected, ["%02x" % byte for byte in result.data] + ["%02x" % result.crc_ok])


if __name__ == "__main__":
    unittest.main()
