`timescale 1ns/1ps

module scan_shift_checker #(
  parameter int CHAINS = 8
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int ALTERNATING = 16;
  localparam int PATTERN = ALTERNATING + CHAINS + 8;

  // {inverted, length} of each chain, traced from the netlist
  logic [19:0] chain_info [CHAINS];

  int errors = 0;
  int longest = 0;
  string chain_file;

  // Alternating bits, then a single one whose place differs between chains,
  // so that two chains of equal length swapped at the ports do not pass.
  function automatic logic pattern_bit(int chain, int cycle);
    if (cycle < ALTERNATING) begin
      return cycle % 2 == 0;
    end
    return cycle == ALTERNATING + 4 + chain;
  endfunction

  initial begin
    scan_in = '0;
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "scan shift: no +chains=FILE");
    end
    $readmemh(chain_file, chain_info);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_info[chain]) || chain_info[chain][15:0] == 0) begin
        $fatal(1, "scan shift: no length for chain %0d in %s", chain, chain_file);
      end
      if (chain_info[chain][15:0] > longest) begin
        longest = chain_info[chain][15:0];
      end
    end

    // sample every output, then drive the next input, on each falling edge
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int age;
        logic expected;
        age = cycle - chain_info[chain][15:0];
        expected = pattern_bit(chain, age) ^ chain_info[chain][16];
        if (age >= 0 && age < PATTERN && scan_out[chain] !== expected) begin
          if (errors < 20) begin
            $display("scan shift: chain %0d bit %0d of the pattern is %b, expected %b after %0d cycles",
                     chain, age, scan_out[chain], expected, chain_info[chain][15:0]);
          end
          errors++;
        end
        scan_in[chain] = cycle < PATTERN ? pattern_bit(chain, cycle) : 1'b0;
      end
    end

    if (errors == 0) begin
      $display("scan shift: pass, %0d chains, longest %0d flops", CHAINS, longest);
    end else begin
      $fatal(1, "scan shift: %0d wrong bits", errors);
    end
    $finish;
  end

endmodule
