// Switching activity window
`timescale 1ns / 1ps

module activity_window;
  // Hold the dump off until the window opens. The run is stopped at the window's close.
  initial begin
    real from_ns;
    if (!$value$plusargs("window_from_ns=%f", from_ns)) $fatal(1, "activity window: no +window_from_ns");
    $dumpoff;
    #(from_ns);
    $dumpon;
  end
endmodule
