// AHB-Lite register slave

module etm_ahb_slave #(
  parameter int FD_TAPS = 4
) (
  input  logic        hclk,
  input  logic        rst,
  input  logic        rst_early,
  input  logic        core_rst_hclk,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        cmd_start,
  output logic        cmd_abandon,
  output logic        cmd_write,
  output logic [9:0]  cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        cmd_idle,
  input  logic        cmd_done,
  input  logic        cmd_ack,
  input  logic [31:0] cmd_rdata
);

  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;
  localparam int GUARD_CYCLES = 40;
  localparam int KEEP_EDGES = 6;

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    WAIT,
    RESPOND,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state_q;

  logic                  capture;
  logic                  overtaken;
  logic                  phase_valid_q;
  logic                  phase_delayed_q;
  logic                  phase_write_q;
  logic [11:0]           phase_addr_q;
  logic [2:0]            phase_size_q;
  logic [KEEP_EDGES-1:0] kept_q;
  logic                  rst_delayed_q;
  logic                  release_edge;
  logic                  held;
  logic                  pending;

  logic [9:0]            word;
  logic                  mapped;
  logic                  decode_error;
  logic                  access_error;

  logic                  ready_state;
  logic                  error_state;

  logic [5:0]            guard_q;
  logic                  guard_done;
  logic [31:0]           hrdata_q;

  assign capture = hsel & hready & ((htrans == TRANS_NONSEQ) | (htrans == TRANS_SEQ));

  // Detect a restarted bus
  // hready rises while the state holds hreadyout low only when the master and the
  // interconnect were reset before rst followed, so the old access is
  // dropped and the new one waits for the guard.
  assign overtaken = capture & !ready_state;

  // Sample the address phase on every edge, also in reset
  always_ff @(posedge hclk) begin
    phase_valid_q <= capture;
    if (capture) begin
      phase_write_q <= hwrite;
      phase_addr_q <= haddr;
      phase_size_q <= hsize;
    end
  end

  // Keep accesses that reset overtakes
  // rst follows hresetn by two edges, so an open access captured in those
  // edges or while rst is high is kept and executed after the release. A
  // shift register is used because it clears itself while the master idles,
  // where a held bit would stay X after power-up.
  always_ff @(posedge hclk) begin
    phase_delayed_q <= phase_valid_q;
    kept_q <= {kept_q[KEEP_EDGES-2:0], rst & (phase_valid_q | (phase_delayed_q & !ready_state))};
    rst_delayed_q <= rst;
  end

  assign release_edge = rst_delayed_q & !rst;
  assign held = (|kept_q) & (rst | release_edge);
  assign pending = phase_valid_q | held;

  // Decode the address phase
  assign word = phase_addr_q[11:2];
  assign mapped = (word <= 10'd5)
                | ((word >= 10'd16) && (word < 10'(16 + FD_TAPS)))
                | (word[9:8] == 2'b01);
  assign decode_error = (phase_size_q != 3'd2)
                      | (phase_addr_q[1:0] != 2'd0)
                      | !mapped
                      | (phase_write_q & (word == 10'd5));
  assign access_error = decode_error | core_rst_hclk;

  // Count idle acknowledge cycles after reset
  assign guard_done = guard_q == 6'(GUARD_CYCLES);

  always_ff @(posedge hclk) begin
    if (rst | overtaken) begin
      guard_q <= '0;
    end else if (!guard_done) begin
      if (cmd_ack) begin
        guard_q <= '0;
      end else begin
        guard_q <= guard_q + 6'd1;
      end
    end
  end

  // Start and abandon commands
  always_comb begin
    cmd_start = 1'b0;
    if (!rst & !overtaken & guard_done & cmd_idle) begin
      case (state_q)
        IDLE: cmd_start = !held & phase_valid_q & !access_error;
        HOLD: cmd_start = !access_error;
        default: cmd_start = 1'b0;
      endcase
    end
  end

  assign cmd_abandon = ((state_q == WAIT) & core_rst_hclk) | overtaken;
  assign cmd_write = phase_write_q;
  assign cmd_addr = word;
  assign cmd_wdata = hwdata;

  // Step the data phase
  always_ff @(posedge hclk) begin
    if (rst) begin
      state_q <= IDLE;
    end else if (overtaken) begin
      state_q <= HOLD;
    end else begin
      case (state_q)
        IDLE: begin
          if (held) begin
            state_q <= HOLD;
          end else if (phase_valid_q) begin
            if (access_error) begin
              state_q <= ERROR_SECOND;
            end else if (cmd_start) begin
              state_q <= WAIT;
            end else begin
              state_q <= HOLD;
            end
          end
        end
        HOLD: begin
          if (guard_done & access_error) begin
            state_q <= ERROR_FIRST;
          end else if (cmd_start) begin
            state_q <= WAIT;
          end
        end
        WAIT: begin
          if (core_rst_hclk) begin
            state_q <= ERROR_FIRST;
          end else if (cmd_done) begin
            state_q <= RESPOND;
          end
        end
        ERROR_FIRST: state_q <= ERROR_SECOND;
        default: state_q <= IDLE;
      endcase
    end
  end

  // Capture the response word
  always_ff @(posedge hclk) begin
    if (rst) begin
      hrdata_q <= '0;
    end else if ((state_q == WAIT) & cmd_done) begin
      hrdata_q <= cmd_rdata;
    end
  end

  assign hrdata = hrdata_q;

  // Drive the response
  // The outputs follow the state also in the first edge of reset, so that a
  // wait or an ERROR in progress is not cut short there.
  always_comb begin
    ready_state = 1'b1;
    error_state = 1'b0;
    case (state_q)
      IDLE: begin
        ready_state = !pending;
        error_state = !rst & !held & phase_valid_q & access_error;
      end
      HOLD: ready_state = 1'b0;
      WAIT: ready_state = 1'b0;
      ERROR_FIRST: begin
        ready_state = 1'b0;
        error_state = 1'b1;
      end
      ERROR_SECOND: error_state = 1'b1;
      default: ready_state = 1'b1;
    endcase
  end

  // Hold hreadyout high in reset
  // rst_early follows hresetn at once, where rst lags by two edges. Only an
  // address phase that ends while it is set pulls hreadyout low, so that its
  // data phase waits for the release.
  assign hreadyout = rst_early ? !phase_valid_q : ready_state;
  assign hresp = !rst_early & error_state;

endmodule
