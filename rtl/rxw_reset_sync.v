// ====================================================================
// rxw_reset_sync.v   Reset synchronizer and assertion pipeline
// ====================================================================

module rxw_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_n
);

    reg  sync1_n;
    reg  sync2_n;
    reg  delay1_n;
    reg  delay2_n;
    wire released_n;

    // asynchronous assertion, synchronous release
    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            sync1_n <= 1'b0;
            sync2_n <= 1'b0;
        end else begin
            sync1_n <= 1'b1;
            sync2_n <= sync1_n;
        end
    end

    assign released_n = test_mode ? rst_in_n : sync2_n;

    // The synchronous resets and the clock-gate forcing are taken from two
    // plain flops, so that assertion too reaches the logic on a clock edge.
    always @(posedge clk) begin
        delay1_n <= released_n;
        delay2_n <= delay1_n;
    end

    assign rst_n = delay2_n;

endmodule
