// Read rotator from the SRAM output registers to the lane inputs.
module aru_read_rotator #(
  parameter int LANES = 4
) (
  input  logic [7:0][63:0]         bank_word,
  input  logic [2:0]               rotate,
  output logic [LANES-1:0][127:0]  lane_elem        // device d in bits 16d+15:16d
);

  // Device d of group 8b + j comes from bank (d + j) mod 8, lane l from element l of the word.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int device = 0; device < 8; device++) begin
        lane_elem[lane][16 * device +: 16] = bank_word[3'(device + rotate)][16 * lane +: 16];
      end
    end
  end

endmodule
