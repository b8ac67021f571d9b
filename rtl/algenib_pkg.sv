// Shared formats, sizes and hash functions of the classifier slice
package algenib_pkg;

  // Sizes
  localparam int SESSIONS = 768;
  localparam int PDR_RECORDS = 2048;
  localparam int FAR_ROWS = 1024;
  localparam int KEY_WAYS = 4;
  localparam int STASH_ENTRIES = 8;
  localparam int ROB_SLOTS = 16;
  localparam int TOS_CLASSES = 16;
  localparam int WALK_LIMIT_DEFAULT = 64;
  localparam int SESSION_EMPTY = 1023;

  // Staging reserve, held back from admission for four transactions at once
  localparam int RESERVE_TRANSACTIONS = 4;
  localparam int RESERVE_PDR = RESERVE_TRANSACTIONS * 64;
  localparam int RESERVE_FAR = RESERVE_TRANSACTIONS * 16;

  typedef logic [10:0] pdr_index_t;
  typedef logic [9:0] session_t;
  typedef logic [9:0] far_slot_t;
  typedef logic [3:0] rob_slot_t;

  // PFCP interface values
  localparam logic [3:0] IF_ACCESS = 4'd0;
  localparam logic [3:0] IF_CORE = 4'd1;
  localparam logic [3:0] IF_SGI_LAN = 4'd2;
  localparam logic [3:0] IF_CP_FUNCTION = 4'd3;

  // Header descriptor from the packet parser
  typedef struct packed {
    logic [3:0] src_if;
    logic teid_valid;
    logic qfi_valid;
    logic [5:0] qfi;
    logic [7:0] tos;
    logic [11:0] reserved;
    logic [31:0] teid;
    logic [31:0] src_ipv4;
    logic [31:0] dst_ipv4;
  } descriptor_t;

  // Classification result
  localparam logic [1:0] STATUS_HIT = 2'd0;
  localparam logic [1:0] STATUS_NO_SESSION = 2'd1;
  localparam logic [1:0] STATUS_NO_RULE = 2'd2;
  localparam logic [1:0] STATUS_WALK_LIMIT = 2'd3;

  typedef struct packed {
    logic [1:0] status;
    logic host_check;
    logic [9:0] session;
    logic [15:0] pdr_id;
    logic [15:0] apply_action;
    logic [3:0] dest_if;
    logic [14:0] reserved;
  } result_t;

  // Key table entry, two to a row of u_key*
  localparam logic KIND_TEID = 1'b0;
  localparam logic KIND_UE_IPV4 = 1'b1;

  typedef struct packed {
    logic [11:0] reserved;
    logic valid;
    logic kind;
    logic [31:0] key;
    logic [9:0] session;
    logic [7:0] refcount;
  } key_entry_t;

  // Row of u_ses*: SEID entry of this way, and the session record of index 4*row+way
  typedef struct packed {
    logic valid;
    logic head_empty;
    logic [10:0] head;
    logic ue_valid;
    logic [31:0] ue_ipv4;
    logic [7:0] state;
  } session_record_t;

  typedef struct packed {
    logic [63:0] seid;
    logic [9:0] seid_session;
    session_record_t record;
  } session_row_t;

  // PDR record, one a row of u_pdr*, record i in bank i mod 8
  typedef struct packed {
    logic [4:0] reserved;
    logic pdi_check;
    logic last;
    logic [10:0] next;
    logic [15:0] pdr_id;
    logic [31:0] precedence;
    logic [9:0] far_slot;
    logic [3:0] src_if;
    logic [31:0] teid;
    logic [5:0] qfi;
    logic [3:0] tos_class;
    logic has_teid;
    logic has_ue;
    logic has_qfi;
    logic has_tos;
    logic has_sdf;
    logic host_check;
  } pdr_record_t;

  // FAR row, FAR slot s in macro s mod 4, row s / 4
  typedef struct packed {
    logic valid;
    logic absent;
    logic [9:0] session;
    logic [31:0] far_id;
    logic [15:0] apply_action;
    logic [3:0] dest_if;
  } far_record_t;

  // Parsed operations from n4_parser to update_engine
  typedef enum logic [3:0] {
    OP_REQUEST = 4'd0,
    OP_RESPONSE = 4'd1,
    OP_PDR_MAIN = 4'd2,
    OP_PDR_MATCH = 4'd3,
    OP_FAR = 4'd4,
    OP_REMOVE_PDR = 4'd5,
    OP_REMOVE_FAR = 4'd6,
    OP_CAUSE = 4'd7,
    OP_UP_FSEID = 4'd8,
    OP_CREATED_PDR = 4'd9,
    OP_END = 4'd10
  } op_kind_t;

  localparam int OP_PAYLOAD_BITS = 112;

  typedef struct packed {
    op_kind_t kind;
    logic [OP_PAYLOAD_BITS-1:0] payload;
  } operation_t;

  // OP_REQUEST and OP_RESPONSE
  typedef struct packed {
    logic [14:0] reserved;
    logic [7:0] message_type;
    logic [23:0] sequence_number;
    logic has_seid;
    logic [63:0] seid;
  } op_message_t;

  // OP_PDR_MAIN, first half of a Create PDR or Update PDR
  typedef struct packed {
    logic [11:0] reserved;
    logic update;
    logic has_precedence;
    logic has_far_id;
    logic has_pdi;
    logic [15:0] pdr_id;
    logic [31:0] precedence;
    logic [31:0] far_id;
    logic [3:0] src_if;
    logic [11:0] spare;
  } op_pdr_main_t;

  // OP_PDR_MATCH, the PDI fields that follow each OP_PDR_MAIN with has_pdi
  typedef struct packed {
    logic [3:0] reserved;
    logic has_teid;
    logic choose_teid;
    logic has_ue;
    logic choose_ue;
    logic has_qfi;
    logic has_tos;
    logic has_sdf;
    logic host_check;
    logic [31:0] teid;
    logic [31:0] ue_ipv4;
    logic [5:0] qfi;
    logic [7:0] tos_value;
    logic [7:0] tos_mask;
    logic [13:0] spare;
  } op_pdr_match_t;

  // OP_FAR, a Create FAR or Update FAR
  typedef struct packed {
    logic [52:0] reserved;
    logic update;
    logic has_apply;
    logic has_dest;
    logic [31:0] far_id;
    logic [15:0] apply_action;
    logic [3:0] dest_if;
    logic [3:0] spare;
  } op_far_t;

  // OP_REMOVE_PDR uses payload[15:0], OP_REMOVE_FAR payload[31:0], OP_CAUSE payload[7:0],
  // OP_UP_FSEID payload[63:0]

  // OP_CREATED_PDR
  typedef struct packed {
    logic [25:0] reserved;
    logic has_teid;
    logic has_ue;
    logic [15:0] pdr_id;
    logic [31:0] teid;
    logic [31:0] ue_ipv4;
    logic [3:0] spare;
  } op_created_pdr_t;

  // OP_END
  localparam logic [3:0] END_OK = 4'd0;
  localparam logic [3:0] END_MALFORMED = 4'd1;
  localparam logic [3:0] END_TRUNCATED = 4'd2;

  // PFCP message types and values
  localparam logic [7:0] MSG_ESTABLISHMENT_REQUEST = 8'd50;
  localparam logic [7:0] MSG_ESTABLISHMENT_RESPONSE = 8'd51;
  localparam logic [7:0] MSG_MODIFICATION_REQUEST = 8'd52;
  localparam logic [7:0] MSG_MODIFICATION_RESPONSE = 8'd53;
  localparam logic [7:0] MSG_DELETION_REQUEST = 8'd54;
  localparam logic [7:0] MSG_DELETION_RESPONSE = 8'd55;
  localparam logic [7:0] CAUSE_ACCEPTED = 8'd1;

  // Host events
  typedef enum logic [3:0] {
    EVENT_SDF_FILTER = 4'd1,
    EVENT_TOS_FULL = 4'd2,
    EVENT_TABLE_FULL = 4'd3,
    EVENT_NO_RECORDS = 4'd4,
    EVENT_RETRANSMISSION = 4'd5,
    EVENT_MALFORMED = 4'd6,
    EVENT_TIMEOUT = 4'd7,
    EVENT_INSERT_FAILED = 4'd8,
    EVENT_REFUSED = 4'd9,
    EVENT_UNKNOWN_SESSION = 4'd10
  } event_kind_t;

  typedef struct packed {
    event_kind_t kind;
    logic [9:0] session;
    logic [15:0] detail;
    logic [1:0] reserved;
  } event_t;

  // Register map, byte addresses on APB
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CAPABILITY = 12'h004;
  localparam logic [11:0] REG_CONTROL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_WALK_LIMIT = 12'h010;
  localparam logic [11:0] REG_TXN_TIMEOUT = 12'h014;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h018;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h01C;
  localparam logic [11:0] REG_EVENT = 12'h020;
  localparam logic [11:0] REG_EVENT_COUNT = 12'h024;
  localparam logic [11:0] REG_FREE_PDR = 12'h028;
  localparam logic [11:0] REG_FREE_FAR = 12'h02C;
  localparam logic [11:0] REG_FREE_SESSIONS = 12'h030;
  localparam logic [11:0] REG_TEMPERATURE = 12'h040;
  localparam logic [11:0] REG_COUNT_BASE = 12'h080;
  localparam logic [31:0] ID_VALUE = 32'h414C_0001;

  // Counters, REG_COUNT_BASE + 4 * index
  localparam int COUNT_MESSAGES = 0;
  localparam int COUNT_COMMITTED = 1;
  localparam int COUNT_REJECTED = 2;
  localparam int COUNT_TABLE_FULL = 3;
  localparam int COUNT_NO_RECORDS = 4;
  localparam int COUNT_RETRANSMISSIONS = 5;
  localparam int COUNT_MALFORMED = 6;
  localparam int COUNT_SKIPPED = 7;
  localparam int COUNT_DESCRIPTORS = 8;
  localparam int COUNT_HITS = 9;
  localparam int COUNT_TIMEOUTS = 10;
  localparam int COUNT_REFUSED = 11;
  localparam int COUNTERS = 12;

  // H3 hashes: each output bit is the parity of a fixed subset of the input bits.
  // The subsets come from the splitmix64 finalizer, which is not linear in its
  // index, so the masks of one table are independent and every row is reached.
  function automatic logic [63:0] splitmix64(input logic [63:0] index);
    logic [63:0] z;
    z = index * 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    z = z ^ (z >> 31);
    return z;
  endfunction

  typedef logic [KEY_WAYS-1:0][7:0][63:0] mask_table_t;

  function automatic mask_table_t make_masks(input int table_id);
    mask_table_t masks;
    for (int way = 0; way < KEY_WAYS; way++) begin
      for (int b = 0; b < 8; b++) begin
        logic [63:0] index;
        index = 64'(table_id) * 64'd4096 + 64'(way) * 64'd64 + 64'(b) + 64'd1;
        masks[way][b] = splitmix64(index);
      end
    end
    return masks;
  endfunction

  localparam mask_table_t KEY_MASKS = make_masks(0);
  localparam mask_table_t SEID_MASKS = make_masks(1);

  function automatic logic [7:0] key_hash(input int way, input logic kind, input logic [31:0] key);
    logic [7:0] row;
    logic [32:0] word;
    word = {kind, key};
    for (int b = 0; b < 8; b++) begin
      row[b] = ^(word & KEY_MASKS[way][b][32:0]);
    end
    return row;
  endfunction

  function automatic logic [7:0] seid_hash(input int way, input logic [63:0] seid);
    logic [7:0] row;
    for (int b = 0; b < 8; b++) begin
      row[b] = ^(seid & SEID_MASKS[way][b]);
    end
    return row;
  endfunction

endpackage
