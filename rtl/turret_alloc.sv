// Separable switch allocator, output first, in one cycle from the bid pins to the grant register.
// Each bid is first masked unless its output VC has a credit left and is free (head)
// or held by the same port and input VC (body, tail), where the stored state is
// corrected with the grants still in the grant register. Each output then picks a
// port by least-recently-granted order, urgent bids ahead of the others, and each
// port takes candidate 0 if it won, else candidate 1.
module turret_alloc (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic [7:0][1:0]       bid_valid,
  input  logic [7:0][1:0]       bid_spec,
  input  logic [7:0][11:0]      bid_port,
  input  logic [7:0][5:0]       bid_vc,
  input  logic [7:0][5:0]       bid_ovc,
  input  logic [7:0][1:0]       bid_head,
  input  logic [7:0][1:0]       bid_tail,
  input  logic [7:0]            bid_urgent,

  input  logic [7:0][7:0]       credit_one,
  input  logic [7:0][7:0]       credit_two,
  input  logic [7:0][7:0]       slot_free,
  input  logic [7:0][7:0]       hold_valid,
  input  logic [7:0][7:0][5:0]  hold_slot,

  output logic [7:0]            gnt_valid,
  output logic [7:0]            gnt_sel,
  output logic [7:0][2:0]       granted_vc,
  output logic [7:0][2:0]       granted_output,
  output logic [7:0][2:0]       granted_ovc,
  output logic [7:0]            granted_head,
  output logic [7:0]            granted_tail,

  output logic [7:0]            grant_valid,
  output logic [7:0][2:0]       grant_port,
  output logic [7:0][2:0]       grant_ovc,
  output logic [7:0][2:0]       grant_switch_port,
  output logic [7:0]            grant_head,
  output logic [7:0]            grant_tail
);

  localparam int PORTS = 8;
  localparam int OUTPUTS = 8;
  localparam int VCS = 8;

  logic [7:0][7:0]       credit_left;
  logic [7:0][7:0]       open_new;

  logic [7:0][1:0][2:0]  candidate_output;
  logic [7:0][1:0][2:0]  candidate_ovc;
  logic [7:0][1:0][2:0]  candidate_ivc;
  logic [7:0][1:0][7:0]  output_onehot;
  logic [7:0][1:0][7:0]  ovc_onehot;
  logic [7:0][1:0]       eligible_head;
  logic [7:0][1:0]       eligible_body;

  logic [7:0][7:0][1:0]  aimed;
  logic [7:0][7:0]       output_request;
  logic [7:0][7:0]       output_urgent;
  logic [7:0][7:0]       output_grant;
  logic [7:0][1:0]       won;

  logic [7:0]            next_grant_valid;
  logic [7:0]            grant_urgent;
  logic [7:0][2:0]       next_grant_port;
  logic [7:0][2:0]       next_grant_ovc;
  logic [7:0][2:0]       next_grant_switch_port;
  logic [7:0]            next_grant_head;
  logic [7:0]            next_grant_tail;

  logic                  allocation_clk;

  // output VC state after the grants still in the grant register
  always_comb begin
    for (int out = 0; out < OUTPUTS; out++) begin
      for (int vc = 0; vc < VCS; vc++) begin
        if (grant_valid[out] && grant_ovc[out] == 3'(vc)) begin
          credit_left[out][vc] = credit_two[out][vc];
          open_new[out][vc] = credit_two[out][vc] & grant_tail[out];
        end
        else begin
          credit_left[out][vc] = credit_one[out][vc];
          open_new[out][vc] = credit_one[out][vc] & slot_free[out][vc];
        end
      end
    end
  end

  // bid fields, follow-on check and owner check
  // The slot held by an input VC is corrected from this port's own grant register,
  // which is also what the follow-on check compares against. A bid that is not a
  // follow-on is masked when that register holds the same input VC, because it
  // then repeats a flit that has just been granted. Reset masks every bid, which
  // clears the grant register while the gate is held open.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int cand = 0; cand < 2; cand++) begin
        logic       same_vc;
        logic       follow_ok;
        logic       held;
        logic [5:0] held_slot;
        logic       owner_ok;
        candidate_output[port][cand] = bid_port[port][6 * cand + 3 +: 3];
        candidate_ovc[port][cand] = bid_ovc[port][3 * cand +: 3];
        candidate_ivc[port][cand] = bid_vc[port][3 * cand +: 3];
        output_onehot[port][cand] = 8'd1 << candidate_output[port][cand];
        ovc_onehot[port][cand] = 8'd1 << candidate_ovc[port][cand];
        same_vc = gnt_valid[port] & (granted_vc[port] == candidate_ivc[port][cand]);
        follow_ok = bid_valid[port][cand] & ~reset & (bid_spec[port][cand] ~^ same_vc);
        if (same_vc) begin
          held = ~granted_tail[port];
          held_slot = {granted_output[port], granted_ovc[port]};
        end
        else begin
          held = hold_valid[port][candidate_ivc[port][cand]];
          held_slot = hold_slot[port][candidate_ivc[port][cand]];
        end
        owner_ok = held & (held_slot == {candidate_output[port][cand], candidate_ovc[port][cand]});
        eligible_head[port][cand] = follow_ok & bid_head[port][cand];
        eligible_body[port][cand] = follow_ok & ~bid_head[port][cand] & owner_ok;
      end
    end
  end

  // availability per output
  always_comb begin
    for (int out = 0; out < OUTPUTS; out++) begin
      for (int port = 0; port < PORTS; port++) begin
        for (int cand = 0; cand < 2; cand++) begin
          logic new_ok;
          logic credit_ok;
          new_ok = |(ovc_onehot[port][cand] & open_new[out]);
          credit_ok = |(ovc_onehot[port][cand] & credit_left[out]);
          aimed[out][port][cand] = output_onehot[port][cand][out]
                                 & ((eligible_head[port][cand] & new_ok) | (eligible_body[port][cand] & credit_ok));
        end
        output_request[out][port] = |aimed[out][port];
        output_urgent[out][port] = aimed[out][port][0] & bid_urgent[port];
      end
    end
  end

  // output arbiters
  for (genvar out = 0; out < OUTPUTS; out++) begin : g_output
    turret_lrg_arb u_arb (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .request(output_request[out]),
      .urgent(output_urgent[out]),
      .update_valid(grant_valid[out]),
      .update_urgent(grant_urgent[out]),
      .update_port(grant_port[out]),
      .grant(output_grant[out])
    );
  end

  // port accept
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int cand = 0; cand < 2; cand++) begin
        won[port][cand] = 1'b0;
        for (int out = 0; out < OUTPUTS; out++) begin
          won[port][cand] = won[port][cand] | (output_grant[out][port] & aimed[out][port][cand]);
        end
      end
    end
  end

  // grant register contents per output
  // The fields follow the arbiter's winner, and only the valid bit waits for the
  // port's accept: the winner took this output if its candidate 0 aimed here or
  // candidate 0 won nowhere.
  always_comb begin
    for (int out = 0; out < OUTPUTS; out++) begin
      next_grant_valid[out] = 1'b0;
      next_grant_port[out] = '0;
      next_grant_ovc[out] = '0;
      next_grant_switch_port[out] = '0;
      next_grant_head[out] = 1'b0;
      next_grant_tail[out] = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        logic cand;
        cand = ~aimed[out][port][0];
        if (output_grant[out][port]) begin
          next_grant_valid[out] = next_grant_valid[out] | aimed[out][port][0] | ~won[port][0];
          next_grant_port[out] = next_grant_port[out] | 3'(port);
          next_grant_ovc[out] = next_grant_ovc[out] | candidate_ovc[port][cand];
          next_grant_switch_port[out] = next_grant_switch_port[out] | bid_port[port][6 * cand +: 3];
          next_grant_head[out] = next_grant_head[out] | bid_head[port][cand];
          next_grant_tail[out] = next_grant_tail[out] | bid_tail[port][cand];
        end
      end
    end
  end

  // grant register
  turret_icg u_allocation_gate (
    .clk(clk),
    .enable((|bid_valid) | (|gnt_valid) | reset),
    .test_enable(scan_en),
    .gclk(allocation_clk)
  );

  // The valid bits are reset outright, although reset already clears every
  // bid's eligibility, because the netlist of that path keeps an unknown start
  // state unknown through reset in a four-state simulation.
  always_ff @(posedge allocation_clk) begin
    if (reset) begin
      gnt_valid <= '0;
      grant_valid <= '0;
      grant_urgent <= '0;
    end
    else begin
      for (int port = 0; port < PORTS; port++) begin
        gnt_valid[port] <= won[port][0] | won[port][1];
      end
      grant_valid <= next_grant_valid;
      for (int out = 0; out < OUTPUTS; out++) begin
        grant_urgent[out] <= |output_urgent[out];
      end
    end
  end

  always_ff @(posedge allocation_clk) begin
    for (int port = 0; port < PORTS; port++) begin
      gnt_sel[port] <= ~won[port][0];
      if (won[port][0]) begin
        granted_vc[port] <= candidate_ivc[port][0];
        granted_output[port] <= candidate_output[port][0];
        granted_ovc[port] <= candidate_ovc[port][0];
        granted_head[port] <= bid_head[port][0];
        granted_tail[port] <= bid_tail[port][0];
      end
      else begin
        granted_vc[port] <= candidate_ivc[port][1];
        granted_output[port] <= candidate_output[port][1];
        granted_ovc[port] <= candidate_ovc[port][1];
        granted_head[port] <= bid_head[port][1];
        granted_tail[port] <= bid_tail[port][1];
      end
    end
    grant_port <= next_grant_port;
    grant_ovc <= next_grant_ovc;
    grant_switch_port <= next_grant_switch_port;
    grant_head <= next_grant_head;
    grant_tail <= next_grant_tail;
  end

endmodule
