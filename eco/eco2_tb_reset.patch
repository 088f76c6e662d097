Release 1.4.1 change of the testbench, applied with patch -p1 to a copy of tb/ in the build folder
after release 1.4's (eco/eco2_tb.patch). It mends a race in the core reset run (+test=reset_core):
after the core reset the run writes BB_SC_N and expects every drop refused until the next BB_SCs
reaches the credit engine, but a BB_SCs sent up to about 20 ns before the write's bus response
reaches the engine after the write has taken effect in the core, sets SEEN as the interface
specification (sections 8.4 and 13) says, and the engine then rightly grants drops that the run
expected refused (run 24). The run now reads SEEN once such a BB_SCs has had time to arrive and,
where it is set, writes BB_SC_N again, up to four times, failing if SEEN is read after the refusal
window opened or is set after every write. Every refusal check stays as it was; the new checks
are added.

--- a/tb/aardwolf_jam_tb.sv
+++ b/tb/aardwolf_jam_tb.sv
@@ -2093,10 +2093,31 @@
         setup_links(6, 32, 32);
         sb[0].config_to[0] = $realtime + 100.0;
         sb[1].config_to[0] = $realtime + 100.0;
-        // BB_SC_N written: refused again until the next BB_SCs
-        for (int p = 0; p < 2; p++) begin
-          refuse_watch[p] = 1;
-          refuse_from[p] = $realtime;
+        // BB_SC_N written: refused again until the next BB_SCs. The write
+        // takes effect in the core before its AHB response, and a BB_SCs
+        // reaches the engine some 20 ns after the port sent it, so a BB_SCs
+        // sent shortly before refuse_from can be the first one after the write.
+        // SEEN_SCS, read once such a BB_SCs has reached the engine and before
+        // the first frame that the watch checks, tells whether one was; BB_SC_N
+        // is then written again, with the watch off while the write is in flight.
+        for (int attempt = 0; ; attempt++) begin
+          for (int p = 0; p < 2; p++) begin
+            refuse_watch[p] = 1;
+            refuse_from[p] = $realtime;
+          end
+          #30;
+          reg_read(REG_SEEN, data);
+          if ($realtime >= refuse_from[0] + 60.0)
+            fail("SEEN read after the BB_SC_N write ended after the refusal window opened");
+          if (!(data[0] && refuse_watch[0]) && !(data[2] && refuse_watch[1]))
+            break;
+          if (attempt == 3) begin
+            fail("a BB_SCs followed each of four BB_SC_N writes at once");
+            break;
+          end
+          refuse_watch = '{0, 0};
+          reg_write(REG_BB_SC_N, 32'd6);
+          engine.set_bb_sc_n(6);
         end
       end
       #300;
