// Bit-exact reference model of the correlator, tracker, scheduler and rotation.
package vtt_model_pkg;

  // NUMBER FORMATS

  // Two's-complement wrap of value to a signed field of the given width
  function automatic longint wrap(longint value, int bits);
    longint span;
    longint result;
    span = longint'(1) << bits;
    result = value & (span - 1);
    if (result >= (span >> 1))
      result = result - span;
    return result;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint upper;
    longint lower;
    upper = (longint'(1) << (bits - 1)) - 1;
    lower = -(longint'(1) << (bits - 1));
    if (value > upper)
      return upper;
    if (value < lower)
      return lower;
    return value;
  endfunction

  function automatic longint field(longint word, int low, int bits);
    return wrap(word >>> low, bits);
  endfunction

  // round(atan(2^-i) * 2^16 / 2 pi)
  localparam int ANGLE_STEP [15] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1};

  // CORRELATOR ARITHMETIC

  function automatic void correlate(input longint sample_i, input longint sample_q,
                                    input longint previous_i, input longint previous_q,
                                    output longint product_i, output longint product_q);
    product_i = (sample_i * previous_i + sample_q * previous_q + (1 << 7)) >>> 8;
    product_q = (sample_q * previous_i - sample_i * previous_q + (1 << 7)) >>> 8;
  endfunction

  // S / 8 rounded away from zero, so that a sum with no new products decays to exactly 0
  function automatic longint leak(longint sum);
    longint result;
    result = sum >>> 3;
    if (sum > 0 && sum[2:0] != 0)
      result = result + 1;
    return result;
  endfunction

  function automatic longint leaky_sum(longint sum, longint product);
    return saturate(sum - leak(sum) + product, 20);
  endfunction

  // TRACKER ANGLE

  function automatic longint vector_angle(longint total_i, longint total_q);
    longint magnitude;
    int shift;
    longint folded_i;
    longint folded_q;
    longint x;
    longint y;
    longint z;
    longint x_next;
    bit axis_start;

    // Shift that brings the larger component to 2^20
    magnitude = (total_i < 0 ? ~total_i : total_i) | (total_q < 0 ? ~total_q : total_q);
    shift = 0;
    for (int bit_index = 0; bit_index < 27; bit_index++) begin
      if (magnitude[bit_index])
        shift = bit_index;
    end

    // Fold into the right half plane before the shift
    z = 0;
    folded_i = total_i;
    folded_q = total_q;
    if (total_i < 0) begin
      folded_i = wrap(-total_i, 28);
      folded_q = wrap(-total_q, 28);
      z = 'h8000;
    end
    x = wrap((folded_i << 20) >>> shift, 24);
    y = wrap((folded_q << 20) >>> shift, 24);
    if (total_q == 0) begin
      x = longint'(1) << 20;
      y = 0;
    end

    axis_start = (x == (longint'(1) << 20) && y == 0) || (x == 0 && y == -(longint'(1) << 20));

    for (int i = 0; i < 14; i++) begin
      if (y >= 0) begin
        x_next = wrap(x + (y >>> i), 24);
        y = wrap(y - (x >>> i), 24);
        z = z + ANGLE_STEP[i];
      end else begin
        x_next = wrap(x - (y >>> i), 24);
        y = wrap(y + (x >>> i), 24);
        z = z - ANGLE_STEP[i];
      end
      x = x_next;
    end

    // Every sum of the table is odd, so the two axis starts end one LSB above their exact angle
    if (axis_start)
      return wrap(z, 16) - 1;
    return wrap(z, 16);
  endfunction

  // PHASOR AND ROTATION

  // round(2^18 / K) for the gain K of 15 iterations, which leaves three guard bits below the phasor's LSB
  localparam longint PHASOR_START = 159188;

  function automatic void phasor(input longint angle, output longint cosine, output longint sine);
    longint t;
    longint x;
    longint y;
    longint z;
    longint x_next;
    longint x_exact;
    longint y_exact;
    t = angle & 'hFFFF;
    if (t[15] != t[14]) begin
      x = -PHASOR_START;
      z = wrap(t - 'h8000, 16);
    end else begin
      x = PHASOR_START;
      z = wrap(t, 16);
    end

    // First six steps exact, then rounded
    x_exact = x << 15;
    y_exact = 0;
    for (int i = 0; i < 6; i++) begin
      if (z >= 0) begin
        x_next = x_exact - (y_exact >>> i);
        y_exact = y_exact + (x_exact >>> i);
        z = wrap(z - ANGLE_STEP[i], 18);
      end else begin
        x_next = x_exact + (y_exact >>> i);
        y_exact = y_exact - (x_exact >>> i);
        z = wrap(z + ANGLE_STEP[i], 18);
      end
      x_exact = x_next;
    end
    x = wrap((x_exact + (1 << 14)) >>> 15, 20);
    y = wrap((y_exact + (1 << 14)) >>> 15, 20);

    // Remaining steps truncate
    for (int i = 6; i < 15; i++) begin
      if (z >= 0) begin
        x_next = wrap(x - (y >>> i), 20);
        y = wrap(y + (x >>> i), 20);
        z = wrap(z - ANGLE_STEP[i], 18);
      end else begin
        x_next = wrap(x + (y >>> i), 20);
        y = wrap(y - (x >>> i), 20);
        z = wrap(z + ANGLE_STEP[i], 18);
      end
      x = x_next;
    end

    // Rounded and kept whole in 17 bits, so that angle 0 gives 32768
    cosine = wrap((x + 4) >>> 3, 17);
    sine = wrap((y + 4) >>> 3, 17);
  endfunction

  function automatic logic [31:0] rotate(logic [31:0] coefficient, longint cosine, longint sine);
    longint c_i;
    longint c_q;
    longint r_i;
    longint r_q;
    c_i = field(coefficient, 16, 16);
    c_q = field(coefficient, 0, 16);
    r_i = saturate((c_i * cosine - c_q * sine + (1 << 14)) >>> 15, 16);
    r_q = saturate((c_i * sine + c_q * cosine + (1 << 14)) >>> 15, 16);
    return {r_i[15:0], r_q[15:0]};
  endfunction

  // CORRELATOR AND TRACKER STATE

  class vtt_correlator_model;
    longint sample_i [8][128];
    longint sample_q [8][128];
    longint sum_i [8][128];
    longint sum_q [8][128];
    longint total_i [8];
    longint total_q [8];
    longint integrator [8];
    longint slope_acc [8];
    bit track_enable;
    longint threshold;
    int kp_shift;
    int ki_shift;
    longint samples_accepted;

    function new();
      reset();
    endfunction

    // Register values and the cleared banks after rst_n
    function void reset();
      track_enable = 0;
      threshold = 'h1000;
      kp_shift = 2;
      ki_shift = 6;
      samples_accepted = 0;
      clear();
    endfunction

    // Bank clear and loop state after reset or MBIST
    function void clear();
      for (int line = 0; line < 8; line++) begin
        for (int group = 0; group < 128; group++) begin
          sample_i[line][group] = 0;
          sample_q[line][group] = 0;
          sum_i[line][group] = 0;
          sum_q[line][group] = 0;
        end
        total_i[line] = 0;
        total_q[line] = 0;
        integrator[line] = 0;
        slope_acc[line] = 0;
      end
    endfunction

    function void set_gain(logic [31:0] gain);
      kp_shift = int'(gain[3:0]);
      ki_shift = int'(gain[7:4]);
    endfunction

    // Applies one accepted sample and returns 1 when the tracker requests a correction
    function bit apply(logic [33:0] data, output int request_line, output longint request_slope);
      int line;
      int group;
      longint x_i;
      longint x_q;
      longint product_i;
      longint product_q;
      longint new_i;
      longint new_q;
      longint angle;
      longint magnitude;
      line = int'(data[33:31]);
      group = int'(data[30:24]);
      x_i = field(longint'(data), 12, 12);
      x_q = field(longint'(data), 0, 12);
      request_line = line;
      request_slope = 0;
      samples_accepted++;

      if (group == 0) begin
        sample_i[line][0] = x_i;
        sample_q[line][0] = x_q;
        return 0;
      end

      correlate(x_i, x_q, sample_i[line][group - 1], sample_q[line][group - 1], product_i, product_q);
      new_i = leaky_sum(sum_i[line][group], product_i);
      new_q = leaky_sum(sum_q[line][group], product_q);
      total_i[line] = wrap(total_i[line] + new_i - sum_i[line][group], 27);
      total_q[line] = wrap(total_q[line] + new_q - sum_q[line][group], 27);
      sample_i[line][group] = x_i;
      sample_q[line][group] = x_q;
      sum_i[line][group] = new_i;
      sum_q[line][group] = new_q;
      if (group != 127)
        return 0;

      angle = vector_angle(total_i[line], total_q[line]);
      integrator[line] = saturate(integrator[line] + (angle >>> ki_shift), 20);
      slope_acc[line] = saturate(slope_acc[line] + (angle >>> kp_shift) + integrator[line], 20);
      magnitude = slope_acc[line] < 0 ? -slope_acc[line] : slope_acc[line];
      if (track_enable && magnitude > threshold) begin
        request_slope = saturate(slope_acc[line], 16);
        slope_acc[line] = slope_acc[line] - request_slope;
        return 1;
      end
      return 0;
    endfunction
  endclass

  // SCHEDULER MERGING

  // Requests of each line in the order they were seen. An event must carry the sum, modulo 2^16, of the next
  // run of unconsumed requests of its line, since the scheduler merges every request that arrives while the
  // entry is pending.
  class vtt_scheduler_model;
    longint requests [8][$];
    int consumed [8];
    int events;
    int last_line;

    function new();
      reset();
    endfunction

    function void reset();
      for (int line = 0; line < 8; line++) begin
        requests[line].delete();
        consumed[line] = 0;
      end
      events = 0;
      last_line = -1;
    endfunction

    function void drop_pending();
      for (int line = 0; line < 8; line++) begin
        requests[line].delete();
        consumed[line] = 0;
      end
    endfunction

    function void request(int line, longint slope);
      requests[line].push_back(slope & 'hFFFF);
    endfunction

    function int outstanding(int line);
      return requests[line].size() - consumed[line];
    endfunction

    function int outstanding_total();
      int count;
      count = 0;
      for (int line = 0; line < 8; line++)
        count += outstanding(line);
      return count;
    endfunction

    // Returns an empty string when the event fits, else the reason
    function string match_event(int line, longint slope, int count);
      longint merged;
      if (count != (events % 32))
        return $sformatf("sequence count %0d, expected %0d", count, events % 32);
      merged = 0;
      for (int index = consumed[line]; index < requests[line].size(); index++) begin
        merged = (merged + requests[line][index]) & 'hFFFF;
        if (merged == (slope & 'hFFFF)) begin
          consumed[line] = index + 1;
          events++;
          last_line = line;
          return "";
        end
      end
      events++;
      last_line = line;
      return $sformatf("line %0d slope 0x%04x matches no merge of its %0d outstanding requests",
                       line, slope & 'hFFFF, outstanding(line));
    endfunction
  endclass

  // COEFFICIENTS

  // Indexed by the global address {tone group [12:6], row [5:3], column [2:0]}. Only known entries are checked.
  class vtt_coefficient_model;
    logic [31:0] value [8192];
    bit known [8192];
    int version;

    function new();
      forget_all();
      version = 0;
    endfunction

    function void forget_all();
      for (int address = 0; address < 8192; address++) begin
        value[address] = 0;
        known[address] = 0;
      end
    endfunction

    function void store(int address, logic [31:0] data);
      value[address] = data;
      known[address] = 1;
    endfunction

    function void apply_correction(int line, longint slope);
      longint cosine;
      longint sine;
      int address;
      for (int group = 0; group < 128; group++) begin
        phasor((slope * group) & 'hFFFF, cosine, sine);
        for (int other = 0; other < 8; other++) begin
          if (other == line)
            continue;
          address = group * 64 + line * 8 + other;
          value[address] = rotate(value[address], cosine, sine);
          address = group * 64 + other * 8 + line;
          value[address] = rotate(value[address], cosine, -sine);
        end
      end
      version++;
    endfunction
  endclass

endpackage
