module ingress_connection_table (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        conn_write,
  input  logic [6:0]  conn_index,
  input  logic [13:0] conn_wdata,
  output logic [13:0] conn_rdata,

  input  logic [6:0]  lookup_index,
  output logic [13:0] lookup_entry
);

  logic [13:0] entries [128];
  logic [6:0]  lookup_index_q;
  logic [13:0] lookup_group [8];

  // rows, each behind its own clock gate, all open in reset to clear them
  for (genvar row = 0; row < 128; row++) begin : g_row
    logic [13:0] row_data;

    always_ff @(posedge clk) begin
      if (!reset_n || (conn_write && conn_index == row)) begin
        row_data[13]   <= reset_n & conn_wdata[13];
        row_data[12:0] <= reset_n ? conn_wdata[12:0] : 13'd0;
      end
    end

    assign entries[row] = row_data;
  end

  // configuration read, one-hot select and an and-or tree
  logic [127:0] conn_select;
  logic [13:0]  conn_read;

  always_comb begin
    conn_select             = '0;
    conn_select[conn_index] = 1'b1;
    conn_read               = '0;
    for (int row = 0; row < 128; row++) begin
      conn_read = conn_read | (entries[row] & {14{conn_select[row]}});
    end
  end

  always_ff @(posedge clk) begin
    conn_rdata <= conn_read;
  end

  // lookup read, in two register stages
  always_ff @(posedge clk) begin
    lookup_index_q <= lookup_index;
  end

  logic [15:0] lookup_select;

  always_comb begin
    lookup_select                      = '0;
    lookup_select[lookup_index_q[3:0]] = 1'b1;
  end

  for (genvar group = 0; group < 8; group++) begin : g_group
    logic [13:0] group_read;

    always_comb begin
      group_read = '0;
      for (int row = 0; row < 16; row++) begin
        group_read = group_read | (entries[group * 16 + row] & {14{lookup_select[row]}});
      end
    end

    always_ff @(posedge clk) begin
      lookup_group[group] <= group_read;
    end
  end

  logic [2:0] lookup_group_index;

  always_ff @(posedge clk) begin
    lookup_group_index <= lookup_index_q[6:4];
    lookup_entry       <= lookup_group[lookup_group_index];
  end

endmodule
