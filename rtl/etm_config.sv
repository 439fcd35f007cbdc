// Core configuration registers

module etm_config #(
  parameter int FD_TAPS = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_mode,

  input  logic                  cmd_valid,
  input  logic                  cmd_write,
  input  logic [9:0]            cmd_addr,
  input  logic [31:0]           cmd_wdata,
  output logic                  cmd_done,
  output logic [31:0]           cmd_rdata,

  input  logic                  table_ce,
  input  logic [7:0]            table_addr,
  output logic                  bank0_ce,
  output logic                  bank0_we,
  output logic [7:0]            bank0_addr,
  output logic [31:0]           bank0_wdata,
  input  logic [31:0]           bank0_rdata,
  output logic                  bank1_ce,
  output logic                  bank1_we,
  output logic [7:0]            bank1_addr,
  output logic [31:0]           bank1_wdata,
  input  logic [31:0]           bank1_rdata,

  output logic                  bank_active,
  output logic [15:0]           floor_level,
  output logic [15:0]           slew_limit,
  output logic [8:0]            delay,
  output logic [16*FD_TAPS-1:0] coef,
  output logic                  dp_rst,
  output logic                  dp_run
);

  localparam logic [9:0] ADDR_ENABLE = 10'h000;
  localparam logic [9:0] ADDR_COMMIT = 10'h001;
  localparam logic [9:0] ADDR_FLOOR = 10'h002;
  localparam logic [9:0] ADDR_SLEW = 10'h003;
  localparam logic [9:0] ADDR_DELAY = 10'h004;
  localparam logic [9:0] ADDR_STATUS = 10'h005;
  localparam logic [9:0] ADDR_COEF = 10'h010;
  localparam logic [15:0] COEF_UNITY = 16'h4000;

  logic [5:0]  frame_q;
  logic        boundary;

  logic        hit_enable;
  logic        hit_commit;
  logic        hit_floor;
  logic        hit_slew;
  logic        hit_delay;
  logic        hit_status;
  logic        hit_table;
  logic [FD_TAPS-1:0] hit_coef;
  logic        on_boundary;
  logic        table_read;
  logic        read_wait_q;
  logic        write_now;
  logic        apply_enable;
  logic        apply_commit;

  logic        enable_q;
  logic        enable_next;
  logic        enable_delayed_q;
  logic        bank_q;
  logic [15:0] floor_pending_q;
  logic [15:0] slew_pending_q;
  logic [8:0]  delay_pending_q;
  logic [15:0] coef_pending_q [FD_TAPS];
  logic [15:0] floor_q;
  logic [15:0] slew_q;
  logic [8:0]  delay_q;
  logic [15:0] coef_q [FD_TAPS];
  logic        dp_rst_q;
  logic        dp_run_q;

  logic        pending_load;
  logic        apply_load;
  logic        pending_clk;
  logic        apply_clk;

  logic        shadow_ce;
  logic        shadow_we;
  logic [31:0] shadow_rdata;

  // Count frame edges
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_q <= '0;
    end else begin
      frame_q <= frame_q + 6'd1;
    end
  end

  assign boundary = frame_q == 6'd0;

  // Decode the command
  assign hit_enable = cmd_addr == ADDR_ENABLE;
  assign hit_commit = cmd_addr == ADDR_COMMIT;
  assign hit_floor = cmd_addr == ADDR_FLOOR;
  assign hit_slew = cmd_addr == ADDR_SLEW;
  assign hit_delay = cmd_addr == ADDR_DELAY;
  assign hit_status = cmd_addr == ADDR_STATUS;
  assign hit_table = cmd_addr[9:8] == 2'b01;

  for (genvar t = 0; t < FD_TAPS; t++) begin : g_hit
    assign hit_coef[t] = cmd_addr == ADDR_COEF + 10'(t);
  end

  assign on_boundary = cmd_write & (hit_enable | hit_commit);
  assign table_read = !cmd_write & hit_table;
  assign write_now = cmd_valid & cmd_write & !on_boundary;
  assign apply_enable = cmd_valid & cmd_write & hit_enable & boundary;
  assign apply_commit = cmd_valid & cmd_write & hit_commit & boundary;

  // Finish the command
  // COMMIT and ENABLE writes wait for the boundary, and a table read waits
  // one edge for the SRAM.
  always_comb begin
    if (on_boundary) begin
      cmd_done = cmd_valid & boundary;
    end else if (table_read) begin
      cmd_done = cmd_valid & read_wait_q;
    end else begin
      cmd_done = cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_wait_q <= 1'b0;
    end else begin
      read_wait_q <= cmd_valid & table_read & !read_wait_q;
    end
  end

  // Gate the configuration registers
  // The pending set is clocked only on a reset edge or a register write, and
  // the applied set only on a reset edge or an applying COMMIT; the gate's
  // enable is the registers' load enable.
  assign pending_load = rst | write_now;
  assign apply_load = rst | apply_commit;

  etm_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_load),
    .test_enable (scan_mode),
    .gated_clk   (pending_clk)
  );

  etm_clock_gate u_apply_gate (
    .clk         (clk),
    .enable      (apply_load),
    .test_enable (scan_mode),
    .gated_clk   (apply_clk)
  );

  // Write pending registers
  always_ff @(posedge pending_clk) begin
    if (rst) begin
      floor_pending_q <= '0;
      slew_pending_q <= 16'hffff;
      delay_pending_q <= '0;
      for (int t = 0; t < FD_TAPS; t++) begin
        coef_pending_q[t] <= (t == 0) ? COEF_UNITY : '0;
      end
    end else begin
      if (hit_floor) begin
        floor_pending_q <= cmd_wdata[15:0];
      end
      if (hit_slew) begin
        slew_pending_q <= cmd_wdata[15:0];
      end
      if (hit_delay) begin
        delay_pending_q <= cmd_wdata[8:0];
      end
      for (int t = 0; t < FD_TAPS; t++) begin
        if (hit_coef[t]) begin
          coef_pending_q[t] <= cmd_wdata[15:0];
        end
      end
    end
  end

  // Apply the pending set at COMMIT
  always_ff @(posedge apply_clk) begin
    if (rst) begin
      bank_q <= 1'b0;
      floor_q <= '0;
      slew_q <= 16'hffff;
      delay_q <= '0;
      for (int t = 0; t < FD_TAPS; t++) begin
        coef_q[t] <= (t == 0) ? COEF_UNITY : '0;
      end
    end else begin
      bank_q <= cmd_wdata[0];
      floor_q <= floor_pending_q;
      slew_q <= slew_pending_q;
      delay_q <= delay_pending_q;
      for (int t = 0; t < FD_TAPS; t++) begin
        coef_q[t] <= coef_pending_q[t];
      end
    end
  end

  assign bank_active = bank_q;
  assign floor_level = floor_q;
  assign slew_limit = slew_q;
  assign delay = delay_q;

  for (genvar t = 0; t < FD_TAPS; t++) begin : g_coef
    assign coef[16*t +: 16] = coef_q[t];
  end

  // Start and stop the datapath
  // On a stop, dp_rst rises at the boundary and the gate stays open for
  // two more edges, so that every datapath flop sees its reset.
  assign enable_next = apply_enable ? cmd_wdata[0] : enable_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b1;
      enable_delayed_q <= 1'b1;
      dp_rst_q <= 1'b1;
      dp_run_q <= 1'b1;
    end else begin
      enable_q <= enable_next;
      enable_delayed_q <= enable_q;
      dp_rst_q <= !enable_next;
      dp_run_q <= enable_next | enable_q | enable_delayed_q;
    end
  end

  assign dp_rst = rst | dp_rst_q;
  assign dp_run = rst | dp_run_q;

  // Route the table banks
  assign shadow_ce = cmd_valid & hit_table & !read_wait_q;
  assign shadow_we = cmd_write;

  assign bank0_ce = bank_q ? shadow_ce : table_ce;
  assign bank0_we = bank_q & shadow_ce & shadow_we;
  assign bank0_addr = bank_q ? cmd_addr[7:0] : table_addr;
  assign bank0_wdata = cmd_wdata;

  assign bank1_ce = bank_q ? table_ce : shadow_ce;
  assign bank1_we = !bank_q & shadow_ce & shadow_we;
  assign bank1_addr = bank_q ? table_addr : cmd_addr[7:0];
  assign bank1_wdata = cmd_wdata;

  assign shadow_rdata = bank_q ? bank0_rdata : bank1_rdata;

  // Select the read data
  always_comb begin
    cmd_rdata = '0;
    if (!cmd_write) begin
      if (hit_enable) begin
        cmd_rdata[0] = enable_q;
      end
      if (hit_commit) begin
        cmd_rdata[0] = bank_q;
      end
      if (hit_floor) begin
        cmd_rdata[15:0] = floor_pending_q;
      end
      if (hit_slew) begin
        cmd_rdata[15:0] = slew_pending_q;
      end
      if (hit_delay) begin
        cmd_rdata[8:0] = delay_pending_q;
      end
      if (hit_status) begin
        cmd_rdata[0] = bank_q;
        cmd_rdata[1] = enable_q;
        cmd_rdata[11:8] = 4'(FD_TAPS);
      end
      for (int t = 0; t < FD_TAPS; t++) begin
        if (hit_coef[t]) begin
          cmd_rdata[15:0] = coef_pending_q[t];
        end
      end
      if (hit_table) begin
        cmd_rdata = shadow_rdata;
      end
    end
  end

endmodule
