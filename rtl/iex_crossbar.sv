// Crossbar from the eight bank read ports to the six operand slots of the read stage.
module iex_crossbar (
  input  logic [63:0] read_data [8],

  // slots: A0 a, A0 b, A1 a, A1 b, M base, M store data
  input  logic [3:0]  slot_select [6],   // read enable and bank port
  output logic [63:0] slot_value [6]
);

  always_comb begin
    for (int slot = 0; slot < 6; slot++) begin
      slot_value[slot] = '0;
      if (slot_select[slot][3]) begin
        slot_value[slot] = read_data[slot_select[slot][2:0]];
      end
    end
  end

endmodule
