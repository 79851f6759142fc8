module lupine_port_tb;

  timeunit 1ps;
  timeprecision 1fs;

  import lupine_model_pkg::*;

  localparam realtime CORE_HALF = 444.45;
  localparam realtime LINE_HALF = 610.7;
  localparam longint CYCLE_LIMIT = 6000;
  localparam int DELAY = 8;
  localparam int IDENTITY = 9;
  localparam int SOURCE = 3;
  localparam int WRITE_LATENCY = 3;
  localparam int READ_LATENCY = 5;
  localparam int RESPONSE_LIMIT = 8;
  localparam int PLAYED_CHANNEL = 5;
  localparam int PLAYED_CELLS = 4;
  localparam int STALE_CELLS = 13;
  localparam int STALE_CHANNELS = 3;
  localparam int COUNT_SHIFT = 32;

  typedef struct packed {
    logic first;
    logic [15:0] header;
    logic [127:0] data;
  } beat_t;

  typedef struct packed {
    logic [1:0] position;
    logic [4:0] entry;
    logic [127:0] data;
  } word_t;

  typedef struct packed {
    logic [5:0] channel;
    logic [511:0] data;
  } chunk_t;

  logic core_clk;
  logic line_clk;
  logic scan_clk;
  logic core_rst_n;
  logic line_rst_n;
  logic scan_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  wire lrx_req;
  wire [5:0] lrx_req_chan;
  wire lrx_flush;
  logic lrx_flush_ack;
  logic lrx_valid;
  logic lrx_first;
  logic lrx_empty;
  logic [127:0] lrx_data;
  wire ltx_valid;
  wire ltx_first;
  wire [5:0] ltx_chan;
  wire ltx_ais;
  wire [127:0] ltx_data;

  wire ftx_valid;
  wire ftx_first;
  wire [127:0] ftx_data;
  wire [15:0] ftx_hdr;
  logic ftx_credit;
  logic ftx_up;
  logic frx_valid;
  logic frx_first;
  logic [127:0] frx_data;
  logic [15:0] frx_hdr;
  wire frx_credit;
  wire frx_up;

  wire wr_valid;
  wire [1:0] wr_pos;
  wire [4:0] wr_entry;
  wire [127:0] wr_data;
  wire rd_valid;
  wire [1:0] rd_pos;
  wire [4:0] rd_entry;
  logic [127:0] rd_data;

  logic csr_valid;
  logic csr_write;
  logic [11:0] csr_addr;
  logic [31:0] csr_wdata;
  wire csr_ready;
  wire [31:0] csr_rdata;
  wire csr_error;

  logic [15:0] slot_count;
  logic [1:0] slot_phase;
  logic slot_aligned;
  logic [5:0] slot_delay;

  lupine_port dut (
    .core_clk(core_clk),
    .line_clk(line_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .line_rst_n(line_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lrx_req(lrx_req),
    .lrx_req_chan(lrx_req_chan),
    .lrx_flush(lrx_flush),
    .lrx_flush_ack(lrx_flush_ack),
    .lrx_valid(lrx_valid),
    .lrx_first(lrx_first),
    .lrx_empty(lrx_empty),
    .lrx_data(lrx_data),
    .ltx_valid(ltx_valid),
    .ltx_first(ltx_first),
    .ltx_chan(ltx_chan),
    .ltx_ais(ltx_ais),
    .ltx_data(ltx_data),
    .ftx_valid(ftx_valid),
    .ftx_first(ftx_first),
    .ftx_data(ftx_data),
    .ftx_hdr(ftx_hdr),
    .ftx_credit(ftx_credit),
    .ftx_up(ftx_up),
    .frx_valid(frx_valid),
    .frx_first(frx_first),
    .frx_data(frx_data),
    .frx_hdr(frx_hdr),
    .frx_credit(frx_credit),
    .frx_up(frx_up),
    .wr_valid(wr_valid),
    .wr_pos(wr_pos),
    .wr_entry(wr_entry),
    .wr_data(wr_data),
    .rd_valid(rd_valid),
    .rd_pos(rd_pos),
    .rd_entry(rd_entry),
    .rd_data(rd_data),
    .csr_valid(csr_valid),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ready(csr_ready),
    .csr_rdata(csr_rdata),
    .csr_error(csr_error),
    .slot_count(slot_count),
    .slot_phase(slot_phase),
    .slot_aligned(slot_aligned),
    .slot_delay(slot_delay)
  );

  longint cycle = 0;
  int errors = 0;
  bit monitoring = 0;
  string test_name;

  // cycle of slot 0 phase 0, and the slot boundary from which the count is moved
  longint align_cycle = -1;
  longint shift_cycle = -1;

  beat_t beats [longint];
  word_t writes [longint];
  word_t reads [longint];
  word_t issued [longint];
  chunk_t chunks [$];
  logic [127:0] buffer [32][4];

  int credits = 0;
  int requests = 0;
  int responses = 0;
  int line_beat = 0;
  chunk_t line_chunk;

  function automatic void fail(string message);
    errors++;
    $display("[%0t] BENCH ERROR cycle %0d: %s", $time, cycle, message);
  endfunction

  // clocks
  initial begin
    core_clk = 0;
    forever begin
      #(CORE_HALF);
      cycle++;
      if (cycle > CYCLE_LIMIT) begin
        fail($sformatf("watchdog: still running after %0d cycles", CYCLE_LIMIT));
        $display("BENCH FAIL");
        $finish;
      end
      core_clk = 1;
      #(CORE_HALF);
      core_clk = 0;
    end
  end

  initial begin
    line_clk = 0;
    #(97.0);
    forever begin
      line_clk = 1;
      #(LINE_HALF);
      line_clk = 0;
      #(LINE_HALF);
    end
  end

  function automatic logic [127:0] beat_data(logic [15:0] slot, int beat, int serial);
    return {slot, 16'(beat), 32'hA5C3_0000 | 32'(serial), ~{16'd0, slot}, 32'(7 * beat + serial)};
  endfunction

  function automatic longint slot_start(int slot);
    return align_cycle + 4 * longint'(slot);
  endfunction

  // pins of the cycle under way, driven at its falling edge
  always @(negedge core_clk) begin
    longint since;
    if (align_cycle >= 0 && cycle >= align_cycle) begin
      since = cycle - align_cycle;
      slot_aligned = 1;
      slot_phase = 2'(since % 4);
      slot_count = 16'(since / 4 + (shift_cycle >= 0 && cycle >= shift_cycle ? COUNT_SHIFT : 0));
    end
    else begin
      slot_aligned = 0;
      slot_phase = 2'(cycle % 4);
      slot_count = 16'(cycle / 4);
    end

    if (beats.exists(cycle)) begin
      frx_valid = 1;
      frx_first = beats[cycle].first;
      frx_hdr = beats[cycle].header;
      frx_data = beats[cycle].data;
    end
    else begin
      frx_valid = 0;
      frx_first = 0;
      frx_hdr = 16'h0;
      frx_data = 128'h0;
    end

    if (issued.exists(cycle - READ_LATENCY))
      rd_data = buffer[issued[cycle - READ_LATENCY].entry][issued[cycle - READ_LATENCY].position];
    else
      rd_data = {4{32'hBAD0_0000 | 32'(cycle % 65536)}};
  end

  // outputs of the cycle that ends at this edge
  always @(posedge core_clk) begin
    longint seen;
    seen = cycle - 1;
    if (monitoring) begin
      // reorder buffer writes, exactly in cycle m + 3 for a beat on the frx pins in cycle m
      if (wr_valid === 1'b1) begin
        if (!writes.exists(seen))
          fail($sformatf("write of entry %0d position %0d that no stored beat asks for", wr_entry, wr_pos));
        else if (wr_pos !== writes[seen].position || wr_entry !== writes[seen].entry ||
                 wr_data !== writes[seen].data)
          fail($sformatf("write of entry %0d position %0d, expected entry %0d position %0d with its data", wr_entry,
                         wr_pos, writes[seen].entry, writes[seen].position));
        buffer[wr_entry][wr_pos] = wr_data;
      end
      else if (wr_valid !== 1'b0)
        fail("wr_valid is unknown");
      else if (writes.exists(seen))
        fail($sformatf("no write of entry %0d position %0d", writes[seen].entry, writes[seen].position));
      writes.delete(seen);

      // playout reads, exactly in cycles 4c + 4 + j
      if (rd_valid === 1'b1) begin
        if (!reads.exists(seen))
          fail($sformatf("read of entry %0d position %0d that no playout asks for", rd_entry, rd_pos));
        else if (rd_pos !== reads[seen].position || rd_entry !== reads[seen].entry)
          fail($sformatf("read of entry %0d position %0d, expected entry %0d position %0d", rd_entry, rd_pos,
                         reads[seen].entry, reads[seen].position));
        issued[seen] = '{position: rd_pos, entry: rd_entry, data: 128'h0};
      end
      else if (rd_valid !== 1'b0)
        fail("rd_valid is unknown");
      else if (reads.exists(seen))
        fail($sformatf("no read of entry %0d position %0d", reads[seen].entry, reads[seen].position));
      reads.delete(seen);

      if (frx_credit === 1'b1) begin
        credits++;
        if (frx_up !== 1'b1)
          fail("frx_credit while frx_up is low");
      end
      if (ftx_valid !== 1'b0)
        fail("ftx_valid with no active connection");
      if (lrx_req !== 1'b0)
        fail("lrx_req with no active connection");
      if (csr_ready === 1'b1)
        responses++;
    end
  end

  // the framer acknowledges every flush and sends nothing
  always @(negedge line_clk)
    lrx_flush_ack = lrx_flush === 1'b1;

  // egress chunks in playout order
  always @(posedge line_clk) begin
    chunk_t expected;
    if (monitoring) begin
      if (ltx_valid === 1'b1) begin
        if (ltx_first !== (line_beat == 0))
          fail($sformatf("ltx_first %b on beat %0d", ltx_first, line_beat));
        if (ltx_ais !== 1'b0)
          fail("AIS chunk where every owed chunk was stored");
        if (line_beat == 0)
          line_chunk.channel = ltx_chan;
        else if (ltx_chan !== line_chunk.channel)
          fail("ltx_chan changes inside a chunk");
        line_chunk.data[128 * line_beat +: 128] = ltx_data;
        line_beat++;
        if (line_beat == 4) begin
          line_beat = 0;
          if (chunks.size() == 0)
            fail($sformatf("chunk of channel %0d that no playout asks for", line_chunk.channel));
          else begin
            expected = chunks.pop_front();
            if (line_chunk !== expected)
              fail($sformatf("chunk of channel %0d with data %h, expected channel %0d with %h", line_chunk.channel,
                             line_chunk.data, expected.channel, expected.data));
          end
        end
      end
      else if (ltx_valid !== 1'b0)
        fail("ltx_valid is unknown");
      else if (line_beat != 0)
        fail($sformatf("chunk cut after %0d beats", line_beat));
    end
  end

  // configuration bus, driven at a falling edge
  task automatic csr_drive(bit write, logic [11:0] address, logic [31:0] data);
    csr_valid = 1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    requests++;
  endtask

  task automatic csr_collect(logic [11:0] address, output logic [31:0] value, output logic error);
    longint start;
    start = cycle;
    @(negedge core_clk);
    csr_valid = 0;
    value = 32'hx;
    error = 1'bx;
    forever begin
      @(posedge core_clk);
      if (csr_ready === 1'b1) begin
        value = csr_rdata;
        error = csr_error;
        break;
      end
      if (cycle - 1 >= start + RESPONSE_LIMIT) begin
        fail($sformatf("no csr_ready within %0d cycles for offset %h", RESPONSE_LIMIT, address));
        break;
      end
    end
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] value;
    logic error;
    @(negedge core_clk);
    csr_drive(1, address, data);
    csr_collect(address, value, error);
    if (error !== 1'b0 || value !== 32'h0)
      fail($sformatf("write of %h to offset %h answered %h, error %b", data, address, value, error));
  endtask

  task automatic register_check(logic [11:0] address, logic [31:0] expected);
    logic [31:0] value;
    logic error;
    @(negedge core_clk);
    csr_drive(0, address, 32'h0);
    csr_collect(address, value, error);
    if (error !== 1'b0 || value !== expected)
      fail($sformatf("offset %h reads %0d, error %b, expected %0d", address, value, error, expected));
  endtask

  function automatic logic [11:0] channel_counter(int channel, int index);
    return PORT_CHANNEL_COUNTERS + 12'(32 * channel + 4 * index);
  endfunction

  // a data cell with beat 0 on the frx pins in cycle start, and a pause before beat 2
  task automatic send_cell(logic [15:0] slot, int serial, longint start, int pause);
    header_fields_t fields;
    logic [63:0] header;
    logic [1:0] first_phase;
    longint at;
    fields.slot = slot;
    fields.idle = 0;
    fields.destination = 7'(IDENTITY);
    fields.source = 7'(SOURCE);
    fields.channel = 6'(serial % 16);
    fields.intermediate = 7'd1;
    header = header_build(fields);
    first_phase = 2'((start - align_cycle) % 4);
    at = start;
    for (int beat = 0; beat < 4; beat++) begin
      if (beat == 2)
        at += pause;
      beats[at] = '{first: beat == 0, header: header[16 * beat +: 16], data: beat_data(slot, beat, serial)};
      writes[at + WRITE_LATENCY] = '{position: first_phase + 2'(beat), entry: slot[4:0],
                                    data: beat_data(slot, beat, serial)};
      at++;
    end
  endtask

  // the playout of slot ps in slot c = ps + D reads position j in cycle 4c + 4 + j
  task automatic expect_playout(logic [15:0] slot, int serial, int channel);
    longint decision;
    chunk_t chunk;
    decision = slot_start(int'(slot) + DELAY);
    for (int position = 0; position < 4; position++)
      reads[decision + 4 + position] = '{position: 2'(position), entry: slot[4:0], data: 128'h0};
    chunk.channel = 6'(channel);
    for (int beat = 0; beat < 4; beat++)
      chunk.data[128 * beat +: 128] = beat_data(slot, beat, serial);
    chunks.push_back(chunk);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target)
      @(negedge core_clk);
  endtask

  // the count moves on by 32 slots at a slot boundary, so every stored entry meets its playout with another tag.
  // The top never moves an aligned count, and only this bench reaches the stale row of the playout decision
  task automatic test_stale();
    logic [15:0] slot;
    int played_start;
    int stale_start;
    int shift_slot;
    int stale_drops [STALE_CHANNELS];
    logic [31:0] value;
    logic error;

    core_rst_n = 0;
    line_rst_n = 0;
    repeat (24)
      @(negedge core_clk);
    line_rst_n = 1;
    repeat (8)
      @(negedge core_clk);

    // a write in the first cycle after the core reset
    core_rst_n = 1;
    monitoring = 1;
    csr_drive(1, PORT_ID, IDENTITY);
    csr_collect(PORT_ID, value, error);
    if (error !== 1'b0)
      fail("PORT_ID write in the first cycle after the reset refused");
    register_check(PORT_ID, IDENTITY);

    // cells of played_start and up, then of stale_start and up, arrive delta = 10 and 20 slots ahead of playout
    played_start = 12;
    stale_start = 40;
    shift_slot = stale_start + STALE_CELLS + 1;
    for (int index = 0; index < PLAYED_CELLS; index++)
      register_write(PORT_CALENDAR + 12'(4 * (played_start + 2 * index + 2)), {1'b1, 25'd0, 6'(PLAYED_CHANNEL)});
    for (int index = 0; index < STALE_CELLS; index++)
      register_write(PORT_CALENDAR + 12'(4 * (stale_start + index + 12)),
                     {1'b1, 25'd0, 6'(1 + index % STALE_CHANNELS)});

    while (frx_up !== 1'b1 && cycle < 400)
      @(negedge core_clk);
    if (frx_up !== 1'b1)
      fail("frx_up never rose after the reset");
    align_cycle = cycle + 4;
    shift_cycle = slot_start(shift_slot);

    // one cell per beat phase f, one of them with a pause inside
    for (int index = 0; index < PLAYED_CELLS; index++) begin
      slot = 16'(played_start + 2 * index - DELAY + 10);
      send_cell(slot, index, slot_start(played_start + 2 * index) + index, index == 1 ? 2 : 0);
      expect_playout(slot, index, PLAYED_CHANNEL);
    end

    for (int index = 0; index < STALE_CELLS; index++)
      send_cell(16'(stale_start + index - DELAY + 20), 100 + index, slot_start(stale_start + index), 0);
    for (int channel = 0; channel < STALE_CHANNELS; channel++)
      stale_drops[channel] = (STALE_CELLS + STALE_CHANNELS - 1 - channel) / STALE_CHANNELS;

    // the last stale entry is decided in slot stale_start + 12 + 20 + 32 of the moved count
    wait_until(slot_start(stale_start + STALE_CELLS + 20) + 200);
    if (chunks.size() != 0)
      fail($sformatf("%0d chunks never reached ltx", chunks.size()));
    if (reads.size() != 0 || writes.size() != 0)
      fail($sformatf("%0d reads and %0d writes never came", reads.size(), writes.size()));
    if (credits != PLAYED_CELLS + STALE_CELLS)
      fail($sformatf("%0d credits returned for %0d cells", credits, PLAYED_CELLS + STALE_CELLS));

    for (logic [11:0] offset = PORT_SKIPPED; offset <= PORT_EG_OVERFLOW; offset += 4)
      register_check(offset, offset == PORT_DROP_STALE ? STALE_CELLS : 0);
    register_check(channel_counter(PLAYED_CHANNEL, COUNT_RX_PLAYED), PLAYED_CELLS);
    register_check(channel_counter(PLAYED_CHANNEL, COUNT_RX_DROPS), 0);
    for (int channel = 0; channel < STALE_CHANNELS; channel++) begin
      register_check(channel_counter(1 + channel, COUNT_RX_PLAYED), 0);
      register_check(channel_counter(1 + channel, COUNT_RX_AIS), 0);
      register_check(channel_counter(1 + channel, COUNT_RX_DROPS), stale_drops[channel]);
    end

    // a counter at rest reads the same whatever the cycle of the request
    for (int parity = 0; parity < 2; parity++) begin
      do
        @(negedge core_clk);
      while (cycle % 2 != parity);
      csr_drive(0, PORT_DROP_STALE, 32'h0);
      csr_collect(PORT_DROP_STALE, value, error);
      if (error !== 1'b0 || value !== STALE_CELLS)
        fail($sformatf("DROP_STALE reads %0d at a request in cycle parity %0d, expected %0d", value, parity,
                       STALE_CELLS));
    end

    repeat (16)
      @(negedge core_clk);
    if (responses != requests)
      fail($sformatf("%0d csr_ready pulses for %0d requests", responses, requests));
  endtask

  initial begin
    core_rst_n = 0;
    line_rst_n = 0;
    scan_clk = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = 8'h0;
    lrx_flush_ack = 0;
    lrx_valid = 0;
    lrx_first = 0;
    lrx_empty = 0;
    lrx_data = 128'h0;
    ftx_credit = 0;
    ftx_up = 1;
    frx_valid = 0;
    frx_first = 0;
    frx_hdr = 16'h0;
    frx_data = 128'h0;
    rd_data = 128'h0;
    csr_valid = 0;
    csr_write = 0;
    csr_addr = 12'h0;
    csr_wdata = 32'h0;
    slot_count = 16'h0;
    slot_phase = 2'd0;
    slot_aligned = 0;
    slot_delay = 6'(DELAY);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "stale";
    case (test_name)
      "stale": test_stale();
      default: fail({"unknown test ", test_name});
    endcase
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
