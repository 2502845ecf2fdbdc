// ====================================================================
// rxw_fold.v   Pipelined fold of extension onto window start
// ====================================================================

module rxw_fold (
    input  wire        clk,
    input  wire [31:0] main_sample,
    input  wire [31:0] extension_sample,
    input  wire [15:0] weight,
    output wire [31:0] folded_sample
);

    // ----------------------------------------------------------------
    // Difference stage
    // ----------------------------------------------------------------

    reg  signed [16:0] difference_i;
    reg  signed [16:0] difference_q;
    reg         [15:0] extension_i1;
    reg         [15:0] extension_q1;
    reg         [15:0] weight1;

    always @(posedge clk) begin
        difference_i <= {main_sample[15], main_sample[15:0]} - {extension_sample[15], extension_sample[15:0]};
        difference_q <= {main_sample[31], main_sample[31:16]} - {extension_sample[31], extension_sample[31:16]};
        extension_i1 <= extension_sample[15:0];
        extension_q1 <= extension_sample[31:16];
        weight1 <= weight;
    end

    // ----------------------------------------------------------------
    // Partial products of the two weight bytes
    // ----------------------------------------------------------------

    reg  signed [16:0] low_i;
    reg  signed [24:0] high_i;
    reg  signed [16:0] low_q;
    reg  signed [24:0] high_q;
    // verilator lint_off UNUSEDSIGNAL
    wire signed [24:0] product_low_i;
    wire signed [24:0] product_low_q;
    // verilator lint_on UNUSEDSIGNAL
    reg         [15:0] extension_i2;
    reg         [15:0] extension_q2;

    wire signed [8:0]  weight_low;
    wire signed [8:0]  weight_high;

    assign weight_low = {1'b0, weight1[7:0]};
    assign weight_high = {1'b0, weight1[15:8]};

    // The low byte of the low product cannot carry into the rounded sum,
    // so only its upper bits are kept.
    assign product_low_i = difference_i * weight_low;
    assign product_low_q = difference_q * weight_low;

    always @(posedge clk) begin
        low_i <= product_low_i[24:8];
        high_i <= difference_i * weight_high;
        low_q <= product_low_q[24:8];
        high_q <= difference_q * weight_high;
        extension_i2 <= extension_i1;
        extension_q2 <= extension_q1;
    end

    // ----------------------------------------------------------------
    // Rounding, extension and saturation
    // ----------------------------------------------------------------

    // The sum starts at bit 8 of the product, so the rounding half (bit 14)
    // enters as 64.
    // verilator lint_off UNUSEDSIGNAL
    wire signed [25:0] sum_i;
    wire signed [25:0] sum_q;
    // verilator lint_on UNUSEDSIGNAL
    wire signed [18:0] result_i;
    wire signed [18:0] result_q;
    wire        [15:0] saturated_i;
    wire        [15:0] saturated_q;

    assign sum_i = {{3{extension_i2[15]}}, extension_i2, 7'd0} + {high_i[24], high_i} + {{9{low_i[16]}}, low_i} + 26'sd64;
    assign sum_q = {{3{extension_q2[15]}}, extension_q2, 7'd0} + {high_q[24], high_q} + {{9{low_q[16]}}, low_q} + 26'sd64;

    assign result_i = sum_i[25:7];
    assign result_q = sum_q[25:7];

    assign saturated_i = (result_i[18:15] == 4'b0000 || result_i[18:15] == 4'b1111) ? result_i[15:0] :
                         (result_i[18] ? 16'h8000 : 16'h7fff);
    assign saturated_q = (result_q[18:15] == 4'b0000 || result_q[18:15] == 4'b1111) ? result_q[15:0] :
                         (result_q[18] ? 16'h8000 : 16'h7fff);

    assign folded_sample = {saturated_q, saturated_i};

endmodule
