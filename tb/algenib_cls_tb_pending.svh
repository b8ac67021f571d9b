// Pending requests (staging reserve, newest sequence number after reset, trailer chain, timeout) and full lists

localparam logic [15:0] ACTION_DROP = 16'h0001;
localparam logic [15:0] ACTION_FORW = 16'h0002;
localparam logic [15:0] ACTION_BUFF = 16'h0004;

// Sessions of these cases have core-side rules on the session's UE address, one QFI a rule
function automatic pdr_spec_t downlink_rule(input int pdr_id, input int precedence, input logic [31:0] ue,
                                           input bit has_qfi, input int qfi, input int far_id);
  pdr_spec_t pdr;
  pdr = '0;
  pdr.pdr_id = 16'(pdr_id);
  pdr.precedence = 32'(precedence);
  pdr.src_if = IF_CORE;
  pdr.has_ue = 1'b1;
  pdr.ue_ipv4 = ue;
  pdr.has_qfi = has_qfi;
  pdr.qfi = 6'(qfi);
  pdr.far_id = 32'(far_id);
  return pdr;
endfunction

function automatic far_spec_t downlink_far(input int far_id, input logic [15:0] action);
  far_spec_t far;
  far.far_id = 32'(far_id);
  far.apply_action = action;
  far.dest_if = IF_ACCESS;
  return far;
endfunction

function automatic logic [127:0] downlink_descriptor(input logic [31:0] ue, input int qfi);
  descriptor_t d;
  d = '0;
  d.src_if = IF_CORE;
  d.qfi_valid = 1'b1;
  d.qfi = 6'(qfi);
  d.tos = 8'h28;
  d.src_ipv4 = SERVER;
  d.dst_ipv4 = ue;
  return d;
endfunction

task automatic expect_downlink_hit(input logic [31:0] ue, input int qfi, input logic [9:0] session, input int pdr_id,
                                   input logic [15:0] action);
  push_expected(downlink_descriptor(ue, qfi), make_result(STATUS_HIT, session, 16'(pdr_id), action, IF_ACCESS));
endtask

task automatic expect_downlink_no_rule(input logic [31:0] ue, input int qfi, input logic [9:0] session);
  push_expected(downlink_descriptor(ue, qfi), make_result(STATUS_NO_RULE, session, 16'd0, 16'd0, 4'd0));
endtask

function automatic void put_accepted_response(ref octets_t message, input logic [7:0] message_type,
                                              input logic [63:0] cp, input logic [63:0] up,
                                              input logic [23:0] sequence_number);
  octets_t body;
  if (message_type == MSG_ESTABLISHMENT_RESPONSE) begin
    put_node_id(body, UP_NODE_IPV4);
  end
  put_ie8(body, IE_CAUSE, CAUSE_ACCEPTED);
  if (message_type == MSG_ESTABLISHMENT_RESPONSE) begin
    put_f_seid(body, up, UP_NODE_IPV4);
  end
  put_message(message, message_type, cp, sequence_number, body);
endfunction

function automatic void put_far_modification(ref octets_t message, input logic [63:0] up,
                                             input logic [23:0] sequence_number, input int far_id,
                                             input logic [15:0] action);
  octets_t body;
  put_update_far(body, 32'(far_id), action);
  put_message(message, MSG_MODIFICATION_REQUEST, up, sequence_number, body);
endfunction

// Session with one rule (core side, UE address, no QFI) on FAR 1
function automatic void put_single_establishment(ref octets_t message, input logic [63:0] cp, input logic [31:0] ue,
                                                 input logic [23:0] sequence_number, input logic [15:0] action);
  octets_t body;
  put_node_id(body, CP_NODE_IPV4);
  put_f_seid(body, cp, CP_NODE_IPV4);
  put_create_pdr(body, downlink_rule(1, 100, ue, 1'b0, 0, 1));
  put_create_far(body, downlink_far(1, action));
  put_message(message, MSG_ESTABLISHMENT_REQUEST, 64'd0, sequence_number, body);
endfunction

task automatic send_request_and_response(input logic [7:0] response_type, input logic [63:0] cp, input logic [63:0] up,
                                         input logic [23:0] sequence_number, ref octets_t request);
  octets_t response;
  push_message(request);
  put_accepted_response(response, response_type, cp, up, sequence_number);
  push_message(response);
endtask

task automatic send_response(input logic [7:0] response_type, input logic [63:0] cp, input logic [63:0] up,
                             input logic [23:0] sequence_number);
  octets_t response;
  put_accepted_response(response, response_type, cp, up, sequence_number);
  push_message(response);
endtask

// Pops every event and prints it
task automatic pop_events(input string context_text, output event_t events[$]);
  logic [31:0] count;
  logic [31:0] rdata;
  event_t entry;
  string names[11] = '{"none", "SDF_FILTER", "TOS_FULL", "TABLE_FULL", "NO_RECORDS", "RETRANSMISSION", "MALFORMED",
                       "TIMEOUT", "INSERT_FAILED", "REFUSED", "UNKNOWN_SESSION"};
  events.delete();
  read_value(REG_EVENT_COUNT, count);
  for (int i = 0; i < int'(count); i++) begin
    read_value(REG_EVENT, rdata);
    entry = rdata;
    $display("%s: event %s, session %0d, detail %04h", context_text, entry.kind <= 10 ? names[entry.kind] : "?",
             entry.session, entry.detail);
    events.push_back(entry);
  end
endtask

// Every event must be the one given, which must come exactly once (kind 0 expects none)
task automatic drain_events(input logic [3:0] kind, input logic [9:0] session, input logic [15:0] detail,
                            input string context_text);
  event_t events[$];
  int matched;
  pop_events(context_text, events);
  matched = 0;
  foreach (events[i]) begin
    if (kind != 0 && events[i].kind == kind && events[i].session == session && events[i].detail == detail &&
        matched == 0) begin
      matched++;
    end else begin
      fail($sformatf("%s: unexpected event %08h", context_text, events[i]));
    end
  end
  if (kind != 0 && matched == 0) begin
    fail($sformatf("%s: no event of kind %0d, session %0d, detail %04h", context_text, kind, session, detail));
  end
endtask

task automatic wait_counter(input int counter, input logic [31:0] expected, input int tries, input string name);
  poll_register(REG_COUNT_BASE + 12'(4 * counter), expected, tries, name);
endtask

// Core reset alone, then a fresh mirror
task automatic restart_core();
  pulse_reset(1'b1, 1'b0, 40.0);
  forget_sessions();
  wait_apb_cycles(4);
  wait_core_ready();
endtask

// Fill: 448 sessions of four rules (1,792 records, the usable figure) and two FARs, FAR 1 FORW
// for rules 1 and 2 and FAR 2 BUFF for rules 3 and 4. SEIDs and UE addresses are spread by an odd
// multiplier, so the hashed tables see no pattern.
localparam int FILL_SESSIONS = (PDR_RECORDS - RESERVE_PDR) / 4;
localparam int BURST_REQUESTS = 32;

function automatic logic [63:0] fill_up_seid(input int i);
  return 64'h5EED_0000_0000_0000 | 64'(24'(i + 1) * 24'hB5297B);
endfunction

function automatic logic [63:0] fill_cp_seid(input int i);
  return 64'h0000_0000_00C0_0000 + 64'(i);
endfunction

function automatic logic [31:0] fill_ue(input int i);
  return {8'h0A, 24'(i + 1) * 24'h9E3779};
endfunction

function automatic void put_fill_establishment(ref octets_t message, input int i, input logic [23:0] sequence_number);
  octets_t body;
  put_node_id(body, CP_NODE_IPV4);
  put_f_seid(body, fill_cp_seid(i), CP_NODE_IPV4);
  for (int k = 1; k <= 4; k++) begin
    put_create_pdr(body, downlink_rule(k, 10 * k, fill_ue(i), 1'b1, k, k <= 2 ? 1 : 2));
  end
  put_create_far(body, downlink_far(1, ACTION_FORW));
  put_create_far(body, downlink_far(2, ACTION_BUFF));
  put_message(message, MSG_ESTABLISHMENT_REQUEST, 64'd0, sequence_number, body);
endfunction

// Burst request j: two rules with a PDI and two FARs, 8 records, or one rule alone, 4 records
function automatic void put_burst_establishment(ref octets_t message, input int j, input int rules,
                                                input logic [23:0] sequence_number);
  octets_t body;
  put_node_id(body, CP_NODE_IPV4);
  put_f_seid(body, 64'h0000_0000_00B0_0000 + 64'(j), CP_NODE_IPV4);
  for (int k = 1; k <= rules; k++) begin
    put_create_pdr(body, downlink_rule(k, 10 * k, 32'h0B00_0000 + 32'(j), 1'b1, k, k));
  end
  if (rules == 2) begin
    put_create_far(body, downlink_far(1, ACTION_FORW));
    put_create_far(body, downlink_far(2, ACTION_BUFF));
  end
  put_message(message, MSG_ESTABLISHMENT_REQUEST, 64'd0, sequence_number, body);
endfunction

// Staging reserve: with the committed sessions at the usable figure, a burst of requests stays unanswered. A
// paging Modification (FAR 2 BUFF to FORW) sent after the burst must still apply, and so must a
// Modification staged before it whose commit copies three records.
task automatic reserve_case();
  octets_t message;
  logic [23:0] sequence_number;
  logic [23:0] paging_sequence;
  logic [23:0] early_sequence;
  logic [31:0] rdata;
  logic [31:0] no_records_before;
  int paging;
  int early;
  pdr_spec_t rule;
  event_t events[$];
  longint unsigned start_cycle;

  restart_core();
  start_cycle = cycle;
  sequence_number = 24'd1;
  for (int i = 0; i < FILL_SESSIONS; i++) begin
    message.delete();
    put_fill_establishment(message, i, sequence_number);
    send_request_and_response(MSG_ESTABLISHMENT_RESPONSE, fill_cp_seid(i), fill_up_seid(i), sequence_number, message);
    sequence_number++;
    if (i % 32 == 31) begin
      wait_n4_sent(200000);
    end
  end
  wait_engine_idle();
  $display("reserve: %0d sessions committed in %0d cycles", FILL_SESSIONS, cycle - start_cycle);
  check_free_counts(SESSIONS - FILL_SESSIONS, PDR_RECORDS - 4 * FILL_SESSIONS, FAR_SLOTS - 2 * FILL_SESSIONS);
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_COMMITTED), 32'(FILL_SESSIONS), '1, "commit counter after the fill");
  drain_events(4'd0, 10'd0, 16'd0, "reserve fill");

  paging = 5;
  early = 7;
  expect_downlink_hit(fill_ue(paging), 3, 10'(paging), 3, ACTION_BUFF);
  expect_downlink_hit(fill_ue(early), 4, 10'(early), 4, ACTION_BUFF);
  expect_downlink_no_rule(fill_ue(early), 7, 10'(early));
  wait_results(4000);

  // Staged first: rule 3 of session 7 loses its QFI, so rules 1 to 3 are copied at commit
  early_sequence = sequence_number;
  sequence_number++;
  message.delete();
  begin
    octets_t body;
    rule = downlink_rule(3, 30, fill_ue(early), 1'b0, 0, 2);
    put_update_pdr(body, rule);
    put_message(message, MSG_MODIFICATION_REQUEST, fill_up_seid(early), early_sequence, body);
  end
  push_message(message);

  // The burst: 31 requests of 8 records and one of 4 take the last 252. Requests of the burst may
  // be dropped (NO_RECORDS), since admission would refuse them at this fill anyway.
  for (int j = 0; j < BURST_REQUESTS; j++) begin
    message.delete();
    put_burst_establishment(message, j, j < BURST_REQUESTS - 1 ? 2 : 1, sequence_number);
    sequence_number++;
    push_message(message);
  end
  wait_n4_sent(200000);
  wait_counter(COUNT_MESSAGES, 32'(2 * FILL_SESSIONS + 1 + BURST_REQUESTS), 200, "message counter after the burst");
  wait_core_cycles(2000);
  read_value(REG_FREE_PDR, rdata);
  $display("reserve: FREE_PDR %0d with the early request and the burst sent", rdata);
  pop_events("reserve burst", events);
  foreach (events[i]) begin
    if (events[i].kind != EVENT_NO_RECORDS || events[i].detail <= 16'(early_sequence) ||
        events[i].detail >= 16'(early_sequence + 24'(BURST_REQUESTS + 1))) begin
      fail($sformatf("reserve burst: unexpected event %08h", events[i]));
    end
  end
  write_ok(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS");
  read_value(REG_COUNT_BASE + 12'(4 * COUNT_NO_RECORDS), no_records_before);

  // Paging request while the burst is pending, then the early response, then the paging response
  paging_sequence = sequence_number;
  sequence_number++;
  message.delete();
  put_far_modification(message, fill_up_seid(paging), paging_sequence, 2, ACTION_FORW);
  push_message(message);
  send_response(MSG_MODIFICATION_RESPONSE, fill_cp_seid(early), 64'd0, early_sequence);
  send_response(MSG_MODIFICATION_RESPONSE, fill_cp_seid(paging), 64'd0, paging_sequence);
  wait_n4_sent(200000);
  wait_counter(COUNT_MESSAGES, 32'(2 * FILL_SESSIONS + 4 + BURST_REQUESTS), 200, "message counter after paging");
  wait_core_cycles(40000);

  read_value(REG_COUNT_BASE + 12'(4 * COUNT_COMMITTED), rdata);
  $display("reserve: %0d commits after the fill, expected 2", rdata - FILL_SESSIONS);
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_COMMITTED), 32'(FILL_SESSIONS + 2), '1, "commit counter after paging");
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_NO_RECORDS), no_records_before, '1, "no-records counter after paging");
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_REFUSED), 32'd0, '1, "refusal counter after paging");
  drain_events(4'd0, 10'd0, 16'd0, "reserve after paging");

  expect_downlink_hit(fill_ue(paging), 3, 10'(paging), 3, ACTION_FORW);
  expect_downlink_hit(fill_ue(paging), 1, 10'(paging), 1, ACTION_FORW);
  expect_downlink_hit(fill_ue(early), 7, 10'(early), 3, ACTION_BUFF);
  expect_downlink_hit(fill_ue(early), 4, 10'(early), 3, ACTION_BUFF);
  expect_downlink_hit(fill_ue(early), 1, 10'(early), 1, ACTION_FORW);
  wait_results(4000);

  // Modifications and Deletions stage below the Establishments' floor, down to the last record.
  // The eight pending Establishments hold 60 records, so 196 are free. A Modification of 194
  // Update FARs takes them all, and a Deletion then finds none for its request.
  read_expect(REG_FREE_PDR, 32'd196, '1, "FREE_PDR after paging");
  message.delete();
  begin
    octets_t body;
    for (int far_id = 1; far_id <= 194; far_id++) begin
      put_update_far(body, 32'(far_id), ACTION_FORW);
    end
    put_message(message, MSG_MODIFICATION_REQUEST, fill_up_seid(paging), sequence_number, body);
  end
  sequence_number++;
  push_message(message);
  message.delete();
  begin
    octets_t body;
    put_message(message, MSG_DELETION_REQUEST, fill_up_seid(early), sequence_number, body);
  end
  push_message(message);
  wait_n4_sent(200000);
  wait_counter(COUNT_MESSAGES, 32'(2 * FILL_SESSIONS + 6 + BURST_REQUESTS), 200, "message counter after the last records");
  wait_core_cycles(2000);
  read_expect(REG_FREE_PDR, 32'd0, '1, "FREE_PDR with the last records staged");
  drain_events(EVENT_NO_RECORDS, 10'd1023, 16'(sequence_number), "deletion without records");

  // A response finds no record for its Created PDR. It is dropped and its transaction stays
  // pending, so the same response again is dropped the same way.
  message.delete();
  begin
    octets_t body;
    octets_t created;
    octets_t ue;
    put_node_id(body, UP_NODE_IPV4);
    put_ie8(body, IE_CAUSE, CAUSE_ACCEPTED);
    put_f_seid(body, 64'h5EED_0000_00B0_0000, UP_NODE_IPV4);
    put_ie16(created, IE_PDR_ID, 16'd1);
    put8(ue, 8'h06);
    put32(ue, 32'h0B00_0000);
    put_ie(created, IE_UE_IP_ADDRESS, ue);
    put_ie(body, IE_CREATED_PDR, created);
    put_message(message, MSG_ESTABLISHMENT_RESPONSE, 64'h0000_0000_00B0_0000, early_sequence + 24'd1, body);
  end
  for (int i = 0; i < 2; i++) begin
    push_message(message);
    wait_n4_sent(20000);
    wait_counter(COUNT_NO_RECORDS, no_records_before + 32'(2 + i), 200, "no-records counter after the response");
    drain_events(EVENT_NO_RECORDS, 10'd1023, 16'(early_sequence + 24'd1), "response without records");
  end
  read_expect(REG_FREE_PDR, 32'd0, '1, "FREE_PDR after the responses");
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_COMMITTED), 32'(FILL_SESSIONS + 2), '1, "commit counter after the responses");
endtask

// Newest sequence number after a core reset: the SMF numbers from 9,000,000. A retransmission of a committed
// Modification must be dropped on arrival, so FAR 1 stays FORW.
localparam logic [23:0] HIGH_SEQUENCE = 24'd9000000;
localparam logic [31:0] UE_HIGH = 32'h0A2E_0001;
localparam logic [63:0] CP_HIGH = 64'h0000_0000_0000_0C01;
localparam logic [63:0] UP_HIGH = 64'h5EED_0000_0002_1000;

task automatic high_sequence_case();
  octets_t message;
  octets_t repeated;

  restart_core();
  message.delete();
  put_single_establishment(message, CP_HIGH, UE_HIGH, HIGH_SEQUENCE, ACTION_FORW);
  send_request_and_response(MSG_ESTABLISHMENT_RESPONSE, CP_HIGH, UP_HIGH, HIGH_SEQUENCE, message);
  wait_engine_idle();

  repeated.delete();
  put_far_modification(repeated, UP_HIGH, HIGH_SEQUENCE + 24'd1, 1, ACTION_DROP);
  push_message(repeated);
  message.delete();
  put_far_modification(message, UP_HIGH, HIGH_SEQUENCE + 24'd2, 1, ACTION_FORW);
  push_message(message);
  send_response(MSG_MODIFICATION_RESPONSE, CP_HIGH, 64'd0, HIGH_SEQUENCE + 24'd1);
  send_response(MSG_MODIFICATION_RESPONSE, CP_HIGH, 64'd0, HIGH_SEQUENCE + 24'd2);
  wait_engine_idle();
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_COMMITTED), 32'd3, '1, "commit counter before the retransmission");
  expect_downlink_hit(UE_HIGH, 9, 10'd0, 1, ACTION_FORW);
  wait_results(2000);

  // The same bytes again, then the UPF's stored response
  push_message(repeated);
  send_response(MSG_MODIFICATION_RESPONSE, CP_HIGH, 64'd0, HIGH_SEQUENCE + 24'd1);
  wait_engine_idle();
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_COMMITTED), 32'd3, '1, "commit counter after the retransmission");
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_RETRANSMISSIONS), 32'd1, '1,
              "retransmission counter after the retransmission");
  drain_events(EVENT_RETRANSMISSION, 10'd0, 16'(HIGH_SEQUENCE + 24'd1), "high sequence retransmission");
  expect_downlink_hit(UE_HIGH, 9, 10'd0, 1, ACTION_FORW);
  wait_results(2000);
endtask

// Trailer chain: the youngest trailer is answered first and its records are reused by a request of
// another length, then the only trailer left is answered. Each commit must apply its own operations.
localparam logic [31:0] UE_CHAIN = 32'h0A2F_0001;
localparam logic [63:0] CP_CHAIN = 64'h0000_0000_0000_0D01;
localparam logic [63:0] UP_CHAIN = 64'h5EED_0000_0003_1000;

task automatic chain_case();
  octets_t message;
  octets_t body;

  restart_core();
  message.delete();
  put_single_establishment(message, CP_CHAIN, UE_CHAIN, 24'd10, ACTION_FORW);
  send_request_and_response(MSG_ESTABLISHMENT_RESPONSE, CP_CHAIN, UP_CHAIN, 24'd10, message);
  wait_engine_idle();
  check_free_counts(SESSIONS - 1, PDR_RECORDS - 1, FAR_SLOTS - 1);

  // Requests 11 and 12, three records each
  message.delete();
  put_far_modification(message, UP_CHAIN, 24'd11, 1, ACTION_DROP);
  push_message(message);
  message.delete();
  put_far_modification(message, UP_CHAIN, 24'd12, 1, ACTION_FORW);
  push_message(message);
  wait_n4_sent(20000);
  wait_counter(COUNT_MESSAGES, 32'd4, 200, "message counter with 11 and 12 pending");
  wait_core_cycles(200);
  read_expect(REG_FREE_PDR, 32'(PDR_RECORDS - 7), '1, "FREE_PDR with 11 and 12 pending");

  // The youngest answered first
  send_response(MSG_MODIFICATION_RESPONSE, CP_CHAIN, 64'd0, 24'd12);
  wait_n4_sent(20000);
  wait_counter(COUNT_COMMITTED, 32'd2, 400, "commit counter after response 12");
  wait_core_cycles(400);
  read_expect(REG_FREE_PDR, 32'(PDR_RECORDS - 4), '1, "FREE_PDR after commit 12");
  expect_downlink_hit(UE_CHAIN, 5, 10'd0, 1, ACTION_FORW);
  wait_results(2000);

  // Request 13 takes the records of 12 and one more: rule 1 moves to precedence 5 and needs QFI 5
  body.delete();
  message.delete();
  put_update_pdr(body, downlink_rule(1, 5, UE_CHAIN, 1'b1, 5, 1));
  put_message(message, MSG_MODIFICATION_REQUEST, UP_CHAIN, 24'd13, body);
  push_message(message);
  wait_n4_sent(20000);
  wait_counter(COUNT_MESSAGES, 32'd6, 200, "message counter with 11 and 13 pending");
  wait_core_cycles(200);
  read_expect(REG_FREE_PDR, 32'(PDR_RECORDS - 8), '1, "FREE_PDR with 11 and 13 pending");
  read_expect(REG_EVENT_COUNT, 32'd0, '1, "EVENT_COUNT with 11 and 13 pending");

  send_response(MSG_MODIFICATION_RESPONSE, CP_CHAIN, 64'd0, 24'd13);
  wait_n4_sent(20000);
  wait_counter(COUNT_COMMITTED, 32'd3, 400, "commit counter after response 13");
  wait_core_cycles(400);
  expect_downlink_hit(UE_CHAIN, 5, 10'd0, 1, ACTION_FORW);
  expect_downlink_no_rule(UE_CHAIN, 6, 10'd0);
  wait_results(2000);

  // The only trailer left, then its response again, which must find an empty chain
  send_response(MSG_MODIFICATION_RESPONSE, CP_CHAIN, 64'd0, 24'd11);
  wait_engine_idle();
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_COMMITTED), 32'd4, '1, "commit counter after response 11");
  expect_downlink_hit(UE_CHAIN, 5, 10'd0, 1, ACTION_DROP);
  expect_downlink_no_rule(UE_CHAIN, 6, 10'd0);
  wait_results(2000);
  check_free_counts(SESSIONS - 1, PDR_RECORDS - 1, FAR_SLOTS - 1);

  send_response(MSG_MODIFICATION_RESPONSE, CP_CHAIN, 64'd0, 24'd11);
  wait_engine_idle();
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_COMMITTED), 32'd4, '1, "commit counter after a repeated response 11");

  // A new request on the emptied chain
  message.delete();
  put_far_modification(message, UP_CHAIN, 24'd14, 1, ACTION_FORW);
  send_request_and_response(MSG_MODIFICATION_RESPONSE, CP_CHAIN, 64'd0, 24'd14, message);
  wait_engine_idle();
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_COMMITTED), 32'd5, '1, "commit counter after request 14");
  expect_downlink_hit(UE_CHAIN, 5, 10'd0, 1, ACTION_FORW);
  wait_results(2000);
  check_free_counts(SESSIONS - 1, PDR_RECORDS - 1, FAR_SLOTS - 1);
  drain_events(4'd0, 10'd0, 16'd0, "chain");
endtask

// Timeout: TXN_TIMEOUT at its largest value. A response a unit before the timeout commits, and
// one after it finds its transaction discarded (TIMEOUT) and is skipped. The largest value, 4,095
// units, takes about 30 s of simulation, so the bench run uses +timeout_units (64 by default).
localparam logic [31:0] UE_LATE = 32'h0A30_0001;
localparam logic [63:0] CP_LATE = 64'h0000_0000_0000_0E01;
localparam logic [63:0] UP_LATE = 64'h5EED_0000_0004_1000;
localparam logic [31:0] UE_EARLY = 32'h0A30_0101;
localparam logic [63:0] CP_EARLY = 64'h0000_0000_0000_0E02;
localparam logic [63:0] UP_EARLY = 64'h5EED_0000_0004_2000;

task automatic timeout_case();
  octets_t message;
  logic [31:0] rdata;
  int units;
  longint unsigned late_end;
  longint unsigned early_end;
  longint unsigned timeout_cycle;

  if (!$value$plusargs("timeout_units=%d", units)) begin
    units = 64;
  end
  restart_core();
  write_read(REG_TXN_TIMEOUT, 32'hFFFF_FFFF, 32'hFFF, "TXN_TIMEOUT at its largest value");
  write_read(REG_TXN_TIMEOUT, 32'(units), 32'(units), "TXN_TIMEOUT");

  message.delete();
  put_single_establishment(message, CP_LATE, UE_LATE, 24'd100, ACTION_FORW);
  send_request_and_response(MSG_ESTABLISHMENT_RESPONSE, CP_LATE, UP_LATE, 24'd100, message);
  wait_engine_idle();

  // Eight units pass first, so a stamp that missed the time of its request would show
  wait_core_cycles(8 * 1024);

  // The late one: FAR 1 to DROP, answered after its timeout
  message.delete();
  put_far_modification(message, UP_LATE, 24'd101, 1, ACTION_DROP);
  push_message(message);
  wait_n4_sent(20000);
  late_end = cycle;

  // The early one: an Establishment answered a unit before its timeout
  message.delete();
  put_single_establishment(message, CP_EARLY, UE_EARLY, 24'd102, ACTION_FORW);
  push_message(message);
  wait_n4_sent(20000);
  early_end = cycle;
  wait_core_cycles((units - 1) * 1024 - 512 - int'(early_end - late_end));
  send_response(MSG_ESTABLISHMENT_RESPONSE, CP_EARLY, UP_EARLY, 24'd102);
  wait_n4_sent(20000);

  do begin
    read_value(REG_EVENT_COUNT, rdata);
  end while (rdata == 0 && cycle < late_end + longint'(units) * 1024 + 4000);
  timeout_cycle = cycle;
  $display("timeout: TXN_TIMEOUT %0d, TIMEOUT seen %0d cycles after the late request, window %0d to %0d", units,
           timeout_cycle - late_end, (units - 1) * 1024, units * 1024 + 1500);
  if (rdata != 1 || timeout_cycle < late_end + longint'(units - 1) * 1024 ||
      timeout_cycle > late_end + longint'(units) * 1024 + 1500) begin
    fail($sformatf("TIMEOUT after %0d cycles with EVENT_COUNT %0d", timeout_cycle - late_end, rdata));
  end
  drain_events(EVENT_TIMEOUT, 10'd1023, 16'd101, "late request");

  if (cycle < late_end + longint'(units) * 1024 + 300) begin
    wait_core_cycles(int'(late_end + longint'(units) * 1024 + 300 - cycle));
  end
  send_response(MSG_MODIFICATION_RESPONSE, CP_LATE, 64'd0, 24'd101);
  wait_engine_idle();
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_COMMITTED), 32'd2, '1, "commit counter after the late response");
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_TIMEOUTS), 32'd1, '1, "timeout counter after the late response");
  read_expect(REG_EVENT_COUNT, 32'd0, '1, "EVENT_COUNT after the late response");
  expect_downlink_hit(UE_LATE, 9, 10'd0, 1, ACTION_FORW);
  expect_downlink_hit(UE_EARLY, 9, 10'd1, 1, ACTION_FORW);
  wait_results(2000);
  check_free_counts(SESSIONS - 2, PDR_RECORDS - 2, FAR_SLOTS - 2);
endtask

// Full lists: access rules with a TEID each, on a FAR that forwards to the core side
localparam int FULL_RULES = 8;
localparam logic [63:0] CP_FULL = 64'h0000_0000_0000_0F01;
localparam logic [63:0] UP_FULL = 64'h5EED_0000_0005_1000;

function automatic logic [31:0] full_teid(input int round, input int pdr_id);
  return 32'h4400_0000 + 32'(round * 256 + pdr_id);
endfunction

function automatic pdr_spec_t uplink_rule(input int pdr_id, input int precedence, input logic [31:0] teid,
                                         input int far_id);
  pdr_spec_t pdr;
  pdr = '0;
  pdr.pdr_id = 16'(pdr_id);
  pdr.precedence = 32'(precedence);
  pdr.src_if = IF_ACCESS;
  pdr.has_teid = 1'b1;
  pdr.teid = teid;
  pdr.far_id = 32'(far_id);
  return pdr;
endfunction

function automatic far_spec_t uplink_far(input int far_id, input logic [15:0] action);
  far_spec_t far;
  far.far_id = 32'(far_id);
  far.apply_action = action;
  far.dest_if = IF_CORE;
  return far;
endfunction

task automatic expect_uplink(input logic [31:0] teid, input logic [63:0] result);
  descriptor_t d;
  d = '0;
  d.src_if = IF_ACCESS;
  d.teid_valid = 1'b1;
  d.teid = teid;
  d.tos = 8'h28;
  d.src_ipv4 = UE_A;
  d.dst_ipv4 = SERVER;
  push_expected(d, result);
endtask

// Eight rules at precedences 100 to 800 on one FAR. A Modification moves the last one, then the
// last two, to the front with an Update PDR of the Precedence alone, so every record is copied.
// Each round ends with a Deletion, after which every record must be free again.
task automatic front_case();
  octets_t message;
  octets_t body;
  logic [23:0] sequence_number;
  logic [63:0] cp;
  logic [63:0] up;

  restart_core();
  sequence_number = 24'd300;
  for (int moved = 1; moved <= 2; moved++) begin
    cp = CP_FULL + 64'(moved);
    up = UP_FULL + 64'(moved);
    body.delete();
    message.delete();
    put_node_id(body, CP_NODE_IPV4);
    put_f_seid(body, cp, CP_NODE_IPV4);
    for (int k = 1; k <= FULL_RULES; k++) begin
      put_create_pdr(body, uplink_rule(k, 100 * k, full_teid(moved, k), 1));
    end
    put_create_far(body, uplink_far(1, ACTION_FORW));
    put_message(message, MSG_ESTABLISHMENT_REQUEST, 64'd0, sequence_number, body);
    send_request_and_response(MSG_ESTABLISHMENT_RESPONSE, cp, up, sequence_number, message);
    sequence_number++;
    wait_engine_idle();
    check_free_counts(SESSIONS - 1, PDR_RECORDS - FULL_RULES, FAR_SLOTS - 1);

    body.delete();
    message.delete();
    for (int k = FULL_RULES - moved + 1; k <= FULL_RULES; k++) begin
      octets_t update;
      put_ie16(update, IE_PDR_ID, 16'(k));
      put_ie32(update, IE_PRECEDENCE, 32'(k - FULL_RULES + moved));
      put_ie(body, IE_UPDATE_PDR, update);
    end
    put_message(message, MSG_MODIFICATION_REQUEST, up, sequence_number, body);
    send_request_and_response(MSG_MODIFICATION_RESPONSE, cp, 64'd0, sequence_number, message);
    sequence_number++;
    wait_engine_idle();
    $display("front: last %0d moved to the front", moved);
    check_free_counts(SESSIONS - 1, PDR_RECORDS - FULL_RULES, FAR_SLOTS - 1);
    for (int k = 1; k <= FULL_RULES; k++) begin
      expect_uplink(full_teid(moved, k), make_result(STATUS_HIT, 10'd0, 16'(k), ACTION_FORW, IF_CORE));
    end
    wait_results(4000);

    body.delete();
    message.delete();
    put_message(message, MSG_DELETION_REQUEST, up, sequence_number, body);
    send_request_and_response(MSG_DELETION_RESPONSE, cp, 64'd0, sequence_number, message);
    sequence_number++;
    wait_engine_idle();
    $display("front: session of round %0d deleted", moved);
    check_free_counts(SESSIONS, PDR_RECORDS, FAR_SLOTS);
  end
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_COMMITTED), 32'd6, '1, "commit counter after the moves to the front");
  drain_events(4'd0, 10'd0, 16'd0, "front");
endtask

// Swaps at the limit: eight rules, rule k on FAR k, and eight FARs. Create PDR 9 comes before
// Remove PDR 8, then Create FAR 9 before Remove FAR 8. Both messages end at eight and must apply,
// and a third that ends at nine PDRs must be refused.
// Rule 9 takes FAR 8, the only one that buffers, so it must lose that FAR in the second swap.
// FAR 8 then takes a slot as an absent FAR without being one of the eight, and creating it
// again would make nine. Last, every rule moves to a FAR ID of its own that the session lacks,
// so the session holds eight FARs and names eight absent ones.
task automatic swap_case();
  octets_t message;
  octets_t body;
  logic [23:0] sequence_number;
  logic [63:0] cp;
  logic [63:0] up;

  restart_core();
  sequence_number = 24'd400;
  cp = CP_FULL + 64'd16;
  up = UP_FULL + 64'd16;
  body.delete();
  message.delete();
  put_node_id(body, CP_NODE_IPV4);
  put_f_seid(body, cp, CP_NODE_IPV4);
  for (int k = 1; k <= FULL_RULES; k++) begin
    put_create_pdr(body, uplink_rule(k, 100 * k, full_teid(3, k), k));
    put_create_far(body, uplink_far(k, k == FULL_RULES ? ACTION_BUFF : ACTION_FORW));
  end
  put_message(message, MSG_ESTABLISHMENT_REQUEST, 64'd0, sequence_number, body);
  send_request_and_response(MSG_ESTABLISHMENT_RESPONSE, cp, up, sequence_number, message);
  sequence_number++;
  wait_engine_idle();
  check_free_counts(SESSIONS - 1, PDR_RECORDS - FULL_RULES, FAR_SLOTS - FULL_RULES);

  body.delete();
  message.delete();
  put_create_pdr(body, uplink_rule(9, 900, full_teid(3, 9), 8));
  put_remove_pdr(body, 16'd8);
  put_message(message, MSG_MODIFICATION_REQUEST, up, sequence_number, body);
  send_request_and_response(MSG_MODIFICATION_RESPONSE, cp, 64'd0, sequence_number, message);
  sequence_number++;
  wait_engine_idle();
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_REFUSED), 32'd0, '1, "refusal counter after the PDR swap");
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_COMMITTED), 32'd2, '1, "commit counter after the PDR swap");
  drain_events(4'd0, 10'd0, 16'd0, "PDR swap");
  check_free_counts(SESSIONS - 1, PDR_RECORDS - FULL_RULES, FAR_SLOTS - FULL_RULES);
  expect_uplink(full_teid(3, 9), make_result(STATUS_HIT, 10'd0, 16'd9, ACTION_BUFF, IF_CORE));
  expect_uplink(full_teid(3, 8), make_result(STATUS_NO_SESSION, 10'd0, 16'd0, 16'd0, 4'd0));
  expect_uplink(full_teid(3, 7), make_result(STATUS_HIT, 10'd0, 16'd7, ACTION_FORW, IF_CORE));
  wait_results(4000);

  body.delete();
  message.delete();
  put_create_far(body, uplink_far(9, ACTION_FORW));
  put_remove_far(body, 32'd8);
  put_message(message, MSG_MODIFICATION_REQUEST, up, sequence_number, body);
  send_request_and_response(MSG_MODIFICATION_RESPONSE, cp, 64'd0, sequence_number, message);
  sequence_number++;
  wait_engine_idle();
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_REFUSED), 32'd0, '1, "refusal counter after the FAR swap");
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_COMMITTED), 32'd3, '1, "commit counter after the FAR swap");
  drain_events(4'd0, 10'd0, 16'd0, "FAR swap");
  check_free_counts(SESSIONS - 1, PDR_RECORDS - FULL_RULES, FAR_SLOTS - FULL_RULES - 1);
  expect_uplink(full_teid(3, 9), make_result(STATUS_HIT, 10'd0, 16'd9, 16'd0, 4'd0) | HOST_CHECK);
  expect_uplink(full_teid(3, 1), make_result(STATUS_HIT, 10'd0, 16'd1, ACTION_FORW, IF_CORE));
  wait_results(4000);

  // Two Creates and one Remove end at nine PDRs on eight TEIDs, so the message is refused whole
  body.delete();
  message.delete();
  put_create_pdr(body, uplink_rule(10, 50, full_teid(3, 1), 1));
  put_create_pdr(body, uplink_rule(11, 60, full_teid(3, 1), 1));
  put_remove_pdr(body, 16'd1);
  put_message(message, MSG_MODIFICATION_REQUEST, up, sequence_number, body);
  send_request_and_response(MSG_MODIFICATION_RESPONSE, cp, 64'd0, sequence_number, message);
  wait_engine_idle();
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_REFUSED), 32'd1, '1, "refusal counter after nine PDRs");
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_COMMITTED), 32'd3, '1, "commit counter after nine PDRs");
  drain_events(EVENT_REFUSED, 10'd0, 16'(sequence_number), "nine PDRs");
  sequence_number++;
  check_free_counts(SESSIONS - 1, PDR_RECORDS - FULL_RULES, FAR_SLOTS - FULL_RULES - 1);
  expect_uplink(full_teid(3, 1), make_result(STATUS_HIT, 10'd0, 16'd1, ACTION_FORW, IF_CORE));
  wait_results(4000);

  // Create FAR 8 alone would make nine FARs
  body.delete();
  message.delete();
  put_create_far(body, uplink_far(8, ACTION_FORW));
  put_message(message, MSG_MODIFICATION_REQUEST, up, sequence_number, body);
  send_request_and_response(MSG_MODIFICATION_RESPONSE, cp, 64'd0, sequence_number, message);
  wait_engine_idle();
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_REFUSED), 32'd2, '1, "refusal counter after a ninth FAR");
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_COMMITTED), 32'd3, '1, "commit counter after a ninth FAR");
  drain_events(EVENT_REFUSED, 10'd0, 16'(sequence_number), "ninth FAR");
  sequence_number++;
  check_free_counts(SESSIONS - 1, PDR_RECORDS - FULL_RULES, FAR_SLOTS - FULL_RULES - 1);
  expect_uplink(full_teid(3, 9), make_result(STATUS_HIT, 10'd0, 16'd9, 16'd0, 4'd0) | HOST_CHECK);
  wait_results(4000);

  // Rules 1 to 7 and 9 move to FAR IDs 11 to 18
  body.delete();
  message.delete();
  for (int k = 1; k <= 9; k++) begin
    if (k != 8) begin
      octets_t update;
      put_ie16(update, IE_PDR_ID, 16'(k));
      put_ie32(update, IE_FAR_ID, 32'(10 + (k < 8 ? k : 8)));
      put_ie(body, IE_UPDATE_PDR, update);
    end
  end
  put_message(message, MSG_MODIFICATION_REQUEST, up, sequence_number, body);
  send_request_and_response(MSG_MODIFICATION_RESPONSE, cp, 64'd0, sequence_number, message);
  sequence_number++;
  wait_engine_idle();
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_REFUSED), 32'd2, '1, "refusal counter after eight absent FARs");
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_COMMITTED), 32'd4, '1, "commit counter after eight absent FARs");
  drain_events(4'd0, 10'd0, 16'd0, "eight absent FARs");
  check_free_counts(SESSIONS - 1, PDR_RECORDS - FULL_RULES, FAR_SLOTS - 2 * FULL_RULES);
  for (int k = 1; k <= 9; k++) begin
    if (k != 8) begin
      expect_uplink(full_teid(3, k), make_result(STATUS_HIT, 10'd0, 16'(k), 16'd0, 4'd0) | HOST_CHECK);
    end
  end
  wait_results(4000);

  body.delete();
  message.delete();
  put_message(message, MSG_DELETION_REQUEST, up, sequence_number, body);
  send_request_and_response(MSG_DELETION_RESPONSE, cp, 64'd0, sequence_number, message);
  wait_engine_idle();
  check_free_counts(SESSIONS, PDR_RECORDS, FAR_SLOTS);
endtask

// Each case starts from a core reset, so one that fails leaves the next unaffected
// FAR updates: a FAR changed alone is written in place, and one changed together with a rule
// moves to a fresh row, which the rules that use it must follow even when the message leaves them
// alone. Either way the session holds the same number of FAR slots afterwards.
task automatic far_update_case();
  octets_t message;
  octets_t body;
  octets_t update;
  logic [23:0] sequence_number;
  logic [63:0] cp;
  logic [63:0] up;

  restart_core();
  sequence_number = 24'd500;
  cp = CP_FULL + 64'd32;
  up = UP_FULL + 64'd32;
  body.delete();
  message.delete();
  put_node_id(body, CP_NODE_IPV4);
  put_f_seid(body, cp, CP_NODE_IPV4);
  for (int k = 1; k <= 2; k++) begin
    put_create_pdr(body, uplink_rule(k, 100 * k, full_teid(5, k), k));
    put_create_far(body, uplink_far(k, ACTION_FORW));
  end
  put_message(message, MSG_ESTABLISHMENT_REQUEST, 64'd0, sequence_number, body);
  send_request_and_response(MSG_ESTABLISHMENT_RESPONSE, cp, up, sequence_number, message);
  sequence_number++;
  wait_engine_idle();
  check_free_counts(SESSIONS - 1, PDR_RECORDS - 2, FAR_SLOTS - 2);

  message.delete();
  put_far_modification(message, up, sequence_number, 1, ACTION_BUFF);
  send_request_and_response(MSG_MODIFICATION_RESPONSE, cp, 64'd0, sequence_number, message);
  sequence_number++;
  wait_engine_idle();
  $display("FAR update: FAR 1 alone");
  check_free_counts(SESSIONS - 1, PDR_RECORDS - 2, FAR_SLOTS - 2);
  expect_uplink(full_teid(5, 1), make_result(STATUS_HIT, 10'd0, 16'd1, ACTION_BUFF, IF_CORE));
  expect_uplink(full_teid(5, 2), make_result(STATUS_HIT, 10'd0, 16'd2, ACTION_FORW, IF_CORE));
  wait_results(4000);

  body.delete();
  message.delete();
  update.delete();
  put_update_far(body, 32'd2, ACTION_DROP);
  put_ie16(update, IE_PDR_ID, 16'd1);
  put_ie32(update, IE_PRECEDENCE, 32'd300);
  put_ie(body, IE_UPDATE_PDR, update);
  put_message(message, MSG_MODIFICATION_REQUEST, up, sequence_number, body);
  send_request_and_response(MSG_MODIFICATION_RESPONSE, cp, 64'd0, sequence_number, message);
  sequence_number++;
  wait_engine_idle();
  $display("FAR update: FAR 2 with another rule");
  check_free_counts(SESSIONS - 1, PDR_RECORDS - 2, FAR_SLOTS - 2);
  expect_uplink(full_teid(5, 1), make_result(STATUS_HIT, 10'd0, 16'd1, ACTION_BUFF, IF_CORE));
  expect_uplink(full_teid(5, 2), make_result(STATUS_HIT, 10'd0, 16'd2, ACTION_DROP, IF_CORE));
  wait_results(4000);

  body.delete();
  message.delete();
  put_message(message, MSG_DELETION_REQUEST, up, sequence_number, body);
  send_request_and_response(MSG_DELETION_RESPONSE, cp, 64'd0, sequence_number, message);
  wait_engine_idle();
  check_free_counts(SESSIONS, PDR_RECORDS, FAR_SLOTS);
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_COMMITTED), 32'd4, '1, "commit counter after the FAR updates");
  drain_events(4'd0, 10'd0, 16'd0, "FAR update");
endtask

// Every rule removed: the session keeps its FAR and index but no record, and its UE key goes.
// A rule created afterwards must be the session's only one, so a descriptor that it doesn't
// match answers NO_RULE.
localparam logic [31:0] UE_EMPTIED = 32'h0A31_0001;
localparam logic [63:0] CP_EMPTIED = 64'h0000_0000_0000_1001;
localparam logic [63:0] UP_EMPTIED = 64'h5EED_0000_0006_1000;

task automatic emptied_case();
  octets_t message;
  octets_t body;

  restart_core();
  message.delete();
  put_single_establishment(message, CP_EMPTIED, UE_EMPTIED, 24'd600, ACTION_FORW);
  send_request_and_response(MSG_ESTABLISHMENT_RESPONSE, CP_EMPTIED, UP_EMPTIED, 24'd600, message);
  wait_engine_idle();
  check_free_counts(SESSIONS - 1, PDR_RECORDS - 1, FAR_SLOTS - 1);

  body.delete();
  message.delete();
  put_remove_pdr(body, 16'd1);
  put_message(message, MSG_MODIFICATION_REQUEST, UP_EMPTIED, 24'd601, body);
  send_request_and_response(MSG_MODIFICATION_RESPONSE, CP_EMPTIED, 64'd0, 24'd601, message);
  wait_engine_idle();
  $display("emptied: the only rule removed");
  check_free_counts(SESSIONS - 1, PDR_RECORDS, FAR_SLOTS - 1);
  push_expected(downlink_descriptor(UE_EMPTIED, 5), make_result(STATUS_NO_SESSION, 10'd0, 16'd0, 16'd0, 4'd0));
  wait_results(2000);

  body.delete();
  message.delete();
  put_create_pdr(body, downlink_rule(2, 200, UE_EMPTIED, 1'b1, 5, 1));
  put_message(message, MSG_MODIFICATION_REQUEST, UP_EMPTIED, 24'd602, body);
  send_request_and_response(MSG_MODIFICATION_RESPONSE, CP_EMPTIED, 64'd0, 24'd602, message);
  wait_engine_idle();
  $display("emptied: a new rule on the empty list");
  check_free_counts(SESSIONS - 1, PDR_RECORDS - 1, FAR_SLOTS - 1);
  expect_downlink_hit(UE_EMPTIED, 5, 10'd0, 2, ACTION_FORW);
  expect_downlink_no_rule(UE_EMPTIED, 6, 10'd0);
  wait_results(2000);

  body.delete();
  message.delete();
  put_message(message, MSG_DELETION_REQUEST, UP_EMPTIED, 24'd603, body);
  send_request_and_response(MSG_DELETION_RESPONSE, CP_EMPTIED, 64'd0, 24'd603, message);
  wait_engine_idle();
  check_free_counts(SESSIONS, PDR_RECORDS, FAR_SLOTS);
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_COMMITTED), 32'd4, '1, "commit counter after the emptied list");
  drain_events(4'd0, 10'd0, 16'd0, "emptied");
endtask

task automatic run_pending();
  string only;
  #(1.3ns);
  pulse_reset(1'b1, 1'b1, 40.0);
  checks_armed = 1'b1;
  wait_apb_cycles(4);
  wait_core_ready();
  if (!$value$plusargs("case=%s", only)) begin
    only = "all";
  end
  if (only == "all" || only == "chain") begin
    chain_case();
  end
  if (only == "all" || only == "high") begin
    high_sequence_case();
  end
  if (only == "all" || only == "timeout") begin
    timeout_case();
  end
  if (only == "all" || only == "reserve") begin
    reserve_case();
  end
  if (only == "all" || only == "address") begin
    address_case();
  end
  if (only == "all" || only == "host_check") begin
    host_check_case();
  end
  if (only == "all" || only == "front") begin
    front_case();
  end
  if (only == "all" || only == "swap") begin
    swap_case();
  end
  if (only == "all" || only == "far_update") begin
    far_update_case();
  end
  if (only == "all" || only == "emptied") begin
    emptied_case();
  end
endtask
