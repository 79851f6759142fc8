`define LUPINE_PORT_PINS(p) \
    .line_clk``p (line_clk[p]), \
    .line_rst_n``p (line_rst_n[p]), \
    .lrx``p``_req (lrx_req[p]), \
    .lrx``p``_req_chan (lrx_req_chan[p]), \
    .lrx``p``_flush (lrx_flush[p]), \
    .lrx``p``_flush_ack (lrx_flush_ack[p]), \
    .lrx``p``_valid (1'b0), \
    .lrx``p``_first (1'b0), \
    .lrx``p``_empty (1'b0), \
    .lrx``p``_data (128'd0), \
    .ltx``p``_valid (ltx_valid[p]), \
    .ltx``p``_first (ltx_first[p]), \
    .ltx``p``_chan (ltx_chan[p]), \
    .ltx``p``_ais (ltx_ais[p]), \
    .ltx``p``_data (ltx_data[p]), \
    .fab_tx``p``_valid (fab_tx_valid[p]), \
    .fab_tx``p``_first (fab_tx_first[p]), \
    .fab_tx``p``_data (fab_tx_data[p]), \
    .fab_tx``p``_hdr (fab_tx_hdr[p]), \
    .fab_tx``p``_credit (1'b0), \
    .fab_tx``p``_up (1'b1), \
    .fab_rx``p``_valid (1'b0), \
    .fab_rx``p``_first (1'b0), \
    .fab_rx``p``_data (128'd0), \
    .fab_rx``p``_hdr (16'd0), \
    .fab_rx``p``_credit (fab_rx_credit[p]), \
    .fab_rx``p``_up (fab_rx_up[p])

module control_outputs_bench;

  timeunit 1ps;
  timeprecision 10fs;

  localparam int PORTS = 8;
  localparam int CHECK_CYCLES = 2000;

  logic core_clk = 0;
  logic cfg_clk = 0;
  logic [PORTS-1:0] line_clk = '0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  logic [PORTS-1:0] line_rst_n = '0;
  logic fab_sync = 0;

  logic axi_awvalid = 0;
  logic axi_awready;
  logic [15:0] axi_awaddr = '0;
  logic axi_wvalid = 0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic axi_bvalid;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 0;
  logic axi_arready;
  logic [15:0] axi_araddr = '0;
  logic axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  wire [7:0] scan_out;

  logic [PORTS-1:0] lrx_req;
  logic [5:0] lrx_req_chan [PORTS];
  logic [PORTS-1:0] lrx_flush;
  logic [PORTS-1:0] lrx_flush_ack = '0;
  logic [PORTS-1:0] ltx_valid;
  logic [PORTS-1:0] ltx_first;
  logic [5:0] ltx_chan [PORTS];
  logic [PORTS-1:0] ltx_ais;
  logic [127:0] ltx_data [PORTS];
  logic [PORTS-1:0] fab_tx_valid;
  logic [PORTS-1:0] fab_tx_first;
  logic [127:0] fab_tx_data [PORTS];
  logic [15:0] fab_tx_hdr [PORTS];
  logic [PORTS-1:0] fab_rx_credit;
  logic [PORTS-1:0] fab_rx_up;

  lupine_sar dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .scan_clk(1'b0),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .fab_sync(fab_sync),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(3'd0),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(4'hF),
    .axi_bvalid(axi_bvalid),
    .axi_bready(1'b1),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arprot(3'd0),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b1),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    `LUPINE_PORT_PINS(0),
    `LUPINE_PORT_PINS(1),
    `LUPINE_PORT_PINS(2),
    `LUPINE_PORT_PINS(3),
    `LUPINE_PORT_PINS(4),
    `LUPINE_PORT_PINS(5),
    `LUPINE_PORT_PINS(6),
    `LUPINE_PORT_PINS(7)
  );

  // core and cfg clocks 2:1 with rising edges aligned; line clocks asynchronous, each with its own phase
  always #444.45 core_clk = ~core_clk;
  always #888.9 cfg_clk = ~cfg_clk;
  for (genvar port = 0; port < PORTS; port++) begin : g_line
    initial begin
      #(137.0 * port);
      forever #610.7 line_clk[port] = ~line_clk[port];
    end

    // the framer discards its requests at once
    always @(posedge line_clk[port]) begin
      lrx_flush_ack[port] <= lrx_flush[port] === 1'b1;
    end
  end

  int unknowns = 0;

  // every one-bit output of the block, which covers each valid, ready, credit, up, request, first and flush
  function automatic string unknown_outputs();
    string found = "";
    logic [4:0] axi = {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid};
    string axi_names [5] = '{"axi_awready", "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid"};
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      if ($isunknown(axi[4 - bit_index])) found = {found, " ", axi_names[bit_index]};
    end
    for (int port = 0; port < PORTS; port++) begin
      logic [8:0] pins = {lrx_req[port], lrx_flush[port], ltx_valid[port], ltx_first[port], ltx_ais[port],
                          fab_tx_valid[port], fab_tx_first[port], fab_rx_credit[port], fab_rx_up[port]};
      string names [9] = '{"lrx%0d_req", "lrx%0d_flush", "ltx%0d_valid", "ltx%0d_first", "ltx%0d_ais",
                           "fab_tx%0d_valid", "fab_tx%0d_first", "fab_rx%0d_credit", "fab_rx%0d_up"};
      for (int bit_index = 0; bit_index < 9; bit_index++) begin
        if ($isunknown(pins[8 - bit_index])) found = {found, " ", $sformatf(names[bit_index], port)};
      end
    end
    return found;
  endfunction

  function automatic int count_words(string text);
    int count = 0;
    for (int index = 0; index < text.len(); index++) begin
      if (text[index] == " ") count++;
    end
    return count;
  endfunction

  task automatic check_outputs(string phase);
    int bad_cycles = 0;
    string first = "";
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      string found;
      @(negedge core_clk);
      found = unknown_outputs();
      if (found != "") begin
        bad_cycles++;
        if (first == "") first = $sformatf("cycle %0d:%s", cycle, found);
      end
    end
    if (bad_cycles) begin
      unknowns++;
      $error("control outputs: %s: unknown in %0d of %0d cycles, first at %s", phase, bad_cycles, CHECK_CYCLES, first);
    end else begin
      $display("control outputs: %s: all 77 known for %0d cycles", phase, CHECK_CYCLES);
    end
  endtask

  task automatic axi_write(logic [15:0] address, logic [31:0] data);
    int waited = 0;
    @(negedge cfg_clk);
    axi_awvalid = 1;
    axi_awaddr = address;
    axi_wvalid = 1;
    axi_wdata = data;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (axi_awready !== 1'b1 && waited < 100);
    @(negedge cfg_clk);
    axi_awvalid = 0;
    axi_wvalid = 0;
    while (axi_bvalid !== 1'b1 && waited < 200) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (axi_bvalid !== 1'b1 || axi_bresp !== 2'b00) begin
      unknowns++;
      $error("control outputs: write of %h to %h answered %b after %0d cycles", data, address, axi_bresp, waited);
    end
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data);
    int waited = 0;
    @(negedge cfg_clk);
    axi_arvalid = 1;
    axi_araddr = address;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (axi_arready !== 1'b1 && waited < 100);
    @(negedge cfg_clk);
    axi_arvalid = 0;
    while (axi_rvalid !== 1'b1 && waited < 200) begin
      @(posedge cfg_clk);
      waited++;
    end
    data = axi_rvalid === 1'b1 ? axi_rdata : 'x;
  endtask

  initial begin
    logic [31:0] status;
    int polls;
    string found;

    // the run starts unknown: outputs read X before the reset has passed its synchronizers
    @(negedge core_clk);
    found = unknown_outputs();
    $display("control outputs: at the first core cycle in reset, %0d of 77 unknown", count_words(found));

    // resets held for 64 core cycles, then released
    repeat (63) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    cfg_rst_n = 1;
    line_rst_n = '1;
    repeat (100) @(posedge core_clk);
    @(negedge core_clk);
    fab_sync = 1;
    @(negedge core_clk);
    fab_sync = 0;
    repeat (100) @(posedge core_clk);
    check_outputs("after reset, no port provisioned");

    // every port provisioned, then the sequences given time to end
    axi_write(16'h0004, 32'h0000_00FF);
    polls = 0;
    do begin
      repeat (16) @(posedge cfg_clk);
      axi_read(16'h0008, status);
      polls++;
    end while (status[15:0] !== 16'h00FF && polls < 64);
    if (status[15:0] !== 16'h00FF) begin
      unknowns++;
      $error("control outputs: PORT_STATUS reads %h, not all eight ports active", status);
    end
    check_outputs("all eight ports provisioned");

    if (unknowns) begin
      $display("control outputs: FAIL");
      $fatal(1, "control outputs: %0d failures", unknowns);
    end
    $display("control outputs: PASS");
    $finish;
  end

endmodule
