// ====================================================================
// rxw_symbol_buffer.v   Stream rings, port scheduler, read gather
// ====================================================================

module rxw_symbol_buffer (
    input  wire          clk,
    input  wire          rst_n,

    input  wire          word_valid,
    input  wire [1:0]    word_stream,
    input  wire [10:0]   word_pointer,
    input  wire [127:0]  word_data,

    input  wire [2:0]    symbol_start,
    input  wire [2:0]    window_end,
    input  wire [32:0]   symbol_base,
    input  wire [8:0]    symbol_code,
    input  wire [2:0]    symbol_long,

    output wire [14:0]   ring_enable,
    output wire [14:0]   ring_write,
    output wire [119:0]  ring_address,
    output wire [127:0]  ring_write_data,
    input  wire [1919:0] ring_read_data,

    input  wire [2:0]    window_ready,
    input  wire [2:0]    main_release,
    input  wire [2:0]    extension_release,

    output wire [2:0]    prefetch_start,
    output wire [8:0]    prefetch_code,
    output wire [2:0]    prefetch_long,

    output reg  [2:0]    read_valid,
    output reg  [2:0]    read_extension,
    output reg  [383:0]  read_data
);

    // A ring word r of a stream lies in macro r / 256 of its group at
    // address r mod 256. The extension word of main word r is r + 1,024,
    // which is one macro lower at the same address.

    assign ring_write_data = word_data;

    genvar t;
    genvar m;
    generate
        for (t = 0; t < 3; t = t + 1) begin : g_stream

            wire        request_valid;
            wire        request_extension;
            wire [10:0] request_pointer;
            wire        write_here;
            wire        blocked;
            wire        grant;

            // The write has the port. A read that meets it in one macro
            // goes a cycle later and then sees the new word.
            assign write_here = word_valid && (word_stream == t);
            assign blocked = write_here && (word_pointer[10:8] == request_pointer[10:8]);
            assign grant = request_valid && !blocked;

            rxw_ring_reader u_reader (
                .clk               (clk),
                .rst_n             (rst_n),
                .symbol_start      (symbol_start[t]),
                .window_end        (window_end[t]),
                .symbol_base       (symbol_base[11*t+10:11*t]),
                .symbol_code       (symbol_code[3*t+2:3*t]),
                .symbol_long       (symbol_long[t]),
                .word_written      (write_here),
                .window_ready      (window_ready[t]),
                .main_release      (main_release[t]),
                .extension_release (extension_release[t]),
                .grant             (grant),
                .request_valid     (request_valid),
                .request_extension (request_extension),
                .request_pointer   (request_pointer),
                .prefetch_start    (prefetch_start[t]),
                .prefetch_code     (prefetch_code[3*t+2:3*t]),
                .prefetch_long     (prefetch_long[t])
            );

            // --------------------------------------------------------
            // Macro ports
            // --------------------------------------------------------

            for (m = 0; m < 5; m = m + 1) begin : g_macro
                wire write_hit;
                wire read_hit;

                assign write_hit = write_here && (word_pointer[10:8] == m);
                assign read_hit = grant && (request_pointer[10:8] == m);

                assign ring_enable[5*t+m] = write_hit || read_hit;
                assign ring_write[5*t+m] = write_hit;
                assign ring_address[8*(5*t+m)+7:8*(5*t+m)] = write_hit ? word_pointer[7:0] : request_pointer[7:0];
            end

            // --------------------------------------------------------
            // Read gather
            // --------------------------------------------------------

            reg         access_valid;
            reg         access_extension;
            reg  [4:0]  access_macro;
            reg         group_valid;
            reg         group_extension;
            reg  [127:0] group_data;

            always @(posedge clk) begin
                if (!rst_n) begin
                    access_valid <= 1'b0;
                    group_valid <= 1'b0;
                    read_valid[t] <= 1'b0;
                end else begin
                    access_valid <= grant;
                    group_valid <= access_valid;
                    read_valid[t] <= group_valid;
                end
            end

            always @(posedge clk) begin
                access_extension <= request_extension;
                access_macro <= {request_pointer[10:8] == 3'd4, request_pointer[10:8] == 3'd3,
                                 request_pointer[10:8] == 3'd2, request_pointer[10:8] == 3'd1,
                                 request_pointer[10:8] == 3'd0};
            end

            // group stage beside the stream's macros
            always @(posedge clk) begin
                group_extension <= access_extension;
                group_data <= ({128{access_macro[0]}} & ring_read_data[640*t+127:640*t])
                            | ({128{access_macro[1]}} & ring_read_data[640*t+255:640*t+128])
                            | ({128{access_macro[2]}} & ring_read_data[640*t+383:640*t+256])
                            | ({128{access_macro[3]}} & ring_read_data[640*t+511:640*t+384])
                            | ({128{access_macro[4]}} & ring_read_data[640*t+639:640*t+512]);
            end

            // stream stage in front of the window engine
            always @(posedge clk) begin
                read_extension[t] <= group_extension;
                read_data[128*t+127:128*t] <= group_data;
            end

        end
    endgenerate

endmodule
