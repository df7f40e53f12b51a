// Core clock half of the bridge that performs register accesses from the AHB domain.
module iex_ahb_bridge_core (
  input  logic        clk,
  input  logic        reset,

  // FROM THE AHB HALF
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [2:0]  request_address,
  input  logic [2:0]  request_write_data,
  input  logic        hclk_reset_request,
  input  logic        hclk_reset_echo,

  // TO THE AHB HALF
  output logic        acknowledge_toggle,
  output logic [15:0] read_data,
  output logic        reset_request,
  output logic        reset_echo,

  // REGISTER ACCESS
  output logic        register_write,
  output logic [2:0]  register_address,    // word offset
  output logic [2:0]  register_write_data,
  input  logic [15:0] register_read_data
);

  logic hold;
  logic run;
  logic clear;
  logic request_seen;
  logic access;

  // RESET HANDSHAKE
  iex_ahb_bridge_reset u_handshake (
    .clk             (clk),
    .reset           (reset),
    .peer_request_in (hclk_reset_request),
    .peer_echo_in    (hclk_reset_echo),
    .request         (reset_request),
    .echo            (reset_echo),
    .hold            (hold),
    .run             (run),
    .clear           (clear)
  );

  // REQUEST
  iex_sync u_request_sync (
    .clk   (clk),
    .reset (hold),
    .d     (request_toggle),
    .q     (request_seen)
  );

  assign access = run && request_seen != acknowledge_toggle;

  // REGISTER ACCESS
  assign register_write = access && request_write;

  assign register_address = request_address;

  assign register_write_data = request_write_data;

  // ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (clear)
      acknowledge_toggle <= 1'b0;
    else if (access)
      acknowledge_toggle <= !acknowledge_toggle;
  end

  always_ff @(posedge clk) begin
    if (access)
      read_data <= register_read_data;
  end

endmodule
