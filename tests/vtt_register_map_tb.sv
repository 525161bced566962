// Register map reads of Manning-VTT: CORR_REQ after reset and after two requests reads 0 without an error.
`timescale 1ns / 1ps

module vtt_register_map_tb;

    localparam logic [11:0] STATUS_REG   = 12'h008;
    localparam logic [11:0] CORR_REQ_REG = 12'h014;
    localparam int          STATUS_CLEARING = 4;

    // PORTS
    logic        clk = 0;
    logic        rst_n = 0;
    logic        err_valid = 0;
    wire         err_ready;
    logic [33:0] err_data = '0;
    wire         evt_valid;
    wire  [23:0] evt_data;
    logic [3:0]  coef_req_valid = '0;
    wire  [3:0]  coef_req_ready;
    logic [10:0] coef_req_addr = '0;
    wire  [3:0]  coef_rsp_valid;
    wire  [31:0] coef_rsp_data [4];
    logic        pclk = 0;
    logic        presetn = 0;
    logic        psel = 0;
    logic        penable = 0;
    logic        pwrite = 0;
    logic [11:0] paddr = '0;
    logic [31:0] pwdata = '0;
    wire  [31:0] prdata;
    wire         pready;
    wire         pslverr;
    logic        tck = 0;
    logic        trst_n = 0;
    wire         tdo;
    wire  [20:0] scan_out;

    real clk_period = 8.4918;
    int  failures = 0;

    vtt_top dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .err_valid       (err_valid),
        .err_ready       (err_ready),
        .err_data        (err_data),
        .evt_valid       (evt_valid),
        .evt_data        (evt_data),
        .coef0_req_valid (coef_req_valid[0]),
        .coef0_req_ready (coef_req_ready[0]),
        .coef0_req_addr  (coef_req_addr),
        .coef0_rsp_valid (coef_rsp_valid[0]),
        .coef0_rsp_data  (coef_rsp_data[0]),
        .coef1_req_valid (coef_req_valid[1]),
        .coef1_req_ready (coef_req_ready[1]),
        .coef1_req_addr  (coef_req_addr),
        .coef1_rsp_valid (coef_rsp_valid[1]),
        .coef1_rsp_data  (coef_rsp_data[1]),
        .coef2_req_valid (coef_req_valid[2]),
        .coef2_req_ready (coef_req_ready[2]),
        .coef2_req_addr  (coef_req_addr),
        .coef2_rsp_valid (coef_rsp_valid[2]),
        .coef2_rsp_data  (coef_rsp_data[2]),
        .coef3_req_valid (coef_req_valid[3]),
        .coef3_req_ready (coef_req_ready[3]),
        .coef3_req_addr  (coef_req_addr),
        .coef3_rsp_valid (coef_rsp_valid[3]),
        .coef3_rsp_data  (coef_rsp_data[3]),
        .pclk            (pclk),
        .presetn         (presetn),
        .psel            (psel),
        .penable         (penable),
        .pwrite          (pwrite),
        .paddr           (paddr),
        .pwdata          (pwdata),
        .prdata          (prdata),
        .pready          (pready),
        .pslverr         (pslverr),
        .tck             (tck),
        .trst_n          (trst_n),
        .tms             (1'b0),
        .tdi             (1'b0),
        .tdo             (tdo),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         (21'd0),
        .scan_out        (scan_out)
    );

    // CLOCKS
    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period))
            clk_period = 8.4918;
        forever #(clk_period / 2.0) clk = ~clk;
    end

    always #10.0 pclk = ~pclk;
    always #25.0 tck = ~tck;

    // WATCHDOG
    initial begin
        #200000.0;
        $display("BENCH FAIL watchdog at %0t", $realtime);
        $finish;
    end

    // APB
    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
        int waited;
        @(posedge pclk);
        psel <= 1;
        penable <= 0;
        pwrite <= write;
        paddr <= address;
        pwdata <= data;
        @(posedge pclk);
        penable <= 1;
        waited = 0;
        forever begin
            @(posedge pclk);
            if (pready)
                break;
            waited++;
            if (waited == 100) begin
                $display("BENCH FAIL access to 0x%03x did not complete", address);
                $finish;
            end
        end
        read_data = prdata;
        error = pslverr;
        psel <= 0;
        penable <= 0;
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        bit error;
        apb_access(0, address, 0, data, error);
        if (error || data !== expected) begin
            $display("BENCH FAIL %s: 0x%03x reads 0x%08x with pslverr %0d, expected 0x%08x without", what, address,
                     data, error, expected);
            failures++;
        end
    endtask

    task automatic write(input logic [11:0] address, input logic [31:0] data, input string what);
        logic [31:0] read_data;
        bit error;
        apb_access(1, address, data, read_data, error);
        if (error) begin
            $display("BENCH FAIL %s: write of 0x%03x ends with pslverr", what, address);
            failures++;
        end
    endtask

    // The first reset pulse brings the reset synchronizer to a known state, and the second gives every flop behind
    // a clock gate a falling reset edge.
    task automatic start_up();
        logic [31:0] status;
        bit error;
        repeat (6) @(posedge clk);
        @(negedge clk);
        rst_n = 1;
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 0;
        repeat (6) @(posedge clk);
        trst_n = 1;
        presetn = 1;
        @(negedge clk);
        rst_n = 1;
        do begin
            repeat (4) @(posedge pclk);
            apb_access(0, STATUS_REG, 0, status, error);
        end while (error || status[STATUS_CLEARING]);
    endtask

    // TEST
    initial begin
        start_up();

        expect_read(CORR_REQ_REG, 32'h0, "CORR_REQ after reset");
        write(CORR_REQ_REG, 32'h0005_ABCD, "CORR_REQ request");
        expect_read(CORR_REQ_REG, 32'h0, "CORR_REQ after a request");
        write(CORR_REQ_REG, 32'hFFFF_FFFF, "CORR_REQ all ones");
        expect_read(CORR_REQ_REG, 32'h0, "CORR_REQ after a write of all ones");

        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d reads", failures);
        $finish;
    end

endmodule
