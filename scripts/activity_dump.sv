// Bound into the bench, so that the testbench itself stays untouched.
module activity_dump;
  string activity_file;

  initial begin
    if (!$value$plusargs("activity_file=%s", activity_file)) begin
      activity_file = "activity.saif";
    end
    $dumpfile(activity_file);
    $dumpvars(0, tka_tb.dut);
  end
endmodule

bind tka_tb activity_dump u_activity_dump ();
