module sar_read_return #(
  parameter int PORT = 0
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              rd_valid,
  input  logic [1:0]        rd_pos,
  input  logic [3:0][127:0] bank_data,
  output logic [127:0]      rd_data
);

  localparam logic [1:0] OFFSET = PORT[1:0];

  logic [3:0]      request;
  logic [2:0][3:0] select;
  logic [127:0]    selected_data;
  logic [127:0]    return_data;

  // one-hot bank of the request, none without a request
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      request[bank] = rd_valid && (rd_pos + OFFSET == 2'(bank));
    end
  end

  // aligned with the bank's read data register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select <= '0;
    end else begin
      select <= {select[1:0], request};
    end
  end

  always_comb begin
    selected_data = '0;
    for (int bank = 0; bank < 4; bank++) begin
      selected_data = selected_data | (select[2][bank] ? bank_data[bank] : '0);
    end
  end

  // return mux register, then the spare register across the band
  always_ff @(posedge clk) begin
    return_data <= selected_data;
    rd_data <= return_data;
  end

endmodule
