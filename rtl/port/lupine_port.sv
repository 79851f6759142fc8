module lupine_port #(
  parameter int CHANNELS = 16
) (
  input  logic         core_clk,
  input  logic         line_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         line_rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  output logic         lrx_req,
  output logic [5:0]   lrx_req_chan,
  output logic         lrx_flush,
  input  logic         lrx_flush_ack,
  input  logic         lrx_valid,
  input  logic         lrx_first,
  input  logic         lrx_empty,
  input  logic [127:0] lrx_data,

  output logic         ltx_valid,
  output logic         ltx_first,
  output logic [5:0]   ltx_chan,
  output logic         ltx_ais,
  output logic [127:0] ltx_data,

  output logic         ftx_valid,
  output logic         ftx_first,
  output logic [127:0] ftx_data,
  output logic [15:0]  ftx_hdr,
  input  logic         ftx_credit,
  input  logic         ftx_up,

  input  logic         frx_valid,
  input  logic         frx_first,
  input  logic [127:0] frx_data,
  input  logic [15:0]  frx_hdr,
  output logic         frx_credit,
  output logic         frx_up,

  output logic         wr_valid,
  output logic [1:0]   wr_pos,
  output logic [4:0]   wr_entry,
  output logic [127:0] wr_data,

  output logic         rd_valid,
  output logic [1:0]   rd_pos,
  output logic [4:0]   rd_entry,
  input  logic [127:0] rd_data,

  input  logic         csr_valid,
  input  logic         csr_write,
  input  logic [11:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ready,
  output logic [31:0]  csr_rdata,
  output logic         csr_error,

  input  logic [15:0]  slot_count,
  input  logic [1:0]   slot_phase,
  input  logic         slot_aligned,
  input  logic [5:0]   slot_delay
);

  // the scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // line clock root and line reset

  logic line_root_clk;
  logic line_reset_n;

  lupine_clk_mux u_line_clk_mux (
    .clk_func (line_clk),
    .clk_scan (scan_clk),
    .select   (scan_mode),
    .clk_out  (line_root_clk)
  );

  lupine_sync #(
    .WIDTH (1)
  ) u_line_reset_sync (
    .clk (line_root_clk),
    .d   (line_rst_n),
    .q   (line_reset_n)
  );

  // configuration

  logic [6:0]  port_id;
  logic [7:0]  imp_count;
  logic        imp_restart;
  logic        conn_write;
  logic [6:0]  conn_index;
  logic [13:0] conn_wdata;
  logic [13:0] conn_rdata;
  logic        launch_event;
  logic        launch_idle;
  logic [5:0]  launch_channel;
  logic        late_event;
  logic [5:0]  late_channel;
  logic        skipped_event;
  logic        no_credit_event;
  logic        credit_overflow_event;
  logic        framer_error_event;
  logic [5:0]  ftx_credits;
  logic        flush_pending;

  logic        calendar_write;
  logic        calendar_read;
  logic [6:0]  calendar_index;
  logic [6:0]  calendar_wdata;
  logic [6:0]  calendar_rdata;
  logic        calendar_ready;
  logic        weight_write;
  logic        weight_read;
  logic [5:0]  weight_index;
  logic [9:0]  weight_wdata;
  logic [9:0]  weight_rdata;
  logic        weight_ready;
  logic        played_event;
  logic        ais_event;
  logic [5:0]  played_channel;
  logic        drop_event;
  logic [5:0]  drop_channel;
  logic        framing_error_event;
  logic [1:0]  late_count;
  logic        early_event;
  logic        duplicate_event;
  logic        crc_event;
  logic [1:0]  misdirected_count;
  logic        stale_event;
  logic        overflow_event;

  port_ingress u_ingress (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .line_clk              (line_root_clk),
    .line_reset_n          (line_reset_n),
    .slot_count            (slot_count),
    .slot_phase            (slot_phase),
    .slot_aligned          (slot_aligned),
    .lrx_req               (lrx_req),
    .lrx_req_chan          (lrx_req_chan),
    .lrx_flush             (lrx_flush),
    .lrx_flush_ack         (lrx_flush_ack),
    .lrx_valid             (lrx_valid),
    .lrx_first             (lrx_first),
    .lrx_empty             (lrx_empty),
    .lrx_data              (lrx_data),
    .ftx_valid             (ftx_valid),
    .ftx_first             (ftx_first),
    .ftx_data              (ftx_data),
    .ftx_hdr               (ftx_hdr),
    .ftx_credit            (ftx_credit),
    .ftx_up                (ftx_up),
    .frx_up                (frx_up),
    .port_id               (port_id),
    .imp_count             (imp_count),
    .imp_restart           (imp_restart),
    .conn_write            (conn_write),
    .conn_index            (conn_index),
    .conn_wdata            (conn_wdata),
    .conn_rdata            (conn_rdata),
    .launch_event          (launch_event),
    .launch_idle           (launch_idle),
    .launch_channel        (launch_channel),
    .late_event            (late_event),
    .late_channel          (late_channel),
    .skipped_event         (skipped_event),
    .no_credit_event       (no_credit_event),
    .credit_overflow_event (credit_overflow_event),
    .framer_error_event    (framer_error_event),
    .ftx_credits           (ftx_credits),
    .flush_pending         (flush_pending)
  );

  port_egress #(
    .CHANNELS (CHANNELS)
  ) u_egress (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .line_clk            (line_root_clk),
    .line_reset_n        (line_reset_n),
    .slot_count          (slot_count),
    .slot_phase          (slot_phase),
    .slot_aligned        (slot_aligned),
    .slot_delay          (slot_delay),
    .port_id             (port_id),
    .frx_valid           (frx_valid),
    .frx_first           (frx_first),
    .frx_data            (frx_data),
    .frx_hdr             (frx_hdr),
    .frx_credit          (frx_credit),
    .frx_up              (frx_up),
    .ftx_up              (ftx_up),
    .wr_valid            (wr_valid),
    .wr_pos              (wr_pos),
    .wr_entry            (wr_entry),
    .wr_data             (wr_data),
    .rd_valid            (rd_valid),
    .rd_pos              (rd_pos),
    .rd_entry            (rd_entry),
    .rd_data             (rd_data),
    .ltx_valid           (ltx_valid),
    .ltx_first           (ltx_first),
    .ltx_chan            (ltx_chan),
    .ltx_ais             (ltx_ais),
    .ltx_data            (ltx_data),
    .calendar_write      (calendar_write),
    .calendar_read       (calendar_read),
    .calendar_index      (calendar_index),
    .calendar_wdata      (calendar_wdata),
    .calendar_rdata      (calendar_rdata),
    .calendar_ready      (calendar_ready),
    .weight_write        (weight_write),
    .weight_read         (weight_read),
    .weight_index        (weight_index),
    .weight_wdata        (weight_wdata),
    .weight_rdata        (weight_rdata),
    .weight_ready        (weight_ready),
    .played_event        (played_event),
    .ais_event           (ais_event),
    .played_channel      (played_channel),
    .drop_event          (drop_event),
    .drop_channel        (drop_channel),
    .framing_error_event (framing_error_event),
    .late_count          (late_count),
    .early_event         (early_event),
    .duplicate_event     (duplicate_event),
    .crc_event           (crc_event),
    .misdirected_count   (misdirected_count),
    .stale_event         (stale_event),
    .overflow_event      (overflow_event)
  );

  port_csr #(
    .CHANNELS (CHANNELS)
  ) u_csr (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .csr_valid             (csr_valid),
    .csr_write             (csr_write),
    .csr_addr              (csr_addr),
    .csr_wdata             (csr_wdata),
    .csr_ready             (csr_ready),
    .csr_rdata             (csr_rdata),
    .csr_error             (csr_error),
    .port_id               (port_id),
    .imp_count             (imp_count),
    .imp_restart           (imp_restart),
    .conn_write            (conn_write),
    .conn_index            (conn_index),
    .conn_wdata            (conn_wdata),
    .conn_rdata            (conn_rdata),
    .calendar_write        (calendar_write),
    .calendar_read         (calendar_read),
    .calendar_index        (calendar_index),
    .calendar_wdata        (calendar_wdata),
    .calendar_rdata        (calendar_rdata),
    .calendar_ready        (calendar_ready),
    .weight_write          (weight_write),
    .weight_read           (weight_read),
    .weight_index          (weight_index),
    .weight_wdata          (weight_wdata),
    .weight_rdata          (weight_rdata),
    .weight_ready          (weight_ready),
    .launch_event          (launch_event),
    .launch_idle           (launch_idle),
    .launch_channel        (launch_channel),
    .late_event            (late_event),
    .late_channel          (late_channel),
    .skipped_event         (skipped_event),
    .no_credit_event       (no_credit_event),
    .credit_overflow_event (credit_overflow_event),
    .framer_error_event    (framer_error_event),
    .ftx_credits           (ftx_credits),
    .flush_pending         (flush_pending),
    .ftx_up                (ftx_up),
    .frx_up                (frx_up),
    .played_event          (played_event),
    .ais_event             (ais_event),
    .played_channel        (played_channel),
    .drop_event            (drop_event),
    .drop_channel          (drop_channel),
    .framing_error_event   (framing_error_event),
    .late_count            (late_count),
    .early_event           (early_event),
    .duplicate_event       (duplicate_event),
    .crc_event             (crc_event),
    .misdirected_count     (misdirected_count),
    .stale_event           (stale_event),
    .overflow_event        (overflow_event)
  );

endmodule
