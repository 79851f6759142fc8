module egress_calendar (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       playout_next,
  input  logic       playout_read,
  input  logic [6:0] playout_index,
  output logic       entry_active,
  output logic [5:0] entry_channel,

  input  logic       receive_attribute_valid,
  input  logic [6:0] receive_attribute_phase,
  input  logic       stale_attribute_valid,
  input  logic [6:0] stale_attribute_phase,
  output logic       drop_event,
  output logic [5:0] drop_channel,

  input  logic       configuration_write,
  input  logic       configuration_read,
  input  logic [6:0] configuration_index,
  input  logic [6:0] configuration_wdata,
  output logic [6:0] configuration_rdata,
  output logic       configuration_ready
);

  logic [6:0] word [128];

  for (genvar phase = 0; phase < 128; phase++) begin : g_phase
    port_gated_word #(
      .WIDTH (7)
    ) u_word (
      .clk         (clk),
      .enable      (!rst_n || (configuration_write && configuration_index == 7'(phase))),
      .d           (rst_n ? configuration_wdata : 7'd0),
      .q           (word[phase])
    );
  end

  // the playout reads in its fixed cycle, and the other cycles serve the bus first, then the
  // drop attributions, chosen a cycle ahead so that the bus waits one cycle at most
  logic       receive_pending;
  logic [6:0] receive_phase;
  logic       stale_pending;
  logic [6:0] stale_phase;
  logic       configuration_pending;
  logic       choose_receive;
  logic       choose_stale;
  logic       choose_configuration;
  logic       serve_attribution;
  logic       serve_configuration;
  logic [6:0] other_index;
  logic [6:0] read_index;

  assign choose_configuration = ~playout_next & configuration_pending;
  assign choose_receive       = ~playout_next & ~configuration_pending & receive_pending;
  assign choose_stale         = ~playout_next & ~configuration_pending & ~receive_pending & stale_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_pending       <= 1'b0;
      stale_pending         <= 1'b0;
      configuration_pending <= 1'b0;
      serve_attribution     <= 1'b0;
      serve_configuration   <= 1'b0;
    end else begin
      receive_pending       <= receive_attribute_valid | (receive_pending & ~choose_receive);
      stale_pending         <= stale_attribute_valid | (stale_pending & ~choose_stale);
      configuration_pending <= configuration_read | (configuration_pending & ~choose_configuration);
      serve_attribution     <= choose_receive | choose_stale;
      serve_configuration   <= choose_configuration;
    end
  end

  always_ff @(posedge clk) begin
    if (receive_attribute_valid) begin
      receive_phase <= receive_attribute_phase;
    end
    if (stale_attribute_valid) begin
      stale_phase <= stale_attribute_phase;
    end
    if (configuration_pending) begin
      other_index <= configuration_index;
    end else if (receive_pending) begin
      other_index <= receive_phase;
    end else begin
      other_index <= stale_phase;
    end
  end

  assign read_index = playout_read ? playout_index : other_index;

  logic [6:0] read_word;
  logic [6:0] selected;

  always_comb begin
    selected = 7'd0;
    for (int phase = 0; phase < 128; phase++) begin
      selected |= word[phase] & {7{read_index == 7'(phase)}};
    end
  end

  always_ff @(posedge clk) begin
    read_word <= selected;
  end

  logic attribution;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      attribution         <= 1'b0;
      configuration_ready <= 1'b0;
    end else begin
      attribution         <= serve_attribution;
      configuration_ready <= serve_configuration;
    end
  end

  assign entry_active        = read_word[6];
  assign entry_channel       = read_word[5:0];
  assign drop_event          = attribution & read_word[6];
  assign drop_channel        = read_word[5:0];
  assign configuration_rdata = read_word;

endmodule
