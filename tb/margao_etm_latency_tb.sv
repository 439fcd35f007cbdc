// Envelope latency and I/Q alignment testbench

module margao_etm_latency_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_HIGH = 0.455;
  localparam real CLK_LOW = 0.454;
  localparam real HCLK_HALF = 1.25;
  localparam real HCLK_PHASE = 0.37;
  localparam real SAMPLE_LEAD = 0.05;
  localparam real DRIVE_DELAY = 0.3;

  localparam int SPEC_LATENCY = 32;
  localparam int CORE_ZERO_AFTER_RISE = 5;
  localparam int FRAME = 64;
  localparam int SETTLE_SAMPLES = 48;
  localparam int TAIL_SAMPLES = 32;
  localparam int SEARCH_MARGIN = 40;
  localparam int MAX_EDGES = 1 << 15;
  localparam int BUS_TIMEOUT = 400;
  localparam int MAX_REPORTS = 8;
  localparam real WATCHDOG_NS = 40000.0;

  localparam logic [11:0] ENABLE_ADDR = 12'h000;
  localparam logic [11:0] COMMIT_ADDR = 12'h004;
  localparam logic [11:0] FLOOR_ADDR = 12'h008;
  localparam logic [11:0] DELAY_ADDR = 12'h010;
  localparam logic [11:0] COEF_ADDR = 12'h040;
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  // Impulse settings
  // With FLOOR at 2.0 every marked sample shapes to the floor, and only the
  // impulse (-1, -1) rises above it. The fractional-delay set (-2, 0, 2, 2)
  // turns the impulse's small negative halfband tap into a 1,651 LSB step of
  // x0 alone, so either c0 changes or e0 moves c1 by at least one code. The
  // first code pair that carries the impulse therefore always differs from
  // the reference, whatever the requantizer state.
  localparam logic [15:0] FLOOR_LEVEL = 16'h1000;
  localparam logic [63:0] COEFS = {16'h7fff, 16'h7fff, 16'h0000, 16'h8000};
  localparam logic [15:0] IMPULSE = 16'h8000;

  localparam logic [35:0] DELAYS = {9'd511, 9'd255, 9'd1, 9'd0};
  localparam int DELAY_COUNT = 4;
  localparam int KINDS = 3;

  logic        clk;
  logic        rst_n;
  logic [15:0] dut_tx_i;
  logic [15:0] dut_tx_q;
  logic        dut_tx_valid;
  logic [15:0] ref_tx_i;
  logic [15:0] ref_tx_q;
  logic        ref_tx_valid;
  logic [61:0] dut_sm_enable;
  logic [15:0] dut_dac_i;
  logic [15:0] dut_dac_q;
  logic        dut_dac_valid;
  logic [61:0] ref_sm_enable;
  logic [15:0] ref_dac_i;
  logic [15:0] ref_dac_q;
  logic        ref_dac_valid;
  logic        hclk;
  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] dut_hrdata;
  logic        dut_hreadyout;
  logic        dut_hresp;
  logic [31:0] ref_hrdata;
  logic        ref_hreadyout;
  logic        ref_hresp;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic        scan_mode;
  logic [7:0]  dut_scan_out;
  logic [7:0]  ref_scan_out;

  event clk_sample;
  event hclk_sample;

  // Inputs as captured by the device under test
  logic [15:0] sent_i [MAX_EDGES];
  logic [15:0] sent_q [MAX_EDGES];
  logic        sent_valid [MAX_EDGES];

  int          edge_count;
  int          rise_edge;
  int          core_zero;
  int          expected_latency;
  bit          streaming;
  bit          armed;
  bit          impulse_pending;
  int          impulse_edge;
  int          delay;
  int          judge_from;
  int          judge_to;
  int          envelope_latency;
  int          iq_impulse;
  int          iq_min;
  int          iq_max;
  int          iq_samples;
  int          iq_judged;
  int          iq_mismatches;
  int          problems;
  int          segment_problems;
  int          rows;
  int          failed_rows;
  string       kind;

  margao_etm dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tx_i      (dut_tx_i),
    .tx_q      (dut_tx_q),
    .tx_valid  (dut_tx_valid),
    .sm_enable (dut_sm_enable),
    .dac_i     (dut_dac_i),
    .dac_q     (dut_dac_q),
    .dac_valid (dut_dac_valid),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (dut_hrdata),
    .hreadyout (dut_hreadyout),
    .hresp     (dut_hresp),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_mode (scan_mode),
    .scan_out  (dut_scan_out)
  );

  // The reference sees the same stream without the impulse
  margao_etm reference (
    .clk       (clk),
    .rst_n     (rst_n),
    .tx_i      (ref_tx_i),
    .tx_q      (ref_tx_q),
    .tx_valid  (ref_tx_valid),
    .sm_enable (ref_sm_enable),
    .dac_i     (ref_dac_i),
    .dac_q     (ref_dac_q),
    .dac_valid (ref_dac_valid),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (ref_hrdata),
    .hreadyout (ref_hreadyout),
    .hresp     (ref_hresp),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_mode (scan_mode),
    .scan_out  (ref_scan_out)
  );

  assign hready = dut_hreadyout;

  // Core clock
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_LOW - SAMPLE_LEAD);
      -> clk_sample;
      #(SAMPLE_LEAD);
      clk = 1'b1;
      #(CLK_HIGH);
      clk = 1'b0;
    end
  end

  // Fabric clock
  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE);
    forever begin
      #(HCLK_HALF - SAMPLE_LEAD);
      -> hclk_sample;
      #(SAMPLE_LEAD);
      hclk = 1'b1;
      #(HCLK_HALF);
      hclk = 1'b0;
    end
  end

  always @(posedge clk) edge_count = edge_count + 1;

  // Report a fault of the current row
  task automatic problem(input string text);
    problems = problems + 1;
    segment_problems = segment_problems + 1;
    if (problems <= MAX_REPORTS) begin
      $display("latency: %s at %0.3f ns, clk edge %0d", text, $realtime, edge_count);
    end
  endtask

  // Drive marked samples
  // Each sample carries its own clk edge number, 10 bits in I and 10 in Q,
  // small enough to stay under the floor. Every seventh sample is invalid.
  always @(negedge clk) begin
    int next;
    logic [15:0] marker_i;
    logic [15:0] marker_q;
    logic        marker_valid;

    next = edge_count + 1;
    if (next >= MAX_EDGES) begin
      $display("latency: FAIL, run longer than %0d clk edges", MAX_EDGES);
      $finish;
    end
    marker_i = 16'(next % 1024) - 16'd512;
    marker_q = 16'((next / 1024) % 1024) - 16'd512;
    marker_valid = (next % 7) != 3;
    if (!streaming) begin
      marker_i = '0;
      marker_q = '0;
      marker_valid = 1'b0;
    end
    ref_tx_i = marker_i;
    ref_tx_q = marker_q;
    ref_tx_valid = marker_valid;
    dut_tx_i = marker_i;
    dut_tx_q = marker_q;
    dut_tx_valid = marker_valid;
    if (impulse_pending) begin
      dut_tx_i = IMPULSE;
      dut_tx_q = IMPULSE;
      dut_tx_valid = 1'b1;
      impulse_edge = next;
      impulse_pending = 1'b0;
    end
    sent_i[next] = dut_tx_i;
    sent_q[next] = dut_tx_q;
    sent_valid[next] = dut_tx_valid;
  end

  // Find the clk edge that a delayed sample was captured at
  function automatic int source_edge(logic [15:0] i, logic [15:0] q);
    logic [15:0] low;
    logic [15:0] high;

    if (i == IMPULSE && q == IMPULSE) return impulse_edge;
    low = i + 16'd512;
    high = q + 16'd512;
    if (low > 16'd1023 || high > 16'd1023) return -1;
    return int'(low) + 1024 * int'(high);
  endfunction

  // Measure before each clk edge
  // The outputs seen here were loaded at clk edge edge_count.
  always @(clk_sample) begin
    int now;
    int source;
    int measured;
    logic [15:0] want_i;
    logic [15:0] want_q;

    now = edge_count;
    if (armed) begin

      // Envelope: first code pair that differs from the reference
      if ($isunknown(dut_sm_enable) || $isunknown(ref_sm_enable)) begin
        problem($sformatf("unknown sm_enable %h / %h", dut_sm_enable, ref_sm_enable));
      end else if (dut_sm_enable != ref_sm_enable && envelope_latency < 0) begin
        if (impulse_edge < 0 || now <= impulse_edge) begin
          problem("sm_enable differs from the reference before the impulse");
        end else begin
          envelope_latency = now - impulse_edge;
        end
      end

      // I/Q: every cycle against the expected delay
      if ($isunknown({dut_dac_valid, dut_dac_i, dut_dac_q})) begin
        problem($sformatf("unknown dac output %b %h %h", dut_dac_valid, dut_dac_i, dut_dac_q));
      end else begin
        if (!dut_dac_valid && (dut_dac_i != '0 || dut_dac_q != '0)) begin
          problem($sformatf("dac_i %h, dac_q %h while dac_valid is low", dut_dac_i, dut_dac_q));
        end
        source = now - expected_latency - delay;
        if (source >= judge_from && source <= judge_to) begin
          iq_judged = iq_judged + 1;
          want_i = sent_valid[source] ? sent_i[source] : 16'h0;
          want_q = sent_valid[source] ? sent_q[source] : 16'h0;
          if (dut_dac_valid !== sent_valid[source] || dut_dac_i !== want_i || dut_dac_q !== want_q) begin
            iq_mismatches = iq_mismatches + 1;
            problem($sformatf("dac %b %h %h, expected %b %h %h from clk edge %0d", dut_dac_valid, dut_dac_i, dut_dac_q,
                              sent_valid[source], want_i, want_q, source));
          end
        end

        // I/Q: delay of each marked sample
        if (dut_dac_valid) begin
          source = source_edge(dut_dac_i, dut_dac_q);
          if (source >= judge_from && source <= judge_to) begin
            measured = now - source;
            iq_samples = iq_samples + 1;
            if (iq_min < 0 || measured < iq_min) iq_min = measured;
            if (measured > iq_max) iq_max = measured;
            if (source == impulse_edge) iq_impulse = measured;
          end
        end
      end
    end
  end

  // Compare the two slaves
  always @(hclk_sample) begin
    if (hresetn === 1'b1 && (dut_hreadyout !== ref_hreadyout || dut_hresp !== ref_hresp)) begin
      problem("the two instances answer the bus differently");
    end
  end

  // Write one register, and fail on anything but OKAY
  task automatic bus_write(input string name, input logic [11:0] address, input logic [31:0] data,
                           output int done_edge);
    int waits;

    hsel = 1'b1;
    htrans = TRANS_NONSEQ;
    haddr = address;
    hwrite = 1'b1;
    hsize = 3'd2;

    // Wait for the address phase to be taken
    waits = 0;
    @(hclk_sample);
    while (dut_hreadyout !== 1'b1 && waits < BUS_TIMEOUT) begin
      waits = waits + 1;
      @(hclk_sample);
    end
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwdata = data;

    // Wait for the response
    waits = 0;
    @(hclk_sample);
    while (dut_hreadyout !== 1'b1 && waits < BUS_TIMEOUT) begin
      waits = waits + 1;
      @(hclk_sample);
    end
    done_edge = edge_count;
    if (waits >= BUS_TIMEOUT) begin
      problem($sformatf("write %s has no response after %0d waits", name, waits));
    end else if (dut_hresp !== 1'b0) begin
      problem($sformatf("write %s answered %b", name, dut_hresp));
    end
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  // Write the pending set for one delay and commit it
  task automatic program_delay(input int value, output int done_edge);
    bus_write("FLOOR", FLOOR_ADDR, {16'h0, FLOOR_LEVEL}, done_edge);
    for (int t = 0; t < 4; t++) begin
      bus_write($sformatf("FD_COEF[%0d]", t), COEF_ADDR + 12'(4 * t), {16'h0, COEFS[16 * t +: 16]}, done_edge);
    end
    bus_write("DELAY", DELAY_ADDR, 32'(value), done_edge);
    bus_write("COMMIT", COMMIT_ADDR, 32'h0, done_edge);
  endtask

  // Release rst_n and note core edge 0
  task automatic release_core(input real after_edge);
    @(posedge clk);
    #(after_edge);
    rst_n = 1'b1;
    rise_edge = edge_count;
    core_zero = rise_edge + CORE_ZERO_AFTER_RISE;
  endtask

  // Reset or restart, program the delay and place the impulse
  task automatic run_row(input int kind_index, input int value);
    int done_edge;
    int boundary;
    int settle_from;

    delay = value;
    segment_problems = 0;
    envelope_latency = -1;
    iq_impulse = -1;
    iq_min = -1;
    iq_max = -1;
    iq_samples = 0;
    iq_judged = 0;
    iq_mismatches = 0;
    impulse_edge = -1;
    judge_from = MAX_EDGES;
    judge_to = MAX_EDGES;

    case (kind_index)

      // Pulse rst_n for eight cycles with the inputs idle
      0: begin
        kind = "rst_n";
        armed = 1'b0;
        streaming = 1'b0;
        @(posedge clk);
        #(0.1);
        rst_n = 1'b0;
        repeat (8) @(posedge clk);
        release_core(CLK_HIGH / 2.0);
        streaming = 1'b1;
        armed = 1'b1;
        $display("latency: %s released at %0.3f ns, core edge 0 is clk edge %0d", kind, $realtime, core_zero);
        if (value == 0) judge_from = core_zero + 1;
        repeat (8) @(posedge hclk);
        #(DRIVE_DELAY);
        program_delay(value, done_edge);
        if (value != 0) judge_from = done_edge + 1;
        settle_from = done_edge;
      end

      // Pulse rst_n for three cycles in mid-stream, on the bus clock's phase
      1: begin
        kind = "rst_n_short";
        armed = 1'b0;
        @(posedge hclk);
        #(0.7);
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        release_core(CLK_HIGH + CLK_LOW - 0.15);
        armed = 1'b1;
        $display("latency: %s released at %0.3f ns, core edge 0 is clk edge %0d", kind, $realtime, core_zero);
        if (value == 0) judge_from = core_zero + 1;
        repeat (8) @(posedge hclk);
        #(DRIVE_DELAY);
        program_delay(value, done_edge);
        if (value != 0) judge_from = done_edge + 1;
        settle_from = done_edge;
      end

      // Stop the datapath through ENABLE and start it again
      default: begin
        kind = "enable";
        armed = 1'b0;
        bus_write("ENABLE", ENABLE_ADDR, 32'h0, done_edge);
        repeat (2) @(posedge hclk);
        armed = 1'b1;
        program_delay(value, done_edge);
        bus_write("ENABLE", ENABLE_ADDR, 32'h1, done_edge);
        boundary = core_zero + FRAME * ((done_edge - core_zero) / FRAME);
        judge_from = boundary + 1;
        settle_from = boundary + 1;
        $display("latency: %s restarted at clk edge %0d, answered at %0d", kind, judge_from, done_edge);
      end
    endcase

    // Place the impulse once the baseline has settled
    while (edge_count < settle_from + SETTLE_SAMPLES) @(posedge clk);
    impulse_pending = 1'b1;
    while (impulse_edge < 0) @(posedge clk);
    judge_to = impulse_edge + TAIL_SAMPLES;
    $display("latency: %s, DELAY %0d, impulse captured at clk edge %0d, samples judged from %0d", kind, value,
             impulse_edge, judge_from);

    // Run past the last judged sample
    while (edge_count < judge_to + SPEC_LATENCY + value + SEARCH_MARGIN
           || edge_count < judge_to + expected_latency + value + SEARCH_MARGIN) @(posedge clk);
    armed = 1'b0;

    // Give the row
    if (envelope_latency < 0) problem("no change of sm_enable after the impulse");
    if (iq_impulse < 0) problem("the impulse never reached dac_i and dac_q");
    if (iq_judged != judge_to - judge_from + 1) problem($sformatf("%0d I/Q cycles judged", iq_judged));
    if (envelope_latency != expected_latency) problem($sformatf("envelope latency %0d", envelope_latency));
    if (iq_impulse != expected_latency + value || iq_min != iq_max || iq_min != iq_impulse) begin
      problem($sformatf("I/Q delay %0d, %0d to %0d over the marked samples", iq_impulse, iq_min, iq_max));
    end
    rows = rows + 1;
    if (segment_problems) failed_rows = failed_rows + 1;
    $display("latency: result reset=%s delay=%0d envelope=%0d expected_envelope=%0d iq=%0d expected_iq=%0d iq_min=%0d iq_max=%0d iq_samples=%0d iq_cycles=%0d iq_mismatches=%0d status=%s",
             kind, value, envelope_latency, expected_latency, iq_impulse, expected_latency + value, iq_min, iq_max,
             iq_samples, iq_judged, iq_mismatches, segment_problems ? "FAIL" : "PASS");
  endtask

  // Fill both table banks with a straight line
  // The table keeps its contents through every reset and is never written
  // here, so the words are loaded directly (value a x 256, slope 256).
  initial begin
    for (int word = 0; word < 256; word++) begin
`ifdef NETLIST
      dut.\u_table_bank0.u_macro .mem[word] = {16'd256, 16'(word * 256)};
      dut.\u_table_bank1.u_macro .mem[word] = {16'd256, 16'(word * 256)};
      reference.\u_table_bank0.u_macro .mem[word] = {16'd256, 16'(word * 256)};
      reference.\u_table_bank1.u_macro .mem[word] = {16'd256, 16'(word * 256)};
`else
      dut.u_table_bank0.u_macro.mem[word] = {16'd256, 16'(word * 256)};
      dut.u_table_bank1.u_macro.mem[word] = {16'd256, 16'(word * 256)};
      reference.u_table_bank0.u_macro.mem[word] = {16'd256, 16'(word * 256)};
      reference.u_table_bank1.u_macro.mem[word] = {16'd256, 16'(word * 256)};
`endif
    end
  end

  // Stop a hung run
  initial begin
    #(WATCHDOG_NS);
    $display("latency: FAIL, watchdog at %0.1f ns", $realtime);
    $finish;
  end

  initial begin
    edge_count = 0;
    streaming = 1'b0;
    armed = 1'b0;
    impulse_pending = 1'b0;
    impulse_edge = -1;
    problems = 0;
    rows = 0;
    failed_rows = 0;
    delay = 0;
    judge_from = MAX_EDGES;
    judge_to = MAX_EDGES;
    if (!$value$plusargs("expect_latency=%d", expected_latency)) expected_latency = SPEC_LATENCY;
    $display("latency: expecting envelope latency %0d and I/Q delay %0d + DELAY", expected_latency, expected_latency);

    // Hold scan off and both resets low
    hsel = 1'b0;
    haddr = '0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = '0;
    hprot = '0;
    hwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (40) @(posedge clk);
    release_core(CLK_HIGH / 2.0);
    @(posedge hclk);
    #(HCLK_HALF);
    hresetn = 1'b1;
    $display("latency: both resets released at %0.3f ns", $realtime);
    repeat (8) @(posedge hclk);
    #(DRIVE_DELAY);

    // Run every reset at every delay
    for (int d = 0; d < DELAY_COUNT; d++) begin
      for (int kind_index = 0; kind_index < KINDS; kind_index++) begin
        run_row(kind_index, int'(DELAYS[9 * d +: 9]));
      end
    end

    // Give the verdict
    $display("latency: %0d rows, %0d failed, %0d faults", rows, failed_rows, problems);
    if (rows == KINDS * DELAY_COUNT && failed_rows == 0 && problems == 0) begin
      $display("latency: PASS");
    end else begin
      $display("latency: FAIL, %0d of %0d rows failed", failed_rows, rows);
    end
    $finish;
  end

endmodule
