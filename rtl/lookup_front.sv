// Descriptor intake, key hop and session hop. Each accepted descriptor takes one
// of four entries, which holds it until a lane takes its job, and passes a fixed
// seven-cycle pipeline: hash, key hop over the four key ways and the stash, and
// session hop. Jobs that find no idle lane wait in order, and a descriptor without
// a session leaves as a NO_SESSION result.
module lookup_front
  import algenib_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 init_active,
  input  logic [7:0]                           init_row,
  input  logic                                 init_done,

  input  logic [127:0]                         desc_data,
  input  logic                                 desc_valid,
  output logic                                 desc_ready,

  output logic [3:0]                           key_ce,
  output logic [3:0]                           key_we,
  output logic [3:0][7:0]                      key_addr,
  output logic [3:0][127:0]                    key_wdata,
  input  logic [3:0][127:0]                    key_rdata,
  output logic [3:0]                           ses_ce,
  output logic [3:0]                           ses_we,
  output logic [3:0][7:0]                      ses_addr,
  output logic [3:0][127:0]                    ses_wdata,
  input  logic [3:0][127:0]                    ses_rdata,

  input  logic                                 eng_key_req,
  input  logic [1:0]                           eng_key_way,
  input  logic [7:0]                           eng_key_row,
  input  logic                                 eng_key_we,
  input  logic [127:0]                         eng_key_wdata,
  output logic                                 eng_key_ready,
  output logic                                 eng_key_done,
  output logic [127:0]                         eng_key_rdata,
  input  logic                                 eng_ses_req,
  input  logic [1:0]                           eng_ses_way,
  input  logic [7:0]                           eng_ses_row,
  input  logic                                 eng_ses_we,
  input  logic [127:0]                         eng_ses_wdata,
  output logic                                 eng_ses_ready,
  output logic                                 eng_ses_done,
  output logic [127:0]                         eng_ses_rdata,

  input  key_entry_t [STASH_ENTRIES-1:0]       key_stash,

  output logic                                 rob_alloc,
  input  logic                                 rob_alloc_ready,
  input  rob_slot_t                            rob_alloc_slot,
  output logic                                 result_valid,
  output rob_slot_t                            result_slot,
  output result_t                              result_data,

  input  logic [LANES-1:0]                     lane_idle,
  output logic [LANES-1:0]                     lane_start,
  output logic                                 lane_wake,
  output descriptor_t                          job_descriptor,
  output logic                                 job_key_kind,
  output session_t                             job_session,
  output session_record_t                      job_record,
  output rob_slot_t                            job_slot,

  output logic [COUNTERS-1:0]                  count
);

  localparam int ENTRIES = 4;

  typedef logic [1:0] entry_t;

  // Entries
  descriptor_t [ENTRIES-1:0] entry_descriptor;
  rob_slot_t [ENTRIES-1:0] entry_slot;
  session_t [ENTRIES-1:0] entry_session;
  session_record_t [ENTRIES-1:0] entry_record;
  logic [ENTRIES-1:0] entry_free;
  logic [ENTRIES-1:0] entry_free_next;
  logic [ENTRIES-1:0] alloc_onehot;
  entry_t alloc_entry;
  logic [ENTRIES-1:0] entry_release;

  // Intake
  descriptor_t desc_in;
  logic intake_open;
  logic intake;

  // Pipeline stages, named by the cycle in which they are used
  logic p1_valid;
  entry_t p1_entry;
  logic [3:0] p1_src_if;
  logic p1_teid_valid;
  logic [31:0] p1_teid;
  logic [31:0] p1_dst_ipv4;
  logic p1_kind;
  logic [31:0] p1_key;
  logic [3:0][7:0] p1_row;

  logic p2_valid;
  entry_t p2_entry;
  logic p2_kind;
  logic [31:0] p2_key;
  logic [3:0][7:0] p2_row;
  logic stash_hit;
  session_t stash_session;

  logic p3_valid;
  entry_t p3_entry;
  logic p3_kind;
  logic [31:0] p3_key;
  logic p3_stash_hit;
  session_t p3_stash_session;

  logic p4_valid;
  entry_t p4_entry;
  logic p4_kind;
  logic [31:0] p4_key;
  logic p4_stash_hit;
  session_t p4_stash_session;
  logic key_hit;
  session_t key_session;

  logic p5_valid;
  entry_t p5_entry;
  logic p5_hit;
  session_t p5_session;

  logic p6_valid;
  entry_t p6_entry;
  logic p6_hit;
  session_t p6_session;

  logic p7_valid;
  entry_t p7_entry;
  logic p7_hit;
  session_t p7_session;

  // Dispatch
  session_row_t live_row;
  session_record_t live_record;
  logic live_job;
  logic live_miss;
  entry_t [ENTRIES-1:0] queue_entry;
  entry_t queue_head;
  entry_t queue_tail;
  logic [2:0] queue_count;
  logic queue_waiting;
  logic any_idle;
  logic dispatch;
  logic push;
  logic pop;
  entry_t job_entry;
  logic [LANES-1:0] first_idle;

  // Engine accesses
  logic key_pending;
  logic [1:0] key_eng_way;
  logic [7:0] key_eng_row;
  logic key_eng_we;
  logic [127:0] key_eng_wdata;
  logic key_served;
  logic key_write_done;
  logic key_read_first;
  logic key_read_done;
  logic ses_pending;
  logic [1:0] ses_eng_way;
  logic [7:0] ses_eng_row;
  logic ses_eng_we;
  logic [127:0] ses_eng_wdata;
  logic ses_served;
  logic ses_write_done;
  logic ses_read_first;
  logic ses_read_done;

  logic descriptor_pulse;

  // Entry allocation, lowest free entry first
  always_comb begin
    logic seen;
    seen = 1'b0;
    alloc_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      alloc_onehot[e] = entry_free[e] & ~seen;
      if (alloc_onehot[e]) begin
        alloc_entry = entry_t'(e);
      end
      seen = seen | entry_free[e];
    end
  end

  // Intake handshake
  assign desc_in = desc_data;
  // The core reset asserts between edges, so it gates the registered ready at the port
  // at once. Inside, the flops clear at the next edge anyway.
  assign desc_ready = intake_open & rob_alloc_ready & rst_n;
  assign intake = desc_valid & intake_open & rob_alloc_ready;
  assign rob_alloc = intake;

  // One credit per free entry. Four entries and the eight cycles an entry needs at
  // least from intake to release leave the key ways idle for at least four cycles in
  // every eight, and the session ways likewise, so the engine is never starved and
  // intake needs no extra hold for it.
  always_comb begin
    entry_release = '0;
    if (dispatch) begin
      entry_release[job_entry] = 1'b1;
    end
    if (live_miss) begin
      entry_release[p7_entry] = 1'b1;
    end
  end

  assign entry_free_next = (entry_free & ~(alloc_onehot & {ENTRIES{intake}})) | entry_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_free <= '1;
      intake_open <= 1'b0;
    end else begin
      entry_free <= entry_free_next;
      intake_open <= init_done & (|entry_free_next);
    end
  end

  // Entry contents. The free entry named by alloc_entry is written in every cycle,
  // with or without a handshake, to keep desc_valid out of the wide load path.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc_onehot[e]) begin
        entry_descriptor[e] <= desc_in;
        entry_slot[e] <= rob_alloc_slot;
      end
      if (p7_valid && p7_entry == entry_t'(e)) begin
        entry_session[e] <= p7_session;
        entry_record[e] <= live_record;
      end
    end
  end

  // Stage 1: input register, key and hash
  always_ff @(posedge clk) begin
    p1_entry <= alloc_entry;
    p1_src_if <= desc_in.src_if;
    p1_teid_valid <= desc_in.teid_valid;
    p1_teid <= desc_in.teid;
    p1_dst_ipv4 <= desc_in.dst_ipv4;
  end

  assign p1_kind = (p1_src_if == IF_ACCESS && p1_teid_valid) ? KIND_TEID : KIND_UE_IPV4;
  assign p1_key = (p1_kind == KIND_TEID) ? p1_teid : p1_dst_ipv4;

  for (genvar way = 0; way < 4; way++) begin : g_hash
    assign p1_row[way] = key_hash(way, p1_kind, p1_key);
  end

  // Stage 2: key ways read, stash compared
  always_ff @(posedge clk) begin
    p2_entry <= p1_entry;
    p2_kind <= p1_kind;
    p2_key <= p1_key;
    p2_row <= p1_row;
  end

  // The stash is sampled at the edge that reads the key ways, so a key that the
  // engine moves between the stash and a way is seen in at least one of them.
  always_comb begin
    stash_hit = 1'b0;
    stash_session = '0;
    for (int e = 0; e < STASH_ENTRIES; e++) begin
      if (key_stash[e].valid && key_stash[e].kind == p2_kind && key_stash[e].key == p2_key) begin
        stash_hit = 1'b1;
        stash_session = stash_session | key_stash[e].session;
      end
    end
  end

  // Stage 3: key macro read
  always_ff @(posedge clk) begin
    p3_entry <= p2_entry;
    p3_kind <= p2_kind;
    p3_key <= p2_key;
    p3_stash_hit <= stash_hit;
    p3_stash_session <= stash_session;
  end

  // Stage 4: eight entries compared
  always_ff @(posedge clk) begin
    p4_entry <= p3_entry;
    p4_kind <= p3_kind;
    p4_key <= p3_key;
    p4_stash_hit <= p3_stash_hit;
    p4_stash_session <= p3_stash_session;
  end

  // A key may briefly sit in two places during a move, always with one session,
  // so the sessions of all matching entries are ORed.
  always_comb begin
    key_hit = p4_stash_hit;
    key_session = p4_stash_session;
    for (int way = 0; way < 4; way++) begin
      logic [127:0] row;
      row = key_rdata[way];
      for (int half = 0; half < 2; half++) begin
        key_entry_t candidate;
        candidate = row[64*half +: 64];
        if (candidate.valid && candidate.kind == p4_kind && candidate.key == p4_key) begin
          key_hit = 1'b1;
          key_session = key_session | candidate.session;
        end
      end
    end
  end

  // Stage 5: session way read
  always_ff @(posedge clk) begin
    p5_entry <= p4_entry;
    p5_hit <= key_hit;
    p5_session <= key_session;
  end

  // Stages 6 and 7
  always_ff @(posedge clk) begin
    p6_entry <= p5_entry;
    p6_hit <= p5_hit;
    p6_session <= p5_session;
    p7_entry <= p6_entry;
    p7_hit <= p6_hit;
    p7_session <= p6_session;
  end

  // Stage valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
      p5_valid <= 1'b0;
      p6_valid <= 1'b0;
      p7_valid <= 1'b0;
    end else begin
      p1_valid <= intake;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      p4_valid <= p3_valid;
      p5_valid <= p4_valid;
      p6_valid <= p5_valid;
      p7_valid <= p6_valid;
    end
  end

  // Key macro ports: initialization, descriptor read, engine
  assign key_served = key_pending & ~init_active & ~p2_valid;

  for (genvar way = 0; way < 4; way++) begin : g_key_port
    always_comb begin
      key_ce[way] = 1'b0;
      key_we[way] = 1'b0;
      key_addr[way] = p2_row[way];
      key_wdata[way] = key_eng_wdata;
      if (init_active) begin
        key_ce[way] = 1'b1;
        key_we[way] = 1'b1;
        key_addr[way] = init_row;
        key_wdata[way] = '0;
      end else if (p2_valid) begin
        key_ce[way] = 1'b1;
      end else if (key_pending && key_eng_way == 2'(way)) begin
        key_ce[way] = 1'b1;
        key_we[way] = key_eng_we;
        key_addr[way] = key_eng_row;
      end
    end
  end

  // Session macro ports. The engine can use a way that the descriptor leaves free.
  assign ses_served = ses_pending & ~init_active & ~(p5_valid & p5_hit & (p5_session[1:0] == ses_eng_way));

  for (genvar way = 0; way < 4; way++) begin : g_ses_port
    session_row_t init_content;
    logic [9:0] init_index;

    // Init content: empty SEID entry, invalid record, free chain in the head field
    always_comb begin
      init_index = {init_row, 2'(way)};
      init_content = '0;
      init_content.seid_session = session_t'(SESSION_EMPTY);
      init_content.record.head_empty = 1'b1;
      init_content.record.head = 11'h7FF;
      if (init_index < 10'(SESSIONS - 1)) begin
        init_content.record.head = 11'(init_index) + 11'd1;
      end
    end

    always_comb begin
      ses_ce[way] = 1'b0;
      ses_we[way] = 1'b0;
      ses_addr[way] = p5_session[9:2];
      ses_wdata[way] = ses_eng_wdata;
      if (init_active) begin
        ses_ce[way] = 1'b1;
        ses_we[way] = 1'b1;
        ses_addr[way] = init_row;
        ses_wdata[way] = init_content;
      end else if (p5_valid && p5_hit && p5_session[1:0] == 2'(way)) begin
        ses_ce[way] = 1'b1;
      end else if (ses_pending && ses_eng_way == 2'(way)) begin
        ses_ce[way] = 1'b1;
        ses_we[way] = ses_eng_we;
        ses_addr[way] = ses_eng_row;
      end
    end
  end

  // Engine key port
  assign eng_key_ready = ~key_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_pending <= 1'b0;
      key_write_done <= 1'b0;
      key_read_first <= 1'b0;
      key_read_done <= 1'b0;
    end else begin
      if (eng_key_req && !key_pending) begin
        key_pending <= 1'b1;
      end else if (key_served) begin
        key_pending <= 1'b0;
      end
      key_write_done <= key_served & key_eng_we;
      key_read_first <= key_served & ~key_eng_we;
      key_read_done <= key_read_first;
    end
  end

  always_ff @(posedge clk) begin
    if (eng_key_req && !key_pending) begin
      key_eng_way <= eng_key_way;
      key_eng_row <= eng_key_row;
      key_eng_we <= eng_key_we;
      key_eng_wdata <= eng_key_wdata;
    end
  end

  assign eng_key_done = key_write_done | key_read_done;
  assign eng_key_rdata = key_rdata[key_eng_way];

  // Engine session port
  assign eng_ses_ready = ~ses_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ses_pending <= 1'b0;
      ses_write_done <= 1'b0;
      ses_read_first <= 1'b0;
      ses_read_done <= 1'b0;
    end else begin
      if (eng_ses_req && !ses_pending) begin
        ses_pending <= 1'b1;
      end else if (ses_served) begin
        ses_pending <= 1'b0;
      end
      ses_write_done <= ses_served & ses_eng_we;
      ses_read_first <= ses_served & ~ses_eng_we;
      ses_read_done <= ses_read_first;
    end
  end

  always_ff @(posedge clk) begin
    if (eng_ses_req && !ses_pending) begin
      ses_eng_way <= eng_ses_way;
      ses_eng_row <= eng_ses_row;
      ses_eng_we <= eng_ses_we;
      ses_eng_wdata <= eng_ses_wdata;
    end
  end

  assign eng_ses_done = ses_write_done | ses_read_done;
  assign eng_ses_rdata = ses_rdata[ses_eng_way];

  // Stage 7: session record returned
  assign live_row = ses_rdata[p7_session[1:0]];
  assign live_record = live_row.record;
  assign live_job = p7_valid & p7_hit & live_record.valid & ~live_record.head_empty;
  assign live_miss = p7_valid & ~live_job;

  // Dispatch, oldest job first, to the lowest idle lane
  assign queue_waiting = (queue_count != 3'd0);
  assign any_idle = |lane_idle;
  assign dispatch = any_idle & (queue_waiting | live_job);
  assign pop = queue_waiting & any_idle;
  assign push = live_job & (queue_waiting | ~any_idle);
  assign job_entry = queue_waiting ? queue_entry[queue_head] : p7_entry;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      first_idle[lane] = lane_idle[lane] & ~seen;
      seen = seen | lane_idle[lane];
    end
  end

  assign lane_start = first_idle & {LANES{queue_waiting | live_job}};

  // The lanes' clock gates open on any job that could start, from flops only. The
  // session record's decode behind live_job is too late for a gate's enable once the
  // gate is clocked ahead of the registers by its own subtree.
  assign lane_wake = p7_valid | queue_waiting;

  assign job_descriptor = entry_descriptor[job_entry];
  assign job_slot = entry_slot[job_entry];
  assign job_session = queue_waiting ? entry_session[job_entry] : p7_session;
  assign job_record = queue_waiting ? entry_record[job_entry] : live_record;
  assign job_key_kind = (job_descriptor.src_if == IF_ACCESS && job_descriptor.teid_valid) ? KIND_TEID : KIND_UE_IPV4;

  // Wait queue of entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_entry[queue_tail] <= p7_entry;
    end
  end

  // NO_SESSION result, written a cycle after the session hop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= live_miss;
    end
  end

  always_ff @(posedge clk) begin
    result_slot <= entry_slot[p7_entry];
  end

  assign result_data.status = STATUS_NO_SESSION;
  assign result_data.host_check = 1'b0;
  assign result_data.session = '0;
  assign result_data.pdr_id = '0;
  assign result_data.apply_action = '0;
  assign result_data.dest_if = '0;
  assign result_data.reserved = '0;

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_pulse <= 1'b0;
    end else begin
      descriptor_pulse <= intake;
    end
  end

  always_comb begin
    count = '0;
    count[COUNT_DESCRIPTORS] = descriptor_pulse;
  end

endmodule
