// ====================================================================
// rxw.v   Receive-windowing front end, top level
// ====================================================================

module rxw #(
    parameter LANES = 2
) (
    input  wire                 core_clk,
    input  wire                 reg_clk,
    input  wire                 core_rst_n,
    input  wire                 reg_rst_n,

    input  wire [LANES-1:0]     fe_valid,
    input  wire [2*LANES-1:0]   fe_stream,
    input  wire [LANES-1:0]     fe_start,
    input  wire [LANES-1:0]     fe_long,
    input  wire [16*LANES-1:0]  fe_i,
    input  wire [16*LANES-1:0]  fe_q,

    output wire [LANES-1:0]     fi_valid,
    output wire [2*LANES-1:0]   fi_stream,
    output wire [LANES-1:0]     fi_start,
    output wire [4*LANES-1:0]   fi_exp,
    output wire [16*LANES-1:0]  fi_i,
    output wire [16*LANES-1:0]  fi_q,

    input  wire [LANES-1:0]     fr_valid,
    input  wire [2*LANES-1:0]   fr_stream,
    input  wire [LANES-1:0]     fr_start,
    input  wire [4*LANES-1:0]   fr_exp,
    input  wire [16*LANES-1:0]  fr_i,
    input  wire [16*LANES-1:0]  fr_q,

    output wire [LANES-1:0]     ce_valid,
    output wire [2*LANES-1:0]   ce_stream,
    output wire [LANES-1:0]     ce_start,
    output wire [16*LANES-1:0]  ce_i,
    output wire [16*LANES-1:0]  ce_q,

    input  wire                 csr_req,
    input  wire                 csr_write,
    input  wire [11:0]          csr_addr,
    input  wire [31:0]          csr_wdata,
    output wire                 csr_ack,
    output wire [31:0]          csr_rdata,

    input  wire                 scan_en,
    input  wire                 test_mode,
    input  wire [15:0]          scan_in,
    output wire [15:0]          scan_out
);

    genvar lane;

    // ================================================================
    // Resets
    // ================================================================

    wire core_reset_n;
    wire reg_reset_n;

    rxw_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_n     (core_reset_n)
    );

    rxw_reset_sync u_reg_reset (
        .clk       (reg_clk),
        .rst_in_n  (reg_rst_n),
        .test_mode (test_mode),
        .rst_n     (reg_reset_n)
    );

    // scan chains are stitched after placement; the exponent input
    // is reserved for the final revision
    assign scan_out = 16'd0;

    wire unused_inputs;

    assign unused_inputs = &{1'b0, scan_in, fr_exp};

    // ================================================================
    // Registers
    // ================================================================

    wire [8:0]            nprb;
    wire [5:0]            slot_len;
    wire [7:0]            margin;
    wire [35:0]           thresholds;
    wire [3*LANES-1:0]    ramp_fixed;
    wire [9*LANES-1:0]    ramp_fixed_code;
    wire [399:0]          coefficients;
    wire [9*LANES-1:0]    decision;
    wire [27*LANES-1:0]   exceed_count;
    wire [24*LANES-1:0]   decisions_made;
    wire [16*LANES-1:0]   drop_count;
    wire [16*LANES-1:0]   overflow_count;
    wire [LANES-1:0]      weight_req;
    wire                  weight_write;
    wire [7:0]            weight_address;
    wire [31:0]           weight_wdata;
    wire [LANES-1:0]      weight_ack;
    wire [32*LANES-1:0]   weight_rdata;
    wire [LANES-1:0]      det_req;
    wire [9:0]            det_address;
    wire [LANES-1:0]      det_ack;
    wire [32*LANES-1:0]   det_rdata;

    rxw_csr #(
        .LANES (LANES)
    ) u_csr (
        .core_clk        (core_clk),
        .core_rst_n      (core_reset_n),
        .reg_clk         (reg_clk),
        .reg_rst_n       (reg_reset_n),
        .scan_en         (scan_en),
        .csr_req         (csr_req),
        .csr_write       (csr_write),
        .csr_addr        (csr_addr),
        .csr_wdata       (csr_wdata),
        .csr_ack         (csr_ack),
        .csr_rdata       (csr_rdata),
        .nprb            (nprb),
        .slot_len        (slot_len),
        .margin          (margin),
        .thresholds      (thresholds),
        .ramp_fixed      (ramp_fixed),
        .ramp_fixed_code (ramp_fixed_code),
        .coefficients    (coefficients),
        .decision        (decision),
        .exceed_count    (exceed_count),
        .decisions_made  (decisions_made),
        .drop_count      (drop_count),
        .overflow_count  (overflow_count),
        .weight_req      (weight_req),
        .weight_write    (weight_write),
        .weight_address  (weight_address),
        .weight_wdata    (weight_wdata),
        .weight_ack      (weight_ack),
        .weight_rdata    (weight_rdata),
        .det_req         (det_req),
        .det_address     (det_address),
        .det_ack         (det_ack),
        .det_rdata       (det_rdata)
    );

    // ================================================================
    // Lanes
    // ================================================================

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire        record_push;
            wire [1:0]  record_stream;
            wire [2:0]  record_code;
            wire        record_long;
            wire        out_last;
            wire        out_long;
            wire [8:0]  out_nprb;

            rxw_forward u_forward (
                .clk             (core_clk),
                .rst_n           (core_reset_n),
                .scan_en         (scan_en),
                .fe_valid        (fe_valid[lane]),
                .fe_stream       (fe_stream[2*lane+1:2*lane]),
                .fe_start        (fe_start[lane]),
                .fe_long         (fe_long[lane]),
                .fe_i            (fe_i[16*lane+15:16*lane]),
                .fe_q            (fe_q[16*lane+15:16*lane]),
                .fi_valid        (fi_valid[lane]),
                .fi_stream       (fi_stream[2*lane+1:2*lane]),
                .fi_start        (fi_start[lane]),
                .fi_exp          (fi_exp[4*lane+3:4*lane]),
                .fi_i            (fi_i[16*lane+15:16*lane]),
                .fi_q            (fi_q[16*lane+15:16*lane]),
                .ramp_fixed      (ramp_fixed[3*lane+2:3*lane]),
                .ramp_fixed_code (ramp_fixed_code[9*lane+8:9*lane]),
                .ramp_decision   (decision[9*lane+8:9*lane]),
                .record_push     (record_push),
                .record_stream   (record_stream),
                .record_code     (record_code),
                .record_long     (record_long),
                .weight_req      (weight_req[lane]),
                .weight_write    (weight_write),
                .weight_address  (weight_address),
                .weight_wdata    (weight_wdata),
                .weight_ack      (weight_ack[lane]),
                .weight_rdata    (weight_rdata[32*lane+31:32*lane])
            );

            rxw_compensator u_compensator (
                .clk            (core_clk),
                .rst_n          (core_reset_n),
                .scan_en        (scan_en),
                .fr_valid       (fr_valid[lane]),
                .fr_stream      (fr_stream[2*lane+1:2*lane]),
                .fr_start       (fr_start[lane]),
                .fr_i           (fr_i[16*lane+15:16*lane]),
                .fr_q           (fr_q[16*lane+15:16*lane]),
                .record_push    (record_push),
                .record_stream  (record_stream),
                .record_code    (record_code),
                .record_long    (record_long),
                .coefficients   (coefficients),
                .nprb           (nprb),
                .ce_valid       (ce_valid[lane]),
                .ce_stream      (ce_stream[2*lane+1:2*lane]),
                .ce_start       (ce_start[lane]),
                .ce_i           (ce_i[16*lane+15:16*lane]),
                .ce_q           (ce_q[16*lane+15:16*lane]),
                .ce_last        (out_last),
                .ce_long        (out_long),
                .ce_nprb        (out_nprb),
                .drop_count     (drop_count[16*lane+15:16*lane]),
                .overflow_count (overflow_count[16*lane+15:16*lane])
            );

            rxw_detector u_detector (
                .clk            (core_clk),
                .rst_n          (core_reset_n),
                .scan_en        (scan_en),
                .in_valid       (ce_valid[lane]),
                .in_stream      (ce_stream[2*lane+1:2*lane]),
                .in_first       (ce_start[lane]),
                .in_last        (out_last),
                .in_long        (out_long),
                .in_nprb        (out_nprb),
                .in_i           (ce_i[16*lane+15:16*lane]),
                .in_q           (ce_q[16*lane+15:16*lane]),
                .slot_len       (slot_len),
                .margin         (margin),
                .thresholds     (thresholds),
                .det_req        (det_req[lane]),
                .det_address    (det_address),
                .det_ack        (det_ack[lane]),
                .det_rdata      (det_rdata[32*lane+31:32*lane]),
                .decision       (decision[9*lane+8:9*lane]),
                .exceed_count   (exceed_count[27*lane+26:27*lane]),
                .decisions_made (decisions_made[24*lane+23:24*lane])
            );
        end
    endgenerate

endmodule
