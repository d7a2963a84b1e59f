// Sparse sample spacing bench
`timescale 1ns/1ps
module sample_spacing_tb;
  import acq_model_pkg::*;
  import acq_tb_pkg::*;
  import acq_tb_sram_pkg::*;
  import acq_tb_apb_pkg::*;

  localparam real CLK_PERIOD = 6.9823;
  localparam int SPACING = 35;
  localparam int START_GAIN = 32;
  localparam int AGC_HIGH_LEVEL = 1030;
  localparam int AGC_LOW_LEVEL = 1018;
  localparam int WORDS_SHOWN = 8;

  int seed = 1;
  int fixed_ms = 2;
  int drift_ms = 1;
  real pclk_offset;
  realtime watchdog;
  logic clk = 0;
  logic pclk = 0;

  acq_tb_if pins (
    .clk  (clk),
    .pclk (pclk)
  );

  warminster_acq dut (
    .clk           (clk),
    .rst_n         (pins.rst_n),
    .fe_valid      (pins.fe_valid),
    .fe_i          (pins.fe_i),
    .fe_q          (pins.fe_q),
    .fe_agc_gain   (pins.fe_agc_gain),
    .fe_capture_en (pins.fe_capture_en),
    .pclk          (pclk),
    .presetn       (pins.presetn),
    .apb_psel      (pins.psel),
    .apb_penable   (pins.penable),
    .apb_pwrite    (pins.pwrite),
    .apb_paddr     (pins.paddr),
    .apb_pwdata    (pins.pwdata),
    .apb_prdata    (pins.prdata),
    .apb_pready    (pins.pready),
    .apb_pslverr   (pins.pslverr),
    .irq           (pins.irq),
    .test_mode     (pins.test_mode),
    .scan_en       (pins.scan_en),
    .scan_in       (pins.scan_in),
    .scan_out      (pins.scan_out),
    .mbist_start   (pins.mbist_start),
    .mbist_done    (pins.mbist_done),
    .mbist_fail    (pins.mbist_fail)
  );

  acq_tb_apb apb;

  // Arm the pin checks after the first reset
  always @(posedge clk) begin
    if (pins.rst_n !== 1'b1) reset_age = 0;
    else if (reset_age >= 0 && reset_age < 1000) reset_age++;
    if (reset_age >= RESET_SETTLE) armed = 1;
  end

  // Front-end state
  // Each stream has its own generator state, so that both simulators see the
  // same samples whatever order they run the processes in.
  int unsigned source_state;
  int unsigned pin_state;
  sample_array_t source;
  sample_t taken[$];
  int expected = 0;
  int spacing_low = SPACING;
  int spacing_high = SPACING;
  int countdown = 1;
  bit enable_last = 0;
  longint rise_cycle = -1;
  longint fall_cycle = -1;
  longint first_cycle = -1;
  longint last_cycle = -1;
  int gap_min = 0;
  int gap_max = 0;
  int late_offers = 0;

  function automatic int next_spacing();
    if (spacing_low == spacing_high) return spacing_low;
    return spacing_low + int'(xorshift32(pin_state) % (spacing_high - spacing_low + 1));
  endfunction

  // Drive the front end
  // A strobe comes every spacing cycles, also outside a capture, and every
  // other cycle carries a random sample that the design must ignore.
  always @(negedge clk) begin
    sample_t value;
    bit enabled;
    int gap;
    enabled = (pins.fe_capture_en === 1'b1);
    if (enabled && !enable_last) rise_cycle = pins.clk_count;
    if (!enabled && enable_last) fall_cycle = pins.clk_count;
    enable_last = enabled;
    value = sample_t'(xorshift32(pin_state) >> 9);
    countdown--;
    if (countdown <= 0) begin
      countdown = next_spacing();
      if (enabled && taken.size() < expected) begin
        value = source[taken.size()];
        if (taken.size() == 0) begin
          first_cycle = pins.clk_count;
        end else begin
          gap = int'(pins.clk_count - last_cycle);
          if (taken.size() == 1 || gap < gap_min) gap_min = gap;
          if (taken.size() == 1 || gap > gap_max) gap_max = gap;
        end
        last_cycle = pins.clk_count;
        taken.push_back(value);
      end else if (enabled) begin
        late_offers++;
      end
      pins.fe_valid = 1'b1;
    end else begin
      pins.fe_valid = 1'b0;
    end
    pins.fe_i = value[3:2];
    pins.fe_q = value[1:0];
  end

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Register access
  task automatic reg_write(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] rdata;
    bit err;
    bit aborted;
    int waits;
    apb.transfer(1, addr, data, rdata, err, aborted, waits);
    require(!err && !aborted, $sformatf("write of 0x%08h to %s is accepted", data, reg_name(addr)));
  endtask

  task automatic reg_read(input bit [11:0] addr, output bit [31:0] data);
    bit err;
    bit aborted;
    int waits;
    apb.transfer(0, addr, 0, data, err, aborted, waits);
    require(!err && !aborted, $sformatf("read of %s is accepted", reg_name(addr)));
  endtask

  // Indirect capture memory access
  task automatic capture_address(input int word);
    reg_write(REG_MEM_ADDR, (32'(MEM_CAPTURE + word / 512) << 16) | 32'(word % 512));
  endtask

  task automatic capture_write(input int word, input bit [63:0] data);
    capture_address(word);
    reg_write(REG_MEM_WDATA_LO, data[31:0]);
    reg_write(REG_MEM_WDATA_HI, data[63:32]);
    reg_write(REG_MEM_CMD, MEM_WRITE);
  endtask

  // Read consecutive words, setting MEM_ADDR again at each memory number
  task automatic capture_read(input int first, input int count, output bit [63:0] words[$]);
    bit [31:0] low_word;
    bit [31:0] high_word;
    words.delete();
    for (int w = first; w < first + count; w++) begin
      if (w == first || w % 512 == 0) capture_address(w);
      reg_write(REG_MEM_CMD, MEM_READ);
      reg_read(REG_MEM_RDATA_LO, low_word);
      reg_read(REG_MEM_RDATA_HI, high_word);
      words.push_back({high_word, low_word});
    end
  endtask

  // Capture one burst and compare it with the model
  task automatic capture(input string step, input int burst_ms, input int low, input int high);
    int count = samples_per_burst(burst_ms);
    int used = capture_words_used(burst_ms);
    longint start;
    longint limit;
    longint cycles;
    bit [31:0] value;
    bit [63:0] seen[$];
    cap_words_t words;
    int gains[];
    int gain;
    sample_array_t samples;
    int differ = 0;
    int shown_ms;
    real mean_gap;

    // Make the source and mark the word past the burst
    source = new[count];
    foreach (source[n]) source[n] = sample_t'(xorshift32(source_state) >> 11);
    capture_write(used, MARK_WORD);
    reg_write(REG_CAPTURE_CFG, 32'(burst_ms) | (32'(START_GAIN) << 8) | (32'd1 << 16));

    // Arm the front end
    wait_clk(1);
    taken.delete();
    expected = count;
    spacing_low = low;
    spacing_high = high;
    late_offers = 0;
    rise_cycle = -1;
    fall_cycle = -1;
    first_cycle = -1;
    last_cycle = -1;
    note($sformatf("%s: capture of %0d ms, %0d samples, one strobe every %0d to %0d cycles", step, burst_ms,
                   count, low, high));

    // Start and wait for the interrupt
    reg_write(REG_COMMAND, CMD_CAPTURE);
    start = pins.clk_count;
    reg_read(REG_STATUS, value);
    check(value[ST_CAPTURE] && value[ST_BUSY],
          $sformatf("%s: STATUS shows the capture running (0x%08h)", step, value));
    limit = longint'(count) * high + 4000;
    shown_ms = 0;
    while (pins.irq !== 1'b1 && pins.clk_count - start < limit) begin
      wait_clk(64);
      if (taken.size() >= samples_per_burst(shown_ms + 1) && shown_ms + 1 < burst_ms) begin
        shown_ms++;
        note($sformatf("%s: %0d of %0d ms presented", step, shown_ms, burst_ms));
      end
    end
    cycles = pins.clk_count - start;
    check(pins.irq === 1'b1,
          $sformatf("%s: irq raised for capture done (after %0d cycles, limit %0d)", step, cycles, limit));
    reg_read(REG_IRQ_STATUS, value);
    check(value == (32'b1 << IRQ_CAPTURE), $sformatf("%s: IRQ_STATUS holds capture done alone (0x%02h)", step,
                                                     value));
    reg_write(REG_IRQ_STATUS, value);

    // Judge what the front end saw
    mean_gap = (taken.size() > 1) ? real'(last_cycle - first_cycle) / real'(taken.size() - 1) : 0.0;
    check(taken.size() > 1 && gap_min >= low && gap_max <= high,
          $sformatf("%s: strobes during the capture %0d to %0d cycles apart (seen %0d to %0d, mean %0.3f)", step,
                    low, high, gap_min, gap_max, mean_gap));
    check(taken.size() == count && late_offers == 0,
          $sformatf("%s: samples presented while fe_capture_en is high (%0d of %0d, %0d after the last)", step,
                    taken.size(), count, late_offers));
    check(rise_cycle >= 0 && first_cycle >= rise_cycle && fall_cycle > last_cycle && fall_cycle - last_cycle <= 3,
          $sformatf("%s: fe_capture_en falls within 3 cycles of the last sample (rise %0d, first %0d, last %0d, fall %0d)",
                    step, rise_cycle, first_cycle, last_cycle, fall_cycle));
    reg_read(REG_STATUS, value);
    check(value[ST_LOADED] && value[19:16] == 4'(burst_ms) && !value[ST_BUSY],
          $sformatf("%s: STATUS shows burst loaded with CAPTURED_MS %0d (0x%08h)", step, burst_ms, value));

    // Compare the AGC with the model
    samples = new[taken.size()];
    foreach (taken[n]) samples[n] = taken[n];
    gain = agc_trace(samples, burst_ms, 1, START_GAIN, AGC_HIGH_LEVEL, AGC_LOW_LEVEL, gains);
    reg_read(REG_CAPTURE_CFG, value);
    check(int'(value[13:8]) == gain,
          $sformatf("%s: AGC gain matches the model (%0d windows, reads %0d, model %0d)", step, gains.size(),
                    value[13:8], gain));

    // Compare every stored word with the model's packing
    foreach (words[w]) words[w] = 0;
    capture_pack(samples, burst_ms, words);
    note($sformatf("%s: reading %0d capture words back", step, used + 1));
    capture_read(0, used + 1, seen);
    for (int w = 0; w < used; w++) begin
      if (seen[w] !== words[w]) begin
        differ++;
        if (differ <= WORDS_SHOWN)
          $display("  %s: capture word %0d reads 0x%016h, model 0x%016h", step, w, seen[w], words[w]);
      end
    end
    check(differ == 0,
          $sformatf("%s: capture words match the model (%0d words, %0d differ)", step, used, differ));
    check(seen[used] === MARK_WORD,
          $sformatf("%s: word past the burst keeps its marker (word %0d reads 0x%016h)", step, used, seen[used]));
  endtask

  initial begin : main
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("fixed_ms=%d", fixed_ms)) fixed_ms = 2;
    if (!$value$plusargs("drift_ms=%d", drift_ms)) drift_ms = 1;
    if (fixed_ms < 1 || fixed_ms > 8 || drift_ms < 1 || drift_ms > 8) begin
      $display("BENCH FAIL: burst lengths of %0d and %0d ms, each must be 1 to 8", fixed_ms, drift_ms);
      $finish;
    end
    random_seed(seed);
    source_state = random32();
    pin_state = random32();
    apb = new(pins);

    // Start pclk at an offset that depends on the seed
    pclk_offset = seed * 0.6180339887 + 0.2071067812;
    pclk_offset = (pclk_offset - $floor(pclk_offset)) * PCLK_PERIOD;
    fork
      forever #(CLK_PERIOD / 2.0) clk = ~clk;
      begin
        #(pclk_offset);
        forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
      end
    join_none
    $display("sample_spacing: clk %0.4f ns, pclk %0.2f ns from %0.3f ns, seed %0d", CLK_PERIOD, PCLK_PERIOD,
             pclk_offset, seed);

    // Stop a run that hangs
    // A millisecond of burst takes 1.0 ms to capture and 0.2 ms to read back.
    watchdog = (fixed_ms + drift_ms) * 2.0e6 + 2.0e6;
    fork
      begin
        #(watchdog);
        $display("BENCH FAIL: watchdog after %0.0f ns", watchdog);
        $error("watchdog");
        $finish;
      end
    join_none

    // Drop both resets a few cycles in, so the synchronizers see an edge
    wait_clk(3);
    pins.rst_n = 0;
    pins.presetn = 0;
    #(RESET_MIN);
    pins.rst_n = 1;
    pins.presetn = 1;
    repeat (8) @(negedge pclk);
    reg_write(REG_IRQ_ENABLE, 32'b1 << IRQ_CAPTURE);
    reg_write(REG_AGC_CFG, (32'(AGC_LOW_LEVEL) << 16) | 32'(AGC_HIGH_LEVEL));

    capture("fixed phase", fixed_ms, SPACING, SPACING);
    capture("drifting phase", drift_ms, SPACING - 1, SPACING + 1);

    check(apb.protocol_faults == 0 && apb.timeouts == 0 && apb.unknown_responses == 0,
          $sformatf("APB: %0d transfers, longest wait %0d, %0d protocol faults, %0d time-outs, %0d unknown", apb.transfers,
                    apb.longest_wait, apb.protocol_faults, apb.timeouts, apb.unknown_responses));
    check(macros_watched == MACRO_COUNT && armed && violations == 0,
          $sformatf("SRAM pins: %0d of %0d macros watched, %0d accesses, %0d rule violations", macros_watched,
                    MACRO_COUNT, accesses, violations));
    $display("summary: %0d checks passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed", checks_failed);
    $finish;
  end

endmodule
