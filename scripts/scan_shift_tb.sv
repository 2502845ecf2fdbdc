// ====================================================================
// scan_shift_tb.sv   Shift of every scan chain through the netlist
// ====================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD  = 10.0;
  localparam int  COMPARE = 300;
  localparam int  SEARCH  = 64;

  function automatic int longest();
    int result = 0;
    foreach (CHAIN_LENGTH[index]) begin
      if (CHAIN_LENGTH[index] > result) result = CHAIN_LENGTH[index];
    end
    return result;
  endfunction

  localparam int SHIFTS = longest() + SEARCH + COMPARE;

  // ------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------

  logic               clock = 0;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;
  wire  [1:0]         fi_valid, fi_start, ce_valid, ce_start;
  wire  [3:0]         fi_stream, ce_stream;
  wire  [7:0]         fi_exp;
  wire  [31:0]        fi_i, fi_q, ce_i, ce_q, csr_rdata;
  wire                csr_ack;

  rxw dut (
    .core_clk   (clock),
    .reg_clk    (clock),
    .core_rst_n (1'b1),
    .reg_rst_n  (1'b1),
    .fe_valid   (2'b00),
    .fe_stream  (4'h0),
    .fe_start   (2'b00),
    .fe_long    (2'b00),
    .fe_i       (32'h0),
    .fe_q       (32'h0),
    .fi_valid   (fi_valid),
    .fi_stream  (fi_stream),
    .fi_start   (fi_start),
    .fi_exp     (fi_exp),
    .fi_i       (fi_i),
    .fi_q       (fi_q),
    .fr_valid   (2'b00),
    .fr_stream  (4'h0),
    .fr_start   (2'b00),
    .fr_exp     (8'h0),
    .fr_i       (32'h0),
    .fr_q       (32'h0),
    .ce_valid   (ce_valid),
    .ce_stream  (ce_stream),
    .ce_start   (ce_start),
    .ce_i       (ce_i),
    .ce_q       (ce_q),
    .csr_req    (1'b0),
    .csr_write  (1'b0),
    .csr_addr   (12'h0),
    .csr_wdata  (32'h0),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Both clocks run at 100 MHz in shift, so one clock drives both
  always #(PERIOD / 2) clock = ~clock;

  // ------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------

  // A pseudo-random stream per chain, so that no other length or
  // polarity matches it by chance.
  logic [SHIFTS:1] pattern [CHAINS];
  logic [SHIFTS:1] seen    [CHAINS];

  initial begin
    logic [30:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 31'h2545f491 ^ (31'(chain) * 31'd7919);
      for (int shift = 1; shift <= SHIFTS; shift++) begin
        state = {state[29:0], state[30] ^ state[27]};
        pattern[chain][shift] = state[0];
      end
    end
  end

  // Inputs change and outputs are read at the falling edge, half a
  // period away from the shifting edge.
  initial begin
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      @(negedge clock);
      if (shift > 1) begin
        for (int chain = 0; chain < CHAINS; chain++) seen[chain][shift - 1] = scan_out[chain];
      end
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][shift];
    end
    @(negedge clock);
    for (int chain = 0; chain < CHAINS; chain++) seen[chain][SHIFTS] = scan_out[chain];
    judge();
  end

  // ------------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------------

  // After shift k, the output of a chain of length L shows the bit that
  // went in at shift k - L + 1, inverted when the chain inverts.
  function automatic bit agrees(int chain, int length, bit inverts);
    for (int shift = length; shift <= SHIFTS; shift++) begin
      if (seen[chain][shift] !== (pattern[chain][shift - length + 1] ^ inverts)) return 0;
    end
    return 1;
  endfunction

  task automatic judge();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int  length  = CHAIN_LENGTH[chain];
      bit  inverts = CHAIN_INVERTS[chain];
      int  unknown = 0;
      bit  located = 0;
      string found = "no length within the search matches";
      for (int shift = length; shift <= SHIFTS; shift++) begin
        unknown += $isunknown(seen[chain][shift]);
      end
      if (agrees(chain, length, inverts)) begin
        $display("PASS  chain %2d  %5d flops  %s", chain, length, inverts ? "inverting" : "non-inverting");
        continue;
      end
      failures++;
      for (int other = length - SEARCH; other <= length + SEARCH; other++) begin
        if (other < 1) continue;
        for (int flip = 0; flip < 2; flip++) begin
          if (agrees(chain, other, flip[0])) begin
            found   = $sformatf("seen %0d flops %s", other, flip ? "inverting" : "non-inverting");
            located = 1;
          end
        end
      end
      if (!located && unknown > 0) begin
        found = $sformatf("%0d of %0d outputs unknown", unknown, SHIFTS - length + 1);
      end
      $display("FAIL  chain %2d  %5d flops  %s, %s", chain, length,
               inverts ? "inverting" : "non-inverting", found);
    end
    if (failures > 0) begin
      $error("scan shift: %0d of %0d chains failed", failures, CHAINS);
    end else begin
      $display("scan shift: all %0d chains passed after %0d shifts", CHAINS, SHIFTS);
    end
    $finish;
  endtask

endmodule
