// Reset synchronizer
module etm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst,
  output logic rst_early
);

  logic [1:0] release_async_q;
  logic [1:0] release_q;

  // Assert asynchronously, release on the clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_async_q <= 2'b00;
    end else begin
      release_async_q <= {release_async_q[0], 1'b1};
    end
  end

  // Retime both edges for the synchronous logic
  always_ff @(posedge clk) begin
    release_q <= {release_q[0], release_async_q[1]};
  end

  // Take the pin directly in scan mode
  assign rst = scan_mode ? !rst_n : !release_q[1];

  // Flag the reset as soon as it is asserted
  // Only port drivers read this, so that no synchronous logic sees its
  // asynchronous edge.
  assign rst_early = scan_mode ? !rst_n : !release_async_q[1];

endmodule
