// Detector sweep
module acq_detector
  import acq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // start: pulse while idle, inputs below sampled in the same cycle and held static until done
  input  logic                                 start,
  // abort: pulse, pipeline emptied at the edge ending it, grid requests low from the next cycle
  input  logic                                 abort,
  input  logic [NUM_SATS-1:0]                  sat_en,
  // sweep_count: {NC-1, NB-1, NA-1} as in SWEEP_COUNT
  input  logic [23:0]                          sweep_count,
  input  logic [NUM_SATS-1:0][PHASE_BITS-1:0]  base_phase,
  input  logic [NUM_SATS-1:0][PHASE_BITS-1:0]  step_a,
  input  logic [NUM_SATS-1:0][PHASE_BITS-1:0]  step_b,
  input  logic [NUM_SATS-1:0][PHASE_BITS-1:0]  step_c,

  // busy: high from the cycle after start up to and including the done cycle
  output logic                                 busy,
  // done: pulse in the first cycle in which the final peak list can be read
  output logic                                 done,

  // grid reads, straight from registers, zero when not reading
  output logic [NUM_SATS-1:0]                  grid_men,
  output logic [NUM_SATS-1:0]                  grid_ren,
  output logic [NUM_SATS-1:0][8:0]             grid_addr,
  // grid_rdata: wrapper read registers, valid after the second edge following a request
  input  logic [NUM_SATS-1:0][63:0]            grid_rdata,

  // peak_sel: {entry, word}, peak_rdata holds the word from the next cycle on
  input  logic [6:0]                           peak_sel,
  output logic [31:0]                          peak_rdata
);

  // Address register to total register
  localparam int STAGES = 6;
  localparam int GROUPS = 3;
  localparam int GROUP_SIZE = NUM_SATS / GROUPS;

  logic                                pipe_clk;
  logic [7:0]                          limit_a;
  logic [7:0]                          limit_b;
  logic [7:0]                          limit_c;
  logic                                gen_valid;
  logic [7:0]                          count_a;
  logic [7:0]                          count_b;
  logic [7:0]                          count_c;
  logic                                last_a;
  logic                                last_b;
  logic                                last_c;
  logic                                gen_last;
  logic                                advance_a;
  logic                                advance_b;
  logic                                advance_c;
  logic                                next_valid;
  logic [7:0]                          next_count_a;
  logic [7:0]                          next_count_b;
  logic [7:0]                          next_count_c;
  logic                                next_last_a;
  logic                                next_last_b;
  logic                                next_last_c;
  logic [NUM_SATS-1:0]                 sat_valid;
  logic [NUM_SATS-1:0]                 sat_last_a;
  logic [NUM_SATS-1:0]                 sat_last_b;
  logic [NUM_SATS-1:0]                 sat_last_c;
  logic [NUM_SATS-1:0]                 sat_advance_a;
  logic [NUM_SATS-1:0]                 sat_advance_b;
  logic [NUM_SATS-1:0]                 sat_advance_c;
  logic [NUM_SATS-1:0][10:0]           gen_phase;
  logic                                issue;
  logic [NUM_SATS-1:0]                 grid_read;
  logic [STAGES-1:0]                   stage_valid;
  logic [NUM_SATS-1:0][10:0]           address_phase;
  logic [23:0]                         address_index;
  logic [STAGES-1:1][23:0]             stage_index;
  logic [STAGES-1:1][NUM_SATS-1:0][10:0] stage_phase;
  logic [NUM_SATS-1:0][9:0]            selected;
  logic [NUM_SATS-1:0][9:0]            energy;
  logic [GROUPS-1:0][11:0]             partial;
  logic [13:0]                         total;

  assign limit_a = sweep_count[7:0];
  assign limit_b = sweep_count[15:8];
  assign limit_c = sweep_count[23:16];

  // Gate the pipeline outside a sweep
  assign busy = gen_valid || (|stage_valid) || done;

  acq_clock_gate u_cg_pipe (
    .clk         (clk),
    .enable      (start || busy),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  // Step the nested counters, a fastest
  assign gen_last = last_a && last_b && last_c;
  assign advance_a = gen_valid && !last_a;
  assign advance_b = gen_valid && last_a && !last_b;
  assign advance_c = gen_valid && last_a && last_b && !last_c;

  always_comb begin
    next_valid = gen_valid;
    next_count_a = count_a;
    next_count_b = count_b;
    next_count_c = count_c;
    next_last_a = last_a;
    next_last_b = last_b;
    next_last_c = last_c;
    if (start) begin
      next_valid = 1'b1;
      next_count_a = '0;
      next_count_b = '0;
      next_count_c = '0;
      next_last_a = (limit_a == 8'd0);
      next_last_b = (limit_b == 8'd0);
      next_last_c = (limit_c == 8'd0);
    end else begin
      if (abort || gen_last) begin
        next_valid = 1'b0;
      end
      if (advance_a) begin
        next_count_a = count_a + 8'd1;
        next_last_a = (count_a + 8'd1 == limit_a);
      end else if (advance_b || advance_c) begin
        next_count_a = '0;
        next_last_a = (limit_a == 8'd0);
      end
      if (advance_b) begin
        next_count_b = count_b + 8'd1;
        next_last_b = (count_b + 8'd1 == limit_b);
      end else if (advance_c) begin
        next_count_b = '0;
        next_last_b = (limit_b == 8'd0);
      end
      if (advance_c) begin
        next_count_c = count_c + 8'd1;
        next_last_c = (count_c + 8'd1 == limit_c);
      end
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_valid <= 1'b0;
      count_a <= '0;
      count_b <= '0;
      count_c <= '0;
      last_a <= 1'b0;
      last_b <= 1'b0;
      last_c <= 1'b0;
    end else begin
      gen_valid <= next_valid;
      count_a <= next_count_a;
      count_b <= next_count_b;
      count_c <= next_count_c;
      last_a <= next_last_a;
      last_b <= next_last_b;
      last_c <= next_last_c;
    end
  end

  // Copy the counter state for each phase generator. The row select of the
  // generators fans out to over 500 pins, so each generator takes its own copy.
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_valid <= '0;
      sat_last_a <= '0;
      sat_last_b <= '0;
      sat_last_c <= '0;
    end else begin
      sat_valid <= {NUM_SATS{next_valid}};
      sat_last_a <= {NUM_SATS{next_last_a}};
      sat_last_b <= {NUM_SATS{next_last_b}};
      sat_last_c <= {NUM_SATS{next_last_c}};
    end
  end

  assign sat_advance_a = sat_valid & ~sat_last_a;
  assign sat_advance_b = sat_valid & sat_last_a & ~sat_last_b;
  assign sat_advance_c = sat_valid & sat_last_a & sat_last_b & ~sat_last_c;

  // Generate the phase of every satellite
  for (genvar s = 0; s < NUM_SATS; s++) begin : g_phase
    acq_phasegen u_phasegen (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (sat_en[s]),
      .load       (start),
      .advance_a  (sat_advance_a[s]),
      .advance_b  (sat_advance_b[s]),
      .advance_c  (sat_advance_c[s]),
      .base_phase (base_phase[s]),
      .step_a     (step_a[s]),
      .step_b     (step_b[s]),
      .step_c     (step_c[s]),
      .phase      (gen_phase[s])
    );
  end

  // Load the address register, edge 0
  assign issue = gen_valid && !abort;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_read <= '0;
      address_phase <= '0;
    end else begin
      for (int s = 0; s < NUM_SATS; s++) begin
        grid_read[s] <= issue && sat_en[s];
        address_phase[s] <= (issue && sat_en[s]) ? gen_phase[s] : 11'd0;
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    address_index <= {count_c, count_b, count_a};
  end

  assign grid_men = grid_read;
  assign grid_ren = grid_read;

  always_comb begin
    for (int s = 0; s < NUM_SATS; s++) begin
      grid_addr[s] = address_phase[s][10:2];
    end
  end

  // Track valid hypotheses, edges 1 to 5
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (abort) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], gen_valid};
    end
  end

  // Carry phases and index to the peak list
  always_ff @(posedge pipe_clk) begin
    stage_index[1] <= address_index;
    stage_phase[1] <= address_phase;
    for (int k = 2; k < STAGES; k++) begin
      stage_index[k] <= stage_index[k-1];
      stage_phase[k] <= stage_phase[k-1];
    end
  end

  // Select the entry energy, edge 3
  always_comb begin
    for (int s = 0; s < NUM_SATS; s++) begin
      case (stage_phase[2][s][1:0])
        2'd0: selected[s] = grid_rdata[s][15:6];
        2'd1: selected[s] = grid_rdata[s][31:22];
        2'd2: selected[s] = grid_rdata[s][47:38];
        default: selected[s] = grid_rdata[s][63:54];
      endcase
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int s = 0; s < NUM_SATS; s++) begin
      energy[s] <= sat_en[s] ? selected[s] : 10'd0;
    end
  end

  // Add groups of four, edge 4
  always_ff @(posedge pipe_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      partial[g] <= 12'(energy[GROUP_SIZE*g]) + 12'(energy[GROUP_SIZE*g+1])
                  + 12'(energy[GROUP_SIZE*g+2]) + 12'(energy[GROUP_SIZE*g+3]);
    end
  end

  // Add the groups, edge 5. The total feeds the peak list's clock gate enables, so it is reset to keep
  // x off those gates in a netlist run from power-up.
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
    end else begin
      total <= 14'(partial[0]) + 14'(partial[1]) + 14'(partial[2]);
    end
  end

  // Signal done with the last insertion, edge 6
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= stage_valid[STAGES-1] && !stage_valid[STAGES-2] && !abort;
    end
  end

  acq_peaklist u_peaklist (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (start),
    .insert       (stage_valid[STAGES-1] && !abort),
    .insert_total (total),
    .insert_index (stage_index[STAGES-1]),
    .insert_phase (stage_phase[STAGES-1]),
    .peak_sel     (peak_sel),
    .peak_rdata   (peak_rdata)
  );

  // Check that every hypothesis reaches the peak list six edges after its address register
  logic [3:0]              latency_cycle;
  logic [STAGES-1:0][3:0] latency_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_cycle <= '0;
    end else begin
      latency_cycle <= latency_cycle + 4'd1;
    end
  end

  always_ff @(posedge pipe_clk) begin
    latency_tag[0] <= latency_cycle;
    for (int k = 1; k < STAGES; k++) begin
      latency_tag[k] <= latency_tag[k-1];
    end
  end

  // Start checking with the first reset, since the state before it is arbitrary
  bit reset_seen = 1'b0;

  always @(negedge rst_n) begin
    reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (reset_seen && stage_valid[STAGES-1] && !abort) begin
      assert (4'(latency_cycle - latency_tag[STAGES-1]) == 4'd6);
    end
  end

endmodule
