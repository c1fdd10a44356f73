--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -118,7 +118,56 @@
     return Config(1, False), beats
 
 
-CASE_LIST = [workload, gaps, leftover, burst_end, restart, freeze, clean, short, early_end, pass_through]
+# RELEASE 1.1 CASES
+# A position of LLRs at -15 decides every bit as a one, so it fails whatever its neighbours do.
+def failing(llrs, positions):
+    llrs[list(positions)] = -15
+    return llrs
+
+
+def length_bursts():
+    # Bursts of 1 and 3 positions, a burst of 3 that the stream's end cuts
+    # from 2 more at the next stream's start, the same again across a restart
+    # on a mid-position beat, and then a burst of 4, which freezes.
+    rng = np.random.default_rng(111)
+    first = failing(noisy(20, 0.6, rng), [3, 6, 7, 8, 17, 18, 19])
+    second = failing(noisy(14, 0.6, rng), [0, 1, 5, 6, 7, 10, 11, 12])
+    third = failing(noisy(12, 0.6, rng), [0, 1, 4, 5, 6, 7])
+    beats = stream_beats(first)
+    beats += stream_beats(second, last=False)[:13 * BEATS_PER_POSITION + 5]
+    beats += stream_beats(third)
+    return Config(1, True, freeze_length=4), beats
+
+
+def length_change():
+    # The stream ends in a burst of 4, one short of its threshold.
+    rng = np.random.default_rng(112)
+    return Config(1, True, freeze_length=5), stream_beats(failing(noisy(10, 0.6, rng), range(6, 10)))
+
+
+def length_two():
+    rng = np.random.default_rng(113)
+    return Config(1, True, freeze_length=2), stream_beats(failing(noisy(14, 0.6, rng), [0, 3, 6, 9, 10]))
+
+
+def length_rearm():
+    rng = np.random.default_rng(114)
+    return Config(1, True, freeze_length=3), stream_beats(failing(noisy(52, 0.6, rng), range(4, 44)))
+
+
+def length_reset():
+    rng = np.random.default_rng(115)
+    return Config(1, True, freeze_length=8), stream_beats(failing(noisy(30, 0.6, rng), range(4, 24)))
+
+
+def length_command():
+    # The threshold is above the burst, so only commands freeze.
+    rng = np.random.default_rng(116)
+    return Config(1, True, freeze_length=1000), stream_beats(failing(noisy(100, 0.6, rng), range(4, 96)))
+
+
+CASE_LIST = [workload, gaps, leftover, burst_end, restart, freeze, clean, short, early_end, pass_through,
+             length_bursts, length_change, length_two, length_rearm, length_reset, length_command]
 
 
 # FILES
@@ -131,7 +180,8 @@
     result = Cluster(config).run(beats)
     counters = result.counters
     files = {
-        "config.hex": words([config.offset, int(config.freeze_on_failure)], 8),
+        "config.hex": words([config.offset, int(config.freeze_on_failure)]
+                            + ([config.freeze_length] if config.freeze_length else []), 8),
         "stimulus.hex": words([beat_word(beat) for beat in beats], 44),
         "decisions.hex": words([(int(last) << 64) | data for last, data in result.decisions], 17),
         "counters.hex": words([counters[name] for name in ("positions", "failed_positions", "bit_errors",
@@ -156,6 +206,7 @@
 def main():
     parser = argparse.ArgumentParser(description="Write the bench cases from the model.")
     parser.add_argument("--check", action="store_true", help="compare with the committed files")
+    parser.add_argument("--cases", type=Path, default=CASES, help="folder of the case folders")
     parser.add_argument("names", nargs="*")
     arguments = parser.parse_args()
 
@@ -174,7 +225,7 @@
         print(f"{name:10s} positions {counters['positions']:4d}  failed {counters['failed_positions']:3d}"
               f"  bit errors {counters['bit_errors']:5d}  bursts {counters['bursts']:2d}"
               f"  frozen {counters['frozen']}  steps {result.steps:4d}  about {cycles} cycles")
-        folder = CASES / name
+        folder = arguments.cases / name
         for file_name, text in files.items():
             path = folder / file_name
             if arguments.check:
