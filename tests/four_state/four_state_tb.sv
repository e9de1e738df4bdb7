`timescale 1ns / 1ps

module four_state_tb;
  import grf_pkg::*;

  localparam int SETTLE_CYCLES = 4;
  localparam int WINDOW_CYCLES = 50;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int CHECKS = 44;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 s_axi_aresetn = 1'b0;
  logic                 axi_phase;
  logic                 scan_en = 1'b0;
  logic [19:0]          scan_in = '0;
  logic [19:0]          scan_out;

  logic [3:0]           issue_valid = '0;
  logic [3:0][3:0]      issue_ready;
  logic [3:0][1:0]      issue_thread = '0;
  logic [3:0][7:0]      issue_src0 = '0;
  logic [3:0][7:0]      issue_src1 = '0;
  logic [3:0][7:0]      issue_dst = '0;
  logic [3:0]           issue_src0_en = '0;
  logic [3:0]           issue_src1_en = '0;
  logic [3:0]           issue_dst_en = '0;
  logic [3:0]           issue_send = '0;
  logic [3:0]           wb_valid = '0;
  logic [3:0]           wb_ready;
  logic [3:0][1:0]      wb_thread = '0;
  logic [3:0][7:0]      wb_reg = '0;
  logic [3:0][255:0]    wb_data = '0;
  logic [3:0]           operand_valid;
  logic [3:0][255:0]    operand_a;
  logic [3:0][255:0]    operand_b;
  logic [3:0][TAG_BITS-1:0] operand_tag;

  logic                 ret_valid = 1'b0;
  logic                 ret_ready;
  logic [TAG_BITS-1:0]  ret_tag = '0;
  logic [255:0]         ret_data = '0;

  logic                 s_axi_awvalid = 1'b0;
  logic                 s_axi_awready;
  logic [3:0]           s_axi_awaddr = '0;
  logic                 s_axi_wvalid = 1'b0;
  logic                 s_axi_wready;
  logic [31:0]          s_axi_wdata = '0;
  logic [3:0]           s_axi_wstrb = '0;
  logic                 s_axi_bvalid;
  logic                 s_axi_bready = 1'b1;
  logic [1:0]           s_axi_bresp;
  logic                 s_axi_arvalid = 1'b0;
  logic                 s_axi_arready;
  logic [3:0]           s_axi_araddr = '0;
  logic                 s_axi_rvalid;
  logic                 s_axi_rready = 1'b1;
  logic [31:0]          s_axi_rdata;
  logic [1:0]           s_axi_rresp;

  string                order;
  string                check_name [CHECKS];
  int                   unknown_count [CHECKS];
  real                  first_unknown [CHECKS];
  real                  last_unknown [CHECKS];
  int                   samples;
  int                   failures;

  always #0.5 clk = !clk;

  bergamot_grf dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_axi_aresetn     (s_axi_aresetn),
    .axi_phase         (axi_phase),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .eu0_issue_valid   (issue_valid[0]),
    .eu0_issue_ready   (issue_ready[0]),
    .eu0_issue_thread  (issue_thread[0]),
    .eu0_issue_src0    (issue_src0[0]),
    .eu0_issue_src1    (issue_src1[0]),
    .eu0_issue_dst     (issue_dst[0]),
    .eu0_issue_src0_en (issue_src0_en[0]),
    .eu0_issue_src1_en (issue_src1_en[0]),
    .eu0_issue_dst_en  (issue_dst_en[0]),
    .eu0_issue_send    (issue_send[0]),
    .eu0_wb_valid      (wb_valid[0]),
    .eu0_wb_ready      (wb_ready[0]),
    .eu0_wb_thread     (wb_thread[0]),
    .eu0_wb_reg        (wb_reg[0]),
    .eu0_wb_data       (wb_data[0]),
    .eu0_operand_valid (operand_valid[0]),
    .eu0_operand_a     (operand_a[0]),
    .eu0_operand_b     (operand_b[0]),
    .eu0_operand_tag   (operand_tag[0]),
    .eu1_issue_valid   (issue_valid[1]),
    .eu1_issue_ready   (issue_ready[1]),
    .eu1_issue_thread  (issue_thread[1]),
    .eu1_issue_src0    (issue_src0[1]),
    .eu1_issue_src1    (issue_src1[1]),
    .eu1_issue_dst     (issue_dst[1]),
    .eu1_issue_src0_en (issue_src0_en[1]),
    .eu1_issue_src1_en (issue_src1_en[1]),
    .eu1_issue_dst_en  (issue_dst_en[1]),
    .eu1_issue_send    (issue_send[1]),
    .eu1_wb_valid      (wb_valid[1]),
    .eu1_wb_ready      (wb_ready[1]),
    .eu1_wb_thread     (wb_thread[1]),
    .eu1_wb_reg        (wb_reg[1]),
    .eu1_wb_data       (wb_data[1]),
    .eu1_operand_valid (operand_valid[1]),
    .eu1_operand_a     (operand_a[1]),
    .eu1_operand_b     (operand_b[1]),
    .eu1_operand_tag   (operand_tag[1]),
    .eu2_issue_valid   (issue_valid[2]),
    .eu2_issue_ready   (issue_ready[2]),
    .eu2_issue_thread  (issue_thread[2]),
    .eu2_issue_src0    (issue_src0[2]),
    .eu2_issue_src1    (issue_src1[2]),
    .eu2_issue_dst     (issue_dst[2]),
    .eu2_issue_src0_en (issue_src0_en[2]),
    .eu2_issue_src1_en (issue_src1_en[2]),
    .eu2_issue_dst_en  (issue_dst_en[2]),
    .eu2_issue_send    (issue_send[2]),
    .eu2_wb_valid      (wb_valid[2]),
    .eu2_wb_ready      (wb_ready[2]),
    .eu2_wb_thread     (wb_thread[2]),
    .eu2_wb_reg        (wb_reg[2]),
    .eu2_wb_data       (wb_data[2]),
    .eu2_operand_valid (operand_valid[2]),
    .eu2_operand_a     (operand_a[2]),
    .eu2_operand_b     (operand_b[2]),
    .eu2_operand_tag   (operand_tag[2]),
    .eu3_issue_valid   (issue_valid[3]),
    .eu3_issue_ready   (issue_ready[3]),
    .eu3_issue_thread  (issue_thread[3]),
    .eu3_issue_src0    (issue_src0[3]),
    .eu3_issue_src1    (issue_src1[3]),
    .eu3_issue_dst     (issue_dst[3]),
    .eu3_issue_src0_en (issue_src0_en[3]),
    .eu3_issue_src1_en (issue_src1_en[3]),
    .eu3_issue_dst_en  (issue_dst_en[3]),
    .eu3_issue_send    (issue_send[3]),
    .eu3_wb_valid      (wb_valid[3]),
    .eu3_wb_ready      (wb_ready[3]),
    .eu3_wb_thread     (wb_thread[3]),
    .eu3_wb_reg        (wb_reg[3]),
    .eu3_wb_data       (wb_data[3]),
    .eu3_operand_valid (operand_valid[3]),
    .eu3_operand_a     (operand_a[3]),
    .eu3_operand_b     (operand_b[3]),
    .eu3_operand_tag   (operand_tag[3]),
    .ret_valid         (ret_valid),
    .ret_ready         (ret_ready),
    .ret_tag           (ret_tag),
    .ret_data          (ret_data),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp)
  );

  task automatic check (input int index, input string name, input logic [31:0] value);
    check_name[index] = name;
    if ($isunknown(value)) begin
      if (unknown_count[index] == 0) begin
        $display("UNKNOWN %s = %0b at %0.1f ns", name, value, $realtime);
        first_unknown[index] = $realtime;
      end
      last_unknown[index] = $realtime;
      unknown_count[index]++;
    end
  endtask

  // spine controls are read by hierarchical name
  task automatic sample;
    for (int eu = 0; eu < 4; eu++) begin
      check(eu, $sformatf("eu%0d_issue_ready", eu), issue_ready[eu]);
      check(4 + eu, $sformatf("eu%0d_wb_ready", eu), wb_ready[eu]);
      check(8 + eu, $sformatf("eu%0d_operand_valid", eu), operand_valid[eu]);
    end
    check(12, "ret_ready", ret_ready);
    check(13, "s_axi_awready", s_axi_awready);
    check(14, "s_axi_wready", s_axi_wready);
    check(15, "s_axi_arready", s_axi_arready);
    check(16, "s_axi_bvalid", s_axi_bvalid);
    check(17, "s_axi_rvalid", s_axi_rvalid);
    check(18, "axi_phase", axi_phase);
    check(19, "scan_out", scan_out);
    check(20, "u_partition0.hold_idle", dut.u_partition0.hold_idle);
    check(21, "u_partition1.hold_idle", dut.u_partition1.hold_idle);
    check(22, "u_partition2.hold_idle", dut.u_partition2.hold_idle);
    check(23, "u_partition3.hold_idle", dut.u_partition3.hold_idle);
    check(24, "u_partition0.ret_credit", dut.u_partition0.ret_credit);
    check(25, "u_partition1.ret_credit", dut.u_partition1.ret_credit);
    check(26, "u_partition2.ret_credit", dut.u_partition2.ret_credit);
    check(27, "u_partition3.ret_credit", dut.u_partition3.ret_credit);
    check(28, "u_partition0.send_grant", dut.u_partition0.send_grant);
    check(29, "u_partition1.send_grant", dut.u_partition1.send_grant);
    check(30, "u_partition2.send_grant", dut.u_partition2.send_grant);
    check(31, "u_partition3.send_grant", dut.u_partition3.send_grant);
    check(32, "u_partition0.send_tag_valid", dut.u_partition0.send_tag_valid);
    check(33, "u_partition1.send_tag_valid", dut.u_partition1.send_tag_valid);
    check(34, "u_partition2.send_tag_valid", dut.u_partition2.send_tag_valid);
    check(35, "u_partition3.send_tag_valid", dut.u_partition3.send_tag_valid);
    check(36, "u_partition0.issue_hold", dut.u_partition0.issue_hold);
    check(37, "u_partition1.issue_hold", dut.u_partition1.issue_hold);
    check(38, "u_partition2.issue_hold", dut.u_partition2.issue_hold);
    check(39, "u_partition3.issue_hold", dut.u_partition3.issue_hold);
    check(40, "u_partition0.ret_valid", dut.u_partition0.ret_valid);
    check(41, "u_partition1.ret_valid", dut.u_partition1.ret_valid);
    check(42, "u_partition2.ret_valid", dut.u_partition2.ret_valid);
    check(43, "u_partition3.ret_valid", dut.u_partition3.ret_valid);
    samples++;
  endtask

  // Resets change 0.3 ns after a rising edge of clk, away from both clocks'
  // edges, as the synchronizers would see them from an unrelated source.
  task automatic wait_cycles (input int cycles);
    repeat (cycles) @(posedge clk);
    #0.3;
  endtask

  initial begin
    if (!$value$plusargs("order=%s", order)) begin
      order = "together";
    end
    $display("reset order %s: rst_n for at least %0d clk cycles, s_axi_aresetn for at least %0d clk cycles",
             order, CORE_RESET_CYCLES, AXI_RESET_CYCLES);

    if (order == "together") begin
      wait_cycles(AXI_RESET_CYCLES);
      rst_n = 1'b1;
      s_axi_aresetn = 1'b1;
    end else if (order == "core_first") begin
      wait_cycles(CORE_RESET_CYCLES);
      rst_n = 1'b1;
      wait_cycles(AXI_RESET_CYCLES);
      s_axi_aresetn = 1'b1;
    end else if (order == "axi_first") begin
      wait_cycles(AXI_RESET_CYCLES);
      s_axi_aresetn = 1'b1;
      wait_cycles(CORE_RESET_CYCLES);
      rst_n = 1'b1;
    end else begin
      $display("FOUR-STATE FAIL: unknown reset order %s", order);
      $fatal(1);
    end
    $display("both resets released at %0.1f ns", $realtime);

    // outputs are read mid-cycle, after both clocks' edges have settled
    wait_cycles(SETTLE_CYCLES);
    @(negedge clk);
    $display("checking from %0.1f ns for %0d cycles", $realtime, WINDOW_CYCLES);
    repeat (WINDOW_CYCLES) begin
      sample();
      @(negedge clk);
    end

    failures = 0;
    for (int index = 0; index < CHECKS; index++) begin
      if (unknown_count[index] != 0) begin
        $display("unknown: %s in %0d of %0d samples, %0.1f ns to %0.1f ns", check_name[index],
                 unknown_count[index], samples, first_unknown[index], last_unknown[index]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("FOUR-STATE PASS: %0d signals known in %0d samples (order %s)", CHECKS, samples, order);
      $finish;
    end
    $display("FOUR-STATE FAIL: %0d of %0d signals unknown (order %s)", failures, CHECKS, order);
    $fatal(1);
  end

endmodule
