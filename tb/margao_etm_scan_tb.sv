// Scan shift testbench

module margao_etm_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 10.0;
  localparam real SAMPLE_LEAD = 1.0;
  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam int FLUSH_EXTRA = 64;
  localparam int MAX_REPORTS = 5;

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

  int          length [CHAINS];
  bit          invert [CHAINS];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  bit [CHAINS-1:0] pattern [MAX_CYCLES];
  logic [31:0] lfsr [CHAINS];
  int          cycles;
  int          setting;
  int          longest;
  int          failures;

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

  // Shift with both clocks in phase
  task automatic shift();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        pattern[cycle][chain] = lfsr[chain][0];
      end
      scan_in = pattern[cycle];
      #(PERIOD / 2.0 - SAMPLE_LEAD);

      // Compare just before the edge
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[cycle - length[chain]][chain] ^ invert[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= MAX_REPORTS) begin
              $display("scan: chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       pattern[cycle - length[chain]][chain] ^ invert[chain]);
            end
          end
        end
      end
      #(SAMPLE_LEAD);
      clk = 1'b1;
      hclk = 1'b1;
      #(PERIOD / 2.0);
      clk = 1'b0;
      hclk = 1'b0;
    end
  endtask

  initial begin
    // Enter shift mode with the resets released
    clk = 1'b0;
    hclk = 1'b0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    tx_i = '0;
    tx_q = '0;
    tx_valid = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = '0;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = '0;
    hprot = '0;
    hwdata = '0;
    hready = 1'b1;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    scan_in = '0;
    failures = 0;

    // Read the chains
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), setting)) begin
        $display("scan: no +length%0d", chain);
        failures++;
      end
      length[chain] = setting;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), setting)) begin
        $display("scan: no +invert%0d", chain);
        failures++;
      end
      invert[chain] = setting != 0;
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 32'h8e3f_5a01 + 32'h0101_2357 * chain;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // Fill the whole chain twice over, so that each flop carries both values
    cycles = 2 * longest + FLUSH_EXTRA;
    if (cycles > MAX_CYCLES) begin
      $display("scan: %0d shift cycles exceed the testbench's %0d", cycles, MAX_CYCLES);
      failures++;
    end
    if (failures == 0) begin
      $display("scan: shifting %0d cycles at %0.1f ns, longest chain %0d", cycles, PERIOD, longest);
      shift();
    end

    // Give the verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %0d bits compared, %0d mismatches", chain, length[chain],
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < length[chain] + FLUSH_EXTRA) failures++;
    end
    if (failures == 0) begin
      $display("scan: PASS");
    end else begin
      $display("scan: FAIL, %0d failures", failures);
    end
    $finish;
  end

endmodule
