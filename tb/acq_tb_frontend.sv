// Front-end sample source and capture monitor
`timescale 1ns/1ps
package acq_tb_frontend_pkg;
  import acq_model_pkg::*;

  class acq_tb_frontend;

    virtual acq_tb_if vif;
    sample_array_t source;
    sample_t taken[$];
    int gains[$];
    int expected = 0;
    int valid_percent = 100;
    int overruns = 0;
    int rises = 0;
    int offers_before_rise = 0;
    bit offered_last = 0;
    int unknown_cycles = 0;
    bit started = 0;
    bit armed = 0;
    bit enable_last = 0;
    realtime rise_time = 0.0;
    int unsigned state = 32'h2545_F491;

    function new(virtual acq_tb_if vif);
      this.vif = vif;
    endfunction

    function int unsigned next_random();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    // Load the samples for the next capture and clear the record
    function void arm(input sample_array_t samples, input int count, input int percent, input int unsigned seed);
      source = samples;
      taken.delete();
      gains.delete();
      expected = count;
      valid_percent = percent;
      overruns = 0;
      rises = 0;
      offers_before_rise = 0;
      armed = 1;
      state = (seed == 0) ? 32'h2545_F491 : seed;
    endfunction

    function void taken_samples(output sample_array_t samples);
      samples = new[taken.size()];
      foreach (taken[n]) samples[n] = taken[n];
    endfunction

    // Present a sample each cycle, from the falling edge. Once armed, fe_valid
    // is high in every cycle until fe_capture_en is seen high, with the
    // inverse of the first source sample, which the design must not take.
    // While fe_capture_en is high the next source sample is shown and recorded
    // as taken whenever fe_valid is high, up to the expected count. Every
    // other cycle carries a random sample that the design must ignore, and
    // cycles with fe_capture_en high after the last sample are counted.
    task run();
      forever begin
        bit valid;
        sample_t value;
        @(negedge vif.clk);
        if ($isunknown(vif.fe_capture_en) && started) unknown_cycles++;
        valid = 1'(next_random());
        value = sample_t'(next_random() >> 7);
        if (vif.fe_capture_en === 1'b1) begin
          if (!enable_last) begin
            rises++;
            rise_time = $realtime;
            if (armed && offered_last) offers_before_rise++;
          end
          armed = 0;
          if (taken.size() < expected) begin
            valid = (next_random() % 100) < valid_percent;
            value = (taken.size() < source.size()) ? source[taken.size()] : value;
            if (valid) begin
              taken.push_back(value);
              gains.push_back(int'(vif.fe_agc_gain));
            end
          end else begin
            overruns++;
          end
        end else if (armed) begin
          valid = 1;
          value = (source.size() > 0) ? ~source[0] : value;
        end
        enable_last = (vif.fe_capture_en === 1'b1);
        offered_last = valid;
        vif.fe_valid = valid;
        vif.fe_i = value[3:2];
        vif.fe_q = value[1:0];
      end
    endtask

  endclass

endpackage
