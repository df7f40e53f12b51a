// Control, status and tag parity error counter registers of the core domain.
module iex_config_regs (
  input  logic        clk,
  input  logic        reset,

  // REGISTER ACCESS
  input  logic        register_write,
  input  logic [2:0]  register_address,    // word offset
  input  logic [2:0]  register_write_data,
  output logic [15:0] register_read_data,

  // LOAD/STORE PIPE
  output logic        cache_enable,
  output logic        parity_check_enable,
  output logic        parity_inject_armed,
  input  logic        parity_inject_done,
  input  logic        parity_error_valid,
  input  logic [1:0]  parity_error_way,
  input  logic        status_walk_busy,
  input  logic        status_miss_busy,
  input  logic        status_tlb_busy
);

  logic counter_selected;
  logic write_control;
  logic [3:0] write_count;
  logic [3:0][15:0] error_count;
  logic [15:0] control_value;
  logic [15:0] status_value;

  // DECODE
  // The slave answers every offset but 0x00, 0x04 and 0x10 to 0x1C with ERROR, so bit 2 of
  // the word offset selects the counters, bits 1:0 the way, and bit 0 STATUS.
  assign counter_selected = register_address[2];

  assign write_control = register_write && !counter_selected && !register_address[0];

  // CONTROL
  // A write of 1 to an armed injection keeps it armed, but never arms it again in the cycle
  // of its corrupted write, so one arming corrupts exactly one tag.
  always_ff @(posedge clk) begin
    if (reset) begin
      cache_enable <= 1'b1;
      parity_check_enable <= 1'b1;
      parity_inject_armed <= 1'b0;
    end else if (write_control) begin
      cache_enable <= register_write_data[0];
      parity_check_enable <= register_write_data[1];
      parity_inject_armed <= register_write_data[2] && !parity_inject_done;
    end else if (parity_inject_done) begin
      parity_inject_armed <= 1'b0;
    end
  end

  // ERROR COUNTERS
  // A write clears the count, and an error in the same cycle then counts as the first.
  for (genvar way = 0; way < 4; way++) begin : counter
    localparam logic [1:0] WAY = way;

    logic count_error;

    assign write_count[way] = register_write && counter_selected && register_address[1:0] == WAY;

    assign count_error = parity_error_valid && parity_error_way == WAY;

    always_ff @(posedge clk) begin
      if (reset)
        error_count[way] <= '0;
      else if (write_count[way])
        error_count[way] <= {15'd0, count_error};
      else if (count_error && error_count[way] != 16'hFFFF)
        error_count[way] <= error_count[way] + 16'd1;
    end
  end

  // READ
  assign control_value = {13'd0, parity_inject_armed, parity_check_enable, cache_enable};

  assign status_value = {13'd0, status_tlb_busy, status_miss_busy, status_walk_busy};

  assign register_read_data = counter_selected ? error_count[register_address[1:0]]
                            : register_address[0] ? status_value
                            : control_value;

endmodule
