module ingress_line #(
  parameter int ROWS_LOG2 = 4
) (
  input  logic                 clk,
  input  logic                 clear_n,
  input  logic                 pointer_clear_n,

  output logic                 lrx_req,
  output logic [5:0]           lrx_req_chan,
  output logic                 lrx_flush,
  input  logic                 lrx_flush_ack,
  input  logic                 lrx_valid,
  input  logic                 lrx_first,
  input  logic                 lrx_empty,
  input  logic [127:0]         lrx_data,

  input  logic                 request_valid,
  input  logic [5:0]           request_channel,
  output logic                 request_pop,

  output logic                 beat_write,
  output logic [ROWS_LOG2-1:0] beat_row,
  output logic [1:0]           beat_index,
  output logic [127:0]         beat_data,
  output logic                 commit,
  output logic                 commit_empty,
  input  logic [ROWS_LOG2-1:0] write_row,
  input  logic [ROWS_LOG2:0]   write_rows_used,

  output logic [2:0]           error_gray
);

  localparam int ROWS = 1 << ROWS_LOG2;

  logic       valid_q;
  logic       first_q;
  logic       empty_q;
  logic       flush_ack_q;
  logic       active;

  logic [4:0] outstanding;
  logic       chunk_open;
  logic       chunk_keep;
  logic [1:0] next_beat;

  logic       empty_taken;
  logic       beat_taken;
  logic       start_taken;
  logic       start_rejected;
  logic       close_broken;
  logic       error;
  logic [2:0] error_count;
  logic       issue;

  // line inputs
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      valid_q     <= 1'b0;
      first_q     <= 1'b0;
      empty_q     <= 1'b0;
      flush_ack_q <= 1'b0;
    end else begin
      valid_q     <= lrx_valid;
      first_q     <= lrx_first;
      empty_q     <= lrx_empty;
      flush_ack_q <= lrx_flush_ack;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= lrx_data;
  end

  // flush handshake: raised in reset, dropped when the framer acknowledges
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      lrx_flush <= 1'b1;
    end else if (flush_ack_q) begin
      lrx_flush <= 1'b0;
    end
  end

  assign active = !lrx_flush;

  // requests
  assign issue       = active && request_valid;
  assign request_pop = issue;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      lrx_req      <= 1'b0;
      lrx_req_chan <= '0;
    end else begin
      lrx_req      <= issue;
      lrx_req_chan <= issue ? request_channel : '0;
    end
  end

  // answers: every request gets exactly one row, a broken chunk is closed as an empty answer
  assign close_broken   = active && chunk_open && !(valid_q && !first_q && !empty_q);
  assign empty_taken    = active && !chunk_open && empty_q && outstanding != '0
                          && write_rows_used != (ROWS_LOG2 + 1)'(ROWS);
  assign start_taken    = active && !chunk_open && valid_q && first_q
                          && outstanding > 5'(empty_taken)
                          && write_rows_used + (ROWS_LOG2 + 1)'(empty_taken) < (ROWS_LOG2 + 1)'(ROWS);
  assign start_rejected = active && !chunk_open && valid_q && !start_taken;
  assign beat_taken     = active && chunk_open && valid_q && !first_q && !empty_q;

  assign error = (close_broken && chunk_keep)
                 || (active && !chunk_open && empty_q && !empty_taken)
                 || start_rejected;

  assign beat_write   = start_taken || (beat_taken && chunk_keep);
  assign beat_row     = start_taken ? write_row + ROWS_LOG2'(empty_taken)
                                    : write_row;
  assign beat_index   = start_taken ? 2'd0 : next_beat;
  assign commit       = empty_taken
                        || (chunk_keep && (close_broken || (beat_taken && next_beat == 2'd3)));
  assign commit_empty = !(beat_taken && next_beat == 2'd3);

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 5'(issue) - 5'(empty_taken) - 5'(start_taken);
    end
  end

  // a rejected beat 0 opens a chunk that is swallowed without further errors
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      chunk_open <= 1'b0;
      chunk_keep <= 1'b0;
      next_beat  <= 2'd0;
    end else if (close_broken) begin
      chunk_open <= 1'b0;
    end else if (beat_taken) begin
      chunk_open <= next_beat != 2'd3;
      next_beat  <= next_beat + 2'd1;
    end else if (start_taken || (start_rejected && first_q)) begin
      chunk_open <= 1'b1;
      chunk_keep <= start_taken;
      next_beat  <= 2'd1;
    end
  end

  // protocol errors cross to the core clock as a gray count
  always_ff @(posedge clk) begin
    if (!pointer_clear_n) begin
      error_count <= '0;
      error_gray  <= '0;
    end else if (error && clear_n) begin
      error_count <= error_count + 3'd1;
      error_gray  <= (error_count + 3'd1) ^ ((error_count + 3'd1) >> 1);
    end
  end

endmodule
