module lane_store_tb;
  logic [1:0]  lane;
  logic [7:0]  data;
  logic [31:0] word;
  logic [31:0] expected;
  int          wrong = 0;

  lane_store dut (.lane(lane), .data(data), .word(word));

  initial begin
    data = 8'ha5;
    for (int i = 0; i < 4; i++) begin
      lane = 2'(i);
      expected = 32'(data) << (8 * i);
      #1;
      $display("lane %0d word %h expected %h", i, word, expected);
      if (word !== expected)
        wrong++;
    end
    $display("RESULT %0d of 4 lanes wrong", wrong);
    $finish;
  end
endmodule
