module lupine_reset_bridge (
  input  logic clk_a,
  input  logic reset_a_n,
  output logic clear_a_n,
  output logic pointer_clear_a_n,
  input  logic clk_b,
  input  logic reset_b_n,
  output logic clear_b_n,
  output logic pointer_clear_b_n
);

  logic hold_a;
  logic hold_b;
  logic acknowledged_a;
  logic acknowledged_b;
  logic hold_a_seen_b;
  logic hold_b_seen_a;
  logic clear_a_seen_b_n;
  logic clear_b_seen_a_n;

  // a domain's own reset starts its hold, and the other domain is held clear until the hold ends
  lupine_reset_hold u_hold_a (
    .clk           (clk_a),
    .reset_n       (reset_a_n),
    .other_clear_n (clear_b_seen_a_n),
    .hold          (hold_a),
    .acknowledged  (acknowledged_a)
  );

  lupine_reset_hold u_hold_b (
    .clk           (clk_b),
    .reset_n       (reset_b_n),
    .other_clear_n (clear_a_seen_b_n),
    .hold          (hold_b),
    .acknowledged  (acknowledged_b)
  );

  lupine_sync #(
    .WIDTH (2)
  ) u_sync_into_a (
    .clk (clk_a),
    .d   ({hold_b, clear_b_n}),
    .q   ({hold_b_seen_a, clear_b_seen_a_n})
  );

  lupine_sync #(
    .WIDTH (2)
  ) u_sync_into_b (
    .clk (clk_b),
    .d   ({hold_a, clear_a_n}),
    .q   ({hold_a_seen_b, clear_a_seen_b_n})
  );

  always_ff @(posedge clk_a) begin
    clear_a_n <= reset_a_n & ~hold_a & ~hold_b_seen_a;
  end

  always_ff @(posedge clk_b) begin
    clear_b_n <= reset_b_n & ~hold_b & ~hold_a_seen_b;
  end

  // Crossing pointers return to 0 only while the other domain is known to be clear: during the other domain's
  // hold, or during this domain's own hold once it is acknowledged. A pointer cleared earlier could be read as
  // new entries by the other domain before its own clear arrives.
  always_ff @(posedge clk_a) begin
    pointer_clear_a_n <= ~(hold_a & acknowledged_a) & ~hold_b_seen_a;
  end

  always_ff @(posedge clk_b) begin
    pointer_clear_b_n <= ~(hold_b & acknowledged_b) & ~hold_a_seen_b;
  end

endmodule
