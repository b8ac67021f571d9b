// PFCP message encoder for the directed testbench runs
package pfcp_pkg;

  typedef logic [7:0] octets_t[$];

  // Information element types
  localparam int IE_CREATE_PDR = 1;
  localparam int IE_PDI = 2;
  localparam int IE_CREATE_FAR = 3;
  localparam int IE_FORWARDING_PARAMETERS = 4;
  localparam int IE_CREATED_PDR = 8;
  localparam int IE_UPDATE_PDR = 9;
  localparam int IE_UPDATE_FAR = 10;
  localparam int IE_REMOVE_PDR = 15;
  localparam int IE_REMOVE_FAR = 16;
  localparam int IE_CAUSE = 19;
  localparam int IE_SOURCE_INTERFACE = 20;
  localparam int IE_F_TEID = 21;
  localparam int IE_SDF_FILTER = 23;
  localparam int IE_PRECEDENCE = 29;
  localparam int IE_DESTINATION_INTERFACE = 42;
  localparam int IE_APPLY_ACTION = 44;
  localparam int IE_PDR_ID = 56;
  localparam int IE_F_SEID = 57;
  localparam int IE_NODE_ID = 60;
  localparam int IE_UE_IP_ADDRESS = 93;
  localparam int IE_FAR_ID = 108;
  localparam int IE_RECOVERY_TIME_STAMP = 96;
  localparam int IE_QFI = 124;

  localparam logic [7:0] MSG_HEARTBEAT_REQUEST = 8'd1;

  localparam logic [31:0] CP_NODE_IPV4 = 32'h0A00_0001;
  localparam logic [31:0] UP_NODE_IPV4 = 32'h0A00_0002;

  typedef struct packed {
    logic [15:0] pdr_id;
    logic [31:0] precedence;
    logic [3:0] src_if;
    logic has_teid;
    logic [31:0] teid;
    logic has_ue;
    logic [31:0] ue_ipv4;
    logic has_qfi;
    logic [5:0] qfi;
    logic [31:0] far_id;
  } pdr_spec_t;

  // apply_action as the result gives it, first octet in bits 7:0
  typedef struct packed {
    logic [31:0] far_id;
    logic [15:0] apply_action;
    logic [3:0] dest_if;
  } far_spec_t;

  // Field writers
  function automatic void put8(ref octets_t q, input logic [7:0] value);
    q.push_back(value);
  endfunction

  function automatic void put16(ref octets_t q, input logic [15:0] value);
    q.push_back(value[15:8]);
    q.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref octets_t q, input logic [31:0] value);
    put16(q, value[31:16]);
    put16(q, value[15:0]);
  endfunction

  function automatic void put64(ref octets_t q, input logic [63:0] value);
    put32(q, value[63:32]);
    put32(q, value[31:0]);
  endfunction

  function automatic void put_ie(ref octets_t q, input int ie_type, ref octets_t value);
    put16(q, 16'(ie_type));
    put16(q, 16'(value.size()));
    foreach (value[i]) begin
      q.push_back(value[i]);
    end
  endfunction

  function automatic void put_ie8(ref octets_t q, input int ie_type, input logic [7:0] value);
    octets_t v;
    put8(v, value);
    put_ie(q, ie_type, v);
  endfunction

  function automatic void put_ie16(ref octets_t q, input int ie_type, input logic [15:0] value);
    octets_t v;
    put16(v, value);
    put_ie(q, ie_type, v);
  endfunction

  function automatic void put_ie32(ref octets_t q, input int ie_type, input logic [31:0] value);
    octets_t v;
    put32(v, value);
    put_ie(q, ie_type, v);
  endfunction

  function automatic void put_node_id(ref octets_t q, input logic [31:0] address);
    octets_t v;
    put8(v, 8'h00);
    put32(v, address);
    put_ie(q, IE_NODE_ID, v);
  endfunction

  function automatic void put_f_seid(ref octets_t q, input logic [63:0] seid, input logic [31:0] address);
    octets_t v;
    put8(v, 8'h02);
    put64(v, seid);
    put32(v, address);
    put_ie(q, IE_F_SEID, v);
  endfunction

  function automatic void put_f_teid(ref octets_t q, input logic [31:0] teid);
    octets_t v;
    put8(v, 8'h01);
    put32(v, teid);
    put32(v, UP_NODE_IPV4);
    put_ie(q, IE_F_TEID, v);
  endfunction

  // PDI of a Create or Update PDR
  function automatic void put_pdi(ref octets_t q, input pdr_spec_t pdr);
    octets_t pdi;
    octets_t ue;

    put_ie8(pdi, IE_SOURCE_INTERFACE, {4'd0, pdr.src_if});
    if (pdr.has_teid) begin
      put_f_teid(pdi, pdr.teid);
    end
    if (pdr.has_ue) begin
      put8(ue, pdr.src_if == 4'd0 ? 8'h02 : 8'h06);
      put32(ue, pdr.ue_ipv4);
      put_ie(pdi, IE_UE_IP_ADDRESS, ue);
    end
    if (pdr.has_qfi) begin
      put_ie8(pdi, IE_QFI, {2'd0, pdr.qfi});
    end
    put_ie(q, IE_PDI, pdi);
  endfunction

  // Create PDR with its PDI
  function automatic void put_create_pdr(ref octets_t q, input pdr_spec_t pdr);
    octets_t body;

    put_ie16(body, IE_PDR_ID, pdr.pdr_id);
    put_ie32(body, IE_PRECEDENCE, pdr.precedence);
    put_pdi(body, pdr);
    put_ie32(body, IE_FAR_ID, pdr.far_id);
    put_ie(q, IE_CREATE_PDR, body);
  endfunction

  // Update PDR with a new precedence and a whole new PDI, keeping its FAR
  function automatic void put_update_pdr(ref octets_t q, input pdr_spec_t pdr);
    octets_t body;

    put_ie16(body, IE_PDR_ID, pdr.pdr_id);
    put_ie32(body, IE_PRECEDENCE, pdr.precedence);
    put_pdi(body, pdr);
    put_ie(q, IE_UPDATE_PDR, body);
  endfunction

  function automatic void put_create_far(ref octets_t q, input far_spec_t far);
    octets_t body;
    octets_t forwarding;
    octets_t action;

    put_ie32(body, IE_FAR_ID, far.far_id);
    put16(action, {far.apply_action[7:0], far.apply_action[15:8]});
    put_ie(body, IE_APPLY_ACTION, action);
    put_ie8(forwarding, IE_DESTINATION_INTERFACE, {4'd0, far.dest_if});
    put_ie(body, IE_FORWARDING_PARAMETERS, forwarding);
    put_ie(q, IE_CREATE_FAR, body);
  endfunction

  // Update FAR of the Apply Action alone, so the destination stays
  function automatic void put_update_far(ref octets_t q, input logic [31:0] far_id, input logic [15:0] apply_action);
    octets_t body;
    octets_t action;

    put_ie32(body, IE_FAR_ID, far_id);
    put16(action, {apply_action[7:0], apply_action[15:8]});
    put_ie(body, IE_APPLY_ACTION, action);
    put_ie(q, IE_UPDATE_FAR, body);
  endfunction

  function automatic void put_remove_pdr(ref octets_t q, input logic [15:0] pdr_id);
    octets_t body;
    put_ie16(body, IE_PDR_ID, pdr_id);
    put_ie(q, IE_REMOVE_PDR, body);
  endfunction

  function automatic void put_remove_far(ref octets_t q, input logic [31:0] far_id);
    octets_t body;
    put_ie32(body, IE_FAR_ID, far_id);
    put_ie(q, IE_REMOVE_FAR, body);
  endfunction

  // Header with S = 1, then the body
  function automatic void put_message(ref octets_t q, input logic [7:0] message_type, input logic [63:0] seid,
                                      input logic [23:0] sequence_number, ref octets_t body);
    put8(q, 8'h21);
    put8(q, message_type);
    put16(q, 16'(body.size() + 12));
    put64(q, seid);
    put16(q, sequence_number[23:8]);
    put8(q, sequence_number[7:0]);
    put8(q, 8'h00);
    foreach (body[i]) begin
      q.push_back(body[i]);
    end
  endfunction

  // Header with S = 0, for node messages such as Heartbeat
  function automatic void put_node_message(ref octets_t q, input logic [7:0] message_type,
                                           input logic [23:0] sequence_number, ref octets_t body);
    put8(q, 8'h20);
    put8(q, message_type);
    put16(q, 16'(body.size() + 4));
    put16(q, sequence_number[23:8]);
    put8(q, sequence_number[7:0]);
    put8(q, 8'h00);
    foreach (body[i]) begin
      q.push_back(body[i]);
    end
  endfunction

endpackage
