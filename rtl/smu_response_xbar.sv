// SMU response crossbar

module smu_response_xbar
  import smu_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] rsp_select,
  input  logic [NUM_BANKS-1:0][3:0] rsp_thread,
  input  logic [NUM_BANKS-1:0][DATA_WIDTH-1:0] rsp_data,
  input  logic [NUM_BANKS-1:0][2:0] rsp_status,

  input  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] wake_select,
  input  logic [NUM_BANKS-1:0][3:0] wake_thread,
  input  logic [NUM_BANKS-1:0][INDEX_WIDTH-1:0] wake_index,

  output logic [NUM_PORTS-1:0] rsp_in_valid,
  output logic [NUM_PORTS-1:0][DATA_WIDTH-1:0] rsp_in_data,
  output logic [NUM_PORTS-1:0][2:0] rsp_in_status,
  output logic [NUM_PORTS-1:0][3:0] rsp_in_thread,

  output logic [NUM_PORTS-1:0][NUM_BANKS-1:0] wake_in_valid,
  output logic [NUM_PORTS-1:0][NUM_BANKS-1:0][3:0] wake_in_thread,
  output logic [NUM_PORTS-1:0][NUM_BANKS-1:0][INDEX_WIDTH-1:0] wake_in_index
);

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    logic [NUM_BANKS-1:0] match;
    logic [DATA_WIDTH-1:0] data;
    logic [2:0] status;
    logic [3:0] thread;

    // merge the responses addressed to this port
    always_comb begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        match[b] = rsp_select[b][p];
      end
    end

    always_comb begin
      data = '0;
      status = '0;
      thread = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        data = data | (rsp_data[b] & {DATA_WIDTH{match[b]}});
        status = status | (rsp_status[b] & {3{match[b]}});
        thread = thread | (rsp_thread[b] & {4{match[b]}});
      end
    end

    assign rsp_in_valid[p] = |match;
    assign rsp_in_data[p] = data;
    assign rsp_in_status[p] = status;
    assign rsp_in_thread[p] = thread;

    // pass every bank's wakeup, valid only at its own port
    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
      assign wake_in_valid[p][b] = wake_select[b][p];
      assign wake_in_thread[p][b] = wake_thread[b];
      assign wake_in_index[p][b] = wake_index[b];
    end
  end

endmodule
