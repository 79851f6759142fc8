`timescale 1ns / 1ps

module scan_shift_bench;

  localparam int CHAINS = 8;
  localparam int EXTRA = 256;

  logic scan_clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // the partition's core clock comes gated from the top, which selects scan_clk in shift mode
`ifdef TOP_LEVEL
  lupine_sar dut (
    .core_clk(1'b0),
    .cfg_clk(1'b0),
    .line_clk0(1'b0),
    .line_clk1(1'b0),
    .line_clk2(1'b0),
    .line_clk3(1'b0),
    .line_clk4(1'b0),
    .line_clk5(1'b0),
    .line_clk6(1'b0),
    .line_clk7(1'b0),
    .scan_clk(scan_clk),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  lupine_port dut (
    .core_clk(scan_clk),
    .line_clk(1'b0),
    .scan_clk(scan_clk),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int length [CHAINS];
  int invert [CHAINS];
  bit sent [CHAINS][];
  bit seen [CHAINS][];

  // the delay and polarity at which a chain's output repeats its input, -1 if at none
  function automatic int delay_of(int chain, int cycles, output int polarity);
    for (int delay = 0; delay + 64 <= cycles; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit match;
        match = 1;
        for (int bit_index = cycles - 64; bit_index < cycles; bit_index++) begin
          if ((seen[chain][bit_index] ^ flip[0]) != sent[chain][bit_index - delay]) begin
            match = 0;
            break;
          end
        end
        if (match) begin
          polarity = flip;
          return delay;
        end
      end
    end
    polarity = 0;
    return -1;
  endfunction

  initial begin
    int chains;
    int cycles;
    int failures;
    cycles = 0;
    failures = 0;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $display("scan shift: FAIL, +chains=%0d missing or not %0d", chains, CHAINS);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $display("scan shift: FAIL, no +length%0d", chain);
        $finish;
      end
      name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(name, invert[chain])) begin
        $display("scan shift: FAIL, no +invert%0d", chain);
        $finish;
      end
      cycles = length[chain] + EXTRA > cycles ? length[chain] + EXTRA : cycles;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
    end

    // scan_out is sampled before each rising edge: after `length` edges it shows the bit sent `length` cycles before
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain] = sent[chain][cycle];
      end
      #5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain] === 1'b1;
      end
      scan_clk = 1;
      #5;
      scan_clk = 0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int first;
      string inverted;
      wrong = 0;
      first = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if ((seen[chain][cycle] ^ invert[chain][0]) != sent[chain][cycle - length[chain]]) begin
          wrong++;
          if (first < 0) first = cycle;
        end
      end
      inverted = invert[chain] ? ", inverted" : "";
      if (wrong == 0) begin
        $display("scan shift: chain %0d passes, %0d bits out after %0d cycles%s", chain, cycles - length[chain],
                 length[chain], inverted);
      end else begin
        int polarity;
        int delay;
        string found_inverted;
        delay = delay_of(chain, cycles, polarity);
        failures++;
        found_inverted = polarity ? ", inverted" : "";
        if (delay >= 0) begin
          $display("scan shift: chain %0d FAILS, %0d of %0d bits wrong; the input comes out after %0d cycles%s, expected %0d%s",
                   chain, wrong, cycles - length[chain], delay, found_inverted, length[chain], inverted);
        end else begin
          $display("scan shift: chain %0d FAILS, %0d of %0d bits wrong, first at cycle %0d; the input does not come out",
                   chain, wrong, cycles - length[chain], first);
        end
      end
    end
    if (failures) begin
      $display("scan shift: FAIL, %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("scan shift: PASS, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
