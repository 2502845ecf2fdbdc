// ====================================================================
// four_state_tb.sv   Control outputs known after reset from all-X
// ====================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 0.67817;
  localparam real REG_PERIOD  = 10.0;
  localparam real RESET_START = 2.0;
  localparam real RESET_TIME  = 80.0;
  localparam int  SAMPLES     = 288 + 4096;
  localparam int  SUBCARRIERS = 12;

  // ------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------

  logic        core_clk = 0;
  logic        reg_clk = 0;
  logic        core_rst_n = 1'bx;
  logic        reg_rst_n = 1'bx;
  logic [1:0]  fe_valid = 'x;
  logic [3:0]  fe_stream = 'x;
  logic [1:0]  fe_start = 'x;
  logic [1:0]  fe_long = 'x;
  logic [31:0] fe_i = 'x;
  logic [31:0] fe_q = 'x;
  wire  [1:0]  fi_valid;
  wire  [3:0]  fi_stream;
  wire  [1:0]  fi_start;
  wire  [7:0]  fi_exp;
  wire  [31:0] fi_i;
  wire  [31:0] fi_q;
  logic [1:0]  fr_valid = 'x;
  logic [3:0]  fr_stream = 'x;
  logic [1:0]  fr_start = 'x;
  logic [7:0]  fr_exp = 'x;
  logic [31:0] fr_i = 'x;
  logic [31:0] fr_q = 'x;
  wire  [1:0]  ce_valid;
  wire  [3:0]  ce_stream;
  wire  [1:0]  ce_start;
  wire  [31:0] ce_i;
  wire  [31:0] ce_q;
  logic        csr_req = 1'bx;
  logic        csr_write = 1'bx;
  logic [11:0] csr_addr = 'x;
  logic [31:0] csr_wdata = 'x;
  wire         csr_ack;
  wire  [31:0] csr_rdata;
  logic        scan_en = 1'bx;
  logic        test_mode = 1'bx;
  logic [15:0] scan_in = 'x;
  wire  [15:0] scan_out;

  rxw dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(REG_PERIOD / 2)  reg_clk  = ~reg_clk;

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  int  failures  = 0;
  int  gates     = 0;
  bit  core_held = 0;
  bit  core_live = 0;
  bit  reg_live  = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) $display("FAIL  %9.3f ns  %s", $realtime, message);
  endfunction

  function automatic void count_gate();
    gates++;
  endfunction

  // The internal reset starts at most three edges after the pin falls.
  // One more edge opens the clock gates and one more resets the
  // registers behind them, so outputs are judged from the sixth edge.
  // The gates must stay open from the fourth edge after the fall to the
  // fourth after the rise, where the internal reset is surely active.
  initial forever begin
    wait (core_rst_n === 1'b0);
    repeat (4) @(posedge core_clk);
    core_held = 1;
    repeat (2) @(posedge core_clk);
    core_live = 1;
    wait (core_rst_n === 1'b1);
    repeat (4) @(posedge core_clk);
    core_held = 0;
  end

  initial begin
    wait (reg_rst_n === 1'b0);
    repeat (6) @(posedge reg_clk);
    reg_live = 1;
  end

  always @(negedge core_clk) begin
    if (core_live) begin
      if ($isunknown({fi_valid, fi_start, fi_stream, fi_exp}))
        fail($sformatf("fi_valid %b fi_start %b fi_stream %b fi_exp %h", fi_valid, fi_start, fi_stream, fi_exp));
      if ($isunknown({ce_valid, ce_start, ce_stream}))
        fail($sformatf("ce_valid %b ce_start %b ce_stream %b", ce_valid, ce_start, ce_stream));
    end
  end

  always @(negedge reg_clk) begin
    if (reg_live && $isunknown(csr_ack)) fail($sformatf("csr_ack %b", csr_ack));
  end

  // ------------------------------------------------------------------
  // Reset from all-X
  // ------------------------------------------------------------------

  initial begin
    #(RESET_START);
    core_rst_n = 0;
    reg_rst_n  = 0;
    scan_en    = 0;
    test_mode  = 0;
    scan_in    = '0;
    fe_valid   = '0;
    fr_valid   = '0;
    fr_exp     = '0;
    csr_req    = 0;
    #(RESET_TIME);
    core_rst_n = 1;
    reg_rst_n  = 1;
  end

  // ------------------------------------------------------------------
  // Traffic
  // ------------------------------------------------------------------

  task automatic register_access(input bit write, input logic [11:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    @(posedge reg_clk);
    csr_req   <= 1;
    csr_write <= write;
    csr_addr  <= address;
    csr_wdata <= write ? data : 'x;
    do @(posedge reg_clk); while (csr_ack !== 1'b1);
    read_data = csr_rdata;
    csr_req   <= 0;
    csr_write <= 'x;
    csr_addr  <= 'x;
    csr_wdata <= 'x;
    do @(posedge reg_clk); while (csr_ack !== 1'b0);
  endtask

  // Three streams in turn on both lanes, one whole symbol each, with
  // ramp 0 so that the unloaded weight memory is never read.
  task automatic send_symbols();
    for (int cycle = 0; cycle < 3 * SAMPLES; cycle++) begin
      @(posedge core_clk);
      fe_valid  <= 2'b11;
      fe_stream <= {2{2'(cycle % 3)}};
      fe_start  <= {2{cycle < 3}};
      fe_long   <= 2'b00;
      fe_i      <= {2{16'(cycle)}};
      fe_q      <= {2{16'(~cycle)}};
    end
    @(posedge core_clk);
    fe_valid  <= 2'b00;
    fe_stream <= 'x;
    fe_start  <= 'x;
    fe_long   <= 'x;
    fe_i      <= 'x;
    fe_q      <= 'x;
  endtask

  // Each stream's record holds one symbol, so the fourth return finds
  // it empty and is dropped.
  task automatic return_symbols();
    for (int symbol = 0; symbol < 4; symbol++) begin
      for (int index = 0; index < SUBCARRIERS; index++) begin
        @(posedge core_clk);
        fr_valid  <= 2'b11;
        fr_stream <= {2{2'(symbol % 3)}};
        fr_start  <= {2{index == 0}};
        fr_i      <= {2{16'(100 * symbol + index)}};
        fr_q      <= {2{16'(-index)}};
      end
      @(posedge core_clk);
      fr_valid  <= 2'b00;
      fr_stream <= 'x;
      fr_start  <= 'x;
      fr_i      <= 'x;
      fr_q      <= 'x;
      repeat (20) @(posedge core_clk);
    end
  endtask

  int fi_count [2];
  int fi_starts [2];
  int ce_count [2];
  int ce_starts [2];

  always @(posedge core_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      fi_count[lane]  += (fi_valid[lane] === 1'b1);
      fi_starts[lane] += (fi_valid[lane] === 1'b1 && fi_start[lane] === 1'b1);
      ce_count[lane]  += (ce_valid[lane] === 1'b1);
      ce_starts[lane] += (ce_valid[lane] === 1'b1 && ce_start[lane] === 1'b1);
    end
  end

  initial begin
    logic [31:0] data;
    wait (core_rst_n === 1'b1);
    repeat (10) @(posedge reg_clk);

    register_access(0, 12'h000, 'x, data);
    // Either revision; each revision's bench checks its own field.
    if ($isunknown(data) || data[31:8] !== 24'h525857 || !(data[7:0] inside {8'h01, 8'h02}))
      fail($sformatf("ID reads %h", data));
    register_access(1, 12'h004, SUBCARRIERS / 12, data);

    send_symbols();
    wait (fi_count[0] == 3 * 4096 && fi_count[1] == 3 * 4096);
    return_symbols();
    repeat (200) @(posedge core_clk);
    register_access(0, 12'h020, 'x, data);
    if (data !== 32'h0000_0001) fail($sformatf("DROPS_0 reads %h", data));

    // Each reset again, alone, with the gates closed after traffic
    core_rst_n = 0;
    #(RESET_TIME);
    core_rst_n = 1;
    repeat (2) @(posedge reg_clk);
    reg_rst_n = 0;
    #(RESET_TIME);
    reg_rst_n = 1;
    repeat (10) @(posedge reg_clk);
    register_access(0, 12'h004, 'x, data);
    if (data !== 32'd264) fail($sformatf("NPRB reads %0d after the core reset", data));

    // The burst must have reached every checked output
    for (int lane = 0; lane < 2; lane++) begin
      if (fi_starts[lane] != 3 || ce_count[lane] != 3 * SUBCARRIERS || ce_starts[lane] != 3)
        fail($sformatf("lane %0d issued %0d samples in %0d symbols and %0d subcarriers in %0d symbols",
                       lane, fi_count[lane], fi_starts[lane], ce_count[lane], ce_starts[lane]));
    end
    if (gates == 0) fail("no clock gate was watched");

    if (failures > 0) begin
      $error("four-state reset: %0d failures", failures);
    end else begin
      $display("four-state reset: control outputs known for %0.1f us, %0d clock gates open in reset", $realtime / 1000.0, gates);
      for (int lane = 0; lane < 2; lane++)
        $display("lane %0d: %0d samples in %0d symbols on fi, %0d subcarriers in %0d symbols on ce",
                 lane, fi_count[lane], fi_starts[lane], ce_count[lane], ce_starts[lane]);
    end
    $finish;
  end

  // A hung burst must end the run as a failure, not pass
  initial begin
    #40us;
    $error("four-state reset: traffic did not finish");
    $finish;
  end

endmodule

// --------------------------------------------------------------------
// Clock gate watch
// --------------------------------------------------------------------

module four_state_gate_watch (
  input wire clk,
  input wire enable,
  input wire gated_clk
);

  initial four_state_tb.count_gate();

  always @(negedge clk) begin
    if (four_state_tb.core_held && enable !== 1'b1)
      four_state_tb.fail($sformatf("%m: enable %b while reset is active", enable));
    if (four_state_tb.core_live && $isunknown(gated_clk))
      four_state_tb.fail($sformatf("%m: gated clock %b", gated_clk));
  end

endmodule

bind rxw_clock_gate four_state_gate_watch u_watch (.clk(clk), .enable(enable), .gated_clk(gated_clk));
