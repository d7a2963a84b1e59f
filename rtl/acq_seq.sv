// Operation sequencer
module acq_seq
  import acq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Commands from the register file, already validated
  input  logic                   cmd_valid,
  input  logic [3:0]             cmd,
  input  logic [4:0]             cfg_block,
  input  logic [3:0]             cfg_group,
  input  logic [LANES-1:0]       cfg_mask,
  input  logic [31:0]            doppler_base,
  input  logic [31:0]            doppler_step,
  input  logic                   regs_claim,
  input  logic                   peak_read,
  input  logic                   gain_write,
  input  logic                   bist_busy,

  // Unit answers
  input  logic                   capture_done,
  input  logic                   codegen_ready,
  input  logic                   replay_done,
  input  logic                   gridupd_done,
  input  logic                   clear_done,
  input  logic                   sweep_done,
  input  logic                   detector_busy,

  // Unit starts
  output logic                   capture_start,
  output logic                   codegen_start,
  output logic                   replay_start,
  output logic                   gridupd_start,
  output logic                   clear_start,
  output logic                   sweep_start,
  output logic                   abort_pulse,
  output logic [4:0]             block,
  output logic [3:0]             group,
  output logic [LANES-1:0]       lane_active,
  output logic [LANES-1:0][31:0] nco_word,

  // Status
  output logic [5:0]             busy,
  output logic [5:0]             done_pulse,
  output logic                   capture_aborted,
  output logic                   engine_idle,

  // Unit clock enables
  output logic                   en_capture,
  output logic                   en_replay,
  output logic                   en_codegen,
  output logic [LANES-1:0]       en_lane,
  output logic                   en_energy,
  output logic                   en_gridupd,
  output logic                   en_detector,
  output logic                   en_mbist
);

  localparam logic [3:0] CMD_CAPTURE = 4'd1;
  localparam logic [3:0] CMD_PASS = 4'd2;
  localparam logic [3:0] CMD_JOB = 4'd3;
  localparam logic [3:0] CMD_CLEAR = 4'd4;
  localparam logic [3:0] CMD_SWEEP = 4'd5;
  localparam logic [3:0] CMD_ABORT = 4'd15;
  localparam int ABORT_CYCLES = 3;

  typedef enum logic [3:0] {
    S_IDLE,
    S_CAPTURE,
    S_JOB_SELECT,
    S_PASS_SLEW,
    S_PASS_REPLAY,
    S_PASS_GRID,
    S_CLEAR,
    S_SWEEP,
    S_ABORT
  } state_t;

  typedef struct packed {
    logic capture;
    logic codegen;
    logic replay;
    logic grid;
    logic detector;
  } unit_enable_t;

  state_t       state;
  logic         job_mode;
  logic         ready_seen;
  logic [1:0]   abort_count;
  logic [4:0]   abort_busy;
  unit_enable_t abort_enable;
  unit_enable_t run_enable;
  logic [4:0]   run_busy;
  logic         running;
  logic         last_group;
  logic         last_block;
  logic [LANES-1:0] select_active;

  logic         nco_clk;
  logic         nco_shift_clk;
  logic         nco_active;
  logic         nco_start;
  logic         nco_shift;
  logic [6:0]   nco_bin;
  logic [6:0]   first_bin;
  logic         nco_high;
  logic [31:0]  nco_next;
  logic [16:0]  nco_low;

  // Lanes of a group that search one of the 36 bins
  function automatic logic [LANES-1:0] group_lanes(logic [3:0] group_index);
    logic [6:0] first;
    first = 7'(group_index) * 7'(LANES);
    for (int l = 0; l < LANES; l++) begin
      group_lanes[l] = (first + 7'(l)) < 7'(NUM_BINS);
    end
  endfunction

  assign running = (state != S_IDLE) && (state != S_ABORT);
  assign select_active = cfg_mask & group_lanes(group);
  assign last_group = (group == 4'(NUM_GROUPS - 1));
  assign last_block = (block == 5'd31);

  // Step through the operations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      job_mode <= 1'b0;
      ready_seen <= 1'b0;
      block <= '0;
      group <= '0;
      lane_active <= '0;
      capture_start <= 1'b0;
      codegen_start <= 1'b0;
      replay_start <= 1'b0;
      gridupd_start <= 1'b0;
      clear_start <= 1'b0;
      sweep_start <= 1'b0;
      abort_pulse <= 1'b0;
      abort_count <= '0;
      abort_busy <= '0;
      abort_enable <= '0;
      done_pulse <= '0;
      capture_aborted <= 1'b0;
    end else begin
      capture_start <= 1'b0;
      codegen_start <= 1'b0;
      replay_start <= 1'b0;
      gridupd_start <= 1'b0;
      clear_start <= 1'b0;
      sweep_start <= 1'b0;
      abort_pulse <= 1'b0;
      done_pulse <= '0;
      capture_aborted <= 1'b0;

      if (running && cmd_valid && cmd == CMD_ABORT) begin
        abort_pulse <= 1'b1;
        abort_count <= 2'(ABORT_CYCLES - 1);
        abort_busy <= run_busy;
        abort_enable <= run_enable;
        capture_aborted <= (state == S_CAPTURE);
        state <= S_ABORT;
      end else begin
        case (state)
          S_IDLE: begin
            if (cmd_valid) begin
              case (cmd)
                CMD_CAPTURE: begin
                  capture_start <= 1'b1;
                  state <= S_CAPTURE;
                end
                CMD_PASS: begin
                  job_mode <= 1'b0;
                  block <= cfg_block;
                  group <= cfg_group;
                  lane_active <= cfg_mask & group_lanes(cfg_group);
                  codegen_start <= 1'b1;
                  ready_seen <= 1'b0;
                  state <= S_PASS_SLEW;
                end
                CMD_JOB: begin
                  job_mode <= 1'b1;
                  block <= '0;
                  group <= '0;
                  state <= S_JOB_SELECT;
                end
                CMD_CLEAR: begin
                  clear_start <= 1'b1;
                  state <= S_CLEAR;
                end
                CMD_SWEEP: begin
                  sweep_start <= 1'b1;
                  state <= S_SWEEP;
                end
                default: begin
                end
              endcase
            end
          end

          S_CAPTURE: begin
            if (capture_done) begin
              done_pulse[0] <= 1'b1;
              state <= S_IDLE;
            end
          end

          // Skip groups without an active lane
          S_JOB_SELECT: begin
            if (select_active != '0) begin
              lane_active <= select_active;
              codegen_start <= 1'b1;
              ready_seen <= 1'b0;
              state <= S_PASS_SLEW;
            end else if (last_group && last_block) begin
              done_pulse[2] <= 1'b1;
              state <= S_IDLE;
            end else if (last_group) begin
              group <= '0;
              block <= block + 5'd1;
            end else begin
              group <= group + 4'd1;
            end
          end

          S_PASS_SLEW: begin
            if (codegen_ready) begin
              ready_seen <= 1'b1;
            end
            if ((codegen_ready || ready_seen) && !nco_active && !nco_start) begin
              replay_start <= 1'b1;
              state <= S_PASS_REPLAY;
            end
          end

          S_PASS_REPLAY: begin
            if (replay_done) begin
              gridupd_start <= 1'b1;
              state <= S_PASS_GRID;
            end
          end

          S_PASS_GRID: begin
            if (gridupd_done) begin
              if (!job_mode) begin
                done_pulse[1] <= 1'b1;
                state <= S_IDLE;
              end else if (last_group && last_block) begin
                done_pulse[2] <= 1'b1;
                state <= S_IDLE;
              end else begin
                if (last_group) begin
                  group <= '0;
                  block <= block + 5'd1;
                end else begin
                  group <= group + 4'd1;
                end
                state <= S_JOB_SELECT;
              end
            end
          end

          S_CLEAR: begin
            if (clear_done) begin
              done_pulse[3] <= 1'b1;
              state <= S_IDLE;
            end
          end

          S_SWEEP: begin
            if (sweep_done) begin
              done_pulse[4] <= 1'b1;
              state <= S_IDLE;
            end
          end

          // Keep the aborted units clocked while they empty
          S_ABORT: begin
            if (abort_count == '0) begin
              done_pulse[5] <= 1'b1;
              abort_busy <= '0;
              abort_enable <= '0;
              state <= S_IDLE;
            end else begin
              abort_count <= abort_count - 2'd1;
            end
          end

          default: begin
            state <= S_IDLE;
          end
        endcase
      end
    end
  end

  // Busy and unit enables of the running operation
  assign run_busy[0] = (state == S_CAPTURE);
  assign run_busy[1] = !job_mode && (state == S_PASS_SLEW || state == S_PASS_REPLAY || state == S_PASS_GRID);
  assign run_busy[2] = job_mode && (state == S_JOB_SELECT || state == S_PASS_SLEW || state == S_PASS_REPLAY || state == S_PASS_GRID);
  assign run_busy[3] = (state == S_CLEAR);
  assign run_busy[4] = (state == S_SWEEP);

  assign run_enable.capture = (state == S_CAPTURE);
  assign run_enable.codegen = (state == S_PASS_SLEW || state == S_PASS_REPLAY);
  assign run_enable.replay = (state == S_PASS_REPLAY);
  assign run_enable.grid = (state == S_PASS_GRID || state == S_CLEAR);
  assign run_enable.detector = (state == S_SWEEP);

  assign busy = {bist_busy, run_busy | abort_busy};

  // Offer the engine to the memory BIST only when nothing else claims it
  assign engine_idle = (state == S_IDLE) && !cmd_valid && !regs_claim && !bist_busy;

  assign en_capture = run_enable.capture || abort_enable.capture || gain_write;
  assign en_codegen = run_enable.codegen || abort_enable.codegen;
  assign en_replay = run_enable.replay || abort_enable.replay;
  assign en_energy = run_enable.replay || abort_enable.replay;
  assign en_lane = (run_enable.replay || abort_enable.replay) ? lane_active : '0;
  assign en_gridupd = run_enable.grid || abort_enable.grid;
  assign en_detector = run_enable.detector || abort_enable.detector || detector_busy || peak_read;
  assign en_mbist = bist_busy;

  // Form the group's NCO words during the code slew. Step through the bins
  // from DOPPLER_BASE and shift in the word of each bin of the group. Each
  // step takes two cycles, low half and then high half, to keep the adder
  // off the critical path. At most 40 bins take 80 cycles, and the code slew
  // never takes less than 129.
  assign nco_start = codegen_start;
  assign first_bin = 7'(group) * 7'(LANES);
  assign nco_shift = nco_active && !nco_high && (nco_bin >= first_bin);

  acq_clock_gate u_cg_nco (
    .clk         (clk),
    .enable      (nco_start || nco_active),
    .test_enable (scan_en),
    .gclk        (nco_clk)
  );

  always_ff @(posedge nco_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_active <= 1'b0;
      nco_high <= 1'b0;
      nco_bin <= '0;
      nco_next <= '0;
      nco_low <= '0;
    end else if (nco_start) begin
      nco_active <= 1'b1;
      nco_high <= 1'b0;
      nco_bin <= '0;
      nco_next <= doppler_base;
    end else if (!nco_high) begin
      nco_low <= {1'b0, nco_next[15:0]} + {1'b0, doppler_step[15:0]};
      nco_high <= 1'b1;
      if (nco_bin == first_bin + 7'(LANES - 1) || state != S_PASS_SLEW) begin
        nco_active <= 1'b0;
      end
    end else begin
      nco_next <= {nco_next[31:16] + doppler_step[31:16] + 16'(nco_low[16]), nco_low[15:0]};
      nco_bin <= nco_bin + 7'd1;
      nco_high <= 1'b0;
    end
  end

  acq_clock_gate u_cg_nco_shift (
    .clk         (clk),
    .enable      (nco_shift),
    .test_enable (scan_en),
    .gclk        (nco_shift_clk)
  );

  always_ff @(posedge nco_shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_word <= '0;
    end else begin
      nco_word[LANES-1] <= nco_next;
      for (int l = 0; l < LANES - 1; l++) begin
        nco_word[l] <= nco_word[l + 1];
      end
    end
  end

endmodule
