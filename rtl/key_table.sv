// Key table of the update engine. Keys live two to a row in the four ways
// u_key0..3, backed by an eight-entry stash in flip-flops that the lookup
// front end searches with the ways. Each row write is a read-modify-write of
// both entries. An insert that finds its four rows full searches depth first,
// by reads alone, for a path of up to 16 moves that ends in a free slot,
// trying every branch within a budget of node expansions. The path is applied
// from the free end, so every key stays findable (a moved key briefly sits in
// two places). The engine holds the command's inputs until finished.
module key_table
  import algenib_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Commands, one at a time
  input  logic                             insert_start,
  input  logic                             remove_start,
  input  logic                             kind,
  input  logic [31:0]                      key,
  input  session_t                         session,
  input  logic [7:0]                       refcount,
  output logic                             finished,
  output logic                             failed,

  // Key port
  output logic                             key_req,
  output logic [1:0]                       key_way,
  output logic [7:0]                       key_row,
  output logic                             key_we,
  output logic [127:0]                     key_wdata,
  input  logic                             key_ready,
  input  logic                             key_done,
  input  logic [127:0]                     key_rdata,

  // Relocation path, held by the engine for both tables
  output logic                             path_write,
  output logic [4:0]                       path_write_index,
  output logic [10:0]                      path_write_position,
  output logic [4:0]                       path_index,
  output logic [10:0]                      path_probe,
  output logic [4:0]                       path_length,
  input  logic [10:0]                      path_current,
  input  logic [10:0]                      path_previous,
  input  logic                             path_loop,

  // Stash, searched by the lookup front end
  output key_entry_t [STASH_ENTRIES-1:0]   key_stash
);

  localparam int MAX_MOVES = 16;
  localparam int MAX_EXPANSIONS = 1024;
  localparam int VISITED_ENTRIES = 32;

  typedef enum logic [4:0] {
    STATE_IDLE,
    STATE_HASH,
    STATE_SCAN,
    STATE_SCAN_CHECK,
    STATE_DECIDE,
    STATE_WAIT,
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

  // A position is way, row and entry within the row
  typedef struct packed {
    logic [1:0] way;
    logic [7:0] row;
    logic slot;
  } position_t;

  state_t state;
  state_t resume;
  state_t modify_resume;
  logic removing;
  logic searching;
  logic child_testing;
  logic probe_checking;

  // Port
  logic port_start;
  logic port_write;
  logic [9:0] port_address;
  logic port_finished;
  logic [127:0] port_read_data;
  key_entry_t [1:0] row_read;

  access_port #(
    .DATA_BITS(128)
  ) u_port (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (port_start),
    .write    (port_write),
    .finished (port_finished),
    .read_data(port_read_data),
    .req      (key_req),
    .ready    (key_ready),
    .done     (key_done),
    .rdata    (key_rdata)
  );

  // Address and write held from the start until the access is finished
  always_ff @(posedge clk) begin
    if (port_start) begin
      {key_way, key_row} <= port_address;
      key_we <= port_write;
    end
  end

  assign row_read = port_read_data;

  // Probe and its rows, and one hash shared with the relocation victims
  key_entry_t probe;
  logic [3:0][7:0] hash_rows;
  logic hash_from_row;
  logic hash_slot;
  logic hash_kind;
  logic [31:0] hash_key;
  logic [3:0][7:0] hashed;

  always_comb begin
    probe = '0;
    probe.valid = 1'b1;
    probe.kind = kind;
    probe.key = key;
    probe.session = session;
    probe.refcount = refcount;
  end

  // Stash
  logic [STASH_ENTRIES-1:0] stash_valid;
  key_entry_t [STASH_ENTRIES-1:0] stash_entry;
  logic [STASH_ENTRIES-1:0] stash_match;
  logic stash_hit;
  logic [2:0] stash_hit_index;
  logic stash_has_free;
  logic [2:0] stash_free_index;

  for (genvar s = 0; s < STASH_ENTRIES; s++) begin : g_stash
    assign key_stash[s] = {stash_entry[s][63:52], stash_valid[s], stash_entry[s][50:0]};
  end

  // Scan results
  logic [1:0] scan_way;
  logic way_hit;
  position_t hit_position;
  logic way_empty;
  position_t empty_position;
  logic [1:0] entry_match;

  // Read-modify-write target
  position_t modify_position;
  key_entry_t modify_entry;

  // Relocation path, position 0 taken by the probe and the last one free.
  // Children of a path position are the other three rows of its key, both
  // slots each. The probe's own children are all eight of its slots.
  /* verilator lint_off UNUSEDSIGNAL */
  position_t current_position;
  /* verilator lint_on UNUSEDSIGNAL */
  position_t previous_position;
  logic [4:0] move_index;
  logic [1:0] probe_offset;
  logic [1:0] probe_way;
  logic [3:0][7:0] victim_rows;
  logic at_root;
  logic [1:0] child_offset;
  logic child_slot;
  logic [1:0] next_offset;
  logic next_slot;
  logic [1:0] next_way;
  logic [3:0][7:0] next_rows;
  position_t child_position;
  logic [4:0] child_index;
  logic [4:0] child_write_index;
  position_t move_destination;
  logic move_slot;
  logic last_child;
  logic [10:0] expansions;

  // The first nodes expanded are remembered and never expanded again. This
  // ends a search in a closed group of rows after one pass instead of the
  // whole budget.
  position_t [VISITED_ENTRIES-1:0] visited;
  logic [5:0] visited_count;
  logic visited_hit;
  logic skip_child;
  logic child_skipped;
  logic [1:0] return_way;
  logic return_slot;
  position_t parent_position;
  logic first_move;
  position_t move_source;

  // Outside a search the path ports are zero, so the engine can OR the two
  // tables' ports instead of muxing them
  assign path_index = searching ? move_index : '0;
  assign path_probe = searching ? child_position : '0;
  assign path_length = searching ? move_index : '0;
  assign current_position = position_t'(path_current);
  assign previous_position = position_t'(path_previous);

  // Entry compare on the registered row. A removal also needs the session,
  // so that a key taken over by another session stays with it.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      entry_match[s] = row_read[s].valid && row_read[s].kind == probe.kind && row_read[s].key == probe.key &&
                       (!removing || row_read[s].session == probe.session);
    end
  end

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

  // The hash input is picked by flops set when the row read starts, so that
  // neither the state nor the path register's read mux sits in front of the
  // parity trees.
  always_comb begin
    hash_kind = kind;
    hash_key = key;
    if (hash_from_row) begin
      hash_kind = row_read[hash_slot].kind;
      hash_key = row_read[hash_slot].key;
    end
    for (int w = 0; w < 4; w++) begin
      hashed[w] = key_hash(w, hash_kind, hash_key);
    end
  end

  // Candidate child of the node at move_index, or of the probe at the root.
  // child_position is a flop loaded with the candidate that STATE_CHILD will
  // test, so the skip compares start from a register.
  always_comb begin
    next_offset = child_offset + 2'(child_slot);
    next_slot = !child_slot;
    next_rows = victim_rows;
    if (state == STATE_DECIDE) begin
      next_offset = '0;
      next_slot = 1'b0;
      next_rows = hash_rows;
    end
    if (state == STATE_STEP) begin
      next_offset = 2'd1;
      next_slot = 1'b0;
    end
  end

  assign next_way = (state == STATE_DECIDE ? 2'd0 : probe_way) + next_offset;
  assign child_index = at_root ? 5'd0 : move_index + 5'd1;
  assign last_child = child_offset == 2'd3 && child_slot;

  always_comb begin
    visited_hit = 1'b0;
    for (int e = 0; e < VISITED_ENTRIES; e++) begin
      if (6'(e) < visited_count && visited[e] == child_position) begin
        visited_hit = 1'b1;
      end
    end
  end

  assign skip_child = visited_hit || (!at_root && path_loop);

  // Path writes: each child tested, then the free slot. A child is written
  // before its skip test is known, so the skip compares stay off the path
  // register's enables. A skipped child's entry lies beyond the path, and
  // the next child tested overwrites it. Every probe is written the same
  // way, and only a free one is taken into the path.
  always_comb begin
    path_write = child_testing || probe_checking;
    path_write_index = searching ? child_write_index : '0;
    path_write_position = searching ? child_position : '0;
    if (probe_checking) begin
      path_write_position = {key_way, key_row, row_read[0].valid};
    end
  end

  // Row data for the port
  key_entry_t [1:0] modified_row;

  always_comb begin
    modified_row = row_read;
    modified_row[modify_position.slot] = modify_entry;
  end

  assign key_wdata = modified_row;

  always_comb begin
    port_start = 1'b0;
    port_write = 1'b0;
    port_address = {modify_position.way, modify_position.row};
    case (state)
      STATE_SCAN: begin
        port_start = 1'b1;
        port_address = {scan_way, hash_rows[scan_way]};
      end
      STATE_MODIFY_READ: begin
        port_start = 1'b1;
      end
      STATE_MODIFY_WRITE: begin
        port_start = 1'b1;
        port_write = 1'b1;
      end
      STATE_VICTIM_READ: begin
        port_start = !child_skipped;
        port_address = {child_position.way, child_position.row};
      end
      STATE_PROBE: begin
        port_start = 1'b1;
        port_address = {probe_way + probe_offset, victim_rows[probe_way + probe_offset]};
      end
      STATE_MOVE_READ: begin
        port_start = 1'b1;
        port_address = {move_source.way, move_source.row};
      end
      STATE_PARENT_READ: begin
        port_start = 1'b1;
        port_address = {parent_position.way, parent_position.row};
      end
      default: begin
      end
    endcase
  end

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
          if (insert_start || remove_start) begin
            state <= STATE_HASH;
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

        STATE_DECIDE: begin
          modify_resume <= STATE_FINISH;
          if (way_hit) begin
            state <= STATE_MODIFY_READ;
          end else if (removing || stash_hit) begin
            state <= STATE_STASH;
          end else if (way_empty) begin
            state <= STATE_MODIFY_READ;
          end else begin
            state <= STATE_CHILD;
            searching <= 1'b1;
            child_testing <= 1'b1;
          end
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
          if (!row_read[0].valid || !row_read[1].valid) begin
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
          if (!last_child) begin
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
          if (removing) begin
            if (stash_hit) begin
              stash_valid[stash_hit_index] <= 1'b0;
            end
          end else if (stash_hit || stash_has_free) begin
            stash_valid[stash_hit ? stash_hit_index : stash_free_index] <= 1'b1;
          end
        end

        default: begin
          state <= STATE_IDLE;
          finished <= 1'b1;
          searching <= 1'b0;
        end
      endcase
    end
  end

  // Path entries at move_index and the one below, one cycle late. The
  // states that use these copies (STATE_BACK, STATE_PARENT_READ,
  // STATE_PARENT_HASH and every STATE_MOVE_READ but the first) follow a cycle
  // in which move_index and those entries did not change.
  always_ff @(posedge clk) begin
    return_way <= current_position.way;
    return_slot <= current_position.slot;
    parent_position <= previous_position;
  end

  // The first move takes the node being expanded, which is still the child
  // position
  assign move_source = first_move ? child_position : parent_position;

  // Datapath of the sequencer
  always_ff @(posedge clk) begin
    case (state)
      STATE_IDLE: begin
        if (insert_start || remove_start) begin
          hash_from_row <= 1'b0;
          removing <= remove_start;
          scan_way <= '0;
          way_hit <= 1'b0;
          way_empty <= 1'b0;
          failed <= 1'b0;
        end
      end

      STATE_HASH: begin
        hash_rows <= hashed;
        for (int s = 0; s < STASH_ENTRIES; s++) begin
          stash_match[s] <= stash_valid[s] && stash_entry[s].kind == probe.kind && stash_entry[s].key == probe.key &&
                            (!removing || stash_entry[s].session == probe.session);
        end
      end

      STATE_SCAN_CHECK: begin
        scan_way <= scan_way + 2'd1;
        if (|entry_match && !way_hit) begin
          way_hit <= 1'b1;
          hit_position <= {scan_way, hash_rows[scan_way], !entry_match[0]};
        end
        if (!(row_read[0].valid && row_read[1].valid) && !way_empty) begin
          way_empty <= 1'b1;
          empty_position <= {scan_way, hash_rows[scan_way], row_read[0].valid};
        end
      end

      STATE_DECIDE: begin
        modify_entry <= removing ? key_entry_t'(0) : probe;
        modify_position <= way_hit ? hit_position : empty_position;
        move_index <= '0;
        at_root <= 1'b1;
        victim_rows <= hash_rows;
        probe_way <= '0;
        child_offset <= '0;
        child_slot <= 1'b0;
        child_position <= {next_way, next_rows[next_way], next_slot};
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
          hash_slot <= child_position.slot;
        end
      end

      STATE_PARENT_READ: begin
        hash_from_row <= 1'b1;
        hash_slot <= parent_position.slot;
      end

      STATE_VICTIM_HASH: begin
        victim_rows <= hashed;
        probe_way <= child_position.way;
        probe_offset <= 2'd1;
        expansions <= expansions + 11'd1;
        if (visited_count != 6'(VISITED_ENTRIES)) begin
          visited[visited_count[4:0]] <= child_position;
          visited_count <= visited_count + 6'd1;
        end
      end

      STATE_PROBE_CHECK: begin
        probe_offset <= probe_offset + 2'd1;
        if (!row_read[0].valid || !row_read[1].valid) begin
          move_index <= move_index + 5'd1;
          move_destination <= {key_way, key_row, row_read[0].valid};
          first_move <= 1'b1;
        end
      end

      // First child of the node just expanded
      STATE_STEP: begin
        child_offset <= 2'd1;
        child_slot <= 1'b0;
        child_position <= {next_way, next_rows[next_way], next_slot};
        child_write_index <= child_index;
      end

      STATE_CHILD: begin
        child_skipped <= skip_child;
      end

      STATE_NEXT: begin
        child_offset <= next_offset;
        child_slot <= next_slot;
        child_position <= {next_way, next_rows[next_way], next_slot};
        child_write_index <= child_index;
      end

      // With the node at move_index exhausted, go on with its next sibling.
      // The root's siblings come from the probe's rows, any other node's from its
      // parent's key, read again.
      STATE_BACK: begin
        if (move_index == 5'd0) begin
          at_root <= 1'b1;
          victim_rows <= hash_rows;
          probe_way <= '0;
          child_offset <= return_way;
          child_slot <= return_slot;
        end
      end

      STATE_PARENT_HASH: begin
        victim_rows <= hashed;
        probe_way <= parent_position.way;
        child_offset <= return_way - parent_position.way;
        child_slot <= return_slot;
        move_index <= move_index - 5'd1;
      end

      // Each move's target is the slot read by the move before it, or the
      // free slot for the first, so the path register is not read here
      STATE_MOVE_READ: begin
        move_slot <= move_source.slot;
        first_move <= 1'b0;
      end

      STATE_MOVE_WRITE: begin
        modify_position <= move_destination;
        modify_entry <= row_read[move_slot];
        move_destination <= {key_way, key_row, move_slot};
        move_index <= move_index - 5'd1;
      end

      STATE_MOVE_NEXT: begin
        if (move_index == 5'd0) begin
          modify_position <= move_destination;
          modify_entry <= probe;
        end
      end

      STATE_STASH: begin
        if (!removing && (stash_hit || stash_has_free)) begin
          stash_entry[stash_hit ? stash_hit_index : stash_free_index] <= probe;
        end
        failed <= !removing && !stash_hit && !stash_has_free;
      end

      default: begin
      end
    endcase
  end

endmodule
