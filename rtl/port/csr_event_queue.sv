module csr_event_queue #(
  parameter int WIDTH      = 6,
  parameter int DEPTH_LOG2 = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]    slot [DEPTH];
  logic [DEPTH_LOG2:0] write_pointer;
  logic [DEPTH_LOG2:0] read_pointer;
  logic                full;

  assign head_valid = write_pointer != read_pointer;
  assign head_data  = slot[read_pointer[DEPTH_LOG2-1:0]];
  assign full       = write_pointer == (read_pointer ^ (DEPTH_LOG2 + 1)'(DEPTH));

  // the sources are paced below the drain rate, so a full queue is never pushed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push && !full) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop && head_valid) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push && !full) begin
      slot[write_pointer[DEPTH_LOG2-1:0]] <= push_data;
    end
  end

endmodule
