// Power sequencer for the switched tiles, on clk_pm.
// Powering down, it asks the core side for isolation, then for the switched
// reset, and raises pm_off_ack once both are acknowledged; its reset starts
// it in the second step. Powering up takes the two steps back in reverse
// order and then drops pm_off_ack. The state bits are the requests and
// pm_off_ack themselves, so every crossing starts at a flop.
module pfe_power_seq (
  input  logic clk,
  input  logic rst,
  input  logic pm_off_req,
  input  logic pm_pgood,
  input  logic iso_ack,
  input  logic reset_ack,
  output logic iso_request,
  output logic reset_request,
  output logic pm_off_ack
);

  // Encoded as {pm_off_ack, reset_request, iso_request}
  typedef enum logic [2:0] {
    ON              = 3'b000,
    ISOLATING       = 3'b001,
    RESETTING       = 3'b011,
    OFF             = 3'b111,
    RELEASING_RESET = 3'b101,
    RELEASING_ISO   = 3'b100
  } state_t;

  state_t state;
  state_t state_next;
  logic   off_req_synced;
  logic   pgood_synced;
  logic   iso_ack_synced;
  logic   reset_ack_synced;

  // Board and core-side inputs
  pfe_sync u_off_req_sync (
    .clk (clk),
    .d   (pm_off_req),
    .q   (off_req_synced)
  );

  pfe_sync u_pgood_sync (
    .clk (clk),
    .d   (pm_pgood),
    .q   (pgood_synced)
  );

  pfe_sync u_iso_ack_sync (
    .clk (clk),
    .d   (iso_ack),
    .q   (iso_ack_synced)
  );

  pfe_sync u_reset_ack_sync (
    .clk (clk),
    .d   (reset_ack),
    .q   (reset_ack_synced)
  );

  // Sequence
  always_comb begin
    state_next = state;
    case (state)
      ON: begin
        if (off_req_synced || !pgood_synced) begin
          state_next = ISOLATING;
        end
      end
      ISOLATING: begin
        if (iso_ack_synced) begin
          state_next = RESETTING;
        end
      end
      RESETTING: begin
        if (reset_ack_synced) begin
          state_next = OFF;
        end
      end
      OFF: begin
        if (!off_req_synced && pgood_synced) begin
          state_next = RELEASING_RESET;
        end
      end
      RELEASING_RESET: begin
        if (!reset_ack_synced) begin
          state_next = RELEASING_ISO;
        end
      end
      RELEASING_ISO: begin
        if (!iso_ack_synced) begin
          state_next = ON;
        end
      end
      default: begin
        state_next = OFF;
      end
    endcase
  end

  // In reset the sequencer asks for isolation and the switched reset, as in
  // the second step of a power-down, and enters Off only once the core side
  // reports the switched reset, which it applies behind both clamps. The
  // report is trusted only from the second reset edge on, when the requests
  // have stood for a clk_pm cycle, so a report left from before the reset
  // cannot raise pm_off_ack ahead of the clamps. Once in Off it stays there,
  // even if a report from before the reset falls after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= (state[1] && (state[2] || reset_ack_synced)) ? OFF : RESETTING;
    end else begin
      state <= state_next;
    end
  end

  assign {pm_off_ack, reset_request, iso_request} = state;

  // Handshake order: the switched reset is requested only once isolation is
  // acknowledged, and isolation is released only once the reset release is.
  // Case equality keeps the unknown state before reset from firing them.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(state_next[1] === 1'b1 && state[1] === 1'b0) || iso_ack_synced);
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(state_next[0] === 1'b0 && state[0] === 1'b1) || !reset_ack_synced);

endmodule
