// ====================================================================
// rxw_booth_multiply.v   Radix-4 Booth 16 x 16 product, carry-save
// ====================================================================

// The two outputs add up to sample x coefficient + 0x55550000, which
// is never negative and stays below 2^32. Each row is kept unsigned by
// adding 2^16 at its sign position; the caller subtracts the sum of
// these offsets once for all products.
module rxw_booth_multiply (
    input  wire [15:0] sample,
    input  wire [15:0] coefficient,
    output wire [31:0] sum,
    output wire [31:0] carry
);

    genvar d;

    function [31:0] partial_sum;
        input [31:0] a;
        input [31:0] b;
        input [31:0] c;
        begin
            partial_sum = a ^ b ^ c;
        end
    endfunction

    function [31:0] partial_carry;
        input [31:0] a;
        input [31:0] b;
        input [31:0] c;
        begin
            partial_carry = ((a & b) | (a & c) | (b & c)) << 1;
        end
    endfunction

    // ================================================================
    // Digit recoding and partial products
    // ================================================================

    wire [16:0]  coefficient_padded;
    wire [16:0]  single;
    wire [16:0]  double;
    wire [7:0]   negate;
    wire [255:0] row;

    assign coefficient_padded = {coefficient, 1'b0};
    assign single             = {sample[15], sample};
    assign double             = {sample, 1'b0};

    generate
        for (d = 0; d < 8; d = d + 1) begin : g_digit
            wire        high;
            wire        middle;
            wire        low;
            wire        one;
            wire        two;
            wire [16:0] magnitude;
            wire [16:0] signed_row;

            assign high   = coefficient_padded[2*d+2];
            assign middle = coefficient_padded[2*d+1];
            assign low    = coefficient_padded[2*d];

            assign one       = middle ^ low;
            assign two       = (high ^ middle) & ~(middle ^ low);
            assign negate[d] = high;

            assign magnitude  = ({17{one}} & single) | ({17{two}} & double);
            assign signed_row = magnitude ^ {17{high}};

            // the previous digit's +1 fills the two free bits below
            if (d == 0) begin : g_first
                assign row[31:0] = {15'd0, ~signed_row[16], signed_row[15:0]};
            end else begin : g_next
                assign row[32*d+31:32*d] = ({15'd0, ~signed_row[16], signed_row[15:0]} << (2*d))
                                         | ({31'd0, negate[d-1]} << (2*d-2));
            end
        end
    endgenerate

    // ================================================================
    // Reduction of nine rows to two
    // ================================================================

    wire [31:0] last_negate;
    wire [31:0] level1_s0;
    wire [31:0] level1_c0;
    wire [31:0] level1_s1;
    wire [31:0] level1_c1;
    wire [31:0] level1_s2;
    wire [31:0] level1_c2;
    wire [31:0] level2_s0;
    wire [31:0] level2_c0;
    wire [31:0] level2_s1;
    wire [31:0] level2_c1;
    wire [31:0] level3_s0;
    wire [31:0] level3_c0;

    assign last_negate = {17'd0, negate[7], 14'd0};

    assign level1_s0 = partial_sum  (row[31:0],    row[63:32],   row[95:64]);
    assign level1_c0 = partial_carry(row[31:0],    row[63:32],   row[95:64]);
    assign level1_s1 = partial_sum  (row[127:96],  row[159:128], row[191:160]);
    assign level1_c1 = partial_carry(row[127:96],  row[159:128], row[191:160]);
    assign level1_s2 = partial_sum  (row[223:192], row[255:224], last_negate);
    assign level1_c2 = partial_carry(row[223:192], row[255:224], last_negate);

    assign level2_s0 = partial_sum  (level1_s0, level1_c0, level1_s1);
    assign level2_c0 = partial_carry(level1_s0, level1_c0, level1_s1);
    assign level2_s1 = partial_sum  (level1_c1, level1_s2, level1_c2);
    assign level2_c1 = partial_carry(level1_c1, level1_s2, level1_c2);

    assign level3_s0 = partial_sum  (level2_s0, level2_c0, level2_s1);
    assign level3_c0 = partial_carry(level2_s0, level2_c0, level2_s1);

    assign sum   = partial_sum  (level3_s0, level3_c0, level2_c1);
    assign carry = partial_carry(level3_s0, level3_c0, level2_c1);

endmodule
