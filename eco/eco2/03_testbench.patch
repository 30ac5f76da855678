diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -95,15 +95,20 @@
                                             issued, and the zero line reads them back to decide a peak on
                                             line 16
 scenes              class_limits,   \       peaks on the classifier's ratio limits (white with 16*C_g or
-                    wide, tall,             16*C_b in the last 64 codes below t_whi*C_r, red rejected at
-                    colors                  16*C_b equal to t_bmax*C_r, and C_g above 32,768), with the
-                                            source idle four cycles before each beat, so about half the beats
-                                            are followed by a four-cycle gap in the column stream, which the
-                                            engine's windows must skip; the widest frame with clamped pixels
-                                            and D at both limits; map words 255 to 479 of every bank,
-                                            candidates below the band and a prune threshold above 255; a
-                                            different bias table in every engine; a core reset as the map
-                                            takes queued updates
+                    plateaus,               16*C_b in the last 64 codes below t_whi*C_r, red rejected at
+                    wide, tall,             16*C_b equal to t_bmax*C_r, and C_g above 32,768), with the source
+                    colors                  idle four cycles before each beat, so about half the beats are
+                                            followed by a four-cycle gap in the column stream, which the
+                                            engine's windows must skip; the flat peaks of the plateaus run;
+                                            the widest frame with clamped pixels and D at both limits; map
+                                            words 255 to 479 of every bank, candidates below the band and a
+                                            prune threshold above 255; a different bias table in every engine;
+                                            a core reset as the map takes queued updates
+plateaus            plateaus        \       lamps whose clipped cores make D flat on a 2x1, 1x2 or 2x2
+                                            square or a diagonal pair, each found once at its first pixel
+                                            in raster order, with a half-pixel offset toward an equal
+                                            neighbor on an axis; scenes plays the same case, since the
+                                            sign-off bench takes twelve runs at most
 ==================  ==============  ======  ==================================================================
 
 The pixel rate is 1,000 times the pixels of the raw beats taken in a frame over the cycles from
diff -ruN a/tb/tld_tb.sv b/tb/tld_tb.sv
--- a/tb/tld_tb.sv
+++ b/tb/tld_tb.sv
@@ -978,10 +978,11 @@
     end
   endtask
 
-  // Widest frame, tall band and the colors case, exact. In the colors case the
-  // core reset falls just after frame 1's summary beat has left, while frame
-  // 2's early candidates go into bank 0's queue; the map must come back empty,
-  // so the case played again after a new commit gives its lists.
+  // Flat peaks, widest frame, tall band and the colors case, exact. In the
+  // colors case the core reset falls just after frame 1's summary beat has
+  // left, while frame 2's early candidates go into bank 0's queue; the map
+  // must come back empty, so the case played again after a new commit gives
+  // its lists.
   task automatic run_scenes();
     longint start;
 
@@ -994,6 +995,7 @@
     run_case("class_limits");
     u_raw.pattern = u_raw.PATTERN_ALWAYS;
 
+    run_case("plateaus");
     run_case("wide");
     run_case("tall");
 
@@ -1038,6 +1040,11 @@
              snapshot_checked);
   endtask
 
+  // Flat peaks, one candidate each at the plateau's first pixel
+  task automatic run_plateaus();
+    run_case(case_name);
+  endtask
+
   task automatic run_duplicates_glints();
     run_case("duplicates");
     run_case("glints");
@@ -2300,6 +2307,7 @@
       "duplicates_glints": run_duplicates_glints();
       "errors":      run_errors();
       "scenes":      run_scenes();
+      "plateaus":    run_plateaus();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
 
