// fakeregfile_128x64 simulation model

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire        wen_in,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] mem [0:127];

  // Registered read, held while ren_in is low
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // Masked write, a set mask bit writes that bit
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

endmodule
