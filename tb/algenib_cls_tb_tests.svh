// Directed runs: uncontended latency, resets, sensor and registers

logic [31:0] capability_value = '0;
int lanes = 4;
int rule_latency[RULES_A + 1];

localparam logic [31:0] TEMPERATURE_MASK = 32'h0001_03FF;

function automatic logic [31:0] temperature_word(input logic [9:0] code);
  return {15'd0, 1'b1, 6'd0, code};
endfunction

task automatic read_capability();
  read_value(REG_CAPABILITY, capability_value);
  lanes = int'(capability_value[3:0]);
  if (lanes < 3 || lanes > 6) begin
    fail($sformatf("CAPABILITY gives %0d lanes", lanes));
  end
  if (capability_value[11:8] != 4'd0 || capability_value[23:16] != 8'(ROB_SLOTS) ||
      capability_value[31:24] != 0 || capability_value[15:12] != 0 || capability_value[7:4] != 0) begin
    fail($sformatf("CAPABILITY reads %08h", capability_value));
  end
endtask

// FAR slot 1023 is a fixed zero row and never free
localparam int FAR_SLOTS = FAR_ROWS - 1;

task automatic check_free_counts(input int sessions, input int records, input int far_slots);
  read_expect(REG_FREE_SESSIONS, 32'(sessions), '1, "FREE_SESSIONS");
  read_expect(REG_FREE_PDR, 32'(records), '1, "FREE_PDR");
  read_expect(REG_FREE_FAR, 32'(far_slots), '1, "FREE_FAR");
endtask

// Core register values after a core reset and initialization
task automatic check_core_reset_values();
  read_expect(REG_ID, ID_VALUE, '1, "ID");
  read_expect(REG_CONTROL, 32'd0, '1, "CONTROL");
  read_expect(REG_STATUS, 32'd1, '1, "STATUS");
  read_expect(REG_WALK_LIMIT, 32'(WALK_LIMIT_DEFAULT), '1, "WALK_LIMIT");
  read_expect(REG_TXN_TIMEOUT, 32'hFFF, '1, "TXN_TIMEOUT");
  read_expect(REG_IRQ_STATUS, 32'd0, '1, "IRQ_STATUS");
  read_expect(REG_IRQ_ENABLE, 32'd0, '1, "IRQ_ENABLE");
  read_expect(REG_EVENT, 32'd0, '1, "EVENT");
  read_expect(REG_EVENT_COUNT, 32'd0, '1, "EVENT_COUNT");
  check_free_counts(SESSIONS, PDR_RECORDS, FAR_SLOTS);
  for (int i = 0; i < COUNTERS; i++) begin
    read_expect(REG_COUNT_BASE + 12'(4 * i), 32'd0, '1, $sformatf("counter %0d", i));
  end
endtask

task automatic enable_sensor();
  write_ok(REG_CONTROL, 32'd1, "CONTROL");
endtask

// Sends one code and waits until TEMPERATURE shows it
task automatic deliver_temperature(input logic [9:0] code, input string context_text);
  logic [31:0] rdata;
  int tries;
  sensor_model_pkg::request_temperature(code);
  tries = 0;
  do begin
    wait_apb_cycles(4);
    read_value(REG_TEMPERATURE, rdata);
    tries++;
  end while ((rdata & TEMPERATURE_MASK) != temperature_word(code) && tries < 100);
  if ((rdata & TEMPERATURE_MASK) != temperature_word(code)) begin
    fail($sformatf("%s: TEMPERATURE reads %08h, code %03h never arrived", context_text, rdata, code));
  end else if ((rdata & ~TEMPERATURE_MASK) != 0) begin
    fail($sformatf("%s: TEMPERATURE reads %08h with reserved bits set", context_text, rdata));
  end
endtask

// Waits for the next handshake and gives the sensor's edge number of it
task automatic wait_handshake(input longint unsigned accepted_before, output longint unsigned sensor_edge);
  int waited;
  waited = 0;
  while (descriptors_accepted == accepted_before && waited < 2000) begin
    @(negedge core_clock);
    waited++;
  end
  if (descriptors_accepted == accepted_before) begin
    fatal("descriptor never accepted");
  end
  sensor_edge = sensor_model_pkg::edge_count;
endtask

task automatic measure_rule_latency(input int rank, output int latency);
  push_probe(PROBE_A + 8'(rank));
  wait_results(2000);
  latency = last_latency;
  if (last_result[63:62] != STATUS_HIT) begin
    fail($sformatf("rule %0d probe gave no hit", rank));
  end
endtask

// Uncontended latency, first rule and each further one, from the vector case and from session A
int case_latency[int];
int position_latency[RULES_A + 1];

task automatic walk_limit_check(input int limit);
  write_ok(REG_WALK_LIMIT, 32'(limit), "WALK_LIMIT");
  walk_limit_value = limit;
  for (int rank = 1; rank <= RULES_A; rank++) begin
    push_probe(PROBE_A + 8'(rank));
  end
  push_probe(PROBE_A_NO_RULE);
  wait_results(4000);
endtask

// With res_ready low the slice fills its 16 reorder slots and the result register, so exactly 17
// descriptors are taken and res_valid is high. Once res_ready rises the held results leave back to back.
localparam int HELD_RESULTS = 17;

task automatic held_results_check();
  longint unsigned accepted_before;
  longint unsigned hits_before;
  logic [31:0] counted_before;
  logic [31:0] counted_after;
  int taken;

  // HITS counts each hit once, however long it waits at the port
  read_value(REG_COUNT_BASE + 12'(4 * COUNT_HITS), counted_before);
  hits_before = hits_taken;
  res_ready_percent = 0;
  wait_core_cycles(4);
  accepted_before = descriptors_accepted;
  for (int i = 0; i < HELD_RESULTS + 3; i++) begin
    case (i % 3)
      0: push_probe(PROBE_A + 8'(i % 4 + 1));
      1: push_probe(PROBE_B);
      default: push_probe(PROBE_UNKNOWN);
    endcase
  end
  wait_core_cycles(400);
  taken = int'(descriptors_accepted - accepted_before);
  if (taken != HELD_RESULTS) begin
    fail($sformatf("%0d descriptors taken while res_ready was low, expected %0d", taken, HELD_RESULTS));
  end
  if (res_valid !== 1'b1) begin
    fail("res_valid stayed low while res_ready was low and results were held");
  end

  result_cycles.delete();
  record_result_cycles = 1'b1;
  res_ready_percent = 100;
  wait_results(2000);
  record_result_cycles = 1'b0;
  if (result_cycles.size() < HELD_RESULTS) begin
    fail($sformatf("only %0d results recorded after res_ready rose", result_cycles.size()));
  end else if (result_cycles[HELD_RESULTS - 1] - result_cycles[0] != HELD_RESULTS - 1) begin
    fail($sformatf("the %0d held results took %0d cycles to leave, expected %0d", HELD_RESULTS,
                   result_cycles[HELD_RESULTS - 1] - result_cycles[0] + 1, HELD_RESULTS));
  end
  wait_core_cycles(4);
  read_value(REG_COUNT_BASE + 12'(4 * COUNT_HITS), counted_after);
  if (counted_after - counted_before != 32'(hits_taken - hits_before)) begin
    fail($sformatf("HITS rose by %0d over %0d held hits", counted_after - counted_before, hits_taken - hits_before));
  end
  $display("held results: %0d taken with res_ready low, %0d cycles to leave", taken,
           result_cycles.size() >= HELD_RESULTS ? result_cycles[HELD_RESULTS - 1] - result_cycles[0] + 1 : 0);
endtask

task automatic run_uncontended();
  int latency;
  int further;
  int first;
  int position;
  int phase;

  start_design();
  read_capability();
  record_latency = 1'b1;
  play_case("uncontended", 1'b0);
  record_latency = 1'b0;
  position_latency = '{default: 0};
  for (int i = 0; i < case_descriptor_count; i++) begin
    phase = int'(case_descriptors[i][143:136]);
    if (phase >= 1 && case_latency.exists(i)) begin
      position = (phase - 1) % 5 + 1;
      if (case_latency[i] > position_latency[position]) begin
        position_latency[position] = case_latency[i];
      end
    end
  end
  for (int rank = 1; rank <= 5; rank++) begin
    $display("case uncontended, rule %0d: %0d cycles", rank, position_latency[rank]);
  end

  // Session A after a fresh reset
  pulse_reset(1'b1, 1'b1, 40.0);
  forget_sessions();
  wait_apb_cycles(4);
  wait_core_ready();
  establish(SESSION_A);
  establish(SESSION_B);
  settle_sessions();
  check_free_counts(SESSIONS - 2, PDR_RECORDS - RULES_A - 1, FAR_SLOTS - 3);
  for (int rank = 1; rank <= RULES_A; rank++) begin
    measure_rule_latency(rank, rule_latency[rank]);
    measure_rule_latency(rank, latency);
    if (latency != rule_latency[rank]) begin
      fail($sformatf("rule %0d latency %0d then %0d", rank, rule_latency[rank], latency));
    end
    $display("session A, rule %0d: %0d cycles", rank, rule_latency[rank]);
  end

  first = rule_latency[1] > position_latency[1] ? rule_latency[1] : position_latency[1];
  further = 0;
  for (int rank = 2; rank <= RULES_A; rank++) begin
    if (rule_latency[rank] - rule_latency[rank - 1] > further) begin
      further = rule_latency[rank] - rule_latency[rank - 1];
    end
    if (rank <= 5 && position_latency[rank] - position_latency[rank - 1] > further) begin
      further = position_latency[rank] - position_latency[rank - 1];
    end
  end

  push_probe(PROBE_B);
  wait_results(2000);
  $display("core-side hit: %0d cycles", last_latency);
  push_probe(PROBE_UNKNOWN);
  wait_results(2000);
  $display("unknown key: %0d cycles", last_latency);
  if (last_latency != 9) begin
    fail($sformatf("a NO_SESSION from the front end left after %0d cycles, not 9", last_latency));
  end
  push_probe(PROBE_A_NO_RULE);
  wait_results(2000);
  $display("no rule after %0d rules: %0d cycles", RULES_A, last_latency);

  // Walk limits below, at and above the list length
  walk_limit_check(2);
  walk_limit_check(5);
  walk_limit_check(6);
  walk_limit_check(1);
  walk_limit_check(WALK_LIMIT_DEFAULT);

  held_results_check();

  $display("FIGURE first_rule_cycles %0d", first);
  $display("FIGURE further_rule_cycles %0d", further);
endtask

// Droop warning raised after edge offset of a handshake, held for hold cycles
localparam int DROOP_HOLD = 24;
int droop_delayed = 0;
int droop_undelayed = 0;

// Latency of a walk whose requests wait while the stall is high. Counted back from the uncontended latency,
// the FAR request leaves three cycles before the result and each rule request three cycles after the one
// before it, the last two cycles before the FAR request. A request blocked in cycles offset + 1 to
// offset + DROOP_HOLD leaves in the first cycle after them, and the rest of the walk moves with it.
function automatic int stalled_latency(input int latency, input int rank, input int offset);
  int request;
  request = latency - 5 - 3 * (rank - 1);
  for (int hop = 1; hop <= rank; hop++) begin
    if (request >= offset + 1 && request <= offset + DROOP_HOLD) begin
      request = offset + DROOP_HOLD + 1;
    end
    request += hop < rank ? 3 : 2;
  end
  if (request >= offset + 1 && request <= offset + DROOP_HOLD) begin
    request = offset + DROOP_HOLD + 1;
  end
  return request + 3;
endfunction

task automatic droop_probe(input int rank, input int offset);
  longint unsigned edge_number;
  longint unsigned accepted_before;
  int expected;
  accepted_before = descriptors_accepted;
  push_probe(PROBE_A + 8'(rank));
  wait_handshake(accepted_before, edge_number);
  sensor_model_pkg::request_droop(edge_number + longint'(offset), edge_number + longint'(offset + DROOP_HOLD));
  wait_results(2000);
  expected = stalled_latency(rule_latency[rank], rank, offset);
  if (last_latency > rule_latency[rank]) begin
    droop_delayed++;
  end else begin
    droop_undelayed++;
  end
  if (last_latency != expected) begin
    fail($sformatf("rule %0d, droop after edge %0d for %0d cycles: result after %0d cycles, expected %0d (%0d without droop)",
                   rank, offset, DROOP_HOLD, last_latency, expected, rule_latency[rank]));
  end
endtask

task automatic enter_test_mode(input logic value);
  @(negedge scan_clk);
  @(negedge core_clk);
  #(0.05ns);
  test_mode = value;
endtask

task automatic run_sensor();
  longint unsigned edge_number;
  longint unsigned accepted_before;
  longint unsigned results_before;
  longint unsigned results_at_droop;
  int drain;
  logic [31:0] rdata;
  logic [9:0] code;

  start_design();
  read_capability();
  enable_sensor();
  establish(SESSION_A);
  settle_sessions();
  for (int rank = 1; rank <= 4; rank++) begin
    measure_rule_latency(rank, rule_latency[rank]);
  end

  // Droop in every cycle of the walk, for one rule and for four
  for (int offset = 1; offset <= rule_latency[1] + 2; offset++) begin
    droop_probe(1, offset);
  end
  for (int offset = 1; offset <= rule_latency[4] + 2; offset++) begin
    droop_probe(4, offset);
  end

  $display("droop sweep: %0d results delayed, %0d on time", droop_delayed, droop_undelayed);
  if (droop_delayed == 0 || droop_undelayed == 0) begin
    fail("the droop sweep saw only one outcome");
  end

  // All lanes busy: once the hops in flight are done, no result leaves while the stall is high
  drain = 4 + lanes;
  for (int round = 0; round < 3; round++) begin
    accepted_before = descriptors_accepted;
    for (int i = 0; i < 16; i++) begin
      push_probe(PROBE_A + 8'(1 + (i + round) % 4));
    end
    while (descriptors_accepted < accepted_before + longint'(3 + round)) begin
      @(negedge core_clock);
    end
    edge_number = sensor_model_pkg::edge_count;
    sensor_model_pkg::request_droop(edge_number + 1, edge_number + 41);
    results_at_droop = results_checked;
    repeat (1 + drain) @(negedge core_clock);
    results_before = results_checked;
    repeat (40 - drain) @(negedge core_clock);
    if (results_checked != results_before) begin
      fail($sformatf("%0d results left while the droop stall was held", results_checked - results_before));
    end
    if (inflight.size() == 0) begin
      fail("no descriptor was in flight during the droop stall");
    end
    $display("droop with %0d descriptors in flight: %0d results before the stall took hold", inflight.size(),
             results_before - results_at_droop);
    wait_results(5000);
  end

  // Temperature codes end to end
  deliver_temperature(10'h000, "first code");
  deliver_temperature(10'h3FF, "all ones");
  deliver_temperature(10'h155, "alternate bits");
  deliver_temperature(10'h2AA, "alternate bits");
  for (int i = 0; i < 4; i++) begin
    deliver_temperature(10'($urandom_range(1023)), "random code");
  end

  // A code arriving while a transfer is pending is dropped
  sensor_model_pkg::request_temperature(10'h2B4);
  sensor_model_pkg::request_temperature(10'h04B);
  wait_apb_cycles(40);
  read_expect(REG_TEMPERATURE, temperature_word(10'h2B4), '1, "TEMPERATURE after a dropped code");
  wait_apb_cycles(40);
  read_expect(REG_TEMPERATURE, temperature_word(10'h2B4), '1, "TEMPERATURE after a dropped code");
  deliver_temperature(10'h317, "code after a dropped one");

  // Test mode holds the sensor outputs at 0
  enter_test_mode(1'b1);
  sensor_model_pkg::request_droop(sensor_model_pkg::edge_count + 1, sensor_model_pkg::edge_count + 100000);
  for (int rank = 1; rank <= 4; rank++) begin
    push_probe(PROBE_A + 8'(rank));
    wait_results(2000);
    if (last_latency != rule_latency[rank]) begin
      fail($sformatf("test mode, rule %0d: result after %0d cycles with droop_warn high, %0d without", rank,
                     last_latency, rule_latency[rank]));
    end
  end
  sensor_model_pkg::request_temperature(10'h23C);
  wait_apb_cycles(60);
  read_expect(REG_TEMPERATURE, temperature_word(10'h317), '1, "TEMPERATURE in test mode");
  sensor_model_pkg::request_droop(0, 0);
  wait_core_cycles(4);
  enter_test_mode(1'b0);
  sensor_model_pkg::temp_queue.delete();
  wait_core_cycles(20);
  read_expect(REG_TEMPERATURE, temperature_word(10'h317), '1, "TEMPERATURE after test mode");

  // Back in function mode both outputs work again
  deliver_temperature(10'h0F0, "after test mode");
  droop_probe(4, 2);
  droop_probe(4, rule_latency[4] - 3);
endtask

// Registers: reset values, access, unmapped addresses, event FIFO and irq
task automatic wait_irq(input logic value, input string context_text);
  int waited;
  waited = 0;
  while (irq !== value && waited < 6) begin
    @(posedge apb_clock);
    waited++;
  end
  if (irq !== value) begin
    fail($sformatf("%s: irq stayed %b", context_text, irq));
  end
  wait_apb_cycles(4);
  if (irq !== value) begin
    fail($sformatf("%s: irq did not hold %b", context_text, value));
  end
endtask

task automatic write_read(input logic [11:0] address, input logic [31:0] wdata, input logic [31:0] expected,
                          input string name);
  write_ok(address, wdata, name);
  read_expect(address, expected, '1, name);
endtask

task automatic check_unchanged_after_write(input logic [11:0] address, input string name);
  logic [31:0] previous;
  read_value(address, previous);
  write_ok(address, ~previous, name);
  read_expect(address, previous, '1, {name, " after a write"});
endtask

task automatic poll_register(input logic [11:0] address, input logic [31:0] expected, input int tries,
                             input string name);
  logic [31:0] rdata;
  int count;
  count = 0;
  do begin
    wait_apb_cycles(10);
    read_value(address, rdata);
    count++;
  end while (rdata != expected && count < tries);
  if (rdata != expected) begin
    fail($sformatf("%s reads %08h, expected %08h", name, rdata, expected));
  end
endtask

// Session D takes index 1, which the Deletion of session B returned
task automatic push_rule_d_probe(input int rank, input bit present);
  descriptor_t descriptor;
  far_spec_t far;
  descriptor = probe_descriptor(PROBE_UNKNOWN);
  descriptor.teid = rule_d(rank).teid;
  far = far_of(SESSION_D, 1);
  push_expected(descriptor, present ? make_result(STATUS_HIT, 10'd1, rule_d(rank).pdr_id, far.apply_action, far.dest_if)
                                    : make_result(STATUS_NO_SESSION, 10'd0, 16'd0, 16'd0, 4'd0));
endtask

// Crowd session j is committed after sessions A and D
task automatic push_crowd_probe(input int j, input bit present);
  descriptor_t descriptor;
  far_spec_t far;
  descriptor = probe_descriptor(PROBE_B);
  descriptor.dst_ipv4 = UE_CROWD + 32'(j);
  far = far_of(SESSION_CROWD + j, 1);
  push_expected(descriptor, present ? make_result(STATUS_HIT, 10'(2 + j), rule_b().pdr_id, far.apply_action, far.dest_if)
                                    : make_result(STATUS_NO_SESSION, 10'd0, 16'd0, 16'd0, 4'd0));
endtask

// Pops one event, which must be of this kind, session and detail
task automatic expect_event(input logic [3:0] kind, input logic [9:0] session, input logic [15:0] detail,
                            input string context_text);
  logic [31:0] rdata;
  event_t entry;
  read_value(REG_EVENT, rdata);
  entry = rdata;
  if (entry.kind != kind || entry.session != session || entry.detail != detail || entry.reserved != 0) begin
    fail($sformatf("%s: event %08h, expected kind %0d, session %0d, detail %04h", context_text, rdata, kind, session,
                   detail));
  end
endtask

// Session E takes index 6, the last crowd index returned
task automatic push_session_e_probe(input int rank, input logic [7:0] tos, input logic [63:0] result);
  descriptor_t descriptor;
  descriptor = probe_descriptor(PROBE_UNKNOWN);
  descriptor.teid = 32'h5500_0000 + 32'(rank);
  descriptor.src_ipv4 = UE_E;
  descriptor.tos = tos;
  push_expected(descriptor, result);
endtask

task automatic run_registers();
  logic [31:0] rdata;
  logic error;
  logic [11:0] unmapped[] = '{12'h034, 12'h038, 12'h03C, 12'h044, 12'h048, 12'h07C, 12'h0B0, 12'h0FC, 12'h100,
                              12'h108, 12'h110, 12'h120, 12'h180, 12'h210, 12'h440, 12'h480, 12'h808, 12'hC14,
                              12'hFFC, 12'h002, 12'h011, 12'h043, 12'h081};
  octets_t message;
  octets_t body;
  event_t entry;
  logic [31:0] skipped_before;
  int first_sequence;
  logic [23:0] sequence_number;
  pdr_spec_t rule;
  descriptor_t descriptor;
  longint unsigned request_cycle;

  // Core registers answer PSLVERR until initialization ends
  #(1.3ns);
  pulse_reset(1'b1, 1'b1, 40.0);
  checks_armed = 1'b1;
  apb_read(REG_ID, rdata, error);
  if (!error) begin
    fail("ID read during initialization ended without PSLVERR");
  end
  read_expect(REG_TEMPERATURE, 32'd0, '1, "TEMPERATURE during initialization");
  wait_core_ready();

  // Reset values
  check_core_reset_values();
  read_capability();
  read_expect(REG_TEMPERATURE, 32'd0, '1, "TEMPERATURE");
  if (irq !== 1'b0) begin
    fail("irq is high after reset");
  end

  // Read-write fields
  write_read(REG_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL");
  write_read(REG_CONTROL, 32'h0000_0000, 32'h0, "CONTROL");
  write_read(REG_WALK_LIMIT, 32'hFFFF_FF05, 32'h05, "WALK_LIMIT");
  write_read(REG_WALK_LIMIT, 32'h0000_0000, 32'h05, "WALK_LIMIT after a write of 0");
  write_read(REG_WALK_LIMIT, 32'h0000_0100, 32'h05, "WALK_LIMIT after a write of 0x100");
  write_read(REG_WALK_LIMIT, 32'h0000_00FF, 32'hFF, "WALK_LIMIT");
  write_read(REG_WALK_LIMIT, 32'(WALK_LIMIT_DEFAULT), 32'(WALK_LIMIT_DEFAULT), "WALK_LIMIT");
  write_read(REG_TXN_TIMEOUT, 32'hFFFF_F000, 32'h000, "TXN_TIMEOUT");
  write_read(REG_TXN_TIMEOUT, 32'h0000_0A5A, 32'hA5A, "TXN_TIMEOUT");
  write_read(REG_TXN_TIMEOUT, 32'h0000_0FFF, 32'hFFF, "TXN_TIMEOUT");
  write_read(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3, "IRQ_ENABLE");
  write_read(REG_IRQ_ENABLE, 32'h0000_0000, 32'h0, "IRQ_ENABLE");
  write_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS");

  // Read-only registers ignore writes
  check_unchanged_after_write(REG_ID, "ID");
  check_unchanged_after_write(REG_CAPABILITY, "CAPABILITY");
  check_unchanged_after_write(REG_STATUS, "STATUS");
  check_unchanged_after_write(REG_EVENT_COUNT, "EVENT_COUNT");
  check_unchanged_after_write(REG_FREE_PDR, "FREE_PDR");
  check_unchanged_after_write(REG_FREE_FAR, "FREE_FAR");
  check_unchanged_after_write(REG_FREE_SESSIONS, "FREE_SESSIONS");
  check_unchanged_after_write(REG_TEMPERATURE, "TEMPERATURE");
  for (int i = 0; i < COUNTERS; i++) begin
    check_unchanged_after_write(REG_COUNT_BASE + 12'(4 * i), $sformatf("counter %0d", i));
  end

  // Unmapped addresses end with PSLVERR and change nothing
  foreach (unmapped[i]) begin
    apb_read(unmapped[i], rdata, error);
    if (!error) begin
      fail($sformatf("read of unmapped %03h ended without PSLVERR", unmapped[i]));
    end
    apb_write(unmapped[i], 32'h0000_0077, error);
    if (!error) begin
      fail($sformatf("write of unmapped %03h ended without PSLVERR", unmapped[i]));
    end
  end
  read_expect(REG_CONTROL, 32'h0, '1, "CONTROL after unmapped writes");
  read_expect(REG_WALK_LIMIT, 32'(WALK_LIMIT_DEFAULT), '1, "WALK_LIMIT after unmapped writes");
  read_expect(REG_TXN_TIMEOUT, 32'hFFF, '1, "TXN_TIMEOUT after unmapped writes");
  read_expect(REG_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after unmapped writes");

  // Twenty-two requests wait at once and none is dropped, because pending requests are
  // limited by free records
  first_sequence = int'(next_sequence);
  for (int i = 0; i < 22; i++) begin
    message.delete();
    establishment_request(SESSION_B, next_sequence, message);
    next_sequence++;
    push_message(message);
  end
  wait_n4_sent(20000);
  poll_register(REG_COUNT_BASE + 12'(4 * COUNT_MESSAGES), 32'd22, 200, "message counter");
  wait_core_cycles(4000);
  read_expect(REG_EVENT_COUNT, 32'd0, '1, "EVENT_COUNT with 22 requests pending");
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_TABLE_FULL), 32'd0, '1, "table-full counter");
  read_expect(REG_STATUS, 32'h3, '1, "STATUS with 22 requests pending");

  // A timeout of 1024 cycles discards all of them, oldest first: 16 events fill the FIFO and six are lost
  write_ok(REG_TXN_TIMEOUT, 32'h1, "TXN_TIMEOUT");
  poll_register(REG_EVENT_COUNT, 32'd16, 200, "EVENT_COUNT with the FIFO full");
  poll_register(REG_COUNT_BASE + 12'(4 * COUNT_TIMEOUTS), 32'd22, 200, "timeout counter");
  read_expect(REG_IRQ_STATUS, 32'h3, '1, "IRQ_STATUS with events lost");
  wait_irq(1'b0, "events with IRQ_ENABLE 0");
  write_ok(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE");
  wait_irq(1'b1, "FIFO not empty enabled");
  write_ok(REG_IRQ_ENABLE, 32'h2, "IRQ_ENABLE");
  wait_irq(1'b1, "event lost enabled");
  write_ok(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS");
  read_expect(REG_IRQ_STATUS, 32'h1, '1, "IRQ_STATUS after clearing event lost");
  wait_irq(1'b0, "event lost cleared");
  write_ok(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE");
  wait_irq(1'b1, "FIFO not empty enabled again");
  write_ok(REG_EVENT, 32'hFFFF_FFFF, "EVENT");
  read_expect(REG_EVENT_COUNT, 32'd16, '1, "EVENT_COUNT after a write to EVENT");
  wait_engine_idle();
  read_expect(REG_STATUS, 32'h1, '1, "STATUS after the timeouts");

  for (int i = 0; i < 16; i++) begin
    read_value(REG_EVENT, rdata);
    entry = rdata;
    if (entry.kind != EVENT_TIMEOUT || entry.session != 10'd1023 || entry.detail != 16'(first_sequence + i) ||
        entry.reserved != 0) begin
      fail($sformatf("event %0d is %08h, expected a timeout, session 1023, sequence %0d", i, rdata,
                     first_sequence + i));
    end
    if (i == 7) begin
      read_expect(REG_EVENT_COUNT, 32'd8, '1, "EVENT_COUNT after eight pops");
    end
  end
  read_expect(REG_EVENT_COUNT, 32'd0, '1, "EVENT_COUNT after every pop");
  read_expect(REG_EVENT, 32'd0, '1, "EVENT when empty");
  read_expect(REG_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS with the FIFO empty");
  wait_irq(1'b0, "FIFO empty");
  check_free_counts(SESSIONS, PDR_RECORDS, FAR_SLOTS);
  write_ok(REG_TXN_TIMEOUT, 32'hFFF, "TXN_TIMEOUT");

  // Establishments stage only while more than 192 records are free, because the rest of the
  // reserve is kept for Modifications and Deletions. Eleven pending Establishments of Create FARs
  // leave three records above that, then requests of 3, 2, 1 and 1 FARs run out in an operation,
  // in the trailer, not at all (the last three records) and in the request itself. Each request
  // takes a record for itself, one a FAR and a trailer.
  first_sequence = int'(next_sequence);
  for (int i = 0; i < 15; i++) begin
    message.delete();
    body.delete();
    put_node_id(body, CP_NODE_IPV4);
    put_f_seid(body, cp_seid(SESSION_C), CP_NODE_IPV4);
    for (int far_id = 1; far_id <= (i < 10 ? 170 : i == 10 ? 131 : i == 11 ? 3 : i == 12 ? 2 : 1); far_id++) begin
      put_create_far(body, far_of(SESSION_C, far_id));
    end
    put_message(message, MSG_ESTABLISHMENT_REQUEST, 64'd0, next_sequence, body);
    next_sequence++;
    push_message(message);
  end
  wait_n4_sent(200000);
  poll_register(REG_EVENT_COUNT, 32'd3, 200, "EVENT_COUNT with the records used up");
  for (int i = 0; i < 3; i++) begin
    expect_event(EVENT_NO_RECORDS, 10'd1023, 16'(first_sequence + (i == 0 ? 11 : i == 1 ? 12 : 14)),
                 "request without records");
  end
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_NO_RECORDS), 32'd3, '1, "no-records counter");
  read_expect(REG_FREE_PDR, 32'd192, '1, "FREE_PDR with the records used up");
  write_ok(REG_TXN_TIMEOUT, 32'h1, "TXN_TIMEOUT");
  poll_register(REG_COUNT_BASE + 12'(4 * COUNT_TIMEOUTS), 32'd34, 200, "timeout counter after the records ran out");
  wait_engine_idle();
  check_free_counts(SESSIONS, PDR_RECORDS, FAR_SLOTS);
  read_expect(REG_EVENT_COUNT, 32'd12, '1, "EVENT_COUNT after the timeouts");
  for (int i = 0; i < 12; i++) begin
    expect_event(EVENT_TIMEOUT, 10'd1023, 16'(first_sequence + (i < 11 ? i : 13)), "request without records");
  end
  write_ok(REG_TXN_TIMEOUT, 32'hFFF, "TXN_TIMEOUT");

  // A committed session and classification counters
  establish(SESSION_A);
  settle_sessions();
  check_free_counts(SESSIONS - 1, PDR_RECORDS - RULES_A, FAR_SLOTS - 2);
  push_probe(PROBE_A + 8'd1);
  push_probe(PROBE_UNKNOWN);
  push_probe(PROBE_A + 8'd4);
  push_probe(PROBE_UNKNOWN);
  push_probe(PROBE_A + 8'd5);
  wait_results(2000);
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_COMMITTED), 32'd1, '1, "commit counter");
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_MESSAGES), 32'd39, '1, "message counter");
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_DESCRIPTORS), 32'd5, '1, "descriptor counter");
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_HITS), 32'd3, '1, "hit counter");
  read_expect(REG_STATUS, 32'h1, '1, "STATUS when idle");

  // A request repeated while pending is dropped, and the response commits the first copy
  sequence_number = next_sequence;
  next_sequence++;
  message.delete();
  establishment_request(SESSION_B, sequence_number, message);
  push_message(message);
  push_message(message);
  wait_n4_sent(20000);
  poll_register(REG_EVENT_COUNT, 32'd1, 200, "EVENT_COUNT after a repeated request");
  expect_event(EVENT_RETRANSMISSION, 10'd1023, sequence_number[15:0], "repeated request");
  read_expect(REG_STATUS, 32'h3, '1, "STATUS with one transaction pending");

  // The response's Created PDR repeats the UE address and carries an IE to skip
  message.delete();
  body.delete();
  put_node_id(body, UP_NODE_IPV4);
  put_ie8(body, IE_CAUSE, CAUSE_ACCEPTED);
  put_f_seid(body, up_seid(SESSION_B), UP_NODE_IPV4);
  put_created_pdr_b(body);
  put_message(message, MSG_ESTABLISHMENT_RESPONSE, cp_seid(SESSION_B), sequence_number, body);
  push_message(message);
  session_state[SESSION_B] = CHANGING;
  session_index[SESSION_B] = 10'(next_session_index);
  next_session_index++;
  settle_sessions();
  check_free_counts(SESSIONS - 2, PDR_RECORDS - RULES_A - 1, FAR_SLOTS - 3);
  read_expect(REG_EVENT_COUNT, 32'd0, '1, "EVENT_COUNT after the commit");
  push_probe(PROBE_B);
  push_probe(PROBE_A + 8'd2);
  wait_results(2000);
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_COMMITTED), 32'd2, '1, "commit counter after the repeated request");
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_RETRANSMISSIONS), 32'd1, '1, "retransmission counter");

  // A session of nine FARs passes the per-session limit and is refused whole
  sequence_number = next_sequence;
  next_sequence++;
  message.delete();
  body.delete();
  put_node_id(body, CP_NODE_IPV4);
  put_f_seid(body, cp_seid(SESSION_C), CP_NODE_IPV4);
  for (int far_id = 1; far_id <= 9; far_id++) begin
    put_create_far(body, far_of(SESSION_C, far_id));
  end
  rule = rule_b();
  rule.ue_ipv4 = UE_C;
  put_create_pdr(body, rule);
  put_message(message, MSG_ESTABLISHMENT_REQUEST, 64'd0, sequence_number, body);
  push_message(message);
  message.delete();
  establishment_response(SESSION_C, sequence_number, message);
  push_message(message);
  wait_engine_idle();
  poll_register(REG_EVENT_COUNT, 32'd1, 200, "EVENT_COUNT after nine FARs");
  expect_event(EVENT_REFUSED, 10'd1023, sequence_number[15:0], "nine FARs");
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_REFUSED), 32'd1, '1, "refusal counter");
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_COMMITTED), 32'd2, '1, "commit counter after a refusal");
  check_free_counts(SESSIONS - 2, PDR_RECORDS - RULES_A - 1, FAR_SLOTS - 3);
  descriptor = probe_descriptor(PROBE_B);
  descriptor.dst_ipv4 = UE_C;
  push_expected(descriptor, make_result(STATUS_NO_SESSION, 10'd0, 16'd0, 16'd0, 4'd0));
  push_probe(PROBE_B);
  wait_results(2000);

  // Two Deletions of session B: the second finds the session gone at commit
  sequence_number = next_sequence;
  next_sequence += 2;
  message.delete();
  deletion_request(SESSION_B, sequence_number, message);
  push_message(message);
  message.delete();
  deletion_request(SESSION_B, sequence_number + 24'd1, message);
  push_message(message);
  message.delete();
  deletion_response(SESSION_B, sequence_number, message);
  push_message(message);
  message.delete();
  deletion_response(SESSION_B, sequence_number + 24'd1, message);
  push_message(message);
  session_state[SESSION_B] = CHANGING;
  wait_engine_idle();
  session_state[SESSION_B] = ABSENT;
  poll_register(REG_EVENT_COUNT, 32'd1, 200, "EVENT_COUNT after a second Deletion");
  expect_event(EVENT_UNKNOWN_SESSION, 10'd1023, 16'(sequence_number + 24'd1), "second Deletion");
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_COMMITTED), 32'd3, '1, "commit counter after two Deletions");

  // A third Deletion finds the SEID gone when it arrives, and its response matches nothing
  sequence_number = next_sequence;
  next_sequence++;
  message.delete();
  deletion_request(SESSION_B, sequence_number, message);
  push_message(message);
  message.delete();
  deletion_response(SESSION_B, sequence_number, message);
  push_message(message);
  wait_engine_idle();
  poll_register(REG_EVENT_COUNT, 32'd1, 200, "EVENT_COUNT after a third Deletion");
  expect_event(EVENT_UNKNOWN_SESSION, 10'd1023, sequence_number[15:0], "third Deletion");
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_COMMITTED), 32'd3, '1, "commit counter after a third Deletion");
  check_free_counts(SESSIONS - 1, PDR_RECORDS - RULES_A, FAR_SLOTS - 2);
  push_probe(PROBE_B);
  push_probe(PROBE_A + 8'd3);
  wait_results(2000);

  // Eight rules with eight TEIDs: a swap of one rule and its TEID keeps both counts at eight and applies
  sequence_number = next_sequence;
  next_sequence++;
  message.delete();
  body.delete();
  put_node_id(body, CP_NODE_IPV4);
  put_f_seid(body, cp_seid(SESSION_D), CP_NODE_IPV4);
  put_create_far(body, far_of(SESSION_D, 1));
  for (int rank = RULES_D; rank >= 1; rank--) begin
    put_create_pdr(body, rule_d(rank));
  end
  put_message(message, MSG_ESTABLISHMENT_REQUEST, 64'd0, sequence_number, body);
  push_message(message);
  message.delete();
  establishment_response(SESSION_D, sequence_number, message);
  push_message(message);
  wait_engine_idle();
  check_free_counts(SESSIONS - 2, PDR_RECORDS - RULES_A - RULES_D, FAR_SLOTS - 3);
  for (int rank = 1; rank <= RULES_D; rank++) begin
    push_rule_d_probe(rank, 1'b1);
  end
  wait_results(4000);

  sequence_number = next_sequence;
  next_sequence++;
  message.delete();
  body.delete();
  put_remove_pdr(body, rule_d(RULES_D).pdr_id);
  put_create_pdr(body, rule_d(RULES_D + 1));
  put_message(message, MSG_MODIFICATION_REQUEST, up_seid(SESSION_D), sequence_number, body);
  push_message(message);
  message.delete();
  modification_response(SESSION_D, sequence_number, message);
  push_message(message);
  wait_engine_idle();
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_REFUSED), 32'd1, '1, "refusal counter after a swap on eight TEIDs");
  read_expect(REG_EVENT_COUNT, 32'd0, '1, "EVENT_COUNT after a swap on eight TEIDs");
  check_free_counts(SESSIONS - 2, PDR_RECORDS - RULES_A - RULES_D, FAR_SLOTS - 3);
  push_rule_d_probe(RULES_D + 1, 1'b1);
  push_rule_d_probe(RULES_D, 1'b0);
  push_rule_d_probe(1, 1'b1);
  wait_results(4000);

  // A Create PDR of an ID the session holds is dropped, and the rest of the message applies
  sequence_number = next_sequence;
  next_sequence++;
  message.delete();
  body.delete();
  rule = rule_d(1);
  rule.teid = 32'h3300_0077;
  put_create_pdr(body, rule);
  put_remove_pdr(body, rule_d(2).pdr_id);
  put_message(message, MSG_MODIFICATION_REQUEST, up_seid(SESSION_D), sequence_number, body);
  push_message(message);
  message.delete();
  modification_response(SESSION_D, sequence_number, message);
  push_message(message);
  wait_engine_idle();
  poll_register(REG_EVENT_COUNT, 32'd1, 200, "EVENT_COUNT after a duplicate Create PDR");
  expect_event(EVENT_RETRANSMISSION, 10'd1, rule_d(1).pdr_id, "duplicate Create PDR");
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_RETRANSMISSIONS), 32'd2, '1, "retransmission counter after a duplicate Create PDR");
  check_free_counts(SESSIONS - 2, PDR_RECORDS - RULES_A - (RULES_D - 1), FAR_SLOTS - 3);
  descriptor = probe_descriptor(PROBE_UNKNOWN);
  descriptor.teid = 32'h3300_0077;
  push_expected(descriptor, make_result(STATUS_NO_SESSION, 10'd0, 16'd0, 16'd0, 4'd0));
  push_rule_d_probe(1, 1'b1);
  push_rule_d_probe(2, 1'b0);
  push_rule_d_probe(3, 1'b1);
  wait_results(4000);

  // The same Modification again after its commit, with the UPF's stored response: dropped on arrival
  // with the session's index, so its Create is not even looked at
  message.delete();
  body.delete();
  put_create_pdr(body, rule);
  put_remove_pdr(body, rule_d(2).pdr_id);
  put_message(message, MSG_MODIFICATION_REQUEST, up_seid(SESSION_D), sequence_number, body);
  push_message(message);
  message.delete();
  modification_response(SESSION_D, sequence_number, message);
  push_message(message);
  wait_engine_idle();
  poll_register(REG_EVENT_COUNT, 32'd1, 200, "EVENT_COUNT after a Modification repeated after its commit");
  expect_event(EVENT_RETRANSMISSION, 10'd1, sequence_number[15:0], "Modification repeated after its commit");
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_RETRANSMISSIONS), 32'd3, '1, "retransmission counter after a repeated commit");
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_COMMITTED), 32'd6, '1, "commit counter after a repeated commit");
  check_free_counts(SESSIONS - 2, PDR_RECORDS - RULES_A - (RULES_D - 1), FAR_SLOTS - 3);

  // Four SEIDs fill the candidate rows of a fifth, which has to move one: all five stay reachable
  make_crowd_seids();
  for (int j = 0; j < CROWD; j++) begin
    sequence_number = next_sequence;
    next_sequence++;
    message.delete();
    crowd_establishment(j, sequence_number, message);
    push_message(message);
    message.delete();
    establishment_response(SESSION_CROWD + j, sequence_number, message);
    push_message(message);
    wait_engine_idle();
  end
  check_free_counts(SESSIONS - 2 - CROWD, PDR_RECORDS - RULES_A - (RULES_D - 1) - CROWD, FAR_SLOTS - 3 - CROWD);
  read_expect(REG_EVENT_COUNT, 32'd0, '1, "EVENT_COUNT after the crowded SEIDs");
  for (int j = 0; j < CROWD; j++) begin
    push_crowd_probe(j, 1'b1);
  end
  wait_results(4000);
  for (int j = 0; j < CROWD; j++) begin
    sequence_number = next_sequence;
    next_sequence++;
    message.delete();
    deletion_request(SESSION_CROWD + j, sequence_number, message);
    push_message(message);
    message.delete();
    deletion_response(SESSION_CROWD + j, sequence_number, message);
    push_message(message);
    wait_engine_idle();
  end
  read_expect(REG_EVENT_COUNT, 32'd0, '1, "EVENT_COUNT after deleting the crowded SEIDs");
  check_free_counts(SESSIONS - 2, PDR_RECORDS - RULES_A - (RULES_D - 1), FAR_SLOTS - 3);
  for (int j = 0; j < CROWD; j++) begin
    push_crowd_probe(j, 1'b0);
  end
  push_rule_d_probe(3, 1'b1);
  wait_results(4000);

  // Octets beyond an IE's fields are ignored, and what the mirror can't hold sets host check
  sequence_number = next_sequence;
  next_sequence++;
  message.delete();
  session_e_request(sequence_number, message);
  push_message(message);
  message.delete();
  session_e_response(sequence_number, message);
  push_message(message);
  wait_engine_idle();
  read_expect(REG_EVENT_COUNT, 32'd0, '1, "EVENT_COUNT after session E");
  check_free_counts(SESSIONS - 3, PDR_RECORDS - RULES_A - (RULES_D - 1) - 4, FAR_SLOTS - 4);
  push_session_e_probe(1, 8'h28, make_result(STATUS_HIT, 10'd6, 16'h0501, 16'h0102, IF_SGI_LAN));
  push_session_e_probe(2, 8'h28, make_result(STATUS_HIT, 10'd6, 16'h0502, 16'h0102, IF_SGI_LAN) | HOST_CHECK);
  push_session_e_probe(3, 8'h28, make_result(STATUS_HIT, 10'd6, 16'h0503, 16'h0102, IF_SGI_LAN) | HOST_CHECK);
  push_session_e_probe(4, 8'h28, make_result(STATUS_HIT, 10'd6, 16'h0504, 16'h0102, IF_SGI_LAN) | HOST_CHECK);
  push_session_e_probe(4, 8'h40, make_result(STATUS_NO_RULE, 10'd6, 16'd0, 16'd0, 4'd0));
  wait_results(4000);

  // TXN_TIMEOUT 0 keeps a transaction, and a later 2 discards it at once
  write_ok(REG_TXN_TIMEOUT, 32'h0, "TXN_TIMEOUT");
  sequence_number = next_sequence;
  next_sequence++;
  message.delete();
  establishment_request(SESSION_B, sequence_number, message);
  push_message(message);
  wait_n4_sent(20000);
  wait_core_cycles(5000);
  read_expect(REG_EVENT_COUNT, 32'd0, '1, "EVENT_COUNT with TXN_TIMEOUT 0");
  read_expect(REG_STATUS, 32'h3, '1, "STATUS with TXN_TIMEOUT 0");
  write_ok(REG_TXN_TIMEOUT, 32'h2, "TXN_TIMEOUT");
  poll_register(REG_EVENT_COUNT, 32'd1, 20, "EVENT_COUNT after TXN_TIMEOUT 2 on an old transaction");
  expect_event(EVENT_TIMEOUT, 10'd1023, sequence_number[15:0], "old transaction");

  // A fresh one goes between one and two units after its request ended
  sequence_number = next_sequence;
  next_sequence++;
  message.delete();
  establishment_request(SESSION_B, sequence_number, message);
  push_message(message);
  wait_n4_sent(20000);
  request_cycle = cycle;
  do begin
    read_value(REG_EVENT_COUNT, rdata);
  end while (rdata == 0 && cycle < request_cycle + 4000);
  $display("TXN_TIMEOUT 2: timeout seen %0d cycles after the last beat", cycle - request_cycle);
  if (rdata != 1 || cycle < request_cycle + 1024 || cycle > request_cycle + 2048 + 200) begin
    fail($sformatf("TXN_TIMEOUT 2: EVENT_COUNT %0d after %0d cycles, expected 1 between 1024 and 2248", rdata,
                   cycle - request_cycle));
  end
  expect_event(EVENT_TIMEOUT, 10'd1023, sequence_number[15:0], "fresh transaction");
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_TIMEOUTS), 32'd36, '1, "timeout counter");
  read_expect(REG_STATUS, 32'h1, '1, "STATUS after the timeouts");
  write_ok(REG_TXN_TIMEOUT, 32'hFFF, "TXN_TIMEOUT");

  // Thirteen SEIDs on the same four rows: four take the ways, eight the stash, and the last insert
  // must report INSERT_FAILED with its SEID. The event's session is not checked.
  make_stash_seids();
  for (int j = 0; j < STASH_CROWD; j++) begin
    sequence_number = next_sequence;
    next_sequence++;
    message.delete();
    stash_establishment(j, sequence_number, message);
    push_message(message);
    message.delete();
    establishment_response(SESSION_STASH + j, sequence_number, message);
    push_message(message);
    wait_engine_idle();
    read_value(REG_EVENT_COUNT, rdata);
    if (rdata != (j == STASH_CROWD - 1 ? 1 : 0)) begin
      fail($sformatf("EVENT_COUNT %0d after stash SEID %0d", rdata, j));
    end
  end
  read_value(REG_EVENT, rdata);
  entry = rdata;
  if (entry.kind != EVENT_INSERT_FAILED || entry.detail != stash_seid[STASH_CROWD - 1][15:0]) begin
    fail($sformatf("event %08h after a SEID insert into a full stash, expected INSERT_FAILED with detail %04h", rdata,
                   stash_seid[STASH_CROWD - 1][15:0]));
  end

  // SKIPPED counts on past 16 bits: 65,536 Heartbeat Requests without IEs, one a beat
  read_value(REG_COUNT_BASE + 12'(4 * COUNT_SKIPPED), skipped_before);
  for (int i = 0; i < 65536; i++) begin
    message.delete();
    body.delete();
    put_node_message(message, MSG_HEARTBEAT_REQUEST, next_sequence, body);
    next_sequence++;
    push_message(message);
  end
  wait_n4_sent(2000000);
  wait_core_cycles(64);
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_SKIPPED), skipped_before + 32'd65536, '1,
              "SKIPPED counter after 65,536 Heartbeat Requests");
endtask

// Resets
task automatic heartbeat_stream(input int count);
  octets_t message;
  octets_t body;
  for (int i = 0; i < count; i++) begin
    message.delete();
    body.delete();
    put_ie32(body, IE_RECOVERY_TIME_STAMP, 32'hE000_0000 + 32'(i));
    put_node_message(message, MSG_HEARTBEAT_REQUEST, next_sequence, body);
    next_sequence++;
    push_message(message);
  end
endtask

// Two Heartbeat Requests cut inside their header, each a MALFORMED event
task automatic push_two_events();
  octets_t message;
  octets_t body;
  for (int i = 0; i < 2; i++) begin
    message.delete();
    body.delete();
    put_node_message(message, MSG_HEARTBEAT_REQUEST, next_sequence, body);
    next_sequence++;
    repeat (2) void'(message.pop_back());
    push_message(message);
  end
endtask

task automatic clear_events();
  event_t events[$];
  pop_events("before an EVENT read cut by presetn", events);
  write_ok(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS");
endtask

// presetn falls a given number of pclk edges after the setup phase of an EVENT read. When the
// read did not complete, its entry must still be in the FIFO or IRQ_STATUS[1] must be set.
task automatic event_read_cut(input int edges, input real delay_ns);
  logic [31:0] rdata;
  logic [31:0] count;
  logic [31:0] status;
  logic error;
  bit ok;
  clear_events();
  push_two_events();
  poll_register(REG_EVENT_COUNT, 32'd2, 100, "EVENT_COUNT before the cut read");
  fork
    apb_access(1'b0, REG_EVENT, '0, rdata, error, ok);
    begin
      repeat (edges) @(posedge apb_clock);
      #(delay_ns * 1ns);
      pulse_reset(1'b0, 1'b1, 40.0);
    end
  join
  read_value(REG_EVENT_COUNT, count);
  read_value(REG_IRQ_STATUS, status);
  $display("EVENT read cut %0d pclk edges and %0.1f ns after its setup: completed %0d, EVENT_COUNT %0d, IRQ_STATUS %0h",
           edges - 1, delay_ns, ok, count, status);
  if (!ok && count != 2 && !status[1]) begin
    fail($sformatf("APB reset %0d pclk edges after the setup of an EVENT read: EVENT_COUNT %0d, IRQ_STATUS %0h, entry lost without a flag",
                   edges - 1, count, status));
  end
  if (ok && count != 1) begin
    fail($sformatf("EVENT read completed before the APB reset, but EVENT_COUNT reads %0d", count));
  end
endtask

// Kinds: 0 core alone, 1 APB alone, 2 both
function automatic string reset_name(input int kind);
  return kind == 0 ? "core reset" : kind == 1 ? "APB reset" : "both resets";
endfunction

// After the reset pulse: the first-cycle access, then recovery of every path
task automatic check_after_reset(input int kind, input logic [31:0] walk_before, input logic [31:0] walk_written,
                                 input string context_text);
  logic [31:0] rdata;
  logic error;
  logic [31:0] walk_value;
  apb_read(REG_ID, rdata, error);
  if (kind == 1) begin
    if (error || rdata != ID_VALUE) begin
      fail($sformatf("%s: first access after the APB reset read ID %08h, error %b", context_text, rdata, error));
    end
  end else if (!error) begin
    fail($sformatf("%s: first access after the core reset ended without PSLVERR", context_text));
  end
  if (kind != 1) begin
    wait_core_ready();
    read_expect(REG_WALK_LIMIT, 32'(WALK_LIMIT_DEFAULT), '1, {context_text, ": WALK_LIMIT"});
    read_expect(REG_CONTROL, 32'h0, '1, {context_text, ": CONTROL"});
    enable_sensor();
  end else begin
    read_value(REG_WALK_LIMIT, walk_value);
    if (walk_value != walk_before && walk_value != walk_written) begin
      fail($sformatf("%s: WALK_LIMIT reads %08h, expected %08h or %08h", context_text, walk_value, walk_before,
                     walk_written));
    end
    read_expect(REG_CONTROL, 32'h1, '1, {context_text, ": CONTROL"});
  end
  write_read(REG_WALK_LIMIT, 32'h0000_0033, 32'h33, {context_text, ": WALK_LIMIT"});
  read_expect(REG_ID, ID_VALUE, '1, {context_text, ": ID"});
  read_expect(REG_CAPABILITY, capability_value, '1, {context_text, ": CAPABILITY"});
  write_read(REG_WALK_LIMIT, 32'(WALK_LIMIT_DEFAULT), 32'(WALK_LIMIT_DEFAULT), {context_text, ": WALK_LIMIT"});
endtask

task automatic core_reset_effects();
  forget_sessions();
endtask

task automatic run_resets();
  logic [31:0] rdata;
  logic [31:0] temperature_before;
  logic error;
  bit ok;
  int transfer_cycles;
  int kind;
  int wait_cycles;
  longint unsigned dropped_before;
  logic [9:0] code;
  logic [9:0] sent_code;
  bit reset_started;

  // Power-up at the minimum length, from whatever state the flops hold
  #(real'($urandom_range(97)) * 0.1ns);
  pulse_reset(1'b1, 1'b1, 40.0);
  checks_armed = 1'b1;
  apb_read(REG_STATUS, rdata, error);
  if (!error) begin
    fail("STATUS read in the first cycle after both resets ended without PSLVERR");
  end
  wait_core_ready();
  $display("initialization took %0d cycles after the core reset", init_edges);
  check_core_reset_values();
  read_capability();
  read_expect(REG_TEMPERATURE, 32'd0, '1, "TEMPERATURE after power-up");

  // Core reset alone in mid-traffic, after three APB writes
  enable_sensor();
  deliver_temperature(10'h1A5, "before the core reset");
  write_ok(REG_WALK_LIMIT, 32'h30, "WALK_LIMIT");
  write_ok(REG_TXN_TIMEOUT, 32'h123, "TXN_TIMEOUT");
  write_ok(REG_WALK_LIMIT, 32'h31, "WALK_LIMIT");
  walk_limit_value = 32'h31;
  establish(SESSION_A);
  establish(SESSION_B);
  settle_sessions();
  for (int i = 0; i < 300; i++) begin
    push_probe(random_probe());
  end
  heartbeat_stream(40);
  wait_core_cycles(60 + $urandom_range(200));
  wait_cycles = 0;
  while (!(n4_tvalid && n4_tready && desc_valid && desc_ready) && wait_cycles < 2000) begin
    @(posedge core_clock);
    wait_cycles++;
  end
  if (!(n4_tvalid && n4_tready && desc_valid && desc_ready)) begin
    fail("no cycle with both streams offering and ready before the core reset");
  end
  // Falls 400 ps before the next edge, while both readys are still 1
  #(0.6ns);
  core_rst_n = 1'b0;
  core_reset_effects();
  n4_flush = 1'b1;
  #(20ns);
  establish(SESSION_A);
  #(20ns);
  core_rst_n = 1'b1;
  apb_read(REG_STATUS, rdata, error);
  if (!error) begin
    fail("STATUS read in the first cycle after the core reset ended without PSLVERR");
  end
  read_expect(REG_TEMPERATURE, temperature_word(10'h1A5), '1, "TEMPERATURE across a core reset");
  wait_core_ready();
  $display("initialization took %0d cycles after the core reset", init_edges);
  if (descriptors_dropped == 0) begin
    fail("the core reset fell on no descriptor in flight");
  end
  read_expect(REG_WALK_LIMIT, 32'(WALK_LIMIT_DEFAULT), '1, "WALK_LIMIT after a core reset");
  read_expect(REG_TXN_TIMEOUT, 32'hFFF, '1, "TXN_TIMEOUT after a core reset");
  read_expect(REG_CONTROL, 32'h0, '1, "CONTROL after a core reset");
  settle_sessions();
  wait_results(20000);
  check_free_counts(SESSIONS - 1, PDR_RECORDS - RULES_A, FAR_SLOTS - 2);
  for (int i = 0; i < 20; i++) begin
    push_probe(random_probe());
  end
  wait_results(5000);

  // APB reset alone in mid-traffic, with a write in flight
  enable_sensor();
  establish(SESSION_B);
  settle_sessions();
  dropped_before = descriptors_dropped;
  for (int i = 0; i < 400; i++) begin
    push_probe(random_probe());
  end
  heartbeat_stream(20);
  wait_core_cycles(40 + $urandom_range(100));
  fork
    apb_access(1'b1, REG_WALK_LIMIT, 32'h22, rdata, error, ok);
    begin
      wait_apb_cycles(1 + $urandom_range(3));
      #(1.7ns);
      pulse_reset(1'b0, 1'b1, 40.0);
    end
  join
  check_after_reset(1, 32'(WALK_LIMIT_DEFAULT), 32'h22, "APB reset in mid-traffic");
  read_expect(REG_TEMPERATURE, 32'd0, '1, "TEMPERATURE after an APB reset");
  wait_results(20000);
  if (descriptors_dropped != dropped_before) begin
    fail("descriptors were dropped across an APB reset alone");
  end
  deliver_temperature(10'h2C3, "after the APB reset");

  // Each cycle of an APB transfer, for each reset
  write_ok(REG_WALK_LIMIT, 32'h40, "WALK_LIMIT");
  transfer_cycles = apb_last_waits + 1;
  $display("an APB write takes %0d pclk cycles", transfer_cycles);
  for (kind = 0; kind < 3; kind++) begin
    for (int offset = 0; offset <= transfer_cycles + 1; offset++) begin
      read_value(REG_WALK_LIMIT, rdata);
      for (int i = 0; i < 10; i++) begin
        push_probe(random_probe());
      end
      fork
        apb_access(1'b1, REG_WALK_LIMIT, 32'h50 + 32'(offset), rdata, error, ok);
        begin
          @(posedge apb_clock);
          repeat (offset) @(posedge apb_clock);
          #(real'($urandom_range(90) + 5) * 0.1ns);
          if (kind != 1) begin
            core_reset_effects();
          end
          pulse_reset(kind != 1, kind != 0, 40.0);
        end
      join
      check_after_reset(kind, 32'h40, 32'h50 + 32'(offset),
                        $sformatf("%s in APB cycle %0d", reset_name(kind), offset));
      write_ok(REG_WALK_LIMIT, 32'h40, "WALK_LIMIT");
      wait_results(5000);
    end
  end

  // Each cycle of a temperature transfer, for each reset
  for (kind = 0; kind < 3; kind++) begin
    for (int offset = 0; offset < 48; offset++) begin
      read_value(REG_TEMPERATURE, temperature_before);
      sent_code = 10'($urandom_range(1023));
      if (sent_code == temperature_before[9:0]) begin
        sent_code = ~sent_code;
      end
      sensor_model_pkg::request_temperature(sent_code);
      wait_cycles = 0;
      while (sensor_model_pkg::temp_queue.size() > 0 && wait_cycles < 100) begin
        @(negedge core_clock);
        wait_cycles++;
      end
      repeat (offset) @(negedge core_clock);
      #(real'($urandom_range(40) + 5) * 0.01ns);
      if (kind != 1) begin
        core_reset_effects();
      end
      pulse_reset(kind != 1, kind != 0, 40.0);
      if (kind != 1) begin
        wait_core_ready();
        enable_sensor();
      end
      read_value(REG_TEMPERATURE, rdata);
      if (rdata != temperature_before && rdata != temperature_word(sent_code) && !(kind != 0 && rdata == 0)) begin
        fail($sformatf("%s in temperature cycle %0d: TEMPERATURE reads %08h, sent %03h, before %08h",
                       reset_name(kind), offset, rdata, sent_code, temperature_before));
      end
      code = sent_code ^ 10'h155;
      deliver_temperature(code, $sformatf("%s in temperature cycle %0d", reset_name(kind), offset));
    end
  end

  // The core half of the temperature handshake leaves the APB reset on the second core edge after
  // presetn rises, so a code sampled on that edge is dropped and one sampled on the next is carried
  for (int sample_edge = 2; sample_edge <= 3; sample_edge++) begin
    enable_sensor();
    sent_code = 10'h2E1 + 10'(sample_edge);
    @(posedge core_clock);
    #(0.137ns);
    presetn = 1'b0;
    repeat (40) @(posedge core_clock);
    #(0.137ns);
    presetn = 1'b1;
    // The model presents a queued code on its next edge, and the core samples it one edge later
    repeat (sample_edge - 2) @(posedge core_clock);
    #(0.2ns);
    sensor_model_pkg::request_temperature(sent_code);
    wait_apb_cycles(12);
    read_value(REG_TEMPERATURE, rdata);
    if (sample_edge == 2 && rdata != 32'd0) begin
      fail($sformatf("code sampled on core edge 2 after presetn rose: TEMPERATURE reads %08h, expected 0", rdata));
    end
    if (sample_edge == 3 && rdata != temperature_word(sent_code)) begin
      fail($sformatf("code sampled on core edge 3 after presetn rose: TEMPERATURE reads %08h, expected %08h", rdata,
                     temperature_word(sent_code)));
    end
    deliver_temperature(sent_code ^ 10'h0FF, $sformatf("after the code on core edge %0d", sample_edge));
  end

  // Random states: traffic of every kind, then a reset of a random kind at a random time
  for (int round = 0; round < 6; round++) begin
    kind = $urandom_range(2);
    if (session_state[SESSION_A] == ABSENT) begin
      establish(SESSION_A);
      settle_sessions();
    end
    for (int i = 0; i < 200; i++) begin
      push_probe(random_probe());
    end
    heartbeat_stream(10);
    if (session_state[SESSION_B] == ABSENT) begin
      establish(SESSION_B);
    end
    reset_started = 1'b0;
    fork
      begin
        while (!reset_started) begin
          apb_access(1'b0, REG_COUNT_BASE + 12'(4 * $urandom_range(COUNTERS - 1)), '0, rdata, error, ok);
        end
      end
      begin
        wait_core_cycles(20 + $urandom_range(400));
        #(real'($urandom_range(99)) * 0.01ns);
        reset_started = 1'b1;
        if (kind != 1) begin
          core_reset_effects();
          n4_flush = 1'b1;
        end
        pulse_reset(kind != 1, kind != 0, 40.0);
      end
    join
    check_after_reset(kind, 32'(WALK_LIMIT_DEFAULT), 32'(WALK_LIMIT_DEFAULT),
                      $sformatf("%s from a random state", reset_name(kind)));
    settle_sessions();
    wait_results(20000);
    deliver_temperature(10'($urandom_range(1023)), $sformatf("%s from a random state", reset_name(kind)));
  end

  // An APB reset in the last cycles of an EVENT read, after the core popped the entry
  event_read_cut(2, 3.0);
  event_read_cut(3, 3.0);
endtask
