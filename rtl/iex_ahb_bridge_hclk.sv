// AHB clock half of the bridge that carries register accesses to the core domain.
module iex_ahb_bridge_hclk (
  input  logic        hclk,
  input  logic        hresetn,

  // ACCESSES FROM THE SLAVE
  input  logic        launch,
  input  logic        launch_write,
  input  logic [2:0]  launch_address,      // word offset
  input  logic [2:0]  launch_write_data,
  output logic        ready,               // an access may be launched
  output logic        core_in_reset,
  output logic        done,                // the access launched last has been acknowledged
  output logic [15:0] read_data,

  // TO THE CORE HALF
  output logic        request_toggle,
  output logic        request_write,
  output logic [2:0]  request_address,
  output logic [2:0]  request_write_data,
  output logic        reset_request,
  output logic        reset_echo,

  // FROM THE CORE HALF
  input  logic        acknowledge_toggle,
  input  logic [15:0] core_read_data,
  input  logic        core_reset_request,
  input  logic        core_reset_echo
);

  logic hold;
  logic run;
  logic clear;
  logic acknowledge_seen;
  logic pending;

  // RESET HANDSHAKE
  iex_ahb_bridge_reset u_handshake (
    .clk             (hclk),
    .reset           (!hresetn),
    .peer_request_in (core_reset_request),
    .peer_echo_in    (core_reset_echo),
    .request         (reset_request),
    .echo            (reset_echo),
    .hold            (hold),
    .run             (run),
    .clear           (clear)
  );

  assign ready = run;

  assign core_in_reset = reset_echo;

  // REQUEST
  always_ff @(posedge hclk) begin
    if (clear)
      request_toggle <= 1'b0;
    else if (launch)
      request_toggle <= !request_toggle;
  end

  // The core half reads these only while the toggles differ, so they are held until then.
  always_ff @(posedge hclk) begin
    if (launch) begin
      request_write <= launch_write;
      request_address <= launch_address;
      request_write_data <= launch_write_data;
    end
  end

  // ACKNOWLEDGE
  iex_sync u_acknowledge_sync (
    .clk   (hclk),
    .reset (hold),
    .d     (acknowledge_toggle),
    .q     (acknowledge_seen)
  );

  always_ff @(posedge hclk) begin
    if (clear)
      pending <= 1'b0;
    else if (launch)
      pending <= 1'b1;
    else if (done)
      pending <= 1'b0;
  end

  assign done = run && pending && acknowledge_seen == request_toggle;

  always_ff @(posedge hclk) begin
    if (!hresetn)
      read_data <= '0;
    else if (done)
      read_data <= core_read_data;
  end

endmodule
