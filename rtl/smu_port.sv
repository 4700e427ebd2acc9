// SMU port

module smu_port
  import smu_pkg::*;
#(
  parameter int NUM_BANKS = 4,
  parameter int PORT = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic req_valid,
  output logic req_ready,
  input  logic [3:0] req_opcode,
  input  logic [3:0] req_thread,
  input  logic [INDEX_WIDTH-1:0] req_index,
  input  logic [DATA_WIDTH-1:0] req_operand,

  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [DATA_WIDTH-1:0] rsp_data,
  output logic [2:0] rsp_status,
  output logic [3:0] rsp_thread,

  output logic wak_valid,
  input  logic wak_ready,
  output logic [INDEX_WIDTH-1:0] wak_index,
  output logic [3:0] wak_thread,

  input  logic accept_enable,
  input  logic cancel_waits,
  output logic queue_empty,

  output logic [NUM_BANKS-1:0] cand_valid,
  input  logic [NUM_BANKS-1:0] picked,
  output logic [NUM_BANKS-1:0] accept,
  output logic [3:0] iss_opcode,
  output logic [3:0] iss_thread,
  output logic [ENTRY_WIDTH-1:0] iss_entry,
  output logic [DATA_WIDTH-1:0] iss_operand,
  output logic [2:0] iss_status,

  input  logic rsp_in_valid,
  input  logic [DATA_WIDTH-1:0] rsp_in_data,
  input  logic [2:0] rsp_in_status,
  input  logic [3:0] rsp_in_thread,

  input  logic [NUM_BANKS-1:0] wake_in_valid,
  input  logic [NUM_BANKS-1:0][3:0] wake_in_thread,
  input  logic [NUM_BANKS-1:0][INDEX_WIDTH-1:0] wake_in_index
);

  // queue sizes
  localparam int REQUEST_DEPTH = 4;
  localparam int RESPONSE_DEPTH = 8;
  localparam int STORE_DEPTH = RESPONSE_DEPTH - 1;
  localparam int STORE_POINTER_WIDTH = $clog2(STORE_DEPTH);
  localparam int STORE_COUNT_WIDTH = $clog2(STORE_DEPTH + 1);
  localparam int CREDIT_WIDTH = $clog2(RESPONSE_DEPTH + 1);
  localparam int THREAD_WIDTH = $clog2(NUM_THREADS);
  localparam logic [INDEX_WIDTH-1:0] BANK_COUNT = INDEX_WIDTH'(NUM_BANKS);
  localparam int ENTRY_COUNT = 1 << ENTRY_WIDTH;

  // request queue state
  logic [REQUEST_DEPTH-1:0] slot_valid;
  logic [REQUEST_DEPTH-1:0] slot_older [REQUEST_DEPTH];
  logic [REQUEST_DEPTH-1:0][NUM_BANKS-1:0] slot_bank;
  logic [REQUEST_DEPTH-1:0][3:0] slot_opcode;
  logic [REQUEST_DEPTH-1:0][3:0] slot_thread;
  logic [REQUEST_DEPTH-1:0][ENTRY_WIDTH-1:0] slot_entry;
  logic [REQUEST_DEPTH-1:0][DATA_WIDTH-1:0] slot_operand;
  logic [REQUEST_DEPTH-1:0][2:0] slot_status;

  // thread state
  logic [NUM_THREADS-1:0] busy;
  logic [NUM_THREADS-1:0] waiting;
  logic [NUM_THREADS-1:0] cancelled;
  logic [NUM_THREADS-1:0] pending;
  logic [NUM_THREADS-1:0][INDEX_WIDTH-1:0] pending_index;
  logic [THREAD_WIDTH-1:0] wake_pointer;

  // response queue state
  logic [STORE_DEPTH-1:0][DATA_WIDTH-1:0] store_data;
  logic [STORE_DEPTH-1:0][2:0] store_status;
  logic [STORE_DEPTH-1:0][3:0] store_thread;
  logic [STORE_POINTER_WIDTH-1:0] store_head;
  logic [STORE_POINTER_WIDTH-1:0] store_tail;
  logic [STORE_COUNT_WIDTH-1:0] store_count;
  logic [CREDIT_WIDTH-1:0] credit_count;

  // decode index into bank and entry
  logic [INDEX_WIDTH-1:0] decode_entry;
  logic [INDEX_WIDTH-1:0] decode_bank_number;
  logic [NUM_BANKS-1:0] decode_bank;
  logic decode_range;

  assign decode_entry = req_index / BANK_COUNT;
  assign decode_bank_number = req_index % BANK_COUNT;
  assign decode_range = decode_entry >= INDEX_WIDTH'(ENTRY_COUNT);

  always_comb begin
    decode_bank = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      decode_bank[b] = decode_bank_number == INDEX_WIDTH'(b);
    end
  end

  // handshakes taken this cycle
  logic capture;
  logic rsp_take;
  logic wak_take;

  assign capture = req_valid & req_ready;
  assign rsp_take = rsp_valid & rsp_ready;
  assign wak_take = wak_valid & wak_ready;

  // decode thread fields
  logic [NUM_THREADS-1:0] req_thread_select;
  logic [NUM_THREADS-1:0] rsp_thread_select;
  logic [NUM_THREADS-1:0] wak_thread_select;

  always_comb begin
    for (int t = 0; t < NUM_THREADS; t++) begin
      req_thread_select[t] = req_thread == THREAD_WIDTH'(t);
      rsp_thread_select[t] = rsp_thread == THREAD_WIDTH'(t);
      wak_thread_select[t] = wak_valid & (wak_thread == THREAD_WIDTH'(t));
    end
  end

  // collect wakeups arriving from the banks
  logic [NUM_THREADS-1:0] wake_arrive;
  logic [NUM_THREADS-1:0][INDEX_WIDTH-1:0] wake_arrive_index;

  always_comb begin
    wake_arrive = '0;
    wake_arrive_index = '0;
    for (int t = 0; t < NUM_THREADS; t++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (wake_in_valid[b] && wake_in_thread[b] == THREAD_WIDTH'(t)) begin
          wake_arrive[t] = 1'b1;
          wake_arrive_index[t] = wake_arrive_index[t] | wake_in_index[b];
        end
      end
    end
  end

  // apply taken responses and wakeups to the thread state
  logic rsp_clears;
  logic rsp_queued;
  logic [NUM_THREADS-1:0] rsp_done;
  logic [NUM_THREADS-1:0] busy_taken;
  logic [NUM_THREADS-1:0] waiting_taken;

  assign rsp_clears = rsp_take & (rsp_status != ST_QUEUED) & (rsp_status != ST_BUSY);
  assign rsp_queued = rsp_take & (rsp_status == ST_QUEUED);
  assign rsp_done = {NUM_THREADS{rsp_clears}} & rsp_thread_select;

  assign busy_taken = busy
                    & ~rsp_done
                    & ~({NUM_THREADS{rsp_queued}} & rsp_thread_select & cancelled)
                    & ~({NUM_THREADS{wak_take}} & wak_thread_select);
  assign waiting_taken = (waiting | ({NUM_THREADS{rsp_queued}} & rsp_thread_select & ~cancelled))
                       & ~({NUM_THREADS{wak_take}} & wak_thread_select);

  // cancel waits whose wakeup can no longer come
  logic [NUM_THREADS-1:0] wake_owed;
  logic [NUM_THREADS-1:0] cancel_now;
  logic [NUM_THREADS-1:0] cancel_later;
  logic [NUM_THREADS-1:0] busy_free;

  assign wake_owed = pending | wake_arrive | wak_thread_select;
  assign cancel_now = {NUM_THREADS{cancel_waits}} & busy_taken & waiting_taken & ~wake_owed;
  assign cancel_later = {NUM_THREADS{cancel_waits}} & busy_taken & ~waiting_taken & ~wake_owed;
  assign busy_free = busy_taken & ~cancel_now;

  // mark the captured request
  // Judge the owner before the cancellation, which keeps the wakeups from the banks out of the slot status. A
  // cancellation comes only while the ports are closed for the memory test, so no request is taken in its cycle.
  logic [2:0] capture_status;
  logic capture_owner;

  assign capture_owner = ~busy_taken[req_thread];

  always_comb begin
    capture_status = ST_OK;
    if (!capture_owner) begin
      capture_status = ST_BUSY;
    end else if (decode_range) begin
      capture_status = ST_RANGE;
    end
  end

  // update thread state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      waiting <= '0;
      cancelled <= '0;
    end else begin
      busy <= busy_free | ({NUM_THREADS{capture}} & req_thread_select);
      waiting <= waiting_taken & ~cancel_now;
      cancelled <= (cancelled | cancel_later) & busy_taken;
    end
  end

  // per slot, the bank it heads and the banks of older requests that block it, registered below
  logic [REQUEST_DEPTH-1:0][NUM_BANKS-1:0] slot_offer;
  logic [REQUEST_DEPTH-1:0][NUM_BANKS-1:0] slot_block;
  logic credit_free;
  logic credit_free_next;

  // accept the oldest picked head
  // The age compare is registered as the block vectors, so a slot issues when its offer is picked and none of its
  // blocks is. Any picked bank with a head means one issue, which gives the credit count an early issue flag.
  logic [REQUEST_DEPTH-1:0] slot_issue;
  logic issue;

  always_comb begin
    for (int i = 0; i < REQUEST_DEPTH; i++) begin
      slot_issue[i] = credit_free && ((slot_offer[i] & picked) != '0) && ((slot_block[i] & picked) == '0);
    end
  end

  assign issue = (picked & cand_valid) != '0;

  // drive the issued payload
  always_comb begin
    accept = '0;
    iss_opcode = '0;
    iss_thread = '0;
    iss_entry = '0;
    iss_operand = '0;
    iss_status = '0;
    for (int i = 0; i < REQUEST_DEPTH; i++) begin
      accept = accept | (slot_bank[i] & {NUM_BANKS{slot_issue[i]}});
      iss_opcode = iss_opcode | (slot_opcode[i] & {4{slot_issue[i]}});
      iss_thread = iss_thread | (slot_thread[i] & {4{slot_issue[i]}});
      iss_entry = iss_entry | (slot_entry[i] & {ENTRY_WIDTH{slot_issue[i]}});
      iss_operand = iss_operand | (slot_operand[i] & {DATA_WIDTH{slot_issue[i]}});
      iss_status = iss_status | (slot_status[i] & {3{slot_issue[i]}});
    end
  end

  // choose the lowest free slot
  logic [REQUEST_DEPTH-1:0] slot_allocate;

  always_comb begin
    slot_allocate = '0;
    for (int i = REQUEST_DEPTH - 1; i >= 0; i--) begin
      if (!slot_valid[i]) begin
        slot_allocate = '0;
        slot_allocate[i] = 1'b1;
      end
    end
  end

  // update queue order and ready
  logic [REQUEST_DEPTH-1:0] slot_write;
  logic [REQUEST_DEPTH-1:0] slot_valid_next;

  assign slot_write = slot_allocate & {REQUEST_DEPTH{capture}};
  assign slot_valid_next = (slot_valid & ~slot_issue) | slot_write;

  // find next cycle's age order
  // A slot written now is the youngest.
  logic [REQUEST_DEPTH-1:0] slot_older_next [REQUEST_DEPTH];

  always_comb begin
    for (int j = 0; j < REQUEST_DEPTH; j++) begin
      for (int i = 0; i < REQUEST_DEPTH; i++) begin
        slot_older_next[j][i] = (j != i) && (slot_write[i] || (slot_older[j][i] && !slot_write[j]));
      end
    end
  end

  // find the banks of the slots that stay, and of the older ones for each slot
  logic [REQUEST_DEPTH-1:0] slot_stay;
  logic [NUM_BANKS-1:0] stay_bank;
  logic [REQUEST_DEPTH-1:0][NUM_BANKS-1:0] stay_older_bank;

  assign slot_stay = slot_valid & ~slot_issue;

  always_comb begin
    stay_bank = '0;
    for (int j = 0; j < REQUEST_DEPTH; j++) begin
      stay_bank = stay_bank | (slot_bank[j] & {NUM_BANKS{slot_stay[j]}});
    end
    for (int i = 0; i < REQUEST_DEPTH; i++) begin
      stay_older_bank[i] = '0;
      for (int j = 0; j < REQUEST_DEPTH; j++) begin
        if (j != i) begin
          stay_older_bank[i] = stay_older_bank[i] | (slot_bank[j] & {NUM_BANKS{slot_stay[j] & slot_older[j][i]}});
        end
      end
    end
  end

  // offer next cycle's heads
  // A slot is blocked by every bank with an older request that stays. The slot being written is younger than all
  // of them, so its block vector needs no capture and only its offer waits for the late request valid.
  logic [REQUEST_DEPTH-1:0][NUM_BANKS-1:0] slot_offer_next;
  logic [REQUEST_DEPTH-1:0][NUM_BANKS-1:0] slot_block_next;
  logic [NUM_BANKS-1:0] cand_valid_next;

  always_comb begin
    for (int i = 0; i < REQUEST_DEPTH; i++) begin
      if (slot_allocate[i]) begin
        slot_block_next[i] = stay_bank;
        slot_offer_next[i] = decode_bank & ~stay_bank & {NUM_BANKS{capture}};
      end else begin
        slot_block_next[i] = stay_older_bank[i];
        slot_offer_next[i] = slot_bank[i] & ~stay_older_bank[i] & {NUM_BANKS{slot_stay[i]}};
      end
    end
  end

  // offer the banks while a response credit is free
  // Every bank with a queued request has exactly one head, so the bank offer needs no age compare.
  assign cand_valid_next = (stay_bank | (decode_bank & {NUM_BANKS{capture}})) & {NUM_BANKS{credit_free_next}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_offer <= '0;
      slot_block <= '0;
      cand_valid <= '0;
      req_ready <= 1'b0;
      for (int i = 0; i < REQUEST_DEPTH; i++) begin
        slot_older[i] <= '0;
      end
    end else begin
      slot_valid <= slot_valid_next;
      slot_offer <= slot_offer_next;
      slot_block <= slot_block_next;
      cand_valid <= cand_valid_next;
      req_ready <= accept_enable & ~&slot_valid_next;
      for (int i = 0; i < REQUEST_DEPTH; i++) begin
        slot_older[i] <= slot_older_next[i];
      end
    end
  end

  assign queue_empty = ~|slot_valid;

  // store request payloads on gated clocks
  for (genvar i = 0; i < REQUEST_DEPTH; i++) begin : g_slot
    logic slot_clk;
    logic [NUM_BANKS-1:0] bank_q;
    logic [3:0] opcode_q;
    logic [3:0] thread_q;
    logic [ENTRY_WIDTH-1:0] entry_q;
    logic [DATA_WIDTH-1:0] operand_q;
    logic [2:0] status_q;

    smu_clock_gate u_gate (
      .clk(clk),
      .enable(slot_write[i]),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      bank_q <= decode_bank;
      opcode_q <= req_opcode;
      thread_q <= req_thread;
      entry_q <= decode_entry[ENTRY_WIDTH-1:0];
      operand_q <= req_operand;
      status_q <= capture_status;
    end

    assign slot_bank[i] = bank_q;
    assign slot_opcode[i] = opcode_q;
    assign slot_thread[i] = thread_q;
    assign slot_entry[i] = entry_q;
    assign slot_operand[i] = operand_q;
    assign slot_status[i] = status_q;
  end

  // count response credits
  logic [CREDIT_WIDTH-1:0] credit_count_next;
  logic credit_last;
  logic credit_none;

  always_comb begin
    credit_count_next = credit_count;
    if (issue && !rsp_take) begin
      credit_count_next = credit_count + 1'b1;
    end else if (!issue && rsp_take) begin
      credit_count_next = credit_count - 1'b1;
    end
  end

  // Decode the full count from the old count, so that the late issue and take only steer the result.
  assign credit_last = credit_count == CREDIT_WIDTH'(RESPONSE_DEPTH - 1);
  assign credit_none = credit_count == CREDIT_WIDTH'(RESPONSE_DEPTH);
  assign credit_free_next = ~((credit_none & ~(rsp_take & ~issue)) | (credit_last & issue & ~rsp_take));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_count <= '0;
      credit_free <= 1'b1;
    end else begin
      credit_count <= credit_count_next;
      credit_free <= credit_free_next;
    end
  end

  // route responses to the output register or the store
  logic rsp_output_free;
  logic store_empty;
  logic store_read;
  logic store_write;
  logic bypass;

  assign rsp_output_free = ~rsp_valid | rsp_ready;
  assign store_empty = store_count == '0;
  assign store_read = rsp_output_free & ~store_empty;
  assign bypass = rsp_output_free & store_empty;
  assign store_write = rsp_in_valid & ~bypass;

  // advance the store pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_head <= '0;
      store_tail <= '0;
      store_count <= '0;
    end else begin
      if (store_read) begin
        store_head <= store_head == STORE_POINTER_WIDTH'(STORE_DEPTH - 1) ? '0 : store_head + 1'b1;
      end
      if (store_write) begin
        store_tail <= store_tail == STORE_POINTER_WIDTH'(STORE_DEPTH - 1) ? '0 : store_tail + 1'b1;
      end
      if (store_write && !store_read) begin
        store_count <= store_count + 1'b1;
      end else if (store_read && !store_write) begin
        store_count <= store_count - 1'b1;
      end
    end
  end

  // store responses on gated clocks
  // A slot is clocked on every incoming response, bypassed ones too, so that rsp_ready stays off the gate's enable.
  // A bypass needs an empty store, so the slot at the tail is free then.
  for (genvar k = 0; k < STORE_DEPTH; k++) begin : g_store
    logic store_clk;
    logic [DATA_WIDTH-1:0] data_q;
    logic [2:0] status_q;
    logic [3:0] thread_q;

    smu_clock_gate u_gate (
      .clk(clk),
      .enable(rsp_in_valid && store_tail == STORE_POINTER_WIDTH'(k)),
      .test_enable(scan_en),
      .gated_clk(store_clk)
    );

    always_ff @(posedge store_clk) begin
      data_q <= rsp_in_data;
      status_q <= rsp_in_status;
      thread_q <= rsp_in_thread;
    end

    assign store_data[k] = data_q;
    assign store_status[k] = status_q;
    assign store_thread[k] = thread_q;
  end

  // load the response output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_data <= '0;
      rsp_status <= '0;
      rsp_thread <= '0;
    end else if (rsp_output_free) begin
      rsp_valid <= ~store_empty | rsp_in_valid;
      if (store_empty) begin
        rsp_data <= rsp_in_data;
        rsp_status <= rsp_in_status;
        rsp_thread <= rsp_in_thread;
      end else begin
        rsp_data <= store_data[store_head];
        rsp_status <= store_status[store_head];
        rsp_thread <= store_thread[store_head];
      end
    end
  end

  // pick an offered wakeup round-robin
  logic [NUM_THREADS-1:0] wake_offer;
  logic [NUM_THREADS-1:0] wake_priority;
  logic [NUM_THREADS-1:0] wake_upper;
  logic [NUM_THREADS-1:0] wake_grant;
  logic [THREAD_WIDTH-1:0] wake_grant_thread;
  logic [INDEX_WIDTH-1:0] wake_grant_index;
  logic wake_load;

  assign wake_offer = pending & waiting;
  assign wake_priority = {NUM_THREADS{1'b1}} << wake_pointer;
  assign wake_upper = wake_offer & wake_priority;
  assign wake_grant = (wake_upper != '0) ? (wake_upper & (~wake_upper + 1'b1)) : (wake_offer & (~wake_offer + 1'b1));
  assign wake_load = (~wak_valid | wak_ready) & (wake_offer != '0);

  always_comb begin
    wake_grant_thread = '0;
    wake_grant_index = '0;
    for (int t = 0; t < NUM_THREADS; t++) begin
      if (wake_grant[t]) begin
        wake_grant_thread = wake_grant_thread | THREAD_WIDTH'(t);
      end
      wake_grant_index = wake_grant_index | (pending_index[t] & {INDEX_WIDTH{wake_grant[t]}});
    end
  end

  // update wakeup slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      wake_pointer <= '0;
    end else begin
      pending <= (pending & ~({NUM_THREADS{wake_load}} & wake_grant)) | wake_arrive;
      if (wake_load) begin
        wake_pointer <= wake_grant_thread + 1'b1;
      end
    end
  end

  // store wakeup indices on gated clocks
  for (genvar t = 0; t < NUM_THREADS; t++) begin : g_wake
    logic wake_clk;
    logic [INDEX_WIDTH-1:0] index_q;

    smu_clock_gate u_gate (
      .clk(clk),
      .enable(wake_arrive[t]),
      .test_enable(scan_en),
      .gated_clk(wake_clk)
    );

    always_ff @(posedge wake_clk) begin
      index_q <= wake_arrive_index[t];
    end

    assign pending_index[t] = index_q;
  end

  // load the wakeup output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wak_valid <= 1'b0;
      wak_index <= '0;
      wak_thread <= '0;
    end else if (~wak_valid | wak_ready) begin
      wak_valid <= wake_offer != '0;
      wak_index <= wake_grant_index;
      wak_thread <= wake_grant_thread;
    end
  end

endmodule
