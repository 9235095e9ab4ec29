// Subsector partition

module oot_subsector
  import oot_pkg::*;
(
  input  logic                                        clk_core,
  input  logic                                        clk_link,
  input  logic                                        rst_core_n,
  input  logic                                        rst_link_n,
  input  logic                                        scan_en,
  input  logic                                        scan_mode,
  input  logic [7:0]                                  scan_in,
  output logic [7:0]                                  scan_out,
  input  logic [STATIONS*WORD_WIDTH-1:0]              link_data,
  input  logic [STATIONS-1:0]                         link_valid,
  input  logic [STATIONS-1:0]                         link_bc0,
  input  logic                                        bc0,
  input  logic [STATIONS-1:0]                         cfg_mask,
  input  logic [HYPOTHESES*STATIONS*DELAY_WIDTH-1:0]  cfg_delay,
  input  logic [RING_LATENCY_WIDTH-1:0]               cfg_ring_latency,
  input  logic [STRIP_WINDOW_WIDTH-1:0]               cfg_strip_window,
  input  logic [TIME_WINDOW_WIDTH-1:0]                cfg_time_window,
  output logic [HYPOTHESIS_WIDTH-1:0]                 cand_hypothesis,
  output logic [FIT_CANDIDATES-1:0]                   cand_valid,
  output logic [STRIP_WIDTH*FIT_CANDIDATES-1:0]       cand_strip,
  output logic [SLOPE_WIDTH*FIT_CANDIDATES-1:0]       cand_slope,
  output logic [INTERCEPT_WIDTH*FIT_CANDIDATES-1:0]   cand_intercept,
  output logic [QUALITY_WIDTH*FIT_CANDIDATES-1:0]     cand_quality,
  output logic [STATIONS-1:0]                         stat_ready,
  output logic [STATIONS-1:0]                         stat_align_error,
  output logic [STATIONS-1:0]                         stat_ring_error,
  output logic [STATIONS-1:0]                         stat_bad_word
);

  localparam int HYPOTHESIS_STAGES = 8;

  logic                                        bc0_q;
  logic [STATIONS-1:0]                         mask_q;
  logic [HYPOTHESES*STATIONS*DELAY_WIDTH-1:0]  delay_q;
  logic [RING_LATENCY_WIDTH-1:0]               ring_latency_q;
  logic [STRIP_WINDOW_WIDTH-1:0]               strip_window_q;
  logic [TIME_WINDOW_WIDTH-1:0]                time_window_q;

  logic [1:0]                                  lead_phase;
  logic [CROSSING_WIDTH-1:0]                   lead_crossing;
  logic                                        aligned;
  logic                                        boundary;
  logic                                        realign;
  logic                                        core_steady;
  logic [CROSSING_WIDTH-1:0]                   address_crossing;
  logic [HYPOTHESIS_WIDTH-1:0]                 address_hypothesis;
  logic [1:0]                                  free_phase;
  logic [RING_ADDRESS_WIDTH-1:0]               free_crossing;

  logic [STATIONS-1:0]                         mask_active;
  logic [STATIONS-1:0]                         mask_previous;
  logic [STATIONS-1:0]                         mask_link;
  logic [STRIP_WINDOW_WIDTH-1:0]               strip_window_active;
  logic [STRIP_WINDOW_WIDTH-1:0]               strip_window_previous;
  logic [TIME_WINDOW_WIDTH-1:0]                time_window_active;
  logic [TIME_WINDOW_WIDTH-1:0]                time_window_previous;
  logic [2:0][FINE_WIDTH-1:0]                  best_of_four;
  logic [2:0][FINE_WIDTH-1:0]                  lag_of_four;
  logic [FINE_WIDTH-1:0]                       largest_lag;
  logic [8:0]                                  start_window;

  logic [STATIONS-1:0]                         clk_link_lane;
  logic [STATIONS-1:0]                         clk_core_lane;
  logic [STATIONS-1:0]                         write_enable;
  logic [STATIONS-1:0][RING_ADDRESS_WIDTH-1:0] write_address;
  logic [STATIONS-1:0][WORD_WIDTH-1:0]         write_data;
  logic [STATIONS-1:0][RING_ADDRESS_WIDTH-1:0] read_address;
  logic [STATIONS-1:0][WORD_WIDTH-1:0]         read_data;
  logic [STATIONS-1:0]                         link_aligned;
  logic [STATIONS-1:0]                         link_align_error;
  logic [STATIONS-1:0]                         link_bad_word;
  logic [STATIONS-1:0][RING_ADDRESS_WIDTH-1:0] link_pointer_gray;
  logic [STATIONS-1:0]                         ready;
  logic [STATIONS-1:0]                         ready_previous;
  logic [STATIONS-1:0]                         align_error;
  logic [STATIONS-1:0]                         bad_word;
  logic [STATIONS-1:0]                         ring_fault;

  logic [STATIONS-1:0][SLOTS-1:0]                        slot_valid;
  logic [STATIONS-1:0][SLOTS-1:0][STRIP_WIDTH-1:0]       slot_strip;
  logic [STATIONS-1:0][SLOTS-1:0][TIME_WIDTH-1:0]        slot_time;
  logic [FIT_CANDIDATES-1:0]                             road_valid;
  logic [FIT_CANDIDATES-1:0][STRIP_WIDTH-1:0]            road_strip;
  logic [FIT_CANDIDATES-1:0][STATIONS-1:0]               road_present;
  logic [FIT_CANDIDATES-1:0][STATIONS-1:0][TIME_WIDTH-1:0] road_time;
  logic [FIT_CANDIDATES-1:0]                             fit_valid;
  logic [FIT_CANDIDATES-1:0][STRIP_WIDTH-1:0]            fit_strip;
  logic [FIT_CANDIDATES-1:0][SLOPE_WIDTH-1:0]            fit_slope;
  logic [FIT_CANDIDATES-1:0][INTERCEPT_WIDTH-1:0]        fit_intercept;
  logic [FIT_CANDIDATES-1:0][QUALITY_WIDTH-1:0]          fit_quality;
  logic [HYPOTHESIS_WIDTH-1:0]                           hypothesis_stage [HYPOTHESIS_STAGES];

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Register the marker and the settings at the ports
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bc0_q <= 1'b0;
      mask_q <= '0;
      delay_q <= '0;
      ring_latency_q <= '0;
      strip_window_q <= '0;
      time_window_q <= '0;
    end else begin
      bc0_q <= bc0;
      mask_q <= cfg_mask;
      delay_q <= cfg_delay;
      ring_latency_q <= cfg_ring_latency;
      strip_window_q <= cfg_strip_window;
      time_window_q <= cfg_time_window;
    end
  end

  // Count phases and crossings one cycle ahead
  // The lead counters hold the phase and crossing of the next cycle, which the read address
  // needs a cycle early. A marker sets the next cycle to phase 0 of crossing 0.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lead_phase <= 2'd1;
      lead_crossing <= '0;
      aligned <= 1'b0;
    end else begin
      if (bc0_q) begin
        lead_phase <= 2'd1;
        lead_crossing <= '0;
        aligned <= 1'b1;
      end else if (lead_phase == 2'd2) begin
        lead_phase <= 2'd0;
        lead_crossing <= (lead_crossing == CROSSING_WIDTH'(ORBIT_LAST)) ? '0 : lead_crossing + 1'b1;
      end else begin
        lead_phase <= lead_phase + 1'b1;
      end
    end
  end

  // Mark the edge that starts a crossing
  assign boundary = bc0_q || lead_phase == 2'd0;
  assign realign = bc0_q && aligned && !(lead_phase == 2'd0 && lead_crossing == '0);
  assign core_steady = (aligned || bc0_q) && !realign;

  // Address the phase that the next cycle presents
  assign address_crossing = bc0_q ? '0 : lead_crossing;
  assign address_hypothesis = bc0_q ? 2'd0 : lead_phase;

  // Count core crossings freely for the ring monitors
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      free_phase <= '0;
      free_crossing <= '0;
    end else if (free_phase == 2'd2) begin
      free_phase <= '0;
      free_crossing <= free_crossing + 1'b1;
    end else begin
      free_phase <= free_phase + 1'b1;
    end
  end

  // Load the crossing's settings at the boundary
  // The previous copies serve the stages that work on the last crossing while this one is read.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mask_active <= '0;
      mask_previous <= '0;
      strip_window_active <= '0;
      strip_window_previous <= '0;
      time_window_active <= '0;
      time_window_previous <= '0;
      ready_previous <= '0;
    end else if (boundary) begin
      mask_active <= mask_q;
      mask_previous <= mask_active;
      strip_window_active <= strip_window_q;
      strip_window_previous <= strip_window_active;
      time_window_active <= time_window_q;
      time_window_previous <= time_window_active;
      ready_previous <= ready;
    end
  end

  // Find the largest lag of each group of four
  always_comb begin
    logic [FINE_WIDTH-1:0] lag [HYPOTHESES*STATIONS];
    logic [FINE_WIDTH-1:0] best_of_two [6];
    for (int index = 0; index < HYPOTHESES * STATIONS; index++) begin
      lag[index] = delay_q[DELAY_WIDTH*index+FINE_WIDTH +: FINE_WIDTH];
    end
    for (int index = 0; index < 6; index++) begin
      best_of_two[index] = (lag[2*index] > lag[2*index+1]) ? lag[2*index] : lag[2*index+1];
    end
    for (int index = 0; index < 3; index++) begin
      best_of_four[index] = (best_of_two[2*index] > best_of_two[2*index+1]) ? best_of_two[2*index] : best_of_two[2*index+1];
    end
  end

  // Register the groups, since the tree and the sum don't fit one cycle
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lag_of_four <= '0;
    end else begin
      lag_of_four <= best_of_four;
    end
  end

  // Find the largest whole-crossing lag
  always_comb begin
    logic [FINE_WIDTH-1:0] best_of_eight;
    best_of_eight = (lag_of_four[0] > lag_of_four[1]) ? lag_of_four[0] : lag_of_four[1];
    largest_lag = (best_of_eight > lag_of_four[2]) ? best_of_eight : lag_of_four[2];
  end

  // Derive the start window, ring latency plus largest lag plus three
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      start_window <= '0;
    end else begin
      start_window <= 9'(ring_latency_q) + 9'(largest_lag) + 9'd3;
    end
  end

  // Bring the mask into the link domain
  sync_2ff #(
    .WIDTH (STATIONS)
  ) u_mask_sync (
    .clk      (clk_link),
    .rst_n    (rst_link_n),
    .data_in  (mask_active),
    .data_out (mask_link)
  );

  for (genvar station = 0; station < STATIONS; station++) begin : g_station

    // Gate the masked station's write and read lanes
    // The read lane stops one crossing after the mask, so the last enabled crossing finishes
    // its reads and time shift.
    clock_gate u_link_gate (
      .clk       (clk_link),
      .enable    (!mask_link[station]),
      .scan_en   (scan_en),
      .clk_gated (clk_link_lane[station])
    );

    clock_gate u_core_gate (
      .clk       (clk_core),
      .enable    (!mask_previous[station]),
      .scan_en   (scan_en),
      .clk_gated (clk_core_lane[station])
    );

    link_receiver u_link_receiver (
      .clk_link       (clk_link),
      .clk_link_gated (clk_link_lane[station]),
      .rst_link_n     (rst_link_n),
      .link_enable    (!mask_link[station]),
      .link_data      (link_data[WORD_WIDTH*station +: WORD_WIDTH]),
      .link_valid     (link_valid[station]),
      .link_bc0       (link_bc0[station]),
      .write_enable   (write_enable[station]),
      .write_address  (write_address[station]),
      .write_data     (write_data[station]),
      .aligned        (link_aligned[station]),
      .align_error    (link_align_error[station]),
      .bad_word       (link_bad_word[station]),
      .pointer_gray   (link_pointer_gray[station])
    );

    hit_memory u_hit_memory (
      .clk_write     (clk_link_lane[station]),
      .write_enable  (write_enable[station]),
      .write_address (write_address[station]),
      .write_data    (write_data[station]),
      .clk_read      (clk_core_lane[station]),
      .read_address  (read_address[station]),
      .read_data     (read_data[station])
    );

    ring_monitor u_ring_monitor (
      .clk               (clk_core),
      .rst_n             (rst_core_n),
      .link_aligned      (link_aligned[station]),
      .link_align_error  (link_align_error[station]),
      .link_bad_word     (link_bad_word[station]),
      .link_pointer_gray (link_pointer_gray[station]),
      .core_pointer      (free_crossing),
      .core_phase        (free_phase),
      .core_aligned      (aligned),
      .boundary          (boundary),
      .core_steady       (core_steady),
      .masked            (mask_q[station]),
      .start_window      (start_window),
      .ready             (ready[station]),
      .align_error       (align_error[station]),
      .bad_word          (bad_word[station]),
      .fault             (ring_fault[station])
    );
  end

  time_shift u_time_shift (
    .clk                (clk_core),
    .clk_lane           (clk_core_lane),
    .rst_n              (rst_core_n),
    .address_crossing   (address_crossing),
    .address_hypothesis (address_hypothesis),
    .delay              (delay_q),
    .ring_latency       (ring_latency_q),
    .read_address       (read_address),
    .read_data          (read_data),
    .slot_valid         (slot_valid),
    .slot_strip         (slot_strip),
    .slot_time          (slot_time)
  );

  road_matcher u_road_matcher (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .station_enable (ready_previous),
    .strip_window   (strip_window_previous),
    .time_window    (time_window_previous),
    .slot_valid     (slot_valid),
    .slot_strip     (slot_strip),
    .slot_time      (slot_time),
    .road_valid     (road_valid),
    .road_strip     (road_strip),
    .road_present   (road_present),
    .road_time      (road_time)
  );

  for (genvar candidate = 0; candidate < FIT_CANDIDATES; candidate++) begin : g_fit
    line_fit u_line_fit (
      .clk           (clk_core),
      .rst_n         (rst_core_n),
      .road_valid    (road_valid[candidate]),
      .road_strip    (road_strip[candidate]),
      .road_present  (road_present[candidate]),
      .road_time     (road_time[candidate]),
      .fit_valid     (fit_valid[candidate]),
      .fit_strip     (fit_strip[candidate]),
      .fit_slope     (fit_slope[candidate]),
      .fit_intercept (fit_intercept[candidate]),
      .fit_quality   (fit_quality[candidate])
    );
  end

  // Carry the hypothesis beside its data
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int stage = 0; stage < HYPOTHESIS_STAGES; stage++) begin
        hypothesis_stage[stage] <= '0;
      end
    end else begin
      hypothesis_stage[0] <= address_hypothesis;
      for (int stage = 1; stage < HYPOTHESIS_STAGES; stage++) begin
        hypothesis_stage[stage] <= hypothesis_stage[stage-1];
      end
    end
  end

  // Register the outputs at the east end
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cand_hypothesis <= '0;
      cand_valid <= '0;
      cand_strip <= '0;
      cand_slope <= '0;
      cand_intercept <= '0;
      cand_quality <= '0;
      stat_ready <= '0;
      stat_align_error <= '0;
      stat_ring_error <= '0;
      stat_bad_word <= '0;
    end else begin
      cand_hypothesis <= hypothesis_stage[HYPOTHESIS_STAGES-1];
      cand_valid <= fit_valid;
      cand_strip <= fit_strip;
      cand_slope <= fit_slope;
      cand_intercept <= fit_intercept;
      cand_quality <= fit_quality;
      stat_ready <= ready;
      stat_align_error <= align_error;
      stat_ring_error <= ring_fault;
      stat_bad_word <= bad_word;
    end
  end

endmodule
