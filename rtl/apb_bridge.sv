// APB3 slave. TEMPERATURE is answered here, and every other access is carried
// to the core registers by a request and acknowledge toggle handshake. The
// response is decided at the edge ending the setup phase, so a local or refused
// access completes in its first access cycle with registered outputs. The bridge
// sees a core reset one edge late, so an access starting on that edge is refused a
// cycle later. An access whose setup phase fell in the bridge's reset starts in its
// access phase.
module apb_bridge
  import algenib_pkg::*;
(
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        init_done_core,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  input  logic        irq_core,
  output logic        req_toggle,
  output logic [11:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic [10:0] temperature
);

  logic handshake_rst_n;
  logic init_done;
  logic ack_apb;
  logic waiting;
  logic start;
  logic local_access;
  logic core_ready;
  logic launch;

  // Crossings from the core. The acknowledge synchronizer has only the APB
  // reset, because a core reset returns its source to 0 and the minimum reset
  // length flushes it before the request half leaves reset. The initialization
  // flag is cleared by the core reset alone, so that an APB reset alone does not
  // refuse accesses to a running core.
  sync_2ff u_init_done_sync (
    .clk  (pclk),
    .rst_n(core_rst_n),
    .d    (init_done_core),
    .q    (init_done)
  );

  sync_2ff u_irq_sync (
    .clk  (pclk),
    .rst_n(rst_n),
    .d    (irq_core),
    .q    (irq)
  );

  sync_2ff u_ack_sync (
    .clk  (pclk),
    .rst_n(rst_n),
    .d    (ack_toggle),
    .q    (ack_apb)
  );

  // Core state for the response and the request toggle. The core reset copy and the
  // cleared init_done fall between pclk edges, so they are registered once, and every
  // flop that decides on them reads this one register.
  always_ff @(posedge pclk) begin
    core_ready <= core_rst_n & init_done;
  end

  // Access decode
  assign handshake_rst_n = rst_n & core_ready;
  assign start = psel & ~waiting & ~pready;
  assign local_access = (paddr == REG_TEMPERATURE);
  assign launch = start & ~local_access & core_ready;

  // Request half, returned to 0 by either reset
  always_ff @(posedge pclk) begin
    if (!handshake_rst_n) begin
      req_toggle <= 1'b0;
    end else if (launch) begin
      req_toggle <= ~req_toggle;
    end
  end

  always_ff @(posedge pclk) begin
    if (launch) begin
      req_addr <= paddr;
      req_write <= pwrite;
      req_wdata <= pwdata;
    end
  end

  // Response
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;

      if (waiting) begin
        // A core reset ends the pending access
        if (!core_ready) begin
          waiting <= 1'b0;
          pready <= 1'b1;
          pslverr <= 1'b1;
          prdata <= '0;
        end else if (ack_apb == req_toggle) begin
          waiting <= 1'b0;
          pready <= 1'b1;
          pslverr <= ack_error;
          prdata <= ack_rdata;
        end
      end else if (start) begin
        if (local_access) begin
          pready <= 1'b1;
          prdata <= {15'd0, temperature[10], 6'd0, temperature[9:0]};
        end else if (!core_ready) begin
          pready <= 1'b1;
          pslverr <= 1'b1;
          prdata <= '0;
        end else begin
          waiting <= 1'b1;
        end
      end
    end
  end

endmodule
