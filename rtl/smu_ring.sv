// Ring node and registers

module smu_ring
  import smu_pkg::*;
#(
  parameter int NUM_BANKS = 4,
  parameter int RING_NODE = 0
) (
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 core_up,
  input  logic                 ring_in_valid,
  output logic                 ring_in_ready,
  input  logic [15:0]          ring_in_data,
  output logic                 ring_out_valid,
  input  logic                 ring_out_ready,
  output logic [15:0]          ring_out_data,
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [NUM_BANKS-1:0] op_count,
  input  logic [NUM_BANKS-1:0] closed_count,
  input  logic [NUM_BANKS-1:0] grant_count,
  input  logic [NUM_BANKS-1:0] error_count,
  input  logic [NUM_BANKS-1:0] bank_ready,
  input  logic                 bist_active,
  input  logic [NUM_BANKS-1:0] bank_closed,
  output logic [7:0]           port_enable
);

  localparam logic [5:0] NODE_ID = 6'(RING_NODE);
  localparam int NUM_COUNTERS = 4;

  typedef enum logic [2:0] {
    RING_HEADER,
    RING_DATA,
    RING_ACCESS,
    RING_SEND_HEADER,
    RING_SEND_DATA
  } ring_state_t;

  ring_state_t ring_state;
  ring_state_t ring_state_next;
  logic [15:0] header_flit;
  logic [15:0] data_flit;
  logic        ring_request;
  logic        ring_acknowledge;
  logic        in_take;
  logic        out_take;
  logic        for_this_node;
  logic        access_complete;

  logic        core_request;
  logic        core_acknowledge;
  logic        access;
  logic        access_write;
  logic [7:0]  access_address;
  logic [7:0]  access_data;
  logic [15:0] read_data;
  logic [15:0] register_value;
  logic [15:0] status_value;
  logic        counter_clear;

  logic [NUM_COUNTERS-1:0][NUM_BANKS-1:0] count_events;
  logic [NUM_COUNTERS-1:0][31:0]          counter;
  logic [NUM_COUNTERS-1:0]                counter_carry;
  logic [NUM_COUNTERS-1:0][15:0]          counter_high;
  logic [NUM_COUNTERS-1:0]                low_read;

  // Decode the handshakes
  assign in_take = ring_in_valid && ring_in_ready;
  assign out_take = ring_out_valid && ring_out_ready;
  assign for_this_node = (header_flit[13:8] == NODE_ID) && !header_flit[14];
  assign access_complete = ring_request && ring_acknowledge;

  // Step the packet buffer
  always_comb begin
    ring_state_next = ring_state;
    case (ring_state)
      RING_HEADER: begin
        if (in_take) begin
          ring_state_next = RING_DATA;
        end
      end
      RING_DATA: begin
        if (in_take && for_this_node) begin
          ring_state_next = RING_ACCESS;
        end else if (in_take) begin
          ring_state_next = RING_SEND_HEADER;
        end
      end
      RING_ACCESS: begin
        if (access_complete) begin
          ring_state_next = RING_SEND_HEADER;
        end
      end
      RING_SEND_HEADER: begin
        if (out_take) begin
          ring_state_next = RING_SEND_DATA;
        end
      end
      RING_SEND_DATA: begin
        if (out_take) begin
          ring_state_next = RING_HEADER;
        end
      end
      default: begin
        ring_state_next = RING_HEADER;
      end
    endcase
  end

  // Hold the ring state
  // The ready flop looks at the next state, so it is low from the cycle after the buffer fills.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_state <= RING_HEADER;
      ring_in_ready <= 1'b0;
    end else begin
      ring_state <= ring_state_next;
      ring_in_ready <= core_up && (ring_state_next == RING_HEADER || ring_state_next == RING_DATA);
    end
  end

  // Store the packet
  // The flits double as the crossing's address and data registers, so they have no reset.
  always_ff @(posedge ring_clk) begin
    if (ring_state == RING_HEADER && in_take) begin
      header_flit <= ring_in_data;
    end
    if (ring_state == RING_DATA && in_take) begin
      data_flit <= ring_in_data;
    end
    if (ring_state == RING_ACCESS && access_complete && !header_flit[15]) begin
      data_flit <= read_data;
    end
  end

  // Request the register access
  // A new request starts only once the previous acknowledge has been seen low.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_request <= 1'b0;
    end else if (ring_state == RING_ACCESS && !ring_request && !ring_acknowledge) begin
      ring_request <= 1'b1;
    end else if (access_complete) begin
      ring_request <= 1'b0;
    end
  end

  // Drive the ring output
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      if (ring_state == RING_DATA && in_take && !for_this_node) begin
        ring_out_valid <= 1'b1;
        ring_out_data <= header_flit;
      end
      if (ring_state == RING_ACCESS && access_complete) begin
        ring_out_valid <= 1'b1;
        ring_out_data <= {header_flit[15], 1'b1, header_flit[13:0]};
      end
      if (ring_state == RING_SEND_HEADER && out_take) begin
        ring_out_data <= data_flit;
      end
      if (ring_state == RING_SEND_DATA && out_take) begin
        ring_out_valid <= 1'b0;
      end
    end
  end

  // Synchronise the handshake flags
  smu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_acknowledge),
    .q     (ring_acknowledge)
  );

  smu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_request),
    .q     (core_request)
  );

  // Read the held packet
  // These come straight from ring_clk flops that stay stable while the request is high.
  assign access_write = header_flit[15];
  assign access_address = header_flit[7:0];
  assign access_data = data_flit[7:0];
  assign access = core_request && !core_acknowledge;

  // Acknowledge the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_acknowledge <= 1'b0;
    end else if (access) begin
      core_acknowledge <= 1'b1;
    end else if (!core_request) begin
      core_acknowledge <= 1'b0;
    end
  end

  // Write the enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 8'hFF;
    end else if (access && access_write && access_address == REG_PORT_ENABLE) begin
      port_enable <= access_data;
    end
  end

  assign counter_clear = access && access_write && access_address == REG_COUNTER_CLEAR && access_data[0];

  // Register the count events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_events <= '0;
    end else begin
      count_events[0] <= op_count;
      count_events[1] <= closed_count;
      count_events[2] <= grant_count;
      count_events[3] <= error_count;
    end
  end

  // Count and latch the upper halves
  // The low half's carry is registered and reaches the upper half a cycle later, to keep each carry chain at 16 bits.
  // A low-half read therefore latches the upper half plus any pending carry.
  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : g_counter
    logic [3:0]  increment;
    logic [16:0] low_sum;
    logic [15:0] high_sum;

    assign low_read[i] = access && !access_write && access_address == REG_OPERATIONS_LO + 8'(2 * i);

    always_comb begin
      increment = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        increment = increment + 4'(count_events[i][b]);
      end
    end

    assign low_sum = {1'b0, counter[i][15:0]} + 17'(increment);
    assign high_sum = counter[i][31:16] + 16'(counter_carry[i]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[i] <= '0;
        counter_carry[i] <= 1'b0;
      end else if (counter_clear) begin
        counter[i] <= '0;
        counter_carry[i] <= 1'b0;
      end else begin
        counter[i] <= {high_sum, low_sum[15:0]};
        counter_carry[i] <= low_sum[16];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter_high[i] <= '0;
      end else if (counter_clear) begin
        counter_high[i] <= '0;
      end else if (low_read[i]) begin
        counter_high[i] <= high_sum;
      end
    end
  end

  // Gather the status bits
  always_comb begin
    status_value = '0;
    status_value[0] = &bank_ready;
    status_value[1] = bist_active;
    status_value[8 +: NUM_BANKS] = bank_closed;
  end

  // Select the read value
  always_comb begin
    case (access_address)
      REG_IDENT: register_value = IDENT_VALUE;
      REG_PORT_ENABLE: register_value = {8'b0, port_enable};
      REG_STATUS: register_value = status_value;
      REG_OPERATIONS_LO: register_value = counter[0][15:0];
      REG_OPERATIONS_HI: register_value = counter_high[0];
      REG_CLOSED_LO: register_value = counter[1][15:0];
      REG_CLOSED_HI: register_value = counter_high[1];
      REG_GRANTS_LO: register_value = counter[2][15:0];
      REG_GRANTS_HI: register_value = counter_high[2];
      REG_ERRORS_LO: register_value = counter[3][15:0];
      REG_ERRORS_HI: register_value = counter_high[3];
      default: register_value = '0;
    endcase
  end

  // Return the read data
  // No reset here, so a core reset in mid-crossing cannot change data the ring side is capturing.
  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= register_value;
    end
  end

endmodule
