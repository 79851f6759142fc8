module csr_channel_counters #(
  parameter int CHANNELS = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        slot_event_valid,
  input  logic        slot_event_kind,
  input  logic [5:0]  slot_event_channel,
  input  logic        burst_event_valid,
  input  logic [5:0]  burst_event_channel,

  input  logic        read_valid,
  input  logic [1:0]  read_kind,
  input  logic [5:0]  read_channel,
  output logic        read_ready,
  output logic [31:0] read_data
);

  // counter kind 0 and 1 count the slot events, kind 2 the burst events

  logic [31:0] count [3][CHANNELS];

  // the bus read takes the select stage at once, events wait in short queues meanwhile
  logic       slot_queue_valid;
  logic [6:0] slot_queue_head;
  logic       burst_queue_valid;
  logic [5:0] burst_queue_head;
  logic       take_slot;
  logic       take_burst;

  assign take_slot  = ~read_valid & slot_queue_valid;
  assign take_burst = ~read_valid & ~slot_queue_valid & burst_queue_valid;

  csr_event_queue #(
    .WIDTH      (7),
    .DEPTH_LOG2 (2)
  ) u_slot_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (slot_event_valid),
    .push_data  ({slot_event_kind, slot_event_channel}),
    .pop        (take_slot),
    .head_valid (slot_queue_valid),
    .head_data  (slot_queue_head)
  );

  csr_event_queue #(
    .WIDTH      (6),
    .DEPTH_LOG2 (3)
  ) u_burst_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (burst_event_valid),
    .push_data  (burst_event_channel),
    .pop        (take_burst),
    .head_valid (burst_queue_valid),
    .head_data  (burst_queue_head)
  );

  // select, read with bypass of the word being written, then increment and write
  logic       select_valid;
  logic       select_read;
  logic [1:0] select_kind;
  logic [5:0] select_channel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_read  <= 1'b0;
    end else begin
      select_valid <= read_valid | take_slot | take_burst;
      select_read  <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      select_kind    <= read_kind;
      select_channel <= read_channel;
    end else if (slot_queue_valid) begin
      select_kind    <= {1'b0, slot_queue_head[6]};
      select_channel <= slot_queue_head[5:0];
    end else begin
      select_kind    <= 2'd2;
      select_channel <= burst_queue_head;
    end
  end

  logic [31:0] selected;

  always_comb begin
    selected = 32'd0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        selected |= count[kind][channel] & {32{select_kind == 2'(kind) && select_channel == 6'(channel)}};
      end
    end
  end

  logic        update_valid;
  logic        update_read;
  logic [1:0]  update_kind;
  logic [5:0]  update_channel;
  logic [31:0] update_value;
  logic [31:0] incremented;
  logic        update_write;
  logic        bypass;

  assign incremented  = update_value + 32'd1;
  assign update_write = update_valid & ~update_read;
  assign bypass       = update_write && update_kind == select_kind && update_channel == select_channel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_read  <= 1'b0;
    end else begin
      update_valid <= select_valid;
      update_read  <= select_read;
    end
  end

  always_ff @(posedge clk) begin
    update_kind    <= select_kind;
    update_channel <= select_channel;
    update_value   <= bypass ? incremented : selected;
  end

  assign read_ready = update_valid & update_read;
  assign read_data  = update_value;

  for (genvar kind = 0; kind < 3; kind++) begin : g_kind
    for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
      port_gated_word #(
        .WIDTH (32)
      ) u_count (
        .clk         (clk),
        .enable      (!rst_n || (update_write && update_kind == 2'(kind) && update_channel == 6'(channel))),
        .d           (rst_n ? incremented : 32'd0),
        .q           (count[kind][channel])
      );
    end
  end

endmodule
