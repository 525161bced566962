// Rotator lane: reads a coefficient every cycle, multiplies it by its phasor and writes it back five cycles later.
module vtt_lane #(
    parameter LANE  = 0,
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         start,
    input  wire [2:0]   line,
    input  wire         freeze,             // a port access holds one of this lane's banks this cycle
    input  wire [127:0] bank_word,          // lane read register of every bank
    input  wire [71:0]  phasor,             // unsaturated x and y of the even slot [35:0] and odd slot [71:36]

    // BANK ACCESSES OF THIS CYCLE
    output wire         read_valid,
    output wire [1:0]   read_bank,
    output wire [8:0]   read_address,
    output wire         write_valid,
    output wire [1:0]   write_bank,
    output wire [8:0]   write_address,
    output wire [31:0]  write_data,
    output wire [3:0]   bank_mask,          // banks that this lane touches this cycle

    output wire [1:0]   transfer,
    output wire         finishing
);

    localparam [0:0] LANE_BIT = LANE;

    // CLOCK GATE
    // The whole lane stops for a lost cycle, so the read-to-write distance stays five lane cycles.
    wire active;
    wire advance = start | (active & !freeze);
    wire lane_clk;

    vtt_clock_gate u_gate (
        .clk       (clk),
        .enable    (advance),
        .test_mode (test_mode),
        .gated_clk (lane_clk)
    );

    // SEQUENCER
    // Entries 0 to 6 of a tone group walk row L, entries 7 to 13 walk column L, both skipping the diagonal.
    reg       running;
    reg       parity;
    reg [3:0] entry;
    reg [2:0] pair;
    reg       half;                         // bank pair (2,3) at one lane

    wire       row_entry  = (entry < 4'd7);
    wire [2:0] other      = row_entry ? entry[2:0] : entry[2:0] + 3'd1;
    wire [2:0] offset     = (other >= line) ? other + 3'd1 : other;
    wire [2:0] row        = row_entry ? line : offset;
    wire [2:0] column     = row_entry ? offset : line;
    wire       group_end  = (entry == 4'd13);
    wire       pair_end   = group_end && parity;
    wire       run_end    = pair_end && (pair == 3'd7) && (LANES == 2 || half);
    wire [1:0] bank       = (LANES == 2) ? {LANE_BIT, parity} : {half, parity};

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            parity  <= 1'b0;
            entry   <= 4'd0;
            pair    <= 3'd0;
            half    <= 1'b0;
        end else if (start) begin
            running <= 1'b1;
            parity  <= 1'b0;
            entry   <= 4'd0;
            pair    <= 3'd0;
            half    <= 1'b0;
        end else if (running) begin
            parity <= !parity;
            if (parity) begin
                entry <= group_end ? 4'd0 : entry + 4'd1;
            end
            if (pair_end) begin
                pair <= pair + 3'd1;
                half <= half ^ (pair == 3'd7);
            end
            if (run_end) begin
                running <= 1'b0;
            end
        end
    end

    // PIPELINE TAGS
    // Tag k follows an entry k lane cycles after its read: 2 takes the word, 3 multiplies, 4 sums, 5 writes.
    reg [5:0] valid;
    reg [1:0] tag_bank   [0:5];
    reg [8:0] tag_address[0:5];
    reg [5:0] tag_column;
    reg [5:0] tag_last;
    reg [5:0] tag_final;
    integer   stage;

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid      <= 6'd0;
            tag_column <= 6'd0;
            tag_last   <= 6'd0;
            tag_final  <= 6'd0;
            for (stage = 0; stage < 6; stage = stage + 1) begin
                tag_bank[stage]    <= 2'd0;
                tag_address[stage] <= 9'd0;
            end
        end else begin
            valid[0]       <= running;
            tag_bank[0]    <= bank;
            tag_address[0] <= {pair, row, column};
            tag_column[0]  <= !row_entry;
            tag_last[0]    <= group_end;
            tag_final[0]   <= run_end;
            for (stage = 1; stage < 6; stage = stage + 1) begin
                valid[stage]       <= valid[stage-1];
                tag_bank[stage]    <= tag_bank[stage-1];
                tag_address[stage] <= tag_address[stage-1];
                tag_column[stage]  <= tag_column[stage-1];
                tag_last[stage]    <= tag_last[stage-1];
                tag_final[stage]   <= tag_final[stage-1];
            end
        end
    end

    assign read_valid    = valid[0];
    assign read_bank     = tag_bank[0];
    assign read_address  = tag_address[0];
    assign write_valid   = valid[5];
    assign write_bank    = tag_bank[5];
    assign write_address = tag_address[5];

    wire [3:0] read_mask  = valid[0] ? (4'd1 << tag_bank[0]) : 4'd0;
    wire [3:0] write_mask = valid[5] ? (4'd1 << tag_bank[5]) : 4'd0;
    assign bank_mask = read_mask | write_mask;

    assign active    = running | (valid != 6'd0);
    assign finishing = valid[5] & tag_final[5] & !freeze;

    // A slot moves on to its next phasor once the last entry of its group has taken its copy.
    assign transfer[0] = valid[2] & tag_last[2] & !tag_bank[2][0] & !freeze;
    assign transfer[1] = valid[2] & tag_last[2] &  tag_bank[2][0] & !freeze;

    // STAGE 2: OPERANDS
    // The phasor is copied here too, so that the multiply stage starts from flops. Its components stay below
    // 32,772 in magnitude and are kept whole in 17 bits, so that angle 0 gives 32,768 and rotates nothing.
    reg signed [15:0] operand_i;
    reg signed [15:0] operand_q;
    reg signed [16:0] cosine;
    reg signed [16:0] sine;

    wire signed [16:0] phasor_sine = tag_bank[2][0] ? phasor[52:36] : phasor[16:0];

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_i <= 16'sd0;
            operand_q <= 16'sd0;
            cosine    <= 17'sd0;
            sine      <= 17'sd0;
        end else begin
            operand_i <= bank_word[tag_bank[2]*32+16 +: 16];
            operand_q <= bank_word[tag_bank[2]*32 +: 16];
            cosine    <= tag_bank[2][0] ? phasor[70:54] : phasor[34:18];
            sine      <= tag_column[2] ? -phasor_sine : phasor_sine;
        end
    end

    // STAGE 3: PARTIAL PRODUCTS
    // Each product is split at bit 8 of the phasor, so a stage holds only a 16 x 8 multiply.
    function signed [23:0] low_product;
        input signed [15:0] value;
        input [7:0]         factor;
        begin
            low_product = value * $signed({1'b0, factor});
        end
    endfunction

    function signed [23:0] high_product;
        input signed [15:0] value;
        input signed [8:0]  factor;
        begin
            high_product = value * factor;
        end
    endfunction

    reg signed [23:0] i_cos_high;
    reg signed [23:0] i_cos_low;
    reg signed [23:0] q_sin_high;
    reg signed [23:0] q_sin_low;
    reg signed [23:0] i_sin_high;
    reg signed [23:0] i_sin_low;
    reg signed [23:0] q_cos_high;
    reg signed [23:0] q_cos_low;

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            i_cos_high <= 24'sd0;
            i_cos_low  <= 24'sd0;
            q_sin_high <= 24'sd0;
            q_sin_low  <= 24'sd0;
            i_sin_high <= 24'sd0;
            i_sin_low  <= 24'sd0;
            q_cos_high <= 24'sd0;
            q_cos_low  <= 24'sd0;
        end else begin
            i_cos_high <= high_product(operand_i, cosine[16:8]);
            i_cos_low  <= low_product(operand_i, cosine[7:0]);
            q_sin_high <= high_product(operand_q, sine[16:8]);
            q_sin_low  <= low_product(operand_q, sine[7:0]);
            i_sin_high <= high_product(operand_i, sine[16:8]);
            i_sin_low  <= low_product(operand_i, sine[7:0]);
            q_cos_high <= high_product(operand_q, cosine[16:8]);
            q_cos_low  <= low_product(operand_q, cosine[7:0]);
        end
    end

    // STAGE 4: SUMS, ROUNDING AND SATURATION
    wire signed [33:0] i_cos = {{2{i_cos_high[23]}}, i_cos_high, 8'd0} + {{10{i_cos_low[23]}}, i_cos_low};
    wire signed [33:0] q_sin = {{2{q_sin_high[23]}}, q_sin_high, 8'd0} + {{10{q_sin_low[23]}}, q_sin_low};
    wire signed [33:0] i_sin = {{2{i_sin_high[23]}}, i_sin_high, 8'd0} + {{10{i_sin_low[23]}}, i_sin_low};
    wire signed [33:0] q_cos = {{2{q_cos_high[23]}}, q_cos_high, 8'd0} + {{10{q_cos_low[23]}}, q_cos_low};

    // Rounding adds 2^14; the subtraction's carry is folded into it.
    wire signed [33:0] sum_i = i_cos + ~q_sin + 34'sd16385;
    wire signed [33:0] sum_q = q_cos + i_sin + 34'sd16384;

    function [15:0] saturate;
        input signed [33:0] value;
        begin
            if (value[33:30] == {4{value[33]}}) begin
                saturate = value[30:15];
            end else begin
                saturate = value[33] ? 16'h8000 : 16'h7fff;
            end
        end
    endfunction

    reg [31:0] result;

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            result <= 32'd0;
        end else begin
            result <= {saturate(sum_i), saturate(sum_q)};
        end
    end

    assign write_data = result;

endmodule
