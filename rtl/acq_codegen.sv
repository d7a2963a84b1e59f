// C/A code generator and tap line
module acq_codegen
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // start: pulse, prn and block sampled in the same cycle
  input  logic        start,
  input  logic [5:0]  prn,
  input  logic [4:0]  block,
  input  logic        abort,

  // advance: the replay's sample_valid, one per replayed sample
  input  logic        advance,

  // ready: pulse 32 x block + 129 cycles after start, the line holds sample 0
  output logic        ready,
  output logic [NUM_CORR-1:0] taps
);

  localparam int LINE = 2 * NUM_CORR - 1;

  typedef enum logic [1:0] {
    IDLE,
    SLEW,
    FILL,
    RUN
  } state_t;

  state_t            state;
  logic [2:0]        advance_delay;
  logic [9:0]        count;
  logic [1:0]        phase;
  logic [10:1]       g1;
  logic [10:1]       g2;
  logic [10:1]       g2_select;
  logic [LINE-1:0]   line;
  logic              chip;
  logic              shift;
  logic              step;
  logic              generator_clk;
  logic              line_clk;
  logic              select_clk;

  // Step through slew, fill and run. The line shifts at the fourth edge after
  // an advance, so the taps for sample n are valid while the lanes' wipe-off
  // register holds sample n.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ready <= 1'b0;
      advance_delay <= '0;
    end else if (abort) begin
      state <= IDLE;
      ready <= 1'b0;
      advance_delay <= '0;
    end else begin
      ready <= 1'b0;
      advance_delay <= {advance_delay[1:0], advance && (state == RUN)};
      if (start) begin
        state <= SLEW;
        advance_delay <= '0;
      end else begin
        case (state)
          SLEW: begin
            if (count == '0) begin
              state <= FILL;
            end
          end
          FILL: begin
            if (count == 10'(LINE - 1)) begin
              state <= RUN;
              ready <= 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Step the generators once a cycle while slewing, then once per four shifts
  assign shift = (state == FILL) || (state == RUN && advance_delay[2]);
  assign step = (state == SLEW && count != '0) || (shift && phase == 2'd3);

  acq_clock_gate u_cg_generator (
    .clk         (clk),
    .enable      (start || state == SLEW || shift),
    .test_enable (scan_en),
    .gclk        (generator_clk)
  );

  always_ff @(posedge generator_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      phase <= '0;
      g1 <= '1;
      g2 <= '1;
    end else if (start) begin
      count <= {block, 5'd0};
      phase <= '0;
      g1 <= '1;
      g2 <= '1;
    end else begin
      if (state == SLEW) begin
        count <= (count == '0) ? '0 : count - 10'd1;
      end else if (state == FILL) begin
        count <= count + 10'd1;
      end
      if (shift) begin
        phase <= phase + 2'd1;
      end
      if (step) begin
        g1 <= {g1[9:1], g1[3] ^ g1[10]};
        g2 <= {g2[9:1], g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10]};
      end
    end
  end

  // Shift the line, stage j holds code(n + 128p + 126 - j)
  assign chip = g1[10] ^ (^(g2 & g2_select));

  acq_clock_gate u_cg_line (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gclk        (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line <= {line[LINE-2:0], chip};
  end

  // Tap code(n + 128p + 2k) for correlator k
  for (genvar k = 0; k < NUM_CORR; k++) begin : gen_tap
    assign taps[k] = line[LINE - 1 - 2 * k];
  end

  // Latch the G2 output taps of the PRN
  acq_clock_gate u_cg_select (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      g2_select <= '0;
    end else begin
      g2_select <= prn_taps(prn);
    end
  end

  function automatic logic [10:1] prn_taps(input logic [5:0] number);
    logic [10:1] mask;
    case (number)
      6'd1:  mask = stages(2, 6);
      6'd2:  mask = stages(3, 7);
      6'd3:  mask = stages(4, 8);
      6'd4:  mask = stages(5, 9);
      6'd5:  mask = stages(1, 9);
      6'd6:  mask = stages(2, 10);
      6'd7:  mask = stages(1, 8);
      6'd8:  mask = stages(2, 9);
      6'd9:  mask = stages(3, 10);
      6'd10: mask = stages(2, 3);
      6'd11: mask = stages(3, 4);
      6'd12: mask = stages(5, 6);
      6'd13: mask = stages(6, 7);
      6'd14: mask = stages(7, 8);
      6'd15: mask = stages(8, 9);
      6'd16: mask = stages(9, 10);
      6'd17: mask = stages(1, 4);
      6'd18: mask = stages(2, 5);
      6'd19: mask = stages(3, 6);
      6'd20: mask = stages(4, 7);
      6'd21: mask = stages(5, 8);
      6'd22: mask = stages(6, 9);
      6'd23: mask = stages(1, 3);
      6'd24: mask = stages(4, 6);
      6'd25: mask = stages(5, 7);
      6'd26: mask = stages(6, 8);
      6'd27: mask = stages(7, 9);
      6'd28: mask = stages(8, 10);
      6'd29: mask = stages(1, 6);
      6'd30: mask = stages(2, 7);
      6'd31: mask = stages(3, 8);
      6'd32: mask = stages(4, 9);
      default: mask = stages(2, 6);
    endcase
    return mask;
  endfunction

  function automatic logic [10:1] stages(input int first, input int second);
    logic [10:1] mask;
    mask = '0;
    mask[first] = 1'b1;
    mask[second] = 1'b1;
    return mask;
  endfunction

endmodule
