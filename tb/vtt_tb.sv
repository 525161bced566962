// Self-checking testbench of vtt_top against the reference model.
`timescale 1ns/1ps

// Loops carry unroll_disable because Verilator otherwise copies each timed call once per iteration and the build
// grows about tenfold.
module vtt_tb;
  import vtt_model_pkg::*;

  // REGISTER MAP

  localparam logic [11:0] ID_REG = 12'h000;
  localparam logic [11:0] CTRL_REG = 12'h004;
  localparam logic [11:0] STATUS_REG = 12'h008;
  localparam logic [11:0] THRESHOLD_REG = 12'h00C;
  localparam logic [11:0] GAIN_REG = 12'h010;
  localparam logic [11:0] CORR_REQ_REG = 12'h014;
  localparam logic [11:0] EVENT_COUNT_REG = 12'h018;
  localparam logic [11:0] SAMPLE_COUNT_REG = 12'h01C;
  localparam logic [11:0] COEF_ADDR_REG = 12'h020;
  localparam logic [11:0] COEF_DATA_REG = 12'h024;
  localparam logic [11:0] MBIST_CTRL_REG = 12'h030;
  localparam logic [11:0] MBIST_STATUS_REG = 12'h034;
  localparam logic [11:0] TOTAL_REG = 12'h040;
  localparam logic [11:0] SLOPE_ACC_REG = 12'h080;

  localparam logic [31:0] ID_VALUE = 32'h5654_0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1565_4001;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_PENDING = 1;
  localparam int STATUS_HELD = 2;
  localparam int STATUS_COEF_STALE = 3;
  localparam int STATUS_CLEARING = 4;
  localparam int STATUS_MBIST_BUSY = 5;
  localparam int STATUS_MBIST_DONE = 6;
  localparam int STATUS_MBIST_FAIL = 7;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // Channel traffic modes
  localparam int CHANNEL_IDLE = 0;
  localparam int CHANNEL_RANDOM = 1;
  localparam int CHANNEL_SWEEP = 2;
  localparam int CHANNEL_LIST = 3;

  // CLOCKS AND RESETS

  real clk_period;
  realtime last_pclk_edge;
  logic clk;
  logic pclk;
  logic tck;
  logic rst_n;
  logic presetn;
  logic trst_n;

  // DUT PORTS

  logic err_valid;
  wire err_ready;
  logic [33:0] err_data;
  wire evt_valid;
  wire [23:0] evt_data;
  logic channel_valid [4];
  wire channel_ready [4];
  logic [10:0] channel_address [4];
  wire channel_rsp_valid [4];
  wire [31:0] channel_rsp_data [4];
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  logic tms;
  logic tdi;
  wire tdo;
  logic test_mode;
  logic scan_en;
  logic [20:0] scan_in;
  wire [20:0] scan_out;

  vtt_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .err_valid(err_valid),
    .err_ready(err_ready),
    .err_data(err_data),
    .evt_valid(evt_valid),
    .evt_data(evt_data),
    .coef0_req_valid(channel_valid[0]),
    .coef0_req_ready(channel_ready[0]),
    .coef0_req_addr(channel_address[0]),
    .coef0_rsp_valid(channel_rsp_valid[0]),
    .coef0_rsp_data(channel_rsp_data[0]),
    .coef1_req_valid(channel_valid[1]),
    .coef1_req_ready(channel_ready[1]),
    .coef1_req_addr(channel_address[1]),
    .coef1_rsp_valid(channel_rsp_valid[1]),
    .coef1_rsp_data(channel_rsp_data[1]),
    .coef2_req_valid(channel_valid[2]),
    .coef2_req_ready(channel_ready[2]),
    .coef2_req_addr(channel_address[2]),
    .coef2_rsp_valid(channel_rsp_valid[2]),
    .coef2_rsp_data(channel_rsp_data[2]),
    .coef3_req_valid(channel_valid[3]),
    .coef3_req_ready(channel_ready[3]),
    .coef3_req_addr(channel_address[3]),
    .coef3_rsp_valid(channel_rsp_valid[3]),
    .coef3_rsp_data(channel_rsp_data[3]),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // MODELS AND BENCH STATE

  vtt_correlator_model correlator;
  vtt_scheduler_model scheduler;
  vtt_coefficient_model coefs;

  typedef struct {
    int address;
    longint due;
    int version;
    logic [31:0] old_value;
    bit known;
  } read_record;

  typedef struct {
    int address;
    int version;
    logic [31:0] data;
    int channel;
  } deferred_record;

  string test_name;
  int seed;
  int lanes;
  int bound_cycles;
  int failures;
  longint cycle;
  longint unsigned random_state [6];

  // Sample traffic
  logic [34:0] sample_queue [$];   // bit 34 asks the driver for a tone sample
  int sample_gap_queue [$];
  bit sample_autofill;
  int sample_gap_left;
  int storm_group [8];
  int tone_step [8];   // phase step of each line's tone per tone group
  longint samples_accepted;
  longint samples_since_reset;
  bit err_ready_last;
  longint err_ready_low_edges;
  int long_low_windows;

  // Canceller traffic
  int channel_mode [4];
  int sweep_next [4];
  int channel_list [4][$];
  int focus_addresses [4][$];
  int channel_rate;
  read_record in_flight [4][$];
  deferred_record deferred [$];
  longint reads_accepted;
  longint reads_checked;
  bit learn_enable;
  bit ready_watch;
  int ready_low_run [4];
  int ready_low_longest;
  int ready_double_lows;
  int ready_long_lows;
  int mbist_ready_edges;   // edges left in which every coefN_req_ready must be low
  bit capture_enable;
  int captured_address [$];
  logic [31:0] captured_data [$];

  // Correction events
  longint events_since_reset;
  longint events_total;
  longint last_event_cycle;
  longint max_event_spacing;
  bit spacing_enable;
  bit hold_window;
  logic [23:0] last_event_data;
  bit event_data_valid;
  bit evt_valid_last;
  int event_line_log [$];
  logic [15:0] event_slope_log [$];

  // Bus engines
  int apb_requests = 0;
  int apb_completions = 0;
  bit apb_write_access;
  logic [11:0] apb_address;
  logic [31:0] apb_data;
  bit apb_immediate;
  bit apb_checked;
  bit apb_expect_error;
  logic [31:0] apb_expected;
  logic [31:0] apb_mask;
  string apb_what;
  logic [31:0] apb_result_data;
  bit apb_result_error;
  bit apb_result_aborted;
  int tap_requests = 0;
  int tap_completions = 0;
  bit tap_tms_steps [$];
  bit tap_tdi_steps [$];
  bit tap_tdo_steps [$];

  // Register model
  int coef_address;
  bit auto_increment;
  int watch_address;
  logic [31:0] watch_values [$];

  // Reset monitors
  bit checks_armed;
  int reset_low_edges;
  longint reset_release_cycle;
  longint first_ready_cycle;

  // RANDOM NUMBERS

  // xorshift64*, one stream for each source of traffic
  function automatic logic [31:0] random_word(int stream);
    longint unsigned state;
    state = random_state[stream];
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    random_state[stream] = state;
    state = state * 64'h2545_F491_4F6C_DD1D;
    return state[63:32];
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(random_word(stream) % (high - low + 1));
  endfunction

  // REPORTING

  task automatic fail(string message);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL at %0.3f us: %s", $realtime / 1000.0, message);
    if (failures == 40) begin
      $display("BENCH FAIL %0d checks failed, stopping", failures);
      $finish;
    end
  endtask

  task automatic finish_test();
    if (ready_long_lows != 0)
      fail($sformatf("coefN_req_ready was low at three or more consecutive edges %0d times outside reset and MBIST, longest %0d",
                     ready_long_lows, ready_low_longest));
    if (deferred.size() != 0)
      fail($sformatf("%0d canceller reads returned a value that no correction explains", deferred.size()));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  endtask

  // CLOCK GENERATION

  initial begin
    clk = 0;
    #1.37;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 0;
    #4.61;
    forever #10.0 pclk = ~pclk;
  end

  always @(posedge pclk)
    last_pclk_edge = $realtime;

  initial begin
    tck = 0;
    #11.93;
    forever #25.0 tck = ~tck;
  end

  // CORE CLOCK MONITOR

  // Every clk-side check and driver runs here in a fixed order, so that reads, events and samples at one edge
  // are always seen in the same sequence: responses, then new reads, then the event, then samples.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    watch_resets();
    for (int channel = 0; channel < 4; channel++) begin
      /*verilator unroll_disable*/
      check_channel(channel);
    end
    check_event();
    check_samples();
    for (int channel = 0; channel < 4; channel++) begin
      /*verilator unroll_disable*/
      drive_channel(channel);
    end
    drive_samples();
  end

  task automatic watch_resets();
    if (mbist_ready_edges > 0)
      mbist_ready_edges--;
    if (!rst_n) begin
      mbist_ready_edges = 0;
      reset_low_edges++;
      if (reset_low_edges >= 3)
        checks_armed = 1;
      reset_core_models();
      reset_release_cycle = -1;
      first_ready_cycle = -1;
      if (checks_armed) begin
        if (err_ready)
          fail("err_ready high while rst_n is asserted");
        if (evt_valid)
          fail("evt_valid high while rst_n is asserted");
        for (int channel = 0; channel < 4; channel++) begin
          /*verilator unroll_disable*/
          if (channel_ready[channel])
            fail($sformatf("coef%0d_req_ready high while rst_n is asserted", channel));
          if (channel_rsp_valid[channel])
            fail($sformatf("coef%0d_rsp_valid high while rst_n is asserted", channel));
        end
      end
    end else begin
      if (reset_low_edges > 0)
        reset_release_cycle = cycle;
      reset_low_edges = 0;
    end
  endtask

  // Everything that rst_n clears in the core
  task automatic reset_core_models();
    correlator.reset();
    scheduler.reset();
    coefs.forget_all();
    deferred.delete();
    for (int channel = 0; channel < 4; channel++) begin
      /*verilator unroll_disable*/
      in_flight[channel].delete();
    end
    samples_since_reset = 0;
    events_since_reset = 0;
    event_data_valid = 0;
    last_event_cycle = -1;
    coef_address = 0;
    auto_increment = 0;
  endtask

  // CANCELLER CHANNELS

  task automatic check_channel(int channel);
    read_record record;
    logic [31:0] data;
    int global;
    if (!checks_armed || !rst_n)
      return;

    if (mbist_ready_edges > 0 && channel_ready[channel])
      fail($sformatf("coef%0d_req_ready high during MBIST", channel));

    data = channel_rsp_data[channel];
    if (!channel_rsp_valid[channel] && data != 0)
      fail($sformatf("coef%0d_rsp_data is 0x%08x while coef%0d_rsp_valid is low", channel, data, channel));

    // Response due at this edge
    if (in_flight[channel].size() != 0 && in_flight[channel][0].due == cycle) begin
      record = in_flight[channel].pop_front();
      if (!channel_rsp_valid[channel])
        fail($sformatf("coef%0d: no response four edges after the read of 0x%03x", channel,
                       record.address & 'h7FF));
      else
        check_response(channel, record, data);
      if (channel_rsp_valid[channel] && capture_enable) begin
        captured_address.push_back(record.address);
        captured_data.push_back(data);
      end
    end else if (channel_rsp_valid[channel]) begin
      fail($sformatf("coef%0d_rsp_valid with no read accepted four edges earlier", channel));
    end

    // New read at this edge
    if (channel_valid[channel] && channel_ready[channel]) begin
      global = channel * 2048 + int'(channel_address[channel]);
      record.address = global;
      record.due = cycle + 4;
      record.version = coefs.version;
      record.old_value = coefs.value[global];
      record.known = coefs.known[global];
      in_flight[channel].push_back(record);
      reads_accepted++;
    end

    // Outside reset and MBIST, ready may be low at two edges running (a read accepted at the edge of a lost slot can
    // cost the lane a second one) but never at three
    if (ready_watch && !channel_ready[channel]) begin
      ready_low_run[channel]++;
      if (ready_low_run[channel] > ready_low_longest)
        ready_low_longest = ready_low_run[channel];
      if (ready_low_run[channel] == 2)
        ready_double_lows++;
      if (ready_low_run[channel] == 3) begin
        if (ready_long_lows == 0)
          $display("coef%0d_req_ready low at three consecutive edges at %0.3f us", channel, $realtime / 1000.0);
        ready_long_lows++;
      end
    end else begin
      ready_low_run[channel] = 0;
    end
  endtask

  task automatic check_response(int channel, read_record record, logic [31:0] data);
    deferred_record late;
    if (!record.known) begin
      if (learn_enable && !coefs.known[record.address])
        coefs.store(record.address, data);
      return;
    end
    reads_checked++;
    if (data == record.old_value)
      return;
    if (coefs.version == record.version + 1 && coefs.known[record.address] && data == coefs.value[record.address])
      return;
    if (coefs.version == record.version) begin
      late.address = record.address;
      late.version = record.version;
      late.data = data;
      late.channel = channel;
      deferred.push_back(late);
      return;
    end
    fail($sformatf("coef%0d read of 0x%03x returned 0x%08x, expected 0x%08x or its rotation", channel,
                   record.address & 'h7FF, data, record.old_value));
  endtask

  function automatic int next_channel_address(int channel);
    int address;
    case (channel_mode[channel])
      CHANNEL_RANDOM: begin
        if (random_range(2 + channel, 0, 99) >= channel_rate)
          return -1;
        address = int'(random_word(2 + channel) & 'h7FF);
        if (focus_addresses[channel].size() != 0 && address[0])
          return focus_addresses[channel][random_range(2 + channel, 0, focus_addresses[channel].size() - 1)];
        return int'(random_word(2 + channel) & 'h7FF);
      end
      CHANNEL_SWEEP: begin
        if (sweep_next[channel] >= 2048) begin
          channel_mode[channel] = CHANNEL_IDLE;
          return -1;
        end
        address = sweep_next[channel];
        sweep_next[channel]++;
        return address;
      end
      CHANNEL_LIST: begin
        if (channel_list[channel].size() == 0) begin
          channel_mode[channel] = CHANNEL_IDLE;
          return -1;
        end
        return channel_list[channel].pop_front();
      end
      default: return -1;
    endcase
  endfunction

  task automatic drive_channel(int channel);
    int address;
    bit accepted;
    accepted = channel_valid[channel] && channel_ready[channel] && rst_n;
    if (channel_valid[channel] && !accepted)
      return;
    address = next_channel_address(channel);
    if (address < 0) begin
      channel_valid[channel] <= 0;
    end else begin
      channel_valid[channel] <= 1;
      channel_address[channel] <= 11'(address);
    end
  endtask

  // CORRECTION EVENTS

  task automatic check_event();
    int line;
    longint slope;
    int count;
    string problem;
    deferred_record late;
    if (!checks_armed || !rst_n) begin
      evt_valid_last = 0;
      return;
    end

    if (!evt_valid) begin
      if (event_data_valid && evt_data != last_event_data)
        fail($sformatf("evt_data changed from 0x%06x to 0x%06x between events", last_event_data, evt_data));
      evt_valid_last = 0;
      return;
    end

    if (evt_valid_last)
      fail("evt_valid high for more than one cycle");
    evt_valid_last = 1;
    if (hold_window)
      fail("correction event while HOLD was set and STATUS.HELD had been seen");
    line = int'(evt_data[23:21]);
    slope = longint'(evt_data[20:5]);
    count = int'(evt_data[4:0]);
    problem = scheduler.match_event(line, slope, count);
    if (problem != "")
      fail({"correction event: ", problem});
    coefs.apply_correction(line, slope);
    if (watch_address >= 0)
      watch_values.push_back(coefs.value[watch_address]);

    // Reads that returned neither the old value nor, until now, the new one
    while (deferred.size() != 0) begin
      late = deferred.pop_front();
      if (!coefs.known[late.address] || late.data != coefs.value[late.address])
        fail($sformatf("coef%0d read of 0x%03x returned 0x%08x, neither the old value nor the rotated 0x%08x",
                       late.channel, late.address & 'h7FF, late.data, coefs.value[late.address]));
    end

    if (spacing_enable && last_event_cycle >= 0 && cycle - last_event_cycle > max_event_spacing)
      max_event_spacing = cycle - last_event_cycle;
    last_event_cycle = cycle;
    last_event_data = evt_data;
    event_data_valid = 1;
    events_since_reset++;
    events_total++;
    event_line_log.push_back(line);
    event_slope_log.push_back(16'(slope));
  endtask

  // ERROR SAMPLES

  task automatic check_samples();
    int request_line;
    longint request_slope;
    if (!checks_armed)
      return;

    if (rst_n && err_ready && err_ready_last)
      fail("err_ready high at two consecutive edges");

    // A ready-low window of 2,000 edges or more is an MBIST run, after which the banks, the loop state, the
    // pending corrections and the coefficients are gone. It is closed before the sample at the same edge.
    if (rst_n && reset_release_cycle >= 0 && first_ready_cycle < 0 && err_ready)
      first_ready_cycle = cycle;
    if (rst_n && !err_ready && !err_ready_last) begin
      err_ready_low_edges++;
    end else if (rst_n && err_ready) begin
      if (err_ready_low_edges >= 2000) begin
        long_low_windows++;
        correlator.clear();
        scheduler.drop_pending();
        coefs.forget_all();
        deferred.delete();
      end
      err_ready_low_edges = 0;
    end
    if (!rst_n)
      err_ready_low_edges = 0;
    err_ready_last = rst_n && err_ready;

    if (err_valid && err_ready && rst_n) begin
      if (correlator.apply(err_data, request_line, request_slope))
        scheduler.request(request_line, request_slope);
      samples_accepted++;
      samples_since_reset++;
    end
  endtask

  // Storm stream: lines 0 to 3 walk tone groups 120 to 127 so that the tracker fires often, lines 4 to 7 walk
  // 0 to 126 and never reach the tracker.
  function automatic logic [33:0] storm_sample();
    int line;
    int group;
    logic [11:0] sample_i;
    logic [11:0] sample_q;
    line = int'(samples_accepted % 8);
    if (line < 4) begin
      storm_group[line] = storm_group[line] >= 127 ? 120 : storm_group[line] + 1;
    end else begin
      storm_group[line] = storm_group[line] >= 126 ? 0 : storm_group[line] + 1;
    end
    group = storm_group[line];
    sample_i = random_word(1)[11:0];
    sample_q = random_word(1)[11:0];
    return {3'(line), 7'(group), sample_i, sample_q};
  endfunction

  task automatic drive_samples();
    bit accepted;
    logic [34:0] entry;
    int sample_i;
    int sample_q;
    accepted = err_valid && err_ready && rst_n && checks_armed;
    if (err_valid && !accepted)
      return;
    if (sample_gap_left > 0) begin
      sample_gap_left--;
      err_valid <= 0;
      return;
    end
    if (sample_queue.size() != 0) begin
      entry = sample_queue.pop_front();
      if (entry[34]) begin
        tone_sample(int'(entry[33:31]), int'(entry[30:24]), sample_i, sample_q);
        entry[23:0] = {12'(sample_i), 12'(sample_q)};
      end
      err_valid <= 1;
      err_data <= entry[33:0];
      sample_gap_left = sample_gap_queue.pop_front();
    end else if (sample_autofill) begin
      err_valid <= 1;
      err_data <= storm_sample();
    end else begin
      err_valid <= 0;
    end
  endtask

  // APB MASTER

  // One process drives the bus, and the tasks below hand it one access at a time
  initial begin
    forever begin
      wait (apb_requests != apb_completions);
      apb_drive();
      if (apb_checked && !apb_result_aborted)
        apb_judge();
      apb_completions++;
    end
  end

  // Checks and model updates of a completed access
  task automatic apb_judge();
    if (apb_result_error != apb_expect_error)
      fail($sformatf("APB %0s of 0x%03x: pslverr %0d, expected %0d", apb_write_access ? "write" : "read", apb_address,
                     apb_result_error, apb_expect_error));
    if (apb_result_error)
      return;
    if (apb_write_access)
      note_write(apb_address, apb_data);
    else if (apb_address == COEF_DATA_REG && auto_increment)
      coef_address = (coef_address + 1) % 8192;
    if (!apb_write_access && (apb_result_data & apb_mask) != (apb_expected & apb_mask))
      fail($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x (mask 0x%08x)", apb_what, apb_address,
                     apb_result_data, apb_expected, apb_mask));
  endtask

  // With apb_immediate set, the setup phase is driven at once, so that the next pclk edge already samples it
  task automatic apb_drive();
    int waited;
    apb_result_data = 0;
    apb_result_error = 0;
    apb_result_aborted = 0;
    if (apb_immediate) begin
      psel = 1;
      penable = 0;
      pwrite = apb_write_access;
      paddr = apb_address;
      pwdata = apb_data;
    end else begin
      @(posedge pclk);
      psel <= 1;
      penable <= 0;
      pwrite <= apb_write_access;
      paddr <= apb_address;
      pwdata <= apb_data;
    end
    @(posedge pclk);
    penable <= 1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        apb_result_aborted = 1;
        break;
      end
      if (pready) begin
        apb_result_data = prdata;
        apb_result_error = pslverr;
        break;
      end
      waited++;
      if (waited == 20000) begin
        fail($sformatf("APB %0s of 0x%03x did not complete", apb_write_access ? "write" : "read", apb_address));
        apb_result_aborted = 1;
        break;
      end
    end
    psel <= 0;
    penable <= 0;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit aborted,
                              input bit immediate = 0);
    apb_write_access = write;
    apb_address = address;
    apb_data = data;
    apb_immediate = immediate;
    apb_checked = 0;
    apb_requests++;
    wait (apb_completions == apb_requests);
    read_data = apb_result_data;
    error = apb_result_error;
    aborted = apb_result_aborted;
  endtask

  // A read driven at once that must complete within limit pclk cycles. A hang ends the run, since the bus
  // engine would otherwise wait out its own much longer limit.
  task automatic apb_read_within(input logic [11:0] address, input int limit, output logic [31:0] data,
                                 output bit error, output int waited);
    apb_write_access = 0;
    apb_address = address;
    apb_data = 0;
    apb_immediate = 1;
    apb_checked = 0;
    apb_requests++;
    waited = 0;
    while (apb_completions != apb_requests) begin
      @(posedge pclk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("APB read of 0x%03x still waiting after %0d pclk cycles", address, limit));
        finish_test();
      end
    end
    data = apb_result_data;
    error = apb_result_error || apb_result_aborted;
  endtask

  // Keeps the register model in step with a completed write
  task automatic note_write(logic [11:0] address, logic [31:0] data);
    case (address)
      CTRL_REG: correlator.track_enable = data[0];
      THRESHOLD_REG: correlator.threshold = longint'(data[15:0]);
      GAIN_REG: correlator.set_gain(data);
      CORR_REQ_REG: scheduler.request(int'(data[18:16]), longint'(data[15:0]));
      COEF_ADDR_REG: begin
        coef_address = int'(data[12:0]);
        auto_increment = data[16];
      end
      COEF_DATA_REG: begin
        coefs.store(coef_address, data);
        if (auto_increment)
          coef_address = (coef_address + 1) % 8192;
      end
      default: ;
    endcase
  endtask

  // Checked accesses keep the register model in step
  task automatic apb_checked_access(bit write, logic [11:0] address, logic [31:0] data, bit expect_error,
                                    logic [31:0] expected, logic [31:0] mask, string what);
    if (write && address == COEF_DATA_REG)
      coefs.known[coef_address] = 0;
    apb_write_access = write;
    apb_address = address;
    apb_data = data;
    apb_immediate = 0;
    apb_checked = 1;
    apb_expect_error = expect_error;
    apb_expected = expected;
    apb_mask = mask;
    apb_what = what;
    apb_requests++;
    wait (apb_completions == apb_requests);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 0);
    apb_checked_access(1, address, data, expect_error, 0, 0, "");
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    apb_checked_access(0, address, 0, expect_error, 0, 0, "");
    data = apb_result_data;
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                            string what = "");
    apb_checked_access(0, address, 0, 0, expected, mask, what);
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(STATUS_REG, status);
  endtask

  task automatic wait_status(int bit_index, bit value, int limit_us, string what);
    logic [31:0] status;
    bit error;
    bit aborted;
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    forever begin
      apb_transfer(0, STATUS_REG, 0, status, error, aborted);
      if (!error && !aborted && status[bit_index] == value)
        return;
      if ($realtime > deadline) begin
        fail($sformatf("STATUS bit %0d did not reach %0d within %0d us (%s)", bit_index, value, limit_us, what));
        return;
      end
      repeat (8) @(posedge pclk);
    end
  endtask

  // Waits for a clk edge whose third successor comes between phase and phase + 1 ns after a pclk edge
  task automatic wait_clk_phase(real phase);
    real offset;
    do begin
      @(posedge clk);
      offset = $realtime + 3.0 * clk_period - last_pclk_edge;
      offset = offset - 20.0 * $floor(offset / 20.0);
    end while (offset < phase || offset >= phase + 1.0);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // TAP DRIVER

  // One process clocks TMS and TDI out of the step queues and keeps TDO of every step
  initial begin
    forever begin
      wait (tap_requests != tap_completions);
      tap_tdo_steps.delete();
      while (tap_tms_steps.size() != 0) begin
        @(negedge tck);
        tms = tap_tms_steps.pop_front();
        tdi = tap_tdi_steps.pop_front();
        @(posedge tck);
        tap_tdo_steps.push_back(tdo);
      end
      tap_completions++;
    end
  end

  task automatic tap_run();
    tap_requests++;
    wait (tap_completions == tap_requests);
  endtask

  function automatic void tap_queue(bit mode_select, bit data_in);
    tap_tms_steps.push_back(mode_select);
    tap_tdi_steps.push_back(data_in);
  endfunction

  task automatic tap_step(input bit mode_select, input bit data_in, output bit data_out);
    tap_queue(mode_select, data_in);
    tap_run();
    data_out = tap_tdo_steps[0];
  endtask

  // Scan of the instruction or a data register from Run-Test/Idle, with an optional visit to Pause after bit
  // pause_at. With stop_in_update set it ends in Update, so that the caller can time the update edge.
  task automatic tap_scan(input bit instruction, input int bits, input logic [63:0] data_in,
                          output logic [63:0] data_out, input int pause_at = -1, input bit stop_in_update = 0);
    int shift_steps [$];
    tap_queue(1, 0);
    if (instruction)
      tap_queue(1, 0);
    tap_queue(0, 0);
    tap_queue(bits == 0, 0);
    for (int i = 0; i < bits; i++) begin
      /*verilator unroll_disable*/
      shift_steps.push_back(tap_tms_steps.size());
      tap_queue(i == bits - 1 || i == pause_at, data_in[i]);
      if (i == pause_at && i != bits - 1) begin
        tap_queue(0, !data_in[i]);
        tap_queue(0, !data_in[i]);
        tap_queue(1, !data_in[i]);
        tap_queue(0, !data_in[i]);
      end
    end
    tap_queue(1, 0);
    if (!stop_in_update)
      tap_queue(0, 0);
    tap_run();
    data_out = 0;
    foreach (shift_steps[i]) begin
      /*verilator unroll_disable*/
      data_out[i] = tap_tdo_steps[shift_steps[i]];
    end
  endtask

  task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured, input int pause_at = -1,
                              input int bits = 4);
    logic [63:0] data_out;
    tap_scan(1, bits, 64'(instruction), data_out, pause_at);
    captured = data_out[3:0];
  endtask

  task automatic tap_shift_dr(input int bits, input logic [63:0] data_in, output logic [63:0] data_out,
                              input bit stop_in_update = 0);
    tap_scan(0, bits, data_in, data_out, -1, stop_in_update);
  endtask

  task automatic tap_expect_idcode(string what);
    logic [63:0] captured;
    tap_shift_dr(32, 0, captured);
    if (captured[31:0] != IDCODE_VALUE)
      fail($sformatf("%s: IDCODE reads 0x%08x, expected 0x%08x", what, captured[31:0], IDCODE_VALUE));
  endtask

  task automatic tap_mbist_status(output logic [2:0] status);
    logic [63:0] captured;
    tap_shift_dr(3, 0, captured);
    status = captured[2:0];
  endtask

  // BRING-UP STEPS

  // The first pulse brings the reset synchronizer to a known state. Only the second one is sure to give every
  // flop behind a clock gate a falling reset edge, which an event-driven simulation needs from a random start.
  task automatic start_up();
    rst_n = 0;
    presetn = 0;
    trst_n = 0;
    wait_cycles(6);
    @(negedge clk);
    rst_n = 1;
    checks_armed = 0;
    wait_cycles(4);
    @(negedge clk);
    rst_n = 0;
    wait_cycles(6);
    #3.3 trst_n = 1;
    #5.9 presetn = 1;
    @(negedge clk);
    #1.1 rst_n = 1;
    wait_core_ready();
  endtask

  // Waits out the bank clear that follows a core reset or MBIST
  task automatic wait_core_ready();
    logic [31:0] status;
    bit error;
    bit aborted;
    realtime deadline;
    deadline = $realtime + 150000.0;
    forever begin
      apb_transfer(0, STATUS_REG, 0, status, error, aborted);
      if (!error && !aborted && !status[STATUS_CLEARING] && !status[STATUS_MBIST_BUSY])
        break;
      if ($realtime > deadline) begin
        fail("core not ready 150 us after reset or MBIST");
        break;
      end
      repeat (4) @(posedge pclk);
    end
    repeat (4) @(posedge clk);
  endtask

  // Reads every coefficient on all four channels at once and keeps what it finds
  task automatic learn_coefficients();
    learn_enable = 1;
    for (int channel = 0; channel < 4; channel++) begin
      /*verilator unroll_disable*/
      sweep_next[channel] = 0;
      channel_mode[channel] = CHANNEL_SWEEP;
    end
    wait_channels_idle();
    learn_enable = 0;
  endtask

  task automatic sweep_all();
    for (int channel = 0; channel < 4; channel++) begin
      /*verilator unroll_disable*/
      sweep_next[channel] = 0;
      channel_mode[channel] = CHANNEL_SWEEP;
    end
    wait_channels_idle();
  endtask

  task automatic wait_channels_idle();
    bit busy;
    do begin
      @(posedge clk);
      busy = 0;
      for (int channel = 0; channel < 4; channel++) begin
        /*verilator unroll_disable*/
        if (channel_mode[channel] != CHANNEL_IDLE || channel_valid[channel] || in_flight[channel].size() != 0)
          busy = 1;
      end
    end while (busy);
    wait_cycles(2);
  endtask

  function automatic logic [31:0] random_coefficient();
    logic [31:0] word;
    word = random_word(0);
    case (random_range(0, 0, 15))
      0: word[31:16] = 16'h7FFF;
      1: word[31:16] = 16'h8000;
      2: word[15:0] = 16'h7FFF;
      3: word[15:0] = 16'h8000;
      default: ;
    endcase
    return word;
  endfunction

  // Writes whole tone groups of coefficients over COEF_DATA with AUTO_INC
  task automatic load_groups(int groups [$], int edge_line = -1);
    logic [31:0] word;
    foreach (groups[index]) begin
      /*verilator unroll_disable*/
      apb_write(COEF_ADDR_REG, 32'(groups[index] * 64) | 32'h1_0000);
      for (int entry = 0; entry < 64; entry++) begin
        /*verilator unroll_disable*/
        word = random_coefficient();
        if (edge_line >= 0 && (entry / 8 == edge_line || entry % 8 == edge_line))
          word = edge_coefficient(entry);
        apb_write(COEF_DATA_REG, word);
      end
    end
  endtask

  // One half is +-0x4000 and the other zero. Rotated by an odd cosine or sine, such a product lies exactly half
  // a step above a multiple of 2^15, so a carry lost anywhere below bit 15 changes the rounded result.
  function automatic logic [31:0] edge_coefficient(int entry);
    case ((entry / 8 + entry % 8) % 4)
      0: return 32'h4000_0000;
      1: return 32'h0000_4000;
      2: return 32'hC000_0000;
      default: return 32'h0000_C000;
    endcase
  endfunction

  // Tone groups of each partition in which a correction of this slope has an odd cosine or sine
  function automatic void rounding_edges(input longint slope, input int groups [$], output int found [4]);
    longint cosine;
    longint sine;
    for (int partition = 0; partition < 4; partition++)
      found[partition] = 0;
    foreach (groups[index]) begin
      /*verilator unroll_disable*/
      phasor((slope * groups[index]) & 'hFFFF, cosine, sine);
      if (cosine[0] || sine[0])
        found[groups[index] / 32]++;
    end
  endfunction

  // The same local tone groups in every partition
  function automatic void groups_in_every_partition(input int locals [$], output int groups [$]);
    groups.delete();
    for (int partition = 0; partition < 4; partition++) begin
      /*verilator unroll_disable*/
      foreach (locals[index]) begin
        /*verilator unroll_disable*/
        groups.push_back(partition * 32 + locals[index]);
      end
    end
  endfunction

  task automatic clear_stale();
    apb_write(STATUS_REG, 32'h0000_0008);
    apb_expect(STATUS_REG, 0, 32'h0000_0008, "COEF_STALE after W1C");
  endtask

  // Stops samples and waits until no correction is pending or in flight
  task automatic quiet(int limit_us = 200);
    sample_autofill = 0;
    while (sample_queue.size() != 0 || err_valid)
      @(posedge clk);
    wait_cycles(120);
    wait_status(STATUS_PENDING, 0, limit_us, "pending corrections drained");
    wait_status(STATUS_BUSY, 0, limit_us, "last correction finished");
    wait_cycles(20);
    for (int line = 0; line < 8; line++) begin
      /*verilator unroll_disable*/
      if (scheduler.outstanding(line) != 0)
        fail($sformatf("line %0d: %0d requested corrections never completed", line, scheduler.outstanding(line)));
    end
  endtask

  // Totals, tracker state and counters against the model at a quiet point
  task automatic check_totals(string what);
    logic [11:0] address [$];
    logic [31:0] expected [$];
    for (int line = 0; line < 8; line++) begin
      /*verilator unroll_disable*/
      address.push_back(TOTAL_REG + 12'(8 * line));
      expected.push_back(32'(correlator.total_i[line]));
      address.push_back(TOTAL_REG + 12'(8 * line + 4));
      expected.push_back(32'(correlator.total_q[line]));
      address.push_back(SLOPE_ACC_REG + 12'(4 * line));
      expected.push_back(32'(correlator.slope_acc[line]));
    end
    address.push_back(SAMPLE_COUNT_REG);
    expected.push_back(32'(samples_since_reset));
    address.push_back(EVENT_COUNT_REG);
    expected.push_back(32'(events_since_reset % 65536));
    foreach (address[index]) begin
      /*verilator unroll_disable*/
      apb_expect(address[index], expected[index], 32'hFFFF_FFFF, what);
    end
  endtask

  task automatic queue_sample(int line, int group, int sample_i, int sample_q, int gap = 0);
    sample_queue.push_back({1'b0, 3'(line), 7'(group), 12'(sample_i), 12'(sample_q)});
    sample_gap_queue.push_back(gap);
  endtask

  task automatic wait_samples_sent();
    while (sample_queue.size() != 0 || err_valid)
      @(posedge clk);
  endtask

  task automatic wait_events(longint count, int limit_cycles, string what);
    int waited;
    waited = 0;
    while (events_total < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("%s: no correction event within %0d cycles", what, limit_cycles));
        return;
      end
    end
  endtask

  // Addresses on row and column of a line, local to a partition
  function automatic int line_address(int group, int line, int other, bit column);
    return column ? group * 64 + other * 8 + line : group * 64 + line * 8 + other;
  endfunction

  // STIMULUS HELPERS

  // A tone whose phase advances by a line-specific step per tone group, with some noise
  task automatic tone_sample(input int line, input int group, output int sample_i, output int sample_q);
    longint cosine;
    longint sine;
    longint amplitude;
    phasor(longint'(tone_step[line] * group + random_range(1, -300, 300)), cosine, sine);
    amplitude = longint'(random_range(1, 300, 2047));
    sample_i = int'(saturate(((cosine * amplitude) >>> 15) + random_range(1, -40, 40), 12));
    sample_q = int'(saturate(((sine * amplitude) >>> 15) + random_range(1, -40, 40), 12));
    if (random_range(1, 0, 31) == 0)
      sample_i = -2048;
    if (random_range(1, 0, 31) == 0)
      sample_q = 2047;
  endtask

  task automatic queue_tone(int line, int group, int gap);
    sample_queue.push_back({1'b1, 3'(line), 7'(group), 24'b0});
    sample_gap_queue.push_back(gap);
  endtask

  task automatic focus_on_groups(int groups [$]);
    for (int channel = 0; channel < 4; channel++) begin
      /*verilator unroll_disable*/
      focus_addresses[channel].delete();
    end
    foreach (groups[index]) begin
      /*verilator unroll_disable*/
      for (int entry = 0; entry < 64; entry++) begin
        /*verilator unroll_disable*/
        focus_addresses[groups[index] / 32].push_back((groups[index] % 32) * 64 + entry);
      end
    end
  endtask

  task automatic channels_random(int rate);
    channel_rate = rate;
    for (int channel = 0; channel < 4; channel++) begin
      /*verilator unroll_disable*/
      channel_mode[channel] = CHANNEL_RANDOM;
    end
  endtask

  task automatic channels_stop();
    for (int channel = 0; channel < 4; channel++) begin
      /*verilator unroll_disable*/
      channel_mode[channel] = CHANNEL_IDLE;
    end
    wait_channels_idle();
  endtask

  function automatic logic [31:0] correction_word(int line, logic [15:0] slope);
    return {13'b0, 3'(line), slope};
  endfunction

  // STORM

  task automatic test_storm();
    int groups [$];
    longint start_cycle;
    longint stop_cycle;
    longint start_samples;
    longint start_reads;
    longint start_events;
    longint host_cycles;
    int host_address;
    logic [31:0] data;
    bit host_done;
    bit match;
    int line;
    int per_line [8];

    start_up();
    learn_coefficients();
    groups_in_every_partition('{1, 2}, groups);
    load_groups(groups);
    focus_on_groups(groups);
    apb_write(THRESHOLD_REG, 1);
    apb_write(CTRL_REG, 1);
    clear_stale();

    // Full load
    ready_watch = 1;
    spacing_enable = 1;
    max_event_spacing = 0;
    channels_random(100);
    sample_autofill = 1;
    start_cycle = cycle;
    $display("FIGURE storm_start_ns %0d", longint'($realtime));
    start_samples = samples_accepted;
    start_reads = reads_accepted;
    start_events = events_total;
    host_done = 0;
    host_cycles = 0;
    line = 4;
    while (cycle - start_cycle < 10000) begin
      apb_write(CORR_REQ_REG, correction_word(line, 16'(random_word(0))));
      line = line == 7 ? 4 : line + 1;

      // Coefficient read over APB in mid-storm
      if (!host_done && cycle - start_cycle > 4000) begin
        host_address = 37 * 64 + 8 * 5 + 2;
        apb_write(COEF_ADDR_REG, 32'(host_address));
        watch_values.delete();
        watch_values.push_back(coefs.value[host_address]);
        watch_address = host_address;
        host_cycles = cycle;
        apb_read(COEF_DATA_REG, data);
        host_cycles = cycle - host_cycles;
        watch_address = -1;
        match = 0;
        foreach (watch_values[index]) begin
          /*verilator unroll_disable*/
          if (watch_values[index] == data)
            match = 1;
        end
        if (coefs.known[host_address] && !match)
          fail($sformatf("COEF_DATA read in the storm returned 0x%08x, not a value the coefficient held", data));
        host_done = 1;
      end
    end
    stop_cycle = cycle;
    $display("FIGURE storm_end_ns %0d", longint'($realtime));
    sample_autofill = 0;
    channels_stop();
    ready_watch = 0;
    quiet();
    spacing_enable = 0;
    check_totals("storm");

    for (int index = 0; index < 8; index++) begin
      /*verilator unroll_disable*/
      per_line[index] = 0;
    end
    for (int index = int'(start_events); index < event_line_log.size(); index++) begin
      /*verilator unroll_disable*/
      per_line[event_line_log[index]]++;
    end
    for (int index = 0; index < 8; index++) begin
      /*verilator unroll_disable*/
      if (per_line[index] < 2)
        fail($sformatf("storm: line %0d corrected only %0d times", index, per_line[index]));
    end
    if (!host_done)
      fail("storm: the APB coefficient read was never made");
    if (host_cycles > max_event_spacing + 200)
      fail($sformatf("storm: APB coefficient read took %0d cycles, longest correction spacing %0d", host_cycles,
                     max_event_spacing));
    if (real'(samples_accepted - start_samples) / real'(stop_cycle - start_cycle) < 0.495)
      fail("storm: samples were not accepted in every slot");

    $display("FIGURE corrections_completed %0d", events_total - start_events);
    $display("FIGURE samples_per_cycle %0.4f", real'(samples_accepted - start_samples) / real'(stop_cycle - start_cycle));
    $display("FIGURE reads_per_cycle %0.4f", real'(reads_accepted - start_reads) / real'(stop_cycle - start_cycle));
    $display("FIGURE storm_cycles %0d", stop_cycle - start_cycle);
    $display("FIGURE storm_event_spacing %0d", max_event_spacing);
    $display("FIGURE host_read_cycles %0d", host_cycles);
    $display("FIGURE ready_low_pairs %0d", ready_double_lows);
    $display("storm: %0d reads checked against the model", reads_checked);
  endtask

  // CORRECTION BOUND

  task automatic test_bound();
    int groups [$];
    longint start_events;
    longint seen;
    int requeued;
    int line;
    logic [31:0] status;
    int busy_seen;
    int first_event;

    start_up();
    learn_coefficients();
    groups_in_every_partition('{1, 2}, groups);
    load_groups(groups);
    apb_write(CTRL_REG, 32'h2);
    clear_stale();
    for (int index = 0; index < 8; index++) begin
      /*verilator unroll_disable*/
      apb_write(CORR_REQ_REG, correction_word(index, 16'(random_word(0))));
    end
    wait_status(STATUS_HELD, 1, 20, "HELD before the bound run");
    apb_expect(STATUS_REG, 32'h0000_0006, 32'h0000_0007, "STATUS with eight lines held");
    apb_expect(CORR_REQ_REG, 0, 32'hFFFF_FFFF, "CORR_REQ read with eight lines held");

    // Every line stays pending: each is queued again as soon as its event is seen
    start_events = events_total;
    spacing_enable = 1;
    max_event_spacing = 0;
    last_event_cycle = -1;
    apb_write(CTRL_REG, 32'h0);
    seen = events_total;
    requeued = 0;
    busy_seen = 0;
    while (events_total - start_events < 24) begin
      wait_events(seen + 1, 2000, "bound");
      if (events_total == seen)
        break;
      seen = events_total;
      line = event_line_log[event_line_log.size() - 1];
      if (requeued < 16) begin
        apb_write(CORR_REQ_REG, correction_word(line, 16'(random_word(0))));
        requeued++;
        read_status(status);
        busy_seen += status[STATUS_BUSY];
      end
    end
    if (busy_seen == 0)
      fail("bound: STATUS.BUSY never read 1 while corrections ran back to back");
    quiet();
    spacing_enable = 0;

    first_event = int'(start_events);
    line = event_line_log[first_event];
    if (line != 0)
      fail($sformatf("bound: the first correction after rst_n is for line %0d, not line 0", line));
    for (int index = int'(start_events) + 1; index < event_line_log.size(); index++) begin
      /*verilator unroll_disable*/
      if (event_line_log[index] != (event_line_log[index - 1] + 1) % 8)
        fail($sformatf("bound: event %0d is for line %0d after line %0d, not round-robin", index,
                       event_line_log[index], event_line_log[index - 1]));
    end
    if (max_event_spacing > bound_cycles)
      fail($sformatf("bound: corrections %0d cycles apart, above %0d at %0d lanes", max_event_spacing, bound_cycles, lanes));
    $display("FIGURE correction_cycles %0d", max_event_spacing);

    // Every coefficient after the last event
    sweep_all();
    check_totals("bound");
  endtask

  // CORE RESET

  task automatic test_reset_core();
    int groups [$];
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    bit aborted;
    bit early_error;
    longint clear_cycles;

    start_up();
    learn_coefficients();
    groups_in_every_partition('{1, 30}, groups);
    load_groups(groups);
    focus_on_groups(groups);
    apb_write(THRESHOLD_REG, 32'h40);
    apb_write(CTRL_REG, 1);
    clear_stale();
    sample_autofill = 1;
    channels_random(70);
    for (int line = 0; line < 8; line++) begin
      /*verilator unroll_disable*/
      apb_write(CORR_REQ_REG, correction_word(line, 16'(random_word(0))));
    end
    wait_events(events_total + 1, 3000, "reset_core first correction");
    wait_cycles(90);

    // rst_n lands in the access phase of an APB read, with a correction half done
    fork
      begin
        apb_transfer(0, SAMPLE_COUNT_REG, 0, data, error, aborted);
        if (!error)
          fail("APB read in flight at rst_n completed without pslverr");
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        #2.7 rst_n = 0;
      end
    join
    apb_transfer(0, THRESHOLD_REG, 0, data, error, aborted);
    if (!error)
      fail("APB read while rst_n is asserted completed without pslverr");
    wait_cycles(5);
    @(negedge clk);
    #1.9 rst_n = 1;

    // First cycle after release: the sample and the canceller reads are still offered, and an APB write starts
    apb_transfer(1, THRESHOLD_REG, 32'h155, data, early_error, aborted, 1);
    if (!early_error)
      note_write(THRESHOLD_REG, 32'h155);
    apb_transfer(0, STATUS_REG, 0, status, error, aborted);
    while (error) begin
      repeat (3) @(posedge pclk);
      apb_transfer(0, STATUS_REG, 0, status, error, aborted);
    end
    if (!status[STATUS_CLEARING] || !status[STATUS_COEF_STALE])
      fail($sformatf("STATUS right after rst_n is 0x%02x, expected CLEARING and COEF_STALE", status[7:0]));
    wait_core_ready();
    apb_expect(THRESHOLD_REG, early_error ? 32'h1000 : 32'h155, 32'hFFFF_FFFF, "THRESHOLD after the first access");
    apb_expect(STATUS_REG, 32'h08, 32'h0000_00FF, "STATUS after the clear");
    apb_expect(EVENT_COUNT_REG, 0, 32'h0000_FFFF, "EVENT_COUNT after rst_n");
    clear_cycles = first_ready_cycle - reset_release_cycle;
    if (first_ready_cycle < 0 || clear_cycles < 512 || clear_cycles > 1200)
      fail($sformatf("err_ready came back %0d cycles after rst_n, expected the 512-word clear", clear_cycles));
    $display("FIGURE clear_cycles %0d", clear_cycles);

    // No correction while COEF_STALE is set, and no leftover rotation in the banks
    sample_autofill = 0;
    wait_samples_sent();
    wait_cycles(100);
    apb_write(CORR_REQ_REG, correction_word(2, 16'h1234));
    channels_stop();
    learn_coefficients();
    wait_cycles(400);
    sweep_all();
    if (events_since_reset != 0)
      fail("correction event while COEF_STALE was set");
    apb_expect(STATUS_REG, 32'h0A, 32'h0000_000F, "STATUS with a correction held by COEF_STALE");
    clear_stale();
    wait_events(events_total + 1, 2000, "reset_core correction after COEF_STALE");

    // Tracking resumes from the cleared banks
    apb_write(THRESHOLD_REG, 32'h40);
    apb_write(CTRL_REG, 1);
    channels_random(70);
    sample_autofill = 1;
    wait_cycles(4000);
    sample_autofill = 0;
    channels_stop();
    quiet();
    check_totals("after rst_n");
    sweep_all();

    // rst_n while evt_valid is high
    for (int line = 0; line < 3; line++) begin
      /*verilator unroll_disable*/
      apb_write(CORR_REQ_REG, correction_word(line, 16'(random_word(0))));
    end
    do
      @(negedge clk);
    while (!evt_valid);
    #0.8 rst_n = 0;
    wait_cycles(4);
    @(negedge clk);
    rst_n = 1;
    wait_core_ready();
    apb_expect(STATUS_REG, 32'h08, 32'h0000_00FF, "STATUS after rst_n at an event");
    check_totals("after rst_n at an event");

    // rst_n under a register write in flight, after an even and an odd number of crossings, must not replay it
    for (int parity = 0; parity < 2; parity++) begin
      /*verilator unroll_disable*/
      if (parity == 1)
        apb_read(THRESHOLD_REG, data);
      fork
        begin
          apb_transfer(1, COEF_ADDR_REG, 32'h0001_0123 + 32'(parity), data, error, aborted);
          if (!error)
            fail("APB write in flight at rst_n completed without pslverr");
        end
        begin
          repeat (2 + parity) @(posedge pclk);
          #3.1 rst_n = 0;
        end
      join
      wait_cycles(4);
      @(negedge clk);
      rst_n = 1;
      wait_core_ready();
      wait_cycles(200);
      apb_expect(COEF_ADDR_REG, 0, 32'hFFFF_FFFF, "COEF_ADDR after rst_n cut its write");
    end
  endtask

  // APB RESET

  task automatic test_reset_apb();
    int group;
    int address;
    logic [31:0] old_first;
    logic [31:0] old_second;
    logic [31:0] value;
    logic [31:0] data;
    bit error;
    bit aborted;
    bit written;
    int trials_written;
    int waited;
    int longest_wait;

    start_up();
    learn_coefficients();
    apb_write(THRESHOLD_REG, 32'h300);
    apb_write(GAIN_REG, 32'h53);
    apb_write(CTRL_REG, 0);
    clear_stale();
    sample_autofill = 1;
    channels_random(50);
    trials_written = 0;

    for (int parity = 0; parity < 2; parity++) begin
      /*verilator unroll_disable*/
      for (int offset = 0; offset < 8; offset++) begin
        /*verilator unroll_disable*/
        // Lines 0 to 5 keep correcting, and none of them touches entries (6, 6) and (6, 7)
        apb_write(CORR_REQ_REG, correction_word((parity * 8 + offset) % 6, 16'(random_word(0))));
        group = random_range(0, 0, 127);
        address = group * 64 + 6 * 8 + 6;
        old_first = coefs.value[address];
        old_second = coefs.value[address + 1];
        coefs.known[address] = 0;
        coefs.known[address + 1] = 0;
        value = random_word(0);

        apb_write(COEF_ADDR_REG, 32'(address) | 32'h1_0000);
        if (parity == 1)
          apb_read(THRESHOLD_REG, data);
        fork
          apb_transfer(1, COEF_DATA_REG, value, data, error, aborted);
          begin
            repeat (offset + 2) @(posedge pclk);
            #(1.3 + 2.9 * offset) presetn = 0;
          end
        join
        repeat (2) @(posedge pclk);
        #0.7 presetn = 1;

        // The access in the first cycle after presetn must work
        apb_transfer(0, COEF_ADDR_REG, 0, data, error, aborted, 1);
        if (error || aborted)
          fail("first APB access after presetn failed");
        if (data[12:0] != 13'(address) && data[12:0] != 13'(address + 1))
          fail($sformatf("COEF_ADDR is 0x%04x after presetn, expected 0x%04x or one more", data[12:0], address));
        written = data[12:0] == 13'(address + 1);
        trials_written += written;

        apb_write(COEF_ADDR_REG, 32'(address));
        apb_read(COEF_DATA_REG, data);
        if (data != (written ? value : old_first))
          fail($sformatf("coefficient 0x%04x is 0x%08x after presetn, expected 0x%08x", address, data,
                         written ? value : old_first));
        apb_write(COEF_ADDR_REG, 32'(address + 1));
        apb_read(COEF_DATA_REG, data);
        if (data != old_second)
          fail($sformatf("coefficient 0x%04x changed to 0x%08x after presetn, the write was replayed", address + 1,
                         data));
        coefs.store(address, written ? value : old_first);
        coefs.store(address + 1, old_second);
        focus_addresses[group / 32].push_back(address % 2048);
        focus_addresses[group / 32].push_back((address + 1) % 2048);
      end
    end
    $display("FIGURE presetn_writes_kept %0d", trials_written);

    // Pulses shorter than a clk period, stepped through the phase between clk and pclk, so that in some trial a
    // flush that ended without its echo would fall between two pclk edges. Every other trial pulses again once
    // the flush has begun. The access after them must complete, which it can only once pclk has seen the flush.
    longest_wait = 0;
    for (int trial = 0; trial < 8; trial++) begin
      /*verilator unroll_disable*/
      wait_clk_phase(0.5 + 2.5 * trial);
      #1.0 presetn = 0;
      #2.5 presetn = 1;
      if (trial % 2 == 1) begin
        repeat (3) @(posedge clk);
        #1.0 presetn = 0;
        #2.5 presetn = 1;
      end
      apb_read_within(THRESHOLD_REG, 200, data, error, waited);
      if (error || data != 32'h300)
        fail($sformatf("THRESHOLD read after a short presetn pulse gave 0x%08x, pslverr %0d", data, error));
      longest_wait = waited > longest_wait ? waited : longest_wait;
    end
    $display("FIGURE presetn_pulse_wait_cycles %0d", longest_wait);

    apb_expect(THRESHOLD_REG, 32'h300, 32'hFFFF_FFFF, "THRESHOLD after presetn");
    apb_expect(GAIN_REG, 32'h53, 32'hFFFF_FFFF, "GAIN after presetn");
    wait_cycles(600);
    sample_autofill = 0;
    channels_stop();
    quiet();
    check_totals("after presetn");
    sweep_all();
  endtask

  // TAP RESET

  task automatic test_reset_tap();
    logic [3:0] captured_ir;
    logic [63:0] captured;
    logic [31:0] data;
    bit unused;
    int windows;
    real offsets [4];

    start_up();
    tap_step(0, 0, unused);
    tap_expect_idcode("after trst_n at start");
    apb_write(THRESHOLD_REG, 32'h222);
    sample_autofill = 1;

    // trst_n in the middle of a BYPASS shift
    tap_shift_ir(IR_BYPASS, captured_ir);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    repeat (5) tap_step(0, 1, unused);
    #7.3 trst_n = 0;
    #61.0 trst_n = 1;
    tap_step(0, 0, unused);
    tap_expect_idcode("first scan after trst_n");

    // trst_n just after the update that starts MBIST, before and after the start crosses
    offsets[0] = 6.0;
    offsets[1] = 27.0;
    offsets[2] = 70.0;
    offsets[3] = 140.0;
    foreach (offsets[index]) begin
      /*verilator unroll_disable*/
      windows = long_low_windows;
      tap_shift_ir(IR_MBIST, captured_ir);
      tap_shift_dr(3, 64'h1, captured, 1);
      @(negedge tck);
      #(offsets[index]) trst_n = 0;
      #45.0 trst_n = 1;
      wait_cycles(200);
      wait_core_ready();
      wait_cycles(3000);
      if (long_low_windows - windows > 1)
        fail($sformatf("MBIST start cut by trst_n at %0.1f ns ran %0d times", offsets[index], long_low_windows - windows));
      apb_read(MBIST_STATUS_REG, data);
      if (long_low_windows != windows && data[2:0] != 3'b010)
        fail($sformatf("MBIST_STATUS 0x%03x after the run started before trst_n", data));
      $display("trst_n %0.1f ns after update: %0d MBIST runs", offsets[index], long_low_windows - windows);
      tap_step(0, 0, unused);
      tap_expect_idcode("after trst_n cut an MBIST start");
    end

    tap_shift_ir(IR_BYPASS, captured_ir);
    if (captured_ir != 4'b0001)
      fail($sformatf("IR captures 0x%01x after trst_n, expected 0b0001", captured_ir));
    apb_expect(THRESHOLD_REG, 32'h222, 32'hFFFF_FFFF, "THRESHOLD after trst_n");
    quiet();
    check_totals("after trst_n");
  endtask

  // CANCELLER CHANNELS DURING CORRECTIONS

  task automatic test_canceller();
    int groups [$];
    int group;
    int address;
    int line;
    longint target;
    logic [15:0] slope;
    int edges [4];

    start_up();
    learn_coefficients();
    groups_in_every_partition('{0, 1, 2, 3}, groups);
    line = 3;
    load_groups(groups, line);
    clear_stale();
    ready_watch = 1;

    // Two reads in a row on each bank, so that each meets the lane in both phases
    target = events_total + 1;
    slope = 16'(random_word(0));
    rounding_edges(slope, groups, edges);
    for (int partition = 0; partition < 4; partition++) begin
      /*verilator unroll_disable*/
      if (edges[partition] == 0)
        fail($sformatf("canceller: slope 0x%04x puts no coefficient of partition %0d on a rounding edge", slope,
                       partition));
    end
    apb_write(CORR_REQ_REG, correction_word(line, slope));
    for (int channel = 0; channel < 4; channel++) begin
      /*verilator unroll_disable*/
      channel_list[channel].delete();
      for (int round = 0; round < 40; round++) begin
        /*verilator unroll_disable*/
        for (int bank = 0; bank < 4; bank++) begin
          /*verilator unroll_disable*/
          for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
            /*verilator unroll_disable*/
            group = bank;
            if (random_range(2 + channel, 0, 3) == 0)
              group = random_range(2 + channel, 0, 7) * 4 + bank;
            address = line_address(group, line, random_range(2 + channel, 0, 7), random_range(2 + channel, 0, 1) == 1);
            channel_list[channel].push_back(address);
          end
        end
        if (round % 3 == 2)
          channel_list[channel].push_back(-1);
      end
      channel_mode[channel] = CHANNEL_LIST;
    end
    wait_channels_idle();
    wait_events(target, 3000, "canceller bank reads");
    sweep_all();

    // Sequential sweep while line 6 rotates by half a turn per tone group, with the cosine at 32768 and -32768
    target = events_total + 1;
    apb_write(CORR_REQ_REG, correction_word(6, 16'h8000));
    sweep_all();
    wait_events(target, 3000, "canceller sweep");
    sweep_all();

    // Back-to-back corrections of lines 0 and 7, which share two entries in every tone group
    focus_on_groups(groups);
    target = events_total + 2;
    apb_write(CORR_REQ_REG, correction_word(0, 16'(random_word(0))));
    apb_write(CORR_REQ_REG, correction_word(7, 16'(random_word(0))));
    channels_random(100);
    wait_events(target, 4000, "canceller back-to-back");
    wait_cycles(100);
    channels_stop();
    ready_watch = 0;
    quiet();
    sweep_all();
    $display("canceller: %0d reads checked against the model", reads_checked);
  endtask

  // CORRELATOR AND TRACKER

  // Slope accumulator that the next tone group 127 sample of a line would leave, before any request
  function automatic longint predicted_slope(int line, int sample_i, int sample_q);
    vtt_correlator_model trial;
    int request_line;
    longint request_slope;
    trial = new correlator;
    trial.track_enable = 0;
    void'(trial.apply({3'(line), 7'd127, 12'(sample_i), 12'(sample_q)}, request_line, request_slope));
    return trial.slope_acc[line];
  endfunction

  // An accumulator exactly at THRESHOLD must not request a correction, and one above it must
  task automatic threshold_boundary();
    longint predicted;
    longint magnitude;
    longint start_events;
    int sample_i;
    int sample_q;
    for (int index = 0; index < 127; index++) begin
      /*verilator unroll_disable*/
      queue_tone(6, index, 0);
    end
    quiet();
    apb_write(CTRL_REG, 32'h1);
    for (int step = 0; step < 2; step++) begin
      /*verilator unroll_disable*/
      tone_sample(6, 127, sample_i, sample_q);
      predicted = predicted_slope(6, sample_i, sample_q);
      magnitude = predicted < 0 ? -predicted : predicted;
      if (magnitude == 0 || magnitude > 'hFFFF) begin
        fail($sformatf("threshold boundary: accumulator %0d is out of THRESHOLD range", predicted));
        return;
      end
      apb_write(THRESHOLD_REG, 32'(magnitude - step));
      start_events = events_total;
      queue_sample(6, 127, sample_i, sample_q);
      quiet();
      if (events_total - start_events != step)
        fail($sformatf("threshold boundary: accumulator %0d against THRESHOLD %0d gave %0d corrections", predicted,
                       magnitude - step, events_total - start_events));
      check_totals($sformatf("threshold boundary %0d", step));
    end
    apb_write(CTRL_REG, 32'h0);
  endtask

  task automatic test_samples();
    int line;
    int group;
    int sample_i;
    int sample_q;

    start_up();
    clear_stale();
    threshold_boundary();
    apb_write(GAIN_REG, 32'h42);
    apb_write(THRESHOLD_REG, 32'h0800);
    apb_write(CTRL_REG, 1);

    // One line walking its tone groups with gaps
    for (int index = 0; index < 128; index++) begin
      /*verilator unroll_disable*/
      queue_tone(5, index, random_range(1, 1, 4));
    end
    quiet();
    check_totals("walk with gaps");

    // Consecutive tone groups of one line in consecutive slots, twice
    for (int round = 0; round < 2; round++) begin
      /*verilator unroll_disable*/
      for (int index = 0; index < 128; index++) begin
        /*verilator unroll_disable*/
        queue_tone(2, index, 0);
      end
    end
    // The same tone group repeated, back to back and with gaps
    for (int index = 10; index < 20; index++) begin
      /*verilator unroll_disable*/
      repeat (3) queue_tone(1, index, random_range(1, 0, 1) * random_range(1, 1, 4));
    end
    quiet();
    check_totals("consecutive and repeated");

    // Tone group 127 followed at once by more samples of the same line, so the total moves under the tracker
    queue_tone(3, 127, 0);
    queue_tone(3, 127, 0);
    queue_tone(3, 127, 0);
    queue_tone(3, 126, 0);
    queue_tone(3, 127, 0);
    queue_tone(3, 5, 0);
    queue_tone(3, 127, 0);
    queue_tone(0, 127, 0);
    queue_tone(3, 127, 0);
    quiet();
    check_totals("tone group 127 back to back");

    // All lines interleaved, each tone group 127 in consecutive slots
    for (int index = 0; index < 128; index++) begin
      /*verilator unroll_disable*/
      for (int other = 0; other < 8; other++) begin
        /*verilator unroll_disable*/
        queue_tone(other, index, random_range(1, 0, 3) == 0 ? random_range(1, 1, 4) : 0);
      end
    end
    for (int other = 0; other < 8; other++) begin
      /*verilator unroll_disable*/
      queue_tone(other, 127, 0);
    end
    quiet();
    check_totals("interleaved lines");

    // Random order, including neighbours out of order and repeats
    apb_write(GAIN_REG, 32'h20);
    apb_write(THRESHOLD_REG, 32'h0);
    for (int index = 0; index < 700; index++) begin
      /*verilator unroll_disable*/
      line = random_range(1, 0, 7);
      group = random_range(1, 0, 15) == 0 ? 127 : random_range(1, 0, 127);
      sample_i = random_range(1, -2048, 2047);
      sample_q = random_range(1, -2048, 2047);
      queue_sample(line, group, sample_i, sample_q, random_range(1, 0, 4));
    end
    quiet();
    check_totals("random order");

    // Requests merge while HOLD is set
    apb_write(GAIN_REG, 32'h31);
    apb_write(THRESHOLD_REG, 32'h100);
    apb_write(CTRL_REG, 32'h3);
    wait_status(STATUS_HELD, 1, 20, "HELD for merging");
    hold_window = 1;
    for (int round = 0; round < 4; round++) begin
      /*verilator unroll_disable*/
      for (int index = 100; index < 128; index++) begin
        /*verilator unroll_disable*/
        for (int other = 0; other < 8; other += 3) begin
          /*verilator unroll_disable*/
          queue_tone(other, index, 0);
        end
      end
    end
    wait_samples_sent();
    wait_cycles(200);
    apb_expect(STATUS_REG, 32'h06, 32'h0000_0007, "STATUS while holding merged requests");
    hold_window = 0;
    apb_write(CTRL_REG, 32'h1);
    quiet();
    check_totals("merged while held");

    // Loop state saturates with tracking off
    apb_write(CTRL_REG, 32'h0);
    apb_write(GAIN_REG, 32'h00);
    for (int round = 0; round < 24; round++) begin
      /*verilator unroll_disable*/
      for (int index = 120; index < 128; index++) begin
        /*verilator unroll_disable*/
        queue_tone(4, index, 0);
      end
    end
    quiet();
    check_totals("tracking off");

    // Near half a turn per tone group drives both loop registers into saturation, upwards and downwards
    tone_step[4] = 'h7000;
    tone_step[5] = -'h7000;
    for (int round = 0; round < 4; round++) begin
      /*verilator unroll_disable*/
      for (int index = 0; index < 128; index++) begin
        /*verilator unroll_disable*/
        queue_tone(4, index, 0);
        queue_tone(5, index, 0);
      end
    end
    for (int round = 0; round < 24; round++) begin
      /*verilator unroll_disable*/
      for (int index = 120; index < 128; index++) begin
        /*verilator unroll_disable*/
        queue_tone(4, index, 0);
        queue_tone(5, index, 0);
      end
    end
    quiet();
    check_totals("loop saturation");
    $display("FIGURE sample_events %0d", events_total);
  endtask

  // QUIET LINES

  task automatic expect_total(int line, longint total_i, longint total_q, string what);
    apb_expect(TOTAL_REG + 12'(8 * line), 32'(total_i), 32'hFFFF_FFFF, {"TOTAL_I ", what});
    apb_expect(TOTAL_REG + 12'(8 * line + 4), 32'(total_q), 32'hFFFF_FFFF, {"TOTAL_Q ", what});
  endtask

  // Slopes of a line's corrections from event first on, their count and the longest run in one direction
  function automatic string line_corrections(input int line, input longint first, output int count,
                                             output int longest_run);
    string slopes;
    int run;
    bit negative;
    bit last_negative;
    slopes = "";
    count = 0;
    run = 0;
    longest_run = 0;
    last_negative = 0;
    for (int index = int'(first); index < event_line_log.size(); index++) begin
      /*verilator unroll_disable*/
      if (event_line_log[index] != line)
        continue;
      negative = event_slope_log[index][15];
      run = count != 0 && negative == last_negative ? run + 1 : 1;
      longest_run = run > longest_run ? run : longest_run;
      last_negative = negative;
      count++;
      slopes = {slopes, $sformatf(" 0x%04x", event_slope_log[index])};
    end
    return slopes;
  endfunction

  task automatic test_quiet();
    longint first_event;
    string slopes;
    int count;
    int longest_run;

    start_up();
    learn_coefficients();
    clear_stale();
    apb_expect(THRESHOLD_REG, 32'h1000, 32'hFFFF_FFFF, "THRESHOLD at its reset value");
    apb_expect(GAIN_REG, 32'h62, 32'hFFFF_FFFF, "GAIN at its reset value");
    apb_write(CTRL_REG, 32'h1);

    // Line 4, two sweeps of zeros
    first_event = events_total;
    for (int round = 0; round < 2; round++) begin
      /*verilator unroll_disable*/
      for (int group = 0; group < 128; group++) begin
        /*verilator unroll_disable*/
        queue_sample(4, group, 0, 0);
      end
    end
    quiet();
    slopes = line_corrections(4, first_event, count, longest_run);
    if (count != 0)
      fail($sformatf("quiet: line 4 with all-zero samples got %0d corrections, slopes%s", count, slopes));
    expect_total(4, 0, 0, "of line 4 after all-zero samples");
    check_totals("quiet line 4");

    // Line 6, (16, 0) on tone groups 0 to 40, which adds forty products of 1 on the real axis
    first_event = events_total;
    for (int group = 0; group < 128; group++) begin
      /*verilator unroll_disable*/
      queue_sample(6, group, group <= 40 ? 16 : 0, 0);
    end
    quiet();
    slopes = line_corrections(6, first_event, count, longest_run);
    if (count != 0)
      fail($sformatf("quiet: line 6 with a total of (40, 0) got %0d corrections, slopes%s", count, slopes));
    expect_total(6, 40, 0, "of line 6 after (16, 0) on tone groups 0 to 40");
    check_totals("quiet line 6");

    // Line 5, four sweeps of noise within 4 LSB. Every product is then within 32 and rounds to 0, so the total
    // stays at 0. Corrections in one direction twice running would be a drift that isn't there.
    first_event = events_total;
    for (int round = 0; round < 4; round++) begin
      /*verilator unroll_disable*/
      for (int group = 0; group < 128; group++) begin
        /*verilator unroll_disable*/
        queue_sample(5, group, random_range(1, -4, 4), random_range(1, -4, 4));
      end
    end
    quiet();
    slopes = line_corrections(5, first_event, count, longest_run);
    $display("quiet: line 5 got %0d corrections", count);
    if (longest_run > 1)
      fail($sformatf("quiet: line 5 with samples within 4 LSB got %0d corrections, %0d running in one direction, slopes%s",
                     count, longest_run, slopes));
    expect_total(5, 0, 0, "of line 5 after samples within 4 LSB");
    check_totals("quiet line 5");
  endtask

  // ROTATION MAGNITUDE

  function automatic int coefficient_change(logic [31:0] previous, logic [31:0] current);
    int change_i;
    int change_q;
    change_i = int'($signed(current[31:16])) - int'($signed(previous[31:16]));
    change_q = int'($signed(current[15:0])) - int'($signed(previous[15:0]));
    change_i = change_i < 0 ? -change_i : change_i;
    change_q = change_q < 0 ? -change_q : change_q;
    return change_i > change_q ? change_i : change_q;
  endfunction

  function automatic real coefficient_magnitude(logic [31:0] word);
    real value_i;
    real value_q;
    value_i = real'($signed(word[31:16]));
    value_q = real'($signed(word[15:0]));
    return $sqrt(value_i * value_i + value_q * value_q);
  endfunction

  // Reads global addresses, each on its partition's channel, and keeps every response
  task automatic capture_reads(int addresses [$]);
    captured_address.delete();
    captured_data.delete();
    capture_enable = 1;
    foreach (addresses[index]) begin
      /*verilator unroll_disable*/
      channel_list[addresses[index] / 2048].push_back(addresses[index] % 2048);
    end
    for (int channel = 0; channel < 4; channel++) begin
      /*verilator unroll_disable*/
      if (channel_list[channel].size() != 0)
        channel_mode[channel] = CHANNEL_LIST;
    end
    wait_channels_idle();
    capture_enable = 0;
    if (captured_data.size() != addresses.size())
      fail($sformatf("%0d of %0d captured reads returned", captured_data.size(), addresses.size()));
  endtask

  task automatic test_magnitude();
    int groups [$];
    logic [31:0] values [14];
    int addresses [$];
    int sweep [$];
    logic [31:0] unrotated [int];
    logic [31:0] expected [int];
    logic [31:0] data;
    logic [31:0] worst_previous;
    logic [31:0] worst_current;
    logic [15:0] slope;
    longint target;
    int change;
    int worst;
    int worst_address;
    int moved;
    int changed;
    int model_misses;
    real before_sum;
    real after_sum;
    real phase;
    int value_i;
    int value_q;

    start_up();
    learn_coefficients();
    groups_in_every_partition('{1, 17}, groups);
    load_groups(groups);
    clear_stale();
    apb_expect(CTRL_REG, 0, 32'h0000_0002, "HOLD clear");

    // Row and column 3 of tone group 0, with values at the ends of the range
    values = '{32'h4E20_0000, 32'h7FFF_0000, 32'h0000_B1E0, 32'hA57E_5A82, 32'h8000_0000, 32'h0000_7FFF,
               32'h0000_8000, 32'h7FFF_7FFF, 32'h8000_8000, 32'h5A82_A57E, 32'h4000_C001, 32'hB1E0_0000,
               32'h0001_FFFF, 32'hCFC7_7530};
    for (int other = 0; other < 8; other++) begin
      /*verilator unroll_disable*/
      if (other != 3) begin
        addresses.push_back(line_address(0, 3, other, 0));
        addresses.push_back(line_address(0, 3, other, 1));
      end
    end
    for (int group = 0; group < 128; group++) begin
      /*verilator unroll_disable*/
      for (int other = 0; other < 8; other++) begin
        /*verilator unroll_disable*/
        if (other != 3) begin
          sweep.push_back(line_address(group, 3, other, 0));
          sweep.push_back(line_address(group, 3, other, 1));
        end
      end
    end

    // Two corrections at slope 0, then one at another slope, which still leaves tone group 0 at angle 0
    for (int round = 0; round < 3; round++) begin
      /*verilator unroll_disable*/
      slope = round < 2 ? 16'h0000 : 16'(random_range(0, 1, 65535));
      foreach (addresses[index]) begin
        /*verilator unroll_disable*/
        apb_write(COEF_ADDR_REG, 32'(addresses[index]));
        apb_write(COEF_DATA_REG, values[index]);
      end
      capture_reads(sweep);
      unrotated.delete();
      foreach (captured_address[index]) begin
        /*verilator unroll_disable*/
        unrotated[captured_address[index]] = captured_data[index];
      end

      target = events_total + 1;
      apb_write(CORR_REQ_REG, correction_word(3, slope));
      wait_events(target, 3000, "magnitude: line 3");

      // The fourteen over COEF_DATA, against the values loaded
      moved = 0;
      changed = 0;
      worst = 0;
      model_misses = 0;
      foreach (addresses[index]) begin
        /*verilator unroll_disable*/
        apb_write(COEF_ADDR_REG, 32'(addresses[index]));
        apb_read(COEF_DATA_REG, data);
        if (data != coefs.value[addresses[index]])
          model_misses++;
        change = coefficient_change(values[index], data);
        if (change != 0)
          changed++;
        if (change > 1)
          moved++;
        if (change > worst) begin
          worst = change;
          worst_address = addresses[index];
          worst_previous = values[index];
          worst_current = data;
        end
      end
      if (moved != 0)
        fail($sformatf("magnitude: correction of line 3 at slope 0x%04x moved %0d of the 14 coefficients of tone group 0 by more than 1 LSB, up to %0d (0x%03x: 0x%08x to 0x%08x)",
                       slope, moved, worst, worst_address, worst_previous, worst_current));
      else if (changed != 0)
        fail($sformatf("magnitude: correction of line 3 at slope 0x%04x changed %0d of the 14 coefficients of tone group 0, which angle 0 leaves as loaded (0x%03x: 0x%08x to 0x%08x)",
                       slope, changed, worst_address, worst_previous, worst_current));
      if (model_misses != 0)
        fail($sformatf("magnitude: %0d of the 14 coefficients read over COEF_DATA after slope 0x%04x differ from the model",
                       model_misses, slope));

      // Row and column 3 of every tone group over the channels. The model then takes what they return, so that a
      // miss is reported here once and not again at every later read.
      expected.delete();
      foreach (sweep[index]) begin
        /*verilator unroll_disable*/
        expected[sweep[index]] = coefs.value[sweep[index]];
        coefs.known[sweep[index]] = 0;
      end
      learn_enable = 1;
      capture_reads(sweep);
      learn_enable = 0;
      moved = 0;
      changed = 0;
      worst = 0;
      model_misses = 0;
      foreach (captured_address[index]) begin
        /*verilator unroll_disable*/
        if (captured_data[index] != expected[captured_address[index]])
          model_misses++;
        if (((longint'(slope) * (captured_address[index] / 64)) & 'hFFFF) != 0)
          continue;
        change = coefficient_change(unrotated[captured_address[index]], captured_data[index]);
        if (change != 0)
          changed++;
        if (change > 1)
          moved++;
        if (change > worst) begin
          worst = change;
          worst_address = captured_address[index];
          worst_previous = unrotated[captured_address[index]];
          worst_current = captured_data[index];
        end
      end
      if (moved != 0)
        fail($sformatf("magnitude: correction of line 3 at slope 0x%04x moved %0d coefficients at angle 0 by more than 1 LSB, up to %0d (0x%04x: 0x%08x to 0x%08x)",
                       slope, moved, worst, worst_address, worst_previous, worst_current));
      else if (changed != 0)
        fail($sformatf("magnitude: correction of line 3 at slope 0x%04x changed %0d coefficients at angle 0, which must stay as they were (0x%04x: 0x%08x to 0x%08x)",
                       slope, changed, worst_address, worst_previous, worst_current));
      if (model_misses != 0)
        fail($sformatf("magnitude: %0d of %0d coefficients of row and column 3 read over the channels after slope 0x%04x differ from the model",
                       model_misses, sweep.size(), slope));
    end

    // Row and column 5 of partition 0 at magnitude 30,000 and random phases
    addresses.delete();
    for (int group = 0; group < 32; group++) begin
      /*verilator unroll_disable*/
      for (int other = 0; other < 8; other++) begin
        /*verilator unroll_disable*/
        if (other != 5) begin
          addresses.push_back(line_address(group, 5, other, 0));
          addresses.push_back(line_address(group, 5, other, 1));
        end
      end
    end
    before_sum = 0.0;
    foreach (addresses[index]) begin
      /*verilator unroll_disable*/
      phase = 6.283185307179586 * real'(random_word(0)) / 4294967296.0;
      value_i = int'(30000.0 * $cos(phase));
      value_q = int'(30000.0 * $sin(phase));
      data = {16'(value_i), 16'(value_q)};
      before_sum += coefficient_magnitude(data);
      apb_write(COEF_ADDR_REG, 32'(addresses[index]));
      apb_write(COEF_DATA_REG, data);
    end
    clear_stale();

    do
      slope = 16'(random_word(0));
    while (slope == 0);
    target = events_total + 1;
    apb_write(CORR_REQ_REG, correction_word(5, slope));
    wait_events(target, 3000, "magnitude: line 5");
    capture_reads(addresses);
    after_sum = 0.0;
    foreach (captured_data[index]) begin
      /*verilator unroll_disable*/
      after_sum += coefficient_magnitude(captured_data[index]);
    end
    $display("magnitude: line 5 at slope 0x%04x, mean magnitude %0.3f before and %0.3f after", slope,
             before_sum / 448.0, after_sum / 448.0);
    if (after_sum / 448.0 - before_sum / 448.0 > 0.5 || before_sum / 448.0 - after_sum / 448.0 > 0.5)
      fail($sformatf("magnitude: one correction of line 5 at slope 0x%04x moved the mean magnitude of 448 coefficients from %0.3f to %0.3f",
                     slope, before_sum / 448.0, after_sum / 448.0));
    check_totals("magnitude");
  endtask

  // HOST ACCESS AND REGISTERS

  task automatic test_host();
    logic [31:0] data;
    logic [31:0] values [8];
    int start;
    int address;
    int unmapped [$];
    longint waited;
    longint longest_wait;
    logic [11:0] read_only [$];
    bit error;
    bit aborted;

    longest_wait = 0;
    start_up();

    // Reset values
    apb_expect(ID_REG, ID_VALUE, 32'hFFFF_FFFF, "ID");
    apb_expect(CTRL_REG, 0, 32'hFFFF_FFFF, "CTRL reset");
    apb_expect(STATUS_REG, 32'h08, 32'hFFFF_FFFF, "STATUS reset");
    apb_expect(THRESHOLD_REG, 32'h1000, 32'hFFFF_FFFF, "THRESHOLD reset");
    apb_expect(GAIN_REG, 32'h62, 32'hFFFF_FFFF, "GAIN reset");
    apb_expect(EVENT_COUNT_REG, 0, 32'hFFFF_FFFF, "EVENT_COUNT reset");
    apb_expect(SAMPLE_COUNT_REG, 0, 32'hFFFF_FFFF, "SAMPLE_COUNT reset");
    apb_expect(COEF_ADDR_REG, 0, 32'hFFFF_FFFF, "COEF_ADDR reset");
    apb_expect(MBIST_CTRL_REG, 0, 32'hFFFF_FFFF, "MBIST_CTRL reset");
    apb_expect(MBIST_STATUS_REG, 0, 32'hFFFF_FFFF, "MBIST_STATUS reset");
    apb_expect(CORR_REQ_REG, 0, 32'hFFFF_FFFF, "CORR_REQ read");
    for (int line = 0; line < 8; line++) begin
      /*verilator unroll_disable*/
      apb_expect(TOTAL_REG + 12'(8 * line), 0, 32'hFFFF_FFFF, "TOTAL_I reset");
      apb_expect(TOTAL_REG + 12'(8 * line + 4), 0, 32'hFFFF_FFFF, "TOTAL_Q reset");
      apb_expect(SLOPE_ACC_REG + 12'(4 * line), 0, 32'hFFFF_FFFF, "SLOPE_ACC reset");
    end

    // Read and write, only the listed fields
    apb_write(THRESHOLD_REG, 32'hFFFF_FFFF);
    apb_expect(THRESHOLD_REG, 32'h0000_FFFF, 32'hFFFF_FFFF, "THRESHOLD all ones");
    apb_write(THRESHOLD_REG, 32'h0000_1234);
    apb_expect(THRESHOLD_REG, 32'h0000_1234, 32'hFFFF_FFFF, "THRESHOLD");
    apb_write(GAIN_REG, 32'hFFFF_FFFF);
    apb_expect(GAIN_REG, 32'h0000_00FF, 32'hFFFF_FFFF, "GAIN all ones");
    apb_write(GAIN_REG, 32'h0000_0062);
    apb_write(CTRL_REG, 32'hFFFF_FFFF);
    apb_expect(CTRL_REG, 32'h0000_0003, 32'hFFFF_FFFF, "CTRL all ones");
    apb_write(CTRL_REG, 32'h0);
    apb_expect(CTRL_REG, 32'h0, 32'hFFFF_FFFF, "CTRL cleared");
    apb_write(COEF_ADDR_REG, 32'hFFFF_FFFF);
    apb_expect(COEF_ADDR_REG, 32'h0001_1FFF, 32'hFFFF_FFFF, "COEF_ADDR all ones");
    apb_write(MBIST_CTRL_REG, 32'h2);
    apb_expect(MBIST_CTRL_REG, 32'h2, 32'hFFFF_FFFF, "MBIST_CTRL INJECT");
    apb_write(MBIST_CTRL_REG, 32'h0);
    apb_write(ID_REG, 32'h1234_5678);
    apb_expect(ID_REG, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");

    // Writes to read-only registers have no effect, with or without pslverr
    read_only = '{EVENT_COUNT_REG, SAMPLE_COUNT_REG, MBIST_STATUS_REG, TOTAL_REG, TOTAL_REG + 12'h004, TOTAL_REG + 12'h038,
                  SLOPE_ACC_REG, SLOPE_ACC_REG + 12'h01C};
    foreach (read_only[index]) begin
      /*verilator unroll_disable*/
      apb_transfer(1, read_only[index], 32'hFFFF_FFFF, data, error, aborted);
    end
    check_totals("after writes to read-only registers");
    apb_expect(MBIST_STATUS_REG, 0, 32'hFFFF_FFFF, "MBIST_STATUS after a write");

    // Write 1 to clear
    apb_write(STATUS_REG, 32'h0000_00F7);
    apb_expect(STATUS_REG, 32'h08, 32'h0000_00FF, "STATUS after writing 0 to COEF_STALE");
    apb_write(STATUS_REG, 32'h0000_0008);
    apb_expect(STATUS_REG, 32'h00, 32'h0000_00FF, "STATUS after W1C");
    apb_write(STATUS_REG, 32'h0000_0008);
    apb_expect(STATUS_REG, 32'h00, 32'h0000_00FF, "STATUS after a second W1C");

    // Unmapped addresses
    unmapped = '{'h028, 'h02C, 'h038, 'h03C, 'h0A0, 'h0C4, 'h100, 'h7F0, 'hFFC};
    foreach (unmapped[index]) begin
      /*verilator unroll_disable*/
      apb_read(12'(unmapped[index]), data, 1);
      apb_write(12'(unmapped[index]), 32'hFFFF_FFFF, 1);
    end
    apb_expect(THRESHOLD_REG, 32'h0000_1234, 32'hFFFF_FFFF, "THRESHOLD after unmapped writes");

    // COEF_DATA with AUTO_INC across a partition boundary
    start = 31 * 64 + 60;
    apb_write(COEF_ADDR_REG, 32'(start) | 32'h1_0000);
    for (int index = 0; index < 8; index++) begin
      /*verilator unroll_disable*/
      values[index] = random_coefficient();
      apb_write(COEF_DATA_REG, values[index]);
    end
    apb_expect(COEF_ADDR_REG, 32'(start + 8) | 32'h1_0000, 32'hFFFF_FFFF, "COEF_ADDR after eight AUTO_INC writes");
    apb_write(COEF_ADDR_REG, 32'(start) | 32'h1_0000);
    for (int index = 0; index < 8; index++) begin
      /*verilator unroll_disable*/
      apb_expect(COEF_DATA_REG, values[index], 32'hFFFF_FFFF, $sformatf("COEF_DATA AUTO_INC read %0d", index));
    end
    apb_expect(COEF_ADDR_REG, 32'(start + 8) | 32'h1_0000, 32'hFFFF_FFFF, "COEF_ADDR after eight AUTO_INC reads");
    apb_write(COEF_ADDR_REG, 32'(start + 5));
    apb_expect(COEF_DATA_REG, values[5], 32'hFFFF_FFFF, "COEF_DATA without AUTO_INC");
    apb_expect(COEF_DATA_REG, values[5], 32'hFFFF_FFFF, "COEF_DATA without AUTO_INC, again");
    apb_expect(COEF_ADDR_REG, 32'(start + 5), 32'hFFFF_FFFF, "COEF_ADDR without AUTO_INC");
    for (int index = 0; index < 8; index++) begin
      /*verilator unroll_disable*/
      address = start + index;
      channel_list[address / 2048].push_back(address % 2048);
    end
    channel_mode[0] = CHANNEL_LIST;
    channel_mode[1] = CHANNEL_LIST;
    wait_channels_idle();

    // A canceller read right after the write completes
    for (int index = 0; index < 6; index++) begin
      /*verilator unroll_disable*/
      address = random_range(0, 0, 8191);
      apb_write(COEF_ADDR_REG, 32'(address));
      apb_write(COEF_DATA_REG, random_coefficient());
      channel_list[address / 2048].push_back(address % 2048);
      channel_mode[address / 2048] = CHANNEL_LIST;
      wait_channels_idle();
    end

    // HOLD protocol with corrections queued
    load_groups('{70});
    for (int line = 1; line < 5; line++) begin
      /*verilator unroll_disable*/
      apb_write(CORR_REQ_REG, correction_word(line, 16'(random_word(0))));
    end
    apb_write(CTRL_REG, 32'h2);
    wait_status(STATUS_HELD, 1, 20, "HELD for a load");
    hold_window = 1;
    apb_expect(STATUS_REG, 32'h06, 32'h0000_0007, "STATUS while held with pending lines");
    for (int other = 0; other < 8; other++) begin
      /*verilator unroll_disable*/
      apb_write(COEF_ADDR_REG, 32'(line_address(70, 2, other, 0)));
      apb_write(COEF_DATA_REG, random_coefficient());
      apb_write(COEF_ADDR_REG, 32'(line_address(70, 2, other, 1)));
      apb_write(COEF_DATA_REG, random_coefficient());
    end
    wait_cycles(300);
    hold_window = 0;
    apb_write(CTRL_REG, 32'h0);
    quiet();
    apb_write(COEF_ADDR_REG, 32'(70 * 64) | 32'h1_0000);
    for (int index = 0; index < 64; index++) begin
      /*verilator unroll_disable*/
      apb_expect(COEF_DATA_REG, coefs.value[70 * 64 + index], 32'hFFFF_FFFF,
                 $sformatf("COEF_DATA of tone group 70 entry %0d after the held load", index));
    end
    for (int index = 0; index < 64; index++) begin
      /*verilator unroll_disable*/
      channel_list[2].push_back(6 * 64 + index);
    end
    channel_mode[2] = CHANNEL_LIST;
    wait_channels_idle();

    // Coefficient writes that wait for corrections in flight, and a correction of slope 0
    spacing_enable = 1;
    max_event_spacing = 0;
    last_event_cycle = -1;
    apb_write(CORR_REQ_REG, correction_word(5, 16'h0000));
    for (int line = 0; line < 8; line++) begin
      /*verilator unroll_disable*/
      apb_write(CORR_REQ_REG, correction_word(line, 16'(random_word(0))));
    end
    for (int index = 0; index < 10; index++) begin
      /*verilator unroll_disable*/
      address = 70 * 64 + random_range(0, 0, 63);
      apb_write(COEF_ADDR_REG, 32'(address));
      waited = cycle;
      apb_write(COEF_DATA_REG, random_coefficient());
      waited = cycle - waited;
      longest_wait = waited > longest_wait ? waited : longest_wait;
    end
    quiet();
    spacing_enable = 0;
    if (longest_wait > max_event_spacing + 120)
      fail($sformatf("COEF_DATA write during corrections waited %0d cycles, corrections %0d apart", longest_wait,
                     max_event_spacing));
    $display("FIGURE host_write_wait_cycles %0d", longest_wait);
    apb_write(COEF_ADDR_REG, 32'(70 * 64) | 32'h1_0000);
    for (int index = 0; index < 64; index++) begin
      /*verilator unroll_disable*/
      apb_expect(COEF_DATA_REG, coefs.value[70 * 64 + index], 32'hFFFF_FFFF, "COEF_DATA after writes between corrections");
    end
    for (int index = 0; index < 64; index++) begin
      /*verilator unroll_disable*/
      channel_list[2].push_back(6 * 64 + index);
    end
    channel_mode[2] = CHANNEL_LIST;
    wait_channels_idle();

    // Core in reset
    #13.1 rst_n = 0;
    apb_expect(ID_REG, ID_VALUE, 32'hFFFF_FFFF, "ID while the core is in reset");
    apb_read(THRESHOLD_REG, data, 1);
    apb_write(THRESHOLD_REG, 32'h0000_0077, 1);
    apb_read(STATUS_REG, data, 1);
    apb_write(CORR_REQ_REG, correction_word(3, 16'h0101), 1);
    wait_cycles(3);
    @(negedge clk);
    rst_n = 1;
    wait_core_ready();
    apb_expect(THRESHOLD_REG, 32'h1000, 32'hFFFF_FFFF, "THRESHOLD after writes during reset");
    apb_expect(STATUS_REG, 32'h08, 32'h0000_00FF, "STATUS after the core reset");
    check_totals("host");
  endtask

  // TAP AND MBIST

  // March C- makes ten passes over 512 words, so the partitions' ports stay closed for at least 5,120 edges from
  // the start. The window begins once MBIST_BUSY has been read, which is after the start.
  task automatic watch_mbist_ready();
    mbist_ready_edges = 5000;
  endtask

  task automatic pulse_core_reset();
    #1.3 rst_n = 0;
    wait_cycles(4);
    @(negedge clk);
    rst_n = 1;
    wait_core_ready();
  endtask

  task automatic test_jtag();
    logic [3:0] captured_ir;
    logic [63:0] captured;
    logic [63:0] pattern;
    logic [2:0] status;
    logic [31:0] data;
    bit unused;
    int polls;
    longint start_events;
    int windows;

    start_up();
    tap_step(0, 0, unused);
    tap_expect_idcode("after trst_n");

    // Instruction capture and BYPASS
    tap_shift_ir(IR_BYPASS, captured_ir);
    if (captured_ir != 4'b0001)
      fail($sformatf("IR captures 0x%01x, expected 0b0001", captured_ir));
    pattern = 64'h0000_0000_0000_B5C3;
    tap_shift_dr(17, pattern, captured);
    if (captured[0] != 0 || captured[16:1] != pattern[15:0])
      fail($sformatf("BYPASS shifted out 0x%05x for 0x%04x", captured[16:0], pattern[15:0]));
    tap_shift_ir(4'b0110, captured_ir);
    tap_shift_dr(9, 64'h1A5, captured);
    if (captured[0] != 0 || captured[8:1] != 8'hA5)
      fail("an unused instruction code does not select BYPASS");
    tap_shift_ir(IR_IDCODE, captured_ir, 1);
    tap_expect_idcode("IDCODE instruction");

    // Capture straight to Exit1 shifts nothing, so the instruction becomes the captured 0b0001
    tap_shift_ir(IR_BYPASS, captured_ir);
    tap_shift_dr(0, 0, captured);
    tap_shift_ir(0, captured_ir, -1, 0);
    tap_expect_idcode("IDCODE after an instruction scan of no bits");

    // Pause states in the middle of a scan
    tap_scan(0, 32, 0, captured, 13);
    if (captured[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE through Pause-DR reads 0x%08x", captured[31:0]));
    tap_shift_ir(IR_BYPASS, captured_ir, 2);
    if (captured_ir != 4'b0001)
      fail($sformatf("IR through Pause-IR captures 0x%01x, expected 0b0001", captured_ir));
    tap_shift_dr(9, 64'h15A, captured);
    if (captured[8:1] != 8'h5A)
      fail("BYPASS after an instruction scan through Pause-IR");
    tap_scan(0, 12, 64'hA35, captured, 5);
    if (captured[0] != 0 || captured[11:1] != 11'h235)
      fail($sformatf("BYPASS through Pause-DR shifted out 0x%03x for 0x%03x", captured[11:0], 12'hA35));

    // Correlator and tracker state that MBIST must clear, and corrections it must drop
    apb_write(THRESHOLD_REG, 32'h7FFF);
    for (int round = 0; round < 2; round++) begin
      /*verilator unroll_disable*/
      for (int index = 0; index < 128; index++) begin
        /*verilator unroll_disable*/
        for (int line = 0; line < 8; line += 3) begin
          /*verilator unroll_disable*/
          queue_tone(line, index, 0);
        end
      end
    end
    quiet();
    check_totals("before MBIST");
    clear_stale();
    apb_write(CTRL_REG, 32'h2);
    apb_write(CORR_REQ_REG, correction_word(1, 16'h0456));
    apb_write(CORR_REQ_REG, correction_word(6, 16'hF00D));
    wait_status(STATUS_HELD, 1, 20, "HELD before MBIST");

    // MBIST from the TAP
    windows = long_low_windows;
    tap_shift_ir(IR_MBIST, captured_ir);
    tap_shift_dr(3, 64'h1, captured);
    wait_status(STATUS_MBIST_BUSY, 1, 20, "MBIST started from the TAP");
    watch_mbist_ready();
    apb_write(MBIST_CTRL_REG, 32'h1);
    apb_write(COEF_ADDR_REG, 32'h0001_0040);
    apb_write(COEF_DATA_REG, 32'h1234_5678, 1);
    apb_read(COEF_DATA_REG, data, 1);
    apb_expect(COEF_ADDR_REG, 32'h0001_0040, 32'hFFFF_FFFF, "COEF_ADDR after COEF_DATA during MBIST");
    tap_shift_ir(IR_MBIST, captured_ir);
    polls = 0;
    do begin
      repeat (40) @(posedge tck);
      tap_mbist_status(status);
      polls++;
    end while (status[1] == 0 && polls < 200);
    if (status != 3'b010)
      fail($sformatf("MBIST through the TAP ends with busy, done, fail = %03b, expected 010", status));
    wait_core_ready();
    wait_cycles(4);
    if (long_low_windows != windows + 1)
      fail($sformatf("MBIST with a second start during the run held err_ready low %0d times, expected once",
                     long_low_windows - windows));
    apb_expect(MBIST_STATUS_REG, 32'h002, 32'hFFFF_FFFF, "MBIST_STATUS after a passing run");
    apb_expect(STATUS_REG, 32'h4C, 32'h0000_00FF, "STATUS after MBIST with HOLD set");
    check_totals("after MBIST");

    // Pending corrections were dropped
    start_events = events_total;
    clear_stale();
    apb_write(CTRL_REG, 32'h0);
    wait_cycles(1500);
    if (events_total != start_events)
      fail("a correction queued before MBIST was issued after it");

    // Tracking after MBIST
    apb_write(THRESHOLD_REG, 32'h0400);
    apb_write(CTRL_REG, 32'h1);
    for (int round = 0; round < 2; round++) begin
      /*verilator unroll_disable*/
      for (int index = 0; index < 128; index++) begin
        /*verilator unroll_disable*/
        for (int line = 1; line < 8; line += 2) begin
          /*verilator unroll_disable*/
          queue_tone(line, index, 0);
        end
      end
    end
    quiet();
    check_totals("tracking after MBIST");

    // INJECT must report a fail of correlation bank 0
    apb_write(MBIST_CTRL_REG, 32'h2);
    apb_write(MBIST_CTRL_REG, 32'h3);
    wait_status(STATUS_MBIST_BUSY, 1, 20, "MBIST started with INJECT");
    watch_mbist_ready();
    apb_expect(MBIST_CTRL_REG, 32'h2, 32'h0000_0001, "MBIST_CTRL.START self-clears");
    polls = 0;
    do begin
      repeat (40) @(posedge tck);
      tap_mbist_status(status);
      polls++;
    end while (status[1] == 0 && polls < 200);
    if (status != 3'b110)
      fail($sformatf("MBIST with INJECT ends with busy, done, fail = %03b, expected 110", status));
    wait_core_ready();
    apb_write(MBIST_CTRL_REG, 32'h0);
    apb_expect(MBIST_STATUS_REG, 32'h106, 32'hFFFF_FFFF, "MBIST_STATUS after a run with INJECT");
    apb_expect(STATUS_REG, 32'hC8, 32'h0000_00FF, "STATUS after a failing MBIST");
    wait_cycles(500);
    apb_expect(MBIST_STATUS_REG, 32'h106, 32'hFFFF_FFFF, "MBIST_STATUS holds");
    check_totals("after MBIST with INJECT");

    // A new start clears the last result, then rst_n cuts the run
    apb_write(MBIST_CTRL_REG, 32'h1);
    wait_status(STATUS_MBIST_BUSY, 1, 20, "MBIST started after the failing run");
    watch_mbist_ready();
    apb_expect(MBIST_STATUS_REG, 32'h001, 32'hFFFF_FFFF, "MBIST_STATUS in the run after a failing one");
    wait_cycles(1800);
    pulse_core_reset();
    apb_expect(MBIST_STATUS_REG, 0, 32'hFFFF_FFFF, "MBIST_STATUS after rst_n cut a run");
    apb_expect(STATUS_REG, 32'h08, 32'h0000_00FF, "STATUS after rst_n cut MBIST");

    // A run after rst_n passes, and rst_n right after it clears the result
    apb_write(MBIST_CTRL_REG, 32'h1);
    wait_status(STATUS_MBIST_BUSY, 1, 20, "MBIST started after rst_n");
    watch_mbist_ready();
    wait_core_ready();
    apb_expect(MBIST_STATUS_REG, 32'h002, 32'hFFFF_FFFF, "MBIST_STATUS of the run after rst_n");
    pulse_core_reset();
    apb_expect(MBIST_STATUS_REG, 0, 32'hFFFF_FFFF, "MBIST_STATUS after rst_n");
    apb_expect(STATUS_REG, 32'h08, 32'h0000_00FF, "STATUS after rst_n following MBIST");
    check_totals("after MBIST following rst_n");
  endtask

  // MAIN

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.4918;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "storm";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // The correction bound follows the rotator lanes that the partition is built with
    if (!$value$plusargs("lanes=%d", lanes))
      lanes = 2;
    bound_cycles = lanes == 1 ? 464 : 240;
    for (int stream = 0; stream < 6; stream++) begin
      /*verilator unroll_disable*/
      random_state[stream] = 64'h9E37_79B9_7F4A_7C15 * longint'(seed * 8 + stream + 1);
    end

    correlator = new();
    scheduler = new();
    coefs = new();
    failures = 0;
    cycle = 0;
    rst_n = 0;
    presetn = 0;
    trst_n = 0;
    err_valid = 0;
    err_data = 0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 0;
    pwdata = 0;
    tms = 1;
    tdi = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    sample_autofill = 0;
    sample_gap_left = 0;
    samples_accepted = 0;
    samples_since_reset = 0;
    err_ready_last = 0;
    err_ready_low_edges = 0;
    long_low_windows = 0;
    channel_rate = 100;
    reads_accepted = 0;
    reads_checked = 0;
    learn_enable = 0;
    ready_watch = 0;
    ready_low_longest = 0;
    ready_double_lows = 0;
    ready_long_lows = 0;
    mbist_ready_edges = 0;
    capture_enable = 0;
    events_since_reset = 0;
    events_total = 0;
    last_event_cycle = -1;
    max_event_spacing = 0;
    spacing_enable = 0;
    hold_window = 0;
    last_event_data = 0;
    event_data_valid = 0;
    evt_valid_last = 0;
    coef_address = 0;
    auto_increment = 0;
    watch_address = -1;
    checks_armed = 0;
    reset_low_edges = 0;
    reset_release_cycle = -1;
    first_ready_cycle = -1;
    for (int line = 0; line < 8; line++) begin
      /*verilator unroll_disable*/
      tone_step[line] = line * 613 + 211;
      storm_group[line] = line < 4 ? 120 + 2 * line : 16 * line;
    end
    for (int channel = 0; channel < 4; channel++) begin
      /*verilator unroll_disable*/
      channel_valid[channel] = 0;
      channel_address[channel] = 0;
      channel_mode[channel] = CHANNEL_IDLE;
      sweep_next[channel] = 0;
      ready_low_run[channel] = 0;
    end

    fork
      watchdog();
    join_none

    case (test_name)
      "storm": test_storm();
      "bound": test_bound();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_tap": test_reset_tap();
      "canceller": test_canceller();
      "samples": test_samples();
      "host": test_host();
      "jtag": test_jtag();
      "quiet": test_quiet();
      "magnitude": test_magnitude();
      default: fail({"unknown test ", test_name});
    endcase
    finish_test();
  end

  task automatic watchdog();
    #3ms;
    fail($sformatf("watchdog: test %s still running at 3 ms", test_name));
    $display("BENCH FAIL watchdog");
    $finish;
  endtask

endmodule
