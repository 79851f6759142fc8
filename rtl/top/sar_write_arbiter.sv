module sar_write_arbiter (
  input  logic              clk,
  input  logic              reset_n,
  input  logic [3:0]        head_valid,
  input  logic [3:0][4:0]   head_entry,
  input  logic [3:0][127:0] head_data,
  output logic [3:0]        grant,
  output logic              write_enable,
  output logic [6:0]        write_address,
  output logic [127:0]      write_data
);

  logic [1:0]   last;
  logic [1:0]   selected_port;
  logic [4:0]   selected_entry;
  logic [127:0] selected_data;

  // round robin over the ports' queues for this bank, the port after the last grant first
  always_comb begin
    grant = '0;
    for (int step = 4; step >= 1; step--) begin
      if (head_valid[last + 2'(step)]) begin
        grant = '0;
        grant[last + 2'(step)] = 1'b1;
      end
    end
  end

  always_comb begin
    selected_port = '0;
    selected_entry = '0;
    selected_data = '0;
    for (int port = 0; port < 4; port++) begin
      if (grant[port]) begin
        selected_port = selected_port | 2'(port);
        selected_entry = selected_entry | head_entry[port];
        selected_data = selected_data | head_data[port];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
      last <= '0;
    end else begin
      write_enable <= |head_valid;
      if (|head_valid) begin
        last <= selected_port;
      end
    end
  end

  // word {port, entry}
  always_ff @(posedge clk) begin
    write_address <= {selected_port, selected_entry};
    write_data <= selected_data;
  end

endmodule
