import itertools
import os
import random
import sys
import unittest

sys.dont_write_bytecode = True
MODEL_DIRECTORY = os.environ.get("PPT_MODEL_DIR") or os.path.join(
    os.path.dirname(os.path.abspath(__file__)), os.pardir, "model")
sys.path.insert(0, os.path.abspath(MODEL_DIRECTORY))
import ppt_model as model  # noqa: E402

ALL_ONES_LINE = (1 << 156) - 1


# REFERENCE CRC-10 AND LANE WORDS
def crc_bits(bits):
    crc = 0x3FF
    for bit in bits:
        feedback = bit ^ (crc >> 9)
        crc = (crc << 1) & 0x3FF
        if feedback:
            crc ^= 0x233
    return crc ^ 0x3FF


def reference_check(frame):
    return crc_bits([(frame >> i) & 1 for i in range(146)])


def reference_passes(frame):
    return (frame >> 146) & 0x3FF == reference_check(frame)


# The receiver forms each lane word offset bits late, so the word holds the last 12-offset bits of
# this frame's lane word followed by the first offset bits of the next frame's lane word.
def late_words(frame, next_frame, offset):
    result = 0
    for lane in range(13):
        bits = [(frame >> (12 * lane + i)) & 1 for i in range(12)]
        bits += [(next_frame >> (12 * lane + i)) & 1 for i in range(12)]
        for i in range(12):
            result |= bits[offset + i] << (12 * lane + i)
    return result


class CrcTest(unittest.TestCase):
    def test_short_pattern_by_hand(self):
        # bits 1, 0, 1, 1 from seed 0x3FF
        # b=1: feedback 1^1=0, crc = 0x3FE
        # b=0: feedback 0^1=1, crc = 0x3FC ^ 0x233 = 0x1CF
        # b=1: feedback 1^0=1, crc = 0x39E ^ 0x233 = 0x1AD
        # b=1: feedback 1^0=1, crc = 0x35A ^ 0x233 = 0x169
        # check = 0x169 ^ 0x3FF = 0x296
        self.assertEqual(crc_bits([1, 0, 1, 1]), 0x296)
        self.assertEqual(crc_bits([]), 0)

    def test_model_matches_bitwise_definition(self):
        rng = random.Random(146)
        payloads = [0, 1, 1 << 144, 1 << 145, (1 << 146) - 1, 0x296 << 100]
        payloads += [rng.getrandbits(146) for _ in range(40)]
        for payload in payloads:
            with self.subTest(payload=hex(payload)):
                self.assertEqual(model.crc10(payload), reference_check(payload))
                frame = payload | reference_check(payload) << 146
                self.assertTrue(model.frame_check(frame))
                self.assertFalse(model.frame_check(frame ^ 1 << 146))

    def test_check_field_bit_order(self):
        # frame bit 146+i holds bit i of the check value
        self.assertEqual(model.pack_arm_frame(crc=0x001), 1 << 146)
        self.assertEqual(model.pack_arm_frame(crc=0x200), 1 << 155)
        self.assertEqual(model.pack_arm_frame(crc=0x296), 0x296 << 146)

    def test_packed_frame_carries_its_check(self):
        frame = model.pack_arm_frame([(0xABC, 0x5D, 9)] * 6, bc0=1)
        self.assertEqual(frame >> 146, reference_check(frame))
        self.assertTrue(model.frame_check(frame))

    def test_every_single_bit_error_fails(self):
        frame = model.pack_arm_frame([(0x123, 0x45, 6), (0xFFF, 0xFF, 15)], bc0=1)
        for bit in range(156):
            with self.subTest(bit=bit):
                self.assertFalse(model.frame_check(frame ^ 1 << bit))

    def test_lane_words_at_offset(self):
        rng = random.Random(12)
        first, second = rng.getrandbits(156), rng.getrandbits(156)
        for offset in range(12):
            with self.subTest(offset=offset):
                self.assertEqual(model.misaligned_frame(first, second, offset),
                                 late_words(first, second, offset))
        self.assertEqual(late_words(first, second, 0), first)

    def test_constant_lines_at_offset_zero(self):
        empty = model.pack_arm_frame()
        self.assertEqual(empty, reference_check(0) << 146)
        self.assertTrue(model.frame_check(empty))
        self.assertTrue(reference_passes(empty))
        self.assertFalse(model.frame_check(0))
        self.assertFalse(model.frame_check(ALL_ONES_LINE))

    # design review R6
    def test_empty_and_constant_lines_fail_at_every_wrong_offset(self):
        empty = model.pack_arm_frame()
        for name, line in (("empty", empty), ("all zero", 0), ("all one", ALL_ONES_LINE)):
            for offset in range(1, 12):
                with self.subTest(line=name, offset=offset):
                    word = late_words(line, line, offset)
                    self.assertFalse(reference_passes(word))
                    self.assertFalse(model.frame_check(word))
                    self.assertFalse(model.frame_check(model.misaligned_frame(line, line, offset)))


class ArmFrameTest(unittest.TestCase):
    def test_candidate_fields(self):
        # candidate 1: 0x9 << 20 | 0x5D << 12 | 0xABC = 0x95DABC at bit 24
        # candidate 5: 0xF << 20 | 0x00 << 12 | 0xFFF = 0xF00FFF at bit 120
        frame = model.pack_arm_frame([(0, 0, 0), (0xABC, 0x5D, 9), (0, 0, 0), (0, 0, 0), (0, 0, 0),
                                      (0xFFF, 0, 15)])
        self.assertEqual(frame & ((1 << 146) - 1), 0x95DABC << 24 | 0xF00FFF << 120)
        fields = model.unpack_arm_frame(frame)
        self.assertEqual(fields["candidates"][1], {"xi_raw": 0xABC, "t_raw": 0x5D, "q": 9})
        self.assertEqual(fields["candidates"][5], {"xi_raw": 0xFFF, "t_raw": 0, "q": 15})
        self.assertEqual(fields["candidates"][0], {"xi_raw": 0, "t_raw": 0, "q": 0})

    def test_bc0_and_sync_error_bits(self):
        self.assertEqual(model.pack_arm_frame(bc0=1) & ((1 << 146) - 1), 1 << 144)
        self.assertEqual(model.pack_arm_frame(sync_error=1) & ((1 << 146) - 1), 1 << 145)
        fields = model.unpack_arm_frame(1 << 145 | 1 << 144)
        self.assertEqual((fields["bc0"], fields["sync_error"]), (1, 1))

    def test_unpack_hand_made_frame(self):
        # candidate 3: xi_raw 0x0F0, t_raw 0xA5, q 3 -> 0x3A50F0 at bit 72
        payload = 0x3A50F0 << 72 | 1 << 144
        frame = payload | reference_check(payload) << 146
        fields = model.unpack_arm_frame(frame)
        self.assertEqual(fields["candidates"][3], {"xi_raw": 0x0F0, "t_raw": 0xA5, "q": 3})
        self.assertEqual((fields["bc0"], fields["sync_error"]), (1, 0))
        self.assertTrue(fields["check_ok"])


# ARM NUMBERING
# Presence of each frame of a stream whose BC0 sits at the given indices, with the local counter following
# the same BC0s and the settling of its own jumps.
def arm_presence(orbit, bc0, length, local_moves=True, orbit_from=None):
    link = model.ArmLink(orbit)
    local = None
    jumped = False
    present = []
    for i in range(length):
        if orbit_from and i in orbit_from:
            orbit = link.orbit_length = orbit_from[i]
        following = None if local is None else local + 1
        local = None if local is None else (0 if following >= orbit else following)
        if i in bc0 and (local_moves or local is None):
            local = 0
        jump = local == 0 and following is not None and following != orbit
        settling = jump or jumped
        jumped = jump
        frame = model.pack_arm_frame([(i & 0xFFF, 0, 1)], bc0=int(i in bc0))
        present.append(link.receive(i, frame, local, settling)["good"])
    return present


class ArmNumberingTest(unittest.TestCase):
    def test_first_bc0_is_not_a_jump(self):
        present = arm_presence(40, {5, 45}, 60)
        self.assertEqual([i for i in range(60) if not present[i]], list(range(5)))

    def test_bc0_move_of_every_source_hides_two_crossings(self):
        for d in (1, 2, 3, 4, -1, -2, -3, -4):
            with self.subTest(move=d):
                moved = 45 + d if d > 0 else 85 + d
                present = arm_presence(40, {5, 45, moved, moved + 40}, moved + 50)
                missing = [i for i in range(5, moved + 50) if not present[i]]
                self.assertEqual(missing, [moved, moved + 1])

    def test_arm_jump_alone_hides_its_frame_and_the_next(self):
        # The local counter is told nothing, so only the arm's rule leaves these two frames out.
        link = model.ArmLink(40)
        good = []
        for i in range(12):
            local = i if i < 6 else i - 6
            frame = model.pack_arm_frame([(1, 0, 1)], bc0=int(i in (0, 6)))
            good.append(link.receive(i, frame, local)["good"])
        self.assertEqual([i for i in range(12) if not good[i]], [6, 7])

    def test_lowered_orbit_length(self):
        # Counters at 20 when ORBIT_LENGTH drops from 40 to 16: the local counter returns to 0 at once,
        # the arm counts on to 4095, and the sources' BC0 two crossings later renumbers both.
        present = arm_presence(40, {5, 27, 43}, 60, orbit_from={26: 16})
        missing = [i for i in range(5, 60) if not present[i]]
        self.assertEqual(missing, [26, 27, 28])

    def test_arm_counter_runs_past_a_lowered_orbit_length(self):
        link = model.ArmLink(4096)
        link.receive(0, model.pack_arm_frame(bc0=1), None)
        for i in range(1, 51):
            link.receive(i, model.pack_arm_frame(), None)
        link.orbit_length = 40
        counts = [link.receive(i, model.pack_arm_frame(), None)["counter"] for i in range(51, 51 + 4046)]
        self.assertEqual(counts[:2], [51, 52])
        self.assertEqual(counts[-2:], [4095, 0])


class VertexFrameTest(unittest.TestCase):
    def test_hand_packed_frames(self):
        # vertex 0 = -1 (0xFFF at pins 3..14), valid at pin 15, marker at pin 0
        # frame A ones: 1 + 12 + 1 = 14, even, so the parity pin 43 is set
        # frame B: marker 0, no ones, so the parity pin is set
        frame_a, frame_b = model.pack_vertex_frames([(-1, 1)])
        self.assertEqual(frame_a, 1 | 0xFFF << 3 | 1 << 15 | 1 << 43)
        self.assertEqual(frame_b, 1 << 43)
        self.assertTrue(model.vertex_frames_good(frame_a, frame_b))

    def test_second_frame_carries_vertices_three_to_five(self):
        # vertex 4 = -2048 = 0x800 at pins 16..27 of frame B, valid at pin 28, two ones so parity set
        # frame A with BC0 and accept: pins 0, 1, 2 set, three ones, parity clear
        vertices = [(0, 0), (0, 0), (0, 0), (0, 0), (-2048, 1)]
        frame_a, frame_b = model.pack_vertex_frames(vertices, bc0=1, accept=1)
        self.assertEqual(frame_a, 0b111)
        self.assertEqual(frame_b, 0x800 << 16 | 1 << 28 | 1 << 43)
        fields = model.unpack_vertex_frames(frame_a, frame_b)
        self.assertEqual(fields["vertices"][4], {"v_raw": -2048, "valid": 1})
        self.assertEqual((fields["bc0"], fields["accept"]), (1, 1))

    def test_marker_rules(self):
        # frame A holds one 1 (the marker) and frame B only its parity pin
        frame_a, frame_b = 1, 1 << 43
        self.assertTrue(model.vertex_frames_good(frame_a, frame_b))

        # marker flips with parity kept
        self.assertFalse(model.vertex_frames_good(frame_a ^ (1 | 1 << 43), frame_b))
        self.assertFalse(model.vertex_frames_good(frame_a, frame_b ^ (1 | 1 << 43)))
        self.assertFalse(model.vertex_frames_good(frame_b, frame_a))

    def test_every_single_pin_flip_breaks_parity(self):
        frame_a, frame_b = model.pack_vertex_frames([(100, 1), (-7, 0), (2047, 1)], bc0=1)
        for pin in range(44):
            with self.subTest(pin=pin):
                self.assertFalse(model.vertex_frames_good(frame_a ^ 1 << pin, frame_b))
                self.assertFalse(model.vertex_frames_good(frame_a, frame_b ^ 1 << pin))

    def test_reserved_pins_not_checked(self):
        frame_a, frame_b = model.pack_vertex_frames([(5, 1)])
        self.assertTrue(model.vertex_frames_good(frame_a ^ (1 << 42 | 1 << 43), frame_b))
        self.assertTrue(model.vertex_frames_good(frame_a, frame_b ^ (1 << 1 | 1 << 43)))
        self.assertTrue(model.vertex_frames_good(frame_a, frame_b ^ (1 << 2 | 1 << 42)))

    def test_bad_frame_makes_every_vertex_invalid(self):
        params = {f"VERTEX_GAIN_{k}": 1024 for k in range(6)}
        params.update({f"VERTEX_OFFSET_{k}": 0 for k in range(6)})
        frame_a, frame_b = model.pack_vertex_frames([(10 * k, 1) for k in range(6)])
        good, vertices = model.calibrate_vertices(frame_a, frame_b, params)
        self.assertTrue(good)
        self.assertEqual([v["valid"] for v in vertices], [True] * 6)
        good, vertices = model.calibrate_vertices(frame_a ^ 1 << 43, frame_b, params)
        self.assertFalse(good)
        self.assertEqual([v["valid"] for v in vertices], [False] * 6)


# REFERENCE SECDED
def reference_encode(data, data_w):
    r = 1
    while (1 << r) < data_w + r + 1:
        r += 1
    positions = [p for p in range(1, data_w + r + 1) if p & (p - 1)]
    check = 0
    for i in range(r):
        bit = 0
        for k, position in enumerate(positions):
            if position >> i & 1:
                bit ^= data >> k & 1
        check |= bit << i
    parity = (bin(data).count("1") + bin(check).count("1")) & 1
    return parity << (data_w + r) | check << data_w | data


class SecdedTest(unittest.TestCase):
    WIDTHS = ((12, 18), (29, 36), (52, 59))

    def test_hand_codeword_twelve_bits(self):
        # r = 5 (2^5 = 32 >= 12 + 5 + 1), positions 1..17, check bits at 1, 2, 4, 8, 16
        # data positions: d0 3, d1 5, d2 6, d3 7, d4 9, d5 10, d6 11, d7 12, d8 13, d9 14, d10 15, d11 17
        # data 0x80F sets d0 d1 d2 d3 d11 at positions 3 5 6 7 17 (00011 00101 00110 00111 10001)
        # c0: 3 5 7 17 -> 0, c1: 3 6 7 -> 1, c2: 5 6 7 -> 1, c3: none -> 0, c4: 17 -> 1, c = 10110
        # p = five data ones + three check ones = 0
        # word = p << 17 | c << 12 | d = 0x16000 | 0x80F
        self.assertEqual(model.secded_encode(0x80F, 12), 0x1680F)
        self.assertEqual(model.secded_decode(0x1680F, 12), (0x80F, False, False))

        # data 0x001 sets d0 at position 3 (00011), c = 00011, p = 1 + 2 ones = 1
        self.assertEqual(model.secded_encode(0x001, 12), 1 << 17 | 0b00011 << 12 | 0x001)

        # data 0xFFF, positions with bit 0 set: 3 5 7 9 11 13 15 17 (8) -> c0 0
        # bit 1: 3 6 7 10 11 14 15 (7) -> c1 1, bit 2: 5 6 7 12 13 14 15 (7) -> c2 1
        # bit 3: 9 10 11 12 13 14 15 (7) -> c3 1, bit 4: 17 -> c4 1, c = 11110
        # p = 12 + 4 ones = 0
        self.assertEqual(model.secded_encode(0xFFF, 12), 0b11110 << 12 | 0xFFF)

    def test_hand_codewords_wide(self):
        # DATA_W 29: r = 6, positions 1..35, d28 at 35 = 100011, c = 100011, p = 1 + 3 ones = 0
        self.assertEqual(model.secded_encode(1 << 28, 29), 0b100011 << 29 | 1 << 28)

        # DATA_W 52: r = 6, positions 1..58, d51 at 58 = 111010, c = 111010, p = 1 + 4 ones = 1
        self.assertEqual(model.secded_encode(1 << 51, 52), 1 << 58 | 0b111010 << 52 | 1 << 51)

        # d0 at position 3 in every width, c = 11, p = 1
        for data_w in (29, 52):
            with self.subTest(data_w=data_w):
                r = 6
                self.assertEqual(model.secded_encode(1, data_w), 1 << (data_w + r) | 0b11 << data_w | 1)

    def test_word_sizes(self):
        for data_w, code_w in self.WIDTHS:
            with self.subTest(data_w=data_w):
                word = model.secded_encode((1 << data_w) - 1, data_w)
                self.assertLess(word, 1 << code_w)
                self.assertEqual(word, reference_encode((1 << data_w) - 1, data_w))

    def samples(self, data_w):
        rng = random.Random(data_w)
        return [0, (1 << data_w) - 1, 0x555 & ((1 << data_w) - 1)] + [rng.getrandbits(data_w) for _ in range(3)]

    def test_encode_matches_definition(self):
        for data_w, _ in self.WIDTHS:
            for data in self.samples(data_w):
                with self.subTest(data_w=data_w, data=hex(data)):
                    word = reference_encode(data, data_w)
                    self.assertEqual(model.secded_encode(data, data_w), word)
                    self.assertEqual(model.secded_decode(word, data_w), (data, False, False))

    def test_every_single_error_corrected(self):
        for data_w, code_w in self.WIDTHS:
            for data in self.samples(data_w):
                word = reference_encode(data, data_w)
                for bit in range(code_w):
                    with self.subTest(data_w=data_w, data=hex(data), bit=bit):
                        self.assertEqual(model.secded_decode(word ^ 1 << bit, data_w), (data, True, False))

    def test_every_double_error_flagged_uncorrected(self):
        mask = {12: 0xFFF, 29: (1 << 29) - 1, 52: (1 << 52) - 1}
        for data_w, code_w in self.WIDTHS:
            for data in self.samples(data_w)[:3]:
                word = reference_encode(data, data_w)
                for first, second in itertools.combinations(range(code_w), 2):
                    bad = word ^ 1 << first ^ 1 << second
                    with self.subTest(data_w=data_w, data=hex(data), bits=(first, second)):
                        self.assertEqual(model.secded_decode(bad, data_w), (bad & mask[data_w], False, True))

    def test_syndrome_beyond_last_position(self):
        # flip d11 (position 17) and d0 (position 3): s = 10001 ^ 00011 = 10010 = 18 > 17
        # flip p as well so that e = 1, which reports a double error and passes the data uncorrected
        word = model.secded_encode(0x80F, 12) ^ (1 << 11 | 1 << 0 | 1 << 17)
        self.assertEqual(model.secded_decode(word, 12), (0x80F ^ 0x801, False, True))


class DatagramHeaderTest(unittest.TestCase):
    # The IPv4 header of a common textbook example, 192.168.0.1 to 192.168.0.199 with 87 UDP payload bytes,
    # carries checksum 0xB861.
    def test_known_checksum(self):
        settings = {"mac_destination": 0, "mac_source": 0, "ip_source": 0xC0A80001, "ip_destination": 0xC0A800C7,
                    "port": 0}
        header = model.datagram_header(settings, payload=87)
        self.assertEqual(header[14:34].hex(), "45000073000040004011b861c0a80001c0a800c7")

    def test_fields_follow_the_registers(self):
        words = [0x0011, 0x2233, 0x4455, 0x6677, 0x0A01, 0x0203, 0x0405, 0x1234]
        header = model.datagram_header(model.readout_settings(words))
        self.assertEqual(header[0:6].hex(), "001122334455")
        self.assertEqual(header[6:12].hex(), "025050546677")
        self.assertEqual(header[12:14].hex(), "0800")
        self.assertEqual(header[26:34].hex(), "0a0104050a010203")
        self.assertEqual(header[34:42].hex(), "1234123400ba0000")
        words_sum = sum(int.from_bytes(header[k:k + 2], "big") for k in range(14, 34, 2))
        self.assertEqual((words_sum & 0xFFFF) + (words_sum >> 16), 0xFFFF)


if __name__ == "__main__":
    unittest.main()
