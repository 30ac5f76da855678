--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -936,8 +936,41 @@
                 "where a lamp stands.", width, height, writes, beats)
 
 
+def amber_half():
+    rng = np.random.default_rng(1515)
+    width, height, frames = 64, 32, 6
+    engines = [EngineSetting(sigma=0.6, threshold=80), OFF, OFF, OFF]
+    writes = register_writes(width, height, engines,
+                             MapSetting(confirm_score=350, confirm_frames=2, decay=2))
+    config = tld.Config.from_writes(writes)
+
+    # One lamp in each tile and bank. White, red and the amber lamp in tile 3 have one odd
+    # response, and the amber lamp in tile 1 a response whose half is even.
+    lamps = [Lamp(8.4, 16.5, 6294, WHITE_LAMP, 0.65), Lamp(24.4, 16.5, 5748, AMBER_LAMP, 0.65),
+             Lamp(40.4, 16.5, 6000, RED_LAMP, 0.65), Lamp(56.4, 16.5, 5788, AMBER_LAMP, 0.65)]
+    raw = render(width, height, lamps, rng)
+    balanced, peaks = frame_peaks(raw, config, height)
+    found = [(c.cx >> 4, c.color, c.response) for c in peaks[0] if c.color]
+    assert [(tile, color) for tile, color, _ in found] == \
+        [(0, tld.WHITE), (1, tld.AMBER), (2, tld.RED), (3, tld.AMBER)], f"amber_half: candidates {found}"
+    response = found[2][2]
+    assert [r for _, _, r in found] == [response, response + 1, response, response] and response % 4 == 3, \
+        f"amber_half: responses {found}"
+
+    beats = []
+    for frame in range(frames):
+        beats += frame_beats(raw)
+    return Case("amber_half", "Amber half score: one lamp in each of tiles 0 to 3 (banks 0 to 3), white, "
+                f"amber, red and amber, with responses {response}, {response + 1}, {response} and "
+                f"{response}, in the same frame sent six times. Each amber candidate adds half its "
+                f"response ({(response + 1) >> 1} and {response >> 1}), the others the whole, so with "
+                "decay 2, confirm_score 350 and confirm_frames 2 the white and red lamps confirm from "
+                "frame 1 and both amber lamps from frame 4. With one engine the lists hold for any "
+                "source timing.", width, height, writes, beats)
+
+
 CASE_BUILDERS = [workload, map_rate, lamps_burst, halving, duplicates, glints, errors, overflow, wide, tall,
-                 colors, class_limits, frame_cut]
+                 colors, class_limits, frame_cut, amber_half]
 
 
 def main():
--- a/tb/tld_tb.sv
+++ b/tb/tld_tb.sv
@@ -1038,9 +1038,16 @@
              snapshot_checked);
   endtask
 
+  // The amber case runs here too, because the bench list holds at most twelve runs.
   task automatic run_duplicates_glints();
     run_case("duplicates");
     run_case("glints");
+    run_case("amber_half");
+  endtask
+
+  // amber half score: amber lamps confirmed three frames after red and white
+  task automatic run_amber_half();
+    run_case(case_name);
   endtask
 
   // R3: lamp_tready low at random and for long stretches
@@ -2298,6 +2305,7 @@
       "halving":     run_halving();
       "overflow":    run_overflow();
       "duplicates_glints": run_duplicates_glints();
+      "amber_half":  run_amber_half();
       "errors":      run_errors();
       "scenes":      run_scenes();
       default:       fail($sformatf("unknown test %s", test_name));
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -86,7 +86,8 @@
                                             counts; engine 3's marker completes each frame, so the other
                                             drop counts come from the merge's registers
 duplicates_glints   duplicates,     \       duplicates across scales, history cleared at frame end, glints
-                    glints                  that never confirm, out-of-band candidates
+                    glints,                 that never confirm, out-of-band candidates; then the amber_half
+                    amber_half              case as in its own run
 errors              errors,         \       short and long lines, early frame start, lines beyond ``H``, and
                     frame_cut               the AHB ERROR cases (below); then an early frame start at a line
                                             boundary, so the line store sends line 20 as zeros; with W = 64
@@ -104,6 +105,12 @@
                                             candidates below the band and a prune threshold above 255; a
                                             different bias table in every engine; a core reset as the map
                                             takes queued updates
+amber_half          amber_half      \       white, amber, red and amber lamps in tiles 0 to 3, all of
+                                            response 331 but the first amber (332), in one frame sent six
+                                            times; an amber candidate adds half its response, rounded down,
+                                            so the white and red lamps confirm from frame 1 and the amber
+                                            lamps from frame 4; duplicates_glints plays this case last, so
+                                            the sign-off list keeps twelve runs
 ==================  ==============  ======  ==================================================================
 
 The pixel rate is 1,000 times the pixels of the raw beats taken in a frame over the cycles from
