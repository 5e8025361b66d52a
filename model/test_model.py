import random
import unittest

from model import tpd_model as model
from model.tpd_model import CODE_H8, CODE_RM32, CODE_RM64, FrameConfig

PAIRS = [(row, col) for row in model.CODES for col in model.CODES]


def random_info(rng, row_code, col_code):
    k_row = model.info_bit_count(row_code)
    k_col = model.info_bit_count(col_code)
    return [[rng.getrandbits(1) for _ in range(k_row)] for _ in range(k_col)]


def clean_channel(frame):
    return [[-4 if bit else 3 for bit in row] for row in frame]


def frame_beats(channel):
    return model.beats_from_channel(channel)


def send_frame(stream, beats, count=model.FRAME_BEATS, eop_at=model.FRAME_BEATS - 1):
    for b in range(count):
        stream.beat(beats[b], sop=b == 0, eop=b == eop_at)


def send_config(stream, cfg):
    word0, word1 = cfg.beats()
    stream.beat(word0, sop=True, cfg=True)
    stream.beat(word1, eop=True)


def status_fields(word):
    return {
        "seq": word & 0xFFFF,
        "row_code": (word >> 16) & 3,
        "col_code": (word >> 18) & 3,
        "iterations": (word >> 20) & 7,
        "early_stop": (word >> 23) & 1,
        "engine": (word >> 24) & 1,
        "dropped": word >> 25,
    }


class CodeTest(unittest.TestCase):
    def test_info_positions(self):
        self.assertEqual(model.info_positions(CODE_RM64), [0, 1, 2, 4, 8, 16, 32])
        self.assertEqual(model.info_positions(CODE_RM32), [0, 1, 2, 4, 8, 16, 32, 33, 34, 36, 40, 48])
        self.assertEqual(model.info_positions(CODE_H8)[:8], [0, 1, 2, 4, 8, 9, 10, 12])
        self.assertEqual(len(model.info_positions(CODE_H8)), 32)

    def test_product_codeword(self):
        rng = random.Random(1)
        for row_code, col_code in PAIRS:
            info = random_info(rng, row_code, col_code)
            frame = model.encode_frame(row_code, col_code, info)
            for row in frame:
                row_info = [row[c] for c in model.info_positions(row_code)]
                self.assertEqual(row, model.encode_line(row_code, row_info))
            for col in range(model.FRAME_SIZE):
                column = [frame[r][col] for r in range(model.FRAME_SIZE)]
                column_info = [column[r] for r in model.info_positions(col_code)]
                self.assertEqual(column, model.encode_line(col_code, column_info))
            self.assertEqual(model.frame_info_bits(row_code, col_code, frame), model.info_to_bits(info))

    def test_transform_peaks_at_index(self):
        for length in (8, 32, 64):
            order = length.bit_length() - 1
            for a in range(length):
                for a0 in (0, 1):
                    bits = [a0 ^ model.parity(a & x) for x in range(length)]
                    spectrum = model.transform([-1 if bit else 1 for bit in bits])
                    self.assertEqual(spectrum[a], length if a0 == 0 else -length)
                    self.assertEqual(sum(abs(value) for value in spectrum), length)
                    info = [bits[0]] + [bits[1 << i] for i in range(order)]
                    self.assertEqual(model.encode_codeword(info), bits)

    def test_transform_definition(self):
        rng = random.Random(2)
        y = [rng.randint(-72, 61) for _ in range(64)]
        direct = [sum(y[x] * (-1) ** model.parity(j & x) for x in range(64)) for j in range(64)]
        self.assertEqual(model.transform(y), direct)


class DecodeTest(unittest.TestCase):
    def test_candidate_ties(self):
        spectrum = [5, -7, 7, 0, -5, 7, 1, 2]
        self.assertEqual(model.candidates(spectrum), [(1, 7, -1), (2, 7, 1), (5, 7, 1), (0, 5, 1)])

    def test_extrinsic_examples(self):
        # F = [128, 0, ...]: candidates 0, 1, 2, 3 all positive. Positions 0 and 4
        # have no competitor, the others saturate (128 - 32) >> 3 = 12 to 7.
        extrinsic, hard = model.decode_codeword([16] * 8, beta=5)
        self.assertEqual(extrinsic, [5, 7, 7, 7, 5, 7, 7, 7])
        self.assertEqual(hard, [0] * 8)

        # F = [-29, 3, 3, ...]: d = -1, and (-26 + 8) >> 3 = -3, not -2.
        extrinsic, hard = model.decode_codeword([-1] + [-4] * 7, beta=5)
        self.assertEqual(extrinsic, [-3] * 8)
        self.assertEqual(hard, [1] * 8)

        # F = [44, 20, 20, -20, ...]: position 7 is corrected, (24 + 24) >> 3 = 6.
        extrinsic, hard = model.decode_codeword([8] * 7 + [-12], beta=5)
        self.assertEqual(extrinsic, [1] * 7 + [6])
        self.assertEqual(hard, [0] * 8)

    def test_clean_frames_decode(self):
        rng = random.Random(3)
        for row_code, col_code in PAIRS:
            info = random_info(rng, row_code, col_code)
            channel = clean_channel(model.encode_frame(row_code, col_code, info))
            cfg = FrameConfig(row_code, col_code, iterations=4, early_stop=False)
            result = model.decode_frame(cfg, channel)
            self.assertEqual(result.bits, model.info_to_bits(info))
            self.assertEqual((result.iterations, result.early_stopped), (4, False))

    def test_early_stop(self):
        rng = random.Random(4)
        info = random_info(rng, CODE_H8, CODE_RM32)
        channel = clean_channel(model.encode_frame(CODE_H8, CODE_RM32, info))
        result = model.decode_frame(FrameConfig(CODE_H8, CODE_RM32, iterations=3, early_stop=True), channel)
        self.assertEqual((result.iterations, result.early_stopped), (1, True))
        result = model.decode_frame(FrameConfig(CODE_H8, CODE_RM32, iterations=1, early_stop=True), channel)
        self.assertEqual((result.iterations, result.early_stopped), (1, False))

        # one wrong value stronger than any extrinsic at scale 1 keeps disagreeing
        channel[5][9] = -4 if channel[5][9] > 0 else 3
        cfg = FrameConfig(CODE_H8, CODE_RM32, iterations=3, early_stop=True, scales=(1,) * 8)
        result = model.decode_frame(cfg, channel)
        self.assertEqual((result.iterations, result.early_stopped), (3, False))
        self.assertEqual(result.bits, model.info_to_bits(info))


class StreamTest(unittest.TestCase):
    def test_packet_lengths(self):
        table = {(0, 0): 2, (0, 1): 3, (0, 2): 7, (1, 0): 3, (1, 1): 5, (1, 2): 12, (2, 0): 7, (2, 1): 12, (2, 2): 32}
        rng = random.Random(5)
        for (row_code, col_code), words in table.items():
            self.assertEqual(model.packet_words(row_code, col_code), words)
            stream = model.TpdStream()
            send_config(stream, FrameConfig(row_code, col_code, iterations=1))
            info = random_info(rng, row_code, col_code)
            send_frame(stream, frame_beats(clean_channel(model.encode_frame(row_code, col_code, info))))
            self.assertEqual(len(stream.output), words + 1)
            self.assertEqual([word.status for word in stream.output], [False] * words + [True])
            self.assertEqual([word.sop for word in stream.output], [True] + [False] * (words - 1) + [True])
            self.assertEqual([word.eop for word in stream.output], [False] * (words - 1) + [True, True])

    def test_config_fields(self):
        cfg = FrameConfig(CODE_H8, CODE_RM32, iterations=3, early_stop=True, beta=6, scales=(0, 1, 2, 3, 4, 5, 6, 7))
        word0, word1 = cfg.beats(reserved=0xFFFFFF)
        self.assertEqual(word0 & 0x7FF, 0b110_1_1_10_01_10)
        self.assertEqual(word1, 0o76543210)
        self.assertEqual(FrameConfig.from_beats(word0, word1), cfg)
        self.assertEqual(FrameConfig(), FrameConfig(0, 0, 4, False, 4, (2,) * 8))

    def test_malformed_stream(self):
        rng = random.Random(6)
        info = random_info(rng, CODE_RM64, CODE_RM64)
        beats = frame_beats(clean_channel(model.encode_frame(CODE_RM64, CODE_RM64, info)))
        stream = model.TpdStream()

        # packets that must leave no trace
        stream.beat(0x123456)
        send_config(stream, FrameConfig(3, CODE_H8, iterations=1))
        word0, word1 = FrameConfig(CODE_H8, CODE_H8, iterations=1).beats()
        stream.beat(word0, sop=True, eop=True, cfg=True)
        stream.beat(word1, eop=True)
        send_frame(stream, beats, count=100, eop_at=99)
        for b in range(100, model.FRAME_BEATS):
            stream.beat(beats[b], eop=b == model.FRAME_BEATS - 1)
        send_frame(stream, beats, eop_at=-1)
        stream.beat(beats[0], eop=True)
        send_frame(stream, beats, count=300, eop_at=-1)
        self.assertEqual(stream.output, [])

        send_frame(stream, beats)
        send_frame(stream, beats)
        statuses = [status_fields(word.data) for word in stream.output if word.status]
        self.assertEqual([(s["seq"], s["engine"], s["row_code"], s["iterations"]) for s in statuses],
                         [(0, 0, 0, 4), (1, 1, 0, 4)])
        packed = sum(bit << n for n, bit in enumerate(model.info_to_bits(info)))
        self.assertEqual(stream.output[0].data | (stream.output[1].data << 32), packed)

    def test_reset_clears(self):
        rng = random.Random(7)
        info = random_info(rng, CODE_RM32, CODE_RM64)
        beats = frame_beats(clean_channel(model.encode_frame(CODE_RM32, CODE_RM64, info)))
        stream = model.TpdStream()
        send_config(stream, FrameConfig(CODE_RM32, CODE_RM64, iterations=2))
        send_frame(stream, beats)
        send_frame(stream, beats, count=200)
        stream.reset()
        for b in range(200, model.FRAME_BEATS):
            stream.beat(beats[b], eop=b == model.FRAME_BEATS - 1)
        send_frame(stream, beats)

        boundary = stream.output.index(model.RESET_BOUNDARY)
        before = [status_fields(word.data) for word in stream.output[:boundary] if word.status]
        after = [status_fields(word.data) for word in stream.output[boundary + 1:] if word.status]
        self.assertEqual([(s["seq"], s["row_code"], s["iterations"]) for s in before], [(0, 1, 2)])
        self.assertEqual([(s["seq"], s["engine"], s["row_code"], s["iterations"]) for s in after], [(0, 0, 0, 4)])


FAST = FrameConfig(CODE_H8, CODE_H8, iterations=1)
ZERO_BEATS = [0] * model.FRAME_BEATS


class DroppedCountTest(unittest.TestCase):
    def setUp(self):
        self.stream = model.TpdStream()
        send_config(self.stream, FAST)

    def frame(self):
        send_frame(self.stream, ZERO_BEATS)

    def one_beat(self, cfg=False):
        self.stream.beat(0, sop=True, eop=True, cfg=cfg)

    def open_frame(self, count=100):
        send_frame(self.stream, ZERO_BEATS, count=count, eop_at=-1)

    def open_config(self):
        self.stream.beat(FAST.beats()[0], sop=True, cfg=True)

    def counts(self):
        return [status_fields(word.data)["dropped"] for word in self.stream.output
                if word is not model.RESET_BOUNDARY and word.status]

    def assert_counts(self, expected):
        self.assertEqual(self.counts(), expected)

    def test_clean_stream(self):
        self.frame()
        self.frame()
        self.assert_counts([0, 0])

    def test_sop_inside_frame(self):
        self.open_frame()
        self.frame()
        self.open_frame(count=511)
        self.frame()
        self.assert_counts([1, 1])

    def test_sop_inside_config(self):
        self.open_config()
        self.frame()
        self.open_config()
        send_config(self.stream, FrameConfig(CODE_RM32, CODE_H8, iterations=1))
        self.frame()
        self.assert_counts([1, 1])
        self.assertEqual(self.stream.frames[-1].config.row_code, CODE_RM32)

    def test_early_eop(self):
        send_frame(self.stream, ZERO_BEATS, count=300, eop_at=299)
        self.frame()
        send_frame(self.stream, ZERO_BEATS, count=511, eop_at=510)
        self.frame()
        self.one_beat(cfg=True)
        self.frame()
        self.assert_counts([1, 1, 1])

    def test_missing_eop(self):
        send_frame(self.stream, ZERO_BEATS, eop_at=-1)
        self.frame()
        word0, word1 = FAST.beats()
        self.stream.beat(word0, sop=True, cfg=True)
        self.stream.beat(word1)
        self.frame()
        self.assert_counts([1, 1])

    def test_beats_after_missing_eop(self):
        send_frame(self.stream, ZERO_BEATS, eop_at=-1)
        for b in range(20):
            self.stream.beat(b, eop=b % 3 == 0, cfg=b % 2 == 0)
        self.frame()
        self.assert_counts([1])

    def test_code_3(self):
        send_config(self.stream, FrameConfig(3, CODE_H8, iterations=1))
        self.frame()
        send_config(self.stream, FrameConfig(CODE_H8, 3, iterations=1))
        self.frame()
        send_config(self.stream, FrameConfig(3, 3, iterations=1))
        self.frame()
        self.assert_counts([1, 1, 1])
        self.assertEqual({record.config for record in self.stream.frames}, {FAST})

    def test_malformed_code_3_counts_once(self):
        word0, word1 = FrameConfig(3, CODE_RM32, iterations=1).beats()
        self.stream.beat(word0, sop=True, eop=True, cfg=True)
        self.frame()
        self.stream.beat(word0, sop=True, cfg=True)
        self.stream.beat(word1)
        self.frame()
        self.stream.beat(word0, sop=True, cfg=True)
        self.frame()
        self.assert_counts([1, 1, 1])

    def test_one_beat_inside_packet(self):
        self.open_frame()
        self.one_beat()
        self.frame()
        self.open_config()
        self.one_beat(cfg=True)
        self.frame()
        self.one_beat()
        self.frame()
        self.assert_counts([2, 2, 1])

    def test_sop_starts_counted_packet(self):
        # the packet that cuts the open one is dropped or discarded on its own
        self.open_frame()
        send_config(self.stream, FrameConfig(3, CODE_H8, iterations=1))
        self.frame()
        self.open_config()
        send_frame(self.stream, ZERO_BEATS, count=50, eop_at=49)
        self.frame()
        self.assert_counts([2, 2])

    def test_outside_beats(self):
        for b in range(10):
            self.stream.beat(b, eop=b % 2 == 0, cfg=b % 3 == 0)
        self.frame()
        send_frame(self.stream, ZERO_BEATS, count=200, eop_at=199)
        for b in range(200, model.FRAME_BEATS):
            self.stream.beat(0, eop=b == model.FRAME_BEATS - 1)
        self.frame()
        self.assert_counts([0, 1])

    def test_valid_config_keeps_count(self):
        self.one_beat()
        send_config(self.stream, FAST)
        self.one_beat(cfg=True)
        self.frame()
        self.assert_counts([2])

    def test_saturation(self):
        for _ in range(128):
            self.one_beat()
        self.frame()
        for _ in range(130):
            self.one_beat(cfg=True)
        self.frame()
        for _ in range(126):
            self.one_beat()
        self.open_frame()
        self.one_beat()
        self.frame()
        for _ in range(300):
            self.one_beat()
        self.frame()
        self.one_beat()
        self.frame()
        self.assert_counts([127, 127, 127, 127, 1])

    def test_below_saturation(self):
        for _ in range(125):
            self.one_beat()
        self.open_frame()
        self.one_beat()
        self.frame()
        self.assert_counts([127])
        self.stream.output.clear()
        for _ in range(126):
            self.one_beat()
        self.frame()
        self.assert_counts([126])

    def test_restart_after_frame(self):
        self.one_beat()
        self.one_beat()
        self.frame()
        self.frame()
        self.one_beat()
        self.frame()
        self.assert_counts([2, 0, 1])
        self.assertEqual([record.dropped for record in self.stream.frames], [2, 0, 1])

    def test_waiting_frames_keep_counts(self):
        for count in (3, 0, 5, 1):
            for _ in range(count):
                self.one_beat()
            self.frame()
        statuses = [status_fields(word.data) for word in self.stream.output if word.status]
        self.assertEqual([(s["engine"], s["dropped"]) for s in statuses], [(0, 3), (1, 0), (0, 5), (1, 1)])

    def test_reset_clears(self):
        self.one_beat()
        self.one_beat()
        self.open_frame(count=300)
        self.stream.reset()
        for b in range(300, model.FRAME_BEATS):
            self.stream.beat(0, eop=b == model.FRAME_BEATS - 1)
        send_config(self.stream, FAST)
        self.frame()
        self.assert_counts([0])

    def test_first_beat_after_reset(self):
        self.frame()
        self.stream.reset()
        self.one_beat()
        send_config(self.stream, FAST)
        self.frame()
        self.assert_counts([0, 1])

    def test_status_field(self):
        cfg = FrameConfig(CODE_RM32, CODE_H8, iterations=3)
        word = model.status_word(0x1234, cfg, 3, True, 1, dropped=127)
        self.assertEqual(word, 0xFE000000 | 1 << 24 | 1 << 23 | 3 << 20 | CODE_H8 << 18 | CODE_RM32 << 16 | 0x1234)
        self.assertEqual(model.status_word(0, cfg, 3, False, 0, dropped=0) >> 25, 0)

    def test_test_mode_status(self):
        self.stream.test_mode = True
        self.one_beat(cfg=True)
        self.frame()
        self.assert_counts([1])


if __name__ == "__main__":
    unittest.main()
