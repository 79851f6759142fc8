module sar_region_control #(
  parameter int HOLD = 8
) (
  input  logic clk,
  input  logic reset_n,
  input  logic forced_open,
  input  logic target,
  input  logic drained,
  input  logic release_allowed,
  output logic gate_enable,
  output logic active,
  output logic active_next,
  output logic busy
);

  typedef enum logic [1:0] {
    OFF,
    OPENING,
    ON,
    CLOSING
  } state_t;

  localparam logic [2:0] LAST = 3'(HOLD - 1);

  state_t     state;
  logic [2:0] count;

  // opening holds the reset for HOLD cycles with the clock running, closing as well
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= OFF;
      count <= '0;
    end else begin
      count <= (count == LAST) ? count : count + 1'b1;

      case (state)
        OFF: begin
          if (target) begin
            state <= OPENING;
            count <= '0;
          end
        end

        OPENING: begin
          if (!target) begin
            state <= CLOSING;
            count <= '0;
          end else if (count == LAST && release_allowed) begin
            state <= ON;
          end
        end

        ON: begin
          if (!target) begin
            state <= CLOSING;
            count <= '0;
          end
        end

        default: begin
          if (count == LAST && drained) begin
            state <= OFF;
          end
        end
      endcase
    end
  end

  // copies of active at the port pins load active_next, so they change in the same cycle as active
  assign active_next = (state == ON);

  // busy is a register beside active and changes in the same cycle as it, so that a status read never shows
  // both or neither while active changes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gate_enable <= 1'b1;
      active <= 1'b0;
      busy <= 1'b0;
    end else begin
      gate_enable <= forced_open || (state != OFF);
      active <= active_next;
      busy <= (state == OPENING) || (state == OFF && target) || (state == CLOSING && !(count == LAST && drained));
    end
  end

endmodule
