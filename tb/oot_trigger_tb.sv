// Saola-OOT top-level testbench

module oot_trigger_tb;

  // Clocks, resets and ports
  logic clk_core = 1'b0;
  logic clk_ctrl = 1'b0;
  logic clk_link = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ctrl_n = 1'b0;
  logic rst_link_n = 1'b0;
  logic [511:0] link_data = '0;
  logic [15:0] link_valid = '0;
  logic [15:0] link_bc0 = '0;
  logic bc0 = 1'b0;
  logic [65:0] frame_data;
  logic frame_start;
  logic [11:0] axi_awaddr = '0;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  oot_trigger dut (
    .clk_core(clk_core),
    .clk_ctrl(clk_ctrl),
    .clk_link(clk_link),
    .rst_core_n(rst_core_n),
    .rst_ctrl_n(rst_ctrl_n),
    .rst_link_n(rst_link_n),
    .link_data(link_data),
    .link_valid(link_valid),
    .link_bc0(link_bc0),
    .bc0(bc0),
    .frame_data(frame_data),
    .frame_start(frame_start),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  string stem;
  string fc_stem;
  real period_ns;
  real half_ns;
  real link_phase_ns;
  int core_edge = -1;
  int link_edge = -1;
  int end_edge = 0;
  int failures = 0;
  int failure_limit = 10;
  int frames_checked = 0;
  int axi_checked = 0;
  bit finished = 1'b0;

  // Link clock stops and phase drifts
  int stop_edge [$];
  int stop_periods [$];
  int drift_edge [$];
  int drift_ps [$];

  // Loose frame regions
  int loose_begin [$];
  int loose_end [$];
  byte loose_kind [$];

  task automatic fail(input string reason);
    failures++;
    $display("BENCH FAIL %s: %s (core edge %0d, time %0t)", test_name, reason, core_edge, $time);
    if (failures >= failure_limit) begin
      $display("bench: stopping after %0d failures", failures);
      $finish;
    end
  endtask

  function automatic int open_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end
    return handle;
  endfunction

  // Read the case
  initial begin
    string line;
    int handle;
    int count;
    int first;
    int second;
    byte kind;
    if (!$value$plusargs("test=%s", test_name)) test_name = "directed";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.3167;
    if ($value$plusargs("failures=%d", failure_limit)) $display("bench: stopping after %0d failures", failure_limit);
    half_ns = $itor($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    stem = {"tests/cases/", test_name};
    fc_stem = $sformatf("%s.fc%0d", stem, oot_pkg::FIT_CANDIDATES);
    $display("bench: case %s, FIT_CANDIDATES %0d, core period %0.3f ns", test_name, oot_pkg::FIT_CANDIDATES,
             2.0 * half_ns);

    handle = open_file({stem, ".link"});
    while ($fgets(line, handle) != 0) begin
      if (line.len() < 2 || line[0] == "#") continue;
      if (line[0] == "P") begin
        count = $sscanf(line, "P %d", first);
        link_phase_ns = $itor(first) / 1000.0;
      end else if (line[0] == "H") begin
        count = $sscanf(line, "H %d %d", first, second);
        stop_edge.push_back(first);
        stop_periods.push_back(second);
      end else if (line[0] == "D") begin
        count = $sscanf(line, "D %d %d", first, second);
        drift_edge.push_back(first);
        drift_ps.push_back(second);
      end
    end
    $fclose(handle);

    handle = open_file({stem, ".core"});
    while ($fgets(line, handle) != 0) begin
      if (line[0] == "E") count = $sscanf(line, "E %d", end_edge);
    end
    $fclose(handle);

    handle = open_file({fc_stem, ".frames"});
    while ($fgets(line, handle) != 0) begin
      if (line[0] == "L") begin
        count = $sscanf(line, "L %d %d %c", first, second, kind);
        loose_begin.push_back(first);
        loose_end.push_back(second);
        loose_kind.push_back(kind);
      end
    end
    $fclose(handle);
    if (end_edge == 0) begin
      $display("BENCH FAIL %s: case has no end", test_name);
      $finish;
    end
  end

  // Watchdog
  initial begin
    #1;
    #((end_edge + 2000) * 2.0 * half_ns);
    fail("watchdog: the run did not reach its end");
    $finish;
  end

  // Core clock, and the control clock rising with every second core edge
  initial begin
    #1;
    #(2.0 * half_ns - 1.0);
    forever begin
      core_edge = core_edge + 1;
      clk_core = 1'b1;
      clk_ctrl = core_edge % 2 == 0;
      #(half_ns);
      clk_core = 1'b0;
      #(half_ns);
    end
  end

  // Link clock, with its own phase, its drifts and its programmed stops
  // A drift lengthens every link cycle after its edge, so the phase against clk_core moves by that much a cycle.
  // The change is split between the two halves, so a cycle can be shortened to a burst well below a core cycle.
  initial begin
    int stop_index;
    int drift_index;
    real drift_ns;
    stop_index = 0;
    drift_index = 0;
    drift_ns = 0.0;
    #1;
    #(2.0 * half_ns + link_phase_ns - 1.0);
    forever begin
      link_edge = link_edge + 1;
      clk_link = 1'b1;
      if (drift_index < drift_edge.size() && drift_edge[drift_index] == link_edge) begin
        drift_ns = $itor(drift_ps[drift_index]) / 1000.0;
        $display("bench: clk_link drifts by %0d ps a cycle from edge %0d", drift_ps[drift_index], link_edge);
        drift_index++;
      end
      #(3.0 * half_ns + drift_ns / 2.0);
      clk_link = 1'b0;
      #(3.0 * half_ns + drift_ns / 2.0);
      if (stop_index < stop_edge.size() && stop_edge[stop_index] == link_edge) begin
        $display("bench: clk_link stopped after edge %0d for %0d periods", link_edge, stop_periods[stop_index]);
        #(6.0 * half_ns * stop_periods[stop_index]);
        stop_index++;
      end
    end
  end

  task automatic after_core_edge(input int edge_index);
    while (core_edge < edge_index) @(posedge clk_core);
  endtask

  task automatic after_link_edge(input int edge_index);
    while (link_edge < edge_index) @(posedge clk_link);
  endtask

  // Crossing-zero marker and core reset
  initial begin
    string line;
    int handle;
    int count;
    int edge_number;
    int level;
    int offset;
    handle = open_file({stem, ".core"});
    while ($fgets(line, handle) != 0) begin
      if (line.len() < 2 || line[0] == "#") continue;
      if (line[0] == "B") begin
        count = $sscanf(line, "B %d", edge_number);
        after_core_edge(edge_number - 1);
        #1;
        bc0 = 1'b1;
        after_core_edge(edge_number);
        #1;
        bc0 = 1'b0;
      end else if (line[0] == "C") begin
        count = $sscanf(line, "C %d %d %d", edge_number, level, offset);
        after_core_edge(edge_number);
        #($itor(offset) / 1000.0);
        rst_core_n = level[0];
        $display("bench: rst_core_n %0d at core edge %0d", level, core_edge);
      end
    end
    $fclose(handle);
  end

  // Link reset
  initial begin
    string line;
    int handle;
    int count;
    int edge_number;
    int level;
    int offset;
    handle = open_file({stem, ".link"});
    while ($fgets(line, handle) != 0) begin
      if (line[0] != "X") continue;
      count = $sscanf(line, "X %d %d %d", edge_number, level, offset);
      after_link_edge(edge_number);
      #($itor(offset) / 1000.0);
      rst_link_n = level[0];
      $display("bench: rst_link_n %0d after link edge %0d", level, edge_number);
    end
    $fclose(handle);
  end

  // Link words, with link_valid low and a filler pattern on stations that have none
  function automatic logic [31:0] filler(input int edge_index, input int station);
    logic [31:0] value;
    value = 32'(edge_index) * 32'h9E3779B1 ^ 32'(station) * 32'h85EBCA77;
    value = value ^ (value >> 13);
    return value * 32'hC2B2AE3D;
  endfunction

  initial begin
    string line;
    int handle;
    int count;
    int edge_number;
    int station;
    int valid;
    int marker;
    logic [31:0] data;
    bit pending;
    handle = open_file({stem, ".link"});
    pending = 1'b0;
    edge_number = 0;
    for (int edge_index = 0; ; edge_index++) begin
      for (int k = 0; k < 16; k++) begin
        link_data[32*k +: 32] = filler(edge_index, k);
      end
      link_valid = '0;
      link_bc0 = '0;
      forever begin
        if (!pending) begin
          if ($fgets(line, handle) == 0) break;
          if (line[0] != "K") continue;
          count = $sscanf(line, "K %d %d %d %d %h", edge_number, station, valid, marker, data);
          pending = 1'b1;
        end
        if (edge_number != edge_index) break;
        link_data[32*station +: 32] = data;
        link_valid[station] = valid[0];
        link_bc0[station] = marker[0];
        pending = 1'b0;
      end
      after_link_edge(edge_index);
      #2;
    end
  end

  // The reset held from time zero acts at the first edge, so power-up is judged as any other assertion.
  int ctrl_release_edge = -100;
  int ctrl_assert_edge = 0;
  bit axi_done = 1'b0;

  // AXI4-Lite master
  task automatic ctrl_edge;
    @(posedge clk_ctrl);
  endtask

  task automatic axi_write_take(input int present_edge, input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, input int gap, input int bound);
    int waited;
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_wvalid = gap == 0;
    waited = 0;
    forever begin
      ctrl_edge();
      waited++;
      if (axi_awready !== axi_wready) fail($sformatf("write to %03h: awready %b and wready %b differ", address,
                                                      axi_awready, axi_wready));
      if (!axi_wvalid && axi_awready) fail($sformatf("write to %03h: address taken without data", address));
      if (axi_awready && axi_wready && axi_wvalid) break;
      if (waited == gap) begin
        #1;
        axi_wvalid = 1'b1;
        continue;
      end
      if (waited > gap + bound) begin
        fail($sformatf("write to %03h presented at edge %0d not taken", address, present_edge));
        break;
      end
    end
    #1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;

    // Change the write channels with valid low, as a master may, so that a slave that reads them after the
    // handshake fails
    axi_awaddr = ~address;
    axi_wdata = ~data;
    axi_wstrb = ~strobe;
  endtask

  task automatic axi_write(input int present_edge, input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input int expect_resp, input int gap, input int bound);
    int waited;
    axi_write_take(present_edge, address, data, strobe, gap, bound);
    waited = 0;
    forever begin
      ctrl_edge();
      waited++;
      if (axi_awready || axi_wready) fail($sformatf("write to %03h: ready held after the handshake", address));
      if (axi_bvalid) break;
      if (waited > 3) begin
        fail($sformatf("write to %03h: no response", address));
        return;
      end
    end
    #1;
    axi_bready = 1'b1;
    ctrl_edge();
    if (!axi_bvalid) fail($sformatf("write to %03h: bvalid dropped before bready", address));
    if (axi_bresp !== 2'(expect_resp)) fail($sformatf("write to %03h: bresp %0d, expected %0d", address, axi_bresp,
                                                      expect_resp));
    #1;
    axi_bready = 1'b0;
    axi_checked++;
  endtask

  // A write is done once axi_bvalid rises. The control reset then asserts at the given offset from that
  // edge, before the response is taken, and the case reads the outcome after the release.
  task automatic axi_write_reset(input int present_edge, input logic [11:0] address, input logic [31:0] data,
                                 input logic [3:0] strobe, input int offset_ps, input int bound);
    int waited;
    axi_write_take(present_edge, address, data, strobe, 0, bound);
    waited = 0;
    forever begin
      ctrl_edge();
      #1;
      waited++;
      if (axi_bvalid) break;
      if (waited > 3) begin
        fail($sformatf("write to %03h: no response", address));
        break;
      end
    end
    #($itor(offset_ps) / 1000.0 - 1.0);
    rst_ctrl_n = 1'b0;
    ctrl_assert_edge = core_edge;
    $display("bench: rst_ctrl_n 0 at core edge %0d, %0d ps after axi_bvalid rose for the write to %03h", core_edge,
             offset_ps, address);
  endtask

  task automatic axi_read_wait(input int present_edge, input logic [11:0] address, input logic [31:0] expect_data,
                               input logic [31:0] expect_mask, input int expect_resp, input int bound);
    int waited;
    waited = 0;
    forever begin
      ctrl_edge();
      waited++;
      if (axi_arready) break;
      if (waited > bound) begin
        fail($sformatf("read of %03h presented at edge %0d not taken", address, present_edge));
        break;
      end
    end
    #1;
    axi_arvalid = 1'b0;
    waited = 0;
    forever begin
      ctrl_edge();
      waited++;
      if (axi_arready) fail($sformatf("read of %03h: arready held after the handshake", address));
      if (axi_rvalid) break;
      if (waited > 3) begin
        fail($sformatf("read of %03h: no response", address));
        return;
      end
    end
    #1;
    axi_rready = 1'b1;
    ctrl_edge();
    if (!axi_rvalid) fail($sformatf("read of %03h: rvalid dropped before rready", address));
    if (((axi_rdata ^ expect_data) & expect_mask) != 0 || $isunknown(axi_rdata & expect_mask))
      fail($sformatf("read of %03h: data %08h, expected %08h under mask %08h", address, axi_rdata, expect_data,
                     expect_mask));
    if (axi_rresp !== 2'(expect_resp)) fail($sformatf("read of %03h: rresp %0d, expected %0d", address, axi_rresp,
                                                      expect_resp));
    #1;
    axi_rready = 1'b0;
    axi_checked++;
  endtask

  initial begin
    string line;
    int handle;
    int count;
    int edge_number;
    int level;
    int offset;
    int gap;
    int bound;
    int response;
    int read_response;
    logic [11:0] address;
    logic [11:0] read_address;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [31:0] mask;
    logic [3:0] strobe;
    byte kind;
    handle = open_file({fc_stem, ".axi"});
    while ($fgets(line, handle) != 0) begin
      if (line.len() < 2 || line[0] == "#") continue;
      kind = line[0];
      count = $sscanf(line, "%c %d", kind, edge_number);
      if (core_edge > edge_number) fail($sformatf("AXI command for edge %0d is late", edge_number));
      after_core_edge(edge_number);
      // Reset release counts two clk_ctrl edges for the synchronizer before the slave takes anything.
      bound = core_edge - ctrl_release_edge < 8 ? 5 : 3;
      if (kind == "T") begin
        count = $sscanf(line, "T %d %d %d", edge_number, level, offset);
        #($itor(offset) / 1000.0);
        rst_ctrl_n = level[0];
        if (level == 0) ctrl_assert_edge = core_edge;
        else ctrl_release_edge = core_edge;
        $display("bench: rst_ctrl_n %0d at core edge %0d", level, core_edge);
      end else if (kind == "W") begin
        count = $sscanf(line, "W %d %h %h %h %d", edge_number, address, data, strobe, response);
        #1;
        axi_write(edge_number, address, data, strobe, response, 0, bound);
      end else if (kind == "I") begin
        count = $sscanf(line, "I %d %h %h %h %d", edge_number, address, data, strobe, offset);
        #1;
        axi_write_reset(edge_number, address, data, strobe, offset, bound);
      end else if (kind == "A") begin
        count = $sscanf(line, "A %d %h %h %h %d %d", edge_number, address, data, strobe, response, gap);
        #1;
        axi_write(edge_number, address, data, strobe, response, gap, bound);
      end else if (kind == "R") begin
        count = $sscanf(line, "R %d %h %h %h %d", edge_number, address, data, mask, response);
        #1;
        axi_araddr = address;
        axi_arvalid = 1'b1;
        axi_read_wait(edge_number, address, data, mask, response, bound);
      end else if (kind == "D") begin
        count = $sscanf(line, "D %d %h %h %h %d %h %h %h %d", edge_number, address, data, strobe, response,
                        read_address, read_data, mask, read_response);
        #1;
        axi_araddr = read_address;
        axi_arvalid = 1'b1;
        axi_write(edge_number, address, data, strobe, response, 0, bound);
        axi_read_wait(edge_number, read_address, read_data, mask, read_response, 3);
      end
    end
    $fclose(handle);
    axi_done = 1'b1;
  end

  // One transaction at a time: nothing is taken before the previous response handshake
  bit axi_outstanding = 1'b0;

  always @(posedge clk_ctrl) begin
    bit write_taken;
    bit read_taken;
    write_taken = axi_awvalid && axi_awready && axi_wvalid && axi_wready;
    read_taken = axi_arvalid && axi_arready;
    if ((write_taken || read_taken) && axi_outstanding) fail("AXI transaction taken before the previous response");
    if (write_taken && read_taken) fail("AXI write and read taken on one edge");
    if ((axi_bvalid || axi_rvalid) && !axi_outstanding && rst_ctrl_n) fail("AXI response without a transaction");
    if (axi_bvalid && axi_bready || axi_rvalid && axi_rready) axi_outstanding <= 1'b0;
    if (write_taken || read_taken) axi_outstanding <= 1'b1;
    if (!rst_ctrl_n) axi_outstanding <= 1'b0;
  end

  // Control port idle while its domain is in reset
  always @(posedge clk_ctrl) begin
    if (!rst_ctrl_n && core_edge > ctrl_assert_edge + 2 || rst_ctrl_n && core_edge < ctrl_release_edge + 4) begin
      if (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid)
        fail("AXI ready or valid high while the control domain is in reset");
    end
  end

  // Expected frames
  int expect_edge = -1;
  logic [65:0] expect_value;
  logic [65:0] expect_mask;
  int run_left = 0;
  int run_crossing;
  logic [1:0] run_header;
  logic [3:0] run_status;
  logic [3:0] run_status_mask;
  int frames_handle;
  bit frames_done = 1'b0;

  task automatic next_expect;
    string line;
    int count;
    int edge_number;
    int run_count;
    int header;
    logic [65:0] value;
    logic [65:0] mask;
    if (run_left > 0) begin
      run_left--;
      expect_edge += 3;
      run_crossing = (run_crossing + 1) % 3564;
      expect_value = {run_header, 12'(run_crossing), 48'd0, run_status};
      expect_mask = {62'h3FFFFFFFFFFFFFFF, run_status_mask};
      return;
    end
    forever begin
      if ($fgets(line, frames_handle) == 0) begin
        frames_done = 1'b1;
        expect_edge = 32'h7FFFFFFF;
        return;
      end
      if (line[0] == "F") begin
        count = $sscanf(line, "F %d %h %h", edge_number, value, mask);
        expect_edge = edge_number;
        expect_value = value;
        expect_mask = mask;
        return;
      end
      if (line[0] == "Z") begin
        count = $sscanf(line, "Z %d %d %d %d %h %h", edge_number, run_count, run_crossing, header, run_status,
                        run_status_mask);
        run_header = 2'(header);
        expect_edge = edge_number;
        run_left = run_count - 1;
        expect_value = {run_header, 12'(run_crossing), 48'd0, run_status};
        expect_mask = {62'h3FFFFFFFFFFFFFFF, run_status_mask};
        return;
      end
    end
  endtask

  initial begin
    frames_handle = open_file({fc_stem, ".frames"});
    next_expect();
  end

  function automatic byte loose_at(input int edge_index);
    for (int i = 0; i < loose_begin.size(); i++) begin
      if (edge_index >= loose_begin[i] && edge_index < loose_end[i]) return loose_kind[i];
    end
    return 0;
  endfunction

  // Frame checks at the pins, sampled in the middle of each clk_core cycle
  int last_start = -100;
  logic [65:0] last_frame;
  int hold_left = 0;
  int core_low_since = 0;
  int first_strict = -1;
  int last_strict = -1;
  int strict_count = 0;

  always @(negedge rst_core_n) core_low_since = core_edge;

  always @(negedge clk_core) begin
    byte loose;
    if (core_edge >= 0 && !finished) begin
      loose = loose_at(core_edge);
      // The case ends three cycles before its last edge, so a frame may start there unlisted.
      if (core_edge > end_edge - 3) loose = "J";
      if (!rst_core_n) begin
        if (core_edge > core_low_since && (frame_start !== 1'b0 || frame_data !== '0))
          fail("frame outputs not low during core reset");
        hold_left = 0;
      end else if (core_edge == expect_edge) begin
        if (frame_start !== 1'b1) begin
          fail($sformatf("no frame_start where the frame of crossing %0d was due", expect_value[63:52]));
        end else begin
          if (((frame_data ^ expect_value) & expect_mask) != 0 || $isunknown(frame_data & expect_mask))
            fail($sformatf("frame %017h, expected %017h under mask %017h", frame_data, expect_value, expect_mask));
          frame_invariants();
          if (first_strict < 0) first_strict = core_edge;
          last_strict = core_edge;
          strict_count++;
        end
        frames_checked++;
        last_start = core_edge;
        last_frame = frame_data;
        hold_left = 2;
        next_expect();
        while (expect_edge <= core_edge) next_expect();
      end else if (frame_start === 1'b1) begin
        if (loose == 0) begin
          fail($sformatf("unexpected frame_start, frame %017h", frame_data));
        end else begin
          frame_invariants();
          if (loose == "U" && last_start >= loose_begin_of(core_edge) && core_edge - last_start != 3)
            fail($sformatf("unaligned frames %0d cycles apart", core_edge - last_start));
        end
        last_start = core_edge;
        last_frame = frame_data;
        hold_left = 2;
      end else begin
        if (hold_left > 0 && frame_data !== last_frame && loose != "J")
          fail("frame_data not held for three cycles");
        if (core_edge > expect_edge) begin
          fail("expected frame missed");
          next_expect();
        end
      end
      if (frame_start !== 1'b1 && hold_left > 0) hold_left--;
      if (core_edge % 3000 == 0)
        $display("bench: core edge %0d, %0d frames and %0d AXI transactions checked, %0d failures", core_edge,
                 frames_checked, axi_checked, failures);
    end
  end

  function automatic int loose_begin_of(input int edge_index);
    for (int i = 0; i < loose_begin.size(); i++) begin
      if (edge_index >= loose_begin[i] && edge_index < loose_end[i]) return loose_begin[i];
    end
    return 0;
  endfunction

  task automatic frame_invariants;
    if (frame_data[65:64] == 2'b10) begin
      if (!frame_data[1] || frame_data[51:4] != '0 || frame_data[0])
        fail($sformatf("frame sent not ready carries a slot: %017h", frame_data));
    end else if (frame_data[65:64] == 2'b01) begin
      if (frame_data[1]) fail($sformatf("ready frame with its not-ready bit set: %017h", frame_data));
    end else begin
      fail($sformatf("frame header %b", frame_data[65:64]));
    end
  endtask

  // End of the run
  initial begin
    #1;
    after_core_edge(end_edge);
    @(negedge clk_core);
    finished = 1'b1;
    if (!frames_done && expect_edge <= end_edge - 3) fail($sformatf("frames left unchecked from edge %0d", expect_edge));
    if (!axi_done) fail("AXI commands left unexecuted at the end of the case");
    if (test_name == "workload" && strict_count > 1)
      $display("FIGURE cycles_per_crossing %0.3f", $itor(last_strict - first_strict) / $itor(strict_count - 1));
    $display("bench: %s ends at core edge %0d, %0d frames and %0d AXI transactions checked", test_name, core_edge,
             frames_checked, axi_checked);
    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
