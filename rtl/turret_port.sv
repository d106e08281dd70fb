// Port partition: link input, VC FIFOs, route, VC arbiter and send register.
// A flit lands in in_q, is written into its VC's FIFO and, if it is a head,
// routed in the next two cycles. The arbiter bids up to two VCs to the top's
// allocator and a grant reads the VC's front flit into the send register.
// Two root gates clock the partition: the link gate for in_q and the main
// gate, held open by registered busy and wake terms, for everything else.
module turret_port
  import turret_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]        scan_out,

  input  logic              lk_valid,
  input  logic [2:0]        lk_vc,
  input  logic [FLIT_W-1:0] lk_flit,
  output logic              lk_cr_valid,
  output logic [2:0]        lk_cr_vc,

  output logic [1:0]        bid_valid,
  output logic [1:0]        bid_spec,
  output logic [11:0]       bid_port,
  output logic [5:0]        bid_vc,
  output logic [5:0]        bid_ovc,
  output logic [1:0]        bid_head,
  output logic [1:0]        bid_tail,
  output logic              bid_urgent,
  input  logic              gnt_valid,
  input  logic              gnt_sel,
  output logic [FLIT_W-1:0] xd_flit,

  input  logic [31:0]       cg_level,
  input  logic [63:0]       cg_remote,
  input  logic [63:0]       cg_credit,

  input  logic              cfg_valid,
  input  logic              cfg_write,
  input  logic [9:0]        cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]       cfg_rdata,
  output logic              cfg_rvalid
);

  logic reset;
  logic main_open;
  logic link_clk;
  logic main_clk;
  logic busy_next;
  logic wake_next;

  logic in_valid_q;
  logic [2:0] in_vc_q;
  logic [FLIT_W-1:0] in_flit_q;
  logic [DST_GROUP_HI:INT_GROUP_LO] in_header_q;

  logic [NUM_VCS-1:0] fifo_write;
  logic [NUM_VCS-1:0] fifo_full;
  logic [NUM_VCS-1:0][PTR_W-1:0] write_pointer;
  logic [NUM_VCS-1:0] fifo_pop;
  logic [NUM_VCS-1:0] route_write;
  logic in_accepted;
  logic head_valid;

  logic [NUM_VCS-1:0][FIFO_DEPTH-1:0] slot_valid;
  logic [NUM_VCS-1:0][FIFO_DEPTH-1:0][1:0] slot_type;
  logic [NUM_VCS-1:0][FIFO_DEPTH-1:0] slot_routed;
  logic [NUM_VCS-1:0][FIFO_DEPTH-1:0] slot_drop;
  logic [NUM_VCS-1:0][FIFO_DEPTH-1:0][5:0] slot_port;
  logic [NUM_VCS-1:0][FIFO_DEPTH-1:0][2:0] slot_ovc;
  logic [NUM_VCS-1:0][FIFO_DEPTH-1:0] slot_credit;
  logic [NUM_VCS-1:0][FLIT_W-1:0] front_flit;

  logic [5:0] target_group;
  logic [5:0] candidate_group;
  logic [3:0] dst_router;
  logic target_valid;
  logic [5:0] target_port;
  logic [3:0] target_router;
  logic candidate_valid;
  logic [5:0] candidate_port;
  logic [3:0] candidate_router;
  logic router_valid;
  logic [5:0] router_port;
  logic [31:0] table_rdata;

  logic stage_valid;
  logic [2:0] route_vc;
  logic [PTR_W-1:0] route_entry;
  logic route_drop;
  logic [5:0] route_port;
  logic [2:0] route_ovc;
  logic route_divert;
  logic [5:0] route_int_group;
  logic divert_event;
  logic drop_route_event;

  logic [5:0] my_group;
  logic [3:0] my_router;
  logic [3:0] bias;
  logic seed_write;
  logic [15:0] seed_value;
  logic [15:0] lfsr;
  logic enable_rise;

  logic [1:0][NUM_VCS-1:0] prev_select;
  logic [NUM_VCS-1:0] send_pop;
  logic [NUM_VCS-1:0] drop_pop;
  logic arb_active;
  logic [63:0] credit_hint;
  logic hint_clk;

  // Scan chains are stitched in the netlist, so the RTL only ties them off.
  assign scan_out = '0;

  // root gates
  assign busy_next = in_valid_q || stage_valid || arb_active || (cfg_valid && !cfg_write);

  turret_root_gates u_root_gates (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .lk_valid(lk_valid),
    .in_valid_q(in_valid_q),
    .cfg_valid(cfg_valid),
    .busy_next(busy_next),
    .wake_next(wake_next),
    .reset(reset),
    .main_open(main_open),
    .link_clk(link_clk),
    .main_clk(main_clk)
  );

  // link input
  turret_link_in u_link_in (
    .clk(clk),
    .link_clk(link_clk),
    .reset(reset),
    .lk_valid(lk_valid),
    .lk_vc(lk_vc),
    .lk_flit(lk_flit),
    .in_valid_q(in_valid_q),
    .in_vc_q(in_vc_q),
    .in_flit_q(in_flit_q),
    .in_header_q(in_header_q)
  );

  // FIFO writes
  assign in_accepted = in_valid_q && !fifo_full[in_vc_q];
  assign head_valid = in_accepted && in_flit_q[TYPE_LO];

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      fifo_write[v] = in_accepted && in_vc_q == 3'(v);
      route_write[v] = stage_valid && route_vc == 3'(v);
    end
  end

  assign fifo_pop = send_pop | drop_pop;

  // VC FIFOs
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_fifo
    turret_vc_fifo u_fifo (
      .clk(main_clk),
      .scan_en(scan_en),
      .reset(reset),
      .write(fifo_write[v]),
      .write_flit(in_flit_q),
      .write_pointer(write_pointer[v]),
      .full(fifo_full[v]),
      .route_write(route_write[v]),
      .route_entry(route_entry),
      .route_drop(route_drop),
      .route_port(route_port),
      .route_ovc(route_ovc),
      .route_divert(route_divert),
      .route_int_group(route_int_group),
      .pop(fifo_pop[v]),
      .credit_hint(credit_hint),
      .slot_valid(slot_valid[v]),
      .slot_type(slot_type[v]),
      .slot_routed(slot_routed[v]),
      .slot_drop(slot_drop[v]),
      .slot_port(slot_port[v]),
      .slot_ovc(slot_ovc[v]),
      .slot_credit(slot_credit[v]),
      .front_flit(front_flit[v])
    );
  end

  // tables and route
  turret_tables u_tables (
    .clk(main_clk),
    .scan_en(scan_en),
    .reset(reset),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .write_entry_valid(cfg_wdata[31]),
    .write_port(cfg_wdata[13:8]),
    .write_router(cfg_wdata[3:0]),
    .read_data(table_rdata),
    .target_group(target_group),
    .candidate_group(candidate_group),
    .dst_router(dst_router),
    .target_valid(target_valid),
    .target_port(target_port),
    .target_router(target_router),
    .candidate_valid(candidate_valid),
    .candidate_port(candidate_port),
    .candidate_router(candidate_router),
    .router_valid(router_valid),
    .router_port(router_port)
  );

  turret_route u_route (
    .clk(main_clk),
    .scan_en(scan_en),
    .reset(reset),
    .head_valid(head_valid),
    .head_vc(in_vc_q),
    .head_entry(write_pointer[in_vc_q]),
    .head_header(in_header_q),
    .my_group(my_group),
    .my_router(my_router),
    .bias(bias),
    .seed_write(seed_write),
    .seed_value(seed_value),
    .lfsr(lfsr),
    .target_group(target_group),
    .candidate_group(candidate_group),
    .dst_router(dst_router),
    .target_valid(target_valid),
    .target_port(target_port),
    .target_router(target_router),
    .candidate_valid(candidate_valid),
    .candidate_port(candidate_port),
    .candidate_router(candidate_router),
    .router_valid(router_valid),
    .router_port(router_port),
    .cg_level(cg_level),
    .cg_remote(cg_remote),
    .stage_valid(stage_valid),
    .route_vc(route_vc),
    .route_entry(route_entry),
    .route_drop(route_drop),
    .route_port(route_port),
    .route_ovc(route_ovc),
    .route_divert(route_divert),
    .route_int_group(route_int_group),
    .divert_event(divert_event),
    .drop_event(drop_route_event)
  );

  // Output VC credit hint, registered because the top's copy arrives late in
  // the cycle. Its gate runs on the ungated clock, so a credit that returns
  // while the main gate is closed still reaches the wake term.
  turret_icg u_hint_gate (
    .clk(clk),
    .enable(reset || cg_credit != credit_hint),
    .test_enable(scan_en),
    .gclk(hint_clk)
  );

  always_ff @(posedge hint_clk) begin
    credit_hint <= cg_credit;
  end

  // VC arbiter and bids
  turret_vc_arb u_vc_arb (
    .clk(main_clk),
    .scan_en(scan_en),
    .reset(reset),
    .main_open(main_open),
    .slot_valid(slot_valid),
    .slot_type(slot_type),
    .slot_routed(slot_routed),
    .slot_drop(slot_drop),
    .slot_port(slot_port),
    .slot_ovc(slot_ovc),
    .slot_credit(slot_credit),
    .gnt_valid(gnt_valid),
    .gnt_sel(gnt_sel),
    .credit_hint(credit_hint),
    .bid_valid(bid_valid),
    .bid_spec(bid_spec),
    .bid_port(bid_port),
    .bid_vc(bid_vc),
    .bid_ovc(bid_ovc),
    .bid_head(bid_head),
    .bid_tail(bid_tail),
    .bid_urgent(bid_urgent),
    .prev_select(prev_select),
    .send_pop(send_pop),
    .drop_pop(drop_pop),
    .active(arb_active),
    .wake(wake_next)
  );

  // send register
  turret_send u_send (
    .clk(main_clk),
    .scan_en(scan_en),
    .front_flit(front_flit),
    .prev_select(prev_select),
    .gnt_valid(gnt_valid),
    .gnt_sel(gnt_sel),
    .xd_flit(xd_flit)
  );

  // link credits
  turret_link_credit u_link_credit (
    .clk(clk),
    .reset(reset),
    .enable_rise(enable_rise),
    .fifo_read(fifo_pop),
    .lk_cr_valid(lk_cr_valid),
    .lk_cr_vc(lk_cr_vc)
  );

  // port registers
  turret_port_regs u_port_regs (
    .clk(main_clk),
    .scan_en(scan_en),
    .reset(reset),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata[19:0]),
    .cfg_rdata(cfg_rdata),
    .cfg_rvalid(cfg_rvalid),
    .table_rdata(table_rdata),
    .lfsr(lfsr),
    .rx_event(in_accepted),
    .drop_full_event(in_valid_q && fifo_full[in_vc_q]),
    .drop_route_event(drop_route_event),
    .divert_event(divert_event),
    .my_group(my_group),
    .my_router(my_router),
    .bias(bias),
    .seed_write(seed_write),
    .seed_value(seed_value),
    .enable_rise(enable_rise)
  );

endmodule
