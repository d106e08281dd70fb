// Reference model of TURRET-RIP: routing, flit order, ownership, credits and registers
package turret_ref_pkg;

  localparam int PORTS = 8;
  localparam int VCS = 8;
  localparam int OUTPUTS = 8;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_SCRATCH = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_PORT_ENABLE = 12'h100;
  localparam logic [11:0] ADDR_CFG_PORT_MASK = 12'h104;
  localparam logic [11:0] ADDR_CFG_READ_PORT = 12'h108;
  localparam logic [11:0] ADDR_DOWN_DEPTH = 12'h10C;
  localparam logic [11:0] ADDR_CREDIT_ERR = 12'h110;
  localparam logic [11:0] ADDR_XO_FLITS = 12'h120;
  localparam logic [11:0] ADDR_GROUP_TABLE = 12'h800;
  localparam logic [11:0] ADDR_ROUTER_TABLE = 12'hA00;
  localparam logic [11:0] ADDR_PORT_CFG = 12'hC00;
  localparam logic [11:0] ADDR_LFSR_SEED = 12'hC04;
  localparam logic [11:0] ADDR_PORT_CTRL = 12'hC08;
  localparam logic [11:0] ADDR_RX_FLITS = 12'hC10;
  localparam logic [11:0] ADDR_DROP_FULL = 12'hC14;
  localparam logic [11:0] ADDR_DROP_ROUTE = 12'hC18;
  localparam logic [11:0] ADDR_DIVERTS = 12'hC1C;

  localparam logic [31:0] ID_VALUE = 32'h54525031;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [127:0] PATCH_MASK = ~((128'h1 << 109) | (128'h3F << 103));

  // Deterministic random numbers, independent of the simulator's own generator
  class turret_rng;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = 64'h9E3779B97F4A7C15 ^ 64'(seed);
      if (state == 0) state = 1;
    endfunction

    function logic [31:0] next32();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32] ^ state[31:0];
    endfunction

    function int below(int range);
      if (range <= 1) return 0;
      return int'(next32() % 32'(range));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [127:0] wide();
      return {next32(), next32(), next32(), next32()};
    endfunction
  endclass

  // Head flit fields
  function automatic logic [127:0] make_head(logic [1:0] kind, logic [5:0] dst_group, logic [3:0] dst_router,
                                             logic [5:0] dst_port, bit divert, logic [5:0] int_group,
                                             logic [127:0] payload);
    logic [127:0] flit;
    flit = payload;
    flit[127:126] = kind;
    flit[125:120] = dst_group;
    flit[119:116] = dst_router;
    flit[115:110] = dst_port;
    flit[109] = divert;
    flit[108:103] = int_group;
    return flit;
  endfunction

  function automatic logic [1:0] hops(int in_vc, bit global_link);
    int count;
    count = (in_vc % 4) + (global_link ? 1 : 0);
    if (count > 3) count = 3;
    return 2'(count);
  endfunction

  // One packet, from the MAC's link to a crossbar output
  class turret_packet;
    int id;
    int port;
    int vc;
    logic [127:0] flits[$];

    // what the test asserts about the route
    bit no_divert;
    bit must_divert;
    int divert_level;

    // route of the head, worked out when the head enters the port
    bit drop;
    int min_out;
    logic [2:0] min_bits;
    logic [2:0] min_ovc;
    logic [127:0] min_head;
    bit may_divert;

    // progress
    int sent;
    int seen;
    int send_cycle;
    int link_cycle[$];
    bit late;
    int out_cycle;
    int end_cycle;
    int out_j;
    logic [2:0] out_ovc;
    logic [2:0] out_bits;
    bit diverted;

    function new(int id, int port, int vc);
      this.id = id;
      this.port = port;
      this.vc = vc;
      divert_level = -1;
      out_j = -1;
    endfunction
  endclass

  // Configuration and counters of one partition
  class turret_port_state;
    logic [5:0] my_group;
    logic [3:0] my_router;
    logic [3:0] bias;
    bit gt_valid[64];
    logic [5:0] gt_port[64];
    logic [3:0] gt_router[64];
    bit rt_valid[16];
    logic [5:0] rt_port[16];
    bit enable;
    logic [15:0] lfsr;
    bit lfsr_known;
    logic [15:0] candidate_lfsr;
    int heads_since_seed;
    logic [31:0] rx_flits;
    logic [31:0] drop_full;
    logic [31:0] drop_route;
    logic [31:0] diverts;

    function new();
      reset();
    endfunction

    function void reset();
      my_group = 0;
      my_router = 0;
      bias = 0;
      foreach (gt_valid[g]) begin
        gt_valid[g] = 0;
        gt_port[g] = 0;
        gt_router[g] = 0;
      end
      foreach (rt_valid[r]) begin
        rt_valid[r] = 0;
        rt_port[r] = 0;
      end
      enable = 0;
      lfsr = 16'hACE1;
      lfsr_known = 1;
      candidate_lfsr = 16'hACE1;
      heads_since_seed = 0;
      rx_flits = 0;
      drop_full = 0;
      drop_route = 0;
      diverts = 0;
    endfunction
  endclass

  // LFSR x^16 + x^14 + x^13 + x^11 + 1 in the four usual forms
  function automatic logic [15:0] lfsr_step(logic [15:0] value, int form);
    logic bit_in;
    case (form)
      0: begin
        bit_in = value[0] ^ value[2] ^ value[3] ^ value[5];
        return {bit_in, value[15:1]};
      end
      1: return value[0] ? ((value >> 1) ^ 16'hB400) : (value >> 1);
      2: begin
        bit_in = value[15] ^ value[13] ^ value[12] ^ value[10];
        return {value[14:0], bit_in};
      end
      default: return value[15] ? ((value << 1) ^ 16'h6801) : (value << 1);
    endcase
  endfunction

  class turret_model;
    int cycle;
    int errors;
    int error_limit;
    int fifo_depth;

    turret_port_state ports[PORTS];
    logic [31:0] scratch;
    logic [7:0] enable_copy;
    logic [7:0] cfg_port_mask;
    logic [2:0] cfg_read_port;
    logic [2:0] down_depth;
    logic [7:0] credit_err;
    logic [31:0] xo_flits[OUTPUTS];
    bit core_in_reset;
    logic [63:0] rc_cong;

    // flits in the DUT, per source (port * VCS + input VC), and owners per output VC (output * VCS + output VC)
    turret_packet source[PORTS * VCS][$];
    turret_packet owner[OUTPUTS * VCS];

    // statistics of the run
    int next_id;
    int heads_seen;
    int diverted_heads;
    int max_latency;
    int latency_heads;
    int max_wait;
    turret_packet max_wait_packet;
    int port_flits[PORTS][OUTPUTS];
    int port_order[OUTPUTS][$];

    function new(int fifo_depth);
      this.fifo_depth = fifo_depth;
      error_limit = 40;
      foreach (ports[p]) ports[p] = new();
      scratch = 0;
      rc_cong = 0;
      core_reset();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit) $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    // Resets

    function void core_reset();
      foreach (ports[p]) ports[p].reset();
      enable_copy = 0;
      cfg_port_mask = 8'hFF;
      cfg_read_port = 0;
      down_depth = 3'(fifo_depth);
      credit_err = 0;
      foreach (xo_flits[j]) xo_flits[j] = 0;
      foreach (source[s]) source[s].delete();
      foreach (owner[o]) owner[o] = null;
    endfunction

    function void axi_reset();
      scratch = 0;
    endfunction

    // Routing

    function void route(turret_packet packet);
      turret_port_state state;
      logic [127:0] head;
      logic [5:0] dst_group;
      logic [3:0] dst_router;
      logic [5:0] dst_port;
      logic [5:0] int_group;
      logic [5:0] target;
      logic [5:0] switch_port;
      bit divert;
      bit entry_valid;
      bit global_link;

      state = ports[packet.port];
      head = packet.flits[0];
      dst_group = head[125:120];
      dst_router = head[119:116];
      dst_port = head[115:110];
      divert = head[109];
      int_group = head[108:103];

      // intermediate group reached
      if (divert && int_group == state.my_group) begin
        head[108:103] = dst_group;
        int_group = dst_group;
      end
      target = divert ? int_group : dst_group;

      global_link = 0;
      if (target == state.my_group && dst_router == state.my_router) begin
        entry_valid = 1;
        switch_port = dst_port;
      end else if (target == state.my_group) begin
        entry_valid = state.rt_valid[dst_router];
        switch_port = state.rt_port[dst_router];
      end else begin
        entry_valid = state.gt_valid[target];
        switch_port = state.gt_port[target];
        global_link = state.gt_router[target] == state.my_router;
      end

      packet.drop = !entry_valid;
      packet.min_out = int'(switch_port[5:3]);
      packet.min_bits = switch_port[2:0];
      packet.min_ovc = {divert, hops(packet.vc, global_link)};
      packet.min_head = head;
      packet.may_divert = !divert && dst_group != state.my_group;
    endfunction

    // Candidate group of the next head routed by port p, as the specification's LFSR gives it
    function logic [5:0] next_candidate(int p);
      return ports[p].candidate_lfsr[5:0];
    endfunction

    // A head enters the port from the link
    function void head_sent(turret_packet packet);
      turret_port_state state;
      state = ports[packet.port];
      route(packet);
      state.candidate_lfsr = lfsr_step(state.candidate_lfsr, 0);
      state.heads_since_seed++;
      if (state.heads_since_seed > 2) state.lfsr_known = 0;
      if (packet.drop) state.drop_route++;
      else source[packet.port * VCS + packet.vc].push_back(packet);
    endfunction

    function void flit_sent(turret_packet packet, int index, int link_cycle);
      if (index == 0) begin
        packet.send_cycle = link_cycle;
        head_sent(packet);
      end
      packet.sent = index + 1;
      packet.link_cycle.push_back(link_cycle);
      ports[packet.port].rx_flits++;
    endfunction

    function bit divert_legal(turret_packet packet, int out_j, logic [2:0] out_ovc, logic [2:0] out_bits,
                              logic [127:0] flit, output string why);
      turret_port_state state;
      logic [5:0] candidate;
      logic [5:0] dst_group;
      logic [3:0] router;
      logic [5:0] switch_port;
      logic [3:0] remote;
      bit global_link;

      state = ports[packet.port];
      candidate = flit[108:103];
      dst_group = packet.flits[0][125:120];
      why = "";
      if (!packet.may_divert) why = "head may not divert here";
      else if (candidate == state.my_group) why = $sformatf("candidate %0d is this group", candidate);
      else if (candidate == dst_group) why = $sformatf("candidate %0d is the destination group", candidate);
      else if (!state.gt_valid[candidate]) why = $sformatf("candidate %0d has an invalid entry", candidate);
      if (why != "") return 0;

      switch_port = state.gt_port[candidate];
      router = state.gt_router[candidate];
      global_link = router == state.my_router;
      if (out_j != int'(switch_port[5:3]) || out_bits != switch_port[2:0])
        why = $sformatf("diverted to candidate %0d but left on output %0d port %0d, entry gives %0d port %0d",
                        candidate, out_j, out_bits, switch_port[5:3], switch_port[2:0]);
      else if (out_ovc != {1'b1, hops(packet.vc, global_link)})
        why = $sformatf("diverted head on output VC %0d, expected %0d", out_ovc, {1'b1, hops(packet.vc, global_link)});
      else if (packet.no_divert)
        why = "diverted where the congestion settings allow no divert";
      else if (packet.divert_level >= 0) begin
        remote = rc_cong[4 * router +: 4];
        if (!(packet.divert_level > 2 * int'(remote) + int'(state.bias)))
          why = $sformatf("diverted with minimal level %0d, remote %0d and bias %0d", packet.divert_level, remote,
                          state.bias);
      end
      return why == "";
    endfunction

    // A flit seen at crossbar output out_j
    function void observe(int out_j, logic [2:0] out_ovc, logic [2:0] out_bits, logic [127:0] flit);
      turret_packet packet;
      turret_packet front;
      int slot;
      string why;
      bit is_head;

      slot = out_j * VCS + int'(out_ovc);
      is_head = flit[126];
      xo_flits[out_j]++;

      if (is_head) begin
        if (owner[slot] != null)
          fail($sformatf("output %0d VC %0d: head of a new packet inside packet %0d", out_j, out_ovc, owner[slot].id));
        packet = null;
        for (int s = 0; s < PORTS * VCS; s++) begin
          if (source[s].size() == 0) continue;
          front = source[s][0];
          if (front.seen != 0 || front.sent == 0) continue;
          if ((front.flits[0] & PATCH_MASK) == (flit & PATCH_MASK)) begin
            packet = front;
            break;
          end
        end
        if (packet == null) begin
          fail($sformatf("output %0d VC %0d: head %h matches no head waiting in any input VC", out_j, out_ovc, flit));
          return;
        end

        if (flit[109] == packet.min_head[109] && flit[108:103] == packet.min_head[108:103]) begin
          if (out_j != packet.min_out || out_ovc != packet.min_ovc || out_bits != packet.min_bits)
            fail($sformatf("packet %0d from port %0d VC %0d: minimal head on output %0d VC %0d port %0d, expected output %0d VC %0d port %0d",
                           packet.id, packet.port, packet.vc, out_j, out_ovc, out_bits, packet.min_out,
                           packet.min_ovc, packet.min_bits));
          if (packet.must_divert)
            fail($sformatf("packet %0d from port %0d VC %0d: head stayed minimal where the congestion settings force a divert",
                           packet.id, packet.port, packet.vc));
        end else if (flit[109] && !packet.flits[0][109]) begin
          if (!divert_legal(packet, out_j, out_ovc, out_bits, flit, why))
            fail($sformatf("packet %0d from port %0d VC %0d: %s", packet.id, packet.port, packet.vc, why));
          packet.diverted = 1;
          diverted_heads++;
          ports[packet.port].diverts++;
        end else begin
          fail($sformatf("packet %0d from port %0d VC %0d: head fields divert %0d int_group %0d, expected %0d %0d",
                         packet.id, packet.port, packet.vc, flit[109], flit[108:103], packet.min_head[109],
                         packet.min_head[108:103]));
        end

        packet.out_j = out_j;
        packet.out_ovc = out_ovc;
        packet.out_bits = out_bits;
        packet.out_cycle = cycle;
        heads_seen++;
        latency_heads++;
        if (cycle - packet.send_cycle > max_latency) max_latency = cycle - packet.send_cycle;
        if (flit[127:126] == 2'b01) owner[slot] = packet;
      end else begin
        packet = owner[slot];
        if (packet == null) begin
          fail($sformatf("output %0d VC %0d: body or tail flit %h with no packet open on that VC", out_j, out_ovc, flit));
          return;
        end
        front = source[packet.port * VCS + packet.vc][0];
        if (front != packet) begin
          fail($sformatf("output %0d VC %0d: flit of packet %0d ahead of an earlier packet of its input VC", out_j,
                         out_ovc, packet.id));
          return;
        end
        if (packet.seen >= packet.sent) begin
          fail($sformatf("output %0d VC %0d: flit of packet %0d before it left the link", out_j, out_ovc, packet.id));
          return;
        end
        if (flit != packet.flits[packet.seen])
          fail($sformatf("packet %0d from port %0d VC %0d flit %0d on output %0d VC %0d: seen %h, expected %h",
                         packet.id, packet.port, packet.vc, packet.seen, out_j, out_ovc, flit,
                         packet.flits[packet.seen]));
        if (out_bits != packet.out_bits)
          fail($sformatf("packet %0d flit %0d: port bits %0d, head had %0d", packet.id, packet.seen, out_bits,
                         packet.out_bits));
        if (flit[127:126] == 2'b10) owner[slot] = null;
      end

      if (cycle - packet.link_cycle[packet.seen] > max_wait) begin
        max_wait = cycle - packet.link_cycle[packet.seen];
        max_wait_packet = packet;
      end
      port_flits[packet.port][out_j]++;
      port_order[out_j].push_back(packet.port);
      packet.end_cycle = cycle;
      packet.seen++;
      if (packet.seen == packet.flits.size()) void'(source[packet.port * VCS + packet.vc].pop_front());
    endfunction

    function int flits_in_flight();
      int total;
      total = 0;
      foreach (source[s]) foreach (source[s][k]) total += source[s][k].flits.size() - source[s][k].seen;
      return total;
    endfunction

    function void check_drained();
      foreach (source[s])
        foreach (source[s][k])
          fail($sformatf("packet %0d from port %0d VC %0d: %0d of %0d flits never left (sent %0d)",
                         source[s][k].id, s / VCS, s % VCS, source[s][k].flits.size() - source[s][k].seen,
                         source[s][k].flits.size(), source[s][k].sent));
      foreach (owner[o])
        if (owner[o] != null) fail($sformatf("output %0d VC %0d still owned at the end", o / VCS, o % VCS));
    endfunction

    // Registers

    function bit core_address(logic [11:0] addr);
      return addr[11:8] != 0;
    endfunction

    function logic [1:0] write_response(logic [11:0] addr, logic [3:0] strb);
      if (strb != 4'hF) return RESP_SLVERR;
      if (core_in_reset && core_address(addr)) return RESP_SLVERR;
      return RESP_OKAY;
    endfunction

    function void set_enable(int p);
      enable_copy[p] = 1;
      ports[p].enable = 1;
    endfunction

    function void write(logic [11:0] addr, logic [31:0] data);
      logic [11:0] word;
      word = {addr[11:2], 2'b00};
      if (word == ADDR_SCRATCH) scratch = data;
      else if (word == ADDR_PORT_ENABLE) begin
        for (int p = 0; p < PORTS; p++) if (data[p]) set_enable(p);
      end else if (word == ADDR_CFG_PORT_MASK) cfg_port_mask = data[7:0];
      else if (word == ADDR_CFG_READ_PORT) cfg_read_port = data[2:0];
      else if (word == ADDR_DOWN_DEPTH) down_depth = data[2:0];
      else if (word == ADDR_CREDIT_ERR) credit_err = credit_err & ~data[7:0];
      else if (word >= ADDR_GROUP_TABLE && word < ADDR_GROUP_TABLE + 12'h100) begin
        for (int p = 0; p < PORTS; p++) begin
          if (!cfg_port_mask[p]) continue;
          ports[p].gt_valid[word[7:2]] = data[31];
          ports[p].gt_port[word[7:2]] = data[13:8];
          ports[p].gt_router[word[7:2]] = data[3:0];
        end
      end else if (word >= ADDR_ROUTER_TABLE && word < ADDR_ROUTER_TABLE + 12'h40) begin
        for (int p = 0; p < PORTS; p++) begin
          if (!cfg_port_mask[p]) continue;
          ports[p].rt_valid[word[5:2]] = data[31];
          ports[p].rt_port[word[5:2]] = data[13:8];
        end
      end else if (word == ADDR_PORT_CFG) begin
        for (int p = 0; p < PORTS; p++) begin
          if (!cfg_port_mask[p]) continue;
          ports[p].my_group = data[5:0];
          ports[p].my_router = data[11:8];
          ports[p].bias = data[19:16];
        end
      end else if (word == ADDR_LFSR_SEED) begin
        for (int p = 0; p < PORTS; p++) begin
          if (!cfg_port_mask[p]) continue;
          ports[p].lfsr = data[15:0] == 0 ? 16'h0001 : data[15:0];
          ports[p].lfsr_known = 1;
          ports[p].candidate_lfsr = ports[p].lfsr;
          ports[p].heads_since_seed = 0;
        end
      end else if (word == ADDR_PORT_CTRL) begin
        for (int p = 0; p < PORTS; p++) if (cfg_port_mask[p] && data[0]) set_enable(p);
      end
    endfunction

    // Expected read data; known is 0 where the model cannot tell (the LFSR after heads were routed)
    function logic [31:0] read(logic [11:0] addr, output bit known);
      logic [11:0] word;
      turret_port_state state;
      word = {addr[11:2], 2'b00};
      state = ports[cfg_read_port];
      known = 1;
      if (word == ADDR_ID) return ID_VALUE;
      if (word == ADDR_SCRATCH) return scratch;
      if (word == ADDR_STATUS) return {31'b0, core_in_reset};
      if (word == ADDR_PORT_ENABLE) return {24'b0, enable_copy};
      if (word == ADDR_CFG_PORT_MASK) return {24'b0, cfg_port_mask};
      if (word == ADDR_CFG_READ_PORT) return {29'b0, cfg_read_port};
      if (word == ADDR_DOWN_DEPTH) return {29'b0, down_depth};
      if (word == ADDR_CREDIT_ERR) return {24'b0, credit_err};
      if (word >= ADDR_XO_FLITS && word < ADDR_XO_FLITS + 12'h20) return xo_flits[word[4:2]];
      if (word >= ADDR_GROUP_TABLE && word < ADDR_GROUP_TABLE + 12'h100)
        return {state.gt_valid[word[7:2]], 17'b0, state.gt_port[word[7:2]], 4'b0, state.gt_router[word[7:2]]};
      if (word >= ADDR_ROUTER_TABLE && word < ADDR_ROUTER_TABLE + 12'h40)
        return {state.rt_valid[word[5:2]], 17'b0, state.rt_port[word[5:2]], 8'b0};
      if (word == ADDR_PORT_CFG) return {12'b0, state.bias, 4'b0, state.my_router, 2'b0, state.my_group};
      if (word == ADDR_LFSR_SEED) begin
        known = state.lfsr_known && state.heads_since_seed == 0;
        return {16'b0, state.lfsr};
      end
      if (word == ADDR_PORT_CTRL) return {31'b0, state.enable};
      if (word == ADDR_RX_FLITS) return state.rx_flits;
      if (word == ADDR_DROP_FULL) return state.drop_full;
      if (word == ADDR_DROP_ROUTE) return state.drop_route;
      if (word == ADDR_DIVERTS) return state.diverts;
      return 0;
    endfunction
  endclass

  // One AXI4-Lite access, a write, a read or both presented together
  class turret_axi_op;
    bit do_write;
    bit do_read;
    logic [11:0] waddr;
    logic [31:0] wdata;
    logic [3:0] wstrb;
    logic [11:0] raddr;
    bit presented;
    bit w_accepted;
    bit b_done;
    bit r_accepted;
    bit r_done;
    bit lost;
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [31:0] rdata;
    int t_present;
    int t_waccept;
    int t_raccept;
    int t_b;
    int t_r;

    function bit done();
      return lost || ((!do_write || b_done) && (!do_read || r_done));
    endfunction
  endclass

endpackage
