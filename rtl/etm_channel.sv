// Command channel between hclk and clk

module etm_channel (
  input  logic        hclk,
  input  logic        bus_rst,
  input  logic        core_rst_hclk,
  input  logic        bus_start,
  input  logic        bus_abandon,
  input  logic        bus_write,
  input  logic [9:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_idle,
  output logic        bus_done,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,

  input  logic        clk,
  input  logic        core_rst,
  output logic        core_valid,
  output logic        core_write,
  output logic [9:0]  core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata
);

  logic        req_q;
  logic        write_q;
  logic [9:0]  addr_q;
  logic [31:0] wdata_q;
  logic        ack_sync;

  logic        req_sync;
  logic        flag_sync;
  logic        rst_delayed_q;
  logic [1:0]  informed_q;
  logic        armed_q;
  logic        accept;
  logic        busy_q;
  logic        ack_q;
  logic        core_write_q;
  logic [9:0]  core_addr_q;
  logic [31:0] core_wdata_q;
  logic [31:0] rdata_q;

  // Raise and drop the request
  always_ff @(posedge hclk) begin
    if (bus_rst) begin
      req_q <= 1'b0;
    end else if (bus_start) begin
      req_q <= 1'b1;
    end else if (bus_abandon | bus_done) begin
      req_q <= 1'b0;
    end
  end

  // Hold the command word
  always_ff @(posedge hclk) begin
    if (bus_start) begin
      write_q <= bus_write;
      addr_q <= bus_addr;
      wdata_q <= bus_wdata;
    end
  end

  // Synchronize the acknowledge
  etm_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(hclk),
    .d(ack_q),
    .q(ack_sync)
  );

  assign bus_ack = ack_sync;
  assign bus_idle = !req_q & !ack_sync;
  assign bus_done = req_q & ack_sync;
  assign bus_rdata = rdata_q;

  // Synchronize the request and the reset flag
  etm_sync #(
    .WIDTH(1)
  ) u_req_sync (
    .clk(clk),
    .d(req_q),
    .q(req_sync)
  );

  etm_sync #(
    .WIDTH(1)
  ) u_flag_sync (
    .clk(clk),
    .d(core_rst_hclk),
    .q(flag_sync)
  );

  // Arm after reset
  // The slave may start a request in the hclk edges before it sees this
  // reset and drops it only then. Arm once its core-in-reset flag has been
  // seen here for two edges and the request is low, so that request never runs.
  always_ff @(posedge clk) begin
    rst_delayed_q <= core_rst;
    if (core_rst & !rst_delayed_q) begin
      informed_q <= 2'b00;
    end else begin
      informed_q <= {informed_q[0], informed_q[0] | flag_sync};
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      armed_q <= 1'b0;
    end else if (informed_q[1] & !req_sync) begin
      armed_q <= 1'b1;
    end
  end

  // Accept, execute and acknowledge
  // An accepted command runs to its end even if the request drops.
  assign accept = req_sync & armed_q & !ack_q & !busy_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      busy_q <= 1'b0;
      ack_q <= 1'b0;
    end else if (core_done) begin
      busy_q <= 1'b0;
      ack_q <= 1'b1;
    end else begin
      if (accept) begin
        busy_q <= 1'b1;
      end
      if (!req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Capture the command word
  always_ff @(posedge clk) begin
    if (accept) begin
      core_write_q <= write_q;
      core_addr_q <= addr_q;
      core_wdata_q <= wdata_q;
    end
  end

  assign core_valid = busy_q;
  assign core_write = core_write_q;
  assign core_addr = core_addr_q;
  assign core_wdata = core_wdata_q;

  // Hold the response word
  always_ff @(posedge clk) begin
    if (core_done) begin
      rdata_q <= core_rdata;
    end
  end

endmodule
