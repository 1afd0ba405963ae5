// ============================================================================
// bbrx_raw_port.sv   Raw sample buffer port of one branch
// ============================================================================

module bbrx_raw_port (
  input  logic         clk,
  input  logic         reset,

  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [63:0]  write_data,

  input  logic         estimator_request,
  input  logic [6:0]   estimator_address,
  output logic         estimator_grant,
  input  logic         rotator_request,
  input  logic [6:0]   rotator_address,
  output logic         rotator_grant,
  output logic [63:0]  read_data,

  output logic         ram_chip_enable,
  output logic         ram_write_enable,
  output logic [6:0]   ram_address,
  output logic [63:0]  ram_write_data,
  input  logic [63:0]  ram_read_data
);

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  // The gearbox writes first. The estimator and the rotator never request
  // in the same packet phase, so the estimator simply goes ahead.
  logic read_allowed;

  assign read_allowed = !reset && !write_enable;
  assign estimator_grant = read_allowed && estimator_request;
  assign rotator_grant = read_allowed && rotator_request && !estimator_request;

  // ==========================================================================
  // Macro port
  // ==========================================================================

  always_comb begin
    ram_chip_enable = !reset && (write_enable || estimator_request || rotator_request);
    ram_write_enable = !reset && write_enable;
    ram_write_data = write_data;
    if (write_enable) begin
      ram_address = write_address;
    end else if (estimator_request) begin
      ram_address = estimator_address;
    end else begin
      ram_address = rotator_address;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= ram_read_data;
  end

endmodule
