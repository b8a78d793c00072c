// Port trace of the top and its banks
module rsp_lockstep_trace;
  string folder;

  // Dump the ports of each level to its own file
  initial begin
    if (!$value$plusargs("trace_dir=%s", folder)) $fatal(1, "lockstep trace: no +trace_dir");
    $dumpports(rsp_tb.dut, {folder, "/rsp_top.evcd"});
    $dumpports(rsp_tb.dut.g_bank[0].u_bank, {folder, "/bank0.evcd"});
    $dumpports(rsp_tb.dut.g_bank[1].u_bank, {folder, "/bank1.evcd"});
    $dumpports(rsp_tb.dut.g_bank[2].u_bank, {folder, "/bank2.evcd"});
    $dumpports(rsp_tb.dut.g_bank[3].u_bank, {folder, "/bank3.evcd"});
  end
endmodule
