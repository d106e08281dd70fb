// Downstream credit counters and output VC ownership.
// Each output VC has a counter (lowered by a grant, raised by a returned credit,
// never above the downstream depth) and a free flag, and each input VC records the
// output VC it holds from head to tail. All of it is updated from the grant register
// one cycle after the grant, and the allocator adds that cycle's grants itself.
module turret_credit (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic [7:0]            grant_valid,
  input  logic [7:0][2:0]       grant_ovc,
  input  logic [7:0]            grant_head,
  input  logic [7:0]            grant_tail,

  input  logic [7:0]            gnt_valid,
  input  logic [7:0][2:0]       granted_vc,
  input  logic [7:0][2:0]       granted_output,
  input  logic [7:0][2:0]       granted_ovc,
  input  logic [7:0]            granted_head,
  input  logic [7:0]            granted_tail,

  input  logic [7:0]            credit_valid,
  input  logic [7:0][2:0]       credit_vc,

  input  logic [2:0]            down_depth,
  input  logic                  depth_load,

  output logic [7:0][7:0][2:0]  count,
  output logic [7:0][7:0]       credit_one,
  output logic [7:0][7:0]       credit_two,
  output logic [7:0][7:0]       slot_free,
  output logic [7:0][7:0]       hold_valid,
  output logic [7:0][7:0][5:0]  hold_slot,
  output logic [63:0]           cg_credit,
  output logic [7:0]            credit_error
);

  localparam int PORTS = 8;
  localparam int OUTPUTS = 8;
  localparam int VCS = 8;

  logic [7:0][7:0]      taken;
  logic [7:0][7:0]      returned;
  logic [7:0][7:0]      overflow;
  logic [7:0]           overflow_any;
  logic [7:0][7:0][2:0] next_count;

  // counter updates
  always_comb begin
    for (int out = 0; out < OUTPUTS; out++) begin
      for (int vc = 0; vc < VCS; vc++) begin
        taken[out][vc] = grant_valid[out] & (grant_ovc[out] == 3'(vc));
        returned[out][vc] = credit_valid[out] & !reset & (credit_vc[out] == 3'(vc));
        overflow[out][vc] = returned[out][vc] & ~taken[out][vc] & (count[out][vc] == down_depth);
        if (depth_load) begin
          next_count[out][vc] = down_depth;
        end
        else if (returned[out][vc] && !taken[out][vc] && !overflow[out][vc]) begin
          next_count[out][vc] = count[out][vc] + 3'd1;
        end
        else if (taken[out][vc] && !returned[out][vc]) begin
          next_count[out][vc] = count[out][vc] - 3'd1;
        end
        else begin
          next_count[out][vc] = count[out][vc];
        end
        credit_one[out][vc] = |count[out][vc];
        credit_two[out][vc] = count[out][vc][2] | count[out][vc][1];
      end
      overflow_any[out] = |overflow[out];
    end
  end

  // Overflow events are registered here, beside the counters, before they reach
  // the error register at the spine's north end, because the credit inputs come
  // straight from the south pins and have no time left for that wire. These
  // eight flops have no clock gate: a gate's enable is due about 100 ps before
  // a register's data input, and from the credit inputs through the overflow
  // compare it missed setup on the routed top.
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_error <= '0;
    end
    else begin
      credit_error <= overflow_any;
    end
  end

  // counters and free flags, one gate per output
  for (genvar out = 0; out < OUTPUTS; out++) begin : g_output
    logic            output_clk;
    logic [7:0][2:0] count_q;
    logic [7:0]      has_credit_q;
    logic [7:0]      free_q;

    turret_icg u_output_gate (
      .clk(clk),
      .enable(grant_valid[out] | credit_valid[out] | depth_load | reset),
      .test_enable(scan_en),
      .gclk(output_clk)
    );

    always_ff @(posedge output_clk) begin
      if (reset) begin
        for (int vc = 0; vc < VCS; vc++) begin
          count_q[vc] <= 3'(turret_pkg::FIFO_DEPTH);
          has_credit_q[vc] <= 1'b1;
          free_q[vc] <= 1'b1;
        end
      end
      else begin
        for (int vc = 0; vc < VCS; vc++) begin
          count_q[vc] <= next_count[out][vc];
          has_credit_q[vc] <= |next_count[out][vc];
          if (taken[out][vc] && grant_head[out] != grant_tail[out]) begin
            free_q[vc] <= grant_tail[out];
          end
        end
      end
    end

    assign count[out] = count_q;
    assign cg_credit[VCS * out +: VCS] = has_credit_q;
    assign slot_free[out] = free_q;
  end

  // output VC held by each input VC, one gate per port
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic            hold_clk;
    logic [7:0]      hold_valid_q;
    logic [7:0][5:0] hold_slot_q;

    turret_icg u_hold_gate (
      .clk(clk),
      .enable(gnt_valid[port] | reset),
      .test_enable(scan_en),
      .gclk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      if (reset) begin
        hold_valid_q <= '0;
      end
      else begin
        hold_valid_q[granted_vc[port]] <= ~granted_tail[port];
      end
    end

    always_ff @(posedge hold_clk) begin
      if (granted_head[port]) begin
        hold_slot_q[granted_vc[port]] <= {granted_output[port], granted_ovc[port]};
      end
    end

    assign hold_valid[port] = hold_valid_q;
    assign hold_slot[port] = hold_slot_q;
  end

endmodule
