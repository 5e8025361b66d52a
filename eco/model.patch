--- a/model/tpd_model.py
+++ b/model/tpd_model.py
@@ -277,11 +277,15 @@
     return (info_bit_count(row_code) * info_bit_count(col_code) + 31) // 32
 
 
-def status_word(seq, cfg, iterations, early_stopped, engine):
+DROPPED_MAX = 127
+
+
+def status_word(seq, cfg, iterations, early_stopped, engine, dropped=0):
     word = seq & 0xFFFF
     word |= (cfg.row_code << 16) | (cfg.col_code << 18)
     word |= (iterations << 20) | (int(early_stopped) << 23)
     word |= engine << 24
+    word |= (dropped & DROPPED_MAX) << 25
     return word
 
 
@@ -314,6 +318,7 @@
     engine: int
     config: FrameConfig
     result: DecodeResult    # None for a frame decoded in test mode
+    dropped: int = 0        # dropped-packet count taken at the last beat
 
 
 class TpdStream:
@@ -330,13 +335,19 @@
         self.config = FrameConfig()
         self.packet = None
         self.frame_count = 0
+        self.dropped = 0
 
     def reset(self):
         self.clear()
         self.output.append(RESET_BOUNDARY)
 
+    def drop(self):
+        self.dropped = min(DROPPED_MAX, self.dropped + 1)
+
     def beat(self, data, sop=False, eop=False, cfg=False):
         if sop:
+            if self.packet is not None:
+                self.drop()
             self.packet = Packet(is_config=cfg, config=self.config)
         if self.packet is None:
             return
@@ -348,16 +359,21 @@
         if index < last:
             if eop:
                 self.packet = None
+                self.drop()
             return
 
         self.packet = None
         if eop:
             self.complete(packet)
+        else:
+            self.drop()
 
     def complete(self, packet):
         if packet.is_config:
             config = FrameConfig.from_beats(*packet.beats)
-            if config is not None:
+            if config is None:
+                self.drop()
+            else:
                 self.config = config
             return
 
@@ -365,18 +381,20 @@
         seq = self.frame_count % 65536
         engine = self.frame_count % self.num_engines
         self.frame_count += 1
+        dropped = self.dropped
+        self.dropped = 0
 
         # With test_mode high the SRAM enables are held low, so the decoded bits are open, and
         # so is the iteration count where early stop could end the decoding.
         if self.test_mode:
-            self.frames.append(FrameRecord(seq, engine, cfg, None))
+            self.frames.append(FrameRecord(seq, engine, cfg, None, dropped))
             words = [None] * packet_words(cfg.row_code, cfg.col_code)
-            status = None if cfg.early_stop else status_word(seq, cfg, cfg.iterations, False, engine)
+            status = None if cfg.early_stop else status_word(seq, cfg, cfg.iterations, False, engine, dropped)
         else:
             result = decode_frame(cfg, channel_from_beats(packet.beats))
-            self.frames.append(FrameRecord(seq, engine, cfg, result))
+            self.frames.append(FrameRecord(seq, engine, cfg, result, dropped))
             words = bit_words(result.bits)
-            status = status_word(seq, cfg, result.iterations, result.early_stopped, engine)
+            status = status_word(seq, cfg, result.iterations, result.early_stopped, engine, dropped)
 
         for n, data in enumerate(words):
             self.output.append(OutputWord(data, sop=n == 0, eop=n == len(words) - 1, status=False))
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -19,6 +19,7 @@
 COMMAND_RESET = 0x2
 COMMAND_RESET_HELD = 0x3
 COMMAND_DRAIN = 0x4
+COMMAND_HOLD_OUTPUT = 0x5
 COMMAND_END = 0xF
 
 # OUTPUT COMMANDS
@@ -110,6 +111,7 @@
     def __init__(self, name, seed):
         self.name = name
         self.rng = random.Random(seed)
+        self.drop_rng = random.Random(seed + 1000)     # dropped packets leave the frames as they were
         self.model = model.TpdStream()
         self.in_words = []
         self.sent = []          # SentFrame of every whole frame, in order
@@ -155,6 +157,27 @@
     def drain(self):
         self.in_words.append(COMMAND_DRAIN << 28)
 
+    # out_ready stays low for the given cycles while the next commands go on.
+    def hold_output(self, cycles):
+        self.in_words.append(COMMAND_HOLD_OUTPUT << 28 | cycles)
+
+    # Dropped packets
+    def one_beat(self, cfg=False):
+        self.beat(self.drop_rng.getrandbits(24), sop=True, eop=True, cfg=cfg)
+
+    def one_beats(self, count):
+        for _ in range(count):
+            self.one_beat(cfg=self.drop_rng.random() < 0.5)
+
+    def open_frame(self, beats):
+        """Starts a frame of the given beats and leaves it open."""
+        for b in range(beats):
+            self.beat(self.drop_rng.getrandbits(24), sop=b == 0)
+
+    def open_config(self, cfg=None):
+        word0, _ = (cfg or FrameConfig()).beats(self.drop_rng.getrandbits(24))
+        self.beat(word0, sop=True, cfg=True)
+
     # The testbench lowers test_mode at the first reset command of a test-mode run.
     def reset(self, wait):
         self.in_words.append(COMMAND_RESET << 28 | wait)
@@ -197,15 +220,15 @@
         lines = []
         for sent, record in zip(self.sent, self.model.frames):
             if record.result is None:
-                lines.append(f"  seq {record.seq:2d} engine {record.engine} {record.config.describe()} "
-                             f"{sent.noise}: decoded in test mode")
+                lines.append(f"  seq {record.seq:2d} engine {record.engine} dropped {record.dropped:3d} "
+                             f"{record.config.describe()} {sent.noise}: decoded in test mode")
                 continue
             channel_errors = sum(int(value < 0) != bit
                                  for channel_row, row in zip(sent.channel, sent.encoded)
                                  for value, bit in zip(channel_row, row))
             decoded_errors = sum(a != b for a, b in zip(record.result.bits, sent.bits))
-            lines.append(f"  seq {record.seq:2d} engine {record.engine} {record.config.describe()} "
-                         f"{sent.noise}: channel errors {channel_errors:4d}, "
+            lines.append(f"  seq {record.seq:2d} engine {record.engine} dropped {record.dropped:3d} "
+                         f"{record.config.describe()} {sent.noise}: channel errors {channel_errors:4d}, "
                          f"decoded errors {decoded_errors:3d}, iterations {record.result.iterations}"
                          f"{' (early stop)' if record.result.early_stopped else ''}, "
                          f"disagreements {record.result.disagreements}")
@@ -224,9 +247,15 @@
 # CASES
 
 def case_workload(case):
+    # Only configuration packets are dropped here, because the bench times the frames from their
+    # in_sop beats. Up to three beats between frames leave the frame interval as it was.
     cfg = FrameConfig(CODE_RM32, CODE_H8, iterations=4, early_stop=False, beta=5, scales=(2, 2, 3, 3, 3, 3, 4, 4))
+    case.one_beat(cfg=True)
+    case.open_config()
     case.config(cfg)
-    for _ in range(13):
+    for index in range(13):
+        for _ in range(index % 4):
+            case.one_beat(cfg=True)
         case.frame()
 
 
@@ -241,6 +270,13 @@
         for row_code, col_code in pairs:
             cfg = FrameConfig(row_code, col_code, iterations=n % 4 + 1, early_stop=False, beta=n % 8,
                               scales=strong_scales(rng))
+            # code 3 in the row field, in the column field, and in both
+            if n % 3 == 1:
+                drops = case.drop_rng
+                bad = FrameConfig(3 if n % 9 != 4 else row_code, 3 if n % 9 != 1 else col_code,
+                                  iterations=drops.randint(1, 4), early_stop=drops.random() < 0.5,
+                                  beta=drops.randint(0, 7), scales=random_scales(drops))
+                case.config(bad, reserved=drops.getrandbits(24))
             case.config(cfg, reserved=rng.getrandbits(24))
             case.frame(sigma=threshold_noise(row_code, col_code, factor))
             n += 1
@@ -280,6 +316,7 @@
 
 def case_early_stop(case):
     cfg = FrameConfig(CODE_H8, CODE_H8, iterations=4, early_stop=True, beta=3, scales=(2, 3, 3, 4, 4, 4, 4, 4))
+    case.open_config(FrameConfig(CODE_RM64, CODE_RM64, iterations=1))
     case.config(cfg)
     case.send_frame(early_stop_frame(case, cfg, 3, True, [1.8, 2.0], most=6))
     case.frame(sigma=0.0)
@@ -288,6 +325,7 @@
     case.frame(sigma=0.0)
 
     cfg = FrameConfig(CODE_RM64, CODE_RM32, iterations=3, early_stop=True, beta=4, scales=(2,) * 8)
+    case.open_config(FrameConfig(CODE_H8, CODE_H8, iterations=1))
     case.config(cfg)
     case.send_frame(early_stop_frame(case, cfg, 2, True, [0.75, 0.8], most=4))
     case.send_frame(early_stop_frame(case, cfg, 3, False, [1.6], most=3))
@@ -312,24 +350,58 @@
     # F2 waits in engine 0's second frame buffer while B arrives
     config_a = FrameConfig(CODE_RM32, CODE_H8, iterations=2, early_stop=False, beta=3, scales=(2, 3, 3, 3, 3, 3, 3, 3))
     config_b = FrameConfig(CODE_H8, CODE_RM64, iterations=3, early_stop=True, beta=6, scales=(1, 2, 2, 3, 3, 4, 4, 5))
+    # Each frame waits with a count of its own.
     case.config(config_a)
-    for _ in range(3):
-        case.frame()
+    case.one_beat()
+    case.frame()
+    case.frame()
+    case.open_frame(300)
+    case.one_beat()
+    case.config(FrameConfig(3, CODE_RM32, iterations=1))
+    case.frame()
+    case.open_config(config_a)
+    case.one_beat(cfg=True)
     case.config(config_b)
-    for _ in range(2):
-        case.frame()
+    word0, word1 = config_a.beats()
+    case.beat(word0, sop=True, cfg=True)
+    case.beat(word1)
+    for b in range(10):
+        case.beat(case.drop_rng.getrandbits(24), sop=b == 0, eop=b == 9)
+    for _ in range(4):
+        case.beat(case.drop_rng.getrandbits(24), eop=True, cfg=True)
+    case.open_frame(511)
+    case.one_beat()
+    case.frame()
+    case.frame()
 
 
 def case_backpressure(case):
+    # The output is held from the second frame's last beat for longer than four frames take to
+    # arrive, so that packets are dropped while every frame buffer fills, and the beats of the
+    # seventh frame and of its drops wait for in_ready.
     case.config(FrameConfig(CODE_H8, CODE_H8, iterations=4, early_stop=False, beta=4, scales=(2,) * 8))
+    case.one_beat()
     case.frame()
     case.frame(sigma=threshold_noise(CODE_H8, CODE_H8))
+    case.hold_output(5000)
+    case.open_frame(100)
     case.config(FrameConfig(CODE_RM64, CODE_RM64, iterations=1, early_stop=False, beta=2, scales=(3,) * 8))
+    case.one_beats(3)
     case.frame()
+    case.one_beats(150)
     case.frame(sigma=threshold_noise(CODE_RM64, CODE_RM64, 1.2))
+    case.open_config()
     case.config(FrameConfig(CODE_RM32, CODE_RM32, iterations=4, early_stop=True, beta=7, scales=(4,) * 8))
     case.frame(sigma=1.2)
     case.frame(sigma=threshold_noise(CODE_RM32, CODE_RM32, 1.1))
+    case.one_beat(cfg=True)
+    case.open_frame(400)
+    case.one_beat()
+    case.frame(sigma=1.2)
+
+    case.hold_output(2500)
+    case.one_beats(2)
+    case.frame(sigma=threshold_noise(CODE_RM32, CODE_RM32, 1.1))
 
 
 def stray_beats(case, count):
@@ -366,12 +438,15 @@
     case.frame_beats(cut.beats, 0, 199, eop_at=-1)
     case.frame()
 
-    # configurations with code 3, of one beat, of three beats
+    # configurations with code 3, of one beat, of three beats, each counted by the next frame
     case.config(FrameConfig(3, CODE_RM32, iterations=1))
+    case.frame()
     case.config(FrameConfig(CODE_H8, 3, iterations=1))
+    case.frame()
     word0, word1 = other.beats()
     case.beat(word0, sop=True, eop=True, cfg=True)
     case.beat(word1, eop=True)
+    case.frame()
     case.beat(word0, sop=True, cfg=True)
     case.beat(word1)
     case.beat(word1, eop=True)
@@ -385,10 +460,46 @@
     case.beat(word1, eop=True, cfg=False)
     case.frame()
 
+    # one-beat packets inside an open frame and an open configuration, 2 each
+    case.open_frame(511)
+    case.one_beat()
+    case.frame()
+    case.open_config(other)
+    case.one_beat(cfg=True)
+    case.frame()
+
+    # code 3 in a malformed configuration counts once
+    bad0, bad1 = FrameConfig(3, 3, iterations=1).beats()
+    case.beat(bad0, sop=True, eop=True, cfg=True)
+    case.beat(bad0, sop=True, cfg=True)
+    case.beat(bad1)
+    case.beat(bad0, sop=True, cfg=True)
+    case.frame()
+
+    # saturation: 130, 126 and an add of 2, 300, then a fresh count
+    case.one_beats(130)
+    case.frame()
+    case.one_beats(126)
+    case.open_frame(3)
+    case.one_beat()
+    case.frame()
+    for _ in range(100):
+        case.open_frame(1)
+        case.one_beat(cfg=True)
+    case.one_beats(100)
+    case.frame()
+    case.one_beats(127)
+    case.frame()
+    case.one_beat()
+    case.frame()
+    case.frame()
+
 
 def case_reset_input(case):
     case.config(FrameConfig(CODE_RM64, CODE_RM32, iterations=3, early_stop=False, beta=4, scales=(3,) * 8))
+    case.one_beat(cfg=True)
     case.frame()
+    case.one_beats(2)
     interrupted = case.make_frame()
     case.frame_beats(interrupted.beats, 0, 199)
     case.reset(0)
@@ -396,6 +507,7 @@
     # the demodulator carries on with the frame it was sending
     case.frame_beats(interrupted.beats, 200, 511)
     case.frame()
+    case.one_beat()
     case.frame()
 
 
@@ -403,13 +515,18 @@
     cfg = FrameConfig(CODE_H8, CODE_RM32, iterations=4, early_stop=False, beta=2, scales=(2, 2, 3, 3, 3, 3, 3, 3))
     case.config(cfg)
     case.frame()
+    case.one_beat()
     case.frame()
+    case.one_beats(3)
+    case.open_frame(50)
     case.reset(200)
 
-    # reset configuration from here
+    # reset configuration from here, and a drop on the first beat
+    case.one_beat()
     case.frame()
     case.frame()
     case.config(FrameConfig(CODE_RM32, CODE_RM32, iterations=2, early_stop=False, beta=5, scales=(4,) * 8))
+    case.config(FrameConfig(CODE_RM32, 3, iterations=1))
     case.frame()
 
 
@@ -417,21 +534,30 @@
     # The fourth frame cannot have left 400 cycles after its last beat, so
     # out_valid always rises while out_ready is held.
     case.config(FrameConfig(CODE_H8, CODE_H8, iterations=4, early_stop=False, beta=4, scales=(2, 2, 3, 3, 3, 3, 3, 3)))
-    for _ in range(4):
-        case.frame()
+    case.frame()
+    case.one_beat(cfg=True)
+    case.frame()
+    case.frame()
+    case.open_config()
+    case.frame()
+    case.one_beats(4)
     case.idle(400)
     case.reset_held(20)
 
+    case.one_beat(cfg=True)
     case.frame()
     case.frame()
 
 
 def case_idle(case):
     case.reset(0)
+    case.one_beat()
     case.frame()
     case.idle(3000)
     case.frame()
+    case.one_beat(cfg=True)
     case.idle(3000)
+    case.open_config()
     case.config(FrameConfig(CODE_RM32, CODE_H8, iterations=3, early_stop=True, beta=4, scales=(3,) * 8))
     case.frame()
 
@@ -445,11 +571,15 @@
     # test_mode and only then asserts rst_n, so this reset goes through the
     # synchronizer. The frame after it decodes under the reset configuration.
     case.model.test_mode = True
+    case.one_beat(cfg=True)
     case.config(FrameConfig(CODE_H8, CODE_RM32, iterations=2, early_stop=False, beta=7, scales=(7,) * 8))
     case.frame()
+    case.config(FrameConfig(3, CODE_RM64, iterations=1))
     case.frame()
     case.drain()
     case.reset(4)
+    case.open_frame(20)
+    case.one_beat()
     case.frame()
 
 
@@ -466,11 +596,40 @@
         stray_beats(case, rng.randint(1, 6))
 
 
+def random_drops(case):
+    rng = case.drop_rng
+    for _ in range(rng.randint(1, 4)):
+        kind = rng.choice(["one_beat", "open_frame", "open_config", "short_frame", "long_config", "bad_config",
+                           "stray"])
+        if kind == "one_beat":
+            case.beat(rng.getrandbits(24), sop=True, eop=True, cfg=rng.random() < 0.5)
+        elif kind == "open_frame":
+            for b in range(rng.randint(1, 511)):
+                case.beat(rng.getrandbits(24), sop=b == 0)
+        elif kind == "open_config":
+            case.beat(rng.getrandbits(24), sop=True, cfg=True)
+        elif kind == "short_frame":
+            length = rng.randint(2, 511)
+            for b in range(length):
+                case.beat(rng.getrandbits(24), sop=b == 0, eop=b == length - 1)
+        elif kind == "long_config":
+            case.beat(rng.getrandbits(24), sop=True, cfg=True)
+            case.beat(rng.getrandbits(24))
+        elif kind == "bad_config":
+            row_code, col_code = rng.choice([(3, rng.randint(0, 2)), (rng.randint(0, 2), 3), (3, 3)])
+            case.config(FrameConfig(row_code, col_code, iterations=rng.randint(1, 4)), reserved=rng.getrandbits(24))
+        else:
+            for _ in range(rng.randint(1, 6)):
+                case.beat(rng.getrandbits(24), eop=rng.random() < 0.3, cfg=rng.random() < 0.3)
+
+
 def case_random(case):
     rng = case.rng
     for index in range(12):
         if index == 6:
             case.reset(rng.randint(0, 1500))
+        if case.drop_rng.random() < 0.6:
+            random_drops(case)
         if index == 0 or rng.random() < 0.5:
             cfg = FrameConfig(rng.randint(0, 2), rng.randint(0, 2), iterations=rng.randint(1, 4),
                               early_stop=rng.random() < 0.5, beta=rng.randint(0, 7),
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -40,7 +40,7 @@
         "iterations": (word >> 20) & 7,
         "early_stop": (word >> 23) & 1,
         "engine": (word >> 24) & 1,
-        "zero": word >> 25,
+        "dropped": word >> 25,
     }
 
 
@@ -204,5 +204,220 @@
         self.assertEqual([(s["seq"], s["engine"], s["row_code"], s["iterations"]) for s in after], [(0, 0, 0, 4)])
 
 
+FAST = FrameConfig(CODE_H8, CODE_H8, iterations=1)
+ZERO_BEATS = [0] * model.FRAME_BEATS
+
+
+class DroppedCountTest(unittest.TestCase):
+    def setUp(self):
+        self.stream = model.TpdStream()
+        send_config(self.stream, FAST)
+
+    def frame(self):
+        send_frame(self.stream, ZERO_BEATS)
+
+    def one_beat(self, cfg=False):
+        self.stream.beat(0, sop=True, eop=True, cfg=cfg)
+
+    def open_frame(self, count=100):
+        send_frame(self.stream, ZERO_BEATS, count=count, eop_at=-1)
+
+    def open_config(self):
+        self.stream.beat(FAST.beats()[0], sop=True, cfg=True)
+
+    def counts(self):
+        return [status_fields(word.data)["dropped"] for word in self.stream.output
+                if word is not model.RESET_BOUNDARY and word.status]
+
+    def assert_counts(self, expected):
+        self.assertEqual(self.counts(), expected)
+
+    def test_clean_stream(self):
+        self.frame()
+        self.frame()
+        self.assert_counts([0, 0])
+
+    def test_sop_inside_frame(self):
+        self.open_frame()
+        self.frame()
+        self.open_frame(count=511)
+        self.frame()
+        self.assert_counts([1, 1])
+
+    def test_sop_inside_config(self):
+        self.open_config()
+        self.frame()
+        self.open_config()
+        send_config(self.stream, FrameConfig(CODE_RM32, CODE_H8, iterations=1))
+        self.frame()
+        self.assert_counts([1, 1])
+        self.assertEqual(self.stream.frames[-1].config.row_code, CODE_RM32)
+
+    def test_early_eop(self):
+        send_frame(self.stream, ZERO_BEATS, count=300, eop_at=299)
+        self.frame()
+        send_frame(self.stream, ZERO_BEATS, count=511, eop_at=510)
+        self.frame()
+        self.one_beat(cfg=True)
+        self.frame()
+        self.assert_counts([1, 1, 1])
+
+    def test_missing_eop(self):
+        send_frame(self.stream, ZERO_BEATS, eop_at=-1)
+        self.frame()
+        word0, word1 = FAST.beats()
+        self.stream.beat(word0, sop=True, cfg=True)
+        self.stream.beat(word1)
+        self.frame()
+        self.assert_counts([1, 1])
+
+    def test_beats_after_missing_eop(self):
+        send_frame(self.stream, ZERO_BEATS, eop_at=-1)
+        for b in range(20):
+            self.stream.beat(b, eop=b % 3 == 0, cfg=b % 2 == 0)
+        self.frame()
+        self.assert_counts([1])
+
+    def test_code_3(self):
+        send_config(self.stream, FrameConfig(3, CODE_H8, iterations=1))
+        self.frame()
+        send_config(self.stream, FrameConfig(CODE_H8, 3, iterations=1))
+        self.frame()
+        send_config(self.stream, FrameConfig(3, 3, iterations=1))
+        self.frame()
+        self.assert_counts([1, 1, 1])
+        self.assertEqual({record.config for record in self.stream.frames}, {FAST})
+
+    def test_malformed_code_3_counts_once(self):
+        word0, word1 = FrameConfig(3, CODE_RM32, iterations=1).beats()
+        self.stream.beat(word0, sop=True, eop=True, cfg=True)
+        self.frame()
+        self.stream.beat(word0, sop=True, cfg=True)
+        self.stream.beat(word1)
+        self.frame()
+        self.stream.beat(word0, sop=True, cfg=True)
+        self.frame()
+        self.assert_counts([1, 1, 1])
+
+    def test_one_beat_inside_packet(self):
+        self.open_frame()
+        self.one_beat()
+        self.frame()
+        self.open_config()
+        self.one_beat(cfg=True)
+        self.frame()
+        self.one_beat()
+        self.frame()
+        self.assert_counts([2, 2, 1])
+
+    def test_sop_starts_counted_packet(self):
+        # the packet that cuts the open one is dropped or discarded on its own
+        self.open_frame()
+        send_config(self.stream, FrameConfig(3, CODE_H8, iterations=1))
+        self.frame()
+        self.open_config()
+        send_frame(self.stream, ZERO_BEATS, count=50, eop_at=49)
+        self.frame()
+        self.assert_counts([2, 2])
+
+    def test_outside_beats(self):
+        for b in range(10):
+            self.stream.beat(b, eop=b % 2 == 0, cfg=b % 3 == 0)
+        self.frame()
+        send_frame(self.stream, ZERO_BEATS, count=200, eop_at=199)
+        for b in range(200, model.FRAME_BEATS):
+            self.stream.beat(0, eop=b == model.FRAME_BEATS - 1)
+        self.frame()
+        self.assert_counts([0, 1])
+
+    def test_valid_config_keeps_count(self):
+        self.one_beat()
+        send_config(self.stream, FAST)
+        self.one_beat(cfg=True)
+        self.frame()
+        self.assert_counts([2])
+
+    def test_saturation(self):
+        for _ in range(128):
+            self.one_beat()
+        self.frame()
+        for _ in range(130):
+            self.one_beat(cfg=True)
+        self.frame()
+        for _ in range(126):
+            self.one_beat()
+        self.open_frame()
+        self.one_beat()
+        self.frame()
+        for _ in range(300):
+            self.one_beat()
+        self.frame()
+        self.one_beat()
+        self.frame()
+        self.assert_counts([127, 127, 127, 127, 1])
+
+    def test_below_saturation(self):
+        for _ in range(125):
+            self.one_beat()
+        self.open_frame()
+        self.one_beat()
+        self.frame()
+        self.assert_counts([127])
+        self.stream.output.clear()
+        for _ in range(126):
+            self.one_beat()
+        self.frame()
+        self.assert_counts([126])
+
+    def test_restart_after_frame(self):
+        self.one_beat()
+        self.one_beat()
+        self.frame()
+        self.frame()
+        self.one_beat()
+        self.frame()
+        self.assert_counts([2, 0, 1])
+        self.assertEqual([record.dropped for record in self.stream.frames], [2, 0, 1])
+
+    def test_waiting_frames_keep_counts(self):
+        for count in (3, 0, 5, 1):
+            for _ in range(count):
+                self.one_beat()
+            self.frame()
+        statuses = [status_fields(word.data) for word in self.stream.output if word.status]
+        self.assertEqual([(s["engine"], s["dropped"]) for s in statuses], [(0, 3), (1, 0), (0, 5), (1, 1)])
+
+    def test_reset_clears(self):
+        self.one_beat()
+        self.one_beat()
+        self.open_frame(count=300)
+        self.stream.reset()
+        for b in range(300, model.FRAME_BEATS):
+            self.stream.beat(0, eop=b == model.FRAME_BEATS - 1)
+        send_config(self.stream, FAST)
+        self.frame()
+        self.assert_counts([0])
+
+    def test_first_beat_after_reset(self):
+        self.frame()
+        self.stream.reset()
+        self.one_beat()
+        send_config(self.stream, FAST)
+        self.frame()
+        self.assert_counts([0, 1])
+
+    def test_status_field(self):
+        cfg = FrameConfig(CODE_RM32, CODE_H8, iterations=3)
+        word = model.status_word(0x1234, cfg, 3, True, 1, dropped=127)
+        self.assertEqual(word, 0xFE000000 | 1 << 24 | 1 << 23 | 3 << 20 | CODE_H8 << 18 | CODE_RM32 << 16 | 0x1234)
+        self.assertEqual(model.status_word(0, cfg, 3, False, 0, dropped=0) >> 25, 0)
+
+    def test_test_mode_status(self):
+        self.stream.test_mode = True
+        self.one_beat(cfg=True)
+        self.frame()
+        self.assert_counts([1])
+
+
 if __name__ == "__main__":
     unittest.main()
