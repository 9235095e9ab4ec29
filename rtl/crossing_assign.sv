// Crossing assignment and buffer writes

module crossing_assign
  import oot_pkg::*;
(
  input  logic                                                          clk,
  input  logic                                                          rst_n,
  input  logic [1:0]                                                    phase,
  input  logic                                                          crossing_end,
  input  logic [CROSSING_WIDTH-1:0]                                     crossing,
  input  logic [RING_LATENCY_WIDTH-1:0]                                 ring_latency,
  input  logic [BUFFER_ADDRESS_WIDTH-1:0]                               read_address,
  input  logic [PARTITIONS*STATIONS-1:0]                                mask,
  input  logic [PARTITIONS*STATIONS-1:0]                                station_ready,

  input  logic [PARTITIONS*SLOT_CANDIDATES-1:0]                         ghost_valid,
  input  logic [PARTITIONS*SLOT_CANDIDATES-1:0][STRIP_WIDTH-1:0]        ghost_strip,
  input  logic [PARTITIONS*SLOT_CANDIDATES-1:0][INV_BETA_WIDTH-1:0]     ghost_code,
  input  logic [PARTITIONS*SLOT_CANDIDATES-1:0]                         ghost_earlier,
  input  logic [PARTITIONS*SLOT_CANDIDATES-1:0][FINE_WIDTH-1:0]         ghost_fine,
  input  logic [PARTITIONS*SLOT_CANDIDATES-1:0][QUALITY_WIDTH-1:0]      ghost_quality,
  input  logic [PARTITIONS*SLOT_CANDIDATES-1:0][HYPOTHESIS_WIDTH-1:0]   ghost_hypothesis,
  input  logic [4:0]                                                    ghost_dropped,

  output logic                                                          buffer_enable,
  output logic                                                          buffer_write,
  output logic                                                          buffer_read,
  output logic [BUFFER_ADDRESS_WIDTH-1:0]                               buffer_address,
  output logic [SLOT_CANDIDATES*CANDIDATE_WIDTH-1:0]                    buffer_write_data,
  output logic                                                          overflow,
  output logic                                                          slot_fault,
  output logic [5:0]                                                    dropped_count
);

  localparam int COUNT = PARTITIONS * SLOT_CANDIDATES;
  localparam int SLOT_WIDTH = SLOT_CANDIDATES * CANDIDATE_WIDTH;
  localparam int FAULT_STAGES = 4;

  typedef logic [CANDIDATE_WIDTH-1:0] candidate_t;

  logic [RING_LATENCY_WIDTH:0]         processing_lag;
  logic [BUFFER_ADDRESS_WIDTH-1:0]     processing;

  logic [COUNT-1:0]                    to_new;
  logic [COUNT-1:0]                    to_previous;
  logic [COUNT-1:0]                    new_first;
  logic [COUNT-1:0]                    new_second;
  logic [COUNT-1:0]                    previous_first;
  logic [COUNT-1:0]                    previous_second;
  logic [COUNT-1:0][CANDIDATE_WIDTH-1:0] formatted;
  logic [3:0]                          new_count;
  logic [3:0]                          previous_count;
  logic [2:0]                          write_drops;
  logic [SLOT_WIDTH-1:0]               new_slot;
  logic [SLOT_WIDTH-1:0]               previous_slot;

  logic [SLOT_WIDTH-1:0]               late_slot;
  logic [3:0]                          late_count;
  logic [5:0]                          early_drops;
  logic [BUFFER_ADDRESS_WIDTH-1:0]     new_address;
  logic [SLOT_WIDTH-1:0]               copy_slot;
  logic                                copy_flag;
  logic [BUFFER_ADDRESS_WIDTH-1:0]     copy_address;

  candidate_t                          copy_first;
  candidate_t                          copy_second;
  candidate_t                          late_first;
  candidate_t                          late_second;
  candidate_t                          merged_first;
  candidate_t                          merged_second;
  logic [10:0]                         copy_first_key;
  logic [10:0]                         copy_second_key;
  logic [10:0]                         late_first_key;
  logic [10:0]                         late_second_key;
  logic                                copy_leads;
  logic [4:0]                          merge_total;
  logic [3:0]                          merge_drops;

  logic                                slot_flag;
  logic [BUFFER_DEPTH-1:0]             overflow_flags;

  logic [PARTITIONS*STATIONS-1:0]      mask_previous;
  logic [FAULT_STAGES-1:0]             processed_fault;
  logic                                late_fault;
  logic                                copy_fault;
  logic                                merge_due;
  logic                                slot_fault_flag;
  logic [BUFFER_DEPTH-1:0]             fault_flags;

  // Address the slot of the crossing being processed, R = crossing - 4 - ring latency within the orbit
  assign processing_lag = {1'b0, ring_latency} + 9'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      processing <= '0;
    end else if (crossing < CROSSING_WIDTH'(processing_lag)) begin
      processing <= crossing[BUFFER_ADDRESS_WIDTH-1:0] - processing_lag[BUFFER_ADDRESS_WIDTH-1:0]
                    + BUFFER_ADDRESS_WIDTH'(ORBIT_LENGTH % BUFFER_DEPTH);
    end else begin
      processing <= crossing[BUFFER_ADDRESS_WIDTH-1:0] - processing_lag[BUFFER_ADDRESS_WIDTH-1:0];
    end
  end

  // Record whether each core crossing ran with an unmasked station not enabled
  // The partitions apply a mask one crossing after the top loads it, so the mask of the crossing
  // before is the one that decides. The enables of a crossing reach station_ready in its phase 2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_previous <= '0;
      processed_fault <= '0;
    end else if (crossing_end) begin
      mask_previous <= mask;
      processed_fault <= {processed_fault[FAULT_STAGES-2:0], |(~mask_previous & ~station_ready)};
    end
  end

  // Format the candidates and split them by slot
  always_comb begin
    for (int n = 0; n < COUNT; n++) begin
      formatted[n] = {1'b1,
                      2'(n / SLOT_CANDIDATES),
                      ghost_strip[n],
                      ghost_code[n],
                      ghost_fine[n],
                      ghost_quality[n],
                      ghost_hypothesis[n]};
      to_new[n] = ghost_valid[n] && !ghost_earlier[n];
      to_previous[n] = ghost_valid[n] && ghost_earlier[n];
    end
  end

  // Rank each slot's candidates in the buffer order
  always_comb begin
    for (int n = 0; n < COUNT; n++) begin
      logic new_any;
      logic new_two;
      logic previous_any;
      logic previous_two;
      logic ahead;
      new_any = 1'b0;
      new_two = 1'b0;
      previous_any = 1'b0;
      previous_two = 1'b0;
      for (int m = 0; m < COUNT; m++) begin
        if (m != n) begin
          if ((m / SLOT_CANDIDATES) == (n / SLOT_CANDIDATES)) begin
            ahead = {~ghost_quality[m], ghost_strip[m], ghost_fine[m], ghost_hypothesis[m]}
                    < {~ghost_quality[n], ghost_strip[n], ghost_fine[n], ghost_hypothesis[n]};
            ahead = ahead
                    || (({ghost_quality[m], ghost_strip[m], ghost_fine[m], ghost_hypothesis[m]}
                         == {ghost_quality[n], ghost_strip[n], ghost_fine[n], ghost_hypothesis[n]})
                        && (m < n));
          end else if (m < n) begin
            ahead = ghost_quality[m] >= ghost_quality[n];
          end else begin
            ahead = ghost_quality[m] > ghost_quality[n];
          end
          new_two = new_two || (new_any && to_new[m] && ahead);
          new_any = new_any || (to_new[m] && ahead);
          previous_two = previous_two || (previous_any && to_previous[m] && ahead);
          previous_any = previous_any || (to_previous[m] && ahead);
        end
      end
      new_first[n] = to_new[n] && !new_any;
      new_second[n] = to_new[n] && new_any && !new_two;
      previous_first[n] = to_previous[n] && !previous_any;
      previous_second[n] = to_previous[n] && previous_any && !previous_two;
    end
  end

  // Count each slot's candidates
  always_comb begin
    new_count = '0;
    previous_count = '0;
    for (int n = 0; n < COUNT; n++) begin
      new_count = new_count + {3'b000, to_new[n]};
      previous_count = previous_count + {3'b000, to_previous[n]};
    end
    write_drops = (new_count > 4'd2) ? 3'(new_count - 4'd2) : 3'd0;
  end

  // Select the two best of each slot, the better as candidate 0
  always_comb begin
    new_slot = '0;
    previous_slot = '0;
    for (int n = 0; n < COUNT; n++) begin
      if (new_first[n]) begin
        new_slot[CANDIDATE_WIDTH-1:0] = new_slot[CANDIDATE_WIDTH-1:0] | formatted[n];
      end
      if (new_second[n]) begin
        new_slot[SLOT_WIDTH-1:CANDIDATE_WIDTH] = new_slot[SLOT_WIDTH-1:CANDIDATE_WIDTH] | formatted[n];
      end
      if (previous_first[n]) begin
        previous_slot[CANDIDATE_WIDTH-1:0] = previous_slot[CANDIDATE_WIDTH-1:0] | formatted[n];
      end
      if (previous_second[n]) begin
        previous_slot[SLOT_WIDTH-1:CANDIDATE_WIDTH] = previous_slot[SLOT_WIDTH-1:CANDIDATE_WIDTH] | formatted[n];
      end
    end
  end

  // Hold the candidates for slot R - 1 and the drops so far until the merge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_slot <= '0;
      late_count <= '0;
      late_fault <= 1'b0;
      early_drops <= '0;
      new_address <= '0;
    end else if (phase == 2'd1) begin
      late_slot <= previous_slot;
      late_count <= previous_count;
      late_fault <= processed_fault[FAULT_STAGES-1];
      early_drops <= {1'b0, ghost_dropped} + {3'b000, write_drops};
      new_address <= processing;
    end
  end

  // Merge once after each new slot
  // A marker in a phase-0 cycle is followed by a second phase 0, which must neither merge nor count again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_due <= 1'b0;
    end else if (phase == 2'd1) begin
      merge_due <= 1'b1;
    end else if (phase == 2'd0) begin
      merge_due <= 1'b0;
    end
  end

  // Keep a copy of the new slot as written, for its merge in the next crossing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_slot <= '0;
      copy_flag <= 1'b0;
      copy_fault <= 1'b0;
      copy_address <= '0;
    end else if (phase == 2'd0 && merge_due) begin
      copy_slot <= buffer_write_data;
      copy_flag <= slot_flag;
      copy_fault <= slot_fault_flag;
      copy_address <= new_address;
    end
  end

  // Merge the copy with the late candidates, a copy candidate first on equal quality, partition and strip
  assign copy_first = copy_slot[CANDIDATE_WIDTH-1:0];
  assign copy_second = copy_slot[SLOT_WIDTH-1:CANDIDATE_WIDTH];
  assign late_first = late_slot[CANDIDATE_WIDTH-1:0];
  assign late_second = late_slot[SLOT_WIDTH-1:CANDIDATE_WIDTH];

  function automatic logic copy_ahead(input logic copy_valid, input logic [10:0] copy_key,
                                      input logic late_valid, input logic [10:0] late_key);
    copy_ahead = copy_valid && (!late_valid || (copy_key <= late_key));
  endfunction

  // Order by quality, partition and strip, the fields above a candidate's age in the buffer order
  assign copy_first_key = {~copy_first[4:2], copy_first[22:15]};
  assign copy_second_key = {~copy_second[4:2], copy_second[22:15]};
  assign late_first_key = {~late_first[4:2], late_first[22:15]};
  assign late_second_key = {~late_second[4:2], late_second[22:15]};

  always_comb begin
    copy_leads = copy_ahead(copy_first[23], copy_first_key, late_first[23], late_first_key);
    if (copy_leads) begin
      merged_first = copy_first;
      merged_second = copy_ahead(copy_second[23], copy_second_key, late_first[23], late_first_key) ? copy_second
                                                                                                   : late_first;
    end else begin
      merged_first = late_first;
      merged_second = copy_ahead(copy_first[23], copy_first_key, late_second[23], late_second_key) ? copy_first
                                                                                                   : late_second;
    end
    merge_total = {4'b0000, copy_first[23]} + {4'b0000, copy_second[23]} + {1'b0, late_count};
    merge_drops = (merge_total > 5'd2) ? 4'(merge_total - 5'd2) : 4'd0;
  end

  // Drive the buffer port: read in phase 0, merged slot R - 1 in phase 1, new slot R in phase 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_enable <= 1'b0;
      buffer_write <= 1'b0;
      buffer_read <= 1'b0;
      buffer_address <= '0;
      buffer_write_data <= '0;
      slot_flag <= 1'b0;
      slot_fault_flag <= 1'b0;
    end else begin
      buffer_enable <= 1'b1;
      case (phase)
        2'd1: begin
          buffer_write <= 1'b1;
          buffer_read <= 1'b0;
          buffer_address <= processing;
          buffer_write_data <= new_slot;
          slot_flag <= (ghost_dropped != '0) || (new_count > 4'd2);
          slot_fault_flag <= processed_fault[FAULT_STAGES-1];
        end
        2'd2: begin
          buffer_write <= 1'b0;
          buffer_read <= 1'b1;
          buffer_address <= read_address;
        end
        default: begin
          buffer_write <= merge_due;
          buffer_read <= 1'b0;
          buffer_address <= copy_address;
          buffer_write_data <= {merged_second, merged_first};
          slot_flag <= copy_flag || (merge_drops != '0);
          slot_fault_flag <= copy_fault || late_fault;
        end
      endcase
    end
  end

  // Write and read the overflow and station fault flags beside the buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_flags <= '0;
      fault_flags <= '0;
    end else if (buffer_enable && buffer_write) begin
      overflow_flags[buffer_address] <= slot_flag;
      fault_flags[buffer_address] <= slot_fault_flag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
      slot_fault <= 1'b0;
    end else if (buffer_enable && buffer_read) begin
      overflow <= overflow_flags[buffer_address];
      slot_fault <= fault_flags[buffer_address];
    end
  end

  // Report each crossing's drops once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= '0;
    end else if (phase == 2'd0 && merge_due) begin
      dropped_count <= early_drops + {2'b00, merge_drops};
    end else begin
      dropped_count <= '0;
    end
  end

endmodule
