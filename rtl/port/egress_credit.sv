module egress_credit (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reject_credit,
  input  logic        release_credit,
  input  logic        playout_credit,
  input  logic [31:0] entry_occupied,

  output logic        frx_credit,
  output logic        frx_up
);

  logic       reject_q;
  logic       release_q;
  logic [6:0] pending;
  logic [1:0] arriving;
  logic       send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reject_q  <= 1'b0;
      release_q <= 1'b0;
    end else begin
      reject_q  <= reject_credit;
      release_q <= release_credit;
    end
  end

  // credits owed to the far end, sent one per cycle
  assign arriving = 2'(reject_q) + 2'(release_q) + 2'(playout_credit);
  assign send     = pending != 7'd0 || arriving != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending    <= 7'd0;
      frx_credit <= 1'b0;
    end else begin
      pending    <= pending + 7'(arriving) - 7'(send);
      frx_credit <= send;
    end
  end

  // the link stays down for 32 cycles after reset, longer than its round trip,
  // so that no beat launched before the reset arrives while it is up
  logic [5:0] down_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      down_count <= 6'd0;
    end else if (!down_count[5]) begin
      down_count <= down_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frx_up <= 1'b0;
    end else if (down_count[5] && entry_occupied == 32'd0) begin
      frx_up <= 1'b1;
    end
  end

endmodule
