// Route of each head flit, in two stages behind the link register.
// Stage 1 picks the target group, reads the group table for it and for the
// LFSR's candidate group and the router table for the destination router.
// Stage 2 finds the minimal output, decides drop or divert against the
// congestion levels, and writes the result into the head's FIFO entry, so
// the VC arbiter can bid the head in the next cycle.
module turret_route
  import turret_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset,

  input  logic             head_valid,
  input  logic [2:0]       head_vc,
  input  logic [PTR_W-1:0] head_entry,
  input  logic [DST_GROUP_HI:INT_GROUP_LO] head_header,

  input  logic [5:0]       my_group,
  input  logic [3:0]       my_router,
  input  logic [3:0]       bias,
  input  logic             seed_write,
  input  logic [15:0]      seed_value,
  output logic [15:0]      lfsr,

  output logic [5:0]       target_group,
  output logic [5:0]       candidate_group,
  output logic [3:0]       dst_router,
  input  logic             target_valid,
  input  logic [5:0]       target_port,
  input  logic [3:0]       target_router,
  input  logic             candidate_valid,
  input  logic [5:0]       candidate_port,
  input  logic [3:0]       candidate_router,
  input  logic             router_valid,
  input  logic [5:0]       router_port,

  input  logic [31:0]      cg_level,
  input  logic [63:0]      cg_remote,

  output logic             stage_valid,
  output logic [2:0]       route_vc,
  output logic [PTR_W-1:0] route_entry,
  output logic             route_drop,
  output logic [5:0]       route_port,
  output logic [2:0]       route_ovc,
  output logic             route_divert,
  output logic [5:0]       route_int_group,
  output logic             divert_event,
  output logic             drop_event
);

  logic [5:0] head_dst_group;
  logic [5:0] head_int_group;
  logic head_divert;
  logic at_intermediate;
  logic lfsr_feedback;
  logic stage_clk;
  logic lfsr_clk;

  // stage register
  logic at_intermediate_q;
  logic target_local_q;
  logic [5:0] dst_group_q;
  logic [3:0] dst_router_q;
  logic [5:0] dst_port_q;
  logic divert_q;
  logic [5:0] int_group_q;
  logic [5:0] candidate_q;
  logic target_valid_q;
  logic [5:0] target_port_q;
  logic [3:0] target_router_q;
  logic candidate_valid_q;
  logic [5:0] candidate_port_q;
  logic [3:0] candidate_router_q;
  logic router_valid_q;
  logic [5:0] router_port_q;
  logic [1:0] in_hops_q;

  // stage 2
  logic router_here;
  logic minimal_valid;
  logic [5:0] minimal_port;
  logic may_divert;
  logic [3:0] minimal_level;
  logic [3:0] candidate_level;
  logic [3:0] remote_level;
  logic [6:0] divert_threshold;
  logic diverts;
  logic divert_global;
  logic minimal_global;
  logic [1:0] divert_hops;
  logic [1:0] minimal_hops;

  // global hops so far, saturating at 3
  function automatic logic [1:0] add_hop(input logic [1:0] hops, input logic crossing);
    logic [2:0] sum;
    sum = {1'b0, hops} + {2'b00, crossing};
    return sum[2] ? 2'd3 : sum[1:0];
  endfunction

  // target group
  assign head_dst_group = head_header[DST_GROUP_HI:DST_GROUP_LO];
  assign head_int_group = head_header[INT_GROUP_HI:INT_GROUP_LO];
  assign head_divert = head_header[DIVERT_BIT];
  assign at_intermediate = head_divert && head_int_group == my_group;
  assign target_group = head_divert && !at_intermediate ? head_int_group : head_dst_group;
  assign candidate_group = lfsr[5:0];
  assign dst_router = head_header[DST_ROUTER_HI:DST_ROUTER_LO];

  // candidate LFSR, x^16 + x^14 + x^13 + x^11 + 1 shifting right
  assign lfsr_feedback = lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5];

  turret_icg u_lfsr_gate (
    .clk(clk),
    .enable(reset || seed_write || head_valid),
    .test_enable(scan_en),
    .gclk(lfsr_clk)
  );

  always_ff @(posedge lfsr_clk) begin
    if (reset) begin
      lfsr <= 16'hACE1;
    end else if (seed_write) begin
      lfsr <= seed_value == '0 ? 16'h0001 : seed_value;
    end else begin
      lfsr <= {lfsr_feedback, lfsr[15:1]};
    end
  end

  // stage 1 register, loaded by a live head only
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= head_valid;
    end
  end

  turret_icg u_stage_gate (
    .clk(clk),
    .enable(head_valid),
    .test_enable(scan_en),
    .gclk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    route_vc <= head_vc;
    route_entry <= head_entry;
    in_hops_q <= head_vc[1:0];
    at_intermediate_q <= at_intermediate;
    target_local_q <= target_group == my_group;
    dst_group_q <= head_dst_group;
    dst_router_q <= dst_router;
    dst_port_q <= head_header[DST_PORT_HI:DST_PORT_LO];
    divert_q <= head_divert;
    int_group_q <= head_int_group;
    candidate_q <= candidate_group;
    target_valid_q <= target_valid;
    target_port_q <= target_port;
    target_router_q <= target_router;
    candidate_valid_q <= candidate_valid;
    candidate_port_q <= candidate_port;
    candidate_router_q <= candidate_router;
    router_valid_q <= router_valid;
    router_port_q <= router_port;
  end

  // minimal output and drop
  assign router_here = dst_router_q == my_router;

  always_comb begin
    if (!target_local_q) begin
      minimal_valid = target_valid_q;
      minimal_port = target_port_q;
    end else if (router_here) begin
      minimal_valid = 1'b1;
      minimal_port = dst_port_q;
    end else begin
      minimal_valid = router_valid_q;
      minimal_port = router_port_q;
    end
  end

  assign route_drop = !minimal_valid;

  // adaptive check
  assign may_divert = minimal_valid
                   && !divert_q
                   && dst_group_q != my_group
                   && candidate_q != my_group
                   && candidate_q != dst_group_q
                   && candidate_valid_q;

  assign minimal_level = cg_level[4 * minimal_port[5:3] +: 4];
  assign candidate_level = cg_level[4 * candidate_port_q[5:3] +: 4];
  assign remote_level = cg_remote[4 * candidate_router_q +: 4];
  assign divert_threshold = {1'b0, ({1'b0, candidate_level} + {1'b0, remote_level}), 1'b0} + {3'b000, bias};
  assign diverts = may_divert && {3'b000, minimal_level} > divert_threshold;

  // output, output VC and header patch
  // Both hop counts are formed ahead of the divert decision, which comes late
  // in the cycle from the congestion inputs.
  assign divert_global = candidate_router_q == my_router;
  assign minimal_global = !target_local_q && target_router_q == my_router;
  assign divert_hops = add_hop(in_hops_q, divert_global);
  assign minimal_hops = add_hop(in_hops_q, minimal_global);
  assign route_port = diverts ? candidate_port_q : minimal_port;
  assign route_divert = divert_q || diverts;
  assign route_ovc = diverts ? {1'b1, divert_hops} : {divert_q, minimal_hops};

  always_comb begin
    if (diverts) begin
      route_int_group = candidate_q;
    end else if (at_intermediate_q) begin
      route_int_group = dst_group_q;
    end else begin
      route_int_group = int_group_q;
    end
  end

  // counter events
  assign divert_event = stage_valid && diverts;
  assign drop_event = stage_valid && route_drop;

endmodule
