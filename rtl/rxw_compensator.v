// ====================================================================
// rxw_compensator.v   Return framing, ramp record and 5-tap filter
// ====================================================================

module rxw_compensator (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         fr_valid,
    input  wire [1:0]   fr_stream,
    input  wire         fr_start,
    input  wire [15:0]  fr_i,
    input  wire [15:0]  fr_q,

    input  wire         record_push,
    input  wire [1:0]   record_stream,
    input  wire [2:0]   record_code,
    input  wire         record_long,

    input  wire [399:0] coefficients,
    input  wire [8:0]   nprb,

    output reg          ce_valid,
    output reg  [1:0]   ce_stream,
    output reg          ce_start,
    output reg  [15:0]  ce_i,
    output reg  [15:0]  ce_q,
    output reg          ce_last,
    output reg          ce_long,
    output reg  [8:0]   ce_nprb,

    output reg  [15:0]  drop_count,
    output reg  [15:0]  overflow_count
);

    genvar t;
    genvar j;
    genvar k;

    // carry-save adder, sum and carry rows
    function [35:0] csa_sum;
        input [35:0] a;
        input [35:0] b;
        input [35:0] c;
        begin
            csa_sum = a ^ b ^ c;
        end
    endfunction

    function [35:0] csa_carry;
        input [35:0] a;
        input [35:0] b;
        input [35:0] c;
        begin
            csa_carry = ((a & b) | (a & c) | (b & c)) << 1;
        end
    endfunction

    // ================================================================
    // Input registers
    // ================================================================

    reg         in_valid;
    reg  [1:0]  in_stream;
    reg         in_start;
    reg  [31:0] in_sample;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= fr_valid & (fr_stream != 2'd3);
        end
    end

    always @(posedge clk) begin
        in_stream <= fr_stream;
        in_start  <= fr_start;
        in_sample <= {fr_i, fr_q};
    end

    // ================================================================
    // Ramp record, four entries per stream
    // ================================================================

    reg  [5:0]  record_write;
    reg  [5:0]  record_read;
    reg  [8:0]  record_fill;

    wire [2:0]  record_code_clamped;
    wire [2:0]  hit;
    wire [2:0]  start_hit;
    wire [2:0]  pop;
    wire [2:0]  empty;
    wire [2:0]  push_record;
    wire [2:0]  push_taken;
    wire [11:0] head;

    assign record_code_clamped = (record_code > 3'd4) ? 3'd4 : record_code;

    generate
        for (t = 0; t < 3; t = t + 1) begin : g_record
            assign hit[t]         = in_valid & (in_stream == t);
            assign start_hit[t]   = hit[t] & in_start;
            assign empty[t]       = (record_fill[3*t+2:3*t] == 3'd0);
            assign pop[t]         = start_hit[t] & ~empty[t];
            assign push_record[t] = record_push & (record_stream == t);
            assign push_taken[t]  = push_record[t] & ((record_fill[3*t+2:3*t] != 3'd4) | pop[t]);

            // Each stream's entries are its own register, written at a
            // constant slice, since a vector written by several processes
            // at a variable slice has several drivers.
            reg  [15:0] entries;

            assign head[4*t+3:4*t] = entries[4*record_read[2*t+1:2*t] +: 4];

            always @(posedge clk) begin
                if (!rst_n) begin
                    record_write[2*t+1:2*t] <= 2'd0;
                    record_read[2*t+1:2*t]  <= 2'd0;
                    record_fill[3*t+2:3*t]  <= 3'd0;
                end else begin
                    if (push_taken[t]) begin
                        record_write[2*t+1:2*t] <= record_write[2*t+1:2*t] + 2'd1;
                    end
                    if (pop[t]) begin
                        record_read[2*t+1:2*t] <= record_read[2*t+1:2*t] + 2'd1;
                    end
                    if (push_taken[t] & ~pop[t]) begin
                        record_fill[3*t+2:3*t] <= record_fill[3*t+2:3*t] + 3'd1;
                    end else if (pop[t] & ~push_taken[t]) begin
                        record_fill[3*t+2:3*t] <= record_fill[3*t+2:3*t] - 3'd1;
                    end
                end
            end

            always @(posedge clk) begin
                if (push_taken[t]) begin
                    case (record_write[2*t+1:2*t])
                        2'd0:    entries[3:0]   <= {record_code_clamped, record_long};
                        2'd1:    entries[7:4]   <= {record_code_clamped, record_long};
                        2'd2:    entries[11:8]  <= {record_code_clamped, record_long};
                        default: entries[15:12] <= {record_code_clamped, record_long};
                    endcase
                end
            end
        end
    endgenerate

    // drop and overflow counters, both saturating
    reg drop_event;
    reg overflow_event;

    always @(posedge clk) begin
        if (!rst_n) begin
            drop_event     <= 1'b0;
            overflow_event <= 1'b0;
            drop_count     <= 16'd0;
            overflow_count <= 16'd0;
        end else begin
            drop_event     <= |(start_hit & empty);
            overflow_event <= |(push_record & ~push_taken);
            if (drop_event & (drop_count != 16'hffff)) begin
                drop_count <= drop_count + 16'd1;
            end
            if (overflow_event & (overflow_count != 16'hffff)) begin
                overflow_count <= overflow_count + 16'd1;
            end
        end
    end

    // ================================================================
    // Symbol framing per stream
    // ================================================================

    // prb_left counts the PRBs after the current one, position is the
    // next subcarrier's place in its PRB and early is its k, held at 4
    reg  [2:0]  open;
    reg  [2:0]  keep;
    reg  [8:0]  early;
    reg  [26:0] prb_left;
    reg  [11:0] position;
    reg  [2:0]  symbol_long;
    reg  [26:0] symbol_nprb;
    reg  [5:0]  tail_left;
    reg  [5:0]  tail_shift;

    wire [8:0]  nprb_less_one;
    wire [2:0]  next_hit;
    wire [2:0]  last_hit;
    wire [2:0]  first_two;
    wire [2:0]  push_line;
    wire [2:0]  produce;
    wire [2:0]  tail_wait;
    wire [2:0]  own_tail;
    wire [2:0]  lowest_tail;
    wire [2:0]  tail_pick;
    wire [2:0]  tail_take;
    wire [2:0]  tail_part;
    wire [2:0]  snapshot;
    wire [5:0]  shift_now;
    wire [5:0]  tail_offset;

    assign nprb_less_one = nprb - 9'd1;

    generate
        for (t = 0; t < 3; t = t + 1) begin : g_frame
            assign next_hit[t]  = hit[t] & ~in_start & open[t];
            assign last_hit[t]  = next_hit[t] & (prb_left[9*t+8:9*t] == 9'd0) & (position[4*t+3:4*t] == 4'd11);
            assign first_two[t] = start_hit[t] | (next_hit[t] & (early[3*t+2:3*t] == 3'd1));
            assign push_line[t] = pop[t] | (next_hit[t] & keep[t]);
            assign produce[t]   = next_hit[t] & keep[t] & (early[3*t+2:3*t] >= 3'd2);
            assign snapshot[t]  = last_hit[t] & keep[t];
            assign tail_wait[t] = (tail_left[2*t+1:2*t] != 2'd0);
            assign tail_part[t] = (tail_left[2*t+1:2*t] == 2'd1);
            assign own_tail[t]  = first_two[t] & tail_wait[t];

            // pushes into the line since the symbol's last subcarrier
            assign shift_now[2*t+1:2*t]   = tail_shift[2*t+1:2*t] + {1'b0, push_line[t]};
            assign tail_offset[2*t+1:2*t] = 2'd1 + {1'b0, tail_part[t]} - shift_now[2*t+1:2*t];

            always @(posedge clk) begin
                if (!rst_n) begin
                    open[t]                 <= 1'b0;
                    keep[t]                 <= 1'b0;
                    early[3*t+2:3*t]        <= 3'd0;
                    tail_left[2*t+1:2*t]    <= 2'd0;
                    tail_shift[2*t+1:2*t]   <= 2'd0;
                end else begin
                    if (start_hit[t]) begin
                        open[t]          <= 1'b1;
                        keep[t]          <= ~empty[t];
                        early[3*t+2:3*t] <= 3'd1;
                    end else if (next_hit[t]) begin
                        if (last_hit[t]) begin
                            open[t] <= 1'b0;
                        end
                        if (early[3*t+2:3*t] != 3'd4) begin
                            early[3*t+2:3*t] <= early[3*t+2:3*t] + 3'd1;
                        end
                    end

                    if (snapshot[t]) begin
                        tail_left[2*t+1:2*t]  <= 2'd2;
                        tail_shift[2*t+1:2*t] <= 2'd0;
                    end else begin
                        if (tail_take[t]) begin
                            tail_left[2*t+1:2*t] <= tail_left[2*t+1:2*t] - 2'd1;
                        end
                        if (tail_wait[t] & push_line[t]) begin
                            tail_shift[2*t+1:2*t] <= shift_now[2*t+1:2*t];
                        end
                    end
                end
            end

            always @(posedge clk) begin
                if (start_hit[t]) begin
                    prb_left[9*t+8:9*t] <= nprb_less_one;
                    position[4*t+3:4*t] <= 4'd1;
                end else if (next_hit[t]) begin
                    if (position[4*t+3:4*t] == 4'd11) begin
                        prb_left[9*t+8:9*t] <= prb_left[9*t+8:9*t] - 9'd1;
                        position[4*t+3:4*t] <= 4'd0;
                    end else begin
                        position[4*t+3:4*t] <= position[4*t+3:4*t] + 4'd1;
                    end
                end
            end

            always @(posedge clk) begin
                if (pop[t]) begin
                    symbol_long[t]          <= head[4*t];
                    symbol_nprb[9*t+8:9*t]  <= nprb;
                end
            end
        end
    endgenerate

    // ================================================================
    // Output slot assignment
    // ================================================================

    // A free slot goes to the stream's own tail at its k = 0 and 1,
    // otherwise to the lowest tag with a tail waiting.
    wire       normal;
    wire       tail_send;
    wire [1:0] tail_stream;
    wire [1:0] tail_offset_pick;
    wire       tail_part_pick;
    wire [2:0] early_now;

    assign normal      = |produce;
    assign lowest_tail = {tail_wait[2] & ~tail_wait[1] & ~tail_wait[0], tail_wait[1] & ~tail_wait[0], tail_wait[0]};
    assign tail_pick   = (|own_tail) ? own_tail : lowest_tail;
    assign tail_send   = ~normal & (|tail_wait);
    assign tail_take   = tail_pick & {3{tail_send}};

    assign tail_stream      = {tail_pick[2], tail_pick[1]};
    assign tail_offset_pick = tail_pick[2] ? tail_offset[5:4] : (tail_pick[1] ? tail_offset[3:2] : tail_offset[1:0]);
    assign tail_part_pick   = |(tail_pick & tail_part);
    assign early_now        = (in_stream == 2'd2) ? early[8:6] : (in_stream == 2'd1) ? early[5:3] : early[2:0];

    reg        slot_valid;
    reg        slot_tail;
    reg  [1:0] slot_stream;
    reg  [1:0] slot_offset;
    reg  [4:0] slot_mask;
    reg        slot_first;
    reg        slot_last;
    reg        slot_long;
    reg  [8:0] slot_nprb;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_valid <= 1'b0;
        end else begin
            slot_valid <= normal | tail_send;
        end
    end

    // masks: bit 0 is tap c[-2], bit 4 is tap c[2]
    always @(posedge clk) begin
        slot_tail <= ~normal;
        slot_long <= (in_stream == 2'd2) ? symbol_long[2] : (in_stream == 2'd1) ? symbol_long[1] : symbol_long[0];
        slot_nprb <= (in_stream == 2'd2) ? symbol_nprb[26:18] : (in_stream == 2'd1) ? symbol_nprb[17:9] : symbol_nprb[8:0];
        if (normal) begin
            slot_stream <= in_stream;
            slot_offset <= 2'd0;
            slot_first  <= (early_now == 3'd2);
            slot_last   <= 1'b0;
            if (early_now == 3'd2) begin
                slot_mask <= 5'b00011;
            end else if (early_now == 3'd3) begin
                slot_mask <= 5'b00001;
            end else begin
                slot_mask <= 5'b00000;
            end
        end else begin
            slot_stream <= tail_stream;
            slot_offset <= tail_offset_pick;
            slot_first  <= 1'b0;
            slot_last   <= tail_part_pick;
            slot_mask   <= tail_part_pick ? 5'b11000 : 5'b10000;
        end
    end

    // ================================================================
    // Delay lines and coefficients per stream
    // ================================================================

    // line entry 0 is the newest subcarrier, {i, q} per entry
    wire [479:0] line;
    wire [239:0] active_coefficients;
    wire [191:0] tail_coefficients;

    generate
        for (t = 0; t < 3; t = t + 1) begin : g_stream
            wire        line_clk;
            wire        active_clk;
            wire        tail_clk;
            wire [2:0]  code;
            reg  [159:0] line_data;
            reg  [79:0]  active_data;
            reg  [63:0]  tail_data;

            rxw_clock_gate u_line_gate (
                .clk         (clk),
                .enable      (push_line[t] | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (line_clk)
            );

            rxw_clock_gate u_active_gate (
                .clk         (clk),
                .enable      (pop[t] | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (active_clk)
            );

            rxw_clock_gate u_tail_gate (
                .clk         (clk),
                .enable      (snapshot[t] | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (tail_clk)
            );

            assign code = head[4*t+3:4*t+1];

            always @(posedge line_clk) begin
                line_data <= {line_data[127:0], in_sample};
            end

            always @(posedge active_clk) begin
                case (code)
                    3'd0: begin
                        active_data <= coefficients[79:0];
                    end
                    3'd1: begin
                        active_data <= coefficients[159:80];
                    end
                    3'd2: begin
                        active_data <= coefficients[239:160];
                    end
                    3'd3: begin
                        active_data <= coefficients[319:240];
                    end
                    default: begin
                        active_data <= coefficients[399:320];
                    end
                endcase
            end

            always @(posedge tail_clk) begin
                tail_data <= active_data[63:0];
            end

            assign line[160*t+159:160*t]               = line_data;
            assign active_coefficients[80*t+79:80*t]   = active_data;
            assign tail_coefficients[64*t+63:64*t]     = tail_data;
        end
    endgenerate

    // ================================================================
    // Filter datapath clock
    // ================================================================

    reg  operand_valid;
    reg  product_valid;
    reg  reduce_valid;
    reg  result_valid;
    wire filter_clk;

    rxw_clock_gate u_filter_gate (
        .clk         (clk),
        .enable      (slot_valid | operand_valid | product_valid | reduce_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (filter_clk)
    );

    // ================================================================
    // Operand fetch
    // ================================================================

    wire [159:0] slot_line;
    wire [63:0]  slot_tail_coefficients;
    wire [79:0]  slot_active_coefficients;
    wire [79:0]  slot_coefficients;
    wire [159:0] tap_sample;

    assign slot_line = (slot_stream == 2'd2) ? line[479:320] :
                       (slot_stream == 2'd1) ? line[319:160] : line[159:0];

    assign slot_tail_coefficients   = (slot_stream == 2'd2) ? tail_coefficients[191:128] :
                                      (slot_stream == 2'd1) ? tail_coefficients[127:64] : tail_coefficients[63:0];
    assign slot_active_coefficients = (slot_stream == 2'd2) ? active_coefficients[239:160] :
                                      (slot_stream == 2'd1) ? active_coefficients[159:80] : active_coefficients[79:0];
    assign slot_coefficients        = slot_tail ? {16'd0, slot_tail_coefficients} : slot_active_coefficients;

    // tap j (c[j-2]) takes line entry 4 - j - offset
    generate
        for (j = 0; j < 5; j = j + 1) begin : g_tap
            wire [31:0] entry;

            if (j == 4) begin : g_newest
                assign entry = slot_line[31:0];
            end else if (j == 3) begin : g_near
                assign entry = (slot_offset == 2'd0) ? slot_line[63:32] : slot_line[31:0];
            end else begin : g_far
                assign entry = (slot_offset == 2'd0) ? slot_line[32*(4-j) +: 32] :
                               (slot_offset == 2'd1) ? slot_line[32*(3-j) +: 32] :
                                                       slot_line[32*(2-j) +: 32];
            end

            assign tap_sample[32*j+31:32*j] = slot_mask[j] ? 32'd0 : entry;
        end
    endgenerate

    reg [159:0] operand;
    reg [79:0]  operand_coefficients;

    always @(posedge filter_clk) begin
        operand              <= tap_sample;
        operand_coefficients <= slot_coefficients;
    end

    // ================================================================
    // Products in carry-save form
    // ================================================================

    // per tap j: {sum_i, carry_i, sum_q, carry_q}
    wire [639:0] product_next;

    generate
        for (j = 0; j < 5; j = j + 1) begin : g_product
            rxw_booth_multiply u_multiply_i (
                .sample      (operand[32*j+31:32*j+16]),
                .coefficient (operand_coefficients[16*j+15:16*j]),
                .sum         (product_next[128*j+127:128*j+96]),
                .carry       (product_next[128*j+95:128*j+64])
            );

            rxw_booth_multiply u_multiply_q (
                .sample      (operand[32*j+15:32*j]),
                .coefficient (operand_coefficients[16*j+15:16*j]),
                .sum         (product_next[128*j+63:128*j+32]),
                .carry       (product_next[128*j+31:128*j])
            );
        end
    endgenerate

    reg [639:0] product;

    always @(posedge filter_clk) begin
        product <= product_next;
    end

    // ================================================================
    // Carry-save reduction of ten rows and the constant
    // ================================================================

    // The constant holds the rounding half, 2^13, less the five
    // product offsets of 0x55550000, modulo 2^36.
    localparam [35:0] ROUND_LESS_OFFSETS = 36'he55572000;

    wire [35:0] reduce_sum_i;
    wire [35:0] reduce_carry_i;
    wire [35:0] reduce_sum_q;
    wire [35:0] reduce_carry_q;

    generate
        for (j = 0; j < 2; j = j + 1) begin : g_reduce
            wire [359:0] row;
            wire [35:0]  level1_s0;
            wire [35:0]  level1_c0;
            wire [35:0]  level1_s1;
            wire [35:0]  level1_c1;
            wire [35:0]  level1_s2;
            wire [35:0]  level1_c2;
            wire [35:0]  level2_s0;
            wire [35:0]  level2_c0;
            wire [35:0]  level2_s1;
            wire [35:0]  level2_c1;
            wire [35:0]  level3_s0;
            wire [35:0]  level3_c0;
            wire [35:0]  level3_s1;
            wire [35:0]  level3_c1;
            wire [35:0]  level4_s0;
            wire [35:0]  level4_c0;
            wire [35:0]  total_sum;
            wire [35:0]  total_carry;

            // j = 0 takes the I products, j = 1 the Q products
            for (k = 0; k < 10; k = k + 1) begin : g_row
                assign row[36*k+35:36*k] = {4'd0, product[128*(k/2) + 64*(1-j) + 32*(1-(k%2)) +: 32]};
            end

            assign level1_s0 = csa_sum  (row[35:0],    row[71:36],   row[107:72]);
            assign level1_c0 = csa_carry(row[35:0],    row[71:36],   row[107:72]);
            assign level1_s1 = csa_sum  (row[143:108], row[179:144], row[215:180]);
            assign level1_c1 = csa_carry(row[143:108], row[179:144], row[215:180]);
            assign level1_s2 = csa_sum  (row[251:216], row[287:252], row[323:288]);
            assign level1_c2 = csa_carry(row[251:216], row[287:252], row[323:288]);

            assign level2_s0 = csa_sum  (level1_s0, level1_c0, level1_s1);
            assign level2_c0 = csa_carry(level1_s0, level1_c0, level1_s1);
            assign level2_s1 = csa_sum  (level1_c1, level1_s2, level1_c2);
            assign level2_c1 = csa_carry(level1_c1, level1_s2, level1_c2);

            assign level3_s0 = csa_sum  (level2_s0, level2_c0, level2_s1);
            assign level3_c0 = csa_carry(level2_s0, level2_c0, level2_s1);
            assign level3_s1 = csa_sum  (level2_c1, row[359:324], ROUND_LESS_OFFSETS);
            assign level3_c1 = csa_carry(level2_c1, row[359:324], ROUND_LESS_OFFSETS);

            assign level4_s0 = csa_sum  (level3_s0, level3_c0, level3_s1);
            assign level4_c0 = csa_carry(level3_s0, level3_c0, level3_s1);

            assign total_sum   = csa_sum  (level4_s0, level4_c0, level3_c1);
            assign total_carry = csa_carry(level4_s0, level4_c0, level3_c1);

            if (j == 0) begin : g_i
                assign reduce_sum_i   = total_sum;
                assign reduce_carry_i = total_carry;
            end else begin : g_q
                assign reduce_sum_q   = total_sum;
                assign reduce_carry_q = total_carry;
            end
        end
    endgenerate

    reg [35:0] reduced_sum_i;
    reg [35:0] reduced_carry_i;
    reg [35:0] reduced_sum_q;
    reg [35:0] reduced_carry_q;

    always @(posedge filter_clk) begin
        reduced_sum_i   <= reduce_sum_i;
        reduced_carry_i <= reduce_carry_i;
        reduced_sum_q   <= reduce_sum_q;
        reduced_carry_q <= reduce_carry_q;
    end

    // ================================================================
    // Final add and shift by 14
    // ================================================================

    wire [21:0] total_i;
    wire [21:0] total_q;
    wire [13:0] unused_fraction_i;
    wire [13:0] unused_fraction_q;
    reg  [21:0] result_i;
    reg  [21:0] result_q;

    assign {total_i, unused_fraction_i} = reduced_sum_i + reduced_carry_i;
    assign {total_q, unused_fraction_q} = reduced_sum_q + reduced_carry_q;

    always @(posedge filter_clk) begin
        result_i <= total_i;
        result_q <= total_q;
    end

    // ================================================================
    // Slot pipeline beside the datapath
    // ================================================================

    reg  [13:0] operand_tag;
    reg  [13:0] product_tag;
    reg  [13:0] reduce_tag;
    reg  [13:0] result_tag;
    wire [13:0] slot_tag;

    assign slot_tag = {slot_stream, slot_first, slot_last, slot_long, slot_nprb};

    always @(posedge clk) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            product_valid <= 1'b0;
            reduce_valid  <= 1'b0;
            result_valid  <= 1'b0;
        end else begin
            operand_valid <= slot_valid;
            product_valid <= operand_valid;
            reduce_valid  <= product_valid;
            result_valid  <= reduce_valid;
        end
    end

    always @(posedge filter_clk) begin
        operand_tag <= slot_tag;
        product_tag <= operand_tag;
        reduce_tag  <= product_tag;
        result_tag  <= reduce_tag;
    end

    // ================================================================
    // Saturation and output registers
    // ================================================================

    wire [15:0] saturated_i;
    wire [15:0] saturated_q;

    assign saturated_i = ((&result_i[21:15]) | ~(|result_i[21:15])) ? result_i[15:0]
                       : (result_i[21] ? 16'h8000 : 16'h7fff);
    assign saturated_q = ((&result_q[21:15]) | ~(|result_q[21:15])) ? result_q[15:0]
                       : (result_q[21] ? 16'h8000 : 16'h7fff);

    always @(posedge clk) begin
        if (!rst_n) begin
            ce_valid  <= 1'b0;
            ce_stream <= 2'd0;
            ce_start  <= 1'b0;
        end else begin
            ce_valid <= result_valid;
            if (result_valid) begin
                ce_stream <= result_tag[13:12];
                ce_start  <= result_tag[11];
            end
        end
    end

    always @(posedge clk) begin
        if (result_valid) begin
            ce_last   <= result_tag[10];
            ce_long   <= result_tag[9];
            ce_nprb   <= result_tag[8:0];
            ce_i      <= saturated_i;
            ce_q      <= saturated_q;
        end
    end

endmodule
