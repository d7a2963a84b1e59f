// Acquisition reference model
package acq_model_pkg;

  import acq_pkg::*;

  // Register addresses
  localparam bit [11:0] ADDR_ID          = 12'h000;
  localparam bit [11:0] ADDR_CONFIG      = 12'h004;
  localparam bit [11:0] ADDR_STATUS      = 12'h008;
  localparam bit [11:0] ADDR_COMMAND     = 12'h00C;
  localparam bit [11:0] ADDR_IRQ_STATUS  = 12'h010;
  localparam bit [11:0] ADDR_IRQ_ENABLE  = 12'h014;
  localparam bit [11:0] ADDR_CAPTURE_CFG = 12'h020;
  localparam bit [11:0] ADDR_AGC_CFG     = 12'h024;
  localparam bit [11:0] ADDR_PRN         = 12'h028;
  localparam bit [11:0] ADDR_DOPPLER_BASE = 12'h02C;
  localparam bit [11:0] ADDR_DOPPLER_STEP = 12'h030;
  localparam bit [11:0] ADDR_PASS_CFG    = 12'h034;
  localparam bit [11:0] ADDR_SHIFT_CFG   = 12'h038;
  localparam bit [11:0] ADDR_SAT_EN      = 12'h03C;
  localparam bit [11:0] ADDR_SWEEP_COUNT = 12'h040;
  localparam bit [11:0] ADDR_MEM_ADDR    = 12'h050;
  localparam bit [11:0] ADDR_MEM_WDATA_LO = 12'h054;
  localparam bit [11:0] ADDR_MEM_WDATA_HI = 12'h058;
  localparam bit [11:0] ADDR_MEM_CMD     = 12'h05C;
  localparam bit [11:0] ADDR_MEM_RDATA_LO = 12'h060;
  localparam bit [11:0] ADDR_MEM_RDATA_HI = 12'h064;
  localparam bit [11:0] ADDR_PHASE_REGS  = 12'h100;
  localparam bit [11:0] ADDR_PEAKS       = 12'h200;

  localparam bit [31:0] ID_VALUE = 32'h5741_4351;
  localparam int MAX_BURST_MS = 8;
  localparam int CAPTURE_WORDS = 2048;
  localparam int CODE_LENGTH = 1023;
  localparam int HALF_CHIPS = 2046;
  localparam int GRID_PHASES = 2048;
  localparam int GRID_WORDS = 512;
  localparam int SCRATCH_WORDS = 512;
  localparam int AGC_WINDOW = 1024;
  localparam int PEAK_ENTRIES = 8;

  // Memory images
  typedef bit [3:0] sample_t;
  typedef sample_t sample_array_t[];
  typedef bit [63:0] cap_words_t[CAPTURE_WORDS];
  typedef bit [31:0] scratch_words_t[SCRATCH_WORDS];
  typedef bit [63:0] grid_words_t[GRID_WORDS];
  typedef grid_words_t grid_set_t[NUM_SATS];

  // Pass results
  typedef int dump_t[LANES][NUM_CORR][MAX_BURST_MS];
  typedef int unsigned energy_t[LANES][NUM_CORR][MAX_BURST_MS];
  typedef int unsigned sums_t[LANES][NUM_CORR];
  typedef int unsigned job_sums_t[NUM_GROUPS][LANES][GRID_PHASES];
  typedef int phase_dump_t[GRID_PHASES * MAX_BURST_MS];

  // Handed back by reference, because Verilator copies multi-dimensional
  // output arguments element by element at every call site.
  class pass_result;
    int block;
    int group;
    int burst_ms;
    bit [LANES-1:0] active;
    dump_t ci;
    dump_t cq;
    energy_t energy;
    sums_t sums;
    bit scratch_sat;
  endclass

  // Detector
  typedef bit [PHASE_BITS-1:0] phase_regs_t[NUM_SATS];

  typedef struct packed {
    bit                        valid;
    bit [13:0]                 total;
    bit [23:0]                 index;
    bit [NUM_SATS-1:0][10:0]   phase;
  } peak_t;

  typedef peak_t peak_list_t[PEAK_ENTRIES];

  // Test signal
  typedef struct packed {
    bit [5:0]  prn;
    int        code_phase;
    bit [31:0] nco_word;
    bit [31:0] carrier_phase;
    int        amplitude;
  } sat_signal_t;

  typedef sat_signal_t sat_signal_array_t[];

  // Wipe-off table, indexed by the top three NCO phase bits
  localparam int NCO_COS[8] = '{2, 1, -1, -2, -2, -1, 1, 2};
  localparam int NCO_SIN[8] = '{1, 2, 2, 1, -1, -2, -2, -1};

  // Quarter sine of the signal generator, 256 steps a cycle, scaled by 16384
  localparam int QUARTER_SINE[65] = '{
    0, 402, 804, 1205, 1606, 2006, 2404, 2801, 3196, 3590, 3981, 4370, 4756, 5139, 5520, 5897,
    6270, 6639, 7005, 7366, 7723, 8076, 8423, 8765, 9102, 9434, 9760, 10080, 10394, 10702, 11003, 11297,
    11585, 11866, 12140, 12406, 12665, 12916, 13160, 13395, 13623, 13842, 14053, 14256, 14449, 14635, 14811, 14978,
    15137, 15286, 15426, 15557, 15679, 15791, 15893, 15986, 16069, 16143, 16207, 16261, 16305, 16340, 16364, 16379,
    16384};

  // G2 phase selector taps of PRN 1..32
  localparam int G2_TAP_A[32] = '{2, 3, 4, 5, 1, 2, 1, 2, 3, 2, 3, 5, 6, 7, 8, 9,
                                  1, 2, 3, 4, 5, 6, 1, 4, 5, 6, 7, 8, 1, 2, 3, 4};
  localparam int G2_TAP_B[32] = '{6, 7, 8, 9, 9, 10, 8, 9, 10, 3, 4, 6, 7, 8, 9, 10,
                                  4, 5, 6, 7, 8, 9, 3, 6, 7, 8, 9, 10, 6, 7, 8, 9};

  // ---------------------------------------------------------------------------
  // Code and samples

  function automatic void ca_code(input int prn, output bit chips[CODE_LENGTH]);
    /* verilator no_inline_task */
    bit [10:1] g1;
    bit [10:1] g2;
    int tap_a;
    int tap_b;
    bit g1_feedback;
    bit g2_feedback;

    tap_a = G2_TAP_A[(prn - 1) & 31];
    tap_b = G2_TAP_B[(prn - 1) & 31];
    g1 = '1;
    g2 = '1;
    for (int chip = 0; chip < CODE_LENGTH; chip++) begin
      chips[chip] = g1[10] ^ g2[tap_a] ^ g2[tap_b];
      g1_feedback = g1[3] ^ g1[10];
      g2_feedback = g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10];
      g1 = {g1[9:1], g1_feedback};
      g2 = {g2[9:1], g2_feedback};
    end
  endfunction

  function automatic int code_value(input bit chips[CODE_LENGTH], input int m);
    return chips[(m % SAMPLES_PER_MS) >> 2] ? -1 : 1;
  endfunction

  function automatic int sample_value(input bit [1:0] s);
    int magnitude;
    magnitude = s[0] ? 3 : 1;
    return s[1] ? -magnitude : magnitude;
  endfunction

  function automatic bit [1:0] sample_code(input int v);
    bit sign;
    bit magnitude;
    sign = v < 0;
    magnitude = (v >= 2) || (v <= -2);
    return {sign, magnitude};
  endfunction

  function automatic sample_t sample_pack(input bit [1:0] i, input bit [1:0] q);
    return {i, q};
  endfunction

  function automatic int samples_per_burst(input int burst_ms);
    return burst_ms * SAMPLES_PER_MS;
  endfunction

  function automatic int capture_words_used(input int burst_ms);
    return (samples_per_burst(burst_ms) + 15) / 16;
  endfunction

  function automatic void capture_pack(input sample_array_t samples, input int burst_ms,
                                       inout cap_words_t words);
    /* verilator no_inline_task */
    int count;
    bit [63:0] word;

    count = samples_per_burst(burst_ms);
    for (int w = 0; w < capture_words_used(burst_ms); w++) begin
      word = '0;
      for (int k = 0; k < 16; k++) begin
        if (16 * w + k < count) word[4*k +: 4] = samples[16*w + k];
      end
      words[w] = word;
    end
  endfunction

  function automatic void capture_unpack(input cap_words_t words, input int burst_ms,
                                         output sample_array_t samples);
    /* verilator no_inline_task */
    int count;
    count = samples_per_burst(burst_ms);
    samples = new[count];
    for (int n = 0; n < count; n++) samples[n] = words[n >> 4][4*(n & 15) +: 4];
  endfunction

  // ---------------------------------------------------------------------------
  // AGC

  function automatic int agc_count(input sample_array_t samples, input int first, input int count);
    int ones;
    ones = 0;
    for (int n = first; n < first + count; n++) ones += int'(samples[n][2]) + int'(samples[n][0]);
    return ones;
  endfunction

  function automatic int agc_trace(input sample_array_t samples, input int burst_ms, input bit agc_enable,
                                   input int start_gain, input int agc_high, input int agc_low,
                                   output int gains[]);
    /* verilator no_inline_task */
    int windows;
    int gain;
    int ones;

    windows = samples_per_burst(burst_ms) / AGC_WINDOW;
    gains = new[windows];
    gain = start_gain;
    for (int w = 0; w < windows; w++) begin
      if (agc_enable) begin
        ones = agc_count(samples, w * AGC_WINDOW, AGC_WINDOW);
        if (ones > agc_high) gain = (gain > 0) ? gain - 1 : 0;
        else if (ones < agc_low) gain = (gain < 63) ? gain + 1 : 63;
      end
      gains[w] = gain;
    end
    return gain;
  endfunction

  // ---------------------------------------------------------------------------
  // Signal generator

  // Keep this call out of line. Inlined, Verilator dropped calls whose result
  // went unused, and the state then differed from the simulator's.
  function automatic int unsigned xorshift32(inout int unsigned state);
    /* verilator no_inline_task */
    if (state == 0) state = 1;
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit [31:0] nco_word_hz(input real hz);
    longint word;
    word = longint'(hz * 4294967296.0 / 4.092e6);
    return word[31:0];
  endfunction

  function automatic int sine_256(input int step);
    int quadrant;
    int offset;
    quadrant = (step >> 6) & 3;
    offset = step & 63;
    case (quadrant)
      0: return QUARTER_SINE[offset];
      1: return QUARTER_SINE[64 - offset];
      2: return -QUARTER_SINE[offset];
      default: return -QUARTER_SINE[64 - offset];
    endcase
  endfunction

  // Sum twelve uniform 16-bit draws, so the result has a standard deviation of 65536
  function automatic longint gaussian_65536(inout int unsigned state);
    longint total;
    int unsigned draw;
    total = 0;
    for (int k = 0; k < 12; k++) begin
      draw = xorshift32(state);
      total += longint'(draw[31:16]);
    end
    return total - 12 * 32768;
  endfunction

  function automatic void make_signal(input sat_signal_array_t sats, input int num_samples,
                                      input int noise_sigma, input int threshold,
                                      input int unsigned seed, output sample_array_t samples);
    /* verilator no_inline_task */
    bit chips[NUM_SATS][CODE_LENGTH];
    bit [31:0] carrier[NUM_SATS];
    int unsigned state;
    longint level_i;
    longint level_q;
    longint limit;
    int step;
    int code;
    int num_sats;

    // Prepare satellites
    num_sats = (sats.size() < NUM_SATS) ? sats.size() : NUM_SATS;
    for (int s = 0; s < num_sats; s++) begin
      ca_code(int'(sats[s].prn), chips[s]);
      carrier[s] = sats[s].carrier_phase;
    end
    state = (seed == 0) ? 32'h1234_5678 : seed;
    limit = longint'(threshold) * 16384;
    samples = new[num_samples];

    // Sum signals and noise, then quantize
    for (int n = 0; n < num_samples; n++) begin
      level_i = 0;
      level_q = 0;
      for (int s = 0; s < num_sats; s++) begin
        code = code_value(chips[s], n + 2 * sats[s].code_phase);
        step = int'(carrier[s][31:24]);
        level_i += longint'(sats[s].amplitude * code) * sine_256(step + 64);
        level_q += longint'(sats[s].amplitude * code) * sine_256(step);
        carrier[s] += sats[s].nco_word;
      end
      if (noise_sigma != 0) begin
        level_i += (gaussian_65536(state) * noise_sigma) >>> 2;
        level_q += (gaussian_65536(state) * noise_sigma) >>> 2;
      end
      samples[n] = {level_i < 0, (level_i >= limit) || (-level_i >= limit),
                    level_q < 0, (level_q >= limit) || (-level_q >= limit)};
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Register helpers

  function automatic int num_groups();
    return NUM_GROUPS;
  endfunction

  function automatic bit [LANES-1:0] group_lanes(input int g);
    bit [LANES-1:0] lanes;
    for (int l = 0; l < LANES; l++) lanes[l] = (g * LANES + l) < NUM_BINS;
    return lanes;
  endfunction

  function automatic bit [LANES-1:0] active_lanes(input int g, input bit [LANES-1:0] mask);
    return mask & group_lanes(g);
  endfunction

  function automatic bit [31:0] bin_nco_word(input bit [31:0] base, input bit [31:0] step, input int bin);
    return base + step * bin;
  endfunction

  function automatic bit [31:0] config_value();
    return {8'd0, 8'(NUM_SATS), 8'(NUM_GROUPS), 8'(LANES)};
  endfunction

  function automatic bit is_phase_reg(input bit [11:0] addr);
    return addr[11:8] == 4'h1 && addr[7:4] < 4'(NUM_SATS);
  endfunction

  function automatic bit write_out_of_range(input bit [11:0] addr, input bit [31:0] wdata);
    bit [11:0] word_addr;
    int g;

    word_addr = {addr[11:2], 2'b00};
    if (is_phase_reg(addr)) return wdata[PHASE_BITS-1:0] >= PHASE_MOD;
    case (word_addr)
      ADDR_COMMAND: return !(wdata inside {1, 2, 3, 4, 5, 15});
      ADDR_CAPTURE_CFG: return (wdata[3:0] == 0) || (wdata[3:0] > 4'(MAX_BURST_MS));
      ADDR_PRN: return (wdata[5:0] == 0) || (wdata[5:0] > 32);
      ADDR_PASS_CFG: begin
        g = int'(wdata[11:8]);
        if (g >= NUM_GROUPS || wdata[27:24] > 4'(NUM_SATS - 1)) return 1;
        return active_lanes(g, wdata[16 +: LANES]) == '0;
      end
      ADDR_MEM_ADDR: return wdata[20:16] > 16;
      ADDR_MEM_CMD: return !(wdata inside {1, 2});
      default: return 0;
    endcase
  endfunction

  function automatic bit [31:0] write_mask(input bit [11:0] addr);
    bit [11:0] word_addr;
    bit [31:0] lane_field;

    word_addr = {addr[11:2], 2'b00};
    lane_field = '0;
    lane_field[16 +: LANES] = '1;
    if (is_phase_reg(addr)) return 32'h003F_FFFF;
    case (word_addr)
      ADDR_IRQ_ENABLE: return 32'h0000_00FF;
      ADDR_CAPTURE_CFG: return 32'h0001_3F0F;
      ADDR_AGC_CFG: return 32'h0FFF_0FFF;
      ADDR_PRN: return 32'h0000_003F;
      ADDR_DOPPLER_BASE, ADDR_DOPPLER_STEP: return 32'hFFFF_FFFF;
      ADDR_PASS_CFG: return 32'h0F00_0F1F | lane_field;
      ADDR_SHIFT_CFG: return 32'h0000_0F1F;
      ADDR_SAT_EN: return 32'h0000_0FFF;
      ADDR_SWEEP_COUNT: return 32'h00FF_FFFF;
      ADDR_MEM_ADDR: return 32'h001F_01FF;
      ADDR_MEM_WDATA_LO, ADDR_MEM_WDATA_HI: return 32'hFFFF_FFFF;
      default: return '0;
    endcase
  endfunction

  function automatic bit [31:0] reset_value(input bit [11:0] addr);
    bit [31:0] lane_field;

    lane_field = '0;
    lane_field[16 +: LANES] = '1;
    case ({addr[11:2], 2'b00})
      ADDR_ID: return ID_VALUE;
      ADDR_CONFIG: return config_value();
      ADDR_CAPTURE_CFG: return 32'h0000_2008;
      ADDR_AGC_CFG: return (32'd590 << 16) | 32'd720;
      ADDR_PRN: return 32'd1;
      ADDR_DOPPLER_STEP: return 32'd524800;
      ADDR_PASS_CFG: return lane_field;
      ADDR_SHIFT_CFG: return 32'h0000_0408;
      ADDR_SAT_EN: return 32'h0000_0FFF;
      default: return '0;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Correlation

  // Marked loops stay rolled in Verilator. Unrolled, they made the testbench
  // take minutes to compile for no gain in run time.

  // Wipe one lane and correlate it against a run of code phases. Sample pairs
  // 2t and 2t+1 always meet the same chip, because every code offset is even,
  // so the pairs are summed first and the correlation runs at half rate.
  function automatic void lane_correlate(input sample_array_t samples, input int burst_ms,
                                         input bit [31:0] nco_word, input bit chips[CODE_LENGTH],
                                         input int first_phase, input int count,
                                         output phase_dump_t ci, output phase_dump_t cq);
    /* verilator no_inline_task */
    int pair_i[MAX_BURST_MS * HALF_CHIPS];
    int pair_q[MAX_BURST_MS * HALF_CHIPS];
    bit half_code[2 * HALF_CHIPS];
    bit [31:0] theta;
    int value_i;
    int value_q;
    int index;
    int offset;
    int acc_i;
    int acc_q;
    int pairs;

    // Build half-chip code, two periods
    for (int u = 0; u < 2 * HALF_CHIPS; u++) half_code[u] = chips[(u % HALF_CHIPS) >> 1];

    // Wipe and pair samples
    pairs = burst_ms * HALF_CHIPS;
    theta = '0;
    for (int t = 0; t < pairs; t++) begin
      pair_i[t] = 0;
      pair_q[t] = 0;
      for (int r = 0; r < 2; r++) begin
        value_i = sample_value(samples[2*t + r][3:2]);
        value_q = sample_value(samples[2*t + r][1:0]);
        index = int'(theta[31:29]);
        pair_i[t] += value_i * NCO_COS[index] + value_q * NCO_SIN[index];
        pair_q[t] += value_q * NCO_COS[index] - value_i * NCO_SIN[index];
        theta += nco_word;
      end
    end

    // Correlate each code phase per millisecond
    for (int n = 0; n < GRID_PHASES * MAX_BURST_MS; n++) begin
      ci[n] = 0;
      cq[n] = 0;
    end
    for (int c = first_phase; c < first_phase + count; c++) begin
      offset = c % HALF_CHIPS;
      for (int j = 0; j < burst_ms; j++) begin
        acc_i = 0;
        acc_q = 0;
        for (int t = 0; t < HALF_CHIPS; t++) begin
          if (half_code[t + offset]) begin
            acc_i -= pair_i[j*HALF_CHIPS + t];
            acc_q -= pair_q[j*HALF_CHIPS + t];
          end else begin
            acc_i += pair_i[j*HALF_CHIPS + t];
            acc_q += pair_q[j*HALF_CHIPS + t];
          end
        end
        ci[c * MAX_BURST_MS + j] = acc_i;
        cq[c * MAX_BURST_MS + j] = acc_q;
      end
    end
  endfunction

  function automatic int unsigned dump_energy(input int ci, input int cq, input int energy_shift,
                                              inout bit clamped);
    longint power;
    power = (longint'(ci) * ci + longint'(cq) * cq) >> energy_shift;
    if (power > 65535) begin
      clamped = 1;
      return 65535;
    end
    return power[31:0];
  endfunction

  function automatic int unsigned add_energy(input int unsigned sum, input int unsigned energy,
                                             inout bit clamped);
    if (sum + energy > 65535) begin
      clamped = 1;
      return 65535;
    end
    return sum + energy;
  endfunction

  function automatic void write_scratch(inout scratch_words_t scratch, input sums_t sums,
                                        input bit [LANES-1:0] active);
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      if (active[l]) begin
        /*verilator unroll_disable*/
        for (int k = 0; k < NUM_CORR; k++) scratch[l*32 + k/2][16*(k%2) +: 16] = sums[l][k][15:0];
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Pass

  function automatic pass_result pass_model(input sample_array_t samples, input int burst_ms,
                                            input int block, input int group,
                                            input bit [LANES-1:0] lane_mask,
                                            input bit [31:0] doppler_base, input bit [31:0] doppler_step,
                                            input int energy_shift, input int prn,
                                            inout scratch_words_t scratch);
    /* verilator no_inline_task */
    pass_result pass;
    bit chips[CODE_LENGTH];
    phase_dump_t lane_i;
    phase_dump_t lane_q;
    int n;

    pass = new;
    pass.block = block;
    pass.group = group;
    pass.burst_ms = burst_ms;
    pass.active = active_lanes(group, lane_mask);
    ca_code(prn, chips);

    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      if (pass.active[l]) begin
        lane_correlate(samples, burst_ms, bin_nco_word(doppler_base, doppler_step, group * LANES + l),
                       chips, NUM_CORR * block, NUM_CORR, lane_i, lane_q);
        /*verilator unroll_disable*/
        for (int k = 0; k < NUM_CORR; k++) begin
          for (int j = 0; j < burst_ms; j++) begin
            n = (NUM_CORR * block + k) * MAX_BURST_MS + j;
            pass.ci[l][k][j] = lane_i[n];
            pass.cq[l][k][j] = lane_q[n];
            pass.energy[l][k][j] = dump_energy(lane_i[n], lane_q[n], energy_shift, pass.scratch_sat);
            pass.sums[l][k] = (j == 0) ? pass.energy[l][k][j]
                                       : add_energy(pass.sums[l][k], pass.energy[l][k][j], pass.scratch_sat);
          end
        end
      end
    end

    write_scratch(scratch, pass.sums, pass.active);
    return pass;
  endfunction

  // ---------------------------------------------------------------------------
  // Grid

  function automatic bit [15:0] grid_entry(input grid_words_t grid, input int c);
    return grid[c / 4][16 * (c % 4) +: 16];
  endfunction

  function automatic void grid_update(inout grid_words_t grid, input sums_t sums,
                                      input bit [LANES-1:0] active, input int group, input int block,
                                      input int grid_shift, output bit grid_sat);
    /* verilator no_inline_task */
    int unsigned lane_energy;
    int unsigned best_energy;
    int best_bin;
    bit found;
    int c;

    grid_sat = 0;
    /*verilator unroll_disable*/
    for (int k = 0; k < NUM_CORR; k++) begin
      found = 0;
      best_energy = 0;
      best_bin = 0;
      for (int l = 0; l < LANES; l++) begin
        if (active[l]) begin
          lane_energy = sums[l][k] >> grid_shift;
          if (lane_energy > 1023) begin
            lane_energy = 1023;
            grid_sat = 1;
          end
          if (!found || lane_energy > best_energy) begin
            best_energy = lane_energy;
            best_bin = group * LANES + l;
          end
          found = 1;
        end
      end

      c = NUM_CORR * block + k;
      if (found && (group == 0 || best_energy > grid[c / 4][16 * (c % 4) + 6 +: 10]))
        grid[c / 4][16 * (c % 4) +: 16] = {best_energy[9:0], best_bin[5:0]};
    end
  endfunction

  function automatic void grid_clear(output grid_set_t grids);
    /*verilator unroll_disable*/
    for (int s = 0; s < NUM_SATS; s++)
      for (int w = 0; w < GRID_WORDS; w++) grids[s][w] = '0;
  endfunction

  // ---------------------------------------------------------------------------
  // Job

  // Blocks touch disjoint grid words, so each group is correlated over all
  // 2048 code phases at once and the updates are then replayed in job order.
  function automatic void job_model(input sample_array_t samples, input int burst_ms,
                                    input bit [LANES-1:0] lane_mask,
                                    input bit [31:0] doppler_base, input bit [31:0] doppler_step,
                                    input int energy_shift, input int grid_shift, input int prn,
                                    inout grid_words_t grid, inout scratch_words_t scratch,
                                    output bit scratch_sat, output bit grid_sat);
    /* verilator no_inline_task */
    bit chips[CODE_LENGTH];
    bit [LANES-1:0] active;
    phase_dump_t lane_i;
    phase_dump_t lane_q;
    job_sums_t job_sums;
    sums_t block_sums;
    int unsigned energy;
    int unsigned sum;
    bit pass_grid_sat;

    scratch_sat = 0;
    grid_sat = 0;
    /*verilator unroll_disable*/
    for (int g = 0; g < NUM_GROUPS; g++)
      for (int l = 0; l < LANES; l++)
        for (int c = 0; c < GRID_PHASES; c++) job_sums[g][l][c] = 0;
    ca_code(prn, chips);

    // Correlate every active lane of every group
    /*verilator unroll_disable*/
    for (int g = 0; g < NUM_GROUPS; g++) begin
      active = active_lanes(g, lane_mask);
      /*verilator unroll_disable*/
      for (int l = 0; l < LANES; l++) begin
        if (active[l]) begin
          lane_correlate(samples, burst_ms, bin_nco_word(doppler_base, doppler_step, g * LANES + l),
                         chips, 0, GRID_PHASES, lane_i, lane_q);
          for (int c = 0; c < GRID_PHASES; c++) begin
            sum = 0;
            for (int j = 0; j < burst_ms; j++) begin
              energy = dump_energy(lane_i[c * MAX_BURST_MS + j], lane_q[c * MAX_BURST_MS + j], energy_shift,
                                   scratch_sat);
              sum = (j == 0) ? energy : add_energy(sum, energy, scratch_sat);
            end
            job_sums[g][l][c] = sum;
          end
        end
      end
    end

    // Replay grid updates in pass order
    /*verilator unroll_disable*/
    for (int p = 0; p < GRID_PHASES / NUM_CORR; p++) begin
      /*verilator unroll_disable*/
      for (int g = 0; g < NUM_GROUPS; g++) begin
        active = active_lanes(g, lane_mask);
        if (active != '0) begin
          /*verilator unroll_disable*/
          for (int l = 0; l < LANES; l++)
            for (int k = 0; k < NUM_CORR; k++) block_sums[l][k] = job_sums[g][l][NUM_CORR*p + k];
          grid_update(grid, block_sums, active, g, p, grid_shift, pass_grid_sat);
          grid_sat |= pass_grid_sat;
        end
      end
    end

    // Replay the scratch writes of the last block
    /*verilator unroll_disable*/
    for (int g = 0; g < NUM_GROUPS; g++) begin
      active = active_lanes(g, lane_mask);
      /*verilator unroll_disable*/
      for (int l = 0; l < LANES; l++)
        for (int k = 0; k < NUM_CORR; k++)
          block_sums[l][k] = job_sums[g][l][GRID_PHASES - NUM_CORR + k];
      write_scratch(scratch, block_sums, active);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Detector

  function automatic bit [23:0] hypothesis_index(input int a, input int b, input int c);
    return {c[7:0], b[7:0], a[7:0]};
  endfunction

  function automatic bit [PHASE_BITS-1:0] hypothesis_phase(input bit [PHASE_BITS-1:0] base,
                                                          input bit [PHASE_BITS-1:0] step_a,
                                                          input bit [PHASE_BITS-1:0] step_b,
                                                          input bit [PHASE_BITS-1:0] step_c,
                                                          input int a, input int b, input int c);
    longint phase;
    phase = longint'(base) + longint'(a) * step_a + longint'(b) * step_b + longint'(c) * step_c;
    phase = phase % longint'(PHASE_MOD);
    return phase[PHASE_BITS-1:0];
  endfunction

  function automatic bit [PHASE_BITS-1:0] index_phase(input bit [PHASE_BITS-1:0] base,
                                                      input bit [PHASE_BITS-1:0] step_a,
                                                      input bit [PHASE_BITS-1:0] step_b,
                                                      input bit [PHASE_BITS-1:0] step_c,
                                                      input bit [23:0] index);
    return hypothesis_phase(base, step_a, step_b, step_c, int'(index[7:0]), int'(index[15:8]),
                            int'(index[23:16]));
  endfunction

  function automatic int unsigned wrap_phase(input int unsigned phase);
    return (phase >= 32'(PHASE_MOD)) ? phase - 32'(PHASE_MOD) : phase;
  endfunction

  function automatic void peak_insert(inout peak_list_t peaks, input peak_t candidate);
    int position;
    position = 0;
    while (position < PEAK_ENTRIES && peaks[position].valid && peaks[position].total >= candidate.total)
      position++;
    if (position < PEAK_ENTRIES) begin
      for (int i = PEAK_ENTRIES - 1; i > position; i--) peaks[i] = peaks[i - 1];
      peaks[position] = candidate;
    end
  endfunction

  function automatic void sweep_model(input grid_set_t grids, input bit [NUM_SATS-1:0] sat_en,
                                      input int na, input int nb, input int nc,
                                      input phase_regs_t base, input phase_regs_t step_a,
                                      input phase_regs_t step_b, input phase_regs_t step_c,
                                      output peak_list_t peaks);
    /* verilator no_inline_task */
    int unsigned phase_c[NUM_SATS];
    int unsigned phase_b[NUM_SATS];
    int unsigned phase_a[NUM_SATS];
    peak_t candidate;
    int integer_phase;
    int total;

    foreach (peaks[i]) peaks[i] = '0;

    // Walk the hypotheses with the same adds as the phase generators
    for (int s = 0; s < NUM_SATS; s++) phase_c[s] = 32'(base[s]);
    for (int c = 0; c < nc; c++) begin
      for (int s = 0; s < NUM_SATS; s++) phase_b[s] = phase_c[s];
      for (int b = 0; b < nb; b++) begin
        for (int s = 0; s < NUM_SATS; s++) phase_a[s] = phase_b[s];
        for (int a = 0; a < na; a++) begin
          candidate = '0;
          candidate.valid = 1;
          candidate.index = hypothesis_index(a, b, c);
          total = 0;
          for (int s = 0; s < NUM_SATS; s++) begin
            if (sat_en[s]) begin
              integer_phase = phase_a[s] >> PHASE_FRAC;
              candidate.phase[s] = integer_phase[10:0];
              total += int'(grids[s][integer_phase >> 2][16 * (integer_phase & 3) + 6 +: 10]);
            end
            phase_a[s] = wrap_phase(phase_a[s] + 32'(step_a[s]));
          end
          candidate.total = total[13:0];
          peak_insert(peaks, candidate);
        end
        for (int s = 0; s < NUM_SATS; s++) phase_b[s] = wrap_phase(phase_b[s] + 32'(step_b[s]));
      end
      for (int s = 0; s < NUM_SATS; s++) phase_c[s] = wrap_phase(phase_c[s] + 32'(step_c[s]));
    end
  endfunction

  function automatic bit [31:0] peak_read(input peak_list_t peaks, input bit [11:0] addr);
    int entry;
    int offset;

    if (addr[11:9] != 3'b001) return '0;
    entry = int'(addr[8:6]);
    offset = int'({addr[5:2], 2'b00});
    if (offset == 0) return {peaks[entry].valid, 17'd0, peaks[entry].total};
    if (offset == 4) return {8'd0, peaks[entry].index};
    if (offset >= 8 && offset < 8 + 4 * NUM_SATS) return {21'd0, peaks[entry].phase[(offset - 8) / 4]};
    return '0;
  endfunction

endpackage
