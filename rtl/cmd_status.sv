// Status bits, event counters and clear pulses in the core clock domain.
// The registers that the bus reads take the core's clocked reset and change only on clock edges.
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
  logic [8:0]  events;
  logic [21:0] unit_inputs;
  logic [21:0] unit_inputs_first;
  logic [21:0] unit_inputs_second;
  logic        ready_staged;
  logic [4:0]  exponent_staged;
  logic [5:0]  mode_valid_staged;
  logic        reserved_staged;
  logic [8:0]  events_staged;
  logic        clear_seen;
  logic [9:0]  clear_pulse;
  logic [8:0]  clear_counters_first;
  logic [8:0]  clear_counters;

  // Frame and pass events from the done counters
  always_ff @(posedge clk) begin
    outputs_seen <= outputs_done;
    passes_seen <= passes_done;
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

  // Input stages
  // The core reset clears the units' registers between clock edges, so every input here can
  // change inside the capture window of an edge. Two registers without reset stand between the
  // units and the registers that the bus reads, because the clocked reset is certain only from
  // the second edge after the assertion on. The newest pass is passes_done - 1, so an odd count
  // points at half 0.
  assign unit_inputs = {
    sequencer_init_done && normalizer_init_done,
    exponent,
    passes_done[0] ? mode_valid0 : mode_valid1,
    status_reserved,
    events
  };

  always_ff @(posedge clk) begin
    unit_inputs_first <= unit_inputs;
    unit_inputs_second <= unit_inputs_first;
  end

  assign {ready_staged, exponent_staged, mode_valid_staged, reserved_staged, events_staged} = unit_inputs_second;

  // Status bits
  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      core_ready <= 1'b0;
      mode_valid <= '0;
      reserved_flag <= 1'b0;
      exponent_value <= '0;
    end else begin
      core_ready <= ready_staged;
      mode_valid <= mode_valid_staged;
      reserved_flag <= reserved_staged;
      exponent_value <= exponent_staged;
    end
  end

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

  // The tone-gap flag in ingest takes its clear at once, and the counters two cycles later, as
  // they take their events through the input stages.
  assign clear_reserved = clear_pulse[9];

  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      clear_counters_first <= '0;
      clear_counters <= '0;
    end else begin
      clear_counters_first <= clear_pulse[8:0];
      clear_counters <= clear_counters_first;
    end
  end

  // Saturating counters
  // A clear meeting an event leaves 1, so the event is not lost.
  for (genvar n = 0; n < 9; n++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!reset_sync_n) begin
        counters[n] <= '0;
      end else if (clear_counters[n]) begin
        counters[n] <= {31'd0, events_staged[n]};
      end else if (events_staged[n] && counters[n] != '1) begin
        counters[n] <= counters[n] + 32'd1;
      end
    end
  end

endmodule
