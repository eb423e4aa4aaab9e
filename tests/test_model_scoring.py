import os
import sys
import unittest

sys.dont_write_bytecode = True
MODEL_DIRECTORY = os.environ.get("PPT_MODEL_DIR") or os.path.join(
    os.path.dirname(os.path.abspath(__file__)), os.pardir, "model")
sys.path.insert(0, os.path.abspath(MODEL_DIRECTORY))
import ppt_model as model  # noqa: E402

LOG_TABLE = [(7 * a + 5) & 0xFFF for a in range(1024)]


def arm_parameters(gains, offsets=(0,) * 6, time_offsets=(0,) * 6, q_min=1):
    params = {"Q_MIN": q_min}
    for c in range(6):
        params[f"XI_GAIN_{c}"] = gains[c]
        params[f"XI_OFFSET_{c}"] = offsets[c]
        params[f"T_OFFSET_{c}"] = time_offsets[c]
    return params


def vertex_parameters(gains, offsets):
    params = {f"VERTEX_GAIN_{k}": gains[k] for k in range(6)}
    params.update({f"VERTEX_OFFSET_{k}": offsets[k] for k in range(6)})
    return params


class ArmCalibrationTest(unittest.TestCase):
    def calibrate(self, raws, params, frame_good=True):
        frame = model.pack_arm_frame(raws)
        return model.calibrate_arm(frame, params, LOG_TABLE, frame_good)

    def test_xi_rounding_half_up(self):
        # slot 0: 2 * 1024 = 2048 (0.5), (2048 + 2048) >> 12 = 1
        # slot 1: 1 * 1024 = 1024 (0.25), (1024 + 2048) >> 12 = 0
        # slot 2: 10 * 1024 = 10240 (2.5), (10240 + 2048) >> 12 = 12288 >> 12 = 3
        # slot 3: 1 * 2048 = 2048 (0.5), 4096 >> 12 = 1
        # slot 4: 3 * 1365 = 4095 (0.99976), 6143 >> 12 = 1
        # slot 5: 6 * 1024 = 6144 (1.5), 8192 >> 12 = 2
        raws = [(2, 0, 1), (1, 0, 1), (10, 0, 1), (1, 0, 1), (3, 0, 1), (6, 0, 1)]
        cands = self.calibrate(raws, arm_parameters([1024, 1024, 1024, 2048, 1365, 1024]))
        self.assertEqual([c["xi"] for c in cands], [1, 0, 3, 1, 1, 2])

        # log = LOG_TABLE[xi] = 7 xi + 5
        self.assertEqual([c["log"] for c in cands], [12, 5, 26, 12, 12, 19])

    def test_xi_offset_and_saturation(self):
        # slot 0: 4092 * 1024 = 4190208 (1023.0), + 2048 >> 12 = 1023, + 0 = 1023
        # slot 1: 1023 + 1 = 1024 -> 1023
        # slot 2: 4094 * 1024 + 2048 = 4194304 >> 12 = 1024 -> 1023
        # slot 3: 4095 * 4095 = 16769025, + 2048 = 16771073 >> 12 = 4094, + 127 = 4221 -> 1023
        # slot 4: 4 * 1024 + 2048 >> 12 = 1, - 2 = -1 -> 0
        # slot 5: 0 * 0 + 2048 >> 12 = 0, - 128 = -128 -> 0
        raws = [(4092, 0, 1), (4092, 0, 1), (4094, 0, 1), (4095, 0, 1), (4, 0, 1), (0, 0, 1)]
        params = arm_parameters([1024, 1024, 1024, 4095, 1024, 0], [0, 1, 0, 127, -2, -128])
        cands = self.calibrate(raws, params)
        self.assertEqual([c["xi"] for c in cands], [1023, 1023, 1023, 1023, 0, 0])

        # 1023 * 7 + 5 = 7166 & 0xFFF = 3070
        self.assertEqual(cands[0]["log"], 3070)

    def test_time_offset_exact(self):
        # 0 - 256 = -256, 255 + 255 = 510, 17 - 20 = -3, 200 + 0 = 200
        raws = [(0, 0, 1), (0, 255, 1), (0, 17, 1), (0, 200, 1)]
        cands = self.calibrate(raws, arm_parameters([1024] * 6, time_offsets=[-256, 255, -20, 0, 0, 0]))
        self.assertEqual([c["t"] for c in cands[:4]], [-256, 510, -3, 200])

    def test_quality_and_q_min_edges(self):
        raws = [(0, 0, 0), (0, 0, 1), (0, 0, 4), (0, 0, 5), (0, 0, 15), (0, 0, 14)]
        expected = {0: [False, True, True, True, True, True],
                    5: [False, False, False, True, True, True],
                    15: [False, False, False, False, True, False]}
        for q_min, valid in expected.items():
            with self.subTest(q_min=q_min):
                cands = self.calibrate(raws, arm_parameters([1024] * 6, q_min=q_min))
                self.assertEqual([c["valid"] for c in cands], valid)

    def test_frame_not_good_makes_every_candidate_invalid(self):
        raws = [(100, 10, 15)] * 6
        cands = self.calibrate(raws, arm_parameters([1024] * 6, q_min=0), frame_good=False)
        self.assertEqual([c["valid"] for c in cands], [False] * 6)


class VertexCalibrationTest(unittest.TestCase):
    def calibrate(self, raws, gains, offsets):
        frame_a, frame_b = model.pack_vertex_frames([(v, 1) for v in raws])
        good, vertices = model.calibrate_vertices(frame_a, frame_b, vertex_parameters(gains, offsets))
        self.assertTrue(good)
        return [v["v"] for v in vertices]

    def test_rounding_half_up_and_arithmetic_shift(self):
        # k0: 1 * 512 = 512 (0.5), (512 + 512) >> 10 = 1
        # k1: -1 * 512 = -512 (-0.5), (-512 + 512) >> 10 = 0
        # k2: -3 * 512 = -1536 (-1.5), -1024 >> 10 = -1
        # k3: -1 * 1025 = -1025 (-1.001), -513 >> 10 = -1 (floor, not towards zero)
        # k4: -2048 * 1 = -2048 (-2.0), -1536 >> 10 = -2 (floor of -1.5)
        # k5: 3 * 512 = 1536 (1.5), 2048 >> 10 = 2
        values = self.calibrate([1, -1, -3, -1, -2048, 3], [512, 512, 512, 1025, 1, 512], [0] * 6)
        self.assertEqual(values, [1, 0, -1, -1, -2, 2])

    def test_offset_and_saturation(self):
        # k0: 2047 * 4095 = 8382465, + 512 >> 10 = 8186, + 2047 = 10233 -> 4095
        # k1: -2048 * 4095 = -8386560, + 512 >> 10 = -8190, - 2048 = -10238 -> -4096
        # k2: 2047 * 1025 = 2098175, + 512 >> 10 = 2049, + 2046 = 4095
        # k3: 2049 + 2047 = 4096 -> 4095
        # k4: -2048 * 1024 + 512 >> 10 = -2048, - 2048 = -4096
        # k5: -2048 * 1025 = -2099200, + 512 >> 10 = -2050, - 2048 = -4098 -> -4096
        values = self.calibrate([2047, -2048, 2047, 2047, -2048, -2048],
                                [4095, 4095, 1025, 1025, 1024, 1025],
                                [2047, -2048, 2046, 2047, -2048, -2048])
        self.assertEqual(values, [4095, -4096, 4095, 4095, -4096, -4096])

    def test_valid_flags_follow_the_bus(self):
        frame_a, frame_b = model.pack_vertex_frames([(1, 1), (2, 0), (3, 1), (4, 0), (5, 0), (6, 1)])
        good, vertices = model.calibrate_vertices(frame_a, frame_b, vertex_parameters([1024] * 6, [0] * 6))
        self.assertEqual([v["valid"] for v in vertices], [True, False, True, False, False, True])
        self.assertEqual([v["v"] for v in vertices], [1, 2, 3, 4, 5, 6])


# PAIR SCORING
SCORE_PARAMS = {"TIME_SCALE": 256, "W_MASS": 200, "W_RAPIDITY": 100, "W_TIME": 50,
                "MASS_MIN": 0, "MASS_MAX": 0xFFFFF, "RAPIDITY_MIN": -4096, "RAPIDITY_MAX": 4095}
SCORE_TABLES = {"MASS_TABLE": [(3 * a + 1) & 0xFFF for a in range(1024)],
                "RAPIDITY_TABLE": [4095 - a for a in range(1024)],
                "TIMING_TABLE": [2000 - a for a in range(1024)]}


def candidate(xi, log, t, valid=True):
    return {"valid": valid, "xi": xi, "log": log, "t": t}


def vertex(v, valid=True):
    return {"valid": valid, "v": v}


BASE_LEFT = candidate(100, 300, 20)
BASE_RIGHT = candidate(50, 200, 30)
BASE_VERTICES = [vertex(7), vertex(12), vertex(10, False), vertex(-500, False), vertex(900), vertex(0, False)]
NO_VERTICES = [vertex(10 * k, False) for k in range(6)]


def score(left=BASE_LEFT, right=BASE_RIGHT, vertices=BASE_VERTICES, tables=SCORE_TABLES, **overrides):
    params = dict(SCORE_PARAMS, **overrides)
    return model.score_pair(left, right, vertices, params, tables, 2, 1)


def constant_tables(mass, rapidity, timing):
    return {"MASS_TABLE": [mass] * 1024, "RAPIDITY_TABLE": [rapidity] * 1024, "TIMING_TABLE": [timing] * 1024}


class PairScoringTest(unittest.TestCase):
    def test_hand_worked_pair(self):
        # mass = 100 * 50 = 5000, mass_addr = 5000 >> 10 = 4
        # dy = 300 - 200 = 100, rap_addr = 4196 >> 3 = 524
        # dt = 30 - 20 = 10, dts = (2560 + 128) >> 8 = 10
        # valid vertices 7, 12, 900: d = 3, 2, 890, time_addr = 2 (the invalid vertex at 10 is ignored)
        # S_mass = 3 * 4 + 1 = 13, S_rap = 4095 - 524 = 3571, S_time = 2000 - 2 = 1998
        # sum = 200 * 13 + 100 * 3571 + 50 * 1998 = 2600 + 357100 + 99900 = 459600
        # score = 459600 >> 8 = 1795
        record = score()
        self.assertEqual((record["mass_addr"], record["rap_addr"], record["time_addr"]), (4, 524, 2))
        self.assertEqual(record["score"], 1795)
        self.assertEqual(record["pair_index"], 6 * 2 + 1)

    def test_no_valid_vertex_gives_zero_time_score(self):
        # sum = 2600 + 357100 + 50 * 0 = 359700, score = 359700 >> 8 = 1405
        self.assertEqual(score(vertices=NO_VERTICES)["score"], 1405)

    def test_mass_window_edges(self):
        cases = [("MASS_MIN", 5000, 1795), ("MASS_MIN", 5001, 0),
                 ("MASS_MAX", 5000, 1795), ("MASS_MAX", 4999, 0)]
        for name, value, expected in cases:
            with self.subTest(name=name, value=value):
                self.assertEqual(score(**{name: value})["score"], expected)

        # 1023 * 1023 = 1046529 fits MASS_MAX = 0xFFFFF, mass_addr = 1022
        record = score(left=candidate(1023, 300, 20), right=candidate(1023, 200, 30), MASS_MIN=1046529)
        self.assertEqual(record["mass_addr"], 1022)
        self.assertNotEqual(record["score"], 0)
        self.assertEqual(score(left=candidate(1023, 300, 20), right=candidate(1023, 200, 30),
                               MASS_MIN=1046530)["score"], 0)

    def test_rapidity_window_edges(self):
        cases = [("RAPIDITY_MIN", 100, 1795), ("RAPIDITY_MIN", 101, 0),
                 ("RAPIDITY_MAX", 100, 1795), ("RAPIDITY_MAX", 99, 0)]
        for name, value, expected in cases:
            with self.subTest(name=name, value=value):
                self.assertEqual(score(**{name: value})["score"], expected)

        # dy = 200 - 300 = -100, rap_addr = 3996 >> 3 = 499, S_rap = 3596
        # sum = 2600 + 359600 + 99900 = 462100, score = 462100 >> 8 = 1805
        left, right = candidate(100, 200, 20), candidate(50, 300, 30)
        cases = [("RAPIDITY_MAX", -100, 1805), ("RAPIDITY_MAX", -101, 0),
                 ("RAPIDITY_MIN", -100, 1805), ("RAPIDITY_MIN", -99, 0)]
        for name, value, expected in cases:
            with self.subTest(name=name, value=value):
                record = score(left=left, right=right, **{name: value})
                self.assertEqual(record["score"], expected)
                self.assertEqual(record["rap_addr"], 499)

    def test_address_truncation(self):
        # rap_addr = (dy + 4096) >> 3
        cases = [(0, 4095, 0), (4095, 0, 1023), (0, 0, 512), (7, 0, 512), (8, 0, 513),
                 (0, 1, 511), (0, 8, 511), (0, 9, 510)]
        for log_left, log_right, expected in cases:
            with self.subTest(dy=log_left - log_right):
                record = score(left=candidate(100, log_left, 20), right=candidate(50, log_right, 30))
                self.assertEqual(record["rap_addr"], expected)

        # mass_addr = mass >> 10: 1023 -> 0, 1024 -> 1, 2047 -> 1
        for xi_left, xi_right, expected in ((1023, 1, 0), (32, 32, 1), (89, 23, 1)):
            with self.subTest(mass=xi_left * xi_right):
                record = score(left=candidate(xi_left, 300, 20), right=candidate(xi_right, 200, 30))
                self.assertEqual(record["mass_addr"], expected)

    def test_time_rounding(self):
        # only vertex at 0 valid, so time_addr = |dts|
        # dt 1 * 128 = 128 (0.5): (128 + 128) >> 8 = 1
        # dt -1 * 128 = -128 (-0.5): 0 >> 8 = 0
        # dt 3 * 128 = 384 (1.5): 512 >> 8 = 2
        # dt -3 * 128 = -384 (-1.5): -256 >> 8 = -1
        # dt -1 * 129 = -129: -1 >> 8 = -1 (arithmetic shift)
        # dt -1 * 127 = -127: 1 >> 8 = 0
        # dt 766 * 1023 = 783618: 783746 >> 8 = 3061 -> d = 1023
        # dt -766 * 1023 = -783618: -783490 >> 8 = -3061 -> d = 1023
        vertices = [vertex(0)] + [vertex(0, False)] * 5
        cases = [(1, 128, 1), (-1, 128, 0), (3, 128, 2), (-3, 128, 1), (-1, 129, 1), (-1, 127, 0),
                 (766, 1023, 1023), (-766, 1023, 1023)]
        for dt, scale, expected in cases:
            with self.subTest(dt=dt, scale=scale):
                left, right = candidate(100, 300, 0), candidate(50, 200, dt)
                record = score(left=left, right=right, vertices=vertices, TIME_SCALE=scale)
                self.assertEqual(record["time_addr"], expected)

    def test_vertex_distance_saturation(self):
        # dts = 10: |10 + 1013| = 1023, |10 + 1014| = 1024 -> 1023, |10 - 4095| = 4085 -> 1023
        for v in (-1013, -1014, 4095, -4096):
            with self.subTest(v=v):
                record = score(vertices=[vertex(v)] + [vertex(10, False)] * 5)
                self.assertEqual(record["time_addr"], 1023)

        # S_time = 2000 - 1023 = 977, sum = 2600 + 357100 + 48850 = 408550, score = 1595
        self.assertEqual(score(vertices=[vertex(-1014)] + NO_VERTICES[1:])["score"], 1595)

        # nearest of 1024 -> 1023, 1024 -> 1023 and 20
        vertices = [vertex(-1014), vertex(1034), vertex(30), vertex(10, False), vertex(11, False), vertex(9, False)]
        self.assertEqual(score(vertices=vertices)["time_addr"], 20)

    def test_score_truncation_and_saturation(self):
        # sum 255 -> 0, 256 -> 1, 511 -> 1
        for mass_word, expected in ((255, 0), (256, 1), (511, 1)):
            with self.subTest(sum=mass_word):
                record = score(tables=constant_tables(mass_word, 0, 0), W_MASS=1, W_RAPIDITY=0, W_TIME=0)
                self.assertEqual(record["score"], expected)

        # 255 * 4095 + 1 * 4095 = 1048320 = 4095 * 256 -> 4095
        record = score(tables=constant_tables(4095, 4095, 256), W_MASS=255, W_RAPIDITY=1, W_TIME=0)
        self.assertEqual(record["score"], 4095)

        # 1048320 + 1 * 256 = 1048576 = 4096 * 256 -> 4095
        record = score(tables=constant_tables(4095, 4095, 256), W_MASS=255, W_RAPIDITY=1, W_TIME=1)
        self.assertEqual(record["score"], 4095)

        # 3 * 255 * 4095 = 3132675 >> 8 = 12237 -> 4095
        record = score(tables=constant_tables(4095, 4095, 4095), W_MASS=255, W_RAPIDITY=255, W_TIME=255)
        self.assertEqual(record["score"], 4095)

    def test_invalid_candidate_scores_zero(self):
        tables = constant_tables(4095, 4095, 4095)
        weights = {"W_MASS": 255, "W_RAPIDITY": 255, "W_TIME": 255}
        self.assertEqual(score(left=candidate(100, 300, 20, False), tables=tables, **weights)["score"], 0)
        self.assertEqual(score(right=candidate(50, 200, 30, False), tables=tables, **weights)["score"], 0)
        self.assertEqual(score(tables=tables, **weights)["score"], 4095)

    def test_pair_index(self):
        for left_index, right_index in ((0, 0), (2, 1), (5, 5), (3, 0)):
            with self.subTest(left=left_index, right=right_index):
                record = model.score_pair(BASE_LEFT, BASE_RIGHT, BASE_VERTICES, SCORE_PARAMS, SCORE_TABLES,
                                          left_index, right_index)
                self.assertEqual(record["pair_index"], 6 * left_index + right_index)


# SORTER
def records(scores):
    return [{"score": value, "pair_index": index, "mass_addr": 0, "rap_addr": 0}
            for index, value in enumerate(scores)]


class SorterTest(unittest.TestCase):
    def test_ties_go_to_the_higher_pair_index(self):
        # non-zero: 0 -> 100, 5 -> 50, 10 -> 200, 20 -> 100, 34 -> 100, 35 -> 100
        # keys: 10 (200), then score 100 as 35, 34, 20, 0, then 5 (50)
        scores = [0] * 36
        for index, value in ((0, 100), (5, 50), (10, 200), (20, 100), (34, 100), (35, 100)):
            scores[index] = value
        survivors, next_key = model.sort_pairs(records(scores))
        self.assertEqual([r["pair_index"] for r in survivors], [10, 35, 34, 20])

        # fifth best is pair 0: 100 << 6 | 0 = 6400
        self.assertEqual(next_key, 6400)

    def test_all_equal_scores(self):
        survivors, next_key = model.sort_pairs(records([7] * 36))
        self.assertEqual([r["pair_index"] for r in survivors], [35, 34, 33, 32])

        # 7 << 6 | 31 = 479
        self.assertEqual(next_key, 479)

    def test_score_zero_never_survives(self):
        scores = [0] * 36
        scores[3], scores[30] = 1, 4095
        survivors, next_key = model.sort_pairs(records(scores))
        self.assertEqual([r["pair_index"] for r in survivors], [30, 3])
        self.assertIsNone(next_key)

        survivors, next_key = model.sort_pairs(records([0] * 36))
        self.assertEqual(survivors, [])
        self.assertIsNone(next_key)

    def test_fifth_key_needs_five_non_zero_pairs(self):
        scores = [0] * 36
        for index in (1, 2, 3, 4):
            scores[index] = 9
        self.assertIsNone(model.sort_pairs(records(scores))[1])

        # score 4095 at pair 35 is the largest key, 4095 << 6 | 35 = 0x3FFE3
        # the fifth is pair 1, 9 << 6 | 1 = 577
        scores[0], scores[35] = 1, 4095
        survivors, next_key = model.sort_pairs(records(scores))
        self.assertEqual([r["pair_index"] for r in survivors], [35, 4, 3, 2])
        self.assertEqual(survivors[0]["score"] << 6 | survivors[0]["pair_index"], 0x3FFE3)
        self.assertEqual(next_key, 577)

    def test_score_outranks_index(self):
        scores = [0] * 36
        scores[0], scores[35] = 2, 1
        survivors, _ = model.sort_pairs(records(scores))
        self.assertEqual([r["pair_index"] for r in survivors], [0, 35])


# OUTPUT FRAME
OUTPUT_TABLES = {f"OUTPUT_TABLE_{j}": [(5 * a + 17 * j + 3) & 0xFFF for a in range(1024)] for j in range(4)}
SURVIVOR = {"score": 1795, "pair_index": 13, "mass_addr": 4, "rap_addr": 524}


class OutputFrameTest(unittest.TestCase):
    def test_hand_worked_survivor_word(self):
        # mass entry 4 >> 1 = 2: 5 * 2 + 3 = 13 = 0x0D
        # rapidity entry 512 + (524 >> 2) = 643: 3218 = 0xC92, bits 5:0 = 0x12
        # score entry 768 + (1795 >> 4) = 880: 4403 & 0xFFF = 307 = 0x133, bits 7:0 = 0x33
        # word = 0x33 << 20 | 0x12 << 14 | 0x0D << 6 | 13 = 0x334834D
        self.assertEqual(model.survivor_word(SURVIVOR, 0, OUTPUT_TABLES), 0x334834D)

    def test_four_slots_use_their_own_tables(self):
        # slot j adds 17 j to every entry
        # mass: 13 + 17 j = 0x0D, 0x1E, 0x2F, 0x40
        # rapidity: 3218 + 17 j = 0xC92, 0xCA3, 0xCB4, 0xCC5, bits 5:0 = 0x12, 0x23, 0x34, 0x05
        # score: 307 + 17 j = 0x133, 0x144, 0x155, 0x166, bits 7:0 = 0x33, 0x44, 0x55, 0x66
        indices = [13, 20, 27, 35]
        mass = [0x0D, 0x1E, 0x2F, 0x40]
        rapidity = [0x12, 0x23, 0x34, 0x05]
        scores = [0x33, 0x44, 0x55, 0x66]
        survivors = [dict(SURVIVOR, pair_index=index) for index in indices]
        frame = model.output_frame(0, True, survivors, OUTPUT_TABLES)

        # BC0, sync_ok and four valid bits, crossing bits 0
        expected = 0b111111
        for j in range(4):
            word = scores[j] << 20 | rapidity[j] << 14 | mass[j] << 6 | indices[j]
            expected |= word << (8 + 28 * j)
        self.assertEqual(frame, expected)
        self.assertLess(frame, 1 << 120)

    def test_header_bits(self):
        tables = {f"OUTPUT_TABLE_{j}": [0] * 1024 for j in range(4)}
        cases = [(0, True, 0, 0b11), (0, False, 0, 0b01), (1, True, 0, 0b10 | 1 << 6),
                 (2, True, 2, 0b10 | 0b1100 | 2 << 6), (7, False, 1, 0b100 | 3 << 6),
                 (3563, True, 3, 0b10 | 0b11100 | 3 << 6)]
        for crossing, sync_ok, count, header in cases:
            with self.subTest(crossing=crossing, sync_ok=sync_ok, count=count):
                survivors = [dict(SURVIVOR, pair_index=30 + j) for j in range(count)]
                frame = model.output_frame(crossing, sync_ok, survivors, tables)
                self.assertEqual(frame & 0xFF, header)

                # empty tables leave only the pair index in bits 5:0 of each word
                body = sum((30 + j) << (8 + 28 * j) for j in range(count))
                self.assertEqual(frame >> 8 << 8, body)

    def test_idle_frame(self):
        self.assertEqual(model.output_frame(4, False, [], OUTPUT_TABLES), 0)


# STREAM
ZERO_TABLES = ["MASS_TABLE", "RAPIDITY_TABLE", "TIMING_TABLE", "LEFT_LOG_TABLE", "RIGHT_LOG_TABLE"]


def stream_parameters(**overrides):
    params = {entry[0]: 0 for entry in model.PARAMETERS}
    params.update(ORBIT_LENGTH=64, ACCEPT_LATENCY=2, LEFT_Q_MIN=1, RIGHT_Q_MIN=1, MASS_MAX=0xFFFFF,
                  RAPIDITY_MIN=-4096, RAPIDITY_MAX=4095, TIME_SCALE=256, W_MASS=1)
    for c in range(6):
        params[f"LEFT_XI_GAIN_{c}"] = params[f"RIGHT_XI_GAIN_{c}"] = 1024
    for k in range(6):
        params[f"VERTEX_GAIN_{k}"] = 1024
    params.update(overrides)
    return params


def stream_tables():
    tables = {name: [0] * 1024 for name in ZERO_TABLES}
    tables.update({f"OUTPUT_TABLE_{j}": [0] * 1024 for j in range(4)})
    tables["MASS_TABLE"] = [2048] * 1024
    return tables


FULL = [(400, 0, 1)] * 6


def crossing(left=(), right=(), bc0=0, accept=0, left_sync_error=0, left_flip=0, vertex_flip=(0, 0)):
    left_frame = model.pack_arm_frame(left, bc0, left_sync_error) ^ left_flip
    right_frame = model.pack_arm_frame(right, bc0)
    vertex_a, vertex_b = model.pack_vertex_frames([], bc0, accept)
    return (left_frame, right_frame, vertex_a ^ vertex_flip[0], vertex_b ^ vertex_flip[1])


class StreamTest(unittest.TestCase):
    def test_hand_worked_stream(self):
        # every candidate: xi = (400 * 1024 + 2048) >> 12 = 100, log 0, t 0
        # every pair: mass 10000, S_mass 2048, sum 2048 * 1, score 8, so all 36 pairs tie
        top_four = 35 << 8 | 34 << 36 | 33 << 64 | 32 << 92
        one_pair = [(0, 0, 0), (0, 0, 0), (400, 0, 1)]
        stimulus = [
            crossing(FULL, FULL),                                        # before BC0: idle
            crossing(FULL, FULL, bc0=1),                                 # crossing 0
            crossing(),                                                  # 1, nothing to score
            crossing(FULL, FULL, left_sync_error=1),                     # 2, left not good
            crossing(FULL, FULL, vertex_flip=(0, 1 | 1 << 43)),          # 3, frame B marker 1
            crossing(FULL, FULL, left_flip=1 << 146),                    # 4, left check fails
            crossing(one_pair, [(0, 0, 0)] * 4 + [(400, 0, 1)]),         # 5, left 2 with right 4
            crossing(FULL, FULL, bc0=1),                                 # BC0 error, counter to 0
            crossing(FULL, FULL),                                        # 1
            crossing(FULL, FULL),                                        # 2
        ]
        expected = [
            0,
            0b111111 | top_four,                   # BC0, sync_ok, four valid, crossing bits 0
            0b10 | 1 << 6,
            2 << 6,
            0b111100 | 3 << 6 | top_four,          # survivors as scored, sync_ok clear
            0,                                     # crossing 4 has bits 1:0 = 0
            0b110 | 1 << 6 | 16 << 8,              # pair 6 * 2 + 4 = 16 alone in slot 0
            0b1,                                   # BC0 set, sync_ok clear, arm entries stale after the jump
            1 << 6,                                # stale for a second crossing
            0b111110 | 2 << 6 | top_four,
        ]
        frames, events = model.run_stream(stream_parameters(), stream_tables(), stimulus)
        self.assertEqual(len(frames), len(expected))
        for i, ((flags, frame), want) in enumerate(zip(frames, expected)):
            with self.subTest(stream_crossing=i):
                self.assertEqual(flags, 0)
                self.assertEqual(hex(frame), hex(want))
        self.assertEqual(events, [])

    def test_idle_until_first_bc0(self):
        stimulus = [crossing(FULL, FULL) for _ in range(5)]
        frames, _ = model.run_stream(stream_parameters(), stream_tables(), stimulus)
        self.assertEqual([frame for _, frame in frames], [0] * 5)


# READOUT AND ACCEPT LATENCY
RING_DEPTH = 512
COPY_CROSSINGS = 8


def trigger_rules_allow(accepts):
    for i, first in enumerate(accepts):
        if i + 1 < len(accepts) and accepts[i + 1] - first < 3:
            return False
        if len([a for a in accepts if first <= a < first + 240]) > 4:
            return False
    return True


# Copies run one at a time in accept order, each starting when its accept has arrived and the previous
# copy has ended.
def copy_waits(accepts):
    end = None
    waits = []
    for arrival in accepts:
        start = arrival if end is None else max(arrival, end)
        end = start + COPY_CROSSINGS
        waits.append(end - arrival)
    return waits, end


def worst_copy_wait(horizon):
    worst = 0
    latest_end = 0
    pending = [[]]
    while pending:
        accepts = pending.pop()
        if accepts:
            waits, end = copy_waits(accepts)
            worst = max(worst, waits[-1])
            latest_end = max(latest_end, end)
        start = accepts[-1] + 3 if accepts else 0
        for arrival in range(start, horizon):
            if trigger_rules_allow(accepts + [arrival]):
                pending.append(accepts + [arrival])
    return worst, latest_end


def readout_stream(accepts, length):
    stimulus = [crossing(bc0=int(i == 0), accept=int(i in accepts)) for i in range(length)]
    return stimulus


class ReadoutLatencyTest(unittest.TestCase):
    def test_largest_latency_derivation(self):
        # trigger rules: at most one accept in 3 consecutive crossings, at most 4 in any 240
        # closest four at 0, 3, 6, 9: copies 0-8, 8-16, 16-24, 24-32, the fourth ends 32 - 9 = 23 after it
        worst, latest_end = worst_copy_wait(40)
        self.assertEqual(worst, 23)
        self.assertEqual(copy_waits([0, 3, 6, 9])[0], [8, 13, 18, 23])

        # a fifth accept comes 240 or more after the first, when the copier has long been idle
        self.assertLess(latest_end, 240)

        # accept for crossing N arrives at N + L, its copy ends at N + L + 23, and the oldest entry (N - 1)
        # is rewritten by crossing N - 1 + 512, so N + L + 24 < N - 1 + 512
        n = 1000
        largest = max(latency for latency in range(RING_DEPTH) if n + latency + worst + 1 < n - 1 + RING_DEPTH)
        self.assertEqual(largest, 486)
        self.assertEqual(model.ACCEPT_LATENCY_MAX, 480)
        self.assertEqual(model.ACCEPT_LATENCY_MIN, 2)
        self.assertLessEqual(model.ACCEPT_LATENCY_MAX, largest)

    def run_readout(self, latency, accepts, length):
        params = stream_parameters(ORBIT_LENGTH=4095, ACCEPT_LATENCY=latency)
        return model.run_stream(params, stream_tables(), readout_stream(accepts, length))

    def test_largest_latency_accepted(self):
        # four accepts at the closest spacing, accepted crossings 483 - 480 = 3, 6, 9, 12
        accepts = [483, 486, 489, 492]
        _, events = self.run_readout(480, accepts, 500)
        self.assertEqual(len(events), 4)
        for number, (event, crossing_number) in enumerate(zip(events, (3, 6, 9, 12))):
            with self.subTest(event=number):
                self.assertFalse(event["uncertain"])
                data = event["bytes"]
                self.assertEqual(len(data), 178)
                self.assertEqual(data[0:3], bytes([0x50, 0x50, 1]))
                self.assertEqual(data[3], 0)                      # nothing overwritten, dropped or in error
                self.assertEqual(int.from_bytes(data[4:8], "big"), number)
                self.assertEqual(int.from_bytes(data[8:10], "big"), crossing_number)
                for m in range(3):
                    offset = 16 + 54 * m
                    self.assertEqual(int.from_bytes(data[offset:offset + 2], "big"), crossing_number - 1 + m)

    def test_smallest_latency_accepted(self):
        _, events = self.run_readout(2, [5], 8)
        self.assertEqual(len(events), 1)
        self.assertEqual(int.from_bytes(events[0]["bytes"][8:10], "big"), 3)

    def test_latency_outside_range_refused(self):
        for latency in (1, 481):
            with self.subTest(latency=latency):
                with self.assertRaises(ValueError):
                    self.run_readout(latency, [490], 495)


if __name__ == "__main__":
    unittest.main()
