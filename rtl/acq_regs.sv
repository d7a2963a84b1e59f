// Register file
module acq_regs
  import acq_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Bridge
  input  logic                            req,
  input  logic                            write,
  input  logic [11:2]                     addr,
  input  logic [31:0]                     wdata,
  output logic                            done,
  output logic [31:0]                     rdata,
  output logic                            err,

  // Sequencer
  output logic                            cmd_valid,
  output logic [3:0]                      cmd,
  output logic                            regs_claim,
  output logic                            peak_read,
  input  logic [5:0]                      busy,
  input  logic [5:0]                      done_pulse,
  input  logic                            capture_aborted,
  input  logic [4:0]                      current_block,

  // Memory BIST
  input  logic                            bist_refused_pulse,
  input  logic                            bist_done_pulse,
  input  logic                            bist_fail_status,

  // Unit status
  input  logic                            scratch_sat,
  input  logic                            grid_sat,
  input  logic [5:0]                      capture_gain,

  // Configuration
  output logic [3:0]                      burst_ms,
  output logic                            agc_enable,
  output logic [11:0]                     agc_high,
  output logic [11:0]                     agc_low,
  output logic                            gain_write,
  output logic [5:0]                      gain_value,
  output logic [5:0]                      prn,
  output logic [31:0]                     doppler_base,
  output logic [31:0]                     doppler_step,
  output logic [4:0]                      cfg_block,
  output logic [3:0]                      cfg_group,
  output logic [LANES-1:0]                cfg_mask,
  output logic [3:0]                      cfg_slot,
  output logic [4:0]                      energy_shift,
  output logic [3:0]                      grid_shift,
  output logic [NUM_SATS-1:0]             sat_en,
  output logic [23:0]                     sweep_count,
  output logic [NUM_SATS-1:0][PHASE_BITS-1:0] base_phase,
  output logic [NUM_SATS-1:0][PHASE_BITS-1:0] step_a,
  output logic [NUM_SATS-1:0][PHASE_BITS-1:0] step_b,
  output logic [NUM_SATS-1:0][PHASE_BITS-1:0] step_c,
  output logic [3:0]                      captured_ms,

  // Peak list
  output logic [6:0]                      peak_sel,
  input  logic [31:0]                     peak_rdata,

  // Indirect memory access
  output logic [MEMORIES-1:0]             mem_men,
  output logic [MEMORIES-1:0]             mem_wen,
  output logic [MEMORIES-1:0]             mem_ren,
  output logic [8:0]                      mem_addr,
  output logic [63:0]                     mem_din,
  input  logic [63:0]                     cap_rdata,
  input  logic [31:0]                     scratch_rdata,
  input  logic [NUM_SATS-1:0][63:0]       grid_rdata,

  output logic                            irq_pending
);

  // Word addresses
  localparam logic [9:0] A_ID = 10'h000;
  localparam logic [9:0] A_CONFIG = 10'h001;
  localparam logic [9:0] A_STATUS = 10'h002;
  localparam logic [9:0] A_COMMAND = 10'h003;
  localparam logic [9:0] A_IRQ_STATUS = 10'h004;
  localparam logic [9:0] A_IRQ_ENABLE = 10'h005;
  localparam logic [9:0] A_CAPTURE_CFG = 10'h008;
  localparam logic [9:0] A_AGC_CFG = 10'h009;
  localparam logic [9:0] A_PRN = 10'h00A;
  localparam logic [9:0] A_DOPPLER_BASE = 10'h00B;
  localparam logic [9:0] A_DOPPLER_STEP = 10'h00C;
  localparam logic [9:0] A_PASS_CFG = 10'h00D;
  localparam logic [9:0] A_SHIFT_CFG = 10'h00E;
  localparam logic [9:0] A_SAT_EN = 10'h00F;
  localparam logic [9:0] A_SWEEP_COUNT = 10'h010;
  localparam logic [9:0] A_MEM_ADDR = 10'h014;
  localparam logic [9:0] A_MEM_WDATA_LO = 10'h015;
  localparam logic [9:0] A_MEM_WDATA_HI = 10'h016;
  localparam logic [9:0] A_MEM_CMD = 10'h017;
  localparam logic [9:0] A_MEM_RDATA_LO = 10'h018;
  localparam logic [9:0] A_MEM_RDATA_HI = 10'h019;

  localparam logic [31:0] ID_VALUE = 32'h5741_4351;
  localparam logic [31:0] CMD_ABORT_VALUE = 32'd15;
  localparam logic [3:0] CMD_PASS = 4'd2;
  localparam logic [3:0] CMD_JOB = 4'd3;

  // Gated register groups
  localparam int G_CAPTURE = 0;
  localparam int G_AGC = 1;
  localparam int G_PRN = 2;
  localparam int G_DOPPLER_BASE = 3;
  localparam int G_DOPPLER_STEP = 4;
  localparam int G_PASS = 5;
  localparam int G_SHIFT = 6;
  localparam int G_SAT_EN = 7;
  localparam int G_SWEEP = 8;
  localparam int G_MEM_ADDR = 9;
  localparam int G_WDATA_LO = 10;
  localparam int G_WDATA_HI = 11;
  localparam int G_RDATA = 12;
  localparam int G_RESPONSE = 13;
  localparam int G_DECODE = 14;
  localparam int G_RSELECT = 15;
  localparam int GROUPS = 16;

  typedef enum logic [3:0] {
    R_IDLE,
    R_DECODE,
    R_EXECUTE,
    R_PEAK,
    R_MEM_REQUEST,
    R_MEM_MACRO,
    R_MEM_WAIT,
    R_MEM_DATA,
    R_MEM_SELECT
  } regs_state_t;

  regs_state_t                state;
  logic [GROUPS-1:0]          group_enable;
  logic [GROUPS-1:0]          group_clk;
  logic [NUM_SATS*4-1:0]      phase_enable;
  logic [NUM_SATS*4-1:0]      phase_clk;

  logic                       busy_any;
  logic                       is_phase;
  logic                       is_peak;
  logic [3:0]                 phase_sat;
  logic [1:0]                 phase_kind;
  logic                       exempt;
  logic                       value_bad;
  logic                       needs_burst;
  logic                       exempt_q;
  logic                       value_bad_q;
  logic                       needs_burst_q;
  logic                       is_phase_q;
  logic [31:0]                read_q;
  logic [PHASE_BITS-1:0]      phase_value;
  logic [PHASE_BITS-1:0]      phase_q;
  logic                       phase_select_enable;
  logic                       phase_select_clk;
  logic [NUM_SATS*4-1:0]      phase_select;
  logic                       refuse;
  logic                       apply;
  logic [31:0]                read_value;
  logic [LANES-1:0]           wdata_mask;
  logic                       command_ok;

  logic [7:0]                 irq_status;
  logic [7:0]                 irq_enable;
  logic                       clamp_pulse;
  logic                       scratch_sat_flag;
  logic                       grid_sat_flag;
  logic                       bist_refused_flag;
  logic                       burst_loaded;
  logic                       bist_seen;

  logic [8:0]                 mem_word;
  logic [4:0]                 mem_select;
  logic [31:0]                mem_wdata_lo;
  logic [31:0]                mem_wdata_hi;
  logic [63:0]                mem_rdata;
  logic [63:0]                west_value;
  logic [63:0]                north_value;
  logic [63:0]                south_value;
  logic [63:0]                west_q;
  logic [63:0]                north_q;
  logic [63:0]                south_q;
  logic [1:0]                 side_q;
  logic                       mem_is_write;
  logic                       mem_request;

  // Lanes of a group that search one of the 36 bins
  function automatic logic [LANES-1:0] group_lanes(logic [3:0] group_index);
    logic [6:0] first;
    first = 7'(group_index) * 7'(LANES);
    for (int l = 0; l < LANES; l++) begin
      group_lanes[l] = (first + 7'(l)) < 7'(NUM_BINS);
    end
  endfunction

  // Decode the held request
  assign busy_any = |busy;
  assign is_phase = (addr[11:8] == 4'h1) && (addr[7:4] < 4'(NUM_SATS));
  assign is_peak = (addr[11:9] == 3'b001);
  assign phase_sat = addr[7:4];
  assign phase_kind = addr[3:2];
  assign wdata_mask = wdata[16 +: LANES];

  // Check the written value
  always_comb begin
    value_bad = 1'b0;
    needs_burst = 1'b0;
    command_ok = 1'b0;
    case (addr)
      A_COMMAND: begin
        command_ok = (wdata >= 32'd1 && wdata <= 32'd5) || wdata == CMD_ABORT_VALUE;
        value_bad = !command_ok;
        needs_burst = (wdata[3:0] == CMD_PASS || wdata[3:0] == CMD_JOB);
      end
      A_CAPTURE_CFG: begin
        value_bad = (wdata[3:0] == 4'd0) || (wdata[3:0] > 4'd8);
      end
      A_PRN: begin
        value_bad = (wdata[5:0] == 6'd0) || (wdata[5:0] > 6'd32);
      end
      A_PASS_CFG: begin
        value_bad = (wdata[11:8] >= 4'(NUM_GROUPS)) || (wdata[27:24] > 4'(NUM_SATS - 1))
                 || ((wdata_mask & group_lanes(wdata[11:8])) == '0);
      end
      A_MEM_ADDR: begin
        value_bad = (wdata[20:16] >= 5'(MEMORIES));
      end
      A_MEM_CMD: begin
        value_bad = (wdata != 32'd1) && (wdata != 32'd2);
      end
      default: begin
        value_bad = is_phase && (wdata[PHASE_BITS-1:0] >= PHASE_MOD);
      end
    endcase
  end

  // Allow only the listed writes while an operation runs
  assign exempt = (addr == A_STATUS) || (addr == A_IRQ_STATUS) || (addr == A_IRQ_ENABLE)
               || (addr == A_COMMAND && wdata == CMD_ABORT_VALUE);
  assign refuse = write && ((busy_any && !exempt_q) || value_bad_q || (needs_burst_q && !burst_loaded));

  // Register the decode and the read words one cycle ahead. The readback of
  // the 48 detector phase registers spreads across the detector, so its
  // select is decoded to one flag per register in the cycle the request
  // arrives. Each flag then sits beside its register, and only the AND-OR
  // of the selected register crosses to the answer.
  assign phase_select_enable = (state == R_IDLE) && req;

  acq_clock_gate u_cg_phase_select (
    .clk         (clk),
    .enable      (phase_select_enable),
    .test_enable (scan_en),
    .gclk        (phase_select_clk)
  );

  always_ff @(posedge phase_select_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_select <= '0;
    end else begin
      for (int s = 0; s < NUM_SATS; s++) begin
        for (int k = 0; k < 4; k++) begin
          phase_select[4*s+k] <= is_phase && phase_sat == 4'(s) && phase_kind == 2'(k);
        end
      end
    end
  end

  always_ff @(posedge group_clk[G_DECODE] or negedge rst_n) begin
    if (!rst_n) begin
      exempt_q <= 1'b0;
      value_bad_q <= 1'b0;
      needs_burst_q <= 1'b0;
      is_phase_q <= 1'b0;
      read_q <= '0;
      phase_q <= '0;
    end else begin
      exempt_q <= exempt;
      value_bad_q <= value_bad;
      needs_burst_q <= needs_burst;
      is_phase_q <= is_phase;
      read_q <= read_value;
      phase_q <= phase_value;
    end
  end
  assign apply = (state == R_EXECUTE) && write && !refuse;

  // Step through one access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= R_IDLE;
      done <= 1'b0;
      err <= 1'b0;
      cmd_valid <= 1'b0;
      cmd <= '0;
      gain_write <= 1'b0;
    end else begin
      done <= 1'b0;
      cmd_valid <= 1'b0;
      gain_write <= 1'b0;
      case (state)
        R_IDLE: begin
          if (req) begin
            state <= R_DECODE;
          end
        end
        R_DECODE: begin
          state <= R_EXECUTE;
        end
        R_EXECUTE: begin
          err <= refuse;
          if (apply && addr == A_COMMAND) begin
            cmd_valid <= 1'b1;
            cmd <= wdata[3:0];
          end
          if (apply && addr == A_CAPTURE_CFG) begin
            gain_write <= 1'b1;
          end
          if (apply && addr == A_MEM_CMD) begin
            state <= R_MEM_REQUEST;
          end else if (!write && is_peak) begin
            state <= R_PEAK;
          end else begin
            done <= 1'b1;
            state <= R_IDLE;
          end
        end
        R_PEAK: begin
          done <= 1'b1;
          state <= R_IDLE;
        end
        R_MEM_REQUEST: begin
          state <= R_MEM_MACRO;
        end
        // Wait for the capture macro, whose register takes the word at the
        // second edge after the read
        R_MEM_MACRO: begin
          state <= R_MEM_WAIT;
        end
        R_MEM_WAIT: begin
          state <= R_MEM_DATA;
        end
        R_MEM_DATA: begin
          state <= R_MEM_SELECT;
        end
        R_MEM_SELECT: begin
          done <= 1'b1;
          state <= R_IDLE;
        end
        default: begin
          state <= R_IDLE;
        end
      endcase
    end
  end

  // Keep the BIST request away from a command or an indirect access
  assign regs_claim = (state == R_EXECUTE && write && (addr == A_COMMAND || addr == A_MEM_CMD))
                   || cmd_valid || state == R_MEM_REQUEST || state == R_MEM_MACRO || state == R_MEM_WAIT
                   || state == R_MEM_DATA || state == R_MEM_SELECT;

  // Read the peak list through its registered mux
  assign peak_sel = addr[8:2];
  assign peak_read = (state == R_EXECUTE) && !write && is_peak;
  assign gain_value = wdata[13:8];

  // Clock each register group only when it is written
  always_comb begin
    group_enable = '0;
    group_enable[G_CAPTURE] = apply && addr == A_CAPTURE_CFG;
    group_enable[G_AGC] = apply && addr == A_AGC_CFG;
    group_enable[G_PRN] = apply && addr == A_PRN;
    group_enable[G_DOPPLER_BASE] = apply && addr == A_DOPPLER_BASE;
    group_enable[G_DOPPLER_STEP] = apply && addr == A_DOPPLER_STEP;
    group_enable[G_PASS] = apply && addr == A_PASS_CFG;
    group_enable[G_SHIFT] = apply && addr == A_SHIFT_CFG;
    group_enable[G_SAT_EN] = apply && addr == A_SAT_EN;
    group_enable[G_SWEEP] = apply && addr == A_SWEEP_COUNT;
    group_enable[G_MEM_ADDR] = (apply && addr == A_MEM_ADDR) || state == R_MEM_REQUEST;
    group_enable[G_WDATA_LO] = apply && addr == A_MEM_WDATA_LO;
    group_enable[G_WDATA_HI] = apply && addr == A_MEM_WDATA_HI;
    group_enable[G_RDATA] = state == R_MEM_DATA && !mem_is_write;
    group_enable[G_RSELECT] = state == R_MEM_SELECT && !mem_is_write;
    group_enable[G_RESPONSE] = state == R_EXECUTE || state == R_PEAK || state == R_MEM_SELECT;
    group_enable[G_DECODE] = state == R_DECODE;
  end

  for (genvar i = 0; i < GROUPS; i++) begin : gen_group_gate
    acq_clock_gate u_cg_group (
      .clk         (clk),
      .enable      (group_enable[i]),
      .test_enable (scan_en),
      .gclk        (group_clk[i])
    );
  end

  always_ff @(posedge group_clk[G_CAPTURE] or negedge rst_n) begin
    if (!rst_n) begin
      burst_ms <= 4'd8;
      agc_enable <= 1'b0;
    end else begin
      burst_ms <= wdata[3:0];
      agc_enable <= wdata[16];
    end
  end

  always_ff @(posedge group_clk[G_AGC] or negedge rst_n) begin
    if (!rst_n) begin
      agc_high <= 12'd720;
      agc_low <= 12'd590;
    end else begin
      agc_high <= wdata[11:0];
      agc_low <= wdata[27:16];
    end
  end

  always_ff @(posedge group_clk[G_PRN] or negedge rst_n) begin
    if (!rst_n) begin
      prn <= 6'd1;
    end else begin
      prn <= wdata[5:0];
    end
  end

  always_ff @(posedge group_clk[G_DOPPLER_BASE] or negedge rst_n) begin
    if (!rst_n) begin
      doppler_base <= '0;
    end else begin
      doppler_base <= wdata;
    end
  end

  always_ff @(posedge group_clk[G_DOPPLER_STEP] or negedge rst_n) begin
    if (!rst_n) begin
      doppler_step <= 32'd524800;
    end else begin
      doppler_step <= wdata;
    end
  end

  always_ff @(posedge group_clk[G_PASS] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_block <= '0;
      cfg_group <= '0;
      cfg_mask <= '1;
      cfg_slot <= '0;
    end else begin
      cfg_block <= wdata[4:0];
      cfg_group <= wdata[11:8];
      cfg_mask <= wdata_mask;
      cfg_slot <= wdata[27:24];
    end
  end

  always_ff @(posedge group_clk[G_SHIFT] or negedge rst_n) begin
    if (!rst_n) begin
      energy_shift <= 5'd8;
      grid_shift <= 4'd4;
    end else begin
      energy_shift <= wdata[4:0];
      grid_shift <= wdata[11:8];
    end
  end

  always_ff @(posedge group_clk[G_SAT_EN] or negedge rst_n) begin
    if (!rst_n) begin
      sat_en <= '1;
    end else begin
      sat_en <= wdata[NUM_SATS-1:0];
    end
  end

  always_ff @(posedge group_clk[G_SWEEP] or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= '0;
    end else begin
      sweep_count <= wdata[23:0];
    end
  end

  // Detector phase registers, one gate each
  for (genvar s = 0; s < NUM_SATS; s++) begin : gen_sat
    logic [PHASE_BITS-1:0] base_phase_q;
    logic [PHASE_BITS-1:0] step_a_q;
    logic [PHASE_BITS-1:0] step_b_q;
    logic [PHASE_BITS-1:0] step_c_q;

    assign base_phase[s] = base_phase_q;
    assign step_a[s] = step_a_q;
    assign step_b[s] = step_b_q;
    assign step_c[s] = step_c_q;

    for (genvar k = 0; k < 4; k++) begin : gen_kind
      assign phase_enable[4*s+k] = apply && is_phase && phase_sat == 4'(s) && phase_kind == 2'(k);

      acq_clock_gate u_cg_phase (
        .clk         (clk),
        .enable      (phase_enable[4*s+k]),
        .test_enable (scan_en),
        .gclk        (phase_clk[4*s+k])
      );
    end

    always_ff @(posedge phase_clk[4*s] or negedge rst_n) begin
      if (!rst_n) begin
        base_phase_q <= '0;
      end else begin
        base_phase_q <= wdata[PHASE_BITS-1:0];
      end
    end

    always_ff @(posedge phase_clk[4*s+1] or negedge rst_n) begin
      if (!rst_n) begin
        step_a_q <= '0;
      end else begin
        step_a_q <= wdata[PHASE_BITS-1:0];
      end
    end

    always_ff @(posedge phase_clk[4*s+2] or negedge rst_n) begin
      if (!rst_n) begin
        step_b_q <= '0;
      end else begin
        step_b_q <= wdata[PHASE_BITS-1:0];
      end
    end

    always_ff @(posedge phase_clk[4*s+3] or negedge rst_n) begin
      if (!rst_n) begin
        step_c_q <= '0;
      end else begin
        step_c_q <= wdata[PHASE_BITS-1:0];
      end
    end
  end

  // Indirect access registers. The word address steps on after each
  // access, in the cycle the macro takes the request.
  always_ff @(posedge group_clk[G_MEM_ADDR] or negedge rst_n) begin
    if (!rst_n) begin
      mem_word <= '0;
      mem_select <= '0;
    end else if (state == R_MEM_REQUEST) begin
      mem_word <= mem_word + 9'd1;
    end else begin
      mem_word <= wdata[8:0];
      mem_select <= wdata[20:16];
    end
  end

  always_ff @(posedge group_clk[G_WDATA_LO] or negedge rst_n) begin
    if (!rst_n) begin
      mem_wdata_lo <= '0;
    end else begin
      mem_wdata_lo <= wdata;
    end
  end

  always_ff @(posedge group_clk[G_WDATA_HI] or negedge rst_n) begin
    if (!rst_n) begin
      mem_wdata_hi <= '0;
    end else begin
      mem_wdata_hi <= wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_is_write <= 1'b0;
    end else if (apply && addr == A_MEM_CMD) begin
      mem_is_write <= (wdata == 32'd2);
    end
  end

  // Drive the request only in the access cycle
  // The request flag is a register of its own, so the 64 data gates and the
  // enables of all 17 macros hang off a flop and not off the state decode.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_request <= 1'b0;
    end else begin
      mem_request <= (state == R_EXECUTE) && apply && (addr == A_MEM_CMD);
    end
  end

  for (genvar m = 0; m < MEMORIES; m++) begin : gen_request
    assign mem_men[m] = mem_request && mem_select == 5'(m);
    assign mem_wen[m] = mem_request && mem_select == 5'(m) && mem_is_write;
    assign mem_ren[m] = mem_request && mem_select == 5'(m) && !mem_is_write;
  end

  assign mem_addr = mem_request ? mem_word : 9'd0;
  assign mem_din = mem_request ? {mem_wdata_hi, mem_wdata_lo} : 64'd0;

  // Select the read word of the addressed macro in two steps. The macros
  // span the die, so the words of the west, north and south macros are
  // registered near their side first.
  always_comb begin
    west_value = '0;
    if (mem_select < 5'(CAP_MEMORIES)) begin
      west_value = cap_rdata;
    end
    if (mem_select == 5'(SCRATCH_MEMORY)) begin
      west_value = {32'd0, scratch_rdata};
    end
  end

  always_comb begin
    north_value = '0;
    south_value = '0;
    for (int s = 0; s < NUM_SATS / 2; s++) begin
      if (mem_select == 5'(GRID_MEMORY_FIRST + s)) begin
        north_value = grid_rdata[s];
      end
      if (mem_select == 5'(GRID_MEMORY_FIRST + NUM_SATS / 2 + s)) begin
        south_value = grid_rdata[NUM_SATS / 2 + s];
      end
    end
  end

  always_ff @(posedge group_clk[G_RDATA] or negedge rst_n) begin
    if (!rst_n) begin
      west_q <= '0;
      north_q <= '0;
      south_q <= '0;
      side_q <= '0;
    end else begin
      west_q <= west_value;
      north_q <= north_value;
      south_q <= south_value;
      side_q <= (mem_select < 5'(GRID_MEMORY_FIRST)) ? 2'd0
              : (mem_select < 5'(GRID_MEMORY_FIRST + NUM_SATS / 2)) ? 2'd1 : 2'd2;
    end
  end

  always_ff @(posedge group_clk[G_RSELECT] or negedge rst_n) begin
    if (!rst_n) begin
      mem_rdata <= '0;
    end else begin
      case (side_q)
        2'd0: mem_rdata <= west_q;
        2'd1: mem_rdata <= north_q;
        default: mem_rdata <= south_q;
      endcase
    end
  end

  // Interrupts and sticky status. New events win over a clear in the same
  // cycle.
  assign clamp_pulse = scratch_sat || grid_sat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      scratch_sat_flag <= 1'b0;
      grid_sat_flag <= 1'b0;
      bist_refused_flag <= 1'b0;
      burst_loaded <= 1'b0;
      captured_ms <= '0;
      bist_seen <= 1'b0;
      irq_pending <= 1'b0;
    end else begin
      bist_seen <= busy[5];
      irq_pending <= |(irq_status & irq_enable);

      if (apply && addr == A_IRQ_STATUS) begin
        irq_status <= (irq_status & ~wdata[7:0]) | {clamp_pulse, bist_done_pulse, done_pulse};
      end else begin
        irq_status <= irq_status | {clamp_pulse, bist_done_pulse, done_pulse};
      end

      if (apply && addr == A_IRQ_ENABLE) begin
        irq_enable <= wdata[7:0];
      end

      if (apply && addr == A_STATUS) begin
        scratch_sat_flag <= (scratch_sat_flag && !wdata[8]) || scratch_sat;
        grid_sat_flag <= (grid_sat_flag && !wdata[9]) || grid_sat;
        bist_refused_flag <= (bist_refused_flag && !wdata[10]) || bist_refused_pulse;
      end else begin
        scratch_sat_flag <= scratch_sat_flag || scratch_sat;
        grid_sat_flag <= grid_sat_flag || grid_sat;
        bist_refused_flag <= bist_refused_flag || bist_refused_pulse;
      end

      // A capture loads the burst. An aborted capture and the memory BIST
      // both leave the capture memories undefined.
      if (capture_aborted || (busy[5] && !bist_seen)) begin
        burst_loaded <= 1'b0;
      end else if (done_pulse[0]) begin
        burst_loaded <= 1'b1;
        captured_ms <= burst_ms;
      end
    end
  end

  // Read multiplexer
  always_comb begin
    read_value = '0;
    case (addr)
      A_ID: read_value = ID_VALUE;
      A_CONFIG: read_value = {8'd0, 8'(NUM_SATS), 8'(NUM_GROUPS), 8'(LANES)};
      A_STATUS: begin
        read_value[5:0] = busy;
        read_value[6] = busy_any;
        read_value[8] = scratch_sat_flag;
        read_value[9] = grid_sat_flag;
        read_value[10] = bist_refused_flag;
        read_value[11] = bist_fail_status;
        read_value[12] = burst_loaded;
        read_value[19:16] = captured_ms;
        read_value[28:24] = (busy[1] || busy[2]) ? current_block : 5'd0;
      end
      A_IRQ_STATUS: read_value[7:0] = irq_status;
      A_IRQ_ENABLE: read_value[7:0] = irq_enable;
      A_CAPTURE_CFG: begin
        read_value[3:0] = burst_ms;
        read_value[13:8] = capture_gain;
        read_value[16] = agc_enable;
      end
      A_AGC_CFG: begin
        read_value[11:0] = agc_high;
        read_value[27:16] = agc_low;
      end
      A_PRN: read_value[5:0] = prn;
      A_DOPPLER_BASE: read_value = doppler_base;
      A_DOPPLER_STEP: read_value = doppler_step;
      A_PASS_CFG: begin
        read_value[4:0] = cfg_block;
        read_value[11:8] = cfg_group;
        read_value[16 +: LANES] = cfg_mask;
        read_value[27:24] = cfg_slot;
      end
      A_SHIFT_CFG: begin
        read_value[4:0] = energy_shift;
        read_value[11:8] = grid_shift;
      end
      A_SAT_EN: read_value[NUM_SATS-1:0] = sat_en;
      A_SWEEP_COUNT: read_value[23:0] = sweep_count;
      A_MEM_ADDR: begin
        read_value[8:0] = mem_word;
        read_value[20:16] = mem_select;
      end
      A_MEM_WDATA_LO: read_value = mem_wdata_lo;
      A_MEM_WDATA_HI: read_value = mem_wdata_hi;
      A_MEM_RDATA_LO: read_value = mem_rdata[31:0];
      A_MEM_RDATA_HI: read_value = mem_rdata[63:32];
      default: begin
        read_value = '0;
      end
    endcase
  end

  // Select the detector phase register
  always_comb begin
    phase_value = '0;
    for (int s = 0; s < NUM_SATS; s++) begin
      phase_value |= {PHASE_BITS{phase_select[4*s]}} & base_phase[s];
      phase_value |= {PHASE_BITS{phase_select[4*s+1]}} & step_a[s];
      phase_value |= {PHASE_BITS{phase_select[4*s+2]}} & step_b[s];
      phase_value |= {PHASE_BITS{phase_select[4*s+3]}} & step_c[s];
    end
  end

  // Answer the bridge. Writes and refused accesses read back zero.
  always_ff @(posedge group_clk[G_RESPONSE] or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else if (state == R_PEAK) begin
      rdata <= peak_rdata;
    end else if (state == R_EXECUTE && !write && !is_peak) begin
      rdata <= is_phase_q ? 32'(phase_q) : read_q;
    end else begin
      rdata <= '0;
    end
  end

endmodule
