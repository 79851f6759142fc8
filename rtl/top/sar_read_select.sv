module sar_read_select #(
  parameter int BANK = 0
) (
  input  logic            clk,
  input  logic            reset_n,
  input  logic [3:0]      rd_valid,
  input  logic [3:0][1:0] rd_pos,
  input  logic [3:0][4:0] rd_entry,
  output logic            read_enable,
  output logic [6:0]      read_address,
  input  logic [127:0]    macro_data,
  output logic [127:0]    read_data
);

  localparam logic [1:0] INDEX = BANK[1:0];

  logic [3:0] hit;
  logic [1:0] selected_port;
  logic [4:0] selected_entry;

  // at most one port of the half reads this bank in a cycle
  always_comb begin
    selected_port = '0;
    selected_entry = '0;
    for (int port = 0; port < 4; port++) begin
      hit[port] = rd_valid[port] && (2'(port) + rd_pos[port] == INDEX);
      if (hit[port]) begin
        selected_port = selected_port | 2'(port);
        selected_entry = selected_entry | rd_entry[port];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= |hit;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= {selected_port, selected_entry};
    read_data <= macro_data;
  end

endmodule
