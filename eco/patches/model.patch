diff -ruN a/model/crr_model.py b/model/crr_model.py
--- a/model/crr_model.py
+++ b/model/crr_model.py
@@ -86,6 +86,19 @@
     return float_to_fp64(total)
 
 
+def fp64_order(bits):
+    # Rank -0 below +0, which compare equal as floats.
+    return (fp64_to_float(bits), -(bits >> 63))
+
+
+def fp64_min_max(operator, a, b):
+    # Test the bits, as in the sum, so that a signalling NaN of either sign never reaches a float.
+    if any(fp64_is_nan(value) for value in (a, b)):
+        return CANONICAL_NAN
+    lesser, greater = sorted((a, b), key=fp64_order)
+    return lesser if operator == OPERATOR_MIN else greater
+
+
 def to_signed64(value):
     value &= MASK64
     return value - (1 << 64) if value >> 63 else value
@@ -103,9 +116,11 @@
 
 def reduce_element(dtype, operator, a, b):
     if dtype == DTYPE_FP64:
-        if operator != OPERATOR_SUM:
-            raise ValueError(f"no FP64 operator {operator}")
-        return fp64_add(a, b)
+        if operator == OPERATOR_SUM:
+            return fp64_add(a, b)
+        if operator in (OPERATOR_MIN, OPERATOR_MAX):
+            return fp64_min_max(operator, a, b)
+        raise ValueError(f"no FP64 operator {operator}")
     return int64_reduce(operator, a, b)
 
 
@@ -279,8 +294,7 @@
         context.written = True
         context.bitmap = 0
 
-        valid_operator = context.operator == OPERATOR_SUM or (
-            context.dtype == DTYPE_INT64 and context.operator in (OPERATOR_MIN, OPERATOR_MAX))
+        valid_operator = context.operator in (OPERATOR_SUM, OPERATOR_MIN, OPERATOR_MAX)
         context.armed = (context.address & 0xFF) == 0 and context.peer_count <= 64 and valid_operator
         if not context.armed:
             self.invalid_writes = self._count(self.invalid_writes)
diff -ruN a/model/murphi/crr_match_pipeline.m b/model/murphi/crr_match_pipeline.m
--- a/model/murphi/crr_match_pipeline.m
+++ b/model/murphi/crr_match_pipeline.m
@@ -205,6 +205,7 @@
     next_credits: 0..READ_QUEUE+2;
     next_host_reset: boolean;
     remaining: 0..REQUEST_BEATS-1;
+    old_ready: boolean;
   begin
     clear_write(now);
     clear_stage(next_read);
@@ -398,6 +399,7 @@
 
     -- receive stream
     remaining := beats_left;
+    old_ready := rx_ready;
     unknown_first := rx_ready & beats_left = 0;
     if beats_left > 0 & rx_ready then
       beats_left := beats_left - 1;
@@ -409,9 +411,10 @@
     endif;
 
     -- registered rx_ready
-    -- The beat accepted at this edge is not decoded yet, so it may take a tag that is not counted.
+    -- The beat accepted at this edge is not decoded yet, so it may take a tag that is not counted. A request's last
+    -- beat that the present rx_ready does not admit is still to come, so the next beat cannot be a first beat.
     rx_ready := true;
-    if remaining <= 1 then
+    if remaining = 0 | (remaining = 1 & old_ready) then
       if TAGS - next_live < 1 + ((unknown_first & !BUG_READY_MARGIN) ? 1 : 0) then
         rx_ready := false;
       endif;
diff -ruN a/model/test_crr_model.py b/model/test_crr_model.py
--- a/model/test_crr_model.py
+++ b/model/test_crr_model.py
@@ -89,6 +89,20 @@
     return round_to_binary64(total)
 
 
+def reference_min_max(operator, a, b):
+    """FP64 minimum or maximum from an integer order key on the bits. Independent of float."""
+    if "nan" in (decode(a)[0], decode(b)[0]):
+        return CANONICAL_NAN
+
+    # Negative values count down from -1, so -0 sits just below +0.
+    def key(bits):
+        magnitude = bits & ~SIGN
+        return -magnitude - 1 if bits >> 63 else magnitude
+
+    lesser, greater = (a, b) if key(a) <= key(b) else (b, a)
+    return lesser if operator == 1 else greater
+
+
 def reference_int64(operator, a, b):
     signed_a = a - (1 << 64) if a >> 63 else a
     signed_b = b - (1 << 64) if b >> 63 else b
@@ -138,8 +152,10 @@
         for element in range(4):
             a = (operands[index] >> (64 * element)) & MASK64
             b = (host_half >> (64 * element)) & MASK64
-            if dtype == 0:
+            if dtype == 0 and operator == 0:
                 elements.append(reference_add(a, b)[0])
+            elif dtype == 0:
+                elements.append(reference_min_max(operator, a, b))
             else:
                 elements.append(reference_int64(operator, a, b))
         beats.append(sum(value << (64 * element) for element, value in enumerate(elements)))
@@ -236,6 +252,54 @@
         assert model.int64_reduce(operator, a, b) == reference_int64(operator, a, b)
 
 
+def test_fp64_min_max_directed():
+    negative_one = ONE | SIGN
+    cases = [
+        (0, SIGN, SIGN, 0),
+        (SIGN, 0, SIGN, 0),
+        (SIGN, SIGN, SIGN, SIGN),
+        (ONE, ONE, ONE, ONE),
+        (negative_one, 0xBFF0000000000001, 0xBFF0000000000001, negative_one),
+        (0xBFEFFFFFFFFFFFFF, negative_one, negative_one, 0xBFEFFFFFFFFFFFFF),
+        (1, 0, 0, 1),
+        (1 | SIGN, SIGN, 1 | SIGN, SIGN),
+        (1 | SIGN, 1, 1 | SIGN, 1),
+        (0x000FFFFFFFFFFFFF, 0x0010000000000000, 0x000FFFFFFFFFFFFF, 0x0010000000000000),
+        (INFINITY, 0x7FEFFFFFFFFFFFFF, 0x7FEFFFFFFFFFFFFF, INFINITY),
+        (INFINITY | SIGN, 0xFFEFFFFFFFFFFFFF, INFINITY | SIGN, 0xFFEFFFFFFFFFFFFF),
+        (INFINITY, INFINITY | SIGN, INFINITY | SIGN, INFINITY),
+        (0x7FF0000000000001, ONE, CANONICAL_NAN, CANONICAL_NAN),
+        (ONE, 0xFFF8000000000123, CANONICAL_NAN, CANONICAL_NAN),
+        (0xFFFFFFFFFFFFFFFF, INFINITY, CANONICAL_NAN, CANONICAL_NAN),
+        (SIGN, 0xFFF0000000000001, CANONICAL_NAN, CANONICAL_NAN),
+        (CANONICAL_NAN | SIGN, CANONICAL_NAN, CANONICAL_NAN, CANONICAL_NAN),
+    ]
+    for a, b, minimum, maximum in cases:
+        assert model.reduce_element(0, 1, a, b) == minimum, f"min({a:016x}, {b:016x})"
+        assert model.reduce_element(0, 2, a, b) == maximum, f"max({a:016x}, {b:016x})"
+        assert reference_min_max(1, a, b) == minimum, f"reference min({a:016x}, {b:016x})"
+        assert reference_min_max(2, a, b) == maximum, f"reference max({a:016x}, {b:016x})"
+
+
+def test_fp64_min_max_matches_order_key():
+    generator = random.Random(13)
+    for count in range(6000):
+        a = random_fp64(generator)
+        b = a ^ generator.choice([0, SIGN, 1, SIGN | 1]) if count % 5 == 0 else random_fp64(generator)
+        for operator in (1, 2):
+            result = model.reduce_element(0, operator, a, b)
+            assert result == reference_min_max(operator, a, b), f"{operator}: {a:016x}, {b:016x}"
+            assert result in (a, b, CANONICAL_NAN)
+
+
+def test_fp64_operator_3_has_no_result():
+    try:
+        model.reduce_element(0, 3, ONE, ONE)
+    except ValueError:
+        return
+    raise AssertionError("FP64 operator 3 gave a result")
+
+
 # reduction vectors
 
 def load_vectors(name="reduce_vectors.hex"):
@@ -350,6 +414,115 @@
     assert max(differences) > 2000
 
 
+def load_minmax_vectors(name="minmax_vectors.hex"):
+    lines = (CASES / name).read_text().splitlines()
+    return lines[0], [line for line in lines[1:] if line.strip() and not line.startswith("//")]
+
+
+def test_minmax_vectors_format():
+    header, lines = load_minmax_vectors()
+    assert header.startswith("// Generated by tests/cases/gen_minmax_vectors.py from exact rationals, seed ")
+    assert len(lines) == 4096
+    for line in lines:
+        assert len(line) == 50 and all(digit in "0123456789abcdef" for digit in line), line
+        dtype, operator = parse_vector(line)[:2]
+        assert (dtype, operator) in ((0, 1), (0, 2), (1, 0), (1, 1), (1, 2)), line
+
+
+def wrong_minmax_vectors(lines):
+    wrong = []
+    for line in lines:
+        dtype, operator, a, b, expected = parse_vector(line)
+        if dtype == 0:
+            correct = reference_min_max(operator, a, b)
+        else:
+            correct = reference_int64(operator, a, b)
+        if correct != expected or model.reduce_element(dtype, operator, a, b) != expected:
+            wrong.append(line)
+    return wrong
+
+
+def test_minmax_vectors_match_model_and_reference():
+    assert wrong_minmax_vectors(load_minmax_vectors()[1]) == []
+    bad = load_minmax_vectors("minmax_vectors_bad.hex")[1]
+    assert len(bad) == 4 and wrong_minmax_vectors(bad) == bad
+
+
+def test_minmax_vectors_cover_cases():
+    seen = {}
+
+    def mark(name):
+        seen[name] = seen.get(name, 0) + 1
+
+    nan_like = {MASK64, 0xFFF0000000000001, 0x7FF0000000000001, INFINITY}
+    for line in load_minmax_vectors()[1]:
+        dtype, operator, a, b, expected = parse_vector(line)
+        if dtype == 1:
+            for value in nan_like & {a, b}:
+                mark(f"int_{operator}_{value:016x}")
+            continue
+        if {a, b} == {0, SIGN}:
+            mark(f"zeros_{a >> 63}{b >> 63}_{operator}")
+        if a == b:
+            mark(f"equal_{operator}")
+        for side, value in (("a", a), ("b", b)):
+            if is_nan(value):
+                kind = "q" if (value >> 51) & 1 else "s"
+                mark(f"nan_{kind}{value >> 63}_{side}_{operator}")
+        if is_nan(a) and is_nan(b):
+            mark(f"two_nans_{operator}")
+        infinities = [value for value in (a, b) if value & ~SIGN == INFINITY]
+        if len(infinities) == 2 and a != b:
+            mark(f"infinity_pair_{operator}")
+        elif len(infinities) == 1 and not (is_nan(a) or is_nan(b)):
+            mark(f"infinity_finite_{infinities[0] >> 63}_{operator}")
+        if is_subnormal(a) and is_subnormal(b):
+            mark(f"subnormal_pair_{operator}")
+        if (is_subnormal(a) and b & ~SIGN == 0) or (is_subnormal(b) and a & ~SIGN == 0):
+            mark(f"subnormal_zero_{operator}")
+        if {a, b} == {1, 1 | SIGN} or {a, b} == {1 | SIGN, 0} or {a, b} == {1, SIGN}:
+            mark(f"across_zero_{operator}")
+        if a >> 63 and b >> 63 and a != b and not (is_nan(a) or is_nan(b)):
+            mark(f"negative_pair_{operator}")
+        if a >> 63 != b >> 63 and a & ~SIGN == b & ~SIGN and a & ~SIGN and not is_nan(a):
+            mark(f"opposite_signs_{operator}")
+        for side, value in (("a", a), ("b", b)):
+            if is_nan(value) and bin(value & ((1 << 52) - 1)).count("1") == 1:
+                mark(f"nan_bit_{(value & ((1 << 52) - 1)).bit_length() - 1}_{side}")
+        if a >> 63 and b >> 63 and bin(a ^ b).count("1") == 1 and not (is_nan(a) or is_nan(b)):
+            mark(f"negative_bit_{(a ^ b).bit_length() - 1}")
+
+    minimum = {}
+    for operator in (1, 2):
+        for name in ("zeros_01", "zeros_10", "across_zero", "infinity_pair", "two_nans"):
+            minimum[f"{name}_{operator}"] = 1
+        for name in ("equal", "subnormal_pair", "subnormal_zero", "negative_pair", "opposite_signs",
+                     "infinity_finite_0", "infinity_finite_1"):
+            minimum[f"{name}_{operator}"] = 8
+        for kind in ("q0", "q1", "s0", "s1"):
+            for side in "ab":
+                minimum[f"nan_{kind}_{side}_{operator}"] = 8
+    for position in range(52):
+        minimum[f"nan_bit_{position}_a"] = 4
+        minimum[f"nan_bit_{position}_b"] = 4
+    for position in range(63):
+        minimum[f"negative_bit_{position}"] = 4
+    for operator in range(3):
+        for value in nan_like:
+            minimum[f"int_{operator}_{value:016x}"] = 8
+    short = {name: seen.get(name, 0) for name, count in minimum.items() if seen.get(name, 0) < count}
+    assert not short, short
+
+
+def test_minmax_vectors_are_current():
+    specification = importlib.util.spec_from_file_location("gen_minmax_vectors", CASES / "gen_minmax_vectors.py")
+    generator = importlib.util.module_from_spec(specification)
+    specification.loader.exec_module(generator)
+    assert "crr_model" not in generator.__dict__, "the vectors must not come from the model"
+    text = generator.render(generator.build())
+    assert text == (CASES / "minmax_vectors.hex").read_text(), "minmax_vectors.hex is stale"
+
+
 def test_vectors_are_current():
     specification = importlib.util.spec_from_file_location("gen_reduce_vectors", CASES / "gen_reduce_vectors.py")
     generator = importlib.util.module_from_spec(specification)
@@ -390,6 +563,25 @@
         assert [beat.data for beat in answer.beats] == expected_result(1, operator, operands, host)
 
 
+def test_fp64_min_max_in_packets():
+    for operator in (1, 2):
+        block = model.CrrModel()
+        configure(block, 201, address=0xABD00, peers=64, dtype=0, operator=operator)
+        operands, host = operand(30 + operator), host_beats(40 + operator)
+
+        # put signed zeros, NaNs and an INT64-looking -1 in the first beat
+        specials = [0, SIGN, CANONICAL_NAN | SIGN, MASK64]
+        operands[0] = sum(value << (64 * element) for element, value in enumerate(specials))
+        host[0] = (host[0] & ~MASK64 & ~(MASK64 << 64)) | SIGN | (0x7FF0000000000001 << 64)
+        block.packet(request_meta(201, 63), operands)
+        block.read_result(host)
+        (answer,) = block.take_answers()
+        data = [beat.data for beat in answer.beats]
+        assert data == expected_result(0, operator, operands, host)
+        assert data[0] & MASK64 == (SIGN if operator == 1 else 0)
+        assert (data[0] >> 64) & MASK64 == CANONICAL_NAN
+
+
 def test_host_beat_halves():
     block = model.CrrModel()
     configure(block, 1, dtype=1)
@@ -541,8 +733,6 @@
         context_word(0x1080, 4),
         context_word(0x1000, 65),
         context_word(0x1000, 127),
-        context_word(0x1000, 4, 0, 1),
-        context_word(0x1000, 4, 0, 2),
         context_word(0x1000, 4, 0, 3),
         context_word(0x1000, 4, 1, 3),
     ]
@@ -561,6 +751,34 @@
     assert counters(block) == [0, len(invalid), len(invalid), 0]
 
 
+def test_config_write_fp64_min_max():
+    block = model.CrrModel()
+    for operation, operator in ((90, 1), (91, 2)):
+        configure(block, operation, address=0x9000 + 0x100 * operator, peers=64, dtype=0, operator=operator)
+        state = block.context(operation)
+        assert state.armed and state.word_b == 0
+        assert config_read(block, operation, 0).meta == (1 << 63) | context_word(0x9000 + 0x100 * operator, 64, 0,
+                                                                                  operator)
+    assert counters(block) == [0, 0, 0, 0]
+
+    # operator 3 stays invalid for both datatypes and disarms
+    for dtype in (0, 1):
+        configure(block, 90 + dtype, address=0x9000, peers=64, dtype=dtype, operator=3)
+        assert not block.context(90 + dtype).armed
+        assert config_read(block, 90 + dtype, 0).meta == context_word(0x9000, 64, dtype, 3)
+    assert counters(block) == [0, 0, 2, 0]
+
+    # the operation changes its operator at each write
+    for dtype, operator in ((0, 0), (0, 1), (1, 2)):
+        configure(block, 92, address=0x9200, peers=64, dtype=dtype, operator=operator)
+        operands, host = operand(50 + operator), host_beats(60 + operator)
+        block.packet(request_meta(92, 0), operands)
+        block.read_result(host)
+        (answer,) = block.take_answers()
+        assert [beat.data for beat in answer.beats] == expected_result(dtype, operator, operands, host)
+    assert counters(block) == [0, 0, 2, 0]
+
+
 def test_unwritten_context():
     block = model.CrrModel()
     answer = config_read(block, 77, 0)
