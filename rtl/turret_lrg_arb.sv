// Least-recently-granted arbiter of one crossbar output.
// We keep one bit per pair of ports that says which of the two is ahead. A port
// whose grant was accepted drops behind every other port, and that update comes from
// the grant register in the next cycle, so it is applied on top of the stored matrix
// there and the arbitration itself never waits for the accept logic. Urgent requests
// are served first, in an order of their own that only urgent grants move, so a
// port's other grants at this output do not push its urgent bid back.
module turret_lrg_arb (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,
  input  logic [7:0] request,
  input  logic [7:0] urgent,
  input  logic       update_valid,
  input  logic       update_urgent,
  input  logic [2:0] update_port,
  output logic [7:0] grant
);

  localparam int PORTS = 8;
  localparam int PAIRS = PORTS * (PORTS - 1) / 2;

  function automatic int pair_index(int first, int second);
    return first * (PORTS - 1) - (first * (first - 1)) / 2 + (second - first - 1);
  endfunction

  logic [PAIRS-1:0] ahead_q;
  logic [PAIRS-1:0] ahead;
  logic [PAIRS-1:0] urgent_ahead_q;
  logic [PAIRS-1:0] urgent_ahead;
  logic [PORTS-1:0] moved;
  logic [PORTS-1:0] urgent_moved;
  logic [PORTS-1:0][PORTS-1:0] beats;
  logic [PORTS-1:0][PORTS-1:0] urgent_beats;
  logic matrix_clk;

  // last cycle's accepted winner
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      moved[port] = update_valid & (update_port == 3'(port));
      urgent_moved[port] = moved[port] & update_urgent;
    end
  end

  // corrected orders
  for (genvar first = 0; first < PORTS; first++) begin : g_first
    for (genvar second = first + 1; second < PORTS; second++) begin : g_second
      assign ahead[pair_index(first, second)] = ~moved[first] & (moved[second] | ahead_q[pair_index(first, second)]);
      assign urgent_ahead[pair_index(first, second)] = ~urgent_moved[first]
                                                      & (urgent_moved[second] | urgent_ahead_q[pair_index(first, second)]);
      assign beats[first][second] = ahead[pair_index(first, second)];
      assign beats[second][first] = ~ahead[pair_index(first, second)];
      assign urgent_beats[first][second] = urgent_ahead[pair_index(first, second)];
      assign urgent_beats[second][first] = ~urgent_ahead[pair_index(first, second)];
    end
    assign beats[first][first] = 1'b0;
    assign urgent_beats[first][first] = 1'b0;
  end

  // choice among the urgent requests and among all, in parallel
  for (genvar port = 0; port < PORTS; port++) begin : g_grant
    logic [PORTS-1:0] blocked;
    logic [PORTS-1:0] blocked_urgent;
    for (genvar other = 0; other < PORTS; other++) begin : g_other
      assign blocked[other] = request[other] & beats[other][port];
      assign blocked_urgent[other] = urgent[other] & urgent_beats[other][port];
    end
    assign grant[port] = urgent != '0 ? urgent[port] & ~|blocked_urgent : request[port] & ~|blocked;
  end

  // order register
  turret_icg u_matrix_gate (
    .clk(clk),
    .enable(update_valid | reset),
    .test_enable(scan_en),
    .gclk(matrix_clk)
  );

  always_ff @(posedge matrix_clk) begin
    if (reset) begin
      ahead_q <= '1;
      urgent_ahead_q <= '1;
    end
    else begin
      ahead_q <= ahead;
      urgent_ahead_q <= urgent_ahead;
    end
  end

endmodule
