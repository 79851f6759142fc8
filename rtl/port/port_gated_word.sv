module port_gated_word #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // synthesis turns the enable into a clock gate
  always_ff @(posedge clk) begin
    if (enable) begin
      q <= d;
    end
  end

endmodule
