module lupine_tb;

  timeunit 1ps;
  timeprecision 1fs;

  import lupine_model_pkg::*;
  import lupine_bench_pkg::*;

  localparam realtime CORE_HALF = 444.45;
  localparam realtime CFG_HALF = 888.9;
  localparam realtime LINE_HALF = 610.7;
  localparam realtime SCAN_HALF = 5000.0;

  logic core_clk;
  logic cfg_clk;
  logic scan_clk;
  wire line_clk [8];
  bit scan_clock_on = 0;
  bit core_clocks_held = 0;
  bit line_clocks_held = 0;
  string test_name;
  longint cycle_limit;

  logic core_rst_n;
  logic cfg_rst_n;
  logic line_rst_n [8];
  logic fab_sync;
  logic scan_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  wire lrx_req [8];
  wire [5:0] lrx_req_chan [8];
  wire lrx_flush [8];
  wire lrx_flush_ack [8];
  wire lrx_valid [8];
  wire lrx_first [8];
  wire lrx_empty [8];
  wire [127:0] lrx_data [8];
  wire ltx_valid [8];
  wire ltx_first [8];
  wire [5:0] ltx_chan [8];
  wire ltx_ais [8];
  wire [127:0] ltx_data [8];
  wire ftx_valid [8];
  wire ftx_first [8];
  wire [127:0] ftx_data [8];
  wire [15:0] ftx_hdr [8];
  wire ftx_credit [8];
  wire ftx_up [8];
  wire frx_valid [8];
  wire frx_first [8];
  wire [127:0] frx_data [8];
  wire [15:0] frx_hdr [8];
  wire frx_credit [8];
  wire frx_up [8];

  wire axi_awvalid;
  wire axi_awready;
  wire [15:0] axi_awaddr;
  wire [2:0] axi_awprot;
  wire axi_wvalid;
  wire axi_wready;
  wire [31:0] axi_wdata;
  wire [3:0] axi_wstrb;
  wire axi_bvalid;
  wire axi_bready;
  wire [1:0] axi_bresp;
  wire axi_arvalid;
  wire axi_arready;
  wire [15:0] axi_araddr;
  wire [2:0] axi_arprot;
  wire axi_rvalid;
  wire axi_rready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  lupine_sar dut (
    .line_clk0(line_clk[0]),
    .line_rst_n0(line_rst_n[0]),
    .lrx0_req(lrx_req[0]),
    .lrx0_req_chan(lrx_req_chan[0]),
    .lrx0_flush(lrx_flush[0]),
    .lrx0_flush_ack(lrx_flush_ack[0]),
    .lrx0_valid(lrx_valid[0]),
    .lrx0_first(lrx_first[0]),
    .lrx0_empty(lrx_empty[0]),
    .lrx0_data(lrx_data[0]),
    .ltx0_valid(ltx_valid[0]),
    .ltx0_first(ltx_first[0]),
    .ltx0_chan(ltx_chan[0]),
    .ltx0_ais(ltx_ais[0]),
    .ltx0_data(ltx_data[0]),
    .fab_tx0_valid(ftx_valid[0]),
    .fab_tx0_first(ftx_first[0]),
    .fab_tx0_data(ftx_data[0]),
    .fab_tx0_hdr(ftx_hdr[0]),
    .fab_tx0_credit(ftx_credit[0]),
    .fab_tx0_up(ftx_up[0]),
    .fab_rx0_valid(frx_valid[0]),
    .fab_rx0_first(frx_first[0]),
    .fab_rx0_data(frx_data[0]),
    .fab_rx0_hdr(frx_hdr[0]),
    .fab_rx0_credit(frx_credit[0]),
    .fab_rx0_up(frx_up[0]),
    .line_clk1(line_clk[1]),
    .line_rst_n1(line_rst_n[1]),
    .lrx1_req(lrx_req[1]),
    .lrx1_req_chan(lrx_req_chan[1]),
    .lrx1_flush(lrx_flush[1]),
    .lrx1_flush_ack(lrx_flush_ack[1]),
    .lrx1_valid(lrx_valid[1]),
    .lrx1_first(lrx_first[1]),
    .lrx1_empty(lrx_empty[1]),
    .lrx1_data(lrx_data[1]),
    .ltx1_valid(ltx_valid[1]),
    .ltx1_first(ltx_first[1]),
    .ltx1_chan(ltx_chan[1]),
    .ltx1_ais(ltx_ais[1]),
    .ltx1_data(ltx_data[1]),
    .fab_tx1_valid(ftx_valid[1]),
    .fab_tx1_first(ftx_first[1]),
    .fab_tx1_data(ftx_data[1]),
    .fab_tx1_hdr(ftx_hdr[1]),
    .fab_tx1_credit(ftx_credit[1]),
    .fab_tx1_up(ftx_up[1]),
    .fab_rx1_valid(frx_valid[1]),
    .fab_rx1_first(frx_first[1]),
    .fab_rx1_data(frx_data[1]),
    .fab_rx1_hdr(frx_hdr[1]),
    .fab_rx1_credit(frx_credit[1]),
    .fab_rx1_up(frx_up[1]),
    .line_clk2(line_clk[2]),
    .line_rst_n2(line_rst_n[2]),
    .lrx2_req(lrx_req[2]),
    .lrx2_req_chan(lrx_req_chan[2]),
    .lrx2_flush(lrx_flush[2]),
    .lrx2_flush_ack(lrx_flush_ack[2]),
    .lrx2_valid(lrx_valid[2]),
    .lrx2_first(lrx_first[2]),
    .lrx2_empty(lrx_empty[2]),
    .lrx2_data(lrx_data[2]),
    .ltx2_valid(ltx_valid[2]),
    .ltx2_first(ltx_first[2]),
    .ltx2_chan(ltx_chan[2]),
    .ltx2_ais(ltx_ais[2]),
    .ltx2_data(ltx_data[2]),
    .fab_tx2_valid(ftx_valid[2]),
    .fab_tx2_first(ftx_first[2]),
    .fab_tx2_data(ftx_data[2]),
    .fab_tx2_hdr(ftx_hdr[2]),
    .fab_tx2_credit(ftx_credit[2]),
    .fab_tx2_up(ftx_up[2]),
    .fab_rx2_valid(frx_valid[2]),
    .fab_rx2_first(frx_first[2]),
    .fab_rx2_data(frx_data[2]),
    .fab_rx2_hdr(frx_hdr[2]),
    .fab_rx2_credit(frx_credit[2]),
    .fab_rx2_up(frx_up[2]),
    .line_clk3(line_clk[3]),
    .line_rst_n3(line_rst_n[3]),
    .lrx3_req(lrx_req[3]),
    .lrx3_req_chan(lrx_req_chan[3]),
    .lrx3_flush(lrx_flush[3]),
    .lrx3_flush_ack(lrx_flush_ack[3]),
    .lrx3_valid(lrx_valid[3]),
    .lrx3_first(lrx_first[3]),
    .lrx3_empty(lrx_empty[3]),
    .lrx3_data(lrx_data[3]),
    .ltx3_valid(ltx_valid[3]),
    .ltx3_first(ltx_first[3]),
    .ltx3_chan(ltx_chan[3]),
    .ltx3_ais(ltx_ais[3]),
    .ltx3_data(ltx_data[3]),
    .fab_tx3_valid(ftx_valid[3]),
    .fab_tx3_first(ftx_first[3]),
    .fab_tx3_data(ftx_data[3]),
    .fab_tx3_hdr(ftx_hdr[3]),
    .fab_tx3_credit(ftx_credit[3]),
    .fab_tx3_up(ftx_up[3]),
    .fab_rx3_valid(frx_valid[3]),
    .fab_rx3_first(frx_first[3]),
    .fab_rx3_data(frx_data[3]),
    .fab_rx3_hdr(frx_hdr[3]),
    .fab_rx3_credit(frx_credit[3]),
    .fab_rx3_up(frx_up[3]),
    .line_clk4(line_clk[4]),
    .line_rst_n4(line_rst_n[4]),
    .lrx4_req(lrx_req[4]),
    .lrx4_req_chan(lrx_req_chan[4]),
    .lrx4_flush(lrx_flush[4]),
    .lrx4_flush_ack(lrx_flush_ack[4]),
    .lrx4_valid(lrx_valid[4]),
    .lrx4_first(lrx_first[4]),
    .lrx4_empty(lrx_empty[4]),
    .lrx4_data(lrx_data[4]),
    .ltx4_valid(ltx_valid[4]),
    .ltx4_first(ltx_first[4]),
    .ltx4_chan(ltx_chan[4]),
    .ltx4_ais(ltx_ais[4]),
    .ltx4_data(ltx_data[4]),
    .fab_tx4_valid(ftx_valid[4]),
    .fab_tx4_first(ftx_first[4]),
    .fab_tx4_data(ftx_data[4]),
    .fab_tx4_hdr(ftx_hdr[4]),
    .fab_tx4_credit(ftx_credit[4]),
    .fab_tx4_up(ftx_up[4]),
    .fab_rx4_valid(frx_valid[4]),
    .fab_rx4_first(frx_first[4]),
    .fab_rx4_data(frx_data[4]),
    .fab_rx4_hdr(frx_hdr[4]),
    .fab_rx4_credit(frx_credit[4]),
    .fab_rx4_up(frx_up[4]),
    .line_clk5(line_clk[5]),
    .line_rst_n5(line_rst_n[5]),
    .lrx5_req(lrx_req[5]),
    .lrx5_req_chan(lrx_req_chan[5]),
    .lrx5_flush(lrx_flush[5]),
    .lrx5_flush_ack(lrx_flush_ack[5]),
    .lrx5_valid(lrx_valid[5]),
    .lrx5_first(lrx_first[5]),
    .lrx5_empty(lrx_empty[5]),
    .lrx5_data(lrx_data[5]),
    .ltx5_valid(ltx_valid[5]),
    .ltx5_first(ltx_first[5]),
    .ltx5_chan(ltx_chan[5]),
    .ltx5_ais(ltx_ais[5]),
    .ltx5_data(ltx_data[5]),
    .fab_tx5_valid(ftx_valid[5]),
    .fab_tx5_first(ftx_first[5]),
    .fab_tx5_data(ftx_data[5]),
    .fab_tx5_hdr(ftx_hdr[5]),
    .fab_tx5_credit(ftx_credit[5]),
    .fab_tx5_up(ftx_up[5]),
    .fab_rx5_valid(frx_valid[5]),
    .fab_rx5_first(frx_first[5]),
    .fab_rx5_data(frx_data[5]),
    .fab_rx5_hdr(frx_hdr[5]),
    .fab_rx5_credit(frx_credit[5]),
    .fab_rx5_up(frx_up[5]),
    .line_clk6(line_clk[6]),
    .line_rst_n6(line_rst_n[6]),
    .lrx6_req(lrx_req[6]),
    .lrx6_req_chan(lrx_req_chan[6]),
    .lrx6_flush(lrx_flush[6]),
    .lrx6_flush_ack(lrx_flush_ack[6]),
    .lrx6_valid(lrx_valid[6]),
    .lrx6_first(lrx_first[6]),
    .lrx6_empty(lrx_empty[6]),
    .lrx6_data(lrx_data[6]),
    .ltx6_valid(ltx_valid[6]),
    .ltx6_first(ltx_first[6]),
    .ltx6_chan(ltx_chan[6]),
    .ltx6_ais(ltx_ais[6]),
    .ltx6_data(ltx_data[6]),
    .fab_tx6_valid(ftx_valid[6]),
    .fab_tx6_first(ftx_first[6]),
    .fab_tx6_data(ftx_data[6]),
    .fab_tx6_hdr(ftx_hdr[6]),
    .fab_tx6_credit(ftx_credit[6]),
    .fab_tx6_up(ftx_up[6]),
    .fab_rx6_valid(frx_valid[6]),
    .fab_rx6_first(frx_first[6]),
    .fab_rx6_data(frx_data[6]),
    .fab_rx6_hdr(frx_hdr[6]),
    .fab_rx6_credit(frx_credit[6]),
    .fab_rx6_up(frx_up[6]),
    .line_clk7(line_clk[7]),
    .line_rst_n7(line_rst_n[7]),
    .lrx7_req(lrx_req[7]),
    .lrx7_req_chan(lrx_req_chan[7]),
    .lrx7_flush(lrx_flush[7]),
    .lrx7_flush_ack(lrx_flush_ack[7]),
    .lrx7_valid(lrx_valid[7]),
    .lrx7_first(lrx_first[7]),
    .lrx7_empty(lrx_empty[7]),
    .lrx7_data(lrx_data[7]),
    .ltx7_valid(ltx_valid[7]),
    .ltx7_first(ltx_first[7]),
    .ltx7_chan(ltx_chan[7]),
    .ltx7_ais(ltx_ais[7]),
    .ltx7_data(ltx_data[7]),
    .fab_tx7_valid(ftx_valid[7]),
    .fab_tx7_first(ftx_first[7]),
    .fab_tx7_data(ftx_data[7]),
    .fab_tx7_hdr(ftx_hdr[7]),
    .fab_tx7_credit(ftx_credit[7]),
    .fab_tx7_up(ftx_up[7]),
    .fab_rx7_valid(frx_valid[7]),
    .fab_rx7_first(frx_first[7]),
    .fab_rx7_data(frx_data[7]),
    .fab_rx7_hdr(frx_hdr[7]),
    .fab_rx7_credit(frx_credit[7]),
    .fab_rx7_up(frx_up[7]),
    .fab_sync(fab_sync),
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  // clocks
  initial begin
    core_clk = 0;
    forever begin
      #(CORE_HALF);
      if ($realtime > 1.5 * 2.0 * CORE_HALF * real'(cycle_limit)) begin
        $display("[%0t] BENCH ERROR watchdog: simulated time limit reached", $time);
        $display("BENCH FAIL");
        $error("watchdog");
        $finish;
      end
      if (core_clocks_held) begin
        #(CORE_HALF);
        continue;
      end
      // the count moves before the edge wakes anyone
      if (env != null) begin
        env.core_cycle++;
        if (env.core_cycle > cycle_limit) begin
          env.fail($sformatf("watchdog: test %s still running after %0d core cycles", env.test, cycle_limit));
          $display("BENCH FAIL");
          $finish;
        end
      end
      core_clk = 1;
      #(CORE_HALF);
      core_clk = 0;
    end
  end

  initial begin
    cfg_clk = 0;
    #(CORE_HALF);
    forever begin
      cfg_clk = !core_clocks_held;
      #(CFG_HALF);
      cfg_clk = 0;
      #(CFG_HALF);
    end
  end

  initial begin
    scan_clk = 0;
    forever begin
      #(SCAN_HALF);
      scan_clk = scan_clock_on ? ~scan_clk : 1'b0;
    end
  end

  genvar port_index;

  generate
    for (port_index = 0; port_index < 8; port_index++) begin : line
      logic clock;

      assign line_clk[port_index] = clock;

      // every line clock has its own phase against the core clock
      initial begin
        clock = 0;
        #(97.0 + 151.3 * port_index);
        forever begin
          clock = !line_clocks_held;
          #(LINE_HALF);
          clock = 0;
          #(LINE_HALF);
        end
      end

      lupine_framer #(
        .PORT(port_index)
      ) u_framer (
        .line_clk(line_clk[port_index]),
        .lrx_req(lrx_req[port_index]),
        .lrx_req_chan(lrx_req_chan[port_index]),
        .lrx_flush(lrx_flush[port_index]),
        .lrx_flush_ack(lrx_flush_ack[port_index]),
        .lrx_valid(lrx_valid[port_index]),
        .lrx_first(lrx_first[port_index]),
        .lrx_empty(lrx_empty[port_index]),
        .lrx_data(lrx_data[port_index]),
        .ltx_valid(ltx_valid[port_index]),
        .ltx_first(ltx_first[port_index]),
        .ltx_chan(ltx_chan[port_index]),
        .ltx_ais(ltx_ais[port_index]),
        .ltx_data(ltx_data[port_index])
      );
    end
  endgenerate

  lupine_fabric u_fabric (
    .core_clk(core_clk),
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
    .frx_up(frx_up)
  );

  lupine_axi_master u_axi (
    .cfg_clk(cfg_clk),
    .core_clk(core_clk),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  int imp_setting [8] = '{3, 1, 128, 7, 0, 12, 64, 5};

  // first reads of PORT_STATUS after a PORT_PROVISION write, one cfg cycle apart, enough to span a read's period
  localparam int STATUS_OFFSETS = 8;

  // removals of an idle port, each at another phase of its line clock against the core clock
  localparam int QUIET_ROUNDS = 8;

  function automatic logic [15:0] port_address(int port, logic [11:0] offset);
    return 16'((port + 1) * 4096) | 16'(offset);
  endfunction

  function automatic int port_identifier(int port);
    return 40 + port;
  endfunction

  function automatic bit phase_in_spread(int phase, int count, int offset);
    int position;
    position = (phase - offset + 128) % 128;
    return ((position + 1) * count) / 128 > (position * count) / 128;
  endfunction

  function automatic int weight_for(real gbps, int count);
    return int'($floor(1024.0 * gbps / (real'(count) * 1.125)));
  endfunction

  // chunks per line cycle in units of 2^-24 for a rate in Gb/s
  function automatic int rate_for(real gbps);
    return int'(gbps * 1.2214 / 512.0 * 16777216.0);
  endfunction

  // slot that the partitions play in the current cycle
  function automatic bit [15:0] play_slot_now();
    return 16'(env.model.slots.partition_count(env.core_cycle) >> 2) - 16'(env.model.registers.delay);
  endfunction

  // first slot from a given one whose phase is active in a port's egress calendar
  function automatic bit [15:0] active_slot(int port, bit [15:0] from);
    for (int step = 0; step < PHASE_COUNT; step++)
      if (env.model.egress[port].calendar_active[int'(from[6:0] + 7'(step))])
        return from + 16'(step);
    return from;
  endfunction

  // first top cycle in which the partitions show a slot, phase 0
  function automatic longint slot_cycle(bit [15:0] slot);
    return env.model.slots.origin + longint'(SLOT_VIEW_LAG) + 4 * longint'(slot);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // every access goes through the AXI agent's queue, so the bench holds one copy of the handshakes
  task automatic access(lupine_access request);
    env.axi_requests.push_back(request);
    while (!request.done)
      @(u_axi.finished);
  endtask

  task automatic register_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    lupine_access request;
    request = env.write_request(address, data, strobe);
    access(request);
    env.judge_write(request);
  endtask

  // a read whose value only the caller judges
  task automatic register_read_raw(logic [15:0] address, output logic [31:0] value);
    lupine_access request;
    request = env.read_request(address);
    access(request);
    if (request.response !== RESPONSE_OKAY)
      env.fail($sformatf("axi read %h: response %b", address, request.response));
    value = request.read_data;
  endtask

  task automatic register_read(logic [15:0] address, output logic [31:0] value);
    lupine_access request;
    request = env.read_request(address);
    access(request);
    env.judge_read(request);
    value = request.read_data;
  endtask


  function automatic logic [15:0] channel_counter(int port, int channel, int index);
    return port_address(port, PORT_CHANNEL_COUNTERS + 12'(32 * channel + 4 * index));
  endfunction

  task automatic reset_all();
    drive_point();
    core_rst_n = 0;
    cfg_rst_n = 0;
    env.core_reset_held = 1;
    env.cfg_reset_held = 1;
    for (int port = 0; port < PORT_COUNT; port++) begin
      line_rst_n[port] = 0;
      env.line_reset_held[port] = 1;
    end
    u_axi.abandon();
    cycles(40);
    env.outputs_judged = 1;
    @(posedge cfg_clk);
    drive_point();
    cfg_rst_n = 1;
    core_rst_n = 1;
    env.core_reset_held = 0;
    env.cfg_reset_held = 0;
    u_axi.resume();
    for (int port = 0; port < PORT_COUNT; port++) begin
      line_rst_n[port] = 1;
      env.line_reset_held[port] = 0;
    end
    env.model.reset_core(env.core_cycle);
    cycles(48);
  endtask

  // PORT_STATUS after a PORT_PROVISION write: a port being provisioned is busy until it is active and never both,
  // a port being removed is inactive at once, and the band gate is open while a port is busy or active
  function automatic void judge_sequence(logic [7:0] previous, logic [7:0] mask, logic [31:0] status,
                                         ref logic [7:0] risen, ref logic [7:0] settled);
    for (int port = 0; port < PORT_COUNT; port++) begin
      if (mask[port] && !previous[port]) begin
        if (status[port] && status[8 + port])
          env.fail($sformatf("PORT_STATUS %h: port %0d busy and active together while it is provisioned", status, port));
        else if (status[port])
          risen[port] = 1;
        else if (risen[port])
          env.fail($sformatf("PORT_STATUS %h: port %0d inactive again while it is provisioned", status, port));
        else if (!status[8 + port])
          env.fail($sformatf("PORT_STATUS %h: port %0d neither busy nor active while it is provisioned", status, port));
      end
      else if (!mask[port] && previous[port]) begin
        if (status[port])
          env.fail($sformatf("PORT_STATUS %h: port %0d still active after its removal was written", status, port));
        if (!status[8 + port])
          settled[port] = 1;
        else if (settled[port])
          env.fail($sformatf("PORT_STATUS %h: port %0d busy again after its removal ended", status, port));
      end
      else if (status[port] !== previous[port] || status[8 + port] !== 1'b0) begin
        env.fail($sformatf("PORT_STATUS %h: port %0d changed by a write that leaves it as it was", status, port));
      end
    end
    if (status[15:0] != 0 && status[16] !== 1'b1)
      env.fail($sformatf("PORT_STATUS %h: band gate closed while a port is busy or active", status));
    if (status[31:17] !== 0)
      env.fail($sformatf("PORT_STATUS %h: bits above 16 set", status));
  endfunction

  // a delay of 0 or more reads PORT_STATUS back to back from the write on, the first read that many cfg cycles
  // after the write response
  task automatic provision(logic [7:0] mask, int delay = -1);
    logic [31:0] status;
    logic [7:0] previous;
    logic [7:0] changed;
    logic [7:0] risen;
    logic [7:0] settled;
    lupine_access request;
    string offsets;
    int polls;
    previous = env.model.registers.active;
    changed = mask ^ previous;
    risen = 0;
    settled = 0;
    for (int port = 0; port < PORT_COUNT; port++)
      if (changed[port] && !mask[port])
        env.port_reset_held[port] = 1;
    request = env.write_request(TOP_PORT_PROVISION, mask, 4'hF);
    if (delay >= 0) begin
      request.read_address = TOP_PORT_STATUS;
      request.polls = 8;
      request.poll_delay = delay;
    end
    access(request);
    env.judge_write(request);
    for (int port = 0; port < PORT_COUNT; port++)
      if (changed[port])
        env.port_removed[port] = !mask[port];
    env.model.registers.busy = changed;
    offsets = "";
    foreach (request.poll_data[index]) begin
      if (request.poll_response[index] !== RESPONSE_OKAY)
        env.fail($sformatf("axi read of PORT_STATUS: response %b", request.poll_response[index]));
      judge_sequence(previous, mask, request.poll_data[index], risen, settled);
      offsets = {offsets, $sformatf(" %0d", request.poll_cycle[index] - u_axi.write_response_cycle)};
    end
    if (delay >= 0)
      env.note($sformatf("PORT_STATUS read back to back after writing %h, answered %s cycles after the write", mask,
                         offsets));
    polls = 0;
    do begin
      register_read_raw(TOP_PORT_STATUS, status);
      judge_sequence(previous, mask, status, risen, settled);
      polls++;
    end while ((status[7:0] !== mask || status[15:8] !== 0) && polls < 100);
    if (polls >= 100)
      env.fail($sformatf("provisioning %h not done: PORT_STATUS %h", mask, status));
    env.note($sformatf("ports %h provisioned at cycle %0d", mask, env.core_cycle));
    env.model.registers.busy = 0;
    env.model.registers.active = mask;
    for (int port = 0; port < PORT_COUNT; port++) begin
      if (changed[port])
        env.model.reset_port(port, env.core_cycle, mask[port]);
      env.port_reset_held[port] = !mask[port];
    end
  endtask

  // the DUT's gated clocks run after the bench's updates of an edge, so the bench drives its pins at falling edges
  task automatic drive_point();
    @(negedge core_clk);
  endtask

  task automatic align();
    drive_point();
    fab_sync = 1;
    env.model.slots.sync(env.core_cycle);
    for (int port = 0; port < PORT_COUNT; port++)
      env.framer_running[port] = 1;
    drive_point();
    fab_sync = 0;
  endtask

  task automatic configure_port(int port);
    register_write(port_address(port, PORT_ID), port_identifier(port));
    register_write(port_address(port, PORT_IMP_COUNT), imp_setting[port]);
  endtask

  // resets, provisioning and identities; line clocks are held while the tables are written
  // CHANNELS from the first channel whose counters are undefined; channel 15 always exists, 48 never
  task automatic learn_channels(int port);
    lupine_access request;
    int low;
    int high;
    low = 15;
    high = 48;
    while (high - low > 1) begin
      request = env.read_request(channel_counter(port, (low + high) / 2, COUNT_TX_CHUNKS));
      access(request);
      if (request.response == RESPONSE_OKAY)
        low = (low + high) / 2;
      else
        high = (low + high) / 2;
    end
    env.model.registers.channels = high;
    env.note($sformatf("CHANNELS reads as %0d", high));
  endtask

  task automatic bring_up(logic [7:0] mask, int delay);
    reset_all();
    for (int port = 0; port < PORT_COUNT; port++)
      env.tx_up[port] = 1;
    cycles(8);
    line_clocks_held = 1;
    if (delay != DELAY_RESET)
      register_write(TOP_PLAYOUT_DELAY, delay);
    provision(mask);
    for (int port = 0; port < PORT_COUNT; port++)
      if (mask[port] && (mask & ((8'd1 << port) - 8'd1)) == 0)
        learn_channels(port);
    for (int port = 0; port < PORT_COUNT; port++)
      if (mask[port])
        configure_port(port);
  endtask

  task automatic start_traffic();
    line_clocks_held = 0;
    cycles(64);
    align();
  endtask

  task automatic connect_ingress(int source, int channel, int destination, int count, int offset, real gbps);
    for (int phase = 0; phase < PHASE_COUNT; phase++)
      if (phase_in_spread(phase, count, offset))
        register_write(port_address(source, PORT_CONNECTION + 12'(4 * phase)),
                       env.model.registers.connection_value(1, channel, port_identifier(destination)));
    env.framer_channel(source, channel, gbps > 104.0 ? RATE_ODU4 : rate_for(gbps));
  endtask

  // weight first: a weight written while the channel plays takes effect at an unknown playout
  task automatic connect_egress(int destination, int channel, int count, int offset, real gbps);
    register_write(port_address(destination, PORT_WEIGHT + 12'(4 * channel)), weight_for(gbps, count));
    for (int phase = 0; phase < PHASE_COUNT; phase++)
      if (phase_in_spread(phase, count, offset))
        register_write(port_address(destination, PORT_CALENDAR + 12'(4 * phase)),
                       env.model.registers.calendar_value(1, channel));
  endtask

  // every channel of a port on its egress calendar, phase after phase, each with the same AIS weight
  task automatic connect_egress_channels(int destination, int count, int weight);
    int channel;
    for (channel = 0; channel < env.model.registers.channels; channel++)
      register_write(port_address(destination, PORT_WEIGHT + 12'(4 * channel)), weight);
    channel = 0;
    for (int phase = 0; phase < PHASE_COUNT; phase++)
      if (phase_in_spread(phase, count, 0)) begin
        register_write(port_address(destination, PORT_CALENDAR + 12'(4 * phase)),
                       env.model.registers.calendar_value(1, channel));
        channel = (channel + 1) % env.model.registers.channels;
      end
  endtask

  // the receive counters of every channel
  task automatic check_receive_counters(int port);
    logic [31:0] value;
    for (int channel = 0; channel < env.model.registers.channels; channel++)
      for (int counter = COUNT_RX_PLAYED; counter <= COUNT_RX_DROPS; counter++)
        register_read(channel_counter(port, channel, counter), value);
  endtask

  // a channel from source to destination on the same phases at both ends
  task automatic connect(int source, int channel_in, int destination, int channel_out, int count, int offset,
                         real gbps);
    connect_ingress(source, channel_in, destination, count, offset, gbps);
    connect_egress(destination, channel_out, count, offset, gbps);
  endtask

  task automatic disconnect_ingress(int source, int count, int offset);
    for (int phase = 0; phase < PHASE_COUNT; phase++)
      if (phase_in_spread(phase, count, offset))
        register_write(port_address(source, PORT_CONNECTION + 12'(4 * phase)), 0);
  endtask

  task automatic disconnect_egress(int destination, int count, int offset);
    for (int phase = 0; phase < PHASE_COUNT; phase++)
      if (phase_in_spread(phase, count, offset))
        register_write(port_address(destination, PORT_CALENDAR + 12'(4 * phase)), 0);
  endtask

  task automatic check_counters(int port, logic [11:0] offsets [$]);
    logic [31:0] value;
    foreach (offsets[index])
      register_read(port_address(port, offsets[index]), value);
  endtask

  // every counter that the model keeps, port-wide and of some channels
  task automatic check_port_counters(int port, int channels [$]);
    logic [31:0] value;
    for (logic [11:0] offset = PORT_NO_CREDIT; offset <= PORT_EG_OVERFLOW; offset += 4)
      register_read(port_address(port, offset), value);
    foreach (channels[index])
      for (int counter = 0; counter < CHANNEL_COUNTER_COUNT; counter++)
        if (counter != COUNT_TX_LATE)
          register_read(channel_counter(port, channels[index], counter), value);
  endtask

  task automatic check_clean_top();
    logic [31:0] value;
    register_read(TOP_PORT_STATUS, value);
    register_read(TOP_SYNC_ERRORS, value);
    for (int port = 0; port < PORT_COUNT; port++)
      register_read(TOP_WRQ_OVERFLOW + 12'(4 * port), value);
  endtask

  // SKIPPED lies between launches and requests, give or take the lookahead in flight
  task automatic check_skipped(int port);
    logic [31:0] value;
    longint launched;
    longint requested;
    register_read_raw(port_address(port, PORT_SKIPPED), value);
    launched = env.launches[port];
    requested = env.framer_requests[port];
    if (longint'(value) > launched - requested + 2 * LOOKAHEAD || longint'(value) + 2 * LOOKAHEAD < launched - requested)
      env.fail($sformatf("port %0d SKIPPED %0d, with %0d launches and %0d requests", port, value, launched, requested));
  endtask

  // every link back at 32 credits once nothing is in flight
  task automatic check_idle_credits(logic [7:0] mask);
    logic [31:0] value;
    for (int port = 0; port < PORT_COUNT; port++) begin
      if (!mask[port])
        continue;
      register_read(port_address(port, PORT_LINK_STATUS), value);
      if (value[5:0] != CREDIT_LIMIT)
        env.fail($sformatf("port %0d: %0d ftx credits at idle, expected 32", port, value[5:0]));
      if (env.receive_credits[port] != CREDIT_LIMIT)
        env.fail($sformatf("port %0d: the fabric holds %0d frx credits at idle, expected 32", port,
                           env.receive_credits[port]));
      if (env.model.egress[port].free_entries() != ENTRY_COUNT)
        env.fail($sformatf("port %0d: the model still holds %0d entries", port,
                           ENTRY_COUNT - env.model.egress[port].free_entries()));
      if (env.credits_returned[port] - env.credits_base[port] !=
          env.model.egress[port].credits_due - env.model.egress[port].credits_base)
        env.fail($sformatf("port %0d returned %0d credits since its link came up, the model %0d", port,
                           env.credits_returned[port] - env.credits_base[port],
                           env.model.egress[port].credits_due - env.model.egress[port].credits_base));
    end
  endtask

  // the egress streams of the model must all have reached ltx
  task automatic check_drained(logic [7:0] mask);
    for (int port = 0; port < PORT_COUNT; port++) begin
      if (!mask[port])
        continue;
      if (env.egress_resync[port])
        env.fail($sformatf("port %0d: egress never came back in step", port));
      else if (env.model.egress[port].expected.size() > 0 &&
               env.model.egress[port].expected[0].play_cycle < env.core_cycle - 200)
        env.fail($sformatf("port %0d: the chunk played in slot %0d never reached ltx", port,
                           env.model.egress[port].expected[0].slot));
    end
  endtask

  function automatic bit [63:0] cell_header(bit [15:0] slot, bit idle, int destination, int channel);
    header_fields_t fields;
    fields.slot = slot;
    fields.idle = idle;
    fields.destination = 7'(destination);
    fields.source = 7'd99;
    fields.channel = 6'(channel);
    fields.intermediate = 7'(slot % 5);
    return header_build(fields);
  endfunction

  task automatic report_figure(int slots);
    real lowest;
    real seconds;
    real ingress_rate;
    real egress_rate;
    lowest = 1.0e9;
    seconds = real'(slots) * 4.0 * 2.0 * CORE_HALF * 1.0e-12;
    for (int port = 0; port < PORT_COUNT; port++) begin
      ingress_rate = real'(env.window_ingress[port]) * 512.0 / seconds * 1.0e-9;
      egress_rate = real'(env.window_egress[port]) * 512.0 / seconds * 1.0e-9;
      env.note($sformatf("port %0d: %0d chunks launched and %0d played in %0d slots, %.3f and %.3f Gb/s, %0d AIS",
                         port, env.window_ingress[port], env.window_egress[port], slots, ingress_rate, egress_rate,
                         env.window_ais[port]));
      if (ingress_rate < lowest)
        lowest = ingress_rate;
      if (egress_rate < lowest)
        lowest = egress_rate;
      if (env.window_ais[port] != 0)
        env.fail($sformatf("port %0d sent %0d AIS chunks in the measured window", port, env.window_ais[port]));
    end
    $display("FIGURE port_gbps %.3f", lowest);
    if (lowest < PORT_GBPS_TARGET)
      env.fail($sformatf("the lowest port carries %.3f Gb/s, below the target of %.1f Gb/s", lowest, PORT_GBPS_TARGET));
  endtask

  task automatic test_workload();
    int slots;
    bit [15:0] first;
    logic [31:0] value;
    cycle_limit = 60000;
    bring_up(8'hFF, 24);
    for (int port = 0; port < PORT_COUNT; port++)
      connect(port, port + 1, (port + 3) % 8, (port + 3) % 8 + 2, 94, 0, 104.79);
    // every framer starts each answer at the latest cycle its contract allows
    for (int port = 0; port < PORT_COUNT; port++) begin
      env.framer_latency_min[port] = ANSWER_LIMIT;
      env.framer_latency_max[port] = ANSWER_LIMIT;
      env.framer_combine[port] = 0;
    end
    env.fabric_latency = 16;
    env.fabric_skew = 24;
    start_traffic();
    cycles(2200);
    slots = 128 * 48;
    first = env.model.slots.slot(env.core_cycle) + 16'd8;
    first = {first[15:7] + 9'd1, 7'd0};
    env.window_first_slot = first;
    env.window_slots = slots;
    // table reads that meet the launch and playout lookups
    fork
      cycles(4 * (slots + 24 + 160) + 200);
      for (int port = 0; port < PORT_COUNT; port++)
        read_tables(port);
    join
    report_figure(slots);
    for (int port = 0; port < PORT_COUNT; port++) begin
      if (env.model.ingress[port].missing_launches != 0)
        env.fail($sformatf("port %0d skipped %0d launches with credits at hand", port,
                           env.model.ingress[port].missing_launches));
      check_port_counters(port, '{port + 1, port + 2});
      check_skipped(port);
      register_read_raw(port_address(port, PORT_SKIPPED), value);
      env.note($sformatf("port %0d: SKIPPED %0d, framer backlog peak %0d, at most %0d requests outstanding", port, value,
                         env.framer_backlog_peak[port], env.framer_outstanding_peak[port]));
      if (value == 0)
        env.fail($sformatf("port %0d never reached the outstanding bound at full ODU4 load", port));
    end
    check_clean_top();
  endtask

  task automatic test_axi();
    logic [31:0] value;
    lupine_access request;
    cycle_limit = 150000;
    reset_all();
    register_read(TOP_ID, value);
    register_read(TOP_PORT_PROVISION, value);
    register_read(TOP_PORT_STATUS, value);
    register_read(TOP_PLAYOUT_DELAY, value);
    register_read(TOP_SLOT_STATUS, value);
    register_read(TOP_SYNC_ERRORS, value);
    register_read(TOP_WRQ_OVERFLOW, value);
    register_read(TOP_WRQ_OVERFLOW + 12'h1C, value);
    register_read(16'h0018, value);
    register_read(16'h0040, value);
    register_read(16'h0FFC, value);
    register_read(16'h0006, value);
    register_read(16'h9000, value);
    register_read(16'hFFFC, value);

    // writes to the top
    register_write(TOP_ID, 32'h1234_5678);
    register_write(TOP_PORT_STATUS, 32'hFF);
    register_write(TOP_PLAYOUT_DELAY, 9);
    register_write(TOP_PLAYOUT_DELAY, 3);
    register_read(TOP_PLAYOUT_DELAY, value);
    register_write(TOP_PLAYOUT_DELAY, 32);
    register_read(TOP_PLAYOUT_DELAY, value);
    register_write(TOP_PLAYOUT_DELAY, 4);
    register_read(TOP_PLAYOUT_DELAY, value);
    register_write(TOP_PLAYOUT_DELAY, 0);
    register_write(TOP_PLAYOUT_DELAY, 31);
    register_read(TOP_PLAYOUT_DELAY, value);
    register_write(TOP_PLAYOUT_DELAY, 32'h0000_0043);
    register_write(TOP_PLAYOUT_DELAY, 63);
    register_write(TOP_PLAYOUT_DELAY, 10);
    register_write(TOP_PLAYOUT_DELAY, 32'hFFFF_FF14);
    register_read(TOP_PLAYOUT_DELAY, value);
    register_write(TOP_PLAYOUT_DELAY, 22, 4'b0111);
    register_write(16'h000E, 22);
    register_read(TOP_PLAYOUT_DELAY, value);

    // closed ports
    register_read(port_address(3, PORT_ID), value);
    register_write(port_address(3, PORT_CONNECTION), 32'h8000_0101);
    provision(8'h24);
    register_read(port_address(3, PORT_ID), value);
    register_write(TOP_PLAYOUT_DELAY, 24);
    register_read(TOP_PORT_STATUS, value);
    register_read(TOP_PORT_PROVISION, value);

    learn_channels(2);
    if (env.model.registers.channels < 16 || env.model.registers.channels > 48)
      env.fail($sformatf("CHANNELS %0d outside 16 to 48", env.model.registers.channels));

    // port registers of port 2
    register_read(port_address(2, PORT_ID), value);
    register_read(port_address(2, PORT_IMP_COUNT), value);
    register_write(port_address(2, PORT_ID), 32'hFFFF_FFAB);
    register_read(port_address(2, PORT_ID), value);
    register_write(port_address(2, PORT_IMP_COUNT), 0);
    register_read(port_address(2, PORT_IMP_COUNT), value);
    register_write(port_address(2, PORT_IMP_COUNT), 129);
    register_write(port_address(2, PORT_IMP_COUNT), 128);
    register_read(port_address(2, PORT_IMP_COUNT), value);
    register_read(port_address(2, PORT_LINK_STATUS), value);
    register_write(port_address(2, PORT_LINK_STATUS), 0);
    register_write(port_address(2, PORT_DROP_CRC), 0);
    register_write(port_address(2, PORT_ID), 5, 4'b0001);
    register_read(port_address(2, PORT_ID), value);
    check_port_counters(2, '{0, env.model.registers.channels - 1});
    register_read(port_address(2, PORT_SKIPPED), value);
    register_read(port_address(2, 12'h00C), value);
    register_read(port_address(2, 12'h040), value);
    register_read(port_address(2, 12'h1FC), value);
    register_read(port_address(2, 12'h202), value);
    register_read(port_address(2, PORT_WEIGHT + 12'(4 * env.model.registers.channels)), value);
    register_read(port_address(2, 12'h7FC), value);
    register_read(channel_counter(2, 0, 6), value);
    register_read(channel_counter(2, 0, 7), value);
    register_read(channel_counter(2, env.model.registers.channels, 0), value);
    register_read(port_address(2, 12'hFFC), value);
    register_write(channel_counter(2, 1, 0), 0);

    // table entries, their legal values and the bits kept
    register_write(port_address(2, PORT_CONNECTION), 32'hFFFF_FFFF);
    register_write(port_address(2, PORT_CONNECTION), 32'h7FFF_FFFF);
    register_read(port_address(2, PORT_CONNECTION), value);
    register_write(port_address(2, PORT_CONNECTION + 12'h1FC), {1'b1, 17'b0, 6'(env.model.registers.channels - 1), 8'h7F});
    register_read(port_address(2, PORT_CONNECTION + 12'h1FC), value);
    register_write(port_address(2, PORT_CONNECTION + 12'h104), {1'b1, 17'b0, 6'(env.model.registers.channels), 8'h01});
    register_read(port_address(2, PORT_CONNECTION + 12'h104), value);
    register_write(port_address(2, PORT_CALENDAR + 12'h1FC), 32'hFFFF_FFC0 | 32'(env.model.registers.channels - 1));
    register_read(port_address(2, PORT_CALENDAR + 12'h1FC), value);
    register_write(port_address(2, PORT_CALENDAR + 12'h008), 32'h8000_0000 | 32'(env.model.registers.channels));
    register_write(port_address(2, PORT_CALENDAR + 12'h008), 32'h7FFF_FFFF);
    register_read(port_address(2, PORT_CALENDAR + 12'h008), value);
    register_write(port_address(2, PORT_WEIGHT + 12'h004), 32'hFFFF_FFFF);
    register_read(port_address(2, PORT_WEIGHT + 12'h004), value);
    register_write(port_address(2, PORT_WEIGHT + 12'(4 * (env.model.registers.channels - 1))), 1014);
    register_read(port_address(2, PORT_WEIGHT + 12'(4 * (env.model.registers.channels - 1))), value);
    // entries never written read their reset value
    register_read(port_address(5, PORT_CONNECTION + 12'h1FC), value);
    register_read(port_address(5, PORT_CALENDAR + 12'h1F8), value);
    register_read(port_address(5, PORT_WEIGHT + 12'h00C), value);

    // a write and a read presented together: the write goes first
    request = env.write_request(port_address(5, PORT_ID), 32'h33, 4'hF);
    request.both = 1;
    access(request);
    env.judge_write(request);
    if (!request.write_first || request.read_response !== RESPONSE_OKAY || request.read_data !== 32'h33)
      env.fail($sformatf("write and read together: write first %0d, read %b %h", request.write_first,
                         request.read_response, request.read_data));
    request = env.write_request(port_address(5, PORT_ID), 32'h44, 4'hF);
    request.both = 1;
    request.read_address = port_address(6, PORT_ID);
    access(request);
    env.judge_write(request);
    if (!request.write_first || request.read_response !== RESPONSE_SLVERR)
      env.fail($sformatf("write and closed read together: write first %0d, read %b", request.write_first,
                         request.read_response));
    register_read(port_address(5, PORT_ID), value);

    // removal closes the port again, and its registers start over on the next provisioning
    provision(8'h04);
    register_read(port_address(5, PORT_ID), value);
    register_write(port_address(5, PORT_ID), 1);
    register_write(TOP_PLAYOUT_DELAY, 20);
    provision(8'h24);
    register_read(port_address(5, PORT_ID), value);
    register_read(port_address(5, PORT_IMP_COUNT), value);
    register_read(port_address(2, PORT_ID), value);
    provision(8'h00);
    register_write(TOP_PLAYOUT_DELAY, 20);
    register_read(TOP_PLAYOUT_DELAY, value);
    check_clean_top();

    // every table entry, weight and counter of every port; one port at a time, line clocks held, for speed
    line_clocks_held = 1;
    for (int port = 0; port < PORT_COUNT; port++) begin
      provision(8'(1 << port));
      check_zero_counters(port);
      fill_tables(port);
      read_tables(port);
    end
    line_clocks_held = 0;
    check_clean_top();
  endtask

  // values with nearly every bit set, one zero bit moving from entry to entry, legal channels where active
  function automatic logic [31:0] connection_pattern(int port, int index);
    if ((index + port) % 2 == 0)
      return env.model.registers.connection_value(1, 15 ^ (1 << (index % 4)), 127 ^ (1 << (index % 7)));
    return env.model.registers.connection_value(0, 63 ^ (1 << (index % 6)), 127 ^ (1 << ((index + 3) % 7)));
  endfunction

  function automatic logic [31:0] calendar_pattern(int port, int index);
    if ((index + port) % 2 == 1)
      return env.model.registers.calendar_value(1, 15 ^ (1 << (index % 4)));
    return env.model.registers.calendar_value(0, 63 ^ (1 << (index % 6)));
  endfunction

  task automatic fill_tables(int port);
    for (int index = 0; index < PHASE_COUNT; index++)
      register_write(port_address(port, PORT_CONNECTION + 12'(4 * index)), connection_pattern(port, index));
    for (int index = 0; index < PHASE_COUNT; index++)
      register_write(port_address(port, PORT_CALENDAR + 12'(4 * index)), calendar_pattern(port, index));
    for (int channel = 0; channel < env.model.registers.channels; channel++)
      register_write(port_address(port, PORT_WEIGHT + 12'(4 * channel)), 1023 ^ (1 << ((channel + port) % 10)));
  endtask

  task automatic read_tables(int port);
    logic [31:0] value;
    for (int index = 0; index < PHASE_COUNT; index++)
      register_read(port_address(port, PORT_CONNECTION + 12'(4 * index)), value);
    for (int index = 0; index < PHASE_COUNT; index++)
      register_read(port_address(port, PORT_CALENDAR + 12'(4 * index)), value);
    for (int channel = 0; channel < env.model.registers.channels; channel++)
      register_read(port_address(port, PORT_WEIGHT + 12'(4 * channel)), value);
  endtask

  // a port just provisioned, with no traffic: every counter reads 0, TX_LATE included
  task automatic check_zero_counters(int port);
    logic [31:0] value;
    for (logic [11:0] offset = PORT_SKIPPED; offset <= PORT_EG_OVERFLOW; offset += 4) begin
      register_read_raw(port_address(port, offset), value);
      if (value !== 0)
        env.fail($sformatf("port %0d register %h reads %0d after provisioning", port, offset, value));
    end
    for (int channel = 0; channel < env.model.registers.channels; channel++)
      for (int counter = 0; counter < CHANNEL_COUNTER_COUNT; counter++) begin
        register_read_raw(channel_counter(port, channel, counter), value);
        if (value !== 0)
          env.fail($sformatf("port %0d channel %0d counter %0d reads %0d after provisioning", port, channel, counter,
                             value));
      end
  endtask

  // every phase active, sixteen channels in turn, to the next two ports: full tag queues, every channel counting
  task automatic connect_dense(int port, real gbps);
    int channel;
    for (int phase = 0; phase < PHASE_COUNT; phase++)
      register_write(port_address(port, PORT_CONNECTION + 12'(4 * phase)),
                     env.model.registers.connection_value(1, phase % env.model.registers.channels,
                                                          port_identifier((port + 1 + phase % 2) % PORT_COUNT)));
    for (channel = 0; channel < env.model.registers.channels; channel++)
      env.framer_channel(port, channel, rate_for(gbps));
    connect_egress_channels(port, 94, 512);
  endtask

  task automatic test_sync_delay();
    logic [31:0] value;
    int channels [$];
    cycle_limit = 40000;
    bring_up(8'hFF, 20);
    for (int port = 0; port < PORT_COUNT; port++)
      connect_dense(port, 2.8);
    env.fabric_latency = 20;
    start_traffic();
    cycles(700);
    register_read(TOP_SLOT_STATUS, value);

    // a fab_sync that disagrees with the count moves nothing
    drive_point();
    fab_sync = 1;
    env.model.slots.sync(env.core_cycle);
    drive_point();
    fab_sync = 0;
    for (int port = 0; port < PORT_COUNT; port++)
      env.corrupt_next[port] = 24;
    cycles(300);
    register_read(TOP_SYNC_ERRORS, value);
    register_read(TOP_SLOT_STATUS, value);

    // D cannot change under traffic
    register_write(TOP_PLAYOUT_DELAY, 12);
    register_write(TOP_PLAYOUT_DELAY, 20);
    register_write(TOP_PLAYOUT_DELAY, 3);
    register_write(TOP_PLAYOUT_DELAY, 40);
    register_read(TOP_PLAYOUT_DELAY, value);

    // the fabric holds back port 3's credits: 32 cells leave, then nothing until credits come back
    env.ingress_gap_until[3] = env.core_cycle + 2000;
    env.credit_hold[3] = 1;
    cycles(400);
    register_read_raw(port_address(3, PORT_LINK_STATUS), value);
    if (value[5:0] !== 0 || env.occupancy[3] + env.pending_credits[3] != CREDIT_LIMIT)
      env.fail($sformatf("port 3 with its credits held: LINK_STATUS %h, %0d cells outstanding", value,
                         env.occupancy[3] + env.pending_credits[3]));
    env.credit_hold[3] = 0;
    cycles(500);
    register_read(TOP_SYNC_ERRORS, value);
    for (int channel = 0; channel < env.model.registers.channels; channel++)
      channels.push_back(channel);
    for (int port = 0; port < PORT_COUNT; port++)
      check_port_counters(port, channels);
    check_drained(8'hFF);
  endtask

  task automatic test_odu2();
    bit [15:0] quiet;
    cycle_limit = 20000;
    bring_up(8'hFF, 24);
    for (int source = 1; source < PORT_COUNT; source++)
      connect(source, source, 0, source + 8, 9, source, 10.037);
    env.fabric_latency = 8;
    env.fabric_skew = 40;
    start_traffic();
    cycles(4 * (24 + 20));
    quiet = env.model.slots.slot(env.core_cycle);
    env.window_first_slot = quiet;
    env.window_slots = 32768;
    cycles(5000);
    env.window_slots = 0;
    if (env.window_ais[0] != 0)
      env.fail($sformatf("port 0 sent %0d AIS chunks for ODU2 channels", env.window_ais[0]));
    env.note($sformatf("port 0 played %0d ODU2 chunks", env.window_egress[0]));
    if (env.window_egress[0] < 7 * 80)
      env.fail($sformatf("port 0 played only %0d ODU2 chunks", env.window_egress[0]));
    check_port_counters(0, '{9, 10, 11, 12, 13, 14, 15});
    for (int source = 1; source < PORT_COUNT; source++)
      check_port_counters(source, '{source});
    check_drained(8'h01);
  endtask

  task automatic test_ais_pacing();
    longint start;
    int ais_before;
    int expected_ais;
    cycle_limit = 60000;
    bring_up(8'h03, 24);
    connect(0, 1, 1, 2, 94, 0, 104.79);
    start_traffic();
    cycles(1200);

    // the source fails: every active phase of the channel is missing, AIS is paced by the weight
    env.source_failed[0] = 1;
    cycles(4 * 40);
    ais_before = env.ais_chunks[1];
    start = env.core_cycle;
    cycles(4 * 128 * 64);
    expected_ais = 94 * 1014 * 64 / 1024;
    env.note($sformatf("port 1 sent %0d AIS chunks in 64 calendar periods, the weight paces %0d",
                       env.ais_chunks[1] - ais_before, expected_ais));
    if (env.ais_chunks[1] - ais_before < expected_ais - 2 || env.ais_chunks[1] - ais_before > expected_ais + 2)
      env.fail("AIS not paced at the channel's weight");
    check_counters(1, '{PORT_EG_OVERFLOW});

    // the source comes back and AIS stops
    env.source_failed[0] = 0;
    cycles(4 * 128 * 2);
    ais_before = env.ais_chunks[1];
    cycles(4 * 128);
    if (env.ais_chunks[1] != ais_before)
      env.fail("AIS after the source came back");
    check_port_counters(1, '{2});
    check_port_counters(0, '{1});
    check_drained(8'h03);
  endtask

  // cells of the bench's own for every port; a gap every few slots lets the write queues drain after pauses
  task automatic stream_cells(int count, int gap, bit pauses);
    bit [15:0] first;
    bit [15:0] slot;
    int order;
    int sent;
    first = play_slot_now() + 16'd40;
    sent = 0;
    for (int index = 0; index < count; index++) begin
      if (gap > 0 && index % gap == gap - 1)
        continue;
      for (int port = 0; port < PORT_COUNT; port++) begin
        // ports 4 to 7 take the slots in swapped pairs, so their parity is opposite to that of ports 0 to 3
        order = port < 4 ? index : index ^ 1;
        slot = first + 16'(order);
        env.inject(port, cell_header(slot, 0, port_identifier(port), 1), chunk_data(16 + port, 1, int'(slot)),
                   slot_cycle(first + 16'(index) + 16'(env.model.registers.delay) - 16'd18), -1, 0,
                   pauses && (sent + port) % 3 == 0 ? 1 : 0, pauses && (sent + port) % 5 == 0 ? 2 : 0);
        // with gaps, some cells come twice, the second copy with other data
        if (gap > 0 && index % 6 == 4)
          env.inject(port, cell_header(slot, 0, port_identifier(port), 1), chunk_data(24 + port, 1, int'(slot)),
                     slot_cycle(first + 16'(index) + 16'(env.model.registers.delay) - 16'd18));
      end
      sent++;
    end
    cycles(4 * (count + 40));
  endtask

  // slot that the partitions' pins show in the current cycle
  function automatic bit [15:0] slot_now();
    return 16'(env.model.slots.partition_count(env.core_cycle) >> 2);
  endfunction

  // slot that the partitions play in a given cycle
  function automatic bit [15:0] play_slot_at(longint cycle);
    return 16'(env.model.slots.partition_count(cycle) >> 2) - 16'(env.model.registers.delay);
  endfunction

  // the two-port pattern: the slow port pauses before every beat and wins every meeting at a bank
  task automatic two_port_pattern(int slow, int fast, int slots);
    bit [15:0] arrival;
    bit [15:0] slot;
    arrival = slot_now() + 16'd12;
    for (int index = 0; index < slots; index++) begin
      slot = arrival + 16'(index) - 16'(env.model.registers.delay) + 16'd16;
      env.inject(fast, cell_header(slot, 0, port_identifier(fast), 1), chunk_data(16 + fast, 1, int'(slot)),
                 slot_cycle(arrival + 16'(index)));
      if (index % 2 == 0)
        env.inject(slow, cell_header(slot, 0, port_identifier(slow), 1), chunk_data(16 + slow, 1, int'(slot)),
                   slot_cycle(arrival + 16'(index)), -1, 1, 1, 1);
    end
  endtask

  // the pipeline model's worst case: eight beats on one bank within seven cycles, each beat 3 as late as the guards
  // allow; cells on phases the calendar rule leaves inactive still load the bank and are freed unread
  task automatic four_port_pattern(int half, int shift);
    int start [8] = '{8, 12, 6, 11, 10, 14, 2, 9};
    int gap [8] = '{0, 0, 1, 0, 0, 0, 3, 0};
    bit [15:0] slots [8];
    bit [15:0] chosen [8];
    bit [15:0] base_slot;
    bit [15:0] early;
    bit [15:0] late;
    longint base;
    longint chosen_base;
    longint first;
    int active;
    int best;
    int port;
    best = -1;
    base_slot = slot_now() + 16'd8;
    for (int attempt = 0; attempt < 32; attempt++) begin
      base = slot_cycle(base_slot + 16'(attempt)) + shift;
      active = 0;
      for (int item = 0; item < 8; item++) begin
        port = 4 * half + item / 2;
        first = base + start[item];
        early = play_slot_at(first) + 16'(LATE_GUARD);
        late = play_slot_at(first + 3 + gap[item]) + 16'(LATE_GUARD_LAST);
        slots[item] = 16'(late - early) < 16'h8000 ? late : early;
        if (env.model.egress[port].calendar_active[int'(slots[item][6:0])])
          active++;
      end
      if (active > best) begin
        best = active;
        chosen = slots;
        chosen_base = base;
      end
    end
    if (best < 6)
      env.fail($sformatf("only %0d cells of the four-port pattern of half %0d fall on active phases", best, half));
    for (int item = 0; item < 8; item++) begin
      port = 4 * half + item / 2;
      env.inject(port, cell_header(chosen[item], 0, port_identifier(port), 1),
                 chunk_data(40 + port, 1, int'(chosen[item])), chosen_base + start[item], -1, gap[item]);
    end
  endtask

  task automatic test_bankstress();
    logic [31:0] value;
    cycle_limit = 24000;
    bring_up(8'hFF, DELAY_MIN);
    for (int port = 0; port < PORT_COUNT; port++)
      connect_egress_channels(port, 94, 512);
    start_traffic();
    cycles(200);
    stream_cells(160, 0, 0);
    stream_cells(160, 2, 1);
    cycles(200);
    for (int port = 0; port < PORT_COUNT; port++)
      check_port_counters(port, '{1});
    check_clean_top();

    // the two-port pattern on two pairs at once: no beat dropped, no stale word played
    two_port_pattern(0, 3, 60);
    two_port_pattern(4, 5, 60);
    cycles(4 * (60 + 40));
    for (int shift = 0; shift < 4; shift++) begin
      four_port_pattern(0, shift);
      four_port_pattern(1, 3 - shift);
      cycles(4 * 12);
    end
    cycles(4 * 40);
    check_clean_top();
    for (int port = 0; port < PORT_COUNT; port++)
      check_counters(port, '{PORT_FRAMING_ERRORS, PORT_DROP_LATE, PORT_DROP_EARLY, PORT_DROP_DUPLICATE,
                             PORT_DROP_MISDIRECTED, PORT_DROP_STALE, PORT_EG_OVERFLOW});

    // every port's receiver through each drop kind and the window's edges
    for (int port = 0; port < PORT_COUNT; port++)
      inject_reorder(port, 1, play_slot_now() + 16'd16);
    cycles(4 * 40);
    for (int port = 0; port < PORT_COUNT; port++)
      inject_edges(port);
    cycles(4 * 90);
    for (int port = 0; port < PORT_COUNT; port++) begin
      check_counters(port, '{PORT_FRAMING_ERRORS, PORT_DROP_LATE, PORT_DROP_EARLY, PORT_DROP_DUPLICATE, PORT_DROP_CRC,
                             PORT_DROP_MISDIRECTED, PORT_DROP_STALE, PORT_EG_OVERFLOW});
      check_receive_counters(port);
    end
    check_drained(8'hFF);
  endtask

  // a cell whose beat 0 is on the pins in a phase of an arrival slot, with pauses before beats 1 to 3
  task automatic inject_at(int port, bit [15:0] slot, bit [15:0] arrival, int phase, int serial, int pause1 = 0,
                           int pause2 = 0, int pause3 = 0);
    env.inject(port, cell_header(slot, 0, port_identifier(port), 5), chunk_data(30, 5, serial),
               slot_cycle(arrival) + longint'(phase), -1, pause1, pause2, pause3);
  endtask

  // delta is the slot of a cell less the slot played when its beat arrives
  task automatic inject_edges(int port);
    bit [15:0] arrival;
    bit [15:0] delay;
    bit [15:0] kept;
    delay = 16'(env.model.registers.delay);
    arrival = slot_now() + 16'd10;
    while (!env.model.egress[port].calendar_active[int'(6'(arrival + 16'd54 - delay))])
      arrival++;
    // delta G - 1 in phase 0 is late, delta G in phase 3 is taken
    inject_at(port, arrival - delay + 16'(LATE_GUARD - 1), arrival, 0, 101);
    inject_at(port, arrival + 16'd2 - delay + 16'(LATE_GUARD), arrival + 16'd2, 3, 102);
    // delta 31 is taken, 32 is early
    inject_at(port, arrival + 16'd4 - delay + 16'd31, arrival + 16'd4, 0, 103);
    inject_at(port, arrival + 16'd6 - delay + 16'd32, arrival + 16'd6, 3, 104);
    // beat 3 at delta G3 - 1 is late, at delta G3 in the last cycle of its slot it is taken
    inject_at(port, arrival + 16'd14 - delay, arrival + 16'd8, 0, 105, 0, 0, 14);
    inject_at(port, arrival + 16'd22 - delay, arrival + 16'd16, 0, 106, 0, 0, 12);
    // beat 0 at delta G, then a pause past the playout decision: dropped once, credited once, beats 1 to 3 discarded
    inject_at(port, arrival + 16'd28 - delay, arrival + 16'd24, 3, 107, 20, 1, 0);
    // a stored cell, then a late, an early and a duplicate cell of four beats for its entry
    kept = arrival + 16'd54 - delay;
    inject_at(port, kept, arrival + 16'd34, 1, 108);
    inject_at(port, kept - 16'd32, arrival + 16'd36, 0, 109, 1, 2, 1);
    inject_at(port, kept + 16'd32, arrival + 16'd38, 0, 110, 2, 0, 1);
    inject_at(port, kept, arrival + 16'd40, 2, 111, 1, 1, 1);
  endtask

  // drops of every kind on a port that only receives the bench's own cells
  task automatic inject_reorder(int port, int channel, bit [15:0] base);
    bit [15:0] slots [$];
    bit [15:0] slot;
    int swap;
    // a run of good cells in shuffled order
    for (int offset = 0; offset < 20; offset++)
      slots.push_back(base + 16'(offset));
    for (int index = slots.size() - 1; index > 0; index--) begin
      swap = env.random_range(index - index % 4, index);
      slot = slots[index];
      slots[index] = slots[swap];
      slots[swap] = slot;
    end
    foreach (slots[index]) begin
      if (index == 4)
        env.inject(port, cell_header(base + 16'd1, 0, port_identifier(port), channel), chunk_data(31, channel, int'(base) + 1), 0);
      slot = slots[index];
      case (int'(slot - base))
        3: env.inject(port, cell_header(slot, 1, port_identifier(port), channel), 0, 0);
        5: begin
          env.inject(port, cell_header(slot, 0, port_identifier(port), channel) ^ 64'h0001_0000_0000_0000,
                     chunk_data(30, channel, int'(slot)), 0);
        end
        7: env.inject(port, cell_header(slot, 0, port_identifier((port + 1) % PORT_COUNT), channel), chunk_data(30, channel, int'(slot)), 0);
        default: env.inject(port, cell_header(slot, 0, port_identifier(port), channel), chunk_data(30, channel, int'(slot)), 0);
      endcase
    end
    // a stray beat, then a cell cut short by the next first beat
    env.inject(port, cell_header(base + 16'd20, 0, port_identifier(port), channel), chunk_data(30, channel, 1), 0, -1, 0, 0, 0, 1, 0);
    env.inject(port, cell_header(base + 16'd21, 0, port_identifier(port), channel), chunk_data(30, channel, int'(base) + 21), 0, -1,
               0, 0, 0, 2, 1);
    env.inject(port, cell_header(base + 16'd22, 0, port_identifier(port), channel), chunk_data(30, channel, int'(base) + 22), 0);
  endtask

  task automatic test_reorder();
    bit [15:0] base;
    logic [31:0] value;
    cycle_limit = 30000;
    bring_up(8'h07, 31);
    connect(0, 1, 1, 2, 16, 0, 16.0);
    connect(1, 3, 0, 4, 16, 5, 16.0);
    connect(2, 7, 0, 6, 16, 9, 16.0);
    connect_egress(2, 5, 64, 0, 64.0);
    env.fabric_latency = 4;
    env.fabric_skew = 64;
    start_traffic();
    cycles(600);

    // out of order, duplicate, idle, bad crc, misdirected, stray and cut-short cells
    base = play_slot_now() + 16'd16;
    inject_reorder(2, 5, base);
    cycles(4 * 40);

    // window edges, a cell open at its playout, dropped cells aimed at a stored one
    inject_edges(2);
    cycles(4 * 90);
    check_port_counters(2, '{5});

    // each port's reset in mid-traffic is a link reset of both its links
    for (int port = 0; port < 2; port++) begin
      env.ingress_gap_until[port] = longint'(1) << 40;
      env.resync_egress(port, longint'(1) << 40);
      env.framer_running[port] = 0;
      provision(port == 0 ? 8'h06 : 8'h05);
      cycles(100);
      env.receive_paused[port] = 1;
      provision(8'h07);
      configure_port(port);
      if (port == 0) begin
        connect(0, 1, 1, 2, 16, 0, 16.0);
        connect_egress(0, 4, 16, 5, 16.0);
      end
      else begin
        connect(1, 3, 0, 4, 16, 5, 16.0);
        connect_egress(1, 2, 16, 0, 16.0);
      end
      env.receive_paused[port] = 0;
      env.framer_running[port] = 1;
      env.resync_egress(port, env.core_cycle, env.core_cycle + 4 * 48);
      cycles(400);
    end
    cycles(300);
    check_port_counters(0, '{1, 4});
    check_port_counters(1, '{2, 3});

    // no more launches, entries drain, and every link is back at 32 credits
    disconnect_ingress(0, 16, 0);
    disconnect_ingress(1, 16, 5);
    disconnect_ingress(2, 16, 9);
    cycles(4 * 60);
    check_idle_credits(8'h07);
  endtask

  task automatic test_linkreset();
    logic [31:0] value;
    bit [15:0] slot;
    longint released;
    longint risen;
    longint dropped;
    longint credits_before;
    longint launched;
    int stored;
    int played;
    cycle_limit = 40000;
    bring_up(8'h07, 24);
    connect(0, 1, 1, 2, 16, 0, 16.0);
    connect(1, 3, 0, 4, 16, 5, 16.0);
    connect_egress(2, 6, 16, 9, 16.0);
    start_traffic();
    cycles(700);

    // ftx_up low: nothing leaves, NO_CREDIT counts, port 0's receiver restarts, 32 credits on its return
    env.tx_up[0] = 0;
    env.ingress_gap_until[0] = env.core_cycle + 1200;
    cycles(300);
    register_read(port_address(0, PORT_LINK_STATUS), value);
    env.tx_up[0] = 1;
    cycles(400);
    register_read(port_address(0, PORT_NO_CREDIT), value);
    if (value == 0)
      env.fail("port 0 counted no NO_CREDIT while fab_tx0_up was low");

    // a credit beyond 32
    env.extra_credits[2] = 2;
    env.model.counters[2].port[COUNT_CREDIT_OVERFLOW].add(env.core_cycle);
    env.model.counters[2].port[COUNT_CREDIT_OVERFLOW].add(env.core_cycle);
    cycles(20);
    register_read(port_address(2, PORT_CREDIT_OVERFLOW), value);

    // port reset with a cell on fab_rx2, whose last beats come after it: frx_up waits for a quiet link
    credits_before = env.credits_returned[2];
    slot = active_slot(2, play_slot_now() + 16'd20);
    env.inject(2, cell_header(slot, 0, port_identifier(2), 6), chunk_data(30, 6, 1), 0, -1, 0, 1000000, 0);
    while (u_fabric.receive_beat[2] != 2)
      cycles(1);
    env.resync_egress(2, longint'(1) << 40);
    provision(8'h03);
    env.send_while_down[2] = 1;
    env.inject(2, cell_header(play_slot_now() + 16'd15, 0, port_identifier(2), 6), chunk_data(30, 6, 5), 0);
    register_write(TOP_PORT_PROVISION, 8'h07);
    released = env.core_cycle;
    cycles(16);
    u_fabric.receive_pause[2] = 0;
    while (!env.receive_up[2] && env.core_cycle < released + 400)
      cycles(1);
    risen = env.core_cycle;
    env.note($sformatf("fab_rx2_up rose %0d cycles after the provisioning write, %0d after the last beat", risen - released,
                       risen - u_fabric.last_receive_beat[2]));
    if (risen - released < 32 + 16)
      env.fail($sformatf("fab_rx2_up rose %0d cycles after the provisioning write", risen - released));
    if (env.send_while_down[2])
      env.fail("the cell for a port in reset was not sent");
    if (env.credits_returned[2] != credits_before)
      env.fail($sformatf("port 2 returned %0d credits for cells lost in its reset", env.credits_returned[2] - credits_before));
    env.model.registers.active = 8'h07;
    env.model.reset_port(2, env.core_cycle, 1);
    env.port_reset_held[2] = 0;
    configure_port(2);
    check_counters(2, '{PORT_FRAMING_ERRORS, PORT_DROP_LATE});

    // no weight this time, so the missing cells of the calendar send no AIS
    connect_egress(2, 6, 16, 9, 0.0);
    env.egress_resync[2] = 0;

    // after the link reset a cell is taken only from a first beat
    slot = active_slot(2, play_slot_now() + 16'd14);
    env.inject(2, cell_header(slot, 0, port_identifier(2), 6), chunk_data(30, 6, 2), 0, -1, 0, 0, 0, 4, 0);
    env.inject(2, cell_header(slot, 0, port_identifier(2), 6), chunk_data(30, 6, 3), 0, -1, 0, 0, 0, 2, 1);
    env.inject(2, cell_header(slot, 0, port_identifier(2), 6), chunk_data(30, 6, 4), 0);
    cycles(4 * 40);
    check_port_counters(2, '{6});
    register_read(port_address(2, PORT_LINK_STATUS), value);

    // port 0 reset with its cell held in the fabric: no launch before both up wires have come back
    while (u_fabric.transmit_beat[0] != 1)
      cycles(1);
    env.extra_latency[0] = 400;
    cycles(4);
    env.extra_latency[0] = 0;
    env.ingress_gap_until[0] = longint'(1) << 40;
    env.resync_egress(0, longint'(1) << 40);
    env.framer_running[0] = 0;
    provision(8'h06);
    env.receive_paused[0] = 1;
    provision(8'h07);
    configure_port(0);
    connect(0, 1, 1, 2, 16, 0, 16.0);
    connect_egress(0, 4, 16, 5, 16.0);
    env.receive_paused[0] = 0;
    env.framer_running[0] = 1;
    env.resync_egress(0, env.core_cycle, env.core_cycle + 4 * 48);
    launched = env.launches[0];
    cycles(600);
    if (env.launches[0] == launched)
      env.fail("port 0 launched nothing after its reset");
    check_counters(0, '{PORT_CREDIT_OVERFLOW, PORT_FRAMING_ERRORS});

    // fab_tx1_up low for one cycle with cells stored in port 1: a restart of its receiver
    stored = 0;
    for (int attempt = 0; attempt < 2000 && stored == 0; attempt++) begin
      drive_point();
      if (u_fabric.receive_beat[1] == 0 && env.model.egress[1].free_entries() <= ENTRY_COUNT - 2) begin
        env.receive_held[1] = 1;
        stored = ENTRY_COUNT - env.model.egress[1].free_entries();
      end
    end
    if (stored == 0)
      env.fail("port 1 never stored two cells");
    played = env.data_chunks[1];
    env.ingress_gap_until[1] = env.core_cycle + 2000;
    env.tx_up[1] = 0;
    drive_point();
    env.tx_up[1] = 1;
    dropped = env.core_cycle;
    while (env.receive_up[1] && env.core_cycle < dropped + 100)
      cycles(1);
    env.note($sformatf("fab_rx1_up fell %0d cycles after fab_tx1_up fell for a cycle, %0d cells stored",
                       env.core_cycle - dropped, stored));
    env.receive_held[1] = 0;
    while (!env.receive_up[1] && env.core_cycle < dropped + 1000)
      cycles(1);
    env.note($sformatf("fab_rx1_up rose %0d cycles after the drop", env.core_cycle - dropped));
    if (!env.receive_up[1])
      env.fail("fab_rx1_up never rose again after the drop");
    if (env.data_chunks[1] - played < stored)
      env.fail($sformatf("port 1 played %0d chunks of the %0d cells it stored", env.data_chunks[1] - played, stored));
    launched = env.launches[1];
    cycles(600);
    if (env.launches[1] == launched)
      env.fail("port 1 launched nothing after its link came back");
    check_port_counters(0, '{1, 4});
    check_port_counters(1, '{2, 3});

    // no more launches, entries drain, and every link is back at 32 credits
    disconnect_ingress(0, 16, 0);
    disconnect_ingress(1, 16, 5);
    cycles(4 * 60);
    check_idle_credits(8'h07);
    check_drained(8'h07);

    // an idle port at 32 credits: a credit pulse in the first cycle with fab_tx4_up low is ignored
    provision(8'h17);
    configure_port(4);
    cycles(200);
    check_idle_credits(8'h10);
    env.tx_up[4] = 0;
    env.extra_credits[4] = 1;
    cycles(40);
    env.tx_up[4] = 1;
    cycles(200);
    register_read(port_address(4, PORT_CREDIT_OVERFLOW), value);
    check_idle_credits(8'h10);
  endtask

  task automatic test_framer();
    localparam int OVERFLOW_SLACK = 16;
    logic [31:0] value;
    longint reset_start;
    longint reset_end;
    int played_low;
    int played_high;
    int lost;
    cycle_limit = 40000;
    bring_up(8'h07, 24);
    connect(0, 1, 1, 2, 32, 0, 30.0);
    connect(1, 3, 0, 4, 94, 0, 104.79);
    env.framer_latency_min[1] = 8;
    env.framer_latency_max[1] = 8;
    start_traffic();
    cycles(1000);
    env.note($sformatf("framer 1 at the slowest answer of the contract: at most %0d requests outstanding, backlog %0d",
                       env.framer_outstanding_peak[1], env.framer_backlog_peak[1]));
    register_read_raw(channel_counter(1, 3, COUNT_TX_LATE), value);
    if (value != 0)
      env.fail($sformatf("port 1 counted %0d late answers from a framer that keeps its contract", value));
    check_skipped(1);

    // a line reset: answers left from before it and stray beats are ignored, the flush waits for its ack
    env.framer_flush_reaction[0] = 10;
    env.framer_flush_ack_delay[0] = 300;
    env.framer_spray[0] = 1;
    env.ingress_gap_until[0] = longint'(1) << 40;
    env.resync_egress(0, longint'(1) << 40);
    drive_point();
    line_rst_n[0] = 0;
    env.line_reset_held[0] = 1;
    reset_start = env.core_cycle;
    cycles(100);
    played_low = env.model.egress[0].chunks.value_at(reset_start + OVERFLOW_SLACK);
    played_high = env.model.egress[0].chunks.value_at(reset_start - OVERFLOW_SLACK);
    drive_point();
    line_rst_n[0] = 1;
    env.line_reset_held[0] = 0;
    reset_end = env.core_cycle;
    env.egress_settle[0] = env.core_cycle + 40;
    cycles(150);
    played_low = env.model.egress[0].chunks.value_at(reset_end - OVERFLOW_SLACK) - played_low;
    played_high = env.model.egress[0].chunks.value_at(reset_end + OVERFLOW_SLACK) - played_high;
    register_read_raw(port_address(0, PORT_LINK_STATUS), value);
    if (value[10] !== 1'b1)
      env.fail($sformatf("LINK_STATUS %h shows no flush pending while the framer holds its ack", value));
    cycles(800);
    register_read_raw(port_address(0, PORT_LINK_STATUS), value);
    if (value[10] !== 1'b0)
      env.fail($sformatf("LINK_STATUS %h still shows the flush pending", value));
    check_skipped(0);

    // the chunks played while the line side is in reset are dropped and counted, give or take those at its edges
    register_read_raw(port_address(0, PORT_EG_OVERFLOW), value);
    env.note($sformatf("port 0 EG_OVERFLOW %0d after its line reset, %0d to %0d chunks played meanwhile", value,
                       played_low, played_high));
    if (value < played_low || value > played_high)
      env.fail($sformatf("port 0 EG_OVERFLOW %0d after its line reset, %0d to %0d chunks played meanwhile", value,
                         played_low, played_high));

    // answers later than the contract on the ODU4 port: the bound holds, late answers count in TX_LATE
    lost = env.model.ingress[1].lost_chunks - env.framer_dropped[1];
    env.ingress_gap_until[1] = longint'(1) << 40;
    env.framer_outstanding_peak[1] = 0;
    env.framer_overflow_allowed[1] = 1;
    env.framer_latency_min[1] = 60;
    env.framer_latency_max[1] = 60;
    cycles(800);
    env.framer_latency_min[1] = 2;
    env.framer_latency_max[1] = 8;
    cycles(600);
    register_read_raw(channel_counter(1, 3, COUNT_TX_LATE), value);
    lost = env.model.ingress[1].lost_chunks - env.framer_dropped[1] - lost;
    env.note($sformatf("port 1: TX_LATE %0d with %0d chunks lost to late answers, at most %0d requests outstanding",
                       value, lost, env.framer_outstanding_peak[1]));
    if (value == 0 || value < lost)
      env.fail($sformatf("TX_LATE %0d for %0d chunks lost to late answers", value, lost));
    if (env.framer_outstanding_peak[1] != OUTSTANDING_LIMIT)
      env.fail($sformatf("framer 1 saw at most %0d requests outstanding, the bound is %0d",
                         env.framer_outstanding_peak[1], OUTSTANDING_LIMIT));
    register_read_raw(port_address(1, PORT_SKIPPED), value);
    if (value == 0)
      env.fail("port 1 skipped no phase at the outstanding bound");
    check_skipped(1);

    // an empty answer with no request outstanding, and beats without a first beat outside any answer
    env.framer_stray_empty[2] = 1;
    env.model.counters[2].port[COUNT_FRAMER_ERRORS].add(env.core_cycle);
    env.framer_stray_beats[0] = 6;
    env.framer_stray_beats[2] = 6;
    cycles(600);
    for (int port = 0; port < 3; port += 2) begin
      if (env.framer_stray_beats[port] != 0)
        env.fail($sformatf("framer %0d found no idle cycle for its stray beats", port));
      register_read(port_address(port, PORT_FRAMER_ERRORS), value);
    end

    check_counters(1, '{PORT_NO_CREDIT, PORT_CREDIT_OVERFLOW, PORT_FRAMER_ERRORS, PORT_FRAMING_ERRORS});
    check_port_counters(1, '{2});
    check_drained(8'h03);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    lupine_access request;
    cycle_limit = 40000;
    bring_up(8'h03, 24);
    connect(0, 1, 1, 2, 16, 0, 16.0);
    connect(1, 3, 0, 4, 16, 5, 16.0);
    start_traffic();
    cycles(700);

    // cfg reset alone: traffic goes on, a write waiting at the release is served
    @(posedge cfg_clk);
    drive_point();
    cfg_rst_n = 0;
    env.cfg_reset_held = 1;
    repeat (20)
      @(posedge cfg_clk);
    request = env.write_request(port_address(0, PORT_WEIGHT + 12'h024), 12'h155, 4'hF);
    env.axi_requests.push_back(request);
    repeat (2)
      @(posedge cfg_clk);
    drive_point();
    cfg_rst_n = 1;
    env.cfg_reset_held = 0;
    while (!request.done)
      @(u_axi.finished);
    env.judge_write(request);
    register_read(port_address(0, PORT_WEIGHT + 12'h024), value);
    cycles(200);

    // line reset of port 0 alone, with beats on its bus from the reset to the first cycle after
    env.framer_spray[0] = 1;
    env.ingress_gap_until[0] = longint'(1) << 40;
    env.resync_egress(0, longint'(1) << 40);
    drive_point();
    line_rst_n[0] = 0;
    env.line_reset_held[0] = 1;
    cycles(30);
    drive_point();
    line_rst_n[0] = 1;
    env.line_reset_held[0] = 0;
    env.egress_settle[0] = env.core_cycle + 40;
    cycles(700);
    if (env.egress_resync[0])
      env.fail("port 0 egress never came back after its line reset");
    check_port_counters(1, '{2, 3});

    // core reset alone: SLVERR meanwhile and for a read in flight, a read in the first cycle after it, and a cell
    // while frx_up is low
    for (int port = 0; port < 2; port++) begin
      env.ingress_gap_until[port] = longint'(1) << 40;
      env.resync_egress(port, longint'(1) << 40);
    end
    env.framer_spray[0] = 1;
    env.framer_spray[1] = 1;
    // the reset reaches port 0 while it serves a counter read
    request = env.read_request(channel_counter(0, 3, COUNT_TX_IDLE));
    env.axi_requests.push_back(request);
    do
      cycles(1);
    while (axi_arvalid !== 1'b1);
    drive_point();
    core_rst_n = 0;
    env.core_reset_held = 1;
    while (!request.done)
      @(u_axi.finished);
    if (request.response !== RESPONSE_SLVERR)
      env.fail($sformatf("read in flight at the core reset answered %b", request.response));
    cycles(4);
    env.framer_running[0] = 0;
    env.framer_running[1] = 0;
    request = env.read_request(TOP_ID);
    access(request);
    if (request.response !== RESPONSE_SLVERR)
      env.fail($sformatf("read during the core reset answered %b", request.response));
    drive_point();
    fab_sync = 1;
    drive_point();
    fab_sync = 0;
    cycles(20);
    drive_point();
    core_rst_n = 1;
    env.core_reset_held = 0;
    cycles(3);
    request = env.read_request(TOP_ID);
    env.axi_requests.push_back(request);
    env.model.reset_core(env.core_cycle);
    for (int port = 0; port < PORT_COUNT; port++)
      env.route[port].delete();
    env.send_while_down[1] = 1;
    env.inject(1, cell_header(16'd40, 0, port_identifier(1), 2), chunk_data(30, 2, 1), 0);
    while (!request.done)
      @(u_axi.finished);
    if (request.response !== RESPONSE_OKAY || request.read_data !== ID_VALUE)
      env.fail($sformatf("read at the end of the core reset: %b %h", request.response, request.read_data));
    register_read(TOP_SLOT_STATUS, value);
    register_read(TOP_PORT_STATUS, value);
    register_read(TOP_PLAYOUT_DELAY, value);

    // the block comes back as from power-up
    register_write(TOP_PLAYOUT_DELAY, 24);
    provision(8'h03);
    configure_port(0);
    configure_port(1);
    connect(0, 1, 1, 2, 16, 0, 16.0);
    connect(1, 3, 0, 4, 16, 5, 16.0);
    align();
    for (int port = 0; port < 2; port++)
      env.resync_egress(port, env.core_cycle);
    cycles(1200);
    for (int port = 0; port < 2; port++)
      if (env.egress_resync[port])
        env.fail($sformatf("port %0d egress never came back after the core reset", port));
    check_port_counters(0, '{1, 4});
    check_port_counters(1, '{2, 3});
    check_drained(8'h03);

    // port 0 removed several times once both its directions are idle, each time at another phase of its line clock
    for (int port = 0; port < 2; port++) begin
      env.ingress_gap_until[port] = longint'(1) << 40;
      env.resync_egress(port, longint'(1) << 40);
    end
    quiet_removal(16, 0, 0);
    for (int round = 1; round < QUIET_ROUNDS; round++) begin
      env.receive_paused[0] = 1;
      provision(8'h03);
      configure_port(0);
      connect(0, 1, 1, 2, 4, round, 4.0);
      connect(1, 3, 0, 4, 4, round + 5, 4.0);
      env.receive_paused[0] = 0;
      env.framer_running[0] = 1;
      env.framer_running[1] = 1;
      cycles(500);
      quiet_removal(4, round, round);
    end
  endtask

  // from the removal on the port has no request to send, no chunk to play and every output low
  task automatic quiet_removal(int count, int offset, int shift);
    env.framer_running[0] = 0;
    env.framer_running[1] = 0;
    disconnect_ingress(0, count, offset);
    disconnect_ingress(1, count, offset + 5);
    cycles(4 * 60);
    disconnect_egress(0, count, offset + 5);
    cycles(400 + 2 * shift);
    env.line_quiet[0] = 1;
    provision(8'h02);
    cycles(100);
    env.line_quiet[0] = 0;
  endtask

  task automatic test_provision();
    logic [31:0] value;
    cycle_limit = 40000;

    // one port at a time from none, PORT_STATUS read back to back from each write on, from a later cycle each time
    reset_all();
    for (int delay = 0; delay < STATUS_OFFSETS; delay++) begin
      provision(8'(1 << (delay % PORT_COUNT)), delay);
      provision(8'h00, delay);
    end

    bring_up(8'h03, 24);
    connect(0, 1, 1, 2, 94, 0, 104.79);
    connect(1, 3, 0, 4, 94, 0, 104.79);
    start_traffic();
    cycles(1200);

    // removal of port 1 while it launches a cell
    env.ingress_gap_until[1] = longint'(1) << 40;
    env.resync_egress(1, longint'(1) << 40);
    while (u_fabric.transmit_beat[1] != 1)
      cycles(1);
    env.framer_running[1] = 0;
    provision(8'h01);
    register_read(port_address(1, PORT_ID), value);
    cycles(400);
    check_port_counters(0, '{1, 4});

    // provisioning under full load of port 0; port 1's links come back once it is configured
    env.receive_paused[1] = 1;
    provision(8'h03);
    configure_port(1);
    connect_ingress(1, 3, 0, 94, 0, 104.79);
    connect_egress(1, 2, 94, 0, 104.79);
    env.receive_paused[1] = 0;
    env.framer_running[1] = 1;
    env.resync_egress(1, env.core_cycle, env.core_cycle + 4 * 60);
    cycles(1500);
    if (env.egress_resync[1])
      env.fail("port 1 egress never came back after its provisioning");
    // the AIS of port 1 while its calendar was written is not judged, nor are its RX counters
    check_counters(1, '{PORT_NO_CREDIT, PORT_CREDIT_OVERFLOW, PORT_FRAMER_ERRORS, PORT_FRAMING_ERRORS, PORT_DROP_EARLY,
                       PORT_DROP_DUPLICATE, PORT_DROP_CRC, PORT_DROP_STALE, PORT_EG_OVERFLOW});
    check_counters(1, '{PORT_CHANNEL_COUNTERS + 12'(32 * 3), PORT_CHANNEL_COUNTERS + 12'(32 * 3 + 4)});
    check_port_counters(0, '{1, 4});
    check_drained(8'h03);
  endtask

  // a scan shift leaves every register at random, then a reset and provisioning at once
  task automatic test_scanprov();
    logic [31:0] value;
    cycle_limit = 20000;
    reset_all();
    core_clocks_held = 1;
    line_clocks_held = 1;
    #(20000.0);
    scan_mode = 1;
    scan_en = 1;
    scan_clock_on = 1;
    for (int shift = 0; shift < 24; shift++) begin
      #(2.0 * SCAN_HALF);
      scan_in = 8'(env.random());
    end
    #(2.0 * SCAN_HALF);
    scan_clock_on = 0;
    #(20000.0);
    scan_en = 0;
    scan_mode = 0;
    core_rst_n = 0;
    cfg_rst_n = 0;
    env.core_reset_held = 1;
    env.cfg_reset_held = 1;
    for (int port = 0; port < PORT_COUNT; port++) begin
      line_rst_n[port] = 0;
      env.line_reset_held[port] = 1;
    end
    u_axi.abandon();
    // the shift left the partitions at random, so outputs are judged again only once the reset has acted
    env.outputs_judged = 0;
    #(20000.0);
    core_clocks_held = 0;
    line_clocks_held = 0;
    // the scan clock runs on in functional mode, where no register may take it
    scan_clock_on = 1;
    reset_all();
    for (int port = 0; port < PORT_COUNT; port++)
      env.tx_up[port] = 1;
    provision(8'h03);
    configure_port(0);
    configure_port(1);
    connect(0, 1, 1, 2, 16, 0, 16.0);
    connect(1, 3, 0, 4, 16, 5, 16.0);
    align();
    cycles(900);
    check_port_counters(0, '{1, 4});
    check_port_counters(1, '{2, 3});
    check_clean_top();
    check_drained(8'h03);
  endtask

  initial begin
    int unsigned seed_value;
    $timeformat(-9, 3, " ns", 12);
    core_rst_n = 0;
    cfg_rst_n = 0;
    for (int port = 0; port < PORT_COUNT; port++)
      line_rst_n[port] = 0;
    fab_sync = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = 0;
    scan_clock_on = 0;
    core_clocks_held = 0;
    line_clocks_held = 0;
    cycle_limit = 1000000;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    env = new(test_name);
    if ($value$plusargs("seed=%d", seed_value))
      env.seed(seed_value);
    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "provision": test_provision();
      "reorder": test_reorder();
      "sync_delay": test_sync_delay();
      "axi": test_axi();
      "linkreset": test_linkreset();
      "framer": test_framer();
      "ais_pacing": test_ais_pacing();
      "bankstress": test_bankstress();
      "odu2": test_odu2();
      "scanprov": test_scanprov();
      default: env.fail({"unknown test ", test_name});
    endcase
    if (env.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
