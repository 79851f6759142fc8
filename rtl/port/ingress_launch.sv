module ingress_launch #(
  parameter int ROWS_LOG2 = 4
) (
  input  logic                 clk,
  input  logic                 reset_n,

  input  logic [1:0]           phase,
  input  logic [6:0]           port_id,

  input  logic                 cell_start,
  input  logic                 cell_data,
  input  logic [15:0]          cell_slot,
  input  logic [6:0]           cell_destination,
  input  logic [5:0]           cell_channel,
  input  logic [6:0]           cell_intermediate,
  input  logic [ROWS_LOG2:0]   cell_pointer,

  output logic                 reading,
  output logic [ROWS_LOG2:0]   reading_pointer,
  output logic [ROWS_LOG2-1:0] read_row,
  output logic [1:0]           read_beat,
  input  logic [127:0]         read_data,

  output logic                 ftx_valid,
  output logic                 ftx_first,
  output logic [127:0]         ftx_data,
  output logic [15:0]          ftx_hdr
);

  logic [1:0]  beat;
  logic [15:0] word;
  logic [15:0] crc;

  function automatic logic [15:0] crc_step(input logic [15:0] state, input logic [15:0] data);
    logic [15:0] next;
    next = state;
    for (int index = 15; index >= 0; index--) begin
      next = {next[14:0], 1'b0} ^ ((next[15] ^ data[index]) ? 16'h1021 : 16'h0000);
    end
    return next;
  endfunction

  // the cell decided in phase 1 leaves in the four cycles that follow, beat 0 loaded in phase 2
  assign beat            = phase - 2'd2;
  assign reading         = cell_start && cell_data;
  assign reading_pointer = cell_pointer;
  assign read_row        = cell_pointer[ROWS_LOG2-1:0];
  assign read_beat       = beat;

  always_comb begin
    case (beat)
      2'd0:    word = cell_slot;
      2'd1:    word = {!cell_data, cell_destination, 1'b0, port_id};
      2'd2:    word = {cell_channel, 3'b000, cell_intermediate};
      default: word = crc;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      crc <= 16'hFFFF;
    end else begin
      crc <= crc_step(beat == 2'd0 ? 16'hFFFF : crc, word);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ftx_valid <= 1'b0;
      ftx_first <= 1'b0;
      ftx_hdr   <= '0;
    end else begin
      ftx_valid <= cell_start;
      ftx_first <= cell_start && beat == 2'd0;
      ftx_hdr   <= cell_start ? word : '0;
    end
  end

  always_ff @(posedge clk) begin
    ftx_data <= reading ? read_data : '0;
  end

endmodule
