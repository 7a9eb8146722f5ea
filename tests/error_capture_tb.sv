// Error capture testbench

`timescale 1ns/1ps

module error_capture_tb;

  localparam int GATES = 9;
  localparam int REJECTED_EVENT = 5;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic [GATES-1:0] gated_clk;
  logic [GATES-1:0] gate_enable;
  logic [7:0] event_pulse;
  logic rejected = 1'b0;
  logic [8:0] rejected_instrument = '0;
  logic [2:0] rejected_status = '0;
  logic [31:0] rejected_seq = '0;
  logic error_clear = 1'b0;
  logic [7:0][31:0] count;
  logic [31:0] error_info;
  logic [31:0] error_seq;

  assign event_pulse = 8'(rejected) << REJECTED_EVENT;

  counters dut (
    .clk(clk),
    .reset(reset),
    .gated_clk(gated_clk),
    .gate_enable(gate_enable),
    .event_pulse(event_pulse),
    .rejected(rejected),
    .rejected_instrument(rejected_instrument),
    .rejected_status(rejected_status),
    .rejected_seq(rejected_seq),
    .counter_clear(1'b0),
    .error_clear(error_clear),
    .count(count),
    .error_info(error_info),
    .error_seq(error_seq)
  );

  // root clock gates, forced open in reset
  logic [GATES-1:0] enable_latch;

  always_latch begin
    if (!clk) enable_latch = gate_enable | {GATES{reset}};
  end

  assign gated_clk = {GATES{clk}} & enable_latch;

  initial forever #0.625 clk = !clk;

  // The capture as the interface gives it: the first rejected transfer since
  // reset or ERROR_CLEAR, seen by a read at every later edge. A clear acts at
  // both of its edges, and a rejection on either edge is not taken.
  logic captured = 1'b0;
  logic [8:0] captured_instrument = '0;
  logic [2:0] captured_status = '0;
  logic [31:0] captured_seq = '0;
  int rejections = 0;
  longint edge_count = 0;
  int failures = 0;
  int case_failures = 0;

  always @(posedge clk) begin : model
    edge_count++;
    if (reset || error_clear) begin
      captured = 1'b0;
      captured_instrument = '0;
      captured_status = '0;
      captured_seq = '0;
    end else if (rejected && !captured) begin
      captured = 1'b1;
      captured_instrument = rejected_instrument;
      captured_status = rejected_status;
      captured_seq = rejected_seq;
    end
    if (reset) rejections = 0;
    else if (rejected) rejections++;
  end

  function automatic logic [31:0] expected_info();
    return {captured, 6'd0, captured_instrument, 13'd0, captured_status};
  endfunction

  // With +lag a read may also return the value of one edge earlier, which
  // separates a late capture from a capture of the wrong record.
  bit lag = 1'b0;
  logic [31:0] earlier_info = '0;
  logic [31:0] earlier_seq = '0;

  // report the first few mismatches of each case
  task automatic fail(input string message);
    failures++;
    case_failures++;
    if (case_failures <= 3) $display("[%0d] error: %s", edge_count, message);
  endtask

  // compare what a read would return after every edge
  bit checking = 1'b0;
  string case_name = "";

  always @(negedge clk) begin : compare
    if (checking && !reset) begin
      if ((error_info !== expected_info() || error_seq !== captured_seq)
          && !(lag && error_info === earlier_info && error_seq === earlier_seq)) begin
        fail($sformatf("%s: ERROR_INFO %h ERROR_SEQ %0d, expected %h and %0d", case_name, error_info, error_seq,
                       expected_info(), captured_seq));
      end
      if (count[REJECTED_EVENT] !== 32'(rejections)) begin
        fail($sformatf("%s: REJECTED reads %0d, expected %0d", case_name, count[REJECTED_EVENT], rejections));
      end
    end
    earlier_info = expected_info();
    earlier_seq = captured_seq;
  end

  // drive one rejection for one edge
  task automatic reject(input logic [31:0] seq);
    rejected = 1'b1;
    rejected_instrument = 9'($urandom_range(511, 0));
    rejected_status = 3'($urandom_range(4, 1));
    rejected_seq = seq;
    @(negedge clk);
    rejected = 1'b0;
  endtask

  task automatic restart(input string name);
    checking = 1'b0;
    reset = 1'b1;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);
    case_name = name;
    case_failures = 0;
    checking = 1'b1;
  endtask

  task automatic finish_case();
    repeat (4) @(negedge clk);
    if (case_failures == 0) $display("[%0d] case pass: %s", edge_count, case_name);
    else $display("[%0d] case fail: %s, %0d mismatches", edge_count, case_name, case_failures);
  endtask

  // A clear is held for one axi_clk cycle, so it acts at two clk edges. The
  // rejection falls on the edge at the given offset from the clear's first.
  task automatic clear_meets_rejection(input int offset, input bit held_before);
    string held;
    if (held_before) held = "one";
    else held = "none";
    restart($sformatf("rejection at offset %0d from the clear, %s captured before", offset, held));
    if (held_before) begin
      reject(32'd100);
      repeat (2) @(negedge clk);
    end
    for (int e = -3; e <= 4; e++) begin
      error_clear = e == 0 || e == 1;
      rejected = e == offset;
      rejected_instrument = 9'(200 + e);
      rejected_status = 3'd2;
      rejected_seq = 32'(1000 + e);
      @(negedge clk);
    end
    error_clear = 1'b0;
    rejected = 1'b0;
    finish_case();
  endtask

  initial begin : cases
    int seed = 1;

    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    lag = $test$plusargs("lag");
    $display("error capture: seed %0d, %s", seed, lag ? "reads may lag one edge" : "reads must not lag");

    restart("one rejection");
    reject(32'd7);
    finish_case();

    restart("two rejections on consecutive edges");
    reject(32'd11);
    reject(32'd12);
    finish_case();

    restart("two rejections two edges apart");
    reject(32'd21);
    @(negedge clk);
    reject(32'd22);
    finish_case();

    for (int offset = -2; offset <= 3; offset++) begin
      clear_meets_rejection(offset, 1'b0);
      clear_meets_rejection(offset, 1'b1);
    end

    restart("random rejections and clears");
    for (int k = 0; k < 4000; k++) begin
      rejected = $urandom_range(9, 0) < 2;
      rejected_instrument = 9'($urandom_range(511, 0));
      rejected_status = 3'($urandom_range(4, 1));
      rejected_seq = $urandom;
      if (k % 2 == 0) error_clear = $urandom_range(99, 0) < 5;
      @(negedge clk);
    end
    rejected = 1'b0;
    error_clear = 1'b0;
    finish_case();

    if (failures == 0) $display("BENCH PASS: %0d edges", edge_count);
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
