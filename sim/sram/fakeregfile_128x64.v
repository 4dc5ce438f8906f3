module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  // The kit's model makes the read output unknown in every cycle without a read. A fixed pattern
  // stands in for the unknown value because the bench and the netlist runs are two-state.
  localparam [63:0] POISON = 64'hdeadbeefdeadbeef;

  reg [63:0] memory [0:127];
  integer i;

  // read before write when both ports meet on one address
  always @(posedge rclk) begin
    if (ren_in === 1'bx || (ren_in && ^raddr_in === 1'bx))
      rdata_out <= {64{1'bx}};
    else if (ren_in)
      rdata_out <= memory[raddr_in];
    else
      rdata_out <= POISON;
  end

  // an unknown write enable or address corrupts the array, as in the kit's model
  always @(posedge wclk) begin
    if (wen_in === 1'bx || (wen_in && ^waddr_in === 1'bx)) begin
      for (i = 0; i <= 127; i = i + 1)
        memory[i] <= {64{1'bx}};
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
