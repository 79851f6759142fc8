module lupine_axi_master (
  input  logic        cfg_clk,
  input  logic        core_clk,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [15:0] axi_awaddr,
  output logic [2:0]  axi_awprot,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [15:0] axi_araddr,
  output logic [2:0]  axi_arprot,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp
);

  timeunit 1ps;
  timeprecision 1fs;

  import lupine_bench_pkg::*;

  // the slave answers within 16 cycles of its ready
  localparam int RESPONSE_LIMIT = 16;

  int writes_open;
  int reads_open;
  bit held_in_reset;
  longint write_response_cycle;
  longint read_response_cycle;
  logic [1:0] last_bresp;
  logic [1:0] last_rresp;
  logic [31:0] last_rdata;
  int start_limit;
  int reset_cycles;
  event finished;

  // pins change in the second half of a cfg cycle, at a falling core edge, away from every DUT clock edge
  task automatic drive_point();
    @(negedge cfg_clk);
    @(negedge core_clk);
  endtask

  initial begin
    axi_awvalid = 0;
    axi_awaddr = 0;
    axi_awprot = 0;
    axi_wvalid = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_bready = 1;
    axi_arvalid = 0;
    axi_araddr = 0;
    axi_arprot = 0;
    axi_rready = 1;
    writes_open = 0;
    reads_open = 0;
    held_in_reset = 0;
    start_limit = 400;
    reset_cycles = 0;
  end

  // responses, and responses that answer nothing, as seen at each edge
  always @(posedge cfg_clk) begin
    reset_cycles = env != null && env.cfg_reset_held ? reset_cycles + 1 : 0;
    if (reset_cycles > 3 && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 ||
                             axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0))
      env.fail("axi: ready or valid high in cfg reset");
    if (env != null && !held_in_reset && !env.cfg_reset_held) begin
      if (axi_bvalid === 1'b1) begin
        if (writes_open == 0)
          env.fail("axi: write response with no write open");
        writes_open--;
        last_bresp = axi_bresp;
        write_response_cycle = env.core_cycle;
      end
      if (axi_rvalid === 1'b1) begin
        if (reads_open == 0)
          env.fail("axi: read response with no read open");
        reads_open--;
        last_rresp = axi_rresp;
        last_rdata = axi_rdata;
        read_response_cycle = env.core_cycle;
      end
      if (axi_bvalid !== 1'b0 && axi_bvalid !== 1'b1)
        env.fail("axi_bvalid is unknown");
      if (axi_rvalid !== 1'b0 && axi_rvalid !== 1'b1)
        env.fail("axi_rvalid is unknown");
      if (axi_awready === 1'b1 && axi_wready !== 1'b1 || axi_wready === 1'b1 && axi_awready !== 1'b1)
        env.fail("axi: awready and wready not raised together");
    end
  end

  // the slave is reset: open transactions are forgotten
  task automatic abandon();
    held_in_reset = 1;
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    writes_open = 0;
    reads_open = 0;
  endtask

  task automatic resume();
    held_in_reset = 0;
  endtask

  task automatic wait_response(bit write, logic [15:0] address);
    int waited;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (write && axi_bvalid === 1'b1 || !write && axi_rvalid === 1'b1)
        return;
      if (waited > RESPONSE_LIMIT + 1) begin
        env.fail($sformatf("axi: %s %h got no response within %0d cycles", write ? "write to" : "read of", address,
                           RESPONSE_LIMIT));
        return;
      end
    end while (1);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response,
                       input logic [3:0] strobe = 4'hF);
    int waited;
    drive_point();
    axi_awvalid = 1;
    axi_awaddr = address;
    axi_awprot = 0;
    axi_wvalid = 1;
    axi_wdata = data;
    axi_wstrb = strobe;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > start_limit) begin
        env.fail($sformatf("axi: write to %h not taken", address));
        drive_point();
        axi_awvalid = 0;
        axi_wvalid = 0;
        response = 2'bxx;
        return;
      end
    end while (axi_awready !== 1'b1);
    writes_open++;
    fork
      begin
        drive_point();
        axi_awvalid = 0;
        axi_wvalid = 0;
      end
    join_none
    wait_response(1, address);
    response = axi_bvalid === 1'b1 ? axi_bresp : 2'bxx;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                      output longint issued, output longint answered);
    int waited;
    drive_point();
    axi_arvalid = 1;
    axi_araddr = address;
    axi_arprot = 0;
    issued = env.core_cycle;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > start_limit) begin
        env.fail($sformatf("axi: read of %h not taken", address));
        drive_point();
        axi_arvalid = 0;
        response = 2'bxx;
        return;
      end
    end while (axi_arready !== 1'b1);
    reads_open++;
    fork
      begin
        drive_point();
        axi_arvalid = 0;
      end
    join_none
    wait_response(0, address);
    answered = env.core_cycle;
    data = axi_rdata;
    response = axi_rvalid === 1'b1 ? axi_rresp : 2'bxx;
  endtask

  // a write and a read presented in the same cycle; write_first tells whose response came first
  task automatic write_and_read(input logic [15:0] write_address, input logic [31:0] write_data,
                                input logic [15:0] read_address, output logic [1:0] write_response,
                                output logic [31:0] read_data, output logic [1:0] read_response,
                                output bit write_first);
    bit write_taken;
    bit read_taken;
    int waited;
    drive_point();
    axi_awvalid = 1;
    axi_awaddr = write_address;
    axi_wvalid = 1;
    axi_wdata = write_data;
    axi_wstrb = 4'hF;
    axi_arvalid = 1;
    axi_araddr = read_address;
    write_taken = 0;
    read_taken = 0;
    write_response_cycle = -1;
    read_response_cycle = -1;
    waited = 0;
    while (write_response_cycle < 0 || read_response_cycle < 0) begin
      @(posedge cfg_clk);
      if (axi_bvalid === 1'b1) begin
        write_response_cycle = env.core_cycle;
        write_response = axi_bresp;
      end
      if (axi_rvalid === 1'b1) begin
        read_response_cycle = env.core_cycle;
        read_data = axi_rdata;
        read_response = axi_rresp;
      end
      if (!write_taken && axi_awready === 1'b1) begin
        write_taken = 1;
        writes_open++;
        fork
          begin
            drive_point();
            axi_awvalid = 0;
            axi_wvalid = 0;
          end
        join_none
      end
      if (!read_taken && axi_arready === 1'b1) begin
        read_taken = 1;
        reads_open++;
        fork
          begin
            drive_point();
            axi_arvalid = 0;
          end
        join_none
      end
      waited++;
      if (waited > start_limit) begin
        env.fail("axi: simultaneous write and read not completed");
        return;
      end
    end
    write_first = write_response_cycle < read_response_cycle;
  endtask

  // arvalid stays high from the first read to the last handshake, so the slave starts each read as soon as it can
  task automatic write_and_poll(lupine_access request);
    int taken;
    int waited;
    write(request.address, request.data, request.response, request.strobe);
    repeat (request.poll_delay)
      @(posedge cfg_clk);
    drive_point();
    axi_arvalid = 1;
    axi_araddr = request.read_address;
    axi_arprot = 0;
    taken = 0;
    waited = 0;
    while (request.poll_data.size() < request.polls) begin
      @(posedge cfg_clk);
      waited++;
      if (axi_rvalid === 1'b1) begin
        request.poll_data.push_back(axi_rdata);
        request.poll_response.push_back(axi_rresp);
        request.poll_cycle.push_back(env.core_cycle);
      end
      if (axi_arready === 1'b1 && taken < request.polls) begin
        taken++;
        reads_open++;
        if (taken == request.polls)
          fork
            begin
              drive_point();
              axi_arvalid = 0;
            end
          join_none
      end
      if (waited > (RESPONSE_LIMIT + 4) * request.polls) begin
        env.fail($sformatf("axi: %0d reads of %h after a write took more than %0d cycles", request.polls,
                           request.read_address, waited));
        drive_point();
        axi_arvalid = 0;
        return;
      end
    end
  endtask

  // the one process that runs the bench's transactions, in order
  initial begin
    lupine_access request;
    forever begin
      @(negedge core_clk);
      if (env == null || env.axi_requests.size() == 0)
        continue;
      request = env.axi_requests.pop_front();
      if (request.polls > 0)
        write_and_poll(request);
      else if (request.both)
        write_and_read(request.address, request.data, request.read_address, request.response, request.read_data,
                       request.read_response, request.write_first);
      else if (request.write)
        write(request.address, request.data, request.response, request.strobe);
      else
        read(request.address, request.read_data, request.response, request.issued, request.answered);
      request.done = 1;
      -> finished;
    end
  end

endmodule
