`timescale 1ns/1ps

// Dumps every net of the bench from +activity_from_ns to +activity_to_ns into +activity_vcd, then ends
// the run, since nothing after the window is needed.
module activity_dump;
  string file;
  real   from_ns;
  real   to_ns;

  initial begin
    if ($value$plusargs("activity_vcd=%s", file)) begin
      if (!$value$plusargs("activity_from_ns=%f", from_ns) || !$value$plusargs("activity_to_ns=%f", to_ns)) begin
        $fatal(1, "activity dump: +activity_from_ns and +activity_to_ns are needed");
      end
      #(from_ns);
      $dumpfile(file);
      $dumpvars;
      #(to_ns - from_ns);
      $dumpflush;
      $display("activity dump ends at %0.3f ns", $realtime);
      $finish;
    end
  end
endmodule

bind scheduler_tb activity_dump activity_dump_instance ();
