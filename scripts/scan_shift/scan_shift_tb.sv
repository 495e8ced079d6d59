`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam int MARGIN = 64;
  localparam int REPORTED = 4;

  logic clk = 1'b0;
  logic clk_axi = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic rst_n = 1'b1;
  logic rst_axi_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // both clocks at the 10 ns of the shift mode
  always #5 clk = ~clk;
  always #5 clk_axi = ~clk_axi;

  rdu dut (
    .clk(clk),
    .clk_axi(clk_axi),
    .rst_n(rst_n),
    .rst_axi_n(rst_axi_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // a fixed pseudo-random bit for every chain and shift cycle
  function automatic logic pattern_bit(input int chain, input int cycle);
    logic [31:0] hash;
    hash = cycle * 32'h9e3779b1 + chain * 32'h85ebca6b + 32'h2545f491;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2c1b3c6d;
    hash = hash ^ (hash >> 12);
    return hash[7];
  endfunction

  int length [CHAINS];
  logic inverted [CHAINS];
  int stages [CHAINS];
  int errors [CHAINS];
  int chain_lines;

  task automatic read_chains(input string path);
    int file;
    int chain;
    int stage;
    int count;
    string line;
    string clock;
    string name;
    string polarity;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot read the chain description %s", path);
      $finish;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if ($sscanf(line, "chain %d %s %d", chain, clock, count) == 3) begin
        if (chain < 0 || chain >= CHAINS) begin
          $display("SCAN SHIFT FAIL: chain %0d is outside scan_in[%0d:0]", chain, CHAINS - 1);
          $finish;
        end
        length[chain] = count;
        chain_lines++;
      end else if ($sscanf(line, "stage %d %d %s %s", chain, stage, name, polarity) == 4) begin
        if (chain < 0 || chain >= CHAINS) begin
          $display("SCAN SHIFT FAIL: a stage of chain %0d is outside scan_in[%0d:0]", chain, CHAINS - 1);
          $finish;
        end
        stages[chain]++;
        if (stage == length[chain] - 1) inverted[chain] = (polarity == "inverted");
      end
    end
    $fclose(file);
  endtask

  initial begin
    string path;
    int longest;
    int cycles;
    int checked;
    int failed;
    logic expected;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN SHIFT FAIL: no +chains=FILE given");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      stages[chain] = 0;
      errors[chain] = 0;
      inverted[chain] = 1'b0;
    end
    chain_lines = 0;
    read_chains(path);
    if (chain_lines != CHAINS) begin
      $display("SCAN SHIFT FAIL: the chain description lists %0d chains instead of %0d", chain_lines, CHAINS);
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1 || stages[chain] != length[chain]) begin
        $display("SCAN SHIFT FAIL: chain %0d has length %0d and %0d stages", chain, length[chain], stages[chain]);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end

    // every stage carries a full chain of data past it
    cycles = 2 * longest + MARGIN;
    checked = 0;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern_bit(chain, cycle - length[chain]) ^ inverted[chain];
          checked++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < REPORTED)
              $display("chain %0d: shift cycle %0d gave %b for %b", chain, cycle, scan_out[chain], expected);
            errors[chain]++;
          end
        end
        scan_in[chain] = (cycle < cycles) ? pattern_bit(chain, cycle) : 1'b0;
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d stages, scan_out %0s, %0d wrong bits", chain, length[chain],
               inverted[chain] ? "inverted" : "true", errors[chain]);
      if (errors[chain] != 0) failed++;
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS: %0d chains, longest %0d stages, %0d bits checked in %0d cycles",
               CHAINS, longest, checked, cycles);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains gave wrong bits", failed, CHAINS);
    $finish;
  end
endmodule
