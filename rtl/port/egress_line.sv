module egress_line (
  input  logic         line_clk,
  input  logic         line_reset_n,

  input  logic         head_valid,
  input  logic [520:0] head_data,
  output logic         head_pop,

  output logic         ltx_valid,
  output logic         ltx_first,
  output logic [5:0]   ltx_chan,
  output logic         ltx_ais,
  output logic [127:0] ltx_data
);

  // a fifo row holds a whole chunk, with ais, channel, arrival phase f and positions 3 to 0
  logic         head_ais;
  logic [5:0]   head_channel;
  logic [1:0]   head_phase;
  logic [127:0] head_position [4];
  logic [1:0]   beat;
  logic [1:0]   position;

  assign head_ais     = head_data[520];
  assign head_channel = head_data[519:514];
  assign head_phase   = head_data[513:512];

  for (genvar index = 0; index < 4; index++) begin : g_position
    assign head_position[index] = head_data[128*index +: 128];
  end

  // beat b of the chunk sits at position (f + b) mod 4
  assign position = head_phase + beat;
  assign head_pop = head_valid && beat == 2'd3;

  always_ff @(posedge line_clk) begin
    if (!line_reset_n) begin
      beat      <= 2'd0;
      ltx_valid <= 1'b0;
      ltx_first <= 1'b0;
      ltx_chan  <= 6'd0;
      ltx_ais   <= 1'b0;
    end else begin
      ltx_valid <= head_valid;
      ltx_first <= head_valid && beat == 2'd0;
      if (head_valid) begin
        beat     <= beat + 2'd1;
        ltx_chan <= head_channel;
        ltx_ais  <= head_ais;
      end
    end
  end

  always_ff @(posedge line_clk) begin
    ltx_data <= head_ais ? '1 : head_position[position];
  end

endmodule
