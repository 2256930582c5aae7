--- a/model/README.rst
+++ b/model/README.rst
@@ -99,7 +99,25 @@
 valid, and valid frame costs with bit 15 alone and bit 16 alone set. Each
 record but four that are frame or mode 3 either way shows its macroblock's own
 bit, and each record after a forced decision shows the predictors that decision
-left.
+left. The sixth stepping's bench patch adds ``code_lengths``: three frame-mode
+macroblocks whose horizontal vector differences have motion codes 11, 12 and
+13, which cost 12 bits each at ``f_code`` 2.
+
+The sixth stepping's model patch adds ``mdu_mbist.py``, the memory test as
+the interface specification defines it: the MBIST register's fields and the
+fail flag of each macro instance, the March C- elements with the solid and
+checkerboard backgrounds, the accesses that each macro sees in its group,
+and the test's 5,130 cycles. It runs the test on word arrays with stuck
+cells and with couplings between the same bit of neighbouring words.
+``test_model.py`` checks that every stuck cell and every such coupling
+(rising or falling aggressor; victim cleared, set or inverted) in a 64-word
+macro raises its flag, on bit 0 and bit 1, which stand for all even and all
+odd bits because the backgrounds differ only between them, and a sample of
+faults in the hold memory. After a test the model's state is its reset
+state (``Model.memory_test``), since the model takes the configuration with
+every macroblock. The bench takes its expectations of the test (flag bits,
+cycle count, access counts) from the specification, and the model holds the
+same figures.
 
 Every case starts from a core reset. Its first macroblock has ``picture_start``
 and ``slice_start``, and every macroblock at the start of a row has
--- a/model/mdu_mbist.py
+++ b/model/mdu_mbist.py
@@ -0,0 +1,167 @@
+import functools
+import random
+from dataclasses import dataclass
+
+# MBIST REGISTER
+ADDRESS = 0x010
+REQUEST, RUNNING, DONE, REFUSED = 0, 1, 2, 3
+FLAG_LOW = 16
+
+# Macro instances in the order of their fail flags, with their group and words. The hold SRAM takes every
+# sweep address, so it has no group.
+MACROS = (
+    ("u_search.u_window.u_bank0_top", 0, 64),
+    ("u_search.u_window.u_bank0_bottom", 1, 64),
+    ("u_search.u_window.u_bank1_top", 2, 64),
+    ("u_search.u_window.u_bank1_bottom", 3, 64),
+    ("u_search.u_window.u_bank2_top", 0, 64),
+    ("u_search.u_window.u_bank2_bottom", 1, 64),
+    ("u_search.u_window.u_bank3_top", 2, 64),
+    ("u_search.u_window.u_bank3_bottom", 3, 64),
+    ("u_search.u_current.u_buffer0", 0, 64),
+    ("u_search.u_current.u_buffer1", 1, 64),
+    ("u_search.u_combine.u_hold", None, 256),
+)
+MACRO_NAMES = tuple(name for name, _, _ in MACROS)
+
+# MARCH C-
+SWEEP = 256
+ELEMENTS = (
+    ("up", ("w0",)),
+    ("up", ("r0", "w1")),
+    ("up", ("r1", "w0")),
+    ("down", ("r0", "w1")),
+    ("down", ("r1", "w0")),
+    ("up", ("r0",)),
+)
+BACKGROUNDS = ("solid", "checkerboard")
+OPERATIONS = len(BACKGROUNDS) * SWEEP * sum(len(operations) for _, operations in ELEMENTS)
+
+# from the cycle after the commit of the request to the cycle in which running falls
+TEST_CYCLES = 5130
+
+WORD_MASK = (1 << 64) - 1
+
+
+def flag_bit(name):
+    return FLAG_LOW + MACRO_NAMES.index(name)
+
+
+def register_word(request=False, running=False, done=False, refused=False, failed=()):
+    word = int(request) << REQUEST | int(running) << RUNNING | int(done) << DONE | int(refused) << REFUSED
+    for name in failed:
+        word |= 1 << flag_bit(name)
+    return word
+
+
+def register_fields(word):
+    return {"request": bool(word >> REQUEST & 1), "running": bool(word >> RUNNING & 1),
+            "done": bool(word >> DONE & 1), "refused": bool(word >> REFUSED & 1),
+            "failed": [name for name in MACRO_NAMES if word >> flag_bit(name) & 1]}
+
+
+def background_data(background, address, value):
+    # the sweep address and a macro's own address have the same parity
+    zero = 0 if background == "solid" else (0x5555_5555_5555_5555 if address % 2 == 0 else 0xAAAA_AAAA_AAAA_AAAA)
+    return zero ^ (WORD_MASK if value else 0)
+
+
+def sweep():
+    """Background, sweep address and operation of every cycle of the test."""
+    for background in BACKGROUNDS:
+        for order, operations in ELEMENTS:
+            addresses = range(SWEEP) if order == "up" else range(SWEEP - 1, -1, -1)
+            for address in addresses:
+                for operation in operations:
+                    yield background, address, operation
+
+
+def macro_cycles(macro):
+    """The macro's own address and operation in every cycle of the test, or None where it is not accessed."""
+    _, group, words = macro
+    for background, address, operation in sweep():
+        if group is None or address // words == group:
+            yield background, address % words, operation
+        else:
+            yield None
+
+
+# FAULTS
+@dataclass(frozen=True)
+class StuckAt:
+    word: int
+    bit: int
+    value: int
+
+
+@dataclass(frozen=True)
+class Coupling:
+    """A write that moves the aggressor cell up (rising) or down forces the victim cell, the same bit of a
+    neighbouring word, to value, or inverts it where value is None."""
+    aggressor: int
+    victim: int
+    bit: int
+    rising: bool
+    value: int = None
+
+
+class Memory:
+    def __init__(self, words, seed=0, faults=()):
+        rng = random.Random(seed)
+        self.words = [rng.getrandbits(64) for _ in range(words)]
+        self.faults = tuple(faults)
+        self.hold_stuck()
+
+    def hold_stuck(self):
+        for fault in self.faults:
+            if isinstance(fault, StuckAt):
+                self.words[fault.word] = self.words[fault.word] & ~(1 << fault.bit) | fault.value << fault.bit
+
+    def write(self, address, data):
+        before = self.words[address]
+        self.words[address] = data
+        self.hold_stuck()
+        after = self.words[address]
+        for fault in self.faults:
+            if isinstance(fault, Coupling) and fault.aggressor == address:
+                old, new = before >> fault.bit & 1, after >> fault.bit & 1
+                if old != new and new == int(fault.rising):
+                    victim = self.words[fault.victim]
+                    value = 1 - (victim >> fault.bit & 1) if fault.value is None else fault.value
+                    self.words[fault.victim] = victim & ~(1 << fault.bit) | value << fault.bit
+        self.hold_stuck()
+
+    def read(self, address):
+        return self.words[address]
+
+
+@functools.cache
+def macro_operations(words, group):
+    """Address, operation and data of each access to a macro, in test order."""
+    operations = []
+    for cycle in macro_cycles((None, group, words)):
+        if cycle is not None:
+            background, address, operation = cycle
+            operations.append((address, operation[0] == "w", background_data(background, address, int(operation[1]))))
+    return tuple(operations)
+
+
+def macro_fails(macro, faults=(), seed=0):
+    _, group, words = macro
+    memory = Memory(words, seed, faults)
+    for address, write, data in macro_operations(words, group):
+        if write:
+            memory.write(address, data)
+        elif memory.read(address) != data:
+            return True
+    return False
+
+
+def run_test(faults=None, seed=0):
+    """MBIST fail flags (register bits 26:16) of a test with the given faults, a list for each macro name."""
+    faults = faults or {}
+    flags = 0
+    for number, macro in enumerate(MACROS):
+        if macro_fails(macro, faults.get(macro[0], ()), seed + number):
+            flags |= 1 << flag_bit(macro[0])
+    return flags
--- a/model/mdu_model.py
+++ b/model/mdu_model.py
@@ -10,7 +10,7 @@
 MODE_NAMES = ("frame", "field", "dual-prime", "none")
 
 # ISO/IEC 13818-2 table B.10, indexed by m (entry 0 unused)
-MOTION_CODE_LENGTH = np.array([0, 3, 4, 5, 7, 8, 8, 8, 10, 10, 10, 10, 10, 10, 11, 11, 11])
+MOTION_CODE_LENGTH = np.array([0, 3, 4, 5, 7, 8, 8, 8, 10, 10, 10, 11, 11, 11, 11, 11, 11])
 
 OFFSETS_X = np.arange(-16, 17)
 OFFSETS_Y = np.arange(-4, 5)
@@ -407,6 +407,11 @@
         self.column = 0
         self.row = 0
 
+    def memory_test(self):
+        # A memory test leaves the core in its reset state but for its configuration, which the model takes
+        # with every macroblock.
+        self.reset()
+
     def position_for(self, hint):
         return (0, 0) if hint.picture_start else (self.column, self.row)
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -4,7 +4,9 @@
 import numpy as np
 
 sys.path.insert(0, str(Path(__file__).resolve().parent))
-from mdu_model import (ALL_ONES, DUAL_PRIME, FIELD, FRAME, NONE, Config, Decision, Hint, bits, lowest,
+import mdu_mbist
+from mdu_mbist import Coupling, StuckAt
+from mdu_model import (ALL_ONES, DUAL_PRIME, FIELD, FRAME, NONE, Config, Decision, Hint, Model, bits, lowest,
                        differential_valid, dual_prime_prediction, half_pel_block, search, wrap,
                        DIFFERENTIALS)
 
@@ -45,10 +47,10 @@
 def test_bits_table():
     for f_code in range(1, 9):
         check(f"bits(0, {f_code})", bits(0, f_code), 1)
-    expected_f1 = {1: 3, -1: 3, 2: 4, 3: 5, 4: 7, 5: 8, 7: 8, 8: 10, 13: 10, 14: 11, 15: 11, -16: 11}
+    expected_f1 = {1: 3, -1: 3, 2: 4, 3: 5, 4: 7, 5: 8, 7: 8, 8: 10, 10: 10, 11: 11, 12: 11, 13: 11, -13: 11, 14: 11, 15: 11, -16: 11}
     for difference, length in expected_f1.items():
         check(f"bits({difference}, 1)", bits(difference, 1), length)
-    expected_f2 = {1: 4, 2: 4, 3: 5, 4: 5, 5: 6, 16: 11, -32: 12}
+    expected_f2 = {1: 4, 2: 4, 3: 5, 4: 5, 5: 6, 16: 11, 20: 11, 22: 12, 24: 12, 26: 12, -32: 12}
     for difference, length in expected_f2.items():
         check(f"bits({difference}, 2)", bits(difference, 2), length)
     check("bits(8, 4)", bits(8, 4), 6)
@@ -240,6 +242,119 @@
     check("frame_only without a frame candidate: predictors cleared", only.predictors_after(), [(0, 0), (0, 0)])
 
 
+# MEMORY TEST
+
+def test_mbist_register():
+    check("MBIST address", mdu_mbist.ADDRESS, 0x010)
+    check("request, running, done, refused", [mdu_mbist.register_word(**{name: True}) for name in
+                                              ("request", "running", "done", "refused")], [1, 2, 4, 8])
+    # the interface specification's table of flag bits and groups
+    table = {"u_search.u_window.u_bank0_top": (16, 0), "u_search.u_window.u_bank0_bottom": (17, 1),
+             "u_search.u_window.u_bank1_top": (18, 2), "u_search.u_window.u_bank1_bottom": (19, 3),
+             "u_search.u_window.u_bank2_top": (20, 0), "u_search.u_window.u_bank2_bottom": (21, 1),
+             "u_search.u_window.u_bank3_top": (22, 2), "u_search.u_window.u_bank3_bottom": (23, 3),
+             "u_search.u_current.u_buffer0": (24, 0), "u_search.u_current.u_buffer1": (25, 1),
+             "u_search.u_combine.u_hold": (26, None)}
+    check("flag bits and groups", {name: (mdu_mbist.flag_bit(name), group) for name, group, _ in mdu_mbist.MACROS},
+          table)
+    word = mdu_mbist.register_word(done=True, failed=["u_search.u_window.u_bank3_top"])
+    check("done with bank 3 top failed", word, 0x0040_0004)
+    check("fields", mdu_mbist.register_fields(word),
+          {"request": False, "running": False, "done": True, "refused": False,
+           "failed": ["u_search.u_window.u_bank3_top"]})
+
+
+def test_march_elements():
+    check("operations a sweep address", sum(len(operations) for _, operations in mdu_mbist.ELEMENTS), 10)
+    check("operations of both backgrounds", mdu_mbist.OPERATIONS, 5120)
+    check("operations in the sweep", len(list(mdu_mbist.sweep())), 5120)
+    check("test cycles", mdu_mbist.TEST_CYCLES, 5130)
+    check("checkerboard", [hex(mdu_mbist.background_data("checkerboard", address, value))
+                           for address in (0, 1) for value in (0, 1)],
+          ["0x5555555555555555", "0xaaaaaaaaaaaaaaaa", "0xaaaaaaaaaaaaaaaa", "0x5555555555555555"])
+
+    # each macro sees every element in full and in order, as March C- over its own words
+    for name, group, words in mdu_mbist.MACROS:
+        seen = [cycle for cycle in mdu_mbist.macro_cycles((name, group, words)) if cycle is not None]
+        own = [(background, address % words, operation) for background in mdu_mbist.BACKGROUNDS
+               for order, operations in mdu_mbist.ELEMENTS
+               for address in (range(words) if order == "up" else range(words - 1, -1, -1))
+               for operation in operations]
+        check(f"{name}: March C- over its {words} words", seen, own)
+
+    cycles = zip(*(mdu_mbist.macro_cycles(macro) for macro in mdu_mbist.MACROS))
+    check("at most four macros a cycle", max(sum(cycle is not None for cycle in cycle_set) for cycle_set in cycles),
+          4)
+
+
+def test_mbist_writes():
+    # writes of all zeros, all ones, 0x5555... and 0xAAAA... that each macro sees, and its address steps
+    patterns = (0, mdu_mbist.WORD_MASK, 0x5555_5555_5555_5555, 0xAAAA_AAAA_AAAA_AAAA)
+    for name, group, words in (mdu_mbist.MACROS[0], mdu_mbist.MACROS[-1]):
+        counts = [0, 0, 0, 0]
+        for cycle in mdu_mbist.macro_cycles((name, group, words)):
+            if cycle is not None and cycle[2][0] == "w":
+                counts[patterns.index(mdu_mbist.background_data(cycle[0], cycle[1], int(cycle[2][1])))] += 1
+        scale = words // 64
+        check(f"{name}: writes by pattern", counts, [192 * scale, 128 * scale, 160 * scale, 160 * scale])
+
+        # address steps between the macro's accesses: up, down, none and other
+        addresses = [cycle[1] for cycle in mdu_mbist.macro_cycles((name, group, words)) if cycle is not None]
+        steps = [0, 0, 0, 0]
+        for before, after in zip(addresses, addresses[1:]):
+            steps[{1: 0, -1: 1, 0: 2}.get(after - before, 3)] += 1
+        check(f"{name}: address steps", steps, [8 * (words - 1), 4 * (words - 1), 8 * words + 4, 7])
+
+
+def test_mbist_faults():
+    check("clean macros", mdu_mbist.run_test(seed=7), 0)
+    hold = "u_search.u_combine.u_hold"
+    check("stuck bit in the hold SRAM", mdu_mbist.run_test({hold: [StuckAt(200, 63, 1)]}),
+          1 << mdu_mbist.flag_bit(hold))
+
+    # every stuck cell and every coupling between neighbouring words is found, on both bit parities, in a
+    # macro of each size; the checkerboard differs between even and odd bits alone
+    macro = name, group, words = mdu_mbist.MACROS[5]
+    missed = []
+    for word in range(words):
+        for bit in (0, 1):
+            for value in (0, 1):
+                if not mdu_mbist.macro_fails(macro, [StuckAt(word, bit, value)], seed=word):
+                    missed.append(("stuck", word, bit, value))
+            for victim in (word - 1, word + 1):
+                if not 0 <= victim < words:
+                    continue
+                for rising in (False, True):
+                    for value in (0, 1, None):
+                        fault = Coupling(word, victim, bit, rising, value)
+                        if not mdu_mbist.macro_fails(macro, [fault], seed=word):
+                            missed.append(fault)
+    check(f"{name}: every stuck cell and neighbouring coupling found", missed, [])
+    for word in (0, 63, 64, 127, 128, 255):
+        for fault in (StuckAt(word, 1, 0), Coupling(word, word + 1 if word < 255 else 254, 0, True, 0)):
+            check(f"hold SRAM: {fault}", mdu_mbist.run_test({hold: [fault]}), 1 << mdu_mbist.flag_bit(hold))
+
+
+def test_state_after_memory_test():
+    rng = np.random.default_rng(5)
+    config = Config(lambda_=4, f_code_h=2, f_code_v=2, width=3, height=2)
+    blocks = [(rng.integers(60, 200, (2, 16, 48)).astype(np.uint8), rng.integers(60, 200, (16, 16)).astype(np.uint8),
+               Hint(hx=hx, slice_start=number == 0, picture_start=number in (0, 3), dual_prime=True))
+              for number, hx in enumerate((0, 3, -2, 1, 2))]
+    tested, fresh, kept = Model(), Model(), Model()
+    for window, current, hint in blocks[:2]:
+        tested.step(window, current, hint, config)
+        kept.step(window, current, hint, config)
+    tested.memory_test()
+    check("state after a memory test", (tested.predictors, tested.column, tested.row),
+          (fresh.predictors, fresh.column, fresh.row))
+    after_test = [tested.step(*block, config).pack() for block in blocks[3:]]
+    after_reset = [fresh.step(*block, config).pack() for block in blocks[3:]]
+    without = [kept.step(*block, config).pack() for block in blocks[3:]]
+    check("records after a memory test", after_test, after_reset)
+    check("the predictors show in the records", without != after_reset, True)
+
+
 # RECORD
 
 def test_record_packing():
