// ============================================================================
// ring_master.sv -- register ring master and PLL control
// ============================================================================

module ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        reset_pin_ring_n,

  // Host requests and responses
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [3:0]  req_hop,
  input  logic [7:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        rsp_valid,
  output logic [1:0]  rsp_status,
  output logic [31:0] rsp_rdata,

  // Ring
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,

  // PLL control
  output logic        pll_bypass,
  output logic        pll_power_down,
  output logic [5:0]  pll_mult,
  output logic        switch_reset,
  input  logic        lock_ring,

  // Core side of the list registers
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [1:0]  access_command,
  output logic [4:0]  access_index,
  output logic [7:0]  access_address,
  input  logic        access_done,
  input  logic [31:0] access_data,
  input  logic [31:0] cand_total
);

  localparam logic [1:0] STATUS_OK      = 2'd0;
  localparam logic [1:0] STATUS_ERROR   = 2'd1;
  localparam logic [1:0] STATUS_NO_REG  = 2'd2;
  localparam logic [1:0] STATUS_NO_NODE = 2'd3;

  localparam logic [15:0] SETTLE_RESET  = 16'd1024;
  localparam logic [4:0]  SWITCH_CYCLES = 5'd24;
  localparam logic [4:0]  SWITCH_PIN_AT = 5'd17;

  // ==========================================================================
  // Host request
  // ==========================================================================

  typedef enum logic [2:0] {
    HOST_IDLE,
    HOST_LOCAL,
    HOST_SEND,
    HOST_RECEIVE,
    HOST_CORE,
    HOST_RESPOND
  } host_state_t;

  host_state_t host_state;
  logic        ready_flag;
  logic        busy;
  logic        accept;
  logic        request_write;
  logic [3:0]  request_hop;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic [1:0]  response_status;
  logic [31:0] response_rdata;
  logic        response_valid;

  // Ready falls with the reset synchronizer. The abort response is taken at
  // the first edge in reset from the state that the reset then clears, so it
  // has no reset of its own and lasts exactly one cycle.
  logic abort;

  // Requests wait after a ring reset until the core side is seen (warm).
  logic warm;

  assign req_ready  = ready_flag & ring_rst_n & warm;
  assign accept     = req_valid & req_ready;

  always_ff @(posedge ring_clk) begin
    abort <= busy & ~ring_rst_n;
  end

  assign rsp_valid  = response_valid | abort;
  assign rsp_status = abort ? STATUS_ERROR : response_status;
  assign rsp_rdata  = abort ? 32'd0 : response_rdata;

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      request_write <= req_write;
      request_hop   <= req_hop;
      request_addr  <= req_addr;
      request_wdata <= req_write ? req_wdata : 32'd0;
    end
  end

  // ==========================================================================
  // Master registers
  // ==========================================================================

  // PLL control, reset only when both resets are asserted
  logic        pll_reset;
  logic        pll_reset_seen;
  logic        pll_clear;
  logic        bypass_bit;
  logic        power_down_bit;
  logic [5:0]  mult_bits;
  logic [15:0] settle_count;
  logic [4:0]  switch_count;

  assign pll_reset = ~ring_rst_n & ~reset_pin_ring_n;

  // Either reset may end while the other is still seen, so the core can be
  // running when both are first seen together. PLL_CTRL therefore returns to
  // its reset value from the second edge at which both are seen, and if the
  // core runs on the PLL the first such edge asserts the switch reset, so
  // that the bypass pin changes only with the core held in reset.
  always_ff @(posedge ring_clk) begin
    pll_reset_seen <= pll_reset;
  end

  assign pll_clear = pll_reset & pll_reset_seen;

  // Power-down and multiplier take their reset values one edge after each
  // edge of the reset, when the bypass pin is already 1, so that they change
  // only while it is 1 before and after.
  logic pll_config_clear;

  always_ff @(posedge ring_clk) begin
    pll_config_clear <= pll_clear;
  end

  // Ring-domain settings
  logic [15:0] settle_cycles;
  logic [4:0]  list_select;

  // Lock as used
  logic settling;
  logic lock_used;

  assign settling  = settle_count != 16'd0;
  assign lock_used = lock_ring & ~settling;

  // Address decode
  logic local_pll_ctrl;
  logic local_pll_status;
  logic local_settle;
  logic local_select;
  logic local_command;
  logic local_core;

  assign local_pll_ctrl   = request_addr == 8'h00;
  assign local_pll_status = request_addr == 8'h01;
  assign local_settle     = request_addr == 8'h02;
  assign local_select     = request_addr == 8'h03;
  assign local_command    = request_addr == 8'h04;
  assign local_core       = (request_addr[7:2] == 6'b000100) |
                            (request_addr == 8'h20) | (request_addr == 8'h21) | (request_addr == 8'h22);

  // PLL_CTRL write rules
  logic       new_bypass;
  logic       new_power_down;
  logic [5:0] new_mult;
  logic       config_change;
  logic       bypass_change;
  logic       pll_refused;
  logic       pll_write;

  assign new_bypass     = request_wdata[0];
  assign new_power_down = request_wdata[1];
  assign new_mult       = request_wdata[13:8];
  assign config_change  = (new_power_down != power_down_bit) | (new_mult != mult_bits);
  assign bypass_change  = new_bypass != bypass_bit;

  // A change during a bypass switch is refused as well, because the pins
  // would move while the bypass pin still has its old value.
  always_comb begin
    pll_refused = 1'b0;
    if (switch_reset && (config_change || bypass_change)) begin
      pll_refused = 1'b1;
    end
    if (config_change && !(bypass_bit && new_bypass)) begin
      pll_refused = 1'b1;
    end
    if (bypass_bit && !new_bypass && !(lock_used && !power_down_bit && !config_change)) begin
      pll_refused = 1'b1;
    end
  end

  assign pll_write = (host_state == HOST_LOCAL) & request_write & local_pll_ctrl & ~pll_refused;

  always_ff @(posedge ring_clk) begin
    if (pll_clear) begin
      bypass_bit <= 1'b1;
    end else if (pll_write) begin
      bypass_bit <= new_bypass;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (pll_config_clear) begin
      power_down_bit <= 1'b1;
      mult_bits      <= 6'd10;
    end else if (pll_write && !pll_clear) begin
      power_down_bit <= new_power_down;
      mult_bits      <= new_mult;
    end
  end

  // Settle timer
  always_ff @(posedge ring_clk) begin
    if (pll_clear) begin
      settle_count <= '0;
    end else if (pll_write && config_change) begin
      settle_count <= settle_cycles;
    end else if (settling) begin
      settle_count <= settle_count - 16'd1;
    end
  end

  // Switch reset: asserted from the accepted write, bypass pin changed 8
  // cycles later, released 16 cycles after that. A reset of PLL_CTRL that
  // finds the bypass pin at 0 asserts it at the first edge at which both
  // resets are seen, sets the pin at the next, and holds it through the
  // edges that set power-down and multiplier, so that it ends two edges
  // after the reset's last edge.
  logic [4:0] switch_next;

  always_comb begin
    switch_next = switch_count;
    if (pll_write && bypass_change) begin
      switch_next = SWITCH_CYCLES;
    end else if (switch_count != 5'd0) begin
      switch_next = switch_count - 5'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (pll_clear) begin
      switch_count <= '0;
    end else begin
      switch_count <= switch_next;
    end
    switch_reset <= (pll_reset & ~pll_bypass) | (pll_config_clear & switch_reset) |
                    (~pll_clear & (switch_next != 5'd0));
  end

  always_ff @(posedge ring_clk) begin
    if (pll_clear) begin
      pll_bypass <= 1'b1;
    end else if (switch_count == SWITCH_PIN_AT) begin
      pll_bypass <= bypass_bit;
    end
  end

  assign pll_power_down = power_down_bit;
  assign pll_mult       = mult_bits;

  // Ring-domain settings
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      settle_cycles <= SETTLE_RESET;
      list_select   <= '0;
    end else if (host_state == HOST_LOCAL && request_write) begin
      if (local_settle) begin
        settle_cycles <= request_wdata[15:0];
      end
      if (local_select) begin
        list_select <= request_wdata[4:0];
      end
    end
  end

  // Local read data and status
  logic        core_available;
  logic [31:0] local_rdata;
  logic [1:0]  local_status;
  logic        core_access;

  always_comb begin
    local_rdata  = '0;
    local_status = STATUS_OK;
    core_access  = 1'b0;
    if (local_pll_ctrl) begin
      local_rdata = {18'd0, mult_bits, 6'd0, power_down_bit, bypass_bit};
      if (request_write && pll_refused) begin
        local_status = STATUS_ERROR;
      end
    end else if (local_pll_status) begin
      local_rdata = {28'd0, lock_ring, switch_reset, settling, lock_used};
      if (request_write) begin
        local_status = STATUS_NO_REG;
      end
    end else if (local_settle) begin
      local_rdata = {16'd0, settle_cycles};
    end else if (local_select) begin
      local_rdata = {27'd0, list_select};
    end else if (local_command) begin
      if (request_write) begin
        if (!core_available) begin
          local_status = STATUS_ERROR;
        end else begin
          core_access = 1'b1;
        end
      end
    end else if (local_core) begin
      if (request_write) begin
        local_status = STATUS_NO_REG;
      end else if (!core_available) begin
        local_status = STATUS_ERROR;
      end else begin
        core_access = 1'b1;
      end
    end else begin
      local_status = STATUS_NO_REG;
    end
    if (request_write || local_status != STATUS_OK) begin
      local_rdata = '0;
    end
  end

  // ==========================================================================
  // Ring packets
  // ==========================================================================

  logic [2:0] beat_count;
  logic [7:0] send_beat;
  logic       last_beat;

  assign last_beat = beat_count == 3'd6;

  always_comb begin
    case (beat_count)
      3'd0:    send_beat = {request_write, 3'b000, request_hop};
      3'd1:    send_beat = request_addr;
      3'd2:    send_beat = request_wdata[7:0];
      3'd3:    send_beat = request_wdata[15:8];
      3'd4:    send_beat = request_wdata[23:16];
      3'd5:    send_beat = request_wdata[31:24];
      default: send_beat = 8'd0;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= host_state == HOST_SEND;
      ring_out_data  <= (host_state == HOST_SEND) ? send_beat : 8'd0;
    end
  end

  // Returned packet
  logic        receive_beat;
  logic        returned_done;
  logic [31:0] returned_data;

  assign receive_beat = (host_state == HOST_RECEIVE) & ring_in_valid;

  always_ff @(posedge ring_clk) begin
    if (receive_beat) begin
      case (beat_count)
        3'd0:    returned_done        <= ring_in_data[6];
        3'd2:    returned_data[7:0]   <= ring_in_data;
        3'd3:    returned_data[15:8]  <= ring_in_data;
        3'd4:    returned_data[23:16] <= ring_in_data;
        3'd5:    returned_data[31:24] <= ring_in_data;
        default: ;
      endcase
    end
  end

  // Status of the returned packet, formed as its last beat arrives
  logic [1:0]  packet_status;
  logic [31:0] packet_rdata;

  always_comb begin
    packet_status = returned_done ? ring_in_data[1:0] : STATUS_NO_NODE;
    packet_rdata  = '0;
    if (!request_write && packet_status == STATUS_OK) begin
      packet_rdata = returned_data;
    end
  end

  // ==========================================================================
  // Crossing to the core, ring side
  // ==========================================================================

  typedef enum logic [1:0] {
    CROSS_IDLE,
    CROSS_REQUEST,
    CROSS_RELEASE
  } cross_state_t;

  cross_state_t cross_state;
  logic         cross_req;
  logic [7:0]   cross_addr;
  logic [4:0]   cross_index;
  logic         cross_write;
  logic [1:0]   cross_command;
  logic         ack_seen;
  logic         core_up_ring;
  logic         core_up;
  logic         core_ack;
  logic [31:0]  core_rdata;
  logic         cross_rst_n;

  // The ring side of the crossing is reset by either reset. rst_n reaches it
  // through the ring domain's view of the pin, which asserts at once and is
  // released two ring edges after the pin, later than the core's own reset.
  // The core side leaves its wait only once it has seen this release, so a
  // request that the ring side abandons for a core reset is never taken
  // after that reset.
  assign cross_rst_n = ring_rst_n & reset_pin_ring_n;

  // The acknowledge synchronizer resets to 1, so after a ring reset the
  // ring side waits until it sees the core's acknowledge really low.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (cross_rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  // The core reports itself up only once it has seen the ring side's
  // crossing out of reset and the request low. The ring side's crossing is
  // reset for every core reset by rst_n and abandons an access at once, and
  // the switch reset makes the core unavailable at the edge that asserts it,
  // so a request that the ring side abandons is never taken later.
  sync_2ff u_core_up_sync (
    .clk   (ring_clk),
    .rst_n (cross_rst_n),
    .d     (core_up),
    .q     (core_up_ring)
  );

  // After a ring reset the core side reports itself up through its own
  // handshake and this side's synchronizer, some five ring cycles. Requests
  // wait for that, or for 15 cycles, after which a core still in reset
  // answers status 1 as usual, so a register access right after the release
  // is never refused.
  logic [3:0] warm_count;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      warm_count <= 4'd0;
      warm       <= 1'b0;
    end else if (!warm) begin
      warm_count <= warm_count + 4'd1;
      warm       <= core_up_ring | (warm_count == 4'd14);
    end
  end

  logic cross_start;
  logic cross_done;
  logic cross_abandon;

  assign core_available = core_up_ring & ~switch_reset;
  assign cross_start    = (host_state == HOST_CORE) & (cross_state == CROSS_IDLE) & core_available;
  assign cross_done     = (cross_state == CROSS_REQUEST) & core_available & ack_seen;
  assign cross_abandon  = (host_state == HOST_CORE) & ~core_available;

  always_ff @(posedge ring_clk) begin
    if (!cross_rst_n) begin
      cross_state <= CROSS_RELEASE;
      cross_req   <= 1'b0;
    end else begin
      case (cross_state)
        CROSS_IDLE: begin
          if (cross_start) begin
            cross_state <= CROSS_REQUEST;
            cross_req   <= 1'b1;
          end
        end
        CROSS_REQUEST: begin
          if (cross_done || !core_available) begin
            cross_state <= CROSS_RELEASE;
            cross_req   <= 1'b0;
          end
        end
        default: begin
          if (!ack_seen) begin
            cross_state <= CROSS_IDLE;
          end
        end
      endcase
    end
  end

  // Loaded at the decision edge, at least one ring cycle before the request
  // rises, and held until the next access is decided
  always_ff @(posedge ring_clk) begin
    if (host_state == HOST_LOCAL) begin
      cross_addr    <= request_addr;
      cross_index   <= list_select;
      cross_write   <= request_write;
      cross_command <= request_wdata[1:0];
    end
  end

  // ==========================================================================
  // Host sequence
  // ==========================================================================

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      host_state      <= HOST_IDLE;
      ready_flag      <= 1'b1;
      busy            <= 1'b0;
      beat_count      <= '0;
      response_valid  <= 1'b0;
      response_status <= STATUS_OK;
      response_rdata  <= '0;
    end else begin
      response_valid <= 1'b0;
      case (host_state)
        HOST_IDLE: begin
          ready_flag <= 1'b1;
          if (accept) begin
            ready_flag <= 1'b0;
            busy       <= 1'b1;
            beat_count <= '0;
            if (req_hop == 4'd8) begin
              host_state <= HOST_LOCAL;
            end else begin
              host_state <= HOST_SEND;
            end
          end
        end
        HOST_LOCAL: begin
          if (core_access) begin
            host_state <= HOST_CORE;
          end else begin
            host_state      <= HOST_RESPOND;
            response_status <= local_status;
            response_rdata  <= local_rdata;
          end
        end
        HOST_SEND: begin
          beat_count <= last_beat ? 3'd0 : beat_count + 3'd1;
          if (last_beat) begin
            host_state <= HOST_RECEIVE;
          end
        end
        HOST_RECEIVE: begin
          if (receive_beat) begin
            beat_count <= last_beat ? 3'd0 : beat_count + 3'd1;
            if (last_beat) begin
              host_state      <= HOST_RESPOND;
              response_status <= packet_status;
              response_rdata  <= packet_rdata;
            end
          end
        end
        HOST_CORE: begin
          if (cross_abandon) begin
            host_state      <= HOST_RESPOND;
            response_status <= STATUS_ERROR;
            response_rdata  <= '0;
          end else if (cross_done) begin
            host_state      <= HOST_RESPOND;
            response_status <= STATUS_OK;
            response_rdata  <= core_rdata;
          end
        end
        default: begin
          host_state     <= HOST_IDLE;
          ready_flag     <= 1'b1;
          busy           <= 1'b0;
          response_valid <= 1'b1;
        end
      endcase
    end
  end

  // ==========================================================================
  // Crossing to the core, core side
  // ==========================================================================

  typedef enum logic [1:0] {
    CORE_WAIT_LOW,
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic        req_seen;
  logic        ring_up_core;
  logic [7:0]  core_addr;
  logic [4:0]  core_index;
  logic        core_write;
  logic [1:0]  core_command;

  // The request synchronizer resets to 1 as well, so after a core reset the
  // core waits for a request level that is really low.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (cross_req),
    .q     (req_seen)
  );

  sync_2ff u_ring_up_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (cross_rst_n),
    .q     (ring_up_core)
  );

  logic core_capture;
  logic core_answer;

  assign core_capture = (core_state == CORE_IDLE) & ring_up_core & req_seen;
  assign core_answer  = (core_state == CORE_ACCESS) & ring_up_core & (access_done | (core_addr == 8'h22));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_WAIT_LOW;
      core_up    <= 1'b0;
      core_ack   <= 1'b0;
    end else if (!ring_up_core) begin
      core_state <= CORE_WAIT_LOW;
      core_up    <= 1'b0;
      core_ack   <= 1'b0;
    end else begin
      case (core_state)
        CORE_WAIT_LOW: begin
          if (!req_seen) begin
            core_state <= CORE_IDLE;
            core_up    <= 1'b1;
          end
        end
        CORE_IDLE: begin
          if (core_capture) begin
            core_state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          if (core_answer) begin
            core_state <= CORE_ACK;
            core_ack   <= 1'b1;
          end
        end
        default: begin
          if (!req_seen) begin
            core_state <= CORE_IDLE;
            core_ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_addr    <= '0;
      core_index   <= '0;
      core_write   <= 1'b0;
      core_command <= '0;
    end else if (core_capture) begin
      core_addr    <= cross_addr;
      core_index   <= cross_index;
      core_write   <= cross_write;
      core_command <= cross_command;
    end
  end

  // Read data have no reset: they are held from the edge that raises the
  // acknowledge until the next answer, through a core reset as well
  always_ff @(posedge clk) begin
    if (core_answer) begin
      core_rdata <= (core_addr == 8'h22) ? cand_total : access_data;
    end
  end

  assign access_valid   = (core_state == CORE_ACCESS) & (core_addr != 8'h22);
  assign access_write   = core_write;
  assign access_command = core_command;
  assign access_index   = core_index;
  assign access_address = core_addr;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The crossing fields are loaded at least one ring cycle before the request
  // rises and hold while it is high
  logic [15:0] check_fields;

  always @(posedge ring_clk) begin
    check_fields <= {cross_addr, cross_index, cross_write, cross_command};
    if (cross_rst_n && cross_req) begin
      assert ({cross_addr, cross_index, cross_write, cross_command} == check_fields);
    end
  end

  // No PLL_CTRL write is accepted at an edge that resets the register or
  // its power-down and multiplier
  always @(posedge ring_clk) begin
    if (pll_write) begin
      assert (!pll_clear && !pll_config_clear);
    end
  end

endmodule
