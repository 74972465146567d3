// ============================================================================
// power_window.sv  Activity dump of the design up to a set time
// ============================================================================

`timescale 1ns/1ps

// The SAIF writer counts every signal from time zero and adds a toggle for
// each bit that is high when the dump opens. The dump therefore always opens
// at time zero, and a window is the difference of two dumps that end at its
// two edges.
module power_window;

  real   end_ns;
  string dump_file;

  // Every run gives its clock period, so that the check can hold the dump
  // runs to the period of the run that set the window
  initial begin
    #1;
    $display("DUMP period %0.4f ns", sooke_ft_tb.period_ns);
  end

  initial begin
    if ($value$plusargs("dump_end_ns=%f", end_ns) &&
        $value$plusargs("dump_file=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(0, sooke_ft_tb.dut);

      #(end_ns);
      $display("DUMP end %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule

bind sooke_ft_tb power_window power_window ();
