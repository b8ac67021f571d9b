// Core registers, counters and the host event FIFO. A request toggle from the
// APB bridge starts a three-cycle access: the held address and data are
// captured, then decoded, and in the third cycle the access is performed, the
// acknowledge data loaded and the acknowledge toggle flipped.
module core_regs
  import algenib_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                apb_rst_n,
  input  logic                init_done,
  input  logic                req_toggle,
  input  logic [11:0]         req_addr,
  input  logic                req_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]         req_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                ack_toggle,
  output logic [31:0]         ack_rdata,
  output logic                ack_error,
  output logic [7:0]          walk_limit,
  output logic [11:0]         txn_timeout,
  output logic                sensor_enable,
  input  logic [COUNTERS-1:0] parser_count,
  input  logic [COUNTERS-1:0] engine_count,
  input  logic [COUNTERS-1:0] front_count,
  input  logic                parser_event_valid,
  output logic                parser_event_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  event_t              parser_event,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                engine_event_valid,
  output logic                engine_event_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  event_t              engine_event,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]         free_pdr,
  input  logic [10:0]         free_far,
  input  logic [9:0]          free_sessions,
  input  logic                engine_busy,
  output logic                irq
);

  localparam int FIFO_DEPTH = 16;
  localparam int ENTRY_BITS = 30;

  logic handshake_rst_n;
  logic req_core;
  logic request_seen;
  logic start;
  logic access_valid;
  logic perform;
  logic event_read;
  logic [11:0] access_addr;
  logic access_write;
  logic [11:0] access_wdata;

  logic [COUNTERS-1:0] count_pulse;
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][3:0] counter_carry;
  logic [COUNTERS-1:0][2:0] byte_full;

  logic [FIFO_DEPTH-1:0][ENTRY_BITS-1:0] fifo_entry;
  logic [4:0] fifo_count;
  logic fifo_empty;
  logic fifo_full;
  logic push_valid;
  logic [ENTRY_BITS-1:0] push_data;
  logic push_accept;
  logic [FIFO_DEPTH-1:0] push_slot;
  logic pop;
  logic apb_running;
  logic read_unconfirmed;
  logic read_cut;
  logic event_lost;
  logic [1:0] irq_enable;

  logic in_register_page;
  logic in_counter_page;
  logic [4:0] word;
  logic register_hit;
  logic counter_hit;
  logic [31:0] register_data;
  logic [31:0] read_data;
  logic write_strobe;

  // Request half, returned to 0 by either reset. The synchronizer has only
  // the core reset, because its source is 0 early in either reset and the
  // minimum reset length flushes it.
  assign handshake_rst_n = rst_n & apb_rst_n;

  sync_2ff u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (req_toggle),
    .q    (req_core)
  );

  assign start = req_core ^ request_seen;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      request_seen <= 1'b0;
      access_valid <= 1'b0;
      perform <= 1'b0;
    end else begin
      access_valid <= start;
      perform <= access_valid;
      if (start) begin
        request_seen <= req_core;
      end
    end
  end

  // Address and data are held by the bridge until the acknowledge
  always_ff @(posedge clk) begin
    if (start) begin
      access_addr <= req_addr;
      access_write <= req_write;
      access_wdata <= req_wdata[11:0];
    end
  end

  // Address decode, registered ahead of the access cycle
  assign in_register_page = (access_addr[11:7] == 5'd0) & (access_addr[1:0] == 2'd0);
  assign in_counter_page = (access_addr[11:7] == 5'd1) & (access_addr[1:0] == 2'd0);
  assign word = access_addr[6:2];

  always_ff @(posedge clk) begin
    if (access_valid) begin
      register_hit <= in_register_page & (word <= 5'd12);
      counter_hit <= in_counter_page & (word < 5'(COUNTERS));
      event_read <= in_register_page & (word == 5'd8) & ~access_write;
    end
  end

  assign write_strobe = perform & access_write & register_hit;

  // Register read
  always_comb begin
    register_data = '0;
    case (word[3:0])
      4'd0: register_data = ID_VALUE;
      4'd1: register_data = {8'd0, 8'(ROB_SLOTS), 12'd0, 4'(LANES)};
      4'd2: register_data = {31'd0, sensor_enable};
      4'd3: register_data = {30'd0, engine_busy, init_done};
      4'd4: register_data = {24'd0, walk_limit};
      4'd5: register_data = {20'd0, txn_timeout};
      4'd6: register_data = {30'd0, event_lost, ~fifo_empty};
      4'd7: register_data = {30'd0, irq_enable};
      4'd8: register_data = fifo_empty ? 32'd0 : {fifo_entry[0], 2'd0};
      4'd9: register_data = {27'd0, fifo_count};
      4'd10: register_data = {20'd0, free_pdr};
      4'd11: register_data = {21'd0, free_far};
      4'd12: register_data = {22'd0, free_sessions};
      default: register_data = '0;
    endcase
  end

  always_comb begin
    read_data = '0;
    if (register_hit) begin
      read_data = register_data;
    end else if (counter_hit) begin
      read_data = counter[word[3:0]];
    end
  end

  // Acknowledge half
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      ack_toggle <= 1'b0;
    end else if (perform) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      ack_rdata <= access_write ? 32'd0 : read_data;
      ack_error <= ~(register_hit | counter_hit);
    end
  end

  // Writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sensor_enable <= 1'b0;
      walk_limit <= 8'(WALK_LIMIT_DEFAULT);
      txn_timeout <= 12'hFFF;
      irq_enable <= 2'd0;
    end else if (write_strobe) begin
      case (word[3:0])
        4'd2: sensor_enable <= access_wdata[0];
        4'd4: begin
          if (access_wdata[7:0] != 8'd0) begin
            walk_limit <= access_wdata[7:0];
          end
        end
        4'd5: txn_timeout <= access_wdata[11:0];
        4'd7: irq_enable <= access_wdata[1:0];
        default: ;
      endcase
    end
  end

  // Counters, the three sources never pulse the same bit. A registered flag
  // per low byte tells whether that byte is all ones, so the carry into each
  // byte is a short AND and no 32-bit carry chain is left in the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_pulse <= '0;
    end else begin
      count_pulse <= parser_count | engine_count | front_count;
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    assign counter_carry[i][0] = count_pulse[i];

    for (genvar j = 0; j < 4; j++) begin : g_byte
      if (j > 0) begin : g_carry
        assign counter_carry[i][j] = counter_carry[i][j - 1] & byte_full[i][j - 1];
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          counter[i][8*j +: 8] <= '0;
        end else begin
          counter[i][8*j +: 8] <= counter[i][8*j +: 8] + 8'(counter_carry[i][j]);
        end
      end

      if (j < 3) begin : g_full
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            byte_full[i][j] <= 1'b0;
          end else if (counter_carry[i][j]) begin
            byte_full[i][j] <= (counter[i][8*j +: 8] == 8'hFE);
          end else begin
            byte_full[i][j] <= (counter[i][8*j +: 8] == 8'hFF);
          end
        end
      end
    end
  end

  // Event FIFO, entry 0 is the head. The parser has priority, and an event
  // that finds the FIFO full is dropped and sets the lost flag, so neither
  // source is ever held up by a host that does not read.
  assign parser_event_ready = 1'b1;
  assign engine_event_ready = ~parser_event_valid;
  assign push_valid = parser_event_valid | engine_event_valid;
  assign push_data = parser_event_valid ? parser_event[31:2] : engine_event[31:2];
  assign fifo_empty = (fifo_count == 5'd0);
  assign fifo_full = (fifo_count == 5'(FIFO_DEPTH));
  assign pop = perform & event_read & ~fifo_empty;
  assign push_accept = push_valid & (~fifo_full | pop);

  // A push goes behind the last entry, one place lower when a pop shifts
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_slot
    assign push_slot[i] = push_accept & (pop ? (fifo_count == 5'(i + 1)) : (fifo_count == 5'(i)));
  end

  for (genvar i = 0; i < FIFO_DEPTH - 1; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push_slot[i]) begin
        fifo_entry[i] <= push_data;
      end else if (pop) begin
        fifo_entry[i] <= fifo_entry[i + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_slot[FIFO_DEPTH - 1]) begin
      fifo_entry[FIFO_DEPTH - 1] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
    end else if (push_accept && !pop) begin
      fifo_count <= fifo_count + 5'd1;
    end else if (pop && !push_accept) begin
      fifo_count <= fifo_count - 5'd1;
    end
  end

  // A popped entry is only known to have reached the host when the next access is
  // performed, because the bridge launches that one after it took the answer. An APB
  // reset in between may have cut the read, so the entry then counts as lost. The
  // reset copy falls between edges and is registered before it sets the flag.
  always_ff @(posedge clk) begin
    apb_running <= apb_rst_n;
  end

  assign read_cut = read_unconfirmed & ~apb_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_unconfirmed <= 1'b0;
    end else if (pop) begin
      read_unconfirmed <= 1'b1;
    end else if (perform || read_cut) begin
      read_unconfirmed <= 1'b0;
    end
  end

  // Lost flag is write 1 to clear, a new loss in the same cycle wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_lost <= 1'b0;
    end else if ((push_valid && !push_accept) || read_cut) begin
      event_lost <= 1'b1;
    end else if (write_strobe && (word[3:0] == 4'd6) && access_wdata[1]) begin
      event_lost <= 1'b0;
    end
  end

  // Interrupt level, registered because it feeds a synchronizer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |({event_lost, ~fifo_empty} & irq_enable);
    end
  end

endmodule
