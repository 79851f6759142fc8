module sar_axi_slave (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        core_held,
  input  logic        core_ready,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        request,
  output logic        request_write,
  output logic        request_full,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t     state;
  logic       accepting;
  logic       start_write;
  logic       start_read;
  logic       finish;
  logic [1:0] response;

  // a transaction waits while the core leaves its reset, but is taken and refused while the reset is held
  assign accepting = (state == IDLE) && !acknowledge && (core_ready || core_held);

  // a write with address and data both present goes before a read
  assign start_write = accepting && axi_awvalid && axi_wvalid;
  assign start_read = accepting && axi_arvalid && !(axi_awvalid && axi_wvalid);

  // a core reset ends the transaction with SLVERR
  assign finish = (state == WAIT) && (acknowledge || !core_ready);

  // the request is raised in the cycle the ready is, since valid must hold until the handshake
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      request <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      axi_awready <= start_write;
      axi_wready <= start_write;
      axi_arready <= start_read;

      case (state)
        IDLE: begin
          if (start_write || start_read) begin
            request <= 1'b1;
            state <= WAIT;
          end
        end

        WAIT: begin
          if (finish) begin
            request <= 1'b0;
            if (request_write) begin
              axi_bvalid <= 1'b1;
              state <= WRITE_RESPONSE;
            end else begin
              axi_rvalid <= 1'b1;
              state <= READ_RESPONSE;
            end
          end
        end

        WRITE_RESPONSE: begin
          if (axi_bready) begin
            axi_bvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          if (axi_rready) begin
            axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // request and response
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_write <= 1'b0;
      request_full <= 1'b0;
      request_address <= '0;
      request_wdata <= '0;
      response <= OKAY;
      axi_rdata <= '0;
    end else begin
      if (start_write) begin
        request_write <= 1'b1;
        request_full <= &axi_wstrb;
        request_address <= axi_awaddr;
        request_wdata <= axi_wdata;
      end else if (start_read) begin
        request_write <= 1'b0;
        request_address <= axi_araddr;
      end

      if (finish) begin
        response <= (response_error || !core_ready) ? SLVERR : OKAY;
        axi_rdata <= response_rdata;
      end
    end
  end

  assign axi_bresp = response;
  assign axi_rresp = response;

endmodule
