--- a/tb/sdm_tb.sv
+++ b/tb/sdm_tb.sv
@@ -26,6 +26,11 @@
   localparam logic [11:0] ADDR_STATUS = 12'h030;
   localparam logic [11:0] ADDR_NOISE = 12'h034;
   localparam logic [11:0] ADDR_HOST = 12'h038;
+  localparam logic [11:0] ADDR_THRESHOLD = 12'h028;
+
+  localparam int THRESHOLD_RESET = 4095;
+  localparam int THRESHOLD_LEAD = 6;         // LOAD accepted at edge a: symbols sampled from a-6 on see its threshold
+  localparam int CLEAR_LEAD = 4;             // synchronized hresetn falls after clk edge c: symbols from c-4 on see 4095
 
   localparam logic [1:0] IDLE = 2'b00;
   localparam logic [1:0] BUSY = 2'b01;
@@ -133,6 +138,7 @@
     longint lo;                              // first symbol edge that may see the value
     longint hi;                              // first symbol edge that must see it
     int value;
+    bit maybe;                               // a threshold that a reset may have kept from ever loading
   endclass
 
   class CoreReset;
@@ -171,6 +177,7 @@
     Burst burst;
     Change scale_change;
     Change override_change;
+    Change threshold_change;
     logic [191:0] staged;
     bit staged_known;
   endclass
@@ -270,6 +277,8 @@
   Change override_changes[$];
   int scale_base;
   int override_base;
+  Change threshold_changes[$];
+  int threshold_base;
   CoreReset core_resets[$];
   Closure closures[$];
   int generation;
@@ -285,6 +294,8 @@
   bit staging_known [6];
   logic [31:0] config_value;
   bit config_known;
+  logic [11:0] threshold_value;
+  bit threshold_known;
   bit command_maybe_in_flight;
   int noise_state;
   longint snapshot_first;
@@ -354,6 +365,9 @@
   TableSet table_alt;
   TableSet table_edge;
   TableSet table_round;
+  TableSet table_corner;
+  TableSet table_outside;
+  logic [111:0] threshold_words [1024];
   logic [127:0] read_coord [256];
   logic [63:0] read_label [256];
   logic [95:0] vector_words [8192];
@@ -448,6 +462,10 @@
     end
   endfunction
 
+  function automatic bit kept(bit valid, int distance, int threshold);
+    return valid && (distance >> 5) <= threshold;
+  endfunction
+
   function automatic int quotient_of(int mean);
     if (mean == 0)
       return 4095;
@@ -533,6 +551,48 @@
   endfunction
 
   // Worked values of the rounding rule
+  function automatic int read_threshold_vectors();
+    string path = {cases_dir, "/eco2/vectors_threshold.hex"};
+    int count = count_words(path);
+    if (count <= 0 || count > 1024) begin
+      fail($sformatf("threshold vectors: %s is missing or empty", path));
+      return 0;
+    end
+    for (int index = 0; index < 1024; index++)
+      threshold_words[index] = '1;
+    $readmemh(path, threshold_words);
+    for (int index = 0; index < count; index++)
+      if (threshold_words[index] === '1) begin
+        fail($sformatf("threshold vectors: word %0d was not read", index));
+        return 0;
+      end
+    return count;
+  endfunction
+
+  function automatic void check_threshold_vectors(TableSet tables);
+    int count = read_threshold_vectors();
+    int mismatches = 0;
+    int dropped = 0;
+    for (int index = 0; index < count; index++) begin
+      logic [111:0] word = threshold_words[index];
+      logic [15:0] symbol = word[95:80];
+      int region = region_of(symbol);
+      bit valid;
+      logic [15:0] decision;
+      logic [35:0] llrs;
+      int distance;
+      demap(tables.coord[region], tables.label[region], symbol, int'(word[75:64]), valid, decision, llrs, distance);
+      dropped += valid && !kept(valid, distance, int'(word[111:100]));
+      if (kept(valid, distance, int'(word[111:100])) !== word[52] || decision !== word[51:36] || llrs !== word[35:0]) begin
+        mismatches++;
+        fail($sformatf("threshold vectors line %0d: symbol %h, threshold %0d, distance %0d gives %b %h %h, the file says %b %h %h",
+                       index + 2, symbol, word[111:100], distance, kept(valid, distance, int'(word[111:100])), decision,
+                       llrs, word[52], word[51:36], word[35:0]));
+      end
+    end
+    $display("threshold vectors: %0d checked, %0d dropped, %0d differ", count, dropped, mismatches);
+  endfunction
+
   function automatic void check_rounding_rule();
     longint differences[$] = '{1, -1, 5, -5, 61, -61, 63, -63, -64, 1, 1, -1, -1, -13, -12};
     int scales[$] = '{2048, 2048, 2048, 2048, 2048, 2048, 2048, 2048, 2022, 2047, 2049, 2047, 2049, 819, 819};
@@ -589,6 +649,39 @@
     timeline_values(override_changes, override_base, s, first, second, index);
   endfunction
 
+  // The thresholds that the decisions of a symbol sampled at edge s may be compared with. Index names the one
+  // change in progress when the choice is between its old and new value alone.
+  function automatic void threshold_values(longint s, ref int options[$], output int index);
+    int in_progress = 0;
+    bit doubt = 0;
+    options.delete();
+    options.push_back(threshold_base);
+    index = -1;
+    foreach (threshold_changes[i]) begin
+      Change change = threshold_changes[i];
+      if (change.lo > s)
+        break;
+      if (!change.maybe && change.hi <= s) begin
+        options.delete();
+        options.push_back(change.value);
+        in_progress = 0;
+        doubt = 0;
+        index = -1;
+      end else begin
+        bit known = 0;
+        foreach (options[n])
+          known |= options[n] == change.value;
+        if (!known)
+          options.push_back(change.value);
+        in_progress++;
+        doubt |= change.maybe;
+        index = i;
+      end
+    end
+    if (in_progress != 1 || doubt || options.size() != 2)
+      index = -1;
+  endfunction
+
   // Fold changes that no check can reach any more into the base values
   function automatic void prune_timelines(longint s);
     while (scale_changes.size() > 1 && scale_changes[0].hi < s - 2000 && scale_changes[1].hi < s - 2000) begin
@@ -599,6 +692,12 @@
       override_base = override_changes[0].value;
       void'(override_changes.pop_front());
     end
+    for (int i = threshold_changes.size() - 1; i >= 0; i--)
+      if (!threshold_changes[i].maybe && threshold_changes[i].hi < s - 2000 && threshold_changes[i].lo < s - 2000) begin
+        threshold_base = threshold_changes[i].value;
+        threshold_changes = threshold_changes[i+1:$];
+        break;
+      end
   endfunction
 
   // CORE RESETS
@@ -632,6 +731,24 @@
         override_changes[i].hi = reset.cut_edge;
     insert_change(scale_changes, new_change(reset.cut_edge, reset.cut_edge, 256));
     insert_change(override_changes, new_change(reset.cut_edge, reset.cut_edge, 0));
+
+    // The lanes reset their threshold at e4, which the decisions of symbols from e4-7 on would use
+    for (int i = threshold_changes.size() - 1; i >= 0; i--)
+      if (threshold_changes[i].lo >= reset.cut_edge - 7)
+        threshold_changes.delete(i);
+      else if (threshold_changes[i].hi > reset.cut_edge - 7)
+        threshold_changes[i].hi = reset.cut_edge - 7;
+    insert_change(threshold_changes, new_change(reset.cut_edge - 7, reset.cut_edge - 7, THRESHOLD_RESET));
+
+    // The threshold register is 4095 while the core is in reset, and writes to it are ignored then
+    threshold_value = THRESHOLD_RESET;
+    threshold_known = 1;
+  endfunction
+
+  // Called at the hclk edge at which the synchronized hresetn falls. It reaches the lanes through two clk flops,
+  // and they hold 4095 from the third clk edge on. A clk edge at the same instant may count either way.
+  function automatic void host_reset_synced();
+    insert_change(threshold_changes, new_change(edge_count - CLEAR_LEAD, edge_count - CLEAR_LEAD + 1, THRESHOLD_RESET));
   endfunction
 
   function automatic void core_reset_rose();
@@ -879,7 +996,8 @@
   endfunction
 
   // Bit 0: the region's words match the pins, bit 1: its alternative words do
-  function automatic int lane_match(TableSet tables, longint s, int lane, int scale, bit see_dec, bit see_llr);
+  function automatic int lane_match(TableSet tables, longint s, int lane, int scale, int threshold, bit see_dec,
+                                    bit see_llr);
     logic [15:0] symbol = history_sym_data[slot_of(s)][16*lane +: 16];
     int region = region_of(symbol);
     int dec_slot = slot_of(s + DECISION_LATENCY);
@@ -902,7 +1020,8 @@
       else
         demap(tables.alt_coord[region], tables.alt_label[region], symbol, scale, valid, decision, llrs, distance);
       if (see_dec)
-        ok &= (history_dec_valid[dec_slot][lane] === valid) && (history_dec_data[dec_slot][16*lane +: 16] === decision);
+        ok &= (history_dec_valid[dec_slot][lane] === kept(valid, distance, threshold)) &&
+              (history_dec_data[dec_slot][16*lane +: 16] === decision);
       if (see_llr)
         ok &= (history_llr_data[llr_slot][36*lane +: 36] === llrs);
       if (ok)
@@ -911,19 +1030,26 @@
     return result;
   endfunction
 
-  // Bit 0: every lane matches with the first scale, bit 1: with the second
+  // Bit 0: every lane matches with the first scale, bit 1: with the second. Bit n of thresholds_seen: every lane
+  // matches with threshold option n, which all four lanes must share.
   function automatic int source_match(TableSet tables, longint s, int first_scale, int second_scale,
-                                      bit see_dec, bit see_llr);
+                                      ref int thresholds[$], input bit see_dec, input bit see_llr,
+                                      output int thresholds_seen);
     int result = 0;
+    thresholds_seen = 0;
     if (see_llr && !history_llr_valid[slot_of(s + LLR_LATENCY)])
       return 0;
     for (int option = 0; option < 2; option++) begin
       int scale = option ? second_scale : first_scale;
-      bit ok = 1;
-      for (int lane = 0; lane < 4; lane++)
-        ok &= lane_match(tables, s, lane, scale, see_dec, see_llr) != 0;
-      if (ok)
-        result |= 1 << option;
+      foreach (thresholds[n]) begin
+        bit ok = 1;
+        for (int lane = 0; lane < 4; lane++)
+          ok &= lane_match(tables, s, lane, scale, thresholds[n], see_dec, see_llr) != 0;
+        if (ok) begin
+          result |= 1 << option;
+          thresholds_seen |= 1 << n;
+        end
+      end
     end
     if (first_scale == second_scale && result != 0)
       result = 3;
@@ -960,7 +1086,8 @@
     return "";
   endfunction
 
-  function automatic void report_mismatch(longint s, bit see_dec, bit see_llr, int first_scale, int second_scale);
+  function automatic void report_mismatch(longint s, bit see_dec, bit see_llr, int first_scale, int second_scale,
+                                          int threshold);
     int ambiguous[$];
     bit running;
     int source = -1;
@@ -995,16 +1122,18 @@
       int distance;
       demap(bursts[source].tables.coord[region], bursts[source].tables.label[region], symbol, first_scale,
             valid, decision, llrs, distance);
+      valid = kept(valid, distance, threshold);
       if ((see_dec && (history_dec_valid[dec_slot][lane] !== valid || history_dec_data[dec_slot][16*lane +: 16] !== decision)) ||
           (see_llr && history_llr_data[llr_slot][36*lane +: 36] !== llrs))
-        fail($sformatf("symbol sampled at edge %0d, lane %0d, %h in region %0d (copy %0d, scale %0d or %0d): expected decision %b %h, LLRs %h; got %b %h at edge %0d, LLRs %h at edge %0d",
-                       s, lane, symbol, region, bursts[source].number, first_scale, second_scale, valid, decision, llrs,
+        fail($sformatf("symbol sampled at edge %0d, lane %0d, %h in region %0d (copy %0d, scale %0d or %0d, threshold %0d, distance %0d): expected decision %b %h, LLRs %h; got %b %h at edge %0d, LLRs %h at edge %0d",
+                       s, lane, symbol, region, bursts[source].number, first_scale, second_scale, threshold, distance,
+                       valid, decision, llrs,
                        history_dec_valid[dec_slot][lane], history_dec_data[dec_slot][16*lane +: 16], s + DECISION_LATENCY,
                        history_llr_data[llr_slot][36*lane +: 36], s + LLR_LATENCY));
     end
   endfunction
 
-  function automatic void settle_alternatives(int source, longint s, int scale, bit see_dec, bit see_llr);
+  function automatic void settle_alternatives(int source, longint s, int scale, int threshold, bit see_dec, bit see_llr);
     TableSet tables = bursts[source].tables;
     for (int lane = 0; lane < 4; lane++) begin
       int region = region_of(history_sym_data[slot_of(s)][16*lane +: 16]);
@@ -1013,7 +1142,7 @@
       logic [63:0] alt_label_word;
       if (!tables.has_alt[region])
         continue;
-      result = lane_match(tables, s, lane, scale, see_dec, see_llr);
+      result = lane_match(tables, s, lane, scale, threshold, see_dec, see_llr);
       if (result == 3 || result == 0)
         continue;
       alt_coord_word = tables.alt_coord[region];
@@ -1024,13 +1153,23 @@
     end
   endfunction
 
-  // The estimator counts what the lanes decided, so a wrong decision does not shift its windows too
-  function automatic void count_observed(longint s);
+  // The estimator counts what the lanes decided, so a wrong decision does not shift its windows too. A decision
+  // that the threshold dropped still counts, with the nearest candidate that dec_data shows.
+  function automatic void count_observed(longint s, TableSet tables);
     int dec_slot = slot_of(s + DECISION_LATENCY);
     int valid_lanes = 0;
     longint distance_sum = 0;
-    for (int lane = 0; lane < 4; lane++)
-      if (history_dec_valid[dec_slot][lane]) begin
+    for (int lane = 0; lane < 4; lane++) begin
+      bit found = history_dec_valid[dec_slot][lane];
+      if (!found && tables != null) begin
+        logic [15:0] symbol = history_sym_data[slot_of(s)][16*lane +: 16];
+        int region = region_of(symbol);
+        logic [15:0] decision;
+        logic [35:0] llrs;
+        int distance;
+        demap(tables.coord[region], tables.label[region], symbol, 256, found, decision, llrs, distance);
+      end
+      if (found) begin
         logic [15:0] symbol = history_sym_data[slot_of(s)][16*lane +: 16];
         logic [15:0] decision = history_dec_data[dec_slot][16*lane +: 16];
         int delta_i = $signed(symbol[15:8]) - $signed(decision[15:8]);
@@ -1038,6 +1177,7 @@
         valid_lanes++;
         distance_sum += delta_i * delta_i + delta_q * delta_q;
       end
+    end
     count_decisions(s, valid_lanes, distance_sum);
   endfunction
 
@@ -1070,6 +1210,11 @@
     int scale_index;
     int cached_source[$];
     int cached_result[$];
+    int cached_thresholds[$];
+    int thresholds[$];
+    int threshold_index;
+    int threshold_seen = 0;
+    int threshold_chosen;
 
     apply_resets(s);
     prune_timelines(s);
@@ -1095,6 +1240,7 @@
 
     // Every start of the bursts in doubt that agrees with the pins
     scale_values(s, scale_first, scale_second, scale_index);
+    threshold_values(s, thresholds, threshold_index);
     prepare_classes(s, ambiguous);
     foreach (ambiguous[n])
       classes_seen.push_back(0);
@@ -1111,11 +1257,16 @@
             if (cached_source[n] == source)
               found = n;
           if (found < 0) begin
+            int seen;
             cached_source.push_back(source);
-            cached_result.push_back(source_match(bursts[source].tables, s, scale_first, scale_second, see_dec, see_llr));
+            cached_result.push_back(source_match(bursts[source].tables, s, scale_first, scale_second, thresholds,
+                                                 see_dec, see_llr, seen));
+            cached_thresholds.push_back(seen);
             found = cached_source.size() - 1;
           end
           result = cached_result[found];
+          if (result != 0)
+            threshold_seen |= cached_thresholds[found];
         end
         if (result != 0) begin
           survivors++;
@@ -1132,9 +1283,9 @@
     end while (next_combination(ambiguous));
 
     if (survivors == 0) begin
-      report_mismatch(s, see_dec, see_llr, scale_first, scale_second);
+      report_mismatch(s, see_dec, see_llr, scale_first, scale_second, thresholds[thresholds.size() - 1]);
       if (see_dec && see_llr && history_llr_valid[slot_of(llr_edge)]) begin
-        count_observed(s);
+        count_observed(s, null);
         dec_loaded_edge = dec_edge;
         llr_loaded_edge = llr_edge;
       end
@@ -1164,10 +1315,26 @@
         fail($sformatf("the scale went back to %0d at the symbol sampled at edge %0d after %0d was in use",
                        scale_first, s, scale_second));
     end
-    settle_alternatives(agreed_source, s, (scale_seen == 2) ? scale_second : scale_first, see_dec, see_llr);
+    // The threshold in use tells when a LOAD reached the lanes
+    if (threshold_index >= 0 && see_dec) begin
+      Change change = threshold_changes[threshold_index];
+      if (threshold_seen == 2)
+        change.hi = smaller(change.hi, s);
+      else if (threshold_seen == 1)
+        change.lo = larger(change.lo, s + 1);
+      if (change.lo > change.hi)
+        fail($sformatf("the threshold went back to %0d at the symbol sampled at edge %0d after %0d was in use",
+                       thresholds[0], s, thresholds[1]));
+    end
+    threshold_chosen = thresholds[0];
+    for (int n = thresholds.size() - 1; n >= 0; n--)
+      if (threshold_seen & (1 << n))
+        threshold_chosen = thresholds[n];
+    settle_alternatives(agreed_source, s, (scale_seen == 2) ? scale_second : scale_first, threshold_chosen, see_dec,
+                        see_llr);
 
     if (see_dec)
-      count_observed(s);
+      count_observed(s, bursts[agreed_source].tables);
   endfunction
 
   // HOST REGISTER CHECKS
@@ -1265,7 +1432,7 @@
     if (transfer.size != 3'b010 || transfer.address[1:0] != 2'b00)
       return KIND_BAD;
     case (transfer.address)
-      12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, ADDR_CONFIG:
+      12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, ADDR_CONFIG, ADDR_THRESHOLD:
         return KIND_REGISTER;
       ADDR_COMMIT, ADDR_COPY, ADDR_LOAD:
         return transfer.write ? KIND_COMMAND : KIND_REGISTER;
@@ -1316,6 +1483,10 @@
           transfer.scale_change = new_change(transfer.edge_address - LLR_LATENCY, FAR, config_value[11:0]);
           insert_change(scale_changes, transfer.scale_change);
         end
+        if (!threshold_known)
+          fail("bench: LOAD with THRESHOLD unknown to the bench");
+        transfer.threshold_change = new_change(transfer.edge_address - THRESHOLD_LEAD, FAR, threshold_value);
+        insert_change(threshold_changes, transfer.threshold_change);
       end
       ADDR_COMMIT: begin
         transfer.staged = {staging[5], staging[4], staging[3], staging[2], staging[1], staging[0]};
@@ -1350,8 +1521,12 @@
             drop_change(scale_changes, transfer.scale_change);
           if (transfer.override_change != null)
             drop_change(override_changes, transfer.override_change);
+          if (transfer.threshold_change != null)
+            drop_change(threshold_changes, transfer.threshold_change);
         end else if (!cut_between(transfer.edge_address, last_edge + 1)) begin
           fail("bench: a LOAD in doubt is left without a core reset after it");
+        end else if (transfer.threshold_change != null) begin
+          transfer.threshold_change.maybe = 1;
         end
       end
       ADDR_COMMIT:
@@ -1416,6 +1591,13 @@
         end else if (transfer.address == ADDR_CONFIG) begin
           config_value = transfer.data;
           config_known = 1;
+        end else if (transfer.address == ADDR_THRESHOLD) begin
+          if (core_reset_high_throughout(transfer.time_address - 40, transfer.time_end)) begin
+            threshold_value = transfer.data[11:0];
+            threshold_known = 1;
+          end else if (!core_reset_low_throughout(transfer.time_end - 1, transfer.time_end)) begin
+            threshold_known = 0;
+          end
         end
         command_maybe_in_flight = 0;
         return;
@@ -1428,7 +1610,7 @@
         ADDR_CONFIG:
           if (config_known && (read_data[16] !== config_value[16] || read_data[11:0] !== config_value[11:0]))
             fail($sformatf("CONFIG reads %h, %h was written", read_data, config_value));
-        ADDR_COMMIT, ADDR_COPY, ADDR_LOAD:
+        ADDR_COMMIT, ADDR_COPY, ADDR_LOAD, ADDR_THRESHOLD:
           if (read_data !== '0)
             fail($sformatf("write-only register at %h reads %h", transfer.address, read_data));
         ADDR_HOST:
@@ -1471,6 +1653,8 @@
           transfer.override_change.hi = smaller(transfer.override_change.hi, transfer.edge_end + 1);
         if (transfer.scale_change != null)
           transfer.scale_change.hi = smaller(transfer.scale_change.hi, transfer.edge_end + 1);
+        if (transfer.threshold_change != null)
+          transfer.threshold_change.hi = smaller(transfer.threshold_change.hi, transfer.edge_end - THRESHOLD_LEAD);
       end
       ADDR_COMMIT: begin
         if (!transfer.staged_known)
@@ -1493,6 +1677,30 @@
     endcase
   endfunction
 
+  // A LOAD cut off by hresetn may or may not run. The bench issues one only when it repeats the scale and override
+  // in force, so that only its threshold is in doubt, and the lanes' clear ends that doubt.
+  function automatic void load_cut_off(Transfer transfer);
+    Change changes[2] = '{transfer.scale_change, transfer.override_change};
+    for (int n = 0; n < 2; n++) begin
+      int first;
+      int second;
+      int index;
+      if (changes[n] == null)
+        continue;
+      if (n == 0) begin
+        drop_change(scale_changes, changes[n]);
+        scale_values(edge_count + 100, first, second, index);
+      end else begin
+        drop_change(override_changes, changes[n]);
+        override_values(edge_count + 100, first, second, index);
+      end
+      if (first != second || first != changes[n].value)
+        fail("bench: a LOAD cut off by hresetn must repeat the scale and override in force");
+    end
+    if (transfer.threshold_change != null)
+      transfer.threshold_change.maybe = 1;
+  endfunction
+
   // A transfer that hresetn cut off
   function automatic void abort_transfer(Transfer transfer);
     transfer.aborted = 1;
@@ -1504,7 +1712,7 @@
     case (kind_of(transfer))
       KIND_COMMAND:
         if (transfer.address == ADDR_LOAD)
-          fail("bench: a LOAD cut off by hresetn is not modelled");
+          load_cut_off(transfer);
         else
           command_in_doubt(transfer, 0, edge_count + 16);
       KIND_REGISTER:
@@ -1512,6 +1720,8 @@
           staging_known[transfer.address[4:2]] = 0;
         else if (transfer.write && transfer.address == ADDR_CONFIG)
           config_known = 0;
+        else if (transfer.write && transfer.address == ADDR_THRESHOLD)
+          threshold_known = 0;
       default: ;
     endcase
   endfunction
@@ -1715,6 +1925,8 @@
         low_edges++;
         if (low_edges < 16)
           reset_readyout[low_edges] = sampled_readyout;
+        if (low_edges == 2)
+          host_reset_synced();
         if (low_edges >= 4 && sampled_readyout !== 1'b1)
           fail($sformatf("hreadyout is %b with hresetn low for %0d edges", sampled_readyout, low_edges));
       end else begin
@@ -1967,6 +2179,33 @@
     command(1, ADDR_LOAD, $urandom, transfer);
   endtask
 
+  task automatic load_threshold(int threshold, bit enable, int scale_value, output Transfer transfer);
+    host_write(ADDR_THRESHOLD, ($urandom & 32'hFFFF_F000) | 32'(threshold));
+    host_write(ADDR_CONFIG, ($urandom & 32'hFFFE_F000) | (32'(enable) << 16) | 32'(scale_value[11:0]));
+    wait_scale_quiet();
+    command(1, ADDR_LOAD, $urandom, transfer);
+  endtask
+
+  // A LOAD that also changes the override scale shows its accept edge a: the scale applies from the symbol
+  // sampled at a-7 and the threshold from a-6.
+  task automatic check_switch(Transfer transfer);
+    Change scale_change = transfer.scale_change;
+    Change threshold_change = transfer.threshold_change;
+    clock_cycles(LLR_LATENCY + 30);
+    if (scale_change == null || threshold_change == null) begin
+      fail("bench: a switch is checked on a LOAD without a scale or threshold");
+    end else if (scale_change.lo != scale_change.hi || threshold_change.lo != threshold_change.hi) begin
+      fail($sformatf("bench: the LOAD issued at edge %0d left the scale between edges %0d and %0d and the threshold between %0d and %0d",
+                     transfer.edge_address, scale_change.lo, scale_change.hi, threshold_change.lo, threshold_change.hi));
+    end else if (threshold_change.lo != scale_change.lo + 1) begin
+      fail($sformatf("the LOAD issued at edge %0d switched the scale from the symbol sampled at edge %0d and the threshold from %0d",
+                     transfer.edge_address, scale_change.lo, threshold_change.lo));
+    end else begin
+      $display("LOAD issued at edge %0d: threshold %0d from the symbol sampled at edge %0d, scale %0d from edge %0d",
+               transfer.edge_address, threshold_change.value, threshold_change.lo, scale_change.value, scale_change.lo);
+    end
+  endtask
+
   task automatic clock_cycles(int count);
     repeat (count)
       @(posedge clk);
@@ -2238,6 +2477,17 @@
     clock_cycles(700);
     status_and_noise();
 
+    // Decisions that the threshold drops still reach the estimator
+    host_write(ADDR_THRESHOLD, 0);
+    load_config(0, 0);
+    noise_tenths = 60;
+    clock_cycles(900);
+    status_and_noise();
+    host_write(ADDR_THRESHOLD, 2);
+    load_config(0, 0);
+    clock_cycles(600);
+    status_and_noise();
+
     // Override on when a window closes and off before its quotient is due: the override scale stays
     load_config(1, 5);
     close_window_before_load(0);
@@ -2306,6 +2556,29 @@
     clock_cycles(20);
   endtask
 
+  // The threshold vectors, one block of equal threshold and scale at a time
+  task automatic drive_threshold_vectors();
+    int count = read_threshold_vectors();
+    int first = 0;
+    while (first < count) begin
+      int last = first;
+      while (last + 1 < count && threshold_words[last + 1][111:64] == threshold_words[first][111:64])
+        last++;
+      traffic(TRAFFIC_OFF, 0);
+      host_write(ADDR_THRESHOLD, 32'(threshold_words[first][111:100]));
+      load_config(1, threshold_words[first][75:64]);
+      vector_symbols.delete();
+      for (int index = first; index <= last; index++)
+        vector_symbols.push_back(threshold_words[index][95:80]);
+      vector_next = 0;
+      traffic(TRAFFIC_VECTORS, 100);
+      clock_cycles((last - first + 4) / 4);
+      first = last + 1;
+    end
+    traffic(TRAFFIC_OFF, 0);
+    clock_cycles(20);
+  endtask
+
   task automatic test_edge();
     traffic(TRAFFIC_UNIFORM, 100);
     power_up(60, 10);
@@ -2330,6 +2603,18 @@
     copy_tables();
     drive_vectors("round");
     status_and_noise();
+
+    // Decision threshold: the farthest distance kept and the nearest dropped at thresholds over the whole range
+    check_threshold_vectors(table_corner);
+    load_tables(table_corner);
+    copy_tables();
+
+    // THRESHOLD not written since power-up, so every distance up to 130,050 is kept
+    load_config(1, 256);
+    traffic(TRAFFIC_UNIFORM, 100);
+    clock_cycles(300);
+    drive_threshold_vectors();
+    status_and_noise();
     traffic(TRAFFIC_OFF, 0);
     clock_cycles(40);
   endtask
@@ -2338,10 +2623,11 @@
     Transfer transfers[$];
     Transfer transfer;
     logic [2:0] sizes[$] = '{3'b000, 3'b001, 3'b011, 3'b100, 3'b101, 3'b110, 3'b111};
-    logic [11:0] unmapped[$] = '{12'h028, 12'h02C, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'hFFC};
+    logic [11:0] unmapped[$] = '{12'h02C, 12'h03C, 12'h040, 12'h044, 12'h100, 12'h7FC, 12'hFFC};
     logic [11:0] misaligned[$] = '{12'h001, 12'h002, 12'h003, 12'h019, 12'h01D, 12'h025, 12'h031};
     logic [11:0] readable[$] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, ADDR_CONFIG,
-                                 ADDR_COMMIT, ADDR_COPY, ADDR_LOAD, ADDR_HOST, ADDR_NOISE};
+                                 ADDR_COMMIT, ADDR_COPY, ADDR_LOAD, ADDR_HOST, ADDR_NOISE, ADDR_THRESHOLD};
+    logic [11:0] writable[$] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, ADDR_CONFIG, ADDR_THRESHOLD};
 
     traffic(TRAFFIC_UNIFORM, 100);
     power_up(60, 10);
@@ -2355,7 +2641,7 @@
     // Back-to-back writes and reads
     for (int n = 0; n < 80; n++) begin
       if ($urandom_range(1))
-        transfers.push_back(queue_transfer(1, ($urandom_range(1) ? ADDR_CONFIG : 12'(4 * $urandom_range(5))), $urandom));
+        transfers.push_back(queue_transfer(1, writable[$urandom_range(writable.size() - 1)], $urandom));
       else
         transfers.push_back(queue_transfer(0, readable[$urandom_range(readable.size() - 1)], '0));
     end
@@ -2434,7 +2720,7 @@
       else
         void'(queue_transfer(0, ADDR_STATUS, '0));
       void'(queue_transfer(0, ADDR_HOST, '0));
-      void'(queue_transfer(1, 12'h010, $urandom));
+      void'(queue_transfer(1, (round % 2) ? ADDR_THRESHOLD : 12'h010, $urandom));
       transfer = queue_transfer(0, ADDR_HOST, '0);
       wait_transfer(transfer);
       if (round == 0)
@@ -2442,11 +2728,15 @@
     end
     copy_tables();
 
-    // CONFIG fields
+    // CONFIG fields, and THRESHOLD reads zero also in the address phase right after its write
     host_write(ADDR_CONFIG, 32'hFFFF_FFFF);
     void'(queue_transfer(0, ADDR_CONFIG, '0));
     host_write(ADDR_CONFIG, 32'h0000_0000);
     void'(queue_transfer(0, ADDR_CONFIG, '0));
+    void'(queue_transfer(1, ADDR_THRESHOLD, 32'hFFFF_FFFF));
+    void'(queue_transfer(0, ADDR_THRESHOLD, '0));
+    void'(queue_transfer(1, ADDR_THRESHOLD, THRESHOLD_RESET));
+    void'(queue_transfer(0, ADDR_THRESHOLD, '0));
     status_and_noise();
     clock_cycles(200);
     traffic(TRAFFIC_OFF, 0);
@@ -2542,6 +2832,53 @@
     copy_tables();
     clock_cycles(300);
     status_and_noise();
+
+    // rst_n after a threshold update: the threshold register returns to 4095, so the lanes keep 4095 over the next
+    // LOAD too
+    load_tables(table_outside);
+    copy_tables();
+    load_threshold(0, 1, 1 + $urandom_range(4000), transfer);
+    clock_cycles(100 + $urandom_range(100));
+    pulse_core_reset(CORE_RESET_MINIMUM + $urandom_range(12));
+    wait_core_ready();
+    copy_tables();
+    clock_cycles(300);
+    load_config(1, 1 + $urandom_range(4000));
+    clock_cycles(200);
+    load_threshold(0, 1, 1 + $urandom_range(4000), transfer);
+    clock_cycles(200);
+
+    // rst_n during a threshold update
+    begin
+      bit reset_done = 0;
+      host_write(ADDR_THRESHOLD, 9);
+      host_write(ADDR_CONFIG, 32'h0001_0000 | 32'($urandom_range(4095)));
+      wait_scale_quiet();
+      transfer = queue_transfer(1, ADDR_LOAD, $urandom);
+      fork
+        begin
+          while (!transfer.issued)
+            @(posedge clk);
+          clock_cycles($urandom_range(12));
+          pulse_core_reset(CORE_RESET_MINIMUM + $urandom_range(12));
+          reset_done = 1;
+        end
+      join_none
+      wait_transfer(transfer);
+      while (!reset_done)
+        @(posedge hclk);
+      if (transfer.error)
+        $display("core_reset: the LOAD of threshold 9 was refused, the reset fell after edge %0d",
+                 core_resets[core_resets.size() - 1].fall_edge);
+      else
+        $display("core_reset: the LOAD of threshold 9 ended OKAY, the reset fell after edge %0d",
+                 core_resets[core_resets.size() - 1].fall_edge);
+    end
+    wait_core_ready();
+    copy_tables();
+    clock_cycles(300);
+    load_threshold(9, 1, 1 + $urandom_range(4000), transfer);
+    clock_cycles(200);
     traffic(TRAFFIC_OFF, 0);
     clock_cycles(40);
   endtask
@@ -2636,6 +2973,42 @@
       @(posedge hclk);
     recover_core(1, 1 + $urandom_range(4000));
     clock_cycles(300);
+
+    // hresetn after a threshold update: the lanes return to 4095 until the next LOAD, which takes the register's
+    // value again
+    load_tables(table_outside);
+    copy_tables();
+    load_threshold(0, 1, 1 + $urandom_range(4000), transfer);
+    clock_cycles(100 + $urandom_range(100));
+    pulse_host_reset(HOST_RESET_MINIMUM + $urandom_range(4));
+    clock_cycles(200);
+    load_config(1, 1 + $urandom_range(4000));
+    clock_cycles(200);
+
+    // hresetn during a threshold update, with the scale and override in force, so that only the threshold changes
+    load_threshold(0, 1, 1 + $urandom_range(4000), transfer);
+    clock_cycles(50);
+    host_write(ADDR_THRESHOLD, 3);
+    wait_scale_quiet();
+    transfer = queue_transfer(1, ADDR_LOAD, $urandom);
+    host_reset_during(transfer, $urandom_range(4), HOST_RESET_MINIMUM + $urandom_range(3));
+    if (transfer.aborted)
+      $display("host_reset: the LOAD of threshold 3 was cut off");
+    else
+      $display("host_reset: the LOAD of threshold 3 had ended");
+    clock_cycles(300);
+    load_config(1, 1 + $urandom_range(4000));
+    clock_cycles(200);
+
+    // A LOAD issued in the first cycles after hresetn reaches the lanes
+    host_write(ADDR_THRESHOLD, 5);
+    traffic(TRAFFIC_OFF, 0);
+    clock_cycles(60);
+    pulse_host_reset(HOST_RESET_MINIMUM + $urandom_range(4));
+    transfer = queue_transfer(1, ADDR_LOAD, $urandom);
+    wait_transfer(transfer);
+    traffic(TRAFFIC_UNIFORM, 100);
+    clock_cycles(200);
     traffic(TRAFFIC_OFF, 0);
     clock_cycles(40);
     status_and_noise();
@@ -2770,6 +3143,51 @@
     status_and_noise();
   endtask
 
+  task automatic test_threshold();
+    Transfer transfer;
+    Transfer held;
+    int thresholds[$] = '{0, 4095, 0, 100, 0, 18, 0};
+    int scales[$] = '{4000, 256, 3500, 512, 3000, 300, 2800};
+
+    // Software that never writes THRESHOLD
+    traffic(TRAFFIC_UNIFORM, 100);
+    power_up(60, 10);
+    load_tables(table_outside);
+    copy_tables();
+    load_config(1, 256);
+    clock_cycles(300);
+
+    // Switches in mid-traffic. Every decision of this table has 36 <= d <= 457, so a threshold of 0 drops it in
+    // every lane and one of 14 or more keeps it. Every step changes the scale as well.
+    foreach (thresholds[n]) begin
+      load_threshold(thresholds[n], 1, scales[n], transfer);
+      check_switch(transfer);
+      clock_cycles($urandom_range(100));
+    end
+
+    // A THRESHOLD write behind a LOAD is held until the LOAD has ended, so the LOAD carries the old value
+    host_write(ADDR_THRESHOLD, 18);
+    host_write(ADDR_CONFIG, 32'h0001_0000 | 32'd700);
+    wait_scale_quiet();
+    transfer = queue_transfer(1, ADDR_LOAD, $urandom);
+    held = queue_transfer(1, ADDR_THRESHOLD, 32'd0);
+    wait_transfer(held);
+    if (transfer.error || held.error || held.waits == 0)
+      fail($sformatf("THRESHOLD write behind a LOAD: LOAD response %b, write response %b after %0d wait states",
+                     transfer.error, held.error, held.waits));
+    check_switch(transfer);
+    host_write(ADDR_CONFIG, 32'h0001_0000 | 32'd3000);
+    wait_scale_quiet();
+    command(1, ADDR_LOAD, $urandom, transfer);
+    check_switch(transfer);
+    load_threshold(THRESHOLD_RESET, 1, 300, transfer);
+    check_switch(transfer);
+    clock_cycles(100);
+    traffic(TRAFFIC_OFF, 0);
+    clock_cycles(40);
+    status_and_noise();
+  endtask
+
   // RUN
 
   task automatic finish_run();
@@ -2855,6 +3273,9 @@
     shadow = new();
     scale_base = 256;
     override_base = 0;
+    threshold_base = THRESHOLD_RESET;
+    threshold_value = THRESHOLD_RESET;
+    threshold_known = 1;
     generation = 0;
     window_count = 0;
     window_sum = 0;
@@ -2917,6 +3338,8 @@
     table_alt = read_tables("alt");
     table_edge = read_tables("edge");
     table_round = read_tables("eco1/round");
+    table_corner = read_tables("eco2/corner");
+    table_outside = read_tables("eco2/outside");
 
     // Symbols from the first edge on
     if (test_name == "powerup" || test_name == "min_resets") begin
@@ -2946,6 +3369,7 @@
       "host_reset": test_host_reset();
       "handshake": test_handshake();
       "min_resets": test_min_resets();
+      "threshold": test_threshold();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/design.json
+++ b/design.json
@@ -64,7 +64,7 @@
       "+test=ahb +seed=5",
       "+test=powerup +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
       "+test=core_reset +seed=7",
-      "+test=core_reset +seed=12",
+      "+test=threshold +seed=12",
       "+test=host_reset +seed=8",
       "+test=handshake +seed=9",
       "+test=handshake +seed=10",
--- a/designs/sdm_lane.json
+++ b/designs/sdm_lane.json
@@ -52,7 +52,7 @@
       "+test=ahb +seed=5",
       "+test=powerup +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
       "+test=core_reset +seed=7",
-      "+test=core_reset +seed=12",
+      "+test=threshold +seed=12",
       "+test=host_reset +seed=8",
       "+test=handshake +seed=9",
       "+test=handshake +seed=10",
