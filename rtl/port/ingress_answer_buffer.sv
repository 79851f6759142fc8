module ingress_answer_buffer #(
  parameter int ROWS_LOG2 = 4
) (input  logic                 line_clk,
  input  logic                 line_clear_n,
  input  logic                 line_pointer_clear_n,
  input  logic                 beat_write,
  input  logic [ROWS_LOG2-1:0] beat_row,
  input  logic [1:0]           beat_index,
  input  logic [127:0]         beat_data,
  input  logic                 commit,
  input  logic                 commit_empty,
  output logic [ROWS_LOG2-1:0] write_row,
  output logic [ROWS_LOG2:0]   write_rows_used,

  input  logic                 core_clk,
  input  logic                 core_clear_n,
  input  logic                 core_pointer_clear_n,
  output logic [ROWS_LOG2:0]   head_pointer,
  output logic [ROWS_LOG2:0]   visible_rows,
  output logic                 head_empty,
  input  logic                 head_advance,
  input  logic                 reading,
  input  logic [ROWS_LOG2:0]   reading_pointer,
  input  logic [ROWS_LOG2-1:0] read_row,
  input  logic [1:0]           read_beat,
  output logic [127:0]         read_data
);

  localparam int ROWS = 1 << ROWS_LOG2;

  logic [ROWS_LOG2:0] write_pointer;
  logic [ROWS_LOG2:0] write_gray;
  logic [ROWS_LOG2:0] free_gray_seen;
  logic [ROWS_LOG2:0] free_pointer_seen;
  logic [ROWS-1:0]    row_empty;

  logic [ROWS_LOG2:0] write_gray_seen;
  logic [ROWS_LOG2:0] write_pointer_seen;
  logic [ROWS_LOG2:0] free_pointer;
  logic [ROWS_LOG2:0] free_target;
  logic [ROWS_LOG2:0] free_gray;

  logic [127:0]       beats [ROWS * 4];

  function automatic logic [ROWS_LOG2:0] to_binary(input logic [ROWS_LOG2:0] gray);
    logic [ROWS_LOG2:0] binary;
    binary[ROWS_LOG2] = gray[ROWS_LOG2];
    for (int index = ROWS_LOG2 - 1; index >= 0; index--) begin
      binary[index] = binary[index + 1] ^ gray[index];
    end
    return binary;
  endfunction

  function automatic logic [ROWS_LOG2:0] to_gray(input logic [ROWS_LOG2:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // line side pointers
  lupine_sync #(
    .WIDTH (ROWS_LOG2 + 1)
  ) u_free_gray_sync (
    .clk (line_clk),
    .d   (free_gray),
    .q   (free_gray_seen)
  );

  assign free_pointer_seen = to_binary(free_gray_seen);
  assign write_row         = write_pointer[ROWS_LOG2-1:0];
  assign write_rows_used   = write_pointer - free_pointer_seen;

  // the pointers that cross return to 0 only once the other side is clear too, so that neither side reads a
  // cleared pointer as new rows
  always_ff @(posedge line_clk) begin
    if (!line_pointer_clear_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (commit && line_clear_n) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray    <= to_gray(write_pointer + 1'b1);
    end
  end

  // The empty flags are read on the core side like the pointers, so they follow the pointers' clear: a visible row
  // keeps its flag until the core side is known to be clear, and no flag is written while the line side is in reset
  always_ff @(posedge line_clk) begin
    if (!line_pointer_clear_n) begin
      row_empty <= '0;
    end else if (commit && line_clear_n) begin
      row_empty[write_pointer[ROWS_LOG2-1:0]] <= commit_empty;
    end
  end

  // beat storage, each row and beat behind its own clock gate
  for (genvar slot = 0; slot < ROWS * 4; slot++) begin : g_beat
    logic [127:0] beat_value;

    always_ff @(posedge line_clk) begin
      if (beat_write && {beat_row, beat_index} == slot) begin
        beat_value <= beat_data;
      end
    end

    assign beats[slot] = beat_value;
  end

  // core side pointers
  lupine_sync #(
    .WIDTH (ROWS_LOG2 + 1)
  ) u_write_gray_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  assign write_pointer_seen = to_binary(write_gray_seen);

  always_ff @(posedge core_clk) begin
    if (!core_pointer_clear_n) begin
      head_pointer <= '0;
    end else if (core_clear_n) begin
      head_pointer <= head_pointer + ROWS_LOG2'(head_advance);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_clear_n) begin
      visible_rows <= '0;
      head_empty   <= 1'b0;
    end else begin
      visible_rows <= write_pointer_seen - head_pointer - (ROWS_LOG2 + 1)'(head_advance);
      head_empty   <= row_empty[head_pointer[ROWS_LOG2-1:0] + ROWS_LOG2'(head_advance)];
    end
  end

  // a row is given back to the line side only after its last beat is read, one step per cycle to keep the gray code
  assign free_target = reading ? reading_pointer : head_pointer;

  always_ff @(posedge core_clk) begin
    if (!core_pointer_clear_n) begin
      free_pointer <= '0;
      free_gray    <= '0;
    end else if (core_clear_n && free_pointer != free_target) begin
      free_pointer <= free_pointer + 1'b1;
      free_gray    <= to_gray(free_pointer + 1'b1);
    end
  end

  // one-hot select and an and-or tree, far smaller than a binary multiplexer of 64 words
  logic [ROWS*4-1:0] read_select;

  always_comb begin
    read_select = '0;
    read_select[{read_row, read_beat}] = 1'b1;
  end

  always_comb begin
    read_data = '0;
    for (int slot = 0; slot < ROWS * 4; slot++) begin
      read_data = read_data | (beats[slot] & {128{read_select[slot]}});
    end
  end

endmodule
