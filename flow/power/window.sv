// Activity window of the power runs, bound into the testbench
module power_window;
  int start_after;
  int length;
  string stop_at;
  string saif;
  int enabled_cycle;
  int stop_cycle;
  int flits;
  bit all_enabled;

  initial begin
    if (!$value$plusargs("power_start=%d", start_after) || !$value$plusargs("power_cycles=%d", length) ||
        !$value$plusargs("power_stop=%s", stop_at) || !$value$plusargs("power_saif=%s", saif))
      $fatal(1, "power window: +power_start, +power_cycles, +power_stop and +power_saif are all needed");
    if (stop_at != "start" && stop_at != "end") $fatal(1, "power window: +power_stop=%s, expected start or end", stop_at);

    // Both runs of a workload trace from time 0 and stop at the start or the
    // end of the window, so that their difference holds the window alone.
    $dumpfile(saif);
    $dumpvars(0, turret_tb.dut);

    do begin
      @(turret_tb.stepped);
      all_enabled = 1;
      foreach (turret_tb.enable_issued[p]) all_enabled &= turret_tb.enable_issued[p];
    end while (!all_enabled);
    enabled_cycle = turret_tb.cycle;
    stop_cycle = enabled_cycle + start_after + (stop_at == "end" ? length : 0);

    // flits at the crossbar outputs in the cycles that the SAIF difference covers
    flits = 0;
    while (turret_tb.cycle < stop_cycle) begin
      @(turret_tb.stepped);
      if (turret_tb.cycle > enabled_cycle + start_after)
        foreach (turret_tb.xo_valid[j]) flits += int'(turret_tb.xo_valid[j] === 1'b1);
    end

    $display("POWER WINDOW test %s: every port enabled at cycle %0d, window cycles %0d to %0d, stopped at %0d (%0t)",
             turret_tb.test_name, enabled_cycle, enabled_cycle + start_after, enabled_cycle + start_after + length,
             stop_cycle, $time);
    $display("POWER WINDOW flits %0d in %0d cycles", flits, stop_cycle - enabled_cycle - start_after);
    $display("POWER WINDOW bench errors %0d", turret_tb.model.errors);
    $finish;
  end

endmodule

bind turret_tb power_window u_power_window ();
