// Two block RAMs behind a counter, planted outside their regions for the region repair test.
module region_repair_plant (
  input  logic clk,
  output logic parity
);
  logic [9:0]  address = '0;
  logic [17:0] first_word, second_word;
  logic [17:0] first [1024];
  logic [17:0] second [1024];

  always_ff @(posedge clk) begin
    address <= address + 10'd1;
    first[address] <= {address, address[7:0]};
    second[address] <= {address[7:0], address};
    first_word <= first[address + 10'd3];
    second_word <= second[address + 10'd5];
    parity <= ^(first_word ^ second_word);
  end
endmodule
