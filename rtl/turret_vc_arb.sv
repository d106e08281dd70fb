// VC arbiter: picks up to two VCs with different crossbar outputs each cycle
// (behind an urgent VC, a body may share its output) and registers them as
// the partition's bids. A bid registered at the end of
// cycle t is allocated by the top in t+1 and its grant arrives in t+2, when
// prev_select still names it. A VC already in bid_q may bid its next flit as a
// follow-on, which stands only if the earlier bid wins, and the head of an
// urgent VC is bid again, which stands only if the earlier bid loses. A watch
// visits the VCs in turn and marks a VC urgent once its front flit has waited
// URGENT_WAIT cycles. An urgent VC stays urgent until that flit is read, and each cycle one
// urgent VC with a credit hint is bid first and served by the top ahead of other
// bids. Every per-VC decision is made for both outcomes of the grant, which only
// selects at the end.
module turret_vc_arb
  import turret_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic reset,
  input  logic main_open,

  input  logic [NUM_VCS-1:0][FIFO_DEPTH-1:0]      slot_valid,
  input  logic [NUM_VCS-1:0][FIFO_DEPTH-1:0][1:0] slot_type,
  input  logic [NUM_VCS-1:0][FIFO_DEPTH-1:0]      slot_routed,
  input  logic [NUM_VCS-1:0][FIFO_DEPTH-1:0]      slot_drop,
  input  logic [NUM_VCS-1:0][FIFO_DEPTH-1:0][5:0] slot_port,
  input  logic [NUM_VCS-1:0][FIFO_DEPTH-1:0][2:0] slot_ovc,
  input  logic [NUM_VCS-1:0][FIFO_DEPTH-1:0]      slot_credit,

  input  logic        gnt_valid,
  input  logic        gnt_sel,
  input  logic [63:0] credit_hint,

  output logic [1:0]  bid_valid,
  output logic [1:0]  bid_spec,
  output logic [11:0] bid_port,
  output logic [5:0]  bid_vc,
  output logic [5:0]  bid_ovc,
  output logic [1:0]  bid_head,
  output logic [1:0]  bid_tail,
  output logic        bid_urgent,

  output logic [1:0][NUM_VCS-1:0] prev_select,
  output logic [NUM_VCS-1:0]      send_pop,
  output logic [NUM_VCS-1:0]      drop_pop,
  output logic                    active,
  output logic                    wake
);

  // bid_q as one-hot VC selects
  logic [1:0][NUM_VCS-1:0] bid_select;

  // round-robin start: VCs at or above the pointer
  logic [NUM_VCS-1:0] upper;

  logic [NUM_VCS-1:0] dropping;
  logic [NUM_VCS-1:0] drop_request;
  logic [NUM_VCS-1:0] drop_select;
  logic [NUM_VCS-1:0] wake_request;
  logic [NUM_VCS-1:0] popping;
  logic [1:0] bid_credit;

  // starvation watch and urgent VCs
  localparam int URGENT_WAIT = 256;
  localparam int HINT_WAIT = 32;
  localparam int WAIT_W = $clog2(URGENT_WAIT);
  localparam int HINT_W = $clog2(HINT_WAIT);
  logic [2:0] watch;
  logic [WAIT_W-1:0] watch_count;
  logic [HINT_W-1:0] hint_count;
  logic watch_full;
  logic watch_done;
  logic [NUM_VCS-1:0] front_ready;
  logic [NUM_VCS-1:0] front_credit;
  logic [NUM_VCS-1:0] last_credit;
  logic [NUM_VCS-1:0] returned;
  logic [NUM_VCS-1:0] urgent_vc;
  logic [NUM_VCS-1:0] candidates;
  logic [NUM_VCS-1:0] hungry;
  logic [NUM_VCS-1:0] holder;
  logic [NUM_VCS-1:0] holder_pick;
  logic [NUM_VCS-1:0] urgent_mark;
  logic [NUM_VCS-1:0] urgent_upper;
  logic [NUM_VCS-1:0] urgent_next;
  logic holder_hint;
  logic [NUM_VCS-1:0][WAIT_W-1:0] hold_count;
  logic [NUM_VCS-1:0] hold_full;
  logic hold_expired;
  logic [NUM_VCS-1:0] held_upper;

  // per VC, both alternatives: index 0 when the VC is not popped, 1 when it is
  logic [1:0][NUM_VCS-1:0] alt_eligible;
  logic [1:0][NUM_VCS-1:0] alt_spec;
  logic [1:0] alt_type [2][NUM_VCS];
  logic [5:0] alt_port [2][NUM_VCS];
  logic [2:0] alt_ovc [2][NUM_VCS];

  // bid register inputs for each grant outcome: none, candidate 0, candidate 1
  logic [2:0][1:0] next_valid;
  logic [2:0][1:0] next_spec;
  logic [2:0][11:0] next_port;
  logic [2:0][5:0] next_vc;
  logic [2:0][5:0] next_ovc;
  logic [2:0][1:0] next_head;
  logic [2:0][1:0] next_tail;
  logic [2:0] next_urgent;
  logic [NUM_VCS-1:0] fresh_pick;
  logic [2:0][1:0][NUM_VCS-1:0] next_select;
  logic [2:0][NUM_VCS-1:0] next_upper;
  logic [1:0] outcome;

  // lowest request at or above the pointer, else the lowest request
  function automatic logic [NUM_VCS-1:0] round_robin(input logic [NUM_VCS-1:0] requests,
                                                     input logic [NUM_VCS-1:0] start);
    logic [NUM_VCS-1:0] masked;
    masked = requests & start;
    if (masked != '0) begin
      return masked & (~masked + 1'b1);
    end
    return requests & (~requests + 1'b1);
  endfunction

  // credit hints of the bids in bid_q
  assign bid_credit[0] = credit_hint[{bid_port[5:3], bid_ovc[2:0]}];
  assign bid_credit[1] = credit_hint[{bid_port[11:9], bid_ovc[5:3]}];

  for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
    logic in_bid_q;
    logic spec_q;
    logic tail_q;
    logic [5:0] bid_port_q;
    logic [2:0] bid_ovc_q;
    logic [5:0] packet_port;
    logic [2:0] packet_ovc;
    logic packet_clk;
    logic front_head;
    logic follow_credit;
    logic packet_credit;
    logic [1:0] alt_credit;

    // bid_q entry of this VC
    assign in_bid_q = bid_select[0][v] || bid_select[1][v];
    assign spec_q = bid_select[0][v] ? bid_spec[0] : bid_spec[1];
    assign tail_q = bid_select[0][v] ? bid_tail[0] : bid_tail[1];
    assign bid_port_q = bid_select[0][v] ? bid_port[5:0] : bid_port[11:6];
    assign bid_ovc_q = bid_select[0][v] ? bid_ovc[2:0] : bid_ovc[5:3];

    // credit hints of the VC's current packet
    assign follow_credit = bid_select[0][v] ? bid_credit[0] : bid_credit[1];
    assign packet_credit = credit_hint[{packet_port[5:3], packet_ovc}];

    for (genvar p = 0; p < 2; p++) begin : g_alt
      logic stand;
      logic later_present;
      logic [1:0] later_type;
      logic later_ready;
      logic later_credit;
      logic [5:0] later_port;
      logic [2:0] later_ovc;
      logic follow_body;
      logic follow_head;
      logic again;
      logic fresh_head;
      logic fresh_ready;

      if (p + 1 < FIFO_DEPTH) begin : g_next
        assign later_present = slot_valid[v][p + 1];
        assign later_type = slot_type[v][p + 1];
        assign later_ready = slot_routed[v][p + 1] && !slot_drop[v][p + 1];
        assign later_credit = slot_credit[v][p + 1];
        assign later_port = slot_port[v][p + 1];
        assign later_ovc = slot_ovc[v][p + 1];
      end else begin : g_none
        assign later_present = 1'b0;
        assign later_type = 2'b00;
        assign later_ready = 1'b0;
        assign later_credit = 1'b0;
        assign later_port = '0;
        assign later_ovc = '0;
      end

      // A follow-on in bid_q stands only if its predecessor is popped now,
      // any other bid only if its VC is not.
      assign stand = in_bid_q && (spec_q == (p == 1));

      // The next packet's head may follow a tail, with its own route.
      assign follow_body = stand && !tail_q && later_present;
      assign follow_head = stand && tail_q && later_present && later_type[0] && later_ready;
      assign again = stand && urgent_vc[v] && p == 0 && fresh_head;
      assign fresh_head = slot_type[v][p][0];
      assign fresh_ready = !fresh_head || (slot_routed[v][p] && !slot_drop[v][p]);

      // A head bid again and a body follow-on use the bid_q entry's route.
      always_comb begin
        alt_spec[p][v] = !again && (follow_head || follow_body);
        alt_type[p][v] = again || !(follow_head || follow_body) ? slot_type[v][p] : later_type;
        if (again || follow_body) begin
          alt_credit[p] = follow_credit;
          alt_eligible[p][v] = follow_credit;
          alt_port[p][v] = bid_port_q;
          alt_ovc[p][v] = bid_ovc_q;
        end else if (follow_head) begin
          alt_credit[p] = later_credit;
          alt_eligible[p][v] = later_credit;
          alt_port[p][v] = later_port;
          alt_ovc[p][v] = later_ovc;
        end else begin
          alt_credit[p] = fresh_head ? slot_credit[v][p] : packet_credit;
          alt_eligible[p][v] = alt_credit[p] && !stand && !dropping[v] && slot_valid[v][p] && fresh_ready;
          alt_port[p][v] = fresh_head ? slot_port[v][p] : packet_port;
          alt_ovc[p][v] = fresh_head ? slot_ovc[v][p] : packet_ovc;
        end
      end
    end

    assign popping[v] = gnt_valid && (gnt_sel ? prev_select[1][v] : prev_select[0][v]);
    assign wake_request[v] = alt_eligible[0][v];

    // Packet route, taken from the head while it is the front flit. Every
    // body flit reaches the front after its head did, and the register is not
    // touched by bids, which may be void. A body bid in the cycle in which its
    // head is read still sees the last packet's route and is masked.
    assign front_head = slot_valid[v][0] && slot_type[v][0][0] && slot_routed[v][0];

    turret_icg u_packet_gate (
      .clk(clk),
      .enable(reset || front_head),
      .test_enable(scan_en),
      .gclk(packet_clk)
    );

    always_ff @(posedge packet_clk) begin
      if (reset) begin
        packet_port <= '0;
        packet_ovc <= '0;
      end else begin
        packet_port <= slot_port[v][0];
        packet_ovc <= slot_ovc[v][0];
      end
    end

    // front flit waiting to be read
    assign front_ready[v] = slot_valid[v][0] && !dropping[v] && (!slot_type[v][0][0] || (slot_routed[v][0] && !slot_drop[v][0]));
    assign front_credit[v] = slot_type[v][0][0] ? slot_credit[v][0] : packet_credit;

    // route drops
    assign drop_request[v] = slot_valid[v][0] && (dropping[v] || (slot_type[v][0][0] && slot_routed[v][0] && slot_drop[v][0]));

    always_ff @(posedge clk) begin
      if (reset) begin
        dropping[v] <= 1'b0;
      end else if (drop_pop[v]) begin
        dropping[v] <= !slot_type[v][0][1];
      end
    end
  end

  // starvation watch
  // The watch gives up a VC after HINT_WAIT cycles in a row without a credit
  // hint, so that a VC whose downstream keeps its credits cannot hold it. A VC
  // whose hint has come back while its front flit waited is kept, because its
  // credits come back and go to other ports, however slowly.
  assign watch_full = watch_count == WAIT_W'(URGENT_WAIT - 1);
  assign watch_done = popping[watch] || !front_ready[watch] || urgent_vc[watch] || watch_full
                      || (!returned[watch] && !front_credit[watch] && hint_count == HINT_W'(HINT_WAIT - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      watch <= '0;
      watch_count <= '0;
      hint_count <= '0;
    end else if (watch_done) begin
      watch <= watch + 1'b1;
      watch_count <= '0;
      hint_count <= '0;
    end else begin
      watch_count <= watch_count + 1'b1;
      hint_count <= front_credit[watch] ? '0 : hint_count + 1'b1;
    end
  end

  // credit returns and urgency
  // A flit that becomes ready with its hint already present has seen no return.
  always_ff @(posedge clk) begin
    if (reset) begin
      last_credit <= '1;
      returned <= '0;
      urgent_vc <= '0;
    end else begin
      last_credit <= front_credit | ~front_ready;
      urgent_vc <= urgent_next;
      for (int v = 0; v < NUM_VCS; v++) begin
        returned[v] <= (returned[v] || front_credit[v] && !last_credit[v]) && front_ready[v] && !popping[v];
      end
    end
  end

  for (genvar v = 0; v < NUM_VCS; v++) begin : g_urgent
    assign urgent_next[v] = (urgent_vc[v] || watch == 3'(v) && watch_full) && front_ready[v] && !popping[v]
                            && !(hold_expired && holder[v]);
    assign hold_full[v] = hold_count[v] == WAIT_W'(URGENT_WAIT - 1);
  end

  // Each cycle one urgent VC with a credit hint is bid first, as urgent. A VC
  // whose hint has just come back goes first (hungry: urgent without a hint in
  // the last cycle), so that it is urgent in the cycle in which every port sees
  // the returned credit. Otherwise the holder keeps the place while it has a
  // hint, so an urgent head stays in step with the free cycles of its output
  // VC. Each VC counts the cycles in which it holds the place with a hint for
  // as long as it stays urgent, and gives up its urgency after URGENT_WAIT of
  // them, because another port's packet may keep its output VC. The count
  // runs on across gaps in the hint, so a VC whose hint comes and goes cannot
  // keep its urgency for ever. Both masks are registered to keep the hint's
  // mux out of the bid path.
  assign candidates = urgent_vc & front_ready & front_credit;
  assign holder_hint = (holder & candidates) != '0;
  assign hold_expired = holder_hint && (holder & hold_full) != '0;
  assign holder_pick = round_robin(candidates & ~popping, urgent_upper);
  assign urgent_mark = hungry | holder;

  // A VC that the grant may pop in this cycle bid two cycles ago with a hint
  // and is left out, so the fresh pick serves every grant outcome.
  assign fresh_pick = round_robin(alt_eligible[0] & hungry & ~prev_select[0] & ~prev_select[1], urgent_upper);

  always_ff @(posedge clk) begin
    if (reset) begin
      hungry <= '0;
      holder <= '0;
      hold_count <= '0;
    end else begin
      hungry <= urgent_vc & front_ready & ~front_credit & ~popping;
      if (!holder_hint || hold_expired) begin
        holder <= hold_expired ? '0 : holder_pick;
      end
      for (int v = 0; v < NUM_VCS; v++) begin
        if (!urgent_next[v]) begin
          hold_count[v] <= '0;
        end else if (holder[v] && candidates[v]) begin
          hold_count[v] <= hold_count[v] + 1'b1;
        end
      end
    end
  end

  // The pointer moves past a fresh first pick. Behind an urgent first pick it
  // moves past the second one a cycle late, from bid_q, which keeps the
  // second pick out of the pointer's path.
  assign held_upper = bid_urgent && bid_valid[1] && !bid_spec[1] ? ~((bid_select[1] << 1) - 1'b1) : upper;

  assign send_pop = popping;

  // Picks for each grant outcome. The grant arrives late in the cycle, so the
  // arbitration is done for all three outcomes and the grant selects one
  // set of bid register inputs at the end.
  for (genvar o = 0; o < 3; o++) begin : g_outcome
    logic [NUM_VCS-1:0] popped;
    logic [NUM_VCS-1:0] request;
    logic [NUM_VCS-1:0] cand_spec;
    logic [1:0] cand_type [NUM_VCS];
    logic [5:0] cand_port [NUM_VCS];
    logic [2:0] cand_ovc [NUM_VCS];
    logic [NUM_VCS-1:0] second_if [NUM_VCS];
    logic [NUM_VCS-1:0] held_request;
    logic [NUM_VCS-1:0] urgent_request;
    logic [NUM_VCS-1:0] first;
    logic [NUM_VCS-1:0] second;
    logic [1:0] pick_spec;
    logic [1:0][1:0] pick_type;
    logic [1:0][5:0] pick_port;
    logic [1:0][2:0] pick_ovc;
    logic [1:0][2:0] pick_vc;

    if (o == 0) begin : g_none
      assign popped = '0;
    end else begin : g_popped
      assign popped = prev_select[o - 1];
    end

    for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
      assign request[v] = popped[v] ? alt_eligible[1][v] : alt_eligible[0][v];
      assign cand_spec[v] = popped[v] ? alt_spec[1][v] : alt_spec[0][v];
      assign cand_type[v] = popped[v] ? alt_type[1][v] : alt_type[0][v];
      assign cand_port[v] = popped[v] ? alt_port[1][v] : alt_port[0][v];
      assign cand_ovc[v] = popped[v] ? alt_ovc[1][v] : alt_ovc[0][v];
    end

    // The urgent VC goes first. The second pick is found for every possible
    // first pick in parallel. Behind an urgent first pick a body or tail may
    // aim at the same output, because the urgent bid can stay masked for long
    // and must not hold back the packets that own output VCs there.
    assign held_request = request & holder & ~popped;
    assign urgent_request = fresh_pick != '0 ? fresh_pick : held_request;
    assign first = urgent_request != '0 ? urgent_request : round_robin(request, upper);

    for (genvar f = 0; f < NUM_VCS; f++) begin : g_second
      logic [NUM_VCS-1:0] allowed;

      for (genvar v = 0; v < NUM_VCS; v++) begin : g_allowed
        if (v == f) begin : g_self
          assign allowed[v] = 1'b0;
        end else begin : g_other
          assign allowed[v] = request[v] && (cand_port[v][5:3] != cand_port[f][5:3] || urgent_mark[f] && !cand_type[v][0]);
        end
      end

      assign second_if[f] = round_robin(allowed, upper);
    end

    always_comb begin
      second = '0;
      for (int f = 0; f < NUM_VCS; f++) begin
        if (first[f]) begin
          second = second | second_if[f];
        end
      end
    end

    // fields of the picks
    always_comb begin
      pick_spec = '0;
      pick_type = '0;
      pick_port = '0;
      pick_ovc = '0;
      pick_vc = '0;
      for (int v = 0; v < NUM_VCS; v++) begin
        if (first[v]) begin
          pick_spec[0] = pick_spec[0] | cand_spec[v];
          pick_type[0] = pick_type[0] | cand_type[v];
          pick_port[0] = pick_port[0] | cand_port[v];
          pick_ovc[0] = pick_ovc[0] | cand_ovc[v];
          pick_vc[0] = pick_vc[0] | 3'(v);
        end
        if (second[v]) begin
          pick_spec[1] = pick_spec[1] | cand_spec[v];
          pick_type[1] = pick_type[1] | cand_type[v];
          pick_port[1] = pick_port[1] | cand_port[v];
          pick_ovc[1] = pick_ovc[1] | cand_ovc[v];
          pick_vc[1] = pick_vc[1] | 3'(v);
        end
      end
    end

    assign next_valid[o] = {second != '0, first != '0};
    assign next_spec[o] = pick_spec;
    assign next_port[o] = {pick_port[1], pick_port[0]};
    assign next_vc[o] = {pick_vc[1], pick_vc[0]};
    assign next_ovc[o] = {pick_ovc[1], pick_ovc[0]};
    assign next_head[o] = {pick_type[1][0], pick_type[0][0]};
    assign next_tail[o] = {pick_type[1][1], pick_type[0][1]};
    assign next_select[o] = {second, first};
    assign next_urgent[o] = urgent_request != '0;
    // A follow-on bid leaves the pointer alone, because void follow-on bids
    // moving it every other cycle can keep a port first at an output that it
    // never accepts and starve other ports there.
    assign next_upper[o] = urgent_request == '0 && first != '0 && !pick_spec[0] ? ~((first << 1) - 1'b1) : held_upper;
  end

  assign outcome = !gnt_valid ? 2'd0 : (gnt_sel ? 2'd2 : 2'd1);

  // bid registers
  always_ff @(posedge clk) begin
    if (reset) begin
      bid_valid <= '0;
      bid_spec <= '0;
      bid_port <= '0;
      bid_vc <= '0;
      bid_ovc <= '0;
      bid_head <= '0;
      bid_tail <= '0;
      bid_urgent <= 1'b0;
      bid_select <= '0;
      prev_select <= '0;
      upper <= '1;
      urgent_upper <= '1;
    end else begin
      bid_valid <= next_valid[outcome];
      bid_spec <= next_spec[outcome];
      bid_port <= next_port[outcome];
      bid_vc <= next_vc[outcome];
      bid_ovc <= next_ovc[outcome];
      bid_head <= next_head[outcome];
      bid_tail <= next_tail[outcome];
      bid_urgent <= next_urgent[outcome];
      bid_select <= next_select[outcome];
      prev_select <= bid_select;
      upper <= next_upper[outcome];
      // urgent pointer past a fresh pick, else past a new holder
      if (fresh_pick != '0) begin
        urgent_upper <= ~((fresh_pick << 1) - 1'b1);
      end else if (!holder_hint && holder_pick != '0) begin
        urgent_upper <= ~((holder_pick << 1) - 1'b1);
      end
    end
  end

  // Route drops read one flit per cycle, lowest VC first, beside a send.
  // The send is always from another VC, because no flit of a dropped packet
  // is ever bid. The open gate is required because the credit counts are not
  // gated and must not count a pop that the FIFO misses.
  assign drop_select = drop_request & (~drop_request + 1'b1);
  assign drop_pop = main_open ? drop_select : '0;

  // gate control
  // A waiting flit keeps the gate open, so that the watch counts its cycles
  // and the port sees a returned credit in the same cycle as the other ports,
  // even while no flit of the port has a hint.
  assign active = (|next_valid[outcome]) || (|bid_valid) || (|drop_request) || (|front_ready);
  assign wake = |wake_request;

endmodule
