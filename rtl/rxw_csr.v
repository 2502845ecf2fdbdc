// ====================================================================
// rxw_csr.v   Register port handshake, crossing and register file
// ====================================================================

module rxw_csr #(
    parameter LANES = 2
) (
    input  wire                 core_clk,
    input  wire                 core_rst_n,
    input  wire                 reg_clk,
    input  wire                 reg_rst_n,
    input  wire                 scan_en,

    input  wire                 csr_req,
    input  wire                 csr_write,
    input  wire [11:0]          csr_addr,
    input  wire [31:0]          csr_wdata,
    output reg                  csr_ack,
    output reg  [31:0]          csr_rdata,

    output reg  [8:0]           nprb,
    output reg  [5:0]           slot_len,
    output reg  [7:0]           margin,
    output reg  [35:0]          thresholds,
    output wire [3*LANES-1:0]   ramp_fixed,
    output wire [9*LANES-1:0]   ramp_fixed_code,
    output reg  [399:0]         coefficients,

    input  wire [9*LANES-1:0]   decision,
    input  wire [27*LANES-1:0]  exceed_count,
    input  wire [24*LANES-1:0]  decisions_made,
    input  wire [16*LANES-1:0]  drop_count,
    input  wire [16*LANES-1:0]  overflow_count,

    output reg  [LANES-1:0]     weight_req,
    output wire                 weight_write,
    output wire [7:0]           weight_address,
    output wire [31:0]          weight_wdata,
    input  wire [LANES-1:0]     weight_ack,
    input  wire [32*LANES-1:0]  weight_rdata,

    output reg  [LANES-1:0]     det_req,
    output wire [9:0]           det_address,
    input  wire [LANES-1:0]     det_ack,
    input  wire [32*LANES-1:0]  det_rdata
);

    genvar s;
    integer lane;
    integer index;

    // ================================================================
    // Register-port side, reg_clk
    // ================================================================

    // The request is registered as a level, and the access fields are
    // taken with its rising edge and then held for the core to read.
    reg         request_level;
    reg         request_write;
    reg  [11:0] request_address;
    reg  [31:0] request_data;
    wire        acknowledge_sync;
    reg         acknowledge_level;
    reg  [31:0] read_data;

    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            request_level <= 1'b0;
        end else begin
            request_level <= csr_req;
        end
    end

    always @(posedge reg_clk) begin
        if (csr_req & ~request_level) begin
            request_write   <= csr_write;
            request_address <= csr_addr;
            request_data    <= csr_wdata;
        end
    end

    rxw_sync #(
        .WIDTH (1)
    ) u_acknowledge_sync (
        .clk      (reg_clk),
        .async_in (acknowledge_level),
        .sync_out (acknowledge_sync)
    );

    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            csr_ack   <= 1'b0;
            csr_rdata <= 32'd0;
        end else begin
            csr_ack <= acknowledge_sync;
            if (acknowledge_sync & ~csr_ack) begin
                csr_rdata <= read_data;
            end
        end
    end

    // ================================================================
    // Core side, access sequence
    // ================================================================

    localparam STATE_IDLE   = 2'd0;
    localparam STATE_ACCESS = 2'd1;
    localparam STATE_MEMORY = 2'd2;
    localparam STATE_DONE   = 2'd3;

    wire        request_sync;
    reg  [1:0]  state;
    reg         access_write;
    reg  [11:0] access_address;
    reg  [31:0] access_data;

    rxw_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk      (core_clk),
        .async_in (request_level),
        .sync_out (request_sync)
    );

    // the access fields are stable while the request level is high
    always @(posedge core_clk) begin
        if ((state == STATE_IDLE) & request_sync & ~acknowledge_level) begin
            access_write   <= request_write;
            access_address <= request_address;
            access_data    <= request_data;
        end
    end

    // address windows
    wire        in_registers;
    wire        in_weight;
    wire        in_detect;
    wire [1:0]  weight_window;
    wire        detect_lane;
    wire [LANES-1:0] weight_select;
    wire [LANES-1:0] detect_select;

    assign in_registers  = (access_address[11:10] == 2'b00);
    assign in_weight     = (access_address[11:10] == 2'b01);
    assign in_detect     = access_address[11];
    assign weight_window = access_address[9:8];
    assign detect_lane   = access_address[10];

    generate
        for (s = 0; s < LANES; s = s + 1) begin : g_select
            assign weight_select[s] = in_weight & ((weight_window == s) | ((weight_window == 2'd2) & access_write));
            assign detect_select[s] = in_detect & (detect_lane == s) & ~access_write;
        end
    endgenerate

    wire memory_access;
    wire [LANES-1:0] weight_left;
    wire [LANES-1:0] detect_left;
    reg  [31:0] register_value;

    assign memory_access = |{weight_select, detect_select};
    assign weight_left   = weight_req & ~weight_ack;
    assign detect_left   = det_req & ~det_ack;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            state             <= STATE_IDLE;
            acknowledge_level <= 1'b0;
            weight_req        <= {LANES{1'b0}};
            det_req           <= {LANES{1'b0}};
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (request_sync & ~acknowledge_level) begin
                        state <= STATE_ACCESS;
                    end
                end
                STATE_ACCESS: begin
                    if (memory_access) begin
                        weight_req <= weight_select;
                        det_req    <= detect_select;
                        state      <= STATE_MEMORY;
                    end else begin
                        acknowledge_level <= 1'b1;
                        state             <= STATE_DONE;
                    end
                end
                STATE_MEMORY: begin
                    weight_req <= weight_left;
                    det_req    <= detect_left;
                    if (~(|weight_left) & ~(|detect_left)) begin
                        acknowledge_level <= 1'b1;
                        state             <= STATE_DONE;
                    end
                end
                default: begin
                    if (~request_sync) begin
                        acknowledge_level <= 1'b0;
                        state             <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    assign weight_write   = access_write;
    assign weight_address = access_address[7:0];
    assign weight_wdata   = access_data;
    assign det_address    = access_address[9:0];

    // The read-data register has no reset, so an access completed just
    // before a core reset still returns its own data.
    always @(posedge core_clk) begin
        if (state == STATE_ACCESS) begin
            read_data <= access_write ? 32'd0 : register_value;
        end else if (state == STATE_MEMORY) begin
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                if (weight_req[lane] & weight_ack[lane] & ~access_write) begin
                    read_data <= weight_rdata[32*lane +: 32];
                end
                if (det_req[lane] & det_ack[lane]) begin
                    read_data <= det_rdata[32*lane +: 32];
                end
            end
        end
    end

    // ================================================================
    // Register writes
    // ================================================================

    wire        write_strobe;
    wire        setting_write;
    wire        coefficient_write;
    wire [8:0]  nprb_field;
    wire [5:0]  slot_field;
    wire [2:0]  code_field;

    assign write_strobe      = (state == STATE_ACCESS) & access_write & in_registers;
    assign setting_write     = write_strobe & (access_address[9:5] == 5'd0);
    assign coefficient_write = write_strobe & (access_address[9:0] >= 10'h040) & (access_address[9:0] <= 10'h058);

    assign nprb_field = access_data[8:0];
    assign slot_field = access_data[5:0];
    assign code_field = (access_data[2:0] > 3'd4) ? 3'd4 : access_data[2:0];

    // settings bank
    wire setting_clk;
    reg  [23:0] ramp_config;

    rxw_clock_gate u_setting_gate (
        .clk         (core_clk),
        .enable      (setting_write | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (setting_clk)
    );

    always @(posedge setting_clk) begin
        if (!core_rst_n) begin
            nprb        <= 9'd264;
            slot_len    <= 6'd14;
            margin      <= 8'h20;
            thresholds  <= {9'd96, 9'd48, 9'd16, 9'd4};
            ramp_config <= 24'd0;
        end else begin
            case (access_address[4:0])
                5'h04: begin
                    nprb <= (nprb_field == 9'd0) ? 9'd1 : (nprb_field > 9'd264) ? 9'd264 : nprb_field;
                end
                5'h05: begin
                    slot_len <= (slot_field == 6'd0) ? 6'd1 : (slot_field > 6'd32) ? 6'd32 : slot_field;
                end
                5'h06: begin
                    margin <= access_data[7:0];
                end
                5'h08: begin
                    thresholds[8:0] <= access_data[8:0];
                end
                5'h09: begin
                    thresholds[17:9] <= access_data[8:0];
                end
                5'h0a: begin
                    thresholds[26:18] <= access_data[8:0];
                end
                5'h0b: begin
                    thresholds[35:27] <= access_data[8:0];
                end
                5'h10: begin
                    ramp_config[3:0] <= {access_data[3], code_field};
                end
                5'h11: begin
                    ramp_config[7:4] <= {access_data[3], code_field};
                end
                5'h12: begin
                    ramp_config[11:8] <= {access_data[3], code_field};
                end
                5'h13: begin
                    ramp_config[15:12] <= {access_data[3], code_field};
                end
                5'h14: begin
                    ramp_config[19:16] <= {access_data[3], code_field};
                end
                5'h15: begin
                    ramp_config[23:20] <= {access_data[3], code_field};
                end
                default: begin
                end
            endcase
        end
    end

    generate
        for (s = 0; s < 3 * LANES; s = s + 1) begin : g_ramp
            assign ramp_fixed[s]              = ramp_config[4*s+3];
            assign ramp_fixed_code[3*s+2:3*s] = ramp_config[4*s+2:4*s];
        end
    endgenerate

    // coefficient bank, c[0] = 1.0 for every ramp code after reset
    wire coefficient_clk;

    rxw_clock_gate u_coefficient_gate (
        .clk         (core_clk),
        .enable      (coefficient_write | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (coefficient_clk)
    );

    generate
        for (s = 0; s < 25; s = s + 1) begin : g_coefficient
            always @(posedge coefficient_clk) begin
                if (!core_rst_n) begin
                    coefficients[16*s+15:16*s] <= ((s % 5) == 2) ? 16'h4000 : 16'h0000;
                end else if (access_address[6:0] == (7'h40 + s)) begin
                    coefficients[16*s+15:16*s] <= access_data[15:0];
                end
            end
        end
    endgenerate

    // ================================================================
    // Register reads
    // ================================================================

    wire [31:0] register_offset;
    wire [3:0]  metal_revision;

    assign register_offset = {25'd0, access_address[6:0]};

    rxw_metal_revision u_metal_revision (
        .revision (metal_revision)
    );

    always @(*) begin
        register_value = 32'd0;
        if (in_registers & (access_address[9:7] == 3'd0)) begin
            case (access_address[6:0])
                7'h00: begin
                    register_value = {24'h525857, metal_revision, 4'h1};
                end
                7'h04: begin
                    register_value = {23'd0, nprb};
                end
                7'h05: begin
                    register_value = {26'd0, slot_len};
                end
                7'h06: begin
                    register_value = {24'd0, margin};
                end
                7'h08: begin
                    register_value = {23'd0, thresholds[8:0]};
                end
                7'h09: begin
                    register_value = {23'd0, thresholds[17:9]};
                end
                7'h0a: begin
                    register_value = {23'd0, thresholds[26:18]};
                end
                7'h0b: begin
                    register_value = {23'd0, thresholds[35:27]};
                end
                default: begin
                end
            endcase

            for (index = 0; index < 6; index = index + 1) begin
                if (register_offset == 32'h10 + index) begin
                    register_value = {28'd0, ramp_config[4*index +: 4]};
                end
            end

            for (index = 0; index < 3 * LANES; index = index + 1) begin
                if (register_offset == 32'h18 + index) begin
                    register_value = {8'd0, decisions_made[8*index +: 8], 3'd0,
                                      exceed_count[9*index +: 9], 1'b0, decision[3*index +: 3]};
                end
            end

            for (index = 0; index < LANES; index = index + 1) begin
                if (register_offset == 32'h20 + index) begin
                    register_value = {overflow_count[16*index +: 16], drop_count[16*index +: 16]};
                end
            end

            for (index = 0; index < 25; index = index + 1) begin
                if (register_offset == 32'h40 + index) begin
                    register_value = {16'd0, coefficients[16*index +: 16]};
                end
            end
        end
    end

endmodule
