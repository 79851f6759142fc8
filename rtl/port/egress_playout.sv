module egress_playout (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [15:0]  slot_count,
  input  logic [1:0]   slot_phase,
  input  logic         slot_aligned,
  input  logic [5:0]   slot_delay,

  output logic         free_valid,
  output logic [4:0]   free_entry,
  input  logic         lookup_occupied,
  input  logic         lookup_complete,
  input  logic         lookup_idle,
  input  logic [10:0]  lookup_tag,
  input  logic [1:0]   lookup_phase,

  output logic         calendar_next,
  output logic         calendar_read,
  output logic [6:0]   calendar_index,
  input  logic         calendar_active,
  input  logic [5:0]   calendar_channel,

  output logic         pace_valid,
  output logic [5:0]   pace_channel,
  output logic         pace_data,
  output logic         pace_missing,
  input  logic         pace_ais,

  output logic         rd_valid,
  output logic [1:0]   rd_pos,
  output logic [4:0]   rd_entry,
  input  logic [127:0] rd_data,

  output logic         push_valid,
  output logic [520:0] push_chunk,
  input  logic         push_full,

  output logic         credit_event,
  output logic         stale_event,
  output logic         late_event,
  output logic         misdirected_event,
  output logic         stale_attribute_valid,
  output logic [6:0]   stale_attribute_phase,
  output logic         played_event,
  output logic         ais_event,
  output logic [5:0]   played_channel,
  output logic         overflow_event
);

  localparam int READ_LATENCY = 5;

  // slot c starts, ps = c - D

  logic        start;
  logic        lookup_valid;
  logic [7:0]  playout_low;
  logic        playout_borrow;
  logic [7:0]  playout_high;
  logic [15:0] playout_slot;

  assign start = slot_aligned && slot_phase == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= start;
    end
  end

  // ps is formed over two cycles, the low byte first and the high byte in the lookup cycle,
  // while the slot pins still show slot c
  always_ff @(posedge clk) begin
    {playout_borrow, playout_low} <= {1'b0, slot_count[7:0]} - {3'd0, slot_delay};
  end

  assign playout_high = slot_count[15:8] - 8'(playout_borrow);
  assign playout_slot = {playout_high, playout_low};

  // entry and calendar lookup, and the entry is freed in this cycle whatever it holds

  assign free_valid     = lookup_valid;
  assign free_entry     = playout_slot[4:0];
  assign calendar_next  = start;
  assign calendar_read  = lookup_valid;
  assign calendar_index = playout_slot[6:0];

  logic       decide_valid;
  logic [4:0] decide_entry;
  logic       decide_occupied;
  logic       decide_complete;
  logic       decide_idle;
  logic       decide_match;
  logic [1:0] decide_phase;
  logic [1:0] decide_tag_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    decide_entry    <= playout_slot[4:0];
    decide_occupied <= lookup_occupied;
    decide_complete <= lookup_complete;
    decide_idle     <= lookup_idle;
    decide_match    <= lookup_tag == playout_slot[15:5];
    decide_phase    <= lookup_phase;
    decide_tag_low  <= lookup_tag[1:0];
  end

  // playout decision

  logic current;
  logic play;

  assign current   = decide_occupied & decide_match;
  assign play      = decide_valid & calendar_active & current & decide_complete & ~decide_idle;

  assign credit_event          = decide_valid & decide_occupied;
  assign stale_event           = decide_valid & decide_occupied & ~decide_match;
  assign late_event            = decide_valid & current & ~decide_complete;
  assign misdirected_event     = decide_valid & ~calendar_active & current & decide_complete;
  assign stale_attribute_valid = stale_event;
  assign stale_attribute_phase = {decide_tag_low, decide_entry};

  assign pace_valid   = decide_valid & calendar_active;
  assign pace_channel = calendar_channel;
  assign pace_data    = play;
  assign pace_missing = ~(current & decide_complete);

  // reads of positions 0..3 in the four cycles of the next slot
  logic [1:0] read_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid   <= 1'b0;
      rd_entry   <= 5'd0;
      read_count <= 2'd0;
    end else if (decide_valid) begin
      rd_valid   <= play;
      rd_entry   <= decide_entry;
      read_count <= 2'd3;
    end else if (read_count != 2'd0) begin
      read_count <= read_count - 2'd1;
    end else begin
      rd_valid <= 1'b0;
    end
  end

  // rd_pos is the phase of the next cycle on the pins
  always_ff @(posedge clk) begin
    rd_pos <= slot_phase + 2'd2;
  end

  // push decision of the slot, from the pacing result two cycles later
  logic       pace_pending;
  logic       pace_play;
  logic [1:0] pace_phase;
  logic       result_valid;
  logic       result_play;
  logic [1:0] result_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace_pending <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      pace_pending <= pace_valid;
      result_valid <= pace_pending;
    end
  end

  always_ff @(posedge clk) begin
    pace_play    <= play;
    pace_phase   <= decide_phase;
    result_play  <= pace_play;
    result_phase <= pace_phase;
  end

  // pace_ais holds the pacing result in the cycle of result_valid
  logic       decision_valid;
  logic       decision_ais;
  logic [5:0] decision_channel;
  logic [1:0] decision_phase;
  logic       chunk_valid;
  logic       chunk_ais;
  logic [5:0] chunk_channel;
  logic [1:0] chunk_phase;
  logic [5:0] result_channel;
  logic [5:0] pace_channel_hold;

  always_ff @(posedge clk) begin
    pace_channel_hold <= pace_channel;
    result_channel    <= pace_channel_hold;
  end

  logic result_take;

  assign result_take = result_valid & (result_play | pace_ais);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      chunk_valid    <= 1'b0;
    end else if (slot_phase == 2'd0) begin
      decision_valid <= result_take;
      chunk_valid    <= decision_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_phase == 2'd0) begin
      decision_ais     <= ~result_play;
      decision_channel <= result_channel;
      decision_phase   <= result_phase;
      chunk_ais        <= decision_ais;
      chunk_channel    <= decision_channel;
      chunk_phase      <= decision_phase;
    end
  end

  assign played_event   = result_valid & result_play;
  assign ais_event      = result_valid & ~result_play & pace_ais;
  assign played_channel = result_channel;

  // read data: position j comes back READ_LATENCY cycles after its request
  logic [READ_LATENCY-1:0] return_valid;
  logic [1:0]              return_pos [READ_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[READ_LATENCY-2:0], rd_valid};
    end
  end

  always_ff @(posedge clk) begin
    return_pos[0] <= rd_pos;
    for (int stage = 1; stage < READ_LATENCY; stage++) begin
      return_pos[stage] <= return_pos[stage-1];
    end
  end

  logic [127:0] position_data [4];

  for (genvar position = 0; position < 4; position++) begin : g_position
    port_gated_word #(
      .WIDTH (128)
    ) u_word (
      .clk         (clk),
      .enable      (return_valid[READ_LATENCY-1] && return_pos[READ_LATENCY-1] == 2'(position)),
      .d           (rd_data),
      .q           (position_data[position])
    );
  end

  // chunk to the egress fifo at phase 0, when all four positions are in
  assign push_valid     = slot_phase == 2'd0 && chunk_valid && !push_full;
  assign overflow_event = slot_phase == 2'd0 && chunk_valid && push_full;
  assign push_chunk     = {chunk_ais, chunk_channel, chunk_phase,
                           position_data[3], position_data[2], position_data[1], position_data[0]};

endmodule
