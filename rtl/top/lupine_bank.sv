module lupine_bank (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [127:0] read_data,
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [127:0] write_data
);

  logic read_clock_low;
  logic read_clock_high;
  logic write_clock_low;
  logic write_clock_high;

  // macro clocks
  lupine_clk_gate u_read_gate_low (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gclk        (read_clock_low)
  );

  lupine_clk_gate u_write_gate_low (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gclk        (write_clock_low)
  );

  lupine_clk_gate u_read_gate_high (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gclk        (read_clock_high)
  );

  lupine_clk_gate u_write_gate_high (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gclk        (write_clock_high)
  );

  // bits 63:0
  fakeregfile_128x64 u_macro_low (
    .rclk      (read_clock_low),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data[63:0]),
    .wclk      (write_clock_low),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[63:0]),
    .wmask_in  ({64{1'b1}})
  );

  // bits 127:64
  fakeregfile_128x64 u_macro_high (
    .rclk      (read_clock_high),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data[127:64]),
    .wclk      (write_clock_high),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[127:64]),
    .wmask_in  ({64{1'b1}})
  );

endmodule
