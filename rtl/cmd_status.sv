// Status bits, event counters and clear pulses in the core clock domain.
// Every register here is read over the bus, so each takes the core's fully synchronous reset.
// A clear arrives from the register file as a toggle with a bit mask. The first core edge that
// sees the toggle change loads the mask into clear_pulse, which is then high for exactly one cycle.
module cmd_status (
  input  logic             clk,
  input  logic             reset_sync_n,

  input  logic             sequencer_init_done,
  input  logic             normalizer_init_done,
  input  logic [4:0]       exponent,
  input  logic [15:0]      outputs_done,
  input  logic [15:0]      passes_done,
  input  logic [5:0]       mode_valid0,
  input  logic [5:0]       mode_valid1,
  input  logic             status_reserved,
  input  logic             event_abandoned,
  input  logic             event_dropped,
  input  logic             event_duplicate,
  input  logic             event_mismatch,
  input  logic             event_wrapped,
  input  logic             event_rejected,
  input  logic             event_saturated,

  input  logic             clear_toggle,
  input  logic [9:0]       clear_mask,

  output logic             core_ready,
  output logic [5:0]       mode_valid,
  output logic             reserved_flag,
  output logic [4:0]       exponent_value,
  output logic [8:0][31:0] counters,
  output logic             clear_reserved
);

  logic [15:0] outputs_seen;
  logic [15:0] passes_seen;
  logic        clear_seen;
  logic [9:0]  clear_pulse;
  logic [8:0]  events;

  // Status bits
  // The newest pass is passes_done - 1, so an odd count points at half 0.
  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      core_ready <= 1'b0;
      mode_valid <= '0;
      reserved_flag <= 1'b0;
      exponent_value <= '0;
    end else begin
      core_ready <= sequencer_init_done && normalizer_init_done;
      mode_valid <= passes_done[0] ? mode_valid0 : mode_valid1;
      reserved_flag <= status_reserved;
      exponent_value <= exponent;
    end
  end

  // Frame and pass events from the done counters
  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      outputs_seen <= '0;
      passes_seen <= '0;
    end else begin
      outputs_seen <= outputs_done;
      passes_seen <= passes_done;
    end
  end

  assign events[0] = outputs_done != outputs_seen;
  assign events[1] = event_abandoned;
  assign events[2] = event_dropped;
  assign events[3] = event_duplicate;
  assign events[4] = event_mismatch;
  assign events[5] = event_wrapped;
  assign events[6] = event_rejected;
  assign events[7] = event_saturated;
  assign events[8] = passes_done != passes_seen;

  // Clear toggle to pulse
  // clear_seen needs no reset because it only follows the toggle. A toggle that changed
  // during a core reset is then absorbed without a pulse.
  always_ff @(posedge clk) begin
    clear_seen <= clear_toggle;
  end

  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      clear_pulse <= '0;
    end else if (clear_toggle != clear_seen) begin
      clear_pulse <= clear_mask;
    end else begin
      clear_pulse <= '0;
    end
  end

  assign clear_reserved = clear_pulse[9];

  // Saturating counters
  // A clear meeting an event leaves 1, so the event is not lost.
  for (genvar n = 0; n < 9; n++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!reset_sync_n) begin
        counters[n] <= '0;
      end else if (clear_pulse[n]) begin
        counters[n] <= {31'd0, events[n]};
      end else if (events[n] && counters[n] != '1) begin
        counters[n] <= counters[n] + 32'd1;
      end
    end
  end

endmodule
