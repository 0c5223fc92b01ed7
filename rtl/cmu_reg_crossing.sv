// Register access crossing from the ring clock to the core clock by four-phase request and acknowledge.
module cmu_reg_crossing (
  // RING SIDE
  input  logic        clk_ring,
  input  logic        ring_rst_n,
  input  logic        ring_req_valid,
  input  logic        ring_req_write,
  input  logic [15:0] ring_req_addr,
  input  logic [31:0] ring_req_wdata,
  output logic        ring_rsp_valid,
  output logic [1:0]  ring_rsp_status,
  output logic [31:0] ring_rsp_rdata,

  // CORE SIDE
  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic        core_req_valid,
  output logic        core_req_write,
  output logic [15:0] core_req_addr,
  output logic [31:0] core_req_wdata,
  input  logic        core_rsp_valid,
  input  logic [1:0]  core_rsp_status,
  input  logic [31:0] core_rsp_rdata
);

  import cmu_pkg::RSP_ERROR;

  logic        ring_req;        // request level, ring to core
  logic        ring_pending;    // request held until the core side is idle
  logic        ring_write;
  logic [15:0] ring_addr;
  logic [31:0] ring_wdata;
  logic        ring_core_up;    // core reset seen released
  logic        ring_ack;
  logic        core_ack;        // acknowledge level, core to ring
  logic        core_req;
  logic        core_ring_up;    // ring reset seen released
  logic        core_armed;      // request seen low since the last reset of either side
  logic        core_busy;
  logic        core_orphan;     // the ring side was reset while this access ran
  logic [1:0]  core_status;
  logic [31:0] core_rdata;
  logic        core_take;

  // RING SIDE SYNCHRONIZERS
  // After a ring reset alone the core is taken as running until its real state has passed the
  // synchronizer. A request raised in that window against a core in reset is dropped with ERROR
  // once the state arrives, and the core ignores it, because it has not seen the request low.
  cmu_sync #(.WIDTH(2), .RESET_VALUE(2'b10)) u_ring_sync (
    .clk      (clk_ring),
    .rst_n    (ring_rst_n),
    .async_in ({core_rst_n, core_ack}),
    .sync_out ({ring_core_up, ring_ack})
  );

  // RING SIDE HANDSHAKE
  // A request meets a core seen in reset with ERROR at once. The next request
  // is raised only after the acknowledge of the last one has been seen low.
  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      ring_req <= 1'b0;
      ring_pending <= 1'b0;
      ring_rsp_valid <= 1'b0;
      ring_rsp_status <= 2'd0;
      ring_rsp_rdata <= 32'd0;
    end else begin
      ring_rsp_valid <= 1'b0;
      if (ring_req_valid && !ring_core_up) begin
        ring_rsp_valid <= 1'b1;
        ring_rsp_status <= RSP_ERROR;
        ring_rsp_rdata <= 32'd0;
      end else if (ring_req_valid) begin
        ring_pending <= 1'b1;
      end else if (ring_pending && !ring_core_up) begin
        ring_pending <= 1'b0;
        ring_rsp_valid <= 1'b1;
        ring_rsp_status <= RSP_ERROR;
        ring_rsp_rdata <= 32'd0;
      end else if (ring_pending && !ring_ack) begin
        ring_pending <= 1'b0;
        ring_req <= 1'b1;
      end else if (ring_req && !ring_core_up) begin
        ring_req <= 1'b0;
        ring_rsp_valid <= 1'b1;
        ring_rsp_status <= RSP_ERROR;
        ring_rsp_rdata <= 32'd0;
      end else if (ring_req && ring_ack) begin
        ring_req <= 1'b0;
        ring_rsp_valid <= 1'b1;
        ring_rsp_status <= core_status;
        ring_rsp_rdata <= core_rdata;
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_req_valid) begin
      ring_write <= ring_req_write;
      ring_addr <= ring_req_addr;
      ring_wdata <= ring_req_wdata;
    end
  end

  // CORE SIDE SYNCHRONIZERS
  cmu_sync #(.WIDTH(2)) u_core_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in ({ring_rst_n, ring_req}),
    .sync_out ({core_ring_up, core_req})
  );

  // CORE SIDE HANDSHAKE
  // An access that was running when the ring side reset completes without an
  // acknowledge, so its response is never delivered to a later request.
  assign core_take = core_req & core_armed & ~core_busy & ~core_ack;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_armed <= 1'b0;
      core_busy <= 1'b0;
      core_orphan <= 1'b0;
      core_ack <= 1'b0;
      core_req_valid <= 1'b0;
    end else begin
      core_req_valid <= core_take;
      if (!core_ring_up) begin
        core_armed <= 1'b0;
      end else if (!core_req) begin
        core_armed <= 1'b1;
      end
      if (core_take) begin
        core_busy <= 1'b1;
      end else if (core_rsp_valid) begin
        core_busy <= 1'b0;
      end
      if (core_busy && !core_ring_up) begin
        core_orphan <= 1'b1;
      end else if (core_rsp_valid) begin
        core_orphan <= 1'b0;
      end
      if (core_rsp_valid && core_busy && !core_orphan && core_ring_up) begin
        core_ack <= 1'b1;
      end else if (!core_req) begin
        core_ack <= 1'b0;
      end
    end
  end

  // Address, data and response words cross as held buses, stable whenever
  // the other side samples them.
  always_ff @(posedge clk_core) begin
    if (core_take) begin
      core_req_write <= ring_write;
      core_req_addr <= ring_addr;
      core_req_wdata <= ring_wdata;
    end
    if (core_rsp_valid) begin
      core_status <= core_rsp_status;
      core_rdata <= core_rsp_rdata;
    end
  end

endmodule
