// the slice's input register with enq_credit out of the reset, so that with
// idle inputs the credit stays unknown
module mbr_slice_input (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        enq_valid,
  input  wire [63:0] enq_data,
  output reg         enq_credit,
  output reg         in_valid,
  output reg  [63:0] in_data
);

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data <= 64'd0;
    end else begin
      in_valid <= enq_valid;
      in_data <= enq_data;
    end
  end

  always @(posedge clk) begin
    if (in_valid) begin
      enq_credit <= 1'b1;
    end
  end

endmodule
