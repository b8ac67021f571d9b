// Four-state reset test of the algenib_cls gate netlist
`timescale 1ns/1ps

module four_state_sim;

  localparam real CORE_HALF_NS = 0.5;
  localparam real APB_HALF_NS = 5.0;
  localparam real RESET_NS = 40.0;
  localparam int WINDOW_CYCLES = 800;
  localparam int REPORT_LIMIT = 20;

  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic released = 1'b0;

  wire n4_tready;
  wire desc_ready;
  wire [63:0] res_data;
  wire res_valid;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire irq;
  wire [15:0] scan_out;

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(APB_HALF_NS) pclk = ~pclk;

  // Inputs idle, test off
  algenib_cls dut (
    .n4_tdata   (64'd0),
    .n4_tkeep   (8'd0),
    .n4_tlast   (1'b0),
    .n4_tvalid  (1'b0),
    .n4_tready  (n4_tready),
    .desc_data  (128'd0),
    .desc_valid (1'b0),
    .desc_ready (desc_ready),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_ready  (1'b0),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .paddr      (12'd0),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .pwdata     (32'd0),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq        (irq),
    .scan_clk   (scan_clk),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // Control outputs
  // Data outputs (res_data, prdata, scan_out) are left out because they come from
  // datapath flops without reset and are read only while res_valid or pready says so.
  wire [5:0] control = {n4_tready, desc_ready, res_valid, pready, pslverr, irq};
  string names [6] = '{"n4_tready", "desc_ready", "res_valid", "pready", "pslverr", "irq"};

  int samples = 0;
  int unknown = 0;
  int cycle = 0;
  int ready_cycle = -1;

  always @(posedge core_clk) begin
    if (released) begin
      cycle = cycle + 1;
      if (ready_cycle < 0 && n4_tready === 1'b1 && desc_ready === 1'b1) begin
        ready_cycle = cycle;
      end
    end
  end

  always @(core_clk or pclk) begin
    if (released) begin
      samples = samples + 1;
      for (int i = 0; i < 6; i++) begin
        if (control[5 - i] !== 1'b0 && control[5 - i] !== 1'b1) begin
          unknown = unknown + 1;
          if (unknown <= REPORT_LIMIT) begin
            $display("four-state: %s is %b at %0.3f ns, core cycle %0d after reset", names[i], control[5 - i], $realtime, cycle);
          end
        end
      end
    end
  end

  initial begin
    #(RESET_NS);
    core_rst_n = 1'b1;
    presetn = 1'b1;
    released = 1'b1;
    wait (cycle == WINDOW_CYCLES);
    #(CORE_HALF_NS);
    $display("four-state: ports ready at core cycle %0d after reset", ready_cycle);
    $display("four-state: %0d unknown of %0d samples over %0d core cycles", unknown, samples, WINDOW_CYCLES);
    $finish;
  end

endmodule
