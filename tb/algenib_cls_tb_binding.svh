// UE address of a session across a message, host-check of owed values and FAR binding by ID

localparam logic [3:0] SOURCE_SGI_LAN = 4'd2;
localparam int IE_REMOVE_FAR = 16;

// UE IP Address with its IPv4 address, or CHV4 alone
function automatic void put_ue_address(ref octets_t q, input logic [3:0] src_if, input bit choose,
                                       input logic [31:0] ue);
  octets_t value;
  if (choose) begin
    put8(value, 8'h10);
  end else begin
    put8(value, src_if == IF_ACCESS ? 8'h02 : 8'h06);
    put32(value, ue);
  end
  put_ie(q, IE_UE_IP_ADDRESS, value);
endfunction

// F-TEID with CHOOSE, so the UPF picks the TEID
function automatic void put_choose_teid(ref octets_t q);
  octets_t value;
  put8(value, 8'h05);
  put_ie(q, IE_F_TEID, value);
endfunction

function automatic void put_binding_pdi(ref octets_t q, input logic [3:0] src_if, input bit choose_teid,
                                        input bit has_ue, input bit choose_ue, input logic [31:0] ue,
                                        input bit has_qfi, input int qfi);
  octets_t pdi;
  put_ie8(pdi, IE_SOURCE_INTERFACE, {4'd0, src_if});
  if (choose_teid) begin
    put_choose_teid(pdi);
  end
  if (has_ue) begin
    put_ue_address(pdi, src_if, choose_ue, ue);
  end
  if (has_qfi) begin
    put_ie8(pdi, IE_QFI, {2'd0, 6'(qfi)});
  end
  put_ie(q, IE_PDI, pdi);
endfunction

function automatic void put_binding_pdr(ref octets_t q, input int pdr_id, input int precedence,
                                        input logic [3:0] src_if, input bit choose_teid, input bit has_ue,
                                        input bit choose_ue, input logic [31:0] ue, input bit has_qfi,
                                        input int qfi, input int far_id);
  octets_t body;
  put_ie16(body, IE_PDR_ID, 16'(pdr_id));
  put_ie32(body, IE_PRECEDENCE, 32'(precedence));
  put_binding_pdi(body, src_if, choose_teid, has_ue, choose_ue, ue, has_qfi, qfi);
  put_ie32(body, IE_FAR_ID, 32'(far_id));
  put_ie(q, IE_CREATE_PDR, body);
endfunction

// Core-side rule on a UE address, with an optional QFI
function automatic void put_core_pdr(ref octets_t q, input int pdr_id, input int precedence, input logic [31:0] ue,
                                     input bit has_qfi, input int qfi, input int far_id);
  put_binding_pdr(q, pdr_id, precedence, IF_CORE, 1'b0, 1'b1, 1'b0, ue, has_qfi, qfi, far_id);
endfunction

function automatic void put_binding_far(ref octets_t q, input int far_id, input logic [15:0] action,
                                        input logic [3:0] dest_if);
  far_spec_t far;
  far.far_id = 32'(far_id);
  far.apply_action = action;
  far.dest_if = dest_if;
  put_create_far(q, far);
endfunction

function automatic void put_remove_far(ref octets_t q, input int far_id);
  octets_t body;
  put_ie32(body, IE_FAR_ID, 32'(far_id));
  put_ie(q, IE_REMOVE_FAR, body);
endfunction

function automatic void put_binding_establishment(ref octets_t message, input logic [63:0] cp,
                                                  input logic [23:0] sequence_number, ref octets_t groups);
  octets_t body;
  put_node_id(body, CP_NODE_IPV4);
  put_f_seid(body, cp, CP_NODE_IPV4);
  foreach (groups[i]) begin
    body.push_back(groups[i]);
  end
  put_message(message, MSG_ESTABLISHMENT_REQUEST, 64'd0, sequence_number, body);
endfunction

// Response with Created PDR groups given by the caller
function automatic void put_created_response(ref octets_t message, input logic [7:0] message_type,
                                             input logic [63:0] cp, input logic [63:0] up,
                                             input logic [23:0] sequence_number, ref octets_t created);
  octets_t body;
  if (message_type == MSG_ESTABLISHMENT_RESPONSE) begin
    put_node_id(body, UP_NODE_IPV4);
  end
  put_ie8(body, IE_CAUSE, CAUSE_ACCEPTED);
  if (message_type == MSG_ESTABLISHMENT_RESPONSE) begin
    put_f_seid(body, up, UP_NODE_IPV4);
  end
  foreach (created[i]) begin
    body.push_back(created[i]);
  end
  put_message(message, message_type, cp, sequence_number, body);
endfunction

function automatic logic [127:0] binding_descriptor(input logic [3:0] src_if, input logic [31:0] source,
                                                    input logic [31:0] destination, input bit qfi_valid,
                                                    input int qfi);
  descriptor_t d;
  d = '0;
  d.src_if = src_if;
  d.qfi_valid = qfi_valid;
  d.qfi = 6'(qfi);
  d.tos = 8'h28;
  d.src_ipv4 = source;
  d.dst_ipv4 = destination;
  return d;
endfunction

function automatic logic [63:0] hit_result(input logic [9:0] session, input int pdr_id, input logic [15:0] action,
                                           input logic [3:0] dest_if, input bit host_check);
  return make_result(STATUS_HIT, session, 16'(pdr_id), action, dest_if) | (host_check ? HOST_CHECK : 64'd0);
endfunction

// A session moves from UE address K to J within one Modification, by an Update PDR whose PDI has J
// (no Precedence) or by a Remove PDR of K's only rule with a Create PDR on J. A CHV4 answered with
// another address while an unchanged rule keeps the old one leaves the session on the old one, and
// the CHV4 rule is not compared on it (host check).
localparam logic [31:0] UE_MOVE_K = 32'h0A10_0011;
localparam logic [31:0] UE_MOVE_J = 32'h0A10_0012;
localparam logic [31:0] UE_SWAP_K = 32'h0A10_0111;
localparam logic [31:0] UE_SWAP_J = 32'h0A10_0112;
localparam logic [31:0] UE_KEEP = 32'h0A20_0011;
localparam logic [31:0] UE_OFFER = 32'h0A20_0012;

function automatic logic [63:0] binding_cp(input int i);
  return 64'h0000_0000_00A0_0000 + 64'(i);
endfunction

function automatic logic [63:0] binding_up(input int i);
  return 64'h5EED_0000_00A0_0000 + 64'(i);
endfunction

task automatic address_case();
  octets_t message;
  octets_t groups;
  octets_t created;
  octets_t body;
  octets_t value;

  restart_core();

  // Sessions 0, 1 and 2, one core rule each
  groups.delete();
  put_core_pdr(groups, 1, 10, UE_MOVE_K, 1'b0, 0, 1);
  put_binding_far(groups, 1, ACTION_FORW, IF_ACCESS);
  message.delete();
  put_binding_establishment(message, binding_cp(0), 24'd1, groups);
  send_request_and_response(MSG_ESTABLISHMENT_RESPONSE, binding_cp(0), binding_up(0), 24'd1, message);
  groups.delete();
  put_core_pdr(groups, 1, 10, UE_SWAP_K, 1'b0, 0, 1);
  put_binding_far(groups, 1, ACTION_FORW, IF_ACCESS);
  message.delete();
  put_binding_establishment(message, binding_cp(1), 24'd2, groups);
  send_request_and_response(MSG_ESTABLISHMENT_RESPONSE, binding_cp(1), binding_up(1), 24'd2, message);
  groups.delete();
  put_core_pdr(groups, 1, 10, UE_KEEP, 1'b0, 0, 1);
  put_binding_far(groups, 1, ACTION_FORW, IF_ACCESS);
  message.delete();
  put_binding_establishment(message, binding_cp(2), 24'd3, groups);
  send_request_and_response(MSG_ESTABLISHMENT_RESPONSE, binding_cp(2), binding_up(2), 24'd3, message);
  wait_engine_idle();

  // Update PDR 1 with a PDI on J and no Precedence
  body.delete();
  put_ie16(body, IE_PDR_ID, 16'd1);
  put_binding_pdi(body, IF_CORE, 1'b0, 1'b1, 1'b0, UE_MOVE_J, 1'b0, 0);
  groups.delete();
  put_ie(groups, IE_UPDATE_PDR, body);
  message.delete();
  put_message(message, MSG_MODIFICATION_REQUEST, binding_up(0), 24'd4, groups);
  send_request_and_response(MSG_MODIFICATION_RESPONSE, binding_cp(0), 64'd0, 24'd4, message);

  // Remove PDR 1 on K, create PDR 2 on J
  groups.delete();
  put_remove_pdr(groups, 16'd1);
  put_core_pdr(groups, 2, 10, UE_SWAP_J, 1'b0, 0, 1);
  message.delete();
  put_message(message, MSG_MODIFICATION_REQUEST, binding_up(1), 24'd5, groups);
  send_request_and_response(MSG_MODIFICATION_RESPONSE, binding_cp(1), 64'd0, 24'd5, message);

  // Create PDR 2 (SGi-LAN, CHV4), answered with another address
  groups.delete();
  put_binding_pdr(groups, 2, 20, SOURCE_SGI_LAN, 1'b0, 1'b1, 1'b1, 32'd0, 1'b0, 0, 1);
  message.delete();
  put_message(message, MSG_MODIFICATION_REQUEST, binding_up(2), 24'd6, groups);
  push_message(message);
  body.delete();
  put_ie16(body, IE_PDR_ID, 16'd2);
  value.delete();
  put8(value, 8'h06);
  put32(value, UE_OFFER);
  put_ie(body, IE_UE_IP_ADDRESS, value);
  created.delete();
  put_ie(created, IE_CREATED_PDR, body);
  message.delete();
  put_created_response(message, MSG_MODIFICATION_RESPONSE, binding_cp(2), 64'd0, 24'd6, created);
  push_message(message);
  wait_engine_idle();
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_COMMITTED), 32'd6, '1, "address: commit counter");

  push_expected(binding_descriptor(IF_CORE, SERVER, UE_MOVE_J, 1'b0, 0), hit_result(10'd0, 1, ACTION_FORW, IF_ACCESS, 1'b0));
  push_expected(binding_descriptor(IF_CORE, SERVER, UE_MOVE_K, 1'b0, 0), make_result(STATUS_NO_SESSION, 10'd0, 16'd0, 16'd0, 4'd0));
  push_expected(binding_descriptor(IF_CORE, SERVER, UE_SWAP_J, 1'b0, 0), hit_result(10'd1, 2, ACTION_FORW, IF_ACCESS, 1'b0));
  push_expected(binding_descriptor(IF_CORE, SERVER, UE_SWAP_K, 1'b0, 0), make_result(STATUS_NO_SESSION, 10'd0, 16'd0, 16'd0, 4'd0));
  push_expected(binding_descriptor(IF_CORE, SERVER, UE_KEEP, 1'b0, 0), hit_result(10'd2, 1, ACTION_FORW, IF_ACCESS, 1'b0));
  push_expected(binding_descriptor(IF_CORE, SERVER, UE_OFFER, 1'b0, 0), make_result(STATUS_NO_SESSION, 10'd0, 16'd0, 16'd0, 4'd0));
  push_expected(binding_descriptor(SOURCE_SGI_LAN, SERVER, UE_KEEP, 1'b0, 0), hit_result(10'd2, 2, ACTION_FORW, IF_ACCESS, 1'b1));
  wait_results(4000);
  drain_events(4'd0, 10'd0, 16'd0, "address");
endtask

// Host check and the FAR of a rule. A CHOOSE F-TEID or CHV4 left without a value in the response,
// a rule moved from a missing FAR to a held one, and a missing FAR created later (alone, with rule
// operations, and again after its removal). Every session is deleted at the end, and all rows must
// be back on the free chains.
localparam logic [31:0] UE_OWED = 32'h0A0B_0001;
localparam logic [31:0] UE_MOVED = 32'h0A0B_0101;
localparam logic [31:0] UE_LATE_FAR = 32'h0A0B_0201;
localparam logic [31:0] UE_LATE_MIXED = 32'h0A0B_0301;
localparam logic [15:0] ACTION_LATE = 16'h0022;
localparam logic [3:0] DEST_LATE = 4'd5;

task automatic host_check_case();
  octets_t message;
  octets_t groups;
  octets_t created;
  octets_t body;

  restart_core();

  // Session 0: core rule 1, access rule 2 with CHOOSE F-TEID, SGi-LAN rule 3 with CHV4. The
  // response has a Created PDR for rule 2 with its PDR ID alone, and none for rule 3.
  groups.delete();
  put_core_pdr(groups, 1, 10, UE_OWED, 1'b0, 0, 1);
  put_binding_pdr(groups, 2, 20, IF_ACCESS, 1'b1, 1'b1, 1'b0, UE_OWED, 1'b0, 0, 1);
  put_binding_pdr(groups, 3, 30, SOURCE_SGI_LAN, 1'b0, 1'b1, 1'b1, 32'd0, 1'b0, 0, 1);
  put_binding_far(groups, 1, ACTION_FORW, IF_ACCESS);
  message.delete();
  put_binding_establishment(message, binding_cp(10), 24'd1, groups);
  push_message(message);
  body.delete();
  put_ie16(body, IE_PDR_ID, 16'd2);
  created.delete();
  put_ie(created, IE_CREATED_PDR, body);
  message.delete();
  put_created_response(message, MSG_ESTABLISHMENT_RESPONSE, binding_cp(10), binding_up(10), 24'd1, created);
  push_message(message);

  // Session 1: rule 1 names FAR 9, which the session lacks
  groups.delete();
  put_core_pdr(groups, 1, 10, UE_MOVED, 1'b0, 0, 9);
  put_binding_far(groups, 1, ACTION_FORW, IF_ACCESS);
  message.delete();
  put_binding_establishment(message, binding_cp(11), 24'd2, groups);
  send_request_and_response(MSG_ESTABLISHMENT_RESPONSE, binding_cp(11), binding_up(11), 24'd2, message);

  // Session 2: rule 2 names FAR 9, not created
  groups.delete();
  put_core_pdr(groups, 2, 10, UE_LATE_FAR, 1'b0, 0, 9);
  put_binding_far(groups, 1, ACTION_FORW, IF_ACCESS);
  message.delete();
  put_binding_establishment(message, binding_cp(12), 24'd3, groups);
  send_request_and_response(MSG_ESTABLISHMENT_RESPONSE, binding_cp(12), binding_up(12), 24'd3, message);

  // Session 3: rule 2 (QFI 2) names FAR 9, not created, rule 1 falls back to FAR 1
  groups.delete();
  put_core_pdr(groups, 2, 10, UE_LATE_MIXED, 1'b1, 2, 9);
  put_core_pdr(groups, 1, 20, UE_LATE_MIXED, 1'b0, 0, 1);
  put_binding_far(groups, 1, ACTION_FORW, IF_ACCESS);
  message.delete();
  put_binding_establishment(message, binding_cp(13), 24'd4, groups);
  send_request_and_response(MSG_ESTABLISHMENT_RESPONSE, binding_cp(13), binding_up(13), 24'd4, message);
  wait_engine_idle();

  push_expected(binding_descriptor(IF_CORE, SERVER, UE_OWED, 1'b0, 0), hit_result(10'd0, 1, ACTION_FORW, IF_ACCESS, 1'b0));
  push_expected(binding_descriptor(IF_ACCESS, UE_OWED, UE_OWED, 1'b0, 0), hit_result(10'd0, 2, ACTION_FORW, IF_ACCESS, 1'b1));
  push_expected(binding_descriptor(SOURCE_SGI_LAN, SERVER, UE_OWED, 1'b0, 0), hit_result(10'd0, 3, ACTION_FORW, IF_ACCESS, 1'b1));
  push_expected(binding_descriptor(IF_CORE, SERVER, UE_MOVED, 1'b0, 0), hit_result(10'd1, 1, 16'd0, 4'd0, 1'b1));
  push_expected(binding_descriptor(IF_CORE, SERVER, UE_LATE_FAR, 1'b0, 0), hit_result(10'd2, 2, 16'd0, 4'd0, 1'b1));
  push_expected(binding_descriptor(IF_CORE, SERVER, UE_LATE_MIXED, 1'b1, 2), hit_result(10'd3, 2, 16'd0, 4'd0, 1'b1));
  wait_results(4000);

  // Session 1: Update PDR 1 with FAR ID 1 alone
  body.delete();
  put_ie16(body, IE_PDR_ID, 16'd1);
  put_ie32(body, IE_FAR_ID, 32'd1);
  groups.delete();
  put_ie(groups, IE_UPDATE_PDR, body);
  message.delete();
  put_message(message, MSG_MODIFICATION_REQUEST, binding_up(11), 24'd5, groups);
  send_request_and_response(MSG_MODIFICATION_RESPONSE, binding_cp(11), 64'd0, 24'd5, message);

  // Session 2: Create FAR 9 alone
  groups.delete();
  put_binding_far(groups, 9, ACTION_LATE, DEST_LATE);
  message.delete();
  put_message(message, MSG_MODIFICATION_REQUEST, binding_up(12), 24'd6, groups);
  send_request_and_response(MSG_MODIFICATION_RESPONSE, binding_cp(12), 64'd0, 24'd6, message);

  // Session 3: Create FAR 9 with a new rule 3 (QFI 3) ahead of the others
  groups.delete();
  put_core_pdr(groups, 3, 5, UE_LATE_MIXED, 1'b1, 3, 1);
  put_binding_far(groups, 9, ACTION_LATE, DEST_LATE);
  message.delete();
  put_message(message, MSG_MODIFICATION_REQUEST, binding_up(13), 24'd7, groups);
  send_request_and_response(MSG_MODIFICATION_RESPONSE, binding_cp(13), 64'd0, 24'd7, message);
  wait_engine_idle();

  push_expected(binding_descriptor(IF_CORE, SERVER, UE_MOVED, 1'b0, 0), hit_result(10'd1, 1, ACTION_FORW, IF_ACCESS, 1'b0));
  push_expected(binding_descriptor(IF_CORE, SERVER, UE_LATE_FAR, 1'b0, 0), hit_result(10'd2, 2, ACTION_LATE, DEST_LATE, 1'b0));
  push_expected(binding_descriptor(IF_CORE, SERVER, UE_LATE_MIXED, 1'b1, 2), hit_result(10'd3, 2, ACTION_LATE, DEST_LATE, 1'b0));
  push_expected(binding_descriptor(IF_CORE, SERVER, UE_LATE_MIXED, 1'b1, 3), hit_result(10'd3, 3, ACTION_FORW, IF_ACCESS, 1'b0));
  push_expected(binding_descriptor(IF_CORE, SERVER, UE_LATE_MIXED, 1'b1, 7), hit_result(10'd3, 1, ACTION_FORW, IF_ACCESS, 1'b0));
  wait_results(4000);

  // Session 2: FAR 9 removed while rule 2 names it, then created again
  groups.delete();
  put_remove_far(groups, 9);
  message.delete();
  put_message(message, MSG_MODIFICATION_REQUEST, binding_up(12), 24'd8, groups);
  send_request_and_response(MSG_MODIFICATION_RESPONSE, binding_cp(12), 64'd0, 24'd8, message);
  wait_engine_idle();
  push_expected(binding_descriptor(IF_CORE, SERVER, UE_LATE_FAR, 1'b0, 0), hit_result(10'd2, 2, 16'd0, 4'd0, 1'b1));
  wait_results(4000);

  groups.delete();
  put_binding_far(groups, 9, ACTION_FORW, DEST_LATE);
  message.delete();
  put_message(message, MSG_MODIFICATION_REQUEST, binding_up(12), 24'd9, groups);
  send_request_and_response(MSG_MODIFICATION_RESPONSE, binding_cp(12), 64'd0, 24'd9, message);
  wait_engine_idle();
  push_expected(binding_descriptor(IF_CORE, SERVER, UE_LATE_FAR, 1'b0, 0), hit_result(10'd2, 2, ACTION_FORW, DEST_LATE, 1'b0));
  wait_results(4000);

  // Every session deleted, every row free again
  for (int i = 0; i < 4; i++) begin
    message.delete();
    body.delete();
    put_message(message, MSG_DELETION_REQUEST, binding_up(10 + i), 24'(10 + i), body);
    send_request_and_response(MSG_DELETION_RESPONSE, binding_cp(10 + i), 64'd0, 24'(10 + i), message);
  end
  wait_engine_idle();
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_COMMITTED), 32'd13, '1, "host check: commit counter");
  check_free_counts(SESSIONS, PDR_RECORDS, FAR_SLOTS);
  drain_events(4'd0, 10'd0, 16'd0, "host check");
endtask
