// Neighbour-tone correlator on the two correlation banks, with per-line totals.
module vtt_correlator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    // ERROR SAMPLES
    input  wire        err_valid,
    output reg         err_ready,
    input  wire [33:0] err_data,

    // CONTROL
    input  wire        accept_stop,      // MBIST pending or running
    input  wire        clear_start,      // pulse at the end of an MBIST run
    output reg         clearing,
    output wire        idle,
    output wire        sample_accepted,

    // TRACKER TRIGGER
    output reg         trigger_valid,
    output reg  [2:0]  trigger_line,
    output reg  [26:0] trigger_total_i,
    output reg  [26:0] trigger_total_q,

    // TOTAL READBACK
    input  wire [2:0]  read_line,
    output wire [26:0] read_total_i,
    output wire [26:0] read_total_q,

    // BANK BIST
    input  wire        bist_start,
    input  wire        bist_inject,
    output wire        bist_done,
    output wire [1:0]  bist_fail
);

    // SLOT AND PORT REGISTER
    reg        slot;
    reg        sample_valid;
    reg [33:0] sample_data;

    wire accept_allowed = !clearing && !clear_start && !accept_stop;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot         <= 1'b0;
            err_ready    <= 1'b0;
            sample_valid <= 1'b0;
            sample_data  <= 34'd0;
        end else begin
            slot         <= !slot;
            err_ready    <= !slot && accept_allowed;
            sample_valid <= err_valid && err_ready;
            sample_data  <= err_data;
        end
    end

    assign sample_accepted = sample_valid;

    wire [2:0]  sample_line  = sample_data[33:31];
    wire [6:0]  sample_group = sample_data[30:24];
    wire [23:0] sample_iq    = sample_data[23:0];

    // PIPELINE STATE
    // Stage n holds the sample accepted n edges earlier. Stage 7 is the write register, and stage 8 keeps its result
    // one more cycle as the source of every forwarded sum.
    reg        stage1_valid;
    reg [2:0]  stage1_line;
    reg [6:0]  stage1_group;
    reg [23:0] stage1_iq;

    reg        stage2_valid;
    reg [2:0]  stage2_line;
    reg [6:0]  stage2_group;
    reg [23:0] stage2_iq;

    reg        stage3_valid;
    reg [2:0]  stage3_line;
    reg [6:0]  stage3_group;
    reg [23:0] stage3_iq;
    reg [23:0] stage3_previous;
    reg [39:0] stage3_sum;

    reg        stage4_valid;
    reg [2:0]  stage4_line;
    reg [6:0]  stage4_group;
    reg [23:0] stage4_iq;
    reg [23:0] stage4_previous;
    reg [39:0] stage4_sum;
    reg [23:0] stage4_product_a;     // I * I_p
    reg [23:0] stage4_product_b;     // Q * Q_p

    reg        stage5_valid;
    reg [2:0]  stage5_line;
    reg [6:0]  stage5_group;
    reg [23:0] stage5_iq;
    reg [39:0] stage5_sum;
    reg [16:0] stage5_in_phase;
    reg [23:0] stage5_product_c;     // Q * I_p
    reg [23:0] stage5_product_d;     // I * Q_p

    reg        stage6_valid;
    reg [2:0]  stage6_line;
    reg [6:0]  stage6_group;
    reg [23:0] stage6_iq;
    reg [39:0] stage6_sum;
    reg [16:0] stage6_in_phase;
    reg [16:0] stage6_quadrature;

    reg        stage7_valid;
    reg [2:0]  stage7_line;
    reg [6:0]  stage7_group;
    reg [23:0] stage7_iq;
    reg [39:0] stage7_sum;
    reg [39:0] stage7_old_sum;

    reg        stage8_valid;
    reg [2:0]  stage8_line;
    reg [6:0]  stage8_group;
    reg [23:0] stage8_iq;
    reg [39:0] stage8_sum;
    reg [26:0] stage8_delta_i;
    reg [26:0] stage8_delta_q;

    reg [8:0]  clear_address;
    reg [63:0] bank0_data;
    reg [63:0] bank1_data;

    // CLOCK GATE
    wire datapath_clk;
    wire bist_running;

    wire pipeline_busy = sample_valid || stage1_valid || stage2_valid || stage3_valid || stage4_valid
                      || stage5_valid || stage6_valid || stage7_valid || stage8_valid;

    assign idle = !pipeline_busy && !trigger_valid;

    vtt_clock_gate u_datapath_gate (
        .clk       (clk),
        .enable    (pipeline_busy || trigger_valid || clearing || clear_start || bist_running),
        .test_mode (test_mode),
        .gated_clk (datapath_clk)
    );

    // BANK PORTS
    // Bank 0 holds even tone groups and bank 1 odd ones, at {line, group[6:1]}. Reads are driven in the cycle after
    // acceptance and writes from stage 7, so reads and writes always fall in opposite slot phases.
    wire [5:0] group_pair      = sample_group[6:1];
    wire [5:0] group_pair_down = group_pair - 6'd1;
    wire       read_bank0      = sample_valid;
    wire       read_bank1      = sample_valid && (sample_group != 7'd0);
    wire [8:0] read_address0   = {sample_line, group_pair};
    wire [8:0] read_address1   = sample_group[0] ? {sample_line, group_pair} : {sample_line, group_pair_down};

    wire       write_bank0     = stage7_valid && !stage7_group[0];
    wire       write_bank1     = stage7_valid && stage7_group[0];
    wire [8:0] write_address   = {stage7_line, stage7_group[6:1]};
    wire [63:0] write_word     = {stage7_iq, stage7_sum};

    wire        bank0_select  = clearing || read_bank0 || write_bank0;
    wire        bank0_write   = clearing || write_bank0;
    wire [8:0]  bank0_address = clearing ? clear_address : (write_bank0 ? write_address : read_address0);
    wire        bank1_select  = clearing || read_bank1 || write_bank1;
    wire        bank1_write   = clearing || write_bank1;
    wire [8:0]  bank1_address = clearing ? clear_address : (write_bank1 ? write_address : read_address1);
    wire [63:0] bank_write_word = clearing ? 64'd0 : write_word;

    // BANKS AND MARCH ENGINE
    wire [63:0] bank0_read_data;
    wire [63:0] bank1_read_data;
    wire        march_clk;
    wire        march_select;
    wire        march_write;
    wire        march_read;
    wire [8:0]  march_address;
    wire [63:0] march_write_data;

    vtt_sram_512x64 u_bank0 (
        .clk             (clk),
        .select          (bank0_select),
        .write           (bank0_write),
        .read            (read_bank0 && !bank0_write),
        .address         (bank0_address),
        .write_data      (bank_write_word),
        .read_data       (bank0_read_data),
        .bist_enable     (bist_running),
        .bist_select     (march_select),
        .bist_write      (march_write),
        .bist_read       (march_read),
        .bist_address    (march_address),
        .bist_write_data (march_write_data)
    );

    vtt_sram_512x64 u_bank1 (
        .clk             (clk),
        .select          (bank1_select),
        .write           (bank1_write),
        .read            (read_bank1 && !bank1_write),
        .address         (bank1_address),
        .write_data      (bank_write_word),
        .read_data       (bank1_read_data),
        .bist_enable     (bist_running),
        .bist_select     (march_select),
        .bist_write      (march_write),
        .bist_read       (march_read),
        .bist_address    (march_address),
        .bist_write_data (march_write_data)
    );

    vtt_clock_gate u_march_gate (
        .clk       (clk),
        .enable    (bist_start || bist_running),
        .test_mode (test_mode),
        .gated_clk (march_clk)
    );

    vtt_march #(
        .DATA_WIDTH    (64),
        .ADDRESS_WIDTH (9),
        .BANKS         (2),
        .LATENCY       (2)
    ) u_march (
        .clk             (march_clk),
        .rst_n           (rst_n),
        .start           (bist_start),
        .inject          (bist_inject),
        .running         (bist_running),
        .bist_select     (march_select),
        .bist_write      (march_write),
        .bist_read       (march_read),
        .bist_address    (march_address),
        .bist_write_data (march_write_data),
        .read_data       ({bank1_data, bank0_data}),
        .done            (bist_done),
        .fail            (bist_fail)
    );

    // READ REGISTERS
    // The bank outputs go straight into these registers, because clock-to-output takes most of the cycle.
    always @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            bank0_data <= 64'd0;
            bank1_data <= 64'd0;
        end else begin
            bank0_data <= bank0_read_data;
            bank1_data <= bank1_read_data;
        end
    end

    // CLEAR SEQUENCE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing      <= 1'b1;
            clear_address <= 9'd0;
        end else if (clear_start) begin
            clearing      <= 1'b1;
            clear_address <= 9'd0;
        end else if (clearing) begin
            clearing      <= (clear_address != 9'd511);
            clear_address <= clear_address + 9'd1;
        end
    end

    // STAGE 2 SELECT AND FORWARD
    // Samples accepted 2, 4 and 6 edges earlier are in stages 4, 6 and 8 and may not have written yet. The stored
    // sample of (line, g - 1) comes from the nearest of them that wrote it. Sums are forwarded from stage 8 only,
    // here and again in stages 4 and 6, so the latest write to (line, g) always wins.
    wire [63:0] own_word       = stage2_group[0] ? bank1_data : bank0_data;
    wire [63:0] neighbour_word = stage2_group[0] ? bank0_data : bank1_data;
    wire [6:0]  neighbour      = stage2_group - 7'd1;

    wire previous_from4 = stage4_valid && (stage4_line == stage2_line) && (stage4_group == neighbour);
    wire previous_from6 = stage6_valid && (stage6_line == stage2_line) && (stage6_group == neighbour);
    wire previous_from8 = stage8_valid && (stage8_line == stage2_line) && (stage8_group == neighbour);
    wire sum_from8_at2  = stage8_valid && (stage8_line == stage2_line) && (stage8_group == stage2_group);

    wire [23:0] previous_select = previous_from4 ? stage4_iq
                                : previous_from6 ? stage6_iq
                                : previous_from8 ? stage8_iq
                                : neighbour_word[63:40];
    wire [39:0] sum_select      = sum_from8_at2 ? stage8_sum : own_word[39:0];

    // STAGES 3 AND 4 PRODUCTS
    // Samples come at most every other cycle, so two multipliers form the in-phase pair from stage 3 and the
    // quadrature pair from stage 4.
    wire signed [11:0] multiplier_a_x = stage3_valid ? stage3_iq[23:12] : stage4_iq[11:0];
    wire signed [11:0] multiplier_a_p = stage3_valid ? stage3_previous[23:12] : stage4_previous[23:12];
    wire signed [11:0] multiplier_b_x = stage3_valid ? stage3_iq[11:0] : stage4_iq[23:12];
    wire signed [11:0] multiplier_b_p = stage3_valid ? stage3_previous[11:0] : stage4_previous[11:0];
    wire signed [23:0] multiplier_a   = multiplier_a_x * multiplier_a_p;
    wire signed [23:0] multiplier_b   = multiplier_b_x * multiplier_b_p;

    // Half an LSB of the shifted product is added, so that the products round to nearest and small samples add nothing.
    wire        [24:0] in_phase_sum   = {stage4_product_a[23], stage4_product_a} + {stage4_product_b[23], stage4_product_b}
                                      + 25'd128;
    wire        [24:0] quadrature_sum = {stage5_product_c[23], stage5_product_c} - {stage5_product_d[23], stage5_product_d}
                                      + 25'd128;

    wire sum_from8_at4 = stage8_valid && (stage8_line == stage4_line) && (stage8_group == stage4_group);

    // STAGE 6 LEAKY SUM
    wire sum_from8_at6 = stage8_valid && (stage8_line == stage6_line) && (stage8_group == stage6_group);

    wire [39:0]        sum_in   = sum_from8_at6 ? stage8_sum : stage6_sum;
    wire signed [19:0] sum_in_i = sum_in[39:20];
    wire signed [19:0] sum_in_q = sum_in[19:0];
    // The leak is the sum over 8 rounded away from zero, so that a sum with no new products decays to exactly 0.
    wire               leak_up_i = !sum_in_i[19] && (sum_in_i[2:0] != 3'd0);
    wire               leak_up_q = !sum_in_q[19] && (sum_in_q[2:0] != 3'd0);
    wire signed [21:0] leaky_i   = sum_in_i - (sum_in_i >>> 3) - $signed({1'b0, leak_up_i}) + $signed(stage6_in_phase);
    wire signed [21:0] leaky_q   = sum_in_q - (sum_in_q >>> 3) - $signed({1'b0, leak_up_q}) + $signed(stage6_quadrature);
    wire [19:0]        sat_i    = (leaky_i > 22'sd524287) ? 20'h7ffff : (leaky_i < -22'sd524288) ? 20'h80000 : leaky_i[19:0];
    wire [19:0]        sat_q    = (leaky_q > 22'sd524287) ? 20'h7ffff : (leaky_q < -22'sd524288) ? 20'h80000 : leaky_q[19:0];
    wire [39:0]        sum_next = (stage6_group == 7'd0) ? sum_in : {sat_i, sat_q};

    // STAGE 7 TOTAL CHANGE
    wire [26:0] delta_i = {{7{stage7_sum[39]}}, stage7_sum[39:20]} - {{7{stage7_old_sum[39]}}, stage7_old_sum[39:20]};
    wire [26:0] delta_q = {{7{stage7_sum[19]}}, stage7_sum[19:0]} - {{7{stage7_old_sum[19]}}, stage7_old_sum[19:0]};

    // PIPELINE REGISTERS
    always @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid      <= 1'b0;
            stage1_line       <= 3'd0;
            stage1_group      <= 7'd0;
            stage1_iq         <= 24'd0;
            stage2_valid      <= 1'b0;
            stage2_line       <= 3'd0;
            stage2_group      <= 7'd0;
            stage2_iq         <= 24'd0;
            stage3_valid      <= 1'b0;
            stage3_line       <= 3'd0;
            stage3_group      <= 7'd0;
            stage3_iq         <= 24'd0;
            stage3_previous   <= 24'd0;
            stage3_sum        <= 40'd0;
            stage4_valid      <= 1'b0;
            stage4_line       <= 3'd0;
            stage4_group      <= 7'd0;
            stage4_iq         <= 24'd0;
            stage4_previous   <= 24'd0;
            stage4_sum        <= 40'd0;
            stage4_product_a  <= 24'd0;
            stage4_product_b  <= 24'd0;
            stage5_valid      <= 1'b0;
            stage5_line       <= 3'd0;
            stage5_group      <= 7'd0;
            stage5_iq         <= 24'd0;
            stage5_sum        <= 40'd0;
            stage5_in_phase   <= 17'd0;
            stage5_product_c  <= 24'd0;
            stage5_product_d  <= 24'd0;
            stage6_valid      <= 1'b0;
            stage6_line       <= 3'd0;
            stage6_group      <= 7'd0;
            stage6_iq         <= 24'd0;
            stage6_sum        <= 40'd0;
            stage6_in_phase   <= 17'd0;
            stage6_quadrature <= 17'd0;
            stage7_valid      <= 1'b0;
            stage7_line       <= 3'd0;
            stage7_group      <= 7'd0;
            stage7_iq         <= 24'd0;
            stage7_sum        <= 40'd0;
            stage7_old_sum    <= 40'd0;
            stage8_valid      <= 1'b0;
            stage8_line       <= 3'd0;
            stage8_group      <= 7'd0;
            stage8_iq         <= 24'd0;
            stage8_sum        <= 40'd0;
            stage8_delta_i    <= 27'd0;
            stage8_delta_q    <= 27'd0;
        end else begin
            stage1_valid      <= sample_valid;
            stage1_line       <= sample_line;
            stage1_group      <= sample_group;
            stage1_iq         <= sample_iq;

            stage2_valid      <= stage1_valid;
            stage2_line       <= stage1_line;
            stage2_group      <= stage1_group;
            stage2_iq         <= stage1_iq;

            stage3_valid      <= stage2_valid;
            stage3_line       <= stage2_line;
            stage3_group      <= stage2_group;
            stage3_iq         <= stage2_iq;
            stage3_previous   <= previous_select;
            stage3_sum        <= sum_select;

            stage4_valid      <= stage3_valid;
            stage4_line       <= stage3_line;
            stage4_group      <= stage3_group;
            stage4_iq         <= stage3_iq;
            stage4_previous   <= stage3_previous;
            stage4_sum        <= stage3_sum;
            stage4_product_a  <= multiplier_a;
            stage4_product_b  <= multiplier_b;

            stage5_valid      <= stage4_valid;
            stage5_line       <= stage4_line;
            stage5_group      <= stage4_group;
            stage5_iq         <= stage4_iq;
            stage5_sum        <= sum_from8_at4 ? stage8_sum : stage4_sum;
            stage5_in_phase   <= in_phase_sum[24:8];
            stage5_product_c  <= multiplier_a;
            stage5_product_d  <= multiplier_b;

            stage6_valid      <= stage5_valid;
            stage6_line       <= stage5_line;
            stage6_group      <= stage5_group;
            stage6_iq         <= stage5_iq;
            stage6_sum        <= stage5_sum;
            stage6_in_phase   <= stage5_in_phase;
            stage6_quadrature <= quadrature_sum[24:8];

            stage7_valid      <= stage6_valid;
            stage7_line       <= stage6_line;
            stage7_group      <= stage6_group;
            stage7_iq         <= stage6_iq;
            stage7_sum        <= sum_next;
            stage7_old_sum    <= sum_in;

            stage8_valid      <= stage7_valid;
            stage8_line       <= stage7_line;
            stage8_group      <= stage7_group;
            stage8_iq         <= stage7_iq;
            stage8_sum        <= stage7_sum;
            stage8_delta_i    <= delta_i;
            stage8_delta_q    <= delta_q;
        end
    end

    // LINE TOTALS
    reg [26:0] total_i [0:7];
    reg [26:0] total_q [0:7];

    wire [26:0] new_total_i = total_i[stage8_line] + stage8_delta_i;
    wire [26:0] new_total_q = total_q[stage8_line] + stage8_delta_q;

    integer line;

    always @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (line = 0; line < 8; line = line + 1) begin
                total_i[line] <= 27'd0;
                total_q[line] <= 27'd0;
            end
        end else if (clearing) begin
            for (line = 0; line < 8; line = line + 1) begin
                total_i[line] <= 27'd0;
                total_q[line] <= 27'd0;
            end
        end else if (stage8_valid) begin
            total_i[stage8_line] <= new_total_i;
            total_q[stage8_line] <= new_total_q;
        end
    end

    assign read_total_i = total_i[read_line];
    assign read_total_q = total_q[read_line];

    // TRACKER TRIGGER
    always @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            trigger_valid   <= 1'b0;
            trigger_line    <= 3'd0;
            trigger_total_i <= 27'd0;
            trigger_total_q <= 27'd0;
        end else begin
            trigger_valid   <= stage8_valid && (stage8_group == 7'd127);
            trigger_line    <= stage8_line;
            trigger_total_i <= new_total_i;
            trigger_total_q <= new_total_q;
        end
    end

endmodule
