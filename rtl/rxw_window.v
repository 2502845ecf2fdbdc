// ====================================================================
// rxw_window.v   Window engines and weight memory port of a lane
// ====================================================================

module rxw_window (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [2:0]   symbol_start,
    input  wire [2:0]   window_end,

    input  wire [2:0]   prefetch_start,
    input  wire [8:0]   prefetch_code,
    input  wire [2:0]   prefetch_long,

    input  wire [2:0]   read_valid,
    input  wire [2:0]   read_extension,
    input  wire [383:0] read_data,

    output wire [2:0]   window_ready,
    output wire [2:0]   main_release,
    output wire [2:0]   extension_release,

    output wire         weight_enable,
    output wire         weight_write,
    output wire [7:0]   weight_address,
    output wire [31:0]  weight_write_data,
    input  wire [31:0]  weight_read_data,

    input  wire         register_request,
    input  wire         register_write,
    input  wire [7:0]   register_address,
    input  wire [31:0]  register_write_data,
    output reg          register_ack,
    output reg  [31:0]  register_read_data,

    output wire [2:0]   launch_request,
    input  wire [2:0]   launch_release,
    output wire [95:0]  launch_sample,
    output wire [11:0]  launch_exponent,
    output wire [8:0]   record_code,
    output wire [2:0]   record_long
);

    // ----------------------------------------------------------------
    // Weight port arbiter
    // ----------------------------------------------------------------

    wire [2:0]  stream_request;
    wire [20:0] stream_address;
    wire [2:0]  stream_grant;
    wire        register_grant;
    wire        register_pending;

    reg         register_taken;
    reg  [3:0]  access_owner;
    reg  [2:0]  data_owner;

    // The engine goes first and a register access takes a free cycle.
    assign stream_grant[0] = stream_request[0];
    assign stream_grant[1] = stream_request[1] && !stream_request[0];
    assign stream_grant[2] = stream_request[2] && !stream_request[1] && !stream_request[0];
    assign register_pending = register_request && !register_taken;
    assign register_grant = register_pending && (stream_request == 3'd0);

    assign weight_enable = (stream_request != 3'd0) || register_pending;
    assign weight_write = register_grant && register_write;
    assign weight_address = ({8{stream_grant[0]}} & {1'b0, stream_address[6:0]})
                          | ({8{stream_grant[1]}} & {1'b0, stream_address[13:7]})
                          | ({8{stream_grant[2]}} & {1'b0, stream_address[20:14]})
                          | ({8{register_grant}} & register_address);
    assign weight_write_data = register_write_data;

    // The request stays high in the acknowledge cycle and drops after it.
    always @(posedge clk) begin
        if (!rst_n) begin
            register_taken <= 1'b0;
            access_owner <= 4'd0;
            data_owner <= 3'd0;
            register_ack <= 1'b0;
        end else begin
            if (register_grant) begin
                register_taken <= 1'b1;
            end else if (register_ack) begin
                register_taken <= 1'b0;
            end

            access_owner <= {register_grant, stream_grant};
            data_owner <= access_owner[2:0];
            register_ack <= access_owner[3];
        end
    end

    // read data register, shared by the streams and the register port
    always @(posedge clk) begin
        if (access_owner != 4'd0) begin
            register_read_data <= weight_read_data;
        end
    end

    // ----------------------------------------------------------------
    // Stream engines
    // ----------------------------------------------------------------

    genvar t;
    generate
        for (t = 0; t < 3; t = t + 1) begin : g_stream
            rxw_window_stream u_stream (
                .clk               (clk),
                .rst_n             (rst_n),
                .scan_en           (scan_en),
                .symbol_start      (symbol_start[t]),
                .window_end        (window_end[t]),
                .prefetch_start    (prefetch_start[t]),
                .prefetch_code     (prefetch_code[3*t+2:3*t]),
                .prefetch_long     (prefetch_long[t]),
                .read_valid        (read_valid[t]),
                .read_extension    (read_extension[t]),
                .read_data         (read_data[128*t+127:128*t]),
                .window_ready      (window_ready[t]),
                .main_release      (main_release[t]),
                .extension_release (extension_release[t]),
                .weight_request    (stream_request[t]),
                .weight_address    (stream_address[7*t+6:7*t]),
                .weight_grant      (stream_grant[t]),
                .weight_valid      (data_owner[t]),
                .weight_data       (register_read_data),
                .launch_request    (launch_request[t]),
                .launch_release   (launch_release[t]),
                .launch_sample     (launch_sample[32*t+31:32*t]),
                .launch_exponent   (launch_exponent[4*t+3:4*t]),
                .record_code       (record_code[3*t+2:3*t]),
                .record_long       (record_long[t])
            );
        end
    endgenerate

endmodule
