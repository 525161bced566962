// Scan shift through every chain of a netlist, all clocks at the shift period.
`timescale 1ns/1ps
module vtt_scan_shift_tb;

`ifdef VTT_TOP
    localparam CHAINS = 21;
    localparam LEVEL = "vtt_top";
`else
    localparam CHAINS = 4;
    localparam LEVEL = "vtt_partition";
`endif
    localparam PERIOD = 40.0;

    reg                clock = 1'b0;
    reg                reset_n = 1'b0;
    reg  [CHAINS-1:0]  scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0]  scan_out;

    integer chains;
    integer length [0:CHAINS-1];
    integer latency [0:CHAINS-1];
    integer inverted [0:CHAINS-1];
    integer errors [0:CHAINS-1];
    integer checked [0:CHAINS-1];

    always #(PERIOD / 2) clock = ~clock;

    // DESIGN
`ifdef VTT_TOP
    vtt_top dut (
        .clk(clock), .rst_n(reset_n),
        .err_valid(1'b0), .err_ready(), .err_data(34'd0), .evt_valid(), .evt_data(),
        .coef0_req_valid(1'b0), .coef0_req_ready(), .coef0_req_addr(11'd0), .coef0_rsp_valid(), .coef0_rsp_data(),
        .coef1_req_valid(1'b0), .coef1_req_ready(), .coef1_req_addr(11'd0), .coef1_rsp_valid(), .coef1_rsp_data(),
        .coef2_req_valid(1'b0), .coef2_req_ready(), .coef2_req_addr(11'd0), .coef2_rsp_valid(), .coef2_rsp_data(),
        .coef3_req_valid(1'b0), .coef3_req_ready(), .coef3_req_addr(11'd0), .coef3_rsp_valid(), .coef3_rsp_data(),
        .pclk(clock), .presetn(reset_n), .psel(1'b0), .penable(1'b0), .pwrite(1'b0), .paddr(12'd0), .pwdata(32'd0),
        .prdata(), .pready(), .pslverr(),
        .tck(clock), .trst_n(reset_n), .tms(1'b0), .tdi(1'b0), .tdo(),
        .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
    );
`else
    vtt_partition dut (
        .clk(clock), .rst_n(reset_n), .partition_index(2'd0),
        .corr_valid(1'b0), .corr_line(3'd0), .corr_slope(16'd0), .corr_done(),
        .host_valid(1'b0), .host_write(1'b0), .host_addr(11'd0), .host_wdata(32'd0),
        .host_ready(), .host_rvalid(), .host_rdata(),
        .coef_req_valid(1'b0), .coef_req_ready(), .coef_req_addr(11'd0), .coef_rsp_valid(), .coef_rsp_data(),
        .bist_start(1'b0), .bist_done(), .bist_fail(),
        .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
    );
`endif

    // PATTERN
    // Alternating bits, then a one walking through 16-bit words, then pseudo-random bits, different on every chain.
    function pattern;
        input integer chain;
        input integer index;
        reg [31:0] mix;
        begin
            if (index < 64) begin
                pattern = index[0] ^ chain[0];
            end else if (index < 320) begin
                pattern = ((index - 64) % 16) == (((index - 64) / 16 + chain) % 16);
            end else begin
                mix = index * 32'h9E3779B1 + chain * 32'h85EBCA77;
                mix = mix ^ (mix >> 15);
                mix = mix * 32'h2C1B3C6D;
                pattern = mix[17];
            end
        end
    endfunction

    integer chain;
    integer cycle;
    integer cycles;
    integer longest;
    integer passed;
    reg     expected;

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = -1;
            errors[chain] = 0;
            checked[chain] = 0;
        end
        chains = 0;
`include "scan_chains.vh"
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (latency[chain] > longest) longest = latency[chain];
        end
        cycles = 2 * longest + 400;

        // Every reset is asserted for two cycles, then the chains shift.
        repeat (2) @(posedge clock);
        #1 reset_n = 1'b1;
        repeat (2) @(posedge clock);

        // SHIFT
        // Bit k is driven at the falling edge before rising edge k, and scan_out is strobed 1 ns before that edge.
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clock);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_in[chain] = pattern(chain, cycle);
            end
            #(PERIOD / 2 - 1.0);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (length[chain] > 0 && cycle >= latency[chain]) begin
                    expected = pattern(chain, cycle - latency[chain]) ^ inverted[chain];
                    checked[chain] = checked[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        if (errors[chain] < 3) begin
                            $display("scan_shift: chain %0d wrong at cycle %0d, scan_out %b, expected %b", chain, cycle,
                                     scan_out[chain], expected);
                        end
                        errors[chain] = errors[chain] + 1;
                    end
                end
            end
        end

        // RESULT
        passed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("scan_shift: chain %0d, %0d flops, out after %0d cycles, %0d bits checked, %0d wrong",
                     chain, length[chain], latency[chain], checked[chain], errors[chain]);
            if (length[chain] > 0 && errors[chain] == 0 && checked[chain] > length[chain]) passed = passed + 1;
        end
        if (chains == CHAINS && passed == CHAINS) begin
            $display("scan_shift: PASS, %0s, %0d chains, %0d shift cycles at %0.0f ns", LEVEL, CHAINS, cycles, PERIOD);
        end else begin
            $display("scan_shift: FAIL, %0s, %0d chains traced and %0d of %0d shifted correctly", LEVEL, chains, passed,
                     CHAINS);
        end
        $finish;
    end

endmodule
