// ToS value and mask classes with reference counts. Releases are listed
// during a commit and applied one a cycle after its grace wait, so a class is
// never rewritten while a lane may still compare against it.
module tos_table
  import algenib_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Acquire a class for a value and mask
  input  logic                           acquire_start,
  input  logic [7:0]                     value,
  input  logic [7:0]                     mask,
  output logic                           acquire_finished,
  output logic                           acquire_full,
  output logic [3:0]                     acquire_class,

  // Deferred releases
  input  logic                           release_valid,
  input  logic [3:0]                     release_class,
  input  logic                           releases_apply,
  input  logic                           releases_discard,

  // Table for the lanes
  output logic [TOS_CLASSES-1:0][7:0]    tos_value,
  output logic [TOS_CLASSES-1:0][7:0]    tos_mask
);

  // A commit releases at most one class per rule of its session
  localparam int RELEASES = 8;

  logic [TOS_CLASSES-1:0][11:0] refcount;
  logic [RELEASES-1:0][3:0] releases;
  logic [3:0] release_count;
  logic applying;
  logic waiting;
  logic compared;
  logic [7:0] probe_value;
  logic [7:0] probe_mask;

  // Match and free search, registered with their encoders
  logic found;
  logic [3:0] found_class;
  logic has_free;
  logic [3:0] free_class;

  // A class with a release still listed keeps a nonzero count until it is applied
  always_ff @(posedge clk) begin
    if (acquire_start) begin
      probe_value <= value & mask;
      probe_mask <= mask;
    end
    found <= 1'b0;
    found_class <= '0;
    has_free <= 1'b0;
    free_class <= '0;
    for (int c = TOS_CLASSES - 1; c >= 0; c--) begin
      if (refcount[c] != 12'd0 && tos_value[c] == probe_value && tos_mask[c] == probe_mask) begin
        found <= 1'b1;
        found_class <= 4'(c);
      end
      if (refcount[c] == 12'd0) begin
        has_free <= 1'b1;
        free_class <= 4'(c);
      end
    end
  end

  // One count update a cycle: an acquire or one listed release
  logic [3:0] update_class;
  logic [11:0] update_count;
  logic take;

  assign take = compared && (found || has_free);
  assign update_class = take ? (found ? found_class : free_class) : releases[release_count[2:0] - 3'd1];
  assign update_count = take ? refcount[update_class] + 12'd1 : refcount[update_class] - 12'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refcount <= '0;
      release_count <= '0;
      applying <= 1'b0;
      waiting <= 1'b0;
      compared <= 1'b0;
      acquire_finished <= 1'b0;
      acquire_full <= 1'b0;
      acquire_class <= '0;
    end else begin
      acquire_finished <= compared;
      compared <= 1'b0;

      // The probe is loaded, then compared once the list is applied
      if (acquire_start) begin
        waiting <= 1'b1;
      end else if (waiting && !applying) begin
        waiting <= 1'b0;
        compared <= 1'b1;
      end

      if (compared) begin
        acquire_full <= !found && !has_free;
        acquire_class <= found ? found_class : free_class;
      end

      if (take) begin
        refcount[update_class] <= update_count;
      end else if (applying && release_count != 4'd0) begin
        refcount[update_class] <= update_count;
        release_count <= release_count - 4'd1;
      end

      if (release_valid) begin
        releases[release_count[2:0]] <= release_class;
        release_count <= release_count + 4'd1;
      end

      if (releases_apply) begin
        applying <= 1'b1;
      end else if (release_count == 4'd0 || (release_count == 4'd1 && !take)) begin
        applying <= 1'b0;
      end
      if (releases_discard) begin
        release_count <= '0;
      end
    end
  end

  // Value of a newly taken class
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tos_value <= '0;
      tos_mask <= '0;
    end else if (compared && !found && has_free) begin
      tos_value[free_class] <= probe_value;
      tos_mask[free_class] <= probe_mask;
    end
  end

endmodule
