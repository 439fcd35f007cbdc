// Configuration clock gate check

package etm_config_gate_check_pkg;
  int monitors = 0;
  int reset_edges = 0;
  int applying_edges = 0;
  int applied_holds = 0;
  int write_edges = 0;
  int pending_holds = 0;
  int gated_pulses = 0;
  string violation = "";
endpackage

module etm_config_gate_check #(
  parameter int FD_TAPS = 4
) (
  input logic                  clk,
  input logic                  rst,
  input logic                  scan_mode,
  input logic                  cmd_valid,
  input logic                  cmd_write,
  input logic [9:0]            cmd_addr,
  input logic [31:0]           cmd_wdata,
  input logic                  cmd_done,
  input logic                  pending_load,
  input logic                  apply_load,
  input logic                  pending_clk,
  input logic                  apply_clk,
  input logic [15:0]           floor_pending,
  input logic [15:0]           slew_pending,
  input logic [8:0]            delay_pending,
  input logic [15:0]           coef_pending [FD_TAPS],
  input logic                  bank,
  input logic [15:0]           floor_level,
  input logic [15:0]           slew_limit,
  input logic [8:0]            delay,
  input logic [16*FD_TAPS-1:0] coef
);
  import etm_config_gate_check_pkg::*;

  localparam logic [9:0] ENABLE_WORD = 10'h000;
  localparam logic [9:0] COMMIT_WORD = 10'h001;
  localparam logic [9:0] FLOOR_WORD = 10'h002;
  localparam logic [9:0] SLEW_WORD = 10'h003;
  localparam logic [9:0] DELAY_WORD = 10'h004;
  localparam logic [9:0] COEF_WORD = 10'h010;
  localparam int SET_BITS = 41 + 16 * FD_TAPS;

  // Hold floor, slew, delay and coefficients, tap 0 lowest
  typedef logic [SET_BITS-1:0] set_t;

  set_t pending_set;
  set_t applied_set;
  set_t pending_reset;
  set_t applied_reset;

  int pending_pulses;
  int apply_pulses;
  bit armed;

  logic last_rst;
  logic last_scan_mode;
  logic last_valid;
  logic last_write;
  logic [9:0] last_addr;
  logic [31:0] last_wdata;
  logic last_done;
  logic last_pending_load;
  logic last_apply_load;
  set_t last_pending;
  logic last_bank;
  set_t last_applied;

  function automatic set_t pack_set(logic [15:0] floor_value, logic [15:0] slew_value, logic [8:0] delay_value,
                                    logic [16*FD_TAPS-1:0] coef_value);
    return {coef_value, delay_value, slew_value, floor_value};
  endfunction

  // Pack both sets
  always_comb begin
    logic [16*FD_TAPS-1:0] coef_flat;
    for (int t = 0; t < FD_TAPS; t++) coef_flat[16*t +: 16] = coef_pending[t];
    pending_set = pack_set(floor_pending, slew_pending, delay_pending, coef_flat);
    applied_set = pack_set(floor_level, slew_limit, delay, coef);
  end

  // Set the reset values
  initial begin
    logic [16*FD_TAPS-1:0] coef_unity;
    coef_unity = '0;
    coef_unity[15:0] = 16'h4000;
    pending_reset = pack_set(16'h0, 16'hffff, 9'h0, coef_unity);
    applied_reset = pending_reset;
    pending_pulses = 0;
    apply_pulses = 0;
    armed = 1'b0;
    monitors++;
  end

  // Keep the first violation
  task automatic report(string text);
    if (violation.len() == 0) violation = $sformatf("configuration gates: %s", text);
  endtask

  // Count gated edges
  always @(posedge pending_clk) begin
    if (armed && clk !== 1'b1) report("u_pending_gate rose while clk was low");
    pending_pulses++;
    gated_pulses++;
  end

  always @(posedge apply_clk) begin
    if (armed && clk !== 1'b1) report("u_apply_gate rose while clk was low");
    apply_pulses++;
    gated_pulses++;
  end

  // Predict the pending set after a write
  function automatic set_t written_set();
    set_t expected;
    expected = last_pending;
    if (last_addr == FLOOR_WORD) expected[15:0] = last_wdata[15:0];
    if (last_addr == SLEW_WORD) expected[31:16] = last_wdata[15:0];
    if (last_addr == DELAY_WORD) expected[40:32] = last_wdata[8:0];
    for (int t = 0; t < FD_TAPS; t++) begin
      if (last_addr == COEF_WORD + 10'(t)) expected[41 + 16*t +: 16] = last_wdata[15:0];
    end
    return expected;
  endfunction

  // Judge the clk edge since the last falling edge
  // Every input of the gate enables and of both register sets comes from a
  // clk flip-flop, so the values taken at the falling edge are those that the
  // next rising edge sees.
  always @(negedge clk) begin
    bit write_edge;
    bit apply_edge;

    if (armed) begin
      write_edge = last_valid && last_write && last_addr != ENABLE_WORD && last_addr != COMMIT_WORD;
      apply_edge = last_valid && last_write && last_addr == COMMIT_WORD && last_done;

      // check the gated clocks
      if (pending_pulses > 1 || apply_pulses > 1) begin
        report($sformatf("%0d pending and %0d applied clock edges in one clk cycle", pending_pulses, apply_pulses));
      end
      if (pending_pulses != 0 && !last_pending_load && !last_scan_mode) report("u_pending_gate pulsed with its enable low");
      if (pending_pulses == 0 && last_pending_load) report("u_pending_gate held its clock with its enable high");
      if (apply_pulses != 0 && !last_apply_load && !last_scan_mode) report("u_apply_gate pulsed with its enable low");
      if (apply_pulses == 0 && last_apply_load) report("u_apply_gate held its clock with its enable high");

      // check the applied set
      if (last_rst) begin
        if (bank !== 1'b0 || applied_set !== applied_reset) report("applied set missed its reset values");
        reset_edges++;
      end else if (apply_edge) begin
        if (bank !== last_wdata[0] || applied_set !== last_pending) begin
          report($sformatf("applying COMMIT of bank %0d left bank %0d and set %h, pending set was %h", last_wdata[0], bank,
                           applied_set, last_pending));
        end
        applying_edges++;
      end else if (bank !== last_bank || applied_set !== last_applied) begin
        report($sformatf("applied bank and set changed from %0d %h to %0d %h without an applying COMMIT", last_bank, last_applied,
                         bank, applied_set));
      end else begin
        applied_holds++;
      end

      // check the pending set
      if (last_rst) begin
        if (pending_set !== pending_reset) report("pending set missed its reset values");
      end else if (write_edge) begin
        if (pending_set !== written_set()) begin
          report($sformatf("write of %h to word %h left pending set %h", last_wdata, last_addr, pending_set));
        end
        write_edges++;
      end else if (pending_set !== last_pending) begin
        report($sformatf("pending set changed from %h to %h without a register write", last_pending, pending_set));
      end else begin
        pending_holds++;
      end
    end

    // take the values for the next edge
    last_rst = rst;
    last_scan_mode = scan_mode;
    last_valid = cmd_valid;
    last_write = cmd_write;
    last_addr = cmd_addr;
    last_wdata = cmd_wdata;
    last_done = cmd_done;
    last_pending_load = pending_load;
    last_apply_load = apply_load;
    last_pending = pending_set;
    last_bank = bank;
    last_applied = applied_set;
    pending_pulses = 0;
    apply_pulses = 0;
    if (rst === 1'b1) armed = 1'b1;
  end

endmodule

bind etm_config etm_config_gate_check #(
  .FD_TAPS (FD_TAPS)
) u_gate_check (
  .clk           (clk),
  .rst           (rst),
  .scan_mode     (scan_mode),
  .cmd_valid     (cmd_valid),
  .cmd_write     (cmd_write),
  .cmd_addr      (cmd_addr),
  .cmd_wdata     (cmd_wdata),
  .cmd_done      (cmd_done),
  .pending_load  (pending_load),
  .apply_load    (apply_load),
  .pending_clk   (pending_clk),
  .apply_clk     (apply_clk),
  .floor_pending (floor_pending_q),
  .slew_pending  (slew_pending_q),
  .delay_pending (delay_pending_q),
  .coef_pending  (coef_pending_q),
  .bank          (bank_q),
  .floor_level   (floor_q),
  .slew_limit    (slew_q),
  .delay         (delay_q),
  .coef          (coef)
);
