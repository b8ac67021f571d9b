// Bench of the APB bridge alone: a core reset within the skew between the bridge's pclk flops
`timescale 1ns / 1ps

module apb_bridge_skew_tb;

  import algenib_pkg::*;

  localparam logic [11:0] CORE_REGISTER = 12'h010;

  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic init_done_core = 1'b0;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic req_toggle;
  logic [11:0] req_addr;
  logic req_write;
  logic [31:0] req_wdata;
  logic ack_toggle = 1'b0;
  logic [31:0] ack_rdata = '0;
  logic ack_error = 1'b0;
  logic core_answers = 1'b1;
  int failures = 0;
  real skew_ps;

  apb_bridge dut (
    .pclk          (pclk),
    .rst_n         (rst_n),
    .core_rst_n    (core_rst_n),
    .init_done_core(init_done_core),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .irq_core      (1'b0),
    .req_toggle    (req_toggle),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack_toggle    (ack_toggle),
    .ack_rdata     (ack_rdata),
    .ack_error     (ack_error),
    .temperature   (11'd0)
  );

  always #5ns pclk = ~pclk;

  // Longer path to core_ready
  // The copy of the core reset reaches core_ready through the init_done synchronizer's
  // clear and an AND, and every other flop directly. The register is replaced by one that
  // loads its input skew_ps late, so that an edge within the skew splits the two.
  logic core_ready_input;
  logic core_ready_late = 1'b0;

  always @(core_rst_n or dut.init_done) begin
    core_ready_input <= #(skew_ps * 1ps) core_rst_n & dut.init_done;
  end

  always @(posedge pclk) begin
    core_ready_late <= core_ready_input;
  end

  initial begin
    force dut.core_ready = core_ready_late;
  end

  // Core half: answers each request 30 ns later while it is allowed to
  always @(req_toggle) begin
    if (core_answers && core_rst_n) begin
      #30ns;
      ack_rdata = req_addr == CORE_REGISTER ? 32'hDEADBEEF : 32'h0000_1234;
      ack_error = 1'b0;
      ack_toggle = req_toggle;
    end
  end

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(posedge pclk);
    #1ns;
    paddr = address;
    pwrite = 1'b0;
    psel = 1'b1;
    @(posedge pclk);
    #1ns;
    penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (!pready);
    data = prdata;
    error = pslverr;
    #1ns;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic expect_read(input string name, input logic [31:0] data, input logic error,
                             input logic [31:0] data_expected, input logic error_expected);
    if (data !== data_expected || error !== error_expected) begin
      $display("BENCH FAIL %s: prdata %08h pslverr %b, expected %08h and %b", name, data, error,
               data_expected, error_expected);
      failures++;
    end else begin
      $display("%s: prdata %08h pslverr %b", name, data, error);
    end
  endtask

  // Two reads answered, a third cut by a core reset 10 ps before the edge after its setup edge
  task automatic run_case(input real skew);
    logic [31:0] data;
    logic error;

    skew_ps = skew;
    core_answers = 1'b1;
    rst_n = 1'b0;
    core_rst_n = 1'b0;
    init_done_core = 1'b0;
    ack_toggle = 1'b0;
    repeat (4) @(posedge pclk);
    #2ns;
    rst_n = 1'b1;
    core_rst_n = 1'b1;
    init_done_core = 1'b1;
    repeat (6) @(posedge pclk);

    apb_read(12'h014, data, error);
    expect_read($sformatf("skew %0.0f ps, first read", skew), data, error, 32'h0000_1234, 1'b0);
    apb_read(CORE_REGISTER, data, error);
    expect_read($sformatf("skew %0.0f ps, second read", skew), data, error, 32'hDEADBEEF, 1'b0);
    if (req_toggle !== 1'b0) begin
      $display("BENCH FAIL request toggle %b after two reads", req_toggle);
      failures++;
    end

    core_answers = 1'b0;
    fork
      apb_read(CORE_REGISTER, data, error);
      begin
        // Setup edge, then the reset 10 ps ahead of the next edge
        @(posedge pclk);
        @(posedge pclk);
        #(10ns - 10ps);
        core_rst_n = 1'b0;
        init_done_core = 1'b0;
      end
    join
    expect_read($sformatf("skew %0.0f ps, read cut by the core reset", skew), data, error, 32'h0, 1'b1);
    repeat (4) @(posedge pclk);
  endtask

  initial begin
    run_case(0.0);
    run_case(30.0);
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #20us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
