// SMU top-level testbench

`timescale 1ns / 1ps

module smu_tb;

  import smu_pkg::*;
  import smu_tb_model::*;

  localparam int P = NUM_PORTS;
  localparam int T = NUM_THREADS;
  localparam int BANKS = 4;
  localparam int LOCKS = 1024;
  localparam real RING_PERIOD = 40.0;

  // Loop bounds kept in variables so that the simulator compiles the loops rather than unrolling them
  int port_count = P;
  int thread_count = T;
  int bank_count = BANKS;

  // thread states seen from the pins
  localparam int T_FREE = 0;
  localparam int T_PINS = 1;
  localparam int T_RSP = 2;
  localparam int T_WAIT = 3;

  // traffic generators
  localparam int GEN_OFF = 0;
  localparam int GEN_MIX = 1;
  localparam int GEN_CONTENDED = 2;
  localparam int GEN_SLEEPER = 3;

  // ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_LOW = 3;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real clk_period = 7.14;
  real ring_phase = 3.0;

  always #(clk_period / 2.0) clk = ~clk;

  initial begin
    #(ring_phase);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // core ports, as the bench drives and samples them
  logic [7:0] req_valid = '0;
  logic [7:0] req_ready = '0;
  logic [31:0] req_opcode = '0;
  logic [31:0] req_thread = '0;
  logic [79:0] req_index = '0;
  logic [255:0] req_operand = '0;
  logic [7:0] rsp_valid = '0;
  logic [7:0] rsp_ready = '1;
  logic [255:0] rsp_data = '0;
  logic [23:0] rsp_status = '0;
  logic [31:0] rsp_thread = '0;
  logic [7:0] wak_valid = '0;
  logic [7:0] wak_ready = '1;
  logic [79:0] wak_index = '0;
  logic [31:0] wak_thread = '0;

  // ring, scan and memory test ports, as the bench drives and samples them
  logic ring_in_valid = 1'b0;
  logic ring_in_ready = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid = 1'b0;
  logic ring_out_ready = 1'b1;
  logic [15:0] ring_out_data = '0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic bist_en = 1'b0;
  logic bist_active = 1'b0;
  logic [3:0] bist_sel = '0;
  logic bist_port = 1'b0;
  logic bist_men = 1'b0;
  logic bist_wen = 1'b0;
  logic bist_ren = 1'b0;
  logic [7:0] bist_addr = '0;
  logic [31:0] bist_din = '0;
  logic [31:0] bist_bm = '0;
  logic [31:0] bist_dout = '0;

  // pins of the unit
  logic [7:0] pin_req_valid = '0;
  wire [7:0] pin_req_ready;
  logic [31:0] pin_req_opcode = '0;
  logic [31:0] pin_req_thread = '0;
  logic [79:0] pin_req_index = '0;
  logic [255:0] pin_req_operand = '0;
  wire [7:0] pin_rsp_valid;
  logic [7:0] pin_rsp_ready = '1;
  wire [255:0] pin_rsp_data;
  wire [23:0] pin_rsp_status;
  wire [31:0] pin_rsp_thread;
  wire [7:0] pin_wak_valid;
  logic [7:0] pin_wak_ready = '1;
  wire [79:0] pin_wak_index;
  wire [31:0] pin_wak_thread;
  logic pin_ring_in_valid = 1'b0;
  wire pin_ring_in_ready;
  logic [15:0] pin_ring_in_data = '0;
  wire pin_ring_out_valid;
  logic pin_ring_out_ready = 1'b1;
  wire [15:0] pin_ring_out_data;
  logic pin_bist_en = 1'b0;
  wire pin_bist_active;
  logic [3:0] pin_bist_sel = '0;
  logic pin_bist_port = 1'b0;
  logic pin_bist_men = 1'b0;
  logic pin_bist_wen = 1'b0;
  logic pin_bist_ren = 1'b0;
  logic [7:0] pin_bist_addr = '0;
  logic [31:0] pin_bist_din = '0;
  logic [31:0] pin_bist_bm = '0;
  wire [31:0] pin_bist_dout;

  smu dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .req_valid(pin_req_valid),
    .req_ready(pin_req_ready),
    .req_opcode(pin_req_opcode),
    .req_thread(pin_req_thread),
    .req_index(pin_req_index),
    .req_operand(pin_req_operand),
    .rsp_valid(pin_rsp_valid),
    .rsp_ready(pin_rsp_ready),
    .rsp_data(pin_rsp_data),
    .rsp_status(pin_rsp_status),
    .rsp_thread(pin_rsp_thread),
    .wak_valid(pin_wak_valid),
    .wak_ready(pin_wak_ready),
    .wak_index(pin_wak_index),
    .wak_thread(pin_wak_thread),
    .ring_in_valid(pin_ring_in_valid),
    .ring_in_ready(pin_ring_in_ready),
    .ring_in_data(pin_ring_in_data),
    .ring_out_valid(pin_ring_out_valid),
    .ring_out_ready(pin_ring_out_ready),
    .ring_out_data(pin_ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_en(pin_bist_en),
    .bist_active(pin_bist_active),
    .bist_sel(pin_bist_sel),
    .bist_port(pin_bist_port),
    .bist_men(pin_bist_men),
    .bist_wen(pin_bist_wen),
    .bist_ren(pin_bist_ren),
    .bist_addr(pin_bist_addr),
    .bist_din(pin_bist_din),
    .bist_bm(pin_bist_bm),
    .bist_dout(pin_bist_dout)
  );

  // Pin timing. The bench sets its copies of the inputs at a clock edge, and the pins take them a fixed time
  // later. A pin changed at the edge itself races the unit's flops in Verilator, some of which then take the
  // new value at that same edge. Outputs are sampled just before each edge, so the bench sees what the unit's
  // flops saw there.
  localparam real CLK_INPUT_DELAY = 1.0;
  localparam real RING_INPUT_DELAY = 5.0;
  localparam real SAMPLE_LEAD = 0.1;

  // Drive the clk inputs
  always @(posedge clk) begin
    #(CLK_INPUT_DELAY);
    pin_req_valid = req_valid;
    pin_req_opcode = req_opcode;
    pin_req_thread = req_thread;
    pin_req_index = req_index;
    pin_req_operand = req_operand;
    pin_rsp_ready = rsp_ready;
    pin_wak_ready = wak_ready;
    pin_bist_en = bist_en;
    pin_bist_sel = bist_sel;
    pin_bist_port = bist_port;
    pin_bist_men = bist_men;
    pin_bist_wen = bist_wen;
    pin_bist_ren = bist_ren;
    pin_bist_addr = bist_addr;
    pin_bist_din = bist_din;
    pin_bist_bm = bist_bm;
  end

  // Sample the clk outputs
  always @(negedge clk) begin
    #(clk_period / 2.0 - SAMPLE_LEAD);
    req_ready = pin_req_ready;
    rsp_valid = pin_rsp_valid;
    rsp_data = pin_rsp_data;
    rsp_status = pin_rsp_status;
    rsp_thread = pin_rsp_thread;
    wak_valid = pin_wak_valid;
    wak_index = pin_wak_index;
    wak_thread = pin_wak_thread;
    bist_active = pin_bist_active;
    bist_dout = pin_bist_dout;
  end

  // Drive the ring inputs
  always @(posedge ring_clk) begin
    #(RING_INPUT_DELAY);
    pin_ring_in_valid = ring_in_valid;
    pin_ring_in_data = ring_in_data;
    pin_ring_out_ready = ring_out_ready;
  end

  // Sample the ring outputs
  always @(negedge ring_clk) begin
    #(RING_PERIOD / 2.0 - SAMPLE_LEAD);
    ring_in_ready = pin_ring_in_ready;
    ring_out_valid = pin_ring_out_valid;
    ring_out_data = pin_ring_out_data;
  end

  // Random numbers
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0];
  endfunction

  function automatic int rnd_range(input int low, input int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  // Errors and run end
  string test_name = "directed";
  int errors = 0;
  int infos = 0;
  longint cycle = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %.2f ns cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 10) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // Operations in flight
  class op_rec;
    int id;
    int port;
    int thread;
    logic [3:0] opcode;
    int index;
    logic [31:0] operand;
    longint accept_cycle;
    bit busy;
    bit linearized;
    logic [31:0] exp_data;
    logic [31:0] exp_mask;
    logic [2:0] exp_status;
    bit has_expect;
    logic [2:0] want_status;
    logic [31:0] want_data;
    logic [31:0] want_mask;
    bit generated;
  endclass

  typedef struct {
    int thread;
    logic [3:0] opcode;
    int index;
    logic [31:0] operand;
    longint at;
    bit force_busy;
    int seq;
    bit ordered;
    bit has_expect;
    logic [2:0] want_status;
    logic [31:0] want_data;
    logic [31:0] want_mask;
    bit generated;
  } plan_t;

  typedef struct {
    int index;
    longint grant_accept;
    bit valid;
  } wake_t;

  lock_state locks[LOCKS];
  op_rec outstanding[P][T][$];
  op_rec pending[LOCKS][P][$];
  wake_t expected_wake[P * T];
  int tstate[P][T];
  bit cancel_on_queue[P][T];
  bit wait_generated[P][T];
  int next_id = 0;

  // Driver state
  plan_t plan[P][$];
  bit drive_on[P];
  plan_t drive_cur[P];
  bit hold_port[P];
  int gen_mode[P];
  int rsp_mode[P];
  int wak_mode[P];
  bit balanced_spread = 1;
  bit drain = 0;
  bit allow_wake_search = 0;
  bit in_reset = 1;
  bit random_inputs = 0;

  // Statistics
  longint rsp_total = 0;
  longint wake_total = 0;
  longint error_rsp_total = 0;
  longint waits_total = 0;
  longint queued_total = 0;
  longint atomic_latency_worst = 0;
  longint wakeup_latency_worst = 0;
  bit measure_latency = 0;
  longint searches = 0;
  longint starved_slots = 0;
  longint acquires_total = 0;
  longint acquires_queued = 0;
  longint window_waits = 0;
  longint window_queued = 0;
  int fewest_waiters = 0;

  // Workload bookkeeping
  int bank_sequence[P][$];
  int hold_index[P][T];
  longint hold_until[P][T];
  int lock_users[LOCKS];
  int semaphore_net[LOCKS];
  longint drain_signal_cycle[LOCKS];
  int contended_ticket[BANKS][$];
  int contended_semaphore[BANKS][$];

  // Last response per thread, for directed expectations
  logic [31:0] last_data[P][T];
  logic [2:0] last_status[P][T];
  longint last_rsp_cycle[P][T];
  longint last_wake_cycle[P][T];

  // Handshake stability
  logic [7:0] rsp_valid_prev = '0;
  logic [7:0] rsp_taken_prev = '0;
  logic [255:0] rsp_data_prev;
  logic [23:0] rsp_status_prev;
  logic [31:0] rsp_thread_prev;
  logic [7:0] wak_valid_prev = '0;
  logic [7:0] wak_taken_prev = '0;
  logic [79:0] wak_index_prev;
  logic [31:0] wak_thread_prev;

  // First edge at which the response or wakeup now on the pins was sampled valid
  longint rsp_offer_cycle[P];
  longint wak_offer_cycle[P];

  function automatic int bank_of(input int index);
    return index % BANKS;
  endfunction

  function automatic int lock_index(input int bank, input int entry);
    return entry * BANKS + bank;
  endfunction

  // Model reset
  function automatic void model_clear();
    foreach (locks[i])
      locks[i].clear();
    for (int p = 0; p < port_count; p++) begin
      for (int t = 0; t < thread_count; t++) begin
        outstanding[p][t].delete();
        tstate[p][t] = T_FREE;
        cancel_on_queue[p][t] = 0;
        hold_index[p][t] = -1;
        expected_wake[p * T + t].valid = 0;
      end
    end
    foreach (pending[i, p])
      pending[i][p].delete();
    foreach (lock_users[i]) begin
      lock_users[i] = 0;
      semaphore_net[i] = 0;
    end
  endfunction

  // Drop the traffic at a core reset
  function automatic void traffic_reset();
    model_clear();
    for (int p = 0; p < port_count; p++) begin
      plan[p].delete();
      drive_on[p] = 0;
      bank_sequence[p].delete();
      gen_mode[p] = GEN_OFF;
    end
  endfunction

  // Cancel every queued wait, as leaving memory-test mode does
  function automatic void cancel_waits();
    foreach (locks[i]) begin
      foreach (locks[i].waiters[k]) begin
        int req;
        int p;
        int t;
        req = locks[i].waiters[k];
        p = req / T;
        t = req % T;
        if (tstate[p][t] == T_WAIT)
          tstate[p][t] = T_FREE;
        else
          cancel_on_queue[p][t] = 1;
      end
      locks[i].clear();
    end
    foreach (lock_users[i]) begin
      lock_users[i] = 0;
      semaphore_net[i] = 0;
    end
  endfunction

  // Node numbers of live lists in one bank must differ
  function automatic void check_nodes(input int bank);
    int owner[256];
    foreach (owner[n])
      owner[n] = -1;
    for (int e = 0; e < 256; e++) begin
      int i;
      int nodes[2];
      i = lock_index(bank, e);
      if (!locks[i].header || locks[i].waiters.size() == 0)
        continue;
      nodes[0] = locks[i].head;
      nodes[1] = locks[i].tail;
      foreach (nodes[k]) begin
        if (nodes[k] < 0)
          continue;
        if (owner[nodes[k]] >= 0 && !(owner[nodes[k]] == i && k == 1 && nodes[0] == nodes[1])) begin
          fail($sformatf("bank %0d node %0d is used by lock %0d and lock %0d", bank, nodes[k],
                         owner[nodes[k]], i));
        end
        owner[nodes[k]] = i;
      end
      if (nodes[0] >= 0 && nodes[0] == nodes[1])
        fail($sformatf("lock %0d has head and tail both at node %0d", i, nodes[0]));
    end
  endfunction

  // Record a grant of the model
  function automatic void add_grant(input int req, input int index, input longint accept);
    if (expected_wake[req].valid)
      fail($sformatf("model granted port %0d thread %0d twice", req / T, req % T));
    expected_wake[req].valid = 1;
    expected_wake[req].index = index;
    expected_wake[req].grant_accept = accept;
  endfunction

  // Apply one operation to the model for good
  function automatic void commit(input op_rec op, input bit learn, input logic [31:0] data,
                                 input logic [2:0] status);
    result_t r;
    lock_state s;
    bit learned;
    s = locks[op.index];
    learned = 0;
    if (learn && (status == ST_OK || status == ST_QUEUED) && s.header && s.nonzero() && s.waiters.size() != 0) begin
      if (s.head < 0) begin
        s.head = data[15:8];
        learned = 1;
      end
      if (s.tail < 0) begin
        s.tail = data[7:0];
        learned = 1;
      end
    end
    r = s.apply(op.opcode, op.operand, requester(op.port, op.thread));
    op.exp_data = r.data;
    op.exp_mask = r.mask;
    op.exp_status = r.status;
    op.linearized = 1;
    if (r.grant >= 0)
      add_grant(r.grant, op.index, op.accept_cycle);
    if (learned)
      check_nodes(bank_of(op.index));
  endfunction

  // Search for an order of other ports' pending operations on one lock that explains an outcome.
  // Ports' requests to one bank are issued in order, but the round-robin order between ports is
  // free, so a response can be preceded by operations whose responses have not been seen yet.
  op_rec search_path[$];

  function automatic bit search(input lock_state s, input int index, input bit [31:0] used,
                                input int budget, input op_rec target, input logic [31:0] data,
                                input logic [2:0] status, input int wake_req);
    result_t r;
    lock_state c;
    if (target != null) begin
      int tp;
      int u;
      tp = target.port;
      u = used[tp*4+:4];
      if (u < pending[index][tp].size() && pending[index][tp][u] == target) begin
        c = s.copy();
        r = c.apply(target.opcode, target.operand, requester(target.port, target.thread));
        if (r.status == status && ((r.data ^ data) & r.mask) == 32'h0)
          return 1;
      end
    end
    if (budget == 0)
      return 0;
    for (int q = 0; q < port_count; q++) begin
      int u;
      op_rec op;
      bit [31:0] next_used;
      u = used[q*4+:4];
      if (u >= pending[index][q].size() || u >= 15)
        continue;
      op = pending[index][q][u];
      if (op == target)
        continue;
      c = s.copy();
      r = c.apply(op.opcode, op.operand, requester(op.port, op.thread));
      search_path.push_back(op);
      if (target == null && r.grant == wake_req)
        return 1;
      next_used = used;
      next_used[q*4+:4] = u + 1;
      if (search(c, index, next_used, budget - 1, target, data, status, wake_req))
        return 1;
      void'(search_path.pop_back());
    end
    return 0;
  endfunction

  function automatic void remove_pending(input op_rec op);
    foreach (pending[op.index][op.port][k]) begin
      if (pending[op.index][op.port][k] == op) begin
        pending[op.index][op.port].delete(k);
        return;
      end
    end
  endfunction

  // Place an operation into the lock's order, pulling in others if the outcome needs them
  function automatic void linearize(input op_rec op, input logic [31:0] data, input logic [2:0] status);
    bit found;
    found = 0;
    for (int depth = 0; depth <= 4 && !found; depth++) begin
      search_path.delete();
      found = search(locks[op.index], op.index, 32'h0, depth, op, data, status, -1);
    end
    if (!found) begin
      search_path.delete();
      foreach (pending[op.index][op.port][k]) begin
        if (pending[op.index][op.port][k] == op)
          break;
        search_path.push_back(pending[op.index][op.port][k]);
      end
    end else if (search_path.size() != 0) begin
      searches++;
    end
    foreach (search_path[k]) begin
      commit(search_path[k], 0, 32'h0, 3'd0);
      remove_pending(search_path[k]);
    end
    commit(op, found, data, status);
    remove_pending(op);
  endfunction

  // Request accepted on the pins
  function automatic void on_accept(input int p, input plan_t e);
    op_rec op;
    op = new();
    op.id = next_id++;
    op.port = p;
    op.thread = e.thread;
    op.opcode = e.opcode;
    op.index = e.index;
    op.operand = e.operand;
    op.accept_cycle = cycle;
    op.has_expect = e.has_expect;
    op.generated = e.generated;
    op.want_status = e.want_status;
    op.want_data = e.want_data;
    op.want_mask = e.want_mask;
    op.busy = tstate[p][e.thread] == T_RSP || tstate[p][e.thread] == T_WAIT;
    if (op.busy) begin
      op.linearized = 1;
      op.exp_data = 32'h0;
      op.exp_mask = 32'hFFFF_FFFF;
      op.exp_status = ST_BUSY;
    end else begin
      tstate[p][e.thread] = T_RSP;
      if (!is_known_op(e.opcode)) begin
        op.linearized = 1;
        op.exp_data = 32'h0;
        op.exp_mask = 32'hFFFF_FFFF;
        op.exp_status = ST_OPCODE;
      end else begin
        pending[e.index][p].push_back(op);
      end
    end
    outstanding[p][e.thread].push_back(op);
  endfunction

  // Response taken on the pins
  function automatic void on_response(input int p, input int t, input logic [31:0] data,
                                      input logic [2:0] status);
    op_rec op;
    int pick;
    pick = -1;
    rsp_total++;
    if (status != ST_OK && status != ST_QUEUED)
      error_rsp_total++;
    if (outstanding[p][t].size() == 0) begin
      fail($sformatf("port %0d thread %0d: response %s data %h with no request outstanding", p, t,
                     status_name(status), data));
      return;
    end
    foreach (outstanding[p][t][k]) begin
      if (pick < 0 && outstanding[p][t][k].busy == (status == ST_BUSY))
        pick = k;
    end
    if (pick < 0)
      pick = 0;
    op = outstanding[p][t][pick];
    outstanding[p][t].delete(pick);
    if (!op.linearized)
      linearize(op, data, status);
    if (status != op.exp_status || ((data ^ op.exp_data) & op.exp_mask) != 32'h0) begin
      fail($sformatf("port %0d thread %0d %s index %0d operand %h accepted cycle %0d: expected %s %h got %s %h",
                     p, t, op_name(op.opcode), op.index, op.operand, op.accept_cycle,
                     status_name(op.exp_status), op.exp_data & op.exp_mask, status_name(status), data));
    end
    if (op.has_expect && (status != op.want_status || ((data ^ op.want_data) & op.want_mask) != 32'h0))
      fail($sformatf("port %0d thread %0d %s index %0d: directed check expected %s %h (mask %h), got %s %h", p, t,
                     op_name(op.opcode), op.index, status_name(op.want_status), op.want_data, op.want_mask,
                     status_name(status), data));
    last_data[p][t] = data;
    last_status[p][t] = op.exp_status;
    last_rsp_cycle[p][t] = cycle;
    if (measure_latency && (is_plain_op(op.opcode) || op.opcode == OP_READ)) begin
      if (rsp_offer_cycle[p] - op.accept_cycle > atomic_latency_worst)
        atomic_latency_worst = rsp_offer_cycle[p] - op.accept_cycle;
    end
    if (op.busy)
      return;
    if (op.opcode == OP_ACQUIRE || op.opcode == OP_WAIT) begin
      waits_total++;
      if (op.exp_status == ST_QUEUED)
        queued_total++;
      if (op.opcode == OP_ACQUIRE)
        acquires_total++;
      if (op.opcode == OP_ACQUIRE && op.exp_status == ST_QUEUED)
        acquires_queued++;
    end
    if (op.exp_status == ST_QUEUED && !cancel_on_queue[p][t]) begin
      tstate[p][t] = T_WAIT;
      wait_generated[p][t] = op.generated;
    end else begin
      tstate[p][t] = T_FREE;
      cancel_on_queue[p][t] = 0;
      if ((op.opcode == OP_ACQUIRE || op.opcode == OP_WAIT) && op.exp_status == ST_OK)
        took_lock(p, t, op.index, op.generated);
    end
  endfunction

  // Wakeup taken on the pins
  function automatic void on_wakeup(input int p, input int t, input int index);
    int req;
    req = p * T + t;
    wake_total++;
    last_wake_cycle[p][t] = cycle;
    if (tstate[p][t] != T_WAIT) begin
      fail($sformatf("port %0d thread %0d: wakeup for index %0d while the thread is not waiting (state %0d)",
                     p, t, index, tstate[p][t]));
      return;
    end
    if (!expected_wake[req].valid && allow_wake_search) begin
      bit found;
      found = 0;
      for (int depth = 1; depth <= 4 && !found; depth++) begin
        search_path.delete();
        found = search(locks[index], index, 32'h0, depth, null, 32'h0, 3'd0, req);
      end
      if (found) begin
        searches++;
        foreach (search_path[k]) begin
          commit(search_path[k], 0, 32'h0, 3'd0);
          remove_pending(search_path[k]);
        end
      end
    end
    if (!expected_wake[req].valid) begin
      fail($sformatf("port %0d thread %0d: unexpected wakeup for index %0d", p, t, index));
      return;
    end
    if (expected_wake[req].index != index) begin
      fail($sformatf("port %0d thread %0d: wakeup for index %0d, expected index %0d", p, t, index,
                     expected_wake[req].index));
    end
    if (measure_latency && wak_offer_cycle[p] - expected_wake[req].grant_accept > wakeup_latency_worst)
      wakeup_latency_worst = wak_offer_cycle[p] - expected_wake[req].grant_accept;
    expected_wake[req].valid = 0;
    tstate[p][t] = T_FREE;
    took_lock(p, t, index, wait_generated[p][t]);
  endfunction

  // Lock roles of the mixed workloads
  int role_atomic_end = 22;
  int role_ticket_end = 43;
  bit contended_roles = 0;
  bit private_atomics = 0;

  function automatic bit is_lock_role(input int index);
    int entry;
    entry = index / BANKS;
    if (contended_roles)
      return entry < 2;
    return entry >= role_atomic_end && entry < role_ticket_end;
  endfunction

  function automatic bit is_contended_mutex(input int index);
    int entry;
    entry = index / BANKS;
    return contended_roles && entry >= 2 && entry < 4;
  endfunction

  function automatic void took_lock(input int p, input int t, input int index, input bit generated);
    if (gen_mode[p] == GEN_OFF && !generated)
      return;
    if (is_lock_role(index) || is_contended_mutex(index)) begin
      hold_index[p][t] = index;
      hold_until[p][t] = cycle + (gen_mode[p] == GEN_CONTENDED ? rnd_range(0, 4) : rnd_range(2, 14));
    end
  endfunction

  // Next request of a traffic generator
  function automatic void refill_banks(input int p);
    int order[4];
    order = '{0, 1, 2, 3};
    if (balanced_spread) begin
      for (int i = 3; i > 0; i--) begin
        int j;
        int swap;
        j = rnd_range(0, i);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      foreach (order[i])
        bank_sequence[p].push_back(order[i]);
    end else begin
      bank_sequence[p].push_back(rnd_range(0, BANKS - 1));
    end
  endfunction

  function automatic int free_thread(input int p, input bit no_hold);
    int start;
    start = rnd_range(0, T - 1);
    for (int k = 0; k < thread_count; k++) begin
      int t;
      t = (start + k) % T;
      if (tstate[p][t] == T_FREE && (!no_hold || hold_index[p][t] < 0))
        return t;
    end
    return -1;
  endfunction

  function automatic int holders();
    int n;
    n = 0;
    for (int p = 0; p < port_count; p++)
      for (int t = 0; t < thread_count; t++)
        if (hold_index[p][t] >= 0)
          n++;
    return n;
  endfunction

  function automatic int waiting_threads(input int p);
    int n;
    n = 0;
    for (int t = 0; t < thread_count; t++)
      if (tstate[p][t] == T_WAIT)
        n++;
    return n;
  endfunction

  // Entries of one role, only the port's own ones when ports must not share locks
  function automatic int pick_entry(input int p, input int low, input int high);
    int e;
    e = rnd_range(low, high);
    if (private_atomics) begin
      e = e - (e % P) + p;
      if (e > high)
        e = e - P;
      if (e < low)
        e = e + P;
    end
    return e;
  endfunction

  function automatic bit gen_atomic(input int p, input int b, output plan_t e);
    int t;
    int pick;
    t = free_thread(p, 0);
    if (t < 0)
      return 0;
    e.thread = t;
    e.index = lock_index(b, pick_entry(p, 0, role_atomic_end - 1));
    e.operand = rnd();
    pick = rnd_range(0, 9);
    if (pick < 4)
      e.opcode = OP_FADD;
    else if (pick < 6)
      e.opcode = OP_SWAP;
    else if (pick < 8)
      e.opcode = OP_CAS;
    else if (pick < 9)
      e.opcode = OP_TAS;
    else
      e.opcode = OP_READ;
    if (e.opcode == OP_CAS && rnd_range(0, 1) == 0)
      e.operand[31:16] = locks[e.index].word()[15:0];
    return 1;
  endfunction

  // Contended locks are handed on only while at least three waiters are known, so that every lock keeps two
  int contended_min_waiters = 3;

  function automatic bit gen_release(input int p, input int b, output plan_t e);
    for (int t = 0; t < thread_count; t++) begin
      if (hold_index[p][t] >= 0 && bank_of(hold_index[p][t]) == b && tstate[p][t] == T_FREE &&
          cycle >= hold_until[p][t] && (drain || !contended_roles ||
                                        locks[hold_index[p][t]].waiters.size() >= contended_min_waiters)) begin
        e.thread = t;
        e.index = hold_index[p][t];
        e.opcode = is_contended_mutex(e.index) ? OP_SIGNAL : OP_RELEASE;
        e.operand = rnd();
        lock_users[e.index]--;
        hold_index[p][t] = -1;
        return 1;
      end
    end
    return 0;
  endfunction

  // A wait on a semaphore that nobody signalled first queues. Waiting first 60% of the time brings about half of
  // all acquires and waits to queue, once waits left for later by a port with six waiting threads are counted in.
  int wait_first_percent = 60;
  int waiting_limit = 6;

  function automatic bit gen_acquire(input int p, input int b, output plan_t e);
    int t;
    int want_held;
    if (drain || waiting_threads(p) >= waiting_limit)
      return 0;
    t = free_thread(p, 1);
    if (t < 0)
      return 0;
    // Prefer a held lock half of the time, so that about half of the acquires queue
    want_held = rnd_range(0, 1);
    for (int attempt = 0; attempt < 24; attempt++) begin
      int i;
      i = lock_index(b, pick_entry(p, role_atomic_end, role_ticket_end - 1));
      if (lock_users[i] == want_held || attempt >= 16 && lock_users[i] <= 1) begin
        e.thread = t;
        e.index = i;
        e.opcode = OP_ACQUIRE;
        e.operand = rnd();
        lock_users[i]++;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit gen_semaphore(input int p, input int b, input bit waits_only, output plan_t e);
    int t;
    int i;
    bit do_wait;
    t = free_thread(p, 0);
    if (t < 0)
      return 0;
    i = lock_index(b, pick_entry(p, role_ticket_end, 63));
    if (semaphore_net[i] > 0)
      do_wait = 1;
    else if (semaphore_net[i] < 0)
      do_wait = 0;
    else
      do_wait = rnd_range(1, 100) <= wait_first_percent;
    if (waits_only)
      do_wait = 1;
    if (do_wait && drain)
      do_wait = 0;

    // Leave the wait for later rather than turn it into a signal, which would let the next wait through
    if (do_wait && waiting_threads(p) >= waiting_limit)
      return 0;
    if (!do_wait && drain && semaphore_net[i] >= 0)
      return 0;
    if (waits_only && !do_wait)
      return 0;
    e.thread = t;
    e.index = i;
    e.opcode = do_wait ? OP_WAIT : OP_SIGNAL;
    e.operand = rnd();
    semaphore_net[i] += do_wait ? -1 : 1;
    return 1;
  endfunction

  // Signals that settle every semaphore still owing wakeups
  function automatic bit gen_drain_signal(input int p, input int b, output plan_t e);
    int t;
    t = free_thread(p, 0);
    if (t < 0)
      return 0;
    for (int entry = role_ticket_end; entry < 64; entry++) begin
      int i;
      if (private_atomics && entry % P != p)
        continue;
      i = lock_index(b, entry);
      if (semaphore_net[i] < 0 || locks[i].header && locks[i].kind == HDR_KIND_SEMAPHORE &&
          locks[i].waiters.size() != 0 && cycle > drain_signal_cycle[i] + 40) begin
        drain_signal_cycle[i] = cycle;
        e.thread = t;
        e.index = i;
        e.opcode = OP_SIGNAL;
        e.operand = 32'h0;
        semaphore_net[i]++;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit gen_contended(input int p, input int b, output plan_t e);
    int t;
    int i;
    if (gen_release(p, b, e))
      return 1;
    if (drain)
      return 0;
    t = free_thread(p, 1);
    if (t < 0)
      return 0;

    // Join the lock of this bank with the fewest users
    i = lock_index(b, rnd_range(0, 3));
    for (int entry = 0; entry < 4; entry++)
      if (lock_users[lock_index(b, entry)] < lock_users[i])
        i = lock_index(b, entry);
    e.thread = t;
    e.index = i;
    e.opcode = is_contended_mutex(i) ? OP_WAIT : OP_ACQUIRE;
    e.operand = rnd();
    lock_users[i]++;
    return 1;
  endfunction

  function automatic bit gen_next(input int p, output plan_t e);
    int b;
    int pick;
    bit found;
    if (bank_sequence[p].size() == 0)
      refill_banks(p);
    b = bank_sequence[p][0];
    e.at = 0;
    e.force_busy = 0;
    found = 0;
    case (gen_mode[p])
      GEN_MIX: begin
        pick = rnd_range(0, 2);
        if (drain) begin
          found = gen_release(p, b, e);
          if (!found)
            found = gen_drain_signal(p, b, e);
          if (!found) begin
            void'(bank_sequence[p].pop_front());
            return 0;
          end
        end else if (pick == 0) begin
          found = gen_atomic(p, b, e);
        end else if (pick == 1) begin
          found = gen_release(p, b, e);
          if (!found)
            found = gen_acquire(p, b, e);
        end else begin
          found = gen_semaphore(p, b, 0, e);
        end
        if (!found && !drain)
          found = gen_atomic(p, b, e);
      end
      GEN_CONTENDED: begin
        found = gen_contended(p, b, e);
        if (!found && drain) begin
          void'(bank_sequence[p].pop_front());
          return 0;
        end
      end
      GEN_SLEEPER: begin
        if (drain) begin
          void'(bank_sequence[p].pop_front());
          return 0;
        end
        if (rnd_range(0, 1) == 0)
          found = gen_semaphore(p, b, 1, e);
        if (!found)
          found = gen_atomic(p, b, e);
      end
      default: found = 0;
    endcase
    if (found) begin
      void'(bank_sequence[p].pop_front());
      return 1;
    end

    // Release a held lock out of turn rather than stall the port on a bank it cannot serve
    if (gen_mode[p] == GEN_CONTENDED)
      for (int other = 0; other < bank_count; other++)
        if (other != b && gen_release(p, other, e))
          return 1;
    return 0;
  endfunction

  // Choose what a port drives next
  // Ordered entries wait for every older entry to be answered, and younger entries wait for them
  int plan_seq = 0;
  int oldest_ordered;
  int oldest_head;
  bit quiet;

  function automatic void plan_scan();
    oldest_ordered = 32'h7FFF_FFFF;
    oldest_head = 32'h7FFF_FFFF;
    quiet = 1;
    for (int p = 0; p < port_count; p++) begin
      if (drive_on[p])
        quiet = 0;
      for (int t = 0; t < thread_count; t++)
        if (outstanding[p][t].size() != 0)
          quiet = 0;
      if (plan[p].size() != 0 && plan[p][0].seq < oldest_head)
        oldest_head = plan[p][0].seq;
      foreach (plan[p][k]) begin
        if (plan[p][k].ordered) begin
          if (plan[p][k].seq < oldest_ordered)
            oldest_ordered = plan[p][k].seq;
          break;
        end
      end
    end
  endfunction

  function automatic bit next_request(input int p, output plan_t e);
    if (hold_port[p])
      return 0;
    if (plan[p].size() != 0) begin
      e = plan[p][0];
      if (e.at > cycle)
        return 0;
      if (e.ordered && !(quiet && e.seq == oldest_head))
        return 0;
      if (!e.ordered && oldest_ordered < e.seq)
        return 0;
      if (e.thread < 0) begin
        e.thread = free_thread(p, 0);
        if (e.thread < 0)
          return 0;
      end else if (!e.force_busy && tstate[p][e.thread] != T_FREE) begin
        return 0;
      end
      void'(plan[p].pop_front());
      return 1;
    end
    if (gen_mode[p] != GEN_OFF) begin
      if (gen_next(p, e)) begin
        e.generated = 1;
        return 1;
      end
      starved_slots++;
    end
    return 0;
  endfunction

  function automatic bit ready_value(input int mode);
    case (mode)
      READY_HIGH: return 1'b1;
      READY_TOGGLE: return cycle[0];
      READY_RANDOM: return rnd_range(0, 1) == 1;
      default: return 1'b0;
    endcase
  endfunction

  // Memory-test mode ends with the lock array clear, which also cancels the waits, and the ports reopen only after
  // it. The first req_ready comes this many cycles after bist_active falls. A port with nothing else on its pins
  // offers a request from a cancelled thread, which must be taken at that first edge and find the thread free.
  localparam int BIST_EXIT_DELAY = 266;
  logic bist_active_prev = 1'b0;

  // Raising bist_en closes every req_ready 3 edges after the first edge that takes it high, through the mode request
  // flop, ports_closed, the ports' accept enable and req_ready. The count is of edges that took the bist_en pin high
  // before the sample of req_ready, so it counts from the pin and not from the bench's copy, which Verilator may
  // update ahead of the monitor at the same edge.
  localparam int BIST_CLOSE_DELAY = 3;
  longint bist_en_edges = 0;
  longint bist_exit_cycle = -1;
  int cancel_probe[P] = '{default: -1};
  int taken_thread[P];
  longint taken_cycle[P];

  // Monitor and driver of the core ports
  logic rst_n_prev = 1'b0;
  longint reset_release_cycle = 0;
  bit ready_seen = 0;
  longint ready_delay = -1;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n && !rst_n_prev && (rsp_valid != 0 || wak_valid != 0 || req_ready != 0))
      fail($sformatf("outputs active in core reset: req_ready %b rsp_valid %b wak_valid %b", req_ready, rsp_valid,
                     wak_valid));
    if (rst_n && !rst_n_prev) begin
      reset_release_cycle = cycle;
      ready_seen = 0;
      ready_delay = -1;
    end

    // measure the start-up time
    if (rst_n && !ready_seen && req_ready != 0) begin
      ready_seen = 1;
      ready_delay = cycle - reset_release_cycle;
    end
    rst_n_prev = rst_n;
    if (!in_reset) begin
      for (int p = 0; p < port_count; p++) begin
        if (drive_on[p] && req_valid[p] && req_ready[p]) begin
          taken_thread[p] = drive_cur[p].thread;
          taken_cycle[p] = cycle;
          on_accept(p, drive_cur[p]);
          drive_on[p] = 0;
        end
      end
      for (int p = 0; p < port_count; p++) begin
        if (rsp_valid[p] && !(rsp_valid_prev[p] && !rsp_taken_prev[p]))
          rsp_offer_cycle[p] = cycle;
        if (wak_valid[p] && !(wak_valid_prev[p] && !wak_taken_prev[p]))
          wak_offer_cycle[p] = cycle;
        if (rsp_valid_prev[p] && !rsp_taken_prev[p]) begin
          if (!rsp_valid[p] || rsp_data[32*p+:32] != rsp_data_prev[32*p+:32] ||
              rsp_status[3*p+:3] != rsp_status_prev[3*p+:3] || rsp_thread[4*p+:4] != rsp_thread_prev[4*p+:4])
            fail($sformatf("port %0d: response changed before it was taken", p));
        end
        if (wak_valid_prev[p] && !wak_taken_prev[p]) begin
          if (!wak_valid[p] || wak_index[10*p+:10] != wak_index_prev[10*p+:10] ||
              wak_thread[4*p+:4] != wak_thread_prev[4*p+:4])
            fail($sformatf("port %0d: wakeup changed before it was taken", p));
        end
        if (rsp_valid[p] && rsp_ready[p])
          on_response(p, rsp_thread[4*p+:4], rsp_data[32*p+:32], rsp_status[3*p+:3]);
      end
      for (int p = 0; p < port_count; p++) begin
        if (wak_valid[p] && wak_ready[p])
          on_wakeup(p, wak_thread[4*p+:4], wak_index[10*p+:10]);
      end
    end
    rsp_valid_prev = rsp_valid;
    rsp_taken_prev = rsp_valid & rsp_ready;
    rsp_data_prev = rsp_data;
    rsp_status_prev = rsp_status;
    rsp_thread_prev = rsp_thread;
    wak_valid_prev = wak_valid;
    wak_taken_prev = wak_valid & wak_ready;
    wak_index_prev = wak_index;
    wak_thread_prev = wak_thread;

    // check the ports around memory-test mode
    if (!rst_n || in_reset) begin
      bist_exit_cycle = -1;
    end else begin
      if (bist_active && req_ready != 0)
        fail($sformatf("req_ready %b while bist_active is high", req_ready));
      if (bist_en_edges > BIST_CLOSE_DELAY && req_ready != 0) begin
        string open_ports;
        open_ports = "";
        for (int p = 0; p < port_count; p++)
          if (req_ready[p])
            open_ports = {open_ports, $sformatf(" %0d", p)};
        fail($sformatf("req_ready high on port%s with bist_en high for %0d cycles, at most %0d allowed", open_ports,
                       bist_en_edges, BIST_CLOSE_DELAY));
      end
      if (bist_active_prev && !bist_active)
        bist_exit_cycle = cycle;
      if (bist_exit_cycle >= 0 && req_ready != 0) begin
        if (cycle - bist_exit_cycle != BIST_EXIT_DELAY)
          fail($sformatf("first req_ready %0d cycles after bist_active fell, expected %0d", cycle - bist_exit_cycle,
                         BIST_EXIT_DELAY));
        else
          $display("first req_ready %0d cycles after bist_active fell", cycle - bist_exit_cycle);
        for (int p = 0; p < port_count; p++) begin
          if (cancel_probe[p] >= 0 && (taken_cycle[p] != cycle || taken_thread[p] != cancel_probe[p]))
            fail($sformatf("port %0d did not take the read of cancelled thread %0d at the first req_ready", p,
                           cancel_probe[p]));
          cancel_probe[p] = -1;
        end
        bist_exit_cycle = -1;
      end
    end
    bist_active_prev = bist_active;
    bist_en_edges = pin_bist_en ? bist_en_edges + 1 : 0;

    // drive the next requests and the ready inputs
    plan_scan();
    for (int p = 0; p < port_count; p++) begin
      plan_t e;
      if (!drive_on[p] && !in_reset) begin
        if (next_request(p, e)) begin
          drive_on[p] = 1;
          drive_cur[p] = e;
          quiet = 0;
          if (!e.force_busy || tstate[p][e.thread] == T_FREE)
            tstate[p][e.thread] = T_PINS;
        end
      end
      if (random_inputs)
        continue;
      req_valid[p] <= drive_on[p];
      if (drive_on[p]) begin
        req_opcode[4*p+:4] <= drive_cur[p].opcode;
        req_thread[4*p+:4] <= drive_cur[p].thread[3:0];
        req_index[10*p+:10] <= drive_cur[p].index[9:0];
        req_operand[32*p+:32] <= drive_cur[p].operand;
      end
      rsp_ready[p] <= ready_value(rsp_mode[p]);
      wak_ready[p] <= ready_value(wak_mode[p]);
    end
  end

  // Sequence helpers
  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic void plan_push(input int p, input int t, input logic [3:0] opcode, input int index,
                                    input logic [31:0] operand, input longint at, input bit force_busy,
                                    input bit ordered, input bit has_expect, input logic [2:0] status,
                                    input logic [31:0] data, input logic [31:0] mask);
    plan_t e;
    e.thread = t;
    e.opcode = opcode;
    e.index = index;
    e.operand = operand;
    e.at = at;
    e.force_busy = force_busy;
    e.seq = plan_seq++;
    e.ordered = ordered;
    e.has_expect = has_expect;
    e.want_status = status;
    e.want_data = data;
    e.want_mask = mask;
    plan[p].push_back(e);
  endfunction

  function automatic void issue(input int p, input int t, input logic [3:0] opcode, input int index,
                                input logic [31:0] operand = 32'h0, input longint at = 0,
                                input bit force_busy = 0);
    plan_push(p, t, opcode, index, operand, at, force_busy, 0, 0, 3'd0, 32'h0, 32'h0);
  endfunction

  function automatic bit traffic_idle();
    for (int p = 0; p < port_count; p++) begin
      if (plan[p].size() != 0 || drive_on[p])
        return 0;
      for (int t = 0; t < thread_count; t++)
        if (outstanding[p][t].size() != 0 || tstate[p][t] == T_RSP || tstate[p][t] == T_PINS)
          return 0;
    end
    return 1;
  endfunction

  function automatic bit nobody_waits();
    for (int p = 0; p < port_count; p++)
      for (int t = 0; t < thread_count; t++)
        if (tstate[p][t] == T_WAIT || expected_wake[p * T + t].valid)
          return 0;
    return 1;
  endfunction

  task automatic settle(input string what, input int limit = 20000, input bit waiters_too = 0);
    int n;
    n = 0;
    while (!(traffic_idle() && (!waiters_too || nobody_waits()))) begin
      @(posedge clk);
      n++;
      if (n > limit) begin
        fail($sformatf("%s: traffic did not settle within %0d cycles", what, limit));
        report_stuck();
        finish_run();
      end
    end
    cycles(2);
  endtask

  task automatic report_stuck();
    for (int p = 0; p < port_count; p++) begin
      for (int t = 0; t < thread_count; t++) begin
        if (outstanding[p][t].size() != 0)
          $display("  port %0d thread %0d: %0d responses owed, first %s index %0d accepted cycle %0d", p, t,
                   outstanding[p][t].size(), op_name(outstanding[p][t][0].opcode), outstanding[p][t][0].index,
                   outstanding[p][t][0].accept_cycle);
        if (expected_wake[p * T + t].valid)
          $display("  port %0d thread %0d: wakeup owed for index %0d", p, t, expected_wake[p * T + t].index);
        else if (tstate[p][t] == T_WAIT)
          $display("  port %0d thread %0d: waiting, no grant in the model", p, t);
      end
      if (plan[p].size() != 0 || drive_on[p])
        $display("  port %0d: %0d planned, driving %0d, req_ready %b", p, plan[p].size(), drive_on[p],
                 req_ready[p]);
    end
  endtask

  // Directed operations, each after the previous one has been answered
  function automatic void do_op(input int p, input int t, input logic [3:0] opcode, input int index,
                                input logic [31:0] operand = 32'h0);
    plan_push(p, t, opcode, index, operand, 0, 0, 1, 0, 3'd0, 32'h0, 32'h0);
  endfunction

  function automatic void check_busy(input int p, input int t, input logic [3:0] opcode, input int index,
                                     input logic [31:0] operand);
    plan_push(p, t, opcode, index, operand, 0, 1, 1, 1, ST_BUSY, 32'h0, 32'hFFFF_FFFF);
  endfunction

  function automatic void check_op(input int p, input int t, input logic [3:0] opcode, input int index,
                                   input logic [31:0] operand, input logic [2:0] status, input logic [31:0] data,
                                   input logic [31:0] mask = 32'hFFFF_FFFF);
    plan_push(p, t, opcode, index, operand, 0, 0, 1, 1, status, data, mask);
  endfunction

  // Core reset and start-up
  task automatic core_reset(input real length_ns);
    in_reset = 1;
    rst_n <= 1'b0;
    traffic_reset();
    #(length_ns);
    rst_n <= 1'b1;
  endtask

  task automatic wait_ready(input string what, input int minimum = 0);
    int n;
    n = 0;
    while (req_ready == 8'h00) begin
      @(posedge clk);
      n++;
      if (n > 2000) begin
        fail($sformatf("%s: req_ready did not rise within 2000 cycles", what));
        finish_run();
      end
    end
    if (cycle - reset_release_cycle < minimum)
      fail($sformatf("%s: req_ready rose %0d cycles after reset, before the %0d-cycle lock array clear", what,
                     cycle - reset_release_cycle, minimum));
  endtask

  // Start-up cycles from the first edge after rst_n rises half a period before it. The lock-array clear takes 256
  // of them, and scan_mode bypasses the two synchronizer flops.
  localparam int READY_DELAY = 260;
  localparam int SCAN_READY_DELAY = 258;

  task automatic check_ready_delay(input string what, input int expected);
    wait (ready_seen);
    if (ready_delay != expected)
      fail($sformatf("%s: first req_ready %0d cycles after the release of rst_n, expected %0d", what, ready_delay,
                     expected));
    else
      $display("%s: first req_ready %0d cycles after the release of rst_n", what, ready_delay);
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    cycles(20);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    in_reset = 0;
    wait_ready("start-up", 256);
    check_ready_delay("start-up", READY_DELAY);
  endtask

  // Ring driver and monitor
  logic [15:0] ring_tx[$];
  logic [15:0] ring_rx[$];
  logic [15:0] ring_rx_partial;
  bit ring_rx_half = 0;
  int ring_ready_mode = READY_HIGH;
  longint ring_cycle = 0;
  logic ring_out_valid_prev = 1'b0;
  logic ring_out_taken_prev = 1'b0;
  logic [15:0] ring_out_data_prev;
  int ring_core_reset_cycles = 0;

  logic ring_rst_prev = 1'b0;

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      if (ring_in_ready && !ring_rst_prev)
        fail("ring_in_ready high in ring reset");
      if (ring_out_valid && !ring_rst_prev)
        fail("ring_out_valid high in ring reset");
      ring_tx.delete();
      ring_rx_half = 0;
    end else begin
      if (ring_in_valid && ring_in_ready) begin
        if (ring_core_reset_cycles >= 4)
          fail("ring node accepted a flit while the core was in reset");
        void'(ring_tx.pop_front());
      end
      if (ring_out_valid_prev && !ring_out_taken_prev &&
          (!ring_out_valid || ring_out_data != ring_out_data_prev))
        fail("ring output changed before it was taken");
      if (ring_out_valid && ring_out_ready) begin
        if (ring_rx_half) begin
          ring_rx.push_back(ring_rx_partial);
          ring_rx.push_back(ring_out_data);
          ring_rx_half = 0;
        end else begin
          ring_rx_partial = ring_out_data;
          ring_rx_half = 1;
        end
      end
    end
    ring_core_reset_cycles = rst_n ? 0 : ring_core_reset_cycles + 1;
    ring_rst_prev = ring_rst_n;
    ring_out_valid_prev = ring_out_valid && ring_rst_n;
    ring_out_taken_prev = ring_out_valid && ring_out_ready;
    ring_out_data_prev = ring_out_data;
    ring_in_valid <= ring_tx.size() != 0;
    if (ring_tx.size() != 0)
      ring_in_data <= ring_tx[0];
    case (ring_ready_mode)
      READY_HIGH: ring_out_ready <= 1'b1;
      READY_RANDOM: ring_out_ready <= rnd_range(0, 2) != 0;
      default: ring_out_ready <= ring_cycle[0];
    endcase
  end

  function automatic logic [15:0] ring_header(input bit write, input bit done, input int node, input int address);
    logic [15:0] h;
    h[15] = write;
    h[14] = done;
    h[13:8] = node[5:0];
    h[7:0] = address[7:0];
    return h;
  endfunction

  // Send one packet and wait for the packet that comes back
  task automatic ring_packet(input logic [15:0] header, input logic [15:0] data, output logic [15:0] rx_header,
                             output logic [15:0] rx_data, output bit ok, input int limit = 200);
    int n;
    ring_tx.push_back(header);
    ring_tx.push_back(data);
    n = 0;
    while (ring_rx.size() < 2 && n < limit) begin
      @(posedge ring_clk);
      n++;
    end
    ok = ring_rx.size() >= 2;
    rx_header = 16'h0;
    rx_data = 16'h0;
    if (ok) begin
      rx_header = ring_rx.pop_front();
      rx_data = ring_rx.pop_front();
    end
  endtask

  task automatic ring_read(input int address, output logic [15:0] value);
    logic [15:0] h;
    logic [15:0] d;
    bit ok;
    ring_packet(ring_header(0, 0, 0, address), 16'hDEAD, h, d, ok);
    value = d;
    if (!ok)
      fail($sformatf("ring read of register %02h got no answer", address));
    else if (h != ring_header(0, 1, 0, address))
      fail($sformatf("ring read of register %02h came back with header %h", address, h));
  endtask

  task automatic ring_write(input int address, input logic [15:0] value);
    logic [15:0] h;
    logic [15:0] d;
    bit ok;
    ring_packet(ring_header(1, 0, 0, address), value, h, d, ok);
    if (!ok)
      fail($sformatf("ring write of register %02h got no answer", address));
    else if (h != ring_header(1, 1, 0, address) || d != value)
      fail($sformatf("ring write of register %02h came back as %h %h", address, h, d));
  endtask

  task automatic ring_expect(input int address, input logic [15:0] value, input string what);
    logic [15:0] d;
    ring_read(address, d);
    if (d != value)
      fail($sformatf("%s: register %02h reads %h, expected %h", what, address, d, value));
  endtask

  task automatic read_counter(input int address, output logic [31:0] value);
    logic [15:0] low;
    logic [15:0] high;
    ring_read(address, low);
    ring_read(address + 1, high);
    value = {high, low};
  endtask

  // Figures
  task automatic measure_rate(input int warmup, input int window, output real rate);
    longint start_count;
    longint starved_start;
    longint waits_start;
    longint queued_start;
    longint acquires_start;
    longint acquires_queued_start;
    cycles(warmup);
    acquires_start = acquires_total;
    acquires_queued_start = acquires_queued;
    start_count = rsp_total;
    starved_start = starved_slots;
    waits_start = waits_total;
    queued_start = queued_total;
    fewest_waiters = LOCKS;
    for (int n = 0; n < window; n++) begin
      @(posedge clk);
      if (contended_roles)
        for (int b = 0; b < bank_count; b++)
          for (int entry = 0; entry < 4; entry++)
            if (locks[lock_index(b, entry)].waiters.size() < fewest_waiters)
              fewest_waiters = locks[lock_index(b, entry)].waiters.size();
    end
    rate = real'(rsp_total - start_count) / real'(window);
    window_waits = waits_total - waits_start;
    window_queued = queued_total - queued_start;
    $display("measured %0d responses in %0d cycles, %0d port-cycles without a request ready, %0d of %0d acquires and waits queued, %0d of %0d acquires",
             rsp_total - start_count, window, starved_slots - starved_start, window_queued, window_waits,
             acquires_queued - acquires_queued_start, acquires_total - acquires_start);
  endtask

  task automatic run_mix(input int mode, input bit balanced, input int warmup, input int window, output real rate);
    balanced_spread = balanced;
    drain = 0;
    for (int p = 0; p < port_count; p++)
      gen_mode[p] = mode;
    measure_rate(warmup, window, rate);
    drain = 1;
    settle("drain", 20000, 1);
    for (int n = 0; n < 20000 && holders() != 0; n++)
      @(posedge clk);
    settle("drain of held locks", 20000, 1);
    for (int p = 0; p < port_count; p++)
      gen_mode[p] = GEN_OFF;
    drain = 0;
  endtask

  // Directed operations
  task automatic chain_one_port(input int p, input int index, input int distance);
    logic [31:0] v;
    int other;
    v = rnd() & 32'h0000_FFFF;
    other = (bank_of(index) + 1) % BANKS;
    for (int k = 0; k < 5; k++) begin
      case (k)
        0: issue(p, -1, OP_SWAP, index, v);
        1: issue(p, -1, OP_FADD, index, 32'h0000_0003);
        2: issue(p, -1, OP_CAS, index, {v[15:0] + 16'd3, 16'h0055});
        3: issue(p, -1, OP_FADD, index, 32'hFFFF_FFFF);
        default: issue(p, -1, OP_READ, index);
      endcase
      if (k < 4)
        for (int f = 1; f < distance; f++)
          issue(p, -1, OP_READ, lock_index((other + f) % BANKS, rnd_range(200, 255)));
    end
    settle("one-port chain");
  endtask

  task automatic chain_ports(input int index, input int distance, input bit headers);
    longint start;
    start = cycle + 4;
    for (int k = 0; k < 8; k++) begin
      logic [3:0] opcode;
      logic [31:0] operand;
      operand = rnd();
      if (headers) begin
        case (k)
          0: opcode = OP_ACQUIRE;
          1: opcode = OP_ACQUIRE;
          2: opcode = OP_RELEASE;
          3: opcode = OP_ACQUIRE;
          4: opcode = OP_RELEASE;
          5: opcode = OP_RELEASE;
          6: opcode = OP_READ;
          default: opcode = OP_RELEASE;
        endcase
      end else begin
        case (k % 4)
          0: opcode = OP_FADD;
          1: opcode = OP_SWAP;
          2: opcode = OP_CAS;
          default: opcode = OP_TAS;
        endcase
        if (opcode == OP_CAS)
          operand[31:16] = 16'h0000;
      end
      issue(k, -1, opcode, index, operand, start + k * distance);
    end
    settle("several-port chain", 20000, 1);
  endtask

  task automatic header_chain(input int p, input int index, input int distance, input bit semaphore);
    logic [3:0] first;
    logic [3:0] second;
    first = semaphore ? OP_SIGNAL : OP_ACQUIRE;
    second = semaphore ? OP_WAIT : OP_RELEASE;
    if (semaphore) begin
      logic [3:0] sequence_ops[6] = '{OP_SIGNAL, OP_WAIT, OP_WAIT, OP_SIGNAL, OP_SIGNAL, OP_WAIT};
      foreach (sequence_ops[k]) begin
        issue(p, -1, sequence_ops[k], index);
        for (int f = 1; f < distance; f++)
          issue(p, -1, OP_READ, lock_index((bank_of(index) + f) % BANKS, rnd_range(200, 255)));
      end
    end else begin
      logic [3:0] sequence_ops[6] = '{OP_ACQUIRE, OP_ACQUIRE, OP_ACQUIRE, OP_RELEASE, OP_RELEASE, OP_RELEASE};
      foreach (sequence_ops[k]) begin
        issue(p, -1, sequence_ops[k], index);
        for (int f = 1; f < distance; f++)
          issue(p, -1, OP_READ, lock_index((bank_of(index) + f) % BANKS, rnd_range(200, 255)));
      end
    end
    settle("header chain", 20000, 1);
  endtask

  // Single-bit plain words
  function automatic void expect_any(input int p, input logic [3:0] opcode, input int index,
                                     input logic [31:0] operand, input logic [2:0] status, input logic [31:0] data);
    plan_push(p, -1, opcode, index, operand, 0, 0, 0, 1, status, data, 32'hFFFF_FFFF);
  endfunction

  task automatic single_bits();
    for (int b = 0; b < bank_count; b++) begin
      for (int k = 0; k < 32; k++) begin
        int i;
        int p;
        logic [31:0] bit_value;
        i = lock_index(b, 110 + k);
        p = (8 * b + k) % P;
        bit_value = 32'h1 << k;
        expect_any(p, OP_SWAP, i, bit_value, ST_OK, 32'h0);
        expect_any(p, OP_ACQUIRE, i, 32'h0, ST_TYPE, 32'h0);
        expect_any(p, OP_WAIT, i, 32'h0, ST_TYPE, 32'h0);
        expect_any(p, OP_RELEASE, i, 32'h0, ST_TYPE, 32'h0);
        expect_any(p, OP_SIGNAL, i, 32'h0, ST_TYPE, 32'h0);
        expect_any(p, OP_READ, i, 32'h0, ST_OK, bit_value);
        expect_any(p, OP_SWAP, i, 32'h0, ST_OK, bit_value);
      end
    end
    settle("words with one bit set");
  endtask

  task automatic run_directed();
    int a;
    int s;
    int w;
    start_up();
    $display("directed: plain words");
    a = 5;
    check_op(0, 0, OP_READ, a, 32'h0, ST_OK, 32'h0);
    check_op(0, 0, OP_SWAP, a, 32'h1234_5678, ST_OK, 32'h0);
    check_op(0, 1, OP_READ, a, 32'h0, ST_OK, 32'h1234_5678);
    check_op(0, 2, OP_TAS, a, 32'h0, ST_OK, 32'h1234_5678);
    check_op(0, 3, OP_CAS, a, {16'h0001, 16'hBEEF}, ST_OK, 32'h0000_0001);
    check_op(0, 3, OP_CAS, a, {16'h0001, 16'h7777}, ST_OK, 32'h0000_BEEF);
    check_op(0, 4, OP_READ, a, 32'h0, ST_OK, 32'h0000_BEEF);
    check_op(1, 0, OP_FADD, a, 32'hFFFF_FFFF, ST_OK, 32'h0000_BEEF);
    check_op(1, 0, OP_SWAP, a, 32'hFFFF_FFF0, ST_OK, 32'h0000_BEEE);
    check_op(1, 1, OP_FADD, a, 32'h0000_0020, ST_OK, 32'hFFFF_FFF0);
    check_op(1, 1, OP_FADD, a, 32'hFFFF_FFF0, ST_OK, 32'h0000_0010);
    check_op(1, 2, OP_READ, a, 32'h0, ST_OK, 32'h0);
    check_op(1, 2, OP_CAS, a, {16'h0000, 16'h0042}, ST_OK, 32'h0);
    check_op(1, 2, OP_READ, a, 32'h0, ST_OK, 32'h0000_0042);
    check_op(1, 2, OP_SWAP, a, 32'h0, ST_OK, 32'h0000_0042);

    $display("directed: ticket lock on a freed word");
    check_op(2, 0, OP_ACQUIRE, a, 32'h0, ST_OK, 32'h0);
    check_op(2, 1, OP_FADD, a, 32'h1, ST_TYPE, 32'h0);
    check_op(2, 1, OP_SWAP, a, 32'h1, ST_TYPE, 32'h0);
    check_op(2, 1, OP_TAS, a, 32'h1, ST_TYPE, 32'h0);
    check_op(2, 1, OP_CAS, a, 32'h0100_0000, ST_TYPE, 32'h0);
    check_op(2, 1, OP_WAIT, a, 32'h0, ST_TYPE, 32'h0);
    check_op(2, 1, OP_SIGNAL, a, 32'h0, ST_TYPE, 32'h0);
    check_op(2, 1, OP_READ, a, 32'h0, ST_OK, 32'h0100_0000);
    check_op(3, 1, OP_ACQUIRE, a, 32'h0, ST_QUEUED, 32'h0100_0000);
    check_op(2, 0, OP_RELEASE, a, 32'h0, ST_OK, 32'h0101_0000, 32'hFFFF_0000);
    settle("grant", 2000, 1);
    check_op(3, 1, OP_RELEASE, a, 32'h0, ST_OK, 32'h0100_0000);
    check_op(3, 1, OP_RELEASE, a, 32'h0, ST_STATE, 32'h0);
    check_op(3, 1, OP_READ, a, 32'h0, ST_OK, 32'h0);

    $display("directed: semaphore counts and overflow");
    s = 9;
    check_op(4, 0, OP_SIGNAL, s, 32'h0, ST_OK, 32'h0);
    check_op(4, 0, OP_SIGNAL, s, 32'h0, ST_OK, 32'h8100_0000);
    check_op(4, 1, OP_WAIT, s, 32'h0, ST_OK, 32'h8200_0000);
    check_op(4, 1, OP_WAIT, s, 32'h0, ST_OK, 32'h8100_0000);
    check_op(4, 2, OP_WAIT, s, 32'h0, ST_QUEUED, 32'h0);
    check_op(4, 3, OP_RELEASE, s, 32'h0, ST_TYPE, 32'h0);
    check_op(4, 3, OP_ACQUIRE, s, 32'h0, ST_TYPE, 32'h0);
    check_op(4, 3, OP_FADD, s, 32'h0, ST_TYPE, 32'h0);
    do_op(4, 3, OP_SIGNAL, s);
    settle("semaphore grant", 2000, 1);
    for (int k = 0; k < SEMAPHORE_MAX; k++)
      issue(5, k % 4, OP_SIGNAL, s);
    settle("signals to the maximum");
    check_op(5, 4, OP_READ, s, 32'h0, ST_OK, 32'hFF00_0000);
    check_op(5, 4, OP_SIGNAL, s, 32'h0, ST_OVERFLOW, 32'h0);
    check_op(5, 4, OP_WAIT, s, 32'h0, ST_OK, 32'hFF00_0000);
    check_op(5, 4, OP_SIGNAL, s, 32'h0, ST_OK, 32'hFE00_0000);

    $display("directed: plain word that looks like a header");
    w = 13;
    check_op(6, 0, OP_SWAP, w, 32'h80FF_1234, ST_OK, 32'h0);
    check_op(6, 0, OP_SIGNAL, w, 32'h0, ST_TYPE, 32'h0);
    check_op(6, 0, OP_WAIT, w, 32'h0, ST_TYPE, 32'h0);
    check_op(6, 0, OP_RELEASE, w, 32'h0, ST_TYPE, 32'h0);
    check_op(6, 0, OP_ACQUIRE, w, 32'h0, ST_TYPE, 32'h0);
    check_op(6, 0, OP_READ, w, 32'h0, ST_OK, 32'h80FF_1234);

    $display("directed: plain words with one bit set, in every bank");
    single_bits();

    $display("directed: unknown opcodes and a busy thread");
    for (int op = 5; op < 16; op++) begin
      if (op == 8 || op == 9 || op == 10 || op == 11)
        continue;
      check_op(7, op, op[3:0], 17, 32'hFFFF_FFFF, ST_OPCODE, 32'h0);
    end
    check_op(7, 0, OP_WAIT, 21, 32'h0, ST_QUEUED, 32'h0);
    check_busy(7, 0, OP_FADD, 25, 32'h5);
    check_op(7, 1, OP_READ, 25, 32'h0, ST_OK, 32'h0);
    do_op(7, 1, OP_SIGNAL, 21);
    settle("busy grant", 2000, 1);

    $display("directed: back-to-back operations on one address");
    for (int d = 1; d <= 4; d++) begin
      chain_one_port(d % P, lock_index(d % BANKS, 40 + d), d);
      chain_ports(lock_index((d + 1) % BANKS, 50 + d), d, 0);
      chain_ports(lock_index((d + 2) % BANKS, 60 + d), d, 1);
      header_chain((d + 3) % P, lock_index(d % BANKS, 70 + d), d, 0);
      header_chain((d + 4) % P, lock_index(d % BANKS, 80 + d), d, 1);
    end
    $display("directed: random bursts on a few addresses");
    for (int round = 0; round < 6; round++) begin
      for (int p = 0; p < port_count; p++) begin
        for (int k = 0; k < 6; k++) begin
          int i;
          logic [3:0] opcode;
          i = lock_index(rnd_range(0, 3), 100 + rnd_range(0, 1));
          case (rnd_range(0, 5))
            0: opcode = OP_FADD;
            1: opcode = OP_SWAP;
            2: opcode = OP_CAS;
            3: opcode = OP_TAS;
            4: opcode = OP_READ;
            default: opcode = OP_FADD;
          endcase
          issue(p, -1, opcode, i, rnd() & 32'h0000_00FF);
        end
      end
      settle("random bursts");
    end
  endtask

  // Ticket locks and semaphores with waiters
  task automatic waiters_case(input int index, input int waiters, input bit semaphore);
    int owner_port;
    owner_port = rnd_range(0, P - 1);
    if (semaphore) begin
      issue(owner_port, 15, OP_SIGNAL, index);
      settle("semaphore set");
      issue(owner_port, 15, OP_WAIT, index);
    end else begin
      issue(owner_port, 15, OP_ACQUIRE, index);
    end
    settle("first owner");
    for (int k = 0; k < waiters; k++)
      issue(k % P, (k / P) % 15, semaphore ? OP_WAIT : OP_ACQUIRE, index);
    settle("waiters queued");
    for (int k = 0; k <= waiters; k++) begin
      issue(owner_port, 15, semaphore ? OP_SIGNAL : OP_RELEASE, index);
      settle("grant");
    end
    settle("all granted", 5000, 1);
    if (semaphore) begin
      do_op(owner_port, 15, OP_WAIT, index);
    end
    check_op(owner_port, 15, OP_READ, index, 32'h0, ST_OK, 32'h0);
  endtask

  int rebuild_offsets[8];

  task automatic run_locks();
    int s;
    int waiter_counts[6] = '{0, 1, 2, 3, 7, 24};
    start_up();
    $display("locks: 0, 1, 2 and more waiters");
    foreach (waiter_counts[k]) begin
      waiters_case(lock_index(k % BANKS, 10 + k), waiter_counts[k], 0);
      waiters_case(lock_index((k + 1) % BANKS, 20 + k), waiter_counts[k], 1);
    end

    $display("locks: back-to-back signals from every port on one semaphore with 96 waiters");
    s = lock_index(1, 33);
    for (int t = 0; t < 12; t++)
      for (int p = 0; p < port_count; p++)
        issue(p, t, OP_WAIT, s);
    settle("96 waiters");
    for (int k = 0; k < 12; k++)
      for (int p = 0; p < port_count; p++)
        issue(p, -1, OP_SIGNAL, s);
    settle("96 signals", 5000, 1);

    $display("locks: back-to-back releases of one ticket lock from every port");
    s = lock_index(3, 34);
    issue(0, 15, OP_ACQUIRE, s);
    settle("owner");
    for (int t = 0; t < 12; t++)
      for (int p = 0; p < port_count; p++)
        issue(p, t, OP_ACQUIRE, s);
    settle("96 lock waiters");
    for (int k = 0; k < 12; k++)
      for (int p = 0; p < port_count; p++)
        issue(p, 12 + (k % 3), OP_RELEASE, s);
    issue(0, 14, OP_RELEASE, s);
    settle("97 releases", 5000, 1);
    check_op(0, 15, OP_READ, s, 32'h0, ST_OK, 32'h0);

    $display("locks: list emptied and rebuilt between two grants");
    rebuild_offsets = '{8, 40, 48, 52, 56, 64, 44, 60};
    foreach (rebuild_offsets[round])
      rebuilt_list(round, rebuild_offsets[round]);

    $display("locks: signals in pairs on 40 semaphores with three waiters each, in every bank");
    for (int b = 0; b < bank_count; b++)
      paired_signals(b);

    $display("locks: acquires back to back in every bank with free lists in use");
    acquire_burst();

    $display("locks: grants that merge across an append, then every node in use, in every bank");
    for (int b = 0; b < bank_count; b++)
      appended_merges(b);

    $display("locks: a queued grant of the semaphore that lane 1 works on, in every bank");
    for (int b = 0; b < bank_count; b++) begin
      lane_one_clash(b, 0);
      lane_one_clash(b, 255);
    end
  endtask

  // Port 7's signals put a merged entry of seven grants of the target on lane 1 while lane 0 finishes a short entry,
  // and a second entry of the target then reaches the queue head with lane 0 free. It must wait for lane 1, or its
  // anchor read repeats or loses a grant. Entries 0 and 255 show each bit of the lane compare both ways.
  task automatic lane_one_clash(input int bank, input int entry);
    int target;
    int others[4];
    int waiters[5] = '{2, 2, 4, 10, 1};
    int signals[14] = '{0, 1, 2, 2, 2, 3, 3, 3, 3, 3, 3, 3, 4, 3};
    int semaphores[5];
    int r;
    target = lock_index(bank, entry);
    for (int k = 0; k < 4; k++)
      others[k] = lock_index(bank, 244 + k);
    semaphores = '{others[0], others[1], others[2], target, others[3]};
    r = 0;
    foreach (waiters[k]) begin
      for (int w = 0; w < waiters[k]; w++) begin
        issue(r % 7, r / 7, OP_WAIT, semaphores[k]);
        r++;
      end
    end
    settle("waiters for the lane 1 clash", 5000);
    foreach (signals[k])
      issue(7, -1, OP_SIGNAL, semaphores[signals[k]]);
    settle("grants on both lanes", 5000);
    foreach (signals[k])
      waiters[signals[k]]--;
    foreach (waiters[k])
      for (int w = 0; w < waiters[k]; w++)
        issue(7, -1, OP_SIGNAL, semaphores[k]);
    settle("remaining grants", 5000, 1);
    foreach (semaphores[k])
      expect_op(k, -1, OP_READ, semaphores[k], ST_OK, 32'h0);
    settle("semaphores of the lane 1 clash read back as free", 5000);
  endtask

  // Port 7 keeps signal, wait, signal, signal in order, so the last two grants merge across the append, bring a
  // new tail and end the list. Fifteen slow grants in front keep the queue full while it wraps.
  task automatic appended_merges(input int bank);
    for (int r = 0; r < 110; r++) begin
      if (r < 30)
        issue(r / T, r % T, OP_WAIT, lock_index(bank, 60 + r % 15));
      else
        issue(r / T, r % T, OP_WAIT, lock_index(bank, 80 + (r - 30) % 40));
    end
    settle("two waiters on each of 55 semaphores", 5000);
    for (int i = 0; i < 15; i++)
      issue(7, -1, OP_SIGNAL, lock_index(bank, 60 + i));
    for (int j = 0; j < 40; j++) begin
      issue(7, -1, OP_SIGNAL, lock_index(bank, 80 + j));
      issue(7, -1, OP_WAIT, lock_index(bank, 80 + j));
      issue(7, -1, OP_SIGNAL, lock_index(bank, 80 + j));
      issue(7, -1, OP_SIGNAL, lock_index(bank, 80 + j));
    end
    for (int i = 0; i < 15; i++)
      issue(7, -1, OP_SIGNAL, lock_index(bank, 60 + i));
    settle("grants merged across appends", 5000, 1);

    // Show a node freed twice in two lists
    for (int w = 0; w < 3; w++) begin
      for (int m = 0; m < 42; m++) begin
        int r;
        r = 42 * w + m;
        issue(r / T, r % T, OP_WAIT, lock_index(bank, 200 + m));
      end
    end
    settle("42 lists of three waiters", 5000);
    for (int w = 0; w < 3; w++)
      for (int m = 0; m < 42; m++)
        issue(7, 14 + (m % 2), OP_SIGNAL, lock_index(bank, 200 + m));
    settle("42 lists granted", 10000, 1);
    for (int m = 0; m < 42; m++)
      expect_op(m % P, -1, OP_READ, lock_index(bank, 200 + m), ST_OK, 32'h0);
    for (int j = 0; j < 40; j++)
      expect_op(j % P, -1, OP_READ, lock_index(bank, 80 + j), ST_OK, 32'h0);
    settle("semaphores read back as free", 5000);
  endtask

  // Poll STATUS during a storm
  bit storm_on = 0;
  bit storm_polling = 0;
  int storm_closed_reads = 0;
  int storm_reads = 0;

  task automatic poll_status(input int bank);
    logic [15:0] status;
    storm_polling = 1;
    storm_closed_reads = 0;
    storm_reads = 0;
    while (storm_on) begin
      ring_read(REG_STATUS, status);
      storm_reads++;
      if (status[8 + bank])
        storm_closed_reads++;
    end
    storm_polling = 0;
  endtask

  // Grant pairs on 40 semaphores fill one bank's grant queue, which wraps, so pairs merge at every position and
  // the full queue closes the input.
  task automatic paired_signals(input int bank);
    logic [31:0] closed_before;
    logic [31:0] closed_after;
    for (int k = 0; k < 120; k++) begin
      int req;
      req = k;
      issue(req / T, req % T, OP_WAIT, lock_index(bank, 170 + k % 40));
    end
    settle("three waiters on each of 40 semaphores", 5000);
    read_counter(REG_CLOSED_LO, closed_before);
    for (int j = 0; j < 40; j++) begin
      issue(7, -1, OP_SIGNAL, lock_index(bank, 170 + j));
      issue(7, -1, OP_SIGNAL, lock_index(bank, 170 + j));
    end
    for (int j = 0; j < 40; j++)
      issue(7, -1, OP_SIGNAL, lock_index(bank, 170 + j));
    storm_on = 1;
    fork
      poll_status(bank);
    join_none
    settle("paired signals", 5000, 1);
    storm_on = 0;
    while (storm_polling)
      @(posedge clk);
    read_counter(REG_CLOSED_LO, closed_after);
    $display("locks: bank %0d, CLOSED went from %0d to %0d, STATUS showed the input closed in %0d of %0d reads",
             bank, closed_before, closed_after, storm_closed_reads, storm_reads);
    if (closed_after <= closed_before)
      fail($sformatf("bank %0d: CLOSED did not count the full grant queue (%0d before, %0d after)", bank,
                     closed_before, closed_after));
    if (storm_closed_reads == 0)
      fail($sformatf("bank %0d: STATUS bit %0d never read 1 while the grant queue was full", bank, 8 + bank));
    for (int j = 0; j < 40; j++)
      expect_op(j % 7, -1, OP_READ, lock_index(bank, 170 + j), ST_OK, 32'h0);
    settle("semaphores of the pairs read back as free", 5000);
  endtask

  // Acquires of free locks take no node, and the supply covers them, so no bank input closes
  task automatic acquire_burst();
    logic [31:0] closed_before;
    logic [31:0] closed_after;
    read_counter(REG_CLOSED_LO, closed_before);
    for (int p = 0; p < port_count; p++)
      for (int k = 0; k < 12; k++)
        issue(p, k, OP_ACQUIRE, lock_index((p + k) % BANKS, 210 + 12 * (p / 4) + k));
    settle("acquires back to back", 5000);
    read_counter(REG_CLOSED_LO, closed_after);
    $display("locks: CLOSED went from %0d to %0d over 96 acquires back to back", closed_before, closed_after);
    if (closed_after != closed_before)
      fail($sformatf("%0d bank-cycles closed under acquires of free locks with the node supply full",
                     closed_after - closed_before));
    for (int p = 0; p < port_count; p++)
      for (int k = 0; k < 12; k++)
        issue(p, k, OP_RELEASE, lock_index((p + k) % BANKS, 210 + 12 * (p / 4) + k));
    settle("acquired locks released", 5000);
  endtask

  // One waiter is granted, a new list starts and is granted at once, while the grant queue is busy
  task automatic rebuilt_list(input int round, input int offset);
    int bank;
    int target;
    longint start;
    bank = round % BANKS;
    target = lock_index(bank, 150 + round);
    $display("locks: rebuilt list in bank %0d, offset %0d", bank, offset);
    for (int k = 0; k < 8; k++)
      for (int t = 0; t < 6; t++)
        issue(k % 6, (k / 6) * 6 + t, OP_WAIT, lock_index(bank, 160 + k));
    issue(6, 0, OP_WAIT, target);
    settle("lists built");
    start = cycle + 4;
    for (int k = 0; k < 48; k++)
      issue(k % 6, 12 + (k / 6) % 4, OP_SIGNAL, lock_index(bank, 160 + (k % 8)), 32'h0, start + k / 6);
    if (round % 2 == 0) begin
      issue(7, 0, OP_SIGNAL, target, 32'h0, start + offset);
      issue(7, 1, OP_WAIT, target, 32'h0, start + offset);
      issue(7, 2, OP_SIGNAL, target, 32'h0, start + offset);
    end else begin
      issue(7, 0, OP_SIGNAL, target, 32'h0, start + offset);
      issue(7, 1, OP_WAIT, target, 32'h0, start + offset + 1);
      issue(6, 15, OP_SIGNAL, target, 32'h0, start + offset + 2);
    end
    settle("rebuilt list", 5000, 1);
  endtask

  // Throughput runs
  function automatic real queued_share(input longint waits, input longint queued);
    return waits == 0 ? 0.0 : real'(queued) / real'(waits);
  endfunction

  task automatic run_workload();
    real rate;
    logic [31:0] closed;
    start_up();
    $display("workload: atomics, ticket locks and semaphores over 64 locks per bank, balanced spread");
    run_mix(GEN_MIX, 1, 600, 4000, rate);
    $display("workload: %0d of %0d acquires queued in the whole run", acquires_queued, acquires_total);
    read_counter(REG_CLOSED_LO, closed);
    $display("workload: %0d bank-cycles with a bank input closed", closed);
    $display("FIGURE workload_queued_share %.3f", queued_share(window_waits, window_queued));
    $display("FIGURE ops_per_cycle %.3f", rate);
    if (rate < 3.99)
      fail($sformatf("sustained rate %.3f operations per cycle is below 3.99", rate));
  endtask

  task automatic run_random();
    real rate;
    start_up();
    $display("random: the workload mix with a random bank for every request");
    run_mix(GEN_MIX, 0, 400, 3000, rate);
    $display("FIGURE random_ops_per_cycle %.3f", rate);
  endtask

  task automatic run_contended();
    real rate;
    real share;
    start_up();
    $display("contended: two ticket locks and two semaphores per bank, every thread takes part");
    contended_roles = 1;
    for (int b = 0; b < bank_count; b++)
      for (int e = 2; e < 4; e++)
        issue(b, 15, OP_SIGNAL, lock_index(b, e));
    settle("semaphores set");
    run_mix(GEN_CONTENDED, 1, 600, 3000, rate);
    share = queued_share(window_waits, window_queued);
    $display("contended: %0d acquires and waits in the window, %.3f of them queued", window_waits, share);
    $display("contended: every lock kept at least %0d waiters in the window", fewest_waiters);
    $display("FIGURE contended_ops_per_cycle %.3f", rate);
    if (fewest_waiters < 2)
      fail($sformatf("a lock fell to %0d waiters in the window, so the run was not fully contended", fewest_waiters));
    if (share < 0.9)
      fail($sformatf("only %.3f of the acquires and waits were queued, so the locks were not contended", share));
    for (int b = 0; b < bank_count; b++)
      for (int e = 2; e < 4; e++)
        do_op(b, 15, OP_WAIT, lock_index(b, e));
    contended_roles = 0;
  endtask

  // Uncontended latency
  task automatic run_latency();
    int ops[6] = '{OP_READ, OP_SWAP, OP_TAS, OP_CAS, OP_FADD, OP_READ};
    start_up();
    measure_latency = 1;
    $display("latency: one operation at a time from every port to every bank");
    for (int p = 0; p < port_count; p++) begin
      for (int b = 0; b < bank_count; b++) begin
        foreach (ops[k])
          do_op(p, k, ops[k][3:0], lock_index(b, 10 + p), rnd());
      end
    end
    $display("latency: wakeups on ticket locks and semaphores");
    for (int p = 0; p < port_count; p++) begin
      for (int b = 0; b < bank_count; b++) begin
        int waiter_port;
        int l;
        int s;
        waiter_port = (p + b + 1) % P;
        l = lock_index(b, 30 + p);
        s = lock_index(b, 40 + p);
        do_op(p, 0, OP_ACQUIRE, l);
        do_op(waiter_port, 1, OP_ACQUIRE, l);
        cycles(4);
        do_op(p, 0, OP_RELEASE, l);
        settle("lock wakeup", 2000, 1);
        do_op(waiter_port, 1, OP_RELEASE, l);
        do_op(waiter_port, 2, OP_WAIT, s);
        cycles(4);
        do_op(p, 3, OP_SIGNAL, s);
        settle("semaphore wakeup", 2000, 1);
      end
    end
    settle("last wakeup", 2000, 1);
    measure_latency = 0;
    $display("FIGURE atomic_latency_cycles %0d", atomic_latency_worst);
    $display("FIGURE wakeup_latency_cycles %0d", wakeup_latency_worst);
    if (atomic_latency_worst > 8 || atomic_latency_worst == 0)
      fail($sformatf("worst response latency %0d cycles, limit 8", atomic_latency_worst));
    if (wakeup_latency_worst > 10 || wakeup_latency_worst == 0)
      fail($sformatf("worst wakeup latency %0d cycles, limit 10", wakeup_latency_worst));
  endtask

  // Ring node and registers
  task automatic counters_check(input longint responses, input longint errors_seen, input longint wakeups,
                                input string what);
    logic [31:0] value;
    read_counter(REG_OPERATIONS_LO, value);
    if (value != responses)
      fail($sformatf("%s: OPERATIONS reads %0d, expected %0d", what, value, responses));
    read_counter(REG_ERRORS_LO, value);
    if (value != errors_seen)
      fail($sformatf("%s: ERRORS reads %0d, expected %0d", what, value, errors_seen));
    read_counter(REG_GRANTS_LO, value);
    if (value != wakeups)
      fail($sformatf("%s: GRANTS reads %0d, expected %0d", what, value, wakeups));
    read_counter(REG_CLOSED_LO, value);
    if (value != 0)
      fail($sformatf("%s: CLOSED reads %0d under light traffic", what, value));
  endtask

  task automatic run_ring();
    logic [15:0] h;
    logic [15:0] d;
    bit ok;
    longint rsp_start;
    longint err_start;
    longint wake_start;
    longint grants_at;
    start_up();
    ring_ready_mode = READY_RANDOM;
    $display("ring: identification, reset values and unused addresses");
    ring_expect(REG_IDENT, IDENT_VALUE, "IDENT");
    ring_expect(REG_PORT_ENABLE, 16'h00FF, "PORT_ENABLE after reset");
    ring_expect(REG_STATUS, 16'h0001, "STATUS when idle");
    ring_expect(8'h20, 16'h0000, "unused address");
    ring_expect(8'hFF, 16'h0000, "unused address");
    ring_write(REG_IDENT, 16'h1111);
    ring_expect(REG_IDENT, IDENT_VALUE, "IDENT after a write");

    $display("ring: packets for other nodes pass unchanged");
    for (int k = 0; k < 6; k++) begin
      logic [15:0] header;
      logic [15:0] data;
      header = ring_header(k[0], k == 5, k == 5 ? 0 : rnd_range(1, 63), k == 4 ? REG_PORT_ENABLE : rnd_range(0, 255));
      data = rnd();
      ring_packet(header, data, h, d, ok);
      if (!ok || h != header || d != data)
        fail($sformatf("packet %h %h for another node came back as %h %h", header, data, h, d));
    end
    ring_expect(REG_PORT_ENABLE, 16'h00FF, "PORT_ENABLE after another node's write");

    $display("ring: three packets back to back");
    ring_tx.push_back(ring_header(0, 0, 0, REG_IDENT));
    ring_tx.push_back(16'h0);
    ring_tx.push_back(ring_header(0, 0, 9, REG_IDENT));
    ring_tx.push_back(16'h1234);
    ring_tx.push_back(ring_header(0, 0, 0, REG_PORT_ENABLE));
    ring_tx.push_back(16'h0);
    for (int n = 0; n < 400 && ring_rx.size() < 6; n++)
      @(posedge ring_clk);
    if (ring_rx.size() != 6 || ring_rx[0] != ring_header(0, 1, 0, REG_IDENT) || ring_rx[1] != IDENT_VALUE ||
        ring_rx[2] != ring_header(0, 0, 9, REG_IDENT) || ring_rx[3] != 16'h1234 ||
        ring_rx[4] != ring_header(0, 1, 0, REG_PORT_ENABLE) || ring_rx[5] != 16'h00FF)
      fail($sformatf("back-to-back packets came back as %p", ring_rx));
    ring_rx.delete();

    $display("ring: PORT_ENABLE closes a port");
    for (int p = 1; p < port_count; p++)
      gen_mode[p] = GEN_MIX;
    ring_write(REG_PORT_ENABLE, 16'h00FE);
    issue(0, 3, OP_FADD, lock_index(3, 100), 32'h77);
    for (int k = 0; k < 200; k++) begin
      @(posedge clk);
      if (req_ready[0])
        fail("req_ready of a closed port is high");
    end
    if (!drive_on[0] || outstanding[0][3].size() != 0)
      fail("a closed port accepted a request");
    ring_write(REG_PORT_ENABLE, 16'h00FF);
    drain = 1;
    settle("port opened again", 20000, 1);
    drain = 0;
    for (int p = 0; p < port_count; p++)
      gen_mode[p] = GEN_OFF;
    check_op(0, 3, OP_READ, lock_index(3, 100), 32'h0, ST_OK, 32'h77);
    settle("closed port");

    $display("ring: counters");
    ring_write(REG_COUNTER_CLEAR, 16'h0001);
    rsp_start = rsp_total;
    err_start = error_rsp_total;
    wake_start = wake_total;
    counters_check(0, 0, 0, "after clear");
    for (int k = 0; k < 40; k++)
      issue(k % P, -1, OP_FADD, lock_index(k % BANKS, 90), 32'h1);
    issue(1, 0, OP_SIGNAL, 3);
    issue(1, 1, OP_WAIT, 3);
    issue(2, 2, OP_WAIT, 3);
    issue(3, 3, OP_WAIT, 3);
    issue(4, 4, OP_RELEASE, 3);
    issue(4, 5, OP_RELEASE, 11);
    issue(5, 6, 4'hE, 3);
    settle("counted operations");
    issue(6, 7, OP_SIGNAL, 3);
    issue(6, 8, OP_SIGNAL, 3);
    settle("counted grants", 2000, 1);

    // Grant in every bank at once, so that GRANTS adds up to four wakeups in a cycle
    for (int b = 0; b < bank_count; b++)
      for (int k = 0; k < 3; k++)
        issue(b, 9 + k, OP_WAIT, lock_index(b, 91));
    settle("waiters in every bank");
    grants_at = cycle + 4;
    for (int b = 0; b < bank_count; b++)
      for (int k = 0; k < 3; k++)
        issue(4 + b, 12 + k, OP_SIGNAL, lock_index(b, 91), 32'h0, grants_at);
    settle("grants in every bank", 2000, 1);
    counters_check(rsp_total - rsp_start, error_rsp_total - err_start, wake_total - wake_start, "after traffic");
    ring_write(REG_COUNTER_CLEAR, 16'h0000);
    counters_check(rsp_total - rsp_start, error_rsp_total - err_start, wake_total - wake_start,
                   "after writing zero to COUNTER_CLEAR");
    ring_write(REG_COUNTER_CLEAR, 16'h0001);
    counters_check(0, 0, 0, "after the second clear");

    $display("ring: counters across the 16-bit boundary");
    counters_wrap();
    ring_ready_mode = READY_HIGH;
  endtask

  // The workload answers about four operations a cycle, so OPERATIONS carries into its upper half after some 16,400
  // cycles. A read during the traffic must lie between the answers taken before it was sent and the requests taken
  // when it returns, which a torn read of the two halves misses by 65,536.
  localparam longint WRAP_OPERATIONS = 70000;

  task automatic counters_wrap();
    logic [31:0] value;
    logic [15:0] high;
    longint rsp_start;
    longint err_start;
    longint wake_start;
    longint accepted_start;
    longint answered;
    int reads;
    ring_write(REG_COUNTER_CLEAR, 16'h0001);
    rsp_start = rsp_total;
    err_start = error_rsp_total;
    wake_start = wake_total;
    accepted_start = next_id;
    reads = 0;
    traffic_on(0, 7);

    // Read during the traffic
    while (rsp_total - rsp_start < WRAP_OPERATIONS) begin
      answered = rsp_total - rsp_start;
      read_counter(REG_OPERATIONS_LO, value);
      reads++;
      if (longint'(value) < answered || longint'(value) > next_id - accepted_start)
        fail($sformatf("OPERATIONS reads %0d during traffic, between %0d answered and %0d taken", value, answered,
                       next_id - accepted_start));
    end
    traffic_off();

    // Read at rest, low half first
    read_counter(REG_OPERATIONS_LO, value);
    $display("ring: OPERATIONS reads %0d (HI %0d, LO %0d) after %0d answers, and %0d reads during the traffic",
             value, value[31:16], value[15:0], rsp_total - rsp_start, reads);
    if (longint'(value) != rsp_total - rsp_start)
      fail($sformatf("OPERATIONS reads %0d after the traffic, expected %0d", value, rsp_total - rsp_start));
    if (value[31:16] == 16'd0)
      fail($sformatf("OPERATIONS reads %0d, so the traffic never carried into the upper half", value));
    ring_read(REG_OPERATIONS_HI, high);
    if (high != value[31:16])
      fail($sformatf("OPERATIONS_HI reads %h on a second read, %h after the low half", high, value[31:16]));
    read_counter(REG_ERRORS_LO, value);
    if (longint'(value) != error_rsp_total - err_start)
      fail($sformatf("ERRORS reads %0d after the traffic, expected %0d", value, error_rsp_total - err_start));
    read_counter(REG_GRANTS_LO, value);
    if (longint'(value) != wake_total - wake_start)
      fail($sformatf("GRANTS reads %0d after the traffic, expected %0d", value, wake_total - wake_start));
  endtask

  // Resets
  task automatic ring_reset(input real length_ns);
    ring_rst_n <= 1'b0;
    #(length_ns);
    ring_rst_n <= 1'b1;
  endtask

  task automatic ring_flush(input int ring_cycles);
    repeat (ring_cycles) @(posedge ring_clk);
    ring_rx.delete();
  endtask

  task automatic traffic_on(input int first, input int last);
    drain = 0;
    for (int p = first; p <= last; p++)
      gen_mode[p] = GEN_MIX;
  endtask

  task automatic traffic_off();
    drain = 1;
    settle("traffic drain", 20000, 1);
    for (int p = 0; p < port_count; p++)
      gen_mode[p] = GEN_OFF;
    drain = 0;
  endtask

  // Core reset at a random point of a clock cycle
  task automatic core_reset_mid(input real length_ns);
    #(0.5 + real'(rnd_range(0, 500)) / 100.0);
    core_reset(length_ns);
    in_reset = 0;
  endtask

  task automatic random_start();
    $display("resets: random inputs without reset, then both resets at their minimum length");
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    in_reset = 1;
    random_inputs = 1;
    for (int k = 0; k < 60; k++) begin
      @(posedge clk);
      req_valid <= rnd();
      req_opcode <= {rnd()};
      req_index <= {rnd(), rnd(), rnd()};
      rsp_ready <= rnd();
      wak_ready <= rnd();
      bist_en <= rnd_range(0, 7) == 0;
      bist_men <= rnd();
      ring_in_valid <= rnd();
      ring_in_data <= rnd();
    end
    @(posedge clk);
    req_valid <= '0;
    rsp_ready <= '1;
    wak_ready <= '1;
    bist_en <= 1'b0;
    bist_men <= 1'b0;
    random_inputs = 0;
    #(real'(rnd_range(1, 600)) / 10.0);
    fork
      begin
        rst_n <= 1'b0;
        #(120.0);
        rst_n <= 1'b1;
      end
      begin
        #(real'(rnd_range(0, 1000)) / 10.0);
        ring_rst_n <= 1'b0;
        #(120.0);
        ring_rst_n <= 1'b1;
      end
    join
    ring_tx.delete();
    ring_rx.delete();
    traffic_reset();
    in_reset = 0;
    wait_ready("random start", 256);
    ring_flush(4);
    ring_expect(REG_IDENT, IDENT_VALUE, "IDENT after the random start");
    ring_expect(REG_PORT_ENABLE, 16'h00FF, "PORT_ENABLE after the random start");
  endtask

  // Register write with a reset in one cycle of its transfer
  task automatic reset_in_transfer(input bit core, input real offset_ns, input logic [15:0] old_value,
                                   input logic [15:0] new_value, output logic [15:0] now_value);
    logic [15:0] d;
    ring_rx.delete();
    ring_tx.push_back(ring_header(1, 0, 0, REG_PORT_ENABLE));
    ring_tx.push_back(new_value);
    #(offset_ns);
    if (core)
      core_reset(120.0);
    else
      ring_reset(120.0);
    in_reset = 0;
    if (core)
      wait_ready("reset in a transfer", 0);
    ring_flush(core ? 40 : 6);
    ring_tx.delete();
    ring_read(REG_PORT_ENABLE, d);
    now_value = d;
    if (core && d != 16'h00FF && d != new_value)
      fail($sformatf("core reset %.2f ns into a write of %h: PORT_ENABLE reads %h", offset_ns, new_value, d));
    if (d == new_value)
      sweep_new++;
    else
      sweep_old++;
    if (!core && d != old_value && d != new_value)
      fail($sformatf("ring reset %.2f ns into a write of %h over %h: PORT_ENABLE reads %h", offset_ns, new_value,
                     old_value, d));
  endtask

  int sweep_new = 0;
  int sweep_old = 0;

  task automatic run_resets();
    logic [15:0] d;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [15:0] value;
    real transfer_ns;
    realtime t0;
    random_start();

    $display("resets: core reset alone in mid-traffic");
    check_op(0, 0, OP_SWAP, 100, 32'hCAFE_0001, ST_OK, 32'h0);
    check_op(0, 0, OP_SIGNAL, 104, 32'h0, ST_OK, 32'h0);
    settle("words set before reset");
    ring_write(REG_PORT_ENABLE, 16'h007F);
    traffic_on(0, 6);
    cycles(rnd_range(200, 400));
    ring_tx.push_back(ring_header(0, 0, 0, REG_IDENT));
    ring_tx.push_back(16'h0);
    repeat (rnd_range(1, 3)) @(posedge ring_clk);
    core_reset_mid(120.0);
    issue(7, 0, OP_READ, 100);
    issue(6, 0, OP_READ, 104);
    issue(5, 0, OP_READ, 100);
    wait_ready("core reset in traffic", 256);
    for (int n = 0; n < 100 && ring_rx.size() < 2; n++)
      @(posedge ring_clk);
    if (ring_rx.size() < 2 || ring_rx[0] != ring_header(0, 1, 0, REG_IDENT) || ring_rx[1] != IDENT_VALUE)
      fail($sformatf("ring read held over a core reset came back as %p", ring_rx));
    ring_rx.delete();
    settle("first requests after core reset");
    ring_expect(REG_PORT_ENABLE, 16'h00FF, "PORT_ENABLE after core reset");
    check_op(1, 0, OP_READ, 100, 32'h0, ST_OK, 32'h0);
    settle("word cleared by reset");

    $display("resets: ring reset alone in mid-traffic");
    ring_write(REG_PORT_ENABLE, 16'h00BF);
    read_counter(REG_OPERATIONS_LO, count_before);
    traffic_on(0, 5);
    gen_mode[7] = GEN_MIX;
    cycles(rnd_range(100, 300));
    @(posedge ring_clk);
    #(real'(rnd_range(1, 39)));
    ring_reset(120.0);
    ring_tx.push_back(ring_header(0, 0, 0, REG_PORT_ENABLE));
    ring_tx.push_back(16'h0);
    for (int n = 0; n < 100 && ring_rx.size() < 2; n++)
      @(posedge ring_clk);
    if (ring_rx.size() < 2 || ring_rx[0] != ring_header(0, 1, 0, REG_PORT_ENABLE) || ring_rx[1] != 16'h00BF)
      fail($sformatf("first ring access after ring reset came back as %p", ring_rx));
    ring_rx.delete();
    cycles(200);
    traffic_off();
    read_counter(REG_OPERATIONS_LO, count_after);
    if (count_after <= count_before)
      fail($sformatf("OPERATIONS went from %0d to %0d over a ring reset", count_before, count_after));
    ring_write(REG_PORT_ENABLE, 16'h00FF);

    $display("resets: core and ring resets at their minimum length, alone and together");
    for (int k = 0; k < 3; k++) begin
      traffic_on(0, 7);
      cycles(rnd_range(50, 200));
      #(real'(rnd_range(1, 700)) / 100.0);
      if (k == 0) begin
        core_reset(120.0);
      end else if (k == 1) begin
        ring_reset(120.0);
      end else begin
        fork
          core_reset(120.0);
          begin
            #(real'(rnd_range(0, 1199)) / 10.0);
            ring_reset(120.0);
          end
        join
        ring_tx.delete();
        ring_rx.delete();
      end
      in_reset = 0;
      wait_ready("minimum length reset", k == 1 ? 0 : 256);
      traffic_off();
      ring_flush(4);
      ring_expect(REG_IDENT, IDENT_VALUE, "IDENT after minimum length reset");
    end

    $display("resets: resets in each cycle of a register write across the clocks");
    ring_rx.delete();
    t0 = $realtime;
    ring_write(REG_PORT_ENABLE, 16'h00FF);
    transfer_ns = $realtime - t0 + 40.0;
    value = 16'h00FF;
    traffic_on(0, 3);
    for (real offset = 0.0; offset < transfer_ns; offset += clk_period) begin
      logic [15:0] next;
      next = 16'h000F | ((rnd() & 16'h000F) << 4);
      reset_in_transfer(0, offset, value, next, value);
    end
    traffic_off();
    for (real offset = 0.0; offset < transfer_ns; offset += 2.0 * clk_period) begin
      logic [15:0] next;
      next = 16'h000F | ((rnd() & 16'h000F) << 4);
      reset_in_transfer(1, offset, value, next, value);
    end
    $display("resets: %0d resets in a transfer, the write landed in %0d and was lost in %0d", sweep_new + sweep_old,
             sweep_new, sweep_old);
    ring_write(REG_PORT_ENABLE, 16'h00FF);
    ring_expect(REG_IDENT, IDENT_VALUE, "IDENT after the reset sweep");
    traffic_on(0, 7);
    cycles(300);
    traffic_off();

    $display("resets: STATUS while the lock arrays are cleared");
    status_in_clear();

    $display("resets: scan mode bypasses the reset synchronizers");
    scan_mode_reset();
  endtask

  // Core reset at a fixed phase
  task automatic core_reset_at_edge();
    in_reset = 1;
    @(negedge clk);
    rst_n = 1'b0;
    traffic_reset();
    @(posedge clk);
    if (req_ready != 0 || rsp_valid != 0 || wak_valid != 0)
      fail($sformatf("outputs still active one edge into a core reset: req_ready %b rsp_valid %b wak_valid %b",
                     req_ready, rsp_valid, wak_valid));
    cycles(20);
    @(negedge clk);
    rst_n = 1'b1;
    in_reset = 0;
  endtask

  // STATUS during the clear
  task automatic status_in_clear();
    logic [15:0] status;
    logic [15:0] closed_all;
    closed_all = 16'(((1 << BANKS) - 1) << 8);
    settle("traffic before the core reset");
    ring_rx.delete();
    core_reset_at_edge();
    ring_read(REG_STATUS, status);
    if (ready_seen)
      fail("the STATUS read came back after req_ready rose, too late to see the clear");
    if (status != closed_all)
      fail($sformatf("STATUS reads %h during the lock array clear, expected %h with every bank input closed",
                     status, closed_all));
    else
      $display("resets: STATUS reads %h during the lock array clear", status);
    wait_ready("STATUS in the clear", 256);
    check_ready_delay("resets: core reset", READY_DELAY);
    ring_expect(REG_STATUS, 16'h0001, "STATUS after the clear");
  endtask

  // Resets in scan mode
  task automatic scan_mode_reset();
    settle("traffic before scan mode");
    @(negedge clk);
    scan_mode = 1'b1;
    core_reset_at_edge();
    wait_ready("core reset in scan mode", 256);
    check_ready_delay("resets: core reset in scan mode", SCAN_READY_DELAY);
    ring_flush(4);
    ring_expect(REG_IDENT, IDENT_VALUE, "IDENT after a core reset in scan mode");
    ring_expect(REG_STATUS, 16'h0001, "STATUS after a core reset in scan mode");
    ring_write(REG_PORT_ENABLE, 16'h00F7);
    ring_expect(REG_PORT_ENABLE, 16'h00F7, "PORT_ENABLE written in scan mode");
    traffic_on(0, 2);
    traffic_on(4, 7);
    cycles(200);
    ring_reset(120.0);
    ring_flush(6);
    ring_expect(REG_PORT_ENABLE, 16'h00F7, "PORT_ENABLE after a ring reset in scan mode");
    traffic_off();
    ring_write(REG_PORT_ENABLE, 16'h00FF);
    @(negedge clk);
    scan_mode = 1'b0;
    check_op(3, 0, OP_FADD, lock_index(3, 120), 32'h1, ST_OK, 32'h0);
    settle("after scan mode");
  endtask

  // Memory-test mode
  int bist_latency = 0;

  task automatic bist_drive(input int sel, input bit port, input bit wen, input bit ren, input int address,
                            input logic [31:0] data, input logic [31:0] mask);
    bist_sel <= sel[3:0];
    bist_port <= port;
    bist_men <= wen || ren;
    bist_wen <= wen;
    bist_ren <= ren;
    bist_addr <= address[7:0];
    bist_din <= data;
    bist_bm <= mask;
  endtask

  function automatic logic [31:0] bist_pattern(input int sel, input int address, input int pass);
    logic [31:0] v;
    v = {address[7:0], ~address[7:0], 4'(sel), 4'(pass), address[7:0] ^ 8'hA5};
    if (pass % 2 == 1)
      v = ~v;
    if (sel % 2 == 1)
      v[31:16] = 16'h0;
    return v;
  endfunction

  task automatic bist_calibrate();
    cycles(4);
    bist_drive(0, 1, 1, 0, 7, 32'h1357_9BDF, 32'hFFFF_FFFF);
    @(posedge clk);
    bist_drive(0, 0, 0, 0, 0, 32'h0, 32'h0);
    cycles(3);
    bist_drive(0, 0, 0, 1, 7, 32'h0, 32'h0);
    bist_latency = 0;
    for (int n = 1; n <= 12 && bist_latency == 0; n++) begin
      @(posedge clk);
      if (n == 1)
        bist_drive(0, 0, 0, 0, 0, 32'h0, 32'h0);
      if (bist_dout == 32'h1357_9BDF)
        bist_latency = n;
    end
    if (bist_latency == 0)
      fail("memory test read of the lock array in bank 0 never returned the written word");
    else
      $display("bist: read data on bist_dout %0d cycles after the read", bist_latency);
  endtask

  // Write every word through one macro port and read it back through the other
  task automatic bist_pass(input int sel, input bit write_port, input int pass, input int first, input int last,
                           input logic [31:0] mask);
    logic [31:0] expected[256];
    logic [31:0] width_mask;
    width_mask = sel % 2 == 1 ? 32'h0000_FFFF : 32'hFFFF_FFFF;
    for (int a = first; a <= last; a++) begin
      @(posedge clk);
      bist_drive(sel, write_port, 1, 0, a, bist_pattern(sel, a, pass), mask);
    end
    @(posedge clk);
    bist_drive(sel, !write_port, 0, 0, 0, 32'h0, 32'h0);
    for (int a = first; a <= last + bist_latency; a++) begin
      @(posedge clk);
      if (a - bist_latency >= first) begin
        int r;
        r = a - bist_latency;
        if (bist_dout != (expected[r] & width_mask))
          fail($sformatf("memory test macro %0d port %s address %0d: read %h, expected %h", sel,
                         write_port ? "A" : "B", r, bist_dout, expected[r] & width_mask));
      end
      if (a <= last) begin
        bist_drive(sel, !write_port, 0, 1, a, 32'h0, 32'h0);
        if (mask == 32'hFFFF_FFFF)
          expected[a] = bist_pattern(sel, a, pass);
        else
          expected[a] = (bist_pattern(sel, a, pass - 1) & ~mask) | (bist_pattern(sel, a, pass) & mask);
      end else begin
        bist_drive(sel, !write_port, 0, 0, 0, 32'h0, 32'h0);
      end
    end
  endtask

  task automatic bist_enter(input string what);
    int n;
    logic [15:0] status;
    bist_en <= 1'b1;
    cycles(4);
    n = 0;
    while (!bist_active) begin
      @(posedge clk);
      n++;
      if (req_ready != 0)
        fail($sformatf("%s: req_ready high in memory-test mode", what));
      if (n > 3000) begin
        fail($sformatf("%s: bist_active did not rise", what));
        finish_run();
      end
    end
    ring_read(REG_STATUS, status);
    if (status[1:0] != 2'b11)
      fail($sformatf("%s: STATUS reads %h in memory-test mode", what, status));
  endtask

  int exit_probes;

  task automatic bist_leave(input string what, input bit reopen = 1);
    int n;
    bit was_waiting[P][T];
    @(posedge clk);
    bist_en <= 1'b0;
    foreach (was_waiting[p, t])
      was_waiting[p][t] = tstate[p][t] == T_WAIT;
    cancel_waits();
    for (int p = 0; p < port_count; p++)
      for (int t = 0; t < thread_count; t++)
        hold_index[p][t] = -1;

    // Offer a read from a cancelled thread on every idle port, to be taken at the first req_ready
    exit_probes = 0;
    for (int p = 0; p < port_count; p++) begin
      if (drive_on[p] || plan[p].size() != 0)
        continue;
      for (int t = 0; t < thread_count; t++) begin
        if (was_waiting[p][t] && tstate[p][t] == T_FREE) begin
          plan_push(p, t, OP_READ, lock_index(p % BANKS, 250), 32'h0, 0, 0, 0, 1, ST_OK, 32'h0, 32'hFFFF_FFFF);
          cancel_probe[p] = t;
          exit_probes++;
          break;
        end
      end
    end
    $display("%s: %0d ports offer a read from a cancelled thread", what, exit_probes);
    n = 0;
    while (bist_active) begin
      @(posedge clk);
      n++;
      if (n > 100) begin
        fail($sformatf("%s: bist_active did not fall", what));
        finish_run();
      end
    end
    if (reopen)
      wait_ready(what, 256);
  endtask

  task automatic all_words_free();
    for (int i = 0; i < LOCKS; i++)
      issue(i % P, -1, OP_READ, i);
    settle("reading every lock word", 20000);
  endtask

  task automatic run_bist();
    int held;
    start_up();
    $display("bist: a queued waiter, then memory-test mode in mid-traffic");
    held = lock_index(2, 200);
    check_op(1, 0, OP_ACQUIRE, held, 32'h0, ST_OK, 32'h0);
    check_op(0, 3, OP_ACQUIRE, held, 32'h0, ST_QUEUED, 32'h0100_0000);
    check_op(2, 0, OP_WAIT, lock_index(1, 201), 32'h0, ST_QUEUED, 32'h0);
    settle("waiters before memory-test mode");
    traffic_on(0, 7);
    cycles(rnd_range(200, 500));
    bist_enter("memory-test mode in traffic");
    for (int p = 0; p < port_count; p++)
      gen_mode[p] = GEN_OFF;
    settle_responses("drain into memory-test mode");
    bist_calibrate();
    for (int sel = 0; sel < 2 * BANKS; sel++) begin
      $display("bist: macro %0d", sel);
      bist_pass(sel, 1, 0, 0, 255, 32'hFFFF_FFFF);
      bist_pass(sel, 0, 1, 0, 255, 32'hFFFF_FFFF);
      bist_pass(sel, 1, 2, 16, 31, 32'h5A5A_F00F);
    end
    bist_leave("leaving memory-test mode");
    in_reset = 0;
    settle("requests held over memory-test mode");
    $display("bist: every lock word cleared, the waiting threads released");
    all_words_free();
    check_op(0, 3, OP_FADD, lock_index(3, 9), 32'h1, ST_OK, 32'h0);
    check_op(2, 0, OP_READ, lock_index(1, 201), 32'h0, ST_OK, 32'h0);
    settle("released waiters");
    traffic_on(0, 7);
    cycles(600);
    traffic_off();

    $display("bist: a waiting thread on every idle port when memory-test mode ends");
    for (int p = 0; p < port_count; p++)
      issue(p, 15, OP_WAIT, lock_index(p % BANKS, 204 + p));
    settle("waiters on every port");
    bist_enter("memory-test mode with a waiter on every port");
    bist_leave("leaving memory-test mode with a waiter on every port");
    if (exit_probes != port_count)
      fail($sformatf("only %0d ports offered a read from a cancelled thread", exit_probes));
    settle("reads from the cancelled threads");

    $display("bist: memory-test mode right after a core reset");
    core_reset_mid(120.0);
    bist_en <= 1'b1;
    for (int n = 0; n < 256; n++) begin
      @(posedge clk);
      if (bist_active) begin
        fail($sformatf("bist_active rose %0d cycles after core reset, during the lock array clear", n));
        break;
      end
    end
    bist_enter("memory-test mode after reset");
    bist_pass(0, 1, 0, 0, 255, 32'hFFFF_FFFF);
    bist_pass(1, 1, 0, 0, 255, 32'hFFFF_FFFF);
    bist_leave("leaving memory-test mode after reset");
    all_words_free();
    traffic_on(0, 7);
    cycles(600);
    traffic_off();

    $display("bist: memory-test mode entered again during the clear after a test");
    raise_in_clear();
  endtask

  // Memory-test mode entered again during the lock array clear
  bit reads_offered = 0;

  task automatic offer_reads();
    while (reads_offered) begin
      for (int p = 0; p < port_count; p++)
        if (!drive_on[p] && plan[p].size() == 0)
          issue(p, -1, OP_READ, lock_index(p % BANKS, 240 + p));
      @(posedge clk);
    end
  endtask

  task automatic raise_in_clear();
    // Raises up to 261 cycles after the fall of bist_active come before the clear ends. From 263 on, the ports have
    // already opened when the unit takes bist_en, and they must close again within BIST_CLOSE_DELAY. An early, a
    // middle and a late raise come first, so that all three are seen before a failing run stops at ten errors.
    int raise_at[10] = '{1, 130, 261, 2, 259, 260, 262, 263, 264, 265};

    // Offer reads on every port
    $display("%s: a read on every port throughout, req_ready closed %0d cycles after each raise of bist_en",
             test_name, BIST_CLOSE_DELAY);
    reads_offered = 1;
    fork
      offer_reads();
    join_none
    cycles(50);

    // Enter the first test
    bist_enter("first memory test");
    bist_calibrate();
    bist_pass(0, 1, 0, 0, 15, 32'hFFFF_FFFF);

    foreach (raise_at[k]) begin
      // Leave the test and raise bist_en again during the clear
      bist_leave($sformatf("leaving memory test %0d", k + 1), 0);
      cycles(raise_at[k]);
      $display("%s: bist_en raised %0d cycles after bist_active fell", test_name, raise_at[k]);
      bist_enter($sformatf("memory test %0d", k + 2));

      // Test a few words of one macro
      bist_pass(k % (2 * BANKS), k % 2 == 0, k, 0, 15, 32'hFFFF_FFFF);
    end

    // Leave the last test and take the held reads
    bist_leave("leaving the last memory test");
    reads_offered = 0;
    settle("reads held over memory-test mode");
  endtask

  task automatic run_bist_again();
    start_up();
    raise_in_clear();
  endtask

  task automatic settle_responses(input string what);
    int n;
    n = 0;
    while (1) begin
      bit busy;
      busy = 0;
      for (int p = 0; p < port_count; p++)
        for (int t = 0; t < thread_count; t++)
          if (outstanding[p][t].size() != 0)
            busy = 1;
      if (!busy)
        break;
      @(posedge clk);
      n++;
      if (n > 5000) begin
        fail($sformatf("%s: responses still owed", what));
        report_stuck();
        finish_run();
      end
    end
  endtask

  // Rule-breaking requests, handshakes and type errors
  task automatic run_rules();
    real rate;
    logic [31:0] closed_before;
    logic [31:0] closed_after;
    int s1;
    int s2;
    int x;
    start_up();
    $display("rules: requests from busy and waiting threads");
    s1 = lock_index(0, 20);
    s2 = lock_index(0, 21);
    x = lock_index(1, 22);
    check_op(2, 5, OP_WAIT, s1, 32'h0, ST_QUEUED, 32'h0);
    for (int k = 0; k < 24; k++) begin
      case (k % 4)
        0: issue(2, 5, OP_WAIT, s2, 32'h0, 0, 1);
        1: issue(2, 5, OP_FADD, x, 32'h10, 0, 1);
        2: issue(2, 5, OP_SIGNAL, s1, 32'h0, 0, 1);
        default: issue(2, 5, OP_ACQUIRE, lock_index(3, 23), 32'h0, 0, 1);
      endcase
    end
    settle("busy requests");
    check_op(2, 6, OP_READ, s1, 32'h0, ST_OK, 32'h8001_0000, 32'hFFFF_0000);
    check_op(2, 6, OP_READ, s2, 32'h0, ST_OK, 32'h0);
    check_op(2, 6, OP_READ, x, 32'h0, ST_OK, 32'h0);
    check_op(2, 6, OP_READ, lock_index(3, 23), 32'h0, ST_OK, 32'h0);
    settle("state after busy requests");
    $display("rules: a second request before the first response is taken");
    rsp_mode[3] = READY_LOW;
    issue(3, 7, OP_FADD, x, 32'h1);
    issue(3, 7, OP_FADD, x, 32'h100, 0, 1);
    issue(3, 7, OP_WAIT, s2, 32'h0, 0, 1);
    cycles(30);
    rsp_mode[3] = READY_HIGH;
    settle("busy before the response");
    check_op(3, 8, OP_READ, x, 32'h0, ST_OK, 32'h1);
    do_op(4, 0, OP_SIGNAL, s1);
    settle("waiting thread granted", 2000, 1);
    check_op(2, 5, OP_FADD, x, 32'h1, ST_OK, 32'h1);
    settle("thread free again");

    $display("rules: response held back across the grant");
    rsp_mode[1] = READY_LOW;
    issue(1, 2, OP_WAIT, lock_index(2, 30));
    cycles(20);
    issue(5, 0, OP_SIGNAL, lock_index(2, 30));
    cycles(60);
    if (last_wake_cycle[1][2] != 0)
      fail("a wakeup came out before its queued response was taken");
    rsp_mode[1] = READY_HIGH;
    settle("held response", 2000, 1);
    if (last_wake_cycle[1][2] <= last_rsp_cycle[1][2])
      fail("the wakeup did not follow its queued response");

    $display("rules: type errors on lists with waiters");
    type_errors();

    $display("rules: rsp_ready and wak_ready toggling every cycle");
    allow_wake_search = 1;
    private_atomics = 1;
    for (int p = 0; p < port_count; p++) begin
      rsp_mode[p] = READY_TOGGLE;
      wak_mode[p] = READY_TOGGLE;
    end
    run_mix(GEN_MIX, 1, 200, 1500, rate);
    $display("rules: %.3f operations per cycle with toggling ready inputs", rate);
    for (int p = 0; p < port_count; p++) begin
      rsp_mode[p] = READY_RANDOM;
      wak_mode[p] = READY_RANDOM;
    end
    run_mix(GEN_MIX, 1, 200, 1000, rate);
    for (int p = 0; p < port_count; p++) begin
      rsp_mode[p] = READY_HIGH;
      wak_mode[p] = READY_HIGH;
    end
    allow_wake_search = 0;
    private_atomics = 0;

    $display("rules: port 7 holds wak_ready low while the other ports run the workload");
    read_counter(REG_CLOSED_LO, closed_before);
    wak_mode[7] = READY_LOW;
    balanced_spread = 1;
    drain = 0;
    for (int p = 0; p < 7; p++)
      gen_mode[p] = GEN_MIX;
    gen_mode[7] = GEN_SLEEPER;
    measure_rate(600, 2000, rate);
    read_counter(REG_CLOSED_LO, closed_after);
    $display("rules: %.3f operations per cycle with port 7 asleep, %0d bank-cycles with a bank input closed", rate,
             closed_after - closed_before);
    if (rate < 3.9)
      fail($sformatf("%.3f operations per cycle while port 7 holds wak_ready low, expected at least 3.9", rate));
    wak_mode[7] = READY_HIGH;
    drain = 1;
    settle("port 7 woken", 20000, 1);
    for (int p = 0; p < port_count; p++)
      gen_mode[p] = GEN_OFF;
    drain = 0;
  endtask

  task automatic type_errors();
    int sem;
    int lock;
    int word;
    logic [3:0] plain_ops[4] = '{OP_FADD, OP_SWAP, OP_TAS, OP_CAS};
    sem = lock_index(0, 8);
    lock = lock_index(1, 8);
    word = lock_index(2, 8);
    check_op(0, 0, OP_WAIT, sem, 32'h0, ST_QUEUED, 32'h0);
    issue(1, 0, OP_WAIT, sem);
    issue(2, 0, OP_WAIT, sem);
    check_op(0, 1, OP_ACQUIRE, lock, 32'h0, ST_OK, 32'h0);
    check_op(3, 0, OP_ACQUIRE, lock, 32'h0, ST_QUEUED, 32'h0100_0000);
    check_op(0, 2, OP_SWAP, word, 32'h00FF_0108, ST_OK, 32'h0);
    foreach (plain_ops[k]) begin
      check_op(4, 0, plain_ops[k], sem, 32'h0000_0001, ST_TYPE, 32'h0);
      check_op(4, 0, plain_ops[k], lock, 32'h0000_0001, ST_TYPE, 32'h0);
    end
    check_op(4, 1, OP_ACQUIRE, sem, 32'h0, ST_TYPE, 32'h0);
    check_op(4, 1, OP_RELEASE, sem, 32'h0, ST_TYPE, 32'h0);
    check_op(4, 1, OP_WAIT, lock, 32'h0, ST_TYPE, 32'h0);
    check_op(4, 1, OP_SIGNAL, lock, 32'h0, ST_TYPE, 32'h0);
    check_op(4, 1, OP_SIGNAL, word, 32'h0, ST_TYPE, 32'h0);
    check_op(4, 1, OP_RELEASE, word, 32'h0, ST_TYPE, 32'h0);
    check_op(4, 1, OP_WAIT, word, 32'h0, ST_TYPE, 32'h0);
    check_op(4, 1, OP_ACQUIRE, word, 32'h0, ST_TYPE, 32'h0);
    check_op(4, 1, OP_READ, word, 32'h0, ST_OK, 32'h00FF_0108);
    check_op(5, 0, OP_READ, sem, 32'h0, ST_OK, 32'h8003_0000, 32'hFFFF_0000);
    issue(5, 1, OP_WAIT, sem);
    for (int k = 0; k < 4; k++)
      issue(6, k, OP_SIGNAL, sem);
    issue(6, 5, OP_RELEASE, lock);
    issue(6, 6, OP_RELEASE, lock);
    settle("lists after type errors", 2000, 1);
    check_op(6, 7, OP_READ, sem, 32'h0, ST_OK, 32'h0);
    check_op(6, 7, OP_READ, lock, 32'h0, ST_OK, 32'h0);
    settle("type errors");
  endtask

  // Barriers in one bank
  task automatic run_barrier();
    int signaller_port;
    start_up();
    signaller_port = 7;
    $display("barrier: 126 waiters on 126 semaphores in bank 0");
    for (int k = 0; k < 126; k++)
      issue(k % P, k / P, OP_WAIT, lock_index(0, 1 + k));
    settle("126 waiters", 20000);
    issue(6, 15, OP_WAIT, lock_index(0, 127));
    issue(7, 15, OP_SIGNAL, lock_index(0, 128));
    issue(7, 15, OP_WAIT, lock_index(0, 128));
    settle("the last two threads", 5000);
    for (int k = 1; k <= 127; k++)
      issue(7, -1, OP_SIGNAL, lock_index(0, k));
    settle("everyone woken", 20000, 1);
    for (int round = 0; round < 3; round++) begin
      $display("barrier: round %0d, 127 first waiters on 127 semaphores in bank 0", round);
      for (int k = 0; k < 127; k++)
        issue(k % P, k / P, OP_WAIT, lock_index(0, 129 + ((k + 40 * round) % 127)));
      settle("127 waiters", 20000);
      for (int k = 0; k < 127; k++)
        issue(signaller_port, -1, OP_SIGNAL, lock_index(0, 129 + ((k * 7) % 127)));
      settle("127 signals", 20000, 1);
    end
  endtask

  // Node supply of bank 0 once its node counter is used up
  localparam int WAKEUP_BOUND = 200;
  bit stream_on = 0;
  bit stream_running = 0;

  function automatic void expect_op(input int p, input int t, input logic [3:0] opcode, input int index,
                                    input logic [2:0] status, input logic [31:0] data,
                                    input logic [31:0] mask = 32'hFFFF_FFFF, input longint at = 0);
    plan_push(p, t, opcode, index, rnd(), at, 0, 0, 1, status, data, mask);
  endfunction

  function automatic bit grants_delivered();
    foreach (expected_wake[r])
      if (expected_wake[r].valid)
        return 0;
    return 1;
  endfunction

  task automatic await_grants(input string what);
    int n;
    n = 0;
    while (!grants_delivered()) begin
      @(posedge clk);
      n++;
      if (n > 5000) begin
        fail($sformatf("%s: wakeups still owed after 5000 cycles", what));
        report_stuck();
        finish_run();
      end
    end
  endtask

  // Wait for the responses of a few threads and return the cycle of the last one
  task automatic await_responses(input int ports[$], input int threads[$], output longint last);
    bit owed;
    int n;
    n = 0;
    do begin
      @(posedge clk);
      n++;
      owed = 0;
      foreach (ports[k])
        if (outstanding[ports[k]][threads[k]].size() != 0 || tstate[ports[k]][threads[k]] == T_PINS)
          owed = 1;
    end while (owed && n < 5000);
    if (owed)
      fail("directed responses still owed after 5000 cycles");
    last = 0;
    foreach (ports[k])
      if (last_rsp_cycle[ports[k]][threads[k]] > last)
        last = last_rsp_cycle[ports[k]][threads[k]];
  endtask

  // Responses leave a bank a fixed time after its input, so their spread is the spread of the bank inputs
  function automatic longint answer_spread(input int ports[$], input int threads[$]);
    longint first;
    longint last;
    first = last_rsp_cycle[ports[0]][threads[0]];
    last = first;
    foreach (ports[k]) begin
      if (last_rsp_cycle[ports[k]][threads[k]] < first)
        first = last_rsp_cycle[ports[k]][threads[k]];
      if (last_rsp_cycle[ports[k]][threads[k]] > last)
        last = last_rsp_cycle[ports[k]][threads[k]];
    end
    return last - first;
  endfunction

  // Take all 256 nodes of bank 0 out of the counter: 127 first waiters, then 127 last grants
  task automatic age_nodes();
    $display("nodes: 127 first waiters in bank 0, then each signalled");
    for (int p = 0; p < port_count; p++)
      for (int t = 0; t < thread_count; t++)
        if (!(p == 7 && t == 15))
          expect_op(p, t, OP_WAIT, 4 * (16 * p + t), ST_QUEUED, 32'h0);
    settle("127 first waiters", 20000);
    for (int k = 0; k < 127; k++)
      expect_op(7, 15, OP_SIGNAL, 4 * k, ST_OK, 32'h8001_0000, 32'hFFFF_0000);
    settle("127 last grants", 20000, 1);
    for (int i = 0; i <= 504; i += 4)
      expect_op((i / 4) % P, -1, OP_READ, i, ST_OK, 32'h0);
    settle("words read back as free", 20000);
  endtask

  // Last grants that refill the free FIFO while first waiters of other ports are in flight
  task automatic spill_against_first_waiters();
    int signals[$];
    int waits[$];
    int used[$];
    logic [15:0] closed_before;
    logic [15:0] closed_after;
    longint start;
    $display("nodes: last grants against first waiters in flight");
    for (int t = 0; t < 8; t++) begin
      expect_op(0, t, OP_WAIT, 512 + 4 * t, ST_QUEUED, 32'h0);
      signals.push_back(512 + 4 * t);
    end
    settle("eight semaphores with one waiter each", 5000);
    used = signals;
    for (int round = 0; round < 5; round++) begin
      ring_read(REG_CLOSED_LO, closed_before);
      start = cycle + 4;
      waits.delete();
      foreach (signals[k])
        expect_op(1, k % 8, OP_SIGNAL, signals[k], ST_OK, 32'h8001_0000, 32'hFFFF_0000, start);
      for (int p = 2; p < port_count; p++) begin
        for (int t = 0; t < 4; t++) begin
          int index;
          index = round == 0 ? 544 + 4 * (4 * (p - 2) + t) : 640 + 4 * (24 * (round - 1) + 4 * (p - 2) + t);
          expect_op(p, (4 * round + t) % T, OP_WAIT, index, ST_QUEUED, 32'h0, 32'hFFFF_FFFF, start);
          waits.push_back(index);
          used.push_back(index);
        end
      end
      settle("burst of last grants and first waiters", 5000);
      await_grants("burst of last grants and first waiters");
      ring_read(REG_CLOSED_LO, closed_after);
      $display("nodes: burst %0d, %0d signals and %0d first waiters, CLOSED_LO went from %0d to %0d", round,
               signals.size(), waits.size(), closed_before, closed_after);
      signals = waits;
    end
    foreach (signals[k])
      expect_op(1, k % 8, OP_SIGNAL, signals[k], ST_OK, 32'h8001_0000, 32'hFFFF_0000);
    settle("last signals", 5000, 1);
    foreach (used[k])
      expect_op(k % P, -1, OP_READ, used[k], ST_OK, 32'h0);
    settle("semaphores of the bursts read back as free", 5000);
  endtask

  // Acquire and release pairs on 16 locks of bank 0 from ports 4 to 7, none of which takes a node
  task automatic lock_stream();
    stream_running = 1;
    while (stream_on) begin
      for (int p = 4; p < port_count; p++) begin
        if (plan[p].size() < 4) begin
          for (int t = 0; t < 4; t++)
            issue(p, t, OP_ACQUIRE, 800 + 4 * (4 * (p - 4) + t));
          for (int t = 0; t < 4; t++)
            issue(p, t, OP_RELEASE, 800 + 4 * (4 * (p - 4) + t));
        end
      end
      @(posedge clk);
    end
    stream_running = 0;
  endtask

  // Waits on a semaphore at index 900 that holds enough units, none of which queues
  task automatic unit_stream(input int count);
    stream_running = 1;
    for (int k = 0; k < count; k++)
      issue(4 + k % 4, (k / 4) % 4, OP_WAIT, 900);
    while (stream_on)
      @(posedge clk);
    stream_running = 0;
  endtask

  // Three signals in one cycle on a semaphore with three waiters, under traffic that takes no node
  task automatic three_frees(input int variant, input int offset);
    int ports[$];
    int threads[$];
    longint last_signal;
    longint stop;
    $display("nodes: three signals in one cycle on a list of three, %s, offset %0d",
             variant == 0 ? "acquire and release traffic" : "waits that take units", offset);
    check_op(0, 0, OP_WAIT, 600, 32'h0, ST_QUEUED, 32'h0);
    check_op(0, 1, OP_WAIT, 600, 32'h0, ST_QUEUED, 32'h8001_0000, 32'hFFFF_0000);
    check_op(0, 2, OP_WAIT, 600, 32'h0, ST_QUEUED, 32'h8002_0000, 32'hFFFF_0000);
    if (variant == 1) begin
      for (int k = 0; k < 100; k++)
        issue(4 + k % 4, 15, OP_SIGNAL, 900);
    end
    settle("three waiters", 5000);
    stream_on = 1;
    fork
      if (variant == 0)
        lock_stream();
      else
        unit_stream(100);
    join_none
    cycles(30 + offset);
    for (int p = 1; p <= 3; p++) begin
      expect_op(p, 0, OP_SIGNAL, 600, ST_OK, 32'h8000_0000, 32'hFF00_0000);
      ports.push_back(p);
      threads.push_back(0);
    end
    await_responses(ports, threads, last_signal);
    $display("nodes: the three signals were answered within %0d cycles", answer_spread(ports, threads));
    cycles(100);
    stream_on = 0;
    stop = cycle;
    settle("traffic after three signals", 5000, 1);
    while (stream_running)
      @(posedge clk);
    if (last_wake_cycle[0][2] - stop > 100)
      fail($sformatf("the last wakeup of three came %0d cycles after the traffic stopped, limit 100",
                     last_wake_cycle[0][2] - stop));
    check_op(0, 3, OP_READ, 600, 32'h0, ST_OK, 32'h0);
    check_op(0, 3, OP_READ, 900, 32'h0, ST_OK, 32'h0);
    settle("semaphore of three read back as free", 5000);
  endtask

  // The last wakeup of three must not wait for a long stream of acquires and waits that take no node
  task automatic wakeup_under_stream();
    int ports[$];
    int threads[$];
    longint last_signal;
    longint stream_end;
    longint woken;
    int n;
    $display("nodes: last wakeup of three under a stream of acquires and waits that take no node");
    for (int k = 0; k < SEMAPHORE_MAX; k++)
      issue(4 + k % 4, 15, OP_SIGNAL, 900);
    check_op(0, 0, OP_WAIT, 600, 32'h0, ST_QUEUED, 32'h0);
    check_op(0, 1, OP_WAIT, 600, 32'h0, ST_QUEUED, 32'h8001_0000, 32'hFFFF_0000);
    check_op(0, 2, OP_WAIT, 600, 32'h0, ST_QUEUED, 32'h8002_0000, 32'hFFFF_0000);
    check_op(0, 3, OP_READ, 900, 32'h0, ST_OK, 32'hFF00_0000);
    settle("three waiters and a full semaphore", 5000);
    woken = last_wake_cycle[0][2];
    for (int p = 1; p <= 3; p++) begin
      expect_op(p, 0, OP_SIGNAL, 600, ST_OK, 32'h8000_0000, 32'hFF00_0000);
      ports.push_back(p);
      threads.push_back(0);
    end
    n = 0;
    while ((plan[1].size() != 0 || plan[2].size() != 0 || plan[3].size() != 0 || drive_on[1] || drive_on[2] ||
            drive_on[3]) && n < 1000) begin
      @(posedge clk);
      n++;
    end
    n = 0;
    for (int entry = 0; entry < 256; entry++) begin
      if (entry == 150 || entry == 225)
        continue;
      issue(4 + n % 4, -1, OP_ACQUIRE, lock_index(0, entry));
      n++;
    end
    for (int k = 0; k < SEMAPHORE_MAX; k++)
      issue(4 + k % 4, -1, OP_WAIT, 900);
    await_responses(ports, threads, last_signal);
    $display("nodes: the three signals were answered within %0d cycles", answer_spread(ports, threads));
    n = 0;
    while (last_wake_cycle[0][2] == woken && n < 5000) begin
      @(posedge clk);
      n++;
    end
    n = 0;
    while ((plan[4].size() != 0 || plan[5].size() != 0 || plan[6].size() != 0 || plan[7].size() != 0) && n < 5000) begin
      @(posedge clk);
      n++;
    end
    stream_end = cycle;
    $display("nodes: third signal answered in cycle %0d, port 0 thread 2 woken in cycle %0d, stream ended in cycle %0d",
             last_signal, last_wake_cycle[0][2], stream_end);
    if (stream_end - last_signal < WAKEUP_BOUND)
      fail($sformatf("the stream ended %0d cycles after the third signal, too soon to test the %0d-cycle bound",
                     stream_end - last_signal, WAKEUP_BOUND));
    if (last_wake_cycle[0][2] == woken || last_wake_cycle[0][2] - last_signal > WAKEUP_BOUND)
      fail($sformatf("port 0 thread 2 was woken %0d cycles after the third signal, limit %0d",
                     last_wake_cycle[0][2] - last_signal, WAKEUP_BOUND));
    settle("stream of acquires and waits", 20000, 1);
    for (int entry = 0; entry < 256; entry++) begin
      if (entry == 150 || entry == 225)
        continue;
      issue(entry % P, -1, OP_RELEASE, lock_index(0, entry));
    end
    settle("locks of the stream released", 20000);
    for (int entry = 0; entry < 256; entry++)
      expect_op(entry % P, -1, OP_READ, lock_index(0, entry), ST_OK, 32'h0);
    settle("bank 0 read back as free", 20000);
  endtask

  // Free nodes in one bank while 24 held lists use the nodes below them, then reuse the freed nodes. Each round
  // frees seven nodes, three of them at once, so over 32 rounds the three land at every FIFO slot. A node stored
  // wrongly goes to a new list while a held list still uses it, which shows as a shared node or a wrong wakeup.
  task automatic three_frees_in_bank(input int bank);
    int s;
    longint start;
    s = lock_index(bank, 150);
    $display("nodes: bank %0d, 24 held lists, then 40 rounds of signals on lists of two and three", bank);
    for (int k = 0; k < 24; k++)
      issue(4 + k / 16, k % 16, OP_WAIT, lock_index(bank, 100 + k));
    settle("24 held lists", 5000);
    for (int round = 0; round < 40; round++) begin
      check_op(0, 3, OP_WAIT, s + 4, 32'h0, ST_QUEUED, 32'h0);
      check_op(0, 4, OP_WAIT, s + 4, 32'h0, ST_QUEUED, 32'h8001_0000, 32'hFFFF_0000);
      check_op(0, 0, OP_WAIT, s, 32'h0, ST_QUEUED, 32'h0);
      check_op(0, 1, OP_WAIT, s, 32'h0, ST_QUEUED, 32'h8001_0000, 32'hFFFF_0000);
      check_op(0, 2, OP_WAIT, s, 32'h0, ST_QUEUED, 32'h8002_0000, 32'hFFFF_0000);
      settle("lists of two and three waiters", 5000);

      // Signal both lists in one burst, so that the two grants of the shorter list merge and free three nodes
      start = cycle + 4;
      expect_op(6, 0, OP_SIGNAL, s + 4, ST_OK, 32'h8000_0000, 32'hFF00_0000, start);
      expect_op(6, 1, OP_SIGNAL, s + 4, ST_OK, 32'h8000_0000, 32'hFF00_0000, start);
      for (int p = 1; p <= 3; p++)
        expect_op(p, 0, OP_SIGNAL, s, ST_OK, 32'h8000_0000, 32'hFF00_0000, start);
      settle("signals on both lists", 5000);
      await_grants("signals on both lists");
    end
    for (int k = 0; k < 24; k++)
      issue(7, k % 2, OP_SIGNAL, lock_index(bank, 100 + k));
    settle("held lists granted", 5000, 1);

    // Spread the reused nodes over 42 lists of three
    for (int w = 0; w < 3; w++)
      for (int m = 0; m < 42; m++)
        issue((42 * w + m) / T, (42 * w + m) % T, OP_WAIT, lock_index(bank, 200 + m));
    settle("42 lists of three waiters", 5000);
    for (int w = 0; w < 3; w++)
      for (int m = 0; m < 42; m++)
        issue(7, 14 + (m % 2), OP_SIGNAL, lock_index(bank, 200 + m));
    settle("42 lists granted", 10000, 1);
    expect_op(0, 5, OP_READ, s, ST_OK, 32'h0);
    expect_op(0, 5, OP_READ, s + 4, ST_OK, 32'h0);
    for (int k = 0; k < 24; k++)
      expect_op(k % P, -1, OP_READ, lock_index(bank, 100 + k), ST_OK, 32'h0);
    for (int m = 0; m < 42; m++)
      expect_op(m % P, -1, OP_READ, lock_index(bank, 200 + m), ST_OK, 32'h0);
    settle("semaphores read back as free", 5000);
  endtask

  // Take 252 of the 256 nodes of one bank in 126 lists of one waiter, then give each list its last grant, which
  // frees its anchor and tail. With the headers read, the bench sees every node in use, so a node that the bank
  // kept or stored twice shows as a node shared by two lists.
  task automatic all_nodes_in_use(input int bank, input bit read_headers);
    for (int k = 0; k < 126; k++)
      expect_op(k / T, k % T, OP_WAIT, lock_index(bank, k), ST_QUEUED, 32'h0);
    settle("126 first waiters", 5000);
    if (read_headers) begin
      for (int k = 0; k < 126; k++)
        expect_op(7, 14 + k % 2, OP_READ, lock_index(bank, k), ST_OK, 32'h8001_0000, 32'hFFFF_0000);
      settle("126 headers read", 5000);
    end
    for (int k = 0; k < 126; k++)
      expect_op(k % P, -1, OP_SIGNAL, lock_index(bank, k), ST_OK, 32'h8001_0000, 32'hFFFF_0000);
    settle("126 last grants", 5000, 1);
  endtask

  // Fill the free FIFO to its 32 nodes with single last grants, which free an anchor and a tail together. An
  // append between two signals takes one node and holds waiter-array port B, so that no node spills in that cycle,
  // and each append moves the oldest node on by one slot while the FIFO is full. A round takes 105 nodes from the
  // FIFO, nine slots past a multiple of 32, so over twelve rounds a full FIFO takes a pair of frees at every slot.
  task automatic full_fifo(input int bank);
    int long_list;
    longint start;
    $display("nodes: bank %0d, 126 lists of one waiter granted twice, the second time with every header read", bank);
    long_list = lock_index(bank, 129);
    all_nodes_in_use(bank, 0);
    all_nodes_in_use(bank, 1);
    $display("nodes: bank %0d, twelve rounds of 44 last grants against 15 appends", bank);
    for (int round = 0; round < 12; round++) begin
      for (int k = 0; k < 44; k++)
        expect_op(k % 4, k / 4, OP_WAIT, lock_index(bank, 130 + k), ST_QUEUED, 32'h0);
      expect_op(5, 0, OP_WAIT, long_list, ST_QUEUED, 32'h0);
      settle("44 lists of one waiter and a long list", 5000);

      // Fill the FIFO with 15 signals of port 7, then let the round-robin take an append of port 5 and a signal
      // of port 6 and of port 7 in turn
      start = cycle + 4;
      for (int t = 1; t < T; t++)
        issue(5, t, OP_WAIT, long_list, 32'h0, start + 15);
      for (int k = 0; k < 44; k++)
        expect_op(k < 15 ? 7 : 6 + k % 2, -1, OP_SIGNAL, lock_index(bank, 130 + k), ST_OK, 32'h8001_0000,
                  32'hFFFF_0000, k < 15 ? start : start + 15);
      settle("last grants between appends", 5000);
      for (int t = 0; t < T; t++)
        issue(6 + t % 2, -1, OP_SIGNAL, long_list);
      settle("long list granted", 5000, 1);
    end
    $display("nodes: bank %0d, 126 lists of one waiter after the full FIFOs, every header read", bank);
    all_nodes_in_use(bank, 1);
    for (int k = 0; k < 126; k++)
      expect_op(k % P, -1, OP_READ, lock_index(bank, k), ST_OK, 32'h0);
    settle("semaphores read back as free", 5000);
  endtask

  task automatic run_nodes();
    start_up();
    age_nodes();
    spill_against_first_waiters();
    for (int offset = 0; offset < 4; offset++)
      three_frees(0, offset);
    three_frees(1, 0);
    wakeup_under_stream();
    for (int b = 0; b < bank_count; b++)
      three_frees_in_bank(b);
    for (int b = 0; b < bank_count; b++)
      full_fifo(b);
  endtask

  // Run selection
  bit started = 0;

  task automatic end_of_run();
    settle("end of run", 20000, 1);
    $display("smu_tb: %0d responses, %0d wakeups, %0d reordered", rsp_total, wake_total, searches);
    finish_run();
  endtask

  initial begin
    int seed;
    real period;
    if ($value$plusargs("seed=%d", seed))
      rng_state = rng_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    void'($value$plusargs("test=%s", test_name));
    ring_phase = 1.0 + real'(rnd_range(0, 3800)) / 100.0;
    foreach (locks[i])
      locks[i] = new();
    model_clear();
    for (int p = 0; p < port_count; p++) begin
      gen_mode[p] = GEN_OFF;
      rsp_mode[p] = READY_HIGH;
      wak_mode[p] = READY_HIGH;
      drive_on[p] = 0;
      hold_port[p] = 0;
    end
    if (test_name == "resets" || test_name == "bist" || test_name == "barrier" || test_name == "rules" ||
        test_name == "nodes")
      watchdog_ns = 1_500_000.0;
    watchdog_armed = 1;
    $display("smu_tb: run %s, clk period %.3f ns", test_name, clk_period);
    case (test_name)
      "directed", "locks", "workload", "latency", "random", "contended", "ring", "resets", "bist", "bist_again",
      "rules", "barrier", "nodes": started = 1;
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_run();
      end
    endcase
  end

  initial begin
    wait (started);
    if (test_name == "directed") begin
      run_directed();
      end_of_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "locks") begin
      run_locks();
      end_of_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      run_workload();
      end_of_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "latency") begin
      run_latency();
      end_of_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "random") begin
      run_random();
      end_of_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "contended") begin
      run_contended();
      end_of_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ring") begin
      run_ring();
      end_of_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      run_resets();
      end_of_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "bist") begin
      run_bist();
      end_of_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "bist_again") begin
      run_bist_again();
      end_of_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "rules") begin
      run_rules();
      end_of_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "barrier") begin
      run_barrier();
      end_of_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "nodes") begin
      run_nodes();
      end_of_run();
    end
  end

  // Watchdog
  real watchdog_ns = 400_000.0;
  bit watchdog_armed = 0;

  initial begin
    wait (watchdog_armed);
    #(watchdog_ns);
    fail("watchdog expired");
    report_stuck();
    finish_run();
  end

endmodule
