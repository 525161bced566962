// Core-side register file behind the APB bridge.
module vtt_registers (
    input  wire        clk,
    input  wire        rst_n,

    // REGISTER BUS
    input  wire        reg_valid,
    input  wire        reg_write,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_done,
    output reg  [31:0] reg_rdata,
    output reg         reg_error,

    // SETTINGS
    output reg         track_enable,
    output reg         hold,
    output reg  [15:0] threshold,
    output reg  [3:0]  kp_shift,
    output reg  [3:0]  ki_shift,
    output reg         coef_stale,
    output reg         mbist_inject,

    // COMMANDS
    output reg         corr_request_valid,
    output reg  [2:0]  corr_request_line,
    output reg  [15:0] corr_request_slope,
    output wire        mbist_request,

    // HOST ACCESS
    output wire        host_start,
    output wire [12:0] host_address,
    input  wire        host_complete,
    input  wire [31:0] host_complete_rdata,

    // STATUS
    input  wire        in_flight,
    input  wire        any_pending,
    input  wire        clearing,
    input  wire        sample_accepted,
    input  wire [15:0] event_count,
    input  wire        mbist_busy,
    input  wire        mbist_done,
    input  wire        mbist_fail,
    input  wire [3:0]  partition_fail,
    input  wire [1:0]  bank_fail,
    input  wire        set_stale,

    // LINE READBACK
    output wire [2:0]  read_line,
    input  wire [26:0] read_total_i,
    input  wire [26:0] read_total_q,
    input  wire [19:0] read_slope_acc
);

    // ADDRESS DECODE
    wire is_ctrl         = (reg_addr == 12'h004);
    wire is_status       = (reg_addr == 12'h008);
    wire is_threshold    = (reg_addr == 12'h00C);
    wire is_gain         = (reg_addr == 12'h010);
    wire is_corr_req     = (reg_addr == 12'h014);
    wire is_event_count  = (reg_addr == 12'h018);
    wire is_sample_count = (reg_addr == 12'h01C);
    wire is_coef_addr    = (reg_addr == 12'h020);
    wire is_coef_data    = (reg_addr == 12'h024);
    wire is_mbist_ctrl   = (reg_addr == 12'h030);
    wire is_mbist_status = (reg_addr == 12'h034);
    wire is_total        = (reg_addr[11:6] == 6'b000001) && (reg_addr[1:0] == 2'b00);
    wire is_slope_acc    = (reg_addr[11:5] == 7'b0000100) && (reg_addr[1:0] == 2'b00);

    wire mapped = is_ctrl || is_status || is_threshold || is_gain || is_corr_req || is_event_count
               || is_sample_count || is_coef_addr || is_coef_data || is_mbist_ctrl || is_mbist_status
               || is_total || is_slope_acc;

    assign read_line = reg_addr[7] ? reg_addr[4:2] : reg_addr[5:3];

    // COEFFICIENT ADDRESS
    reg [12:0] coef_address;
    reg        auto_increment;
    reg        host_pending_write;

    assign host_start   = reg_valid && is_coef_data && !mbist_busy;
    assign host_address = coef_address;

    // WRITE STROBES
    wire write_access  = reg_valid && reg_write;
    assign mbist_request = write_access && is_mbist_ctrl && reg_wdata[0];

    // READ DATA
    wire       held = hold && !in_flight;
    wire [7:0] status_value = {mbist_fail, mbist_done, mbist_busy, clearing, coef_stale, held, any_pending, in_flight};
    wire [9:0] mbist_status_value = {bank_fail, partition_fail, 1'b0, mbist_fail, mbist_done, mbist_busy};

    reg [31:0] sample_count;
    reg [31:0] read_value;

    // READ STAGE
    // The register values, line totals and slope accumulators are held across the band from the APB bridge. A plain
    // access registers its answer at the edge after its decode and completes one edge later, so that the address and
    // the selected word each cross the band in a cycle of their own. The 34 stage flops keep the top's clk flops within
    // three scan chains of 1,000.
    reg [31:0] read_word;
    reg        read_error;
    reg        access_second;

    always @(*) begin
        read_value = 32'd0;
        if (is_ctrl)         read_value = {30'd0, hold, track_enable};
        if (is_status)       read_value = {24'd0, status_value};
        if (is_threshold)    read_value = {16'd0, threshold};
        if (is_gain)         read_value = {24'd0, ki_shift, kp_shift};
        if (is_event_count)  read_value = {16'd0, event_count};
        if (is_sample_count) read_value = sample_count;
        if (is_coef_addr)    read_value = {15'd0, auto_increment, 3'd0, coef_address};
        if (is_mbist_ctrl)   read_value = {30'd0, mbist_inject, 1'b0};
        if (is_mbist_status) read_value = {22'd0, mbist_status_value};
        if (is_total)        read_value = reg_addr[2] ? {{5{read_total_q[26]}}, read_total_q}
                                                      : {{5{read_total_i[26]}}, read_total_i};
        if (is_slope_acc)    read_value = {{12{read_slope_acc[19]}}, read_slope_acc};
    end

    // SETTINGS AND COMMANDS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            track_enable       <= 1'b0;
            hold               <= 1'b0;
            threshold          <= 16'h1000;
            kp_shift           <= 4'h2;
            ki_shift           <= 4'h6;
            coef_stale         <= 1'b1;
            mbist_inject       <= 1'b0;
            coef_address       <= 13'd0;
            auto_increment     <= 1'b0;
            corr_request_valid <= 1'b0;
            corr_request_line  <= 3'd0;
            corr_request_slope <= 16'd0;
        end else begin
            corr_request_valid <= write_access && is_corr_req;

            if (write_access && is_ctrl) begin
                track_enable <= reg_wdata[0];
                hold         <= reg_wdata[1];
            end
            if (write_access && is_threshold) begin
                threshold <= reg_wdata[15:0];
            end
            if (write_access && is_gain) begin
                kp_shift <= reg_wdata[3:0];
                ki_shift <= reg_wdata[7:4];
            end
            if (write_access && is_corr_req) begin
                corr_request_line  <= reg_wdata[18:16];
                corr_request_slope <= reg_wdata[15:0];
            end
            if (write_access && is_mbist_ctrl) begin
                mbist_inject <= reg_wdata[1];
            end

            if (set_stale) begin
                coef_stale <= 1'b1;
            end else if (write_access && is_status && reg_wdata[3]) begin
                coef_stale <= 1'b0;
            end

            if (write_access && is_coef_addr) begin
                coef_address   <= reg_wdata[12:0];
                auto_increment <= reg_wdata[16];
            end else if (host_complete && auto_increment) begin
                coef_address   <= coef_address + 13'd1;
            end
        end
    end

    // SAMPLE COUNT
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_count <= 32'd0;
        end else if (sample_accepted) begin
            sample_count <= sample_count + 32'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_word     <= 32'd0;
            read_error    <= 1'b0;
            access_second <= 1'b0;
        end else begin
            read_word     <= (reg_write || !mapped) ? 32'd0 : read_value;
            read_error    <= !mapped || is_coef_data;
            access_second <= reg_valid && !host_start;
        end
    end

    // COMPLETION
    // The bridge holds reg_addr, reg_write and reg_wdata until reg_done. Writes take effect at the first edge.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_pending_write <= 1'b0;
            reg_done           <= 1'b0;
            reg_rdata          <= 32'd0;
            reg_error          <= 1'b0;
        end else begin
            reg_done  <= 1'b0;
            reg_rdata <= 32'd0;
            reg_error <= 1'b0;

            if (host_start) begin
                host_pending_write <= reg_write;
            end else if (host_complete) begin
                reg_done     <= 1'b1;
                reg_rdata    <= host_pending_write ? 32'd0 : host_complete_rdata;
            end else if (access_second) begin
                reg_done  <= 1'b1;
                reg_error <= read_error;
                reg_rdata <= read_word;
            end
        end
    end

endmodule
