// Ring pointer monitor and station start

module ring_monitor
  import oot_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          link_aligned,
  input  logic                          link_align_error,
  input  logic                          link_bad_word,
  input  logic [RING_ADDRESS_WIDTH-1:0] link_pointer_gray,
  input  logic [RING_ADDRESS_WIDTH-1:0] core_pointer,
  input  logic [1:0]                    core_phase,
  input  logic                          core_aligned,
  input  logic                          boundary,
  input  logic                          core_steady,
  input  logic                          masked,
  input  logic [8:0]                    start_window,
  output logic                          ready,
  output logic                          align_error,
  output logic                          bad_word,
  output logic                          fault
);

  logic                          aligned;
  logic [2:0]                    aligned_delay;
  logic [RING_ADDRESS_WIDTH-1:0] pointer_gray;
  logic [RING_ADDRESS_WIDTH-1:0] pointer_binary;
  logic [RING_ADDRESS_WIDTH-1:0] link_pointer;
  logic [RING_ADDRESS_WIDTH-1:0] distance;
  logic [RING_ADDRESS_WIDTH-1:0] word_distance;
  logic [1:0]                    word_phase;
  logic [RING_ADDRESS_WIDTH-1:0] reference_distance;
  logic [1:0]                    reference_phase;
  logic [RING_ADDRESS_WIDTH-1:0] word_drift;
  logic                          word_near;
  logic signed [5:0]             drift;
  logic                          stepping;
  logic                          fresh;
  logic                          moving;
  logic [2:0]                    quiet;
  logic                          stopped;
  logic                          judging;
  logic                          armed;
  logic                          steady;
  logic [8:0]                    run;

  // Synchronize the link status
  sync_2ff #(
    .WIDTH (3)
  ) u_status_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  ({link_bad_word, link_align_error, link_aligned}),
    .data_out ({bad_word, align_error, aligned})
  );

  // Synchronize the Gray word count
  sync_2ff #(
    .WIDTH (RING_ADDRESS_WIDTH)
  ) u_pointer_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (link_pointer_gray),
    .data_out (pointer_gray)
  );

  // Convert the count to binary
  always_comb begin
    pointer_binary[RING_ADDRESS_WIDTH-1] = pointer_gray[RING_ADDRESS_WIDTH-1];
    for (int bit_index = RING_ADDRESS_WIDTH - 2; bit_index >= 0; bit_index--) begin
      pointer_binary[bit_index] = pointer_binary[bit_index+1] ^ pointer_gray[bit_index];
    end
  end

  // Measure the write-to-read distance
  assign distance = link_pointer - core_pointer;

  // Take the core phase of the previous cycle, in which the registered distance was sampled
  assign word_phase = (core_phase == 2'd0) ? 2'(PHASES - 1) : core_phase - 1'b1;

  // Register the count and its distance, and mark a count that moved by one
  // The count takes two more stages than the status bits, so a link reset, which clears the
  // Gray count in one step, is seen as lost alignment before the disturbed count reaches the check.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_pointer <= '0;
      word_distance <= '0;
      stepping <= 1'b0;
      fresh <= 1'b0;
    end else begin
      link_pointer <= pointer_binary;
      word_distance <= distance;
      stepping <= pointer_binary == link_pointer + 1'b1;
      fresh <= stepping;
    end
  end

  // Hold off judging until the distance follows the status
  // After a core reset the status bits are valid two cycles before the position and three before the new-word
  // flag, so the alignment is taken again through three more flip-flops before a new word can set the reference.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_delay <= '0;
    end else begin
      aligned_delay <= {aligned_delay[1:0], aligned};
    end
  end

  // Judge the link word's position in core cycles against that of the first new word
  // The position is three times the word distance less the core phase. It falls by one every core cycle and rises
  // by three at every new word, so a steady link gives the same position on every new word whatever its phase, and
  // a drift moves it one cycle at a time. A new word lands at most four cycles early or late (less than one crossing
  // of drift, one cycle of synchronizer and one of rounding), and a link edge missed once lets the position fall six
  // below the reference before the late word arrives. Seven below is a link that stopped or moved by more than one
  // crossing. Only word drifts of -2 to 2 can stay within that window, so the sum is taken on a few bits.
  assign word_drift = word_distance - reference_distance;
  assign word_near = word_drift <= RING_ADDRESS_WIDTH'(2) || word_drift >= RING_ADDRESS_WIDTH'(-2);
  assign drift = 6'(signed'(word_drift[2:0])) * 6'sd3 - 6'(signed'({1'b0, word_phase})) + 6'(signed'({1'b0, reference_phase}));
  assign judging = aligned && aligned_delay[2] && core_aligned;
  assign steady = word_near && drift >= -6'sd6 && drift <= 6'sd4;

  // Count the cycles since the count last moved
  // A new word comes every three cycles, or two to four with the synchronizer, and one missed link edge leaves a
  // gap of up to eight. The count is taken here a stage ahead of the position, so a stop is found early.
  assign moving = pointer_binary != link_pointer;
  assign stopped = !moving && quiet == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= '0;
    end else if (moving) begin
      quiet <= '0;
    end else if (quiet != 3'd7) begin
      quiet <= quiet + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      reference_distance <= '0;
      reference_phase <= '0;
      fault <= 1'b0;
    end else if (!aligned) begin
      armed <= 1'b0;
      fault <= 1'b0;
    end else if (judging) begin
      if (!armed) begin
        armed <= fresh;
        reference_distance <= word_distance;
        reference_phase <= word_phase;
      end
      if ((armed && !steady) || stopped) begin
        fault <= 1'b1;
      end
    end
  end

  // Count good crossing boundaries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= '0;
      ready <= 1'b0;
    end else if (boundary) begin
      if (core_steady && aligned && !align_error && !fault && !masked) begin
        run <= (run == '1) ? run : run + 1'b1;
        ready <= run >= start_window;
      end else begin
        run <= '0;
        ready <= 1'b0;
      end
    end
  end

endmodule
