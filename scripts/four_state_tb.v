// Four-state run: no control output is X or Z once its domain's reset has acted.
`timescale 1ns/1ps
module vtt_four_state_tb;

    localparam CLK_PERIOD  = 8.4918;
    localparam PCLK_PERIOD = 20.0;
    localparam TCK_PERIOD  = 50.0;
    localparam SETTLE      = 8;             // cycles of a domain's clock after its reset is released

    reg clk = 1'b0;
    reg pclk = 1'b0;
    reg tck = 1'b0;
    reg rst_n = 1'b0;
    reg presetn = 1'b0;
    reg trst_n = 1'b0;

    always #(CLK_PERIOD / 2) clk = ~clk;
    always #(PCLK_PERIOD / 2) pclk = ~pclk;
    always #(TCK_PERIOD / 2) tck = ~tck;

    // CHECKING WINDOWS
    // A window opens SETTLE cycles after the first release of its reset and stays open to the end, through later
    // resets, because an asserted reset must drive the outputs too.
    reg     clk_window = 1'b0;
    reg     pclk_window = 1'b0;
    reg     tck_window = 1'b0;
    integer unknown = 0;
    integer samples = 0;

    initial begin
        wait (rst_n === 1'b1);
        repeat (SETTLE) @(posedge clk);
        clk_window = 1'b1;
    end

    task sample;
        input       window;
        input       value;
        input [8*16-1:0] name;
        begin
            if (window) begin
                samples = samples + 1;
                if (value === 1'bx || value === 1'bz) begin
                    if (unknown < 10) $display("four_state: %0s is %b at %0t ps", name, value, $time);
                    unknown = unknown + 1;
                end
            end
        end
    endtask

    // A word counts as unknown when any bit is.
    task sample_word;
        input            window;
        input [31:0]     value;
        input [8*16-1:0] name;
        begin
            if (window) begin
                samples = samples + 1;
                if (^value === 1'bx) begin
                    if (unknown < 10) $display("four_state: %0s is %h at %0t ps", name, value, $time);
                    unknown = unknown + 1;
                end
            end
        end
    endtask

`ifdef VTT_TOP
    // DESIGN
    reg         err_valid = 1'b0;
    reg  [33:0] err_data = 34'd0;
    reg  [3:0]  coef_valid = 4'd0;
    reg  [10:0] coef_addr = 11'd0;
    reg         psel = 1'b0;
    reg         penable = 1'b0;
    reg         pwrite = 1'b0;
    reg  [11:0] paddr = 12'd0;
    reg  [31:0] pwdata = 32'd0;
    reg         tms = 1'b1;
    reg         tdi = 1'b0;
    wire        err_ready;
    wire        evt_valid;
    wire [23:0] evt_data;
    wire [3:0]  coef_ready;
    wire [3:0]  coef_rsp_valid;
    wire [31:0] prdata;
    wire        pready;
    wire        pslverr;
    wire        tdo;

    vtt_top dut (
        .clk(clk), .rst_n(rst_n),
        .err_valid(err_valid), .err_ready(err_ready), .err_data(err_data), .evt_valid(evt_valid), .evt_data(evt_data),
        .coef0_req_valid(coef_valid[0]), .coef0_req_ready(coef_ready[0]), .coef0_req_addr(coef_addr),
        .coef0_rsp_valid(coef_rsp_valid[0]), .coef0_rsp_data(),
        .coef1_req_valid(coef_valid[1]), .coef1_req_ready(coef_ready[1]), .coef1_req_addr(coef_addr),
        .coef1_rsp_valid(coef_rsp_valid[1]), .coef1_rsp_data(),
        .coef2_req_valid(coef_valid[2]), .coef2_req_ready(coef_ready[2]), .coef2_req_addr(coef_addr),
        .coef2_rsp_valid(coef_rsp_valid[2]), .coef2_rsp_data(),
        .coef3_req_valid(coef_valid[3]), .coef3_req_ready(coef_ready[3]), .coef3_req_addr(coef_addr),
        .coef3_rsp_valid(coef_rsp_valid[3]), .coef3_rsp_data(),
        .pclk(pclk), .presetn(presetn), .psel(psel), .penable(penable), .pwrite(pwrite), .paddr(paddr),
        .pwdata(pwdata), .prdata(prdata), .pready(pready), .pslverr(pslverr),
        .tck(tck), .trst_n(trst_n), .tms(tms), .tdi(tdi), .tdo(tdo),
        .test_mode(1'b0), .scan_en(1'b0), .scan_in(21'd0), .scan_out()
    );

    initial begin
        wait (presetn === 1'b1);
        repeat (SETTLE) @(posedge pclk);
        pclk_window = 1'b1;
    end

    initial begin
        wait (trst_n === 1'b1);
        repeat (SETTLE) @(posedge tck);
        tck_window = 1'b1;
    end

    // SAMPLING
    integer channel;
    always @(posedge clk) begin
        sample(clk_window, err_ready, "err_ready");
        sample(clk_window, evt_valid, "evt_valid");
        for (channel = 0; channel < 4; channel = channel + 1) begin
            sample(clk_window, coef_ready[channel], "coefN_req_ready");
            sample(clk_window, coef_rsp_valid[channel], "coefN_rsp_valid");
        end
    end

    always @(posedge pclk) begin
        sample(pclk_window, pready, "pready");
        sample(pclk_window, pslverr, "pslverr");
        sample_word(pclk_window, prdata, "prdata");
    end

    always @(posedge tck) begin
        sample(tck_window, tdo, "tdo");
    end

    // TRAFFIC
    reg [31:0] read_data;
    integer    events = 0;
    integer    accepted = 0;
    integer    responses = 0;

    always @(posedge clk) begin
        if (evt_valid === 1'b1) events = events + 1;
        if (err_valid && err_ready === 1'b1) accepted = accepted + 1;
        for (channel = 0; channel < 4; channel = channel + 1) begin
            if (coef_rsp_valid[channel] === 1'b1) responses = responses + 1;
        end
    end

    task apb;
        input         write;
        input  [11:0] address;
        input  [31:0] data;
        integer       wait_cycles;
        begin
            @(posedge pclk);
            #1;
            psel = 1'b1;
            pwrite = write;
            paddr = address;
            pwdata = data;
            @(posedge pclk);
            #1;
            penable = 1'b1;
            @(posedge pclk);
            wait_cycles = 0;
            while (pready !== 1'b1 && wait_cycles < 2000) begin
                @(posedge pclk);
                wait_cycles = wait_cycles + 1;
            end
            read_data = prdata;
            #1;
            psel = 1'b0;
            penable = 1'b0;
        end
    endtask

    task jtag;
        input [31:0] bits;
        input integer count;
        integer index;
        begin
            for (index = 0; index < count; index = index + 1) begin
                @(negedge tck);
                tms = bits[index];
            end
        end
    endtask

    task samples_and_reads;
        input integer count;
        integer index;
        begin
            for (index = 0; index < count; index = index + 1) begin
                @(posedge clk);
                #1;
                err_valid = 1'b1;
                err_data = {3'd2, 7'd10 + index[6:0], 12'h123, 12'h0FE};
                coef_valid = 4'b1111;
                coef_addr = index * 11'd9;
                @(posedge clk);
                #1;
                err_valid = 1'b0;
                coef_valid = 4'b0000;
            end
        end
    endtask

    initial begin
        repeat (10) @(posedge pclk);
        #1;
        rst_n = 1'b1;
        presetn = 1'b1;
        trst_n = 1'b1;
        repeat (20) @(posedge pclk);

        // APB, SAMPLES AND READS
        apb(1'b0, 12'h000, 32'd0);
        apb(1'b1, 12'h004, 32'h1);
        apb(1'b1, 12'h008, 32'h8);
        apb(1'b1, 12'h014, {13'd0, 3'd2, 16'h0100});
        fork
            samples_and_reads(600);
            begin
                apb(1'b0, 12'h008, 32'd0);
                apb(1'b0, 12'h01C, 32'd0);
            end
            begin
                // Test-Logic-Reset, then IDCODE out through Shift-DR, then back to Run-Test/Idle.
                jtag(32'h0000_001F, 6);
                jtag(32'h0000_0002, 4);
                jtag(32'h0000_0000, 32);
                jtag(32'h0000_0003, 3);
            end
        join

        // RESETS ALONE IN TRAFFIC
        fork
            samples_and_reads(100);
            begin
                repeat (40) @(posedge clk);
                #1 rst_n = 1'b0;
                repeat (5) @(posedge clk);
                #1 rst_n = 1'b1;
            end
        join
        fork
            samples_and_reads(100);
            apb(1'b0, 12'h008, 32'd0);
            begin
                repeat (3) @(posedge pclk);
                #1 presetn = 1'b0;
                repeat (3) @(posedge pclk);
                #1 presetn = 1'b1;
            end
        join
        fork
            jtag(32'h0000_0002, 4);
            begin
                repeat (2) @(posedge tck);
                #1 trst_n = 1'b0;
                repeat (2) @(posedge tck);
                #1 trst_n = 1'b1;
            end
        join
        apb(1'b0, 12'h000, 32'd0);
        samples_and_reads(50);
        jtag(32'h0000_0002, 4);
        jtag(32'h0000_0000, 8);
        repeat (20) @(posedge tck);

        $display("four_state: %0d samples accepted, %0d canceller responses, %0d events", accepted, responses, events);
        if (unknown == 0 && samples > 0) begin
            $display("four_state: PASS, vtt_top, %0d control output samples, none X or Z", samples);
        end else begin
            $display("four_state: FAIL, vtt_top, %0d of %0d control output samples X or Z", unknown, samples);
        end
        $finish;
    end

`else
    // DESIGN
    reg         corr_valid = 1'b0;
    reg  [2:0]  corr_line = 3'd0;
    reg  [15:0] corr_slope = 16'd0;
    reg         host_valid = 1'b0;
    reg         host_write = 1'b0;
    reg  [10:0] host_addr = 11'd0;
    reg  [31:0] host_wdata = 32'd0;
    reg         coef_valid = 1'b0;
    reg  [10:0] coef_addr = 11'd0;
    reg         bist_start = 1'b0;
    wire        corr_done;
    wire        host_ready;
    wire        host_rvalid;
    wire [31:0] host_rdata;
    wire        coef_ready;
    wire        coef_rsp_valid;
    wire        bist_done;
    wire        bist_fail;

    vtt_partition dut (
        .clk(clk), .rst_n(rst_n), .partition_index(2'd1),
        .corr_valid(corr_valid), .corr_line(corr_line), .corr_slope(corr_slope), .corr_done(corr_done),
        .host_valid(host_valid), .host_write(host_write), .host_addr(host_addr), .host_wdata(host_wdata),
        .host_ready(host_ready), .host_rvalid(host_rvalid), .host_rdata(host_rdata),
        .coef_req_valid(coef_valid), .coef_req_ready(coef_ready), .coef_req_addr(coef_addr),
        .coef_rsp_valid(coef_rsp_valid), .coef_rsp_data(),
        .bist_start(bist_start), .bist_done(bist_done), .bist_fail(bist_fail),
        .test_mode(1'b0), .scan_en(1'b0), .scan_in(4'd0), .scan_out()
    );

    // SAMPLING
    always @(posedge clk) begin
        sample(clk_window, corr_done, "corr_done");
        sample(clk_window, host_ready, "host_ready");
        sample(clk_window, host_rvalid, "host_rvalid");
        sample_word(clk_window, host_rdata, "host_rdata");
        sample(clk_window, coef_ready, "coef_req_ready");
        sample(clk_window, coef_rsp_valid, "coef_rsp_valid");
        sample(clk_window, bist_done, "bist_done");
        sample(clk_window, bist_fail, "bist_fail");
    end

    // TRAFFIC
    integer index;
    integer done_count = 0;
    always @(posedge clk) if (corr_done === 1'b1) done_count = done_count + 1;

    task host;
        input        write;
        input [10:0] address;
        integer      wait_cycles;
        begin
            @(posedge clk);
            #1;
            host_valid = 1'b1;
            host_write = write;
            host_addr = address;
            host_wdata = {21'd0, address};
            @(posedge clk);
            wait_cycles = 0;
            while (host_ready !== 1'b1 && wait_cycles < 1000) begin
                @(posedge clk);
                wait_cycles = wait_cycles + 1;
            end
            #1 host_valid = 1'b0;
        end
    endtask

    task reads;
        input integer count;
        begin
            for (index = 0; index < count; index = index + 1) begin
                @(posedge clk);
                #1;
                coef_valid = index[0];
                coef_addr = index * 11'd7;
            end
            #1 coef_valid = 1'b0;
        end
    endtask

    initial begin
        repeat (10) @(posedge clk);
        #1 rst_n = 1'b1;
        repeat (10) @(posedge clk);

        // HOST, CORRECTION AND READS
        host(1'b1, 11'd9);
        host(1'b0, 11'd9);
        @(posedge clk);
        #1;
        corr_valid = 1'b1;
        corr_line = 3'd3;
        corr_slope = 16'h0400;
        @(posedge clk);
        #1 corr_valid = 1'b0;
        reads(600);

        // RESET IN TRAFFIC
        fork
            reads(100);
            begin
                repeat (30) @(posedge clk);
                #1 rst_n = 1'b0;
                repeat (4) @(posedge clk);
                #1 rst_n = 1'b1;
            end
        join
        host(1'b0, 11'd9);
        reads(50);

        $display("four_state: %0d corrections done", done_count);
        if (unknown == 0 && samples > 0) begin
            $display("four_state: PASS, vtt_partition, %0d control output samples, none X or Z", samples);
        end else begin
            $display("four_state: FAIL, vtt_partition, %0d of %0d control output samples X or Z", unknown, samples);
        end
        $finish;
    end
`endif

endmodule
