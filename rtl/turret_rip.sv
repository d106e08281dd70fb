// TURRET-RIP top level: eight port partitions around the allocator, crossbar, credit and register spine
module turret_rip (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // the top's own scan inputs wait for chain stitching
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out,
  input  logic         lk0_valid,
  input  logic [2:0]   lk0_vc,
  input  logic [127:0] lk0_flit,
  output logic         lk0_cr_valid,
  output logic [2:0]   lk0_cr_vc,
  input  logic         lk1_valid,
  input  logic [2:0]   lk1_vc,
  input  logic [127:0] lk1_flit,
  output logic         lk1_cr_valid,
  output logic [2:0]   lk1_cr_vc,
  input  logic         lk2_valid,
  input  logic [2:0]   lk2_vc,
  input  logic [127:0] lk2_flit,
  output logic         lk2_cr_valid,
  output logic [2:0]   lk2_cr_vc,
  input  logic         lk3_valid,
  input  logic [2:0]   lk3_vc,
  input  logic [127:0] lk3_flit,
  output logic         lk3_cr_valid,
  output logic [2:0]   lk3_cr_vc,
  input  logic         lk4_valid,
  input  logic [2:0]   lk4_vc,
  input  logic [127:0] lk4_flit,
  output logic         lk4_cr_valid,
  output logic [2:0]   lk4_cr_vc,
  input  logic         lk5_valid,
  input  logic [2:0]   lk5_vc,
  input  logic [127:0] lk5_flit,
  output logic         lk5_cr_valid,
  output logic [2:0]   lk5_cr_vc,
  input  logic         lk6_valid,
  input  logic [2:0]   lk6_vc,
  input  logic [127:0] lk6_flit,
  output logic         lk6_cr_valid,
  output logic [2:0]   lk6_cr_vc,
  input  logic         lk7_valid,
  input  logic [2:0]   lk7_vc,
  input  logic [127:0] lk7_flit,
  output logic         lk7_cr_valid,
  output logic [2:0]   lk7_cr_vc,
  output logic         xo0_valid,
  output logic [2:0]   xo0_vc,
  output logic [2:0]   xo0_port,
  output logic [127:0] xo0_flit,
  input  logic         xo0_cr_valid,
  input  logic [2:0]   xo0_cr_vc,
  output logic         xo1_valid,
  output logic [2:0]   xo1_vc,
  output logic [2:0]   xo1_port,
  output logic [127:0] xo1_flit,
  input  logic         xo1_cr_valid,
  input  logic [2:0]   xo1_cr_vc,
  output logic         xo2_valid,
  output logic [2:0]   xo2_vc,
  output logic [2:0]   xo2_port,
  output logic [127:0] xo2_flit,
  input  logic         xo2_cr_valid,
  input  logic [2:0]   xo2_cr_vc,
  output logic         xo3_valid,
  output logic [2:0]   xo3_vc,
  output logic [2:0]   xo3_port,
  output logic [127:0] xo3_flit,
  input  logic         xo3_cr_valid,
  input  logic [2:0]   xo3_cr_vc,
  output logic         xo4_valid,
  output logic [2:0]   xo4_vc,
  output logic [2:0]   xo4_port,
  output logic [127:0] xo4_flit,
  input  logic         xo4_cr_valid,
  input  logic [2:0]   xo4_cr_vc,
  output logic         xo5_valid,
  output logic [2:0]   xo5_vc,
  output logic [2:0]   xo5_port,
  output logic [127:0] xo5_flit,
  input  logic         xo5_cr_valid,
  input  logic [2:0]   xo5_cr_vc,
  output logic         xo6_valid,
  output logic [2:0]   xo6_vc,
  output logic [2:0]   xo6_port,
  output logic [127:0] xo6_flit,
  input  logic         xo6_cr_valid,
  input  logic [2:0]   xo6_cr_vc,
  output logic         xo7_valid,
  output logic [2:0]   xo7_vc,
  output logic [2:0]   xo7_port,
  output logic [127:0] xo7_flit,
  input  logic         xo7_cr_valid,
  input  logic [2:0]   xo7_cr_vc,
  input  logic [63:0]  rc_cong,
  output logic         s_axi_aclken,
  input  logic         s_axi_aresetn,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready
);

  // resets and clocks
  logic                  core_reset;
  logic                  core_reset_first;
  logic                  core_in_reset;
  logic                  port_rst_n;
  logic                  axi_reset;
  logic                  axi_clk;

  // link and crossbar pins as arrays
  logic [7:0]            link_valid;
  logic [7:0][2:0]       link_vc;
  logic [7:0][127:0]     link_flit;
  logic [7:0]            link_credit_valid;
  logic [7:0][2:0]       link_credit_vc;
  logic [7:0]            xo_valid;
  logic [7:0][2:0]       xo_vc;
  logic [7:0][2:0]       xo_port;
  logic [7:0][127:0]     xo_flit;
  logic [7:0]            xo_credit_valid;
  logic [7:0][2:0]       xo_credit_vc;

  // partition spine
  logic [7:0][1:0]       bid_valid;
  logic [7:0][1:0]       bid_spec;
  logic [7:0][11:0]      bid_port;
  logic [7:0][5:0]       bid_vc;
  logic [7:0][5:0]       bid_ovc;
  logic [7:0][1:0]       bid_head;
  logic [7:0][1:0]       bid_tail;
  logic [7:0]            bid_urgent;
  logic [7:0]            gnt_valid;
  logic [7:0]            gnt_sel;
  logic [7:0][127:0]     xd_flit;
  logic [31:0]           cg_level;
  logic [63:0]           cg_remote;
  logic [63:0]           cg_credit;

  // configuration bus
  logic [7:0]            cfg_valid;
  logic                  cfg_write;
  logic [9:0]            cfg_addr;
  logic [31:0]           cfg_wdata;
  logic [7:0][31:0]      cfg_rdata;
  logic [7:0]            cfg_rvalid;

  // grant register, per port and per output
  logic [7:0][2:0]       granted_vc;
  logic [7:0][2:0]       granted_output;
  logic [7:0][2:0]       granted_ovc;
  logic [7:0]            granted_head;
  logic [7:0]            granted_tail;
  logic [7:0]            grant_valid;
  logic [7:0][2:0]       grant_port;
  logic [7:0][2:0]       grant_ovc;
  logic [7:0][2:0]       grant_switch_port;
  logic [7:0]            grant_head;
  logic [7:0]            grant_tail;

  // credit and ownership state
  logic [7:0][7:0][2:0]  credit_count;
  logic [7:0][7:0]       credit_one;
  logic [7:0][7:0]       credit_two;
  logic [7:0][7:0]       slot_free;
  logic [7:0][7:0]       hold_valid;
  logic [7:0][7:0][5:0]  hold_slot;
  logic [7:0]            credit_error;
  logic [2:0]            down_depth;
  logic                  depth_load;

  // AXI to core handshake
  logic                  core_request;
  logic                  core_write;
  logic [9:0]            core_address;
  logic [31:0]           core_wdata;
  logic                  core_ack;
  logic [31:0]           core_rdata;

  logic                  axi_phase;

  // pin mapping
  assign link_valid[0] = lk0_valid;
  assign link_vc[0] = lk0_vc;
  assign link_flit[0] = lk0_flit;
  assign lk0_cr_valid = link_credit_valid[0];
  assign lk0_cr_vc = link_credit_vc[0];
  assign link_valid[1] = lk1_valid;
  assign link_vc[1] = lk1_vc;
  assign link_flit[1] = lk1_flit;
  assign lk1_cr_valid = link_credit_valid[1];
  assign lk1_cr_vc = link_credit_vc[1];
  assign link_valid[2] = lk2_valid;
  assign link_vc[2] = lk2_vc;
  assign link_flit[2] = lk2_flit;
  assign lk2_cr_valid = link_credit_valid[2];
  assign lk2_cr_vc = link_credit_vc[2];
  assign link_valid[3] = lk3_valid;
  assign link_vc[3] = lk3_vc;
  assign link_flit[3] = lk3_flit;
  assign lk3_cr_valid = link_credit_valid[3];
  assign lk3_cr_vc = link_credit_vc[3];
  assign link_valid[4] = lk4_valid;
  assign link_vc[4] = lk4_vc;
  assign link_flit[4] = lk4_flit;
  assign lk4_cr_valid = link_credit_valid[4];
  assign lk4_cr_vc = link_credit_vc[4];
  assign link_valid[5] = lk5_valid;
  assign link_vc[5] = lk5_vc;
  assign link_flit[5] = lk5_flit;
  assign lk5_cr_valid = link_credit_valid[5];
  assign lk5_cr_vc = link_credit_vc[5];
  assign link_valid[6] = lk6_valid;
  assign link_vc[6] = lk6_vc;
  assign link_flit[6] = lk6_flit;
  assign lk6_cr_valid = link_credit_valid[6];
  assign lk6_cr_vc = link_credit_vc[6];
  assign link_valid[7] = lk7_valid;
  assign link_vc[7] = lk7_vc;
  assign link_flit[7] = lk7_flit;
  assign lk7_cr_valid = link_credit_valid[7];
  assign lk7_cr_vc = link_credit_vc[7];

  assign xo0_valid = xo_valid[0];
  assign xo0_vc = xo_vc[0];
  assign xo0_port = xo_port[0];
  assign xo0_flit = xo_flit[0];
  assign xo_credit_valid[0] = xo0_cr_valid;
  assign xo_credit_vc[0] = xo0_cr_vc;
  assign xo1_valid = xo_valid[1];
  assign xo1_vc = xo_vc[1];
  assign xo1_port = xo_port[1];
  assign xo1_flit = xo_flit[1];
  assign xo_credit_valid[1] = xo1_cr_valid;
  assign xo_credit_vc[1] = xo1_cr_vc;
  assign xo2_valid = xo_valid[2];
  assign xo2_vc = xo_vc[2];
  assign xo2_port = xo_port[2];
  assign xo2_flit = xo_flit[2];
  assign xo_credit_valid[2] = xo2_cr_valid;
  assign xo_credit_vc[2] = xo2_cr_vc;
  assign xo3_valid = xo_valid[3];
  assign xo3_vc = xo_vc[3];
  assign xo3_port = xo_port[3];
  assign xo3_flit = xo_flit[3];
  assign xo_credit_valid[3] = xo3_cr_valid;
  assign xo_credit_vc[3] = xo3_cr_vc;
  assign xo4_valid = xo_valid[4];
  assign xo4_vc = xo_vc[4];
  assign xo4_port = xo_port[4];
  assign xo4_flit = xo_flit[4];
  assign xo_credit_valid[4] = xo4_cr_valid;
  assign xo_credit_vc[4] = xo4_cr_vc;
  assign xo5_valid = xo_valid[5];
  assign xo5_vc = xo_vc[5];
  assign xo5_port = xo_port[5];
  assign xo5_flit = xo_flit[5];
  assign xo_credit_valid[5] = xo5_cr_valid;
  assign xo_credit_vc[5] = xo5_cr_vc;
  assign xo6_valid = xo_valid[6];
  assign xo6_vc = xo_vc[6];
  assign xo6_port = xo_port[6];
  assign xo6_flit = xo_flit[6];
  assign xo_credit_valid[6] = xo6_cr_valid;
  assign xo_credit_vc[6] = xo6_cr_vc;
  assign xo7_valid = xo_valid[7];
  assign xo7_vc = xo_vc[7];
  assign xo7_port = xo_port[7];
  assign xo7_flit = xo_flit[7];
  assign xo_credit_valid[7] = xo7_cr_valid;
  assign xo_credit_vc[7] = xo7_cr_vc;

  // The top's own chains (32 to 35) are stitched with the netlist.
  assign scan_out[35:32] = '0;

  // clocks and resets
  turret_reset u_reset (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .test_mode(test_mode),
    .core_reset(core_reset),
    .core_reset_first(core_reset_first),
    .core_in_reset(core_in_reset),
    .port_rst_n(port_rst_n),
    .axi_reset(axi_reset)
  );

  turret_clkdiv u_clkdiv (
    .clk(clk),
    .core_reset_first(core_reset_first),
    .scan_en(scan_en),
    .axi_phase(axi_phase),
    .axi_clk(axi_clk)
  );

  assign s_axi_aclken = axi_phase;

  // port partitions, west 0 to 3 and east 4 to 7
  turret_port u_port0 (
    .clk(clk),
    .rst_n(port_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .lk_valid(link_valid[0]),
    .lk_vc(link_vc[0]),
    .lk_flit(link_flit[0]),
    .lk_cr_valid(link_credit_valid[0]),
    .lk_cr_vc(link_credit_vc[0]),
    .bid_valid(bid_valid[0]),
    .bid_spec(bid_spec[0]),
    .bid_port(bid_port[0]),
    .bid_vc(bid_vc[0]),
    .bid_ovc(bid_ovc[0]),
    .bid_head(bid_head[0]),
    .bid_tail(bid_tail[0]),
    .bid_urgent(bid_urgent[0]),
    .gnt_valid(gnt_valid[0]),
    .gnt_sel(gnt_sel[0]),
    .xd_flit(xd_flit[0]),
    .cg_level(cg_level),
    .cg_remote(cg_remote),
    .cg_credit(cg_credit),
    .cfg_valid(cfg_valid[0]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[0]),
    .cfg_rvalid(cfg_rvalid[0])
  );

  turret_port u_port1 (
    .clk(clk),
    .rst_n(port_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .lk_valid(link_valid[1]),
    .lk_vc(link_vc[1]),
    .lk_flit(link_flit[1]),
    .lk_cr_valid(link_credit_valid[1]),
    .lk_cr_vc(link_credit_vc[1]),
    .bid_valid(bid_valid[1]),
    .bid_spec(bid_spec[1]),
    .bid_port(bid_port[1]),
    .bid_vc(bid_vc[1]),
    .bid_ovc(bid_ovc[1]),
    .bid_head(bid_head[1]),
    .bid_tail(bid_tail[1]),
    .bid_urgent(bid_urgent[1]),
    .gnt_valid(gnt_valid[1]),
    .gnt_sel(gnt_sel[1]),
    .xd_flit(xd_flit[1]),
    .cg_level(cg_level),
    .cg_remote(cg_remote),
    .cg_credit(cg_credit),
    .cfg_valid(cfg_valid[1]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[1]),
    .cfg_rvalid(cfg_rvalid[1])
  );

  turret_port u_port2 (
    .clk(clk),
    .rst_n(port_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .lk_valid(link_valid[2]),
    .lk_vc(link_vc[2]),
    .lk_flit(link_flit[2]),
    .lk_cr_valid(link_credit_valid[2]),
    .lk_cr_vc(link_credit_vc[2]),
    .bid_valid(bid_valid[2]),
    .bid_spec(bid_spec[2]),
    .bid_port(bid_port[2]),
    .bid_vc(bid_vc[2]),
    .bid_ovc(bid_ovc[2]),
    .bid_head(bid_head[2]),
    .bid_tail(bid_tail[2]),
    .bid_urgent(bid_urgent[2]),
    .gnt_valid(gnt_valid[2]),
    .gnt_sel(gnt_sel[2]),
    .xd_flit(xd_flit[2]),
    .cg_level(cg_level),
    .cg_remote(cg_remote),
    .cg_credit(cg_credit),
    .cfg_valid(cfg_valid[2]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[2]),
    .cfg_rvalid(cfg_rvalid[2])
  );

  turret_port u_port3 (
    .clk(clk),
    .rst_n(port_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .lk_valid(link_valid[3]),
    .lk_vc(link_vc[3]),
    .lk_flit(link_flit[3]),
    .lk_cr_valid(link_credit_valid[3]),
    .lk_cr_vc(link_credit_vc[3]),
    .bid_valid(bid_valid[3]),
    .bid_spec(bid_spec[3]),
    .bid_port(bid_port[3]),
    .bid_vc(bid_vc[3]),
    .bid_ovc(bid_ovc[3]),
    .bid_head(bid_head[3]),
    .bid_tail(bid_tail[3]),
    .bid_urgent(bid_urgent[3]),
    .gnt_valid(gnt_valid[3]),
    .gnt_sel(gnt_sel[3]),
    .xd_flit(xd_flit[3]),
    .cg_level(cg_level),
    .cg_remote(cg_remote),
    .cg_credit(cg_credit),
    .cfg_valid(cfg_valid[3]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[3]),
    .cfg_rvalid(cfg_rvalid[3])
  );

  turret_port u_port4 (
    .clk(clk),
    .rst_n(port_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .lk_valid(link_valid[4]),
    .lk_vc(link_vc[4]),
    .lk_flit(link_flit[4]),
    .lk_cr_valid(link_credit_valid[4]),
    .lk_cr_vc(link_credit_vc[4]),
    .bid_valid(bid_valid[4]),
    .bid_spec(bid_spec[4]),
    .bid_port(bid_port[4]),
    .bid_vc(bid_vc[4]),
    .bid_ovc(bid_ovc[4]),
    .bid_head(bid_head[4]),
    .bid_tail(bid_tail[4]),
    .bid_urgent(bid_urgent[4]),
    .gnt_valid(gnt_valid[4]),
    .gnt_sel(gnt_sel[4]),
    .xd_flit(xd_flit[4]),
    .cg_level(cg_level),
    .cg_remote(cg_remote),
    .cg_credit(cg_credit),
    .cfg_valid(cfg_valid[4]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[4]),
    .cfg_rvalid(cfg_rvalid[4])
  );

  turret_port u_port5 (
    .clk(clk),
    .rst_n(port_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20]),
    .lk_valid(link_valid[5]),
    .lk_vc(link_vc[5]),
    .lk_flit(link_flit[5]),
    .lk_cr_valid(link_credit_valid[5]),
    .lk_cr_vc(link_credit_vc[5]),
    .bid_valid(bid_valid[5]),
    .bid_spec(bid_spec[5]),
    .bid_port(bid_port[5]),
    .bid_vc(bid_vc[5]),
    .bid_ovc(bid_ovc[5]),
    .bid_head(bid_head[5]),
    .bid_tail(bid_tail[5]),
    .bid_urgent(bid_urgent[5]),
    .gnt_valid(gnt_valid[5]),
    .gnt_sel(gnt_sel[5]),
    .xd_flit(xd_flit[5]),
    .cg_level(cg_level),
    .cg_remote(cg_remote),
    .cg_credit(cg_credit),
    .cfg_valid(cfg_valid[5]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[5]),
    .cfg_rvalid(cfg_rvalid[5])
  );

  turret_port u_port6 (
    .clk(clk),
    .rst_n(port_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24]),
    .lk_valid(link_valid[6]),
    .lk_vc(link_vc[6]),
    .lk_flit(link_flit[6]),
    .lk_cr_valid(link_credit_valid[6]),
    .lk_cr_vc(link_credit_vc[6]),
    .bid_valid(bid_valid[6]),
    .bid_spec(bid_spec[6]),
    .bid_port(bid_port[6]),
    .bid_vc(bid_vc[6]),
    .bid_ovc(bid_ovc[6]),
    .bid_head(bid_head[6]),
    .bid_tail(bid_tail[6]),
    .bid_urgent(bid_urgent[6]),
    .gnt_valid(gnt_valid[6]),
    .gnt_sel(gnt_sel[6]),
    .xd_flit(xd_flit[6]),
    .cg_level(cg_level),
    .cg_remote(cg_remote),
    .cg_credit(cg_credit),
    .cfg_valid(cfg_valid[6]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[6]),
    .cfg_rvalid(cfg_rvalid[6])
  );

  turret_port u_port7 (
    .clk(clk),
    .rst_n(port_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28]),
    .lk_valid(link_valid[7]),
    .lk_vc(link_vc[7]),
    .lk_flit(link_flit[7]),
    .lk_cr_valid(link_credit_valid[7]),
    .lk_cr_vc(link_credit_vc[7]),
    .bid_valid(bid_valid[7]),
    .bid_spec(bid_spec[7]),
    .bid_port(bid_port[7]),
    .bid_vc(bid_vc[7]),
    .bid_ovc(bid_ovc[7]),
    .bid_head(bid_head[7]),
    .bid_tail(bid_tail[7]),
    .bid_urgent(bid_urgent[7]),
    .gnt_valid(gnt_valid[7]),
    .gnt_sel(gnt_sel[7]),
    .xd_flit(xd_flit[7]),
    .cg_level(cg_level),
    .cg_remote(cg_remote),
    .cg_credit(cg_credit),
    .cfg_valid(cfg_valid[7]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[7]),
    .cfg_rvalid(cfg_rvalid[7])
  );

  // allocation
  turret_alloc u_alloc (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .bid_valid(bid_valid),
    .bid_spec(bid_spec),
    .bid_port(bid_port),
    .bid_vc(bid_vc),
    .bid_ovc(bid_ovc),
    .bid_head(bid_head),
    .bid_tail(bid_tail),
    .bid_urgent(bid_urgent),
    .credit_one(credit_one),
    .credit_two(credit_two),
    .slot_free(slot_free),
    .hold_valid(hold_valid),
    .hold_slot(hold_slot),
    .gnt_valid(gnt_valid),
    .gnt_sel(gnt_sel),
    .granted_vc(granted_vc),
    .granted_output(granted_output),
    .granted_ovc(granted_ovc),
    .granted_head(granted_head),
    .granted_tail(granted_tail),
    .grant_valid(grant_valid),
    .grant_port(grant_port),
    .grant_ovc(grant_ovc),
    .grant_switch_port(grant_switch_port),
    .grant_head(grant_head),
    .grant_tail(grant_tail)
  );

  // downstream credits and ownership
  turret_credit u_credit (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .grant_valid(grant_valid),
    .grant_ovc(grant_ovc),
    .grant_head(grant_head),
    .grant_tail(grant_tail),
    .gnt_valid(gnt_valid),
    .granted_vc(granted_vc),
    .granted_output(granted_output),
    .granted_ovc(granted_ovc),
    .granted_head(granted_head),
    .granted_tail(granted_tail),
    .credit_valid(xo_credit_valid),
    .credit_vc(xo_credit_vc),
    .down_depth(down_depth),
    .depth_load(depth_load),
    .count(credit_count),
    .credit_one(credit_one),
    .credit_two(credit_two),
    .slot_free(slot_free),
    .hold_valid(hold_valid),
    .hold_slot(hold_slot),
    .cg_credit(cg_credit),
    .credit_error(credit_error)
  );

  // congestion feed
  turret_cong u_cong (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .count(credit_count),
    .down_depth(down_depth),
    .depth_load(depth_load),
    .rc_cong(rc_cong),
    .cg_level(cg_level),
    .cg_remote(cg_remote)
  );

  // crossbar
  turret_xbar u_xbar (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .grant_valid(grant_valid),
    .grant_port(grant_port),
    .grant_ovc(grant_ovc),
    .grant_switch_port(grant_switch_port),
    .xd_flit(xd_flit),
    .xo_valid(xo_valid),
    .xo_vc(xo_vc),
    .xo_port(xo_port),
    .xo_flit(xo_flit)
  );

  // register file
  turret_axi_slave u_axi_slave (
    .axi_clk(axi_clk),
    .axi_reset(axi_reset),
    .scan_en(scan_en),
    .core_in_reset(core_in_reset),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awaddr(s_axi_awaddr[11:2]),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr[11:2]),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .core_request(core_request),
    .core_write(core_write),
    .core_address(core_address),
    .core_wdata(core_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata)
  );

  turret_core_regs u_core_regs (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .core_request(core_request),
    .core_write(core_write),
    .core_address(core_address),
    .core_wdata(core_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata),
    .down_depth(down_depth),
    .depth_load(depth_load),
    .credit_error(credit_error),
    .xo_valid(xo_valid)
  );

endmodule
