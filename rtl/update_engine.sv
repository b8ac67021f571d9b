// Update engine of the classifier slice. Each request's operations are
// stored in free PDR records as they arrive, closed by a trailer record, and
// the trailers of pending requests form one chain that each response searches.
// A message is applied when its accepted response comes. The new rule list is
// built by copy-on-write, the single session record write is the switch, and
// old rows go back to the free lists only after a grace wait on the reorder
// buffer. Each session remembers the sequence number of its last commit, so
// a repeated request is dropped when it arrives.
module update_engine
  import algenib_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Initialization
  output logic                           init_active,
  output logic [7:0]                     init_row,
  output logic                           init_done,

  // Operations from the parser
  input  logic                           op_valid,
  output logic                           op_ready,
  input  operation_t                     op,

  // Key port
  output logic                           key_req,
  output logic [1:0]                     key_way,
  output logic [7:0]                     key_row,
  output logic                           key_we,
  output logic [127:0]                   key_wdata,
  input  logic                           key_ready,
  input  logic                           key_done,
  input  logic [127:0]                   key_rdata,

  // Session port
  output logic                           ses_req,
  output logic [1:0]                     ses_way,
  output logic [7:0]                     ses_row,
  output logic                           ses_we,
  output logic [127:0]                   ses_wdata,
  input  logic                           ses_ready,
  input  logic                           ses_done,
  input  logic [127:0]                   ses_rdata,

  // PDR port
  output logic                           pdr_req,
  output logic [10:0]                    pdr_index,
  output logic                           pdr_we,
  output logic [127:0]                   pdr_wdata,
  input  logic                           pdr_ready,
  input  logic                           pdr_done,
  input  logic [127:0]                   pdr_rdata,

  // FAR port
  output logic                           far_req,
  output logic [9:0]                     far_slot,
  output logic                           far_we,
  output logic [63:0]                    far_wdata,
  input  logic                           far_ready,
  input  logic                           far_done,
  input  logic [63:0]                    far_rdata,

  // Tables held in flip-flops
  output key_entry_t [STASH_ENTRIES-1:0] key_stash,
  output logic [TOS_CLASSES-1:0][7:0]    tos_value,
  output logic [TOS_CLASSES-1:0][7:0]    tos_mask,

  // Grace wait and timeout
  input  logic [ROB_SLOTS-1:0]           rob_pending,
  input  logic [11:0]                    txn_timeout,

  // Host events, counters and status
  output logic                           event_valid,
  input  logic                           event_ready,
  output event_t                         event_data,
  output logic [COUNTERS-1:0]            count,
  output logic [11:0]                    free_pdr,
  output logic [10:0]                    free_far,
  output logic [9:0]                     free_sessions,
  output logic                           busy
);

  // Largest session a commit can hold: rules, FARs and distinct TEIDs. The
  // FAR table also keeps the absent FARs beside the 8 held ones, and each
  // rule names at most one of them.
  localparam int LIST_ENTRIES = 8;
  localparam int FAR_LIMIT = 8;
  localparam int FAR_ENTRIES = FAR_LIMIT + LIST_ENTRIES;
  localparam int KEY_ENTRIES = 8;
  localparam int ENTRY_BITS = 3;
  localparam int FAR_BITS = 4;

  // Pending Establishments stop staging at this many free records, so
  // together they hold at most one transaction's share of the reserve
  localparam int ESTABLISHMENT_FLOOR = RESERVE_PDR - RESERVE_PDR / RESERVE_TRANSACTIONS;

  typedef enum logic [1:0] {
    PROCEDURE_ESTABLISHMENT,
    PROCEDURE_MODIFICATION,
    PROCEDURE_DELETION
  } procedure_t;

  typedef enum logic [1:0] {
    MODE_NONE,
    MODE_DROP,
    MODE_REQUEST,
    MODE_RESPONSE
  } mode_t;

  // Operation record, with next and last where a PDR record keeps them
  typedef struct packed {
    op_kind_t kind;
    logic [1:0] spare;
    logic last;
    logic [10:0] next;
    logic [109:0] body;
  } operation_record_t;

  // Rule of the session during a commit. Loaded rules sit at their old list
  // position and keep old_index there even when a create reuses the entry.
  // Arrival orders equal precedences (loaded by position, then created). The
  // rank is its place in the new list. A written PDI records whether its UE
  // address is the old one or the message's first, and has_ue is decided
  // from these once every operation is in.
  typedef struct packed {
    logic removed;
    logic [ENTRY_BITS-1:0] rank;
    logic [31:0] precedence;
    logic [15:0] pdr_id;
    logic has_old;
    pdr_index_t old_index;
    logic has_main;
    pdr_index_t main_op;
    logic has_match;
    pdr_index_t match_op;
    logic has_teid;
    logic [31:0] teid;
    logic has_ue;
    logic second_ue;
    logic teid_owed;
    logic ue_owed;
    logic ue_given;
    logic ue_old;
    logic ue_first;
    logic far_known;
    logic [FAR_BITS-1:0] far_index;
    logic old_has_tos;
    logic [3:0] old_tos_class;
    logic [ENTRY_BITS-1:0] arrival;
  } list_entry_t;

  // FAR of the session during a commit. A create may reuse a removed FAR's
  // entry, which then still owes its old slot to the free list (release_old).
  // An absent FAR is one that rules name but the session does not hold. Its
  // row keeps the FAR ID with action 0, so a later create finds the rules.
  typedef struct packed {
    logic [31:0] far_id;
    logic has_old;
    far_slot_t old_slot;
    far_slot_t slot;
    logic has_op;
    pdr_index_t op_index;
    logic removed;
    logic release_old;
    logic absent;
    logic rebind;
  } far_entry_t;

  // Last record of a pending request. Trailers are chained oldest first
  // through link, and the chain ends at chain_last.
  typedef struct packed {
    logic [33:0] spare;
    logic [15:0] stamp;
    pdr_index_t link;
    pdr_index_t head;
    logic [11:0] records;
    procedure_t procedure;
    logic [23:0] sequence_number;
  } trailer_t;

  // Write data of the PDR port, held until the access is finished
  typedef enum logic [2:0] {
    SOURCE_OPERATION,
    SOURCE_FREE,
    SOURCE_RECORD,
    SOURCE_TRAILER,
    SOURCE_RELINK,
    SOURCE_UNLINK
  } write_source_t;

  typedef enum logic [6:0] {
    STATE_INIT,
    STATE_IDLE,
    STATE_DISPATCH,
    STATE_SEARCH,
    STATE_SEARCH_READ,
    STATE_SEARCH_CHECK,
    STATE_REQUEST_SEARCHED,
    STATE_REQUEST_CHECK,
    STATE_REQUEST_RECORD,
    STATE_REQUEST_MEMORY,
    STATE_REQUEST_REPEATED,
    STATE_REQUEST_STORE,
    STATE_STORE_WRITE,
    STATE_RESPONSE_SEARCHED,
    STATE_TRAILER,
    STATE_TRAILER_WRITE,
    STATE_APPEND,
    STATE_APPEND_WRITE,
    STATE_APPENDED,
    STATE_UNLINK,
    STATE_UNLINK_WRITE,
    STATE_UNLINKED,
    STATE_EMIT,
    STATE_EXPIRE_CHECK,
    STATE_EXPIRE_DECIDE,
    STATE_PDR_WAIT,
    STATE_FAR_WAIT,
    STATE_SEID_WAIT,
    STATE_KEY_WAIT,
    STATE_TOS_WAIT,
    STATE_PUSH,
    STATE_PUSH_DONE,
    STATE_GRACE_START,
    STATE_GRACE_WAIT,
    STATE_COMMIT,
    STATE_COMMIT_LOOKUP,
    STATE_COMMIT_FOUND,
    STATE_RECORD_LOADED,
    STATE_SCAN,
    STATE_SCAN_CHECK,
    STATE_LOAD,
    STATE_LOAD_ENTRY,
    STATE_OPS,
    STATE_OP_COMPARE,
    STATE_OP_APPLY,
    STATE_CREATED,
    STATE_CREATED_COMPARE,
    STATE_CREATED_APPLY,
    STATE_ANALYZE,
    STATE_ANALYZE_FAR,
    STATE_ANALYZE_FAR_SET,
    STATE_ANALYZE_RANK,
    STATE_ANALYZE_BIND,
    STATE_ANALYZE_KEY,
    STATE_ANALYZE_KEY_COMPARE,
    STATE_ANALYZE_KEY_SET,
    STATE_ANALYZE_MODE,
    STATE_ANALYZE_FRESH,
    STATE_ANALYZE_COUNT,
    STATE_ADMIT,
    STATE_SESSION_TAKEN,
    STATE_FARS,
    STATE_FAR_TAKEN,
    STATE_FAR_OLD_READ,
    STATE_FAR_OP_READ,
    STATE_FAR_WRITE,
    STATE_FAR_WRITTEN,
    STATE_LIST,
    STATE_LIST_PICK,
    STATE_LIST_TAKEN,
    STATE_LIST_OLD,
    STATE_LIST_MAIN,
    STATE_LIST_MAIN_LOADED,
    STATE_LIST_MATCH,
    STATE_LIST_MATCH_LOADED,
    STATE_LIST_TOS,
    STATE_LIST_WRITE,
    STATE_LIST_WRITTEN,
    STATE_KEY_REMOVE,
    STATE_KEY_REMOVE_READ,
    STATE_KEY_REMOVE_COMPARE,
    STATE_KEY_REMOVE_CHECK,
    STATE_KEY_REMOVED,
    STATE_SWITCH,
    STATE_MEMORY_WRITE,
    STATE_SWITCH_WRITE,
    STATE_SWITCHED,
    STATE_SEID_INSERTED,
    STATE_KEY_INSERT,
    STATE_KEY_INSERTED,
    STATE_FREE_LIST,
    STATE_FREE_FARS,
    STATE_FREE_FAR_WRITTEN,
    STATE_FREE_REQUEST,
    STATE_FREE_RESPONSE,
    STATE_FINISH
  } state_t;

  state_t state;
  state_t resume;
  state_t push_resume;
  state_t emit_resume;
  state_t search_resume;

  // Memory ports
  logic pdr_start;
  logic pdr_write;
  pdr_index_t pdr_address;
  write_source_t pdr_source;
  logic pdr_finished;
  logic [127:0] pdr_read_data;
  logic far_start;
  logic far_write;
  far_slot_t far_address;
  logic far_freeing;
  logic far_finished;
  logic [63:0] far_read_data;

  access_port #(
    .DATA_BITS(128)
  ) u_pdr_port (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (pdr_start),
    .write    (pdr_write),
    .finished (pdr_finished),
    .read_data(pdr_read_data),
    .req      (pdr_req),
    .ready    (pdr_ready),
    .done     (pdr_done),
    .rdata    (pdr_rdata)
  );

  access_port #(
    .DATA_BITS(64)
  ) u_far_port (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (far_start),
    .write    (far_write),
    .finished (far_finished),
    .read_data(far_read_data),
    .req      (far_req),
    .ready    (far_ready),
    .done     (far_done),
    .rdata    (far_rdata)
  );

  // Views of the read data, each state using a few fields
  /* verilator lint_off UNUSEDSIGNAL */
  pdr_record_t pdr_read_record;
  operation_record_t operation_read;
  far_record_t far_read_record;
  /* verilator lint_on UNUSEDSIGNAL */

  assign pdr_read_record = pdr_record_t'(pdr_read_data);
  assign operation_read = operation_record_t'(pdr_read_data);
  assign far_read_record = far_record_t'(far_read_data);

  // Relocation path of a cuckoo insert, one for both tables because the
  // engine never runs a key and a SEID command at once
  localparam int PATH_POSITIONS = 17;

  logic [PATH_POSITIONS-1:0][10:0] path;
  logic path_write;
  logic [4:0] path_write_index;
  logic [10:0] path_write_position;
  logic [4:0] path_index;
  logic [10:0] path_probe;
  logic [4:0] path_length;
  logic [10:0] path_current;
  logic [10:0] path_previous;
  logic path_loop;
  logic key_path_write;
  logic [4:0] key_path_write_index;
  logic [10:0] key_path_write_position;
  logic [4:0] key_path_index;
  logic [10:0] key_path_probe;
  logic [4:0] key_path_length;
  logic seid_path_write;
  logic [4:0] seid_path_write_index;
  logic [10:0] seid_path_write_position;
  logic [4:0] seid_path_index;
  logic [10:0] seid_path_probe;
  logic [4:0] seid_path_length;

  // A table drives zeros on its path ports outside its own search
  assign path_write = key_path_write | seid_path_write;
  assign path_write_index = key_path_write_index | seid_path_write_index;
  assign path_write_position = key_path_write_position | seid_path_write_position;
  assign path_index = key_path_index | seid_path_index;
  assign path_probe = key_path_probe | seid_path_probe;
  assign path_length = key_path_length | seid_path_length;

  always_ff @(posedge clk) begin
    if (path_write) begin
      path[path_write_index] <= path_write_position;
    end
  end

  assign path_current = path[path_index];
  assign path_previous = path[path_index - 5'd1];

  always_comb begin
    path_loop = 1'b0;
    for (int p = 0; p < PATH_POSITIONS; p++) begin
      if (p <= int'(path_length) && path[p] == path_probe) begin
        path_loop = 1'b1;
      end
    end
  end

  // SEID table and session records
  session_record_t new_record;
  logic seid_lookup_start;
  logic seid_insert_start;
  logic seid_remove_start;
  logic record_read_start;
  logic record_write_start;
  logic [63:0] seid_argument;
  session_t session_argument;
  logic seid_finished;
  logic seid_hit;
  session_t seid_hit_session;
  logic seid_failed;
  /* verilator lint_off UNUSEDSIGNAL */
  session_record_t record_loaded;
  /* verilator lint_on UNUSEDSIGNAL */

  seid_table u_seid_table (
    .clk                (clk),
    .rst_n              (rst_n),
    .lookup_start       (seid_lookup_start),
    .insert_start       (seid_insert_start),
    .remove_start       (seid_remove_start),
    .record_read_start  (record_read_start),
    .record_write_start (record_write_start),
    .seid               (seid_argument),
    .session            (session_argument),
    .record             (new_record),
    .finished           (seid_finished),
    .hit                (seid_hit),
    .hit_session        (seid_hit_session),
    .failed             (seid_failed),
    .record_read        (record_loaded),
    .ses_req            (ses_req),
    .ses_way            (ses_way),
    .ses_row            (ses_row),
    .ses_we             (ses_we),
    .ses_wdata          (ses_wdata),
    .ses_ready          (ses_ready),
    .ses_done           (ses_done),
    .ses_rdata          (ses_rdata),
    .path_write         (seid_path_write),
    .path_write_index   (seid_path_write_index),
    .path_write_position(seid_path_write_position),
    .path_index         (seid_path_index),
    .path_probe         (seid_path_probe),
    .path_length        (seid_path_length),
    .path_current       (path_current),
    .path_previous      (path_previous),
    .path_loop          (path_loop)
  );

  // Key table
  logic key_insert_start;
  logic key_remove_start;
  logic key_kind_argument;
  logic [31:0] key_argument;
  logic [7:0] refcount_argument;
  logic key_finished;
  logic key_failed;

  key_table u_key_table (
    .clk                (clk),
    .rst_n              (rst_n),
    .insert_start       (key_insert_start),
    .remove_start       (key_remove_start),
    .kind               (key_kind_argument),
    .key                (key_argument),
    .session            (session_argument),
    .refcount           (refcount_argument),
    .finished           (key_finished),
    .failed             (key_failed),
    .key_req            (key_req),
    .key_way            (key_way),
    .key_row            (key_row),
    .key_we             (key_we),
    .key_wdata          (key_wdata),
    .key_ready          (key_ready),
    .key_done           (key_done),
    .key_rdata          (key_rdata),
    .path_write         (key_path_write),
    .path_write_index   (key_path_write_index),
    .path_write_position(key_path_write_position),
    .path_index         (key_path_index),
    .path_probe         (key_path_probe),
    .path_length        (key_path_length),
    .path_current       (path_current),
    .path_previous      (path_previous),
    .path_loop          (path_loop),
    .key_stash          (key_stash)
  );

  // ToS classes
  logic tos_acquire_start;
  logic tos_finished;
  logic tos_full;
  logic [3:0] tos_class;
  logic tos_release;
  logic [3:0] tos_release_class;
  logic tos_apply;
  logic tos_discard;
  logic [7:0] tos_request_value;
  logic [7:0] tos_request_mask;

  tos_table u_tos_table (
    .clk             (clk),
    .rst_n           (rst_n),
    .acquire_start   (tos_acquire_start),
    .value           (tos_request_value),
    .mask            (tos_request_mask),
    .acquire_finished(tos_finished),
    .acquire_full    (tos_full),
    .acquire_class   (tos_class),
    .release_valid   (tos_release),
    .release_class   (tos_release_class),
    .releases_apply  (tos_apply),
    .releases_discard(tos_discard),
    .tos_value       (tos_value),
    .tos_mask        (tos_mask)
  );

  // Free lists
  pdr_index_t free_pdr_head;
  far_slot_t free_far_head;
  session_t free_session_head;

  // Records and FAR slots held by committed sessions, for admission
  logic [10:0] committed_pdr;
  logic [9:0] committed_far;

  // Chain of pending requests, oldest first, and the time in units of 1024 cycles
  logic chain_valid;
  pdr_index_t chain_first;
  pdr_index_t chain_last;
  logic [9:0] age_prescaler;
  logic [15:0] tick;
  logic expire_due;
  logic [15:0] expire_age;

  // Chain search and its result
  procedure_t search_procedure;
  logic [23:0] search_sequence;
  pdr_index_t search_cursor;
  pdr_index_t search_previous;
  logic search_has_previous;
  logic found;
  pdr_index_t found_trailer;
  pdr_index_t found_previous;
  logic found_has_previous;
  pdr_index_t found_head;
  pdr_index_t found_link;
  logic [11:0] found_records;
  pdr_index_t relink_target;

  // Newest request sequence number seen, and the last commit of a session
  logic newest_valid;
  logic [23:0] newest_sequence;
  session_t message_session;
  logic [7:0] remembered_high;
  session_record_t memory_record;
  logic memory_select;

  // Message being received
  mode_t mode;
  operation_t operation;
  /* verilator lint_off UNUSEDSIGNAL */
  op_message_t message;
  /* verilator lint_on UNUSEDSIGNAL */
  procedure_t message_procedure;
  pdr_index_t message_first;
  pdr_index_t message_tail;
  logic [11:0] message_records;
  logic [23:0] message_sequence;
  logic [7:0] response_cause;
  logic response_has_cause;
  logic response_has_fseid;
  logic response_accepted;

  // Commit context
  logic committing;
  logic committed;
  logic [23:0] commit_sequence;
  procedure_t commit_procedure;
  logic [63:0] commit_seid;
  session_t commit_session;
  pdr_index_t request_head;
  pdr_index_t request_tail;
  logic [11:0] request_records;
  pdr_index_t response_head;
  pdr_index_t response_tail;
  logic [11:0] response_records;
  logic [11:0] walk_remaining;
  pdr_index_t walk_index;
  pdr_index_t walk_current;
  logic load_more;
  logic removal_pass;
  logic overflow;
  logic pdr_changed;
  logic far_pdr_mode;
  logic keys_removed;

  // Working list, FARs and keys
  list_entry_t [LIST_ENTRIES-1:0] list;
  logic [LIST_ENTRIES-1:0] list_fresh;
  logic [4:0] list_count;
  logic [4:0] old_count;
  logic [ENTRY_BITS-1:0] created_order;
  far_entry_t [FAR_ENTRIES-1:0] fars;
  logic [4:0] far_count;
  logic [KEY_ENTRIES-1:0][31:0] key_teid;
  logic [KEY_ENTRIES-1:0][3:0] key_old_count;
  logic [KEY_ENTRIES-1:0][3:0] key_new_count;
  logic [4:0] key_count;
  logic [31:0] old_ue;
  logic [3:0] old_ue_count;
  logic first_ue_valid;
  logic [31:0] first_ue;
  logic [31:0] new_ue;
  logic [3:0] new_ue_count;

  // Compare results, registered
  logic [LIST_ENTRIES-1:0] id_match;
  logic [LIST_ENTRIES-1:0] ahead;
  logic [FAR_ENTRIES-1:0] far_match;
  logic [KEY_ENTRIES-1:0] key_match;
  logic [FAR_ENTRIES-1:0] far_replaced;

  // Cursors and build registers. The FAR passes keep a cursor of their own,
  // which takes the FAR table's selects off the rule cursor's fan-out.
  logic [4:0] cursor;
  logic [4:0] far_cursor;
  logic [9:0] scan_slot;
  logic current_valid;
  logic [ENTRY_BITS-1:0] current_index;
  logic [ENTRY_BITS-1:0] build_position;
  /* verilator lint_off UNUSEDSIGNAL */
  list_entry_t build_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  pdr_record_t build;
  pdr_index_t build_index;
  logic successor_valid;
  pdr_index_t successor;
  logic [2:0] ahead_valid;
  logic [2:0][2:0] ahead_bank;
  pdr_index_t candidate;
  logic predecessor_valid;
  pdr_index_t predecessor;
  logic [2:0] skips;
  logic [4:0] fresh_count;
  logic [4:0] far_created;
  logic [4:0] far_removed;
  logic [4:0] far_replaced_count;
  logic tos_was_full;
  logic [4:0] prefix_records;

  // Trailers: the one read last, a new one, and the one read with a new link
  trailer_t trailer_read;
  trailer_t trailer_new;
  trailer_t trailer_relinked;
  logic [15:0] trailer_age;

  assign trailer_read = trailer_t'(operation_read.body);
  assign trailer_age = tick - trailer_read.stamp;

  always_comb begin
    trailer_new = '0;
    trailer_new.stamp = tick;
    trailer_new.head = message_first;
    trailer_new.records = message_records + 12'd1;
    trailer_new.procedure = message_procedure;
    trailer_new.sequence_number = message_sequence;
    trailer_relinked = trailer_read;
    trailer_relinked.link = relink_target;
  end

  // A session's third of its spare record, and the sequence number compares.
  // The remembered number is forgotten once it is 2**22 behind the newest.
  logic [1:0] memory_lane;
  logic [53:0] memory_bits;
  logic [15:0] memory_low;
  logic [53:0] memory_update;
  logic [23:0] remembered;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] remembered_lag;
  logic [23:0] remembered_lead;
  /* verilator lint_on UNUSEDSIGNAL */
  logic repeated;
  logic [23:0] newest_lead;

  assign memory_lane = committing ? commit_session[9:8] : message_session[9:8];
  assign memory_bits = record_loaded;

  always_comb begin
    memory_update = memory_bits;
    case (memory_lane)
      2'd0: begin
        memory_low = memory_bits[15:0];
        memory_update[15:0] = commit_sequence[15:0];
      end
      2'd1: begin
        memory_low = memory_bits[33:18];
        memory_update[33:18] = commit_sequence[15:0];
      end
      default: begin
        memory_low = memory_bits[51:36];
        memory_update[51:36] = commit_sequence[15:0];
      end
    endcase
  end

  assign remembered = {remembered_high, memory_low};
  assign remembered_lag = newest_sequence - remembered;
  assign remembered_lead = remembered - message_sequence;
  // Registered, and read a cycle after the spare record arrives
  always_ff @(posedge clk) begin
    repeated <= remembered_lag[23:22] == 2'b00 && !remembered_lead[23];
  end
  assign newest_lead = message.sequence_number - newest_sequence;

  // No record left for the request being staged
  logic staging_full;

  assign staging_full = free_pdr == 12'd0 ||
                        (message_procedure == PROCEDURE_ESTABLISHMENT && free_pdr <= 12'(ESTABLISHMENT_FLOOR));

  // Push of a chain of records onto the free list
  pdr_index_t push_head;
  pdr_index_t push_tail;
  logic [11:0] push_records;

  // Grace wait
  logic [ROB_SLOTS-1:0] grace_pending;

  // Host event waiting for the output register
  event_kind_t emit_kind;
  logic [15:0] emit_detail;

  assign message = op_message_t'(operation.payload);
  assign seid_argument = committing ? commit_seid : message.seid;

  // Fields of an operation record just read
  /* verilator lint_off UNUSEDSIGNAL */
  op_pdr_main_t read_main;
  op_pdr_match_t read_match;
  op_far_t read_far;
  op_created_pdr_t read_created;
  op_message_t message_read;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] read_pdr_id;
  logic [31:0] read_far_id;

  assign read_main = op_pdr_main_t'({2'b00, operation_read.body});
  assign read_match = op_pdr_match_t'({2'b00, operation_read.body});
  assign tos_request_value = read_match.tos_value;
  assign tos_request_mask = read_match.tos_mask;
  assign read_far = op_far_t'({2'b00, operation_read.body});
  assign read_created = op_created_pdr_t'({2'b00, operation_read.body});
  assign message_read = op_message_t'({2'b00, operation_read.body});

  always_comb begin
    case (operation_read.kind)
      OP_REMOVE_PDR: read_pdr_id = operation_read.body[15:0];
      OP_CREATED_PDR: read_pdr_id = read_created.pdr_id;
      default: read_pdr_id = read_main.pdr_id;
    endcase
    read_far_id = operation_read.kind == OP_REMOVE_FAR ? operation_read.body[31:0] : read_far.far_id;
  end

  // Live entries, and the lowest free entry for a create
  logic [LIST_ENTRIES-1:0] live;
  logic [FAR_ENTRIES-1:0] far_live;
  logic list_room;
  logic [ENTRY_BITS-1:0] list_free;
  logic far_room;
  logic [FAR_BITS-1:0] far_free;
  logic [4:0] far_held;

  always_comb begin
    list_room = 1'b0;
    list_free = '0;
    for (int i = LIST_ENTRIES - 1; i >= 0; i--) begin
      live[i] = i < int'(list_count) && !list[i].removed;
      if (!live[i]) begin
        list_room = 1'b1;
        list_free = ENTRY_BITS'(i);
      end
    end
    far_room = 1'b0;
    far_free = '0;
    far_held = '0;
    for (int j = FAR_ENTRIES - 1; j >= 0; j--) begin
      far_live[j] = j < int'(far_count) && !fars[j].removed;
      if (!far_live[j]) begin
        far_room = 1'b1;
        far_free = FAR_BITS'(j);
      end
      far_held = far_held + 5'(far_live[j] && !fars[j].absent);
    end
  end

  // The FAR ID to look up is registered from the read data in the cycle
  // that ends the read, so the compare starts from a flop. The field is
  // chosen by analysis_read, set when the read is issued.
  logic analysis_read;
  logic [31:0] far_probe;

  always_ff @(posedge clk) begin
    far_probe <= analysis_read ? read_main.far_id : read_far_id;
  end

  // The cursor's rule is registered before the rank compares, so a rank is
  // ready two cycles after the cursor moves
  logic [31:0] pivot_precedence;
  logic [ENTRY_BITS:0] pivot_order;

  always_ff @(posedge clk) begin
    pivot_precedence <= list[cursor[ENTRY_BITS-1:0]].precedence;
    pivot_order <= {!list[cursor[ENTRY_BITS-1:0]].has_old, list[cursor[ENTRY_BITS-1:0]].arrival};
  end

  // Kind of the operation record just read, registered the same way
  logic read_is_main;
  logic read_is_match;
  logic read_is_far;
  logic read_is_remove_pdr;
  logic read_is_remove_far;

  always_ff @(posedge clk) begin
    read_is_main <= operation_read.kind == OP_PDR_MAIN;
    read_is_match <= operation_read.kind == OP_PDR_MATCH;
    read_is_far <= operation_read.kind == OP_FAR;
    read_is_remove_pdr <= operation_read.kind == OP_REMOVE_PDR;
    read_is_remove_far <= operation_read.kind == OP_REMOVE_FAR;
  end

  // The scanned FAR row belongs to the session, registered the same way
  logic scan_hit;

  always_ff @(posedge clk) begin
    scan_hit <= far_read_record.valid && far_read_record.session == commit_session;
  end

  // UE address compares of the read data, registered the same way
  logic match_ue_old;
  logic match_ue_first;
  logic created_ue_old;
  logic created_ue_first;

  always_ff @(posedge clk) begin
    match_ue_old <= read_match.ue_ipv4 == old_ue;
    match_ue_first <= read_match.ue_ipv4 == first_ue;
    created_ue_old <= read_created.ue_ipv4 == old_ue;
    created_ue_first <= read_created.ue_ipv4 == first_ue;
  end

  // Compares against the working tables, one set each, registered. A rule
  // is ahead of the cursor's rule by precedence, then by arrival.
  always_ff @(posedge clk) begin
    for (int i = 0; i < LIST_ENTRIES; i++) begin
      id_match[i] <= live[i] && list[i].pdr_id == read_pdr_id;
      ahead[i] <= live[i] &&
                  (list[i].precedence < pivot_precedence ||
                   (list[i].precedence == pivot_precedence && {!list[i].has_old, list[i].arrival} < pivot_order));
    end
    for (int j = 0; j < FAR_ENTRIES; j++) begin
      far_match[j] <= far_live[j] && fars[j].far_id == far_probe;
    end
    for (int k = 0; k < KEY_ENTRIES; k++) begin
      key_match[k] <= k < int'(key_count) && key_teid[k] == key_argument;
    end
  end

  // Encoders of the registered compare vectors
  logic id_hit;
  logic [ENTRY_BITS-1:0] id_index;
  logic far_hit;
  logic [FAR_BITS-1:0] far_hit_index;
  logic key_hit;
  logic [ENTRY_BITS-1:0] key_hit_index;

  always_comb begin
    id_hit = |id_match;
    far_hit = |far_match;
    key_hit = |key_match;
    id_index = '0;
    far_hit_index = '0;
    key_hit_index = '0;
    for (int i = LIST_ENTRIES - 1; i >= 0; i--) begin
      if (id_match[i]) begin
        id_index = ENTRY_BITS'(i);
      end
    end
    for (int i = FAR_ENTRIES - 1; i >= 0; i--) begin
      if (far_match[i]) begin
        far_hit_index = FAR_BITS'(i);
      end
    end
    for (int i = KEY_ENTRIES - 1; i >= 0; i--) begin
      if (key_match[i]) begin
        key_hit_index = ENTRY_BITS'(i);
      end
    end
  end

  // FAR slot of a loaded record among the scanned FARs
  logic loaded_far_known;
  logic [FAR_BITS-1:0] loaded_far_index;

  always_comb begin
    loaded_far_known = 1'b0;
    loaded_far_index = '0;
    for (int j = FAR_ENTRIES - 1; j >= 0; j--) begin
      if (j < int'(far_count) && fars[j].has_old && fars[j].old_slot == pdr_read_record.far_slot) begin
        loaded_far_known = 1'b1;
        loaded_far_index = FAR_BITS'(j);
      end
    end
  end

  // The old UE address stays while a rule that the message leaves unwritten
  // carries it. Otherwise the message's first address is taken.
  logic keep_ue;
  logic [FAR_ENTRIES-1:0] referenced;

  always_comb begin
    keep_ue = 1'b0;
    referenced = '0;
    for (int i = 0; i < LIST_ENTRIES; i++) begin
      if (live[i] && list[i].has_old && !list[i].has_match && list[i].has_ue) begin
        keep_ue = 1'b1;
      end
      if (live[i] && list[i].far_known) begin
        referenced[list[i].far_index] = 1'b1;
      end
    end
  end

  // Counts over the working tables
  logic [4:0] live_count;
  logic [4:0] ahead_count;
  logic [3:0] ue_users;
  logic [ENTRY_BITS-1:0] last_fresh;
  logic any_fresh;
  logic [4:0] created_count;
  logic [4:0] removed_count;
  logic [4:0] replaced_count;

  always_comb begin
    live_count = '0;
    ahead_count = '0;
    ue_users = '0;
    any_fresh = 1'b0;
    last_fresh = '0;
    for (int i = 0; i < LIST_ENTRIES; i++) begin
      live_count = live_count + 5'(live[i]);
      ahead_count = ahead_count + 5'(ahead[i]);
      if (live[i]) begin
        ue_users = ue_users + 4'(list[i].has_ue);
        if (list_fresh[i] && list[i].rank >= last_fresh) begin
          any_fresh = 1'b1;
          last_fresh = list[i].rank;
        end
      end
    end
    created_count = '0;
    removed_count = '0;
    replaced_count = '0;
    for (int j = 0; j < FAR_ENTRIES; j++) begin
      if (j < int'(far_count)) begin
        created_count = created_count + 5'(fars[j].has_op && !fars[j].has_old && !fars[j].removed);
        removed_count = removed_count + 5'((fars[j].has_old && fars[j].removed) || fars[j].release_old);
        replaced_count = replaced_count + 5'(far_replaced[j]);
      end
    end
  end

  // A kept rule whose successor in the new list is not its old successor
  // must be copied too, so that its next pointer can change. The rank sum
  // is 5 bits wide, because rank 7 plus 1 must not wrap to the head's rank.
  logic [LIST_ENTRIES-1:0] link_changed;

  always_comb begin
    for (int e = 0; e < LIST_ENTRIES; e++) begin
      link_changed[e] = 1'b1;
      if (e < LIST_ENTRIES - 1 && e + 1 < int'(old_count) && live[e + 1] && list[e + 1].has_old &&
          5'(list[e + 1].rank) == 5'(list[e].rank) + 5'd1) begin
        link_changed[e] = 1'b0;
      end
      if (e == int'(old_count) - 1 && 5'(list[e].rank) == live_count - 5'd1) begin
        link_changed[e] = 1'b0;
      end
    end
  end

  // Rules at a place in the new list: the first shared one, and the one to build
  logic shared_found;
  logic [ENTRY_BITS-1:0] shared_position;
  logic [ENTRY_BITS-1:0] cursor_position;

  always_comb begin
    shared_found = 1'b0;
    shared_position = '0;
    cursor_position = '0;
    for (int i = LIST_ENTRIES - 1; i >= 0; i--) begin
      if (live[i] && 5'(list[i].rank) == fresh_count) begin
        shared_found = 1'b1;
        shared_position = ENTRY_BITS'(i);
      end
      if (live[i] && 5'(list[i].rank) == cursor - 5'd1) begin
        cursor_position = ENTRY_BITS'(i);
      end
    end
  end

  // Admission: growth counted against what committed sessions hold, so
  // staged operation records and copies awaiting a grace wait never refuse
  logic pdr_grows;
  logic [4:0] pdr_growth;
  logic far_grows;
  logic [4:0] far_growth;
  logic [4:0] slots_needed;
  logic refuse;

  always_comb begin
    pdr_grows = live_count > old_count;
    pdr_growth = live_count - old_count;
    far_grows = far_created > far_removed;
    far_growth = far_created - far_removed;
    slots_needed = far_created + (far_pdr_mode ? far_replaced_count : 5'd0);
    refuse = overflow;
    if (commit_procedure == PROCEDURE_ESTABLISHMENT && free_sessions == 10'd0) begin
      refuse = 1'b1;
    end
    if (pdr_grows && 12'(committed_pdr) + 12'(pdr_growth) > 12'(PDR_RECORDS - RESERVE_PDR)) begin
      refuse = 1'b1;
    end
    if (12'(fresh_count) > free_pdr) begin
      refuse = 1'b1;
    end
    if (far_grows && 11'(committed_far) + 11'(far_growth) > 11'(FAR_ROWS - RESERVE_FAR)) begin
      refuse = 1'b1;
    end
    if (11'(slots_needed) > free_far) begin
      refuse = 1'b1;
    end
  end

  // Key inserts of one cursor position, the session's UE address last
  logic ue_remove_due;
  logic key_insert_due;
  logic [31:0] key_due;
  logic key_due_kind;
  logic [3:0] key_due_count;

  assign ue_remove_due = old_ue_count != 4'd0 && (new_ue_count == 4'd0 || new_ue != old_ue);

  always_comb begin
    if (cursor < key_count) begin
      key_due_kind = KIND_TEID;
      key_due = key_teid[cursor[ENTRY_BITS-1:0]];
      key_due_count = key_new_count[cursor[ENTRY_BITS-1:0]];
      key_insert_due = key_new_count[cursor[ENTRY_BITS-1:0]] != key_old_count[cursor[ENTRY_BITS-1:0]];
    end else begin
      key_due_kind = KIND_UE_IPV4;
      key_insert_due = new_ue_count != 4'd0 && (old_ue_count != new_ue_count || new_ue != old_ue);
      key_due = new_ue;
      key_due_count = new_ue_count;
    end
  end

  // Next free row of a popped FAR slot
  far_slot_t far_next_free;

  assign far_next_free = far_read_record.far_id[9:0];

  assign build_entry = list[build_position];

  // Banks of the shared records that follow the last new one
  logic [2:0] tail_valid;
  logic [2:0][2:0] tail_bank;

  always_comb begin
    tail_valid = '0;
    tail_bank = '0;
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < LIST_ENTRIES; i++) begin
        if (live[i] && 5'(list[i].rank) == fresh_count + 5'(k)) begin
          tail_valid[k] = 1'b1;
          tail_bank[k] = list[i].old_index[2:0];
        end
      end
    end
  end

  // A new record skips free records in the banks of the three records after
  // it, so that any four rules in a row sit in four banks and lanes on the
  // same list don't queue at one bank. At most seven are skipped.
  logic bank_clash;

  always_comb begin
    bank_clash = 1'b0;
    for (int k = 0; k < 3; k++) begin
      if (ahead_valid[k] && ahead_bank[k] == candidate[2:0]) begin
        bank_clash = 1'b1;
      end
    end
  end

  // Last fields of a new record: next, FAR slot, keys and host check. A rule
  // that names no FAR at all points at the last slot, a zero row that is never
  // on the free chain, so a lane reads action 0 and interface 0. pdi_check
  // keeps the PDI's share of host_check, so a rule copied without its PDI
  // loses the flag when its FAR turns up.
  pdr_record_t build_final;
  logic far_usable;
  logic pdi_check;

  assign far_usable = build_entry.far_known && !fars[build_entry.far_index].absent;
  assign pdi_check = build.pdi_check || build_entry.second_ue || build_entry.teid_owed || build_entry.ue_owed;

  always_comb begin
    build_final = build;
    build_final.reserved = '0;
    build_final.last = !successor_valid;
    build_final.next = successor_valid ? successor : 11'd0;
    build_final.far_slot = build_entry.far_known ? fars[build_entry.far_index].slot : far_slot_t'(FAR_ROWS - 1);
    build_final.has_teid = build_entry.has_teid;
    build_final.teid = build_entry.has_teid ? build_entry.teid : 32'd0;
    build_final.has_ue = build_entry.has_ue;
    build_final.pdi_check = pdi_check;
    build_final.host_check = pdi_check || !far_usable;
  end

  // Record of a commit's session after the switch. Its state byte keeps bits
  // 23:16 of the commit's sequence number, and bits 15:0 go to the session's
  // third of a spare record (index 768 + session mod 256).
  always_comb begin
    new_record.valid = 1'b1;
    new_record.head_empty = !successor_valid;
    new_record.head = successor;
    new_record.ue_valid = new_ue_count != 4'd0;
    new_record.ue_ipv4 = new_ue_count != 4'd0 ? new_ue : 32'd0;
    new_record.state = commit_sequence[23:16];
    if (memory_select) begin
      new_record = memory_record;
    end else if (commit_procedure == PROCEDURE_DELETION) begin
      new_record.valid = 1'b0;
      new_record.head_empty = 1'b1;
      new_record.head = 11'(free_session_head);
      new_record.ue_valid = 1'b0;
      new_record.ue_ipv4 = '0;
      new_record.state = '0;
    end
  end

  // FAR row of a create or update
  far_record_t far_build;

  always_comb begin
    far_build.valid = 1'b1;
    far_build.absent = fars[far_cursor[FAR_BITS-1:0]].absent;
    far_build.session = commit_session;
    far_build.far_id = fars[far_cursor[FAR_BITS-1:0]].far_id;
    far_build.apply_action = '0;
    far_build.dest_if = '0;
    if (fars[far_cursor[FAR_BITS-1:0]].has_old) begin
      far_build.apply_action = far_read_record.apply_action;
      far_build.dest_if = far_read_record.dest_if;
    end
    if (read_far.has_apply) begin
      far_build.apply_action = read_far.apply_action;
    end
    if (read_far.has_dest) begin
      far_build.dest_if = read_far.dest_if;
    end
    if (fars[far_cursor[FAR_BITS-1:0]].absent) begin
      far_build.apply_action = '0;
      far_build.dest_if = '0;
    end
  end

  // Freed FAR row, chained through its FAR ID field
  far_record_t far_freed;

  always_comb begin
    far_freed = '0;
    far_freed.far_id = {21'd0, 1'b0, free_far_head};
    if (free_far == 11'd0) begin
      far_freed.far_id = {21'd0, 11'h7FF};
    end
  end

  // Registered decodes of the states that write the working tables. Each is
  // set on the transition into its state, so the wide table writes don't hang
  // on the decode of the state register. The assertions hold them to the state.
  logic other_pass;
  logic scan_checking;
  logic loading;
  logic applying;
  logic created_applying;
  logic far_setting;
  logic ranking;

  assign other_pass = commit_procedure == PROCEDURE_MODIFICATION &&
                      (operation_read.kind == OP_REMOVE_PDR || operation_read.kind == OP_REMOVE_FAR) != removal_pass;

  always_ff @(posedge clk) begin
    scan_checking <= rst_n && state == STATE_FAR_WAIT && far_finished && resume == STATE_SCAN_CHECK;
    loading <= rst_n && state == STATE_PDR_WAIT && pdr_finished && resume == STATE_LOAD_ENTRY;
    applying <= rst_n && state == STATE_OP_COMPARE && !other_pass;
    created_applying <= rst_n && state == STATE_CREATED_COMPARE;
    far_setting <= rst_n && state == STATE_ANALYZE_FAR && read_main.has_far_id;
    ranking <= rst_n && ((state == STATE_ANALYZE_FAR && !read_main.has_far_id) || state == STATE_ANALYZE_FAR_SET ||
                         state == STATE_ANALYZE_RANK);
  end

  // Checked from the first reset on, since a power-up state is arbitrary
  logic decodes_checked = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decodes_checked <= 1'b1;
    end
    if (rst_n && decodes_checked) begin
      assert (scan_checking == (state == STATE_SCAN_CHECK));
      assert (loading == (state == STATE_LOAD_ENTRY));
      assert (applying == (state == STATE_OP_APPLY));
      assert (created_applying == (state == STATE_CREATED_APPLY));
      assert (far_setting == (state == STATE_ANALYZE_FAR_SET));
      assert (ranking == (state == STATE_ANALYZE_KEY));
    end
  end

  // One rule of the working list is written a cycle. Every entry builds its
  // own update, so the write needs no indexed read of the list.
  logic list_write;
  logic [ENTRY_BITS-1:0] list_target;
  list_entry_t [LIST_ENTRIES-1:0] list_next;
  logic [LIST_ENTRIES-1:0] fresh_next;

  always_comb begin
    list_write = 1'b0;
    list_target = id_index;
    if (loading) begin
      list_target = list_count[ENTRY_BITS-1:0];
    end else if (applying && read_is_main && !read_main.update) begin
      list_target = list_free;
    end else if (applying && read_is_match) begin
      list_target = current_index;
    end else if (far_setting || ranking) begin
      list_target = cursor[ENTRY_BITS-1:0];
    end
    case (1'b1)
      loading,
      far_setting,
      ranking: begin
        list_write = 1'b1;
      end
      applying: begin
        case (1'b1)
          read_is_main: list_write = read_main.update ? id_hit : !id_hit && list_room;
          read_is_match: list_write = current_valid;
          read_is_remove_pdr: list_write = id_hit;
          default: begin
          end
        endcase
      end
      created_applying: begin
        list_write = id_hit;
      end
      default: begin
      end
    endcase

    for (int i = 0; i < LIST_ENTRIES; i++) begin
      list_next[i] = list[i];
      fresh_next[i] = list_fresh[i];
      case (1'b1)
        loading: begin
          list_next[i] = '0;
          fresh_next[i] = 1'b0;
          list_next[i].precedence = pdr_read_record.precedence;
          list_next[i].pdr_id = pdr_read_record.pdr_id;
          list_next[i].has_old = 1'b1;
          list_next[i].old_index = walk_current;
          list_next[i].has_teid = pdr_read_record.has_teid;
          list_next[i].teid = pdr_read_record.teid;
          list_next[i].has_ue = pdr_read_record.has_ue;
          list_next[i].far_known = loaded_far_known;
          list_next[i].far_index = loaded_far_index;
          list_next[i].old_has_tos = pdr_read_record.has_tos;
          list_next[i].old_tos_class = pdr_read_record.tos_class;
          list_next[i].arrival = list_count[ENTRY_BITS-1:0];
        end

        applying: begin
          case (1'b1)
            read_is_main: begin
              if (!read_main.update) begin
                list_next[i] = '0;
                list_next[i].old_index = list[i].old_index;
                list_next[i].arrival = created_order;
                list_next[i].precedence = read_main.precedence;
                list_next[i].pdr_id = read_main.pdr_id;
              end else begin
                if (read_main.has_precedence) begin
                  list_next[i].precedence = read_main.precedence;
                end
              end
              list_next[i].has_main = 1'b1;
              list_next[i].main_op = walk_current;
              // A new FAR ID is bound in the analysis
              if (read_main.has_far_id) begin
                list_next[i].far_known = 1'b0;
              end
              fresh_next[i] = 1'b1;
            end
            read_is_match: begin
              list_next[i].has_match = 1'b1;
              list_next[i].match_op = walk_current;
              fresh_next[i] = 1'b1;
              list_next[i].has_teid = read_match.has_teid && !read_match.choose_teid;
              list_next[i].teid = read_match.teid;
              list_next[i].teid_owed = read_match.has_teid && read_match.choose_teid;
              list_next[i].has_ue = 1'b0;
              list_next[i].second_ue = 1'b0;
              list_next[i].ue_owed = read_match.has_ue && read_match.choose_ue;
              list_next[i].ue_given = read_match.has_ue && !read_match.choose_ue;
              list_next[i].ue_old = match_ue_old;
              list_next[i].ue_first = !first_ue_valid || match_ue_first;
            end
            read_is_remove_pdr: begin
              list_next[i].removed = 1'b1;
            end
            default: begin
            end
          endcase
        end

        created_applying: begin
          fresh_next[i] = 1'b1;
          if (read_created.has_teid) begin
            list_next[i].has_teid = 1'b1;
            list_next[i].teid = read_created.teid;
            list_next[i].teid_owed = 1'b0;
          end
          if (read_created.has_ue && list[i].ue_owed) begin
            list_next[i].ue_owed = 1'b0;
            list_next[i].ue_given = 1'b1;
            list_next[i].ue_old = created_ue_old;
            list_next[i].ue_first = !first_ue_valid || created_ue_first;
          end
        end

        far_setting: begin
          list_next[i].far_known = far_hit || far_room;
          list_next[i].far_index = far_hit ? far_hit_index : far_free;
        end

        ranking: begin
          list_next[i].rank = ahead_count[ENTRY_BITS-1:0];
          if (list[i].has_match) begin
            list_next[i].has_ue = list[i].ue_given && (keep_ue ? list[i].ue_old : list[i].ue_first);
            list_next[i].second_ue = list[i].ue_given && !list_next[i].has_ue;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // FAR table writes. Each entry is picked by a one-hot select and builds
  // its update from its own fields, so no indexed read of the table sits in
  // front of the write. The lowest match and the lowest free entry are taken.
  logic [FAR_ENTRIES-1:0] far_hit_select;
  logic [FAR_ENTRIES-1:0] far_free_select;
  logic [FAR_ENTRIES-1:0] far_absent;

  always_comb begin
    for (int j = 0; j < FAR_ENTRIES; j++) begin
      far_hit_select[j] = far_match[j];
      far_free_select[j] = !far_live[j];
      for (int k = 0; k < j; k++) begin
        far_hit_select[j] = far_hit_select[j] && !far_match[k];
        far_free_select[j] = far_free_select[j] && far_live[k];
      end
      far_absent[j] = fars[j].absent;
    end
  end

  // Write cases, at most one a cycle
  logic far_scan_take;
  logic far_create;
  logic far_modify;
  logic far_remove;
  logic far_absent_set;
  logic far_slot_take;
  logic far_absent_drop;
  far_entry_t far_scanned;
  far_entry_t far_fresh;

  always_comb begin
    far_scan_take = scan_checking && scan_hit &&
                    far_count != 5'(FAR_ENTRIES);
    far_create = applying && read_is_far && !read_far.update;
    far_modify = applying && read_is_far && read_far.update;
    far_remove = applying && read_is_remove_far;
    far_absent_set = far_setting && !far_hit;
    far_slot_take = state == STATE_FAR_TAKEN;
    far_absent_drop = state == STATE_CREATED && walk_remaining == 12'd0;

    far_scanned = '0;
    far_scanned.far_id = far_read_record.far_id;
    far_scanned.has_old = 1'b1;
    far_scanned.old_slot = scan_slot;
    far_scanned.slot = scan_slot;
    far_scanned.removed = commit_procedure == PROCEDURE_DELETION;
    far_scanned.absent = far_read_record.absent;

    // A Create FAR, or an absent FAR named by a rule of the analysis
    far_fresh = '0;
    far_fresh.far_id = analysis_read ? read_main.far_id : read_far.far_id;
    far_fresh.has_op = 1'b1;
    far_fresh.op_index = analysis_read ? list[cursor[ENTRY_BITS-1:0]].main_op : walk_current;
    far_fresh.absent = analysis_read;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < FAR_ENTRIES; j++) begin
      if (far_scan_take && far_count[FAR_BITS-1:0] == FAR_BITS'(j)) begin
        fars[j] <= far_scanned;
      end

      // A new entry may reuse a removed one, whose old slot is still owed
      if (((far_create && !far_hit) || far_absent_set) && far_free_select[j]) begin
        fars[j] <= far_fresh;
        fars[j].old_slot <= fars[j].old_slot;
        fars[j].release_old <= j < int'(far_count) && ((fars[j].has_old && fars[j].removed) || fars[j].release_old);
      end

      // A Create FAR of an absent ID makes it held
      if (far_create && far_hit_select[j] && fars[j].absent) begin
        fars[j].absent <= 1'b0;
        fars[j].rebind <= 1'b1;
        fars[j].has_op <= 1'b1;
        fars[j].op_index <= walk_current;
      end

      if (far_modify && far_hit_select[j] && !fars[j].absent) begin
        fars[j].has_op <= 1'b1;
        fars[j].op_index <= walk_current;
      end

      // A FAR that rules still name stays as an absent row
      if (far_remove && far_hit_select[j] && !fars[j].absent) begin
        if (referenced[j]) begin
          fars[j].absent <= 1'b1;
          fars[j].rebind <= 1'b1;
          fars[j].has_op <= 1'b1;
          fars[j].op_index <= walk_current;
        end else begin
          fars[j].removed <= 1'b1;
        end
      end

      if (far_slot_take && far_cursor[FAR_BITS-1:0] == FAR_BITS'(j)) begin
        fars[j].slot <= free_far_head;
      end

      // Absent FARs that no rule names are dropped before the analysis looks
      // up the rules' FAR IDs, so the absent entries never outnumber the rules
      // and the table has room for each one that the analysis adds.
      if (far_absent_drop && far_live[j] && fars[j].absent && !referenced[j]) begin
        fars[j].removed <= 1'b1;
      end
    end
  end

  // Rules to copy because their FAR moves, or their successor changes
  logic [LIST_ENTRIES-1:0] copy_marks;

  always_comb begin
    for (int i = 0; i < LIST_ENTRIES; i++) begin
      copy_marks[i] = (list[i].far_known && far_replaced[list[i].far_index]) || link_changed[i];
    end
  end

  // Removals that touch other entries: the rules of a removed FAR are copied,
  // and created rules arriving after a removed created rule move up so that
  // arrivals stay dense.
  logic far_drop;
  logic arrival_drop;

  assign far_drop = far_remove && |(far_hit_select & ~far_absent);
  assign arrival_drop = applying && read_is_remove_pdr && id_hit && !list[id_index].has_old;

  always_ff @(posedge clk) begin
    for (int i = 0; i < LIST_ENTRIES; i++) begin
      if (list_write && list_target == ENTRY_BITS'(i)) begin
        list[i] <= list_next[i];
        list_fresh[i] <= fresh_next[i];
      end
    end
    for (int i = 0; i < LIST_ENTRIES; i++) begin
      if (far_drop && list[i].far_known && list[i].far_index == far_hit_index) begin
        list_fresh[i] <= 1'b1;
      end
      if (arrival_drop && live[i] && !list[i].has_old && list[i].arrival > list[id_index].arrival) begin
        list[i].arrival <= list[i].arrival - ENTRY_BITS'(1);
      end
    end
    if (state == STATE_ANALYZE_FRESH) begin
      list_fresh <= list_fresh | copy_marks;
    end
  end

  // Port requests from the held address and the selected write data
  assign pdr_index = pdr_address;

  always_comb begin
    case (pdr_source)
      SOURCE_OPERATION: begin
        pdr_wdata = {operation.kind, 2'b00, pdr_read_record.last, pdr_read_record.next, operation.payload[109:0]};
      end
      SOURCE_FREE: begin
        pdr_wdata = '0;
        pdr_wdata[121] = free_pdr == 12'd0;
        pdr_wdata[120:110] = free_pdr_head;
      end
      SOURCE_TRAILER: begin
        pdr_wdata = {OP_END, 2'b00, pdr_read_record.last, pdr_read_record.next, trailer_new};
      end
      SOURCE_RELINK: begin
        pdr_wdata = {pdr_read_data[127:110], trailer_relinked};
      end
      SOURCE_UNLINK: begin
        pdr_wdata = '0;
        pdr_wdata[121] = pdr_read_record.last;
        pdr_wdata[120:110] = pdr_read_record.next;
      end
      default: begin
        pdr_wdata = build_final;
      end
    endcase
  end

  assign pdr_we = pdr_write;
  assign far_slot = far_address;
  assign far_we = far_write;
  assign far_wdata = far_freeing ? far_freed : far_build;

  // Busy from the start of a message to the end of its staging or commit
  assign busy = chain_valid || committing || mode != MODE_NONE || state != STATE_IDLE;
  assign op_ready = state == STATE_IDLE && !(mode == MODE_NONE && expire_due);

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_INIT;
      init_row <= '0;
      init_active <= 1'b1;
      init_done <= 1'b0;
      free_pdr_head <= '0;
      free_far_head <= '0;
      free_session_head <= '0;
      free_pdr <= 12'(PDR_RECORDS);
      free_far <= 11'(FAR_ROWS - 1);
      free_sessions <= 10'(SESSIONS);
      committed_pdr <= '0;
      committed_far <= '0;
      chain_valid <= 1'b0;
      age_prescaler <= '0;
      tick <= '0;
      expire_due <= 1'b0;
      newest_valid <= 1'b0;
      newest_sequence <= '0;
      memory_select <= 1'b0;
      mode <= MODE_NONE;
      committing <= 1'b0;
      event_valid <= 1'b0;
      count <= '0;
      pdr_start <= 1'b0;
      far_start <= 1'b0;
      seid_lookup_start <= 1'b0;
      seid_insert_start <= 1'b0;
      seid_remove_start <= 1'b0;
      record_read_start <= 1'b0;
      record_write_start <= 1'b0;
      key_insert_start <= 1'b0;
      key_remove_start <= 1'b0;
      tos_acquire_start <= 1'b0;
      tos_release <= 1'b0;
      tos_apply <= 1'b0;
      tos_discard <= 1'b0;
    end else begin
      count <= '0;
      pdr_start <= 1'b0;
      far_start <= 1'b0;
      seid_lookup_start <= 1'b0;
      seid_insert_start <= 1'b0;
      seid_remove_start <= 1'b0;
      record_read_start <= 1'b0;
      record_write_start <= 1'b0;
      key_insert_start <= 1'b0;
      key_remove_start <= 1'b0;
      tos_acquire_start <= 1'b0;
      tos_release <= 1'b0;
      tos_apply <= 1'b0;
      tos_discard <= 1'b0;
      if (event_valid && event_ready) begin
        event_valid <= 1'b0;
      end

      // Time in units of 1024 cycles, and a look at the oldest request each unit
      age_prescaler <= age_prescaler + 10'd1;
      if (age_prescaler == 10'h3FF) begin
        tick <= tick + 16'd1;
        expire_due <= 1'b1;
      end

      case (state)
        // Every memory owner clears and chains its rows meanwhile
        STATE_INIT: begin
          init_row <= init_row + 8'd1;
          if (init_row == 8'hFF) begin
            state <= STATE_IDLE;
            init_active <= 1'b0;
            init_done <= 1'b1;
          end
        end

        STATE_IDLE: begin
          if (mode == MODE_NONE && expire_due) begin
            if (chain_valid) begin
              pdr_start <= 1'b1;
              pdr_write <= 1'b0;
              pdr_address <= chain_first;
              resume <= STATE_EXPIRE_CHECK;
              state <= STATE_PDR_WAIT;
            end else begin
              expire_due <= 1'b0;
            end
          end else if (op_valid) begin
            operation <= op;
            state <= STATE_DISPATCH;
          end
        end

        STATE_DISPATCH: begin
          state <= STATE_IDLE;
          case (operation.kind)
            OP_REQUEST,
            OP_RESPONSE: begin
              // A message that never saw its end is discarded
              if (mode == MODE_REQUEST || mode == MODE_RESPONSE) begin
                free_pdr_head <= message_first;
                free_pdr <= free_pdr + message_records;
              end else begin
                message_first <= free_pdr_head;
              end
              message_records <= '0;
              response_has_cause <= 1'b0;
              response_has_fseid <= 1'b0;
              mode <= MODE_DROP;
              if (operation.kind == OP_REQUEST) begin
                if (message.message_type == MSG_ESTABLISHMENT_REQUEST ||
                    message.message_type == MSG_MODIFICATION_REQUEST ||
                    message.message_type == MSG_DELETION_REQUEST) begin
                  message_procedure <= procedure_of(message.message_type);
                  if (!newest_valid || (newest_lead != 24'd0 && !newest_lead[23])) begin
                    newest_sequence <= message.sequence_number;
                  end
                  newest_valid <= 1'b1;
                  search_procedure <= procedure_of(message.message_type);
                  search_sequence <= message.sequence_number;
                  search_resume <= STATE_REQUEST_SEARCHED;
                  state <= STATE_SEARCH;
                end
              end else if (message.message_type == MSG_ESTABLISHMENT_RESPONSE ||
                           message.message_type == MSG_MODIFICATION_RESPONSE ||
                           message.message_type == MSG_DELETION_RESPONSE) begin
                search_procedure <= procedure_of(message.message_type);
                search_sequence <= message.sequence_number;
                search_resume <= STATE_RESPONSE_SEARCHED;
                state <= STATE_SEARCH;
              end
            end

            OP_PDR_MAIN,
            OP_PDR_MATCH,
            OP_FAR,
            OP_REMOVE_PDR,
            OP_REMOVE_FAR,
            OP_CREATED_PDR: begin
              if ((mode == MODE_REQUEST && operation.kind != OP_CREATED_PDR) ||
                  (mode == MODE_RESPONSE && operation.kind == OP_CREATED_PDR)) begin
                if (mode == MODE_REQUEST ? staging_full : free_pdr == 12'd0) begin
                  free_pdr_head <= message_first;
                  free_pdr <= free_pdr + message_records;
                  message_records <= '0;
                  mode <= MODE_DROP;
                  count[COUNT_NO_RECORDS] <= 1'b1;
                  emit_kind <= EVENT_NO_RECORDS;
                  emit_detail <= message_sequence[15:0];
                  commit_session <= session_t'(SESSION_EMPTY);
                  emit_resume <= STATE_IDLE;
                  state <= STATE_EMIT;
                end else begin
                  pdr_start <= 1'b1;
                  pdr_write <= 1'b0;
                  pdr_address <= free_pdr_head;
                  resume <= STATE_STORE_WRITE;
                  state <= STATE_PDR_WAIT;
                end
              end
            end

            OP_CAUSE: begin
              response_cause <= operation.payload[7:0];
              response_has_cause <= 1'b1;
            end

            OP_UP_FSEID: begin
              commit_seid <= operation.payload[63:0];
              response_has_fseid <= 1'b1;
            end

            // The request of a commit is loaded whether or not one starts,
            // because no commit is running here
            OP_END: begin
              mode <= MODE_NONE;
              request_head <= found_head;
              request_tail <= found_trailer;
              request_records <= found_records;
              if (mode == MODE_REQUEST && operation.payload[3:0] == END_OK) begin
                state <= STATE_TRAILER;
              end else if (mode == MODE_RESPONSE && operation.payload[3:0] == END_OK) begin
                commit_sequence <= search_sequence;
                commit_procedure <= search_procedure;
                response_head <= message_first;
                response_tail <= message_tail;
                response_records <= message_records;
                response_accepted <= response_has_cause && response_cause == CAUSE_ACCEPTED;
                committing <= 1'b1;
                committed <= 1'b0;
                commit_session <= session_t'(SESSION_EMPTY);
                state <= STATE_UNLINK;
              end else if (mode == MODE_REQUEST || mode == MODE_RESPONSE) begin
                free_pdr_head <= message_first;
                free_pdr <= free_pdr + message_records;
              end
            end

            default: begin
            end
          endcase
        end

        // Search of the pending chain for a procedure and sequence number
        STATE_SEARCH: begin
          found <= 1'b0;
          search_cursor <= chain_first;
          search_has_previous <= 1'b0;
          state <= chain_valid ? STATE_SEARCH_READ : search_resume;
        end

        STATE_SEARCH_READ: begin
          pdr_start <= 1'b1;
          pdr_write <= 1'b0;
          pdr_address <= search_cursor;
          resume <= STATE_SEARCH_CHECK;
          state <= STATE_PDR_WAIT;
        end

        STATE_SEARCH_CHECK: begin
          search_previous <= search_cursor;
          search_has_previous <= 1'b1;
          search_cursor <= trailer_read.link;
          state <= STATE_SEARCH_READ;
          if (trailer_read.sequence_number == search_sequence && trailer_read.procedure == search_procedure) begin
            found <= 1'b1;
            found_trailer <= search_cursor;
            found_previous <= search_previous;
            found_has_previous <= search_has_previous;
            found_head <= trailer_read.head;
            found_link <= trailer_read.link;
            found_records <= trailer_read.records;
            state <= search_resume;
          end else if (search_cursor == chain_last) begin
            state <= search_resume;
          end
        end

        // A request repeated while pending is dropped, so its response
        // commits the first copy
        STATE_REQUEST_SEARCHED: begin
          state <= STATE_REQUEST_STORE;
          if (found) begin
            count[COUNT_RETRANSMISSIONS] <= 1'b1;
            emit_kind <= EVENT_RETRANSMISSION;
            emit_detail <= message_sequence[15:0];
            commit_session <= session_t'(SESSION_EMPTY);
            emit_resume <= STATE_IDLE;
            state <= STATE_EMIT;
          end else if (message_procedure != PROCEDURE_ESTABLISHMENT) begin
            seid_lookup_start <= 1'b1;
            resume <= STATE_REQUEST_CHECK;
            state <= STATE_SEID_WAIT;
          end
        end

        STATE_REQUEST_CHECK: begin
          if (seid_hit) begin
            message_session <= seid_hit_session;
            session_argument <= seid_hit_session;
            record_read_start <= 1'b1;
            resume <= STATE_REQUEST_RECORD;
            state <= STATE_SEID_WAIT;
          end else begin
            emit_kind <= EVENT_UNKNOWN_SESSION;
            emit_detail <= message_sequence[15:0];
            commit_session <= session_t'(SESSION_EMPTY);
            emit_resume <= STATE_IDLE;
            state <= STATE_EMIT;
          end
        end

        // The session's last committed sequence number. Every mirrored
        // session has one, written by its Establishment.
        STATE_REQUEST_RECORD: begin
          remembered_high <= record_loaded.state;
          session_argument <= {2'b11, message_session[7:0]};
          record_read_start <= 1'b1;
          resume <= STATE_REQUEST_MEMORY;
          state <= STATE_SEID_WAIT;
        end

        STATE_REQUEST_MEMORY: begin
          state <= STATE_REQUEST_REPEATED;
        end

        STATE_REQUEST_REPEATED: begin
          state <= STATE_REQUEST_STORE;
          if (repeated) begin
            count[COUNT_RETRANSMISSIONS] <= 1'b1;
            emit_kind <= EVENT_RETRANSMISSION;
            emit_detail <= message_sequence[15:0];
            commit_session <= message_session;
            emit_resume <= STATE_IDLE;
            state <= STATE_EMIT;
          end
        end

        STATE_RESPONSE_SEARCHED: begin
          if (found) begin
            mode <= MODE_RESPONSE;
          end
          state <= STATE_IDLE;
        end

        // A finished request gets a trailer and joins the end of the chain
        STATE_TRAILER: begin
          if (staging_full) begin
            free_pdr_head <= message_first;
            free_pdr <= free_pdr + message_records;
            count[COUNT_NO_RECORDS] <= 1'b1;
            emit_kind <= EVENT_NO_RECORDS;
            emit_detail <= message_sequence[15:0];
            commit_session <= session_t'(SESSION_EMPTY);
            emit_resume <= STATE_IDLE;
            state <= STATE_EMIT;
          end else begin
            pdr_start <= 1'b1;
            pdr_write <= 1'b0;
            pdr_address <= free_pdr_head;
            resume <= STATE_TRAILER_WRITE;
            state <= STATE_PDR_WAIT;
          end
        end

        STATE_TRAILER_WRITE: begin
          pdr_start <= 1'b1;
          pdr_write <= 1'b1;
          pdr_address <= free_pdr_head;
          pdr_source <= SOURCE_TRAILER;
          message_tail <= free_pdr_head;
          free_pdr_head <= pdr_read_record.next;
          free_pdr <= free_pdr - 12'd1;
          resume <= STATE_APPEND;
          state <= STATE_PDR_WAIT;
        end

        STATE_APPEND: begin
          relink_target <= message_tail;
          state <= STATE_APPENDED;
          if (chain_valid) begin
            pdr_start <= 1'b1;
            pdr_write <= 1'b0;
            pdr_address <= chain_last;
            resume <= STATE_APPEND_WRITE;
            state <= STATE_PDR_WAIT;
          end
        end

        STATE_APPEND_WRITE: begin
          pdr_start <= 1'b1;
          pdr_write <= 1'b1;
          pdr_address <= chain_last;
          pdr_source <= SOURCE_RELINK;
          resume <= STATE_APPENDED;
          state <= STATE_PDR_WAIT;
        end

        STATE_APPENDED: begin
          if (!chain_valid) begin
            chain_first <= message_tail;
          end
          chain_valid <= 1'b1;
          chain_last <= message_tail;
          state <= STATE_IDLE;
        end

        // The answered request leaves the chain before its commit starts
        STATE_UNLINK: begin
          relink_target <= found_link;
          if (found_has_previous) begin
            pdr_start <= 1'b1;
            pdr_write <= 1'b0;
            pdr_address <= found_previous;
            resume <= STATE_UNLINK_WRITE;
            state <= STATE_PDR_WAIT;
          end else begin
            chain_first <= found_link;
            if (found_trailer == chain_last) begin
              chain_valid <= 1'b0;
            end
            state <= STATE_UNLINKED;
          end
        end

        STATE_UNLINK_WRITE: begin
          pdr_start <= 1'b1;
          pdr_write <= 1'b1;
          pdr_address <= found_previous;
          pdr_source <= SOURCE_RELINK;
          if (found_trailer == chain_last) begin
            chain_last <= found_previous;
          end
          resume <= STATE_UNLINKED;
          state <= STATE_PDR_WAIT;
        end

        STATE_UNLINKED: begin
          if (response_accepted) begin
            state <= STATE_COMMIT;
          end else begin
            // The response records were the last taken, so they go back at once
            free_pdr_head <= response_head;
            free_pdr <= free_pdr + response_records;
            response_records <= '0;
            count[COUNT_REJECTED] <= 1'b1;
            state <= STATE_FREE_REQUEST;
          end
        end

        // The request itself is the first record of its chain
        STATE_REQUEST_STORE: begin
          state <= STATE_IDLE;
          if (staging_full) begin
            count[COUNT_NO_RECORDS] <= 1'b1;
            emit_kind <= EVENT_NO_RECORDS;
            emit_detail <= message_sequence[15:0];
            commit_session <= session_t'(SESSION_EMPTY);
            emit_resume <= STATE_IDLE;
            state <= STATE_EMIT;
          end else begin
            mode <= MODE_REQUEST;
            pdr_start <= 1'b1;
            pdr_write <= 1'b0;
            pdr_address <= free_pdr_head;
            resume <= STATE_STORE_WRITE;
            state <= STATE_PDR_WAIT;
          end
        end

        // Store an operation in the record at the free head, keeping its next
        STATE_STORE_WRITE: begin
          pdr_start <= 1'b1;
          pdr_write <= 1'b1;
          pdr_address <= free_pdr_head;
          pdr_source <= SOURCE_OPERATION;
          message_tail <= free_pdr_head;
          message_records <= message_records + 12'd1;
          free_pdr_head <= pdr_read_record.next;
          free_pdr <= free_pdr - 12'd1;
          resume <= STATE_IDLE;
          state <= STATE_PDR_WAIT;
        end

        STATE_EMIT: begin
          if (!event_valid || event_ready) begin
            event_valid <= 1'b1;
            event_data.kind <= emit_kind;
            event_data.session <= commit_session;
            event_data.detail <= emit_detail;
            event_data.reserved <= '0;
            state <= emit_resume;
          end
        end

        // The oldest pending request, discarded once older than TXN_TIMEOUT
        STATE_EXPIRE_CHECK: begin
          expire_age <= trailer_age;
          state <= STATE_EXPIRE_DECIDE;
        end

        // Loaded either way, as no commit or event is pending here
        STATE_EXPIRE_DECIDE: begin
          state <= STATE_IDLE;
          request_head <= trailer_read.head;
          request_tail <= chain_first;
          request_records <= trailer_read.records;
          emit_detail <= trailer_read.sequence_number[15:0];
          if (txn_timeout != 12'd0 && expire_age >= 16'(txn_timeout)) begin
            chain_first <= trailer_read.link;
            if (chain_first == chain_last) begin
              chain_valid <= 1'b0;
            end
            response_records <= '0;
            committing <= 1'b1;
            committed <= 1'b0;
            commit_session <= session_t'(SESSION_EMPTY);
            count[COUNT_TIMEOUTS] <= 1'b1;
            emit_kind <= EVENT_TIMEOUT;
            emit_resume <= STATE_FREE_REQUEST;
            state <= STATE_EMIT;
          end else begin
            expire_due <= 1'b0;
          end
        end

        STATE_PDR_WAIT: begin
          if (pdr_finished) begin
            state <= resume;
          end
        end

        STATE_FAR_WAIT: begin
          if (far_finished) begin
            state <= resume;
          end
        end

        STATE_SEID_WAIT: begin
          if (seid_finished) begin
            state <= resume;
          end
        end

        STATE_KEY_WAIT: begin
          if (key_finished) begin
            state <= resume;
          end
        end

        STATE_TOS_WAIT: begin
          if (tos_finished) begin
            state <= resume;
          end
        end

        // Chain push: the tail's next becomes the free head
        STATE_PUSH: begin
          if (push_records == 12'd0) begin
            state <= push_resume;
          end else begin
            pdr_start <= 1'b1;
            pdr_write <= 1'b1;
            pdr_address <= push_tail;
            pdr_source <= SOURCE_FREE;
            resume <= STATE_PUSH_DONE;
            state <= STATE_PDR_WAIT;
          end
        end

        STATE_PUSH_DONE: begin
          free_pdr_head <= push_head;
          free_pdr <= free_pdr + push_records;
          state <= push_resume;
        end

        STATE_GRACE_START: begin
          grace_pending <= rob_pending;
          state <= STATE_GRACE_WAIT;
        end

        STATE_GRACE_WAIT: begin
          grace_pending <= grace_pending & rob_pending;
          if (grace_pending == '0) begin
            state <= resume;
          end
        end

        // Commit: find the session
        STATE_COMMIT: begin
          list_count <= '0;
          old_count <= '0;
          created_order <= '0;
          far_count <= '0;
          key_count <= '0;
          old_ue_count <= '0;
          first_ue_valid <= 1'b0;
          overflow <= 1'b0;
          removal_pass <= commit_procedure == PROCEDURE_MODIFICATION;
          pdr_changed <= 1'b0;
          keys_removed <= 1'b0;
          current_valid <= 1'b0;
          far_replaced <= '0;
          far_pdr_mode <= 1'b0;
          if (commit_procedure != PROCEDURE_ESTABLISHMENT) begin
            pdr_start <= 1'b1;
            pdr_write <= 1'b0;
            pdr_address <= request_head;
            resume <= STATE_COMMIT_LOOKUP;
            state <= STATE_PDR_WAIT;
          end else if (!response_has_fseid) begin
            emit_kind <= EVENT_UNKNOWN_SESSION;
            emit_detail <= commit_sequence[15:0];
            emit_resume <= STATE_FREE_REQUEST;
            state <= STATE_EMIT;
          end else begin
            seid_lookup_start <= 1'b1;
            resume <= STATE_COMMIT_FOUND;
            state <= STATE_SEID_WAIT;
          end
        end

        // The request's header SEID is kept in its first record
        STATE_COMMIT_LOOKUP: begin
          commit_seid <= message_read.seid;
          seid_lookup_start <= 1'b1;
          resume <= STATE_COMMIT_FOUND;
          state <= STATE_SEID_WAIT;
        end

        STATE_COMMIT_FOUND: begin
          walk_index <= request_head;
          walk_remaining <= request_records;
          if (commit_procedure == PROCEDURE_ESTABLISHMENT) begin
            if (seid_hit) begin
              commit_session <= seid_hit_session;
              count[COUNT_RETRANSMISSIONS] <= 1'b1;
              emit_kind <= EVENT_RETRANSMISSION;
              emit_detail <= commit_sequence[15:0];
              emit_resume <= STATE_FREE_REQUEST;
              state <= STATE_EMIT;
            end else begin
              state <= STATE_OPS;
            end
          end else if (!seid_hit) begin
            emit_kind <= EVENT_UNKNOWN_SESSION;
            emit_detail <= commit_sequence[15:0];
            emit_resume <= STATE_FREE_REQUEST;
            state <= STATE_EMIT;
          end else begin
            commit_session <= seid_hit_session;
            session_argument <= seid_hit_session;
            record_read_start <= 1'b1;
            resume <= STATE_RECORD_LOADED;
            state <= STATE_SEID_WAIT;
          end
        end

        STATE_RECORD_LOADED: begin
          load_more <= !record_loaded.head_empty;
          old_ue <= record_loaded.ue_ipv4;
          walk_current <= record_loaded.head;
          scan_slot <= '0;
          state <= STATE_SCAN;
        end

        // FAR scan, one pass over every slot
        STATE_SCAN: begin
          far_start <= 1'b1;
          far_write <= 1'b0;
          far_address <= scan_slot;
          resume <= STATE_SCAN_CHECK;
          state <= STATE_FAR_WAIT;
        end

        STATE_SCAN_CHECK: begin
          if (scan_hit) begin
            if (far_count == 5'(FAR_ENTRIES)) begin
              overflow <= 1'b1;
            end else begin
              far_count <= far_count + 5'd1;
            end
          end
          // Next slot issued at once, the scan being most of a commit's time
          scan_slot <= scan_slot + 10'd1;
          if (scan_slot == 10'h3FF) begin
            state <= STATE_LOAD;
          end else begin
            far_start <= 1'b1;
            far_write <= 1'b0;
            far_address <= scan_slot + 10'd1;
            resume <= STATE_SCAN_CHECK;
            state <= STATE_FAR_WAIT;
          end
        end

        // Old list into the working list
        STATE_LOAD: begin
          if (load_more && old_count != 5'(LIST_ENTRIES)) begin
            pdr_start <= 1'b1;
            pdr_write <= 1'b0;
            pdr_address <= walk_current;
            resume <= STATE_LOAD_ENTRY;
            state <= STATE_PDR_WAIT;
          end else if (commit_procedure == PROCEDURE_DELETION) begin
            list_count <= '0;
            state <= STATE_ANALYZE_COUNT;
          end else begin
            state <= STATE_OPS;
          end
        end

        STATE_LOAD_ENTRY: begin
          list_count <= list_count + 5'd1;
          old_count <= old_count + 5'd1;
          old_ue_count <= old_ue_count + 4'(pdr_read_record.has_ue);
          walk_current <= pdr_read_record.next;
          if (pdr_read_record.last) begin
            load_more <= 1'b0;
          end
          if (commit_procedure == PROCEDURE_DELETION && pdr_read_record.has_tos) begin
            tos_release <= 1'b1;
            tos_release_class <= pdr_read_record.tos_class;
          end
          state <= STATE_LOAD;
        end

        // Request operations. A Modification applies its removals in a
        // first pass, because the working tables hold 8 entries and a Create
        // ahead of its Remove would find them full on a swap at the limit.
        // An Establishment starts from empty tables and takes one pass.
        STATE_OPS: begin
          if (walk_remaining != 12'd0) begin
            pdr_start <= 1'b1;
            pdr_write <= 1'b0;
            pdr_address <= walk_index;
            walk_current <= walk_index;
            analysis_read <= 1'b0;
            resume <= STATE_OP_COMPARE;
            state <= STATE_PDR_WAIT;
          end else if (removal_pass) begin
            removal_pass <= 1'b0;
            walk_index <= request_head;
            walk_remaining <= request_records;
          end else begin
            walk_index <= response_head;
            walk_remaining <= response_records;
            state <= STATE_CREATED;
          end
        end

        STATE_OP_COMPARE: begin
          walk_index <= operation_read.next;
          walk_remaining <= walk_remaining - 12'd1;
          state <= STATE_OP_APPLY;
          if (other_pass) begin
            current_valid <= 1'b0;
            state <= STATE_OPS;
          end
        end

        STATE_OP_APPLY: begin
          state <= STATE_OPS;
          case (operation_read.kind)
            OP_PDR_MAIN: begin
              pdr_changed <= 1'b1;
              current_valid <= 1'b0;
              if (!read_main.update) begin
                if (id_hit) begin
                  count[COUNT_RETRANSMISSIONS] <= 1'b1;
                  emit_kind <= EVENT_RETRANSMISSION;
                  emit_detail <= read_main.pdr_id;
                  emit_resume <= STATE_OPS;
                  state <= STATE_EMIT;
                end else if (!list_room) begin
                  overflow <= 1'b1;
                end else begin
                  if (5'(list_free) == list_count) begin
                    list_count <= list_count + 5'd1;
                  end
                  created_order <= created_order + ENTRY_BITS'(1);
                  current_valid <= 1'b1;
                  current_index <= list_free;
                end
              end else if (id_hit) begin
                current_valid <= 1'b1;
                current_index <= id_index;
              end
            end

            OP_PDR_MATCH: begin
              if (current_valid) begin
                pdr_changed <= 1'b1;
                if (read_match.has_ue && !read_match.choose_ue && !first_ue_valid) begin
                  first_ue_valid <= 1'b1;
                  first_ue <= read_match.ue_ipv4;
                end
                if (list[current_index].has_old && list[current_index].old_has_tos && !list[current_index].has_match) begin
                  tos_release <= 1'b1;
                  tos_release_class <= list[current_index].old_tos_class;
                end
              end
            end

            OP_REMOVE_PDR: begin
              current_valid <= 1'b0;
              if (arrival_drop) begin
                created_order <= created_order - ENTRY_BITS'(1);
              end
              if (id_hit) begin
                pdr_changed <= 1'b1;
                if (list[id_index].has_old && list[id_index].old_has_tos && !list[id_index].has_match) begin
                  tos_release <= 1'b1;
                  tos_release_class <= list[id_index].old_tos_class;
                end
              end
            end

            OP_FAR: begin
              current_valid <= 1'b0;
              if (!read_far.update) begin
                if (|(far_hit_select & ~far_absent)) begin
                  count[COUNT_RETRANSMISSIONS] <= 1'b1;
                  emit_kind <= EVENT_RETRANSMISSION;
                  emit_detail <= read_far.far_id[15:0];
                  emit_resume <= STATE_OPS;
                  state <= STATE_EMIT;
                end else if (far_held == 5'(FAR_LIMIT) || (!far_hit && !far_room)) begin
                  overflow <= 1'b1;
                end else if (!far_hit && 5'(far_free) == far_count) begin
                  far_count <= far_count + 5'd1;
                end
              end
            end

            OP_REMOVE_FAR: begin
              current_valid <= 1'b0;
            end

            default: begin
              current_valid <= 1'b0;
            end
          endcase
        end

        // Created PDRs of the response: chosen TEIDs and UE address
        STATE_CREATED: begin
          if (walk_remaining != 12'd0) begin
            pdr_start <= 1'b1;
            pdr_write <= 1'b0;
            pdr_address <= walk_index;
            resume <= STATE_CREATED_COMPARE;
            state <= STATE_PDR_WAIT;
          end else begin
            cursor <= '0;
            state <= STATE_ANALYZE;
          end
        end

        STATE_CREATED_COMPARE: begin
          walk_index <= operation_read.next;
          walk_remaining <= walk_remaining - 12'd1;
          state <= STATE_CREATED_APPLY;
        end

        STATE_CREATED_APPLY: begin
          if (id_hit && read_created.has_ue && list[id_index].ue_owed && !first_ue_valid) begin
            first_ue_valid <= 1'b1;
            first_ue <= read_created.ue_ipv4;
          end
          state <= STATE_CREATED;
        end

        // FAR of each new or updated rule, and the new key counts
        STATE_ANALYZE: begin
          if (cursor == list_count) begin
            state <= STATE_ANALYZE_BIND;
          end else if (list[cursor[ENTRY_BITS-1:0]].removed) begin
            cursor <= cursor + 5'd1;
          end else if (list[cursor[ENTRY_BITS-1:0]].has_main) begin
            pdr_start <= 1'b1;
            pdr_write <= 1'b0;
            pdr_address <= list[cursor[ENTRY_BITS-1:0]].main_op;
            analysis_read <= 1'b1;
            resume <= STATE_ANALYZE_FAR;
            state <= STATE_PDR_WAIT;
          end else begin
            state <= STATE_ANALYZE_RANK;
          end
        end

        STATE_ANALYZE_RANK: begin
          state <= STATE_ANALYZE_KEY;
        end

        STATE_ANALYZE_FAR: begin
          state <= STATE_ANALYZE_KEY;
          if (read_main.has_far_id) begin
            state <= STATE_ANALYZE_FAR_SET;
          end
        end

        // A FAR ID that the session does not hold gets an absent entry
        STATE_ANALYZE_FAR_SET: begin
          state <= STATE_ANALYZE_KEY;
          if (!far_hit && !far_room) begin
            overflow <= 1'b1;
          end else if (!far_hit && 5'(far_free) == far_count) begin
            far_count <= far_count + 5'd1;
          end
        end

        STATE_ANALYZE_KEY: begin
          key_argument <= list[cursor[ENTRY_BITS-1:0]].teid;
          if (list[cursor[ENTRY_BITS-1:0]].has_teid) begin
            state <= STATE_ANALYZE_KEY_COMPARE;
          end else begin
            cursor <= cursor + 5'd1;
            state <= STATE_ANALYZE;
          end
        end

        STATE_ANALYZE_KEY_COMPARE: begin
          state <= STATE_ANALYZE_KEY_SET;
        end

        STATE_ANALYZE_KEY_SET: begin
          if (key_hit) begin
            key_new_count[key_hit_index] <= key_new_count[key_hit_index] + 4'd1;
          end else if (key_count == 5'(KEY_ENTRIES)) begin
            overflow <= 1'b1;
          end else begin
            key_teid[key_count[ENTRY_BITS-1:0]] <= key_argument;
            key_old_count[key_count[ENTRY_BITS-1:0]] <= 4'd0;
            key_new_count[key_count[ENTRY_BITS-1:0]] <= 4'd1;
            key_count <= key_count + 5'd1;
          end
          cursor <= cursor + 5'd1;
          state <= STATE_ANALYZE;
        end

        // Rules whose FAR turns up or goes away are rewritten, so those FARs
        // move to fresh rows
        STATE_ANALYZE_BIND: begin
          for (int j = 0; j < FAR_ENTRIES; j++) begin
            if (far_live[j] && fars[j].rebind && referenced[j]) begin
              pdr_changed <= 1'b1;
            end
          end
          state <= STATE_ANALYZE_MODE;
        end

        // A message changing FARs and rules together moves the FARs to fresh rows
        STATE_ANALYZE_MODE: begin
          for (int j = 0; j < FAR_ENTRIES; j++) begin
            far_replaced[j] <= j < int'(far_count) && pdr_changed && fars[j].has_old && fars[j].has_op && !fars[j].removed;
          end
          far_pdr_mode <= 1'b0;
          for (int j = 0; j < FAR_ENTRIES; j++) begin
            if (j < int'(far_count) && pdr_changed && fars[j].has_old && fars[j].has_op && !fars[j].removed) begin
              far_pdr_mode <= 1'b1;
            end
          end
          state <= STATE_ANALYZE_FRESH;
        end

        STATE_ANALYZE_FRESH: begin
          state <= STATE_ANALYZE_COUNT;
        end

        STATE_ANALYZE_COUNT: begin
          fresh_count <= any_fresh ? 5'(last_fresh) + 5'd1 : 5'd0;
          new_ue_count <= ue_users;
          new_ue <= keep_ue ? old_ue : first_ue;
          far_created <= created_count;
          far_removed <= removed_count;
          far_replaced_count <= replaced_count;
          state <= STATE_ADMIT;
        end

        STATE_ADMIT: begin
          cursor <= '0;
          far_cursor <= '0;
          successor_valid <= shared_found;
          successor <= list[shared_position].old_index;
          ahead_valid <= tail_valid;
          ahead_bank <= tail_bank;
          prefix_records <= shared_found ? 5'(shared_position) : old_count;
          if (commit_procedure == PROCEDURE_DELETION) begin
            state <= STATE_KEY_REMOVE;
          end else if (refuse) begin
            count[COUNT_REFUSED] <= 1'b1;
            emit_kind <= EVENT_REFUSED;
            emit_detail <= commit_sequence[15:0];
            emit_resume <= STATE_FREE_REQUEST;
            state <= STATE_EMIT;
          end else if (commit_procedure == PROCEDURE_ESTABLISHMENT) begin
            session_argument <= free_session_head;
            record_read_start <= 1'b1;
            resume <= STATE_SESSION_TAKEN;
            state <= STATE_SEID_WAIT;
          end else begin
            state <= STATE_FARS;
          end
        end

        STATE_SESSION_TAKEN: begin
          commit_session <= free_session_head;
          free_session_head <= record_loaded.head[9:0];
          free_sessions <= free_sessions - 10'd1;
          state <= STATE_FARS;
        end

        // New FAR rows, or in-place updates for a FAR-only message
        STATE_FARS: begin
          if (far_cursor == far_count) begin
            cursor <= fresh_count;
            state <= STATE_LIST;
          end else if (fars[far_cursor[FAR_BITS-1:0]].has_op && !fars[far_cursor[FAR_BITS-1:0]].removed) begin
            if (!fars[far_cursor[FAR_BITS-1:0]].has_old || far_pdr_mode) begin
              far_start <= 1'b1;
              far_write <= 1'b0;
              far_address <= free_far_head;
              resume <= STATE_FAR_TAKEN;
              state <= STATE_FAR_WAIT;
            end else begin
              state <= STATE_FAR_OLD_READ;
            end
          end else begin
            far_cursor <= far_cursor + 5'd1;
          end
        end

        STATE_FAR_TAKEN: begin
          free_far_head <= far_next_free;
          free_far <= free_far - 11'd1;
          state <= STATE_FAR_OLD_READ;
        end

        // An update keeps the old row's fields that it does not carry
        STATE_FAR_OLD_READ: begin
          state <= STATE_FAR_OP_READ;
          if (fars[far_cursor[FAR_BITS-1:0]].has_old) begin
            far_start <= 1'b1;
            far_write <= 1'b0;
            far_address <= fars[far_cursor[FAR_BITS-1:0]].old_slot;
            resume <= STATE_FAR_OP_READ;
            state <= STATE_FAR_WAIT;
          end
        end

        STATE_FAR_OP_READ: begin
          pdr_start <= 1'b1;
          pdr_write <= 1'b0;
          pdr_address <= fars[far_cursor[FAR_BITS-1:0]].op_index;
          resume <= STATE_FAR_WRITE;
          state <= STATE_PDR_WAIT;
        end

        STATE_FAR_WRITTEN: begin
          far_cursor <= far_cursor + 5'd1;
          state <= STATE_FARS;
        end

        STATE_FAR_WRITE: begin
          far_start <= 1'b1;
          far_write <= 1'b1;
          far_address <= fars[far_cursor[FAR_BITS-1:0]].slot;
          far_freeing <= 1'b0;
          resume <= STATE_FAR_WRITTEN;
          state <= STATE_FAR_WAIT;
        end

        // New records from the last changed position back to the head
        STATE_LIST: begin
          if (cursor == 5'd0) begin
            cursor <= '0;
            state <= STATE_KEY_REMOVE;
          end else begin
            build_position <= cursor_position;
            candidate <= free_pdr_head;
            predecessor_valid <= 1'b0;
            skips <= '0;
            pdr_start <= 1'b1;
            pdr_write <= 1'b0;
            pdr_address <= free_pdr_head;
            resume <= STATE_LIST_PICK;
            state <= STATE_PDR_WAIT;
          end
        end

        // Skip a clashing record, or unlink the one taken from behind the head
        STATE_LIST_PICK: begin
          if (bank_clash && !pdr_read_record.last && skips != 3'd7) begin
            candidate <= pdr_read_record.next;
            predecessor <= candidate;
            predecessor_valid <= 1'b1;
            skips <= skips + 3'd1;
            pdr_start <= 1'b1;
            pdr_write <= 1'b0;
            pdr_address <= pdr_read_record.next;
            resume <= STATE_LIST_PICK;
            state <= STATE_PDR_WAIT;
          end else if (predecessor_valid) begin
            pdr_start <= 1'b1;
            pdr_write <= 1'b1;
            pdr_address <= predecessor;
            pdr_source <= SOURCE_UNLINK;
            resume <= STATE_LIST_TAKEN;
            state <= STATE_PDR_WAIT;
          end else begin
            free_pdr_head <= pdr_read_record.next;
            state <= STATE_LIST_TAKEN;
          end
        end

        STATE_LIST_TAKEN: begin
          build_index <= candidate;
          free_pdr <= free_pdr - 12'd1;
          if (build_entry.has_old) begin
            pdr_start <= 1'b1;
            pdr_write <= 1'b0;
            pdr_address <= build_entry.old_index;
            resume <= STATE_LIST_OLD;
            state <= STATE_PDR_WAIT;
          end else begin
            state <= STATE_LIST_OLD;
          end
        end

        STATE_LIST_OLD: begin
          build <= build_entry.has_old ? pdr_read_record : pdr_record_t'(0);
          state <= STATE_LIST_MAIN;
        end

        STATE_LIST_MAIN: begin
          if (build_entry.has_main) begin
            pdr_start <= 1'b1;
            pdr_write <= 1'b0;
            pdr_address <= build_entry.main_op;
            resume <= STATE_LIST_MAIN_LOADED;
            state <= STATE_PDR_WAIT;
          end else begin
            state <= STATE_LIST_MATCH;
          end
        end

        STATE_LIST_MAIN_LOADED: begin
          build.pdr_id <= read_main.pdr_id;
          if (!read_main.update || read_main.has_precedence) begin
            build.precedence <= read_main.precedence;
          end
          if (read_main.has_pdi) begin
            build.src_if <= read_main.src_if;
          end
          state <= STATE_LIST_MATCH;
        end

        STATE_LIST_MATCH: begin
          tos_was_full <= 1'b0;
          if (build_entry.has_match) begin
            pdr_start <= 1'b1;
            pdr_write <= 1'b0;
            pdr_address <= build_entry.match_op;
            resume <= STATE_LIST_MATCH_LOADED;
            state <= STATE_PDR_WAIT;
          end else begin
            state <= STATE_LIST_WRITE;
          end
        end

        STATE_LIST_MATCH_LOADED: begin
          build.has_qfi <= read_match.has_qfi;
          build.qfi <= read_match.qfi;
          build.has_sdf <= read_match.has_sdf;
          build.pdi_check <= read_match.host_check;
          build.has_tos <= read_match.has_tos;
          build.tos_class <= '0;
          if (read_match.has_tos) begin
            tos_acquire_start <= 1'b1;
            resume <= STATE_LIST_TOS;
            state <= STATE_TOS_WAIT;
          end else begin
            state <= STATE_LIST_WRITE;
          end
        end

        STATE_LIST_TOS: begin
          build.tos_class <= tos_class;
          if (tos_full) begin
            build.has_tos <= 1'b0;
            build.pdi_check <= 1'b1;
            tos_was_full <= 1'b1;
          end
          state <= STATE_LIST_WRITE;
        end

        STATE_LIST_WRITE: begin
          pdr_start <= 1'b1;
          pdr_write <= 1'b1;
          pdr_address <= build_index;
          pdr_source <= SOURCE_RECORD;
          resume <= STATE_LIST_WRITTEN;
          state <= STATE_PDR_WAIT;
        end

        STATE_LIST_WRITTEN: begin
          successor_valid <= 1'b1;
          successor <= build_index;
          ahead_valid <= {ahead_valid[1:0], 1'b1};
          ahead_bank <= {ahead_bank[1:0], build_index[2:0]};
          cursor <= cursor - 5'd1;
          if (tos_was_full) begin
            emit_kind <= EVENT_TOS_FULL;
            emit_detail <= build_entry.pdr_id;
            emit_resume <= STATE_LIST;
            state <= STATE_EMIT;
          end else begin
            state <= STATE_LIST;
          end
        end

        // Keys no rule of the new version carries: the old records' TEIDs
        // are read again and compared with the new key set, which also gives
        // each new key its old count. A TEID of two old rules is removed
        // twice, and the second removal finds nothing.
        STATE_KEY_REMOVE: begin
          key_argument <= old_ue;
          if (cursor > old_count) begin
            cursor <= '0;
            if (commit_procedure == PROCEDURE_DELETION) begin
              seid_remove_start <= 1'b1;
              resume <= STATE_SWITCH;
              state <= STATE_SEID_WAIT;
            end else if (commit_procedure == PROCEDURE_MODIFICATION && keys_removed) begin
              resume <= STATE_SWITCH;
              state <= STATE_GRACE_START;
            end else begin
              state <= STATE_SWITCH;
            end
          end else if (cursor < old_count) begin
            pdr_start <= 1'b1;
            pdr_write <= 1'b0;
            pdr_address <= list[cursor[ENTRY_BITS-1:0]].old_index;
            resume <= STATE_KEY_REMOVE_READ;
            state <= STATE_PDR_WAIT;
          end else if (ue_remove_due) begin
            key_kind_argument <= KIND_UE_IPV4;
            key_remove_start <= 1'b1;
            keys_removed <= 1'b1;
            resume <= STATE_KEY_REMOVED;
            state <= STATE_KEY_WAIT;
          end else begin
            cursor <= cursor + 5'd1;
          end
        end

        STATE_KEY_REMOVE_READ: begin
          key_argument <= pdr_read_record.teid;
          if (pdr_read_record.has_teid) begin
            state <= STATE_KEY_REMOVE_COMPARE;
          end else begin
            cursor <= cursor + 5'd1;
            state <= STATE_KEY_REMOVE;
          end
        end

        STATE_KEY_REMOVE_COMPARE: begin
          state <= STATE_KEY_REMOVE_CHECK;
        end

        STATE_KEY_REMOVE_CHECK: begin
          if (key_hit) begin
            key_old_count[key_hit_index] <= key_old_count[key_hit_index] + 4'd1;
            cursor <= cursor + 5'd1;
            state <= STATE_KEY_REMOVE;
          end else begin
            key_kind_argument <= KIND_TEID;
            key_remove_start <= 1'b1;
            keys_removed <= 1'b1;
            resume <= STATE_KEY_REMOVED;
            state <= STATE_KEY_WAIT;
          end
        end

        STATE_KEY_REMOVED: begin
          cursor <= cursor + 5'd1;
          state <= STATE_KEY_REMOVE;
        end

        // The commit's sequence number goes to the spare record first, then
        // the switch: one write of the session record
        STATE_SWITCH: begin
          state <= STATE_SWITCH_WRITE;
          if (commit_procedure != PROCEDURE_DELETION) begin
            session_argument <= {2'b11, commit_session[7:0]};
            record_read_start <= 1'b1;
            resume <= STATE_MEMORY_WRITE;
            state <= STATE_SEID_WAIT;
          end
        end

        STATE_MEMORY_WRITE: begin
          memory_record <= session_record_t'(memory_update);
          memory_select <= 1'b1;
          record_write_start <= 1'b1;
          resume <= STATE_SWITCH_WRITE;
          state <= STATE_SEID_WAIT;
        end

        STATE_SWITCH_WRITE: begin
          memory_select <= 1'b0;
          session_argument <= commit_session;
          record_write_start <= 1'b1;
          resume <= STATE_SWITCHED;
          state <= STATE_SEID_WAIT;
        end

        STATE_SWITCHED: begin
          if (commit_procedure == PROCEDURE_ESTABLISHMENT) begin
            seid_insert_start <= 1'b1;
            resume <= STATE_SEID_INSERTED;
            state <= STATE_SEID_WAIT;
          end else if (commit_procedure == PROCEDURE_DELETION) begin
            resume <= STATE_FREE_LIST;
            state <= STATE_GRACE_START;
          end else begin
            state <= STATE_KEY_INSERT;
          end
        end

        STATE_SEID_INSERTED: begin
          state <= STATE_KEY_INSERT;
          if (seid_failed) begin
            emit_kind <= EVENT_INSERT_FAILED;
            emit_detail <= commit_seid[15:0];
            emit_resume <= STATE_KEY_INSERT;
            state <= STATE_EMIT;
          end
        end

        // Keys of the new version, and changed reference counts. The
        // arguments are loaded at every position, so the count compare does
        // not reach the wide argument register's enable.
        STATE_KEY_INSERT: begin
          key_kind_argument <= key_due_kind;
          key_argument <= key_due;
          refcount_argument <= 8'(key_due_count);
          if (cursor > key_count) begin
            if (commit_procedure == PROCEDURE_MODIFICATION) begin
              resume <= STATE_FREE_LIST;
              state <= STATE_GRACE_START;
            end else begin
              state <= STATE_FREE_LIST;
            end
          end else if (key_insert_due) begin
            key_insert_start <= 1'b1;
            resume <= STATE_KEY_INSERTED;
            state <= STATE_KEY_WAIT;
          end else begin
            cursor <= cursor + 5'd1;
          end
        end

        STATE_KEY_INSERTED: begin
          cursor <= cursor + 5'd1;
          state <= STATE_KEY_INSERT;
          if (key_failed) begin
            emit_kind <= EVENT_INSERT_FAILED;
            emit_detail <= key_argument[15:0];
            emit_resume <= STATE_KEY_INSERT;
            state <= STATE_EMIT;
          end
        end

        // Free: replaced records, old FAR rows, then the operation records
        STATE_FREE_LIST: begin
          committed <= 1'b1;
          committed_pdr <= committed_pdr + 11'(live_count) - 11'(old_count);
          committed_far <= committed_far + 10'(far_created) - 10'(far_removed);
          far_cursor <= '0;
          push_head <= list[0].old_index;
          push_tail <= list[prefix_records[ENTRY_BITS-1:0] - ENTRY_BITS'(1)].old_index;
          push_records <= 12'(prefix_records);
          push_resume <= STATE_FREE_FARS;
          state <= STATE_PUSH;
        end

        STATE_FREE_FARS: begin
          if (far_cursor == far_count) begin
            state <= STATE_FREE_REQUEST;
          end else if ((fars[far_cursor[FAR_BITS-1:0]].has_old && (fars[far_cursor[FAR_BITS-1:0]].removed || far_replaced[far_cursor[FAR_BITS-1:0]])) ||
                       fars[far_cursor[FAR_BITS-1:0]].release_old) begin
            far_start <= 1'b1;
            far_write <= 1'b1;
            far_address <= fars[far_cursor[FAR_BITS-1:0]].old_slot;
            far_freeing <= 1'b1;
            resume <= STATE_FREE_FAR_WRITTEN;
            state <= STATE_FAR_WAIT;
          end else begin
            far_cursor <= far_cursor + 5'd1;
          end
        end

        STATE_FREE_FAR_WRITTEN: begin
          free_far_head <= fars[far_cursor[FAR_BITS-1:0]].old_slot;
          free_far <= free_far + 11'd1;
          far_cursor <= far_cursor + 5'd1;
          state <= STATE_FREE_FARS;
        end

        STATE_FREE_REQUEST: begin
          push_head <= request_head;
          push_tail <= request_tail;
          push_records <= request_records;
          push_resume <= STATE_FREE_RESPONSE;
          state <= STATE_PUSH;
        end

        STATE_FREE_RESPONSE: begin
          push_head <= response_head;
          push_tail <= response_tail;
          push_records <= response_records;
          push_resume <= STATE_FINISH;
          state <= STATE_PUSH;
        end

        STATE_FINISH: begin
          committing <= 1'b0;
          if (committed) begin
            count[COUNT_COMMITTED] <= 1'b1;
            tos_apply <= 1'b1;
            if (commit_procedure == PROCEDURE_DELETION) begin
              free_session_head <= commit_session;
              free_sessions <= free_sessions + 10'd1;
            end
          end else begin
            tos_discard <= 1'b1;
          end
          state <= STATE_IDLE;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Sequence number kept from the message header
  always_ff @(posedge clk) begin
    if (state == STATE_DISPATCH && (operation.kind == OP_REQUEST || operation.kind == OP_RESPONSE)) begin
      message_sequence <= message.sequence_number;
    end
  end

  // Procedure of a request type or of its response type
  function automatic procedure_t procedure_of(input logic [7:0] message_type);
    case (message_type)
      MSG_ESTABLISHMENT_REQUEST,
      MSG_ESTABLISHMENT_RESPONSE: return PROCEDURE_ESTABLISHMENT;
      MSG_MODIFICATION_REQUEST,
      MSG_MODIFICATION_RESPONSE: return PROCEDURE_MODIFICATION;
      default: return PROCEDURE_DELETION;
    endcase
  endfunction

endmodule
