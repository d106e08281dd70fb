-- TURRET-RIP bid, grant and credit pipeline, cycle by cycle

const
  PORTS: 2;
  VCS: 2;
  OUTPUTS: 2;
  FIFO_DEPTH: 2;
  DOWN_DEPTH: 2;

  -- output 0 of the stuck VC configuration, deep enough for one flit per cycle
  RATE_DEPTH: 4;

  -- evaluations in a row that an available bid may lose
  FAIR_BOUND: 4;

  -- evaluations that an unmasked urgent bid may lose, one for each other port
  URGENT_LOSSES: PORTS - 1;

  -- cycles in which an urgent flit could pass the mask but has no urgent
  -- bid, before its first urgent bid reaches the top and while its last bid
  -- without urgency is still unresolved
  URGENT_MISSES: 2;

  -- cycles allowed for the pipeline to empty
  DRAIN_CYCLES: 32;

  -- starvation watch of port 0 from the stuck VC configuration on
  URGENT_WAIT: 6;
  HINT_WAIT: 3;

  -- longest gap between credit returns of output 0 in the slow credit
  -- configurations, one above HINT_WAIT and one above URGENT_WAIT
  SLOW_SHORT: 5;
  SLOW_LONG: 8;

  -- wait of the front flit of port 0 VC 1 beside the stuck VC: VC 0's watch,
  -- its own watch, its urgent pick (round-robin, then holder) and the read
  STARVE_BOUND: 3 * URGENT_WAIT + 3;

  -- wait of that flit at the slow output: two gaps until its hint has come
  -- back, two watches, and two returns that go to port 1's head and tail
  SLOW_BOUND_SHORT: 2 * URGENT_WAIT + 4 * SLOW_SHORT;
  SLOW_BOUND_LONG: 2 * URGENT_WAIT + 4 * SLOW_LONG;

  -- the same beside the stuck packet, with one hold of the urgent pick by
  -- VC 0 (round-robin, then holder) added
  STUCK_SLOW_BOUND: SLOW_BOUND_SHORT + URGENT_WAIT + 1;

  -- 0 pipeline: port 0 VC 1 goes to output 1 and no VC becomes urgent
  -- 1 starvation: port 0 VC 1 goes to output 0 and a VC may become urgent
  -- 2 stuck VC: port 0 has its watch and its VC 0 may never be served
  -- 3 one stuck packet: as 2, port 1 VC 1 sends one packet only
  -- 4 slow credits: output 0 returns a credit within SLOW_SHORT cycles
  -- 5 slow credits: output 0 returns a credit within SLOW_LONG cycles
  -- 6 slow credits beside a stuck packet: 4 with the stuck packet of 3
  CONFIG: 0;

  -- 0 correct
  -- 1 follow-on granted without the previous grant
  -- 2 availability not corrected by the grant register
  -- 3 VC pointer moved past the first choice of every bid, follow-on bids included
  -- 4 next packet's head bid behind an unresolved tail without bid_spec
  -- 5 bid without bid_spec not masked after a grant of the same VC
  -- 6 urgent VC taken and passed by the VC pointer like any other
  -- 7 urgent head not bid again while its bid is unresolved
  -- 8 no second candidate at the urgent first candidate's output
  -- 9 no priority for urgent bids at the outputs
  -- 10 a VC whose front flit is read in this cycle may become urgent
  -- 11 watch given up without a hint even after the hint came back
  -- 13 watch count frozen in cycles without a credit hint
  -- 14 urgent head bid again only when its bid was the port's urgent first bid
  VARIANT: 0;

type
  port_t: 0..PORTS - 1;
  vc_t: 0..VCS - 1;
  output_t: 0..OUTPUTS - 1;
  cand_t: 0..1;
  fifo_count_t: 0..FIFO_DEPTH;
  fifo_index_t: 0..FIFO_DEPTH - 1;
  down_count_t: 0..RATE_DEPTH;
  wait_t: 0..FAIR_BOUND;
  loss_t: 0..URGENT_LOSSES;
  miss_t: 0..URGENT_MISSES;
  watch_count_t: 0..URGENT_WAIT - 1;
  hint_count_t: 0..HINT_WAIT - 1;
  slow_t: 0..SLOW_LONG - 1;
  starve_t: 0..SLOW_BOUND_LONG;

  kind_t: enum { BODY, HEAD, TAIL, SINGLE };

  flit_t: record
    kind: kind_t;
    out: output_t;
  end;

  fifo_t: record
    count: fifo_count_t;
    entry: array [fifo_index_t] of flit_t;
  end;

  bid_t: record
    valid: boolean;
    spec: boolean;
    vc: vc_t;
    kind: kind_t;
    out: output_t;
  end;

  bids_t: array [cand_t] of bid_t;

  grant_t: record
    valid: boolean;
    sel: cand_t;
  end;

  out_t: record
    valid: boolean;
    vc: vc_t;
    flit: flit_t;
  end;

  owner_t: record
    busy: boolean;
    port: port_t;
  end;

  delayed_t: record
    valid: boolean;
    port: port_t;
  end;

  urgent_t: record
    valid: boolean;
    vc: vc_t;
  end;

  watch_t: record
    vc: vc_t;
    count: watch_count_t;
    idle: hint_count_t;
  end;

  holder_t: record
    valid: boolean;
    vc: vc_t;
  end;

  vc_flags_t: array [vc_t] of boolean;
  hold_counts_t: array [vc_t] of watch_count_t;

var
  -- sources and ports
  source_in_packet: array [port_t] of array [vc_t] of boolean;
  fifo: array [port_t] of array [vc_t] of fifo_t;
  bid_q: array [port_t] of bids_t;
  bid_urgent: array [port_t] of boolean;
  bid_prev: array [port_t] of bids_t;
  gnt: array [port_t] of grant_t;
  out_q: array [port_t] of out_t;
  vc_pointer: array [port_t] of vc_t;
  urgent_vc: array [port_t] of vc_flags_t;
  returned: array [port_t] of vc_flags_t;
  last_credit: array [port_t] of vc_flags_t;
  hungry: array [port_t] of vc_flags_t;
  prev_select: array [port_t] of vc_flags_t;
  holder: array [port_t] of holder_t;
  hold_count: array [port_t] of hold_counts_t;
  urgent_pointer: array [port_t] of vc_t;
  watch: array [port_t] of watch_t;
  hint: array [output_t] of boolean;

  -- top
  credit: array [output_t] of down_count_t;
  owner: array [output_t] of owner_t;
  avail_one_q: array [output_t] of boolean;
  avail_two_q: array [output_t] of boolean;
  avail_owner_q: array [output_t] of owner_t;
  first_port: array [output_t] of port_t;
  urgent_first: array [output_t] of port_t;
  grant_delayed: array [output_t] of delayed_t;

  -- downstream receiver and checkers
  down_held: array [output_t] of down_count_t;
  slow_wait: slow_t;
  receiver: array [output_t] of owner_t;
  lost_count: wait_t;
  urgent_lost: array [port_t] of loss_t;
  urgent_missed: array [port_t] of miss_t;
  starve_wait: starve_t;

-- Port 0 sends packets on VC 0 to output 0 and single-flit packets on VC 1.
-- Port 1 sends packets of one or two flits on VC 0 to output 0. Every output
-- has one output VC. In the pipeline configuration port 0 VC 1 goes to
-- output 1, so port 0 can win both outputs in one cycle and accept only one,
-- and port 0 VC 0 sends packets of any length. In the starvation
-- configuration port 0 VC 1 goes to output 0, where the packet of one of
-- port 0's VCs can hold the output VC that the other VC's urgent head waits
-- for, and port 0 VC 0 sends packets of one or two flits.
--
-- In the stuck VC configuration port 0 sends single-flit packets on both
-- VCs. Port 0 VC 0 and port 1 VC 1 go to output 1, whose receiver may keep
-- its credits and where port 1 may hold back the tail of its packet for
-- ever. Port 0 VC 1 and port 1 VC 0 go to output 0, whose receiver returns
-- every credit in the cycle after its flit arrives, and port 1 writes the
-- tail of a packet there as soon as its FIFO has room. In the one stuck
-- packet configuration port 1 VC 1 sends a single packet, whose head is in
-- its FIFO from the start.
--
-- The slow credit configurations swap the receivers. Output 0 has
-- DOWN_DEPTH entries and returns a credit at any time, but within
-- slow_gap() cycles of the last one while it holds a flit, and output 1
-- returns every credit in the cycle after its flit arrives. Port 1 VC 1 is
-- idle there, except for the stuck packet in the last configuration.
function flit_output(p: port_t; v: vc_t): output_t;
begin
  if CONFIG >= 2 then
    return (p = 0) = (v = 0) ? 1 : 0;
  end;
  return p = 0 & v = 1 & CONFIG = 0 ? 1 : 0;
end;

function single_only(p: port_t; v: vc_t): boolean;
begin
  if CONFIG >= 2 then
    return p = 0;
  end;
  return v = 1;
end;

function short_packets(p: port_t): boolean;
begin
  return p = 1 | CONFIG = 1;
end;

-- Only port 1 VC 0 fills its FIFO in the stuck VC and slow credit
-- configurations, which keeps the state space within reach. From the one
-- stuck packet configuration on, port 1 VC 1 starts with the head of its
-- only packet and may send its tail.
function stuck_inputs(flit0: 0..3; flit1: 0..3): boolean;
var
  tail_due: boolean;
begin
  if flit0 = 2 & fifo[0][0].count > 0 | flit0 = 3 & fifo[0][1].count > 0
     | flit1 = 3 & (fifo[1][1].count > 0 | CONFIG >= 3 & !source_in_packet[1][1]) then
    return false;
  end;
  tail_due := source_in_packet[1][0] & fifo[1][0].count < FIFO_DEPTH;
  return flit0 != 1 & (flit1 = 1 | !tail_due);
end;

-- output whose receiver returns a credit in every cycle in which it holds a
-- flit, so that its credit hint never drops
function prompt_output(o: output_t): boolean;
begin
  return (CONFIG = 2 | CONFIG = 3) & o = 0 | CONFIG >= 4 & o = 1;
end;

function down_depth(o: output_t): down_count_t;
begin
  return prompt_output(o) ? RATE_DEPTH : DOWN_DEPTH;
end;

function opens_packet(kind: kind_t): boolean;
begin
  return kind = HEAD | kind = SINGLE;
end;

function closes_packet(kind: kind_t): boolean;
begin
  return kind = TAIL | kind = SINGLE;
end;

procedure clear_bid(var bid: bid_t);
begin
  bid.valid := false;
  undefine bid.spec;
  undefine bid.vc;
  undefine bid.kind;
  undefine bid.out;
end;

-- port p granted on input VC v in the cycle before
function granted_last(p: port_t; v: vc_t): boolean;
begin
  if !gnt[p].valid then
    return false;
  end;
  return bid_prev[p][gnt[p].sel].vc = v;
end;

-- ports that run the starvation watch
function watched(p: port_t): boolean;
begin
  return CONFIG >= 2 & p = 0;
end;

-- longest gap between credit returns of output 0 in the slow credit
-- configurations
function slow_gap(): 0..SLOW_LONG;
begin
  return CONFIG = 5 ? SLOW_LONG : SLOW_SHORT;
end;

function starve_limit(): starve_t;
begin
  if CONFIG = 4 then
    return SLOW_BOUND_SHORT;
  elsif CONFIG = 5 then
    return SLOW_BOUND_LONG;
  elsif CONFIG = 6 then
    return STUCK_SLOW_BOUND;
  end;
  return STARVE_BOUND;
end;

function any_urgent_vc(p: port_t): boolean;
begin
  return exists u: vc_t do urgent_vc[p][u] end;
end;

startstate
begin
  for p: port_t do
    for v: vc_t do
      source_in_packet[p][v] := false;
      fifo[p][v].count := 0;
      undefine fifo[p][v].entry;
    end;
    for c: cand_t do
      clear_bid(bid_q[p][c]);
      clear_bid(bid_prev[p][c]);
    end;
    bid_urgent[p] := false;
    gnt[p].valid := false;
    undefine gnt[p].sel;
    out_q[p].valid := false;
    undefine out_q[p].vc;
    undefine out_q[p].flit;
    vc_pointer[p] := 0;
    for v: vc_t do
      urgent_vc[p][v] := false;
      returned[p][v] := false;
      last_credit[p][v] := true;
      hungry[p][v] := false;
      prev_select[p][v] := false;
      hold_count[p][v] := 0;
    end;
    holder[p].valid := false;
    undefine holder[p].vc;
    urgent_pointer[p] := 0;
    watch[p].vc := 0;
    watch[p].count := 0;
    watch[p].idle := 0;
    urgent_lost[p] := 0;
    urgent_missed[p] := 0;
  end;
  lost_count := 0;
  starve_wait := 0;
  slow_wait := 0;

  -- head of the only packet of port 1 VC 1
  if CONFIG = 3 | CONFIG = 6 then
    source_in_packet[1][1] := true;
    fifo[1][1].count := 1;
    fifo[1][1].entry[0].kind := HEAD;
    fifo[1][1].entry[0].out := 1;
  end;

  for j: output_t do
    credit[j] := down_depth(j);
    hint[j] := true;
    owner[j].busy := false;
    undefine owner[j].port;
    avail_one_q[j] := true;
    avail_two_q[j] := down_depth(j) >= 2;
    avail_owner_q[j].busy := false;
    undefine avail_owner_q[j].port;
    first_port[j] := 0;
    urgent_first[j] := 0;
    grant_delayed[j].valid := false;
    undefine grant_delayed[j].port;
    down_held[j] := 0;
    receiver[j].busy := false;
    undefine receiver[j].port;
  end;
end;

procedure clock(arrive0: 0..VCS; last0: boolean;
                arrive1: 0..VCS; last1: boolean;
                starve0: 0..VCS; starve1: boolean;
                return0: boolean; return1: boolean);
var
  new_bid: array [port_t] of bids_t;
  new_bid_urgent: array [port_t] of boolean;
  new_pointer: array [port_t] of vc_t;
  new_urgent_vc: array [port_t] of vc_flags_t;
  new_returned: array [port_t] of vc_flags_t;
  new_last_credit: array [port_t] of vc_flags_t;
  new_hungry: array [port_t] of vc_flags_t;
  new_prev_select: array [port_t] of vc_flags_t;
  new_holder: array [port_t] of holder_t;
  new_hold_count: array [port_t] of hold_counts_t;
  new_urgent_pointer: array [port_t] of vc_t;
  new_watch: array [port_t] of watch_t;
  new_lost: array [port_t] of loss_t;
  new_missed: array [port_t] of miss_t;
  new_gnt: array [port_t] of grant_t;
  new_out: array [port_t] of out_t;
  new_delayed: array [output_t] of delayed_t;
  new_credit: array [output_t] of down_count_t;
  new_owner: array [output_t] of owner_t;
  last_grant: array [port_t] of bid_t;
  popped: array [port_t] of array [vc_t] of boolean;
  grant_seen: array [output_t] of boolean;
  grant_port: array [output_t] of port_t;
  grant_kind: array [output_t] of kind_t;
  credit_return: array [output_t] of boolean;
  credit_ok: array [output_t] of boolean;
  owner_now: array [output_t] of owner_t;
  unmasked: array [port_t] of array [cand_t] of boolean;
  chosen: array [output_t] of delayed_t;
  chosen_urgent: array [output_t] of boolean;
  accepted: array [output_t] of boolean;
  request: array [port_t] of boolean;
  urgent_request: array [port_t] of boolean;
  any_urgent: boolean;
  start: port_t;
  bid: bid_t;
  queued: 0..2;
  stand: boolean;
  eligible: array [vc_t] of boolean;
  wanted: array [vc_t] of bid_t;
  position: fifo_count_t;
  count: fifo_count_t;
  found: boolean;
  first: vc_t;
  second: vc_t;
  granted: boolean;
  urgent_bid: boolean;
  available: boolean;
  ready: vc_flags_t;
  credited: vc_flags_t;
  candidate: vc_flags_t;
  fresh: vc_flags_t;
  any_fresh: boolean;
  holder_hint: boolean;
  hold_expired: boolean;
  expired: boolean;
  pick: urgent_t;
  behind_urgent: boolean;
  full: boolean;
  moved: boolean;
  last_port: port_t;
  j: output_t;
  v: vc_t;
  next_vc: vc_t;
  arrive: 0..VCS;
  last: boolean;
  flit: flit_t;
begin
  credit_return[0] := return0;
  credit_return[1] := return1;

  -- grant register, seen by the ports and the top
  for o: output_t do
    grant_seen[o] := false;
  end;
  for p: port_t do
    last_grant[p].valid := false;
    for u: vc_t do
      popped[p][u] := false;
    end;
    if gnt[p].valid then
      last_grant[p] := bid_prev[p][gnt[p].sel];
      popped[p][last_grant[p].vc] := true;
      j := last_grant[p].out;
      grant_seen[j] := true;
      grant_port[j] := p;
      grant_kind[j] := last_grant[p].kind;
    end;
  end;

  -- cycle 3: VC arbitration into bid_q
  for p: port_t do
    -- front flits and their credit hints
    for u: vc_t do
      ready[u] := fifo[p][u].count > 0;
      credited[u] := false;
      if ready[u] then
        credited[u] := hint[fifo[p][u].entry[0].out];
      end;
      candidate[u] := urgent_vc[p][u] & credited[u];
    end;

    -- The holder keeps its place while it has a hint and has held it for
    -- fewer than URGENT_WAIT cycles in all since it became urgent.
    holder_hint := false;
    if holder[p].valid then
      holder_hint := candidate[holder[p].vc];
    end;
    hold_expired := false;
    if holder_hint & watched(p) then
      hold_expired := hold_count[p][holder[p].vc] = URGENT_WAIT - 1;
    end;

    for u: vc_t do
      position := popped[p][u] ? 1 : 0;
      count := fifo[p][u].count;

      -- A follow-on in bid_q stands only if its VC is read now, any other
      -- bid only if it is not.
      queued := 2;
      for c: cand_t do
        if bid_q[p][c].valid then
          if bid_q[p][c].vc = u then
            queued := c;
          end;
        end;
      end;
      stand := false;
      if queued < 2 then
        stand := bid_q[p][queued].spec = popped[p][u];
      end;

      -- The head of an urgent VC is bid again, and the second bid stands
      -- only if the first lost.
      eligible[u] := false;
      if stand & !popped[p][u] & urgent_vc[p][u] & VARIANT != 7
         & (VARIANT != 14 | bid_urgent[p] & queued = 0) then
        if opens_packet(fifo[p][u].entry[0].kind) then
          eligible[u] := true;
          wanted[u].spec := false;
        end;
      end;
      if !eligible[u] then
        if stand then
          -- follow-on: next flit of the packet or the next packet's head
          if count > position + 1 then
            eligible[u] := true;
            wanted[u].spec := !(VARIANT = 4 & closes_packet(bid_q[p][queued].kind));
            position := position + 1;
          end;
        elsif count > position then
          eligible[u] := true;
          wanted[u].spec := false;
        end;
      end;

      -- From the stuck VC configuration on a VC bids only with a credit hint.
      if eligible[u] & CONFIG >= 2 then
        eligible[u] := hint[fifo[p][u].entry[position].out];
      end;

      if eligible[u] then
        wanted[u].valid := true;
        wanted[u].vc := u;
        wanted[u].kind := fifo[p][u].entry[position].kind;
        wanted[u].out := fifo[p][u].entry[position].out;
      else
        clear_bid(wanted[u]);
      end;
    end;

    -- The urgent pick is an urgent VC whose hint has just come back (hungry
    -- in the last cycle), else the holder. Both masks are registers, and a VC
    -- with a bid in bid_prev is left out of the fresh pick.
    for u: vc_t do
      fresh[u] := eligible[u] & hungry[p][u] & !prev_select[p][u];
    end;
    any_fresh := exists u: vc_t do fresh[u] end;
    pick.valid := true;
    if any_fresh then
      pick.vc := fresh[urgent_pointer[p]] ? urgent_pointer[p] : (urgent_pointer[p] + 1) % VCS;
    elsif holder[p].valid then
      pick.vc := holder[p].vc;
      pick.valid := eligible[pick.vc] & !popped[p][pick.vc];
    else
      pick.valid := false;
    end;
    if !pick.valid then
      undefine pick.vc;
    end;

    -- the urgent pick first, else the VC pointer
    clear_bid(new_bid[p][0]);
    clear_bid(new_bid[p][1]);
    new_bid_urgent[p] := false;
    found := false;
    if pick.valid & VARIANT != 6 then
      first := pick.vc;
      found := true;
      new_bid_urgent[p] := true;
    end;
    if !found then
      first := vc_pointer[p];
      if !eligible[first] then
        first := (first + 1) % VCS;
      end;
      found := eligible[first];
      if found & VARIANT = 6 & pick.valid then
        new_bid_urgent[p] := pick.vc = first & !popped[p][first];
      end;
    end;

    -- Behind the urgent pick a body or tail may aim at the same output, so
    -- that the packet holding it there keeps moving.
    if found then
      new_bid[p][0] := wanted[first];
      second := (first + 1) % VCS;
      behind_urgent := hungry[p][first];
      if holder[p].valid then
        behind_urgent := behind_urgent | holder[p].vc = first;
      end;
      if eligible[second] then
        if wanted[second].out != wanted[first].out
           | behind_urgent & !opens_packet(wanted[second].kind) & VARIANT != 8 then
          new_bid[p][1] := wanted[second];
        end;
      end;
    end;

    -- The pointer moves past a fresh first pick without urgency. Behind an
    -- urgent first pick it moves past a fresh second pick a cycle late, from
    -- bid_q, unless the new first pick moves it.
    new_pointer[p] := vc_pointer[p];
    if bid_urgent[p] & VARIANT != 6 then
      if bid_q[p][1].valid then
        if !bid_q[p][1].spec then
          new_pointer[p] := (bid_q[p][1].vc + 1) % VCS;
        end;
      end;
    end;
    if found & (!new_bid_urgent[p] | VARIANT = 6) then
      if VARIANT = 3 | !new_bid[p][0].spec then
        new_pointer[p] := (first + 1) % VCS;
      end;
    end;

    new_watch[p] := watch[p];
    new_urgent_vc[p] := urgent_vc[p];
    new_returned[p] := returned[p];
    new_last_credit[p] := last_credit[p];
    new_holder[p] := holder[p];
    new_urgent_pointer[p] := urgent_pointer[p];
    if watched(p) then
      -- starvation watch of port 0, in VC order
      v := watch[p].vc;
      full := watch[p].count = URGENT_WAIT - 1;
      moved := popped[p][v] | !ready[v] | urgent_vc[p][v] | full;
      if !credited[v] & watch[p].idle = HINT_WAIT - 1 & (!returned[p][v] | VARIANT = 11) then
        moved := true;
      end;

      if moved then
        new_watch[p].vc := (v + 1) % VCS;
        new_watch[p].count := 0;
        new_watch[p].idle := 0;
      else
        if credited[v] | VARIANT != 13 then
          new_watch[p].count := watch[p].count + 1;
        end;
        -- The hint count is only read until the hint has come back.
        if credited[v] | returned[p][v] & VARIANT != 11 then
          new_watch[p].idle := 0;
        else
          new_watch[p].idle := watch[p].idle + 1;
        end;
      end;

      -- urgency and credit returns of each VC
      for u: vc_t do
        expired := false;
        if hold_expired then
          expired := holder[p].vc = u;
        end;
        new_urgent_vc[p][u] := (urgent_vc[p][u] | v = u & full) & ready[u] & !popped[p][u] & !expired;
        new_returned[p][u] := (returned[p][u] | credited[u] & !last_credit[p][u])
                              & ready[u] & !popped[p][u];
        new_last_credit[p][u] := credited[u] | !ready[u];
      end;

    else
      -- Urgency is chosen freely: a VC without an urgent VC beside it may
      -- become urgent, and an urgent VC may time out.
      for u: vc_t do
        if popped[p][u] then
          new_urgent_vc[p][u] := false;
        end;
      end;
      if p = 0 & starve0 < VCS then
        new_urgent_vc[p][starve0] := !urgent_vc[p][starve0];
      elsif p = 1 & starve1 then
        new_urgent_vc[p][0] := !urgent_vc[p][0];
      end;
    end;

    -- Each VC counts the cycles in which it holds the place with a hint,
    -- until it is no longer urgent.
    for u: vc_t do
      new_hold_count[p][u] := 0;
      if new_urgent_vc[p][u] & watched(p) then
        new_hold_count[p][u] := hold_count[p][u];
        if holder_hint & holder[p].vc = u & !hold_expired then
          new_hold_count[p][u] := hold_count[p][u] + 1;
        end;
      end;
      new_hungry[p][u] := urgent_vc[p][u] & ready[u] & !credited[u] & !popped[p][u];
      new_prev_select[p][u] := false;
      for c: cand_t do
        if bid_q[p][c].valid then
          if bid_q[p][c].vc = u then
            new_prev_select[p][u] := true;
          end;
        end;
      end;
    end;

    -- The holder keeps the place while it has a hint. Otherwise the next
    -- urgent VC with a hint, round robin, takes it for the next cycle.
    if !holder_hint | hold_expired then
      new_holder[p].valid := false;
      undefine new_holder[p].vc;
      if !hold_expired then
        for k: 0..VCS - 1 do
          next_vc := (urgent_pointer[p] + k) % VCS;
          if !new_holder[p].valid & candidate[next_vc] & !popped[p][next_vc] then
            new_holder[p].valid := true;
            new_holder[p].vc := next_vc;
          end;
        end;
      end;
    end;

    -- The urgent pointer moves past a fresh pick, else past a new holder.
    if any_fresh then
      new_urgent_pointer[p] := (pick.vc + 1) % VCS;
    elsif !holder_hint & new_holder[p].valid then
      new_urgent_pointer[p] := (new_holder[p].vc + 1) % VCS;
    end;
  end;

  -- cycle 4: availability corrected by the grant register
  for o: output_t do
    if grant_seen[o] & VARIANT != 2 then
      credit_ok[o] := avail_two_q[o];
      if grant_kind[o] = HEAD then
        owner_now[o].busy := true;
        owner_now[o].port := grant_port[o];
      elsif grant_kind[o] = TAIL then
        owner_now[o].busy := false;
        undefine owner_now[o].port;
      else
        owner_now[o] := avail_owner_q[o];
      end;
    else
      credit_ok[o] := avail_one_q[o];
      owner_now[o] := avail_owner_q[o];
    end;
  end;

  -- cycle 4: bid mask
  for p: port_t do
    for c: cand_t do
      bid := bid_q[p][c];
      unmasked[p][c] := false;
      if bid.valid then
        j := bid.out;
        unmasked[p][c] := credit_ok[j];
        if opens_packet(bid.kind) then
          if owner_now[j].busy then
            unmasked[p][c] := false;
          end;
        else
          if !owner_now[j].busy then
            unmasked[p][c] := false;
          elsif owner_now[j].port != p then
            unmasked[p][c] := false;
          end;
        end;
        if bid.spec & !popped[p][bid.vc] & VARIANT != 1 then
          unmasked[p][c] := false;
        end;
        if !bid.spec & popped[p][bid.vc] & VARIANT != 5 then
          unmasked[p][c] := false;
        end;
      end;
    end;
  end;

  -- cycle 4: choice at each output, unmasked urgent bids first
  for o: output_t do
    any_urgent := false;
    for p: port_t do
      request[p] := false;
      for c: cand_t do
        if unmasked[p][c] then
          if bid_q[p][c].out = o then
            request[p] := true;
          end;
        end;
      end;
      urgent_request[p] := bid_urgent[p] & unmasked[p][0] & VARIANT != 9;
      if urgent_request[p] then
        urgent_request[p] := bid_q[p][0].out = o;
      end;
      if urgent_request[p] then
        any_urgent := true;
      end;
    end;
    if any_urgent then
      request := urgent_request;
      start := urgent_first[o];
    else
      start := first_port[o];
    end;

    chosen[o].valid := false;
    undefine chosen[o].port;
    chosen_urgent[o] := any_urgent;
    if request[start] then
      chosen[o].valid := true;
      chosen[o].port := start;
    elsif request[(start + 1) % PORTS] then
      chosen[o].valid := true;
      chosen[o].port := (start + 1) % PORTS;
    end;
  end;

  -- cycle 4: port accept, credits and ownership
  for o: output_t do
    new_credit[o] := credit[o];
    new_owner[o] := owner[o];
  end;
  for p: port_t do
    new_gnt[p].valid := false;
    undefine new_gnt[p].sel;
    for c: cand_t do
      bid := bid_q[p][c];
      if !new_gnt[p].valid & unmasked[p][c] then
        j := bid.out;
        if chosen[j].valid & chosen[j].port = p then
          new_gnt[p].valid := true;
          new_gnt[p].sel := c;

          assert new_credit[j] > 0 "credit counter below zero";
          new_credit[j] := new_credit[j] - 1;
          if bid.kind = HEAD then
            assert !new_owner[j].busy "head granted on an owned output VC";
            new_owner[j].busy := true;
            new_owner[j].port := p;
          elsif bid.kind = TAIL then
            new_owner[j].busy := false;
            undefine new_owner[j].port;
          end;
        end;
      end;
    end;
  end;

  -- Both orders move on an accepted grant only, the urgent order on an
  -- urgent one. Only port 0 has urgent bids from the stuck VC configuration
  -- on, so there the urgent order stays put to keep the state space small.
  for o: output_t do
    accepted[o] := false;
    if chosen[o].valid then
      if new_gnt[chosen[o].port].valid then
        accepted[o] := bid_q[chosen[o].port][new_gnt[chosen[o].port].sel].out = o;
      end;
    end;
    if accepted[o] then
      first_port[o] := (chosen[o].port + 1) % PORTS;
      if chosen_urgent[o] & CONFIG < 2 then
        urgent_first[o] := (chosen[o].port + 1) % PORTS;
      end;
    end;
  end;

  -- bounded wait of port 1 at output 0 in the least-recently-granted order
  if CONFIG = 0 & unmasked[1][0] then
    if new_gnt[1].valid then
      lost_count := 0;
    elsif !chosen_urgent[0] then
      assert lost_count < FAIR_BOUND "available bid lost too often";
      lost_count := lost_count + 1;
    end;
  end;

  -- Bound of the urgent flit. Its unmasked urgent bid loses only to an
  -- urgent grant of another port, at most once per other port, and it has an
  -- urgent bid whenever its output VC is available to it, after a start.
  for p: port_t do
    new_lost[p] := urgent_lost[p];
    new_missed[p] := urgent_missed[p];
    for u: vc_t do
      if urgent_vc[p][u] & !popped[p][u] & fifo[p][u].count > 0 then
        flit := fifo[p][u].entry[0];
        j := flit.out;

        granted := false;
        if new_gnt[p].valid then
          granted := bid_q[p][new_gnt[p].sel].vc = u;
        end;
        urgent_bid := false;
        if bid_urgent[p] then
          urgent_bid := bid_q[p][0].vc = u & !bid_q[p][0].spec & unmasked[p][0];
        end;
        available := credit_ok[j];
        if opens_packet(flit.kind) then
          if owner_now[j].busy then
            available := false;
          end;
        elsif !owner_now[j].busy then
          available := false;
        elsif owner_now[j].port != p then
          available := false;
        end;

        if !granted then
          if urgent_bid then
            assert chosen_urgent[j] & accepted[j] & chosen[j].port != p
              "unmasked urgent bid lost to a bid without urgency";
            assert urgent_lost[p] < URGENT_LOSSES "unmasked urgent bid lost too often";
            new_lost[p] := urgent_lost[p] + 1;
          elsif available & CONFIG = 1 then
            assert urgent_missed[p] < URGENT_MISSES "urgent flit missed its output VC";
            new_missed[p] := urgent_missed[p] + 1;
          end;
        end;
      end;
    end;
    if !(exists u: vc_t do new_urgent_vc[p][u] end) then
      new_lost[p] := 0;
      new_missed[p] := 0;
    end;
  end;

  -- bound of the waiting VC beside the stuck one
  if CONFIG >= 2 then
    if fifo[0][1].count > 0 & !popped[0][1] then
      assert starve_wait < starve_limit() "waiting VC not read within its bound";
      starve_wait := starve_wait + 1;
    else
      starve_wait := 0;
    end;
  end;

  -- availability registered a cycle ahead, without this cycle's grants
  for o: output_t do
    if credit_return[o] then
      assert credit[o] < down_depth(o) "credit for a counter at DOWN_DEPTH";
      new_credit[o] := new_credit[o] + 1;
    end;
    avail_one_q[o] := credit[o] + (credit_return[o] ? 1 : 0) >= 1;
    avail_two_q[o] := credit[o] + (credit_return[o] ? 1 : 0) >= 2;
    avail_owner_q[o] := owner[o];
  end;

  -- cycles in a row without a credit return at the slow output
  if CONFIG >= 4 then
    if down_held[0] > 0 & !credit_return[0] then
      slow_wait := slow_wait + 1;
    else
      slow_wait := 0;
    end;
  end;

  -- cycle 6: crossbar and downstream checker
  for o: output_t do
    if grant_delayed[o].valid then
      assert out_q[grant_delayed[o].port].valid "crossbar selects an empty out_q";
      flit := out_q[grant_delayed[o].port].flit;
      assert flit.out = o "flit on the wrong output";
      last_port := grant_delayed[o].port;

      assert down_held[o] < down_depth(o) "flit for a full downstream buffer";
      down_held[o] := down_held[o] + 1;
      if opens_packet(flit.kind) then
        assert !receiver[o].busy "head inside another packet on the output VC";
      else
        assert receiver[o].busy "body or tail on an idle output VC";
        assert receiver[o].port = last_port "flit interleaved into another packet";
      end;
      if flit.kind = HEAD then
        receiver[o].busy := true;
        receiver[o].port := last_port;
      elsif flit.kind = TAIL then
        receiver[o].busy := false;
        undefine receiver[o].port;
      end;
    end;
    if credit_return[o] then
      down_held[o] := down_held[o] - 1;
    end;

    new_delayed[o].valid := grant_seen[o];
    if grant_seen[o] then
      new_delayed[o].port := grant_port[o];
    else
      undefine new_delayed[o].port;
    end;
  end;

  -- cycle 5: grant seen by the port, FIFO read into out_q
  for p: port_t do
    new_out[p].valid := false;
    undefine new_out[p].vc;
    undefine new_out[p].flit;
    if gnt[p].valid then
      bid := last_grant[p];
      v := bid.vc;
      assert fifo[p][v].count > 0 "grant for an empty FIFO";
      flit := fifo[p][v].entry[0];
      assert flit.kind = bid.kind & flit.out = bid.out "flit sent differs from the flit granted";
      new_out[p].valid := true;
      new_out[p].vc := v;
      new_out[p].flit := flit;

      for i: fifo_index_t do
        if i < FIFO_DEPTH - 1 & i + 1 < fifo[p][v].count then
          fifo[p][v].entry[i] := fifo[p][v].entry[i + 1];
        end;
      end;
      fifo[p][v].count := fifo[p][v].count - 1;
      undefine fifo[p][v].entry[fifo[p][v].count];
    end;
  end;

  -- cycle 1: FIFO write
  for p: port_t do
    arrive := p = 0 ? arrive0 : arrive1;
    last := p = 0 ? last0 : last1;
    if arrive < VCS then
      v := arrive;
      if source_in_packet[p][v] then
        flit.kind := last | short_packets(p) ? TAIL : BODY;
      else
        flit.kind := last | single_only(p, v) ? SINGLE : HEAD;
      end;
      flit.out := flit_output(p, v);
      source_in_packet[p][v] := flit.kind = HEAD | flit.kind = BODY;
      fifo[p][v].entry[fifo[p][v].count] := flit;
      fifo[p][v].count := fifo[p][v].count + 1;
    end;
  end;

  -- credit hint, registered at the top and again in the port
  for o: output_t do
    hint[o] := CONFIG < 2 | credit[o] > 0;
  end;

  -- registers
  -- Only the granted bid of bid_prev is read again, so the other is cleared
  -- to keep the state space small.
  bid_prev := bid_q;
  for p: port_t do
    for c: cand_t do
      if !new_gnt[p].valid then
        clear_bid(bid_prev[p][c]);
      elsif new_gnt[p].sel != c then
        clear_bid(bid_prev[p][c]);
      end;
    end;
  end;
  bid_q := new_bid;
  bid_urgent := new_bid_urgent;
  vc_pointer := new_pointer;
  urgent_vc := new_urgent_vc;
  returned := new_returned;
  last_credit := new_last_credit;
  hungry := new_hungry;
  prev_select := new_prev_select;
  holder := new_holder;
  hold_count := new_hold_count;
  urgent_pointer := new_urgent_pointer;
  watch := new_watch;
  urgent_lost := new_lost;
  urgent_missed := new_missed;
  gnt := new_gnt;
  out_q := new_out;
  grant_delayed := new_delayed;
  credit := new_credit;
  owner := new_owner;
end;

function drained(): boolean;
begin
  return (forall p: port_t do
            !gnt[p].valid & !out_q[p].valid & !any_urgent_vc(p)
            & (forall c: cand_t do !bid_q[p][c].valid end)
            & (forall v: vc_t do fifo[p][v].count = 0 & !source_in_packet[p][v] end)
          end)
         & (forall o: output_t do
              credit[o] = down_depth(o) & !owner[o].busy & !grant_delayed[o].valid
            end);
end;

-- A cycle in which the sources only finish open packets, no VC is made
-- urgent and every held downstream entry returns its credit.
procedure drain_cycle();
var
  arrive: array [port_t] of 0..VCS;
begin
  for p: port_t do
    arrive[p] := VCS;
    for v: vc_t do
      if arrive[p] = VCS & source_in_packet[p][v] & fifo[p][v].count < FIFO_DEPTH then
        arrive[p] := v;
      end;
    end;
  end;
  clock(arrive[0], true, arrive[1], true, VCS, false, down_held[0] > 0, down_held[1] > 0);
end;

-- One rule is one clock cycle. The inputs of the cycle are the VC that each
-- port makes urgent (starve0 = VCS for none, starve1 for port 1 VC 0), a
-- flit written into each port and a credit returned on each output. The flit
-- of port 0 is none (0), one that keeps a packet on VC 0 open (1), one that
-- closes it (2) or a single flit on VC 1 (3), and that of port 1 is none (0),
-- open (1), close (2) or the next flit of the packet on VC 1 (3). In the
-- starvation configuration a VC may become urgent whenever the port has no
-- urgent VC and the VC's front flit is ready and not read in that cycle,
-- which covers every value of URGENT_WAIT, and the same input ends the
-- urgency of an urgent VC, which covers the holder time-out. From the stuck
-- VC configuration on, port 0 has no flit 1.
ruleset starve0: 0..VCS; starve1: boolean; flit0: 0..3; flit1: 0..3;
        return0: boolean; return1: boolean do
  rule "clock"
    (starve0 = VCS | CONFIG = 1 & (urgent_vc[0][starve0]
                                   | !any_urgent_vc(0) & fifo[0][starve0].count > 0
                                     & (!granted_last(0, starve0) | VARIANT = 10)))
    & (!starve1 | CONFIG = 1 & (urgent_vc[1][0]
                                | !any_urgent_vc(1) & fifo[1][0].count > 0
                                  & (!granted_last(1, 0) | VARIANT = 10)))
    & (flit0 = 0 | fifo[0][flit0 = 3 ? 1 : 0].count < FIFO_DEPTH)
    & (flit1 = 0 | fifo[1][flit1 = 3 ? 1 : 0].count < FIFO_DEPTH)
    & (flit0 != 2 | !short_packets(0) | !source_in_packet[0][0])
    & (flit1 != 2 | !source_in_packet[1][0])
    & (CONFIG >= 2 ? stuck_inputs(flit0, flit1) : flit1 != 3)
    & (!return0 | down_held[0] > 0)
    & (!return1 | down_held[1] > 0)
    & (!prompt_output(0) | return0 = (down_held[0] > 0))
    & (!prompt_output(1) | return1 = (down_held[1] > 0))
    & (CONFIG < 4 | return0 | down_held[0] = 0 | slow_wait < slow_gap() - 1)
  ==>
  begin
    clock(flit0 = 0 ? VCS : (flit0 = 3 ? 1 : 0), flit0 >= 2,
          flit1 = 0 ? VCS : (flit1 = 3 ? 1 : 0), flit1 = 2,
          starve0, starve1, return0, return1);
  end;
end;

invariant "credits conserved"
  forall o: output_t do
    credit[o] + down_held[o]
      + ((exists p: port_t do
           gnt[p].valid & bid_prev[p][gnt[p].sel].out = o
         end) ? 1 : 0)
      + (grant_delayed[o].valid ? 1 : 0)
      = down_depth(o)
  end;

invariant "urgent VC holds a flit"
  forall p: port_t do
    forall v: vc_t do
      urgent_vc[p][v] -> fifo[p][v].count > 0
    end
  end;

-- Deadlock freedom: from every reachable state a cooperative environment
-- empties the pipeline and brings every credit home within DRAIN_CYCLES.
-- The rule checks this on a copy and leaves the state as it was.
rule "drain check"
  true
==>
var
  saved_source: array [port_t] of array [vc_t] of boolean;
  saved_fifo: array [port_t] of array [vc_t] of fifo_t;
  saved_bid_q: array [port_t] of bids_t;
  saved_bid_urgent: array [port_t] of boolean;
  saved_bid_prev: array [port_t] of bids_t;
  saved_gnt: array [port_t] of grant_t;
  saved_out: array [port_t] of out_t;
  saved_pointer: array [port_t] of vc_t;
  saved_urgent_vc: array [port_t] of vc_flags_t;
  saved_returned: array [port_t] of vc_flags_t;
  saved_last_credit: array [port_t] of vc_flags_t;
  saved_hungry: array [port_t] of vc_flags_t;
  saved_prev_select: array [port_t] of vc_flags_t;
  saved_holder: array [port_t] of holder_t;
  saved_hold_count: array [port_t] of hold_counts_t;
  saved_urgent_pointer: array [port_t] of vc_t;
  saved_watch: array [port_t] of watch_t;
  saved_hint: array [output_t] of boolean;
  saved_credit: array [output_t] of down_count_t;
  saved_owner: array [output_t] of owner_t;
  saved_one: array [output_t] of boolean;
  saved_two: array [output_t] of boolean;
  saved_avail_owner: array [output_t] of owner_t;
  saved_first: array [output_t] of port_t;
  saved_urgent_first: array [output_t] of port_t;
  saved_delayed: array [output_t] of delayed_t;
  saved_held: array [output_t] of down_count_t;
  saved_slow_wait: slow_t;
  saved_receiver: array [output_t] of owner_t;
  saved_lost: wait_t;
  saved_urgent_lost: array [port_t] of loss_t;
  saved_urgent_missed: array [port_t] of miss_t;
  saved_starve_wait: starve_t;
  cycles: 0..DRAIN_CYCLES;
begin
  saved_source := source_in_packet;
  saved_fifo := fifo;
  saved_bid_q := bid_q;
  saved_bid_urgent := bid_urgent;
  saved_bid_prev := bid_prev;
  saved_gnt := gnt;
  saved_out := out_q;
  saved_pointer := vc_pointer;
  saved_urgent_vc := urgent_vc;
  saved_returned := returned;
  saved_last_credit := last_credit;
  saved_hungry := hungry;
  saved_prev_select := prev_select;
  saved_holder := holder;
  saved_hold_count := hold_count;
  saved_urgent_pointer := urgent_pointer;
  saved_watch := watch;
  saved_hint := hint;
  saved_credit := credit;
  saved_owner := owner;
  saved_one := avail_one_q;
  saved_two := avail_two_q;
  saved_avail_owner := avail_owner_q;
  saved_first := first_port;
  saved_urgent_first := urgent_first;
  saved_delayed := grant_delayed;
  saved_held := down_held;
  saved_slow_wait := slow_wait;
  saved_receiver := receiver;
  saved_lost := lost_count;
  saved_urgent_lost := urgent_lost;
  saved_urgent_missed := urgent_missed;
  saved_starve_wait := starve_wait;

  cycles := 0;
  while !drained() & cycles < DRAIN_CYCLES do
    drain_cycle();
    cycles := cycles + 1;
  end;
  assert drained() "traffic does not drain";

  source_in_packet := saved_source;
  fifo := saved_fifo;
  bid_q := saved_bid_q;
  bid_urgent := saved_bid_urgent;
  bid_prev := saved_bid_prev;
  gnt := saved_gnt;
  out_q := saved_out;
  vc_pointer := saved_pointer;
  urgent_vc := saved_urgent_vc;
  returned := saved_returned;
  last_credit := saved_last_credit;
  hungry := saved_hungry;
  prev_select := saved_prev_select;
  holder := saved_holder;
  hold_count := saved_hold_count;
  urgent_pointer := saved_urgent_pointer;
  watch := saved_watch;
  hint := saved_hint;
  credit := saved_credit;
  owner := saved_owner;
  avail_one_q := saved_one;
  avail_two_q := saved_two;
  avail_owner_q := saved_avail_owner;
  first_port := saved_first;
  urgent_first := saved_urgent_first;
  grant_delayed := saved_delayed;
  down_held := saved_held;
  slow_wait := saved_slow_wait;
  receiver := saved_receiver;
  lost_count := saved_lost;
  urgent_lost := saved_urgent_lost;
  urgent_missed := saved_urgent_missed;
  starve_wait := saved_starve_wait;
end;
