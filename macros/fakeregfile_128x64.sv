// Simulation model of the fakeregfile_128x64 register file macro.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read data is only defined in the cycle after a read. A read of the word
  // being written in the same cycle is taken as undefined, because the
  // macro's timing views give no read-during-write behaviour.
  always_ff @(posedge rclk) begin
    if (ren_in & ~(wen_in & (raddr_in == waddr_in))) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
