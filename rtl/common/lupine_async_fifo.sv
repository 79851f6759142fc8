module lupine_async_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 3
) (input  logic                  write_clk,
  input  logic                  write_reset_n,
  input  logic                  write_clear_n,
  input  logic                  write_valid,
  input  logic [WIDTH-1:0]      write_data,
  output logic                  write_full,
  output logic [DEPTH_LOG2:0]   write_count,

  input  logic                  read_clk,
  input  logic                  read_reset_n,
  input  logic                  read_clear_n,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  input  logic                  head_pop,
  output logic [DEPTH_LOG2:0]   read_count
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [DEPTH_LOG2:0] write_pointer;
  logic [DEPTH_LOG2:0] write_gray;
  logic [DEPTH_LOG2:0] read_gray_seen;
  logic [DEPTH_LOG2:0] read_pointer_seen;
  logic                push;

  logic [DEPTH_LOG2:0] read_pointer;
  logic [DEPTH_LOG2:0] read_gray;
  logic [DEPTH_LOG2:0] write_gray_seen;
  logic [DEPTH_LOG2:0] write_pointer_seen;
  logic                pop;

  logic [WIDTH-1:0]    memory [DEPTH];

  function automatic logic [DEPTH_LOG2:0] to_binary(input logic [DEPTH_LOG2:0] gray);
    logic [DEPTH_LOG2:0] binary;
    binary[DEPTH_LOG2] = gray[DEPTH_LOG2];
    for (int index = DEPTH_LOG2 - 1; index >= 0; index--) begin
      binary[index] = binary[index + 1] ^ gray[index];
    end
    return binary;
  endfunction

  // write side
  lupine_sync #(
    .WIDTH (DEPTH_LOG2 + 1)
  ) u_read_gray_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  assign read_pointer_seen = to_binary(read_gray_seen);
  assign write_count       = write_pointer - read_pointer_seen;
  assign write_full        = write_count[DEPTH_LOG2];
  assign push              = write_valid & ~write_full & write_reset_n;

  // a side in reset stops at once, but its pointer returns to 0 only on the clear, which waits until the
  // other side is in reset too
  always_ff @(posedge write_clk) begin
    if (!write_clear_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray    <= (write_pointer + 1'b1) ^ ((write_pointer + 1'b1) >> 1);
    end
  end

  // storage rows, each behind its own clock gate
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic [WIDTH-1:0] row_data;

    always_ff @(posedge write_clk) begin
      if (push && write_pointer[DEPTH_LOG2-1:0] == row) begin
        row_data <= write_data;
      end
    end

    assign memory[row] = row_data;
  end

  // read side
  lupine_sync #(
    .WIDTH (DEPTH_LOG2 + 1)
  ) u_write_gray_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  assign write_pointer_seen = to_binary(write_gray_seen);
  assign read_count         = write_pointer_seen - read_pointer;
  assign head_valid         = (read_count != '0) & read_reset_n;
  assign head_data          = memory[read_pointer[DEPTH_LOG2-1:0]];
  assign pop                = head_pop & head_valid;

  always_ff @(posedge read_clk) begin
    if (!read_clear_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray    <= (read_pointer + 1'b1) ^ ((read_pointer + 1'b1) >> 1);
    end
  end

endmodule
