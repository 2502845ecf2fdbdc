// ====================================================================
// rxw_sram_256x32.v   256x32 single-port SRAM with own clock gate
// ====================================================================

module rxw_sram_256x32 (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         enable,
    input  wire         write,
    input  wire [7:0]   address,
    input  wire [31:0]  write_data,
    output wire [31:0]  read_data
);

    wire gated_clk;

    // clock only on access; reset holds the gate open
    rxw_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    fakeram7_256x32 u_ram (
        .clk     (gated_clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
