module ingress_error_count (
  input  logic       clk,
  input  logic       clear_n,
  input  logic [2:0] error_gray,
  output logic       error_event
);

  logic [2:0] gray_seen;
  logic [2:0] count_seen;
  logic [2:0] count_taken;

  lupine_sync #(
    .WIDTH (3)
  ) u_gray_sync (
    .clk (clk),
    .d   (error_gray),
    .q   (gray_seen)
  );

  assign count_seen = {gray_seen[2], gray_seen[2] ^ gray_seen[1], gray_seen[2] ^ gray_seen[1] ^ gray_seen[0]};

  // one strobe per cycle until the taken count meets the line count, which rises at most once per line cycle
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      count_taken <= '0;
      error_event <= 1'b0;
    end else begin
      error_event <= count_taken != count_seen;
      count_taken <= count_taken + 3'(count_taken != count_seen);
    end
  end

endmodule
