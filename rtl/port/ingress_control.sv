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
  input  logic                 imp_restart,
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

  localparam int TAGS         = (1 << ROWS_LOG2) - 1;
  localparam int TAG_COUNTW   = $clog2(TAGS + 1);
  localparam int DECIDED_LOG2 = $clog2(LOOKAHEAD + 1);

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
  logic [ROWS_LOG2:0]    admit_rows;
  logic                  tag_room;
  logic                  request_room;

  logic                  launch_read;
  logic                  decided_active;
  logic [5:0]            decided_channel;
  logic [6:0]            decided_destination;

  logic                  head_visible;
  logic                  consume;
  logic                  drop;
  logic                  launch_active;
  logic                  send;
  logic                  request_ok;

  logic                  credit_q;
  logic                  credit_counted;
  logic                  up_q;
  logic                  reload_q;
  logic                  armed;
  logic                  reload;
  logic [6:0]            intermediate;
  logic [7:0]            intermediate_count;

  assign entry_active      = lookup_entry[13];
  assign entry_channel     = lookup_entry[12:7];
  assign entry_destination = lookup_entry[6:0];

  // schedule: request decision in phase 3 for slot + LOOKAHEAD, launch decision in phase 1 for the next slot.
  // the table lookup takes three cycles, so the index of phase 0 serves phase 3
  assign lookup_index  = 7'(slot + 16'(LOOKAHEAD));
  assign decide        = running && phase == 2'd1;
  assign request_phase = running && phase == 2'd3;
  assign launch_read   = phase == 2'd0;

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
      head_due  <= 1'b0;
      head_late <= 1'b0;
    end else begin
      head_due  <= head_present && head_distance == 16'd0;
      head_late <= head_present && head_distance[15];
    end
  end

  // what each request decision chose, kept by launch slot until its launch decision
  ingress_decision_table #(
    .ROWS_LOG2 (DECIDED_LOG2)
  ) u_decisions (
    .clk               (clk),
    .reset_n           (reset_n),
    .running           (running),
    .write             (request_phase),
    .write_row         (DECIDED_LOG2'(slot + 16'(LOOKAHEAD))),
    .write_active      (entry_active),
    .write_channel     (entry_channel),
    .write_destination (entry_destination),
    .read              (launch_read),
    .read_row          (DECIDED_LOG2'(slot + 16'd1)),
    .read_active       (decided_active),
    .read_channel      (decided_channel),
    .read_destination  (decided_destination)
  );

  assign head_visible = visible_rows != '0;
  assign consume      = decide && clear_n && decided_active && head_due && head_visible;
  assign drop         = (decide || request_phase) && clear_n && head_late && head_visible;
  assign tag_pop      = consume || drop;
  assign head_advance = tag_pop;

  // launch
  assign launch_active = decide && decided_active;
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
      cell_destination  <= decided_destination;
      cell_channel      <= decided_channel;
      cell_intermediate <= intermediate;
      cell_pointer      <= head_pointer;
    end
  end

  // intermediate port, round robin over the launched cells, restarted at 0 by every IMP_COUNT write
  assign intermediate_count = imp_count == 8'd0 ? 8'd1 : imp_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      intermediate <= '0;
    end else if (imp_restart) begin
      intermediate <= '0;
    end else if (send) begin
      intermediate <= 8'(intermediate) + 8'd1 >= intermediate_count ? 7'd0 : intermediate + 7'd1;
    end
  end

  // requests, admitted while fewer than OUTSTANDING_LIMIT tags lack a visible answer row. The tag count moves only
  // at the ends of phases 1 and 3 and the request FIFO only fills in phase 3, so their terms are registered in
  // phase 2, and only the rows of phase 3 itself are compared in that cycle
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      admit_rows   <= '0;
      tag_room     <= 1'b0;
      request_room <= 1'b0;
    end else begin
      admit_rows   <= 32'(tag_count) < OUTSTANDING_LIMIT ? '0
                      : (ROWS_LOG2 + 1)'(32'(tag_count) - OUTSTANDING_LIMIT + 1);
      tag_room     <= tag_count < TAG_COUNTW'(TAGS);
      request_room <= !request_full;
    end
  end

  assign request_ok      = clear_n && !flush_seen && visible_rows >= admit_rows && tag_room && request_room;
  assign tag_push        = request_phase && entry_active && request_ok;
  assign request_push    = tag_push;
  assign request_channel = entry_channel;

  // credits toward the fabric
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_q <= 1'b0;
      up_q     <= 1'b0;
      reload_q <= 1'b0;
    end else begin
      credit_q <= ftx_credit;
      up_q     <= ftx_up;
      reload_q <= reload;
    end
  end

  // the full count once per rise of ftx_up or reset, and only while our own frx_up is high.
  // until then the count is 0 and credits are ignored, and so is a pulse on the pins in the load cycle
  assign reload         = armed && up_q && frx_up;
  assign credit_counted = credit_q && !reload_q;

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
    end else if (credit_counted && !send && ftx_credits == 6'd32) begin
      credit_overflow_event <= 1'b1;
    end else begin
      ftx_credits           <= ftx_credits + 6'(credit_counted) - 6'(send);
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
      launch_channel  <= send ? decided_channel : 6'd0;
      late_event      <= drop;
      late_channel    <= drop ? head_channel : 6'd0;
      skipped_event   <= request_phase && entry_active && !request_ok;
      no_credit_event <= launch_active && !send;
    end
  end

endmodule
