module egress_pacing #(
  parameter int CHANNELS = 32
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [1:0] slot_phase,

  input  logic       pace_valid,
  input  logic [5:0] pace_channel,
  input  logic       pace_data,
  input  logic       pace_missing,
  output logic       pace_ais,

  input  logic       weight_write,
  input  logic       weight_read,
  input  logic [5:0] weight_index,
  input  logic [9:0] weight_wdata,
  output logic [9:0] weight_rdata,
  output logic       weight_ready
);

  // accumulator in units of 1/1024 chunk, clamped to [-2.0, +2.0]
  localparam logic signed [12:0] ONE     = 13'sd1024;
  localparam logic signed [12:0] HIGHEST = 13'sd2048;
  localparam logic signed [12:0] LOWEST  = -13'sd2048;

  logic [9:0]  weight [CHANNELS];
  logic [12:0] credit [CHANNELS];

  // the playout reads the weights at phase 2, the configuration bus in any other cycle
  logic       configuration_turn;
  logic [5:0] weight_select;

  assign configuration_turn = slot_phase != 2'd2;
  assign weight_select      = configuration_turn ? weight_index : pace_channel;

  logic               sum_valid;
  logic               sum_data;
  logic               sum_missing;
  logic [5:0]         sum_channel;
  logic signed [12:0] sum_credit;
  logic [9:0]         sum_weight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid    <= 1'b0;
      weight_ready <= 1'b0;
    end else begin
      sum_valid    <= pace_valid;
      weight_ready <= weight_read & configuration_turn;
    end
  end

  logic [9:0]  selected_weight;
  logic [12:0] selected_credit;

  always_comb begin
    selected_weight = 10'd0;
    selected_credit = 13'd0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      selected_weight |= weight[channel] & {10{weight_select == 6'(channel)}};
      selected_credit |= credit[channel] & {13{pace_channel == 6'(channel)}};
    end
  end

  always_ff @(posedge clk) begin
    sum_data     <= pace_data;
    sum_missing  <= pace_missing;
    sum_channel  <= pace_channel;
    sum_credit   <= $signed(selected_credit);
    sum_weight   <= selected_weight;
    weight_rdata <= selected_weight;
  end

  logic               update_valid;
  logic               update_data;
  logic               update_missing;
  logic [5:0]         update_channel;
  logic signed [12:0] update_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_data    <= sum_data;
    update_missing <= sum_missing;
    update_channel <= sum_channel;
    update_sum     <= sum_credit + $signed({3'd0, sum_weight});
  end

  logic               owed;
  logic signed [12:0] spent;
  logic signed [12:0] clamped;

  assign owed     = update_sum >= ONE;
  assign pace_ais = update_valid & update_missing & owed;
  assign spent    = (update_data || pace_ais) ? update_sum - ONE : update_sum;
  assign clamped  = spent > HIGHEST ? HIGHEST : (spent < LOWEST ? LOWEST : spent);

  // the write lands two cycles before the next slot's read of the same channel
  logic        write_valid;
  logic [5:0]  write_channel;
  logic [12:0] write_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_channel <= update_channel;
    write_value   <= clamped;
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    port_gated_word #(
      .WIDTH (10)
    ) u_weight (
      .clk         (clk),
      .enable      (!rst_n || (weight_write && weight_index == 6'(channel))),
      .d           (rst_n ? weight_wdata : 10'd0),
      .q           (weight[channel])
    );

    port_gated_word #(
      .WIDTH (13)
    ) u_credit (
      .clk         (clk),
      .enable      (!rst_n || (write_valid && write_channel == 6'(channel))),
      .d           (rst_n ? write_value : 13'd0),
      .q           (credit[channel])
    );
  end

endmodule
