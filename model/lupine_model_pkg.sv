package lupine_model_pkg;

  localparam int PORT_COUNT = 8;
  localparam int PHASE_COUNT = 128;
  localparam int ENTRY_COUNT = 32;
  localparam int CREDIT_LIMIT = 32;
  localparam int CHANNEL_LIMIT = 64;
  localparam int LOOKAHEAD = 13;
  localparam int OUTSTANDING_LIMIT = 6;
  localparam int LATE_GUARD = 4;
  localparam int LATE_GUARD_LAST = 3;
  localparam int DELAY_MIN = 4;
  localparam int DELAY_MAX = 31;
  localparam int DELAY_RESET = 16;
  localparam int WEIGHT_ONE = 1024;
  localparam int ACCUMULATOR_LIMIT = 2048;
  localparam int EGRESS_FIFO_CHUNKS = 8;
  localparam int QUIET_CYCLES = 32;
  localparam logic [31:0] ID_VALUE = 32'h4C53_0001;

  // register depth of the slot broadcast from the top's counter to the partitions' pins
  localparam int SLOT_VIEW_LAG = 2;

  // top registers
  localparam logic [11:0] TOP_ID = 12'h000;
  localparam logic [11:0] TOP_PORT_PROVISION = 12'h004;
  localparam logic [11:0] TOP_PORT_STATUS = 12'h008;
  localparam logic [11:0] TOP_PLAYOUT_DELAY = 12'h00C;
  localparam logic [11:0] TOP_SLOT_STATUS = 12'h010;
  localparam logic [11:0] TOP_SYNC_ERRORS = 12'h014;
  localparam logic [11:0] TOP_WRQ_OVERFLOW = 12'h020;

  // port registers
  localparam logic [11:0] PORT_ID = 12'h000;
  localparam logic [11:0] PORT_IMP_COUNT = 12'h004;
  localparam logic [11:0] PORT_LINK_STATUS = 12'h008;
  localparam logic [11:0] PORT_SKIPPED = 12'h010;
  localparam logic [11:0] PORT_NO_CREDIT = 12'h014;
  localparam logic [11:0] PORT_CREDIT_OVERFLOW = 12'h018;
  localparam logic [11:0] PORT_FRAMER_ERRORS = 12'h01C;
  localparam logic [11:0] PORT_FRAMING_ERRORS = 12'h020;
  localparam logic [11:0] PORT_DROP_LATE = 12'h024;
  localparam logic [11:0] PORT_DROP_EARLY = 12'h028;
  localparam logic [11:0] PORT_DROP_DUPLICATE = 12'h02C;
  localparam logic [11:0] PORT_DROP_CRC = 12'h030;
  localparam logic [11:0] PORT_DROP_MISDIRECTED = 12'h034;
  localparam logic [11:0] PORT_DROP_STALE = 12'h038;
  localparam logic [11:0] PORT_EG_OVERFLOW = 12'h03C;
  localparam logic [11:0] PORT_CONNECTION = 12'h200;
  localparam logic [11:0] PORT_CALENDAR = 12'h400;
  localparam logic [11:0] PORT_WEIGHT = 12'h600;
  localparam logic [11:0] PORT_CHANNEL_COUNTERS = 12'h800;

  localparam int PORT_COUNTER_COUNT = 12;
  localparam int CHANNEL_COUNTER_COUNT = 6;

  // port-wide counter indices, in register order from 0x010
  localparam int COUNT_SKIPPED = 0;
  localparam int COUNT_NO_CREDIT = 1;
  localparam int COUNT_CREDIT_OVERFLOW = 2;
  localparam int COUNT_FRAMER_ERRORS = 3;
  localparam int COUNT_FRAMING_ERRORS = 4;
  localparam int COUNT_DROP_LATE = 5;
  localparam int COUNT_DROP_EARLY = 6;
  localparam int COUNT_DROP_DUPLICATE = 7;
  localparam int COUNT_DROP_CRC = 8;
  localparam int COUNT_DROP_MISDIRECTED = 9;
  localparam int COUNT_DROP_STALE = 10;
  localparam int COUNT_EG_OVERFLOW = 11;

  // per-channel counter indices
  localparam int COUNT_TX_CHUNKS = 0;
  localparam int COUNT_TX_IDLE = 1;
  localparam int COUNT_TX_LATE = 2;
  localparam int COUNT_RX_PLAYED = 3;
  localparam int COUNT_RX_AIS = 4;
  localparam int COUNT_RX_DROPS = 5;

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  typedef enum int {
    ENTRY_FREE,
    ENTRY_RECEIVING,
    ENTRY_DATA,
    ENTRY_IDLE
  } entry_state_e;

  typedef enum int {
    CELL_ACCEPTED,
    CELL_LATE,
    CELL_EARLY,
    CELL_DUPLICATE,
    CELL_CRC,
    CELL_MISDIRECTED,
    CELL_ABANDONED
  } cell_outcome_e;

  typedef struct packed {
    logic [15:0] slot;
    logic idle;
    logic [6:0] destination;
    logic [6:0] source;
    logic [5:0] channel;
    logic [6:0] intermediate;
  } header_fields_t;

  typedef struct {
    bit ais;
    bit [5:0] channel;
    bit [511:0] data;
    bit [15:0] slot;
    longint play_cycle;
  } expected_chunk_t;

  function automatic logic [15:0] crc16(input logic [47:0] bits);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hFFFF;
    for (int i = 47; i >= 0; i--) begin
      feedback = crc[15] ^ bits[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [63:0] header_build(input header_fields_t fields);
    logic [15:0] word0;
    logic [15:0] word1;
    logic [15:0] word2;
    word0 = fields.slot;
    word1 = {fields.idle, fields.destination, 1'b0, fields.source};
    word2 = {fields.channel, 3'b000, fields.intermediate};
    return {crc16({word0, word1, word2}), word2, word1, word0};
  endfunction

  function automatic header_fields_t header_fields(input logic [63:0] header);
    header_fields_t fields;
    fields.slot = header[15:0];
    fields.idle = header[31];
    fields.destination = header[30:24];
    fields.source = header[22:16];
    fields.channel = header[47:42];
    fields.intermediate = header[38:32];
    return fields;
  endfunction

  // header bits that must be zero: beat 1 bit 7, beat 2 bits 9:7
  function automatic bit header_reserved_clear(input logic [63:0] header);
    return header[23] == 1'b0 && header[41:39] == 3'b000;
  endfunction

  // crc over {beat 0, beat 1, beat 2}, beat 0 first
  function automatic logic [15:0] header_crc(input logic [63:0] header);
    return crc16({header[15:0], header[31:16], header[47:32]});
  endfunction

  function automatic bit header_crc_good(input logic [63:0] header);
    return header_crc(header) == header[63:48];
  endfunction

  // chunk payload: every bit changes from chunk to chunk, the identity can be read back
  localparam logic [31:0] SERIAL_SPREAD = 32'h9E37_79B9;
  localparam logic [31:0] SERIAL_UNSPREAD = 32'h144C_BC89;
  localparam logic [31:0] BEAT_SPREAD = 32'h6C8E_9CF5;
  localparam logic [31:0] IDENTITY_SPREAD = 32'hB529_7A4D;

  function automatic logic [127:0] chunk_beat(input int port, input int channel, input int serial, input int beat);
    logic [31:0] identity;
    logic [31:0] spread;
    logic [31:0] mix;
    identity = {8'(port), 8'(channel), 8'(beat), 8'hA5};
    spread = 32'(serial) * SERIAL_SPREAD + 32'(beat) * BEAT_SPREAD;
    mix = 32'(serial) * 32'h85EB_CA6B ^ {identity[7:0], identity[31:8]} ^ spread;
    return {identity ^ (32'(serial) * IDENTITY_SPREAD), spread, mix, ~mix ^ {spread[15:0], spread[31:16]}};
  endfunction

  function automatic logic [511:0] chunk_data(input int port, input int channel, input int serial);
    logic [511:0] data;
    for (int beat = 0; beat < 4; beat++)
      data[beat * 128 +: 128] = chunk_beat(port, channel, serial, beat);
    return data;
  endfunction

  // identity of a chunk from its data; 0 when the data is no chunk of chunk_data
  function automatic bit chunk_identify(input logic [511:0] data, output int port, output int channel, output int serial);
    logic [127:0] first;
    logic [31:0] identity;
    first = data[127:0];
    serial = int'(first[95:64] * SERIAL_UNSPREAD);
    identity = first[127:96] ^ (32'(serial) * IDENTITY_SPREAD);
    port = int'(identity[31:24]);
    channel = int'(identity[23:16]);
    return identity[15:0] == 16'h00A5 && data == chunk_data(port, channel, serial);
  endfunction

  function automatic logic [511:0] ais_data();
    return {512{1'b1}};
  endfunction

  class lupine_counter;
    int unsigned value;
    longint times[$];
    int unsigned values[$];

    function new();
      value = 0;
    endfunction

    function void add(longint cycle, int unsigned amount = 1);
      value = value + amount;
      times.push_back(cycle);
      values.push_back(value);
      if (times.size() > 256) begin
        void'(times.pop_front());
        void'(values.pop_front());
      end
    endfunction

    function void clear(longint cycle);
      value = 0;
      times.delete();
      values.delete();
      times.push_back(cycle);
      values.push_back(0);
    endfunction

    function int unsigned value_at(longint cycle);
      for (int i = values.size() - 1; i >= 0; i--) begin
        if (times[i] <= cycle)
          return values[i];
      end
      return values.size() > 0 ? values[0] : value;
    endfunction

    // a read taken somewhere between two cycles
    function bit agrees(int unsigned read, longint from, longint to);
      return read >= value_at(from) && read <= value_at(to);
    endfunction
  endclass

  class lupine_port_counters;
    lupine_counter port[PORT_COUNTER_COUNT];
    lupine_counter channel[CHANNEL_LIMIT][CHANNEL_COUNTER_COUNT];

    function new();
      for (int index = 0; index < PORT_COUNTER_COUNT; index++)
        port[index] = new();
      for (int number = 0; number < CHANNEL_LIMIT; number++)
        for (int index = 0; index < CHANNEL_COUNTER_COUNT; index++)
          channel[number][index] = new();
    endfunction

    function void clear(longint cycle);
      for (int index = 0; index < PORT_COUNTER_COUNT; index++)
        port[index].clear(cycle);
      for (int number = 0; number < CHANNEL_LIMIT; number++)
        for (int index = 0; index < CHANNEL_COUNTER_COUNT; index++)
          channel[number][index].clear(cycle);
    endfunction
  endclass

  class lupine_slot_model;
    bit aligned;
    longint origin;
    lupine_counter sync_errors;

    function new();
      aligned = 0;
      origin = 0;
      sync_errors = new();
    endfunction

    function void reset(longint cycle);
      aligned = 0;
      sync_errors.clear(cycle);
    endfunction

    // {slot, phase} of the top's counter in a cycle, 18 bits
    function int unsigned count(longint cycle);
      longint elapsed;
      elapsed = cycle - origin;
      if (!aligned || elapsed < 0)
        return 0;
      return int'(elapsed % 262144);
    endfunction

    function bit [15:0] slot(longint cycle);
      return 16'(count(cycle) >> 2);
    endfunction

    function bit [1:0] phase(longint cycle);
      return 2'(count(cycle));
    endfunction

    // fab_sync on the pin in this cycle
    function void sync(longint cycle);
      if (!aligned) begin
        aligned = 1;
        origin = cycle + 1;
      end
      else if (count(cycle + 1) != 0) begin
        sync_errors.add(cycle);
      end
    endfunction

    // what a partition's slot pins show in a cycle
    function int unsigned partition_count(longint cycle);
      return count(cycle - SLOT_VIEW_LAG);
    endfunction

    function bit partition_aligned(longint cycle);
      return aligned && cycle - SLOT_VIEW_LAG >= origin;
    endfunction
  endclass

  class lupine_register_model;
    int channels;
    bit [7:0] provision;
    bit [7:0] active;
    bit [7:0] busy;
    bit [5:0] delay;
    bit [6:0] port_id[PORT_COUNT];
    bit [7:0] imp_count[PORT_COUNT];
    bit [31:0] connection[PORT_COUNT][PHASE_COUNT];
    bit [31:0] calendar[PORT_COUNT][PHASE_COUNT];
    bit [9:0] weight[PORT_COUNT][CHANNEL_LIMIT];

    function new();
      channels = 32;
      reset_core();
    endfunction

    function void reset_core();
      provision = 0;
      active = 0;
      busy = 0;
      delay = 6'(DELAY_RESET);
      for (int port = 0; port < PORT_COUNT; port++)
        reset_port(port);
    endfunction

    function void reset_port(int port);
      port_id[port] = 0;
      imp_count[port] = 1;
      for (int phase = 0; phase < PHASE_COUNT; phase++) begin
        connection[port][phase] = 0;
        calendar[port][phase] = 0;
      end
      for (int channel = 0; channel < CHANNEL_LIMIT; channel++)
        weight[port][channel] = 0;
    endfunction

    function bit [31:0] connection_value(bit active_bit, int channel, int destination);
      return {active_bit, 17'b0, 6'(channel), 1'b0, 7'(destination)};
    endfunction

    function bit [31:0] calendar_value(bit active_bit, int channel);
      return {active_bit, 25'b0, 6'(channel)};
    endfunction

    // port window of an address, -1 for the top, -2 outside every window
    function int window(bit [15:0] address);
      if (address[15:12] == 0)
        return -1;
      if (address[15:12] <= PORT_COUNT)
        return int'(address[15:12]) - 1;
      return -2;
    endfunction

    function bit top_defined(bit [11:0] offset);
      if (offset[1:0] != 0)
        return 0;
      if (offset == TOP_ID || offset == TOP_PORT_PROVISION || offset == TOP_PORT_STATUS)
        return 1;
      if (offset == TOP_PLAYOUT_DELAY || offset == TOP_SLOT_STATUS || offset == TOP_SYNC_ERRORS)
        return 1;
      return offset >= TOP_WRQ_OVERFLOW && offset < TOP_WRQ_OVERFLOW + 4 * PORT_COUNT;
    endfunction

    function bit top_writable(bit [11:0] offset);
      return offset == TOP_PORT_PROVISION || offset == TOP_PLAYOUT_DELAY;
    endfunction

    function bit port_defined(bit [11:0] offset);
      if (offset[1:0] != 0)
        return 0;
      if (offset == PORT_ID || offset == PORT_IMP_COUNT || offset == PORT_LINK_STATUS)
        return 1;
      if (offset >= PORT_SKIPPED && offset <= PORT_EG_OVERFLOW)
        return 1;
      if (offset >= PORT_CONNECTION && offset < PORT_CONNECTION + 4 * PHASE_COUNT)
        return 1;
      if (offset >= PORT_CALENDAR && offset < PORT_CALENDAR + 4 * PHASE_COUNT)
        return 1;
      if (offset >= PORT_WEIGHT && offset < PORT_WEIGHT + 4 * channels)
        return 1;
      if (offset >= PORT_CHANNEL_COUNTERS && offset < PORT_CHANNEL_COUNTERS + 32 * channels)
        return offset[4:0] < 5'(4 * CHANNEL_COUNTER_COUNT);
      return 0;
    endfunction

    function bit port_writable(bit [11:0] offset);
      if (offset == PORT_ID || offset == PORT_IMP_COUNT)
        return 1;
      return offset >= PORT_CONNECTION && offset < PORT_CHANNEL_COUNTERS;
    endfunction

    function bit port_value_legal(bit [11:0] offset, bit [31:0] data);
      if (offset == PORT_IMP_COUNT)
        return data[7:0] <= 128;
      if (offset >= PORT_CONNECTION && offset < PORT_CALENDAR)
        return !data[31] || int'(data[13:8]) < channels;
      if (offset >= PORT_CALENDAR && offset < PORT_WEIGHT)
        return !data[31] || int'(data[5:0]) < channels;
      return 1;
    endfunction

    function bit port_open(int port);
      return active[port] && !busy[port];
    endfunction

    // expected response of a write, and its effect on the stored values
    function bit [1:0] write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
      int port;
      bit [11:0] offset;
      port = window(address);
      offset = address[11:0];
      if (port == -2 || strobe != 4'hF)
        return RESPONSE_SLVERR;
      if (port == -1) begin
        if (!top_defined(offset) || !top_writable(offset))
          return RESPONSE_SLVERR;
        if (offset == TOP_PORT_PROVISION) begin
          if (((data[7:0] ^ provision) & busy) != 0)
            return RESPONSE_SLVERR;
          provision = data[7:0];
          return RESPONSE_OKAY;
        end
        if ((provision | active | busy) != 0)
          return RESPONSE_SLVERR;
        if (int'(data[5:0]) < DELAY_MIN || int'(data[5:0]) > DELAY_MAX)
          return RESPONSE_SLVERR;
        delay = data[5:0];
        return RESPONSE_OKAY;
      end
      if (!port_open(port) || !port_defined(offset) || !port_writable(offset) || !port_value_legal(offset, data))
        return RESPONSE_SLVERR;
      if (offset == PORT_ID)
        port_id[port] = data[6:0];
      else if (offset == PORT_IMP_COUNT)
        imp_count[port] = data[7:0];
      else if (offset < PORT_CALENDAR)
        connection[port][offset[8:2]] = connection_value(data[31], int'(data[13:8]), int'(data[6:0]));
      else if (offset < PORT_WEIGHT)
        calendar[port][offset[8:2]] = calendar_value(data[31], int'(data[5:0]));
      else
        weight[port][offset[7:2]] = data[9:0];
      return RESPONSE_OKAY;
    endfunction

    // expected response of a read; fixed is 1 when the value is known exactly
    function bit [1:0] read(bit [15:0] address, output bit [31:0] value, output bit fixed);
      int port;
      bit [11:0] offset;
      port = window(address);
      offset = address[11:0];
      value = 0;
      fixed = 0;
      if (port == -2)
        return RESPONSE_SLVERR;
      if (port == -1) begin
        if (!top_defined(offset))
          return RESPONSE_SLVERR;
        fixed = 1;
        if (offset == TOP_ID)
          value = ID_VALUE;
        else if (offset == TOP_PORT_PROVISION)
          value = {24'b0, provision};
        else if (offset == TOP_PLAYOUT_DELAY)
          value = {26'b0, delay};
        else
          fixed = 0;
        return RESPONSE_OKAY;
      end
      if (!port_open(port) || !port_defined(offset))
        return RESPONSE_SLVERR;
      fixed = 1;
      if (offset == PORT_ID)
        value = {25'b0, port_id[port]};
      else if (offset == PORT_IMP_COUNT)
        value = {24'b0, imp_count[port] == 0 ? 8'd1 : imp_count[port]};
      else if (offset >= PORT_CONNECTION && offset < PORT_CALENDAR)
        value = connection[port][offset[8:2]];
      else if (offset >= PORT_CALENDAR && offset < PORT_WEIGHT)
        value = calendar[port][offset[8:2]];
      else if (offset >= PORT_WEIGHT && offset < PORT_CHANNEL_COUNTERS)
        value = {22'b0, weight[port][offset[7:2]]};
      else
        fixed = 0;
      return RESPONSE_OKAY;
    endfunction
  endclass

  class lupine_ingress_model;
    int port;
    lupine_port_counters counters;
    bit [6:0] port_id;
    int imp_count;
    bit connection_active[PHASE_COUNT];
    bit [5:0] connection_channel[PHASE_COUNT];
    bit [6:0] connection_destination[PHASE_COUNT];
    bit previous_active[PHASE_COUNT];
    bit [5:0] previous_channel[PHASE_COUNT];
    bit [6:0] previous_destination[PHASE_COUNT];
    longint changed[PHASE_COUNT];
    bit started;
    bit [15:0] last_slot;
    int next_intermediate;
    int next_serial[CHANNEL_LIMIT];
    int lost_chunks;
    int missing_launches;
    string problem;

    function new(int port_index, lupine_port_counters port_counters);
      port = port_index;
      counters = port_counters;
      for (int channel = 0; channel < CHANNEL_LIMIT; channel++)
        next_serial[channel] = 0;
      lost_chunks = 0;
      missing_launches = 0;
      reset(0);
    endfunction

    // port reset: configuration back to its reset values
    function void reset(longint cycle);
      port_id = 0;
      imp_count = 1;
      for (int phase = 0; phase < PHASE_COUNT; phase++) begin
        connection_active[phase] = 0;
        connection_channel[phase] = 0;
        connection_destination[phase] = 0;
        previous_active[phase] = 0;
        previous_channel[phase] = 0;
        previous_destination[phase] = 0;
        changed[phase] = cycle;
      end
      started = 0;
      next_intermediate = 0;
    endfunction

    function void set_connection(longint cycle, int phase, bit active_bit, int channel, int destination);
      previous_active[phase] = connection_active[phase];
      previous_channel[phase] = connection_channel[phase];
      previous_destination[phase] = connection_destination[phase];
      connection_active[phase] = active_bit;
      connection_channel[phase] = 6'(channel);
      connection_destination[phase] = 7'(destination);
      changed[phase] = cycle;
    endfunction

    function void set_imp_count(int value);
      imp_count = value == 0 ? 1 : value;
      next_intermediate = 0;
    endfunction

    // the launch takes the entry read at its request decision, LA slots ahead
    function bit phase_settled(int phase, longint cycle);
      return cycle - changed[phase] > longint'(4 * (LOOKAHEAD + 4));
    endfunction

    function bit phase_may_launch(int phase, longint cycle);
      return connection_active[phase] || (!phase_settled(phase, cycle) && previous_active[phase]);
    endfunction

    // checks one launched cell, beat 0 on the pins in cycle; 0 with problem set on a mismatch
    function bit launch(longint cycle, int unsigned partition_count, logic [63:0] header, logic [511:0] data,
                        bit gap_allowed, output bit idle_cell, output int channel_out, output int serial_out);
      header_fields_t fields;
      int phase;
      int data_port;
      int data_channel;
      int data_serial;
      fields = header_fields(header);
      phase = int'(fields.slot[6:0]);
      idle_cell = fields.idle;
      channel_out = int'(fields.channel);
      serial_out = -1;
      problem = "";
      if (!header_crc_good(header)) begin
        problem = $sformatf("header crc %h, expected %h", header[63:48], header_crc(header));
        return 0;
      end
      if (!header_reserved_clear(header)) begin
        problem = $sformatf("reserved header bits set in %h", header);
        return 0;
      end
      if (partition_count != {14'b0, fields.slot, 2'b00}) begin
        problem = $sformatf("cell of slot %0d launched in slot %0d phase %0d", fields.slot, partition_count >> 2,
                            partition_count % 4);
        return 0;
      end
      if (!phase_may_launch(phase, cycle)) begin
        problem = $sformatf("launch in inactive phase %0d", phase);
        return 0;
      end
      if ((fields.channel != connection_channel[phase] || fields.destination != connection_destination[phase]) &&
          (phase_settled(phase, cycle) || fields.channel != previous_channel[phase] ||
           fields.destination != previous_destination[phase])) begin
        problem = $sformatf("phase %0d launched channel %0d to %0d, the table holds channel %0d to %0d", phase,
                            fields.channel, fields.destination, connection_channel[phase],
                            connection_destination[phase]);
        return 0;
      end
      if (fields.source != port_id) begin
        problem = $sformatf("source port %0d, PORT_ID is %0d", fields.source, port_id);
        return 0;
      end
      if (int'(fields.intermediate) != next_intermediate) begin
        problem = $sformatf("intermediate port %0d, expected %0d", fields.intermediate, next_intermediate);
        next_intermediate = (int'(fields.intermediate) + 1) % imp_count;
        return 0;
      end
      next_intermediate = (next_intermediate + 1) % imp_count;
      // a slot between two launches was owed a cell if its entry was active well before its request decision
      if (started) begin
        for (bit [15:0] skipped = last_slot + 16'd1; skipped != fields.slot; skipped++) begin
          if (connection_active[int'(skipped[6:0])] &&
              changed[int'(skipped[6:0])] < cycle - 4 * longint'(16'(fields.slot - skipped) + LOOKAHEAD + 4)) begin
            missing_launches++;
            counters.port[COUNT_NO_CREDIT].add(cycle);
          end
        end
      end
      started = 1;
      last_slot = fields.slot;
      if (fields.idle) begin
        if (data != 0) begin
          problem = "idle cell with data";
          return 0;
        end
        counters.channel[channel_out][COUNT_TX_IDLE].add(cycle);
        return 1;
      end
      if (!chunk_identify(data, data_port, data_channel, data_serial)) begin
        problem = $sformatf("data cell carries no chunk: %h", data[127:0]);
        return 0;
      end
      if (data_port != port || data_channel != channel_out) begin
        problem = $sformatf("chunk of port %0d channel %0d sent as channel %0d", data_port, data_channel, channel_out);
        return 0;
      end
      counters.channel[channel_out][COUNT_TX_CHUNKS].add(cycle);
      serial_out = data_serial;
      if (data_serial < next_serial[channel_out]) begin
        problem = $sformatf("chunk %0d of channel %0d again or out of order, expected %0d", data_serial, channel_out,
                            next_serial[channel_out]);
        return 0;
      end
      if (data_serial > next_serial[channel_out]) begin
        lost_chunks += data_serial - next_serial[channel_out];
        if (!gap_allowed) begin
          problem = $sformatf("chunks %0d to %0d of channel %0d lost", next_serial[channel_out], data_serial - 1,
                              channel_out);
          next_serial[channel_out] = data_serial + 1;
          return 0;
        end
      end
      next_serial[channel_out] = data_serial + 1;
      return 1;
    endfunction
  endclass

  class lupine_egress_model;
    int port;
    lupine_port_counters counters;
    bit enabled;
    bit [6:0] port_id;
    int delay;
    bit calendar_active[PHASE_COUNT];
    bit [5:0] calendar_channel[PHASE_COUNT];
    bit [9:0] weight[CHANNEL_LIMIT];
    int accumulator[CHANNEL_LIMIT];

    entry_state_e state[ENTRY_COUNT];
    bit [15:0] entry_slot[ENTRY_COUNT];
    bit [511:0] entry_data[ENTRY_COUNT];

    bit open;
    bit open_claimed;
    bit open_credited;
    int open_entry;
    int open_beats;
    bit [63:0] open_header;
    bit [511:0] open_data;
    cell_outcome_e open_outcome;

    bit trace;
    lupine_counter chunks;
    longint credits_due;
    longint credits_base;
    longint last_free;
    int outcomes[CELL_ABANDONED + 1];
    expected_chunk_t expected[$];

    function new(int port_index, lupine_port_counters port_counters);
      port = port_index;
      counters = port_counters;
      delay = DELAY_RESET;
      trace = 0;
      chunks = new();
      credits_due = 0;
      credits_base = 0;
      last_free = -1000;
      for (int index = 0; index <= CELL_ABANDONED; index++)
        outcomes[index] = 0;
      enabled = 0;
      reset(0);
    endfunction

    // port reset: configuration, entries, accumulators and the open cell
    function void reset(longint cycle);
      port_id = 0;
      for (int phase = 0; phase < PHASE_COUNT; phase++) begin
        calendar_active[phase] = 0;
        calendar_channel[phase] = 0;
      end
      for (int channel = 0; channel < CHANNEL_LIMIT; channel++)
        weight[channel] = 0;
      clear_state();
    endfunction

    function void clear_state();
      for (int channel = 0; channel < CHANNEL_LIMIT; channel++)
        accumulator[channel] = 0;
      for (int entry = 0; entry < ENTRY_COUNT; entry++) begin
        state[entry] = ENTRY_FREE;
        entry_slot[entry] = 0;
        entry_data[entry] = 0;
      end
      open = 0;
      open_claimed = 0;
      open_credited = 0;
      expected.delete();
    endfunction

    function void count(int index, longint cycle);
      counters.port[index].add(cycle);
    endfunction

    // link restart: the open cell is closed without a count, an entry it claimed is freed at its playout
    function void restart(longint cycle);
      open = 0;
      open_claimed = 0;
      open_credited = 0;
    endfunction

    function void count_channel(int channel, int index, longint cycle);
      counters.channel[channel][index].add(cycle);
    endfunction

    function void credit();
      credits_due++;
    endfunction

    // a dropped cell with a good crc counts for the calendar channel of its slot's phase
    function void drop_charge(bit [15:0] slot, longint cycle);
      int phase;
      phase = int'(slot[6:0]);
      if (calendar_active[phase])
        count_channel(int'(calendar_channel[phase]), COUNT_RX_DROPS, cycle);
    endfunction

    // 0 in the window, 1 late, 2 early, for the slot pins of a cycle
    function int window_check(bit [15:0] slot, longint cycle, lupine_slot_model slots, int guard);
      bit [15:0] play;
      bit [15:0] delta;
      play = 16'(slots.partition_count(cycle) >> 2) - 16'(delay);
      delta = slot - play;
      if (delta < 16'(guard) || delta >= 16'h8000)
        return 1;
      if (delta >= 16'(ENTRY_COUNT))
        return 2;
      return 0;
    endfunction

    function void abandon(longint cycle);
      if (open_claimed) begin
        state[open_entry] = ENTRY_FREE;
        credit();
        outcomes[CELL_ABANDONED]++;
      end
      count(COUNT_FRAMING_ERRORS, cycle);
      open = 0;
      open_claimed = 0;
    endfunction

    // one beat on the partition's frx pins in a cycle
    function void beat(longint cycle, bit first, bit [15:0] header_word, bit [127:0] data, lupine_slot_model slots);
      int position;
      int verdict;
      if (!enabled)
        return;
      if (trace)
        $display("port %0d beat at cycle %0d: first %0d header %h", port, cycle, first, header_word);
      if (first) begin
        if (open)
          abandon(cycle);
        open = 1;
        open_beats = 1;
        open_header = {48'b0, header_word};
        open_data = {384'b0, data};
        open_claimed = 0;
        open_credited = 0;
        open_outcome = CELL_ACCEPTED;
        verdict = window_check(header_word, cycle, slots, LATE_GUARD);
        if (verdict == 1)
          open_outcome = CELL_LATE;
        else if (verdict == 2)
          open_outcome = CELL_EARLY;
        else if (state[int'(header_word[4:0])] != ENTRY_FREE)
          open_outcome = CELL_DUPLICATE;
        if (open_outcome == CELL_ACCEPTED) begin
          open_entry = int'(header_word[4:0]);
          open_claimed = 1;
          state[open_entry] = ENTRY_RECEIVING;
          entry_slot[open_entry] = header_word;
          entry_data[open_entry] = 0;
          return;
        end
        credit();
        open_credited = 1;
        if (open_outcome == CELL_LATE)
          count(COUNT_DROP_LATE, cycle);
        else if (open_outcome == CELL_EARLY)
          count(COUNT_DROP_EARLY, cycle);
        else
          count(COUNT_DROP_DUPLICATE, cycle);
        return;
      end
      if (!open) begin
        count(COUNT_FRAMING_ERRORS, cycle);
        return;
      end
      position = open_beats;
      open_header[position * 16 +: 16] = header_word;
      open_data[position * 128 +: 128] = data;
      open_beats++;
      if (open_beats < 4)
        return;
      open = 0;
      if (open_credited) begin
        if (header_crc_good(open_header))
          drop_charge(open_header[15:0], cycle);
        outcomes[open_outcome]++;
        return;
      end
      if (!open_claimed) begin
        outcomes[CELL_LATE]++;
        return;
      end
      open_claimed = 0;
      if (!header_crc_good(open_header)) begin
        open_outcome = CELL_CRC;
        count(COUNT_DROP_CRC, cycle);
      end
      else if (open_header[30:24] != port_id) begin
        open_outcome = CELL_MISDIRECTED;
        count(COUNT_DROP_MISDIRECTED, cycle);
      end
      else if (window_check(open_header[15:0], cycle, slots, LATE_GUARD_LAST) == 1) begin
        open_outcome = CELL_LATE;
        count(COUNT_DROP_LATE, cycle);
      end
      outcomes[open_outcome]++;
      if (open_outcome != CELL_ACCEPTED) begin
        state[open_entry] = ENTRY_FREE;
        credit();
        if (open_outcome != CELL_CRC)
          drop_charge(open_header[15:0], cycle);
        return;
      end
      state[open_entry] = open_header[31] ? ENTRY_IDLE : ENTRY_DATA;
      entry_data[open_entry] = open_header[31] ? 512'b0 : open_data;
    endfunction

    // accumulator of a played active phase; returns 1 when a missing cell is owed AIS
    function bit pace(int channel, bit data_played, bit missing);
      bit owed;
      owed = 0;
      accumulator[channel] += int'(weight[channel]);
      if (data_played)
        accumulator[channel] -= WEIGHT_ONE;
      else if (missing && accumulator[channel] >= WEIGHT_ONE) begin
        accumulator[channel] -= WEIGHT_ONE;
        owed = 1;
      end
      if (accumulator[channel] > ACCUMULATOR_LIMIT)
        accumulator[channel] = ACCUMULATOR_LIMIT;
      if (accumulator[channel] < -ACCUMULATOR_LIMIT)
        accumulator[channel] = -ACCUMULATOR_LIMIT;
      return owed;
    endfunction

    function void emit(bit ais, int channel, bit [511:0] data, bit [15:0] slot, longint cycle);
      expected_chunk_t chunk;
      chunk.ais = ais;
      chunk.channel = 6'(channel);
      chunk.data = ais ? ais_data() : data;
      chunk.slot = slot;
      chunk.play_cycle = cycle;
      if (trace)
        $display("port %0d plays slot %0d %s channel %0d at cycle %0d", port, slot, ais ? "AIS" : "data", channel, cycle);
      chunks.add(cycle);
      expected.push_back(chunk);
      count_channel(channel, ais ? COUNT_RX_AIS : COUNT_RX_PLAYED, cycle);
    endfunction

    // playout decision of one slot
    function void play(bit [15:0] play_slot, longint cycle);
      int entry;
      int phase;
      int channel;
      bit active;
      bit occupied;
      bit current;
      bit missing;
      bit data_played;
      entry = int'(play_slot[4:0]);
      if (trace && state[entry] != ENTRY_FREE)
        $display("port %0d decides slot %0d: entry %0d state %0d slot %0d", port, play_slot, entry, state[entry],
                 entry_slot[entry]);
      phase = int'(play_slot[6:0]);
      active = calendar_active[phase];
      channel = int'(calendar_channel[phase]);
      occupied = state[entry] != ENTRY_FREE;
      current = occupied && entry_slot[entry] == play_slot;
      missing = 1;
      data_played = 0;
      if (occupied && !current) begin
        count(COUNT_DROP_STALE, cycle);
        if (state[entry] != ENTRY_RECEIVING)
          drop_charge(entry_slot[entry], cycle);
      end
      else if (current && state[entry] == ENTRY_RECEIVING) begin
        count(COUNT_DROP_LATE, cycle);
      end
      else if (current && !active) begin
        count(COUNT_DROP_MISDIRECTED, cycle);
      end
      else if (current) begin
        missing = 0;
        data_played = state[entry] == ENTRY_DATA;
      end
      if (occupied && state[entry] == ENTRY_RECEIVING && open && open_claimed && open_entry == entry)
        open_claimed = 0;
      if (active) begin
        if (pace(channel, data_played, missing))
          emit(1, channel, 0, play_slot, cycle);
        else if (data_played)
          emit(0, channel, entry_data[entry], play_slot, cycle);
      end
      if (occupied) begin
        state[entry] = ENTRY_FREE;
        last_free = cycle;
        credit();
      end
    endfunction

    // once per cycle, after the beats of the cycle
    function void tick(longint cycle, lupine_slot_model slots);
      int unsigned partition_count;
      if (!enabled || !slots.partition_aligned(cycle))
        return;
      partition_count = slots.partition_count(cycle);
      if (partition_count[1:0] != 0)
        return;
      play(16'(partition_count >> 2) - 16'(delay), cycle);
    endfunction

    function int free_entries();
      int result;
      result = 0;
      for (int entry = 0; entry < ENTRY_COUNT; entry++)
        if (state[entry] == ENTRY_FREE)
          result++;
      return result;
    endfunction
  endclass

  class lupine_model;
    lupine_slot_model slots;
    lupine_register_model registers;
    lupine_port_counters counters[PORT_COUNT];
    lupine_ingress_model ingress[PORT_COUNT];
    lupine_egress_model egress[PORT_COUNT];

    function new();
      slots = new();
      registers = new();
      for (int port = 0; port < PORT_COUNT; port++) begin
        counters[port] = new();
        ingress[port] = new(port, counters[port]);
        egress[port] = new(port, counters[port]);
      end
    endfunction

    function void reset_core(longint cycle);
      registers.reset_core();
      slots.reset(cycle);
      for (int port = 0; port < PORT_COUNT; port++)
        reset_port(port, cycle, 0);
    endfunction

    function void reset_port(int port, longint cycle, bit enable);
      registers.reset_port(port);
      counters[port].clear(cycle);
      ingress[port].reset(cycle);
      egress[port].reset(cycle);
      egress[port].enabled = enable;
      egress[port].delay = int'(registers.delay);
    endfunction

    // the model's side of a register write that was answered OKAY
    function void apply_write(longint cycle, bit [15:0] address, bit [31:0] data);
      int port;
      bit [11:0] offset;
      port = registers.window(address);
      offset = address[11:0];
      if (port == -1 && offset == TOP_PLAYOUT_DELAY) begin
        for (int index = 0; index < PORT_COUNT; index++)
          egress[index].delay = int'(data[5:0]);
      end
      if (port < 0)
        return;
      if (offset == PORT_ID) begin
        ingress[port].port_id = data[6:0];
        egress[port].port_id = data[6:0];
      end
      else if (offset == PORT_IMP_COUNT) begin
        ingress[port].set_imp_count(int'(data[7:0]));
      end
      else if (offset >= PORT_CONNECTION && offset < PORT_CALENDAR) begin
        ingress[port].set_connection(cycle, int'(offset[8:2]), data[31], int'(data[13:8]), int'(data[6:0]));
      end
      else if (offset >= PORT_CALENDAR && offset < PORT_WEIGHT) begin
        egress[port].calendar_active[offset[8:2]] = data[31];
        egress[port].calendar_channel[offset[8:2]] = data[5:0];
      end
      else if (offset >= PORT_WEIGHT && offset < PORT_CHANNEL_COUNTERS) begin
        egress[port].weight[offset[7:2]] = data[9:0];
      end
    endfunction

    // counter behind a port address; null where the model does not count (SKIPPED, TX_LATE)
    function lupine_counter port_counter(int port, bit [11:0] offset);
      int channel;
      int index;
      if (offset >= PORT_SKIPPED && offset <= PORT_EG_OVERFLOW) begin
        index = (int'(offset) - int'(PORT_SKIPPED)) / 4;
        return index == COUNT_SKIPPED ? null : counters[port].port[index];
      end
      if (offset < PORT_CHANNEL_COUNTERS)
        return null;
      channel = (int'(offset) - int'(PORT_CHANNEL_COUNTERS)) / 32;
      index = int'(offset[4:0]) / 4;
      return index == COUNT_TX_LATE ? null : counters[port].channel[channel][index];
    endfunction
  endclass

endpackage
