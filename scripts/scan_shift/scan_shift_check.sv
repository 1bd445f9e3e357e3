// Shift checker: pushes a walking one and a random sequence into every chain of a chain file
`timescale 1ns / 1ps

module scan_shift_check #(
  parameter string NAME = "rsd_part",
  parameter int WIDTH = 4,
  parameter real PERIOD = 40.0
) (
  output logic             clk,
  output logic [WIDTH-1:0] scan_in,
  input  logic [WIDTH-1:0] scan_out
);

  int length [WIDTH];
  int mismatches [WIDTH];
  bit pattern [WIDTH][$];
  int chains;
  int longest;
  int flops;

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // Chain lengths
  initial begin
    string file_name;
    int file;
    int index;
    int count;
    string clock_name;

    if (!$value$plusargs("chains=%s", file_name)) begin
      $fatal(1, "scan shift: no +chains=FILE");
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot read %s", file_name);
    end
    foreach (length[chain]) begin
      length[chain] = 0;
      mismatches[chain] = 0;
    end
    chains = 0;
    longest = 0;
    flops = 0;
    while ($fscanf(file, "%d %d %s", index, count, clock_name) == 3) begin
      if (index < 0 || index >= WIDTH || count < 1) begin
        $fatal(1, "scan shift: bad row %0d %0d in %s", index, count, file_name);
      end
      length[index] = count;
      chains++;
      flops += count;
      if (count > longest) begin
        longest = count;
      end
    end
    $fclose(file);
    if (chains != WIDTH) begin
      $fatal(1, "scan shift: %s lists %0d of %0d chains", file_name, chains, WIDTH);
    end
  end

  // Patterns
  // Each chain first takes zeros with a single one, which must leave it after exactly its
  // length, and then a random sequence as long as the chain.
  initial begin
    int unsigned state;
    #1;
    state = 32'h1d872b41;
    foreach (length[chain]) begin
      for (int step = 0; step < 2 * longest + 8; step++) begin
        if (step < longest + 8) begin
          pattern[chain].push_back(step == 8);
        end else begin
          state = state ^ (state << 13);
          state = state ^ (state >> 17);
          state = state ^ (state << 5);
          pattern[chain].push_back(state[0]);
        end
      end
    end
  end

  // Shift and compare
  // Inputs change and outputs are sampled on the falling edge, halfway between shift edges.
  // At falling edge m a chain of length N shows the bit driven at falling edge m - N.
  initial begin
    int steps;
    int failed;
    scan_in = '0;
    @(posedge clk);
    steps = 3 * longest + 8;
    for (int step = 0; step < steps; step++) begin
      @(negedge clk);
      foreach (length[chain]) begin
        if (step >= length[chain] && step - length[chain] < pattern[chain].size()) begin
          if (scan_out[chain] !== pattern[chain][step - length[chain]]) begin
            if (mismatches[chain] < 4) begin
              $display("scan shift: chain %0d step %0d out %b, expected %b", chain, step,
                       scan_out[chain], pattern[chain][step - length[chain]]);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = step < pattern[chain].size() ? pattern[chain][step] : 1'b0;
      end
    end

    failed = 0;
    foreach (length[chain]) begin
      $display("scan shift: chain %0d, %0d flops, %0d mismatches", chain, length[chain],
               mismatches[chain]);
      if (mismatches[chain] != 0) begin
        failed++;
      end
    end
    $display("scan shift: %s, %0d chains, %0d flops, longest %0d, %0d cycles, %0d chains failed, %s",
             NAME, chains, flops, longest, steps, failed, failed == 0 ? "PASS" : "FAIL");
    if (failed != 0) begin
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
