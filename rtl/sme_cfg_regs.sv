// Configuration registers

module sme_cfg_regs (
  input  logic        clk,
  input  logic        enable,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        req,
  output logic        ack,
  input  logic [11:0] addr,
  input  logic [31:0] wdata,
  input  logic        write,
  output logic [31:0] rdata,
  output logic        resp_error,
  output logic [15:0] lambda,
  input  logic        seed_count,
  input  logic        seed_framing,
  input  logic        seed_short,
  input  logic        win_restart,
  input  logic        win_framing
);

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_LAMBDA = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [23:0] ID_BASE = 24'h534D_45;
  localparam logic [7:0]  REVISION = 8'h01;
  localparam logic [15:0] LAMBDA_RESET = 16'h0100;

  logic        gated_clk;
  logic        request_sync;
  logic        access;
  logic        select_id;
  logic        select_lambda;
  logic        select_status;
  logic        access_error;
  logic [4:0]  status;
  logic [4:0]  status_clear;
  logic [4:0]  status_events;
  logic [31:0] read_value;
  logic [7:0]  revision;
  logic [15:0] unused_wdata;

  // Ignore write data above bit 15, which no register holds
  assign unused_wdata = wdata[31:16];

  // Synchronize the request on the free clock
  sme_sync u_request_sync (
    .clk(clk),
    .data_in(req),
    .data_out(request_sync)
  );

  // Freeze the handshake and registers with the stall
  sme_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Strap the metal revision, one tie cell a bit
  for (genvar index = 0; index < 8; index++) begin : g_revision
    sme_metal_strap #(
      .VALUE(REVISION[index])
    ) u_strap (
      .value(revision[index])
    );
  end

  // Decode the access. No access starts in reset, to keep the response of one acknowledged just before it for the pclk side.
  assign access = request_sync & ~ack & rst_n;
  assign select_id = (addr == ADDRESS_ID);
  assign select_lambda = (addr == ADDRESS_LAMBDA);
  assign select_status = (addr == ADDRESS_STATUS);
  assign access_error = ~(select_lambda | select_status | (select_id & ~write));

  // Select read data
  always_comb begin
    case (addr)
      ADDRESS_ID: read_value = {ID_BASE, revision};
      ADDRESS_LAMBDA: read_value = {16'd0, lambda};
      ADDRESS_STATUS: read_value = {27'd0, status};
      default: read_value = 32'd0;
    endcase
  end

  // Raise and drop the acknowledge with the request
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= request_sync;
    end
  end

  // Capture the response
  always_ff @(posedge gated_clk) begin
    if (access) begin
      rdata <= write ? 32'd0 : read_value;
      resp_error <= access_error;
    end
  end

  // Write lambda
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      lambda <= LAMBDA_RESET;
    end else if (access && write && select_lambda) begin
      lambda <= wdata[15:0];
    end
  end

  // Set status on events and clear it on a write of one. An event wins over a clear in the same cycle to avoid losing it.
  assign status_events = {win_framing, win_restart, seed_short, seed_framing, seed_count};
  assign status_clear = (access && write && select_status) ? wdata[4:0] : 5'd0;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      status <= 5'd0;
    end else begin
      status <= (status & ~status_clear) | status_events;
    end
  end

endmodule
