// Pipelined rotation-mode CORDIC that keeps a current and a next phasor for every lane slot.
module vtt_phasor #(
    parameter LANES = 2
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   start,          // first cycle of a correction
    input  wire [15:0]            start_slope,
    input  wire [1:0]             partition,
    input  wire [2*LANES-1:0]     transfer,       // a slot moves its next phasor to current
    output wire [2*LANES*36-1:0]  phasor          // per slot: x [35:18], y [17:0]
);

    localparam SLOTS  = 2 * LANES;
    localparam GROUPS = 16 / LANES;               // tone groups that one slot serves

    // ARCTANGENT TABLE
    function signed [17:0] arctangent;
        input integer index;
        begin
            case (index)
                0:       arctangent = 18'sd8192;
                1:       arctangent = 18'sd4836;
                2:       arctangent = 18'sd2555;
                3:       arctangent = 18'sd1297;
                4:       arctangent = 18'sd651;
                5:       arctangent = 18'sd326;
                6:       arctangent = 18'sd163;
                7:       arctangent = 18'sd81;
                8:       arctangent = 18'sd41;
                9:       arctangent = 18'sd20;
                10:      arctangent = 18'sd10;
                11:      arctangent = 18'sd5;
                12:      arctangent = 18'sd3;
                default: arctangent = 18'sd1;
            endcase
        end
    endfunction

    // One step: up means z >= 0, so the vector turns counterclockwise and z drops.
    // x and y carry three guard bits below the phasor's LSB.
    function [57:0] step;
        input signed [19:0] x;
        input signed [19:0] y;
        input signed [17:0] z;
        input integer index;
        reg signed [19:0] x_shifted;
        reg signed [19:0] y_shifted;
        begin
            x_shifted = x >>> index;
            y_shifted = y >>> index;
            if (!z[17]) begin
                step = {x - y_shifted, y + x_shifted, z - arctangent(index)};
            end else begin
                step = {x + y_shifted, y - x_shifted, z + arctangent(index)};
            end
        end
    endfunction

    // Sum of the first count angles, for directions up[0] (MSB) to up[5].
    function signed [17:0] turned;
        input [5:0] up;
        input integer count;
        integer index;
        begin
            turned = 18'sd0;
            for (index = 0; index < count; index = index + 1) begin
                if (up[5-index]) begin
                    turned = turned + arctangent(index);
                end else begin
                    turned = turned - arctangent(index);
                end
            end
        end
    endfunction

    // Vector after the first six steps, which depends only on the start sign and the directions. Fifteen fraction
    // bits make these steps exact, and the table holds them rounded to the nearest integer.
    function [39:0] start_vector;
        input [6:0] code;                         // {x negative, up[0] .. up[5]}
        integer index;
        reg signed [47:0] x;
        reg signed [47:0] y;
        reg signed [47:0] x_next;
        reg signed [47:0] x_rounded;
        reg signed [47:0] y_rounded;
        begin
            x = code[6] ? -(48'sd159188 <<< 15) : (48'sd159188 <<< 15);
            y = 48'sd0;
            for (index = 0; index < 6; index = index + 1) begin
                if (code[5-index]) begin
                    x_next = x - (y >>> index);
                    y      = y + (x >>> index);
                end else begin
                    x_next = x + (y >>> index);
                    y      = y - (x >>> index);
                end
                x = x_next;
            end
            x_rounded    = (x + 48'sd16384) >>> 15;
            y_rounded    = (y + 48'sd16384) >>> 15;
            start_vector = {x_rounded[19:0], y_rounded[19:0]};
        end
    endfunction

    // Node n of the direction tree sits on level k = floor(log2(n + 1)), and its path bits are n + 1 - 2^k.
    function signed [15:0] node_threshold;
        input integer node;
        integer level;
        integer path;
        reg signed [17:0] sum;
        begin
            level = 0;
            while ((2 << level) <= node + 1) begin
                level = level + 1;
            end
            path = (node + 1 - (1 << level)) << (6 - level);
            sum            = turned(path[5:0], level);
            node_threshold = sum[15:0];
        end
    endfunction

    // COMMAND SLOPE
    reg [15:0] slope;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slope <= 16'd0;
        end else if (start) begin
            slope <= start_slope;
        end
    end

    // SLOT BOOKKEEPING
    // Every slot may have two requests open, for its current and its next phasor. Slots take turns,
    // so the issue angle depends on registers only; a slot waits at most four cycles, far less than a group.
    reg  [1:0]       credit [0:SLOTS-1];
    reg  [4:0]       issued [0:SLOTS-1];
    reg  [SLOTS-1:0] loaded;
    reg  [SLOTS-1:0] wanted;
    reg  [1:0]       turn;
    reg  [SLOTS-1:0] issue;
    integer          slot;

    // The first slot enters the CORDIC straight from the start cycle, and slot 1 is issued beside it.
    wire [1:0] pick       = start ? 2'd1 : turn;
    wire       pick_valid = start | wanted[turn];

    always @(*) begin
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            wanted[slot] = (credit[slot] != 2'd0) && (issued[slot] < GROUPS);
        end
        issue = {SLOTS{1'b0}};
        issue[pick] = pick_valid;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turn <= 2'd0;
        end else if (start) begin
            turn <= (SLOTS == 4) ? 2'd2 : 2'd0;
        end else begin
            turn <= (turn == SLOTS - 1) ? 2'd0 : turn + 2'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (slot = 0; slot < SLOTS; slot = slot + 1) begin
                credit[slot] <= 2'd0;
                issued[slot] <= 5'd0;
            end
        end else if (start) begin
            for (slot = 0; slot < SLOTS; slot = slot + 1) begin
                credit[slot] <= (slot < 2) ? 2'd1 : 2'd2;
                issued[slot] <= (slot < 2) ? 5'd1 : 5'd0;
            end
        end else begin
            for (slot = 0; slot < SLOTS; slot = slot + 1) begin
                credit[slot] <= credit[slot] + {1'b0, transfer[slot]} - {1'b0, issue[slot]};
                issued[slot] <= issued[slot] + {4'd0, issue[slot]};
            end
        end
    end

    // ISSUE ANGLE
    // Global tone group = {partition, group pair, bank}; at one lane the bank pair steps after eight groups.
    wire [4:0]  pick_issued = start ? 5'd0 : issued[pick];
    wire [1:0]  pick_bank   = (LANES == 2) ? pick : {pick_issued[3], pick[0]};
    wire [6:0]  tone_group  = {partition, pick_issued[2:0], pick_bank};
    wire [15:0] pick_slope  = start ? start_slope : slope;
    wire [15:0] pick_angle  = pick_slope * tone_group;

    reg  [15:0] angle;
    reg         angle_valid;
    reg  [1:0]  angle_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            angle       <= 16'd0;
            angle_valid <= 1'b0;
            angle_slot  <= 2'd0;
        end else begin
            angle       <= pick_angle;
            angle_valid <= pick_valid;
            angle_slot  <= pick;
        end
    end

    // STAGE 1: FOLD AND FIRST SIX DIRECTIONS
    // Tone group 32p of the first slot needs only slope * 32p, which is one add.
    wire [15:0] first_angle = (partition[0] ? {start_slope[10:0], 5'd0} : 16'd0)
                            + (partition[1] ? {start_slope[9:0], 6'd0} : 16'd0);
    wire [15:0] theta       = start ? first_angle : angle;

    // Folding by half a turn leaves z = theta[14:0] as a signed number and flips the start vector.
    wire signed [15:0] folded = {theta[14], theta[14:0]};

    // The first seven directions follow from comparing z with every partial sum of the first angles at once.
    wire [126:0] at_or_above;
    genvar node;
    generate
        for (node = 0; node < 127; node = node + 1) begin : g_threshold
            assign at_or_above[node] = folded >= node_threshold(node);
        end
    endgenerate

    wire up0 = at_or_above[0];
    wire up1 = at_or_above[1 + {4'd0, up0}];
    wire up2 = at_or_above[3 + {3'd0, up0, up1}];
    wire up3 = at_or_above[7 + {2'd0, up0, up1, up2}];
    wire up4 = at_or_above[15 + {1'd0, up0, up1, up2, up3}];
    wire up5 = at_or_above[31 + {up0, up1, up2, up3, up4}];
    wire up6 = at_or_above[63 + {1'd0, up0, up1, up2, up3, up4, up5}];

    reg signed [15:0] stage1_z;
    reg [6:0]         stage1_code;
    reg               stage1_up6;
    reg               stage1_valid;
    reg [1:0]         stage1_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_z     <= 16'sd0;
            stage1_code  <= 7'd0;
            stage1_up6   <= 1'b0;
            stage1_valid <= 1'b0;
            stage1_slot  <= 2'd0;
        end else begin
            stage1_z     <= folded;
            stage1_code  <= {theta[15] ^ theta[14], up0, up1, up2, up3, up4, up5};
            stage1_up6   <= up6;
            stage1_valid <= start | angle_valid;
            stage1_slot  <= start ? 2'd0 : angle_slot;
        end
    end

    // STAGE 2: TABLE START AND STEP 6
    // The vector after six steps comes from a table. Step 6 takes its direction from stage 1, and z comes from the
    // partial sum of all seven directions, so this stage holds one add per component.
    wire [39:0] table_entry [0:127];
    genvar entry;
    generate
        for (entry = 0; entry < 128; entry = entry + 1) begin : g_start
            assign table_entry[entry] = start_vector(entry[6:0]);
        end
    endgenerate

    wire signed [17:0] partial_sum [0:127];
    generate
        for (entry = 0; entry < 128; entry = entry + 1) begin : g_turned
            assign partial_sum[entry] = turned(entry[6:1], 6) + (entry[0] ? arctangent(6) : -arctangent(6));
        end
    endgenerate

    wire signed [19:0] start_x     = table_entry[stage1_code][39:20];
    wire signed [19:0] start_y     = table_entry[stage1_code][19:0];
    wire signed [19:0] step6_x     = stage1_up6 ? start_x - (start_y >>> 6) : start_x + (start_y >>> 6);
    wire signed [19:0] step6_y     = stage1_up6 ? start_y + (start_x >>> 6) : start_y - (start_x >>> 6);
    wire signed [17:0] step6_z     = {{2{stage1_z[15]}}, stage1_z} - partial_sum[{stage1_code[5:0], stage1_up6}];
    wire [57:0]        stage2_next = {step6_x, step6_y, step6_z};

    reg [57:0] stage2;
    reg        stage2_valid;
    reg [1:0]  stage2_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2       <= 58'd0;
            stage2_valid <= 1'b0;
            stage2_slot  <= 2'd0;
        end else begin
            stage2       <= stage2_next;
            stage2_valid <= stage1_valid;
            stage2_slot  <= stage1_slot;
        end
    end

    // STAGES 3 TO 5: TWO STEPS EACH
    wire [57:0] stage3_half = step(stage2[57:38], stage2[37:18], stage2[17:0], 7);
    wire [57:0] stage3_next = step(stage3_half[57:38], stage3_half[37:18], stage3_half[17:0], 8);
    reg  [57:0] stage3;
    reg         stage3_valid;
    reg  [1:0]  stage3_slot;

    wire [57:0] stage4_half = step(stage3[57:38], stage3[37:18], stage3[17:0], 9);
    wire [57:0] stage4_next = step(stage4_half[57:38], stage4_half[37:18], stage4_half[17:0], 10);
    reg  [57:0] stage4;
    reg         stage4_valid;
    reg  [1:0]  stage4_slot;

    wire [57:0] stage5_half = step(stage4[57:38], stage4[37:18], stage4[17:0], 11);
    wire [57:0] stage5_next = step(stage5_half[57:38], stage5_half[37:18], stage5_half[17:0], 12);
    reg  [57:0] stage5;
    reg         stage5_valid;
    reg  [1:0]  stage5_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3       <= 58'd0;
            stage4       <= 58'd0;
            stage5       <= 58'd0;
            stage3_valid <= 1'b0;
            stage4_valid <= 1'b0;
            stage5_valid <= 1'b0;
            stage3_slot  <= 2'd0;
            stage4_slot  <= 2'd0;
            stage5_slot  <= 2'd0;
        end else begin
            stage3       <= stage3_next;
            stage4       <= stage4_next;
            stage5       <= stage5_next;
            stage3_valid <= stage2_valid;
            stage4_valid <= stage3_valid;
            stage5_valid <= stage4_valid;
            stage3_slot  <= stage2_slot;
            stage4_slot  <= stage3_slot;
            stage5_slot  <= stage4_slot;
        end
    end

    // STAGE 6: LAST TWO STEPS AND ROUNDING INTO THE SLOT REGISTERS
    // Step 14 and the rounding share one add per component: its shifted operands are small, so half an LSB is added
    // to them first.
    wire [57:0]        last_half = step(stage5[57:38], stage5[37:18], stage5[17:0], 13);
    wire signed [19:0] half_x    = last_half[57:38];
    wire signed [19:0] half_y    = last_half[37:18];
    wire               last_up   = !last_half[17];
    wire signed [19:0] x_term    = last_up ? 20'sd4 - (half_y >>> 14) : 20'sd4 + (half_y >>> 14);
    wire signed [19:0] y_term    = last_up ? 20'sd4 + (half_x >>> 14) : 20'sd4 - (half_x >>> 14);
    wire signed [19:0] rounded_x = half_x + x_term;
    wire signed [19:0] rounded_y = half_y + y_term;
    wire [35:0]        result    = {rounded_x[19], rounded_x[19:3], rounded_y[19], rounded_y[19:3]};

    reg [35:0] current [0:SLOTS-1];
    reg [35:0] upcoming [0:SLOTS-1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loaded <= {SLOTS{1'b0}};
            for (slot = 0; slot < SLOTS; slot = slot + 1) begin
                current[slot]  <= 36'd0;
                upcoming[slot] <= 36'd0;
            end
        end else begin
            if (start) begin
                loaded <= {SLOTS{1'b0}};
            end
            for (slot = 0; slot < SLOTS; slot = slot + 1) begin
                if (stage5_valid && stage5_slot == slot && !loaded[slot]) begin
                    current[slot] <= result;
                    loaded[slot]  <= 1'b1;
                end else if (transfer[slot]) begin
                    current[slot] <= upcoming[slot];
                end
                if (stage5_valid && stage5_slot == slot && loaded[slot]) begin
                    upcoming[slot] <= result;
                end
            end
        end
    end

    generate
        for (entry = 0; entry < SLOTS; entry = entry + 1) begin : g_phasor
            assign phasor[entry*36 +: 36] = current[entry];
        end
    endgenerate

endmodule
