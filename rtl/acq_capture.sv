// Burst capture and AGC
module acq_capture
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // front end pins
  input  logic        fe_valid,
  input  logic [1:0]  fe_i,
  input  logic [1:0]  fe_q,
  output logic [5:0]  fe_agc_gain,
  output logic        fe_capture_en,

  // start: pulse in cycle A, samples at the pins from cycle A+1 are taken
  input  logic        start,
  input  logic        abort,
  input  logic [3:0]  burst_ms,
  input  logic        agc_enable,
  input  logic [11:0] agc_high,
  input  logic [11:0] agc_low,
  // gain_write: pulse, loads gain_value in the next cycle
  input  logic        gain_write,
  input  logic [5:0]  gain_value,
  output logic [5:0]  gain,
  // done: pulse in the cycle after the last capture write
  output logic        done,

  // capture memory writes
  output logic        cap_men,
  output logic        cap_wen,
  output logic [CAP_WORD_BITS-1:0] cap_addr,
  output logic [63:0] cap_din
);

  logic        pin_valid;
  logic [1:0]  pin_i;
  logic [1:0]  pin_q;
  logic        enabled_before;
  logic        take;
  logic        padding;
  logic [14:0] taken;
  logic [14:0] last_sample;
  logic [3:0]  nibble;
  logic [10:0] word_index;
  logic [59:0] word;
  logic [63:0] next_word;
  logic        write_next;
  logic        last_write;
  logic        final_write;
  logic        pack_clk;
  logic        request_clk;

  logic [9:0]  window;
  logic [11:0] level;
  logic [11:0] level_next;
  logic [11:0] measured;
  logic        evaluate;
  logic        agc_clk;

  // Register the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_i <= '0;
      pin_q <= '0;
    end else begin
      pin_valid <= fe_valid;
      pin_i <= fe_i;
      pin_q <= fe_q;
    end
  end

  // Take a sample whose pin cycle had fe_capture_en high. The enable can only
  // fall one cycle after the last sample's pin cycle, because fe_valid meets
  // nothing but its pin register.
  assign take = pin_valid && enabled_before && fe_capture_en;
  assign next_word = {take ? {pin_i, pin_q} : 4'd0, word};
  assign write_next = (take || padding) && nibble == 4'd15;
  assign last_write = write_next && (padding || taken == last_sample);

  // Count samples and words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_capture_en <= 1'b0;
      enabled_before <= 1'b0;
      padding <= 1'b0;
      taken <= '0;
      last_sample <= '0;
      nibble <= '0;
      word_index <= '0;
      final_write <= 1'b0;
      done <= 1'b0;
    end else if (abort) begin
      fe_capture_en <= 1'b0;
      enabled_before <= 1'b0;
      padding <= 1'b0;
      final_write <= 1'b0;
      done <= 1'b0;
    end else begin
      enabled_before <= fe_capture_en;
      final_write <= last_write;
      done <= final_write;
      if (start) begin
        fe_capture_en <= 1'b1;
        taken <= '0;
        last_sample <= 15'(burst_ms) * 15'(SAMPLES_PER_MS) - 15'd1;
        nibble <= '0;
        word_index <= '0;
      end else begin
        if (take || padding) begin
          nibble <= nibble + 4'd1;
        end
        if (write_next) begin
          word_index <= word_index + 11'd1;
        end
        if (take) begin
          taken <= taken + 15'd1;
          if (taken == last_sample) begin
            fe_capture_en <= 1'b0;
            padding <= (nibble != 4'd15);
          end
        end
        if (padding && nibble == 4'd15) begin
          padding <= 1'b0;
        end
      end
    end
  end

  // Pack sample n into nibble n % 16, zeros after the last sample
  acq_clock_gate u_cg_pack (
    .clk         (clk),
    .enable      (take || padding),
    .test_enable (scan_en),
    .gclk        (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    word <= next_word[63:4];
  end

  // Request a write per full word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_men <= '0;
      cap_wen <= '0;
    end else if (write_next && !abort) begin
      cap_men <= 1'b1;
      cap_wen <= 1'b1;
    end else begin
      cap_men <= '0;
      cap_wen <= '0;
    end
  end

  acq_clock_gate u_cg_request (
    .clk         (clk),
    .enable      (write_next || cap_men),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_addr <= '0;
      cap_din <= '0;
    end else if (write_next && !abort) begin
      cap_addr <= word_index;
      cap_din <= next_word;
    end else begin
      cap_addr <= '0;
      cap_din <= '0;
    end
  end

  // Count magnitude bits over windows of 1024 samples
  assign level_next = level + 12'(pin_i[0]) + 12'(pin_q[0]);

  acq_clock_gate u_cg_agc (
    .clk         (clk),
    .enable      (start || (take && agc_enable) || evaluate),
    .test_enable (scan_en),
    .gclk        (agc_clk)
  );

  always_ff @(posedge agc_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
      level <= '0;
      measured <= '0;
      evaluate <= 1'b0;
    end else if (start || abort) begin
      window <= '0;
      level <= '0;
      evaluate <= 1'b0;
    end else begin
      evaluate <= 1'b0;
      if (take && agc_enable) begin
        window <= window + 10'd1;
        level <= level_next;
        if (window == 10'd1023) begin
          level <= '0;
          measured <= level_next;
          evaluate <= 1'b1;
        end
      end
    end
  end

  // Update the gain, which drives the pin directly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= 6'd32;
    end else if (gain_write) begin
      gain <= gain_value;
    end else if (evaluate) begin
      if (measured > agc_high) begin
        gain <= (gain == '0) ? gain : gain - 6'd1;
      end else if (measured < agc_low) begin
        gain <= (gain == 6'd63) ? gain : gain + 6'd1;
      end
    end
  end

  assign fe_agc_gain = gain;

endmodule
