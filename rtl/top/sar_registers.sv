module sar_registers #(
  parameter logic [5:0] DELAY_MIN   = 6'd4,
  parameter logic [5:0] DELAY_MAX   = 6'd31,
  parameter logic [5:0] DELAY_RESET = 6'd16
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        access,
  input  logic        write,
  input  logic [11:0] address,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  output logic        error,
  output logic [7:0]  provision,
  output logic [5:0]  playout_delay,
  input  logic [7:0]  port_active,
  input  logic [7:0]  port_busy,
  input  logic        band_open,
  input  logic [15:0] slot_count,
  input  logic        slot_aligned,
  input  logic        sync_error,
  input  logic [7:0]  queue_overflow
);

  localparam logic [31:0] IDENTITY = 32'h4C53_0001;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] PORT_PROVISION = 12'h004;
  localparam logic [11:0] PORT_STATUS = 12'h008;
  localparam logic [11:0] PLAYOUT_DELAY = 12'h00C;
  localparam logic [11:0] SLOT_STATUS = 12'h010;
  localparam logic [11:0] SYNC_ERRORS = 12'h014;

  logic [31:0]      sync_errors;
  logic [7:0][31:0] overflow_count;
  logic             writable;
  logic             overflow_window;
  logic             delay_locked;
  logic             delay_illegal;
  logic             provision_busy;

  // a sequence in progress is not turned around
  assign provision_busy = |((wdata[7:0] ^ provision) & port_busy);

  // 0x020 to 0x03c WRQ_OVERFLOW of ports 0 to 7
  assign overflow_window = (address[11:5] == 7'h01) && (address[1:0] == 2'b00);

  // D moves only with every port removed and idle
  assign delay_locked = (|provision) || (|port_busy) || (|port_active);
  assign delay_illegal = (wdata[5:0] < DELAY_MIN) || (wdata[5:0] > DELAY_MAX);

  always_comb begin
    rdata = '0;
    writable = 1'b0;
    error = 1'b0;

    if (overflow_window) begin
      rdata = overflow_count[address[4:2]];
    end else begin
      case (address)
        ID: rdata = IDENTITY;
        PORT_PROVISION: begin
          rdata = {24'd0, provision};
          writable = !provision_busy;
        end
        PORT_STATUS: rdata = {15'd0, band_open, port_busy, port_active};
        PLAYOUT_DELAY: begin
          rdata = {26'd0, playout_delay};
          writable = !delay_locked && !delay_illegal;
        end
        SLOT_STATUS: rdata = {slot_aligned, 15'd0, slot_count};
        SYNC_ERRORS: rdata = sync_errors;
        default: error = 1'b1;
      endcase
    end

    if (write && !writable) begin
      error = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      provision <= '0;
      playout_delay <= DELAY_RESET;
    end else if (access && write && !error) begin
      if (address == PORT_PROVISION) begin
        provision <= wdata[7:0];
      end

      if (address == PLAYOUT_DELAY) begin
        playout_delay <= wdata[5:0];
      end
    end
  end

  // counters wrap
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sync_errors <= '0;
      overflow_count <= '0;
    end else begin
      sync_errors <= sync_errors + 32'(sync_error);
      for (int port = 0; port < 8; port++) begin
        overflow_count[port] <= overflow_count[port] + 32'(queue_overflow[port]);
      end
    end
  end

endmodule
