// Grid update and clear
module acq_gridupd
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // start: pulse, update after a pass, inputs below sampled in the same cycle
  input  logic        start,
  // clear_start: pulse, zero all grids
  input  logic        clear_start,
  input  logic        abort,
  input  logic [3:0]  group,
  input  logic [4:0]  block,
  input  logic [3:0]  slot,
  input  logic [LANES-1:0] lane_active,
  input  logic [3:0]  grid_shift,

  // scratch reads
  output logic        scratch_men,
  output logic        scratch_ren,
  output logic [8:0]  scratch_addr,
  input  logic [31:0] scratch_rdata,

  // grid memories
  output logic [NUM_SATS-1:0] grid_men,
  output logic [NUM_SATS-1:0] grid_wen,
  output logic [NUM_SATS-1:0] grid_ren,
  output logic [NUM_SATS-1:0][8:0] grid_addr,
  output logic [NUM_SATS-1:0][63:0] grid_din,
  input  logic [NUM_SATS-1:0][63:0] grid_rdata,

  // done: pulse 32 x (active lanes) + 8 cycles after start
  output logic        done,
  // clear_done: pulse 514 cycles after clear_start
  output logic        clear_done,
  // grid_sat: pulse per clamped lane energy
  output logic        grid_sat
);

  localparam int LANE_BITS = 3;

  typedef struct packed {
    logic [3:0]           word;
    logic [LANE_BITS-1:0] lane;
    logic                 half;
    logic                 first;
    logic                 last;
  } tag_t;

  typedef struct packed {
    logic [3:0]           word;
    logic [LANE_BITS-1:0] lane;
    logic                 half;
    logic                 first;
  } item_t;

  // Pass settings
  logic [NUM_SATS-1:0]  slot_select;
  logic [4:0]           block_q;
  logic                 replace_all;
  logic [5:0]           bin_base;
  logic [LANES-1:0]     active;
  logic [LANES-1:0]     lowest_active;
  logic                 settings_clk;

  // Scratch read walk
  logic                 issuing;
  item_t                item;
  logic [LANES-1:0]     rest;
  logic [LANES-1:0]     lowest_rest;
  tag_t                 tag0;
  tag_t                 tag1;
  tag_t                 tag2;
  logic [2:0]           tag_valid;

  // Energies and best lanes
  logic                 c1_valid;
  tag_t                 c1_tag;
  logic [31:0]          c1_sums;
  logic                 c2_valid;
  tag_t                 c2_tag;
  logic [9:0]           c2_energy [2];
  logic [15:0]          shifted   [2];
  logic [1:0]           clamp;
  logic [9:0]           best_energy [4];
  logic [5:0]           best_bin    [4];
  logic [9:0]           next_energy [4];
  logic [5:0]           next_bin    [4];
  logic [5:0]           c2_bin;
  logic                 result_valid;
  logic [3:0]           result_word;
  logic [63:0]          result;
  logic                 c1_clk;
  logic                 c2_clk;
  logic                 best_clk;
  logic                 result_clk;

  // Grid read, merge and write
  logic [2:0]           grid_stage;
  logic [63:0]          grid_word;
  logic [63:0]          grid_picked;
  logic [63:0]          merged;
  logic                 grid_read_next;
  logic                 grid_clk;

  // Requests
  logic                 clearing;
  logic [9:0]           clear_count;
  logic                 final_write;
  logic                 request_men;
  logic [NUM_SATS-1:0]  request_wen;
  logic [NUM_SATS-1:0]  request_ren;
  logic [NUM_SATS-1:0]  select_next;
  logic [NUM_SATS-1:0]  request_select;
  logic [8:0]           request_addr;
  logic [63:0]          request_din;
  logic                 request_next;
  logic                 request_clk;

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

  // Latch the pass settings
  acq_clock_gate u_cg_settings (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_select <= '0;
      block_q <= '0;
      replace_all <= 1'b0;
      bin_base <= '0;
      active <= '0;
    end else begin
      slot_select <= NUM_SATS'(1) << slot;
      block_q <= block;
      replace_all <= (group == '0);
      bin_base <= 6'(group * LANES);
      active <= lane_active;
    end
  end

  assign lowest_active = lowest(lane_active);
  assign lowest_rest = lowest(rest);

  // Walk words, then active lanes, then the two halves of a lane's four sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      item <= '0;
      rest <= '0;
    end else if (abort) begin
      issuing <= 1'b0;
    end else if (start) begin
      issuing <= (lane_active != '0);
      item.word <= '0;
      item.lane <= encode(lowest_active);
      item.half <= 1'b0;
      item.first <= 1'b1;
      rest <= lane_active & ~lowest_active;
    end else if (issuing) begin
      item.half <= !item.half;
      if (item.half) begin
        if (rest != '0) begin
          item.lane <= encode(lowest_rest);
          item.first <= 1'b0;
          rest <= rest & ~lowest_rest;
        end else begin
          issuing <= (item.word != 4'd15);
          item.word <= item.word + 4'd1;
          item.lane <= encode(lowest(active));
          item.first <= 1'b1;
          rest <= active & ~lowest(active);
        end
      end
    end
  end

  // Request scratch word l*32 + 2w + h
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch_men <= 1'b0;
      scratch_ren <= 1'b0;
      scratch_addr <= '0;
      tag_valid <= '0;
      tag0 <= '0;
      tag1 <= '0;
      tag2 <= '0;
    end else begin
      scratch_men <= issuing && !abort;
      scratch_ren <= issuing && !abort;
      scratch_addr <= (issuing && !abort) ? {1'b0, item.lane, item.word, item.half} : '0;
      tag_valid <= abort ? '0 : {tag_valid[1:0], issuing};
      tag0 <= '{word: item.word,
                lane: item.lane,
                half: item.half,
                first: item.first,
                last: item.half && rest == '0};
      tag1 <= tag0;
      tag2 <= tag1;
    end
  end

  // Take the scratch word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      result_valid <= 1'b0;
      grid_sat <= 1'b0;
    end else if (abort) begin
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      result_valid <= 1'b0;
      grid_sat <= 1'b0;
    end else begin
      c1_valid <= tag_valid[2];
      c2_valid <= c1_valid;
      result_valid <= c2_valid && c2_tag.last;
      grid_sat <= c1_valid && (clamp != '0);
    end
  end

  acq_clock_gate u_cg_c1 (
    .clk         (clk),
    .enable      (tag_valid[2]),
    .test_enable (scan_en),
    .gclk        (c1_clk)
  );

  always_ff @(posedge c1_clk) begin
    c1_tag <= tag2;
    c1_sums <= scratch_rdata;
  end

  // Scale the two sums to 10 bits
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      shifted[e] = c1_sums[16*e +: 16] >> grid_shift;
      clamp[e] = (shifted[e][15:10] != '0);
    end
  end

  acq_clock_gate u_cg_c2 (
    .clk         (clk),
    .enable      (c1_valid),
    .test_enable (scan_en),
    .gclk        (c2_clk)
  );

  always_ff @(posedge c2_clk) begin
    c2_tag <= c1_tag;
    for (int e = 0; e < 2; e++) begin
      c2_energy[e] <= clamp[e] ? 10'd1023 : shifted[e][9:0];
    end
  end

  // Keep the best lane per entry, the first lane wins a tie
  assign c2_bin = bin_base + 6'(c2_tag.lane);

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      next_energy[e] = best_energy[e];
      next_bin[e] = best_bin[e];
      if (e / 2 == int'(c2_tag.half)) begin
        if (c2_tag.first || c2_energy[e % 2] > best_energy[e]) begin
          next_energy[e] = c2_energy[e % 2];
          next_bin[e] = c2_bin;
        end
      end
    end
  end

  acq_clock_gate u_cg_best (
    .clk         (clk),
    .enable      (c2_valid),
    .test_enable (scan_en),
    .gclk        (best_clk)
  );

  always_ff @(posedge best_clk) begin
    for (int e = 0; e < 4; e++) begin
      best_energy[e] <= next_energy[e];
      best_bin[e] <= next_bin[e];
    end
  end

  acq_clock_gate u_cg_result (
    .clk         (clk),
    .enable      (c2_valid && c2_tag.last),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_word <= c2_tag.word;
    for (int e = 0; e < 4; e++) begin
      result[16*e +: 16] <= {next_energy[e], next_bin[e]};
    end
  end

  // Read the stored grid word when the last lane of a word is requested
  assign grid_read_next = tag_valid[0] && tag0.last && !replace_all && !abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_stage <= '0;
    end else if (abort) begin
      grid_stage <= '0;
    end else begin
      grid_stage <= {grid_stage[1:0], grid_read_next};
    end
  end

  always_comb begin
    grid_picked = '0;
    for (int s = 0; s < NUM_SATS; s++) begin
      if (slot_select[s]) begin
        grid_picked = grid_picked | grid_rdata[s];
      end
    end
  end

  acq_clock_gate u_cg_grid (
    .clk         (clk),
    .enable      (grid_stage[2]),
    .test_enable (scan_en),
    .gclk        (grid_clk)
  );

  always_ff @(posedge grid_clk) begin
    grid_word <= grid_picked;
  end

  // Replace an entry only with a strictly larger energy after group 0
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      if (replace_all || result[16*e+6 +: 10] > grid_word[16*e+6 +: 10]) begin
        merged[16*e +: 16] = result[16*e +: 16];
      end else begin
        merged[16*e +: 16] = grid_word[16*e +: 16];
      end
    end
  end

  // Walk the clear and time the done pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_count <= '0;
      clear_done <= 1'b0;
      final_write <= 1'b0;
      done <= 1'b0;
    end else if (abort) begin
      clearing <= 1'b0;
      clear_done <= 1'b0;
      final_write <= 1'b0;
      done <= 1'b0;
    end else begin
      clear_done <= clearing && clear_count == 10'd512;
      if (clear_start) begin
        clearing <= 1'b1;
        clear_count <= '0;
      end else if (clearing) begin
        clear_count <= clear_count + 10'd1;
        if (clear_count == 10'd512) begin
          clearing <= 1'b0;
        end
      end
      final_write <= (result_valid && result_word == 4'd15) || (start && lane_active == '0);
      done <= final_write;
    end
  end

  // Register the grid request. The read of word w comes one cycle after its
  // last scratch read and the write five cycles after that, so reads and
  // writes of the grid always fall on cycles of opposite parity.
  assign request_next = grid_read_next || result_valid || (clearing && clear_count < 10'd512);

  // Register the enables of each grid apart. One enable register for all
  // twelve grids spanned the east half of the die and missed the clock at
  // the far memories.
  assign select_next = clearing ? '1 : slot_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_men <= 1'b0;
      request_wen <= '0;
      request_ren <= '0;
      request_select <= '0;
    end else if (abort) begin
      request_men <= 1'b0;
      request_wen <= '0;
      request_ren <= '0;
      request_select <= '0;
    end else begin
      request_men <= request_next;
      request_wen <= (request_next && !grid_read_next) ? select_next : '0;
      request_ren <= grid_read_next ? select_next : '0;
      request_select <= request_next ? select_next : '0;
    end
  end

  acq_clock_gate u_cg_request (
    .clk         (clk),
    .enable      (request_next || request_men),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_addr <= '0;
      request_din <= '0;
    end else if (grid_read_next) begin
      request_addr <= {block_q, tag0.word};
      request_din <= '0;
    end else if (result_valid) begin
      request_addr <= {block_q, result_word};
      request_din <= merged;
    end else if (clearing && clear_count < 10'd512) begin
      request_addr <= clear_count[8:0];
      request_din <= '0;
    end else begin
      request_addr <= '0;
      request_din <= '0;
    end
  end

  // Fan the request out to the selected grids
  for (genvar s = 0; s < NUM_SATS; s++) begin : gen_grid
    assign grid_men[s] = request_select[s];
    assign grid_wen[s] = request_wen[s];
    assign grid_ren[s] = request_ren[s];
    assign grid_addr[s] = request_select[s] ? request_addr : '0;
    assign grid_din[s] = request_select[s] ? request_din : '0;
  end

endmodule
