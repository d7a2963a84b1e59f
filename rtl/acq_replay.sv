// Burst replay
module acq_replay
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // start: pulse, burst_ms sampled in the same cycle
  input  logic        start,
  input  logic        abort,
  input  logic [3:0]  burst_ms,

  // capture memory reads, at most one in two cycles
  output logic        rep_men,
  output logic        rep_ren,
  output logic [CAP_WORD_BITS-1:0] rep_addr,
  input  logic [63:0] cap_rdata,

  // samples to the lanes and the code generator, first one in cycle start+6
  output logic        sample_valid,
  output logic        sample_first,
  output logic [1:0]  sample_i,
  output logic [1:0]  sample_q,

  // ms_done: pulse five cycles after the last sample of a millisecond
  output logic        ms_done,
  // first_ms: level, high from start until the first readout_done
  output logic        first_ms,
  // readout_done: pulse, the next sample follows in the next cycle
  input  logic        readout_done,
  // done: pulse eleven cycles after the last readout_done
  output logic        done
);

  // A sample presented in cycle R is in the lanes' accumulators at the edge
  // that starts cycle R+5. The energy unit's last scratch write for a
  // readout_done in cycle X is requested in cycle X+10.
  localparam int DRAIN_CYCLES = 5;
  localparam int FLUSH_CYCLES = 11;

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    LOAD,
    RUN,
    DRAIN,
    WAIT,
    FLUSH
  } state_t;

  state_t       state;
  logic [10:0]  read_word;
  logic [10:0]  last_word;
  logic [3:0]   ms_left;
  logic [11:0]  ms_sample;
  logic [3:0]   nibble;
  logic [3:0]   count;
  logic [63:0]  word;
  logic [15:0]  burst_samples;
  logic         emit;
  logic         load;
  logic         issue;
  logic         word_clk;
  logic         sample_clk;

  assign burst_samples = 16'(burst_ms) * 16'(SAMPLES_PER_MS);

  // Emit a sample while running, and straight after a readout
  assign emit = (state == RUN) || (state == WAIT && readout_done && ms_left != 4'd1);
  assign load = (state == LOAD && count == 4'd1) || (emit && nibble == 4'd15);
  assign issue = start || (state == FETCH && count == 4'd1) || (emit && nibble == 4'd15 && read_word <= last_word);

  // Step through fetch, run, drain, wait and flush
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      read_word <= '0;
      last_word <= '0;
      ms_left <= '0;
      ms_sample <= '0;
      nibble <= '0;
      count <= '0;
      first_ms <= 1'b0;
      ms_done <= 1'b0;
      done <= 1'b0;
    end else if (abort) begin
      state <= IDLE;
      first_ms <= 1'b0;
      ms_done <= 1'b0;
      done <= 1'b0;
    end else begin
      ms_done <= 1'b0;
      done <= 1'b0;
      count <= count + 4'd1;
      if (issue) begin
        read_word <= start ? 11'd1 : read_word + 11'd1;
      end
      if (emit) begin
        nibble <= nibble + 4'd1;
        ms_sample <= (ms_sample == 12'(SAMPLES_PER_MS - 1)) ? '0 : ms_sample + 12'd1;
      end
      if (readout_done) begin
        first_ms <= 1'b0;
      end
      if (start) begin
        state <= FETCH;
        last_word <= 11'((burst_samples - 16'd1) >> 4);
        ms_left <= burst_ms;
        ms_sample <= '0;
        nibble <= '0;
        count <= '0;
        first_ms <= 1'b1;
      end else begin
        case (state)
          // Read word 1 one cycle after word 0 has left the macro's
          // access, and load word 0 at the second edge after its read
          FETCH: begin
            if (count == 4'd1) begin
              state <= LOAD;
              count <= '0;
            end
          end
          LOAD: begin
            if (count == 4'd1) begin
              state <= RUN;
            end
          end
          RUN, WAIT: begin
            if (emit) begin
              state <= RUN;
              if (ms_sample == 12'(SAMPLES_PER_MS - 1)) begin
                state <= DRAIN;
                count <= '0;
              end
            end else if (state == WAIT && readout_done) begin
              state <= FLUSH;
              count <= '0;
            end
            if (state == WAIT && readout_done) begin
              ms_left <= ms_left - 4'd1;
            end
          end
          DRAIN: begin
            if (count == 4'(DRAIN_CYCLES - 1)) begin
              state <= WAIT;
              ms_done <= 1'b1;
            end
          end
          FLUSH: begin
            if (count == 4'(FLUSH_CYCLES - 2)) begin
              state <= IDLE;
              done <= 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Request the next word when the current one is loaded
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_men <= '0;
      rep_ren <= '0;
      rep_addr <= '0;
    end else if (issue && !abort) begin
      rep_men <= 1'b1;
      rep_ren <= 1'b1;
      rep_addr <= start ? '0 : read_word;
    end else begin
      rep_men <= '0;
      rep_ren <= '0;
      rep_addr <= '0;
    end
  end

  // Take the prefetched word from the wrapper's read register, which holds
  // until the macro is read again
  // Unpack the current word, sample 16w at bits 3:0
  acq_clock_gate u_cg_word (
    .clk         (clk),
    .enable      (load || emit),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= load ? cap_rdata : {4'd0, word[63:4]};
  end

  // Present the sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= emit && !abort;
    end
  end

  acq_clock_gate u_cg_sample (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gclk        (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_first <= (ms_sample == '0);
    sample_i <= word[3:2];
    sample_q <= word[1:0];
  end

endmodule
