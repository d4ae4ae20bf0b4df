// Host register port on reg_clk with a four-phase handshake into the core clock domain.
module register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,           // synchronized core reset
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        access_request,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  // HOST RESET
  logic host_reset_n;

  reset_sync host_reset (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (host_reset_n)
  );

  // RESET NOTICES
  // Each half is cleared asynchronously by its own reset only. The other reset arrives as a notice through a
  // two-flop synchronizer and clears the half synchronously. A notice stays set until its echo shows that the
  // other domain has sampled it, so a reset shorter than the other clock's period is not missed.
  logic core_reset_notice;   // clk
  logic core_reset_seen;     // reg_clk
  logic core_reset_echo;     // clk
  logic host_reset_notice;   // reg_clk
  logic host_reset_seen;     // clk
  logic host_reset_echo;     // reg_clk

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_reset_notice <= 1'b1;
    end else if (core_reset_echo) begin
      core_reset_notice <= 1'b0;
    end
  end

  sync_2ff core_notice_sync (
    .clk   (reg_clk),
    .rst_n (host_reset_n),
    .d     (core_reset_notice),
    .q     (core_reset_seen)
  );

  sync_2ff core_echo_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (core_reset_seen),
    .q     (core_reset_echo)
  );

  always_ff @(posedge reg_clk or negedge host_reset_n) begin
    if (!host_reset_n) begin
      host_reset_notice <= 1'b1;
    end else if (host_reset_echo) begin
      host_reset_notice <= 1'b0;
    end
  end

  sync_2ff host_notice_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (host_reset_notice),
    .q     (host_reset_seen)
  );

  sync_2ff host_echo_sync (
    .clk   (reg_clk),
    .rst_n (host_reset_n),
    .d     (host_reset_seen),
    .q     (host_reset_echo)
  );

  // HOST INPUT REGISTERS
  // These have no reset. The host holds reg_we, reg_addr and reg_wdata while reg_req is up, and the core takes
  // them on its synchronized request. A host reset drops the request at once, but the core can still take it
  // up to three core cycles later, so the fields are held for two reg_clk cycles after the request falls.
  logic       host_request;
  logic       request;               // to the core
  logic       start;
  logic [1:0] request_history;
  logic       host_hold;

  assign host_hold = request | (|request_history);

  always_ff @(posedge reg_clk) begin
    host_request <= reg_req;
    request_history <= {request_history[0], request | start};
    if (!host_hold) begin
      access_write <= reg_we;
      access_address <= reg_addr;
      access_write_data <= reg_wdata;
    end
  end

  // HOST SIDE HANDSHAKE
  logic armed;               // reg_req seen low since the last request to the core
  logic acknowledge_synced;
  logic host_clear;          // core in reset, or core not yet told of a host reset
  logic finish;
  logic host_ready;          // out of reset for a full cycle
  logic host_ready_last;
  logic reset_entry;

  assign host_clear = core_reset_seen | host_reset_notice;
  assign start = armed & host_request & !host_hold & !acknowledge_synced & !host_clear;
  assign finish = request & acknowledge_synced & !host_clear;
  assign reset_entry = host_ready_last & !host_ready;

  always_ff @(posedge reg_clk or negedge host_reset_n) begin
    if (!host_reset_n) begin
      host_ready <= 1'b0;
    end else begin
      host_ready <= 1'b1;
    end
  end

  always_ff @(posedge reg_clk) begin
    host_ready_last <= host_ready;
  end

  // The armed flag has no reset. A host reset clears it in its first cycle, and reg_req sampled low after that
  // sets it again even while the reset lasts. A request left up by an access that a host reset abandoned is
  // therefore not taken, while one dropped during the reset and raised in the first cycle after it is. A core
  // reset sets the flag when it clears a request that has not been acknowledged, so a request that the host
  // still holds is started again once the core reset has passed, and then acknowledged.
  always_ff @(posedge reg_clk) begin
    armed <= (!host_request | (armed & !request) | (core_reset_seen & request)) & !reset_entry;
  end

  always_ff @(posedge reg_clk or negedge host_reset_n) begin
    if (!host_reset_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else if (core_reset_seen) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end
      if (finish) begin
        reg_ack <= 1'b1;
      end else if (!host_request) begin
        reg_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk or negedge host_reset_n) begin
    if (!host_reset_n) begin
      reg_rdata <= 32'd0;
    end else if (finish) begin
      reg_rdata <= access_read_data;
    end
  end

  // SYNCHRONIZERS
  logic request_synced;
  logic acknowledge;

  sync_2ff request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_synced)
  );

  sync_2ff acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (host_reset_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  // CORE SIDE HANDSHAKE
  // Only an access taken since the last reset of either side is acknowledged. One that the core finishes after
  // a reset gets no acknowledge. After its own reset the core waits for the host side to have seen it, and takes
  // a request only after it has seen it low, so the host side's request must fall and rise again first.
  logic request_seen_low;
  logic in_progress;
  logic core_clear;          // host in reset, or host not yet told of a core reset

  assign core_clear = host_reset_seen | core_reset_notice;
  assign access_request = request_synced & request_seen_low & !core_clear;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen_low <= 1'b0;
      in_progress <= 1'b0;
      acknowledge <= 1'b0;
    end else if (core_clear) begin
      request_seen_low <= 1'b0;
      in_progress <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (access_request) begin
        request_seen_low <= 1'b0;
      end else if (!request_synced) begin
        request_seen_low <= 1'b1;
      end
      if (access_request) begin
        in_progress <= 1'b1;
      end else if (access_done) begin
        in_progress <= 1'b0;
      end
      if (access_done & in_progress) begin
        acknowledge <= 1'b1;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
