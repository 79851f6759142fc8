package lupine_bench_pkg;

  import lupine_model_pkg::*;

  localparam int FRAMER_CAPACITY = 64;
  localparam int RATE_ONE = 1 << 24;

  // chunks per line cycle, in units of 2^-24
  localparam int RATE_ODU4 = RATE_ONE / 4;
  localparam int RATE_ODU2 = 401725;

  localparam longint CORE_PERIOD_FS = 888900;
  localparam longint LINE_PERIOD_FS = 1221400;

  // line cycles from a request to the latest start of its answer that the framer contract allows
  localparam int ANSWER_LIMIT = 8;

  // lowest port throughput, either direction, in Gb/s
  localparam real PORT_GBPS_TARGET = 104.7;

  typedef struct {
    bit [63:0] header;
    bit [511:0] data;
    longint ready;
    int source;
    bit credit_void;
    int start_phase;
    int pause[4];
    int beats;
    bit first_flag;
  } fabric_cell_t;

  // one AXI transaction, or a write and a read presented together
  class lupine_access;
    bit write;
    bit both;
    bit [15:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    bit [15:0] read_address;
    bit [1:0] expected;
    lupine_register_model kept;
    bit [1:0] response;
    bit [1:0] read_response;
    bit [31:0] read_data;
    bit write_first;
    longint issued;
    longint answered;
    bit done;

    // reads of read_address back to back after the write, the first poll_delay cfg cycles after its response
    int polls;
    int poll_delay;
    bit [31:0] poll_data [$];
    bit [1:0] poll_response [$];
    longint poll_cycle [$];

    function new(bit write_access, bit [15:0] address_value, bit [31:0] data_value = 0, bit [3:0] strobe_value = 4'hF);
      write = write_access;
      both = 0;
      address = address_value;
      data = data_value;
      strobe = strobe_value;
      read_address = address_value;
      done = 0;
      polls = 0;
      poll_delay = 0;
    endfunction
  endclass

  class lupine_environment;
    lupine_model model;
    string test;
    int unsigned random_state;
    int errors;
    bit outputs_judged;
    int error_limit;
    bit finished;

    longint core_cycle;
    longint line_cycle[PORT_COUNT];

    // framer control
    int framer_channels[PORT_COUNT][$];
    int framer_rate[PORT_COUNT][CHANNEL_LIMIT];
    int framer_latency_min[PORT_COUNT];
    int framer_latency_max[PORT_COUNT];
    bit framer_combine[PORT_COUNT];
    bit framer_offer_off[PORT_COUNT];
    bit framer_running[PORT_COUNT];
    int framer_flush_reaction[PORT_COUNT];
    int framer_flush_ack_delay[PORT_COUNT];
    bit framer_overflow_allowed[PORT_COUNT];

    // framer record
    int framer_sent[PORT_COUNT][CHANNEL_LIMIT];
    int framer_empties[PORT_COUNT][CHANNEL_LIMIT];
    int framer_requests[PORT_COUNT];
    int framer_flushes[PORT_COUNT];
    longint flush_end_cycle[PORT_COUNT];
    int framer_backlog_peak[PORT_COUNT];
    int framer_dropped[PORT_COUNT];
    int framer_outstanding_peak[PORT_COUNT];

    // line reset pins, as the bench drives them
    bit line_reset_held[PORT_COUNT];
    bit core_reset_held;
    bit cfg_reset_held;

    // fabric control
    bit tx_up[PORT_COUNT];
    bit tx_pin[PORT_COUNT];
    int extra_latency[PORT_COUNT];
    int fabric_latency;
    int fabric_skew;
    bit source_failed[PORT_COUNT];
    int corrupt_next[PORT_COUNT];
    int duplicate_next[PORT_COUNT];
    bit receive_paused[PORT_COUNT];
    bit receive_held[PORT_COUNT];
    bit send_while_down[PORT_COUNT];
    int extra_credits[PORT_COUNT];
    bit credit_hold[PORT_COUNT];
    int framer_stray_empty[PORT_COUNT];
    int framer_stray_beats[PORT_COUNT];
    bit framer_spray[PORT_COUNT];
    int discarded_down[PORT_COUNT];
    int link_resets[PORT_COUNT];

    // a port with nothing to request or play: any request, ltx beat or output high on its removal is an error
    bit line_quiet[PORT_COUNT];
    bit port_removed[PORT_COUNT];

    // fabric record
    int occupancy[PORT_COUNT];
    int pending_credits[PORT_COUNT];
    fabric_cell_t route[PORT_COUNT][$];
    int receive_credits[PORT_COUNT];
    bit receive_up[PORT_COUNT];
    longint cells_sent[PORT_COUNT];
    longint credits_returned[PORT_COUNT];
    longint credits_base[PORT_COUNT];
    longint launches[PORT_COUNT];
    longint data_launches[PORT_COUNT];
    int unrouted[PORT_COUNT];
    int wrq_overflow_expected[PORT_COUNT];
    int wrq_overflow_read[PORT_COUNT];
    int trace_port;

    // checking windows after a disturbance
    longint ingress_gap_until[PORT_COUNT];
    bit egress_resync[PORT_COUNT];
    longint egress_settle[PORT_COUNT];
    longint egress_quiet_until[PORT_COUNT];
    bit port_reset_held[PORT_COUNT];
    int ais_chunks[PORT_COUNT];
    int data_chunks[PORT_COUNT];

    // throughput window, in slots of launch
    bit [15:0] window_first_slot;
    int window_slots;
    int window_ingress[PORT_COUNT];
    int window_egress[PORT_COUNT];
    int window_ais[PORT_COUNT];

    function new(string name);
      test = name;
      model = new();
      random_state = 32'h1234_5678;
      errors = 0;
      error_limit = 10;
      finished = 0;
      core_cycle = 0;
      fabric_latency = 24;
      fabric_skew = 0;
      for (int port = 0; port < PORT_COUNT; port++) begin
        line_cycle[port] = 0;
        framer_latency_min[port] = 2;
        framer_latency_max[port] = 4;
        framer_combine[port] = 1;
        framer_offer_off[port] = 0;
        framer_running[port] = 0;
        framer_flush_reaction[port] = 0;
        framer_flush_ack_delay[port] = 3;
        framer_overflow_allowed[port] = 0;
        framer_requests[port] = 0;
        framer_flushes[port] = 0;
        flush_end_cycle[port] = 0;
        framer_backlog_peak[port] = 0;
        framer_dropped[port] = 0;
        framer_outstanding_peak[port] = 0;
        line_reset_held[port] = 1;
        tx_up[port] = 0;
        tx_pin[port] = 0;
        extra_latency[port] = 0;
        source_failed[port] = 0;
        corrupt_next[port] = 0;
        duplicate_next[port] = 0;
        receive_paused[port] = 0;
        receive_held[port] = 0;
        send_while_down[port] = 0;
        extra_credits[port] = 0;
        credit_hold[port] = 0;
        framer_stray_empty[port] = 0;
        framer_stray_beats[port] = 0;
        framer_spray[port] = 0;
        discarded_down[port] = 0;
        link_resets[port] = 0;
        line_quiet[port] = 0;
        port_removed[port] = 0;
        occupancy[port] = 0;
        pending_credits[port] = 0;
        receive_credits[port] = 0;
        receive_up[port] = 0;
        cells_sent[port] = 0;
        credits_returned[port] = 0;
        credits_base[port] = 0;
        launches[port] = 0;
        data_launches[port] = 0;
        unrouted[port] = 0;
        wrq_overflow_expected[port] = 0;
        wrq_overflow_read[port] = 0;
        ingress_gap_until[port] = 0;
        egress_resync[port] = 0;
        egress_settle[port] = 0;
        egress_quiet_until[port] = 0;
        port_reset_held[port] = 0;
        ais_chunks[port] = 0;
        data_chunks[port] = 0;
        window_ingress[port] = 0;
        window_egress[port] = 0;
        window_ais[port] = 0;
        for (int channel = 0; channel < CHANNEL_LIMIT; channel++) begin
          framer_rate[port][channel] = 0;
          framer_sent[port][channel] = 0;
          framer_empties[port][channel] = 0;
        end
      end
      core_reset_held = 1;
      cfg_reset_held = 1;
      trace_port = -1;
      void'($value$plusargs("trace_port=%d", trace_port));
      if (trace_port >= 0 && trace_port < PORT_COUNT)
        model.egress[trace_port].trace = 1;
      window_first_slot = 0;
      window_slots = 0;
    endfunction

    lupine_access axi_requests[$];

    function lupine_access write_request(bit [15:0] address, bit [31:0] data, bit [3:0] strobe);
      lupine_access request;
      request = new(1, address, data, strobe);
      request.kept = new model.registers;
      request.expected = model.registers.write(address, data, strobe);
      return request;
    endfunction

    function lupine_access read_request(bit [15:0] address);
      lupine_access request;
      request = new(0, address);
      return request;
    endfunction

    function void judge_write(lupine_access request);
      if (request.response !== request.expected) begin
        fail($sformatf("axi write %h <- %h: response %b, expected %b", request.address, request.data,
                       request.response, request.expected));
        // later checks follow the block, not the model
        if (request.response === RESPONSE_SLVERR)
          model.registers = request.kept;
      end
      else if (request.response == RESPONSE_OKAY) begin
        model.apply_write(core_cycle, request.address, request.data);
      end
    endfunction

    function void judge_read(lupine_access request);
      bit [1:0] expected;
      bit [31:0] expected_value;
      bit fixed;
      expected = model.registers.read(request.address, expected_value, fixed);
      if (request.response !== expected) begin
        fail($sformatf("axi read %h: response %b, expected %b", request.address, request.response, expected));
        return;
      end
      if (request.response != RESPONSE_OKAY)
        return;
      if (fixed) begin
        if (request.read_data !== expected_value)
          fail($sformatf("axi read %h: %h, expected %h", request.address, request.read_data, expected_value));
        return;
      end
      judge_status(request.address, request.read_data, request.issued, request.answered);
    endfunction

    // registers that move by themselves
    function void judge_status(bit [15:0] address, bit [31:0] value, longint issued, longint answered);
      int port;
      logic [11:0] offset;
      lupine_counter counter;
      bit [15:0] low;
      bit [15:0] high;
      port = model.registers.window(address);
      offset = address[11:0];
      if (port == -1) begin
        case (offset)
          TOP_PORT_STATUS: begin
            if (value[7:0] !== model.registers.active || value[15:8] !== 0 ||
                value[16] !== (model.registers.active != 0) || value[31:17] !== 0)
              fail($sformatf("PORT_STATUS %h, expected ports %h active, none busy", value, model.registers.active));
          end
          TOP_SLOT_STATUS: begin
            low = model.slots.slot(issued - 8);
            high = model.slots.slot(answered + 8);
            if (value[31] !== model.slots.aligned || value[30:16] !== 0 ||
                (model.slots.aligned && 16'(value[15:0] - low) > 16'(high - low)))
              fail($sformatf("SLOT_STATUS %h, expected aligned %0d and a slot from %0d to %0d", value,
                             model.slots.aligned, low, high));
          end
          TOP_SYNC_ERRORS: begin
            if (!model.slots.sync_errors.agrees(value, issued - 48, answered + 48))
              fail($sformatf("SYNC_ERRORS %0d, expected %0d", value, model.slots.sync_errors.value));
          end
          default: begin
            port = (int'(offset) - int'(TOP_WRQ_OVERFLOW)) / 4;
            wrq_overflow_read[port] = value;
            if (value !== wrq_overflow_expected[port])
              fail($sformatf("WRQ_OVERFLOW[%0d] %0d, expected %0d", port, value, wrq_overflow_expected[port]));
          end
        endcase
        return;
      end
      if (offset == PORT_LINK_STATUS) begin
        if (value[8] !== tx_pin[port] || value[9] !== receive_up[port] || value[5:0] > CREDIT_LIMIT ||
            value[7:6] !== 0 || value[31:11] !== 0 || (!tx_pin[port] && value[5:0] !== 0))
          fail($sformatf("port %0d LINK_STATUS %h: ftx_up %0d, frx_up %0d expected", port, value, tx_pin[port],
                         receive_up[port]));
        return;
      end
      counter = model.port_counter(port, offset);
      if (counter == null)
        return;
      if (!counter.agrees(value, issued - 64, answered + 64))
        fail($sformatf("port %0d register %h reads %0d, the model counted %0d to %0d", port, offset, value,
                       counter.value_at(issued - 64), counter.value_at(answered + 64)));
    endfunction

    function void seed(int unsigned value);
      random_state = value == 0 ? 32'h1234_5678 : value;
    endfunction

    function int unsigned random();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return random_state;
    endfunction

    function int random_range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(random() % (high - low + 1));
    endfunction

    // outputs are judged from the first reset on, once it has been held long enough to act
    function void fail(string message);
      if (!outputs_judged)
        return;
      errors++;
      $display("[%0t] BENCH ERROR %s", $time, message);
      if (errors == 1 || errors >= error_limit)
        $display("BENCH FAIL");
      $error("%s", message);
      if (errors >= error_limit)
        $finish;
    endfunction

    function void note(string message);
      $display("[%0t] %s", $time, message);
    endfunction

    function bit in_window(bit [15:0] slot);
      return int'(16'(slot - window_first_slot)) < window_slots;
    endfunction

    // local port whose PORT_ID is a chip-wide port, -1 if none
    function int local_port(bit [6:0] identifier);
      for (int port = 0; port < PORT_COUNT; port++)
        if (model.registers.active[port] && model.ingress[port].port_id == identifier)
          return port;
      return -1;
    endfunction

    function void framer_channel(int port, int channel, int rate);
      bit known;
      known = 0;
      for (int index = 0; index < framer_channels[port].size(); index++)
        if (framer_channels[port][index] == channel)
          known = 1;
      if (!known)
        framer_channels[port].push_back(channel);
      framer_rate[port][channel] = rate;
    endfunction

    // a cell launched on fab_tx, complete with its four beats
    function void launch(int port, bit [63:0] header, bit [511:0] data, longint cycle, longint time_ps);
      bit idle_cell;
      int channel;
      int serial;
      bit gap;
      int destination;
      fabric_cell_t fabric_entry;
      header_fields_t fields;
      fields = header_fields(header);
      gap = cycle < ingress_gap_until[port];
      launches[port]++;
      if (port == trace_port)
        note($sformatf("port %0d launch slot %0d %s channel %0d imp %0d at cycle %0d", port, fields.slot,
                       fields.idle ? "idle" : "data", fields.channel, fields.intermediate, cycle));
      if (!model.ingress[port].launch(cycle, model.slots.partition_count(cycle), header, data, gap, idle_cell, channel, serial))
        fail($sformatf("port %0d launch at cycle %0d: %s", port, cycle, model.ingress[port].problem));
      if (!idle_cell) begin
        data_launches[port]++;
        if (in_window(fields.slot))
          window_ingress[port]++;
      end
      occupancy[port]++;
      if (occupancy[port] > CREDIT_LIMIT)
        fail($sformatf("port %0d launched fabric_entry %0d without a credit", port, fields.slot));
      fabric_entry.header = header;
      fabric_entry.data = data;
      fabric_entry.source = port;
      fabric_entry.credit_void = 0;
      fabric_entry.start_phase = -1;
      fabric_entry.beats = 4;
      fabric_entry.first_flag = 1;
      for (int beat = 0; beat < 4; beat++)
        fabric_entry.pause[beat] = 0;
      fabric_entry.ready = cycle + fabric_latency + extra_latency[port] + random_range(0, fabric_skew);
      destination = local_port(fields.destination);
      if (source_failed[port] || destination < 0) begin
        if (destination < 0)
          unrouted[port]++;
        release_credit(fabric_entry);
        return;
      end
      if (corrupt_next[port] > 0) begin
        corrupt_next[port]--;
        fabric_entry.header[63:48] = ~fabric_entry.header[63:48];
      end
      route[destination].push_back(fabric_entry);
      if (duplicate_next[port] > 0) begin
        duplicate_next[port]--;
        fabric_entry.credit_void = 1;
        fabric_entry.ready = fabric_entry.ready + 8;
        route[destination].push_back(fabric_entry);
      end
    endfunction

    function void release_credit(fabric_cell_t fabric_entry);
      if (fabric_entry.source < 0 || fabric_entry.credit_void)
        return;
      occupancy[fabric_entry.source]--;
      pending_credits[fabric_entry.source]++;
    endfunction

    // a cell of the bench's own, for the fabric link of a port
    function void inject(int port, bit [63:0] header, bit [511:0] data, longint ready, int start_phase = -1,
                         int pause1 = 0, int pause2 = 0, int pause3 = 0, int beats = 4, bit first_flag = 1);
      fabric_cell_t fabric_entry;
      fabric_entry.header = header;
      fabric_entry.data = data;
      fabric_entry.ready = ready;
      fabric_entry.source = -1;
      fabric_entry.credit_void = 1;
      fabric_entry.start_phase = start_phase;
      fabric_entry.pause[0] = 0;
      fabric_entry.pause[1] = pause1;
      fabric_entry.pause[2] = pause2;
      fabric_entry.pause[3] = pause3;
      fabric_entry.beats = beats;
      fabric_entry.first_flag = first_flag;
      route[port].push_back(fabric_entry);
    endfunction

    // a chunk seen on ltx, checked against the model's playout in order
    function void egress_chunk(int port, bit ais, bit [5:0] channel, bit [511:0] data, longint time_ps);
      expected_chunk_t head;
      int position;
      if (port == trace_port)
        note($sformatf("port %0d ltx %s channel %0d", port, ais ? "AIS" : "data", channel));
      if (ais)
        ais_chunks[port]++;
      else
        data_chunks[port]++;
      if (!egress_resync[port] && core_cycle < egress_quiet_until[port]) begin
        if (ais)
          return;
        while (model.egress[port].expected.size() > 0 && model.egress[port].expected[0].ais)
          void'(model.egress[port].expected.pop_front());
      end
      if (egress_resync[port]) begin
        position = -1;
        if (!ais) begin
          for (int index = 0; index < model.egress[port].expected.size(); index++)
            if (position < 0 && !model.egress[port].expected[index].ais &&
                model.egress[port].expected[index].play_cycle >= egress_settle[port] &&
                model.egress[port].expected[index].data == data && model.egress[port].expected[index].channel == channel)
              position = index;
        end
        if (position < 0)
          return;
        for (int index = 0; index < position; index++)
          void'(model.egress[port].expected.pop_front());
        void'(model.egress[port].expected.pop_front());
        egress_resync[port] = 0;
        note($sformatf("port %0d egress back in step", port));
        return;
      end
      if (model.egress[port].expected.size() == 0) begin
        fail($sformatf("port %0d sent %s chunk on channel %0d that the model did not play", port, ais ? "an AIS" : "a data",
                       channel));
        return;
      end
      head = model.egress[port].expected.pop_front();
      if (in_window(head.slot)) begin
        if (ais)
          window_ais[port]++;
        else
          window_egress[port]++;
      end
      if (head.ais != ais || head.channel != channel || head.data != data)
        fail($sformatf("port %0d egress: got %s channel %0d %h, expected %s channel %0d %h (slot %0d)", port,
                       ais ? "AIS" : "data", channel, data[127:0], head.ais ? "AIS" : "data", head.channel,
                       head.data[127:0], head.slot));
    endfunction

    // playout that has not reached ltx in time
    function void egress_timeout(int port, longint cycle);
      if (egress_resync[port] || cycle < egress_quiet_until[port] || port_reset_held[port] || line_reset_held[port])
        return;
      if (model.egress[port].expected.size() > 0 && cycle - model.egress[port].expected[0].play_cycle > 600) begin
        fail($sformatf("port %0d: chunk played in slot %0d at cycle %0d never reached ltx", port,
                       model.egress[port].expected[0].slot, model.egress[port].expected[0].play_cycle));
        model.egress[port].expected.delete();
      end
    endfunction

    // egress checking restarts from the first data chunk played after settle, and AIS is not judged before quiet_end
    function void resync_egress(int port, longint settle, longint quiet_end = 0);
      egress_resync[port] = 1;
      egress_settle[port] = settle;
      egress_quiet_until[port] = quiet_end;
    endfunction

  endclass

  lupine_environment env;

endpackage


