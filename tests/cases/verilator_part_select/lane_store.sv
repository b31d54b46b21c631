// Byte store into a 32-bit word through a variable part-select.
module lane_store (
  input  logic [1:0]  lane,
  input  logic [7:0]  data,
  output logic [31:0] word
);

  always_comb begin
    word = 32'd0;
    word[8*lane +: 8] = data;
  end

endmodule
