import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from mdu_model import (ALL_ONES, DUAL_PRIME, FIELD, FRAME, Config, Decision, Hint, bits,
                       differential_valid, dual_prime_prediction, half_pel_block, search, wrap,
                       DIFFERENTIALS)

results = {"passed": 0, "failed": 0}


def check(name, actual, expected):
    if actual == expected:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print(f"FAIL {name}: got {actual}, expected {expected}")


def flat_window(top, bottom):
    window = np.empty((2, 16, 48), dtype=np.uint8)
    window[0], window[1] = top, bottom
    return window


def current_block(top_field, bottom_field):
    block = np.empty((16, 16), dtype=np.uint8)
    block[0::2], block[1::2] = top_field, bottom_field
    return block


def field_with(count, value, rest):
    field = np.full((8, 16), rest, dtype=np.uint8)
    field.flat[:count] = value
    return field


INTERIOR = dict(column=10, row=10)


# MOTION-CODE BITS

def test_bits_table():
    for f_code in range(1, 9):
        check(f"bits(0, {f_code})", bits(0, f_code), 1)
    expected_f1 = {1: 3, -1: 3, 2: 4, 3: 5, 4: 7, 5: 8, 7: 8, 8: 10, 13: 10, 14: 11, 15: 11, -16: 11}
    for difference, length in expected_f1.items():
        check(f"bits({difference}, 1)", bits(difference, 1), length)
    expected_f2 = {1: 4, 2: 4, 3: 5, 4: 5, 5: 6, 16: 11, -32: 12}
    for difference, length in expected_f2.items():
        check(f"bits({difference}, 2)", bits(difference, 2), length)
    check("bits(8, 4)", bits(8, 4), 6)
    check("bits(9, 4)", bits(9, 4), 7)
    check("bits(64, 4)", bits(64, 4), 13)
    check("bits(-128, 4)", bits(-128, 4), 14)
    check("bits(1, 8)", bits(1, 8), 10)


def test_wrap():
    check("wrap(16, 1)", wrap(16, 1), -16)
    check("wrap(-17, 1)", wrap(-17, 1), 15)
    check("wrap(64, 3)", wrap(64, 3), -64)
    check("wrap(100, 3)", wrap(100, 3), -28)
    check("bits(16, 1)", bits(16, 1), 11)
    check("bits(17, 1)", bits(17, 1), 11)
    check("bits(30, 1)", bits(30, 1), 4)
    check("bits(100, 3)", bits(100, 3), 10)


# DUAL-PRIME ARITHMETIC

def test_interpolation():
    field = np.zeros((16, 48), dtype=np.int64)
    field[2, 5], field[2, 6], field[3, 5], field[3, 6] = 10, 20, 30, 42
    check("full pel", int(half_pel_block(field, 5, 2, 0, 0)[0, 0]), 10)
    check("horizontal half pel", int(half_pel_block(field, 5, 2, 1, 0)[0, 0]), 15)
    check("vertical half pel", int(half_pel_block(field, 5, 2, 0, 1)[0, 0]), 20)
    check("diagonal half pel", int(half_pel_block(field, 5, 2, 1, 1)[0, 0]), 26)


def test_dual_prime_prediction():
    window = np.zeros((2, 16, 48), dtype=np.uint8)
    window[0, 4, 17], window[0, 4, 18], window[0, 5, 18] = 50, 70, 81
    window[1, 3, 17], window[1, 4, 17], window[1, 3, 18], window[1, 4, 18] = 11, 20, 30, 45

    # top field first, base (1, 0), differential (1, 0)
    prediction = dual_prime_prediction(window, Hint(), (1, 0), (1, 0), True)
    check("top field first, top pel (0, 0)", int(prediction[0, 0, 0]), 33)
    check("top field first, bottom pel (0, 0)", int(prediction[1, 0, 0]), 48)

    # bottom field first, base (1, 0), differential (0, 0)
    prediction = dual_prime_prediction(window, Hint(), (1, 0), (0, 0), False)
    check("bottom field first, top pel (0, 0)", int(prediction[0, 0, 0]), 39)

    prediction = dual_prime_prediction(flat_window(100, 104), Hint(), (0, 0), (0, 0), True)
    check("flat fields average", set(prediction.flatten().tolist()), {102})


def test_zero_hint_window():
    config = Config(width=45, height=36)
    for top_field_first in (True, False):
        hint = Hint(dual_prime=True, top_field_first=top_field_first)
        mismatches = []
        for bx in range(-16, 17):
            for by in range(-4, 5):
                all_valid = all(differential_valid(hint, (bx, by), differential, 10, 10, config)
                                for differential in DIFFERENTIALS)
                if all_valid != (abs(bx) <= 10 and -2 <= by <= 2):
                    mismatches.append((bx, by))
        check(f"nine valid exactly for |bx| <= 10, -2 <= by <= 2, tff {int(top_field_first)}",
              mismatches, [])

    hint = Hint(dual_prime=True, top_field_first=True)
    valid = [d for d in DIFFERENTIALS if differential_valid(hint, (11, 0), d, 10, 10, config)]
    check("bx = 11 keeps dmx = -1 only", valid, [(-1, -1), (-1, 0), (-1, 1)])
    valid = [d for d in DIFFERENTIALS if differential_valid(hint, (0, -3), d, 10, 10, config)]
    check("by = -3 drops dmy = -1", len(valid), 6)
    valid = [d for d in DIFFERENTIALS if differential_valid(hint, (0, 0), d, 0, 0, config)]
    check("picture corner keeps dmx >= 0 and dmy = 1", valid, [(0, 1), (1, 1)])


# TIE RULES

def decide(window, current, lambda_=4, f_code_v=4, predictors=((0, 0), (0, 0)), **position):
    position = position or INTERIOR
    config = Config(lambda_=lambda_, f_code_h=4, f_code_v=f_code_v, width=45, height=36)
    hint = Hint(dual_prime=True, top_field_first=True)
    return search(window, current, hint, config, position["column"], position["row"],
                  list(predictors))


def test_ties():
    flat = np.full((16, 16), 100, dtype=np.uint8)
    decision = decide(flat_window(100, 100), flat, lambda_=0)
    check("all equal: frame wins, first odd offset", (decision.mode, decision.off0x, decision.off0y),
          (FRAME, -16, -7))
    check("all equal: first base at the window corner", decision.base, (-16, -4))
    check("all equal: costs", (decision.frame_cost, decision.field_cost, decision.dp_cost),
          (0, 0, ALL_ONES))

    decision = decide(flat_window(100, 100), flat, lambda_=0, column=0, row=0)
    check("all equal at the corner: first valid offset", (decision.off0x, decision.off0y), (0, 1))

    current = np.full((16, 16), 102, dtype=np.uint8)
    decision = decide(flat_window(100, 104), current, lambda_=0, column=0, row=0)
    check("equal differentials: first valid kept", (decision.mode, decision.dmx, decision.dmy),
          (DUAL_PRIME, 0, 1))

    current = current_block(field_with(8, 103, 102), np.full((8, 16), 104))
    decision = decide(flat_window(100, 104), current)
    check("frame equals field: costs", (decision.frame_cost, decision.field_cost, decision.dp_cost),
          (272, 272, 280))
    check("frame equals field: frame wins", (decision.mode, decision.v0x, decision.v0y), (FRAME, 0, 0))

    current = current_block(field_with(126, 103, 104), field_with(126, 103, 104))
    decision = decide(flat_window(100, 104), current)
    check("field equals dual-prime: costs",
          (decision.frame_cost, decision.field_cost, decision.dp_cost), (520, 276, 276))
    check("field equals dual-prime: field wins", (decision.mode, decision.sel0, decision.sel1),
          (FIELD, 1, 1))

    current = current_block(field_with(4, 102, 101), np.full((8, 16), 103))
    decision = decide(flat_window(100, 104), current)
    check("frame equals dual-prime: costs",
          (decision.frame_cost, decision.field_cost, decision.dp_cost), (268, 284, 268))
    check("frame equals dual-prime: frame wins", decision.mode, FRAME)

    # vertical f_code 4 prices every difference from 1 to 8 alike, f_code 1 only plus and minus 1
    current = np.full((16, 16), 104, dtype=np.uint8)
    decision = decide(flat_window(100, 104), current, predictors=((0, -2), (0, -2)))
    check("odd predictor, f_code 4: field cost", decision.field_cost, 64)
    check("odd predictor, f_code 4: first of eight kept",
          (decision.mode, decision.v0y, decision.v1y, decision.off0y), (FIELD, -8, -8, -4))
    decision = decide(flat_window(100, 104), current, f_code_v=1, predictors=((0, -2), (0, -2)))
    check("odd predictor, f_code 1: field cost", decision.field_cost, 40)
    check("odd predictor, f_code 1: earlier of two kept",
          (decision.mode, decision.v0y, decision.v1y, decision.off0y), (FIELD, -2, -2, -1))

    current = current_block(np.full((8, 16), 100), np.full((8, 16), 104))
    decision = decide(flat_window(100, 104), current)
    check("dual-prime differential (0, 0) cheapest", decision.dp_cost, 512 + 16)


# RECORD

def test_record_packing():
    decision = Decision(mode=DUAL_PRIME, v0x=-2, dmx=-1, dmy=1, frame_cost=ALL_ONES, field_cost=0,
                        dp_cost=5, off0x=-1)
    check("packed record", f"{decision.pack():032x}", "0001f800140001ffff70000000003ffa")
    check("unpacked record", Decision.unpack(decision.pack()).pack(), decision.pack())


if __name__ == "__main__":
    for name, test in list(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
            except Exception as error:
                results["failed"] += 1
                print(f"FAIL {name}: {type(error).__name__}: {error}")
    print(f"{results['passed']} passed, {results['failed']} failed")
    sys.exit(1 if results["failed"] else 0)
