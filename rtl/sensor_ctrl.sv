// Sensor enable, droop stall and the temperature handshake into the APB domain
module sensor_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pclk,
  input  logic       apb_rst_n,
  input  logic       core_rst_n_apb,
  input  logic       apb_rst_n_core,
  input  logic       test_mode,
  input  logic       sensor_enable,
  output logic       sensor_clk_enable,
  input  logic       droop_warn,
  input  logic [9:0] temp_code,
  input  logic       temp_valid,
  output logic       droop_stall,
  output logic [10:0] temperature
);

  // Sensor outputs are held in test mode
  assign sensor_clk_enable = sensor_enable & ~test_mode;

  // The warning comes 90 ps after an edge and must stop every lane at the
  // next one, so it goes to the lanes without a register.
  assign droop_stall = droop_warn & ~test_mode;

  logic core_handshake_rst_n;
  logic request_toggle;
  logic [9:0] code_held;
  logic acknowledge_core;
  logic transfer_pending;
  logic launch;
  logic apb_handshake_rst_n;
  logic request_apb;
  logic acknowledge_toggle;
  logic core_running;

  // Core half, a code arriving while a transfer is pending or in a core reset is dropped.
  // The core reset must stop new codes, because the APB half sees it one pclk edge late
  // and may still capture code_held in that cycle.
  assign core_handshake_rst_n = rst_n & apb_rst_n_core;
  assign transfer_pending = request_toggle ^ acknowledge_core;
  assign launch = temp_valid & ~test_mode & ~transfer_pending & rst_n;

  always_ff @(posedge clk) begin
    if (!core_handshake_rst_n) begin
      request_toggle <= 1'b0;
    end else if (launch) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      code_held <= temp_code;
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (acknowledge_toggle),
    .q    (acknowledge_core)
  );

  // APB half
  // The core reset copy falls between pclk edges, so it is registered once, and both the
  // acknowledge reset and the TEMPERATURE load, which only the APB reset clears, read it.
  always_ff @(posedge pclk) begin
    core_running <= core_rst_n_apb;
  end

  assign apb_handshake_rst_n = apb_rst_n & core_running;

  sync_2ff u_request_sync (
    .clk  (pclk),
    .rst_n(apb_rst_n),
    .d    (request_toggle),
    .q    (request_apb)
  );

  always_ff @(posedge pclk) begin
    if (!apb_handshake_rst_n) begin
      acknowledge_toggle <= 1'b0;
    end else begin
      acknowledge_toggle <= request_apb;
    end
  end

  // The reading survives a core reset because it is served in the APB domain
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      temperature <= '0;
    end else if (core_running && (request_apb != acknowledge_toggle)) begin
      temperature <= {1'b1, code_held};
    end
  end

endmodule
