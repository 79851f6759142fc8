module ingress_decision_table #(
  parameter int ROWS_LOG2 = 4
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 running,

  input  logic                 write,
  input  logic [ROWS_LOG2-1:0] write_row,
  input  logic                 write_active,
  input  logic [5:0]           write_channel,
  input  logic [6:0]           write_destination,

  input  logic                 read,
  input  logic [ROWS_LOG2-1:0] read_row,
  output logic                 read_active,
  output logic [5:0]           read_channel,
  output logic [6:0]           read_destination
);

  localparam int ROWS = 1 << ROWS_LOG2;

  logic [ROWS-1:0] active;
  logic [5:0]      channels     [ROWS];
  logic [6:0]      destinations [ROWS];

  // a row is taken by its launch, and every row is dropped while the slot count is not aligned
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    always_ff @(posedge clk) begin
      if (!reset_n || !running) begin
        active[row] <= 1'b0;
      end else if (write && write_row == row) begin
        active[row] <= write_active;
      end else if (read && read_row == row) begin
        active[row] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (write && write_row == row) begin
        channels[row]     <= write_channel;
        destinations[row] <= write_destination;
      end
    end
  end

  // read a cycle ahead of the launch decision
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_active <= 1'b0;
    end else if (read) begin
      read_active <= running && active[read_row];
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_channel     <= channels[read_row];
      read_destination <= destinations[read_row];
    end
  end

endmodule
