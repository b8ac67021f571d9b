// Hash tables: the key table filled to its capacity, and a SEID insert whose only free row is three moves away

// Key fill: 256 sessions of seven access rules, each rule on a TEID of its own and the first also on
// the session's UE address, so 1,792 records carry 2,048 keys. Every rule forwards through FAR 1.
localparam int KEY_FILL_SESSIONS = 256;
localparam int KEY_FILL_RULES = 7;

logic [31:0] key_fill_teid[KEY_FILL_SESSIONS][KEY_FILL_RULES];
logic [31:0] key_fill_ue[KEY_FILL_SESSIONS];
logic [63:0] key_fill_up_seid[KEY_FILL_SESSIONS];

function automatic void make_key_fill();
  bit teid_taken[logic [31:0]];
  bit ue_taken[logic [31:0]];
  logic [31:0] value;
  for (int i = 0; i < KEY_FILL_SESSIONS; i++) begin
    for (int k = 0; k < KEY_FILL_RULES; k++) begin
      do begin
        value = $urandom();
      end while (teid_taken.exists(value));
      teid_taken[value] = 1'b1;
      key_fill_teid[i][k] = value;
    end
    do begin
      value = $urandom();
    end while (ue_taken.exists(value));
    ue_taken[value] = 1'b1;
    key_fill_ue[i] = value;
    key_fill_up_seid[i] = {$urandom(), 32'(i)};
  end
endfunction

function automatic void put_key_fill_establishment(ref octets_t message, input int i, input logic [23:0] sequence_number);
  octets_t body;
  pdr_spec_t rule;
  put_node_id(body, CP_NODE_IPV4);
  put_f_seid(body, 64'h0000_0000_00E0_0000 + 64'(i), CP_NODE_IPV4);
  for (int k = 0; k < KEY_FILL_RULES; k++) begin
    rule = '0;
    rule.pdr_id = 16'(k + 1);
    rule.precedence = 32'(10 * (k + 1));
    rule.src_if = IF_ACCESS;
    rule.has_teid = 1'b1;
    rule.teid = key_fill_teid[i][k];
    rule.has_ue = k == 0;
    rule.ue_ipv4 = key_fill_ue[i];
    rule.far_id = 32'd1;
    put_create_pdr(body, rule);
  end
  put_create_far(body, downlink_far(1, ACTION_FORW));
  put_message(message, MSG_ESTABLISHMENT_REQUEST, 64'd0, sequence_number, body);
endfunction

function automatic logic [127:0] key_fill_descriptor(input int i, input int k);
  descriptor_t d;
  d = '0;
  d.src_if = IF_ACCESS;
  d.teid_valid = 1'b1;
  d.teid = key_fill_teid[i][k];
  d.tos = 8'h28;
  d.src_ipv4 = key_fill_ue[i];
  d.dst_ipv4 = SERVER;
  return d;
endfunction

// A core-side descriptor to the UE address finds the session and no rule, since every rule is on the access side
function automatic logic [127:0] key_fill_ue_descriptor(input int i);
  descriptor_t d;
  d = '0;
  d.src_if = IF_CORE;
  d.tos = 8'h28;
  d.src_ipv4 = SERVER;
  d.dst_ipv4 = key_fill_ue[i];
  return d;
endfunction

// Near a full table one commit can search for hundreds of microseconds, with the N4 stream held
task automatic wait_long_commits(input int limit_cycles);
  logic [31:0] rdata;
  int waited;
  wait_n4_sent(limit_cycles);
  waited = 0;
  do begin
    read_value(REG_STATUS, rdata);
    if (rdata[1]) begin
      wait_core_cycles(1000);
      waited += 1000;
    end
  end while (rdata[1] && waited < limit_cycles);
  wait_engine_idle();
endtask

task automatic key_fill_case();
  octets_t message;
  logic [23:0] sequence_number;
  longint unsigned start_cycle;
  event_t events[$];
  int failed_inserts;

  restart_core();
  make_key_fill();
  start_cycle = cycle;
  sequence_number = 24'd1;
  for (int i = 0; i < KEY_FILL_SESSIONS; i++) begin
    message.delete();
    put_key_fill_establishment(message, i, sequence_number);
    send_request_and_response(MSG_ESTABLISHMENT_RESPONSE, 64'h0000_0000_00E0_0000 + 64'(i), key_fill_up_seid[i],
                              sequence_number, message);
    sequence_number++;
    if (i % 32 == 31) begin
      wait_n4_sent(1000000);
    end
  end
  wait_long_commits(1000000);
  $display("key fill: %0d sessions, %0d keys committed in %0d cycles", KEY_FILL_SESSIONS,
           KEY_FILL_SESSIONS * (KEY_FILL_RULES + 1), cycle - start_cycle);
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_COMMITTED), 32'(KEY_FILL_SESSIONS), '1, "commit counter after the key fill");

  pop_events("key fill", events);
  failed_inserts = 0;
  foreach (events[i]) begin
    if (events[i].kind == EVENT_INSERT_FAILED) begin
      failed_inserts++;
    end
    fail($sformatf("key fill: unexpected event %08h", events[i]));
  end
  $display("key fill: %0d failed inserts", failed_inserts);

  for (int i = 0; i < KEY_FILL_SESSIONS; i++) begin
    for (int k = 0; k < KEY_FILL_RULES; k++) begin
      push_expected(key_fill_descriptor(i, k), make_result(STATUS_HIT, 10'(i), 16'(k + 1), ACTION_FORW, IF_ACCESS));
    end
    push_expected(key_fill_ue_descriptor(i), make_result(STATUS_NO_RULE, 10'(i), 16'd0, 16'd0, 4'd0));
  end
  wait_results(40000);
  $display("key fill: done in %0d cycles", cycle - start_cycle);
endtask

// SEID path: twelve SEIDs share four rows, so eight of them fill the stash. Then each of three groups
// takes the four rows of its last SEID (X) and the rows around them as follows:
//   Y0 on (a, b, a, a), Z on (a, b, e, a), Y1 on (a, a, a, a), W on (a, a, e, f),
//   then Y2, Y3 and X on (a, a, a, a), with rows a = 16 g + 16, b = a + 1, e = a + 2 and f = a + 3.
// Inserted in this order, each into its first free way, they leave row f of way 3 as the only free
// row that X can reach, along the path (way 0, a), (1, b), (2, e), (3, f): Y0 moves to b, Z to e
// and W to f. Every other path runs into taken rows. X must be placed, and afterwards X and the
// three SEIDs moved for it must still be found, so an Establishment repeated with any of them is
// discarded as a retransmission.
localparam int SEID_CROWD = 12;
localparam int SEID_GROUPS = 3;
localparam int SEID_GROUP_MEMBERS = 7;
localparam logic [31:0] UE_SEID_PATH = 32'h0A2E_0800;

function automatic logic [3:0][7:0] four_rows(input logic [7:0] way0, input logic [7:0] way1, input logic [7:0] way2,
                                               input logic [7:0] way3);
  return {way3, way2, way1, way0};
endfunction

// SEID whose row in way w is rows[w], with random free bits, by Gaussian elimination on the hash masks
function automatic logic [63:0] seid_with_rows(input logic [3:0][7:0] rows);
  logic [63:0] masks[32];
  logic values[32];
  int pivot[32];
  int rank;
  logic [63:0] swap_mask;
  logic swap_value;
  logic [63:0] seid;
  for (int w = 0; w < 4; w++) begin
    for (int b = 0; b < 8; b++) begin
      masks[8 * w + b] = SEID_MASKS[w][b];
      values[8 * w + b] = rows[w][b];
    end
  end

  rank = 0;
  for (int column = 63; column >= 0 && rank < 32; column--) begin
    for (int r = rank; r < 32; r++) begin
      if (masks[r][column]) begin
        swap_mask = masks[r];
        swap_value = values[r];
        masks[r] = masks[rank];
        values[r] = values[rank];
        masks[rank] = swap_mask;
        values[rank] = swap_value;
        for (int other = 0; other < 32; other++) begin
          if (other != rank && masks[other][column]) begin
            masks[other] ^= masks[rank];
            values[other] ^= values[rank];
          end
        end
        pivot[rank] = column;
        rank++;
        break;
      end
    end
  end
  if (rank < 32) begin
    fail($sformatf("bench: the SEID hash masks have rank %0d", rank));
  end

  seid = {$urandom(), $urandom()};
  for (int r = 0; r < rank; r++) begin
    seid[pivot[r]] = 1'b0;
  end
  for (int r = 0; r < rank; r++) begin
    seid[pivot[r]] = values[r] ^ ^(masks[r] & seid);
  end
  for (int w = 0; w < 4; w++) begin
    if (seid_hash(w, seid) != rows[w]) begin
      fail($sformatf("bench: SEID %016h has row %02h in way %0d, not %02h", seid, seid_hash(w, seid), w, rows[w]));
    end
  end
  return seid;
endfunction

function automatic void put_seid_path_establishment(ref octets_t message, input int i, input logic [23:0] sequence_number);
  octets_t body;
  put_node_id(body, CP_NODE_IPV4);
  put_f_seid(body, 64'h0000_0000_00F0_0000 + 64'(i), CP_NODE_IPV4);
  put_create_pdr(body, downlink_rule(1, 100, UE_SEID_PATH + 32'(i), 1'b0, 0, 1));
  put_create_far(body, downlink_far(1, ACTION_BUFF));
  put_message(message, MSG_ESTABLISHMENT_REQUEST, 64'd0, sequence_number, body);
endfunction

task automatic seid_path_case();
  octets_t message;
  logic [23:0] sequence_number;
  logic [63:0] seid[SEID_CROWD + SEID_GROUPS * SEID_GROUP_MEMBERS];
  logic [7:0] a;
  int count;
  int x;
  int moved[4] = '{0, 1, 3, SEID_GROUP_MEMBERS - 1};
  logic [23:0] first_repeat;
  event_t events[$];

  restart_core();
  count = 0;
  for (int j = 0; j < SEID_CROWD; j++) begin
    seid[count] = seid_with_rows(four_rows(8'd200, 8'd200, 8'd200, 8'd200));
    count++;
  end
  for (int g = 0; g < SEID_GROUPS; g++) begin
    a = 8'(16 * g + 16);
    seid[count] = seid_with_rows(four_rows(a, a + 8'd1, a, a));
    seid[count + 1] = seid_with_rows(four_rows(a, a + 8'd1, a + 8'd2, a));
    seid[count + 2] = seid_with_rows(four_rows(a, a, a, a));
    seid[count + 3] = seid_with_rows(four_rows(a, a, a + 8'd2, a + 8'd3));
    for (int m = 4; m < SEID_GROUP_MEMBERS; m++) begin
      seid[count + m] = seid_with_rows(four_rows(a, a, a, a));
    end
    count += SEID_GROUP_MEMBERS;
  end

  sequence_number = 24'd1;
  for (int i = 0; i < count; i++) begin
    message.delete();
    put_seid_path_establishment(message, i, sequence_number);
    send_request_and_response(MSG_ESTABLISHMENT_RESPONSE, 64'h0000_0000_00F0_0000 + 64'(i), seid[i], sequence_number,
                              message);
    sequence_number++;
  end
  wait_engine_idle();
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_COMMITTED), 32'(count), '1, "commit counter after the SEID groups");
  drain_events(4'd0, 10'd0, 16'd0, "SEID path");

  for (int i = 0; i < count; i++) begin
    expect_downlink_hit(UE_SEID_PATH + 32'(i), 9, 10'(i), 1, ACTION_BUFF);
  end
  wait_results(4000);

  // Y0, Z, W and X of each group again, with new sequence numbers
  first_repeat = sequence_number;
  for (int g = 0; g < SEID_GROUPS; g++) begin
    foreach (moved[m]) begin
      x = SEID_CROWD + SEID_GROUP_MEMBERS * g + moved[m];
      message.delete();
      put_seid_path_establishment(message, x, sequence_number);
      send_request_and_response(MSG_ESTABLISHMENT_RESPONSE, 64'h0000_0000_00F0_0000 + 64'(x), seid[x],
                                sequence_number, message);
      sequence_number++;
    end
  end
  wait_engine_idle();
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_COMMITTED), 32'(count), '1, "commit counter after the repeated Establishments");
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_RETRANSMISSIONS), 32'(SEID_GROUPS * 4), '1,
              "retransmission counter after the repeated Establishments");
  pop_events("SEID path repeats", events);
  foreach (events[i]) begin
    x = SEID_CROWD + SEID_GROUP_MEMBERS * (i / 4) + moved[i % 4];
    if (i >= SEID_GROUPS * 4 || events[i].kind != EVENT_RETRANSMISSION || events[i].session != 10'(x) ||
        events[i].detail != 16'(first_repeat + 24'(i))) begin
      fail($sformatf("SEID path repeats: unexpected event %08h", events[i]));
    end
  end
  if (events.size() != SEID_GROUPS * 4) begin
    fail($sformatf("SEID path repeats: %0d events, expected %0d", events.size(), SEID_GROUPS * 4));
  end
endtask

task automatic run_tables();
  key_fill_case();
  seid_path_case();
endtask
