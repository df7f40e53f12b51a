// Reset handshake that one half of the AHB bridge runs with the other half.
module iex_ahb_bridge_reset (
  input  logic clk,
  input  logic reset,            // this domain's own reset
  input  logic peer_request_in,  // other half's reset request
  input  logic peer_echo_in,     // other half's copy of our request
  output logic request,          // to the other half
  output logic echo,             // other half's request, synchronized
  output logic hold,             // synchronizer reset of the toggles
  output logic run,              // the half may act this cycle
  output logic clear             // clear the outgoing toggle
);

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    REQUEST,
    RELEASE
  } state_t;

  state_t state;
  state_t state_next;
  state_t state_after;
  logic echo_seen;

  // SYNCHRONIZERS
  // The echo must follow the other half's request without a gap, even through this domain's
  // own reset, or the other half could see a late second echo after it has left its hold.
  iex_sync u_peer_request_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (peer_request_in),
    .q     (echo)
  );

  iex_sync u_peer_echo_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (peer_echo_in),
    .q     (echo_seen)
  );

  // OWN REQUEST
  // A new request waits until the echo of the previous one has fallen, so that a stale echo
  // is never taken as the answer.
  always_comb begin
    state_next = state;
    case (state)
      SETTLE: if (!echo_seen) state_next = REQUEST;
      REQUEST: if (echo_seen && !reset) state_next = RELEASE;
      RELEASE: if (!echo_seen) state_next = IDLE;
      default: state_next = IDLE;
    endcase
  end

  // A reset restarts the handshake unless a request is already waiting or raised. The reset
  // branch comes last, so an unknown state at power-up takes it.
  always_comb begin
    if (!reset || state == SETTLE || state == REQUEST)
      state_after = state_next;
    else
      state_after = SETTLE;
  end

  always_ff @(posedge clk) begin
    state <= state_after;
    request <= state_after == REQUEST;
    hold <= reset || state_after != IDLE || echo;
  end

  // TOGGLE CONTROL
  assign run = !hold && !echo && !reset;

  assign clear = echo || (state == REQUEST && state_next == RELEASE);

endmodule
