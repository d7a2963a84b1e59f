--- a/design.json
+++ b/design.json
@@ -76,7 +76,8 @@
       "+test=last_group",
       "+test=full_scale",
       "+test=detector +seed=4",
-      "+test=job_agc +seed=5"
+      "+test=job_agc +seed=5",
+      "+test=clamp_irq +seed=12"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -128,6 +128,10 @@
                 the zero nibbles of the last word of a 1 ms burst and the word
                 after it kept, then a job whose code block advances before it
                 is aborted
+``clamp_irq``   ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 7 (release 1.2): a set by
+                each clamp source, the W1C, a clamp in the execution cycle of
+                its W1C, the enable into ``irq``, both resets, and a job aborted
+                on the clamp interrupt
 ==============  ================================================================
 
 The workload run prints the figures ``pass_cycles`` (the full-lane 8 ms pass,
--- a/tb/acq_tb_env.sv
+++ b/tb/acq_tb_env.sv
@@ -54,6 +54,7 @@
     peak_list_t peak_model;
 
     pass_result model_result;
+    bit pass_clamp;
 
     function void shadow_reset();
       phase_known = 0;
@@ -256,11 +257,13 @@
       check(err, $sformatf("%s: COMMAND %0d refused with PSLVERR", what, value));
     endtask
 
-    // Wait for the irq pin, then check and clear exactly the expected cause.
-    // Returns the clk cycles from the last COMMAND transfer's end.
+    // Wait for the irq pin, then check and clear exactly the expected cause,
+    // with the clamp bit when the model clamped. Returns the clk cycles from
+    // the last COMMAND transfer's end.
     task wait_done(input int irq_bit, input longint max_cycles, input string what,
-                   output longint cycles);
+                   output longint cycles, input bit clamp = 0);
       bit [31:0] value;
+      bit [31:0] expected = (32'b1 << irq_bit) | (32'(clamp) << IRQ_CLAMP);
       cycles = -1;
       while (vif.irq !== 1'b1) begin
         apb.cycle();
@@ -272,9 +275,9 @@
       cycles = vif.clk_count - command_clk;
       irq_time = $realtime;
       reg_read(REG_IRQ_STATUS, value);
-      check(value == (32'b1 << irq_bit),
+      check(value == expected,
             $sformatf("%s: done after %0d cycles, IRQ_STATUS 0x%02h (expected 0x%02h)", what, cycles, value,
-                      32'b1 << irq_bit));
+                      expected));
       reg_write(REG_IRQ_STATUS, value);
       wait_pclk(2);
       require(vif.irq === 1'b0, $sformatf("%s: irq falls within 2 pclk cycles of clearing IRQ_STATUS", what));
@@ -503,6 +506,7 @@
       grid_model[slot] = grid;
       scratch_sat_model |= model_result.scratch_sat;
       grid_sat_model |= grid_sat;
+      pass_clamp = model_result.scratch_sat || grid_sat;
     endtask
 
     task run_pass(input int block, input int group, input bit [LANES-1:0] mask, input int slot,
@@ -513,10 +517,10 @@
       status(value);
       check(value[ST_PASS] && value[ST_BUSY] && value[28:24] == 5'(block),
             $sformatf("%s: STATUS 0x%08h shows pass busy at code block %0d", what, value, block));
-      wait_done(IRQ_PASS, 3 * PASS_BUDGET, what, cycles);
+      model_pass(block, group, mask, slot);
+      wait_done(IRQ_PASS, 3 * PASS_BUDGET, what, cycles, pass_clamp);
       check(cycles >= capture_ms * CAPTURE_MS_SAMPLES,
             $sformatf("%s: takes %0d cycles, at least one per sample of the %0d ms burst", what, cycles, capture_ms));
-      model_pass(block, group, mask, slot);
     endtask
 
     task check_sticky(input string what);
@@ -855,8 +859,8 @@
       expect_read(REG_ID, ID_WORD, '1, what);
       expect_read(REG_CONFIG, config_word, '1, what);
       expect_read(REG_STATUS, 0, '1, what);
-      expect_read(REG_IRQ_STATUS, 0, 32'h7F, what);
-      expect_read(REG_IRQ_ENABLE, 0, 32'h7F, what);
+      expect_read(REG_IRQ_STATUS, 0, IRQ_BITS, what);
+      expect_read(REG_IRQ_ENABLE, 0, IRQ_BITS, what);
       expect_read(REG_CAPTURE_CFG, 32'h0000_2008, 32'h0001_3F0F, what);
       expect_read(REG_AGC_CFG, (32'd590 << 16) | 32'd720, 32'h0FFF_0FFF, what);
       expect_read(REG_PRN, 1, 32'h3F, what);
@@ -2406,6 +2410,460 @@
       compare_grid(other, 500, 1, "other grid after the job");
     endtask
 
+    // ---------------------------------------------------------------------------
+    // Clamp interrupt
+
+    // Five satellites of one capture sit two half chips apart in code block 0,
+    // each in the bin of lane 0 of group 0. With that lane alone and each
+    // satellite's own shifts, only its peak clamps the grid, one scratch word
+    // later in the grid update than the satellite before.
+    localparam int CLAMP_SATS = 5;
+    localparam int CLAMP_GRID_SHIFT = 5;
+    int clamp_prn[CLAMP_SATS];
+    int clamp_phase[CLAMP_SATS];
+    int clamp_energy[CLAMP_SATS];
+    int clamp_sat = -1;
+    realtime clk_actual;
+    realtime setup_time;
+    realtime plan_base;
+    realtime plan_rise;
+
+    // Model a pass of block 0 with lane 0 of group 0 alone, and the code
+    // phases whose sums clamp at the grid shift
+    task clamp_model(input int prn, input int energy, input int grid, output bit scratch_sat, output bit grid_sat,
+                     output int first_phase, output int last_phase);
+      scratch_words_t scratch;
+      pass_result result;
+      result = pass_model(capture_samples, capture_ms, 0, 0, 1, doppler_base, doppler_step, energy, prn, scratch);
+      scratch_sat = result.scratch_sat;
+      grid_sat = 0;
+      first_phase = -1;
+      last_phase = -1;
+      for (int k = 0; k < NUM_CORR; k++) begin
+        if ((result.sums[0][k] >> grid) > 1023) begin
+          grid_sat = 1;
+          if (first_phase < 0) first_phase = k;
+          last_phase = k;
+        end
+      end
+    endtask
+
+    // Load the PRN and the shifts of one satellite's clamp pass
+    task clamp_select(input int sat, input bit scratch_only);
+      if (sat != clamp_sat) set_prn(clamp_prn[sat]);
+      clamp_sat = sat;
+      if (scratch_only) set_shifts(clamp_energy[sat] - 2, 15);
+      else set_shifts(clamp_energy[sat], CLAMP_GRID_SHIFT);
+    endtask
+
+    // Measure the clk period as applied, since each half period is rounded
+    // to the time precision
+    task measure_clk();
+      realtime first_rise;
+      longint first_count;
+      wait_clk(1);
+      first_rise = vif.clk_rise_time;
+      first_count = vif.clk_count;
+      wait_clk(1000);
+      clk_actual = (vif.clk_rise_time - first_rise) / real'(vif.clk_count - first_count);
+      note($sformatf("clk period as applied: %0.4f ns", clk_actual));
+    endtask
+
+    // clk rises after plan_rise and before time t. Clear is 0 within 0.15 ns
+    // of a rise, where the order of the two clocks' edges would decide.
+    function longint rises_before(input realtime t, output bit clear);
+      real position = (t - plan_rise) / clk_actual;
+      real fraction = position - $floor(position);
+      clear = (fraction > 0.02 && fraction < 0.98);
+      return longint'($floor(position));
+    endfunction
+
+    // Take a pclk falling edge and the last clk rise as the base of a plan
+    task plan_start();
+      apb.cycle();
+      plan_base = $realtime;
+      @(negedge vif.clk);
+      plan_rise = vif.clk_rise_time;
+    endtask
+
+    // Plan a COMMAND and a later write whose executions lie exactly offset
+    // clk cycles apart. Both cross the bridge alike, so it is enough that the
+    // bridge samples their setup phases with offset clk rises in between.
+    // Gives the pclk cycles to wait from the base before the COMMAND, and the
+    // times at which the bridge samples both setup phases.
+    function bit plan(input int offset, output int extra, output realtime command_sample,
+                      output realtime write_sample);
+      int nominal = int'($floor(real'(offset) * clk_actual / PCLK_PERIOD));
+      bit first_clear;
+      bit second_clear;
+      longint first_count;
+      longint second_count;
+      realtime first;
+      realtime second;
+      extra = -1;
+      for (int k = 1; k <= 16; k++) begin
+        first = plan_base + (real'(k) + 1.5) * PCLK_PERIOD;
+        first_count = rises_before(first, first_clear);
+        for (int n = nominal - 1; n <= nominal + 2; n++) begin
+          second = first + real'(n) * PCLK_PERIOD;
+          second_count = rises_before(second, second_clear);
+          if (extra < 0 && first_clear && second_clear && second_count - first_count == offset) begin
+            extra = k;
+            command_sample = first;
+            write_sample = second;
+          end
+        end
+      end
+      return extra >= 0;
+    endfunction
+
+    // PASS with its setup phase sampled at the planned time
+    task timed_pass(input int extra, input realtime command_sample, input string what);
+      repeat (extra) apb.cycle();
+      reg_write(REG_COMMAND, CMD_PASS);
+      command_clk = vif.clk_count;
+      require(setup_time + PCLK_PERIOD / 2.0 - command_sample < 0.01 &&
+              command_sample - setup_time - PCLK_PERIOD / 2.0 < 0.01,
+              $sformatf("%s: PASS sampled at %0.3f ns as planned (%0.3f ns)", what, setup_time + PCLK_PERIOD / 2.0,
+                        command_sample));
+    endtask
+
+    // One clamp pass of a satellite with a clearing write executed offset
+    // cycles after the COMMAND, either of IRQ_STATUS bit 7 or of STATUS
+    // GRID_SAT. Returns whether the bit survived the write.
+    task clamp_trial(input int sat, input bit to_status, input int offset, output bit kept);
+      int extra;
+      realtime command_sample;
+      realtime write_sample;
+      bit [31:0] irq_value;
+      bit [31:0] value;
+      bit [11:0] addr = to_status ? REG_STATUS : REG_IRQ_STATUS;
+      bit [31:0] data = to_status ? (32'b1 << ST_GRID_SAT) : (32'b1 << IRQ_CLAMP);
+      string what = $sformatf("satellite %0d, %s write %0d cycles after PASS", sat, reg_name(addr), offset);
+      kept = 0;
+      clamp_select(sat, 0);
+      plan_start();
+      if (!plan(offset, extra, command_sample, write_sample)) begin
+        check(0, $sformatf("%s: no pclk edge reaches this offset", what));
+        return;
+      end
+
+      // Start the pass, then clear at the planned edge
+      timed_pass(extra, command_sample, what);
+      while ($realtime < write_sample - 1.5 * PCLK_PERIOD - 1.0) apb.cycle();
+      reg_write(addr, data);
+      require(setup_time + PCLK_PERIOD / 2.0 - write_sample < 0.01 &&
+              write_sample - setup_time - PCLK_PERIOD / 2.0 < 0.01,
+              $sformatf("%s: write sampled at %0.3f ns as planned (%0.3f ns)", what, setup_time + PCLK_PERIOD / 2.0,
+                        write_sample));
+
+      // Wait for pass done and read both registers
+      while (vif.irq !== 1'b1 && vif.clk_count - command_clk < 3 * PASS_BUDGET) apb.cycle();
+      reg_read(REG_IRQ_STATUS, irq_value);
+      status(value);
+      if (to_status) begin
+        kept = value[ST_GRID_SAT];
+        require(irq_value == ((32'b1 << IRQ_PASS) | (32'b1 << IRQ_CLAMP)) && !value[ST_SCRATCH_SAT],
+                $sformatf("%s: IRQ_STATUS 0x%02h, STATUS 0x%08h after pass done", what, irq_value, value));
+      end else begin
+        kept = irq_value[IRQ_CLAMP];
+        require((irq_value & ~(32'b1 << IRQ_CLAMP)) == (32'b1 << IRQ_PASS) && value[ST_GRID_SAT] &&
+                !value[ST_SCRATCH_SAT],
+                $sformatf("%s: IRQ_STATUS 0x%02h, STATUS 0x%08h after pass done", what, irq_value, value));
+      end
+      note($sformatf("%s: bit %s", what, kept ? "kept" : "cleared"));
+      reg_write(REG_IRQ_STATUS, IRQ_BITS);
+      reg_write(REG_STATUS, (32'b1 << ST_SCRATCH_SAT) | (32'b1 << ST_GRID_SAT));
+    endtask
+
+    // Find the offset of the last grid clamp from the W1C of STATUS
+    // GRID_SAT, which the specification gives the same rule, then clear
+    // IRQ_STATUS bit 7 in exactly that cycle and in the next one
+    task clamp_same_cycle(input int irq_offset);
+      bit kept;
+      bit low_seen = 0;
+      bit high_seen = 0;
+      int low = irq_offset - 40;
+      int high = irq_offset;
+      int middle;
+      int center;
+      int candidate;
+      int extra;
+      realtime command_sample;
+      realtime write_sample;
+      int found = -1;
+      int last_clamp;
+      int trials = 0;
+
+      // Bisect satellite 0 over the offsets that some pclk edge reaches
+      do begin
+        middle = -1;
+        center = (low + high) / 2;
+        plan_start();
+        for (int step = 0; step < high - low; step++) begin
+          candidate = center + ((step % 2 == 0) ? step / 2 : -(step + 1) / 2);
+          if (middle < 0 && candidate > low && candidate < high && plan(candidate, extra, command_sample, write_sample))
+            middle = candidate;
+        end
+        if (middle >= 0) begin
+          clamp_trial(0, 1, middle, kept);
+          trials++;
+          if (kept) begin
+            low = middle;
+            low_seen = 1;
+          end else begin
+            high = middle;
+            high_seen = 1;
+          end
+        end
+      end while (middle >= 0);
+      if (!low_seen) begin
+        clamp_trial(0, 1, low, kept);
+        trials++;
+        check(kept, $sformatf("satellite 0: GRID_SAT kept by a W1C %0d cycles after PASS", low));
+      end
+      if (!high_seen) begin
+        clamp_trial(0, 1, high, kept);
+        trials++;
+        check(!kept, $sformatf("satellite 0: GRID_SAT cleared by a W1C %0d cycles after PASS", high));
+      end
+
+      // Move the clamp later, one scratch word per satellite, until it
+      // falls on the first offset that clears
+      if (high == low + 1) found = 0;
+      for (int s = 1; s < CLAMP_SATS; s++) begin
+        if (found < 0) begin
+          clamp_trial(s, 1, high, kept);
+          trials++;
+          if (kept) found = s;
+        end
+      end
+      check(found >= 0, $sformatf("a satellite puts its last grid clamp %0d cycles after PASS", high));
+      if (found < 0) return;
+      if (found > 0) begin
+        clamp_trial(found, 1, high + 1, kept);
+        trials++;
+        check(!kept, $sformatf("satellite %0d: GRID_SAT cleared by a W1C %0d cycles after PASS", found, high + 1));
+      end
+      last_clamp = (found == 0) ? low : high;
+      note($sformatf("satellite %0d: last grid clamp in the execution cycle of a write %0d cycles after PASS (%0d passes)",
+                     found, last_clamp, trials));
+
+      // IRQ_STATUS bit 7 in the same cycle and in the next one
+      clamp_trial(found, 0, last_clamp, kept);
+      check(kept, $sformatf("satellite %0d: a clamp in the cycle of the W1C of IRQ_STATUS bit 7 leaves it set", found));
+      clamp_trial(found, 0, last_clamp + 1, kept);
+      check(!kept, $sformatf("satellite %0d: a W1C of IRQ_STATUS bit 7 one cycle after the last clamp clears it",
+                             found));
+    endtask
+
+    // Pclk cycles from the setup phase of an aligned write to irq at the
+    // level, and from the end of the write
+    task irq_response(input bit [11:0] addr, input bit [31:0] data, input bit level, output int from_setup,
+                      output int after_end);
+      align_to_clk();
+      from_setup = 0;
+      fork
+        reg_write(addr, data);
+        begin
+          @(posedge vif.psel);
+          while (vif.irq !== level && from_setup < 32) begin
+            apb.cycle();
+            from_setup++;
+          end
+        end
+      join
+      after_end = 0;
+      while (vif.irq !== level && after_end < 16) begin
+        apb.cycle();
+        after_end++;
+      end
+    endtask
+
+    task test_clamp_irq();
+      sample_array_t samples;
+      sat_signal_array_t sats = new[CLAMP_SATS];
+      int first_phase = 2 * random_range(0, 15);
+      bit scratch_sat;
+      bit grid_sat;
+      int first;
+      int last;
+      bit [31:0] value;
+      bit [31:0] irq_value;
+      int rise_pass;
+      int fall_pass;
+      int rise_clamp;
+      int fall_clamp;
+      int rise_pass_end;
+      int fall_pass_end;
+      int rise_clamp_end;
+      int fall_clamp_end;
+      int irq_offset;
+      longint irq_count;
+      bit clear;
+      realtime command_sample;
+      realtime irq_seen;
+      longint pass_cycles;
+      longint cycles;
+      bit isolated = 1;
+
+      note("clamp_irq: IRQ_STATUS and IRQ_ENABLE bit 7");
+      bring_up();
+      fork
+        forever begin
+          @(posedge vif.psel);
+          setup_time = $realtime;
+        end
+      join_none
+
+      // Bit 7 of IRQ_ENABLE reads back, and a write cannot set IRQ_STATUS
+      expect_accepted(REG_IRQ_ENABLE, 32'h80, "clamp enable");
+      expect_accepted(REG_IRQ_ENABLE, IRQ_ALL, "clamp enable written 0");
+      reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+      expect_read(REG_IRQ_ENABLE, IRQ_BITS, '1, "IRQ_ENABLE written all ones");
+      reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
+      expect_read(REG_IRQ_STATUS, 0, '1, "IRQ_STATUS written all ones while idle");
+      reg_write(REG_IRQ_ENABLE, IRQ_ALL);
+
+      // Capture five satellites with distinct PRNs, two half chips apart
+      for (int s = 0; s < CLAMP_SATS; s++) begin
+        bit repeated;
+        do begin
+          clamp_prn[s] = random_range(1, 32);
+          repeated = 0;
+          for (int t = 0; t < s; t++) if (clamp_prn[t] == clamp_prn[s]) repeated = 1;
+        end while (repeated);
+        clamp_phase[s] = first_phase + 2 * s;
+        sats[s].prn = 6'(clamp_prn[s]);
+        sats[s].code_phase = clamp_phase[s];
+        sats[s].nco_word = 0;
+        sats[s].carrier_phase = random32();
+        sats[s].amplitude = 1000;
+      end
+      note($sformatf("clamp_irq: PRN %0d, %0d, %0d, %0d and %0d at code phases %0d to %0d, bin 0", clamp_prn[0],
+                     clamp_prn[1], clamp_prn[2], clamp_prn[3], clamp_prn[4], clamp_phase[0],
+                     clamp_phase[CLAMP_SATS - 1]));
+      make_signal(sats, CAPTURE_MS_SAMPLES, 0, 1000, random32(), samples);
+      set_capture_cfg(1, 32, 0);
+      capture(1, samples, 100, "capture of five satellites");
+      reg_write(REG_PASS_CFG, pass_cfg_value(0, 0, 1, random_range(0, 11)));
+
+      // Give each satellite the smallest energy shift at which no energy
+      // clamps. The grid shift then clamps only the scratch word of its peak.
+      for (int s = 0; s < CLAMP_SATS; s++) begin
+        clamp_energy[s] = 0;
+        do begin
+          clamp_model(clamp_prn[s], clamp_energy[s], 15, scratch_sat, grid_sat, first, last);
+          if (scratch_sat) clamp_energy[s]++;
+        end while (scratch_sat && clamp_energy[s] < 31);
+        clamp_model(clamp_prn[s], clamp_energy[s], CLAMP_GRID_SHIFT, scratch_sat, grid_sat, first, last);
+        if (scratch_sat || !grid_sat || first != clamp_phase[s] || last > clamp_phase[s] + 1) isolated = 0;
+        note($sformatf("satellite %0d: energy shift %0d, grid clamps code phases %0d to %0d", s, clamp_energy[s],
+                       first, last));
+      end
+      check(isolated, "model: each satellite's shifts clamp no energy and only its peak's grid entries");
+      clamp_model(clamp_prn[0], clamp_energy[0] - 2, 15, scratch_sat, grid_sat, first, last);
+      check(clamp_energy[0] >= 2 && scratch_sat && !grid_sat,
+            $sformatf("model: energy shift %0d with grid shift 15 clamps energies and no grid entry",
+                      clamp_energy[0] - 2));
+      measure_clk();
+
+      // Grid clamp with nothing enabled, then the enable into irq against
+      // bit 1: rise on the enable, fall on the W1C, and a 0 leaves bit 7
+      reg_write(REG_IRQ_ENABLE, 0);
+      clamp_select(0, 0);
+      command(CMD_PASS, "grid clamp");
+      wait_idle(3 * PASS_BUDGET, "grid clamp");
+      pass_cycles = vif.clk_count - command_clk;
+      reg_read(REG_IRQ_STATUS, irq_value);
+      status(value);
+      check(irq_value == ((32'b1 << IRQ_PASS) | (32'b1 << IRQ_CLAMP)) && value[ST_GRID_SAT] && !value[ST_SCRATCH_SAT]
+            && vif.irq === 1'b0,
+            $sformatf("grid clamp: IRQ_STATUS 0x%02h, STATUS 0x%08h, irq %b with nothing enabled", irq_value, value,
+                      vif.irq));
+      irq_response(REG_IRQ_ENABLE, 32'b1 << IRQ_PASS, 1, rise_pass, rise_pass_end);
+      irq_response(REG_IRQ_STATUS, IRQ_ALL, 0, fall_pass, fall_pass_end);
+      expect_read(REG_IRQ_STATUS, 32'b1 << IRQ_CLAMP, '1, "W1C of the done bits with bit 7 written 0");
+      irq_response(REG_IRQ_ENABLE, 32'b1 << IRQ_CLAMP, 1, rise_clamp, rise_clamp_end);
+      irq_response(REG_IRQ_STATUS, 32'b1 << IRQ_CLAMP, 0, fall_clamp, fall_clamp_end);
+      expect_read(REG_IRQ_STATUS, 0, '1, "W1C of bit 7");
+      check(rise_clamp == rise_pass && rise_clamp_end == rise_pass_end && rise_clamp_end <= 4,
+            $sformatf("enable: irq rises %0d pclk cycles after the setup phase (%0d after the end) for bit 7, %0d (%0d) for bit 1",
+                      rise_clamp, rise_clamp_end, rise_pass, rise_pass_end));
+      check(fall_clamp == fall_pass && fall_clamp_end == fall_pass_end && fall_clamp_end <= 2,
+            $sformatf("W1C: irq falls %0d pclk cycles after the setup phase (%0d after the end) for bit 7, %0d (%0d) for bit 1",
+                      fall_clamp, fall_clamp_end, fall_pass, fall_pass_end));
+      expect_read(REG_STATUS, 32'b1 << ST_GRID_SAT, 32'h0000_0700, "IRQ_STATUS writes leave GRID_SAT");
+
+      // Grid clamp again with GRID_SAT still set and only bit 7 enabled: irq
+      // rises at the clamp, before pass done
+      plan_start();
+      command_sample = plan_base + 2.5 * PCLK_PERIOD;
+      timed_pass(1, command_sample, "grid clamp with GRID_SAT set");
+      while (vif.irq !== 1'b1 && vif.clk_count - command_clk < 3 * PASS_BUDGET) apb.cycle();
+      cycles = vif.clk_count - command_clk;
+      irq_seen = $realtime;
+      irq_count = rises_before(irq_seen, clear) - rises_before(command_sample, clear);
+      irq_offset = int'(irq_count);
+      wait_idle(3 * PASS_BUDGET, "grid clamp with GRID_SAT set");
+      reg_read(REG_IRQ_STATUS, irq_value);
+      check(irq_value == ((32'b1 << IRQ_PASS) | (32'b1 << IRQ_CLAMP)) && cycles < pass_cycles,
+            $sformatf("grid clamp with GRID_SAT set: irq after %0d cycles, before pass done (%0d), IRQ_STATUS 0x%02h",
+                      cycles, pass_cycles, irq_value));
+      reg_write(REG_IRQ_STATUS, irq_value);
+      reg_write(REG_STATUS, 32'b1 << ST_GRID_SAT);
+
+      // Scratch clamp alone
+      reg_write(REG_IRQ_ENABLE, 32'b1 << IRQ_PASS);
+      clamp_select(0, 1);
+      command(CMD_PASS, "scratch clamp");
+      wait_done(IRQ_PASS, 3 * PASS_BUDGET, "scratch clamp", cycles, 1);
+      expect_read(REG_STATUS, 32'b1 << ST_SCRATCH_SAT, 32'h0000_0700, "scratch clamp");
+      reg_write(REG_STATUS, 32'b1 << ST_SCRATCH_SAT);
+
+      // A clamp in the cycle of the W1C
+      clamp_same_cycle(irq_offset);
+
+      // A job that clamps in its first pass is aborted on the interrupt
+      clamp_select(0, 0);
+      reg_write(REG_IRQ_ENABLE, (32'b1 << IRQ_CLAMP) | (32'b1 << IRQ_ABORT) | (32'b1 << IRQ_JOB));
+      command(CMD_JOB, "job with a clamp");
+      while (vif.irq !== 1'b1 && vif.clk_count - command_clk < 3 * PASS_BUDGET) apb.cycle();
+      cycles = vif.clk_count - command_clk;
+      reg_read(REG_IRQ_STATUS, irq_value);
+      status(value);
+      check(irq_value == (32'b1 << IRQ_CLAMP) && value[ST_JOB] && value[28:24] == 0 && cycles < pass_cycles,
+            $sformatf("job: irq after %0d cycles, within the first pass (%0d), IRQ_STATUS 0x%02h, STATUS 0x%08h",
+                      cycles, pass_cycles, irq_value, value));
+      command(CMD_ABORT, "abort the job on the clamp");
+      wait_clk(16);
+      status(value);
+      reg_read(REG_IRQ_STATUS, irq_value);
+      check((value & ST_BUSY_BITS) == 0 && irq_value == ((32'b1 << IRQ_ABORT) | (32'b1 << IRQ_CLAMP)),
+            $sformatf("job: stopped within 16 cycles (STATUS 0x%08h), IRQ_STATUS 0x%02h", value, irq_value));
+      reg_write(REG_IRQ_STATUS, 32'b1 << IRQ_ABORT);
+      reg_write(REG_STATUS, 32'b1 << ST_GRID_SAT);
+
+      // presetn alone keeps both bits 7
+      reg_write(REG_IRQ_ENABLE, 32'b1 << IRQ_CLAMP);
+      wait_pclk(4);
+      check(vif.irq === 1'b1, "bit 7 pending and enabled: irq high");
+      vif.presetn = 0;
+      wait_pclk(4);
+      check(vif.irq === 1'b0, "presetn: irq low during the bus reset");
+      #(real'(random_range(0, 310)) / 10.0);
+      vif.presetn = 1;
+      wait_pclk(8);
+      check(vif.irq === 1'b1, "presetn: irq returns for the pending clamp");
+      expect_read(REG_IRQ_STATUS, 32'b1 << IRQ_CLAMP, '1, "after presetn");
+      expect_read(REG_IRQ_ENABLE, 32'b1 << IRQ_CLAMP, '1, "after presetn");
+
+      // rst_n clears both
+      reset_pulse(1, 0, RESET_MIN + real'(random_range(0, 150)));
+      wait_pclk(6);
+      check_reset_state("rst_n with bit 7 set and enabled");
+    endtask
+
     task run(input string test_name);
       case (test_name)
         "workload":   test_workload();
@@ -2419,6 +2877,7 @@
         "full_scale": test_full_scale();
         "detector":   test_detector();
         "job_agc":    test_job_agc();
+        "clamp_irq":  test_clamp_irq();
         default:      check(0, $sformatf("unknown test %s", test_name));
       endcase
       check(apb.timeouts == 0 && apb.unknown_responses == 0 && apb.protocol_faults == 0 && apb.longest_wait <= 15 &&
--- a/tb/acq_tb_pkg.sv
+++ b/tb/acq_tb_pkg.sv
@@ -53,7 +53,10 @@
   localparam int IRQ_SWEEP   = 4;
   localparam int IRQ_ABORT   = 5;
   localparam int IRQ_BIST    = 6;
+  localparam int IRQ_CLAMP   = 7;
+  // The done bits. The runs of release 1.1 leave the clamp bit disabled.
   localparam bit [31:0] IRQ_ALL = 32'h7F;
+  localparam bit [31:0] IRQ_BITS = 32'hFF;
 
   // STATUS bits
   localparam int ST_CAPTURE      = 0;
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -21,7 +21,7 @@
   set -- "+test=workload +seed=1" "+test=reset_clk +seed=2" "+test=reset_apb +seed=3" \
          "+test=reset_mem +seed=4" "+test=refusals +seed=5" "+test=bist +seed=6" \
          "+test=bist_fail +seed=11" "+test=last_group +seed=7" "+test=full_scale +seed=8" \
-         "+test=detector +seed=9" "+test=job_agc +seed=10"
+         "+test=detector +seed=9" "+test=job_agc +seed=10" "+test=clamp_irq +seed=12"
 fi
 status=0
 for run in "$@"; do
