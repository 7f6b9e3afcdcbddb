// Shift testbench for the scan chains of a final netlist, held in shift mode throughout
module scan_shift_tb #(
  parameter int CHAINS = 4,
  parameter int PATTERN = 256
);

  logic clock = 1'b0;
  logic scan_enable = 1'b1;
  logic [CHAINS-1:0] chain_in;
  logic [CHAINS-1:0] chain_out;

  scan_dut dut (
    .clock(clock),
    .scan_enable(scan_enable),
    .chain_in(chain_in),
    .chain_out(chain_out)
  );

  // 100 MHz shift clock
  always #5 clock = ~clock;

  int length [CHAINS];
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] received [$];
  logic [31:0] noise [CHAINS];

  function automatic int agreeing(int chain, int delay, bit inverted);
    int count = 0;
    for (int n = delay; n < delay + PATTERN && n < received.size(); n++)
      count += int'(received[n][chain] == (sent[n - delay][chain] ^ inverted));
    return count;
  endfunction

  // A separate xorshift sequence for each chain, so that crossed chains show
  function automatic logic [CHAINS-1:0] next_bits();
    logic [CHAINS-1:0] bits;
    for (int c = 0; c < CHAINS; c++) begin
      noise[c] ^= noise[c] << 13;
      noise[c] ^= noise[c] >> 17;
      noise[c] ^= noise[c] << 5;
      bits[c] = noise[c][0];
    end
    return bits;
  endfunction

  initial begin
    int longest = 0;
    int failed = 0;

    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]))
        $fatal(1, "no length given for chain %0d", c);
      if (length[c] > longest)
        longest = length[c];
      noise[c] = 32'h9e3779b9 * (c + 1);
    end

    // Bit n enters at the (n+1)th rising edge, and after edge n the last flop holds bit n - length
    sent.push_back(next_bits());
    received.push_back('0);
    chain_in = sent[0];
    for (int n = 1; n < longest + PATTERN; n++) begin
      @(negedge clock);
      received.push_back(chain_out);
      sent.push_back(next_bits());
      chain_in = sent[n];
    end

    // Each flop's QN feeds the next flop, so a chain of odd length inverts
    for (int c = 0; c < CHAINS; c++) begin
      automatic bit inverted = 1'(length[c] % 2);
      automatic int good = agreeing(c, length[c], inverted);
      automatic int found = -1;
      automatic string polarity = inverted ? ", inverted" : "";

      if (good == PATTERN) begin
        $display("chain %0d: %0d flops, %0d of %0d bits out after exactly %0d edges%s", c, length[c], good, PATTERN,
                 length[c], polarity);
        continue;
      end

      failed++;
      for (int delay = 1; delay < longest + PATTERN / 2 && found < 0; delay++) begin
        if (agreeing(c, delay, inverted) == PATTERN) begin
          found = delay;
          polarity = "";
        end else if (agreeing(c, delay, !inverted) == PATTERN) begin
          found = delay;
          polarity = ", with the wrong polarity";
        end
      end
      if (found > 0)
        $display("chain %0d: FAIL, %0d flops expected, but the pattern comes out after %0d edges%s", c, length[c], found,
                 polarity);
      else
        $display("chain %0d: FAIL, %0d flops expected, %0d of %0d bits right, and no other length fits",
                 c, length[c], good, PATTERN);
    end

    if (failed == 0)
      $display("SCAN PASS: %0d chains", CHAINS);
    else
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
