module port_csr #(
  parameter int CHANNELS = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        csr_valid,
  input  logic        csr_write,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ready,
  output logic [31:0] csr_rdata,
  output logic        csr_error,

  output logic [6:0]  port_id,
  output logic [7:0]  imp_count,
  output logic        imp_restart,

  output logic        conn_write,
  output logic [6:0]  conn_index,
  output logic [13:0] conn_wdata,
  input  logic [13:0] conn_rdata,

  output logic        calendar_write,
  output logic        calendar_read,
  output logic [6:0]  calendar_index,
  output logic [6:0]  calendar_wdata,
  input  logic [6:0]  calendar_rdata,
  input  logic        calendar_ready,

  output logic        weight_write,
  output logic        weight_read,
  output logic [5:0]  weight_index,
  output logic [9:0]  weight_wdata,
  input  logic [9:0]  weight_rdata,
  input  logic        weight_ready,

  input  logic        launch_event,
  input  logic        launch_idle,
  input  logic [5:0]  launch_channel,
  input  logic        late_event,
  input  logic [5:0]  late_channel,
  input  logic        skipped_event,
  input  logic        no_credit_event,
  input  logic        credit_overflow_event,
  input  logic        framer_error_event,
  input  logic [5:0]  ftx_credits,
  input  logic        flush_pending,
  input  logic        ftx_up,
  input  logic        frx_up,

  input  logic        played_event,
  input  logic        ais_event,
  input  logic [5:0]  played_channel,
  input  logic        drop_event,
  input  logic [5:0]  drop_channel,
  input  logic        framing_error_event,
  input  logic [1:0]  late_count,
  input  logic        early_event,
  input  logic        duplicate_event,
  input  logic        crc_event,
  input  logic [1:0]  misdirected_count,
  input  logic        stale_event,
  input  logic        overflow_event
);

  localparam logic [3:0] ACCESS_ERROR           = 4'd0;
  localparam logic [3:0] ACCESS_PORT_ID         = 4'd1;
  localparam logic [3:0] ACCESS_IMP_COUNT       = 4'd2;
  localparam logic [3:0] ACCESS_LINK_STATUS     = 4'd3;
  localparam logic [3:0] ACCESS_PORT_COUNTER    = 4'd4;
  localparam logic [3:0] ACCESS_CONNECTION      = 4'd5;
  localparam logic [3:0] ACCESS_CALENDAR        = 4'd6;
  localparam logic [3:0] ACCESS_WEIGHT          = 4'd7;
  localparam logic [3:0] ACCESS_CHANNEL_COUNTER = 4'd8;

  localparam int PORT_COUNTERS = 12;

  // event registers

  logic       launch_event_q;
  logic       launch_idle_q;
  logic [5:0] launch_channel_q;
  logic       late_event_q;
  logic [5:0] late_channel_q;
  logic       played_event_q;
  logic       ais_event_q;
  logic [5:0] played_channel_q;
  logic       drop_event_q;
  logic [5:0] drop_channel_q;
  logic [1:0] port_increment [PORT_COUNTERS];
  logic [1:0] port_increment_q [PORT_COUNTERS];

  assign port_increment[0]  = 2'(skipped_event);
  assign port_increment[1]  = 2'(no_credit_event);
  assign port_increment[2]  = 2'(credit_overflow_event);
  assign port_increment[3]  = 2'(framer_error_event);
  assign port_increment[4]  = 2'(framing_error_event);
  assign port_increment[5]  = late_count;
  assign port_increment[6]  = 2'(early_event);
  assign port_increment[7]  = 2'(duplicate_event);
  assign port_increment[8]  = 2'(crc_event);
  assign port_increment[9]  = misdirected_count;
  assign port_increment[10] = 2'(stale_event);
  assign port_increment[11] = 2'(overflow_event);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_event_q <= 1'b0;
      late_event_q   <= 1'b0;
      played_event_q <= 1'b0;
      ais_event_q    <= 1'b0;
      drop_event_q   <= 1'b0;
      for (int index = 0; index < PORT_COUNTERS; index++) begin
        port_increment_q[index] <= 2'd0;
      end
    end else begin
      launch_event_q <= launch_event;
      late_event_q   <= late_event;
      played_event_q <= played_event;
      ais_event_q    <= ais_event;
      drop_event_q   <= drop_event;
      for (int index = 0; index < PORT_COUNTERS; index++) begin
        port_increment_q[index] <= port_increment[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    launch_idle_q    <= launch_idle;
    launch_channel_q <= launch_channel;
    late_channel_q   <= late_channel;
    played_channel_q <= played_channel;
    drop_channel_q   <= drop_channel;
  end

  // port-wide counters

  logic [31:0] port_count [PORT_COUNTERS];
  logic        port_settled [PORT_COUNTERS];

  for (genvar index = 0; index < PORT_COUNTERS; index++) begin : g_port_counter
    csr_counter u_counter (
      .clk       (clk),
      .rst_n     (rst_n),
      .increment (port_increment_q[index]),
      .count     (port_count[index]),
      .settled   (port_settled[index])
    );
  end

  // per-channel counters, one bank for each direction
  // TX_CHUNKS, TX_IDLE, TX_LATE and RX_PLAYED, RX_AIS, RX_DROPS

  logic [1:0]  channel_read;
  logic [1:0]  channel_ready;
  logic [31:0] channel_data [2];
  logic [1:0]  access_kind_in_bank;
  logic [5:0]  access_channel;

  csr_channel_counters #(
    .CHANNELS (CHANNELS)
  ) u_transmit_counters (
    .clk                 (clk),
    .rst_n               (rst_n),
    .slot_event_valid    (launch_event_q),
    .slot_event_kind     (launch_idle_q),
    .slot_event_channel  (launch_channel_q),
    .burst_event_valid   (late_event_q),
    .burst_event_channel (late_channel_q),
    .read_valid          (channel_read[0]),
    .read_kind           (access_kind_in_bank),
    .read_channel        (access_channel),
    .read_ready          (channel_ready[0]),
    .read_data           (channel_data[0])
  );

  csr_channel_counters #(
    .CHANNELS (CHANNELS)
  ) u_receive_counters (
    .clk                 (clk),
    .rst_n               (rst_n),
    .slot_event_valid    (played_event_q | ais_event_q),
    .slot_event_kind     (ais_event_q),
    .slot_event_channel  (played_channel_q),
    .burst_event_valid   (drop_event_q),
    .burst_event_channel (drop_channel_q),
    .read_valid          (channel_read[1]),
    .read_kind           (access_kind_in_bank),
    .read_channel        (access_channel),
    .read_ready          (channel_ready[1]),
    .read_data           (channel_data[1])
  );

  // request register, one request at a time

  logic        busy;
  logic        request_valid;
  logic        request_write;
  logic [11:0] request_addr;
  logic [14:0] request_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= csr_valid & ~busy;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= csr_write;
    request_addr  <= csr_addr;
    request_wdata <= {csr_wdata[31], csr_wdata[13:0]};
  end

  // address decode

  logic [3:0]  decode_kind;
  logic [6:0]  decode_index;
  logic [2:0]  decode_counter;
  logic        decode_illegal;
  logic [5:0]  written_channel;

  always_comb begin
    decode_kind     = ACCESS_ERROR;
    decode_index    = request_addr[8:2];
    decode_counter  = request_addr[4:2];
    written_channel = request_addr[11:9] == 3'b001 ? request_wdata[13:8] : request_wdata[5:0];

    if (request_addr[1:0] != 2'd0) begin
      decode_kind = ACCESS_ERROR;
    end else if (request_addr[11:2] == 10'd0) begin
      decode_kind = ACCESS_PORT_ID;
    end else if (request_addr[11:2] == 10'd1) begin
      decode_kind = ACCESS_IMP_COUNT;
    end else if (request_addr[11:2] == 10'd2) begin
      decode_kind = ACCESS_LINK_STATUS;
    end else if (request_addr[11:6] == 6'd0 && request_addr[5:4] != 2'd0) begin
      decode_kind  = ACCESS_PORT_COUNTER;
      decode_index = 7'(request_addr[5:2] - 4'd4);
    end else if (request_addr[11:9] == 3'b001) begin
      decode_kind = ACCESS_CONNECTION;
    end else if (request_addr[11:9] == 3'b010) begin
      decode_kind = ACCESS_CALENDAR;
    end else if (request_addr[11:8] == 4'b0110 && 32'(request_addr[7:2]) < CHANNELS) begin
      decode_kind  = ACCESS_WEIGHT;
      decode_index = 7'(request_addr[7:2]);
    end else if (request_addr[11] && 32'(request_addr[10:5]) < CHANNELS && request_addr[4:2] < 3'd6) begin
      decode_kind  = ACCESS_CHANNEL_COUNTER;
      decode_index = 7'(request_addr[10:5]);
    end

    // read-only registers refuse writes, and values out of range are refused
    case (decode_kind)
      ACCESS_IMP_COUNT:       decode_illegal = request_write && request_wdata[7:0] > 8'd128;
      ACCESS_CONNECTION,
      ACCESS_CALENDAR:        decode_illegal = request_write && request_wdata[14] && 32'(written_channel) >= CHANNELS;
      ACCESS_LINK_STATUS,
      ACCESS_PORT_COUNTER,
      ACCESS_CHANNEL_COUNTER: decode_illegal = request_write;
      default:                decode_illegal = 1'b0;
    endcase
  end

  // issue

  logic        access_valid;
  logic [3:0]  access_kind;
  logic        access_write;
  logic [6:0]  access_index;
  logic [2:0]  access_counter;
  logic [14:0] access_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      access_kind    <= decode_illegal ? ACCESS_ERROR : decode_kind;
      access_write   <= request_write;
      access_index   <= decode_index;
      access_counter <= decode_counter;
      access_wdata   <= request_wdata;
    end
  end

  logic issue_write;
  logic issue_read;

  assign issue_write    = access_valid & access_write;
  assign issue_read     = access_valid & ~access_write;
  assign imp_restart    = issue_write && access_kind == ACCESS_IMP_COUNT;
  assign access_channel = access_index[5:0];

  assign conn_write     = issue_write && access_kind == ACCESS_CONNECTION;
  assign conn_index     = access_index;
  assign conn_wdata     = {access_wdata[14], access_wdata[13:8], access_wdata[6:0]};
  assign calendar_write = issue_write && access_kind == ACCESS_CALENDAR;
  assign calendar_index = access_index;
  assign calendar_wdata = {access_wdata[14], access_wdata[5:0]};
  assign weight_write   = issue_write && access_kind == ACCESS_WEIGHT;
  assign weight_index   = access_channel;
  assign weight_wdata   = access_wdata[9:0];

  assign access_kind_in_bank = access_counter < 3'd3 ? access_counter[1:0] : 2'(access_counter - 3'd3);
  assign channel_read[0]     = issue_read && access_kind == ACCESS_CHANNEL_COUNTER && access_counter < 3'd3;
  assign channel_read[1]     = issue_read && access_kind == ACCESS_CHANNEL_COUNTER && access_counter >= 3'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_id   <= 7'd0;
      imp_count <= 8'd1;
    end else if (issue_write && access_kind == ACCESS_PORT_ID) begin
      port_id <= access_wdata[6:0];
    end else if (issue_write && access_kind == ACCESS_IMP_COUNT) begin
      imp_count <= access_wdata[7:0] == 8'd0 ? 8'd1 : access_wdata[7:0];
    end
  end

  // reads that wait for a table or a counter bank

  logic [31:0] port_counter_data;
  logic        port_counter_settled;
  logic [31:0] port_counter_read;
  logic        port_counter_read_settled;
  logic [1:0]  restart_wait;
  logic        connection_wait;
  logic        port_counter_wait;
  logic        calendar_wait;
  logic        weight_wait;
  logic        counter_wait;

  // an IMP_COUNT write is answered two cycles late, so that the cell decided before the restart is on the ftx pins
  // before csr_ready and every cell from the cycle of csr_ready on follows the restart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_wait      <= 2'd0;
      connection_wait   <= 1'b0;
      port_counter_wait <= 1'b0;
      calendar_wait     <= 1'b0;
      weight_wait       <= 1'b0;
      counter_wait      <= 1'b0;
    end else begin
      restart_wait      <= {restart_wait[0], imp_restart};
      connection_wait   <= issue_read && access_kind == ACCESS_CONNECTION;
      port_counter_wait <= (issue_read && access_kind == ACCESS_PORT_COUNTER) |
                           (port_counter_wait & ~port_counter_read_settled);
      calendar_wait     <= (issue_read && access_kind == ACCESS_CALENDAR) | (calendar_wait & ~calendar_ready);
      weight_wait       <= (issue_read && access_kind == ACCESS_WEIGHT) | (weight_wait & ~weight_ready);
      counter_wait      <= (issue_read && access_kind == ACCESS_CHANNEL_COUNTER) | (counter_wait & ~|channel_ready);
    end
  end

  assign calendar_read = issue_read && access_kind == ACCESS_CALENDAR;
  assign weight_read   = (issue_read && access_kind == ACCESS_WEIGHT) | (weight_wait & ~weight_ready);

  // response

  logic        immediate;
  logic        respond;
  logic [31:0] response;
  logic [31:0] immediate_data;
  logic [31:0] link_status;
  logic [31:0] counter_data;

  assign counter_data = channel_ready[0] ? channel_data[0] : channel_data[1];

  always_comb begin
    port_counter_data    = 32'd0;
    port_counter_settled = 1'b0;
    for (int index = 0; index < PORT_COUNTERS; index++) begin
      port_counter_data    |= port_count[index] & {32{access_index[3:0] == 4'(index)}};
      port_counter_settled |= port_settled[index] & access_index[3:0] == 4'(index);
    end
  end

  // a counter is read in a cycle without a carry between its bytes, at most three cycles later
  always_ff @(posedge clk) begin
    port_counter_read         <= port_counter_data;
    port_counter_read_settled <= port_counter_settled;
  end

  assign link_status = {21'd0, flush_pending, frx_up, ftx_up, 2'd0, ftx_credits};

  always_comb begin
    case (access_kind)
      ACCESS_PORT_ID:      immediate_data = {25'd0, port_id};
      ACCESS_IMP_COUNT:    immediate_data = {24'd0, imp_count};
      ACCESS_LINK_STATUS:  immediate_data = link_status;
      default:             immediate_data = 32'd0;
    endcase
  end

  assign immediate = access_valid && !imp_restart && (access_write ||
                                                      access_kind == ACCESS_ERROR ||
                                                      access_kind == ACCESS_PORT_ID ||
                                                      access_kind == ACCESS_IMP_COUNT ||
                                                      access_kind == ACCESS_LINK_STATUS);

  always_comb begin
    respond  = 1'b1;
    response = 32'd0;
    if (immediate) begin
      response = access_write ? 32'd0 : immediate_data;
    end else if (restart_wait[1]) begin
      response = 32'd0;
    end else if (port_counter_wait && port_counter_read_settled) begin
      response = port_counter_read;
    end else if (connection_wait) begin
      response = {conn_rdata[13], 17'd0, conn_rdata[12:7], 1'b0, conn_rdata[6:0]};
    end else if (calendar_wait && calendar_ready) begin
      response = {calendar_rdata[6], 25'd0, calendar_rdata[5:0]};
    end else if (weight_wait && weight_ready) begin
      response = {22'd0, weight_rdata};
    end else if (counter_wait && |channel_ready) begin
      response = counter_data;
    end else begin
      respond = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      csr_ready <= 1'b0;
      csr_error <= 1'b0;
    end else begin
      busy      <= (busy | csr_valid) & ~respond;
      csr_ready <= respond;
      csr_error <= immediate && access_kind == ACCESS_ERROR;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_rdata <= 32'd0;
    end else if (respond) begin
      csr_rdata <= response;
    end
  end

endmodule
