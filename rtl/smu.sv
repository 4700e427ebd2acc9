// Synchronization unit

module smu
  import smu_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [7:0]   req_valid,
  output logic [7:0]   req_ready,
  input  logic [31:0]  req_opcode,
  input  logic [31:0]  req_thread,
  input  logic [79:0]  req_index,
  input  logic [255:0] req_operand,

  output logic [7:0]   rsp_valid,
  input  logic [7:0]   rsp_ready,
  output logic [255:0] rsp_data,
  output logic [23:0]  rsp_status,
  output logic [31:0]  rsp_thread,

  output logic [7:0]   wak_valid,
  input  logic [7:0]   wak_ready,
  output logic [79:0]  wak_index,
  output logic [31:0]  wak_thread,

  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [15:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         bist_en,
  output logic         bist_active,
  input  logic [3:0]   bist_sel,
  input  logic         bist_port,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_addr,
  input  logic [31:0]  bist_din,
  input  logic [31:0]  bist_bm,
  output logic [31:0]  bist_dout
);

  localparam int P = NUM_PORTS;
  localparam int B = NUM_BANKS;

  // resets
  logic core_rst_n;
  logic ring_node_rst_n;
  logic core_up;

  // ports to the request crossbar
  logic [P-1:0]                  accept_enable;
  logic [P-1:0]                  queue_empty;
  logic [P-1:0][B-1:0]           cand_valid;
  logic [P-1:0][B-1:0]           picked;
  logic [P-1:0][B-1:0]           accept;
  logic [P-1:0][3:0]             iss_opcode;
  logic [P-1:0][3:0]             iss_thread;
  logic [P-1:0][ENTRY_WIDTH-1:0] iss_entry;
  logic [P-1:0][DATA_WIDTH-1:0]  iss_operand;
  logic [P-1:0][2:0]             iss_status;

  // crossbar to the banks
  logic [B-1:0]                  bank_open;
  logic [B-1:0]                  bank_in_valid;
  logic [B-1:0][2:0]             bank_in_port;
  logic [B-1:0][3:0]             bank_in_thread;
  logic [B-1:0][3:0]             bank_in_opcode;
  logic [B-1:0][ENTRY_WIDTH-1:0] bank_in_entry;
  logic [B-1:0][DATA_WIDTH-1:0]  bank_in_operand;
  logic [B-1:0][2:0]             bank_in_status;

  // banks to the response crossbar
  logic [B-1:0][P-1:0]           bank_rsp_select;
  logic [B-1:0][3:0]             bank_rsp_thread;
  logic [B-1:0][DATA_WIDTH-1:0]  bank_rsp_data;
  logic [B-1:0][2:0]             bank_rsp_status;
  logic [B-1:0][P-1:0]           bank_wake_select;
  logic [B-1:0][3:0]             bank_wake_thread;
  logic [B-1:0][INDEX_WIDTH-1:0] bank_wake_index;

  // response crossbar to the ports
  logic [P-1:0]                          rsp_in_valid;
  logic [P-1:0][DATA_WIDTH-1:0]          rsp_in_data;
  logic [P-1:0][2:0]                     rsp_in_status;
  logic [P-1:0][3:0]                     rsp_in_thread;
  logic [P-1:0][B-1:0]                   wake_in_valid;
  logic [P-1:0][B-1:0][3:0]              wake_in_thread;
  logic [P-1:0][B-1:0][INDEX_WIDTH-1:0]  wake_in_index;

  // bank status and counter events
  logic [B-1:0] bank_ready;
  logic [B-1:0] bank_idle;
  logic [B-1:0] clear_start;
  logic [B-1:0] closed_count;
  logic [B-1:0] op_count;
  logic [B-1:0] grant_count;
  logic [B-1:0] error_count;

  // memory test
  logic                  ports_closed;
  logic                  cancel_waits;
  logic [B-1:0]          bist_enable_lock;
  logic [B-1:0]          bist_enable_waiter;
  logic [B-1:0][1:0]     test_lock_men;
  logic [B-1:0][1:0]     test_lock_wen;
  logic [B-1:0][1:0]     test_lock_ren;
  logic [B-1:0][1:0]     test_waiter_men;
  logic [B-1:0][1:0]     test_waiter_wen;
  logic [B-1:0][1:0]     test_waiter_ren;
  logic [7:0]            test_addr;
  logic [31:0]           test_din;
  logic [31:0]           test_bm;
  logic [B-1:0][31:0]    lock_dout_a;
  logic [B-1:0][31:0]    lock_dout_b;
  logic [B-1:0][15:0]    waiter_dout_a;
  logic [B-1:0][15:0]    waiter_dout_b;

  logic [7:0] port_enable;

  // Synchronise the resets
  smu_reset_sync core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  smu_reset_sync ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_node_rst_n)
  );

  // The ring node only reads this copy, to hold ring_in_ready low while the core is in reset.
  smu_reset_sync core_up_sync (
    .clk       (ring_clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_up)
  );

  // Open the ports
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      accept_enable <= '0;
    end else begin
      accept_enable <= {P{(&bank_ready) && !ports_closed}} & port_enable;
    end
  end

  // Build the ports
  for (genvar p = 0; p < P; p++) begin : g_port
    smu_port #(
      .NUM_BANKS (B),
      .PORT      (p)
    ) port (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .req_valid      (req_valid[p]),
      .req_ready      (req_ready[p]),
      .req_opcode     (req_opcode[4*p +: 4]),
      .req_thread     (req_thread[4*p +: 4]),
      .req_index      (req_index[10*p +: 10]),
      .req_operand    (req_operand[32*p +: 32]),
      .rsp_valid      (rsp_valid[p]),
      .rsp_ready      (rsp_ready[p]),
      .rsp_data       (rsp_data[32*p +: 32]),
      .rsp_status     (rsp_status[3*p +: 3]),
      .rsp_thread     (rsp_thread[4*p +: 4]),
      .wak_valid      (wak_valid[p]),
      .wak_ready      (wak_ready[p]),
      .wak_index      (wak_index[10*p +: 10]),
      .wak_thread     (wak_thread[4*p +: 4]),
      .accept_enable  (accept_enable[p]),
      .cancel_waits   (cancel_waits),
      .queue_empty    (queue_empty[p]),
      .cand_valid     (cand_valid[p]),
      .picked         (picked[p]),
      .accept         (accept[p]),
      .iss_opcode     (iss_opcode[p]),
      .iss_thread     (iss_thread[p]),
      .iss_entry      (iss_entry[p]),
      .iss_operand    (iss_operand[p]),
      .iss_status     (iss_status[p]),
      .rsp_in_valid   (rsp_in_valid[p]),
      .rsp_in_data    (rsp_in_data[p]),
      .rsp_in_status  (rsp_in_status[p]),
      .rsp_in_thread  (rsp_in_thread[p]),
      .wake_in_valid  (wake_in_valid[p]),
      .wake_in_thread (wake_in_thread[p]),
      .wake_in_index  (wake_in_index[p])
    );
  end

  // Route requests to the banks
  smu_request_xbar #(
    .NUM_BANKS (B)
  ) request_xbar (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cand_valid      (cand_valid),
    .picked          (picked),
    .accept          (accept),
    .iss_opcode      (iss_opcode),
    .iss_thread      (iss_thread),
    .iss_entry       (iss_entry),
    .iss_operand     (iss_operand),
    .iss_status      (iss_status),
    .bank_open       (bank_open),
    .bank_in_valid   (bank_in_valid),
    .bank_in_port    (bank_in_port),
    .bank_in_thread  (bank_in_thread),
    .bank_in_opcode  (bank_in_opcode),
    .bank_in_entry   (bank_in_entry),
    .bank_in_operand (bank_in_operand),
    .bank_in_status  (bank_in_status)
  );

  // Build the banks
  for (genvar b = 0; b < B; b++) begin : g_bank
    smu_bank #(
      .NUM_BANKS (B),
      .BANK      (b)
    ) bank (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .scan_en            (scan_en),
      .in_valid           (bank_in_valid[b]),
      .in_port            (bank_in_port[b]),
      .in_thread          (bank_in_thread[b]),
      .in_opcode          (bank_in_opcode[b]),
      .in_entry           (bank_in_entry[b]),
      .in_operand         (bank_in_operand[b]),
      .in_status          (bank_in_status[b]),
      .open               (bank_open[b]),
      .rsp_select         (bank_rsp_select[b]),
      .rsp_thread         (bank_rsp_thread[b]),
      .rsp_data           (bank_rsp_data[b]),
      .rsp_status         (bank_rsp_status[b]),
      .wake_select        (bank_wake_select[b]),
      .wake_thread        (bank_wake_thread[b]),
      .wake_index         (bank_wake_index[b]),
      .clear_start        (clear_start[b]),
      .ready              (bank_ready[b]),
      .idle               (bank_idle[b]),
      .closed_count       (closed_count[b]),
      .op_count           (op_count[b]),
      .grant_count        (grant_count[b]),
      .error_count        (error_count[b]),
      .bist_enable_lock   (bist_enable_lock[b]),
      .bist_enable_waiter (bist_enable_waiter[b]),
      .bist_lock_men      (test_lock_men[b]),
      .bist_lock_wen      (test_lock_wen[b]),
      .bist_lock_ren      (test_lock_ren[b]),
      .bist_waiter_men    (test_waiter_men[b]),
      .bist_waiter_wen    (test_waiter_wen[b]),
      .bist_waiter_ren    (test_waiter_ren[b]),
      .bist_addr          (test_addr),
      .bist_din           (test_din),
      .bist_bm            (test_bm),
      .lock_dout_a        (lock_dout_a[b]),
      .lock_dout_b        (lock_dout_b[b]),
      .waiter_dout_a      (waiter_dout_a[b]),
      .waiter_dout_b      (waiter_dout_b[b])
    );
  end

  // Route responses and wakeups to the ports
  smu_response_xbar #(
    .NUM_BANKS (B)
  ) response_xbar (
    .rsp_select     (bank_rsp_select),
    .rsp_thread     (bank_rsp_thread),
    .rsp_data       (bank_rsp_data),
    .rsp_status     (bank_rsp_status),
    .wake_select    (bank_wake_select),
    .wake_thread    (bank_wake_thread),
    .wake_index     (bank_wake_index),
    .rsp_in_valid   (rsp_in_valid),
    .rsp_in_data    (rsp_in_data),
    .rsp_in_status  (rsp_in_status),
    .rsp_in_thread  (rsp_in_thread),
    .wake_in_valid  (wake_in_valid),
    .wake_in_thread (wake_in_thread),
    .wake_in_index  (wake_in_index)
  );

  // Attach the ring node
  smu_ring #(
    .NUM_BANKS (B)
  ) ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_node_rst_n),
    .core_up        (core_up),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .op_count       (op_count),
    .closed_count   (closed_count),
    .grant_count    (grant_count),
    .error_count    (error_count),
    .bank_ready     (bank_ready),
    .bist_active    (bist_active),
    .bank_closed    (~bank_open),
    .port_enable    (port_enable)
  );

  // Run the memory test
  smu_bist #(
    .NUM_BANKS (B)
  ) bist (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .bist_en            (bist_en),
    .bist_sel           (bist_sel),
    .bist_port          (bist_port),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_din           (bist_din),
    .bist_bm            (bist_bm),
    .bist_dout          (bist_dout),
    .bist_active        (bist_active),
    .queue_empty        (queue_empty),
    .bank_idle          (bank_idle),
    .bank_ready         (bank_ready),
    .ports_closed       (ports_closed),
    .clear_start        (clear_start),
    .cancel_waits       (cancel_waits),
    .bist_enable_lock   (bist_enable_lock),
    .bist_enable_waiter (bist_enable_waiter),
    .test_lock_men      (test_lock_men),
    .test_lock_wen      (test_lock_wen),
    .test_lock_ren      (test_lock_ren),
    .test_waiter_men    (test_waiter_men),
    .test_waiter_wen    (test_waiter_wen),
    .test_waiter_ren    (test_waiter_ren),
    .test_addr          (test_addr),
    .test_din           (test_din),
    .test_bm            (test_bm),
    .lock_dout_a        (lock_dout_a),
    .lock_dout_b        (lock_dout_b),
    .waiter_dout_a      (waiter_dout_a),
    .waiter_dout_b      (waiter_dout_b)
  );

  // Tie the scan outputs low, because the flow stitches the chains
  assign scan_out = '0;

endmodule
