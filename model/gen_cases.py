import argparse
import dataclasses
import random
import sys
import tempfile
from collections import Counter
from pathlib import Path

import numpy as np

MODEL_FOLDER = Path(__file__).resolve().parent
sys.path.insert(0, str(MODEL_FOLDER))
from mdu_model import (DUAL_PRIME, FIELD, FRAME, MODE_NAMES, NONE, Config, Hint, Model,
                       dual_prime_prediction, opposite_vectors, pels_to_words, run_case)

CASE_FOLDER = MODEL_FOLDER.parent / "tests" / "cases"
SUFFIXES = ("meta", "win", "cur", "hint", "cfg", "rec")


# PICTURES

def noise(rng, shape, amplitude):
    count = int(np.prod(shape))
    raw = np.frombuffer(rng.randbytes(count), dtype=np.uint8).astype(np.int64)
    return (raw % (2 * amplitude + 1) - amplitude).reshape(shape)


# Integer arithmetic only, so that every host and numpy release writes the same files.
def textured_frame(rng, width, height, flat_areas=()):
    rows, columns = 16 * height, 16 * width
    y, x = np.mgrid[0:rows, 0:columns]
    pels = rng.randint(80, 150) + rng.randint(-40, 40) * x // columns + rng.randint(-40, 40) * y // rows

    for _ in range(3 + width * height // 3):
        center_x, center_y = rng.randrange(columns), rng.randrange(rows)
        radius = rng.randint(6, 20)
        amplitude = rng.randint(-60, 60)
        distance = (x - center_x) ** 2 + (y - center_y) ** 2
        pels += amplitude * np.maximum(radius * radius - distance, 0) // (radius * radius)

    for _ in range(2 + width * height // 3):
        left, top = rng.randrange(columns), rng.randrange(rows)
        pels[top:top + rng.randint(4, 24), left:left + rng.randint(4, 32)] += rng.choice((-50, -35, 35, 50))

    pels += noise(rng, pels.shape, 6)
    for left, top, area_width, area_height, value in flat_areas:
        pels[top:top + area_height, left:left + area_width] = value
    return np.clip(pels, 0, 255)


def flat_fields_frame(width, height, top_value, bottom_value):
    pels = np.empty((16 * height, 16 * width), dtype=np.int64)
    pels[0::2], pels[1::2] = top_value, bottom_value
    return pels


def region(pels, left, top, rows, columns):
    # pels outside the picture repeat the edge pels
    lines = np.clip(np.arange(top, top + rows), 0, pels.shape[0] - 1)
    pel_columns = np.clip(np.arange(left, left + columns), 0, pels.shape[1] - 1)
    return pels[np.ix_(lines, pel_columns)]


class Picture:
    def __init__(self, frame):
        self.frame = np.asarray(frame, dtype=np.int64)
        self.fields = (self.frame[0::2], self.frame[1::2])

    def window(self, column, row, hint):
        return np.stack([region(field, 16 * column + hint.hx - 16, 8 * row + hint.hy - 4, 16, 48)
                         for field in self.fields]).astype(np.uint8)


# CURRENT MACROBLOCKS

def interleave(top_field, bottom_field):
    block = np.empty((16, 16), dtype=np.int64)
    block[0::2], block[1::2] = top_field, bottom_field
    return block


def frame_motion(mx, my, amplitude=2):
    """Moved by (mx, my) pels and frame lines."""
    def build(case, column, row, hint, window):
        block = region(case.picture.frame, 16 * column + mx, 16 * row + my, 16, 16)
        return block + noise(case.rng, block.shape, amplitude)
    return build


def field_motion(top, bottom, amplitude=2):
    """Each current field from (reference field, mx, my in field lines)."""
    def build(case, column, row, hint, window):
        fields = [region(case.picture.fields[reference], 16 * column + mx, 8 * row + my, 8, 16)
                  for reference, mx, my in (top, bottom)]
        return interleave(*fields) + noise(case.rng, (16, 16), amplitude)
    return build


def half_pel_blend(mx, my, horizontal=True, amplitude=1):
    def build(case, column, row, hint, window):
        first = region(case.picture.frame, 16 * column + mx, 16 * row + my, 16, 16)
        second = region(case.picture.frame, 16 * column + mx + int(horizontal),
                        16 * row + my + int(not horizontal), 16, 16)
        return ((first + second + 1) >> 1) + noise(case.rng, first.shape, amplitude)
    return build


def dual_prime_motion(base, differential, amplitude=1):
    """The dual-prime prediction of a base offset and differential, both field orders as hinted."""
    def build(case, column, row, hint, window):
        vectors = opposite_vectors(hint.hx + base[0], hint.hy + base[1], *differential,
                                   hint.top_field_first)
        for ox, oy in vectors:
            first_x, first_y = 16 - hint.hx + (ox >> 1), 4 - hint.hy + (oy >> 1)
            assert first_x >= 0 and first_x + 15 + (ox & 1) <= 47, "dual-prime content leaves the window"
            assert first_y >= 0 and first_y + 7 + (oy & 1) <= 15, "dual-prime content leaves the window"
        prediction = dual_prime_prediction(window, hint, base, differential, hint.top_field_first)
        return interleave(*prediction) + noise(case.rng, (16, 16), amplitude)
    return build


def flat(value):
    def build(case, column, row, hint, window):
        return np.full((16, 16), value, dtype=np.int64)
    return build


def flat_fields(top_pels, bottom_pels):
    """Fields given as lists of (count, value), filled in raster order."""
    def field(runs):
        return np.concatenate([np.full(count, value) for count, value in runs]).reshape(8, 16)

    def build(case, column, row, hint, window):
        return interleave(field(top_pels), field(bottom_pels))
    return build


def random_block():
    def build(case, column, row, hint, window):
        return noise(case.rng, (16, 16), 127) + 128
    return build


# CASE ASSEMBLY

class Case:
    def __init__(self, name, seed, flags=0):
        self.name = name
        self.flags = flags
        self.rng = random.Random(seed)
        self.model = Model()
        self.config = None
        self.picture = None
        self.picture_pending = False
        self.pictures = 0
        self.words = {suffix: [] for suffix in SUFFIXES if suffix != "meta"}
        self.inputs = []
        self.decisions = []

    def start_picture(self, config, frame=None, flat_areas=()):
        self.config = config
        if frame is None:
            frame = textured_frame(self.rng, config.width, config.height, flat_areas)
        self.picture = Picture(frame)
        self.picture_pending = True
        self.pictures += 1

    def macroblock(self, content, hx=0, hy=0, slice_start=None, dual_prime=False,
                   top_field_first=True):
        column, row = self.model.position_for(Hint(picture_start=self.picture_pending))
        if slice_start is None:
            slice_start = column == 0
        hint = Hint(hx, hy, slice_start, self.picture_pending, dual_prime, top_field_first)
        self.picture_pending = False

        window = self.picture.window(column, row, hint)
        current = np.clip(content(self, column, row, hint, window), 0, 255).astype(np.uint8)
        decision = self.model.step(window, current, hint, self.config)
        self.inputs.append((window, current, hint, self.config))

        self.words["win"] += [f"{word:016x}" for word in pels_to_words(window)]
        self.words["cur"] += [f"{word:016x}" for word in pels_to_words(current)]
        self.words["hint"].append(f"{hint.word:08x}")
        self.words["cfg"].append(f"{self.config.word:08x}")
        self.words["rec"].append(f"{decision.pack():032x}")
        self.decisions.append(decision)
        return decision

    def require(self, condition, message):
        if not condition:
            raise SystemExit(f"{self.name}: {message}")

    def count(self, mode):
        return sum(decision.mode == mode for decision in self.decisions)

    def write(self, folder):
        meta = [len(self.decisions), self.pictures, self.flags]
        files = {"meta": [f"{word:08x}" for word in meta], **self.words}
        for suffix in SUFFIXES:
            (folder / f"{self.name}.{suffix}.hex").write_text("\n".join(files[suffix]) + "\n")

    def summary(self):
        modes = Counter(MODE_NAMES[decision.mode] for decision in self.decisions)
        mode_text = " ".join(f"{name} {modes[name]}" for name in MODE_NAMES)
        evaluated = sum(decision.dp_evaluated for decision in self.decisions)
        return (f"{self.name:14s} {len(self.decisions):2d} MB  {mode_text}  "
                f"dual-prime evaluated {evaluated}")


# CASES

def workload():
    case = Case("workload", seed=101, flags=1)
    config = Config(lambda_=4, f_code_h=4, f_code_v=4, width=6, height=4)
    case.start_picture(config, flat_areas=[(48, 24, 48, 40, 118)])
    rng = case.rng

    kinds = ("frame", "field", "dual", "frame", "blend", "random",
             "dual", "frame", "field", "dual", "frame", "blend",
             "field", "frame", "dual", "blend", "flat", "frame",
             "frame", "random", "field", "dual", "frame", "flat")
    pan_x, pan_y = 3, 2
    for number, kind in enumerate(kinds):
        if number % 2:
            hx, hy = pan_x + rng.randint(-2, 2), pan_y // 2 + rng.randint(-1, 1)
        else:
            hx, hy = 0, 0
        if kind == "frame":
            content = frame_motion(pan_x + rng.randint(-4, 4), pan_y + rng.randint(-4, 4))
        elif kind == "field":
            content = field_motion((rng.randint(0, 1), pan_x + rng.randint(-3, 3), rng.randint(-2, 3)),
                                   (rng.randint(0, 1), pan_x + rng.randint(-3, 3), rng.randint(-2, 3)))
        elif kind == "dual":
            content = dual_prime_motion((rng.randint(-4, 6), rng.randint(-1, 1)),
                                        (rng.randint(-1, 1), rng.randint(-1, 1)))
        elif kind == "blend":
            content = half_pel_blend(pan_x + rng.randint(-3, 3), pan_y + rng.randint(-3, 3),
                                     horizontal=bool(number % 3))
        elif kind == "flat":
            hx, hy = 0, 0
            content = flat(118 if number == 16 else 121)
        else:
            content = random_block()
        case.macroblock(content, hx, hy, dual_prime=True, top_field_first=True)

    case.require(all(case.count(mode) for mode in (FRAME, FIELD, DUAL_PRIME)),
                 "every mode should occur")
    return case


def backpressure():
    case = Case("backpressure", seed=202)
    case.start_picture(Config(lambda_=6, f_code_h=3, f_code_v=4, width=4, height=2))
    case.macroblock(frame_motion(5, 3), 4, 1, dual_prime=True, top_field_first=False)
    case.macroblock(field_motion((1, -3, 1), (0, 2, -1)), 0, 0, dual_prime=True, top_field_first=False)
    case.macroblock(dual_prime_motion((-2, 1), (1, 0)), 0, 0, dual_prime=True, top_field_first=False)
    case.macroblock(random_block(), -6, 2, dual_prime=True, top_field_first=False)
    case.macroblock(half_pel_blend(-7, -3, horizontal=False), -6, -2, dual_prime=True,
                    top_field_first=False)
    case.macroblock(frame_motion(12, -5), 10, -3)
    case.macroblock(flat(90), 0, 0, dual_prime=True, top_field_first=False)
    case.macroblock(dual_prime_motion((3, -1), (-1, 1)), 1, 0, dual_prime=True, top_field_first=False)
    case.require(len(set(decision.mode for decision in case.decisions)) >= 3, "too few modes")
    return case


def edges():
    case = Case("edges", seed=303)
    case.start_picture(Config(lambda_=4, f_code_h=1, f_code_v=2, width=4, height=3))
    plan = (
        (frame_motion(-3, -2), 0, 0),            # corner, motion out of the picture
        (frame_motion(2, 0), 0, -6),             # hint wholly above the picture
        (frame_motion(2, 4), 0, -2),             # hint partly above
        (frame_motion(4, 0), 6, 0),              # corner, hint partly right
        (field_motion((0, -6, 1), (1, -4, 0)), -5, 0),   # left edge, hint partly left
        (frame_motion(9, 3), 2, 1),              # true vector beyond f_code 1
        (dual_prime_motion((2, 1), (0, 0)), 0, 0),
        (random_block(), 0, 5),                  # right edge, f_code and bottom limits
        (frame_motion(-2, 6), 0, 2),             # corner, motion out of the picture
        (flat(140), 3, -1),
        (frame_motion(-28, 0), -30, 0),          # hint wholly beyond f_code 1
        (frame_motion(3, 3), 2, 2),              # corner, hint partly out
    )
    for content, hx, hy in plan:
        case.macroblock(content, hx, hy, dual_prime=True, top_field_first=True)

    case.require(case.count(NONE) >= 2, "mode 3 should occur twice")
    case.require(any(decision.dp_evaluated and decision.dp_valid < 9 for decision in case.decisions),
                 "the picture should limit dual-prime")
    return case


def slices():
    case = Case("slices", seed=404)
    config = Config(lambda_=8, f_code_h=4, f_code_v=4, width=3, height=2)

    case.start_picture(config)
    case.macroblock(frame_motion(26, 8), 24, 4)
    case.macroblock(frame_motion(-16, 6), -14, 2)
    case.macroblock(frame_motion(-30, 5), -28, 2, slice_start=True)
    case.macroblock(frame_motion(22, -6), 20, -2)
    case.macroblock(field_motion((0, 30, -2), (1, 26, -4)), 12, -3)
    case.macroblock(frame_motion(-4, -3), -6, 0, slice_start=True)

    # flat area for the macroblock after the picture start: its vector follows the predictor alone
    case.start_picture(config, flat_areas=[(0, 0, 32, 24, 77)])
    case.macroblock(frame_motion(32, 6), 30, 2)
    case.macroblock(flat(77), -16, 0, slice_start=True)
    case.macroblock(field_motion((1, -1, 3), (0, -2, 4)), 0, 2)
    case.macroblock(frame_motion(6, -6), 4, -2)

    flat_decision = case.decisions[7]
    case.require((flat_decision.v0x, flat_decision.v0y) == (0, 0),
                 "the flat macroblock should take the zero vector of the cleared predictor")

    # every slice start after the first must change its record if the predictors were kept
    model = Model()
    for number, (window, current, hint, config) in enumerate(case.inputs):
        kept = model.step(window, current, dataclasses.replace(hint, slice_start=False), config)
        if hint.slice_start and number:
            case.require(kept.pack() != case.decisions[number].pack(),
                         f"macroblock {number} does not show the predictor clear")
    return case


def dual_prime_case(name, seed, top_field_first):
    case = Case(name, seed=seed)
    case.start_picture(Config(lambda_=4, f_code_h=4, f_code_v=4, width=4, height=3))
    sign = 1 if top_field_first else -1
    plan = (
        (dual_prime_motion((3, 2), (0, 1)), 0, 0),
        (dual_prime_motion((-11 * sign, 1), (sign, 0)), 0, 0),
        (frame_motion(5, 2), 0, 0),
        (frame_motion(-3, 21), -2, 10),
        (dual_prime_motion((2, -3 * sign), (0, 0 if top_field_first else -1)), 0, 0),
        (frame_motion(8, 8 * sign), 0, 0),
        (dual_prime_motion((-6, -1), (-1, -1)), 0, 0),
        (frame_motion(-13, 0), 0, 0),
    )
    for content, hx, hy in plan:
        case.macroblock(content, hx, hy, dual_prime=True, top_field_first=top_field_first)

    decisions = case.decisions
    hints = [hint for _, _, hint, _ in case.inputs]
    case.require(case.count(DUAL_PRIME) >= 2, "dual-prime should win at least twice")
    case.require(any(decision.dp_valid == 9 for decision in decisions), "no base with nine valid")
    case.require(any(0 < decision.dp_valid < 9 for decision in decisions), "no partly limited base")
    case.require(any(decision.dp_evaluated and decision.dp_valid == 0 and (hint.hx or hint.hy)
                     for decision, hint in zip(decisions, hints)), "no hint that rules dual-prime out")
    return case


def config_case():
    case = Case("config", seed=505)
    case.start_picture(Config(lambda_=4, f_code_h=4, f_code_v=4, width=2, height=2))
    case.macroblock(frame_motion(3, 2), 0, 0, dual_prime=True)
    case.macroblock(dual_prime_motion((-2, 1), (1, -1)), 0, 0, dual_prime=True)
    case.macroblock(field_motion((1, 2, -2), (0, -1, -3)), 0, -1, dual_prime=True)
    case.macroblock(frame_motion(-4, -5), -2, -2, dual_prime=True)

    case.start_picture(Config(lambda_=12, f_code_h=2, f_code_v=1, width=4, height=1))
    case.macroblock(frame_motion(6, 0), 4, 0)
    case.macroblock(field_motion((1, -3, 0), (0, 5, 0)), 0, 0)
    case.macroblock(frame_motion(-12, 0), -9, 0)
    case.macroblock(half_pel_blend(-5, 0), -4, 0)

    case.start_picture(Config(lambda_=0, f_code_h=7, f_code_v=5, width=1, height=4))
    case.macroblock(frame_motion(0, 5), 0, 2, dual_prime=True, top_field_first=False)
    case.macroblock(dual_prime_motion((0, 1), (0, 0)), 0, 0, dual_prime=True, top_field_first=False)
    case.macroblock(frame_motion(0, -9), 0, -4, dual_prime=True, top_field_first=False)
    case.macroblock(field_motion((0, 0, -2), (1, 0, -1)), 0, 0, dual_prime=True, top_field_first=False)
    return case


def reset_a():
    case = Case("reset_a", seed=606)
    case.start_picture(Config(lambda_=6, f_code_h=3, f_code_v=3, width=2, height=2))
    case.macroblock(frame_motion(4, 3), 2, 1, dual_prime=True)
    case.macroblock(dual_prime_motion((-3, 1), (0, 1)), 0, 0, dual_prime=True)
    case.macroblock(field_motion((1, 3, -1), (1, -2, -2)), 1, -1, dual_prime=True)
    case.macroblock(half_pel_blend(-6, -4), -4, -2, dual_prime=True)
    return case


def reset_b():
    case = Case("reset_b", seed=707)
    case.start_picture(Config(lambda_=10, f_code_h=2, f_code_v=3, width=4, height=2))
    case.macroblock(field_motion((0, 6, 2), (1, 4, 3)), 4, 2)
    case.macroblock(frame_motion(-9, 5), -8, 2)
    case.macroblock(random_block(), 0, 0)
    case.macroblock(frame_motion(2, 9), 0, 4)
    return case


def ties():
    """Flat fields of 100 (top) and 104 (bottom); pel counts set so that costs meet exactly."""
    case = Case("ties", seed=808)
    case.start_picture(Config(lambda_=4, f_code_h=4, f_code_v=1, width=2, height=3),
                       frame=flat_fields_frame(2, 3, 100, 104))

    # field equals dual-prime, frame equals dual-prime
    case.macroblock(flat_fields([(127, 103), (1, 104)], [(127, 103), (1, 104)]), dual_prime=True)
    case.macroblock(flat_fields([(6, 102), (122, 101)], [(128, 103)]), dual_prime=True)

    # odd frame offsets -1 and 1 equal, then the odd predictor makes dy -1 and 0 equal
    case.macroblock(flat_fields([(128, 104)], [(128, 100)]), dual_prime=True)
    case.macroblock(flat(104), dual_prime=True)

    # frame equals field, then all three equal
    case.macroblock(flat_fields([(8, 103), (120, 102)], [(128, 104)]), dual_prime=True)
    case.macroblock(flat_fields([(8, 103), (120, 102)], [(6, 103), (122, 104)]), dual_prime=True)

    costs = [(d.frame_cost, d.field_cost, d.dp_cost) for d in case.decisions]
    case.require(costs[0][1] == costs[0][2] < costs[0][0], "field and dual-prime should be equal")
    case.require(costs[1][0] == costs[1][2] < costs[1][1], "frame and dual-prime should be equal")
    case.require(case.decisions[2].off0y == -1, "odd frame offset -1 should be kept")
    case.require(case.decisions[3].off0y == case.decisions[3].off1y == -1, "dy -1 should be kept")
    case.require(costs[4][0] == costs[4][1] < costs[4][2], "frame and field should be equal")
    case.require(costs[5][0] == costs[5][1] == costs[5][2], "all three should be equal")
    return case


def extremes():
    """Hints of 100 pels with dual-prime on, then records won at the window's first corner."""
    case = Case("extremes", seed=1010)

    # the scaled base puts every opposite span far outside the window, on either side
    case.start_picture(Config(lambda_=4, f_code_h=5, f_code_v=3, width=10, height=2))
    case.macroblock(frame_motion(103, 2), 100, 0, dual_prime=True, top_field_first=True)
    case.macroblock(frame_motion(97, 1), 100, 0, dual_prime=True, top_field_first=False)
    for decision in case.decisions:
        case.require(decision.dp_evaluated and decision.dp_valid == 0,
                     "dual-prime should be evaluated with no valid differential")

    # random blocks leave large sums in the lanes before each corner macroblock
    case.start_picture(Config(lambda_=2, f_code_h=3, f_code_v=2, width=2, height=3))
    case.macroblock(random_block(), 0, 0)
    case.macroblock(random_block(), 0, 0)
    case.macroblock(random_block(), 0, 0)
    corner_frame = case.macroblock(frame_motion(-16, -8), 0, 0)
    case.macroblock(random_block(), 0, 0)
    corner_field = case.macroblock(field_motion((0, -14, -4), (1, 3, 1)), 0, 0)

    case.require((corner_frame.mode, corner_frame.off0x, corner_frame.off0y) == (FRAME, -16, -8),
                 "frame should win at the corner")
    case.require((corner_field.mode, corner_field.off0x, corner_field.off0y, corner_field.sel0)
                 == (FIELD, -14, -4, 0), "the top field should win at the corner")
    return case


CASE_BUILDERS = (workload, backpressure, edges, slices,
                 lambda: dual_prime_case("dualprime_tff", 909, True),
                 lambda: dual_prime_case("dualprime_bff", 910, False),
                 config_case, reset_a, reset_b, ties, extremes)


def generate(folder, quiet=False):
    folder.mkdir(parents=True, exist_ok=True)
    for builder in CASE_BUILDERS:
        case = builder()
        case.write(folder)

        # the model run from the written files must give the written records
        decisions = run_case(folder / case.name)
        if [decision.pack() for decision in decisions] != [d.pack() for d in case.decisions]:
            raise SystemExit(f"{case.name}: records from the written files differ")
        if not quiet:
            print(case.summary())


def check(folder):
    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch)
        generate(fresh, quiet=True)
        expected = {path.name: path.read_bytes() for path in fresh.glob("*.hex")}
    present = {path.name: path.read_bytes() for path in folder.glob("*.hex")} if folder.is_dir() else {}
    problems = [f"missing {name}" for name in sorted(expected.keys() - present.keys())]
    problems += [f"not generated: {name}" for name in sorted(present.keys() - expected.keys())]
    problems += [f"differs: {name}" for name in sorted(expected.keys() & present.keys())
                 if expected[name] != present[name]]
    for problem in problems:
        print(problem)
    print(f"{len(expected)} case files checked, {len(problems)} problems")
    return 1 if problems else 0


# DUAL-PRIME AT THE END OF THE VERTICAL RANGE
# This case joins the builders here, after the tuple that the revisions' patches extend, so that their hunks apply
# as they stand. The sixth stepping's bench runs it in its dualprime run; the benches of the base and the released
# revisions name no such case, and checks/bench_faults.sh gives it to their dualprime run in place of one they name.

def dual_prime_range():
    """Dual-prime at vertical f_code 1, whose base vectors reach -8 field lines (-16 field half-lines): six bases
    with a vertical vector hy + by of -5 to -8, the lower half of the range down to its end, each winning with its
    base, in both field orders."""
    case = Case("dualprime_range", seed=911)
    case.start_picture(Config(lambda_=4, f_code_h=2, f_code_v=1, width=2, height=4))
    case.macroblock(frame_motion(3, 2), 0, 0, dual_prime=True)
    case.macroblock(frame_motion(-2, 1), 0, 0, dual_prime=True)

    # (bx, by), (dmx, dmy), hx, hy, top_field_first; rows 1 to 3, the opposite spans inside the picture
    plan = (
        ((0, -1), (0, 1), 2, -4, True),
        ((0, -1), (-1, 0), -2, -4, False),
        ((1, 0), (0, 0), 2, -8, True),
        ((-1, 0), (1, 0), -1, -7, False),
        ((1, 0), (-1, 1), 1, -6, False),
        ((0, -1), (0, 1), -2, -7, True),
    )
    for base, differential, hx, hy, top_field_first in plan:
        decision = case.macroblock(dual_prime_motion(base, differential), hx, hy, dual_prime=True,
                                   top_field_first=top_field_first)
        case.require((decision.mode, decision.base) == (DUAL_PRIME, base),
                     f"dual-prime should win with base {base} at hint ({hx}, {hy})")
    vertical = [hy + base[1] for base, _, _, hy, _ in plan]
    case.require(max(vertical) == -5 and min(vertical) == -8, "the bases should span -5 to -8 field lines")
    return case


CASE_BUILDERS += (dual_prime_range,)


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Write the test cases into tests/cases.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with tests/cases")
    arguments = parser.parse_args()
    if arguments.check:
        sys.exit(check(CASE_FOLDER))
    generate(CASE_FOLDER)
