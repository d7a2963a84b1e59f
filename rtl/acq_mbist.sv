// Memory BIST controller
module acq_mbist
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        engine_clk,
  input  logic        rst_n,

  // Pins
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail,

  // Core side
  input  logic        engine_idle,
  output logic        bist_busy,
  output logic        bist_refused_pulse,
  output logic        bist_done_pulse,
  output logic        bist_fail_status,

  // Broadcast bus to the collars
  output logic        bist_active,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [CAP_WORD_BITS-1:0] bist_addr,
  output logic [1:0]  bist_background,
  output logic        bist_compare,
  output logic        bist_expect_invert,
  input  logic [MACROS-1:0] bist_fail
);

  // Cycles for the collars to switch A_BIST_EN and to empty their compare
  // pipeline
  localparam logic [2:0] SETTLE_CYCLES = 3'd6;

  typedef enum logic [2:0] {
    E_IDLE,
    E_SWITCH_ON,
    E_MARCH,
    E_DRAIN,
    E_SWITCH_OFF,
    E_FINISH
  } engine_state_t;

  logic          start_pin;
  logic          start_seen;
  logic          request;
  logic          accept;
  engine_state_t engine_state;
  logic [2:0]    settle_count;
  logic [2:0]    element;
  logic          second_op;
  logic          spacing;
  logic [CAP_WORD_BITS-1:0] address;
  logic          checkerboard;
  logic          result_fail;
  logic          op_write;
  logic          op_value;
  logic          element_up;
  logic          last_op;
  logic          last_address;

  // Register the request pin and find its rising edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pin <= 1'b0;
      start_seen <= 1'b0;
    end else begin
      start_pin <= mbist_start;
      start_seen <= start_pin;
    end
  end

  assign request = start_pin && !start_seen;
  assign accept = request && engine_idle && !bist_busy;

  // Drive the pins and the status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_busy <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      bist_refused_pulse <= 1'b0;
      bist_done_pulse <= 1'b0;
      bist_fail_status <= 1'b0;
    end else begin
      bist_refused_pulse <= 1'b0;
      bist_done_pulse <= 1'b0;
      if (engine_state == E_FINISH) begin
        bist_busy <= 1'b0;
        mbist_done <= 1'b1;
        mbist_fail <= result_fail;
        bist_done_pulse <= 1'b1;
        bist_fail_status <= result_fail;
      end
      if (accept) begin
        bist_busy <= 1'b1;
        mbist_done <= 1'b0;
        mbist_fail <= 1'b0;
      end else if (request) begin
        mbist_done <= 1'b1;
        mbist_fail <= 1'b1;
        bist_refused_pulse <= 1'b1;
      end
    end
  end

  // March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
  // up r0. The first and last elements have a single operation. The rows
  // span the capture macro, and the 512-word collars drop the rows above
  // theirs.
  assign element_up = (element != 3'd3) && (element != 3'd4);
  assign last_op = (element == 3'd0) || (element == 3'd5) || second_op;
  assign last_address = element_up ? (&address) : (address == '0);
  assign op_write = (element == 3'd0) || second_op;
  assign op_value = (element == 3'd0) ? 1'b0 : !(element[0] ^ second_op);

  // Run the march with a solid and then a checkerboard background
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= E_IDLE;
      settle_count <= '0;
      element <= '0;
      second_op <= 1'b0;
      spacing <= 1'b0;
      address <= '0;
      checkerboard <= 1'b0;
      result_fail <= 1'b0;
      bist_active <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_background <= '0;
      bist_compare <= 1'b0;
      bist_expect_invert <= 1'b0;
    end else begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_background <= '0;
      bist_compare <= 1'b0;
      bist_expect_invert <= 1'b0;
      case (engine_state)
        E_IDLE: begin
          if (bist_busy) begin
            bist_active <= 1'b1;
            settle_count <= SETTLE_CYCLES;
            element <= '0;
            second_op <= 1'b0;
            spacing <= 1'b0;
            address <= '0;
            checkerboard <= 1'b0;
            engine_state <= E_SWITCH_ON;
          end
        end

        E_SWITCH_ON: begin
          settle_count <= settle_count - 3'd1;
          if (settle_count == 3'd1) begin
            engine_state <= E_MARCH;
          end
        end

        // Leave a free cycle after every operation. The capture macro's
        // access outlasts one period, so it takes one access in two cycles.
        E_MARCH: begin
          spacing <= !spacing;
          if (!spacing) begin
            bist_men <= 1'b1;
            bist_wen <= op_write;
            bist_ren <= !op_write;
            bist_addr <= address;
            bist_background <= {checkerboard, 1'b0};
            bist_compare <= !op_write;
            bist_expect_invert <= op_value;
            if (!last_op) begin
              second_op <= 1'b1;
            end else begin
              second_op <= 1'b0;
              if (!last_address) begin
                address <= element_up ? address + 1'b1 : address - 1'b1;
              end else if (element != 3'd5) begin
                element <= element + 3'd1;
                address <= (element == 3'd2 || element == 3'd3) ? '1 : '0;
              end else if (!checkerboard) begin
                element <= '0;
                address <= '0;
                checkerboard <= 1'b1;
              end else begin
                settle_count <= SETTLE_CYCLES;
                engine_state <= E_DRAIN;
              end
            end
          end
        end

        // Collect the result once the last compare is through
        E_DRAIN: begin
          settle_count <= settle_count - 3'd1;
          if (settle_count == 3'd1) begin
            result_fail <= |bist_fail;
            bist_active <= 1'b0;
            settle_count <= SETTLE_CYCLES;
            engine_state <= E_SWITCH_OFF;
          end
        end

        E_SWITCH_OFF: begin
          settle_count <= settle_count - 3'd1;
          if (settle_count == 3'd1) begin
            engine_state <= E_FINISH;
          end
        end

        default: begin
          engine_state <= E_IDLE;
        end
      endcase
    end
  end

endmodule
