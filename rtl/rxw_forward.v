// ====================================================================
// rxw_forward.v   Forward path of one lane, front end to FFT
// ====================================================================

module rxw_forward (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        fe_valid,
    input  wire [1:0]  fe_stream,
    input  wire        fe_start,
    input  wire        fe_long,
    input  wire [15:0] fe_i,
    input  wire [15:0] fe_q,

    output wire        fi_valid,
    output wire [1:0]  fi_stream,
    output wire        fi_start,
    output wire [3:0]  fi_exp,
    output wire [15:0] fi_i,
    output wire [15:0] fi_q,

    input  wire [2:0]  ramp_fixed,
    input  wire [8:0]  ramp_fixed_code,
    input  wire [8:0]  ramp_decision,

    output wire        record_push,
    output wire [1:0]  record_stream,
    output wire [2:0]  record_code,
    output wire        record_long,

    input  wire        weight_req,
    input  wire        weight_write,
    input  wire [7:0]  weight_address,
    input  wire [31:0] weight_wdata,
    output wire        weight_ack,
    output wire [31:0] weight_rdata
);

    // ----------------------------------------------------------------
    // Ingress
    // ----------------------------------------------------------------

    wire          word_valid;
    wire [1:0]    word_stream;
    wire [10:0]   word_pointer;
    wire [127:0]  word_data;
    wire [2:0]    symbol_start;
    wire [2:0]    window_end;
    wire [32:0]   symbol_base;
    wire [8:0]    symbol_code;
    wire [2:0]    symbol_long;

    rxw_ingress u_ingress (
        .clk             (clk),
        .rst_n           (rst_n),
        .fe_valid        (fe_valid),
        .fe_stream       (fe_stream),
        .fe_start        (fe_start),
        .fe_long         (fe_long),
        .fe_i            (fe_i),
        .fe_q            (fe_q),
        .ramp_fixed      (ramp_fixed),
        .ramp_fixed_code (ramp_fixed_code),
        .ramp_decision   (ramp_decision),
        .word_valid      (word_valid),
        .word_stream     (word_stream),
        .word_pointer    (word_pointer),
        .word_data       (word_data),
        .symbol_start    (symbol_start),
        .window_end      (window_end),
        .symbol_base     (symbol_base),
        .symbol_code     (symbol_code),
        .symbol_long     (symbol_long)
    );

    // ----------------------------------------------------------------
    // Symbol buffer and ring macros
    // ----------------------------------------------------------------

    wire [14:0]   ring_enable;
    wire [14:0]   ring_write;
    wire [119:0]  ring_address;
    wire [127:0]  ring_write_data;
    wire [1919:0] ring_read_data;
    wire [2:0]    window_ready;
    wire [2:0]    main_release;
    wire [2:0]    extension_release;
    wire [2:0]    prefetch_start;
    wire [8:0]    prefetch_code;
    wire [2:0]    prefetch_long;
    wire [2:0]    read_valid;
    wire [2:0]    read_extension;
    wire [383:0]  read_data;

    rxw_symbol_buffer u_buffer (
        .clk               (clk),
        .rst_n             (rst_n),
        .word_valid        (word_valid),
        .word_stream       (word_stream),
        .word_pointer      (word_pointer),
        .word_data         (word_data),
        .symbol_start      (symbol_start),
        .window_end        (window_end),
        .symbol_base       (symbol_base),
        .symbol_code       (symbol_code),
        .symbol_long       (symbol_long),
        .ring_enable       (ring_enable),
        .ring_write        (ring_write),
        .ring_address      (ring_address),
        .ring_write_data   (ring_write_data),
        .ring_read_data    (ring_read_data),
        .window_ready      (window_ready),
        .main_release      (main_release),
        .extension_release (extension_release),
        .prefetch_start    (prefetch_start),
        .prefetch_code     (prefetch_code),
        .prefetch_long     (prefetch_long),
        .read_valid        (read_valid),
        .read_extension    (read_extension),
        .read_data         (read_data)
    );

    // macro 5t+m is ring block m of stream t
    genvar k;
    generate
        for (k = 0; k < 15; k = k + 1) begin : g_ring
            rxw_sram_256x128 u_ring (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .enable     (ring_enable[k]),
                .write      (ring_write[k]),
                .address    (ring_address[8*k+7:8*k]),
                .write_data (ring_write_data),
                .read_data  (ring_read_data[128*k+127:128*k])
            );
        end
    endgenerate

    // ----------------------------------------------------------------
    // Window engines and weight memory
    // ----------------------------------------------------------------

    wire          weight_enable;
    wire          weight_write_enable;
    wire [7:0]    weight_macro_address;
    wire [31:0]   weight_write_data;
    wire [31:0]   weight_read_data;
    wire [2:0]    launch_request;
    wire [2:0]    launch_release;
    wire [95:0]   launch_sample;
    wire [11:0]   launch_exponent;
    wire [8:0]    launched_code;
    wire [2:0]    launched_long;

    rxw_window u_window (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .symbol_start        (symbol_start),
        .window_end          (window_end),
        .prefetch_start      (prefetch_start),
        .prefetch_code       (prefetch_code),
        .prefetch_long       (prefetch_long),
        .read_valid          (read_valid),
        .read_extension      (read_extension),
        .read_data           (read_data),
        .window_ready        (window_ready),
        .main_release        (main_release),
        .extension_release   (extension_release),
        .weight_enable       (weight_enable),
        .weight_write        (weight_write_enable),
        .weight_address      (weight_macro_address),
        .weight_write_data   (weight_write_data),
        .weight_read_data    (weight_read_data),
        .register_request    (weight_req),
        .register_write      (weight_write),
        .register_address    (weight_address),
        .register_write_data (weight_wdata),
        .register_ack        (weight_ack),
        .register_read_data  (weight_rdata),
        .launch_request      (launch_request),
        .launch_release     (launch_release),
        .launch_sample       (launch_sample),
        .launch_exponent     (launch_exponent),
        .record_code         (launched_code),
        .record_long         (launched_long)
    );

    rxw_sram_256x32 u_weight (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .enable     (weight_enable),
        .write      (weight_write_enable),
        .address    (weight_macro_address),
        .write_data (weight_write_data),
        .read_data  (weight_read_data)
    );

    // ----------------------------------------------------------------
    // Issue
    // ----------------------------------------------------------------

    rxw_issue u_issue (
        .clk             (clk),
        .rst_n           (rst_n),
        .launch_request  (launch_request),
        .launch_release (launch_release),
        .launch_sample   (launch_sample),
        .launch_exponent (launch_exponent),
        .record_code     (launched_code),
        .record_long     (launched_long),
        .fi_valid        (fi_valid),
        .fi_stream       (fi_stream),
        .fi_start        (fi_start),
        .fi_exp          (fi_exp),
        .fi_i            (fi_i),
        .fi_q            (fi_q),
        .record_push     (record_push),
        .record_stream   (record_stream),
        .record_code_out (record_code),
        .record_long_out (record_long)
    );

endmodule
