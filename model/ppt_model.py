#!/usr/bin/env python3
import sys
from collections import deque

# FRAME CONSTANTS
CANDIDATES = 6
VERTICES = 6
NSURV = 4
ARM_FRAME_BITS = 156
ARM_PAYLOAD_BITS = 146
ARM_LANES = 13
LANE_BITS = 12
VERTEX_PINS = 44
OUTPUT_FRAME_BITS = 120
IDLE_FRAME = 0

CRC_POLY = 0x233
CRC_SEED = 0x3FF
CRC_INVERT = 0x3FF

LOCK_WINDOW = 64
LOCK_FAILURES = 4
RELOCK_FRAMES = 24
DONT_CARE = 0x1

RING_DEPTH = 512
DERANDOMIZER_SLOTS = 128
ACCEPT_LATENCY_MIN = 2
ACCEPT_LATENCY_MAX = 480
EVENT_FORMAT = 0x5050
EVENT_VERSION = 1
EVENT_BYTES = 178

NO_VERTEX_TIME_ADDR = 1023

# Readout timing bounds in crossings: copy start after the accept, copy time, time on the wire.
READOUT_FAST = {"start": 0, "copy": 1, "send": 78, "late_read": False}
READOUT_SLOW = {"start": 1, "copy": 8, "send": 100, "late_read": True}

# REGISTER MAP
# (name, offset, width, signed); widths above 16 bits take the next offset for the high bits
PARAMETERS = [("ORBIT_LENGTH", 0x100, 12, False),
              ("ACCEPT_LATENCY", 0x102, 9, False),
              ("LEFT_Q_MIN", 0x104, 4, False),
              ("RIGHT_Q_MIN", 0x106, 4, False)]
for _arm, _base in (("LEFT", 0x110), ("RIGHT", 0x140)):
    PARAMETERS += [(f"{_arm}_XI_GAIN_{c}", _base + 2 * c, 12, False) for c in range(CANDIDATES)]
    PARAMETERS += [(f"{_arm}_XI_OFFSET_{c}", _base + 0x10 + 2 * c, 8, True) for c in range(CANDIDATES)]
    PARAMETERS += [(f"{_arm}_T_OFFSET_{c}", _base + 0x20 + 2 * c, 9, True) for c in range(CANDIDATES)]
PARAMETERS += [(f"VERTEX_GAIN_{k}", 0x170 + 2 * k, 12, False) for k in range(VERTICES)]
PARAMETERS += [(f"VERTEX_OFFSET_{k}", 0x180 + 2 * k, 12, True) for k in range(VERTICES)]
PARAMETERS += [("MASS_MIN", 0x190, 20, False),
               ("MASS_MAX", 0x194, 20, False),
               ("RAPIDITY_MIN", 0x198, 13, True),
               ("RAPIDITY_MAX", 0x19A, 13, True),
               ("TIME_SCALE", 0x19C, 10, False),
               ("W_MASS", 0x1A0, 8, False),
               ("W_RAPIDITY", 0x1A2, 8, False),
               ("W_TIME", 0x1A4, 8, False)]
PARAMETERS += [(f"LEFT_BIT_SLIP_{l}", 0x1B0 + 2 * l, 2, False) for l in range(ARM_LANES)]
PARAMETERS += [(f"RIGHT_BIT_SLIP_{l}", 0x1D0 + 2 * l, 2, False) for l in range(ARM_LANES)]
del _arm, _base

TABLES = [("MASS_TABLE", 0), ("RAPIDITY_TABLE", 1), ("TIMING_TABLE", 2),
          ("LEFT_LOG_TABLE", 4), ("RIGHT_LOG_TABLE", 5),
          ("OUTPUT_TABLE_0", 6), ("OUTPUT_TABLE_1", 7), ("OUTPUT_TABLE_2", 8), ("OUTPUT_TABLE_3", 9)]
TABLE_WORDS = 1024
TABLE_DATA_W = 12

REG_ID = 0x000
REG_VERSION = 0x002
REG_COMMAND = 0x006
REG_LEFT_CRC_ERRORS = 0x030
REG_RIGHT_CRC_ERRORS = 0x032
REG_VERTEX_ERRORS = 0x034
REG_BC0_ERRORS = 0x036
REG_LOCK_LOSSES = 0x038
COMMAND_RUN = 0x0002
COMMAND_CLEAR_COUNTERS = 0x0040
TABLE_WINDOW = 0x40000
TABLE_STRIDE = 0x800

# PLAYBACK AND SPY
PLAYBACK_ENTRIES = 128
PLAYBACK_WORDS = 34
SPY_WORDS = 46
PLAYBACK_WINDOW = 0x08000
SPY_WINDOW = 0x10000
ENTRY_STRIDE = 0x80
REG_PLAYBACK_CONTROL = 0x060
REG_PLAYBACK_START = 0x062
REG_PLAYBACK_LENGTH = 0x064
REG_PLAYBACK_STATUS = 0x066
REG_SPY_CONTROL = 0x068
REG_SPY_POST = 0x06A
REG_SPY_STATUS = 0x06C
REG_PLAYBACK_SPY_CORRECTED = 0x06E
COMMAND_PLAYBACK_ARM = 0x0080
COMMAND_PLAYBACK_STOP = 0x0100
COMMAND_SPY_ARM = 0x0200
COMMAND_SPY_STOP = 0x0400
REPLACE_LEFT, REPLACE_RIGHT, REPLACE_VERTEX = 1, 2, 4
PLAYBACK_LENGTH_MAX = 4095


def parameter_range(width, signed):
    if signed:
        return -(1 << (width - 1)), (1 << (width - 1)) - 1
    return 0, (1 << width) - 1


def check_params(params, complete=False):
    for name, _, width, signed in PARAMETERS:
        if name not in params:
            if complete:
                raise KeyError(f"parameter {name} missing")
            continue
        low, high = parameter_range(width, signed)
        if not low <= params[name] <= high:
            raise ValueError(f"{name} = {params[name]} outside {low} .. {high}")


def table_address(table_id, word):
    return TABLE_WINDOW + TABLE_STRIDE * table_id + 2 * word


# ARITHMETIC
def sat_u(x, n):
    return min(max(x, 0), (1 << n) - 1)


def sat_s(x, n):
    return min(max(x, -(1 << (n - 1))), (1 << (n - 1)) - 1)


def to_signed(x, n):
    x &= (1 << n) - 1
    return x - (1 << n) if x >> (n - 1) else x


def table_word(table, addr):
    if table is None:
        return 0
    word = table[addr]
    if not 0 <= word < (1 << TABLE_DATA_W):
        raise ValueError(f"table word {word:#x} at {addr} is not 12 bits")
    return word


# FRAME CHECK
def crc10(payload_bits_int):
    crc = CRC_SEED
    for i in range(ARM_PAYLOAD_BITS):
        feedback = ((payload_bits_int >> i) & 1) ^ (crc >> 9)
        crc = (crc << 1) & 0x3FF
        if feedback:
            crc ^= CRC_POLY
    return crc ^ CRC_INVERT


# Eight frame bits per step, for long runs. The result equals crc10 (checked by --selfcheck).
def _crc_tables():
    reverse = [int(f"{value:08b}"[::-1], 2) for value in range(256)]
    steps = []
    for value in range(256):
        crc = value << 2
        for _ in range(8):
            feedback = crc >> 9
            crc = (crc << 1) & 0x3FF
            if feedback:
                crc ^= CRC_POLY
        steps.append(crc)
    return reverse, steps


_CRC_REVERSE, _CRC_STEP = _crc_tables()


def crc10_fast(payload_bits_int):
    crc = CRC_SEED
    for k in range(ARM_PAYLOAD_BITS // 8):
        byte = (payload_bits_int >> (8 * k)) & 0xFF
        crc = ((crc << 8) & 0x3FF) ^ _CRC_STEP[(crc >> 2) ^ _CRC_REVERSE[byte]]
    for i in range(ARM_PAYLOAD_BITS - ARM_PAYLOAD_BITS % 8, ARM_PAYLOAD_BITS):
        feedback = ((payload_bits_int >> i) & 1) ^ (crc >> 9)
        crc = (crc << 1) & 0x3FF
        if feedback:
            crc ^= CRC_POLY
    return crc ^ CRC_INVERT


def frame_check(frame):
    return (frame >> ARM_PAYLOAD_BITS) & 0x3FF == crc10_fast(frame)


def misaligned_frame(frame, next_frame, offset):
    result = 0
    for lane in range(ARM_LANES):
        shift = LANE_BITS * lane
        stream = ((frame >> shift) & 0xFFF) | (((next_frame >> shift) & 0xFFF) << LANE_BITS)
        result |= ((stream >> offset) & 0xFFF) << shift
    return result


# ARM FRAME
def pack_arm_frame(candidates=(), bc0=0, sync_error=0, crc=None):
    if len(candidates) > CANDIDATES:
        raise ValueError("more than six candidates")
    frame = 0
    for c, cand in enumerate(candidates):
        if isinstance(cand, dict):
            xi_raw, t_raw, q = cand["xi_raw"], cand["t_raw"], cand["q"]
        else:
            xi_raw, t_raw, q = cand
        if not (0 <= xi_raw < 4096 and 0 <= t_raw < 256 and 0 <= q < 16):
            raise ValueError(f"candidate {c} field out of range")
        frame |= (xi_raw | (t_raw << 12) | (q << 20)) << (24 * c)
    frame |= (bc0 & 1) << 144 | (sync_error & 1) << 145
    check = crc10_fast(frame) if crc is None else crc
    return frame | (check & 0x3FF) << ARM_PAYLOAD_BITS


def unpack_arm_frame(frame):
    candidates = []
    for c in range(CANDIDATES):
        word = (frame >> (24 * c)) & 0xFFFFFF
        candidates.append({"xi_raw": word & 0xFFF, "t_raw": (word >> 12) & 0xFF, "q": word >> 20})
    return {"candidates": candidates, "bc0": (frame >> 144) & 1, "sync_error": (frame >> 145) & 1,
            "crc": (frame >> ARM_PAYLOAD_BITS) & 0x3FF, "check_ok": frame_check(frame)}


# VERTEX FRAMES
def odd_parity_ok(frame):
    return bin(frame & ((1 << VERTEX_PINS) - 1)).count("1") & 1 == 1


def pack_vertex_frames(vertices=(), bc0=0, accept=0):
    if len(vertices) > VERTICES:
        raise ValueError("more than six vertices")
    frames = [1 | (bc0 & 1) << 1 | (accept & 1) << 2, 0]
    for k, vertex in enumerate(vertices):
        if isinstance(vertex, dict):
            v_raw, valid = vertex["v_raw"], vertex["valid"]
        else:
            v_raw, valid = vertex
        if not -2048 <= v_raw <= 2047:
            raise ValueError(f"vertex {k} time out of range")
        frames[k // 3] |= ((v_raw & 0xFFF) | (int(bool(valid)) << 12)) << (3 + 13 * (k % 3))
    for f in range(2):
        if not odd_parity_ok(frames[f]):
            frames[f] |= 1 << 43
    return frames[0], frames[1]


def unpack_vertex_frames(frame_a, frame_b):
    vertices = []
    for k in range(VERTICES):
        word = ((frame_a, frame_b)[k // 3] >> (3 + 13 * (k % 3))) & 0x1FFF
        vertices.append({"v_raw": to_signed(word, 12), "valid": (word >> 12) & 1})
    return {"vertices": vertices, "marker_a": frame_a & 1, "marker_b": frame_b & 1,
            "bc0": (frame_a >> 1) & 1, "accept": (frame_a >> 2) & 1,
            "parity_a_ok": odd_parity_ok(frame_a), "parity_b_ok": odd_parity_ok(frame_b)}


def vertex_frames_good(frame_a, frame_b):
    return frame_a & 1 == 1 and frame_b & 1 == 0 and odd_parity_ok(frame_a) and odd_parity_ok(frame_b)


# SECDED
_secded_cache = {}


def secded_layout(data_w):
    if data_w not in _secded_cache:
        r = 1
        while (1 << r) < data_w + r + 1:
            r += 1
        positions = [p for p in range(1, data_w + r + 1) if p & (p - 1)]
        masks = [sum(1 << k for k, p in enumerate(positions) if p >> i & 1) for i in range(r)]
        _secded_cache[data_w] = (r, positions, masks)
    return _secded_cache[data_w]


def _check_bits(data, masks):
    return sum((bin(data & mask).count("1") & 1) << i for i, mask in enumerate(masks))


def secded_encode(data, data_w):
    r, _, masks = secded_layout(data_w)
    if not 0 <= data < (1 << data_w):
        raise ValueError("data wider than DATA_W")
    check = _check_bits(data, masks)
    parity = (bin(data).count("1") + bin(check).count("1")) & 1
    return data | check << data_w | parity << (data_w + r)


def secded_decode(word, data_w):
    r, positions, masks = secded_layout(data_w)
    if not 0 <= word < (1 << (data_w + r + 1)):
        raise ValueError("word wider than the codeword")
    data = word & ((1 << data_w) - 1)
    syndrome = _check_bits(data, masks) ^ ((word >> data_w) & ((1 << r) - 1))
    overall = bin(word).count("1") & 1
    if syndrome == 0 and overall == 0:
        return data, False, False
    if overall == 0:
        return data, False, True
    if syndrome == 0 or syndrome & (syndrome - 1) == 0:
        return data, True, False
    if syndrome > data_w + r:
        return data, False, True
    return data ^ (1 << positions.index(syndrome)), True, False


# CALIBRATION
def calibrate_xi(xi_raw, gain, offset):
    return sat_u(((xi_raw * gain + 2048) >> 12) + offset, 10)


def calibrate_time(t_raw, offset):
    return t_raw + offset


def calibrate_vertex(v_raw, gain, offset):
    return sat_s(((v_raw * gain + 512) >> 10) + offset, 13)


def arm_parameters(params, arm):
    names = [f"XI_GAIN_{c}" for c in range(CANDIDATES)] + [f"XI_OFFSET_{c}" for c in range(CANDIDATES)]
    names += [f"T_OFFSET_{c}" for c in range(CANDIDATES)] + ["Q_MIN"]
    return {name: params[f"{arm}_{name}"] for name in names}


def _arm_view(arm_params):
    if "Q_MIN" in arm_params:
        return arm_params
    arms = [arm for arm in ("LEFT", "RIGHT") if f"{arm}_Q_MIN" in arm_params]
    if len(arms) != 1:
        raise ValueError("arm parameters must name one arm or none")
    return arm_parameters(arm_params, arms[0])


def calibrate_arm(frame_int, arm_params, log_table, frame_good=True):
    p = _arm_view(arm_params)
    result = []
    for c, raw in enumerate(unpack_arm_frame(frame_int)["candidates"]):
        xi = calibrate_xi(raw["xi_raw"], p[f"XI_GAIN_{c}"], p[f"XI_OFFSET_{c}"])
        result.append({"slot": c,
                       "valid": bool(frame_good and raw["q"] != 0 and raw["q"] >= p["Q_MIN"]),
                       "xi": xi,
                       "log": table_word(log_table, xi),
                       "t": calibrate_time(raw["t_raw"], p[f"T_OFFSET_{c}"])})
    return result


def calibrate_vertices(frame_a, frame_b, params):
    good = vertex_frames_good(frame_a, frame_b)
    result = []
    for k, raw in enumerate(unpack_vertex_frames(frame_a, frame_b)["vertices"]):
        v = calibrate_vertex(raw["v_raw"], params[f"VERTEX_GAIN_{k}"], params[f"VERTEX_OFFSET_{k}"])
        result.append({"slot": k, "valid": bool(good and raw["valid"]), "v": v})
    return good, result


# PAIR SCORING
def score_pair(left, right, vertices, params, tables, left_index=None, right_index=None):
    if left_index is None:
        left_index = left.get("slot")
    if right_index is None:
        right_index = right.get("slot")

    mass = left["xi"] * right["xi"]
    mass_addr = mass >> 10
    dy = left["log"] - right["log"]
    rap_addr = (dy + 4096) >> 3
    dt = right["t"] - left["t"]
    dts = (dt * params["TIME_SCALE"] + 128) >> 8
    distances = [sat_u(abs(dts - vertex["v"]), 10) for vertex in vertices if vertex["valid"]]
    time_addr = min(distances) if distances else NO_VERTEX_TIME_ADDR

    s_mass = table_word(tables.get("MASS_TABLE"), mass_addr)
    s_rap = table_word(tables.get("RAPIDITY_TABLE"), rap_addr)
    s_time = table_word(tables.get("TIMING_TABLE"), time_addr) if distances else 0
    total = params["W_MASS"] * s_mass + params["W_RAPIDITY"] * s_rap + params["W_TIME"] * s_time
    score = sat_u(total >> 8, 12)

    in_window = (params["MASS_MIN"] <= mass <= params["MASS_MAX"]
                 and params["RAPIDITY_MIN"] <= dy <= params["RAPIDITY_MAX"])
    forced = not (left["valid"] and right["valid"] and in_window)
    if forced:
        score = 0

    pair_index = None
    if left_index is not None and right_index is not None:
        pair_index = CANDIDATES * left_index + right_index
    return {"score": score, "pair_index": pair_index, "mass_addr": mass_addr, "rap_addr": rap_addr,
            "time_addr": time_addr, "mass": mass, "dy": dy, "dts": dts, "sum": total, "forced": forced,
            "vertex_found": bool(distances)}


def score_crossing(left, right, vertices, params, tables):
    return [score_pair(left[i], right[j], vertices, params, tables, i, j)
            for i in range(CANDIDATES) for j in range(CANDIDATES)]


# SORTER
def pair_key(record):
    return (record["score"] << 6) | record["pair_index"]


def sort_pairs(records, nsurv=NSURV):
    ranked = sorted((r for r in records if r["score"] > 0), key=pair_key, reverse=True)
    next_key = pair_key(ranked[nsurv]) if len(ranked) > nsurv else None
    return ranked[:nsurv], next_key


# OUTPUT TABLES AND FRAME
def survivor_word(record, slot, tables):
    table = tables.get(f"OUTPUT_TABLE_{slot}")
    mass_code = table_word(table, record["mass_addr"] >> 1) & 0xFF
    rap_code = table_word(table, 512 + (record["rap_addr"] >> 2)) & 0x3F
    score_code = table_word(table, 768 + (record["score"] >> 4)) & 0xFF
    return score_code << 20 | rap_code << 14 | mass_code << 6 | record["pair_index"]


def output_frame(crossing, sync_ok, survivors, tables):
    if len(survivors) > NSURV:
        raise ValueError("more survivors than output slots")
    frame = int(crossing == 0) | int(bool(sync_ok)) << 1 | (crossing & 3) << 6
    for slot, record in enumerate(survivors):
        frame |= 1 << (2 + slot)
        frame |= survivor_word(record, slot, tables) << (8 + 28 * slot)
    return frame


def unpack_output_frame(frame):
    slots = []
    for j in range(NSURV):
        word = (frame >> (8 + 28 * j)) & 0xFFFFFFF
        slots.append({"valid": (frame >> (2 + j)) & 1, "pair_index": word & 0x3F,
                      "mass_code": (word >> 6) & 0xFF, "rap_code": (word >> 14) & 0x3F,
                      "score_code": word >> 20})
    return {"bc0": frame & 1, "sync_ok": (frame >> 1) & 1, "crossing_lsbs": (frame >> 6) & 3,
            "slots": slots}


# ARM LINK
class ArmLink:
    def __init__(self, orbit_length):
        self.orbit_length = orbit_length
        self.locked = True
        self.history = deque()
        self.failures = 0
        self.relock_at = None
        self.counter = None
        self.jumped = False
        self.crc_errors = 0
        self.lock_losses = 0

    # settling: the local counter jumped in this crossing or the one before it
    def receive(self, index, frame, local_crossing, settling=False):
        passes = frame_check(frame)
        if self.relock_at is not None and index >= self.relock_at:
            self.locked = True
            self.relock_at = None
            self.history.clear()
            self.failures = 0
        dont_care = self.relock_at is not None

        # lock rule
        if self.locked:
            self.history.append(not passes)
            self.failures += not passes
            if len(self.history) > LOCK_WINDOW:
                self.failures -= self.history.popleft()
            if not passes:
                self.crc_errors += 1
            if self.failures >= LOCK_FAILURES:
                # The model cannot follow the bit-level hunt, so every crossing from the drop until
                # RELOCK_FRAMES frames later is marked as not compared, and lock is assumed after it.
                self.locked = False
                self.lock_losses += 1
                self.relock_at = index + RELOCK_FRAMES + 1
                dont_care = True

        # arm crossing counter, which runs on to 4095 above a lowered ORBIT_LENGTH
        jump = False
        if self.counter is not None:
            self.counter = 0 if self.counter == self.orbit_length - 1 else (self.counter + 1) & 0xFFF
        if self.locked and passes and (frame >> 144) & 1:
            jump = self.counter is not None and self.counter != 0
            self.counter = 0
        renumbered = jump or self.jumped
        self.jumped = jump

        present = (self.locked and passes and local_crossing is not None
                   and self.counter == local_crossing and not renumbered and not settling)
        good = present and not (frame >> 145) & 1
        return {"good": good, "stored": frame if present else 0, "dont_care": dont_care,
                "passes": passes, "counter": self.counter}


# PLAYBACK
def playback_words(left, right, vertex_a, vertex_b):
    """The 34 words of a playback entry, as the host writes them."""
    words = [(left >> (LANE_BITS * w)) & 0xFFF for w in range(ARM_LANES)]
    words += [(right >> (LANE_BITS * w)) & 0xFFF for w in range(ARM_LANES)]
    for frame in (vertex_a, vertex_b):
        words += [(frame >> (LANE_BITS * w)) & 0xFFF for w in range(4)]
    return words


def playback_entry(words):
    """Frames of an entry from its words: (left, right, vertex A, vertex B). Word 29 and 33 keep 8 pins."""
    if len(words) != PLAYBACK_WORDS or any(not 0 <= w < 4096 for w in words):
        raise ValueError("a playback entry is 34 words of 12 bits")
    left = sum(words[w] << (LANE_BITS * w) for w in range(ARM_LANES))
    right = sum(words[ARM_LANES + w] << (LANE_BITS * w) for w in range(ARM_LANES))
    vertex = []
    for first in (26, 30):
        frame = sum(words[first + w] << (LANE_BITS * w) for w in range(4))
        vertex.append(frame & ((1 << VERTEX_PINS) - 1))
    return left, right, vertex[0], vertex[1]


def playback_address(entry, word, window=PLAYBACK_WINDOW):
    return window + ENTRY_STRIDE * entry + 2 * word


class Playback:
    """Playback run as the image takes it. armed_from is the stream crossing from which the arm command
    is in force, stop_from the one from which a stop is. Crossing i is the first of the run when the number
    of crossing i-1 plus one, modulo ORBIT_LENGTH, equals start, so a BC0 in crossing i itself does not
    move the start."""

    def __init__(self, entries, control, start, length, armed_from, stop_from=None):
        if len(entries) != PLAYBACK_ENTRIES:
            raise ValueError("playback needs 128 entries")
        if not 1 <= length <= PLAYBACK_LENGTH_MAX or not 0 <= start < 4096 or not 0 <= control < 8:
            raise ValueError("playback register out of range")
        self.entries = [playback_entry(words) for words in entries]
        self.control = control
        self.start = start
        self.length = length
        self.armed_from = armed_from
        self.stop_from = stop_from
        self.first = None

    def step(self, index, previous, orbit_length):
        """Entry played in stream crossing index, or None. previous is the number of crossing index-1."""
        if index < self.armed_from or (self.stop_from is not None and index >= self.stop_from):
            return None
        if self.first is None:
            if previous is None:
                raise ValueError(f"playback armed at crossing {index} before the crossing counter is "
                                 "synchronized, so its start crossing is not fixed by the model")
            if (previous + 1) % orbit_length != self.start:
                return None
            self.first = index
        k = index - self.first
        return self.entries[k % PLAYBACK_ENTRIES] if k < self.length else None


def played_arm(frame):
    """A played-back arm counts as locked, numbered and past its BC0, so its own check decides."""
    passes = frame_check(frame)
    return {"good": passes and not (frame >> 145) & 1, "stored": frame if passes else 0, "dont_care": False,
            "passes": passes}


# READOUT
def _schedule(accepts, timing):
    copier_free = None
    mac_free = None
    sending = deque()
    outcome = []
    for i, blocks in accepts:
        start = i + timing["start"] if copier_free is None else max(i + timing["start"], copier_free)
        while sending and sending[0] <= start:
            sending.popleft()
        if len(sending) >= DERANDOMIZER_SLOTS:
            outcome.append((True, False))
            continue
        copy_end = start + timing["copy"]
        copier_free = copy_end
        mac_free = (copy_end if mac_free is None else max(mac_free, copy_end)) + timing["send"]
        sending.append(mac_free)
        if timing["late_read"]:
            overwritten = any(b + RING_DEPTH <= copy_end for b in blocks)
        else:
            overwritten = any(b + RING_DEPTH < start for b in blocks)
        outcome.append((False, overwritten))
    return outcome


def event_bytes(number, flags, accepted, commit, orbit, blocks):
    out = bytearray()
    out += EVENT_FORMAT.to_bytes(2, "big")
    out.append(EVENT_VERSION)
    out.append(flags)
    out += (number & 0xFFFFFFFF).to_bytes(4, "big")
    out += (accepted & 0xFFFF).to_bytes(2, "big")
    out += (commit & 0xFFFF).to_bytes(2, "big")
    out += (orbit & 0xFFFFFFFF).to_bytes(4, "big")
    for entry in blocks:
        out += (entry["crossing"] & 0xFFFF).to_bytes(2, "big")
        out += entry["left"].to_bytes(20, "big")
        out += entry["right"].to_bytes(20, "big")
        out += (entry["vertex_b"] << VERTEX_PINS | entry["vertex_a"]).to_bytes(12, "big")
    assert len(out) == EVENT_BYTES
    return bytes(out)


# DATAGRAM HEADER
READOUT_REGISTERS = [("READOUT_DESTINATION_MAC_HIGH", 0x050), ("READOUT_DESTINATION_MAC_MIDDLE", 0x052),
                     ("READOUT_DESTINATION_MAC_LOW", 0x054), ("READOUT_SOURCE_MAC_LOW", 0x056),
                     ("READOUT_DESTINATION_IP_HIGH", 0x058), ("READOUT_DESTINATION_IP_LOW", 0x05A),
                     ("READOUT_SOURCE_IP_LOW", 0x05C), ("READOUT_UDP_PORT", 0x05E)]
SOURCE_MAC_HIGH = 0x0250_5054
HEADER_BYTES = 42


def readout_settings(words):
    """Addresses and port of the datagrams from the READOUT register words, in offset order."""
    if len(words) != len(READOUT_REGISTERS) or any(not 0 <= w <= 0xFFFF for w in words):
        raise ValueError("the readout settings are eight 16-bit words")
    return {"mac_destination": words[0] << 32 | words[1] << 16 | words[2],
            "mac_source": SOURCE_MAC_HIGH << 16 | words[3],
            "ip_destination": words[4] << 16 | words[5],
            "ip_source": words[4] << 16 | words[6],
            "port": words[7]}


def datagram_header(settings, payload=EVENT_BYTES):
    """Ethernet, IPv4 and UDP header of a datagram: identifier 0, DF set, TTL 64, UDP checksum 0."""
    ip = bytearray([0x45, 0x00]) + (20 + 8 + payload).to_bytes(2, "big") + bytes([0, 0, 0x40, 0x00, 64, 17, 0, 0])
    ip += settings["ip_source"].to_bytes(4, "big") + settings["ip_destination"].to_bytes(4, "big")
    total = sum(int.from_bytes(ip[k:k + 2], "big") for k in range(0, 20, 2))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    ip[10:12] = (~total & 0xFFFF).to_bytes(2, "big")
    ethernet = settings["mac_destination"].to_bytes(6, "big") + settings["mac_source"].to_bytes(6, "big") + \
        b"\x08\x00"
    udp = settings["port"].to_bytes(2, "big") * 2 + (8 + payload).to_bytes(2, "big") + bytes(2)
    header = ethernet + bytes(ip) + udp
    assert len(header) == HEADER_BYTES
    return header


# The drain runs in host125 and the model does not fix its timing, so the readout is run at both
# timing bounds. From the first event whose drop or overwrite differs between them, every event is
# marked uncertain.
def build_events(ring, accepts, latency, commit_crossing):
    if accepts and not ACCEPT_LATENCY_MIN <= latency <= ACCEPT_LATENCY_MAX:
        raise ValueError(f"ACCEPT_LATENCY {latency} would be refused by the image")
    requests = [(i, [i - latency - 1, i - latency, i - latency + 1]) for i in accepts]
    fast = _schedule(requests, READOUT_FAST)
    slow = _schedule(requests, READOUT_SLOW)

    events = []
    dropped = 0
    dropped_since_sent = False
    diverged = False
    for number, ((i, blocks), fast_outcome, slow_outcome) in enumerate(zip(requests, fast, slow)):
        diverged = diverged or fast_outcome != slow_outcome
        was_dropped, overwritten = slow_outcome
        if was_dropped:
            dropped += 1
            dropped_since_sent = True
            continue
        entries = [ring[b] if 0 <= b < len(ring) else None for b in blocks]
        uncertain = diverged or any(e is None or e["dont_care"] for e in entries)
        if any(e is None for e in entries):
            events.append({"accept_index": i, "number": number, "uncertain": True, "bytes": None})
            dropped_since_sent = False
            continue
        flags = int(overwritten) | int(dropped_since_sent) << 1
        flags |= int(any(e["sync_error"] for e in entries)) << 2
        centre = entries[1]
        events.append({"accept_index": i, "number": number, "uncertain": uncertain, "flags": flags,
                       "crossing": centre["crossing"],
                       "bytes": event_bytes(number, flags, centre["crossing"], commit_crossing,
                                            centre["orbit"], entries)})
        dropped_since_sent = False
    return events, dropped


# STREAM
def _crossing_fields(crossing):
    if isinstance(crossing, dict):
        return crossing["left"], crossing["right"], crossing["vertex_a"], crossing["vertex_b"]
    return crossing


def simulate_stream(params, tables, stimulus, commit_crossing=0, keep_detail=False, playback=None):
    check_params(params, complete=True)
    orbit_length = params["ORBIT_LENGTH"]
    if orbit_length < 1:
        raise ValueError("ORBIT_LENGTH must be at least 1")
    left_params = arm_parameters(params, "LEFT")
    right_params = arm_parameters(params, "RIGHT")
    left_link = ArmLink(orbit_length)
    right_link = ArmLink(orbit_length)
    counter = None
    orbit = -1
    counters = {"VERTEX_ERRORS": 0, "BC0_ERRORS": 0}
    frames, ring, accepts, detail = [], [], [], []
    last_count = None
    jumped = False

    played = []
    for i, crossing in enumerate(stimulus):
        left_frame, right_frame, vertex_a, vertex_b = _crossing_fields(crossing)
        received_left, received_right = left_frame, right_frame

        # playback, ahead of every frame check
        entry = playback.step(i, counter, orbit_length) if playback is not None else None
        played.append(entry is not None)
        if entry is not None:
            if playback.control & REPLACE_LEFT:
                left_frame = entry[0]
            if playback.control & REPLACE_RIGHT:
                right_frame = entry[1]
            if playback.control & REPLACE_VERTEX:
                vertex_a, vertex_b = entry[2], entry[3]

        # vertex bus and local crossing counter
        vertex_good, vertices = calibrate_vertices(vertex_a, vertex_b, params)
        bus = unpack_vertex_frames(vertex_a, vertex_b)
        if not vertex_good:
            counters["VERTEX_ERRORS"] += 1
        bc0_error = False
        if counter is not None:
            counter = (counter + 1) % orbit_length
        if vertex_good and bus["bc0"]:
            if counter is not None and counter != 0:
                bc0_error = True
                counters["BC0_ERRORS"] += 1
            counter = 0
        if counter == 0:
            orbit += 1
        settling = bc0_error or jumped
        jumped = bc0_error

        # arms
        counts = (left_link.crc_errors, right_link.crc_errors, left_link.lock_losses, right_link.lock_losses)
        # The links follow the received frames and keep their lock and counters during playback.
        left = left_link.receive(i, received_left, counter, settling)
        right = right_link.receive(i, received_right, counter, settling)
        if entry is not None and playback.control & REPLACE_LEFT:
            left = played_arm(left_frame)
        if entry is not None and playback.control & REPLACE_RIGHT:
            right = played_arm(right_frame)
        if not vertex_good or bc0_error or counts != (left_link.crc_errors, right_link.crc_errors,
                                                      left_link.lock_losses, right_link.lock_losses):
            last_count = i
        if counter is None:
            frames.append((0, IDLE_FRAME))
            ring.append(None)
            if keep_detail:
                detail.append(None)
            continue

        # scoring
        sync_ok = left["good"] and right["good"] and vertex_good and not bc0_error
        left_cands = calibrate_arm(left_frame, left_params, tables.get("LEFT_LOG_TABLE"), left["good"])
        right_cands = calibrate_arm(right_frame, right_params, tables.get("RIGHT_LOG_TABLE"), right["good"])
        records = score_crossing(left_cands, right_cands, vertices, params, tables)
        survivors, next_key = sort_pairs(records)
        dont_care = left["dont_care"] or right["dont_care"]
        frames.append((DONT_CARE if dont_care else 0, output_frame(counter, sync_ok, survivors, tables)))

        ring.append({"crossing": counter, "orbit": orbit, "left": left["stored"], "right": right["stored"],
                     "vertex_a": vertex_a, "vertex_b": vertex_b, "sync_error": not sync_ok,
                     "dont_care": dont_care})
        if vertex_good and bus["accept"]:
            accepts.append(i)
        if keep_detail:
            detail.append({"left": left_cands, "right": right_cands, "vertices": vertices,
                           "vertex_good": vertex_good, "bc0_error": bc0_error, "sync_ok": sync_ok,
                           "records": records, "survivors": survivors, "next_key": next_key,
                           "left_good": left["good"], "right_good": right["good"]})

    first_sync = next((i for i, entry in enumerate(ring) if entry is not None), None)
    events, dropped = build_events(ring, accepts, params["ACCEPT_LATENCY"], commit_crossing)
    for event in events:
        oldest = event["accept_index"] - params["ACCEPT_LATENCY"] - 1
        if first_sync is None or oldest < first_sync:
            event["uncertain"] = True
    counters.update({"LEFT_CRC_ERRORS": left_link.crc_errors, "RIGHT_CRC_ERRORS": right_link.crc_errors,
                     "LOCK_LOSSES": (left_link.lock_losses & 0xFF) | (right_link.lock_losses & 0xFF) << 8,
                     "EVENTS_DROPPED": dropped})
    return {"frames": frames, "events": events, "counters": counters, "detail": detail,
            "first_sync": first_sync, "last_count": last_count, "played": played}


def run_stream(params, tables, stimulus, commit_crossing=0):
    result = simulate_stream(params, tables, stimulus, commit_crossing)
    return result["frames"], result["events"]


# SELF CHECK
def selfcheck():
    import random
    rng = random.Random(1)
    failures = []
    checks = 0

    def expect(condition, message):
        nonlocal checks
        checks += 1
        if not condition:
            failures.append(message)

    # secded
    for data_w, code_w in ((12, 18), (29, 36), (52, 59)):
        r, _, _ = secded_layout(data_w)
        expect(data_w + r + 1 == code_w, f"SECDED width {data_w} gives {data_w + r + 1}")
    for data_w in list(range(1, 65)):
        code_w = data_w + secded_layout(data_w)[0] + 1
        for _ in range(3):
            data = rng.getrandbits(data_w)
            word = secded_encode(data, data_w)
            expect(secded_decode(word, data_w) == (data, False, False), f"SECDED clean {data_w}")
            for bit in range(code_w):
                expect(secded_decode(word ^ (1 << bit), data_w) == (data, True, False),
                       f"SECDED single {data_w} bit {bit}")
            for _ in range(20):
                a, b = rng.sample(range(code_w), 2)
                expect(secded_decode(word ^ (1 << a) ^ (1 << b), data_w)[2], f"SECDED double {data_w}")

    # frame check
    empty = pack_arm_frame()
    all_zero = 0
    all_one = (1 << ARM_FRAME_BITS) - 1
    bc0_frame = pack_arm_frame(bc0=1)
    expect(frame_check(empty) and frame_check(bc0_frame), "packed frames pass")
    expect(not frame_check(all_zero) and not frame_check(all_one), "constant frames fail")
    for offset in range(1, LANE_BITS):
        for first, second in ((empty, empty), (all_zero, all_zero), (all_one, all_one),
                              (empty, bc0_frame), (bc0_frame, empty)):
            expect(not frame_check(misaligned_frame(first, second, offset)),
                   f"misaligned frame passes at offset {offset}")
    expect(misaligned_frame(empty, bc0_frame, 0) == empty, "offset 0 keeps the frame")
    for _ in range(200):
        payload = rng.getrandbits(ARM_PAYLOAD_BITS)
        expect(crc10(payload) == crc10_fast(payload), "table CRC differs")
    frame = pack_arm_frame([(rng.getrandbits(12), rng.getrandbits(8), rng.getrandbits(4)) for _ in range(6)])
    expect((frame >> ARM_PAYLOAD_BITS) == crc10(frame), "packed check value")
    for bit in range(ARM_FRAME_BITS):
        expect(not frame_check(frame ^ (1 << bit)), f"single error at bit {bit} passes")

    # packing
    cands = [(rng.getrandbits(12), rng.getrandbits(8), rng.getrandbits(4)) for _ in range(6)]
    fields = unpack_arm_frame(pack_arm_frame(cands, 1, 0))
    expect([(c["xi_raw"], c["t_raw"], c["q"]) for c in fields["candidates"]] == cands, "arm round trip")
    expect(fields["bc0"] == 1 and fields["sync_error"] == 0 and fields["check_ok"], "arm flags")
    verts = [(rng.randint(-2048, 2047), rng.getrandbits(1)) for _ in range(6)]
    a, b = pack_vertex_frames(verts, 1, 1)
    bus = unpack_vertex_frames(a, b)
    expect([(v["v_raw"], v["valid"]) for v in bus["vertices"]] == verts, "vertex round trip")
    expect(vertex_frames_good(a, b) and bus["bc0"] and bus["accept"], "vertex flags")
    expect(not vertex_frames_good(a ^ (1 << 20), b) and not vertex_frames_good(a, b ^ 1), "vertex checks")
    expect(a >> 42 & 1 == 0 and b >> 42 & 1 == 0, "vertex reserved pin")

    # arithmetic ranges
    expect(calibrate_xi(4095, 4095, 127) == 1023 and calibrate_xi(0, 0, -128) == 0, "xi saturation")
    expect(calibrate_xi(2, 1024, 0) == 1 and calibrate_xi(1, 1024, 0) == 0, "xi half-up")
    expect(calibrate_vertex(-1, 1536, 0) == -1 and calibrate_vertex(1, 1536, 0) == 2, "vertex half-up")
    expect(calibrate_vertex(2047, 4095, 2047) == 4095 and calibrate_vertex(-2048, 4095, -2048) == -4096,
           "vertex saturation")
    for t_left in (-256, 510):
        for t_right in (-256, 510):
            dts = ((t_right - t_left) * 1023 + 128) >> 8
            expect(-4096 <= dts < 4096, "dts within 13 bits")
    expect(3 * 255 * 4095 < 1 << 22, "weighted sum within 22 bits")
    for dy in (-4095, 4095):
        expect(0 <= (dy + 4096) >> 3 <= 1023, "rapidity address range")

    # sorter
    records = [{"score": s, "pair_index": p} for p, s in enumerate([5, 7, 7, 0, 7, 3, 7, 1] + [0] * 28)]
    survivors, next_key = sort_pairs(records)
    expect([r["pair_index"] for r in survivors] == [6, 4, 2, 1], "tie rule")
    expect(next_key == (5 << 6 | 0), "fifth-best key")
    expect(sort_pairs(records[:3] + [{"score": 0, "pair_index": 9}])[1] is None, "empty fifth slot")

    # output frame
    tables = {f"OUTPUT_TABLE_{j}": [(a * 7 + j) & 0xFFF for a in range(1024)] for j in range(4)}
    record = {"score": 4095, "pair_index": 35, "mass_addr": 1023, "rap_addr": 1023}
    frame = output_frame(0, True, [record] * 4, tables)
    expect(frame < 1 << OUTPUT_FRAME_BITS and frame & 0x3F == 0x3F, "output frame bits")
    expect(output_frame(5, False, [], tables) == 1 << 6, "empty output frame")

    # lock rule
    link = ArmLink(64)
    bad = pack_arm_frame() ^ 1
    pattern = [0, 10, 20, 64, 70]
    drops = []
    for index in range(80):
        state = link.receive(index, bad if index in pattern else empty, None)
        if state["dont_care"] and not drops:
            drops.append(index)
    expect(drops == [70], f"lock drop at {drops}")

    for message in failures[:20]:
        print("FAIL", message)
    print(f"selfcheck: {checks - len(failures)} of {checks} checks passed")
    return not failures


if __name__ == "__main__":
    if sys.argv[1:] == ["--selfcheck"]:
        sys.exit(0 if selfcheck() else 1)
    print("usage: ppt_model.py --selfcheck", file=sys.stderr)
    sys.exit(2)
