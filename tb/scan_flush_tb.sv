`timescale 1ns/1ps

module scan_flush_tb;

  parameter int CHAINS = 8;
  parameter int CYCLES = 4096;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DUT IN SHIFT MODE
  // Both clocks run in phase, as the tester drives them in shift mode. Functional inputs are held at 0.
`ifdef SCAN_TOP
  drift_compensator dut (
    .clk(clk), .rst_n(1'b1),
    .det0_valid(1'b0), .det0_data(64'd0), .det0_line_start(1'b0), .det0_subfield_end(1'b0),
    .det1_valid(1'b0), .det1_data(64'd0), .det1_line_start(1'b0), .det1_subfield_end(1'b0),
    .det2_valid(1'b0), .det2_data(64'd0), .det2_line_start(1'b0), .det2_subfield_end(1'b0),
    .det3_valid(1'b0), .det3_data(64'd0), .det3_line_start(1'b0), .det3_subfield_end(1'b0),
    .mosaic_valid(), .mosaic_ready(1'b0), .mosaic_data(), .mosaic_row_start(), .mosaic_row_end(), .mosaic_header(),
    .reg_clk(clk), .reg_rst_n(1'b1), .reg_req(1'b0), .reg_write(1'b0), .reg_addr(16'd0), .reg_wdata(32'd0),
    .reg_ack(), .reg_rdata(),
    .scan_enable(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`else
  beamlet_group dut (
    .clk(clk), .rst_n(1'b1),
    .in_valid(1'b0), .in_data(64'd0), .in_line_start(1'b0), .in_subfield_end(1'b0),
    .pix_valid(), .pix_ready(1'b0), .pix_data(), .pix_line_end(), .pix_line_first(),
    .est_valid(), .est_ready(1'b0), .est_data(),
    .cfg_valid(1'b0), .cfg_write(1'b0), .cfg_addr(8'd0), .cfg_wdata(32'd0), .cfg_rdata(), .cfg_done(),
    .scan_enable(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`endif

  // EXPECTED CHAINS
  logic [31:0]       chain_word [0:CHAINS-1];  // length * 2 + inversion parity
  logic [63:0]       state [0:CHAINS-1];
  logic [CYCLES-1:0] history [0:CHAINS-1];
  int                length [0:CHAINS-1];
  int                compared [0:CHAINS-1];
  int                mismatches [0:CHAINS-1];
  int                unknown [0:CHAINS-1];
  int                unknown_filling [0:CHAINS-1];
  string             chain_file;
  logic              expected;
  int                failed;

  // SHIFT AND COMPARE
  // Each cycle sets the inputs, samples the outputs a nanosecond later and then raises the clock, so that a chain
  // of length L shows at cycle j the bit that went in at cycle j - L.
  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FAIL no +chains= file");
      $finish;
    end
    $readmemh(chain_file, chain_word);
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = chain_word[c] >> 1;
      state[c] = 64'h9e37_79b9_7f4a_7c15 ^ (64'(c + 1) * 64'h0000_0100_0000_01b3);
      compared[c] = 0;
      mismatches[c] = 0;
      unknown[c] = 0;
      unknown_filling[c] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = state[c] ^ (state[c] << 13);
        state[c] = state[c] ^ (state[c] >> 7);
        state[c] = state[c] ^ (state[c] << 17);
        history[c][cycle] = state[c][63];
        scan_in[c] = state[c][63];
      end
      #1;
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle < length[c]) begin
          if ($isunknown(scan_out[c]))
            unknown_filling[c]++;
        end
        else begin
          expected = history[c][cycle - length[c]] ^ chain_word[c][0];
          compared[c]++;
          if ($isunknown(scan_out[c]))
            unknown[c]++;
          else if (scan_out[c] !== expected)
            mismatches[c]++;
        end
      end
      #1.5 clk = 1'b1;
      #2.5 clk = 1'b0;
    end

    // REPORT
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("SCAN chain %0d length %0d parity %0d compared %0d mismatches %0d unknown %0d unknown_while_filling %0d",
               c, length[c], chain_word[c][0], compared[c], mismatches[c], unknown[c], unknown_filling[c]);
      if (mismatches[c] != 0 || unknown[c] != 0 || compared[c] <= length[c])
        failed = 1;
    end
    if (failed)
      $display("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
