// SMU request crossbar

module smu_request_xbar
  import smu_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] cand_valid,
  output logic [NUM_PORTS-1:0][NUM_BANKS-1:0] picked,
  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] accept,
  input  logic [NUM_PORTS-1:0][3:0] iss_opcode,
  input  logic [NUM_PORTS-1:0][3:0] iss_thread,
  input  logic [NUM_PORTS-1:0][ENTRY_WIDTH-1:0] iss_entry,
  input  logic [NUM_PORTS-1:0][DATA_WIDTH-1:0] iss_operand,
  input  logic [NUM_PORTS-1:0][2:0] iss_status,

  input  logic [NUM_BANKS-1:0] bank_open,
  output logic [NUM_BANKS-1:0] bank_in_valid,
  output logic [NUM_BANKS-1:0][2:0] bank_in_port,
  output logic [NUM_BANKS-1:0][3:0] bank_in_thread,
  output logic [NUM_BANKS-1:0][3:0] bank_in_opcode,
  output logic [NUM_BANKS-1:0][ENTRY_WIDTH-1:0] bank_in_entry,
  output logic [NUM_BANKS-1:0][DATA_WIDTH-1:0] bank_in_operand,
  output logic [NUM_BANKS-1:0][2:0] bank_in_status
);

  localparam int PORT_WIDTH = $clog2(NUM_PORTS);

  // regroup the handshakes by bank
  logic [NUM_PORTS-1:0] bank_request [NUM_BANKS];
  logic [NUM_PORTS-1:0] bank_grant [NUM_BANKS];
  logic [NUM_PORTS-1:0] bank_accept [NUM_BANKS];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
      assign bank_request[b][p] = cand_valid[p][b];
      assign bank_accept[b][p] = accept[p][b];
      assign picked[p][b] = bank_grant[b][p];
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [NUM_PORTS-1:0] priority_mask;
    logic [NUM_PORTS-1:0] request;
    logic [NUM_PORTS-1:0] upper;
    logic [NUM_PORTS-1:0] upper_before;
    logic [NUM_PORTS-1:0] request_before;
    logic [NUM_PORTS-1:0] grant;
    logic [NUM_PORTS-1:0] grant_before;
    logic [NUM_PORTS-1:0] pick;
    logic [PORT_WIDTH-1:0] grant_port;
    logic issue;
    logic [3:0] thread;
    logic [3:0] opcode;
    logic [ENTRY_WIDTH-1:0] entry;
    logic [DATA_WIDTH-1:0] operand;
    logic [2:0] status;

    // pick the first requesting port inside the round-robin mask, else the first of all
    assign request = bank_request[b];
    assign upper = request & priority_mask;

    always_comb begin
      logic upper_seen;
      logic request_seen;
      upper_seen = 1'b0;
      request_seen = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        upper_before[p] = upper_seen;
        request_before[p] = request_seen;
        upper_seen = upper_seen | upper[p];
        request_seen = request_seen | request[p];
      end
    end

    assign grant = (upper != '0) ? (upper & ~upper_before) : (request & ~request_before);

    // Mask the pick with the open flag after the priority logic, because the flag arrives late from the bank. The
    // choice is the same.
    assign pick = grant & {NUM_PORTS{bank_open[b]}};
    assign bank_grant[b] = pick;

    // issue when the picked port accepts
    assign issue = (pick & bank_accept[b]) != '0;

    // select the granted port's payload
    // Select by the grant alone, which settles long before the accept, and load the payload only on an issue.
    always_comb begin
      grant_port = '0;
      thread = '0;
      opcode = '0;
      entry = '0;
      operand = '0;
      status = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (grant[p]) begin
          grant_port = grant_port | PORT_WIDTH'(p);
        end
        thread = thread | (iss_thread[p] & {4{grant[p]}});
        opcode = opcode | (iss_opcode[p] & {4{grant[p]}});
        entry = entry | (iss_entry[p] & {ENTRY_WIDTH{grant[p]}});
        operand = operand | (iss_operand[p] & {DATA_WIDTH{grant[p]}});
        status = status | (iss_status[p] & {3{grant[p]}});
      end
    end

    // move the mask past a port only when it accepted
    // An empty mask after the last port works as a full one, since the pick then falls to the first request.
    always_comb begin
      logic grant_seen;
      grant_seen = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        grant_before[p] = grant_seen;
        grant_seen = grant_seen | grant[p];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        priority_mask <= '1;
      end else if (issue) begin
        priority_mask <= grant_before;
      end
    end

    // register the issue for the trip up the spine
    logic transport_valid;
    logic transport_clk;
    logic [PORT_WIDTH-1:0] transport_port;
    logic [3:0] transport_thread;
    logic [3:0] transport_opcode;
    logic [ENTRY_WIDTH-1:0] transport_entry;
    logic [DATA_WIDTH-1:0] transport_operand;
    logic [2:0] transport_status;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        transport_valid <= 1'b0;
      end else begin
        transport_valid <= issue;
      end
    end

    // Clock the payload on any request for the bank, not on the issue
    // The issue settles only after the round trip through the ports' accept, too late for a clock gate's enable,
    // which is due at the gate's earlier clock. The payload is read only with transport_valid.
    logic transport_load;

    assign transport_load = request != '0;

    smu_clock_gate transport_gate (
      .clk         (clk),
      .enable      (transport_load),
      .test_enable (scan_en),
      .gated_clk   (transport_clk)
    );

    always_ff @(posedge transport_clk) begin
      transport_port <= grant_port;
      transport_thread <= thread;
      transport_opcode <= opcode;
      transport_entry <= entry;
      transport_operand <= operand;
      transport_status <= status;
    end

    assign bank_in_valid[b] = transport_valid;
    assign bank_in_port[b] = transport_port;
    assign bank_in_thread[b] = transport_thread;
    assign bank_in_opcode[b] = transport_opcode;
    assign bank_in_entry[b] = transport_entry;
    assign bank_in_operand[b] = transport_operand;
    assign bank_in_status[b] = transport_status;
  end

endmodule
