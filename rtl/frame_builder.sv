// Output frame builder

module frame_builder
  import oot_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic [1:0]                                  phase,
  input  logic [CROSSING_WIDTH-1:0]                   crossing,
  input  logic                                        aligned,
  input  logic                                        align_load,
  input  logic                                        settings_load,
  input  logic                                        crossing_end,

  input  logic [RING_LATENCY_WIDTH-1:0]               ring_latency,
  input  logic [FRAME_LATENCY_WIDTH-1:0]              frame_latency,
  input  logic [FRAME_LATENCY_WIDTH-1:0]              committed_frame_latency,
  input  logic [HYPOTHESES*STATIONS*DELAY_WIDTH-1:0]  delay,

  output logic [BUFFER_ADDRESS_WIDTH-1:0]             read_address,
  input  logic [SLOT_CANDIDATES*CANDIDATE_WIDTH-1:0]  read_data,
  input  logic                                        overflow,
  input  logic                                        slot_fault,

  output logic [FRAME_WIDTH-1:0]                      frame_data,
  output logic                                        frame_start,
  output logic                                        frames_ready,
  output logic                                        latency_error,
  output logic                                        station_fault
);

  localparam int DELAYS = HYPOTHESES * STATIONS;
  localparam int LAG_WIDTH = DELAY_WIDTH - FINE_WIDTH;
  localparam int HOLD_WIDTH = FRAME_LATENCY_WIDTH + 1;

  logic [CROSSING_WIDTH:0]   offset_difference;
  logic [CROSSING_WIDTH-1:0] frame_crossing;
  logic [FRAME_LATENCY_WIDTH-1:0] event_latency;
  logic [HOLD_WIDTH-1:0]     hold_left;
  logic [HOLD_WIDTH-1:0]     hold_event;
  logic [HOLD_WIDTH-1:0]     hold;
  logic [LAG_WIDTH-1:0]      largest_lag;
  logic [LAG_WIDTH-1:0]      lag_search;
  logic                      latency_wrong;
  logic                      not_ready;
  logic                      slot_arrived;

  // Number the frame's crossing, X = crossing - frame latency within the orbit
  assign offset_difference = {1'b0, crossing} - (CROSSING_WIDTH+1)'(frame_latency);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_crossing <= '0;
    end else if (offset_difference[CROSSING_WIDTH]) begin
      frame_crossing <= offset_difference[CROSSING_WIDTH-1:0] + CROSSING_WIDTH'(ORBIT_LENGTH);
    end else begin
      frame_crossing <= offset_difference[CROSSING_WIDTH-1:0];
    end
  end

  // Address the next crossing's slot, read in its phase 0
  assign read_address = (frame_crossing == CROSSING_WIDTH'(ORBIT_LAST))
                        ? '0
                        : frame_crossing[BUFFER_ADDRESS_WIDTH-1:0] + 1'b1;

  // Count down the crossings still sent not ready. An alignment or a load asks for the frame
  // latency in force from that crossing plus two, and never shortens a wait already running.
  assign event_latency = settings_load ? committed_frame_latency : frame_latency;
  assign hold_left = (hold != '0) ? hold - 1'b1 : '0;
  assign hold_event = {1'b0, event_latency} + HOLD_WIDTH'(2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
    end else if (align_load || settings_load) begin
      hold <= (hold_event > hold_left) ? hold_event : hold_left;
    end else if (crossing_end) begin
      hold <= hold_left;
    end
  end

  // Find the largest whole-crossing lag of the twelve delays, one bit at a time from the top
  always_comb begin
    lag_search = '0;
    for (int bit_index = LAG_WIDTH - 1; bit_index >= 0; bit_index--) begin
      logic found;
      found = 1'b0;
      for (int d = 0; d < DELAYS; d++) begin
        logic [LAG_WIDTH-1:0] lag;
        lag = delay[DELAY_WIDTH*d + FINE_WIDTH +: LAG_WIDTH];
        if (lag[bit_index] && ((lag >> (bit_index + 1)) == (lag_search >> (bit_index + 1)))) begin
          found = 1'b1;
        end
      end
      lag_search[bit_index] = found;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      largest_lag <= '0;
    end else begin
      largest_lag <= lag_search;
    end
  end

  // Check both latencies against their bounds
  assign latency_wrong = ({1'b0, ring_latency} < ({5'b00000, largest_lag} + 9'd4))
                      || ({1'b0, frame_latency} < ({1'b0, ring_latency} + 9'd7))
                      || ({1'b0, frame_latency} > ({1'b0, ring_latency} + 9'd240));

  // Judge readiness in phase 0, ahead of the slot data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      not_ready <= 1'b1;
      latency_error <= 1'b0;
    end else begin
      if (phase == 2'd0) begin
        not_ready <= !aligned || latency_wrong || (hold != '0);
      end
      latency_error <= latency_wrong;
    end
  end

  // Follow the slot read of phase 0 to the cycle that returns its data
  // A marker in a phase-0 cycle makes the next cycle phase 0 again, so this cycle is not always phase 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_arrived <= 1'b0;
    end else begin
      slot_arrived <= (phase == 2'd0);
    end
  end

  // Send the frame from the end of that cycle until the next one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_data <= '0;
      frame_start <= 1'b0;
      frames_ready <= 1'b0;
      station_fault <= 1'b0;
    end else begin
      frame_start <= slot_arrived;
      if (slot_arrived) begin
        frame_data <= {not_ready ? 2'b10 : 2'b01,
                       frame_crossing,
                       read_data & {(SLOT_CANDIDATES*CANDIDATE_WIDTH){!not_ready}},
                       latency_wrong,
                       slot_fault && !not_ready,
                       not_ready,
                       overflow && !not_ready};
        frames_ready <= !not_ready;
        station_fault <= slot_fault && !not_ready;
      end
    end
  end

endmodule
