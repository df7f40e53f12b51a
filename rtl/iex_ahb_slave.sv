// AHB-Lite slave for the configuration and counter registers.
module iex_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // BRIDGE
  output logic        launch,
  output logic        launch_write,
  output logic [2:0]  launch_address,      // word offset
  output logic [2:0]  launch_write_data,
  input  logic        ready,
  input  logic        core_in_reset,
  input  logic        done,
  input  logic [15:0] read_data
);

  typedef enum logic [1:0] {
    IDLE,
    START,
    WAIT,
    ERROR
  } state_t;

  state_t state;
  state_t state_next;
  logic transfer;
  logic mapped;
  logic legal;
  logic write;
  logic [2:0] address;

  // ADDRESS PHASE
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];

  // CTRL, STATUS and PERR_WAY0..3
  assign mapped = ahb_haddr[7:3] == 5'b00000 || ahb_haddr[7:4] == 4'b0001;

  assign legal = mapped && ahb_haddr[1:0] == 2'b00 && ahb_hsize == 3'b010;

  always_ff @(posedge hclk) begin
    if (transfer) begin
      write <= ahb_hwrite;
      address <= ahb_haddr[4:2];
    end
  end

  // DATA PHASE
  // A read is launched in its address phase. A write waits for its data, and any access waits
  // while the bridge recovers from an AHB reset. A core reset ends the wait with ERROR.
  always_comb begin
    state_next = state;
    launch = 1'b0;
    case (state)
      IDLE: begin
        if (transfer) begin
          if (!legal) begin
            state_next = ERROR;
          end else if (!ahb_hwrite && ready) begin
            state_next = WAIT;
            launch = 1'b1;
          end else begin
            state_next = START;
          end
        end
      end
      START: begin
        if (core_in_reset) begin
          state_next = ERROR;
        end else if (ready) begin
          state_next = WAIT;
          launch = 1'b1;
        end
      end
      WAIT: begin
        if (done)
          state_next = IDLE;
        else if (!ready)
          state_next = ERROR;
      end
      default: state_next = IDLE;
    endcase
  end

  assign launch_write = state == START && write;

  // The word offsets that pass the decode differ only in bits 4:2, and only CTRL bits 2:0 can
  // be written, so only these bits cross.
  assign launch_address = state == START ? address : ahb_haddr[4:2];

  assign launch_write_data = ahb_hwdata[2:0];

  // RESPONSE
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      state <= state_next;
      ahb_hreadyout <= state_next == IDLE;
      ahb_hresp <= state_next == ERROR || state == ERROR;
    end
  end

  // no register is wider than 16 bits
  assign ahb_hrdata = {16'd0, read_data};

endmodule
