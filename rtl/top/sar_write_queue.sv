module sar_write_queue #(
  parameter int PORT  = 0,
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         reset_n,input  logic         port_active,
  input  logic         wr_valid,
  input  logic [1:0]   wr_pos,
  input  logic [4:0]   wr_entry,
  input  logic [127:0] wr_data,
  output logic         head_valid,
  output logic [1:0]   head_bank,
  output logic [4:0]   head_entry,
  output logic [127:0] head_data,
  input  logic         pop,
  output logic         empty,
  output logic         overflow
);

  // the receive register holds one beat, the store DEPTH - 1
  localparam int STORE = DEPTH - 1;
  localparam logic [1:0] OFFSET = PORT[1:0];

  logic         receive_valid;
  logic [134:0] receive_word;
  logic [134:0] head_word;

  logic [STORE-1:0][134:0] store;
  logic [STORE-1:0]        store_enable;
  logic [STORE-1:0]        read_select;

  // one-hot pointers and count
  logic [STORE-1:0] read_pointer;
  logic [STORE-1:0] write_pointer;
  logic [STORE:0]   stored;

  logic store_empty;
  logic store_full;
  logic direct;
  logic keep;
  logic from_store;

  // bank within the half, entry, beat
  always_ff @(posedge clk) begin
    receive_word <= {wr_pos + OFFSET, wr_entry, wr_data};
  end

  assign store_empty = stored[0];
  assign store_full = stored[STORE];

  // the store is older than the receive register
  assign head_valid = receive_valid || !store_empty;
  assign direct = pop && store_empty;
  assign keep = receive_valid && !direct && !store_full;
  assign from_store = pop && !store_empty;
  assign read_select = store_empty ? '0 : read_pointer;

  always_comb begin
    head_word = store_empty ? receive_word : '0;
    for (int index = 0; index < STORE; index++) begin
      head_word = head_word | (read_select[index] ? store[index] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      receive_valid <= 1'b0;
      stored <= (STORE + 1)'(1);
      read_pointer <= STORE'(1);
      write_pointer <= STORE'(1);
      overflow <= 1'b0;
    end else begin
      receive_valid <= wr_valid && port_active;
      overflow <= receive_valid && !direct && store_full;

      if (keep && !from_store) begin
        stored <= {stored[STORE-1:0], 1'b0};
      end else if (from_store && !keep) begin
        stored <= {1'b0, stored[STORE:1]};
      end

      if (keep) begin
        write_pointer <= {write_pointer[STORE-2:0], write_pointer[STORE-1]};
      end

      if (from_store) begin
        read_pointer <= {read_pointer[STORE-2:0], read_pointer[STORE-1]};
      end
    end
  end

  // an entry's clock gate is enabled from registers only, for its setup time, so a beat that the bank
  // takes from the receive register is written too and the write pointer stays
  for (genvar index = 0; index < STORE; index++) begin : gen_store
    logic [134:0] word;

    assign store_enable[index] = receive_valid && !store_full && write_pointer[index];

    always_ff @(posedge clk) begin
      if (store_enable[index]) begin
        word <= receive_word;
      end
    end

    assign store[index] = word;
  end

  assign head_bank = head_word[134:133];
  assign head_entry = head_word[132:128];
  assign head_data = head_word[127:0];
  assign empty = !head_valid;

endmodule
