module bergamot_grf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int EUS = grf_ref_model_pkg::EUS;
  localparam int TAG_BITS = grf_pkg::TAG_BITS;
  localparam int DATA_BITS = grf_pkg::DATA_BITS;
  localparam int NEVER = grf_ref_model_pkg::NEVER;

  localparam bit [3:0] ADDRESS_ID = 4'h0;
  localparam bit [3:0] ADDRESS_MODE = 4'h4;
  localparam bit [3:0] ADDRESS_STATUS = 4'h8;
  localparam bit [3:0] ADDRESS_ERROR = 4'hc;
  localparam bit [31:0] ID_VALUE = {16'h4752, 8'(grf_pkg::SEND_TAGS), 8'h01};
  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  typedef grf_ref_model_pkg::data_t data_t;
  typedef grf_ref_model_pkg::request_t request_t;
  typedef grf_tb_pkg::grf_eu_agent agent_t;
  typedef grf_tb_pkg::grf_return_fabric fabric_t;
  typedef grf_tb_pkg::grf_axi_master axi_master_t;
  typedef grf_tb_pkg::generator_t generator_t;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic s_axi_aresetn = 1'b1;
  logic axi_phase;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  logic issue_valid [EUS];
  logic [3:0] issue_ready [EUS];
  logic [1:0] issue_thread [EUS];
  logic [7:0] issue_src0 [EUS];
  logic [7:0] issue_src1 [EUS];
  logic [7:0] issue_dst [EUS];
  logic issue_src0_en [EUS];
  logic issue_src1_en [EUS];
  logic issue_dst_en [EUS];
  logic issue_send [EUS];
  logic wb_valid [EUS];
  logic wb_ready [EUS];
  logic [1:0] wb_thread [EUS];
  logic [7:0] wb_reg [EUS];
  logic [DATA_BITS-1:0] wb_data [EUS];
  logic operand_valid [EUS];
  logic [1:0] operand_thread [EUS];
  logic [DATA_BITS-1:0] operand_a [EUS];
  logic [DATA_BITS-1:0] operand_b [EUS];
  logic [TAG_BITS-1:0] operand_tag [EUS];

  logic ret_valid;
  logic ret_ready;
  logic [TAG_BITS-1:0] ret_tag;
  logic [DATA_BITS-1:0] ret_data;

  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [3:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [3:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  bergamot_grf dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .s_axi_aresetn       (s_axi_aresetn),
    .axi_phase           (axi_phase),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .eu0_issue_valid     (issue_valid[0]),
    .eu0_issue_ready     (issue_ready[0]),
    .eu0_issue_thread    (issue_thread[0]),
    .eu0_issue_src0      (issue_src0[0]),
    .eu0_issue_src1      (issue_src1[0]),
    .eu0_issue_dst       (issue_dst[0]),
    .eu0_issue_src0_en   (issue_src0_en[0]),
    .eu0_issue_src1_en   (issue_src1_en[0]),
    .eu0_issue_dst_en    (issue_dst_en[0]),
    .eu0_issue_send      (issue_send[0]),
    .eu0_wb_valid        (wb_valid[0]),
    .eu0_wb_ready        (wb_ready[0]),
    .eu0_wb_thread       (wb_thread[0]),
    .eu0_wb_reg          (wb_reg[0]),
    .eu0_wb_data         (wb_data[0]),
    .eu0_operand_valid   (operand_valid[0]),
    .eu0_operand_a       (operand_a[0]),
    .eu0_operand_b       (operand_b[0]),
    .eu0_operand_thread  (operand_thread[0]),
    .eu0_operand_tag     (operand_tag[0]),
    .eu1_issue_valid     (issue_valid[1]),
    .eu1_issue_ready     (issue_ready[1]),
    .eu1_issue_thread    (issue_thread[1]),
    .eu1_issue_src0      (issue_src0[1]),
    .eu1_issue_src1      (issue_src1[1]),
    .eu1_issue_dst       (issue_dst[1]),
    .eu1_issue_src0_en   (issue_src0_en[1]),
    .eu1_issue_src1_en   (issue_src1_en[1]),
    .eu1_issue_dst_en    (issue_dst_en[1]),
    .eu1_issue_send      (issue_send[1]),
    .eu1_wb_valid        (wb_valid[1]),
    .eu1_wb_ready        (wb_ready[1]),
    .eu1_wb_thread       (wb_thread[1]),
    .eu1_wb_reg          (wb_reg[1]),
    .eu1_wb_data         (wb_data[1]),
    .eu1_operand_valid   (operand_valid[1]),
    .eu1_operand_a       (operand_a[1]),
    .eu1_operand_b       (operand_b[1]),
    .eu1_operand_thread  (operand_thread[1]),
    .eu1_operand_tag     (operand_tag[1]),
    .eu2_issue_valid     (issue_valid[2]),
    .eu2_issue_ready     (issue_ready[2]),
    .eu2_issue_thread    (issue_thread[2]),
    .eu2_issue_src0      (issue_src0[2]),
    .eu2_issue_src1      (issue_src1[2]),
    .eu2_issue_dst       (issue_dst[2]),
    .eu2_issue_src0_en   (issue_src0_en[2]),
    .eu2_issue_src1_en   (issue_src1_en[2]),
    .eu2_issue_dst_en    (issue_dst_en[2]),
    .eu2_issue_send      (issue_send[2]),
    .eu2_wb_valid        (wb_valid[2]),
    .eu2_wb_ready        (wb_ready[2]),
    .eu2_wb_thread       (wb_thread[2]),
    .eu2_wb_reg          (wb_reg[2]),
    .eu2_wb_data         (wb_data[2]),
    .eu2_operand_valid   (operand_valid[2]),
    .eu2_operand_a       (operand_a[2]),
    .eu2_operand_b       (operand_b[2]),
    .eu2_operand_thread  (operand_thread[2]),
    .eu2_operand_tag     (operand_tag[2]),
    .eu3_issue_valid     (issue_valid[3]),
    .eu3_issue_ready     (issue_ready[3]),
    .eu3_issue_thread    (issue_thread[3]),
    .eu3_issue_src0      (issue_src0[3]),
    .eu3_issue_src1      (issue_src1[3]),
    .eu3_issue_dst       (issue_dst[3]),
    .eu3_issue_src0_en   (issue_src0_en[3]),
    .eu3_issue_src1_en   (issue_src1_en[3]),
    .eu3_issue_dst_en    (issue_dst_en[3]),
    .eu3_issue_send      (issue_send[3]),
    .eu3_wb_valid        (wb_valid[3]),
    .eu3_wb_ready        (wb_ready[3]),
    .eu3_wb_thread       (wb_thread[3]),
    .eu3_wb_reg          (wb_reg[3]),
    .eu3_wb_data         (wb_data[3]),
    .eu3_operand_valid   (operand_valid[3]),
    .eu3_operand_a       (operand_a[3]),
    .eu3_operand_b       (operand_b[3]),
    .eu3_operand_thread  (operand_thread[3]),
    .eu3_operand_tag     (operand_tag[3]),
    .ret_valid           (ret_valid),
    .ret_ready           (ret_ready),
    .ret_tag             (ret_tag),
    .ret_data            (ret_data),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp)
  );

`ifdef BENCH_BANK_PINS
  // the bank macros' wrapper pins, by hierarchical reference. sign-off's bench may not look inside the
  // design, and its netlists have no such wrappers, so only make bench defines BENCH_BANK_PINS.
  logic [7:0] bank_enable [EUS];
  logic [7:0] bank_write [EUS];
  logic [5:0] bank_address [EUS][8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_pins
    assign bank_enable[0][bank] = dut.u_partition0.u_bank_array.g_bank[bank].u_bank.enable;
    assign bank_write[0][bank] = dut.u_partition0.u_bank_array.g_bank[bank].u_bank.write;
    assign bank_address[0][bank] = dut.u_partition0.u_bank_array.g_bank[bank].u_bank.address;
    assign bank_enable[1][bank] = dut.u_partition1.u_bank_array.g_bank[bank].u_bank.enable;
    assign bank_write[1][bank] = dut.u_partition1.u_bank_array.g_bank[bank].u_bank.write;
    assign bank_address[1][bank] = dut.u_partition1.u_bank_array.g_bank[bank].u_bank.address;
    assign bank_enable[2][bank] = dut.u_partition2.u_bank_array.g_bank[bank].u_bank.enable;
    assign bank_write[2][bank] = dut.u_partition2.u_bank_array.g_bank[bank].u_bank.write;
    assign bank_address[2][bank] = dut.u_partition2.u_bank_array.g_bank[bank].u_bank.address;
    assign bank_enable[3][bank] = dut.u_partition3.u_bank_array.g_bank[bank].u_bank.enable;
    assign bank_write[3][bank] = dut.u_partition3.u_bank_array.g_bank[bank].u_bank.write;
    assign bank_address[3][bank] = dut.u_partition3.u_bank_array.g_bank[bank].u_bank.address;
  end

  function automatic void record_bank_pins();
    for (int eu = 0; eu < EUS; eu++) begin
      bit [5:0] address [8];
      for (int bank = 0; bank < 8; bank++) begin
        address[bank] = bank_address[eu][bank];
      end
      agent[eu].record_pins(cycle, bank_enable[eu], bank_write[eu], address);
    end
  endfunction
`else
  function automatic void record_bank_pins();
  endfunction
`endif

  // bench state
  agent_t agent [EUS];
  fabric_t fabric;
  axi_master_t axi;
  string test_name;
  real period_ns;
  int cycle;
  int cycle_limit;
  int stall_limit = 600;
  int stall_from [EUS] = '{default: 0};
  int error_limit = 40;
  bit checks_on = 1'b0;
  bit axi_traffic_on;
  int status_reads_done = 0;
  int status_bits_judged [2] = '{0, 0};
  bit expect_ret_ready_high;
  bit [3:0] mode_expected;
  bit error_expected;
  bit axi_edge;
  bit last_phase;
  bit fall_phase;
  bit response_watch = 1'b0;
  event outputs_sampled;
  event inputs_driven;

  // reset progress in sampled edges. both reset ports are synchronized on assertion as well as on
  // release, so a reset takes effect two to three edges of its own clock after its port falls.
  localparam int RESET_EFFECT_EDGES = 4;
  localparam int OPERAND_CLEAR_EDGES = 6;
  localparam int RELEASE_EDGES = 2;
  localparam int DIVIDER_EDGES = 6;
  localparam int SETTLE_EDGES = 8;
  localparam int MODE_WRITE_BOUNDARY = 10;

  // hold_idle, its top-side register, the switch, the fall of the hold, the partition's hold register
  // and the ready register, counted from the operands of the last read in flight
  localparam int HOLD_RELEASE_EDGES = 6;

  // a pair in the returns' bank keeps it from returns for at most three cycles in a row (its reservation,
  // its first read and its late read), and each of the two returns may meet one such run
  localparam int RETURN_STREAM_WAIT = 6;
  localparam int EDGE_LIMIT = 1000;
  localparam real OUTPUT_WINDOW = 0.1;
  bit core_low;
  bit axi_low;
  bit core_in_reset;
  int core_low_edges = 0;
  int core_high_edges = EDGE_LIMIT;
  int core_low_axi_edges = 0;
  int core_high_axi_edges = EDGE_LIMIT;
  bit core_took_effect = 1'b0;
  bit core_took_effect_axi = 1'b0;
  int axi_low_edges = 0;
  int axi_high_edges = EDGE_LIMIT;
  bit axi_took_effect = 1'b0;
  int both_low_edges = 0;
  int since_both_low = EDGE_LIMIT;
  int axi_run_edges = 0;
  int core_release_cycle = 0;
  int core_fall_cycle = 0;

  // clock
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // outputs are sampled as they stood just before the rising edge
  always @(posedge clk) begin : monitor
    bit phase;
    phase = axi_phase;
    axi_edge = (phase === 1'b1);
    core_low = (rst_n !== 1'b1);
    axi_low = (s_axi_aresetn !== 1'b1);
    count_edges();
    if (checks_on) begin
      record_bank_pins();
      monitor_edge(phase);
      guard_edge();
    end
    last_phase = phase;
    cycle++;
    -> outputs_sampled;
  end

  always @(negedge clk) begin : phase_at_fall
    fall_phase = (axi_phase === 1'b1);
  end

  // inputs change at the falling edge, from the values that the models return
  always @(negedge clk) begin : driver
    grf_tb_pkg::eu_inputs_t eu_inputs;
    grf_tb_pkg::return_inputs_t return_inputs;
    grf_tb_pkg::axi_inputs_t axi_inputs;
    if (fabric != null) begin
      for (int eu = 0; eu < EUS; eu++) begin
        bit [3:0] ready_bits;
        for (int thread = 0; thread < 4; thread++) begin
          ready_bits[thread] = (issue_ready[eu][thread] === 1'b1);
        end
        eu_inputs = agent[eu].drive(cycle, ready_bits, wb_ready[eu] === 1'b1);
        issue_valid[eu] = eu_inputs.issue_valid;
        issue_thread[eu] = eu_inputs.request.thread;
        issue_src0[eu] = eu_inputs.request.src0;
        issue_src1[eu] = eu_inputs.request.src1;
        issue_dst[eu] = eu_inputs.request.dst;
        issue_src0_en[eu] = eu_inputs.request.src0_en;
        issue_src1_en[eu] = eu_inputs.request.src1_en;
        issue_dst_en[eu] = eu_inputs.request.dst_en;
        issue_send[eu] = eu_inputs.request.send;
        wb_valid[eu] = eu_inputs.wb_valid;
        wb_thread[eu] = eu_inputs.writeback.thread;
        wb_reg[eu] = eu_inputs.writeback.number;
        wb_data[eu] = eu_inputs.writeback.data;
      end
      return_inputs = fabric.drive(cycle);
      ret_valid = return_inputs.valid;
      ret_tag = TAG_BITS'(return_inputs.item.tag);
      ret_data = return_inputs.item.data;
      axi_inputs = axi.drive(axi_edge, s_axi_aresetn !== 1'b1);
      s_axi_awvalid = axi_inputs.awvalid;
      s_axi_awaddr = axi_inputs.awaddr;
      s_axi_wvalid = axi_inputs.wvalid;
      s_axi_wdata = axi_inputs.wdata;
      s_axi_wstrb = axi_inputs.wstrb;
      s_axi_bready = axi_inputs.bready;
      s_axi_arvalid = axi_inputs.arvalid;
      s_axi_araddr = axi_inputs.araddr;
      s_axi_rready = axi_inputs.rready;
    end
    -> inputs_driven;
  end

  // reset ports
  always @(negedge rst_n) begin : core_assertion
    core_fall_cycle = cycle;
    core_low_edges = 0;
    core_low_axi_edges = 0;
    axi_run_edges = 0;
  end

  always @(posedge rst_n) begin : core_release
    core_took_effect = (core_low_edges >= RESET_EFFECT_EDGES);
    core_took_effect_axi = (core_low_axi_edges >= RESET_EFFECT_EDGES);
    core_high_edges = 0;
    core_high_axi_edges = 0;
  end

  always @(negedge s_axi_aresetn) begin : axi_assertion
    axi_low_edges = 0;
    axi_run_edges = 0;
  end

  always @(posedge s_axi_aresetn) begin : axi_release
    axi_took_effect = (axi_low_edges >= RESET_EFFECT_EDGES);
    axi_high_edges = 0;
  end

  function automatic int counted(int edges);
    return (edges < EDGE_LIMIT) ? edges + 1 : edges;
  endfunction

  function automatic void count_edges();
    if (core_low) begin
      core_low_edges = counted(core_low_edges);
    end else begin
      core_high_edges = counted(core_high_edges);
    end
    if (core_low && axi_low) begin
      both_low_edges = counted(both_low_edges);
      since_both_low = 0;
    end else begin
      both_low_edges = 0;
      since_both_low = counted(since_both_low);
    end
    if (axi_edge) begin
      if (core_low) begin
        core_low_axi_edges = counted(core_low_axi_edges);
      end else begin
        core_high_axi_edges = counted(core_high_axi_edges);
      end
      if (axi_low) begin
        axi_low_edges = counted(axi_low_edges);
      end else begin
        axi_high_edges = counted(axi_high_edges);
      end
      if (!core_low && !axi_low) begin
        axi_run_edges = counted(axi_run_edges);
      end
    end
    core_in_reset = core_low || core_high_edges <= RELEASE_EDGES;
  endfunction

  // handshake outputs change only just after an edge of their own clock, also when a reset port falls
  // in the middle of a cycle
  function automatic void check_output_change(string name, bit on_axi_clk);
    real since_rise;
    since_rise = $realtime - period_ns / 2.0;
    since_rise = since_rise - period_ns * $floor(since_rise / period_ns + 0.001);
    if (!checks_on) begin
      return;
    end
    if (since_rise > OUTPUT_WINDOW * period_ns) begin
      grf_ref_model_pkg::report_error($sformatf("cycle %0d: %s changed %.3f ns after the clk edge", cycle, name,
                                                since_rise));
    end else if (on_axi_clk && !fall_phase) begin
      grf_ref_model_pkg::report_error($sformatf("cycle %0d: %s changed at a clk edge that is no axi_clk edge",
                                                cycle, name));
    end
  endfunction

  for (genvar eu = 0; eu < EUS; eu++) begin : g_output_change
    always @(issue_ready[eu]) begin
      check_output_change($sformatf("eu%0d_issue_ready", eu), 1'b0);
    end
    always @(wb_ready[eu]) begin
      check_output_change($sformatf("eu%0d_wb_ready", eu), 1'b0);
    end
  end

  always @(ret_ready) begin
    check_output_change("ret_ready", 1'b0);
  end

  always @(s_axi_awready) begin
    check_output_change("s_axi_awready", 1'b1);
  end

  always @(s_axi_wready) begin
    check_output_change("s_axi_wready", 1'b1);
  end

  always @(s_axi_arready) begin
    check_output_change("s_axi_arready", 1'b1);
  end

  always @(s_axi_bvalid) begin
    check_output_change("s_axi_bvalid", 1'b1);
  end

  always @(s_axi_rvalid) begin
    check_output_change("s_axi_rvalid", 1'b1);
  end

  function automatic void monitor_edge(bit phase);
    bit readies_low;
    bit operands_low;
    bit core_settled;
    bit axi_valids_low;
    bit axi_readies_low;

    // divider, stopped only while both resets are asserted
    if (both_low_edges >= DIVIDER_EDGES && phase !== 1'b0) begin
      grf_ref_model_pkg::report_error($sformatf("cycle %0d: axi_phase %b with both resets asserted", cycle, phase));
    end
    if (since_both_low > DIVIDER_EDGES && phase !== !last_phase) begin
      grf_ref_model_pkg::report_error($sformatf("cycle %0d: axi_phase %b after %b", cycle, phase, last_phase));
    end

    // eu ports, low from the fourth edge after rst_n falls to the second after it rises, and exact from
    // the ninth edge after it rises
    readies_low = (core_low && core_low_edges >= RESET_EFFECT_EDGES)
                  || (!core_low && core_high_edges <= RELEASE_EDGES && core_took_effect);
    operands_low = (core_low && core_low_edges >= OPERAND_CLEAR_EDGES)
                   || (!core_low && core_high_edges <= RELEASE_EDGES && core_took_effect);
    core_settled = !core_low && core_high_edges > SETTLE_EDGES;
    for (int eu = 0; eu < EUS; eu++) begin
      agent[eu].observe(cycle, issue_ready[eu], wb_ready[eu], operand_valid[eu], operand_thread[eu], operand_a[eu],
                        operand_b[eu], operand_tag[eu], core_in_reset, readies_low, operands_low, core_settled);
    end

    // return port
    fabric.observe(cycle, ret_ready, core_in_reset, readies_low);
    if (expect_ret_ready_high && ret_ready !== 1'b1) begin
      grf_ref_model_pkg::report_error($sformatf("cycle %0d: ret_ready low during the return burst", cycle));
    end
    if (core_settled && fabric.recent_accepts.size() < 56 && ret_ready !== 1'b1) begin
      grf_ref_model_pkg::report_error($sformatf("cycle %0d: ret_ready low with the staging FIFO far from full",
                                                cycle));
    end

    // a response that the master holds back stays valid through a core reset
    if (response_watch && (s_axi_bvalid !== 1'b1 || s_axi_rvalid !== 1'b1)) begin
      grf_ref_model_pkg::report_error($sformatf("cycle %0d: bvalid %b rvalid %b, withdrawn before they were taken",
                                                cycle, s_axi_bvalid, s_axi_rvalid));
    end

    // axi port on axi_clk. the AXI reset closes every handshake output and the core reset only the readies,
    // through a copy synchronized on axi_clk.
    if (axi_edge) begin
      axi_valids_low = (axi_low && axi_low_edges >= RESET_EFFECT_EDGES)
                       || (!axi_low && axi_high_edges <= 1 && axi_took_effect);
      axi_readies_low = axi_valids_low
                        || (core_low && core_low_axi_edges >= RESET_EFFECT_EDGES)
                        || (!core_low && core_high_axi_edges <= 1 && core_took_effect_axi);
      if (axi_readies_low && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)) begin
        grf_ref_model_pkg::report_error($sformatf("cycle %0d: AXI ready high in reset", cycle));
      end
      if (axi_valids_low && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
        grf_ref_model_pkg::report_error($sformatf("cycle %0d: AXI response valid in the AXI reset", cycle));
      end
      axi.observe(cycle, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                  s_axi_rdata, s_axi_rresp, !core_low && !axi_low && axi_run_edges > SETTLE_EDGES, axi_low);
    end
  endfunction

  function automatic void finish_run();
    if (grf_ref_model_pkg::error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", grf_ref_model_pkg::error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // run length, stall and error guards
  function automatic void guard_edge();
    if (cycle > cycle_limit) begin
      grf_ref_model_pkg::report_error($sformatf("watchdog: run %s passed %0d cycles", test_name, cycle_limit));
      finish_run();
    end
    for (int eu = 0; eu < EUS; eu++) begin
      // a send may wait indefinitely while every tag of its EU is out and the fabric holds the returns
      if (fabric.hold && agent[eu].tags_outstanding.size() >= grf_ref_model_pkg::EU_TAGS) begin
        stall_from[eu] = cycle;
      end
      if (!core_in_reset && agent[eu].awaiting.size() > 0
          && cycle - agent[eu].last_operand_cycle > stall_limit
          && cycle - agent[eu].last_accept_cycle > stall_limit
          && cycle - stall_from[eu] > stall_limit) begin
        grf_ref_model_pkg::report_error($sformatf("eu%0d cycle %0d: no operands for %0d cycles",
                                                  eu, cycle, stall_limit));
        finish_run();
      end
    end
    if (grf_ref_model_pkg::error_count > error_limit) begin
      finish_run();
    end
  endfunction

  // common steps
  task automatic wait_cycles(int count);
    repeat (count) @(inputs_driven);
  endtask

  // every port offers a transfer through the power-on reset, and each must wait for its ready
  task automatic power_on_reset();
    #(period_ns * 0.1);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (6) @(outputs_sampled);
    checks_on = 1'b1;
    for (int eu = 0; eu < EUS; eu++) begin
      request_t request;
      request = '{default: 0};
      request.thread = 2'(eu);
      request.src0 = 8'(eu);
      request.src1 = 8'(eu + 9);
      request.src0_en = 1'b1;
      request.src1_en = 1'b1;
      agent[eu].plan.push_back(request);
      agent[eu].kind = grf_tb_pkg::GENERATE_PLAN;
      agent[eu].writebacks.push_back('{0, 2'(eu), 8'(eu), 128 * eu + eu, grf_ref_model_pkg::random_data(), 1'b1});
    end
    fabric.add('{0, 0, 3, 0, grf_ref_model_pkg::random_data(), 1'b1, 1'b0});
    axi.start_read(ADDRESS_ID);
    repeat (4) @(outputs_sampled);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    for (int eu = 0; eu < EUS; eu++) begin
      agent[eu].rules.restart(cycle + 1 + RELEASE_EDGES);
      agent[eu].empty_from = cycle + 40;
    end

    // the AXI reset is held for more than four axi_clk cycles after axi_clk starts, since its
    // synchronizer sees only axi_clk edges
    wait_cycles(16);
    #(period_ns * 0.3);
    s_axi_aresetn = 1'b1;
    while (axi.read_busy || !all_idle()) begin
      @(inputs_driven);
    end
    if (axi.read_data != ID_VALUE || axi.read_response != OKAY) begin
      grf_ref_model_pkg::report_error($sformatf("ID read held through reset gave %h %b", axi.read_data,
                                                axi.read_response));
    end
    for (int eu = 0; eu < EUS; eu++) begin
      agent[eu].kind = grf_tb_pkg::GENERATE_NONE;
    end
    error_expected = 1'b1;
    wait_cycles(40);
    check_idle();
    expect_write(ADDRESS_ERROR, 32'h1, 4'h1, OKAY, "ERROR clear");
    error_expected = 1'b0;
  endtask

  // isolated requests, each accepted with its EU otherwise empty
  task automatic probe_latency();
    for (int eu = 0; eu < EUS; eu++) begin
      for (int probe = 0; probe < 6; probe++) begin
        request_t request;
        request = '{default: 0};
        request.grant_cycle = -1;
        request.thread = 2'(probe % 4);
        request.src0 = 8'(8 * probe + eu);
        request.src1 = 8'(8 * probe + eu + 1 + probe % 3);
        request.src0_en = 1'b1;
        request.src1_en = (probe != 3);
        request.dst = 8'(100 + probe);
        case (probe)
          1: request.src1 = request.src0 + 8'd16;
          2: request.src1 = request.src0;
          3: request.send = 1'b1;
          4: begin
            request.send = 1'b1;
            request.dst_en = 1'b1;
          end
          5: request.dst_en = 1'b1;
          default: ;
        endcase
        agent[eu].plan.push_back(request);
      end
      agent[eu].plan_spacing = 24;
      agent[eu].return_delay_min = 1;
      agent[eu].return_delay_max = 1;
      agent[eu].wb_delay_min = 30;
      agent[eu].wb_delay_max = 30;
      agent[eu].kind = grf_tb_pkg::GENERATE_PLAN;
    end
    while (!all_idle() || agent[0].plan.size() + agent[1].plan.size() + agent[2].plan.size()
                          + agent[3].plan.size() > 0) begin
      @(inputs_driven);
    end
    for (int eu = 0; eu < EUS; eu++) begin
      agent[eu].kind = grf_tb_pkg::GENERATE_NONE;
      agent[eu].plan_spacing = 0;
    end
    wait_until_idle(500);
  endtask

  // every register gets a known value through the writeback port
  task automatic load_registers();
    for (int eu = 0; eu < EUS; eu++) begin
      for (int index = 0; index < grf_ref_model_pkg::REGISTERS; index++) begin
        agent[eu].writebacks.push_back('{0, 2'(index >> 7), 8'(index & 127), index,
                                         grf_ref_model_pkg::random_data(), 1'b1});
      end
    end
    wait_until_idle(3000);
  endtask

  function automatic bit all_idle();
    for (int eu = 0; eu < EUS; eu++) begin
      if (!agent[eu].idle()) begin
        return 1'b0;
      end
    end
    return fabric.idle();
  endfunction

  task automatic wait_until_idle(int limit);
    int start;
    start = cycle;
    while (!all_idle()) begin
      @(inputs_driven);
      if (cycle - start > limit) begin
        grf_ref_model_pkg::report_error($sformatf("cycle %0d: traffic did not finish in %0d cycles", cycle, limit));
        finish_run();
      end
    end
    wait_cycles(40);
  endtask

  task automatic stop_traffic();
    for (int eu = 0; eu < EUS; eu++) begin
      agent[eu].kind = grf_tb_pkg::GENERATE_NONE;
      agent[eu].inject_percent = 0;
      agent[eu].hold_writebacks = 1'b0;
    end
    fabric.hold = 1'b0;
    wait_until_idle(4000);
  endtask

  task automatic start_random(int eu, generator_t settings);
    agent[eu].settings = settings;
    agent[eu].kind = grf_tb_pkg::GENERATE_RANDOM;
  endtask

  // axi transactions
  task automatic axi_write(bit [3:0] address, bit [31:0] data, bit [3:0] strobe, output bit [1:0] response,
                           input int address_delay = 0, input int data_delay = 0);
    int start;
    start = cycle;
    while (axi.write_busy) begin
      @(inputs_driven);
    end
    axi.start_write(address, data, strobe, address_delay, data_delay);
    while (!axi.write_done) begin
      @(inputs_driven);
      if (cycle - start > 6000) begin
        grf_ref_model_pkg::report_error($sformatf("cycle %0d: AXI write to %h got no response", cycle, address));
        finish_run();
      end
    end
    response = axi.write_response;
  endtask

  task automatic axi_read(bit [3:0] address, output bit [31:0] data, output bit [1:0] response);
    int start;
    start = cycle;
    while (axi.read_busy) begin
      @(inputs_driven);
    end
    axi.start_read(address);
    while (!axi.read_done) begin
      @(inputs_driven);
      if (cycle - start > 2000) begin
        grf_ref_model_pkg::report_error($sformatf("cycle %0d: AXI read of %h got no response", cycle, address));
        finish_run();
      end
    end
    data = axi.read_data;
    response = axi.read_response;
  endtask

  task automatic expect_read(bit [3:0] address, bit [31:0] expected, bit [1:0] expected_response, string what,
                             input bit [31:0] mask = 32'hffff_ffff);
    bit [31:0] data;
    bit [1:0] response;
    axi_read(address, data, response);
    if (response != expected_response || (data & mask) != (expected & mask)) begin
      grf_ref_model_pkg::report_error($sformatf("cycle %0d: read of %h (%s) gave %h %b, expected %h %b",
                                                cycle, address, what, data, response, expected, expected_response));
    end
  endtask

  task automatic expect_write(bit [3:0] address, bit [31:0] data, bit [3:0] strobe, bit [1:0] expected_response,
                              string what, input int address_delay = 0, input int data_delay = 0);
    bit [1:0] response;
    axi_write(address, data, strobe, response, address_delay, data_delay);
    if (response != expected_response) begin
      grf_ref_model_pkg::report_error($sformatf("cycle %0d: write of %h to %h (%s) gave %b, expected %b",
                                                cycle, data, address, what, response, expected_response));
    end
  endtask

  // status during traffic, where bits that held through the read and the lag before it must match
  task automatic status_read(bit [3:0] changing);
    bit [31:0] data;
    bit [1:0] response;
    int from;
    int to;
    while (axi.read_busy) begin
      @(inputs_driven);
    end
    from = cycle - grf_ref_model_pkg::STATUS_LAG;
    axi_read(ADDRESS_STATUS, data, response);
    to = cycle;
    wait_cycles(grf_ref_model_pkg::GRANT_TO_OPERAND + 2);
    if (response != OKAY || data[31:8] != 24'd0 || data[7:4] != changing) begin
      grf_ref_model_pkg::report_error($sformatf("cycle %0d: STATUS read %h %b, expected %h in bits 7:4", cycle, data,
                                                response, changing));
    end
    status_reads_done++;
    for (int eu = 0; eu < EUS; eu++) begin
      int idle;
      idle = agent[eu].status_idle(from, to);
      if (idle < 2) begin
        status_bits_judged[idle]++;
      end
      if (idle < 2 && data[eu] != idle[0]) begin
        grf_ref_model_pkg::report_error($sformatf("cycle %0d: STATUS idle bit of eu%0d is %0d, expected %0d",
                                                  cycle, eu, data[eu], idle));
      end
    end
  endtask

  task automatic status_reads();
    while (axi_traffic_on) begin
      status_read(4'h0);
      wait_cycles($urandom_range(0, 40));
    end
  endtask

  task automatic check_registers();
    expect_read(ADDRESS_MODE, {28'd0, mode_expected}, OKAY, "MODE");
    expect_read(ADDRESS_ERROR, {31'd0, error_expected}, OKAY, "ERROR");
  endtask

  // at rest every EU is idle with all credits home and no mode change under way
  task automatic check_idle();
    expect_read(ADDRESS_STATUS, 32'h0000_000f, OKAY, "STATUS at rest");
    check_registers();
  endtask

  // while a MODE write is under way an EU uses only registers that both modes map alike
  task automatic invariant_traffic(int eu);
    int mark;
    agent[eu].invariant_only = 1'b1;
    agent[eu].check_ready = 1'b0;
    mark = agent[eu].serial;
    while (agent[eu].issue_valid && agent[eu].issue_request.serial < mark) begin
      @(inputs_driven);
    end
  endtask

  task automatic hold_pending_writeback(int eu);
    int start;
    agent[eu].hold_writebacks = 1'b1;
    start = cycle;
    while (agent[eu].writebacks.size() == 0) begin
      @(inputs_driven);
      if (cycle - start > 500) begin
        grf_ref_model_pkg::report_error($sformatf("eu%0d made no register pending", eu));
        finish_run();
      end
    end
  endtask

  task automatic write_mode(bit [3:0] value, output int response_cycles);
    bit [3:0] changed;
    bit [1:0] response;
    changed = value ^ mode_expected;
    for (int eu = 0; eu < EUS; eu++) begin
      if (changed[eu] && !agent[eu].invariant_only) begin
        invariant_traffic(eu);
      end
    end
    for (int eu = 0; eu < EUS; eu++) begin
      agent[eu].idle_seen = 1'b0;
    end
    axi_write(ADDRESS_MODE, {$urandom} & 32'hffff_fff0 | 32'(value), 4'b0001, response);
    response_cycles = axi.write_done_cycle - axi.write_accept_cycle;
    if (response != OKAY) begin
      grf_ref_model_pkg::report_error($sformatf("cycle %0d: MODE write of %h gave %b", cycle, value, response));
    end
    for (int eu = 0; eu < EUS; eu++) begin
      if (changed[eu] && !agent[eu].idle_seen) begin
        grf_ref_model_pkg::report_error($sformatf("cycle %0d: MODE change answered before eu%0d was seen idle",
                                                  cycle, eu));
      end
    end
    for (int eu = 0; eu < EUS; eu++) begin
      agent[eu].mode_large = value[eu];
    end
    mode_expected = value;
    wait_cycles(2);
    for (int eu = 0; eu < EUS; eu++) begin
      if (changed[eu]) begin
        agent[eu].invariant_only = 1'b0;
        agent[eu].check_ready = 1'b1;
      end
    end
  endtask

  // a return whose tag is not outstanding, taken at the end of a cycle in the given axi_clk phase
  task automatic unknown_return(int eu, int local_index, bit phase);
    int tag;
    int due;
    int start;
    int accepted;
    int gap_percent;
    gap_percent = fabric.gap_percent;
    fabric.gap_percent = 0;
    due = cycle + 4;
    if ((axi_phase ^ 1'(due - cycle)) != phase) begin
      due++;
    end
    accepted = fabric.unknown_accepted;
    tag = grf_ref_model_pkg::tag_of(eu, local_index);
    fabric.add('{due, eu, tag, 0, grf_ref_model_pkg::random_data(), 1'b1, 1'b0});
    start = cycle;
    while (fabric.unknown_accepted == accepted) begin
      @(inputs_driven);
      if (cycle - start > 200) begin
        grf_ref_model_pkg::report_error("unknown-tag return was not taken");
        finish_run();
      end
    end
    if (fabric.last_accept_cycle != due) begin
      grf_ref_model_pkg::report_error($sformatf("unknown-tag return taken in cycle %0d, not %0d",
                                                fabric.last_accept_cycle, due));
    end
    fabric.gap_percent = gap_percent;
    error_expected = 1'b1;
    wait_cycles(12);
  endtask

  // every tag code once as a return that is not outstanding, then every register read back. when EU_TAGS
  // is no power of two the codes include local indices beyond the pool.
  task automatic final_sweep();
    int accepted;
    int start;
    stop_traffic();
    accepted = fabric.unknown_accepted;
    for (int tag = 0; tag < grf_ref_model_pkg::TAG_CODES; tag++) begin
      fabric.add('{cycle, grf_ref_model_pkg::tag_eu(tag), tag, 0, grf_ref_model_pkg::random_data(), 1'b1, 1'b0});
    end
    start = cycle;
    while (fabric.unknown_accepted - accepted < grf_ref_model_pkg::TAG_CODES) begin
      @(inputs_driven);
      if (cycle - start > 400) begin
        grf_ref_model_pkg::report_error("returns with unknown tags were not all taken");
        finish_run();
      end
    end
    error_expected = 1'b1;
    wait_cycles(12);
    check_registers();
    expect_write(ADDRESS_ERROR, 32'h1, 4'h1, OKAY, "ERROR clear");
    error_expected = 1'b0;

    for (int eu = 0; eu < EUS; eu++) begin
      for (int index = 0; index < grf_ref_model_pkg::REGISTERS; index += 2) begin
        request_t request;
        request = '{default: 0};
        request.grant_cycle = -1;
        if (agent[eu].mode_large) begin
          request.thread = 2'(index >> 8);
          request.src0 = 8'(index);
          request.src1 = 8'(index + 1);
        end else begin
          request.thread = 2'(index >> 7);
          request.src0 = 8'(index & 127);
          request.src1 = 8'((index + 1) & 127);
        end
        request.src0_en = 1'b1;
        request.src1_en = 1'b1;
        agent[eu].plan.push_back(request);
      end
      agent[eu].kind = grf_tb_pkg::GENERATE_PLAN;
    end
    while (agent[0].plan.size() + agent[1].plan.size() + agent[2].plan.size() + agent[3].plan.size() > 0) begin
      @(inputs_driven);
    end
    stop_traffic();
    check_idle();
  endtask

  // rst_n alone, with every valid left as it was. the EUs and the fabric share it, so what they had
  // outstanding is dropped at once, and what the ports take before the reset takes effect is lost.
  task automatic assert_core_reset();
    rst_n = 1'b0;
    for (int eu = 0; eu < EUS; eu++) begin
      agent[eu].core_reset(cycle);
    end
    fabric.core_reset();
    error_expected = 1'b0;
    mode_expected = 4'h0;
  endtask

  // a return held across the reset is dropped if the ports took it before the reset took effect, and
  // sets ERROR if they take it after the release
  task automatic release_core_reset();
    int stale;
    int start;
    stale = fabric.stale_unknown;
    rst_n = 1'b1;
    core_release_cycle = cycle;
    for (int eu = 0; eu < EUS; eu++) begin
      agent[eu].rules.restart(cycle + 1 + RELEASE_EDGES);
    end
    start = cycle;
    while (fabric.valid && fabric.current.stale) begin
      @(inputs_driven);
      if (cycle - start > 100) begin
        grf_ref_model_pkg::report_error("return held across the core reset was not taken");
        finish_run();
      end
    end
    if (fabric.stale_unknown != stale) begin
      error_expected = 1'b1;
    end
  endtask

  // at least 4 cycles, as the interface specification requires
  task automatic core_reset(real offset, int length);
    @(outputs_sampled);
    #(period_ns * offset);
    assert_core_reset();
    repeat (length) @(outputs_sampled);
    #(period_ns * offset);
    release_core_reset();
  endtask

  // s_axi_aresetn alone, in the clk cycle after an axi_clk edge or after the edge between two, for at
  // least 4 axi_clk cycles
  task automatic axi_reset(bit after_axi_edge, real offset, int length);
    do begin
      @(outputs_sampled);
    end while (axi_edge != after_axi_edge);
    #(period_ns * offset);
    s_axi_aresetn = 1'b0;
    axi.axi_reset();
    repeat (length) @(outputs_sampled);
    #(period_ns * offset);
    s_axi_aresetn = 1'b1;
  endtask

  function automatic generator_t traffic(int send_percent);
    generator_t settings;
    settings = grf_tb_pkg::default_generator();
    settings.number_low = 0;
    settings.number_high = 255;
    settings.dst_low = 0;
    settings.dst_high = 255;
    settings.dependency_percent = 25;
    settings.late_pair_percent = 15;
    settings.follow_percent = 40;
    settings.send_percent = send_percent;
    settings.send_dst_en_percent = 80;
    return settings;
  endfunction

  // runs
  task automatic run_workload();
    int window;
    int at_once;
    int latency;
    longint reads;
    window = 8000;
    for (int eu = 0; eu < EUS; eu++) begin
      agent[eu].wb_delay_min = grf_ref_model_pkg::WORKLOAD_WRITEBACK_DELAY;
      agent[eu].wb_delay_max = grf_ref_model_pkg::WORKLOAD_WRITEBACK_DELAY;
      agent[eu].return_delay_min = grf_ref_model_pkg::WORKLOAD_RETURN_DELAY_MIN;
      agent[eu].return_delay_max = grf_ref_model_pkg::WORKLOAD_RETURN_DELAY_MAX;
      agent[eu].measure_from = cycle + 500;
      agent[eu].measure_to = cycle + 500 + window;
      agent[eu].kind = grf_tb_pkg::GENERATE_WORKLOAD;
    end
    axi_traffic_on = 1'b1;
    fork
      status_reads();
    join_none
    wait_cycles(500 + window);
    axi_traffic_on = 1'b0;
    while (axi.read_busy) begin
      @(inputs_driven);
    end
    stop_traffic();
    check_idle();

    reads = 0;
    at_once = 0;
    latency = 0;
    for (int eu = 0; eu < EUS; eu++) begin
      reads += agent[eu].operand_reads;
      at_once += agent[eu].rules.at_once;
      if (agent[eu].rules.at_once_latency_max > latency) begin
        latency = agent[eu].rules.at_once_latency_max;
      end
      $display("eu%0d: %0d operand reads in %0d cycles; every candidate surely held in %0d cycles, the grant decided in %0d, undecided in %0d",
               eu, agent[eu].operand_reads, window, agent[eu].rules.held_checks, agent[eu].rules.passed_checks,
               agent[eu].rules.open_checks);
    end
    $display("%0d requests met no hazard and were due for grant at once", at_once);
    if (at_once < 40) begin
      grf_ref_model_pkg::report_error($sformatf("only %0d requests could be judged for latency", at_once));
    end
    $display("FIGURE reads_per_eu_cycle %.3f", real'(reads) / real'(EUS * window));
    $display("FIGURE read_latency_cycles %0d", latency);
  endtask

  // every register of every EU made pending in turn, each time followed by a request that waits for it
  // through one lookup only: its first source, its second source or its destination
  task automatic hazard_sweep();
    for (int eu = 0; eu < EUS; eu++) begin
      agent[eu].wb_delay_min = 1;
      agent[eu].wb_delay_max = 1;
      for (int index = 0; index < grf_ref_model_pkg::REGISTERS; index++) begin
        for (int lookup = 0; lookup < 3; lookup++) begin
          request_t writer;
          request_t follower;
          writer = '{default: 0};
          writer.grant_cycle = -1;
          writer.thread = 2'(index >> 7);
          writer.dst = 8'(index & 127);
          writer.dst_en = 1'b1;
          follower = writer;
          follower.dst_en = (lookup == 2);
          follower.src0 = writer.dst;
          follower.src0_en = (lookup == 0);
          follower.src1 = writer.dst;
          follower.src1_en = (lookup == 1);
          agent[eu].plan.push_back(writer);
          agent[eu].plan.push_back(follower);
        end
      end
      agent[eu].kind = grf_tb_pkg::GENERATE_PLAN;
    end
    while (agent[0].plan.size() + agent[1].plan.size() + agent[2].plan.size() + agent[3].plan.size() > 0) begin
      @(inputs_driven);
    end
    stop_traffic();
  endtask

  // the dependent request is accepted three cycles after its writer, into the arrival register with its
  // queue empty, so it meets the pending bit itself rather than the writer's registered destination. the
  // lookup turns with the register, so every lookup sees every bank and low row.
  task automatic arrival_sweep();
    for (int eu = 0; eu < EUS; eu++) begin
      agent[eu].wb_delay_min = 2;
      agent[eu].wb_delay_max = 2;
      agent[eu].plan_spacing = 3;
      agent[eu].kind = grf_tb_pkg::GENERATE_PLAN;
    end
    for (int index = 0; index < grf_ref_model_pkg::REGISTERS; index++) begin
      int lookup;
      lookup = index % 3;
      for (int eu = 0; eu < EUS; eu++) begin
        request_t writer;
        request_t follower;
        writer = '{default: 0};
        writer.grant_cycle = -1;
        writer.thread = 2'(index >> 7);
        writer.dst = 8'(index & 127);
        writer.dst_en = 1'b1;
        follower = writer;
        follower.dst_en = (lookup == 2);
        follower.src0_en = (lookup == 0);
        follower.src1_en = (lookup == 1);
        follower.src0 = follower.src0_en ? writer.dst : 8'((index + 1) & 127);
        follower.src1 = writer.dst;
        agent[eu].plan.push_back(writer);
        agent[eu].plan.push_back(follower);
      end
      while (!all_quiet()) begin
        @(inputs_driven);
      end
    end
    for (int eu = 0; eu < EUS; eu++) begin
      agent[eu].plan_spacing = 0;
    end
    stop_traffic();
  endtask

  function automatic bit all_quiet();
    for (int eu = 0; eu < EUS; eu++) begin
      if (agent[eu].plan.size() > 0 || agent[eu].issue_valid || agent[eu].awaiting.size() > 0
          || agent[eu].writebacks.size() > 0 || agent[eu].wb_valid) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_quiet(int limit);
    int start;
    start = cycle;
    while (!all_quiet()) begin
      @(inputs_driven);
      if (cycle - start > limit) begin
        grf_ref_model_pkg::report_error($sformatf("cycle %0d: directed requests not done in %0d cycles", cycle, limit));
        finish_run();
      end
    end
    wait_cycles(2);
  endtask

  task automatic release_kept_grants();
    for (int eu = 0; eu < EUS; eu++) begin
      agent[eu].keep_grants = 1'b0;
      agent[eu].kind = grf_tb_pkg::GENERATE_NONE;
    end
    stop_traffic();
  endtask

  // thread t writes r and then reads or rewrites r in the next cycle, and another thread offers an
  // independent read in the cycle after. the dependent request must wait for the writeback while the other
  // thread's request goes at once.
  task automatic dependent_pairs();
    int serial [EUS];
    int written [EUS];
    for (int eu = 0; eu < EUS; eu++) begin
      agent[eu].wb_delay_min = 3;
      agent[eu].wb_delay_max = 6;
      agent[eu].keep_grants = 1'b1;
      agent[eu].grant_cycles.delete();
      agent[eu].accept_cycles.delete();
      agent[eu].writeback_cycles.delete();
    end
    for (int pair = 0; pair < 48; pair++) begin
      int thread;
      int lookup;
      thread = pair % 4;
      lookup = (pair / 4) % 3;
      for (int eu = 0; eu < EUS; eu++) begin
        request_t writer;
        request_t dependent;
        request_t other;
        writer = '{default: 0};
        writer.grant_cycle = -1;
        writer.thread = 2'(thread);
        writer.dst = 8'($urandom_range(0, 127));
        writer.dst_en = 1'b1;
        writer.src0 = 8'($urandom_range(0, 127));
        writer.src0_en = 1'b1;
        dependent = '{default: 0};
        dependent.grant_cycle = -1;
        dependent.thread = 2'(thread);
        dependent.src0 = (lookup == 0) ? writer.dst : writer.dst ^ 8'd1;
        dependent.src0_en = 1'b1;
        dependent.src1 = writer.dst;
        dependent.src1_en = (lookup == 1);
        dependent.dst = (lookup == 2) ? writer.dst : writer.dst ^ 8'd2;
        dependent.dst_en = (lookup == 2);
        other = '{default: 0};
        other.grant_cycle = -1;
        other.thread = 2'((thread + 1 + eu % 3) % 4);
        other.src0 = 8'($urandom_range(0, 127));
        other.src0_en = 1'b1;
        serial[eu] = agent[eu].serial;
        written[eu] = 128 * thread + int'(writer.dst);
        agent[eu].writeback_cycles.delete();
        agent[eu].plan.push_back(writer);
        agent[eu].plan.push_back(dependent);
        agent[eu].plan.push_back(other);
        agent[eu].kind = grf_tb_pkg::GENERATE_PLAN;
      end
      wait_quiet(200);
      for (int eu = 0; eu < EUS; eu++) begin
        int accepted [3];
        int granted [3];
        int writeback;
        bit complete;
        complete = 1'b1;
        for (int k = 0; k < 3; k++) begin
          complete &= agent[eu].accept_cycles.exists(serial[eu] + k) && agent[eu].grant_cycles.exists(serial[eu] + k);
        end
        if (!complete) begin
          grf_ref_model_pkg::report_error($sformatf("eu%0d: dependent pair %0d incomplete", eu, pair));
          continue;
        end
        for (int k = 0; k < 3; k++) begin
          accepted[k] = agent[eu].accept_cycles[serial[eu] + k];
          granted[k] = agent[eu].grant_cycles[serial[eu] + k];
        end
        writeback = agent[eu].writeback_cycles.exists(written[eu]) ? agent[eu].writeback_cycles[written[eu]] : NEVER;
        if (accepted[1] != accepted[0] + 1 || accepted[2] != accepted[1] + 1) begin
          grf_ref_model_pkg::report_error($sformatf("eu%0d: dependent pair %0d accepted in %0d, %0d and %0d, not in consecutive cycles",
                                                    eu, pair, accepted[0], accepted[1], accepted[2]));
        end
        if (granted[0] != accepted[0] + 1) begin
          grf_ref_model_pkg::report_error($sformatf("eu%0d: writer of pair %0d granted in %0d, accepted in %0d",
                                                    eu, pair, granted[0], accepted[0]));
        end
        if (writeback == NEVER || granted[1] < writeback + 2) begin
          grf_ref_model_pkg::report_error($sformatf("eu%0d: dependent request of pair %0d granted in %0d, before the writeback accepted in %0d cleared its register",
                                                    eu, pair, granted[1], writeback));
        end
        if (granted[2] != accepted[2] + 1 || granted[2] >= granted[1]) begin
          grf_ref_model_pkg::report_error($sformatf("eu%0d: other thread's request of pair %0d granted in %0d, accepted in %0d, dependent one granted in %0d",
                                                    eu, pair, granted[2], accepted[2], granted[1]));
        end
      end
    end
    release_kept_grants();
  endtask

  task automatic run_dependent();
    generator_t settings;
    settings = grf_tb_pkg::default_generator();
    settings.threads = 2;
    settings.number_low = 0;
    settings.number_high = 7;
    settings.dst_low = 0;
    settings.dst_high = 7;
    settings.dependency_percent = 60;
    settings.late_pair_percent = 10;
    settings.follow_percent = 30;
    settings.same_index_percent = 10;
    for (int eu = 0; eu < EUS; eu++) begin
      agent[eu].wb_delay_min = 1;
      agent[eu].wb_delay_max = 1 + eu;
      agent[eu].paired_percent = 10;
      start_random(eu, settings);
    end
    wait_cycles(1500);

    stop_traffic();
    dependent_pairs();
    hazard_sweep();
    arrival_sweep();

    // hazards spread over every register of four threads
    settings.threads = 4;
    settings.number_high = 127;
    settings.dst_high = 127;
    settings.dependency_percent = 80;
    for (int eu = 0; eu < EUS; eu++) begin
      start_random(eu, settings);
    end
    wait_cycles(1500);

    // sends whose returns clear the pending bits
    settings.send_percent = 15;
    settings.send_dst_en_percent = 100;
    for (int eu = 0; eu < EUS; eu++) begin
      agent[eu].return_delay_min = 1;
      agent[eu].return_delay_max = 12;
      start_random(eu, settings);
    end
    wait_cycles(1000);
    stop_traffic();
    check_idle();
  endtask

  // the oldest candidate waits on a pending register while younger ones of other threads read bank b,
  // which the write buffer also wants, since writebacks to a register of bank b that is never pending are
  // offered in most free cycles. the arbiter must keep bank b free for the younger reads it grants.
  task automatic write_read_bank(int round);
    for (int eu = 0; eu < EUS; eu++) begin
      int bank;
      request_t request;
      bank = (round + 3 * eu + 3) % 8;
      if (bank == 1 || bank == 2) begin
        bank = bank + 4;
      end
      agent[eu].wb_delay_min = 14;
      agent[eu].wb_delay_max = 14;
      agent[eu].inject_percent = 80;
      agent[eu].inject_low = 96 + bank;
      agent[eu].inject_high = 96 + bank;

      // a writer of r9 (bank 1) and a reader of r9 and r2 (banks 1 and 2) in thread 0
      request = '{default: 0};
      request.grant_cycle = -1;
      request.thread = 2'd0;
      request.dst = 8'd9;
      request.dst_en = 1'b1;
      agent[eu].plan.push_back(request);
      request.src0 = 8'd9;
      request.src0_en = 1'b1;
      request.src1 = 8'd2;
      request.src1_en = 1'b1;
      request.dst_en = 1'b0;
      agent[eu].plan.push_back(request);

      // younger readers of bank b in threads 1 to 3, some with a second source across the channel
      for (int position = 0; position < 36; position++) begin
        request = '{default: 0};
        request.grant_cycle = -1;
        request.thread = 2'(1 + position % 3);
        request.src0 = 8'(8 * (position % 12) + bank);
        request.src0_en = 1'b1;
        request.src1 = 8'(8 * ((position + 5) % 12) + (bank ^ 4));
        request.src1_en = (position % 2 == 0);
        agent[eu].plan.push_back(request);
      end
      agent[eu].kind = grf_tb_pkg::GENERATE_PLAN;
    end
    while (agent[0].plan.size() + agent[1].plan.size() + agent[2].plan.size() + agent[3].plan.size() > 0) begin
      @(inputs_driven);
    end
    for (int eu = 0; eu < EUS; eu++) begin
      agent[eu].inject_percent = 0;
    end
    wait_quiet(500);
  endtask

  function automatic request_t pair_read(int thread, int source0, int source1);
    request_t request;
    request = '{default: 0};
    request.grant_cycle = -1;
    request.thread = 2'(thread);
    request.src0 = 8'(source0);
    request.src1 = 8'(source1);
    request.src0_en = 1'b1;
    request.src1_en = 1'b1;
    return request;
  endfunction

  function automatic request_t load_of(request_t request, int destination);
    request.dst = 8'(destination);
    request.dst_en = 1'b1;
    request.send = 1'b1;
    return request;
  endfunction

  // thread 0's request finds its registers free while younger late reads of threads 1 and 2 keep
  // meeting it, by bank (part 0) or by channel (part 1). in part 2 it is a load that needs the last
  // free tag, and younger loads of threads 2 and 3 want it too. it must be granted at most one cycle
  // after it becomes the oldest request, nothing younger may pass it from then on, and in part 2 no
  // younger load may go before the returns.
  task automatic late_wait_part(int part);
    localparam int STREAM = 150;
    localparam int RETURN_HOLD = 40;
    int first_serial [EUS];
    int waiting_serial [EUS];
    int count [EUS];
    int release_cycle;
    int start;
    bit waiting_accepted;

    for (int eu = 0; eu < EUS; eu++) begin
      request_t first_reader;
      request_t second_reader;
      agent[eu].keep_grants = 1'b1;
      agent[eu].grant_cycles.delete();
      agent[eu].accept_cycles.delete();
      agent[eu].return_delay_min = 1;
      agent[eu].return_delay_max = 4;
      first_reader = pair_read(1, 16, 24);
      second_reader = pair_read(2, 20, 28);
      first_serial[eu] = agent[eu].serial;
      case (part)
        0: begin
          agent[eu].plan.push_back(first_reader);
          agent[eu].plan.push_back(first_reader);
          agent[eu].plan.push_back(second_reader);
          agent[eu].plan.push_back(pair_read(0, 8, 12));
          for (int position = 0; position < STREAM; position++) begin
            agent[eu].plan.push_back(first_reader);
            agent[eu].plan.push_back(second_reader);
          end
        end
        1: begin
          agent[eu].plan.push_back(second_reader);
          agent[eu].plan.push_back(second_reader);
          agent[eu].plan.push_back(first_reader);
          agent[eu].plan.push_back(pair_read(0, 9, 10));
          for (int position = 0; position < STREAM; position++) begin
            agent[eu].plan.push_back(second_reader);
            agent[eu].plan.push_back(first_reader);
          end
        end
        default: begin
          agent[eu].plan.push_back(first_reader);
          agent[eu].plan.push_back(first_reader);
          agent[eu].plan.push_back(load_of(pair_read(0, 8, 12), 40));
          for (int position = 0; position < 6; position++) begin
            request_t single;
            single = pair_read(3, 1, 0);
            single.src1_en = 1'b0;
            agent[eu].plan.push_back(load_of(second_reader, 48 + position));
            agent[eu].plan.push_back(load_of(single, 100 + position));
            agent[eu].plan.push_back(first_reader);
          end
        end
      endcase
      waiting_serial[eu] = first_serial[eu] + (part == 2 ? 2 : 3);
      count[eu] = agent[eu].plan.size();
    end

    // every tag but one is taken by loads whose returns are held
    if (part == 2) begin
      request_t prefix [EUS][$];
      fabric.hold = 1'b1;
      for (int eu = 0; eu < EUS; eu++) begin
        prefix[eu] = agent[eu].plan;
        agent[eu].plan.delete();
        for (int position = 0; position < grf_ref_model_pkg::EU_TAGS - 1; position++) begin
          request_t single;
          single = pair_read(3, position, 0);
          single.src1_en = 1'b0;
          agent[eu].plan.push_back(load_of(single, 64 + position));
        end
        agent[eu].kind = grf_tb_pkg::GENERATE_PLAN;
      end
      start = cycle;
      while (agent[0].awaiting.size() + agent[1].awaiting.size() + agent[2].awaiting.size()
             + agent[3].awaiting.size() + agent[0].plan.size() + agent[1].plan.size() + agent[2].plan.size()
             + agent[3].plan.size() > 0 && cycle - start < 400) begin
        @(inputs_driven);
      end
      wait_cycles(8);
      for (int eu = 0; eu < EUS; eu++) begin
        if (agent[eu].tags_outstanding.size() != grf_ref_model_pkg::EU_TAGS - 1) begin
          grf_ref_model_pkg::report_error($sformatf("eu%0d: %0d tags out before late_wait part 2, expected %0d",
                                                    eu, agent[eu].tags_outstanding.size(),
                                                    grf_ref_model_pkg::EU_TAGS - 1));
        end
        first_serial[eu] = agent[eu].serial;
        waiting_serial[eu] = first_serial[eu] + 2;
        agent[eu].plan = prefix[eu];
      end
    end

    for (int eu = 0; eu < EUS; eu++) begin
      agent[eu].kind = grf_tb_pkg::GENERATE_PLAN;
    end

    // returns let go a while after every EU has taken its waiting request
    release_cycle = NEVER;
    start = cycle;
    while (!all_quiet() || !fabric.idle()) begin
      waiting_accepted = 1'b1;
      for (int eu = 0; eu < EUS; eu++) begin
        waiting_accepted &= agent[eu].accept_cycles.exists(waiting_serial[eu]);
      end
      if (fabric.hold && waiting_accepted && release_cycle == NEVER) begin
        release_cycle = cycle + RETURN_HOLD;
      end
      if (cycle >= release_cycle) begin
        fabric.hold = 1'b0;
      end
      @(inputs_driven);
      if (cycle - start > 2000) begin
        grf_ref_model_pkg::report_error($sformatf("cycle %0d: late_wait part %0d not done in 2000 cycles", cycle,
                                                  part));
        finish_run();
      end
    end
    fabric.hold = 1'b0;

    for (int eu = 0; eu < EUS; eu++) begin
      int accepted;
      int granted;
      int oldest_from;
      bit complete;
      complete = 1'b1;
      for (int serial = first_serial[eu]; serial < first_serial[eu] + count[eu]; serial++) begin
        complete &= agent[eu].accept_cycles.exists(serial) && agent[eu].grant_cycles.exists(serial);
      end
      if (!complete) begin
        grf_ref_model_pkg::report_error($sformatf("eu%0d: late_wait part %0d incomplete", eu, part));
        continue;
      end

      // the first cycle in which the waiting request is the oldest candidate
      accepted = agent[eu].accept_cycles[waiting_serial[eu]];
      granted = agent[eu].grant_cycles[waiting_serial[eu]];
      oldest_from = accepted + 1;
      for (int serial = first_serial[eu]; serial < waiting_serial[eu]; serial++) begin
        if (agent[eu].grant_cycles[serial] + 1 > oldest_from) begin
          oldest_from = agent[eu].grant_cycles[serial] + 1;
        end
      end
      $display("late_wait part %0d eu%0d: request %0d accepted in %0d, oldest from %0d, granted in %0d",
               part, eu, waiting_serial[eu], accepted, oldest_from, granted);
      if (granted > oldest_from + 1) begin
        grf_ref_model_pkg::report_error($sformatf("eu%0d: late_wait part %0d: request %0d granted in %0d, oldest from %0d",
                                                  eu, part, waiting_serial[eu], granted, oldest_from));
      end

      // every younger request is a late read or a load, so none may pass it once it is the oldest
      for (int serial = waiting_serial[eu] + 1; serial < first_serial[eu] + count[eu]; serial++) begin
        if (agent[eu].grant_cycles[serial] >= oldest_from && agent[eu].grant_cycles[serial] < granted) begin
          grf_ref_model_pkg::report_error($sformatf("eu%0d: late_wait part %0d: younger request %0d granted in %0d, ahead of request %0d",
                                                    eu, part, serial, agent[eu].grant_cycles[serial],
                                                    waiting_serial[eu]));
        end
      end

      // the waiting load took the last tag, so no younger load went before a return
      if (part == 2) begin
        for (int position = 0; waiting_serial[eu] + 1 + position < first_serial[eu] + count[eu]; position++) begin
          int serial;
          serial = waiting_serial[eu] + 1 + position;
          if (position % 3 != 2 && agent[eu].grant_cycles[serial] < release_cycle) begin
            grf_ref_model_pkg::report_error($sformatf("eu%0d: late_wait part 2: load %0d granted in %0d, before the returns were let go in %0d",
                                                      eu, serial, agent[eu].grant_cycles[serial], release_cycle));
          end
        end
      end
      agent[eu].keep_grants = 1'b0;
      agent[eu].grant_cycles.delete();
      agent[eu].accept_cycles.delete();
    end
    stop_traffic();
  endtask

  // thread a writes r3, reads r3 into r2 and then reads r2. once the writeback of r3 lets the second
  // request go, the third is a queue head that finds r2 pending in its first cycle there, so it is the
  // reserved candidate without being granted. thread b's read of bank 3 is a younger head beside it, and
  // a writeback of bank 3 arrives at the grant edge. bank 3 is then chosen for a write in the next cycle,
  // so thread b's read must go two cycles after the grant, not one. every ordered pair of threads is run.
  task automatic reserved_write_part();
    for (int pair = 0; pair < 12; pair++) begin
      int older;
      int younger;
      int serial [EUS];
      int due [EUS];
      bit placed [EUS];
      request_t reader [EUS];
      int start;
      older = pair / 3;
      younger = (older + 1 + pair % 3) % 4;
      for (int eu = 0; eu < EUS; eu++) begin
        request_t request;
        agent[eu].wb_delay_min = 6;
        agent[eu].wb_delay_max = 6;
        agent[eu].keep_grants = 1'b1;
        agent[eu].grant_cycles.delete();
        agent[eu].accept_cycles.delete();
        agent[eu].writeback_cycles.delete();
        serial[eu] = agent[eu].serial;
        placed[eu] = 1'b0;
        due[eu] = NEVER;

        request = '{default: 0};
        request.grant_cycle = -1;
        request.thread = 2'(older);
        request.dst = 8'd3;
        request.dst_en = 1'b1;
        agent[eu].plan.push_back(request);
        request.src0 = 8'd3;
        request.src0_en = 1'b1;
        request.dst = 8'd2;
        agent[eu].plan.push_back(request);
        request.src0 = 8'd2;
        request.dst_en = 1'b0;
        agent[eu].plan.push_back(request);
        agent[eu].kind = grf_tb_pkg::GENERATE_PLAN;

        reader[eu] = '{default: 0};
        reader[eu].grant_cycle = -1;
        reader[eu].thread = 2'(younger);
        reader[eu].src0 = 8'd3;
        reader[eu].src0_en = 1'b1;
      end

      // the writeback of bank 3 two cycles after the one of r3, and the read of thread b between them
      start = cycle;
      while (!(placed[0] && placed[1] && placed[2] && placed[3])) begin
        @(inputs_driven);
        for (int eu = 0; eu < EUS; eu++) begin
          if (due[eu] == NEVER && agent[eu].writebacks.size() > 0) begin
            due[eu] = agent[eu].writebacks[0].due;
            agent[eu].writebacks.push_back('{due[eu] + 2, 2'(younger), 8'd11,
                                             grf_ref_model_pkg::physical_index(1'b0, 2'(younger), 8'd11),
                                             grf_ref_model_pkg::random_data(), 1'b1});
          end
          if (!placed[eu] && cycle == due[eu]) begin
            agent[eu].plan.push_back(reader[eu]);
            placed[eu] = 1'b1;
          end
        end
        if (cycle - start > 100) begin
          grf_ref_model_pkg::report_error($sformatf("cycle %0d: reserved write part %0d not set up", cycle, pair));
          finish_run();
        end
      end
      wait_quiet(200);

      for (int eu = 0; eu < EUS; eu++) begin
        int first_write;
        int bank_write;
        int granted;
        int reader_accept;
        int reader_grant;
        bit complete;
        complete = 1'b1;
        for (int k = 0; k < 4; k++) begin
          complete &= agent[eu].accept_cycles.exists(serial[eu] + k) && agent[eu].grant_cycles.exists(serial[eu] + k);
        end
        first_write = grf_ref_model_pkg::physical_index(1'b0, 2'(older), 8'd3);
        bank_write = grf_ref_model_pkg::physical_index(1'b0, 2'(younger), 8'd11);
        complete &= agent[eu].writeback_cycles.exists(first_write) && agent[eu].writeback_cycles.exists(bank_write);
        if (!complete) begin
          grf_ref_model_pkg::report_error($sformatf("eu%0d: reserved write part %0d incomplete", eu, pair));
          continue;
        end
        granted = agent[eu].grant_cycles[serial[eu] + 1];
        reader_accept = agent[eu].accept_cycles[serial[eu] + 3];
        reader_grant = agent[eu].grant_cycles[serial[eu] + 3];
        if (granted != agent[eu].writeback_cycles[first_write] + 2) begin
          grf_ref_model_pkg::report_error($sformatf("eu%0d: reserved write part %0d: request %0d granted in %0d, its register's writeback accepted in %0d",
                                                    eu, pair, serial[eu] + 1, granted,
                                                    agent[eu].writeback_cycles[first_write]));
        end else if (reader_accept >= granted || agent[eu].writeback_cycles[bank_write] != granted) begin
          grf_ref_model_pkg::report_error($sformatf("eu%0d: reserved write part %0d not set up: read accepted in %0d, writeback of bank 3 in %0d, grant in %0d",
                                                    eu, pair, reader_accept, agent[eu].writeback_cycles[bank_write],
                                                    granted));
        end else if (reader_grant != granted + 2) begin
          grf_ref_model_pkg::report_error($sformatf("eu%0d: reserved write part %0d: thread %0d's read of bank 3 granted in %0d, expected %0d, while thread %0d's reader waits on its source",
                                                    eu, pair, younger, reader_grant, granted + 2, older));
        end
      end
    end
    release_kept_grants();
  endtask

  task automatic run_banks();
    generator_t settings;
    settings = grf_tb_pkg::default_generator();
    settings.number_low = 0;
    settings.number_high = 63;
    settings.dst_low = 64;
    settings.dst_high = 127;
    settings.late_pair_percent = 45;
    settings.follow_percent = 85;
    settings.same_index_percent = 10;
    settings.src_en_percent = 85;
    settings.dst_en_percent = 50;
    for (int eu = 0; eu < EUS; eu++) begin
      agent[eu].wb_delay_min = 1;
      agent[eu].wb_delay_max = 6;
      start_random(eu, settings);
    end
    wait_cycles(3000);
    stop_traffic();
    for (int round = 0; round < 8; round++) begin
      write_read_bank(round);
    end
    stop_traffic();
    for (int part = 0; part < 3; part++) begin
      late_wait_part(part);
    end
    reserved_write_part();
    check_idle();
  endtask

  task automatic run_bypass();
    generator_t settings;
    settings = grf_tb_pkg::default_generator();
    settings.threads = 2;
    settings.number_low = 0;
    settings.number_high = 31;
    settings.dst_low = 0;
    settings.dst_high = 15;
    settings.dependency_percent = 50;
    settings.late_pair_percent = 25;
    settings.follow_percent = 20;
    for (int eu = 0; eu < EUS; eu++) begin
      agent[eu].wb_delay_min = 1;
      agent[eu].wb_delay_max = 2;
      agent[eu].inject_percent = 60;
      agent[eu].inject_low = 16;
      agent[eu].inject_high = 31;
      start_random(eu, settings);
    end
    wait_cycles(3000);
    stop_traffic();
    check_idle();
  endtask

  task automatic run_sends();
    generator_t settings;
    settings = grf_tb_pkg::default_generator();
    settings.number_high = 63;
    settings.dst_high = 63;
    settings.dependency_percent = 30;
    settings.send_percent = 35;
    settings.send_dst_en_percent = 75;
    fabric.gap_percent = 10;
    for (int eu = 0; eu < EUS; eu++) begin
      agent[eu].wb_delay_min = 1;
      agent[eu].wb_delay_max = 6;
      agent[eu].return_delay_min = 1;
      agent[eu].return_delay_max = 60;
      start_random(eu, settings);
    end
    axi_traffic_on = 1'b1;
    fork
      status_reads();
    join_none
    wait_cycles(2500);
    axi_traffic_on = 1'b0;
    while (axi.read_busy) begin
      @(inputs_driven);
    end

    // back-to-back loads until every tag is out, so the next load waits and no EU reports idle
    stop_traffic();
    fabric.hold = 1'b1;
    for (int eu = 0; eu < EUS; eu++) begin
      for (int position = 0; position < grf_ref_model_pkg::EU_TAGS + 2; position++) begin
        request_t request;
        request = '{default: 0};
        request.grant_cycle = -1;
        request.thread = 2'(position % 4);
        request.src0 = 8'(position);
        request.src1 = 8'(position + 1);
        request.src0_en = 1'b1;
        request.src1_en = (position % 3 != 0);
        request.dst = 8'(64 + position);
        request.dst_en = 1'b1;
        request.send = 1'b1;
        agent[eu].plan.push_back(request);
      end
      agent[eu].kind = grf_tb_pkg::GENERATE_PLAN;
    end
    wait_cycles(120);
    for (int eu = 0; eu < EUS; eu++) begin
      if (agent[eu].tags_outstanding.size() != grf_ref_model_pkg::EU_TAGS || agent[eu].awaiting.size() != 2) begin
        grf_ref_model_pkg::report_error($sformatf("eu%0d: %0d sends out and %0d waiting, expected %0d and 2", eu,
                                                  agent[eu].tags_outstanding.size(), agent[eu].awaiting.size(),
                                                  grf_ref_model_pkg::EU_TAGS));
      end
    end
    expect_read(ADDRESS_STATUS, 32'h0000_0000, OKAY, "STATUS with every tag out");
    fabric.hold = 1'b0;
    stop_traffic();
    check_idle();
    store_stream();

    // unknown tags at both axi_clk phases, and the sticky bit's clear
    unknown_return(1, 5, 1'b0);
    expect_read(ADDRESS_ERROR, 32'h1, OKAY, "ERROR after an unknown tag");
    expect_write(ADDRESS_ERROR, 32'h0, 4'h1, OKAY, "ERROR write of zero");
    expect_read(ADDRESS_ERROR, 32'h1, OKAY, "ERROR kept by a zero");
    expect_write(ADDRESS_ERROR, 32'h1, 4'h1, OKAY, "ERROR clear");
    error_expected = 1'b0;
    expect_read(ADDRESS_ERROR, 32'h0, OKAY, "ERROR cleared");

    // the highest local code, which lies beyond the pool when EU_TAGS is no power of two
    unknown_return(3, (1 << grf_ref_model_pkg::LOCAL_TAG_BITS) - 1, 1'b1);
    expect_read(ADDRESS_ERROR, 32'h1, OKAY, "ERROR after an unknown tag");
    expect_write(ADDRESS_ERROR, 32'hffff_ffff, 4'h1, OKAY, "ERROR clear");
    error_expected = 1'b0;
    check_idle();
  endtask

  // stores, with every return held. a store takes no tag, so each EU issues many more of them than it
  // has tags, and the loads among them still take the lowest free tags. every store is followed by a
  // read of its destination, which must be granted in the next cycle and see the register unchanged.
  task automatic store_stream();
    int first_serial [EUS];
    int count;
    int loads;
    int start;
    count = 3 * grf_ref_model_pkg::EU_TAGS + 6;
    loads = 0;
    fabric.hold = 1'b1;
    for (int eu = 0; eu < EUS; eu++) begin
      agent[eu].keep_grants = 1'b1;
      agent[eu].grant_cycles.delete();
      first_serial[eu] = agent[eu].serial;
      for (int position = 0; position < count; position++) begin
        request_t request;
        request = '{default: 0};
        request.grant_cycle = -1;
        request.thread = 2'((position / 8 + eu) % 4);
        request.src0 = 8'(position % 32);
        request.src0_en = 1'b1;
        case (position % 8)
          1, 7: begin
            request.src0 = 8'(32 + position - 1);
          end
          5: begin
            request.dst = 8'(110 + position / 8);
            request.dst_en = 1'b1;
            request.send = 1'b1;
          end
          default: begin
            request.dst = 8'(32 + position);
            request.send = 1'b1;
          end
        endcase
        if (eu == 0 && position % 8 == 5) begin
          loads++;
        end
        agent[eu].plan.push_back(request);
      end
      agent[eu].kind = grf_tb_pkg::GENERATE_PLAN;
    end
    start = cycle;
    while (agent[0].plan.size() + agent[1].plan.size() + agent[2].plan.size() + agent[3].plan.size() > 0
           || agent[0].awaiting.size() + agent[1].awaiting.size() + agent[2].awaiting.size()
              + agent[3].awaiting.size() > 0) begin
      @(inputs_driven);
      if (cycle - start > 8 * count) begin
        break;
      end
    end
    for (int eu = 0; eu < EUS; eu++) begin
      if (agent[eu].plan.size() > 0 || agent[eu].awaiting.size() > 0) begin
        grf_ref_model_pkg::report_error($sformatf("eu%0d stopped with %0d stores and reads left, every return held",
                                                  eu, agent[eu].plan.size() + agent[eu].awaiting.size()));
      end
      if (agent[eu].tags_outstanding.size() != loads) begin
        grf_ref_model_pkg::report_error($sformatf("eu%0d: %0d tags out after %0d loads", eu,
                                                  agent[eu].tags_outstanding.size(), loads));
      end
      for (int position = 0; position < count; position++) begin
        int store;
        int reader;
        if (position % 8 != 1 && position % 8 != 7) begin
          continue;
        end
        store = first_serial[eu] + position - 1;
        reader = first_serial[eu] + position;
        if (!agent[eu].grant_cycles.exists(store) || !agent[eu].grant_cycles.exists(reader)) begin
          grf_ref_model_pkg::report_error($sformatf("eu%0d: store %0d or its reader has no operands", eu, store));
        end else if (agent[eu].grant_cycles[reader] != agent[eu].grant_cycles[store] + 1) begin
          grf_ref_model_pkg::report_error($sformatf("eu%0d: reader of store %0d granted in %0d, %0d after the store",
                                                    eu, store, agent[eu].grant_cycles[reader],
                                                    agent[eu].grant_cycles[reader] - agent[eu].grant_cycles[store]));
        end
      end
      agent[eu].keep_grants = 1'b0;
      agent[eu].grant_cycles.delete();
    end
    expect_read(ADDRESS_STATUS, 32'h0000_0000, OKAY, "STATUS with the loads among the stores out");
    fabric.hold = 1'b0;
    stop_traffic();
    check_idle();
  endtask

  task automatic run_return_burst();
    generator_t settings;
    int accepted;
    int window;
    int stop_at;
    settings = grf_tb_pkg::default_generator();
    settings.number_low = 0;
    settings.number_high = 31;
    settings.dst_low = 64;
    settings.dst_high = 127;
    settings.late_pair_percent = 0;
    settings.same_index_percent = 0;
    settings.src_en_percent = 100;
    settings.send_percent = 100;
    settings.send_dst_en_percent = 100;
    settings.ignored_bits = 1'b0;
    agent[0].return_delay_min = 1;
    agent[0].return_delay_max = 1;
    start_random(0, settings);
    wait_cycles(50);
    expect_ret_ready_high = 1'b1;
    accepted = fabric.accepted_count;
    fabric.longest_streak = 0;
    window = 800;
    stop_at = cycle + window;

    // the tag loop lets eu0 send four in five cycles, so returns are also held until every tag is out,
    // or a send waits for a held one, and then let go together, one a cycle
    while (cycle < stop_at) begin
      fabric.hold = 1'b1;
      while (agent[0].tags_outstanding.size() < grf_ref_model_pkg::EU_TAGS && cycle < stop_at
             && cycle - agent[0].last_operand_cycle < 16) begin
        @(inputs_driven);
      end
      fabric.hold = 1'b0;
      wait_cycles(40);
    end
    accepted = fabric.accepted_count - accepted;
    $display("return burst: %0d returns to eu0 in %0d cycles, at most %0d in consecutive cycles", accepted,
             cycle + window - stop_at, fabric.longest_streak);
    if (fabric.longest_streak < grf_ref_model_pkg::EU_TAGS) begin
      grf_ref_model_pkg::report_error($sformatf("at most %0d returns in consecutive cycles", fabric.longest_streak));
    end
    agent[0].kind = grf_tb_pkg::GENERATE_NONE;
    wait_until_idle(2000);
    expect_ret_ready_high = 1'b0;
    check_idle();
  endtask

  task automatic axi_background();
    bit [31:0] data;
    bit [1:0] response;
    while (axi_traffic_on) begin
      case ($urandom_range(0, 4))
        0: expect_read(ADDRESS_ID, ID_VALUE, OKAY, "ID");
        1: expect_read(ADDRESS_MODE, {28'd0, mode_expected}, OKAY, "MODE");
        2: status_read(4'h0);
        3: expect_write(ADDRESS_ERROR, 32'h0, 4'hf, OKAY, "ERROR write of zero", $urandom_range(0, 3),
                        $urandom_range(0, 3));
        default: expect_write(ADDRESS_MODE, {28'd0, mode_expected}, 4'h1, OKAY, "MODE of its own value",
                              $urandom_range(0, 3), $urandom_range(0, 3));
      endcase
    end
  endtask

  task automatic run_backpressure();
    generator_t settings;
    settings = traffic(15);
    settings.issue_gap_percent = 30;
    settings.number_high = 127;
    settings.dst_high = 99;
    fabric.gap_percent = 30;
    axi.ready_gap_percent = 40;
    for (int eu = 0; eu < EUS; eu++) begin
      agent[eu].wb_delay_min = 1;
      agent[eu].wb_delay_max = 10;
      agent[eu].wb_gap_percent = 30;
      agent[eu].return_delay_min = 1;
      agent[eu].return_delay_max = 30;
      agent[eu].inject_percent = 10;
      agent[eu].inject_low = 100;
      agent[eu].inject_high = 127;
      start_random(eu, settings);
    end

    // eu3 sends nothing, so its STATUS idle bit can be judged
    settings.send_percent = 0;
    start_random(3, settings);
    axi_traffic_on = 1'b1;
    fork
      axi_background();
    join_none
    wait_cycles(4000);
    axi_traffic_on = 1'b0;
    while (axi.write_busy || axi.read_busy) begin
      @(inputs_driven);
    end
    stop_traffic();
    check_idle();
  endtask

  // in large mode every thread value is offered, threads 2 and 3 through the ready bits that copy those of
  // threads 0 and 1. each request must give exactly one operand, on thread {0, thread[0]}, and the EU must
  // then go idle, so that the MODE write that follows completes.
  task automatic large_mode_threads();
    int first [EUS];
    int count;
    count = 64;
    for (int eu = 0; eu < EUS; eu++) begin
      agent[eu].keep_grants = 1'b1;
      agent[eu].grant_cycles.delete();
      first[eu] = agent[eu].serial;
      agent[eu].wb_delay_min = 1;
      agent[eu].wb_delay_max = 6;
      agent[eu].return_delay_min = 1;
      agent[eu].return_delay_max = 12;
      for (int position = 0; position < count; position++) begin
        request_t request;
        request = '{default: 0};
        request.grant_cycle = -1;
        request.thread = 2'(position % 4);
        request.src0 = 8'($urandom_range(0, 255));
        request.src0_en = 1'b1;
        request.src1 = 8'($urandom_range(0, 255));
        request.src1_en = (position % 3 != 0);
        request.dst = 8'($urandom_range(0, 255));
        request.dst_en = (position % 2 == 0);
        request.send = (position % 8 == 6);
        agent[eu].plan.push_back(request);
      end
      agent[eu].kind = grf_tb_pkg::GENERATE_PLAN;
    end
    wait_quiet(3000);
    while (!all_idle()) begin
      @(inputs_driven);
    end
    for (int eu = 0; eu < EUS; eu++) begin
      int given;
      given = 0;
      for (int serial = first[eu]; serial < first[eu] + count; serial++) begin
        given += int'(agent[eu].grant_cycles.exists(serial));
      end
      if (given != count) begin
        grf_ref_model_pkg::report_error($sformatf("eu%0d: %0d of %0d requests in large mode gave operands", eu, given,
                                                  count));
      end
      agent[eu].keep_grants = 1'b0;
      agent[eu].kind = grf_tb_pkg::GENERATE_NONE;
    end
  endtask

  task automatic run_mode();
    generator_t settings;
    int response_cycles;
    bit [1:0] response;
    settings = traffic(10);
    settings.send_dst_en_percent = 60;

    // all EUs at rest, then every thread value in large mode and back to normal mode through the hold
    write_mode(4'hf, response_cycles);
    check_registers();
    large_mode_threads();
    write_mode(4'h0, response_cycles);
    check_registers();
    write_mode(4'hf, response_cycles);
    check_registers();
    for (int eu = 0; eu < EUS; eu++) begin
      agent[eu].wb_delay_min = 1;
      agent[eu].wb_delay_max = 8;
      agent[eu].return_delay_min = 1;
      agent[eu].return_delay_max = 20;
      start_random(eu, settings);
    end
    wait_cycles(600);

    // while the EUs keep issuing
    write_mode(4'h5, response_cycles);
    check_registers();
    wait_cycles(600);

    // a write of the current value does not wait, even while an EU is busy
    hold_pending_writeback(0);
    write_mode(4'h5, response_cycles);
    if (response_cycles > 12) begin
      grf_ref_model_pkg::report_error($sformatf("write of the current MODE took %0d cycles", response_cycles));
    end
    agent[0].hold_writebacks = 1'b0;

    // a change waits for its EU, and STATUS shows it under way
    invariant_traffic(2);
    hold_pending_writeback(2);
    axi.write_done = 1'b0;
    fork
      write_mode(4'h1, response_cycles);
    join_none
    wait_cycles(60);
    if (axi.write_done) begin
      grf_ref_model_pkg::report_error("MODE change completed while its EU still had a register pending");
    end
    expect_read(ADDRESS_STATUS, 32'h0000_0040, OKAY, "STATUS with a change under way", 32'hffff_fff0);
    agent[2].hold_writebacks = 1'b0;
    while (mode_expected != 4'h1) begin
      @(inputs_driven);
    end
    check_registers();
    wait_cycles(400);

    write_mode(4'h0, response_cycles);
    wait_cycles(300);
    stop_traffic();
    mode_after_reads();
    check_idle();
  endtask

  // reads alone are in flight when the hold comes, so the read pipeline is the last part of the EU to
  // empty. each EU changes alone, since a change waits for the last of its EUs.
  task automatic mode_after_reads();
    int response_cycles;
    for (int eu = 0; eu < EUS; eu++) begin
      for (int position = 0; position < 2000; position++) begin
        request_t request;
        request = '{default: 0};
        request.grant_cycle = -1;
        request.src0 = 8'((position * 9) % 128);
        request.src0_en = 1'b1;
        agent[eu].plan.push_back(request);
      end
      agent[eu].kind = grf_tb_pkg::GENERATE_PLAN;
    end
    for (int change = 0; change < 2 * EUS; change++) begin
      int eu;
      int start;
      eu = change % EUS;
      wait_cycles(20);
      start = cycle;
      write_mode(mode_expected ^ 4'(1 << eu), response_cycles);
      if (agent[eu].ready_rise_cycle < start) begin
        grf_ref_model_pkg::report_error($sformatf("eu%0d cycle %0d: ready bits never fell and rose for the MODE change",
                                                  eu, cycle));
      end else if (agent[eu].ready_rise_awaiting != 0 || agent[eu].ready_rise_gap < HOLD_RELEASE_EDGES) begin
        grf_ref_model_pkg::report_error($sformatf("eu%0d cycle %0d: ready rose %0d edges after the last operands, with %0d requests outstanding",
                                                  eu, agent[eu].ready_rise_cycle, agent[eu].ready_rise_gap,
                                                  agent[eu].ready_rise_awaiting));
      end
    end
    for (int eu = 0; eu < EUS; eu++) begin
      agent[eu].plan.delete();
    end
    stop_traffic();
  endtask

  task automatic id_reads();
    while (axi_traffic_on) begin
      expect_read(ADDRESS_ID, ID_VALUE, OKAY, "ID");
    end
  endtask

  task automatic run_core_reset();
    generator_t settings;
    int response_cycles;
    settings = traffic(15);
    write_mode(4'h3, response_cycles);
    unknown_return(3, 2, 1'b0);
    for (int eu = 0; eu < EUS; eu++) begin
      agent[eu].wb_delay_min = 1;
      agent[eu].wb_delay_max = 8;
      agent[eu].return_delay_min = 1;
      agent[eu].return_delay_max = 30;
      start_random(eu, settings);
    end
    axi_traffic_on = 1'b1;
    fork
      id_reads();
    join_none
    wait_cycles(500);
    core_reset(0.15, 4);
    wait_cycles(400);
    core_reset(0.45, 5);
    wait_cycles(400);
    axi_traffic_on = 1'b0;
    while (axi.read_busy) begin
      @(inputs_driven);
    end
    check_registers();

    ready_edge_reset();
    wait_cycles(100);
    write_mode(4'h2, response_cycles);
    held_response_reset();
    wait_cycles(100);
    mode_write_reset();
    wait_cycles(200);
    stop_traffic();
    check_idle();
    mode_write_boundary();
    check_idle();
  endtask

  function automatic bit all_offered();
    bit offered;
    offered = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready && s_axi_arvalid && s_axi_arready;
    for (int eu = 0; eu < EUS; eu++) begin
      offered = offered && issue_valid[eu] && issue_ready[eu][issue_thread[eu]];
    end
    return offered;
  endfunction

  task automatic wait_axi_idle(int limit);
    int start;
    start = cycle;
    while (axi.write_busy || axi.read_busy) begin
      @(inputs_driven);
      if (cycle - start > limit) begin
        grf_ref_model_pkg::report_error($sformatf("cycle %0d: AXI access got no response in %0d cycles", cycle,
                                                  limit));
        finish_run();
      end
    end
  endtask

  // rst_n falls 300 ps before an axi_clk edge at which every EU offers a request and the AXI master a
  // write and a read, all with their readies high. the AXI slave keeps its state through a core reset,
  // so whatever it takes at that edge must be answered after the release.
  task automatic ready_edge_reset();
    generator_t settings;
    int tries;
    bit offered;
    settings = grf_tb_pkg::default_generator();
    settings.late_pair_percent = 0;
    settings.dst_en_percent = 30;
    for (int eu = 0; eu < EUS; eu++) begin
      start_random(eu, settings);
    end
    offered = 1'b0;
    for (tries = 0; tries < 50 && !offered; tries++) begin
      wait_axi_idle(200);
      do begin
        @(outputs_sampled);
      end while (!axi_edge);
      axi.start_write(ADDRESS_ERROR, 32'h0, 4'h1, 0, 0);
      axi.start_read(ADDRESS_ID);
      @(outputs_sampled);
      #(period_ns * 0.7);
      offered = all_offered() && ret_ready === 1'b1;
    end
    if (!offered) begin
      grf_ref_model_pkg::report_error("no edge found with every issue and AXI valid and ready high");
    end
    assert_core_reset();
    repeat (12) @(outputs_sampled);
    #(period_ns * 0.7);
    release_core_reset();
    wait_axi_idle(400);
    if (axi.write_response != OKAY || axi.read_response != OKAY || axi.read_data != ID_VALUE) begin
      grf_ref_model_pkg::report_error($sformatf("write and read taken at the core reset gave %b, and %h %b",
                                                axi.write_response, axi.read_data, axi.read_response));
    end
    check_registers();
  endtask

  // responses that the master holds back stay valid through a core reset alone, with their data
  task automatic held_response_reset();
    int start;
    bit [31:0] mode_before;
    mode_before = {28'd0, mode_expected};
    axi.hold_responses = 1'b1;
    axi.start_read(ADDRESS_MODE);
    axi.start_write(ADDRESS_ERROR, 32'h0, 4'h1, 0, 0);
    start = cycle;
    while (s_axi_bvalid !== 1'b1 || s_axi_rvalid !== 1'b1) begin
      @(outputs_sampled);
      if (cycle - start > 100) begin
        grf_ref_model_pkg::report_error("no responses to hold across the core reset");
        finish_run();
      end
    end
    response_watch = 1'b1;
    core_reset(0.7, 8);
    wait_cycles(20);
    response_watch = 1'b0;
    axi.hold_responses = 1'b0;
    wait_axi_idle(100);
    if (axi.read_data != mode_before || axi.read_response != OKAY || axi.write_response != OKAY) begin
      grf_ref_model_pkg::report_error($sformatf("responses held across the core reset gave %h %b and %b, expected %h",
                                                axi.read_data, axi.read_response, axi.write_response, mode_before));
    end
    check_registers();
  endtask

  // a MODE write that waits for its EU when rst_n comes is carried out after the release against
  // MODE = 0 and answered OKAY, so MODE then holds the written value
  task automatic mode_write_reset();
    int response_cycles;
    int start;
    invariant_traffic(2);
    hold_pending_writeback(2);
    axi.write_done = 1'b0;
    fork
      write_mode(4'h4, response_cycles);
    join_none
    wait_cycles(40);
    if (axi.write_done || axi.write_accept_cycle < 0) begin
      grf_ref_model_pkg::report_error("MODE change not waiting for its EU when the core reset came");
    end
    core_reset(0.45, 6);
    agent[2].hold_writebacks = 1'b0;
    start = cycle;
    while (mode_expected != 4'h4) begin
      @(inputs_driven);
      if (cycle - start > 1000) begin
        grf_ref_model_pkg::report_error("MODE write held across the core reset was not answered");
        finish_run();
      end
    end
    if (core_edge(axi.write_done_cycle) <= MODE_WRITE_BOUNDARY) begin
      grf_ref_model_pkg::report_error($sformatf("MODE write held across the core reset answered at clk edge %0d after rst_n fell, no later than edge %0d",
                                                core_edge(axi.write_done_cycle), MODE_WRITE_BOUNDARY));
    end
    check_registers();
  endtask

  // clk edges counted from the last fall of rst_n, where edge 1 is the first rising edge after it
  function automatic int core_edge(int sampled_cycle);
    return sampled_cycle - core_fall_cycle + 1;
  endfunction

  // a MODE change of idle EUs taken 0 to 23 cycles before rst_n falls. a write whose bvalid is first
  // sampled high at or before clk edge 10 was performed before the reset, which clears MODE, and a later
  // one after it, against MODE = 0, so MODE then holds the written value.
  task automatic mode_write_boundary();
    int start;
    int edge_number;
    int earlier;
    int later;
    bit [3:0] expected;
    earlier = 0;
    later = 0;
    for (int delay = 0; delay < 24; delay++) begin
      int response_cycles;
      if (mode_expected != 4'h0) begin
        write_mode(4'h0, response_cycles);
      end
      wait_cycles(10 + delay % 2);
      agent[0].check_ready = 1'b0;
      axi.start_write(ADDRESS_MODE, 32'h1, 4'h1, 0, 0);
      start = cycle;
      while (axi.write_accept_cycle < 0) begin
        @(outputs_sampled);
        if (cycle - start > 100) begin
          grf_ref_model_pkg::report_error("MODE write of the reset boundary not accepted");
          finish_run();
        end
      end
      repeat (delay) @(outputs_sampled);
      #(period_ns * 0.3);
      assert_core_reset();
      repeat (4) @(outputs_sampled);
      #(period_ns * 0.3);
      release_core_reset();
      wait_axi_idle(400);
      edge_number = core_edge(axi.write_done_cycle);
      expected = (edge_number <= MODE_WRITE_BOUNDARY) ? 4'h0 : 4'h1;
      if (edge_number <= MODE_WRITE_BOUNDARY) begin
        earlier++;
      end else begin
        later++;
      end
      $display("MODE write taken %0d cycles before rst_n fell answered at clk edge %0d, so MODE must read %h",
               delay, edge_number, expected);
      if (axi.write_response != OKAY) begin
        grf_ref_model_pkg::report_error($sformatf("MODE write across the core reset gave %b", axi.write_response));
      end
      mode_expected = expected;
      for (int eu = 0; eu < EUS; eu++) begin
        agent[eu].mode_large = expected[eu];
      end
      check_registers();
      agent[0].check_ready = 1'b1;
    end
    $display("MODE writes at the core reset: %0d performed before it, %0d after it", earlier, later);
    if (earlier == 0 || later == 0) begin
      grf_ref_model_pkg::report_error("the MODE writes of the reset boundary did not fall on both sides of it");
    end
    if (mode_expected != 4'h0) begin
      int response_cycles;
      write_mode(4'h0, response_cycles);
    end
  endtask

  task automatic run_axi_reset();
    generator_t settings;
    int response_cycles;
    bit [31:0] data;
    bit [1:0] response;
    settings = traffic(15);
    unknown_return(0, 7, 1'b1);
    for (int eu = 0; eu < EUS; eu++) begin
      agent[eu].wb_delay_min = 1;
      agent[eu].wb_delay_max = 8;
      agent[eu].return_delay_min = 1;
      agent[eu].return_delay_max = 30;
      start_random(eu, settings);
    end
    wait_cycles(300);

    // a MODE change of eu2 taken just before the reset still happens; its response is lost
    invariant_traffic(2);
    hold_pending_writeback(2);
    wait_cycles(4);
    axi.start_write(ADDRESS_MODE, 32'h4, 4'h1, 0, 0);
    axi.start_read(ADDRESS_ID);
    while (axi.write_accept_cycle < 0) begin
      @(inputs_driven);
    end
    wait_cycles(3);
    axi_reset(1'b1, 0.2, 9);
    agent[2].hold_writebacks = 1'b0;
    while (axi.read_busy) begin
      @(inputs_driven);
    end
    if (axi.read_data != ID_VALUE || axi.read_response != OKAY) begin
      grf_ref_model_pkg::report_error($sformatf("ID read across the AXI reset gave %h %b", axi.read_data,
                                                axi.read_response));
    end
    do begin
      axi_read(ADDRESS_STATUS, data, response);
    end while (data[6]);
    mode_expected = 4'h4;
    agent[2].mode_large = 1'b1;
    check_registers();
    wait_cycles(2);
    agent[2].invariant_only = 1'b0;
    agent[2].check_ready = 1'b1;
    wait_cycles(200);

    // reads and writes held across a second reset at the other phase
    axi.start_write(ADDRESS_ERROR, 32'h0, 4'h1, 2, 0);
    axi.start_read(ADDRESS_MODE);
    wait_cycles(1);
    axi_reset(1'b0, 0.4, 10);
    while (axi.read_busy || axi.write_busy) begin
      @(inputs_driven);
    end
    if (axi.read_data != {28'd0, mode_expected} || axi.read_response != OKAY || axi.write_response != OKAY) begin
      grf_ref_model_pkg::report_error($sformatf("accesses across the AXI reset gave %h %b and %b", axi.read_data,
                                                axi.read_response, axi.write_response));
    end
    check_registers();
    wait_cycles(100);

    // 300 ps before an axi_clk edge at which a write and a read are offered with their readies high. the
    // master shares the reset, so it offers them again after the release.
    do begin
      @(outputs_sampled);
    end while (!axi_edge);
    axi.start_write(ADDRESS_ERROR, 32'h0, 4'h1, 0, 0);
    axi.start_read(ADDRESS_MODE);
    @(outputs_sampled);
    #(period_ns * 0.7);
    if (!(s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready && s_axi_arvalid && s_axi_arready)) begin
      grf_ref_model_pkg::report_error("AXI write and read not offered with their readies high at the reset");
    end
    s_axi_aresetn = 1'b0;
    axi.axi_reset();
    repeat (9) @(outputs_sampled);
    #(period_ns * 0.7);
    s_axi_aresetn = 1'b1;
    wait_axi_idle(200);
    if (axi.read_data != {28'd0, mode_expected} || axi.read_response != OKAY || axi.write_response != OKAY) begin
      grf_ref_model_pkg::report_error($sformatf("accesses offered at the AXI reset gave %h %b and %b", axi.read_data,
                                                axi.read_response, axi.write_response));
    end
    check_registers();
    withdrawn_mode_write();
    check_idle();
  endtask

  // after an AXI reset alone the last acknowledged MODE write decides MODE. a change of eu0 waits for the
  // return of a load, s_axi_aresetn withdraws it, and a write of the old value follows. that write may
  // wait for the withdrawn change, which waits for the return, so the return is let in after 100 cycles.
  task automatic withdrawn_mode_write();
    bit [31:0] data;
    bit [1:0] response;
    request_t request;
    int start;
    bit answered_early;
    stop_traffic();
    for (int eu = 1; eu < EUS; eu++) begin
      start_random(eu, traffic(0));
    end
    fabric.hold = 1'b1;
    agent[0].invariant_only = 1'b1;
    agent[0].check_ready = 1'b0;
    request = '{default: 0};
    request.grant_cycle = -1;
    request.thread = 2'd1;
    request.src0 = 8'd5;
    request.src0_en = 1'b1;
    request.dst = 8'd40;
    request.dst_en = 1'b1;
    request.send = 1'b1;
    agent[0].plan.push_back(request);
    agent[0].kind = grf_tb_pkg::GENERATE_PLAN;
    start = cycle;
    while (agent[0].tags_outstanding.size() == 0) begin
      @(inputs_driven);
      if (cycle - start > 100) begin
        grf_ref_model_pkg::report_error("eu0 load not granted");
        finish_run();
      end
    end

    axi.start_write(ADDRESS_MODE, {28'd0, mode_expected | 4'h1}, 4'h1, 0, 0);
    while (axi.write_accept_cycle < 0) begin
      @(inputs_driven);
    end
    wait_cycles(16);
    expect_read(ADDRESS_STATUS, 32'h0000_0010, OKAY, "STATUS with the change of eu0 waiting", 32'h0000_0010);
    if (axi.write_done) begin
      grf_ref_model_pkg::report_error("MODE change of eu0 answered with its load outstanding");
    end
    axi_reset(1'b1, 0.3, 9);

    axi.start_write(ADDRESS_MODE, {28'd0, mode_expected}, 4'h1, 0, 0);
    start = cycle;
    while (!axi.write_done && cycle - start < 100) begin
      @(inputs_driven);
    end
    answered_early = axi.write_done;
    fabric.hold = 1'b0;
    wait_axi_idle(1000);
    if (answered_early) begin
      $display("MODE write after the AXI reset answered before the held return was let in");
    end else begin
      $display("MODE write after the AXI reset answered after the held return was let in");
    end
    if (axi.write_response != OKAY) begin
      grf_ref_model_pkg::report_error($sformatf("MODE write after the AXI reset gave %b", axi.write_response));
    end
    start = cycle;
    do begin
      axi_read(ADDRESS_STATUS, data, response);
      if (cycle - start > 1000) begin
        grf_ref_model_pkg::report_error("mode change still under way");
        finish_run();
      end
    end while (data[7:4] != 4'h0);
    check_registers();
    agent[0].invariant_only = 1'b0;
    agent[0].check_ready = 1'b1;

    // eu0 in normal mode, so thread 2 reads its own registers
    for (int index = 0; index < 32; index += 2) begin
      request = '{default: 0};
      request.grant_cycle = -1;
      request.thread = 2'd2;
      request.src0 = 8'(index);
      request.src1 = 8'(index + 1);
      request.src0_en = 1'b1;
      request.src1_en = 1'b1;
      agent[0].plan.push_back(request);
    end
    agent[0].kind = grf_tb_pkg::GENERATE_PLAN;
    while (agent[0].plan.size() > 0) begin
      @(inputs_driven);
    end
    stop_traffic();
  endtask

  task automatic run_axi();
    int response_cycles;
    expect_read(ADDRESS_ID, ID_VALUE, OKAY, "ID");
    check_idle();

    // registers that take no write, and addresses off the word
    expect_write(ADDRESS_ID, 32'hffff_ffff, 4'hf, SLVERR, "ID");
    expect_write(ADDRESS_STATUS, 32'hffff_ffff, 4'hf, SLVERR, "STATUS");
    expect_read(ADDRESS_ID, ID_VALUE, OKAY, "ID after a write");
    for (int address = 0; address < 16; address++) begin
      if (address % 4 != 0) begin
        expect_read(4'(address), 32'h0, SLVERR, "unaligned");
        expect_write(4'(address), 32'hffff_ffff, 4'hf, SLVERR, "unaligned");
      end
    end
    check_idle();

    // strobes and unused bits
    expect_write(ADDRESS_MODE, 32'h0000_000f, 4'b1110, OKAY, "MODE without byte 0");
    check_registers();
    write_mode(4'h3, response_cycles);
    expect_read(ADDRESS_MODE, 32'h3, OKAY, "MODE");
    expect_write(ADDRESS_MODE, 32'hffff_ff03, 4'b0001, OKAY, "MODE with upper bits set");
    expect_read(ADDRESS_MODE, 32'h3, OKAY, "MODE");

    // only a one in byte 0 clears ERROR
    unknown_return(2, 1, 1'b1);
    expect_write(ADDRESS_ERROR, 32'h1, 4'b1110, OKAY, "ERROR clear without byte 0");
    expect_write(ADDRESS_ERROR, 32'hffff_fffe, 4'hf, OKAY, "ERROR write of zero in bit 0");
    check_registers();
    expect_write(ADDRESS_ERROR, 32'h1, 4'h1, OKAY, "ERROR clear");
    error_expected = 1'b0;
    check_registers();

    // read and write together, each channel first, with slow response takers
    axi.ready_gap_percent = 50;
    for (int round = 0; round < 12; round++) begin
      bit [31:0] data;
      bit [1:0] response;
      axi.start_write(ADDRESS_ERROR, 32'h0, 4'h1, round % 3, (round / 3) % 3);
      axi.start_read(4'((round % 4) * 4));
      while (axi.write_busy || axi.read_busy) begin
        @(inputs_driven);
      end
      case (round % 4)
        0: data = ID_VALUE;
        1: data = {28'd0, mode_expected};
        2: data = 32'h0000_000f;
        default: data = {31'd0, error_expected};
      endcase
      if (axi.read_data != data || axi.read_response != OKAY || axi.write_response != OKAY) begin
        grf_ref_model_pkg::report_error($sformatf("read %0d beside a write gave %h %b, write %b", round,
                                                  axi.read_data, axi.read_response, axi.write_response));
      end
    end
    axi.ready_gap_percent = 0;

    // the EUs in the modes just set
    for (int eu = 0; eu < EUS; eu++) begin
      agent[eu].wb_delay_min = 1;
      agent[eu].wb_delay_max = 4;
      start_random(eu, traffic(0));
    end
    wait_cycles(300);
    write_mode(4'hc, response_cycles);
    wait_cycles(300);
    stop_traffic();
    write_mode(4'h0, response_cycles);
    check_idle();
  endtask

  // a stream that reads one bank every cycle while its writebacks fill the write buffer with that bank
  task automatic drain_stream(int eu, int bank, int length);
    for (int position = 0; position < length; position++) begin
      request_t request;
      request = '{default: 0};
      request.grant_cycle = -1;
      request.thread = 2'(position % 4);
      request.src0 = 8'(((position / 4) % 8) * 8 + bank);
      request.src1 = request.src0;
      request.src0_en = 1'b1;
      request.src1_en = 1'b1;
      request.dst = 8'(64 + ((position / 4) % 8) * 8 + bank);
      request.dst_en = 1'b1;
      if (position % 40 == 10) begin
        request.send = 1'b1;
        request.dst = 8'(((position / 40) % 4) * 8 + 32 + bank);
      end
      if (position % 40 == 36) begin
        request.thread = 2'((position - 26) % 4);
        request.src0 = 8'((((position - 26) / 40) % 4) * 8 + 32 + bank);
        request.dst_en = 1'b0;
      end
      agent[eu].plan.push_back(request);
    end
    agent[eu].kind = grf_tb_pkg::GENERATE_PLAN;
  endtask

  // returns held until all are due to one EU, then let go while that EU reads their bank every cycle,
  // so that each waits for a drain cycle. every size up to six is run, so that the last return of a
  // pile-up is left waiting alone in different entries of the return buffer.
  task automatic return_pile_up(int eu, int bank, int count);
    int start;
    int stream;
    stream = 40 + 16 * count;
    fabric.hold = 1'b1;
    agent[eu].rules.open_until = grf_ref_model_pkg::NEVER;
    for (int position = 0; position < count; position++) begin
      request_t request;
      request = '{default: 0};
      request.grant_cycle = -1;
      request.thread = 2'(position % 4);
      request.src0 = 8'(8 * position + (bank ^ 4));
      request.src0_en = 1'b1;
      request.dst = 8'(64 + 8 * (position / 4) + bank);
      request.dst_en = 1'b1;
      request.send = 1'b1;
      agent[eu].plan.push_back(request);
    end
    for (int position = 0; position < stream; position++) begin
      request_t request;
      request = '{default: 0};
      request.grant_cycle = -1;
      request.thread = 2'(position % 4);
      request.src0 = 8'(8 * (position % 8) + bank);
      request.src1 = request.src0;
      request.src0_en = 1'b1;
      request.src1_en = 1'b1;
      agent[eu].plan.push_back(request);
    end
    for (int position = 0; position < count; position++) begin
      request_t request;
      request = '{default: 0};
      request.grant_cycle = -1;
      request.thread = 2'(position % 4);
      request.src0 = 8'(64 + 8 * (position / 4) + bank);
      request.src0_en = 1'b1;
      agent[eu].plan.push_back(request);
    end
    agent[eu].kind = grf_tb_pkg::GENERATE_PLAN;
    start = cycle;
    while (agent[eu].tags_outstanding.size() < count) begin
      @(inputs_driven);
      if (cycle - start > 200) begin
        grf_ref_model_pkg::report_error($sformatf("eu%0d: only %0d of %0d sends granted", eu,
                                                  agent[eu].tags_outstanding.size(), count));
        finish_run();
      end
    end
    wait_cycles(8);
    fabric.hold = 1'b0;

    // a waiting return forces a drain after 8 cycles, so all of them are written long before the stream
    // ends, and the readers after it are judged again
    while (agent[eu].plan.size() > count) begin
      @(inputs_driven);
    end
    agent[eu].rules.open_until = cycle;
    while (agent[eu].plan.size() > 0) begin
      @(inputs_driven);
    end
    stop_traffic();
  endtask

  // writebacks and returns that meet in one bank. reads of the bank, and of the bank across the channel
  // that the injected writebacks use, keep both buffers waiting for drain cycles. each round reads the
  // half of the bank's registers that the round before wrote, so a lost or misordered write shows at once.
  // a send of kind 3 goes to a register that a writeback of its round has just written, so its return may
  // wait in the return buffer behind that entry.
  task automatic bank_clash(int eu, int bank, int rounds, int follow);
    int injected;
    injected = 24 + (bank ^ 4);
    for (int round = 0; round < rounds; round++) begin
      int read_base;
      int write_base;
      read_base = (round % 2 == 0) ? 0 : 8;
      write_base = (round % 2 == 0) ? 8 : 0;
      for (int slot = 0; slot < 8; slot++) begin
        for (int thread = 0; thread < 4; thread++) begin
          request_t request;
          int kind;
          request = '{default: 0};
          request.grant_cycle = -1;
          request.thread = 2'(thread);
          request.src0 = 8'(8 * (read_base + slot) + bank);
          request.src0_en = 1'b1;
          request.src1 = 8'(injected);
          request.src1_en = ((slot + thread) % 3 != 0);
          request.dst = 8'(8 * (write_base + slot) + bank);
          request.dst_en = 1'b1;
          kind = (slot + thread + round) % 4;
          if (kind == 2) begin
            request.send = 1'b1;
          end
          if (kind == 3 && slot >= follow) begin
            request.send = 1'b1;
            request.dst = 8'(8 * (write_base + slot - follow) + bank);
          end
          agent[eu].plan.push_back(request);
        end
      end
    end
    agent[eu].inject_percent = 50;
    agent[eu].inject_low = injected;
    agent[eu].inject_high = injected;
    agent[eu].kind = grf_tb_pkg::GENERATE_PLAN;
  endtask

  // two returns reach one EU in consecutive cycles, so the second takes the next entry of the return
  // buffer, and a request that rewrites each register shows when it was written. the traffic beside them
  // is none, writebacks to another bank in every cycle, or threads 1 and 3 issuing in turn, one a pair in
  // the returns' bank (thread 3 for kind 2, thread 1 for kind 3) and the other a pair in another bank of
  // the channel, so that each waits a cycle behind the other's late read and the oldest request that may
  // go often reads another bank.
  task automatic timed_returns(int eu, int bank, int other_bank, int traffic_kind, output int delay);
    int serial;
    int start;
    int index;
    fabric.hold = 1'b1;
    agent[eu].keep_grants = 1'b1;
    agent[eu].grant_cycles.delete();
    for (int position = 0; position < 2; position++) begin
      request_t load;
      load = '{default: 0};
      load.grant_cycle = -1;
      load.thread = 2'(2 * position);
      load.dst = 8'(8 * (4 + position) + bank);
      load.dst_en = 1'b1;
      load.send = 1'b1;
      agent[eu].plan.push_back(load);
    end
    agent[eu].kind = grf_tb_pkg::GENERATE_PLAN;
    start = cycle;
    while (agent[eu].tags_outstanding.size() < 2) begin
      @(inputs_driven);
      if (cycle - start > 200) begin
        grf_ref_model_pkg::report_error($sformatf("eu%0d: loads for the timed returns not granted", eu));
        finish_run();
      end
    end

    serial = agent[eu].serial;
    for (int position = 0; position < 2; position++) begin
      request_t rewrite;
      rewrite = '{default: 0};
      rewrite.grant_cycle = -1;
      rewrite.thread = 2'(2 * position);
      rewrite.dst = 8'(8 * (4 + position) + bank);
      rewrite.dst_en = 1'b1;
      agent[eu].plan.push_back(rewrite);
    end
    if (traffic_kind == 1) begin
      agent[eu].inject_percent = 100;
      agent[eu].inject_low = 96 + other_bank;
      agent[eu].inject_high = 96 + other_bank;
    end
    if (traffic_kind >= 2) begin
      for (int position = 0; position < 60; position++) begin
        request_t read;
        bit in_bank;
        read = '{default: 0};
        read.grant_cycle = -1;
        read.thread = (position % 2 == 0) ? 2'd1 : 2'd3;
        in_bank = (read.thread == ((traffic_kind == 2) ? 2'd3 : 2'd1));
        read.src0 = 8'(8 * ((position / 2) % 4) + (in_bank ? bank : other_bank));
        read.src1 = read.src0 + 8'd32;
        read.src0_en = 1'b1;
        read.src1_en = 1'b1;
        agent[eu].plan.push_back(read);
      end
    end
    wait_cycles(12);
    fabric.hold = 1'b0;

    start = cycle;
    while (!agent[eu].grant_cycles.exists(serial + 1)) begin
      @(inputs_driven);
      if (cycle - start > 300) begin
        grf_ref_model_pkg::report_error($sformatf("eu%0d: request after the second timed return not granted", eu));
        finish_run();
      end
    end
    index = grf_ref_model_pkg::physical_index(agent[eu].mode_large, 2'd2, 8'(40 + bank));
    delay = agent[eu].grant_cycles[serial + 1] - (agent[eu].send_dst_until[index] - 64);
    agent[eu].inject_percent = 0;
    agent[eu].keep_grants = 1'b0;
    stop_traffic();
  endtask

  // the write buffer fills with writebacks to one bank while every request reads that bank, and held
  // returns to the bank are then let go, so drain cycles find both buffers waiting on it. each register
  // is written once, so a write lost to a return shows when the registers are read back.
  // 120 reads of registers 0 to 3 of the bank, threads in turn
  task automatic plan_bank_reads(int eu, int bank);
    for (int position = 0; position < 120; position++) begin
      request_t read;
      read = '{default: 0};
      read.grant_cycle = -1;
      read.thread = 2'(position % 4);
      read.src0 = 8'(8 * ((position / 4) % 4) + bank);
      read.src0_en = 1'b1;
      agent[eu].plan.push_back(read);
    end
    agent[eu].kind = grf_tb_pkg::GENERATE_PLAN;
  endtask

  // reads of every thread back from the bank, numbers 6 and 7 left out
  task automatic plan_read_back(int eu, int bank, int end_number);
    for (int number = 4; number < end_number; number++) begin
      for (int thread = 0; thread < 4; thread++) begin
        request_t read;
        if (number >= 6 && number < 8) begin
          continue;
        end
        read = '{default: 0};
        read.grant_cycle = -1;
        read.thread = 2'(thread);
        read.src0 = 8'(8 * number + bank);
        read.src0_en = 1'b1;
        agent[eu].plan.push_back(read);
      end
    end
    agent[eu].kind = grf_tb_pkg::GENERATE_PLAN;
  endtask

  task automatic write_return_clash(int bank);
    int start;
    fabric.hold = 1'b1;
    for (int eu = 0; eu < EUS; eu++) begin
      for (int thread = 0; thread < 4; thread++) begin
        request_t load;
        load = '{default: 0};
        load.grant_cycle = -1;
        load.thread = 2'(thread);
        load.dst = 8'(8 * (4 + thread % 2) + bank);
        load.dst_en = 1'b1;
        load.send = 1'b1;
        agent[eu].plan.push_back(load);
      end
      plan_bank_reads(eu, bank);
    end
    start = cycle;
    while (agent[0].tags_outstanding.size() < 4 || agent[1].tags_outstanding.size() < 4
           || agent[2].tags_outstanding.size() < 4 || agent[3].tags_outstanding.size() < 4) begin
      @(inputs_driven);
      if (cycle - start > 200) begin
        grf_ref_model_pkg::report_error("loads before the write and return clash not granted");
        finish_run();
      end
    end

    for (int eu = 0; eu < EUS; eu++) begin
      for (int number = 0; number < 16; number++) begin
        int thread;
        int register_number;
        thread = number % 4;
        register_number = 8 * (8 + number / 4) + bank;
        agent[eu].writebacks.push_back('{cycle, 2'(thread), 8'(register_number),
                                         grf_ref_model_pkg::physical_index(agent[eu].mode_large, 2'(thread),
                                                                            8'(register_number)),
                                         grf_ref_model_pkg::random_data(), 1'b1});
      end
    end
    wait_cycles(6);
    fabric.hold = 1'b0;
    while (agent[0].plan.size() + agent[1].plan.size() + agent[2].plan.size() + agent[3].plan.size() > 0) begin
      @(inputs_driven);
    end
    stop_traffic();

    // read back what the writebacks and returns left
    for (int eu = 0; eu < EUS; eu++) begin
      plan_read_back(eu, bank, 12);
    end
    while (agent[0].plan.size() + agent[1].plan.size() + agent[2].plan.size() + agent[3].plan.size() > 0) begin
      @(inputs_driven);
    end
    stop_traffic();
  endtask

  // loads to the bank held at the fabric, one for each return credit
  task automatic plan_held_loads(int eu, int bank);
    fabric.hold = 1'b1;
    for (int position = 0; position < grf_ref_model_pkg::RETURN_CREDITS; position++) begin
      request_t load;
      load = '{default: 0};
      load.grant_cycle = -1;
      load.thread = 2'(position % 4);
      load.dst = 8'(8 * (4 + position / 4) + bank);
      load.dst_en = 1'b1;
      load.send = 1'b1;
      agent[eu].plan.push_back(load);
    end
  endtask

  task automatic wait_loads_granted(int eu, string what);
    int start;
    start = cycle;
    while (agent[eu].tags_outstanding.size() < grf_ref_model_pkg::RETURN_CREDITS) begin
      @(inputs_driven);
      if (cycle - start > 200) begin
        grf_ref_model_pkg::report_error($sformatf("eu%0d: loads before the %s not granted", eu, what));
        finish_run();
      end
    end
  endtask

  // one EU alone, so that its returns come one a cycle and fill every entry of its return buffer, while
  // every request reads the bank and three write-buffer entries of the bank wait too. each drain cycle
  // then writes the oldest return, and the entries must wait until the returns are gone.
  task automatic full_buffers_clash(int eu, int bank);
    plan_held_loads(eu, bank);
    plan_bank_reads(eu, bank);
    wait_loads_granted(eu, "full buffers");

    // three entries go in as the returns are let go, so that no drain comes before the returns are in
    wait_cycles(6);
    fabric.hold = 1'b0;
    for (int number = 0; number < 3; number++) begin
      agent[eu].writebacks.push_back('{cycle, 2'(number), 8'(64 + bank),
                                       grf_ref_model_pkg::physical_index(agent[eu].mode_large, 2'(number),
                                                                          8'(64 + bank)),
                                       grf_ref_model_pkg::random_data(), 1'b1});
    end
    while (agent[eu].plan.size() > 0) begin
      @(inputs_driven);
    end
    stop_traffic();

    // read back what the writebacks and returns left
    plan_read_back(eu, bank, 9);
    while (agent[eu].plan.size() > 0) begin
      @(inputs_driven);
    end
    stop_traffic();
  endtask

  // reads of one register of the bank in each cycle, by the given threads in turn
  task automatic plan_stream(int eu, int bank, int first_thread, int threads, int count);
    for (int position = 0; position < count; position++) begin
      request_t read;
      read = '{default: 0};
      read.grant_cycle = -1;
      read.thread = 2'(first_thread + position % threads);
      read.src0 = 8'(8 * (position % 4) + bank);
      read.src0_en = 1'b1;
      agent[eu].plan.push_back(read);
    end
    agent[eu].kind = grf_tb_pkg::GENERATE_PLAN;
  endtask

  // six held returns to the bank fill the return buffer while the bank is read, the last of them to
  // thread 1's register 40 + bank
  task automatic return_buffer_fill(int eu, int bank);
    plan_held_loads(eu, bank);
    plan_stream(eu, bank, 0, 4, 60);
    wait_loads_granted(eu, "return buffer fill");
    wait_cycles(4);
    fabric.hold = 1'b0;
    while (agent[eu].plan.size() > 0) begin
      @(inputs_driven);
    end
    stop_traffic();
  endtask

  // a return to another bank reaches a full return buffer while two writebacks to the read bank wait in
  // the write buffer. the second of them goes to the given thread's register 40 + bank, which does not
  // concern the return, so it must not change when the return is written. the delay is from the return's
  // acceptance to the grant of a request that rewrites its register.
  task automatic return_beside_entries(int eu, int bank, int entry_thread, output int delay);
    int other_bank;
    int serial;
    int start;
    int release_cycle;
    int index;
    int returned [6];
    int entries [2];
    other_bank = bank ^ 4;
    delay = NEVER;
    fabric.hold = 1'b1;
    agent[eu].return_delay_min = 1;
    agent[eu].return_delay_max = 1;
    agent[eu].keep_grants = 1'b1;
    agent[eu].grant_cycles.delete();
    agent[eu].writeback_cycles.delete();

    // five loads to the bank, one to the other bank, and the rewrite that waits for the last return
    for (int position = 0; position < 6; position++) begin
      request_t load;
      load = '{default: 0};
      load.grant_cycle = -1;
      load.thread = 2'(1 + position % 3);
      load.dst = 8'(8 * (6 + position / 3) + bank);
      if (position == 5) begin
        load.thread = 2'd0;
        load.dst = 8'(40 + other_bank);
      end
      load.dst_en = 1'b1;
      load.send = 1'b1;
      agent[eu].plan.push_back(load);
    end
    begin
      request_t rewrite;
      rewrite = '{default: 0};
      rewrite.grant_cycle = -1;
      rewrite.dst = 8'(40 + other_bank);
      rewrite.dst_en = 1'b1;
      serial = agent[eu].serial + 6;
      agent[eu].plan.push_back(rewrite);
    end
    plan_stream(eu, bank, 1, 3, 60);
    start = cycle;
    while (agent[eu].tags_outstanding.size() < 6) begin
      @(inputs_driven);
      if (cycle - start > 200) begin
        grf_ref_model_pkg::report_error($sformatf("eu%0d: loads before the return beside the write entries not granted", eu));
        finish_run();
      end
    end

    // the returns are taken from the next cycle on, and the writebacks follow the first by 5 and 6 cycles
    wait_cycles(4);
    release_cycle = cycle + 1;
    agent[eu].writebacks.push_back('{release_cycle + 5, 2'd3, 8'(40 + bank),
                                     grf_ref_model_pkg::physical_index(1'b0, 2'd3, 8'(40 + bank)),
                                     grf_ref_model_pkg::random_data(), 1'b1});
    agent[eu].writebacks.push_back('{release_cycle + 6, 2'(entry_thread), 8'(40 + bank),
                                     grf_ref_model_pkg::physical_index(1'b0, 2'(entry_thread), 8'(40 + bank)),
                                     grf_ref_model_pkg::random_data(), 1'b1});
    fabric.hold = 1'b0;
    start = cycle;
    while (!agent[eu].grant_cycles.exists(serial)) begin
      @(inputs_driven);
      if (cycle - start > 300) begin
        grf_ref_model_pkg::report_error($sformatf("eu%0d: rewrite after the return beside the write entries not granted", eu));
        finish_run();
      end
    end

    // the returns in consecutive cycles and the writebacks as planned, or the case is not set up
    for (int position = 0; position < 6; position++) begin
      index = grf_ref_model_pkg::physical_index(1'b0, 2'(1 + position % 3), 8'(8 * (6 + position / 3) + bank));
      if (position == 5) begin
        index = grf_ref_model_pkg::physical_index(1'b0, 2'd0, 8'(40 + other_bank));
      end
      returned[position] = agent[eu].send_dst_until[index] - 64;
    end
    entries[0] = grf_ref_model_pkg::physical_index(1'b0, 2'd3, 8'(40 + bank));
    entries[1] = grf_ref_model_pkg::physical_index(1'b0, 2'(entry_thread), 8'(40 + bank));
    for (int entry = 0; entry < 2; entry++) begin
      entries[entry] = agent[eu].writeback_cycles.exists(entries[entry]) ? agent[eu].writeback_cycles[entries[entry]] : NEVER;
    end
    for (int position = 0; position < 6; position++) begin
      if (returned[position] != release_cycle + position) begin
        grf_ref_model_pkg::report_error($sformatf("eu%0d: return %0d beside the write entries accepted in %0d, expected %0d",
                                                  eu, position, returned[position], release_cycle + position));
      end
    end
    if (entries[0] != release_cycle + 5 || entries[1] != release_cycle + 6) begin
      grf_ref_model_pkg::report_error($sformatf("eu%0d: writebacks beside the return accepted in %0d and %0d, expected %0d and %0d",
                                                eu, entries[0], entries[1], release_cycle + 5, release_cycle + 6));
    end
    delay = agent[eu].grant_cycles[serial] - returned[5];
    agent[eu].keep_grants = 1'b0;
    while (agent[eu].plan.size() > 0) begin
      @(inputs_driven);
    end
    stop_traffic();
  endtask

  task automatic run_drain();
    int largest;
    stall_limit = 150;
    for (int eu = 0; eu < EUS; eu++) begin
      agent[eu].wb_delay_min = 1;
      agent[eu].wb_delay_max = 1;
      agent[eu].return_delay_min = 2;
      agent[eu].return_delay_max = 4;
    end
    for (int half = 0; half < 2; half++) begin
      drain_stream(0, half, 600);
      drain_stream(1, 5 + half, 600);
      drain_stream(2, 3 + half, 600);
      start_random(3, traffic(20));
      while (agent[0].plan.size() > 0 || agent[1].plan.size() > 0 || agent[2].plan.size() > 0) begin
        @(inputs_driven);
      end
      stop_traffic();
    end
    check_idle();

    // the largest pile-up holds back more returns than the EU has credits, but never more than its tags
    largest = 2 * grf_ref_model_pkg::RETURN_CREDITS;
    if (largest > grf_ref_model_pkg::EU_TAGS) begin
      largest = grf_ref_model_pkg::EU_TAGS;
    end
    for (int eu = 0; eu < EUS; eu++) begin
      for (int count = 1; count <= 6; count++) begin
        return_pile_up(eu, (3 * eu + count) % 8, count);
      end
      return_pile_up(eu, (3 * eu + 1) % 8, largest);
    end
    check_idle();

    for (int eu = 0; eu < EUS; eu++) begin
      agent[eu].return_delay_min = 1;
      agent[eu].return_delay_max = 3;
      agent[eu].wb_delay_min = 1;
      agent[eu].wb_delay_max = 3;
    end
    for (int bank = 0; bank < 8; bank++) begin
      write_return_clash(bank);
    end

    for (int eu = 0; eu < EUS; eu++) begin
      int quiet;
      int beside;
      int streams [2];
      timed_returns(eu, (eu + 2) % 8, (eu + 5) % 8, 0, quiet);
      timed_returns(eu, (eu + 2) % 8, (eu + 5) % 8, 1, beside);
      timed_returns(eu, (eu + 2) % 8, ((eu + 2) % 8) ^ 1, 2, streams[0]);
      timed_returns(eu, (eu + 2) % 8, ((eu + 2) % 8) ^ 1, 3, streams[1]);
      if (beside > quiet) begin
        grf_ref_model_pkg::report_error($sformatf("eu%0d: second return cleared its register %0d cycles after acceptance beside writes to another bank, %0d without them",
                                                  eu, beside, quiet));
      end
      for (int reader = 0; reader < 2; reader++) begin
        if (streams[reader] > quiet + RETURN_STREAM_WAIT) begin
          grf_ref_model_pkg::report_error($sformatf("eu%0d: second return cleared its register %0d cycles after acceptance beside threads 1 and 3, thread %0d reading its bank, %0d without them",
                                                    eu, streams[reader], reader == 0 ? 3 : 1, quiet));
        end
      end
    end
    check_idle();

    for (int pass = 0; pass < 8; pass++) begin
      for (int eu = 0; eu < EUS; eu++) begin
        bank_clash(eu, (pass + 3 * eu) % 8, 8, 2 + (pass + eu) % 2);
      end

      // returns held in turns, so that they reach the return buffers in groups and fill every entry
      while (agent[0].plan.size() + agent[1].plan.size() + agent[2].plan.size() + agent[3].plan.size() > 0) begin
        fabric.hold = ((cycle / 20) % 2 == 0);
        @(inputs_driven);
      end
      fabric.hold = 1'b0;
    end
    stop_traffic();
    check_idle();

    for (int eu = 0; eu < EUS; eu++) begin
      full_buffers_clash(eu, 1 + 5 * (eu % 2));
      full_buffers_clash(eu, (4 + 3 * eu) % 8);
    end
    check_idle();

    // the register of a waiting write-buffer entry has no bearing on a return to another register
    for (int eu = 0; eu < EUS; eu++) begin
      int bank;
      int delays [2];
      bank = (2 + 3 * eu) % 8;
      for (int pass = 0; pass < 2; pass++) begin
        return_buffer_fill(eu, bank);
        return_beside_entries(eu, bank, 1 + pass, delays[pass]);
      end
      $display("return beside write entries eu%0d: rewrite granted %0d and %0d cycles after the return",
               eu, delays[0], delays[1]);
      if (delays[0] != delays[1]) begin
        grf_ref_model_pkg::report_error($sformatf("eu%0d: return to bank %0d cleared its register %0d cycles after acceptance beside a write entry of thread 1's register %0d, %0d beside thread 2's",
                                                  eu, bank ^ 4, delays[0], 40 + bank, delays[1]));
      end
    end
    check_idle();
  endtask

  initial begin
    int seed;
    cycle = 0;
    cycle_limit = 40000;
    expect_ret_ready_high = 1'b0;
    mode_expected = 4'h0;
    error_expected = 1'b0;
    axi_traffic_on = 1'b0;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("print_limit=%d", grf_ref_model_pkg::error_print_limit));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    fabric = new();
    axi = new();
    for (int eu = 0; eu < EUS; eu++) begin
      int traced;
      agent[eu] = new(eu);
      if ($value$plusargs("trace=%d", traced)) begin
        agent[eu].trace = (traced == eu);
      end
      agent[eu].fabric = fabric;
      fabric.agents[eu] = agent[eu];
    end

    power_on_reset();
    load_registers();
    check_idle();
    expect_read(ADDRESS_ID, ID_VALUE, OKAY, "ID");
    probe_latency();

    case (test_name)
      "workload": run_workload();
      "dependent": run_dependent();
      "banks": run_banks();
      "bypass": run_bypass();
      "sends": run_sends();
      "return_burst": run_return_burst();
      "backpressure": run_backpressure();
      "mode": run_mode();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "axi": run_axi();
      "drain": run_drain();
      default: grf_ref_model_pkg::report_error($sformatf("no run named %s", test_name));
    endcase
    final_sweep();
    if (status_reads_done > 0) begin
      $display("STATUS read %0d times in traffic, idle bits judged busy %0d times and idle %0d times",
               status_reads_done, status_bits_judged[0], status_bits_judged[1]);
    end
    if (agent[0].pins_recorded) begin
      longint checked;
      longint reserved;
      checked = 0;
      reserved = 0;
      for (int eu = 0; eu < EUS; eu++) begin
        checked += agent[eu].bank_reads_checked;
        reserved += agent[eu].rules.reserved_checks;
      end
      $display("bank pins: %0d bank reads checked against writes, %0d reserved candidates' banks checked free",
               checked, reserved);
      if (checked == 0) begin
        grf_ref_model_pkg::report_error("bank pins recorded, but no bank read was checked");
      end
    end
    $display("run %s: %0d cycles", test_name, cycle);
    finish_run();
  end

endmodule
