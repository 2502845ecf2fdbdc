// ====================================================================
// rxw_detector.v   PRB power, slot accumulation and ramp decision
// ====================================================================

module rxw_detector (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         in_valid,
    input  wire [1:0]   in_stream,
    input  wire         in_first,
    input  wire         in_last,
    input  wire         in_long,
    input  wire [8:0]   in_nprb,
    input  wire [15:0]  in_i,
    input  wire [15:0]  in_q,

    input  wire [5:0]   slot_len,
    input  wire [7:0]   margin,
    input  wire [35:0]  thresholds,

    input  wire         det_req,
    input  wire [9:0]   det_address,
    output reg          det_ack,
    output reg  [31:0]  det_rdata,

    output reg  [8:0]   decision,
    output reg  [26:0]  exceed_count,
    output reg  [23:0]  decisions_made
);

    genvar t;


    function [31:0] csa_sum;
        input [31:0] a;
        input [31:0] b;
        input [31:0] c;
        begin
            csa_sum = a ^ b ^ c;
        end
    endfunction

    function [31:0] csa_carry;
        input [31:0] a;
        input [31:0] b;
        input [31:0] c;
        begin
            csa_carry = ((a & b) | (a & c) | (b & c)) << 1;
        end
    endfunction

    function [48:0] wide_sum;
        input [48:0] a;
        input [48:0] b;
        input [48:0] c;
        begin
            wide_sum = a ^ b ^ c;
        end
    endfunction

    function [48:0] wide_carry;
        input [48:0] a;
        input [48:0] b;
        input [48:0] c;
        begin
            wide_carry = ((a & b) | (a & c) | (b & c)) << 1;
        end
    endfunction

    // ================================================================
    // Input registers beside the detector
    // ================================================================

    reg         entry_valid;
    reg  [1:0]  entry_stream;
    reg         entry_first;
    reg         entry_last;
    reg         entry_long;
    reg  [8:0]  entry_nprb;
    reg  [15:0] entry_i;
    reg  [15:0] entry_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
        end else begin
            entry_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        if (in_valid) begin
            entry_stream <= in_stream;
            entry_first  <= in_first;
            entry_last   <= in_last;
            entry_long   <= in_long;
            entry_nprb   <= in_nprb;
            entry_i      <= in_i;
            entry_q      <= in_q;
        end
    end

    // ================================================================
    // Symbol position and slot membership
    // ================================================================

    reg  [2:0]  aligned;
    reg  [17:0] slot_count;
    reg  [2:0]  symbol_accumulate;
    reg  [2:0]  symbol_overwrite;
    reg  [2:0]  symbol_closing;
    reg  [26:0] symbol_nprb;
    reg  [11:0] next_position;
    reg  [26:0] next_prb;

    wire [2:0]  entry_hit;
    wire [2:0]  joins;
    wire [2:0]  opens;
    wire [2:0]  closes;
    wire [17:0] count_next;

    generate
        for (t = 0; t < 3; t = t + 1) begin : g_slot
            wire [5:0] count;

            assign count        = slot_count[6*t+5:6*t];
            assign entry_hit[t] = entry_valid & (entry_stream == t);

            // a long symbol starts a slot, as does the one after a complete slot
            assign joins[t]              = entry_long | aligned[t];
            assign opens[t]              = entry_long | (count == 6'd0);
            assign count_next[6*t+5:6*t] = opens[t] ? 6'd1 : count + 6'd1;
            assign closes[t]             = joins[t] & (count_next[6*t+5:6*t] >= slot_len);

            always @(posedge clk) begin
                if (!rst_n) begin
                    aligned[t]              <= 1'b0;
                    slot_count[6*t+5:6*t]   <= 6'd0;
                    symbol_accumulate[t]    <= 1'b0;
                end else if (entry_hit[t] & entry_first) begin
                    aligned[t]           <= joins[t];
                    symbol_accumulate[t] <= joins[t];
                    if (joins[t]) begin
                        slot_count[6*t+5:6*t] <= closes[t] ? 6'd0 : count_next[6*t+5:6*t];
                    end
                end
            end

            always @(posedge clk) begin
                if (entry_hit[t] & entry_first) begin
                    symbol_overwrite[t]    <= opens[t];
                    symbol_closing[t]      <= closes[t];
                    symbol_nprb[9*t+8:9*t] <= entry_nprb;
                    next_position[4*t+3:4*t]    <= 4'd1;
                    next_prb[9*t+8:9*t]    <= 9'd0;
                end else if (entry_hit[t]) begin
                    if (next_position[4*t+3:4*t] == 4'd11) begin
                        next_position[4*t+3:4*t] <= 4'd0;
                        next_prb[9*t+8:9*t] <= next_prb[9*t+8:9*t] + 9'd1;
                    end else begin
                        next_position[4*t+3:4*t] <= next_position[4*t+3:4*t] + 4'd1;
                    end
                end
            end
        end
    endgenerate

    // flags of the incoming output
    reg  [3:0] stream_position;
    reg  [8:0] stream_prb;
    reg        stream_joins;
    reg        stream_opens;
    reg        stream_closes;
    reg        stream_accumulate;
    reg        stream_overwrite;
    reg        stream_closing;
    reg  [8:0] stream_nprb;

    always @(*) begin
        case (entry_stream)
            2'd1: begin
                stream_position        = next_position[7:4];
                stream_prb        = next_prb[17:9];
                stream_joins      = joins[1];
                stream_opens      = opens[1];
                stream_closes     = closes[1];
                stream_accumulate = symbol_accumulate[1];
                stream_overwrite  = symbol_overwrite[1];
                stream_closing    = symbol_closing[1];
                stream_nprb       = symbol_nprb[17:9];
            end
            2'd2: begin
                stream_position        = next_position[11:8];
                stream_prb        = next_prb[26:18];
                stream_joins      = joins[2];
                stream_opens      = opens[2];
                stream_closes     = closes[2];
                stream_accumulate = symbol_accumulate[2];
                stream_overwrite  = symbol_overwrite[2];
                stream_closing    = symbol_closing[2];
                stream_nprb       = symbol_nprb[26:18];
            end
            default: begin
                stream_position        = next_position[3:0];
                stream_prb        = next_prb[8:0];
                stream_joins      = joins[0];
                stream_opens      = opens[0];
                stream_closes     = closes[0];
                stream_accumulate = symbol_accumulate[0];
                stream_overwrite  = symbol_overwrite[0];
                stream_closing    = symbol_closing[0];
                stream_nprb       = symbol_nprb[8:0];
            end
        endcase
    end

    wire [3:0] entry_position;
    wire [8:0] entry_prb;
    wire       entry_accumulate;
    wire       entry_overwrite;
    wire       entry_closing;
    wire [8:0] entry_symbol_nprb;

    assign entry_position         = entry_first ? 4'd0 : stream_position;
    assign entry_prb         = entry_first ? 9'd0 : stream_prb;
    assign entry_accumulate  = entry_first ? stream_joins  : stream_accumulate;
    assign entry_overwrite   = entry_first ? stream_opens  : stream_overwrite;
    assign entry_closing     = entry_first ? stream_closes : stream_closing;
    assign entry_symbol_nprb = entry_first ? entry_nprb : stream_nprb;

    // ================================================================
    // Power datapath clock
    // ================================================================

    reg  square_valid;
    reg  energy_valid;
    wire power_clk;

    rxw_clock_gate u_power_gate (
        .clk         (clk),
        .enable      (entry_valid | square_valid | energy_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (power_clk)
    );

    // ================================================================
    // Squares, split at sample bit 8
    // ================================================================

    wire signed [15:0] sample_i;
    wire signed [15:0] sample_q;
    wire signed [7:0]  high_i;
    wire signed [8:0]  low_i;
    wire signed [7:0]  high_q;
    wire signed [8:0]  low_q;
    wire signed [23:0] square_high_i;
    wire signed [23:0] square_low_i;
    wire signed [23:0] square_high_q;
    wire signed [23:0] square_low_q;

    assign sample_i = entry_i;
    assign sample_q = entry_q;
    assign high_i   = entry_i[15:8];
    assign low_i    = {1'b0, entry_i[7:0]};
    assign high_q   = entry_q[15:8];
    assign low_q    = {1'b0, entry_q[7:0]};

    assign square_high_i = sample_i * high_i;
    assign square_low_i  = sample_i * low_i;
    assign square_high_q = sample_q * high_q;
    assign square_low_q  = sample_q * low_q;

    reg [95:0] square;

    always @(posedge power_clk) begin
        square <= {square_high_i, square_low_i, square_high_q, square_low_q};
    end

    // output flags: stream, PRB start, PRB end, PRB, accumulate,
    // overwrite, slot end, NPRB
    reg  [24:0] square_tag;
    reg  [24:0] energy_tag;
    wire [24:0] entry_tag;

    assign entry_tag = {entry_stream, (entry_position == 4'd0), (entry_position == 4'd11), entry_prb,
                        entry_accumulate, entry_overwrite, entry_closing & entry_last, entry_symbol_nprb};

    always @(posedge clk) begin
        if (!rst_n) begin
            square_valid <= 1'b0;
            energy_valid <= 1'b0;
        end else begin
            square_valid <= entry_valid;
            energy_valid <= square_valid;
        end
    end

    always @(posedge power_clk) begin
        square_tag <= entry_tag;
        energy_tag <= square_tag;
    end

    // ================================================================
    // Subcarrier energy
    // ================================================================

    // rows are taken modulo 2^32, which holds the energy exactly
    wire [31:0] row_high_i;
    wire [31:0] row_low_i;
    wire [31:0] row_high_q;
    wire [31:0] row_low_q;
    wire [31:0] energy_s0;
    wire [31:0] energy_c0;
    wire [31:0] energy_s1;
    wire [31:0] energy_c1;
    wire [31:0] energy_next;

    assign row_high_i = {square[95:72], 8'd0};
    assign row_low_i  = {{8{square[71]}}, square[71:48]};
    assign row_high_q = {square[47:24], 8'd0};
    assign row_low_q  = {{8{square[23]}}, square[23:0]};

    assign energy_s0 = csa_sum  (row_high_i, row_low_i, row_high_q);
    assign energy_c0 = csa_carry(row_high_i, row_low_i, row_high_q);
    assign energy_s1 = csa_sum  (energy_s0, energy_c0, row_low_q);
    assign energy_c1 = csa_carry(energy_s0, energy_c0, row_low_q);

    assign energy_next = energy_s1 + energy_c1;

    reg [31:0] energy;

    always @(posedge power_clk) begin
        energy <= energy_next;
    end

    // ================================================================
    // PRB sums per stream
    // ================================================================

    reg  [104:0] prb_sum;
    wire [1:0]   energy_stream;
    wire [34:0]  prb_total;

    assign energy_stream = energy_tag[24:23];
    wire [34:0]  prb_sum_stream;

    assign prb_sum_stream = (energy_stream == 2'd2) ? prb_sum[104:70] :
                            (energy_stream == 2'd1) ? prb_sum[69:35] : prb_sum[34:0];
    assign prb_total      = (energy_tag[22] ? 35'd0 : prb_sum_stream) + {3'd0, energy};

    always @(posedge power_clk) begin
        if (energy_valid) begin
            case (energy_stream)
                2'd0: begin
                    prb_sum[34:0] <= prb_total;
                end
                2'd1: begin
                    prb_sum[69:35] <= prb_total;
                end
                default: begin
                    prb_sum[104:70] <= prb_total;
                end
            endcase
        end
    end

    // PRB completion, Q = sum >> 8
    reg         event_valid;
    reg  [1:0]  event_stream;
    reg  [8:0]  event_prb;
    reg  [26:0] event_power;
    reg         event_overwrite;
    reg         event_final;
    reg  [8:0]  event_nprb;

    always @(posedge clk) begin
        if (!rst_n) begin
            event_valid <= 1'b0;
        end else begin
            event_valid <= energy_valid & energy_tag[21] & energy_tag[11];
        end
    end

    always @(posedge clk) begin
        if (energy_valid) begin
            event_stream    <= energy_stream;
            event_prb       <= energy_tag[20:12];
            event_power     <= prb_total[34:8];
            event_overwrite <= energy_tag[10];
            event_final     <= energy_tag[9];
            event_nprb      <= energy_tag[8:0];
        end
    end

    // ================================================================
    // Band total per stream, added in two halves
    // ================================================================

    reg  [62:0]  total_low;
    reg  [59:0]  total_high;
    reg          upper_valid;
    reg  [1:0]   upper_stream;
    reg          upper_restart;
    reg  [5:0]   upper_power;
    reg          upper_carry;
    reg          upper_final;

    wire         event_restart;
    wire [20:0]  low_stream;
    wire [19:0]  high_stream;
    wire [21:0]  low_next;
    wire [19:0]  high_next;

    assign event_restart = event_overwrite & (event_prb == 9'd0);
    assign low_stream    = (event_stream == 2'd2) ? total_low[62:42] :
                           (event_stream == 2'd1) ? total_low[41:21] : total_low[20:0];
    assign high_stream   = (upper_stream == 2'd2) ? total_high[59:40] :
                           (upper_stream == 2'd1) ? total_high[39:20] : total_high[19:0];
    assign low_next      = (event_restart ? 22'd0 : {1'b0, low_stream}) + {1'b0, event_power[20:0]};
    assign high_next     = (upper_restart ? 20'd0 : high_stream) + {14'd0, upper_power} + {19'd0, upper_carry};

    always @(posedge clk) begin
        if (!rst_n) begin
            upper_valid <= 1'b0;
        end else begin
            upper_valid <= event_valid;
        end
    end

    always @(posedge clk) begin
        if (event_valid) begin
            case (event_stream)
                2'd0: begin
                    total_low[20:0] <= low_next[20:0];
                end
                2'd1: begin
                    total_low[41:21] <= low_next[20:0];
                end
                default: begin
                    total_low[62:42] <= low_next[20:0];
                end
            endcase
            upper_stream  <= event_stream;
            upper_restart <= event_restart;
            upper_power   <= event_power[26:21];
            upper_carry   <= low_next[21];
            upper_final   <= event_final;
        end
        if (upper_valid) begin
            case (upper_stream)
                2'd0: begin
                    total_high[19:0] <= high_next;
                end
                2'd1: begin
                    total_high[39:20] <= high_next;
                end
                default: begin
                    total_high[59:40] <= high_next;
                end
            endcase
        end
    end

    // ================================================================
    // Detector memory port
    // ================================================================

    // Every port command is registered. A read decided in cycle s
    // reaches the macro in s+1 and its data sits in the capture
    // register in s+3, where an accumulation also decides its write.
    localparam KIND_RMW    = 2'd1;
    localparam KIND_SWEEP  = 2'd2;
    localparam KIND_DETECT = 2'd3;

    reg          command_enable;
    reg          command_write;
    reg  [7:0]   command_address;
    reg  [127:0] command_data;
    wire [127:0] memory_data;

    rxw_sram_256x128 u_memory (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .enable     (command_enable),
        .write      (command_write),
        .address    (command_address),
        .write_data (command_data),
        .read_data  (memory_data)
    );

    // read tracking: kind and stream per stage
    reg  [3:0]   read1;
    reg  [3:0]   read2;
    reg  [3:0]   read3;
    wire [3:0]   read_next;

    always @(posedge clk) begin
        if (!rst_n) begin
            read1 <= 4'd0;
            read2 <= 4'd0;
            read3 <= 4'd0;
        end else begin
            read1 <= read_next;
            read2 <= read1;
            read3 <= read2;
        end
    end

    // capture right after the macro
    wire         capture_clk;
    reg  [127:0] capture;

    rxw_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      ((read2[3:2] != 2'd0) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        capture <= memory_data;
    end

    // ================================================================
    // Pending accumulation per stream
    // ================================================================

    reg  [2:0]   pending;
    reg  [2:0]   pending_busy;
    reg  [20:0]  pending_word;
    reg  [5:0]   pending_lane;
    reg  [80:0]  pending_power;
    reg  [2:0]   pending_overwrite;
    reg  [2:0]   pending_final;

    // ================================================================
    // Sweep state per stream
    // ================================================================

    reg  [2:0]   sweep_active;
    reg  [26:0]  queued_nprb;
    reg  [122:0] total_final;
    reg  [2:0]   sweep_product;
    reg  [2:0]   sweep_drain;
    reg  [20:0]  sweep_word;
    reg  [26:0]  sweep_nprb;
    reg  [146:0] sweep_bound;
    reg  [26:0]  sweep_count;

    wire [2:0]   readable;
    wire [2:0]   blocked;
    wire [2:0]   product_ready;
    wire [26:0]  sweep_less_one;

    // NPRB - 1 gives the last word in [8:2] and its last lane in [1:0]
    generate
        for (t = 0; t < 3; t = t + 1) begin : g_ready
            assign sweep_less_one[9*t+8:9*t] = sweep_nprb[9*t+8:9*t] - 9'd1;

            assign readable[t] = sweep_active[t] & ~sweep_product[t];

            // The next slot's first write to a word waits until the
            // sweep has read it.
            assign blocked[t] = pending[t] & ~pending_busy[t] & sweep_active[t]
                              & (pending_word[7*t+6:7*t] >= sweep_word[7*t+6:7*t]);

            assign product_ready[t] = sweep_product[t] & ~sweep_drain[t];
        end
    endgenerate

    // ================================================================
    // Sweep engine word buffer
    // ================================================================

    reg  [95:0]  buffer;
    reg  [1:0]   buffer_count;
    reg  [1:0]   buffer_stream;
    reg          buffer_final;
    reg  [8:0]   buffer_nprb;

    // word in flight: stream, lanes less one, final word, NPRB
    reg  [13:0]  flight;
    reg  [1:0]   round_robin;

    wire         sweep_in_flight;
    wire         lane_from_capture;
    wire         lane_from_buffer;
    wire         lane_issue;
    wire         engine_room;
    wire         product_hold;

    assign sweep_in_flight   = (read1[3:2] == KIND_SWEEP) | (read2[3:2] == KIND_SWEEP);
    assign lane_from_capture = (read3[3:2] == KIND_SWEEP);
    assign lane_from_buffer  = ~lane_from_capture & (buffer_count != 2'd0);
    assign lane_issue        = lane_from_capture | lane_from_buffer;

    // the next word may arrive once the lanes in hand are used up
    assign engine_room  = ~sweep_in_flight & (~lane_from_capture | (flight[11:10] != 2'd3));
    assign product_hold = |product_ready;

    // ================================================================
    // Port schedule
    // ================================================================

    // Priority: the write of an accumulation read three cycles ago,
    // then a sweep read (a blocked stream first), then accumulation
    // reads, then register-port reads.
    wire [2:0]   sweep_pick;
    wire [2:0]   rotate_pick;
    wire [2:0]   blocked_pick;
    wire [2:0]   rmw_candidates;
    wire [2:0]   rmw_pick;
    wire         write_due;
    wire         sweep_read;
    wire         rmw_read;
    wire         detect_read;
    wire [1:0]   sweep_stream;
    wire [1:0]   rmw_stream;
    wire [1:0]   due_stream;
    reg          detect_busy;

    assign blocked_pick = {blocked[2] & readable[2] & ~(blocked[1] & readable[1]) & ~(blocked[0] & readable[0]),
                           blocked[1] & readable[1] & ~(blocked[0] & readable[0]),
                           blocked[0] & readable[0]};

    assign rotate_pick = (round_robin == 2'd0) ? (readable[1] ? 3'b010 : readable[2] ? 3'b100 : {2'b00, readable[0]}) :
                         (round_robin == 2'd1) ? (readable[2] ? 3'b100 : readable[0] ? 3'b001 : {1'b0, readable[1], 1'b0}) :
                                                 (readable[0] ? 3'b001 : readable[1] ? 3'b010 : {readable[2], 2'b00});

    assign sweep_pick = (|blocked_pick) ? blocked_pick : (product_hold ? 3'b000 : rotate_pick);

    assign rmw_candidates = pending & ~pending_busy & ~blocked;
    assign rmw_pick       = {rmw_candidates[2] & ~rmw_candidates[1] & ~rmw_candidates[0],
                             rmw_candidates[1] & ~rmw_candidates[0],
                             rmw_candidates[0]};

    assign write_due   = (read3[3:2] == KIND_RMW);
    assign sweep_read  = ~write_due & engine_room & (|sweep_pick);
    assign rmw_read    = ~write_due & ~sweep_read & (|rmw_candidates);
    assign detect_read = ~write_due & ~sweep_read & ~rmw_read & det_req & ~detect_busy;

    assign sweep_stream = {sweep_pick[2], sweep_pick[1]};
    assign rmw_stream   = {rmw_pick[2], rmw_pick[1]};
    assign due_stream   = read3[1:0];

    assign read_next = sweep_read  ? {KIND_SWEEP, sweep_stream} :
                       rmw_read    ? {KIND_RMW, rmw_stream} :
                       detect_read ? {KIND_DETECT, 2'd0} :
                                     4'd0;

    // stream t's words start at 66t
    function [7:0] word_address;
        input [1:0] stream;
        input [6:0] word;
        begin
            word_address = ((stream == 2'd2) ? 8'd132 : (stream == 2'd1) ? 8'd66 : 8'd0) + {1'b0, word};
        end
    endfunction

    // accumulate into the captured word
    reg  [6:0]   due_word_index;
    reg  [1:0]   due_lane;
    reg  [26:0]  due_power;
    reg          due_overwrite;
    wire [31:0]  due_old;
    wire [32:0]  due_sum;
    wire [31:0]  due_new;
    wire [127:0] due_word;

    always @(*) begin
        case (due_stream)
            2'd1: begin
                due_word_index = pending_word[13:7];
                due_lane       = pending_lane[3:2];
                due_power      = pending_power[53:27];
                due_overwrite  = pending_overwrite[1];
            end
            2'd2: begin
                due_word_index = pending_word[20:14];
                due_lane       = pending_lane[5:4];
                due_power      = pending_power[80:54];
                due_overwrite  = pending_overwrite[2];
            end
            default: begin
                due_word_index = pending_word[6:0];
                due_lane       = pending_lane[1:0];
                due_power      = pending_power[26:0];
                due_overwrite  = pending_overwrite[0];
            end
        endcase
    end

    assign due_old = capture[32*due_lane +: 32];
    assign due_sum = {1'b0, due_old} + {6'd0, due_power};
    assign due_new = due_overwrite ? {5'd0, due_power} : (due_sum[32] ? 32'hffffffff : due_sum[31:0]);
    assign due_word  = {(due_lane == 2'd3) ? due_new : capture[127:96],
                        (due_lane == 2'd2) ? due_new : capture[95:64],
                        (due_lane == 2'd1) ? due_new : capture[63:32],
                        (due_lane == 2'd0) ? due_new : capture[31:0]};

    wire [6:0]   sweep_target;
    wire [6:0]   rmw_target;

    assign sweep_target = (sweep_stream == 2'd2) ? sweep_word[20:14] :
                          (sweep_stream == 2'd1) ? sweep_word[13:7] : sweep_word[6:0];
    assign rmw_target   = (rmw_stream == 2'd2) ? pending_word[20:14] :
                          (rmw_stream == 2'd1) ? pending_word[13:7] : pending_word[6:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            command_enable <= 1'b0;
            command_write  <= 1'b0;
        end else begin
            command_enable <= write_due | sweep_read | rmw_read | detect_read;
            command_write  <= write_due;
        end
    end

    always @(posedge clk) begin
        if (write_due) begin
            command_address <= word_address(due_stream, due_word_index);
        end else if (sweep_read) begin
            command_address <= word_address(sweep_stream, sweep_target);
        end else if (rmw_read) begin
            command_address <= word_address(rmw_stream, rmw_target);
        end else begin
            command_address <= det_address[9:2];
        end
    end

    wire command_data_clk;

    rxw_clock_gate u_command_data_gate (
        .clk         (clk),
        .enable      (write_due | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (command_data_clk)
    );

    always @(posedge command_data_clk) begin
        command_data <= due_word;
    end

    // ================================================================
    // Pending and sweep state updates
    // ================================================================

    wire [8:0] pick_nprb;
    wire [8:0] pick_less_one;
    wire       pick_final;
    wire [1:0] pick_lanes;

    assign pick_nprb     = (sweep_stream == 2'd2) ? sweep_nprb[26:18] :
                           (sweep_stream == 2'd1) ? sweep_nprb[17:9] : sweep_nprb[8:0];
    assign pick_less_one = (sweep_stream == 2'd2) ? sweep_less_one[26:18] :
                           (sweep_stream == 2'd1) ? sweep_less_one[17:9] : sweep_less_one[8:0];
    assign pick_final    = (sweep_target == pick_less_one[8:2]);
    assign pick_lanes    = pick_final ? pick_less_one[1:0] : 2'd3;

    // product (M x T) issue and the compare pipeline, declared ahead
    wire [2:0] product_pick;
    wire       product_issue;
    reg        decide_valid;
    reg  [1:0] decide_stream;

    assign product_pick  = {product_ready[2] & ~product_ready[1] & ~product_ready[0],
                            product_ready[1] & ~product_ready[0],
                            product_ready[0]};
    assign product_issue = ~lane_issue & (|product_ready);

    generate
        for (t = 0; t < 3; t = t + 1) begin : g_state
            wire event_here;
            wire final_here;
            wire upper_here;
            wire read_here;
            wire due_here;

            assign event_here = event_valid & (event_stream == t);
            assign final_here = event_here & event_final;
            assign upper_here = upper_valid & upper_final & (upper_stream == t);
            assign read_here  = sweep_read & sweep_pick[t];
            assign due_here   = write_due & (due_stream == t);

            always @(posedge clk) begin
                if (!rst_n) begin
                    pending[t]      <= 1'b0;
                    pending_busy[t] <= 1'b0;
                end else begin
                    if (event_here) begin
                        pending[t]      <= 1'b1;
                        pending_busy[t] <= 1'b0;
                    end else if (due_here) begin
                        pending[t]      <= 1'b0;
                        pending_busy[t] <= 1'b0;
                    end else if (rmw_read & rmw_pick[t]) begin
                        pending_busy[t] <= 1'b1;
                    end
                end
            end

            always @(posedge clk) begin
                if (event_here) begin
                    pending_word[7*t+6:7*t]    <= event_prb[8:2];
                    pending_lane[2*t+1:2*t]    <= event_prb[1:0];
                    pending_power[27*t+26:27*t] <= event_power;
                    pending_overwrite[t]       <= event_overwrite;
                    pending_final[t]           <= event_final;
                end
            end

            // A slot's sweep starts with its final write, which the
            // interlock holds until the previous sweep has passed it.
            // With NPRB lowered, a short slot can end while the previous,
            // longer sweep still reads. It makes no decision, because the
            // next slot overwrites its words before they could be read,
            // and holding that slot back would stall the stream's pending
            // entry past the next PRB.
            wire finish_write;
            wire start;

            assign finish_write = due_here & pending_final[t];
            assign start        = finish_write & ~sweep_active[t];

            always @(posedge clk) begin
                if (!rst_n) begin
                    sweep_active[t]  <= 1'b0;
                    sweep_product[t] <= 1'b0;
                    sweep_drain[t]   <= 1'b0;
                end else begin
                    if (start) begin
                        sweep_active[t]  <= 1'b1;
                        sweep_product[t] <= 1'b1;
                    end else begin
                        if (product_issue & product_pick[t]) begin
                            sweep_product[t] <= 1'b0;
                        end
                        if (read_here & pick_final) begin
                            sweep_active[t] <= 1'b0;
                        end
                    end

                    if (read_here & pick_final) begin
                        sweep_drain[t] <= 1'b1;
                    end else if (decide_valid & (decide_stream == t)) begin
                        sweep_drain[t] <= 1'b0;
                    end
                end
            end

            always @(posedge clk) begin
                if (final_here) begin
                    queued_nprb[9*t+8:9*t] <= event_nprb;
                end
                if (upper_here) begin
                    total_final[41*t+40:41*t] <= {high_next, total_low[21*t +: 21]};
                end
                if (start) begin
                    sweep_word[7*t+6:7*t] <= 7'd0;
                    sweep_nprb[9*t+8:9*t] <= queued_nprb[9*t+8:9*t];
                end else if (read_here) begin
                    sweep_word[7*t+6:7*t] <= sweep_word[7*t+6:7*t] + 7'd1;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            round_robin <= 2'd0;
        end else if (sweep_read) begin
            round_robin <= sweep_stream;
        end
    end

    always @(posedge clk) begin
        if (sweep_read) begin
            flight <= {sweep_stream, pick_lanes, pick_final, pick_nprb};
        end
    end

    // ================================================================
    // Register-port reads
    // ================================================================

    always @(posedge clk) begin
        if (!rst_n) begin
            detect_busy <= 1'b0;
            det_ack     <= 1'b0;
        end else begin
            if (detect_read) begin
                detect_busy <= 1'b1;
            end else if (det_ack) begin
                detect_busy <= 1'b0;
            end
            det_ack <= (read3[3:2] == KIND_DETECT);
        end
    end

    always @(posedge clk) begin
        if (read3[3:2] == KIND_DETECT) begin
            det_rdata <= capture[32*det_address[1:0] +: 32];
        end
    end

    // ================================================================
    // Sweep engine: operand stage
    // ================================================================

    // Each lane gives NPRB x A[p]; the product issue gives M x T once
    // per sweep.
    reg         lane_valid;
    reg         lane_product;
    reg  [1:0]  lane_stream;
    reg         lane_final;
    wire        engine_clk;
    reg         rows_valid;
    reg         multiply_valid;
    reg         compare_valid;

    rxw_clock_gate u_engine_gate (
        .clk         (clk),
        .enable      (lane_issue | product_issue | lane_valid | rows_valid | multiply_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (engine_clk)
    );

    wire [1:0]  issue_stream;
    wire [31:0] issue_accumulator;
    wire [8:0]  issue_nprb;
    wire        issue_final;
    wire [1:0]  product_stream;

    assign product_stream    = {product_pick[2], product_pick[1]};
    assign issue_stream      = lane_from_capture ? flight[13:12] : lane_issue ? buffer_stream : product_stream;
    assign issue_accumulator = lane_from_capture ? capture[31:0] : buffer[31:0];
    assign issue_nprb        = lane_from_capture ? flight[8:0] : buffer_nprb;
    assign issue_final       = lane_from_capture ? (flight[9] & (flight[11:10] == 2'd0))
                                                 : (buffer_final & (buffer_count == 2'd1));

    always @(posedge engine_clk) begin
        if (lane_from_capture) begin
            buffer        <= capture[127:32];
            buffer_stream <= flight[13:12];
            buffer_final  <= flight[9];
            buffer_nprb   <= flight[8:0];
        end else begin
            buffer <= {32'd0, buffer[95:32]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            buffer_count <= 2'd0;
        end else if (lane_from_capture) begin
            buffer_count <= flight[11:10];
        end else if (lane_from_buffer) begin
            buffer_count <= buffer_count - 2'd1;
        end
    end

    reg  [40:0] operand_big;
    reg  [8:0]  operand_small;

    always @(posedge engine_clk) begin
        if (lane_issue) begin
            operand_big   <= {9'd0, issue_accumulator};
            operand_small <= issue_nprb;
        end else begin
            operand_big   <= (product_stream == 2'd2) ? total_final[122:82] :
                             (product_stream == 2'd1) ? total_final[81:41] : total_final[40:0];
            operand_small <= {1'b0, margin};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            lane_valid <= 1'b0;
        end else begin
            lane_valid <= lane_issue | product_issue;
        end
    end

    always @(posedge engine_clk) begin
        lane_product <= ~lane_issue;
        lane_stream  <= issue_stream;
        lane_final   <= issue_final;
    end

    // ================================================================
    // Sweep engine: 9 x 41 multiplier
    // ================================================================

    // Products stay below 2^49 (M x T and 264 x A[p]), so the rows
    // are kept to 49 bits.
    wire [440:0] multiplier_row;
    wire [48:0]  tree_s0;
    wire [48:0]  tree_c0;
    wire [48:0]  tree_s1;
    wire [48:0]  tree_c1;
    wire [48:0]  tree_s2;
    wire [48:0]  tree_c2;
    wire [48:0]  tree_s3;
    wire [48:0]  tree_c3;
    wire [48:0]  tree_s4;
    wire [48:0]  tree_c4;
    wire [48:0]  tree_s5;
    wire [48:0]  tree_c5;
    wire [48:0]  tree_s6;
    wire [48:0]  tree_c6;

    generate
        for (t = 0; t < 9; t = t + 1) begin : g_row
            assign multiplier_row[49*t+48:49*t] = operand_small[t] ? ({8'd0, operand_big} << t) : 49'd0;
        end
    endgenerate

    assign tree_s0 = wide_sum  (multiplier_row[48:0],    multiplier_row[97:49],   multiplier_row[146:98]);
    assign tree_c0 = wide_carry(multiplier_row[48:0],    multiplier_row[97:49],   multiplier_row[146:98]);
    assign tree_s1 = wide_sum  (multiplier_row[195:147], multiplier_row[244:196], multiplier_row[293:245]);
    assign tree_c1 = wide_carry(multiplier_row[195:147], multiplier_row[244:196], multiplier_row[293:245]);
    assign tree_s2 = wide_sum  (multiplier_row[342:294], multiplier_row[391:343], multiplier_row[440:392]);
    assign tree_c2 = wide_carry(multiplier_row[342:294], multiplier_row[391:343], multiplier_row[440:392]);
    assign tree_s3 = wide_sum  (tree_s0, tree_c0, tree_s1);
    assign tree_c3 = wide_carry(tree_s0, tree_c0, tree_s1);
    assign tree_s4 = wide_sum  (tree_c1, tree_s2, tree_c2);
    assign tree_c4 = wide_carry(tree_c1, tree_s2, tree_c2);
    assign tree_s5 = wide_sum  (tree_s3, tree_c3, tree_s4);
    assign tree_c5 = wide_carry(tree_s3, tree_c3, tree_s4);
    assign tree_s6 = wide_sum  (tree_s5, tree_c5, tree_c4);
    assign tree_c6 = wide_carry(tree_s5, tree_c5, tree_c4);

    reg  [48:0] rows_sum;
    reg  [48:0] rows_carry;
    reg         rows_product;
    reg  [1:0]  rows_stream;
    reg         rows_final;

    always @(posedge engine_clk) begin
        rows_sum   <= tree_s6;
        rows_carry <= tree_c6;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rows_valid <= 1'b0;
        end else begin
            rows_valid <= lane_valid;
        end
    end

    always @(posedge engine_clk) begin
        rows_product <= lane_product;
        rows_stream  <= lane_stream;
        rows_final   <= lane_final;
    end

    reg  [48:0] multiply;
    reg         multiply_product;
    reg  [1:0]  multiply_stream;
    reg         multiply_final;
    always @(posedge engine_clk) begin
        multiply <= rows_sum + rows_carry;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            multiply_valid <= 1'b0;
        end else begin
            multiply_valid <= rows_valid;
        end
    end

    always @(posedge engine_clk) begin
        multiply_product <= rows_product;
        multiply_stream  <= rows_stream;
        multiply_final   <= rows_final;
    end

    // ================================================================
    // Sweep engine: compare 16 x NPRB x A[p] against M x T
    // ================================================================

    wire [48:0] scaled;
    wire [48:0] bound;
    reg         compare_above_high;
    reg         compare_equal_high;
    reg         compare_above_low;
    reg  [1:0]  compare_stream;
    reg         compare_final;

    assign scaled = {multiply[44:0], 4'd0};
    assign bound  = (multiply_stream == 2'd2) ? sweep_bound[146:98] :
                    (multiply_stream == 2'd1) ? sweep_bound[97:49] : sweep_bound[48:0];

    always @(posedge engine_clk) begin
        compare_above_high <= (scaled[48:24] > bound[48:24]);
        compare_equal_high <= (scaled[48:24] == bound[48:24]);
        compare_above_low  <= (scaled[23:0] > bound[23:0]);
        compare_stream     <= multiply_stream;
        compare_final      <= multiply_final;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            compare_valid <= 1'b0;
        end else begin
            compare_valid <= multiply_valid & ~multiply_product;
        end
    end

    generate
        for (t = 0; t < 3; t = t + 1) begin : g_bound
            always @(posedge clk) begin
                if (multiply_valid & multiply_product & (multiply_stream == t)) begin
                    sweep_bound[49*t+48:49*t] <= multiply;
                end
            end
        end
    endgenerate

    // ================================================================
    // Count and decision
    // ================================================================

    wire       above;
    wire [8:0] count_now;
    reg  [8:0] decide_count;

    assign above     = compare_above_high | (compare_equal_high & compare_above_low);
    wire [8:0] count_stream;

    assign count_stream = (compare_stream == 2'd2) ? sweep_count[26:18] :
                          (compare_stream == 2'd1) ? sweep_count[17:9] : sweep_count[8:0];
    assign count_now    = count_stream + {8'd0, above};

    generate
        for (t = 0; t < 3; t = t + 1) begin : g_count
            always @(posedge clk) begin
                if (multiply_valid & multiply_product & (multiply_stream == t)) begin
                    sweep_count[9*t+8:9*t] <= 9'd0;
                end else if (compare_valid & (compare_stream == t)) begin
                    sweep_count[9*t+8:9*t] <= count_now;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            decide_valid <= 1'b0;
        end else begin
            decide_valid <= compare_valid & compare_final;
        end
    end

    always @(posedge clk) begin
        if (compare_valid & compare_final) begin
            decide_stream <= compare_stream;
            decide_count  <= count_now;
        end
    end

    wire [2:0] code;

    assign code = {2'd0, (decide_count >= thresholds[8:0])}
                + {2'd0, (decide_count >= thresholds[17:9])}
                + {2'd0, (decide_count >= thresholds[26:18])}
                + {2'd0, (decide_count >= thresholds[35:27])};

    generate
        for (t = 0; t < 3; t = t + 1) begin : g_decision
            always @(posedge clk) begin
                if (!rst_n) begin
                    decision[3*t+2:3*t]       <= 3'd0;
                    exceed_count[9*t+8:9*t]   <= 9'd0;
                    decisions_made[8*t+7:8*t] <= 8'd0;
                end else if (decide_valid & (decide_stream == t)) begin
                    decision[3*t+2:3*t]       <= code;
                    exceed_count[9*t+8:9*t]   <= decide_count;
                    decisions_made[8*t+7:8*t] <= decisions_made[8*t+7:8*t] + 8'd1;
                end
            end
        end
    endgenerate

endmodule
