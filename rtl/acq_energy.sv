// Readout and energy accumulation
module acq_energy
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        abort,

  // ms_done: pulse in cycle M, the first readout request follows in cycle M+1
  input  logic        ms_done,
  // first_ms: level, sampled with ms_done
  input  logic        first_ms,
  input  logic [LANES-1:0] lane_active,
  input  logic [4:0]  energy_shift,

  // lane readout, data for a request in cycle X arrives in cycle X+3
  output logic [5:0]  readout_sel,
  output logic [LANES-1:0] readout_valid,
  input  logic [LANES-1:0][16:0] lane_i,
  input  logic [LANES-1:0][16:0] lane_q,

  // readout_done: pulse in the cycle of the last readout request
  output logic        readout_done,

  // scratch memory
  output logic        scratch_men,
  output logic        scratch_wen,
  output logic        scratch_ren,
  output logic [8:0]  scratch_addr,
  output logic [31:0] scratch_din,
  input  logic [31:0] scratch_rdata,

  // scratch_sat: pulse per clamped energy or sum
  output logic        scratch_sat
);

  localparam int LANE_BITS = 3;
  localparam int LANE_DELAY = 3;

  logic                 walking;
  logic                 first_q;
  logic [LANE_BITS-1:0] walk_lane;
  logic [LANES-1:0]     rest;
  logic [LANES-1:0]     lowest_active;
  logic [LANES-1:0]     lowest_rest;

  logic                 delay_valid  [LANE_DELAY];
  logic [5:0]           delay_k      [LANE_DELAY];
  logic [LANE_BITS-1:0] delay_lane   [LANE_DELAY];
  logic [LANES-1:0]     delay_select [LANE_DELAY];

  logic                 e1_valid;
  logic [5:0]           e1_k;
  logic [LANE_BITS-1:0] e1_lane;
  logic signed [16:0]   e1_i;
  logic signed [16:0]   e1_q;
  logic [16:0]          picked_i;
  logic [16:0]          picked_q;

  logic                 e2_valid;
  logic [5:0]           e2_k;
  logic [LANE_BITS-1:0] e2_lane;
  logic [15:0]          e2_high_i;
  logic [15:0]          e2_high_q;
  logic [15:0]          e2_low_i;
  logic [15:0]          e2_low_q;
  logic signed [12:0]   e2_upper_i;
  logic signed [12:0]   e2_upper_q;
  logic signed [12:0]   e2_lower_i;
  logic signed [12:0]   e2_lower_q;

  logic                 e3_valid;
  logic [5:0]           e3_k;
  logic [LANE_BITS-1:0] e3_lane;
  logic [15:0]          e3_high;
  logic [16:0]          e3_low;
  logic signed [13:0]   e3_upper;
  logic signed [13:0]   e3_lower;

  logic                 e4_valid;
  logic [5:0]           e4_k;
  logic [LANE_BITS-1:0] e4_lane;
  logic [15:0]          e4_high;
  logic [16:0]          e4_low;
  logic signed [18:0]   e4_cross;

  logic                 e5_valid;
  logic [5:0]           e5_k;
  logic [LANE_BITS-1:0] e5_lane;
  logic [31:0]          e5_total;
  logic [31:0]          shifted;

  logic                 e6_valid;
  logic [5:0]           e6_k;
  logic [LANE_BITS-1:0] e6_lane;
  logic [15:0]          e6_energy;
  logic                 e6_clamp;
  logic [15:0]          held_energy;

  logic [2:0]           read_stage;
  logic [31:0]          read_sum;
  logic                 read_next;
  logic                 write_next;
  logic [16:0]          sum_low;
  logic [16:0]          sum_high;
  logic [31:0]          write_data;
  logic                 sum_clamp;

  logic                 e1_clk;
  logic                 e2_clk;
  logic                 e3_clk;
  logic                 e4_clk;
  logic                 e5_clk;
  logic                 e6_clk;
  logic                 held_clk;
  logic                 read_clk;
  logic                 request_clk;

  // Pick the lowest lane of a mask
  function automatic logic [LANES-1:0] lowest(input logic [LANES-1:0] mask);
    return mask & (~mask + LANES'(1));
  endfunction

  function automatic logic [LANE_BITS-1:0] encode(input logic [LANES-1:0] onehot);
    logic [LANE_BITS-1:0] index;
    index = '0;
    for (int l = 0; l < LANES; l++) begin
      if (onehot[l]) begin
        index = index | LANE_BITS'(l);
      end
    end
    return index;
  endfunction

  assign lowest_active = lowest(lane_active);
  assign lowest_rest = lowest(rest);

  // Walk the active lanes, 64 correlators each
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      first_q <= 1'b0;
      walk_lane <= '0;
      rest <= '0;
      readout_sel <= '0;
      readout_valid <= '0;
      readout_done <= 1'b0;
    end else if (abort) begin
      walking <= 1'b0;
      readout_valid <= '0;
      readout_done <= 1'b0;
    end else if (ms_done) begin
      walking <= (lane_active != '0);
      first_q <= first_ms;
      walk_lane <= encode(lowest_active);
      rest <= lane_active & ~lowest_active;
      readout_sel <= '0;
      readout_valid <= lowest_active;
      readout_done <= (lane_active == '0);
    end else begin
      readout_done <= walking && readout_sel == 6'd62 && rest == '0;
      if (walking) begin
        readout_sel <= readout_sel + 6'd1;
        if (readout_sel == 6'd63) begin
          walking <= (rest != '0);
          walk_lane <= encode(lowest_rest);
          rest <= rest & ~lowest_rest;
          readout_valid <= lowest_rest;
        end
      end
    end
  end

  // Follow the lanes' readout latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < LANE_DELAY; d++) begin
        delay_valid[d] <= 1'b0;
        delay_k[d] <= '0;
        delay_lane[d] <= '0;
        delay_select[d] <= '0;
      end
    end else begin
      delay_valid[0] <= walking && !abort;
      delay_k[0] <= readout_sel;
      delay_lane[0] <= walk_lane;
      delay_select[0] <= readout_valid;
      for (int d = 1; d < LANE_DELAY; d++) begin
        delay_valid[d] <= delay_valid[d-1] && !abort;
        delay_k[d] <= delay_k[d-1];
        delay_lane[d] <= delay_lane[d-1];
        delay_select[d] <= delay_select[d-1];
      end
    end
  end

  // Advance the stage valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
      e5_valid <= 1'b0;
      e6_valid <= 1'b0;
      read_stage <= '0;
    end else if (abort) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
      e5_valid <= 1'b0;
      e6_valid <= 1'b0;
      read_stage <= '0;
    end else begin
      e1_valid <= delay_valid[LANE_DELAY-1];
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
      e4_valid <= e3_valid;
      e5_valid <= e4_valid;
      e6_valid <= e5_valid;
      read_stage <= {read_stage[1:0], read_next};
    end
  end

  // Take the selected lane's sums
  always_comb begin
    picked_i = '0;
    picked_q = '0;
    for (int l = 0; l < LANES; l++) begin
      if (delay_select[LANE_DELAY-1][l]) begin
        picked_i = picked_i | lane_i[l];
        picked_q = picked_q | lane_q[l];
      end
    end
  end

  acq_clock_gate u_cg_e1 (
    .clk         (clk),
    .enable      (delay_valid[LANE_DELAY-1]),
    .test_enable (scan_en),
    .gclk        (e1_clk)
  );

  always_ff @(posedge e1_clk) begin
    e1_k <= delay_k[LANE_DELAY-1];
    e1_lane <= delay_lane[LANE_DELAY-1];
    e1_i <= picked_i;
    e1_q <= picked_q;
  end

  // Square in parts, a = 256 ah + al with ah signed and ah x al split at bit 4
  acq_clock_gate u_cg_e2 (
    .clk         (clk),
    .enable      (e1_valid),
    .test_enable (scan_en),
    .gclk        (e2_clk)
  );

  always_ff @(posedge e2_clk) begin
    e2_k <= e1_k;
    e2_lane <= e1_lane;
    e2_high_i <= $signed(e1_i[16:8]) * $signed(e1_i[16:8]);
    e2_high_q <= $signed(e1_q[16:8]) * $signed(e1_q[16:8]);
    e2_low_i <= e1_i[7:0] * e1_i[7:0];
    e2_low_q <= e1_q[7:0] * e1_q[7:0];
    e2_upper_i <= $signed(e1_i[16:8]) * $signed({1'b0, e1_i[7:4]});
    e2_upper_q <= $signed(e1_q[16:8]) * $signed({1'b0, e1_q[7:4]});
    e2_lower_i <= $signed(e1_i[16:8]) * $signed({1'b0, e1_i[3:0]});
    e2_lower_q <= $signed(e1_q[16:8]) * $signed({1'b0, e1_q[3:0]});
  end

  // Add I and Q part by part
  acq_clock_gate u_cg_e3 (
    .clk         (clk),
    .enable      (e2_valid),
    .test_enable (scan_en),
    .gclk        (e3_clk)
  );

  always_ff @(posedge e3_clk) begin
    e3_k <= e2_k;
    e3_lane <= e2_lane;
    e3_high <= e2_high_i + e2_high_q;
    e3_low <= {1'b0, e2_low_i} + {1'b0, e2_low_q};
    e3_upper <= e2_upper_i + e2_upper_q;
    e3_lower <= e2_lower_i + e2_lower_q;
  end

  // Join the cross products, ah x al
  acq_clock_gate u_cg_e4 (
    .clk         (clk),
    .enable      (e3_valid),
    .test_enable (scan_en),
    .gclk        (e4_clk)
  );

  always_ff @(posedge e4_clk) begin
    e4_k <= e3_k;
    e4_lane <= e3_lane;
    e4_high <= e3_high;
    e4_low <= e3_low;
    e4_cross <= (19'(e3_upper) <<< 4) + 19'(e3_lower);
  end

  // Join the parts, I^2 + Q^2 < 2^32
  acq_clock_gate u_cg_e5 (
    .clk         (clk),
    .enable      (e4_valid),
    .test_enable (scan_en),
    .gclk        (e5_clk)
  );

  always_ff @(posedge e5_clk) begin
    e5_k <= e4_k;
    e5_lane <= e4_lane;
    e5_total <= {e4_high, 16'd0} + (32'(e4_cross) << 9) + 32'(e4_low);
  end

  // Shift and clamp
  assign shifted = e5_total >> energy_shift;

  acq_clock_gate u_cg_e6 (
    .clk         (clk),
    .enable      (e5_valid),
    .test_enable (scan_en),
    .gclk        (e6_clk)
  );

  always_ff @(posedge e6_clk) begin
    e6_k <= e5_k;
    e6_lane <= e5_lane;
    e6_clamp <= (shifted[31:16] != '0);
    e6_energy <= (shifted[31:16] != '0) ? 16'hFFFF : shifted[15:0];
  end

  // Hold the even correlator of a pair
  acq_clock_gate u_cg_held (
    .clk         (clk),
    .enable      (e6_valid && !e6_k[0]),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_energy <= e6_energy;
  end

  // Read the pair's running sum four cycles ahead of the odd energy, so reads
  // and writes fall on cycles of opposite parity
  assign read_next = e2_valid && !e2_k[0] && !first_q && !abort;
  assign write_next = e6_valid && e6_k[0] && !abort;

  acq_clock_gate u_cg_read (
    .clk         (clk),
    .enable      (read_stage[2]),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_sum <= scratch_rdata;
  end

  // Add with saturation
  assign sum_low = {1'b0, read_sum[15:0]} + {1'b0, held_energy};
  assign sum_high = {1'b0, read_sum[31:16]} + {1'b0, e6_energy};
  assign sum_clamp = !first_q && (sum_low[16] || sum_high[16]);

  always_comb begin
    if (first_q) begin
      write_data = {e6_energy, held_energy};
    end else begin
      write_data[15:0] = sum_low[16] ? 16'hFFFF : sum_low[15:0];
      write_data[31:16] = sum_high[16] ? 16'hFFFF : sum_high[15:0];
    end
  end

  // Request scratch word l*32 + k/2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch_men <= 1'b0;
      scratch_wen <= 1'b0;
      scratch_ren <= 1'b0;
      scratch_sat <= 1'b0;
    end else begin
      scratch_men <= read_next || write_next;
      scratch_wen <= write_next;
      scratch_ren <= read_next;
      scratch_sat <= !abort && ((e6_valid && e6_clamp) || (write_next && sum_clamp));
    end
  end

  acq_clock_gate u_cg_request (
    .clk         (clk),
    .enable      (read_next || write_next || scratch_men),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch_addr <= '0;
      scratch_din <= '0;
    end else if (read_next) begin
      scratch_addr <= {1'b0, e2_lane, e2_k[5:1]};
      scratch_din <= '0;
    end else if (write_next) begin
      scratch_addr <= {1'b0, e6_lane, e6_k[5:1]};
      scratch_din <= write_data;
    end else begin
      scratch_addr <= '0;
      scratch_din <= '0;
    end
  end

endmodule
