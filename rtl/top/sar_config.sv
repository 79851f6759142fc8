module sar_config (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             forced_open,
  input  logic             request,
  input  logic             request_write,
  input  logic             request_full,
  input  logic [15:0]      request_address,
  input  logic [31:0]      request_wdata,
  output logic             acknowledge,
  output logic             response_error,
  output logic [31:0]      response_rdata,
  output logic             register_access,
  input  logic [31:0]      register_rdata,
  input  logic             register_error,
  input  logic [7:0]       port_active,
  output logic [7:0]       csr_pending,
  output logic [7:0]       csr_valid,
  output logic             csr_write,
  output logic [11:0]      csr_addr,
  output logic [31:0]      csr_wdata,
  input  logic [7:0]       csr_ready,
  input  logic [7:0][31:0] csr_rdata,
  input  logic [7:0]       csr_error
);

  typedef enum logic [1:0] {
    IDLE,
    PORT_WAIT,
    DONE
  } state_t;

  state_t     state;
  logic [2:0] target;
  logic [3:0] window;
  logic [2:0] port;
  logic       top_window;
  logic       port_window;
  logic       refused;
  logic       start;
  logic       forward;

  // 0x0000 top registers, 0x1000 to 0x8fff ports 0 to 7
  assign window = request_address[15:12];
  assign port = 3'(window - 4'd1);
  assign top_window = (window == 4'd0);
  assign port_window = (window >= 4'd1) && (window <= 4'd8);

  // the bus has no byte writes, and the partitions take word addresses only
  assign refused = (request_write && !request_full) || (request_address[1:0] != 2'b00);

  assign start = (state == IDLE) && request && !forced_open;
  assign forward = start && port_window && port_active[port] && !refused;
  assign register_access = start && top_window && !refused;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      target <= '0;
      acknowledge <= 1'b0;
      response_error <= 1'b0;
      response_rdata <= '0;
      csr_valid <= '0;
    end else begin
      csr_valid <= '0;

      case (state)
        IDLE: begin
          if (forward) begin
            csr_valid[port] <= 1'b1;
            target <= port;
            state <= PORT_WAIT;
          end else if (start) begin
            acknowledge <= 1'b1;
            response_error <= !register_access || register_error;
            response_rdata <= register_access ? register_rdata : '0;
            state <= DONE;
          end
        end

        PORT_WAIT: begin
          if (csr_ready[target] && port_active[target]) begin
            acknowledge <= 1'b1;
            response_error <= csr_error[target];
            response_rdata <= csr_rdata[target];
            state <= DONE;
          end
        end

        default: begin
          if (!request) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // the request stays put for the whole transaction
  always_ff @(posedge clk) begin
    csr_write <= request_write;
    csr_addr <= request_address[11:0];
    csr_wdata <= request_wdata;
  end

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      csr_pending[index] = (state == PORT_WAIT) && (target == 3'(index));
    end
  end

endmodule
