module csr_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  increment,
  output logic [31:0] count,
  output logic        settled
);

  // four bytes, each taking the carry of the byte below a cycle later, so that no carry runs
  // through more than eight bits in one cycle. The count is exact while settled is high
  logic [7:0] part [4];
  logic [2:0] carry;
  logic [8:0] sum  [4];

  assign sum[0] = {1'b0, part[0]} + 9'(increment);

  for (genvar index = 1; index < 4; index++) begin : g_sum
    assign sum[index] = {1'b0, part[index]} + 9'(carry[index-1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part[0] <= 8'd0;
      part[1] <= 8'd0;
      part[2] <= 8'd0;
      part[3] <= 8'd0;
      carry   <= 3'd0;
    end else begin
      part[0] <= sum[0][7:0];
      part[1] <= sum[1][7:0];
      part[2] <= sum[2][7:0];
      part[3] <= sum[3][7:0];
      carry   <= {sum[2][8], sum[1][8], sum[0][8]};
    end
  end

  assign count   = {part[3], part[2], part[1], part[0]};
  assign settled = carry == 3'd0;

endmodule
