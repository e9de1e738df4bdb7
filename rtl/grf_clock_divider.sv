module grf_clock_divider (
  input  logic clk,
  input  logic core_reset_n,
  input  logic axi_reset_n,
  input  logic scan_en,
  output logic axi_phase,
  output logic axi_clk,
  output logic clock_settled,
  output logic slave_settled
);

  logic       reset_n;
  logic [1:0] started_edges;

  // the clock stops only while both domains are in reset, so a reset of one
  // domain alone never moves the phase that the AXI master has taken
  assign reset_n = core_reset_n || axi_reset_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      axi_phase <= 1'b0;
    end else begin
      axi_phase <= !axi_phase;
    end
  end

  // axi_clk rises at the clk edges where axi_phase is 1 just before the edge
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (axi_phase),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  // the AXI reset synchronizer sees no clock while the divider is stopped, so
  // its input is held low over the first two axi_clk edges after a start. both
  // stages then hold a known reset before the slave leaves it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      started_edges <= 2'd0;
    end else if (axi_phase && started_edges != 2'd3) begin
      started_edges <= started_edges + 2'd1;
    end
  end

  // The slave's flops keep their power-up state until the third axi_clk edge
  // after a start, where the synchronized reset first reaches them, so its
  // requests are not taken before then.
  assign clock_settled = started_edges[1];
  assign slave_settled = started_edges == 2'd3;

endmodule
