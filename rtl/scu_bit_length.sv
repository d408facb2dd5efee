// Number of significant bits of an unsigned vector
module scu_bit_length #(
  parameter int WIDTH = 22
) (
  input  logic [WIDTH-1:0]             value,
  output logic [$clog2(WIDTH+1)-1:0]   length
);

  always_comb begin
    length = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (value[i]) begin
        length = ($clog2(WIDTH+1))'(i + 1);
      end
    end
  end

endmodule
