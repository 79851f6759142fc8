module sar_reset_window (
  input  logic clk,
  input  logic reset_n,
  output logic forced_open
);

  logic [3:0] count;

  // regional gates stay open for 16 cycles after the synchronized reset rises
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
      forced_open <= 1'b1;
    end else if (forced_open) begin
      count <= count + 1'b1;
      if (count == 4'd14) begin
        forced_open <= 1'b0;
      end
    end
  end

endmodule
