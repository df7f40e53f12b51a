// Register file of 32 x 64 bits in four banks with two read ports each and four write ports.
module iex_regfile (
  input  logic        cluster_clk,
  input  logic        gate_force,
  input  logic        scan_en,

  // write ports: A0 W, A1 W, load result, complex return
  input  logic [3:0]  write_enable,
  input  logic [3:0]  write_present,   // the port holds a result, written or not
  input  logic [4:0]  write_rd [4],
  input  logic [63:0] write_data [4],

  // forwarding of the first three write ports to reads in the same cycle
  input  logic [2:0]  through_valid,

  // read port 2*bank+port reads register {read_address, bank}
  input  logic [2:0]  read_address [8],
  output logic [63:0] read_data [8]
);

  logic [63:0] storage [32];

  // WRITE
  // The scoreboard and the pairwise rule never let two ports hold results for one register in a
  // cycle, cancelled or not. The data therefore select on the ports' stored valid bits, and the
  // late cancel and translation checks reach only the clock gate enables.
  for (genvar number = 0; number < 32; number++) begin : gen_register
    logic        register_write;
    logic [63:0] register_data;
    logic        register_clk;

    always_comb begin
      register_write = 1'b0;
      register_data = '0;
      for (int port = 0; port < 4; port++) begin
        if (write_enable[port] && write_rd[port] == 5'(number)) begin
          register_write = 1'b1;
        end
        if (write_present[port] && write_rd[port] == 5'(number)) begin
          register_data = register_data | write_data[port];
        end
      end
    end

    iex_clock_gate register_gate (
      .clk         (cluster_clk),
      .enable      (register_write || gate_force),
      .test_enable (scan_en),
      .gated_clk   (register_clk)
    );

    logic [63:0] stored;

    always_ff @(posedge register_clk) begin
      stored <= register_data;
    end

    assign storage[number] = stored;
  end

  // READ
  // Complex returns need no forwarding: their consumers issue after the write.
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      logic [4:0] number;
      number = {read_address[port], 2'(port / 2)};
      read_data[port] = storage[number];
      for (int write = 0; write < 3; write++) begin
        if (through_valid[write] && write_rd[write] == number) begin
          read_data[port] = write_data[write];
        end
      end
    end
  end

endmodule
