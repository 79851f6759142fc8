module sar_write_queue #(
  parameter int PORT  = 0,
  parameter int DEPTH = 2
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              port_active,
  input  logic              wr_valid,
  input  logic [1:0]        wr_pos,
  input  logic [4:0]        wr_entry,
  input  logic [127:0]      wr_data,
  output logic [3:0]        head_valid,
  output logic [3:0][4:0]   head_entry,
  output logic [3:0][127:0] head_data,
  input  logic [3:0]        pop,
  output logic              empty,
  output logic              overflow
);

  localparam logic [1:0] OFFSET = PORT[1:0];

  // the queue register holds the newest beat, each bank of the half a store of DEPTH older beats
  logic [3:0]   arrival;
  logic [132:0] receive_word;
  logic [3:0]   store_empty;
  logic [3:0]   drop;

  // entry and beat
  always_ff @(posedge clk) begin
    receive_word <= {wr_entry, wr_data};
  end

  // one-hot bank within the half
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrival <= '0;
      overflow <= 1'b0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        arrival[bank] <= wr_valid && port_active && (wr_pos + OFFSET == 2'(bank));
      end
      overflow <= |drop;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    logic [DEPTH-1:0][132:0] store;
    logic [132:0]            store_word;

    // one-hot pointers and count
    logic [DEPTH-1:0] read_pointer;
    logic [DEPTH-1:0] write_pointer;
    logic [DEPTH:0]   stored;

    logic full;
    logic direct;
    logic keep;
    logic from_store;

    assign store_empty[bank] = stored[0];
    assign full = stored[DEPTH];

    // the store is older than the queue register
    assign head_valid[bank] = arrival[bank] || !store_empty[bank];
    assign direct = pop[bank] && store_empty[bank];
    assign keep = arrival[bank] && !direct && !full;
    assign from_store = pop[bank] && !store_empty[bank];
    assign drop[bank] = arrival[bank] && !direct && full;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        stored <= (DEPTH + 1)'(1);
        read_pointer <= DEPTH'(1);
        write_pointer <= DEPTH'(1);
      end else begin
        if (keep && !from_store) begin
          stored <= {stored[DEPTH-1:0], 1'b0};
        end else if (from_store && !keep) begin
          stored <= {1'b0, stored[DEPTH:1]};
        end

        if (keep) begin
          write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
        end

        if (from_store) begin
          read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
        end
      end
    end

    // an entry's clock gate is enabled from registers only, since an enable from the partition's pins is not
    // timed at this level and gets no gate, so a beat that the bank takes from the queue register is written
    // too and the write pointer stays
    for (genvar index = 0; index < DEPTH; index++) begin : gen_store
      logic [132:0] word;

      always_ff @(posedge clk) begin
        if (arrival[bank] && !full && write_pointer[index]) begin
          word <= receive_word;
        end
      end

      assign store[index] = word;
    end

    always_comb begin
      store_word = '0;
      for (int index = 0; index < DEPTH; index++) begin
        store_word = store_word | (read_pointer[index] ? store[index] : '0);
      end
    end

    assign head_entry[bank] = store_empty[bank] ? receive_word[132:128] : store_word[132:128];
    assign head_data[bank] = store_empty[bank] ? receive_word[127:0] : store_word[127:0];
  end

  assign empty = !(|arrival) && (&store_empty);

endmodule
