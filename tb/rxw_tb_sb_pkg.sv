// ====================================================================
// rxw_tb_sb_pkg.sv   Stimulus state and scoreboards of the rxw testbench
// ====================================================================

package rxw_tb_sb_pkg;

  import rxw_tb_pkg::*;

  // ------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------

  localparam int NSYM    = 2048;
  localparam int NCTX    = 256;
  localparam int NDESC   = 1024;
  localparam int NHYP    = 6;
  localparam int NITEM   = 14 + 6 * NHYP;
  localparam int HDEPTH  = 8;
  localparam int NSNAP   = 8;
  localparam longint NEVER = 64'sh4000_0000_0000_0000;
  localparam longint LONG_AGO = -64'sh4000_0000_0000_0000;
  localparam int NO_HOLD = 32'h7FFF_FFFF;
  localparam int DECISION_BOUND = 1000;

  // history items, RAMP_STAT with one item for each possible decision
  // history of a stream
  localparam int ITEM_CFG  = 0;
  localparam int ITEM_DEC  = 6;
  localparam int ITEM_DROP = 12;
  localparam int ITEM_STAT = 14;

  // ------------------------------------------------------------------
  // Run state
  // ------------------------------------------------------------------

  longint cycle;
  int     errors;
  int     fail_limit = 40;
  bit     trace;

  function automatic void fail(input string text);
    errors++;
    if (errors <= fail_limit) $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors == fail_limit) $display("BENCH FAIL later failures are only counted");
  endfunction

  function automatic void note(input string text);
    $display("note cycle %0d: %s", cycle, text);
  endfunction

  // ------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------
  // The bench keeps its own generator, so both simulators draw the same
  // stimulus for a given +seed.

  logic [63:0] rng_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic void rng_seed(input int seed);
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
    if (rng_state == 0) rng_state = 1;
  endfunction

  function automatic logic [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  // ------------------------------------------------------------------
  // Core reset tracking
  // ------------------------------------------------------------------
  // Edges are numbered by cycle. core_fall is the first edge after the
  // pin fell, core_rise the first edge after it rose. The pin is low from
  // time 0, so the power-up reset falls before edge 1.

  bit     core_low  = 1;
  longint core_fall = 1;
  longint core_rise = -1;
  bit     core_seen_reset;
  bit     start_hold;
  int     core_resets;

  function automatic bit core_accepting();
    if (core_low) return 0;
    if (cycle < core_rise + 6) return 0;
    return 1;
  endfunction

  // Outputs are not judged until a falling reset has acted. The internal
  // reset starts at most 3 cycles after the pin falls, a register takes
  // it at the next edge, and the bench sees that at the edge after. Up
  // to core_fall + 4 the outputs may still show the state before the
  // reset, or at power-up the random state of a netlist.
  function automatic bit loose();
    return core_low && cycle <= core_fall + 4;
  endfunction

  // the driver decides at edge c the transfer sampled at edge c+1
  function automatic bit starts_held();
    if (start_hold || core_low) return 1;
    if (cycle + 1 < core_rise + 6) return 1;
    return 0;
  endfunction

  // ------------------------------------------------------------------
  // Register model
  // ------------------------------------------------------------------

  logic [31:0] regs [0:95];
  logic [31:0] wmem [2][256];
  bit          wknown [2][256];

  function automatic void regs_reset();
    for (int a = 0; a < 96; a++) regs[a] = register_reset(12'(a));
  endfunction

  function automatic int nprb_value();
    return int'(regs[ADDR_NPRB]);
  endfunction

  function automatic int slot_len_value();
    return int'(regs[ADDR_SLOT_LEN]);
  endfunction

  function automatic logic [15:0] coef_value(input int ramp, input int tap);
    return regs[int'(ADDR_COEF) + 5 * ramp + tap][15:0];
  endfunction

  function automatic int weight_value(input int lane, input int ramp, input int n);
    int word;
    word = ramp_base(ramp) + n / 2;
    if (!wknown[lane][word]) begin
      fail($sformatf("bench: lane %0d ramp %0d uses weight word %0d before it was written", lane, ramp, word));
      return 0;
    end
    return (n % 2) ? int'(wmem[lane][word][31:16]) : int'(wmem[lane][word][15:0]);
  endfunction

  // ------------------------------------------------------------------
  // Values with uncertain change times
  // ------------------------------------------------------------------
  // Entry i of an item holds a value that the design takes somewhere in
  // [h_lo, h_hi]. It may be seen from h_lo[i] upto the h_hi of the next
  // entry that is not optional. An optional entry is a change that the
  // design may also leave out.

  logic [31:0] h_val [NITEM][HDEPTH];
  longint      h_lo  [NITEM][HDEPTH];
  longint      h_hi  [NITEM][HDEPTH];
  bit          h_opt [NITEM][HDEPTH];
  int          h_n   [NITEM];

  function automatic void h_reset(input int item, input logic [31:0] value);
    h_n[item] = 1;
    h_val[item][0] = value;
    h_lo[item][0] = LONG_AGO;
    h_hi[item][0] = LONG_AGO;
    h_opt[item][0] = 0;
  endfunction

  function automatic longint h_upto(input int item, input int i);
    for (int j = i + 1; j < h_n[item]; j++) if (!h_opt[item][j]) return h_hi[item][j];
    return NEVER;
  endfunction

  function automatic void h_drop_oldest(input int item);
    for (int i = 0; i + 1 < h_n[item]; i++) begin
      h_val[item][i] = h_val[item][i + 1];
      h_lo[item][i] = h_lo[item][i + 1];
      h_hi[item][i] = h_hi[item][i + 1];
      h_opt[item][i] = h_opt[item][i + 1];
    end
    h_n[item]--;
    h_lo[item][0] = LONG_AGO;
  endfunction

  function automatic void h_push(input int item, input logic [31:0] value, input longint lo, input longint hi,
                                 input bit optional = 0);
    while (h_n[item] > 1 && h_upto(item, 0) < cycle - 20000) h_drop_oldest(item);
    if (h_n[item] == HDEPTH) h_drop_oldest(item);
    h_val[item][h_n[item]] = value;
    h_lo[item][h_n[item]] = lo;
    h_hi[item][h_n[item]] = hi;
    h_opt[item][h_n[item]] = optional;
    h_n[item]++;
  endfunction

  function automatic logic [31:0] h_last(input int item);
    return h_val[item][h_n[item] - 1];
  endfunction

  function automatic void h_copy(input int to, input int from);
    h_n[to] = h_n[from];
    for (int i = 0; i < h_n[from]; i++) begin
      h_val[to][i] = h_val[from][i];
      h_lo[to][i] = h_lo[from][i];
      h_hi[to][i] = h_hi[from][i];
      h_opt[to][i] = h_opt[from][i];
    end
  endfunction

  function automatic bit h_same(input int x, input int y);
    if (h_n[x] != h_n[y]) return 0;
    for (int i = 0; i < h_n[x]; i++)
      if (h_val[x][i] != h_val[y][i] || h_lo[x][i] != h_lo[y][i] || h_hi[x][i] != h_hi[y][i]
          || h_opt[x][i] != h_opt[y][i]) return 0;
    return 1;
  endfunction

  function automatic bit h_possible(input int item, input logic [31:0] value, input longint a, input longint b);
    for (int i = 0; i < h_n[item]; i++)
      if (h_val[item][i] == value && h_lo[item][i] <= b && h_upto(item, i) >= a) return 1;
    return 0;
  endfunction

  function automatic string h_list(input int item, input longint a, input longint b);
    string text;
    text = "";
    for (int i = 0; i < h_n[item]; i++) begin
      if (h_lo[item][i] > b || h_upto(item, i) < a) continue;
      text = {text, $sformatf(" %08x", h_val[item][i])};
      if (h_opt[item][i]) text = {text, " (optional)"};
    end
    return text;
  endfunction

  // ------------------------------------------------------------------
  // Queues
  // ------------------------------------------------------------------

  localparam int QDEPTH  = 64;
  localparam int Q_FE    = 0;
  localparam int Q_REC   = 6;
  localparam int Q_FFT   = 12;
  localparam int Q_TAIL  = 18;
  localparam int Q_FIRST = 24;
  localparam int NQ      = 30;

  int q_buf  [NQ][QDEPTH];
  int q_head [NQ];
  int q_len  [NQ];

  function automatic int q_size(input int q);
    return q_len[q];
  endfunction

  function automatic void q_push(input int q, input int value);
    if (q_len[q] == QDEPTH) begin
      fail($sformatf("bench: queue %0d full", q));
      return;
    end
    q_buf[q][(q_head[q] + q_len[q]) % QDEPTH] = value;
    q_len[q]++;
  endfunction

  function automatic int q_front(input int q);
    return q_buf[q][q_head[q]];
  endfunction

  function automatic int q_pop(input int q);
    int value;
    value = q_buf[q][q_head[q]];
    q_head[q] = (q_head[q] + 1) % QDEPTH;
    q_len[q]--;
    return value;
  endfunction

  function automatic void q_clear(input int q);
    q_len[q] = 0;
  endfunction

  // ------------------------------------------------------------------
  // Symbols
  // ------------------------------------------------------------------

  localparam int ST_NEW       = 0;
  localparam int ST_RECEIVING = 1;
  localparam int ST_PENDING   = 2;
  localparam int ST_ISSUING   = 3;
  localparam int ST_ISSUED    = 4;
  localparam int ST_ABANDONED = 5;
  localparam int ST_INJECTED  = 6;

  int          sym_count;
  int          sym_serial   [NSYM];
  int          sym_lane     [NSYM];
  int          sym_tag      [NSYM];
  bit          sym_long     [NSYM];
  int          sym_fe_mode  [NSYM];
  logic [31:0] sym_fe_key   [NSYM];
  int          sym_fr_mode  [NSYM];
  logic [31:0] sym_fr_key   [NSYM];
  int          sym_length   [NSYM];
  int          sym_gap      [NSYM];
  longint      sym_at       [NSYM];
  int          sym_hiccup   [NSYM];
  int          sym_pre      [NSYM];
  int          sym_extra    [NSYM];
  int          sym_ret_extra[NSYM];
  int          sym_fft_delay[NSYM];
  int          sym_state    [NSYM];
  int          sym_mask     [NSYM];
  int          sym_want     [NSYM];
  longint      sym_e        [NSYM][5];
  longint      sym_fe_start [NSYM];
  longint      sym_start    [NSYM];
  longint      sym_ready    [NSYM];
  int          sym_samples  [NSYM];
  bit          sym_optional [NSYM];
  bit          sym_bad      [NSYM];
  bit          sym_held     [NSYM];

  // symbols allocated while hold_new is set keep their returns for a script
  bit          hold_new;

  function automatic int sym_alloc(input int lane, input int tag);
    int id;
    id = sym_count % NSYM;
    sym_serial[id] = sym_count;
    sym_count++;
    sym_lane[id] = lane;
    sym_tag[id] = tag;
    sym_long[id] = 0;
    sym_fe_mode[id] = FE_RANDOM;
    sym_fe_key[id] = symbol_key(32'h5eed, 3 * lane + tag, sym_count);
    sym_fr_mode[id] = FR_RANDOM;
    sym_fr_key[id] = symbol_key(32'hf00d, 3 * lane + tag, sym_count);
    sym_length[id] = 0;
    sym_gap[id] = 0;
    sym_at[id] = -1;
    sym_hiccup[id] = -1;
    sym_pre[id] = 0;
    sym_extra[id] = 0;
    sym_ret_extra[id] = 0;
    sym_fft_delay[id] = 0;
    sym_state[id] = ST_NEW;
    sym_mask[id] = 0;
    sym_want[id] = -1;
    for (int r = 0; r < 5; r++) sym_e[id][r] = -1;
    sym_fe_start[id] = -1;
    sym_start[id] = -1;
    sym_ready[id] = NEVER;
    sym_samples[id] = 0;
    sym_optional[id] = 0;
    sym_bad[id] = 0;
    sym_held[id] = hold_new;
    return id;
  endfunction

  function automatic int full_length(input bit long_flag);
    return prefix_length(long_flag) + FFT_SIZE;
  endfunction

  function automatic string mask_text(input int mask);
    string text;
    text = "";
    for (int r = 0; r < 5; r++) if (mask[r]) text = {text, $sformatf("%0d", r)};
    return text;
  endfunction

  // ------------------------------------------------------------------
  // Front-end driver
  // ------------------------------------------------------------------

  localparam int FEED_STRICT = 0;
  localparam int FEED_RANDOM = 1;
  localparam int FEED_EAGER  = 2;
  int     fd_sym   [6];
  int     fd_stage [6];
  int     fd_pos   [6];
  longint fd_last  [6];
  longint fd_wait  [6];
  int     feed_mode [2];
  int     feed_idle_pct [2];
  int     feed_tag3_pct [2];
  longint fe_first [2];
  longint fe_final [2];
  longint fe_sent  [2];
  bit     measuring;

  function automatic void fe_push(input int id);
    q_push(Q_FE + 3 * sym_lane[id] + sym_tag[id], id);
  endfunction

  function automatic bit fe_stream_ready(input int s, input longint next);
    int id;
    if (next - fd_last[s] < 3) return 0;
    if (fd_sym[s] < 0) begin
      if (q_size(Q_FE + s) == 0) return 0;
      id = q_front(Q_FE + s);
      if (sym_at[id] >= 0) return next >= sym_at[id] && !starts_held();
      return sym_gap[id] == 0 && sym_pre[id] == 0 ? !starts_held() : 1;
    end
    if (fd_stage[s] == 2 && fd_pos[s] == sym_hiccup[fd_sym[s]] && next - fd_last[s] < 4) return 0;
    if (fd_stage[s] == 0) return next >= fd_wait[s] && (sym_pre[fd_sym[s]] > 0 || !starts_held());
    if (fd_stage[s] == 2 && fd_pos[s] == 0) return !starts_held();
    return 1;
  endfunction

  function automatic void fe_drive(input int lane, output bit valid, output logic [1:0] tag, output bit start,
                                   output bit long_flag, output logic [31:0] data, output int src, output int pos);
    longint next;
    int     pick, s, id, count;
    int     ready [3];
    next = cycle + 1;
    valid = 0;
    tag = 2'(rand_range(0, 3));
    start = rand_range(0, 1);
    long_flag = rand_range(0, 1);
    data = rand32();
    src = -1;
    pos = -1;

    // stream choice
    pick = -1;
    count = 0;
    for (int t = 0; t < 3; t++) begin
      ready[t] = fe_stream_ready(3 * lane + t, next);
      if (ready[t]) count++;
    end
    if (feed_mode[lane] == FEED_STRICT) begin
      if (ready[next % 3]) pick = int'(next % 3);
    end else if (feed_mode[lane] == FEED_EAGER) begin
      for (int t = 2; t >= 0; t--) if (ready[t]) pick = t;
    end else if (count > 0 && rand_range(0, 99) >= feed_idle_pct[lane]) begin
      pick = rand_range(0, count - 1);
      for (int t = 0; t < 3; t++) begin
        if (ready[t]) begin
          if (pick == 0) begin
            pick = t;
            break;
          end
          pick--;
        end
      end
    end
    if (pick < 0) begin
      if (feed_tag3_pct[lane] > 0 && rand_range(0, 99) < feed_tag3_pct[lane]) begin
        valid = 1;
        tag = 3;
      end
      return;
    end

    // next transfer of the stream
    s = 3 * lane + pick;
    if (fd_sym[s] < 0) begin
      fd_sym[s] = q_pop(Q_FE + s);
      fd_stage[s] = 0;
      fd_pos[s] = 0;
      fd_wait[s] = next + sym_gap[fd_sym[s]];
    end
    id = fd_sym[s];
    if (fd_stage[s] == 0) begin
      if (next < fd_wait[s]) return;
      fd_stage[s] = sym_pre[id] > 0 ? 1 : 2;
    end
    if (fd_stage[s] == 2 && fd_pos[s] == 0 && starts_held()) return;
    valid = 1;
    tag = 2'(pick);
    fd_last[s] = next;
    if (fd_stage[s] == 1) begin
      start = 0;
      fd_pos[s]++;
      if (fd_pos[s] == sym_pre[id]) begin
        fd_stage[s] = 2;
        fd_pos[s] = 0;
      end
    end else if (fd_stage[s] == 2) begin
      start = fd_pos[s] == 0;
      if (start) long_flag = sym_long[id];
      data = fe_sample(sym_fe_mode[id], sym_fe_key[id], sym_long[id], fd_pos[s]);
      src = id;
      pos = fd_pos[s];
      fd_pos[s]++;
      if (fd_pos[s] == sym_length[id]) begin
        fd_stage[s] = 3;
        fd_pos[s] = 0;
      end
    end else begin
      start = 0;
      fd_pos[s]++;
    end
    if (fd_stage[s] == 3 && fd_pos[s] >= sym_extra[id]) fd_sym[s] = -1;

    if (measuring) begin
      if (fe_first[lane] < 0) fe_first[lane] = next;
      fe_final[lane] = next;
      fe_sent[lane]++;
    end
  endfunction

  function automatic bit fe_busy();
    for (int s = 0; s < 6; s++) if (fd_sym[s] >= 0 || q_size(Q_FE + s) > 0) return 1;
    return 0;
  endfunction

  // ------------------------------------------------------------------
  // Ramp selection
  // ------------------------------------------------------------------

  function automatic int ramp_candidates(input int s, input longint at);
    int mask;
    logic [31:0] cfg, dec;
    mask = 0;
    for (int i = 0; i < h_n[ITEM_CFG + s]; i++) begin
      cfg = h_val[ITEM_CFG + s][i];
      if (!h_possible(ITEM_CFG + s, cfg, at, at)) continue;
      if (cfg[3]) begin
        mask |= 1 << cfg[2:0];
      end else begin
        for (int j = 0; j < h_n[ITEM_DEC + s]; j++) begin
          dec = h_val[ITEM_DEC + s][j];
          if (!h_possible(ITEM_DEC + s, dec, at, at)) continue;
          mask |= 1 << dec[2:0];
        end
      end
    end
    return mask;
  endfunction

  // ------------------------------------------------------------------
  // Ingress model
  // ------------------------------------------------------------------

  int in_sym   [6];
  int in_pos   [6];
  int pend_sym [6];

  function automatic void abandon(input int s);
    int id, reached;
    id = in_sym[s];
    reached = 0;
    for (int r = 0; r < 5; r++) if (sym_mask[id][r] && sym_e[id][r] >= 0) reached |= 1 << r;
    if (reached == 0) begin
      sym_state[id] = ST_ABANDONED;
    end else if (reached != sym_mask[id]) begin
      sym_mask[id] = reached;
      sym_optional[id] = 1;
    end
    in_sym[s] = -1;
  endfunction

  function automatic void fe_accept(input int lane, input bit valid, input logic [1:0] tag, input bit start,
                                    input bit long_flag, input int src, input int pos);
    int s, id, last;
    if (!valid || tag == 3 || !core_accepting()) return;
    s = 3 * lane + tag;
    if (start) begin
      if (src < 0 || pos != 0) begin
        fail($sformatf("bench: fe_start on stream %0d without a symbol", s));
        return;
      end
      if (in_sym[s] >= 0) abandon(s);
      id = src;
      in_sym[s] = id;
      in_pos[s] = 0;
      sym_state[id] = ST_RECEIVING;
      sym_fe_start[id] = cycle;
      sym_mask[id] = ramp_candidates(s, cycle);
      if (sym_want[id] >= 0 && sym_mask[id] != (1 << sym_want[id]))
        fail($sformatf("bench: stream %0d symbol %0d meant for ramp %0d latches ramps {%s}",
                       s, id, sym_want[id], mask_text(sym_mask[id])));
    end
    if (in_sym[s] < 0) return;
    id = in_sym[s];
    if (src != id || pos != in_pos[s]) begin
      fail($sformatf("bench: fe driver and model out of step on stream %0d", s));
      in_sym[s] = -1;
      return;
    end
    for (int r = 0; r < 5; r++) begin
      if (sym_mask[id][r] && in_pos[s] == window_end(sym_long[id], r)) begin
        sym_e[id][r] = cycle;
        if (pend_sym[s] != id) begin
          if (pend_sym[s] >= 0) fail($sformatf("stream %0d: two symbols wait for issue", s));
          pend_sym[s] = id;
          sym_state[id] = ST_PENDING;
        end
      end
    end
    in_pos[s]++;
    sym_samples[id]++;
    last = full_length(sym_long[id]);
    if (in_pos[s] == last) in_sym[s] = -1;
  endfunction

  // ------------------------------------------------------------------
  // Issue checker
  // ------------------------------------------------------------------

  int          iss_sym [6];
  longint      iss_c0  [6];
  int          ready_latency [2];
  int          latency_spread;
  int          phase_waits;
  int          phase_ties;
  logic [15:0] busy_hist [2];
  int          start_hist [2][16];
  int          max_latency;
  int          issued_count [2];
  bit          weights_pending;
  longint      samples_done [2];
  int          overflows [2];
  int          drops [2];
  int          fft_latency [2];

  function automatic logic [31:0] fi_expected(input int id, input int ramp, input int n);
    int          first, length, lane;
    logic [31:0] current, extension;
    lane = sym_lane[id];
    first = window_start(sym_long[id]);
    length = ramp_length(ramp);
    current = fe_sample(sym_fe_mode[id], sym_fe_key[id], sym_long[id], first + n);
    if (n >= length) return current;
    extension = fe_sample(sym_fe_mode[id], sym_fe_key[id], sym_long[id], first + FFT_SIZE + n);
    return window_pair(weight_value(lane, ramp, n), current, extension);
  endfunction

  function automatic bit fi_value_check(input int id, input int n, input logic [31:0] data);
    int keep, first;
    logic [31:0] want;
    if (sym_bad[id]) return 0;
    keep = 0;
    first = -1;
    for (int r = 0; r < 5; r++) begin
      if (!sym_mask[id][r]) continue;
      if (first < 0) begin
        first = r;
        want = fi_expected(id, r, n);
        if (want === data) keep |= 1 << r;
      end else if (fi_expected(id, r, n) === data) begin
        keep |= 1 << r;
      end
    end
    if (keep == 0) begin
      fail($sformatf("fi lane %0d stream %0d symbol %0d y[%0d]: expected %08x (ramp %0d of {%s}), seen %08x",
                     sym_lane[id], sym_tag[id], id, n, want, first, mask_text(sym_mask[id]), data));
      sym_bad[id] = 1;
      return 0;
    end
    sym_mask[id] = keep;
    return 1;
  endfunction

  function automatic void drops_changed(input int lane);
    h_push(ITEM_DROP + lane, {16'(overflows[lane]), 16'(drops[lane])}, cycle - 40, cycle + 200);
  endfunction

  function automatic void fi_start_check(input int lane, input logic [1:0] tag, input logic [31:0] data, input bit lax);
    int     s, id, keep, latency, first;
    longint e, x;
    bit     solo;
    string  why;
    s = 3 * lane + tag;
    id = pend_sym[s];
    if (id < 0) begin
      if (!lax) fail($sformatf("fi_start on lane %0d stream %0d with no symbol past its window end", lane, tag));
      return;
    end
    if (weights_pending) fail($sformatf("bench: stream %0d starts an issue before its weights are written", s));

    // candidates by latency and y[0]
    keep = 0;
    e = -1;
    why = "";
    for (int r = 0; r < 5; r++) begin
      if (!sym_mask[id][r]) continue;
      if (sym_e[id][r] < 0 || cycle - sym_e[id][r] < 1 || cycle - sym_e[id][r] > 12) begin
        why = {why, $sformatf(" ramp %0d: start %0d cycles after E", r, sym_e[id][r] < 0 ? -1 : cycle - sym_e[id][r])};
        continue;
      end
      if (fi_expected(id, r, 0) !== data) begin
        why = {why, $sformatf(" ramp %0d: y[0] %08x", r, fi_expected(id, r, 0))};
        continue;
      end
      keep |= 1 << r;
      if (e < 0 || sym_e[id][r] < e) e = sym_e[id][r];
    end
    pend_sym[s] = -1;
    iss_sym[s] = id;
    iss_c0[s] = cycle;
    sym_start[id] = cycle;
    sym_state[id] = ST_ISSUING;
    if (keep == 0) begin
      fail($sformatf("fi_start lane %0d stream %0d symbol %0d rejected (seen %08x):%s", lane, tag, id, data, why));
      sym_bad[id] = 1;
    end else begin
      sym_mask[id] = keep;
      latency = int'(cycle - e);
      if (trace) $display("trace %0d: lane %0d stream %0d symbol %0d starts, ramp {%s}, long %0d, latency %0d",
                          cycle, lane, tag, id, mask_text(keep), sym_long[id], latency);
      if (latency > max_latency) max_latency = latency;

      // phase rule against the ready latency of the lane
      solo = 1;
      for (int t = 0; t < 3; t++) if (t != tag && (iss_sym[3 * lane + t] >= 0 || pend_sym[3 * lane + t] >= 0)) solo = 0;
      if (ready_latency[lane] < 0) begin
        if (solo) ready_latency[lane] = latency;
      end else if (latency < ready_latency[lane]) begin
        note($sformatf("lane %0d: start latency %0d below the learned %0d", lane, latency, ready_latency[lane]));
        latency_spread++;
        ready_latency[lane] = latency;
      end else begin
        if (latency > ready_latency[lane]) phase_waits++;
        for (x = e + ready_latency[lane]; x < cycle; x++) begin
          if (cycle - 1 - x > 15) continue;
          if (!busy_hist[lane][cycle - 1 - x])
            fail($sformatf("lane %0d stream %0d: ready at cycle %0d but left the free cycle %0d unused (start %0d)",
                           lane, tag, e + ready_latency[lane], x, cycle));
          else if (start_hist[lane][cycle - 1 - x] > int'(tag))
            fail($sformatf("lane %0d: stream %0d started at %0d ahead of ready stream %0d",
                           lane, start_hist[lane][cycle - 1 - x], x, tag));
          else if (start_hist[lane][cycle - 1 - x] >= 0)
            phase_ties++;
        end
      end
    end

    // ramp record and FFT
    if (q_size(Q_REC + s) >= RECORD_DEPTH) begin
      if (overflows[lane] < 65535) overflows[lane]++;
      drops_changed(lane);
    end else begin
      q_push(Q_REC + s, id);
    end
    q_push(Q_FFT + s, id);
    sym_ready[id] = cycle + 3 * (FFT_SIZE - 1) + fft_latency[lane] + sym_fft_delay[id];
  endfunction

  function automatic void fi_check(input int lane, input bit valid, input logic [1:0] tag, input bit start,
                                   input logic [3:0] exponent, input logic [31:0] data);
    int  due, s, id, n, started;
    bit  lax;
    lax = loose();
    due = -1;
    started = -1;
    for (int t = 0; t < 3; t++) begin
      s = 3 * lane + t;
      if (iss_sym[s] >= 0 && (cycle - iss_c0[s]) % 3 == 0) due = t;
    end

    if (due >= 0) begin
      s = 3 * lane + due;
      id = iss_sym[s];
      n = int'((cycle - iss_c0[s]) / 3);
      if (!valid) begin
        if (!lax) fail($sformatf("fi lane %0d stream %0d symbol %0d: y[%0d] missing", lane, due, id, n));
        iss_sym[s] = -1;
        sym_state[id] = ST_ABANDONED;
      end else if (tag != 2'(due) || start) begin
        fail($sformatf("fi lane %0d: stream %0d y[%0d] due, seen stream %0d start %0d", lane, due, n, tag, start));
        iss_sym[s] = -1;
        sym_state[id] = ST_ABANDONED;
      end else begin
        if (exponent !== 4'd0) fail($sformatf("fi_exp lane %0d is %0h", lane, exponent));
        void'(fi_value_check(id, n, data));
        if (n == FFT_SIZE - 1) begin
          iss_sym[s] = -1;
          sym_state[id] = ST_ISSUED;
          issued_count[lane]++;
          if (!sym_bad[id]) samples_done[lane] += sym_samples[id];
        end
      end
    end else if (valid) begin
      if (!start || tag == 3) begin
        if (!lax) fail($sformatf("fi lane %0d: unexpected sample of stream %0d (start %0d)", lane, tag, start));
      end else begin
        if (exponent !== 4'd0 && !lax) fail($sformatf("fi_exp lane %0d is %0h", lane, exponent));
        started = int'(tag);
        fi_start_check(lane, tag, data, lax);
      end
    end

    // start deadlines
    for (int t = 0; t < 3; t++) begin
      s = 3 * lane + t;
      id = pend_sym[s];
      if (id < 0) continue;
      for (int r = 0; r < 5; r++)
        if (sym_mask[id][r] && sym_e[id][r] >= 0 && cycle - sym_e[id][r] >= 12) sym_mask[id][r] = 0;
      if (sym_mask[id] == 0) begin
        if (!sym_optional[id] && !lax)
          fail($sformatf("fi lane %0d stream %0d symbol %0d: no fi_start within 12 cycles of its window end", lane, t, id));
        pend_sym[s] = -1;
        sym_state[id] = ST_ABANDONED;
      end
    end

    busy_hist[lane] = {busy_hist[lane][14:0], valid};
    for (int i = 15; i > 0; i--) start_hist[lane][i] = start_hist[lane][i - 1];
    start_hist[lane][0] = started;
  endfunction

  // ------------------------------------------------------------------
  // FFT model
  // ------------------------------------------------------------------

  int     fa_sym   [6];
  int     fa_k     [6];
  int     fa_K     [6];
  int     fr_last  [2];
  int     return_idle_pct [2];
  int     return_tag3_pct [2];
  int     return_junk [2];
  bit     return_hold;

  // Held symbols wait for their return scripts. Symbols from serial
  // gated_from on wait until the phase before has drained and the
  // registers of their own phase are written.
  int     gated_from = NO_HOLD;
  longint fr_cycles [2];

  // Return script of a lane: one character per cycle, '.' for no
  // transfer and 'a' to 'c' for tags 0 to 2. The FFT model follows it
  // from the first cycle after it is set, then goes back to round robin.
  string  return_script [2];
  int     script_pos [2];

  function automatic bit fft_can_start(input int s, input longint next);
    if (q_size(Q_FFT + s) == 0 || return_hold || starts_held()) return 0;
    if (sym_held[q_front(Q_FFT + s)] || sym_serial[q_front(Q_FFT + s)] >= gated_from) return 0;
    return sym_ready[q_front(Q_FFT + s)] <= next;
  endfunction

  function automatic string script_run(input string text, input int count);
    string run;
    run = "";
    for (int i = 0; i < count; i++) run = {run, text};
    return run;
  endfunction

  function automatic void script_start(input int lane, input string text);
    return_script[lane] = text;
    script_pos[lane] = 0;
  endfunction

  function automatic void fr_drive(input int lane, output bit valid, output logic [1:0] tag, output bit start,
                                   output logic [31:0] data, output int src, output int k);
    longint next;
    int     pick, s, id;
    bit     active [3];
    bit     any;
    next = cycle + 1;
    valid = 0;
    tag = 2'(rand_range(0, 3));
    start = rand_range(0, 1);
    data = rand32();
    src = -1;
    k = -1;

    any = 0;
    for (int t = 0; t < 3; t++) begin
      s = 3 * lane + t;
      active[t] = fa_sym[s] >= 0 || fft_can_start(s, next);
      any |= active[t];
    end
    pick = -1;
    if (return_script[lane].len() > 0) begin
      byte code;
      code = return_script[lane][script_pos[lane]];
      script_pos[lane]++;
      if (script_pos[lane] >= return_script[lane].len()) return_script[lane] = "";
      if (code == "." || starts_held()) return;
      pick = int'(code) - int'("a");
      if (pick < 0 || pick > 2 || !active[pick]) begin
        fail($sformatf("bench: return script of lane %0d asks tag %0d, which has nothing to return", lane, pick));
        return;
      end
    end else begin
      if (!any && return_junk[lane] > 0) begin
        return_junk[lane]--;
        valid = 1;
        tag = 2'(rand_range(0, 2));
        start = 0;
        return;
      end
      if (!any || rand_range(0, 99) < return_idle_pct[lane]) begin
        if (return_tag3_pct[lane] > 0 && rand_range(0, 99) < return_tag3_pct[lane]) begin
          valid = 1;
          tag = 3;
        end
        return;
      end

      // round robin over the streams with work
      for (int i = 1; i <= 3; i++) begin
        if (active[(fr_last[lane] + i) % 3]) begin
          pick = (fr_last[lane] + i) % 3;
          break;
        end
      end
    end
    fr_last[lane] = pick;
    s = 3 * lane + pick;
    valid = 1;
    tag = 2'(pick);
    start = 0;
    if (fa_sym[s] < 0) begin
      fa_sym[s] = q_pop(Q_FFT + s);
      fa_k[s] = 0;
      fa_K[s] = 12 * nprb_value();
      start = 1;
    end
    id = fa_sym[s];
    k = fa_k[s];
    src = id;
    if (k < fa_K[s]) data = fr_sample(sym_fr_mode[id], sym_fr_key[id], k);
    fa_k[s]++;
    if (fa_k[s] >= fa_K[s] + sym_ret_extra[id]) fa_sym[s] = -1;
    if (measuring) fr_cycles[lane]++;
  endfunction

  // a return of a symbol that was never issued
  function automatic int inject_return(input int lane, input int tag, input int delay, input int fr_mode = FR_RANDOM);
    int id;
    id = sym_alloc(lane, tag);
    sym_state[id] = ST_INJECTED;
    sym_fr_mode[id] = fr_mode;
    sym_ready[id] = cycle + delay;
    q_push(Q_FFT + 3 * lane + tag, id);
    return id;
  endfunction

  // ------------------------------------------------------------------
  // Return model
  // ------------------------------------------------------------------

  int          ctx_next;
  int          ctx_src    [NCTX];
  int          ctx_lane   [NCTX];
  int          ctx_tag    [NCTX];
  int          ctx_K      [NCTX];
  int          ctx_mask   [NCTX];
  bit          ctx_long   [NCTX];
  bit          ctx_dropped[NCTX];
  bit          ctx_bad    [NCTX];
  int          ctx_slot_len [NCTX];
  logic [15:0] ctx_coef   [NCTX][25];
  longint      ctx_first  [NCTX];
  longint      ctx_x2     [NCTX];
  longint      ctx_xlast  [NCTX];
  longint      ctx_sum    [NCTX][MAX_NPRB];
  int          ctx_tail   [NCTX];

  int          rt_ctx [6];
  int          rt_k   [6];
  int          desc_ctx [2][NDESC];
  int          desc_k   [2][NDESC];
  int          desc_own [2][NDESC];
  int          ce_delay [2];
  longint      ce_done [2];
  int          returned_count [2];
  int          tails_own;
  int          tails_other;
  int          tails_free;
  longint      last_ce  [6];
  longint      last_ret [6];

  function automatic void fr_accept(input int lane, input bit valid, input logic [1:0] tag, input bit start,
                                    input int src, input int k);
    int s, c, entry, index;
    index = int'(cycle % NDESC);
    desc_ctx[lane][index] = -1;
    desc_own[lane][index] = -1;
    if (!valid || tag == 3 || !core_accepting()) return;
    s = 3 * lane + tag;

    if (start) begin
      if (rt_ctx[s] >= 0 && rt_k[s] < ctx_K[rt_ctx[s]]) fail($sformatf("bench: return of stream %0d cut short", s));
      c = ctx_next;
      ctx_next = (ctx_next + 1) % NCTX;
      ctx_src[c] = src;
      ctx_lane[c] = lane;
      ctx_tag[c] = tag;
      ctx_K[c] = 12 * nprb_value();
      ctx_first[c] = cycle;
      ctx_x2[c] = -1;
      ctx_xlast[c] = -1;
      ctx_bad[c] = 0;
      // A symbol reads SLOT_LEN as its ce[0] leaves. A write to it holds
      // new returns, so the value here at fr_start is the same.
      ctx_slot_len[c] = slot_len_value();
      ctx_tail[c] = 0;
      entry = q_size(Q_REC + s) > 0 ? q_pop(Q_REC + s) : -1;
      ctx_dropped[c] = entry < 0;
      if (entry < 0) begin
        if (drops[lane] < 65535) drops[lane]++;
        drops_changed(lane);
      end else begin
        ctx_mask[c] = sym_mask[entry];
        ctx_long[c] = sym_long[entry];
        for (int i = 0; i < 25; i++) ctx_coef[c][i] = regs[int'(ADDR_COEF) + i][15:0];
        for (int p = 0; p < MAX_NPRB; p++) ctx_sum[c][p] = 0;
        returned_count[lane]++;
      end
      rt_ctx[s] = c;
      rt_k[s] = 0;
      if (trace) $display("trace %0d: lane %0d stream %0d returns symbol %0d, K %0d%s", cycle, lane, tag, src, ctx_K[c],
                          entry < 0 ? ", dropped" : "");
    end

    if (rt_ctx[s] < 0) return;
    c = rt_ctx[s];
    if (rt_k[s] >= ctx_K[c]) return;
    if (src != ctx_src[c] || k != rt_k[s]) begin
      fail($sformatf("bench: FFT model and return model out of step on stream %0d", s));
      rt_ctx[s] = -1;
      return;
    end
    if (!ctx_dropped[c]) begin
      last_ret[s] = cycle;
      if (k < 2) begin
        desc_own[lane][index] = tag;
      end else begin
        desc_ctx[lane][index] = c;
        desc_k[lane][index] = k - 2;
      end
      if (k == 2) begin
        ctx_x2[c] = cycle;
        q_push(Q_FIRST + s, c);
      end
      if (k == ctx_K[c] - 1) begin
        ctx_xlast[c] = cycle;
        q_push(Q_TAIL + s, c);
      end
    end
    rt_k[s]++;
  endfunction

  // ------------------------------------------------------------------
  // Compensator expectations
  // ------------------------------------------------------------------

  function automatic logic [31:0] ce_expected(input int c, input int ramp, input int k);
    logic [79:0] taps, values_i, values_q;
    logic [31:0] x;
    int          index;
    for (int t = 0; t < 5; t++) begin
      taps[16 * t +: 16] = ctx_coef[c][5 * ramp + t];
      index = k + t - 2;
      x = (index >= 0 && index < ctx_K[c]) ? fr_sample(sym_fr_mode[ctx_src[c]], sym_fr_key[ctx_src[c]], index) : 32'd0;
      values_i[16 * t +: 16] = x[15:0];
      values_q[16 * t +: 16] = x[31:16];
    end
    return {comp_part(taps, values_q), comp_part(taps, values_i)};
  endfunction

  function automatic bit ce_value_check(input int c, input int k, input logic [31:0] data);
    int keep, first;
    logic [31:0] want;
    if (ctx_bad[c]) return 0;
    keep = 0;
    first = -1;
    for (int r = 0; r < 5; r++) begin
      if (!ctx_mask[c][r]) continue;
      if (first < 0) begin
        first = r;
        want = ce_expected(c, r, k);
        if (want === data) keep |= 1 << r;
      end else if (ce_expected(c, r, k) === data) begin
        keep |= 1 << r;
      end
    end
    if (keep == 0) begin
      fail($sformatf("ce lane %0d stream %0d symbol %0d y[%0d] of %0d: expected %08x (ramp %0d of {%s}), seen %08x",
                     ctx_lane[c], ctx_tag[c], ctx_src[c], k, ctx_K[c], want, first, mask_text(ctx_mask[c]), data));
      ctx_bad[c] = 1;
      return 0;
    end
    ctx_mask[c] = keep;
    return 1;
  endfunction

  // ------------------------------------------------------------------
  // Detector model
  // ------------------------------------------------------------------

  bit          det_aligned [6];
  int          det_count   [6];
  longint      det_acc     [6][MAX_NPRB];
  longint      det_total   [6];
  bit          hyp_live    [6][NHYP];
  longint      hyp_end     [6][NHYP];
  int          hyp_nprb    [6][NHYP];
  int          hyp_count   [6][NHYP];
  bit          det_known   [6][MAX_NPRB];
  longint      det_since   [6][MAX_NPRB];
  logic [31:0] snap_val    [6][NSNAP][MAX_NPRB];
  longint      snap_lo     [6][NSNAP];
  longint      snap_hi     [6][NSNAP];
  int          snap_n      [6];
  int          slot_decisions;
  int          slots_optional;
  longint      slot_ends   [6][4];
  int          slot_ends_n [6];
  longint      scratch_acc [MAX_NPRB];

  function automatic void decide(input longint total, input int nprb, input int margin, input int th1, input int th2,
                                 input int th3, input int th4, output int code, output int over);
    over = 0;
    for (int p = 0; p < nprb; p++)
      if (16 * longint'(nprb) * scratch_acc[p] > longint'(margin) * total) over++;
    code = int'(over >= th1) + int'(over >= th2) + int'(over >= th3) + int'(over >= th4);
  endfunction

  function automatic void snap_push(input int s, input longint lo, input longint hi);
    if (snap_n[s] == NSNAP) begin
      for (int i = 0; i + 1 < NSNAP; i++) begin
        snap_lo[s][i] = snap_lo[s][i + 1];
        snap_hi[s][i] = snap_hi[s][i + 1];
        for (int p = 0; p < MAX_NPRB; p++) snap_val[s][i][p] = snap_val[s][i + 1][p];
      end
      snap_n[s]--;
      snap_lo[s][0] = LONG_AGO;
    end
    snap_lo[s][snap_n[s]] = snap_n[s] == 0 ? LONG_AGO : lo;
    snap_hi[s][snap_n[s]] = hi;
    for (int p = 0; p < MAX_NPRB; p++) snap_val[s][snap_n[s]][p] = 32'(det_acc[s][p]);
    snap_n[s]++;
  endfunction

  function automatic int stat_item(input int s, input int h);
    return ITEM_STAT + NHYP * s + h;
  endfunction

  function automatic void hyp_reset(input int s);
    for (int h = 0; h < NHYP; h++) begin
      hyp_live[s][h] = h == 0;
      hyp_end[s][h] = LONG_AGO;
      hyp_nprb[s][h] = 0;
      hyp_count[s][h] = 0;
      h_reset(stat_item(s, h), 0);
    end
  endfunction

  function automatic void hyp_decide(input int s, input int h, input int nprb, input int code, input int over,
                                     input longint lo);
    hyp_end[s][h] = cycle;
    hyp_nprb[s][h] = nprb;
    hyp_count[s][h] = (hyp_count[s][h] + 1) % 256;
    h_push(stat_item(s, h), {8'd0, 8'(hyp_count[s][h]), 3'd0, 9'(over), 1'b0, 3'(code)}, lo, cycle + DECISION_BOUND);
  endfunction

  // histories that no longer differ in state or in what a read may show
  function automatic void hyp_merge(input int s);
    for (int x = 0; x < NHYP; x++)
      for (int y = x + 1; y < NHYP; y++)
        if (hyp_live[s][x] && hyp_live[s][y] && hyp_end[s][x] == hyp_end[s][y] && hyp_nprb[s][x] == hyp_nprb[s][y]
            && hyp_count[s][x] == hyp_count[s][y] && h_same(stat_item(s, x), stat_item(s, y)))
          hyp_live[s][y] = 0;
  endfunction

  // A status read keeps the histories that it matches.
  function automatic bit status_read(input int s, input logic [31:0] data, input longint a, input longint b);
    bit    hit [NHYP];
    bit    any;
    any = 0;
    for (int h = 0; h < NHYP; h++) begin
      hit[h] = hyp_live[s][h] && h_possible(stat_item(s, h), data, a, b);
      any |= hit[h];
    end
    if (!any) return 0;
    for (int h = 0; h < NHYP; h++) if (!hit[h]) hyp_live[s][h] = 0;
    return 1;
  endfunction

  function automatic string status_list(input int s, input longint a, input longint b);
    string text;
    text = "";
    for (int h = 0; h < NHYP; h++) if (hyp_live[s][h]) text = {text, h_list(stat_item(s, h), a, b)};
    return text;
  endfunction

  function automatic void detector_update(input int c);
    int     s, nprb, code, over, splits, copy;
    longint q, sum;
    bit     optional;
    bit     was_live [NHYP];
    s = 3 * ctx_lane[c] + ctx_tag[c];
    nprb = ctx_K[c] / 12;
    last_ce[s] = cycle;
    if (ctx_long[c]) begin
      det_aligned[s] = 1;
      det_count[s] = 0;
    end
    if (!det_aligned[s]) return;
    if (ctx_bad[c]) note($sformatf("stream %0d: detector model follows a symbol that failed its checks", s));

    sum = 0;
    for (int p = 0; p < nprb; p++) begin
      q = ctx_sum[c][p] >>> 8;
      sum += q;
      if (det_count[s] == 0) det_acc[s][p] = q;
      else det_acc[s][p] = det_acc[s][p] + q > 64'hFFFF_FFFF ? 64'hFFFF_FFFF : det_acc[s][p] + q;
      if (!det_known[s][p]) det_since[s][p] = cycle + DECISION_BOUND;
      det_known[s][p] = 1;
    end
    det_total[s] = det_count[s] == 0 ? sum : det_total[s] + sum;
    det_count[s]++;
    snap_push(s, ctx_first[c], cycle + DECISION_BOUND);

    if (det_count[s] < ctx_slot_len[c]) return;
    for (int p = 0; p < nprb; p++) scratch_acc[p] = det_acc[s][p];
    decide(det_total[s], nprb, int'(regs[ADDR_MARGIN]), int'(regs[8]), int'(regs[9]), int'(regs[10]), int'(regs[11]),
           code, over);
    det_count[s] = 0;
    if (slot_ends_n[s] < 4) slot_ends[s][slot_ends_n[s]] = cycle;
    slot_ends_n[s]++;

    // Each history has its own last deciding slot. Where the slot may
    // make no decision, a copy of the history takes the decision and
    // the history itself keeps the last one.
    for (int h = 0; h < NHYP; h++) was_live[h] = hyp_live[s][h];
    splits = 0;
    for (int h = 0; h < NHYP; h++) begin
      if (!was_live[h]) continue;
      optional = decision_optional(hyp_end[s][h], hyp_nprb[s][h], cycle, nprb);
      if (nprb < hyp_nprb[s][h])
        note($sformatf("stream %0d: slot at NPRB %0d ends %0d cycles after a deciding slot at NPRB %0d, decision %s",
                       s, nprb, cycle - hyp_end[s][h], hyp_nprb[s][h], optional ? "optional" : "required"));
      if (!optional) begin
        hyp_decide(s, h, nprb, code, over, ctx_xlast[c]);
        continue;
      end
      splits++;
      copy = -1;
      for (int f = 0; f < NHYP && copy < 0; f++) if (!hyp_live[s][f]) copy = f;
      if (copy < 0) begin
        fail($sformatf("bench: stream %0d has more than %0d possible decision histories", s, NHYP));
        continue;
      end
      hyp_live[s][copy] = 1;
      hyp_end[s][copy] = hyp_end[s][h];
      hyp_nprb[s][copy] = hyp_nprb[s][h];
      hyp_count[s][copy] = hyp_count[s][h];
      h_copy(stat_item(s, copy), stat_item(s, h));
      hyp_decide(s, copy, nprb, code, over, ctx_xlast[c]);
    end
    hyp_merge(s);

    h_push(ITEM_DEC + s, code, ctx_xlast[c], cycle + DECISION_BOUND, splits > 0);
    if (splits > 0) slots_optional++;
    else slot_decisions++;
  endfunction

  function automatic bit detect_possible(input int s, input int p, input logic [31:0] value, input longint a, input longint b);
    longint upto;
    for (int i = 0; i < snap_n[s]; i++) begin
      upto = (i + 1 < snap_n[s]) ? snap_hi[s][i + 1] : NEVER;
      if (snap_val[s][i][p] == value && snap_lo[s][i] <= b && upto >= a) return 1;
    end
    return 0;
  endfunction

  // ------------------------------------------------------------------
  // ce checker
  // ------------------------------------------------------------------

  function automatic bit tail_waiting(input int s);
    if (q_size(Q_TAIL + s) == 0) return 0;
    return ctx_xlast[q_front(Q_TAIL + s)] + ce_delay[s / 3] + 1 <= cycle;
  endfunction

  function automatic void ce_account(input int c, input int k, input logic [31:0] data, input bit checked);
    int s;
    longint e;
    s = 3 * ctx_lane[c] + ctx_tag[c];
    if (k == 0 && q_size(Q_FIRST + s) > 0 && q_front(Q_FIRST + s) == c) void'(q_pop(Q_FIRST + s));
    if (k >= ctx_K[c] - 2) begin
      ctx_tail[c]++;
      if (ctx_tail[c] == 2 && q_size(Q_TAIL + s) > 0 && q_front(Q_TAIL + s) == c) void'(q_pop(Q_TAIL + s));
    end
    if (!checked) ctx_bad[c] = 1;
    e = power(data);
    ctx_sum[c][k / 12] += e;
    if (measuring && checked && !ctx_bad[c]) ce_done[ctx_lane[c]]++;
    if (k == ctx_K[c] - 1) detector_update(c);
  endfunction

  function automatic void ce_check(input int lane, input bit valid, input logic [1:0] tag, input bit start,
                                   input logic [31:0] data);
    int  index, c, k, s, own;
    bit  lax, ok;
    lax = loose();
    if (ce_delay[lane] < 0) begin
      if (!valid) return;
      s = 3 * lane + tag;
      if (!start || tag == 3 || q_size(Q_FIRST + s) == 0) begin
        if (!lax) fail($sformatf("ce lane %0d: output of stream %0d before any symbol could leave", lane, tag));
        return;
      end
      ce_delay[lane] = int'(cycle - ctx_x2[q_front(Q_FIRST + s)]);
      note($sformatf("lane %0d: ce slot delay %0d cycles", lane, ce_delay[lane]));
      if (ce_delay[lane] >= NDESC - 8) begin
        fail("ce slot delay out of range");
        ce_delay[lane] = -1;
        return;
      end
    end

    // expected content of this slot
    index = int'((cycle - ce_delay[lane]) % NDESC);
    c = desc_ctx[lane][index];
    k = desc_k[lane][index];
    if (c < 0) begin
      own = desc_own[lane][index];
      s = -1;
      if (own >= 0 && tail_waiting(3 * lane + own)) s = 3 * lane + own;
      for (int t = 0; t < 3 && s < 0; t++) if (tail_waiting(3 * lane + t)) s = 3 * lane + t;
      if (s >= 0) begin
        c = q_front(Q_TAIL + s);
        k = ctx_K[c] - 2 + ctx_tail[c];
        if (own < 0) tails_free++;
        else if (s == 3 * lane + own) tails_own++;
        else tails_other++;
        if (trace) $display("trace %0d: lane %0d stream %0d tail y[%0d] in the slot of %s", cycle, lane, s % 3, k,
                            own < 0 ? "a free cycle" : $sformatf("stream %0d", own));
      end
    end
    if (c < 0) begin
      if (valid && !lax) fail($sformatf("ce lane %0d: output of stream %0d in a free slot with no tail waiting", lane, tag));
      return;
    end

    if (!valid) begin
      if (!lax) fail($sformatf("ce lane %0d stream %0d symbol %0d: y[%0d] missing", lane, ctx_tag[c], ctx_src[c], k));
      ce_account(c, k, 32'd0, 0);
      return;
    end
    ok = 1;
    if (tag != 2'(ctx_tag[c]) || start != (k == 0)) begin
      fail($sformatf("ce lane %0d: y[%0d] of stream %0d due, seen stream %0d start %0d", lane, k, ctx_tag[c], tag, start));
      ok = 0;
    end
    if (ok) ok = ce_value_check(c, k, data);
    ce_account(c, k, data, ok);
  endfunction

  // ------------------------------------------------------------------
  // Register port checks
  // ------------------------------------------------------------------

  function automatic void csr_written(input logic [11:0] addr, input logic [31:0] wdata, input longint a, input longint b);
    int kind;
    kind = register_kind(addr);
    case (kind)
      KIND_PLAIN, KIND_NPRB, KIND_SLOT_LEN: regs[addr] = stored_value(addr, wdata);
      KIND_RAMP_CFG: begin
        regs[addr] = stored_value(addr, wdata);
        h_push(ITEM_CFG + int'(addr - ADDR_RAMP_CFG), regs[addr], a, b);
      end
      KIND_WEIGHT: begin
        wmem[addr[8]][addr[7:0]] = wdata;
        wknown[addr[8]][addr[7:0]] = 1;
      end
      KIND_WRITE_ONLY: begin
        for (int l = 0; l < 2; l++) begin
          wmem[l][addr[7:0]] = wdata;
          wknown[l][addr[7:0]] = 1;
        end
      end
      default: ;
    endcase
  endfunction

  localparam int NDEFER = 512;

  logic [11:0] dr_addr [NDEFER];
  logic [31:0] dr_data [NDEFER];
  longint      dr_a    [NDEFER];
  longint      dr_b    [NDEFER];
  int          dr_n;
  int          dr_checked;
  int          reads_checked;
  int          reads_open;

  function automatic bit stream_returning(input int s);
    if (q_size(Q_TAIL + s) > 0 || q_size(Q_FIRST + s) > 0) return 1;
    if (rt_ctx[s] >= 0 && rt_k[s] < ctx_K[rt_ctx[s]]) return 1;
    return 0;
  endfunction

  function automatic bit csr_read_check(input logic [11:0] addr, input logic [31:0] data, input longint a, input longint b,
                                        input bit later = 0);
    int kind, lane, word, tag, p, s;
    logic [31:0] want;
    kind = register_kind(addr);

    // status and accumulators of a stream in mid-return are judged once it is done
    s = -1;
    if (kind == KIND_STATUS && addr < ADDR_DROPS) s = int'(addr - ADDR_RAMP_STAT);
    if (kind == KIND_DETECT && addr[9:2] < 3 * DETECT_WORDS) s = 3 * int'(addr[10]) + int'(addr[9:2]) / DETECT_WORDS;
    if (!later && s >= 0 && stream_returning(s)) begin
      if (dr_n < NDEFER) begin
        dr_addr[dr_n] = addr;
        dr_data[dr_n] = data;
        dr_a[dr_n] = a;
        dr_b[dr_n] = b;
        dr_n++;
      end
      return 1;
    end

    case (kind)
      KIND_CONST: want = BLOCK_ID;
      KIND_PLAIN, KIND_NPRB, KIND_SLOT_LEN, KIND_RAMP_CFG: want = regs[addr];
      KIND_STATUS: begin
        reads_checked++;
        if (addr < ADDR_DROPS) begin
          s = int'(addr - ADDR_RAMP_STAT);
          if (!status_read(s, data, a, b))
            fail($sformatf("RAMP_STAT_%0d reads %08x, expected one of%s", s, data, status_list(s, a, b)));
        end else begin
          lane = int'(addr - ADDR_DROPS);
          if (!h_possible(ITEM_DROP + lane, data, a, b))
            fail($sformatf("DROPS_%0d reads %08x, expected one of%s", lane, data, h_list(ITEM_DROP + lane, a, b)));
        end
        return 1;
      end
      KIND_WEIGHT: begin
        if (!wknown[addr[8]][addr[7:0]]) begin
          reads_open++;
          return 0;
        end
        if ($isunknown(data)) fail($sformatf("csr_rdata unknown for written weight address %03x", addr));
        want = wmem[addr[8]][addr[7:0]];
      end
      KIND_DETECT: begin
        lane = addr[10];
        word = addr[9:2];
        if (word >= 3 * DETECT_WORDS) begin
          reads_open++;
          return 0;
        end
        tag = word / DETECT_WORDS;
        p = 4 * (word % DETECT_WORDS) + addr[1:0];
        s = 3 * lane + tag;
        // a read that may precede the first write of the word is open
        if (!det_known[s][p] || a < det_since[s][p]) begin
          reads_open++;
          return 0;
        end
        reads_checked++;
        if ($isunknown(data)) fail($sformatf("csr_rdata unknown for written DETECT address %03x", addr));
        if (!detect_possible(s, p, data, a, b))
          fail($sformatf("DETECT lane %0d stream %0d PRB %0d read in cycles %0d-%0d%s: %08x, expected %08x", lane, tag,
                         p, a, b, later ? " during its return" : "", data, snap_val[s][snap_n[s] - 1][p]));
        return 1;
      end
      default: want = 0;
    endcase
    if (data !== want) fail($sformatf("register %03x reads %08x, expected %08x", addr, data, want));
    reads_checked++;
    return 1;
  endfunction

  function automatic void check_deferred();
    for (int i = 0; i < dr_n; i++) void'(csr_read_check(dr_addr[i], dr_data[i], dr_a[i], dr_b[i], 1));
    dr_checked += dr_n;
    dr_n = 0;
  endfunction

  // ------------------------------------------------------------------
  // Reset and state
  // ------------------------------------------------------------------

  function automatic void datapath_flush();
    for (int s = 0; s < 6; s++) begin
      if (in_sym[s] >= 0) sym_state[in_sym[s]] = ST_ABANDONED;
      if (pend_sym[s] >= 0) sym_state[pend_sym[s]] = ST_ABANDONED;
      if (iss_sym[s] >= 0) sym_state[iss_sym[s]] = ST_ABANDONED;
      in_sym[s] = -1;
      pend_sym[s] = -1;
      iss_sym[s] = -1;
      q_clear(Q_REC + s);
      rt_ctx[s] = -1;
      q_clear(Q_TAIL + s);
      q_clear(Q_FIRST + s);
      if (last_ce[s] > cycle - 2 * DECISION_BOUND || last_ret[s] > cycle - 2 * DECISION_BOUND)
        for (int p = 0; p < MAX_NPRB; p++) det_known[s][p] = 0;
      det_aligned[s] = 0;
      det_count[s] = 0;
      hyp_reset(s);
      h_reset(ITEM_CFG + s, 0);
      h_reset(ITEM_DEC + s, 0);
    end
    for (int l = 0; l < 2; l++) begin
      for (int i = 0; i < NDESC; i++) begin
        desc_ctx[l][i] = -1;
        desc_own[l][i] = -1;
      end
      drops[l] = 0;
      overflows[l] = 0;
      h_reset(ITEM_DROP + l, 0);
    end
  endfunction

  function automatic void sb_init();
    cycle = 0;
    regs_reset();
    for (int s = 0; s < 6; s++) begin
      fd_sym[s] = -1;
      fd_last[s] = -10;
      fa_sym[s] = -1;
      last_ce[s] = LONG_AGO;
      last_ret[s] = LONG_AGO;
      snap_n[s] = 0;
      for (int p = 0; p < MAX_NPRB; p++) det_acc[s][p] = 0;
      snap_push(s, LONG_AGO, LONG_AGO);
    end
    for (int l = 0; l < 2; l++) begin
      ready_latency[l] = -1;
      ce_delay[l] = -1;
      fe_first[l] = -1;
      fr_last[l] = 2;
      fft_latency[l] = 20;
      busy_hist[l] = 0;
      for (int i = 0; i < 16; i++) start_hist[l][i] = -1;
    end
    datapath_flush();
  endfunction

  // called first at every core_clk edge with the sampled reset pin
  function automatic void sb_edge(input bit rst_pin);
    cycle++;
    if (!rst_pin && !core_low) begin
      core_low = 1;
      core_fall = cycle;
      core_resets++;
      regs_reset();
    end else if (rst_pin && core_low) begin
      core_low = 0;
      core_rise = cycle;
      core_seen_reset = 1;
    end
    if (core_low && cycle == core_fall + 5) datapath_flush();
  endfunction

  function automatic bit return_busy();
    for (int s = 0; s < 6; s++) begin
      if (fa_sym[s] >= 0 || q_size(Q_FFT + s) > 0) return 1;
      if (q_size(Q_TAIL + s) > 0 || q_size(Q_FIRST + s) > 0) return 1;
      if (rt_ctx[s] >= 0 && rt_k[s] < ctx_K[rt_ctx[s]]) return 1;
    end
    return 0;
  endfunction

  function automatic bit sb_idle();
    if (fe_busy() || return_busy()) return 0;
    for (int s = 0; s < 6; s++) if (pend_sym[s] >= 0 || iss_sym[s] >= 0) return 0;
    return 1;
  endfunction

  // a symbol of the phase that drains, not of one started behind it
  function automatic bit earlier(input int id, input int serial);
    return id >= 0 && sym_serial[id] < serial && !sym_held[id];
  endfunction

  // Idle but for the symbols from serial `serial` on and those held for a
  // script, which belong to phases that have started behind the one
  // draining
  function automatic bit sb_idle_before(input int serial);
    for (int s = 0; s < 6; s++) begin
      if (earlier(fd_sym[s], serial) || q_size(Q_FE + s) > 0 && earlier(q_front(Q_FE + s), serial)) return 0;
      if (earlier(pend_sym[s], serial) || earlier(iss_sym[s], serial)) return 0;
      if (fa_sym[s] >= 0 || q_size(Q_FFT + s) > 0 && earlier(q_front(Q_FFT + s), serial)) return 0;
      if (q_size(Q_TAIL + s) > 0 || q_size(Q_FIRST + s) > 0) return 0;
      if (rt_ctx[s] >= 0 && rt_k[s] < ctx_K[rt_ctx[s]]) return 0;
    end
    return 1;
  endfunction

  // Bound on the cycle by which every symbol in the FFT model before
  // serial `serial` has left ce. A lane returns one subcarrier per cycle,
  // so it is done by the latest ready time plus the work of every symbol
  // ready at or after it. A symbol is ready no earlier than the one ahead
  // of it on its stream.
  function automatic longint drain_bound(input int serial);
    longint ready [3 * QDEPTH + 3];
    longint work [3 * QDEPTH + 3];
    longint bound, at, after, lane_end;
    int     n, id, slow;
    bound = cycle;
    for (int l = 0; l < 2; l++) begin
      n = 0;
      for (int t = 0; t < 3; t++) begin
        at = cycle;
        if (fa_sym[3 * l + t] >= 0) begin
          id = fa_sym[3 * l + t];
          ready[n] = cycle;
          work[n] = fa_K[3 * l + t] + sym_ret_extra[id] - fa_k[3 * l + t];
          n++;
        end
        for (int i = 0; i < q_size(Q_FFT + 3 * l + t); i++) begin
          id = q_buf[Q_FFT + 3 * l + t][(q_head[Q_FFT + 3 * l + t] + i) % QDEPTH];
          if (!earlier(id, serial)) break;
          if (sym_ready[id] > at) at = sym_ready[id];
          ready[n] = at;
          work[n] = 12 * nprb_value() + sym_ret_extra[id];
          n++;
        end
      end
      slow = 100 - return_idle_pct[l];
      lane_end = cycle;
      for (int i = 0; i < n; i++) begin
        after = 0;
        for (int j = 0; j < n; j++) if (ready[j] >= ready[i]) after += work[j];
        at = ready[i] + after * 100 / slow;
        if (at > lane_end) lane_end = at;
      end
      if (lane_end > bound) bound = lane_end;
    end
    // ce pipeline and the last tails
    return bound + 32;
  endfunction

  function automatic void sb_final();
    check_deferred();
    for (int s = 0; s < 6; s++) begin
      if (q_size(Q_FE + s) > 0 || fd_sym[s] >= 0) fail($sformatf("stream %0d: front end not finished", s));
      if (pend_sym[s] >= 0 || iss_sym[s] >= 0) fail($sformatf("stream %0d: symbol %0d not issued", s, pend_sym[s] >= 0 ? pend_sym[s] : iss_sym[s]));
      if (q_size(Q_FFT + s) > 0 || fa_sym[s] >= 0) fail($sformatf("stream %0d: FFT model still holds symbols", s));
      if (q_size(Q_FIRST + s) > 0 || q_size(Q_TAIL + s) > 0) fail($sformatf("stream %0d: ce outputs still due", s));
    end
  endfunction

  // ------------------------------------------------------------------
  // Shared setup
  // ------------------------------------------------------------------

  logic [31:0] weight_tables [3 * 256];
  logic [31:0] coef_sets [4 * 25];

  function automatic void feed_setup(input int mode, input int idle_pct, input int tag3_pct);
    for (int l = 0; l < 2; l++) begin
      feed_mode[l] = mode;
      feed_idle_pct[l] = idle_pct;
      feed_tag3_pct[l] = tag3_pct;
    end
  endfunction

  function automatic void return_setup(input int latency, input int idle_pct, input int tag3_pct);
    for (int l = 0; l < 2; l++) begin
      fft_latency[l] = latency;
      return_idle_pct[l] = idle_pct;
      return_tag3_pct[l] = tag3_pct;
    end
  endfunction

  // one symbol of a stream, ramp as the bench expects it latched
  function automatic int symbol(input int lane, input int tag, input bit long_flag, input int want = -1,
                                input int fe_mode = FE_RANDOM, input int fr_mode = FR_RANDOM);
    int id;
    id = sym_alloc(lane, tag);
    sym_long[id] = long_flag;
    sym_fe_mode[id] = fe_mode;
    sym_fr_mode[id] = fr_mode;
    sym_length[id] = full_length(long_flag);
    sym_want[id] = want;
    fe_push(id);
    return id;
  endfunction

endpackage
