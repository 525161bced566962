// Drift tracker: angle of a line total, PI loop filter and correction request.
module vtt_tracker (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    // TRIGGER FROM THE CORRELATOR
    input  wire        trigger_valid,
    input  wire [2:0]  trigger_line,
    input  wire [26:0] trigger_total_i,
    input  wire [26:0] trigger_total_q,
    input  wire        clearing,

    // SETTINGS
    input  wire        track_enable,
    input  wire [3:0]  kp_shift,
    input  wire [3:0]  ki_shift,
    input  wire [15:0] threshold,

    // REQUEST TO THE SCHEDULER
    output reg         request_valid,
    output reg  [2:0]  request_line,
    output reg  [15:0] request_slope,

    // READBACK
    input  wire [2:0]  read_line,
    output wire [19:0] read_slope_acc,
    output wire        idle
);

    localparam STAGES = 7;

    // ARCTANGENT TABLE
    function [15:0] arctangent;
        input integer index;
        begin
            case (index)
                0:       arctangent = 16'd8192;
                1:       arctangent = 16'd4836;
                2:       arctangent = 16'd2555;
                3:       arctangent = 16'd1297;
                4:       arctangent = 16'd651;
                5:       arctangent = 16'd326;
                6:       arctangent = 16'd163;
                7:       arctangent = 16'd81;
                8:       arctangent = 16'd41;
                9:       arctangent = 16'd20;
                10:      arctangent = 16'd10;
                11:      arctangent = 16'd5;
                12:      arctangent = 16'd3;
                default: arctangent = 16'd1;
            endcase
        end
    endfunction

    // CORDIC STATE
    // Stage s runs iterations 2s - 2 and 2s - 1 on one adder set, one per cycle. Triggers come at least two cycles
    // apart, so a stage always finishes its second iteration before the next vector arrives.
    reg               stage_valid  [1:STAGES];
    reg               stage_second [1:STAGES];
    reg        [2:0]  stage_line   [1:STAGES];
    reg signed [23:0] stage_x      [1:STAGES];
    reg signed [23:0] stage_y      [1:STAGES];
    reg        [15:0] stage_z      [1:STAGES];

    reg               angle_valid;
    reg        [2:0]  angle_line;
    reg signed [15:0] angle;

    reg [STAGES:1] valid_bits;

    integer index;

    always @(*) begin
        for (index = 1; index <= STAGES; index = index + 1) begin
            valid_bits[index] = stage_valid[index];
        end
    end

    // CLOCK GATE
    wire cordic_clk;

    vtt_clock_gate u_cordic_gate (
        .clk       (clk),
        .enable    (trigger_valid || angle_valid || (valid_bits != {STAGES{1'b0}})),
        .test_mode (test_mode),
        .gated_clk (cordic_clk)
    );

    // START VECTOR
    // The total is turned into the right half plane, with z starting at half a turn, while the highest bit of either
    // magnitude (ones' complement) is found. One shift for both components then puts that bit at bit 20. A total on
    // the real axis starts as (2^20, 0).
    wire [26:0] magnitude_bits = (trigger_total_i ^ {27{trigger_total_i[26]}})
                               | (trigger_total_q ^ {27{trigger_total_q[26]}});
    reg  [4:0]  highest_bit;
    integer     bit_index;

    always @(*) begin
        highest_bit = 5'd0;
        for (bit_index = 1; bit_index < 26; bit_index = bit_index + 1) begin
            if (magnitude_bits[bit_index]) begin
                highest_bit = bit_index[4:0];
            end
        end
    end

    wire               left_half = trigger_total_i[26];
    wire signed [27:0] folded_x  = left_half ? -$signed({trigger_total_i[26], trigger_total_i})
                                             : $signed({trigger_total_i[26], trigger_total_i});
    wire signed [27:0] folded_y  = left_half ? -$signed({trigger_total_q[26], trigger_total_q})
                                             : $signed({trigger_total_q[26], trigger_total_q});
    wire signed [47:0] wide_x    = $signed({folded_x, 20'd0}) >>> highest_bit;
    wire signed [47:0] wide_y    = $signed({folded_y, 20'd0}) >>> highest_bit;
    wire               real_axis = (trigger_total_q == 27'd0);
    wire signed [23:0] start_x   = real_axis ? 24'sd1048576 : wide_x[23:0];
    wire signed [23:0] start_y   = real_axis ? 24'sd0 : wide_y[23:0];
    wire        [15:0] start_z   = {left_half, 15'd0};

    // ITERATION UNITS
    wire signed [23:0] next_x [1:STAGES];
    wire signed [23:0] next_y [1:STAGES];
    wire        [15:0] next_z [1:STAGES];

    genvar stage;

    generate
        for (stage = 1; stage <= STAGES; stage = stage + 1) begin : g_unit
            localparam FIRST = 2 * stage - 2;

            wire               second      = stage_second[stage];
            wire signed [23:0] x           = stage_x[stage];
            wire signed [23:0] y           = stage_y[stage];
            wire               rotate_down = !y[23];
            wire signed [23:0] y_shifted   = second ? (y >>> (FIRST + 1)) : (y >>> FIRST);
            wire signed [23:0] x_shifted   = second ? (x >>> (FIRST + 1)) : (x >>> FIRST);
            // From the starts (2^20, 0) and (0, -2^20) the iterations end one LSB above the exact angle, so iteration
            // 2 turns one LSB further in the state that only these starts reach. Stage 1's z then keeps its two
            // constant LSBs.
            wire               axis_turn   = (stage == 2) && !second && (x == 24'sd1572864) && (y == -24'sd524288);
            wire        [15:0] step_angle  = second ? arctangent(FIRST + 1) : arctangent(FIRST) + {15'd0, axis_turn};

            // One adder per component: the shifted operand is inverted and the carry-in set to subtract.
            wire        [23:0] x_operand   = y_shifted ^ {24{!rotate_down}};
            wire        [23:0] y_operand   = x_shifted ^ {24{rotate_down}};
            wire        [24:0] x_sum       = {x, 1'b1} + {x_operand, !rotate_down};
            wire        [24:0] y_sum       = {y, 1'b1} + {y_operand, rotate_down};

            assign next_x[stage] = x_sum[24:1];
            assign next_y[stage] = y_sum[24:1];
            assign next_z[stage] = rotate_down ? stage_z[stage] + step_angle : stage_z[stage] - step_angle;
        end
    endgenerate

    // CORDIC PIPELINE
    always @(posedge cordic_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (index = 1; index <= STAGES; index = index + 1) begin
                stage_valid[index]  <= 1'b0;
                stage_second[index] <= 1'b0;
                stage_line[index]   <= 3'd0;
                stage_x[index]      <= 24'sd0;
                stage_y[index]      <= 24'sd0;
                stage_z[index]      <= 16'd0;
            end
            angle_valid <= 1'b0;
            angle_line  <= 3'd0;
            angle       <= 16'sd0;
        end else begin
            stage_valid[1]  <= trigger_valid || (stage_valid[1] && !stage_second[1]);
            stage_second[1] <= !trigger_valid;
            if (trigger_valid) begin
                stage_line[1] <= trigger_line;
                stage_x[1]    <= start_x;
                stage_y[1]    <= start_y;
                stage_z[1]    <= start_z;
            end else begin
                stage_x[1]    <= next_x[1];
                stage_y[1]    <= next_y[1];
                stage_z[1]    <= next_z[1];
            end

            for (index = 2; index <= STAGES; index = index + 1) begin
                stage_valid[index]  <= (stage_valid[index-1] && stage_second[index-1])
                                    || (stage_valid[index] && !stage_second[index]);
                stage_second[index] <= !(stage_valid[index-1] && stage_second[index-1]);
                if (stage_valid[index-1] && stage_second[index-1]) begin
                    stage_line[index] <= stage_line[index-1];
                    stage_x[index]    <= next_x[index-1];
                    stage_y[index]    <= next_y[index-1];
                    stage_z[index]    <= next_z[index-1];
                end else begin
                    stage_x[index]    <= next_x[index];
                    stage_y[index]    <= next_y[index];
                    stage_z[index]    <= next_z[index];
                end
            end

            angle_valid <= stage_valid[STAGES] && stage_second[STAGES];
            angle_line  <= stage_line[STAGES];
            angle       <= next_z[STAGES];
        end
    end

    // LOOP STATE
    reg signed [19:0] integrator [0:7];
    reg signed [19:0] slope_acc  [0:7];

    reg               shift_valid;
    reg        [2:0]  shift_line;
    reg signed [15:0] shift_integral;
    reg signed [15:0] shift_proportional;
    reg signed [19:0] shift_integrator;

    reg               integrate_valid;
    reg        [2:0]  integrate_line;
    reg signed [19:0] integrate_value;
    reg signed [15:0] integrate_proportional;

    reg               step_valid;
    reg        [2:0]  step_line;
    reg signed [20:0] step_value;

    reg               acc_valid;
    reg        [2:0]  acc_line;
    reg signed [19:0] acc_value;

    // INTEGRATOR UPDATE
    // The line's integrator is read a cycle ahead, in the angle cycle, so that the line select and the saturating add
    // each have a cycle of their own. Angles come at least two cycles apart, so the integrator written at the end of
    // one shift cycle is read for the next angle at the earliest one edge later; a clear in the angle cycle reads as 0,
    // as the cleared register would in the shift cycle.
    wire signed [20:0] integrator_sum = shift_integrator + shift_integral;
    wire signed [19:0] integrator_new = (integrator_sum > 21'sd524287)  ? 20'sh7ffff
                                      : (integrator_sum < -21'sd524288) ? 20'sh80000
                                      : integrator_sum[19:0];

    // ACCUMULATOR UPDATE
    // The step (proportional plus new integrator) is added a cycle ahead, which is exact because only the final
    // sum is saturated.
    wire signed [21:0] acc_sum = slope_acc[step_line] + step_value;
    wire signed [19:0] acc_new = (acc_sum > 22'sd524287)  ? 20'sh7ffff
                               : (acc_sum < -22'sd524288) ? 20'sh80000
                               : acc_sum[19:0];

    // THRESHOLD AND REQUEST
    wire signed [20:0] above_plus  = acc_value - $signed({5'd0, threshold}) - 21'sd1;
    wire signed [20:0] below_minus = acc_value + $signed({5'd0, threshold});
    wire               over        = track_enable && (!above_plus[20] || below_minus[20]);
    wire signed [15:0] correction  = (acc_value > 20'sd32767)  ? 16'sh7fff
                                   : (acc_value < -20'sd32768) ? 16'sh8000
                                   : acc_value[15:0];
    wire signed [19:0] acc_after   = over ? acc_value - correction : acc_value;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_valid            <= 1'b0;
            shift_line             <= 3'd0;
            shift_integral         <= 16'sd0;
            shift_proportional     <= 16'sd0;
            shift_integrator       <= 20'sd0;
            integrate_valid        <= 1'b0;
            integrate_line         <= 3'd0;
            integrate_value        <= 20'sd0;
            integrate_proportional <= 16'sd0;
            step_valid             <= 1'b0;
            step_line              <= 3'd0;
            step_value             <= 21'sd0;
            acc_valid              <= 1'b0;
            acc_line               <= 3'd0;
            acc_value              <= 20'sd0;
            request_valid          <= 1'b0;
            request_line           <= 3'd0;
            request_slope          <= 16'd0;
        end else begin
            shift_valid            <= angle_valid;
            shift_line             <= angle_line;
            shift_integral         <= angle >>> ki_shift;
            shift_proportional     <= angle >>> kp_shift;
            shift_integrator       <= clearing ? 20'sd0 : integrator[angle_line];

            integrate_valid        <= shift_valid;
            integrate_line         <= shift_line;
            integrate_value        <= integrator_new;
            integrate_proportional <= shift_proportional;

            step_valid             <= integrate_valid;
            step_line              <= integrate_line;
            step_value             <= integrate_value + integrate_proportional;

            acc_valid              <= step_valid;
            acc_line               <= step_line;
            acc_value              <= acc_new;

            request_valid          <= acc_valid && over;
            request_line           <= acc_line;
            request_slope          <= correction;
        end
    end

    // LINE REGISTERS
    // The accumulator of a line is read in the step cycle and written back two edges later, which is in time for
    // the next trigger of that line.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (index = 0; index < 8; index = index + 1) begin
                integrator[index] <= 20'sd0;
                slope_acc[index]  <= 20'sd0;
            end
        end else if (clearing) begin
            for (index = 0; index < 8; index = index + 1) begin
                integrator[index] <= 20'sd0;
                slope_acc[index]  <= 20'sd0;
            end
        end else begin
            if (shift_valid) begin
                integrator[shift_line] <= integrator_new;
            end
            if (acc_valid) begin
                slope_acc[acc_line] <= acc_after;
            end
        end
    end

    assign read_slope_acc = slope_acc[read_line];
    assign idle = (valid_bits == {STAGES{1'b0}}) && !angle_valid && !shift_valid && !integrate_valid
               && !step_valid && !acc_valid && !request_valid;

endmodule
