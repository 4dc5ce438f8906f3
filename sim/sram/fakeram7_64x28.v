module fakeram7_64x28 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [5:0]  addr_in,
  input  wire [27:0] wd_in,
  output reg  [27:0] rd_out
);

  // The kit gives this macro as a black box, so its output is valid only after a read. In every
  // other cycle, a write included, it shows a fixed pattern in place of an unknown value, because
  // the bench and the netlist runs are two-state.
  localparam [27:0] POISON = 28'hdeadbee;

  reg [27:0] memory [0:63];
  integer i;

  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in && (we_in === 1'bx || ^addr_in === 1'bx))) begin
      for (i = 0; i < 64; i = i + 1)
        memory[i] <= {28{1'bx}};
      rd_out <= {28{1'bx}};
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= POISON;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= POISON;
    end
  end

endmodule
