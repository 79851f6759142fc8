module port_egress #(
  parameter int CHANNELS    = 32,
  parameter int LATE_GUARD  = 4,
  parameter int FINAL_GUARD = 3
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         line_clk,
  input  logic         line_reset_n,

  input  logic [15:0]  slot_count,
  input  logic [1:0]   slot_phase,
  input  logic         slot_aligned,
  input  logic [5:0]   slot_delay,
  input  logic [6:0]   port_id,

  input  logic         frx_valid,
  input  logic         frx_first,
  input  logic [127:0] frx_data,
  input  logic [15:0]  frx_hdr,
  output logic         frx_credit,
  output logic         frx_up,
  input  logic         ftx_up,

  output logic         wr_valid,
  output logic [1:0]   wr_pos,
  output logic [4:0]   wr_entry,
  output logic [127:0] wr_data,
  output logic         rd_valid,
  output logic [1:0]   rd_pos,
  output logic [4:0]   rd_entry,
  input  logic [127:0] rd_data,

  output logic         ltx_valid,
  output logic         ltx_first,
  output logic [5:0]   ltx_chan,
  output logic         ltx_ais,
  output logic [127:0] ltx_data,

  input  logic         calendar_write,
  input  logic         calendar_read,
  input  logic [6:0]   calendar_index,
  input  logic [6:0]   calendar_wdata,
  output logic [6:0]   calendar_rdata,
  output logic         calendar_ready,
  input  logic         weight_write,
  input  logic         weight_read,
  input  logic [5:0]   weight_index,
  input  logic [9:0]   weight_wdata,
  output logic [9:0]   weight_rdata,
  output logic         weight_ready,

  output logic         played_event,
  output logic         ais_event,
  output logic [5:0]   played_channel,
  output logic         drop_event,
  output logic [5:0]   drop_channel,
  output logic         framing_error_event,
  output logic [1:0]   late_count,
  output logic         early_event,
  output logic         duplicate_event,
  output logic         crc_event,
  output logic [1:0]   misdirected_count,
  output logic         stale_event,
  output logic         overflow_event
);

  // receive register of the fabric pins and the slot counter of the same cycle

  logic         beat_valid;
  logic         beat_first;
  logic [15:0]  beat_header;
  logic [127:0] beat_data;
  logic [15:0]  slot_count_q;
  logic [1:0]   slot_phase_q;
  logic         slot_aligned_q;
  logic [5:0]   slot_delay_q;

  logic link_restart;

  // beats that arrive while frx_up is low, or as it falls, are discarded without credit
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat_valid     <= 1'b0;
      slot_aligned_q <= 1'b0;
    end else begin
      beat_valid     <= frx_valid & frx_up & ~link_restart;
      slot_aligned_q <= slot_aligned;
    end
  end

  always_ff @(posedge core_clk) begin
    beat_first   <= frx_first;
    beat_header  <= frx_hdr;
    beat_data    <= frx_data;
    slot_count_q <= slot_count;
    slot_phase_q <= slot_phase;
    slot_delay_q <= slot_delay;
  end

  // entry table

  logic [31:0] entry_occupied;
  logic        claim_valid;
  logic [4:0]  claim_entry;
  logic [10:0] claim_tag;
  logic [1:0]  claim_phase;
  logic        complete_valid;
  logic        complete_idle;
  logic        release_valid;
  logic [4:0]  held_entry;
  logic        free_valid;
  logic [4:0]  free_entry;
  logic        lookup_occupied;
  logic        lookup_complete;
  logic        lookup_idle;
  logic [10:0] lookup_tag;
  logic [1:0]  lookup_phase;

  egress_entries u_entries (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .claim_valid     (claim_valid),
    .claim_entry     (claim_entry),
    .claim_tag       (claim_tag),
    .claim_phase     (claim_phase),
    .complete_valid  (complete_valid),
    .complete_idle   (complete_idle),
    .release_valid   (release_valid),
    .held_entry      (held_entry),
    .free_valid      (free_valid),
    .free_entry      (free_entry),
    .occupied        (entry_occupied),
    .lookup_entry    (free_entry),
    .lookup_occupied (lookup_occupied),
    .lookup_complete (lookup_complete),
    .lookup_idle     (lookup_idle),
    .lookup_tag      (lookup_tag),
    .lookup_phase    (lookup_phase)
  );

  // receive stage

  logic       reject_credit;
  logic       release_credit;
  logic       receive_late;
  logic       receive_misdirected;
  logic       receive_attribute_valid;
  logic [6:0] receive_attribute_phase;

  egress_receive #(
    .LATE_GUARD  (LATE_GUARD),
    .FINAL_GUARD (FINAL_GUARD)
  ) u_receive (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .beat_valid          (beat_valid),
    .beat_first          (beat_first),
    .beat_header         (beat_header),
    .beat_data           (beat_data),
    .slot_count          (slot_count_q),
    .slot_phase          (slot_phase_q),
    .slot_aligned        (slot_aligned_q),
    .slot_delay          (slot_delay_q),
    .port_id             (port_id),
    .restart             (link_restart),
    .entry_occupied      (entry_occupied),
    .claim_valid         (claim_valid),
    .claim_entry         (claim_entry),
    .claim_tag           (claim_tag),
    .claim_phase         (claim_phase),
    .complete_valid      (complete_valid),
    .complete_idle       (complete_idle),
    .release_valid       (release_valid),
    .held_entry          (held_entry),
    .free_valid          (free_valid),
    .free_entry          (free_entry),
    .wr_valid            (wr_valid),
    .wr_pos              (wr_pos),
    .wr_entry            (wr_entry),
    .wr_data             (wr_data),
    .reject_credit       (reject_credit),
    .release_credit      (release_credit),
    .framing_error_event (framing_error_event),
    .late_event          (receive_late),
    .early_event         (early_event),
    .duplicate_event     (duplicate_event),
    .crc_event           (crc_event),
    .misdirected_event   (receive_misdirected),
    .attribute_valid     (receive_attribute_valid),
    .attribute_phase     (receive_attribute_phase)
  );

  // playout

  logic         calendar_lookup_next;
  logic         calendar_lookup;
  logic [6:0]   calendar_lookup_index;
  logic         calendar_active;
  logic [5:0]   calendar_channel;
  logic         pace_valid;
  logic [5:0]   pace_channel;
  logic         pace_data;
  logic         pace_missing;
  logic         pace_ais;
  logic         push_valid;
  logic [520:0] push_chunk;
  logic         push_full;
  logic         playout_credit;
  logic         playout_late;
  logic         playout_misdirected;
  logic         stale_attribute_valid;
  logic [6:0]   stale_attribute_phase;

  egress_playout u_playout (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .slot_count            (slot_count_q),
    .slot_phase            (slot_phase_q),
    .slot_aligned          (slot_aligned_q),
    .slot_delay            (slot_delay_q),
    .free_valid            (free_valid),
    .free_entry            (free_entry),
    .lookup_occupied       (lookup_occupied),
    .lookup_complete       (lookup_complete),
    .lookup_idle           (lookup_idle),
    .lookup_tag            (lookup_tag),
    .lookup_phase          (lookup_phase),
    .calendar_next         (calendar_lookup_next),
    .calendar_read         (calendar_lookup),
    .calendar_index        (calendar_lookup_index),
    .calendar_active       (calendar_active),
    .calendar_channel      (calendar_channel),
    .pace_valid            (pace_valid),
    .pace_channel          (pace_channel),
    .pace_data             (pace_data),
    .pace_missing          (pace_missing),
    .pace_ais              (pace_ais),
    .rd_valid              (rd_valid),
    .rd_pos                (rd_pos),
    .rd_entry              (rd_entry),
    .rd_data               (rd_data),
    .push_valid            (push_valid),
    .push_chunk            (push_chunk),
    .push_full             (push_full),
    .credit_event          (playout_credit),
    .stale_event           (stale_event),
    .late_event            (playout_late),
    .misdirected_event     (playout_misdirected),
    .stale_attribute_valid (stale_attribute_valid),
    .stale_attribute_phase (stale_attribute_phase),
    .played_event          (played_event),
    .ais_event             (ais_event),
    .played_channel        (played_channel),
    .overflow_event        (overflow_event)
  );

  assign late_count        = 2'(receive_late) + 2'(playout_late);
  assign misdirected_count = 2'(receive_misdirected) + 2'(playout_misdirected);

  egress_calendar u_calendar (
    .clk                     (core_clk),
    .rst_n                   (core_rst_n),
    .playout_next            (calendar_lookup_next),
    .playout_read            (calendar_lookup),
    .playout_index           (calendar_lookup_index),
    .entry_active            (calendar_active),
    .entry_channel           (calendar_channel),
    .receive_attribute_valid (receive_attribute_valid),
    .receive_attribute_phase (receive_attribute_phase),
    .stale_attribute_valid   (stale_attribute_valid),
    .stale_attribute_phase   (stale_attribute_phase),
    .drop_event              (drop_event),
    .drop_channel            (drop_channel),
    .configuration_write     (calendar_write),
    .configuration_read      (calendar_read),
    .configuration_index     (calendar_index),
    .configuration_wdata     (calendar_wdata),
    .configuration_rdata     (calendar_rdata),
    .configuration_ready     (calendar_ready)
  );

  egress_pacing #(
    .CHANNELS (CHANNELS)
  ) u_pacing (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .slot_phase   (slot_phase_q),
    .pace_valid   (pace_valid),
    .pace_channel (pace_channel),
    .pace_data    (pace_data),
    .pace_missing (pace_missing),
    .pace_ais     (pace_ais),
    .weight_write (weight_write),
    .weight_read  (weight_read),
    .weight_index (weight_index),
    .weight_wdata (weight_wdata),
    .weight_rdata (weight_rdata),
    .weight_ready (weight_ready)
  );

  egress_credit u_credit (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .ftx_up         (ftx_up),
    .frx_valid      (frx_valid),
    .reject_credit  (reject_credit),
    .release_credit (release_credit),
    .playout_credit (playout_credit),
    .entry_occupied (entry_occupied),
    .restart        (link_restart),
    .frx_credit     (frx_credit),
    .frx_up         (frx_up)
  );

  // crossing to the line clock; both sides clear together after a reset of either

  logic         fifo_core_clear_n;
  logic         fifo_line_clear_n;
  logic         fifo_core_pointer_clear_n;
  logic         fifo_line_pointer_clear_n;
  logic         fifo_full;
  logic         head_valid;
  logic [520:0] head_data;
  logic         head_pop;

  lupine_reset_bridge u_reset_bridge (
    .clk_a             (core_clk),
    .reset_a_n         (core_rst_n),
    .clear_a_n         (fifo_core_clear_n),
    .pointer_clear_a_n (fifo_core_pointer_clear_n),
    .clk_b             (line_clk),
    .reset_b_n         (line_reset_n),
    .clear_b_n         (fifo_line_clear_n),
    .pointer_clear_b_n (fifo_line_pointer_clear_n)
  );

  // a chunk that meets a full or clearing fifo is dropped and counted
  assign push_full = fifo_full | ~fifo_core_clear_n;

  lupine_async_fifo #(
    .WIDTH      (521),
    .DEPTH_LOG2 (3)
  ) u_fifo (
    .write_clk     (core_clk),
    .write_reset_n (fifo_core_clear_n),
    .write_clear_n (fifo_core_pointer_clear_n),
    .write_valid   (push_valid),
    .write_data    (push_chunk),
    .write_full    (fifo_full),
    .write_count   (),
    .read_clk      (line_clk),
    .read_reset_n  (fifo_line_clear_n),
    .read_clear_n  (fifo_line_pointer_clear_n),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_pop      (head_pop),
    .read_count    ()
  );

  egress_line u_line (
    .line_clk     (line_clk),
    .line_reset_n (fifo_line_clear_n),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_pop     (head_pop),
    .ltx_valid    (ltx_valid),
    .ltx_first    (ltx_first),
    .ltx_chan     (ltx_chan),
    .ltx_ais      (ltx_ais),
    .ltx_data     (ltx_data)
  );

endmodule
