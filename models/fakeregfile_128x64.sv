// Delay line memory model
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];

  // Write the masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      assert ((^waddr_in) !== 1'bx)
        else $error("fakeregfile_128x64: unknown write address");
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read, never from the word being written
  always @(posedge rclk) begin
    if (ren_in) begin
      assert ((^raddr_in) !== 1'bx)
        else $error("fakeregfile_128x64: unknown read address");
      assert (!(wen_in && waddr_in == raddr_in))
        else $error("fakeregfile_128x64: address %0d read and written at one edge", raddr_in);
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
