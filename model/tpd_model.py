from dataclasses import dataclass, field

# CODES

CODE_RM64 = 0
CODE_RM32 = 1
CODE_H8 = 2
CODES = (CODE_RM64, CODE_RM32, CODE_H8)

CODE_NAMES = {CODE_RM64: "RM64", CODE_RM32: "RM32", CODE_H8: "H8"}
CODEWORD_LENGTH = {CODE_RM64: 64, CODE_RM32: 32, CODE_H8: 8}

FRAME_SIZE = 64
FRAME_BEATS = 512
CONFIG_BEATS = 2
VALUES_PER_BEAT = 8


def parity(value):
    return bin(value).count("1") & 1


def local_info_positions(length):
    positions = [0]
    weight = 1
    while weight < length:
        positions.append(weight)
        weight *= 2
    return positions


def info_positions(code):
    length = CODEWORD_LENGTH[code]
    positions = []
    for start in range(0, FRAME_SIZE, length):
        positions += [start + x for x in local_info_positions(length)]
    return positions


def info_bit_count(code):
    return len(info_positions(code))


def encode_codeword(info_bits):
    # The bit at position 0 gives a0, and the bit at 2^i gives a_i xor a0.
    order = len(info_bits) - 1
    a0 = info_bits[0]
    a = 0
    for i in range(order):
        a |= (info_bits[i + 1] ^ a0) << i
    return [a0 ^ parity(a & x) for x in range(1 << order)]


def encode_line(code, info_bits):
    length = CODEWORD_LENGTH[code]
    per_word = len(local_info_positions(length))
    line = []
    for start in range(0, len(info_bits), per_word):
        line += encode_codeword(info_bits[start:start + per_word])
    return line


def encode_frame(row_code, col_code, info):
    """info[i][j] is the bit of the i-th information row and j-th information column."""
    rows = info_positions(col_code)
    frame = [[0] * FRAME_SIZE for _ in range(FRAME_SIZE)]
    for i, row in enumerate(rows):
        frame[row] = encode_line(row_code, info[i])

    for col in range(FRAME_SIZE):
        column = encode_line(col_code, [frame[row][col] for row in rows])
        for row in range(FRAME_SIZE):
            frame[row][col] = column[row]
    return frame


def info_to_bits(info):
    """Decoded-bit order: bit n = j * K_col + i."""
    k_col = len(info)
    k_row = len(info[0])
    return [info[n % k_col][n // k_col] for n in range(k_col * k_row)]


def frame_info_bits(row_code, col_code, hard):
    rows = info_positions(col_code)
    cols = info_positions(row_code)
    return info_to_bits([[hard[row][col] for col in cols] for row in rows])


# CONFIGURATION

@dataclass(frozen=True)
class FrameConfig:
    row_code: int = CODE_RM64
    col_code: int = CODE_RM64
    iterations: int = 4
    early_stop: bool = False
    beta: int = 4
    scales: tuple = (2,) * 8

    def beats(self, reserved=0):
        """The two beats of a configuration packet. Reserved fills bit 7 and bits 23:11."""
        word0 = (self.row_code & 3) | ((self.col_code & 3) << 2) | (((self.iterations - 1) & 3) << 4)
        word0 |= (int(self.early_stop) << 6) | ((self.beta & 7) << 8)
        word0 |= reserved & 0xFFF880
        word1 = 0
        for half, scale in enumerate(self.scales):
            word1 |= (scale & 7) << (3 * half)
        return word0, word1

    @staticmethod
    def from_beats(word0, word1):
        """None for a packet with code 3, which is discarded."""
        row_code = word0 & 3
        col_code = (word0 >> 2) & 3
        if row_code == 3 or col_code == 3:
            return None
        scales = tuple((word1 >> (3 * half)) & 7 for half in range(8))
        return FrameConfig(row_code=row_code, col_code=col_code, iterations=((word0 >> 4) & 3) + 1,
                           early_stop=bool((word0 >> 6) & 1), beta=(word0 >> 8) & 7, scales=scales)

    def describe(self):
        return (f"{CODE_NAMES[self.row_code]}x{CODE_NAMES[self.col_code]} it={self.iterations} "
                f"es={int(self.early_stop)} beta={self.beta} scales={''.join(map(str, self.scales))}")


# DECODING

EXT_MIN = -8
EXT_MAX = 7


def saturate(value):
    return max(EXT_MIN, min(EXT_MAX, value))


def transform(values):
    """F[j] = sum over x of values[x] * (-1)^parity(j and x), as butterflies."""
    spectrum = list(values)
    span = 1
    while span < len(spectrum):
        for start in range(0, len(spectrum), 2 * span):
            for x in range(start, start + span):
                low = spectrum[x]
                high = spectrum[x + span]
                spectrum[x] = low + high
                spectrum[x + span] = low - high
        span *= 2
    return spectrum


def candidates(spectrum):
    """Four (index, magnitude, sign) with the largest |F|, ties to the lower index."""
    order = sorted(range(len(spectrum)), key=lambda j: (-abs(spectrum[j]), j))
    return [(j, abs(spectrum[j]), 1 if spectrum[j] >= 0 else -1) for j in order[:4]]


# WALSH[j][x] = (-1)^parity(j and x), so c_k(x) = s_k * WALSH[j_k][x]
WALSH = [[1 - 2 * parity(j & x) for x in range(FRAME_SIZE)] for j in range(FRAME_SIZE)]


def decode_codeword(y, beta):
    """New extrinsics and hard bits of one codeword from its pass input y."""
    best = candidates(transform(y))
    magnitude0 = best[0][1]
    words = [[sign * w for w in WALSH[index][:len(y)]] for index, _, sign in best]
    extrinsic = []
    hard = []
    for x, value in enumerate(y):
        decision = words[0][x]
        competitor = next((k for k in range(1, 4) if words[k][x] != decision), None)
        if competitor is None:
            extrinsic.append(decision * beta)
        else:
            difference = magnitude0 - best[competitor][1]
            extrinsic.append(saturate((decision * difference - 2 * value) >> 3))
        hard.append(1 if decision < 0 else 0)
    return extrinsic, hard


def pass_input(channel, extrinsic, scale, half):
    if half == 0:
        return 4 * channel
    return 4 * channel + scale * extrinsic


def run_pass(cfg, half, channel, ext):
    """One row pass (even half) or column pass (odd half). It updates ext in place."""
    is_row = half % 2 == 0
    length = CODEWORD_LENGTH[cfg.row_code if is_row else cfg.col_code]
    scale = cfg.scales[half]
    hard = [[0] * FRAME_SIZE for _ in range(FRAME_SIZE)]
    disagreements = 0

    for line in range(FRAME_SIZE):
        positions = [(line, k) if is_row else (k, line) for k in range(FRAME_SIZE)]
        y = [pass_input(channel[r][c], ext[r][c], scale, half) for r, c in positions]
        for start in range(0, FRAME_SIZE, length):
            word_y = y[start:start + length]
            word_ext, word_hard = decode_codeword(word_y, cfg.beta)
            for x in range(length):
                r, c = positions[start + x]
                ext[r][c] = word_ext[x]
                hard[r][c] = word_hard[x]
                if word_hard[x] != int(word_y[x] < 0):
                    disagreements += 1
    return hard, disagreements


@dataclass
class DecodeResult:
    bits: list              # decoded bits, bit n = j * K_col + i
    iterations: int
    early_stopped: bool
    hard: list              # hard bits of the last column pass, [row][column]
    disagreements: list     # count of each pass performed


def decode_frame(cfg, channel):
    """channel[row][column] holds soft values -4..+3."""
    ext = [[0] * FRAME_SIZE for _ in range(FRAME_SIZE)]
    disagreements = []
    hard = None
    iterations = 0
    early_stopped = False

    for iteration in range(cfg.iterations):
        _, row_count = run_pass(cfg, 2 * iteration, channel, ext)
        hard, col_count = run_pass(cfg, 2 * iteration + 1, channel, ext)
        disagreements += [row_count, col_count]
        iterations = iteration + 1
        last = iteration == cfg.iterations - 1
        if cfg.early_stop and not last and row_count == 0 and col_count == 0:
            early_stopped = True
            break

    bits = frame_info_bits(cfg.row_code, cfg.col_code, hard)
    return DecodeResult(bits, iterations, early_stopped, hard, disagreements)


# BEATS AND WORDS

def soft_value(field_bits):
    return field_bits - 8 if field_bits & 4 else field_bits


def channel_from_beats(beats):
    channel = [[0] * FRAME_SIZE for _ in range(FRAME_SIZE)]
    for b, data in enumerate(beats):
        row = b // 8
        first = 8 * (b % 8)
        for k in range(VALUES_PER_BEAT):
            channel[row][first + k] = soft_value((data >> (3 * k)) & 7)
    return channel


def beats_from_channel(channel):
    beats = []
    for b in range(FRAME_BEATS):
        row = b // 8
        first = 8 * (b % 8)
        data = 0
        for k in range(VALUES_PER_BEAT):
            data |= (channel[row][first + k] & 7) << (3 * k)
        beats.append(data)
    return beats


def bit_words(bits):
    words = [0] * ((len(bits) + 31) // 32)
    for n, bit in enumerate(bits):
        words[n // 32] |= bit << (n % 32)
    return words


def packet_words(row_code, col_code):
    return (info_bit_count(row_code) * info_bit_count(col_code) + 31) // 32


DROPPED_MAX = 127


def status_word(seq, cfg, iterations, early_stopped, engine, dropped=0):
    word = seq & 0xFFFF
    word |= (cfg.row_code << 16) | (cfg.col_code << 18)
    word |= (iterations << 20) | (int(early_stopped) << 23)
    word |= engine << 24
    word |= (dropped & DROPPED_MAX) << 25
    return word


# STREAM

@dataclass(frozen=True)
class OutputWord:
    data: int               # None where the specification leaves the value open
    sop: bool
    eop: bool
    status: bool


RESET_BOUNDARY = "reset"


@dataclass
class Packet:
    is_config: bool
    config: FrameConfig     # configuration in effect at in_sop
    beats: list = field(default_factory=list)

    def length(self):
        return CONFIG_BEATS if self.is_config else FRAME_BEATS


@dataclass
class FrameRecord:
    seq: int
    engine: int
    config: FrameConfig
    result: DecodeResult    # None for a frame decoded in test mode
    dropped: int = 0        # dropped-packet count taken at the last beat


class TpdStream:
    """Expected output of the block for a sequence of accepted input beats and resets."""

    def __init__(self, num_engines=2):
        self.num_engines = num_engines
        self.test_mode = False
        self.output = []    # OutputWord or RESET_BOUNDARY
        self.frames = []    # FrameRecord of every frame decoded, over all resets
        self.clear()

    def clear(self):
        self.config = FrameConfig()
        self.packet = None
        self.frame_count = 0
        self.dropped = 0

    def reset(self):
        self.clear()
        self.output.append(RESET_BOUNDARY)

    def drop(self):
        self.dropped = min(DROPPED_MAX, self.dropped + 1)

    def beat(self, data, sop=False, eop=False, cfg=False):
        if sop:
            if self.packet is not None:
                self.drop()
            self.packet = Packet(is_config=cfg, config=self.config)
        if self.packet is None:
            return

        packet = self.packet
        packet.beats.append(data)
        index = len(packet.beats) - 1
        last = packet.length() - 1
        if index < last:
            if eop:
                self.packet = None
                self.drop()
            return

        self.packet = None
        if eop:
            self.complete(packet)
        else:
            self.drop()

    def complete(self, packet):
        if packet.is_config:
            config = FrameConfig.from_beats(*packet.beats)
            if config is None:
                self.drop()
            else:
                self.config = config
            return

        cfg = packet.config
        seq = self.frame_count % 65536
        engine = self.frame_count % self.num_engines
        self.frame_count += 1
        dropped = self.dropped
        self.dropped = 0

        # With test_mode high the SRAM enables are held low, so the decoded bits are open, and
        # so is the iteration count where early stop could end the decoding.
        if self.test_mode:
            self.frames.append(FrameRecord(seq, engine, cfg, None, dropped))
            words = [None] * packet_words(cfg.row_code, cfg.col_code)
            status = None if cfg.early_stop else status_word(seq, cfg, cfg.iterations, False, engine, dropped)
        else:
            result = decode_frame(cfg, channel_from_beats(packet.beats))
            self.frames.append(FrameRecord(seq, engine, cfg, result, dropped))
            words = bit_words(result.bits)
            status = status_word(seq, cfg, result.iterations, result.early_stopped, engine, dropped)

        for n, data in enumerate(words):
            self.output.append(OutputWord(data, sop=n == 0, eop=n == len(words) - 1, status=False))
        self.output.append(OutputWord(status, sop=True, eop=True, status=True))
