module sar_slot_counter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        fab_sync,
  output logic [15:0] slot_count,
  output logic [1:0]  slot_phase,
  output logic        slot_aligned,
  output logic        sync_error
);

  logic sync_seen;

  // the first fab_sync makes the next cycle phase 0 of slot 0
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      {slot_count, slot_phase} <= '0;
      slot_aligned <= 1'b0;
    end else if (fab_sync && !slot_aligned) begin
      {slot_count, slot_phase} <= '0;
      slot_aligned <= 1'b1;
    end else begin
      {slot_count, slot_phase} <= {slot_count, slot_phase} + 1'b1;
    end
  end

  // a later fab_sync must land on phase 0 of slot 0
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sync_seen <= 1'b0;
      sync_error <= 1'b0;
    end else begin
      sync_seen <= fab_sync;
      sync_error <= sync_seen && ({slot_count, slot_phase} != '0);
    end
  end

endmodule
