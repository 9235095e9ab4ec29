// Out-of-time muon trigger, top level

module oot_trigger
  import oot_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_ctrl,
  input  logic         clk_link,
  input  logic         rst_core_n,
  input  logic         rst_ctrl_n,
  input  logic         rst_link_n,

  input  logic [511:0] link_data,
  input  logic [15:0]  link_valid,
  input  logic [15:0]  link_bc0,
  input  logic         bc0,

  output logic [65:0]  frame_data,
  output logic         frame_start,

  input  logic [11:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  input  logic         scan_en,
  input  logic         scan_mode,
  // Chains 32 to 39 wait for stitching
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out
);

  localparam int FC = FIT_CANDIDATES;
  localparam int ALL_STATIONS = PARTITIONS * STATIONS;
  localparam int VOTED = PARTITIONS * SLOT_CANDIDATES;

  logic core_rst_n;
  // The control reset is also sampled as data, by the settings reset synchronizer
  /* verilator lint_off SYNCASYNCNET */
  logic ctrl_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic link_rst_n;
  logic ctrl_sync_release;
  logic ctrl_sync_rst_n;

  logic                      bc0_registered;
  logic [1:0]                phase;
  logic [CROSSING_WIDTH-1:0] crossing;
  logic                      aligned;
  logic                      crossing_end;
  logic                      align_load;
  logic                      align_error;

  logic                                       settings_load;
  logic [FRAME_LATENCY_WIDTH-1:0]             committed_frame_latency;
  logic [ALL_STATIONS-1:0]                    mask;
  logic [RING_LATENCY_WIDTH-1:0]              ring_latency;
  logic [FRAME_LATENCY_WIDTH-1:0]             frame_latency;
  logic [STRIP_WINDOW_WIDTH-1:0]              strip_window;
  logic [TIME_WINDOW_WIDTH-1:0]               time_window;
  logic [AGREE_WINDOW_WIDTH-1:0]              agree_window;
  logic [GHOST_STRIPS_WIDTH-1:0]              ghost_strips;
  logic [GHOST_TIME_WIDTH-1:0]                ghost_time;
  logic [HYPOTHESES*INV_BETA_WIDTH-1:0]       inv_beta;
  logic [HYPOTHESES*STATIONS*DELAY_WIDTH-1:0] delay;

  logic [PARTITIONS-1:0][HYPOTHESIS_WIDTH-1:0]                 cand_hypothesis;
  logic [PARTITIONS-1:0][FC-1:0]                               cand_valid;
  logic [PARTITIONS-1:0][STRIP_WIDTH*FC-1:0]                   cand_strip;
  logic [PARTITIONS-1:0][SLOPE_WIDTH*FC-1:0]                   cand_slope;
  logic [PARTITIONS-1:0][INTERCEPT_WIDTH*FC-1:0]               cand_intercept;
  logic [PARTITIONS-1:0][QUALITY_WIDTH*FC-1:0]                 cand_quality;
  logic [PARTITIONS-1:0][STATIONS-1:0]                         stat_ready;
  logic [PARTITIONS-1:0][STATIONS-1:0]                         stat_align_error;
  logic [PARTITIONS-1:0][STATIONS-1:0]                         stat_ring_error;
  logic [PARTITIONS-1:0][STATIONS-1:0]                         stat_bad_word;

  logic [ALL_STATIONS-1:0] station_ready;
  logic [ALL_STATIONS-1:0] station_align_error;
  logic [ALL_STATIONS-1:0] station_ring_error;
  logic [ALL_STATIONS-1:0] station_bad_word;

  logic [VOTED-1:0]                         vote_valid;
  logic [VOTED-1:0][STRIP_WIDTH-1:0]        vote_strip;
  logic [VOTED-1:0][INV_BETA_WIDTH-1:0]     vote_code;
  logic [VOTED-1:0][INTERCEPT_WIDTH-1:0]    vote_intercept;
  logic [VOTED-1:0][QUALITY_WIDTH-1:0]      vote_quality;
  logic [VOTED-1:0][HYPOTHESIS_WIDTH-1:0]   vote_hypothesis;
  logic [PARTITIONS-1:0][2:0]               vote_dropped;

  logic [VOTED-1:0]                         ghost_valid;
  logic [VOTED-1:0][STRIP_WIDTH-1:0]        ghost_strip;
  logic [VOTED-1:0][INV_BETA_WIDTH-1:0]     ghost_code;
  logic [VOTED-1:0]                         ghost_earlier;
  logic [VOTED-1:0][FINE_WIDTH-1:0]         ghost_fine;
  logic [VOTED-1:0][QUALITY_WIDTH-1:0]      ghost_quality;
  logic [VOTED-1:0][HYPOTHESIS_WIDTH-1:0]   ghost_hypothesis;
  logic [4:0]                               ghost_dropped;

  logic                                       buffer_enable;
  logic                                       buffer_write;
  logic                                       buffer_read;
  logic [BUFFER_ADDRESS_WIDTH-1:0]            buffer_address;
  logic [SLOT_CANDIDATES*CANDIDATE_WIDTH-1:0] buffer_write_data;
  logic [SLOT_CANDIDATES*CANDIDATE_WIDTH-1:0] buffer_read_data;
  logic [BUFFER_ADDRESS_WIDTH-1:0]            read_address;
  logic                                       overflow;
  logic                                       slot_fault;
  logic [5:0]                                 dropped_count;

  logic frames_ready;
  logic latency_error;
  logic station_fault;

  // Release each domain's reset on its own clock
  reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  reset_sync u_ctrl_reset (
    .clk        (clk_ctrl),
    .rst_n      (rst_ctrl_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (ctrl_rst_n)
  );

  reset_sync u_link_reset (
    .clk        (clk_link),
    .rst_n      (rst_link_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (link_rst_n)
  );

  // Clear the settings and the status clear path synchronously on both edges of the control reset.
  // The synchronizer has no reset of its own, because an asynchronous one would clear them off the
  // clock edge. It samples the synchronized control reset, so a short pulse on the pin still clears them.
  sync_2ff #(
    .WIDTH (1)
  ) u_ctrl_sync_reset (
    .clk      (clk_ctrl),
    .rst_n    (1'b1),
    .data_in  (ctrl_rst_n),
    .data_out (ctrl_sync_release)
  );

  assign ctrl_sync_rst_n = scan_mode ? rst_ctrl_n : ctrl_sync_release;

  // Core counters and the marker to the partitions
  crossing_timer u_crossing_timer (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .bc0            (bc0),
    .bc0_registered (bc0_registered),
    .phase          (phase),
    .crossing       (crossing),
    .aligned        (aligned),
    .crossing_end   (crossing_end),
    .align_load     (align_load),
    .align_error    (align_error)
  );

  // Register file and settings
  axi_regfile u_axi_regfile (
    .clk_ctrl                (clk_ctrl),
    .ctrl_rst_n              (ctrl_rst_n),
    .sync_rst_n              (ctrl_sync_rst_n),
    .clk_core                (clk_core),
    .core_rst_n              (core_rst_n),
    .axi_awaddr              (axi_awaddr),
    .axi_awvalid             (axi_awvalid),
    .axi_awready             (axi_awready),
    .axi_wdata               (axi_wdata),
    .axi_wstrb               (axi_wstrb),
    .axi_wvalid              (axi_wvalid),
    .axi_wready              (axi_wready),
    .axi_bresp               (axi_bresp),
    .axi_bvalid              (axi_bvalid),
    .axi_bready              (axi_bready),
    .axi_araddr              (axi_araddr),
    .axi_arvalid             (axi_arvalid),
    .axi_arready             (axi_arready),
    .axi_rdata               (axi_rdata),
    .axi_rresp               (axi_rresp),
    .axi_rvalid              (axi_rvalid),
    .axi_rready              (axi_rready),
    .crossing_end            (crossing_end),
    .settings_load           (settings_load),
    .committed_frame_latency (committed_frame_latency),
    .mask                    (mask),
    .ring_latency            (ring_latency),
    .frame_latency           (frame_latency),
    .strip_window            (strip_window),
    .time_window             (time_window),
    .agree_window            (agree_window),
    .ghost_strips            (ghost_strips),
    .ghost_time              (ghost_time),
    .inv_beta                (inv_beta),
    .delay                   (delay),
    .aligned                 (aligned),
    .align_error             (align_error),
    .frames_ready            (frames_ready),
    .latency_error           (latency_error),
    .station_fault           (station_fault),
    .station_ready           (station_ready),
    .station_align_error     (station_align_error),
    .station_ring_error      (station_ring_error),
    .station_bad_word        (station_bad_word),
    .dropped_count           (dropped_count)
  );

  // Partitions, north to south
  oot_subsector u_subsector_0 (
    .clk_core         (clk_core),
    .clk_link         (clk_link),
    .rst_core_n       (core_rst_n),
    .rst_link_n       (link_rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[7:0]),
    .scan_out         (scan_out[7:0]),
    .link_data        (link_data[127:0]),
    .link_valid       (link_valid[3:0]),
    .link_bc0         (link_bc0[3:0]),
    .bc0              (bc0_registered),
    .cfg_mask         (mask[3:0]),
    .cfg_delay        (delay),
    .cfg_ring_latency (ring_latency),
    .cfg_strip_window (strip_window),
    .cfg_time_window  (time_window),
    .cand_hypothesis  (cand_hypothesis[0]),
    .cand_valid       (cand_valid[0]),
    .cand_strip       (cand_strip[0]),
    .cand_slope       (cand_slope[0]),
    .cand_intercept   (cand_intercept[0]),
    .cand_quality     (cand_quality[0]),
    .stat_ready       (stat_ready[0]),
    .stat_align_error (stat_align_error[0]),
    .stat_ring_error  (stat_ring_error[0]),
    .stat_bad_word    (stat_bad_word[0])
  );

  oot_subsector u_subsector_1 (
    .clk_core         (clk_core),
    .clk_link         (clk_link),
    .rst_core_n       (core_rst_n),
    .rst_link_n       (link_rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8]),
    .link_data        (link_data[255:128]),
    .link_valid       (link_valid[7:4]),
    .link_bc0         (link_bc0[7:4]),
    .bc0              (bc0_registered),
    .cfg_mask         (mask[7:4]),
    .cfg_delay        (delay),
    .cfg_ring_latency (ring_latency),
    .cfg_strip_window (strip_window),
    .cfg_time_window  (time_window),
    .cand_hypothesis  (cand_hypothesis[1]),
    .cand_valid       (cand_valid[1]),
    .cand_strip       (cand_strip[1]),
    .cand_slope       (cand_slope[1]),
    .cand_intercept   (cand_intercept[1]),
    .cand_quality     (cand_quality[1]),
    .stat_ready       (stat_ready[1]),
    .stat_align_error (stat_align_error[1]),
    .stat_ring_error  (stat_ring_error[1]),
    .stat_bad_word    (stat_bad_word[1])
  );

  oot_subsector u_subsector_2 (
    .clk_core         (clk_core),
    .clk_link         (clk_link),
    .rst_core_n       (core_rst_n),
    .rst_link_n       (link_rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16]),
    .link_data        (link_data[383:256]),
    .link_valid       (link_valid[11:8]),
    .link_bc0         (link_bc0[11:8]),
    .bc0              (bc0_registered),
    .cfg_mask         (mask[11:8]),
    .cfg_delay        (delay),
    .cfg_ring_latency (ring_latency),
    .cfg_strip_window (strip_window),
    .cfg_time_window  (time_window),
    .cand_hypothesis  (cand_hypothesis[2]),
    .cand_valid       (cand_valid[2]),
    .cand_strip       (cand_strip[2]),
    .cand_slope       (cand_slope[2]),
    .cand_intercept   (cand_intercept[2]),
    .cand_quality     (cand_quality[2]),
    .stat_ready       (stat_ready[2]),
    .stat_align_error (stat_align_error[2]),
    .stat_ring_error  (stat_ring_error[2]),
    .stat_bad_word    (stat_bad_word[2])
  );

  oot_subsector u_subsector_3 (
    .clk_core         (clk_core),
    .clk_link         (clk_link),
    .rst_core_n       (core_rst_n),
    .rst_link_n       (link_rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24]),
    .link_data        (link_data[511:384]),
    .link_valid       (link_valid[15:12]),
    .link_bc0         (link_bc0[15:12]),
    .bc0              (bc0_registered),
    .cfg_mask         (mask[15:12]),
    .cfg_delay        (delay),
    .cfg_ring_latency (ring_latency),
    .cfg_strip_window (strip_window),
    .cfg_time_window  (time_window),
    .cand_hypothesis  (cand_hypothesis[3]),
    .cand_valid       (cand_valid[3]),
    .cand_strip       (cand_strip[3]),
    .cand_slope       (cand_slope[3]),
    .cand_intercept   (cand_intercept[3]),
    .cand_quality     (cand_quality[3]),
    .stat_ready       (stat_ready[3]),
    .stat_align_error (stat_align_error[3]),
    .stat_ring_error  (stat_ring_error[3]),
    .stat_bad_word    (stat_bad_word[3])
  );

  // The top's own chains are stitched later
  assign scan_out[39:32] = '0;

  // Capture the partitions' status
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      station_ready <= '0;
      station_align_error <= '0;
      station_ring_error <= '0;
      station_bad_word <= '0;
    end else begin
      station_ready <= stat_ready;
      station_align_error <= stat_align_error;
      station_ring_error <= stat_ring_error;
      station_bad_word <= stat_bad_word;
    end
  end

  // Vote in each partition
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_vote
    beta_vote u_beta_vote (
      .clk             (clk_core),
      .rst_n           (core_rst_n),
      .cand_hypothesis (cand_hypothesis[p]),
      .cand_valid      (cand_valid[p]),
      .cand_strip      (cand_strip[p]),
      .cand_slope      (cand_slope[p]),
      .cand_intercept  (cand_intercept[p]),
      .cand_quality    (cand_quality[p]),
      .agree_window    (agree_window),
      .inv_beta        (inv_beta),
      .vote_valid      (vote_valid[SLOT_CANDIDATES*p +: SLOT_CANDIDATES]),
      .vote_strip      (vote_strip[SLOT_CANDIDATES*p +: SLOT_CANDIDATES]),
      .vote_code       (vote_code[SLOT_CANDIDATES*p +: SLOT_CANDIDATES]),
      .vote_intercept  (vote_intercept[SLOT_CANDIDATES*p +: SLOT_CANDIDATES]),
      .vote_quality    (vote_quality[SLOT_CANDIDATES*p +: SLOT_CANDIDATES]),
      .vote_hypothesis (vote_hypothesis[SLOT_CANDIDATES*p +: SLOT_CANDIDATES]),
      .vote_dropped    (vote_dropped[p])
    );
  end

  // Ghost cancellation in phase 0, after the vote
  ghost_cancel u_ghost_cancel (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .load             (phase == 2'd0),
    .ghost_strips     (ghost_strips),
    .ghost_time       (ghost_time),
    .vote_valid       (vote_valid),
    .vote_strip       (vote_strip),
    .vote_code        (vote_code),
    .vote_intercept   (vote_intercept),
    .vote_quality     (vote_quality),
    .vote_hypothesis  (vote_hypothesis),
    .vote_dropped     (vote_dropped),
    .ghost_valid      (ghost_valid),
    .ghost_strip      (ghost_strip),
    .ghost_code       (ghost_code),
    .ghost_earlier    (ghost_earlier),
    .ghost_fine       (ghost_fine),
    .ghost_quality    (ghost_quality),
    .ghost_hypothesis (ghost_hypothesis),
    .ghost_dropped    (ghost_dropped)
  );

  // Crossing assignment and the buffer port
  crossing_assign u_crossing_assign (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .phase             (phase),
    .crossing_end      (crossing_end),
    .crossing          (crossing),
    .ring_latency      (ring_latency),
    .read_address      (read_address),
    .mask              (mask),
    .station_ready     (station_ready),
    .ghost_valid       (ghost_valid),
    .ghost_strip       (ghost_strip),
    .ghost_code        (ghost_code),
    .ghost_earlier     (ghost_earlier),
    .ghost_fine        (ghost_fine),
    .ghost_quality     (ghost_quality),
    .ghost_hypothesis  (ghost_hypothesis),
    .ghost_dropped     (ghost_dropped),
    .buffer_enable     (buffer_enable),
    .buffer_write      (buffer_write),
    .buffer_read       (buffer_read),
    .buffer_address    (buffer_address),
    .buffer_write_data (buffer_write_data),
    .overflow          (overflow),
    .slot_fault        (slot_fault),
    .dropped_count     (dropped_count)
  );

  crossing_buffer u_crossing_buffer (
    .clk        (clk_core),
    .enable     (buffer_enable),
    .write      (buffer_write),
    .read       (buffer_read),
    .address    (buffer_address),
    .write_data (buffer_write_data),
    .read_data  (buffer_read_data)
  );

  // Frames
  frame_builder u_frame_builder (
    .clk                     (clk_core),
    .rst_n                   (core_rst_n),
    .phase                   (phase),
    .crossing                (crossing),
    .aligned                 (aligned),
    .align_load              (align_load),
    .settings_load           (settings_load),
    .crossing_end            (crossing_end),
    .ring_latency            (ring_latency),
    .frame_latency           (frame_latency),
    .committed_frame_latency (committed_frame_latency),
    .delay                   (delay),
    .read_address            (read_address),
    .read_data               (buffer_read_data),
    .overflow                (overflow),
    .slot_fault              (slot_fault),
    .frame_data              (frame_data),
    .frame_start             (frame_start),
    .frames_ready            (frames_ready),
    .latency_error           (latency_error),
    .station_fault           (station_fault)
  );

endmodule
