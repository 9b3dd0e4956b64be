// Cycle reference of the channel datapath and the clock-recovery loop

// FIR tail sums held by each partition (TAPS - 1)
localparam int COEFS = 3;

class cdr_ref_model;

  // Configuration in effect
  int unsigned lane;
  int unsigned kp;
  int unsigned ki;
  int unsigned delay;
  bit [23:0] load_phase;
  bit [23:0] load_freq;
  bit [7:0] thr_rise [8];
  bit [7:0] thr_fall [8];
  bit [23:0] offset [8];
  bit signed [15:0] coef [8][COEFS];

  // Second channel configuration for switch searches
  bit alt_on [8];
  bit [23:0] alt_offset [8];
  bit signed [15:0] alt_coef [8][COEFS];

  // Loop events at a given edge
  longint load_at;
  longint lane_at;
  int unsigned lane_next;

  // Channel input state
  bit hyst [8];
  bit kept_ok [8];
  bit [7:0] kept [8];
  int unsigned dropped_now [8];

  // Loop history, by edge modulo 256
  bit [23:0] phase_h [256];
  bit [23:0] freq_h [256];
  longint prop_h [256];
  longint dev_h [256];
  bit [23:0] fref;
  longint mean_h [256];
  bit mean_ok [256];
  bit [2:0] lane_h [256];

  // Edge words, by block modulo 256
  bit [63:0] word_h [8][256];

  // Limits reached by the loop
  int floor_hits;
  int ceiling_hits;
  int deviation_limits;

  // Expected top outputs, by edge modulo 64
  bit [511:0] exp_main [64];
  bit [511:0] exp_alt [64];

  function new();
    lane = 0;
    kp = 3;
    ki = 11;
    delay = 11;
    load_phase = '0;
    load_freq = 24'h400000;
    for (int c = 0; c < 8; c++) begin
      thr_rise[c] = 8'd144;
      thr_fall[c] = 8'd112;
      offset[c] = '0;
      alt_on[c] = 1'b0;
      alt_offset[c] = '0;
      for (int m = 0; m < COEFS; m++) begin
        coef[c][m] = '0;
        alt_coef[c][m] = '0;
      end
    end
    load_at = -1;
    lane_at = -1;
    lane_next = 0;
    floor_hits = 0;
    ceiling_hits = 0;
    deviation_limits = 0;
    settle(0);
  endfunction

  // Idle state after a load with no edges since and invalid blocks on every lane
  function void settle(longint t0);
    for (int i = 0; i < 256; i++) begin
      phase_h[i] = load_phase;
      freq_h[i] = load_freq;
      prop_h[i] = 0;
      dev_h[i] = 0;
      mean_h[i] = 0;
      mean_ok[i] = 1'b0;
      lane_h[i] = 3'(lane);
      for (int c = 0; c < 8; c++) begin
        word_h[c][i] = '0;
      end
    end
    fref = load_freq;
    for (int c = 0; c < 8; c++) begin
      hyst[c] = 1'b0;
      kept_ok[c] = 1'b0;
      kept[c] = '0;
      dropped_now[c] = 0;
    end
    for (int i = 0; i < 64; i++) begin
      exp_main[i] = '0;
      exp_alt[i] = '0;
    end
    load_at = -1;
    lane_at = -1;
  endfunction

  function cdr_ref_model clone();
    cdr_ref_model twin;
    twin = new();
    twin.lane = lane;
    twin.kp = kp;
    twin.ki = ki;
    twin.delay = delay;
    twin.load_phase = load_phase;
    twin.load_freq = load_freq;
    twin.thr_rise = thr_rise;
    twin.thr_fall = thr_fall;
    twin.offset = offset;
    twin.coef = coef;
    twin.alt_on = alt_on;
    twin.alt_offset = alt_offset;
    twin.alt_coef = alt_coef;
    twin.load_at = load_at;
    twin.lane_at = lane_at;
    twin.lane_next = lane_next;
    twin.hyst = hyst;
    twin.kept_ok = kept_ok;
    twin.kept = kept;
    twin.dropped_now = dropped_now;
    twin.phase_h = phase_h;
    twin.freq_h = freq_h;
    twin.prop_h = prop_h;
    twin.dev_h = dev_h;
    twin.fref = fref;
    twin.mean_h = mean_h;
    twin.mean_ok = mean_ok;
    twin.lane_h = lane_h;
    twin.word_h = word_h;
    twin.exp_main = exp_main;
    twin.exp_alt = exp_alt;
    return twin;
  endfunction

  static function longint sat24(longint value);
    if (value > 64'sd8388607) return 64'sd8388607;
    if (value < -64'sd8388608) return -64'sd8388608;
    return value;
  endfunction

  static function longint signed24(bit [23:0] value);
    return longint'($signed(value));
  endfunction

  // Threshold events, hysteresis, crossings and interpolation of one block
  function bit [63:0] edge_word(int c, bit [127:0] block, bit valid);
    int thr_hi;
    int thr_lo;
    int slot;
    int drop;
    bit state;
    bit [63:0] word;
    if (!valid) begin
      kept_ok[c] = 1'b0;
      dropped_now[c] = 0;
      return '0;
    end
    thr_hi = (thr_rise[c] == 0) ? 1 : int'(thr_rise[c]);
    thr_lo = (int'(thr_fall[c]) < thr_hi - 1) ? int'(thr_fall[c]) : thr_hi - 1;
    state = hyst[c];
    slot = 0;
    drop = 0;
    word = '0;
    for (int i = 0; i < 16; i++) begin
      int sample;
      int earlier;
      int event_kind;
      bit crossing;
      bit rising;
      int numer;
      int denom;
      sample = int'(block[8*i +: 8]);
      earlier = (i == 0) ? int'(kept[c]) : int'(block[8*(i-1) +: 8]);
      event_kind = (sample >= thr_hi) ? 2 : (sample <= thr_lo) ? 1 : 0;
      crossing = 1'b0;
      rising = 1'b0;
      numer = 0;
      denom = 1;
      if (i > 0 || kept_ok[c]) begin
        if (!state && event_kind == 2) begin
          crossing = 1'b1;
          rising = 1'b1;
          numer = thr_hi - earlier;
          denom = sample - earlier;
        end
        if (state && event_kind == 1) begin
          crossing = 1'b1;
          numer = earlier - thr_lo;
          denom = earlier - sample;
        end
      end
      if (crossing) begin
        int fraction;
        fraction = (256 * numer) / denom;
        if (fraction > 255) fraction = 255;
        if (slot < 4) begin
          word[16*slot +: 16] = {1'b1, rising, 4'(i), 8'(fraction), 2'b00};
          slot++;
        end else begin
          drop++;
        end
      end
      if (event_kind == 2) state = 1'b1;
      if (event_kind == 1) state = 1'b0;
    end
    hyst[c] = state;
    kept[c] = block[127:120];
    kept_ok[c] = 1'b1;
    dropped_now[c] = drop;
    return word;
  endfunction

  // Records of phase block t-13 under one configuration, seen at edge t+11
  function bit [511:0] records(longint t, bit use_alt);
    bit [511:0] result;
    longint block;
    block = t - 13;
    result = '0;
    for (int c = 0; c < 8; c++) begin
      longint acc;
      longint correction;
      bit [23:0] psi;
      bit [23:0] off;
      bit [63:0] word;
      bit [23:0] freq;
      bit alternate;
      alternate = use_alt && alt_on[c];
      acc = 0;
      for (int m = 0; m < COEFS; m++) begin
        longint g;
        g = alternate ? longint'(alt_coef[c][m]) : longint'(coef[c][m]);
        acc += g * dev_h[(t - m) & 255];
      end
      correction = (acc + 16384) >>> 15;
      off = alternate ? alt_offset[c] : offset[c];
      psi = 24'(longint'(phase_h[t & 255]) - correction + longint'(off));
      word = word_h[c][(block + 11 - ((delay < 4) ? 4 : longint'(delay))) & 255];
      freq = freq_h[t & 255];
      for (int k = 0; k < 4; k++) begin
        if (word[16*k + 15]) begin
          longint pos;
          bit [23:0] edge_phase;
          pos = longint'(word[16*k + 2 +: 12]);
          edge_phase = 24'(longint'(psi) + ((pos * longint'(freq) + 128) >>> 8));
          result[64*c + 16*k +: 16] = {1'b1, word[16*k + 14], edge_phase[23:10]};
        end
      end
    end
    return result;
  endfunction

  // One clk_core edge: block t enters, the loop advances, records are predicted
  function void step(longint t, bit [1023:0] data, bit [7:0] valid);
    int unsigned now;
    int unsigned prev;
    longint phase;
    longint dev;
    longint freq;
    longint prop;
    longint sum;
    int count;
    bit [63:0] gated;
    longint ratio [5];
    ratio = '{0, 65536, 32768, 21845, 16384};
    now = int'(t & 255);
    prev = int'((t - 1) & 255);

    for (int c = 0; c < 8; c++) begin
      word_h[c][now] = edge_word(c, data[128*c +: 128], valid[c]);
    end

    if (lane_at >= 0 && t >= lane_at) begin
      lane = lane_next;
      lane_at = -1;
    end
    lane_h[now] = 3'(lane);

    // NCO
    phase = longint'(phase_h[prev]) + 16 * longint'(freq_h[prev]) + prop_h[prev];
    dev = 16 * (longint'(freq_h[prev]) - longint'(fref)) + prop_h[prev];
    if (dev != sat24(dev)) deviation_limits++;
    dev = sat24(dev);

    // Loop filter on the mean of block t-17
    freq = longint'(freq_h[prev]);
    prop = 0;
    if (mean_ok[(t - 17) & 255]) begin
      longint mean;
      mean = mean_h[(t - 17) & 255];
      prop = -(mean >>> ((kp < 2) ? 2 : kp));
      freq = freq - (mean >>> ki);
      if (freq < 0) begin
        freq = 0;
        floor_hits++;
      end
      if (freq > 64'sd8388607) begin
        freq = 64'sd8388607;
        ceiling_hits++;
      end
    end

    // Phase detector on block t-14 of the lane gated at edge t-3
    gated = word_h[lane_h[(t - 3) & 255]][(t - 14) & 255];
    sum = 0;
    count = 0;
    for (int k = 0; k < 4; k++) begin
      if (gated[16*k + 15] && gated[16*k + 14]) begin
        longint pos;
        pos = longint'(gated[16*k + 2 +: 12]);
        sum += signed24(24'(longint'(phase_h[prev]) + ((pos * longint'(freq_h[prev]) + 128) >>> 8)));
        count++;
      end
    end
    mean_ok[(t - 14) & 255] = (count > 0);
    mean_h[(t - 14) & 255] = (sum * ratio[count] + 32768) >>> 16;

    // NCO load empties the phase detector
    if (t == load_at) begin
      phase = longint'(load_phase);
      dev = 0;
      fref = load_freq;
      freq = longint'(load_freq);
      prop = 0;
      for (int back = 14; back <= 17; back++) begin
        mean_ok[(t - back) & 255] = 1'b0;
      end
      load_at = -1;
    end

    phase_h[now] = 24'(phase);
    freq_h[now] = 24'(freq);
    prop_h[now] = prop;
    dev_h[now] = dev;

    exp_main[(t + 11) & 63] = records(t, 1'b0);
    exp_alt[(t + 11) & 63] = records(t, 1'b1);
  endfunction

  // Edge word of block t for one channel
  function bit [63:0] word_of(int c, longint t);
    return word_h[c][t & 255];
  endfunction

endclass

// Sample source of one lane: a clock or NRZ data with ramped edges, jitter and noise
class lane_wave;

  int kind;
  real ui;
  real phase;
  real slew;
  int low;
  int high;
  real jitter;
  real jitter_period;
  int noise;
  int unsigned seed;

  function new();
    kind = 0;
    ui = 4.0;
    phase = 0.5;
    slew = 1.5;
    low = 16;
    high = 240;
    jitter = 0.0;
    jitter_period = 1000.0;
    noise = 0;
    seed = 1;
  endfunction

  static function int unsigned mix(int unsigned a, int unsigned b);
    int unsigned x;
    x = a * 32'h9E3779B1 ^ (b + 32'h7F4A7C15);
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A2D39;
    x = x ^ (x >> 15);
    return x;
  endfunction

  // Level after boundary j
  function bit level(longint j);
    if (kind == 1) return j[0];
    return mix(seed, 32'(j))[7];
  endfunction

  function real edge_time(longint j);
    real base;
    base = phase + real'(j) * ui;
    return base + jitter * $sin(6.283185307179586 * base / jitter_period);
  endfunction

  function bit [7:0] sample(longint n, int i);
    real tau;
    longint j;
    real tj;
    real x;
    real value;
    bit earlier;
    bit after;
    int code;
    if (kind == 0) return 8'(low);
    if (kind == 3) return 8'(mix(seed, 32'(n * 16 + i)));
    tau = real'(n * 16 + i);
    j = longint'($floor((tau - phase) / ui + 0.5));
    tj = edge_time(j);
    earlier = level(j - 1);
    after = level(j);
    x = (tau - tj) / slew + 0.5;
    if (x < 0.0) x = 0.0;
    if (x > 1.0) x = 1.0;
    if (earlier == after) x = after ? 1.0 : 0.0;
    else if (!after) x = 1.0 - x;
    value = real'(low) + real'(high - low) * x;
    code = int'(value);
    if (noise > 0) begin
      code += int'(mix(seed ^ 32'h55AA, 32'(n * 16 + i)) % (2 * noise + 1)) - noise;
    end
    if (code < 0) code = 0;
    if (code > 255) code = 255;
    return 8'(code);
  endfunction

  function bit [127:0] block(longint n);
    bit [127:0] result;
    for (int i = 0; i < 16; i++) begin
      result[8*i +: 8] = sample(n, i);
    end
    return result;
  endfunction

endclass
