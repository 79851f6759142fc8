module lupine_fabric (
  input  logic         core_clk,
  input  logic         ftx_valid [8],
  input  logic         ftx_first [8],
  input  logic [127:0] ftx_data [8],
  input  logic [15:0]  ftx_hdr [8],
  output logic         ftx_credit [8],
  output logic         ftx_up [8],
  output logic         frx_valid [8],
  output logic         frx_first [8],
  output logic [127:0] frx_data [8],
  output logic [15:0]  frx_hdr [8],
  input  logic         frx_credit [8],
  input  logic         frx_up [8]
);

  timeunit 1ps;
  timeprecision 1fs;

  import lupine_model_pkg::*;
  import lupine_bench_pkg::*;

  // cycles from a pin edge to the far end's reaction, pipelines included
  localparam int SAMPLING_GRACE = 4;
  localparam int RESTART_SLACK = 6;

  int reset_cycles;
  int transmit_beat [8];
  longint transmit_cycle [8];
  logic [63:0] transmit_header [8];
  logic [511:0] transmit_data [8];
  longint up_low_since [8];
  longint last_transmit_beat [8];

  // the bench's receiver of each port's cells restarts when that port's frx_up falls
  bit restarting [8];
  longint restart_since [8];

  int receive_beat [8];
  int receive_pause [8];
  fabric_cell_t receive_cell [8];
  bit up_seen [8];
  bit armed [8];
  bit loaded [8];
  longint rise_cycle [8];
  longint fall_cycle [8];
  longint last_receive_beat [8];
  longint fall_deadline [8];

  bit quiet_reported [8];

  logic next_credit [8];
  logic next_up [8];
  logic next_valid [8];
  logic next_first [8];
  logic [127:0] next_data [8];
  logic [15:0] next_header [8];

  initial begin
    reset_cycles = 0;
    for (int port = 0; port < 8; port++) begin
      transmit_beat[port] = 0;
      receive_beat[port] = 0;
      receive_pause[port] = 0;
      up_seen[port] = 0;
      armed[port] = 1;
      loaded[port] = 0;
      rise_cycle[port] = 0;
      fall_cycle[port] = 0;
      last_receive_beat[port] = -1000;
      last_transmit_beat[port] = -1000;
      fall_deadline[port] = -1;
      restarting[port] = 0;
      restart_since[port] = 0;
      quiet_reported[port] = 0;
      up_low_since[port] = 0;
      next_credit[port] = 0;
      next_up[port] = 0;
      next_valid[port] = 0;
      next_first[port] = 0;
      next_data[port] = 0;
      next_header[port] = 0;
      ftx_credit[port] = 0;
      ftx_up[port] = 0;
      frx_valid[port] = 0;
      frx_first[port] = 0;
      frx_data[port] = 0;
      frx_hdr[port] = 0;
    end
  end

  // fab_tx: the far receiver of each port's launched cells
  function automatic void transmit_side(int port, longint cycle);
    if (ftx_valid[port] !== 1'b1) begin
      if (ftx_valid[port] !== 1'b0 && !env.core_reset_held)
        env.fail($sformatf("fab_tx%0d_valid is unknown", port));
      if (transmit_beat[port] != 0) begin
        if (!env.port_reset_held[port] && !env.core_reset_held)
          env.fail($sformatf("fab_tx%0d: cell stopped after %0d beats", port, transmit_beat[port]));
        transmit_beat[port] = 0;
      end
      return;
    end
    last_transmit_beat[port] = cycle;
    if (!ftx_up[port] && cycle - up_low_since[port] > SAMPLING_GRACE && transmit_beat[port] == 0)
      env.fail($sformatf("fab_tx%0d: cell launched while fab_tx%0d_up is low", port, port));
    if (ftx_first[port] && frx_up[port] !== 1'b1 && cycle - fall_cycle[port] > SAMPLING_GRACE)
      env.fail($sformatf("fab_tx%0d: cell launched while its own fab_rx%0d_up is low", port, port));
    if (ftx_first[port]) begin
      if (transmit_beat[port] != 0)
        env.fail($sformatf("fab_tx%0d: beat 0 inside a cell", port));
      transmit_beat[port] = 1;
      transmit_cycle[port] = cycle;
      transmit_header[port][15:0] = ftx_hdr[port];
      transmit_data[port][127:0] = ftx_data[port];
      return;
    end
    if (transmit_beat[port] == 0) begin
      env.fail($sformatf("fab_tx%0d: beat without fab_tx%0d_first", port, port));
      return;
    end
    transmit_header[port][transmit_beat[port] * 16 +: 16] = ftx_hdr[port];
    transmit_data[port][transmit_beat[port] * 128 +: 128] = ftx_data[port];
    transmit_beat[port]++;
    if (transmit_beat[port] == 4) begin
      transmit_beat[port] = 0;
      env.launch(port, transmit_header[port], transmit_data[port], transmit_cycle[port], $time);
    end
  endfunction

  // the up wire of each port's fab_tx link, and the credits for its cells
  function automatic void credit_side(int port, longint cycle);
    bit up;
    if (restarting[port] && cycle - restart_since[port] > QUIET_CYCLES + SAMPLING_GRACE &&
        cycle - last_transmit_beat[port] > QUIET_CYCLES + SAMPLING_GRACE)
      restarting[port] = 0;
    up = env.tx_up[port] && !restarting[port];
    if (ftx_up[port] && !up) begin
      up_low_since[port] = cycle + 1;
      env.pending_credits[port] = 0;
      env.occupancy[port] = 0;
      for (int destination = 0; destination < PORT_COUNT; destination++)
        for (int index = 0; index < env.route[destination].size(); index++)
          if (env.route[destination][index].source == port)
            env.route[destination][index].credit_void = 1;
      // the port's receiver restarts in turn, once its frx_up has been high for the quiet time
      if (up_seen[port] && !env.port_reset_held[port])
        fall_deadline[port] = (cycle + 1 > rise_cycle[port] + QUIET_CYCLES ? cycle + 1 : rise_cycle[port] + QUIET_CYCLES) +
                              RESTART_SLACK;
    end
    next_up[port] = up;
    env.tx_pin[port] = up;
    next_credit[port] = 0;
    if (up && ftx_up[port] && env.pending_credits[port] > 0 && !env.credit_hold[port]) begin
      env.pending_credits[port]--;
      next_credit[port] = 1;
    end
    else if (env.extra_credits[port] > 0) begin
      env.extra_credits[port]--;
      next_credit[port] = 1;
    end
    if (port == env.trace_port && next_credit[port])
      env.note($sformatf("credit to port %0d, occupancy %0d", port, env.occupancy[port]));
  endfunction

  // oldest ready cell for a port's link, -1 if none
  function automatic int pick(int port, longint cycle);
    int best;
    best = -1;
    for (int index = 0; index < env.route[port].size(); index++) begin
      if (env.route[port][index].ready <= cycle &&
          (env.route[port][index].start_phase < 0 ||
           int'(env.model.slots.partition_count(cycle) % 4) == env.route[port][index].start_phase) &&
          (best < 0 || env.route[port][index].ready < env.route[port][best].ready))
        best = index;
    end
    return best;
  endfunction

  // frx_up as the port drives it: a fall restarts the bench's receiver, a rise needs a quiet link and free entries
  function automatic void link_state(int port, longint cycle);
    if (frx_up[port] === 1'b1 && !up_seen[port]) begin
      up_seen[port] = 1;
      env.receive_up[port] = 1;
      rise_cycle[port] = cycle;
      if (cycle - fall_cycle[port] < QUIET_CYCLES)
        env.fail($sformatf("fab_rx%0d_up low for only %0d cycles", port, cycle - fall_cycle[port]));
      if (cycle - last_receive_beat[port] < QUIET_CYCLES)
        env.fail($sformatf("fab_rx%0d_up rose %0d cycles after a beat on fab_rx%0d", port,
                           cycle - last_receive_beat[port], port));
      if (env.model.egress[port].enabled && !env.port_reset_held[port]) begin
        if (cycle - env.model.egress[port].last_free < QUIET_CYCLES)
          env.fail($sformatf("fab_rx%0d_up rose %0d cycles after an entry was freed", port,
                             cycle - env.model.egress[port].last_free));
        if (env.model.egress[port].free_entries() != ENTRY_COUNT)
          env.fail($sformatf("fab_rx%0d_up rose while %0d entries are held", port,
                             ENTRY_COUNT - env.model.egress[port].free_entries()));
      end
      env.credits_base[port] = env.credits_returned[port];
      env.model.egress[port].credits_base = env.model.egress[port].credits_due;
    end
    else if (frx_up[port] !== 1'b1 && up_seen[port]) begin
      env.link_resets[port]++;
      up_seen[port] = 0;
      env.receive_up[port] = 0;
      env.receive_credits[port] = 0;
      loaded[port] = 0;
      armed[port] = 1;
      fall_cycle[port] = cycle;
      fall_deadline[port] = -1;
      restarting[port] = 1;
      restart_since[port] = cycle;
      env.model.egress[port].restart(cycle);
    end
    if (up_seen[port] && fall_deadline[port] >= 0 && cycle > fall_deadline[port]) begin
      env.fail($sformatf("fab_rx%0d_up still high %0d cycles after fab_tx%0d_up fell", port,
                         cycle - up_low_since[port], port));
      fall_deadline[port] = -1;
    end
    // the full count only on a rise seen while the bench's own receiver is up
    if (armed[port] && up_seen[port] && ftx_up[port] === 1'b1) begin
      armed[port] = 0;
      loaded[port] = 1;
      env.receive_credits[port] = CREDIT_LIMIT;
    end
  endfunction

  // fab_rx: the sender toward each port, with its credits
  function automatic void receive_side(int port, longint cycle);
    int index;
    int beat;
    if (frx_credit[port] === 1'b1) begin
      if (frx_up[port] !== 1'b1)
        env.fail($sformatf("fab_rx%0d_credit while fab_rx%0d_up is low", port, port));
      else if (!loaded[port])
        env.fail($sformatf("fab_rx%0d_credit before any cell was sent on the link", port));
      else begin
        env.credits_returned[port]++;
        env.receive_credits[port]++;
        if (env.receive_credits[port] > CREDIT_LIMIT)
          env.fail($sformatf("fab_rx%0d: credit returned beyond %0d", port, CREDIT_LIMIT));
      end
    end
    else if (frx_credit[port] !== 1'b0 && !env.core_reset_held) begin
      env.fail($sformatf("fab_rx%0d_credit is unknown", port));
    end
    if (frx_up[port] !== 1'b1 && frx_up[port] !== 1'b0 && !env.core_reset_held)
      env.fail($sformatf("fab_rx%0d_up is unknown", port));
    next_valid[port] = 0;
    next_first[port] = 0;
    next_data[port] = 0;
    next_header[port] = 0;
    // a cell once started finishes its beats, also after the link went down
    if (receive_beat[port] > 0) begin
      if (receive_pause[port] > 0) begin
        receive_pause[port]--;
        return;
      end
      beat = receive_beat[port];
      next_valid[port] = 1;
      next_data[port] = receive_cell[port].data[beat * 128 +: 128];
      next_header[port] = receive_cell[port].header[beat * 16 +: 16];
      receive_beat[port] = beat + 1 >= receive_cell[port].beats ? 0 : beat + 1;
      if (receive_beat[port] != 0)
        receive_pause[port] = receive_cell[port].pause[beat + 1];
      last_receive_beat[port] = cycle + 1;
      if (up_seen[port])
        env.model.egress[port].beat(cycle + 1, 0, next_header[port], next_data[port], env.model.slots);
      return;
    end
    if (env.receive_held[port])
      return;
    // cells for a link that is down or held are discarded by the fabric
    if ((!loaded[port] || env.receive_paused[port]) && !env.send_while_down[port]) begin
      for (int position = env.route[port].size() - 1; position >= 0; position--) begin
        if (env.route[port][position].ready <= cycle + 1) begin
          env.release_credit(env.route[port][position]);
          env.discarded_down[port]++;
          env.route[port].delete(position);
        end
      end
      return;
    end
    else if (loaded[port] && env.receive_credits[port] == 0) begin
      return;
    end
    index = pick(port, cycle + 1);
    if (index < 0)
      return;
    receive_cell[port] = env.route[port][index];
    env.route[port].delete(index);
    env.release_credit(receive_cell[port]);
    if (!loaded[port])
      env.send_while_down[port] = 0;
    else if (receive_cell[port].first_flag)
      env.receive_credits[port]--;
    env.cells_sent[port]++;
    next_valid[port] = 1;
    next_first[port] = receive_cell[port].first_flag;
    next_data[port] = receive_cell[port].data[127:0];
    next_header[port] = receive_cell[port].header[15:0];
    receive_beat[port] = receive_cell[port].beats > 1 ? 1 : 0;
    receive_pause[port] = receive_cell[port].pause[1];
    last_receive_beat[port] = cycle + 1;
    if (up_seen[port])
      env.model.egress[port].beat(cycle + 1, next_first[port], next_header[port], next_data[port], env.model.slots);
  endfunction

  // the top masks a removed port's outputs at once
  function automatic void removed_side(int port);
    if (!env.line_quiet[port] || !env.port_removed[port] || quiet_reported[port])
      return;
    if (ftx_valid[port] !== 1'b0 || ftx_first[port] !== 1'b0 || frx_up[port] !== 1'b0 || frx_credit[port] !== 1'b0) begin
      quiet_reported[port] = 1;
      env.fail($sformatf("port %0d: fabric outputs not low after its removal", port));
    end
  endfunction

  // every partition output is low in core reset, after the reset synchronizer
  function automatic void quiet_side(int port, longint cycle);
    if (reset_cycles > 4 && (ftx_valid[port] !== 1'b0 || frx_up[port] !== 1'b0 || frx_credit[port] !== 1'b0))
      env.fail($sformatf("port %0d: fabric outputs not low in core reset", port));
    transmit_beat[port] = 0;
    receive_beat[port] = 0;
    if (up_seen[port]) begin
      env.link_resets[port]++;
      up_seen[port] = 0;
      env.receive_up[port] = 0;
      fall_cycle[port] = cycle;
    end
    env.receive_credits[port] = 0;
    env.occupancy[port] = 0;
    env.pending_credits[port] = 0;
    loaded[port] = 0;
    armed[port] = 1;
    fall_deadline[port] = -1;
    restarting[port] = 1;
    restart_since[port] = cycle;
    next_valid[port] = 0;
    next_first[port] = 0;
    next_credit[port] = 0;
    next_up[port] = 0;
    env.tx_pin[port] = 0;
    if (ftx_up[port])
      up_low_since[port] = cycle + 1;
  endfunction

  // at the edge that starts cycle m: outputs of cycle m - 1 are seen, inputs of cycle m are prepared
  always @(posedge core_clk) begin
    reset_cycles = env != null && env.core_reset_held ? reset_cycles + 1 : 0;
    if (env != null && env.core_reset_held) begin
      for (int port = 0; port < 8; port++)
        quiet_side(port, env.core_cycle - 1);
    end
    else if (env != null) begin
      for (int port = 0; port < 8; port++) begin
        link_state(port, env.core_cycle - 1);
        transmit_side(port, env.core_cycle - 1);
        credit_side(port, env.core_cycle - 1);
        receive_side(port, env.core_cycle - 1);
        removed_side(port);
        env.model.egress[port].tick(env.core_cycle, env.model.slots);
        env.egress_timeout(port, env.core_cycle);
      end
    end
  end

  // drives change at the falling edge, away from the DUT's derived clocks
  always @(negedge core_clk) begin
    for (int port = 0; port < 8; port++) begin
      ftx_credit[port] = next_credit[port];
      ftx_up[port] = next_up[port];
      frx_valid[port] = next_valid[port];
      frx_first[port] = next_first[port];
      frx_data[port] = next_data[port];
      frx_hdr[port] = next_header[port];
    end
  end

endmodule
