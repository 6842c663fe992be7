diff -ruN a/tb/hb_tb_model_pkg.sv b/tb/hb_tb_model_pkg.sv
--- a/tb/hb_tb_model_pkg.sv
+++ b/tb/hb_tb_model_pkg.sv
@@ -265,11 +265,12 @@
     return config_state.rows[(step + LAYER_TWO_ROW_OFFSET) % SLOT_CYCLES][128 + 8*lane +: 8];
   endfunction
 
-  // both layers and the argmax, returned as {class, logit}
-  function automatic logic [35:0] classify(logic [127:0] feature, mlp_config_t config_state);
+  // both layers and the argmax, returned as {tie, class, logit}
+  function automatic logic [36:0] classify(logic [127:0] feature, mlp_config_t config_state);
     logic signed [31:0] accumulator [OUTPUTS];
     logic [7:0] hidden [OUTPUTS];
     int best;
+    int equal_count;
 
     for (int o = 0; o < OUTPUTS; o++) begin
       accumulator[o] = config_state.bias1[o];
@@ -292,11 +293,19 @@
         best = o;
       end
     end
-    return {4'(best), accumulator[best]};
+
+    // tie when another class has the same 32 bits
+    equal_count = 0;
+    for (int o = 0; o < OUTPUTS; o++) begin
+      if (accumulator[o] == accumulator[best]) begin
+        equal_count++;
+      end
+    end
+    return {equal_count >= 2, 4'(best), accumulator[best]};
   endfunction
 
-  function automatic logic [63:0] result_word(logic [63:0] packet, logic [35:0] class_logit);
-    return {packet[51:36], 12'b0, class_logit};
+  function automatic logic [63:0] result_word(logic [63:0] packet, logic [36:0] tie_class_logit);
+    return {packet[51:36], 11'b0, tie_class_logit};
   endfunction
 
 endpackage
diff -ruN a/tb/hornbill_occ_reset_tb.sv b/tb/hornbill_occ_reset_tb.sv
--- a/tb/hornbill_occ_reset_tb.sv
+++ b/tb/hornbill_occ_reset_tb.sv
@@ -178,7 +178,7 @@
       fail($sformatf("first result %h, expected tag c0de", result));
     end
 
-    // zero rows and zero biases give class 0 and logit 0
+    // zero rows and biases tie all 16 logits at 0, which sets the tie bit
     for (int row = 0; row < SLOT_CYCLES; row++) begin
       for (int part = 0; part < 8; part++) begin
         send_packet(weight_packet(row, part, 32'h0));
@@ -187,8 +187,8 @@
     query = query_packet(16'h5EED, 12'h03F, 12'h000, 12'h041);
     send_packet(query);
     take_result(result);
-    if (result !== {16'h5EED, 48'h0}) begin
-      fail($sformatf("second result %h, expected 5eed000000000000", result));
+    if (result !== {16'h5EED, 11'h0, 1'b1, 36'h0}) begin
+      fail($sformatf("second result %h, expected 5eed001000000000", result));
     end
     repeat (20) @(negedge clk);
 
diff -ruN a/tb/hornbill_occ_tb.sv b/tb/hornbill_occ_tb.sv
--- a/tb/hornbill_occ_tb.sv
+++ b/tb/hornbill_occ_tb.sv
@@ -438,9 +438,10 @@
     if (entry.unknown) begin
       results_unchecked++;
     end else if (data !== entry.result) begin
-      fail($sformatf("tag %h: expected tag %h class %0d logit %0d, got tag %h class %0d logit %0d (bits 47:36 %h)",
-                     entry.packet[51:36], entry.result[63:48], entry.result[35:32], $signed(entry.result[31:0]),
-                     data[63:48], data[35:32], $signed(data[31:0]), data[47:36]));
+      fail($sformatf("tag %h: expected tag %h class %0d tie %b logit %0d, got tag %h class %0d tie %b logit %0d (bits 47:37 %h)",
+                     entry.packet[51:36], entry.result[63:48], entry.result[35:32], entry.result[36],
+                     $signed(entry.result[31:0]), data[63:48], data[35:32], data[36], $signed(data[31:0]),
+                     data[47:37]));
     end else begin
       results_checked++;
     end
@@ -1527,7 +1528,242 @@
     send_logits(logits);
   endtask
 
-  // every compare node at every bit position
+  // distinct logits below a floor
+  function automatic logic [OUTPUTS-1:0][31:0] spread(logic [31:0] floor_value);
+    logic [OUTPUTS-1:0][31:0] logits;
+    for (int o = 0; o < OUTPUTS; o++) begin
+      logits[o] = floor_value - 32'd1 - 32'(o);
+    end
+    return logits;
+  endfunction
+
+  // lowest class of the block of 2^level classes that holds a class
+  function automatic int block_base(int class_index, int level);
+    return (class_index >> level) << level;
+  endfunction
+
+  // level of the node at which two classes meet
+  function automatic int meet_level(int first, int second);
+    int level;
+    level = 1;
+    while (block_base(first, level) != block_base(second, level)) begin
+      level++;
+    end
+    return level;
+  endfunction
+
+  // a random class that meets the given one first at a node of the level
+  function automatic int partner_at(int class_index, int level);
+    int span;
+    span = 1 << (level - 1);
+    return (block_base(class_index, level - 1) ^ span) + random_below(span);
+  endfunction
+
+  // Each pair of classes ties for the maximum, then ties again below a
+  // winner that meets the pair's node at a higher level, where the losing
+  // side's tie must be dropped. A case takes one of four pairs of a maximum
+  // and a lower logit.
+  task automatic send_tie_cases();
+    logic [31:0] tops [4] = '{32'd100, 32'h7FFF_FFFF, 32'h0000_0000, 32'h8000_0040};
+    logic [31:0] lows [4] = '{32'd50, 32'h7FFF_FFFE, 32'hFFFF_FFFF, 32'h8000_0020};
+    logic [OUTPUTS-1:0][31:0] logits;
+
+    // each pair, tied for the maximum and tied below a winner
+    for (int first = 0; first < OUTPUTS; first++) begin
+      for (int second = first + 1; second < OUTPUTS; second++) begin
+        int values;
+        int level;
+        values = random_below(4);
+        logits = spread(tops[values]);
+        logits[first] = tops[values];
+        logits[second] = tops[values];
+        send_logits(logits);
+
+        level = meet_level(first, second);
+        if (level < 4) begin
+          logits = spread(lows[values]);
+          logits[first] = lows[values];
+          logits[second] = lows[values];
+          logits[partner_at(first, random_range(level + 1, 4))] = tops[values];
+          send_logits(logits);
+        end
+      end
+    end
+
+    // a tie dropped at levels 2, 3 and 4, with the winner on either side
+    logits = spread(32'd50);
+    logits[0] = 32'd100;
+    logits[2] = 32'd50;
+    logits[3] = 32'd50;
+    send_logits(logits);
+    logits = spread(32'd50);
+    logits[0] = 32'd100;
+    logits[4] = 32'd50;
+    logits[6] = 32'd50;
+    send_logits(logits);
+    logits = spread(32'd50);
+    logits[3] = 32'd50;
+    logits[4] = 32'd50;
+    logits[9] = 32'd100;
+    send_logits(logits);
+    logits = spread(32'd50);
+    logits[0] = 32'd50;
+    logits[1] = 32'd50;
+    logits[3] = 32'd100;
+    send_logits(logits);
+    logits = spread(32'd50);
+    logits[11] = 32'd50;
+    logits[12] = 32'd50;
+    logits[0] = 32'd100;
+    send_logits(logits);
+
+    // logits that differ only in bit 31, first at the pair of classes 0 and 1
+    logits = spread(32'hFFFF_FC18);
+    logits[0] = 32'h0000_0000;
+    logits[1] = 32'h8000_0000;
+    send_logits(logits);
+    logits[0] = 32'h8000_0000;
+    logits[1] = 32'h0000_0000;
+    send_logits(logits);
+    logits[0] = 32'h7FFF_FFFF;
+    logits[1] = 32'hFFFF_FFFF;
+    send_logits(logits);
+    for (int level = 1; level <= 4; level++) begin
+      for (int k = 0; k < 4; k++) begin
+        int first;
+        int second;
+        logic [31:0] value;
+        first = random_below(OUTPUTS);
+        second = partner_at(first, level);
+        value = {1'b0, 31'(stimulus_random())} | 32'h100;
+        logits = spread(32'h8000_0010);
+        logits[first] = k % 2 == 0 ? value : value | 32'h8000_0000;
+        logits[second] = k % 2 == 0 ? value | 32'h8000_0000 : value;
+        send_logits(logits);
+      end
+    end
+
+    // the most negative and the most positive logits
+    logits = '{default: 32'h8000_0000};
+    send_logits(logits);
+    logits[5] = 32'h7FFF_FFFF;
+    send_logits(logits);
+    logits[13] = 32'h7FFF_FFFF;
+    send_logits(logits);
+    logits = '{default: 32'h8000_0000};
+    logits[15] = 32'h8000_0001;
+    send_logits(logits);
+    logits[14] = 32'h8000_0001;
+    send_logits(logits);
+    logits = '{default: 32'h7FFF_FFFF};
+    send_logits(logits);
+    logits[0] = 32'h7FFF_FFFE;
+    send_logits(logits);
+    logits = '{default: 32'h7FFF_FFFE};
+    logits[0] = 32'h7FFF_FFFF;
+    send_logits(logits);
+
+    // random sets of three values, so that ties form anywhere
+    for (int v = 0; v < 100; v++) begin
+      logic [31:0] values [3];
+      foreach (values[k]) begin
+        values[k] = chance(20) ? (chance(50) ? 32'h7FFF_FFFF : 32'h8000_0000) : stimulus_random();
+      end
+      for (int o = 0; o < OUTPUTS; o++) begin
+        logits[o] = values[random_below(3)];
+      end
+      send_logits(logits);
+    end
+  endtask
+
+  // Four results held back at once. The first waits in the output register,
+  // the second in the sender's skid register, the third in the argmax and
+  // the fourth in the MLP. Bit k of the pattern makes result k a tie. The
+  // results then leave with res_ready high, or in single-cycle pulses.
+  task automatic stalled_ties();
+    logic [OUTPUTS-1:0][31:0] logits;
+
+    wait_drained();
+    result_manual = 1'b1;
+    for (int pattern = 0; pattern < 16; pattern++) begin
+      res_ready = 1'b0;
+      for (int k = 0; k < 4; k++) begin
+        logic [31:0] top;
+        int winner;
+        top = 32'(random_range(-100000, 100000));
+        winner = random_below(OUTPUTS);
+        logits = spread(top);
+        logits[winner] = top;
+        if (pattern[k]) begin
+          logits[(winner + random_range(1, OUTPUTS - 1)) % OUTPUTS] = top;
+        end
+        send_logits(logits);
+      end
+      while (packet_queue.size() != 0) begin
+        @(negedge clk);
+      end
+      wait_cycles(120);
+      if (expected.size() != 4) begin
+        fail($sformatf("stimulus: %0d results held back, not 4", expected.size()));
+      end
+
+      // release
+      while (expected.size() != 0) begin
+        res_ready = 1'b1;
+        wait_cycles(1);
+        if (pattern % 2 == 1) begin
+          res_ready = 1'b0;
+          wait_cycles(4);
+        end
+      end
+    end
+    res_ready = 1'b1;
+    result_manual = 1'b0;
+  endtask
+
+  // The first result after each reset. Biases return to zero and the rows
+  // stay zero, so all 16 logits tie at 0 unless a BIAS in the first cycle
+  // raises one. The last two resets come while tie results wait in the
+  // output and skid registers.
+  task automatic ties_after_reset();
+    logic [OUTPUTS-1:0][31:0] logits;
+    longint first;
+
+    for (int n = 0; n < 4; n++) begin
+      if (n >= 2) begin
+        result_manual = 1'b1;
+        res_ready = 1'b0;
+        for (int k = 0; k < 2; k++) begin
+          logits = spread(32'd200);
+          logits[k] = 32'd200;
+          logits[k + 9] = 32'd200;
+          send_logits(logits);
+        end
+        while (packet_queue.size() != 0) begin
+          @(negedge clk);
+        end
+        wait_cycles(120);
+      end
+      apply_reset(n == 0 ? 1 : random_range(1, 4));
+      result_manual = 1'b0;
+      logit_plan = '0;
+
+      first = cycle + 2;
+      if (n % 2 == 1) begin
+        int winner;
+        winner = random_below(OUTPUTS);
+        logit_plan[winner] = 32'd1;
+        send(bias_packet(1, winner, 32'd1), first);
+      end
+      send(geometry_packet(FULL_TILE), first);
+      send_texel(1'b0, random_texel(), first);
+      stream_set(set_texels(FULL_TILE) - 1);
+      send(random_query(FULL_TILE));
+      wait_drained();
+    end
+  endtask
+
+  // every compare node at every bit position, then the tie flag
   task automatic test_argmax();
     logic [31:0] extremes [6] = '{32'h7FFF_FFFF, 32'h8000_0000, 32'h0000_0000, 32'hFFFF_FFFF,
                                   32'h0000_0001, 32'h8000_0001};
@@ -1611,12 +1847,24 @@
       send_logits(logits);
     end
     wait_drained();
+
+    // tie flag
+    send_tie_cases();
+    stalled_ties();
+    ties_after_reset();
   endtask
 
   // packets, texels and results from the reference model's vector files
   task automatic test_vectors();
-    string names [4] = '{"tests/cases/vectors_count.hex", "tests/cases/vectors_qry.hex",
-                         "tests/cases/vectors_tex.hex", "tests/cases/vectors_res.hex"};
+    string folder;
+    string names [4];
+
+    // Runs start in the project's root, so +vectors= names a folder of
+    // vectors other than the one there.
+    folder = "tests/cases";
+    void'($value$plusargs("vectors=%s", folder));
+    names = '{{folder, "/vectors_count.hex"}, {folder, "/vectors_qry.hex"},
+              {folder, "/vectors_tex.hex"}, {folder, "/vectors_res.hex"}};
     foreach (names[i]) begin
       int handle;
       handle = $fopen(names[i], "r");
@@ -1636,7 +1884,7 @@
     $readmemh(names[1], vector_packets, 0, int'(vector_counts[0]) - 1);
     $readmemh(names[2], vector_texels, 0, int'(vector_counts[1]) - 1);
     $readmemh(names[3], vector_results, 0, int'(vector_counts[2]) - 1);
-    $display("vectors: %0d packets, %0d texels, %0d results", vector_counts[0], vector_counts[1], vector_counts[2]);
+    $display("vectors from %s: %0d packets, %0d texels, %0d results", folder, vector_counts[0], vector_counts[1], vector_counts[2]);
 
     apply_reset(3);
     set_idle(0, 0, 0);
