module sar_slot_broadcast #(
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [15:0]      count,
  input  logic [1:0]       phase,
  input  logic             aligned,
  input  logic [5:0]       delay,
  output logic [7:0][15:0] slot_count,
  output logic [7:0][1:0]  slot_phase,
  output logic [7:0]       slot_aligned,
  output logic [7:0][5:0]  slot_delay
);

  // one shared stage, then DEPTH - 1 stages of each port's own
  logic [24:0]                 shared;
  logic [7:0][DEPTH-2:0][24:0] stage;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      shared <= '0;
      stage <= '0;
    end else begin
      shared <= {count, phase, aligned, delay};
      for (int port = 0; port < 8; port++) begin
        stage[port][0] <= shared;
        for (int level = 1; level < DEPTH - 1; level++) begin
          stage[port][level] <= stage[port][level - 1];
        end
      end
    end
  end

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      {slot_count[port], slot_phase[port], slot_aligned[port], slot_delay[port]} = stage[port][DEPTH - 2];
    end
  end

endmodule
