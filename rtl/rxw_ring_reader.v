// ====================================================================
// rxw_ring_reader.v   Read sequencer of one stream's ring
// ====================================================================

module rxw_ring_reader (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        symbol_start,
    input  wire        window_end,
    input  wire [10:0] symbol_base,
    input  wire [2:0]  symbol_code,
    input  wire        symbol_long,
    input  wire        word_written,

    input  wire        window_ready,
    input  wire        main_release,
    input  wire        extension_release,

    input  wire        grant,
    output reg         request_valid,
    output reg         request_extension,
    output reg  [10:0] request_pointer,

    output reg         prefetch_start,
    output reg  [2:0]  prefetch_code,
    output reg         prefetch_long
);

    localparam IDLE     = 2'd0;
    localparam PREFETCH = 2'd1;
    localparam RUN      = 2'd2;

    reg  [1:0]  state;
    reg         taken;
    reg  [10:0] written;
    reg  [10:0] main_pointer;
    reg  [10:0] extension_pointer;
    reg  [10:0] main_count;
    reg  [5:0]  extension_count;
    reg  [3:0]  extension_sixteenths;
    reg  [1:0]  main_credit;
    reg  [1:0]  extension_credit;

    wire        busy;
    wire        begin_symbol;
    wire        load;
    wire        extension_written;
    wire        extension_ok;
    wire        main_ok;
    wire        take_extension;
    wire        take_main;
    wire [3:0]  code_sixteenths;

    assign busy = (state != IDLE);

    // Start once four words of an untaken symbol are in the ring. The
    // window never runs more than three main words ahead before its end,
    // so main reads need no check against the write pointer.
    assign begin_symbol = !busy && window_ready && !taken && (written[10:2] != 9'd0) && !symbol_start;

    // ramp length in units of 16 samples (four extension words)
    assign code_sixteenths = (symbol_code == 3'd0) ? 4'd0 :
                             (symbol_code == 3'd1) ? 4'd1 :
                             (symbol_code == 3'd2) ? 4'd2 :
                             (symbol_code == 3'd3) ? 4'd4 : 4'd8;

    // An extension word may be read once its write is done, which the word
    // count of the symbol tells until the window end makes all of it safe.
    assign extension_written = (state == RUN) || (written[10] && (written[5:0] > extension_count));

    assign load = !request_valid || grant;
    assign extension_ok = busy && (extension_count != {extension_sixteenths, 2'd0}) && (extension_credit != 2'd0) && extension_written;
    assign main_ok = busy && !main_count[10] && (main_credit != 2'd0);
    assign take_extension = load && extension_ok;
    assign take_main = load && !extension_ok && main_ok;

    // ----------------------------------------------------------------
    // Symbol state
    // ----------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            taken <= 1'b0;
            written <= 11'd0;
            prefetch_start <= 1'b0;
        end else begin
            prefetch_start <= begin_symbol;

            if (symbol_start) begin
                written <= 11'd0;
            end else if (word_written) begin
                written <= written + 11'd1;
            end

            if (symbol_start) begin
                taken <= 1'b0;
            end else if (begin_symbol) begin
                taken <= 1'b1;
            end

            case (state)
                IDLE: begin
                    if (begin_symbol) begin
                        state <= PREFETCH;
                    end
                end
                PREFETCH: begin
                    if (symbol_start) begin
                        state <= IDLE;
                    end else if (window_end) begin
                        state <= RUN;
                    end
                end
                default: begin
                    if (main_count[10] && !request_valid) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (begin_symbol) begin
            prefetch_code <= symbol_code;
            prefetch_long <= symbol_long;
        end
    end

    // ----------------------------------------------------------------
    // Pointers and credits
    // ----------------------------------------------------------------

    always @(posedge clk) begin
        if (begin_symbol) begin
            main_pointer <= symbol_base;
            extension_pointer <= (symbol_base >= 11'd256) ? symbol_base - 11'd256 : symbol_base + 11'd1024;
            main_count <= 11'd0;
            extension_count <= 6'd0;
            extension_sixteenths <= code_sixteenths;
            main_credit <= 2'd2;
            extension_credit <= 2'd2;
        end else begin
            if (take_main) begin
                main_pointer <= (main_pointer == 11'd1279) ? 11'd0 : main_pointer + 11'd1;
                main_count <= main_count + 11'd1;
            end

            if (take_extension) begin
                extension_pointer <= (extension_pointer == 11'd1279) ? 11'd0 : extension_pointer + 11'd1;
                extension_count <= extension_count + 6'd1;
            end

            main_credit <= main_credit - {1'b0, take_main} + {1'b0, main_release && busy};
            extension_credit <= extension_credit - {1'b0, take_extension} + {1'b0, extension_release && busy};
        end
    end

    // ----------------------------------------------------------------
    // Request register
    // ----------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else if (state == PREFETCH && symbol_start) begin
            request_valid <= 1'b0;
        end else if (load) begin
            request_valid <= take_extension || take_main;
        end
    end

    always @(posedge clk) begin
        if (take_extension) begin
            request_extension <= 1'b1;
            request_pointer <= extension_pointer;
        end else if (take_main) begin
            request_extension <= 1'b0;
            request_pointer <= main_pointer;
        end
    end

endmodule
