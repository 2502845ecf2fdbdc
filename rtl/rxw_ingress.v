// ====================================================================
// rxw_ingress.v   Input registers, symbol framing, word assembly
// ====================================================================

module rxw_ingress (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         fe_valid,
    input  wire [1:0]   fe_stream,
    input  wire         fe_start,
    input  wire         fe_long,
    input  wire [15:0]  fe_i,
    input  wire [15:0]  fe_q,

    input  wire [2:0]   ramp_fixed,
    input  wire [8:0]   ramp_fixed_code,
    input  wire [8:0]   ramp_decision,

    output reg          word_valid,
    output reg  [1:0]   word_stream,
    output reg  [10:0]  word_pointer,
    output reg  [127:0] word_data,

    output reg  [2:0]   symbol_start,
    output reg  [2:0]   window_end,
    output wire [32:0]  symbol_base,
    output wire [8:0]   symbol_code,
    output wire [2:0]   symbol_long
);

    // ----------------------------------------------------------------
    // Input registers
    // ----------------------------------------------------------------

    reg         input_valid;
    reg  [1:0]  input_stream;
    reg         input_start;
    reg         input_long;
    reg  [31:0] input_sample;
    reg  [8:0]  input_code;

    wire [8:0]  effective_code;

    // ramp code sampled on the same edge as the sample
    assign effective_code[2:0] = ramp_fixed[0] ? ramp_fixed_code[2:0] : ramp_decision[2:0];
    assign effective_code[5:3] = ramp_fixed[1] ? ramp_fixed_code[5:3] : ramp_decision[5:3];
    assign effective_code[8:6] = ramp_fixed[2] ? ramp_fixed_code[8:6] : ramp_decision[8:6];

    always @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= fe_valid;
        end
    end

    always @(posedge clk) begin
        input_stream <= fe_stream;
        input_start <= fe_start;
        input_long <= fe_long;
        input_sample <= {fe_q, fe_i};
        input_code <= effective_code;
    end

    // ----------------------------------------------------------------
    // Per-stream framing and assembly
    // ----------------------------------------------------------------

    wire [2:0]   word_done;
    wire [32:0]  word_pointers;
    wire [287:0] holdings;

    genvar t;
    generate
        for (t = 0; t < 3; t = t + 1) begin : g_stream

            reg         active;
            reg  [12:0] position;
            reg         long_prefix;
            reg  [2:0]  code;
            reg  [10:0] base;
            reg  [10:0] next_base;
            reg  [10:0] write_pointer;
            reg  [95:0] holding;

            wire        hit;
            wire        start_hit;
            wire        sample_hit;
            wire        stored;
            wire        last;
            wire [12:0] window_last;
            wire [12:0] window_length;
            wire [10:0] advanced_base;

            assign hit = input_valid && (input_stream == t);
            assign start_hit = hit && input_start;
            assign sample_hit = hit && !input_start && active;

            // ramp length added to the window's last sample
            assign window_length = (code == 3'd0) ? 13'd0 :
                                   (code == 3'd1) ? 13'd16 :
                                   (code == 3'd2) ? 13'd32 :
                                   (code == 3'd3) ? 13'd64 : 13'd128;

            assign window_last = (long_prefix ? 13'd4511 : 13'd4255) + window_length;
            assign stored = long_prefix ? (position >= 13'd416) : (position >= 13'd160);
            assign last = long_prefix ? (position == 13'd4639) : (position == 13'd4383);

            // the next symbol's ring space follows this one's 1,056 words
            assign advanced_base = (base >= 11'd224) ? base - 11'd224 : base + 11'd1056;

            always @(posedge clk) begin
                if (!rst_n) begin
                    active <= 1'b0;
                    next_base <= 11'd0;
                end else begin
                    if (start_hit) begin
                        active <= 1'b1;
                    end else if (sample_hit && last) begin
                        active <= 1'b0;
                    end

                    if (sample_hit && position == window_last) begin
                        next_base <= advanced_base;
                    end
                end
            end

            // symbol fields
            always @(posedge clk) begin
                if (start_hit) begin
                    position <= 13'd1;
                    long_prefix <= input_long;
                    code <= input_code[3*t+2:3*t];
                    base <= next_base;
                end else if (sample_hit) begin
                    position <= position + 13'd1;
                end
            end

            // ring word pointer
            always @(posedge clk) begin
                if (start_hit) begin
                    write_pointer <= next_base;
                end else if (sample_hit && stored && position[1:0] == 2'd3) begin
                    write_pointer <= (write_pointer == 11'd1279) ? 11'd0 : write_pointer + 11'd1;
                end
            end

            // three held samples, the fourth completes the word
            always @(posedge clk) begin
                if (sample_hit && stored && position[1:0] == 2'd0) begin
                    holding[31:0] <= input_sample;
                end
                if (sample_hit && stored && position[1:0] == 2'd1) begin
                    holding[63:32] <= input_sample;
                end
                if (sample_hit && stored && position[1:0] == 2'd2) begin
                    holding[95:64] <= input_sample;
                end
            end

            assign word_done[t] = sample_hit && stored && position[1:0] == 2'd3;
            assign word_pointers[11*t+10:11*t] = write_pointer;
            assign holdings[96*t+95:96*t] = holding;

            // window end and symbol start pulses
            always @(posedge clk) begin
                if (!rst_n) begin
                    symbol_start[t] <= 1'b0;
                    window_end[t] <= 1'b0;
                end else begin
                    symbol_start[t] <= start_hit;
                    window_end[t] <= sample_hit && position == window_last;
                end
            end

            assign symbol_base[11*t+10:11*t] = base;
            assign symbol_code[3*t+2:3*t] = code;
            assign symbol_long[t] = long_prefix;

        end
    endgenerate

    // ----------------------------------------------------------------
    // Word register
    // ----------------------------------------------------------------

    // Sample k of a word sits in bits [32k+31:32k], with I in the low half.

    always @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= |word_done;
        end
    end

    always @(posedge clk) begin
        if (|word_done) begin
            word_stream <= input_stream;
            case (input_stream)
                2'd1: begin
                    word_pointer <= word_pointers[21:11];
                    word_data <= {input_sample, holdings[191:96]};
                end
                2'd2: begin
                    word_pointer <= word_pointers[32:22];
                    word_data <= {input_sample, holdings[287:192]};
                end
                default: begin
                    word_pointer <= word_pointers[10:0];
                    word_data <= {input_sample, holdings[95:0]};
                end
            endcase
        end
    end

endmodule
