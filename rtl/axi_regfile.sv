// AXI4-Lite register file

module axi_regfile
  import oot_pkg::*;
(
  input  logic        clk_ctrl,
  input  logic        ctrl_rst_n,
  input  logic        sync_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,

  // Address bits [1:0] are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  input  logic        crossing_end,
  output logic        settings_load,
  output logic [FRAME_LATENCY_WIDTH-1:0] committed_frame_latency,
  output logic [15:0] mask,
  output logic [RING_LATENCY_WIDTH-1:0]  ring_latency,
  output logic [FRAME_LATENCY_WIDTH-1:0] frame_latency,
  output logic [STRIP_WINDOW_WIDTH-1:0]  strip_window,
  output logic [TIME_WINDOW_WIDTH-1:0]   time_window,
  output logic [AGREE_WINDOW_WIDTH-1:0]  agree_window,
  output logic [GHOST_STRIPS_WIDTH-1:0]  ghost_strips,
  output logic [GHOST_TIME_WIDTH-1:0]    ghost_time,
  output logic [HYPOTHESES*INV_BETA_WIDTH-1:0] inv_beta,
  output logic [HYPOTHESES*STATIONS*DELAY_WIDTH-1:0] delay,

  input  logic        aligned,
  input  logic        align_error,
  input  logic        frames_ready,
  input  logic        latency_error,
  input  logic        station_fault,
  input  logic [15:0] station_ready,
  input  logic [15:0] station_align_error,
  input  logic [15:0] station_ring_error,
  input  logic [15:0] station_bad_word,
  input  logic [5:0]  dropped_count
);

  // Register words, by byte address / 4
  localparam logic [9:0] WORD_ID          = 10'h000;
  localparam logic [9:0] WORD_SCRATCH     = 10'h001;
  localparam logic [9:0] WORD_COMMIT      = 10'h002;
  localparam logic [9:0] WORD_MASK        = 10'h004;
  localparam logic [9:0] WORD_DELAY_2     = 10'h00A;
  localparam logic [9:0] WORD_STATUS      = 10'h010;
  localparam logic [9:0] WORD_CORE_ERROR  = 10'h011;
  localparam logic [9:0] WORD_ALIGN_ERROR = 10'h012;
  localparam logic [9:0] WORD_RING_ERROR  = 10'h013;
  localparam logic [9:0] WORD_BAD_WORD    = 10'h014;
  localparam logic [9:0] WORD_READY       = 10'h015;
  localparam logic [9:0] WORD_DROPPED     = 10'h016;

  localparam logic [31:0] BLOCK_ID = 32'h4F4F5401;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // Settings words MASK, LATENCY, WINDOWS, INV_BETA, DELAY_0, DELAY_1, DELAY_2, lowest first
  localparam int SETTING_WORDS = 7;
  localparam logic [SETTING_WORDS*32-1:0] SETTING_DEFAULT = {
    32'h281E140A, 32'h100C0804, 32'h00000000, 32'h000A0400, 32'h00021642, 32'h00001808, 32'h00000000
  };
  localparam logic [SETTING_WORDS*32-1:0] SETTING_BITS = {
    32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'h003F3F3F, 32'h000F7FF7, 32'h0000FFFF, 32'h0000FFFF
  };

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    WRITE_UPDATE,
    WRITE_RESPONSE,
    READ_ACCEPT,
    READ_RESPONSE
  } state_t;

  state_t state;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [9:0]  read_word;
  logic [31:0] strobe_bits;
  logic        update;
  logic        write_mapped;
  logic        read_mapped;
  logic [31:0] read_value;
  logic [31:0] scratch;
  logic [SETTING_WORDS-1:0][31:0] staged;
  logic [SETTING_WORDS-1:0][31:0] committed;
  logic [SETTING_WORDS-1:0][31:0] core_copy;
  logic        clear_request;
  logic        clear_seen;
  logic        clear_now;
  logic [15:0] clear_bits;
  logic [1:0]  core_error_clear;
  logic [15:0] align_clear;
  logic [15:0] ring_clear;
  logic [15:0] bad_clear;
  logic [1:0]  core_error;
  logic [15:0] align_sticky;
  logic [15:0] ring_sticky;
  logic [15:0] bad_sticky;
  logic [15:0] dropped;
  logic [16:0] dropped_sum;

  // Decide which words exist
  function automatic logic word_mapped(input logic [9:0] word);
    word_mapped = (word <= WORD_COMMIT)
               || ((word >= WORD_MASK) && (word <= WORD_DELAY_2))
               || ((word >= WORD_STATUS) && (word <= WORD_DROPPED));
  endfunction

  // Serve one transaction at a time, a write ahead of a read
  always_ff @(posedge clk_ctrl or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      state <= IDLE;
      read_word <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (axi_awvalid && axi_wvalid) begin
            state <= WRITE_ACCEPT;
          end else if (axi_arvalid) begin
            state <= READ_ACCEPT;
            read_word <= axi_araddr[11:2];
          end
        end
        WRITE_ACCEPT: begin
          state <= WRITE_UPDATE;
        end
        WRITE_UPDATE: begin
          state <= WRITE_RESPONSE;
        end
        WRITE_RESPONSE: begin
          if (axi_bready) begin
            state <= IDLE;
          end
        end
        READ_ACCEPT: begin
          state <= READ_RESPONSE;
        end
        READ_RESPONSE: begin
          if (axi_rready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold the write for the update and the status clear. These registers reach clk_core, so they are
  // cleared synchronously and load at the handshake, which a control reset never enters off the clock
  // edge. The handshake takes priority because the synchronous clear is released two edges after the port.
  always_ff @(posedge clk_ctrl) begin
    if (state == WRITE_ACCEPT) begin
      write_word <= axi_awaddr[11:2];
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end else if (!sync_rst_n) begin
      write_word <= '0;
      write_data <= '0;
      write_strobe <= '0;
    end
  end

  assign axi_awready = (state == WRITE_ACCEPT);
  assign axi_wready = (state == WRITE_ACCEPT);
  assign axi_arready = (state == READ_ACCEPT);
  assign axi_bvalid = (state == WRITE_RESPONSE);
  assign axi_rvalid = (state == READ_RESPONSE);

  // Hold the responses
  always_ff @(posedge clk_ctrl or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      axi_bresp <= OKAY;
      axi_rresp <= OKAY;
      axi_rdata <= '0;
    end else begin
      if (state == WRITE_UPDATE) begin
        axi_bresp <= write_mapped ? OKAY : SLVERR;
      end
      if (state == READ_ACCEPT) begin
        axi_rresp <= read_mapped ? OKAY : SLVERR;
        axi_rdata <= read_value;
      end
    end
  end

  // Expand the byte strobes
  assign strobe_bits = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign update = (state == WRITE_UPDATE);
  assign write_mapped = word_mapped(write_word);
  assign read_mapped = word_mapped(read_word);

  // Scratch word
  always_ff @(posedge clk_ctrl or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      scratch <= '0;
    end else if (update && (write_word == WORD_SCRATCH)) begin
      scratch <= (scratch & ~strobe_bits) | (write_data & strobe_bits);
    end
  end

  // Staged and committed settings. They are cleared synchronously so that a control reset reaches
  // the core copies as a timed transfer.
  always_ff @(posedge clk_ctrl) begin
    if (!sync_rst_n) begin
      staged <= SETTING_DEFAULT;
      committed <= SETTING_DEFAULT;
    end else if (update) begin
      for (int index = 0; index < SETTING_WORDS; index++) begin
        if (write_word == WORD_MASK + 10'(index)) begin
          staged[index] <= (staged[index] & ~(strobe_bits & SETTING_BITS[32*index +: 32]))
                         | (write_data & strobe_bits & SETTING_BITS[32*index +: 32]);
        end
      end
      if ((write_word == WORD_COMMIT) && write_strobe[0] && write_data[0]) begin
        committed <= staged;
      end
    end
  end

  // Load the core copies at a crossing boundary when they differ
  assign settings_load = crossing_end && (core_copy != committed);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_copy <= SETTING_DEFAULT;
    end else if (settings_load) begin
      core_copy <= committed;
    end
  end

  assign committed_frame_latency = committed[1][15:8];
  assign mask = core_copy[0][15:0];
  assign ring_latency = core_copy[1][7:0];
  assign frame_latency = core_copy[1][15:8];
  assign strip_window = core_copy[2][2:0];
  assign time_window = core_copy[2][7:4];
  assign agree_window = core_copy[2][11:8];
  assign ghost_strips = core_copy[2][14:12];
  assign ghost_time = core_copy[2][19:16];
  assign inv_beta = {core_copy[3][21:16], core_copy[3][13:8], core_copy[3][5:0]};
  assign delay = {core_copy[6], core_copy[5], core_copy[4]};

  // Send clears to the core for one control cycle, cleared synchronously as the settings are
  always_ff @(posedge clk_ctrl) begin
    if (!sync_rst_n) begin
      clear_request <= 1'b0;
    end else begin
      clear_request <= update && (write_word >= WORD_CORE_ERROR) && (write_word <= WORD_DROPPED);
    end
  end

  // Act on the first core cycle of a clear only, so that an event in either core cycle of the
  // control cycle still leaves its flag set
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= clear_request;
    end
  end

  assign clear_now = clear_request && !clear_seen;
  assign clear_bits = write_data[15:0] & strobe_bits[15:0];

  // Pick the bits that a clear acts on
  assign core_error_clear = (clear_now && (write_word == WORD_CORE_ERROR)) ? clear_bits[1:0] : '0;
  assign align_clear = (clear_now && (write_word == WORD_ALIGN_ERROR)) ? clear_bits[15:0] : '0;
  assign ring_clear = (clear_now && (write_word == WORD_RING_ERROR)) ? clear_bits[15:0] : '0;
  assign bad_clear = (clear_now && (write_word == WORD_BAD_WORD)) ? clear_bits[15:0] : '0;

  // Sticky flags, an event beats its clear
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_error <= '0;
      align_sticky <= '0;
      ring_sticky <= '0;
      bad_sticky <= '0;
    end else begin
      core_error[0] <= align_error || (core_error[0] && !core_error_clear[0]);
      core_error[1] <= (dropped_count != '0) || (core_error[1] && !core_error_clear[1]);
      align_sticky <= station_align_error | (align_sticky & ~align_clear);
      ring_sticky <= station_ring_error | (ring_sticky & ~ring_clear);
      bad_sticky <= station_bad_word | (bad_sticky & ~bad_clear);
    end
  end

  // Count dropped candidates, saturating
  assign dropped_sum = (clear_now && (write_word == WORD_DROPPED)) ? {11'b0, dropped_count}
                                                                   : {1'b0, dropped} + {11'b0, dropped_count};

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dropped <= '0;
    end else begin
      dropped <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
    end
  end

  // Select the read value
  always_comb begin
    read_value = '0;
    case (read_word)
      WORD_ID:          read_value = BLOCK_ID;
      WORD_SCRATCH:     read_value = scratch;
      WORD_STATUS:      read_value = {28'b0, station_fault, latency_error, frames_ready, aligned};
      WORD_CORE_ERROR:  read_value = {30'b0, core_error};
      WORD_ALIGN_ERROR: read_value = {16'b0, align_sticky};
      WORD_RING_ERROR:  read_value = {16'b0, ring_sticky};
      WORD_BAD_WORD:    read_value = {16'b0, bad_sticky};
      WORD_READY:       read_value = {16'b0, station_ready};
      WORD_DROPPED:     read_value = {16'b0, dropped};
      default: begin
        for (int index = 0; index < SETTING_WORDS; index++) begin
          if (read_word == WORD_MASK + 10'(index)) begin
            read_value = staged[index];
          end
        end
      end
    endcase
  end

endmodule
