// ====================================================================
// rxw_issue.v   Stream phase arbiter and FFT issue registers
// ====================================================================

module rxw_issue (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [2:0]  launch_request,
    output wire [2:0]  launch_release,
    input  wire [95:0] launch_sample,
    input  wire [11:0] launch_exponent,
    input  wire [8:0]  record_code,
    input  wire [2:0]  record_long,

    output reg         fi_valid,
    output reg  [1:0]  fi_stream,
    output reg         fi_start,
    output reg  [3:0]  fi_exp,
    output reg  [15:0] fi_i,
    output reg  [15:0] fi_q,

    output wire        record_push,
    output wire [1:0]  record_stream,
    output reg  [2:0]  record_code_out,
    output reg         record_long_out
);

    // ----------------------------------------------------------------
    // Phase allocation
    // ----------------------------------------------------------------

    reg  [1:0]  phase;
    reg  [2:0]  hold;
    reg  [5:0]  hold_phase;
    reg  [35:0] remaining;

    wire [2:0]  phase_match;
    wire        phase_free;
    wire [2:0]  grant;

    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= 2'd0;
        end else begin
            phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
        end
    end

    assign phase_match[0] = hold[0] && (hold_phase[1:0] == phase);
    assign phase_match[1] = hold[1] && (hold_phase[3:2] == phase);
    assign phase_match[2] = hold[2] && (hold_phase[5:4] == phase);
    assign phase_free = (phase_match == 3'd0);

    // first free phase, lower tag first
    assign grant[0] = phase_free && launch_request[0];
    assign grant[1] = phase_free && launch_request[1] && !launch_request[0];
    assign grant[2] = phase_free && launch_request[2] && !launch_request[1] && !launch_request[0];

    assign launch_release = grant | phase_match;

    genvar t;
    generate
        for (t = 0; t < 3; t = t + 1) begin : g_stream
            always @(posedge clk) begin
                if (!rst_n) begin
                    hold[t] <= 1'b0;
                end else if (grant[t]) begin
                    hold[t] <= 1'b1;
                end else if (phase_match[t] && remaining[12*t+11:12*t] == 12'd0) begin
                    hold[t] <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (grant[t]) begin
                    hold_phase[2*t+1:2*t] <= phase;
                    remaining[12*t+11:12*t] <= 12'd4094;
                end else if (phase_match[t]) begin
                    remaining[12*t+11:12*t] <= remaining[12*t+11:12*t] - 12'd1;
                end
            end
        end
    endgenerate

    // ----------------------------------------------------------------
    // Stream select after the launch stage
    // ----------------------------------------------------------------

    reg  [2:0]  launched;
    reg  [2:0]  first;
    reg         select_valid;
    reg  [1:0]  select_stream;
    reg         select_start;
    reg  [3:0]  select_exponent;
    reg  [31:0] select_sample;
    reg  [2:0]  select_code;
    reg         select_long;

    always @(posedge clk) begin
        if (!rst_n) begin
            launched <= 3'd0;
            first <= 3'd0;
            select_valid <= 1'b0;
            select_start <= 1'b0;
        end else begin
            launched <= launch_release;
            first <= grant;
            select_valid <= launched != 3'd0;
            select_start <= first != 3'd0;
        end
    end

    // Phases are distinct, so at most one stream is launched in a cycle.
    always @(posedge clk) begin
        select_stream <= {launched[2], launched[1]};
        select_sample <= ({32{launched[0]}} & launch_sample[31:0])
                       | ({32{launched[1]}} & launch_sample[63:32])
                       | ({32{launched[2]}} & launch_sample[95:64]);
        select_exponent <= ({4{launched[0]}} & launch_exponent[3:0])
                         | ({4{launched[1]}} & launch_exponent[7:4])
                         | ({4{launched[2]}} & launch_exponent[11:8]);
        select_code <= ({3{first[0]}} & record_code[2:0])
                     | ({3{first[1]}} & record_code[5:3])
                     | ({3{first[2]}} & record_code[8:6]);
        select_long <= |(first & record_long);
    end

    // ----------------------------------------------------------------
    // Issue registers at the east edge
    // ----------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            fi_valid <= 1'b0;
            fi_start <= 1'b0;
        end else begin
            fi_valid <= select_valid;
            fi_start <= select_start;
        end
    end

    always @(posedge clk) begin
        fi_stream <= select_stream;
        fi_exp <= select_exponent;
        fi_i <= select_sample[15:0];
        fi_q <= select_sample[31:16];
        record_code_out <= select_code;
        record_long_out <= select_long;
    end

    // the record is pushed with fi_start
    assign record_push = fi_start;
    assign record_stream = fi_stream;

endmodule
