// Port activity of the top and of each partition, for the IR-drop case
module ir_activity_dump;
  string file_name;

  initial begin
    if ($value$plusargs("activity_vcd=%s", file_name)) begin
      $dumpfile(file_name);
      $dumpvars(1, a2a_engine_tb.dut);
      $dumpvars(1, a2a_engine_tb.dut.u_partition0);
      $dumpvars(1, a2a_engine_tb.dut.u_partition1);
      $dumpvars(1, a2a_engine_tb.dut.u_partition2);
      $dumpvars(1, a2a_engine_tb.dut.u_partition3);
      $dumpvars(1, a2a_engine_tb.dut.u_partition4);
      $dumpvars(1, a2a_engine_tb.dut.u_partition5);
      $dumpvars(1, a2a_engine_tb.dut.u_partition6);
      $dumpvars(1, a2a_engine_tb.dut.u_partition7);
    end
  end
endmodule

bind a2a_engine_tb ir_activity_dump u_ir_activity_dump ();
