module egress_credit #(
  parameter int QUIET = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ftx_up,
  input  logic        frx_valid,

  input  logic        reject_credit,
  input  logic        release_credit,
  input  logic        playout_credit,
  input  logic [31:0] entry_occupied,

  output logic        restart,
  output logic        frx_credit,
  output logic        frx_up
);

  localparam int COUNT_WIDTH = $clog2(QUIET) + 1;

  logic                   reject_q;
  logic                   release_q;
  logic                   arrival_q;
  logic                   up_q;
  logic                   up_before;
  logic                   fall;
  logic                   restart_pending;
  logic                   activity;
  logic [COUNT_WIDTH-1:0] quiet_count;
  logic [COUNT_WIDTH-1:0] high_count;
  logic                   quiet;
  logic                   held_high;
  logic [6:0]             pending;
  logic [1:0]             arriving;
  logic                   send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reject_q  <= 1'b0;
      release_q <= 1'b0;
      arrival_q <= 1'b0;
      up_q      <= 1'b0;
      up_before <= 1'b0;
    end else begin
      reject_q  <= reject_credit;
      release_q <= release_credit;
      arrival_q <= frx_valid;
      up_q      <= ftx_up;
      up_before <= up_q;
    end
  end

  // a fall of ftx_up restarts this receiver. frx_up stays high at least QUIET cycles,
  // so a fall seen earlier waits until then
  assign fall      = up_before & ~up_q;
  assign held_high = high_count == COUNT_WIDTH'(QUIET);
  assign restart   = frx_up & held_high & (fall | restart_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_pending <= 1'b0;
    end else begin
      restart_pending <= frx_up & ~restart & (fall | restart_pending);
    end
  end

  // quiet time since the last beat received, entry freed, credit sent or restart. An event in the cycle of the
  // rise decision restarts the count, so it also stops the rise
  assign activity = arrival_q | release_q | playout_credit | frx_credit | fall | restart;
  assign quiet    = quiet_count == COUNT_WIDTH'(QUIET);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if (activity) begin
      quiet_count <= '0;
    end else if (!quiet) begin
      quiet_count <= quiet_count + COUNT_WIDTH'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_count <= '0;
    end else if (!frx_up) begin
      high_count <= '0;
    end else if (!held_high) begin
      high_count <= high_count + COUNT_WIDTH'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frx_up <= 1'b0;
    end else if (restart) begin
      frx_up <= 1'b0;
    end else if (!frx_up && quiet && !activity && entry_occupied == 32'd0) begin
      frx_up <= 1'b1;
    end
  end

  // credits owed to the far end, one per cycle. none while frx_up is low, and those pending at its fall are lost
  assign arriving = 2'(reject_q) + 2'(release_q) + 2'(playout_credit);
  assign send     = pending != 7'd0 || arriving != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending    <= 7'd0;
      frx_credit <= 1'b0;
    end else if (!frx_up || restart) begin
      pending    <= 7'd0;
      frx_credit <= 1'b0;
    end else begin
      pending    <= pending + 7'(arriving) - 7'(send);
      frx_credit <= send;
    end
  end

endmodule
