--- a/tb/sdm_tb.sv
+++ b/tb/sdm_tb.sv
@@ -353,6 +353,7 @@
   TableSet table_gs64;
   TableSet table_alt;
   TableSet table_edge;
+  TableSet table_round;
   logic [127:0] read_coord [256];
   logic [63:0] read_label [256];
   logic [95:0] vector_words [8192];
@@ -381,6 +382,12 @@
     return {symbol[15:12] ^ 4'h8, symbol[7:4] ^ 4'h8};
   endfunction
 
+  // Rounded to nearest with ties toward plus infinity for both signs, then limited
+  function automatic longint llr_of(longint difference, int scale);
+    longint value = (difference * scale + 2048) >>> 12;
+    return (value > 31) ? 31 : (value < -31) ? -31 : value;
+  endfunction
+
   function automatic void demap(input logic [127:0] coord_word, input logic [63:0] label_word,
                                 input logic [15:0] symbol, input int scale,
                                 output bit valid, output logic [15:0] decision,
@@ -435,14 +442,8 @@
         value = 31;
       else if (!tree_used[b][0])
         value = -31;
-      else begin
-        value = longint'(tree_minimum[b][1] - tree_minimum[b][0]) * scale;
-        value = value >>> 12;
-        if (value > 31)
-          value = 31;
-        if (value < -31)
-          value = -31;
-      end
+      else
+        value = llr_of(tree_minimum[b][1] - tree_minimum[b][0], scale);
       llrs[6*b +: 6] = value[5:0];
     end
   endfunction
@@ -492,7 +493,7 @@
   endfunction
 
   function automatic int read_vectors(string name);
-    string path = {cases_dir, "/vectors_", name, ".hex"};
+    string path = {cases_dir, "/eco1/vectors_", name, ".hex"};
     int count = count_words(path);
     if (count <= 0 || count > 8192) begin
       fail($sformatf("vectors %s: %s is missing or empty", name, path));
@@ -531,6 +532,17 @@
     $display("vectors %s: %0d checked, %0d differ", name, count, mismatches);
   endfunction
 
+  // Worked values of the rounding rule
+  function automatic void check_rounding_rule();
+    longint differences[$] = '{1, -1, 5, -5, 61, -61, 63, -63, -64, 1, 1, -1, -1, -13, -12};
+    int scales[$] = '{2048, 2048, 2048, 2048, 2048, 2048, 2048, 2048, 2022, 2047, 2049, 2047, 2049, 819, 819};
+    longint expected[$] = '{1, 0, 3, -2, 31, -30, 31, -31, -31, 0, 1, 0, -1, -3, -2};
+    foreach (differences[n])
+      if (llr_of(differences[n], scales[n]) != expected[n])
+        fail($sformatf("bench: a difference of %0d at scale %0d gives LLR %0d, the rounding rule gives %0d",
+                       differences[n], scales[n], llr_of(differences[n], scales[n]), expected[n]));
+  endfunction
+
   // SCALE AND OVERRIDE TIMELINES
 
   function automatic void insert_change(ref Change list[$], input Change change);
@@ -2272,18 +2284,10 @@
                      transfer.edge_address, transfer.error, closing_edge));
   endtask
 
-  task automatic test_edge();
-    int count;
-    int first;
-
-    traffic(TRAFFIC_UNIFORM, 100);
-    power_up(60, 10);
-    load_tables(table_edge);
-    copy_tables();
-
-    // The reference vectors, one block of equal scale at a time
-    count = read_vectors("edge");
-    first = 0;
+  // The reference vectors, one block of equal scale at a time
+  task automatic drive_vectors(string name);
+    int count = read_vectors(name);
+    int first = 0;
     while (first < count) begin
       int last = first;
       while (last + 1 < count && vector_words[last + 1][75:64] == vector_words[first][75:64])
@@ -2300,6 +2304,14 @@
     end
     traffic(TRAFFIC_OFF, 0);
     clock_cycles(20);
+  endtask
+
+  task automatic test_edge();
+    traffic(TRAFFIC_UNIFORM, 100);
+    power_up(60, 10);
+    load_tables(table_edge);
+    copy_tables();
+    drive_vectors("edge");
     status_and_noise();
 
     // The estimator with empty regions and far candidates
@@ -2310,6 +2322,14 @@
     traffic(TRAFFIC_UNIFORM, 70);
     clock_cycles(500);
     status_and_noise();
+
+    // Rounding: ties of both signs, differences just off a half, saturation after rounding, empty trees
+    check_rounding_rule();
+    check_vectors("round", table_round);
+    load_tables(table_round);
+    copy_tables();
+    drive_vectors("round");
+    status_and_noise();
     traffic(TRAFFIC_OFF, 0);
     clock_cycles(40);
   endtask
@@ -2896,6 +2916,7 @@
     table_gs64 = read_tables("gs64");
     table_alt = read_tables("alt");
     table_edge = read_tables("edge");
+    table_round = read_tables("eco1/round");
 
     // Symbols from the first edge on
     if (test_name == "powerup" || test_name == "min_resets") begin
