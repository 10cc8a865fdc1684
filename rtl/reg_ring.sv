// Register ring segment with the decoder's thresholds and counters. The ring
// side holds the 96-bit shift segment, the held thresholds and a copy of the
// counters, and the core side holds the active thresholds and the counters
// themselves. Each direction crosses as a request toggle through a two-flop
// synchronizer with its word held still behind it. The counter copy is also
// acknowledged, so the core never changes its held word while the ring may be
// taking it.
module reg_ring (
  input  logic        clk_core,
  input  logic        scan_en,
  input  logic        core_rst,
  input  logic        ring_rst_c,
  input  logic        clk_ring,
  input  logic        ring_rst,
  input  logic        core_rst_r,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,
  output logic        ring_out,
  input  logic        cw_status_valid,
  input  logic [11:0] cw_status,
  input  logic [2:0]  cw_fixed_count,
  input  logic        sync_loss,
  input  logic        sfc_mismatch,
  output logic [1:0]  thr_erase,
  output logic [3:0]  thr_enter,
  output logic [3:0]  thr_miss,
  output logic [5:0]  thr_uncorr
);

  // Thresholds {uncorr_limit 8, miss_limit 2, enter_count 2, erase_threshold 1}
  localparam logic [15:0] THRESHOLD_DEFAULTS = {6'd8, 4'd2, 4'd2, 2'd1};

  // Crossing words and toggles
  logic [15:0] held_thresholds;
  logic        threshold_toggle;
  logic [79:0] count_hold;
  logic        count_request;
  logic        count_seen;

  // Ring domain
  logic [95:0] segment;
  logic [79:0] count_copy;
  logic        count_request_ring;
  logic [2:0]  ring_rst_after;

  sync_cell u_count_request_sync (
    .clk (clk_ring),
    .d   (count_request),
    .q   (count_request_ring)
  );

  // Segment and held thresholds
  // A capture with an update at the same edge loads the segment's own
  // threshold field, which is what the held thresholds become at that edge.
  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      segment <= {80'd0, THRESHOLD_DEFAULTS};
      held_thresholds <= THRESHOLD_DEFAULTS;
    end else begin
      if (ring_update) begin
        held_thresholds <= segment[15:0];
      end
      if (ring_capture) begin
        segment <= {count_copy, ring_update ? segment[15:0] : held_thresholds};
      end else if (ring_shift) begin
        segment <= {ring_in, segment[95:1]};
      end
    end
  end

  assign ring_out = segment[0];

  // Threshold request toggle
  always_ff @(posedge clk_ring) begin
    if (ring_rst && core_rst_r) begin
      threshold_toggle <= 1'b0;
    end else if (!ring_rst && ring_update) begin
      threshold_toggle <= ~threshold_toggle;
    end
  end

  // Counter copy; count_seen is also the acknowledge toggle
  // During its own reset the ring marks every request as seen, so a request
  // met by the reset is acknowledged without a copy and none appears later.
  // It goes on marking for three edges after the reset, since the core may
  // reset its toggle until it hears that the reset has ended. The core sends
  // no request until it hears that the first of those edges has passed.
  always_ff @(posedge clk_ring) begin
    ring_rst_after <= {ring_rst_after[1:0], ring_rst};
  end

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      count_copy <= '0;
      count_seen <= count_request_ring;
    end else if (ring_rst_after != 3'b000) begin
      count_seen <= count_request_ring;
    end else if (count_request_ring != count_seen) begin
      count_copy <= count_hold;
      count_seen <= count_request_ring;
    end
  end

  // Core domain
  logic        threshold_request_core;
  logic        threshold_seen;
  logic [15:0] active_thresholds;
  logic [1:0]  ring_rst_c_after;

  sync_cell u_threshold_sync (
    .clk (clk_core),
    .d   (threshold_toggle),
    .q   (threshold_request_core)
  );

  // Active thresholds
  // A core reset leaves this register alone, so the core keeps the held
  // thresholds through it and takes any update that arrives meanwhile. The
  // units sample the outputs at their own codeword starts. The toggle may
  // reset at the ring reset's last edge, so the core goes on taking it as
  // seen for two cycles after it hears that the reset has ended.
  always_ff @(posedge clk_core) begin
    ring_rst_c_after <= {ring_rst_c_after[0], ring_rst_c};
  end

  always_ff @(posedge clk_core) begin
    if (ring_rst_c) begin
      active_thresholds <= THRESHOLD_DEFAULTS;
      threshold_seen <= threshold_request_core;
    end else if (ring_rst_c_after != 2'b00) begin
      threshold_seen <= threshold_request_core;
    end else if (threshold_request_core != threshold_seen) begin
      active_thresholds <= held_thresholds;
      threshold_seen <= threshold_request_core;
    end
  end

  assign thr_erase = active_thresholds[1:0];
  assign thr_enter = active_thresholds[5:2];
  assign thr_miss = active_thresholds[9:6];
  assign thr_uncorr = active_thresholds[15:10];

  // Counters
  // sync_losses and sfc_mismatches stop at 255, and the codeword,
  // uncorrectable and byte counts wrap. The byte count adds in its low byte
  // and carries into the high part one cycle later, to keep the 24-bit add
  // off the core clock's critical paths.
  logic [23:0] codewords;
  logic [15:0] uncorrectable;
  logic [7:0]  corrected_low;
  logic        corrected_carry;
  logic [15:0] corrected_high;
  logic [7:0]  sync_losses;
  logic [7:0]  sfc_mismatches;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      codewords <= '0;
      uncorrectable <= '0;
      corrected_low <= '0;
      corrected_carry <= 1'b0;
      corrected_high <= '0;
      sync_losses <= '0;
      sfc_mismatches <= '0;
    end else begin
      if (cw_status_valid) begin
        codewords <= codewords + 24'd1;
      end
      if (cw_status_valid && cw_status[11]) begin
        uncorrectable <= uncorrectable + 16'd1;
      end
      {corrected_carry, corrected_low} <= 9'(corrected_low) + 9'(cw_fixed_count);
      corrected_high <= corrected_high + 16'(corrected_carry);
      if (sync_loss && sync_losses != 8'd255) begin
        sync_losses <= sync_losses + 8'd1;
      end
      if (sfc_mismatch && sfc_mismatches != 8'd255) begin
        sfc_mismatches <= sfc_mismatches + 8'd1;
      end
    end
  end

  // Counter copy request
  // A copy is due one cycle after a codeword status or a delineation event,
  // when the counters include it, and after either reset. It waits while the
  // previous copy is unacknowledged, the ring is in reset or a byte-count
  // carry is on its way.
  logic count_ack_core;
  logic count_event;
  logic count_dirty;
  logic count_due;
  logic count_take;
  logic ring_marking_c;

  sync_cell u_count_ack_sync (
    .clk (clk_core),
    .d   (count_seen),
    .q   (count_ack_core)
  );

  sync_cell u_ring_marking_sync (
    .clk (clk_core),
    .d   (ring_rst_after[0]),
    .q   (ring_marking_c)
  );

  assign count_due = count_dirty | count_event;
  assign count_take = ~core_rst & ~ring_rst_c & ~ring_marking_c & ~corrected_carry & count_due &
      (count_ack_core == count_request);

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      count_event <= 1'b0;
      count_dirty <= 1'b1;
    end else begin
      count_event <= cw_status_valid | sync_loss | sfc_mismatch;
      count_dirty <= (count_due & ~count_take) | ring_rst_c | ring_marking_c;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst && ring_rst_c) begin
      count_request <= 1'b0;
    end else if (count_take) begin
      count_request <= ~count_request;
    end
  end

  // The held word loads once a copy, so it has a clock gate. It has no reset.
  logic count_hold_clk;

  clock_gate u_count_hold_gate (
    .clk         (clk_core),
    .enable      (count_take),
    .test_enable (scan_en),
    .gated_clk   (count_hold_clk)
  );

  always_ff @(posedge count_hold_clk) begin
    count_hold <= {sfc_mismatches, sync_losses, corrected_high, corrected_low, uncorrectable, codewords};
  end

endmodule
