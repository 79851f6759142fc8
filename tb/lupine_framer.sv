module lupine_framer #(
  parameter int PORT = 0
) (
  input  logic         line_clk,
  input  logic         lrx_req,
  input  logic [5:0]   lrx_req_chan,
  input  logic         lrx_flush,
  output logic         lrx_flush_ack,
  output logic         lrx_valid,
  output logic         lrx_first,
  output logic         lrx_empty,
  output logic [127:0] lrx_data,
  input  logic         ltx_valid,
  input  logic         ltx_first,
  input  logic [5:0]   ltx_chan,
  input  logic         ltx_ais,
  input  logic [127:0] ltx_data
);

  timeunit 1ps;
  timeprecision 1fs;

  import lupine_model_pkg::*;
  import lupine_bench_pkg::*;

  // line cycles from the reset pin to quiet outputs: synchronizer, reset bridge and output register
  localparam int RESET_GRACE = 6;

  typedef enum int {
    FLUSH_IDLE,
    FLUSH_REACTING,
    FLUSH_ACKING,
    FLUSH_ACKED
  } flush_state_e;

  int request_channel[$];
  longint request_ready[$];
  int backlog[CHANNEL_LIMIT];
  int fraction[CHANNEL_LIMIT];
  int next_serial[CHANNEL_LIMIT];
  longint cycle;
  longint last_ready;
  int send_beat;
  int send_channel;
  int send_serial;
  flush_state_e flush_state;
  int flush_timer;
  int reset_hold;
  int core_hold;
  bit spray_in_reset;
  bit quiet_request_seen;
  bit quiet_beat_seen;

  logic next_valid;
  logic next_first;
  logic next_empty;
  logic next_ack;
  logic [127:0] next_data;

  int egress_beat;
  longint egress_cycle;
  logic [5:0] egress_channel;
  logic egress_ais;
  logic [511:0] egress_data;

  initial begin
    cycle = 0;
    last_ready = 0;
    send_beat = 0;
    flush_state = FLUSH_IDLE;
    flush_timer = 0;
    reset_hold = 0;
    core_hold = 0;
    spray_in_reset = 0;
    quiet_request_seen = 0;
    quiet_beat_seen = 0;
    egress_beat = 0;
    next_valid = 0;
    next_first = 0;
    next_empty = 0;
    next_ack = 0;
    next_data = 0;
    lrx_valid = 0;
    lrx_first = 0;
    lrx_empty = 0;
    lrx_data = 0;
    lrx_flush_ack = 0;
    for (int channel = 0; channel < CHANNEL_LIMIT; channel++) begin
      backlog[channel] = 0;
      fraction[channel] = 0;
      next_serial[channel] = 0;
    end
  end

  function automatic void produce();
    int channel;
    if (!env.framer_running[PORT])
      return;
    for (int index = 0; index < env.framer_channels[PORT].size(); index++) begin
      channel = env.framer_channels[PORT][index];
      fraction[channel] += env.framer_rate[PORT][channel];
      while (fraction[channel] >= RATE_ONE) begin
        fraction[channel] -= RATE_ONE;
        if (backlog[channel] >= FRAMER_CAPACITY) begin
          if (!env.framer_overflow_allowed[PORT])
            env.fail($sformatf("framer %0d channel %0d overflowed: the port does not take the offered rate", PORT, channel));
          env.framer_dropped[PORT]++;
          next_serial[channel]++;
        end
        else begin
          backlog[channel]++;
          if (backlog[channel] > env.framer_backlog_peak[PORT])
            env.framer_backlog_peak[PORT] = backlog[channel];
        end
      end
    end
  endfunction

  function automatic void start_chunk();
    send_channel = request_channel.pop_front();
    void'(request_ready.pop_front());
    backlog[send_channel]--;
    send_serial = next_serial[send_channel];
    next_serial[send_channel]++;
    next_valid = 1;
    next_first = 1;
    next_data = chunk_beat(PORT, send_channel, send_serial, 0);
    send_beat = 1;
  endfunction

  function automatic bit head_ready();
    return request_channel.size() > 0 && request_ready[0] <= cycle;
  endfunction

  function automatic bit head_has_chunk();
    return !env.framer_offer_off[PORT] && backlog[request_channel[0]] > 0;
  endfunction

  // answers driven in this cycle; requests seen now were on the pins in the cycle before
  function automatic void answer();
    int channel;
    next_valid = 0;
    next_first = 0;
    next_empty = 0;
    next_data = 0;
    if (send_beat > 0) begin
      next_valid = 1;
      next_data = chunk_beat(PORT, send_channel, send_serial, send_beat);
      send_beat++;
      if (send_beat == 4) begin
        send_beat = 0;
        env.framer_sent[PORT][send_channel]++;
      end
      return;
    end
    // stray beats from the reset until the flush shows, all to be ignored
    if (env.framer_spray[PORT] && (reset_hold > RESET_GRACE || core_hold > 2 * RESET_GRACE))
      spray_in_reset = 1;
    if (spray_in_reset && lrx_flush && !env.line_reset_held[PORT] && !env.core_reset_held) begin
      env.framer_spray[PORT] = 0;
      spray_in_reset = 0;
    end
    if (env.framer_spray[PORT] && spray_in_reset) begin
      next_valid = 1;
      next_first = 1;
      next_empty = 1;
      next_data = {128{1'b1}};
      return;
    end
    if (flush_state == FLUSH_ACKING || flush_state == FLUSH_ACKED)
      return;
    // a beat without lrx_first while no answer is due is a protocol error of its own
    if (env.framer_stray_beats[PORT] > 0 && request_channel.size() == 0 && cycle % 8 == 0) begin
      env.framer_stray_beats[PORT]--;
      env.model.counters[PORT].port[COUNT_FRAMER_ERRORS].add(env.core_cycle);
      next_valid = 1;
      next_data = chunk_beat(PORT, 63, int'(cycle), 2);
      return;
    end
    if (env.framer_stray_empty[PORT] > 0 && request_channel.size() == 0) begin
      env.framer_stray_empty[PORT]--;
      next_empty = 1;
      return;
    end
    if (!head_ready())
      return;
    if (head_has_chunk()) begin
      start_chunk();
      return;
    end
    channel = request_channel.pop_front();
    void'(request_ready.pop_front());
    env.framer_empties[PORT][channel]++;
    next_empty = 1;
    if (env.framer_combine[PORT] && head_ready() && head_has_chunk() && env.random() % 2 == 0)
      start_chunk();
  endfunction

  function automatic void take_request(int channel);
    longint ready;
    if (env.line_quiet[PORT] && !quiet_request_seen) begin
      quiet_request_seen = 1;
      env.fail($sformatf("framer %0d: request for channel %0d from a port with no active phase and no answer due", PORT,
                         channel));
    end
    if (lrx_flush)
      env.fail($sformatf("framer %0d: request for channel %0d while lrx_flush is high", PORT, channel));
    if (reset_hold > RESET_GRACE)
      env.fail($sformatf("framer %0d: request for channel %0d while the line reset is held", PORT, channel));
    // a flush discards every request until lrx_flush falls, also those of random pins before reset
    if (flush_state != FLUSH_IDLE)
      return;
    env.framer_requests[PORT]++;
    ready = cycle - 1 + env.random_range(env.framer_latency_min[PORT], env.framer_latency_max[PORT]);
    if (ready < last_ready)
      ready = last_ready;
    last_ready = ready;
    request_channel.push_back(channel);
    request_ready.push_back(ready);
    if (request_channel.size() > env.framer_outstanding_peak[PORT])
      env.framer_outstanding_peak[PORT] = request_channel.size();
    if (request_channel.size() > OUTSTANDING_LIMIT)
      env.fail($sformatf("framer %0d: %0d requests outstanding, the bound is %0d", PORT, request_channel.size(),
                         OUTSTANDING_LIMIT));
  endfunction

  function automatic void flush();
    next_ack = lrx_flush_ack;
    case (flush_state)
      FLUSH_IDLE: begin
        if (lrx_flush) begin
          env.framer_flushes[PORT]++;
          flush_state = FLUSH_REACTING;
          flush_timer = env.framer_flush_reaction[PORT];
        end
      end
      FLUSH_REACTING: begin
        if (!lrx_flush)
          env.fail($sformatf("framer %0d: lrx_flush fell before lrx_flush_ack", PORT));
        if (flush_timer > 0) begin
          flush_timer--;
        end
        else begin
          send_beat = 0;
          request_channel.delete();
          request_ready.delete();
          flush_state = FLUSH_ACKING;
          flush_timer = env.framer_flush_ack_delay[PORT];
        end
      end
      FLUSH_ACKING: begin
        if (!lrx_flush)
          env.fail($sformatf("framer %0d: lrx_flush fell before lrx_flush_ack", PORT));
        if (flush_timer > 0) begin
          flush_timer--;
        end
        else begin
          next_ack = 1;
          flush_state = FLUSH_ACKED;
        end
      end
      default: begin
        if (!lrx_flush) begin
          next_ack = 0;
          flush_state = FLUSH_IDLE;
          env.flush_end_cycle[PORT] = env.core_cycle;
        end
      end
    endcase
  endfunction

  function automatic void egress_beat_seen();
    if (ltx_first) begin
      if (egress_beat != 0)
        env.fail($sformatf("ltx %0d: beat 0 after %0d beats of a chunk", PORT, egress_beat));
      egress_beat = 1;
      egress_cycle = cycle;
      egress_channel = ltx_chan;
      egress_ais = ltx_ais;
      egress_data[127:0] = ltx_data;
    end
    else begin
      if (egress_beat == 0) begin
        env.fail($sformatf("ltx %0d: beat without ltx_first", PORT));
        return;
      end
      if (cycle != egress_cycle + egress_beat)
        env.fail($sformatf("ltx %0d: beats of a chunk not in consecutive cycles", PORT));
      if (ltx_chan != egress_channel || ltx_ais != egress_ais)
        env.fail($sformatf("ltx %0d: channel or AIS changed inside a chunk", PORT));
      egress_data[egress_beat * 128 +: 128] = ltx_data;
      egress_beat++;
      if (egress_beat == 4) begin
        egress_beat = 0;
        env.egress_chunk(PORT, egress_ais, egress_channel, egress_data, $time);
      end
    end
  endfunction

  // outputs of the DUT are sampled at the edge, before it updates them
  always @(posedge line_clk) begin
    if (env != null) begin
      cycle++;
      env.line_cycle[PORT] = cycle;
      reset_hold = env.line_reset_held[PORT] ? reset_hold + 1 : 0;
      core_hold = env.core_reset_held ? core_hold + 1 : 0;
      produce();
      if (lrx_req === 1'b1)
        take_request(int'(lrx_req_chan));
      else if (lrx_req !== 1'b0 && !env.line_reset_held[PORT] && !env.core_reset_held)
        env.fail($sformatf("framer %0d: lrx_req is unknown", PORT));
      flush();
      if (!env.line_quiet[PORT]) begin
        quiet_request_seen = 0;
        quiet_beat_seen = 0;
      end
      else if ((ltx_valid !== 1'b0 || ltx_first !== 1'b0) && !quiet_beat_seen) begin
        quiet_beat_seen = 1;
        env.fail($sformatf("ltx %0d: ltx_valid %b, ltx_first %b and channel %0d while no chunk is played", PORT, ltx_valid,
                           ltx_first, ltx_chan));
      end
      if (ltx_valid === 1'b1) begin
        if (reset_hold > RESET_GRACE)
          env.fail($sformatf("ltx %0d: beat while the line reset is held", PORT));
        egress_beat_seen();
      end
      else if (egress_beat != 0) begin
        if (!env.line_reset_held[PORT] && !env.core_reset_held && !env.port_reset_held[PORT])
          env.fail($sformatf("ltx %0d: chunk stopped after %0d beats", PORT, egress_beat));
        egress_beat = 0;
      end
      answer();
    end
  end

  // drives change at the falling edge, away from the DUT's derived clocks
  always @(negedge line_clk) begin
    lrx_valid = next_valid;
    lrx_first = next_first;
    lrx_empty = next_empty;
    lrx_data = next_data;
    lrx_flush_ack = next_ack;
  end

endmodule
