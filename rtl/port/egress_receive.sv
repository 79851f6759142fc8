module egress_receive #(
  parameter int LATE_GUARD  = 4,
  parameter int FINAL_GUARD = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic [15:0]  beat_header,
  input  logic [127:0] beat_data,
  input  logic [15:0]  slot_count,
  input  logic [1:0]   slot_phase,
  input  logic         slot_aligned,
  input  logic [5:0]   slot_delay,
  input  logic [6:0]   port_id,
  input  logic         restart,

  input  logic [31:0]  entry_occupied,
  output logic         claim_valid,
  output logic [4:0]   claim_entry,
  output logic [10:0]  claim_tag,
  output logic [1:0]   claim_phase,
  output logic         complete_valid,
  output logic         complete_idle,
  output logic         release_valid,
  output logic [4:0]   held_entry,
  input  logic         free_valid,
  input  logic [4:0]   free_entry,

  output logic         wr_valid,
  output logic [1:0]   wr_pos,
  output logic [4:0]   wr_entry,
  output logic [127:0] wr_data,

  output logic         reject_credit,
  output logic         release_credit,
  output logic         framing_error_event,
  output logic         late_event,
  output logic         early_event,
  output logic         duplicate_event,
  output logic         crc_event,
  output logic         misdirected_event,
  output logic         attribute_valid,
  output logic [6:0]   attribute_phase
);

  function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic [15:0] data);
    logic [15:0] value;
    value = crc;
    for (int index = 15; index >= 0; index--) begin
      value = {value[14:0], 1'b0} ^ (16'h1021 & {16{value[15] ^ data[index]}});
    end
    return value;
  endfunction

  // framing and header checks on the registered beat

  logic        cell_open;
  logic [1:0]  cell_next_beat;
  logic [15:0] cell_crc;
  logic [15:0] cell_slot;
  logic [1:0]  cell_phase;
  logic        cell_idle;
  logic        cell_destination_ok;
  logic [15:0] cell_shifted;

  logic        start;
  logic        follow;
  logic        stray;
  logic [1:0]  beat;
  logic [1:0]  arrival_phase;
  logic [15:0] shifted_slot;
  logic [15:0] first_delta;
  logic [15:0] follow_delta;
  logic [15:0] crc_input;

  // a link restart abandons the open cell and discards the beat in this stage
  assign start  = beat_valid & ~restart & beat_first;
  assign follow = beat_valid & ~restart & ~beat_first & cell_open;
  assign stray  = beat_valid & ~restart & ~beat_first & ~cell_open;

  assign beat          = beat_first ? 2'd0 : cell_next_beat;
  assign arrival_phase = beat_first ? slot_phase : cell_phase;
  assign crc_input     = beat_first ? 16'hffff : cell_crc;

  // delta = s - (slot_count - D) is the distance of the cell's slot from the playout slot.
  // s + D is kept from beat 0, so that beat 3 needs one subtraction
  assign shifted_slot = beat_header + {10'd0, slot_delay};
  assign first_delta  = beat_header + {10'd0, slot_delay} - slot_count;
  assign follow_delta = cell_shifted - slot_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_open           <= 1'b0;
      cell_next_beat      <= 2'd0;
      cell_phase          <= 2'd0;
      cell_idle           <= 1'b0;
      cell_destination_ok <= 1'b0;
    end else if (restart) begin
      cell_open <= 1'b0;
    end else if (start) begin
      cell_open      <= 1'b1;
      cell_next_beat <= 2'd1;
      cell_phase     <= slot_phase;
    end else if (follow) begin
      cell_open      <= cell_next_beat != 2'd3;
      cell_next_beat <= cell_next_beat + 2'd1;
      if (cell_next_beat == 2'd1) begin
        cell_idle           <= beat_header[15];
        cell_destination_ok <= beat_header[14:8] == port_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cell_slot    <= beat_header;
      cell_shifted <= shifted_slot;
    end
    if (start || follow) begin
      cell_crc <= crc_step(crc_input, beat_header);
    end
  end

  // window, entry and write decisions

  logic         valid_check;
  logic         first_check;
  logic         stray_check;
  logic         abandon_check;
  logic [1:0]   beat_check;
  logic [1:0]   position_check;
  logic [15:0]  first_delta_check;
  logic [15:0]  follow_delta_check;
  logic         crc_match_check;
  logic         aligned_check;
  logic [127:0] data_check;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_check   <= 1'b0;
      first_check   <= 1'b0;
      stray_check   <= 1'b0;
      abandon_check <= 1'b0;
    end else begin
      valid_check   <= start | follow;
      first_check   <= start;
      stray_check   <= stray;
      abandon_check <= start & cell_open;
    end
  end

  always_ff @(posedge clk) begin
    beat_check         <= beat;
    position_check     <= arrival_phase + beat;
    first_delta_check  <= first_delta;
    follow_delta_check <= follow_delta;
    crc_match_check    <= cell_crc == beat_header;
    aligned_check      <= slot_aligned;
    data_check         <= beat_data;
  end

  logic       cell_claimed;
  logic       cell_dropped;
  logic [4:0] cell_entry;
  logic       taken;
  logic       held;
  logic       release_old;
  logic       busy;
  logic       late_first;
  logic       early_first;
  logic       accept;
  logic       reject;
  logic       final_beat;
  logic       finish;
  logic       late_final;
  logic       good;
  logic       write_follow;
  logic [4:0] new_entry;

  assign new_entry = cell_slot[4:0];

  // the playout frees an entry that is still receiving, and then owns its credit
  assign taken       = free_valid && free_entry == cell_entry;
  assign held        = cell_claimed & ~taken;
  assign release_old = valid_check & first_check & abandon_check & held;
  assign busy        = entry_occupied[new_entry] & ~(release_old && cell_entry == new_entry);

  assign late_first  = first_delta_check < 16'(LATE_GUARD) || first_delta_check[15];
  assign early_first = ~aligned_check || (!first_delta_check[15] && first_delta_check >= 16'd32);
  assign accept      = valid_check & first_check & ~late_first & ~early_first & ~busy;
  assign reject      = valid_check & first_check & ~accept;

  assign final_beat  = valid_check & ~first_check & beat_check == 2'd3;
  assign finish      = final_beat & held;
  assign late_final  = follow_delta_check < 16'(FINAL_GUARD) || follow_delta_check[15];
  assign good        = crc_match_check & cell_destination_ok & ~late_final;

  assign write_follow = valid_check & ~first_check & held & ~cell_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_claimed <= 1'b0;
      cell_dropped <= 1'b0;
      cell_entry   <= 5'd0;
    end else if (restart) begin
      cell_claimed <= 1'b0;
      cell_dropped <= 1'b0;
    end else if (valid_check && first_check) begin
      cell_claimed <= accept;
      cell_dropped <= ~accept;
      cell_entry   <= new_entry;
    end else if (final_beat) begin
      cell_claimed <= 1'b0;
      cell_dropped <= 1'b0;
    end else if (taken) begin
      cell_claimed <= 1'b0;
    end
  end


  assign claim_valid    = accept;
  assign claim_entry    = new_entry;
  assign claim_tag      = cell_slot[15:5];
  assign claim_phase    = cell_phase;
  assign complete_valid = finish & good;
  assign complete_idle  = cell_idle;
  assign release_valid  = release_old | (finish & ~good);
  assign held_entry     = cell_entry;

  // partition output register for the reorder buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_pos   <= 2'd0;
      wr_entry <= 5'd0;
    end else begin
      wr_valid <= accept | write_follow;
      wr_pos   <= position_check;
      wr_entry <= first_check ? new_entry : cell_entry;
    end
  end

  always_ff @(posedge clk) begin
    wr_data <= data_check;
  end

  // credits and drop causes
  assign reject_credit       = reject;
  assign release_credit      = release_valid;
  assign framing_error_event = stray_check | (valid_check & first_check & abandon_check);
  assign early_event         = reject & early_first;
  assign late_event          = (reject & ~early_first & late_first) |
                               (finish & crc_match_check & cell_destination_ok & late_final);
  assign duplicate_event     = reject & ~early_first & ~late_first;
  assign crc_event           = finish & ~crc_match_check;
  assign misdirected_event   = finish & crc_match_check & ~cell_destination_ok;

  // dropped cells with a good crc are attributed to the channel of their phase
  assign attribute_valid = final_beat & crc_match_check & (cell_dropped | (held & ~good));
  assign attribute_phase = cell_slot[6:0];

endmodule
