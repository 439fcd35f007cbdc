// margao-etm top-level testbench

module margao_etm_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [11:0] ENABLE_ADDR = 12'h000;
  localparam logic [11:0] COMMIT_ADDR = 12'h004;
  localparam logic [11:0] FLOOR_ADDR = 12'h008;
  localparam logic [11:0] SLEW_ADDR = 12'h00c;
  localparam logic [11:0] DELAY_ADDR = 12'h010;
  localparam logic [11:0] STATUS_ADDR = 12'h014;
  localparam logic [11:0] COEF_ADDR = 12'h040;
  localparam logic [11:0] TABLE_ADDR = 12'h400;
  localparam logic [11:0] UNCHECKED = 12'hfff;

  // bench limits
  localparam int MAX_TAPS = 6;
  localparam int RECORD_DEPTH = 1 << 18;
  localparam int LATENCY_LIMIT = 40;
  localparam int PREFIX_LINES = 32;
  localparam int MISMATCH_LIMIT = 5;
  localparam int BUS_HANG_CYCLES = 400;
  localparam int BUS_GUARD_CYCLES = 40;
  localparam int FRAME = 64;
  localparam real HCLK_PERIOD = 2.5;
  localparam real BUS_DRIVE_DELAY = 0.3;
  localparam real BUS_SAMPLE_LEAD = 0.1;

  // AHB codes
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;
  localparam logic [2:0] HBURST_SINGLE = 3'b000;
  localparam logic [2:0] HBURST_INCR = 3'b001;
  localparam logic [2:0] HBURST_INCR4 = 3'b011;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  // transfer outcomes
  localparam int BUS_OKAY = 0;
  localparam int BUS_ERROR = 1;
  localparam int BUS_ABORTED = 2;

  // case event kinds
  localparam int EVENT_TABLEWRITE = 0;
  localparam int EVENT_COMMIT = 1;

  // core reset trial kinds
  localparam int TRIAL_COMMIT = 0;
  localparam int TRIAL_READ = 1;
  localparam int TRIAL_WRITE = 2;

  typedef struct packed {
    logic bank;
    logic [15:0] floor;
    logic [15:0] slew;
    logic [8:0] delay;
    logic [MAX_TAPS-1:0][15:0] coef;
  } setting_t;

  typedef struct packed {
    int kind;
    int frame;
    setting_t setting;
    logic table_bank;
    logic [7:0] table_addr;
    logic [31:0] table_word;
  } case_event_t;

  typedef struct packed {
    bit enable_start;
    int lines;
    int first_line;
    setting_t setting;
    int first_event;
    int events;
  } segment_t;

  typedef struct packed {
    logic [11:0] addr;
    logic write;
    logic [2:0] size;
    logic [1:0] trans;
    logic select;
    logic [2:0] burst;
    logic [31:0] wdata;
    int stall;
    int tag;
  } bus_request_t;

  typedef struct packed {
    int status;
    logic [31:0] rdata;
    int waits;
    int accept_edge;
    int done_edge;
  } bus_result_t;

  // design ports
  logic clk;
  logic rst_n;
  logic [15:0] tx_i;
  logic [15:0] tx_q;
  logic tx_valid;
  logic [61:0] sm_enable;
  logic [15:0] dac_i;
  logic [15:0] dac_q;
  logic dac_valid;
  logic hclk;
  logic hresetn;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic [31:0] hwdata;
  wire hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  margao_etm dut (
    .clk(clk),
    .rst_n(rst_n),
    .tx_i(tx_i),
    .tx_q(tx_q),
    .tx_valid(tx_valid),
    .sm_enable(sm_enable),
    .dac_i(dac_i),
    .dac_q(dac_q),
    .dac_valid(dac_valid),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name;
  string case_name;
  string vector_path;
  int seed;
  bit bench_failed;

  // clocks and edge counts
  real clk_period;
  real clk_high;
  real clk_low;
  real hclk_phase;
  int clk_edge;
  int hclk_count;

  // case contents
  int case_taps;
  logic [31:0] case_table [2][256];
  segment_t segments [$];
  case_event_t events [$];
  logic [15:0] line_tx_i [$];
  logic [15:0] line_tx_q [$];
  logic line_tx_valid [$];
  logic [61:0] line_sm [$];
  logic [15:0] line_dac_i [$];
  logic [15:0] line_dac_q [$];
  logic line_dac_valid [$];

  // bench view of the core
  setting_t reset_setting;
  setting_t pending;
  int active_bank;
  bit enable_written;
  bit datapath_running;
  int design_taps;
  int core_zero;
  logic [31:0] table_word [2][256];

  // input stream
  bit stream_active;
  int stream_first_edge;
  int stream_first_line;
  int stream_lines;
  bit tx_garbage;

  // recorded outputs
  logic [61:0] seen_sm [RECORD_DEPTH];
  logic [15:0] seen_dac_i [RECORD_DEPTH];
  logic [15:0] seen_dac_q [RECORD_DEPTH];
  logic seen_dac_valid [RECORD_DEPTH];
  bit outputs_armed;

  // segment results
  int segment_start [];
  int unchecked_segment;
  int run_latency;
  int lines_checked;
  int mismatches;
  int safe_from [$];
  int safe_start [$];
  int safe_checked;

  // throughput of the workload
  int steady_lines;
  int steady_samples;
  int steady_words;
  real steady_start_ns;
  real steady_end_ns;

  // bus engine
  bus_request_t bus_queue [$];
  bus_result_t bus_results [int];
  event bus_done;
  int bus_next_tag;
  real bus_not_before;
  real bus_reset_rise;
  int bus_rise_count;
  bit bus_checks_armed;
  bit hready_tied;
  bit data_phase_ours;
  bit fabric_ready;
  int register_waits_min;
  int register_waits_max;

  // test bookkeeping
  int core_trials;
  int bus_trials;
  int first_access_trials;
  int write_kills;
  int short_pulses;
  int commit_kills;
  int filler_reads;
  int readback_next;
  int readback_count;
  bit commit_check_due;

  assign hready = hready_tied ? hreadyout : (data_phase_ours ? hreadyout : fabric_ready);

  // pseudo-random source
  int unsigned random_state;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  // failure reporting
  task automatic fail(string text);
    if (!bench_failed) begin
      bench_failed = 1'b1;
      $display("BENCH FAIL %s (time %0.3f ns, clk edge %0d, core edge %0d)", text, $realtime, clk_edge,
               clk_edge - core_zero);
      $finish;
    end
  endtask

  function automatic string status_name(int status);
    if (status == BUS_OKAY) return "OKAY";
    if (status == BUS_ERROR) return "ERROR";
    return "no response";
  endfunction

  function automatic bit is_thermometer(logic [30:0] mask);
    int changes;
    changes = 0;
    for (int i = 0; i < 31; i++) begin
      if (mask[i] != mask[(i + 1) % 31]) changes++;
    end
    return changes == 0 || changes == 2;
  endfunction

  // core clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.909;
    clk_high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    clk_low = clk_period - clk_high;
    forever begin
      #(clk_low);
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
    end
  end

  // fabric clock, phase set by the seed
  initial begin
    int phase_seed;
    hclk = 1'b0;
    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    hclk_phase = 0.17 + 0.1 * real'(phase_seed % 21);
    #(hclk_phase);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  always @(posedge clk) clk_edge <= clk_edge + 1;

`ifdef ETM_GATE_CHECK
  // stop on a configuration gate violation
  always @(posedge clk) begin
    if (etm_config_gate_check_pkg::violation.len() > 0) fail(etm_config_gate_check_pkg::violation);
  end
`endif

  // record outputs and drive the next sample
  always @(negedge clk) begin
    int slot;
    int next_edge;
    int line;
    slot = clk_edge % RECORD_DEPTH;
    seen_sm[slot] = sm_enable;
    seen_dac_i[slot] = dac_i;
    seen_dac_q[slot] = dac_q;
    seen_dac_valid[slot] = dac_valid;
    if (outputs_armed) begin
      if ($isunknown({sm_enable, dac_i, dac_q, dac_valid})) fail("unknown bit on an output");
      if (dac_valid == 1'b0 && (dac_i != 16'h0 || dac_q != 16'h0)) begin
        fail($sformatf("dac_i/dac_q %h/%h while dac_valid is low", dac_i, dac_q));
      end
      if (!is_thermometer(sm_enable[30:0]) || !is_thermometer(sm_enable[61:31])) begin
        fail($sformatf("sm_enable %h is not two rotated thermometer codes", sm_enable));
      end
    end

    next_edge = clk_edge + 1;
    if (stream_active && next_edge >= stream_first_edge && next_edge < stream_first_edge + stream_lines) begin
      line = stream_first_line + next_edge - stream_first_edge;
      tx_i = line_tx_i[line];
      tx_q = line_tx_q[line];
      tx_valid = line_tx_valid[line];
    end else if (tx_garbage) begin
      tx_i = 16'(random_next());
      tx_q = 16'(random_next());
      tx_valid = random_below(8) != 0;
    end else begin
      tx_i = 16'h0;
      tx_q = 16'h0;
      tx_valid = 1'b0;
    end
  end

  // AHB master engine
  // Drive 0.3 ns after each hclk edge and sample the slave 0.1 ns before the
  // next one, so no bench process races the slave's own edge.
  initial begin : bus_engine
    bus_request_t address_request;
    bus_request_t data_request;
    bus_result_t result;
    bit address_valid;
    bit data_valid;
    bit error_cycle;
    int waits;
    int accept_edge;
    int stall_left;
    logic ready_sample;
    logic resp_sample;
    logic [31:0] rdata_sample;

    address_valid = 1'b0;
    data_valid = 1'b0;
    error_cycle = 1'b0;
    waits = 0;
    accept_edge = 0;
    stall_left = 0;
    ready_sample = 1'b1;
    resp_sample = 1'b0;
    rdata_sample = '0;
    forever begin
      @(posedge hclk);
      hclk_count = hclk_count + 1;
      if (hclk_count == 8) bus_checks_armed = 1'b1;

      // drop both phases while the slave is in reset
      if (hresetn !== 1'b1) begin
        if (data_valid) begin
          result = '0;
          result.status = BUS_ABORTED;
          result.waits = waits;
          result.accept_edge = accept_edge;
          result.done_edge = clk_edge;
          bus_results[data_request.tag] = result;
          ->bus_done;
        end
        if (address_valid) bus_queue.push_front(address_request);
        data_valid = 1'b0;
        address_valid = 1'b0;
        stall_left = 0;
      end else if (ready_sample === 1'b1) begin

        // complete the data phase
        if (data_valid) begin
          if (resp_sample === 1'b1 && !error_cycle) begin
            fail($sformatf("ERROR at %03h without its first cycle (hreadyout low, hresp high)", data_request.addr));
          end
          if (resp_sample !== 1'b1 && error_cycle) begin
            fail($sformatf("ERROR first cycle at %03h followed by OKAY", data_request.addr));
          end
          if (data_request.select && data_request.trans[1] == 1'b0 && (resp_sample !== 1'b0 || waits != 0)) begin
            fail($sformatf("IDLE or BUSY at %03h not answered by a zero-wait OKAY", data_request.addr));
          end
          if (!data_request.select && waits != data_request.stall) begin
            fail("slave held hready during a transfer to another slave");
          end
          result = '0;
          result.status = resp_sample === 1'b1 ? BUS_ERROR : BUS_OKAY;
          result.rdata = rdata_sample;
          result.waits = waits;
          result.accept_edge = accept_edge;
          result.done_edge = clk_edge;
          bus_results[data_request.tag] = result;
          ->bus_done;
        end

        // start the next data phase
        data_valid = address_valid;
        data_request = address_request;
        address_valid = 1'b0;
        waits = 0;
        error_cycle = 1'b0;
        accept_edge = hclk_count;
        stall_left = (data_valid && !data_request.select) ? data_request.stall : 0;
      end else if (data_valid) begin
        waits++;
        if (error_cycle) fail($sformatf("ERROR at %03h longer than two cycles", data_request.addr));
        if (resp_sample === 1'b1) error_cycle = 1'b1;
        if (stall_left > 0) stall_left--;
        if (waits > BUS_HANG_CYCLES) fail($sformatf("bus hangs on a transfer to %03h", data_request.addr));
      end else if (bus_checks_armed) begin
        fail("hready low with no data phase");
      end

      // present the next address phase
      // A request held by bus_not_before goes out in the cycle whose edge
      // follows a reset rise, which puts it in the first hclk cycle after it.
      #(BUS_DRIVE_DELAY);
      if (!address_valid && bus_queue.size() > 0 && $realtime + HCLK_PERIOD - BUS_DRIVE_DELAY > bus_not_before) begin
        address_request = bus_queue.pop_front();
        address_valid = 1'b1;
      end
      if (address_valid) begin
        hsel = address_request.select;
        haddr = address_request.addr;
        htrans = address_request.trans;
        hwrite = address_request.write;
        hsize = address_request.size;
        hburst = address_request.burst;
      end else begin
        hsel = 1'b0;
        haddr = 12'(random_next());
        htrans = HTRANS_IDLE;
        hwrite = random_next() % 2 == 0;
        hsize = HSIZE_WORD;
        hburst = HBURST_SINGLE;
      end
      hprot = 4'(random_next());
      hwdata = (data_valid && data_request.write) ? data_request.wdata : random_next();
      data_phase_ours = data_valid && data_request.select;
      fabric_ready = !(data_valid && !data_request.select && stall_left > 0);

      // sample the slave just ahead of the edge
      #(HCLK_PERIOD - BUS_DRIVE_DELAY - BUS_SAMPLE_LEAD);
      ready_sample = hready;
      resp_sample = hresp;
      rdata_sample = hrdata;
      if (bus_checks_armed && hresetn === 1'b0 && hreadyout !== 1'b1) fail("hreadyout low while hresetn is low");
      if (bus_checks_armed && hresetn === 1'b1 && !data_phase_ours && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail("slave not idle (hreadyout high, hresp OKAY) outside its own data phase");
      end
    end
  end

  // bus requests
  function automatic int bus_submit(logic [11:0] addr, logic write, logic [31:0] wdata,
                                    logic [2:0] size = HSIZE_WORD, logic [1:0] trans = HTRANS_NONSEQ,
                                    logic select = 1'b1, logic [2:0] burst = HBURST_SINGLE, int stall = 0);
    bus_request_t request;
    request.addr = addr;
    request.write = write;
    request.wdata = wdata;
    request.size = size;
    request.trans = trans;
    request.select = select;
    request.burst = burst;
    request.stall = stall;
    request.tag = bus_next_tag;
    bus_next_tag++;
    bus_queue.push_back(request);
    return request.tag;
  endfunction

  task automatic bus_collect(int tag, output bus_result_t result);
    while (!bus_results.exists(tag)) @(bus_done);
    result = bus_results[tag];
    bus_results.delete(tag);
  endtask

  task automatic note_waits(logic [11:0] addr, bus_result_t result);
    if (result.status != BUS_OKAY || addr == COMMIT_ADDR || addr == ENABLE_ADDR) return;
    if (result.waits < 2) fail($sformatf("access to %03h answered after %0d wait states, too soon to have reached the core", addr, result.waits));
    if (result.waits < register_waits_min) register_waits_min = result.waits;
    if (result.waits > register_waits_max) register_waits_max = result.waits;
  endtask

  task automatic bus_read(logic [11:0] addr, output bus_result_t result);
    bus_collect(bus_submit(addr, 1'b0, 32'h0), result);
    note_waits(addr, result);
  endtask

  task automatic bus_write(logic [11:0] addr, logic [31:0] data, output bus_result_t result);
    bus_collect(bus_submit(addr, 1'b1, data), result);
    note_waits(addr, result);
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] expected, string what);
    bus_result_t result;
    bus_read(addr, result);
    if (result.status != BUS_OKAY) fail($sformatf("%s: read of %03h answered %s", what, addr, status_name(result.status)));
    if (result.rdata !== expected) fail($sformatf("%s: read of %03h gave %h, expected %h", what, addr, result.rdata, expected));
  endtask

  task automatic expect_write(logic [11:0] addr, logic [31:0] data, string what);
    bus_result_t result;
    bus_write(addr, data, result);
    if (result.status != BUS_OKAY) fail($sformatf("%s: write of %h to %03h answered %s", what, data, addr, status_name(result.status)));
  endtask

  task automatic expect_error(logic [11:0] addr, logic write, logic [2:0] size, string what);
    bus_result_t result;
    bus_collect(bus_submit(addr, write, 32'hffff_ffff, size), result);
    if (result.status != BUS_ERROR) fail($sformatf("%s: %s of %03h size %0d answered %s, expected ERROR", what, write ? "write" : "read", addr, size, status_name(result.status)));
  endtask

  // expected register contents
  function automatic logic [31:0] register_value(logic [11:0] addr);
    if (addr == ENABLE_ADDR) return {31'h0, enable_written};
    if (addr == COMMIT_ADDR) return 32'(active_bank);
    if (addr == FLOOR_ADDR) return {16'h0, pending.floor};
    if (addr == SLEW_ADDR) return {16'h0, pending.slew};
    if (addr == DELAY_ADDR) return {23'h0, pending.delay};
    if (addr == STATUS_ADDR) return {20'h0, 4'(design_taps), 6'h0, datapath_running, 1'(active_bank)};
    if (addr >= TABLE_ADDR) return table_word[1 - active_bank][addr[9:2]];
    return {16'h0, pending.coef[(addr - COEF_ADDR) >> 2]};
  endfunction

  function automatic logic [11:0] coef_addr(int tap);
    return COEF_ADDR + 12'(4 * tap);
  endfunction

  function automatic logic [11:0] table_addr(int index);
    return TABLE_ADDR + 12'(4 * index);
  endfunction

  // core-domain timing
  task automatic wait_edge(int edge_number);
    while (clk_edge < edge_number) @(negedge clk);
  endtask

  function automatic int boundary_at_or_after(int edge_number);
    int frames;
    frames = (edge_number - core_zero + FRAME - 1) / FRAME;
    if (frames < 0) frames = 0;
    return core_zero + FRAME * frames;
  endfunction

  function automatic void reset_core_view();
    pending = reset_setting;
    active_bank = 0;
    enable_written = 1'b1;
    datapath_running = 1'b1;
  endfunction

  task automatic arm_stream(int segment_index, int start);
    stream_first_edge = start;
    stream_first_line = segments[segment_index].first_line;
    stream_lines = segments[segment_index].lines;
    stream_active = 1'b1;
    segment_start[segment_index] = start;
  endtask

  function automatic void add_safe_window(int from, int start);
    safe_from.push_back(from);
    safe_start.push_back(start);
  endfunction

  // core reset pulse, released clear of a clk edge
  int core_fall_edge;
  int core_rise_hclk;
  int core_reset_cycles;

  task automatic core_reset_begin(int cycles, bit hold_bus);
    @(negedge clk);
    rst_n = 1'b0;
    core_fall_edge = clk_edge;
    core_reset_cycles = cycles;
    if (hold_bus) bus_not_before = $realtime + real'(cycles) * clk_period;
    if (unchecked_segment >= 0) check_segment(unchecked_segment, core_fall_edge);
  endtask

  task automatic core_reset_end();
    repeat (core_reset_cycles) @(negedge clk);
    rst_n = 1'b1;
    core_rise_hclk = hclk_count;
    core_zero = clk_edge + 5;
    bus_not_before = 0.0;
    reset_core_view();
    add_safe_window(core_fall_edge + 4, core_zero + 1);
  endtask

  task automatic wait_core_visible();
    while (hclk_count < core_rise_hclk + 6) @(posedge hclk);
    wait_edge(core_zero);
  endtask

  // bus reset pulse, released mid-cycle
  task automatic bus_reset_begin(int cycles);
    @(posedge hclk);
    #(1.0);
    hresetn = 1'b0;
    bus_reset_rise = $realtime + real'(cycles) * HCLK_PERIOD;
    bus_not_before = bus_reset_rise;
  endtask

  task automatic bus_reset_end();
    #(bus_reset_rise - $realtime);
    hresetn = 1'b1;
    bus_rise_count = hclk_count;
    bus_not_before = 0.0;
  endtask

  // case file
  task automatic load_case(string path);
    int fd;
    int count;
    int line_number;
    int table_lines;
    int lines_left;
    bit have_taps;
    bit have_end;
    string text;
    string keyword;
    string kind;
    int number;
    int bank;
    int address;
    logic [31:0] word;
    logic [15:0] field_i;
    logic [15:0] field_q;
    logic [63:0] field_sm;
    logic [15:0] field_dac_i;
    logic [15:0] field_dac_q;
    int flag_tx;
    int flag_dac;
    int first;
    string words [$];
    setting_t setting;
    segment_t segment;
    case_event_t case_event;
    bit seen [2][256];

    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("cannot open %s", path));
    line_number = 0;
    table_lines = 0;
    lines_left = 0;
    have_taps = 1'b0;
    have_end = 1'b0;
    for (int b = 0; b < 2; b++) begin
      for (int a = 0; a < 256; a++) seen[b][a] = 1'b0;
    end
    while ($fgets(text, fd) > 0) begin
      line_number++;
      if (text.len() < 2 || text[0] == "#") continue;
      count = $sscanf(text, "%s", keyword);
      if (keyword == "s") begin
        count = $sscanf(text, "s %h %h %h %h %h %h %h", field_i, field_q, flag_tx, field_sm, field_dac_i, field_dac_q, flag_dac);
        if (count != 7 || lines_left == 0) fail($sformatf("%s:%0d: bad sample line", path, line_number));
        line_tx_i.push_back(field_i);
        line_tx_q.push_back(field_q);
        line_tx_valid.push_back(flag_tx != 0);
        line_sm.push_back(field_sm[61:0]);
        line_dac_i.push_back(field_dac_i);
        line_dac_q.push_back(field_dac_q);
        line_dac_valid.push_back(flag_dac != 0);
        lines_left--;
      end else if (keyword == "table") begin
        count = $sscanf(text, "table %d %h %h", bank, address, word);
        if (count != 3 || bank > 1 || address > 255 || seen[bank][address]) fail($sformatf("%s:%0d: bad table line", path, line_number));
        case_table[bank][address] = word;
        seen[bank][address] = 1'b1;
        table_lines++;
      end else if (keyword == "config" || keyword == "commit") begin
        split_words(text, words);
        number = 0;
        first = keyword == "commit" ? 2 : 1;
        if (keyword == "commit") number = words[1].atoi();
        if (words.size() != first + 4 + case_taps || segments.size() == 0) fail($sformatf("%s:%0d: bad %s line", path, line_number, keyword));
        setting = '0;
        setting.bank = words[first].atohex() != 0;
        setting.floor = 16'(words[first + 1].atohex());
        setting.slew = 16'(words[first + 2].atohex());
        setting.delay = 9'(words[first + 3].atohex());
        for (int t = 0; t < case_taps; t++) setting.coef[t] = 16'(words[first + 4 + t].atohex());
        if (keyword == "config") begin
          segments[segments.size() - 1].setting = setting;
        end else begin
          case_event = '0;
          case_event.kind = EVENT_COMMIT;
          case_event.frame = number;
          case_event.setting = setting;
          events.push_back(case_event);
          segments[segments.size() - 1].events++;
        end
      end else if (keyword == "tablewrite") begin
        count = $sscanf(text, "tablewrite %d %h %h %h", number, bank, address, word);
        if (count != 4 || segments.size() == 0) fail($sformatf("%s:%0d: bad tablewrite line", path, line_number));
        case_event = '0;
        case_event.kind = EVENT_TABLEWRITE;
        case_event.frame = number;
        case_event.table_bank = bank[0];
        case_event.table_addr = 8'(address);
        case_event.table_word = word;
        events.push_back(case_event);
        segments[segments.size() - 1].events++;
      end else if (keyword == "segment") begin
        count = $sscanf(text, "segment %s %d", kind, number);
        if (count != 2 || lines_left != 0 || (kind != "reset" && kind != "enable") || number < 1) begin
          fail($sformatf("%s:%0d: bad segment line", path, line_number));
        end
        segment = '0;
        segment.enable_start = kind == "enable";
        segment.lines = number;
        segment.first_line = line_tx_i.size();
        segment.first_event = events.size();
        segments.push_back(segment);
        lines_left = number;
      end else if (keyword == "case") begin
        count = $sscanf(text, "case %s", kind);
        if (kind != case_name) fail($sformatf("%s names case %s", path, kind));
      end else if (keyword == "fd_taps") begin
        count = $sscanf(text, "fd_taps %d", case_taps);
        if (count != 1 || case_taps < 2 || case_taps > MAX_TAPS) fail($sformatf("%s:%0d: bad fd_taps line", path, line_number));
        have_taps = 1'b1;
      end else if (keyword == "end") begin
        have_end = 1'b1;
      end else begin
        fail($sformatf("%s:%0d: unknown record %s", path, line_number, keyword));
      end
    end
    $fclose(fd);

    // check completeness
    if (!have_taps || !have_end || table_lines != 512 || segments.size() == 0 || lines_left != 0) begin
      fail($sformatf("%s is incomplete (%0d table words, %0d segments, end %0d)", path, table_lines, segments.size(), have_end));
    end
    foreach (segments[s]) begin
      if (!segments[s].enable_start && segments[s].setting != reset_setting) begin
        fail($sformatf("%s: reset segment %0d does not start from the reset values", path, s));
      end
      sort_events(segments[s].first_event, segments[s].events);
    end
  endtask

  // split a record into its words
  function automatic void split_words(string text, ref string words [$]);
    int from;
    words.delete();
    from = -1;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == " " || text[i] == "\n" || text[i] == "\r") begin
        if (from >= 0) words.push_back(text.substr(from, i - 1));
        from = -1;
      end else if (from < 0) begin
        from = i;
      end
    end
  endfunction

  // order events by frame, table writes before the commit of their frame
  function automatic void sort_events(int first, int count);
    case_event_t held;
    int j;
    for (int i = first + 1; i < first + count; i++) begin
      held = events[i];
      j = i - 1;
      while (j >= first && (events[j].frame > held.frame || (events[j].frame == held.frame && events[j].kind > held.kind))) begin
        events[j + 1] = events[j];
        j--;
      end
      events[j + 1] = held;
    end
  endfunction

  // output checks
  function automatic bit output_matches(int edge_number, int line);
    int slot;
    slot = edge_number % RECORD_DEPTH;
    return seen_sm[slot] == line_sm[line] && seen_dac_i[slot] == line_dac_i[line] && seen_dac_q[slot] == line_dac_q[line]
        && seen_dac_valid[slot] == line_dac_valid[line];
  endfunction

  task automatic report_mismatch(int segment_index, int line, int datapath_edge, int edge_number, string field,
                                 logic [63:0] expected, logic [63:0] got);
    mismatches++;
    $display("MISMATCH segment %0d line %0d datapath edge %0d (core edge %0d): %s expected %h got %h", segment_index,
             line - segments[segment_index].first_line, datapath_edge, edge_number - core_zero, field, expected, got);
    if (mismatches >= MISMATCH_LIMIT) fail($sformatf("%0d output mismatches", mismatches));
  endtask

  task automatic check_safe_windows();
    int last;
    int from;
    int last_safe;
    int slot;
    last = clk_edge - 1;
    while (safe_checked < safe_from.size() && safe_start[safe_checked] + run_latency - 1 <= last) begin
      from = safe_from[safe_checked];
      last_safe = safe_start[safe_checked] + run_latency - 1;
      if (last - from >= RECORD_DEPTH) fail("safe-code window no longer recorded");
      for (int e = from; e <= last_safe; e++) begin
        slot = e % RECORD_DEPTH;
        if (seen_sm[slot] != 62'h0 || seen_dac_valid[slot] != 1'b0 || seen_dac_i[slot] != 16'h0 || seen_dac_q[slot] != 16'h0) begin
          fail($sformatf("outputs not at the safe code at clk edge %0d (window %0d to %0d): sm_enable %h dac_valid %b", e,
                         from, last_safe, seen_sm[slot], seen_dac_valid[slot]));
        end
      end
      safe_checked++;
    end
  endtask

  task automatic check_segment(int segment_index, int cut);
    segment_t segment;
    int start;
    int last;
    int latency;
    int best;
    int best_count;
    int count;
    int prefix;
    int edge_number;
    int line;
    int slot;
    int first_valid;
    int iq_delay;
    int window_lines;
    int window_words;
    int window_samples;
    bit aligned;

    segment = segments[segment_index];
    start = segment_start[segment_index];
    unchecked_segment = -1;
    last = clk_edge - 1;
    if (cut < last) last = cut;
    if (last - start >= RECORD_DEPTH) fail("segment longer than the output record");
    prefix = segment.lines < PREFIX_LINES ? segment.lines : PREFIX_LINES;
    if (start + prefix + LATENCY_LIMIT > last) fail($sformatf("segment %0d cut before its latency could be measured", segment_index));

    // find the envelope latency
    latency = 0;
    best = 0;
    best_count = -1;
    for (int shift = 1; shift <= LATENCY_LIMIT && latency == 0; shift++) begin
      count = 0;
      for (int k = 0; k < prefix; k++) begin
        if (output_matches(start + k + shift, segment.first_line + k)) count++;
      end
      if (count == prefix) latency = shift;
      if (count > best_count) begin
        best_count = count;
        best = shift;
      end
    end
    if (latency == 0) begin
      $display("no alignment found; closest shift %0d matches %0d of the first %0d lines:", best, best_count, prefix);
      for (int k = 0; k < 6 && k < prefix; k++) begin
        slot = (start + k + best) % RECORD_DEPTH;
        $display("  line %0d expected %h %h %h %b got %h %h %h %b", k, line_sm[segment.first_line + k],
                 line_dac_i[segment.first_line + k], line_dac_q[segment.first_line + k], line_dac_valid[segment.first_line + k],
                 seen_sm[slot], seen_dac_i[slot], seen_dac_q[slot], seen_dac_valid[slot]);
      end
      fail($sformatf("segment %0d: outputs do not line up with the expected lines at any latency up to %0d", segment_index, LATENCY_LIMIT));
      return;
    end
    if (run_latency == 0) run_latency = latency;
    if (latency != run_latency) fail($sformatf("segment %0d latency %0d differs from %0d measured before", segment_index, latency, run_latency));

    // compare every line
    count = 0;
    window_lines = 0;
    window_words = 0;
    window_samples = 0;
    for (int k = 0; k < segment.lines; k++) begin
      edge_number = start + k + latency;
      if (edge_number > last) break;
      line = segment.first_line + k;
      slot = edge_number % RECORD_DEPTH;
      if (seen_sm[slot] != line_sm[line]) report_mismatch(segment_index, line, k + latency, edge_number, "sm_enable", 64'(line_sm[line]), 64'(seen_sm[slot]));
      if (seen_dac_valid[slot] != line_dac_valid[line]) report_mismatch(segment_index, line, k + latency, edge_number, "dac_valid", 64'(line_dac_valid[line]), 64'(seen_dac_valid[slot]));
      if (seen_dac_i[slot] != line_dac_i[line]) report_mismatch(segment_index, line, k + latency, edge_number, "dac_i", 64'(line_dac_i[line]), 64'(seen_dac_i[slot]));
      if (seen_dac_q[slot] != line_dac_q[line]) report_mismatch(segment_index, line, k + latency, edge_number, "dac_q", 64'(line_dac_q[line]), 64'(seen_dac_q[slot]));
      if (k >= segment.setting.delay) begin
        window_lines++;
        window_words++;
        if (seen_dac_valid[slot] == 1'b1) window_samples++;
      end
      count++;
    end
    if (mismatches > 0) fail($sformatf("%0d output mismatches in segment %0d", mismatches, segment_index));
    lines_checked += count;

    // keep the first segment's window for the throughput figures
    if (segment_index == 0) begin
      steady_lines = window_lines;
      steady_words = window_words;
      steady_samples = window_samples;
      steady_start_ns = $realtime - real'(clk_edge - (start + latency + int'(segment.setting.delay))) * clk_period;
      steady_end_ns = $realtime - real'(clk_edge - (start + latency + count)) * clk_period;
    end

    // measure the I/Q delay from the first valid sample
    first_valid = -1;
    for (int k = 0; k < segment.lines && first_valid < 0; k++) begin
      if (line_tx_valid[segment.first_line + k]) first_valid = k;
    end
    iq_delay = -1;
    aligned = first_valid >= 0;
    for (int i = 0; i < segment.events; i++) begin
      if (events[segment.first_event + i].kind == EVENT_COMMIT && events[segment.first_event + i].setting.delay != segment.setting.delay
          && FRAME * events[segment.first_event + i].frame <= first_valid + latency + int'(segment.setting.delay) + 8) aligned = 1'b0;
    end
    if (aligned) begin
      for (int e = start + first_valid; e <= last && iq_delay < 0; e++) begin
        if (seen_dac_valid[e % RECORD_DEPTH]) iq_delay = e - start - first_valid;
      end
      if (iq_delay >= 0 && iq_delay != latency + int'(segment.setting.delay)) begin
        fail($sformatf("segment %0d: I/Q delay %0d, expected latency %0d + DELAY %0d", segment_index, iq_delay, latency, segment.setting.delay));
      end
    end
    if (iq_delay >= 0) begin
      $display("bench: segment %0d checked, %0d lines, envelope latency %0d, I/Q delay %0d at DELAY %0d", segment_index, count, latency,
               iq_delay, segment.setting.delay);
    end else begin
      $display("bench: segment %0d checked, %0d lines, envelope latency %0d", segment_index, count, latency);
    end
    check_safe_windows();
  endtask

  task automatic drain_segment(int segment_index);
    wait_edge(segment_start[segment_index] + segments[segment_index].lines + LATENCY_LIMIT + 2);
    check_segment(segment_index, clk_edge);
  endtask

  // register reset values
  task automatic check_reset_values();
    bus_result_t result;
    bus_read(STATUS_ADDR, result);
    if (result.status != BUS_OKAY) fail($sformatf("STATUS read answered %s", status_name(result.status)));
    design_taps = int'(result.rdata[11:8]);
    $display("bench: STATUS %h, FD_TAPS %0d", result.rdata, design_taps);
    if (design_taps != case_taps) fail($sformatf("case %s is written for FD_TAPS %0d, the design has %0d", case_name, case_taps, design_taps));
    if (result.rdata != register_value(STATUS_ADDR)) fail($sformatf("STATUS reset value %h, expected %h", result.rdata, register_value(STATUS_ADDR)));
    expect_read(ENABLE_ADDR, 32'h1, "ENABLE reset value");
    expect_read(COMMIT_ADDR, 32'h0, "COMMIT reset value");
    expect_read(FLOOR_ADDR, 32'h0, "FLOOR reset value");
    expect_read(SLEW_ADDR, 32'h0000_ffff, "SLEW reset value");
    expect_read(DELAY_ADDR, 32'h0, "DELAY reset value");
    for (int t = 0; t < design_taps; t++) begin
      expect_read(coef_addr(t), t == 0 ? 32'h4000 : 32'h0, $sformatf("FD_COEF[%0d] reset value", t));
    end
    $display("bench: reset values of %0d registers checked", 6 + design_taps);
  endtask

  // table programming
  task automatic write_bank(int bank);
    int tags [256];
    bus_result_t result;
    if (bank != 1 - active_bank) fail($sformatf("bank %0d is not the shadow bank", bank));
    for (int a = 0; a < 256; a++) tags[a] = bus_submit(table_addr(a), 1'b1, case_table[bank][a]);
    for (int a = 0; a < 256; a++) begin
      bus_collect(tags[a], result);
      if (result.status != BUS_OKAY) fail($sformatf("table write %0d answered %s", a, status_name(result.status)));
      note_waits(table_addr(a), result);
      table_word[bank][a] = case_table[bank][a];
    end
  endtask

  task automatic commit_bank(int bank, string what);
    expect_write(COMMIT_ADDR, 32'(bank), what);
    active_bank = bank;
  endtask

  task automatic program_tables();
    int differing;
    if (active_bank != 0) commit_bank(0, "COMMIT before table load");
    write_bank(1);
    commit_bank(1, "COMMIT of bank 1");
    write_bank(0);
    differing = 0;
    for (int a = 0; a < 256; a++) if (case_table[0][a] != case_table[1][a]) differing++;
    $display("bench: both table banks programmed, %0d of 256 words differ between them", differing);
  endtask

  // pending set
  task automatic write_pending(setting_t setting, bit everything);
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    int tags [$];
    int order;
    logic [11:0] held_address;
    logic [31:0] held_value;
    bus_result_t result;

    if (everything || setting.floor != pending.floor) begin
      addresses.push_back(FLOOR_ADDR);
      values.push_back({16'h0, setting.floor});
    end
    if (everything || setting.slew != pending.slew) begin
      addresses.push_back(SLEW_ADDR);
      values.push_back({16'h0, setting.slew});
    end
    if (everything || setting.delay != pending.delay) begin
      addresses.push_back(DELAY_ADDR);
      values.push_back({23'h0, setting.delay});
    end
    for (int t = 0; t < design_taps; t++) begin
      if (everything || setting.coef[t] != pending.coef[t]) begin
        addresses.push_back(coef_addr(t));
        values.push_back({16'h0, setting.coef[t]});
      end
    end

    // shuffle the order when writing the whole set
    if (everything) begin
      for (int i = addresses.size() - 1; i > 0; i--) begin
        order = random_below(i + 1);
        held_address = addresses[i];
        addresses[i] = addresses[order];
        addresses[order] = held_address;
        held_value = values[i];
        values[i] = values[order];
        values[order] = held_value;
      end
    end

    foreach (addresses[i]) tags.push_back(bus_submit(addresses[i], 1'b1, values[i]));
    foreach (tags[i]) begin
      bus_collect(tags[i], result);
      if (result.status != BUS_OKAY) fail($sformatf("pending write to %03h answered %s", addresses[i], status_name(result.status)));
      note_waits(addresses[i], result);
    end
    pending = setting;
  endtask

  // boundary-timed commands
  task automatic issue_at_boundary(logic [11:0] addr, logic [31:0] data, int boundary, string what, output int applied);
    bus_result_t result;
    wait_edge(boundary);
    if (clk_edge > boundary + 32) fail($sformatf("%s issued %0d edges after its boundary", what, clk_edge - boundary));
    applied = boundary + FRAME;
    bus_write(addr, data, result);
    if (result.status != BUS_OKAY) fail($sformatf("%s answered %s", what, status_name(result.status)));
    if (result.done_edge <= applied || result.done_edge > applied + 48) begin
      fail($sformatf("%s answered at core edge %0d, expected shortly after boundary %0d", what, result.done_edge - core_zero, applied - core_zero));
    end
  endtask

  task automatic stop_datapath(string what, output int stopped);
    int boundary;
    boundary = boundary_at_or_after(clk_edge);
    issue_at_boundary(ENABLE_ADDR, 32'h0, boundary, what, stopped);
    enable_written = 1'b0;
    datapath_running = 1'b0;
  endtask

  // segment starts
  task automatic start_enable_segment(int segment_index);
    int stopped;
    int boundary;
    int started;
    setting_t setting;

    setting = segments[segment_index].setting;
    stop_datapath("ENABLE 0", stopped);
    if (test_name == "extremes") access_table_while_stopped();
    if (test_name == "extremes" || test_name == "ahb") expect_read(STATUS_ADDR, register_value(STATUS_ADDR), "STATUS while stopped");
    write_pending(setting, test_name == "random");
    commit_bank(int'(setting.bank), "COMMIT of the start setting");

    // load the first COMMIT's pending set now, since it may fall in the first frame
    for (int i = 0; i < segments[segment_index].events; i++) begin
      if (events[segments[segment_index].first_event + i].kind == EVENT_COMMIT) begin
        write_pending(events[segments[segment_index].first_event + i].setting, 1'b0);
        break;
      end
    end

    // restart one frame after the boundary that follows
    boundary = boundary_at_or_after(clk_edge);
    wait_edge(boundary);
    arm_stream(segment_index, boundary + FRAME + 1);
    add_safe_window(stopped + 1, boundary + FRAME + 1);
    issue_at_boundary(ENABLE_ADDR, 32'h1, boundary, "ENABLE 1", started);
    enable_written = 1'b1;
    datapath_running = 1'b1;
    $display("bench: segment %0d started by ENABLE at core edge %0d, %0d lines", segment_index, started + 1 - core_zero, segments[segment_index].lines);
  endtask

  task automatic start_reset_segment(int segment_index, bit mid_traffic);
    if (mid_traffic) begin
      tx_garbage = 1'b1;
      if (segment_index == segments.size() - 1) core_reset_trials();
      reset_with_first_access(segment_index);
    end else begin
      tx_garbage = 1'b0;
      core_reset_begin(8, 1'b0);
      core_reset_end();
      arm_stream(segment_index, core_zero + 1);
      wait_core_visible();
    end
    tx_garbage = 1'b0;
    $display("bench: segment %0d started by rst_n at clk edge %0d, %0d lines", segment_index, core_zero + 1, segments[segment_index].lines);
  endtask

  // core reset with accesses from the first hclk cycle after the rise
  task automatic reset_with_first_access(int segment_index);
    int tags [$];
    logic [11:0] addresses [$];
    logic [31:0] expected [$];
    int offset;
    int okays;
    bus_result_t result;

    core_reset_begin(3 + segment_index % 3, 1'b1);
    addresses = '{COMMIT_ADDR, COMMIT_ADDR, COMMIT_ADDR, SLEW_ADDR, ENABLE_ADDR, COMMIT_ADDR, FLOOR_ADDR, DELAY_ADDR};
    expected = '{32'h0, 32'h0, 32'h0, 32'h0000_ffff, 32'h1, 32'h0, 32'h0, 32'h0};
    foreach (addresses[i]) tags.push_back(bus_submit(addresses[i], 1'b0, 32'h0));
    core_reset_end();
    arm_stream(segment_index, core_zero + 1);

    okays = 0;
    foreach (tags[i]) begin
      bus_collect(tags[i], result);
      offset = result.accept_edge - core_rise_hclk;
      if (i == 0 && offset != 1) fail($sformatf("first access after rst_n taken %0d hclk edges after the rise", offset));
      if (offset <= 3 && result.status != BUS_ERROR) begin
        fail($sformatf("access %0d hclk edges after the rst_n rise answered %s, expected ERROR", offset, status_name(result.status)));
      end
      if (offset >= 6 && result.status != BUS_OKAY) begin
        fail($sformatf("access %0d hclk edges after the rst_n rise answered %s, expected OKAY", offset, status_name(result.status)));
      end
      if (result.status == BUS_OKAY) begin
        okays++;
        if (result.rdata != expected[i]) begin
          fail($sformatf("read of %03h after rst_n gave %h, expected the reset value %h", addresses[i], result.rdata, expected[i]));
        end
      end
    end
    if (okays == 0) fail("no access succeeded after rst_n");
    $display("bench: rst_n in mid-traffic, accesses from the first hclk cycle after the rise: %0d ERROR, then %0d OKAY with reset values",
             tags.size() - okays, okays);
  endtask

  // core reset trials against outstanding commands
  task automatic core_reset_trial(int trial, int kind, int width, int variant);
    int shadow;
    int index;
    int other;
    int tag;
    int boundary;
    int relative;
    real delay;
    bit must_error;
    logic [31:0] old_word;
    logic [31:0] new_word;
    string phase;
    string what;
    bus_result_t result;
    bus_result_t readback;
    real delays [6];
    int relatives [4];

    delays = '{0.5, 2.5, 4.5, 6.5, 9.0, 12.0};
    relatives = '{-2, 1, 3, 6};
    shadow = 1 - active_bank;
    index = (trial * 53 + 7) % 256;
    old_word = table_word[shadow][index];
    new_word = ~old_word ^ (32'h0101_0101 * trial);
    must_error = 1'b0;

    // issue the command and pick the moment of the fall
    if (kind == TRIAL_COMMIT) begin
      boundary = boundary_at_or_after(clk_edge + 1);
      wait_edge(boundary);
      tag = bus_submit(COMMIT_ADDR, 1'b1, 32'h1);
      if (variant < 2) begin
        delay = variant == 0 ? 2.0 : 20.0;
        #(delay);
        must_error = 1'b1;
        phase = $sformatf("%0.1f ns after issue", delay);
      end else begin
        relative = relatives[variant - 2];
        wait_edge(boundary + FRAME + relative);
        must_error = relative < 0;
        phase = $sformatf("%0d edges from its boundary", relative);
      end
    end else begin
      tag = bus_submit(table_addr(index), kind == TRIAL_WRITE, new_word);
      delay = delays[variant];
      #(delay);
      must_error = delay < 1.0;
      phase = $sformatf("%0.1f ns after issue", delay);
    end
    core_reset_begin(width, 1'b0);
    core_reset_end();
    bus_collect(tag, result);
    if (result.status == BUS_ABORTED) fail("command outstanding at rst_n got no response");
    if (must_error && result.status != BUS_ERROR) begin
      fail($sformatf("command killed by rst_n before the core could act answered %s", status_name(result.status)));
    end
    wait_core_visible();

    // check the outcome
    if (kind == TRIAL_COMMIT) begin
      wait_edge(core_zero + 2 * FRAME + 4);
      expect_read(COMMIT_ADDR, 32'h0, "active bank after a COMMIT killed by rst_n");
      expect_read(STATUS_ADDR, register_value(STATUS_ADDR), "STATUS after a COMMIT killed by rst_n");
      if (variant == 0) begin
        commit_bank(1, "COMMIT retry");
        expect_read(COMMIT_ADDR, 32'h1, "COMMIT retry read-back");
        commit_bank(0, "COMMIT back to bank 0");
      end
    end else if (kind == TRIAL_READ) begin
      if (result.status == BUS_OKAY && result.rdata != old_word) begin
        fail($sformatf("read killed by rst_n returned %h, expected %h", result.rdata, old_word));
      end
      other = (index + 1) % 256;
      expect_read(table_addr(other), table_word[1 - active_bank][other], "read after a read killed by rst_n");
      expect_read(table_addr(index), table_word[1 - active_bank][index], "repeated read after rst_n");
    end else begin
      if (shadow != 1 - active_bank) fail("shadow bank moved under a table write trial");
      bus_read(table_addr(index), readback);
      if (readback.status != BUS_OKAY) fail("table read after a write killed by rst_n failed");
      if (result.status == BUS_OKAY && readback.rdata != new_word) begin
        fail($sformatf("table write answered OKAY before rst_n reads back %h, expected %h", readback.rdata, new_word));
      end
      if (readback.rdata != new_word && readback.rdata != old_word) begin
        fail($sformatf("table word after a write killed by rst_n is %h, neither old %h nor new %h", readback.rdata, old_word, new_word));
      end
      expect_write(table_addr(index), new_word, "table write retry");
      expect_read(table_addr(index), new_word, "table write retry read-back");
      expect_write(table_addr(index), old_word, "table word restore");
      expect_read(table_addr(index), old_word, "table word restore read-back");
    end
    core_trials++;
    what = "table write";
    if (kind == TRIAL_COMMIT) what = "COMMIT";
    if (kind == TRIAL_READ) what = "table read";
    $display("bench: rst_n trial %0d, %0d clk cycles during a %s, %s: %s", trial, width, what, phase, status_name(result.status));
  endtask

  // accesses throughout a long core reset
  task automatic core_reset_long();
    int tags [$];
    int shadow;
    int index;
    int fall_hclk;
    int offset;
    int errors;
    logic [31:0] old_word;
    bus_result_t result;

    shadow = 1 - active_bank;
    index = random_below(256);
    old_word = table_word[shadow][index];
    core_reset_begin(48, 1'b0);
    fall_hclk = hclk_count;
    for (int i = 0; i < 12; i++) begin
      if (i % 3 == 1) tags.push_back(bus_submit(table_addr(index), 1'b1, ~old_word));
      else tags.push_back(bus_submit(i % 3 == 0 ? SLEW_ADDR : table_addr(index), 1'b0, 32'h0));
    end
    core_reset_end();
    errors = 0;
    foreach (tags[i]) begin
      bus_collect(tags[i], result);
      offset = result.accept_edge - fall_hclk;
      if (offset >= 4 && result.accept_edge <= core_rise_hclk + 3 && result.status != BUS_ERROR) begin
        fail($sformatf("access %0d hclk edges into a core reset answered %s, expected ERROR", offset, status_name(result.status)));
      end
      if (result.status == BUS_ERROR) errors++;
      if (result.status == BUS_OKAY && i % 3 == 1) table_word[shadow][index] = ~old_word;
      if (result.status == BUS_OKAY && i % 3 == 2 && result.rdata != table_word[shadow][index]) begin
        fail($sformatf("table read after a core reset gave %h, expected %h", result.rdata, table_word[shadow][index]));
      end
    end
    wait_core_visible();
    expect_read(table_addr(index), table_word[shadow][index], "table word after writes during a core reset");
    expect_read(SLEW_ADDR, 32'h0000_ffff, "SLEW after a core reset");
    if (table_word[shadow][index] != old_word) begin
      expect_write(table_addr(index), old_word, "table word restore after a core reset");
      table_word[shadow][index] = old_word;
    end
    core_trials++;
    $display("bench: rst_n held for 48 clk cycles, %0d of %0d accesses around it answered ERROR, none of them took effect", errors, tags.size());
  endtask

  task automatic core_reset_trials();
    int kind;
    int commit_variant;
    int other_variant;
    commit_variant = 0;
    other_variant = 0;
    for (int trial = 0; trial < 18; trial++) begin

      // open with a read, because the first pulse moves the shadow bank
      kind = trial == 0 ? TRIAL_READ : trial % 3 == 1 ? TRIAL_COMMIT : trial % 3 == 2 ? TRIAL_WRITE : TRIAL_READ;
      if (kind == TRIAL_COMMIT) begin
        core_reset_trial(trial, kind, 1 + trial % 4, commit_variant % 6);
        commit_variant++;
      end else begin
        core_reset_trial(trial, kind, 1 + trial % 4, other_variant % 6);
        other_variant++;
      end
    end
    core_reset_long();
  endtask

  // table access while the datapath is stopped
  task automatic access_table_while_stopped();
    int shadow;
    int index;
    logic [31:0] old_word;
    shadow = 1 - active_bank;
    index = random_below(256);
    old_word = table_word[shadow][index];
    expect_write(table_addr(index), ~old_word, "table write while stopped");
    expect_read(table_addr(index), ~old_word, "table read while stopped");
    expect_write(table_addr(index), old_word, "table restore while stopped");
    expect_read(table_addr(index), old_word, "table restore read while stopped");
  endtask

  // bus reset trials
  task automatic bus_reset_read_trial();
    int shadow;
    int indices [4];
    int tags [4];
    bus_result_t result;

    // pick four words with different contents
    shadow = 1 - active_bank;
    indices[0] = random_below(256);
    for (int i = 1; i < 4; i++) begin
      indices[i] = (indices[i - 1] + 1 + random_below(16)) % 256;
      for (int tries = 0; tries < 256; tries++) begin
        bit clash;
        clash = 1'b0;
        for (int j = 0; j < i; j++) if (table_word[shadow][indices[i]] == table_word[shadow][indices[j]]) clash = 1'b1;
        if (!clash) break;
        indices[i] = (indices[i] + 1) % 256;
      end
    end

    tags[0] = bus_submit(table_addr(indices[0]), 1'b0, 32'h0);
    repeat (1 + bus_trials % 4) @(posedge hclk);
    bus_reset_begin(1 + bus_trials % 3);
    for (int i = 1; i < 4; i++) tags[i] = bus_submit(table_addr(indices[i]), 1'b0, 32'h0);
    bus_reset_end();

    bus_collect(tags[0], result);
    if (result.status == BUS_ERROR) fail("read killed by hresetn answered ERROR");
    if (result.status == BUS_OKAY && result.rdata != table_word[shadow][indices[0]]) fail("read finished before hresetn returned wrong data");
    for (int i = 1; i < 4; i++) begin
      bus_collect(tags[i], result);
      if (result.status != BUS_OKAY) fail($sformatf("read %0d after hresetn answered %s", i, status_name(result.status)));
      if (result.rdata != table_word[shadow][indices[i]]) begin
        fail($sformatf("read %0d after hresetn (word %0d) returned %h, expected its own %h", i, indices[i], result.rdata,
                       table_word[shadow][indices[i]]));
      end
      if (i == 1 && result.accept_edge != bus_rise_count + 1) fail("first read after hresetn not taken in the first hclk cycle");
      if (i == 1 && result.waits < BUS_GUARD_CYCLES) fail($sformatf("first access after hresetn waited only %0d cycles", result.waits));
    end
    bus_trials++;
    $display("bench: hresetn trial %0d during an outstanding read, three reads from the first cycle after the rise return their own words", bus_trials);
  endtask

  task automatic bus_reset_first_access();
    int shadow;
    int index;
    int tag;
    int ahead;
    int variant;
    logic [31:0] old_word;
    logic [31:0] new_word;
    bus_result_t result;

    // put the write's address phase at one of the first four edges after the rise
    shadow = 1 - active_bank;
    index = random_below(256);
    old_word = table_word[shadow][index];
    new_word = old_word ^ 32'h5a5a_0f0f;
    variant = first_access_trials % 4;
    bus_reset_begin(2 + first_access_trials % 3);
    if (variant == 1) void'(bus_submit(FLOOR_ADDR, 1'b0, 32'h0, HSIZE_WORD, HTRANS_IDLE));
    if (variant >= 2) void'(bus_submit(12'h0, 1'b1, 32'h0, HSIZE_WORD, HTRANS_NONSEQ, 1'b0, HBURST_SINGLE, variant - 1));
    tag = bus_submit(table_addr(index), 1'b1, new_word);
    bus_reset_end();
    bus_collect(tag, result);
    ahead = result.accept_edge - bus_rise_count;
    if (result.status != BUS_OKAY) fail($sformatf("write %0d hclk edges after hresetn answered %s", ahead, status_name(result.status)));
    if (ahead != variant + 1) fail($sformatf("write meant for edge %0d after hresetn taken at edge %0d", variant + 1, ahead));
    if (result.waits < BUS_GUARD_CYCLES - 4) fail($sformatf("first access after hresetn waited only %0d cycles", result.waits));
    expect_read(table_addr(index), new_word, "write in the first cycles after hresetn");
    expect_write(table_addr(index), old_word, "table restore after hresetn");
    expect_read(table_addr(index), old_word, "table restore read-back after hresetn");
    first_access_trials++;
    $display("bench: hresetn trial, write at edge %0d after the rise took %0d wait states and took effect", ahead, result.waits);
  endtask

  task automatic bus_reset_write_trial();
    int shadow;
    int index;
    int tag;
    logic [31:0] old_word;
    logic [31:0] new_word;
    string outcome;
    bus_result_t result;

    // kill a table write in flight; the core completes it with its own data or not at all
    shadow = 1 - active_bank;
    index = random_below(256);
    old_word = table_word[shadow][index];
    new_word = ~old_word ^ 32'h0000_ffff;
    tag = bus_submit(table_addr(index), 1'b1, new_word);
    repeat (1 + write_kills % 3) @(posedge hclk);
    bus_reset_begin(1 + write_kills % 2);
    bus_reset_end();
    bus_collect(tag, result);
    if (result.status == BUS_ERROR) fail("write killed by hresetn answered ERROR");
    bus_read(table_addr(index), result);
    if (result.status != BUS_OKAY) fail("read after a write killed by hresetn failed");
    if (result.rdata != old_word && result.rdata != new_word) begin
      fail($sformatf("table word after a write killed by hresetn is %h, neither old %h nor new %h", result.rdata, old_word, new_word));
    end
    if (result.rdata != old_word) begin
      expect_write(table_addr(index), old_word, "table restore after a killed write");
      expect_read(table_addr(index), old_word, "table restore read-back after a killed write");
    end
    write_kills++;
    outcome = result.rdata == old_word ? "left unchanged" : "written";
    $display("bench: hresetn trial during an outstanding table write: the word was %s", outcome);
  endtask

  task automatic bus_reset_short_pulse();
    int shadow;
    int index;
    int tag;
    int ahead;
    bit write;
    logic [31:0] old_word;
    logic [31:0] new_word;
    string what;
    bus_result_t result;

    // pulse hresetn inside the address phase of a table access
    // The pulse starts and ends between two hclk edges, so the master never sees it. The access
    // then ends its address phase one edge before the retimed reset rises and must be kept.
    shadow = 1 - active_bank;
    index = random_below(256);
    old_word = table_word[shadow][index];
    new_word = old_word ^ 32'h0ff0_a55a;
    write = short_pulses % 2 == 0;
    @(posedge hclk);
    tag = bus_submit(table_addr(index), write, new_word);
    #(BUS_DRIVE_DELAY + 0.5);
    hresetn = 1'b0;
    #(1.0);
    hresetn = 1'b1;
    bus_rise_count = hclk_count;

    // expect the access held through the guard
    bus_collect(tag, result);
    ahead = result.accept_edge - bus_rise_count;
    what = write ? "write" : "read";
    if (ahead != 1) fail($sformatf("table %s around a short hresetn pulse ended its address phase %0d edges after the rise", what, ahead));
    if (result.status != BUS_OKAY) fail($sformatf("table %s across a short hresetn pulse answered %s", what, status_name(result.status)));
    if (result.waits < BUS_GUARD_CYCLES) begin
      fail($sformatf("table %s across a short hresetn pulse answered after %0d wait states, before the guard", what, result.waits));
    end

    // check that the access took effect
    if (write) begin
      expect_read(table_addr(index), new_word, "table write across a short hresetn pulse");
      expect_write(table_addr(index), old_word, "table restore after a short hresetn pulse");
      expect_read(table_addr(index), old_word, "table restore read-back after a short hresetn pulse");
    end else if (result.rdata != old_word) begin
      fail($sformatf("table read across a short hresetn pulse returned %h, expected its own %h", result.rdata, old_word));
    end
    short_pulses++;
    $display("bench: hresetn pulse of 1 ns inside the address phase of a table %s, kept through %0d wait states", what, result.waits);
  endtask

  // background traffic
  task automatic random_traffic();
    int tags [$];
    logic [11:0] addresses [$];
    logic [11:0] addr;
    int count;
    int choice;
    int index;
    bus_result_t result;

    count = 1 + random_below(4);
    for (int i = 0; i < count; i++) begin
      choice = random_below(6);
      if (choice == 0) begin
        index = random_below(6 + design_taps);
        addr = index < 6 ? 12'(4 * index) : coef_addr(index - 6);
        addresses.push_back(addr);
        tags.push_back(bus_submit(addr, 1'b0, 32'h0));
      end else if (choice <= 2) begin
        addr = table_addr(random_below(256));
        addresses.push_back(addr);
        tags.push_back(bus_submit(addr, 1'b0, 32'h0));
      end else if (choice == 3) begin
        addresses.push_back(UNCHECKED);
        tags.push_back(bus_submit(FLOOR_ADDR, 1'b1, 32'h0, HSIZE_WORD, HTRANS_IDLE));
      end else if (choice == 4) begin
        addresses.push_back(UNCHECKED);
        tags.push_back(bus_submit(FLOOR_ADDR, 1'b1, 32'h0, HSIZE_WORD, HTRANS_NONSEQ, 1'b0, HBURST_SINGLE, hready_tied ? 0 : random_below(4)));
      end else begin
        index = random_below(255);
        addresses.push_back(table_addr(index));
        tags.push_back(bus_submit(table_addr(index), 1'b0, 32'h0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, HBURST_INCR));
        addresses.push_back(UNCHECKED);
        tags.push_back(bus_submit(table_addr(index + 1), 1'b0, 32'h0, HSIZE_WORD, HTRANS_BUSY, 1'b1, HBURST_INCR));
        addresses.push_back(table_addr(index + 1));
        tags.push_back(bus_submit(table_addr(index + 1), 1'b0, 32'h0, HSIZE_WORD, HTRANS_SEQ, 1'b1, HBURST_INCR));
      end
    end

    foreach (tags[i]) begin
      bus_collect(tags[i], result);
      if (addresses[i] != UNCHECKED) begin
        if (result.status != BUS_OKAY) fail($sformatf("background read of %03h answered %s", addresses[i], status_name(result.status)));
        if (result.rdata != register_value(addresses[i])) begin
          fail($sformatf("background read of %03h gave %h, expected %h", addresses[i], result.rdata, register_value(addresses[i])));
        end
        filler_reads++;
      end
    end
  endtask

  task automatic commit_checks();
    int shadow;
    int index;
    commit_check_due = 1'b0;
    shadow = 1 - active_bank;
    index = random_below(256);
    expect_read(COMMIT_ADDR, register_value(COMMIT_ADDR), "active bank after COMMIT");
    expect_read(STATUS_ADDR, register_value(STATUS_ADDR), "STATUS after COMMIT");
    expect_read(FLOOR_ADDR, register_value(FLOOR_ADDR), "FLOOR after COMMIT");
    expect_read(DELAY_ADDR, register_value(DELAY_ADDR), "DELAY after COMMIT");
    expect_read(coef_addr(1), register_value(coef_addr(1)), "FD_COEF[1] after COMMIT");
    expect_read(table_addr(index), table_word[shadow][index], "new shadow bank after COMMIT");
    filler_reads += 6;
  endtask

  task automatic readback_step();
    int shadow;
    int tags [4];
    int indices [4];
    bus_result_t result;
    shadow = 1 - active_bank;
    for (int i = 0; i < 4; i++) begin
      indices[i] = (readback_next + i) % 256;
      tags[i] = bus_submit(table_addr(indices[i]), 1'b0, 32'h0);
    end
    for (int i = 0; i < 4; i++) begin
      bus_collect(tags[i], result);
      if (result.status != BUS_OKAY || result.rdata != table_word[shadow][indices[i]]) begin
        fail($sformatf("shadow bank %0d word %0d read %h (%s), expected %h", shadow, indices[i], result.rdata, status_name(result.status),
                       table_word[shadow][indices[i]]));
      end
    end
    readback_next = (readback_next + 4) % 256;
    readback_count += 4;
  endtask

  function automatic int filler_cost();
    if (test_name == "reset_bus") return bus_trials + first_access_trials + write_kills + short_pulses < 16 ? 320 : 0;
    if (test_name == "ahb" || test_name == "random") return 90;
    if (test_name == "commit") return commit_check_due ? 260 : 0;
    if (test_name == "rewrite") return 110;
    return 0;
  endfunction

  task automatic run_fillers(int deadline);
    forever begin
      if (filler_cost() == 0 || clk_edge + filler_cost() >= deadline) break;
      if (test_name == "reset_bus") begin
        case ((bus_trials + first_access_trials + write_kills + short_pulses) % 4)
          0: bus_reset_read_trial();
          1: bus_reset_first_access();
          2: bus_reset_short_pulse();
          default: bus_reset_write_trial();
        endcase
      end else if (test_name == "commit") begin
        commit_checks();
      end else if (test_name == "rewrite") begin
        readback_step();
      end else begin
        random_traffic();
      end
    end
  endtask

  // case events
  task automatic issue_commit(int segment_index, int event_index);
    case_event_t case_event;
    segment_t segment;
    int boundary;
    int next_deadline;
    int applied;
    int tag;
    int follow_tag;
    int index;
    logic [31:0] old_word;
    logic [31:0] new_word;
    bus_result_t result;

    segment = segments[segment_index];
    case_event = events[segment.first_event + event_index];
    boundary = segment_start[segment_index] + FRAME * (case_event.frame - 1) - 1;
    if (event_index + 1 < segment.events) begin
      next_deadline = segment_start[segment_index] + FRAME * (events[segment.first_event + event_index + 1].frame - 1) - 1;
    end else begin
      next_deadline = segment_start[segment_index] + segment.lines;
    end
    write_pending(case_event.setting, test_name == "random" && boundary - clk_edge > 400);
    run_fillers(boundary);
    if (clk_edge > boundary + 32) fail($sformatf("pending writes for the COMMIT of frame %0d ran past its boundary", case_event.frame));

    // kill the bus side of one COMMIT with hresetn while it waits in the core
    // The table write queued behind it carries the other bank number in hwdata, so a core that
    // took the command word again would apply the wrong bank.
    if (test_name == "reset_bus" && commit_kills == 0 && next_deadline - boundary > 360) begin
      wait_edge(boundary);
      tag = bus_submit(COMMIT_ADDR, 1'b1, 32'(case_event.setting.bank));
      repeat (10) @(posedge hclk);
      bus_reset_begin(3);
      index = random_below(256);
      old_word = table_word[1 - case_event.setting.bank][index];
      new_word = {~old_word[31:1], ~case_event.setting.bank};
      follow_tag = bus_submit(table_addr(index), 1'b1, new_word);
      bus_reset_end();
      bus_collect(tag, result);
      if (result.status != BUS_ABORTED) fail($sformatf("COMMIT answered %s before its boundary", status_name(result.status)));
      active_bank = int'(case_event.setting.bank);

      // check the bank and the write behind it
      bus_collect(follow_tag, result);
      if (result.status != BUS_OKAY) fail($sformatf("table write after a COMMIT killed by hresetn answered %s", status_name(result.status)));
      expect_read(COMMIT_ADDR, 32'(active_bank), "COMMIT completed in the core through hresetn");
      expect_read(table_addr(index), new_word, "table write behind a COMMIT killed by hresetn");
      expect_write(table_addr(index), old_word, "table restore behind a COMMIT killed by hresetn");
      commit_kills++;
      $display("bench: hresetn while the COMMIT of frame %0d waited for its boundary; the core applied bank %0d, and the write behind it reached the new shadow bank",
               case_event.frame, active_bank);
    end else begin
      issue_at_boundary(COMMIT_ADDR, 32'(case_event.setting.bank), boundary, $sformatf("COMMIT of frame %0d", case_event.frame), applied);
      active_bank = int'(case_event.setting.bank);
      $display("bench: COMMIT of frame %0d applied at core edge %0d, bank %0d, DELAY %0d", case_event.frame, applied - core_zero,
               active_bank, case_event.setting.delay);
    end
    commit_check_due = 1'b1;
  endtask

  task automatic play_segment(int segment_index);
    segment_t segment;
    case_event_t case_event;
    int start;
    int boundary;

    segment = segments[segment_index];
    start = segment_start[segment_index];
    for (int i = 0; i < segment.events; i++) begin
      case_event = events[segment.first_event + i];
      if (case_event.kind == EVENT_COMMIT) begin
        issue_commit(segment_index, i);
      end else begin
        boundary = start + FRAME * (case_event.frame - 1) - 1;
        run_fillers(boundary);
        wait_edge(boundary);
        if (int'(case_event.table_bank) != 1 - active_bank) begin
          fail($sformatf("tablewrite of frame %0d names bank %0d, but the shadow bank is %0d", case_event.frame, case_event.table_bank, 1 - active_bank));
        end
        expect_write(table_addr(int'(case_event.table_addr)), case_event.table_word, $sformatf("table write of frame %0d", case_event.frame));
        table_word[case_event.table_bank][case_event.table_addr] = case_event.table_word;
      end
    end
    run_fillers(start + segment.lines);
    wait_edge(start + segment.lines - 1);
  endtask

  // protocol corners
  task automatic check_protocol_corners();
    logic [31:0] patterns [4];
    logic [11:0] unmapped [$];
    logic [11:0] addr;
    logic [31:0] mask;
    logic [2:0] sizes [3];
    int tags [$];
    int stopped;
    int started;
    bus_result_t result;

    $display("bench: AHB protocol corners");
    patterns = '{32'hffff_ffff, 32'h0000_0000, 32'ha5a5_a5a5, 32'h5a5a_5a5a};

    // read back the pending registers
    for (int r = 0; r < 3 + design_taps; r++) begin
      addr = r == 0 ? FLOOR_ADDR : r == 1 ? SLEW_ADDR : r == 2 ? DELAY_ADDR : coef_addr(r - 3);
      mask = addr == DELAY_ADDR ? 32'h0000_01ff : 32'h0000_ffff;
      foreach (patterns[p]) begin
        expect_write(addr, patterns[p], "pattern write");
        expect_read(addr, patterns[p] & mask, "pattern read-back");
      end
    end
    pending.floor = 16'h5a5a;
    pending.slew = 16'h5a5a;
    pending.delay = 9'h05a;
    for (int t = 0; t < design_taps; t++) pending.coef[t] = 16'h5a5a;

    // read back ENABLE, COMMIT and STATUS
    issue_at_boundary(ENABLE_ADDR, 32'hffff_fffe, boundary_at_or_after(clk_edge), "ENABLE 0", stopped);
    enable_written = 1'b0;
    datapath_running = 1'b0;
    expect_read(ENABLE_ADDR, 32'h0, "ENABLE read-back");
    expect_read(STATUS_ADDR, register_value(STATUS_ADDR), "STATUS with the datapath stopped");
    issue_at_boundary(ENABLE_ADDR, 32'hffff_ffff, boundary_at_or_after(clk_edge), "ENABLE 1", started);
    enable_written = 1'b1;
    datapath_running = 1'b1;
    add_safe_window(stopped + 1, started + 1);
    expect_read(ENABLE_ADDR, 32'h1, "ENABLE read-back");
    commit_bank(1, "COMMIT of bank 1");
    expect_read(COMMIT_ADDR, 32'h1, "COMMIT read-back");
    expect_read(STATUS_ADDR, register_value(STATUS_ADDR), "STATUS with bank 1 active");
    expect_write(COMMIT_ADDR, 32'hffff_fffe, "COMMIT of bank 0 with unused bits set");
    active_bank = 0;
    expect_read(COMMIT_ADDR, 32'h0, "COMMIT read-back");
    foreach (patterns[p]) begin
      expect_write(table_addr(0), patterns[p], "table pattern write");
      expect_write(table_addr(255), ~patterns[p], "table pattern write");
      expect_read(table_addr(0), patterns[p], "table pattern read-back");
      expect_read(table_addr(255), ~patterns[p], "table pattern read-back");
    end
    table_word[1][0] = patterns[3];
    table_word[1][255] = ~patterns[3];
    expect_write(table_addr(3), 32'h3c3c_c3c3, "table word ahead of ERROR accesses");
    table_word[1][3] = 32'h3c3c_c3c3;

    // ENABLE right behind a COMMIT waits for the next boundary
    tags.push_back(bus_submit(COMMIT_ADDR, 1'b1, 32'h0));
    tags.push_back(bus_submit(ENABLE_ADDR, 1'b1, 32'h1));
    bus_collect(tags[0], result);
    started = result.done_edge;
    if (result.status != BUS_OKAY) fail("COMMIT ahead of an ENABLE failed");
    bus_collect(tags[1], result);
    if (result.status != BUS_OKAY) fail("ENABLE behind a COMMIT failed");
    if (result.done_edge - started < FRAME - 16) begin
      fail($sformatf("ENABLE behind a COMMIT answered %0d edges after it, expected a boundary later", result.done_edge - started));
    end
    tags.delete();

    // unsupported sizes
    sizes = '{3'b000, 3'b001, 3'b011};
    foreach (sizes[i]) begin
      expect_error(FLOOR_ADDR, 1'b1, sizes[i], "write of unsupported size");
      expect_error(SLEW_ADDR, 1'b0, sizes[i], "read of unsupported size");
      expect_error(table_addr(3), 1'b1, sizes[i], "table write of unsupported size");
    end

    // misaligned addresses
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(FLOOR_ADDR + 12'(offset), 1'b1, HSIZE_WORD, "misaligned write");
      expect_error(table_addr(5) + 12'(offset), 1'b0, HSIZE_WORD, "misaligned read");
    end

    // unmapped offsets and a STATUS write
    unmapped = '{12'h018, 12'h01c, 12'h03c, coef_addr(design_taps), coef_addr(MAX_TAPS + 1), 12'h0fc, 12'h200, 12'h3fc};
    foreach (unmapped[i]) begin
      expect_error(unmapped[i], 1'b1, HSIZE_WORD, "write to an unmapped offset");
      expect_error(unmapped[i], 1'b0, HSIZE_WORD, "read of an unmapped offset");
    end
    expect_error(STATUS_ADDR, 1'b1, HSIZE_WORD, "STATUS write");

    // confirm that no ERROR access changed anything
    expect_read(FLOOR_ADDR, register_value(FLOOR_ADDR), "FLOOR after ERROR accesses");
    expect_read(SLEW_ADDR, register_value(SLEW_ADDR), "SLEW after ERROR accesses");
    expect_read(DELAY_ADDR, register_value(DELAY_ADDR), "DELAY after ERROR accesses");
    expect_read(STATUS_ADDR, register_value(STATUS_ADDR), "STATUS after ERROR accesses");
    expect_read(table_addr(3), table_word[1][3], "table word after ERROR accesses");

    // IDLE and BUSY inside an undefined-length burst
    tags.delete();
    tags.push_back(bus_submit(FLOOR_ADDR, 1'b1, 32'h0, HSIZE_WORD, HTRANS_IDLE));
    tags.push_back(bus_submit(FLOOR_ADDR, 1'b1, 32'h1111, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, HBURST_INCR));
    tags.push_back(bus_submit(SLEW_ADDR, 1'b1, 32'h0, HSIZE_WORD, HTRANS_BUSY, 1'b1, HBURST_INCR));
    tags.push_back(bus_submit(SLEW_ADDR, 1'b1, 32'h2222, HSIZE_WORD, HTRANS_SEQ, 1'b1, HBURST_INCR));
    tags.push_back(bus_submit(DELAY_ADDR, 1'b1, 32'h0, HSIZE_WORD, HTRANS_BUSY, 1'b1, HBURST_INCR));
    tags.push_back(bus_submit(DELAY_ADDR, 1'b1, 32'h0, HSIZE_WORD, HTRANS_BUSY, 1'b1, HBURST_INCR));
    tags.push_back(bus_submit(DELAY_ADDR, 1'b1, 32'h0033, HSIZE_WORD, HTRANS_SEQ, 1'b1, HBURST_INCR));
    tags.push_back(bus_submit(DELAY_ADDR, 1'b0, 32'h0, HSIZE_WORD, HTRANS_IDLE));
    foreach (tags[i]) begin
      bus_collect(tags[i], result);
      if (result.status != BUS_OKAY) fail($sformatf("beat %0d of a burst with IDLE and BUSY answered %s", i, status_name(result.status)));
    end
    pending.floor = 16'h1111;
    pending.slew = 16'h2222;
    pending.delay = 9'h033;
    expect_read(FLOOR_ADDR, 32'h1111, "first beat of a burst with BUSY");
    expect_read(SLEW_ADDR, 32'h2222, "second beat of a burst with BUSY");
    expect_read(DELAY_ADDR, 32'h0033, "third beat of a burst with BUSY");

    // four-beat bursts on the table
    tags.delete();
    for (int i = 0; i < 4; i++) begin
      tags.push_back(bus_submit(table_addr(8 + i), 1'b1, 32'hc0de_0000 + 32'(i), HSIZE_WORD, i == 0 ? HTRANS_NONSEQ : HTRANS_SEQ, 1'b1, HBURST_INCR4));
    end
    for (int i = 0; i < 4; i++) begin
      tags.push_back(bus_submit(table_addr(8 + i), 1'b0, 32'h0, HSIZE_WORD, i == 0 ? HTRANS_NONSEQ : HTRANS_SEQ, 1'b1, HBURST_INCR4));
    end
    foreach (tags[i]) begin
      bus_collect(tags[i], result);
      if (result.status != BUS_OKAY) fail($sformatf("beat %0d of four-beat bursts answered %s", i, status_name(result.status)));
      if (i >= 4 && result.rdata != 32'hc0de_0000 + 32'(i - 4)) fail($sformatf("beat %0d of a four-beat read gave %h", i - 4, result.rdata));
    end
    for (int i = 0; i < 4; i++) table_word[1][8 + i] = 32'hc0de_0000 + 32'(i);

    // transfer to another slave
    bus_collect(bus_submit(FLOOR_ADDR, 1'b1, 32'hdead, HSIZE_WORD, HTRANS_NONSEQ, 1'b0), result);
    expect_read(FLOOR_ADDR, register_value(FLOOR_ADDR), "FLOOR after a transfer to another slave");

    // ERROR followed by a pipelined access
    tags.delete();
    tags.push_back(bus_submit(FLOOR_ADDR, 1'b1, 32'h7777, 3'b001));
    tags.push_back(bus_submit(SLEW_ADDR, 1'b1, 32'h4321));
    tags.push_back(bus_submit(SLEW_ADDR, 1'b0, 32'h0));
    bus_collect(tags[0], result);
    if (result.status != BUS_ERROR) fail("halfword write not answered ERROR");
    bus_collect(tags[1], result);
    if (result.status != BUS_OKAY) fail("write pipelined behind an ERROR failed");
    bus_collect(tags[2], result);
    if (result.status != BUS_OKAY || result.rdata != 32'h4321) fail($sformatf("read pipelined behind an ERROR gave %h", result.rdata));
    pending.slew = 16'h4321;

    // wait states from another slave on a fabric-driven hready
    hready_tied = 1'b0;
    tags.delete();
    tags.push_back(bus_submit(12'h0, 1'b1, 32'h0, HSIZE_WORD, HTRANS_NONSEQ, 1'b0, HBURST_SINGLE, 3));
    tags.push_back(bus_submit(FLOOR_ADDR, 1'b1, 32'h0777));
    tags.push_back(bus_submit(12'h0, 1'b0, 32'h0, HSIZE_WORD, HTRANS_NONSEQ, 1'b0, HBURST_SINGLE, 2));
    tags.push_back(bus_submit(FLOOR_ADDR, 1'b0, 32'h0));
    tags.push_back(bus_submit(12'h0, 1'b0, 32'h0, HSIZE_WORD, HTRANS_NONSEQ, 1'b0, HBURST_SINGLE, 1));
    foreach (tags[i]) begin
      bus_collect(tags[i], result);
      if ((i == 1 || i == 3) && result.status != BUS_OKAY) fail("access between another slave's wait states failed");
      if (i == 3 && result.rdata != 32'h0777) fail($sformatf("read between another slave's wait states gave %h", result.rdata));
    end
    pending.floor = 16'h0777;
    hready_tied = 1'b1;
    $display("bench: AHB protocol corners passed, register and table accesses took %0d to %0d wait states", register_waits_min, register_waits_max);
  endtask

  // full read-back of both banks
  task automatic read_both_banks();
    int tags [256];
    bus_result_t result;
    for (int pass = 0; pass < 2; pass++) begin
      for (int a = 0; a < 256; a++) tags[a] = bus_submit(table_addr(a), 1'b0, 32'h0);
      for (int a = 0; a < 256; a++) begin
        bus_collect(tags[a], result);
        if (result.status != BUS_OKAY || result.rdata != table_word[1 - active_bank][a]) begin
          fail($sformatf("bank %0d word %0d read %h (%s), expected %h", 1 - active_bank, a, result.rdata, status_name(result.status),
                         table_word[1 - active_bank][a]));
        end
      end
      $display("bench: all 256 words of bank %0d read back", 1 - active_bank);
      if (pass == 0) commit_bank(1 - active_bank, "COMMIT to read the other bank");
    end
  endtask

  // case requirements of each test
  task automatic check_case_fits();
    int delays_seen [int];
    int resets;
    int bank_changes;
    int coef_changes;
    int delay_changes;
    int tablewrites;
    int required [6];
    setting_t previous;

    resets = 0;
    bank_changes = 0;
    coef_changes = 0;
    delay_changes = 0;
    tablewrites = 0;
    foreach (segments[s]) begin
      if (!segments[s].enable_start) resets++;
      delays_seen[int'(segments[s].setting.delay)] = 1;
      previous = segments[s].setting;
      for (int i = 0; i < segments[s].events; i++) begin
        if (events[segments[s].first_event + i].kind == EVENT_TABLEWRITE) begin
          tablewrites++;
        end else begin
          if (events[segments[s].first_event + i].setting.bank != previous.bank) bank_changes++;
          if (events[segments[s].first_event + i].setting.coef != previous.coef) coef_changes++;
          if (events[segments[s].first_event + i].setting.delay != previous.delay) delay_changes++;
          delays_seen[int'(events[segments[s].first_event + i].setting.delay)] = 1;
          previous = events[segments[s].first_event + i].setting;
        end
      end
    end
    required = '{0, 1, 3, 4, 255, 511};
    if (test_name == "align") begin
      foreach (required[i]) if (!delays_seen.exists(required[i])) fail($sformatf("case %s never applies DELAY %0d", case_name, required[i]));
    end
    if (test_name == "delay_change" && delay_changes == 0) fail($sformatf("case %s has no DELAY change by COMMIT", case_name));
    if (test_name == "commit" && (bank_changes == 0 || coef_changes == 0 || tablewrites == 0)) begin
      fail($sformatf("case %s needs a bank change, a coefficient change and table writes", case_name));
    end
    if (test_name == "rewrite" && tablewrites < 256) fail($sformatf("case %s rewrites only %0d table words", case_name, tablewrites));
    if (test_name == "reset_core" && (resets < 2 || segments[segments.size() - 1].enable_start)) begin
      fail($sformatf("case %s needs at least two reset segments and a reset segment last", case_name));
    end
  endtask

  // run
  initial begin : main
    int total_lines;
    real watchdog_ns;

    bench_failed = 1'b0;
    clk_edge = 0;
    hclk_count = 0;
    outputs_armed = 1'b0;
    stream_active = 1'b0;
    tx_garbage = 1'b0;
    unchecked_segment = -1;
    run_latency = 0;
    lines_checked = 0;
    mismatches = 0;
    safe_checked = 0;
    steady_lines = 0;
    steady_words = 0;
    steady_samples = 0;
    steady_start_ns = 0.0;
    steady_end_ns = 0.0;
    bus_next_tag = 0;
    bus_not_before = 0.0;
    bus_rise_count = 0;
    bus_checks_armed = 1'b0;
    hready_tied = 1'b1;
    data_phase_ours = 1'b0;
    fabric_ready = 1'b1;
    register_waits_min = 1000;
    register_waits_max = 0;
    core_trials = 0;
    bus_trials = 0;
    first_access_trials = 0;
    write_kills = 0;
    short_pulses = 0;
    commit_kills = 0;
    filler_reads = 0;
    readback_next = 0;
    readback_count = 0;
    commit_check_due = 1'b0;
    design_taps = 0;
    core_zero = 0;
    case_taps = 0;
    for (int b = 0; b < 2; b++) begin
      for (int a = 0; a < 256; a++) table_word[b][a] = 32'h0;
    end

    // hold every input, both resets asserted
    rst_n = 1'b0;
    hresetn = 1'b0;
    tx_i = 16'h0;
    tx_q = 16'h0;
    tx_valid = 1'b0;
    hsel = 1'b0;
    haddr = 12'h0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize = HSIZE_WORD;
    hburst = HBURST_SINGLE;
    hprot = 4'h0;
    hwdata = 32'h0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h0;

    // read the options
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_name)) case_name = test_name;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("vec=%s", vector_path)) vector_path = {"tests/cases/", case_name, ".vec"};
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.909;
    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if (random_state == 0) random_state = 1;
    reset_setting = '0;
    reset_setting.slew = 16'hffff;
    reset_setting.coef[0] = 16'h4000;
    reset_core_view();

    // load the vectors
    load_case(vector_path);
    check_case_fits();
    segment_start = new[segments.size()];
    total_lines = line_tx_i.size();
    $display("bench: test %s, case %s, %0d segments, %0d lines, %0d events, clk %0.3f ns, hclk %0.1f ns", test_name, case_name,
             segments.size(), total_lines, events.size(), clk_period, HCLK_PERIOD);
    watchdog_ns = real'(80000 + 3 * total_lines + 3000 * segments.size()) * clk_period;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
      end
    join_none

    // release both resets
    repeat (4) @(posedge clk);
    outputs_armed = 1'b1;
    repeat (36) @(posedge clk);
    @(posedge hclk);
    #(1.0);
    hresetn = 1'b1;
    core_fall_edge = 0;
    core_reset_cycles = 1;
    core_reset_end();
    $display("bench: resets released, core edge 0 at clk edge %0d", core_zero);
    wait_core_visible();
    check_reset_values();

    // set up the bus for this test
    if (test_name == "reset_bus") hready_tied = 1'b0;
    if (test_name == "random") hready_tied = seed % 2 == 0;
    if (test_name == "ahb") check_protocol_corners();
    program_tables();
    if (test_name == "ahb") hready_tied = 1'b0;

    // play every segment
    foreach (segments[s]) begin
      bit mid_traffic;
      mid_traffic = test_name == "reset_core" && s > 0 && !segments[s].enable_start;
      if (s > 0 && mid_traffic) unchecked_segment = s - 1;
      else if (s > 0) drain_segment(s - 1);
      if (segments[s].enable_start) start_enable_segment(s);
      else start_reset_segment(s, mid_traffic);
      play_segment(s);
    end
    drain_segment(segments.size() - 1);

    // finish the test
    if (test_name == "rewrite") read_both_banks();
    while (test_name == "reset_bus" && (bus_trials < 3 || first_access_trials < 4 || write_kills < 2 || short_pulses < 2)) begin
      if (bus_trials < 3) bus_reset_read_trial();
      if (first_access_trials < 4) bus_reset_first_access();
      if (write_kills < 2) bus_reset_write_trial();
      if (short_pulses < 2) bus_reset_short_pulse();
    end
    check_safe_windows();
    if (safe_checked != safe_from.size()) fail("safe-code windows left unchecked");
    if (test_name == "reset_core" && core_trials < 19) fail($sformatf("only %0d rst_n trials ran", core_trials));
    if (test_name == "reset_bus" && commit_kills < 1) fail($sformatf("case %s has no COMMIT with room for an hresetn pulse", case_name));
    $display("bench: %0d lines checked bit-exact in %0d segments, %0d safe-code windows, %0d background reads", lines_checked,
             segments.size(), safe_checked, filler_reads + readback_count);

`ifdef ETM_GATE_CHECK
    // report the configuration gate check
    if (etm_config_gate_check_pkg::monitors != 1) begin
      fail($sformatf("configuration gate check bound %0d times, expected once", etm_config_gate_check_pkg::monitors));
    end
    if (etm_config_gate_check_pkg::applying_edges == 0) fail("configuration gate check saw no applying COMMIT");
    $display("bench: applied set loaded on %0d applying COMMITs and held on %0d edges, pending set checked on %0d write edges and held on %0d edges, %0d reset edges, %0d gated clock edges",
             etm_config_gate_check_pkg::applying_edges, etm_config_gate_check_pkg::applied_holds,
             etm_config_gate_check_pkg::write_edges, etm_config_gate_check_pkg::pending_holds,
             etm_config_gate_check_pkg::reset_edges, etm_config_gate_check_pkg::gated_pulses);
`endif

    // report figures
    $display("FIGURE envelope_latency_cycles %0d", run_latency);
    if (test_name == "workload") begin
      if (steady_lines == 0) fail("workload has no steady window");
      $display("FIGURE samples_per_cycle %0.3f", real'(steady_samples) / real'(steady_lines));
      $display("FIGURE codes_per_cycle %0.3f", 2.0 * real'(steady_words) / real'(steady_lines));
      $display("FIGURE steady_start_ns %0.1f", steady_start_ns);
      $display("FIGURE steady_end_ns %0.1f", steady_end_ns);
    end
    $display("FIGURE cycles %0d", clk_edge);
    if (!bench_failed) $display("BENCH PASS");
    $finish;
  end

endmodule
