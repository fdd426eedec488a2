// Reset distribution for the core and fabric clock domains
module dsl_reset_ctrl (
  input  logic clk_core,
  input  logic clk_fab,
  input  logic rst_core_n,
  input  logic rst_fab_n,
  output logic core_hold,
  output logic core_stopping,
  output logic core_rst,
  output logic fab_close,
  output logic fab_rst,
  output logic fab_open
);

  // CORE DOMAIN REQUEST
  logic core_request_from_core;
  logic core_request_from_fab;
  logic core_request;

  dsl_reset_sync u_core_sync_rst_core (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .request (core_request_from_core)
  );

  dsl_reset_sync u_core_sync_rst_fab (
    .clk     (clk_core),
    .rst_n   (rst_fab_n),
    .request (core_request_from_fab)
  );

  assign core_request = core_request_from_core || core_request_from_fab;

  // FABRIC DOMAIN REQUEST
  logic fab_request_from_core;
  logic fab_request_from_fab;

  dsl_reset_sync u_fab_sync_rst_core (
    .clk     (clk_fab),
    .rst_n   (rst_core_n),
    .request (fab_request_from_core)
  );

  dsl_reset_sync u_fab_sync_rst_fab (
    .clk     (clk_fab),
    .rst_n   (rst_fab_n),
    .request (fab_request_from_fab)
  );

  assign fab_close = fab_request_from_core || fab_request_from_fab;

  // CORE RESET AND READY FLAG
  // The delay line and the ready flag are the reset itself, so they take the request as data and no reset.
  // core_ready falls with the request, not with core_rst, so that the fabric side sees it low before its own
  // delay line has run out.
  logic [3:0] core_delay;
  logic       core_ready;

  always_ff @(posedge clk_core) begin
    core_delay <= {core_delay[2:0], core_request};
    core_ready <= !(core_request || (|core_delay));
  end

  assign core_rst = core_delay[3];
  assign core_stopping = core_request || (|core_delay);

  // FABRIC RESET AND READY FLAG
  // The two stages after fab_rst keep the ports closed until the core side's ready flag has had time to fall.
  logic [2:0] fab_delay;
  logic       fab_ready;

  always_ff @(posedge clk_fab) begin
    fab_delay <= {fab_delay[1:0], fab_close};
    fab_ready <= !(fab_close || (|fab_delay));
  end

  assign fab_rst = fab_delay[0];

  // READY FLAGS ACROSS
  // Neither synchronizer is reset, because each one must show the other side's state while its own side is in
  // reset.
  logic core_ready_fab;
  logic fab_ready_core;

  dsl_sync #(
    .WIDTH (1)
  ) u_core_ready_sync (
    .clk (clk_fab),
    .rst (1'b0),
    .d   (core_ready),
    .q   (core_ready_fab)
  );

  dsl_sync #(
    .WIDTH (1)
  ) u_fab_ready_sync (
    .clk (clk_core),
    .rst (1'b0),
    .d   (fab_ready),
    .q   (fab_ready_core)
  );

  // PORT AND CORE GATING
  assign fab_open = !fab_close && !(|fab_delay) && core_ready_fab;
  assign core_hold = core_request || (|core_delay) || !fab_ready_core;

endmodule
