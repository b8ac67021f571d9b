// PFCP rule-mirror classifier slice. The N4 parser and update engine keep a
// mirror of the UPF's sessions, rules and FARs in 20 SRAMs, and the
// classification lanes walk it to answer each header descriptor.
module algenib_cls
  import algenib_pkg::*;
#(
  parameter int LANES = 3
) (
  // N4 PFCP stream
  input  logic [63:0]  n4_tdata,
  input  logic [7:0]   n4_tkeep,
  input  logic         n4_tlast,
  input  logic         n4_tvalid,
  output logic         n4_tready,

  // Descriptors
  input  logic [127:0] desc_data,
  input  logic         desc_valid,
  output logic         desc_ready,

  // Results
  output logic [63:0]  res_data,
  output logic         res_valid,
  input  logic         res_ready,

  // Clocks and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,

  // Test
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Clock roots
  logic clk;
  logic clk_apb;

  clock_mux u_core_clock_mux (
    .clk0   (core_clk),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(clk)
  );

  clock_mux u_apb_clock_mux (
    .clk0   (pclk),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(clk_apb)
  );

  // Resets, each domain's own and the other's for the handshakes
  logic rst_n;
  logic apb_rst_n;
  logic core_rst_n_apb;
  logic apb_rst_n_core;

  reset_sync u_core_reset_sync (
    .clk      (clk),
    .arst_n   (core_rst_n),
    .test_mode(test_mode),
    .rst_n    (rst_n)
  );

  reset_sync u_apb_reset_sync (
    .clk      (clk_apb),
    .arst_n   (presetn),
    .test_mode(test_mode),
    .rst_n    (apb_rst_n)
  );

  reset_sync u_core_reset_to_apb (
    .clk      (clk_apb),
    .arst_n   (core_rst_n),
    .test_mode(test_mode),
    .rst_n    (core_rst_n_apb)
  );

  reset_sync u_apb_reset_to_core (
    .clk      (clk),
    .arst_n   (presetn),
    .test_mode(test_mode),
    .rst_n    (apb_rst_n_core)
  );

  // Initialization
  logic init_active;
  logic [7:0] init_row;
  logic init_done;

  // Parser to engine
  logic op_valid;
  logic op_ready;
  operation_t op;

  // Registers to units
  logic [7:0] walk_limit;
  logic [11:0] txn_timeout;
  logic sensor_enable;
  logic [COUNTERS-1:0] parser_count;
  logic [COUNTERS-1:0] engine_count;
  logic [COUNTERS-1:0] front_count;
  logic [COUNTERS-1:0] result_count;
  logic                hit_taken;
  logic [COUNTERS-1:0] lookup_count;
  logic parser_event_valid;
  logic parser_event_ready;
  event_t parser_event;
  logic engine_event_valid;
  logic engine_event_ready;
  event_t engine_event;
  logic [11:0] free_pdr;
  logic [10:0] free_far;
  logic [9:0] free_sessions;
  logic engine_busy;

  // Key and session macros
  logic [3:0] key_ce;
  logic [3:0] key_we;
  logic [3:0][7:0] key_addr;
  logic [3:0][127:0] key_wdata;
  logic [3:0][127:0] key_rdata;
  logic [3:0] ses_ce;
  logic [3:0] ses_we;
  logic [3:0][7:0] ses_addr;
  logic [3:0][127:0] ses_wdata;
  logic [3:0][127:0] ses_rdata;

  // PDR and FAR macros
  logic [7:0] pdr_ce;
  logic [7:0] pdr_we;
  logic [7:0][7:0] pdr_addr;
  logic [7:0][127:0] pdr_wdata;
  logic [7:0][127:0] pdr_rdata;
  logic [3:0] far_ce;
  logic [3:0] far_we;
  logic [3:0][7:0] far_addr;
  logic [3:0][63:0] far_wdata;
  logic [3:0][63:0] far_rdata;

  // Engine ports into the memory owners
  logic eng_key_req;
  logic [1:0] eng_key_way;
  logic [7:0] eng_key_row;
  logic eng_key_we;
  logic [127:0] eng_key_wdata;
  logic eng_key_ready;
  logic eng_key_done;
  logic [127:0] eng_key_rdata;
  logic eng_ses_req;
  logic [1:0] eng_ses_way;
  logic [7:0] eng_ses_row;
  logic eng_ses_we;
  logic [127:0] eng_ses_wdata;
  logic eng_ses_ready;
  logic eng_ses_done;
  logic [127:0] eng_ses_rdata;
  logic eng_pdr_req;
  logic [10:0] eng_pdr_index;
  logic eng_pdr_we;
  logic [127:0] eng_pdr_wdata;
  logic eng_pdr_ready;
  logic eng_pdr_done;
  logic [127:0] eng_pdr_rdata;
  logic eng_far_req;
  logic [9:0] eng_far_slot;
  logic eng_far_we;
  logic [63:0] eng_far_wdata;
  logic eng_far_ready;
  logic eng_far_done;
  logic [63:0] eng_far_rdata;

  // Tables the engine keeps in flip-flops
  key_entry_t [STASH_ENTRIES-1:0] key_stash;
  logic [TOS_CLASSES-1:0][7:0] tos_value;
  logic [TOS_CLASSES-1:0][7:0] tos_mask;

  // Reorder buffer
  logic rob_alloc;
  logic rob_alloc_ready;
  rob_slot_t rob_alloc_slot;
  logic front_result_valid;
  rob_slot_t front_result_slot;
  result_t front_result;
  logic [ROB_SLOTS-1:0] rob_pending;

  // Lanes
  logic [LANES-1:0] lane_idle;
  logic [LANES-1:0] lane_start;
  logic             lane_wake;
  descriptor_t job_descriptor;
  logic job_key_kind;
  session_t job_session;
  session_record_t job_record;
  rob_slot_t job_slot;
  logic [LANES-1:0] lane_rule_req;
  logic [LANES-1:0][10:0] lane_rule_index;
  logic [LANES-1:0] lane_rule_gnt;
  logic [LANES-1:0] lane_rule_rvalid;
  logic [LANES-1:0][127:0] lane_rule_rdata;
  logic [LANES-1:0] lane_far_req;
  logic [LANES-1:0][9:0] lane_far_slot;
  logic [LANES-1:0] lane_far_gnt;
  logic [LANES-1:0] lane_far_rvalid;
  logic [LANES-1:0][63:0] lane_far_rdata;
  logic [LANES-1:0] lane_result_valid;
  rob_slot_t [LANES-1:0] lane_result_slot;
  result_t [LANES-1:0] lane_result;
  logic [LANES-1:0] lane_clock_enable;
  logic droop_stall;

  // APB handshake and sensor
  logic reg_req_toggle;
  logic [11:0] reg_req_addr;
  logic reg_req_write;
  logic [31:0] reg_req_wdata;
  logic reg_ack_toggle;
  logic [31:0] reg_ack_rdata;
  logic reg_ack_error;
  logic irq_core;
  logic [10:0] temperature;
  logic sensor_clk_enable;
  logic sensor_droop_warn;
  logic [9:0] sensor_temp_code;
  logic sensor_temp_valid;

  // N4 parser
  n4_parser u_n4_parser (
    .clk         (clk),
    .rst_n       (rst_n),
    .init_done   (init_done),
    .n4_tdata    (n4_tdata),
    .n4_tkeep    (n4_tkeep),
    .n4_tlast    (n4_tlast),
    .n4_tvalid   (n4_tvalid),
    .n4_tready   (n4_tready),
    .op_valid    (op_valid),
    .op_ready    (op_ready),
    .op          (op),
    .event_valid (parser_event_valid),
    .event_ready (parser_event_ready),
    .event_data  (parser_event),
    .count       (parser_count)
  );

  // Update engine
  update_engine u_update_engine (
    .clk          (clk),
    .rst_n        (rst_n),
    .init_active  (init_active),
    .init_row     (init_row),
    .init_done    (init_done),
    .op_valid     (op_valid),
    .op_ready     (op_ready),
    .op           (op),
    .key_req      (eng_key_req),
    .key_way      (eng_key_way),
    .key_row      (eng_key_row),
    .key_we       (eng_key_we),
    .key_wdata    (eng_key_wdata),
    .key_ready    (eng_key_ready),
    .key_done     (eng_key_done),
    .key_rdata    (eng_key_rdata),
    .ses_req      (eng_ses_req),
    .ses_way      (eng_ses_way),
    .ses_row      (eng_ses_row),
    .ses_we       (eng_ses_we),
    .ses_wdata    (eng_ses_wdata),
    .ses_ready    (eng_ses_ready),
    .ses_done     (eng_ses_done),
    .ses_rdata    (eng_ses_rdata),
    .pdr_req      (eng_pdr_req),
    .pdr_index    (eng_pdr_index),
    .pdr_we       (eng_pdr_we),
    .pdr_wdata    (eng_pdr_wdata),
    .pdr_ready    (eng_pdr_ready),
    .pdr_done     (eng_pdr_done),
    .pdr_rdata    (eng_pdr_rdata),
    .far_req      (eng_far_req),
    .far_slot     (eng_far_slot),
    .far_we       (eng_far_we),
    .far_wdata    (eng_far_wdata),
    .far_ready    (eng_far_ready),
    .far_done     (eng_far_done),
    .far_rdata    (eng_far_rdata),
    .key_stash    (key_stash),
    .tos_value    (tos_value),
    .tos_mask     (tos_mask),
    .rob_pending  (rob_pending),
    .txn_timeout  (txn_timeout),
    .event_valid  (engine_event_valid),
    .event_ready  (engine_event_ready),
    .event_data   (engine_event),
    .count        (engine_count),
    .free_pdr     (free_pdr),
    .free_far     (free_far),
    .free_sessions(free_sessions),
    .busy         (engine_busy)
  );

  // Descriptor intake, key and session hops
  lookup_front #(
    .LANES(LANES)
  ) u_lookup_front (
    .clk             (clk),
    .rst_n           (rst_n),
    .init_active     (init_active),
    .init_row        (init_row),
    .init_done       (init_done),
    .desc_data       (desc_data),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .key_ce          (key_ce),
    .key_we          (key_we),
    .key_addr        (key_addr),
    .key_wdata       (key_wdata),
    .key_rdata       (key_rdata),
    .ses_ce          (ses_ce),
    .ses_we          (ses_we),
    .ses_addr        (ses_addr),
    .ses_wdata       (ses_wdata),
    .ses_rdata       (ses_rdata),
    .eng_key_req     (eng_key_req),
    .eng_key_way     (eng_key_way),
    .eng_key_row     (eng_key_row),
    .eng_key_we      (eng_key_we),
    .eng_key_wdata   (eng_key_wdata),
    .eng_key_ready   (eng_key_ready),
    .eng_key_done    (eng_key_done),
    .eng_key_rdata   (eng_key_rdata),
    .eng_ses_req     (eng_ses_req),
    .eng_ses_way     (eng_ses_way),
    .eng_ses_row     (eng_ses_row),
    .eng_ses_we      (eng_ses_we),
    .eng_ses_wdata   (eng_ses_wdata),
    .eng_ses_ready   (eng_ses_ready),
    .eng_ses_done    (eng_ses_done),
    .eng_ses_rdata   (eng_ses_rdata),
    .key_stash       (key_stash),
    .rob_alloc       (rob_alloc),
    .rob_alloc_ready (rob_alloc_ready),
    .rob_alloc_slot  (rob_alloc_slot),
    .result_valid    (front_result_valid),
    .result_slot     (front_result_slot),
    .result_data     (front_result),
    .lane_idle       (lane_idle),
    .lane_start      (lane_start),
    .lane_wake       (lane_wake),
    .job_descriptor  (job_descriptor),
    .job_key_kind    (job_key_kind),
    .job_session     (job_session),
    .job_record      (job_record),
    .job_slot        (job_slot),
    .count           (front_count)
  );

  // Classification lanes, each on its own gated clock
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_clk;

    clock_gate u_clock_gate (
      .clk      (clk),
      .enable   (lane_clock_enable[lane]),
      .test_en  (scan_en),
      .clk_out  (lane_clk)
    );

    class_lane u_lane (
      .clk          (lane_clk),
      .rst_n        (rst_n),
      .start        (lane_start[lane]),
      .wake         (lane_wake),
      .job_descriptor(job_descriptor),
      .job_key_kind (job_key_kind),
      .job_session  (job_session),
      .job_record   (job_record),
      .job_slot     (job_slot),
      .idle         (lane_idle[lane]),
      .clock_enable (lane_clock_enable[lane]),
      .droop_stall  (droop_stall),
      .walk_limit   (walk_limit),
      .tos_value    (tos_value),
      .tos_mask     (tos_mask),
      .rule_req     (lane_rule_req[lane]),
      .rule_index   (lane_rule_index[lane]),
      .rule_gnt     (lane_rule_gnt[lane]),
      .rule_rvalid  (lane_rule_rvalid[lane]),
      .rule_rdata   (lane_rule_rdata[lane]),
      .far_req      (lane_far_req[lane]),
      .far_slot     (lane_far_slot[lane]),
      .far_gnt      (lane_far_gnt[lane]),
      .far_rvalid   (lane_far_rvalid[lane]),
      .far_rdata    (lane_far_rdata[lane]),
      .result_valid (lane_result_valid[lane]),
      .result_slot  (lane_result_slot[lane]),
      .result_data  (lane_result[lane])
    );
  end

  // Crossbars to the rule banks and FAR macros
  rule_xbar #(
    .LANES(LANES)
  ) u_rule_xbar (
    .clk         (clk),
    .rst_n       (rst_n),
    .init_active (init_active),
    .init_row    (init_row),
    .lane_req    (lane_rule_req),
    .lane_index  (lane_rule_index),
    .lane_gnt    (lane_rule_gnt),
    .lane_rvalid (lane_rule_rvalid),
    .lane_rdata  (lane_rule_rdata),
    .eng_req     (eng_pdr_req),
    .eng_index   (eng_pdr_index),
    .eng_we      (eng_pdr_we),
    .eng_wdata   (eng_pdr_wdata),
    .eng_ready   (eng_pdr_ready),
    .eng_done    (eng_pdr_done),
    .eng_rdata   (eng_pdr_rdata),
    .bank_ce     (pdr_ce),
    .bank_we     (pdr_we),
    .bank_addr   (pdr_addr),
    .bank_wdata  (pdr_wdata),
    .bank_rdata  (pdr_rdata)
  );

  far_xbar #(
    .LANES(LANES)
  ) u_far_xbar (
    .clk         (clk),
    .rst_n       (rst_n),
    .init_active (init_active),
    .init_row    (init_row),
    .lane_req    (lane_far_req),
    .lane_slot   (lane_far_slot),
    .lane_gnt    (lane_far_gnt),
    .lane_rvalid (lane_far_rvalid),
    .lane_rdata  (lane_far_rdata),
    .eng_req     (eng_far_req),
    .eng_slot    (eng_far_slot),
    .eng_we      (eng_far_we),
    .eng_wdata   (eng_far_wdata),
    .eng_ready   (eng_far_ready),
    .eng_done    (eng_far_done),
    .eng_rdata   (eng_far_rdata),
    .macro_ce    (far_ce),
    .macro_we    (far_we),
    .macro_addr  (far_addr),
    .macro_wdata (far_wdata),
    .macro_rdata (far_rdata)
  );

  // Results in descriptor order
  result_order #(
    .LANES(LANES)
  ) u_result_order (
    .clk               (clk),
    .rst_n             (rst_n),
    .init_done         (init_done),
    .alloc             (rob_alloc),
    .alloc_ready       (rob_alloc_ready),
    .alloc_slot        (rob_alloc_slot),
    .front_valid       (front_result_valid),
    .front_slot        (front_result_slot),
    .front_data        (front_result),
    .lane_valid        (lane_result_valid),
    .lane_slot         (lane_result_slot),
    .lane_data         (lane_result),
    .pending           (rob_pending),
    .res_data          (res_data),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .hit_taken         (hit_taken)
  );

  // Hits are counted where results leave
  always_comb begin
    result_count = '0;
    result_count[COUNT_HITS] = hit_taken;
  end

  assign lookup_count = front_count | result_count;

  // Registers, core side
  core_regs #(
    .LANES(LANES)
  ) u_core_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .apb_rst_n        (apb_rst_n_core),
    .init_done        (init_done),
    .req_toggle       (reg_req_toggle),
    .req_addr         (reg_req_addr),
    .req_write        (reg_req_write),
    .req_wdata        (reg_req_wdata),
    .ack_toggle       (reg_ack_toggle),
    .ack_rdata        (reg_ack_rdata),
    .ack_error        (reg_ack_error),
    .walk_limit       (walk_limit),
    .txn_timeout      (txn_timeout),
    .sensor_enable    (sensor_enable),
    .parser_count     (parser_count),
    .engine_count     (engine_count),
    .front_count      (lookup_count),
    .parser_event_valid(parser_event_valid),
    .parser_event_ready(parser_event_ready),
    .parser_event     (parser_event),
    .engine_event_valid(engine_event_valid),
    .engine_event_ready(engine_event_ready),
    .engine_event     (engine_event),
    .free_pdr         (free_pdr),
    .free_far         (free_far),
    .free_sessions    (free_sessions),
    .engine_busy      (engine_busy),
    .irq              (irq_core)
  );

  // APB slave
  apb_bridge u_apb_bridge (
    .pclk           (clk_apb),
    .rst_n          (apb_rst_n),
    .core_rst_n     (core_rst_n_apb),
    .init_done_core (init_done),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .irq            (irq),
    .irq_core       (irq_core),
    .req_toggle     (reg_req_toggle),
    .req_addr       (reg_req_addr),
    .req_write      (reg_req_write),
    .req_wdata      (reg_req_wdata),
    .ack_toggle     (reg_ack_toggle),
    .ack_rdata      (reg_ack_rdata),
    .ack_error      (reg_ack_error),
    .temperature    (temperature)
  );

  // Sensor enable, droop stall and temperature handshake
  sensor_ctrl u_sensor_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (clk_apb),
    .apb_rst_n      (apb_rst_n),
    .core_rst_n_apb (core_rst_n_apb),
    .apb_rst_n_core (apb_rst_n_core),
    .test_mode      (test_mode),
    .sensor_enable  (sensor_enable),
    .sensor_clk_enable(sensor_clk_enable),
    .droop_warn     (sensor_droop_warn),
    .temp_code      (sensor_temp_code),
    .temp_valid     (sensor_temp_valid),
    .droop_stall    (droop_stall),
    .temperature    (temperature)
  );

  thermal_droop_sensor u_sensor (
    .clk       (clk),
    .enable    (sensor_clk_enable),
    .droop_warn(sensor_droop_warn),
    .temp_code (sensor_temp_code),
    .temp_valid(sensor_temp_valid)
  );

  // Memories
  sram_256x128 u_key0 (.clk(clk), .ce(key_ce[0]), .we(key_we[0]), .addr(key_addr[0]), .wdata(key_wdata[0]), .rdata(key_rdata[0]));
  sram_256x128 u_key1 (.clk(clk), .ce(key_ce[1]), .we(key_we[1]), .addr(key_addr[1]), .wdata(key_wdata[1]), .rdata(key_rdata[1]));
  sram_256x128 u_key2 (.clk(clk), .ce(key_ce[2]), .we(key_we[2]), .addr(key_addr[2]), .wdata(key_wdata[2]), .rdata(key_rdata[2]));
  sram_256x128 u_key3 (.clk(clk), .ce(key_ce[3]), .we(key_we[3]), .addr(key_addr[3]), .wdata(key_wdata[3]), .rdata(key_rdata[3]));

  sram_256x128 u_ses0 (.clk(clk), .ce(ses_ce[0]), .we(ses_we[0]), .addr(ses_addr[0]), .wdata(ses_wdata[0]), .rdata(ses_rdata[0]));
  sram_256x128 u_ses1 (.clk(clk), .ce(ses_ce[1]), .we(ses_we[1]), .addr(ses_addr[1]), .wdata(ses_wdata[1]), .rdata(ses_rdata[1]));
  sram_256x128 u_ses2 (.clk(clk), .ce(ses_ce[2]), .we(ses_we[2]), .addr(ses_addr[2]), .wdata(ses_wdata[2]), .rdata(ses_rdata[2]));
  sram_256x128 u_ses3 (.clk(clk), .ce(ses_ce[3]), .we(ses_we[3]), .addr(ses_addr[3]), .wdata(ses_wdata[3]), .rdata(ses_rdata[3]));

  sram_256x128 u_pdr0 (.clk(clk), .ce(pdr_ce[0]), .we(pdr_we[0]), .addr(pdr_addr[0]), .wdata(pdr_wdata[0]), .rdata(pdr_rdata[0]));
  sram_256x128 u_pdr1 (.clk(clk), .ce(pdr_ce[1]), .we(pdr_we[1]), .addr(pdr_addr[1]), .wdata(pdr_wdata[1]), .rdata(pdr_rdata[1]));
  sram_256x128 u_pdr2 (.clk(clk), .ce(pdr_ce[2]), .we(pdr_we[2]), .addr(pdr_addr[2]), .wdata(pdr_wdata[2]), .rdata(pdr_rdata[2]));
  sram_256x128 u_pdr3 (.clk(clk), .ce(pdr_ce[3]), .we(pdr_we[3]), .addr(pdr_addr[3]), .wdata(pdr_wdata[3]), .rdata(pdr_rdata[3]));
  sram_256x128 u_pdr4 (.clk(clk), .ce(pdr_ce[4]), .we(pdr_we[4]), .addr(pdr_addr[4]), .wdata(pdr_wdata[4]), .rdata(pdr_rdata[4]));
  sram_256x128 u_pdr5 (.clk(clk), .ce(pdr_ce[5]), .we(pdr_we[5]), .addr(pdr_addr[5]), .wdata(pdr_wdata[5]), .rdata(pdr_rdata[5]));
  sram_256x128 u_pdr6 (.clk(clk), .ce(pdr_ce[6]), .we(pdr_we[6]), .addr(pdr_addr[6]), .wdata(pdr_wdata[6]), .rdata(pdr_rdata[6]));
  sram_256x128 u_pdr7 (.clk(clk), .ce(pdr_ce[7]), .we(pdr_we[7]), .addr(pdr_addr[7]), .wdata(pdr_wdata[7]), .rdata(pdr_rdata[7]));

  sram_256x64 u_far0 (.clk(clk), .ce(far_ce[0]), .we(far_we[0]), .addr(far_addr[0]), .wdata(far_wdata[0]), .rdata(far_rdata[0]));
  sram_256x64 u_far1 (.clk(clk), .ce(far_ce[1]), .we(far_we[1]), .addr(far_addr[1]), .wdata(far_wdata[1]), .rdata(far_rdata[1]));
  sram_256x64 u_far2 (.clk(clk), .ce(far_ce[2]), .we(far_we[2]), .addr(far_addr[2]), .wdata(far_wdata[2]), .rdata(far_rdata[2]));
  sram_256x64 u_far3 (.clk(clk), .ce(far_ce[3]), .we(far_we[3]), .addr(far_addr[3]), .wdata(far_wdata[3]), .rdata(far_rdata[3]));

endmodule
