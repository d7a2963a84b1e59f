// Doppler lane
module acq_lane
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // pass_start: pulse before the first sample of a pass, clears the NCO
  input  logic        pass_start,
  // nco_word: static from pass_start to the end of the pass
  input  logic [31:0] nco_word,

  // replayed sample in cycle R, in the correlators at the edge that starts R+5
  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic [1:0]  sample_i,
  input  logic [1:0]  sample_q,

  // code taps, taken for sample n in cycle R+3
  input  logic [NUM_CORR-1:0] taps,

  // readout: select in cycle X, correlator value in readout_i/q in cycle X+3
  input  logic [5:0]  readout_sel,
  input  logic        readout_valid,
  output logic [16:0] readout_i,
  output logic [16:0] readout_q
);

  localparam int GROUPS = NUM_CORR / 8;

  typedef logic signed [4:0] value_t;

  logic        in_valid;
  logic        in_first;
  logic [1:0]  in_i;
  logic [1:0]  in_q;
  logic        mid_valid;
  logic        mid_first;
  logic [1:0]  mid_i;
  logic [1:0]  mid_q;
  logic        wipe_valid;
  logic        wipe_first;
  logic [4:0]  wipe_i;
  logic [4:0]  wipe_q;
  logic        array_valid;
  logic        flush_valid;
  logic [15:0] phase_low;
  logic        phase_carry;
  logic [15:0] phase_high;
  logic [16:0] phase_low_sum;
  value_t      value_i;
  value_t      value_q;
  value_t      cosine;
  value_t      sine;
  value_t      wiped_i;
  value_t      wiped_q;
  logic        input_clk;
  logic        low_clk;
  logic        high_clk;

  logic        select_valid;
  logic        group_valid;
  logic [5:0]  select;
  logic [2:0]  group_select;
  logic        select_clk;
  logic        out_clk;

  logic [GROUPS-1:0] array_clk;
  logic [GROUPS-1:0] corr_clk;
  logic [GROUPS-1:0] read_clk;
  logic [16:0]       group_i [GROUPS];
  logic [16:0]       group_q [GROUPS];
  logic [16:0]       acc_i   [NUM_CORR];
  logic [16:0]       acc_q   [NUM_CORR];

  // Advance the valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      mid_valid <= 1'b0;
      wipe_valid <= 1'b0;
      array_valid <= 1'b0;
      flush_valid <= 1'b0;
      select_valid <= 1'b0;
      group_valid <= 1'b0;
    end else if (pass_start) begin
      in_valid <= 1'b0;
      mid_valid <= 1'b0;
      wipe_valid <= 1'b0;
      array_valid <= 1'b0;
      flush_valid <= 1'b0;
      select_valid <= 1'b0;
      group_valid <= 1'b0;
    end else begin
      in_valid <= sample_valid;
      mid_valid <= in_valid;
      wipe_valid <= mid_valid;
      array_valid <= wipe_valid;
      flush_valid <= array_valid && !wipe_valid;
      select_valid <= readout_valid;
      group_valid <= select_valid;
    end
  end

  // Capture the replayed sample
  acq_clock_gate u_cg_input (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_first <= sample_first;
    in_i <= sample_i;
    in_q <= sample_q;
  end

  // Add the low half of the NCO word
  acq_clock_gate u_cg_low (
    .clk         (clk),
    .enable      (in_valid || pass_start),
    .test_enable (scan_en),
    .gclk        (low_clk)
  );

  assign phase_low_sum = {1'b0, phase_low} + {1'b0, nco_word[15:0]};

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_low <= '0;
      phase_carry <= 1'b0;
    end else if (pass_start) begin
      phase_low <= '0;
      phase_carry <= 1'b0;
    end else begin
      phase_low <= phase_low_sum[15:0];
      phase_carry <= phase_low_sum[16];
    end
  end

  always_ff @(posedge low_clk) begin
    mid_first <= in_first;
    mid_i <= in_i;
    mid_q <= in_q;
  end

  // Add the high half one stage later, with the low half's carry of the same
  // sample, so phase_high holds th(n)[31:16] while sample n is in mid
  acq_clock_gate u_cg_high (
    .clk         (clk),
    .enable      (mid_valid || pass_start),
    .test_enable (scan_en),
    .gclk        (high_clk)
  );

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_high <= '0;
    end else if (pass_start) begin
      phase_high <= '0;
    end else begin
      phase_high <= phase_high + nco_word[31:16] + {15'd0, phase_carry};
    end
  end

  // Look up the carrier
  always_comb begin
    case (phase_high[15:13])
      3'd0: {cosine, sine} = {5'sd2, 5'sd1};
      3'd1: {cosine, sine} = {5'sd1, 5'sd2};
      3'd2: {cosine, sine} = {-5'sd1, 5'sd2};
      3'd3: {cosine, sine} = {-5'sd2, 5'sd1};
      3'd4: {cosine, sine} = {-5'sd2, -5'sd1};
      3'd5: {cosine, sine} = {-5'sd1, -5'sd2};
      3'd6: {cosine, sine} = {5'sd1, -5'sd2};
      default: {cosine, sine} = {5'sd2, -5'sd1};
    endcase
  end

  // Wipe off the carrier
  assign value_i = mid_i[1] ? (mid_i[0] ? -5'sd3 : -5'sd1) : (mid_i[0] ? 5'sd3 : 5'sd1);
  assign value_q = mid_q[1] ? (mid_q[0] ? -5'sd3 : -5'sd1) : (mid_q[0] ? 5'sd3 : 5'sd1);
  assign wiped_i = value_i * cosine + value_q * sine;
  assign wiped_q = value_q * cosine - value_i * sine;

  always_ff @(posedge high_clk) begin
    wipe_first <= mid_first;
    wipe_i <= wiped_i;
    wipe_q <= wiped_q;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group

    logic        array_first;
    logic [4:0]  array_i;
    logic [4:0]  array_q;
    logic [7:0]  array_taps;
    logic [16:0] read_i;
    logic [16:0] read_q;

    // Copy the wiped sample and the taps into the group, then a zero sample
    // that folds the correlators' last carries
    acq_clock_gate u_cg_array (
      .clk         (clk),
      .enable      (wipe_valid || array_valid),
      .test_enable (scan_en),
      .gclk        (array_clk[g])
    );

    always_ff @(posedge array_clk[g]) begin
      array_first <= wipe_valid && wipe_first;
      array_i <= wipe_valid ? wipe_i : 5'd0;
      array_q <= wipe_valid ? wipe_q : 5'd0;
      array_taps <= taps[8*g +: 8];
    end

    // Accumulate
    acq_clock_gate u_cg_corr (
      .clk         (clk),
      .enable      (array_valid || flush_valid),
      .test_enable (scan_en),
      .gclk        (corr_clk[g])
    );

    for (genvar k = 0; k < 8; k++) begin : gen_corr
      acq_correlator u_corr (
        .clk     (corr_clk[g]),
        .scan_en (scan_en),
        .first   (array_first),
        .wiped_i (array_i),
        .wiped_q (array_q),
        .code    (array_taps[k]),
        .acc_i   (acc_i[8*g + k]),
        .acc_q   (acc_q[8*g + k])
      );
    end

    // Select within the group
    acq_clock_gate u_cg_read (
      .clk         (clk),
      .enable      (select_valid && (select[5:3] == 3'(g))),
      .test_enable (scan_en),
      .gclk        (read_clk[g])
    );

    always_ff @(posedge read_clk[g]) begin
      read_i <= acc_i[8*g + int'(select[2:0])];
      read_q <= acc_q[8*g + int'(select[2:0])];
    end

    assign group_i[g] = read_i;
    assign group_q[g] = read_q;

  end

  // Register the readout select
  acq_clock_gate u_cg_select (
    .clk         (clk),
    .enable      (readout_valid || select_valid),
    .test_enable (scan_en),
    .gclk        (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select <= readout_sel;
    group_select <= select[5:3];
  end

  // Select the group
  acq_clock_gate u_cg_out (
    .clk         (clk),
    .enable      (group_valid),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    readout_i <= group_i[group_select];
    readout_q <= group_q[group_select];
  end

endmodule
