--- a/model/lmu_model.py
+++ b/model/lmu_model.py
@@ -1,5 +1,5 @@
 #!/usr/bin/env python3
-"""Bit-exact reference model of the LMU and generator of its test cases."""
+"""Bit-exact reference model of the LMU, revision 3, and generator of its test cases."""
 
 import argparse
 import os
@@ -105,18 +105,23 @@
     return fraction + error
 
 
-def finalize_sum(total, scale):
-    """Log8 result code of a scaled sum T with an output scale."""
-    sign = 1 if total < 0 else 0
-    magnitude = -total if sign else total
-    if magnitude == 0:
-        return 0x00
+def unclamped_code(total, scale):
+    """Code of a nonzero scaled sum T before underflow and saturation."""
+    magnitude = abs(total)
     leading = magnitude.bit_length() - 1
     fraction = ((magnitude << 8) >> leading) - 256
     eighths = (mantissa_log(fraction) + 16) >> 5
-    code = 8 * (leading - 8) + eighths - scale
-    if code <= 0:
+    return 8 * (leading - 8) + eighths - scale
+
+
+def finalize_sum(total, scale):
+    """Log8 result code of a scaled sum T with an output scale."""
+    if total == 0:
         return 0x00
+    sign = 1 if total < 0 else 0
+    code = unclamped_code(total, scale)
+    if code <= 0:
+        return (sign << 7) | 1
     if code >= 127:
         return (sign << 7) | 127
     return (sign << 7) | code
@@ -436,10 +441,10 @@
         total = scaled_sum(bins)
         if code & 0x7F == 127:
             counts["saturated_results"] += 1
-        if code == 0:
+        if total == 0:
             counts["zero_results"] += 1
-            if total != 0:
-                counts["output_underflow"] += 1
+        elif unclamped_code(total, scale) <= 0:
+            counts["output_underflow"] += 1
     return counts
 
 
@@ -499,15 +504,29 @@
     expect("zero 0x00", single_term_code(0x00, 0x40), 0x00)
     expect("zero 0x80", single_term_code(0x80, 0x40), 0x00)
     expect("product below 2^-8", single_term_code(10, 20), 0x00)
-    expect("2^-8 underflows", single_term_code(32, 32), 0x00)
+    expect("2^-8 underflows to the smallest code", single_term_code(32, 32), 0x01)
     expect("2^(1/8-8)", single_term_code(33, 32), 0x01)
     expect("output scale 10", single_term_code(64, 64, 10), 54)
-    expect("output scale 64", single_term_code(64, 64, 64), 0x00)
+    expect("output scale 64", single_term_code(64, 64, 64), 0x01)
     expect("1.5 by the mirrored segment", finalize([384, 0, 0, 0, 0, 0, 0, 0], 0), 69)
     expect("x8 = 255 rounds up an octave", mantissa_log(255), 256)
     expect("largest product", single_term_code(127, 127), 0x7F)
     expect("cancel", finalize([256, 0, 0, 0, 0, 0, 0, 0], 0) ^ finalize([-256, 0, 0, 0, 0, 0, 0, 0], 0), 0x80)
 
+    # Underflow of a nonzero total. The worked example comes out at code 0 at output scale 120 and at
+    # code 1 at 119, and both read 0x01. Only an exact zero total gives 0x00.
+    expect("worked example at scale 118", set(uniform_case(0x40, 0x40, 32, 118).codes), {0x02})
+    expect("worked example at scale 119", set(uniform_case(0x40, 0x40, 32, 119).codes), {0x01})
+    expect("worked example at scale 120", set(uniform_case(0x40, 0x40, 32, 120).codes), {0x01})
+    expect("negative worked example at scale 120", set(uniform_case(0x40, 0xC0, 32, 120).codes), {0x81})
+    expect("worked example at scale 255", set(uniform_case(0x40, 0xC0, 32, 255).codes), {0x81})
+    expect("underflow at code -63", single_term_code(0xC0, 0x40, 127), 0x81)
+    expect("cancel in one bin", finalize([256 - 256, 0, 0, 0, 0, 0, 0, 0], 0), 0x00)
+    expect("cancel across bins", finalize([279, -256, 0, 0, 0, 0, 0, 0], 0), 0x00)
+    expect("cancel to 1", finalize([32 - 16 - 8 - 4 - 2 - 1, 0, 0, 0, 0, 0, 0, 0], 0), 0x01)
+    expect("cancel to -1", finalize([-32 + 16 + 8 + 4 + 2 + 1, 0, 0, 0, 0, 0, 0, 0], 0), 0x81)
+    expect("saturation keeps its sign", finalize([-BIN_MAX] * 8, 0), 0xFF)
+
     # Bin saturation
     values = contributions([0x7F, 0, 0, 0], [0x7F, 0, 0, 0])
     expect("k = 23 contribution", values[6], 1 << 23)
@@ -560,7 +579,7 @@
     parser.add_argument("--broken", action="store_true", help="with --self-test, expect a wrong worked example")
     sub = parser.add_subparsers(dest="command")
     make = sub.add_parser("generate", help="write test cases")
-    make.add_argument("--out", default="tests/cases")
+    make.add_argument("--out", default="tests/cases/revision3")
     make.add_argument("names", nargs="*", default=list(CASES))
     check = sub.add_parser("check", help="recompute case files")
     check.add_argument("paths", nargs="+")
@@ -569,7 +588,7 @@
     if arguments.self_test:
         return 0 if self_test(arguments.broken) else 1
     if arguments.command == "generate":
-        command = "python3 model/lmu_model.py generate"
+        command = "make revision3-cases from the model of eco/revision3/model.patch"
         generate(arguments.out, arguments.names, command)
         return 0
     if arguments.command == "check":
