// ====================================================================
// rxw_window_stream.v   Window engine and launch stage of one stream
// ====================================================================

module rxw_window_stream (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         symbol_start,
    input  wire         window_end,

    input  wire         prefetch_start,
    input  wire [2:0]   prefetch_code,
    input  wire         prefetch_long,

    input  wire         read_valid,
    input  wire         read_extension,
    input  wire [127:0] read_data,

    output wire         window_ready,
    output reg          main_release,
    output reg          extension_release,

    output reg          weight_request,
    output reg  [6:0]   weight_address,
    input  wire         weight_grant,
    input  wire         weight_valid,
    input  wire [31:0]  weight_data,

    output wire         launch_request,
    input  wire         launch_release,
    output reg  [31:0]  launch_sample,
    output reg  [3:0]   launch_exponent,
    output reg  [2:0]   record_code,
    output reg          record_long
);

    localparam IDLE     = 2'd0;
    localparam PREFETCH = 2'd1;
    localparam LAUNCHED = 2'd2;

    // block exponent, zero in this revision
    wire [3:0] exponent;

    assign exponent = 4'd0;

    // ----------------------------------------------------------------
    // Symbol state
    // ----------------------------------------------------------------

    reg  [1:0]  state;
    reg  [2:0]  settle;
    reg         end_seen;
    reg  [12:0] sample_index;
    reg  [2:0]  reserved;
    reg  [2:0]  filled;

    wire        flush;
    wire        running;
    wire        issue;

    // A new symbol start abandons a symbol whose window has not ended.
    // Reads and weights still in flight arrive within four cycles and are
    // dropped while idle.
    assign flush = symbol_start && ((state == PREFETCH && !end_seen) || prefetch_start);
    assign running = (state == PREFETCH) || (state == LAUNCHED);

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            settle <= 3'd0;
            end_seen <= 1'b0;
        end else if (flush) begin
            state <= IDLE;
            settle <= 3'd4;
            end_seen <= 1'b0;
        end else begin
            if (settle != 3'd0) begin
                settle <= settle - 3'd1;
            end

            case (state)
                IDLE: begin
                    if (prefetch_start) begin
                        state <= PREFETCH;
                    end
                end
                PREFETCH: begin
                    if (launch_release) begin
                        state <= LAUNCHED;
                        end_seen <= 1'b0;
                    end else if (window_end) begin
                        end_seen <= 1'b1;
                    end
                end
                default: begin
                    if (sample_index[12] && reserved == 3'd0) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (prefetch_start) begin
            record_code <= prefetch_code;
            record_long <= prefetch_long;
        end
    end

    assign window_ready = (state == IDLE) && (settle == 3'd0);
    assign launch_request = (state == PREFETCH) && end_seen && (filled != 3'd0);

    // ----------------------------------------------------------------
    // Datapath clock
    // ----------------------------------------------------------------

    wire datapath_clk;

    rxw_clock_gate u_gate (
        .clk         (clk),
        .enable      (running | prefetch_start | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (datapath_clk)
    );

    // ----------------------------------------------------------------
    // Ramp
    // ----------------------------------------------------------------

    // ramp length in units of 16 samples
    reg  [3:0]  ramp_sixteenths;
    wire [3:0]  code_sixteenths;
    wire [7:0]  ramp_last;
    wire [6:0]  weight_base;

    assign code_sixteenths = (prefetch_code == 3'd0) ? 4'd0 :
                             (prefetch_code == 3'd1) ? 4'd1 :
                             (prefetch_code == 3'd2) ? 4'd2 :
                             (prefetch_code == 3'd3) ? 4'd4 : 4'd8;

    always @(posedge clk) begin
        if (prefetch_start) begin
            ramp_sixteenths <= code_sixteenths;
        end
    end

    // eight weight words per 16 samples, the ramps stored in code order
    assign ramp_last = {ramp_sixteenths, 4'd0} - 8'd1;
    assign weight_base = {ramp_sixteenths - 4'd1, 3'd0};

    // ----------------------------------------------------------------
    // Main and extension words
    // ----------------------------------------------------------------

    reg  [127:0] main_entry0;
    reg  [127:0] main_entry1;
    reg          main_write_slot;
    reg          main_read_slot;
    reg  [1:0]   main_count;
    reg  [127:0] extension_entry0;
    reg  [127:0] extension_entry1;
    reg          extension_write_slot;
    reg          extension_read_slot;
    reg  [1:0]   extension_count;

    wire         push_main;
    wire         push_extension;
    wire         pop_main;
    wire         pop_extension;

    assign push_main = read_valid && !read_extension && running;
    assign push_extension = read_valid && read_extension && running;

    always @(posedge datapath_clk) begin
        if (push_main && !main_write_slot) begin
            main_entry0 <= read_data;
        end
        if (push_main && main_write_slot) begin
            main_entry1 <= read_data;
        end
        if (push_extension && !extension_write_slot) begin
            extension_entry0 <= read_data;
        end
        if (push_extension && extension_write_slot) begin
            extension_entry1 <= read_data;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || flush || prefetch_start) begin
            main_write_slot <= 1'b0;
            main_read_slot <= 1'b0;
            main_count <= 2'd0;
            extension_write_slot <= 1'b0;
            extension_read_slot <= 1'b0;
            extension_count <= 2'd0;
        end else begin
            main_write_slot <= main_write_slot ^ push_main;
            main_read_slot <= main_read_slot ^ pop_main;
            main_count <= main_count + {1'b0, push_main} - {1'b0, pop_main};
            extension_write_slot <= extension_write_slot ^ push_extension;
            extension_read_slot <= extension_read_slot ^ pop_extension;
            extension_count <= extension_count + {1'b0, push_extension} - {1'b0, pop_extension};
        end
    end

    // ----------------------------------------------------------------
    // Weights
    // ----------------------------------------------------------------

    reg  [31:0] weight_entry0;
    reg  [31:0] weight_entry1;
    reg         weight_write_slot;
    reg         weight_read_slot;
    reg  [1:0]  weight_count;
    reg  [1:0]  weight_credit;
    reg  [6:0]  weight_index;

    wire        weight_load;
    wire        weight_take;
    wire        push_weight;
    wire        pop_weight;

    assign weight_load = !weight_request || weight_grant;
    assign weight_take = weight_load && running && (weight_index != {ramp_sixteenths, 3'd0}) && (weight_credit != 2'd0);
    assign push_weight = weight_valid && running;

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            weight_request <= 1'b0;
        end else if (weight_load) begin
            weight_request <= weight_take;
        end
    end

    always @(posedge clk) begin
        if (weight_take) begin
            weight_address <= weight_base + {1'b0, weight_index[5:0]};
        end
    end

    always @(posedge clk) begin
        if (prefetch_start) begin
            weight_index <= 7'd0;
            weight_credit <= 2'd2;
        end else begin
            if (weight_take) begin
                weight_index <= weight_index + 7'd1;
            end
            weight_credit <= weight_credit - {1'b0, weight_take} + {1'b0, pop_weight};
        end
    end

    always @(posedge datapath_clk) begin
        if (push_weight && !weight_write_slot) begin
            weight_entry0 <= weight_data;
        end
        if (push_weight && weight_write_slot) begin
            weight_entry1 <= weight_data;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || flush || prefetch_start) begin
            weight_write_slot <= 1'b0;
            weight_read_slot <= 1'b0;
            weight_count <= 2'd0;
        end else begin
            weight_write_slot <= weight_write_slot ^ push_weight;
            weight_read_slot <= weight_read_slot ^ pop_weight;
            weight_count <= weight_count + {1'b0, push_weight} - {1'b0, pop_weight};
        end
    end

    // ----------------------------------------------------------------
    // Sample sequencer
    // ----------------------------------------------------------------

    reg          fold;
    wire [127:0] main_head;
    wire [127:0] extension_head;
    wire [31:0]  weight_head;
    wire [31:0]  main_sample;
    wire [31:0]  extension_sample;
    wire [15:0]  weight;

    assign issue = running && !sample_index[12] && (main_count != 2'd0)
                && (!fold || (extension_count != 2'd0 && weight_count != 2'd0))
                && !reserved[2];

    assign pop_main = issue && (sample_index[1:0] == 2'd3);
    assign pop_extension = pop_main && fold;
    assign pop_weight = issue && fold && sample_index[0];

    assign main_head = main_read_slot ? main_entry1 : main_entry0;
    assign extension_head = extension_read_slot ? extension_entry1 : extension_entry0;
    assign weight_head = weight_read_slot ? weight_entry1 : weight_entry0;

    assign main_sample = (sample_index[1:0] == 2'd0) ? main_head[31:0] :
                         (sample_index[1:0] == 2'd1) ? main_head[63:32] :
                         (sample_index[1:0] == 2'd2) ? main_head[95:64] : main_head[127:96];

    // Outside the ramp the weight is 0 and the extension is the main
    // sample itself, so the fold passes x[S+n] through unchanged.
    assign extension_sample = !fold ? main_sample :
                              (sample_index[1:0] == 2'd0) ? extension_head[31:0] :
                              (sample_index[1:0] == 2'd1) ? extension_head[63:32] :
                              (sample_index[1:0] == 2'd2) ? extension_head[95:64] : extension_head[127:96];

    assign weight = !fold ? 16'd0 : (sample_index[0] ? weight_head[31:16] : weight_head[15:0]);

    // fold covers samples below the ramp length
    always @(posedge clk) begin
        if (prefetch_start) begin
            sample_index <= 13'd0;
            fold <= (code_sixteenths != 4'd0);
        end else if (issue) begin
            sample_index <= sample_index + 13'd1;
            if (sample_index[7:0] == ramp_last) begin
                fold <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            main_release <= 1'b0;
            extension_release <= 1'b0;
        end else begin
            main_release <= pop_main;
            extension_release <= pop_extension;
        end
    end

    // ----------------------------------------------------------------
    // Fold
    // ----------------------------------------------------------------

    reg         folding1;
    reg         folding2;
    wire [31:0] folded_sample;

    rxw_fold u_fold (
        .clk              (datapath_clk),
        .main_sample      (main_sample),
        .extension_sample (extension_sample),
        .weight           (weight),
        .folded_sample    (folded_sample)
    );

    always @(posedge clk) begin
        if (!rst_n || flush) begin
            folding1 <= 1'b0;
            folding2 <= 1'b0;
        end else begin
            folding1 <= issue;
            folding2 <= folding1;
        end
    end

    // ----------------------------------------------------------------
    // Output queue and launch stage
    // ----------------------------------------------------------------

    reg  [31:0] queue0;
    reg  [31:0] queue1;
    reg  [31:0] queue2;
    reg  [31:0] queue3;
    reg  [1:0]  queue_write;
    reg  [1:0]  queue_read;

    wire [31:0] queue_head;

    always @(posedge datapath_clk) begin
        if (folding2) begin
            case (queue_write)
                2'd0: queue0 <= folded_sample;
                2'd1: queue1 <= folded_sample;
                2'd2: queue2 <= folded_sample;
                default: queue3 <= folded_sample;
            endcase
        end
    end

    // samples issued and not yet released
    always @(posedge clk) begin
        if (!rst_n || flush || prefetch_start) begin
            reserved <= 3'd0;
            filled <= 3'd0;
            queue_write <= 2'd0;
            queue_read <= 2'd0;
        end else begin
            reserved <= reserved + {2'd0, issue} - {2'd0, launch_release};
            filled <= filled + {2'd0, folding2} - {2'd0, launch_release};
            queue_write <= queue_write + {1'b0, folding2};
            queue_read <= queue_read + {1'b0, launch_release};
        end
    end

    assign queue_head = (queue_read == 2'd0) ? queue0 :
                        (queue_read == 2'd1) ? queue1 :
                        (queue_read == 2'd2) ? queue2 : queue3;

    // exponent stage, a shift by the block exponent
    always @(posedge datapath_clk) begin
        if (launch_release) begin
            launch_sample <= {$signed(queue_head[31:16]) >>> exponent, $signed(queue_head[15:0]) >>> exponent};
            launch_exponent <= exponent;
        end
    end

endmodule
