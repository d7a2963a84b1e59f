// Testbench sequences and checks
`timescale 1ns/1ps
package acq_tb_env_pkg;
  import acq_pkg::*;
  import acq_model_pkg::*;
  import acq_tb_pkg::*;
  import acq_tb_apb_pkg::*;
  import acq_tb_frontend_pkg::*;

  class acq_tb_env;

    virtual acq_tb_if vif;
    acq_tb_apb apb;
    acq_tb_frontend frontend;
    real clk_period = 7.6368;

    function new(virtual acq_tb_if vif, input real clk_period);
      this.vif = vif;
      this.clk_period = clk_period;
      apb = new(vif);
      frontend = new(vif);
    endfunction

    task start();
      fork
        frontend.run();
      join_none
    endtask

    // ---------------------------------------------------------------------------
    // Shadow of the configuration and the reference state

    bit [31:0] doppler_base;
    bit [31:0] doppler_step;
    int energy_shift;
    int grid_shift;
    int prn_value;
    bit [11:0] sat_enable;
    int count_a;
    int count_b;
    int count_c;
    phase_regs_t base_regs;
    phase_regs_t step_a_regs;
    phase_regs_t step_b_regs;
    phase_regs_t step_c_regs;
    bit phase_known = 0;

    sample_array_t capture_samples;
    int capture_ms = 0;
    scratch_words_t scratch_model;
    grid_set_t grid_model;
    bit scratch_sat_model;
    bit grid_sat_model;
    peak_list_t peak_model;

    pass_result model_result;
    bit pass_clamp;

    function void shadow_reset();
      phase_known = 0;
      doppler_base = 0;
      doppler_step = 524800;
      energy_shift = 8;
      grid_shift = 4;
      prn_value = 1;
      sat_enable = 12'hFFF;
      count_a = 1;
      count_b = 1;
      count_c = 1;
      scratch_sat_model = 0;
      grid_sat_model = 0;
    endfunction

    function bit [LANES-1:0] all_lanes();
      return {LANES{1'b1}};
    endfunction

    function bit [31:0] pass_cfg_value(input int block, input int group, input bit [LANES-1:0] mask,
                                       input int slot);
      return 32'(block) | (32'(group) << 8) | (32'(mask) << 16) | (32'(slot) << 24);
    endfunction

    // ---------------------------------------------------------------------------
    // Timing helpers

    task wait_pclk(input int cycles);
      repeat (cycles) apb.cycle();
    endtask

    task wait_clk(input int cycles);
      repeat (cycles) @(negedge vif.clk);
    endtask

    // ---------------------------------------------------------------------------
    // Register access

    task reg_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                    output bit [31:0] rdata, output bit err);
      bit aborted;
      int waits;
      apb.transfer(write, addr, wdata, rdata, err, aborted, waits);
      if (aborted) require(0, $sformatf("APB %s of %s was cut off (waits %0d)",
                                        write ? "write" : "read", reg_name(addr), waits));
    endtask

    task reg_write(input bit [11:0] addr, input bit [31:0] data);
      bit [31:0] rdata;
      bit err;
      reg_access(1, addr, data, rdata, err);
      require(!err, $sformatf("write of 0x%08h to %s is accepted", data, reg_name(addr)));
    endtask

    task reg_read(input bit [11:0] addr, output bit [31:0] data);
      bit err;
      reg_access(0, addr, 0, data, err);
      require(!err, $sformatf("read of %s is accepted", reg_name(addr)));
    endtask

    task write_raw(input bit [11:0] addr, input bit [31:0] data, output bit err);
      bit [31:0] rdata;
      reg_access(1, addr, data, rdata, err);
    endtask

    task expect_read(input bit [11:0] addr, input bit [31:0] expected, input bit [31:0] mask,
                     input string what);
      bit [31:0] data;
      reg_read(addr, data);
      check((data & mask) == (expected & mask),
            $sformatf("%s: %s reads 0x%08h (expected 0x%08h under mask 0x%08h)",
                      what, reg_name(addr), data, expected, mask));
    endtask

    // A write that the design must refuse, leaving the register as it was
    task expect_refused(input bit [11:0] addr, input bit [31:0] data, input string what);
      bit [31:0] old_value;
      bit [31:0] after;
      bit err;
      reg_read(addr, old_value);
      write_raw(addr, data, err);
      reg_read(addr, after);
      check(err && after == old_value,
            $sformatf("%s: write 0x%08h to %s gets PSLVERR=%0d, value 0x%08h -> 0x%08h", what, data,
                      reg_name(addr), err, old_value, after));
    endtask

    task expect_accepted(input bit [11:0] addr, input bit [31:0] data, input string what);
      bit [31:0] after;
      bit err;
      write_raw(addr, data, err);
      reg_read(addr, after);
      check(!err && after == data, $sformatf("%s: write 0x%08h to %s accepted, reads 0x%08h", what, data,
                                             reg_name(addr), after));
    endtask

    task status(output bit [31:0] value);
      reg_read(REG_STATUS, value);
    endtask

    // ---------------------------------------------------------------------------
    // Configuration writes that keep the shadow

    task set_doppler(input bit [31:0] base, input bit [31:0] step);
      reg_write(REG_DOPPLER_BASE, base);
      reg_write(REG_DOPPLER_STEP, step);
      doppler_base = base;
      doppler_step = step;
    endtask

    task set_shifts(input int energy, input int grid);
      reg_write(REG_SHIFT_CFG, 32'(energy) | (32'(grid) << 8));
      energy_shift = energy;
      grid_shift = grid;
    endtask

    task set_prn(input int prn);
      reg_write(REG_PRN, 32'(prn));
      prn_value = prn;
    endtask

    task set_capture_cfg(input int burst_ms, input int gain, input bit agc);
      reg_write(REG_CAPTURE_CFG, 32'(burst_ms) | (32'(gain) << 8) | (32'(agc) << 16));
    endtask

    // Program a sweep, skipping phase registers that already hold the value
    task set_sweep(input bit [11:0] enable, input int na, input int nb, input int nc,
                   input phase_regs_t base, input phase_regs_t step_a, input phase_regs_t step_b,
                   input phase_regs_t step_c);
      reg_write(REG_SAT_EN, 32'(enable));
      reg_write(REG_SWEEP_COUNT, 32'(na - 1) | (32'(nb - 1) << 8) | (32'(nc - 1) << 16));
      for (int s = 0; s < NUM_SATS; s++) begin
        if (!phase_known || base[s] != base_regs[s]) reg_write(phase_addr(s, 0), 32'(base[s]));
        if (!phase_known || step_a[s] != step_a_regs[s]) reg_write(phase_addr(s, 1), 32'(step_a[s]));
        if (!phase_known || step_b[s] != step_b_regs[s]) reg_write(phase_addr(s, 2), 32'(step_b[s]));
        if (!phase_known || step_c[s] != step_c_regs[s]) reg_write(phase_addr(s, 3), 32'(step_c[s]));
      end
      phase_known = 1;
      sat_enable = enable;
      count_a = na;
      count_b = nb;
      count_c = nc;
      base_regs = base;
      step_a_regs = step_a;
      step_b_regs = step_b;
      step_c_regs = step_c;
    endtask

    // ---------------------------------------------------------------------------
    // Resets

    task reset_pulse(input bit core, input bit bus, input realtime length);
      if (core) vif.rst_n = 0;
      if (bus) vif.presetn = 0;
      #(length);
      if (core) vif.rst_n = 1;
      if (bus) vif.presetn = 1;
    endtask

    // Both resets start high and fall after a few cycles, so the reset
    // synchronizers see an edge from any start state
    task bring_up();
      realtime hold;
      vif.mbist_start = 0;
      wait_pclk(2);
      vif.rst_n = 0;
      vif.presetn = 0;
      hold = 10 * PCLK_PERIOD + real'(random_range(0, 997)) / 37.0;
      #(hold);
      vif.rst_n = 1;
      #(real'(random_range(0, 500)) / 31.0);
      vif.presetn = 1;
      wait_pclk(8);
      frontend.started = 1;
      check_reset_state("power-on reset");
      reg_write(REG_IRQ_ENABLE, IRQ_ALL);
    endtask

    // ---------------------------------------------------------------------------
    // Commands and interrupts

    longint command_clk = 0;
    realtime command_time = 0.0;
    realtime irq_time = 0.0;

    task command(input bit [31:0] value, input string what);
      bit [31:0] rdata;
      bit err;
      reg_access(1, REG_COMMAND, value, rdata, err);
      command_clk = vif.clk_count;
      command_time = apb.done_time;
      check(!err, $sformatf("%s: COMMAND %0d accepted", what, value));
    endtask

    task command_refused(input bit [31:0] value, input string what);
      bit [31:0] rdata;
      bit err;
      reg_access(1, REG_COMMAND, value, rdata, err);
      check(err, $sformatf("%s: COMMAND %0d refused with PSLVERR", what, value));
    endtask

    // Wait for the irq pin, then check and clear exactly the expected cause,
    // with the clamp bit when the model clamped. Returns the clk cycles from
    // the last COMMAND transfer's end.
    task wait_done(input int irq_bit, input longint max_cycles, input string what,
                   output longint cycles, input bit clamp = 0);
      bit [31:0] value;
      bit [31:0] expected = (32'b1 << irq_bit) | (32'(clamp) << IRQ_CLAMP);
      cycles = -1;
      while (vif.irq !== 1'b1) begin
        apb.cycle();
        if (vif.clk_count - command_clk > max_cycles) begin
          check(0, $sformatf("%s: no interrupt within %0d cycles", what, max_cycles));
          return;
        end
      end
      cycles = vif.clk_count - command_clk;
      irq_time = $realtime;
      reg_read(REG_IRQ_STATUS, value);
      check(value == expected,
            $sformatf("%s: done after %0d cycles, IRQ_STATUS 0x%02h (expected 0x%02h)", what, cycles, value,
                      expected));
      reg_write(REG_IRQ_STATUS, value);
      wait_pclk(2);
      require(vif.irq === 1'b0, $sformatf("%s: irq falls within 2 pclk cycles of clearing IRQ_STATUS", what));
    endtask

    // Poll STATUS until no operation runs
    task wait_idle(input longint max_cycles, input string what);
      bit [31:0] value;
      longint start = vif.clk_count;
      do begin
        status(value);
        if (vif.clk_count - start > max_cycles) begin
          check(0, $sformatf("%s: still busy after %0d cycles (STATUS 0x%08h)", what, max_cycles, value));
          return;
        end
      end while (value[ST_BUSY]);
    endtask

    // ---------------------------------------------------------------------------
    // Indirect memory access

    task mem_write(input int memory, input int addr, input bit [63:0] data);
      reg_write(REG_MEM_ADDR, (32'(memory) << 16) | 32'(addr));
      reg_write(REG_MEM_WDATA_LO, data[31:0]);
      reg_write(REG_MEM_WDATA_HI, data[63:32]);
      reg_write(REG_MEM_CMD, MEM_WRITE);
    endtask

    // Write consecutive words, letting MEM_ADDR advance
    task grid_write_block(input int slot, input int first, input bit [63:0] words[$]);
      reg_write(REG_MEM_ADDR, (32'(MEM_GRID + slot) << 16) | 32'(first));
      foreach (words[n]) begin
        reg_write(REG_MEM_WDATA_LO, words[n][31:0]);
        reg_write(REG_MEM_WDATA_HI, words[n][63:32]);
        reg_write(REG_MEM_CMD, MEM_WRITE);
        grid_model[slot][(first + n) % 512] = words[n];
      end
    endtask

    task mem_read_words(input int memory, input int first, input int count, input bit high,
                        output bit [63:0] words[$]);
      bit [31:0] low_word;
      bit [31:0] high_word;
      bit [31:0] addr_after;
      words.delete();
      reg_write(REG_MEM_ADDR, (32'(memory) << 16) | 32'(first % 512));
      for (int n = 0; n < count; n++) begin
        reg_write(REG_MEM_CMD, MEM_READ);
        reg_read(REG_MEM_RDATA_LO, low_word);
        high_word = 0;
        if (high) reg_read(REG_MEM_RDATA_HI, high_word);
        words.push_back({high_word, low_word});
      end
      reg_read(REG_MEM_ADDR, addr_after);
      require(addr_after == ((32'(memory) << 16) | 32'((first + count) % 512)),
              $sformatf("MEM_ADDR advances to 0x%08h after %0d reads (reads 0x%08h)",
                        (32'(memory) << 16) | 32'((first + count) % 512), count, addr_after));
    endtask

    task mem_read(input int memory, input int addr, output bit [63:0] data);
      bit [63:0] words[$];
      mem_read_words(memory, addr, 1, 1, words);
      data = words[0];
    endtask

    task grid_write(input int slot, input int addr, input bit [63:0] data);
      mem_write(MEM_GRID + slot, addr, data);
      grid_model[slot][addr] = data;
    endtask

    task compare_grid(input int slot, input int first, input int count, input string what);
      bit [63:0] words[$];
      int mismatches = 0;
      if (first < 0) begin
        count += first;
        first = 0;
      end
      if (first + count > 512) count = 512 - first;
      mem_read_words(MEM_GRID + slot, first, count, 1, words);
      foreach (words[n]) begin
        if (words[n] != grid_model[slot][first + n]) begin
          mismatches++;
          if (mismatches <= 6)
            $display("  grid %0d word %0d: seen 0x%016h, expected 0x%016h", slot, first + n, words[n],
                     grid_model[slot][first + n]);
        end
      end
      check(mismatches == 0, $sformatf("%s: grid %0d words %0d..%0d match the model (%0d differ)", what, slot,
                                       first, first + count - 1, mismatches));
    endtask

    // Compare the scratch with the model, every word or a run of words of
    // each lane
    task compare_scratch(input string what, input int words_per_lane = 32);
      bit [63:0] words[$];
      bit [31:0] high_word;
      int mismatches = 0;
      int compared = 0;
      for (int l = 0; l < ((words_per_lane < 32) ? LANES : 1); l++) begin
        int first = 32 * l;
        int count = LANES * 32;
        if (words_per_lane < 32) begin
          first += random_range(0, 32 - words_per_lane);
          count = words_per_lane;
        end
        mem_read_words(MEM_SCRATCH, first, count, 0, words);
        foreach (words[n]) begin
          compared++;
          if (words[n][31:0] != scratch_model[first + n]) begin
            mismatches++;
            if (mismatches <= 6)
              $display("  scratch word %0d (lane %0d, correlators %0d/%0d): seen 0x%08h, expected 0x%08h",
                       first + n, (first + n) / 32, 2 * ((first + n) % 32), 2 * ((first + n) % 32) + 1,
                       words[n][31:0], scratch_model[first + n]);
          end
        end
      end
      reg_read(REG_MEM_RDATA_HI, high_word);
      check(mismatches == 0 && high_word == 0,
            $sformatf("%s: %0d scratch words match the model (%0d differ, MEM_RDATA_HI 0x%08h)", what, compared,
                      mismatches, high_word));
    endtask

    // Compare the peak list with the model: every word, or the totals and the
    // fields of valid entries
    task compare_peaks(input peak_list_t expected, input string what, input bit every_word = 0);
      bit [31:0] value;
      int mismatches = 0;
      int reads = 0;
      // No continue here: Verilator 5.046 mistranslates it in a loop that waits
      for (int addr = 'h200; addr < 'h400; addr += 4) begin
        if (every_word || addr[5:0] == 0 || (expected[(addr - 'h200) / 64].valid && addr[5:0] < 8'h38)) begin
          reg_read(12'(addr), value);
          reads++;
          if (value != peak_read(expected, 12'(addr))) begin
            mismatches++;
            if (mismatches <= 8)
              $display("  %s: seen 0x%08h, expected 0x%08h", reg_name(12'(addr)), value,
                       peak_read(expected, 12'(addr)));
          end
        end
      end
      check(mismatches == 0, $sformatf("%s: peak list matches the model (%0d of %0d words differ)", what,
                                       mismatches, reads));
    endtask

    function int grid_energy(input int slot, input int phase);
      bit [15:0] entry = grid_entry(grid_model[slot], phase);
      return int'(entry[15:6]);
    endfunction

    // ---------------------------------------------------------------------------
    // Operations

    task capture(input int burst_ms, input sample_array_t source, input int valid_percent,
                 input string what);
      longint cycles;
      bit [31:0] value;
      int count = burst_ms * CAPTURE_MS_SAMPLES;
      int differ = 0;
      frontend.arm(source, count, valid_percent, random32() | 1);
      command(CMD_CAPTURE, what);
      status(value);
      check(value[ST_CAPTURE] && value[ST_BUSY] && (value[5:1] == 0),
            $sformatf("%s: STATUS 0x%08h shows the capture running", what, value));
      wait_done(IRQ_CAPTURE, longint'(count) * 100 / valid_percent + 2000, what, cycles);
      check(frontend.taken.size() == count && frontend.overruns <= 2 && !frontend.enable_last &&
            frontend.rises == 1 && frontend.unknown_cycles == 0,
            $sformatf("%s: %0d samples taken (expected %0d), fe_capture_en high %0d cycles after the last (at most 2)",
                      what, frontend.taken.size(), count, frontend.overruns));
      check(frontend.rise_time < command_time,
            $sformatf("%s: fe_capture_en rises at %0.1f ns, before the COMMAND transfer ends at %0.1f ns", what,
                      frontend.rise_time, command_time));
      check(frontend.offers_before_rise == 1,
            $sformatf("%s: fe_valid high with another sample in the cycle before fe_capture_en rises", what));
      frontend.taken_samples(capture_samples);
      foreach (capture_samples[n])
        if (n < source.size() && capture_samples[n] != source[n]) differ++;
      require(differ == 0, $sformatf("%s: recorded samples equal the source", what));
      capture_ms = burst_ms;
      status(value);
      check(value[ST_LOADED] && value[19:16] == 4'(burst_ms) && !value[ST_BUSY],
            $sformatf("%s: STATUS 0x%08h shows burst loaded, CAPTURED_MS %0d", what, value, burst_ms));
    endtask

    task compare_capture(input int words_to_check[$], input string what);
      cap_words_t expected;
      bit [63:0] seen;
      int mismatches = 0;
      foreach (expected[w]) expected[w] = 0;
      capture_pack(capture_samples, capture_ms, expected);
      foreach (words_to_check[n]) begin
        mem_read(MEM_CAPTURE + words_to_check[n] / 512, words_to_check[n] % 512, seen);
        if (seen != expected[words_to_check[n]]) begin
          mismatches++;
          $display("  capture word %0d: seen 0x%016h, expected 0x%016h", words_to_check[n], seen,
                   expected[words_to_check[n]]);
        end
      end
      check(mismatches == 0, $sformatf("%s: %0d capture words match the packed burst", what,
                                       words_to_check.size()));
    endtask

    task capture_word_write(input int word, input bit [63:0] data);
      mem_write(MEM_CAPTURE + word / 512, word % 512, data);
    endtask

    task expect_capture_word(input int word, input bit [63:0] data, input string what);
      bit [63:0] seen;
      mem_read(MEM_CAPTURE + word / 512, word % 512, seen);
      check(seen == data, $sformatf("%s: capture word %0d past the burst keeps 0x%016h (reads 0x%016h)", what, word,
                                    data, seen));
    endtask

    // Run the reference for one pass on the shadow state
    task model_pass(input int block, input int group, input bit [LANES-1:0] mask, input int slot);
      bit grid_sat;
      grid_words_t grid;
      model_result = pass_model(capture_samples, capture_ms, block, group, mask, doppler_base, doppler_step,
                                energy_shift, prn_value, scratch_model);

      // Pass a whole local grid: Verilator loses the copy-in of an inout array
      // argument given as an element with a variable index
      grid = grid_model[slot];
      grid_update(grid, model_result.sums, model_result.active, group, block, grid_shift, grid_sat);
      grid_model[slot] = grid;
      scratch_sat_model |= model_result.scratch_sat;
      grid_sat_model |= grid_sat;
      pass_clamp = model_result.scratch_sat || grid_sat;
    endtask

    task run_pass(input int block, input int group, input bit [LANES-1:0] mask, input int slot,
                  input string what, output longint cycles);
      bit [31:0] value;
      reg_write(REG_PASS_CFG, pass_cfg_value(block, group, mask, slot));
      command(CMD_PASS, what);
      status(value);
      check(value[ST_PASS] && value[ST_BUSY] && value[28:24] == 5'(block),
            $sformatf("%s: STATUS 0x%08h shows pass busy at code block %0d", what, value, block));
      model_pass(block, group, mask, slot);
      wait_done(IRQ_PASS, 3 * PASS_BUDGET, what, cycles, pass_clamp);
      check(cycles >= capture_ms * CAPTURE_MS_SAMPLES,
            $sformatf("%s: takes %0d cycles, at least one per sample of the %0d ms burst", what, cycles, capture_ms));
    endtask

    task check_sticky(input string what);
      bit [31:0] value;
      status(value);
      check(value[ST_SCRATCH_SAT] == scratch_sat_model && value[ST_GRID_SAT] == grid_sat_model,
            $sformatf("%s: SCRATCH_SAT %0d GRID_SAT %0d (model %0d %0d)", what, value[ST_SCRATCH_SAT],
                      value[ST_GRID_SAT], scratch_sat_model, grid_sat_model));
    endtask

    task run_clear(input string what);
      longint cycles;
      command(CMD_CLEAR, what);
      wait_done(IRQ_CLEAR, 4000, what, cycles);
      check(cycles >= 512 - 32 && cycles <= 512 + 100,
            $sformatf("%s: clear takes %0d cycles (512 plus the crossings)", what, cycles));
      grid_clear(grid_model);
    endtask

    function int hypotheses();
      return count_a * count_b * count_c;
    endfunction

    task run_sweep(input string what, output longint cycles, input bit every_word = 0);
      bit [31:0] value;
      command(CMD_SWEEP, what);
      if (hypotheses() > 400) begin
        status(value);
        check(value[ST_SWEEP] && value[ST_BUSY], $sformatf("%s: STATUS 0x%08h shows the sweep running", what,
                                                          value));
      end
      wait_done(IRQ_SWEEP, hypotheses() + 4000, what, cycles);
      check(cycles <= hypotheses() + 100,
            $sformatf("%s: %0d hypotheses take %0d cycles (one a cycle)", what, hypotheses(), cycles));
      sweep_model(grid_model, sat_enable, count_a, count_b, count_c, base_regs, step_a_regs, step_b_regs,
                  step_c_regs, peak_model);
      compare_peaks(peak_model, what, every_word);
    endtask

    // Raise mbist_start for a few cycles, aligned to clk
    task bist_request();
      wait_clk(1);
      vif.mbist_start = 1;
      wait_clk(3);
      vif.mbist_start = 0;
    endtask

    // ---------------------------------------------------------------------------
    // Signals

    function void noise_burst(input int burst_ms, input int unsigned seed_value,
                              output sample_array_t samples);
      sat_signal_array_t none;
      make_signal(none, burst_ms * CAPTURE_MS_SAMPLES, 1000, 1000, seed_value, samples);
    endfunction

    function void one_satellite(input int prn, input int code_phase, input bit [31:0] nco,
                                input int amplitude, input int noise, input int threshold,
                                input int count, input int unsigned seed_value,
                                output sample_array_t samples);
      sat_signal_array_t sats = new[1];
      sats[0].prn = 6'(prn);
      sats[0].code_phase = code_phase;
      sats[0].nco_word = nco;
      sats[0].carrier_phase = random32();
      sats[0].amplitude = amplitude;
      make_signal(sats, count, noise, threshold, seed_value, samples);
    endfunction

    function bit [31:0] hz_offset(input int hz);
      return (hz >= 0) ? nco_word_hz(real'(hz)) : -nco_word_hz(real'(-hz));
    endfunction

    // Find the strongest entry of the model grid in one code block
    function void grid_peak(input int slot, input int block, output int phase, output int bin,
                            output int energy);
      energy = -1;
      for (int c = 64 * block; c < 64 * block + 64; c++) begin
        bit [15:0] entry = grid_entry(grid_model[slot], c);
        if (int'(entry[15:6]) > energy) begin
          energy = int'(entry[15:6]);
          phase = c;
          bin = int'(entry[5:0]);
        end
      end
    endfunction

    // ---------------------------------------------------------------------------
    // Grid and sweep stimulus

    function bit [63:0] random_grid_word(input int max_energy);
      bit [63:0] word;
      for (int e = 0; e < 4; e++) begin
        word[16 * e + 6 +: 10] = 10'(random_range(0, max_energy));
        word[16 * e +: 6] = 6'(random_range(0, 35));
      end
      return word;
    endfunction

    function bit [63:0] random64();
      bit [63:0] value;
      value[63:32] = random32();
      value[31:0] = random32();
      return value;
    endfunction

    function bit [11:0] random_phase_addr();
      int sat = random_range(0, 11);
      return phase_addr(sat, random_range(0, 3));
    endfunction

    function bit [21:0] random_phase_value();
      return 22'(random32() % PHASE_LIMIT);
    endfunction

    // BASE that puts hypothesis (a, b, c) at integer phase target
    function bit [21:0] base_for(input int target, input bit [21:0] step_a, input bit [21:0] step_b,
                                 input bit [21:0] step_c, input int a, input int b, input int c);
      longint value = longint'(target) * 2048 + random_range(0, 2047);
      value -= (longint'(a) * step_a) % PHASE_LIMIT;
      value -= (longint'(b) * step_b) % PHASE_LIMIT;
      value -= (longint'(c) * step_c) % PHASE_LIMIT;
      value = ((value % PHASE_LIMIT) + PHASE_LIMIT) % PHASE_LIMIT;
      return 22'(value);
    endfunction

    // Load a strong entry in every grid at the phases of one hypothesis, with
    // weak random words around it, and program the sweep to pass through it
    task load_sweep_target(input bit [11:0] enable, input int na, input int nb, input int nc,
                           output bit [23:0] index, output int total);
      phase_regs_t base;
      phase_regs_t step_a;
      phase_regs_t step_b;
      phase_regs_t step_c;
      int a = random_range(0, na - 1);
      int b = random_range(0, nb - 1);
      int c = random_range(0, nc - 1);
      total = 0;
      for (int s = 0; s < NUM_SATS; s++) begin
        int target = random_range(0, 2045);
        int energy = random_range(400, 1023);
        int other = random_range(0, 511);
        bit [63:0] word = random_grid_word(120);
        grid_write(s, other, word);
        word = random_grid_word(120);
        word[16 * (target % 4) + 6 +: 10] = 10'(energy);
        grid_write(s, target / 4, word);
        if (enable[s]) total += energy;
        step_a[s] = random_phase_value();
        step_b[s] = random_phase_value();
        step_c[s] = random_phase_value();
        base[s] = base_for(target, step_a[s], step_b[s], step_c[s], a, b, c);
      end
      index = hypothesis_index(a, b, c);
      set_sweep(enable, na, nb, nc, base, step_a, step_b, step_c);
    endtask

    // Check a peak list read from the design for self-consistency with the
    // grids, for sweeps that were cut short
    task check_peak_consistency(input string what, output bit [31:0] words[128]);
      int problems = 0;
      int valid_entries = 0;
      int last_total = 1 << 20;
      bit ended = 0;
      for (int n = 0; n < 128; n++) reg_read(12'('h200 + 4 * n), words[n]);
      for (int i = 0; i < 8; i++) begin
        bit valid = words[16 * i][31];
        int total = int'(words[16 * i][13:0]);
        bit [23:0] index = words[16 * i + 1][23:0];
        int sum = 0;
        if (!valid) begin
          ended = 1;
        end else begin
          valid_entries++;
          if (ended || total > last_total) problems++;
          last_total = total;
          for (int s = 0; s < NUM_SATS; s++) begin
            int phase = 0;
            if (sat_enable[s]) begin
              phase = int'(hypothesis_phase(base_regs[s], step_a_regs[s], step_b_regs[s], step_c_regs[s],
                                            int'(index[7:0]), int'(index[15:8]), int'(index[23:16])) >> 11);
              sum += grid_energy(s, phase);
            end
            if (words[16 * i + 2 + s] != 32'(phase)) problems++;
          end
          if (sum != total) problems++;
          if (int'(index[7:0]) >= count_a || int'(index[15:8]) >= count_b || int'(index[23:16]) >= count_c)
            problems++;
        end
      end
      check(problems == 0 && valid_entries > 0,
            $sformatf("%s: %0d valid peak entries agree with the grids and with the order (%0d problems)", what,
                      valid_entries, problems));
    endtask

    // ---------------------------------------------------------------------------
    // Workload

    task test_workload();
      sample_array_t signal;
      int prn = random_range(1, 32);
      int code_phase = random_range(0, 2045);
      int bin = random_range(0, 35);
      int block = code_phase / 64;
      int group = bin / LANES;
      int slot = random_range(0, 11);
      bit [31:0] base = -nco_word_hz(9000.0);
      bit [31:0] nco;
      bit [31:0] value;
      longint pass_cycles;
      longint partial_cycles;
      longint sweep_cycles;
      realtime idle_start;
      realtime idle_end;
      realtime full_start;
      realtime full_end;
      realtime partial_start;
      realtime partial_end;
      realtime sweep_start;
      realtime sweep_end;
      int polls = 0;
      int busy_polls = 0;
      int spot[$];
      int partial_lanes = (LANES / 3 > 1) ? LANES / 3 : 1;
      int first_lane;
      bit [LANES-1:0] partial_mask;
      int peak_phase;
      int peak_bin;
      int peak_energy;
      bit [23:0] target_index;
      int target_total;
      bit [63:0] kept_word;

      note($sformatf("workload: PRN %0d at code phase %0d, bin %0d (block %0d, group %0d), grid %0d", prn,
                     code_phase, bin, block, group, slot));
      bring_up();
      expect_read(REG_CONFIG, config_value(), '1, "workload");

      // Capture an 8 ms burst
      set_prn(prn);
      set_doppler(base, 524800);
      set_shifts(12, 5);
      set_capture_cfg(8, 32, 0);
      nco = bin_nco_word(base, 524800, bin) + hz_offset(random_range(-150, 150));
      one_satellite(prn, code_phase, nco, 300, 1000, 1000, 8 * CAPTURE_MS_SAMPLES, random32(), signal);
      capture_word_write(2046, MARK_WORD);
      capture_word_write(2047, ~MARK_WORD);
      capture(8, signal, 100, "8 ms capture");
      check(vif.fe_agc_gain === 6'd32, $sformatf("8 ms capture: fe_agc_gain stays 32 with the AGC off (%0d)",
                                             vif.fe_agc_gain));
      spot = '{0, 1, 511, 512, 1023, 1024, 1535, 1536, 2044, 2045};
      repeat (4) spot.push_back(random_range(2, 2043));
      compare_capture(spot, "8 ms capture");
      expect_capture_word(2046, MARK_WORD, "8 ms capture");
      expect_capture_word(2047, ~MARK_WORD, "8 ms capture");
      run_clear("first clear");

      // Idle window with status polling
      idle_start = $realtime;
      while ($realtime - idle_start < 5000.0) begin
        status(value);
        polls++;
        if ((value & ST_BUSY_BITS) != 0) busy_polls++;
      end
      idle_end = $realtime;
      check(busy_polls == 0, $sformatf("idle window: %0d STATUS polls, none busy", polls));

      // Full-lane pass
      run_pass(block, group, all_lanes(), slot, "full-lane pass", pass_cycles);
      full_start = command_time;
      full_end = irq_time;
      check(pass_cycles > 0 && pass_cycles <= PASS_BUDGET,
            $sformatf("full-lane pass: %0d cycles within the budget of %0d", pass_cycles, PASS_BUDGET));
      compare_scratch("full-lane pass");
      compare_grid(slot, 16 * block - 1, 18, "full-lane pass");
      check_sticky("full-lane pass");
      grid_peak(slot, block, peak_phase, peak_bin, peak_energy);
      note($sformatf("full-lane pass: strongest entry at code phase %0d, bin %0d, energy %0d", peak_phase,
                     peak_bin, peak_energy));

      // Pass with a third of the lanes
      first_lane = bin % LANES;
      if (first_lane > LANES - partial_lanes) first_lane = LANES - partial_lanes;
      partial_mask = LANES'(((1 << partial_lanes) - 1) << first_lane);
      run_pass(block, group, partial_mask, slot, $sformatf("pass with lane mask 0x%0h", partial_mask),
               partial_cycles);
      partial_start = command_time;
      partial_end = irq_time;
      compare_scratch("partial pass", 8);
      compare_grid(slot, 16 * block - 1, 18, "partial pass");
      check_sticky("partial pass");

      // Clear, load the grids and sweep
      run_clear("second clear");
      compare_grid(slot, 16 * block - 1, 18, "after the second clear");
      load_sweep_target(12'hFFF, 16, 16, 16, target_index, target_total);
      run_sweep("4096-hypothesis sweep", sweep_cycles, 1);
      sweep_start = command_time;
      sweep_end = irq_time;
      check(peak_model[0].valid && peak_model[0].index == target_index && peak_model[0].total == target_total,
            $sformatf("sweep: hypothesis 0x%06h with total %0d leads the list", target_index, target_total));

      // Figures. pass_cycles counts from the end of the COMMAND transfer to the
      // irq pin, so it includes the interrupt's crossing into pclk and over-counts
      // the pass by that bridge latency.
      $display("FIGURE pass_cycles %0d", pass_cycles);
      $display("FIGURE partial_cycles %0d", partial_cycles);
      $display("FIGURE sweep_cycles %0d", sweep_cycles);
      $display("FIGURE idle_start_ns %0d", longint'(idle_start));
      $display("FIGURE idle_end_ns %0d", longint'(idle_end));
      $display("FIGURE full_start_ns %0d", longint'(full_start));
      $display("FIGURE full_end_ns %0d", longint'(full_end));
      $display("FIGURE partial_start_ns %0d", longint'(partial_start));
      $display("FIGURE partial_end_ns %0d", longint'(partial_end));
      $display("FIGURE sweep_start_ns %0d", longint'(sweep_start));
      $display("FIGURE sweep_end_ns %0d", longint'(sweep_end));

      // Capture 1 ms after the burst of whole words, whose end must leave no
      // padding behind, and keep the old word past the new burst
      mem_read(MEM_CAPTURE, 256, kept_word);
      set_capture_cfg(1, 32, 0);
      noise_burst(1, random32(), signal);
      capture(1, signal, 100, "1 ms capture after 8 ms");
      spot = '{0, 1, 254, 255};
      compare_capture(spot, "1 ms capture after 8 ms");
      expect_capture_word(256, kept_word, "1 ms capture after 8 ms");
    endtask

    // ---------------------------------------------------------------------------
    // Resets

    task check_reset_state(input string what);
      bit [31:0] value;
      int peak_entries = 0;
      bit [31:0] config_word = 32'(LANES) | (32'(NUM_GROUPS) << 8) | (32'(NUM_SATS) << 16);
      expect_read(REG_ID, ID_WORD, '1, what);
      expect_read(REG_CONFIG, config_word, '1, what);
      expect_read(REG_STATUS, 0, '1, what);
      expect_read(REG_IRQ_STATUS, 0, IRQ_BITS, what);
      expect_read(REG_IRQ_ENABLE, 0, IRQ_BITS, what);
      expect_read(REG_CAPTURE_CFG, 32'h0000_2008, 32'h0001_3F0F, what);
      expect_read(REG_AGC_CFG, (32'd590 << 16) | 32'd720, 32'h0FFF_0FFF, what);
      expect_read(REG_PRN, 1, 32'h3F, what);
      expect_read(REG_DOPPLER_BASE, 0, '1, what);
      expect_read(REG_DOPPLER_STEP, 524800, '1, what);
      expect_read(REG_PASS_CFG, 32'(all_lanes()) << 16, 32'h0F3F_0F1F, what);
      expect_read(REG_SHIFT_CFG, 32'h0408, 32'h0F1F, what);
      expect_read(REG_SAT_EN, 32'hFFF, 32'hFFF, what);
      expect_read(REG_SWEEP_COUNT, 0, 32'hFF_FFFF, what);
      expect_read(REG_MEM_ADDR, 0, '1, what);
      expect_read(REG_MEM_WDATA_LO, 0, '1, what);
      expect_read(REG_MEM_WDATA_HI, 0, '1, what);
      expect_read(REG_MEM_RDATA_LO, 0, '1, what);
      expect_read(REG_MEM_RDATA_HI, 0, '1, what);
      expect_read(random_phase_addr(), 0, '1, what);
      for (int i = 0; i < 8; i++) begin
        reg_read(REG_PEAK + 12'(64 * i), value);
        if (value != 0) peak_entries++;
      end
      check(peak_entries == 0, $sformatf("%s: every peak entry reads invalid with total 0", what));
      check(vif.fe_agc_gain === 6'd32 && vif.fe_capture_en === 1'b0 && vif.mbist_done === 1'b0 &&
            vif.mbist_fail === 1'b0 && vif.irq === 1'b0,
            $sformatf("%s: pins fe_agc_gain %0d fe_capture_en %b mbist_done %b mbist_fail %b irq %b", what,
                      vif.fe_agc_gain, vif.fe_capture_en, vif.mbist_done, vif.mbist_fail, vif.irq));
      shadow_reset();
    endtask

    // Move every register away from its reset value
    task program_nondefault();
      set_prn(7);
      set_shifts(5, 3);
      set_doppler(32'h1234_5678, 32'h0009_0000);
      set_capture_cfg(2, 20, 1);
      reg_write(REG_AGC_CFG, (32'd500 << 16) | 32'd900);
      reg_write(REG_PASS_CFG, pass_cfg_value(3, 1, 1, 4));
      reg_write(REG_SAT_EN, 32'h0F0);
      reg_write(REG_SWEEP_COUNT, 32'h01_0203);
    endtask

    // Watch the pins while rst_n is low
    int reset_pin_faults = 0;
    int reset_pin_cycles = 0;

    task rst_n_pulse_watched(input realtime length);
      reset_pin_faults = 0;
      reset_pin_cycles = 0;
      fork
        reset_pulse(1, 0, length);
        begin
          wait_clk(5);
          while (vif.rst_n === 1'b0) begin
            reset_pin_cycles++;
            if (vif.fe_capture_en !== 1'b0 || vif.fe_agc_gain !== 6'd32 || vif.mbist_done !== 1'b0 ||
                vif.mbist_fail !== 1'b0)
              reset_pin_faults++;
            wait_clk(1);
          end
        end
      join
    endtask

    task reset_during(input string what, input int delay);
      wait_clk(delay);
      rst_n_pulse_watched(RESET_MIN + real'(random_range(0, 150)));
      check(reset_pin_faults == 0 && reset_pin_cycles > 5,
            $sformatf("%s: outputs held in reset for %0d cycles", what, reset_pin_cycles));
      wait_pclk(6);
      check_reset_state(what);
      wait_pclk(4);
      check(frontend.enable_last == 0, $sformatf("%s: fe_capture_en stays low", what));
      reg_write(REG_IRQ_ENABLE, IRQ_ALL);
    endtask

    // Transfer at the first pclk edge after a reset; either served with its
    // effect, or refused with none while the reset flag clears
    task first_cycle_access(input int kind, input bit core_reset, input string what);
      bit [31:0] rdata;
      bit [31:0] value;
      bit err;
      bit aborted;
      int waits;
      int wanted = random_range(2, 32);
      case (kind % 3)
        0: begin
          apb.transfer(1, REG_PRN, 32'(wanted), rdata, err, aborted, waits);
          wait_pclk(6);
          reg_read(REG_PRN, value);
          check(!aborted && (core_reset || !err) && (err ? value == 1 : value == wanted),
                $sformatf("%s: PRN write in the first cycle gets PSLVERR=%0d, PRN reads %0d", what, err, value));
          if (!err) prn_value = wanted;
        end
        1: begin
          apb.transfer(0, REG_ID, 0, rdata, err, aborted, waits);
          check(!aborted && (core_reset || !err) && (err ? rdata == 0 : rdata == ID_WORD),
                $sformatf("%s: ID read in the first cycle gets PSLVERR=%0d, 0x%08h", what, err, rdata));
          wait_pclk(6);
        end
        default: begin
          apb.transfer(1, REG_COMMAND, CMD_CLEAR, rdata, err, aborted, waits);
          wait_idle(2000, what);
          reg_read(REG_IRQ_STATUS, value);
          check(!aborted && (core_reset || !err) && value[IRQ_CLEAR] == !err &&
                (value & ~(32'b1 << IRQ_CLEAR)) == 0,
                $sformatf("%s: CLEAR in the first cycle gets PSLVERR=%0d, IRQ_STATUS 0x%02h", what, err, value));
          reg_write(REG_IRQ_STATUS, value);
        end
      endcase
      reg_read(REG_ID, value);
      require(value == ID_WORD, $sformatf("%s: later transfers are served", what));
    endtask

    // Assert a reset at a swept offset into a transfer and check that the
    // transfer ends and that nothing is carried out after the reset
    task reset_in_flight(input int kind, input realtime delay, input bit core, input bit bus,
                         input string what);
      bit [31:0] rdata;
      bit [31:0] value;
      bit err;
      bit aborted;
      int waits;
      bit is_write = (kind != 2);
      bit [11:0] addr = (kind == 0) ? REG_PRN : (kind == 1) ? REG_COMMAND : REG_ID;
      bit [31:0] data = (kind == 0) ? 32'd9 : CMD_CLEAR;
      reg_write(REG_PRN, 5);
      apb.cycle();
      fork
        apb.transfer(is_write, addr, data, rdata, err, aborted, waits);
        begin
          #(delay);
          reset_pulse(core, bus, RESET_MIN);
        end
      join
      wait_pclk(6);
      if (core) begin
        // Everything restarts from reset, so a request kept past it would show
        reg_read(REG_PRN, value);
        check(value == 1 && (kind != 2 || aborted || (err ? rdata == 0 : rdata == ID_WORD)),
              $sformatf("%s, offset %0.1f ns: transfer %s (PSLVERR=%0d, %0d waits), PRN reads %0d", what, delay,
                        transfer_result(aborted, err), err, waits, value));
        reg_read(REG_IRQ_STATUS, value);
        status(rdata);
        check(value == 0 && (rdata & ST_BUSY_BITS) == 0,
              $sformatf("%s, offset %0.1f ns: nothing runs after the reset (IRQ_STATUS 0x%02h, STATUS 0x%08h)",
                        what, delay, value, rdata));
        reg_write(REG_IRQ_ENABLE, IRQ_ALL);
        shadow_reset();
      end else begin
        // The bus reset alone keeps the configuration, and the write happens
        // once or not at all
        reg_read(REG_PRN, value);
        if (kind == 1) wait_idle(2000, what);
        reg_read(REG_IRQ_STATUS, rdata);
        check((kind == 0 ? (value == 5 || value == 9) : value == 5) && (rdata & ~(32'b1 << IRQ_CLEAR)) == 0 &&
              (kind == 1 || rdata == 0),
              $sformatf("%s, offset %0.1f ns: transfer %s, PRN reads %0d, IRQ_STATUS 0x%02h", what, delay,
                        transfer_result(aborted, err), value, rdata));
        if (rdata != 0) reg_write(REG_IRQ_STATUS, rdata);
        prn_value = int'(value);
        expect_read(REG_IRQ_ENABLE, IRQ_ALL, '1, $sformatf("%s, offset %0.1f ns", what, delay));
      end
    endtask

    function string transfer_result(input bit aborted, input bit err);
      if (aborted) return "abandoned";
      if (err) return "refused";
      return "served";
    endfunction

    // Wait for a pclk falling edge at a set phase of clk, away from both clk
    // edges, so that a transfer started there crosses the bridge in the same
    // number of clk cycles every time
    task align_to_clk();
      realtime phase;
      int tries = 0;
      do begin
        apb.cycle();
        phase = $realtime - vif.clk_rise_time;
        tries++;
      end while ((phase < 1.8 || phase >= 2.8) && tries < 64);
    endtask

    // Capture 1 ms and start a pass of code block 0 in lane 0 alone
    task short_pass_start(input sample_array_t samples, input int slot, input string what);
      reg_write(REG_IRQ_ENABLE, IRQ_ALL);
      set_capture_cfg(1, 32, 0);
      reg_write(REG_PASS_CFG, pass_cfg_value(0, 0, 1, slot));
      capture(1, samples, 100, what);
      align_to_clk();
      command(CMD_PASS, what);
    endtask

    // Sweep rst_n over the end of the replay of a short pass. The passes
    // start at the same clk phase, so they keep the same timing, and a reset
    // that falls PASS_END_LEAD cycles before the irq of an undisturbed pass
    // meets the cycle in which the replay ends. Nothing may survive the
    // reset, so every later pass must still replay its whole burst.
    task reset_pass_end(input string what);
      sample_array_t samples;
      longint timed;
      int slot = random_range(0, 11);
      int early = 0;
      int first;
      noise_burst(1, random32(), samples);
      short_pass_start(samples, slot, $sformatf("%s, timed pass", what));
      wait_done(IRQ_PASS, PASS_BUDGET, $sformatf("%s, timed pass", what), timed);
      check(timed >= CAPTURE_MS_SAMPLES, $sformatf("%s: the timed pass takes %0d cycles", what, timed));
      first = int'(timed) - PASS_END_LEAD - PASS_END_WINDOW / 2;
      for (int k = 0; k < PASS_END_WINDOW; k++) begin
        short_pass_start(samples, slot, $sformatf("%s #%0d", what, k));
        wait_clk(CAPTURE_MS_SAMPLES - 100);
        if (vif.irq !== 1'b0) early++;
        wait_clk(first + k - (CAPTURE_MS_SAMPLES - 100));
        reset_pulse(1, 0, RESET_MIN);
        wait_pclk(6);
        shadow_reset();
      end
      reg_write(REG_IRQ_ENABLE, IRQ_ALL);
      check(early == 0, $sformatf("%s: rst_n %0d to %0d cycles after PASS, no pass done within %0d cycles", what,
                                  first, first + PASS_END_WINDOW - 1, CAPTURE_MS_SAMPLES - 100));
    endtask

    task recovery_pass(input string what);
      sample_array_t samples;
      longint cycles;
      int slot = random_range(0, 11);
      int code_phase = random_range(0, 2045);
      int block = code_phase / 64;
      int prn = random_range(1, 32);
      int bin = random_range(0, LANES - 1);
      set_capture_cfg(1, 32, 0);
      set_shifts(10, 2);
      set_doppler(0, 524800);
      one_satellite(prn, code_phase, bin_nco_word(0, 524800, bin), 400, 1000, 1000, CAPTURE_MS_SAMPLES, random32(),
                    samples);
      set_prn(prn);
      capture(1, samples, 100, what);
      run_clear(what);
      run_pass(block, 0, all_lanes(), slot, what, cycles);
      compare_scratch(what, 6);
      compare_grid(slot, 16 * block, 16, what);
    endtask

    task test_reset_clk();
      sample_array_t samples;
      bit [31:0] rdata;
      bit [31:0] value;
      bit err;
      bit aborted;
      int waits;
      int slow = 0;
      int wrong = 0;
      realtime released;

      note("reset_clk: core reset alone");
      bring_up();

      // rst_n during a capture
      program_nondefault();
      noise_burst(2, random32(), samples);
      frontend.arm(samples, 2 * CAPTURE_MS_SAMPLES, 100, random32() | 1);
      command(CMD_CAPTURE, "capture before rst_n");
      reset_during("rst_n during a capture", random_range(300, 3000));

      // Transfers while rst_n is low end at once with PSLVERR and no data
      vif.rst_n = 0;
      wait_pclk(8);
      for (int n = 0; n < 6; n++) begin
        bit [11:0] addr = (n % 3 == 0) ? REG_ID : (n % 3 == 1) ? REG_PRN : REG_COMMAND;
        apb.transfer(n % 2, addr, (n % 2) ? CMD_CLEAR : 0, rdata, err, aborted, waits);
        if (!err || rdata != 0 || aborted) wrong++;
        if (waits > 0) slow++;
      end
      check(wrong == 0 && slow == 0,
            $sformatf("rst_n low: 6 transfers end with PSLVERR and PRDATA 0 (%0d wrong, %0d with wait states)",
                      wrong, slow));
      #(real'(random_range(0, 300)) / 10.0);
      vif.rst_n = 1;
      first_cycle_access(1, 1, "after a long rst_n");
      check_reset_state("after a long rst_n");
      reg_write(REG_IRQ_ENABLE, IRQ_ALL);

      // rst_n during each operation
      set_capture_cfg(1, 32, 0);
      noise_burst(1, random32(), samples);
      capture(1, samples, 100, "capture before a pass");
      program_nondefault();
      reg_write(REG_PASS_CFG, pass_cfg_value(random_range(0, 31), 0, all_lanes(), 2));
      command(CMD_PASS, "pass before rst_n");
      reset_during("rst_n during a pass", random_range(200, 3000));

      reg_write(REG_SWEEP_COUNT, 32'h00_0FFF);
      program_nondefault();
      reg_write(REG_SWEEP_COUNT, 32'h00_0FFF);
      command(CMD_SWEEP, "sweep before rst_n");
      reset_during("rst_n during a sweep", random_range(100, 3000));

      command(CMD_CLEAR, "clear before rst_n");
      reset_during("rst_n during a clear", random_range(20, 400));

      bist_request();
      reset_during("rst_n during BIST", random_range(100, 8000));

      set_capture_cfg(1, 32, 0);
      capture(1, samples, 100, "capture before a job");
      command(CMD_JOB, "job before rst_n");
      reset_during("rst_n during a job", random_range(100, 6000));

      // rst_n swept over a transfer in flight
      for (int k = 0; k < 60; k++)
        reset_in_flight(k % 3, 4.3 * k + 0.17, 1, 0, "rst_n in flight");

      // Transfers in the first cycle after rst_n
      for (int k = 0; k < 9; k++) begin
        #(real'(random_range(0, 3125)) / 100.0);
        reset_pulse(1, 0, RESET_MIN);
        first_cycle_access(k, 1, $sformatf("first cycle after rst_n #%0d", k));
        reg_write(REG_IRQ_ENABLE, IRQ_ALL);
        shadow_reset();
      end

      reset_pass_end("rst_n at the end of a replay");
      recovery_pass("after the rst_n sweep");
    endtask

    task test_reset_apb();
      sample_array_t samples;
      bit [31:0] value;
      bit [31:0] rdata;
      bit err;
      bit aborted;
      int waits;
      int faults = 0;
      longint cycles;

      note("reset_apb: bus reset alone");
      bring_up();

      // presetn during a capture: the capture goes on, configuration stays
      program_nondefault();
      set_capture_cfg(1, 20, 0);
      noise_burst(1, random32(), samples);
      frontend.arm(samples, CAPTURE_MS_SAMPLES, 100, random32() | 1);
      command(CMD_CAPTURE, "capture before presetn");
      wait_clk(random_range(300, 2000));
      reset_pulse(0, 1, RESET_MIN + real'(random_range(0, 200)));
      wait_pclk(4);
      wait_done(IRQ_CAPTURE, 6000, "capture across presetn", cycles);
      check(frontend.taken.size() == CAPTURE_MS_SAMPLES && frontend.overruns <= 2,
            $sformatf("capture across presetn: %0d samples taken", frontend.taken.size()));
      expect_read(REG_PRN, 7, '1, "after presetn");
      expect_read(REG_SHIFT_CFG, 32'h0305, '1, "after presetn");
      expect_read(REG_DOPPLER_BASE, 32'h1234_5678, '1, "after presetn");
      expect_read(REG_DOPPLER_STEP, 32'h0009_0000, '1, "after presetn");
      expect_read(REG_SAT_EN, 32'h0F0, '1, "after presetn");
      expect_read(REG_SWEEP_COUNT, 32'h01_0203, '1, "after presetn");
      expect_read(REG_AGC_CFG, (32'd500 << 16) | 32'd900, '1, "after presetn");
      expect_read(REG_PASS_CFG, pass_cfg_value(3, 1, 1, 4), '1, "after presetn");
      expect_read(REG_CAPTURE_CFG, 32'h0000_1401, '1, "after presetn");
      expect_read(REG_IRQ_ENABLE, IRQ_ALL, '1, "after presetn");
      status(value);
      check(value[ST_LOADED] && value[19:16] == 1, $sformatf("after presetn: STATUS 0x%08h shows the burst", value));

      // irq follows presetn and comes back for a pending cause
      command(CMD_CLEAR, "clear before presetn");
      while (vif.irq !== 1'b1 && vif.clk_count - command_clk < 2000) apb.cycle();
      vif.presetn = 0;
      wait_pclk(4);
      check(vif.irq === 1'b0, "presetn: irq low during the bus reset");
      #(real'(random_range(0, 310)) / 10.0);
      vif.presetn = 1;
      wait_pclk(8);
      check(vif.irq === 1'b1, "presetn: irq returns for the pending clear done");
      expect_read(REG_IRQ_STATUS, 32'b1 << IRQ_CLEAR, '1, "after presetn");
      reg_write(REG_IRQ_STATUS, IRQ_ALL);
      prn_value = 7;

      // presetn swept over a transfer in flight
      for (int k = 0; k < 45; k++)
        reset_in_flight(k % 3, 6.1 * k + 0.29, 0, 1, "presetn in flight");

      // presetn over an indirect write: done once or not at all
      run_clear("clear before indirect writes");
      for (int k = 0; k < 24; k++) begin
        int word = 64 + 2 * k;
        bit [63:0] data = random64();
        bit [63:0] seen;
        reg_write(REG_MEM_ADDR, (32'(MEM_GRID + 2) << 16) | 32'(word));
        reg_write(REG_MEM_WDATA_LO, data[31:0]);
        reg_write(REG_MEM_WDATA_HI, data[63:32]);
        apb.cycle();
        fork
          apb.transfer(1, REG_MEM_CMD, MEM_WRITE, rdata, err, aborted, waits);
          begin
            #(9.1 * k + 0.41);
            reset_pulse(0, 1, RESET_MIN);
          end
        join
        wait_pclk(6);
        reg_read(REG_MEM_ADDR, value);
        mem_read(MEM_GRID + 2, word, seen);
        check((value == ((32'(MEM_GRID + 2) << 16) | 32'(word + 1)) && seen == data) ||
              (value == ((32'(MEM_GRID + 2) << 16) | 32'(word)) && seen == grid_model[2][word]),
              $sformatf("presetn over MEM_CMD write #%0d (%s): MEM_ADDR 0x%08h, word 0x%016h", k,
                        transfer_result(aborted, err), value, seen));
        grid_model[2][word] = seen;
      end
      compare_grid(2, 63, 50, "after presetn over indirect writes");

      // Transfers in the first cycle after presetn
      for (int k = 0; k < 9; k++) begin
        #(real'(random_range(0, 3125)) / 100.0);
        reset_pulse(0, 1, RESET_MIN);
        first_cycle_access(k, 0, $sformatf("first cycle after presetn #%0d", k));
      end

      // Both resets together, swept and staggered
      for (int k = 0; k < 36; k++)
        reset_in_flight(k % 3, 7.7 * k + 0.53, 1, 1, "both resets in flight");
      for (int k = 0; k < 9; k++) begin
        realtime gap = real'(random_range(0, 2000)) / 10.0;
        fork
          reset_pulse(1, 0, RESET_MIN + gap);
          begin
            #(gap / 2.0);
            reset_pulse(0, 1, RESET_MIN);
          end
        join
        first_cycle_access(1 + k % 2, 1, $sformatf("first cycle after staggered resets #%0d", k));
        check_reset_state($sformatf("after staggered resets #%0d", k));
        reg_write(REG_IRQ_ENABLE, IRQ_ALL);
      end

      recovery_pass("after the bus resets");

      // Indirect accesses set up just after presetn falls and held until
      // apb_pready. Each is served after the release, exactly once.
      for (int k = 0; k < 8; k++) begin
        int word = 160 + 3 * k;
        bit write = k[0];
        string kind = "read";
        bit [63:0] data = random64();
        bit [63:0] seen;
        bit [31:0] addr_value = (32'(MEM_GRID + 2) << 16) | 32'(word);
        if (write) kind = "write";
        reg_write(REG_MEM_ADDR, addr_value);
        reg_write(REG_MEM_WDATA_LO, data[31:0]);
        reg_write(REG_MEM_WDATA_HI, data[63:32]);
        apb.cycle();
        #(3.7 * k + 0.23);
        vif.presetn = 0;
        apb.hold_in_reset = 1;
        fork
          apb.transfer(1, REG_MEM_CMD, write ? MEM_WRITE : MEM_READ, rdata, err, aborted, waits);
          begin
            #(RESET_MIN);
            vif.presetn = 1;
          end
        join
        apb.hold_in_reset = 0;
        wait_pclk(2);
        if (!write) begin
          reg_read(REG_MEM_RDATA_LO, value);
          check(value == grid_model[2][word][31:0],
                $sformatf("MEM_CMD read held over presetn: MEM_RDATA_LO 0x%08h (expected 0x%08h)", value,
                          grid_model[2][word][31:0]));
        end
        reg_read(REG_MEM_ADDR, value);
        if (write) grid_model[2][word] = data;
        mem_read(MEM_GRID + 2, word, seen);
        check(!err && !aborted && value == addr_value + 1 && seen == grid_model[2][word],
              $sformatf("MEM_CMD %s set up %0.1f ns into presetn: %s after %0d waits, MEM_ADDR 0x%08h (expected 0x%08h)",
                        kind, PCLK_PERIOD - (3.7 * k + 0.23), transfer_result(aborted, err), waits,
                        value, addr_value + 1));
      end
      compare_grid(2, 159, 26, "after indirect accesses held over presetn");
    endtask

    task test_reset_mem();
      int target_grid = random_range(0, 11);
      int region = random_range(1, 14) * 32;
      int loaded_slots[$];
      int loaded_words[$];
      bit [63:0] block[$];
      bit [63:0] seen;
      bit [31:0] rdata;
      bit err;
      bit aborted;
      int waits;
      int word;
      int differ = 0;
      bit [63:0] data;
      bit [63:0] old_value;

      note($sformatf("reset_mem: resets during indirect writes to grid %0d, words %0d..%0d", target_grid, region,
                     region + 31));
      bring_up();
      run_clear("clear");
      for (int n = 0; n < 32; n++) block.push_back(random64());
      grid_write_block(target_grid, region, block);
      for (int s = 0; s < NUM_SATS; s++) begin
        for (int n = 0; n < 2 && s != target_grid; n++) begin
          word = random_range(0, 511);
          grid_write(s, word, random64());
          loaded_slots.push_back(s);
          loaded_words.push_back(word);
        end
      end

      // Reset at swept offsets into an indirect write
      for (int k = 0; k < 32; k++) begin
        bit core = (k % 4 != 3);
        bit bus = (k % 4 >= 2);
        word = region + random_range(0, 31);
        data = random64();
        old_value = grid_model[target_grid][word];
        reg_write(REG_MEM_ADDR, (32'(MEM_GRID + target_grid) << 16) | 32'(word));
        reg_write(REG_MEM_WDATA_LO, data[31:0]);
        reg_write(REG_MEM_WDATA_HI, data[63:32]);
        apb.cycle();
        fork
          apb.transfer(1, REG_MEM_CMD, MEM_WRITE, rdata, err, aborted, waits);
          begin
            #(8.3 * k + 0.11);
            reset_pulse(core, bus, RESET_MIN);
          end
        join
        wait_pclk(6);
        mem_read(MEM_GRID + target_grid, word, seen);
        check(seen == data || seen == old_value,
              $sformatf("reset (rst_n %0d presetn %0d) %0.1f ns into a write of grid %0d word %0d: %s value", core,
                        bus, 8.3 * k + 0.11, target_grid, word, (seen == data) ? "new" : "old"));
        grid_model[target_grid][word] = seen;
      end

      // Read everything back
      compare_grid(target_grid, region - 1, 34, "after the resets");
      // A flat list, because Verilator 5.046 mishandles queues inside an array
      foreach (loaded_slots[n]) begin
        mem_read(MEM_GRID + loaded_slots[n], loaded_words[n], seen);
        if (seen != grid_model[loaded_slots[n]][loaded_words[n]]) begin
          differ++;
          $display("  grid %0d word %0d: seen 0x%016h, expected 0x%016h", loaded_slots[n], loaded_words[n], seen,
                   grid_model[loaded_slots[n]][loaded_words[n]]);
        end
      end
      check(differ == 0, $sformatf("after the resets: the %0d words loaded in the other grids are intact",
                                   loaded_words.size()));
    endtask

    // ---------------------------------------------------------------------------
    // Refusals

    function string op_name(input int op);
      case (op)
        OP_CAPTURE: return "capture";
        OP_PASS:    return "pass";
        OP_JOB:     return "job";
        OP_CLEAR:   return "clear";
        OP_SWEEP:   return "sweep";
        default:    return "BIST";
      endcase
    endfunction

    function int op_irq(input int op);
      case (op)
        OP_CAPTURE: return IRQ_CAPTURE;
        OP_PASS:    return IRQ_PASS;
        OP_JOB:     return IRQ_JOB;
        OP_CLEAR:   return IRQ_CLEAR;
        OP_SWEEP:   return IRQ_SWEEP;
        default:    return IRQ_BIST;
      endcase
    endfunction

    function int op_status_bit(input int op);
      case (op)
        OP_CAPTURE: return ST_CAPTURE;
        OP_PASS:    return ST_PASS;
        OP_JOB:     return ST_JOB;
        OP_CLEAR:   return ST_CLEAR;
        OP_SWEEP:   return ST_SWEEP;
        default:    return ST_BIST;
      endcase
    endfunction

    task start_op(input int op);
      sample_array_t samples;
      case (op)
        OP_CAPTURE: begin
          noise_burst(1, random32(), samples);
          frontend.arm(samples, CAPTURE_MS_SAMPLES, 50, random32() | 1);
          command(CMD_CAPTURE, "start a capture");
        end
        OP_PASS:  command(CMD_PASS, "start a pass");
        OP_JOB:   command(CMD_JOB, "start a job");
        OP_CLEAR: command(CMD_CLEAR, "start a clear");
        OP_SWEEP: command(CMD_SWEEP, "start a sweep");
        default: begin
          command_clk = vif.clk_count;
          bist_request();
        end
      endcase
    endtask

    // A random in-range value for a configuration register, different from now
    function bit [31:0] other_value(input bit [11:0] addr, input bit [31:0] now);
      bit [31:0] value;
      do begin
        value = random32() & write_mask(addr);
        case (addr)
          REG_CAPTURE_CFG: value[3:0] = 4'(random_range(1, 8));
          REG_PRN:         value[5:0] = 6'(random_range(1, 32));
          REG_PASS_CFG:    begin
            value[11:8] = 4'(random_range(0, NUM_GROUPS - 1));
            value[27:24] = 4'(random_range(0, 11));
            value[16 +: LANES] = all_lanes();
          end
          REG_MEM_ADDR:    value[20:16] = 5'(random_range(0, 16));
          default: if (addr >= REG_PHASE) value = 32'(random_phase_value());
        endcase
      end while (value == now || write_out_of_range(addr, value));
      return value;
    endfunction

    // Every write the specification refuses while an operation runs. Each
    // attempt is followed by a STATUS read that proves the operation was still
    // running.
    task refusal_attempt(input int op, input int attempt, output bit still_busy);
      bit [11:0] config_regs[] = '{REG_CAPTURE_CFG, REG_AGC_CFG, REG_PRN, REG_DOPPLER_BASE, REG_DOPPLER_STEP,
                                   REG_PASS_CFG, REG_SHIFT_CFG, REG_SAT_EN, REG_SWEEP_COUNT, REG_MEM_ADDR,
                                   REG_MEM_WDATA_LO, REG_MEM_WDATA_HI};
      bit [31:0] value;
      bit [31:0] now;
      bit [31:0] busy_expected;
      bit err;
      string what = $sformatf("during a %s", op_name(op));
      if (attempt < 5) begin
        command_refused(32'(attempt + 1), what);
      end else if (attempt < 7) begin
        reg_access(1, REG_MEM_CMD, (attempt == 5) ? MEM_READ : MEM_WRITE, value, err);
        check(err, $sformatf("%s: MEM_CMD %s refused with PSLVERR", what, (attempt == 5) ? "read" : "write"));
      end else if (attempt < 7 + config_regs.size()) begin
        bit [11:0] addr = config_regs[attempt - 7];
        reg_read(addr, now);
        expect_refused(addr, other_value(addr, now), what);
      end else if (attempt < 7 + config_regs.size() + 3) begin
        bit [11:0] addr = random_phase_addr();
        reg_read(addr, now);
        expect_refused(addr, other_value(addr, now), what);
      end else if (attempt == 7 + config_regs.size() + 3) begin
        write_raw(REG_IRQ_ENABLE, 32'h3F, err);
        reg_read(REG_IRQ_ENABLE, value);
        check(!err && value == 32'h3F, $sformatf("%s: IRQ_ENABLE write accepted (reads 0x%02h)", what, value));
        write_raw(REG_IRQ_ENABLE, IRQ_ALL, err);
        require(!err, "IRQ_ENABLE restored");
      end else if (attempt == 7 + config_regs.size() + 4) begin
        write_raw(REG_IRQ_STATUS, IRQ_ALL, err);
        check(!err, $sformatf("%s: IRQ_STATUS write of ones accepted", what));
      end else begin
        write_raw(REG_STATUS, 32'h0000_0700, err);
        status(value);
        check(!err && value[10:8] == 0, $sformatf("%s: STATUS sticky bits cleared (0x%08h)", what, value));
      end
      status(value);
      still_busy = value[op_status_bit(op)];
      busy_expected = (32'b1 << op_status_bit(op)) | (32'b1 << ST_BUSY);
      check(still_busy && (value & ST_BUSY_BITS) == busy_expected,
            $sformatf("%s: STATUS 0x%08h still shows only the %s", what, value, op_name(op)));
    endtask

    // A refused BIST request while the operation runs, and the W1C of its flag
    task bist_refused_during(input int op);
      bit [31:0] value;
      bit err;
      string what = $sformatf("during a %s", op_name(op));
      bist_request();
      wait_clk(2);
      status(value);
      check(vif.mbist_done === 1'b1 && vif.mbist_fail === 1'b1 && value[ST_BIST_REFUSED] && !value[ST_BIST],
            $sformatf("%s: BIST request refused (mbist_done %b mbist_fail %b, STATUS 0x%08h)", what, vif.mbist_done,
                      vif.mbist_fail, value));
      write_raw(REG_STATUS, 32'b1 << ST_BIST_REFUSED, err);
      status(value);
      check(!err && !value[ST_BIST_REFUSED], $sformatf("%s: BIST_REFUSED cleared by W1C (0x%08h)", what, value));
    endtask

    task refusals_during(input int op);
      bit busy;
      longint cycles;
      int attempt = 0;
      // A clear is too short for the whole list, so it is started again. Two
      // attempts of up to five transfers take 2.5 us, inside the 512 cycles
      // of a clear at the fastest clock (3.58 us at 6.9823 ns).
      int per_run = (op == OP_CLEAR) ? 2 : ATTEMPTS + 1;
      while (attempt < ATTEMPTS + ((op == OP_BIST) ? 0 : 1)) begin
        start_op(op);
        for (int n = 0; n < per_run && attempt < ATTEMPTS + ((op == OP_BIST) ? 0 : 1); n++) begin
          if (attempt == ATTEMPTS) bist_refused_during(op);
          else refusal_attempt(op, attempt, busy);
          attempt++;
        end
        if (op == OP_JOB) begin
          command(CMD_ABORT, "abort the job");
          wait_done(IRQ_ABORT, 2000, "job aborted", cycles);
        end else if (op == OP_BIST) begin
          abort_bist();
        end else begin
          wait_done(op_irq(op), 40000, $sformatf("%s with refusals", op_name(op)), cycles);
        end
      end
    endtask

    task abort_op(input int op);
      bit [31:0] value;
      longint cycles;
      string what = $sformatf("abort of a %s", op_name(op));
      start_op(op);
      wait_clk((op == OP_CLEAR) ? random_range(20, 200) : random_range(100, 1500));
      command(CMD_ABORT, what);
      wait_clk(16);
      status(value);
      check((value & ST_BUSY_BITS) == 0, $sformatf("%s: stopped within 16 cycles (STATUS 0x%08h)", what, value));
      wait_done(IRQ_ABORT, 1000, what, cycles);
      if (op == OP_CAPTURE) begin
        check(!frontend.enable_last && !value[ST_LOADED],
              $sformatf("%s: fe_capture_en low, burst loaded cleared (STATUS 0x%08h)", what, value));
        command_refused(CMD_PASS, "after a capture abort");
        command_refused(CMD_JOB, "after a capture abort");
      end
    endtask

    // ABORT while BIST runs is accepted and does not stop it
    task abort_bist();
      bit [31:0] value;
      string what = "abort during BIST";
      command(CMD_ABORT, what);
      wait_clk(16);
      status(value);
      check(value[ST_BIST] && vif.mbist_done === 1'b0, $sformatf("%s: BIST goes on (STATUS 0x%08h)", what, value));
      while (vif.mbist_done !== 1'b1 && vif.clk_count - command_clk < 3 * BIST_CYCLES) wait_clk(16);
      while (vif.irq !== 1'b1 && vif.clk_count - command_clk < 4 * BIST_CYCLES) apb.cycle();
      reg_read(REG_IRQ_STATUS, value);
      check(vif.mbist_fail === 1'b0 && value[IRQ_BIST] && (value & ~32'h60) == 0,
            $sformatf("%s: BIST ends and passes, IRQ_STATUS 0x%02h", what, value));
      reg_write(REG_IRQ_STATUS, value);
    endtask

    task test_refusals();
      bit [11:0] rw_regs[] = '{REG_IRQ_ENABLE, REG_CAPTURE_CFG, REG_AGC_CFG, REG_PRN, REG_DOPPLER_BASE,
                               REG_DOPPLER_STEP, REG_PASS_CFG, REG_SHIFT_CFG, REG_SAT_EN, REG_SWEEP_COUNT,
                               REG_MEM_ADDR, REG_MEM_WDATA_LO, REG_MEM_WDATA_HI};
      bit [31:0] value;
      bit [31:0] written;
      bit err;
      bit [23:0] index;
      int total;
      int group;
      sample_array_t samples;
      longint cycles;
      bit [31:0] unknown_commands[] = '{0, 6, 7, 8, 9, 10, 11, 12, 13, 14, 16, 17};
      bit [31:0] bad_bursts[] = '{0, 9, 15};
      bit [31:0] bad_prns[] = '{0, 33, 63};
      bit [31:0] bad_mem_commands[] = '{0, 3, 4, 15};
      bit [31:0] bad_phases[] = '{PHASE_LIMIT, PHASE_LIMIT + 1, 32'h3F_FFFF};
      bit [31:0] peak_words[128];
      int changed = 0;

      note("refusals: idle rules");
      bring_up();

      // Register read-back and read-only addresses
      foreach (rw_regs[n]) begin
        reg_read(rw_regs[n], value);
        written = other_value(rw_regs[n], value);
        reg_write(rw_regs[n], written);
        expect_read(rw_regs[n], written, '1, "read-back");
      end
      for (int n = 0; n < 6; n++) begin
        bit [11:0] addr = random_phase_addr();
        written = 32'(random_phase_value());
        reg_write(addr, written);
        expect_read(addr, written, '1, "read-back");
      end
      reg_write(REG_IRQ_ENABLE, IRQ_ALL);
      reg_write(REG_CAPTURE_CFG, 32'h0000_2001);
      reg_write(REG_PRN, 3);
      reg_write(REG_PASS_CFG, pass_cfg_value(5, 0, all_lanes(), 0));
      reg_write(REG_SAT_EN, 32'hFFF);
      reg_write(REG_SWEEP_COUNT, 32'h00_17FF);
      reg_write(REG_SHIFT_CFG, 32'h0408);
      reg_write(REG_DOPPLER_BASE, 0);
      reg_write(REG_DOPPLER_STEP, 524800);
      shadow_reset();
      prn_value = 3;
      reg_write(REG_ID, 32'h0);
      reg_write(REG_CONFIG, 32'h0);
      reg_write(REG_MEM_RDATA_LO, 32'hFFFF_FFFF);
      reg_write(REG_PEAK, 32'hFFFF_FFFF);
      reg_write(12'h044, 32'hFFFF_FFFF);
      reg_write(12'hFFC, 32'hFFFF_FFFF);
      expect_read(REG_ID, ID_WORD, '1, "after writes to read-only registers");
      expect_read(REG_CONFIG, 32'(LANES) | (32'(NUM_GROUPS) << 8) | (32'(NUM_SATS) << 16), '1,
                  "after writes to read-only registers");
      expect_read(12'h044, 0, '1, "unmapped address");
      expect_read(12'h0F0, 0, '1, "unmapped address");
      expect_read(12'h1C0, 0, '1, "unmapped address");
      expect_read(12'hFFC, 0, '1, "unmapped address");
      expect_read(REG_PEAK + 12'h038, 0, '1, "unused peak offset");
      expect_read(REG_COMMAND, 0, '1, "write-only register");
      expect_read(REG_MEM_CMD, 0, '1, "write-only register");

      // Commands that need a burst, unknown commands, ABORT while idle
      command_refused(CMD_PASS, "no burst loaded");
      command_refused(CMD_JOB, "no burst loaded");
      foreach (unknown_commands[n]) command_refused(unknown_commands[n], "unknown command");
      command(CMD_ABORT, "abort while idle");
      wait_pclk(8);
      expect_read(REG_IRQ_STATUS, 0, '1, "abort while idle");
      status(value);
      check((value & ST_BUSY_BITS) == 0, $sformatf("refused commands start nothing (STATUS 0x%08h)", value));

      // Values out of range
      foreach (bad_bursts[n]) expect_refused(REG_CAPTURE_CFG, 32'h0000_2000 | bad_bursts[n], "burst_ms");
      foreach (bad_prns[n]) expect_refused(REG_PRN, bad_prns[n], "PRN");
      expect_refused(REG_PASS_CFG, pass_cfg_value(1, NUM_GROUPS, all_lanes(), 0), "Doppler group");
      expect_refused(REG_PASS_CFG, pass_cfg_value(1, 15, all_lanes(), 0), "Doppler group");
      expect_refused(REG_PASS_CFG, pass_cfg_value(1, 0, all_lanes(), 12), "satellite slot");
      expect_refused(REG_PASS_CFG, pass_cfg_value(1, 0, all_lanes(), 15), "satellite slot");
      expect_refused(REG_PASS_CFG, pass_cfg_value(1, 0, 0, 0), "empty lane mask");
      group = NUM_GROUPS - 1;
      if ((~group_lanes(group) & all_lanes()) != 0)
        expect_refused(REG_PASS_CFG, pass_cfg_value(1, group, ~group_lanes(group), 0), "mask of unused lanes only");
      expect_refused(REG_MEM_ADDR, 32'(17) << 16, "memory 17");
      expect_refused(REG_MEM_ADDR, (32'(31) << 16) | 5, "memory 31");
      foreach (bad_mem_commands[n]) expect_refused(REG_MEM_CMD, bad_mem_commands[n], "MEM_CMD");
      for (int n = 0; n < 8; n++) begin
        bit [11:0] addr = (n < 4) ? phase_addr(n, n) : random_phase_addr();
        reg_write(addr, 12345);
        foreach (bad_phases[m]) expect_refused(addr, bad_phases[m], "phase register");
        expect_accepted(addr, PHASE_LIMIT - 1, "largest phase value");
      end

      // Give each of the 48 phase registers its own value, then read all back
      begin
        bit [31:0] phase_values[NUM_SATS][4];
        for (int sat = 0; sat < NUM_SATS; sat++) begin
          for (int kind = 0; kind < 4; kind++) begin
            phase_values[sat][kind] = random32() % PHASE_LIMIT;
            reg_write(phase_addr(sat, kind), phase_values[sat][kind]);
          end
        end
        for (int sat = 0; sat < NUM_SATS; sat++) begin
          for (int kind = 0; kind < 4; kind++) begin
            expect_read(phase_addr(sat, kind), phase_values[sat][kind], '1, "distinct phase registers");
          end
        end
      end
      expect_accepted(REG_CAPTURE_CFG, 32'h0000_2008, "burst_ms 8");
      expect_accepted(REG_CAPTURE_CFG, 32'h0000_2001, "burst_ms 1");
      expect_accepted(REG_PRN, 32, "PRN 32");
      expect_accepted(REG_PRN, 1, "PRN 1");
      expect_accepted(REG_PASS_CFG, pass_cfg_value(31, NUM_GROUPS - 1, all_lanes(), 11), "last group and slot");
      expect_accepted(REG_MEM_ADDR, (32'(16) << 16) | 511, "memory 16");
      reg_write(REG_PRN, 3);
      reg_write(REG_CAPTURE_CFG, 32'h0000_2001);
      reg_write(REG_PASS_CFG, pass_cfg_value(5, 0, all_lanes(), 0));

      // A sentinel word that refused commands and indirect writes must keep
      phase_known = 0;
      reg_write(REG_SWEEP_COUNT, 32'h00_17FF);
      count_a = 256;
      count_b = 24;
      run_clear("clear before the refusals");
      grid_write(11, 500, 64'h0123_4567_89AB_CDEF);
      reg_write(REG_MEM_ADDR, (32'(MEM_GRID + 11) << 16) | 500);
      reg_write(REG_MEM_WDATA_LO, 32'h5555_5555);
      reg_write(REG_MEM_WDATA_HI, 32'hAAAA_AAAA);

      // Refusals during each operation
      for (int op = OP_CAPTURE; op <= OP_SWEEP; op++) begin
        note($sformatf("refusals during a %s", op_name(op)));
        refusals_during(op);
        if (op == OP_CAPTURE) capture_ms = 1;
        if (op == OP_CLEAR) grid_clear(grid_model);
        expect_read(REG_MEM_ADDR, (32'(MEM_GRID + 11) << 16) | 500, '1, "MEM_ADDR kept");
        compare_grid(11, 500, 1, $sformatf("after refusals during a %s", op_name(op)));
        reg_write(REG_MEM_ADDR, (32'(MEM_GRID + 11) << 16) | 500);
      end
      note("refusals during BIST");
      refusals_during(OP_BIST);

      // Aborts
      capture_ms = 0;
      abort_op(OP_CAPTURE);
      set_capture_cfg(1, 32, 0);
      noise_burst(1, random32(), samples);
      capture(1, samples, 100, "capture for the aborts");
      abort_op(OP_PASS);

      // Start and abort a pass with every PRN
      for (int prn = 1; prn <= 32; prn++) begin
        reg_write(REG_PRN, 32'(prn));
        command(CMD_PASS, $sformatf("pass with PRN %0d", prn));
        command(CMD_ABORT, $sformatf("abort of the pass with PRN %0d", prn));
        wait_done(IRQ_ABORT, 1000, $sformatf("abort of the pass with PRN %0d", prn), cycles);
      end
      abort_op(OP_JOB);
      run_clear("clear before the sweep abort");
      load_sweep_target(12'hFFF, 256, 64, 1, index, total);
      abort_op(OP_SWEEP);
      check_peak_consistency("aborted sweep", peak_words);
      wait_clk(200);
      for (int i = 0; i < 8; i++) begin
        reg_read(REG_PEAK + 12'(64 * i), value);
        if (value != peak_words[16 * i]) changed++;
        reg_read(REG_PEAK + 12'(64 * i + 4), value);
        if (value != peak_words[16 * i + 1]) changed++;
      end
      check(changed == 0, $sformatf("aborted sweep: the list stays as it was (%0d words changed)", changed));
      abort_op(OP_CLEAR);
    endtask

    // ---------------------------------------------------------------------------
    // Memory BIST

    // Raise mbist_start at a swept clk cycle into a transfer, from early to
    // late. An early request starts BIST and the transfer is refused; a request
    // that meets the command or access in progress is refused; after an
    // indirect read has ended BIST may start again. Both starting, or both
    // refused, is wrong. A core reset ends each BIST to keep the sweep short.
    task bist_race(input bit indirect, input int latest, input string what);
      bit [31:0] rdata;
      bit [31:0] value;
      bit [31:0] low_word;
      bit [31:0] high_word;
      bit [63:0] pattern;
      bit err;
      bit aborted;
      int waits;
      int outcome;
      int last_outcome = 0;
      int counts[4] = '{0, 0, 0, 0};
      bit order_ok = 1;
      for (int k = 0; k <= latest; k++) begin
        if (indirect) begin
          pattern = random64();
          mem_write(MEM_GRID + 1, k, pattern);
          reg_write(REG_MEM_ADDR, (32'(MEM_GRID + 1) << 16) | 32'(k));
        end
        apb.cycle();
        fork
          apb.transfer(1, indirect ? REG_MEM_CMD : REG_COMMAND, indirect ? MEM_READ : CMD_CLEAR, rdata, err,
                       aborted, waits);
          begin
            repeat (k) @(negedge vif.clk);
            vif.mbist_start = 1;
            wait_clk(3);
            vif.mbist_start = 0;
          end
        join
        wait_clk(4);
        status(value);
        if (err && value[ST_BIST] && !value[ST_BIST_REFUSED] && vif.mbist_done === 1'b0) outcome = 0;
        else if (!err && !value[ST_BIST] && value[ST_BIST_REFUSED] && vif.mbist_done === 1'b1 &&
                 vif.mbist_fail === 1'b1) outcome = 1;
        else if (indirect && !err && value[ST_BIST] && !value[ST_BIST_REFUSED]) outcome = 2;
        else outcome = 3;
        if (indirect && !err) begin
          reg_read(REG_MEM_RDATA_LO, low_word);
          reg_read(REG_MEM_RDATA_HI, high_word);
          if ({high_word, low_word} != pattern) outcome = 3;
        end
        if (outcome == 1 && !indirect && !value[ST_CLEAR]) outcome = 3;
        if (outcome < last_outcome) order_ok = 0;
        last_outcome = outcome;
        counts[outcome]++;
        require(outcome != 3,
                $sformatf("%s, request %0d cycles in: PSLVERR=%0d, STATUS 0x%08h, mbist_done %b, mbist_fail %b", what,
                          k, err, value, vif.mbist_done, vif.mbist_fail));
        reset_pulse(1, 0, RESET_MIN);
        wait_pclk(6);
        reg_write(REG_IRQ_ENABLE, IRQ_ALL);
      end
      shadow_reset();
      check(order_ok && counts[3] == 0 && counts[0] > 0 && counts[1] > 0,
            $sformatf("%s: %0d requests win, %0d are refused, %0d start after the access, in that order", what,
                      counts[0], counts[1], counts[2]));
    endtask

    task test_bist();
      sample_array_t samples;
      bit [31:0] value;
      longint cycles;
      bit [23:0] index;
      int total;
      int held = 0;
      int fell = 0;
      int marks_kept = 0;
      realtime start;
      int transfer_cycles;

      note("bist: memory BIST of all macros");
      bring_up();
      set_capture_cfg(1, 32, 0);
      noise_burst(1, random32(), samples);
      capture(1, samples, 100, "capture before BIST");

      // Mark one word in every macro
      for (int m = 0; m < MEMORIES; m++) mem_write(m, 29 * m + 7, MARK_WORD);

      // BIST with mbist_start held high, and a second request while it runs
      command_clk = vif.clk_count;
      wait_clk(1);
      vif.mbist_start = 1;
      for (int n = 0; n < 8; n++) begin
        wait_clk(1);
        if (vif.mbist_done === 1'b0) fell = 1;
      end
      status(value);
      check(fell && value[ST_BIST] && value[ST_BUSY],
            $sformatf("BIST: mbist_done falls, STATUS 0x%08h shows BIST busy", value));
      wait_clk(2000);
      vif.mbist_start = 0;
      wait_clk(3);
      vif.mbist_start = 1;
      wait_clk(3);
      status(value);
      check(vif.mbist_done === 1'b1 && vif.mbist_fail === 1'b1 && value[ST_BIST] && value[ST_BIST_REFUSED],
            $sformatf("BIST: a request during BIST is refused (mbist_done %b mbist_fail %b STATUS 0x%08h)",
                      vif.mbist_done, vif.mbist_fail, value));
      wait_done(IRQ_BIST, 3 * BIST_CYCLES, "BIST", cycles);
      check(vif.mbist_done === 1'b1 && vif.mbist_fail === 1'b0 && cycles > BIST_CYCLES * 8 / 10 &&
            cycles < BIST_CYCLES * 12 / 10,
            $sformatf("BIST: ends with mbist_done %b mbist_fail %b after %0d cycles (about %0d)", vif.mbist_done,
                      vif.mbist_fail, cycles, BIST_CYCLES));
      for (int n = 0; n < 300; n++) begin
        wait_clk(1);
        if (vif.mbist_done !== 1'b1 || vif.mbist_fail !== 1'b0) held++;
      end
      vif.mbist_start = 0;
      status(value);
      check(held == 0 && !value[ST_BUSY] && !value[ST_BIST_FAIL] && !value[ST_LOADED],
            $sformatf("BIST: one run with mbist_start held, then idle with BIST_FAIL 0 and no burst (STATUS 0x%08h)",
                      value));
      for (int m = 0; m < MEMORIES; m++) begin
        bit [63:0] seen;
        mem_read(m, 29 * m + 7, seen);
        if ((m == MEM_SCRATCH) ? seen[31:0] == MARK_WORD[31:0] : seen == MARK_WORD) marks_kept++;
      end
      check(marks_kept == 0, $sformatf("BIST: overwrites the marked word of every macro (%0d of %0d kept)", marks_kept,
                                       MEMORIES));
      reg_write(REG_STATUS, 32'b1 << ST_BIST_REFUSED);
      command_refused(CMD_PASS, "capture data lost after BIST");

      // A request during a sweep is refused and the sweep is unharmed
      run_clear("clear before the sweep");
      load_sweep_target(12'hFFF, 64, 64, 1, index, total);
      command(CMD_SWEEP, "sweep with a BIST request");
      wait_clk(300);
      bist_request();
      wait_clk(1);
      status(value);
      check(vif.mbist_done === 1'b1 && vif.mbist_fail === 1'b1 && value[ST_BIST_REFUSED] && value[ST_SWEEP] &&
            !value[ST_BIST], $sformatf("BIST during a sweep: refused (mbist_done %b mbist_fail %b STATUS 0x%08h)",
                                       vif.mbist_done, vif.mbist_fail, value));
      wait_done(IRQ_SWEEP, 8000, "sweep with a BIST request", cycles);
      sweep_model(grid_model, sat_enable, count_a, count_b, count_c, base_regs, step_a_regs, step_b_regs,
                  step_c_regs, peak_model);
      compare_peaks(peak_model, "sweep with a BIST request");
      check(vif.mbist_done === 1'b1 && vif.mbist_fail === 1'b1, "refused request: mbist_done and mbist_fail hold");
      reg_write(REG_STATUS, 32'b1 << ST_BIST_REFUSED);
      expect_read(REG_STATUS, 0, 32'b1 << ST_BIST_REFUSED, "BIST_REFUSED cleared");

      // Measure a COMMAND transfer, then sweep the request over one
      start = $realtime;
      command(CMD_CLEAR, "clear to time a transfer");
      transfer_cycles = int'((command_time - start) / clk_period) + 4;
      wait_done(IRQ_CLEAR, 2000, "clear to time a transfer", cycles);
      bist_race(0, transfer_cycles, "BIST request against a CLEAR command");
      bist_race(1, transfer_cycles + 8, "BIST request against an indirect read");
    endtask

    // ---------------------------------------------------------------------------
    // Memory BIST with faulty macros

    // Place a fault in the macro models and check that exactly one takes it
    task place_fault(input string macro, input acq_tb_sram_pkg::fault_kind_t kind, input int bit_index);
      acq_tb_sram_pkg::place_fault(macro, kind, bit_index);
      wait_clk(2);
      check(acq_tb_sram_pkg::fault_hits == ((kind == acq_tb_sram_pkg::FAULT_NONE) ? 0 : 1),
            $sformatf("fault '%s' placed in %0d macros named '%s'", acq_tb_sram_pkg::fault_name(kind, bit_index),
                      acq_tb_sram_pkg::fault_hits, macro));
    endtask

    // Request BIST on the pin and follow it to the end. The count runs from
    // the cycle that drives mbist_start high to the first cycle in which
    // mbist_done reads 1 again.
    task bist_run(input string what, input bit faulty, output longint cycles);
      bit [31:0] value;
      longint irq_cycles;
      longint start;
      bit fell = 0;
      wait_clk(1);
      start = vif.clk_count;
      vif.mbist_start = 1;
      wait_clk(3);
      vif.mbist_start = 0;
      while (!(fell && vif.mbist_done === 1'b1) && vif.clk_count - start < 2 * BIST_CYCLES) begin
        if (vif.mbist_done === 1'b0) fell = 1;
        wait_clk(1);
      end
      cycles = vif.clk_count - start;
      check(fell && vif.mbist_done === 1'b1 && vif.mbist_fail === faulty,
            $sformatf("%s: mbist_done falls and rises after %0d cycles, mbist_fail %b (expected %b)", what, cycles,
                      vif.mbist_fail, faulty));
      command_clk = vif.clk_count;
      wait_done(IRQ_BIST, 200, what, irq_cycles);
      status(value);
      check(value[ST_BIST_FAIL] == faulty && !value[ST_BUSY] && !value[ST_BIST_REFUSED],
            $sformatf("%s: STATUS 0x%08h, BIST_FAIL %b (expected %b)", what, value, value[ST_BIST_FAIL], faulty));
    endtask

    task test_bist_fail();
      longint cycles;

      note("bist_fail: BIST with a faulty macro of each type, then without a fault");
      bring_up();

      // A read data bit stuck at 1 in a 512x64 macro
      place_fault("grid_mem_6.u_macro", acq_tb_sram_pkg::FAULT_DOUT_HIGH, 37);
      bist_run("BIST with a stuck data bit in u_grid_mem_6", 1, cycles);

      // An address bit stuck at 0 in the 512x32 macro
      place_fault("scratch_mem.u_macro", acq_tb_sram_pkg::FAULT_ADDR_LOW, 4);
      bist_run("BIST with a stuck address bit in u_scratch_mem", 1, cycles);

      // The same macros without a fault
      place_fault("", acq_tb_sram_pkg::FAULT_NONE, 0);
      bist_run("BIST without a fault", 0, cycles);
      check(cycles > BIST_CYCLES * 9 / 10 && cycles < BIST_CYCLES * 11 / 10,
            $sformatf("BIST without a fault takes %0d cycles from mbist_start to mbist_done (about %0d)", cycles,
                      BIST_CYCLES));
    endtask

    // ---------------------------------------------------------------------------
    // Partly empty last group

    task test_last_group();
      sample_array_t weak_signal;
      sample_array_t strong_signal;
      sample_array_t samples;
      int prn = random_range(1, 32);
      int code_phase = random_range(0, 2045);
      int block = code_phase / 64;
      int bin = (NUM_GROUPS - 1) * LANES - 1;
      int slot = random_range(0, 11);
      int count = 2 * CAPTURE_MS_SAMPLES;
      int unsigned noise_seed = random32();
      int spot[$];
      longint cycles;
      bit [31:0] nco;
      bit [31:0] carrier;
      sat_signal_array_t sats = new[1];
      bit [15:0] entry;
      int energy;
      int grid;
      int add_only;

      note($sformatf("last_group: signal at bin %0d (group %0d, lane %0d), code phase %0d", bin, NUM_GROUPS - 2,
                     LANES - 1, code_phase));
      bring_up();

      // The signal is weak in the first millisecond and strong in the second, so
      // a stale dump summed twice would beat the true sum
      nco = bin_nco_word(0, 524800, bin);
      carrier = random32();
      sats[0].prn = 6'(prn);
      sats[0].code_phase = code_phase;
      sats[0].nco_word = nco;
      sats[0].carrier_phase = carrier;
      sats[0].amplitude = 250;
      make_signal(sats, count, 1000, 1000, noise_seed, weak_signal);
      sats[0].amplitude = 900;
      make_signal(sats, count, 1000, 1000, noise_seed, strong_signal);
      samples = new[count];
      foreach (samples[n]) samples[n] = (n < CAPTURE_MS_SAMPLES) ? weak_signal[n] : strong_signal[n];

      set_prn(prn);
      set_capture_cfg(2, 32, 0);
      capture(2, samples, 90, "2 ms capture");
      spot = '{0, 255, 256, 510, 511};
      repeat (3) spot.push_back(random_range(1, 509));
      compare_capture(spot, "2 ms capture");
      choose_shifts(block, NUM_GROUPS - 2, energy, grid, add_only);
      set_shifts(energy, grid);
      run_clear("clear");

      run_pass(block, NUM_GROUPS - 2, all_lanes(), slot, "pass of the signal's group", cycles);
      compare_scratch("pass of the signal's group", 6);
      compare_grid(slot, 16 * block, 16, "pass of the signal's group");
      entry = grid_entry(grid_model[slot], code_phase);
      check(int'(entry[5:0]) == bin, $sformatf("model grid holds bin %0d at code phase %0d (entry 0x%04h)", bin,
                                              code_phase, entry));

      run_pass(block, NUM_GROUPS - 1, 1, slot, "last group, lane 0 only", cycles);
      compare_scratch("last group, lane 0 only");
      compare_grid(slot, 16 * block, 16, "last group, lane 0 only");
      entry = grid_entry(grid_model[slot], code_phase);
      check(int'(entry[5:0]) == bin, $sformatf("bin %0d kept at code phase %0d (entry 0x%04h)", bin, code_phase,
                                              entry));

      run_pass(block, NUM_GROUPS - 1, all_lanes(), slot, "last group, all lanes", cycles);
      compare_scratch("last group, all lanes", 8);
      compare_grid(slot, 16 * block, 16, "last group, all lanes");
      check_sticky("last group");
      compare_capture(spot, "after the passes");
    endtask

    // ---------------------------------------------------------------------------
    // Full-scale signal and saturation

    // Pick shifts from the model: the smallest energy shift without any clamp,
    // and the smallest grid shift that keeps the largest sum below 1024
    task choose_shifts(input int block, input int group, output int energy, output int grid,
                       output int add_only);
      scratch_words_t scratch;
      pass_result result;
      int unsigned largest;
      int unsigned largest_energy;
      add_only = -1;
      energy = 5;
      do begin
        energy++;
        result = pass_model(capture_samples, capture_ms, block, group, all_lanes(), doppler_base, doppler_step,
                            energy, prn_value, scratch);
        largest_energy = 0;
        foreach (result.energy[l, k, j]) if (result.energy[l][k][j] > largest_energy)
          largest_energy = result.energy[l][k][j];
        if (result.scratch_sat && largest_energy < 65535) add_only = energy;
      end while (result.scratch_sat && energy < 31);
      largest = 0;
      foreach (result.sums[l, k]) if (result.sums[l][k] > largest) largest = result.sums[l][k];
      grid = 0;
      while ((largest >> grid) > 1023) grid++;
    endtask

    task test_full_scale();
      sample_array_t samples;
      int prn = random_range(1, 32);
      int code_phase = random_range(0, 2045);
      int bin = random_range(0, 35);
      int block = code_phase / 64;
      int group = bin / LANES;
      int slot = random_range(0, 11);
      int energy;
      int grid;
      int add_only;
      int peak_phase;
      int peak_bin;
      int peak_energy;
      int clamped = 0;
      longint cycles;
      bit [31:0] value;

      note($sformatf("full_scale: PRN %0d at code phase %0d, bin %0d, no noise", prn, code_phase, bin));
      bring_up();
      set_prn(prn);
      set_capture_cfg(2, 32, 0);
      one_satellite(prn, code_phase, bin_nco_word(0, 524800, bin), 2000, 0, 1, 2 * CAPTURE_MS_SAMPLES, random32(),
                    samples);
      capture(2, samples, 100, "full-scale capture");
      run_clear("clear");

      // Unclamped pass: the grid must name the signal's phase and bin
      choose_shifts(block, group, energy, grid, add_only);
      note($sformatf("shifts: energy %0d, grid %0d; the sums alone clamp at energy shift %0d", energy, grid,
                     add_only));
      set_shifts(energy, grid);
      run_pass(block, group, all_lanes(), slot, "full-scale pass", cycles);
      compare_scratch("full-scale pass", 8);
      compare_grid(slot, 16 * block, 16, "full-scale pass");
      check_sticky("full-scale pass");
      grid_peak(slot, block, peak_phase, peak_bin, peak_energy);
      check(peak_phase == code_phase && peak_bin == bin,
            $sformatf("full-scale pass: strongest entry at code phase %0d bin %0d (signal at %0d, %0d)", peak_phase,
                      peak_bin, code_phase, bin));

      // Only the accumulation clamps
      if (add_only >= 0) begin
        set_shifts(add_only, grid);
        run_pass(block, group, all_lanes(), slot, "pass with a clamped sum", cycles);
        compare_scratch("pass with a clamped sum", 8);
        compare_grid(slot, 16 * block, 16, "pass with a clamped sum");
        check_sticky("pass with a clamped sum");
        reg_write(REG_STATUS, 32'b1 << ST_SCRATCH_SAT);
        scratch_sat_model = 0;
        check_sticky("SCRATCH_SAT cleared");
      end else begin
        check(0, "no energy shift clamps the sum alone for this signal");
      end

      // Energy shift 0 and grid shift 0 clamp everything
      set_shifts(0, 0);
      run_pass(block, group, all_lanes(), slot, "pass with shifts of 0", cycles);
      foreach (scratch_model[n])
        if (n < LANES * 32 && (scratch_model[n][15:0] == 16'hFFFF || scratch_model[n][31:16] == 16'hFFFF)) clamped++;
      check(clamped > 0 && scratch_sat_model && grid_sat_model,
            $sformatf("model: %0d scratch words hold 65535", clamped));
      compare_scratch("pass with shifts of 0", 8);
      compare_grid(slot, 16 * block, 16, "pass with shifts of 0");
      check_sticky("pass with shifts of 0");
      reg_write(REG_STATUS, 32'b1 << ST_SCRATCH_SAT);
      scratch_sat_model = 0;
      check_sticky("SCRATCH_SAT cleared, GRID_SAT kept");
      reg_write(REG_STATUS, 32'b1 << ST_GRID_SAT);
      grid_sat_model = 0;
      check_sticky("GRID_SAT cleared");
    endtask

    // ---------------------------------------------------------------------------
    // Detector corner cases

    task test_detector();
      phase_regs_t base;
      phase_regs_t step_a;
      phase_regs_t step_b;
      phase_regs_t step_c;
      longint cycles;
      bit [23:0] index;
      int total;
      int sum;
      bit order_ok;
      bit [63:0] word;
      bit [11:0] enable;
      int na;
      int nb;
      int nc;

      note("detector: sweeps with corner cases");
      bring_up();
      run_clear("clear");
      for (int s = 0; s < NUM_SATS; s++) begin
        base[s] = random_phase_value();
        step_a[s] = random_phase_value();
        step_b[s] = random_phase_value();
        step_c[s] = random_phase_value();
      end

      // Every satellite disabled: the first eight hypotheses enter with total 0
      for (int s = 0; s < NUM_SATS; s++) begin
        word = random_grid_word(1023);
        grid_write(s, random_range(0, 511), word);
      end
      set_sweep(12'h000, 5, 4, 1, base, step_a, step_b, step_c);
      run_sweep("all satellites disabled", cycles);
      order_ok = 1;
      for (int i = 0; i < 8; i++)
        if (!peak_model[i].valid || peak_model[i].total != 0 || peak_model[i].index != hypothesis_index(i % 5, i / 5, 0)
            || peak_model[i].phase != '0)
          order_ok = 0;
      check(order_ok, "all satellites disabled: the model lists the first eight hypotheses, valid, total 0");

      // A single hypothesis clears the rest of the list
      set_sweep(12'hFFF, 1, 1, 1, base, step_a, step_b, step_c);
      run_sweep("one hypothesis", cycles);
      check(peak_model[0].valid && !peak_model[1].valid, "one hypothesis: one valid entry in the model");

      // All twelve grids contribute to one hypothesis
      load_sweep_target(12'hFFF, 8, 8, 8, index, total);
      run_sweep("all twelve grids", cycles);
      check(peak_model[0].index == index && peak_model[0].total == total,
            $sformatf("all twelve grids: hypothesis 0x%06h with total %0d leads", index, total));
      sum = 0;
      for (int s = 0; s < NUM_SATS; s++) sum += grid_energy(s, int'(peak_model[0].phase[s]));
      check(sum == total, $sformatf("all twelve grids: total %0d is the sum of twelve entries", sum));

      // Ties: equal totals keep the earlier hypothesis ahead
      run_clear("clear before ties");
      for (int w = 0; w < 32; w++) grid_write(0, w, {4{10'd500, 6'd7}});
      word = {4{10'd500, 6'd9}};
      word[16 * 1 +: 16] = {10'd600, 6'd3};
      grid_write(0, 20, word);
      grid_write(0, 27, word);
      foreach (base[s]) base[s] = 0;
      foreach (step_a[s]) step_a[s] = 0;
      foreach (step_b[s]) step_b[s] = 0;
      foreach (step_c[s]) step_c[s] = 0;
      step_a[0] = 22'(4 * 2048);
      base[0] = 22'(1 * 2048 + 100);
      set_sweep(12'h001, 32, 1, 1, base, step_a, step_b, step_c);
      run_sweep("ties", cycles);
      check(peak_model[0].index == 20 && peak_model[1].index == 27 && peak_model[2].index == 0 &&
            peak_model[7].index == 5, "ties: the model keeps 20, 27, then 0 to 5");

      // Steps just under the modulus wrap the phase near 2046
      for (int s = 0; s < NUM_SATS; s++) begin
        grid_write(s, 511, random_grid_word(1023));
        grid_write(s, 0, random_grid_word(1023));
        base[s] = 22'(PHASE_LIMIT - 1 - random_range(0, 6000));
        step_a[s] = 22'(PHASE_LIMIT - 1 - random_range(0, 3));
        step_b[s] = 22'(PHASE_LIMIT - 1 - 2048 * random_range(0, 3));
        step_c[s] = 22'(random_range(0, 2) * 2048 + 2047);
      end
      set_sweep(12'hFFF, 256, 1, 1, base, step_a, step_b, step_c);
      run_sweep("wrap, 256 along a", cycles);
      set_sweep(12'hA5F, 1, 256, 1, base, step_a, step_b, step_c);
      run_sweep("wrap, 256 along b", cycles);
      set_sweep(12'h3C3, 1, 1, 256, base, step_a, step_b, step_c);
      run_sweep("wrap, 256 along c", cycles);

      // Random grids, steps and satellites
      for (int s = 0; s < NUM_SATS; s++) begin
        for (int w = 0; w < 3; w++) begin
          word = random_grid_word(1023);
          grid_write(s, random_range(0, 511), word);
        end
        base[s] = random_phase_value();
        step_a[s] = random_phase_value();
        step_b[s] = random_phase_value();
        step_c[s] = random_phase_value();
      end
      enable = 12'(random32()) | 12'h001;
      na = random_range(1, 16);
      nb = random_range(1, 12);
      nc = random_range(1, 8);
      set_sweep(enable, na, nb, nc, base, step_a, step_b, step_c);
      run_sweep("random sweep", cycles);
    endtask

    // ---------------------------------------------------------------------------
    // AGC and job

    // Samples whose magnitude bits give a chosen count M in each AGC window
    function void agc_samples(input int windows[], input int count, output sample_array_t samples);
      samples = new[count];
      for (int n = 0; n < count; n++) samples[n] = sample_t'(random32()) & 4'b1010;
      foreach (windows[w]) begin
        int placed = 0;
        while (placed < windows[w]) begin
          int n = 1024 * w + random_range(0, 1023);
          int bit_index = random_range(0, 1) * 2;
          if (n < count && !samples[n][bit_index]) begin
            samples[n][bit_index] = 1;
            placed++;
          end
        end
      end
    endfunction

    int agc_high = 1200;
    int agc_low = 800;

    task agc_capture(input int burst_ms, input int start_gain, input bit enable, input int windows[],
                     input int valid_percent, input string what);
      sample_array_t samples;
      int gains[];
      int final_gain;
      int count = burst_ms * CAPTURE_MS_SAMPLES;
      int faults = 0;
      int previous = start_gain;
      bit [31:0] value;
      agc_samples(windows, count, samples);
      set_capture_cfg(burst_ms, start_gain, enable);
      wait_clk(8);
      check(vif.fe_agc_gain === 6'(start_gain), $sformatf("%s: fe_agc_gain follows the CAPTURE_CFG write (%0d)", what,
                                                     vif.fe_agc_gain));
      capture(burst_ms, samples, valid_percent, what);
      final_gain = agc_trace(capture_samples, burst_ms, enable, start_gain, agc_high, agc_low, gains);
      foreach (gains[w]) begin
        int last = 1024 * (w + 1) - 1;
        int settled = 1024 * (w + 1) + 24;
        if (frontend.gains[last] != previous) faults++;
        if (settled < count && frontend.gains[settled] != gains[w]) faults++;
        previous = gains[w];
      end
      check(faults == 0, $sformatf("%s: fe_agc_gain steps at the window ends as the model (%0d windows, %0d faults)",
                                   what, gains.size(), faults));
      reg_read(REG_CAPTURE_CFG, value);
      check(int'(value[13:8]) == final_gain && vif.fe_agc_gain === 6'(final_gain),
            $sformatf("%s: final gain %0d (CAPTURE_CFG 0x%08h, pin %0d)", what, final_gain, value, vif.fe_agc_gain));
    endtask

    task test_job_agc();
      sample_array_t samples;
      bit [31:0] value;
      longint cycles;
      longint start;
      int slot = random_range(0, 11);
      int other = (slot + 1) % NUM_SATS;
      int block;
      int highest = 0;
      bit monotonic = 1;
      bit job_seen = 1;
      int prn;
      int code_phase;
      bit [31:0] nco;
      int last_words[$] = '{0, 254, 255};

      note("job_agc: AGC during captures");
      bring_up();
      reg_write(REG_AGC_CFG, (32'(agc_low) << 16) | 32'(agc_high));

      // Mark the last word of a 1 ms burst, which holds 12 samples, and the next
      capture_word_write(255, ~MARK_WORD);
      capture_word_write(256, MARK_WORD);
      agc_capture(1, 1, 1, '{1500, 1500, 1200}, 100, "AGC from gain 1");
      compare_capture(last_words, "1 ms capture");
      expect_capture_word(256, MARK_WORD, "1 ms capture");
      agc_capture(2, 62, 1, '{500, 500, 800, 900, 1201, 799, 1250}, 80, "AGC from gain 62");
      agc_capture(1, 40, 1, '{2048, 0, 1201}, 100, "AGC both ways");
      agc_capture(1, 17, 0, '{2048, 0, 2048}, 100, "AGC disabled");
      agc_low = 0;
      agc_high = 2048;
      reg_write(REG_AGC_CFG, (32'(agc_low) << 16) | 32'(agc_high));
      agc_capture(1, 33, 1, '{2048, 0, 1024}, 100, "AGC with the widest band");

      // Job on a 1 ms burst
      note($sformatf("job: grid %0d, all lanes", slot));
      set_capture_cfg(1, 32, 0);
      prn = random_range(1, 32);
      code_phase = random_range(0, 2045);
      nco = bin_nco_word(0, 524800, random_range(0, 35));
      set_prn(prn);
      one_satellite(prn, code_phase, nco, 400, 1000, 1000, CAPTURE_MS_SAMPLES, random32(), samples);
      capture(1, samples, 100, "capture for the job");
      run_clear("clear before the job");
      grid_write(other, 3, 64'hFEDC_BA98_7654_3210);
      grid_write(other, 500, 64'h0F0F_0F0F_F0F0_F0F0);
      block = random_range(0, 31);
      reg_write(REG_PASS_CFG, pass_cfg_value(block, random_range(0, NUM_GROUPS - 1), all_lanes(), slot));
      command(CMD_JOB, "job");
      start = vif.clk_count;
      do begin
        status(value);
        block = int'(value[28:24]);
        if (!value[ST_JOB] || !value[ST_BUSY] || value[ST_PASS]) job_seen = 0;
        if (block < highest || block > highest + 1) monotonic = 0;
        if (block > highest) highest = block;
      end while (highest < 1 && job_seen && vif.clk_count - start < 200000);
      check(job_seen && monotonic && highest == 1,
            $sformatf("job: STATUS shows the job busy, not pass busy, with the block counting 0, 1 (%0d cycles)",
                      vif.clk_count - start));
      command(CMD_ABORT, "abort the job");
      wait_clk(16);
      status(value);
      check((value & ST_BUSY_BITS) == 0, $sformatf("job: stopped within 16 cycles (STATUS 0x%08h)", value));
      wait_done(IRQ_ABORT, 1000, "job aborted", cycles);
      compare_grid(other, 3, 1, "other grid after the job");
      compare_grid(other, 500, 1, "other grid after the job");
    endtask

    // ---------------------------------------------------------------------------
    // Clamp interrupt

    // Five satellites of one capture sit two half chips apart in code block 0,
    // each in the bin of lane 0 of group 0. With that lane alone and each
    // satellite's own shifts, only its peak clamps the grid, one scratch word
    // later in the grid update than the satellite before.
    localparam int CLAMP_SATS = 5;
    localparam int CLAMP_GRID_SHIFT = 5;
    int clamp_prn[CLAMP_SATS];
    int clamp_phase[CLAMP_SATS];
    int clamp_energy[CLAMP_SATS];
    int clamp_sat = -1;
    realtime clk_actual;
    realtime setup_time;
    realtime plan_base;
    realtime plan_rise;

    // Model a pass of block 0 with lane 0 of group 0 alone, and the code
    // phases whose sums clamp at the grid shift
    task clamp_model(input int prn, input int energy, input int grid, output bit scratch_sat, output bit grid_sat,
                     output int first_phase, output int last_phase);
      scratch_words_t scratch;
      pass_result result;
      result = pass_model(capture_samples, capture_ms, 0, 0, 1, doppler_base, doppler_step, energy, prn, scratch);
      scratch_sat = result.scratch_sat;
      grid_sat = 0;
      first_phase = -1;
      last_phase = -1;
      for (int k = 0; k < NUM_CORR; k++) begin
        if ((result.sums[0][k] >> grid) > 1023) begin
          grid_sat = 1;
          if (first_phase < 0) first_phase = k;
          last_phase = k;
        end
      end
    endtask

    // Load the PRN and the shifts of one satellite's clamp pass
    task clamp_select(input int sat, input bit scratch_only);
      if (sat != clamp_sat) set_prn(clamp_prn[sat]);
      clamp_sat = sat;
      if (scratch_only) set_shifts(clamp_energy[sat] - 2, 15);
      else set_shifts(clamp_energy[sat], CLAMP_GRID_SHIFT);
    endtask

    // Measure the clk period as applied, since each half period is rounded
    // to the time precision
    task measure_clk();
      realtime first_rise;
      longint first_count;
      wait_clk(1);
      first_rise = vif.clk_rise_time;
      first_count = vif.clk_count;
      wait_clk(1000);
      clk_actual = (vif.clk_rise_time - first_rise) / real'(vif.clk_count - first_count);
      note($sformatf("clk period as applied: %0.4f ns", clk_actual));
    endtask

    // clk rises after plan_rise and before time t. Clear is 0 within 0.15 ns
    // of a rise, where the order of the two clocks' edges would decide.
    function longint rises_before(input realtime t, output bit clear);
      real position = (t - plan_rise) / clk_actual;
      real fraction = position - $floor(position);
      clear = (fraction > 0.02 && fraction < 0.98);
      return longint'($floor(position));
    endfunction

    // Take a pclk falling edge and the last clk rise as the base of a plan
    task plan_start();
      apb.cycle();
      plan_base = $realtime;
      @(negedge vif.clk);
      plan_rise = vif.clk_rise_time;
    endtask

    // Plan a COMMAND and a later write whose executions lie exactly offset
    // clk cycles apart. Both cross the bridge alike, so it is enough that the
    // bridge samples their setup phases with offset clk rises in between.
    // Gives the pclk cycles to wait from the base before the COMMAND, and the
    // times at which the bridge samples both setup phases.
    function bit plan(input int offset, output int extra, output realtime command_sample,
                      output realtime write_sample);
      int nominal = int'($floor(real'(offset) * clk_actual / PCLK_PERIOD));
      bit first_clear;
      bit second_clear;
      longint first_count;
      longint second_count;
      realtime first;
      realtime second;
      extra = -1;
      for (int k = 1; k <= 16; k++) begin
        first = plan_base + (real'(k) + 1.5) * PCLK_PERIOD;
        first_count = rises_before(first, first_clear);
        for (int n = nominal - 1; n <= nominal + 2; n++) begin
          second = first + real'(n) * PCLK_PERIOD;
          second_count = rises_before(second, second_clear);
          if (extra < 0 && first_clear && second_clear && second_count - first_count == offset) begin
            extra = k;
            command_sample = first;
            write_sample = second;
          end
        end
      end
      return extra >= 0;
    endfunction

    // PASS with its setup phase sampled at the planned time
    task timed_pass(input int extra, input realtime command_sample, input string what);
      repeat (extra) apb.cycle();
      reg_write(REG_COMMAND, CMD_PASS);
      command_clk = vif.clk_count;
      require(setup_time + PCLK_PERIOD / 2.0 - command_sample < 0.01 &&
              command_sample - setup_time - PCLK_PERIOD / 2.0 < 0.01,
              $sformatf("%s: PASS sampled at %0.3f ns as planned (%0.3f ns)", what, setup_time + PCLK_PERIOD / 2.0,
                        command_sample));
    endtask

    // One clamp pass of a satellite with a clearing write executed offset
    // cycles after the COMMAND, either of IRQ_STATUS bit 7 or of STATUS
    // GRID_SAT. Returns whether the bit survived the write.
    task clamp_trial(input int sat, input bit to_status, input int offset, output bit kept);
      int extra;
      realtime command_sample;
      realtime write_sample;
      bit [31:0] irq_value;
      bit [31:0] value;
      bit [11:0] addr = to_status ? REG_STATUS : REG_IRQ_STATUS;
      bit [31:0] data = to_status ? (32'b1 << ST_GRID_SAT) : (32'b1 << IRQ_CLAMP);
      string what = $sformatf("satellite %0d, %s write %0d cycles after PASS", sat, reg_name(addr), offset);
      kept = 0;
      clamp_select(sat, 0);
      plan_start();
      if (!plan(offset, extra, command_sample, write_sample)) begin
        check(0, $sformatf("%s: no pclk edge reaches this offset", what));
        return;
      end

      // Start the pass, then clear at the planned edge
      timed_pass(extra, command_sample, what);
      while ($realtime < write_sample - 1.5 * PCLK_PERIOD - 1.0) apb.cycle();
      reg_write(addr, data);
      require(setup_time + PCLK_PERIOD / 2.0 - write_sample < 0.01 &&
              write_sample - setup_time - PCLK_PERIOD / 2.0 < 0.01,
              $sformatf("%s: write sampled at %0.3f ns as planned (%0.3f ns)", what, setup_time + PCLK_PERIOD / 2.0,
                        write_sample));

      // Wait for pass done and read both registers
      while (vif.irq !== 1'b1 && vif.clk_count - command_clk < 3 * PASS_BUDGET) apb.cycle();
      reg_read(REG_IRQ_STATUS, irq_value);
      status(value);
      if (to_status) begin
        kept = value[ST_GRID_SAT];
        require(irq_value == ((32'b1 << IRQ_PASS) | (32'b1 << IRQ_CLAMP)) && !value[ST_SCRATCH_SAT],
                $sformatf("%s: IRQ_STATUS 0x%02h, STATUS 0x%08h after pass done", what, irq_value, value));
      end else begin
        kept = irq_value[IRQ_CLAMP];
        require((irq_value & ~(32'b1 << IRQ_CLAMP)) == (32'b1 << IRQ_PASS) && value[ST_GRID_SAT] &&
                !value[ST_SCRATCH_SAT],
                $sformatf("%s: IRQ_STATUS 0x%02h, STATUS 0x%08h after pass done", what, irq_value, value));
      end
      note($sformatf("%s: bit %s", what, kept ? "kept" : "cleared"));
      reg_write(REG_IRQ_STATUS, IRQ_BITS);
      reg_write(REG_STATUS, (32'b1 << ST_SCRATCH_SAT) | (32'b1 << ST_GRID_SAT));
    endtask

    // Find the offset of the last grid clamp from the W1C of STATUS
    // GRID_SAT, which the specification gives the same rule, then clear
    // IRQ_STATUS bit 7 in exactly that cycle and in the next one
    task clamp_same_cycle(input int irq_offset);
      bit kept;
      bit low_seen = 0;
      bit high_seen = 0;
      int low = irq_offset - 40;
      int high = irq_offset;
      int middle;
      int center;
      int candidate;
      int extra;
      realtime command_sample;
      realtime write_sample;
      int found = -1;
      int last_clamp;
      int trials = 0;

      // Bisect satellite 0 over the offsets that some pclk edge reaches
      do begin
        middle = -1;
        center = (low + high) / 2;
        plan_start();
        for (int step = 0; step < high - low; step++) begin
          candidate = center + ((step % 2 == 0) ? step / 2 : -(step + 1) / 2);
          if (middle < 0 && candidate > low && candidate < high && plan(candidate, extra, command_sample, write_sample))
            middle = candidate;
        end
        if (middle >= 0) begin
          clamp_trial(0, 1, middle, kept);
          trials++;
          if (kept) begin
            low = middle;
            low_seen = 1;
          end else begin
            high = middle;
            high_seen = 1;
          end
        end
      end while (middle >= 0);
      if (!low_seen) begin
        clamp_trial(0, 1, low, kept);
        trials++;
        check(kept, $sformatf("satellite 0: GRID_SAT kept by a W1C %0d cycles after PASS", low));
      end
      if (!high_seen) begin
        clamp_trial(0, 1, high, kept);
        trials++;
        check(!kept, $sformatf("satellite 0: GRID_SAT cleared by a W1C %0d cycles after PASS", high));
      end

      // Move the clamp later, one scratch word per satellite, until it
      // falls on the first offset that clears
      if (high == low + 1) found = 0;
      for (int s = 1; s < CLAMP_SATS; s++) begin
        if (found < 0) begin
          clamp_trial(s, 1, high, kept);
          trials++;
          if (kept) found = s;
        end
      end
      check(found >= 0, $sformatf("a satellite puts its last grid clamp %0d cycles after PASS", high));
      if (found < 0) return;
      if (found > 0) begin
        clamp_trial(found, 1, high + 1, kept);
        trials++;
        check(!kept, $sformatf("satellite %0d: GRID_SAT cleared by a W1C %0d cycles after PASS", found, high + 1));
      end
      last_clamp = (found == 0) ? low : high;
      note($sformatf("satellite %0d: last grid clamp in the execution cycle of a write %0d cycles after PASS (%0d passes)",
                     found, last_clamp, trials));

      // IRQ_STATUS bit 7 in the same cycle and in the next one
      clamp_trial(found, 0, last_clamp, kept);
      check(kept, $sformatf("satellite %0d: a clamp in the cycle of the W1C of IRQ_STATUS bit 7 leaves it set", found));
      clamp_trial(found, 0, last_clamp + 1, kept);
      check(!kept, $sformatf("satellite %0d: a W1C of IRQ_STATUS bit 7 one cycle after the last clamp clears it",
                             found));
    endtask

    // Pclk cycles from the setup phase of an aligned write to irq at the
    // level, and from the end of the write
    task irq_response(input bit [11:0] addr, input bit [31:0] data, input bit level, output int from_setup,
                      output int after_end);
      align_to_clk();
      from_setup = 0;
      fork
        reg_write(addr, data);
        begin
          @(posedge vif.psel);
          while (vif.irq !== level && from_setup < 32) begin
            apb.cycle();
            from_setup++;
          end
        end
      join
      after_end = 0;
      while (vif.irq !== level && after_end < 16) begin
        apb.cycle();
        after_end++;
      end
    endtask

    task test_clamp_irq();
      sample_array_t samples;
      sat_signal_array_t sats = new[CLAMP_SATS];
      int first_phase = 2 * random_range(0, 15);
      bit scratch_sat;
      bit grid_sat;
      int first;
      int last;
      bit [31:0] value;
      bit [31:0] irq_value;
      int rise_pass;
      int fall_pass;
      int rise_clamp;
      int fall_clamp;
      int rise_pass_end;
      int fall_pass_end;
      int rise_clamp_end;
      int fall_clamp_end;
      int irq_offset;
      longint irq_count;
      bit clear;
      realtime command_sample;
      realtime irq_seen;
      longint pass_cycles;
      longint cycles;
      bit isolated = 1;

      note("clamp_irq: IRQ_STATUS and IRQ_ENABLE bit 7");
      bring_up();
      fork
        forever begin
          @(posedge vif.psel);
          setup_time = $realtime;
        end
      join_none

      // Bit 7 of IRQ_ENABLE reads back, and a write cannot set IRQ_STATUS
      expect_accepted(REG_IRQ_ENABLE, 32'h80, "clamp enable");
      expect_accepted(REG_IRQ_ENABLE, IRQ_ALL, "clamp enable written 0");
      reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
      expect_read(REG_IRQ_ENABLE, IRQ_BITS, '1, "IRQ_ENABLE written all ones");
      reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
      expect_read(REG_IRQ_STATUS, 0, '1, "IRQ_STATUS written all ones while idle");
      reg_write(REG_IRQ_ENABLE, IRQ_ALL);

      // Capture five satellites with distinct PRNs, two half chips apart
      for (int s = 0; s < CLAMP_SATS; s++) begin
        bit repeated;
        do begin
          clamp_prn[s] = random_range(1, 32);
          repeated = 0;
          for (int t = 0; t < s; t++) if (clamp_prn[t] == clamp_prn[s]) repeated = 1;
        end while (repeated);
        clamp_phase[s] = first_phase + 2 * s;
        sats[s].prn = 6'(clamp_prn[s]);
        sats[s].code_phase = clamp_phase[s];
        sats[s].nco_word = 0;
        sats[s].carrier_phase = random32();
        sats[s].amplitude = 1000;
      end
      note($sformatf("clamp_irq: PRN %0d, %0d, %0d, %0d and %0d at code phases %0d to %0d, bin 0", clamp_prn[0],
                     clamp_prn[1], clamp_prn[2], clamp_prn[3], clamp_prn[4], clamp_phase[0],
                     clamp_phase[CLAMP_SATS - 1]));
      make_signal(sats, CAPTURE_MS_SAMPLES, 0, 1000, random32(), samples);
      set_capture_cfg(1, 32, 0);
      capture(1, samples, 100, "capture of five satellites");
      reg_write(REG_PASS_CFG, pass_cfg_value(0, 0, 1, random_range(0, 11)));

      // Give each satellite the smallest energy shift at which no energy
      // clamps. The grid shift then clamps only the scratch word of its peak.
      for (int s = 0; s < CLAMP_SATS; s++) begin
        clamp_energy[s] = 0;
        do begin
          clamp_model(clamp_prn[s], clamp_energy[s], 15, scratch_sat, grid_sat, first, last);
          if (scratch_sat) clamp_energy[s]++;
        end while (scratch_sat && clamp_energy[s] < 31);
        clamp_model(clamp_prn[s], clamp_energy[s], CLAMP_GRID_SHIFT, scratch_sat, grid_sat, first, last);
        if (scratch_sat || !grid_sat || first != clamp_phase[s] || last > clamp_phase[s] + 1) isolated = 0;
        note($sformatf("satellite %0d: energy shift %0d, grid clamps code phases %0d to %0d", s, clamp_energy[s],
                       first, last));
      end
      check(isolated, "model: each satellite's shifts clamp no energy and only its peak's grid entries");
      clamp_model(clamp_prn[0], clamp_energy[0] - 2, 15, scratch_sat, grid_sat, first, last);
      check(clamp_energy[0] >= 2 && scratch_sat && !grid_sat,
            $sformatf("model: energy shift %0d with grid shift 15 clamps energies and no grid entry",
                      clamp_energy[0] - 2));
      measure_clk();

      // Grid clamp with nothing enabled, then the enable into irq against
      // bit 1: rise on the enable, fall on the W1C, and a 0 leaves bit 7
      reg_write(REG_IRQ_ENABLE, 0);
      clamp_select(0, 0);
      command(CMD_PASS, "grid clamp");
      wait_idle(3 * PASS_BUDGET, "grid clamp");
      pass_cycles = vif.clk_count - command_clk;
      reg_read(REG_IRQ_STATUS, irq_value);
      status(value);
      check(irq_value == ((32'b1 << IRQ_PASS) | (32'b1 << IRQ_CLAMP)) && value[ST_GRID_SAT] && !value[ST_SCRATCH_SAT]
            && vif.irq === 1'b0,
            $sformatf("grid clamp: IRQ_STATUS 0x%02h, STATUS 0x%08h, irq %b with nothing enabled", irq_value, value,
                      vif.irq));
      irq_response(REG_IRQ_ENABLE, 32'b1 << IRQ_PASS, 1, rise_pass, rise_pass_end);
      irq_response(REG_IRQ_STATUS, IRQ_ALL, 0, fall_pass, fall_pass_end);
      expect_read(REG_IRQ_STATUS, 32'b1 << IRQ_CLAMP, '1, "W1C of the done bits with bit 7 written 0");
      irq_response(REG_IRQ_ENABLE, 32'b1 << IRQ_CLAMP, 1, rise_clamp, rise_clamp_end);
      irq_response(REG_IRQ_STATUS, 32'b1 << IRQ_CLAMP, 0, fall_clamp, fall_clamp_end);
      expect_read(REG_IRQ_STATUS, 0, '1, "W1C of bit 7");
      check(rise_clamp == rise_pass && rise_clamp_end == rise_pass_end && rise_clamp_end <= 4,
            $sformatf("enable: irq rises %0d pclk cycles after the setup phase (%0d after the end) for bit 7, %0d (%0d) for bit 1",
                      rise_clamp, rise_clamp_end, rise_pass, rise_pass_end));
      check(fall_clamp == fall_pass && fall_clamp_end == fall_pass_end && fall_clamp_end <= 2,
            $sformatf("W1C: irq falls %0d pclk cycles after the setup phase (%0d after the end) for bit 7, %0d (%0d) for bit 1",
                      fall_clamp, fall_clamp_end, fall_pass, fall_pass_end));
      expect_read(REG_STATUS, 32'b1 << ST_GRID_SAT, 32'h0000_0700, "IRQ_STATUS writes leave GRID_SAT");

      // Grid clamp again with GRID_SAT still set and only bit 7 enabled: irq
      // rises at the clamp, before pass done
      plan_start();
      command_sample = plan_base + 2.5 * PCLK_PERIOD;
      timed_pass(1, command_sample, "grid clamp with GRID_SAT set");
      while (vif.irq !== 1'b1 && vif.clk_count - command_clk < 3 * PASS_BUDGET) apb.cycle();
      cycles = vif.clk_count - command_clk;
      irq_seen = $realtime;
      irq_count = rises_before(irq_seen, clear) - rises_before(command_sample, clear);
      irq_offset = int'(irq_count);
      wait_idle(3 * PASS_BUDGET, "grid clamp with GRID_SAT set");
      reg_read(REG_IRQ_STATUS, irq_value);
      check(irq_value == ((32'b1 << IRQ_PASS) | (32'b1 << IRQ_CLAMP)) && cycles < pass_cycles,
            $sformatf("grid clamp with GRID_SAT set: irq after %0d cycles, before pass done (%0d), IRQ_STATUS 0x%02h",
                      cycles, pass_cycles, irq_value));
      reg_write(REG_IRQ_STATUS, irq_value);
      reg_write(REG_STATUS, 32'b1 << ST_GRID_SAT);

      // Scratch clamp alone
      reg_write(REG_IRQ_ENABLE, 32'b1 << IRQ_PASS);
      clamp_select(0, 1);
      command(CMD_PASS, "scratch clamp");
      wait_done(IRQ_PASS, 3 * PASS_BUDGET, "scratch clamp", cycles, 1);
      expect_read(REG_STATUS, 32'b1 << ST_SCRATCH_SAT, 32'h0000_0700, "scratch clamp");
      reg_write(REG_STATUS, 32'b1 << ST_SCRATCH_SAT);

      // A clamp in the cycle of the W1C
      clamp_same_cycle(irq_offset);

      // A job that clamps in its first pass is aborted on the interrupt
      clamp_select(0, 0);
      reg_write(REG_IRQ_ENABLE, (32'b1 << IRQ_CLAMP) | (32'b1 << IRQ_ABORT) | (32'b1 << IRQ_JOB));
      command(CMD_JOB, "job with a clamp");
      while (vif.irq !== 1'b1 && vif.clk_count - command_clk < 3 * PASS_BUDGET) apb.cycle();
      cycles = vif.clk_count - command_clk;
      reg_read(REG_IRQ_STATUS, irq_value);
      status(value);
      check(irq_value == (32'b1 << IRQ_CLAMP) && value[ST_JOB] && value[28:24] == 0 && cycles < pass_cycles,
            $sformatf("job: irq after %0d cycles, within the first pass (%0d), IRQ_STATUS 0x%02h, STATUS 0x%08h",
                      cycles, pass_cycles, irq_value, value));
      command(CMD_ABORT, "abort the job on the clamp");
      wait_clk(16);
      status(value);
      reg_read(REG_IRQ_STATUS, irq_value);
      check((value & ST_BUSY_BITS) == 0 && irq_value == ((32'b1 << IRQ_ABORT) | (32'b1 << IRQ_CLAMP)),
            $sformatf("job: stopped within 16 cycles (STATUS 0x%08h), IRQ_STATUS 0x%02h", value, irq_value));
      reg_write(REG_IRQ_STATUS, 32'b1 << IRQ_ABORT);
      reg_write(REG_STATUS, 32'b1 << ST_GRID_SAT);

      // presetn alone keeps both bits 7
      reg_write(REG_IRQ_ENABLE, 32'b1 << IRQ_CLAMP);
      wait_pclk(4);
      check(vif.irq === 1'b1, "bit 7 pending and enabled: irq high");
      vif.presetn = 0;
      wait_pclk(4);
      check(vif.irq === 1'b0, "presetn: irq low during the bus reset");
      #(real'(random_range(0, 310)) / 10.0);
      vif.presetn = 1;
      wait_pclk(8);
      check(vif.irq === 1'b1, "presetn: irq returns for the pending clamp");
      expect_read(REG_IRQ_STATUS, 32'b1 << IRQ_CLAMP, '1, "after presetn");
      expect_read(REG_IRQ_ENABLE, 32'b1 << IRQ_CLAMP, '1, "after presetn");

      // rst_n clears both
      reset_pulse(1, 0, RESET_MIN + real'(random_range(0, 150)));
      wait_pclk(6);
      check_reset_state("rst_n with bit 7 set and enabled");
    endtask

    task run(input string test_name);
      case (test_name)
        "workload":   test_workload();
        "reset_clk":  test_reset_clk();
        "reset_apb":  test_reset_apb();
        "reset_mem":  test_reset_mem();
        "refusals":   test_refusals();
        "bist":       test_bist();
        "bist_fail":  test_bist_fail();
        "last_group": test_last_group();
        "full_scale": test_full_scale();
        "detector":   test_detector();
        "job_agc":    test_job_agc();
        "clamp_irq":  test_clamp_irq();
        default:      check(0, $sformatf("unknown test %s", test_name));
      endcase
      check(apb.timeouts == 0 && apb.unknown_responses == 0 && apb.protocol_faults == 0 && apb.longest_wait <= 15 &&
            frontend.unknown_cycles == 0,
            $sformatf("APB: %0d transfers, %0d timed out, %0d unknown, %0d outside the ready cycle, waits %0.1f on average, %0d at most",
                      apb.transfers, apb.timeouts, apb.unknown_responses, apb.protocol_faults,
                      real'(apb.wait_cycles) / apb.transfers, apb.longest_wait));
      check(acq_tb_sram_pkg::macros_watched == MACRO_COUNT && acq_tb_sram_pkg::armed && acq_tb_sram_pkg::violations == 0,
            $sformatf("SRAM pins: %0d of %0d macros watched, %0d accesses, %0d rule violations",
                      acq_tb_sram_pkg::macros_watched, MACRO_COUNT, acq_tb_sram_pkg::accesses,
                      acq_tb_sram_pkg::violations));
    endtask

  endclass

endpackage
