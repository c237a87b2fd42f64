// Register block

module nrx_regs
  import nrx_pkg::*;
(
  input  logic clk_fab,
  input  logic clk_core,
  input  logic ahb_fab_rst_n,
  input  logic ahb_core_rst_n,
  input  logic rst_core_sync_n,
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic core_ready,
  input  logic fifo_rd_rst_n,
  output logic cfg_enable,
  input  logic [EVENTS-1:0] ev
);

  localparam logic [31:0] ID_VALUE = 32'h4E52_5801;

  // word addresses
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_SCRATCH = 10'h003;
  localparam logic [9:0] WORD_PARAMS = 10'h004;
  localparam logic [9:0] WORD_COUNTERS = 10'h010;

  typedef enum logic [2:0] {
    BRIDGE_IDLE,
    BRIDGE_HELD,
    BRIDGE_DATA,
    BRIDGE_WAIT,
    BRIDGE_ERROR,
    BRIDGE_ERROR_END
  } bridge_state_t;

  // AHB-Lite bridge, clk_fab

  bridge_state_t bridge_state;
  logic ready_q;
  logic resp_q;
  logic [31:0] rdata_q;
  logic request;
  logic acknowledge_fab;
  logic [9:0] word_fab;
  logic write_fab;
  logic [31:0] wdata_fab;
  logic access;
  logic access_ok;
  logic take;
  logic held_ok;
  logic bridge_rst_n;
  logic bridge_awake;

  // clk_core half, read by the bridge
  logic acknowledge;
  logic [31:0] rdata_hold;
  logic error_hold;

  // release the bridge
  // ahb_fab_rst_n is the pin. Its synchronized copy resets the bridge, and
  // the bus outputs stay registered, so no path runs from the pin to a port.
  nrx_reset_sync u_rst_bridge (
    .clk(clk_fab),
    .rst_in_n(ahb_fab_rst_n),
    .rst_out_n(bridge_rst_n)
  );

  // mark the edges after the pin's release
  // This flop is the bridge synchronizer's first stage over again, and it is
  // read by the bridge's logic only on the one edge that decides whether an
  // access taken in reset is kept. It has a clk_fab cycle to settle before
  // that edge, as a first stage has.
  always_ff @(posedge clk_fab or negedge ahb_fab_rst_n) begin
    if (!ahb_fab_rst_n) begin
      bridge_awake <= 1'b0;
    end else begin
      bridge_awake <= 1'b1;
    end
  end

  nrx_sync #(
    .WIDTH(1)
  ) u_sync_acknowledge (
    .clk(clk_fab),
    .rst_n(bridge_rst_n),
    .d(acknowledge),
    .q(acknowledge_fab)
  );

  // decode the address phase
  assign access = ahb_hsel && ahb_hready && (ahb_htrans == 2'b10 || ahb_htrans == 2'b11);
  assign access_ok = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'd0)
                     && ((ahb_haddr[11:2] <= WORD_PARAMS)
                         || ((ahb_haddr[11:2] >= WORD_COUNTERS)
                             && (ahb_haddr[11:2] < WORD_COUNTERS + 10'(EVENTS))));

  assign take = access
                && (!bridge_rst_n || bridge_state == BRIDGE_IDLE || bridge_state == BRIDGE_ERROR_END);

  // step the bridge
  // A master may start an access in the first clk_fab edges after rst_fab_n
  // is released, while the bridge's own reset is still synchronizing. Such an
  // access is held with wait states and served once the bridge is out of
  // reset. While the pin is low, the next state depends on the bus alone, so
  // that a random or unknown state is cleared at the first edge. An access
  // taken then is dropped at the next edge as cut by the reset.
  always_ff @(posedge clk_fab) begin
    if (!bridge_rst_n) begin
      resp_q <= 1'b0;
      request <= 1'b0;
      if (access || (bridge_awake && bridge_state == BRIDGE_HELD)) begin
        ready_q <= 1'b0;
        bridge_state <= BRIDGE_HELD;
      end else begin
        ready_q <= 1'b1;
        bridge_state <= BRIDGE_IDLE;
      end
    end else begin
      case (bridge_state)
        BRIDGE_HELD: begin
          if (held_ok) begin
            bridge_state <= BRIDGE_DATA;
          end else begin
            resp_q <= 1'b1;
            bridge_state <= BRIDGE_ERROR;
          end
        end
        BRIDGE_DATA: begin
          request <= !request;
          bridge_state <= BRIDGE_WAIT;
        end
        BRIDGE_WAIT: begin
          if (acknowledge_fab == request) begin
            if (error_hold) begin
              resp_q <= 1'b1;
              bridge_state <= BRIDGE_ERROR;
            end else begin
              ready_q <= 1'b1;
              bridge_state <= BRIDGE_IDLE;
            end
          end
        end
        BRIDGE_ERROR: begin
          ready_q <= 1'b1;
          bridge_state <= BRIDGE_ERROR_END;
        end
        default: begin
          resp_q <= 1'b0;
          if (access && access_ok) begin
            ready_q <= 1'b0;
            bridge_state <= BRIDGE_DATA;
          end else if (access) begin
            ready_q <= 1'b0;
            resp_q <= 1'b1;
            bridge_state <= BRIDGE_ERROR;
          end else begin
            bridge_state <= BRIDGE_IDLE;
          end
        end
      endcase
    end
  end

  // hold the access for the crossing
  always_ff @(posedge clk_fab) begin
    if (take) begin
      word_fab <= ahb_haddr[11:2];
      write_fab <= ahb_hwrite;
      held_ok <= access_ok;
    end
    if (bridge_state == BRIDGE_DATA) begin
      wdata_fab <= ahb_hwdata;
    end
  end

  // return the read data
  always_ff @(posedge clk_fab) begin
    if (bridge_state == BRIDGE_WAIT && acknowledge_fab == request) begin
      rdata_q <= rdata_hold;
    end
  end

  // drive the bus from the bridge's registers
  assign ahb_hreadyout = ready_q;
  assign ahb_hresp = resp_q;
  assign ahb_hrdata = rdata_q;

  // handshake half and registers, clk_core

  logic request_core;
  logic core_live;
  logic busy;
  logic [9:0] word_core;
  logic write_core;
  logic [31:0] wdata_core;
  logic [31:0] read_value;
  logic control_enable;
  logic [31:0] scratch;
  logic clear_running;
  logic fifo_in_reset;
  logic [EVENTS-1:0] event_q;
  logic [EVENTS-1:0][31:0] counter;
  logic [EVENTS-1:0] low_full;

  // The request synchronizer has no reset: it must follow the bridge through
  // either reset so that the acknowledge below can be brought into phase.
  nrx_sync #(
    .WIDTH(1)
  ) u_sync_request (
    .clk(clk_core),
    .rst_n(1'b1),
    .d(request),
    .q(request_core)
  );

  assign core_live = ahb_core_rst_n && rst_core_sync_n;

  // serve the access, or answer ERROR while in reset
  // In reset the acknowledge follows the request, so the two halves agree
  // when the reset ends. Any request seen meanwhile ends with ERROR, and the
  // held response changes only together with the acknowledge.
  always_ff @(posedge clk_core) begin
    if (!core_live) begin
      busy <= 1'b0;
      acknowledge <= request_core;
      if (request_core != acknowledge) begin
        error_hold <= 1'b1;
        rdata_hold <= '0;
      end
    end else if (busy) begin
      busy <= 1'b0;
      acknowledge <= !acknowledge;
      error_hold <= 1'b0;
      rdata_hold <= write_core ? 32'd0 : read_value;
    end else if (request_core != acknowledge) begin
      busy <= 1'b1;
    end
  end

  // take the held access into clk_core
  always_ff @(posedge clk_core) begin
    if (core_live && !busy && request_core != acknowledge) begin
      word_core <= word_fab;
      write_core <= write_fab;
      wdata_core <= wdata_fab;
    end
  end

  // write the registers
  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      control_enable <= 1'b0;
      scratch <= '0;
    end else if (core_live && busy && write_core) begin
      if (word_core == WORD_CONTROL) begin
        control_enable <= wdata_core[0];
      end
      if (word_core == WORD_SCRATCH) begin
        scratch <= wdata_core;
      end
    end
  end

  assign cfg_enable = control_enable;

  // select the read data
  always_comb begin
    read_value = '0;
    case (word_core)
      WORD_ID: read_value = ID_VALUE;
      WORD_CONTROL: read_value[0] = control_enable;
      WORD_STATUS: read_value[1:0] = {fifo_in_reset, clear_running};
      WORD_SCRATCH: read_value = scratch;
      WORD_PARAMS: read_value[3:0] = 4'(SLOTS);
      default: begin
        for (int n = 0; n < EVENTS; n++) begin
          if (word_core == WORD_COUNTERS + 10'(n)) begin
            read_value = counter[n];
          end
        end
      end
    endcase
  end

  // register the status inputs
  always_ff @(posedge clk_core) begin
    clear_running <= !core_ready;
    fifo_in_reset <= !fifo_rd_rst_n;
  end

  // count the events
  // Each counter is two 16-bit halves. A registered flag marks the low half
  // as all ones, so the carry into the high half needs no 32-bit chain.
  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      event_q <= '0;
      counter <= '0;
      low_full <= '0;
    end else begin
      event_q <= ev;
      for (int n = 0; n < EVENTS; n++) begin
        if (event_q[n]) begin
          counter[n][15:0] <= counter[n][15:0] + 16'd1;
          low_full[n] <= counter[n][15:0] == 16'hfffe;
          if (low_full[n]) begin
            counter[n][31:16] <= counter[n][31:16] + 16'd1;
          end
        end
      end
    end
  end

endmodule
