module config_sync
  import lagan_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  config_t     ring_registers,
  input  logic        ring_loaded,
  output logic        ring_accept,
  output logic [95:0] ring_status,
  input  logic        clk,
  input  logic        rst_n,
  output config_t     active_config,
  output logic        config_valid,
  output logic        config_update,
  input  logic [95:0] core_status
);

  localparam logic [1:0] LAST_CHECK = 2'd3;

  logic        request;
  logic        pending;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        core_awake;
  logic        core_running;
  logic        valid_seen;
  logic        ring_idle;
  logic        raise_request;
  logic        request_seen;
  config_t     staging;
  logic [95:0] status_hold;

  // core state seen from the ring
  sync_2ff u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  sync_2ff u_core_reset_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (core_awake),
    .data_out (core_running)
  );

  // a core reset too short for the ring to see still clears config_valid, which asks for the set again
  sync_2ff u_valid_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (config_valid),
    .data_out (valid_seen)
  );

  // ring side
  assign ring_idle = ~request & ~acknowledge_seen;
  assign raise_request = pending & core_running & ring_idle;

  // a core in reset takes no set, so every update is accepted and the last one goes out after the release
  assign ring_accept = ~core_running | ~(request | acknowledge_seen | pending | ring_loaded);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      pending <= 1'b1;
    end else begin
      if (!core_running) begin
        request <= 1'b0;
      end else if (request && acknowledge_seen) begin
        request <= 1'b0;
      end else if (raise_request) begin
        request <= 1'b1;
      end

      if (raise_request) begin
        pending <= 1'b0;
      end else if (ring_loaded || !core_running || (!valid_seen && ring_idle)) begin
        pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_status <= '0;
    end else if (request && acknowledge_seen) begin
      ring_status <= status_hold;
    end
  end

  // core side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_awake <= 1'b0;
    end else begin
      core_awake <= 1'b1;
    end
  end

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    ACKNOWLEDGE
  } state_t;

  state_t     state;
  logic [1:0] check_count;
  logic       confirm;

  sync_2ff u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign confirm = (state == CHECK) & request_seen & (check_count == LAST_CHECK);

  // the ring set is taken only while the synchronized request holds it still
  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen) begin
      staging <= ring_registers;
    end
  end

  always_ff @(posedge clk) begin
    if (confirm) begin
      status_hold <= core_status;
    end
  end

  // a ring reset drops the request, so a set captured across it is never used
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      check_count <= 2'd0;
      acknowledge <= 1'b0;
      active_config <= '0;
      config_valid <= 1'b0;
      config_update <= 1'b0;
    end else begin
      config_update <= confirm;
      case (state)
        IDLE: begin
          check_count <= 2'd0;
          if (request_seen) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          check_count <= check_count + 2'd1;
          if (!request_seen) begin
            state <= IDLE;
          end else if (confirm) begin
            state <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
            active_config <= staging;
            config_valid <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
