module lupine_sar (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         fab_sync,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         line_clk0,
  input  logic         line_rst_n0,
  output logic         lrx0_req,
  output logic [5:0]   lrx0_req_chan,
  output logic         lrx0_flush,
  input  logic         lrx0_flush_ack,
  input  logic         lrx0_valid,
  input  logic         lrx0_first,
  input  logic         lrx0_empty,
  input  logic [127:0] lrx0_data,
  output logic         ltx0_valid,
  output logic         ltx0_first,
  output logic [5:0]   ltx0_chan,
  output logic         ltx0_ais,
  output logic [127:0] ltx0_data,
  output logic         fab_tx0_valid,
  output logic         fab_tx0_first,
  output logic [127:0] fab_tx0_data,
  output logic [15:0]  fab_tx0_hdr,
  input  logic         fab_tx0_credit,
  input  logic         fab_tx0_up,
  input  logic         fab_rx0_valid,
  input  logic         fab_rx0_first,
  input  logic [127:0] fab_rx0_data,
  input  logic [15:0]  fab_rx0_hdr,
  output logic         fab_rx0_credit,
  output logic         fab_rx0_up,

  input  logic         line_clk1,
  input  logic         line_rst_n1,
  output logic         lrx1_req,
  output logic [5:0]   lrx1_req_chan,
  output logic         lrx1_flush,
  input  logic         lrx1_flush_ack,
  input  logic         lrx1_valid,
  input  logic         lrx1_first,
  input  logic         lrx1_empty,
  input  logic [127:0] lrx1_data,
  output logic         ltx1_valid,
  output logic         ltx1_first,
  output logic [5:0]   ltx1_chan,
  output logic         ltx1_ais,
  output logic [127:0] ltx1_data,
  output logic         fab_tx1_valid,
  output logic         fab_tx1_first,
  output logic [127:0] fab_tx1_data,
  output logic [15:0]  fab_tx1_hdr,
  input  logic         fab_tx1_credit,
  input  logic         fab_tx1_up,
  input  logic         fab_rx1_valid,
  input  logic         fab_rx1_first,
  input  logic [127:0] fab_rx1_data,
  input  logic [15:0]  fab_rx1_hdr,
  output logic         fab_rx1_credit,
  output logic         fab_rx1_up,

  input  logic         line_clk2,
  input  logic         line_rst_n2,
  output logic         lrx2_req,
  output logic [5:0]   lrx2_req_chan,
  output logic         lrx2_flush,
  input  logic         lrx2_flush_ack,
  input  logic         lrx2_valid,
  input  logic         lrx2_first,
  input  logic         lrx2_empty,
  input  logic [127:0] lrx2_data,
  output logic         ltx2_valid,
  output logic         ltx2_first,
  output logic [5:0]   ltx2_chan,
  output logic         ltx2_ais,
  output logic [127:0] ltx2_data,
  output logic         fab_tx2_valid,
  output logic         fab_tx2_first,
  output logic [127:0] fab_tx2_data,
  output logic [15:0]  fab_tx2_hdr,
  input  logic         fab_tx2_credit,
  input  logic         fab_tx2_up,
  input  logic         fab_rx2_valid,
  input  logic         fab_rx2_first,
  input  logic [127:0] fab_rx2_data,
  input  logic [15:0]  fab_rx2_hdr,
  output logic         fab_rx2_credit,
  output logic         fab_rx2_up,

  input  logic         line_clk3,
  input  logic         line_rst_n3,
  output logic         lrx3_req,
  output logic [5:0]   lrx3_req_chan,
  output logic         lrx3_flush,
  input  logic         lrx3_flush_ack,
  input  logic         lrx3_valid,
  input  logic         lrx3_first,
  input  logic         lrx3_empty,
  input  logic [127:0] lrx3_data,
  output logic         ltx3_valid,
  output logic         ltx3_first,
  output logic [5:0]   ltx3_chan,
  output logic         ltx3_ais,
  output logic [127:0] ltx3_data,
  output logic         fab_tx3_valid,
  output logic         fab_tx3_first,
  output logic [127:0] fab_tx3_data,
  output logic [15:0]  fab_tx3_hdr,
  input  logic         fab_tx3_credit,
  input  logic         fab_tx3_up,
  input  logic         fab_rx3_valid,
  input  logic         fab_rx3_first,
  input  logic [127:0] fab_rx3_data,
  input  logic [15:0]  fab_rx3_hdr,
  output logic         fab_rx3_credit,
  output logic         fab_rx3_up,

  input  logic         line_clk4,
  input  logic         line_rst_n4,
  output logic         lrx4_req,
  output logic [5:0]   lrx4_req_chan,
  output logic         lrx4_flush,
  input  logic         lrx4_flush_ack,
  input  logic         lrx4_valid,
  input  logic         lrx4_first,
  input  logic         lrx4_empty,
  input  logic [127:0] lrx4_data,
  output logic         ltx4_valid,
  output logic         ltx4_first,
  output logic [5:0]   ltx4_chan,
  output logic         ltx4_ais,
  output logic [127:0] ltx4_data,
  output logic         fab_tx4_valid,
  output logic         fab_tx4_first,
  output logic [127:0] fab_tx4_data,
  output logic [15:0]  fab_tx4_hdr,
  input  logic         fab_tx4_credit,
  input  logic         fab_tx4_up,
  input  logic         fab_rx4_valid,
  input  logic         fab_rx4_first,
  input  logic [127:0] fab_rx4_data,
  input  logic [15:0]  fab_rx4_hdr,
  output logic         fab_rx4_credit,
  output logic         fab_rx4_up,

  input  logic         line_clk5,
  input  logic         line_rst_n5,
  output logic         lrx5_req,
  output logic [5:0]   lrx5_req_chan,
  output logic         lrx5_flush,
  input  logic         lrx5_flush_ack,
  input  logic         lrx5_valid,
  input  logic         lrx5_first,
  input  logic         lrx5_empty,
  input  logic [127:0] lrx5_data,
  output logic         ltx5_valid,
  output logic         ltx5_first,
  output logic [5:0]   ltx5_chan,
  output logic         ltx5_ais,
  output logic [127:0] ltx5_data,
  output logic         fab_tx5_valid,
  output logic         fab_tx5_first,
  output logic [127:0] fab_tx5_data,
  output logic [15:0]  fab_tx5_hdr,
  input  logic         fab_tx5_credit,
  input  logic         fab_tx5_up,
  input  logic         fab_rx5_valid,
  input  logic         fab_rx5_first,
  input  logic [127:0] fab_rx5_data,
  input  logic [15:0]  fab_rx5_hdr,
  output logic         fab_rx5_credit,
  output logic         fab_rx5_up,

  input  logic         line_clk6,
  input  logic         line_rst_n6,
  output logic         lrx6_req,
  output logic [5:0]   lrx6_req_chan,
  output logic         lrx6_flush,
  input  logic         lrx6_flush_ack,
  input  logic         lrx6_valid,
  input  logic         lrx6_first,
  input  logic         lrx6_empty,
  input  logic [127:0] lrx6_data,
  output logic         ltx6_valid,
  output logic         ltx6_first,
  output logic [5:0]   ltx6_chan,
  output logic         ltx6_ais,
  output logic [127:0] ltx6_data,
  output logic         fab_tx6_valid,
  output logic         fab_tx6_first,
  output logic [127:0] fab_tx6_data,
  output logic [15:0]  fab_tx6_hdr,
  input  logic         fab_tx6_credit,
  input  logic         fab_tx6_up,
  input  logic         fab_rx6_valid,
  input  logic         fab_rx6_first,
  input  logic [127:0] fab_rx6_data,
  input  logic [15:0]  fab_rx6_hdr,
  output logic         fab_rx6_credit,
  output logic         fab_rx6_up,

  input  logic         line_clk7,
  input  logic         line_rst_n7,
  output logic         lrx7_req,
  output logic [5:0]   lrx7_req_chan,
  output logic         lrx7_flush,
  input  logic         lrx7_flush_ack,
  input  logic         lrx7_valid,
  input  logic         lrx7_first,
  input  logic         lrx7_empty,
  input  logic [127:0] lrx7_data,
  output logic         ltx7_valid,
  output logic         ltx7_first,
  output logic [5:0]   ltx7_chan,
  output logic         ltx7_ais,
  output logic [127:0] ltx7_data,
  output logic         fab_tx7_valid,
  output logic         fab_tx7_first,
  output logic [127:0] fab_tx7_data,
  output logic [15:0]  fab_tx7_hdr,
  input  logic         fab_tx7_credit,
  input  logic         fab_tx7_up,
  input  logic         fab_rx7_valid,
  input  logic         fab_rx7_first,
  input  logic [127:0] fab_rx7_data,
  input  logic [15:0]  fab_rx7_hdr,
  output logic         fab_rx7_credit,
  output logic         fab_rx7_up
);

  // beats stored per port and bank behind the port's queue register
  localparam int QUEUE_DEPTH = 2;

  // registers from the slot counter to the partition pins
  localparam int BROADCAST_DEPTH = 2;

  logic core_root;
  logic cfg_root;
  logic core_reset_n;
  logic cfg_reset_n;
  logic forced_open;

  logic [7:0] provision;
  logic [7:0] port_gate_enable;
  logic [7:0] port_active;
  logic [7:0] port_active_next;
  logic [7:0] port_busy;
  logic [7:0] port_clock;
  logic [7:0] queue_empty;
  logic [7:0] csr_pending;
  logic       band_target;
  logic       band_gate_enable;
  logic       band_active;
  logic       band_clock;

  logic [15:0] slot_counter;
  logic [1:0]  phase_counter;
  logic        aligned;
  logic        sync_error;
  logic [5:0]  playout_delay;

  logic        request;
  logic        request_write;
  logic        request_full;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        register_access;
  logic [31:0] register_rdata;
  logic        register_error;

  logic [7:0] ftx_valid;
  logic [7:0] ftx_first;
  logic [7:0] frx_credit;
  logic [7:0] frx_up;

  logic [7:0][7:0] port_scan_in;
  logic [7:0][7:0] port_scan_out;

  logic [7:0]        wr_valid;
  logic [7:0][1:0]   wr_pos;
  logic [7:0][4:0]   wr_entry;
  logic [7:0][127:0] wr_data;
  logic [7:0]        rd_valid;
  logic [7:0][1:0]   rd_pos;
  logic [7:0][4:0]   rd_entry;
  logic [7:0][127:0] rd_data;
  logic [7:0]        read_valid;

  logic [7:0]        csr_valid;
  logic              csr_write;
  logic [11:0]       csr_addr;
  logic [31:0]       csr_wdata;
  logic [7:0]        csr_ready;
  logic [7:0][31:0]  csr_rdata;
  logic [7:0]        csr_error;

  logic [7:0][15:0]  slot_count;
  logic [7:0][1:0]   slot_phase;
  logic [7:0]        slot_aligned;
  logic [7:0][5:0]   slot_delay;

  logic [7:0][3:0]        queue_valid;
  logic [7:0][3:0][4:0]   queue_entry;
  logic [7:0][3:0][127:0] queue_data;
  logic [7:0][3:0]        pop;
  logic [7:0]             queue_overflow;
  logic [7:0][3:0]        head_valid;
  logic [7:0][3:0][4:0]   head_entry;
  logic [7:0][3:0][127:0] head_data;
  logic [7:0][3:0]        bank_grant;

  logic [7:0]        write_enable;
  logic [7:0][6:0]   write_address;
  logic [7:0][127:0] write_data;
  logic [7:0]        read_enable;
  logic [7:0][6:0]   read_address;
  logic [7:0][127:0] macro_data;
  logic [7:0][127:0] bank_data;

  // root clocks
  lupine_clk_mux u_core_clock_mux (
    .clk_func (core_clk),
    .clk_scan (scan_clk),
    .select   (scan_mode),
    .clk_out  (core_root)
  );

  lupine_clk_mux u_cfg_clock_mux (
    .clk_func (cfg_clk),
    .clk_scan (scan_clk),
    .select   (scan_mode),
    .clk_out  (cfg_root)
  );

  // resets
  lupine_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (core_root),
    .d   (core_rst_n),
    .q   (core_reset_n)
  );

  lupine_sync #(
    .WIDTH (1)
  ) u_cfg_reset_sync (
    .clk (cfg_root),
    .d   (cfg_rst_n),
    .q   (cfg_reset_n)
  );

  sar_reset_window u_reset_window (
    .clk         (core_root),
    .reset_n     (core_reset_n),
    .forced_open (forced_open)
  );

  // memory band region
  assign band_target = (|provision) || (|port_busy) || (|port_active);

  // a shorter hold releases the band before a port provisioned together with it, so the port still waits 8 cycles
  sar_region_control #(
    .HOLD (6)
  ) u_band_control (
    .clk             (core_root),
    .reset_n         (core_reset_n),
    .forced_open     (forced_open),
    .target          (band_target),
    .drained         (1'b1),
    .release_allowed (1'b1),
    .gate_enable     (band_gate_enable),
    .active          (band_active),
    .active_next     (),
    .busy            ()
  );

  lupine_clk_gate u_band_gate (
    .clk         (core_root),
    .enable      (band_gate_enable),
    .test_enable (scan_en),
    .gclk        (band_clock)
  );

  // port regions
  sar_region_control #(
    .HOLD (8)
  ) u_port_control0 (
    .clk             (core_root),
    .reset_n         (core_reset_n),
    .forced_open     (forced_open),
    .target          (provision[0]),
    .drained         (queue_empty[0] && !csr_pending[0]),
    .release_allowed (band_active),
    .gate_enable     (port_gate_enable[0]),
    .active          (port_active[0]),
    .active_next     (port_active_next[0]),
    .busy            (port_busy[0])
  );

  lupine_clk_gate u_port_gate0 (
    .clk         (core_root),
    .enable      (port_gate_enable[0]),
    .test_enable (scan_en),
    .gclk        (port_clock[0])
  );

  sar_region_control #(
    .HOLD (8)
  ) u_port_control1 (
    .clk             (core_root),
    .reset_n         (core_reset_n),
    .forced_open     (forced_open),
    .target          (provision[1]),
    .drained         (queue_empty[1] && !csr_pending[1]),
    .release_allowed (band_active),
    .gate_enable     (port_gate_enable[1]),
    .active          (port_active[1]),
    .active_next     (port_active_next[1]),
    .busy            (port_busy[1])
  );

  lupine_clk_gate u_port_gate1 (
    .clk         (core_root),
    .enable      (port_gate_enable[1]),
    .test_enable (scan_en),
    .gclk        (port_clock[1])
  );

  sar_region_control #(
    .HOLD (8)
  ) u_port_control2 (
    .clk             (core_root),
    .reset_n         (core_reset_n),
    .forced_open     (forced_open),
    .target          (provision[2]),
    .drained         (queue_empty[2] && !csr_pending[2]),
    .release_allowed (band_active),
    .gate_enable     (port_gate_enable[2]),
    .active          (port_active[2]),
    .active_next     (port_active_next[2]),
    .busy            (port_busy[2])
  );

  lupine_clk_gate u_port_gate2 (
    .clk         (core_root),
    .enable      (port_gate_enable[2]),
    .test_enable (scan_en),
    .gclk        (port_clock[2])
  );

  sar_region_control #(
    .HOLD (8)
  ) u_port_control3 (
    .clk             (core_root),
    .reset_n         (core_reset_n),
    .forced_open     (forced_open),
    .target          (provision[3]),
    .drained         (queue_empty[3] && !csr_pending[3]),
    .release_allowed (band_active),
    .gate_enable     (port_gate_enable[3]),
    .active          (port_active[3]),
    .active_next     (port_active_next[3]),
    .busy            (port_busy[3])
  );

  lupine_clk_gate u_port_gate3 (
    .clk         (core_root),
    .enable      (port_gate_enable[3]),
    .test_enable (scan_en),
    .gclk        (port_clock[3])
  );

  sar_region_control #(
    .HOLD (8)
  ) u_port_control4 (
    .clk             (core_root),
    .reset_n         (core_reset_n),
    .forced_open     (forced_open),
    .target          (provision[4]),
    .drained         (queue_empty[4] && !csr_pending[4]),
    .release_allowed (band_active),
    .gate_enable     (port_gate_enable[4]),
    .active          (port_active[4]),
    .active_next     (port_active_next[4]),
    .busy            (port_busy[4])
  );

  lupine_clk_gate u_port_gate4 (
    .clk         (core_root),
    .enable      (port_gate_enable[4]),
    .test_enable (scan_en),
    .gclk        (port_clock[4])
  );

  sar_region_control #(
    .HOLD (8)
  ) u_port_control5 (
    .clk             (core_root),
    .reset_n         (core_reset_n),
    .forced_open     (forced_open),
    .target          (provision[5]),
    .drained         (queue_empty[5] && !csr_pending[5]),
    .release_allowed (band_active),
    .gate_enable     (port_gate_enable[5]),
    .active          (port_active[5]),
    .active_next     (port_active_next[5]),
    .busy            (port_busy[5])
  );

  lupine_clk_gate u_port_gate5 (
    .clk         (core_root),
    .enable      (port_gate_enable[5]),
    .test_enable (scan_en),
    .gclk        (port_clock[5])
  );

  sar_region_control #(
    .HOLD (8)
  ) u_port_control6 (
    .clk             (core_root),
    .reset_n         (core_reset_n),
    .forced_open     (forced_open),
    .target          (provision[6]),
    .drained         (queue_empty[6] && !csr_pending[6]),
    .release_allowed (band_active),
    .gate_enable     (port_gate_enable[6]),
    .active          (port_active[6]),
    .active_next     (port_active_next[6]),
    .busy            (port_busy[6])
  );

  lupine_clk_gate u_port_gate6 (
    .clk         (core_root),
    .enable      (port_gate_enable[6]),
    .test_enable (scan_en),
    .gclk        (port_clock[6])
  );

  sar_region_control #(
    .HOLD (8)
  ) u_port_control7 (
    .clk             (core_root),
    .reset_n         (core_reset_n),
    .forced_open     (forced_open),
    .target          (provision[7]),
    .drained         (queue_empty[7] && !csr_pending[7]),
    .release_allowed (band_active),
    .gate_enable     (port_gate_enable[7]),
    .active          (port_active[7]),
    .active_next     (port_active_next[7]),
    .busy            (port_busy[7])
  );

  lupine_clk_gate u_port_gate7 (
    .clk         (core_root),
    .enable      (port_gate_enable[7]),
    .test_enable (scan_en),
    .gclk        (port_clock[7])
  );

  // slot counter and its broadcast
  sar_slot_counter u_slot_counter (
    .clk          (core_root),
    .reset_n      (core_reset_n),
    .fab_sync     (fab_sync),
    .slot_count   (slot_counter),
    .slot_phase   (phase_counter),
    .slot_aligned (aligned),
    .sync_error   (sync_error)
  );

  sar_slot_broadcast #(
    .DEPTH (BROADCAST_DEPTH)
  ) u_slot_broadcast (
    .clk          (core_root),
    .reset_n      (core_reset_n),
    .count        (slot_counter),
    .phase        (phase_counter),
    .aligned      (aligned),
    .delay        (playout_delay),
    .slot_count   (slot_count),
    .slot_phase   (slot_phase),
    .slot_aligned (slot_aligned),
    .slot_delay   (slot_delay)
  );

  // configuration
  sar_axi_slave u_axi_slave (
    .clk             (cfg_root),
    .reset_n         (cfg_reset_n),
    .core_held       (!core_reset_n),
    .core_ready      (!forced_open),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .request         (request),
    .request_write   (request_write),
    .request_full    (request_full),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_rdata  (response_rdata)
  );

  sar_config u_config (
    .clk             (core_root),
    .reset_n         (core_reset_n),
    .forced_open     (forced_open),
    .request         (request),
    .request_write   (request_write),
    .request_full    (request_full),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_rdata  (response_rdata),
    .register_access (register_access),
    .register_rdata  (register_rdata),
    .register_error  (register_error),
    .port_active     (port_active),
    .csr_pending     (csr_pending),
    .csr_valid       (csr_valid),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ready       (csr_ready),
    .csr_rdata       (csr_rdata),
    .csr_error       (csr_error)
  );

  sar_registers u_registers (
    .clk            (core_root),
    .reset_n        (core_reset_n),
    .access         (register_access),
    .write          (request_write),
    .address        (request_address[11:0]),
    .wdata          (request_wdata),
    .rdata          (register_rdata),
    .error          (register_error),
    .provision      (provision),
    .playout_delay  (playout_delay),
    .port_active    (port_active),
    .port_busy      (port_busy),
    .band_open      (band_gate_enable),
    .slot_count     (slot_counter),
    .slot_aligned   (aligned),
    .sync_error     (sync_error),
    .queue_overflow (queue_overflow)
  );

  // write queues, four per port, and read returns
  for (genvar port = 0; port < 8; port++) begin : gen_port
    sar_write_queue #(
      .PORT  (port),
      .DEPTH (QUEUE_DEPTH)
    ) u_write_queue (
      .clk         (band_clock),
      .reset_n     (band_active),
      .port_active (port_active[port]),
      .wr_valid    (wr_valid[port]),
      .wr_pos      (wr_pos[port]),
      .wr_entry    (wr_entry[port]),
      .wr_data     (wr_data[port]),
      .head_valid  (queue_valid[port]),
      .head_entry  (queue_entry[port]),
      .head_data   (queue_data[port]),
      .pop         (pop[port]),
      .empty       (queue_empty[port]),
      .overflow    (queue_overflow[port])
    );

    sar_read_return #(
      .PORT (port)
    ) u_read_return (
      .clk       (band_clock),
      .reset_n   (band_active),
      .rd_valid  (read_valid[port]),
      .rd_pos    (rd_pos[port]),
      .bank_data (bank_data[4 * (port / 4) +: 4]),
      .rd_data   (rd_data[port])
    );
  end

  assign read_valid = rd_valid & port_active;

  // queue k of port p feeds bank {p[2], k} as its port p mod 4
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int port = 0; port < 4; port++) begin
        head_valid[bank][port] = queue_valid[4 * (bank / 4) + port][bank % 4];
        head_entry[bank][port] = queue_entry[4 * (bank / 4) + port][bank % 4];
        head_data[bank][port] = queue_data[4 * (bank / 4) + port][bank % 4];
        pop[4 * (bank / 4) + port][bank % 4] = bank_grant[bank][port];
      end
    end
  end

  // arbitration and read select at each bank, over the four ports of its half
  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    sar_write_arbiter u_write_arbiter (
      .clk           (band_clock),
      .reset_n       (band_active),
      .head_valid    (head_valid[bank]),
      .head_entry    (head_entry[bank]),
      .head_data     (head_data[bank]),
      .grant         (bank_grant[bank]),
      .write_enable  (write_enable[bank]),
      .write_address (write_address[bank]),
      .write_data    (write_data[bank])
    );

    sar_read_select #(
      .BANK (bank)
    ) u_read_select (
      .clk          (band_clock),
      .reset_n      (band_active),
      .rd_valid     (read_valid[4 * (bank / 4) +: 4]),
      .rd_pos       (rd_pos[4 * (bank / 4) +: 4]),
      .rd_entry     (rd_entry[4 * (bank / 4) +: 4]),
      .read_enable  (read_enable[bank]),
      .read_address (read_address[bank]),
      .macro_data   (macro_data[bank]),
      .read_data    (bank_data[bank])
    );
  end

  // reorder buffer
  lupine_bank u_bank0 (
    .clk           (band_clock),
    .test_enable   (scan_en),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (macro_data[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0])
  );

  lupine_bank u_bank1 (
    .clk           (band_clock),
    .test_enable   (scan_en),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (macro_data[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1])
  );

  lupine_bank u_bank2 (
    .clk           (band_clock),
    .test_enable   (scan_en),
    .read_enable   (read_enable[2]),
    .read_address  (read_address[2]),
    .read_data     (macro_data[2]),
    .write_enable  (write_enable[2]),
    .write_address (write_address[2]),
    .write_data    (write_data[2])
  );

  lupine_bank u_bank3 (
    .clk           (band_clock),
    .test_enable   (scan_en),
    .read_enable   (read_enable[3]),
    .read_address  (read_address[3]),
    .read_data     (macro_data[3]),
    .write_enable  (write_enable[3]),
    .write_address (write_address[3]),
    .write_data    (write_data[3])
  );

  lupine_bank u_bank4 (
    .clk           (band_clock),
    .test_enable   (scan_en),
    .read_enable   (read_enable[4]),
    .read_address  (read_address[4]),
    .read_data     (macro_data[4]),
    .write_enable  (write_enable[4]),
    .write_address (write_address[4]),
    .write_data    (write_data[4])
  );

  lupine_bank u_bank5 (
    .clk           (band_clock),
    .test_enable   (scan_en),
    .read_enable   (read_enable[5]),
    .read_address  (read_address[5]),
    .read_data     (macro_data[5]),
    .write_enable  (write_enable[5]),
    .write_address (write_address[5]),
    .write_data    (write_data[5])
  );

  lupine_bank u_bank6 (
    .clk           (band_clock),
    .test_enable   (scan_en),
    .read_enable   (read_enable[6]),
    .read_address  (read_address[6]),
    .read_data     (macro_data[6]),
    .write_enable  (write_enable[6]),
    .write_address (write_address[6]),
    .write_data    (write_data[6])
  );

  lupine_bank u_bank7 (
    .clk           (band_clock),
    .test_enable   (scan_en),
    .read_enable   (read_enable[7]),
    .read_address  (read_address[7]),
    .read_data     (macro_data[7]),
    .write_enable  (write_enable[7]),
    .write_address (write_address[7]),
    .write_data    (write_data[7])
  );
  // partition chains in the order 0, 1, 2, 3, 7, 6, 5, 4, the top's own segments go in front when the chains are stitched
  assign port_scan_in[0] = scan_in;
  assign port_scan_in[1] = port_scan_out[0];
  assign port_scan_in[2] = port_scan_out[1];
  assign port_scan_in[3] = port_scan_out[2];
  assign port_scan_in[7] = port_scan_out[3];
  assign port_scan_in[6] = port_scan_out[7];
  assign port_scan_in[5] = port_scan_out[6];
  assign port_scan_in[4] = port_scan_out[5];
  assign scan_out = port_scan_out[4];

  // fabric control outputs, masked by a copy of the port-active bit beside the pins
  sar_pin_mask u_pin_mask0 (
    .clk           (core_root),
    .reset_n       (core_reset_n),
    .active_next   (port_active_next[0]),
    .ftx_valid     (ftx_valid[0]),
    .ftx_first     (ftx_first[0]),
    .frx_credit    (frx_credit[0]),
    .frx_up        (frx_up[0]),
    .fab_tx_valid  (fab_tx0_valid),
    .fab_tx_first  (fab_tx0_first),
    .fab_rx_credit (fab_rx0_credit),
    .fab_rx_up     (fab_rx0_up)
  );

  sar_pin_mask u_pin_mask1 (
    .clk           (core_root),
    .reset_n       (core_reset_n),
    .active_next   (port_active_next[1]),
    .ftx_valid     (ftx_valid[1]),
    .ftx_first     (ftx_first[1]),
    .frx_credit    (frx_credit[1]),
    .frx_up        (frx_up[1]),
    .fab_tx_valid  (fab_tx1_valid),
    .fab_tx_first  (fab_tx1_first),
    .fab_rx_credit (fab_rx1_credit),
    .fab_rx_up     (fab_rx1_up)
  );

  sar_pin_mask u_pin_mask2 (
    .clk           (core_root),
    .reset_n       (core_reset_n),
    .active_next   (port_active_next[2]),
    .ftx_valid     (ftx_valid[2]),
    .ftx_first     (ftx_first[2]),
    .frx_credit    (frx_credit[2]),
    .frx_up        (frx_up[2]),
    .fab_tx_valid  (fab_tx2_valid),
    .fab_tx_first  (fab_tx2_first),
    .fab_rx_credit (fab_rx2_credit),
    .fab_rx_up     (fab_rx2_up)
  );

  sar_pin_mask u_pin_mask3 (
    .clk           (core_root),
    .reset_n       (core_reset_n),
    .active_next   (port_active_next[3]),
    .ftx_valid     (ftx_valid[3]),
    .ftx_first     (ftx_first[3]),
    .frx_credit    (frx_credit[3]),
    .frx_up        (frx_up[3]),
    .fab_tx_valid  (fab_tx3_valid),
    .fab_tx_first  (fab_tx3_first),
    .fab_rx_credit (fab_rx3_credit),
    .fab_rx_up     (fab_rx3_up)
  );

  sar_pin_mask u_pin_mask4 (
    .clk           (core_root),
    .reset_n       (core_reset_n),
    .active_next   (port_active_next[4]),
    .ftx_valid     (ftx_valid[4]),
    .ftx_first     (ftx_first[4]),
    .frx_credit    (frx_credit[4]),
    .frx_up        (frx_up[4]),
    .fab_tx_valid  (fab_tx4_valid),
    .fab_tx_first  (fab_tx4_first),
    .fab_rx_credit (fab_rx4_credit),
    .fab_rx_up     (fab_rx4_up)
  );

  sar_pin_mask u_pin_mask5 (
    .clk           (core_root),
    .reset_n       (core_reset_n),
    .active_next   (port_active_next[5]),
    .ftx_valid     (ftx_valid[5]),
    .ftx_first     (ftx_first[5]),
    .frx_credit    (frx_credit[5]),
    .frx_up        (frx_up[5]),
    .fab_tx_valid  (fab_tx5_valid),
    .fab_tx_first  (fab_tx5_first),
    .fab_rx_credit (fab_rx5_credit),
    .fab_rx_up     (fab_rx5_up)
  );

  sar_pin_mask u_pin_mask6 (
    .clk           (core_root),
    .reset_n       (core_reset_n),
    .active_next   (port_active_next[6]),
    .ftx_valid     (ftx_valid[6]),
    .ftx_first     (ftx_first[6]),
    .frx_credit    (frx_credit[6]),
    .frx_up        (frx_up[6]),
    .fab_tx_valid  (fab_tx6_valid),
    .fab_tx_first  (fab_tx6_first),
    .fab_rx_credit (fab_rx6_credit),
    .fab_rx_up     (fab_rx6_up)
  );

  sar_pin_mask u_pin_mask7 (
    .clk           (core_root),
    .reset_n       (core_reset_n),
    .active_next   (port_active_next[7]),
    .ftx_valid     (ftx_valid[7]),
    .ftx_first     (ftx_first[7]),
    .frx_credit    (frx_credit[7]),
    .frx_up        (frx_up[7]),
    .fab_tx_valid  (fab_tx7_valid),
    .fab_tx_first  (fab_tx7_first),
    .fab_rx_credit (fab_rx7_credit),
    .fab_rx_up     (fab_rx7_up)
  );

  // Partitions. Each scan_clk pin takes the partition's gated core clock, which carries scan_clk in shift mode, so
  // that its core and line roots share one clock path to its pins; fed from the scan_clk port, the two trunks'
  // own variation failed hold inside the partitions in flat timing.
  lupine_port u_port0 (
    .core_clk      (port_clock[0]),
    .line_clk      (line_clk0),
    .scan_clk      (port_clock[0]),
    .core_rst_n    (port_active[0]),
    .line_rst_n    (line_rst_n0),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (port_scan_in[0]),
    .scan_out      (port_scan_out[0]),
    .lrx_req       (lrx0_req),
    .lrx_req_chan  (lrx0_req_chan),
    .lrx_flush     (lrx0_flush),
    .lrx_flush_ack (lrx0_flush_ack),
    .lrx_valid     (lrx0_valid),
    .lrx_first     (lrx0_first),
    .lrx_empty     (lrx0_empty),
    .lrx_data      (lrx0_data),
    .ltx_valid     (ltx0_valid),
    .ltx_first     (ltx0_first),
    .ltx_chan      (ltx0_chan),
    .ltx_ais       (ltx0_ais),
    .ltx_data      (ltx0_data),
    .ftx_valid     (ftx_valid[0]),
    .ftx_first     (ftx_first[0]),
    .ftx_data      (fab_tx0_data),
    .ftx_hdr       (fab_tx0_hdr),
    .ftx_credit    (fab_tx0_credit),
    .ftx_up        (fab_tx0_up),
    .frx_valid     (fab_rx0_valid),
    .frx_first     (fab_rx0_first),
    .frx_data      (fab_rx0_data),
    .frx_hdr       (fab_rx0_hdr),
    .frx_credit    (frx_credit[0]),
    .frx_up        (frx_up[0]),
    .wr_valid      (wr_valid[0]),
    .wr_pos        (wr_pos[0]),
    .wr_entry      (wr_entry[0]),
    .wr_data       (wr_data[0]),
    .rd_valid      (rd_valid[0]),
    .rd_pos        (rd_pos[0]),
    .rd_entry      (rd_entry[0]),
    .rd_data       (rd_data[0]),
    .csr_valid     (csr_valid[0]),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ready     (csr_ready[0]),
    .csr_rdata     (csr_rdata[0]),
    .csr_error     (csr_error[0]),
    .slot_count    (slot_count[0]),
    .slot_phase    (slot_phase[0]),
    .slot_aligned  (slot_aligned[0]),
    .slot_delay    (slot_delay[0])
  );

  lupine_port u_port1 (
    .core_clk      (port_clock[1]),
    .line_clk      (line_clk1),
    .scan_clk      (port_clock[1]),
    .core_rst_n    (port_active[1]),
    .line_rst_n    (line_rst_n1),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (port_scan_in[1]),
    .scan_out      (port_scan_out[1]),
    .lrx_req       (lrx1_req),
    .lrx_req_chan  (lrx1_req_chan),
    .lrx_flush     (lrx1_flush),
    .lrx_flush_ack (lrx1_flush_ack),
    .lrx_valid     (lrx1_valid),
    .lrx_first     (lrx1_first),
    .lrx_empty     (lrx1_empty),
    .lrx_data      (lrx1_data),
    .ltx_valid     (ltx1_valid),
    .ltx_first     (ltx1_first),
    .ltx_chan      (ltx1_chan),
    .ltx_ais       (ltx1_ais),
    .ltx_data      (ltx1_data),
    .ftx_valid     (ftx_valid[1]),
    .ftx_first     (ftx_first[1]),
    .ftx_data      (fab_tx1_data),
    .ftx_hdr       (fab_tx1_hdr),
    .ftx_credit    (fab_tx1_credit),
    .ftx_up        (fab_tx1_up),
    .frx_valid     (fab_rx1_valid),
    .frx_first     (fab_rx1_first),
    .frx_data      (fab_rx1_data),
    .frx_hdr       (fab_rx1_hdr),
    .frx_credit    (frx_credit[1]),
    .frx_up        (frx_up[1]),
    .wr_valid      (wr_valid[1]),
    .wr_pos        (wr_pos[1]),
    .wr_entry      (wr_entry[1]),
    .wr_data       (wr_data[1]),
    .rd_valid      (rd_valid[1]),
    .rd_pos        (rd_pos[1]),
    .rd_entry      (rd_entry[1]),
    .rd_data       (rd_data[1]),
    .csr_valid     (csr_valid[1]),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ready     (csr_ready[1]),
    .csr_rdata     (csr_rdata[1]),
    .csr_error     (csr_error[1]),
    .slot_count    (slot_count[1]),
    .slot_phase    (slot_phase[1]),
    .slot_aligned  (slot_aligned[1]),
    .slot_delay    (slot_delay[1])
  );

  lupine_port u_port2 (
    .core_clk      (port_clock[2]),
    .line_clk      (line_clk2),
    .scan_clk      (port_clock[2]),
    .core_rst_n    (port_active[2]),
    .line_rst_n    (line_rst_n2),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (port_scan_in[2]),
    .scan_out      (port_scan_out[2]),
    .lrx_req       (lrx2_req),
    .lrx_req_chan  (lrx2_req_chan),
    .lrx_flush     (lrx2_flush),
    .lrx_flush_ack (lrx2_flush_ack),
    .lrx_valid     (lrx2_valid),
    .lrx_first     (lrx2_first),
    .lrx_empty     (lrx2_empty),
    .lrx_data      (lrx2_data),
    .ltx_valid     (ltx2_valid),
    .ltx_first     (ltx2_first),
    .ltx_chan      (ltx2_chan),
    .ltx_ais       (ltx2_ais),
    .ltx_data      (ltx2_data),
    .ftx_valid     (ftx_valid[2]),
    .ftx_first     (ftx_first[2]),
    .ftx_data      (fab_tx2_data),
    .ftx_hdr       (fab_tx2_hdr),
    .ftx_credit    (fab_tx2_credit),
    .ftx_up        (fab_tx2_up),
    .frx_valid     (fab_rx2_valid),
    .frx_first     (fab_rx2_first),
    .frx_data      (fab_rx2_data),
    .frx_hdr       (fab_rx2_hdr),
    .frx_credit    (frx_credit[2]),
    .frx_up        (frx_up[2]),
    .wr_valid      (wr_valid[2]),
    .wr_pos        (wr_pos[2]),
    .wr_entry      (wr_entry[2]),
    .wr_data       (wr_data[2]),
    .rd_valid      (rd_valid[2]),
    .rd_pos        (rd_pos[2]),
    .rd_entry      (rd_entry[2]),
    .rd_data       (rd_data[2]),
    .csr_valid     (csr_valid[2]),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ready     (csr_ready[2]),
    .csr_rdata     (csr_rdata[2]),
    .csr_error     (csr_error[2]),
    .slot_count    (slot_count[2]),
    .slot_phase    (slot_phase[2]),
    .slot_aligned  (slot_aligned[2]),
    .slot_delay    (slot_delay[2])
  );

  lupine_port u_port3 (
    .core_clk      (port_clock[3]),
    .line_clk      (line_clk3),
    .scan_clk      (port_clock[3]),
    .core_rst_n    (port_active[3]),
    .line_rst_n    (line_rst_n3),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (port_scan_in[3]),
    .scan_out      (port_scan_out[3]),
    .lrx_req       (lrx3_req),
    .lrx_req_chan  (lrx3_req_chan),
    .lrx_flush     (lrx3_flush),
    .lrx_flush_ack (lrx3_flush_ack),
    .lrx_valid     (lrx3_valid),
    .lrx_first     (lrx3_first),
    .lrx_empty     (lrx3_empty),
    .lrx_data      (lrx3_data),
    .ltx_valid     (ltx3_valid),
    .ltx_first     (ltx3_first),
    .ltx_chan      (ltx3_chan),
    .ltx_ais       (ltx3_ais),
    .ltx_data      (ltx3_data),
    .ftx_valid     (ftx_valid[3]),
    .ftx_first     (ftx_first[3]),
    .ftx_data      (fab_tx3_data),
    .ftx_hdr       (fab_tx3_hdr),
    .ftx_credit    (fab_tx3_credit),
    .ftx_up        (fab_tx3_up),
    .frx_valid     (fab_rx3_valid),
    .frx_first     (fab_rx3_first),
    .frx_data      (fab_rx3_data),
    .frx_hdr       (fab_rx3_hdr),
    .frx_credit    (frx_credit[3]),
    .frx_up        (frx_up[3]),
    .wr_valid      (wr_valid[3]),
    .wr_pos        (wr_pos[3]),
    .wr_entry      (wr_entry[3]),
    .wr_data       (wr_data[3]),
    .rd_valid      (rd_valid[3]),
    .rd_pos        (rd_pos[3]),
    .rd_entry      (rd_entry[3]),
    .rd_data       (rd_data[3]),
    .csr_valid     (csr_valid[3]),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ready     (csr_ready[3]),
    .csr_rdata     (csr_rdata[3]),
    .csr_error     (csr_error[3]),
    .slot_count    (slot_count[3]),
    .slot_phase    (slot_phase[3]),
    .slot_aligned  (slot_aligned[3]),
    .slot_delay    (slot_delay[3])
  );

  lupine_port u_port4 (
    .core_clk      (port_clock[4]),
    .line_clk      (line_clk4),
    .scan_clk      (port_clock[4]),
    .core_rst_n    (port_active[4]),
    .line_rst_n    (line_rst_n4),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (port_scan_in[4]),
    .scan_out      (port_scan_out[4]),
    .lrx_req       (lrx4_req),
    .lrx_req_chan  (lrx4_req_chan),
    .lrx_flush     (lrx4_flush),
    .lrx_flush_ack (lrx4_flush_ack),
    .lrx_valid     (lrx4_valid),
    .lrx_first     (lrx4_first),
    .lrx_empty     (lrx4_empty),
    .lrx_data      (lrx4_data),
    .ltx_valid     (ltx4_valid),
    .ltx_first     (ltx4_first),
    .ltx_chan      (ltx4_chan),
    .ltx_ais       (ltx4_ais),
    .ltx_data      (ltx4_data),
    .ftx_valid     (ftx_valid[4]),
    .ftx_first     (ftx_first[4]),
    .ftx_data      (fab_tx4_data),
    .ftx_hdr       (fab_tx4_hdr),
    .ftx_credit    (fab_tx4_credit),
    .ftx_up        (fab_tx4_up),
    .frx_valid     (fab_rx4_valid),
    .frx_first     (fab_rx4_first),
    .frx_data      (fab_rx4_data),
    .frx_hdr       (fab_rx4_hdr),
    .frx_credit    (frx_credit[4]),
    .frx_up        (frx_up[4]),
    .wr_valid      (wr_valid[4]),
    .wr_pos        (wr_pos[4]),
    .wr_entry      (wr_entry[4]),
    .wr_data       (wr_data[4]),
    .rd_valid      (rd_valid[4]),
    .rd_pos        (rd_pos[4]),
    .rd_entry      (rd_entry[4]),
    .rd_data       (rd_data[4]),
    .csr_valid     (csr_valid[4]),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ready     (csr_ready[4]),
    .csr_rdata     (csr_rdata[4]),
    .csr_error     (csr_error[4]),
    .slot_count    (slot_count[4]),
    .slot_phase    (slot_phase[4]),
    .slot_aligned  (slot_aligned[4]),
    .slot_delay    (slot_delay[4])
  );

  lupine_port u_port5 (
    .core_clk      (port_clock[5]),
    .line_clk      (line_clk5),
    .scan_clk      (port_clock[5]),
    .core_rst_n    (port_active[5]),
    .line_rst_n    (line_rst_n5),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (port_scan_in[5]),
    .scan_out      (port_scan_out[5]),
    .lrx_req       (lrx5_req),
    .lrx_req_chan  (lrx5_req_chan),
    .lrx_flush     (lrx5_flush),
    .lrx_flush_ack (lrx5_flush_ack),
    .lrx_valid     (lrx5_valid),
    .lrx_first     (lrx5_first),
    .lrx_empty     (lrx5_empty),
    .lrx_data      (lrx5_data),
    .ltx_valid     (ltx5_valid),
    .ltx_first     (ltx5_first),
    .ltx_chan      (ltx5_chan),
    .ltx_ais       (ltx5_ais),
    .ltx_data      (ltx5_data),
    .ftx_valid     (ftx_valid[5]),
    .ftx_first     (ftx_first[5]),
    .ftx_data      (fab_tx5_data),
    .ftx_hdr       (fab_tx5_hdr),
    .ftx_credit    (fab_tx5_credit),
    .ftx_up        (fab_tx5_up),
    .frx_valid     (fab_rx5_valid),
    .frx_first     (fab_rx5_first),
    .frx_data      (fab_rx5_data),
    .frx_hdr       (fab_rx5_hdr),
    .frx_credit    (frx_credit[5]),
    .frx_up        (frx_up[5]),
    .wr_valid      (wr_valid[5]),
    .wr_pos        (wr_pos[5]),
    .wr_entry      (wr_entry[5]),
    .wr_data       (wr_data[5]),
    .rd_valid      (rd_valid[5]),
    .rd_pos        (rd_pos[5]),
    .rd_entry      (rd_entry[5]),
    .rd_data       (rd_data[5]),
    .csr_valid     (csr_valid[5]),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ready     (csr_ready[5]),
    .csr_rdata     (csr_rdata[5]),
    .csr_error     (csr_error[5]),
    .slot_count    (slot_count[5]),
    .slot_phase    (slot_phase[5]),
    .slot_aligned  (slot_aligned[5]),
    .slot_delay    (slot_delay[5])
  );

  lupine_port u_port6 (
    .core_clk      (port_clock[6]),
    .line_clk      (line_clk6),
    .scan_clk      (port_clock[6]),
    .core_rst_n    (port_active[6]),
    .line_rst_n    (line_rst_n6),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (port_scan_in[6]),
    .scan_out      (port_scan_out[6]),
    .lrx_req       (lrx6_req),
    .lrx_req_chan  (lrx6_req_chan),
    .lrx_flush     (lrx6_flush),
    .lrx_flush_ack (lrx6_flush_ack),
    .lrx_valid     (lrx6_valid),
    .lrx_first     (lrx6_first),
    .lrx_empty     (lrx6_empty),
    .lrx_data      (lrx6_data),
    .ltx_valid     (ltx6_valid),
    .ltx_first     (ltx6_first),
    .ltx_chan      (ltx6_chan),
    .ltx_ais       (ltx6_ais),
    .ltx_data      (ltx6_data),
    .ftx_valid     (ftx_valid[6]),
    .ftx_first     (ftx_first[6]),
    .ftx_data      (fab_tx6_data),
    .ftx_hdr       (fab_tx6_hdr),
    .ftx_credit    (fab_tx6_credit),
    .ftx_up        (fab_tx6_up),
    .frx_valid     (fab_rx6_valid),
    .frx_first     (fab_rx6_first),
    .frx_data      (fab_rx6_data),
    .frx_hdr       (fab_rx6_hdr),
    .frx_credit    (frx_credit[6]),
    .frx_up        (frx_up[6]),
    .wr_valid      (wr_valid[6]),
    .wr_pos        (wr_pos[6]),
    .wr_entry      (wr_entry[6]),
    .wr_data       (wr_data[6]),
    .rd_valid      (rd_valid[6]),
    .rd_pos        (rd_pos[6]),
    .rd_entry      (rd_entry[6]),
    .rd_data       (rd_data[6]),
    .csr_valid     (csr_valid[6]),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ready     (csr_ready[6]),
    .csr_rdata     (csr_rdata[6]),
    .csr_error     (csr_error[6]),
    .slot_count    (slot_count[6]),
    .slot_phase    (slot_phase[6]),
    .slot_aligned  (slot_aligned[6]),
    .slot_delay    (slot_delay[6])
  );

  lupine_port u_port7 (
    .core_clk      (port_clock[7]),
    .line_clk      (line_clk7),
    .scan_clk      (port_clock[7]),
    .core_rst_n    (port_active[7]),
    .line_rst_n    (line_rst_n7),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (port_scan_in[7]),
    .scan_out      (port_scan_out[7]),
    .lrx_req       (lrx7_req),
    .lrx_req_chan  (lrx7_req_chan),
    .lrx_flush     (lrx7_flush),
    .lrx_flush_ack (lrx7_flush_ack),
    .lrx_valid     (lrx7_valid),
    .lrx_first     (lrx7_first),
    .lrx_empty     (lrx7_empty),
    .lrx_data      (lrx7_data),
    .ltx_valid     (ltx7_valid),
    .ltx_first     (ltx7_first),
    .ltx_chan      (ltx7_chan),
    .ltx_ais       (ltx7_ais),
    .ltx_data      (ltx7_data),
    .ftx_valid     (ftx_valid[7]),
    .ftx_first     (ftx_first[7]),
    .ftx_data      (fab_tx7_data),
    .ftx_hdr       (fab_tx7_hdr),
    .ftx_credit    (fab_tx7_credit),
    .ftx_up        (fab_tx7_up),
    .frx_valid     (fab_rx7_valid),
    .frx_first     (fab_rx7_first),
    .frx_data      (fab_rx7_data),
    .frx_hdr       (fab_rx7_hdr),
    .frx_credit    (frx_credit[7]),
    .frx_up        (frx_up[7]),
    .wr_valid      (wr_valid[7]),
    .wr_pos        (wr_pos[7]),
    .wr_entry      (wr_entry[7]),
    .wr_data       (wr_data[7]),
    .rd_valid      (rd_valid[7]),
    .rd_pos        (rd_pos[7]),
    .rd_entry      (rd_entry[7]),
    .rd_data       (rd_data[7]),
    .csr_valid     (csr_valid[7]),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ready     (csr_ready[7]),
    .csr_rdata     (csr_rdata[7]),
    .csr_error     (csr_error[7]),
    .slot_count    (slot_count[7]),
    .slot_phase    (slot_phase[7]),
    .slot_aligned  (slot_aligned[7]),
    .slot_delay    (slot_delay[7])
  );
endmodule
