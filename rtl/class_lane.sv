// Classification lane. It takes one job from the front end and walks the session's
// rule list, one three-cycle hop per rule, comparing each returned PDR with the
// descriptor. The FAR of every returned PDR is requested in its return cycle, before
// the compare is known, and its data is used only when that PDR was the first match.
module class_lane
  import algenib_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              start,
  input  logic                              wake,
  input  descriptor_t                       job_descriptor,
  input  logic                              job_key_kind,
  input  session_t                          job_session,
  input  session_record_t                   job_record,
  input  rob_slot_t                         job_slot,
  output logic                              idle,
  output logic                              clock_enable,
  input  logic                              droop_stall,
  input  logic [7:0]                        walk_limit,
  input  logic [TOS_CLASSES-1:0][7:0]       tos_value,
  input  logic [TOS_CLASSES-1:0][7:0]       tos_mask,
  output logic                              rule_req,
  output logic [10:0]                       rule_index,
  input  logic                              rule_gnt,
  input  logic                              rule_rvalid,
  input  logic [127:0]                      rule_rdata,
  output logic                              far_req,
  output logic [9:0]                        far_slot,
  input  logic                              far_gnt,
  input  logic                              far_rvalid,
  input  logic [63:0]                       far_rdata,
  output logic                              result_valid,
  output rob_slot_t                         result_slot,
  output result_t                           result_data
);

  // Job
  logic [3:0] src_if_q;
  logic teid_valid_q;
  logic [31:0] teid_q;
  logic qfi_valid_q;
  logic [5:0] qfi_q;
  logic [7:0] tos_q;
  logic ue_valid_q;
  logic [31:0] ue_difference_q;
  logic key_kind_q;
  session_t session_q;
  rob_slot_t slot_q;

  // Compares that depend only on the job, registered ahead of the first return
  logic ue_match_q;
  logic [TOS_CLASSES-1:0] tos_match_q;

  // Walk state
  logic idle_q;
  logic rule_pending;
  logic [10:0] rule_index_q;
  logic [7:0] remaining_q;
  logic key_seen_q;
  logic matched_q;
  logic nohit_q;
  logic [1:0] status_q;
  logic [15:0] pdr_id_q;
  logic host_check_q;
  logic far_pending;
  logic far_sent_q;
  logic [9:0] far_slot_q;

  // Compare
  pdr_record_t rule;
  far_record_t far;
  logic teid_equal;
  logic match;
  logic carries_key;
  logic key_found;
  logic hit_now;
  logic nohit_now;
  logic next_rule;
  logic final_rule;
  logic far_issue;

  assign idle = idle_q;

  // Reset needs clock edges too, so the clock runs while rst_n is low. wake covers
  // every start.
  assign clock_enable = wake | ~idle_q | ~rst_n;

  // Job load
  always_ff @(posedge clk) begin
    if (start) begin
      src_if_q <= job_descriptor.src_if;
      teid_valid_q <= job_descriptor.teid_valid;
      teid_q <= job_descriptor.teid;
      qfi_valid_q <= job_descriptor.qfi_valid;
      qfi_q <= job_descriptor.qfi;
      tos_q <= job_descriptor.tos;
      ue_valid_q <= job_record.ue_valid;
      key_kind_q <= job_key_kind;
      session_q <= job_session;
      slot_q <= job_slot;
      if (job_descriptor.src_if == IF_ACCESS) begin
        ue_difference_q <= job_record.ue_ipv4 ^ job_descriptor.src_ipv4;
      end else begin
        ue_difference_q <= job_record.ue_ipv4 ^ job_descriptor.dst_ipv4;
      end
    end
  end

  // Reloaded in every enabled cycle, valid from the second cycle after start and
  // so ahead of the first return in the third
  always_ff @(posedge clk) begin
    ue_match_q <= ue_valid_q & (ue_difference_q == 32'd0);
    for (int c = 0; c < TOS_CLASSES; c++) begin
      tos_match_q[c] <= ((tos_q ^ tos_value[c]) & tos_mask[c]) == 8'd0;
    end
  end

  // Returned PDR against the descriptor
  assign rule = rule_rdata;
  assign teid_equal = (rule.teid == teid_q);
  assign match = (rule.src_if == src_if_q)
               & (~rule.has_teid | (teid_valid_q & teid_equal))
               & (~rule.has_ue | ue_match_q)
               & (~rule.has_qfi | (qfi_valid_q & (rule.qfi == qfi_q)))
               & (~rule.has_tos | tos_match_q[rule.tos_class]);

  // A walk that meets no PDR carrying the descriptor's key reports NO_SESSION, so
  // that a key inserted ahead of its session's switch still gives the old answer.
  assign carries_key = (key_kind_q == KIND_TEID) ? (rule.has_teid & teid_equal) : rule.has_ue;
  assign key_found = key_seen_q | carries_key;
  assign final_rule = (remaining_q == 8'd1);
  assign hit_now = match & key_found;
  assign nohit_now = (match & ~key_found) | (~match & (rule.last | final_rule));
  assign next_rule = ~match & ~rule.last & ~final_rule;

  // Rule request
  assign rule_req = rule_pending & ~droop_stall;
  assign rule_index = rule_index_q;

  // FAR request, speculative in the return cycle and retried after a match
  assign far_req = (rule_rvalid | far_pending) & ~droop_stall;
  assign far_slot = far_pending ? far_slot_q : rule.far_slot;
  assign far_issue = far_req & far_gnt;

  // Walk control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 1'b1;
      rule_pending <= 1'b0;
      far_pending <= 1'b0;
      far_sent_q <= 1'b0;
      matched_q <= 1'b0;
      nohit_q <= 1'b0;
    end else begin
      far_sent_q <= far_issue;
      nohit_q <= rule_rvalid & nohit_now;

      // A hit frees the lane in its FAR return cycle, which follows far_sent_q
      if (start) begin
        idle_q <= 1'b0;
      end else if ((far_sent_q && matched_q) || nohit_q) begin
        idle_q <= 1'b1;
      end

      if (start) begin
        rule_pending <= 1'b1;
      end else if (rule_rvalid) begin
        rule_pending <= next_rule;
      end else if (rule_gnt && rule_req) begin
        rule_pending <= 1'b0;
      end

      if (start) begin
        matched_q <= 1'b0;
      end else if (rule_rvalid) begin
        matched_q <= hit_now;
      end

      if (rule_rvalid) begin
        far_pending <= hit_now & ~far_issue;
      end else if (far_issue) begin
        far_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      rule_index_q <= job_record.head;
      remaining_q <= walk_limit;
      key_seen_q <= 1'b0;
    end else if (rule_rvalid) begin
      rule_index_q <= rule.next;
      remaining_q <= remaining_q - 8'd1;
      key_seen_q <= key_found;
    end
  end

  always_ff @(posedge clk) begin
    if (rule_rvalid) begin
      far_slot_q <= rule.far_slot;
      pdr_id_q <= rule.pdr_id;
      host_check_q <= rule.host_check;
      if (!key_found) begin
        status_q <= STATUS_NO_SESSION;
      end else if (rule.last) begin
        status_q <= STATUS_NO_RULE;
      end else begin
        status_q <= STATUS_WALK_LIMIT;
      end
    end
  end

  // Result, from the FAR return of a hit or a cycle after a walk without one
  assign far = far_rdata;
  assign result_valid = nohit_q | (far_rvalid & matched_q);
  assign result_slot = slot_q;

  always_comb begin
    result_data = '0;
    if (nohit_q) begin
      result_data.status = status_q;
      if (status_q != STATUS_NO_SESSION) begin
        result_data.session = session_q;
      end
    end else begin
      result_data.status = STATUS_HIT;
      result_data.host_check = host_check_q;
      result_data.session = session_q;
      result_data.pdr_id = pdr_id_q;
      result_data.apply_action = far.apply_action;
      result_data.dest_if = far.dest_if;
    end
  end

endmodule
