// Scan flush driver and checker

module flush_check #(
  parameter int CHAINS = 4,
  parameter int MAX_LENGTH = 4096
) (
  input  logic clk,
  input  logic start,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic done
);

  localparam int LEAD = 16;
  localparam int MARKS = 96;
  localparam int SEARCH = 32;

  int length [CHAINS];
  int polarity [CHAINS];
  int lockups [CHAINS];
  int steps;
  logic [CHAINS-1:0] sample [2 * MAX_LENGTH + MARKS];
  logic [CHAINS-1:0] stream [2 * MAX_LENGTH + MARKS];

  // give a walking one, a walking zero, then random bits
  function automatic logic pattern_bit(int step, logic [31:0] state);
    if (step < LEAD) return 1'b0;
    if (step == LEAD) return 1'b1;
    if (step < 48) return 1'b0;
    if (step < 80) return step != 64;
    return state[0];
  endfunction

  function automatic string polarity_name(int value);
    if (value < 0) return "none";
    return value != 0 ? "inverting" : "true";
  endfunction

  // find the walking one at the output, in either polarity
  function automatic int find_mark(int chain, logic value);
    int found;
    for (int step = LEAD; step + SEARCH < steps; step++) begin
      found = sample[step][chain] === !value;
      for (int back = 1; back <= LEAD; back++) begin
        if (sample[step - back][chain] !== value) found = 0;
      end
      for (int ahead = 1; ahead < SEARCH; ahead++) begin
        if (sample[step + ahead][chain] !== value) found = 0;
      end
      if (found) return step - LEAD;
    end
    return -1;
  endfunction

  initial begin
    string path;
    int file;
    int bit_index;
    int read_length;
    int read_polarity;
    int read_lockups;
    int longest;
    int passed;
    logic [31:0] state [CHAINS];

    done = 1'b0;
    scan_in = '0;

    // read the traced chains
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -2;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $display("flush: ERROR no +chains=FILE given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("flush: ERROR cannot read %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d %d\n", bit_index, read_length, read_polarity, read_lockups) == 4) begin
      if (bit_index >= 0 && bit_index < CHAINS) begin
        length[bit_index] = read_length;
        polarity[bit_index] = read_polarity;
        lockups[bit_index] = read_lockups;
      end
    end
    $fclose(file);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == -2) begin
        $display("flush: ERROR %s has no line for chain %0d", path, chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      state[chain] = 32'h1234_5678 ^ (chain * 32'h9E37_79B9);
    end
    if (longest > MAX_LENGTH) begin
      $display("flush: ERROR chain of %0d flops is beyond MAX_LENGTH %0d", longest, MAX_LENGTH);
      $finish;
    end
    steps = 2 * longest + MARKS;

    // build the streams
    for (int step = 0; step < steps; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
        stream[step][chain] = pattern_bit(step, state[chain]);
      end
    end

    // shift, sampling before each new bit
    wait (start);
    $display("flush: shifting %0d bits through %0d chains", steps, CHAINS);
    for (int step = 0; step < steps; step++) begin
      @(negedge clk);
      sample[step] = scan_out;
      scan_in = stream[step];
      if (step % 500 == 0) $display("flush: step %0d of %0d", step, steps);
    end
    @(negedge clk);

    // compare every chain with its shifted stream
    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int first;
      int measured;
      int measured_polarity;
      mismatches = 0;
      first = -1;
      if (length[chain] >= 0) begin
        for (int step = length[chain]; step < steps; step++) begin
          if (sample[step][chain] !== (stream[step - length[chain]][chain] ^ (polarity[chain] != 0))) begin
            mismatches++;
            if (first < 0) first = step;
          end
        end
      end
      measured = find_mark(chain, 1'b0);
      measured_polarity = 0;
      if (measured < 0) begin
        measured = find_mark(chain, 1'b1);
        measured_polarity = measured < 0 ? -1 : 1;
      end
      if (length[chain] >= 0 && mismatches == 0) begin
        passed++;
        $display("flush: chain %2d length %4d %-9s lockups %0d, measured length %0d %s, %0d bits checked, PASS",
                 chain, length[chain], polarity_name(polarity[chain]), lockups[chain], measured,
                 polarity_name(measured_polarity), steps - length[chain]);
      end else if (length[chain] < 0) begin
        $display("flush: chain %2d not traced, measured length %0d %s, FAIL",
                 chain, measured, polarity_name(measured_polarity));
      end else begin
        $display("flush: chain %2d length %4d %-9s lockups %0d, %0d of %0d bits wrong from step %0d, measured length %0d %s, FAIL",
                 chain, length[chain], polarity_name(polarity[chain]), lockups[chain], mismatches,
                 steps - length[chain], first, measured, polarity_name(measured_polarity));
      end
    end
    $display("flush: %0d of %0d chains pass", passed, CHAINS);
    done = 1'b1;
  end

endmodule
