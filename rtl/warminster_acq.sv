// WARMINSTER-ACQ top level
module warminster_acq
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fe_valid,
  input  logic [1:0]  fe_i,
  input  logic [1:0]  fe_q,
  output logic [5:0]  fe_agc_gain,
  output logic        fe_capture_en,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // Lane clock gates are placed for the largest lane count

  // Resets
  logic                            clk_rst_n;
  logic                            mem_block;
  logic                            prst_n;
  logic                            unused_pclk_block;
  logic [15:0]                     unused_scan_in;

  // Unit clocks
  logic                            capture_clk;
  logic                            replay_clk;
  logic                            codegen_clk;
  logic [LANES-1:0]                lane_clk;
  logic                            energy_clk;
  logic                            gridupd_clk;
  logic                            detector_clk;
  logic                            mbist_clk;

  // Register bridge
  logic                            reg_req;
  logic                            reg_write;
  logic [11:2]                     reg_addr;
  logic [31:0]                     reg_wdata;
  logic                            reg_done;
  logic [31:0]                     reg_rdata;
  logic                            reg_err;
  logic                            irq_pending;

  // Configuration
  logic [3:0]                      burst_ms;
  logic                            agc_enable;
  logic [11:0]                     agc_high;
  logic [11:0]                     agc_low;
  logic                            gain_write;
  logic [5:0]                      gain_value;
  logic [5:0]                      prn;
  logic [31:0]                     doppler_base;
  logic [31:0]                     doppler_step;
  logic [4:0]                      cfg_block;
  logic [3:0]                      cfg_group;
  logic [LANES-1:0]                cfg_mask;
  logic [3:0]                      cfg_slot;
  logic [4:0]                      energy_shift;
  logic [3:0]                      grid_shift;
  logic [NUM_SATS-1:0]             sat_en;
  logic [23:0]                     sweep_count;
  logic [NUM_SATS-1:0][PHASE_BITS-1:0] base_phase;
  logic [NUM_SATS-1:0][PHASE_BITS-1:0] step_a;
  logic [NUM_SATS-1:0][PHASE_BITS-1:0] step_b;
  logic [NUM_SATS-1:0][PHASE_BITS-1:0] step_c;
  logic [3:0]                      captured_ms;

  // Sequencer
  logic                            cmd_valid;
  logic [3:0]                      cmd;
  logic                            regs_claim;
  logic                            peak_read;
  logic [5:0]                      busy;
  logic [5:0]                      done_pulse;
  logic                            capture_aborted;
  logic                            engine_idle;
  logic                            capture_start;
  logic                            codegen_start;
  logic                            replay_start;
  logic                            gridupd_start;
  logic                            clear_start;
  logic                            sweep_start;
  logic                            abort_pulse;
  logic [4:0]                      block;
  logic [3:0]                      group;
  logic [LANES-1:0]                lane_active;
  logic [LANES-1:0][31:0]          nco_word;
  logic                            en_capture;
  logic                            en_replay;
  logic                            en_codegen;
  logic [LANES-1:0]                en_lane;
  logic                            en_energy;
  logic                            en_gridupd;
  logic                            en_detector;
  logic                            en_mbist;

  // Unit handshakes
  logic                            capture_done;
  logic [5:0]                      capture_gain;
  logic                            codegen_ready;
  logic [NUM_CORR-1:0]             taps;
  logic                            sample_valid;
  logic                            sample_first;
  logic [1:0]                      sample_i;
  logic [1:0]                      sample_q;
  logic                            ms_done;
  logic                            first_ms;
  logic                            readout_done;
  logic                            replay_done;
  logic [5:0]                      readout_sel;
  logic [LANES-1:0]                readout_valid;
  logic [LANES-1:0][16:0]          lane_i;
  logic [LANES-1:0][16:0]          lane_q;
  logic                            scratch_sat;
  logic                            gridupd_done;
  logic                            clear_done;
  logic                            grid_sat;
  logic                            detector_busy;
  logic                            sweep_done;
  logic [6:0]                      peak_sel;
  logic [31:0]                     peak_rdata;

  // Memory BIST
  logic                            bist_busy;
  logic                            bist_refused_pulse;
  logic                            bist_done_pulse;
  logic                            bist_fail_status;
  logic                            bist_active;
  logic                            bist_men;
  logic                            bist_wen;
  logic                            bist_ren;
  logic [CAP_WORD_BITS-1:0]        bist_addr;
  logic [1:0]                      bist_background;
  logic                            bist_compare;
  logic                            bist_expect_invert;
  logic [MACROS-1:0]               bist_fail;

  // Memory requests per unit
  logic                            cap_men;
  logic                            cap_wen;
  logic [CAP_WORD_BITS-1:0]        cap_addr;
  logic [63:0]                     cap_din;
  logic                            rep_men;
  logic                            rep_ren;
  logic [CAP_WORD_BITS-1:0]        rep_addr;
  logic                            energy_scratch_men;
  logic                            energy_scratch_wen;
  logic                            energy_scratch_ren;
  logic [8:0]                      energy_scratch_addr;
  logic [31:0]                     energy_scratch_din;
  logic                            gridupd_scratch_men;
  logic                            gridupd_scratch_ren;
  logic [8:0]                      gridupd_scratch_addr;
  logic [NUM_SATS-1:0]             gridupd_men;
  logic [NUM_SATS-1:0]             gridupd_wen;
  logic [NUM_SATS-1:0]             gridupd_ren;
  logic [NUM_SATS-1:0][8:0]        gridupd_addr;
  logic [NUM_SATS-1:0][63:0]       gridupd_din;
  logic [NUM_SATS-1:0]             detector_men;
  logic [NUM_SATS-1:0]             detector_ren;
  logic [NUM_SATS-1:0][8:0]        detector_addr;
  logic [MEMORIES-1:0]             mem_men;
  logic [MEMORIES-1:0]             mem_wen;
  logic [MEMORIES-1:0]             mem_ren;
  logic [8:0]                      mem_addr;
  logic [63:0]                     mem_din;

  // Merged requests and read data per macro
  logic                            cap_mem_men;
  logic                            cap_mem_wen;
  logic                            cap_mem_ren;
  logic [CAP_WORD_BITS-1:0]        cap_mem_addr;
  logic [CAP_WORD_BITS-1:0]        cap_mem_indirect;
  logic [63:0]                     cap_mem_din;
  logic [63:0]                     cap_rdata;
  logic                            scratch_mem_men;
  logic                            scratch_mem_wen;
  logic                            scratch_mem_ren;
  logic [8:0]                      scratch_mem_addr;
  logic [31:0]                     scratch_mem_din;
  logic [31:0]                     scratch_rdata;
  logic [NUM_SATS-1:0]             grid_mem_men;
  logic [NUM_SATS-1:0]             grid_mem_wen;
  logic [NUM_SATS-1:0]             grid_mem_ren;
  logic [NUM_SATS-1:0][8:0]        grid_mem_addr;
  logic [NUM_SATS-1:0][63:0]       grid_mem_din;
  logic [NUM_SATS-1:0][63:0]       grid_rdata;

  // Scan chains are stitched in layout
  assign scan_out = '0;
  assign unused_scan_in = scan_in;

  // Reset synchronizers
  acq_reset_sync u_clk_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_rst_n),
    .mem_block (mem_block)
  );

  acq_reset_sync u_pclk_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (prst_n),
    .mem_block (unused_pclk_block)
  );

  // APB bridge
  acq_apb u_apb (
    .pclk          (pclk),
    .presetn       (presetn),
    .prst_n        (prst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .clk           (clk),
    .core_in_reset (mem_block),
    .irq_pending   (irq_pending),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_done      (reg_done),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err)
  );

  // Register file
  acq_regs u_regs (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .req                (reg_req),
    .write              (reg_write),
    .addr               (reg_addr),
    .wdata              (reg_wdata),
    .done               (reg_done),
    .rdata              (reg_rdata),
    .err                (reg_err),
    .cmd_valid          (cmd_valid),
    .cmd                (cmd),
    .regs_claim         (regs_claim),
    .peak_read          (peak_read),
    .busy               (busy),
    .done_pulse         (done_pulse),
    .capture_aborted    (capture_aborted),
    .current_block      (block),
    .bist_refused_pulse (bist_refused_pulse),
    .bist_done_pulse    (bist_done_pulse),
    .bist_fail_status   (bist_fail_status),
    .scratch_sat        (scratch_sat),
    .grid_sat           (grid_sat),
    .capture_gain       (capture_gain),
    .burst_ms           (burst_ms),
    .agc_enable         (agc_enable),
    .agc_high           (agc_high),
    .agc_low            (agc_low),
    .gain_write         (gain_write),
    .gain_value         (gain_value),
    .prn                (prn),
    .doppler_base       (doppler_base),
    .doppler_step       (doppler_step),
    .cfg_block          (cfg_block),
    .cfg_group          (cfg_group),
    .cfg_mask           (cfg_mask),
    .cfg_slot           (cfg_slot),
    .energy_shift       (energy_shift),
    .grid_shift         (grid_shift),
    .sat_en             (sat_en),
    .sweep_count        (sweep_count),
    .base_phase         (base_phase),
    .step_a             (step_a),
    .step_b             (step_b),
    .step_c             (step_c),
    .captured_ms        (captured_ms),
    .peak_sel           (peak_sel),
    .peak_rdata         (peak_rdata),
    .mem_men            (mem_men),
    .mem_wen            (mem_wen),
    .mem_ren            (mem_ren),
    .mem_addr           (mem_addr),
    .mem_din            (mem_din),
    .cap_rdata          (cap_rdata),
    .scratch_rdata      (scratch_rdata),
    .grid_rdata         (grid_rdata),
    .irq_pending        (irq_pending)
  );

  // Sequencer
  acq_seq u_seq (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_valid),
    .cmd             (cmd),
    .cfg_block       (cfg_block),
    .cfg_group       (cfg_group),
    .cfg_mask        (cfg_mask),
    .doppler_base    (doppler_base),
    .doppler_step    (doppler_step),
    .regs_claim      (regs_claim),
    .peak_read       (peak_read),
    .gain_write      (gain_write),
    .bist_busy       (bist_busy),
    .capture_done    (capture_done),
    .codegen_ready   (codegen_ready),
    .replay_done     (replay_done),
    .gridupd_done    (gridupd_done),
    .clear_done      (clear_done),
    .sweep_done      (sweep_done),
    .detector_busy   (detector_busy),
    .capture_start   (capture_start),
    .codegen_start   (codegen_start),
    .replay_start    (replay_start),
    .gridupd_start   (gridupd_start),
    .clear_start     (clear_start),
    .sweep_start     (sweep_start),
    .abort_pulse     (abort_pulse),
    .block           (block),
    .group           (group),
    .lane_active     (lane_active),
    .nco_word        (nco_word),
    .busy            (busy),
    .done_pulse      (done_pulse),
    .capture_aborted (capture_aborted),
    .engine_idle     (engine_idle),
    .en_capture      (en_capture),
    .en_replay       (en_replay),
    .en_codegen      (en_codegen),
    .en_lane         (en_lane),
    .en_energy       (en_energy),
    .en_gridupd      (en_gridupd),
    .en_detector     (en_detector),
    .en_mbist        (en_mbist)
  );

  // First-level clock gates
  acq_clock_gate u_cg_capture (
    .clk         (clk),
    .enable      (en_capture),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  acq_clock_gate u_cg_replay (
    .clk         (clk),
    .enable      (en_replay),
    .test_enable (scan_en),
    .gclk        (replay_clk)
  );

  acq_clock_gate u_cg_codegen (
    .clk         (clk),
    .enable      (en_codegen),
    .test_enable (scan_en),
    .gclk        (codegen_clk)
  );

  acq_clock_gate u_cg_energy (
    .clk         (clk),
    .enable      (en_energy),
    .test_enable (scan_en),
    .gclk        (energy_clk)
  );

  acq_clock_gate u_cg_gridupd (
    .clk         (clk),
    .enable      (en_gridupd),
    .test_enable (scan_en),
    .gclk        (gridupd_clk)
  );

  acq_clock_gate u_cg_detector (
    .clk         (clk),
    .enable      (en_detector),
    .test_enable (scan_en),
    .gclk        (detector_clk)
  );

  acq_clock_gate u_cg_mbist (
    .clk         (clk),
    .enable      (en_mbist),
    .test_enable (scan_en),
    .gclk        (mbist_clk)
  );

  // Capture
  acq_capture u_capture (
    .clk           (capture_clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .fe_valid      (fe_valid),
    .fe_i          (fe_i),
    .fe_q          (fe_q),
    .fe_agc_gain   (fe_agc_gain),
    .fe_capture_en (fe_capture_en),
    .start         (capture_start),
    .abort         (abort_pulse),
    .burst_ms      (burst_ms),
    .agc_enable    (agc_enable),
    .agc_high      (agc_high),
    .agc_low       (agc_low),
    .gain_write    (gain_write),
    .gain_value    (gain_value),
    .gain          (capture_gain),
    .done          (capture_done),
    .cap_men       (cap_men),
    .cap_wen       (cap_wen),
    .cap_addr      (cap_addr),
    .cap_din       (cap_din)
  );

  // Replay
  acq_replay u_replay (
    .clk          (replay_clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .start        (replay_start),
    .abort        (abort_pulse),
    .burst_ms     (captured_ms),
    .rep_men      (rep_men),
    .rep_ren      (rep_ren),
    .rep_addr     (rep_addr),
    .cap_rdata    (cap_rdata),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .ms_done      (ms_done),
    .first_ms     (first_ms),
    .readout_done (readout_done),
    .done         (replay_done)
  );

  // Code generator
  acq_codegen u_codegen (
    .clk     (codegen_clk),
    .rst_n   (clk_rst_n),
    .scan_en (scan_en),
    .start   (codegen_start),
    .prn     (prn),
    .block   (block),
    .abort   (abort_pulse),
    .advance (sample_valid),
    .ready   (codegen_ready),
    .taps    (taps)
  );

  // Doppler lanes
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    acq_clock_gate u_cg_lane (
      .clk         (clk),
      .enable      (en_lane[l]),
      .test_enable (scan_en),
      .gclk        (lane_clk[l])
    );

    acq_lane u_lane (
      .clk           (lane_clk[l]),
      .rst_n         (clk_rst_n),
      .scan_en       (scan_en),
      .pass_start    (replay_start),
      .nco_word      (nco_word[l]),
      .sample_valid  (sample_valid),
      .sample_first  (sample_first),
      .sample_i      (sample_i),
      .sample_q      (sample_q),
      .taps          (taps),
      .readout_sel   (readout_sel),
      .readout_valid (readout_valid[l]),
      .readout_i     (lane_i[l]),
      .readout_q     (lane_q[l])
    );
  end

  // Readout and energy
  acq_energy u_energy (
    .clk           (energy_clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .abort         (abort_pulse),
    .ms_done       (ms_done),
    .first_ms      (first_ms),
    .lane_active   (lane_active),
    .energy_shift  (energy_shift),
    .readout_sel   (readout_sel),
    .readout_valid (readout_valid),
    .lane_i        (lane_i),
    .lane_q        (lane_q),
    .readout_done  (readout_done),
    .scratch_men   (energy_scratch_men),
    .scratch_wen   (energy_scratch_wen),
    .scratch_ren   (energy_scratch_ren),
    .scratch_addr  (energy_scratch_addr),
    .scratch_din   (energy_scratch_din),
    .scratch_rdata (scratch_rdata),
    .scratch_sat   (scratch_sat)
  );

  // Grid update and clear
  acq_gridupd u_gridupd (
    .clk           (gridupd_clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .start         (gridupd_start),
    .clear_start   (clear_start),
    .abort         (abort_pulse),
    .group         (group),
    .block         (block),
    .slot          (cfg_slot),
    .lane_active   (lane_active),
    .grid_shift    (grid_shift),
    .scratch_men   (gridupd_scratch_men),
    .scratch_ren   (gridupd_scratch_ren),
    .scratch_addr  (gridupd_scratch_addr),
    .scratch_rdata (scratch_rdata),
    .grid_men      (gridupd_men),
    .grid_wen      (gridupd_wen),
    .grid_ren      (gridupd_ren),
    .grid_addr     (gridupd_addr),
    .grid_din      (gridupd_din),
    .grid_rdata    (grid_rdata),
    .done          (gridupd_done),
    .clear_done    (clear_done),
    .grid_sat      (grid_sat)
  );

  // Detector
  acq_detector u_detector (
    .clk         (detector_clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .start       (sweep_start),
    .abort       (abort_pulse),
    .sat_en      (sat_en),
    .sweep_count (sweep_count),
    .base_phase  (base_phase),
    .step_a      (step_a),
    .step_b      (step_b),
    .step_c      (step_c),
    .busy        (detector_busy),
    .done        (sweep_done),
    .grid_men    (detector_men),
    .grid_ren    (detector_ren),
    .grid_addr   (detector_addr),
    .grid_rdata  (grid_rdata),
    .peak_sel    (peak_sel),
    .peak_rdata  (peak_rdata)
  );

  // Memory BIST
  acq_mbist u_mbist (
    .clk                (clk),
    .engine_clk         (mbist_clk),
    .rst_n              (clk_rst_n),
    .mbist_start        (mbist_start),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .engine_idle        (engine_idle),
    .bist_busy          (bist_busy),
    .bist_refused_pulse (bist_refused_pulse),
    .bist_done_pulse    (bist_done_pulse),
    .bist_fail_status   (bist_fail_status),
    .bist_active        (bist_active),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_background    (bist_background),
    .bist_compare       (bist_compare),
    .bist_expect_invert (bist_expect_invert),
    .bist_fail          (bist_fail)
  );

  // Merge the memory requests. Every unit drives zero outside its own
  // accesses and the sequencer gives each macro one owner at a time, so the
  // OR acts as a multiplexer. The register file shares one address and data
  // bus, nonzero only during an indirect access while every unit is idle.
  // Memory numbers 0 to 3 reach row 512 x memory + word of the capture macro
  assign cap_mem_indirect = {mem_men[2] || mem_men[3], mem_men[1] || mem_men[3], mem_addr};
  assign cap_mem_men = cap_men || rep_men || (|mem_men[CAP_MEMORIES-1:0]);
  assign cap_mem_wen = cap_wen || (|mem_wen[CAP_MEMORIES-1:0]);
  assign cap_mem_ren = rep_ren || (|mem_ren[CAP_MEMORIES-1:0]);
  assign cap_mem_addr = cap_addr | rep_addr | cap_mem_indirect;
  assign cap_mem_din = cap_din | mem_din;

  assign scratch_mem_men = energy_scratch_men || gridupd_scratch_men || mem_men[SCRATCH_MEMORY];
  assign scratch_mem_wen = energy_scratch_wen || mem_wen[SCRATCH_MEMORY];
  assign scratch_mem_ren = energy_scratch_ren || gridupd_scratch_ren || mem_ren[SCRATCH_MEMORY];
  assign scratch_mem_addr = energy_scratch_addr | gridupd_scratch_addr | mem_addr;
  assign scratch_mem_din = energy_scratch_din | mem_din[31:0];

  for (genvar s = 0; s < NUM_SATS; s++) begin : gen_grid_merge
    assign grid_mem_men[s] = gridupd_men[s] || detector_men[s] || mem_men[GRID_MEMORY_FIRST + s];
    assign grid_mem_wen[s] = gridupd_wen[s] || mem_wen[GRID_MEMORY_FIRST + s];
    assign grid_mem_ren[s] = gridupd_ren[s] || detector_ren[s] || mem_ren[GRID_MEMORY_FIRST + s];
    assign grid_mem_addr[s] = gridupd_addr[s] | detector_addr[s] | mem_addr;
    assign grid_mem_din[s] = gridupd_din[s] | mem_din;
  end

  // Capture memory
  acq_sram_2048x64 u_cap_mem (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .mem_block          (mem_block),
    .men                (cap_mem_men),
    .wen                (cap_mem_wen),
    .ren                (cap_mem_ren),
    .addr               (cap_mem_addr),
    .din                (cap_mem_din),
    .rdata              (cap_rdata),
    .bist_active        (bist_active),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_background    (bist_background),
    .bist_compare       (bist_compare),
    .bist_expect_invert (bist_expect_invert),
    .bist_fail          (bist_fail[CAP_MACRO])
  );

  // Scratch memory
  acq_sram_512x32 u_scratch_mem (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .mem_block          (mem_block),
    .men                (scratch_mem_men),
    .wen                (scratch_mem_wen),
    .ren                (scratch_mem_ren),
    .addr               (scratch_mem_addr),
    .din                (scratch_mem_din),
    .rdata              (scratch_rdata),
    .bist_active        (bist_active),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_background    (bist_background),
    .bist_compare       (bist_compare),
    .bist_expect_invert (bist_expect_invert),
    .bist_fail          (bist_fail[SCRATCH_MACRO])
  );

  // Grid memories
  acq_sram_512x64 u_grid_mem_0 (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .mem_block          (mem_block),
    .men                (grid_mem_men[0]),
    .wen                (grid_mem_wen[0]),
    .ren                (grid_mem_ren[0]),
    .addr               (grid_mem_addr[0]),
    .din                (grid_mem_din[0]),
    .rdata              (grid_rdata[0]),
    .bist_active        (bist_active),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_background    (bist_background),
    .bist_compare       (bist_compare),
    .bist_expect_invert (bist_expect_invert),
    .bist_fail          (bist_fail[GRID_MACRO_FIRST + 0])
  );

  acq_sram_512x64 u_grid_mem_1 (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .mem_block          (mem_block),
    .men                (grid_mem_men[1]),
    .wen                (grid_mem_wen[1]),
    .ren                (grid_mem_ren[1]),
    .addr               (grid_mem_addr[1]),
    .din                (grid_mem_din[1]),
    .rdata              (grid_rdata[1]),
    .bist_active        (bist_active),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_background    (bist_background),
    .bist_compare       (bist_compare),
    .bist_expect_invert (bist_expect_invert),
    .bist_fail          (bist_fail[GRID_MACRO_FIRST + 1])
  );

  acq_sram_512x64 u_grid_mem_2 (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .mem_block          (mem_block),
    .men                (grid_mem_men[2]),
    .wen                (grid_mem_wen[2]),
    .ren                (grid_mem_ren[2]),
    .addr               (grid_mem_addr[2]),
    .din                (grid_mem_din[2]),
    .rdata              (grid_rdata[2]),
    .bist_active        (bist_active),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_background    (bist_background),
    .bist_compare       (bist_compare),
    .bist_expect_invert (bist_expect_invert),
    .bist_fail          (bist_fail[GRID_MACRO_FIRST + 2])
  );

  acq_sram_512x64 u_grid_mem_3 (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .mem_block          (mem_block),
    .men                (grid_mem_men[3]),
    .wen                (grid_mem_wen[3]),
    .ren                (grid_mem_ren[3]),
    .addr               (grid_mem_addr[3]),
    .din                (grid_mem_din[3]),
    .rdata              (grid_rdata[3]),
    .bist_active        (bist_active),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_background    (bist_background),
    .bist_compare       (bist_compare),
    .bist_expect_invert (bist_expect_invert),
    .bist_fail          (bist_fail[GRID_MACRO_FIRST + 3])
  );

  acq_sram_512x64 u_grid_mem_4 (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .mem_block          (mem_block),
    .men                (grid_mem_men[4]),
    .wen                (grid_mem_wen[4]),
    .ren                (grid_mem_ren[4]),
    .addr               (grid_mem_addr[4]),
    .din                (grid_mem_din[4]),
    .rdata              (grid_rdata[4]),
    .bist_active        (bist_active),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_background    (bist_background),
    .bist_compare       (bist_compare),
    .bist_expect_invert (bist_expect_invert),
    .bist_fail          (bist_fail[GRID_MACRO_FIRST + 4])
  );

  acq_sram_512x64 u_grid_mem_5 (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .mem_block          (mem_block),
    .men                (grid_mem_men[5]),
    .wen                (grid_mem_wen[5]),
    .ren                (grid_mem_ren[5]),
    .addr               (grid_mem_addr[5]),
    .din                (grid_mem_din[5]),
    .rdata              (grid_rdata[5]),
    .bist_active        (bist_active),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_background    (bist_background),
    .bist_compare       (bist_compare),
    .bist_expect_invert (bist_expect_invert),
    .bist_fail          (bist_fail[GRID_MACRO_FIRST + 5])
  );

  acq_sram_512x64 u_grid_mem_6 (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .mem_block          (mem_block),
    .men                (grid_mem_men[6]),
    .wen                (grid_mem_wen[6]),
    .ren                (grid_mem_ren[6]),
    .addr               (grid_mem_addr[6]),
    .din                (grid_mem_din[6]),
    .rdata              (grid_rdata[6]),
    .bist_active        (bist_active),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_background    (bist_background),
    .bist_compare       (bist_compare),
    .bist_expect_invert (bist_expect_invert),
    .bist_fail          (bist_fail[GRID_MACRO_FIRST + 6])
  );

  acq_sram_512x64 u_grid_mem_7 (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .mem_block          (mem_block),
    .men                (grid_mem_men[7]),
    .wen                (grid_mem_wen[7]),
    .ren                (grid_mem_ren[7]),
    .addr               (grid_mem_addr[7]),
    .din                (grid_mem_din[7]),
    .rdata              (grid_rdata[7]),
    .bist_active        (bist_active),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_background    (bist_background),
    .bist_compare       (bist_compare),
    .bist_expect_invert (bist_expect_invert),
    .bist_fail          (bist_fail[GRID_MACRO_FIRST + 7])
  );

  acq_sram_512x64 u_grid_mem_8 (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .mem_block          (mem_block),
    .men                (grid_mem_men[8]),
    .wen                (grid_mem_wen[8]),
    .ren                (grid_mem_ren[8]),
    .addr               (grid_mem_addr[8]),
    .din                (grid_mem_din[8]),
    .rdata              (grid_rdata[8]),
    .bist_active        (bist_active),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_background    (bist_background),
    .bist_compare       (bist_compare),
    .bist_expect_invert (bist_expect_invert),
    .bist_fail          (bist_fail[GRID_MACRO_FIRST + 8])
  );

  acq_sram_512x64 u_grid_mem_9 (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .mem_block          (mem_block),
    .men                (grid_mem_men[9]),
    .wen                (grid_mem_wen[9]),
    .ren                (grid_mem_ren[9]),
    .addr               (grid_mem_addr[9]),
    .din                (grid_mem_din[9]),
    .rdata              (grid_rdata[9]),
    .bist_active        (bist_active),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_background    (bist_background),
    .bist_compare       (bist_compare),
    .bist_expect_invert (bist_expect_invert),
    .bist_fail          (bist_fail[GRID_MACRO_FIRST + 9])
  );

  acq_sram_512x64 u_grid_mem_10 (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .mem_block          (mem_block),
    .men                (grid_mem_men[10]),
    .wen                (grid_mem_wen[10]),
    .ren                (grid_mem_ren[10]),
    .addr               (grid_mem_addr[10]),
    .din                (grid_mem_din[10]),
    .rdata              (grid_rdata[10]),
    .bist_active        (bist_active),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_background    (bist_background),
    .bist_compare       (bist_compare),
    .bist_expect_invert (bist_expect_invert),
    .bist_fail          (bist_fail[GRID_MACRO_FIRST + 10])
  );

  acq_sram_512x64 u_grid_mem_11 (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .mem_block          (mem_block),
    .men                (grid_mem_men[11]),
    .wen                (grid_mem_wen[11]),
    .ren                (grid_mem_ren[11]),
    .addr               (grid_mem_addr[11]),
    .din                (grid_mem_din[11]),
    .rdata              (grid_rdata[11]),
    .bist_active        (bist_active),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_background    (bist_background),
    .bist_compare       (bist_compare),
    .bist_expect_invert (bist_expect_invert),
    .bist_fail          (bist_fail[GRID_MACRO_FIRST + 11])
  );

endmodule
