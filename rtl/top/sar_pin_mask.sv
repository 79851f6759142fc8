module sar_pin_mask (
  input  logic clk,
  input  logic reset_n,
  input  logic active_next,
  input  logic ftx_valid,
  input  logic ftx_first,
  input  logic frx_credit,
  input  logic frx_up,
  output logic fab_tx_valid,
  output logic fab_tx_first,
  output logic fab_rx_credit,
  output logic fab_rx_up
);

  // equal to the sequencer's active register in every cycle, but kept apart from it so that it can be placed
  // beside the pins instead of in the band
  (* keep *) logic active_copy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_copy <= 1'b0;
    end else begin
      active_copy <= active_next;
    end
  end

  // fabric control outputs held low while the port is not active
  assign fab_tx_valid = ftx_valid && active_copy;
  assign fab_tx_first = ftx_first && active_copy;
  assign fab_rx_credit = frx_credit && active_copy;
  assign fab_rx_up = frx_up && active_copy;

endmodule
