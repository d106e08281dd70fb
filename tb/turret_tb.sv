// Self-checking top-level testbench of TURRET-RIP
module turret_tb;
  import turret_ref_pkg::*;

  localparam int DEPTH = turret_pkg::FIFO_DEPTH;
  localparam int WATCHDOG_CYCLES = 150000;
  localparam logic [5:0] MY_GROUP = 6'd3;
  localparam logic [3:0] MY_ROUTER = 4'd2;

  typedef struct {
    logic [5:0] dst_group;
    logic [3:0] dst_router;
    logic [5:0] dst_port;
    bit divert;
    logic [5:0] int_group;
    bit no_divert;
    int level;
  } dest_t;

  // DUT ports
  logic clk = 0;
  logic rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;
  logic lk_valid[PORTS] = '{default: 0};
  logic [2:0] lk_vc[PORTS] = '{default: '0};
  logic [127:0] lk_flit[PORTS] = '{default: '0};
  logic lk_cr_valid[PORTS];
  logic [2:0] lk_cr_vc[PORTS];
  logic xo_valid[OUTPUTS];
  logic [2:0] xo_vc[OUTPUTS];
  logic [2:0] xo_port[OUTPUTS];
  logic [127:0] xo_flit[OUTPUTS];
  logic xo_cr_valid[OUTPUTS] = '{default: 0};
  logic [2:0] xo_cr_vc[OUTPUTS] = '{default: '0};
  logic [63:0] rc_cong = '0;
  logic s_axi_aclken;
  logic s_axi_aresetn = 0;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1;

  turret_rip dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lk0_valid(lk_valid[0]),
    .lk0_vc(lk_vc[0]),
    .lk0_flit(lk_flit[0]),
    .lk0_cr_valid(lk_cr_valid[0]),
    .lk0_cr_vc(lk_cr_vc[0]),
    .lk1_valid(lk_valid[1]),
    .lk1_vc(lk_vc[1]),
    .lk1_flit(lk_flit[1]),
    .lk1_cr_valid(lk_cr_valid[1]),
    .lk1_cr_vc(lk_cr_vc[1]),
    .lk2_valid(lk_valid[2]),
    .lk2_vc(lk_vc[2]),
    .lk2_flit(lk_flit[2]),
    .lk2_cr_valid(lk_cr_valid[2]),
    .lk2_cr_vc(lk_cr_vc[2]),
    .lk3_valid(lk_valid[3]),
    .lk3_vc(lk_vc[3]),
    .lk3_flit(lk_flit[3]),
    .lk3_cr_valid(lk_cr_valid[3]),
    .lk3_cr_vc(lk_cr_vc[3]),
    .lk4_valid(lk_valid[4]),
    .lk4_vc(lk_vc[4]),
    .lk4_flit(lk_flit[4]),
    .lk4_cr_valid(lk_cr_valid[4]),
    .lk4_cr_vc(lk_cr_vc[4]),
    .lk5_valid(lk_valid[5]),
    .lk5_vc(lk_vc[5]),
    .lk5_flit(lk_flit[5]),
    .lk5_cr_valid(lk_cr_valid[5]),
    .lk5_cr_vc(lk_cr_vc[5]),
    .lk6_valid(lk_valid[6]),
    .lk6_vc(lk_vc[6]),
    .lk6_flit(lk_flit[6]),
    .lk6_cr_valid(lk_cr_valid[6]),
    .lk6_cr_vc(lk_cr_vc[6]),
    .lk7_valid(lk_valid[7]),
    .lk7_vc(lk_vc[7]),
    .lk7_flit(lk_flit[7]),
    .lk7_cr_valid(lk_cr_valid[7]),
    .lk7_cr_vc(lk_cr_vc[7]),
    .xo0_valid(xo_valid[0]),
    .xo0_vc(xo_vc[0]),
    .xo0_port(xo_port[0]),
    .xo0_flit(xo_flit[0]),
    .xo0_cr_valid(xo_cr_valid[0]),
    .xo0_cr_vc(xo_cr_vc[0]),
    .xo1_valid(xo_valid[1]),
    .xo1_vc(xo_vc[1]),
    .xo1_port(xo_port[1]),
    .xo1_flit(xo_flit[1]),
    .xo1_cr_valid(xo_cr_valid[1]),
    .xo1_cr_vc(xo_cr_vc[1]),
    .xo2_valid(xo_valid[2]),
    .xo2_vc(xo_vc[2]),
    .xo2_port(xo_port[2]),
    .xo2_flit(xo_flit[2]),
    .xo2_cr_valid(xo_cr_valid[2]),
    .xo2_cr_vc(xo_cr_vc[2]),
    .xo3_valid(xo_valid[3]),
    .xo3_vc(xo_vc[3]),
    .xo3_port(xo_port[3]),
    .xo3_flit(xo_flit[3]),
    .xo3_cr_valid(xo_cr_valid[3]),
    .xo3_cr_vc(xo_cr_vc[3]),
    .xo4_valid(xo_valid[4]),
    .xo4_vc(xo_vc[4]),
    .xo4_port(xo_port[4]),
    .xo4_flit(xo_flit[4]),
    .xo4_cr_valid(xo_cr_valid[4]),
    .xo4_cr_vc(xo_cr_vc[4]),
    .xo5_valid(xo_valid[5]),
    .xo5_vc(xo_vc[5]),
    .xo5_port(xo_port[5]),
    .xo5_flit(xo_flit[5]),
    .xo5_cr_valid(xo_cr_valid[5]),
    .xo5_cr_vc(xo_cr_vc[5]),
    .xo6_valid(xo_valid[6]),
    .xo6_vc(xo_vc[6]),
    .xo6_port(xo_port[6]),
    .xo6_flit(xo_flit[6]),
    .xo6_cr_valid(xo_cr_valid[6]),
    .xo6_cr_vc(xo_cr_vc[6]),
    .xo7_valid(xo_valid[7]),
    .xo7_vc(xo_vc[7]),
    .xo7_port(xo_port[7]),
    .xo7_flit(xo_flit[7]),
    .xo7_cr_valid(xo_cr_valid[7]),
    .xo7_cr_vc(xo_cr_vc[7]),
    .rc_cong(rc_cong),
    .s_axi_aclken(s_axi_aclken),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready)
  );

  // Bench state
  real period_ns;
  string test_name;
  int seed;
  int cycle;
  event stepped;
  turret_model model;
  turret_rng rng;

  // core reset windows: link credits are ignored up to two cycles after rst_n falls and crossbar outputs
  // up to one, and both must be quiet from then until two cycles after it rises
  int reset_low_step;
  int reset_high_step;

  // divider phase
  logic aclken_last;
  int aclken_low_run;
  bit aclken_now;
  bit axi_change_now;

  // MACs
  int mac_credit[PORTS * VCS];
  int credits_seen[PORTS * VCS];
  turret_packet mac_queue[PORTS * VCS][$];
  int mac_next[PORTS * VCS];
  int mac_pointer[PORTS];
  int mac_rate[PORTS];
  int mac_policy[PORTS];
  int mac_pause_at[PORTS * VCS];
  bit steer[PORTS];
  bit enable_issued[PORTS];
  turret_packet rogue[PORTS];
  bit gen_on;
  dest_t gen_dest[PORTS * VCS][$];
  int gen_min_len[PORTS * VCS];
  int gen_max_len[PORTS * VCS];
  int gen_budget[PORTS * VCS];

  // MAC policies: among the VCs that hold a credit and a flit, the next from the pointer,
  // the lowest, or one at random. A VC whose front packet's next flit is at mac_pause_at sends
  // nothing (-1: no pause).
  localparam int MAC_ROUND_ROBIN = 0;
  localparam int MAC_LOWEST = 1;
  localparam int MAC_RANDOM = 2;

  // wait of every flit from its lk_valid, held to wait_bound while it is above 0, except stuck_packet
  int wait_bound;
  turret_packet stuck_packet;

  // packets made while keep_made is set, with the output and output VC that each source must reach
  bit keep_made;
  turret_packet made[$];
  int expect_out[PORTS * VCS];
  int expect_ovc[PORTS * VCS];

  // downstream receivers
  int rx_occupancy[OUTPUTS * VCS];
  int rx_due[OUTPUTS][$];
  int rx_vc[OUTPUTS][$];
  bit rx_hold[OUTPUTS * VCS];
  int rx_delay[OUTPUTS];

  // slow output VCs: a slot with a period above 0 returns one credit every period cycles while it
  // holds any, the first one period cycles after a flit reaches it empty
  int rx_period[OUTPUTS * VCS];
  int rx_next_return[OUTPUTS * VCS];
  int rx_jitter;
  int extra_credit[OUTPUTS];
  bit have_last[OUTPUTS];
  logic [2:0] last_vc[OUTPUTS];
  logic [2:0] last_port[OUTPUTS];
  logic [127:0] last_flit[OUTPUTS];
  bit xo_quiet[OUTPUTS];

  // AXI master
  turret_axi_op axi_queue[$];
  turret_axi_op axi_cur;
  int axi_reset_edges;
  bit axi_after_reset;
  bit axi_raw;
  bit raw_taken;
  bit raw_response;

  // response backpressure: the master holds s_axi_bready and s_axi_rready low for this many
  // axi_clk edges of each response (0: always ready)
  int response_hold;
  int b_held;
  int r_held;
  int held_edges;
  logic [1:0] held_bresp;
  logic [1:0] held_rresp;
  logic [31:0] held_rdata;

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Cycle loop: every input changes and every output is sampled at the falling edge
  initial begin
    forever begin
      @(negedge clk);
      cycle++;
      if (model != null) begin
        model.cycle = cycle;
        bench_step();
      end
      -> stepped;
    end
  end

  function automatic int judge_mode();
    if (cycle <= reset_low_step + 2) return 0;
    if (reset_high_step < 0 || cycle <= reset_high_step + 2) return 1;
    return 2;
  endfunction

  // Crossbar outputs settle one cycle ahead of the link credits, from the third cycle of rst_n low
  function automatic int output_mode();
    if (cycle == reset_low_step + 2) return 1;
    return judge_mode();
  endfunction

  function automatic void bench_step();
    int mode;
    mode = judge_mode();
    if (model.core_in_reset && reset_high_step >= 0 && cycle > reset_high_step + 2) model.core_in_reset = 0;
    clock_step();
    outputs_step(output_mode());
    if (mode == 2) wait_step();
    macs_step(mode);
    axi_step();
  endfunction

  // Oldest flit that is in the DUT and not yet out, from its lk_valid
  function automatic int oldest_wait(output turret_packet oldest);
    turret_packet packet;
    int age;
    int longest;
    longest = 0;
    oldest = null;
    foreach (model.source[s]) begin
      if (model.source[s].size() == 0) continue;
      packet = model.source[s][0];
      if (packet.seen >= packet.sent || packet == stuck_packet) continue;
      age = cycle - packet.link_cycle[packet.seen];
      if (age > longest) begin
        longest = age;
        oldest = packet;
      end
    end
    return longest;
  endfunction

  function automatic void wait_step();
    turret_packet packet;
    if (wait_bound <= 0) return;
    foreach (model.source[s]) begin
      if (model.source[s].size() == 0) continue;
      packet = model.source[s][0];
      if (packet.late || packet.seen >= packet.sent || packet == stuck_packet) continue;
      if (cycle - packet.link_cycle[packet.seen] > wait_bound) begin
        packet.late = 1;
        model.fail($sformatf("packet %0d from port %0d VC %0d: flit %0d of %0d still waiting %0d cycles after its lk_valid, bound %0d",
                             packet.id, packet.port, packet.vc, packet.seen, packet.flits.size(),
                             cycle - packet.link_cycle[packet.seen], wait_bound));
      end
    end
  endfunction

  // The divider may lengthen an axi_clk period at a core reset but never shorten it
  function automatic void clock_step();
    axi_change_now = aclken_now;
    aclken_now = 0;
    if (cycle < 3) return;
    aclken_now = s_axi_aclken;
    if (cycle == 3) begin
      aclken_last = s_axi_aclken;
      return;
    end
    if (s_axi_aclken) begin
      if (aclken_last) model.fail("s_axi_aclken high in two cycles running, an axi_clk period of 1 ns");
      aclken_low_run = 0;
    end else begin
      aclken_low_run++;
      if (aclken_low_run > 2) model.fail($sformatf("s_axi_aclken low for %0d cycles", aclken_low_run));
    end
    aclken_last = s_axi_aclken;
  endfunction

  // Crossbar outputs and downstream receivers
  function automatic void outputs_step(int mode);
    int slot;
    for (int j = 0; j < OUTPUTS; j++) begin
      // reset values hold until the first flit after rst_n
      if (mode != 0 && xo_quiet[j]) begin
        if (xo_valid[j] && mode == 2) xo_quiet[j] = 0;
        else if (xo_vc[j] !== 3'd0 || xo_port[j] !== 3'd0)
          model.fail($sformatf("output %0d: xo%0d_vc %0d and xo%0d_port %0d after rst_n, expected 0 until the first flit", j,
                               j, xo_vc[j], j, xo_port[j]));
      end

      if (xo_valid[j]) begin
        if (mode == 1) begin
          model.fail($sformatf("flit on output %0d during core reset", j));
        end else if (mode == 2) begin
          slot = j * VCS + int'(xo_vc[j]);
          if (rx_occupancy[slot] >= int'(model.down_depth))
            model.fail($sformatf("output %0d VC %0d: flit with no downstream credit (%0d held, depth %0d)", j,
                                 xo_vc[j], rx_occupancy[slot], model.down_depth));
          if (rx_occupancy[slot] == 0) rx_next_return[slot] = cycle + rx_period[slot];
          rx_occupancy[slot]++;
          rx_due[j].push_back(cycle + 2 + rx_delay[j] + (rx_jitter > 0 ? rng.below(rx_jitter + 1) : 0));
          rx_vc[j].push_back(int'(xo_vc[j]));
          model.observe(j, xo_vc[j], xo_port[j], xo_flit[j]);
          have_last[j] = 1;
          last_vc[j] = xo_vc[j];
          last_port[j] = xo_port[j];
          last_flit[j] = xo_flit[j];
        end
      end else if (mode == 2 && have_last[j]) begin
        if (xo_vc[j] != last_vc[j] || xo_port[j] != last_port[j] || xo_flit[j] != last_flit[j])
          model.fail($sformatf("output %0d: VC, port or flit changed while xo%0d_valid is low", j, j));
      end

      xo_cr_valid[j] = 0;
      if (!rst_n) continue;
      if (extra_credit[j] >= 0) begin
        xo_cr_valid[j] = 1;
        xo_cr_vc[j] = 3'(extra_credit[j]);
        extra_credit[j] = -1;
        continue;
      end
      foreach (rx_due[j][k]) begin
        slot = j * VCS + rx_vc[j][k];
        if (rx_due[j][k] <= cycle && !rx_hold[slot] && rx_next_return[slot] <= cycle) begin
          xo_cr_valid[j] = 1;
          xo_cr_vc[j] = 3'(rx_vc[j][k]);
          rx_occupancy[slot]--;
          rx_next_return[slot] = cycle + rx_period[slot];
          rx_due[j].delete(k);
          rx_vc[j].delete(k);
          break;
        end
      end
    end
  endfunction

  // MACs: a flit on a VC only against a credit, credits taken in the cycle after they are seen
  function automatic turret_packet make_packet(int p, int v, dest_t d, int length);
    turret_packet packet;
    logic [127:0] flit;
    packet = new(model.next_id++, p, v);
    packet.flits.push_back(make_head(length == 1 ? 2'b11 : 2'b01, d.dst_group, d.dst_router, d.dst_port, d.divert,
                                     d.int_group, rng.wide()));
    for (int k = 1; k < length; k++) begin
      flit = rng.wide();
      flit[127:126] = k == length - 1 ? 2'b10 : 2'b00;
      packet.flits.push_back(flit);
    end
    packet.no_divert = d.no_divert;
    packet.divert_level = d.level;
    if (keep_made) made.push_back(packet);
    return packet;
  endfunction

  function automatic int mac_choice(int p);
    int ready[$];
    int v;
    int pv;
    for (int k = 0; k < VCS; k++) begin
      v = mac_policy[p] == MAC_ROUND_ROBIN ? (mac_pointer[p] + k) % VCS : k;
      pv = p * VCS + v;
      if (mac_credit[pv] > 0 && mac_queue[pv].size() > 0 && mac_next[pv] != mac_pause_at[pv]) ready.push_back(v);
    end
    if (ready.size() == 0) return -1;
    if (mac_policy[p] == MAC_RANDOM) return ready[rng.below(ready.size())];
    return ready[0];
  endfunction

  function automatic void macs_step(int mode);
    int pv;
    int v;
    int length;
    turret_packet packet;
    for (int p = 0; p < PORTS; p++) begin
      lk_valid[p] = 0;
      if (rst_n) begin
        if (gen_on) begin
          for (int vc = 0; vc < VCS; vc++) begin
            pv = p * VCS + vc;
            if (gen_dest[pv].size() == 0 || gen_budget[pv] == 0 || mac_queue[pv].size() >= 2) continue;
            length = gen_min_len[pv] + rng.below(gen_max_len[pv] - gen_min_len[pv] + 1);
            mac_queue[pv].push_back(make_packet(p, vc, gen_dest[pv][rng.below(gen_dest[pv].size())], length));
            if (gen_budget[pv] > 0) gen_budget[pv]--;
          end
        end

        if (rogue[p] != null) begin
          lk_valid[p] = 1;
          lk_vc[p] = 3'(rogue[p].vc);
          lk_flit[p] = rogue[p].flits[0];
          model.ports[p].drop_full++;
          rogue[p] = null;
        end else if (mac_rate[p] >= 100 || rng.chance(mac_rate[p])) begin
          v = mac_choice(p);
          if (v >= 0) begin
            pv = p * VCS + v;
            packet = mac_queue[pv][0];
            if (steer[p] && mac_next[pv] == 0) steer_head(packet);
            lk_valid[p] = 1;
            lk_vc[p] = 3'(v);
            lk_flit[p] = packet.flits[mac_next[pv]];
            model.flit_sent(packet, mac_next[pv], cycle);
            mac_credit[pv]--;
            mac_next[pv]++;
            if (mac_next[pv] == packet.flits.size()) begin
              void'(mac_queue[pv].pop_front());
              mac_next[pv] = 0;
            end
            mac_pointer[p] = (v + 1) % VCS;
          end
        end
      end

      if (lk_cr_valid[p]) begin
        if (mode == 1) begin
          model.fail($sformatf("port %0d: link credit during core reset", p));
        end else if (mode == 2) begin
          pv = p * VCS + int'(lk_cr_vc[p]);
          if (!enable_issued[p]) model.fail($sformatf("port %0d VC %0d: link credit before the port was enabled", p,
                                                      lk_cr_vc[p]));
          mac_credit[pv]++;
          credits_seen[pv]++;
          if (mac_credit[pv] > DEPTH)
            model.fail($sformatf("port %0d VC %0d: MAC holds %0d credits for a FIFO of %0d", p, lk_cr_vc[p],
                                 mac_credit[pv], DEPTH));
        end
      end
    end
  endfunction

  // AXI master: samples at the end of a cycle with s_axi_aclken high and changes only after it
  function automatic void axi_drive();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    if (!s_axi_aresetn) return;
    if (axi_cur == null) return;
    if (axi_cur.do_write && !axi_cur.w_accepted) begin
      s_axi_awvalid = 1;
      s_axi_wvalid = 1;
      s_axi_awaddr = axi_cur.waddr;
      s_axi_wdata = axi_cur.wdata;
      s_axi_wstrb = axi_cur.wstrb;
    end
    if (axi_cur.do_read && !axi_cur.r_accepted) begin
      s_axi_arvalid = 1;
      s_axi_araddr = axi_cur.raddr;
    end
  endfunction

  function automatic void axi_start(turret_axi_op op);
    axi_cur = op;
    op.presented = 1;
    op.t_present = cycle;
    axi_drive();
  endfunction

  function automatic bit axi_open();
    if (axi_cur == null) return 0;
    return !axi_cur.done();
  endfunction

  function automatic bit write_waiting();
    if (axi_cur == null) return 0;
    return axi_cur.w_accepted && !axi_cur.b_done;
  endfunction

  function automatic bit read_waiting();
    if (axi_cur == null) return 0;
    return axi_cur.r_accepted && !axi_cur.r_done;
  endfunction

  function automatic void axi_edge();
    bit quiet_needed;
    quiet_needed = 0;
    if (!s_axi_aresetn) begin
      axi_reset_edges++;
      quiet_needed = axi_reset_edges >= 2;
    end else if (axi_after_reset) begin
      quiet_needed = 1;
      axi_after_reset = 0;
    end
    if (quiet_needed && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
      model.fail("AXI slave ready or responding during s_axi_aresetn or the axi_clk cycle after it");
    if (!s_axi_aresetn) return;

    if (s_axi_awready != s_axi_wready) model.fail("s_axi_awready and s_axi_wready differ");

    // channels driven by hand
    if (axi_raw) begin
      if (s_axi_awready && s_axi_awvalid && s_axi_wvalid) raw_taken = 1;
      if (s_axi_bvalid) begin
        raw_response = 1;
        if (s_axi_bresp != RESP_OKAY) model.fail($sformatf("write driven by hand: response %0d", s_axi_bresp));
      end
      if (s_axi_arready || s_axi_rvalid) model.fail("read channel active with no read presented");
      return;
    end

    // one transfer at a time: nothing new is taken while a response is outstanding
    if ((s_axi_awready || s_axi_arready) && (write_waiting() || read_waiting()))
      model.fail("AXI slave ready for a new request while a response is outstanding");

    // A response held off by s_axi_bready or s_axi_rready low must stay valid and unchanged.
    if (b_held > 0 && !s_axi_bvalid) model.fail("s_axi_bvalid dropped before s_axi_bready was high");
    if (b_held > 0 && s_axi_bvalid && s_axi_bresp != held_bresp)
      model.fail($sformatf("s_axi_bresp changed from %0d to %0d while s_axi_bready was low", held_bresp, s_axi_bresp));
    if (r_held > 0 && !s_axi_rvalid) model.fail("s_axi_rvalid dropped before s_axi_rready was high");
    if (r_held > 0 && s_axi_rvalid && (s_axi_rresp != held_rresp || s_axi_rdata != held_rdata))
      model.fail($sformatf("read response changed from %0d 0x%h to %0d 0x%h while s_axi_rready was low", held_rresp,
                           held_rdata, s_axi_rresp, s_axi_rdata));
    if (!s_axi_bvalid) b_held = 0;
    if (!s_axi_rvalid) r_held = 0;

    // responses first: one cannot come in the cycle that takes its request
    if (s_axi_bvalid) begin
      if (!write_waiting()) begin
        model.fail("write response with no write outstanding");
      end else if (!s_axi_bready) begin
        held_bresp = s_axi_bresp;
        b_held++;
        held_edges++;
      end else begin
        axi_cur.b_done = 1;
        axi_cur.bresp = s_axi_bresp;
        axi_cur.t_b = cycle;
        b_held = 0;
      end
    end
    if (s_axi_rvalid) begin
      if (!read_waiting()) begin
        model.fail("read response with no read outstanding");
      end else if (!s_axi_rready) begin
        held_rresp = s_axi_rresp;
        held_rdata = s_axi_rdata;
        r_held++;
        held_edges++;
      end else begin
        axi_cur.r_done = 1;
        axi_cur.rresp = s_axi_rresp;
        axi_cur.rdata = s_axi_rdata;
        axi_cur.t_r = cycle;
        r_held = 0;
      end
    end

    if (axi_cur == null) return;
    if (s_axi_awvalid && s_axi_wvalid && s_axi_awready && s_axi_wready) begin
      axi_cur.w_accepted = 1;
      axi_cur.t_waccept = cycle;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      if (axi_cur.do_write && !axi_cur.w_accepted) model.fail("read taken before a write that was pending with it");
      axi_cur.r_accepted = 1;
      axi_cur.t_raccept = cycle;
    end
  endfunction

  function automatic void axi_step();
    if (axi_open() && cycle - axi_cur.t_present > 400) begin
      model.fail($sformatf("AXI access to 0x%h / 0x%h not answered within 400 cycles", axi_cur.waddr,
                           axi_cur.raddr));
      axi_cur.lost = 1;
    end
    if (aclken_now) axi_edge();
    if (axi_change_now && !axi_raw) begin
      s_axi_bready = response_hold == 0 || b_held >= response_hold;
      s_axi_rready = response_hold == 0 || r_held >= response_hold;
      if (!axi_open()) axi_cur = null;
      if (axi_cur != null) axi_drive();
      else if (axi_queue.size() > 0 && s_axi_aresetn) axi_start(axi_queue.pop_front());
      else axi_drive();
    end
  endfunction

  // Waiting

  task automatic wait_cycles(int count);
    repeat (count) @(stepped);
  endtask

  task automatic wait_change_step();
    do @(stepped); while (!axi_change_now);
  endtask

  // Resets. The MACs and downstream receivers are reset in the same cycle as the core.

  function automatic void peers_reset();
    foreach (mac_queue[pv]) begin
      mac_queue[pv].delete();
      mac_next[pv] = 0;
      mac_pause_at[pv] = -1;
      mac_credit[pv] = 0;
      credits_seen[pv] = 0;
    end
    foreach (enable_issued[p]) begin
      enable_issued[p] = 0;
      rogue[p] = null;
    end
    foreach (rx_occupancy[s]) begin
      rx_occupancy[s] = 0;
      rx_hold[s] = 0;
      rx_period[s] = 0;
      rx_next_return[s] = 0;
    end
    foreach (rx_due[j]) begin
      rx_due[j].delete();
      rx_vc[j].delete();
      extra_credit[j] = -1;
      have_last[j] = 0;
      xo_quiet[j] = 1;
    end
  endfunction

  function automatic void core_reset_begin();
    rst_n = 0;
    reset_low_step = cycle;
    reset_high_step = -1;
    peers_reset();
    model.core_reset();
    model.core_in_reset = 1;
  endfunction

  function automatic void core_reset_end();
    rst_n = 1;
    reset_high_step = cycle;
  endfunction

  function automatic void axi_reset_begin();
    s_axi_aresetn = 0;
    axi_reset_edges = 0;
    if (axi_cur != null) axi_cur.lost = 1;
    axi_cur = null;
    b_held = 0;
    r_held = 0;
    axi_drive();
  endfunction

  function automatic void axi_reset_end();
    s_axi_aresetn = 1;
    axi_after_reset = 1;
    model.axi_reset();
  endfunction

  // rst_n for core_length cycles from now and s_axi_aresetn for axi_length axi_clk cycles from the next
  // change step (0: that reset is not applied). first_axi is presented in the first axi_clk cycle after
  // s_axi_aresetn ends, first_core in the first one after rst_n ends.
  task automatic reset_pulse(int core_length, int axi_length, turret_axi_op first_axi, turret_axi_op first_core);
    int start;
    int edges;
    int axi_state;
    bit core_busy;
    start = cycle;
    edges = 0;
    axi_state = axi_length > 0 ? 1 : 0;
    core_busy = core_length > 0;
    if (core_busy) core_reset_begin();
    forever begin
      if (axi_state == 1 && axi_change_now) begin
        axi_reset_begin();
        axi_state = 2;
        if (aclken_now) edges++;
      end else if (axi_state == 2) begin
        if (edges >= axi_length && axi_change_now) begin
          axi_reset_end();
          axi_state = 0;
          if (first_axi != null) axi_start(first_axi);
        end else if (aclken_now) begin
          edges++;
        end
      end
      if (core_busy && cycle - start >= core_length) begin
        core_reset_end();
        core_busy = 0;
        if (first_core != null) begin
          if (axi_open() || !axi_change_now || axi_state != 0) axi_queue.push_back(first_core);
          else axi_start(first_core);
        end
      end
      if (axi_state == 0 && !core_busy) break;
      @(stepped);
    end
  endtask

  // Power-up: both resets from time zero; the divider phase is known from the first core reset cycle
  task automatic power_up(int core_length);
    int edges;
    reset_low_step = 0;
    reset_high_step = -1;
    model.core_in_reset = 1;
    edges = 0;
    while (cycle < core_length || edges < 2 || !axi_change_now) begin
      @(stepped);
      if (cycle >= core_length && rst_n == 0) core_reset_end();
      if (cycle > 3 && aclken_now) edges++;
    end
    if (rst_n == 0) core_reset_end();
    axi_reset_end();
    axi_after_reset = 1;
    wait_cycles(4);
  endtask

  // Register access

  task automatic axi_wait(turret_axi_op op);
    while (!op.done()) @(stepped);
  endtask

  function automatic turret_axi_op write_op(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    turret_axi_op op;
    op = new();
    op.do_write = 1;
    op.waddr = addr;
    op.wdata = data;
    op.wstrb = strb;
    return op;
  endfunction

  function automatic turret_axi_op read_op(logic [11:0] addr);
    turret_axi_op op;
    op = new();
    op.do_read = 1;
    op.raddr = addr;
    return op;
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    turret_axi_op op;
    logic [1:0] expected;
    expected = model.write_response(addr, strb);
    op = write_op(addr, data, strb);
    if (expected == RESP_OKAY) model.write(addr, data);
    axi_queue.push_back(op);
    axi_wait(op);
    if (op.lost) model.fail($sformatf("write to 0x%h lost", addr));
    else if (op.bresp != expected)
      model.fail($sformatf("write to 0x%h: response %0d, expected %0d", addr, op.bresp, expected));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    turret_axi_op op;
    op = read_op(addr);
    axi_queue.push_back(op);
    axi_wait(op);
    if (op.lost) model.fail($sformatf("read of 0x%h lost", addr));
    data = op.rdata;
    resp = op.rresp;
  endtask

  function automatic void check_read(logic [11:0] addr, logic [31:0] data, logic [1:0] resp);
    logic [31:0] expected;
    logic [1:0] expected_resp;
    bit known;
    expected = model.read(addr, known);
    expected_resp = model.core_in_reset && model.core_address(addr) ? RESP_SLVERR : RESP_OKAY;
    if (resp != expected_resp)
      model.fail($sformatf("read of 0x%h: response %0d, expected %0d", addr, resp, expected_resp));
    else if (resp == RESP_SLVERR && data != 0)
      model.fail($sformatf("read of 0x%h answered SLVERR with data 0x%h", addr, data));
    else if (resp == RESP_OKAY && known && data !== expected)
      model.fail($sformatf("read of 0x%h: 0x%h, expected 0x%h", addr, data, expected));
  endfunction

  task automatic reg_check(logic [11:0] addr);
    logic [31:0] data;
    logic [1:0] resp;
    reg_read(addr, data, resp);
    check_read(addr, data, resp);
  endtask

  task automatic port_check(int p, logic [11:0] addr);
    if (model.cfg_read_port != 3'(p)) reg_write(ADDR_CFG_READ_PORT, p);
    reg_check(addr);
  endtask

  // Configuration

  function automatic logic [31:0] group_word(bit valid, logic [5:0] switch_port, logic [3:0] router);
    return {valid, 17'b0, switch_port, 4'b0, router};
  endfunction

  function automatic logic [31:0] router_word(bit valid, logic [5:0] switch_port);
    return {valid, 17'b0, switch_port, 8'b0};
  endfunction

  function automatic logic [31:0] cfg_word(logic [5:0] group, logic [3:0] router, logic [3:0] bias);
    return {12'b0, bias, 4'b0, router, 2'b0, group};
  endfunction

  // Standard tables: group g leaves on output g mod 8; groups 13, 29, 45 and 61 sit behind a global link
  function automatic logic [5:0] std_group_port(int g);
    return {3'(g % 8), 3'((g / 8) % 8)};
  endfunction

  function automatic logic [3:0] std_group_router(int g);
    return 4'((g * 5 + 1) % 16);
  endfunction

  function automatic logic [5:0] std_router_port(int r);
    return {3'((r + 3) % 8), 3'(r % 8)};
  endfunction

  task automatic std_config(logic [3:0] bias, int valid_groups = 64);
    reg_write(ADDR_PORT_CFG, cfg_word(MY_GROUP, MY_ROUTER, bias));
    for (int g = 0; g < 64; g++)
      if (g < valid_groups) reg_write(ADDR_GROUP_TABLE + 12'(4 * g), group_word(1, std_group_port(g), std_group_router(g)));
    for (int r = 0; r < 16; r++) reg_write(ADDR_ROUTER_TABLE + 12'(4 * r), router_word(1, std_router_port(r)));
  endtask

  task automatic seed_ports();
    for (int p = 0; p < PORTS; p++) begin
      reg_write(ADDR_CFG_PORT_MASK, 1 << p);
      reg_write(ADDR_LFSR_SEED, 32'(16'h1357 + 16'h2111 * p));
    end
    reg_write(ADDR_CFG_PORT_MASK, 8'hFF);
  endtask

  // Enable ports and wait for their initial credits
  task automatic enable_ports(logic [7:0] mask);
    int start;
    bit full;
    for (int p = 0; p < PORTS; p++) if (mask[p]) enable_issued[p] = 1;
    reg_write(ADDR_PORT_ENABLE, mask);
    start = cycle;
    do begin
      @(stepped);
      full = 1;
      for (int p = 0; p < PORTS; p++)
        for (int v = 0; v < VCS; v++)
          if (mask[p] && credits_seen[p * VCS + v] < DEPTH) full = 0;
    end while (!full && cycle - start < 200);
    if (!full) model.fail("initial link credits incomplete 200 cycles after PORT_ENABLE");
  endtask

  // Traffic

  function automatic dest_t dest(logic [5:0] dst_group, logic [3:0] dst_router, logic [5:0] dst_port,
                                 bit divert = 0, logic [5:0] int_group = 0);
    dest_t d;
    d.dst_group = dst_group;
    d.dst_router = dst_router;
    d.dst_port = dst_port;
    d.divert = divert;
    d.int_group = int_group;
    d.no_divert = 0;
    d.level = -1;
    return d;
  endfunction

  // A packet to this router's switch port, which never diverts
  function automatic dest_t dest_local(logic [5:0] switch_port);
    return dest(MY_GROUP, MY_ROUTER, switch_port);
  endfunction

  function automatic void traffic(int p, int v, dest_t d, int min_len, int max_len, int budget = -1);
    int pv;
    pv = p * VCS + v;
    gen_dest[pv].push_back(d);
    gen_min_len[pv] = min_len;
    gen_max_len[pv] = max_len;
    gen_budget[pv] = budget;
  endfunction

  function automatic void traffic_clear();
    foreach (gen_dest[pv]) gen_dest[pv].delete();
  endfunction

  function automatic void send(int p, int v, dest_t d, int length);
    mac_queue[p * VCS + v].push_back(make_packet(p, v, d, length));
  endfunction

  function automatic turret_packet send_tracked(int p, int v, dest_t d, int length);
    turret_packet packet;
    packet = make_packet(p, v, d, length);
    mac_queue[p * VCS + v].push_back(packet);
    return packet;
  endfunction

  // Random destinations over the standard tables: home_percent of the packets go to the port's own
  // output (p + 1) mod 8, hot_percent to output 0, the rest anywhere
  function automatic dest_t random_dest(int p, int v, int home_percent, int hot_percent);
    logic [5:0] group;
    int kind;
    kind = rng.below(100);
    group = 6'(rng.below(60));
    if (group == MY_GROUP) group = 6'd11;
    if (kind < home_percent) return dest(6'(8 * (1 + rng.below(6)) + (p + 1) % 8), 4'(rng.below(16)), 6'(rng.below(64)));
    kind -= home_percent;
    if (kind < hot_percent) return dest(6'(8 * rng.below(7)), 4'(rng.below(16)), 6'(rng.below(64)));
    kind = rng.below(100);
    if (v >= 4 && kind < 35)
      return dest(group, 4'(rng.below(16)), 6'(rng.below(64)), 1, rng.chance(30) ? MY_GROUP : 6'(rng.below(60)));
    if (kind < 60) return dest(group, 4'(rng.below(16)), 6'(rng.below(64)));
    if (kind < 80) return dest(MY_GROUP, 4'(rng.below(16)), 6'(rng.below(64)));
    return dest_local(6'(rng.below(64)));
  endfunction

  function automatic void random_traffic(logic [7:0] ports, int first_vc, int last_vc, int home_percent,
                                        int hot_percent, int max_len);
    for (int p = 0; p < PORTS; p++) begin
      if (!ports[p]) continue;
      for (int v = first_vc; v <= last_vc; v++)
        for (int k = 0; k < 16; k++) traffic(p, v, random_dest(p, v, home_percent, hot_percent), 1, max_len);
    end
  endfunction

  function automatic bit macs_empty();
    foreach (mac_queue[pv]) if (mac_queue[pv].size() > 0) return 0;
    foreach (rogue[p]) if (rogue[p] != null) return 0;
    return 1;
  endfunction

  function automatic bit receivers_empty();
    foreach (rx_due[j]) if (rx_due[j].size() > 0) return 0;
    return 1;
  endfunction

  // Stop traffic, release credits and check that every flit and credit came back
  task automatic drain(int limit = 4000);
    int start;
    gen_on = 0;
    traffic_clear();
    foreach (rx_hold[s]) begin
      rx_hold[s] = 0;
      rx_period[s] = 0;
      rx_next_return[s] = 0;
    end
    foreach (rx_delay[j]) rx_delay[j] = 0;
    rx_jitter = 0;
    start = cycle;
    while (!(macs_empty() && model.flits_in_flight() == 0 && receivers_empty()) && cycle - start < limit)
      @(stepped);
    wait_cycles(40);
    model.check_drained();
    for (int p = 0; p < PORTS; p++)
      for (int v = 0; v < VCS; v++) begin
        if (mac_queue[p * VCS + v].size() > 0)
          model.fail($sformatf("port %0d VC %0d: MAC still holds %0d packets, no credits came back", p, v,
                               mac_queue[p * VCS + v].size()));
        if (model.ports[p].enable && mac_credit[p * VCS + v] != DEPTH)
          model.fail($sformatf("port %0d VC %0d: MAC holds %0d credits after draining, expected %0d", p, v,
                               mac_credit[p * VCS + v], DEPTH));
      end
    foreach (rx_occupancy[s])
      if (rx_occupancy[s] != 0) model.fail($sformatf("output %0d VC %0d: %0d credits not returned", s / VCS, s % VCS,
                                                    rx_occupancy[s]));
  endtask

  // Counters and status of every port and output against the model, read while idle
  task automatic check_counters();
    reg_check(ADDR_PORT_ENABLE);
    reg_check(ADDR_CREDIT_ERR);
    reg_check(ADDR_DOWN_DEPTH);
    for (int j = 0; j < OUTPUTS; j++) reg_check(ADDR_XO_FLITS + 12'(4 * j));
    for (int p = 0; p < PORTS; p++) begin
      port_check(p, ADDR_RX_FLITS);
      reg_check(ADDR_DROP_FULL);
      reg_check(ADDR_DROP_ROUTE);
      reg_check(ADDR_DIVERTS);
      reg_check(ADDR_PORT_CTRL);
    end
  endtask

  task automatic basic_checks();
    reg_check(ADDR_ID);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_DOWN_DEPTH);
    reg_check(ADDR_CFG_PORT_MASK);
    reg_check(ADDR_PORT_ENABLE);
  endtask

  function automatic int flits_on(int j);
    return int'(model.xo_flits[j]);
  endfunction

  // Access in flight at a reset started d cycles after it was presented, n cycles being its unreset length
  function automatic void judge_in_flight(turret_axi_op op, int d, int n, logic [31:0] okay_data, string what);
    logic [1:0] resp;
    resp = op.do_read ? op.rresp : op.bresp;
    if (op.lost) begin
      model.fail($sformatf("%s with core reset %0d cycles in: no response", what, d));
      return;
    end
    if (d <= n - 4 && resp != RESP_SLVERR)
      model.fail($sformatf("%s with core reset %0d cycles in (response due after %0d): OKAY, expected SLVERR",
                           what, d, n));
    if (d >= n - 1 && resp != RESP_OKAY)
      model.fail($sformatf("%s answered at cycle %0d, core reset at %0d: response changed to %0d", what, n, d, resp));
    if (op.do_read && resp == RESP_SLVERR && op.rdata != 0)
      model.fail($sformatf("%s answered SLVERR with data 0x%h", what, op.rdata));
    if (op.do_read && resp == RESP_OKAY && op.rdata != okay_data)
      model.fail($sformatf("%s answered OKAY with 0x%h, expected 0x%h", what, op.rdata, okay_data));
  endfunction

  // Unreset length of an access presented at a change step, in cycles from presentation to response
  task automatic access_length(turret_axi_op op, output int length);
    wait_change_step();
    axi_queue.push_back(op);
    axi_wait(op);
    length = (op.do_read ? op.t_r : op.t_b) - op.t_present;
  endtask

  task automatic present_aligned(turret_axi_op op);
    wait_change_step();
    axi_queue.push_back(op);
    while (!op.presented) @(stepped);
  endtask

  task automatic wait_delivered(int limit = 200);
    int start;
    start = cycle;
    while (!(macs_empty() && model.flits_in_flight() == 0) && cycle - start < limit) @(stepped);
  endtask

  // ---------------------------------------------------------------------------------------------
  // workload: every port at full rate with random payloads, and most heads diverted. Output 7 is
  // held at the top congestion level by credits kept downstream, so a head of ports 0 to 6 whose
  // minimal output is 7 diverts whenever its candidate allows it. Each of these ports has a group
  // table of its own in which every candidate leads to one output, a permutation of outputs 0 to 6,
  // and port 7 sends minimal traffic to output 7, so no two ports meet at an output. Each port uses
  // input VCs 0 to 3 and no entry is a global link, so no two input VCs of a port share an output VC.

  localparam int HOT_OUTPUT = 7;
  localparam logic [5:0] HOT_GROUP = 6'd40;
  localparam logic [15:0] BLOCKED_ROUTERS = 16'h1842;
  localparam real LOAD_RATE_LEAST = 7.9 / 8.0;

  function automatic int load_output(int p);
    return p == HOT_OUTPUT ? HOT_OUTPUT : (3 * p + 2) % 7;
  endfunction

  function automatic logic [3:0] load_router(int g);
    return g % 16 == int'(MY_ROUTER) ? 4'(g % 16 + 1) : 4'(g % 16);
  endfunction

  // The head's candidate is known from the LFSR, so its destination is picked at the link: the hot
  // group where the candidate lets it divert, else a group that leads to the port's own output.
  function automatic void steer_head(turret_packet packet);
    turret_port_state state;
    logic [5:0] candidate;
    logic [5:0] group;
    state = model.ports[packet.port];
    candidate = model.next_candidate(packet.port);
    packet.no_divert = 0;
    packet.must_divert = 0;
    if (candidate != MY_GROUP && candidate != HOT_GROUP && state.gt_valid[candidate] &&
        rc_cong[4 * state.gt_router[candidate] +: 4] == 0) begin
      group = HOT_GROUP;
      packet.must_divert = 1;
    end else begin
      do group = 6'(rng.below(64)); while (group == MY_GROUP || group == HOT_GROUP);
      packet.no_divert = 1;
    end
    packet.flits[0][125:120] = group;
  endfunction

  // Remote congestion changes every 100 cycles and keeps a divert to a blocked router out of reach
  // even from a minimal output at level 15.
  function automatic void load_congestion();
    for (int r = 0; r < 16; r++) rc_cong[4 * r +: 4] = BLOCKED_ROUTERS[r] ? 4'(8 + rng.below(8)) : 4'd0;
  endfunction

  task automatic full_load(logic [7:0] active);
    dest_t d;
    int start_count[OUTPUTS];
    int total;
    int window;
    int diverted;
    real rate;
    string spread;
    power_up(16);
    basic_checks();

    // own group table of each diverting port, BIAS 0, downstream depth 7
    reg_write(ADDR_DOWN_DEPTH, 32'd7);
    for (int p = 0; p < PORTS; p++) begin
      reg_write(ADDR_CFG_PORT_MASK, 1 << p);
      reg_write(ADDR_PORT_CFG, cfg_word(MY_GROUP, MY_ROUTER, 4'd0));
      reg_write(ADDR_LFSR_SEED, 32'(16'h1357 + 16'h2111 * p));
      if (!active[p] || p == HOT_OUTPUT) continue;
      for (int g = 0; g < 64; g++)
        if (g != MY_GROUP)
          reg_write(ADDR_GROUP_TABLE + 12'(4 * g),
                    group_word(1, {3'(g == HOT_GROUP ? HOT_OUTPUT : load_output(p)), 3'(g % 8)}, load_router(g)));
    end
    reg_write(ADDR_CFG_PORT_MASK, 8'hFF);
    enable_ports(8'hFF);
    load_congestion();

    // 21 credits of output 7 kept downstream on its output VCs 4 to 6
    for (int v = 4; v < 7; v++) begin
      rx_hold[HOT_OUTPUT * VCS + v] = 1;
      for (int k = 0; k < 7; k++) send(HOT_OUTPUT, v, dest(MY_GROUP, MY_ROUTER, {3'(HOT_OUTPUT), 3'(k)}, 1, MY_GROUP), 1);
    end
    wait_delivered();

    for (int p = 0; p < PORTS; p++) begin
      if (!active[p]) continue;
      steer[p] = p != HOT_OUTPUT;
      for (int v = 0; v < 4; v++)
        for (int k = 0; k < 8; k++) begin
          if (p == HOT_OUTPUT) d = dest_local({3'(HOT_OUTPUT), 3'(k)});
          else d = dest(HOT_GROUP, 4'(rng.below(16)), 6'(rng.below(64)));
          traffic(p, v, d, 1, 6);
        end
    end
    gen_on = 1;
    wait_cycles(150);

    foreach (start_count[j]) start_count[j] = flits_on(j);
    diverted = model.diverted_heads;
    window = 3000;
    for (int k = 0; k < window / 100; k++) begin
      load_congestion();
      wait_cycles(100);
    end
    total = 0;
    spread = "";
    foreach (start_count[j]) begin
      total += flits_on(j) - start_count[j];
      spread = {spread, $sformatf(" %0d", flits_on(j) - start_count[j])};
    end
    diverted = model.diverted_heads - diverted;
    wait_cycles(300);

    // output 7 keeps its credits until every steered head is out
    gen_on = 0;
    wait_delivered(400);
    drain();
    foreach (steer[p]) steer[p] = 0;
    rc_cong = '0;
    check_counters();

    rate = real'(total) / real'(window);
    $display("%s: %0d flits in %0d cycles (outputs 0 to 7:%s), %0d heads diverted in that window, %0d of %0d heads in the run",
             test_name, total, window, spread, diverted, model.diverted_heads, model.heads_seen);
    $display("FIGURE %s_flits_per_cycle %0.3f", test_name, rate);
    if (rate < LOAD_RATE_LEAST * $countones(active))
      model.fail($sformatf("%0.3f flits per cycle from %0d ports at full rate, at least %0.3f expected", rate,
                           $countones(active), LOAD_RATE_LEAST * $countones(active)));
    if (diverted == 0) model.fail("no head diverted under full load");
  endtask

  task automatic test_workload();
    full_load(8'hFF);
  endtask

  // idle: configured and enabled, no traffic, then flits that wait for credits while their ports idle

  // Port p holds one flit for each of VCs 1 to 3 of output p, whose credits the receiver keeps, until
  // its clock stops. It then sends a flit on VC 0 to output p + 1, and one held credit comes back 2 to
  // 4 cycles after that flit's lk_valid. The port's clock runs in the cycle in which its registered
  // hint turns on, the last of these cycles only by the wake term of the flit being read, so the
  // waiting flit is visible 6 cycles after its credit, as on a busy port.
  localparam int CREDIT_LOOP_CYCLES = 6;

  task automatic wake_case();
    turret_packet waiting[PORTS][3];
    turret_packet probe;
    turret_packet held;
    int returned;
    for (int j = 0; j < OUTPUTS; j++)
      for (int v = 1; v <= 3; v++) rx_hold[j * VCS + v] = 1;
    for (int p = 0; p < PORTS; p++)
      for (int v = 1; v <= 3; v++)
        for (int k = 0; k <= int'(model.down_depth); k++)
          waiting[p][v - 1] = send_tracked(p, v, dest_local({3'(p), 3'(k)}), 1);
    wait_cycles(100);
    foreach (waiting[p, i])
      if (waiting[p][i].seen != 0)
        model.fail($sformatf("port %0d: flit sent to output %0d VC %0d with no credit left", p, p, i + 1));

    for (int d = 2; d <= 4; d++) begin
      for (int p = 0; p < PORTS; p++) probe = send_tracked(p, 0, dest_local({3'((p + 1) % 8), 3'd0}), 1);
      while (probe.sent == 0) @(stepped);
      wait_cycles(d - 1);
      for (int j = 0; j < OUTPUTS; j++) rx_hold[j * VCS + d - 1] = 0;
      returned = cycle + 1;
      wait_delivered(40);
      for (int p = 0; p < PORTS; p++) begin
        held = waiting[p][d - 2];
        if (held.seen == 0)
          model.fail($sformatf("port %0d: flit for output %0d VC %0d not sent 40 cycles after its credit", p, p, d - 1));
        else if (held.out_cycle - returned > CREDIT_LOOP_CYCLES)
          model.fail($sformatf("port %0d: flit for output %0d VC %0d visible %0d cycles after its credit, which came %0d cycles after the port's last lk_valid, expected %0d",
                               p, p, d - 1, held.out_cycle - returned, d, CREDIT_LOOP_CYCLES));
      end
      wait_cycles(30);
    end
  endtask

  task automatic test_idle();
    power_up(16);
    basic_checks();
    std_config(4'd2);
    seed_ports();
    enable_ports(8'hFF);
    wait_cycles(2000);
    for (int pv = 0; pv < PORTS * VCS; pv++)
      if (credits_seen[pv] != DEPTH)
        model.fail($sformatf("port %0d VC %0d: %0d link credits while idle, expected %0d", pv / VCS, pv % VCS,
                             credits_seen[pv], DEPTH));
    wake_case();
    for (int p = 0; p < PORTS; p++) begin
      port_check(p, ADDR_PORT_CFG);
      reg_check(ADDR_LFSR_SEED);
      reg_check(ADDR_GROUP_TABLE + 12'(4 * ((p * 9 + 4) % 64)));
      reg_check(ADDR_ROUTER_TABLE + 12'(4 * ((p * 3 + 1) % 16)));
    end
    reg_check(ADDR_SCRATCH);
    check_counters();
    drain();
  endtask

  // twoport: ports 0 and 4 at full rate as in the workload, six idle
  task automatic test_twoport();
    full_load(8'h11);
  endtask

  // perm: conflict-free traffic, permutations on four VCs per port and one port on four outputs
  task automatic test_perm();
    int permutation[PORTS];
    turret_packet pair_first[PORTS];
    turret_packet pair_second[PORTS];
    int start_count[OUTPUTS];
    int lowest;
    int rate;
    dest_t d;
    power_up(16);
    basic_checks();
    reg_write(ADDR_PORT_CFG, cfg_word(MY_GROUP, MY_ROUTER, 4'd15));
    for (int p = 0; p < PORTS; p++) begin
      permutation[p] = (3 * p + 1) % 8;
      reg_write(ADDR_GROUP_TABLE + 12'(4 * (20 + p)), group_word(1, {3'(permutation[p]), 3'(p)}, 4'd5));
    end
    enable_ports(8'hFF);
    for (int p = 0; p < PORTS; p++)
      for (int v = 0; v < 4; v++) begin
        if (p < 4) d = dest_local({3'(permutation[p]), 3'(v)});
        else d = dest(6'(20 + p), 4'(v), 6'(v));
        d.no_divert = 1;
        traffic(p, v, d, 1, 8);
      end
    gen_on = 1;
    wait_cycles(300);
    foreach (start_count[j]) start_count[j] = flits_on(j);
    wait_cycles(2000);
    lowest = 100;
    for (int j = 0; j < OUTPUTS; j++) begin
      rate = (flits_on(j) - start_count[j]) * 100 / 2000;
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE port_rate_pct %0d", lowest);
    if (lowest < 100) model.fail($sformatf("lowest output rate %0d%% on conflict-free traffic, expected 100%%", lowest));
    drain();

    // A two-flit packet that is whole in its FIFO when the head is bid leaves on consecutive cycles,
    // its tail following as a follow-on bid. A single flit between two such packets puts the
    // second one's head in the other FIFO entry.
    for (int v = 0; v < VCS; v++) begin
      foreach (pair_first[p]) pair_first[p] = send_tracked(p, v, dest_local({3'(permutation[p]), 3'(v)}), 2);
      wait_delivered();
      for (int p = 0; p < PORTS; p++) send(p, v, dest_local({3'(permutation[p]), 3'(v)}), 1);
      wait_delivered();
      foreach (pair_second[p]) pair_second[p] = send_tracked(p, v, dest_local({3'(permutation[p]), 3'(v)}), 2);
      wait_delivered();
      for (int p = 0; p < PORTS; p++) begin
        if (pair_first[p].seen != 2 || pair_first[p].end_cycle != pair_first[p].out_cycle + 1 ||
            pair_second[p].seen != 2 || pair_second[p].end_cycle != pair_second[p].out_cycle + 1)
          model.fail($sformatf("port %0d VC %0d: tails left %0d and %0d cycles after their heads, expected 1", p, v,
                               pair_first[p].end_cycle - pair_first[p].out_cycle,
                               pair_second[p].end_cycle - pair_second[p].out_cycle));
      end
    end
    check_counters();
    second_pick_cases();
    late_follow_case();
    port_rate_cases();
  endtask

  // Second pick

  // Port p sends a two-flit packet on VC v to output p and its MAC holds back the tail, after
  // which a lone flit on VC x - 1 moves the round-robin pointer to x. A single flit on VC x for
  // output p goes on the link one cycle ahead of the tail, so both reach VC arbitration in the
  // same cycle (a body needs no route stage). The single flit is the first pick and is not
  // urgent, so the tail may not be the second pick at its output. It is bid alone in the next
  // cycle and leaves right behind the single flit. Taken as the second pick, it would stay
  // covered by that bid for two cycles and leave one cycle later.
  task automatic same_output_case();
    turret_packet owner[PORTS];
    turret_packet single[PORTS];
    for (int x = 0; x < VCS; x++) begin
      for (int v = 0; v < VCS; v++) begin
        if (v == x) continue;
        for (int p = 0; p < PORTS; p++) begin
          mac_pause_at[p * VCS + v] = 1;
          owner[p] = send_tracked(p, v, dest_ovc(p, p, v, 3'd1), 2);
        end
        wait_cycles(20);
        if ((x + 7) % VCS != v) begin
          for (int p = 0; p < PORTS; p++) send(p, (x + 7) % VCS, dest_ovc(p, p, (x + 7) % VCS, 3'd3), 1);
          wait_cycles(20);
        end
        for (int p = 0; p < PORTS; p++) single[p] = send_tracked(p, x, dest_ovc(p, p, x, 3'd2), 1);
        wait_cycles(1);
        for (int p = 0; p < PORTS; p++) mac_pause_at[p * VCS + v] = -1;
        wait_delivered();
        for (int p = 0; p < PORTS; p++) begin
          if (owner[p].seen != 2 || single[p].seen != 1)
            model.fail($sformatf("port %0d, VCs %0d and %0d: packets not delivered", p, x, v));
          else if (owner[p].end_cycle != single[p].out_cycle + 1)
            model.fail($sformatf("port %0d: tail on VC %0d left %0d cycles after the single flit on VC %0d at output %0d, expected 1 (second pick at the first pick's output)",
                                 p, v, owner[p].end_cycle - single[p].out_cycle, x, p));
        end
      end
      drain();
    end
  endtask

  // Run contention takes the second pick 4 and 7 VCs after the first, and these offsets complete
  // every pair of VCs. They run before port_rate_cases, which moves the ports to another group.
  task automatic second_pick_cases();
    same_output_case();
    for (int offset = 1; offset < 7; offset++)
      if (offset != 4) second_candidate_case(offset);
    check_counters();
  endtask

  // As in second_candidate_case, port p bids VC x to output A in cycle t and loses it to port q,
  // and S1 on VC w is taken as candidate 1 in the allocation of t + 1, so it leaves at T = t + 3.
  // S2 on VC w reaches the link in cycle b, 3 to 5 cycles after the held credits are released,
  // and can first be bid in b + 4. Bid by t + 1, it would be a follow-on and leave at T + 1. Bid in
  // t + 2, it is a fresh bid beside the head of p, which the port bids again on seeing the loss,
  // and it comes first from the pointer, so S2 leaves at T + 2 and the head of p, not taken, at
  // T + 4. Bid later, S2 leaves at b + 7 and the head of p at T + 2. S2 is not sent earlier,
  // because a flit on the link of p in the cycles before t opens its clock gate, and p may then bid
  // ahead of q, which wakes from idle.
  localparam int LATE_OFFSET = 3;

  task automatic late_follow_case();
    turret_packet head_q[4];
    turret_packet head_p[4];
    turret_packet first_s[4];
    turret_packet second_s[4];
    int w;
    int t;
    int ready;
    int expect_second;
    int expect_head;
    for (int x = 0; x < VCS; x++) begin
      w = (x + LATE_OFFSET) % VCS;
      for (int late = 4; late < 7; late++) begin
        for (int i = 0; i < 4; i++) begin
          rx_hold[(2 * i) * VCS + x % 4] = 1;
          rx_hold[(2 * i + 1) * VCS + w % 4] = 1;
          for (int k = 0; k < DEPTH; k++) begin
            send(2 * i + 1, x, dest_local({3'(2 * i), 3'd0}), 1);
            send(2 * i + 1, w, dest_local({3'(2 * i + 1), 3'd0}), 1);
          end
        end
        wait_delivered();
        for (int i = 0; i < 4; i++) send(2 * i, (x + 7) % VCS, dest_local({3'(2 * i), 3'd3}), 1);
        wait_delivered();
        for (int i = 0; i < 4; i++) begin
          head_q[i] = send_tracked(2 * i + 1, x, dest_local({3'(2 * i), 3'd1}), 1);
          head_p[i] = send_tracked(2 * i, x, dest_local({3'(2 * i), 3'd2}), 1);
          first_s[i] = send_tracked(2 * i, w, dest_local({3'(2 * i + 1), 3'd4}), 1);
        end
        wait_cycles(28);

        // S2 and the release
        for (int k = 0; k < 7; k++) begin
          if (k == late)
            for (int i = 0; i < 4; i++) second_s[i] = send_tracked(2 * i, w, dest_local({3'(2 * i + 1), 3'd5}), 1);
          if (k == 2)
            for (int i = 0; i < 4; i++) begin
              rx_hold[(2 * i) * VCS + x % 4] = 0;
              rx_hold[(2 * i + 1) * VCS + w % 4] = 0;
            end
          @(stepped);
        end
        wait_delivered();

        for (int i = 0; i < 4; i++) begin
          if (first_s[i].seen == 0 || second_s[i].seen == 0 || head_p[i].seen == 0 || head_q[i].seen == 0) begin
            model.fail($sformatf("ports %0d and %0d, VCs %0d and %0d: packets not delivered", 2 * i, 2 * i + 1, x, w));
            continue;
          end
          t = first_s[i].out_cycle - 3;
          ready = second_s[i].link_cycle[0] + 4;
          if (ready <= t + 1) begin
            expect_second = t + 4;
            expect_head = t + 5;
          end else if (ready == t + 2) begin
            expect_second = t + 5;
            expect_head = t + 7;
          end else begin
            expect_second = ready + 3;
            expect_head = t + 5;
          end
          if (head_q[i].out_cycle != t + 3 || second_s[i].out_cycle != expect_second || head_p[i].out_cycle != expect_head)
            model.fail($sformatf("port %0d VCs %0d and %0d against port %0d, S2 on the link %0d cycles after S1's bid: the head of port %0d, S2 and the head of port %0d left %0d, %0d and %0d cycles after S1, expected 0, %0d and %0d",
                                 2 * i, x, w, 2 * i + 1, second_s[i].link_cycle[0] - t, 2 * i + 1, 2 * i,
                                 head_q[i].out_cycle - t - 3, second_s[i].out_cycle - t - 3, head_p[i].out_cycle - t - 3,
                                 expect_second - t - 3, expect_head - t - 3));
        end
        drain();
      end
    end
    check_counters();
  endtask

  // latency: single uncontended heads
  task automatic test_latency();
    dest_t d;
    int v;
    power_up(16);
    basic_checks();
    std_config(4'd15);
    enable_ports(8'hFF);
    wait_cycles(20);
    model.max_latency = 0;
    model.latency_heads = 0;
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 4; k++) begin
        v = (p + 3 * k) % VCS;
        case (k)
          0: d = dest_local({3'((p + k) % 8), 3'(k)});
          1: d = dest(6'((p * 7 + 5) % 60), 4'(p), 6'(k));
          2: d = dest(MY_GROUP, 4'((p + 5) % 16 == MY_ROUTER ? 7 : (p + 5) % 16), 6'(p));
          default: d = dest(6'd20, 4'd0, 6'd0, 1, 6'(33 + p));
        endcase
        send(p, v, d, k + 1);
        wait_delivered();
        wait_cycles(20);
      end
    $display("FIGURE head_latency_cycles %0d", model.max_latency);
    if (model.latency_heads != 32) model.fail($sformatf("%0d of 32 heads measured", model.latency_heads));
    if (model.max_latency > 8) model.fail($sformatf("head latency %0d cycles, limit 8", model.max_latency));
    if (model.max_latency != 7) $display("note: head latency %0d cycles, specified as 7", model.max_latency);
    drain();
    check_counters();
  endtask

  // reset_core: rst_n alone

  // Every port sends a single flit on output VC 3 to an output of its own, with nonzero port bits, and
  // rst_n falls 3 to 6 cycles after their lk_valid, so it meets the allocation or the crossbar stage.
  // The output registers must still read VC 0 and port 0 from the third cycle of the reset on.
  task automatic grant_reset_case();
    turret_packet probe;
    for (int k = 3; k <= 6; k++) begin
      for (int p = 0; p < PORTS; p++) probe = send_tracked(p, 3, dest_local({3'((p + k) % 8), 3'(p % 7 + 1)}), 1);
      while (probe.sent == 0) @(stepped);
      while (cycle < probe.link_cycle[0] + k) @(stepped);
      reset_pulse(8, 0, null, null);
      wait_cycles(4);
      reg_write(ADDR_PORT_CFG, cfg_word(MY_GROUP, MY_ROUTER, 4'd1));
      enable_ports(8'hFF);
    end
    drain();
  endtask

  task automatic test_reset_core();
    turret_axi_op op;
    turret_axi_op first;
    int length;
    logic [31:0] okay_data;
    string what;
    string responses;
    power_up(16);
    basic_checks();
    std_config(4'd1);
    seed_ports();
    enable_ports(8'hFF);
    random_traffic(8'hFF, 0, 7, 0, 30, 6);
    gen_on = 1;
    wait_cycles(300);

    // minimum length, mid-traffic, a core read in flight
    op = read_op(ADDR_DOWN_DEPTH);
    axi_queue.push_back(op);
    while (!op.presented) @(stepped);
    wait_cycles(1);
    reset_pulse(8, 0, null, null);
    axi_wait(op);
    if (op.lost || op.rresp != RESP_SLVERR || op.rdata != 0)
      model.fail($sformatf("core read in flight at rst_n: response %0d data 0x%h, expected SLVERR and 0", op.rresp,
                           op.rdata));
    wait_cycles(6);

    // an access in the first axi_clk cycle after a minimum-length reset
    first = read_op(ADDR_CFG_PORT_MASK);
    reset_pulse(8, 0, null, first);
    axi_wait(first);
    if (first.t_present > reset_high_step + 1)
      model.fail($sformatf("bench: first access presented %0d cycles after rst_n", first.t_present - reset_high_step));
    if (first.lost || first.rresp != RESP_OKAY || first.rdata != 32'hFF)
      model.fail($sformatf("read in the first axi_clk cycle after rst_n: response %0d data 0x%h, expected OKAY 0xff",
                           first.rresp, first.rdata));

    // no link credit until the enable bit is set again; tables and enables cleared
    wait_cycles(60);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_PORT_ENABLE);
    port_check(3, ADDR_GROUP_TABLE + 12'd20);
    reg_check(ADDR_PORT_CFG);
    reg_check(ADDR_PORT_CTRL);

    // during a longer reset: AXI registers answer, core and port registers give SLVERR
    core_reset_begin();
    reg_check(ADDR_STATUS);
    reg_write(ADDR_SCRATCH, 32'hA5A55A5A);
    reg_check(ADDR_SCRATCH);
    reg_check(ADDR_ID);
    reg_check(ADDR_CFG_PORT_MASK);
    reg_check(ADDR_XO_FLITS + 12'd8);
    reg_check(ADDR_GROUP_TABLE + 12'd20);
    reg_check(ADDR_RX_FLITS);
    reg_write(ADDR_CFG_PORT_MASK, 32'h0F);
    reg_write(ADDR_GROUP_TABLE + 12'd8, group_word(1, 6'd9, 4'd1));
    reg_write(ADDR_PORT_ENABLE, 32'hFF);
    core_reset_end();
    wait_cycles(8);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_CFG_PORT_MASK);
    reg_check(ADDR_PORT_ENABLE);
    reg_check(ADDR_GROUP_TABLE + 12'd8);
    wait_cycles(40);

    // a reset started in every cycle of a core read, a port read and a core write
    for (int kind = 0; kind < 3; kind++) begin
      case (kind)
        0: begin
          op = read_op(ADDR_CFG_PORT_MASK);
          okay_data = 32'hFF;
          what = "core read";
        end
        1: begin
          op = read_op(ADDR_LFSR_SEED);
          okay_data = 32'hACE1;
          what = "port read";
        end
        default: begin
          op = write_op(ADDR_CFG_READ_PORT, 32'h5);
          okay_data = 0;
          what = "core write";
        end
      endcase
      access_length(op, length);
      if (kind == 2) reg_write(ADDR_CFG_READ_PORT, 0);
      responses = "";
      for (int d = 0; d <= length + 1; d++) begin
        op = kind == 2 ? write_op(ADDR_CFG_READ_PORT, 32'h5) : read_op(op.raddr);
        present_aligned(op);
        wait_cycles(d);
        reset_pulse(8, 0, null, null);
        axi_wait(op);
        judge_in_flight(op, d, length, okay_data, what);
        responses = {responses, op.lost ? "-" : (op.do_read ? op.rresp : op.bresp) == RESP_OKAY ? "O" : "S"};
        wait_cycles(4);
        reg_check(ADDR_CFG_READ_PORT);
      end
      $display("reset_core: %s of %0d cycles, responses with rst_n from cycle 0 on: %s", what, length, responses);
    end

    // traffic again after reconfiguration
    std_config(4'd1);
    seed_ports();
    enable_ports(8'hFF);
    random_traffic(8'hFF, 0, 7, 0, 30, 6);
    gen_on = 1;
    wait_cycles(600);
    drain();
    check_counters();

    // With test_mode high the internal resets stay inactive, so a pulse on rst_n changes nothing:
    // the core answers as out of reset, and enables, tables, counters and credits are kept.
    test_mode = 1;
    wait_cycles(2);
    rst_n = 0;
    wait_cycles(8);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_CFG_PORT_MASK);
    rst_n = 1;
    wait_cycles(4);
    test_mode = 0;
    wait_cycles(4);
    reg_check(ADDR_PORT_ENABLE);
    for (int p = 0; p < PORTS; p++) begin
      port_check(p, ADDR_PORT_CTRL);
      reg_check(ADDR_RX_FLITS);
      reg_check(ADDR_GROUP_TABLE + 12'(4 * (p * 5 + 2)));
    end
    random_traffic(8'hFF, 0, 7, 0, 30, 6);
    gen_on = 1;
    wait_cycles(200);
    drain();
    check_counters();
    grant_reset_case();
  endtask

  // reset_axi: s_axi_aresetn alone, traffic unaffected
  task automatic test_reset_axi();
    turret_axi_op op;
    turret_axi_op first;
    int length;
    logic [31:0] data;
    logic [1:0] resp;
    logic [2:0] old_port;
    logic [2:0] new_port;
    power_up(16);
    basic_checks();
    std_config(4'd1);
    seed_ports();
    enable_ports(8'hFF);
    reg_write(ADDR_SCRATCH, 32'h0F0F0F0F);
    random_traffic(8'hFF, 0, 7, 0, 30, 6);
    gen_on = 1;
    wait_cycles(300);

    // minimum length during a write; an access in the first axi_clk cycle after
    op = write_op(ADDR_SCRATCH, 32'h12345678);
    present_aligned(op);
    wait_change_step();
    first = read_op(ADDR_SCRATCH);
    reset_pulse(0, 2, first, null);
    axi_wait(first);
    if (first.lost || first.rresp != RESP_OKAY || first.rdata != 0)
      model.fail($sformatf("SCRATCH read in the first axi_clk cycle after s_axi_aresetn: response %0d data 0x%h, expected OKAY 0",
                           first.rresp, first.rdata));
    wait_cycles(10);

    // in every axi_clk cycle of a core write and of a port read
    access_length(write_op(ADDR_CFG_READ_PORT, 32'h2), length);
    model.cfg_read_port = 2;
    for (int d = 0; d <= length / 2 + 1; d++) begin
      old_port = model.cfg_read_port;
      new_port = old_port + 3'd3;
      op = write_op(ADDR_CFG_READ_PORT, 32'(new_port));
      present_aligned(op);
      for (int k = 0; k < d; k++) wait_change_step();
      first = read_op(ADDR_CFG_READ_PORT);
      reset_pulse(0, 2, first, null);
      axi_wait(first);
      wait_cycles(12);
      reg_read(ADDR_CFG_READ_PORT, data, resp);
      if (resp != RESP_OKAY || (data != 32'(old_port) && data != 32'(new_port)))
        model.fail($sformatf("CFG_READ_PORT after a write cut by s_axi_aresetn: 0x%h, expected %0d or %0d", data,
                             old_port, new_port));
      if (first.lost || first.rresp != RESP_OKAY || (first.rdata != 32'(old_port) && first.rdata != 32'(new_port)))
        model.fail($sformatf("read in the first axi_clk cycle after s_axi_aresetn: response %0d data 0x%h",
                             first.rresp, first.rdata));
      model.cfg_read_port = data[2:0];
    end
    reg_write(ADDR_CFG_READ_PORT, 1);
    access_length(read_op(ADDR_GROUP_TABLE + 12'd68), length);
    for (int d = 0; d <= length / 2 + 1; d++) begin
      op = read_op(ADDR_GROUP_TABLE + 12'd68);
      present_aligned(op);
      for (int k = 0; k < d; k++) wait_change_step();
      first = read_op(ADDR_ID);
      reset_pulse(0, 2, first, null);
      axi_wait(first);
      if (first.lost || first.rresp != RESP_OKAY || first.rdata != ID_VALUE)
        model.fail($sformatf("ID read in the first axi_clk cycle after s_axi_aresetn: response %0d data 0x%h",
                             first.rresp, first.rdata));
      wait_cycles(12);
    end

    // core state untouched
    for (int p = 0; p < PORTS; p++) begin
      port_check(p, ADDR_PORT_CFG);
      reg_check(ADDR_GROUP_TABLE + 12'(4 * (p * 7 % 60)));
      reg_check(ADDR_ROUTER_TABLE + 12'(4 * p));
      reg_check(ADDR_PORT_CTRL);
    end
    reg_check(ADDR_SCRATCH);
    drain();
    check_counters();
  endtask

  // reset_both: both resets at minimum length, from power-up and in every cycle of a transfer
  task automatic test_reset_both();
    turret_axi_op op;
    turret_axi_op after_axi;
    turret_axi_op after_core;
    int length;
    power_up(8);
    basic_checks();
    std_config(4'd1);
    seed_ports();
    enable_ports(8'hFF);
    random_traffic(8'hFF, 0, 7, 0, 30, 6);
    gen_on = 1;
    wait_cycles(300);

    wait_change_step();
    after_axi = read_op(ADDR_SCRATCH);
    after_core = read_op(ADDR_CFG_PORT_MASK);
    reset_pulse(8, 2, after_axi, after_core);
    axi_wait(after_axi);
    axi_wait(after_core);
    if (after_axi.lost || after_axi.rresp != RESP_OKAY || after_axi.rdata != 0)
      model.fail($sformatf("SCRATCH read in the first axi_clk cycle after both resets: response %0d data 0x%h",
                           after_axi.rresp, after_axi.rdata));
    if (after_core.lost || after_core.rresp != RESP_OKAY || after_core.rdata != 32'hFF)
      model.fail($sformatf("core read in the first axi_clk cycle after rst_n: response %0d data 0x%h",
                           after_core.rresp, after_core.rdata));
    wait_cycles(30);

    for (int kind = 0; kind < 2; kind++) begin
      op = kind == 0 ? read_op(ADDR_LFSR_SEED) : write_op(ADDR_CFG_READ_PORT, 32'h6);
      access_length(op, length);
      if (kind == 1) reg_write(ADDR_CFG_READ_PORT, 0);
      for (int d = 0; d <= length + 1; d++) begin
        op = kind == 0 ? read_op(ADDR_LFSR_SEED) : write_op(ADDR_CFG_READ_PORT, 32'h6);
        present_aligned(op);
        wait_cycles(d);
        after_core = read_op(ADDR_CFG_READ_PORT);
        reset_pulse(8, 2, null, after_core);
        axi_wait(after_core);
        if (after_core.lost || after_core.rresp != RESP_OKAY || after_core.rdata != 0)
          model.fail($sformatf("CFG_READ_PORT read after both resets %0d cycles into a transfer: response %0d data 0x%h",
                               d, after_core.rresp, after_core.rdata));
        wait_cycles(6);
        reg_check(ADDR_LFSR_SEED);
      end
    end

    std_config(4'd1);
    seed_ports();
    enable_ports(8'hFF);
    random_traffic(8'hFF, 0, 7, 0, 30, 6);
    gen_on = 1;
    wait_cycles(500);
    drain();
    check_counters();
  endtask

  // contention: many to one, a starved output VC, losing follow-on bids, fairness, shared output VCs,
  // starvation in allocation, single-flit streams, owned output VCs, urgent order
  function automatic void check_order(int j, int expected[7]);
    string seen;
    bit match;
    seen = "";
    match = model.port_order[j].size() == 7;
    foreach (model.port_order[j][k]) begin
      seen = {seen, $sformatf(" %0d", model.port_order[j][k])};
      if (k < 7 && model.port_order[j][k] != expected[k]) match = 0;
    end
    if (!match) model.fail($sformatf("output %0d: ports in grant order%s, expected least recently granted first", j, seen));
  endfunction

  // Each FIFO entry keeps the route of the last head written to it. A head whose output VC has a
  // credit must bid even while the route left in the other entry has none. Three packets per round
  // put the new head in the entry that the first one used, so two rounds try both entries.
  task automatic other_entry_case();
    for (int v = 0; v < VCS; v++)
      for (int round = 0; round < 2; round++) begin
        for (int j = 0; j < OUTPUTS; j++) rx_hold[j * VCS + v % 4] = 1;
        for (int p = 0; p < PORTS; p++) begin
          send(p, v, dest_local({3'(p), 3'd0}), 1);
          send(p, v, dest_local({3'(p), 3'd1}), 1);
        end
        wait_delivered();
        wait_cycles(4);
        for (int p = 0; p < PORTS; p++) send(p, v, dest(MY_GROUP, MY_ROUTER, {3'((p + 1) % 8), 3'd2}, 1, MY_GROUP), 1);
        wait_delivered(40);
        if (model.flits_in_flight() != 0)
          model.fail($sformatf("input VC %0d: head held back while the other FIFO entry's route had no credit", v));
        drain();
      end
  endtask

  // Port p bids VC x to output A and VC w to output B in cycle t, and loses A to port q, which was
  // granted there less recently. Candidate 1 (S1 on w) is taken in the allocation of t + 1. In t + 1
  // the port bids S2, routed behind the single flit S1, as a follow-on, and the top grants it in
  // t + 2 because it granted the same port and input VC in t + 1. VC x is still covered by its bid
  // of t, so it is bid afresh only in t + 2, when the loss is seen, and granted in t + 3. With S1
  // leaving at T the head of q leaves at T, S2 at T + 1 and the head of p at T + 2. Sweeping x over
  // the VCs puts every VC first once, after a lone packet on VC x - 1 has moved the round-robin
  // pointer to x. With w at x - 1 the second choice lies below the pointer and is found only by
  // wrapping past VC 7.
  task automatic second_candidate_case(int offset);
    turret_packet head_q[4];
    turret_packet head_p[4];
    turret_packet first_s[4];
    turret_packet second_s[4];
    int w;
    int ovc_x;
    int ovc_w;
    int p;
    int q;
    int t;
    for (int x = 0; x < VCS; x++) begin
      w = (x + offset) % VCS;
      ovc_x = x % 4;
      ovc_w = w % 4;
      for (int i = 0; i < 4; i++) begin
        q = 2 * i + 1;
        rx_hold[(2 * i) * VCS + ovc_x] = 1;
        rx_hold[(2 * i + 1) * VCS + ovc_w] = 1;
        for (int k = 0; k < DEPTH; k++) begin
          send(q, x, dest_local({3'(2 * i), 3'd0}), 1);
          send(q, w, dest_local({3'(2 * i + 1), 3'd0}), 1);
        end
      end
      wait_delivered();
      for (int i = 0; i < 4; i++) send(2 * i, (x + 7) % VCS, dest_local({3'(2 * i), 3'd3}), 1);
      wait_delivered();
      for (int i = 0; i < 4; i++) begin
        p = 2 * i;
        q = 2 * i + 1;
        head_q[i] = send_tracked(q, x, dest_local({3'(2 * i), 3'd1}), 1);
        head_p[i] = send_tracked(p, x, dest_local({3'(2 * i), 3'd2}), 1);
        first_s[i] = send_tracked(p, w, dest_local({3'(2 * i + 1), 3'd4}), 1);
        second_s[i] = send_tracked(p, w, dest_local({3'(2 * i + 1), 3'd5}), 1);
      end
      wait_cycles(30);
      for (int i = 0; i < 4; i++) begin
        rx_hold[(2 * i) * VCS + ovc_x] = 0;
        rx_hold[(2 * i + 1) * VCS + ovc_w] = 0;
      end
      wait_delivered();
      for (int i = 0; i < 4; i++) begin
        t = first_s[i].out_cycle;
        if (first_s[i].seen == 0 || second_s[i].seen == 0 || head_p[i].seen == 0 || head_q[i].seen == 0)
          model.fail($sformatf("ports %0d and %0d, VCs %0d and %0d: packets not delivered", 2 * i, 2 * i + 1, x, w));
        else if (head_q[i].out_cycle != t || second_s[i].out_cycle != t + 1 || head_p[i].out_cycle != t + 2)
          model.fail($sformatf("port %0d VCs %0d and %0d against port %0d: the head of port %0d, S2 and the head of port %0d left %0d, %0d and %0d cycles after S1, expected 0, 1 and 2",
                               2 * i, x, w, 2 * i + 1, 2 * i + 1, 2 * i, head_q[i].out_cycle - t,
                               second_s[i].out_cycle - t, head_p[i].out_cycle - t));
      end
      drain();
    end
  endtask

  // A head for switch port {j, bits} of this router that leaves on output VC v when sent from input
  // VC v or v ^ 4. For VCs 4 to 7 it carries the divert bit, with this group as the intermediate group.
  function automatic dest_t dest_ovc(int p, int j, int v, logic [2:0] bits);
    return dest(model.ports[p].my_group, model.ports[p].my_router, {3'(j), bits}, v >= 4, model.ports[p].my_group);
  endfunction

  // An output VC belongs to its packet from head to tail. For every output VC v, port p opens a
  // packet on output p VC v and its MAC holds back the rest, while port p + 1 offers a single flit
  // for the same output VC on its other input VC that maps to v. The single flit must wait for the
  // tail, and port p's next single flit follows the tail on the same input VC.
  task automatic owned_vc_case();
    turret_packet open[PORTS];
    turret_packet waiting[PORTS];
    int q;
    for (int v = 0; v < VCS; v++) begin
      for (int p = 0; p < PORTS; p++) begin
        mac_pause_at[p * VCS + v] = 1;
        open[p] = send_tracked(p, v, dest_ovc(p, p, v, 3'd1), 3);
        send(p, v, dest_ovc(p, p, v, 3'd2), 1);
      end
      wait_cycles(20);
      for (int p = 0; p < PORTS; p++) waiting[p] = send_tracked(p, v ^ 4, dest_ovc(p, (p + 7) % 8, v, 3'd3), 1);
      wait_cycles(30);
      for (int p = 0; p < PORTS; p++) mac_pause_at[p * VCS + v] = -1;
      wait_delivered();
      for (int p = 0; p < PORTS; p++) begin
        q = (p + 1) % 8;
        if (open[p].seen != 3 || waiting[q].seen != 1)
          model.fail($sformatf("output %0d VC %0d: packets of ports %0d and %0d not delivered", p, v, p, q));
        else if (waiting[q].out_cycle < open[p].end_cycle)
          model.fail($sformatf("output %0d VC %0d: single flit of port %0d left %0d cycles after the head of port %0d, before its tail",
                               p, v, q, waiting[q].out_cycle - open[p].out_cycle, p));
      end
    end
    drain();
  endtask

  // Urgent order, four outputs at a time. At output j = 4 * batch + i, port i (batch 0) or 4 + i
  // (batch 1) and a port of the other column, rotated over all four, offer single flits for VC 1
  // while the second port holds that output VC with a packet from its input VC 5. They wait longer than URGENT_WAIT, so both are urgent when the tail frees the output
  // VC. The tail is a grant of the second port at that output, which must not put its urgent bid
  // back. Every urgent grant puts its port last in the urgent order, so of two urgent ports the one
  // that was alone urgent in the round before leads.
  localparam int URGENT_HOLD_CYCLES = 290;

  task automatic urgent_round(int batch, int rotation, bit first_bids, bit second_bids, int leader);
    turret_packet tail_owner[4];
    turret_packet single[4][2];
    int ports[4][2];
    int j;
    for (int i = 0; i < 4; i++) begin
      j = 4 * batch + i;
      ports[i] = batch == 0 ? '{i, 4 + (i + rotation) % 4} : '{4 + i, (i + rotation) % 4};
      mac_pause_at[ports[i][1] * VCS + 5] = 1;
      tail_owner[i] = send_tracked(ports[i][1], 5, dest_ovc(ports[i][1], j, 1, 3'd0), 2);
    end
    wait_cycles(20);
    for (int i = 0; i < 4; i++) begin
      j = 4 * batch + i;
      for (int k = 0; k < 2; k++)
        if (k == 0 ? first_bids : second_bids)
          single[i][k] = send_tracked(ports[i][k], 1, dest_ovc(ports[i][k], j, 1, 3'(k + 1)), 1);
    end
    wait_cycles(URGENT_HOLD_CYCLES);
    for (int i = 0; i < 4; i++) mac_pause_at[ports[i][1] * VCS + 5] = -1;
    wait_delivered();
    if (!(first_bids && second_bids)) return;
    for (int i = 0; i < 4; i++) begin
      j = 4 * batch + i;
      if (single[i][0].seen == 0 || single[i][1].seen == 0)
        model.fail($sformatf("output %0d: urgent flits of ports %0d and %0d not delivered", j, ports[i][0], ports[i][1]));
      else if (single[i][leader].out_cycle > single[i][1 - leader].out_cycle)
        model.fail($sformatf("output %0d: urgent flit of port %0d left %0d cycles after that of port %0d, which was granted urgently more recently",
                             j, ports[i][leader], single[i][leader].out_cycle - single[i][1 - leader].out_cycle,
                             ports[i][1 - leader]));
    end
  endtask

  task automatic urgent_order_case();
    for (int batch = 0; batch < 2; batch++)
      for (int rotation = 0; rotation < 4; rotation++) begin
        urgent_round(batch, rotation, 1, 0, 0);
        urgent_round(batch, rotation, 1, 1, 1);
        urgent_round(batch, rotation, 0, 1, 0);
        urgent_round(batch, rotation, 1, 1, 0);
      end
    drain();
  endtask

  task automatic test_contention();
    int p;
    int other;
    int lowest;
    int start_count[OUTPUTS];
    int rate;
    int share[PORTS];
    int total;
    power_up(16);
    basic_checks();
    std_config(4'd15);
    enable_ports(8'hFF);

    // least-recently-granted order from reset, on outputs 0 and 7: three ports together, the first
    // alone, then all three again, which puts the first last
    for (int round = 0; round < 3; round++) begin
      for (p = 0; p < 6; p++)
        if (round != 1 || p % 3 == 0) send(p, 0, dest_local({p < 3 ? 3'd7 : 3'd0, 3'(p)}), 1);
      wait_delivered();
      wait_cycles(10);
    end
    drain();
    check_order(0, '{3, 4, 5, 3, 4, 5, 3});
    check_order(7, '{0, 1, 2, 0, 1, 2, 0});

    // six ports to output 3
    for (int p = 0; p < 6; p++)
      for (int v = 0; v < 4; v++) traffic(p, v, dest_local({3'd3, 3'(p)}), 1, 6);
    gen_on = 1;
    wait_cycles(100);
    start_count[3] = flits_on(3);
    wait_cycles(600);
    rate = (flits_on(3) - start_count[3]) * 100 / 600;
    $display("contention: output 3 shared by six ports at %0d%%", rate);
    if (rate < 90) model.fail($sformatf("output 3 with six ports bidding: %0d%% of cycles used", rate));
    drain();

    // output 5 VC 1 starved while VCs 0, 2, 3, 4, 6 and 7 flow; port 0 also feeds output 6
    rx_hold[5 * VCS + 1] = 1;
    traffic(0, 1, dest_local({3'd5, 3'd0}), 2, 6);
    traffic(1, 0, dest_local({3'd5, 3'd1}), 1, 6);
    traffic(1, 4, dest(6'd40, 4'd1, 6'd1, 1, 6'd21), 1, 6);
    traffic(2, 2, dest_local({3'd5, 3'd2}), 1, 6);
    traffic(2, 6, dest(6'd40, 4'd2, 6'd2, 1, 6'd21), 1, 6);
    traffic(3, 3, dest_local({3'd5, 3'd3}), 1, 6);
    traffic(3, 7, dest(6'd40, 4'd3, 6'd3, 1, 6'd21), 1, 6);
    for (int v = 2; v < 6; v++) traffic(0, v, dest_local({3'd6, 3'(v)}), 1, 6);
    gen_on = 1;
    wait_cycles(150);
    start_count[5] = flits_on(5);
    start_count[6] = flits_on(6);
    wait_cycles(600);
    for (int j = 5; j <= 6; j++) begin
      rate = (flits_on(j) - start_count[j]) * 100 / 600;
      $display("contention: output %0d with output 5 VC 1 starved at %0d%%", j, rate);
      if (rate < 80) model.fail($sformatf("output %0d at %0d%% while output 5 VC 1 is starved", j, rate));
    end
    drain();

    // one output VC of every output starved at a time, each output fed by one port whose input VC w
    // uses output VC w: the credit hint has to steer the port past the waiting VC
    for (int v = 0; v < VCS; v++) begin
      for (int j = 0; j < OUTPUTS; j++) begin
        rx_hold[j * VCS + v] = 1;
        for (int w = 0; w < VCS; w++)
          traffic((j + 5) % 8, w, dest(MY_GROUP, MY_ROUTER, {3'(j), 3'(w)}, w >= 4, MY_GROUP), 1, 1);
      end
      gen_on = 1;
      wait_cycles(80);
      foreach (start_count[j]) start_count[j] = flits_on(j);
      wait_cycles(300);
      for (int j = 0; j < OUTPUTS; j++) begin
        rate = (flits_on(j) - start_count[j]) * 100 / 300;
        if (rate < 95) model.fail($sformatf("output %0d at %0d%% while its output VC %0d is starved", j, rate, v));
      end
      drain();
    end

    // one port on two outputs, the second shared with two streaming ports: the port keeps nearly its
    // full rate because its second candidate is granted whenever the first loses
    for (p = 0; p < PORTS; p++) begin
      lowest = 100;
      for (int y = 0; y < OUTPUTS; y++) begin
        other = (y + 4) % 8;
        for (int v = 0; v < 4; v++) traffic(p, v, dest_local({3'(y), 3'(v)}), 2, 6);
        for (int v = 4; v < 6; v++) traffic(p, v, dest_local({3'(other), 3'(v)}), 2, 6);
        for (int k = 1; k <= 2; k++)
          for (int v = 0; v < 4; v++) traffic((p + k) % 8, v, dest_local({3'(other), 3'(v)}), 2, 6);
        gen_on = 1;
        wait_cycles(60);
        total = model.port_flits[p][y] + model.port_flits[p][other];
        wait_cycles(200);
        rate = (model.port_flits[p][y] + model.port_flits[p][other] - total) * 100 / 200;
        if (rate < lowest) lowest = rate;
        if (rate < 93) model.fail($sformatf("port %0d at %0d%% on outputs %0d and %0d, output %0d shared", p, rate, y,
                                            other, other));
        drain();
      end
      $display("contention: port %0d on two outputs, one shared, at %0d%% or more", p, lowest);
    end

    // long packets from ports 0 and 1 on one VC each, single flits from port 2, all to output 4
    traffic(0, 2, dest_local({3'd4, 3'd0}), 10, 16);
    traffic(1, 3, dest_local({3'd4, 3'd1}), 10, 16);
    traffic(2, 1, dest_local({3'd4, 3'd2}), 1, 1);
    gen_on = 1;
    wait_cycles(800);
    drain();

    // fairness: ports 0 and 7 with four busy VCs, port 1 with single flits on one VC, all to output 2
    for (int v = 0; v < 5; v++) begin
      if (v == 3) continue;
      traffic(0, v, dest_local({3'd2, 3'd0}), 2, 6);
      traffic(7, v, dest_local({3'd2, 3'd7}), 2, 6);
    end
    traffic(1, 3, dest_local({3'd2, 3'd1}), 1, 1);
    gen_on = 1;
    wait_cycles(150);
    foreach (share[p]) share[p] = model.port_flits[p][2];
    wait_cycles(1000);
    total = 0;
    foreach (share[p]) begin
      share[p] = model.port_flits[p][2] - share[p];
      total += share[p];
    end
    $display("contention: output 2 carried %0d flits, ports 0, 1 and 7 got %0d, %0d and %0d", total, share[0],
             share[1], share[7]);
    if (share[1] * 5 < total) model.fail($sformatf("port 1 got %0d of %0d flits on output 2, under a fifth", share[1],
                                                    total));
    if (share[0] * 5 < total || share[7] * 5 < total) model.fail("port 0 or 7 under a fifth of output 2");
    drain();

    // diverted and minimal packets of one port on one output, input VCs 0 and 4, and 1 and 5, sharing output VCs
    traffic(3, 0, dest(6'd40, 4'd1, 6'd1, 1, 6'd21), 3, 9);
    traffic(3, 4, dest(6'd40, 4'd2, 6'd2, 1, 6'd21), 3, 9);
    traffic(3, 1, dest(6'd41, 4'd3, 6'd3, 1, 6'd37), 3, 9);
    traffic(3, 5, dest(6'd41, 4'd4, 6'd4, 1, 6'd37), 3, 9);
    traffic(3, 2, dest(6'd21, 4'd5, 6'd5), 3, 9);
    traffic(4, 0, dest(6'd40, 4'd6, 6'd6, 1, 6'd21), 2, 5);
    traffic(4, 6, dest(6'd21, 4'd7, 6'd7), 2, 5);
    gen_on = 1;
    wait_cycles(800);
    drain();
    for (int p = 3; p <= 4; p++)
      if (model.port_flits[p][5] == 0) model.fail($sformatf("port %0d sent nothing to output 5", p));

    other_entry_case();
    second_candidate_case(4);
    second_candidate_case(7);
    check_counters();
    alloc_wait_cases();
    alloc_stuck_cases();
    alloc_slow_cases();
    alloc_pick_case();
    single_flit_case(8'h0F);
    single_flit_case(8'hFF);
    owned_vc_case();
    urgent_order_case();
    check_counters();
  endtask

  // divert: three groups' settings on one block, exact outcomes where congestion is controlled, and a
  // route drop beside a stream of sends
  task automatic divert_heads(int p, int count, dest_t d, output int diverted);
    int start_count;
    start_count = model.diverted_heads;
    for (int k = 0; k < count; k++) begin
      send(p, k % 3, d, 1);
      wait_delivered();
      wait_cycles(12);
    end
    diverted = model.diverted_heads - start_count;
  endtask

  task automatic preload_output1();
    // flits on output 1 VCs 3 and 7 whose credits stay downstream make its level 2 x DEPTH
    rx_hold[1 * VCS + 3] = 1;
    rx_hold[1 * VCS + 7] = 1;
    send(6, 3, dest(6'd12, 4'd2, {3'd1, 3'd0}), DEPTH);
    send(6, 7, dest(6'd12, 4'd2, {3'd1, 3'd0}, 1, 6'd12), DEPTH);
    wait_cycles(30);
  endtask

  task automatic test_divert();
    dest_t d;
    int diverted;
    int start_count;
    int level;
    power_up(16);
    basic_checks();

    // ports 0-2 in source group 5, 3-5 in intermediate group 9, 6-7 in destination group 12
    reg_write(ADDR_CFG_PORT_MASK, 8'h07);
    reg_write(ADDR_PORT_CFG, cfg_word(6'd5, 4'd2, 4'd0));
    reg_write(ADDR_CFG_PORT_MASK, 8'h38);
    reg_write(ADDR_PORT_CFG, cfg_word(6'd9, 4'd2, 4'd0));
    reg_write(ADDR_CFG_PORT_MASK, 8'hC0);
    reg_write(ADDR_PORT_CFG, cfg_word(6'd12, 4'd2, 4'd0));
    reg_write(ADDR_CFG_PORT_MASK, 8'hFF);
    for (int r = 0; r < 16; r++) reg_write(ADDR_ROUTER_TABLE + 12'(4 * r), router_word(r != 9, {3'd3, 3'(r % 8)}));
    reg_write(ADDR_GROUP_TABLE + 12'(4 * 12), group_word(1, {3'd1, 3'd4}, 4'd7));
    seed_ports();
    enable_ports(8'hFF);

    // every candidate entry invalid: congested heads stay minimal and are delivered
    preload_output1();
    d = dest(6'd12, 4'd3, 6'd0);
    d.no_divert = 1;
    divert_heads(0, 12, d, diverted);
    divert_heads(1, 4, d, diverted);
    drain();

    for (int g = 0; g < 64; g++)
      if (g != 12) reg_write(ADDR_GROUP_TABLE + 12'(4 * g), group_word(g != 40, {3'd6, 3'(g % 8)}, 4'(g % 16)));

    // minimal output at level 2 x DEPTH against BIAS 15, the level itself and one below it
    level = 2 * DEPTH;
    preload_output1();
    reg_write(ADDR_CFG_PORT_MASK, 8'h07);
    reg_write(ADDR_PORT_CFG, cfg_word(6'd5, 4'd2, 4'd15));
    divert_heads(0, 12, d, diverted);
    reg_write(ADDR_PORT_CFG, cfg_word(6'd5, 4'd2, 4'(level)));
    divert_heads(1, 12, d, diverted);
    reg_write(ADDR_PORT_CFG, cfg_word(6'd5, 4'd2, 4'(level - 1)));
    d.no_divert = 0;
    d.level = level;
    divert_heads(2, 20, d, diverted);
    $display("divert: %0d of 20 heads diverted at level %0d, bias %0d", diverted, level, level - 1);
    if (diverted < 15) model.fail($sformatf("only %0d of 20 heads diverted at level %0d and bias %0d", diverted, level,
                                            level - 1));

    // remote congestion: routers with odd numbers too busy for a divert
    reg_write(ADDR_PORT_CFG, cfg_word(6'd5, 4'd2, 4'd0));
    reg_write(ADDR_CFG_PORT_MASK, 8'hFF);
    for (int r = 0; r < 16; r++) rc_cong[4 * r +: 4] = r % 2 == 1 ? 4'(level / 2) : 4'((level - 1) / 2);
    model.rc_cong = rc_cong;
    wait_cycles(4);
    divert_heads(0, 24, d, diverted);
    $display("divert: %0d of 24 heads diverted with remote levels %0d and %0d", diverted, (level - 1) / 2, level / 2);
    if (diverted < 4) model.fail($sformatf("only %0d of 24 heads diverted to routers with the lower remote level",
                                           diverted));
    rc_cong = '0;
    model.rc_cong = '0;
    drain();

    // level 1 on each minimal output against an idle candidate output 6: BIAS 0 diverts, BIAS 1 never
    for (int j = 0; j < OUTPUTS; j++) begin
      if (j == 6) continue;
      reg_write(ADDR_GROUP_TABLE + 12'(4 * 12), group_word(1, {3'(j), 3'd4}, 4'd7));
      rx_hold[j * VCS + 3] = 1;
      send(6, 3, dest(6'd12, 4'd2, {3'(j), 3'd0}), 1);
      wait_cycles(30);
      d = dest(6'd12, 4'd3, 6'd0);
      d.level = 1;
      reg_write(ADDR_CFG_PORT_MASK, 8'h07);
      reg_write(ADDR_PORT_CFG, cfg_word(6'd5, 4'd2, 4'd0));
      divert_heads(0, 4, d, diverted);
      if (diverted < 2)
        model.fail($sformatf("%0d of 4 heads diverted from output %0d at level 1 with BIAS 0", diverted, j));
      reg_write(ADDR_PORT_CFG, cfg_word(6'd5, 4'd2, 4'd1));
      d.no_divert = 1;
      divert_heads(1, 4, d, diverted);
      reg_write(ADDR_PORT_CFG, cfg_word(6'd5, 4'd2, 4'd0));
      reg_write(ADDR_CFG_PORT_MASK, 8'hFF);
      drain();
    end
    reg_write(ADDR_GROUP_TABLE + 12'(4 * 12), group_word(1, {3'd1, 3'd4}, 4'd7));

    // every port in the source group: each must divert around output 1 at level 2 x DEPTH
    reg_write(ADDR_PORT_CFG, cfg_word(6'd5, 4'd2, 4'd0));
    preload_output1();
    d = dest(6'd12, 4'd3, 6'd0);
    d.level = 2 * DEPTH;
    for (int p = 0; p < PORTS; p++) begin
      divert_heads(p, 4, d, diverted);
      if (diverted < 2) model.fail($sformatf("port %0d: %0d of 4 heads diverted around output 1", p, diverted));
    end
    drain();
    reg_write(ADDR_CFG_PORT_MASK, 8'h38);
    reg_write(ADDR_PORT_CFG, cfg_word(6'd9, 4'd2, 4'd0));
    reg_write(ADDR_CFG_PORT_MASK, 8'hC0);
    reg_write(ADDR_PORT_CFG, cfg_word(6'd12, 4'd2, 4'd0));
    reg_write(ADDR_CFG_PORT_MASK, 8'hFF);

    // route drops on every port and input VC, with heads in both FIFO entries, then a packet that is kept
    for (int p = 0; p < PORTS; p++)
      for (int v = 0; v < VCS; v++) begin
        send(p, v, dest(6'd40, 4'(v), 6'(p)), 1);
        send(p, v, dest(6'd40, 4'(v), 6'(p)), 1);
        send(p, v, dest(6'd40, 4'(v), 6'(p)), 3);
        send(p, v, dest(6'd40, 4'(v), 6'(p)), 2);
        send(p, v, dest(6'd12, 4'd2, {3'(v), 3'(p)}), 2);
      end
    drain();

    // intermediate group: int_group rewritten and never re-checked; destination group: router table and port
    for (int v = 0; v < 6; v++) begin
      traffic(3 + v % 3, v, dest(6'd12, 4'(v), 6'(v), 1, 6'd9), 1, 5);
      traffic(3 + (v + 1) % 3, v, dest(6'd12, 4'(v), 6'(v), 1, 6'd18), 1, 5);
      traffic(6, v, dest(6'd12, 4'd2, {3'(v), 3'(v)}, 1, 6'd12), 1, 5);
      traffic(7, v, dest(6'd12, 4'(v + 3), 6'(v), 1, 6'd12), 1, 5);
      traffic(7, v, dest(6'd12, 4'd9, 6'(v), v % 2 == 1, 6'd12), 2, 4);
    end
    // global links from the source group, and an invalid target
    for (int v = 0; v < 4; v++) begin
      traffic(0, v, dest(6'd18, 4'(v), 6'(v)), 1, 5);
      traffic(1, v, dest(6'd40, 4'(v), 6'(v)), 2, 5);
      traffic(1, v, dest(6'd34, 4'(v), 6'(v)), 1, 4);
    end
    gen_on = 1;
    wait_cycles(800);
    drain();

    // congestion from traffic: a slow receiver on output 1
    start_count = model.diverted_heads;
    for (int v = 0; v < 4; v++) begin
      traffic(0, v, dest(6'd12, 4'(v), 6'(v)), 1, 4);
      traffic(1, v, dest(6'd12, 4'(v), 6'(v)), 1, 4);
      traffic(6, v + 4, dest(6'd12, 4'd2, {3'd1, 3'(v)}), 2, 6);
    end
    rx_delay[1] = 10;
    gen_on = 1;
    wait_cycles(600);
    drain();
    $display("divert: %0d heads diverted behind a slow receiver", model.diverted_heads - start_count);
    if (model.diverted_heads == start_count) model.fail("no head diverted while output 1 was congested by traffic");
    check_counters();
    drop_stream_case();
    drop_idle_case();
  endtask

  // config: register file, enables, credits, full FIFO, downstream depth
  task automatic lfsr_after_heads(int p, int heads, output logic [15:0] value);
    logic [31:0] data;
    logic [1:0] resp;
    for (int k = 0; k < heads; k++) begin
      send(p, 0, dest_local({3'd2, 3'd2}), 1);
      wait_delivered();
    end
    wait_cycles(10);
    reg_read(ADDR_LFSR_SEED, data, resp);
    if (resp != RESP_OKAY) model.fail("LFSR read failed");
    value = data[15:0];
  endtask

  // A write whose address and data channels arrive several axi_clk cycles apart. The slave must
  // wait for both, so no ready and no response may come while one channel is valid alone.
  task automatic split_write(logic [11:0] addr, logic [31:0] data, bit data_first);
    int waited;
    while (axi_open() || axi_queue.size() > 0) @(stepped);
    axi_raw = 1;
    raw_taken = 0;
    raw_response = 0;
    wait_change_step();
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = !data_first;
    s_axi_wvalid = data_first;
    repeat (6) wait_change_step();
    if (raw_taken || raw_response)
      model.fail($sformatf("write to 0x%h taken with only one of s_axi_awvalid and s_axi_wvalid high", addr));

    // the other channel joins
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    waited = 0;
    while (!raw_taken && waited < 20) begin
      wait_change_step();
      waited++;
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    if (!raw_taken) model.fail($sformatf("write to 0x%h not taken with both channels valid", addr));
    waited = 0;
    while (!raw_response && waited < 200) begin
      @(stepped);
      waited++;
    end
    if (!raw_response) model.fail($sformatf("write to 0x%h not answered", addr));
    model.write(addr, data);
    wait_change_step();
    axi_raw = 0;
  endtask

  task automatic test_config();
    turret_axi_op op;
    logic [31:0] data;
    logic [1:0] resp;
    logic [15:0] one;
    logic [15:0] two;
    bit stepped_once;
    int count;
    logic [11:0] unmapped[10] = '{12'h00C, 12'h114, 12'h140, 12'h1FC, 12'h400, 12'h900, 12'hA40, 12'hC0C, 12'hC20,
                                 12'hFFC};
    power_up(16);
    basic_checks();

    // AXI registers, strobes, unmapped addresses
    reg_write(ADDR_SCRATCH, 32'h0BADF00D);
    reg_check(ADDR_SCRATCH);
    reg_check(ADDR_SCRATCH + 12'd2);
    reg_write(ADDR_SCRATCH, 32'hFFFFFFFF, 4'b0111);
    reg_check(ADDR_SCRATCH);
    reg_write(ADDR_CFG_READ_PORT, 32'h3, 4'b1110);
    reg_write(ADDR_GROUP_TABLE + 12'd4, group_word(1, 6'd9, 4'd9), 4'b0000);
    reg_check(ADDR_CFG_READ_PORT);
    reg_check(ADDR_GROUP_TABLE + 12'd4);
    foreach (unmapped[k]) begin
      reg_write(unmapped[k], rng.next32());
      reg_check(unmapped[k]);
    end

    // write and read presented together: the write is taken first
    op = new();
    op.do_write = 1;
    op.do_read = 1;
    op.waddr = ADDR_SCRATCH;
    op.wdata = 32'h600DCAFE;
    op.wstrb = 4'hF;
    op.raddr = ADDR_SCRATCH;
    model.write(ADDR_SCRATCH, 32'h600DCAFE);
    axi_queue.push_back(op);
    axi_wait(op);
    if (op.bresp != RESP_OKAY || op.rresp != RESP_OKAY || op.rdata != 32'h600DCAFE)
      model.fail($sformatf("write and read of SCRATCH together: read 0x%h", op.rdata));
    op = new();
    op.do_write = 1;
    op.do_read = 1;
    op.waddr = ADDR_CFG_PORT_MASK;
    op.wdata = 32'h5A;
    op.wstrb = 4'hF;
    op.raddr = ADDR_CFG_PORT_MASK;
    model.write(ADDR_CFG_PORT_MASK, 32'h5A);
    axi_queue.push_back(op);
    axi_wait(op);
    if (op.bresp != RESP_OKAY || op.rresp != RESP_OKAY || op.rdata != 32'h5A)
      model.fail($sformatf("write and read of CFG_PORT_MASK together: read 0x%h", op.rdata));
    reg_write(ADDR_CFG_PORT_MASK, 8'hFF);

    // responses held off by the master for one and for three axi_clk edges, in each register domain
    held_edges = 0;
    for (int hold = 1; hold <= 3; hold += 2) begin
      response_hold = hold;
      reg_write(ADDR_SCRATCH, 32'hC0DE0000 + 32'(hold));
      reg_check(ADDR_SCRATCH);
      reg_write(ADDR_SCRATCH, 32'hFFFFFFFF, 4'b0011);
      reg_write(ADDR_CFG_PORT_MASK, 32'h3D);
      reg_check(ADDR_CFG_PORT_MASK);
      reg_write(ADDR_GROUP_TABLE + 12'(4 * hold), group_word(1, 6'(hold + 17), 4'(hold)));
      reg_check(ADDR_GROUP_TABLE + 12'(4 * hold));
      op = new();
      op.do_write = 1;
      op.do_read = 1;
      op.waddr = ADDR_SCRATCH;
      op.wdata = 32'hFACE0000 + 32'(hold);
      op.wstrb = 4'hF;
      op.raddr = ADDR_SCRATCH;
      model.write(ADDR_SCRATCH, op.wdata);
      axi_queue.push_back(op);
      axi_wait(op);
      if (op.bresp != RESP_OKAY || op.rresp != RESP_OKAY || op.rdata != op.wdata)
        model.fail($sformatf("write and read of SCRATCH together, responses held: read 0x%h", op.rdata));
      if (op.t_raccept <= op.t_b)
        model.fail("read taken before the write response that was held ahead of it");
    end
    response_hold = 0;
    if (held_edges != 9 * (1 + 3))
      model.fail($sformatf("bench: responses held for %0d axi_clk edges, expected %0d", held_edges, 9 * (1 + 3)));
    reg_write(ADDR_CFG_PORT_MASK, 8'hFF);

    // every port but 6 configured and carrying traffic
    std_config(4'd15);
    enable_ports(8'hBF);
    for (int p = 0; p < PORTS; p++)
      if (p != 6)
        for (int v = 0; v < 4; v++) traffic(p, v, dest_local({3'((p + v) % 8), 3'(v)}), 1, 5);
    gen_on = 1;

    // tables of idle port 6 alone, with stray bits that read as zero
    reg_write(ADDR_CFG_PORT_MASK, 8'h40);
    reg_write(ADDR_GROUP_TABLE + 12'd36, 32'hFFFF_FFFF);
    reg_write(ADDR_ROUTER_TABLE + 12'd16, 32'h7FFF_C0FF);
    reg_write(ADDR_PORT_CFG, 32'hFFF7_F9C7);
    reg_write(ADDR_CFG_PORT_MASK, 8'hFF);
    port_check(6, ADDR_GROUP_TABLE + 12'd36);
    reg_check(ADDR_ROUTER_TABLE + 12'd16);
    reg_check(ADDR_PORT_CFG);
    reg_check(ADDR_PORT_CTRL);
    reg_check(ADDR_CFG_READ_PORT);
    port_check(5, ADDR_GROUP_TABLE + 12'd36);
    reg_check(ADDR_ROUTER_TABLE + 12'd16);
    reg_check(ADDR_PORT_CFG);
    reg_write(ADDR_CFG_PORT_MASK, 8'h40);
    reg_write(ADDR_GROUP_TABLE + 12'd36, group_word(1, std_group_port(9), std_group_router(9)));
    reg_write(ADDR_ROUTER_TABLE + 12'd16, router_word(1, std_router_port(4)));
    reg_write(ADDR_PORT_CFG, cfg_word(MY_GROUP, MY_ROUTER, 4'd15));
    reg_write(ADDR_CFG_PORT_MASK, 8'hFF);
    port_check(6, ADDR_PORT_CFG);
    reg_check(ADDR_PORT_ENABLE);

    // port 6 enabled through PORT_CTRL, then again, then PORT_ENABLE with 1 and with 0: credits once
    reg_write(ADDR_CFG_PORT_MASK, 8'h40);
    enable_issued[6] = 1;
    reg_write(ADDR_PORT_CTRL, 32'h1);
    wait_cycles(40);
    reg_write(ADDR_PORT_CTRL, 32'h1);
    reg_write(ADDR_CFG_PORT_MASK, 8'hFF);
    reg_write(ADDR_PORT_ENABLE, 32'h40);
    reg_write(ADDR_PORT_ENABLE, 32'h0);
    wait_cycles(60);
    for (int v = 0; v < VCS; v++)
      if (credits_seen[6 * VCS + v] != DEPTH)
        model.fail($sformatf("port 6 VC %0d: %0d initial credits, expected %0d once", v, credits_seen[6 * VCS + v],
                             DEPTH));
    reg_check(ADDR_PORT_ENABLE);
    port_check(6, ADDR_PORT_CTRL);
    for (int v = 0; v < 4; v++) traffic(6, v, dest_local({3'((6 + v) % 8), 3'(v)}), 1, 5);
    wait_cycles(400);
    drain();

    // DOWN_DEPTH 2: two flits per output VC without credits back
    reg_write(ADDR_DOWN_DEPTH, 32'h2);
    reg_check(ADDR_DOWN_DEPTH);
    rx_hold[3 * VCS + 0] = 1;
    count = flits_on(3);
    for (int k = 0; k < 5; k++) send(2, 0, dest_local({3'd3, 3'd1}), 1);
    wait_cycles(60);
    if (flits_on(3) - count != 2)
      model.fail($sformatf("DOWN_DEPTH 2: %0d flits left on output 3 VC 0 with no credit back", flits_on(3) - count));
    drain();
    reg_write(ADDR_DOWN_DEPTH, DEPTH);

    // extra credits: sticky bit, write 1 to clear, counter stays at the depth
    extra_credit[4] = 2;
    wait_cycles(10);
    model.credit_err[4] = 1;
    reg_check(ADDR_CREDIT_ERR);
    rx_hold[4 * VCS + 2] = 1;
    count = flits_on(4);
    for (int k = 0; k < 6; k++) send(1, 2, dest_local({3'd4, 3'd0}), 1);
    wait_cycles(60);
    if (flits_on(4) - count != DEPTH)
      model.fail($sformatf("after an extra credit, %0d flits left on output 4 VC 2 with no credit back, expected %0d",
                           flits_on(4) - count, DEPTH));
    drain();
    reg_write(ADDR_CREDIT_ERR, 32'h0);
    reg_check(ADDR_CREDIT_ERR);
    reg_write(ADDR_CREDIT_ERR, 32'h10);
    reg_check(ADDR_CREDIT_ERR);
    extra_credit[0] = 5;
    extra_credit[7] = 0;
    wait_cycles(10);
    model.credit_err[0] = 1;
    model.credit_err[7] = 1;
    reg_check(ADDR_CREDIT_ERR);
    reg_write(ADDR_CREDIT_ERR, 32'h01);
    reg_check(ADDR_CREDIT_ERR);
    reg_write(ADDR_CREDIT_ERR, 32'hFF);
    reg_check(ADDR_CREDIT_ERR);

    // an extra credit on every output VC, one VC at a time on all outputs
    for (int v = 0; v < VCS; v++) begin
      foreach (extra_credit[j]) extra_credit[j] = v;
      wait_cycles(10);
      model.credit_err = 8'hFF;
      reg_check(ADDR_CREDIT_ERR);
      reg_write(ADDR_CREDIT_ERR, 32'hFF);
      reg_check(ADDR_CREDIT_ERR);
    end
    for (int j = 0; j < OUTPUTS; j++) begin
      count = flits_on(j);
      rx_hold[j * VCS + (j + 1) % 4] = 1;
      for (int k = 0; k < 4; k++) send((j + 2) % 8, (j + 1) % 4, dest_local({3'(j), 3'd0}), 1);
      wait_cycles(40);
      if (flits_on(j) - count != DEPTH)
        model.fail($sformatf("after extra credits, %0d flits left on output %0d VC %0d with no credit back, expected %0d",
                             flits_on(j) - count, j, (j + 1) % 4, DEPTH));
      drain();
    end

    // a MAC that sends to a full FIFO: the flit is dropped and counted, on every port
    rx_hold[1 * VCS + 1] = 1;
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 6; k++) send(p, 5, dest_local({3'd1, 3'd5}), 1);
    wait_cycles(80);
    for (int p = 0; p < PORTS; p++) begin
      if (mac_credit[p * VCS + 5] != 0) model.fail($sformatf("bench: port %0d VC 5 still holds credits before the overflow", p));
      rogue[p] = make_packet(p, 5, dest_local({3'd1, 3'd6}), 1);
    end
    wait_cycles(10);
    drain();
    for (int p = 0; p < PORTS; p++) port_check(p, ADDR_DROP_FULL);

    // write channels apart, data first and address first
    split_write(ADDR_SCRATCH, 32'h13579BDF, 1);
    reg_check(ADDR_SCRATCH);
    split_write(ADDR_SCRATCH, 32'h2468ACE0, 0);
    reg_check(ADDR_SCRATCH);
    split_write(ADDR_CFG_READ_PORT, 32'h3, 1);
    reg_check(ADDR_CFG_READ_PORT);

    // LFSR seed, a seed of 0, and one step per head routed
    reg_write(ADDR_CFG_PORT_MASK, 8'h08);
    reg_write(ADDR_LFSR_SEED, 32'h0);
    port_check(3, ADDR_LFSR_SEED);
    reg_write(ADDR_LFSR_SEED, 32'hBEEF);
    reg_check(ADDR_LFSR_SEED);
    reg_write(ADDR_CFG_PORT_MASK, 8'hFF);
    lfsr_after_heads(3, 1, one);
    lfsr_after_heads(3, 1, two);
    stepped_once = 0;
    for (int form = 0; form < 4; form++)
      if (one == lfsr_step(16'hBEEF, form) && two == lfsr_step(one, form)) stepped_once = 1;
    if (!stepped_once)
      model.fail($sformatf("LFSR from seed 0xbeef read 0x%h after one head and 0x%h after two, not one step each", one,
                           two));

    // a distinct value in every table entry, read back from every port
    for (int g = 0; g < 64; g++)
      reg_write(ADDR_GROUP_TABLE + 12'(4 * g), group_word(g % 3 != 0, 6'(g) ^ 6'h2A, 4'(g * 7)));
    for (int r = 0; r < 16; r++) reg_write(ADDR_ROUTER_TABLE + 12'(4 * r), router_word(r % 2 == 0, 6'(r * 4 + 3)));
    for (int p = 0; p < PORTS; p++) begin
      for (int g = 0; g < 64; g++) port_check(p, ADDR_GROUP_TABLE + 12'(4 * g));
      for (int r = 0; r < 16; r++) port_check(p, ADDR_ROUTER_TABLE + 12'(4 * r));
    end
    table_read_case();

    check_counters();
  endtask

  // A table read has no side effect. The reads above leave the entries as written, so every entry
  // is read again from the first and the last port, in reverse order.
  task automatic table_read_case();
    for (int p = 0; p < PORTS; p += PORTS - 1) begin
      for (int g = 63; g >= 0; g--) port_check(p, ADDR_GROUP_TABLE + 12'(4 * g));
      for (int r = 15; r >= 0; r--) port_check(p, ADDR_ROUTER_TABLE + 12'(4 * r));
    end
  endtask

  // Urgent contests at output 3 on output VC v, which port 6 holds with an open packet until the
  // release. Port 2 offers a probe flit on input VC v, and port 5 a single flit for the same output
  // VC that arrives RIVAL_LEAD_CYCLES before the release, too late to be urgent, in one of two
  // cycles so that its bids fall in either phase of the release. With toggle above 0 the receiver
  // returns one credit of the output VC every toggle cycles, each taken by the next body of the
  // open packet, so the probe has a credit hint for a few cycles in each period. Traffic that the
  // caller starts stops at the release.
  localparam int CONTEST_RELEASE_CYCLES = 400;
  localparam int RIVAL_LEAD_CYCLES = 150;
  localparam int HINT_TOGGLE_CYCLES = 28;

  task automatic urgent_contest(int v, int phase, int toggle, bit follow, output turret_packet probe,
                                output turret_packet second, output turret_packet rival);
    int slot;
    int length;
    slot = 3 * VCS + v;
    length = toggle > 0 ? 24 : 2;
    second = null;
    rx_hold[slot] = toggle > 0;
    mac_pause_at[6 * VCS + v] = length - 1;
    send(6, v, dest_ovc(6, 3, v, 3'd0), length);
    wait_cycles(20);
    probe = send_tracked(2, v, dest_ovc(2, 3, v, 3'd1), 1);
    if (follow) second = send_tracked(2, v, dest_ovc(2, 3, v, 3'd3), 1);
    for (int k = 0; k < CONTEST_RELEASE_CYCLES; k++) begin
      if (k == CONTEST_RELEASE_CYCLES - RIVAL_LEAD_CYCLES + phase)
        rival = send_tracked(5, v, dest_ovc(5, 3, v, 3'd2), 1);
      if (toggle > 0) rx_hold[slot] = k % toggle != 0;
      @(stepped);
    end
    rx_hold[slot] = 0;
    mac_pause_at[6 * VCS + v] = -1;
    gen_on = 0;
    wait_delivered();
  endtask

  function automatic void check_contest(string what, int v, turret_packet probe, turret_packet second,
                                        turret_packet rival);
    if (probe.seen == 0 || rival.seen == 0 || (second != null && second.seen == 0))
      model.fail($sformatf("%s, output 3 VC %0d: packets not delivered", what, v));
    else if (probe.out_cycle > rival.out_cycle)
      model.fail($sformatf("%s, output 3 VC %0d: the flit of port 2, waiting %0d cycles at the release, left %0d cycles after the flit of port 5, waiting %0d",
                           what, v, CONTEST_RELEASE_CYCLES, probe.out_cycle - rival.out_cycle, RIVAL_LEAD_CYCLES));
    else if (second != null && second.out_cycle < rival.out_cycle)
      model.fail($sformatf("%s, output 3 VC %0d: the flit behind the urgent one of port 2 left %0d cycles ahead of the flit of port 5, which was granted there less recently",
                           what, v, rival.out_cycle - second.out_cycle));
  endfunction

  // Starvation watch. The probe must be urgent at the release, so it leaves ahead of the late flit.
  // In the first cases the VC before it in the watch order holds a tail whose output VC (output 4)
  // has no credit left, in the FIFO entry of an earlier head whose output VC (output 1) has credits.
  // That VC holds the watch for HINT_WAIT cycles only. A second flit behind the probe is not urgent,
  // and it loses to the late flit, whose port was granted less recently. In the last cases the
  // probe has a credit hint for a few cycles in every HINT_TOGGLE_CYCLES, and no run without one
  // reaches HINT_WAIT, so it keeps the watch. Port 2 streams single flits to outputs 0 and 1 on two
  // other VCs meanwhile, because the watch counts only while the port's clock gate is open.
  task automatic urgent_watch_cases();
    turret_packet probe;
    turret_packet second;
    turret_packet rival;
    int o;
    reg_write(ADDR_DOWN_DEPTH, 32'd7);
    for (int v = 0; v < VCS; v++) begin
      o = (v + 7) % VCS;
      for (int phase = 0; phase < 2; phase++) begin
        send(2, o, dest_ovc(2, 1, o, 3'd0), 1);
        wait_delivered();
        rx_hold[4 * VCS + o] = 1;
        for (int k = 0; k < 6; k++) send(7, o, dest_ovc(7, 4, o, 3'd0), 1);
        wait_delivered();
        send(2, o, dest_ovc(2, 4, o, 3'd1), 2);
        wait_cycles(20);
        urgent_contest(v, phase, 0, 1, probe, second, rival);
        check_contest($sformatf("watch passing a tail without credit on VC %0d", o), v, probe, second, rival);
        drain();
      end
    end
    reg_write(ADDR_DOWN_DEPTH, DEPTH);
    for (int v = 1; v < VCS; v += 5)
      for (int phase = 0; phase < 2; phase++) begin
        for (int j = 0; j < 2; j++) traffic(2, (v + 2 + 2 * j) % VCS, dest_ovc(2, j, (v + 2 + 2 * j) % VCS, 3'd0), 1, 1);
        gen_on = 1;
        urgent_contest(v, phase, HINT_TOGGLE_CYCLES, 0, probe, second, rival);
        check_contest("credit hint in short runs", v, probe, second, rival);
        drain();
      end
    check_counters();
  endtask

  // model: the cases found by the protocol models of the credit link and the allocation pipeline
  task automatic test_model();
    int start_count;
    int share[PORTS];
    int total;
    power_up(16);
    basic_checks();
    std_config(4'd15);
    seed_ports();
    enable_ports(8'hFF);

    // (a) follow-on bids that lose: two-flit packets from two ports on one output
    traffic(0, 1, dest_local({3'd6, 3'd0}), 2, 2);
    traffic(1, 2, dest_local({3'd6, 3'd1}), 2, 3);
    traffic(2, 1, dest_local({3'd6, 3'd2}), 3, 8);
    gen_on = 1;
    wait_cycles(600);
    drain();

    // (b) input VCs 1 (diverting here) and 5 (diverted upstream) of port 4 mid-packet on output 5 VC 5,
    // the minimal output 0 held at level 15 by credits kept downstream
    for (int g = 0; g < 64; g++)
      if (g != 8 && g != 3) reg_write(ADDR_GROUP_TABLE + 12'(4 * g), group_word(1, {3'd5, 3'(g % 8)}, 4'd7));
    for (int v = 0; v < VCS; v++) begin
      if (v == 1) continue;
      rx_hold[0 * VCS + v] = 1;
      if (v < 4) send(7, v, dest_local({3'd0, 3'(v)}), 3);
      else send(7, v, dest(6'd8, 4'd0, 6'd0, 1, 6'd8), 3);
    end
    wait_cycles(40);
    reg_write(ADDR_CFG_PORT_MASK, 8'h10);
    reg_write(ADDR_PORT_CFG, cfg_word(MY_GROUP, MY_ROUTER, 4'd0));
    reg_write(ADDR_CFG_PORT_MASK, 8'hFF);
    start_count = model.ports[4].diverts;
    mac_rate[4] = 50;
    traffic(4, 1, dest(6'd8, 4'd1, 6'd1), 3, 8);
    traffic(4, 5, dest(6'd8, 4'd2, 6'd2, 1, 6'd30), 3, 8);
    gen_on = 1;
    wait_cycles(600);
    gen_on = 0;
    wait_delivered(400);
    $display("model: %0d heads from port 4 VC 1 diverted", model.ports[4].diverts - start_count);
    if (model.ports[4].diverts - start_count < 10) model.fail("too few diverted heads for case (b)");
    mac_rate[4] = 100;
    drain();

    // (c) single-flit packets from port 1 against streaming ports 0 and 7 on output 2
    for (int v = 0; v < 3; v++) begin
      traffic(0, v, dest_local({3'd2, 3'd0}), 3, 8);
      traffic(7, v, dest_local({3'd2, 3'd7}), 3, 8);
    end
    traffic(1, 3, dest_local({3'd2, 3'd1}), 1, 1);
    gen_on = 1;
    wait_cycles(100);
    foreach (share[p]) share[p] = model.port_flits[p][2];
    wait_cycles(600);
    total = 0;
    foreach (share[p]) begin
      share[p] = model.port_flits[p][2] - share[p];
      total += share[p];
    end
    $display("model: port 1 got %0d of %0d flits on output 2", share[1], total);
    if (share[1] * 5 < total) model.fail($sformatf("port 1 got %0d of %0d flits on output 2", share[1], total));
    drain();

    // (d) credits returning in the cycle of a grant on an output VC's last credit
    for (int depth = 1; depth <= 2; depth++) begin
      reg_write(ADDR_DOWN_DEPTH, depth);
      rx_jitter = 3;
      traffic(0, 0, dest_local({3'd3, 3'd0}), 1, 4);
      traffic(1, 4, dest_local({3'd3, 3'd1}), 1, 4);
      traffic(2, 1, dest_local({3'd3, 3'd2}), 1, 2);
      gen_on = 1;
      wait_cycles(500);
      drain();
    end
    reg_write(ADDR_DOWN_DEPTH, DEPTH);
    check_counters();
    urgent_watch_cases();
  endtask

  // alloc_wait: three patterns of bids at one output, in each of which every flit must leave within
  // WAIT_BOUND_CYCLES of its lk_valid while the other traffic goes on. Every port is in group 21 at
  // router 6 with BIAS 15 and every head goes to that router, so the switch port is dst_port. The
  // downstream depth is 7 and every credit comes back one cycle after its flit. A combination is a
  // start offset (0 to 20) and a variant, which sets the MAC policy that a case leaves open
  // (round-robin, random or lowest VC first) and the seed.
  localparam int WAIT_BOUND_CYCLES = 400;

  // The traffic runs this long past the bound after the late start, so a flit that starves from then
  // on is held well past the bound.
  localparam int ALLOC_MARGIN_CYCLES = 280;

  // Six combinations of each case run by default (offset * 3 + variant); +sweep runs all 63.
  localparam int ALLOC_PICKS_A[6] = '{0, 1, 3, 9, 11, 25};
  localparam int ALLOC_PICKS_B[6] = '{0, 1, 3, 4, 5, 6};
  localparam int ALLOC_PICKS_C[6] = '{0, 1, 2, 31, 32, 53};

  // alloc_stuck: cases A and B beside a VC of the waiting port that cannot be served. Port 5 first
  // takes output 7 VC 0, with seven single flits whose credits the receiver keeps or with the head of
  // a packet whose tail its MAC holds back. Input VC 4 of the waiting port (0 in case A, 1 in case B)
  // then offers a single flit for that output VC, which stays stuck to the end, and the case starts
  // STUCK_LEAD_CYCLES later. In these cases the variant's MAC policy also holds for port 0 in case A.
  localparam int HOLD_NONE = 0;
  localparam int HOLD_CREDITS = 1;
  localparam int HOLD_OUTPUT_VC = 2;
  localparam int HELD_CREDITS_BOUND_CYCLES = 432;
  localparam int HELD_VC_BOUND_CYCLES = 912;
  localparam int STUCK_LEAD_CYCLES = 300;

  // case, hold and default picks of each stuck case; +sweep runs all 42 (offset 0 to 13)
  localparam int STUCK_CASE[3] = '{1, 1, 0};
  localparam int STUCK_HOLD[3] = '{HOLD_CREDITS, HOLD_OUTPUT_VC, HOLD_CREDITS};
  localparam int STUCK_PICKS[3][3] = '{'{7, 17, 36}, '{4, 23, 30}, '{2, 16, 39}};

  // alloc_slow: cases B and A with output VC 0 of the contended output (2 in case B, 0 in case A)
  // slow, its receiver returning one credit every period cycles while it holds any. Every period is
  // longer than HINT_WAIT and the last one is longer than URGENT_WAIT, and every flit is still held to
  // slow_bound of the period. In case B port 1 picks at random among its VCs that hold a credit.
  localparam int HOLD_SLOW = 3;
  localparam int SLOW_BASE_CYCLES = 400;
  localparam int SLOW_RETURNS = 8;
  localparam int SLOW_PERIODS[4] = '{44, 56, 64, 300};

  // case and default picks of each slow case, run at every period; +sweep runs all 42 (offset 0 to 13)
  localparam int SLOW_CASE[2] = '{1, 0};
  localparam int SLOW_PICKS[2][2] = '{'{10, 23}, '{13, 28}};

  function automatic int slow_bound(int period);
    return SLOW_BASE_CYCLES + SLOW_RETURNS * period;
  endfunction

  task automatic link_setup(logic [5:0] group, logic [3:0] router);
    reset_pulse(8, 0, null, null);
    wait_cycles(4);
    reg_write(ADDR_PORT_CFG, cfg_word(group, router, 4'd15));
    reg_write(ADDR_DOWN_DEPTH, 32'd7);
    enable_ports(8'hFF);
    foreach (rx_delay[j]) rx_delay[j] = -1;
  endtask

  // Traffic of one input VC to output j on output VC ovc, addressed to this router
  function automatic void case_traffic(int p, int v, int j, int ovc, int min_len, int max_len, int budget = -1);
    traffic(p, v, dest(model.ports[p].my_group, model.ports[p].my_router, {3'(j), 3'(p)}), min_len, max_len, budget);
    expect_out[p * VCS + v] = j;
    expect_ovc[p * VCS + v] = ovc;
  endfunction

  function automatic void check_outputs(string what);
    int pv;
    foreach (made[k]) begin
      pv = made[k].port * VCS + made[k].vc;
      if (made[k].seen > 0 && (made[k].out_j != expect_out[pv] || made[k].out_ovc != 3'(expect_ovc[pv])))
        model.fail($sformatf("%s: packet %0d from port %0d VC %0d left on output %0d VC %0d, expected output %0d VC %0d",
                             what, made[k].id, made[k].port, made[k].vc, made[k].out_j, made[k].out_ovc,
                             expect_out[pv], expect_ovc[pv]));
    end
    made.delete();
  endfunction

  function automatic string hold_name(int hold);
    if (hold == HOLD_CREDITS) return "with held credits";
    if (hold == HOLD_OUTPUT_VC) return "with a held output VC";
    return "";
  endfunction

  function automatic int hold_bound(int hold);
    if (hold == HOLD_CREDITS) return HELD_CREDITS_BOUND_CYCLES;
    if (hold == HOLD_OUTPUT_VC) return HELD_VC_BOUND_CYCLES;
    return WAIT_BOUND_CYCLES;
  endfunction

  // Port 5 takes output 7 VC 0, then input VC 4 of port p waits for it
  task automatic block_output_vc(int hold, int p);
    turret_packet taken[$];
    dest_t d;
    d = dest(model.ports[5].my_group, model.ports[5].my_router, {3'd7, 3'd5});
    expect_out[5 * VCS] = 7;
    expect_ovc[5 * VCS] = 0;
    if (hold == HOLD_CREDITS) begin
      rx_hold[7 * VCS] = 1;
      for (int k = 0; k < 7; k++) taken.push_back(send_tracked(5, 0, d, 1));
    end else begin
      mac_pause_at[5 * VCS] = 1;
      taken.push_back(send_tracked(5, 0, d, 2));
    end
    for (int k = 0; k < 100 && taken[taken.size() - 1].seen == 0; k++) @(stepped);
    foreach (taken[k])
      if (taken[k].seen == 0)
        model.fail($sformatf("bench: packet %0d from port 5 VC 0 not on output 7 within 100 cycles", taken[k].id));

    d = dest(model.ports[p].my_group, model.ports[p].my_router, {3'd7, 3'(p)});
    stuck_packet = send_tracked(p, 4, d, 1);
    expect_out[p * VCS + 4] = 7;
    expect_ovc[p * VCS + 4] = 0;
    wait_cycles(STUCK_LEAD_CYCLES);
  endtask

  task automatic alloc_case(int which, int offset, int variant, int hold, output int longest, input int period = 0);
    turret_packet oldest;
    string what;
    int errors;
    int bound;
    link_setup(6'd21, 4'd6);
    rng = new(100000 * period + 10000 * hold + 1000 * (which + 1) + 10 * offset + variant);
    foreach (mac_policy[p]) mac_policy[p] = variant == 0 ? MAC_ROUND_ROBIN : variant == 1 ? MAC_RANDOM : MAC_LOWEST;
    keep_made = 1;
    errors = model.errors;
    model.max_wait = 0;
    bound = hold == HOLD_SLOW ? slow_bound(period) : hold_bound(hold);
    wait_bound = bound;
    if (hold == HOLD_CREDITS || hold == HOLD_OUTPUT_VC) block_output_vc(hold, which == 0 ? 0 : 1);
    if (hold == HOLD_SLOW) rx_period[(which == 0 ? 0 : 2) * VCS] = period;
    case (which)
      0: begin
        for (int p = 1; p <= 3; p++) case_traffic(p, 0, 0, 0, 2, 2);
        gen_on = 1;
        wait_cycles(30 + offset);
        if (hold == HOLD_NONE) mac_policy[0] = MAC_RANDOM;
        case_traffic(0, 1, 2, 1, 1, 1);
        case_traffic(0, 2, 3, 2, 1, 1);
        case_traffic(0, 3, 2, 3, 1, 1);
        case_traffic(0, 0, 0, 0, 1, 1);
      end
      1: begin
        case_traffic(0, 0, 2, 0, 2, 2);
        case_traffic(4, 0, 2, 0, 3, 3);
        gen_on = 1;
        wait_cycles(30 + offset);
        if (hold == HOLD_SLOW) mac_policy[1] = MAC_RANDOM;
        case_traffic(1, 0, 2, 0, 2, 2);
        for (int v = 1; v <= 3; v++) case_traffic(1, v, 2, v, 3, 3);
      end
      default: begin
        case_traffic(1, 1, 0, 1, 1, 1);
        case_traffic(2, 1, 0, 1, 1, 1);
        case_traffic(3, 0, 0, 0, 2, 2);
        case_traffic(3, 1, 0, 1, 1, 1);
        gen_on = 1;
        wait_cycles(offset);
        case_traffic(0, 0, 0, 0, 2, 2);
      end
    endcase
    wait_cycles(bound + ALLOC_MARGIN_CYCLES);
    longest = oldest_wait(oldest);
    if (model.max_wait > longest) begin
      longest = model.max_wait;
      oldest = model.max_wait_packet;
    end
    if (hold == HOLD_NONE)
      what = $sformatf("alloc_wait case %s offset %0d variant %0d", which == 0 ? "A" : which == 1 ? "B" : "C", offset,
                       variant);
    else if (hold == HOLD_SLOW)
      what = $sformatf("alloc_slow case %s with a credit every %0d cycles offset %0d variant %0d", which == 0 ? "A" : "B",
                       period, offset, variant);
    else
      what = $sformatf("alloc_stuck case %s %s offset %0d variant %0d", which == 0 ? "A" : "B", hold_name(hold), offset,
                       variant);
    if (stuck_packet != null && stuck_packet.seen != 0)
      model.fail($sformatf("bench: %s: stuck flit of port %0d VC 4 left before output 7 VC 0 was released", what,
                           stuck_packet.port));
    wait_bound = 0;
    stuck_packet = null;
    $display("%s: longest wait %0d cycles (port %0d VC %0d), %0d errors", what, longest, oldest == null ? -1 : oldest.port,
             oldest == null ? -1 : oldest.vc, model.errors - errors);

    // held tail released here, held credits in drain
    mac_pause_at[5 * VCS] = -1;
    drain();
    keep_made = 0;
    check_outputs(what);
    foreach (mac_policy[p]) mac_policy[p] = MAC_ROUND_ROBIN;
  endtask

  task automatic alloc_wait_cases();
    int longest;
    int worst;
    int failed;
    int runs;
    int pick;
    bit sweep;
    sweep = $test$plusargs("sweep");
    worst = 0;
    for (int which = 0; which < 3; which++) begin
      failed = 0;
      runs = 0;
      for (int k = 0; k < (sweep ? 63 : 6); k++) begin
        pick = sweep ? k : which == 0 ? ALLOC_PICKS_A[k] : which == 1 ? ALLOC_PICKS_B[k] : ALLOC_PICKS_C[k];
        alloc_case(which, pick / 3, pick % 3, HOLD_NONE, longest);
        runs++;
        if (longest > WAIT_BOUND_CYCLES) failed++;
        if (longest > worst) worst = longest;
      end
      $display("alloc_wait: case %s, %0d of %0d combinations over the bound of %0d cycles", which == 0 ? "A" :
               which == 1 ? "B" : "C", failed, runs, WAIT_BOUND_CYCLES);
    end
    $display("FIGURE alloc_wait_max_cycles %0d", worst);
    check_counters();
  endtask

  task automatic alloc_stuck_cases();
    int longest;
    int most;
    int worst;
    int failed;
    int runs;
    int pick;
    int bound;
    bit sweep;
    sweep = $test$plusargs("sweep");
    worst = 0;
    for (int kind = 0; kind < 3; kind++) begin
      failed = 0;
      runs = 0;
      most = 0;
      bound = hold_bound(STUCK_HOLD[kind]);
      for (int k = 0; k < (sweep ? 42 : 3); k++) begin
        pick = sweep ? k : STUCK_PICKS[kind][k];
        alloc_case(STUCK_CASE[kind], pick / 3, pick % 3, STUCK_HOLD[kind], longest);
        runs++;
        if (longest > bound) failed++;
        if (longest > most) most = longest;
      end
      if (most > worst) worst = most;
      $display("alloc_stuck: case %s %s, %0d of %0d combinations over the bound of %0d cycles, longest wait %0d",
               STUCK_CASE[kind] == 0 ? "A" : "B", hold_name(STUCK_HOLD[kind]), failed, runs, bound, most);
    end
    $display("FIGURE alloc_stuck_max_cycles %0d", worst);
    check_counters();
  endtask

  task automatic alloc_slow_cases();
    int longest;
    int most;
    int worst;
    int failed;
    int runs;
    int pick;
    int bound;
    bit sweep;
    sweep = $test$plusargs("sweep");
    worst = 0;
    foreach (SLOW_PERIODS[n]) begin
      bound = slow_bound(SLOW_PERIODS[n]);
      for (int kind = 0; kind < 2; kind++) begin
        failed = 0;
        runs = 0;
        most = 0;
        for (int k = 0; k < (sweep ? 42 : 2); k++) begin
          pick = sweep ? k : SLOW_PICKS[kind][k];
          alloc_case(SLOW_CASE[kind], pick / 3, pick % 3, HOLD_SLOW, longest, SLOW_PERIODS[n]);
          runs++;
          if (longest > bound) failed++;
          if (longest > most) most = longest;
        end
        if (most > worst) worst = most;
        $display("alloc_slow: case %s with a credit every %0d cycles, %0d of %0d combinations over the bound of %0d cycles, longest wait %0d",
                 SLOW_CASE[kind] == 0 ? "A" : "B", SLOW_PERIODS[n], failed, runs, bound, most);
      end
    end
    $display("FIGURE alloc_slow_max_cycles %0d", worst);
    check_counters();
  endtask

  // alloc_pick: a waiting VC beside another urgent VC of its port whose hint comes back just before
  // each release of the waiting VC's output VC. Port 2 holds output 1 VC 0 with a long packet that
  // takes the one credit output 1 returns in each period, so port 0 VC 0 behind it is urgent and
  // its hint comes back once a period. Port 1 holds output 0 VC 1 with packets of a head and a
  // tail, and port 0 VC 1 sends single flits there. Each tail loses its first bid to a single flit
  // of port 3, is granted in the cycle after the hint of VC 0 comes back, and the next head follows
  // it as a follow-on. After the warm-up output 0 returns its two credits of a period only once the
  // downstream holds them all, so the hint of VC 1 drops in every period. Every flit of VC 1 is held
  // to the bound beside an owned output VC plus the allowance of the slow cases at this period.
  localparam int PICK_PERIOD_CYCLES = 12;
  localparam int PICK_WARMUP_PERIODS = 10;

  // An even depth, so that the pairs of flits of port 1 leave output 0 VC 1 without a credit.
  localparam int PICK_DEPTH = 6;

  task automatic alloc_pick_case();
    turret_packet oldest;
    dest_t d;
    string what;
    int errors;
    int bound;
    int run;
    int phase;
    int longest;
    int shared;
    link_setup(6'd21, 4'd6);
    reg_write(ADDR_DOWN_DEPTH, PICK_DEPTH);
    keep_made = 1;
    errors = model.errors;
    model.max_wait = 0;
    bound = HELD_VC_BOUND_CYCLES + SLOW_RETURNS * PICK_PERIOD_CYCLES;
    run = PICK_WARMUP_PERIODS * PICK_PERIOD_CYCLES + bound + ALLOC_MARGIN_CYCLES;
    wait_bound = bound;

    // output 1 VC 0 held by port 2, port 0 VC 0 behind it
    rx_hold[1 * VCS] = 1;
    d = dest(model.ports[2].my_group, model.ports[2].my_router, {3'd1, 3'd2});
    void'(send_tracked(2, 0, d, run / PICK_PERIOD_CYCLES + 40));
    expect_out[2 * VCS] = 1;
    expect_ovc[2 * VCS] = 0;
    wait_cycles(40);
    d = dest(model.ports[0].my_group, model.ports[0].my_router, {3'd1, 3'd0});
    stuck_packet = send_tracked(0, 0, d, 1);
    expect_out[0] = 1;
    expect_ovc[0] = 0;

    // output 0 VC 1 held by port 1, port 0 VC 1 waiting for it
    mac_pause_at[1 * VCS + 1] = 1;
    case_traffic(1, 1, 0, 1, 2, 2);
    case_traffic(0, 1, 0, 1, 1, 1);
    expect_out[3 * VCS + 2] = 0;
    expect_ovc[3 * VCS + 2] = 2;
    gen_on = 1;
    wait_cycles(20);

    d = dest(model.ports[3].my_group, model.ports[3].my_router, {3'd0, 3'd3});
    shared = 0 * VCS + 1;
    for (int k = 0; k < run; k++) begin
      phase = k % PICK_PERIOD_CYCLES;

      // tail of port 1, with the flit of port 3 one cycle ahead
      mac_pause_at[1 * VCS + 1] = phase == 0 ? -1 : 1;
      if (phase == PICK_PERIOD_CYCLES - 1) send(3, 2, d, 1);

      // credit for the long packet
      rx_hold[1 * VCS] = phase != 2;

      // output 0 VC 1 topped up to two credits
      if (k >= PICK_WARMUP_PERIODS * PICK_PERIOD_CYCLES)
        rx_hold[shared] = !(phase == 10 && rx_occupancy[shared] >= PICK_DEPTH
                            || phase == 11 && rx_occupancy[shared] >= PICK_DEPTH - 1);
      @(stepped);
    end

    longest = oldest_wait(oldest);
    if (model.max_wait > longest) begin
      longest = model.max_wait;
      oldest = model.max_wait_packet;
    end
    what = $sformatf("alloc_pick with a credit every %0d cycles", PICK_PERIOD_CYCLES);
    if (stuck_packet.seen != 0)
      model.fail($sformatf("bench: %s: flit of port 0 VC 0 left while port 2 held output 1 VC 0", what));
    wait_bound = 0;
    stuck_packet = null;
    $display("%s: longest wait %0d cycles (port %0d VC %0d) against the bound of %0d cycles, %0d errors", what, longest,
             oldest == null ? -1 : oldest.port, oldest == null ? -1 : oldest.vc, bound, model.errors - errors);
    $display("FIGURE alloc_pick_max_cycles %0d", longest);

    // held tails released here, held credits and the rest of the long packet in drain
    mac_pause_at[1 * VCS + 1] = -1;
    drain();
    keep_made = 0;
    check_outputs(what);
  endtask

  // drop_stream: a route drop on one VC while the port is granted in every cycle on four others.
  // The group table keeps its reset value, so group 3 has no valid entry.
  task automatic drop_stream_case();
    turret_packet dropped;
    int pv;
    int count;
    int credits;
    int back;
    link_setup(6'd7, 4'd1);
    mac_policy[0] = MAC_LOWEST;
    for (int v = 4; v < 8; v++) case_traffic(0, v, 0, v - 4, 1, 1, 125);
    gen_on = 1;
    wait_cycles(100);

    count = flits_on(0);
    wait_cycles(200);
    count = flits_on(0) - count;
    $display("FIGURE drop_stream_flits_in_200 %0d", count);
    if (count != 200) model.fail($sformatf("stream of single flits from port 0: %0d flits in 200 cycles, expected 200", count));

    pv = 0 * VCS + 1;
    credits = credits_seen[pv];
    dropped = send_tracked(0, 1, dest(6'd3, 4'd0, 6'd0), 2);
    while (dropped.sent < 2) @(stepped);
    back = -1;
    for (int k = 0; k <= 100 && back < 0; k++) begin
      if (credits_seen[pv] - credits >= 2) back = cycle - dropped.link_cycle[1];
      else @(stepped);
    end
    for (int v = 4; v < 8; v++)
      if (gen_budget[0 * VCS + v] == 0 && mac_queue[0 * VCS + v].size() == 0)
        model.fail($sformatf("bench: stream on VC %0d ended before the drop was judged", v));
    $display("FIGURE drop_credit_cycles %0d", back < 0 ? 999 : back);
    if (back < 0 || back > 10)
      model.fail($sformatf("both credits of a dropped packet on VC 1 back %s after its tail, expected within 10 cycles",
                           back < 0 ? "not within 100 cycles" : $sformatf("%0d cycles", back)));
    drain();
    check_counters();
  endtask

  // drop_idle: a dropped two-flit packet on each port while the block is otherwise idle. No other
  // flit holds the port's clock gate open, so the tail is read only if the dropped packet keeps it
  // open by itself.
  localparam int DROP_IDLE_BOUND_CYCLES = 10;

  task automatic drop_idle_case();
    turret_packet dropped;
    int pv;
    int credits;
    int back;
    link_setup(6'd7, 4'd1);
    for (int p = 0; p < PORTS; p++) begin
      pv = p * VCS + (p + 1) % VCS;
      wait_cycles(20);
      credits = credits_seen[pv];
      dropped = send_tracked(p, (p + 1) % VCS, dest(6'd3, 4'd0, 6'd0), 2);
      while (dropped.sent < 2) @(stepped);
      back = -1;
      for (int k = 0; k <= 100 && back < 0; k++) begin
        if (credits_seen[pv] - credits >= 2) back = cycle - dropped.link_cycle[1];
        else @(stepped);
      end
      if (back < 0 || back > DROP_IDLE_BOUND_CYCLES)
        model.fail($sformatf("port %0d VC %0d: credits of a dropped packet on an idle port back %s after its tail, expected within %0d cycles",
                             p, (p + 1) % VCS, back < 0 ? "not within 100 cycles" : $sformatf("%0d cycles", back),
                             DROP_IDLE_BOUND_CYCLES));
    end
    drain();
    check_counters();
  endtask

  // port_rate: one port on four VCs to four outputs, then a permutation on four VCs per port
  localparam int PERM_WINDOW_CYCLES = 2000;

  task automatic port_rate_cases();
    int start_count[OUTPUTS];
    int count;
    int idle;
    int idle_most;
    int slowest;

    // one port, lowest VC with a credit first
    link_setup(6'd21, 4'd6);
    mac_policy[0] = MAC_LOWEST;
    for (int v = 0; v < 4; v++) case_traffic(0, v, v, v, 1, 1);
    gen_on = 1;
    wait_cycles(100);
    count = 0;
    for (int j = 0; j < 4; j++) count -= flits_on(j);
    wait_cycles(1000);
    for (int j = 0; j < 4; j++) count += flits_on(j);
    $display("FIGURE one_port_flits_in_1000 %0d", count);
    if (count != 1000) model.fail($sformatf("port 0 on four VCs and four outputs: %0d flits in 1000 cycles", count));
    drain();
    mac_policy[0] = MAC_ROUND_ROBIN;

    // every port to an output of its own, random VC with a credit first
    foreach (mac_policy[p]) mac_policy[p] = MAC_RANDOM;
    for (int p = 0; p < PORTS; p++)
      for (int v = 0; v < 4; v++) case_traffic(p, v, (p + 5) % 8, v, 1, 8);
    gen_on = 1;
    wait_cycles(100);
    foreach (start_count[j]) start_count[j] = flits_on(j);
    wait_cycles(PERM_WINDOW_CYCLES);
    idle = 0;
    slowest = 0;
    idle_most = 0;
    for (int j = 0; j < OUTPUTS; j++) begin
      count = PERM_WINDOW_CYCLES - (flits_on(j) - start_count[j]);
      idle += count;
      if (count > idle_most) begin
        idle_most = count;
        slowest = j;
      end
    end
    $display("port_rate: permutation, %0d idle output cycles in %0d cycles on eight outputs, %0d on output %0d", idle,
             PERM_WINDOW_CYCLES, idle_most, slowest);
    $display("FIGURE perm_idle_output_cycles %0d", idle);
    if (idle != 0) model.fail($sformatf("%0d idle output cycles on conflict-free traffic over %0d cycles", idle,
                                        PERM_WINDOW_CYCLES));
    drain();
    foreach (mac_policy[p]) mac_policy[p] = MAC_ROUND_ROBIN;
    check_counters();
  endtask

  // single_flit: single-flit packets from each port in ports on input VC 2, all to output 5 VC 2. A
  // port bids its next single flit as a follow-on behind the last one, so output 5 is never idle.
  localparam int SINGLE_WINDOW_CYCLES = 1000;

  task automatic single_flit_case(logic [7:0] ports);
    string what;
    int count;
    what = $sformatf("single flits from %0d ports to output 5", $countones(ports));
    link_setup(6'd21, 4'd6);
    keep_made = 1;
    for (int p = 0; p < PORTS; p++) if (ports[p]) case_traffic(p, 2, 5, 2, 1, 1);
    gen_on = 1;
    wait_cycles(100);

    count = flits_on(5);
    wait_cycles(SINGLE_WINDOW_CYCLES);
    count = flits_on(5) - count;
    $display("%s: %0d flits in %0d cycles", what, count, SINGLE_WINDOW_CYCLES);
    $display("FIGURE single_flit_%0d_ports_in_1000 %0d", $countones(ports), count);
    if (count != SINGLE_WINDOW_CYCLES)
      model.fail($sformatf("%s: %0d flits in %0d cycles, expected one per cycle", what, count, SINGLE_WINDOW_CYCLES));
    drain();
    keep_made = 0;
    check_outputs(what);
  endtask

  // ---------------------------------------------------------------------------------------------

  initial begin : watchdog
    wait (model != null);
    while (cycle < ($test$plusargs("sweep") ? 8 * WATCHDOG_CYCLES : WATCHDOG_CYCLES)) @(stepped);
    model.fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = new(seed);
    model = new(DEPTH);
    reset_low_step = 0;
    reset_high_step = -1;
    foreach (mac_rate[p]) mac_rate[p] = 100;
    peers_reset();
    $display("test %s, seed %0d, clk period %0.3f ns, FIFO depth %0d", test_name, seed, period_ns, DEPTH);

    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "twoport": test_twoport();
      "perm": test_perm();
      "latency": test_latency();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_both": test_reset_both();
      "contention": test_contention();
      "divert": test_divert();
      "config": test_config();
      "model": test_model();
      default: model.fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(10);
    $display("%0d cycles, %0d heads, %0d diverted, %0d errors", cycle, model.heads_seen, model.diverted_heads,
             model.errors);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
