module ingress_tag_queue #(
  parameter int DEPTH = 15
) (
  input  logic                       clk,
  input  logic                       clear_n,

  input  logic                       push,
  input  logic [15:0]                push_slot,
  input  logic [5:0]                 push_channel,

  input  logic                       pop,
  output logic                       head_present,
  output logic [15:0]                head_slot,
  output logic [5:0]                 head_channel,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [15:0] slots    [DEPTH];
  logic [5:0]  channels [DEPTH];
  logic        push_taken;

  // entry 0 is the head, so the decision logic reads it without a multiplexer
  assign push_taken   = push && (count != COUNT_WIDTH'(DEPTH) || pop);
  assign head_present = count != '0;
  assign head_slot    = slots[0];
  assign head_channel = channels[0];

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_WIDTH'(push_taken) - COUNT_WIDTH'(pop && head_present);
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic load_new;
    logic shift;

    assign shift    = pop && head_present;
    assign load_new = push_taken && (shift ? count == COUNT_WIDTH'(index + 1) : count == COUNT_WIDTH'(index));

    always_ff @(posedge clk) begin
      if (load_new) begin
        slots[index]    <= push_slot;
        channels[index] <= push_channel;
      end else if (shift) begin
        if (index + 1 < DEPTH) begin
          slots[index]    <= slots[(index + 1) % DEPTH];
          channels[index] <= channels[(index + 1) % DEPTH];
        end
      end
    end
  end

endmodule
