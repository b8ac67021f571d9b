// SEID table of the update engine. The SEID entries live in the four ways
// u_ses0..3 next to the session records, backed by an eight-entry stash in
// flip-flops. Each row write is a read-modify-write, since a row holds one
// way's SEID entry and an unrelated session record. An insert that finds its
// four rows taken searches depth first, by reads alone, for a path of up to
// 16 moves that ends in a free row, trying every branch within a budget of
// node expansions. The path is applied from the free end so that every SEID
// stays findable. The engine holds the command's inputs until finished.
module seid_table
  import algenib_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // Commands, one at a time
  input  logic            lookup_start,
  input  logic            insert_start,
  input  logic            remove_start,
  input  logic            record_read_start,
  input  logic            record_write_start,
  input  logic [63:0]     seid,
  input  session_t        session,
  input  session_record_t record,
  output logic            finished,
  output logic            hit,
  output session_t        hit_session,
  output logic            failed,
  output session_record_t record_read,

  // Session port
  output logic            ses_req,
  output logic [1:0]      ses_way,
  output logic [7:0]      ses_row,
  output logic            ses_we,
  output logic [127:0]    ses_wdata,
  input  logic            ses_ready,
  input  logic            ses_done,
  input  logic [127:0]    ses_rdata,

  // Relocation path, held by the engine for both tables
  output logic            path_write,
  output logic [4:0]      path_write_index,
  output logic [10:0]     path_write_position,
  output logic [4:0]      path_index,
  output logic [10:0]     path_probe,
  output logic [4:0]      path_length,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0]     path_current,
  input  logic [10:0]     path_previous,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            path_loop
);

  localparam int MAX_MOVES = 16;
  localparam int MAX_EXPANSIONS = 1024;
  localparam int VISITED_ENTRIES = 32;

  typedef enum logic [1:0] {
    COMMAND_LOOKUP,
    COMMAND_INSERT,
    COMMAND_REMOVE
  } command_t;

  typedef enum logic [1:0] {
    CHANGE_SET_ENTRY,
    CHANGE_CLEAR_ENTRY,
    CHANGE_RECORD
  } change_t;

  typedef enum logic [4:0] {
    STATE_IDLE,
    STATE_HASH,
    STATE_SCAN,
    STATE_SCAN_CHECK,
    STATE_DECIDE,
    STATE_WAIT,
    STATE_RECORD_READ,
    STATE_MODIFY_READ,
    STATE_MODIFY_WRITE,
    STATE_VICTIM_READ,
    STATE_VICTIM_HASH,
    STATE_PROBE,
    STATE_PROBE_CHECK,
    STATE_STEP,
    STATE_CHILD,
    STATE_NEXT,
    STATE_BACK,
    STATE_PARENT_READ,
    STATE_PARENT_HASH,
    STATE_MOVE_READ,
    STATE_MOVE_WRITE,
    STATE_MOVE_NEXT,
    STATE_STASH,
    STATE_FINISH
  } state_t;

  state_t state;
  state_t resume;
  state_t modify_resume;
  command_t command;
  logic searching;
  logic child_testing;
  logic probe_checking;

  // Port
  logic port_start;
  logic port_write;
  logic [9:0] port_address;
  logic port_finished;
  logic [127:0] port_read_data;
  session_row_t row_read;

  access_port #(
    .DATA_BITS(128)
  ) u_port (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (port_start),
    .write    (port_write),
    .finished (port_finished),
    .read_data(port_read_data),
    .req      (ses_req),
    .ready    (ses_ready),
    .done     (ses_done),
    .rdata    (ses_rdata)
  );

  // Address and write held from the start until the access is finished
  always_ff @(posedge clk) begin
    if (port_start) begin
      {ses_way, ses_row} <= port_address;
      ses_we <= port_write;
    end
  end

  assign row_read = session_row_t'(port_read_data);

  // Rows of the probe, and one hash shared with the relocation victims
  logic [3:0][7:0] hash_rows;
  logic hash_from_row;
  logic [63:0] hash_input;
  logic [3:0][7:0] hashed;

  // Stash
  logic [STASH_ENTRIES-1:0] stash_valid;
  logic [STASH_ENTRIES-1:0][63:0] stash_seid;
  session_t [STASH_ENTRIES-1:0] stash_session;
  logic [STASH_ENTRIES-1:0] stash_match;
  logic stash_hit;
  logic [2:0] stash_hit_index;
  logic stash_has_free;
  logic [2:0] stash_free_index;

  // Scan results
  logic [1:0] scan_way;
  logic way_hit;
  logic [1:0] hit_way;
  logic way_empty;
  logic [1:0] empty_way;

  // Read-modify-write target
  logic [9:0] modify_address;
  change_t modify_change;
  logic [63:0] modify_seid;
  session_t modify_session;

  // Relocation path, position 0 taken by the probe and the last one free.
  // A position is way and row; the shared path's low bit is unused here.
  // Children of a path position are the other three rows of its SEID. The
  // probe's own children are all four of its rows.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] current_position;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0] previous_position;
  logic [4:0] move_index;
  logic [1:0] probe_offset;
  logic [1:0] probe_way;
  logic [3:0][7:0] victim_rows;
  logic [1:0] return_way;
  logic [9:0] parent_position;
  logic first_move;
  logic [9:0] move_source;
  logic at_root;
  logic [1:0] child_offset;
  logic [1:0] next_offset;
  logic [1:0] next_way;
  logic [3:0][7:0] next_rows;
  logic [9:0] child_position;
  logic [4:0] child_index;
  logic [4:0] child_write_index;
  logic [9:0] move_destination;
  logic [10:0] expansions;

  // The first nodes expanded are remembered and never expanded again. This
  // ends a search in a closed group of rows after one pass instead of the
  // whole budget.
  logic [VISITED_ENTRIES-1:0][9:0] visited;
  logic [5:0] visited_count;
  logic visited_hit;
  logic skip_child;
  logic child_skipped;

  // Outside a search the path ports are zero, so the engine can OR the two
  // tables' ports instead of muxing them
  assign path_index = searching ? move_index : '0;
  assign path_probe = searching ? {child_position, 1'b0} : '0;
  assign path_length = searching ? move_index : '0;
  assign current_position = path_current[10:1];
  assign previous_position = path_previous[10:1];

  // Stash search
  always_comb begin
    stash_hit = 1'b0;
    stash_hit_index = '0;
    stash_has_free = 1'b0;
    stash_free_index = '0;
    for (int s = STASH_ENTRIES - 1; s >= 0; s--) begin
      if (stash_match[s]) begin
        stash_hit = 1'b1;
        stash_hit_index = 3'(s);
      end
      if (!stash_valid[s]) begin
        stash_has_free = 1'b1;
        stash_free_index = 3'(s);
      end
    end
  end

  // A flop set when the row read starts picks the hash input, so the state
  // decode stays out of the parity trees.
  assign hash_input = hash_from_row ? row_read.seid : seid;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      hashed[w] = seid_hash(w, hash_input);
    end
  end

  // Candidate child of the node at move_index, or of the probe at the root.
  // child_position is a flop loaded with the candidate that STATE_CHILD will
  // test, so the skip compares start from a register.
  always_comb begin
    next_offset = child_offset + 2'd1;
    next_rows = victim_rows;
    if (state == STATE_DECIDE) begin
      next_offset = '0;
      next_rows = hash_rows;
    end
    if (state == STATE_STEP) begin
      next_offset = 2'd1;
    end
  end

  assign next_way = (state == STATE_DECIDE ? 2'd0 : probe_way) + next_offset;
  assign child_index = at_root ? 5'd0 : move_index + 5'd1;

  always_comb begin
    visited_hit = 1'b0;
    for (int e = 0; e < VISITED_ENTRIES; e++) begin
      if (6'(e) < visited_count && visited[e] == child_position) begin
        visited_hit = 1'b1;
      end
    end
  end

  assign skip_child = visited_hit || (!at_root && path_loop);

  // Path writes: each child tested, then the free row. A child is written
  // before its skip test is known, so the skip compares stay off the path
  // register's enables. A skipped child's entry lies beyond the path, and
  // the next child tested overwrites it. Every probe is written the same
  // way, and only a free one is taken into the path.
  always_comb begin
    path_write = child_testing || probe_checking;
    path_write_index = searching ? child_write_index : '0;
    path_write_position = searching ? {child_position, 1'b0} : '0;
    if (probe_checking) begin
      path_write_position = {ses_way, ses_row, 1'b0};
    end
  end

  // Row data for the port
  session_row_t modified_row;

  always_comb begin
    modified_row = row_read;
    case (modify_change)
      CHANGE_SET_ENTRY: begin
        modified_row.seid = modify_seid;
        modified_row.seid_session = modify_session;
      end
      CHANGE_CLEAR_ENTRY: begin
        modified_row.seid = '0;
        modified_row.seid_session = session_t'(SESSION_EMPTY);
      end
      default: begin
        modified_row.record = record;
      end
    endcase
  end

  assign ses_wdata = modified_row;

  always_comb begin
    port_start = 1'b0;
    port_write = 1'b0;
    port_address = modify_address;
    case (state)
      STATE_SCAN: begin
        port_start = 1'b1;
        port_address = {scan_way, hash_rows[scan_way]};
      end
      STATE_MODIFY_READ,
      STATE_RECORD_READ: begin
        port_start = 1'b1;
      end
      STATE_MODIFY_WRITE: begin
        port_start = 1'b1;
        port_write = 1'b1;
      end
      STATE_VICTIM_READ: begin
        port_start = !child_skipped;
        port_address = child_position;
      end
      STATE_PROBE: begin
        port_start = 1'b1;
        port_address = {probe_way + probe_offset, victim_rows[probe_way + probe_offset]};
      end
      STATE_MOVE_READ: begin
        port_start = 1'b1;
        port_address = move_source;
      end
      STATE_PARENT_READ: begin
        port_start = 1'b1;
        port_address = parent_position;
      end
      default: begin
      end
    endcase
  end

  assign record_read = row_read.record;

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      finished <= 1'b0;
      searching <= 1'b0;
      child_testing <= 1'b0;
      probe_checking <= 1'b0;
      stash_valid <= '0;
    end else begin
      finished <= 1'b0;
      child_testing <= 1'b0;
      probe_checking <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (lookup_start || insert_start || remove_start) begin
            state <= STATE_HASH;
          end else if (record_read_start) begin
            state <= STATE_RECORD_READ;
          end else if (record_write_start) begin
            state <= STATE_MODIFY_READ;
            modify_resume <= STATE_FINISH;
          end
        end

        STATE_HASH: begin
          state <= STATE_SCAN;
        end

        STATE_SCAN: begin
          state <= STATE_WAIT;
          resume <= STATE_SCAN_CHECK;
        end

        STATE_SCAN_CHECK: begin
          state <= STATE_SCAN;
          if (scan_way == 2'd3) begin
            state <= STATE_DECIDE;
          end
        end

        STATE_WAIT: begin
          if (port_finished) begin
            state <= resume;
            probe_checking <= resume == STATE_PROBE_CHECK;
          end
        end

        STATE_RECORD_READ: begin
          state <= STATE_WAIT;
          resume <= STATE_FINISH;
        end

        STATE_DECIDE: begin
          case (command)
            COMMAND_LOOKUP: begin
              state <= STATE_FINISH;
            end
            COMMAND_REMOVE: begin
              if (way_hit) begin
                state <= STATE_MODIFY_READ;
                modify_resume <= STATE_FINISH;
              end else begin
                state <= STATE_STASH;
              end
            end
            default: begin
              if (stash_hit && !way_hit) begin
                state <= STATE_STASH;
              end else if (way_hit || way_empty) begin
                state <= STATE_MODIFY_READ;
                modify_resume <= STATE_FINISH;
              end else begin
                state <= STATE_CHILD;
                searching <= 1'b1;
                child_testing <= 1'b1;
              end
            end
          endcase
        end

        STATE_MODIFY_READ: begin
          state <= STATE_WAIT;
          resume <= STATE_MODIFY_WRITE;
        end

        STATE_MODIFY_WRITE: begin
          state <= STATE_WAIT;
          resume <= modify_resume;
        end

        STATE_VICTIM_READ: begin
          if (child_skipped) begin
            state <= STATE_NEXT;
          end else begin
            state <= STATE_WAIT;
            resume <= STATE_VICTIM_HASH;
          end
        end

        STATE_VICTIM_HASH: begin
          state <= STATE_PROBE;
        end

        STATE_PROBE: begin
          state <= STATE_WAIT;
          resume <= STATE_PROBE_CHECK;
        end

        STATE_PROBE_CHECK: begin
          if (row_read.seid_session == session_t'(SESSION_EMPTY)) begin
            state <= STATE_MOVE_READ;
          end else if (probe_offset == 2'd3) begin
            state <= STATE_STEP;
          end else begin
            state <= STATE_PROBE;
          end
        end

        STATE_STEP: begin
          if (move_index < 5'(MAX_MOVES - 1)) begin
            state <= STATE_CHILD;
            child_testing <= 1'b1;
          end else begin
            state <= STATE_BACK;
          end
        end

        STATE_CHILD: begin
          if (expansions == 11'(MAX_EXPANSIONS)) begin
            state <= STATE_STASH;
          end else begin
            state <= STATE_VICTIM_READ;
          end
        end

        STATE_NEXT: begin
          if (child_offset != 2'd3) begin
            state <= STATE_CHILD;
            child_testing <= 1'b1;
          end else if (at_root) begin
            state <= STATE_STASH;
          end else begin
            state <= STATE_BACK;
          end
        end

        STATE_BACK: begin
          if (move_index == 5'd0) begin
            state <= STATE_NEXT;
          end else begin
            state <= STATE_PARENT_READ;
          end
        end

        STATE_PARENT_READ: begin
          state <= STATE_WAIT;
          resume <= STATE_PARENT_HASH;
        end

        STATE_PARENT_HASH: begin
          state <= STATE_NEXT;
        end

        STATE_MOVE_READ: begin
          state <= STATE_WAIT;
          resume <= STATE_MOVE_WRITE;
        end

        STATE_MOVE_WRITE: begin
          state <= STATE_MODIFY_READ;
          modify_resume <= STATE_MOVE_NEXT;
        end

        STATE_MOVE_NEXT: begin
          if (move_index == 5'd0) begin
            state <= STATE_MODIFY_READ;
            modify_resume <= STATE_FINISH;
          end else begin
            state <= STATE_MOVE_READ;
          end
        end

        STATE_STASH: begin
          state <= STATE_FINISH;
        end

        default: begin
          state <= STATE_IDLE;
          finished <= 1'b1;
          searching <= 1'b0;
        end
      endcase

      // Stash writes
      if (state == STATE_STASH) begin
        if (command == COMMAND_REMOVE) begin
          if (stash_hit) begin
            stash_valid[stash_hit_index] <= 1'b0;
          end
        end else if (stash_hit || stash_has_free) begin
          stash_valid[stash_hit ? stash_hit_index : stash_free_index] <= 1'b1;
        end
      end

    end
  end

  // Path entries at move_index and the one below, one cycle late. The
  // states that use these copies (STATE_BACK, STATE_PARENT_READ,
  // STATE_PARENT_HASH and every STATE_MOVE_READ but the first) follow a cycle
  // in which move_index and those entries did not change.
  always_ff @(posedge clk) begin
    return_way <= current_position[9:8];
    parent_position <= previous_position;
  end

  // The first move takes the node being expanded, which is still the child
  // position
  assign move_source = first_move ? child_position : parent_position;

  // Datapath of the sequencer
  always_ff @(posedge clk) begin
    case (state)
      STATE_IDLE: begin
        if (lookup_start || insert_start || remove_start || record_read_start || record_write_start) begin
          hash_from_row <= 1'b0;
          scan_way <= '0;
          way_hit <= 1'b0;
          way_empty <= 1'b0;
          hit <= 1'b0;
          failed <= 1'b0;
          hit_session <= session;
          modify_address <= {session[1:0], session[9:2]};
          modify_change <= CHANGE_RECORD;
          if (lookup_start) begin
            command <= COMMAND_LOOKUP;
          end else if (remove_start) begin
            command <= COMMAND_REMOVE;
          end else begin
            command <= COMMAND_INSERT;
          end
        end
      end

      STATE_HASH: begin
        hash_rows <= hashed;
        for (int s = 0; s < STASH_ENTRIES; s++) begin
          stash_match[s] <= stash_valid[s] && stash_seid[s] == seid;
        end
      end

      STATE_SCAN_CHECK: begin
        scan_way <= scan_way + 2'd1;
        if (row_read.seid_session != session_t'(SESSION_EMPTY) && row_read.seid == seid && !way_hit) begin
          way_hit <= 1'b1;
          hit_way <= scan_way;
          hit_session <= row_read.seid_session;
        end
        if (row_read.seid_session == session_t'(SESSION_EMPTY) && !way_empty) begin
          way_empty <= 1'b1;
          empty_way <= scan_way;
        end
      end

      STATE_DECIDE: begin
        hit <= way_hit || stash_hit;
        if (!way_hit && stash_hit) begin
          hit_session <= stash_session[stash_hit_index];
        end
        modify_seid <= seid;
        modify_session <= session;
        if (way_hit) begin
          modify_address <= {hit_way, hash_rows[hit_way]};
          modify_change <= CHANGE_SET_ENTRY;
          if (command == COMMAND_REMOVE) begin
            modify_change <= CHANGE_CLEAR_ENTRY;
          end
        end else begin
          modify_address <= {empty_way, hash_rows[empty_way]};
          modify_change <= CHANGE_SET_ENTRY;
        end
        move_index <= '0;
        at_root <= 1'b1;
        victim_rows <= hash_rows;
        probe_way <= '0;
        child_offset <= '0;
        child_position <= {next_way, next_rows[next_way]};
        child_write_index <= '0;
        expansions <= '0;
        visited_count <= '0;
      end

      // The child's skip test is registered in STATE_CHILD and acted on
      // here, where a skipped child starts no read
      STATE_VICTIM_READ: begin
        if (!child_skipped) begin
          move_index <= child_index;
          at_root <= 1'b0;
          child_write_index <= child_write_index + 5'd1;
          hash_from_row <= 1'b1;
        end
      end

      STATE_PARENT_READ: begin
        hash_from_row <= 1'b1;
      end

      STATE_VICTIM_HASH: begin
        victim_rows <= hashed;
        probe_way <= child_position[9:8];
        probe_offset <= 2'd1;
        expansions <= expansions + 11'd1;
        if (visited_count != 6'(VISITED_ENTRIES)) begin
          visited[visited_count[4:0]] <= child_position;
          visited_count <= visited_count + 6'd1;
        end
      end

      STATE_PROBE_CHECK: begin
        probe_offset <= probe_offset + 2'd1;
        if (row_read.seid_session == session_t'(SESSION_EMPTY)) begin
          move_index <= move_index + 5'd1;
          move_destination <= {ses_way, ses_row};
          first_move <= 1'b1;
        end
      end

      // First child of the node just expanded
      STATE_STEP: begin
        child_offset <= 2'd1;
        child_position <= {next_way, next_rows[next_way]};
        child_write_index <= child_index;
      end

      STATE_CHILD: begin
        child_skipped <= skip_child;
      end

      STATE_NEXT: begin
        child_offset <= next_offset;
        child_position <= {next_way, next_rows[next_way]};
        child_write_index <= child_index;
      end

      // With the node at move_index exhausted, go on with its next sibling.
      // The root's siblings come from the probe's rows, any other node's from its
      // parent's SEID, read again.
      STATE_BACK: begin
        if (move_index == 5'd0) begin
          at_root <= 1'b1;
          victim_rows <= hash_rows;
          probe_way <= '0;
          child_offset <= return_way;
        end
      end

      STATE_PARENT_HASH: begin
        victim_rows <= hashed;
        probe_way <= parent_position[9:8];
        child_offset <= return_way - parent_position[9:8];
        move_index <= move_index - 5'd1;
      end

      STATE_MOVE_READ: begin
        first_move <= 1'b0;
      end

      // Each move's target is the row read by the move before it, or the
      // free row for the first, so the path register is not read here
      STATE_MOVE_WRITE: begin
        modify_address <= move_destination;
        modify_change <= CHANGE_SET_ENTRY;
        modify_seid <= row_read.seid;
        modify_session <= row_read.seid_session;
        move_destination <= {ses_way, ses_row};
        move_index <= move_index - 5'd1;
      end

      STATE_MOVE_NEXT: begin
        if (move_index == 5'd0) begin
          modify_address <= move_destination;
          modify_seid <= seid;
          modify_session <= session;
        end
      end

      STATE_STASH: begin
        if (command != COMMAND_REMOVE && (stash_hit || stash_has_free)) begin
          stash_seid[stash_hit ? stash_hit_index : stash_free_index] <= seid;
          stash_session[stash_hit ? stash_hit_index : stash_free_index] <= session;
        end
        failed <= command == COMMAND_INSERT && !stash_hit && !stash_has_free;
      end

      default: begin
      end
    endcase
  end

endmodule
