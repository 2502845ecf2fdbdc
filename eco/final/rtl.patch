diff -ru a/rtl/rxw.v b/rtl/rxw.v
--- a/rtl/rxw.v
+++ b/rtl/rxw.v
@@ -73,13 +73,12 @@
         .rst_n     (reg_reset_n)
     );
 
-    // scan chains are stitched after placement; the exponent input
-    // is reserved for the final revision
+    // scan chains are stitched after placement
     assign scan_out = 16'd0;
 
     wire unused_inputs;
 
-    assign unused_inputs = &{1'b0, scan_in, fr_exp};
+    assign unused_inputs = &{1'b0, scan_in};
 
     // ================================================================
     // Registers
@@ -198,6 +197,7 @@
                 .fr_valid       (fr_valid[lane]),
                 .fr_stream      (fr_stream[2*lane+1:2*lane]),
                 .fr_start       (fr_start[lane]),
+                .fr_exp         (fr_exp[4*lane+3:4*lane]),
                 .fr_i           (fr_i[16*lane+15:16*lane]),
                 .fr_q           (fr_q[16*lane+15:16*lane]),
                 .record_push    (record_push),
diff -ru a/rtl/rxw_compensator.v b/rtl/rxw_compensator.v
--- a/rtl/rxw_compensator.v
+++ b/rtl/rxw_compensator.v
@@ -10,6 +10,7 @@
     input  wire         fr_valid,
     input  wire [1:0]   fr_stream,
     input  wire         fr_start,
+    input  wire [3:0]   fr_exp,
     input  wire [15:0]  fr_i,
     input  wire [15:0]  fr_q,
 
@@ -57,6 +58,20 @@
         end
     endfunction
 
+    // Scaling by 2^exponent with one saturation to 16 bits. The result
+    // fits when its bits 21 down to 15 - exponent all equal the sign.
+    function [15:0] scale;
+        input [21:0] value;
+        input [3:0]  exponent;
+        reg   [14:0] reach;
+        reg          fits;
+        begin
+            reach = ~(15'h7fff >> exponent);
+            fits  = ~|((value[20:0] ^ {21{value[21]}}) & {6'h3f, reach});
+            scale = fits ? value[15:0] << exponent : (value[21] ? 16'h8000 : 16'h7fff);
+        end
+    endfunction
+
     // ================================================================
     // Input registers
     // ================================================================
@@ -64,6 +79,7 @@
     reg         in_valid;
     reg  [1:0]  in_stream;
     reg         in_start;
+    reg  [3:0]  in_exponent;
     reg  [31:0] in_sample;
 
     always @(posedge clk) begin
@@ -75,9 +91,10 @@
     end
 
     always @(posedge clk) begin
-        in_stream <= fr_stream;
-        in_start  <= fr_start;
-        in_sample <= {fr_i, fr_q};
+        in_stream   <= fr_stream;
+        in_start    <= fr_start;
+        in_exponent <= fr_exp;
+        in_sample   <= {fr_i, fr_q};
     end
 
     // ================================================================
@@ -183,6 +200,8 @@
     reg  [11:0] position;
     reg  [2:0]  symbol_long;
     reg  [26:0] symbol_nprb;
+    reg  [11:0] symbol_exponent;
+    reg  [11:0] tail_exponent;
     reg  [5:0]  tail_left;
     reg  [5:0]  tail_shift;
 
@@ -271,8 +290,17 @@
 
             always @(posedge clk) begin
                 if (pop[t]) begin
-                    symbol_long[t]          <= head[4*t];
-                    symbol_nprb[9*t+8:9*t]  <= nprb;
+                    symbol_long[t]             <= head[4*t];
+                    symbol_nprb[9*t+8:9*t]     <= nprb;
+                    symbol_exponent[4*t+3:4*t] <= in_exponent;
+                end
+            end
+
+            // The tail keeps its own copy, because the next symbol's
+            // k = 0 replaces the symbol exponent before the tail leaves.
+            always @(posedge clk) begin
+                if (snapshot[t]) begin
+                    tail_exponent[4*t+3:4*t] <= symbol_exponent[4*t+3:4*t];
                 end
             end
         end
@@ -624,13 +652,23 @@
     // Slot pipeline beside the datapath
     // ================================================================
 
-    reg  [13:0] operand_tag;
-    reg  [13:0] product_tag;
-    reg  [13:0] reduce_tag;
-    reg  [13:0] result_tag;
-    wire [13:0] slot_tag;
+    reg  [17:0] operand_tag;
+    reg  [17:0] product_tag;
+    reg  [17:0] reduce_tag;
+    reg  [17:0] result_tag;
+    wire [3:0]  slot_exponent;
+    wire [17:0] slot_tag;
+
+    // The exponent is picked from the slot registers, off the slot
+    // stage's path. This is safe because a stream's symbol exponent
+    // changes only at its k = 0 and its tail copy only at its last
+    // subcarrier, and a slot made in either cycle reads the other copy.
+    assign slot_exponent = slot_tail ? ((slot_stream == 2'd2) ? tail_exponent[11:8] :
+                                        (slot_stream == 2'd1) ? tail_exponent[7:4] : tail_exponent[3:0])
+                                     : ((slot_stream == 2'd2) ? symbol_exponent[11:8] :
+                                        (slot_stream == 2'd1) ? symbol_exponent[7:4] : symbol_exponent[3:0]);
 
-    assign slot_tag = {slot_stream, slot_first, slot_last, slot_long, slot_nprb};
+    assign slot_tag = {slot_exponent, slot_stream, slot_first, slot_last, slot_long, slot_nprb};
 
     always @(posedge clk) begin
         if (!rst_n) begin
@@ -654,16 +692,14 @@
     end
 
     // ================================================================
-    // Saturation and output registers
+    // Block exponent, saturation and output registers
     // ================================================================
 
-    wire [15:0] saturated_i;
-    wire [15:0] saturated_q;
+    wire [15:0] scaled_i;
+    wire [15:0] scaled_q;
 
-    assign saturated_i = ((&result_i[21:15]) | ~(|result_i[21:15])) ? result_i[15:0]
-                       : (result_i[21] ? 16'h8000 : 16'h7fff);
-    assign saturated_q = ((&result_q[21:15]) | ~(|result_q[21:15])) ? result_q[15:0]
-                       : (result_q[21] ? 16'h8000 : 16'h7fff);
+    assign scaled_i = scale(result_i, result_tag[17:14]);
+    assign scaled_q = scale(result_q, result_tag[17:14]);
 
     always @(posedge clk) begin
         if (!rst_n) begin
@@ -684,8 +720,8 @@
             ce_last   <= result_tag[10];
             ce_long   <= result_tag[9];
             ce_nprb   <= result_tag[8:0];
-            ce_i      <= saturated_i;
-            ce_q      <= saturated_q;
+            ce_i      <= scaled_i;
+            ce_q      <= scaled_q;
         end
     end
 
diff -ru a/rtl/rxw_csr.v b/rtl/rxw_csr.v
--- a/rtl/rxw_csr.v
+++ b/rtl/rxw_csr.v
@@ -356,7 +356,7 @@
         if (in_registers & (access_address[9:7] == 3'd0)) begin
             case (access_address[6:0])
                 7'h00: begin
-                    register_value = {24'h525857, metal_revision, 4'h1};
+                    register_value = {24'h525857, metal_revision, 4'h2};
                 end
                 7'h04: begin
                     register_value = {23'd0, nprb};
diff -ru a/rtl/rxw_forward.v b/rtl/rxw_forward.v
--- a/rtl/rxw_forward.v
+++ b/rtl/rxw_forward.v
@@ -51,6 +51,7 @@
     wire [32:0]   symbol_base;
     wire [8:0]    symbol_code;
     wire [2:0]    symbol_long;
+    wire [47:0]   symbol_peak;
 
     rxw_ingress u_ingress (
         .clk             (clk),
@@ -72,7 +73,8 @@
         .window_end      (window_end),
         .symbol_base     (symbol_base),
         .symbol_code     (symbol_code),
-        .symbol_long     (symbol_long)
+        .symbol_long     (symbol_long),
+        .symbol_peak     (symbol_peak)
     );
 
     // ----------------------------------------------------------------
@@ -161,6 +163,7 @@
         .scan_en             (scan_en),
         .symbol_start        (symbol_start),
         .window_end          (window_end),
+        .symbol_peak         (symbol_peak),
         .prefetch_start      (prefetch_start),
         .prefetch_code       (prefetch_code),
         .prefetch_long       (prefetch_long),
diff -ru a/rtl/rxw_ingress.v b/rtl/rxw_ingress.v
--- a/rtl/rxw_ingress.v
+++ b/rtl/rxw_ingress.v
@@ -26,7 +26,8 @@
     output reg  [2:0]   window_end,
     output wire [32:0]  symbol_base,
     output wire [8:0]   symbol_code,
-    output wire [2:0]   symbol_long
+    output wire [2:0]   symbol_long,
+    output wire [47:0]  symbol_peak
 );
 
     // ----------------------------------------------------------------
@@ -64,6 +65,20 @@
     end
 
     // ----------------------------------------------------------------
+    // Sample level
+    // ----------------------------------------------------------------
+
+    // The ones' complement of a negative part is |x| - 1, so -2048 and
+    // 2047 share a level and a full-scale -32768 needs no extra bit.
+    wire [14:0] level_i;
+    wire [14:0] level_q;
+    wire [14:0] level;
+
+    assign level_i = input_sample[14:0] ^ {15{input_sample[15]}};
+    assign level_q = input_sample[30:16] ^ {15{input_sample[31]}};
+    assign level = (level_i >= level_q) ? level_i : level_q;
+
+    // ----------------------------------------------------------------
     // Per-stream framing and assembly
     // ----------------------------------------------------------------
 
@@ -83,6 +98,7 @@
             reg  [10:0] next_base;
             reg  [10:0] write_pointer;
             reg  [95:0] holding;
+            reg  [14:0] peak;
 
             wire        hit;
             wire        start_hit;
@@ -92,6 +108,7 @@
             wire [12:0] window_last;
             wire [12:0] window_length;
             wire [10:0] advanced_base;
+            wire        window_first;
 
             assign hit = input_valid && (input_stream == t);
             assign start_hit = hit && input_start;
@@ -161,6 +178,17 @@
                 end
             end
 
+            // Peak over the window, from its first stored sample on.
+            // Samples after the window end still update it, after the
+            // engine has taken its exponent.
+            assign window_first = sample_hit && (position == (long_prefix ? 13'd416 : 13'd160));
+
+            always @(posedge clk) begin
+                if (window_first || (sample_hit && stored && level > peak)) begin
+                    peak <= level;
+                end
+            end
+
             assign word_done[t] = sample_hit && stored && position[1:0] == 2'd3;
             assign word_pointers[11*t+10:11*t] = write_pointer;
             assign holdings[96*t+95:96*t] = holding;
@@ -179,6 +207,7 @@
             assign symbol_base[11*t+10:11*t] = base;
             assign symbol_code[3*t+2:3*t] = code;
             assign symbol_long[t] = long_prefix;
+            assign symbol_peak[16*t+15:16*t] = {1'b0, peak};
 
         end
     endgenerate
diff -ru a/rtl/rxw_window.v b/rtl/rxw_window.v
--- a/rtl/rxw_window.v
+++ b/rtl/rxw_window.v
@@ -9,6 +9,7 @@
 
     input  wire [2:0]   symbol_start,
     input  wire [2:0]   window_end,
+    input  wire [47:0]  symbol_peak,
 
     input  wire [2:0]   prefetch_start,
     input  wire [8:0]   prefetch_code,
@@ -112,6 +113,7 @@
                 .scan_en           (scan_en),
                 .symbol_start      (symbol_start[t]),
                 .window_end        (window_end[t]),
+                .symbol_peak       (symbol_peak[16*t+15:16*t]),
                 .prefetch_start    (prefetch_start[t]),
                 .prefetch_code     (prefetch_code[3*t+2:3*t]),
                 .prefetch_long     (prefetch_long[t]),
diff -ru a/rtl/rxw_window_stream.v b/rtl/rxw_window_stream.v
--- a/rtl/rxw_window_stream.v
+++ b/rtl/rxw_window_stream.v
@@ -9,6 +9,9 @@
 
     input  wire         symbol_start,
     input  wire         window_end,
+    // verilator lint_off UNUSEDSIGNAL
+    input  wire [15:0]  symbol_peak,
+    // verilator lint_on UNUSEDSIGNAL
 
     input  wire         prefetch_start,
     input  wire [2:0]   prefetch_code,
@@ -40,11 +43,6 @@
     localparam PREFETCH = 2'd1;
     localparam LAUNCHED = 2'd2;
 
-    // block exponent, zero in this revision
-    wire [3:0] exponent;
-
-    assign exponent = 4'd0;
-
     // ----------------------------------------------------------------
     // Symbol state
     // ----------------------------------------------------------------
@@ -362,6 +360,23 @@
     end
 
     // ----------------------------------------------------------------
+    // Block exponent
+    // ----------------------------------------------------------------
+
+    // The peak is complete in the window end cycle, so the exponent is
+    // ready when the launch request can first rise.
+    reg  [2:0]  exponent;
+
+    always @(posedge clk) begin
+        if (state == PREFETCH && window_end) begin
+            exponent <= symbol_peak[14] ? 3'd4 :
+                        symbol_peak[13] ? 3'd3 :
+                        symbol_peak[12] ? 3'd2 :
+                        symbol_peak[11] ? 3'd1 : 3'd0;
+        end
+    end
+
+    // ----------------------------------------------------------------
     // Output queue and launch stage
     // ----------------------------------------------------------------
 
@@ -405,10 +420,29 @@
                         (queue_read == 2'd2) ? queue2 : queue3;
 
     // exponent stage, a shift by the block exponent
+    // The shift rounds to nearest with ties to even. Dropping the low
+    // bits alone would lower every sample by half a step on average,
+    // which the FFT gathers on the DC subcarrier.
+    function [15:0] rounded_shift;
+        input [15:0] value;
+        input [2:0]  shift;
+        reg   [15:0] quotient;
+        reg   [15:0] dropped;
+        reg   [15:0] half;
+        reg          round_up;
+        begin
+            quotient = $signed(value) >>> shift;
+            dropped = value & ~(16'hFFFF << shift);
+            half = (shift == 3'd0) ? 16'd0 : (16'd1 << (shift - 3'd1));
+            round_up = (shift != 3'd0) && ((dropped > half) || ((dropped == half) && quotient[0]));
+            rounded_shift = quotient + {15'd0, round_up};
+        end
+    endfunction
+
     always @(posedge datapath_clk) begin
         if (launch_release) begin
-            launch_sample <= {$signed(queue_head[31:16]) >>> exponent, $signed(queue_head[15:0]) >>> exponent};
-            launch_exponent <= exponent;
+            launch_sample <= {rounded_shift(queue_head[31:16], exponent), rounded_shift(queue_head[15:0], exponent)};
+            launch_exponent <= {1'b0, exponent};
         end
     end
 
