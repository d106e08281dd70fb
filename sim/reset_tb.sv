`timescale 1ns/1ps
// Four-state check of the control outputs through the resets of a netlist
module reset_tb;

  `include "dut.svh"

  integer unknowns;
  integer cycle;
  integer checked;
  integer watch;
  reg checking;
  reg [8*24-1:0] phase;

  `include "controls.svh"

  // functional clock, 1 GHz
  always #0.5 clk = ~clk;

  always @(negedge clk) begin
    cycle = cycle + 1;
    if (checking) begin
      check_controls;
      checked = checked + 1;
    end
  end

  task idle(input integer cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // divider phase flop at power-up
`ifdef POWER_UP_FLOP
  integer power_up_value;
  integer power_up_edges;
  integer power_up_unknown;
  reg power_up_done = 1'b0;
`endif

  initial begin
`ifdef POWER_UP_FLOP
    // The divider's phase flop has no reset by design. In silicon it powers up
    // as 0 or 1 and either works, so the top is run once with each (+power_up=0
    // and 1). Its output is held for the reset's minimum length of 8 cycles and
    // follows its own next value, or toggles where that is unknown because the
    // reset registers are still unknown.
    if (!$value$plusargs("power_up=%d", power_up_value) || power_up_value < 0 || power_up_value > 1) begin
      $display("RESET FAIL: %0s needs +power_up=0 or 1", POWER_UP_FLOP_NAME);
      $fatal(1);
    end
    power_up_flop_held_qn = ~power_up_value[0];
    hold_power_up_flop;
    power_up_unknown = 0;
    for (power_up_edges = 0; power_up_edges < 8; power_up_edges = power_up_edges + 1) begin
      @(posedge power_up_flop_clk);
      if (power_up_flop_next === 1'bx) begin
        power_up_unknown = power_up_unknown + 1;
        #0.01 power_up_flop_held_qn = ~power_up_flop_held_qn;
      end
      else begin
        #0.01 power_up_flop_held_qn = ~power_up_flop_next;
      end
    end
    #0.01 release_power_up_flop;
    if (power_up_flop_qn !== power_up_flop_held_qn) begin
      $display("RESET FAIL: %0s is %b after its release, %b expected", POWER_UP_FLOP_NAME, power_up_flop_qn,
               power_up_flop_held_qn);
      $fatal(1);
    end
    power_up_done = 1'b1;
    $display("RESET power-up value %0d in %0s, next value unknown at %0d of %0d clock edges", power_up_value,
             POWER_UP_FLOP_NAME, power_up_unknown, power_up_edges);
`else
    if ($test$plusargs("power_up")) begin
      $display("RESET FAIL: +power_up given, but no flop of this netlist takes it");
      $fatal(1);
    end
`endif
  end

  initial begin
    unknowns = 0;
    cycle = 0;
    checked = 0;
    checking = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;

    // Power-up: every flop is unknown, both resets start together. The check
    // starts at the reset's minimum length of 8 cycles, by which the reset
    // registers and the AXI side (2 axi_clk cycles) have settled.
    phase = "power-up reset";
    rst_n = 1'b0;
`ifdef DRIVES_S_AXI_ARESETN
    s_axi_aresetn = 1'b0;
`endif
    idle(8);
`ifdef POWER_UP_FLOP
    if (!power_up_done) begin
      $display("RESET FAIL: %0s still held when the check starts", POWER_UP_FLOP_NAME);
      $fatal(1);
    end
`endif
    checking = 1'b1;
    idle(8);
    rst_n = 1'b1;
`ifdef DRIVES_S_AXI_ARESETN
    s_axi_aresetn = 1'b1;
`endif
    phase = "after power-up";
    idle(32);

    phase = "core reset";
    rst_n = 1'b0;
    idle(8);
    rst_n = 1'b1;
    phase = "after core reset";
    idle(32);

`ifdef DRIVES_S_AXI_ARESETN
    // AXI reset alone, 2 axi_clk cycles
    phase = "AXI reset";
    s_axi_aresetn = 1'b0;
    idle(4);
    s_axi_aresetn = 1'b1;
    phase = "after AXI reset";
    idle(32);

    phase = "both resets";
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    idle(8);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    phase = "after both resets";
    idle(32);
`endif

    if (WATCHED == 0) begin
      $display("RESET FAIL: no control output watched");
      $fatal(1);
    end
    if (unknowns != 0) begin
      report_controls;
      $display("RESET FAIL: %0d unknown control output values", unknowns);
      $fatal(1);
    end
    $display("RESET PASS: %0d control outputs known in %0d checked cycles", WATCHED, checked);
    $finish;
  end

endmodule
