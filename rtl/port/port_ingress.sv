module port_ingress #(
  parameter int LOOKAHEAD          = 13,
  parameter int OUTSTANDING_LIMIT  = 6,
  parameter int ANSWER_ROWS_LOG2   = 4,
  parameter int REQUEST_DEPTH_LOG2 = 3
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         line_clk,
  input  logic         line_reset_n,

  input  logic [15:0]  slot_count,
  input  logic [1:0]   slot_phase,
  input  logic         slot_aligned,

  output logic         lrx_req,
  output logic [5:0]   lrx_req_chan,
  output logic         lrx_flush,
  input  logic         lrx_flush_ack,
  input  logic         lrx_valid,
  input  logic         lrx_first,
  input  logic         lrx_empty,
  input  logic [127:0] lrx_data,

  output logic         ftx_valid,
  output logic         ftx_first,
  output logic [127:0] ftx_data,
  output logic [15:0]  ftx_hdr,
  input  logic         ftx_credit,
  input  logic         ftx_up,
  input  logic         frx_up,

  input  logic [6:0]   port_id,
  input  logic [7:0]   imp_count,
  input  logic         imp_restart,

  input  logic         conn_write,
  input  logic [6:0]   conn_index,
  input  logic [13:0]  conn_wdata,
  output logic [13:0]  conn_rdata,

  output logic         launch_event,
  output logic         launch_idle,
  output logic [5:0]   launch_channel,
  output logic         late_event,
  output logic [5:0]   late_channel,
  output logic         skipped_event,
  output logic         no_credit_event,
  output logic         credit_overflow_event,
  output logic         framer_error_event,
  output logic [5:0]   ftx_credits,
  output logic         flush_pending
);

  localparam int ROWS_LOG2 = ANSWER_ROWS_LOG2;

  logic                 core_clear_n;
  logic                 line_clear_n;
  logic                 core_pointer_clear_n;
  logic                 line_pointer_clear_n;

  logic [15:0]          slot;
  logic [1:0]           phase;
  logic                 aligned;

  logic [6:0]           lookup_index;
  logic [13:0]          lookup_entry;

  logic                 request_push;
  logic [5:0]           request_channel;
  logic                 request_full;
  logic                 request_valid;
  logic [5:0]           request_head;
  logic                 request_pop;

  logic                 beat_write;
  logic [ROWS_LOG2-1:0] beat_row;
  logic [1:0]           beat_index;
  logic [127:0]         beat_data;
  logic                 commit;
  logic                 commit_empty;
  logic [ROWS_LOG2-1:0] write_row;
  logic [ROWS_LOG2:0]   write_rows_used;

  logic [ROWS_LOG2:0]   head_pointer;
  logic [ROWS_LOG2:0]   visible_rows;
  logic                 head_empty;
  logic                 head_advance;
  logic                 reading;
  logic [ROWS_LOG2:0]   reading_pointer;
  logic [ROWS_LOG2-1:0] read_row;
  logic [1:0]           read_beat;
  logic [127:0]         read_data;

  logic                 cell_start;
  logic                 cell_data;
  logic [15:0]          cell_slot;
  logic [6:0]           cell_destination;
  logic [5:0]           cell_channel;
  logic [6:0]           cell_intermediate;
  logic [ROWS_LOG2:0]   cell_pointer;

  logic [2:0]           error_gray;

  // a reset of either clock domain clears both sides of the crossings
  lupine_reset_bridge u_reset_bridge (
    .clk_a             (core_clk),
    .reset_a_n         (core_rst_n),
    .clear_a_n         (core_clear_n),
    .pointer_clear_a_n (core_pointer_clear_n),
    .clk_b             (line_clk),
    .reset_b_n         (line_reset_n),
    .clear_b_n         (line_clear_n),
    .pointer_clear_b_n (line_pointer_clear_n)
  );

  // slot counter inputs
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot    <= '0;
      phase   <= '0;
      aligned <= 1'b0;
    end else begin
      slot    <= slot_count;
      phase   <= slot_phase;
      aligned <= slot_aligned;
    end
  end

  ingress_connection_table u_table (
    .clk          (core_clk),
    .reset_n      (core_rst_n),
    .conn_write   (conn_write),
    .conn_index   (conn_index),
    .conn_wdata   (conn_wdata),
    .conn_rdata   (conn_rdata),
    .lookup_index (lookup_index),
    .lookup_entry (lookup_entry)
  );

  ingress_control #(
    .LOOKAHEAD         (LOOKAHEAD),
    .OUTSTANDING_LIMIT (OUTSTANDING_LIMIT),
    .ROWS_LOG2         (ROWS_LOG2)
  ) u_control (
    .clk                   (core_clk),
    .reset_n               (core_rst_n),
    .clear_n               (core_clear_n),
    .slot                  (slot),
    .phase                 (phase),
    .aligned               (aligned),
    .flush_seen            (flush_pending),
    .imp_count             (imp_count),
    .imp_restart           (imp_restart),
    .ftx_credit            (ftx_credit),
    .ftx_up                (ftx_up),
    .frx_up                (frx_up),
    .lookup_index          (lookup_index),
    .lookup_entry          (lookup_entry),
    .request_push          (request_push),
    .request_channel       (request_channel),
    .request_full          (request_full),
    .head_pointer          (head_pointer),
    .visible_rows          (visible_rows),
    .head_empty            (head_empty),
    .head_advance          (head_advance),
    .cell_start            (cell_start),
    .cell_data             (cell_data),
    .cell_slot             (cell_slot),
    .cell_destination      (cell_destination),
    .cell_channel          (cell_channel),
    .cell_intermediate     (cell_intermediate),
    .cell_pointer          (cell_pointer),
    .launch_event          (launch_event),
    .launch_idle           (launch_idle),
    .launch_channel        (launch_channel),
    .late_event            (late_event),
    .late_channel          (late_channel),
    .skipped_event         (skipped_event),
    .no_credit_event       (no_credit_event),
    .credit_overflow_event (credit_overflow_event),
    .ftx_credits           (ftx_credits)
  );

  ingress_launch #(
    .ROWS_LOG2 (ROWS_LOG2)
  ) u_launch (
    .clk               (core_clk),
    .reset_n           (core_rst_n),
    .phase             (phase),
    .port_id           (port_id),
    .cell_start        (cell_start),
    .cell_data         (cell_data),
    .cell_slot         (cell_slot),
    .cell_destination  (cell_destination),
    .cell_channel      (cell_channel),
    .cell_intermediate (cell_intermediate),
    .cell_pointer      (cell_pointer),
    .reading           (reading),
    .reading_pointer   (reading_pointer),
    .read_row          (read_row),
    .read_beat         (read_beat),
    .read_data         (read_data),
    .ftx_valid         (ftx_valid),
    .ftx_first         (ftx_first),
    .ftx_data          (ftx_data),
    .ftx_hdr           (ftx_hdr)
  );

  // requests, core to line
  lupine_async_fifo #(
    .WIDTH      (6),
    .DEPTH_LOG2 (REQUEST_DEPTH_LOG2)
  ) u_requests (
    .write_clk     (core_clk),
    .write_reset_n (core_clear_n),
    .write_clear_n (core_pointer_clear_n),
    .write_valid   (request_push),
    .write_data    (request_channel),
    .write_full    (request_full),
    .write_count   (),
    .read_clk      (line_clk),
    .read_reset_n  (line_clear_n),
    .read_clear_n  (line_pointer_clear_n),
    .head_valid    (request_valid),
    .head_data     (request_head),
    .head_pop      (request_pop),
    .read_count    ()
  );

  // answers, line to core
  ingress_answer_buffer #(
    .ROWS_LOG2 (ROWS_LOG2)
  ) u_answers (
    .line_clk             (line_clk),
    .line_clear_n         (line_clear_n),
    .line_pointer_clear_n (line_pointer_clear_n),
    .beat_write           (beat_write),
    .beat_row             (beat_row),
    .beat_index           (beat_index),
    .beat_data            (beat_data),
    .commit               (commit),
    .commit_empty         (commit_empty),
    .write_row            (write_row),
    .write_rows_used      (write_rows_used),
    .core_clk             (core_clk),
    .core_clear_n         (core_clear_n),
    .core_pointer_clear_n (core_pointer_clear_n),
    .head_pointer         (head_pointer),
    .visible_rows         (visible_rows),
    .head_empty           (head_empty),
    .head_advance         (head_advance),
    .reading              (reading),
    .reading_pointer      (reading_pointer),
    .read_row             (read_row),
    .read_beat            (read_beat),
    .read_data            (read_data)
  );

  ingress_line #(
    .ROWS_LOG2 (ROWS_LOG2)
  ) u_line (
    .clk             (line_clk),
    .clear_n         (line_clear_n),
    .pointer_clear_n (line_pointer_clear_n),
    .lrx_req         (lrx_req),
    .lrx_req_chan    (lrx_req_chan),
    .lrx_flush       (lrx_flush),
    .lrx_flush_ack   (lrx_flush_ack),
    .lrx_valid       (lrx_valid),
    .lrx_first       (lrx_first),
    .lrx_empty       (lrx_empty),
    .lrx_data        (lrx_data),
    .request_valid   (request_valid),
    .request_channel (request_head),
    .request_pop     (request_pop),
    .beat_write      (beat_write),
    .beat_row        (beat_row),
    .beat_index      (beat_index),
    .beat_data       (beat_data),
    .commit          (commit),
    .commit_empty    (commit_empty),
    .write_row       (write_row),
    .write_rows_used (write_rows_used),
    .error_gray      (error_gray)
  );

  // line state seen from the core clock
  lupine_sync #(
    .WIDTH (1)
  ) u_flush_sync (
    .clk (core_clk),
    .d   (lrx_flush),
    .q   (flush_pending)
  );

  ingress_error_count u_errors (
    .clk         (core_clk),
    .clear_n     (core_clear_n),
    .error_gray  (error_gray),
    .error_event (framer_error_event)
  );

endmodule
