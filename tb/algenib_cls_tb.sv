// Self-checking top-level testbench of the classifier slice
module algenib_cls_tb;

  import algenib_pkg::*;
  import pfcp_pkg::*;

  // Run settings
  string test_name;
  string case_root;
  int unsigned seed;
  real core_period_ns;
  real apb_period_ns;
  real scan_period_ns;
  real apb_phase_ns;
  real watchdog_us;
  int idle_settle_cycles;

  // Ports
  logic [63:0] n4_tdata;
  logic [7:0] n4_tkeep;
  logic n4_tlast;
  logic n4_tvalid;
  logic n4_tready;
  logic [127:0] desc_data;
  logic desc_valid;
  logic desc_ready;
  logic [63:0] res_data;
  logic res_valid;
  logic res_ready;
  logic core_clk;
  logic core_rst_n;
  logic pclk;
  logic presetn;
  logic [11:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  algenib_cls dut (
    .n4_tdata  (n4_tdata),
    .n4_tkeep  (n4_tkeep),
    .n4_tlast  (n4_tlast),
    .n4_tvalid (n4_tvalid),
    .n4_tready (n4_tready),
    .desc_data (desc_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .irq       (irq),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // The design's clocks as the bench sees them, scan_clk in test mode
  wire core_clock = test_mode ? scan_clk : core_clk;
  wire apb_clock = test_mode ? scan_clk : pclk;

  // Checking state
  int errors = 0;
  int error_print_limit = 40;
  bit checks_armed = 1'b0;
  longint unsigned cycle = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= error_print_limit) begin
      $display("ERROR at %0t ps, core cycle %0d: %s", $time, cycle, message);
    end
  endfunction

  task automatic finish_run();
    $display("%s: %0d errors, %0d descriptors accepted, %0d results checked", test_name, errors,
             descriptors_accepted, results_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fatal(input string message);
    fail(message);
    finish_run();
  endtask

  always @(posedge core_clock) begin
    cycle <= cycle + 1;
  end

  // N4 stream driver
  logic [83:0] n4_queue[$];
  longint unsigned n4_accepted = 0;
  int n4_gap_percent = 0;
  bit n4_flush = 1'b0;

  always @(posedge core_clock) begin
    logic offer;
    offer = n4_tvalid;
    // A core reset falling on the edge itself stops the transfer
    if (n4_tvalid && n4_tready && core_rst_n) begin
      void'(n4_queue.pop_front());
      n4_accepted++;
      offer = 1'b0;
    end
    if (n4_flush) begin
      n4_queue.delete();
      n4_flush = 1'b0;
      offer = 1'b0;
    end
    if (!offer && n4_queue.size() > 0 && $urandom_range(99) >= n4_gap_percent) begin
      offer = 1'b1;
    end
    if (offer && n4_queue.size() > 0) begin
      n4_tvalid <= 1'b1;
      n4_tlast <= n4_queue[0][72];
      n4_tkeep <= n4_queue[0][71:64];
      n4_tdata <= n4_queue[0][63:0];
    end else begin
      n4_tvalid <= 1'b0;
    end
  end

  // Descriptors carry their expected result, or a probe whose result is worked out at the handshake
  typedef struct packed {
    logic [127:0] descriptor;
    logic [63:0] result;
    logic [63:0] alternative;
    logic [63:0] result_mask;
    logic [63:0] alternative_mask;
    logic [7:0] probe;
    logic [31:0] index;
  } desc_item_t;

  typedef struct packed {
    desc_item_t item;
    longint unsigned accept_cycle;
  } inflight_t;

  desc_item_t desc_queue[$];
  inflight_t inflight[$];
  longint unsigned descriptors_accepted = 0;
  longint unsigned hits_taken = 0;
  longint unsigned descriptors_dropped = 0;
  longint unsigned results_checked = 0;
  longint unsigned last_accept_cycle = 0;
  longint unsigned last_result_cycle = 0;
  int last_latency = 0;
  logic [63:0] last_result = '0;
  int desc_gap_percent = 0;
  int res_ready_percent = 100;
  bit desc_flush = 1'b0;
  bit measure_enable = 1'b0;
  bit record_latency = 1'b0;
  longint unsigned measure_valid_cycles = 0;
  longint unsigned measure_accepted = 0;

  always @(posedge core_clock) begin
    logic offer;
    desc_item_t item;
    offer = desc_valid;
    if (measure_enable && desc_valid) begin
      measure_valid_cycles++;
    end
    if (desc_valid && desc_ready && core_rst_n) begin
      item = desc_queue.pop_front();
      if (item.probe != 0) begin
        complete_probe(item);
      end
      inflight.push_back({item, cycle});
      descriptors_accepted++;
      last_accept_cycle = cycle;
      if (measure_enable) begin
        measure_accepted++;
      end
      offer = 1'b0;
    end
    if (desc_flush) begin
      desc_queue.delete();
      desc_flush = 1'b0;
      offer = 1'b0;
    end
    if (!offer && desc_queue.size() > 0 && $urandom_range(99) >= desc_gap_percent) begin
      offer = 1'b1;
    end
    if (offer && desc_queue.size() > 0) begin
      desc_valid <= 1'b1;
      desc_data <= desc_queue[0].descriptor;
    end else begin
      desc_valid <= 1'b0;
    end
  end

  // Result checker, in descriptor order
  function automatic string result_text(input logic [63:0] value);
    result_t r;
    r = value;
    return $sformatf("%016h (status %0d host %0d session %0d pdr %04h action %04h dest %0d)", value, r.status,
                     r.host_check, r.session, r.pdr_id, r.apply_action, r.dest_if);
  endfunction

  bit record_result_cycles = 1'b0;
  longint unsigned result_cycles[$];

  logic result_stalled = 1'b0;
  logic [63:0] stalled_data = '0;

  always @(posedge core_clock) begin
    inflight_t entry;
    logic match_result;
    logic match_alternative;
    if (checks_armed && core_rst_n && result_stalled) begin
      if (!res_valid) begin
        fail("res_valid dropped before res_ready");
      end else if (res_data !== stalled_data) begin
        fail("res_data changed while res_valid waited for res_ready");
      end
    end
    result_stalled <= core_rst_n && res_valid && !res_ready;
    stalled_data <= res_data;

    if (core_rst_n && res_valid && res_ready && res_data[63:62] == STATUS_HIT) begin
      hits_taken <= hits_taken + 1;
    end

    if (checks_armed && core_rst_n && res_valid && res_ready) begin
      if (inflight.size() == 0) begin
        fail($sformatf("result %s without a descriptor", result_text(res_data)));
      end else begin
        entry = inflight.pop_front();
        last_latency = int'(cycle - entry.accept_cycle);
        if (record_latency) begin
          case_latency[int'(entry.item.index)] = last_latency;
        end
        last_result = res_data;
        last_result_cycle = cycle;
        match_result = ((res_data ^ entry.item.result) & entry.item.result_mask) == 0;
        match_alternative = ((res_data ^ entry.item.alternative) & entry.item.alternative_mask) == 0;
        if (!match_result && !match_alternative) begin
          fail($sformatf("descriptor %0d: got %s, expected %s", entry.item.index, result_text(res_data),
                         result_text(entry.item.result)));
          if (entry.item.alternative != entry.item.result) begin
            $display("  or alternative %s", result_text(entry.item.alternative));
          end
        end
        results_checked++;
        if (record_result_cycles) begin
          result_cycles.push_back(cycle);
        end
      end
    end
    res_ready <= $urandom_range(99) < res_ready_percent;
  end

  // A core reset drops every descriptor in flight without a result
  always @(negedge core_rst_n) begin
    descriptors_dropped += inflight.size();
    inflight.delete();
  end

  // Ports stay quiet while the core is in reset or initializing
  int core_reset_edges = 0;
  int core_release_edges = 1000000;
  int init_edges = 0;
  bit init_seen = 1'b1;

  always @(posedge core_clock) begin
    if (!core_rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
      core_release_edges <= 0;
      init_seen <= 1'b0;
    end else begin
      core_reset_edges <= 0;
      if (core_release_edges < 1000000) begin
        core_release_edges <= core_release_edges + 1;
      end
      if (!init_seen && (desc_ready || n4_tready)) begin
        init_seen <= 1'b1;
        init_edges <= core_release_edges;
      end
    end
    if (checks_armed && (!core_rst_n || core_release_edges < 258)) begin
      if (n4_tready) begin
        fail($sformatf("n4_tready is 1 while the core is in reset or initializing (%0d cycles after reset release)", core_release_edges));
      end
      if (desc_ready) begin
        fail($sformatf("desc_ready is 1 while the core is in reset or initializing (%0d cycles after reset release)", core_release_edges));
      end
    end
    // A result held at the port may still leave on the first edge of a core reset
    if (checks_armed && res_valid && ((!core_rst_n && core_reset_edges >= 1) || (core_rst_n && core_release_edges < 258))) begin
      fail($sformatf("res_valid is 1 while the core is in reset or initializing (%0d cycles after reset release)", core_release_edges));
    end
  end

  realtime core_reset_fall = -1.0;
  realtime core_reset_rise = -1.0;
  realtime apb_reset_fall = -1.0;
  realtime apb_reset_rise = -1.0;

  always @(negedge core_rst_n) begin
    core_reset_fall = $realtime;
  end

  always @(posedge core_rst_n) begin
    core_reset_rise = $realtime;
  end

  always @(negedge presetn) begin
    apb_reset_fall = $realtime;
    psel = 1'b0;
    penable = 1'b0;
  end

  always @(posedge presetn) begin
    apb_reset_rise = $realtime;
  end

  // The APB outputs are 0 while presetn is asserted, and irq while either reset is
  int apb_reset_edges = 0;
  int any_reset_edges = 0;

  always @(posedge apb_clock) begin
    apb_reset_edges <= presetn ? 0 : apb_reset_edges + 1;
    any_reset_edges <= presetn && core_rst_n ? 0 : any_reset_edges + 1;
    if (checks_armed && apb_reset_edges >= 1 && !presetn && (pready || pslverr || prdata != 0)) begin
      fail($sformatf("pready %b, pslverr %b, prdata %08h while presetn is asserted", pready, pslverr, prdata));
    end
    if (checks_armed && any_reset_edges >= 1 && (!presetn || !core_rst_n) && irq) begin
      fail("irq is 1 while a reset is asserted");
    end
  end

  // APB master
  bit apb_lock = 1'b0;
  int apb_last_waits = 0;

  function automatic bit is_mapped(input logic [11:0] address);
    if (address[1:0] != 2'b00) begin
      return 1'b0;
    end
    if (address <= REG_FREE_SESSIONS || address == REG_TEMPERATURE) begin
      return 1'b1;
    end
    return address >= REG_COUNT_BASE && address < REG_COUNT_BASE + 12'(4 * COUNTERS);
  endfunction

  // One process runs every transfer, so that a caller only posts its request and waits
  logic apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_wdata = '0;
  logic [31:0] apb_reply_rdata = '0;
  logic apb_reply_error = 1'b0;
  bit apb_reply_ok = 1'b0;
  bit apb_request_pending = 1'b0;

  initial begin : apb_master
    logic write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic error;
    bit ok;
    realtime start_time;
    realtime end_time;
    int waits;
    logic [31:0] prdata_at_end;
    forever begin
      wait (apb_request_pending);
      write = apb_request_write;
      address = apb_request_address;
      wdata = apb_request_wdata;
      prdata_at_end = '0;
      ok = 1'b0;
      rdata = '0;
      error = 1'b0;
      while (!presetn) begin
        @(posedge apb_clock);
      end
      psel <= 1'b1;
      penable <= 1'b0;
      pwrite <= write;
      paddr <= address;
      pwdata <= wdata;
      @(posedge apb_clock);
      start_time = $realtime;
      if (presetn) begin
        penable <= 1'b1;
        waits = 0;
        do begin
          @(posedge apb_clock);
          waits++;
        end while (presetn && !pready && waits < 100);
        end_time = $realtime;
        apb_last_waits = waits;
        if (presetn && pready) begin
          ok = 1'b1;
          rdata = prdata;
          error = pslverr;
          prdata_at_end = prdata;
        end else if (presetn) begin
          fail($sformatf("APB access to %03h got no pready in %0d cycles", address, waits));
        end
      end
      psel <= 1'b0;
      penable <= 1'b0;

      if (ok && checks_armed) begin
        if (!is_mapped(address) && !error) begin
          fail($sformatf("APB access to unmapped address %03h ended without PSLVERR", address));
        end
        if (address != REG_TEMPERATURE && !error && core_reset_fall >= 0.0 && core_reset_fall > start_time - 1.0 * apb_period_ns * 1ns) begin
          if (core_reset_fall < end_time - 2.0 * apb_period_ns * 1ns) begin
            fail($sformatf("APB access to %03h in flight across a core reset ended without PSLVERR", address));
          end
        end
        if (address != REG_TEMPERATURE && !error && core_reset_fall >= 0.0 && start_time >= core_reset_fall &&
            (core_reset_rise < core_reset_fall || end_time < core_reset_rise + 250.0 * core_period_ns * 1ns)) begin
          fail($sformatf("APB access to %03h while the core was in reset or initializing ended without PSLVERR", address));
        end
        if (address == REG_TEMPERATURE && error) begin
          fail("APB access to TEMPERATURE ended with PSLVERR");
        end
        if (write && prdata_at_end != 0) begin
          fail($sformatf("APB write to %03h ended with prdata %08h", address, prdata_at_end));
        end

        // Wait states: none for TEMPERATURE and for a refused core access, three or four for a crossing
        if (!test_mode && (apb_reset_rise < 0.0 || start_time > apb_reset_rise + 5.0 * apb_period_ns * 1ns)) begin
          if (address == REG_TEMPERATURE && waits != 1) begin
            fail($sformatf("TEMPERATURE answered after %0d wait states", waits - 1));
          end
          if (address != REG_TEMPERATURE && error && start_time >= core_reset_fall &&
              (core_reset_rise < core_reset_fall || end_time < core_reset_rise + 250.0 * core_period_ns * 1ns) && waits != 1 &&
              !(waits == 2 && start_time < core_reset_fall + apb_period_ns * 1ns)) begin
            fail($sformatf("access to %03h refused during a core reset after %0d wait states", address, waits - 1));
          end
          if (address != REG_TEMPERATURE && core_reset_rise > core_reset_fall &&
              start_time > core_reset_rise + 320.0 * core_period_ns * 1ns && (waits < 4 || waits > 5)) begin
            fail($sformatf("access to %03h crossed to the core with %0d wait states", address, waits - 1));
          end
        end
      end
      apb_reply_rdata = rdata;
      apb_reply_error = error;
      apb_reply_ok = ok;
      apb_request_pending = 1'b0;
    end
  end

  // Returns ok = 0 when presetn cut the transfer short
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output bit ok);
    while (apb_lock) begin
      @(posedge apb_clock);
    end
    apb_lock = 1'b1;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    apb_request_pending = 1'b1;
    wait (!apb_request_pending);
    rdata = apb_reply_rdata;
    error = apb_reply_error;
    ok = apb_reply_ok;
    apb_lock = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output logic error);
    bit ok;
    apb_access(1'b0, address, '0, rdata, error, ok);
    if (!ok) begin
      error = 1'b1;
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, output logic error);
    logic [31:0] rdata;
    bit ok;
    apb_access(1'b1, address, wdata, rdata, error, ok);
    if (!ok) begin
      error = 1'b1;
    end
  endtask

  // Read that must end without PSLVERR and match under the mask
  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string name);
    logic [31:0] rdata;
    logic error;
    apb_read(address, rdata, error);
    if (error) begin
      fail($sformatf("read of %s (%03h) ended with PSLVERR or got no pready", name, address));
    end else if (((rdata ^ expected) & mask) != 0) begin
      fail($sformatf("%s (%03h) reads %08h, expected %08h under mask %08h", name, address, rdata, expected, mask));
    end
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] wdata, input string name);
    logic error;
    apb_write(address, wdata, error);
    if (error) begin
      fail($sformatf("write of %s (%03h) ended with PSLVERR or got no pready", name, address));
    end
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] rdata);
    logic error;
    apb_read(address, rdata, error);
    if (error) begin
      fail($sformatf("read of %03h ended with PSLVERR or got no pready", address));
    end
  endtask

  // Waits
  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge core_clock);
  endtask

  task automatic wait_apb_cycles(input int count);
    repeat (count) @(posedge apb_clock);
  endtask

  task automatic wait_core_ready();
    logic [31:0] rdata;
    logic error;
    int tries;
    tries = 0;
    do begin
      apb_read(REG_STATUS, rdata, error);
      tries++;
    end while ((error || !rdata[0]) && tries < 200);
    if (error || !rdata[0]) begin
      fatal("STATUS never showed init_done");
    end
  endtask

  task automatic wait_n4_sent(input int limit_cycles);
    int waited;
    waited = 0;
    while ((n4_queue.size() > 0 || n4_tvalid) && waited < limit_cycles) begin
      @(posedge core_clock);
      waited++;
    end
    if (n4_queue.size() > 0 || n4_tvalid) begin
      fatal($sformatf("N4 stream stalled with %0d beats left", n4_queue.size()));
    end
  endtask

  task automatic wait_engine_idle();
    logic [31:0] rdata;
    logic error;
    int tries;
    wait_n4_sent(200000);
    wait_core_cycles(idle_settle_cycles);
    tries = 0;
    do begin
      apb_read(REG_STATUS, rdata, error);
      tries++;
    end while ((error || rdata[1]) && tries < 2000);
    if (error || rdata[1]) begin
      fatal("STATUS kept the engine busy");
    end
  endtask

  task automatic wait_results(input int limit_cycles);
    int waited;
    waited = 0;
    while ((desc_queue.size() > 0 || desc_valid || inflight.size() > 0) && waited < limit_cycles) begin
      @(posedge core_clock);
      waited++;
    end
    if (desc_queue.size() > 0 || desc_valid || inflight.size() > 0) begin
      if (inflight.size() > 0) begin
        $display("oldest descriptor in flight: %0d, %032h, taken in cycle %0d, %0d cycles after the last core reset",
                 inflight[0].item.index, inflight[0].item.descriptor, inflight[0].accept_cycle,
                 core_release_edges - int'(cycle - inflight[0].accept_cycle));
      end
      // Record the loss and go on, so that the rest of the run still checks something
      fail($sformatf("results stopped with %0d descriptors queued and %0d in flight", desc_queue.size(),
                     inflight.size()));
      desc_flush = 1'b1;
      @(posedge core_clock);
      @(posedge core_clock);
      descriptors_dropped += inflight.size();
      inflight.delete();
    end
  endtask

  // Resets, asserted away from the clock edges
  task automatic pulse_reset(input bit core, input bit apb, input real length_ns);
    #(0.137ns);
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (apb) begin
      presetn = 1'b0;
    end
    #(length_ns * 1ns);
    if (core) begin
      core_rst_n = 1'b1;
    end
    if (apb) begin
      presetn = 1'b1;
    end
  endtask

  `include "algenib_cls_tb_traffic.svh"
  `include "algenib_cls_tb_cases.svh"
  `include "algenib_cls_tb_tests.svh"
  `include "algenib_cls_tb_pending.svh"
  `include "algenib_cls_tb_binding.svh"
  `include "algenib_cls_tb_tables.svh"

  // Clocks, reset and the chosen run
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.0;
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    void'($value$plusargs("print_errors=%d", error_print_limit));
    if (!$value$plusargs("idle_settle=%d", idle_settle_cycles)) begin
      idle_settle_cycles = 64;
    end
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) begin
      watchdog_us = 1500.0;
    end
    void'($urandom(seed));
    apb_period_ns = 10.07;
    scan_period_ns = 10.0;
    apb_phase_ns = real'((seed * 37) % 1000) / 100.0 + 0.13;

    core_clk = 1'b0;
    pclk = 1'b0;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b1;
    presetn = 1'b1;
    n4_tvalid = 1'b0;
    n4_tdata = '0;
    n4_tkeep = '0;
    n4_tlast = 1'b0;
    desc_valid = 1'b0;
    desc_data = '0;
    res_ready = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;

    fork
      forever begin
        #(core_period_ns * 0.5 * 1ns);
        core_clk = ~core_clk;
      end
      begin
        #(apb_phase_ns * 1ns);
        forever begin
          pclk = 1'b1;
          #(apb_period_ns * 0.5 * 1ns);
          pclk = 1'b0;
          #(apb_period_ns * 0.5 * 1ns);
        end
      end
      begin
        #(3.3ns);
        forever begin
          scan_clk = 1'b1;
          #(scan_period_ns * 0.5 * 1ns);
          scan_clk = 1'b0;
          #(scan_period_ns * 0.5 * 1ns);
        end
      end
      begin
        #(watchdog_us * 1us);
        fatal($sformatf("watchdog after %0.1f us", watchdog_us));
      end
    join_none

    $display("%s: seed %0d, core_clk %0.3f ns, pclk %0.2f ns from %0.2f ns", test_name, seed, core_period_ns,
             apb_period_ns, apb_phase_ns);
    bench_started = 1'b1;
    if (!(test_name inside {"workload", "uncontended", "resets", "sensor", "registers", "basic", "race", "capacity",
                            "protocol", "reuse", "pending"})) begin
      fatal($sformatf("unknown test %s", test_name));
    end
  end

  // Each run in a process of its own
  bit bench_started = 1'b0;

  initial begin
    wait (bench_started);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "uncontended") begin
      run_uncontended();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "resets") begin
      run_resets();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "sensor") begin
      run_sensor();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "registers") begin
      run_registers();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "pending") begin
      run_pending();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name inside {"basic", "race", "capacity", "protocol", "reuse"}) begin
      run_vector_case(test_name);
      if (test_name == "capacity") begin
        run_tables();
      end
      finish_run();
    end
  end

endmodule
