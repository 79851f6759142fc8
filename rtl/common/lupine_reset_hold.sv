module lupine_reset_hold (
  input  logic clk,
  input  logic reset_n,
  input  logic other_clear_n,
  output logic hold,
  output logic acknowledged
);

  logic [2:0] count;

  // the first samples of other_clear_n after the reset may predate it, so they are not taken as the answer.
  // the hold then lasts four more cycles, so that pointers cleared on the other side reach this side's synchronizers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold         <= 1'b1;
      acknowledged <= 1'b0;
      count        <= 3'd0;
    end else if (hold) begin
      if (!acknowledged && count >= 3'd3 && !other_clear_n) begin
        acknowledged <= 1'b1;
        count        <= 3'd0;
      end else if (count != 3'd7) begin
        count <= count + 3'd1;
      end

      if (acknowledged && count == 3'd4) begin
        hold <= 1'b0;
      end
    end
  end

endmodule
