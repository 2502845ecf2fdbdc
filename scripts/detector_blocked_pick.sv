// ====================================================================
// detector_blocked_pick.sv   Detector blocked pick after an NPRB fall
// ====================================================================

module detector_blocked_pick (
    input  wire         clk,
    input  wire [15:0]  fr_i,
    input  wire [15:0]  fr_q
);

    // ================================================================
    // Return sequence
    // ================================================================

    // Stream 0 of one lane returns three whole symbols after reset.
    // Symbol A has NPRB_A PRBs. NPRB is then written to NPRB_B, and
    // after gap idle cycles B and C follow back to back. The solver
    // picks the values within the bounds below.
    (* anyconst *) reg [8:0] nprb_a;
    (* anyconst *) reg [8:0] nprb_b;
    (* anyconst *) reg [3:0] gap;
    (* anyconst *) reg [2:0] long_flags;

    always @(*) begin
        assume (nprb_a >= 9'd9 && nprb_a <= 9'd16);
        assume (nprb_b >= 9'd1 && nprb_b <= 9'd2);
    end

    reg [9:0] step = 10'd0;

    always @(posedge clk) begin
        if (step != 10'h3ff) begin
            step <= step + 10'd1;
        end
    end

    wire       rst_n;
    wire [9:0] a_start;
    wire [9:0] a_end;
    wire [9:0] b_start;
    wire [9:0] c_start;
    wire [9:0] c_end;

    assign rst_n   = (step >= 10'd2);
    assign a_start = 10'd6;
    assign a_end   = a_start + 10'd12 * nprb_a;
    assign b_start = a_end + {6'd0, gap};
    assign c_start = b_start + 10'd12 * nprb_b;
    assign c_end   = c_start + 10'd12 * nprb_b;

    // The compensator latches NPRB at each symbol's first subcarrier,
    // so a write that lands anywhere after A's start acts as this one.
    wire       fr_valid;
    wire       fr_start;
    wire [8:0] nprb;

    assign fr_valid = ((step >= a_start) && (step < a_end)) || ((step >= b_start) && (step < c_end));
    assign fr_start = (step == a_start) || (step == b_start) || (step == c_start);
    assign nprb     = (step < a_end) ? nprb_a : nprb_b;

    // one record entry per symbol issued ahead of the returns
    wire record_push;
    wire record_long;

    assign record_push = (step >= 10'd2) && (step < 10'd5);
    assign record_long = (step == 10'd2) ? long_flags[0] :
                         (step == 10'd3) ? long_flags[1] : long_flags[2];

    // ================================================================
    // Compensator and detector of the lane
    // ================================================================

    wire        ce_valid;
    wire [1:0]  ce_stream;
    wire        ce_start;
    wire [15:0] ce_i;
    wire [15:0] ce_q;
    wire        ce_last;
    wire        ce_long;
    wire [8:0]  ce_nprb;
    wire [2:0]  blocked_pick;

    rxw_compensator u_compensator (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .fr_valid       (fr_valid),
        .fr_stream      (2'd0),
        .fr_start       (fr_start),
        .fr_i           (fr_i),
        .fr_q           (fr_q),
        .record_push    (record_push),
        .record_stream  (2'd0),
        .record_code    (3'd0),
        .record_long    (record_long),
        .coefficients   (400'd0),
        .nprb           (nprb),
        .ce_valid       (ce_valid),
        .ce_stream      (ce_stream),
        .ce_start       (ce_start),
        .ce_i           (ce_i),
        .ce_q           (ce_q),
        .ce_last        (ce_last),
        .ce_long        (ce_long),
        .ce_nprb        (ce_nprb),
        .drop_count     (),
        .overflow_count ()
    );

    // blocked_pick is an internal net, made a port by the script
    rxw_detector u_detector (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .in_valid       (ce_valid),
        .in_stream      (ce_stream),
        .in_first       (ce_start),
        .in_last        (ce_last),
        .in_long        (ce_long),
        .in_nprb        (ce_nprb),
        .in_i           (ce_i),
        .in_q           (ce_q),
        .slot_len       (6'd1),
        .margin         (8'h20),
        .thresholds     ({9'd96, 9'd48, 9'd16, 9'd4}),
        .det_req        (1'b0),
        .det_address    (10'd0),
        .det_ack        (),
        .det_rdata      (),
        .decision       (),
        .exceed_count   (),
        .decisions_made (),
        .blocked_pick   (blocked_pick)
    );

    // ================================================================
    // Property
    // ================================================================

    // This states that the blocked pick never acts. The check expects
    // it to fail, and the counterexample is the trace that reaches it.
    always @(*) begin
        if (rst_n) begin
            assert (blocked_pick == 3'b000);
        end
    end

endmodule
