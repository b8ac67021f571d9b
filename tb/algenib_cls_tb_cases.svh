// Vector cases written by the reference model

localparam int MAX_BEATS = 1 << 18;
localparam int MAX_DESCRIPTORS = 1 << 16;

logic [83:0] case_beats[MAX_BEATS];
logic [143:0] case_descriptors[MAX_DESCRIPTORS];
logic [127:0] case_expect[MAX_DESCRIPTORS];
logic [47:0] case_registers[64];
int case_beat_count;
int case_descriptor_count;

task automatic require_file(input string path);
  int fd;
  fd = $fopen(path, "r");
  if (fd == 0) begin
    fatal($sformatf("vector file %s is missing", path));
  end
  $fclose(fd);
endtask

task automatic load_case(input string name);
  string folder;
  folder = {case_root, "/", name};
  require_file({folder, "/n4.hex"});
  require_file({folder, "/desc.hex"});
  require_file({folder, "/expect.hex"});
  $readmemh({folder, "/n4.hex"}, case_beats);
  $readmemh({folder, "/desc.hex"}, case_descriptors);
  $readmemh({folder, "/expect.hex"}, case_expect);

  case_beat_count = -1;
  for (int i = 0; i < MAX_BEATS; i++) begin
    if (case_beats[i][83:76] == 8'hFF) begin
      case_beat_count = i;
      break;
    end
  end
  case_descriptor_count = -1;
  for (int i = 0; i < MAX_DESCRIPTORS; i++) begin
    if (case_descriptors[i][143:136] == 8'hFF) begin
      case_descriptor_count = i;
      break;
    end
  end
  if (case_beat_count < 0 || case_descriptor_count < 0) begin
    fatal($sformatf("case %s has no end marker", name));
  end
  for (int i = 1; i < case_beat_count; i++) begin
    if (case_beats[i][83:76] < case_beats[i - 1][83:76]) begin
      fatal($sformatf("case %s: N4 beat %0d goes back a phase", name, i));
    end
  end
  for (int i = 1; i < case_descriptor_count; i++) begin
    if (case_descriptors[i][143:136] < case_descriptors[i - 1][143:136]) begin
      fatal($sformatf("case %s: descriptor %0d goes back a phase", name, i));
    end
  end
  $display("case %s: %0d N4 beats, %0d descriptors", name, case_beat_count, case_descriptor_count);
endtask

function automatic desc_item_t case_item(input int index);
  desc_item_t item;
  item = '0;
  item.descriptor = case_descriptors[index][127:0];
  item.result = case_expect[index][63:0];
  item.alternative = case_expect[index][127:64];
  item.result_mask = '1;
  item.alternative_mask = '1;
  item.index = index;
  return item;
endfunction

// Register writes of the optional registers.hex, made before phase 0
task automatic apply_case_registers(input string name);
  string path;
  int fd;
  path = {case_root, "/", name, "/registers.hex"};
  fd = $fopen(path, "r");
  if (fd == 0) begin
    return;
  end
  $fclose(fd);
  // Lines past the end of the file read as all ones, which is no valid end marker
  case_registers = '{default: '1};
  $readmemh(path, case_registers);
  for (int i = 0; i < 64; i++) begin
    if (case_registers[i] == {16'hFFFF, 32'd0}) begin
      return;
    end
    if (case_registers[i][47:44] != 0) begin
      fatal($sformatf("case %s: registers.hex line %0d has address %04h", name, i, case_registers[i][47:32]));
    end
    write_ok(case_registers[i][43:32], case_registers[i][31:0], $sformatf("case %s register line %0d", name, i));
    if (case_registers[i][43:32] == REG_WALK_LIMIT && case_registers[i][7:0] != 0) begin
      walk_limit_value = int'(case_registers[i][7:0]);
    end
  end
  fatal($sformatf("case %s: registers.hex has no end marker", name));
endtask

// Another session's Modifications while the workload streams (+workload_commits=1). Session B gets
// a second core-side rule, and each Modification moves that rule ahead of rule 0x0201 or back
// behind it, so every commit copies records and the last one shows in the probe's PDR ID.
bit workload_commits = 1'b0;
bit lead_chosen = 1'b0;
int stream_commits = 0;
int commit_requests = 0;
logic [31:0] start_commit_count;
logic [31:0] start_free_records;
logic [31:0] start_no_records;
logic [31:0] start_retransmissions;
logic [23:0] commit_sequence = 24'h100000;

function automatic pdr_spec_t moving_rule(input int version);
  pdr_spec_t pdr;
  pdr = rule_b();
  pdr.pdr_id = 16'h0202;
  pdr.precedence = version % 2 == 1 ? 32'd50 : 32'd200;
  return pdr;
endfunction

function automatic void push_moving_modification();
  octets_t body;
  octets_t message;
  commit_requests++;
  put_update_pdr(body, moving_rule(commit_requests));
  put_message(message, MSG_MODIFICATION_REQUEST, up_seid(SESSION_B), commit_sequence, body);
  push_message(message);
  message.delete();
  modification_response(SESSION_B, commit_sequence, message);
  push_message(message);
  commit_sequence++;
endfunction

// Commit 1 runs alone to give the commit time. The stream then starts so that commit 2 ends
// halfway through it at the rate of 16/LANES cycles, and commit 3 starts in it. At six lanes the
// loss depends on the cycle in which the stream starts, so +commit_lead=N can start it N cycles
// into commit 2 instead.
task automatic start_commits(input int descriptors);
  octets_t body;
  octets_t message;
  logic [31:0] capability;
  longint unsigned started;
  longint unsigned commit_cycles;
  longint unsigned lead;
  int chosen_lead;
  put_node_id(body, CP_NODE_IPV4);
  put_f_seid(body, cp_seid(SESSION_B), CP_NODE_IPV4);
  put_create_far(body, far_of(SESSION_B, 1));
  put_create_pdr(body, rule_b());
  put_create_pdr(body, moving_rule(0));
  put_message(message, MSG_ESTABLISHMENT_REQUEST, 64'd0, commit_sequence, body);
  push_message(message);
  message.delete();
  establishment_response(SESSION_B, commit_sequence, message);
  push_message(message);
  commit_sequence++;
  wait_engine_idle();

  read_value(REG_FREE_PDR, start_free_records);
  read_value(REG_COUNT_BASE + 12'(4 * COUNT_NO_RECORDS), start_no_records);
  read_value(REG_COUNT_BASE + 12'(4 * COUNT_RETRANSMISSIONS), start_retransmissions);
  read_value(REG_COUNT_BASE + 12'(4 * COUNT_COMMITTED), start_commit_count);
  read_value(REG_CAPABILITY, capability);

  push_moving_modification();
  wait_n4_sent(200000);
  started = cycle;
  push_moving_modification();
  wait_counter(COUNT_COMMITTED, start_commit_count + 32'd1, 2000, "commit counter after the first Modification");
  commit_cycles = cycle - started;
  wait_n4_sent(200000);
  started = cycle;
  push_moving_modification();
  lead = longint'(descriptors) * 8 / longint'(capability[3:0]);
  lead = commit_cycles > lead ? commit_cycles - lead : 0;
  lead_chosen = $value$plusargs("commit_lead=%d", chosen_lead);
  if (lead_chosen) begin
    lead = longint'(chosen_lead);
  end
  $display("workload: a Modification commits in %0d cycles alone, the stream starts %0d cycles into the next",
           commit_cycles, lead);
  wait_core_cycles(int'(lead));
endtask

// One Modification always waits behind the running commit until the last descriptor is taken
task automatic feed_commits();
  logic [31:0] first;
  logic [31:0] last;
  logic [31:0] commits;
  read_value(REG_COUNT_BASE + 12'(4 * COUNT_COMMITTED), first);
  last = first;
  while (desc_queue.size() > 0 || desc_valid) begin
    if (n4_queue.size() == 0) begin
      push_moving_modification();
    end
    read_value(REG_COUNT_BASE + 12'(4 * COUNT_COMMITTED), commits);
    if (commits != last) begin
      $display("workload: commit %0d ended by cycle %0d, %0d descriptors taken", commits - start_commit_count, cycle,
               measure_accepted);
      last = commits;
    end
  end
  stream_commits = int'(last - first);
endtask

task automatic check_commits();
  desc_item_t probe;
  result_t mask;
  wait_engine_idle();
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_COMMITTED), start_commit_count + 32'(commit_requests), '1,
              "commit counter after the Modifications");
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_NO_RECORDS), start_no_records, '1,
              "no-records counter after the Modifications");
  read_expect(REG_COUNT_BASE + 12'(4 * COUNT_RETRANSMISSIONS), start_retransmissions, '1,
              "retransmission counter after the Modifications");
  read_expect(REG_FREE_PDR, start_free_records, '1, "FREE_PDR after the Modifications");
  // A chosen start can put the whole stream inside one commit
  if (stream_commits < 1 && !lead_chosen) begin
    fail("no commit ended during the stream");
  end

  // Session B's index follows from the case's Deletions, so it is not compared
  mask = '1;
  mask.session = '0;
  probe = '0;
  probe.descriptor = probe_descriptor(PROBE_B);
  probe.result = make_result(STATUS_HIT, 10'd0, moving_rule(commit_requests).precedence < rule_b().precedence ?
                             16'h0202 : rule_b().pdr_id, far_of(SESSION_B, 1).apply_action, far_of(SESSION_B, 1).dest_if);
  probe.alternative = probe.result;
  probe.result_mask = mask;
  probe.alternative_mask = mask;
  probe.index = case_descriptor_count;
  desc_queue.push_back(probe);
  wait_results(4000);
endtask

// Phases in order: beats, then (unless race) an idle engine, then descriptors, then every result
task automatic play_case(input string name, input bit measure);
  int beat;
  int descriptor;
  int phase;
  int phase_beats;
  int race_list[$];
  int plain_list[$];
  longint unsigned beat_base;
  int limit;

  load_case(name);
  apply_case_registers(name);
  beat = 0;
  descriptor = 0;
  while (beat < case_beat_count || descriptor < case_descriptor_count) begin
    phase = 256;
    if (beat < case_beat_count) begin
      phase = int'(case_beats[beat][83:76]);
    end
    if (descriptor < case_descriptor_count && int'(case_descriptors[descriptor][143:136]) < phase) begin
      phase = int'(case_descriptors[descriptor][143:136]);
    end

    race_list.delete();
    plain_list.delete();
    while (descriptor < case_descriptor_count && int'(case_descriptors[descriptor][143:136]) == phase) begin
      if (case_descriptors[descriptor][128]) begin
        race_list.push_back(descriptor);
      end else begin
        plain_list.push_back(descriptor);
      end
      descriptor++;
    end

    beat_base = n4_accepted;
    phase_beats = 0;
    while (beat < case_beat_count && int'(case_beats[beat][83:76]) == phase) begin
      n4_queue.push_back(case_beats[beat]);
      beat++;
      phase_beats++;
    end

    // Race descriptors go out spread over the phase's beats
    foreach (race_list[i]) begin
      limit = 0;
      while (n4_accepted - beat_base < longint'((i + 1) * phase_beats / (race_list.size() + 1)) && limit < 200000) begin
        @(posedge core_clock);
        limit++;
      end
      desc_queue.push_back(case_item(race_list[i]));
    end

    if (phase_beats > 0) begin
      wait_engine_idle();
    end
    if (measure && workload_commits && plain_list.size() > 0) begin
      start_commits(plain_list.size());
    end
    measure_enable = measure;
    foreach (plain_list[i]) begin
      desc_queue.push_back(case_item(plain_list[i]));
    end
    if (measure && workload_commits && plain_list.size() > 0) begin
      feed_commits();
    end
    wait_results(200000);
    measure_enable = 1'b0;
  end

  if (results_checked != longint'(case_descriptor_count)) begin
    fail($sformatf("case %s: %0d results for %0d descriptors", name, results_checked, case_descriptor_count));
  end
  if (errors > 0) begin
    dump_counters();
  end
endtask

// Counters and events, printed after a failure to help find its cause
task automatic dump_counters();
  logic [31:0] rdata;
  logic [31:0] count;
  string names[COUNTERS] = '{"messages", "committed", "rejected", "table full", "no records", "retransmissions",
                             "malformed", "skipped", "descriptors", "hits", "timeouts", "refused"};
  for (int i = 0; i < COUNTERS; i++) begin
    read_value(REG_COUNT_BASE + 12'(4 * i), rdata);
    $display("counter %0d (%s): %0d", i, names[i], rdata);
  end
  read_value(REG_EVENT_COUNT, count);
  for (int i = 0; i < int'(count); i++) begin
    read_value(REG_EVENT, rdata);
    $display("event %0d: kind %0d session %0d detail %04h", i, rdata[31:28], rdata[27:18], rdata[17:2]);
  end
endtask

task automatic start_design();
  #(1.0ns + real'($urandom_range(99)) * 0.1ns);
  pulse_reset(1'b1, 1'b1, 40.0 + 3.0 * real'($urandom_range(9)));
  checks_armed = 1'b1;
  wait_apb_cycles(4);
  wait_core_ready();
endtask

task automatic run_vector_case(input string name);
  case (name)
    "basic": begin
      desc_gap_percent = 20;
      res_ready_percent = 80;
    end
    "protocol": begin
      desc_gap_percent = 10;
      res_ready_percent = 70;
      n4_gap_percent = 20;
    end
    "reuse": begin
      res_ready_percent = 90;
    end
    default: begin
    end
  endcase
  start_design();
  play_case(name, 1'b0);
endtask

task automatic run_workload();
  logic [31:0] capability;
  real per_descriptor;
  workload_commits = $test$plusargs("workload_commits=1");
  start_design();
  read_value(REG_CAPABILITY, capability);
  play_case("workload", 1'b1);
  if (workload_commits) begin
    check_commits();
  end
  if (measure_accepted == 0) begin
    fail("workload accepted no descriptor");
    per_descriptor = 0.0;
  end else begin
    per_descriptor = real'(measure_valid_cycles) / real'(measure_accepted);
  end
  $display("workload: %0d descriptors in %0d offered cycles", measure_accepted, measure_valid_cycles);
  if (workload_commits) begin
    $display("workload: %0d commits of another session during the stream", stream_commits);
    $display("FIGURE commit_descriptor_cycles %0.3f", per_descriptor);
    $display("FIGURE stream_commits %0d", stream_commits);
  end else begin
    $display("FIGURE descriptor_cycles %0.3f", per_descriptor);
  end
  $display("FIGURE lanes %0d", capability[3:0]);
endtask
