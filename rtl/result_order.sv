// Reorder buffer of 16 slots. The front end allocates slots in descriptor order,
// results are written by the front end and the lanes in any order, and the head
// leaves through the port register. A result written for the head slot goes
// straight into the port register in the same cycle.
module result_order
  import algenib_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        init_done,

  input  logic                        alloc,
  output logic                        alloc_ready,
  output rob_slot_t                   alloc_slot,

  input  logic                        front_valid,
  input  rob_slot_t                   front_slot,
  input  result_t                     front_data,
  input  logic [LANES-1:0]            lane_valid,
  input  rob_slot_t [LANES-1:0]       lane_slot,
  input  result_t [LANES-1:0]         lane_data,

  output logic [ROB_SLOTS-1:0]        pending,

  output logic [63:0]                 res_data,
  output logic                        res_valid,
  input  logic                        res_ready,

  output logic                        hit_taken
);

  localparam int WRITERS = LANES + 1;

  // Writers, the front end first
  logic [WRITERS-1:0] write_valid;
  rob_slot_t [WRITERS-1:0] write_slot;
  result_t [WRITERS-1:0] write_data;

  // Slots
  rob_slot_t head_q;
  rob_slot_t tail_q;
  logic [4:0] used_q;
  logic [4:0] used_next;
  logic full_next;
  logic alloc_ready_q;
  logic [ROB_SLOTS-1:0] pending_q;
  logic [ROB_SLOTS-1:0] done_q;
  result_t [ROB_SLOTS-1:0] data_q;
  logic [ROB_SLOTS-1:0] slot_written;
  result_t [ROB_SLOTS-1:0] slot_data;

  // Head and port register
  logic bypass_valid;
  result_t bypass_data;
  logic head_ready;
  result_t head_data;
  logic load;
  logic res_valid_q;
  result_t res_data_q;

  assign write_valid = {lane_valid, front_valid};
  assign write_slot = {lane_slot, front_slot};
  assign write_data = {lane_data, front_data};

  // Write decode per slot
  always_comb begin
    slot_written = '0;
    slot_data = '0;
    for (int slot = 0; slot < ROB_SLOTS; slot++) begin
      for (int writer = 0; writer < WRITERS; writer++) begin
        if (write_valid[writer] && write_slot[writer] == rob_slot_t'(slot)) begin
          slot_written[slot] = 1'b1;
          slot_data[slot] = slot_data[slot] | write_data[writer];
        end
      end
    end
  end

  // Bypass of a result written for the head slot
  always_comb begin
    bypass_valid = 1'b0;
    bypass_data = '0;
    for (int writer = 0; writer < WRITERS; writer++) begin
      if (write_valid[writer] && write_slot[writer] == head_q) begin
        bypass_valid = 1'b1;
        bypass_data = bypass_data | write_data[writer];
      end
    end
  end

  assign head_ready = done_q[head_q] | bypass_valid;
  assign head_data = done_q[head_q] ? data_q[head_q] : bypass_data;
  assign load = head_ready & (~res_valid_q | res_ready);

  // Allocation
  assign alloc_ready = alloc_ready_q;
  assign alloc_slot = tail_q;
  assign used_next = used_q + 5'(alloc & alloc_ready_q) - 5'(load);

  // Full next cycle, kept off the adder because load depends on res_ready
  assign full_next = ~load & ((used_q == 5'(ROB_SLOTS)) | ((used_q == 5'(ROB_SLOTS - 1)) & alloc & alloc_ready_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      used_q <= '0;
      alloc_ready_q <= 1'b0;
    end else begin
      if (alloc && alloc_ready_q) begin
        tail_q <= tail_q + 4'd1;
      end
      if (load) begin
        head_q <= head_q + 4'd1;
      end
      used_q <= used_next;
      alloc_ready_q <= init_done & ~full_next;
    end
  end

  // Slot state. A slot that leaves by the bypass is not marked done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
      done_q <= '0;
    end else begin
      for (int slot = 0; slot < ROB_SLOTS; slot++) begin
        if (alloc && alloc_ready_q && tail_q == rob_slot_t'(slot)) begin
          pending_q[slot] <= 1'b1;
        end else if (slot_written[slot]) begin
          pending_q[slot] <= 1'b0;
        end
        if (load && head_q == rob_slot_t'(slot)) begin
          done_q[slot] <= 1'b0;
        end else if (slot_written[slot]) begin
          done_q[slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < ROB_SLOTS; slot++) begin
      if (slot_written[slot]) begin
        data_q[slot] <= slot_data[slot];
      end
    end
  end

  assign pending = pending_q;

  // Port register, held while valid and not ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
    end else begin
      res_valid_q <= load | (res_valid_q & ~res_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      res_data_q <= head_data;
    end
  end

  assign res_valid = res_valid_q;
  assign res_data = res_data_q;

  // Hits taken at the port, counted a cycle later
  // res_ready comes with the port budget, which leaves too little of the cycle to reach
  // the counters across the die.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_taken <= 1'b0;
    end else begin
      hit_taken <= res_valid_q & res_ready & (res_data_q[63:62] == STATUS_HIT);
    end
  end

endmodule
