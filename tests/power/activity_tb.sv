// Power activity window

`timescale 1ns/1ps

module activity_tb;

  dragontail_tb dragontail_tb ();

  // start the dump where the bench's window starts
  // The dump holds the whole design up to the end of the run, because the
  // simulator ignores both the scope and $dumpoff. power_activity.py cuts the window.
  initial begin : window
    string file = "activity.vcd";
    real from_ns = 0.0;

    void'($value$plusargs("vcd=%s", file));
    if (!$value$plusargs("from_ns=%f", from_ns)) begin
      $display("activity_tb: no window given, nothing dumped");
    end else begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, dragontail_tb.dut);
      $display("activity_tb: dumping to %s from %0.1f ns", file, from_ns);
    end
  end

endmodule
