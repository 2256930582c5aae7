import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

ALL_ONES = (1 << 17) - 1
FRAME, FIELD, DUAL_PRIME, NONE = 0, 1, 2, 3
MODE_NAMES = ("frame", "field", "dual-prime", "none")

# ISO/IEC 13818-2 table B.10, indexed by m (entry 0 unused)
MOTION_CODE_LENGTH = np.array([0, 3, 4, 5, 7, 8, 8, 8, 10, 10, 10, 10, 10, 10, 11, 11, 11])

OFFSETS_X = np.arange(-16, 17)
OFFSETS_Y = np.arange(-4, 5)
FRAME_OFFSETS_Y = np.concatenate([np.arange(-7, 8, 2), np.arange(-8, 9, 2)])
DIFFERENTIALS = tuple((dmx, dmy) for dmy in (-1, 0, 1) for dmx in (-1, 0, 1))

WINDOW_WORDS = 192
CURRENT_WORDS = 32

RECORD_FIELDS = (
    ("mode", 0, 2),
    ("v0x", 2, 12),
    ("v0y", 14, 12),
    ("sel0", 26, 1),
    ("v1x", 27, 12),
    ("v1y", 39, 12),
    ("sel1", 51, 1),
    ("dmx", 52, 2),
    ("dmy", 54, 2),
    ("frame_cost", 56, 17),
    ("field_cost", 73, 17),
    ("dp_cost", 90, 17),
    ("off0x", 107, 6),
    ("off0y", 113, 5),
    ("off1x", 118, 6),
    ("off1y", 124, 4),
)
SIGNED_FIELDS = {"v0x", "v0y", "v1x", "v1y", "dmx", "dmy", "off0x", "off0y", "off1x", "off1y"}


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# MOTION-CODE BITS

def wrap(difference, f_code):
    f = 1 << (f_code - 1)
    return (difference + 16 * f) % (32 * f) - 16 * f


def bits(difference, f_code):
    s = f_code - 1
    magnitude = np.abs(wrap(np.asarray(difference), f_code))
    m = (np.maximum(magnitude - 1, 0) >> s) + 1
    result = np.where(magnitude == 0, 1, MOTION_CODE_LENGTH[m] + s)
    return int(result) if result.ndim == 0 else result


def in_range(vector, f_code):
    f = 1 << (f_code - 1)
    return (vector >= -16 * f) & (vector <= 16 * f - 1)


def differential_bits(differential):
    return 1 if differential == 0 else 2


# CONFIGURATION AND HINT

@dataclass(frozen=True)
class Config:
    lambda_: int = 4
    f_code_h: int = 4
    f_code_v: int = 4
    width: int = 45
    height: int = 36

    @property
    def search_word(self):
        return self.lambda_ | (self.f_code_h - 1) << 8 | (self.f_code_v - 1) << 12

    @property
    def picture_word(self):
        return self.width | self.height << 8

    @property
    def word(self):
        return self.search_word | self.picture_word << 16

    @classmethod
    def from_word(cls, word):
        return cls(lambda_=word & 0xFF,
                   f_code_h=((word >> 8) & 7) + 1,
                   f_code_v=((word >> 12) & 7) + 1,
                   width=(word >> 16) & 0x7F,
                   height=(word >> 24) & 0x7F)


@dataclass(frozen=True)
class Hint:
    hx: int = 0
    hy: int = 0
    slice_start: bool = False
    picture_start: bool = False
    dual_prime: bool = False
    top_field_first: bool = True

    @property
    def word(self):
        return ((self.hx & 0x3FF) | (self.hy & 0xFF) << 10 | int(self.slice_start) << 18
                | int(self.picture_start) << 19 | int(self.dual_prime) << 20
                | int(self.top_field_first) << 21)

    @classmethod
    def from_word(cls, word):
        return cls(hx=signed(word, 10),
                   hy=signed(word >> 10, 8),
                   slice_start=bool(word >> 18 & 1),
                   picture_start=bool(word >> 19 & 1),
                   dual_prime=bool(word >> 20 & 1),
                   top_field_first=bool(word >> 21 & 1))


# PORT WORDS

def pels_to_words(pels):
    row_bytes = np.ascontiguousarray(pels, dtype=np.uint8).reshape(-1, 8)
    return [int.from_bytes(row.tobytes(), "little") for row in row_bytes]


def words_to_pels(words):
    return np.frombuffer(b"".join(word.to_bytes(8, "little") for word in words), dtype=np.uint8)


def window_from_words(words):
    return words_to_pels(words).reshape(2, 16, 48)


def current_from_words(words):
    return words_to_pels(words).reshape(16, 16)


# DECISION RECORD

@dataclass
class Decision:
    mode: int = NONE
    v0x: int = 0
    v0y: int = 0
    sel0: int = 0
    v1x: int = 0
    v1y: int = 0
    sel1: int = 0
    dmx: int = 0
    dmy: int = 0
    frame_cost: int = ALL_ONES
    field_cost: int = ALL_ONES
    dp_cost: int = ALL_ONES
    off0x: int = 0
    off0y: int = 0
    off1x: int = 0
    off1y: int = 0
    dp_evaluated: bool = False
    dp_valid: int = 0
    base: tuple = None

    def pack(self):
        record = 0
        for name, low, width in RECORD_FIELDS:
            record |= (getattr(self, name) & ((1 << width) - 1)) << low
        return record

    @classmethod
    def unpack(cls, record):
        values = {}
        for name, low, width in RECORD_FIELDS:
            value = (record >> low) & ((1 << width) - 1)
            values[name] = signed(value, width) if name in SIGNED_FIELDS else value
        return cls(**values)

    def predictors_after(self):
        if self.mode == FRAME:
            return [(self.v0x, self.v0y), (self.v0x, self.v0y)]
        if self.mode == FIELD:
            return [(self.v0x, 2 * self.v0y), (self.v1x, 2 * self.v1y)]
        if self.mode == DUAL_PRIME:
            return [(self.v0x, 2 * self.v0y), (self.v0x, 2 * self.v0y)]
        return [(0, 0), (0, 0)]


# FIELD AND FRAME SADS

def field_sads(window, current):
    """SAD[current field, reference field, dy + 4, dx + 16]."""
    sads = np.empty((2, 2, 9, 33), dtype=np.int64)
    for current_field in range(2):
        block = current[current_field::2].astype(np.int64)
        for reference_field in range(2):
            views = sliding_window_view(window[reference_field].astype(np.int64), (8, 16))
            sads[current_field, reference_field] = np.abs(views - block).sum(axis=(2, 3))
    return sads


def frame_sads(sads):
    """Frame SADs in evaluation order, rows follow FRAME_OFFSETS_Y."""
    rows = []
    for fy in FRAME_OFFSETS_Y:
        k = int(fy) >> 1
        if fy % 2 == 0:
            rows.append(sads[0, 0, k + 4] + sads[1, 1, k + 4])
        else:
            rows.append(sads[0, 1, k + 4] + sads[1, 0, k + 5])
    return np.array(rows)


def lowest(costs, valid):
    """First lowest valid cost in evaluation (C) order, as a tracker keeps it."""
    valid = np.broadcast_to(valid, costs.shape)
    if not valid.any():
        return ALL_ONES, None
    index = int(np.argmin(np.where(valid, costs, np.iinfo(np.int64).max)))
    return int(costs.flat[index]), np.unravel_index(index, costs.shape)


# DUAL-PRIME

def opposite_vectors(ax, ay, dmx, dmy, top_field_first):
    """Opposite-parity vectors (half-pels, field half-lines) of the top and the bottom field."""
    top_scale, bottom_scale = (1, 3) if top_field_first else (3, 1)
    return ((top_scale * ax + dmx, top_scale * ay + dmy - 1),
            (bottom_scale * ax + dmx, bottom_scale * ay + dmy + 1))


def opposite_region_valid(vector, hint, column, row, config):
    ox, oy = vector
    first_x = 16 - hint.hx + (ox >> 1)
    first_y = 4 - hint.hy + (oy >> 1)
    last_x = first_x + 15 + (ox & 1)
    last_y = first_y + 7 + (oy & 1)
    if first_x < 0 or last_x > 47 or first_y < 0 or last_y > 15:
        return False

    picture_x = 16 * column + (ox >> 1)
    picture_y = 8 * row + (oy >> 1)
    return (picture_x >= 0 and picture_x + 15 + (ox & 1) <= 16 * config.width - 1
            and picture_y >= 0 and picture_y + 7 + (oy & 1) <= 8 * config.height - 1)


def half_pel_block(field, first_x, first_y, odd_x, odd_y):
    a = field[first_y:first_y + 8, first_x:first_x + 16]
    if odd_x and odd_y:
        b = field[first_y:first_y + 8, first_x + 1:first_x + 17]
        c = field[first_y + 1:first_y + 9, first_x:first_x + 16]
        d = field[first_y + 1:first_y + 9, first_x + 1:first_x + 17]
        return (a + b + c + d + 2) >> 2
    if odd_x:
        return (a + field[first_y:first_y + 8, first_x + 1:first_x + 17] + 1) >> 1
    if odd_y:
        return (a + field[first_y + 1:first_y + 9, first_x:first_x + 16] + 1) >> 1
    return a


def dual_prime_prediction(window, hint, base, differential, top_field_first):
    """Prediction [field, line, pel] of both current fields."""
    window = window.astype(np.int64)
    bx, by = base
    vectors = opposite_vectors(hint.hx + bx, hint.hy + by, *differential, top_field_first)
    prediction = np.empty((2, 8, 16), dtype=np.int64)
    for current_field, (ox, oy) in enumerate(vectors):
        same = window[current_field, 4 + by:12 + by, 16 + bx:32 + bx]
        opposite = half_pel_block(window[1 - current_field], 16 - hint.hx + (ox >> 1),
                                  4 - hint.hy + (oy >> 1), ox & 1, oy & 1)
        prediction[current_field] = (same + opposite + 1) >> 1
    return prediction


def differential_valid(hint, base, differential, column, row, config):
    bx, by = base
    vectors = opposite_vectors(hint.hx + bx, hint.hy + by, *differential, hint.top_field_first)
    return all(opposite_region_valid(vector, hint, column, row, config) for vector in vectors)


# SEARCH AND DECISION

def search(window, current, hint, config, column, row, predictors):
    hx, hy, lambda_ = hint.hx, hint.hy, config.lambda_
    (p0x, p0y), (p1x, p1y) = predictors
    sads = field_sads(window, current)
    frame = frame_sads(sads)

    # validity
    left = 16 * column + hx + OFFSETS_X
    vx = 2 * (hx + OFFSETS_X)
    horizontal_ok = (left >= 0) & (left + 15 <= 16 * config.width - 1) & in_range(vx, config.f_code_h)

    field_top = 8 * row + hy + OFFSETS_Y
    field_vy = 2 * (hy + OFFSETS_Y)
    field_ok = ((field_top >= 0) & (field_top + 7 <= 8 * config.height - 1)
                & in_range(field_vy, config.f_code_v))[:, None] & horizontal_ok[None, :]

    frame_top = 16 * row + 2 * hy + FRAME_OFFSETS_Y
    frame_vy = 2 * (2 * hy + FRAME_OFFSETS_Y)
    frame_inside = (frame_top >= 0) & (frame_top + 15 <= 16 * config.height - 1)
    frame_ok = (frame_inside & in_range(frame_vy, config.f_code_v))[:, None] & horizontal_ok[None, :]

    base_k = FRAME_OFFSETS_Y[8:] // 2
    base_vy = 2 * (hy + base_k)
    same_parity_ok = (frame_inside[8:] & in_range(base_vy, config.f_code_v))[:, None] & horizontal_ok[None, :]

    # field trackers
    bits_x0 = bits(vx - p0x, config.f_code_h)
    bits_x1 = bits(vx - p1x, config.f_code_h)
    top_bits = bits_x0[None, :] + bits(field_vy - (p0y >> 1), config.f_code_v)[:, None] + 1
    bottom_bits = bits_x1[None, :] + bits(field_vy - (p1y >> 1), config.f_code_v)[:, None] + 1
    top_cost, top = lowest(sads[0] + lambda_ * top_bits[None], field_ok[None])
    bottom_cost, bottom = lowest(sads[1] + lambda_ * bottom_bits[None], field_ok[None])

    # frame and same-parity trackers
    frame_bits = bits_x0[None, :] + bits(frame_vy - p0y, config.f_code_v)[:, None]
    frame_cost, frame_best = lowest(frame + lambda_ * frame_bits, frame_ok)
    base_bits = bits_x0[None, :] + bits(base_vy - (p0y >> 1), config.f_code_v)[:, None]
    _, same_parity = lowest(frame[8:] + lambda_ * base_bits, same_parity_ok)

    decision = Decision(frame_cost=frame_cost)
    if top is not None and bottom is not None:
        decision.field_cost = top_cost + bottom_cost

    # dual-prime tracker
    dp_best = None
    if hint.dual_prime and same_parity is not None:
        decision.dp_evaluated = True
        bx = int(OFFSETS_X[same_parity[1]])
        by = int(base_k[same_parity[0]])
        decision.base = (bx, by)
        base_cost = lambda_ * (bits(2 * (hx + bx) - p0x, config.f_code_h)
                               + bits(2 * (hy + by) - (p0y >> 1), config.f_code_v))
        fields = current.astype(np.int64).reshape(8, 2, 16).transpose(1, 0, 2)
        for differential in DIFFERENTIALS:
            if not differential_valid(hint, (bx, by), differential, column, row, config):
                continue
            decision.dp_valid += 1
            prediction = dual_prime_prediction(window, hint, (bx, by), differential,
                                               hint.top_field_first)
            sad = int(np.abs(fields - prediction).sum())
            cost = sad + base_cost + lambda_ * (differential_bits(differential[0])
                                                + differential_bits(differential[1]))
            if dp_best is None or cost < decision.dp_cost:
                decision.dp_cost = cost
                dp_best = differential

    # mode choice
    costs = (decision.frame_cost, decision.field_cost, decision.dp_cost)
    if costs == (ALL_ONES, ALL_ONES, ALL_ONES):
        decision.mode = NONE
    elif costs[0] <= costs[1] and costs[0] <= costs[2]:
        decision.mode = FRAME
        fy = int(FRAME_OFFSETS_Y[frame_best[0]])
        dx = int(OFFSETS_X[frame_best[1]])
        decision.v0x, decision.v0y = 2 * (hx + dx), 2 * (2 * hy + fy)
        decision.off0x, decision.off0y = dx, fy
    elif costs[1] <= costs[2]:
        decision.mode = FIELD
        for number, (reference, y, x) in enumerate((top, bottom)):
            dx, dy = int(OFFSETS_X[x]), int(OFFSETS_Y[y])
            setattr(decision, f"v{number}x", 2 * (hx + dx))
            setattr(decision, f"v{number}y", 2 * (hy + dy))
            setattr(decision, f"sel{number}", int(reference))
            setattr(decision, f"off{number}x", dx)
            setattr(decision, f"off{number}y", dy)
    else:
        decision.mode = DUAL_PRIME
        bx, by = decision.base
        decision.v0x, decision.v0y = 2 * (hx + bx), 2 * (hy + by)
        decision.dmx, decision.dmy = dp_best
        decision.off0x, decision.off0y = bx, by
    return decision


# MACROBLOCK SEQUENCE

class Model:
    def __init__(self):
        self.reset()

    def reset(self):
        self.predictors = [(0, 0), (0, 0)]
        self.column = 0
        self.row = 0

    def position_for(self, hint):
        return (0, 0) if hint.picture_start else (self.column, self.row)

    def step(self, window, current, hint, config):
        self.column, self.row = self.position_for(hint)
        if hint.slice_start:
            self.predictors = [(0, 0), (0, 0)]

        decision = search(window, current, hint, config, self.column, self.row, self.predictors)
        self.predictors = decision.predictors_after()

        if self.column + 1 < config.width:
            self.column += 1
        else:
            self.column = 0
            self.row = (self.row + 1) % 128
        return decision


# CASE FILES

def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def run_case(stem):
    windows = read_hex(f"{stem}.win.hex")
    currents = read_hex(f"{stem}.cur.hex")
    hints = read_hex(f"{stem}.hint.hex")
    configs = read_hex(f"{stem}.cfg.hex")
    model = Model()
    decisions = []
    for number, (hint, config) in enumerate(zip(hints, configs)):
        window = window_from_words(windows[number * WINDOW_WORDS:(number + 1) * WINDOW_WORDS])
        current = current_from_words(currents[number * CURRENT_WORDS:(number + 1) * CURRENT_WORDS])
        decisions.append(model.step(window, current, Hint.from_word(hint), Config.from_word(config)))
    return decisions


def main(stems):
    failures = 0
    for stem in stems:
        decisions = run_case(stem)
        expected_path = Path(f"{stem}.rec.hex")
        expected = read_hex(expected_path) if expected_path.exists() else None
        for number, decision in enumerate(decisions):
            record = decision.pack()
            line = f"{Path(stem).name} {number:3d} {record:032x} {MODE_NAMES[decision.mode]}"
            if expected is not None and (number >= len(expected) or expected[number] != record):
                failures += 1
                line += " MISMATCH"
            print(line)
        if expected is not None and len(expected) != len(decisions):
            failures += 1
            print(f"{Path(stem).name}: {len(expected)} records expected, {len(decisions)} computed")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: mdu_model.py CASE_STEM...  (for example tests/cases/edges)")
    sys.exit(main(sys.argv[1:]))
