// ====================================================================
// rxw_tb.sv   Self-checking top-level testbench of rxw
// ====================================================================

`timescale 1ns/1ps

module rxw_tb;

  import rxw_tb_pkg::*;
  import rxw_tb_sb_pkg::*;

  // ------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------

  logic        core_clk = 0;
  logic        reg_clk = 0;
  logic        core_rst_n = 0;
  logic        reg_rst_n = 0;
  logic [1:0]  fe_valid = 0;
  logic [3:0]  fe_stream = 0;
  logic [1:0]  fe_start = 0;
  logic [1:0]  fe_long = 0;
  logic [31:0] fe_i = 0;
  logic [31:0] fe_q = 0;
  wire  [1:0]  fi_valid;
  wire  [3:0]  fi_stream;
  wire  [1:0]  fi_start;
  wire  [7:0]  fi_exp;
  wire  [31:0] fi_i;
  wire  [31:0] fi_q;
  logic [1:0]  fr_valid = 0;
  logic [3:0]  fr_stream = 0;
  logic [1:0]  fr_start = 0;
  logic [7:0]  fr_exp = 0;
  logic [31:0] fr_i = 0;
  logic [31:0] fr_q = 0;
  wire  [1:0]  ce_valid;
  wire  [3:0]  ce_stream;
  wire  [1:0]  ce_start;
  wire  [31:0] ce_i;
  wire  [31:0] ce_q;
  logic        csr_req = 0;
  logic        csr_write = 0;
  logic [11:0] csr_addr = 0;
  logic [31:0] csr_wdata = 0;
  wire         csr_ack;
  wire  [31:0] csr_rdata;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [15:0] scan_in = 16'h5a3c;
  wire  [15:0] scan_out;

  rxw dut (
    .core_clk   (core_clk),
    .reg_clk    (reg_clk),
    .core_rst_n (core_rst_n),
    .reg_rst_n  (reg_rst_n),
    .fe_valid   (fe_valid),
    .fe_stream  (fe_stream),
    .fe_start   (fe_start),
    .fe_long    (fe_long),
    .fe_i       (fe_i),
    .fe_q       (fe_q),
    .fi_valid   (fi_valid),
    .fi_stream  (fi_stream),
    .fi_start   (fi_start),
    .fi_exp     (fi_exp),
    .fi_i       (fi_i),
    .fi_q       (fi_q),
    .fr_valid   (fr_valid),
    .fr_stream  (fr_stream),
    .fr_start   (fr_start),
    .fr_exp     (fr_exp),
    .fr_i       (fr_i),
    .fr_q       (fr_q),
    .ce_valid   (ce_valid),
    .ce_stream  (ce_stream),
    .ce_start   (ce_start),
    .ce_i       (ce_i),
    .ce_q       (ce_q),
    .csr_req    (csr_req),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  real period_ns = 0.67817;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #0.2;
    forever begin
      core_clk = 1;
      #(period_ns / 2.0);
      core_clk = 0;
      #(period_ns / 2.0);
    end
  end

  // reg_clk runs at 10 ns with a phase unrelated to core_clk
  initial begin
    #3.71;
    forever begin
      reg_clk = 1;
      #5.0;
      reg_clk = 0;
      #5.0;
    end
  end

  // ------------------------------------------------------------------
  // Data path drivers and scoreboards
  // ------------------------------------------------------------------

  bit          m_fe_valid [2];
  logic [1:0]  m_fe_tag   [2];
  bit          m_fe_start [2];
  bit          m_fe_long  [2];
  logic [31:0] m_fe_data  [2];
  int          m_fe_src   [2];
  int          m_fe_pos   [2];
  bit          m_fr_valid [2];
  logic [1:0]  m_fr_tag   [2];
  bit          m_fr_start [2];
  logic [31:0] m_fr_data  [2];
  int          m_fr_src   [2];
  int          m_fr_k     [2];
  logic [7:0]  m_fr_exp;

  always @(posedge core_clk) begin
    sb_edge(core_rst_n);

    // transfers sampled at this edge
    for (int l = 0; l < 2; l++) begin
      fe_accept(l, m_fe_valid[l], m_fe_tag[l], m_fe_start[l], m_fe_long[l], m_fe_src[l], m_fe_pos[l]);
      fr_accept(l, m_fr_valid[l], m_fr_tag[l], m_fr_start[l], m_fr_src[l], m_fr_k[l]);
    end

    // outputs of this cycle
    if (!loose()) begin
      if ($isunknown(fi_valid) || $isunknown(ce_valid)) fail($sformatf("unknown valid: fi %b ce %b", fi_valid, ce_valid));
      for (int l = 0; l < 2; l++) begin
        if (fi_valid[l] === 1'b1 && $isunknown({fi_stream[2 * l +: 2], fi_start[l], fi_exp[4 * l +: 4], fi_i[16 * l +: 16], fi_q[16 * l +: 16]}))
          fail($sformatf("unknown fi field on lane %0d", l));
        if (ce_valid[l] === 1'b1 && $isunknown({ce_stream[2 * l +: 2], ce_start[l], ce_i[16 * l +: 16], ce_q[16 * l +: 16]}))
          fail($sformatf("unknown ce field on lane %0d", l));
      end
    end
    for (int l = 0; l < 2; l++) begin
      fi_check(l, fi_valid[l] === 1'b1, fi_stream[2 * l +: 2], fi_start[l] === 1'b1, fi_exp[4 * l +: 4],
               {fi_q[16 * l +: 16], fi_i[16 * l +: 16]});
      ce_check(l, ce_valid[l] === 1'b1, ce_stream[2 * l +: 2], ce_start[l] === 1'b1, {ce_q[16 * l +: 16], ce_i[16 * l +: 16]});
    end

    // transfers for the next edge
    for (int l = 0; l < 2; l++) begin
      fe_drive(l, m_fe_valid[l], m_fe_tag[l], m_fe_start[l], m_fe_long[l], m_fe_data[l], m_fe_src[l], m_fe_pos[l]);
      fr_drive(l, m_fr_valid[l], m_fr_tag[l], m_fr_start[l], m_fr_data[l], m_fr_src[l], m_fr_k[l]);
    end
    m_fr_exp = 8'(rand32());
  end

  // Inputs change half a cycle after the edge, so no clock-gate delay in
  // a netlist can make a register take the next cycle's value.
  always @(negedge core_clk) begin
    fe_valid  = {m_fe_valid[1], m_fe_valid[0]};
    fe_stream = {m_fe_tag[1], m_fe_tag[0]};
    fe_start  = {m_fe_start[1], m_fe_start[0]};
    fe_long   = {m_fe_long[1], m_fe_long[0]};
    fe_i      = {m_fe_data[1][15:0], m_fe_data[0][15:0]};
    fe_q      = {m_fe_data[1][31:16], m_fe_data[0][31:16]};
    fr_valid  = {m_fr_valid[1], m_fr_valid[0]};
    fr_stream = {m_fr_tag[1], m_fr_tag[0]};
    fr_start  = {m_fr_start[1], m_fr_start[0]};
    fr_i      = {m_fr_data[1][15:0], m_fr_data[0][15:0]};
    fr_q      = {m_fr_data[1][31:16], m_fr_data[0][31:16]};
    fr_exp    = m_fr_exp;
  end

  // ------------------------------------------------------------------
  // Register port
  // ------------------------------------------------------------------
  // One server process drives and checks every transfer, so that this
  // code exists once in the compiled model. Callers post a request and
  // wait until it is done. The port goes to the oldest request of the
  // highest rank: writes placed in time by a run, then the ramp writes of
  // stream programs, then the rest.

  localparam int NREQ     = 512;
  localparam int OP_WRITE = 0;
  localparam int OP_READ  = 1;
  localparam int OP_CUT   = 2;
  localparam int OP_FLUSH = 3;

  localparam int RANK_PLAIN = 0;
  localparam int RANK_RAMP  = 1;
  localparam int RANK_TIMED = 2;

  int          req_posted = 0;
  int          req_open = 0;
  event        req_new;
  event        req_end;
  int          req_rank   [NREQ];
  bit          req_over   [NREQ];
  bit          req_weight [NREQ];
  int          weights_left = 0;
  int          req_op     [NREQ];
  logic [11:0] req_addr   [NREQ];
  logic [31:0] req_data   [NREQ];
  bit          req_lax    [NREQ];
  logic [31:0] req_rdata  [NREQ];
  longint      req_a      [NREQ];
  longint      req_b      [NREQ];
  int          req_which  [NREQ];
  bit          req_write  [NREQ];
  int          req_offset [NREQ];
  real         req_sub_ns [NREQ];
  int          req_order  [NREQ];
  bit          req_drop   [NREQ];

  longint reg_edges = 0;
  bit     port_ready = 0;

  // the port reset is low from time 0 and acts within 3 reg_clk cycles
  always @(posedge reg_clk) begin
    reg_edges++;
    port_ready = 0;
    if (reg_edges > 5 && $isunknown(csr_ack)) fail("csr_ack unknown");
  end

  function automatic int csr_post(input int op, input logic [11:0] addr, input logic [31:0] data, input bit lax,
                                  input int rank = RANK_PLAIN);
    int slot;
    if (req_posted - req_open >= NREQ) fail("bench: register requests overran their slots");
    slot = req_posted % NREQ;
    req_rank[slot] = rank;
    req_over[slot] = 0;
    req_weight[slot] = 0;
    req_op[slot] = op;
    req_addr[slot] = addr;
    req_data[slot] = data;
    req_lax[slot] = lax;
    req_posted++;
    -> req_new;
    return slot;
  endfunction

  task automatic csr_transfer(input int op, input logic [11:0] addr, input logic [31:0] data, input bit lax,
                              output logic [31:0] rdata, output longint a, output longint b, input int rank = RANK_PLAIN);
    int slot;
    slot = csr_post(op, addr, data, lax, rank);
    while (!req_over[slot]) @(req_end);
    rdata = req_rdata[slot];
    a = req_a[slot];
    b = req_b[slot];
  endtask

  task automatic csr_wr(input logic [11:0] addr, input logic [31:0] data, input int rank = RANK_PLAIN);
    logic [31:0] rdata;
    longint      a, b;
    csr_transfer(OP_WRITE, addr, data, 0, rdata, a, b, rank);
  endtask

  task automatic csr_rd(input logic [11:0] addr, output logic [31:0] data, input bit lax = 0);
    longint a, b;
    csr_transfer(OP_READ, addr, 0, lax, data, a, b);
  endtask

  task automatic csr_check(input logic [11:0] addr, input int rank = RANK_PLAIN);
    logic [31:0] data;
    longint      a, b;
    csr_transfer(OP_READ, addr, 0, 0, data, a, b, rank);
  endtask

  // reads held back while their stream was returning
  task automatic csr_flush();
    logic [31:0] data;
    longint      a, b;
    csr_transfer(OP_FLUSH, 0, 0, 0, data, a, b);
  endtask

  task automatic check_map();
    for (int a = 0; a < 96; a++) csr_check(12'(a));
  endtask

  // lax: a reset may stretch the handshake
  task automatic csr_raw(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input bit lax,
                         output logic [31:0] rdata, output longint a, output longint b);
    int n;

    // A transfer that follows another raises csr_req in the cycle in
    // which the one before saw csr_ack low.
    if (!port_ready) begin
      @(posedge reg_clk);
      #1.0;
    end
    port_ready = 0;
    csr_req = 1;
    csr_write = write;
    csr_addr = addr;
    csr_wdata = write ? wdata : 32'(rand32());
    a = cycle;
    n = 0;
    do begin
      @(posedge reg_clk);
      n++;
    end while (csr_ack !== 1'b1 && n < 64);
    if (csr_ack !== 1'b1) fail($sformatf("register %03x: no csr_ack", addr));
    else if (n > 17 && !lax) fail($sformatf("register %03x: csr_ack after %0d reg_clk cycles", addr, n - 1));
    // memory windows hold arbitrary data until written, which a
    // four-state model shows as unknown; their reads are judged below
    if (!write && csr_ack === 1'b1 && $isunknown(csr_rdata) && register_kind(addr) != KIND_WEIGHT
        && register_kind(addr) != KIND_DETECT)
      fail($sformatf("csr_rdata unknown for address %03x", addr));
    rdata = csr_rdata;
    b = cycle;
    #1.0;
    if (trace) $display("trace %0d: register %s %03x %08x, cycles %0d-%0d", cycle, write ? "write" : "read", addr,
                        write ? wdata : rdata, a, b);
    csr_req = 0;
    csr_write = rand_range(0, 1);
    csr_addr = 12'(rand32());
    csr_wdata = rand32();
    n = 0;
    do begin
      @(posedge reg_clk);
      n++;
    end while (csr_ack !== 1'b0 && n < 64);
    if (n > 9 && !lax) fail($sformatf("register %03x: csr_ack fell %0d reg_clk cycles after csr_req", addr, n - 1));
    #1.0;
    port_ready = 1;
  endtask

  // writes that change what a symbol latches at its return
  function automatic bit return_sensitive(input logic [11:0] addr);
    return addr == ADDR_NPRB || addr == ADDR_SLOT_LEN || (addr >= ADDR_COEF && addr < ADDR_COEF + 25);
  endfunction

  function automatic int csr_next();
    int slot;
    slot = -1;
    for (int t = req_open; t < req_posted; t++)
      if (!req_over[t % NREQ] && (slot < 0 || req_rank[t % NREQ] > req_rank[slot])) slot = t % NREQ;
    return slot;
  endfunction

  initial begin
    int          slot;
    bit          hold;
    logic [11:0] addr;
    forever begin
      while (req_open == req_posted) @(req_new);
      slot = csr_next();
      addr = req_addr[slot];
      case (req_op[slot])
        OP_WRITE: begin
          hold = return_sensitive(addr);
          if (hold) begin
            return_hold = 1;
            repeat (4) @(posedge core_clk);
          end
          csr_raw(1, addr, req_data[slot], req_lax[slot], req_rdata[slot], req_a[slot], req_b[slot]);
          csr_written(addr, req_data[slot], req_a[slot], req_b[slot]);
          if (hold) begin
            repeat (4) @(posedge core_clk);
            return_hold = 0;
          end
        end
        OP_READ: begin
          csr_raw(0, addr, 0, req_lax[slot], req_rdata[slot], req_a[slot], req_b[slot]);
          void'(csr_read_check(addr, req_rdata[slot], req_a[slot], req_b[slot]));
        end
        OP_CUT:   serve_cut(slot);
        OP_FLUSH: check_deferred();
        default:  fail("bench: unknown register request");
      endcase
      if (req_weight[slot]) begin
        weights_left--;
        weights_pending = weights_left > 0;
      end
      req_over[slot] = 1;
      while (req_open < req_posted && req_over[req_open % NREQ]) req_open++;
      -> req_end;
    end
  end

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  task automatic core_reset(input real width_ns);
    start_hold = 1;
    repeat (6) @(posedge core_clk);
    #0.13;
    core_rst_n = 0;
    #(width_ns);
    core_rst_n = 1;
    start_hold = 0;
    repeat (8) @(posedge core_clk);
  endtask

  task automatic reg_reset(input real width_ns);
    #1.3;
    reg_rst_n = 0;
    #(width_ns);
    reg_rst_n = 1;
  endtask

  // test_mode takes both reset pins past the synchronizers. It rises
  // while the pins are low and falls once the synchronizers have caught
  // up with the released pins, so the internal resets never pulse.
  task automatic test_mode_reset();
    start_hold = 1;
    repeat (6) @(posedge core_clk);
    #0.13;
    core_rst_n = 0;
    reg_rst_n = 0;
    #80.0;
    test_mode = 1;
    #20.0;
    core_rst_n = 1;
    reg_rst_n = 1;
    #100.0;
    test_mode = 0;
    start_hold = 0;
    repeat (8) @(posedge core_clk);
  endtask

  task automatic power_up();
    #100.3;
    reg_rst_n = 1;
    #17.9;
    core_rst_n = 1;
    repeat (8) @(posedge core_clk);
    repeat (6) @(posedge reg_clk);
  endtask

  // ------------------------------------------------------------------
  // Common steps
  // ------------------------------------------------------------------

  localparam int TABLE_COSINE = 0;
  localparam int TABLE_HOT    = 1;
  localparam int TABLE_RANDOM = 2;

  localparam int COEF_IDENTITY = 0;
  localparam int COEF_SPREAD   = 1;
  localparam int COEF_EXTREME  = 2;
  localparam int COEF_RANDOM   = 3;

  // Posts the weight writes and returns at once. Lane -1 writes both
  // lanes through the broadcast window. A symbol takes its weights at
  // issue, so the first programs may start before the port has written
  // them all.
  function automatic void post_weights(input int table_index, input int lane);
    logic [11:0] base;
    int          slot;
    base = lane < 0 ? ADDR_WEIGHT2 : ADDR_WEIGHT + 12'(256 * lane);
    for (int w = 0; w < 120; w++) begin
      slot = csr_post(OP_WRITE, base + 12'(w), weight_tables[256 * table_index + w], 0);
      req_weight[slot] = 1;
      weights_left++;
    end
    weights_pending = 1;
  endfunction

  // Waits until the weight writes left end `lead` cycles from now at the
  // latest, with the ramp writes of six starting programs ahead of them.
  task automatic wait_weights(input longint lead);
    while (170 * (weights_left + 12) + 1500 > lead) @(req_end);
  endtask

  // cycles from the start of the programs to their first issue, at three
  // cycles per sample up to the shortest window end
  function automatic longint issue_lead();
    longint lead, at;
    lead = NEVER;
    for (int s = 0; s < 6; s++) begin
      if (prog_n[s] == 0) continue;
      at = 3 * (window_start(prog_long[s][0]) + FFT_SIZE - 1) + prog_gap[s][0];
      if (at < lead) lead = at;
    end
    return lead;
  endfunction

  task automatic load_coef(input int set);
    for (int i = 0; i < 25; i++) csr_wr(ADDR_COEF + 12'(i), coef_sets[25 * set + i]);
  endtask

  task automatic set_ramp(input int s, input int code);
    csr_wr(ADDR_RAMP_CFG + 12'(s), code < 0 ? 32'd0 : 32'(8 | code), RANK_RAMP);
  endtask

  task automatic wait_core(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_started(input int id);
    while (sym_state[id] == ST_NEW) @(posedge core_clk);
  endtask

  task automatic wait_issued(input int id);
    while (sym_state[id] != ST_ISSUED && sym_state[id] != ST_ABANDONED) @(posedge core_clk);
  endtask

  // Waits until everything sent before symbol serial `from` has left,
  // plus time for the last decisions, whose reads are exact once
  // DECISION_BOUND cycles have passed. One process does the waiting for
  // every caller.
  localparam int QUIET_MARGIN = DECISION_BOUND + 40;

  int   quiet_asked = 0;
  int   quiet_done = 0;
  int   quiet_margin;
  int   quiet_from;
  event quiet_ask;
  event quiet_end;

  task automatic wait_quiet(input int margin = QUIET_MARGIN, input int from = NO_HOLD);
    int ticket;
    ticket = quiet_asked++;
    quiet_margin = margin;
    quiet_from = from;
    -> quiet_ask;
    while (quiet_done <= ticket) @(quiet_end);
  endtask

  initial forever begin
    longint limit;
    while (quiet_done == quiet_asked) @(quiet_ask);
    limit = cycle + 400000;
    while (!sb_idle_before(quiet_from) && cycle < limit) @(posedge core_clk);
    if (!sb_idle_before(quiet_from)) fail("traffic did not drain");
    wait_core(quiet_margin);
    csr_flush();
    quiet_done++;
    -> quiet_end;
  end

  // ------------------------------------------------------------------
  // Stream programs
  // ------------------------------------------------------------------
  // Row s, column i describes symbol i of stream s. A fixed code of -1
  // leaves the ramp to the detector; a wanted ramp of -1 checks nothing
  // beyond the candidates that the register and decision history allow.

  localparam int NPROG = 40;

  int prog_n     [6];
  int prog_code  [6][NPROG];
  int prog_want  [6][NPROG];
  int prog_long  [6][NPROG];
  int prog_fe    [6][NPROG];
  int prog_fr    [6][NPROG];
  int prog_gap   [6][NPROG];
  int prog_delay [6][NPROG];
  int prog_key   [6][NPROG];
  int prog_ids   [6][NPROG];

  function automatic void prog_clear();
    for (int s = 0; s < 6; s++) begin
      prog_n[s] = 0;
      for (int i = 0; i < NPROG; i++) begin
        prog_code[s][i] = -1;
        prog_want[s][i] = -1;
        prog_long[s][i] = 0;
        prog_fe[s][i] = FE_RANDOM;
        prog_fr[s][i] = FR_RANDOM;
        prog_gap[s][i] = 0;
        prog_delay[s][i] = 0;
        prog_key[s][i] = 0;
        prog_ids[s][i] = -1;
      end
    end
  endfunction

  function automatic void prog_add(input int s, input int code, input int long_flag, input int fr_mode = FR_RANDOM,
                                   input int want = -2, input int fe_mode = FE_RANDOM);
    int i;
    i = prog_n[s];
    if (i == NPROG) begin
      fail($sformatf("bench: program of stream %0d is full", s));
      return;
    end
    prog_code[s][i] = code;
    prog_want[s][i] = want == -2 ? code : want;
    prog_long[s][i] = long_flag;
    prog_fr[s][i] = fr_mode;
    prog_fe[s][i] = fe_mode;
    prog_n[s]++;
  endfunction

  task automatic run_program(input int s);
    int id;
    for (int i = 0; i < prog_n[s]; i++) begin
      id = sym_alloc(s / 3, s % 3);
      sym_long[id] = prog_long[s][i];
      sym_fe_mode[id] = prog_fe[s][i];
      sym_fr_mode[id] = prog_fr[s][i];
      if (prog_key[s][i] != 0) sym_fe_key[id] = prog_key[s][i];
      sym_length[id] = full_length(prog_long[s][i]);
      sym_want[id] = prog_want[s][i];
      sym_gap[id] = prog_gap[s][i];
      sym_fft_delay[id] = prog_delay[s][i];
      prog_ids[s][i] = id;
      fe_push(id);
      wait_started(id);
      if (i + 1 < prog_n[s] && prog_code[s][i + 1] >= 0 && prog_code[s][i + 1] != prog_code[s][i])
        set_ramp(s, prog_code[s][i + 1]);
      if (i + 1 < prog_n[s] && prog_code[s][i + 1] < 0 && prog_code[s][i] >= 0)
        set_ramp(s, -1);
    end
  endtask

  // Programs are forked from this one process, so that run_program
  // exists once however many tests start programs.
  int         programs_running = 0;
  logic [5:0] prog_go = 0;
  event       prog_start;

  initial forever begin
    while (prog_go == 0) @(prog_start);
    for (int s = 0; s < 6; s++) begin
      if (!prog_go[s]) continue;
      prog_go[s] = 0;
      fork
        automatic int stream = s;
        begin
          run_program(stream);
          programs_running--;
        end
      join_none
    end
  end

  task automatic start_programs();
    for (int s = 0; s < 6; s++) if (prog_n[s] > 0) set_ramp(s, prog_code[s][0]);
    for (int s = 0; s < 6; s++) begin
      if (prog_n[s] == 0) continue;
      programs_running++;
      prog_go[s] = 1;
    end
    -> prog_start;
  endtask

  task automatic finish_programs();
    while (programs_running > 0) @(posedge core_clk);
  endtask

  task automatic run_programs();
    start_programs();
    finish_programs();
  endtask

  // ------------------------------------------------------------------
  // Phases started behind the one before
  // ------------------------------------------------------------------
  // A phase's programs may start while the phase before still issues and
  // returns. Their symbols follow the last ones of each stream, and their
  // returns are gated until the phase before has drained and been read
  // back and the new phase's registers are written. The start waits until
  // that work fits ahead of the new phase's earliest return, so the gate
  // holds no return and each phase runs as it would alone.

  int behind_from = NO_HOLD;
  bit behind_begun;
  int behind_overflows [2];

  // earliest return of the programs, in cycles after their start
  function automatic longint programs_lead();
    longint lead, at;
    lead = NEVER;
    for (int s = 0; s < 6; s++) begin
      if (prog_n[s] == 0) continue;
      at = 3 * (window_start(prog_long[s][0]) + FFT_SIZE - 1) + 3 * (FFT_SIZE - 1) + fft_latency[s / 3]
           + prog_gap[s][0] + prog_delay[s][0];
      if (at < lead) lead = at;
    end
    return lead;
  endfunction

  function automatic bit issue_waiting();
    for (int s = 0; s < 6; s++) if (pend_sym[s] >= 0) return 1;
    return 0;
  endfunction

  // symbols from here on belong to the next phase, and their returns are gated
  function automatic void gate_next();
    behind_from = sym_count;
    gated_from = sym_count;
    behind_begun = 0;
    for (int l = 0; l < 2; l++) behind_overflows[l] = overflows[l];
  endfunction

  // The caller drains the phase before, then makes `transfers` register
  // transfers before open_behind. Where the new symbols take their ramps
  // from the detector, settled holds them until the decisions of the
  // phase before are final, as they would be for a phase run alone.
  task automatic start_behind(input int transfers, input bit settled = 0);
    gate_next();
    fork
      automatic int work = transfers;
      automatic bit after = settled;
      start_when_due(work, after);
    join_none
  endtask

  // The ramp writes of the new programs take the port ahead of the
  // caller's transfers, and are counted with them.
  task automatic start_when_due(input int transfers, input bit settled);
    longint lead, drained, due;
    while (fe_busy() || issue_waiting()) @(posedge core_clk);
    lead = programs_lead();
    drained = -1;
    forever begin
      if (drained < 0 && sb_idle_before(behind_from)) drained = cycle;
      due = (drained < 0 ? drain_bound(behind_from) : drained) + QUIET_MARGIN + 170 * (transfers + 12) + 1500 - lead;
      if (settled && drained >= 0 && due < drained + QUIET_MARGIN) due = drained + QUIET_MARGIN;
      if (cycle >= due && (!settled || drained >= 0)) break;
      wait_core(due > cycle ? int'(due - cycle) : 1);
    end
    start_programs();
    behind_begun = 1;
  endtask

  task automatic open_behind();
    while (!behind_begun) @(posedge core_clk);
    for (int s = 0; s < 6; s++)
      if (q_size(Q_FFT + s) > 0 && sym_ready[q_front(Q_FFT + s)] <= cycle)
        fail($sformatf("bench: a return of stream %0d waited %0d cycles for the phase before", s,
                       cycle - sym_ready[q_front(Q_FFT + s)] + 1));
    for (int l = 0; l < 2; l++)
      if (overflows[l] != behind_overflows[l])
        fail($sformatf("bench: a ramp record of lane %0d overflowed while two phases overlapped", l));
    gated_from = NO_HOLD;
  endtask

  // ------------------------------------------------------------------
  // Reference vectors
  // ------------------------------------------------------------------

  logic [31:0] vec_weights [0:767];
  logic [31:0] vec_coef    [0:99];
  logic [31:0] vec_regmap  [0:287];
  logic [31:0] vec_window  [0:1023];
  logic [31:0] vec_comp    [0:1023];
  logic [31:0] vec_detect  [0:1023];

  task automatic read_cases();
    $readmemh("tests/cases/weights.hex", vec_weights);
    $readmemh("tests/cases/coef.hex", vec_coef);
    $readmemh("tests/cases/regmap.hex", vec_regmap);
    $readmemh("tests/cases/window_check.hex", vec_window);
    $readmemh("tests/cases/comp_check.hex", vec_comp);
    $readmemh("tests/cases/detect_check.hex", vec_detect);
    for (int i = 0; i < 768; i++) weight_tables[i] = vec_weights[i];
    for (int i = 0; i < 100; i++) coef_sets[i] = vec_coef[i];
  endtask

  // the bench's arithmetic against the reference model's own results
  function automatic void model_check();
    int          i, cases, points, nprb, prbs, ramp, set, count, code, over, slot_len, decisions;
    int          first, length, n, k, weight, th [4];
    logic [31:0] key, want, got, current, extension;
    logic [79:0] taps, values_i, values_q;
    longint      sum, total, q, symbol_end, last_end;
    int          last_nprb;
    bit          long_flag, aligned, optional, skip;

    for (int a = 0; a < 96; a++)
      if (vec_regmap[3 * a] != register_kind(12'(a)) || vec_regmap[3 * a + 1] != register_reset(12'(a))
          || vec_regmap[3 * a + 2] != register_mask(12'(a)))
        fail($sformatf("bench register map differs from the model at %03x", a));

    // window engine
    i = 0;
    cases = vec_window[i++];
    for (int c = 0; c < cases; c++) begin
      key = vec_window[i++];
      n = vec_window[i++];
      long_flag = vec_window[i++];
      ramp = vec_window[i++];
      set = vec_window[i++];
      points = vec_window[i++];
      first = window_start(long_flag);
      length = ramp_length(ramp);
      for (int p = 0; p < points; p++) begin
        k = vec_window[i++];
        want = vec_window[i++];
        current = fe_sample(n, key, long_flag, first + k);
        if (k < length) begin
          extension = fe_sample(n, key, long_flag, first + FFT_SIZE + k);
          got = weight_tables[256 * set + ramp_base(ramp) + k / 2];
          weight = k % 2 ? int'(got[31:16]) : int'(got[15:0]);
          got = window_pair(weight, current, extension);
        end else begin
          got = current;
        end
        if (got !== want) fail($sformatf("bench window case %0d y[%0d] %08x, model %08x", c, k, got, want));
      end
    end

    // compensator
    i = 0;
    cases = vec_comp[i++];
    for (int c = 0; c < cases; c++) begin
      key = vec_comp[i++];
      n = vec_comp[i++];
      nprb = vec_comp[i++];
      set = vec_comp[i++];
      ramp = vec_comp[i++];
      points = vec_comp[i++];
      prbs = vec_comp[i++];
      for (int t = 0; t < 5; t++) taps[16 * t +: 16] = coef_sets[25 * set + 5 * ramp + t][15:0];
      for (int p = 0; p < points + prbs; p++) begin
        k = vec_comp[i++];
        want = vec_comp[i++];
        sum = 0;
        for (int m = (p < points ? k : 12 * k); m <= (p < points ? k : 12 * k + 11); m++) begin
          for (int t = 0; t < 5; t++) begin
            current = (m + t - 2 >= 0 && m + t - 2 < 12 * nprb) ? fr_sample(n, key, m + t - 2) : 32'd0;
            values_i[16 * t +: 16] = current[15:0];
            values_q[16 * t +: 16] = current[31:16];
          end
          got = {comp_part(taps, values_q), comp_part(taps, values_i)};
          sum += power(got);
        end
        if (p >= points) got = 32'(sum >> 8);
        if (got !== want) fail($sformatf("bench compensator case %0d item %0d: %08x, model %08x", c, k, got, want));
      end
    end

    // detector
    i = 0;
    cases = vec_detect[i++];
    for (int c = 0; c < cases; c++) begin
      slot_len = vec_detect[i++];
      n = vec_detect[i++];
      for (int t = 0; t < 4; t++) th[t] = vec_detect[i++];
      count = vec_detect[i++];
      aligned = 0;
      k = 0;
      decisions = 0;
      code = 0;
      over = 0;
      total = 0;
      last_end = LONG_AGO;
      last_nprb = 0;
      for (int s = 0; s < count; s++) begin
        key = vec_detect[i++];
        set = vec_detect[i++];
        long_flag = vec_detect[i++];
        slot_len = vec_detect[i++];
        nprb = vec_detect[i++];
        symbol_end = vec_detect[i++];
        optional = vec_detect[i++];
        skip = vec_detect[i++];
        if (long_flag) begin
          aligned = 1;
          k = 0;
        end
        if (!aligned) continue;
        sum = 0;
        for (int p = 0; p < nprb; p++) begin
          q = 0;
          for (int m = 0; m < 12; m++) q += power(fr_sample(set, key, 12 * p + m));
          q = q >> 8;
          sum += q;
          scratch_acc[p] = k == 0 ? q : (scratch_acc[p] + q > 64'hFFFF_FFFF ? 64'hFFFF_FFFF : scratch_acc[p] + q);
        end
        total = k == 0 ? sum : total + sum;
        k++;
        if (k < slot_len) continue;
        k = 0;
        if (decision_optional(last_end, last_nprb, symbol_end, nprb) != optional)
          fail($sformatf("bench detector case %0d symbol %0d: optional decision differs from the model", c, s));
        if (skip && !optional) fail($sformatf("bench detector case %0d symbol %0d: a slot that must decide is skipped", c, s));
        if (skip) continue;
        last_end = symbol_end;
        last_nprb = nprb;
        decide(total, nprb, n, th[0], th[1], th[2], th[3], code, over);
        decisions++;
      end
      want = vec_detect[i++];
      if (want !== 32'(code | (over << 4) | (decisions << 16))) fail($sformatf("bench detector case %0d status differs", c));
      if (vec_detect[i] !== total[31:0] || vec_detect[i + 1] !== total[63:32]) fail($sformatf("bench detector case %0d total differs", c));
      i += 2;
      prbs = vec_detect[i++];
      for (int p = 0; p < prbs; p++) begin
        k = vec_detect[i++];
        want = vec_detect[i++];
        if (want !== scratch_acc[k][31:0]) fail($sformatf("bench detector case %0d PRB %0d differs", c, k));
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Run: workload
  // ------------------------------------------------------------------

  task automatic test_workload();
    feed_setup(FEED_STRICT, 0, 0);
    return_setup(20, 0, 0);
    load_coef(COEF_SPREAD);
    csr_wr(ADDR_SLOT_LEN, 2);
    post_weights(TABLE_COSINE, -1);
    prog_clear();
    for (int s = 0; s < 6; s++) begin
      for (int i = 0; i < 5; i++) begin
        if (s % 3 == 0) prog_add(s, -1, i == 0 || i == 3, FR_INTERFERER, i < 3 ? 0 : -1);
        else prog_add(s, (s + i) % 4 + 1, i == 0 || i == 3, FR_HALF);
      end
    end
    measuring = 1;
    wait_weights(issue_lead());
    run_programs();
    wait_quiet();
    measuring = 0;
  endtask

  task automatic print_figures();
    real ingress, back, value;
    ingress = 2.0;
    back = 2.0;
    for (int l = 0; l < 2; l++) begin
      value = real'(samples_done[l]) / real'(fe_final[l] - fe_first[l] + 1);
      if (value < ingress) ingress = value;
      value = fr_cycles[l] > 0 ? real'(ce_done[l]) / real'(fr_cycles[l]) : 0.0;
      if (value < back) back = value;
      $display("lane %0d: %0d samples of issued symbols over %0d cycles, %0d subcarriers checked of %0d returned",
               l, samples_done[l], fe_final[l] - fe_first[l] + 1, ce_done[l], fr_cycles[l]);
    end
    if (max_latency > 12) fail($sformatf("start latency %0d cycles", max_latency));
    $display("FIGURE ingress_per_cycle %0.4f", ingress);
    $display("FIGURE return_per_cycle %0.4f", back);
    $display("FIGURE start_latency_cycles %0d", max_latency);
  endtask

  // ------------------------------------------------------------------
  // Detector and status reads
  // ------------------------------------------------------------------

  function automatic logic [11:0] detect_addr(input int s, input int p);
    return ADDR_DETECT + 12'(1024 * (s / 3) + 4 * (DETECT_WORDS * (s % 3) + p / 4) + p % 4);
  endfunction

  task automatic check_status();
    for (int s = 0; s < 6; s++) csr_check(ADDR_RAMP_STAT + 12'(s));
    for (int l = 0; l < 2; l++) csr_check(ADDR_DROPS + 12'(l));
  endtask

  task automatic check_detect(input int s, input int first, input int last, input int step = 1);
    for (int p = first; p <= last; p += step) csr_check(detect_addr(s, p));
  endtask

  // ------------------------------------------------------------------
  // Run: ramps
  // ------------------------------------------------------------------

  bit r3_stop;
  int r3_symbols;
  int r3_writes;
  bit r3_cover [0:399];

  // Writes RAMP_CFG back to back from 250 samples before the window end
  // of each symbol until 30 cycles after it starts, then restores it.
  task automatic r3_writer(input int s);
    int          id, done, count;
    logic [31:0] keep, rdata, wdata;
    longint      a [16], b [16];
    done = -1;
    while (!r3_stop) begin
      id = in_sym[s];
      if (id >= 0 && id != done && sym_want[id] >= 0 && in_pos[s] >= window_end(sym_long[id], sym_want[id]) - 250) begin
        done = id;
        keep = regs[ADDR_RAMP_CFG + s];
        count = 0;
        while (!(sym_state[id] == ST_ISSUING && cycle > sym_start[id] + 30) && sym_state[id] != ST_ISSUED
               && sym_state[id] != ST_ABANDONED && count < 16) begin
          wdata = 32'(8 | rand_range(0, 4));
          csr_transfer(OP_WRITE, ADDR_RAMP_CFG + 12'(s), wdata, 0, rdata, a[count], b[count]);
          count++;
        end
        csr_wr(ADDR_RAMP_CFG + 12'(s), keep);
        r3_symbols++;
        for (int w = 0; w < count; w++) begin
          for (longint x = a[w]; x <= b[w]; x++) begin
            if (sym_e[id][sym_want[id]] - x >= 0 && sym_e[id][sym_want[id]] - x < 400) begin
              r3_cover[sym_e[id][sym_want[id]] - x] = 1;
              if (x == a[w]) r3_writes++;
            end
          end
        end
      end
      @(posedge core_clk);
    end
  endtask

  task automatic test_ramps();
    int covered;
    int codes0 [6] = '{2, 4, 3, 1, 0, 4};
    int longs0 [6] = '{0, 1, 1, 0, 1, 0};
    int codes5 [6] = '{4, 0, 1, 3, 2, 0};
    int longs5 [6] = '{1, 0, 1, 0, 0, 1};

    feed_setup(FEED_RANDOM, 0, 0);
    return_setup(20, 0, 0);
    load_coef(COEF_SPREAD);
    csr_wr(ADDR_NPRB, 24);
    csr_wr(ADDR_SLOT_LEN, 1);
    for (int i = 0; i < 4; i++) csr_wr(ADDR_THRESH + 12'(i), i + 1);
    post_weights(TABLE_COSINE, 0);
    post_weights(TABLE_HOT, 1);

    prog_clear();
    for (int i = 0; i < 6; i++) begin
      prog_add(0, (i + 1) % 5, i % 2, FR_HALF);
      prog_add(1, (i + 3) % 5, (i + 1) % 2, FR_HALF, -2, FE_CYCLIC);
      prog_key[1][i] = 32'h0c1c_11c0;
      prog_add(2, codes0[i], longs0[i], FR_EDGES);
      prog_gap[2][i] = i == 0 ? 0 : 900;
      prog_add(3, -1, i == 0 || i == 4, i % 2 ? FR_SMALL : FR_INTERFERER, i == 0 ? 0 : -1);
      prog_delay[3][i] = (i * 137) % 700;
      prog_add(4, (i + 2) % 5, i % 2, FR_HALF);
      prog_add(5, codes5[i], longs5[i], FR_HALF);
      prog_gap[5][i] = i == 0 ? 0 : 900;
    end

    r3_stop = 0;
    fork
      r3_writer(2);
      r3_writer(5);
    join_none
    wait_weights(issue_lead());
    run_programs();
    wait_quiet();
    r3_stop = 1;
    wait_core(200);
    covered = 0;
    for (int x = 0; x < 400; x++) covered += r3_cover[x];
    $display("ramp writes: %0d symbols, %0d writes in flight in the last 400 cycles before the window end, %0d of 400 offsets covered",
             r3_symbols, r3_writes, covered);
    check_status();
  endtask

  // ------------------------------------------------------------------
  // Run: compensator
  // ------------------------------------------------------------------

  task automatic test_compensator();
    feed_setup(FEED_STRICT, 0, 0);
    return_setup(20, 0, 0);
    load_coef(COEF_SPREAD);
    post_weights(TABLE_RANDOM, -1);

    // per-ramp taps and band edges; returns held back and released with
    // staggered starts, so each stream's symbols follow back to back
    prog_clear();
    for (int s = 0; s < 6; s++) begin
      for (int i = 0; i < 2; i++) begin
        prog_add(s, (s + 2 * i) % 5, 0, (s + i) % 2 ? FR_EDGES : FR_RANDOM);
        prog_delay[s][i] = (i == 0 ? 13152 : 0) + 37 * (s % 3);
      end
    end
    wait_weights(issue_lead());
    run_programs();

    // short symbols whose returns start and end at scattered times
    prog_clear();
    for (int s = 0; s < 6; s++) begin
      for (int i = 0; i < 3; i++) begin
        prog_add(s, (s + i + 3) % 5, 0, i == 1 ? FR_EDGES : FR_HALF);
        prog_delay[s][i] = (2 - i) * 13152 + rand_range(0, 700);
      end
    end
    start_behind(1);
    wait_quiet(QUIET_MARGIN, behind_from);
    csr_wr(ADDR_NPRB, 24);
    open_behind();
    finish_programs();

    // a stream's first symbol starts while another's tail waits, with
    // mixed ramps and then with equal ramps, whose window ends and so
    // returns stay in step
    for (int variant = 0; variant < 2; variant++) begin
      prog_clear();
      for (int l = 0; l < 2; l++) begin
        prog_add(3 * l, variant ? 3 : 1, 0, FR_HALF);
        prog_add(3 * l, variant ? 3 : 2, 0, FR_EDGES);
        prog_delay[3 * l][0] = 13152;
        prog_add(3 * l + 1, 3, 0, FR_EDGES);
        prog_delay[3 * l + 1][0] = 13152 + 590 + 9 * l;
        prog_add(3 * l + 2, variant ? 3 : 4, 0, FR_EDGES);
        prog_delay[3 * l + 2][0] = 13152;
      end
      start_behind(0);
      wait_quiet(QUIET_MARGIN, behind_from);
      open_behind();
      finish_programs();
    end

    // Saturating taps, short symbols, random gaps and ignored tags. The
    // new FFT latency holds from the first issue of the new symbols, the
    // idle and tag-3 returns once the returns before have drained.
    prog_clear();
    for (int s = 0; s < 6; s++) begin
      for (int i = 0; i < 2; i++) begin
        prog_add(s, (s + i + 1) % 5, 0, i ? FR_FULL : FR_EDGES);
        prog_delay[s][i] = 97 * s;
      end
    end
    return_setup(60, 0, 0);
    start_behind(26);
    wait_quiet(QUIET_MARGIN, behind_from);
    load_coef(COEF_EXTREME);
    csr_wr(ADDR_NPRB, 5);
    return_setup(60, 30, 30);
    open_behind();
    finish_programs();

    // random taps on every ramp code, long and short symbols
    prog_clear();
    for (int s = 0; s < 6; s++) begin
      for (int i = 0; i < 2; i++) prog_add(s, (s + 2 * i) % 5, i, i ? FR_HALF : FR_SMALL);
    end
    return_setup(20, 30, 30);
    start_behind(26);
    wait_quiet(QUIET_MARGIN, behind_from);
    load_coef(COEF_RANDOM);
    csr_wr(ADDR_NPRB, 24);
    return_setup(20, 0, 0);
    open_behind();
    finish_programs();

    // unit taps at full scale, one subcarrier block and a full band
    prog_clear();
    for (int s = 0; s < 6; s++) begin
      prog_add(s, s % 2 ? 0 : -1, 0, FR_FULL, 0);
      prog_add(s, s % 2 ? 0 : -1, 0, FR_FULL, 0);
      prog_delay[s][0] = 13152;
    end
    start_behind(26);
    wait_quiet(QUIET_MARGIN, behind_from);
    load_coef(COEF_IDENTITY);
    csr_wr(ADDR_NPRB, 1);
    open_behind();
    finish_programs();
    prog_clear();
    for (int s = 0; s < 6; s++) prog_add(s, 0, 0, FR_FULL);
    start_behind(1);
    wait_quiet(QUIET_MARGIN, behind_from);
    csr_wr(ADDR_NPRB, 264);
    open_behind();
    finish_programs();
    wait_quiet();
    check_status();
  endtask

  // register traffic beside a run
  bit mem_stop;
  int mem_ops;

  // ------------------------------------------------------------------
  // Run: detector
  // ------------------------------------------------------------------

  task automatic detector_setup(input int nprb, input int slot_len, input int margin, input int th1, input int th2,
                                input int th3, input int th4);
    csr_wr(ADDR_NPRB, nprb);
    csr_wr(ADDR_SLOT_LEN, slot_len);
    csr_wr(ADDR_MARGIN, margin);
    csr_wr(ADDR_THRESH, th1);
    csr_wr(ADDR_THRESH + 1, th2);
    csr_wr(ADDR_THRESH + 2, th3);
    csr_wr(ADDR_THRESH + 3, th4);
  endtask

  task automatic test_detector();
    int id;
    feed_setup(FEED_STRICT, 0, 0);
    return_setup(20, 0, 0);

    // decisions, their reach and slot alignment
    detector_setup(24, 2, 32'h20, 1, 2, 3, 4);
    post_weights(TABLE_COSINE, -1);
    prog_clear();
    prog_add(0, -1, 1, FR_INTERFERER, 0);
    prog_add(0, -1, 0, FR_INTERFERER, 0);
    prog_add(0, -1, 0, FR_INTERFERER, 0);
    prog_add(0, -1, 0, FR_INTERFERER, 3);
    prog_gap[0][3] = 1500;
    prog_add(0, -1, 0, FR_SMALL, 3);
    prog_add(0, -1, 0, FR_SMALL, 3);
    prog_add(1, 1, 0, FR_INTERFERER);
    prog_add(1, 1, 1, FR_INTERFERER);
    prog_add(1, 1, 1, FR_INTERFERER);
    prog_add(1, 1, 0, FR_INTERFERER);
    prog_add(1, 1, 1, FR_HALF);
    prog_add(1, 1, 0, FR_HALF);
    for (int i = 0; i < 6; i++) begin
      prog_add(2, 4, 1, FR_INTERFERER);
      prog_add(3, -1, i == 0, i < 4 ? FR_EDGES : FR_INTERFERER, i < 2 ? 0 : -1);
      prog_add(4, 2, i % 3 == 0, FR_TONE);
      prog_add(5, -1, i == 1, FR_HALF, i < 4 ? 0 : -1);
    end
    wait_weights(issue_lead());
    run_programs();

    // a core reset in mid-slot leaves the stream unaligned
    prog_clear();
    prog_add(0, -1, 1, FR_INTERFERER, 0);
    prog_add(0, -1, 0, FR_INTERFERER, 0);
    prog_add(3, -1, 1, FR_INTERFERER, -1);
    prog_add(3, -1, 0, FR_INTERFERER, -1);
    start_behind(8 + 6 * 24 + 7, 1);
    wait_quiet(QUIET_MARGIN, behind_from);
    check_status();
    for (int s = 0; s < 6; s++) check_detect(s, 0, 23);
    detector_setup(24, 3, 32'h20, 1, 2, 3, 4);
    open_behind();
    finish_programs();
    id = prog_ids[0][1];
    while (!(sym_state[id] == ST_ISSUING && cycle > sym_start[id] + 6000)) @(posedge core_clk);
    core_reset(120.0);
    return_setup(20, 0, 0);
    prog_clear();
    prog_add(0, -1, 0, FR_INTERFERER, 0);
    prog_add(0, -1, 0, FR_SMALL, 0);
    prog_add(3, -1, 0, FR_INTERFERER, 0);
    start_behind(96 + 24 + 7);
    wait_quiet(QUIET_MARGIN, behind_from);
    check_map();
    check_detect(0, 0, 23);
    detector_setup(24, 3, 32'h20, 1, 2, 3, 4);
    open_behind();
    finish_programs();
    prog_clear();
    prog_add(0, -1, 1, FR_INTERFERER, 0);
    prog_add(0, -1, 0, FR_INTERFERER, 0);
    prog_add(0, -1, 0, FR_SMALL, 0);
    prog_add(3, -1, 0, FR_INTERFERER, 0);
    prog_add(3, -1, 1, FR_INTERFERER, 0);
    start_behind(8 + 24);
    wait_quiet(QUIET_MARGIN, behind_from);
    check_status();
    check_detect(0, 0, 23);
    open_behind();
    finish_programs();

    // one PRB and a decision per symbol; four returns of every stream
    // are held back and come back to back, with detector reads in between
    prog_clear();
    for (int s = 0; s < 6; s++) begin
      for (int i = 0; i < 4; i++) begin
        prog_add(s, (s + i) % 5, i == 0, FR_HALF);
        prog_delay[s][i] = (3 - i) * 13152 + 5 * s;
      end
    end
    start_behind(2 * (8 + 2 * 24 + 7));
    mem_stop = 0;
    fork
      memory_traffic();
    join_none
    wait_quiet(QUIET_MARGIN, behind_from);
    check_status();
    check_detect(0, 0, 23);
    check_detect(3, 0, 23);
    detector_setup(1, 1, 32'h0f, 1, 2, 3, 4);
    open_behind();
    finish_programs();

    // Decision sweeps over the whole band while the stream's next symbol
    // already returns. The memory traffic goes on through both phases.
    prog_clear();
    for (int s = 0; s < 6; s++) begin
      for (int i = 0; i < 3; i++) begin
        prog_add(s, (s + 2 * i) % 5, i == 0, FR_INTERFERER);
        prog_delay[s][i] = (2 - i) * 13152 + 200 * (s % 3);
      end
    end
    start_behind(2 * (14 + 7));
    wait_quiet(QUIET_MARGIN, behind_from);
    check_status();
    for (int s = 0; s < 6; s++) check_detect(s, 0, 0);
    detector_setup(264, 1, 32'h20, 1, 2, 3, 4);
    open_behind();
    finish_programs();

    // The longest slot at full scale and the start of the next, with the
    // longest ramp on lane 1. One symbol of the next slot is enough to
    // show that its accumulation starts afresh.
    prog_clear();
    for (int s = 0; s < 6; s++)
      for (int i = 0; i < 33; i++)
        prog_add(s, s < 3 ? -1 : 4, i == 0, s < 3 ? FR_INTERFERER : FR_FULL);
    start_behind(3 + 38 + 7);
    wait_quiet(QUIET_MARGIN, behind_from);
    mem_stop = 1;
    wait_core(400);
    check_status();
    for (int s = 0; s < 6; s++) check_detect(s, 0, 4);
    detector_setup(264, 32, 32'h0f, 4, 16, 48, 96);
    open_behind();
    finish_programs();
    wait_quiet();
    check_status();
    for (int s = 0; s < 6; s++) begin
      check_detect(s, 0, 4);
      check_detect(s, 11, 131, 40);
      check_detect(s, 259, 263);
    end
  endtask

  // ------------------------------------------------------------------
  // Run: detector_corners
  // ------------------------------------------------------------------

  // Return orders of four one-PRB symbols per stream, found by a search
  // over return orders. They make a stream's accumulation wait longest for
  // the detector memory behind the writes, sweeps and lower tags of its lane.
  localparam string PORT_ORDER_0 = {"..bbccba.cbaaabbaccbaca.ca.acbc...ca..ab.bac.cbba.cc.bbaacaabbbcaacc.bb.ca",
                                    "ccbbcaccbb.aaaacbbbacbabbc.cb.ccaaabcccbaaccabacaabbbbcabbbca.aa.baacaa...",
                                    "cbbbcc.cabbabcc.b.accca"};
  localparam string PORT_ORDER_1 = {".caba.bac.abbaabbcbaa.acaaa.ab.aaaaacb.abcbac..aaaaa.cccba.abbbbbccbaaabbb",
                                    "baaaab.aa.cbbbc..acbbbcb..abaccabcb.ccacaccbcacbbaccaccbaaacccc.c.cccbbbbb",
                                    "bbbbbb........c.cc.cccc..ccc"};
  localparam string PORT_ORDER_2 = {"abc.bcacaac.ab.cab.aaca.caccb..bcabc.cbbcaabb.b..cab..aaaca.abcc.aab.cc..b",
                                    ".cbaaaaaaacaaaacbababbbbcabaacabccbbccc.acbcbcaaacbbb.babacaccbbaaac.ccbb..",
                                    "bc..cb...bb"};
  localparam string PORT_ORDER_3 = {"aca.cb.aaaa.aabab.ab.bacabbcccaa.aaccaccaabbaab.caaabacbc.aacbbca.aacaccc.a",
                                    ".ac.b.caaccbbccab.ccca.aaccab.bbccbb.ac.bccbcaaabbccccbbbb.ccbcacbbcccc.aaa",
                                    "b..b"};

  // Runs the programs with the FFT model holding every return until the
  // last symbol is ready, then starts the return scripts of both lanes.
  int held_ids [6][NPROG];
  int held_n   [6];

  task automatic start_held();
    hold_new = 1;
    start_programs();
  endtask

  // notes the symbols of the held programs once the front end has sent them all
  task automatic held_sent();
    finish_programs();
    for (int s = 0; s < 6; s++) begin
      held_n[s] = prog_n[s];
      for (int i = 0; i < prog_n[s]; i++) held_ids[s][i] = prog_ids[s][i];
    end
    while (fe_busy() || issue_waiting()) @(posedge core_clk);
  endtask

  // frees the returns of the held symbols of the streams in `streams`
  task automatic release_held(input string script0, input string script1, input logic [5:0] streams = 6'h3F);
    for (int s = 0; s < 6; s++) if (streams[s] && held_n[s] > 0) wait_issued(held_ids[s][held_n[s] - 1]);
    wait_core(fft_latency[0] + fft_latency[1] + 8);
    script_start(0, script0);
    script_start(1, script1);
    for (int s = 0; s < 6; s++)
      if (streams[s]) for (int i = 0; i < held_n[s]; i++) sym_held[held_ids[s][i]] = 0;
  endtask

  task automatic wait_program_issued(input int i);
    for (int s = 0; s < 6; s++) begin
      if (prog_n[s] <= i) continue;
      while (prog_ids[s][i] < 0) @(posedge core_clk);
      wait_issued(prog_ids[s][i]);
    end
  endtask

  // symbol i of every program has returned and left on ce, with the
  // streams of a lane in step and no idle return cycles
  task automatic wait_returned(input int i);
    wait_program_issued(i);
    wait_core(fft_latency[0] + 3 * 12 * nprb_value() + 100);
  endtask

  // The bench places each short slot by its return script. These checks
  // make sure that the slots left on ce where the case needs them.
  task automatic check_gap(input int s, input int index, input int gap);
    if (slot_ends_n[s] <= index)
      fail($sformatf("bench: stream %0d ended %0d slots, expected more than %0d", s, slot_ends_n[s], index));
    else if (slot_ends[s][index] - slot_ends[s][0] != gap)
      fail($sformatf("bench: stream %0d slot %0d ended %0d cycles after its full band, expected %0d", s, index,
                     slot_ends[s][index] - slot_ends[s][0], gap));
  endtask

  task automatic show_outcome(input string label, input int s, input logic [31:0] earlier, input int slots);
    logic [31:0] status;
    csr_rd(ADDR_RAMP_STAT + 12'(s), status);
    $display("%s: stream %0d made %0d decisions in %0d slots", label, s, 8'(status[23:16] - earlier[23:16]), slots);
  endtask

  // ------------------------------------------------------------------
  // Phases of the detector_corners run
  // ------------------------------------------------------------------
  // Each phase's programs start once the phase before has sent its last
  // symbols, with their own returns held for scripts of their own. The
  // three NPRB falls use two streams each and send their symbols together.
  // A phase's registers are written, and its status read, once the phase
  // before has been checked. Writes and reads that a phase places in time
  // take the register port ahead of the next phase's ramp writes. The
  // phase that writes SLOT_LEN in mid-slot returns without scripts, and
  // starts once the phase before has begun its own.

  localparam int CORNER_PHASES = 15;
  localparam int CORNER_BURST  = 0;
  localparam int CORNER_FALL   = 1;
  localparam int CORNER_TRIAL  = 2;
  localparam int CORNER_SHARED = 3;
  localparam int CORNER_PACED  = 4;
  localparam int CORNER_SLOTS  = 5;

  int corner_low    [CORNER_PHASES];
  int corner_first  [CORNER_PHASES][6];
  int corner_second [CORNER_PHASES][6];
  int corner_tags   [CORNER_PHASES][2];
  int corner_begun;

  function automatic int corner_kind(input int k);
    if (k < 2)  return CORNER_BURST;
    if (k < 5)  return CORNER_FALL;
    if (k < 8)  return CORNER_TRIAL;
    if (k < 12) return CORNER_SHARED;
    if (k < 14) return CORNER_PACED;
    return CORNER_SLOTS;
  endfunction

  task automatic corner_begin(input int k);
    int s;
    prog_clear();
    case (corner_kind(k))
      CORNER_BURST:
        for (s = 0; s < 6; s++)
          for (int i = 0; i < 4; i++) prog_add(s, (s + i + k) % 5, i == 0, k ? FR_INTERFERER : FR_HALF);
      CORNER_FALL:
        for (int i = 0; i < 3; i++) begin
          prog_add(0, 2 + i, i == 0, FR_INTERFERER);
          prog_add(3, 3 - i, i == 0, i == 1 ? FR_FULL : FR_INTERFERER);
          prog_add(1, 1 + i, i == 0, FR_INTERFERER);
          prog_add(4, 1 + i, i == 0, FR_INTERFERER);
          prog_add(2, 1 + i, i == 0, i == 2 ? FR_FULL : FR_INTERFERER);
          prog_add(5, 1 + i, i == 0, i == 2 ? FR_FULL : FR_INTERFERER);
        end
      CORNER_TRIAL:
        for (s = 0; s < 6; s++) begin
          prog_add(s, 1 + s % 4, 1, FR_INTERFERER);
          prog_add(s, 4 - s % 4, 0, s % 2 ? FR_FULL : FR_INTERFERER);
          if (corner_second[k][s] > 0) prog_add(s, s % 5, 0, s % 2 ? FR_INTERFERER : FR_FULL);
        end
      CORNER_SHARED: begin
        for (s = 0; s < 6; s++) prog_add(s, 1 + s % 4, 1, FR_INTERFERER);
        for (int l = 0; l < 2; l++) begin
          prog_add(3 * l + corner_tags[k][l], 2, 0, FR_INTERFERER);
          if (corner_second[k][l] > 0) prog_add(3 * l + corner_tags[k][l], 3, 0, FR_FULL);
        end
      end
      CORNER_PACED:
        for (s = 0; s < 6; s++) begin
          prog_add(s, 1 + s % 4, 1, FR_INTERFERER);
          if (s % 3 == 0) prog_add(s, 2, 0, FR_INTERFERER);
          else for (int i = 0; i < 2; i++) prog_add(s, 3, 0, FR_FULL);
        end
      default:
        for (s = 0; s < 6; s++)
          for (int i = 0; i < 12; i++) prog_add(s, 3, i == 0, i % 3 == 1 ? FR_HALF : FR_CORNER);
    endcase
    if (corner_kind(k) == CORNER_SLOTS) begin
      hold_new = 0;
      start_programs();
      behind_begun = 1;
    end else begin
      if (k == 0) wait_weights(issue_lead());
      start_held();
    end
    corner_begun = corner_kind(k) == CORNER_FALL ? 5 : k + 1;
  endtask

  // Starts the next phase's programs behind this one. A held phase starts
  // 1500 cycles after this one has sent its last symbols, which leaves
  // room in the ramp records for this phase's returns. The run checks at
  // its end that no record overflowed.
  task automatic corner_next(input int k);
    if (corner_kind(k + 1) == CORNER_SLOTS) gate_next();
    fork
      automatic int next = k + 1;
      begin
        if (corner_kind(next) != CORNER_SLOTS) wait_core(1500);
        corner_begin(next);
      end
    join_none
  endtask

  // This phase's symbols are sent, and the next held phase starts behind
  // them. The falls after the first have sent theirs with it, and the
  // phase after the falls waits for the last fall's scripts, whose
  // records would otherwise fill.
  task automatic corner_sent(input int k);
    held_sent();
    if (k == 0 || k == 1 || (k >= 5 && k < 13)) corner_next(k);
  endtask

  task automatic corner_scripted(input int k);
    if (k == 4 || k == 13) corner_next(k);
  endtask

  task automatic corner_quiet(input int k);
    wait_quiet(QUIET_MARGIN, gated_from);
  endtask

  // One PRB and a decision per symbol, all streams of both lanes back to
  // back in the worst orders found, detector reads beside them. The memory
  // traffic goes on through both bursts.
  task automatic burst_end(input int k);
    if (k == 0) begin
      detector_setup(1, 1, 32'h0f, 1, 2, 3, 4);
      mem_stop = 0;
      fork
        memory_traffic();
      join_none
    end
    corner_sent(k);
    release_held(k ? PORT_ORDER_2 : PORT_ORDER_0, k ? PORT_ORDER_3 : PORT_ORDER_1);
    corner_quiet(k);
    if (k == 1) begin
      mem_stop = 1;
      wait_core(400);
    end
    check_status();
    for (int s = 0; s < 6; s++) check_detect(s, 0, 0);
  endtask

  task automatic fall_end(input int k);
    string script;
    detector_setup(264, 1, 32'h20, 1, 2, 3, 4);
    case (k)

      // NPRB falls from 264 to 1 between slots. The next two slots end 12
      // and 272 cycles after the full band, inside its window, while its
      // sweep still reads and just after.
      2: begin
        script = {script_run("a", 12 * 264 + 12), script_run(".", 248), script_run("a", 12)};
        corner_sent(k);
        release_held(script, script, 6'b001001);
        wait_core(40);
        csr_wr(ADDR_NPRB, 1, RANK_TIMED);
        corner_quiet(k);
        check_status();
        check_detect(0, 0, 263, 37);
        check_detect(3, 0, 263, 37);
        check_detect(0, 259, 263);
        check_detect(3, 1, 4);
      end

      // NPRB falls to 12, and the slot after the short one writes its PRBs
      // as the full-band sweep ends (lane 1 six cycles later). None of its
      // PRBs may be lost.
      3: begin
        corner_sent(k);
        release_held(script_run("b", 12 * 264 + 2 * 144),
                     {script_run("b", 12 * 264), script_run(".", 6), script_run("b", 2 * 144)}, 6'b010010);
        wait_core(40);
        csr_wr(ADDR_NPRB, 12, RANK_TIMED);
        corner_quiet(k);
        csr_check(ADDR_RAMP_STAT + 1);
        csr_check(ADDR_RAMP_STAT + 4);
        check_detect(1, 0, 11);
        check_detect(4, 0, 11);
      end

      // NPRB falls to 4. The slot after the short one writes its first PRBs
      // into the short slot's words, then pauses in mid-symbol while the
      // status is read. The short slot shows either no decision or its own.
      default: begin
        script = {script_run("c", 12 * 264 + 48), script_run(".", 190), script_run("c", 36), script_run(".", 3000),
                  script_run("c", 12)};
        corner_sent(k);
        release_held(script, script, 6'b100100);
        corner_scripted(k);
        wait_core(40);
        csr_wr(ADDR_NPRB, 4, RANK_TIMED);
        wait_core(12 * 264 + 48 + 190 + 36 + DECISION_BOUND);
        csr_check(ADDR_RAMP_STAT + 2, RANK_TIMED);
        csr_check(ADDR_RAMP_STAT + 5, RANK_TIMED);
        corner_quiet(k);
        csr_check(ADDR_RAMP_STAT + 2);
        csr_check(ADDR_RAMP_STAT + 5);
        check_detect(2, 0, 3);
        check_detect(5, 0, 3);
      end
    endcase
  endtask

  // Each stream returns a full-band slot and then, with NPRB lowered to
  // low, one or two short slots whose last subcarriers leave first[s]
  // and second[s] cycles after the full band's (no second slot where
  // second[s] is 0). The tags of a lane take turns, so no other sweep of
  // the lane slows the full-band one. The log shows which slots decided.
  localparam int TRIAL_CYCLES = 12 * 264 + 1600;

  task automatic nprb_fall_end(input int k);
    string       script [2];
    string       tag;
    string       label;
    longint      origin;
    int          s, last, low;
    int          first [6];
    int          second [6];
    logic [31:0] earlier [6];

    low = corner_low[k];
    first = corner_first[k];
    second = corner_second[k];
    detector_setup(264, 1, 32'h20, 1, 2, 3, 4);
    for (int l = 0; l < 2; l++) begin
      script[l] = "";
      for (int t = 0; t < 3; t++) begin
        s = 3 * l + t;
        tag = t == 0 ? "a" : t == 1 ? "b" : "c";
        last = second[s] > 0 ? second[s] : first[s];
        script[l] = {script[l], script_run(tag, 12 * 264), script_run(".", first[s] - 12 * low), script_run(tag, 12 * low)};
        if (second[s] > 0)
          script[l] = {script[l], script_run(".", second[s] - first[s] - 12 * low), script_run(tag, 12 * low)};
        script[l] = {script[l], script_run(".", TRIAL_CYCLES - 12 * 264 - last)};
      end
    end
    for (s = 0; s < 6; s++) begin
      csr_rd(ADDR_RAMP_STAT + 12'(s), earlier[s]);
      slot_ends_n[s] = 0;
    end

    // NPRB falls during each full-band return and comes back after the short slots
    corner_sent(k);
    release_held(script[0], script[1]);
    origin = cycle;
    for (int t = 0; t < 3; t++) begin
      while (cycle < origin + t * TRIAL_CYCLES + 40) @(posedge core_clk);
      csr_wr(ADDR_NPRB, low, RANK_TIMED);
      while (cycle < origin + t * TRIAL_CYCLES + 12 * 264 + 1100) @(posedge core_clk);
      csr_wr(ADDR_NPRB, 264, RANK_TIMED);
    end
    corner_quiet(k);

    for (s = 0; s < 6; s++) begin
      check_gap(s, 1, first[s]);
      if (second[s] > 0) check_gap(s, 2, second[s]);
      label = second[s] > 0 ? $sformatf("NPRB 264 to %0d, short slots %0d and %0d cycles after the full band", low,
                                        first[s], second[s])
                            : $sformatf("NPRB 264 to %0d, short slot %0d cycles after the full band", low, first[s]);
      show_outcome(label, s, earlier[s], second[s] > 0 ? 3 : 2);
    end
    for (s = 0; s < 6; s++) check_detect(s, 0, low + 3);
  endtask

  // All three tags of a lane return full bands interleaved, so that their
  // sweeps take turns on the lane's detector memory, and NPRB falls to 1.
  // Tag tags[l] of lane l then returns one or two 1-PRB slots that end
  // first[l] and second[l] cycles after its own full band. The full
  // bands' tails leave in the idle cycles after the interleaved returns,
  // lowest tag first, so a higher tag's full band ends later.
  task automatic shared_sweep_end(input int k);
    string       script [2];
    string       tag;
    string       label;
    int          s, lead;
    int          tags [2];
    int          first [2];
    int          second [2];
    logic [31:0] earlier [6];

    for (int l = 0; l < 2; l++) begin
      tags[l] = corner_tags[k][l];
      first[l] = corner_first[k][l];
      second[l] = corner_second[k][l];
    end
    detector_setup(264, 1, 32'h20, 1, 2, 3, 4);
    for (int l = 0; l < 2; l++) begin
      tag = tags[l] == 0 ? "a" : tags[l] == 1 ? "b" : "c";
      lead = 2 * tags[l];
      script[l] = {script_run("abc", 12 * 264), script_run(".", first[l] - 12 + lead), script_run(tag, 12)};
      if (second[l] > 0) script[l] = {script[l], script_run(".", second[l] - first[l] - 12), script_run(tag, 12)};
    end
    for (s = 0; s < 6; s++) begin
      csr_rd(ADDR_RAMP_STAT + 12'(s), earlier[s]);
      slot_ends_n[s] = 0;
    end

    corner_sent(k);
    release_held(script[0], script[1]);
    wait_core(40);
    csr_wr(ADDR_NPRB, 1, RANK_TIMED);
    corner_quiet(k);
    check_status();

    for (int l = 0; l < 2; l++) begin
      s = 3 * l + tags[l];
      check_gap(s, 1, first[l]);
      if (second[l] > 0) check_gap(s, 2, second[l]);
      label = second[l] > 0 ? $sformatf("three full bands, short slots %0d and %0d cycles after the full band", first[l],
                                        second[l])
                            : $sformatf("three full bands, short slot %0d cycles after the full band", first[l]);
      show_outcome(label, s, earlier[s], second[l] > 0 ? 3 : 2);
      check_detect(s, 0, 0);
    end
  endtask

  // Three full-band sweeps share each lane as in shared_sweep_end, and
  // NPRB falls to 12. The second and third tags then return 48 PRBs in
  // turn, one every 13 cycles, and the first tag's 12-PRB slot follows at
  // the same pace. Each accumulation write takes the memory port in a cycle
  // in which a sweep would have read, and the 13-cycle period keeps that
  // phase, so every write delays the sweeps by a cycle. The first tag's
  // slot of lane l ends gaps[l] cycles after its full band.
  task automatic paced_end(input int k);
    string       script [2];
    int          gaps [2];
    logic [31:0] earlier [6];

    for (int l = 0; l < 2; l++) gaps[l] = corner_first[k][l];
    detector_setup(264, 1, 32'h20, 1, 2, 3, 4);

    // idle lead-in that places the first tag's slot end
    for (int l = 0; l < 2; l++) begin
      script[l] = {script_run("abc", 12 * 264), script_run(".", gaps[l] - 779)};
      for (int i = 0; i < 48; i++) script[l] = {script[l], script_run(i % 2 ? "c" : "b", 12), script_run(".", 1)};
      for (int i = 0; i < 12; i++) script[l] = {script[l], script_run("a", 12), script_run(".", 1)};
    end
    for (int s = 0; s < 6; s++) begin
      csr_rd(ADDR_RAMP_STAT + 12'(s), earlier[s]);
      slot_ends_n[s] = 0;
    end

    corner_sent(k);
    release_held(script[0], script[1]);
    wait_core(40);
    csr_wr(ADDR_NPRB, 12, RANK_TIMED);
    corner_scripted(k);
    corner_quiet(k);
    check_status();
    for (int l = 0; l < 2; l++) begin
      check_gap(3 * l, 1, gaps[l]);
      show_outcome($sformatf("PRB writes every 13 cycles, short slot %0d cycles after the full band", gaps[l]), 3 * l,
                   earlier[3 * l], 2);
      check_detect(3 * l, 0, 11);
    end
  endtask

  // SLOT_LEN is written in mid-slot: up, down while the streams return,
  // below the count already taken and equal to it. The subcarriers with
  // y_i = y_q = -32768 pass the unit taps into the PRB powers.
  task automatic slots_end();
    load_coef(COEF_IDENTITY);
    detector_setup(24, 4, 32'h20, 2, 4, 6, 8);
    open_behind();
    wait_returned(1);
    csr_wr(ADDR_SLOT_LEN, 6);
    wait_program_issued(3);
    wait_core(fft_latency[0] + 100);
    for (int s = 0; s < 6; s++)
      if (rt_ctx[s] < 0 || ctx_src[rt_ctx[s]] != prog_ids[s][3] || !stream_returning(s))
        fail($sformatf("bench: stream %0d is not returning its fourth symbol at the SLOT_LEN write", s));
    csr_wr(ADDR_SLOT_LEN, 5);
    wait_returned(4);
    wait_core(DECISION_BOUND);
    check_status();
    wait_returned(7);
    csr_wr(ADDR_SLOT_LEN, 2);
    wait_returned(8);
    wait_core(DECISION_BOUND);
    check_status();
    wait_returned(9);
    csr_wr(ADDR_SLOT_LEN, 1);
    finish_programs();
    wait_quiet();
    check_status();
    for (int s = 0; s < 6; s++) check_detect(s, 0, 23);
  endtask

  task automatic corner_end(input int k);
    while (corner_begun <= k) @(posedge core_clk);
    case (corner_kind(k))
      CORNER_BURST:  burst_end(k);
      CORNER_FALL:   fall_end(k);
      CORNER_TRIAL:  nprb_fall_end(k);
      CORNER_SHARED: shared_sweep_end(k);
      CORNER_PACED:  paced_end(k);
      default:       slots_end();
    endcase
  endtask

  task automatic test_detector_corners();
    feed_setup(FEED_STRICT, 0, 0);
    return_setup(20, 0, 0);
    post_weights(TABLE_COSINE, -1);

    // Phases 5 and 6: NPRB falls from 264 to 1 and to 12, with the short
    // slot at its shortest, either side of the full-band sweep's end (262
    // and 263 cycles) and either side of the 964-cycle window, at whose end
    // it must decide.
    corner_low[5] = 1;
    corner_first[5] = '{12, 262, 263, 600, 963, 964};
    corner_second[5] = '{0, 0, 0, 0, 0, 0};
    corner_low[6] = 12;
    corner_first[6] = '{144, 262, 263, 600, 963, 964};
    corner_second[6] = '{0, 0, 0, 0, 0, 0};

    // Phase 7: two 4-PRB slots after the fall. While the first makes no
    // decision, the window still counts from the full band, so the second
    // may make none up to 963 cycles after it and must decide at 964. Once
    // the first has decided, the second keeps NPRB and must decide.
    corner_low[7] = 4;
    corner_first[7] = '{48, 48, 48, 200, 262, 300};
    corner_second[7] = '{96, 963, 964, 600, 964, 348};

    // Phases 8 to 11: three full-band sweeps share each lane and take
    // about three times as long, so the first tag's short slot makes no
    // decision up to about 790 cycles after its full band. It may make
    // none up to 963 cycles and must decide at 964. A second short slot
    // that follows a skipped one counts from the full band as well.
    corner_tags[8] = '{0, 2};
    corner_first[8] = '{294, 963, 0, 0, 0, 0};
    corner_second[8] = '{0, 0, 0, 0, 0, 0};
    corner_tags[9] = '{0, 1};
    corner_first[9] = '{788, 964, 0, 0, 0, 0};
    corner_second[9] = '{0, 0, 0, 0, 0, 0};
    corner_tags[10] = '{0, 2};
    corner_first[10] = '{964, 964, 0, 0, 0, 0};
    corner_second[10] = '{0, 0, 0, 0, 0, 0};
    corner_tags[11] = '{0, 2};
    corner_first[11] = '{400, 400, 0, 0, 0, 0};
    corner_second[11] = '{790, 964, 0, 0, 0, 0};

    // Phases 12 and 13: as above, with the other two tags completing a PRB
    // every 13 cycles after NPRB falls to 12. Their writes delay the
    // sweeps, so the first tag's own 12-PRB slot makes no decision up to at
    // least 845 cycles after its full band. It may make none up to 963 and
    // must decide at 964.
    corner_first[12] = '{822, 845, 0, 0, 0, 0};
    corner_first[13] = '{963, 964, 0, 0, 0, 0};

    // phases in turn, each started behind the one before
    corner_begun = 0;
    corner_begin(0);
    for (int k = 0; k < CORNER_PHASES; k++) corner_end(k);

    // Slots that must decide in every history of the model: eight
    // one-symbol slots of each stream, the full bands and the late slot of
    // the fall to 4 (8), the full bands and the 964-cycle slot of each set
    // of single short slots (2 x 7), the full bands and the two slots at
    // 964 cycles of the set of pairs (8), six full bands and four slots at
    // 964 cycles in the shared sweeps (28), the full bands and the
    // 964-cycle slot of the paced sweeps (13), four mixed-length slots of
    // each stream. Slots that may keep the last decision in some history:
    // the short slots of the three falls (10), five of each set of single
    // short slots, ten of the set of pairs, six in the shared sweeps and
    // nineteen in the paced sweeps.
    if (slot_decisions != 6 * 8 + 8 + 2 * 7 + 8 + 28 + 13 + 6 * 4 || slots_optional != 10 + 2 * 5 + 10 + 6 + 19)
      fail($sformatf("bench: detector_corners made %0d slot decisions and %0d optional ones in its model, expected %0d and %0d",
                     slot_decisions, slots_optional, 6 * 8 + 8 + 2 * 7 + 8 + 28 + 13 + 6 * 4,
                     10 + 2 * 5 + 10 + 6 + 19));

    // The phases overlap, but no ramp record may overflow and no return
    // may lack one, as when each ran alone.
    for (int l = 0; l < 2; l++)
      if (overflows[l] != 0 || drops[l] != 0)
        fail($sformatf("bench: lane %0d counted %0d record overflows and %0d drops", l, overflows[l], drops[l]));
  endtask

  // ------------------------------------------------------------------
  // Run: registers
  // ------------------------------------------------------------------

  // weight and detector accesses that must not disturb the data path
  task automatic memory_traffic();
    int lane;
    while (!mem_stop) begin
      lane = rand_range(0, 1);
      case (rand_range(0, 6))
        0: csr_wr(ADDR_WEIGHT + 12'(256 * lane + rand_range(120, 255)), rand32());
        1: csr_wr(ADDR_WEIGHT2 + 12'(rand_range(120, 255)), rand32());
        2: csr_check(ADDR_WEIGHT + 12'(256 * lane + rand_range(0, 255)));
        3: csr_check(ADDR_WEIGHT2 + 12'(rand_range(0, 255)));
        4: csr_check(detect_addr(rand_range(0, 5), rand_range(0, 23)));
        5: csr_check(ADDR_RAMP_STAT + 12'(rand_range(0, 5)));
        default: csr_check(ADDR_DROPS + 12'(lane));
      endcase
      mem_ops++;
    end
  endtask

  // ID fields beside the whole value: revision in bits 3:0, and the
  // metal revision in bits 7:4, which reads 0 in this release
  task automatic check_id_fields();
    logic [31:0] value;
    csr_rd(ADDR_ID, value);
    if (value[7:4] !== 4'(METAL_REVISION))
      fail($sformatf("ID metal revision reads %0d, must be %0d", value[7:4], METAL_REVISION));
    if (value[3:0] !== 4'(REVISION))
      fail($sformatf("ID revision reads %0d, must be %0d", value[3:0], REVISION));
  endtask

  task automatic test_registers();
    logic [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5};
    logic [31:0] value;
    int          kind;

    // reset values, unused and write-only addresses
    for (int a = 0; a < 256; a++) csr_check(12'(a));
    for (int a = 256; a < 1024; a += 23) csr_check(12'(a));
    for (int a = 12'h600; a < 12'h800; a += 19) csr_check(12'(a));
    check_id_fields();

    // every address of the map, plus unused ones, written with patterns
    for (int i = 0; i < 3; i++) begin
      for (int a = 0; a < 256; a++) begin
        kind = register_kind(12'(a));
        if (a >= 96 && a % 5 != i) continue;
        value = patterns[i] ^ (i == 2 ? 32'(a * 32'h0101_0101) : 32'd0);
        if (kind == KIND_NPRB || kind == KIND_SLOT_LEN) value &= register_mask(12'(a));
        csr_wr(12'(a), value);
      end
      check_map();
    end

    // clamps
    for (int v = 0; v < 512; v += (v < 4 || v > 260 && v < 268) ? 1 : 43) begin
      csr_wr(ADDR_NPRB, v);
      csr_check(ADDR_NPRB);
    end
    for (int v = 0; v < 64; v += (v < 3 || v > 29 && v < 35) ? 1 : 5) begin
      csr_wr(ADDR_SLOT_LEN, v);
      csr_check(ADDR_SLOT_LEN);
    end
    for (int v = 0; v < 16; v++) begin
      csr_wr(ADDR_RAMP_CFG + 12'(v % 6), 32'hFFFF_FF00 | v);
      csr_check(ADDR_RAMP_CFG + 12'(v % 6));
    end
    for (int a = 0; a < 96; a++) if (register_kind(12'(a)) != KIND_STATUS && register_kind(12'(a)) != KIND_CONST
                                      && register_kind(12'(a)) != KIND_UNUSED) csr_wr(12'(a), register_reset(12'(a)));
    check_map();

    // weight windows, per lane and both lanes
    for (int l = 0; l < 2; l++)
      for (int w = 0; w < 256; w++) csr_wr(ADDR_WEIGHT + 12'(256 * l + w), rand32());
    for (int l = 0; l < 2; l++)
      for (int w = l; w < 256; w += 2) csr_check(ADDR_WEIGHT + 12'(256 * l + w));
    for (int w = 0; w < 256; w += 9) csr_wr(ADDR_WEIGHT2 + 12'(w), rand32());
    for (int w = 0; w < 256; w += 9) begin
      csr_check(ADDR_WEIGHT + 12'(w));
      csr_check(ADDR_WEIGHT + 12'(256 + w));
      csr_check(ADDR_WEIGHT2 + 12'(w));
    end

    // detector windows after traffic, with memory accesses during it
    feed_setup(FEED_RANDOM, 5, 0);
    return_setup(20, 5, 0);
    detector_setup(24, 2, 32'h20, 1, 2, 3, 4);
    post_weights(TABLE_COSINE, -1);
    prog_clear();
    for (int s = 0; s < 6; s++) begin
      prog_add(s, s % 5, 1, FR_INTERFERER);
      prog_add(s, (s + 1) % 5, 0, FR_HALF);
      prog_add(s, (s + 2) % 5, 0, FR_INTERFERER);
    end
    mem_stop = 0;
    fork
      memory_traffic();
    join_none
    wait_weights(issue_lead());
    run_programs();
    wait_quiet();
    mem_stop = 1;
    wait_core(400);
    $display("memory accesses during traffic: %0d", mem_ops);
    check_status();
    for (int s = 0; s < 6; s++) check_detect(s, 0, 23);
    for (int s = 0; s < 6; s++) begin
      csr_wr(detect_addr(s, 5), 32'hFFFF_FFFF);
      csr_check(detect_addr(s, 5));
    end
    csr_wr(ADDR_RAMP_STAT + 1, 32'hFFFF_FFFF);
    csr_wr(ADDR_DROPS, 32'hFFFF_FFFF);
    csr_wr(ADDR_ID, 0);
    check_map();
    check_id_fields();
  endtask

  // ------------------------------------------------------------------
  // Register transfers cut by resets
  // ------------------------------------------------------------------
  // which: 1 core reset, 2 register-port reset, 3 both. The reset pins
  // fall sub_ns before reg_clk edge `offset` after the edge that raised
  // csr_req and are held for 80 ns; order picks which one rises first.

  int cut_trials;
  int cut_early;
  int cut_late;

  function automatic logic [31:0] after_core_reset(input logic [11:0] addr, input logic [31:0] value);
    return register_kind(addr) == KIND_WEIGHT ? value : register_reset(addr);
  endfunction

  task automatic cut_trial(input int which, input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                           input int offset, input real sub_ns, input int order, input bit drop_req);
    int slot;
    slot = csr_post(OP_CUT, addr, wdata, 0);
    req_which[slot] = which;
    req_write[slot] = write;
    req_offset[slot] = offset;
    req_sub_ns[slot] = sub_ns;
    req_order[slot] = order;
    req_drop[slot] = drop_req;
    while (!req_over[slot]) @(req_end);
  endtask

  task automatic serve_cut(input int slot);
    logic [11:0] addr;
    logic [31:0] wdata, saved, data, stored, want_read;
    int          which, offset, order, n, cf, cr, rf, rr, ack_edge;
    real         sub_ns;
    bit          write, drop_req, acked, early, dropped, injected;

    addr = req_addr[slot];
    wdata = req_data[slot];
    which = req_which[slot];
    write = req_write[slot];
    offset = req_offset[slot];
    sub_ns = req_sub_ns[slot];
    order = req_order[slot];
    drop_req = req_drop[slot];
    saved = register_kind(addr) == KIND_WEIGHT ? wmem[addr[8]][addr[7:0]] : regs[addr];
    stored = register_kind(addr) == KIND_WEIGHT ? wdata : stored_value(addr, wdata);
    @(posedge reg_clk);
    #1.0;
    csr_req = 1;
    csr_write = write;
    csr_addr = addr;
    csr_wdata = wdata;
    injected = 0;
    fork
      begin
        repeat (offset - 1) @(posedge reg_clk);
        #(10.0 - sub_ns);
        if (which & 1) core_rst_n = 0;
        if (which & 2) reg_rst_n = 0;
        #80.0;
        if (order == 1 && which == 3) begin
          core_rst_n = 1;
          #23.0;
        end else if (order == 2 && which == 3) begin
          reg_rst_n = 1;
          #23.0;
        end
        core_rst_n = 1;
        reg_rst_n = 1;
        injected = 1;
      end
    join_none

    // master
    n = 0;
    cf = -1;
    cr = -1;
    rf = -1;
    rr = -1;
    acked = 0;
    early = 0;
    dropped = 0;
    while (!acked && n < 400) begin
      @(posedge reg_clk);
      n++;
      if (!core_rst_n && cf < 0) cf = n;
      if (core_rst_n && cf >= 0 && cr < 0) cr = n;
      if (!reg_rst_n && rf < 0) rf = n;
      if (reg_rst_n && rf >= 0 && rr < 0) rr = n;
      if (drop_req && !reg_rst_n) begin
        #1.0;
        csr_req = 0;
        dropped = 1;
        break;
      end
      if (csr_ack !== 1'b1) continue;
      acked = 1;
      ack_edge = n;
      data = csr_rdata;
      if ((cf >= 0 && n <= cf + 3) || (rf >= 0 && n <= rf + 3)) begin
        early = 1;
      end else if (cf >= 0 && (cr < 0 || n < cr + 2)) begin
        fail($sformatf("csr_ack %0d reg_clk cycles into a core reset", n - cf));
      end else if (rf >= 0 && (rr < 0 || n < rr + 4)) begin
        fail($sformatf("csr_ack %0d reg_clk cycles into a register-port reset", n - rf));
      end
    end
    if (!acked && !dropped) fail($sformatf("register %03x: transfer cut by a reset never acknowledged", addr));
    #1.0;
    csr_req = 0;

    // read data and the state the transfer leaves
    if (acked && !write) begin
      want_read = saved;
      if ((which & 1) && !early && cf >= 0) want_read = after_core_reset(addr, saved);
      if (register_kind(addr) == KIND_WRITE_ONLY || register_kind(addr) == KIND_UNUSED) want_read = 0;
      if (data !== want_read)
        fail($sformatf("register %03x read cut by reset %0d at edge %0d: %08x, expected %08x (%s ack)",
                       addr, which, offset, data, want_read, early ? "early" : "late"));
    end
    n = 0;
    while ((csr_ack !== 1'b0 || !injected) && n < 400) begin
      @(posedge reg_clk);
      n++;
    end
    if (csr_ack !== 1'b0) fail("csr_ack stuck after a cut transfer");
    repeat (12) @(posedge reg_clk);
    repeat (10) @(posedge core_clk);

    // model of the register after the trial
    if (which & 1) saved = after_core_reset(addr, saved);
    if (write) begin
      if (dropped) begin
        csr_raw(0, addr, 0, 0, data, cf, cr);
        if (data !== saved && data !== stored)
          fail($sformatf("register %03x after a cut write: %08x, neither %08x nor %08x", addr, data, saved, stored));
        stored = data;
      end else if ((which & 1) && (early || cf < 0)) begin
        stored = after_core_reset(addr, stored);
      end
      csr_written(addr, stored, cycle, cycle);
    end
    if (trace)
      $display("trace cut %0d: reset %0d, write %0d, address %03x, edge %0d, %0.1f ns early, ack %0d, core %0d to %0d, port %0d to %0d, early %0d, dropped %0d",
               cut_trials, which, write, addr, offset, sub_ns, acked ? ack_edge : -1, cf, cr, rf, rr, early, dropped);
    if (acked && early) cut_early++;
    else cut_late++;
    cut_trials++;
  endtask

  // ------------------------------------------------------------------
  // Run: reset_min
  // ------------------------------------------------------------------

  task automatic test_reset_min();
    logic [11:0] targets [4] = '{ADDR_MARGIN, ADDR_COEF + 7, ADDR_RAMP_CFG + 4, ADDR_WEIGHT + 12'h1c8};
    logic [31:0] values  [4] = '{32'h0000_00c3, 32'h0000_b00f, 32'h0000_000b, 32'h3c3c_5a5a};
    logic [31:0] olds    [4] = '{32'h0000_005a, 32'h0000_1234, 32'h0000_0009, 32'h1111_2222};
    int          t;
    for (int which = 1; which <= 3; which++) begin
      for (int offset = 1; offset <= 10; offset++) begin
        for (int sub = 0; sub < 2; sub++) begin
          for (int write = 0; write < 2; write++) begin
            // a port reset alone keeps SLOT_LEN and THRESH_4, which then
            // need no new write
            t = (offset + sub + write) % 4;
            csr_wr(targets[t], olds[t]);
            if (regs[ADDR_SLOT_LEN] != 7) csr_wr(ADDR_SLOT_LEN, 7);
            if (regs[ADDR_THRESH + 3] != 200) csr_wr(ADDR_THRESH + 3, 200);
            cut_trial(which, write, targets[t], values[t], offset, sub ? 5.2 : 0.3, offset % 3, 0);
            csr_check(targets[t]);
            csr_check(ADDR_SLOT_LEN);
            csr_check(ADDR_THRESH + 3);
            csr_check(targets[(t + 1) % 4]);
          end
        end
      end
    end
    $display("cut transfers: %0d, %0d acknowledged early", cut_trials, cut_early);

    // resets past the synchronizers
    csr_wr(ADDR_MARGIN, 32'h5a);
    csr_wr(ADDR_WEIGHT + 12'h1c9, 32'h1234_5678);
    test_mode_reset();
    check_map();
    csr_check(ADDR_WEIGHT + 12'h1c9);

    // the block works after minimum-length resets
    feed_setup(FEED_RANDOM, 0, 0);
    return_setup(20, 0, 0);
    post_weights(TABLE_COSINE, -1);
    prog_clear();
    for (int s = 0; s < 6; s++) prog_add(s, s % 5, s % 2, FR_HALF);
    wait_weights(issue_lead());
    run_programs();
    wait_quiet();
    check_map();
  endtask

  // ------------------------------------------------------------------
  // Run: reg_reset
  // ------------------------------------------------------------------

  task automatic test_reg_reset();
    logic [31:0] data;
    feed_setup(FEED_RANDOM, 0, 0);
    return_setup(20, 0, 0);
    detector_setup(24, 2, 32'h20, 1, 2, 3, 4);
    post_weights(TABLE_COSINE, -1);
    prog_clear();
    for (int s = 0; s < 6; s++) begin
      prog_add(s, s % 5, 1, FR_INTERFERER);
      prog_add(s, (s + 2) % 5, 0, FR_HALF);
    end
    wait_weights(issue_lead());
    start_programs();
    wait_core(3000);

    // an idle port, then transfers cut at several edges
    reg_reset(85.0);
    repeat (8) @(posedge reg_clk);
    check_map();
    csr_wr(ADDR_WEIGHT + 12'h1e0, 32'h0ddb_a11e);
    for (int offset = 1; offset <= 9; offset += 2) begin
      for (int drop = 0; drop < 2; drop++) begin
        cut_trial(2, 1, ADDR_WEIGHT + 12'h0d0 + 12'(offset), rand32(), offset, 0.3, 0, drop);
        cut_trial(2, 0, ADDR_WEIGHT + 12'h1e0, 0, offset, 4.1, 0, drop);
        cut_trial(2, 1, ADDR_WEIGHT + 12'h1f0 + 12'(offset), rand32(), offset, 2.2, 0, drop);
        cut_trial(2, 0, ADDR_SLOT_LEN, 0, offset + 1, 7.7, 0, drop);
      end
    end

    // a request raised in the first cycle after the reset ends
    reg_reset(80.0);
    csr_rd(ADDR_SLOT_LEN, data);
    reg_reset(80.0);
    fork
      reg_reset(90.0);
    join_none
    #20.0;
    csr_rd(ADDR_NPRB, data, 1);
    while (programs_running > 0) @(posedge core_clk);
    wait_quiet();
    check_map();
    check_status();
  endtask

  // ------------------------------------------------------------------
  // Run: core_reset
  // ------------------------------------------------------------------

  // the front end drops the symbols it was sending
  function automatic void feed_abort();
    for (int s = 0; s < 6; s++) fd_sym[s] = -1;
  endfunction

  task automatic pending_read(input logic [11:0] addr);
    logic [31:0] data;
    while (core_rst_n) @(posedge reg_clk);
    repeat (2) @(posedge reg_clk);
    csr_rd(addr, data, 1);
  endtask

  task automatic test_core_reset();
    int          id;
    logic [31:0] data;
    feed_setup(FEED_RANDOM, 0, 0);
    return_setup(20, 0, 0);
    detector_setup(24, 1, 32'h20, 1, 2, 3, 4);
    post_weights(TABLE_COSINE, -1);

    // lane 1 accumulators that the reset must keep
    prog_clear();
    for (int s = 3; s < 6; s++) prog_add(s, s - 2, 1, FR_INTERFERER);
    wait_weights(issue_lead());
    run_programs();

    // reset while lane 0 sends, issues and the FFT model returns
    prog_clear();
    for (int s = 0; s < 3; s++) begin
      prog_add(s, s + 1, 1, FR_HALF);
      prog_add(s, s + 2, 0, FR_HALF, -1);
      prog_add(s, s + 3, 0, FR_HALF, -1);
    end
    start_behind(3 * 24 + 1);
    wait_quiet(QUIET_MARGIN, behind_from);
    for (int s = 3; s < 6; s++) check_detect(s, 0, 23);
    csr_wr(ADDR_NPRB, 264);
    open_behind();
    id = -1;
    while (id < 0 || !(sym_state[id] == ST_ISSUING && cycle > sym_start[id] + 1500)) begin
      @(posedge core_clk);
      id = prog_ids[0][1];
    end
    if (fa_sym[0] < 0 && fa_sym[1] < 0) fail("bench: the FFT model was not returning at the reset");
    fork
      pending_read(ADDR_SLOT_LEN);
    join_none
    fork
      begin
        while (core_rst_n) @(posedge core_clk);
        feed_abort();
      end
    join_none
    core_reset(150.0);
    fork
      begin
        #4.0;
        csr_rd(ADDR_MARGIN, data);
      end
    join_none
    wait_core(400);
    check_map();
    for (int s = 3; s < 6; s++) check_detect(s, 0, 23);
    detector_setup(24, 1, 32'h20, 1, 2, 3, 4);
    while (programs_running > 0) @(posedge core_clk);
    wait_quiet();
    check_status();

    // reset while returns and ce tails are in flight, sending on
    prog_clear();
    for (int s = 0; s < 6; s++) begin
      prog_add(s, (s + 1) % 5, s % 2, FR_INTERFERER);
      prog_add(s, (s + 3) % 5, 0, FR_HALF, -1);
    end
    for (int s = 0; s < 6; s++) prog_delay[s][0] = 13152 + 11 * s;
    start_programs();
    id = -1;
    while (id < 0 || fa_sym[0] < 0 || fa_k[0] < 100) begin
      @(posedge core_clk);
      id = prog_ids[0][1];
    end
    core_reset(100.0);
    detector_setup(24, 2, 32'h20, 1, 2, 3, 4);
    while (programs_running > 0) @(posedge core_clk);
    wait_quiet();
    check_status();

    // an idle reset, and traffic from the first cycle after it
    prog_clear();
    for (int s = 0; s < 6; s++) prog_add(s, 4 - s % 5, 1, FR_INTERFERER);
    core_reset(90.0);
    run_programs();
    wait_quiet();
    check_map();
  endtask

  // ------------------------------------------------------------------
  // Run: protocol
  // ------------------------------------------------------------------

  function automatic int custom_symbol(input int s, input int ramp, input bit long_flag, input int length,
                                       input int pre = 0, input int extra = 0, input int ret_extra = 0);
    int id;
    id = sym_alloc(s / 3, s % 3);
    sym_long[id] = long_flag;
    sym_length[id] = length;
    sym_want[id] = ramp;
    sym_pre[id] = pre;
    sym_extra[id] = extra;
    sym_ret_extra[id] = ret_extra;
    sym_fr_mode[id] = FR_HALF;
    fe_push(id);
    return id;
  endfunction

  task automatic test_protocol();
    int ids [5];
    int e;
    feed_setup(FEED_RANDOM, 10, 0);
    feed_tag3_pct[0] = 40;
    return_setup(20, 10, 25);
    return_junk[0] = 40;
    return_junk[1] = 25;
    detector_setup(24, 2, 32'h20, 1, 2, 3, 4);
    post_weights(TABLE_COSINE, -1);
    for (int s = 0; s < 6; s++) set_ramp(s, s == 1 ? 1 : 2);

    // no symbol below issues ahead of a short one with ramp 2
    wait_weights(3 * window_end(0, 2));

    // record overflow: five symbols inside the FFT
    for (int i = 0; i < 5; i++) begin
      ids[i] = custom_symbol(0, 2, i == 0, full_length(i == 0));
      sym_fft_delay[ids[i]] = (4 - i) * 13500 + 300;
    end

    // abandoned symbols and samples outside a symbol
    e = window_end(0, 1);
    void'(custom_symbol(1, 1, 0, 3000, 25));
    void'(custom_symbol(1, 1, 0, e));
    void'(custom_symbol(1, 1, 1, 2000));
    void'(custom_symbol(1, 1, 0, e + 1));
    void'(custom_symbol(1, 1, 0, full_length(0), 0, 40));
    void'(custom_symbol(1, 1, 1, full_length(1), 30, 0, 17));

    // subcarriers past the band
    for (int i = 0; i < 3; i++) void'(custom_symbol(2, 2, i == 0, full_length(i == 0), i == 0 ? 60 : 0, 0, 5 + 40 * i));

    // returns of symbols never issued
    void'(inject_return(1, 0, 50));
    for (int i = 0; i < 3; i++) void'(custom_symbol(3, 2, i == 1, full_length(i == 1), 0, 0, 3));
    for (int i = 0; i < 3; i++) void'(custom_symbol(4, 2, 0, full_length(0), 0, 0, 12));
    for (int i = 0; i < 3; i++) void'(custom_symbol(5, 2, 1, full_length(1)));
    wait_issued(ids[4]);
    wait_quiet();

    // two streams ready for the same free phase while a third holds one:
    // v shifts its sample phase after h stops sending, so that its window
    // ends one cycle before u's and its start meets h's phase
    feed_setup(FEED_EAGER, 0, 0);
    for (int l = 0; l < 2; l++) begin
      int     h, u, v, id;
      longint base, h_end;
      u = 3 * l + l;
      v = 3 * l + l + 1;
      h = 3 * l + (l + 2) % 3;
      set_ramp(h, 4);
      set_ramp(u, 1);
      set_ramp(v, 1);
    end
    for (int l = 0; l < 2; l++) begin
      int     h, u, v, id;
      longint base, h_end, t;
      u = 3 * l + l;
      v = 3 * l + l + 1;
      h = 3 * l + (l + 2) % 3;
      base = cycle + 300 + 40 * l;
      h_end = base + 3 * window_end(0, 4);
      t = h_end - 12214;
      id = custom_symbol(h, 4, 0, full_length(0));
      sym_at[id] = base;
      id = custom_symbol(v, 1, 0, full_length(0));
      sym_at[id] = t;
      sym_hiccup[id] = 4073;
      id = custom_symbol(u, 1, 0, full_length(0));
      sym_at[id] = t + 2;
    end
    wait_quiet();
    if (phase_ties < 2) fail($sformatf("bench: the equal-readiness case gave %0d ties", phase_ties));
    wait_quiet();
    void'(inject_return(1, 1, 10));
    void'(inject_return(0, 2, 10));
    wait_quiet();
    check_status();
    for (int s = 0; s < 6; s++) check_detect(s, 0, 23);
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  string test_name;
  int    seed;

  task automatic watchdog(input longint limit);
    while (cycle < limit) @(posedge core_clk);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, limit));
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  function automatic longint run_limit(input string name);
    case (name)
      "detector":  return 1400000;
      "detector_corners": return 1400000;
      "compensator": return 500000;
      "registers": return 800000;
      "reset_min": return 500000;
      default:     return 300000;
    endcase
  endfunction

  // Every run is a process of its own. Apart, the runs become separate
  // functions of the compiled model, which keeps its build short.
  event run_start;
  bit   run_over = 0;

  initial begin @(run_start); if (test_name == "workload")    begin test_workload();    run_over = 1; end end
  initial begin @(run_start); if (test_name == "ramps")       begin test_ramps();       run_over = 1; end end
  initial begin @(run_start); if (test_name == "compensator") begin test_compensator(); run_over = 1; end end
  initial begin @(run_start); if (test_name == "detector")    begin test_detector();    run_over = 1; end end
  initial begin @(run_start); if (test_name == "detector_corners") begin test_detector_corners(); run_over = 1; end end
  initial begin @(run_start); if (test_name == "registers")   begin test_registers();   run_over = 1; end end
  initial begin @(run_start); if (test_name == "core_reset")  begin test_core_reset();  run_over = 1; end end
  initial begin @(run_start); if (test_name == "reg_reset")   begin test_reg_reset();   run_over = 1; end end
  initial begin @(run_start); if (test_name == "reset_min")   begin test_reset_min();   run_over = 1; end end
  initial begin @(run_start); if (test_name == "protocol")    begin test_protocol();    run_over = 1; end end

  initial begin
    map_init();
    sb_init();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) rng_seed(seed);
    read_cases();
    model_check();
    fork
      watchdog(run_limit(test_name));
    join_none
    power_up();
    case (test_name)
      "workload", "ramps", "compensator", "detector", "detector_corners", "registers", "core_reset",
      "reg_reset", "reset_min", "protocol": begin
        -> run_start;
        while (!run_over) @(posedge core_clk);
      end
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    wait_quiet(200);
    sb_final();
    if (test_name == "workload") print_figures();
    $display("run %s: %0d cycles, %0d and %0d symbols issued, %0d and %0d returned, %0d slot decisions, %0d core resets",
             test_name, cycle, issued_count[0], issued_count[1], returned_count[0], returned_count[1], slot_decisions,
             core_resets);
    $display("issue: ready latency %0d and %0d cycles, %0d starts waited for a free phase, %0d behind a lower tag, worst start latency %0d",
             ready_latency[0], ready_latency[1], phase_waits, phase_ties, max_latency);
    $display("register reads: %0d checked, %0d with open content; ce tails in own slots %0d, other streams' slots %0d, free cycles %0d",
             reads_checked, reads_open, tails_own, tails_other, tails_free);
    if (errors > 0) $display("BENCH FAIL %0d errors", errors);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
