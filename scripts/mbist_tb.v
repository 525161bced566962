// Memory BIST on a netlist: clean runs and runs with a stuck cell, every bank's March counted.
`timescale 1ns/1ps
module vtt_mbist_tb;

    localparam CLK_PERIOD  = 8.4918;
    localparam PCLK_PERIOD = 20.0;
    localparam TCK_PERIOD  = 50.0;
    localparam TIMEOUT     = 20000;         // clk cycles for one run
    localparam MARCH_OPS   = 2560;          // March C- on 512 words: five writes and five reads a word

    reg clk = 1'b0;
    reg pclk = 1'b0;
    reg tck = 1'b0;
    reg rst_n = 1'b0;
    reg presetn = 1'b0;
    reg trst_n = 1'b0;

    always #(CLK_PERIOD / 2) clk = ~clk;
    always #(PCLK_PERIOD / 2) pclk = ~pclk;
    always #(TCK_PERIOD / 2) tck = ~tck;

    integer failures = 0;
    integer runs = 0;

    task check;
        input            condition;
        input [8*96-1:0] text;
        begin
            if (!condition) begin
                $display("mbist: %0s", text);
                failures = failures + 1;
            end
        end
    endtask

    // BANK COUNTS
    // The run-time SRAM model counts BIST writes and reads. Every bank must see the whole March in every run.
`ifdef VTT_TOP
    localparam BANKS = 18;
`else
    localparam BANKS = 4;
`endif

    integer writes [0:BANKS-1];
    integer reads [0:BANKS-1];
    integer writes_before [0:BANKS-1];
    integer reads_before [0:BANKS-1];
    integer bank;

`ifdef VTT_TOP
    task read_counts;
        begin
            writes[0]  = dut.u_partition0.\g_bank[0].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_writes;
            writes[1]  = dut.u_partition0.\g_bank[1].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_writes;
            writes[2]  = dut.u_partition0.\g_bank[2].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_writes;
            writes[3]  = dut.u_partition0.\g_bank[3].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_writes;
            writes[4]  = dut.u_partition1.\g_bank[0].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_writes;
            writes[5]  = dut.u_partition1.\g_bank[1].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_writes;
            writes[6]  = dut.u_partition1.\g_bank[2].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_writes;
            writes[7]  = dut.u_partition1.\g_bank[3].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_writes;
            writes[8]  = dut.u_partition2.\g_bank[0].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_writes;
            writes[9]  = dut.u_partition2.\g_bank[1].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_writes;
            writes[10] = dut.u_partition2.\g_bank[2].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_writes;
            writes[11] = dut.u_partition2.\g_bank[3].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_writes;
            writes[12] = dut.u_partition3.\g_bank[0].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_writes;
            writes[13] = dut.u_partition3.\g_bank[1].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_writes;
            writes[14] = dut.u_partition3.\g_bank[2].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_writes;
            writes[15] = dut.u_partition3.\g_bank[3].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_writes;
            writes[16] = dut.\u_core.u_correlator.u_bank0.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_writes;
            writes[17] = dut.\u_core.u_correlator.u_bank1.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_writes;
            reads[0]  = dut.u_partition0.\g_bank[0].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_reads;
            reads[1]  = dut.u_partition0.\g_bank[1].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_reads;
            reads[2]  = dut.u_partition0.\g_bank[2].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_reads;
            reads[3]  = dut.u_partition0.\g_bank[3].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_reads;
            reads[4]  = dut.u_partition1.\g_bank[0].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_reads;
            reads[5]  = dut.u_partition1.\g_bank[1].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_reads;
            reads[6]  = dut.u_partition1.\g_bank[2].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_reads;
            reads[7]  = dut.u_partition1.\g_bank[3].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_reads;
            reads[8]  = dut.u_partition2.\g_bank[0].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_reads;
            reads[9]  = dut.u_partition2.\g_bank[1].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_reads;
            reads[10] = dut.u_partition2.\g_bank[2].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_reads;
            reads[11] = dut.u_partition2.\g_bank[3].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_reads;
            reads[12] = dut.u_partition3.\g_bank[0].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_reads;
            reads[13] = dut.u_partition3.\g_bank[1].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_reads;
            reads[14] = dut.u_partition3.\g_bank[2].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_reads;
            reads[15] = dut.u_partition3.\g_bank[3].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_reads;
            reads[16] = dut.\u_core.u_correlator.u_bank0.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_reads;
            reads[17] = dut.\u_core.u_correlator.u_bank1.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_reads;
        end
    endtask
`else
    task read_counts;
        begin
            writes[0] = dut.\g_bank[0].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_writes;
            writes[1] = dut.\g_bank[1].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_writes;
            writes[2] = dut.\g_bank[2].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_writes;
            writes[3] = dut.\g_bank[3].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_writes;
            reads[0]  = dut.\g_bank[0].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_reads;
            reads[1]  = dut.\g_bank[1].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_reads;
            reads[2]  = dut.\g_bank[2].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_reads;
            reads[3]  = dut.\g_bank[3].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.bist_reads;
        end
    endtask
`endif

    task counts_before;
        begin
            read_counts;
            for (bank = 0; bank < BANKS; bank = bank + 1) begin
                writes_before[bank] = writes[bank];
                reads_before[bank] = reads[bank];
            end
        end
    endtask

    task counts_after;
        integer whole;
        begin
            read_counts;
            whole = 0;
            for (bank = 0; bank < BANKS; bank = bank + 1) begin
                if (writes[bank] - writes_before[bank] == MARCH_OPS
                    && reads[bank] - reads_before[bank] == MARCH_OPS) begin
                    whole = whole + 1;
                end else begin
                    $display("mbist: bank %0d saw %0d BIST writes and %0d reads, expected %0d each", bank,
                             writes[bank] - writes_before[bank], reads[bank] - reads_before[bank], MARCH_OPS);
                    failures = failures + 1;
                end
            end
            $display("mbist: %0d of %0d banks saw the whole March", whole, BANKS);
        end
    endtask

`ifdef VTT_TOP
    // DESIGN
    reg         psel = 1'b0;
    reg         penable = 1'b0;
    reg         pwrite = 1'b0;
    reg  [11:0] paddr = 12'd0;
    reg  [31:0] pwdata = 32'd0;
    wire [31:0] prdata;
    wire        pready;
    wire        pslverr;
    reg         tms = 1'b1;
    reg         tdi = 1'b0;
    wire        tdo;

    vtt_top dut (
        .clk(clk), .rst_n(rst_n),
        .err_valid(1'b0), .err_ready(), .err_data(34'd0), .evt_valid(), .evt_data(),
        .coef0_req_valid(1'b0), .coef0_req_ready(), .coef0_req_addr(11'd0), .coef0_rsp_valid(), .coef0_rsp_data(),
        .coef1_req_valid(1'b0), .coef1_req_ready(), .coef1_req_addr(11'd0), .coef1_rsp_valid(), .coef1_rsp_data(),
        .coef2_req_valid(1'b0), .coef2_req_ready(), .coef2_req_addr(11'd0), .coef2_rsp_valid(), .coef2_rsp_data(),
        .coef3_req_valid(1'b0), .coef3_req_ready(), .coef3_req_addr(11'd0), .coef3_rsp_valid(), .coef3_rsp_data(),
        .pclk(pclk), .presetn(presetn), .psel(psel), .penable(penable), .pwrite(pwrite), .paddr(paddr),
        .pwdata(pwdata), .prdata(prdata), .pready(pready), .pslverr(pslverr),
        .tck(tck), .trst_n(trst_n), .tms(tms), .tdi(tdi), .tdo(tdo),
        .test_mode(1'b0), .scan_en(1'b0), .scan_in(21'd0), .scan_out()
    );

    // APB
    reg [31:0] read_data;
    reg        error;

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
            error = pslverr;
            check(pready === 1'b1, "APB access never completed");
            #1;
            psel = 1'b0;
            penable = 1'b0;
        end
    endtask

    // JTAG
    // TMS and TDI change at the falling edge of tck, and tdo is taken at the rising edge, as a tester does.
    task tms_step;
        input value;
        begin
            @(negedge tck);
            tms = value;
            @(posedge tck);
        end
    endtask

    // From Run-Test/Idle through Select-IR or Select-DR, shift count bits LSB first, update, back to Run-Test/Idle.
    task jtag_scan;
        input             instruction;
        input      [31:0] data_in;
        input integer     count;
        output reg [31:0] data_out;
        integer           index;
        begin
            tms_step(1'b1);
            if (instruction) tms_step(1'b1);
            tms_step(1'b0);
            tms_step(1'b0);
            data_out = 32'd0;
            for (index = 0; index < count; index = index + 1) begin
                @(negedge tck);
                tms = (index == count - 1);
                tdi = data_in[index];
                @(posedge tck);
                data_out[index] = tdo;
            end
            tms_step(1'b1);
            tms_step(1'b0);
        end
    endtask

    reg [31:0] shifted;
    reg [2:0]  tap_status;                // fail, done, busy as the MBIST register captures them

    task tap_mbist_status;
        begin
            jtag_scan(1'b0, 32'd0, 3, shifted);
            tap_status = shifted[2:0];
        end
    endtask

    // RUN FROM THE TAP
    // Update-DR with bit 0 set starts the run. The run counts as seen once the TAP has shown busy, since done still
    // shows the last run until the start reaches the controller. Fail is read from a capture after the one that
    // first shows done.
    real    started;
    integer cycles;
    reg     busy_seen;

    task tap_run;
        begin
            counts_before;
            jtag_scan(1'b0, 32'h1, 3, shifted);
            started = $realtime;
            busy_seen = 1'b0;
            cycles = 0;
            tap_status = 3'b000;
            while (!(busy_seen && tap_status[1] === 1'b1 && tap_status[0] === 1'b0) && cycles < TIMEOUT) begin
                tap_mbist_status;
                if (tap_status[0] === 1'b1) busy_seen = 1'b1;
                cycles = ($realtime - started) / CLK_PERIOD;
            end
            tap_mbist_status;
            check(busy_seen, "the TAP never showed the run busy");
            check(tap_status[1] === 1'b1, "the TAP never showed the run done");
            apb(1'b0, 12'h034, 32'd0);
            check(error === 1'b0, "MBIST_STATUS read ended with pslverr");
            runs = runs + 1;
            $display("mbist: run %0d from the TAP, done after %0d cycles, TAP fail %b, MBIST_STATUS 0x%03h",
                     runs, cycles, tap_status[2], read_data[9:0]);
            counts_after;
        end
    endtask

    // STUCK CELLS
    task clear_faults;
        begin
            dut.u_partition2.\g_bank[1].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.stuck_address = -1;
            dut.\u_core.u_correlator.u_bank1.u_macro .i_SRAM_1P_behavioral_bm_bist.stuck_address = -1;
        end
    endtask

    initial begin
        repeat (10) @(posedge pclk);
        #1;
        rst_n = 1'b1;
        presetn = 1'b1;
        trst_n = 1'b1;
        repeat (50) @(posedge pclk);

        // TAP
        // Test-Logic-Reset, Run-Test/Idle, the IDCODE, then the MBIST instruction.
        repeat (5) tms_step(1'b1);
        tms_step(1'b0);
        jtag_scan(1'b0, 32'd0, 32, shifted);
        $display("mbist: IDCODE 0x%08h", shifted);
        check(shifted === 32'h1565_4001, "IDCODE is not 0x15654001");
        jtag_scan(1'b1, 32'b1000, 4, shifted);
        check(shifted[3:0] === 4'b0001, "the instruction register did not capture 0b0001");

        // CLEAN RUN
        tap_run;
        check(tap_status === 3'b010, "clean run: TAP busy, done, fail not 0, 1, 0");
        check(read_data[9:0] === 10'h002, "clean run: MBIST_STATUS is not 0x002");

        // PARTITION BANK
        // Partition 2, bank 1: bit 21 of word 0x137 stuck at 1.
        dut.u_partition2.\g_bank[1].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.stuck_mask = 32'h0020_0000;
        dut.u_partition2.\g_bank[1].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.stuck_value = 32'hFFFF_FFFF;
        dut.u_partition2.\g_bank[1].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.stuck_address = 9'h137;
        tap_run;
        clear_faults;
        check(tap_status === 3'b110, "partition 2 bank 1 fault: TAP busy, done, fail not 0, 1, 1");
        check(read_data[9:0] === 10'h046, "partition 2 bank 1 fault: MBIST_STATUS is not 0x046 (partition 2 alone)");

        // CORRELATION BANK
        // Correlation bank 1: bit 40 of word 0x0A2 stuck at 0.
        dut.\u_core.u_correlator.u_bank1.u_macro .i_SRAM_1P_behavioral_bm_bist.stuck_mask = 64'h0000_0100_0000_0000;
        dut.\u_core.u_correlator.u_bank1.u_macro .i_SRAM_1P_behavioral_bm_bist.stuck_value = 64'd0;
        dut.\u_core.u_correlator.u_bank1.u_macro .i_SRAM_1P_behavioral_bm_bist.stuck_address = 9'h0A2;
        tap_run;
        clear_faults;
        check(tap_status === 3'b110, "correlation bank 1 fault: TAP busy, done, fail not 0, 1, 1");
        check(read_data[9:0] === 10'h206, "correlation bank 1 fault: MBIST_STATUS is not 0x206 (bank 1 alone)");

        // INJECTED FAIL
        // MBIST_CTRL.INJECT set over APB, the run started from the TAP.
        apb(1'b1, 12'h030, 32'h2);
        tap_run;
        check(tap_status === 3'b110, "INJECT: TAP busy, done, fail not 0, 1, 1");
        check(read_data[9:0] === 10'h106, "INJECT: MBIST_STATUS is not 0x106 (correlation bank 0 alone)");
        apb(1'b1, 12'h030, 32'h0);

        if (failures == 0) begin
            $display("mbist: PASS, vtt_top, %0d runs from the TAP on all 18 banks, %0s", runs,
                     "clean, then fails named on partition 2, correlation bank 1 and (INJECT) correlation bank 0");
        end else begin
            $display("mbist: FAIL, vtt_top, %0d checks", failures);
        end
        $finish;
    end

`else
    // DESIGN
    reg  bist_start = 1'b0;
    wire bist_done;
    wire bist_fail;

    vtt_partition dut (
        .clk(clk), .rst_n(rst_n), .partition_index(2'd0),
        .corr_valid(1'b0), .corr_line(3'd0), .corr_slope(16'd0), .corr_done(),
        .host_valid(1'b0), .host_write(1'b0), .host_addr(11'd0), .host_wdata(32'd0),
        .host_ready(), .host_rvalid(), .host_rdata(),
        .coef_req_valid(1'b0), .coef_req_ready(), .coef_req_addr(11'd0), .coef_rsp_valid(), .coef_rsp_data(),
        .bist_start(bist_start), .bist_done(bist_done), .bist_fail(bist_fail),
        .test_mode(1'b0), .scan_en(1'b0), .scan_in(4'd0), .scan_out()
    );

    // RUN
    // The done level still shows the last run for a few cycles after the start, so a run ends at a rising edge.
    integer cycles;
    reg     done_before;

    task partition_run;
        begin
            counts_before;
            @(posedge clk);
            #1 bist_start = 1'b1;
            @(posedge clk);
            #1 bist_start = 1'b0;
            cycles = 0;
            done_before = 1'b1;
            while (!(bist_done === 1'b1 && done_before === 1'b0) && cycles < TIMEOUT) begin
                done_before = bist_done;
                @(posedge clk);
                cycles = cycles + 1;
            end
            repeat (2) @(posedge clk);
            runs = runs + 1;
            $display("mbist: run %0d, bist_done %b, bist_fail %b after %0d cycles", runs, bist_done, bist_fail, cycles);
            check(bist_done === 1'b1, "bist_done never rose");
            counts_after;
        end
    endtask

    initial begin
        repeat (10) @(posedge clk);
        #1 rst_n = 1'b1;
        repeat (10) @(posedge clk);
        check(bist_done === 1'b0 && bist_fail === 1'b0, "bist_done or bist_fail is not low after reset");

        // CLEAN RUN
        partition_run;
        check(bist_fail === 1'b0, "clean run: bist_fail is not low");

        // STUCK CELL
        // Bank 3: bit 0 of word 0x1FF stuck at 0.
        dut.\g_bank[3].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.stuck_mask = 32'h0000_0001;
        dut.\g_bank[3].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.stuck_value = 32'h0;
        dut.\g_bank[3].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.stuck_address = 9'h1FF;
        partition_run;
        dut.\g_bank[3].u_bank.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.stuck_address = -1;
        check(bist_fail === 1'b1, "bank 3 fault: bist_fail is not high");

        if (failures == 0) $display("mbist: PASS, vtt_partition, clean run and a failing run on the bank 3 fault");
        else $display("mbist: FAIL, vtt_partition, %0d checks", failures);
        $finish;
    end
`endif

endmodule
