module ingress_control #(
  parameter int LOOKAHEAD         = 13,
  parameter int OUTSTANDING_LIMIT = 6,
  parameter int ROWS_LOG2         = 4
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 clear_n,

  input  logic [15:0]          slot,
  input  logic [1:0]           phase,
  input  logic                 aligned,
  input  logic                 flush_seen,
  input  logic [7:0]           imp_count,
  input  logic                 ftx_credit,
  input  logic                 ftx_up,
  input  logic                 frx_up,

  output logic [6:0]           lookup_index,
  input  logic [13:0]          lookup_entry,

  output logic                 request_push,
  output logic [5:0]           request_channel,
  input  logic                 request_full,

  input  logic [ROWS_LOG2:0]   head_pointer,
  input  logic [ROWS_LOG2:0]   visible_rows,
  input  logic                 head_empty,
  output logic                 head_advance,

  output logic                 cell_start,
  output logic                 cell_data,
  output logic [15:0]          cell_slot,
  output logic [6:0]           cell_destination,
  output logic [5:0]           cell_channel,
  output logic [6:0]           cell_intermediate,
  output logic [ROWS_LOG2:0]   cell_pointer,

  output logic                 launch_event,
  output logic                 launch_idle,
  output logic [5:0]           launch_channel,
  output logic                 late_event,
  output logic [5:0]           late_channel,
  output logic                 skipped_event,
  output logic                 no_credit_event,
  output logic                 credit_overflow_event,
  output logic [5:0]           ftx_credits
);

  localparam int TAGS       = (1 << ROWS_LOG2) - 1;
  localparam int TAG_COUNTW = $clog2(TAGS + 1);

  logic                  entry_active;
  logic [5:0]            entry_channel;
  logic [6:0]            entry_destination;

  logic [3:0]            aligned_history;
  logic                  running;
  logic                  decide;
  logic                  request_phase;

  logic                  tag_push;
  logic                  tag_pop;
  logic                  head_present;
  logic [15:0]           head_slot;
  logic [5:0]            head_channel;
  logic [TAG_COUNTW-1:0] tag_count;

  logic                  head_due;
  logic                  head_late;
  logic [15:0]           head_distance;
  logic [15:0]           reference;
  logic [ROWS_LOG2:0]    outstanding;

  logic                  head_visible;
  logic                  consume;
  logic                  drop;
  logic                  launch_active;
  logic                  send;
  logic                  request_ok;
  logic                  request_allowed;

  logic                  credit_q;
  logic                  up_q;
  logic                  armed;
  logic                  reload;
  logic [6:0]            intermediate;
  logic [7:0]            intermediate_count;

  assign entry_active      = lookup_entry[13];
  assign entry_channel     = lookup_entry[12:7];
  assign entry_destination = lookup_entry[6:0];

  // schedule: launch decision in phase 1 for the next slot, request in phase 3 for slot + LOOKAHEAD.
  // the table lookup takes three cycles, so the index of phase 2 serves the next phase 1 and that of phase 0 serves phase 3
  assign lookup_index  = phase[1] ? 7'(slot + 16'd2) : 7'(slot + 16'(LOOKAHEAD));
  assign decide        = running && phase == 2'd1;
  assign request_phase = running && phase == 2'd3;

  // the lookup pipeline holds entries of the old count for a few cycles after alignment
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aligned_history <= '0;
    end else begin
      aligned_history <= {aligned_history[2:0], aligned};
    end
  end

  assign running = &aligned_history;

  // tags of issued requests
  ingress_tag_queue #(
    .DEPTH (TAGS)
  ) u_tags (
    .clk          (clk),
    .clear_n      (clear_n),
    .push         (tag_push),
    .push_slot    (slot + 16'(LOOKAHEAD)),
    .push_channel (entry_channel),
    .pop          (tag_pop),
    .head_present (head_present),
    .head_slot    (head_slot),
    .head_channel (head_channel),
    .count        (tag_count)
  );

  // head state, one cycle ahead of the decisions in phases 1 and 3. the reference is the slot of the next
  // launch decision, slot + 1 in phases 0 and 1 and slot + 2 in phases 2 and 3, registered a cycle early
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reference <= '0;
    end else begin
      reference <= phase == 2'd0 ? slot + 16'd1 : slot + 16'd2;
    end
  end

  assign head_distance = head_slot - reference;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      head_due    <= 1'b0;
      head_late   <= 1'b0;
      outstanding <= '0;
    end else begin
      head_due    <= head_present && head_distance == 16'd0;
      head_late   <= head_present && head_distance[15];
      outstanding <= (ROWS_LOG2 + 1)'(tag_count) - visible_rows;
    end
  end

  assign head_visible = visible_rows != '0;
  assign consume      = decide && clear_n && head_due && head_visible;
  assign drop         = (decide || request_phase) && clear_n && head_late && head_visible;
  assign tag_pop      = consume || drop;
  assign head_advance = tag_pop;

  // launch
  assign launch_active = decide && entry_active;
  assign send          = launch_active && up_q && ftx_credits != 6'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cell_start        <= 1'b0;
      cell_data         <= 1'b0;
      cell_slot         <= '0;
      cell_destination  <= '0;
      cell_channel      <= '0;
      cell_intermediate <= '0;
      cell_pointer      <= '0;
    end else if (phase == 2'd1) begin
      cell_start        <= send;
      cell_data         <= send && consume && !head_empty;
      cell_slot         <= slot + 16'd1;
      cell_destination  <= entry_destination;
      cell_channel      <= consume ? head_channel : entry_channel;
      cell_intermediate <= intermediate;
      cell_pointer      <= head_pointer;
    end
  end

  // intermediate port, round robin over the launched cells
  assign intermediate_count = imp_count == 8'd0 ? 8'd1 : imp_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      intermediate <= '0;
    end else if (send) begin
      intermediate <= 8'(intermediate) + 8'd1 >= intermediate_count ? 7'd0 : intermediate + 7'd1;
    end
  end

  // requests, with the admission registered one cycle ahead of phase 3
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      request_allowed <= 1'b0;
    end else begin
      request_allowed <= !flush_seen && outstanding < (ROWS_LOG2 + 1)'(OUTSTANDING_LIMIT)
                         && tag_count < TAG_COUNTW'(TAGS) && !request_full;
    end
  end

  assign request_ok      = clear_n && request_allowed;
  assign tag_push        = request_phase && entry_active && request_ok;
  assign request_push    = tag_push;
  assign request_channel = entry_channel;

  // credits toward the fabric
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_q <= 1'b0;
      up_q     <= 1'b0;
    end else begin
      credit_q <= ftx_credit;
      up_q     <= ftx_up;
    end
  end

  // the full count once per rise of ftx_up or reset, and only while our own frx_up is high.
  // until then the count is 0 and credits are ignored
  assign reload = armed && up_q && frx_up;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed <= 1'b1;
    end else if (!up_q) begin
      armed <= 1'b1;
    end else if (reload) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ftx_credits           <= '0;
      credit_overflow_event <= 1'b0;
    end else if (!up_q || armed) begin
      ftx_credits           <= reload ? 6'd32 : 6'd0;
      credit_overflow_event <= 1'b0;
    end else if (credit_q && !send && ftx_credits == 6'd32) begin
      credit_overflow_event <= 1'b1;
    end else begin
      ftx_credits           <= ftx_credits + 6'(credit_q) - 6'(send);
      credit_overflow_event <= 1'b0;
    end
  end

  // event strobes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      launch_event    <= 1'b0;
      launch_idle     <= 1'b0;
      launch_channel  <= '0;
      late_event      <= 1'b0;
      late_channel    <= '0;
      skipped_event   <= 1'b0;
      no_credit_event <= 1'b0;
    end else begin
      launch_event    <= send;
      launch_idle     <= send && !(consume && !head_empty);
      launch_channel  <= !send ? 6'd0 : consume ? head_channel : entry_channel;
      late_event      <= drop || (consume && !entry_active);
      late_channel    <= drop || (consume && !entry_active) ? head_channel : 6'd0;
      skipped_event   <= request_phase && entry_active && !request_ok;
      no_credit_event <= launch_active && !send;
    end
  end

endmodule
