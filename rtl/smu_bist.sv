// Memory-test mode

module smu_bist #(
  parameter int NUM_BANKS = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            bist_en,
  input  logic [3:0]                      bist_sel,
  input  logic                            bist_port,
  input  logic                            bist_men,
  input  logic                            bist_wen,
  input  logic                            bist_ren,
  input  logic [7:0]                      bist_addr,
  input  logic [31:0]                     bist_din,
  input  logic [31:0]                     bist_bm,
  output logic [31:0]                     bist_dout,
  (* keep *)
  output logic                            bist_active,
  input  logic [7:0]                      queue_empty,
  input  logic [NUM_BANKS-1:0]            bank_idle,
  input  logic [NUM_BANKS-1:0]            bank_ready,
  output logic                            ports_closed,
  // Keep a flip-flop for each bank and one for the ports, which share out the fanout
  (* keep *)
  output logic [NUM_BANKS-1:0]            clear_start,
  (* keep *)
  output logic                            cancel_waits,
  (* keep *)
  output logic [NUM_BANKS-1:0]            bist_enable_lock,
  (* keep *)
  output logic [NUM_BANKS-1:0]            bist_enable_waiter,
  output logic [NUM_BANKS-1:0][1:0]       test_lock_men,
  output logic [NUM_BANKS-1:0][1:0]       test_lock_wen,
  output logic [NUM_BANKS-1:0][1:0]       test_lock_ren,
  output logic [NUM_BANKS-1:0][1:0]       test_waiter_men,
  output logic [NUM_BANKS-1:0][1:0]       test_waiter_wen,
  output logic [NUM_BANKS-1:0][1:0]       test_waiter_ren,
  output logic [7:0]                      test_addr,
  output logic [31:0]                     test_din,
  output logic [31:0]                     test_bm,
  input  logic [NUM_BANKS-1:0][31:0]      lock_dout_a,
  input  logic [NUM_BANKS-1:0][31:0]      lock_dout_b,
  input  logic [NUM_BANKS-1:0][15:0]      waiter_dout_a,
  input  logic [NUM_BANKS-1:0][15:0]      waiter_dout_b
);

  // Drain must hold this long, because queue_empty and idle may lag an issue by a cycle or two.
  localparam int DRAIN_CYCLES = 8;
  // Keep every MEN low this long on each side of a BIST_EN change
  localparam int SWITCH_CYCLES = 3;
  // Wait this long after clear_start before trusting the banks' ready
  localparam int CLEAR_CYCLES = 4;

  typedef enum logic [2:0] {
    MODE_OFF,
    MODE_DRAIN,
    MODE_ENABLE,
    MODE_ACTIVE,
    MODE_LEAVE,
    MODE_DISABLE,
    MODE_CLEAR
  } mode_t;

  mode_t       mode;
  logic        request;
  logic [3:0]  wait_count;
  logic        wait_done;
  logic        drained;
  logic        test_enable;
  // bus_open always equals bist_active; a keep on each holds them as two flip-flops, so that synthesis does not
  // merge them and the RTL comparison pairs each with its RTL register
  (* keep *)
  logic        bus_open;
  logic        command_open;
  logic        command_men;
  logic        command_wen;
  logic        command_ren;
  logic [4:0]  select_bus;
  logic [4:0]  select_issued;
  logic [4:0]  select_read;
  logic [31:0] read_value;

  // Register the mode request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= bist_en;
    end
  end

  assign drained = (&queue_empty) && (&bank_idle) && (&bank_ready);

  always_comb begin
    case (mode)
      MODE_DRAIN: wait_done = wait_count == 4'(DRAIN_CYCLES - 1);
      MODE_CLEAR: wait_done = wait_count == 4'(CLEAR_CYCLES - 1);
      default: wait_done = wait_count == 4'(SWITCH_CYCLES - 1);
    endcase
  end

  // Sequence entry and exit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_OFF;
      wait_count <= '0;
      ports_closed <= 1'b0;
      test_enable <= 1'b0;
      bus_open <= 1'b0;
      bist_active <= 1'b0;
      clear_start <= '0;
      cancel_waits <= 1'b0;
    end else begin
      clear_start <= '0;
      cancel_waits <= 1'b0;
      case (mode)
        MODE_OFF: begin
          wait_count <= '0;
          if (request) begin
            mode <= MODE_DRAIN;
            ports_closed <= 1'b1;
          end
        end
        MODE_DRAIN: begin
          // Open the ports only while bist_en is low, so that a raise in the cycle after a low keeps them closed
          if (!request) begin
            mode <= MODE_OFF;
            ports_closed <= bist_en;
          end else if (!drained) begin
            wait_count <= '0;
          end else if (wait_done) begin
            mode <= MODE_ENABLE;
            wait_count <= '0;
            test_enable <= 1'b1;
          end else begin
            wait_count <= wait_count + 4'd1;
          end
        end
        MODE_ENABLE: begin
          if (wait_done) begin
            mode <= MODE_ACTIVE;
            wait_count <= '0;
            bus_open <= 1'b1;
            bist_active <= 1'b1;
          end else begin
            wait_count <= wait_count + 4'd1;
          end
        end
        MODE_ACTIVE: begin
          if (!request) begin
            mode <= MODE_LEAVE;
            bus_open <= 1'b0;
            bist_active <= 1'b0;
          end
        end
        MODE_LEAVE: begin
          if (wait_done) begin
            mode <= MODE_DISABLE;
            wait_count <= '0;
            test_enable <= 1'b0;
          end else begin
            wait_count <= wait_count + 4'd1;
          end
        end
        MODE_DISABLE: begin
          if (wait_done) begin
            mode <= MODE_CLEAR;
            wait_count <= '0;
            clear_start <= '1;
            cancel_waits <= 1'b1;
          end else begin
            wait_count <= wait_count + 4'd1;
          end
        end
        MODE_CLEAR: begin
          if (!wait_done) begin
            wait_count <= wait_count + 4'd1;
          end else if (&bank_ready) begin
            // A request that stands after the clear goes straight to the drain of the next test, ports closed
            wait_count <= '0;
            if (request) begin
              mode <= MODE_DRAIN;
            end else begin
              mode <= MODE_OFF;
              ports_closed <= bist_en;
            end
          end
        end
        default: begin
          mode <= MODE_OFF;
        end
      endcase
    end
  end

  // Drive BIST_EN from a second stage beside each macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable_lock <= '0;
      bist_enable_waiter <= '0;
    end else begin
      bist_enable_lock <= {NUM_BANKS{test_enable}};
      bist_enable_waiter <= {NUM_BANKS{test_enable}};
    end
  end

  // Register the command pins
  // Take every pin straight into a flop and decode the select after the flops. A decode ahead of the flops can make
  // a simulator that drives the pins on the clock edge pair one cycle's enables with the previous cycle's select.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_open <= 1'b0;
      command_men <= 1'b0;
      command_wen <= 1'b0;
      command_ren <= 1'b0;
    end else begin
      command_open <= bus_open;
      command_men <= bist_men;
      command_wen <= bist_wen;
      command_ren <= bist_ren;
    end
  end

  // Decode the selected macro and port
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    for (genvar p = 0; p < 2; p++) begin : g_port
      logic lock_hit;
      logic waiter_hit;

      assign lock_hit = command_open && select_bus == {4'(2 * b), p[0]};
      assign waiter_hit = command_open && select_bus == {4'(2 * b + 1), p[0]};

      assign test_lock_men[b][p] = lock_hit && command_men;
      assign test_lock_wen[b][p] = lock_hit && command_wen;
      assign test_lock_ren[b][p] = lock_hit && command_ren;
      assign test_waiter_men[b][p] = waiter_hit && command_men;
      assign test_waiter_wen[b][p] = waiter_hit && command_wen;
      assign test_waiter_ren[b][p] = waiter_hit && command_ren;
    end
  end

  // Register the shared bus
  always_ff @(posedge clk) begin
    test_addr <= bist_addr;
    test_din <= bist_din;
    test_bm <= bist_bm;
  end

  // Delay the select to meet the read data
  // The bank's DOUT flop holds the data three edges after the bus register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_bus <= '0;
      select_issued <= '0;
      select_read <= '0;
    end else begin
      select_bus <= {bist_sel, bist_port};
      select_issued <= select_bus;
      select_read <= select_issued;
    end
  end

  // Pick the read data
  always_comb begin
    read_value = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (select_read[4:1] == 4'(2 * b)) begin
        read_value = select_read[0] ? lock_dout_b[b] : lock_dout_a[b];
      end
      if (select_read[4:1] == 4'(2 * b + 1)) begin
        read_value = {16'b0, select_read[0] ? waiter_dout_b[b] : waiter_dout_a[b]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_dout <= '0;
    end else if (test_enable) begin
      bist_dout <= read_value;
    end
  end

endmodule
