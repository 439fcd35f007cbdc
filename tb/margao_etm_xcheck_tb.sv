// Four-state reset testbench

module margao_etm_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_HIGH = 0.455;
  localparam real CLK_LOW = 0.454;
  localparam real HCLK_HALF = 1.25;
  localparam real HCLK_PHASE = 0.37;
  localparam real SAMPLE_LEAD = 0.05;
  localparam real DRIVE_DELAY = 0.3;

  // The interface gives 4 clk edges for the safe code after rst_n falls.
  // hreadyout and hresp are forced at once by hresetn, but the first hclk edge
  // after the fall still shows the address phase captured before it.
  localparam int CORE_SAFE_EDGES = 4;
  localparam int BUS_SAFE_EDGES = 1;

  localparam int RUN_CYCLES = 300;
  localparam int BUS_TIMEOUT = 200;
  localparam int MAX_REPORTS = 10;
  localparam real WATCHDOG_NS = 5000.0;

  localparam logic [11:0] ENABLE_ADDR = 12'h000;
  localparam logic [11:0] COMMIT_ADDR = 12'h004;
  localparam logic [11:0] FLOOR_ADDR = 12'h008;
  localparam logic [11:0] SLEW_ADDR = 12'h00c;
  localparam logic [11:0] DELAY_ADDR = 12'h010;
  localparam logic [11:0] STATUS_ADDR = 12'h014;
  localparam logic [11:0] TABLE_ADDR = 12'h400;
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  logic        clk;
  logic        rst_n;
  logic [15:0] tx_i;
  logic [15:0] tx_q;
  logic        tx_valid;
  logic [61:0] sm_enable;
  logic [15:0] dac_i;
  logic [15:0] dac_q;
  logic        dac_valid;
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
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic        scan_mode;
  logic [7:0]  scan_out;

  event clk_sample;
  event hclk_sample;

  logic        streaming;
  logic [31:0] lfsr;
  int          core_edges;
  int          core_reset_edges;
  int          bus_reset_edges;
  bit          core_armed;
  bit          bus_armed;
  int          core_samples;
  int          bus_samples;
  int          unknowns;
  int          bus_failures;
  int          accesses;
  int          phase_start;

  margao_etm dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tx_i      (tx_i),
    .tx_q      (tx_q),
    .tx_valid  (tx_valid),
    .sm_enable (sm_enable),
    .dac_i     (dac_i),
    .dac_q     (dac_q),
    .dac_valid (dac_valid),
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
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_mode (scan_mode),
    .scan_out  (scan_out)
  );

  // Close the bus on this one slave
  assign hready = hreadyout;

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

  // Count edges, and edges in reset
  always @(posedge clk) begin
    core_edges = core_edges + 1;
    if (rst_n === 1'b0) begin
      core_reset_edges = core_reset_edges + 1;
      if (core_reset_edges >= CORE_SAFE_EDGES) core_armed = 1'b1;
    end
  end

  always @(negedge rst_n) core_reset_edges = 0;

  always @(posedge hclk) begin
    if (hresetn === 1'b0) begin
      bus_reset_edges = bus_reset_edges + 1;
      if (bus_reset_edges >= BUS_SAFE_EDGES) bus_armed = 1'b1;
    end
  end

  always @(negedge hresetn) bus_reset_edges = 0;

  // Report an unknown output
  task automatic note_unknown(input string what);
    unknowns = unknowns + 1;
    if (unknowns <= MAX_REPORTS) begin
      $display("xcheck: unknown %s at %0.3f ns", what, $realtime);
    end
  endtask

  // Judge the core outputs before each clk edge
  always @(clk_sample) begin
    if (core_armed) begin
      core_samples = core_samples + 1;
      if ($isunknown(sm_enable)) note_unknown($sformatf("sm_enable %h", sm_enable));
      if ($isunknown(dac_valid)) note_unknown($sformatf("dac_valid %b", dac_valid));
    end
  end

  // Judge the bus outputs before each hclk edge
  always @(hclk_sample) begin
    if (bus_armed) begin
      bus_samples = bus_samples + 1;
      if ($isunknown(hreadyout)) note_unknown($sformatf("hreadyout %b", hreadyout));
      if ($isunknown(hresp)) note_unknown($sformatf("hresp %b", hresp));
    end
  end

  // Stream samples once the inputs are defined
  always @(negedge clk) begin
    if (streaming) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      tx_i = lfsr[15:0];
      tx_q = lfsr[31:16];
      tx_valid = lfsr[3] | lfsr[9];
    end
  end

  // Run one AHB access
  // The access is dropped if hresetn falls under it, as the master is reset too.
  task automatic bus_access(input string name, input logic [11:0] address, input logic write,
                            input logic [31:0] data);
    int waits;
    real start;
    string kind;
    string response;

    start = $realtime;
    kind = write ? "write" : "read";
    hsel = 1'b1;
    htrans = TRANS_NONSEQ;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;

    // Wait for the address phase to be taken
    waits = 0;
    @(hclk_sample);
    while (hreadyout !== 1'b1 && hresetn === 1'b1 && waits < BUS_TIMEOUT) begin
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
    while (hreadyout !== 1'b1 && hresetn === 1'b1 && waits < BUS_TIMEOUT) begin
      waits = waits + 1;
      @(hclk_sample);
    end
    accesses = accesses + 1;
    if (hresetn !== 1'b1) begin
      hsel = 1'b0;
      htrans = TRANS_IDLE;
      $display("xcheck: %s %s from %0.1f ns dropped by hresetn", kind, name, start);
    end else if (waits >= BUS_TIMEOUT) begin
      bus_failures = bus_failures + 1;
      $display("xcheck: %s %s from %0.1f ns has no response after %0d waits", kind, name, start, waits);
    end else begin
      response = "OKAY";
      if (hresp !== 1'b0) response = hresp === 1'b1 ? "ERROR" : "unknown";
      $display("xcheck: %s %s from %0.1f ns: %s after %0d waits, hrdata %h", kind, name, start, response, waits,
               hrdata);
    end
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  // Release a reset clear of its clock edge
  task automatic release_core();
    @(posedge clk);
    #(CLK_HIGH / 2.0);
    rst_n = 1'b1;
    $display("xcheck: rst_n rises at %0.3f ns", $realtime);
  endtask

  task automatic release_bus();
    @(posedge hclk);
    #(HCLK_HALF);
    hresetn = 1'b1;
    $display("xcheck: hresetn rises at %0.3f ns", $realtime);
  endtask

  // Run the datapath to the end of the phase
  task automatic run_to_end();
    while (core_edges < phase_start + RUN_CYCLES) @(posedge clk);
    $display("xcheck: phase ends at %0.1f ns, %0d unknown samples so far", $realtime, unknowns);
  endtask

  // Fill both table banks
  // The table keeps its contents through every reset, so an unwritten word
  // would carry X into sm_enable as data once samples arrive. The words are
  // a straight line (value a x 256, slope 256).
  initial begin
    for (int word = 0; word < 256; word++) begin
`ifdef NETLIST
      dut.\u_table_bank0.u_macro .mem[word] = {16'd256, 16'(word * 256)};
      dut.\u_table_bank1.u_macro .mem[word] = {16'd256, 16'(word * 256)};
`else
      dut.u_table_bank0.u_macro.mem[word] = {16'd256, 16'(word * 256)};
      dut.u_table_bank1.u_macro.mem[word] = {16'd256, 16'(word * 256)};
`endif
    end
  end

  // Stop a hung run
  initial begin
    #(WATCHDOG_NS);
    $display("xcheck: FAIL, watchdog at %0.1f ns", $realtime);
    $finish;
  end

  initial begin
    streaming = 1'b0;
    lfsr = 32'h1d872b41;
    core_edges = 0;
    core_reset_edges = 0;
    bus_reset_edges = 0;
    core_armed = 1'b0;
    bus_armed = 1'b0;
    core_samples = 0;
    bus_samples = 0;
    unknowns = 0;
    bus_failures = 0;
    accesses = 0;

    // Power up with every input unknown
    $display("xcheck: power-up with every input and register unknown");
    repeat (3) @(posedge hclk);
    #(DRIVE_DELAY);

    // Apply both resets together
    $display("xcheck: both resets together at %0.3f ns", $realtime);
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
    tx_i = '0;
    tx_q = '0;
    tx_valid = 1'b0;
    streaming = 1'b1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (10) @(posedge hclk);
    #(HCLK_HALF);
    rst_n = 1'b1;
    hresetn = 1'b1;
    phase_start = core_edges;
    $display("xcheck: both resets rise at %0.3f ns", $realtime);
    bus_access("FLOOR", FLOOR_ADDR, 1'b1, 32'h0000_1800);
    bus_access("FLOOR", FLOOR_ADDR, 1'b0, 32'h0);
    bus_access("SLEW", SLEW_ADDR, 1'b1, 32'h0000_0400);
    bus_access("STATUS", STATUS_ADDR, 1'b0, 32'h0);
    bus_access("TABLE[3]", TABLE_ADDR + 12'h00c, 1'b1, {16'd256, 16'h0300});
    bus_access("COMMIT", COMMIT_ADDR, 1'b1, 32'h1);
    bus_access("COMMIT", COMMIT_ADDR, 1'b0, 32'h0);
    run_to_end();

    // Reset the core alone under an access
    $display("xcheck: rst_n alone at %0.3f ns", $realtime);
    fork
      bus_access("SLEW", SLEW_ADDR, 1'b1, 32'h0000_0800);
      begin
        repeat (2) @(posedge hclk);
        #(HCLK_HALF);
        rst_n = 1'b0;
        $display("xcheck: rst_n falls at %0.3f ns", $realtime);
        repeat (30) @(posedge clk);
      end
    join
    release_core();
    phase_start = core_edges;
    bus_access("SLEW", SLEW_ADDR, 1'b1, 32'h0000_0200);
    bus_access("SLEW", SLEW_ADDR, 1'b0, 32'h0);
    bus_access("DELAY", DELAY_ADDR, 1'b1, 32'd5);
    bus_access("COMMIT", COMMIT_ADDR, 1'b1, 32'h0);
    bus_access("ENABLE", ENABLE_ADDR, 1'b0, 32'h0);
    run_to_end();

    // Reset the bus alone under a COMMIT
    $display("xcheck: hresetn alone at %0.3f ns", $realtime);
    fork
      bus_access("COMMIT", COMMIT_ADDR, 1'b1, 32'h1);
      begin
        repeat (3) @(posedge hclk);
        #(HCLK_HALF);
        hresetn = 1'b0;
        $display("xcheck: hresetn falls at %0.3f ns", $realtime);
        repeat (6) @(posedge hclk);
      end
    join
    release_bus();
    phase_start = core_edges;
    bus_access("FLOOR", FLOOR_ADDR, 1'b1, 32'h0000_2000);
    bus_access("FLOOR", FLOOR_ADDR, 1'b0, 32'h0);
    bus_access("STATUS", STATUS_ADDR, 1'b0, 32'h0);
    run_to_end();

    // Give the verdict
    $display("xcheck: %0d clk and %0d hclk edges judged, %0d accesses", core_samples, bus_samples, accesses);
    if (unknowns == 0 && bus_failures == 0 && core_samples > 3 * RUN_CYCLES && bus_samples > RUN_CYCLES) begin
      $display("xcheck: PASS");
    end else begin
      $display("xcheck: FAIL, %0d unknown samples, %0d accesses without a response", unknowns, bus_failures);
    end
    $finish;
  end

endmodule
