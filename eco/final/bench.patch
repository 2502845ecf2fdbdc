diff -ruN a/tb/rxw_tb.sv b/tb/rxw_tb.sv
--- a/tb/rxw_tb.sv
+++ b/tb/rxw_tb.sv
@@ -168,7 +168,7 @@
       fe_drive(l, m_fe_valid[l], m_fe_tag[l], m_fe_start[l], m_fe_long[l], m_fe_data[l], m_fe_src[l], m_fe_pos[l]);
       fr_drive(l, m_fr_valid[l], m_fr_tag[l], m_fr_start[l], m_fr_data[l], m_fr_src[l], m_fr_k[l]);
     end
-    m_fr_exp = 8'(rand32());
+    m_fr_exp = fr_exp_drive();
   end
 
   // Inputs change half a cycle after the edge, so no clock-gate delay in
@@ -753,17 +753,17 @@
   logic [31:0] vec_weights [0:767];
   logic [31:0] vec_coef    [0:99];
   logic [31:0] vec_regmap  [0:287];
-  logic [31:0] vec_window  [0:1023];
+  logic [31:0] vec_window  [0:2047];
   logic [31:0] vec_comp    [0:1023];
   logic [31:0] vec_detect  [0:1023];
 
   task automatic read_cases();
-    $readmemh("tests/cases/weights.hex", vec_weights);
-    $readmemh("tests/cases/coef.hex", vec_coef);
-    $readmemh("tests/cases/regmap.hex", vec_regmap);
-    $readmemh("tests/cases/window_check.hex", vec_window);
-    $readmemh("tests/cases/comp_check.hex", vec_comp);
-    $readmemh("tests/cases/detect_check.hex", vec_detect);
+    $readmemh("build/final/src/tests/cases/weights.hex", vec_weights);
+    $readmemh("build/final/src/tests/cases/coef.hex", vec_coef);
+    $readmemh("build/final/src/tests/cases/regmap.hex", vec_regmap);
+    $readmemh("build/final/src/tests/cases/window_check.hex", vec_window);
+    $readmemh("build/final/src/tests/cases/comp_check.hex", vec_comp);
+    $readmemh("build/final/src/tests/cases/detect_check.hex", vec_detect);
     for (int i = 0; i < 768; i++) weight_tables[i] = vec_weights[i];
     for (int i = 0; i < 100; i++) coef_sets[i] = vec_coef[i];
   endtask
@@ -771,7 +771,7 @@
   // the bench's arithmetic against the reference model's own results
   function automatic void model_check();
     int          i, cases, points, nprb, prbs, ramp, set, count, code, over, slot_len, decisions;
-    int          first, length, n, k, weight, th [4];
+    int          first, length, n, k, weight, th [4], exponent, peak;
     logic [31:0] key, want, got, current, extension;
     logic [79:0] taps, values_i, values_q;
     longint      sum, total, q, symbol_end, last_end;
@@ -792,9 +792,17 @@
       long_flag = vec_window[i++];
       ramp = vec_window[i++];
       set = vec_window[i++];
+      exponent = vec_window[i++];
       points = vec_window[i++];
       first = window_start(long_flag);
       length = ramp_length(ramp);
+      peak = 0;
+      for (int j = first; j <= window_end(long_flag, ramp); j++) begin
+        current = fe_sample(n, key, long_flag, j);
+        if (pair_level(current) > peak) peak = pair_level(current);
+      end
+      if (block_exponent(peak) != exponent)
+        fail($sformatf("bench window case %0d exponent %0d, model %0d", c, block_exponent(peak), exponent));
       for (int p = 0; p < points; p++) begin
         k = vec_window[i++];
         want = vec_window[i++];
@@ -807,6 +815,7 @@
         end else begin
           got = current;
         end
+        got = round_pair(got, exponent);
         if (got !== want) fail($sformatf("bench window case %0d y[%0d] %08x, model %08x", c, k, got, want));
       end
     end
@@ -820,6 +829,7 @@
       nprb = vec_comp[i++];
       set = vec_comp[i++];
       ramp = vec_comp[i++];
+      exponent = vec_comp[i++];
       points = vec_comp[i++];
       prbs = vec_comp[i++];
       for (int t = 0; t < 5; t++) taps[16 * t +: 16] = coef_sets[25 * set + 5 * ramp + t][15:0];
@@ -833,7 +843,7 @@
             values_i[16 * t +: 16] = current[15:0];
             values_q[16 * t +: 16] = current[31:16];
           end
-          got = {comp_part(taps, values_q), comp_part(taps, values_i)};
+          got = scale_pair({comp_part(taps, values_q), comp_part(taps, values_i)}, exponent);
           sum += power(got);
         end
         if (p >= points) got = 32'(sum >> 8);
@@ -1191,6 +1201,10 @@
     feed_setup(FEED_STRICT, 0, 0);
     return_setup(20, 0, 0);
 
+    // Clipping under a wide e_r reshapes the PRB powers, and this run
+    // wants given decisions, so e_r stays within each return's headroom.
+    return_wide_pct = 0;
+
     // decisions, their reach and slot alignment
     detector_setup(24, 2, 32'h20, 1, 2, 3, 4);
     post_weights(TABLE_COSINE, -1);
@@ -1997,6 +2011,8 @@
     check_id_fields();
   endtask
 
+  `include "build/final/src/tb/rxw_tb_scaling.svh"
+
   // ------------------------------------------------------------------
   // Register transfers cut by resets
   // ------------------------------------------------------------------
@@ -2460,6 +2476,7 @@
 
   function automatic longint run_limit(input string name);
     case (name)
+      "scaling":   return 600000;
       "detector":  return 1400000;
       "detector_corners": return 1400000;
       "compensator": return 500000;
@@ -2474,6 +2491,7 @@
   event run_start;
   bit   run_over = 0;
 
+  initial begin @(run_start); if (test_name == "scaling")     begin test_scaling();     run_over = 1; end end
   initial begin @(run_start); if (test_name == "workload")    begin test_workload();    run_over = 1; end end
   initial begin @(run_start); if (test_name == "ramps")       begin test_ramps();       run_over = 1; end end
   initial begin @(run_start); if (test_name == "compensator") begin test_compensator(); run_over = 1; end end
@@ -2503,6 +2521,10 @@
         -> run_start;
         while (!run_over) @(posedge core_clk);
       end
+      "scaling": begin
+        -> run_start;
+        while (!run_over) @(posedge core_clk);
+      end
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     wait_quiet(200);
diff -ruN a/tb/rxw_tb_pkg.sv b/tb/rxw_tb_pkg.sv
--- a/tb/rxw_tb_pkg.sv
+++ b/tb/rxw_tb_pkg.sv
@@ -13,14 +13,15 @@
   localparam int MAX_K        = 12 * MAX_NPRB;
   localparam int RECORD_DEPTH = 4;
   localparam int DETECT_WORDS = 66;
-  localparam logic [31:0] BLOCK_ID = 32'h5258_5701;
-  localparam int REVISION       = 1;
+  localparam logic [31:0] BLOCK_ID = 32'h5258_5702;
+  localparam int REVISION       = 2;
   localparam int METAL_REVISION = 0;
 
   localparam int FE_RANDOM = 0;
   localparam int FE_CYCLIC = 1;
   localparam int FE_FULL   = 2;
   localparam int FE_SMALL  = 3;
+  localparam int FE_SCALED = 4;
 
   localparam int FR_RANDOM     = 0;
   localparam int FR_SMALL      = 1;
@@ -30,6 +31,7 @@
   localparam int FR_TONE       = 5;
   localparam int FR_HALF       = 6;
   localparam int FR_CORNER     = 7;
+  localparam int FR_LADDER     = 8;
 
   localparam int KIND_PLAIN      = 0;
   localparam int KIND_CONST      = 1;
@@ -139,6 +141,7 @@
       FE_CYCLIC: return hash_pair(key, (position + FFT_SIZE - prefix_length(long_flag)) % FFT_SIZE);
       FE_FULL:   return full_scale_pair(key, position);
       FE_SMALL:  return shift_pair(hash_pair(key, position), 4);
+      FE_SCALED: return shift_pair(hash_pair(key, position), int'(key[2:0]));
       default:   return hash_pair(key, position);
     endcase
   endfunction
@@ -149,6 +152,7 @@
 
   function automatic logic [31:0] fr_sample(input int mode, input logic [31:0] key, input int index);
     case (mode)
+      FR_LADDER: return shift_pair(hash_pair(key, index), index % 16);
       FR_FULL:  return full_scale_pair(key, index);
       FR_SMALL: return shift_pair(hash_pair(key, index), 6);
       FR_INTERFERER:
@@ -193,12 +197,56 @@
   endfunction
 
   // taps and values are packed as five 16-bit fields, index 0 = c[-2] / x[k-2]
-  function automatic logic [15:0] comp_part(input logic [79:0] taps, input logic [79:0] values);
+  function automatic longint comp_sum(input logic [79:0] taps, input logic [79:0] values);
     longint total;
     total = 8192;
     for (int t = 0; t < 5; t++)
       total += longint'($signed(taps[16*t +: 16])) * longint'($signed(values[16*t +: 16]));
-    return sat16(total >>> 14);
+    return total >>> 14;
+  endfunction
+
+  function automatic logic [15:0] comp_part(input logic [79:0] taps, input logic [79:0] values);
+    return sat16(comp_sum(taps, values));
+  endfunction
+
+  // level of a part: x at and above zero, -x - 1 below
+  function automatic int part_level(input logic [15:0] part);
+    int x;
+    x = int'($signed(part));
+    return x < 0 ? -x - 1 : x;
+  endfunction
+
+  function automatic int pair_level(input logic [31:0] pair);
+    int li, lq;
+    li = part_level(pair[15:0]);
+    lq = part_level(pair[31:16]);
+    return li > lq ? li : lq;
+  endfunction
+
+  function automatic int block_exponent(input int peak);
+    int length;
+    length = 0;
+    while (length < 17 && (peak >> length) != 0) length++;
+    return length > 11 ? length - 11 : 0;
+  endfunction
+
+  // each part divided by 2^exponent, rounded to nearest with ties to even
+  function automatic logic [15:0] round_part(input logic [15:0] value, input int exponent);
+    int x, quotient, rest;
+    if (exponent == 0) return value;
+    x = int'($signed(value));
+    quotient = x >>> exponent;
+    rest = x - (quotient <<< exponent);
+    if (rest > (1 << (exponent - 1)) || (rest == (1 << (exponent - 1)) && quotient[0])) quotient++;
+    return 16'(quotient);
+  endfunction
+
+  function automatic logic [31:0] round_pair(input logic [31:0] pair, input int exponent);
+    return {round_part(pair[31:16], exponent), round_part(pair[15:0], exponent)};
+  endfunction
+
+  function automatic logic [31:0] scale_pair(input logic [31:0] pair, input int exponent);
+    return {sat16(longint'($signed(pair[31:16])) <<< exponent), sat16(longint'($signed(pair[15:0])) <<< exponent)};
   endfunction
 
   function automatic longint unsigned power(input logic [31:0] pair);
diff -ruN a/tb/rxw_tb_sb_pkg.sv b/tb/rxw_tb_sb_pkg.sv
--- a/tb/rxw_tb_sb_pkg.sv
+++ b/tb/rxw_tb_sb_pkg.sv
@@ -17,6 +17,7 @@
   localparam int NITEM   = 14 + 6 * NHYP;
   localparam int HDEPTH  = 8;
   localparam int NSNAP   = 8;
+  localparam int NSPOT   = 16;
   localparam longint NEVER = 64'sh4000_0000_0000_0000;
   localparam longint LONG_AGO = -64'sh4000_0000_0000_0000;
   localparam int NO_HOLD = 32'h7FFF_FFFF;
@@ -315,6 +316,12 @@
   bit          sym_optional [NSYM];
   bit          sym_bad      [NSYM];
   bit          sym_held     [NSYM];
+  int          sym_peak     [NSYM];
+  int          sym_exp      [NSYM][5];
+  int          sym_fr_exp   [NSYM];
+  int          sym_spots    [NSYM];
+  int          sym_spot_pos [NSYM][NSPOT];
+  logic [31:0] sym_spot_val [NSYM][NSPOT];
 
   // symbols allocated while hold_new is set keep their returns for a script
   bit          hold_new;
@@ -350,6 +357,10 @@
     sym_optional[id] = 0;
     sym_bad[id] = 0;
     sym_held[id] = hold_new;
+    sym_peak[id] = 0;
+    for (int r = 0; r < 5; r++) sym_exp[id][r] = -1;
+    sym_fr_exp[id] = -1;
+    sym_spots[id] = 0;
     return id;
   endfunction
 
@@ -357,6 +368,12 @@
     return prefix_length(long_flag) + FFT_SIZE;
   endfunction
 
+  // a symbol's samples, with the ones that a run placed by hand
+  function automatic logic [31:0] fe_value(input int id, input int position);
+    for (int i = 0; i < sym_spots[id]; i++) if (sym_spot_pos[id][i] == position) return sym_spot_val[id][i];
+    return fe_sample(sym_fe_mode[id], sym_fe_key[id], sym_long[id], position);
+  endfunction
+
   function automatic string mask_text(input int mask);
     string text;
     text = "";
@@ -475,7 +492,7 @@
     end else if (fd_stage[s] == 2) begin
       start = fd_pos[s] == 0;
       if (start) long_flag = sym_long[id];
-      data = fe_sample(sym_fe_mode[id], sym_fe_key[id], sym_long[id], fd_pos[s]);
+      data = fe_value(id, fd_pos[s]);
       src = id;
       pos = fd_pos[s];
       fd_pos[s]++;
@@ -485,6 +502,7 @@
       end
     end else begin
       start = 0;
+      if (sym_spots[id] > 0) data = fe_value(id, sym_length[id] + fd_pos[s]);
       fd_pos[s]++;
     end
     if (fd_stage[s] == 3 && fd_pos[s] >= sym_extra[id]) fd_sym[s] = -1;
@@ -549,7 +567,7 @@
 
   function automatic void fe_accept(input int lane, input bit valid, input logic [1:0] tag, input bit start,
                                     input bit long_flag, input int src, input int pos);
-    int s, id, last;
+    int s, id, last, peak;
     if (!valid || tag == 3 || !core_accepting()) return;
     s = 3 * lane + tag;
     if (start) begin
@@ -575,9 +593,12 @@
       in_sym[s] = -1;
       return;
     end
+    peak = pair_level(fe_value(id, in_pos[s]));
+    if (in_pos[s] >= window_start(sym_long[id]) && peak > sym_peak[id]) sym_peak[id] = peak;
     for (int r = 0; r < 5; r++) begin
       if (sym_mask[id][r] && in_pos[s] == window_end(sym_long[id], r)) begin
         sym_e[id][r] = cycle;
+        sym_exp[id][r] = block_exponent(sym_peak[id]);
         if (pend_sym[s] != id) begin
           if (pend_sym[s] >= 0) fail($sformatf("stream %0d: two symbols wait for issue", s));
           pend_sym[s] = id;
@@ -617,10 +638,29 @@
     lane = sym_lane[id];
     first = window_start(sym_long[id]);
     length = ramp_length(ramp);
-    current = fe_sample(sym_fe_mode[id], sym_fe_key[id], sym_long[id], first + n);
-    if (n >= length) return current;
-    extension = fe_sample(sym_fe_mode[id], sym_fe_key[id], sym_long[id], first + FFT_SIZE + n);
-    return window_pair(weight_value(lane, ramp, n), current, extension);
+    current = fe_value(id, first + n);
+    if (n >= length) return round_pair(current, sym_exp[id][ramp]);
+    extension = fe_value(id, first + FFT_SIZE + n);
+    return round_pair(window_pair(weight_value(lane, ramp, n), current, extension), sym_exp[id][ramp]);
+  endfunction
+
+  function automatic void fi_exp_check(input int id, input int n, input logic [3:0] exponent);
+    int keep, first;
+    if (sym_bad[id]) return;
+    keep = 0;
+    first = -1;
+    for (int r = 0; r < 5; r++) begin
+      if (!sym_mask[id][r]) continue;
+      if (first < 0) first = r;
+      if (sym_exp[id][r] == int'(exponent)) keep |= 1 << r;
+    end
+    if (keep == 0) begin
+      fail($sformatf("fi lane %0d stream %0d symbol %0d y[%0d]: fi_exp %0d, expected %0d (ramp %0d of {%s})",
+                     sym_lane[id], sym_tag[id], id, n, exponent, sym_exp[id][first], first, mask_text(sym_mask[id])));
+      sym_bad[id] = 1;
+      return;
+    end
+    sym_mask[id] = keep;
   endfunction
 
   function automatic bit fi_value_check(input int id, input int n, input logic [31:0] data);
@@ -653,7 +693,8 @@
     h_push(ITEM_DROP + lane, {16'(overflows[lane]), 16'(drops[lane])}, cycle - 40, cycle + 200);
   endfunction
 
-  function automatic void fi_start_check(input int lane, input logic [1:0] tag, input logic [31:0] data, input bit lax);
+  function automatic void fi_start_check(input int lane, input logic [1:0] tag, input logic [3:0] exponent,
+                                        input logic [31:0] data, input bit lax);
     int     s, id, keep, latency, first;
     longint e, x;
     bit     solo;
@@ -680,6 +721,10 @@
         why = {why, $sformatf(" ramp %0d: y[0] %08x", r, fi_expected(id, r, 0))};
         continue;
       end
+      if (sym_exp[id][r] != int'(exponent)) begin
+        why = {why, $sformatf(" ramp %0d: fi_exp %0d", r, sym_exp[id][r])};
+        continue;
+      end
       keep |= 1 << r;
       if (e < 0 || sym_e[id][r] < e) e = sym_e[id][r];
     end
@@ -689,7 +734,8 @@
     sym_start[id] = cycle;
     sym_state[id] = ST_ISSUING;
     if (keep == 0) begin
-      fail($sformatf("fi_start lane %0d stream %0d symbol %0d rejected (seen %08x):%s", lane, tag, id, data, why));
+      fail($sformatf("fi_start lane %0d stream %0d symbol %0d rejected (seen %08x, fi_exp %0d):%s", lane, tag, id, data,
+                     exponent, why));
       sym_bad[id] = 1;
     end else begin
       sym_mask[id] = keep;
@@ -759,7 +805,7 @@
         iss_sym[s] = -1;
         sym_state[id] = ST_ABANDONED;
       end else begin
-        if (exponent !== 4'd0) fail($sformatf("fi_exp lane %0d is %0h", lane, exponent));
+        fi_exp_check(id, n, exponent);
         void'(fi_value_check(id, n, data));
         if (n == FFT_SIZE - 1) begin
           iss_sym[s] = -1;
@@ -772,9 +818,8 @@
       if (!start || tag == 3) begin
         if (!lax) fail($sformatf("fi lane %0d: unexpected sample of stream %0d (start %0d)", lane, tag, start));
       end else begin
-        if (exponent !== 4'd0 && !lax) fail($sformatf("fi_exp lane %0d is %0h", lane, exponent));
         started = int'(tag);
-        fi_start_check(lane, tag, data, lax);
+        fi_start_check(lane, tag, exponent, data, lax);
       end
     end
 
@@ -816,6 +861,29 @@
   // registers of their own phase are written.
   int     gated_from = NO_HOLD;
   longint fr_cycles [2];
+  int     fr_exp_due [2] = '{-1, -1};
+  int     return_wide_pct = 20;
+
+  // e_r mostly within the headroom of the return data, sometimes any value
+  function automatic int return_exponent(input int mode);
+    int room;
+    case (mode)
+      FR_SMALL:         room = 6;
+      FR_HALF, FR_TONE: room = 1;
+      FR_LADDER:        room = 15;
+      default:          room = 0;
+    endcase
+    if (rand_range(0, 99) < return_wide_pct) return rand_range(0, 15);
+    return rand_range(0, room);
+  endfunction
+
+  // fr_exp is read only with fr_start, so every other nibble is random
+  function automatic logic [7:0] fr_exp_drive();
+    logic [7:0] value;
+    value = 8'(rand32());
+    for (int l = 0; l < 2; l++) if (fr_exp_due[l] >= 0) value[4 * l +: 4] = 4'(fr_exp_due[l]);
+    return value;
+  endfunction
 
   // Return script of a lane: one character per cycle, '.' for no
   // transfer and 'a' to 'c' for tags 0 to 2. The FFT model follows it
@@ -854,6 +922,7 @@
     data = rand32();
     src = -1;
     k = -1;
+    fr_exp_due[lane] = -1;
 
     any = 0;
     for (int t = 0; t < 3; t++) begin
@@ -911,6 +980,10 @@
     id = fa_sym[s];
     k = fa_k[s];
     src = id;
+    if (start) begin
+      if (sym_fr_exp[id] < 0) sym_fr_exp[id] = return_exponent(sym_fr_mode[id]);
+      fr_exp_due[lane] = sym_fr_exp[id];
+    end
     if (k < fa_K[s]) data = fr_sample(sym_fr_mode[id], sym_fr_key[id], k);
     fa_k[s]++;
     if (fa_k[s] >= fa_K[s] + sym_ret_extra[id]) fa_sym[s] = -1;
@@ -948,6 +1021,7 @@
   longint      ctx_xlast  [NCTX];
   longint      ctx_sum    [NCTX][MAX_NPRB];
   int          ctx_tail   [NCTX];
+  int          ctx_exp    [NCTX];
 
   int          rt_ctx [6];
   int          rt_k   [6];
@@ -960,6 +1034,9 @@
   int          tails_own;
   int          tails_other;
   int          tails_free;
+  int          tails_new_exp [2];
+  logic [1:0]  ce_limits [16];
+  bit          clip_watch;
   longint      last_ce  [6];
   longint      last_ret [6];
 
@@ -988,6 +1065,7 @@
       // new returns, so the value here at fr_start is the same.
       ctx_slot_len[c] = slot_len_value();
       ctx_tail[c] = 0;
+      ctx_exp[c] = sym_fr_exp[src];
       entry = q_size(Q_REC + s) > 0 ? q_pop(Q_REC + s) : -1;
       ctx_dropped[c] = entry < 0;
       if (entry < 0) begin
@@ -1049,7 +1127,27 @@
       values_i[16 * t +: 16] = x[15:0];
       values_q[16 * t +: 16] = x[31:16];
     end
-    return {comp_part(taps, values_q), comp_part(taps, values_i)};
+    return scale_pair({comp_part(taps, values_q), comp_part(taps, values_i)}, ctx_exp[c]);
+  endfunction
+
+  // limits that output k reached by clipping, {low, high}
+  function automatic logic [1:0] ce_clipped(input int c, input int k);
+    logic [79:0] taps, values_i, values_q;
+    logic [31:0] x;
+    longint      sum_i, sum_q;
+    int          ramp, index;
+    ramp = 0;
+    while (ramp < 4 && !ctx_mask[c][ramp]) ramp++;
+    for (int t = 0; t < 5; t++) begin
+      taps[16 * t +: 16] = ctx_coef[c][5 * ramp + t];
+      index = k + t - 2;
+      x = (index >= 0 && index < ctx_K[c]) ? fr_sample(sym_fr_mode[ctx_src[c]], sym_fr_key[ctx_src[c]], index) : 32'd0;
+      values_i[16 * t +: 16] = x[15:0];
+      values_q[16 * t +: 16] = x[31:16];
+    end
+    sum_i = comp_sum(taps, values_i) <<< ctx_exp[c];
+    sum_q = comp_sum(taps, values_q) <<< ctx_exp[c];
+    return {sum_i < -32768 || sum_q < -32768, sum_i > 32767 || sum_q > 32767};
   endfunction
 
   function automatic bit ce_value_check(input int c, input int k, input logic [31:0] data);
@@ -1278,6 +1376,7 @@
       if (ctx_tail[c] == 2 && q_size(Q_TAIL + s) > 0 && q_front(Q_TAIL + s) == c) void'(q_pop(Q_TAIL + s));
     end
     if (!checked) ctx_bad[c] = 1;
+    if (checked && clip_watch) ce_limits[ctx_exp[c]] |= ce_clipped(c, k);
     e = power(data);
     ctx_sum[c][k / 12] += e;
     if (measuring && checked && !ctx_bad[c]) ce_done[ctx_lane[c]]++;
@@ -1317,6 +1416,7 @@
       if (s >= 0) begin
         c = q_front(Q_TAIL + s);
         k = ctx_K[c] - 2 + ctx_tail[c];
+        if (s == 3 * lane + own && rt_ctx[s] >= 0 && ctx_exp[rt_ctx[s]] != ctx_exp[c]) tails_new_exp[lane]++;
         if (own < 0) tails_free++;
         else if (s == 3 * lane + own) tails_own++;
         else tails_other++;
diff -ruN a/tb/rxw_tb_scaling.svh b/tb/rxw_tb_scaling.svh
--- a/tb/rxw_tb_scaling.svh
+++ b/tb/rxw_tb_scaling.svh
@@ -0,0 +1,411 @@
+  // ==================================================================
+  // rxw_tb_scaling.svh   Run scaling: block exponent and its compensation
+  // ==================================================================
+
+  localparam int SC_SYMBOLS = 40;
+  localparam int SC_CHECKS  = 128;
+
+  localparam int PLACE_PREFIX = 0;
+  localparam int PLACE_START  = 1;
+  localparam int PLACE_LAST   = 2;
+  localparam int PLACE_PAST   = 3;
+
+  localparam int AFTER_ABANDONED = 0;
+  localparam int AFTER_ISSUED    = 1;
+  localparam int AFTER_RETURNED  = 2;
+
+  localparam logic [31:0] LOUDEST = 32'h8000_8000;
+
+  int sc_value [SC_SYMBOLS];
+  int sc_part  [SC_SYMBOLS];
+  int sc_place [SC_SYMBOLS];
+  int sc_exp   [SC_SYMBOLS];
+  int sc_ramp  [SC_SYMBOLS];
+  bit sc_long  [SC_SYMBOLS];
+  int sc_running;
+
+  int sc_checks;
+  int sc_check_id    [SC_CHECKS];
+  int sc_check_ramp  [SC_CHECKS];
+  int sc_check_exp   [SC_CHECKS];
+  int sc_check_after [SC_CHECKS];
+  int sc_verified;
+
+  // ------------------------------------------------------------------
+  // Symbols with placed peaks
+  // ------------------------------------------------------------------
+
+  // Boundary values on I alone and on Q alone, with the exponent that
+  // the specification's table gives, then -32768 on both parts, beside
+  // +32767, and ahead of a small positive sample. Each exponent takes
+  // the four places in turn.
+  function automatic void scaling_table();
+    int values [18]   = '{2047, 2048, 4095, 4096, 8191, 8192, 16383, 16384, 32767,
+                          -2048, -2049, -4096, -4097, -8192, -8193, -16384, -16385, -32768};
+    int exponents [18] = '{0, 1, 1, 2, 2, 3, 3, 4, 4,
+                           0, 1, 1, 2, 2, 3, 3, 4, 4};
+    int count [5] = '{0, 0, 0, 0, 0};
+    bit seen [5][4];
+    for (int g = 0; g < SC_SYMBOLS; g++) begin
+      sc_value[g] = g < 36 ? values[g / 2] : -32768;
+      sc_exp[g] = g < 36 ? exponents[g / 2] : 4;
+      sc_part[g] = g < 36 ? g % 2 : (g + 2) % 4;
+      sc_place[g] = g < 38 ? count[sc_exp[g]] % 4 : PLACE_START;
+      count[sc_exp[g]]++;
+      sc_ramp[g] = g % 5;
+      sc_long[g] = (g / 3) % 2;
+      seen[sc_exp[g]][sc_place[g]] = 1;
+    end
+    for (int e = 0; e < 5; e++)
+      for (int p = 0; p < 4; p++)
+        if (!seen[e][p]) fail($sformatf("bench: exponent %0d has no peak in place %0d", e, p));
+  endfunction
+
+  function automatic logic [31:0] peak_pair(input int g);
+    logic [15:0] part, other;
+    part = 16'(sc_value[g]);
+    other = 16'(sc_value[g] >>> 4);
+    case (sc_part[g])
+      0:       return {other, part};
+      1:       return {part, other};
+      2:       return {part, part};
+      default: return {16'h7FFF, part};
+    endcase
+  endfunction
+
+  // FE_SCALED content, whose level `shift` keeps below 2^(15 - shift)
+  function automatic int scaling_symbol(input int s, input bit long_flag, input int ramp, input int shift,
+                                        input int fr_mode, input int fr_exp);
+    int id;
+    id = sym_alloc(s / 3, s % 3);
+    sym_long[id] = long_flag;
+    sym_fe_mode[id] = FE_SCALED;
+    sym_fe_key[id][2:0] = 3'(shift);
+    sym_fr_mode[id] = fr_mode;
+    sym_fr_exp[id] = fr_exp;
+    sym_length[id] = full_length(long_flag);
+    sym_want[id] = ramp;
+    return id;
+  endfunction
+
+  function automatic void place_sample(input int id, input int position, input logic [31:0] value);
+    if (sym_spots[id] == NSPOT) begin
+      fail($sformatf("bench: symbol %0d has no room for another placed sample", id));
+      return;
+    end
+    sym_spot_pos[id][sym_spots[id]] = position;
+    sym_spot_val[id][sym_spots[id]] = value;
+    sym_spots[id]++;
+  endfunction
+
+  // Samples exactly half-way between two steps of the exponent, with an
+  // even and an odd quotient of either sign, on I and on Q.
+  function automatic void place_ties(input int id, input int exponent);
+    int quotients [8] = '{1000, 1001, -1001, -1000, 2, 3, -3, -2};
+    int tie_i, tie_q;
+    if (exponent == 0) return;
+    for (int i = 0; i < 8; i++) begin
+      tie_i = quotients[i] * (1 << exponent) + (1 << (exponent - 1));
+      tie_q = quotients[7 - i] * (1 << exponent) + (1 << (exponent - 1));
+      place_sample(id, window_start(sym_long[id]) + 1000 + i, {16'(tie_q), 16'(tie_i)});
+    end
+  endfunction
+
+  function automatic void expect_symbol(input int id, input int ramp, input int exponent, input int after);
+    if (sc_checks == SC_CHECKS) begin
+      fail("bench: too many symbols to verify");
+      return;
+    end
+    sc_check_id[sc_checks] = id;
+    sc_check_ramp[sc_checks] = ramp;
+    sc_check_exp[sc_checks] = exponent;
+    sc_check_after[sc_checks] = after;
+    sc_checks++;
+  endfunction
+
+  // Returns are paired back to back, so the first tail of each pair
+  // leaves in the slots of the second under another exponent. A larger
+  // sample stands at S - 1 or at j = 0 ahead of a peak in mid-window, or
+  // right after a peak at E, inside the symbol or past its end.
+  function automatic int table_symbol(input int g);
+    int id, s, e, start, last;
+    s = g % 6;
+    e = sc_exp[g];
+    id = scaling_symbol(s, sc_long[g], sc_ramp[g], 6 - e, g % 16 == 0 ? FR_FULL : FR_LADDER, g % 16);
+    start = window_start(sc_long[g]);
+    last = window_end(sc_long[g], sc_ramp[g]);
+    case (sc_place[g])
+      PLACE_PREFIX: begin
+        place_sample(id, start + 2000, peak_pair(g));
+        place_sample(id, (g / 2) % 2 ? 0 : start - 1, LOUDEST);
+      end
+      PLACE_START: place_sample(id, start, peak_pair(g));
+      default:     place_sample(id, last, peak_pair(g));
+    endcase
+    if (sc_place[g] == PLACE_PAST) begin
+      place_sample(id, last + 1, LOUDEST);
+      if (last + 1 == sym_length[id]) sym_extra[id] = 2;
+    end
+    if (g >= 38) place_sample(id, last, sc_part[g] == 0 ? 32'h0000_0005 : 32'h0005_0000);
+    place_ties(id, e);
+    sym_fft_delay[id] = ((g / 6) % 2 == 0 ? 13920 : 0) + 47 * (s % 3);
+    expect_symbol(id, sc_ramp[g], e, AFTER_RETURNED);
+    return id;
+  endfunction
+
+  task automatic scaling_stream(input int s);
+    int id;
+    for (int g = s; g < SC_SYMBOLS; g += 6) begin
+      id = table_symbol(g);
+      fe_push(id);
+      wait_started(id);
+      if (g + 6 < SC_SYMBOLS && sc_ramp[g + 6] != sc_ramp[g]) set_ramp(s, sc_ramp[g + 6]);
+    end
+    sc_running--;
+  endtask
+
+  // ------------------------------------------------------------------
+  // Verdicts
+  // ------------------------------------------------------------------
+
+  // The first `count` symbols on the list belong to the phase; those
+  // after them to the phase started behind it.
+  function automatic void scaling_verify(input string phase, input int count = -1);
+    int id, ramp, state;
+    if (count < 0) count = sc_checks;
+    if (ctx_next < sc_verified) fail("bench: return contexts wrapped during the scaling run");
+    for (int i = 0; i < count; i++) begin
+      id = sc_check_id[i];
+      ramp = sc_check_ramp[i];
+      if (sc_check_after[i] == AFTER_ABANDONED) begin
+        if (sym_state[id] != ST_ABANDONED) fail($sformatf("%s: symbol %0d was not abandoned", phase, id));
+        continue;
+      end
+      if (sym_exp[id][ramp] != sc_check_exp[i])
+        fail($sformatf("bench: %s symbol %0d reached exponent %0d, meant %0d", phase, id, sym_exp[id][ramp],
+                       sc_check_exp[i]));
+      if (sym_state[id] != ST_ISSUED || sym_bad[id])
+        fail($sformatf("%s: symbol %0d (exponent %0d) not issued cleanly", phase, id, sc_check_exp[i]));
+      if (sc_check_after[i] != AFTER_RETURNED) continue;
+      state = 0;
+      for (int c = sc_verified; c < ctx_next; c++)
+        if (ctx_src[c] == id && !ctx_dropped[c]) state = (!ctx_bad[c] && ctx_tail[c] == 2) ? 1 : 2;
+      if (state != 1)
+        fail($sformatf("%s: return of symbol %0d (e_r %0d) %s", phase, id, sym_fr_exp[id],
+                       state == 0 ? "not seen" : "not checked in full"));
+    end
+    $display("scaling: %s checked up to cycle %0d", phase, cycle);
+    for (int i = count; i < sc_checks; i++) begin
+      sc_check_id[i - count] = sc_check_id[i];
+      sc_check_ramp[i - count] = sc_check_ramp[i];
+      sc_check_exp[i - count] = sc_check_exp[i];
+      sc_check_after[i - count] = sc_check_after[i];
+    end
+    sc_checks -= count;
+    sc_verified = ctx_next;
+  endfunction
+
+  // The next phase's symbols start behind the last ones of this phase,
+  // once the front end is idle, with their returns gated as for programs
+  // started behind.
+  task automatic scaling_behind(output int count);
+    while (fe_busy() || issue_waiting()) @(posedge core_clk);
+    count = sc_checks;
+    gate_next();
+    behind_begun = 1;
+  endtask
+
+  // ------------------------------------------------------------------
+  // Run: scaling
+  // ------------------------------------------------------------------
+
+  task automatic test_scaling();
+    int    x, y, id, waits, count;
+    int    ids [6];
+    string limits;
+    feed_setup(FEED_STRICT, 0, 0);
+    return_setup(20, 0, 0);
+    load_coef(COEF_SPREAD);
+    csr_wr(ADDR_NPRB, 24);
+    csr_wr(ADDR_SLOT_LEN, 2);
+    csr_check(ADDR_ID);
+    post_weights(TABLE_COSINE, -1);
+    sc_checks = 0;
+    sc_verified = ctx_next;
+    clip_watch = 1;
+
+    // peaks at every boundary and in every place, returns with e_r 0 to 15
+    scaling_table();
+    for (int s = 0; s < 6; s++) set_ramp(s, sc_ramp[s]);
+    wait_weights(3 * window_end(0, 0));
+    sc_running = 6;
+    for (int s = 0; s < 6; s++) begin
+      fork
+        automatic int stream = s;
+        scaling_stream(stream);
+      join_none
+    end
+    while (sc_running > 0) @(posedge core_clk);
+
+    // A symbol abandoned after -32768, then a full ramp whose last sample
+    // is followed three cycles later by the next symbol's -32768 at j = 0,
+    // which that symbol must not count either. Samples past the end of a
+    // symbol and a quiet symbol close the stream.
+    scaling_behind(count);
+    for (int s = 0; s < 6; s++) set_ramp(s, 4);
+    for (int s = 0; s < 6; s++) begin
+      id = scaling_symbol(s, 0, 4, 6, FR_LADDER, 0);
+      sym_length[id] = 1000;
+      sym_want[id] = -1;
+      place_sample(id, 3, LOUDEST);
+      expect_symbol(id, 4, -1, AFTER_ABANDONED);
+      fe_push(id);
+      id = scaling_symbol(s, s % 2, 4, 6, FR_LADDER, s + 1);
+      place_sample(id, window_end(s % 2, 4), s < 3 ? 32'h0000_07FF : 32'hF800_0000);
+      sym_fft_delay[id] = 13920 + 47 * (s % 3);
+      expect_symbol(id, 4, 0, AFTER_RETURNED);
+      fe_push(id);
+      id = scaling_symbol(s, 0, 4, 6, FR_HALF, 15 - s);
+      place_sample(id, 0, s % 2 ? 32'h8000_0000 : 32'h0000_8000);
+      expect_symbol(id, 4, 0, AFTER_RETURNED);
+      fe_push(id);
+      id = scaling_symbol(s, 1, 4, 4, FR_LADDER, (s + 8) % 16);
+      place_sample(id, window_end(1, 4), 32'h1000_0000);
+      place_sample(id, full_length(1), LOUDEST);
+      sym_extra[id] = 3;
+      sym_fft_delay[id] = 13920 + 47 * (s % 3);
+      expect_symbol(id, 4, 2, AFTER_RETURNED);
+      fe_push(id);
+      id = scaling_symbol(s, 0, 4, 6, FR_SMALL, (s + 12) % 16);
+      expect_symbol(id, 4, 0, AFTER_RETURNED);
+      fe_push(id);
+    end
+    wait_quiet(QUIET_MARGIN, behind_from);
+    scaling_verify("placed peaks", count);
+    for (int e = 0; e < 16; e++) begin
+      limits = "";
+      if (ce_limits[e][0]) limits = {limits, " +32767"};
+      if (ce_limits[e][1]) limits = {limits, " -32768"};
+      if (ce_limits[e] != 2'b11) fail($sformatf("bench: outputs with e_r %0d clipped only at {%s }", e, limits));
+    end
+    open_behind();
+
+    // Two streams of a lane ready for the same free phase while a third
+    // holds one, as in the protocol run, with -32768 right after the
+    // window's last sample of both. The one that waits for a phase must
+    // still leave with the exponent of its own window.
+    scaling_behind(count);
+    feed_setup(FEED_EAGER, 0, 0);
+    waits = phase_waits;
+    for (int l = 0; l < 2; l++) begin
+      set_ramp(3 * l + (l + 2) % 3, 4);
+      set_ramp(3 * l + l, 1);
+      set_ramp(3 * l + l + 1, 1);
+    end
+    for (int l = 0; l < 2; l++) begin
+      longint base, t;
+      base = cycle + 300 + 40 * l;
+      t = base + 3 * window_end(0, 4) - 12214;
+      id = scaling_symbol(3 * l + (l + 2) % 3, 0, 4, 6, FR_HALF, 5);
+      sym_at[id] = base;
+      expect_symbol(id, 4, 0, AFTER_RETURNED);
+      fe_push(id);
+      for (int i = 1; i >= 0; i--) begin
+        id = scaling_symbol(3 * l + l + i, 0, 1, 6, FR_HALF, 6 + i);
+        sym_at[id] = i ? t : t + 2;
+        if (i) sym_hiccup[id] = 4073;
+        place_sample(id, window_end(0, 1), 32'h0000_07FF);
+        place_sample(id, window_end(0, 1) + 1, LOUDEST);
+        expect_symbol(id, 1, 0, AFTER_RETURNED);
+        fe_push(id);
+      end
+    end
+    wait_quiet(QUIET_MARGIN, behind_from);
+    scaling_verify("window end", count);
+    open_behind();
+    wait_quiet();
+    scaling_verify("phase wait");
+    if (phase_waits < waits + 2) fail($sformatf("bench: %0d starts waited for a phase, expected 2", phase_waits - waits));
+    feed_setup(FEED_STRICT, 0, 0);
+
+    // Core reset while lane 0 receives a symbol past a +32767 in its
+    // window and issues one with -32768 in its prefix. Lane 0 keeps
+    // sending the cut symbol after the reset, which the block must ignore
+    // up to the next start.
+    for (int s = 0; s < 6; s++) set_ramp(s, 2);
+    for (int s = 0; s < 6; s++) begin
+      id = scaling_symbol(s, 0, 2, 6, FR_LADDER, 9);
+      place_sample(id, 5, LOUDEST);
+      expect_symbol(id, 2, -1, AFTER_ABANDONED);
+      fe_push(id);
+      ids[s] = scaling_symbol(s, 0, 2, 6, FR_LADDER, 4);
+      place_sample(ids[s], 300, 32'h7FFF_7FFF);
+      place_sample(ids[s], 2000, LOUDEST);
+      expect_symbol(ids[s], 2, -1, AFTER_ABANDONED);
+      fe_push(ids[s]);
+    end
+    while (!(in_sym[0] == ids[0] && in_pos[0] >= 400)) @(posedge core_clk);
+    if (iss_sym[0] < 0) fail("bench: lane 0 was not issuing at the mid-symbol reset");
+
+    // lane 1 drops its cut symbols
+    fork
+      begin
+        while (core_rst_n) @(posedge core_clk);
+        for (int s = 3; s < 6; s++) fd_sym[s] = -1;
+      end
+    join_none
+    core_reset(100.0);
+    csr_check(ADDR_ID);
+    csr_check(ADDR_SLOT_LEN);
+    csr_wr(ADDR_NPRB, 24);
+    csr_wr(ADDR_SLOT_LEN, 1);
+    for (int s = 0; s < 6; s++) set_ramp(s, 2);
+    for (int s = 0; s < 6; s++) begin
+      id = scaling_symbol(s, 1, 2, 7, FR_SMALL, 3 + s % 4);
+      expect_symbol(id, 2, 0, AFTER_RETURNED);
+      fe_push(id);
+    end
+
+    // Core reset in mid-return, with e_r 11 on every stream. Stream 3
+    // returns first, so lane 1 is further on at the reset. The FFT model
+    // sends the rest of the cut returns, which the block ignores.
+    scaling_behind(count);
+    for (int s = 0; s < 6; s++) begin
+      ids[s] = scaling_symbol(s, 0, 2, 3, FR_LADDER, 11);
+      place_sample(ids[s], 300, 32'h0000_2000);
+      sym_fft_delay[ids[s]] = s == 3 ? 0 : 300 + 47 * (s % 3);
+      expect_symbol(ids[s], 2, 3, AFTER_ISSUED);
+      fe_push(ids[s]);
+    end
+    wait_quiet(QUIET_MARGIN, behind_from);
+    scaling_verify("mid-symbol reset", count);
+    check_status();
+    for (int s = 0; s < 6; s++) check_detect(s, s, 23, 6);
+    csr_wr(ADDR_SLOT_LEN, 2);
+    open_behind();
+    while (!(fa_sym[0] == ids[0] && fa_k[0] >= 100)) @(posedge core_clk);
+    core_reset(100.0);
+    csr_check(ADDR_ID);
+    csr_check(ADDR_SLOT_LEN);
+    csr_wr(ADDR_NPRB, 24);
+    for (int s = 0; s < 6; s++) set_ramp(s, 2);
+    for (int s = 0; s < 6; s++) begin
+      x = scaling_symbol(s, 1, 2, 5, FR_LADDER, s + 2);
+      sym_fft_delay[x] = 13920 + 47 * (s % 3);
+      expect_symbol(x, 2, 0, AFTER_RETURNED);
+      fe_push(x);
+      y = scaling_symbol(s, 0, 2, 2, FR_HALF, 13 - s);
+      place_sample(y, 4000, 32'h4000_0000);
+      place_ties(y, 4);
+      expect_symbol(y, 2, 4, AFTER_RETURNED);
+      fe_push(y);
+    end
+    wait_quiet();
+    scaling_verify("mid-return reset");
+    check_status();
+    check_map();
+    for (int l = 0; l < 2; l++) begin
+      if (tails_new_exp[l] == 0) fail($sformatf("bench: no tail of lane %0d left in its next symbol's slots under another exponent", l));
+      $display("scaling: lane %0d tails in the next symbol's slots under another exponent %0d", l, tails_new_exp[l]);
+    end
+  endtask
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -91,6 +91,11 @@
     (0x4D5E6F70, m.FE_CYCLIC, 1, 2, 0),
     (0x5E6F7081, m.FE_RANDOM, 0, 0, 0),
     (0x6F708192, m.FE_SMALL, 1, 4, 1),
+    (0x7A8B9C01, m.FE_SCALED, 0, 2, 0),
+    (0x7A8B9C02, m.FE_SCALED, 1, 3, 1),
+    (0x5E6F7081, m.FE_SCALED, 0, 4, 2),
+    (0x7A8B9C07, m.FE_SCALED, 1, 1, 0),
+    (0x7A8B9C03, m.FE_SCALED, 0, 0, 1),
 ]
 
 
@@ -99,9 +104,9 @@
     for key, mode, long_flag, ramp, table in WINDOW_CASES:
         length = m.prefix_length(long_flag) + m.FFT_SIZE
         samples = [m.fe_sample(mode, key, long_flag, j) for j in range(length)]
-        out = m.window_symbol(samples, long_flag, ramp, tables[table])
+        exponent, out = m.issue_symbol(samples, long_flag, ramp, tables[table])
         points = list(range(m.RAMP_LENGTH[ramp] + 2)) + [1000, 2047, 4095]
-        words += [key, mode, long_flag, ramp, table, len(points)]
+        words += [key, mode, long_flag, ramp, table, exponent, len(points)]
         for n in points:
             words += [n, pack_pair(out[n])]
     return words
@@ -112,25 +117,27 @@
 # --------------------------------------------------------------------
 
 COMP_CASES = [
-    # key         fr mode         nprb set ramp
-    (0x71829304, m.FR_RANDOM, 264, 1, 1),
-    (0x82930415, m.FR_FULL, 264, 0, 0),
-    (0x93041526, m.FR_EDGES, 5, 2, 3),
-    (0xA4152637, m.FR_RANDOM, 1, 3, 4),
-    (0xB5263748, m.FR_EDGES, 264, 1, 4),
+    # key         fr mode         nprb set ramp exponent
+    (0x71829304, m.FR_RANDOM, 264, 1, 1, 0),
+    (0x82930415, m.FR_FULL, 264, 0, 0, 1),
+    (0x93041526, m.FR_EDGES, 5, 2, 3, 0),
+    (0xA4152637, m.FR_RANDOM, 1, 3, 4, 15),
+    (0xB5263748, m.FR_EDGES, 264, 1, 4, 3),
+    (0xC6374859, m.FR_LADDER, 24, 0, 2, 7),
+    (0xD748596A, m.FR_LADDER, 24, 1, 3, 12),
 ]
 
 
 def comp_cases(sets):
     words = [len(COMP_CASES)]
-    for key, mode, nprb, coef_set, ramp in COMP_CASES:
+    for key, mode, nprb, coef_set, ramp, exponent in COMP_CASES:
         count = 12 * nprb
         values = [m.fr_sample(mode, key, k) for k in range(count)]
-        out = m.compensate(values, sets[coef_set][ramp])
+        out = m.compensate(values, sets[coef_set][ramp], exponent)
         points = sorted(set(list(range(4)) + [count // 2] + list(range(count - 4, count))))
         powers = m.prb_power(out, nprb)
         prbs = sorted(set([0, nprb - 1, nprb // 2]))
-        words += [key, mode, nprb, coef_set, ramp, len(points), len(prbs)]
+        words += [key, mode, nprb, coef_set, ramp, exponent, len(points), len(prbs)]
         for k in points:
             words += [k, pack_pair(out[k])]
         for p in prbs:
diff -ruN a/model/rxw_model.py b/model/rxw_model.py
--- a/model/rxw_model.py
+++ b/model/rxw_model.py
@@ -22,7 +22,7 @@
 RAMP_LENGTH = [0, 16, 32, 64, 128]
 RAMP_BASE = [0, 0, 8, 24, 56]
 
-BLOCK_ID = 0x52585701
+BLOCK_ID = 0x52585702
 MASK32 = 0xFFFFFFFF
 
 
@@ -57,6 +57,7 @@
 FE_CYCLIC = 1
 FE_FULL = 2
 FE_SMALL = 3
+FE_SCALED = 4
 
 FR_RANDOM = 0
 FR_SMALL = 1
@@ -66,6 +67,7 @@
 FR_TONE = 5
 FR_HALF = 6
 FR_CORNER = 7
+FR_LADDER = 8
 
 
 def mix32(value):
@@ -102,6 +104,8 @@
     sample_i, sample_q = hash_pair(key, position)
     if mode == FE_SMALL:
         return sample_i >> 4, sample_q >> 4
+    if mode == FE_SCALED:
+        return sample_i >> (key & 7), sample_q >> (key & 7)
     return sample_i, sample_q
 
 
@@ -131,6 +135,8 @@
         return sample_i >> 3, sample_q >> 3
     if mode == FR_TONE:
         return (16000 if index % 2 else -16000), (12000 if index % 4 < 2 else -12000)
+    if mode == FR_LADDER:
+        return sample_i >> (index % 16), sample_q >> (index % 16)
     return sample_i, sample_q
 
 
@@ -187,22 +193,60 @@
 
 
 # --------------------------------------------------------------------
+# Block exponent
+# --------------------------------------------------------------------
+
+def level(part):
+    """Ones' complement magnitude, so -32768 fits 15 bits."""
+    return part if part >= 0 else -part - 1
+
+
+def block_exponent(peak):
+    return max(0, peak.bit_length() - 11)
+
+
+def symbol_exponent(samples, long_flag, ramp):
+    """Exponent from the samples S to E of the window."""
+    window = samples[window_start(long_flag):window_end(long_flag, ramp) + 1]
+    return block_exponent(max(max(level(x[0]), level(x[1])) for x in window))
+
+
+def round_shift(value, exponent):
+    """value / 2^exponent, rounded to nearest with ties to even."""
+    if exponent == 0:
+        return value
+    quotient = value >> exponent
+    rest = value - (quotient << exponent)
+    half = 1 << (exponent - 1)
+    if rest > half or (rest == half and quotient & 1):
+        quotient += 1
+    return quotient
+
+
+def issue_symbol(samples, long_flag, ramp, weight_words):
+    """Exponent and windowed samples as they leave on fi."""
+    exponent = symbol_exponent(samples, long_flag, ramp)
+    out = window_symbol(samples, long_flag, ramp, weight_words)
+    return exponent, [(round_shift(y[0], exponent), round_shift(y[1], exponent)) for y in out]
+
+
+# --------------------------------------------------------------------
 # Compensator
 # --------------------------------------------------------------------
 
-def compensate_part(taps, values, k):
+def compensate_part(taps, values, k, exponent=0):
     total = 8192
     for offset in range(-2, 3):
         index = k + offset
         if 0 <= index < len(values):
             total += taps[offset + 2] * values[index]
-    return sat16(total >> 14)
+    return sat16(sat16(total >> 14) << exponent)
 
 
-def compensate(subcarriers, taps):
+def compensate(subcarriers, taps, exponent=0):
     parts_i = [x[0] for x in subcarriers]
     parts_q = [x[1] for x in subcarriers]
-    return [(compensate_part(taps, parts_i, k), compensate_part(taps, parts_q, k))
+    return [(compensate_part(taps, parts_i, k, exponent), compensate_part(taps, parts_q, k, exponent))
             for k in range(len(subcarriers))]
 
 
