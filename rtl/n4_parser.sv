// N4 parser. Beats from the AXI4-Stream port are held in a two-entry buffer
// and handed to the PFCP walker one byte a cycle. The walker follows the
// message header and up to three levels of IEs with one length counter per
// level, collects the fields of each grouped IE and, when the group ends,
// has the emitter send its operations. The walker waits while the emitter
// still holds operations or events, so op_ready low stalls the stream.
module n4_parser
  import algenib_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                init_done,
  input  logic [63:0]         n4_tdata,
  input  logic [7:0]          n4_tkeep,
  input  logic                n4_tlast,
  input  logic                n4_tvalid,
  output logic                n4_tready,
  output logic                op_valid,
  input  logic                op_ready,
  output operation_t          op,
  output logic                event_valid,
  input  logic                event_ready,
  output event_t              event_data,
  output logic [COUNTERS-1:0] count
);

  // IE kinds as the walker knows them in their context
  typedef enum logic [4:0] {
    KIND_SKIP,
    KIND_PDR_ID,
    KIND_PRECEDENCE,
    KIND_FAR_ID,
    KIND_SOURCE_INTERFACE,
    KIND_FTEID,
    KIND_UE_ADDRESS,
    KIND_QFI,
    KIND_SDF_FILTER,
    KIND_APPLY_ACTION,
    KIND_DESTINATION_INTERFACE,
    KIND_CAUSE,
    KIND_FSEID,
    KIND_CREATE_PDR,
    KIND_UPDATE_PDR,
    KIND_CREATE_FAR,
    KIND_UPDATE_FAR,
    KIND_REMOVE_PDR,
    KIND_REMOVE_FAR,
    KIND_CREATED_PDR,
    KIND_PDI,
    KIND_FORWARDING,
    KIND_UPDATE_FORWARDING
  } ie_kind_t;

  // Steps through an SDF Filter value
  typedef enum logic [2:0] {
    SDF_FLAGS,
    SDF_SPARE,
    SDF_FD_HIGH,
    SDF_FD_LOW,
    SDF_FD_TEXT,
    SDF_TOS_VALUE,
    SDF_TOS_MASK,
    SDF_DONE
  } sdf_step_t;

  // Beat buffer
  logic [1:0] beat_count;
  logic [1:0][63:0] beat_data;
  logic [1:0][7:0] beat_keep;
  logic [1:0] beat_last;
  logic write_slot;
  logic read_slot;
  logic [63:0] head_data;
  logic [7:0] head_keep;
  logic head_last;
  logic [2:0] byte_pointer;
  logic [2:0] next_pointer;
  logic head_final;
  logic beat_push;
  logic beat_ready;
  logic beat_pop;
  logic [1:0] beat_count_next;

  // Byte register between the buffer and the walker
  logic byte_valid;
  logic [7:0] byte_data;
  logic byte_present;
  logic byte_last;
  logic byte_zero;
  logic byte_one;
  logic [7:0] next_byte;
  logic byte_load;
  logic take;
  logic consume;
  logic end_token;

  // Message state
  logic header_active;
  logic [3:0] header_index;
  logic message_active;
  logic header_done;
  logic version_ok;
  logic flag_seid;
  logic [7:0] message_type;
  logic [7:0] length_high;
  logic length_high_zero;
  logic [63:0] seid;
  logic [23:0] sequence_number;
  logic handled;
  logic malformed;
  logic cause_seen;
  logic [15:0] message_left;
  logic message_last;
  logic message_counting;

  // IE walk state
  logic [1:0] depth;
  logic leaf_active;
  logic [1:0] ie_index;
  logic [7:0] ie_type_high;
  ie_kind_t ie_kind;
  ie_kind_t ie_class;
  logic [7:0] ie_length_high;
  logic ie_length_high_zero;
  ie_kind_t leaf_kind;
  logic [15:0] leaf_left;
  logic leaf_last;
  logic [3:0] leaf_index;
  logic leaf_complete;
  logic leaf_wants_address;
  ie_kind_t group1_kind;
  logic [15:0] group1_left;
  logic group1_last;
  ie_kind_t group2_kind;
  logic [15:0] group2_left;
  logic group2_last;
  sdf_step_t sdf_step;
  sdf_step_t sdf_step_next;
  sdf_step_t sdf_after_text;
  logic sdf_fd;
  logic sdf_ttc;
  logic sdf_tos_take;
  logic [15:0] skip_left;
  logic skip_last;
  logic ue_take;

  // Fields of the current level-1 group
  logic [15:0] pdr_id;
  logic pdr_id_seen;
  logic [31:0] precedence;
  logic has_precedence;
  logic [31:0] far_id;
  logic has_far_id;
  logic has_pdi;
  logic [3:0] source_interface;
  logic source_interface_seen;
  logic [31:0] teid;
  logic has_teid;
  logic choose_teid;
  logic [31:0] ue_ipv4;
  logic has_ue;
  logic choose_ue;
  logic [5:0] qfi;
  logic has_qfi;
  logic [7:0] tos_value;
  logic [7:0] tos_mask;
  logic has_tos;
  logic has_sdf;
  logic host_check;
  logic flow_description_seen;
  logic [15:0] apply_action;
  logic has_apply;
  logic [3:0] destination_interface;
  logic has_destination;
  logic [7:0] cause;

  // Emitter
  logic pending_header;
  logic pending_main;
  op_kind_t main_kind;
  logic pending_match;
  logic pending_end;
  logic [3:0] end_code;
  logic pending_sdf_event;
  logic pending_malformed_event;
  logic emit_busy;
  logic op_free;
  logic event_free;

  // Per-byte decisions of the walker
  logic walking;
  logic header_byte;
  logic leaf_byte;
  logic [15:0] ie_length;
  logic ie_length_zero;
  logic ie_length_one;
  logic is_group;
  logic open_group;
  logic open_leaf;
  logic inner_ends;
  logic group2_ends;
  logic group1_ends;
  logic message_ends;
  logic nesting_error;
  logic leaf_ends;
  logic leaf_done_now;
  logic leaf_short;
  logic zero_length_error;
  logic group2_missing;
  logic group1_missing;
  logic group1_closes;
  logic header_finishing;
  logic header_cut;
  logic cause_missing;
  logic malformed_now;
  logic close;
  logic truncated;
  logic header_complete;
  logic discard;
  logic finish_pending;
  logic finish_malformed;
  logic finish_truncated;
  logic finish_header_complete;
  logic finish_handled;
  logic finish_faulty;
  logic send_header;
  logic send_main;
  logic send_match;
  logic send_end;
  logic send_sdf_event;
  logic send_malformed_event;

  // Beat buffer
  // The core reset asserts between edges, so it gates the registered ready at the port
  // at once. Inside, the flops clear at the next edge anyway.
  // The buffer is a ring of two slots, so n4_tvalid only enables the slot that the
  // write pointer names. It arrives with half the period gone, and as the select of a
  // shifting buffer it missed setup at the slow corner by 62 ps (run20).
  assign n4_tready = beat_ready & rst_n;
  assign beat_push = n4_tvalid & beat_ready;
  assign head_data = beat_data[read_slot];
  assign head_keep = beat_keep[read_slot];
  assign head_last = beat_last[read_slot];
  assign next_pointer = byte_pointer + 3'd1;
  assign head_final = (byte_pointer == 3'd7) | ~head_keep[next_pointer] | ~head_keep[0];
  assign byte_load = (beat_count != 2'd0) & (~byte_valid | take);
  assign beat_pop = byte_load & head_final;

  always_comb begin
    beat_count_next = beat_count;
    if (beat_push && !beat_pop) begin
      beat_count_next = beat_count + 2'd1;
    end else if (beat_pop && !beat_push) begin
      beat_count_next = beat_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      byte_pointer <= '0;
      beat_ready <= 1'b0;
    end else begin
      beat_count <= beat_count_next;
      write_slot <= write_slot ^ beat_push;
      read_slot <= read_slot ^ beat_pop;
      beat_ready <= init_done & (beat_count_next != 2'd2);
      if (beat_pop) begin
        byte_pointer <= '0;
      end else if (byte_load) begin
        byte_pointer <= next_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_push) begin
      beat_data[write_slot] <= n4_tdata;
      beat_keep[write_slot] <= n4_tkeep;
      beat_last[write_slot] <= n4_tlast;
    end
  end

  // Byte register, an empty beat becomes a token without a byte
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
    end else if (byte_load) begin
      byte_valid <= 1'b1;
    end else if (take) begin
      byte_valid <= 1'b0;
    end
  end

  // Zero and one flags of the byte are found here to shorten the walker's
  // length checks
  assign next_byte = head_data[8*byte_pointer +: 8];

  always_ff @(posedge clk) begin
    if (byte_load) begin
      byte_data <= next_byte;
      byte_zero <= (next_byte == 8'd0);
      byte_one <= (next_byte == 8'd1);
      byte_present <= head_keep[0];
      byte_last <= head_last & head_final;
    end
  end

  assign emit_busy = pending_header | pending_main | pending_match | pending_end
                   | pending_sdf_event | pending_malformed_event | finish_pending;
  assign take = byte_valid & ~emit_busy;
  assign consume = take & byte_present;
  assign end_token = take & ~byte_present & byte_last & message_active;

  // IE classification by context
  always_comb begin
    ie_class = KIND_SKIP;
    if (ie_type_high == 8'd0) begin
      case (depth)
        2'd0: begin
          if (!message_type[0]) begin
            case (byte_data)
              8'd1: ie_class = KIND_CREATE_PDR;
              8'd3: ie_class = KIND_CREATE_FAR;
              8'd9: ie_class = KIND_UPDATE_PDR;
              8'd10: ie_class = KIND_UPDATE_FAR;
              8'd15: ie_class = KIND_REMOVE_PDR;
              8'd16: ie_class = KIND_REMOVE_FAR;
              default: ie_class = KIND_SKIP;
            endcase
          end else begin
            case (byte_data)
              8'd8: ie_class = KIND_CREATED_PDR;
              8'd19: ie_class = KIND_CAUSE;
              8'd57: ie_class = KIND_FSEID;
              default: ie_class = KIND_SKIP;
            endcase
          end
        end
        2'd1: begin
          case (group1_kind)
            KIND_CREATE_PDR, KIND_UPDATE_PDR: begin
              case (byte_data)
                8'd2: ie_class = KIND_PDI;
                8'd29: ie_class = KIND_PRECEDENCE;
                8'd56: ie_class = KIND_PDR_ID;
                8'd108: ie_class = KIND_FAR_ID;
                default: ie_class = KIND_SKIP;
              endcase
            end
            KIND_CREATE_FAR, KIND_UPDATE_FAR: begin
              case (byte_data)
                8'd4: begin
                  if (group1_kind == KIND_CREATE_FAR) begin
                    ie_class = KIND_FORWARDING;
                  end
                end
                8'd11: begin
                  if (group1_kind == KIND_UPDATE_FAR) begin
                    ie_class = KIND_UPDATE_FORWARDING;
                  end
                end
                8'd44: ie_class = KIND_APPLY_ACTION;
                8'd108: ie_class = KIND_FAR_ID;
                default: ie_class = KIND_SKIP;
              endcase
            end
            KIND_REMOVE_PDR: begin
              if (byte_data == 8'd56) begin
                ie_class = KIND_PDR_ID;
              end
            end
            KIND_REMOVE_FAR: begin
              if (byte_data == 8'd108) begin
                ie_class = KIND_FAR_ID;
              end
            end
            KIND_CREATED_PDR: begin
              case (byte_data)
                8'd21: ie_class = KIND_FTEID;
                8'd56: ie_class = KIND_PDR_ID;
                8'd93: ie_class = KIND_UE_ADDRESS;
                default: ie_class = KIND_SKIP;
              endcase
            end
            default: ie_class = KIND_SKIP;
          endcase
        end
        default: begin
          if (group2_kind == KIND_PDI) begin
            case (byte_data)
              8'd20: ie_class = KIND_SOURCE_INTERFACE;
              8'd21: ie_class = KIND_FTEID;
              8'd23: ie_class = KIND_SDF_FILTER;
              8'd93: ie_class = KIND_UE_ADDRESS;
              8'd124: ie_class = KIND_QFI;
              default: ie_class = KIND_SKIP;
            endcase
          end else if (byte_data == 8'd42) begin
            ie_class = KIND_DESTINATION_INTERFACE;
          end
        end
      endcase
    end
  end

  // Walker decisions for the byte in hand
  assign header_byte = consume & walking & ~leaf_active;
  assign leaf_byte = consume & walking & leaf_active;
  assign ie_length = {ie_length_high, byte_data};
  assign ie_length_zero = ie_length_high_zero & byte_zero;
  assign ie_length_one = ie_length_high_zero & byte_one;
  assign is_group = (ie_kind >= KIND_CREATE_PDR);
  assign open_group = header_byte & (ie_index == 2'd3) & is_group & ~ie_length_zero;
  assign open_leaf = header_byte & (ie_index == 2'd3) & ~is_group & ~ie_length_zero;
  assign zero_length_error = header_byte & (ie_index == 2'd3) & ie_length_zero
                           & (ie_kind != KIND_SKIP) & (ie_kind != KIND_UPDATE_FORWARDING);

  // Every container that ends on this byte must close everything inside it
  assign inner_ends = leaf_active ? leaf_last : ((ie_index == 2'd3) & ie_length_zero);
  assign group2_ends = (depth == 2'd2) & group2_last;
  assign group1_ends = (depth != 2'd0) & group1_last;
  assign message_ends = message_counting ? message_last
                      : (header_index == 4'd3) & length_high_zero & byte_zero;
  assign nesting_error = consume & walking
                       & (((group2_ends | group1_ends | message_ends) & ~inner_ends)
                         | ((group1_ends | message_ends) & (depth == 2'd2) & ~group2_last)
                         | (message_ends & (depth != 2'd0) & ~group1_last));

  // Leaf completeness, an IE shorter than its fixed fields is malformed
  always_comb begin
    case (leaf_kind)
      KIND_PDR_ID: leaf_done_now = (leaf_index == 4'd1);
      KIND_PRECEDENCE, KIND_FAR_ID: leaf_done_now = (leaf_index == 4'd3);
      KIND_FTEID: leaf_done_now = ((leaf_index == 4'd0) & byte_data[2]) | (leaf_index == 4'd4);
      KIND_UE_ADDRESS: leaf_done_now = ((leaf_index == 4'd0) & ~byte_data[1]) | (leaf_index == 4'd4);
      KIND_FSEID: leaf_done_now = (leaf_index == 4'd8);
      KIND_SDF_FILTER: leaf_done_now = (sdf_step_next == SDF_DONE);
      default: leaf_done_now = 1'b1;
    endcase
  end

  assign leaf_ends = leaf_byte & leaf_last;
  assign leaf_short = leaf_ends & ~leaf_complete & ~leaf_done_now;

  // Mandatory members, checked when their group ends
  assign group2_missing = ((group2_kind == KIND_PDI) & ~source_interface_seen)
                        | ((group2_kind == KIND_FORWARDING) & ~has_destination);

  always_comb begin
    case (group1_kind)
      KIND_CREATE_PDR: group1_missing = ~(pdr_id_seen & has_precedence & has_pdi);
      KIND_CREATE_FAR: group1_missing = ~(has_far_id & has_apply);
      KIND_UPDATE_FAR, KIND_REMOVE_FAR: group1_missing = ~has_far_id;
      default: group1_missing = ~pdr_id_seen;
    endcase
  end

  // Message end
  assign header_finishing = consume & header_active & (header_index == 4'd15);
  assign header_cut = consume & header_active & message_ends & (header_index != 4'd15);
  assign cause_missing = consume & walking & message_ends & message_type[0] & ~cause_seen;

  assign malformed_now = header_cut | nesting_error | leaf_short | zero_length_error
                       | (consume & walking & group2_ends & group2_missing)
                       | (consume & walking & group1_ends & group1_missing)
                       | cause_missing;

  assign close = (consume & (message_ends | byte_last)) | end_token;
  assign truncated = ~(consume & message_ends);
  assign header_complete = header_done | header_finishing;

  // Header
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_active <= 1'b1;
      header_index <= '0;
      message_active <= 1'b0;
      header_done <= 1'b0;
      malformed <= 1'b0;
      message_counting <= 1'b0;
    end else if (close) begin
      header_active <= 1'b1;
      header_index <= '0;
      message_active <= 1'b0;
      header_done <= 1'b0;
      malformed <= 1'b0;
      message_counting <= 1'b0;
    end else if (consume) begin
      message_active <= 1'b1;
      if (malformed_now) begin
        malformed <= 1'b1;
      end
      if (header_active) begin
        case (header_index)
          4'd1: begin
            if ((byte_data >= MSG_ESTABLISHMENT_REQUEST) && (byte_data <= MSG_DELETION_RESPONSE)
                && !(version_ok && flag_seid)) begin
              malformed <= 1'b1;
            end
            header_index <= 4'd2;
          end
          4'd3: begin
            message_counting <= 1'b1;
            header_index <= flag_seid ? 4'd4 : 4'd12;
          end
          4'd15: begin
            header_active <= 1'b0;
            header_done <= 1'b1;
          end
          default: header_index <= header_index + 4'd1;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (consume && header_active) begin
      case (header_index)
        4'd0: begin
          version_ok <= (byte_data[7:5] == 3'd1);
          flag_seid <= byte_data[0];
          message_type <= '0;
          seid <= '0;
        end
        4'd1: begin
          message_type <= byte_data;
          handled <= (byte_data >= MSG_ESTABLISHMENT_REQUEST) && (byte_data <= MSG_DELETION_RESPONSE);
        end
        4'd2: begin
          length_high <= byte_data;
          length_high_zero <= byte_zero;
        end
        4'd4, 4'd5, 4'd6, 4'd7, 4'd8, 4'd9, 4'd10, 4'd11: seid <= {seid[55:0], byte_data};
        4'd12, 4'd13, 4'd14: sequence_number <= {sequence_number[15:0], byte_data};
        default: ;
      endcase
    end else if (leaf_byte && (leaf_kind == KIND_FSEID) && (leaf_index != 4'd0) && (leaf_index <= 4'd8)) begin
      seid <= {seid[55:0], byte_data};
    end
  end

  // IEs are walked from the end of the header of a handled message until
  // its end or its first fault
  always_ff @(posedge clk) begin
    if (!rst_n || close) begin
      walking <= 1'b0;
    end else if (header_finishing) begin
      walking <= handled & ~malformed;
    end else if (consume && malformed_now) begin
      walking <= 1'b0;
    end
  end

  // Message length counter
  always_ff @(posedge clk) begin
    if (consume) begin
      if (header_active && (header_index == 4'd3)) begin
        message_left <= {length_high, byte_data};
        message_last <= length_high_zero & byte_one;
      end else begin
        message_left <= message_left - 16'd1;
        message_last <= (message_left == 16'd2);
      end
    end
  end

  // IE headers and nesting
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth <= '0;
      leaf_active <= 1'b0;
      ie_index <= '0;
    end else if (consume && header_active) begin
      depth <= '0;
      leaf_active <= 1'b0;
      ie_index <= '0;
    end else if (consume && walking) begin
      if (!leaf_active) begin
        ie_index <= ie_index + 2'd1;
      end
      if (open_leaf) begin
        leaf_active <= 1'b1;
      end else if (leaf_ends) begin
        leaf_active <= 1'b0;
      end
      if (open_group) begin
        depth <= depth + 2'd1;
      end else if (group1_ends) begin
        depth <= 2'd0;
      end else if (group2_ends) begin
        depth <= 2'd1;
      end
    end
  end

  // The length high byte is reused for the Flow Description length
  always_ff @(posedge clk) begin
    if (header_byte) begin
      case (ie_index)
        2'd0: ie_type_high <= byte_data;
        2'd1: ie_kind <= ie_class;
        2'd2: begin
          ie_length_high <= byte_data;
          ie_length_high_zero <= byte_zero;
        end
        default: ;
      endcase
    end else if (leaf_byte && (leaf_kind == KIND_SDF_FILTER) && (sdf_step == SDF_FD_HIGH)) begin
      ie_length_high <= byte_data;
      ie_length_high_zero <= byte_zero;
    end
  end

  // Level counters, each with a registered flag for its last byte
  always_ff @(posedge clk) begin
    if (open_group && (depth == 2'd0)) begin
      group1_kind <= ie_kind;
      group1_left <= ie_length;
      group1_last <= ie_length_one;
    end else if (consume && walking && (depth != 2'd0)) begin
      group1_left <= group1_left - 16'd1;
      group1_last <= (group1_left == 16'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (open_group && (depth == 2'd1)) begin
      group2_kind <= ie_kind;
      group2_left <= ie_length;
      group2_last <= ie_length_one;
    end else if (consume && walking && (depth == 2'd2)) begin
      group2_left <= group2_left - 16'd1;
      group2_last <= (group2_left == 16'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (open_leaf) begin
      leaf_kind <= ie_kind;
      leaf_left <= ie_length;
      leaf_last <= ie_length_one;
      leaf_index <= '0;
      leaf_complete <= 1'b0;
    end else if (leaf_byte) begin
      leaf_left <= leaf_left - 16'd1;
      leaf_last <= (leaf_left == 16'd2);
      if (leaf_index != 4'd15) begin
        leaf_index <= leaf_index + 4'd1;
      end
      if (leaf_done_now) begin
        leaf_complete <= 1'b1;
      end
    end
  end

  // SDF Filter steps, the Flow Description is skipped to reach the ToS field
  always_comb begin
    sdf_after_text = SDF_DONE;
    if (sdf_ttc) begin
      sdf_after_text = SDF_TOS_VALUE;
    end
  end

  always_comb begin
    sdf_step_next = sdf_step;
    case (sdf_step)
      SDF_FLAGS: sdf_step_next = SDF_SPARE;
      SDF_SPARE: begin
        if (sdf_fd) begin
          sdf_step_next = SDF_FD_HIGH;
        end else begin
          sdf_step_next = sdf_after_text;
        end
      end
      SDF_FD_HIGH: sdf_step_next = SDF_FD_LOW;
      SDF_FD_LOW: begin
        if (ie_length_zero) begin
          sdf_step_next = sdf_after_text;
        end else begin
          sdf_step_next = SDF_FD_TEXT;
        end
      end
      SDF_FD_TEXT: begin
        if (skip_last) begin
          sdf_step_next = sdf_after_text;
        end
      end
      SDF_TOS_VALUE: sdf_step_next = SDF_TOS_MASK;
      SDF_TOS_MASK: sdf_step_next = SDF_DONE;
      default: sdf_step_next = SDF_DONE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (open_leaf) begin
      sdf_step <= SDF_FLAGS;
    end else if (leaf_byte && (leaf_kind == KIND_SDF_FILTER)) begin
      sdf_step <= sdf_step_next;
      case (sdf_step)
        SDF_FLAGS: begin
          sdf_fd <= byte_data[0];
          sdf_ttc <= byte_data[1];
        end
        SDF_FD_LOW: begin
          skip_left <= ie_length;
          skip_last <= ie_length_one;
        end
        SDF_FD_TEXT: begin
          skip_left <= skip_left - 16'd1;
          skip_last <= (skip_left == 16'd2);
        end
        SDF_TOS_VALUE: sdf_tos_take <= ~has_tos;
        default: ;
      endcase
    end
  end

  // Field capture, cleared when a level-1 group opens
  always_ff @(posedge clk) begin
    if (!rst_n || (open_group && (depth == 2'd0))) begin
      pdr_id_seen <= 1'b0;
      has_precedence <= 1'b0;
      has_far_id <= 1'b0;
      has_pdi <= 1'b0;
      source_interface_seen <= 1'b0;
      has_teid <= 1'b0;
      choose_teid <= 1'b0;
      has_ue <= 1'b0;
      choose_ue <= 1'b0;
      has_qfi <= 1'b0;
      has_tos <= 1'b0;
      has_sdf <= 1'b0;
      host_check <= 1'b0;
      flow_description_seen <= 1'b0;
      has_apply <= 1'b0;
      has_destination <= 1'b0;
    end else begin
      if (open_group && (ie_kind == KIND_PDI)) begin
        has_pdi <= 1'b1;
      end
      if (open_leaf) begin
        case (ie_kind)
          KIND_PDR_ID: pdr_id_seen <= 1'b1;
          KIND_PRECEDENCE: has_precedence <= 1'b1;
          KIND_FAR_ID: has_far_id <= 1'b1;
          KIND_SOURCE_INTERFACE: source_interface_seen <= 1'b1;
          KIND_QFI: has_qfi <= 1'b1;
          KIND_APPLY_ACTION: has_apply <= 1'b1;
          KIND_DESTINATION_INTERFACE: has_destination <= 1'b1;
          default: ;
        endcase
      end
      if (leaf_byte && (leaf_index == 4'd0)) begin
        case (leaf_kind)
          KIND_FTEID: begin
            has_teid <= 1'b1;
            choose_teid <= byte_data[2];
          end
          KIND_UE_ADDRESS: begin
            // Only the first IPv4 address is kept, any other goes to the host
            if ((byte_data[1] || byte_data[4]) && !has_ue) begin
              has_ue <= 1'b1;
              choose_ue <= byte_data[4];
            end else begin
              host_check <= 1'b1;
            end
          end
          KIND_SDF_FILTER: begin
            if (byte_data[0] || byte_data[2] || byte_data[3] || byte_data[4]) begin
              has_sdf <= 1'b1;
              host_check <= 1'b1;
            end
            if (byte_data[0]) begin
              flow_description_seen <= 1'b1;
            end
          end
          default: ;
        endcase
      end
      if (leaf_byte && (leaf_kind == KIND_SDF_FILTER) && (sdf_step == SDF_TOS_VALUE)) begin
        if (has_tos) begin
          host_check <= 1'b1;
        end else begin
          has_tos <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open_group && (depth == 2'd0)) begin
      pdr_id <= '0;
      precedence <= '0;
      far_id <= '0;
      source_interface <= '0;
      teid <= '0;
      ue_ipv4 <= '0;
      qfi <= '0;
      tos_value <= '0;
      tos_mask <= '0;
      apply_action <= '0;
      destination_interface <= '0;
    end else if (leaf_byte) begin
      case (leaf_kind)
        KIND_PDR_ID: begin
          if (leaf_index <= 4'd1) begin
            pdr_id <= {pdr_id[7:0], byte_data};
          end
        end
        KIND_PRECEDENCE: begin
          if (leaf_index <= 4'd3) begin
            precedence <= {precedence[23:0], byte_data};
          end
        end
        KIND_FAR_ID: begin
          if (leaf_index <= 4'd3) begin
            far_id <= {far_id[23:0], byte_data};
          end
        end
        KIND_SOURCE_INTERFACE: begin
          if (leaf_index == 4'd0) begin
            source_interface <= byte_data[3:0];
          end
        end
        KIND_FTEID: begin
          if ((leaf_index != 4'd0) && (leaf_index <= 4'd4) && leaf_wants_address) begin
            teid <= {teid[23:0], byte_data};
          end
        end
        KIND_UE_ADDRESS: begin
          if ((leaf_index != 4'd0) && (leaf_index <= 4'd4) && ue_take) begin
            ue_ipv4 <= {ue_ipv4[23:0], byte_data};
          end
        end
        KIND_QFI: begin
          if (leaf_index == 4'd0) begin
            qfi <= byte_data[5:0];
          end
        end
        KIND_SDF_FILTER: begin
          if ((sdf_step == SDF_TOS_VALUE) && !has_tos) begin
            tos_value <= byte_data;
          end
          if ((sdf_step == SDF_TOS_MASK) && sdf_tos_take) begin
            tos_mask <= byte_data;
          end
        end
        KIND_APPLY_ACTION: begin
          if (leaf_index == 4'd0) begin
            apply_action[7:0] <= byte_data;
          end
          if (leaf_index == 4'd1) begin
            apply_action[15:8] <= byte_data;
          end
        end
        KIND_DESTINATION_INTERFACE: begin
          if (leaf_index == 4'd0) begin
            destination_interface <= byte_data[3:0];
          end
        end
        KIND_CAUSE: begin
          if (leaf_index == 4'd0) begin
            cause <= byte_data;
          end
        end
        default: ;
      endcase
    end
  end

  // Address flags of the F-TEID or UE IP Address in hand
  always_ff @(posedge clk) begin
    if (leaf_byte && (leaf_index == 4'd0)) begin
      leaf_wants_address <= (leaf_kind == KIND_FTEID) ? ~byte_data[2] : byte_data[1];
      ue_take <= byte_data[1] & ~has_ue;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (consume && header_active)) begin
      cause_seen <= 1'b0;
    end else if (open_leaf && (ie_kind == KIND_CAUSE)) begin
      cause_seen <= 1'b1;
    end
  end

  // Requests made on a byte are seen by the emitter in the next cycle, and so
  // is a fault found on that byte (discard), which cancels the group's
  // operations before any of them is sent. A message close is finished in that
  // cycle too, from registered facts, to keep the fault logic out of the
  // walker's own cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard <= 1'b0;
      finish_pending <= 1'b0;
    end else begin
      discard <= consume & malformed_now;
      finish_pending <= close;
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      finish_malformed <= malformed;
      finish_truncated <= truncated;
      finish_header_complete <= header_complete;
      finish_handled <= handled;
    end
  end

  assign finish_faulty = ~finish_header_complete
                       | (finish_handled & (finish_malformed | discard | finish_truncated));

  always_ff @(posedge clk) begin
    if (finish_pending) begin
      end_code <= (finish_malformed | discard) ? END_MALFORMED
                : finish_truncated ? END_TRUNCATED : END_OK;
    end
  end

  assign send_header = pending_header;
  assign send_main = ~pending_header & pending_main & ~discard;
  assign send_match = ~pending_header & ~pending_main & pending_match & ~discard;
  assign send_end = ~pending_header & ~pending_main & ~pending_match & pending_end;
  assign send_sdf_event = pending_sdf_event & ~discard;
  assign send_malformed_event = ~pending_sdf_event & pending_malformed_event;
  assign group1_closes = consume & walking & group1_ends;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_header <= 1'b0;
      pending_main <= 1'b0;
      pending_match <= 1'b0;
      pending_end <= 1'b0;
      pending_sdf_event <= 1'b0;
      pending_malformed_event <= 1'b0;
      count <= '0;
    end else begin
      count <= '0;

      if (header_finishing && handled) begin
        pending_header <= 1'b1;
      end else if (op_free && send_header) begin
        pending_header <= 1'b0;
      end

      if (group1_closes || (leaf_ends && (depth == 2'd0)
                            && ((leaf_kind == KIND_CAUSE) || (leaf_kind == KIND_FSEID)))) begin
        pending_main <= 1'b1;
      end else if (discard || (op_free && send_main)) begin
        pending_main <= 1'b0;
      end

      if (group1_closes && has_pdi
          && ((group1_kind == KIND_CREATE_PDR) || (group1_kind == KIND_UPDATE_PDR))) begin
        pending_match <= 1'b1;
      end else if (discard || (op_free && send_match)) begin
        pending_match <= 1'b0;
      end

      if (finish_pending && finish_header_complete && finish_handled) begin
        pending_end <= 1'b1;
      end else if (op_free && send_end) begin
        pending_end <= 1'b0;
      end

      if (group1_closes && flow_description_seen) begin
        pending_sdf_event <= 1'b1;
      end else if (discard || (event_free && send_sdf_event)) begin
        pending_sdf_event <= 1'b0;
      end

      if (finish_pending && finish_faulty) begin
        pending_malformed_event <= 1'b1;
      end else if (event_free && send_malformed_event) begin
        pending_malformed_event <= 1'b0;
      end

      if (finish_pending) begin
        count[COUNT_MESSAGES] <= 1'b1;
        count[COUNT_MALFORMED] <= finish_faulty;
        count[COUNT_SKIPPED] <= finish_header_complete & ~finish_handled;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (leaf_ends && (depth == 2'd0) && (leaf_kind == KIND_CAUSE)) begin
      main_kind <= OP_CAUSE;
    end else if (leaf_ends && (depth == 2'd0)) begin
      main_kind <= OP_UP_FSEID;
    end else if (consume && walking && group1_ends) begin
      case (group1_kind)
        KIND_CREATE_PDR, KIND_UPDATE_PDR: main_kind <= OP_PDR_MAIN;
        KIND_CREATE_FAR, KIND_UPDATE_FAR: main_kind <= OP_FAR;
        KIND_REMOVE_PDR: main_kind <= OP_REMOVE_PDR;
        KIND_REMOVE_FAR: main_kind <= OP_REMOVE_FAR;
        default: main_kind <= OP_CREATED_PDR;
      endcase
    end
  end

  // Operation output, one a cycle in header, main, match, end order
  assign op_free = ~op_valid | op_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else if (op_free) begin
      op_valid <= send_header | send_main | send_match | send_end;
    end
  end

  always_ff @(posedge clk) begin
    if (op_free && (send_header || send_main || send_match || send_end)) begin
      op.payload <= '0;
      if (send_header) begin
        if (message_type[0]) begin
          op.kind <= OP_RESPONSE;
        end else begin
          op.kind <= OP_REQUEST;
        end
        op.payload <= {15'd0, message_type, sequence_number, flag_seid, seid};
      end else if (send_main) begin
        op.kind <= main_kind;
        case (main_kind)
          OP_PDR_MAIN: op.payload <= {12'd0, (group1_kind == KIND_UPDATE_PDR), has_precedence,
                                      has_far_id, has_pdi, pdr_id, precedence, far_id,
                                      source_interface, 12'd0};
          OP_FAR: op.payload <= {53'd0, (group1_kind == KIND_UPDATE_FAR), has_apply,
                                 has_destination, far_id, apply_action, destination_interface, 4'd0};
          OP_REMOVE_PDR: op.payload <= {96'd0, pdr_id};
          OP_REMOVE_FAR: op.payload <= {80'd0, far_id};
          OP_CAUSE: op.payload <= {104'd0, cause};
          OP_UP_FSEID: op.payload <= {48'd0, seid};
          default: op.payload <= {26'd0, has_teid, has_ue, pdr_id, teid, ue_ipv4, 4'd0};
        endcase
      end else if (send_match) begin
        op.kind <= OP_PDR_MATCH;
        op.payload <= {4'd0, has_teid, choose_teid, has_ue, choose_ue, has_qfi, has_tos, has_sdf,
                       host_check, teid, ue_ipv4, qfi, tos_value, tos_mask, 14'd0};
      end else begin
        op.kind <= OP_END;
        op.payload <= {108'd0, end_code};
      end
    end
  end

  // Host events
  assign event_free = ~event_valid | event_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else if (event_free) begin
      event_valid <= send_sdf_event | send_malformed_event;
    end
  end

  always_ff @(posedge clk) begin
    if (event_free && (send_sdf_event || send_malformed_event)) begin
      event_data.session <= 10'(SESSION_EMPTY);
      event_data.reserved <= '0;
      if (send_sdf_event) begin
        event_data.kind <= EVENT_SDF_FILTER;
        event_data.detail <= pdr_id;
      end else begin
        event_data.kind <= EVENT_MALFORMED;
        event_data.detail <= {4'd0, end_code, message_type};
      end
    end
  end

endmodule
