// I/Q delay line
module etm_iq_delay (
  input  logic        dp_clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic [15:0] i_in,
  input  logic [15:0] q_in,
  input  logic        valid_in,
  input  logic        fill_in,
  input  logic [8:0]  delay,
  output logic        ram_ren,
  output logic [6:0]  ram_raddr,
  input  logic [63:0] ram_rdata_i,
  input  logic [63:0] ram_rdata_q,
  output logic        ram_wen,
  output logic [6:0]  ram_waddr,
  output logic [63:0] ram_wdata_i,
  output logic [63:0] ram_wdata_q,
  output logic [15:0] dac_i,
  output logic [15:0] dac_q,
  output logic        dac_valid
);

  // Schedule constants
  localparam int ENVELOPE_LATENCY = 32;
  localparam int SLOTS = 4;
  localparam int WORDS = 128;
  localparam int ROUTE_STAGES_IN = 11;
  localparam int PACK_EDGE = ROUTE_STAGES_IN + 1;
  localparam int WRITE_EDGE = PACK_EDGE + SLOTS;
  localparam int READ_EDGE = WRITE_EDGE + 1;
  localparam int LOAD_EDGE = READ_EDGE + 1;
  localparam int SELECT_EDGE = LOAD_EDGE + 1;
  localparam int ROUTE_STAGES_OUT = ENVELOPE_LATENCY - SELECT_EDGE;

  // Phases of the four-edge cycle
  localparam logic [1:0] WRITE_PHASE = 2'(WRITE_EDGE % SLOTS);
  localparam logic [1:0] READ_PHASE = 2'(READ_EDGE % SLOTS);
  localparam logic [1:0] LOAD_PHASE = 2'(LOAD_EDGE % SLOTS);
  localparam logic [1:0] SELECT_PHASE_OFFSET = 2'((SLOTS - SELECT_EDGE % SLOTS) % SLOTS);

  // Window positions, counted from sample 0 of the older word
  localparam logic [2:0] WINDOW_NEWER_BASE = 3'(SLOTS);

  // The first write lands at datapath edge 0 and carries word -4.
  localparam logic [6:0] WRITE_ADDRESS_START = 7'(WORDS - WRITE_EDGE / SLOTS);

  // Delay change steps, in edges after the new delay is seen
  localparam int STEP_READ_OFFSET = 2;
  localparam int STEP_EXTRA_READ = 3;
  localparam int STEP_EXTRA_CAPTURE = 4;
  localparam int STEP_WINDOW_SWAP = 6;
  localparam int CHANGE_STEPS = STEP_WINDOW_SWAP;

  logic [1:0]  phase_q;
  logic [8:0]  delay_q;
  logic [6:0]  read_offset_q;
  logic [1:0]  select_offset_q;
  logic [CHANGE_STEPS:1] change_q;
  logic        delay_changed;

  logic [15:0] route_in_i_q [ROUTE_STAGES_IN];
  logic [15:0] route_in_q_q [ROUTE_STAGES_IN];
  logic [ROUTE_STAGES_IN-1:0] route_in_valid_q;

  logic [SLOTS-1:0] slot_valid;

  logic [6:0]  waddr_q;
  logic [SLOTS-1:0] valid_mem_q [WORDS];
  logic [SLOTS-1:0] read_valid_q;

  logic [47:0] extra_i_q;
  logic [47:0] extra_q_q;
  logic [SLOTS-2:0] extra_valid_q;

  logic [63:0] newer_i_q;
  logic [63:0] newer_q_q;
  logic [SLOTS-1:0] newer_valid_q;
  logic [47:0] older_i_q;
  logic [47:0] older_q_q;
  logic [SLOTS-2:0] older_valid_q;

  logic [2:0]  select_position;
  logic [15:0] window_i [1:7];
  logic [15:0] window_q [1:7];
  logic        window_valid [1:7];

  logic [15:0] select_i_q;
  logic [15:0] select_q_q;
  logic        select_valid_q;

  logic [15:0] route_out_i_q [ROUTE_STAGES_OUT-1];
  logic [15:0] route_out_q_q [ROUTE_STAGES_OUT-1];
  logic [ROUTE_STAGES_OUT-2:0] route_out_valid_q;

  logic [15:0] dac_i_q;
  logic [15:0] dac_q_q;
  logic        dac_valid_q;

  // Count the phase
  always_ff @(posedge dp_clk) begin
    if (rst) begin
      phase_q <= '0;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  // Detect a change of the applied delay
  assign delay_changed = delay != delay_q;

  // Sequence the delay change
  // A restart may come without a reset edge, so a delay applied while the
  // datapath was stopped goes through the same change sequence from edge 0.
  always_ff @(posedge dp_clk) begin
    delay_q <= delay;
    if (rst) begin
      read_offset_q <= delay[8:2];
      select_offset_q <= delay[1:0];
      change_q <= '0;
    end else begin
      change_q <= {change_q[CHANGE_STEPS-1:1], delay_changed};
      if (change_q[STEP_READ_OFFSET]) begin
        read_offset_q <= delay_q[8:2];
      end
      if (change_q[STEP_WINDOW_SWAP]) begin
        select_offset_q <= delay_q[1:0];
      end
    end
  end

  // Route towards the packing register
  always_ff @(posedge dp_clk) begin
    route_in_i_q[0] <= i_in;
    route_in_q_q[0] <= q_in;
    for (int k = 1; k < ROUTE_STAGES_IN; k++) begin
      route_in_i_q[k] <= route_in_i_q[k-1];
      route_in_q_q[k] <= route_in_q_q[k-1];
    end
  end

  // Reset every valid bit, so that a restart never shows a stale sample.
  always_ff @(posedge dp_clk) begin
    if (rst) begin
      route_in_valid_q <= '0;
    end else begin
      route_in_valid_q <= {route_in_valid_q[ROUTE_STAGES_IN-2:0], valid_in & fill_in};
    end
  end

  // Load each packing slot one edge in four
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    localparam logic [1:0] SLOT_PHASE = 2'((s + PACK_EDGE) % SLOTS);

    logic        slot_clk;
    logic [15:0] slot_i_q;
    logic [15:0] slot_q_q;
    logic        slot_valid_q;

    // Keep the slot clocked through reset, so that its valid bit clears.
    etm_clock_gate u_slot_gate (
      .clk         (dp_clk),
      .enable      (rst | (phase_q == SLOT_PHASE)),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_i_q <= route_in_i_q[ROUTE_STAGES_IN-1];
      slot_q_q <= route_in_q_q[ROUTE_STAGES_IN-1];
      if (rst) begin
        slot_valid_q <= 1'b0;
      end else begin
        slot_valid_q <= route_in_valid_q[ROUTE_STAGES_IN-1];
      end
    end

    assign ram_wdata_i[16*s +: 16] = slot_i_q;
    assign ram_wdata_q[16*s +: 16] = slot_q_q;
    assign slot_valid[s] = slot_valid_q;
  end

  // Write one word every four edges
  assign ram_wen = !rst && (phase_q == WRITE_PHASE);
  assign ram_waddr = waddr_q;

  always_ff @(posedge dp_clk) begin
    if (rst) begin
      waddr_q <= WRITE_ADDRESS_START;
    end else if (ram_wen) begin
      waddr_q <= waddr_q + 7'd1;
    end
  end

  // Store valid bits beside the words
  always_ff @(posedge dp_clk) begin
    if (rst) begin
      for (int a = 0; a < WORDS; a++) begin
        valid_mem_q[a] <= '0;
      end
    end else if (ram_wen) begin
      valid_mem_q[waddr_q] <= slot_valid;
    end
  end

  // Read the normal slot and, after a change, the extra slot
  assign ram_ren = !rst && ((phase_q == READ_PHASE) || change_q[STEP_EXTRA_READ]);
  assign ram_raddr = waddr_q + ~read_offset_q;

  always_ff @(posedge dp_clk) begin
    if (ram_ren) begin
      read_valid_q <= valid_mem_q[ram_raddr];
    end
  end

  // Hold the word of the extra read
  always_ff @(posedge dp_clk) begin
    if (change_q[STEP_EXTRA_CAPTURE]) begin
      extra_i_q <= ram_rdata_i[63:16];
      extra_q_q <= ram_rdata_q[63:16];
      extra_valid_q <= read_valid_q[SLOTS-1:1];
    end
  end

  // Load the unpacking window
  always_ff @(posedge dp_clk) begin
    if (phase_q == LOAD_PHASE) begin
      newer_i_q <= ram_rdata_i;
      newer_q_q <= ram_rdata_q;
      if (change_q[STEP_WINDOW_SWAP]) begin
        older_i_q <= extra_i_q;
        older_q_q <= extra_q_q;
      end else begin
        older_i_q <= newer_i_q[63:16];
        older_q_q <= newer_q_q[63:16];
      end
    end
  end

  always_ff @(posedge dp_clk) begin
    if (rst) begin
      newer_valid_q <= '0;
      older_valid_q <= '0;
    end else if (phase_q == LOAD_PHASE) begin
      newer_valid_q <= read_valid_q;
      if (change_q[STEP_WINDOW_SWAP]) begin
        older_valid_q <= extra_valid_q;
      end else begin
        older_valid_q <= newer_valid_q[SLOTS-1:1];
      end
    end
  end

  // Spread the window by position
  // Position 0 is never selected, so sample 0 of the older word is not kept.
  for (genvar p = 1; p < SLOTS; p++) begin : g_older
    assign window_i[p] = older_i_q[16*(p-1) +: 16];
    assign window_q[p] = older_q_q[16*(p-1) +: 16];
    assign window_valid[p] = older_valid_q[p-1];
  end

  for (genvar p = 0; p < SLOTS; p++) begin : g_newer
    assign window_i[SLOTS+p] = newer_i_q[16*p +: 16];
    assign window_q[SLOTS+p] = newer_q_q[16*p +: 16];
    assign window_valid[SLOTS+p] = newer_valid_q[p];
  end

  // Select the delayed sample
  assign select_position = WINDOW_NEWER_BASE + {1'b0, phase_q + SELECT_PHASE_OFFSET} - {1'b0, select_offset_q};

  always_ff @(posedge dp_clk) begin
    select_i_q <= window_i[select_position];
    select_q_q <= window_q[select_position];
  end

  always_ff @(posedge dp_clk) begin
    if (rst) begin
      select_valid_q <= 1'b0;
    end else begin
      select_valid_q <= window_valid[select_position];
    end
  end

  // Route towards the east edge
  always_ff @(posedge dp_clk) begin
    route_out_i_q[0] <= select_i_q;
    route_out_q_q[0] <= select_q_q;
    for (int k = 1; k < ROUTE_STAGES_OUT - 1; k++) begin
      route_out_i_q[k] <= route_out_i_q[k-1];
      route_out_q_q[k] <= route_out_q_q[k-1];
    end
  end

  always_ff @(posedge dp_clk) begin
    if (rst) begin
      route_out_valid_q <= '0;
    end else begin
      route_out_valid_q <= {route_out_valid_q[ROUTE_STAGES_OUT-3:0], select_valid_q};
    end
  end

  // Register the outputs, zero while invalid
  always_ff @(posedge dp_clk) begin
    if (rst) begin
      dac_i_q <= '0;
      dac_q_q <= '0;
      dac_valid_q <= 1'b0;
    end else begin
      dac_valid_q <= route_out_valid_q[ROUTE_STAGES_OUT-2];
      if (route_out_valid_q[ROUTE_STAGES_OUT-2]) begin
        dac_i_q <= route_out_i_q[ROUTE_STAGES_OUT-2];
        dac_q_q <= route_out_q_q[ROUTE_STAGES_OUT-2];
      end else begin
        dac_i_q <= '0;
        dac_q_q <= '0;
      end
    end
  end

  assign dac_i = dac_i_q;
  assign dac_q = dac_q_q;
  assign dac_valid = dac_valid_q;

endmodule
