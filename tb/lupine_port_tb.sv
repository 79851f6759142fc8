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
  localparam int CHANNELS = 16;
  localparam int CREDIT_RETURN = 6;
  localparam int HOLD_BOUND = 16;
  localparam int RESET_HOLD = 40;
  localparam int NEIGHBOUR_LEVEL = 40;
  // the playout decision of slot c frees its entry in cycle 4c + 2
  localparam int FREE_OFFSET = 2;
  localparam int KEPT_PHASE = 71;
  localparam int KEPT_CHANNEL = 1;
  localparam int KEPT_DESTINATION = 20;
  localparam int MOVED_CHANNEL = 5;
  localparam int MOVED_DESTINATION = 33;
  localparam int NEIGHBOUR_CHANNEL = 2;
  localparam int NEIGHBOUR_DESTINATION = 40;
  localparam int TRAFFIC_CHANNEL = 3;
  localparam int TRAFFIC_PHASES = 5;
  localparam int TRAFFIC_CELLS = 3;
  localparam realtime SLOT_PERIOD = 8 * CORE_HALF;
  localparam longint ANSWER_CYCLE_LIMIT = 9000;
  localparam int ANSWER_WARMUP = 100;
  localparam int ANSWER_GAP = 20;
  // A line negedge moves 108.6 ps further into the slot every three line cycles, so a negedge falls in each of these
  // steps of the slot within some 40 line cycles.
  localparam int ANSWER_RESETS = 32;
  // the core side's last launch decision before its own clear comes up to 8 core cycles after the line reset falls,
  // and its cell leaves 3 cycles later
  localparam int RESET_WINDOW = 12;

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

  typedef struct packed {
    logic empty;
    logic [5:0] channel;
    logic [511:0] data;
  } answer_t;

  typedef struct packed {
    logic active;
    logic [5:0] channel;
    logic [6:0] destination;
  } entry_t;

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
  longint cycle_limit = CYCLE_LIMIT;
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

  // launch checks: 0 no cell may leave, 1 cells follow the table read at each request decision, 2 cells counted,
  // 3 as 1 with each data cell the unlaunched chunk of a later request than the last
  int launch_mode = 0;
  bit data_required = 0;
  entry_t table_shadow [PHASE_COUNT];
  entry_t decided [longint];
  string slot_notes [longint];
  bit cell_open = 0;
  longint cell_start = 0;
  longint cell_slot = 0;
  entry_t cell_entry;
  logic [63:0] cell_header;
  logic [511:0] cell_data;
  int cells_launched = 0;
  int data_cells = 0;
  int idle_cells = 0;
  longint last_cell_cycle = -1;

  // round-robin of the intermediate port, and an IMP_COUNT write waiting for its csr_ready
  int round_robin = 0;
  int imp_count = 1;
  bit imp_pending = 0;
  int imp_new = 1;
  longint imp_ready_cycle = -1;

  // framer: answers every request at once, in order, three in four with an empty flag when empties are on
  bit framer_on = 0;
  bit framer_empties = 0;
  answer_t framer_queue [$];
  chunk_t framer_chunks [$];
  answer_t framer_current;
  bit framer_busy = 0;
  int framer_index = 0;
  int framer_serial = 0;
  bit requests_forbidden = 0;
  bit line_quiet = 0;
  bit line_low_required = 0;
  bit flush_required = 0;

  // data answers by serial: channel, and the slot that launched it or -1
  int answer_channels [int];
  longint answer_slots [int];
  int answer_floor = 0;
  longint line_fall_cycle = -1;
  int line_resets = 0;
  int window_cells = 0;

  // fabric neighbour: a credit back a few cycles after each cell, or none while it holds them
  bit fabric_returns = 0;
  bit credit_returns [longint];
  longint credit_pulse_cycle = -1;
  bit pulse_on_rise = 0;
  longint rise_pulse_cycle = -1;
  logic frx_up_before = 1'b0;
  logic frx_up_seen = 1'b0;
  longint frx_rises [$];
  longint frx_falls [$];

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
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: still running after %0d cycles", cycle_limit));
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

  // one serial in four answered with a chunk, its residue moving every 16 serials so that chunks reach every row
  function automatic bit answer_empty(int serial);
    return ((serial ^ (serial >> 4)) & 3) != 0;
  endfunction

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
      if (ftx_valid !== 1'b0 && launch_mode == 0)
        fail("ftx_valid with no active connection");
      if (lrx_req !== 1'b0 && !framer_on)
        fail("lrx_req with no active connection");
      if (csr_ready === 1'b1)
        responses++;
    end
  end

  // the framer acknowledges every flush, and answers requests only when switched on
  always @(negedge line_clk) begin
    lrx_flush_ack = lrx_flush === 1'b1;
    lrx_valid = 0;
    lrx_first = 0;
    lrx_empty = 0;
    lrx_data = 128'h0;
    if (framer_on && lrx_flush === 1'b0) begin
      if (!framer_busy && framer_queue.size() > 0) begin
        framer_current = framer_queue.pop_front();
        lrx_empty = framer_current.empty;
        framer_busy = !framer_current.empty;
        framer_index = 0;
      end
      if (framer_busy) begin
        lrx_valid = 1;
        lrx_first = framer_index == 0;
        lrx_data = framer_current.data[128 * framer_index +: 128];
        framer_index++;
        if (framer_index == 4)
          framer_busy = 0;
      end
    end
  end

  // framer requests, and the line pins while a reset is held
  always @(posedge line_clk) begin
    answer_t answer;
    if (lrx_flush === 1'b1) begin
      framer_queue.delete();
      framer_busy = 0;
    end
    else if (framer_on && lrx_req === 1'b1) begin
      answer.empty = framer_empties && answer_empty(framer_serial);
      answer.channel = lrx_req_chan;
      answer.data = answer.empty ? '0 : chunk_data(SOURCE, int'(lrx_req_chan), framer_serial);
      if (framer_empties && !answer.empty) begin
        answer_channels[framer_serial] = int'(lrx_req_chan);
        answer_slots[framer_serial] = -1;
      end
      framer_serial++;
      framer_queue.push_back(answer);
      if (!answer.empty)
        framer_chunks.push_back('{channel: answer.channel, data: answer.data});
    end
    if (requests_forbidden && lrx_req !== 1'b0)
      fail($sformatf("lrx_req %b for channel %0d after the table was cleared and every answer launched", lrx_req,
                     lrx_req_chan));
    if (line_quiet && (ltx_valid !== 1'b0 || ltx_first !== 1'b0))
      fail($sformatf("ltx_valid %b ltx_first %b channel %0d data %h after every owed chunk was played", ltx_valid,
                     ltx_first, ltx_chan, ltx_data));
    if (line_low_required && {lrx_req, ltx_valid, ltx_first} !== '0)
      fail($sformatf("line output not low in reset: lrx_req %b, ltx_valid %b, ltx_first %b", lrx_req, ltx_valid,
                     ltx_first));
    if (flush_required && lrx_flush !== 1'b1)
      fail($sformatf("lrx_flush %b while the line reset is held", lrx_flush));
  end

  // neighbour's credits, and the table entry that each request decision reads
  always @(negedge core_clk) begin
    longint since;
    ftx_credit = credit_returns.exists(cycle) || cycle == credit_pulse_cycle ||
                 (pulse_on_rise && frx_up === 1'b1 && frx_up_before !== 1'b1);
    if (pulse_on_rise && frx_up === 1'b1 && frx_up_before !== 1'b1) begin
      pulse_on_rise = 0;
      rise_pulse_cycle = cycle;
    end
    credit_returns.delete(cycle);
    frx_up_before = frx_up;
    if (align_cycle >= 0 && cycle >= align_cycle && (cycle - align_cycle) % 4 == 0) begin
      since = (cycle - align_cycle) / 4;
      decided[since + LOOKAHEAD] = table_shadow[(since + LOOKAHEAD) % PHASE_COUNT];
    end
  end

  function automatic string entry_text(entry_t entry);
    if (!entry.active)
      return "inactive";
    return $sformatf("active with channel %0d and destination %0d", entry.channel, entry.destination);
  endfunction

  function automatic string slot_text(longint slot);
    return $sformatf("launch slot %0d%s", slot, slot_notes.exists(slot) ? {" ", slot_notes[slot]} : "");
  endfunction

  // header, chunk and intermediate port of a finished cell
  function automatic void cell_finish();
    header_fields_t fields;
    chunk_t expected;
    int intermediate;
    fields = header_fields(cell_header);
    if (!header_crc_good(cell_header) || !header_reserved_clear(cell_header))
      fail($sformatf("%s: header %h with a bad CRC or reserved bits", slot_text(cell_slot), cell_header));
    if (fields.slot !== 16'(cell_slot))
      fail($sformatf("%s: header slot %0d", slot_text(cell_slot), fields.slot));
    if (fields.source !== 7'(IDENTITY))
      fail($sformatf("%s: source %0d, expected PORT_ID %0d", slot_text(cell_slot), fields.source, IDENTITY));
    if (fields.destination !== cell_entry.destination || fields.channel !== cell_entry.channel)
      fail($sformatf("%s: cell to destination %0d with channel %0d, but the entry read at the request decision was %s",
                     slot_text(cell_slot), fields.destination, fields.channel, entry_text(cell_entry)));

    intermediate = int'(fields.intermediate);
    if (imp_pending && imp_ready_cycle >= 0 &&
        (imp_ready_cycle < cell_start || (imp_ready_cycle == cell_start && intermediate == 0))) begin
      imp_pending = 0;
      imp_count = imp_new == 0 ? 1 : imp_new;
      round_robin = 0;
    end
    if (intermediate != round_robin)
      fail($sformatf("%s: intermediate port %0d, expected %0d of the round-robin over IMP_COUNT %0d%s",
                     slot_text(cell_slot), intermediate, round_robin, imp_count,
                     intermediate >= imp_count ? ", a port at or above the count" : ""));
    round_robin = (round_robin + 1) % imp_count;

    if (fields.idle) begin
      idle_cells++;
      if (cell_data !== '0)
        fail($sformatf("%s: idle cell with data", slot_text(cell_slot)));
      if (data_required)
        fail($sformatf("%s: idle cell, expected the data cell of the entry read at the request decision, %s",
                       slot_text(cell_slot), entry_text(cell_entry)));
    end
    else if (launch_mode == 3) begin
      data_cells++;
      answer_check(fields);
    end
    else begin
      data_cells++;
      if (framer_chunks.size() == 0)
        fail($sformatf("%s: data cell with no chunk answered", slot_text(cell_slot)));
      else begin
        expected = framer_chunks.pop_front();
        if (expected.channel !== cell_entry.channel)
          fail($sformatf("%s: the next answered chunk was requested for channel %0d, but the entry read at the request decision was %s",
                         slot_text(cell_slot), expected.channel, entry_text(cell_entry)));
        if (cell_data !== expected.data)
          fail($sformatf("%s: data cell whose data is not the next answered chunk (channel %0d)", slot_text(cell_slot),
                         expected.channel));
      end
    end
  endfunction

  // the chunk of a data cell is the data answer of a request for its channel, not launched before, in request order
  function automatic void answer_check(header_fields_t fields);
    int port;
    int channel;
    int serial;
    if (!chunk_identify(cell_data, port, channel, serial) || port != SOURCE) begin
      fail($sformatf("%s: data cell for channel %0d whose data is no chunk of the framer", slot_text(cell_slot),
                     fields.channel));
      return;
    end
    if (!answer_channels.exists(serial))
      fail($sformatf("%s: data cell for channel %0d with the chunk of serial %0d of channel %0d, never answered with data",
                     slot_text(cell_slot), fields.channel, serial, channel));
    else if (answer_slots[serial] >= 0)
      fail($sformatf("%s: data cell for channel %0d with the stale chunk of serial %0d of channel %0d, launched before in slot %0d",
                     slot_text(cell_slot), fields.channel, serial, channel, answer_slots[serial]));
    else if (serial < answer_floor)
      fail($sformatf("%s: data cell for channel %0d with the stale chunk of serial %0d of channel %0d, never launched, below serial %0d, the first that may still launch",
                     slot_text(cell_slot), fields.channel, serial, channel, answer_floor));
    else if (channel != int'(fields.channel) || answer_channels[serial] != channel)
      fail($sformatf("%s: data cell for channel %0d with the chunk of serial %0d, requested for channel %0d",
                     slot_text(cell_slot), fields.channel, serial, answer_channels[serial]));
    if (answer_channels.exists(serial)) begin
      answer_slots[serial] = cell_slot;
      if (serial + 1 > answer_floor)
        answer_floor = serial + 1;
    end
  endfunction

  // ftx beats of the cycle seen against the entry read at the request decision of that slot
  function automatic void launch_observe(longint seen);
    longint slot;
    int beat;
    entry_t entry;
    if (align_cycle < 0 || seen < align_cycle) begin
      if (ftx_valid !== 1'b0)
        fail("ftx_valid before the slot pins are aligned");
      return;
    end
    slot = (seen - align_cycle) / 4;
    beat = int'((seen - align_cycle) % 4);
    if (beat == 0) begin
      entry = decided.exists(slot) ? decided[slot] : '0;
      cell_open = 0;
      if (ftx_valid === 1'b1) begin
        if (!entry.active)
          fail($sformatf("%s: a cell, but the entry read at the request decision in slot %0d was inactive",
                         slot_text(slot), slot - LOOKAHEAD));
        if (ftx_first !== 1'b1)
          fail($sformatf("%s: beat 0 without ftx_first", slot_text(slot)));
        cell_open = 1;
        cell_start = seen;
        cell_slot = slot;
        cell_entry = entry;
        cell_header[15:0] = ftx_hdr;
        cell_data[127:0] = ftx_data;
      end
      else if (ftx_valid !== 1'b0)
        fail($sformatf("%s: ftx_valid is unknown", slot_text(slot)));
      else if (entry.active)
        fail($sformatf("%s: no cell, but the entry read at the request decision in slot %0d was %s", slot_text(slot),
                       slot - LOOKAHEAD, entry_text(entry)));
    end
    else if (cell_open) begin
      if (ftx_valid !== 1'b1 || ftx_first !== 1'b0) begin
        fail($sformatf("%s: beat %0d with ftx_valid %b ftx_first %b", slot_text(slot), beat, ftx_valid, ftx_first));
        cell_open = 0;
      end
      else begin
        cell_header[16 * beat +: 16] = ftx_hdr;
        cell_data[128 * beat +: 128] = ftx_data;
        if (beat == 3) begin
          cell_open = 0;
          cell_finish();
        end
      end
    end
    else if (ftx_valid !== 1'b0)
      fail($sformatf("%s: ftx beat %0d outside a cell", slot_text(slot), beat));
  endfunction

  always @(posedge core_clk) begin
    longint seen;
    seen = cycle - 1;
    if (ftx_valid === 1'b1 && ftx_first === 1'b1) begin
      cells_launched++;
      last_cell_cycle = seen;
      if (line_fall_cycle >= 0 && seen >= line_fall_cycle && seen <= line_fall_cycle + RESET_WINDOW)
        window_cells++;
      if (fabric_returns)
        credit_returns[seen + CREDIT_RETURN] = 1;
    end
    if (frx_up === 1'b1 && frx_up_seen !== 1'b1)
      frx_rises.push_back(seen);
    if (frx_up === 1'b0 && frx_up_seen === 1'b1)
      frx_falls.push_back(seen);
    frx_up_seen = frx_up;
    if (csr_ready === 1'b1 && imp_pending && imp_ready_cycle < 0)
      imp_ready_cycle = seen;
    if (launch_mode == 1 || launch_mode == 3)
      launch_observe(seen);
  end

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

  task automatic register_read(logic [11:0] address, output logic [31:0] value);
    logic error;
    @(negedge core_clk);
    csr_drive(0, address, 32'h0);
    csr_collect(address, value, error);
    if (error !== 1'b0)
      fail($sformatf("read of offset %h answered error %b", address, error));
  endtask

  function automatic longint slot_now();
    return (cycle - align_cycle) / 4;
  endfunction

  // a connection table write that meets no request decision of its phase
  task automatic table_write(int phase, bit active, int channel, int destination);
    entry_t entry;
    longint distance;
    if (align_cycle < 0)
      fail("table write before the slot pins are aligned");
    forever begin
      distance = ((longint'(phase) - LOOKAHEAD - slot_now()) % PHASE_COUNT + PHASE_COUNT) % PHASE_COUNT;
      if (cycle >= align_cycle && distance >= 4)
        break;
      @(negedge core_clk);
    end
    entry.active = active;
    entry.channel = 6'(channel);
    entry.destination = 7'(destination);
    register_write(PORT_CONNECTION + 12'(4 * phase), {entry.active, 17'd0, entry.channel, 1'b0, entry.destination});
    table_shadow[phase] = entry;
  endtask

  // every phase active, written in the order in which their decisions come
  task automatic table_fill();
    int first;
    int phase;
    first = int'((slot_now() + LOOKAHEAD + 5) % PHASE_COUNT);
    for (int index = 0; index < PHASE_COUNT; index++) begin
      phase = (first + index) % PHASE_COUNT;
      table_write(phase, 1, phase % CHANNELS, 16 + phase % 8);
    end
  endtask

  // both resets, a PORT_ID write, then both links up and the framer flush over
  task automatic bring_up(int delay_slots);
    slot_delay = 6'(delay_slots);
    core_rst_n = 0;
    line_rst_n = 0;
    repeat (24)
      @(negedge core_clk);
    line_rst_n = 1;
    repeat (8)
      @(negedge core_clk);
    core_rst_n = 1;
    monitoring = 1;
    register_write(PORT_ID, IDENTITY);
    while ((frx_up !== 1'b1 || lrx_flush !== 1'b0) && cycle < 400)
      @(negedge core_clk);
    if (frx_up !== 1'b1 || lrx_flush !== 1'b0)
      fail($sformatf("after the reset frx_up is %b and lrx_flush %b in cycle 400", frx_up, lrx_flush));
    align_cycle = cycle + 4;
    wait_until(align_cycle);
  endtask

  task automatic finish_checks();
    repeat (16)
      @(negedge core_clk);
    if (responses != requests)
      fail($sformatf("%0d csr_ready pulses for %0d requests", responses, requests));
  endtask

  // Phase 71 is written between the request decision of its launch slot L (slot L - 13) and slot L. Its
  // neighbours 70 and 72 stay active throughout.
  task automatic test_table_write();
    longint launch;
    bring_up(DELAY);
    framer_on = 1;
    fabric_returns = 1;
    launch_mode = 1;
    data_required = 1;
    table_write(KEPT_PHASE - 1, 1, NEIGHBOUR_CHANNEL, NEIGHBOUR_DESTINATION);
    table_write(KEPT_PHASE, 1, KEPT_CHANNEL, KEPT_DESTINATION);
    table_write(KEPT_PHASE + 1, 1, NEIGHBOUR_CHANNEL, NEIGHBOUR_DESTINATION);

    // written inactive in slot L - 12
    launch = KEPT_PHASE + PHASE_COUNT;
    slot_notes[launch] = "(entry written inactive in slot L - 12)";
    wait_until(slot_start(int'(launch) - 12));
    table_write(KEPT_PHASE, 0, KEPT_CHANNEL, KEPT_DESTINATION);
    wait_until(slot_start(int'(launch) + 1));
    table_write(KEPT_PHASE, 1, KEPT_CHANNEL, KEPT_DESTINATION);

    // written with another channel and destination in slot L - 5, which the next round launches
    launch += PHASE_COUNT;
    slot_notes[launch] = "(entry written with another channel and destination in slot L - 5)";
    wait_until(slot_start(int'(launch) - 5));
    table_write(KEPT_PHASE, 1, MOVED_CHANNEL, MOVED_DESTINATION);
    launch += PHASE_COUNT;
    wait_until(slot_start(int'(launch) + 1));
    table_write(KEPT_PHASE, 0, MOVED_CHANNEL, MOVED_DESTINATION);

    // inactive at the decision, written active in slot L - 10
    launch += PHASE_COUNT;
    slot_notes[launch] = "(entry inactive at the decision, written active in slot L - 10)";
    wait_until(slot_start(int'(launch) - 10));
    table_write(KEPT_PHASE, 1, KEPT_CHANNEL, KEPT_DESTINATION);
    launch += PHASE_COUNT;
    wait_until(slot_start(int'(launch) + 4));

    if (data_cells != 17 || framer_serial != 17 || framer_chunks.size() != 0)
      fail($sformatf("%0d data cells for %0d requests, %0d answered chunks not launched, expected 17", data_cells,
                     framer_serial, framer_chunks.size()));
    finish_checks();
  endtask

  // an IMP_COUNT write once the cell before the round-robin's value standing has been launched
  task automatic imp_count_write(int standing, int count);
    logic [31:0] value;
    logic error;
    longint limit;
    limit = cycle + 200;
    do
      @(negedge core_clk);
    while (!(round_robin == standing && last_cell_cycle == cycle - 4) && cycle < limit);
    if (cycle >= limit)
      fail($sformatf("the round-robin never stood at %0d", standing));
    imp_pending = 1;
    imp_new = count;
    imp_ready_cycle = -1;
    csr_drive(1, PORT_IMP_COUNT, 32'(count));
    csr_collect(PORT_IMP_COUNT, value, error);
    if (error !== 1'b0)
      fail($sformatf("IMP_COUNT write of %0d answered error %b", count, error));
    repeat (48)
      @(negedge core_clk);
    if (imp_pending)
      fail($sformatf("no cell launched after the IMP_COUNT write of %0d", count));
  endtask

  task automatic test_imp_count();
    bring_up(DELAY);
    register_write(PORT_IMP_COUNT, 7);
    imp_count = 7;
    framer_on = 1;
    fabric_returns = 1;
    launch_mode = 1;
    table_fill();
    wait_until(slot_start(int'(slot_now()) + 16));

    // a smaller count while the round-robin stands at 5, then the same count, a smaller one, 0 and a larger one
    imp_count_write(5, 5);
    imp_count_write(3, 5);
    imp_count_write(4, 3);
    imp_count_write(2, 0);
    imp_count_write(0, 7);
    if (data_cells == 0 || idle_cells == 0)
      fail($sformatf("%0d data cells and %0d idle cells, expected both", data_cells, idle_cells));
    finish_checks();
  endtask

  // one channel on five phases each way, then the table cleared and every chunk launched and played
  task automatic traffic_round();
    int first;
    int base;
    logic [15:0] slot;
    longint limit;
    first = int'((slot_now() + LOOKAHEAD + 6) % PHASE_COUNT);
    for (int index = 0; index < TRAFFIC_PHASES; index++)
      table_write((first + index) % PHASE_COUNT, 1, TRAFFIC_CHANNEL, NEIGHBOUR_DESTINATION);
    base = int'(slot_now()) + 8;
    for (int index = 0; index < TRAFFIC_CELLS; index++) begin
      slot = 16'(base + 2 * index + 2);
      register_write(PORT_CALENDAR + 12'(4 * (slot % PHASE_COUNT)), {1'b1, 25'd0, 6'(PLAYED_CHANNEL)});
      send_cell(slot, index, slot_start(base + 2 * index) + index, 0);
      expect_playout(slot, index, PLAYED_CHANNEL);
    end

    limit = cycle + 600;
    while ((framer_chunks.size() != 0 || chunks.size() != 0 || line_beat != 0 || framer_serial % TRAFFIC_PHASES != 0 ||
            framer_serial == 0) && cycle < limit)
      @(negedge core_clk);
    if (cycle >= limit)
      fail($sformatf("%0d chunks not launched and %0d not played", framer_chunks.size(), chunks.size()));
    for (int index = 0; index < TRAFFIC_PHASES; index++)
      table_write((first + index) % PHASE_COUNT, 0, TRAFFIC_CHANNEL, NEIGHBOUR_DESTINATION);
    for (int index = 0; index < TRAFFIC_CELLS; index++)
      register_write(PORT_CALENDAR + 12'(4 * ((base + 2 * index + 2) % PHASE_COUNT)), 32'h0);
    requests_forbidden = 1;
    line_quiet = 1;
  endtask

  // what the bench expects of the port's state after a port reset
  task automatic forget_port();
    longint slot;
    slot = slot_now();
    for (int phase = 0; phase < PHASE_COUNT; phase++)
      table_shadow[phase] = '0;
    foreach (decided[index])
      if (index > slot)
        decided[index] = '0;
    framer_chunks.delete();
    credit_returns.delete();
    round_robin = 0;
    imp_count = 1;
  endtask

  // one-bit core outputs low from the cycle after the fall of core_rst_n, the line strobes from HOLD_BOUND cycles on
  task automatic core_reset_checked(int hold);
    @(negedge core_clk);
    core_rst_n = 0;
    forget_port();
    for (int index = 1; index < hold; index++) begin
      @(negedge core_clk);
      if (index == HOLD_BOUND)
        line_low_required = 1;
      if ({frx_up, frx_credit, ftx_valid, ftx_first, wr_valid, rd_valid, csr_ready, csr_error} !== '0)
        fail($sformatf("core output not low %0d cycles into the core reset: frx_up %b frx_credit %b ftx_valid %b ftx_first %b wr_valid %b rd_valid %b csr_ready %b csr_error %b",
                       index, frx_up, frx_credit, ftx_valid, ftx_first, wr_valid, rd_valid, csr_ready, csr_error));
    end
    @(negedge core_clk);
    core_rst_n = 1;
    line_low_required = 0;
  endtask

  task automatic links_wait();
    longint limit;
    limit = cycle + 300;
    while ((frx_up !== 1'b1 || lrx_flush !== 1'b0) && cycle < limit)
      @(negedge core_clk);
    if (frx_up !== 1'b1 || lrx_flush !== 1'b0)
      fail($sformatf("frx_up %b and lrx_flush %b 300 cycles after a reset", frx_up, lrx_flush));
  endtask

  // line outputs low and the flush requested from HOLD_BOUND line cycles on
  task automatic line_reset_checked();
    line_rst_n = 0;
    line_fall_cycle = cycle;
    line_resets++;
    repeat (HOLD_BOUND)
      @(negedge line_clk);
    line_low_required = 1;
    flush_required = 1;
    repeat (RESET_HOLD - HOLD_BOUND)
      @(negedge line_clk);
    line_rst_n = 1;
    line_low_required = 0;
    flush_required = 0;
  endtask

  // A core reset, then a line reset, each after the table was cleared, every answer launched, every chunk played
  // and the port idle for some hundreds of cycles. No request is legitimate from then on, and no ltx beat.
  task automatic test_reset_quiet();
    bring_up(DELAY);
    framer_on = 1;
    fabric_returns = 1;
    launch_mode = 1;
    traffic_round();
    repeat (400)
      @(negedge core_clk);
    core_reset_checked(RESET_HOLD);
    links_wait();
    repeat (100)
      @(negedge core_clk);

    requests_forbidden = 0;
    line_quiet = 0;
    register_write(PORT_ID, IDENTITY);
    traffic_round();
    repeat (400)
      @(negedge core_clk);
    @(negedge line_clk);
    line_reset_checked();
    links_wait();
    repeat (200)
      @(negedge core_clk);
    if (reads.size() != 0 || writes.size() != 0 || chunks.size() != 0)
      fail($sformatf("%0d reads, %0d writes and %0d chunks never came", reads.size(), writes.size(), chunks.size()));
    finish_checks();
  endtask

  // a port reset of RESET_HOLD + 20 cycles, with the neighbour's receiver restarting on the fall of frx_up
  task automatic restart_reset(output longint fall);
    @(negedge core_clk);
    fall = cycle;
    core_rst_n = 0;
    forget_port();
    repeat (6)
      @(negedge core_clk);
    ftx_up = 0;
    repeat (NEIGHBOUR_LEVEL)
      @(negedge core_clk);
    ftx_up = 1;
    wait_until(fall + RESET_HOLD + 20);
    core_rst_n = 1;
  endtask

  function automatic longint rise_after(longint from);
    foreach (frx_rises[index])
      if (frx_rises[index] > from)
        return frx_rises[index];
    return -1;
  endfunction

  function automatic longint fall_after(longint from);
    foreach (frx_falls[index])
      if (frx_falls[index] > from)
        return frx_falls[index];
    return -1;
  endfunction

  // D = 31. A cell whose beat 3 is held back is open when the neighbour's receiver restarts, so its entry stays
  // receiving until its playout, the last event. Then a restart on ftx_up low two cycles before frx_up rises.
  task automatic test_link_restart();
    header_fields_t fields;
    logic [63:0] header;
    logic [15:0] slot;
    longint start;
    longint restart;
    longint free;
    longint rise;
    longint fall;
    longint reset_fall;
    longint offset;
    bring_up(DELAY_MAX);
    repeat (40)
      @(negedge core_clk);

    slot = 16'(slot_now() + 2);
    start = slot_start(int'(slot));
    fields.slot = slot;
    fields.idle = 0;
    fields.destination = 7'(IDENTITY);
    fields.source = 7'(SOURCE);
    fields.channel = 6'(PLAYED_CHANNEL);
    fields.intermediate = 7'd1;
    header = header_build(fields);
    for (int beat = 0; beat < 4; beat++) begin
      restart = beat < 3 ? start + beat : start + 26;
      beats[restart] = '{first: beat == 0, header: header[16 * beat +: 16], data: beat_data(slot, beat, 1)};
      if (beat < 3)
        writes[restart + WRITE_LATENCY] = '{position: 2'(beat), entry: slot[4:0], data: beat_data(slot, beat, 1)};
    end
    restart = start + 6;
    wait_until(restart);
    ftx_up = 0;
    wait_until(restart + 2);
    if (frx_up !== 1'b0)
      fail($sformatf("frx_up %b in cycle k + 2 = %0d after ftx_up fell in cycle k", frx_up, cycle));
    wait_until(restart + NEIGHBOUR_LEVEL);
    ftx_up = 1;

    free = slot_start(int'(slot) + DELAY_MAX) + FREE_OFFSET;
    wait_until(free + 160);
    rise = rise_after(restart);
    if (rise < 0)
      fail($sformatf("frx_up never rose again after the entry freed in cycle %0d", free));
    else if (rise < free + QUIET_CYCLES + 1)
      fail($sformatf("frx_up rose in cycle %0d, %0d cycles after the playout decision freed the entry of the abandoned cell in cycle %0d; it may rise only after 32 quiet cycles",
                     rise, rise - free, free));
    if (credits != 0)
      fail($sformatf("%0d credits for a cell abandoned and freed while frx_up was low", credits));

    // the first reset gives the rise cycle R that the second one meets with ftx_up low in R - 2
    restart_reset(reset_fall);
    wait_until(reset_fall + 200);
    rise = rise_after(reset_fall);
    if (rise < 0)
      fail("frx_up never rose after a port reset");
    offset = rise - reset_fall;
    restart_reset(reset_fall);
    restart = reset_fall + offset - 2;
    wait_until(restart);
    if (frx_up !== 1'b0)
      fail("frx_up rose earlier after the second of two equal port resets");
    ftx_up = 0;
    wait_until(restart + NEIGHBOUR_LEVEL);
    ftx_up = 1;
    wait_until(restart + 300);
    rise = rise_after(restart);
    if (rise < 0)
      fail($sformatf("frx_up never rose after the restart in cycle %0d", restart));
    else if (rise < restart + 35) begin
      if (rise != restart + 2)
        $display("[%0t] note: frx_up rose in cycle %0d, not k + 2 = %0d", $time, rise, restart + 2);
      fall = fall_after(rise);
      if (fall < 0 || fall > rise + 33)
        fail($sformatf("frx_up rose in cycle R = %0d after ftx_up fell in cycle k = %0d and is still high in cycle R + 33; it must be low again from R + 33 or not rise before k + 35",
                       rise, restart));
      else if (rise_after(fall) < 0)
        fail($sformatf("frx_up never rose again after the restart in cycle %0d", restart));
    end
    finish_checks();
  endtask

  task automatic overflow_check(logic [31:0] previous, string context_text);
    logic [31:0] value;
    repeat (8)
      @(negedge core_clk);
    register_read(PORT_CREDIT_OVERFLOW, value);
    if (value !== previous)
      fail($sformatf("%s: CREDIT_OVERFLOW went from %0d to %0d after one ftx_credit pulse in the load cycle", context_text,
                     previous, value));
  endtask

  // ftx_up low for NEIGHBOUR_LEVEL cycles, then high in cycle u with frx_up up, so the counter loads in u + 1
  task automatic reload_at_phase(int phase, output longint load);
    longint limit;
    ftx_up = 0;
    repeat (NEIGHBOUR_LEVEL)
      @(negedge core_clk);
    limit = cycle + 100;
    while ((frx_up !== 1'b1 || (cycle + 1 - align_cycle) % 4 != phase) && cycle < limit)
      @(negedge core_clk);
    if (frx_up !== 1'b1)
      fail("frx_up did not rise after a restart");
    load = cycle + 1;
    credit_pulse_cycle = load;
    ftx_up = 1;
    // read after the falling-edge drivers of this cycle have run
    @(negedge core_clk);
    #1;
    if (frx_up !== 1'b1 || ftx_credit !== 1'b1)
      fail($sformatf("frx_up %b, ftx_credit %b in the load cycle", frx_up, ftx_credit));
  endtask

  // The neighbour's receiver restarts and one ftx_credit pulse is on the pins in the load cycle.
  task automatic test_credit_load();
    logic [31:0] previous;
    logic [31:0] value;
    longint load;
    int launched;
    bring_up(DELAY);

    // idle link, ftx_up rising after frx_up
    register_read(PORT_CREDIT_OVERFLOW, previous);
    reload_at_phase(1, load);
    overflow_check(previous, $sformatf("idle link, load cycle %0d after ftx_up rose", load));
    register_read(PORT_LINK_STATUS, value);
    if (value[5:0] !== 6'd32)
      fail($sformatf("LINK_STATUS credits %0d after the load, expected 32", value[5:0]));

    // idle link, frx_up rising after ftx_up
    register_read(PORT_CREDIT_OVERFLOW, previous);
    ftx_up = 0;
    repeat (QUIET_CYCLES)
      @(negedge core_clk);
    ftx_up = 1;
    pulse_on_rise = 1;
    wait_until(cycle + 100);
    if (rise_pulse_cycle < 0)
      fail("frx_up did not rise after a restart");
    overflow_check(previous, $sformatf("idle link, load cycle %0d at the rise of frx_up", rise_pulse_cycle));
    register_read(PORT_LINK_STATUS, value);
    if (value[5:0] !== 6'd32)
      fail($sformatf("LINK_STATUS credits %0d after the load, expected 32", value[5:0]));

    // under traffic, the load cycle in each phase, and the neighbour then holds every credit
    framer_on = 1;
    fabric_returns = 1;
    launch_mode = 2;
    table_fill();
    wait_until(slot_start(int'(slot_now()) + 24));
    for (int phase = 0; phase < 4; phase++) begin
      register_read(PORT_CREDIT_OVERFLOW, previous);
      fabric_returns = 0;
      credit_returns.delete();
      reload_at_phase(phase, load);
      launched = cells_launched;
      wait_until(load + 4 * 48);
      launched = cells_launched - launched;
      if (launched > CREDIT_LIMIT)
        fail($sformatf("load cycle %0d in phase %0d: %0d cells launched on one load with one ftx_credit pulse in the load cycle, and no credit back",
                       load, phase, launched));
      else if (launched < CREDIT_LIMIT)
        fail($sformatf("load cycle %0d in phase %0d: %0d cells launched on one load of 32 credits with every phase active",
                       load, phase, launched));
      overflow_check(previous, $sformatf("traffic, load cycle %0d in phase %0d", load, phase));
    end
    finish_checks();
  endtask

  // the first line negedge whose time into the slot lies in the given step of ANSWER_RESETS steps
  task automatic line_edge_in_step(realtime slot_time, int step);
    realtime into;
    forever begin
      @(negedge line_clk);
      into = $realtime - slot_time;
      into = into - SLOT_PERIOD * $floor(into / SLOT_PERIOD);
      if (into >= step * SLOT_PERIOD / ANSWER_RESETS && into < (step + 1) * SLOT_PERIOD / ANSWER_RESETS)
        break;
    end
  endtask

  // Every phase active and three answers in four empty, so answer rows wait about ten slots for their launch. A line
  // reset falls in each step of the slot while rows are visible, and no cell may carry a chunk but its own answer.
  task automatic test_answer_reset();
    realtime slot_time;
    bring_up(DELAY);
    cycle_limit = ANSWER_CYCLE_LIMIT;
    framer_on = 1;
    framer_empties = 1;
    fabric_returns = 1;
    launch_mode = 3;
    table_fill();
    wait_until(slot_start(int'(slot_now()) + ANSWER_WARMUP));
    slot_time = $realtime;
    for (int step = 0; step < ANSWER_RESETS; step++) begin
      wait_until(slot_start(int'(slot_now()) + ANSWER_GAP));
      line_edge_in_step(slot_time, step);
      line_reset_checked();
      // both sides have cleared the answers of every earlier request by the time the reset ends
      answer_floor = framer_serial;
      links_wait();
    end
    wait_until(slot_start(int'(slot_now()) + 2 * LOOKAHEAD));
    $display("[%0t] %0d line resets, %0d cells within %0d cycles of their fall, %0d data cells, %0d idle cells", $time,
             line_resets, window_cells, RESET_WINDOW, data_cells, idle_cells);
    if (window_cells == 0)
      fail($sformatf("no cell left within %0d cycles of a line reset", RESET_WINDOW));
    if (data_cells == 0 || idle_cells == 0)
      fail($sformatf("%0d data cells and %0d idle cells, expected both", data_cells, idle_cells));
    finish_checks();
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
      "table_write": test_table_write();
      "imp_count": test_imp_count();
      "reset_quiet": test_reset_quiet();
      "link_restart": test_link_restart();
      "credit_load": test_credit_load();
      "answer_reset": test_answer_reset();
      default: fail({"unknown test ", test_name});
    endcase
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
