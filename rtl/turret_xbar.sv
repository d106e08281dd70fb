// Crossbar and output registers.
// The grant register is delayed by one cycle, to the cycle in which the granted
// port drives its flit on xd_flit, and then selects that port for the output
// register. The select is cleared in the cycle after the last grant, so an idle
// output's multiplexer and its run to the output registers stay at zero instead
// of following the last sending port's bus. The valid bits load in every cycle in
// which a flit can arrive, and the data fields only for a delivered flit, so they
// hold while the output is idle.
module turret_xbar (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic [7:0]            grant_valid,
  input  logic [7:0][2:0]       grant_port,
  input  logic [7:0][2:0]       grant_ovc,
  input  logic [7:0][2:0]       grant_switch_port,

  input  logic [7:0][127:0]     xd_flit,

  output logic [7:0]            xo_valid,
  output logic [7:0][2:0]       xo_vc,
  output logic [7:0][2:0]       xo_port,
  output logic [7:0][127:0]     xo_flit
);

  localparam int OUTPUTS = 8;

  logic [7:0] send_valid;
  logic       valid_clk;

  // valid bits of the send stage and the outputs
  turret_icg u_valid_gate (
    .clk(clk),
    .enable((|grant_valid) | (|send_valid) | (|xo_valid) | reset),
    .test_enable(scan_en),
    .gclk(valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (reset) begin
      send_valid <= '0;
      xo_valid <= '0;
    end
    else begin
      send_valid <= grant_valid;
      xo_valid <= send_valid;
    end
  end

  for (genvar out = 0; out < OUTPUTS; out++) begin : g_output
    logic [7:0]   send_select;
    logic [127:0] selected;
    logic [2:0]   send_ovc;
    logic [2:0]   send_switch_port;
    logic         send_clk;
    logic         data_clk;
    logic [2:0]   vc_q;
    logic [2:0]   port_q;
    logic [127:0] flit_q;

    // delayed grant; the gate also opens in the cycle after a grant (send_valid)
    // and in reset, to clear the select
    turret_icg u_send_gate (
      .clk(clk),
      .enable(grant_valid[out] | send_valid[out] | reset),
      .test_enable(scan_en),
      .gclk(send_clk)
    );

    always_ff @(posedge send_clk) begin
      send_select <= grant_valid[out] ? 8'd1 << grant_port[out] : 8'd0;
      send_ovc <= grant_ovc[out];
      send_switch_port <= grant_switch_port[out];
    end

    // output register
    turret_icg u_data_gate (
      .clk(clk),
      .enable(send_valid[out] | reset),
      .test_enable(scan_en),
      .gclk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (reset) begin
        vc_q <= '0;
        port_q <= '0;
      end
      else begin
        vc_q <= send_ovc;
        port_q <= send_switch_port;
      end
    end

    // one-hot select, so each bit is a plain AND-OR of eight flits
    always_comb begin
      selected = '0;
      for (int port = 0; port < 8; port++) begin
        selected = selected | (xd_flit[port] & {128{send_select[port]}});
      end
    end

    always_ff @(posedge data_clk) begin
      flit_q <= selected;
    end

    assign xo_vc[out] = vc_q;
    assign xo_port[out] = port_q;
    assign xo_flit[out] = flit_q;
  end

endmodule
